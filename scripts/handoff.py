#!/usr/bin/env python3
"""Hand-off views"""

import argparse
import concurrent.futures
import datetime
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_TCL = ROOT / "flow/common/handoff_views.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
BAD_SOURCED = ROOT / "tests/cases/handoff_sourced.sdc"
BAD_MISSING = ROOT / "tests/cases/handoff_missing_register.sdc"

# standard-cell families and their release dates in the kit
FAMILIES = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
            ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
SRAMS = {"bpu": ["fakeram_256x64", "fakeram7_64x256"], "bpu_part": ["fakeram_256x64"]}

# sign-off corner: flow view name, sensor view suffix
CORNERS = {"SS": ("slow", "ss"), "TT": ("typical", "tt"), "FF": ("fast", "ff")}
LEVELS = ["bpu", "bpu_part"]
MODES = ["func", "shift"]
SENSOR = "droop_thermal_sensor"
SENSOR_VIEWS = [f"{SENSOR}.lef", f"{SENSOR}.v"] + [f"{SENSOR}_{suffix}.lib" for _, suffix in CORNERS.values()]

# The SDC is written at the sign-off corner and read back at another, so that a
# reference to one corner's library shows.
WRITE_CORNER = "SS"
READ_CORNER = "FF"

# Liberty warnings of the kit itself, which every session repeats
KNOWN_WARNINGS = {"STA-1212"}
SESSION_SECONDS = 3600


def say(line):
    sys.stdout.write(line + "\n")
    sys.stdout.flush()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def cell_liberty(level, corner):
    files = [LIBRARY / f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{date}{suffix}"
             for threshold in THRESHOLDS for family, date, suffix in FAMILIES]
    return files + [LIBRARY / f"{name}.lib" for name in SRAMS[level]]


class Inputs:
    def __init__(self, args):
        self.work = Path(args.work)
        self.variant = args.top_variant
        self.problems = []
        self.parasitics = {"bpu": ROOT / args.top_parasitics, "bpu_part": ROOT / args.part_parasitics}
        self.reports = {level: folder.parent / "report.json" for level, folder in self.parasitics.items()}
        self.files = {}
        self.patterns = {}
        configs = {"bpu": args.top_config, "bpu_part": args.part_config}
        for level in LEVELS:
            config = tomllib.loads((ROOT / configs[level]).read_text())
            for key in ("odb", "gds"):
                self.add(level, key, config["files"][key])
            if level == "bpu":
                part = [macro for macro in config["macro"] if macro["name"] == "bpu_part"]
                if len(part) != 1:
                    self.problems.append(f"{configs[level]} names bpu_part as a macro {len(part)} times")
                    continue
                self.add("bpu_part", "gds_in_top", part[0]["gds"])
                self.add("bpu_part", "lef", part[0]["lef"])
                for corner, (view, _) in CORNERS.items():
                    self.add("bpu_part", f"lib_{corner}", part[0]["lib"][view])
            for corner in CORNERS:
                self.files[(level, f"spef_{corner}")] = self.parasitics[level] / f"{corner}.spef"
        for name in SENSOR_VIEWS:
            self.add("sensor", name, f"views/{name}")
        for level in LEVELS:
            self.files[(level, "report")] = self.reports[level]
            self.files[(level, "sdc_flow")] = ROOT / f"flow/{level}/flow.sdc"
            for mode in MODES:
                self.add(level, f"sdc_{mode}", f"constraints/{level}_{mode}.sdc")
        for level in LEVELS:
            for corner in CORNERS:
                self.files.update({(level, f"cells_{corner}_{number}"): path
                                   for number, path in enumerate(cell_liberty(level, corner))})

    def add(self, level, key, pattern):
        self.patterns[(level, key)] = pattern
        path = pattern.replace("$work", str(self.work)).replace("$variant", self.variant)
        self.files[(level, key)] = ROOT / path

    def __getitem__(self, key):
        return self.files[key]

    def missing(self):
        return [str(path) for path in self.files.values() if not path.is_file()]


