#!/usr/bin/env python3
"""Unknown outputs after reset"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "x_after_reset"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELLS = f"{FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Every output port of bpu, with how it is checked and why.
#   control    known in every cycle from the release of reset
#   data       known in every cycle, because the specification gives its value after reset
#   qualified  known while its valid is 1, and unspecified otherwise
#   unchecked  not judged here
OUTPUTS = {
    "req_ready": ("control", "request port handshake"),
    "upd_ready": ("control", "update port handshake"),
    "pred_valid": ("control", "marks a prediction, 0 in every cycle without one"),
    "sensor_readout_valid": ("control", "marks a new sample, 1 for one cycle"),
    "pred_taken": ("qualified", "holds a prediction only while pred_valid is 1"),
    "pred_meta": ("qualified", "holds a prediction only while pred_valid is 1"),
    "sensor_readout": ("data", "0 after a core reset and held between samples"),
    "scan_out": ("unchecked", "scan data, read only in shift mode, where the scan shift simulation covers it"),
}

# The partition's only control output, checked on all four instances inside
# the top, because the top drives the partition's reset and its idle inputs.
CREDITS = [f"u_part{k}.update_credit" for k in range(4)]

# Runs of the testbench: reset from time zero, and reset after a free run of
# unknown state with the gated clocks open on unknown enables.
RUNS = {
    "power_up": ["+pre_reset_cycles=0", "+sensor_phase_ps=3170"],
    "free_run": ["+pre_reset_cycles=16", "+sensor_phase_ps=6830"],
}

# Icarus messages that change nothing in this simulation: a wider sensitivity
# list, and a timing path of an unused flip-flop cell.
HARMLESS = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"asap7sc7p5t_SEQ_RVT_TT_\d+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported"),
]

RESULT_LINES = {
    "unknown": re.compile(r"xcheck: unknown (\S+) cycle (-?\d+) value (\S+)$"),
    "done": re.compile(r"xcheck: done from (-?\d+) to (-?\d+), release (-?\d+), e (-?\d+), ready (-?\d+), known from (-?\d+)$"),
    "counts": re.compile(r"xcheck: counts unknown (\d+), data samples (\d+), predictions (\d+), readout samples (\d+), "
                         r"requests (\d+), updates (\d+)$"),
    "control": re.compile(r"xcheck: control (\S+)$"),
    "credit": re.compile(r"xcheck: credit (\S+)$"),
    "data": re.compile(r"xcheck: data (\S+) (while pred_valid is 1|in every cycle)$"),
}
INFO_LINES = [
    re.compile(r"xcheck: (settings|reset asserted|reset released|first edge high|ready cycle|traffic|progress) "),
    re.compile(r"\S+x_after_reset_tb\.sv:\d+: \$finish called at \d+ \(1ps\)$"),
]


class CheckError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def output_ports(top_file):
    text = top_file.read_text()
    ports = re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.MULTILINE)
    if not ports:
        raise CheckError(f"no output ports found in {top_file}")
    return ports


def sensor_model(views):
    model = views / "droop_thermal_sensor.v"
    if not model.is_file():
        raise CheckError(f"missing {model}")
    text = model.read_text()
    if "blackbox" in text or not re.search(r"\bdata\s*<=", text):
        raise CheckError(f"{model} does not drive data, so it is no sensor model")
    return model


def source_files(rtl, views, cells):
    package = rtl / "bpu_pkg.sv"
    if not package.is_file():
        raise CheckError(f"missing {package}")

    # Leave out the sensor's black-box stub and take its model from the views.
    others = sorted(p for p in rtl.glob("*.sv") if p.name not in ("bpu_pkg.sv", "droop_thermal_sensor.sv"))
    if not others:
        raise CheckError(f"no RTL in {rtl}")
    files = [package, *others, sensor_model(views)]
    for macro in ("fakeram_256x64.v", "fakeram7_64x256.v"):
        path = views / macro
        if not path.is_file():
            raise CheckError(f"missing {path}")
        files.append(path)
    if not Path(cells).is_file():
        raise CheckError(f"missing cell models {cells}")
    files.append(Path(cells))
    return files


def compile_bench(files, bench, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{NAME}.vvp"
    log = work / "compile.log"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "x_after_reset_tb", str(bench), *map(str, files)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("iverilog not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    unknown = [line for line in messages if not any(p.search(line) for p in HARMLESS)]
    if result.returncode != 0 or unknown or not image.is_file():
        for line in unknown[:10]:
            say(f"  {line}")
        raise CheckError(f"compile failed (exit {result.returncode}, {len(unknown)} unexpected messages, see {log})")
    return image


def simulate(image, run, plusargs, work, cycles, timeout):
    log = work / f"{run}.log"
    command = ["vvp", "-n", str(image), *plusargs, f"+check_cycles={cycles}", "+traffic=1"]
    (work / f"{run}.cmd").write_text(" ".join(command) + "\n")
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    except FileNotFoundError:
        raise CheckError("vvp not found")

    # Stop the simulator at the time-out, and echo progress as it comes.
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    for line in process.stdout:
        lines.append(line.rstrip("\n"))
        if re.match(r"xcheck: (progress|ready cycle|traffic|unknown) ", line):
            say(f"  {run}: {line.strip()[len('xcheck: '):]}")
    status = process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        status = f"time-out after {timeout} s"
    text = "\n".join(lines) + "\n"
    log.write_text(text)
    return parse_run(run, text, status, log)


def parse_run(run, text, status, log):
    found = {"unknown": [], "control": [], "credit": [], "data": []}
    unparsed = []
    for line in text.splitlines():
        if not line.strip():
            continue
        for key, pattern in RESULT_LINES.items():
            match = pattern.match(line)
            if match:
                if key in ("done", "counts"):
                    found[key] = [int(v) for v in match.groups()]
                elif key == "unknown":
                    found[key].append((match.group(1), int(match.group(2)), match.group(3)))
                elif key == "data":
                    found[key].append((match.group(1), match.group(2)))
                else:
                    found[key].append(match.group(1))
                break
        else:
            if not any(p.match(line) for p in INFO_LINES):
                unparsed.append(line)

    if status != 0:
        raise CheckError(f"{run}: simulation ended with {status} (see {log})")
    if unparsed:
        for line in unparsed[:10]:
            say(f"  {run}: unparsed: {line}")
        raise CheckError(f"{run}: {len(unparsed)} unparsed lines (see {log})")
    if "done" not in found or "counts" not in found:
        raise CheckError(f"{run}: no result lines (see {log})")
    return found


def judge_run(run, found):
    controls = sorted(n for n, (kind, _) in OUTPUTS.items() if kind == "control")
    when = {"data": "in every cycle", "qualified": "while pred_valid is 1"}
    data = sorted((n, when[kind]) for n, (kind, _) in OUTPUTS.items() if kind in when)
    if sorted(found["control"]) != controls:
        raise CheckError(f"{run}: the testbench checks controls {found['control']}, expected {controls}")
    if sorted(found["credit"]) != sorted(CREDITS):
        raise CheckError(f"{run}: the testbench checks credits {found['credit']}, expected {CREDITS}")
    if sorted(found["data"]) != data:
        raise CheckError(f"{run}: the testbench checks data {found['data']}, expected {data}")

    check_from, check_to, release, edge_e, ready, known_from = found["done"]
    unknown_count, data_samples, predictions, readout_samples, requests, updates = found["counts"]
    ready_text = f"ready in cycle {ready} (e+{ready - edge_e})" if ready >= 0 else "ready never rose"
    say(f"{run}: release in cycle {release}, e {edge_e}, {ready_text}, checked cycles {check_from} to {check_to}")
    say(f"{run}: {predictions} predictions and {readout_samples} sensor samples checked, "
        f"{requests} requests and {updates} updates accepted, {unknown_count} unknown samples")

    # judge the first unknown sample in the window
    if found["unknown"]:
        name, cycle, value = found["unknown"][0]
        return {"fail": f"{name} unknown in cycle {cycle} (value {value}, run {run})", "cycle": cycle, "known_from": None,
                "check_from": check_from, "check_to": check_to, "edge_e": edge_e}
    if unknown_count != 0:
        raise CheckError(f"{run}: {unknown_count} unknown samples counted but none reported")

    # A window that ends before the table init, or traffic that never ran, leaves the result undecided.
    if ready < 0:
        raise CheckError(f"{run}: ready never rose in cycles {check_from} to {check_to}")
    if predictions == 0 or readout_samples == 0 or updates == 0:
        raise CheckError(f"{run}: the traffic after init did not run (predictions {predictions}, "
                         f"sensor samples {readout_samples}, updates {updates})")
    if known_from > check_from:
        raise CheckError(f"{run}: known from cycle {known_from}, after the check started in cycle {check_from}")
    return {"fail": None, "known_from": known_from, "check_from": check_from, "check_to": check_to, "edge_e": edge_e}


# compile one RTL folder and judge every run on it
def check(rtl, args, work):
    ports = output_ports(rtl / "bpu.sv")
    unclassified = [p for p in ports if p not in OUTPUTS]
    missing = [p for p in OUTPUTS if p not in ports]
    if unclassified or missing:
        raise CheckError(f"outputs of bpu not classified: {unclassified}, classified but absent: {missing}")

    for name, (kind, reason) in OUTPUTS.items():
        say(f"{name}: {kind}, {reason}")
    files = source_files(rtl, Path(args.views), args.cells)
    say(f"compiling {len(files)} files into {work}")
    image = compile_bench(files, Path(args.bench), work, args.timeout)

    say(f"running {', '.join(RUNS)} for {args.cycles} cycles after reset, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(simulate, image, run, plusargs, work, args.cycles, args.timeout)
                   for run, plusargs in RUNS.items()}
        results = {run: future.result() for run, future in futures.items()}

    verdicts = {run: judge_run(run, found) for run, found in results.items()}
    failed = sorted((v["cycle"], v["fail"]) for v in verdicts.values() if v["fail"])
    if failed:
        return failed[0][1], False
    controls = sum(1 for kind, _ in OUTPUTS.values() if kind == "control")
    known_from = max(v["known_from"] for v in verdicts.values())
    check_to = min(v["check_to"] for v in verdicts.values())
    edge_e = max(v["edge_e"] for v in verdicts.values())
    return (f"{controls} control outputs known from cycle {known_from} "
            f"(reset from cycle 0, e {edge_e}, checked to cycle {check_to} in {len(RUNS)} runs)"), True


def selftest(args):
    build = Path(args.build)
    cases = sorted((ROOT / "tests" / "cases").glob(f"{NAME}_*.patch"))
    if not cases:
        raise CheckError("no bad inputs in tests/cases")

    # the clean RTL must pass first
    say("selftest: clean RTL")
    line, passed = check(Path(args.rtl), args, build / "selftest" / "clean")
    if not passed:
        raise CheckError(f"the clean RTL fails: {line}")
    say(f"selftest: clean RTL passes: {line}")

    caught = []
    for case in cases:
        work = build / "selftest" / case.stem
        copy = work / "source"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(args.rtl, copy / "rtl")
        say(f"selftest: {case.name}")
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(copy), "-i", str(case)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{case.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        line, passed = check(copy / "rtl", args, work)
        if passed:
            raise CheckError(f"{case.name} was not caught: {line}")
        say(f"selftest: {case.name} caught: {line}")
        caught.append(f"{case.stem[len(NAME) + 1:]}: {line.split(' (')[0]}")
    return f"{len(caught)} of {len(cases)} bad inputs caught ({'; '.join(caught)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--views", default=str(ROOT / "views"))
    parser.add_argument("--bench", default=str(ROOT / "tb" / "x_after_reset_tb.sv"))
    parser.add_argument("--cells", default=CELLS, help="Verilog models of the ASAP7 clock gate cell")
    parser.add_argument("--build", default=str(ROOT / "build" / "xreset"))
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--selftest", action="store_true", help="show that every bad input in tests/cases fails")
    args = parser.parse_args()

    try:
        if args.selftest:
            say(f"selftest with bad inputs from tests/cases, outputs in {args.build}/selftest")
            print(f"PASS {NAME} selftest: {selftest(args)}", flush=True)
            return 0
        line, passed = check(Path(args.rtl), args, Path(args.build) / "run")
    except CheckError as error:
        label = f"{NAME} selftest" if args.selftest else NAME
        print(f"FAIL {label}: 0 outputs judged ({error})", flush=True)
        return 1
    except Exception as error:
        label = f"{NAME} selftest" if args.selftest else NAME
        print(f"FAIL {label}: 0 outputs judged (crash: {type(error).__name__}: {error})", flush=True)
        return 1

    if passed:
        print(f"PASS {NAME}: {line}", flush=True)
        return 0
    print(f"FAIL {NAME}: {line}", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
