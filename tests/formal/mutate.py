#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("line", type=int)
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--module", required=True)
parser.add_argument("--suffix", default="_mutant")
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")

# the edit must match its line once, so that a moved or reworded line stops the run
target = lines[args.line - 1]
if target.count(args.old) != 1:
    sys.exit(f"{args.source}:{args.line}: '{args.old}' not found once in: {target.strip()}")
lines[args.line - 1] = target.replace(args.old, args.new)

renamed = 0
for number, text in enumerate(lines):
    if re.match(rf"^module\s+{re.escape(args.module + args.suffix)}\b", text):
        renamed += 1
        continue
    match = re.match(rf"^module\s+{re.escape(args.module)}\b", text)
    if match:
        lines[number] = text.replace(args.module, args.module + args.suffix, 1)
        renamed += 1
if renamed != 1:
    sys.exit(f"{args.source}: module {args.module} not found once")

sys.stdout.write("\n".join(lines))
