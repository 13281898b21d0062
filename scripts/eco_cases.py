#!/usr/bin/env python3
import argparse
import filecmp
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join("build", "eco_bench", "cases")
SOURCE_PATCHES = [os.path.join("eco", "model.patch"), os.path.join("eco", "bench.patch")]
CASES_PATCH = os.path.join("eco", "cases.patch")
COMMITTED = os.path.join("tests", "cases")
COPY = os.path.join("build", "eco", "src", "tests", "cases")
PADDING = 0x1FFFF
JOBS = 4

# FOLDERS CHANGED ON PURPOSE
# A padded folder keeps release 1.2's hidden data, weights, peers, statistics
# and LSEs; only labels change, each to PADDING or from one label outside the
# shard to another, and every token that is not padding keeps its gradient and
# loss beats.  A moved folder is built in another place, so all of it may differ.
CHANGED = {
    "chip0": ("padded", "tokens 0 and 31, the first and the last of the block"),
    "chip7": ("padded", "nothing added: tokens 0 and 15 hold 0x1FFFF, the shard's top column 131,071, "
                        "and now give zeros; the other tokens keep their gradient of that column"),
    "token_major": ("padded", "a run of six, tokens 8 to 13, across a token group, in token-major order"),
    "groups": ("padded", "tokens 3 to 5, 17 and 18, in both column groups of two slices"),
    "special": ("padded", "block 0 token 11; block 1, whose infinite weight makes every LSE NaN, "
                          "tokens 6 to 8 and the last token 31"),
    "backpressure": ("padded", "block 0 tokens 1, 2, 16 and 17; every token of block 1"),
    "core_reset": ("padded", "block 0 tokens 0 to 7, in flight at the forward-pass resets; block 1 "
                             "tokens 0, 8 to 11 and 31, in flight at the exchange and gradient-pass resets"),
    "large": ("padded", "runs 64 to 67 (a whole token group), 100 to 108 and 250 to 255 (the block's end), "
                        "and 17 tokens from 109 on, outside the shard, labelled 0x1FFFF with one bit clear"),
    "partial": ("moved", "chip 7 at the top of the vocabulary: the shard holds columns 131,062 to 131,069, "
                         "and the last group's empty lanes are 131,070 and 131,071, so the labels of "
                         "the second empty lane are padding"),
}

# Files of a padded folder that must not change at all
UNCHANGED = ["config.hex", "config.txt", "weight.hex", "own.hex", "peer.hex", "lse.hex", "logits.hex"]


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def read_config(folder):
    values = {}
    with open(os.path.join(folder, "config.txt")) as handle:
        for line in handle:
            if line.startswith("#") or "=" not in line:
                continue
            key, _, value = line.partition("=")
            values[key.strip()] = value.strip()
    return values


class Case:
    def __init__(self, folder):
        config = read_config(folder)
        self.blocks = int(config["blocks"])
        self.tokens = int(config["tokens"])
        self.groups = int(config["groups"])
        self.lanes = int(config["lanes"])
        self.shard_base = int(config["shard_base"])
        self.shard_columns = (self.groups - 1) * self.lanes + int(config["last_lanes"])
        self.labels = read_hex(os.path.join(folder, "labels.hex"))
        self.losses = read_hex(os.path.join(folder, "loss.hex"))
        self.stats = read_hex(os.path.join(folder, "stats.hex"))
        self.hidden = read_hex(os.path.join(folder, "hidden.hex"))
        self.beats = self.token_beats(read_hex(os.path.join(folder, "gradient.hex")))

    def in_shard(self, label):
        return self.shard_base <= label < self.shard_base + self.shard_columns

    def token_beats(self, beats):
        # Each token's gradient beats of every group, then its loss beat, by block.
        per_token = (self.lanes + 3) // 4
        per_block = self.groups * self.tokens * per_token + self.tokens
        if len(beats) != self.blocks * per_block:
            raise ValueError(f"{len(beats)} gradient beats, {self.blocks * per_block} expected")
        tokens = []
        for block in range(self.blocks):
            stream = beats[block * per_block:(block + 1) * per_block]
            gradients = [[] for _ in range(self.tokens)]
            losses = []
            position = 0
            for group in range(self.groups):
                for token in range(self.tokens):
                    gradients[token] += stream[position:position + per_token]
                    position += per_token
                    if group == self.groups - 1:
                        losses.append(stream[position])
                        position += 1
            tokens += list(zip(gradients, losses))
        return tokens


