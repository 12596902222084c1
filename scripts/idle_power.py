#!/usr/bin/env python3
"""Idle power ratio"""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "idle_power"
LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
PARTS = ["u_part0", "u_part1", "u_part2", "u_part3"]
SCOPE = "idle_power_bench/bench/dut/core"
STDCELL_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_FLAVOURS = ["RVT", "LVT", "SLVT"]
MACRO_LIBERTY = ["fakeram_256x64.lib", "fakeram7_64x256.lib"]
SENSOR_LIBERTY = "views/droop_thermal_sensor_tt.lib"
SIM_MODELS = ["views/fakeram_256x64.v", "views/fakeram7_64x256.v", "views/droop_thermal_sensor.v"]
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
ICG_TRANSFORM = "tests/cases/idle_power_icg_open.py"
MACRO = re.compile(r"^(fakeram\w*|droop_thermal_sensor)$")
BUILD_TIMEOUT = 3600
SIM_TIMEOUT = 900
STA_TIMEOUT = 3600


class CheckError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def rel(path):
    relative = os.path.relpath(Path(path).absolute(), ROOT)
    return str(path) if relative.startswith("..") else relative


def run(command, log, timeout, env=None):
    started = time.time()
    with open(log, "w") as output:
        output.write("# " + " ".join(str(part) for part in command) + "\n")
        output.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {rel(log)}")
        except FileNotFoundError:
            raise CheckError(f"tool not found: {command[0]}")
    return result.returncode, time.time() - started


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")
    return Path(path)


# inputs
def default_spef(netlist):
    return Path(netlist).absolute().parent.parent / "parasitics" / "TT.spef"


def choose_spef(given, netlist, what):
    if given == "none":
        return None
    if given is None:
        return need_file(default_spef(netlist), f"{what} parasitics (give --{what}-spef none to run without)")
    return need_file(given, f"{what} parasitics")