def check_signoff_record(inputs, level):
    # Each layout and view copied here must be the very file that the level's sign-off read.
    report = json.loads(inputs.reports[level].read_text())
    recorded = report.get("inputs", {})
    problems = []
    if report.get("top") != level:
        problems.append(f"{inputs.reports[level]} is the report of {report.get('top')}, not {level}")
    keys = [(level, "odb"), (level, "gds")] + [(level, f"sdc_{mode}") for mode in MODES]
    if level == "bpu":
        keys += [("bpu_part", "gds_in_top"), ("bpu_part", "lef")] + [("bpu_part", f"lib_{corner}") for corner in CORNERS]
        keys += [("sensor", name) for name in SENSOR_VIEWS]
    for key in keys:
        pattern = inputs.patterns[key].replace("$work", "*").replace("$variant", inputs.variant)
        found = [name for name in recorded if fnmatch.fnmatch(name, pattern)]
        if len(found) != 1:
            problems.append(f"{level} sign-off report names {len(found)} inputs like {pattern}")
        elif recorded[found[0]] != sha256(inputs[key]):
            problems.append(f"{inputs[key]} is not the {found[0]} that {level} sign-off read")
    return problems, report


def run_session(name, environment, logs, timeout):
    summary = logs / f"{name}.summary"
    log = logs / f"{name}.log"
    for old in (summary, log):
        old.unlink(missing_ok=True)
    variables = dict(os.environ)
    variables.update({key: " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
                      for key, value in environment.items()})
    variables.update({"HANDOFF_SUMMARY": str(summary), "PROJECT_DIR": str(ROOT), "FLOW_HOME": str(FLOW_HOME)})
    # Read back in OpenSTA alone, as a user of the views would, and write in OpenROAD.
    if environment["HANDOFF_STEP"] == "readback":
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1"]
    else:
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1"]
    say(f"handoff: {name}: session started, log {log}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command + [str(SESSION_TCL)],
                                  cwd=logs, env=variables, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = f"a time-out after {timeout} s"
    seconds = time.time() - start
    session = {"name": name, "seconds": seconds, "problems": [], "unannotated": [], "references": {}, "wrote": [],
               "done": False}
    if code != 0:
        session["problems"].append(f"{command[0]} ended with {code}")
    read_summary(summary, session)
    if environment["HANDOFF_STEP"] != "readback" and "annotation" not in session:
        session["problems"].append("no parasitic annotation count")
    read_log(log, session)
    say(f"handoff: {name}: session ended in {seconds:.0f} s" + (", with problems" if session["problems"] else ""))
    return session


def read_summary(path, session):
    if not path.exists():
        session["problems"].append("no summary")
        return
    for line in path.read_text().splitlines():
        words = line.split()
        kind = words[0] if words else ""
        if kind == "session" and len(words) == 4:
            session["named"] = words[1:]
        elif kind == "annotation" and len(words) == 4:
            session["annotation"] = [int(word) for word in words[1:]]
        elif kind == "unannotated" and len(words) == 2:
            session["unannotated"].append(words[1])
        elif kind == "dropped_drivers" and len(words) == 2:
            session["dropped_drivers"] = int(words[1])
        elif kind == "reference" and len(words) == 3:
            session["references"][words[1]] = words[2]
        elif kind == "wrote" and len(words) == 2:
            session["wrote"].append(words[1])
        elif kind == "physical_only" and len(words) == 2:
            session["physical_only"] = int(words[1])
        elif kind == "seconds" and len(words) == 2:
            session["tool_seconds"] = int(words[1])
        elif kind == "done" and len(words) == 1:
            session["done"] = True
        else:
            session["problems"].append(f"unparsed summary line: {line}")
    if not session["done"]:
        session["problems"].append("session did not finish")
    loaded, partial, _ = session.get("annotation", (0, 0, 0))
    if "annotation" in session and (loaded or partial):
        session["problems"].append(f"{loaded} loaded drivers without parasitics and {partial} partly, "
                                   f"first {session['unannotated'][:3]}")


def read_log(path, session):
    warnings = {}
    for line in path.read_text(errors="replace").splitlines():
        if re.match(r"(\[ERROR|Error)", line):
            session["problems"].append(f"tool error: {line}")
        match = re.match(r"\[WARNING (\S+)\]", line) or re.match(r"Warning (\d+):", line)
        number = match and (match.group(1) if "-" in match.group(1) else f"STA-{match.group(1)}")
        if match and number not in KNOWN_WARNINGS:
            warnings.setdefault(number, []).append(line)
    for number, lines in sorted(warnings.items()):
        session["problems"].append(f"warning {number} x{len(lines)}: {lines[0]}")


def generic_libraries(text):
    # Name library cells by cell only, since the library's name carries its corner.
    return re.sub(r"get_lib_cells \{[^/{}\s]+/([^/{}\s]+)\}", r"get_lib_cells {*/\1}", text)


def finish_sdc(written, target, level, mode):
    text = generic_libraries(written.read_text())
    header = (f"# {level}, {mode} mode, written by write_sdc from the routed layout\n"
              "set_units -time ps -capacitance fF\n")
    target.write_text(header + text)


def same_constraints(first, second):
    # Compare two SDC files statement by statement, in any order, past the hand-off header.
    # write_sdc orders some statements by the libraries' order in memory, which can change.
    def statements(path):
        joined = generic_libraries(path.read_text()).replace("\\\n", " ")
        return sorted(" ".join(line.split()) for line in joined.splitlines()
                      if line.strip() and not line.startswith("#") and not line.startswith("set_units"))
    one, two = statements(first), statements(second)
    if one == two:
        return []
    lost = [line for line in one if line not in set(two)]
    gained = [line for line in two if line not in set(one)]
    return [f"{first.name} and its read-back differ: {len(one)} and {len(two)} statements, "
            f"{len(lost)} not read back (first {lost[:1]}), {len(gained)} new (first {gained[:1]})"]


def standalone(path):
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"\s*(source|read_sdc|include)\b", line) or "$::env" in line or "/opt/" in line:
            problems.append(f"{path.name} line {number} reads another file: {line.strip()}")
    return problems


