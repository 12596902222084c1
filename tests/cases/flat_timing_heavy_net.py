#!/usr/bin/env python3
"""Heavy net in a SPEF"""

import argparse
import sys


def scale_net(lines, net, factor):
    # find the net's index in the name map
    index = None
    for line in lines:
        if line.startswith("*PORTS"):
            break
        words = line.split()
        if len(words) == 2 and words[1] == net and words[0].startswith("*"):
            index = words[0]
            break
    key = index or net

    # scale its total and every capacitance in its section
    scaled = 0
    inside = False
    in_caps = False
    for number, line in enumerate(lines):
        words = line.split()
        if line.startswith("*D_NET "):
            inside = len(words) == 3 and words[1] == key
            in_caps = False
            if inside:
                lines[number] = f"*D_NET {key} {float(words[2]) * factor:g}\n"
            continue
        if not inside:
            continue
        if line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_caps = False
            if line.startswith("*END"):
                inside = False
        elif in_caps and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:g}"
            lines[number] = " ".join(words) + "\n"
            scaled += 1
    return scaled


def main():
    parser = argparse.ArgumentParser(description="Multiply every capacitance of one net in a SPEF file.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", default="result_sum[0]")
    parser.add_argument("--factor", type=float, default=1000.0)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    scaled = scale_net(lines, args.net, args.factor)
    if not scaled:
        print(f"flat_timing_heavy_net: net {args.net} has no capacitance in {args.source}")
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"flat_timing_heavy_net: {scaled} capacitances of {args.net} multiplied by {args.factor:g} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
