#!/usr/bin/env python3
"""Idle power bad input: every clock gate held open"""

import re
import sys

INSTANCE = re.compile(r"(^\s*ICGx\w+_ASAP7_75t_\w+\s+\S+\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)
ENABLE = re.compile(r"\.ENA\s*\([^()]*\)")


def open_gates(text):
    count = 0

    def tie(match):
        nonlocal count
        pins, found = ENABLE.subn(".ENA(1'b1)", match.group(2))
        if found != 1:
            raise ValueError(f"clock gate without one ENA pin: {match.group(0)[:120]}")
        count += 1
        return match.group(1) + pins + match.group(3)

    return INSTANCE.sub(tie, text), count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: idle_power_icg_open.py NETLIST OUTPUT")
    with open(sys.argv[1]) as source:
        text, count = open_gates(source.read())
    if count == 0:
        sys.exit(f"idle_power_icg_open: no clock gate in {sys.argv[1]}")
    with open(sys.argv[2], "w") as output:
        output.write(text)
    print(f"idle_power_icg_open: {count} clock gate enables tied high in {sys.argv[2]}")


if __name__ == "__main__":
    main()
