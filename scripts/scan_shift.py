#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
MACRO_MODELS = ["views/fakeram_256x64.v", "views/fakeram7_64x256.v", "views/droop_thermal_sensor.v"]
FAULTS = ROOT / "tests/cases/scan_faults.toml"

LEVELS = {
    "bpu_part": {"chains": 4, "sensor_chains": []},
    "bpu": {"chains": 20, "sensor_chains": [19]},
}
DEFAULT_FLOW = "build/flow_route"
BALANCE = 10.0

SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


class CheckError(Exception):
    """A failed check: category, chain (or None) and reason"""

    def __init__(self, category, chain, reason, cycle=None):
        super().__init__(reason)
        self.category = category
        self.chain = chain
        self.reason = reason
        self.cycle = cycle


def say(message):
    print(message, flush=True)


# Netlist reading

class Instance:
    def __init__(self, name, cell, pins, span):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.span = span


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.driver = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError("parse", None, f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value.rstrip()
        tokens.append((kind, value, match.start()))
    if position != len(text):
        raise CheckError("parse", None, f"{path}: unreadable text at the end")
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return None
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens, path, module):
        self.tokens = tokens
        self.path = path
        self.module = module
        self.index = 0

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise CheckError("parse", None, f"{self.path}: {message} near offset {offset}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            if self.peek() == "}":
                self.take("}")
                return bits
            while True:
                bits += self.expression()
                _, separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"expected ',' or '}}', found {separator!r}")
        if kind == "number":
            bits = constant_bits(value)
            if bits is None:
                self.fail(f"unsized constant {value!r}")
            return bits
        if kind not in ("name", "escaped"):
            self.fail(f"unexpected {value!r} in a connection")
        if self.peek() != "[":
            return self.module.bits(value)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def declaration(self, keyword):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            kind, name = self.take()
            if kind not in ("name", "escaped"):
                self.fail(f"expected a name in a declaration, found {name!r}")
            if bounds:
                self.module.ranges[name] = bounds
            if keyword != "wire":
                self.module.direction[name] = keyword
            _, separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"expected ',' or ';', found {separator!r}")

    def instance(self, cell):
        start = self.tokens[self.index - 1][2]
        kind, name = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected an instance name after {cell}")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            _, pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        end = self.tokens[self.index - 1][2] + 1
        if name in self.module.instances:
            self.fail(f"instance {name} appears twice")
        self.module.instances[name] = Instance(name, cell, pins, (start, end))

    def body(self):
        self.take("(")
        while self.peek() != ")":
            kind, name = self.take()
            self.module.ports.append(name)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                self.module.assigns += list(zip(left, right))
            elif kind in ("name", "escaped"):
                self.instance(word)
            else:
                self.fail(f"unexpected {word!r}")


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError("input", None, f"netlist {path} not found")
    text = path.read_text()
    tokens = tokenize(text, path)
    modules = []
    index = 0
    while index < len(tokens):
        if tokens[index][1] != "module":
            raise CheckError("parse", None, f"{path}: text outside a module at offset {tokens[index][2]}")
        module = Module(tokens[index + 1][1], path)
        parser = Parser(tokens, path, module)
        parser.index = index + 2
        parser.body()
        index = parser.index
        modules.append(module)
    if len(modules) != 1:
        raise CheckError("parse", None, f"{path}: {len(modules)} modules, expected one")
    return modules[0], text


# Cell library

def split_blocks(text, keyword):
    pattern = re.compile(rf"^{keyword}\s+(\w+).*?^end{keyword}\b", re.M | re.S)
    return {match.group(1): match.group(0) for match in pattern.finditer(text)}


def output_pins(text):
    pins = set()
    for match in re.finditer(r"\boutput\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;)]*)", text):
        for name in re.split(r"[\s,]+", match.group(1)):
            if re.fullmatch(r"[A-Za-z_]\w*", name) and name not in ("input", "output", "inout", "wire", "reg"):
                pins.add(name)
            elif name in ("input", "output", "inout"):
                break
    return pins


