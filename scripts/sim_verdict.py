#!/usr/bin/env python3
# Verdict of a simulation log
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("name", help="the check's name, which the bench puts in its lines")
parser.add_argument("log")
parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
args = parser.parse_args()

try:
    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()
except OSError as error:
    print(f"FAIL {args.name}: cannot read {args.log}: {error.strerror}")
    sys.exit(1)

# Echo the bench's own lines
mine = re.compile(rf"^(\[\d+\] )?{re.escape(args.name)}:|^(PASS|FAIL) {re.escape(args.name)}:")
for line in lines:
    if mine.match(line):
        print(line)

verdicts = [line for line in lines if re.match(rf"^(PASS|FAIL) {re.escape(args.name)}:", line)]
if args.status != 0 and not any(v.startswith("FAIL") for v in verdicts):
    print(f"FAIL {args.name}: the simulator stopped with status {args.status}, see {args.log}")
    sys.exit(1)
if len(verdicts) != 1:
    print(f"FAIL {args.name}: {len(verdicts)} verdicts in {args.log}, one expected")
    sys.exit(1)
if verdicts[0].startswith("FAIL"):
    sys.exit(1)
if args.status != 0:
    print(f"FAIL {args.name}: the bench passed but the simulator stopped with status {args.status}")
    sys.exit(1)
