#!/usr/bin/env python3
"""Continuous integration and full sign-off steps"""

import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path

# each step: name, command, and whether it runs beside the later steps; a step passes
# when its command exits 0
STEPS = [
    ("model self-test", "python3 model/selftest.py", False),
    ("elaboration at 6, 8 and 10 weight tables", "python3 scripts/elaborate_sizes.py", False),
    ("SRAM views for sign-off power", "make macro-views", False),
    ("signoff lock, design, bench, coverage, mutants",
     "signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function", True),
    ("partition through global placement", "make ci-place", False),
    ("partition early sign-off", "make part-early", False),
    ("top synthesis and early sign-off", "make top-early", False),
    ("floorplan and scan targets", "make check-floorplan", False),
]

# make signoff: every level from a clean checkout to GDS, the sign-off command at
# both levels, then the project's own checks of what the command does not measure.
# {build} is the speed grade's build folder; the make calls take the grade from MAKEFLAGS.
SIGNOFF_STEPS = [
    ("partition placement", "make part-place", False),
    ("partition clock tree, routing and GDS", "make part-final", False),
    ("partition views from the routed layout", "make part-views", False),
    # needs only the routed partition; runs beside the top's stages
    ("signoff run bpu_part", "make signoff-part", True),
    ("top placement on the routed partition's views",
     "make top-place PART_VIEWS=$PWD/{build}/flow_route/bpu_part/views", False),
    ("top clock tree, routing and GDS", "make top-final", False),
    ("top timing ECO on the routed database (up to three rounds), then the keep-out stage", "make top-eco", False),
    # read the flow's netlists and the RTL, not sign-off's outputs
    ("scan shift", "make check-scan", True),
    ("unknown outputs after reset", "make check-x-reset", True),
    ("signoff run bpu", "make signoff-top", False),
    # the checks below read sign-off's netlists and parasitics, and none reads
    # another's output, so they run side by side
    ("flat timing", "make check-flat-timing", True),
    ("layout targets", "make check-layout", True),
    ("idle power ratio", "make check-idle-power", True),
    ("hand-off views", "make handoff", False),
]


def finish(name, result, start, passed, failed, end=None):
    seconds = (end or time.time()) - start
    verdict = "passed" if result == 0 else f"failed (exit {result})"
    print(f"== {name}: {verdict} in {seconds:.0f} s", flush=True)
    (passed if result == 0 else failed).append(name)


def main():
    parser = argparse.ArgumentParser(description="Run the CI steps, or with 'signoff' the full sign-off steps.")
    parser.add_argument("steps", nargs="?", choices=["ci", "signoff"], default="ci")
    parser.add_argument("--build", default="build", help="the speed grade's build folder, for logs and sign-off steps")
    args = parser.parse_args()
    steps = SIGNOFF_STEPS if args.steps == "signoff" else STEPS
    passed, failed = [], []
    beside = []
    for name, command, *background in steps:
        command = command.replace("{build}", args.build)
        print(f"== {name}: {command}", flush=True)
        start = time.time()

        # Start a background step with its output in a log, printed when it ends.
        if background and background[0]:
            log_path = Path(args.build) / f"ci_{len(beside)}.log"
            log_path.parent.mkdir(parents=True, exist_ok=True)
            log = open(log_path, "w")
            process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
            # note when the step ends, so that its time is its own, not the wait for it
            ended = {}
            watcher = threading.Thread(target=lambda p=process, e=ended: e.setdefault("at", (p.wait(), time.time())[1]))
            watcher.start()
            beside.append((name, process, start, log, log_path, watcher, ended))
            print(f"== {name}: running beside the next steps, output in {log_path}", flush=True)
            continue
        result = subprocess.run(command, shell=True)
        finish(name, result.returncode, start, passed, failed)

    for name, process, start, log, log_path, watcher, ended in beside:
        result = process.wait()
        watcher.join()
        log.close()
        print(f"== {name}: output", flush=True)
        print(log_path.read_text(), flush=True)
        finish(name, result, start, passed, failed, ended["at"])
    for name in failed:
        print(f"failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
