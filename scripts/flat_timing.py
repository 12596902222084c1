#!/usr/bin/env python3
"""Flat timing across both levels"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_TCL = ROOT / "flow/common/flat_timing.tcl"
HEAVY_NET = ROOT / "tests/cases/flat_timing_heavy_net.py"
ABSENT_REFERENCE = ROOT / "tests/cases/flat_timing_absent_reference.py"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]
MODES = ["func", "shift"]
CHECKS = ["setup", "hold"]
GROUPS = [f"inside_{name}" for name in INSTANCES] + ["between_partitions", "top_to_partition", "partition_to_top", "top_only"]

# standard-cell families and their release dates in the kit
FAMILIES = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
            ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeram_256x64.lib", "fakeram7_64x256.lib"]

# corner: Liberty corner, sensor view suffix
CORNERS = {"SS": ("SS", "ss"), "FF": ("FF", "ff")}

# Liberty warnings of the kit itself, which every session repeats
KNOWN_WARNINGS = {"1212"}


def say(line):
    sys.stdout.write(line + "\n")
    sys.stdout.flush()


def corner_liberty(corner):
    cell_corner, sensor = CORNERS[corner]
    files = [LIBRARY / f"asap7sc7p5t_{family}_{threshold}_{cell_corner}_nldm_{date}{suffix}"
             for threshold in THRESHOLDS for family, date, suffix in FAMILIES]
    files += [LIBRARY / name for name in MACROS]
    files.append(ROOT / f"views/droop_thermal_sensor_{sensor}.lib")
    return files


UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.units = {}
        section = "header"
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*NAME_MAP":
                    section = "names"
                elif words[0] == "*PORTS":
                    section = "ports"
                elif words[0] == "*D_NET":
                    net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                    section = "conn"
                elif words[0] in ("*CONN",):
                    section = "conn"
                elif words[0] == "*CAP":
                    section = "cap"
                elif words[0] == "*RES":
                    section = "res"
                elif words[0] == "*END":
                    self.nets.append(net)
                    net = None
                    section = "between"
                elif section == "header":
                    self.header.append(line)
                    if words[0] in ("*C_UNIT", "*R_UNIT"):
                        self.units[words[0]] = float(words[1]) * UNITS[words[2].upper()]
                elif section == "names" and len(words) == 2:
                    self.names[words[0]] = words[1]
                elif section == "ports":
                    self.ports.append(line)
                elif section in ("conn", "cap", "res") and net is not None:
                    net[section].append(words)
                else:
                    raise ValueError(f"{path}: unparsed SPEF line: {line.strip()}")
        if set(self.units) != {"*C_UNIT", "*R_UNIT"}:
            raise ValueError(f"{path}: no capacitance or resistance unit")

    def resolve(self, token):
        # the name behind a mapped token, and its suffix after the delimiter
        base, colon, suffix = token.partition(":")
        return self.names.get(base, base), colon, suffix


def plain(name):
    return name.replace("\\", "")


def merge_spef(top_path, part_path, target):
    # Join each copy's port nets to the top nets that reach them, in one flat SPEF.
    # OpenSTA joins the parts of a net read by read_spef -path only in some orders of
    # reading: read once, top first, a top net into a copy lost the wire from the copy's
    # pin to its loads, and read copies first, a net out of a copy lost the top's wire.
    top = Spef(top_path)
    part = Spef(part_path)
    cap_scale = part.units["*C_UNIT"] / top.units["*C_UNIT"]
    res_scale = part.units["*R_UNIT"] / top.units["*R_UNIT"]
    largest = max([0] + [int(key[1:]) for key in list(top.names) + list(part.names)])
    offset = 10 ** len(str(largest))
    base = 10 ** 8

    # find the top net at each copy's pin
    joined = {}
    for net in top.nets:
        for words in net["conn"]:
            instance, _, pin = top.resolve(words[1])
            if words[0] == "*I" and instance in INSTANCES:
                joined[(instance, plain(pin))] = net["name"]

    # find the copy's port nets
    port_nets = {}
    by_port = {}
    for net in part.nets:
        ports = [plain(words[1]) for words in net["conn"] if words[0] == "*P"]
        if len(ports) > 1:
            raise ValueError(f"{part_path}: net {net['name']} joins ports {ports}")
        if ports:
            port_nets[net["name"]] = ports[0]
            by_port[ports[0]] = net

    def port_node(copy, port):
        return f"{joined[(INSTANCES[copy], port)]}:{base * (copy + 1) + base - 1}"

    def top_node(token):
        instance, _, pin = top.resolve(token)
        if instance in INSTANCES:
            return port_node(INSTANCES.index(instance), plain(pin))
        return token

    def part_name(token, copy):
        if token in part.names:
            return f"*{int(token[1:]) + offset * (copy + 1)}"
        return f"{INSTANCES[copy]}/{token}"

    def part_node(token, copy):
        head, colon, suffix = token.partition(":")
        if not colon:
            port = plain(part.resolve(token)[0])
            if (INSTANCES[copy], port) in joined:
                return port_node(copy, port)
            return f"{part_name(token, copy)}:{base - 1}"
        port = port_nets.get(head)
        if suffix.isdigit() and port is not None and (INSTANCES[copy], port) in joined:
            return f"{joined[(INSTANCES[copy], port)]}:{base * (copy + 1) + int(suffix)}"
        return f"{part_name(head, copy)}:{suffix}"

    def part_lines(net, copy):
        conn = [[words[0], part_node(words[1], copy)] + words[2:] for words in net["conn"] if words[0] != "*P"]
        cap = [[part_node(node, copy) for node in words[1:-1]] + [f"{float(words[-1]) * cap_scale:g}"] for words in net["cap"]]
        res = [[part_node(words[1], copy), part_node(words[2], copy), f"{float(words[3]) * res_scale:g}"] for words in net["res"]]
        return conn, cap, res

    def write_net(handle, name, total, conn, cap, res):
        handle.write(f"*D_NET {name} {total:g}\n*CONN\n")
        handle.writelines(" ".join(words) + "\n" for words in conn)
        handle.write("*CAP\n")
        handle.writelines(f"{number} {' '.join(words)}\n" for number, words in enumerate(cap, 1))
        handle.write("*RES\n")
        handle.writelines(f"{number} {' '.join(words)}\n" for number, words in enumerate(res, 1))
        handle.write("*END\n\n")

    with open(target, "w") as handle:
        handle.writelines(top.header)
        handle.write("\n*NAME_MAP\n")
        for key, name in top.names.items():
            handle.write(f"{key} {name}\n")
        for copy, instance in enumerate(INSTANCES):
            for key, name in part.names.items():
                handle.write(f"*{int(key[1:]) + offset * (copy + 1)} {instance}/{name}\n")
        handle.write("\n*PORTS\n")
        handle.writelines(top.ports)
        handle.write("\n")

        # top nets, with the copies' port nets joined
        for net in top.nets:
            total = net["total"]
            conn = [[words[0], words[1]] + words[2:] for words in net["conn"] if top.resolve(words[1])[0] not in INSTANCES]
            cap = [[top_node(node) for node in words[1:-1]] + [words[-1]] for words in net["cap"]]
            res = [[top_node(words[1]), top_node(words[2]), words[3]] for words in net["res"]]
            for words in net["conn"]:
                instance, _, pin = top.resolve(words[1])
                if instance in INSTANCES and plain(pin) in by_port:
                    inner = by_port[plain(pin)]
                    more = part_lines(inner, INSTANCES.index(instance))
                    total += inner["total"] * cap_scale
                    conn += more[0]
                    cap += more[1]
                    res += more[2]
            write_net(handle, net["name"], total, conn, cap, res)

        # every other net of each copy
        for copy, instance in enumerate(INSTANCES):
            for net in part.nets:
                port = port_nets.get(net["name"])
                if port is not None and (instance, port) in joined:
                    continue
                write_net(handle, part_name(net["name"], copy), net["total"] * cap_scale, *part_lines(net, copy))
    return len(joined), len(port_nets)


# port delays in sign-off's constraints as read, which write_sdc gives in this form
PORT_DELAY = re.compile(r"set_(?:input|output)_delay ")
DELAY_CLOCK = re.compile(r" -clock \[get_clocks \{([^{}]+)\}\]")
DELAY_REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^{}]+)\}\]")


def constraints_as_read(top, mode, corner):
    return Path(top) / "timing" / mode / corner / "effective.sdc"


def read_references(path):
    # Take each clock's reference pin from the port delays that sign-off's timing of the
    # top read. Every delay of one clock must name the same pin, since the SDC asks once.
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not PORT_DELAY.match(line) or "-reference_pin" not in line:
                continue
            clocks = DELAY_CLOCK.findall(line)
            references = DELAY_REFERENCE.findall(line)
            if len(clocks) != 1 or len(references) != 1:
                raise ValueError(f"{path}:{number}: unparsed port delay: {line.strip()[:160]}")
            pins.setdefault(clocks[0], {}).setdefault(references[0], 0)
            pins[clocks[0]][references[0]] += 1
    if not pins:
        raise ValueError(f"{path}: no port delay with a reference pin")
    for clock, found in pins.items():
        if len(found) > 1:
            raise ValueError(f"{path}: clock {clock} has {len(found)} reference pins, first {sorted(found)[:2]}")
    return {clock: next(iter(found)) for clock, found in pins.items()}


def run_session(args, mode, corner, spef, references, results, through=()):
    results.mkdir(parents=True, exist_ok=True)
    for old in results.iterdir():
        old.unlink()
    environment = dict(os.environ)
    environment.update({
        "FLAT_RESULTS": str(results),
        "FLAT_INSTANCES": " ".join(INSTANCES),
        "FLAT_THREADS": "1",
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBERTY": " ".join(str(name) for name in corner_liberty(corner)),
        "FLAT_TOP": "bpu",
        "FLAT_PART": "bpu_part",
        "FLAT_TOP_NETLIST": str(args.top_netlist),
        "FLAT_PART_NETLIST": str(args.part_netlist),
        "FLAT_SPEF": str(spef),
        "FLAT_SDC": str(ROOT / f"constraints/bpu_{mode}.sdc"),
        "FLAT_PATH_COUNT": str(args.paths),
        "FLAT_TEST_ENABLE": "test_mode",
        "FLAT_THROUGH": " ".join(through),
        "FLAT_REFERENCES": "\n".join(f"{clock}\t{pin}" for clock, pin in sorted(references["pins"].items())),
        "FLAT_REFERENCE_SOURCE": str(references["source"]),
    })
    log = results / "sta.log"
    say(f"flat_timing: {mode} {corner}: session started, log {log}")
    start = time.time()
    timed_out = False
    with open(log, "w") as handle:
        try:
            process = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SESSION_TCL)], cwd=ROOT,
                                     env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            timed_out = True
            code = None
    seconds = time.time() - start
    say(f"flat_timing: {mode} {corner}: session ended in {seconds:.0f} s")
    return judge_session(mode, corner, results, code, timed_out, seconds, args, references)


def read_summary(path, session):
    problems = session["problems"]
    if not path.exists():
        problems.append("no summary")
        return
    for line in path.read_text().splitlines():
        words = line.split()
        kind = words[0] if words else ""
        if kind == "session" and len(words) == 3:
            session["named"] = words[1:]
        elif kind == "copy" and len(words) == 3:
            session["copies"][words[1]] = int(words[2])
        elif kind in ("top_cells", "leaf_cells", "seconds") and len(words) == 2:
            session[kind] = int(words[1])
        elif kind == "reference" and len(words) == 3:
            session["references"][words[1]] = words[2]
        elif kind == "reference_source" and len(words) == 2:
            session["reference_source"] = words[1]
        elif kind == "clock" and len(words) == 3 and words[2] == "propagated":
            session["clocks"].append(words[1])
        elif kind == "unannotated" and len(words) == 4:
            session["unannotated"] = [int(word) for word in words[1:]]
        elif kind == "unannotated_driver" and len(words) == 2:
            session["unannotated_drivers"].append(words[1])
        elif kind == "total" and len(words) == 5 and words[1] in CHECKS:
            session["total"][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        elif kind == "group" and len(words) == 4 and words[3] == "none":
            session["groups"][(words[1], words[2])] = None
        elif kind == "group" and len(words) == 8 and words[1] in CHECKS and words[2] in GROUPS:
            session["groups"][(words[1], words[2])] = (float(words[3]), float(words[4]), int(words[5]), words[6], words[7])
        elif kind == "unclassified" and len(words) == 5:
            session["unclassified"].append(" ".join(words[1:]))
        elif kind == "gates" and len(words) == 3:
            session["gates"] = (int(words[1]), int(words[2]))
        elif kind == "lifted" and len(words) == 3:
            session["lifted"] = (words[1], int(words[2]))
        elif kind in ("unconstrained_file", "setup_checks_file", "lifted_file") and len(words) == 2:
            session[kind] = Path(words[1])
        elif kind == "through" and len(words) == 3:
            session["through"][words[1]] = None if words[2] == "none" else float(words[2])
        elif kind == "done" and len(words) == 1:
            session["done"] = True
        else:
            problems.append(f"unparsed summary line: {line}")


def read_unconstrained(path, session):
    # check_setup lists each unconstrained endpoint on its own line after a count
    if path is None or not path.exists():
        session["problems"].append("no unconstrained endpoint report")
        return
    endpoints = []
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$", line)
        if match:
            session["unconstrained_count"] = int(match.group(1))
        elif line.startswith("  "):
            endpoints.append(line.strip())
        else:
            session["problems"].append(f"unparsed unconstrained endpoint line: {line}")
    session["unconstrained"] = endpoints
    if len(endpoints) != session.get("unconstrained_count", 0):
        session["problems"].append(f"{session.get('unconstrained_count', 0)} unconstrained endpoints counted, {len(endpoints)} listed")


def excuse_unconstrained(session):
    # clock gate test pins freed from the SDC's case analysis have no clock
    path = session.get("lifted_file")
    if path is None or not path.exists():
        session["problems"].append("no list of freed clock gate test pins")
        return
    freed = set(path.read_text().split())
    if "lifted" in session and len(freed) != session["lifted"][1]:
        session["problems"].append(f"{session['lifted'][1]} clock gate test pins held, {len(freed)} freed")
    session["excused"] = [name for name in session.get("unconstrained", []) if name in freed]
    session["unconstrained"] = [name for name in session.get("unconstrained", []) if name not in freed]


def read_setup_checks(path, session):
    if path is None or not path.exists():
        session["problems"].append("no check_setup report")
        return
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if lines:
        session["problems"].append(f"check_setup: {lines[0]} ({len(lines)} lines in {path})")


def read_log(path, session):
    warnings = {}
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("Error"):
            session["problems"].append(f"sta: {line}")
        match = re.match(r"Warning (\d+):", line)
        if match and match.group(1) not in KNOWN_WARNINGS:
            warnings.setdefault(match.group(1), []).append(line)
    for number, lines in sorted(warnings.items()):
        session["problems"].append(f"sta warning {number} x{len(lines)}: {lines[0]}")


def judge_session(mode, corner, results, code, timed_out, seconds, args, references):
    session = {"mode": mode, "corner": corner, "results": results, "seconds": seconds, "problems": [],
               "copies": {}, "references": {}, "clocks": [], "unannotated_drivers": [], "total": {}, "groups": {},
               "unclassified": [], "through": {}, "done": False}
    problems = session["problems"]
    if timed_out:
        problems.append(f"timed out after {args.timeout} s")
    elif code != 0:
        problems.append(f"sta exited with {code}")
    read_summary(results / "summary.txt", session)
    read_log(results / "sta.log", session)
    if not session["done"]:
        problems.append("session did not finish")
        return session
    read_unconstrained(session.get("unconstrained_file"), session)
    excuse_unconstrained(session)
    read_setup_checks(session.get("setup_checks_file"), session)

    # structure and annotation
    if session.get("named") != [mode, corner]:
        problems.append(f"summary is of session {session.get('named')}")
    if sorted(session["copies"]) != INSTANCES or min(session["copies"].values()) == 0:
        problems.append(f"partition copies found: {session['copies']}")
    if sorted(session["references"]) != ["clk", "sensor_clk"]:
        problems.append(f"port budget references: {session['references']}")
    if session["references"] != references["pins"] or session.get("reference_source") != str(references["source"]):
        problems.append(f"port budget references {session['references']} from {session.get('reference_source')}, "
                        f"not sign-off's {references['pins']} from {references['source']}")
    if sorted(session["clocks"]) != ["clk", "sensor_clk"]:
        problems.append(f"propagated clocks: {session['clocks']}")
    loaded, partial, dangling = session.get("unannotated", (None, None, None))
    if loaded is None:
        problems.append("no parasitic annotation count")
    elif loaded or partial:
        problems.append(f"{loaded} loaded drivers unannotated and {partial} partly, first {session['unannotated_drivers'][:3]}")
    for line in session["unclassified"]:
        problems.append(f"paths in no level group: {line}")
    if session.get("unconstrained"):
        problems.append(f"{len(session['unconstrained'])} unconstrained endpoints, first {session['unconstrained'][:3]}")

    # slack
    for check in CHECKS:
        if check not in session["total"]:
            problems.append(f"no {check} figure")
            continue
        worst, total, count = session["total"][check]
        if worst < 0:
            session.setdefault("misses", []).append(f"{check} {worst:.1f} ps at {mode} {corner}, {count} endpoints")
        for group in GROUPS:
            if (check, group) not in session["groups"]:
                problems.append(f"no {check} figure for {group}")
        group_worst = [session["groups"][(check, group)][0] for group in GROUPS if session["groups"].get((check, group))]
        if not group_worst:
            problems.append(f"{check}: no path in any level group")
        elif abs(min(group_worst) - worst) > 0.05:
            problems.append(f"{check}: worst group slack {min(group_worst):.1f} ps differs from the design's {worst:.1f} ps")
    return session


def print_session(session):
    name = f"{session['mode']} {session['corner']}"
    print(f"\n{name}: {session.get('leaf_cells', '?')} cells, {session.get('top_cells', '?')} in the top, "
          f"{session['seconds']:.0f} s, reports in {session['results']}")
    if "lifted" in session:
        port, count = session["lifted"]
        print(f"  {port} freed from case analysis at {count} clock gate test pins, "
              f"{len(session.get('excused', []))} of them unconstrained (the SDC holds {port} at 1)")
    for clock, pin in sorted(session["references"].items()):
        print(f"  port budgets on {clock} from {pin}, as in {session.get('reference_source')}")
    for check in CHECKS:
        if check in session["total"]:
            worst, total, count = session["total"][check]
            print(f"  {check:5}  WNS {worst:9.1f} ps  TNS {total:12.1f} ps  {count:6} violating endpoints")
    print(f"  {'group':20} {'check':5} {'WNS ps':>9} {'TNS ps':>12} {'viol':>6}  worst path")
    for check in CHECKS:
        for group in GROUPS:
            entry = session["groups"].get((check, group))
            if entry:
                worst, total, count, start, end = entry
                print(f"  {group:20} {check:5} {worst:9.1f} {total:12.1f} {count:6}  {start} -> {end}")
            elif (check, group) in session["groups"]:
                print(f"  {group:20} {check:5} {'none':>9}")
    for problem in session["problems"]:
        print(f"  problem: {problem}")


def heavy_partition_spef(args, folder):
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "part_SS.spef"
    source = Path(args.part_parasitics) / "SS.spef"
    result = subprocess.run([sys.executable, str(HEAVY_NET), str(source), str(target), "--net", args.heavy_net])
    if result.returncode != 0:
        return None
    return target


def absent_reference_sdc(source, folder):
    target = constraints_as_read(folder, "func", "SS")
    target.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([sys.executable, str(ABSENT_REFERENCE), str(source), str(target), "--clock", "clk"])
    if result.returncode != 0:
        return None
    return target


def check_inputs(args, modes, corners):
    paths = [Path(args.top_netlist), Path(args.part_netlist)]
    for corner in corners:
        paths += corner_liberty(corner)
        paths += [Path(args.top_parasitics) / f"{corner}.spef", Path(args.part_parasitics) / f"{corner}.spef"]
        paths += [constraints_as_read(args.top, mode, corner) for mode in modes]
    return [str(path) for path in paths if not path.is_file()]


def join_parasitics(args, corner, part_spef, folder):
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / f"{corner}.spef"
    top_spef = Path(args.top_parasitics) / f"{corner}.spef"
    say(f"flat_timing: joining {top_spef} and four copies of {part_spef}")
    start = time.time()
    try:
        joined, ports = merge_spef(top_spef, part_spef, target)
    except (ValueError, KeyError) as error:
        say(f"flat_timing: {corner}: parasitics not joined: {error}")
        return None
    say(f"flat_timing: {corner}: {joined} copy pins joined to top nets ({ports} port nets a copy) in {time.time() - start:.0f} s")
    if joined != ports * len(INSTANCES):
        say(f"flat_timing: {corner}: note: {ports * len(INSTANCES)} copy port nets, {joined} copy pins on top nets")
    return target


def selftest(args):
    # Load one partition net with a thousand times its capacitance in every copy, time
    # func at SS with and without it, and require the check to fail, with each copy's
    # path through that net at least half a nanosecond slower and failing.
    out = Path(args.out) / "selftest"
    source = constraints_as_read(args.top, "func", "SS")
    references = {"source": source, "pins": read_references(source)}
    heavy = heavy_partition_spef(args, out / "heavy")
    heavy_spef = join_parasitics(args, "SS", heavy, out / "heavy") if heavy else None
    clean_spef = join_parasitics(args, "SS", Path(args.part_parasitics) / "SS.spef", out / "clean")
    if heavy_spef is None or clean_spef is None:
        print("FAIL flat_timing selftest: no figure (the parasitics could not be written)")
        return 1

    # Read the reference pins from a sign-off folder without its constraints
    missing = constraints_as_read(out / "missing_top", "func", "SS")
    try:
        read_references(missing)
        missing_caught = False
        say(f"flat_timing: selftest: reference pins read from {missing}, which does not exist")
    except OSError as error:
        missing_caught = True
        say(f"flat_timing: selftest: missing constraints refused: {error}")

    # Time with a clk reference register that the netlist lacks
    absent_source = absent_reference_sdc(source, out / "absent_top")
    if absent_source is None:
        print("FAIL flat_timing selftest: no figure (the constraints with an absent reference could not be written)")
        return 1
    absent_references = {"source": absent_source, "pins": read_references(absent_source)}

    pins = [f"{instance}/{args.heavy_net}" for instance in INSTANCES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        absent_run = pool.submit(run_session, args, "func", "SS", clean_spef, absent_references, out / "absent_func_SS")
        clean_run = pool.submit(run_session, args, "func", "SS", clean_spef, references, out / "clean_func_SS", pins)
        heavy_run = pool.submit(run_session, args, "func", "SS", heavy_spef, references, out / "heavy_func_SS", pins)
        absent, clean, heavy = absent_run.result(), clean_run.result(), heavy_run.result()
    print_session(absent)
    print_session(heavy)

    # judge the absent reference
    absent_pin = absent_references["pins"]["clk"]
    refused = [problem for problem in absent["problems"] if absent_pin in problem and "is not in the flat netlist" in problem]
    absent_caught = not absent["done"] and bool(refused)
    say(f"flat_timing: selftest: absent reference {absent_pin}: {refused[0] if refused else 'not refused'}")

    # judge the heavy net
    failed = bool(heavy["problems"] or heavy.get("misses"))
    caught = []
    for pin in pins:
        before, after = clean["through"].get(pin), heavy["through"].get(pin)
        say(f"flat_timing: selftest: worst setup through {pin}: {before} ps clean, {after} ps heavy")
        if before is not None and after is not None and after < 0 and before - after >= 500:
            caught.append(after)
    heavy_caught = clean["done"] and heavy["done"] and failed and len(caught) == len(pins)

    if heavy_caught and missing_caught and absent_caught:
        print(f"PASS flat_timing selftest: heavy {args.heavy_net} caught in all {len(pins)} copies, worst {min(caught):.1f} ps; "
              f"missing constraints and absent reference pin refused")
        return 0
    print(f"FAIL flat_timing selftest: heavy {args.heavy_net} caught in {len(caught)} of {len(pins)} copies, "
          f"check failed: {failed}; missing constraints refused: {missing_caught}; "
          f"absent reference refused: {absent_caught} (a bad input was not caught)")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Flat timing of bpu with its four bpu_part copies, from sign-off outputs.")
    parser.add_argument("--top", default="build/signoff/bpu", help="the top's sign-off output folder")
    parser.add_argument("--part", default="build/signoff/bpu_part", help="the partition's sign-off output folder")
    parser.add_argument("--top-netlist", help="default: TOP/layout/final.v")
    parser.add_argument("--part-netlist", help="default: PART/layout/final.v")
    parser.add_argument("--top-parasitics", help="folder of SS.spef and FF.spef; default: TOP/parasitics")
    parser.add_argument("--part-parasitics", help="default: PART/parasitics")
    parser.add_argument("--development", action="store_true", help="inputs are not sign-off outputs; never passes")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=2400, help="seconds per session")
    parser.add_argument("--paths", type=int, default=20, help="paths reported per group")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--heavy-net", default="result_sum[0]", help="partition net loaded by --selftest")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    os.chdir(ROOT)
    args.top_netlist = args.top_netlist or f"{args.top}/layout/final.v"
    args.part_netlist = args.part_netlist or f"{args.part}/layout/final.v"
    args.top_parasitics = args.top_parasitics or f"{args.top}/parasitics"
    args.part_parasitics = args.part_parasitics or f"{args.part}/parasitics"

    modes = ["func"] if args.selftest else args.modes
    corners = ["SS"] if args.selftest else args.corners
    missing = check_inputs(args, modes, corners)
    if missing:
        print(f"FAIL flat_timing: no figure ({len(missing)} inputs missing, first {missing[0]})")
        return 1
    if args.development:
        print(f"flat_timing: development run, top parasitics from {args.top_parasitics}", flush=True)
    if args.selftest:
        return selftest(args)

    # read sign-off's reference pins
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    references = {}
    for mode, corner in sessions:
        source = constraints_as_read(args.top, mode, corner)
        try:
            references[(mode, corner)] = {"source": source, "pins": read_references(source)}
        except (OSError, ValueError) as error:
            print(f"FAIL flat_timing: no figure (the top's reference pins could not be read: {error})")
            return 1
        for clock, pin in sorted(references[(mode, corner)]["pins"].items()):
            say(f"flat_timing: {mode} {corner}: port budgets on {clock} from {pin}, as in {source}")

    # join the levels' parasitics, one corner at a time
    joined = {}
    for corner in args.corners:
        joined[corner] = join_parasitics(args, corner, Path(args.part_parasitics) / f"{corner}.spef", Path(args.out) / "parasitics")
        if joined[corner] is None:
            print(f"FAIL flat_timing: no figure (the {corner} parasitics of both levels could not be joined)")
            return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, mode, corner, joined[corner], references[(mode, corner)],
                               Path(args.out) / f"{mode}_{corner}")
                   for mode, corner in sessions]
        results = [future.result() for future in futures]

    for session in results:
        print_session(session)
    setup = min((session["total"]["setup"][0] for session in results if "setup" in session["total"]), default=None)
    hold = min((session["total"]["hold"][0] for session in results if "hold" in session["total"]), default=None)
    figure = f"setup {setup:.1f} ps, hold {hold:.1f} ps" if setup is not None and hold is not None else "no figure"
    problems = [f"{session['mode']} {session['corner']}: {problem}" for session in results for problem in session["problems"]]
    misses = [miss for session in results for miss in session.get("misses", [])]
    print()
    if args.development:
        reason = "; ".join(misses[:2] + problems[:2])
        print(f"FAIL flat_timing: {figure} (development run with top parasitics from {args.top_parasitics}{'; ' + reason if reason else ''})")
        return 1
    if problems or misses:
        print(f"FAIL flat_timing: {figure} ({'; '.join(misses + problems[:3])})")
        return 1
    print(f"PASS flat_timing: {figure}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL flat_timing: no figure ({type(error).__name__}: {error})")
        sys.exit(1)
