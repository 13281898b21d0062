#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--files", nargs="+", required=True)
parser.add_argument("--box", required=True, help="macro cell, cut out at its pins")
parser.add_argument("--box-library", required=True)
parser.add_argument("--source", required=True, help="RTL file that holds the register")
parser.add_argument("--register", required=True)
parser.add_argument("--bit", type=int, required=True)
parser.add_argument("--value", type=int, required=True)
parser.add_argument("--apart", required=True, help="signals that may differ between the copies")
parser.add_argument("--frontier", required=True, help="wire where the copies meet again")
parser.add_argument("--split", required=True, help="register whose value splits the last proof")
parser.add_argument("--split-step", type=int, required=True)
parser.add_argument("--steps", type=int, required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--seconds", type=int, default=600)
arguments = parser.parse_args()

folder = os.path.abspath(arguments.folder)
os.makedirs(folder, exist_ok=True)
start = time.time()


def run_yosys(name, lines, timeout):
    script = os.path.join(folder, name + ".ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(folder, name + ".log")
    try:
        subprocess.run(["yosys", "-q", "-l", log, script], cwd=folder, timeout=timeout,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        return None
    return open(log).read()


def undecided(reason):
    print(f"mutant proof: UNDECIDED, {reason}")
    sys.exit(2)


# MUTATED COPY
mutated = os.path.join(folder, os.path.basename(arguments.source))
subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "stuck_register.py"), arguments.source, mutated,
                "--register", arguments.register, "--bit", str(arguments.bit), "--value", str(arguments.value)],
               check=True)

# BOTH COPIES AND THEIR MATCHED SIGNALS
# The macros are cut out at their pins, so their inputs are compared and their
# outputs are free inputs shared by both copies.
source = os.path.abspath(arguments.source)
files = [os.path.abspath(name) for name in arguments.files]
if source not in files:
    sys.exit(f"mutant proof: {arguments.source} is not among the files")


def read_design(name, design_files):
    return [
        f"read_liberty -lib {os.path.abspath(arguments.box_library)}",
        f"read_slang --top {arguments.top} {' '.join(design_files)}",
        f"hierarchy -top {arguments.top}",
        "proc",
        "flatten",
        f"expose -evert t:{arguments.box}",
        "opt_clean",
        f"rename {arguments.top} {name}",
        f"design -stash {name}",
    ]


lines = read_design("gold", files)
lines += read_design("gate", [mutated if name == source else name for name in files])
lines += [
    "design -copy-from gold -as gold gold",
    "design -copy-from gate -as gate gate",
    f"equiv_make -blacklist {os.path.abspath(arguments.apart)} gold gate equiv",
    "hierarchy -top equiv",
    f"select -set frontier w:{arguments.frontier}_gold %co1 t:$equiv %i",
    "select -assert-min 1 @frontier",
    f"equiv_simple -seq {arguments.steps} t:$equiv @frontier %d",
    "equiv_status",
    "write_rtlil matched.il",
]
log = run_yosys("matched", lines, arguments.seconds)
if log is None:
    undecided("the matched signals took too long")
status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
if not status:
    undecided("no equivalence status in matched.log")
proven = int(status.group(1))

# Signals that the step above left open join the frontier, so that a real
# difference there is found by the cases below and not taken for a slow proof.
frontier = sorted(set(re.sub(r"_gold$", "", name.split("[")[0].lstrip("\\"))
                      for name in re.findall(r"Unproven \$equiv \S+ (\S+)", log)))
if arguments.frontier not in frontier:
    frontier.append(arguments.frontier)
print(f"mutant proof: {proven} matched signals proved over {arguments.steps} steps, "
      f"left for the cases: {', '.join(frontier)}")

# SHARED DESIGN
# Every matched signal of the mutated copy reads the original's, and only the
# frontier keeps both sides.
lines = ["read_rtlil matched.il", "hierarchy -top equiv"]
lines += [f"setattr -set keep 1 w:{name}_gate" for name in frontier]
lines += ["equiv_remove -gold", "opt_clean", "write_rtlil shared.il"]
if run_yosys("shared", lines, arguments.seconds) is None:
    undecided("the shared design took too long")

# FRONTIER, ONE CASE FOR EACH VALUE OF THE SPLIT REGISTER
shared = open(os.path.join(folder, "shared.il")).read()
width = re.search(r"wire width (\d+) .*\\" + re.escape(arguments.split) + r"\n", shared)
if not width:
    sys.exit(f"mutant proof: no register {arguments.split} in the shared design")
width = int(width.group(1))


def case(value):
    name = f"case{value:02d}"
    lines = [
        "read_rtlil shared.il",
        "hierarchy -top equiv",
        f"sat -seq {arguments.steps} -prove-skip {arguments.steps - 1} "
        + " ".join(f"-prove {name}_gold {name}_gate" for name in frontier) + " "
        f"-set-at {arguments.split_step} {arguments.split} {width}'d{value} -timeout {arguments.seconds} "
        f"-show-inputs -dump_vcd {name}.vcd",
    ]
    began = time.time()
    log = run_yosys(name, lines, arguments.seconds + 60)
    seconds = time.time() - began
    if log is None or "Interrupted SAT solver: TIMEOUT" in log:
        return value, "undecided", seconds
    if "no model found: SUCCESS" in log:
        return value, "equal", seconds
    if "model found: FAIL" in log:
        return value, "differ", seconds
    return value, "undecided", seconds


with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = sorted(pool.map(case, range(1 << width)))

with open(os.path.join(folder, "cases.txt"), "w") as handle:
    for value, verdict, seconds in results:
        handle.write(f"{arguments.split} = {value:2d} at step {arguments.split_step}: {verdict} ({seconds:.1f} s)\n")

differ = [value for value, verdict, _ in results if verdict == "differ"]
open_cases = [value for value, verdict, _ in results if verdict == "undecided"]
slowest = max(seconds for _, _, seconds in results)
elapsed = time.time() - start
if differ:
    print(f"mutant proof: DIFFERENT, the frontier differs with {arguments.split} = {differ[0]} "
          f"({len(differ)} of {len(results)} cases), trace in {folder}/case{differ[0]:02d}.vcd")
    sys.exit(1)
if open_cases:
    undecided(f"{len(open_cases)} of {len(results)} cases not decided, first {arguments.split} = {open_cases[0]}")
print(f"mutant proof: EQUIVALENT, {', '.join(frontier)} equal in all {len(results)} cases "
      f"(slowest {slowest:.0f} s, {elapsed:.0f} s in all)")