class Library:
    """Cell and macro models, with the output pins of each"""

    def __init__(self):
        self.modules = {}
        self.primitives = {}
        self.sequential_files = set()
        for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")):
            text = path.read_text()
            for name, block in split_blocks(text, "module").items():
                self.modules[name] = block
                if "_SEQ_" in path.name:
                    self.sequential_files.add(name)
            self.primitives.update(split_blocks(text, "primitive"))
        if not self.modules:
            raise CheckError("input", None, f"no cell models in {CELL_MODELS}")
        self.macros = {}
        for relative in MACRO_MODELS:
            path = ROOT / relative
            if not path.is_file():
                raise CheckError("input", None, f"macro model {path} not found")
            for name, block in split_blocks(path.read_text(), "module").items():
                self.macros[name] = output_pins(block)
        self.outputs = dict(self.macros)

    def base_name(self, cell):
        return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "_ASAP7_75t_R", cell)

    def cell_outputs(self, cell):
        if cell in self.outputs:
            return self.outputs[cell]
        base = self.base_name(cell)
        if base in self.modules:
            self.outputs[cell] = output_pins(self.modules[base])
            return self.outputs[cell]
        if PHYSICAL.match(cell):
            self.outputs[cell] = set()
            return self.outputs[cell]
        raise CheckError("input", None, f"no model for cell {cell}")

    def write_models(self, cells, path):
        # Give every sequential output 10 ps of clock-to-output delay. The models have none, and a
        # zero-delay clock tree then lets a flop behind more buffers take its neighbour's new bit.
        parts = ["`timescale 1ns/10ps", ""]
        parts += [re.sub(r"`(?:ifdef|else|endif|define)\b.*", "", block) for block in self.primitives.values()]
        for cell in sorted(cells):
            base = self.base_name(cell)
            if cell in self.macros:
                continue
            if base in self.modules:
                block = re.sub(rf"^module\s+{base}\b", f"module {cell}", self.modules[base])
                if base in self.sequential_files:
                    block = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", block, flags=re.M)
                parts.append(block)
            elif PHYSICAL.match(cell):
                parts.append(f"module {cell};\nendmodule")
            else:
                raise CheckError("input", None, f"no model for cell {cell}")
        path.write_text("\n\n".join(parts) + "\n")


# Chain tracing

def describe(source):
    if source[0] == "port":
        return f"input port {source[1]}"
    if source[0] == "assign":
        return f"an assign from {source[1]}"
    return f"{source[0].cell} {source[0].name} pin {source[1]}"


def build_drivers(module, library, submodules):
    module.driver = {}
    for name in module.ports:
        if module.direction.get(name) == "input":
            for bit in module.bits(name):
                module.driver[bit] = ("port", name)
    for left, right in module.assigns:
        if left in module.driver:
            raise CheckError("trace", None, f"{module.name}: {left} has two drivers, {describe(module.driver[left])} and an assign from {right}")
        module.driver[left] = ("assign", right)
    for instance in module.instances.values():
        if instance.cell in submodules:
            sub = submodules[instance.cell]
            outputs = {name for name in sub.ports if sub.direction.get(name) == "output"}
        else:
            outputs = library.cell_outputs(instance.cell)
        for pin, bits in instance.pins.items():
            if pin not in outputs:
                continue
            for position, bit in enumerate(bits):
                if bit.startswith("1'b"):
                    continue
                if bit in module.driver:
                    raise CheckError("trace", None, f"{module.name}: {bit} has two drivers, {describe(module.driver[bit])} and {instance.cell} {instance.name} pin {pin}")
                module.driver[bit] = (instance, pin, position)


class Stage:
    def __init__(self, name, cell, edge, clock):
        self.name = name
        self.cell = cell
        self.edge = edge
        self.clock = clock


def clock_source(module, bit, cache):
    """Port and inversion that drive a clock net, through buffers, inverters and gates"""
    if bit in cache:
        return cache[bit]
    inverted = False
    net = bit
    for _ in range(256):
        source = module.driver.get(net)
        if source is None:
            result = (None, f"undriven net {net}")
            break
        if source[0] == "port":
            result = (net, inverted)
            break
        if source[0] == "assign":
            net = source[1]
            if net.startswith("1'b"):
                result = (None, f"constant {net}")
                break
            continue
        instance = source[0]
        if BUFFER.match(instance.cell):
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.cell):
            net = instance.pins["A"][0]
            inverted = not inverted
        elif CLOCK_GATE.match(instance.cell):
            net = instance.pins["CLK"][0]
        else:
            result = (None, f"{instance.cell} {instance.name}")
            break
    else:
        result = (None, f"loop at {bit}")
    cache[bit] = result
    return result