# COMPARISON

def tree_files(root):
    return {os.path.relpath(os.path.join(folder, name), root)
            for folder, _subfolders, names in os.walk(root) for name in names if "__pycache__" not in folder}


def same_file(old, new):
    return os.path.isfile(old) and os.path.isfile(new) and filecmp.cmp(old, new, shallow=False)


def padding_faults(case):
    faults = []
    for index, label in enumerate(case.labels):
        if label != PADDING:
            continue
        gradients, loss = case.beats[index]
        token = index % case.tokens
        if any(beat & ((1 << 64) - 1) for beat in gradients):
            faults.append(f"padding token {index} has a gradient that is not +0.0")
        if loss & ((1 << 64) - 1) != token << 32 or case.losses[index] != 0:
            faults.append(f"padding token {index} has loss beat {loss:#x}")
    return faults


def padded_faults(committed, copy):
    faults = []
    for name in UNCHANGED:
        if not filecmp.cmp(os.path.join(committed, name), os.path.join(copy, name), shallow=False):
            faults.append(f"{name} changed")
    old, new = Case(committed), Case(copy)
    data = (1 << 64) - 1
    if len(old.hidden) != len(new.hidden) or any((a ^ b) & data for a, b in zip(old.hidden, new.hidden)):
        faults.append("hidden data changed")
    if len(old.labels) != len(new.labels):
        return faults + ["token count changed"]

    # The label logit, bits 95:64 of a statistics row, follows the label.
    label_logit = 0xFFFFFFFF << 64
    for index, (before, after) in enumerate(zip(old.labels, new.labels)):
        relabelled = before != after
        if relabelled and after != PADDING and (old.in_shard(before) or old.in_shard(after)):
            faults.append(f"token {index}: label {before:#x} became {after:#x}, "
                          "neither padding nor outside the shard")
        difference = old.stats[index] ^ new.stats[index]
        if difference & ~label_logit or (difference and not relabelled):
            faults.append(f"token {index}: statistics or LSE changed")
        if after != PADDING and (old.beats[index] != new.beats[index] or old.losses[index] != new.losses[index]):
            faults.append(f"token {index}: not padding, but its gradient or loss beats changed")
        if after == PADDING and old.beats[index][1] >> 64 != new.beats[index][1] >> 64:
            faults.append(f"token {index}: the last flag of its loss beat changed")
    return faults


def compare(copy_root, committed_root):
    for root in (copy_root, committed_root):
        if not os.path.isdir(root):
            print(f"eco cases: FAIL, no folder {root}")
            return 1
    folders = sorted(set(os.listdir(copy_root)) | set(os.listdir(committed_root)))
    failures = 0
    for folder in folders:
        copy, committed = os.path.join(copy_root, folder), os.path.join(committed_root, folder)
        if not (os.path.isdir(copy) and os.path.isdir(committed)):
            print(f"{folder:14} FAIL: only in {copy_root if os.path.isdir(copy) else committed_root}")
            failures += 1
            continue
        names = tree_files(committed) | tree_files(copy)
        changed = sorted(name for name in names if not same_file(os.path.join(committed, name),
                                                                  os.path.join(copy, name)))

        if folder not in CHANGED:
            if changed:
                print(f"{folder:14} FAIL: not listed as changed, but differs in {', '.join(changed)}")
                failures += 1
            else:
                print(f"{folder:14} same")
            continue

        kind, what = CHANGED[folder]
        faults = []
        if not changed:
            faults.append("listed as changed, but the same as the committed folder")
        else:
            try:
                faults += padding_faults(Case(copy))
                if kind == "padded":
                    faults += padded_faults(committed, copy)
            except (OSError, ValueError, KeyError) as error:
                faults.append(f"unreadable case: {error}")
        if faults:
            more = f"; {len(faults) - 4} more" if len(faults) > 4 else ""
            print(f"{folder:14} FAIL ({kind}): {'; '.join(faults[:4])}{more}")
            failures += 1
        else:
            padded = Case(copy).labels.count(PADDING)
            print(f"{folder:14} {kind}, {padded} padding tokens: {what}")
    verdict = "FAIL" if failures else "pass"
    print(f"eco cases: {verdict}, {len(folders)} folders, {len(CHANGED)} changed on purpose, {failures} failed")
    return 1 if failures else 0


