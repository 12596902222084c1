#!/usr/bin/env python3
"""Speed grade design files"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a design JSON with its core clock at a speed grade's period.")
    parser.add_argument("source", type=Path, help="design.json or designs/NAME.json")
    parser.add_argument("target", type=Path, help="the grade's copy, in the grade's build folder")
    parser.add_argument("--period-ps", type=int, required=True, help="the core clock's period in ps")
    parser.add_argument("--clock", default="clk", help="the core clock's port")
    args = parser.parse_args()

    # Find the core clock
    design = json.loads(args.source.read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        print(f"FAIL grade_design: {args.source} names {len(clocks)} clocks on port {args.clock}", flush=True)
        return 1

    # Set its period and target
    period_ns = args.period_ps / 1000
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    # Write the copy
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: wrote {args.target}, {args.clock} at {period_ns:g} ns", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