def lef_facts(path):
    pins, uses, layers, obstructions = [], {}, {}, []
    section = None
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section, name = "pin", words[1]
            pins.append(name)
        elif words[0] == "USE" and section == "pin":
            uses[name] = words[1]
        elif words[0] == "LAYER" and section == "pin":
            layers.setdefault(name, set()).add(words[1])
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER" and section == "obs":
            obstructions.append(words[1])
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    signals = {pin for pin in pins if uses.get(pin) not in ("POWER", "GROUND")}
    supplies = {pin: (uses[pin], sorted(layers.get(pin, ()))) for pin in pins if uses.get(pin) in ("POWER", "GROUND")}
    return signals, supplies, obstructions


def liberty_pins(path):
    pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', path.read_text(), re.MULTILINE))
    return pins - {"VDD", "VSS"}


def verilog_ports(path, module):
    text = path.read_text()
    match = re.search(rf"^module {re.escape(module)}\b.*?\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        return None
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(1), re.MULTILINE):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def check_ports(level, out):
    # Every signal port of the level's netlist must be a pin of its LEF and of its Liberty views.
    problems = []
    views = [out / f"verilog/{level}.v", out / f"lef/{level}.lef"] + [out / f"lib/{level}_{view}.lib" for view, _ in CORNERS.values()]
    missing = [str(path) for path in views if not path.is_file()]
    if missing:
        return [f"{level}: ports not compared, views missing: {', '.join(missing)}"]
    ports = verilog_ports(out / f"verilog/{level}.v", level)
    if not ports:
        return [f"verilog/{level}.v has no module {level} with ports"]
    signals, supplies, _ = lef_facts(out / f"lef/{level}.lef")
    if sorted(use for use, _ in supplies.values()) != ["GROUND", "POWER"]:
        problems.append(f"lef/{level}.lef supply pins: {supplies}")
    views = {f"lef/{level}.lef": signals}
    for view, _ in CORNERS.values():
        views[f"lib/{level}_{view}.lib"] = liberty_pins(out / f"lib/{level}_{view}.lib")
    for name, pins in views.items():
        if pins != ports:
            problems.append(f"{name} and verilog/{level}.v differ: {len(pins - ports)} pins not in the netlist "
                            f"(first {sorted(pins - ports)[:3]}), {len(ports - pins)} ports not in the view "
                            f"(first {sorted(ports - pins)[:3]})")
    say(f"handoff: {level}: {len(ports)} signal ports alike in the netlist, LEF and {len(CORNERS)} Liberty views"
        if not problems else f"handoff: {level}: port lists differ")
    return problems


