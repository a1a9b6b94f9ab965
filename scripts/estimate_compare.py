#!/usr/bin/env python3
"""Compare the top's placement estimate with sign-off's setup slacks.

Reads the estimate stage's endpoint table (endpoint, setup_ps, padding_ps,
estimate_ps) and the setup slack rows of one sign-off timing table, and
writes, as reStructuredText, the worst sign-off endpoints beside their
slack with the planned clock, the hold padding charged, the estimate and
sign-off's slack, and a summary: worst slack of each, and how many of sign-off's
worst endpoints the estimate meets within the tolerance.

It reports only; no layout stage reads its output. It stops with status 1
on a line it cannot read, a table with no setup rows, or no endpoint in
common, so a partial input never passes for a comparison.
"""

import argparse
import statistics
import sys


def fail(message):
    print(f"estimate_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_estimate(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "setup_ps", "padding_ps", "estimate_ps"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: {len(fields)} fields, 4 expected")
            try:
                table[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]))
            except ValueError:
                fail(f"{path}:{number}: not a number in {fields[1:]}")
    if not table:
        fail(f"{path}: no endpoints")
    return table


def read_signoff(path):
    """Setup slack in ps by endpoint, and its start, from the slack rows."""
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: slack row with {len(fields)} fields, 7 expected")
            if fields[1] != "max" or fields[2] != "setup":
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is not a number")
            endpoint = fields[5]
            if endpoint not in table or slack < table[endpoint][0]:
                table[endpoint] = (slack, fields[6])
    if not table:
        fail(f"{path}: no setup slack rows")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--estimate", required=True, help="the estimate stage's endpoints.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of func mode at SS")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the table's title")
    parser.add_argument("--worst", type=int, default=40, help="sign-off endpoints in the table")
    parser.add_argument("--tolerance", type=float, default=20.0, help="ps")
    args = parser.parse_args()

    estimate = read_estimate(args.estimate)
    signoff = read_signoff(args.signoff)
    common = sorted((signoff[name][0], name) for name in signoff if name in estimate)
    if not common:
        fail("no endpoint is in both tables")

    def error(name):
        return estimate[name][2] - signoff[name][0]

    worst = common[: args.worst]
    width = max(len("Endpoint"), *(len(name) for _, name in worst))
    rule = f"{'=' * width}  ========  =======  ========  ========  ======="
    print(f"Estimate against sign-off run ``{args.run}``, setup at SS in func mode, ps")
    print()
    print(rule)
    print(f"{'Endpoint':<{width}}  Planned   Padding  Estimate  Sign-off  Error")
    print(rule)
    for slack, name in worst:
        planned, padding, guess = estimate[name]
        print(f"{name:<{width}}  {planned:<8.1f}  {padding:<7.1f}  {guess:<8.1f}  {slack:<8.1f}  {guess - slack:+.1f}")
    print(rule)
    print()

    within = [name for _, name in worst if abs(error(name)) <= args.tolerance]
    top200 = common[:200]
    within200 = [name for _, name in top200 if abs(error(name)) <= args.tolerance]
    errors = [error(name) for _, name in common]
    estimate_worst = min((values[2], name) for name, values in estimate.items())
    print(f"endpoints in both tables: {len(common)} (estimate {len(estimate)}, sign-off {len(signoff)})")
    print(f"sign-off worst setup slack: {common[0][0]:.1f} ps at {common[0][1]}")
    print(f"estimate worst setup slack: {estimate_worst[0]:.1f} ps at {estimate_worst[1]}")
    print(f"worst slack error: {estimate_worst[0] - common[0][0]:+.1f} ps")
    print(f"of sign-off's worst {len(worst)}: {len(within)} within {args.tolerance:g} ps, "
          f"mean error {statistics.mean(error(n) for _, n in worst):+.1f} ps")
    print(f"of sign-off's worst {len(top200)}: {len(within200)} within {args.tolerance:g} ps")
    print(f"all common endpoints: median error {statistics.median(errors):+.1f} ps, "
          f"{sum(abs(e) <= args.tolerance for e in errors)} within {args.tolerance:g} ps")


if __name__ == "__main__":
    main()
