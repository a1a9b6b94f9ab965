# Nets with wires near the router's violations
#
# Reads a routed DEF and the router's violation report, and prints the name of
# every net that has a routed segment or via within a margin of a marker.

import argparse
import re
import sys


def markers(report, margin):
    boxes = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(report) as lines:
        for line in lines:
            found = pattern.search(line)
            if found:
                x0, y0, x1, y1 = map(float, found.groups())
                boxes.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=float, default=2.0, help="um around each marker")
    args = parser.parse_args()

    boxes = markers(args.report, args.margin)
    if not boxes:
        print("nets_near: no marker in the report", file=sys.stderr)
        return

    units = 1000.0
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
    near = []
    net = None
    in_nets = False
    with open(args.def_file) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = text.split()[1]
                continue
            if net is None or net in near or not ("ROUTED" in text or "NEW" in text):
                continue
            x = y = None
            for px, py in point.findall(text):
                x = x if px == "*" else float(px) / units
                y = y if py == "*" else float(py) / units
                if x is None or y is None:
                    continue
                if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                    near.append(net)
                    break
    for name in near:
        print(name)
    print(f"nets_near: {len(near)} nets within {args.margin} um of {len(boxes)} markers", file=sys.stderr)


if __name__ == "__main__":
    main()