def liberty_files(flow_home):
    nldm = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for family in STDCELL_FAMILIES:
        for flavour in VT_FLAVOURS:
            found = sorted(glob.glob(str(nldm / f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise CheckError(f"expected one TT Liberty file for {family} {flavour} in {nldm}, found {len(found)}")
            files.append(found[0])
    for name in MACRO_LIBERTY:
        files.append(str(need_file(nldm / name, "SRAM Liberty")))
    files.append(str(need_file(ROOT / SENSOR_LIBERTY, "sensor Liberty")))
    return files


def bench_settings(design_path):
    design = json.loads((ROOT / design_path).read_text())
    bench = design["bench"]
    if bench["top"] != "bpu_tb":
        raise CheckError(f"tb/idle_power_bench.sv wraps bpu_tb, but the bench's top is {bench['top']}")
    workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
    if len(workload) != 1:
        raise CheckError(f"{design_path} names no single workload run")
    return {
        "top": bench["top"],
        "files": bench["files"],
        "defines": bench.get("defines") or [],
        "timescale": bench.get("timescale") or "1ns/1ps",
        "plusargs": workload[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"],
        "period_ns": float(design["clocks"][0]["period_ns"]),
        "clocks": [clock["port"] for clock in design["clocks"]],
    }


# netlists
def check_module(path, module):
    text = Path(path).read_text()
    if not re.search(rf"^module\s+{module}\b", text, re.MULTILINE):
        raise CheckError(f"{rel(path)} defines no module {module}")
    return text


def transform_netlists(top, part, folder):
    outputs = []
    for source, name in ((top, "bpu_top.v"), (part, "bpu_part.v")):
        target = folder / name
        code, _ = run([sys.executable, ROOT / ICG_TRANSFORM, source, target], folder / f"{name}.transform.log", 600)
        log = (folder / f"{name}.transform.log").read_text()
        if code != 0 or not target.is_file():
            raise CheckError(f"transform failed on {rel(source)}, see {rel(folder / (name + '.transform.log'))}")
        say(log.strip().splitlines()[-1])
        outputs.append(target)
    return outputs


def simulation_netlist(source, target, module, rename=None):
    text = check_module(source, module)
    # Simulate every threshold flavour with the RVT model, which has the same function.
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    if rename:
        text = re.sub(rf"^module\s+{module}\b", f"module {rename}", text, flags=re.MULTILINE)
    target.write_text(text)
    return target


def port_declarations(path, module):
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{module}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);",
                                              body.group(0), re.MULTILINE):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    if not ports:
        raise CheckError(f"no ports found in module {module} of {rel(path)}")
    return ports


def netlist_shell(netlist, target, clocks):
    # The dump holds the top netlist as bpu_core inside this shell. Every
    # input that is not a clock reaches it through a nonblocking copy,
    # because tracing a net that the bench drives directly stops this
    # Verilator version with an internal error. The bench changes inputs at
    # the falling edge, so the design still sees them half a period before
    # it samples them.
    ports = port_declarations(netlist, "bpu")
    lines = ["// Simulation shell around the top netlist", "",
             f"module bpu ({', '.join(name for _, _, name in ports)});", ""]
    connections = []
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
        if direction == "input" and name not in clocks:
            lines.append(f"  logic {width + ' ' if width else ''}{name}_copy;")
            lines.append(f"  always @({name}) {name}_copy <= {name};")
            connections.append(f".{name}({name}_copy)")
        else:
            connections.append(f".{name}({name})")
    lines += ["", "  bpu_core core (", ",\n".join(f"    {connection}" for connection in connections), "  );", "",
              "endmodule", ""]
    target.write_text("\n".join(lines))
    return target


# simulation
def build_simulation(args, bench, netlists, folder):
    kit = Path(args.flow_home) / "platforms/asap7/verilog/stdcell"
    models = [need_file(kit / name, "kit cell model") for name in KIT_MODELS]
    sources = ([ROOT / "tb/idle_power_cells.v"] + models + [ROOT / path for path in SIM_MODELS] + list(netlists)
               + [ROOT / path for path in bench["files"]] + [ROOT / "tb/idle_power_bench.sv"])
    for source in sources:
        need_file(source, "simulation source")

    # Keep the bench out of the dump, which must hold every cell's pins for
    # OpenSTA to match. Tracing the bench also trips an internal error of
    # this Verilator version. Both netlist levels stay modules of their own,
    # because the bench's tracing_off would also cover a netlist inlined into it.
    config = folder / "trace.vlt"
    config.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{ROOT / path}"\n' for path in
                      bench["files"] + ["tb/idle_power_bench.sv"])
                      + 'no_inline -module "bpu_core"\nno_inline -module "bpu_part"\n')

    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
               "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--top-module", "idle_power_bench",
               "-j", str(args.threads), "--Mdir", folder / "obj", "-o", "simulation"]
    # Compile without optimization, which builds several times faster, while the run takes seconds anyway.
    for setting in ("OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"):
        command += ["-MAKEFLAGS", setting]
    command += [f"+define+{define}" for define in bench["defines"]]
    command += [config] + sources

    stamp = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for source in [config] + sources:
        stamp.update(Path(source).read_bytes())
    stamp_file = folder / "obj" / "idle_power.stamp"
    binary = folder / "obj" / "simulation"
    if binary.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp.hexdigest():
        say(f"simulation build is up to date ({rel(binary)})")
        return binary

    say(f"building the netlist simulation with Verilator, {args.threads} threads (several minutes)")
    if (folder / "obj").exists():
        shutil.rmtree(folder / "obj")
    code, seconds = run(command, folder / "build.log", BUILD_TIMEOUT)
    if code != 0 or not binary.is_file():
        raise CheckError(f"Verilator build failed (exit {code}), see {rel(folder / 'build.log')}")
    stamp_file.write_text(stamp.hexdigest())
    say(f"built in {seconds:.0f} s")
    return binary


def bench_figures(log):
    text = Path(log).read_text()
    figures = {}
    for line in text.splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return text, figures


def run_workload(binary, bench, folder):
    log = folder / "workload.log"
    say("running the workload on the netlists")
    code, seconds = run([binary] + bench["plusargs"], log, SIM_TIMEOUT)
    text, figures = bench_figures(log)
    lines = text.strip().splitlines()
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    if code != 0 or not passed or "BENCH FAIL" in text:
        raise CheckError(f"the workload run on the netlists did not pass (exit {code}), see {rel(log)}")
    windows = {}
    for window in ("full", "idle"):
        start = figures.get(f"{window}_start_ns")
        end = figures.get(f"{window}_end_ns")
        if start is None or end is None:
            raise CheckError(f"the workload run printed no {window} window, see {rel(log)}")
        if end <= start:
            raise CheckError(f"the {window} window is empty ({start} to {end} ns)")
        windows[window] = (start, end)
    say(f"workload passed in {seconds:.1f} s: full window {windows['full'][0]} to {windows['full'][1]} ns, "
        f"idle window {windows['idle'][0]} to {windows['idle'][1]} ns")
    return windows


