#!/usr/bin/env python3
# Bench vector generator

import argparse
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scenarios import RUNS, STIM_BITS, build  # noqa: E402

STIM_DIGITS = (STIM_BITS + 3) // 4
EXPECT_DIGITS = 20


def write_run(h, directory):
    count = len(h.stim)
    stim_path = os.path.join(directory, h.name + ".stim.hex")
    expect_path = os.path.join(directory, h.name + ".expect.hex")
    with open(stim_path, "w") as stim:
        stim.write("%x\n" % count)
        for word in h.stim:
            stim.write("%0*x\n" % (STIM_DIGITS, word))
    with open(expect_path, "w") as expect:
        expect.write("%x\n" % count)
        for word in h.expect:
            expect.write("%0*x\n" % (EXPECT_DIGITS, word))
    return stim_path, expect_path


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the bench vectors of every run.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()

    names = [name for name, _, _ in RUNS]
    for name in args.runs:
        if name not in names:
            parser.error("unknown run %s" % name)
    os.makedirs(args.out, exist_ok=True)

    total = 0
    for name in args.runs or names:
        start = time.time()
        h = build(name)
        stim_path, expect_path = write_run(h, args.out)
        total += len(h.stim)
        print("%-13s %6d cycles  %5d requests  %4d updates  %3d repairs  %3d rewinds  %3d configs  "
              "accuracy %.3f  %.1f s" % (name, len(h.stim), h.accepted_requests, h.accepted_updates,
                                          h.repairs, h.rewinds, h.configs, h.accuracy(), time.time() - start),
              flush=True)
        for note in h.notes:
            print("    " + note)
    print("total %d cycles" % total)


if __name__ == "__main__":
    main()
