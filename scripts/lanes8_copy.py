#!/usr/bin/env python3
"""Make the 8-lane derivative's copy of the sources: the committed RTL, model,
bench and cases with release 1.3's patches and the derivative's own applied,
and a design description whose paths name the copy and whose bench reads the
8-lane cases.

    scripts/lanes8_copy.py DEST CASES patch ...
"""
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_copy import apply_patch, copy_sources  # noqa: E402


def rewrite_design(dest, cases):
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
    bench["data"] = [moved(cases)]
    bench["plusargs"] = [f"{run} +cases={moved(cases)}" for run in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    dest, cases, patches = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not os.path.isdir(cases):
        sys.exit(f"lanes8 copy: no case folder {cases}")
    copy_sources(dest)
    for patch in patches:
        apply_patch(dest, patch)
    rewrite_design(dest, cases)


if __name__ == "__main__":
    main()
