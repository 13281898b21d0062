#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--register", required=True)
parser.add_argument("--bit", type=int, required=True)
parser.add_argument("--value", type=int, choices=(0, 1), required=True)
arguments = parser.parse_args()

text = open(arguments.source).read()
name = arguments.register
held = name + "_held"

declaration = re.compile(r"^(\s*)logic\s+\[(\d+):0\]\s+" + re.escape(name) + r"\s*;.*$", re.M)
found = declaration.findall(text)
if len(found) != 1:
    sys.exit(f"stuck_register: {len(found)} declarations of {name} in {arguments.source}")
indent, top = found[0][0], int(found[0][1])
if not 0 <= arguments.bit <= top:
    sys.exit(f"stuck_register: {name} has no bit {arguments.bit}")

writes = len(re.findall(r"\b" + re.escape(name) + r"\s*<=", text))
if writes != 1:
    sys.exit(f"stuck_register: {writes} nonblocking writes of {name}, expected 1")

# READS
# The flop stays as it is and every read takes the held copy, as a stuck Q pin does.
body = declaration.sub("@@DECLARATION@@", text)
body, reads = re.subn(r"\b" + re.escape(name) + r"\b(?!\s*<=)", held, body)
if reads == 0:
    sys.exit(f"stuck_register: nothing reads {name}")

parts = []
for index in range(top, -1, -1):
    parts.append(f"1'b{arguments.value}" if index == arguments.bit else f"{name}[{index}]")
lines = [
    f"{indent}logic [{top}:0] {name};",
    f"{indent}logic [{top}:0] {held};",
    f"{indent}assign {held} = {{{', '.join(parts)}}};",
]
body = body.replace("@@DECLARATION@@", "\n".join(lines))

with open(arguments.output, "w") as handle:
    handle.write(body)
print(f"stuck_register: {name}[{arguments.bit}] held at {arguments.value}, {reads} reads, in {arguments.output}")
