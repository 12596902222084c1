#!/usr/bin/env python3
"""Layout targets"""

import argparse
import csv
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FACTS_TCL = ROOT / "flow/common/layout_facts.tcl"
CASES = ROOT / "tests/cases"
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
OUTLINE_RATIO = 1.5
OUTLINE_TOLERANCE_PCT = 0.2
SENSOR = "u_sensor"
SENSOR_HALO = 3.0
SENSOR_IR_PCT = 1.0
SLVT_PCT = 25.0
PARTITIONS = 4
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SENSOR_VIEWS = {"SS": "ss", "TT": "tt", "FF": "ff"}
HALO_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4"]
NOT_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
NOT_CELL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

results = []


def say(message):
    print(f"layout_targets: {message}", flush=True)


class Missing(Exception):
    """An input, tool run or report section that a check needs is not there."""


def record(name, passed, figure, reason="", details=None):
    line = f"PASS {name}: {figure}" if passed else f"FAIL {name}: {figure} ({reason})"
    print(line, flush=True)
    results.append({"name": name, "status": "pass" if passed else "fail", "figure": figure,
                     "reason": reason, "details": details or {}})
    return results[-1]


def guarded(name, check, *args):
    """Run one check; a missing input or a failed tool run fails it."""
    try:
        return check(name, *args)
    except Missing as error:
        return record(name, False, "not measured", str(error))
    except Exception as error:
        return record(name, False, "not measured", f"crashed: {type(error).__name__}: {error}")


# Fact runs

