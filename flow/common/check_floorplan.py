#!/usr/bin/env python3
"""Hold the partition and the top to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
PART_ORIENTATIONS = {"u_part0": "R0", "u_part1": "MY", "u_part2": "MX", "u_part3": "R180"}
SENSOR_HALO = 3.0
PLAIN_CHANNEL_MAX = 12.0
TOP_PIN_SIDES = [
    (r"^(req_|pred_|clk$|rst_n$)", "north"),
    (r"^upd_", "south"),
    (r"^sensor_", "west"),
    (r"^(scan_|test_mode$)", "east"),
]
SIDE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
SYNCHRONIZER_FIRST = re.compile(r"first_stage")
NOT_COUNTED = re.compile(r"^(TAPCELL|PHY_EDGE|FILLER|DECAP)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def fail(message):
    print(f"check_floorplan: FAIL {message}", flush=True)
    failures.append(message)


def passed(message):
    print(f"check_floorplan: ok   {message}", flush=True)


def stop(message):
    print(f"check_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def settings(design):
    """The flow's settings of one level, from its config.mk."""
    values = {}
    for line in (ROOT / "flow" / design / "config.mk").read_text().splitlines():
        match = re.match(r"export (\w+) = (.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def facts(odb, json_path, timeout):
    if not odb.exists():
        stop(f"missing database {odb}")
    print(f"check_floorplan: reading {odb}", flush=True)
    env = dict(os.environ, FACTS_ODB=str(odb), FACTS_JSON=str(json_path))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                                 str(ROOT / "flow/common/floorplan_facts.tcl")],
                                env=env, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(f"reading {odb} timed out after {timeout} s")
    if result.returncode != 0 or "[ERROR" in result.stdout + result.stderr:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        stop(f"openroad failed on {odb} (exit {result.returncode})")
    return json.loads(json_path.read_text())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def pin_side(box, die, tolerance=0.01):
    if abs(box[3] - die[3]) < tolerance:
        return "north"
    if abs(box[1] - die[1]) < tolerance:
        return "south"
    if abs(box[0] - die[0]) < tolerance:
        return "west"
    if abs(box[2] - die[2]) < tolerance:
        return "east"
    return "inside"