def dump_window(binary, bench, folder, window, bounds):
    # Shift the dump a quarter period past the window's clock edges, so that
    # it covers whole cycles and no edge falls on its ends.
    shift = bench["period_ns"] / 4.0
    start = bounds[0] + shift
    end = bounds[1] + shift
    vcd = folder / f"{window}.vcd"
    log = folder / f"{window}.log"
    if vcd.exists():
        vcd.unlink()
    code, seconds = run([binary] + bench["plusargs"] + [f"+dump_file={vcd}", f"+dump_from_ns={start:.4f}",
                         f"+dump_to_ns={end:.4f}"], log, SIM_TIMEOUT)
    text = log.read_text()
    if code != 0 or "idle_power_bench: window done" not in text or "BENCH FAIL" in text or "MISMATCH" in text:
        raise CheckError(f"the {window} window run failed (exit {code}), see {rel(log)}")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise CheckError(f"the {window} window run wrote no dump")
    say(f"dumped the {window} window, {(end - start) / bench['period_ns']:.0f} cycles, "
        f"{vcd.stat().st_size / 1e6:.1f} MB in {seconds:.1f} s")
    return vcd


# power
def window_power(args, netlists, spefs, vcd, folder, window):
    reports = folder / window
    env = dict(os.environ)
    env.update({
        "IDLE_POWER_LIBERTY": " ".join(liberty_files(args.flow_home)),
        "IDLE_POWER_TOP_NETLIST": str(netlists[0]),
        "IDLE_POWER_PART_NETLIST": str(netlists[1]),
        "IDLE_POWER_SDC": str(ROOT / args.sdc),
        "IDLE_POWER_TOP_SPEF": str(spefs[0]) if spefs[0] else "",
        "IDLE_POWER_PART_SPEF": str(spefs[1]) if spefs[1] else "",
        "IDLE_POWER_PARTS": " ".join(PARTS),
        "IDLE_POWER_SCOPE": SCOPE,
        "IDLE_POWER_VCD": str(vcd),
        "IDLE_POWER_REPORTS": str(reports),
    })
    for suffix in ("design.json", "cells.json", "cells.tsv"):
        Path(f"{reports}.{suffix}").unlink(missing_ok=True)
    log = folder / f"{window}.sta.log"
    code, seconds = run([args.sta, "-no_splash", "-threads", "1", "-exit", ROOT / "scripts/idle_power.tcl"],
                        log, STA_TIMEOUT, env=env)
    text = log.read_text()
    if code != 0 or "idle_power: reports written" not in text:
        raise CheckError(f"OpenSTA failed on the {window} window (exit {code}), see {rel(log)}")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise CheckError(f"OpenSTA reported {len(errors)} errors on the {window} window, first: {errors[0]}")
    say(f"power of the {window} window computed in {seconds:.0f} s")
    return parse_power(text, reports, window)


def read_json(path):
    try:
        # OpenSTA escapes the brackets of instance names with a backslash, which JSON doesn't allow.
        return json.loads(re.sub(r'\\([^"\\/bfnrtu])', r"\1", Path(path).read_text()))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {rel(path)}: {error}")