def trace_back(module, out_bit, submodules, cache):
    """Stages from the input port bit that a scan output bit reaches, in shift order"""
    key = (module.name, out_bit)
    if key in cache["chains"]:
        return cache["chains"][key]
    stages = []
    inversions = 0
    partitions = []
    net = out_bit
    visited = set()
    while True:
        if net in visited:
            raise CheckError("trace", None, f"{module.name}: the path from {out_bit} loops at {net}")
        visited.add(net)
        if net.startswith("1'b"):
            raise CheckError("trace", None, f"{module.name}: the path from {out_bit} ends on constant {net}")
        source = module.driver.get(net)
        if source is None:
            raise CheckError("trace", None, f"{module.name}: the path from {out_bit} ends on undriven net {net}")
        if source[0] == "port":
            break
        if source[0] == "assign":
            net = source[1]
            continue
        instance, pin, position = source
        if SCAN_FLOP.match(instance.cell) and pin == "QN":
            edge = "fall" if SCAN_FLOP.match(instance.cell).group(1) == "L" else "rise"
            clock, clock_inverted = clock_source(module, instance.pins["CLK"][0], cache["clocks"][module.name])
            if clock is None:
                raise CheckError("trace", None, f"{module.name}: no clock port for {instance.name} ({clock_inverted})")
            if clock_inverted:
                edge = "rise" if edge == "fall" else "fall"
            stages.append(Stage(instance.name, instance.cell, edge, clock))
            if not instance.pins.get("SI"):
                raise CheckError("trace", None, f"{module.name}: {instance.name} has no SI connection")
            net = instance.pins["SI"][0]
        elif BUFFER.match(instance.cell):
            net = instance.pins["A"][0]
        elif INVERTER.match(instance.cell):
            net = instance.pins["A"][0]
            inversions += 1
        elif instance.cell in submodules:
            sub = submodules[instance.cell]
            sub_out = sub.bits(pin)[position]
            sub_stages, sub_inversions, sub_in, _ = trace_back(sub, sub_out, submodules, cache)
            in_name = re.fullmatch(r"(.+?)(?:\[\d+\])?", sub_in).group(1)
            in_position = sub.bits(in_name).index(sub_in)
            for stage in reversed(sub_stages):
                clock_pin = instance.pins.get(stage.clock)
                if not clock_pin:
                    raise CheckError("trace", None, f"{instance.name}: clock pin {stage.clock} unconnected")
                clock, clock_inverted = clock_source(module, clock_pin[0], cache["clocks"][module.name])
                if clock is None:
                    raise CheckError("trace", None, f"{module.name}: no clock port for {instance.name}/{stage.clock}")
                edge = stage.edge
                if clock_inverted:
                    edge = "rise" if edge == "fall" else "fall"
                stages.append(Stage(f"{instance.name}/{stage.name}", stage.cell, edge, clock))
            inversions += sub_inversions
            partitions.append((instance.name, sub_out, sub_in))
            net = instance.pins[in_name][in_position]
        else:
            raise CheckError("trace", None, f"{module.name}: the path from {out_bit} runs into {instance.cell} {instance.name} pin {pin}")
    stages.reverse()
    partitions.reverse()
    result = (stages, inversions, net, partitions)
    cache["chains"][key] = result
    return result


def check_balance(chains, limit):
    """Hold the longest chain of each clock within limit percent of its clock's mean"""
    for clock in sorted({entry["clock"] for entry in chains}):
        members = [entry for entry in chains if entry["clock"] == clock]
        mean = sum(entry["length"] for entry in members) / len(members)
        longest = max(members, key=lambda entry: entry["length"])
        excess = 100 * (longest["length"] / mean - 1)
        plural = "s" if len(members) > 1 else ""
        say(f"{clock}: {len(members)} chain{plural}, longest {longest['length']} (chain {longest['chain']}), "
            f"mean {mean:.1f}, {excess:.1f}% above the mean (limit {limit:g}%)")
        if excess > limit:
            raise CheckError("balance", longest["chain"],
                             f"chain {longest['chain']} on {clock} holds {longest['length']} flops, "
                             f"{excess:.1f}% above the mean of {mean:.1f}")