def git_describe():
    # The commit, and the count of files that differ from it or are not in it
    described = subprocess.run(["git", "-C", str(ROOT), "describe", "--always", "--dirty", "--abbrev=12"],
                               capture_output=True, text=True)
    status = subprocess.run(["git", "--no-optional-locks", "-C", str(ROOT), "status", "--porcelain"],
                            capture_output=True, text=True)
    if described.returncode or status.returncode:
        return None
    return f"{described.stdout.strip()} ({len(status.stdout.splitlines())} files changed or untracked)"


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    return target


def session_plan(inputs, out, logs):
    # name: (environment, [hand-off files it writes])
    plan = {}
    for corner, (view, suffix) in CORNERS.items():
        liberty = cell_liberty("bpu", corner) + [out / f"lib/{SENSOR}_{suffix}.lib", out / f"lib/bpu_part_{view}.lib"]
        environment = {"HANDOFF_STEP": "liberty", "HANDOFF_DESIGN": "bpu", "HANDOFF_CORNER": corner,
                       "HANDOFF_LIBERTY": liberty, "HANDOFF_ODB": inputs[("bpu", "odb")],
                       "HANDOFF_SPEF": inputs[("bpu", f"spef_{corner}")], "HANDOFF_SDC": inputs[("bpu", "sdc_flow")],
                       "HANDOFF_OUT_SDC": logs / f"bpu_{view}_liberty.sdc", "HANDOFF_LIBRARY": f"bpu_{view}",
                       "HANDOFF_OUT": out / f"lib/bpu_{view}.lib"}
        written = [out / f"lib/bpu_{view}.lib"]
        if corner == WRITE_CORNER:
            environment.update({"HANDOFF_LEF": out / "lef/bpu.lef", "HANDOFF_NETLIST": out / "verilog/bpu.v"})
            written += [out / "lef/bpu.lef", out / "verilog/bpu.v"]
        plan[f"bpu_liberty_{corner}"] = (environment, written)
    view, suffix = CORNERS[WRITE_CORNER]
    for level in LEVELS:
        for mode in MODES:
            liberty = cell_liberty(level, WRITE_CORNER)
            if level == "bpu":
                liberty += [out / f"lib/{SENSOR}_{suffix}.lib", out / f"lib/bpu_part_{view}.lib"]
            environment = {"HANDOFF_STEP": "sdc", "HANDOFF_DESIGN": level, "HANDOFF_CORNER": WRITE_CORNER,
                           "HANDOFF_LIBERTY": liberty, "HANDOFF_ODB": inputs[(level, "odb")],
                           "HANDOFF_SPEF": inputs[(level, f"spef_{WRITE_CORNER}")],
                           "HANDOFF_SDC": inputs[(level, f"sdc_{mode}")],
                           "HANDOFF_OUT_SDC": logs / f"{level}_{mode}.written.sdc"}
            written = [logs / f"{level}_{mode}.written.sdc"]
            if level == "bpu_part" and mode == "func":
                environment["HANDOFF_NETLIST"] = out / "verilog/bpu_part.v"
                written.append(out / "verilog/bpu_part.v")
            plan[f"{level}_sdc_{mode}"] = (environment, written)
    return plan