def total_watts(entry, where):
    try:
        return float(entry["total"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"no total power in {where}: {entry}")


def annotation(text, window):
    match = re.search(r"^idle_power: annotation begin\n(.*?)^idle_power: annotation end", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"no activity annotation report in the {window} window's OpenSTA log")
    counts = {}
    for line in match.group(1).splitlines():
        entry = re.match(r"^\s*(\S.*?)\s+(\d+)\s*$", line)
        if not entry:
            raise CheckError(f"unread line in the {window} window's annotation report: {line}")
        counts[entry.group(1)] = int(entry.group(2))
    pins = sum(counts.values())
    if "vcd" not in counts or pins == 0:
        raise CheckError(f"no pin took activity from the {window} window's dump: {counts}")
    return pins, counts["vcd"], 100.0 * counts["vcd"] / pins


def parse_power(text, reports, window):
    design = read_json(f"{reports}.design.json")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in design:
            raise CheckError(f"no {group} group in the {window} window's power report")
        groups[group] = total_watts(design[group], f"group {group}")

    # split the leaf cells into macros and standard cells
    cells = {entry["name"]: total_watts(entry, "instance") for entry in read_json(f"{reports}.cells.json")}
    types = {}
    for line in Path(f"{reports}.cells.tsv").read_text().splitlines():
        name, cell_type = line.split("\t")
        types[name.replace("\\", "")] = cell_type
    if len(cells) == 0 or sorted(cells) != sorted(types):
        raise CheckError(f"the {window} window's instance reports disagree ({len(cells)} and {len(types)} instances)")
    macro_count = int(re.search(r"idle_power: (\d+) macro instances", text).group(1))
    macros = {name for name in cells if MACRO.match(types[name])}
    if macro_count == 0 or len(macros) != macro_count:
        raise CheckError(f"the {window} window's report lists {len(macros)} of {macro_count} macro instances")
    macro_watts = sum(cells[name] for name in macros)
    stdcell_watts = groups["Total"] - macro_watts
    leaf_watts = sum(watts for name, watts in cells.items() if name not in macros)
    if abs(leaf_watts - stdcell_watts) > 0.005 * groups["Total"]:
        raise CheckError(f"the {window} window's instances add up to {leaf_watts * 1e3:.3f} mW of standard cells, "
                         f"the design report to {stdcell_watts * 1e3:.3f} mW")

    # total each level's own standard cells
    levels = {level: 0.0 for level in ["top"] + PARTS}
    for name, watts in cells.items():
        if name not in macros:
            head = name.split("/", 1)[0]
            levels[head if "/" in name and head in PARTS else "top"] += watts
    highest = sorted((name for name in cells if name not in macros), key=lambda name: -cells[name])[:10]
    pins, annotated, percent = annotation(text, window)
    parasitics = re.search(r"^Found (\d+) unannotated drivers.\s*^Found (\d+) partially unannotated drivers.",
                           text, re.MULTILINE)
    if not parasitics:
        raise CheckError(f"no parasitic annotation report in the {window} window's OpenSTA log")
    return {
        "parasitics": (int(parasitics.group(1)), int(parasitics.group(2))),
        "groups": groups,
        "macro_watts": macro_watts,
        "stdcell_watts": stdcell_watts,
        "levels": levels,
        "highest": [(name, types[name], cells[name]) for name in highest],
        "annotated": (pins, annotated, percent),
    }


# report
def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def print_report(results):
    say("power in mW at TT; the SRAMs and the sensor are left out of the standard-cell total")
    print(f"  {'':<28}{'full':>10}{'idle':>10}{'idle/full':>11}")
    rows = [
        ("clock tree", results["full"]["groups"]["Clock"], results["idle"]["groups"]["Clock"]),
        ("flip-flops", results["full"]["groups"]["Sequential"], results["idle"]["groups"]["Sequential"]),
        ("logic", results["full"]["groups"]["Combinational"], results["idle"]["groups"]["Combinational"]),
        ("top, own standard cells", results["full"]["levels"]["top"], results["idle"]["levels"]["top"]),
    ]
    for part in PARTS:
        rows.append((f"{part}, standard cells", results["full"]["levels"][part], results["idle"]["levels"][part]))
    rows.append(("standard cells", results["full"]["stdcell_watts"], results["idle"]["stdcell_watts"]))
    rows.append(("SRAMs and sensor (left out)", results["full"]["macro_watts"], results["idle"]["macro_watts"]))
    for label, full, idle in rows:
        ratio = f"{100.0 * idle / full:.1f}%" if full > 0 else "-"
        print(f"  {label:<28}{milliwatts(full):>10}{milliwatts(idle):>10}{ratio:>11}")
    for window in ("full", "idle"):
        pins, annotated, percent = results[window]["annotated"]
        say(f"{window} window: {annotated} of {pins} pins take activity from the dump ({percent:.1f}%)")
    unannotated, partial = results["full"]["parasitics"]
    say(f"drivers without parasitics: {unannotated}, with part of their net's: {partial}")
    for window in ("full", "idle"):
        say(f"highest standard-cell instances in the {window} window, mW:")
        for name, cell_type, watts in results[window]["highest"]:
            print(f"  {milliwatts(watts):>8}  {cell_type:<24} {name}")


def check(args, folder, netlists, spefs):
    folder.mkdir(parents=True, exist_ok=True)
    bench = bench_settings(args.design)

    # prepare the simulation netlists
    sim_folder = folder / "sim"
    sim_folder.mkdir(exist_ok=True)
    sim_netlists = [simulation_netlist(netlists[0], sim_folder / "bpu_top.v", "bpu", rename="bpu_core"),
                    simulation_netlist(netlists[1], sim_folder / "bpu_part.v", "bpu_part"),
                    netlist_shell(netlists[0], sim_folder / "bpu_shell.v", bench["clocks"])]
    check_module(netlists[0], "bpu")
    check_module(netlists[1], "bpu_part")

    # simulate the windows
    binary = build_simulation(args, bench, sim_netlists, sim_folder)
    windows = run_workload(binary, bench, folder)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {window: pool.submit(dump_window, binary, bench, folder, window, windows[window])
                for window in ("full", "idle")}
        vcds = {window: job.result() for window, job in jobs.items()}

    # compute power per window
    say(f"computing power with OpenSTA at TT, parasitics: top {rel(spefs[0]) if spefs[0] else 'none'}, "
        f"partition {rel(spefs[1]) if spefs[1] else 'none'}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {window: pool.submit(window_power, args, netlists, spefs, vcds[window], folder, window)
                for window in ("full", "idle")}
        results = {window: job.result() for window, job in jobs.items()}

    print_report(results)
    for window in ("full", "idle"):
        pins, annotated, percent = results[window]["annotated"]
        if percent < MIN_ANNOTATED_PCT:
            raise CheckError(f"only {percent:.1f}% of pins have activity from the {window} window's dump "
                             f"(at least {MIN_ANNOTATED_PCT:.0f}% needed)")
    full = results["full"]["stdcell_watts"]
    idle = results["idle"]["stdcell_watts"]
    if full <= 0 or idle < 0:
        raise CheckError(f"power out of range: idle {idle} W, full {full} W")
    ratio = 100.0 * idle / full
    summary = {"ratio_pct": ratio, "idle_mw": idle * 1e3, "full_mw": full * 1e3, "limit_pct": args.limit,
               "windows_ns": windows, "netlists": [str(path) for path in netlists],
               "spef": [str(path) if path else None for path in spefs],
               "groups_mw": {window: {group: watts * 1e3 for group, watts in results[window]["groups"].items()}
                             for window in ("full", "idle")}}
    (folder / "result.json").write_text(json.dumps(summary, indent=2) + "\n")
    return ratio, idle, full


def figure(ratio, idle, full):
    return f"ratio {ratio:.1f}% (idle {idle * 1e3:.3f} mW, full {full * 1e3:.3f} mW)"


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load, from the workload run")
    parser.add_argument("--design", default="design.json", help="the grade's design JSON, whose clk period the bench runs at")
    parser.add_argument("--top-netlist", default="build/signoff/bpu/layout/final.v")
    parser.add_argument("--part-netlist", default="build/signoff/bpu_part/layout/final.v")
    parser.add_argument("--top-spef", help="default: parasitics/TT.spef beside the netlist's folder; 'none' for none")
    parser.add_argument("--part-spef", help="default: parasitics/TT.spef beside the netlist's folder; 'none' for none")
    parser.add_argument("--sdc", default="constraints/bpu_func.sdc")
    parser.add_argument("--build", default="build/idle_power")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest idle/full ratio in percent")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--selftest", action="store_true",
                        help="run on a copy with every clock gate held open, which must fail")
    args = parser.parse_args()
    if args.limit > LIMIT_PCT:
        parser.error(f"the limit can't be raised above {LIMIT_PCT}%")

    started = time.time()
    build = ROOT / args.build
    try:
        for tool in ("verilator", args.sta):
            if shutil.which(tool) is None:
                raise CheckError(f"tool not found: {tool}")
        netlists = [need_file(ROOT / args.top_netlist, "top netlist"),
                    need_file(ROOT / args.part_netlist, "partition netlist")]
        spefs = [choose_spef(args.top_spef, netlists[0], "top"), choose_spef(args.part_spef, netlists[1], "part")]
        say(f"top netlist {rel(netlists[0])}, partition netlist {rel(netlists[1])}")

        if args.selftest:
            folder = build / "selftest"
            folder.mkdir(parents=True, exist_ok=True)
            say(f"selftest: tying every clock gate enable high with {ICG_TRANSFORM}")
            netlists = transform_netlists(netlists[0], netlists[1], folder)
        else:
            folder = build / "check"
        ratio, idle, full = check(args, folder, netlists, spefs)
    except CheckError as error:
        say(f"run time {time.time() - started:.0f} s")
        print(f"FAIL {NAME}: {'selftest ' if args.selftest else ''}could not measure ({error})")
        return 1

    say(f"run time {time.time() - started:.0f} s")
    over = ratio > args.limit
    if args.selftest:
        if over:
            print(f"PASS {NAME}: selftest caught the open clock gates, {figure(ratio, idle, full)} "
                  f"over {args.limit:g}%")
            return 0
        print(f"FAIL {NAME}: selftest {figure(ratio, idle, full)} (open clock gates not caught, "
              f"limit {args.limit:g}%)")
        return 1
    if over:
        print(f"FAIL {NAME}: {figure(ratio, idle, full)} (over the {args.limit:g}% limit)")
        return 1
    print(f"PASS {NAME}: {figure(ratio, idle, full)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