def check_layers(design, limits_file, config):
    limits = tomllib.loads((ROOT / "signoff" / limits_file).read_text())
    top_layer = limits["routing"]["top_layer"]
    if config.get("MAX_ROUTING_LAYER") != top_layer:
        fail(f"{design}: MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    elif config.get("MIN_ROUTING_LAYER") != "M2":
        fail(f"{design}: MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}, not M2")
    else:
        passed(f"{design}: routing layers M2 to {top_layer}")
    return top_layer


def check_rows_clear(design, data, macros, halo):
    crowded = [inst["name"] for inst in macros
               if any(overlaps(row, grow(inst["box"], halo - 0.001)) for row in data["rows"])]
    if crowded:
        fail(f"{design}: rows within the {halo} um halo of {len(crowded)} macros, first {crowded[0]}")
    else:
        passed(f"{design}: no row within {halo} um of any of {len(macros)} macros")


def check_scan(design, data, chains_setting, require_chains):
    flops = [inst for inst in data["insts"] if "clock" in inst]
    plain = [inst for inst in flops if not inst["master"].startswith("SDF")]
    scan = [inst for inst in flops if inst["master"].startswith("SDF")]
    if not flops:
        fail(f"{design}: no flops found")
        return
    if plain:
        fail(f"{design}: {len(plain)} flops are no scan flops, first {plain[0]['name']} ({plain[0]['master']})")
    else:
        passed(f"{design}: all {len(scan)} flops are scan flops")

    # chains, from scan_in[j] through SI and QN to scan_out[j]
    buffers = {}
    for inst in data["insts"]:
        if inst.get("a") and inst.get("y"):
            buffers.setdefault(inst["a"], []).append(inst["y"])

    def reach(net):
        nets = [net]
        for each in nets:
            nets.extend(buffers.get(each, []))
        return nets
    by_si = {}
    for inst in scan:
        by_si.setdefault(inst["si"], []).append(inst)
    # a macro's scan_in[m] net leads on to its scan_out[m] net, through the macro's own chain
    through = {}
    for inst in data["insts"]:
        for pin, net in inst.get("scan", {}).items():
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if match and net:
                through[net] = (f"{inst['name']} {pin}", inst["scan"].get(f"scan_out[{match.group(1)}]"))
    pins = {pin["name"]: pin for pin in data["pins"]}
    declared = chains_setting.split()
    chain_clocks = dict(zip(declared[1::2], declared[0::2]))
    on_chain = set()
    stitched = 0
    for number, clock in chain_clocks.items():
        start = pins.get(f"scan_in[{number}]")
        end = pins.get(f"scan_out[{number}]")
        if not start or not end:
            fail(f"{design}: chain {number} has no scan_in or scan_out port")
            continue
        members = []
        net = start["net"]
        macros = []
        ends_in_macro = False
        while True:
            following = [inst for each in reach(net) for inst in by_si.get(each, [])]
            entry = next((through[each] for each in reach(net) if each in through), None)
            if not following and entry and entry[1] and entry[0] not in macros:
                macros.append(entry[0])
                ends_in_macro = True
                net = entry[1]
                continue
            if len(following) != 1:
                break
            member = following[0]
            if member["name"] in on_chain:
                fail(f"{design}: chain {number} loops at {member['name']}")
                break
            on_chain.add(member["name"])
            members.append(member)
            ends_in_macro = False
            net = member["qn"]
        end_net = end["net"]
        reaches_end = members and end_net in reach(net)
        if not members or not reaches_end:
            if require_chains:
                fail(f"{design}: chain {number} is not stitched from scan_in to scan_out ({len(members)} flops found)")
            continue
        stitched += 1
        clocks = {member["clock"] for member in members}
        if clocks != {clock}:
            fail(f"{design}: chain {number} mixes clocks {sorted(clocks)}, declared {clock}")
        edges = [member["master"].startswith("SDFL") for member in members]
        if any(not edges[k] and edges[k + 1] for k in range(len(edges) - 1)):
            fail(f"{design}: chain {number} has a falling-edge flop after a rising-edge one, which loses a bit in shift")
        if not ends_in_macro and SYNCHRONIZER_FIRST.search(members[-1]["name"]):
            fail(f"{design}: chain {number} ends on the synchronizer stage {members[-1]['name']}")
        last = macros[-1] if ends_in_macro else members[-1]["name"]
        print(f"check_floorplan:      chain {number} on {clock}: {len(members)} top flops"
              f"{''.join(f', then {name}' for name in macros)}, ends at {last}")
    if stitched == 0 and not require_chains:
        print(f"check_floorplan: note {design}: chains are not stitched in this database yet, so only the scan flops are judged")
        return
    missing = [inst["name"] for inst in scan if inst["name"] not in on_chain]
    if missing:
        fail(f"{design}: {len(missing)} scan flops on no chain, first {missing[0]}")
    if stitched == len(chain_clocks) and not missing:
        passed(f"{design}: {stitched} chains stitched, one clock each, none ends on a synchronizer's first stage")


def check_partition(data):
    config = settings("bpu_part")
    core = data["core"]
    die = data["die"]
    macros = [inst for inst in data["insts"] if inst["type"] == "BLOCK"]
    cells = [inst for inst in data["insts"] if inst["type"] != "BLOCK" and not NOT_COUNTED.match(inst["master"])]

    # utilization
    used = sum(area(inst["box"]) for inst in cells) + sum(area(inst["box"]) for inst in macros)
    utilization = 100 * used / area(core)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"bpu_part: utilization {utilization:.1f}%, target {UTILIZATION}% +- {UTILIZATION_TOLERANCE}")
    else:
        passed(f"bpu_part: utilization {utilization:.1f}% ({len(cells)} cells and {len(macros)} SRAMs over the core)")

    # SRAMs: back-to-back pairs, R0 on the left and MY on the right
    allowed = set(config["MACRO_ORIENTATIONS"].split())
    if len(macros) != 10 or any(inst["master"] != "fakeram_256x64" for inst in macros):
        fail(f"bpu_part: {len(macros)} macros, expected 10 fakeram_256x64")
    wrong = [inst for inst in macros if inst["orient"] not in allowed or inst["status"] not in ("FIRM", "LOCKED")]
    if wrong:
        fail(f"bpu_part: macro {wrong[0]['name']} is {wrong[0]['orient']} {wrong[0]['status']}, "
             f"expected one of {sorted(allowed)}, fixed")
    lonely = []
    for inst in macros:
        if inst["orient"] != "R0":
            continue
        partner = [other for other in macros if other["orient"] == "MY"
                   and abs(other["box"][0] - inst["box"][2]) < 0.001 and abs(other["box"][1] - inst["box"][1]) < 0.001]
        if len(partner) != 1:
            lonely.append(inst["name"])
    if lonely or sum(inst["orient"] == "MY" for inst in macros) != sum(inst["orient"] == "R0" for inst in macros):
        fail(f"bpu_part: SRAMs not in R0 and MY pairs back to back: {lonely[:3]}")
    elif not wrong:
        passed(f"bpu_part: {len(macros) // 2} SRAM pairs, R0 beside MY, pins facing the channels")
    check_rows_clear("bpu_part", data, macros, float(config["MACRO_ROWS_HALO_X"]))

    # pins: all on the east edge, on M4
    signal = [pin for pin in data["pins"] if pin["type"] not in ("POWER", "GROUND")]
    misplaced = [pin["name"] for pin in signal
                 if not pin["shapes"] or any(pin_side(shape["box"], die) != "east" or shape["layer"] != "M4"
                                             for shape in pin["shapes"])]
    if misplaced:
        fail(f"bpu_part: {len(misplaced)} pins off the east edge or off M4, first {misplaced[0]}")
    else:
        passed(f"bpu_part: all {len(signal)} signal pins on the east edge, on M4")
    top_layer = check_layers("bpu_part", "bpu_part.limits.toml", config)
    high = [pin["name"] for pin in data["pins"] for shape in pin["shapes"]
            if LAYERS.index(shape["layer"]) > LAYERS.index(top_layer)]
    if high:
        fail(f"bpu_part: pins above {top_layer}, first {high[0]}")
    check_scan("bpu_part", data, config["SCAN_CHAINS"], require_chains=True)