def readback_environment(level, netlist, sdc, rewritten, out):
    view, suffix = CORNERS[READ_CORNER]
    liberty = cell_liberty(level, READ_CORNER)
    if level == "bpu":
        liberty += [out / f"lib/{SENSOR}_{suffix}.lib", out / f"lib/bpu_part_{view}.lib"]
    return {"HANDOFF_STEP": "readback", "HANDOFF_DESIGN": level, "HANDOFF_CORNER": READ_CORNER,
            "HANDOFF_LIBERTY": liberty, "HANDOFF_NETLIST": netlist, "HANDOFF_SDC": sdc, "HANDOFF_OUT": rewritten}


def check_readback(session, sdc, rewritten):
    problems = [f"{session['name']}: {problem}" for problem in session["problems"]] + standalone(sdc)
    if rewritten.is_file():
        problems += same_constraints(sdc, rewritten)
    return problems


def write_readme(out, inputs, reports, identical_spef, references):
    variant = inputs.variant
    lines = [
        "Manning-BPU hand-off views",
        "",
        f"These views were built by make handoff from the routed databases of the top (flow variant {variant})",
        "and of the partition, and from the parasitics that sign-off extracted from them. manifest.txt lists",
        "every file with its size and sha256, and the commit that built them.",
        "",
        "Files",
        "",
    ]
    rows = [
        ("gds/bpu.gds", "the top with its four bpu_part instances, the very file that the top's sign-off judged"),
        ("gds/bpu_part.gds", "the partition, the file that both sign-off runs read"),
        ("lef/bpu.lef, lef/bpu_part.lef", "abstracts: signal pins, VDD and VSS pins, obstructions over the occupied layers"),
        (f"lef/{SENSOR}.lef", "the sensor's abstract (estimate)"),
        ("lib/bpu_{slow,typical,fast}.lib", "the top's timing models at SS, TT and FF"),
        ("lib/bpu_part_{slow,typical,fast}.lib", "the partition's timing models at SS, TT and FF"),
        (f"lib/{SENSOR}_{{ss,tt,ff}}.lib", "the sensor's timing and power (estimate)"),
        ("verilog/bpu.v, verilog/bpu_part.v", "netlists after scan insertion and the last layout stage, no physical-only cells"),
        (f"verilog/{SENSOR}.v", "the sensor's simulation model (estimate)"),
        ("spef/bpu_{SS,TT,FF}.spef", "the top's extracted parasitics per corner"),
        ("spef/bpu_part_{SS,TT,FF}.spef", "the partition's extracted parasitics per corner"),
        ("sdc/bpu_{func,shift}.sdc", "the top's constraints in functional and scan shift mode"),
        ("sdc/bpu_part_{func,shift}.sdc", "the partition's constraints in both modes"),
        ("logs/", "the sessions that wrote the views, and their read-back"),
    ]
    width = max(len(name) for name, _ in rows) + 2
    lines += [f"  {name:<{width}}{text}" for name, text in rows]
    lines += [
        "",
        "Layout",
        "",
        "The GDS holds the SRAMs (fakeram_256x64, fakeram7_64x256) and the droop and thermal sensor as empty",
        "cells: the flow has only their abstracts and streams them with GDS_ALLOW_EMPTY. Their layout comes",
        "from their owners. The SRAMs' LEF and Liberty are the ASAP7 platform's fakeram views in ORFS.",
        "",
        "The abstracts obstruct every layer that the level occupies, over its whole area. Supply pins:",
    ]
    for level in LEVELS:
        _, supplies, obstructions = lef_facts(out / f"lef/{level}.lef")
        metals = [layer for layer in obstructions if layer.startswith("M")]
        pins = ", ".join(f"{pin} on {' '.join(layers)}" for pin, (_, layers) in sorted(supplies.items()))
        lines.append(f"  {level}: {pins}; obstructions {metals[0]} to {metals[-1]}")
    lines += [
        "",
        "Timing models",
        "",
        "Each Liberty view is one corner's write_timing_model of the routed level with its extracted",
        "parasitics and propagated clocks, under the flow's constraints (functional mode, test controls",
        "free) and without a driving cell on the inputs. The partition's are the views that the top was",
        "built and signed off on. SRAM arcs come from typical-only models, so every figure that depends",
        "on them is an estimate.",
        "",
        "Constraints",
        "",
        "Each SDC was written by write_sdc from the routed level with its SS parasitics and stands alone.",
        "Times are in ps and capacitances in fF (set_units at the top of each file). Library cells are",
        "named without their library, which carries the corner. Port budgets count from the mean clock",
        "arrival, so each port delay is referenced to the clock pin of the register nearest that mean at SS:",
    ]
    for (level, mode), chosen in sorted(references.items()):
        for clock, pin in sorted(chosen.items()):
            lines.append(f"  {level} {mode} {clock}: {pin}")
    lines += [
        "",
        "Parasitics",
        "",
    ]
    if identical_spef:
        lines.append("Sign-off extracts each level once and names the result per corner, so the three SPEF files of")
        lines.append("a level are identical.")
    else:
        lines.append("Sign-off's parasitics differ between corners.")
    lines += [
        "",
        "Estimates",
        "",
        f"The sensor's LEF, Liberty and model ({SENSOR}) were written from the sensor's stated figures,",
        "not from a characterized or drawn sensor, so every figure that rests on them is an estimate. Its",
        "Liberty gives one figure per arc at every corner.",
        "",
        "Sign-off",
        "",
    ]
    for level in LEVELS:
        lines.append(f"  {level}: {reports[level].get('verdict')} (signoff {reports[level].get('version')})")
    (out / "README.txt").write_text("\n".join(lines) + "\n")