# PATCH OF THE CASES

def generate(source):
    listing = [sys.executable, "-c", "import gen_cases; print(' '.join(gen_cases.CASES))"]
    names = subprocess.run(listing, cwd=os.path.join(source, "tb"), capture_output=True, text=True,
                           check=True).stdout.split()

    def run(name):
        with open(os.path.join(WORK, f"{name}.log"), "w") as log:
            return name, subprocess.run([sys.executable, os.path.join(source, "tb", "gen_cases.py"), name],
                                        stdout=log, stderr=subprocess.STDOUT).returncode

    with ThreadPoolExecutor(JOBS) as pool:
        failed = [name for name, status in pool.map(run, names) if status != 0]
    if failed:
        sys.exit(f"eco cases: the generator failed on {', '.join(failed)}; see {WORK}/NAME.log")


def file_diff(relative, old, new):
    command = ["diff", "-u", "--label", f"a/{relative}", "--label", f"b/{relative}",
               old if os.path.exists(old) else os.devnull, new if os.path.exists(new) else os.devnull]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode > 1:
        sys.exit(f"eco cases: diff failed on {relative}: {result.stderr}")
    return result.stdout


def build():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    source = os.path.join(WORK, "src")
    subprocess.run([sys.executable, os.path.join("scripts", "eco_copy.py"), source] + SOURCE_PATCHES, check=True)
    generate(source)

    cases = os.path.join(source, COMMITTED)
    text = [f"Generated by scripts/eco_cases.py: the release 1.3 cases, written by tb/gen_cases.py with\n"
            f"{' and '.join(SOURCE_PATCHES)} applied. Run python3 scripts/eco_cases.py to rebuild it.\n\n"]
    for relative in sorted(tree_files(COMMITTED) | tree_files(cases)):
        old, new = os.path.join(COMMITTED, relative), os.path.join(cases, relative)
        if same_file(old, new):
            continue
        text.append(file_diff(os.path.join(COMMITTED, relative), old, new))
    with open(CASES_PATCH, "w") as handle:
        handle.writelines(text)

    # The patch on the committed cases must give the generated ones.
    check = os.path.join(WORK, "check")
    shutil.copytree(COMMITTED, os.path.join(check, COMMITTED))
    with open(CASES_PATCH, "rb") as stream:
        subprocess.run(["patch", "-p1", "-s", "-f", "--no-backup-if-mismatch", "-d", check], stdin=stream,
                       check=True)
    rebuilt = subprocess.run(["diff", "-rq", "-x", "__pycache__", os.path.join(check, COMMITTED), cases],
                             capture_output=True, text=True)
    if rebuilt.returncode != 0:
        sys.exit(f"eco cases: {CASES_PATCH} does not rebuild the generated cases:\n{rebuilt.stdout}")
    print(f"eco cases: wrote {CASES_PATCH}, {os.path.getsize(CASES_PATCH)} bytes")
    return compare(cases, COMMITTED)


def main():
    parser = argparse.ArgumentParser(description="Build eco/cases.patch, or compare the ECO copy's cases.")
    parser.add_argument("command", nargs="?", choices=["build", "compare"], default="build")
    parser.add_argument("copy", nargs="?", default=COPY)
    parser.add_argument("--committed", default=COMMITTED)
    arguments = parser.parse_args()
    os.chdir(ROOT)
    if arguments.command == "compare":
        return compare(arguments.copy, arguments.committed)
    return build()


if __name__ == "__main__":
    sys.exit(main())