def check_top(data, require_chains):
    config = settings("bpu")
    die = data["die"]
    core = data["core"]
    insts = {inst["name"]: inst for inst in data["insts"]}

    # partitions in the corners, in their orientations
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    corners = {"u_part0": (False, True), "u_part1": (True, True), "u_part2": (False, False), "u_part3": (True, False)}
    bad = []
    for name, orient in PART_ORIENTATIONS.items():
        inst = insts.get(name)
        if not inst:
            bad.append(f"{name} missing")
            continue
        east, north = corners[name]
        box = inst["box"]
        if inst["orient"] != orient:
            bad.append(f"{name} is {inst['orient']}, not {orient}")
        if (box[0] > centre_x) != east or (box[1] > centre_y) != north:
            bad.append(f"{name} is not in its corner")
    if bad:
        fail("bpu: partitions: " + "; ".join(bad))
    else:
        passed("bpu: partitions R0, MY, MX and R180 in the NW, NE, SW and SE corners")
    parts = [insts[name] for name in PART_ORIENTATIONS if name in insts]
    if len(parts) != 4:
        return
    column = (parts[0]["box"][2], parts[1]["box"][0])
    channel = (parts[2]["box"][3], parts[0]["box"][1])
    if channel[1] - channel[0] > PLAIN_CHANNEL_MAX + 0.001:
        fail(f"bpu: plain channels {channel[1] - channel[0]:.3f} um high, at most {PLAIN_CHANNEL_MAX}")
    else:
        passed(f"bpu: column {column[1] - column[0]:.3f} um wide, plain channels {channel[1] - channel[0]:.3f} um high")

    # sensor at the die centre, with its halo as a placement blockage, M1 to M4 obstructions and no rows
    sensors = [inst for inst in data["insts"] if inst["master"] == "droop_thermal_sensor"]
    if len(sensors) != 1:
        fail(f"bpu: {len(sensors)} sensors")
    else:
        box = sensors[0]["box"]
        halo = grow(box, SENSOR_HALO)
        offset = max(abs((box[0] + box[2]) / 2 - centre_x), abs((box[1] + box[3]) / 2 - centre_y))
        if offset > 0.001:
            fail(f"bpu: sensor centre {offset:.3f} um from the die centre")
        hard = [blockage for blockage in data["blockages"] if not blockage["soft"]
                and all(abs(a - b) < 0.001 for a, b in zip(blockage["box"], halo))]
        layers = {obstruction["layer"] for obstruction in data["obstructions"]
                  if all(abs(a - b) < 0.001 for a, b in zip(obstruction["box"], halo))}
        rows = [row for row in data["rows"] if overlaps(row, halo)]
        cells = [inst["name"] for inst in data["insts"] if inst["type"] != "BLOCK"
                 and inst["status"] != "NONE" and overlaps(inst["box"], halo)]
        if not hard:
            fail("bpu: no hard placement blockage over the sensor's 3 um halo")
        if layers != {"M1", "M2", "M3", "M4"}:
            fail(f"bpu: the sensor's halo obstructs {sorted(layers)}, not M1 to M4")
        if rows or cells:
            fail(f"bpu: {len(rows)} rows and {len(cells)} cells inside the sensor's halo")
        if offset <= 0.001 and hard and layers == {"M1", "M2", "M3", "M4"} and not rows and not cells:
            passed("bpu: sensor at the die centre, 3 um halo blocked for cells and on M1 to M4, no rows in it")

    # soft blockages over the plain channels
    channels = [blockage for blockage in data["blockages"] if blockage["soft"]
                and abs(blockage["box"][1] - channel[0]) < 0.001 and abs(blockage["box"][3] - channel[1]) < 0.001]
    if len(channels) != 2:
        fail(f"bpu: {len(channels)} soft blockages over the plain channels, expected 2")
    else:
        passed("bpu: soft blockages over both plain channels")

    # column macros and their halo
    macros = [inst for inst in data["insts"] if inst["type"] == "BLOCK"]
    allowed = set(config["MACRO_ORIENTATIONS"].split())
    wrong = [inst["name"] for inst in macros if inst["orient"] not in allowed or inst["status"] not in ("FIRM", "LOCKED")]
    outside = [inst["name"] for inst in macros if inst["name"] not in PART_ORIENTATIONS
               and not (column[0] <= inst["box"][0] and inst["box"][2] <= column[1])]
    if wrong or outside:
        fail(f"bpu: macros not fixed in {sorted(allowed)}: {wrong[:3]}; outside the column: {outside[:3]}")
    else:
        passed(f"bpu: {len(macros)} macros fixed, the SRAMs and the sensor inside the column")
    check_rows_clear("bpu", data, macros, float(config["MACRO_ROWS_HALO_X"]))

    # pin sides and layers
    misplaced = []
    for pin in data["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            continue
        side = next((wanted for pattern, wanted in TOP_PIN_SIDES if re.match(pattern, pin["name"])), None)
        if side is None:
            misplaced.append(f"{pin['name']} has no side")
            continue
        for shape in pin["shapes"] or [None]:
            if shape is None:
                misplaced.append(f"{pin['name']} has no shape")
                continue
            box = shape["box"]
            found = pin_side(box, die)
            span = column if side in ("north", "south") else channel
            middle = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
            if found != side or shape["layer"] not in SIDE_LAYERS[side] or not span[0] <= middle <= span[1]:
                misplaced.append(f"{pin['name']} on the {found} edge on {shape['layer']}, expected {side}")
    if misplaced:
        fail(f"bpu: {len(misplaced)} pins misplaced, first {misplaced[0]}")
    else:
        passed("bpu: pins north and south in the column on M5 and M7, west and east in the plain channel on M4 and M6")
    check_layers("bpu", "bpu.limits.toml", config)
    check_scan("bpu", data, config["SCAN_CHAINS"], require_chains)
    utilization = 100 * sum(area(inst["box"]) for inst in data["insts"]
                            if not NOT_COUNTED.match(inst["master"])) / area(core)
    print(f"check_floorplan: note bpu: {utilization:.1f}% of the core with the partitions as macros (no target)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path, help="the flow's build folder")
    parser.add_argument("--part-stage", default="3_3_place_gp")
    parser.add_argument("--top-stage", default="2_floorplan")
    parser.add_argument("--part-odb", type=Path, help="a database in place of the partition's stage")
    parser.add_argument("--top-odb", type=Path, help="a database in place of the top's stage")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    results = args.work / "results/asap7"
    out = args.work / "check_floorplan"
    out.mkdir(parents=True, exist_ok=True)

    part_odb = args.part_odb or results / f"bpu_part/base/{args.part_stage}.odb"
    check_partition(facts(part_odb, out / "bpu_part.json", args.timeout))
    top_odb = args.top_odb or results / f"bpu/base/{args.top_stage}.odb"
    placed = not re.match(r"[12]_", top_odb.stem)
    check_top(facts(top_odb, out / "bpu.json", args.timeout), require_chains=placed)

    if failures:
        print(f"check_floorplan: {len(failures)} targets missed")
        sys.exit(1)
    print("check_floorplan: all floorplan and scan targets met")


if __name__ == "__main__":
    main()