def write_manifest(out, inputs, reports, commit):
    files = sorted(path for path in out.rglob("*") if path.is_file() and path.name != "manifest.txt")
    lines = [
        "# Manning-BPU hand-off manifest",
        f"commit {commit}",
        f"built {datetime.datetime.now().astimezone().isoformat(timespec='seconds')}",
        f"work {inputs.work}",
        f"top_variant {inputs.variant}",
        f"top_parasitics {inputs.parasitics['bpu']}",
        f"part_parasitics {inputs.parasitics['bpu_part']}",
    ]
    for level in LEVELS:
        lines.append(f"signoff {level} {reports[level].get('verdict')} {inputs.reports[level]}")
    lines.append("# sha256 bytes file")
    for path in files:
        lines.append(f"{sha256(path)} {path.stat().st_size} {path.relative_to(out)}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    return len(files)


def build(args):
    start = time.time()
    out = (ROOT / args.out).absolute()
    inputs = Inputs(args)
    problems = list(inputs.problems)
    missing = inputs.missing()
    for path in missing:
        say(f"handoff: missing input {path}")
    commit = git_describe()
    if commit is None:
        problems.append(f"git describe found no commit for {ROOT}")
    if missing or problems:
        print(f"FAIL handoff: {len(missing)} inputs missing" + "".join(f"\n  {problem}" for problem in problems))
        return 1

    # Check the layouts and views against sign-off's record
    reports = {}
    for level in LEVELS:
        found, reports[level] = check_signoff_record(inputs, level)
        problems += found
        say(f"handoff: {level}: sign-off record {'differs' if found else 'matches'} "
            f"({reports[level].get('verdict')}, {inputs.reports[level]})")

    # Start an empty folder, but empty only a folder that an earlier hand-off left
    if out.exists():
        if any(out.iterdir()) and not any((out / name).exists() for name in ("manifest.txt", "PROBLEMS.txt", "logs")):
            print(f"FAIL handoff: {out} holds other files; name an empty folder or an earlier hand-off")
            return 1
        shutil.rmtree(out)
    logs = out / "logs"
    for folder in ("gds", "lef", "lib", "verilog", "spef", "sdc", "logs"):
        (out / folder).mkdir(parents=True)

    # Copy the views that exist
    copy(inputs[("bpu", "gds")], out / "gds/bpu.gds")
    copy(inputs[("bpu_part", "gds")], out / "gds/bpu_part.gds")
    copy(inputs[("bpu_part", "lef")], out / "lef/bpu_part.lef")
    for corner, (view, _) in CORNERS.items():
        copy(inputs[("bpu_part", f"lib_{corner}")], out / f"lib/bpu_part_{view}.lib")
        for level in LEVELS:
            copy(inputs[(level, f"spef_{corner}")], out / f"spef/{level}_{corner}.spef")
    for name in SENSOR_VIEWS:
        kind = {"lef": "lef", "v": "verilog", "lib": "lib"}[name.rsplit(".", 1)[1]]
        copy(inputs[("sensor", name)], out / kind / name)
    if inputs[("bpu_part", "gds")] != inputs[("bpu_part", "gds_in_top")]:
        problems.append(f"the top reads the partition's GDS {inputs[('bpu_part', 'gds_in_top')]}, "
                        f"not {inputs[('bpu_part', 'gds')]}")
    say(f"handoff: copied layouts, partition views, parasitics and sensor views in {time.time() - start:.0f} s")

    # Write the new views, one session a corner or a mode
    plan = session_plan(inputs, out, logs)
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {name: pool.submit(run_session, name, environment, logs, args.timeout)
                   for name, (environment, _) in plan.items()}
        sessions = {name: future.result() for name, future in running.items()}
    for name, session in sessions.items():
        problems += [f"{name}: {problem}" for problem in session["problems"]]
        for path in plan[name][1]:
            if not path.is_file() or path.stat().st_size == 0:
                problems.append(f"{name}: {path} not written")
    for corner, (view, _) in CORNERS.items():
        used = logs / f"bpu_{view}_liberty.sdc"
        if not used.is_file() or "set_driving_cell" in used.read_text():
            problems.append(f"bpu_liberty_{corner}: the timing model's constraints carry a driving cell or were not written")

    # Finish each SDC and read it back in a fresh session
    references = {}
    for level in LEVELS:
        for mode in MODES:
            written = logs / f"{level}_{mode}.written.sdc"
            if written.is_file():
                finish_sdc(written, out / f"sdc/{level}_{mode}.sdc", level, mode)
                references[(level, mode)] = sessions[f"{level}_sdc_{mode}"]["references"]
    readbacks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {}
        for (level, mode) in references:
            netlist = out / f"verilog/{level}.v"
            if not netlist.is_file():
                continue
            sdc = out / f"sdc/{level}_{mode}.sdc"
            environment = readback_environment(level, netlist, sdc, logs / f"{level}_{mode}.readback.sdc", out)
            running[(level, mode)] = pool.submit(run_session, f"{level}_readback_{mode}", environment, logs,
                                                 args.timeout)
        readbacks = {key: future.result() for key, future in running.items()}
    for level in LEVELS:
        for mode in MODES:
            if (level, mode) not in readbacks:
                problems.append(f"{level} {mode}: no SDC read back")
                continue
            found = check_readback(readbacks[(level, mode)], out / f"sdc/{level}_{mode}.sdc",
                                   logs / f"{level}_{mode}.readback.sdc")
            problems += found
            say(f"handoff: sdc/{level}_{mode}.sdc " + ("read back alike" if not found else "failed its read-back"))

    # Check the views against each other
    for level in LEVELS:
        problems += check_ports(level, out)
    if (out / "lef/bpu.lef").is_file():
        _, _, layers = lef_facts(out / "lef/bpu.lef")
        say(f"handoff: lef/bpu.lef obstructs {' '.join(layers)}")
        if not layers:
            problems.append("lef/bpu.lef has no obstruction")
    spef_alike = all(len({sha256(out / f"spef/{level}_{corner}.spef") for corner in CORNERS}) == 1 for level in LEVELS)

    # Record the run
    if problems:
        (out / "PROBLEMS.txt").write_text("\n".join(problems) + "\n")
        for problem in problems[:40]:
            say(f"handoff: problem: {problem}")
        print(f"FAIL handoff: {len(problems)} problems in {time.time() - start:.0f} s, listed in {out / 'PROBLEMS.txt'}; "
              "no manifest written")
        return 1
    write_readme(out, inputs, reports, spef_alike, references)
    count = write_manifest(out, inputs, reports, commit)
    print(f"PASS handoff: {count} files in {out} in {time.time() - start:.0f} s")
    return 0


def selftest(args):
    # Append each bad case to a copy of the built partition SDC: the sourcing one must fail
    # the stand-alone check, the one naming a register that the netlist lacks the read-back.
    out = (ROOT / args.out).absolute()
    netlist = out / "verilog/bpu_part.v"
    good = out / "sdc/bpu_part_func.sdc"
    if not netlist.is_file() or not good.is_file():
        print(f"FAIL handoff selftest: no {netlist} or {good}; run the hand-off first")
        return 1
    logs = (ROOT / args.selftest_out).absolute()
    logs.mkdir(parents=True, exist_ok=True)
    caught = {}
    for case in (BAD_SOURCED, BAD_MISSING):
        bad = logs / case.name
        bad.write_text(good.read_text() + case.read_text())
        rewritten = logs / f"{case.stem}.readback.sdc"
        rewritten.unlink(missing_ok=True)
        found = standalone(bad)
        if case == BAD_MISSING:
            environment = readback_environment("bpu_part", netlist, bad, rewritten, out)
            session = run_session(f"selftest_{case.stem}", environment, logs, args.timeout)
            found = check_readback(session, bad, rewritten)
            found = found if session["done"] and same_constraints(bad, rewritten) else []
        for problem in found:
            say(f"handoff: selftest: {case.name}: {problem}")
        caught[case.name] = bool(found)

    if all(caught.values()):
        print(f"PASS handoff selftest: {len(caught)} bad SDC files caught")
        return 0
    print(f"FAIL handoff selftest: caught {caught} (a bad input was not caught)")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Build the hand-off views of bpu and bpu_part from the routed databases.")
    parser.add_argument("--work", default="build/flow_route", help="the routed flow's work folder")
    parser.add_argument("--top-variant", default="base", help="the top's flow variant that sign-off read")
    parser.add_argument("--top-config", default="signoff/bpu.toml", help="the top's sign-off configuration")
    parser.add_argument("--part-config", default="signoff/bpu_part.toml", help="the partition's sign-off configuration")
    parser.add_argument("--top-parasitics", default="build/signoff/bpu/parasitics")
    parser.add_argument("--part-parasitics", default="build/signoff/bpu_part/parasitics")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=SESSION_SECONDS, help="seconds per session")
    parser.add_argument("--selftest", action="store_true", help="read bad SDC files against a built OUT")
    parser.add_argument("--selftest-out", default="build/handoff_selftest")
    args = parser.parse_args()
    os.chdir(ROOT)
    if args.selftest:
        return selftest(args)
    return build(args)


if __name__ == "__main__":
    sys.exit(main())
