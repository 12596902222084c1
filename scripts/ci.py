#!/usr/bin/env python3
"""Continuous integration and full sign-off steps"""

import subprocess
import sys
import time

# each step: name, command; a step passes when its command exits 0
STEPS = [
    ("model self-test", "python3 model/selftest.py"),
    ("elaboration at 6, 8 and 10 weight tables", "python3 scripts/elaborate_sizes.py"),
    ("SRAM views for sign-off power", "make macro-views"),
    ("signoff lock, design, bench, mutants", "signoff run signoff/bpu.toml --only lock,design,bench,mutants --out build/signoff/ci_function"),
    ("partition through global placement", "make ci-place"),
    ("partition early sign-off", "make part-early"),
    ("top synthesis and early sign-off", "make top-early"),
    ("floorplan and scan targets", "make check-floorplan"),
]

# make signoff: every level from a clean checkout to GDS, the sign-off command at
# both levels, then the project's own checks of what the command does not measure
SIGNOFF_STEPS = [
    ("partition placement", "make part-place"),
    ("partition clock tree, routing and GDS", "make part-final"),
    ("partition views from the routed layout", "make part-views"),
    ("top placement on the routed partition's views", "make top-place PART_VIEWS=$PWD/build/flow_route/bpu_part/views"),
    ("top clock tree, routing and GDS", "make top-final"),
    ("signoff run bpu_part", "make signoff-part"),
    ("signoff run bpu", "make signoff-top"),
    ("flat timing", "make check-flat-timing"),
    ("scan shift", "make check-scan"),
    ("unknown outputs after reset", "make check-x-reset"),
    ("layout targets", "make check-layout"),
    ("idle power ratio", "make check-idle-power"),
]


def main():
    steps = SIGNOFF_STEPS if sys.argv[1:] == ["signoff"] else STEPS
    passed, failed = [], []
    for name, command in steps:
        print(f"== {name}: {command}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        verdict = "passed" if result.returncode == 0 else f"failed (exit {result.returncode})"
        print(f"== {name}: {verdict} in {seconds:.0f} s", flush=True)
        (passed if result.returncode == 0 else failed).append(name)
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
