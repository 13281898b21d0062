#!/usr/bin/env python3
"""Power by group and by unit from a sign-off power run's instance table."""
import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: power_breakdown.py POWER_DIR/instances.tsv")

GROUPS = ["registers", "clock gates", "clock tree", "combinational", "memories"]

groups = collections.Counter()
units = collections.defaultdict(collections.Counter)
register_counts = collections.Counter()
leakage = 0.0
rows = 0
with open(sys.argv[1]) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power breakdown: unexpected header {header}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"power breakdown: cannot read {line!r}")
        instance, cell = fields[0], fields[1]
        total, leak = float(fields[5]), float(fields[4])
        rows += 1
        if cell.startswith(("SDFH", "DFF")):
            group = "registers"
        elif cell.startswith("ICG"):
            group = "clock gates"
        elif cell.startswith("fakeram"):
            group = "memories"
        elif re.match(r"(clkbuf|clkload|.*_clock_buffer$)", instance):
            group = "clock tree"
        else:
            group = "combinational"
        unit = instance.split(".")[0] if "." in instance else "top level"
        unit = re.sub(r"\\", "", unit)
        groups[group] += total
        units[unit][group] += total
        leakage += leak
        if group == "registers":
            register_counts[unit] += 1

if rows == 0:
    sys.exit("power breakdown: no instances")

logic = sum(groups[g] for g in GROUPS if g != "memories")
print(f"instances {rows}")
print(f"{'group':<16} {'mW':>8}")
for group in GROUPS:
    print(f"{group:<16} {groups[group] * 1e3:8.2f}")
print(f"{'leakage':<16} {leakage * 1e3:8.2f}   (part of the above)")
print(f"{'logic':<16} {logic * 1e3:8.2f}   (all but the memories)")
print()
print(f"{'unit':<22} {'total mW':>9} {'registers':>10} {'flops':>6} {'uW/flop':>8} {'gates':>7} {'tree':>7} {'comb':>7}")
for unit, power in sorted(units.items(), key=lambda item: -sum(item[1].values())):
    total = sum(power[g] for g in GROUPS if g != "memories")
    flops = register_counts[unit]
    per_flop = power["registers"] / flops * 1e6 if flops else 0.0
    print(f"{unit:<22} {total * 1e3:9.2f} {power['registers'] * 1e3:10.2f} {flops:6d} {per_flop:8.2f} "
          f"{power['clock gates'] * 1e3:7.3f} {power['clock tree'] * 1e3:7.2f} {power['combinational'] * 1e3:7.2f}")
