#!/usr/bin/env python3
"""Make the release 1.3 copy of the sources: the committed RTL, model, bench and
cases, with the patches of eco/ applied, and a design description whose paths
name the copy.

    scripts/eco_copy.py DEST eco/a.patch eco/b.patch ...

The committed files are left as they are. The bench reads its cases from the
folder that +cases names, so each run of the copy gets the copy's cases.
"""
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "model", "tb", "tests", "design.json"]


def copy_sources(dest):
    if os.path.exists(dest):
        shutil.rmtree(dest)
    os.makedirs(dest)
    for name in SOURCES:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(dest, name),
                            ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(name, os.path.join(dest, name))


def apply_patch(dest, patch):
    with open(patch, "rb") as stream:
        result = subprocess.run(["patch", "-p1", "-s", "-f", "--no-backup-if-mismatch", "-d", dest],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco copy: {patch} does not apply:\n{result.stdout}{result.stderr}")
    print(f"eco copy: applied {patch}")


def rewrite_design(dest):
    path = os.path.join(dest, "design.json")
    with open(path) as stream:
        design = json.load(stream)

    def moved(name):
        return os.path.join(dest, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    dest, patches = sys.argv[1], sys.argv[2:]
    copy_sources(dest)
    for patch in patches:
        apply_patch(dest, patch)
    rewrite_design(dest)


if __name__ == "__main__":
    main()