def openroad(env, log, timeout):
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(FACTS_TCL)]
    started = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=dict(os.environ, **env), stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Missing("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise Missing(f"openroad timed out after {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    errors = [line for line in text.splitlines() if "[ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors:
        first = errors[0] if errors else f"exit {result.returncode}"
        raise Missing(f"openroad failed: {first.strip()} (see {log})")
    if not Path(env["FACTS_JSON"]).exists():
        raise Missing(f"openroad wrote no {env['FACTS_JSON']} (see {log})")
    say(f"  done in {time.time() - started:.0f} s: {env['FACTS_JSON']}")
    return json.loads(Path(env["FACTS_JSON"]).read_text())


def layout_facts(odb, folder, name, timeout):
    if not odb.exists():
        raise Missing(f"missing database {odb}")
    folder.mkdir(parents=True, exist_ok=True)
    json_path = folder / f"{name}.json"
    json_path.unlink(missing_ok=True)
    say(f"reading the layout of {odb}")
    env = {"FACTS_PART": "layout", "FACTS_ODB": str(odb), "FACTS_JSON": str(json_path),
           "FACTS_SENSOR": SENSOR, "FACTS_HALO": str(SENSOR_HALO)}
    return openroad(env, folder / f"{name}.log", timeout)


def corner_libraries(level, corner, part_views):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += [LIBRARY_DIR / f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  LIBRARY_DIR / f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  LIBRARY_DIR / f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  LIBRARY_DIR / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
                  LIBRARY_DIR / f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
    # The SRAMs have a typical view only, which serves every corner.
    files.append(LIBRARY_DIR / "fakeram_256x64.lib")
    if level == "bpu":
        files += [LIBRARY_DIR / "fakeram7_64x256.lib",
                  ROOT / f"views/droop_thermal_sensor_{SENSOR_VIEWS[corner]}.lib",
                  part_views / f"bpu_part_{CORNERS[corner]}.lib"]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise Missing(f"missing Liberty {missing[0]}")
    return files


def timing_facts(level, odb, sdc, spef, corner, part_views, folder, name, timeout):
    for path, what in ((odb, "database"), (sdc, "constraints"), (spef, "parasitics")):
        if not path.exists():
            raise Missing(f"missing {what} {path}")
    libraries = corner_libraries(level, corner, part_views)
    folder.mkdir(parents=True, exist_ok=True)
    json_path = folder / f"{name}.json"
    json_path.unlink(missing_ok=True)
    say(f"timing {level} at {corner} with {sdc.name} and {spef}")
    env = {"FACTS_PART": "timing", "FACTS_ODB": str(odb), "FACTS_JSON": str(json_path),
           "FACTS_SDC": str(sdc), "FACTS_SPEF": str(spef), "FACTS_CORNER": corner,
           "FACTS_LIBERTY": " ".join(str(path) for path in libraries)}
    return openroad(env, folder / f"{name}.log", timeout)


def run_all(jobs, threads):
    """Run fact jobs, a thread each, and keep each outcome or its Missing error."""
    def attempt(job):
        try:
            return job()
        except Missing as error:
            return error
    with ThreadPoolExecutor(max_workers=threads) as pool:
        return list(pool.map(attempt, jobs))


def need(facts):
    if isinstance(facts, Missing):
        raise facts
    return facts


# Geometry

def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def grow(box, margin_x, margin_y=None):
    margin_y = margin_x if margin_y is None else margin_y
    return [box[0] - margin_x, box[1] - margin_y, box[2] + margin_x, box[3] + margin_y]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes, clip):
    """Area of the union of boxes inside clip, on a grid of their edges."""
    boxes = [[max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])] for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    ys = sorted({y for b in boxes for y in (b[1], b[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def settings(level):
    values = {}
    for line in (ROOT / "flow" / level / "config.mk").read_text().splitlines():
        match = re.match(r"export (\w+) = (.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def is_cell(master, info):
    return not info["type"].startswith(("BLOCK", "PAD", "COVER", "RING")) \
        and not info["type"].startswith(NOT_CELL_TYPES) and not NOT_CELLS.match(master)


def census(facts):
    masters = facts["masters"]
    cells = [inst for inst in facts["insts"] if is_cell(inst[1], masters[inst[1]])]
    macros = [inst for inst in facts["insts"] if masters[inst[1]]["type"].startswith("BLOCK")]
    taps = [inst for inst in facts["insts"] if masters[inst[1]]["type"] == "CORE_WELLTAP" or inst[1].startswith("TAPCELL")]
    return cells, macros, taps


# Utilization

def utilization_figures(facts, level):
    config = settings(level)
    halo_x = float(config.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", halo_x))
    cells, macros, taps = census(facts)
    core = facts["core"]
    cell_area = sum(area(inst[3]) for inst in cells)
    macro_area = sum(area(inst[3]) for inst in macros)
    tap_area = sum(area(inst[3]) for inst in taps)
    blocked = union_area([grow(inst[3], halo_x, halo_y) for inst in macros], core)
    return {"odb": facts["odb"], "core_um2": area(core), "cell_um2": cell_area, "macro_um2": macro_area,
            "tap_um2": tap_area, "cells": len(cells), "macros": len(macros),
            "utilization_pct": 100 * (cell_area + macro_area) / area(core),
            "with_taps_pct": 100 * (cell_area + macro_area + tap_area) / area(core),
            "free_core_um2": area(core) - blocked,
            "cell_density_pct": 100 * cell_area / (area(core) - blocked)}


def check_utilization(name, level, placed, routed):
    start = utilization_figures(need(placed), level)
    final = utilization_figures(need(routed), level)
    figure = (f"start {start['utilization_pct']:.1f}%, final {final['utilization_pct']:.1f}% "
              f"(cells and macros over the core); cells over the core less macros and halos "
              f"{start['cell_density_pct']:.1f}% to {final['cell_density_pct']:.1f}%")
    details = {"start": start, "final": final}
    if level == "bpu":
        return record(name, True, figure + "; no utilization target for the top", details=details)
    if abs(start["utilization_pct"] - UTILIZATION) > UTILIZATION_TOLERANCE:
        return record(name, False, figure, f"the starting utilization is not {UTILIZATION}% +- {UTILIZATION_TOLERANCE}",
                      details)
    return record(name, True, figure + f"; start within {UTILIZATION}% +- {UTILIZATION_TOLERANCE}, no limit on the final",
                  details)


# Die outline

def check_outline(name, layout):
    x0, y0, x1, y1 = need(layout)["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    error_pct = 100 * abs(ratio / OUTLINE_RATIO - 1)
    figure = f"die {width:.3f} x {height:.3f} um, ratio {ratio:.4f}, {error_pct:.2f}% from 3:2"
    if error_pct > OUTLINE_TOLERANCE_PCT:
        return record(name, False, figure, f"more than {OUTLINE_TOLERANCE_PCT}% from 3:2")
    return record(name, True, figure + f" (at most {OUTLINE_TOLERANCE_PCT}%)")


# Sensor halo

def check_halo(name, layout):
    facts = need(layout)
    sensor = facts["sensor"]
    if not sensor:
        raise Missing(f"no instance {SENSOR} in {facts['odb']}")
    halo = grow(sensor["box"], SENSOR_HALO)
    inside = [inst for inst in facts["insts"] if inst[0] != sensor["name"] and overlaps(inst[3], halo)]
    signal = [shape for shape in facts["halo_shapes"] if shape[1] not in ("POWER", "GROUND")]
    low = [shape for shape in signal if shape[2] in HALO_LAYERS and overlaps(shape[3], halo)]
    high = [shape for shape in signal if shape[2] not in HALO_LAYERS and overlaps(shape[3], halo)]
    figure = (f"{len(inside)} instances and {len(low)} signal shapes on M1 to M4 in the halo "
              f"{', '.join(f'{value:.3f}' for value in halo)} um; {len(high)} shapes on M5 and above")
    details = {"halo": halo, "instances": inside[:50], "low_shapes": low[:50], "high_shapes": high[:50],
               "routed_nets": facts["routed_nets"]}
    reasons = []
    if inside:
        reasons.append(f"instance {inside[0][0]} ({inside[0][1]}) at {inside[0][3]}")
    if low:
        reasons.append(f"net {low[0][0]} on {low[0][2]} at {low[0][3]}")
    if facts["routed_nets"] == 0:
        reasons.append(f"{facts['odb']} holds no routed wires, so the wires can't be judged")
    if reasons:
        return record(name, False, figure, "; ".join(reasons), details)
    return record(name, True, figure, details=details)


# SLVT share

def slvt_count(facts):
    cells, _, _ = census(need(facts))
    return sum(inst[1].endswith("_SL") for inst in cells), len(cells)


def check_slvt(name, counts):
    slvt, total = counts
    if total == 0:
        raise Missing("no standard cells counted")
    share = 100 * slvt / total
    figure = f"{slvt} of {total} cells SLVT, {share:.2f}% (at most {SLVT_PCT:g}%)"
    if share > SLVT_PCT:
        return record(name, False, figure, f"over {SLVT_PCT:g}%")
    return record(name, True, figure)


# Clock tree

SRAMS = ("fakeram_256x64", "fakeram7_64x256")
PARTITION = "bpu_part"


def annotation_problems(label, facts):
    floating = [pin for pin, loads in facts["unannotated"] if loads != 0]
    if floating:
        return [f"{label}: {len(floating)} loaded drivers have no parasitics, first {floating[0]}"]
    return []


def timing_problems(label, facts):
    """Reasons why one corner's clock figures can't be trusted."""
    problems = annotation_problems(label, facts)
    unclocked = [sink[0] for sink in facts["sinks"] if sink[2] is None]
    ideal = [sink[0] for sink in facts["sinks"] if sink[4] not in (None, "prop")]
    if unclocked:
        problems.append(f"{label}: {len(unclocked)} sinks reached by no clock, first {unclocked[0]}")
    if ideal:
        problems.append(f"{label}: {len(ideal)} sinks on an ideal clock, first {ideal[0]}")
    return problems


def spread(values):
    """Min, mean, max and skew of (insertion, pin) pairs."""
    first = min(values)
    last = max(values)
    return {"sinks": len(values), "min_ps": first[0], "mean_ps": statistics.mean(value[0] for value in values),
            "max_ps": last[0], "skew_ps": last[0] - first[0], "first": first[1], "last": last[1]}


def clock_tree_paths(path):
    """The min and max clock-tree path of the partition view's clk pin, rising edge."""
    if not path.exists():
        raise Missing(f"missing partition view {path}")
    text = path.read_text()
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{{\s*"
                          rf"values\s*\(\s*\"([-+\d.eE]+)\"", text)
        if not match:
            raise Missing(f"{path} has no {kind}_clock_tree_path on clk")
        found[kind] = float(match.group(1))
    return found["min"], found["max"]


def partition_insertion(corner, part_facts, part_views):
    """The partition's own register insertion at one corner: from its final layout when that
    level is measured too, otherwise from its Liberty view."""
    if part_facts is not None:
        facts = need(part_facts)
        late = [(sink[6], sink[0]) for sink in facts["sinks"]
                if sink[2] == "clk" and sink[6] is not None and sink[1] not in SRAMS]
        if not late:
            raise Missing(f"the partition's final layout has no register on clk at {corner}")
        return dict(spread(late), source="partition final layout")
    if part_views is None:
        raise Missing("neither the partition's final layout nor its views are given")
    low, high = clock_tree_paths(part_views / f"bpu_part_{CORNERS[corner]}.lib")
    return {"sinks": None, "min_ps": low, "mean_ps": None, "max_ps": high, "skew_ps": high - low,
            "first": None, "last": None, "source": f"bpu_part_{CORNERS[corner]}.lib clock-tree paths"}


def clock_groups(level, corner, facts, part_facts, part_views):
    """Late insertion of each group of sinks at one corner; partition copies add their own insertion."""
    own = "top " if level == "bpu" else ""
    members = {}
    copies = {}
    for pin, cell, clock, edge, kind, early, late in facts["sinks"]:
        if clock is None or late is None:
            continue
        if clock != "clk":
            members.setdefault(f"{clock} sinks", []).append((late, pin))
        elif cell == PARTITION:
            copies[f"{pin.split('/')[0]} registers"] = (late, pin)
        elif cell in SRAMS:
            members.setdefault(f"{own}SRAM clock pins", []).append((late, pin))
        else:
            members.setdefault(f"{own}registers", []).append((late, pin))
    groups = {group: spread(values) for group, values in members.items()}
    if copies:
        inside = partition_insertion(corner, part_facts, part_views)
        for group, (arrival, pin) in copies.items():
            mean = None if inside["mean_ps"] is None else arrival + inside["mean_ps"]
            groups[group] = {"sinks": inside["sinks"], "pin": pin, "pin_ps": arrival,
                             "min_ps": arrival + inside["min_ps"], "mean_ps": mean,
                             "max_ps": arrival + inside["max_ps"], "skew_ps": inside["skew_ps"],
                             "first": inside["first"], "last": inside["last"], "source": inside["source"]}
    return groups


def unit_spread(groups):
    """Every clk register and SRAM of the unit taken together."""
    chosen = {name: group for name, group in groups.items() if not name.endswith(" sinks")}
    if not chosen:
        return None
    low = min(chosen.values(), key=lambda group: group["min_ps"])
    high = max(chosen.values(), key=lambda group: group["max_ps"])
    counted = [group for group in chosen.values() if group["mean_ps"] is not None and group["sinks"]]
    mean = None
    if len(counted) == len(chosen):
        mean = sum(group["mean_ps"] * group["sinks"] for group in counted) / sum(group["sinks"] for group in counted)
    return {"min_ps": low["min_ps"], "mean_ps": mean, "max_ps": high["max_ps"],
            "skew_ps": high["max_ps"] - low["min_ps"], "earliest": low["first"] or low.get("pin"),
            "latest": high["last"] or high.get("pin")}


def number(value):
    return "-" if value is None else f"{value:.0f}"


def check_clock_tree(name, level, corners, part_corners=None, part_views=None):
    figures = {}
    problems = []
    for corner, facts in corners.items():
        facts = need(facts)
        problems += timing_problems(corner, facts)
        part_facts = part_corners[corner] if part_corners else None
        groups = clock_groups(level, corner, facts, part_facts, part_views)
        copies = [group for group in groups if "pin" in groups[group]]
        if level == "bpu" and len(copies) != PARTITIONS:
            problems.append(f"{corner}: clk reaches {len(copies)} of the {PARTITIONS} partition clock pins")
        figures[corner] = {"groups": groups, "unit": unit_spread(groups)}
        say(f"{level} clk insertion at {corner}, late, ps: group, min, mean, max, skew, sinks")
        for group, values in sorted(groups.items()):
            via = f", {values['pin_ps']:.0f} at {values['pin']} plus {values['source']}" if "pin" in values else ""
            say(f"  {group:24s} {number(values['min_ps']):>5s} {number(values['mean_ps']):>5s} "
                f"{number(values['max_ps']):>5s} {number(values['skew_ps']):>5s} {values['sinks'] or '-'}{via}")
    if any(figures[corner]["unit"] is None for corner in figures):
        problems.append("clk reaches no register or SRAM")
    parts = []
    for corner, values in figures.items():
        unit = values["unit"]
        if unit is None:
            continue
        inner = max((group for group in values["groups"].items() if not group[0].endswith(" sinks")),
                    key=lambda group: group[1]["skew_ps"])
        parts.append(f"{corner} {unit['skew_ps']:.0f} ps ({number(unit['min_ps'])}/{number(unit['mean_ps'])}/"
                     f"{number(unit['max_ps'])}), widest group {inner[0]} {inner[1]['skew_ps']:.0f} ps")
    whole = "every clk register and SRAM of the unit, partitions' own registers included" if level == "bpu" \
        else "every clk register and SRAM"
    figure = f"clk skew over {whole}, late insertion min/mean/max: " + "; ".join(parts)
    if level == "bpu":
        source = "partition final layout" if part_corners else "partition views' clock-tree paths"
        figure += f"; partition copies as pin arrival plus insertion from the {source}"
    if problems:
        return record(name, False, figure, "; ".join(problems), figures)
    return record(name, True, figure + " (no skew or insertion limit in the specification; figures only)",
                  details=figures)


# Clock-path slew

def clock_path_limits(sdc):
    """The set_max_transition -clock_path values of one SDC, in its time unit."""
    limits = []
    for line in sdc.read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line.startswith("set_max_transition") or "-clock_path" not in line:
            continue
        numbers = [token for token in line.split()[1:] if re.fullmatch(r"[\d.]+(e-?\d+)?", token)]
        if len(numbers) != 1 or "$" in line or line.endswith("\\"):
            raise Missing(f"unparsed line in {sdc}: {line}")
        limits.append(float(numbers[0]))
    return limits


def pin_kind(cell, direction):
    side = "outputs" if direction == "output" else "inputs"
    if cell == "(port)":
        return "clock ports"
    if cell in SRAMS:
        return "SRAM clock pins"
    if cell == PARTITION:
        return "partition clock pins"
    if cell.startswith("droop_thermal_sensor"):
        return "sensor clock pins"
    if cell.startswith("ICG"):
        return f"clock gate {side}"
    if cell.startswith(("BUF", "HB", "CKBUF")):
        return f"buffer {side}"
    if cell.startswith(("INV", "CKINV")):
        return f"inverter {side}"
    if re.match(r"(S?DF|DHL|DLL|ASYNC)", cell):
        return "register clock pins"
    return f"other cell {side}"


def check_clock_slew(name, level, modes, limits):
    figures = {}
    problems = []
    parts = []
    shown = {}
    for mode, found in limits.items():
        if not found:
            problems.append(f"{level}_{mode}.sdc sets no set_max_transition -clock_path, so there is no limit")
    for mode in limits:
        limit = min(limits[mode]) if limits[mode] else None
        for corner in CORNERS:
            label = f"{mode} {corner}"
            facts = modes.get(mode, {}).get(corner)
            if facts is None:
                problems.append(f"{label}: not measured")
                continue
            if isinstance(facts, Missing):
                problems.append(f"{label}: {facts}")
                continue
            problems += annotation_problems(label, facts)
            pins = facts["clock_pins"]
            if not pins:
                problems.append(f"{label}: no clock pins found")
                continue
            unread = [pin for pin in pins if pin[2] is None]
            if unread:
                problems.append(f"{label}: {len(unread)} clock pins have no slew, first {unread[0][0]}")
            read = [pin for pin in pins if pin[2] is not None]
            if not read:
                continue
            kinds = {}
            for pin in pins:
                kind = pin_kind(pin[1], pin[3])
                kinds[kind] = kinds.get(kind, 0) + 1
            traced_only = [pin[0] for pin in pins if pin[5] and not pin[4] and pin[1] != "(port)"]
            network_only = [pin[0] for pin in pins if pin[4] and not pin[5]]
            unclocked = [sink[0] for sink in facts["sinks"] if sink[2] is None]
            worst = max(read, key=lambda pin: pin[2])
            limit_ps = None if limit is None else limit * facts["time_unit_ps"]
            if limit_ps is not None:
                shown[mode] = limit_ps
            over = sorted((pin for pin in read if limit_ps is not None and pin[2] > limit_ps), key=lambda pin: -pin[2])
            figures[label] = {"pins": len(pins), "kinds": kinds, "worst": worst, "limit_ps": limit_ps,
                              "over": over[:50], "traced_only": traced_only[:50], "network_only": network_only[:50],
                              "unclocked_sinks": len(unclocked), "first_unclocked": unclocked[:5]}
            say(f"{level} {label}: {len(pins)} clock pins read, "
                + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
            note = f" ({len(unclocked)} sinks get no clock arrival here, their slews read all the same)" if unclocked else ""
            parts.append(f"{label} {worst[2]:.1f} ps at {worst[0]} ({pin_kind(worst[1], worst[3])[:-1]}){note}")
            if traced_only or network_only:
                parts[-1] += (f", {len(traced_only)} pins traced that the analysis leaves out of its clock "
                              f"network and {len(network_only)} the other way, all read")
            if over:
                problems.append(f"{label}: {len(over)} clock pins over {limit_ps:g} ps, worst {worst[0]} {worst[2]:.1f} ps")
    limit_text = ", ".join(f"{mode} {limit:g} ps" for mode, limit in shown.items())
    figure = f"worst clock-path slew against the SDC's limit ({limit_text or 'none'}): " + "; ".join(parts)
    if problems:
        return record(name, False, figure, "; ".join(problems), figures)
    return record(name, True, figure + " (every pin of the clock tree within the SDC's clock-path limit)",
                  details=figures)


# Sensor pin IR

def read_voltages(path):
    if not path.exists():
        raise Missing(f"missing {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise Missing(f"unexpected header in {path}: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise Missing(f"unparsed line {number} of {path}: {row}")
    if not rows:
        raise Missing(f"no nodes in {path}")
    return rows


def supply_mv(report_path):
    if not report_path.exists():
        raise Missing(f"missing {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    drop_mv = figures.get("ir_drop_mv")
    drop_pct = figures.get("ir_drop_pct")
    if not drop_mv or not drop_pct:
        raise Missing(f"{report_path} has no ir_drop_mv and ir_drop_pct, so the supply of the IR run is unknown")
    return 100 * drop_mv / drop_pct


def check_sensor_ir(name, signoff):
    supply = supply_mv(signoff / "report.json")
    drops = []
    for net, ground in (("VDD", False), ("VSS", True)):
        path = signoff / "ir" / f"{net}.voltage.csv"
        rows = read_voltages(path)
        nodes = [row for row in rows if row[0] == SENSOR]
        if not nodes:
            instances = len({row[0] for row in rows})
            raise Missing(f"{SENSOR} has no node in {path} ({instances} instances there), so its pins' drop can't be judged")
        for row in nodes:
            drop = 1000 * row[5] if ground else supply - 1000 * row[5]
            drops.append((drop, net, row[1], row[2], row[3], row[4]))
    worst = max(drops)
    pct = 100 * worst[0] / supply
    figure = (f"worst drop {worst[0]:.2f} mV, {pct:.3f}% of the IR run's {supply:.0f} mV supply, "
              f"at {SENSOR} {worst[2]} ({worst[1]}) {worst[3]} ({worst[4]:.3f}, {worst[5]:.3f}); {len(drops)} nodes")
    details = {"supply_mv": supply, "nodes": drops}
    if pct > SENSOR_IR_PCT:
        return record(name, False, figure, f"over {SENSOR_IR_PCT:g}% at the sensor's pins", details)
    return record(name, True, figure + f" (at most {SENSOR_IR_PCT:g}%)", details=details)


# Levels

def level_inputs(args, level):
    if level == "bpu_part":
        odb, placed, signoff = args.part_odb, args.part_placed_odb, args.part_signoff
    else:
        odb, placed, signoff = args.top_odb, args.top_placed_odb, args.top_signoff
    placed = placed or odb.with_name("3_place.odb")
    views = None
    if level == "bpu":
        # The top's flow folder holds the partition views that the top was built with.
        parents = odb.resolve().parents
        views = args.part_views or (parents[4] / "bpu_part/views" if len(parents) > 4 else Path("bpu_part/views"))
    return odb, placed, signoff, views


def measure(args, levels):
    """Read every database and corner that the levels need, then judge each target."""
    out = args.out
    jobs = []
    keys = []
    limits = {}
    for level in levels:
        odb, placed, signoff, views = level_inputs(args, level)
        folder = out / level
        jobs.append(lambda odb=odb, folder=folder: layout_facts(odb, folder, "final_layout", args.timeout))
        keys.append((level, "final"))
        jobs.append(lambda placed=placed, folder=folder: layout_facts(placed, folder, "start_layout", args.timeout))
        keys.append((level, "start"))
        limits[level] = {}
        for mode in ("func", "shift"):
            sdc = args.constraints / f"{level}_{mode}.sdc"
            try:
                limits[level][mode] = clock_path_limits(sdc)
            except (Missing, OSError) as error:
                limits[level][mode] = error
        for mode in ("func", "shift"):
            for corner in CORNERS:
                sdc = args.constraints / f"{level}_{mode}.sdc"
                spef = signoff / "parasitics" / f"{corner}.spef"
                jobs.append(lambda level=level, odb=odb, sdc=sdc, spef=spef, corner=corner, views=views,
                            folder=folder, mode=mode:
                            timing_facts(level, odb, sdc, spef, corner, views, folder, f"timing_{mode}_{corner}",
                                         args.timeout))
                keys.append((level, mode, corner))
    facts = dict(zip(keys, run_all(jobs, args.threads)))

    for level in levels:
        odb, placed, signoff, views = level_inputs(args, level)
        guarded(f"utilization_{level}", check_utilization, level, facts[(level, "start")], facts[(level, "final")])
        if level == "bpu":
            guarded("outline", check_outline, facts[(level, "final")])
            guarded("sensor_halo", check_halo, facts[(level, "final")])
        guarded(f"slvt_{level}", lambda name: check_slvt(name, slvt_count(facts[(level, "final")])))
        corners = {corner: facts[(level, "func", corner)] for corner in CORNERS}
        # Take the partition copies' own insertion from the partition's final layout when it
        # is measured in this run, else from the views the top was built with.
        part_corners = None
        if level == "bpu" and "bpu_part" in levels:
            part_corners = {corner: facts[("bpu_part", "func", corner)] for corner in CORNERS}
        guarded(f"clock_tree_{level}", check_clock_tree, level, corners, part_corners, views)

        def slew(name, level=level):
            for mode, found in limits[level].items():
                if isinstance(found, Exception):
                    raise Missing(str(found))
            modes = {mode: {corner: facts.get((level, mode, corner)) for corner in CORNERS} for mode in limits[level]}
            return check_clock_slew(name, level, modes, limits[level])
        guarded(f"clock_slew_{level}", slew)
        if level == "bpu":
            guarded("sensor_ir", check_sensor_ir, signoff)

    if len(levels) == 2:
        def unit(name):
            part_slvt, part_total = slvt_count(facts[("bpu_part", "final")])
            top_slvt, top_total = slvt_count(facts[("bpu", "final")])
            return check_slvt(name, (PARTITIONS * part_slvt + top_slvt, PARTITIONS * part_total + top_total))
        guarded("slvt_unit", unit)


# Selftest

def case_odb(script, source, target, timeout):
    """Write a bad database from a good one with a script of tests/cases."""
    if not source.exists():
        raise Missing(f"missing database {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    log = target.with_suffix(".log")
    env = dict(os.environ, CASE_ODB=str(source), CASE_OUT=str(target), CASE_SENSOR=SENSOR,
               CASE_HALO=str(SENSOR_HALO))
    say(f"writing {target} with {script.name}")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], env=env,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not target.exists():
        raise Missing(f"{script.name} failed, see {log}")
    return target


def selftest(args):
    folder = args.out / "selftest"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    part_odb, part_placed, part_signoff, _ = level_inputs(args, "bpu_part")
    top_odb, _, _, _ = level_inputs(args, "bpu")
    timeout = args.timeout

    def halo_case(script, label):
        def run(name):
            bad = case_odb(CASES / script, top_odb, folder / f"{label}.odb", timeout)
            return check_halo(name, layout_facts(bad, folder, label, timeout))
        return run

    def outline_case(name):
        bad = case_odb(CASES / "layout_targets_outline.tcl", top_odb, folder / "outline.odb", timeout)
        return check_outline(name, layout_facts(bad, folder, "outline", timeout))

    def slvt_case(name):
        bad = case_odb(CASES / "layout_targets_slvt.tcl", part_odb, folder / "slvt.odb", timeout)
        return check_slvt(name, slvt_count(layout_facts(bad, folder, "slvt", timeout)))

    def core_case(name):
        bad = case_odb(CASES / "layout_targets_core.tcl", part_placed, folder / "core.odb", timeout)
        start = layout_facts(bad, folder, "core", timeout)
        return check_utilization(name, "bpu_part", start, start)

    constraints = folder / "constraints"
    constraints.mkdir()
    slew_facts = {}

    def slew_case(name):
        limit = (CASES / "layout_targets_clock_slew.sdc").read_text()
        sdc = constraints / "bpu_part_func.sdc"
        sdc.write_text((args.constraints / "bpu_part_func.sdc").read_text() + "\n" + limit)
        corners = {corner: (lambda corner=corner: timing_facts(
            "bpu_part", part_odb, sdc, part_signoff / "parasitics" / f"{corner}.spef", corner, None, folder,
            f"slew_{corner}", timeout)) for corner in CORNERS}
        slew_facts.update(zip(corners, run_all(list(corners.values()), args.threads)))
        return check_clock_slew(name, "bpu_part", {"func": slew_facts}, {"func": clock_path_limits(sdc)})

    def unparsed_case(name):
        sdc = constraints / "bpu_part_shift.sdc"
        sdc.write_text((CASES / "layout_targets_clock_slew_unparsed.sdc").read_text())
        return check_clock_slew(name, "bpu_part", {"shift": slew_facts}, {"shift": clock_path_limits(sdc)})

    def limitless_case(name):
        sdc = constraints / "bpu_part_shift.sdc"
        sdc.write_text((args.constraints / "bpu_part_shift.sdc").read_text().replace("-clock_path", "-data_path"))
        return check_clock_slew(name, "bpu_part", {"func": slew_facts, "shift": slew_facts},
                                {"func": [75.0], "shift": clock_path_limits(sdc)})

    def unmeasured_case(name):
        partial = {corner: facts for corner, facts in slew_facts.items() if corner != "FF"}
        return check_clock_slew(name, "bpu_part", {"func": slew_facts, "shift": partial},
                                {"func": [75.0], "shift": [75.0]})

    def spef_case(name):
        empty = folder / "no_signoff"
        empty.mkdir()
        corners = {corner: timing_facts("bpu_part", part_odb, args.constraints / "bpu_part_func.sdc",
                                        empty / "parasitics" / f"{corner}.spef", corner, None, folder,
                                        f"spef_{corner}", timeout) for corner in ["SS"]}
        return check_clock_tree(name, "bpu_part", corners)

    cases = [
        ("a cell moved into the sensor's halo", "sensor_halo", halo_case("layout_targets_halo_cell.tcl", "halo_cell"),
         "instance "),
        ("a signal wire on M3 into the sensor's halo", "sensor_halo",
         halo_case("layout_targets_halo_wire.tcl", "halo_wire"), "on M3"),
        ("a die 2 um wider", "outline", outline_case, "from 3:2"),
        ("every partition cell swapped to SLVT", "slvt_bpu_part", slvt_case, "over 25%"),
        ("a partition core of half the height", "utilization_bpu_part", core_case, "starting utilization"),
        ("a clock-path slew limit of 5 ps", "clock_slew_bpu_part", slew_case, "clock pins over 5"),
        ("a clock-path limit set through a variable", "clock_slew_bpu_part", unparsed_case, "unparsed line"),
        ("a shift SDC with no clock-path limit", "clock_slew_bpu_part", limitless_case,
         "bpu_part_shift.sdc sets no set_max_transition -clock_path"),
        ("shift facts missing at FF", "clock_slew_bpu_part", unmeasured_case, "shift FF: not measured"),
        ("no sign-off parasitics", "clock_tree_bpu_part", spef_case, "missing parasitics"),
        ("a sensor VDD pin 1.4% low", "sensor_ir",
         lambda name: check_sensor_ir(name, CASES / "layout_targets_sensor_ir"), "over 1%"),
        ("a partition's IR output, which has no sensor", "sensor_ir",
         lambda name: check_sensor_ir(name, part_signoff), f"{SENSOR} has no node"),
    ]
    caught = 0
    for label, check, run, expected in cases:
        say(f"selftest: {label}")
        outcome = guarded(check, run)
        if outcome["status"] == "fail" and expected in outcome["reason"]:
            say(f"selftest: caught ({expected})")
            caught += 1
        else:
            say(f"selftest: NOT caught, expected a failure naming '{expected}'")
    summary = {"selftest": [{"case": case[0], "check": case[1]} for case in cases], "checks": results}
    (args.out / "selftest.json").write_text(json.dumps(summary, indent=1))
    if caught != len(cases):
        print(f"FAIL layout_targets_selftest: {caught} of {len(cases)} bad inputs caught (a bad input passed)")
        return 1
    print(f"PASS layout_targets_selftest: {caught} of {len(cases)} bad inputs caught")
    return 0


def main():
    work = ROOT / "build"
    parser = argparse.ArgumentParser(description="Check the layout targets that sign-off does not measure.")
    parser.add_argument("--level", choices=["bpu_part", "bpu", "all"], default="all")
    parser.add_argument("--part-odb", type=Path, default=work / "flow_route/results/asap7/bpu_part/base/6_final.odb")
    parser.add_argument("--part-placed-odb", type=Path, help="the placed partition (default 3_place.odb beside --part-odb)")
    parser.add_argument("--part-signoff", type=Path, default=work / "signoff/bpu_part")
    parser.add_argument("--top-odb", type=Path, default=work / "flow_route/results/asap7/bpu/base/6_final.odb")
    parser.add_argument("--top-placed-odb", type=Path, help="the placed top (default 3_place.odb beside --top-odb)")
    parser.add_argument("--top-signoff", type=Path, default=work / "signoff/bpu")
    parser.add_argument("--part-views", type=Path, help="the partition's Liberty views for the top's timing "
                        "(default bpu_part/views in the top's flow folder)")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    parser.add_argument("--out", type=Path, default=work / "layout_targets")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each openroad run")
    parser.add_argument("--selftest", action="store_true", help="show that each bad input of tests/cases fails")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    if args.selftest:
        sys.exit(selftest(args))

    levels = ["bpu_part", "bpu"] if args.level == "all" else [args.level]
    measure(args, levels)
    summary = args.out / f"summary_{args.level}.json"
    summary.write_text(json.dumps({"levels": levels, "checks": results}, indent=1))
    say(f"summary in {summary}")
    failed = [result["name"] for result in results if result["status"] != "pass"]
    if failed:
        print(f"FAIL layout_targets: {len(results) - len(failed)} of {len(results)} checks passed "
              f"(failed: {', '.join(failed)})")
        sys.exit(1)
    print(f"PASS layout_targets: {len(results)} of {len(results)} checks passed")


if __name__ == "__main__":
    main()