def flops_of(module, submodules, prefix=""):
    names = []
    for instance in module.instances.values():
        if instance.cell in submodules:
            names += flops_of(submodules[instance.cell], submodules, f"{prefix}{instance.name}/")
        elif SEQUENTIAL.match(instance.cell):
            names.append(prefix + instance.name)
    return names


def trace_level(level, top, submodules, library):
    for module in [top, *submodules.values()]:
        build_drivers(module, library, submodules)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if port not in top.direction:
            raise CheckError("trace", None, f"{top.name} has no port {port}")
    count = len(top.bits("scan_in"))
    if count != len(top.bits("scan_out")) or count != LEVELS[level]["chains"]:
        raise CheckError("trace", None, f"{top.name} has {count} scan inputs and {len(top.bits('scan_out'))} outputs, expected {LEVELS[level]['chains']}")

    # trace every chain from its output
    cache = {"chains": {}, "clocks": {module.name: {} for module in [top, *submodules.values()]}}
    chains = []
    for chain in range(count):
        try:
            stages, inversions, start, partitions = trace_back(top, f"scan_out[{chain}]", submodules, cache)
        except CheckError as error:
            error.chain = chain
            raise
        if start != f"scan_in[{chain}]":
            raise CheckError("trace", chain, f"scan_out[{chain}] traces back to {start}, not scan_in[{chain}]")
        if not stages:
            raise CheckError("trace", chain, f"scan_out[{chain}] has no flop on its path")
        clocks = sorted({stage.clock for stage in stages})
        falling = sum(1 for stage in stages if stage.edge == "fall")
        if any(stage.edge == "fall" for stage in stages[falling:]):
            first = next(index for index, stage in enumerate(stages) if stage.edge == "rise")
            raise CheckError("trace", chain, f"a falling-edge flop follows the rising-edge flop {stages[first].name} at position {first}")
        if len(clocks) != 1:
            raise CheckError("trace", chain, f"chain mixes clocks {', '.join(clocks)}")
        expected_clock = "sensor_clk" if chain in LEVELS[level]["sensor_chains"] else "clk"
        if clocks[0] != expected_clock:
            raise CheckError("trace", chain, f"chain runs on {clocks[0]}, expected {expected_clock}")
        if level == "bpu" and chain < 16:
            expected = (f"u_part{chain // 4}", f"scan_out[{chain % 4}]", f"scan_in[{chain % 4}]")
            if [(name, out_bit, in_bit) for name, out_bit, in_bit in partitions] != [expected]:
                seen = ", ".join(f"{name} {in_bit} to {out_bit}" for name, out_bit, in_bit in partitions) or "no partition"
                raise CheckError("trace", chain, f"chain should run through {expected[0]} {expected[2]} to {expected[1]}, runs through {seen}")
        if level == "bpu" and chain >= 16 and partitions:
            raise CheckError("trace", chain, f"chain runs through {partitions[0][0]}")
        inside = [index for index, stage in enumerate(stages) if "/" in stage.name]
        if inside and inside[-1] - inside[0] + 1 != len(inside):
            raise CheckError("trace", chain, f"top flops stand between flops of {partitions[0][0]}")
        if inside:
            parts = [f"{inside[0]} top", f"{len(inside)} {partitions[0][0]}", f"{len(stages) - inside[-1] - 1} top"]
            composition = " + ".join(part for part in parts if not part.startswith("0 "))
        else:
            composition = f"{len(stages)} top"
        chains.append({
            "chain": chain,
            "stages": stages,
            "length": len(stages),
            "clock": clocks[0],
            "falling": falling,
            "invert": (len(stages) + inversions) % 2,
            "inverters": inversions,
            "partition": partitions[0][0] if partitions else "",
            "composition": composition,
        })

    # find flops on no chain or on two
    seen = {}
    for entry in chains:
        for stage in entry["stages"]:
            seen.setdefault(stage.name, []).append(entry["chain"])
    flops = flops_of(top, submodules)
    missing = [name for name in flops if name not in seen]
    repeated = [name for name, on in seen.items() if len(on) > 1]
    if missing:
        raise CheckError("trace", None, f"{len(missing)} of {len(flops)} flops lie on no chain (first {missing[0]})")
    if repeated:
        raise CheckError("trace", seen[repeated[0]][0], f"{len(repeated)} flops lie on more than one chain (first {repeated[0]})")
    return chains, len(flops)


