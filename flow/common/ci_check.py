#!/usr/bin/env python3
"""Hold a placed database to its constraints, macros and supplies in every mode."""

import argparse
import re
import subprocess
import sys

# Lines of OpenSTA and OpenROAD that mean a constraint or endpoint is missing.
FAULTS = [
    re.compile(r"STA-\d+\] (port|pin|net|cell|instance|clock|lib cell|library)s? '[^']*' not found"),
    re.compile(r"STA-\d+.*(no objects|matched nothing|matches nothing)", re.I),
    re.compile(r"There (is|are) \d+ unconstrained endpoints?"),
    re.compile(r"There (is|are) \d+ (input|output) ports? missing"),
    re.compile(r"There (is|are) \d+ (unclocked register|register/latch pins? with no clock)"),
    re.compile(r"^FAIL "),
    re.compile(r"\[ERROR"),
]


def run(command, stage, mode, timeout):
    print(f"ci: checking {stage} in mode {mode}", flush=True)
    env_prefix = ["env", f"CHECK_MODE={mode}", f"STAGE={stage}"]
    try:
        result = subprocess.run(env_prefix + command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"ci: {mode} check timed out after {timeout} s")
        return False
    output = result.stdout + result.stderr
    faults = [line for line in output.splitlines() if any(pattern.search(line) for pattern in FAULTS)]
    for line in faults[:40]:
        print(f"ci: {mode}: {line}")
    passed = f"placed checks passed on {stage} ({mode})" in output
    if result.returncode != 0 or faults or not passed:
        print(f"ci: {mode} FAILED (exit {result.returncode}, {len(faults)} faults)")
        tail = output.splitlines()[-15:]
        print("\n".join(tail))
        return False
    print(f"ci: {mode} passed")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", nargs="+", required=True,
                        help="STAGE:MODE pairs; the mode grid checks the power grid of a floorplan")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("give the openroad command after --")
    results = [run(command, *check.split(":"), args.timeout) for check in args.checks]
    if not all(results):
        sys.exit(1)
    print("ci: all placed checks passed")


if __name__ == "__main__":
    main()
