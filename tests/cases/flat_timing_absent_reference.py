#!/usr/bin/env python3
"""Absent reference pin in an SDC"""

import argparse
import re
import sys


def rename_reference(lines, clock):
    # rename the register behind every reference pin of the clock's port delays
    pattern = re.compile(r"(-reference_pin \[get_pins \{)([^{}/]+)(/[^{}]+\}\])")
    renamed = 0
    for number, line in enumerate(lines):
        if f"-clock [get_clocks {{{clock}}}]" not in line:
            continue
        lines[number], count = pattern.subn(r"\g<1>\g<2>_absent\g<3>", line)
        renamed += count
    return renamed


def main():
    parser = argparse.ArgumentParser(description="Rename the reference register of one clock's port delays in an SDC.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    renamed = rename_reference(lines, args.clock)
    if not renamed:
        print(f"flat_timing_absent_reference: no port delay of {args.clock} has a reference pin in {args.source}")
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"flat_timing_absent_reference: {renamed} reference pins of {args.clock} renamed in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