# Bench

BENCH = """\
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int RESET_CYCLE = {reset_cycle};

  logic clk = 1'b0;
  logic sensor_clk = 1'b0;
  logic rst_n = 1'b1;
  logic sensor_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit on_sensor [CHAINS];
  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int first_mismatch [CHAINS];
  bit [31:0] state [CHAINS];
  int seed = 1;

{instance}

  function automatic bit [31:0] next_state(bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Shift one clock's chains. Inputs change after the falling edge and outputs are read
  // just before the rising edge, so a falling-edge flop at the head of a chain counts
  // one cycle like every other flop.
  task automatic shift(input bit sensor);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (sensor) sensor_clk = 1'b1; else clk = 1'b1;
      #5;
      if (sensor) sensor_clk = 1'b0; else clk = 1'b0;
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (on_sensor[c] == sensor) begin
          state[c] = next_state(state[c]);
          sent[c][cycle] = state[c][7];
          scan_in[c] = state[c][7];
        end
      end
      if (cycle == RESET_CYCLE) begin
        if (sensor) sensor_rst_n = 1'b0; else rst_n = 1'b0;
        $display("cycle %0d: %s asserted", cycle, sensor ? "sensor_rst_n" : "rst_n");
      end
      #3;
      for (int c = 0; c < CHAINS; c++) begin
        if (on_sensor[c] == sensor && cycle >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (sent[c][cycle - length[c]] ^ invert[c]) && first_mismatch[c] < 0) begin
            first_mismatch[c] = cycle;
            $display("MISMATCH chain %0d cycle %0d got %b expected %b", c, cycle, scan_out[c],
                     sent[c][cycle - length[c]] ^ invert[c]);
          end
        end
      end
      if (!sensor && cycle % 500 == 0) $display("cycle %0d of %0d", cycle, CYCLES);
      #1;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
{chain_table}
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 * (c + 1) ^ seed;
      first_mismatch[c] = -1;
      compared[c] = 0;
    end
    fork
      shift(1'b0);
      begin
        #3;
        shift(1'b1);
      end
    join
    for (int c = 0; c < CHAINS; c++)
      $display("CHAIN %0d compared %0d first_mismatch %0d", c, compared[c], first_mismatch[c]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""


def bench_text(top, chains, cycles, reset_cycle):
    driven = {"clk": "clk", "sensor_clk": "sensor_clk", "rst_n": "rst_n", "sensor_rst_n": "sensor_rst_n",
              "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name in top.ports:
        if name in driven:
            connections.append(f"    .{name}({driven[name]})")
        elif top.direction.get(name) == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    instance = f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );"
    table = "\n".join(
        f"    length[{entry['chain']}] = {entry['length']}; invert[{entry['chain']}] = 1'b{entry['invert']}; "
        f"on_sensor[{entry['chain']}] = 1'b{int(entry['clock'] == 'sensor_clk')};"
        for entry in chains)
    return BENCH.format(
        chains=len(chains), cycles=cycles, reset_cycle=reset_cycle,
        chain_table=table, instance=instance)


def run_logged(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError("simulation", None, f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError("simulation", None, f"{command[0]} not found")
    return result.returncode


def simulate(args, work, top, submodules, netlists, library, chains):
    cells = set()
    for module in [top, *submodules.values()]:
        cells |= {instance.cell for instance in module.instances.values() if instance.cell not in submodules}
    macros = cells & set(library.macros)
    standard = [name for name in cells - macros if not PHYSICAL.match(name)]
    say(f"cells: {len(standard)} kinds from {CELL_MODELS}, macros {', '.join(sorted(macros)) or 'none'}")
    models = work / "cells.v"
    library.write_models(cells, models)

    # write the bench
    longest = max(entry["length"] for entry in chains)
    half = longest + args.extra
    cycles = 2 * half
    bench = work / "scan_shift_tb.sv"
    bench.write_text(bench_text(top, chains, cycles, half))
    say(f"bench: {bench.relative_to(ROOT)}, {cycles} cycles, resets released for {half} and held for {half}")

    # build and run
    sources = [str(bench), str(models)] + [str(ROOT / path) for path in MACRO_MODELS] + [str(path) for path in netlists]
    start = time.time()
    if args.simulator == "verilator":
        objects = work / "obj"
        if objects.exists():
            shutil.rmtree(objects)
        # Keep the partition one module so that its four copies share their code, and compile
        # without optimization: the build takes far longer than the run.
        config = work / "scan_shift.vlt"
        config.write_text("`verilator_config\n" + "".join(f'no_inline -module "{name}"\n' for name in submodules))
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                   "--top-module", "scan_shift_tb", "--Mdir", str(objects), "-j", str(args.threads),
                   "--threads", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "-o", "scan_shift_sim", str(config), *sources]
        say(f"verilator: building with {args.threads} jobs (log {(work / 'build.log').relative_to(ROOT)})")
        if run_logged(command, work / "build.log", args.timeout) != 0:
            raise CheckError("simulation", None, f"verilator build failed (log {work / 'build.log'})")
        say(f"verilator: built in {time.time() - start:.0f} s")
        run = [str(objects / "scan_shift_sim"), f"+seed={args.seed}"]
    else:
        image = work / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", *sources]
        say(f"iverilog: compiling (log {(work / 'build.log').relative_to(ROOT)})")
        if run_logged(command, work / "build.log", args.timeout) != 0:
            raise CheckError("simulation", None, f"iverilog failed (log {work / 'build.log'})")
        say(f"iverilog: compiled in {time.time() - start:.0f} s")
        run = ["vvp", "-n", str(image), f"+seed={args.seed}"]

    start = time.time()
    log = work / "sim.log"
    say(f"simulation: {' '.join(run)} (log {log.relative_to(ROOT)})")
    status = run_logged(run, log, args.timeout)
    say(f"simulation: finished in {time.time() - start:.0f} s, exit {status}")
    return read_results(log, status, chains, cycles)


def read_results(log, status, chains, cycles):
    text = log.read_text()
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) compared (\d+) first_mismatch (-?\d+)$", text, re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    mismatches = {int(m.group(1)): m.group(0) for m in re.finditer(r"^MISMATCH chain (\d+) cycle (\d+) .*$", text, re.M)}
    if "SCAN DONE" not in text or status != 0:
        raise CheckError("simulation", None, f"the simulation did not finish (exit {status}, log {log})")
    failures = []
    for entry in chains:
        chain = entry["chain"]
        if chain not in results:
            raise CheckError("simulation", chain, f"no result for chain {chain} (log {log})")
        compared, first = results[chain]
        if compared != cycles - entry["length"]:
            raise CheckError("simulation", chain, f"chain {chain} compared {compared} cycles, expected {cycles - entry['length']}")
        entry["compared"] = compared
        if first >= 0:
            failures.append((first, chain))
    if failures:
        cycle, chain = min(failures)
        entry = chains[chain]
        polarity = "inverted" if entry["invert"] else "not inverted"
        raise CheckError("simulation", chain,
                         f"{mismatches.get(chain, 'mismatch')}; scan_out[{chain}] is not scan_in[{chain}] delayed by "
                         f"{entry['length']} cycles, {polarity}; {len(failures)} of {len(chains)} chains differ",
                         cycle=cycle)


# Top netlist from a database

def write_from_odb(odb, output, log):
    script = output.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {output}\nexit\n")
    say(f"openroad: writing {output.relative_to(ROOT)} from {odb}")
    if run_logged(["openroad", "-no_init", "-exit", str(script)], log, 1200) != 0 or not output.is_file():
        raise CheckError("input", None, f"openroad could not write {output} (log {log})")


# Check

def check(args, work, part_path, top_path, library):
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    say(f"reading {part_path}")
    part, _ = read_netlist(part_path)
    if part.name != "bpu_part":
        raise CheckError("input", None, f"{part_path} holds {part.name}, not bpu_part")
    netlists = [part_path]
    if args.level == "bpu":
        say(f"reading {top_path}")
        top, _ = read_netlist(top_path)
        if top.name != "bpu":
            raise CheckError("input", None, f"{top_path} holds {top.name}, not bpu")
        submodules = {"bpu_part": part}
        netlists.append(top_path)
    else:
        top, submodules = part, {}
    say(f"read in {time.time() - start:.0f} s: {sum(len(m.instances) for m in [top, *submodules.values()])} instances")

    # trace and list the chains
    chains, flops = trace_level(args.level, top, submodules, library)
    say(f"{'chain':>5} {'length':>6} {'clock':>10} {'falling':>7} {'inverting':>9}  flops in shift order")
    for entry in chains:
        say(f"{entry['chain']:>5} {entry['length']:>6} {entry['clock']:>10} {entry['falling']:>7} "
            f"{'yes' if entry['invert'] else 'no':>9}  {entry['composition']}")
    say(f"all {flops} flops lie on exactly one chain")
    check_balance(chains, args.balance)

    # shift through every chain
    simulate(args, work, top, submodules, netlists, library, chains)
    lengths = [entry["length"] for entry in chains]
    say(f"every chain matched for {min(e['compared'] for e in chains)} cycles or more")
    return f"{len(chains)} chains, lengths {min(lengths)}..{max(lengths)}"


def apply_fault(fault, level, part_path, top_path, library, folder):
    """Write a copy of the netlists with one fault; return the copies' paths"""
    part, part_text = read_netlist(part_path)
    texts = {"bpu_part": [part, part_text, part_path]}
    submodules = {}
    top = part
    if level == "bpu":
        top, top_text = read_netlist(top_path)
        texts["bpu"] = [top, top_text, top_path]
        submodules = {"bpu_part": part}
    chains, _ = trace_level(level, top, submodules, library)

    chain = fault["chain"][level]
    stages = chains[chain]["stages"]
    picks = [stages[int(position * (len(stages) - 1))] for position in fault["positions"]]
    edits = []
    for stage in picks:
        owner = "bpu_part" if "/" in stage.name or level == "bpu_part" else "bpu"
        edits.append((owner, texts[owner][0].instances[stage.name.split("/")[-1]]))

    replacements = {}
    if fault["kind"] == "tie_scan_enable":
        for owner, instance in edits:
            replacements.setdefault(owner, []).append((instance, re.compile(r"\.SE\([^()]*\)"), ".SE(1'b0)"))
    elif fault["kind"] == "open_scan_input":
        for owner, instance in edits:
            replacements.setdefault(owner, []).append((instance, re.compile(r"\.SI\([^()]*\)"), ".SI(1'b0)"))
    elif fault["kind"] == "swap_scan_inputs":
        (first_owner, first), (second_owner, second) = edits
        if first_owner != second_owner:
            raise CheckError("selftest", chain, "the two flops of a swap must be in one netlist")
        first_si = re.search(r"\.SI\([^()]*\)", texts[first_owner][1][first.span[0]:first.span[1]]).group(0)
        second_si = re.search(r"\.SI\([^()]*\)", texts[second_owner][1][second.span[0]:second.span[1]]).group(0)
        replacements.setdefault(first_owner, []).append((first, re.compile(re.escape(first_si)), second_si))
        replacements.setdefault(second_owner, []).append((second, re.compile(re.escape(second_si)), first_si))
    elif fault["kind"] == "move_flops":
        # Take the run of flops between the two positions out of its chain and put it in front
        # of the first flop of to_chain.
        (owner, first), (last_owner, last) = edits
        target = chains[fault["to_chain"][level]]["stages"]
        after_index = stages.index(picks[1]) + 1
        if last_owner != owner or after_index >= len(stages) or "/" in target[0].name or "/" in stages[after_index].name:
            raise CheckError("selftest", chain, "the moved run, the flop after it and to_chain's first flop must lie in the level's own netlist")
        head = texts[owner][0].instances[target[0].name]
        after = texts[owner][0].instances[stages[after_index].name]

        def pin_text(instance, pin):
            return re.search(rf"\.{pin}\([^()]*\)", texts[owner][1][instance.span[0]:instance.span[1]]).group(0)
        run_input = pin_text(first, "SI")
        head_input = pin_text(head, "SI")
        run_output = ".SI" + pin_text(last, "QN")[3:]
        for instance, old, new in ((after, pin_text(after, "SI"), run_input), (first, run_input, head_input),
                                   (head, head_input, run_output)):
            replacements.setdefault(owner, []).append((instance, re.compile(re.escape(old)), new))
    else:
        raise CheckError("selftest", None, f"unknown fault kind {fault['kind']}")

    paths = {}
    folder.mkdir(parents=True, exist_ok=True)
    for owner, (module, text, path) in texts.items():
        for instance, pattern, value in sorted(replacements.get(owner, []), key=lambda item: -item[0].span[0]):
            start, end = instance.span
            changed, count = pattern.subn(lambda _: value, text[start:end], count=1)
            if count != 1:
                raise CheckError("selftest", chain, f"could not edit {instance.name}")
            text = text[:start] + changed + text[end:]
        paths[owner] = folder / f"{owner}.v"
        paths[owner].write_text(text)
    names = ", ".join(stage.name for stage in picks)
    say(f"fault {fault['name']}: {fault['kind']} on chain {chain} at {names}")
    return paths["bpu_part"], paths.get("bpu"), chain


def selftest(args, part_path, top_path, library):
    if not FAULTS.is_file():
        raise CheckError("input", None, f"{FAULTS} not found")
    faults = [fault for fault in tomllib.loads(FAULTS.read_text())["fault"] if args.level in fault["chain"]]
    if not faults:
        raise CheckError("selftest", None, f"no fault in {FAULTS} for {args.level}")
    caught = []
    for fault in faults:
        folder = ROOT / args.work / "selftest" / args.level / fault["name"]
        bad_part, bad_top, chain = apply_fault(fault, args.level, part_path, top_path, library, folder)
        say(f"== running the check on {folder.relative_to(ROOT)}")
        try:
            figure = check(args, folder, bad_part, bad_top, library)
        except CheckError as error:
            say(f"== the check failed: {error.category}, chain {error.chain}: {error.reason}")
            if error.category != fault["expect"]:
                raise CheckError("selftest", chain, f"fault {fault['name']} failed as {error.category}, expected {fault['expect']}")
            if fault["expect"] in ("simulation", "balance") and error.chain is None:
                raise CheckError("selftest", chain, f"fault {fault['name']} failed without naming a chain")
            caught.append(fault["name"])
            continue
        raise CheckError("selftest", chain, f"fault {fault['name']} passed the check ({figure})")
    return f"{len(caught)} faults caught ({', '.join(caught)})"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--flow", default=DEFAULT_FLOW,
                        help=f"flow folder whose results/asap7/DESIGN/VARIANT/6_final.v are read (default {DEFAULT_FLOW})")
    parser.add_argument("--variant", default="base", help="the top's flow variant (default base)")
    parser.add_argument("--part-netlist", help="partition netlist, in place of the flow folder's")
    parser.add_argument("--top-netlist", help="top netlist for bpu, in place of the flow folder's")
    parser.add_argument("--top-odb", help="write the top netlist from this database first, with openroad")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=2, help="build jobs for verilator")
    parser.add_argument("--balance", type=float, default=BALANCE,
                        help=f"percent by which a clock's longest chain may exceed its mean (default {BALANCE:g})")
    parser.add_argument("--extra", type=int, default=200, help="cycles beyond the longest chain in each reset phase")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--selftest", action="store_true", help="run the faults of tests/cases/scan_faults.toml")
    args = parser.parse_args()

    name = f"scan_shift{' selftest' if args.selftest else ''} {args.level}"
    start = time.time()
    try:
        results = ROOT / args.flow / "results/asap7"
        part_path = ROOT / args.part_netlist if args.part_netlist else results / "bpu_part/base/6_final.v"
        top_path = ROOT / args.top_netlist if args.top_netlist else results / f"bpu/{args.variant}/6_final.v"
        work = ROOT / args.work / args.level
        if args.top_odb:
            if args.level != "bpu":
                raise CheckError("input", None, "--top-odb applies to bpu only")
            work.mkdir(parents=True, exist_ok=True)
            top_path = ROOT / args.work / "bpu_placed.v"
            write_from_odb(ROOT / args.top_odb, top_path, work / "write_verilog.log")
        library = Library()
        if args.selftest:
            figure = selftest(args, part_path, top_path, library)
        else:
            figure = check(args, work, part_path, top_path, library)
    except CheckError as error:
        where = f"chain {error.chain}" if error.chain is not None else error.category
        if error.cycle is not None:
            where += f" at cycle {error.cycle}"
        say(f"time: {time.time() - start:.0f} s")
        say(f"FAIL {name}: {where} ({error.reason})")
        return 1
    except Exception as error:
        say(f"FAIL {name}: crash ({type(error).__name__}: {error})")
        raise
    say(f"time: {time.time() - start:.0f} s")
    say(f"PASS {name}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
