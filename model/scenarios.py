# Bench traffic for the reference model

import random
from collections import deque

from bpu_model import (BpuModel, Indices, fold_all, HISTORY_MASK, PC_MASK, CONFIG_SENSOR, CONFIG_THETA, CONFIG_MODE,
                       path_bits, shift_history, repair_history, rewind_history, meta_byte)

STIM_FIELDS = (
    ("mark", 4), ("rst_n", 1), ("sensor_rst_n", 1),
    ("req_valid", 1), ("req_rewind", 1), ("req_rewind_count", 3), ("req_pc", 43),
    ("upd_valid", 1), ("upd_repair", 1), ("upd_config", 1), ("upd_branch", 8), ("upd_taken", 8),
    ("upd_pc", 43), ("upd_meta", 64), ("upd_history", 512),
)
STIM_BITS = sum(width for _, width in STIM_FIELDS)
EXPECT_FIELDS = (
    ("check_ready", 1), ("check_pred", 1), ("req_ready", 1), ("upd_ready", 1),
    ("pred_valid", 1), ("pred_taken", 8), ("pred_meta", 64),
)
MINIMUM_RESET = 48


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), "%s does not fit %d bits" % (name, width)
        word = (word << width) | value
    return word


class Program:
    """A small program of fetch blocks whose branches the predictor can learn."""

    KINDS = ("biased_taken", "biased_not", "alternate", "correlated", "always", "never", "pattern")

    def __init__(self, rng, blocks=40):
        self.rng = rng
        self.blocks = []
        regions = [rng.getrandbits(43) & ~0x3FF for _ in range(3)]
        offset = 0
        branch_id = 0
        for i in range(blocks):
            region = regions[i * len(regions) // blocks]
            offset += 1 + (rng.random() < 0.2)
            pc = (region + offset) & PC_MASK
            slots = sorted(rng.sample(range(8), rng.choice((1, 1, 2, 2, 3))))
            branches = []
            for j, slot in enumerate(slots):
                last = j == len(slots) - 1
                if last and rng.random() < 0.3 and i > 2:
                    kind = ("loop", rng.choice((3, 4, 6, 9, 12)))
                    target = max(0, i - rng.choice((0, 1, 2)))
                else:
                    kind = (rng.choice(self.KINDS), None)
                    target = (i + rng.choice((2, 3, 4))) % blocks
                branches.append([slot, kind, target, branch_id])
                branch_id += 1
            self.blocks.append((pc, branches))
        # close the outer loop
        pc, branches = self.blocks[-1]
        branches[-1][1] = ("always", None)
        branches[-1][2] = 0
        self.branch_count = branch_id
        self.last = [0] * branch_id
        self.loop_count = [0] * branch_id
        self.pattern = [rng.getrandbits(5) | 0x20 for _ in range(branch_id)]
        self.pattern_step = [0] * branch_id
        self.partner = [(rng.randrange(branch_id), rng.randrange(branch_id)) for _ in range(branch_id)]
        self.current = 0
        self.trace = []

    def _outcome(self, kind, argument, ident):
        rng = self.rng
        if kind == "loop":
            self.loop_count[ident] += 1
            if self.loop_count[ident] >= argument:
                self.loop_count[ident] = 0
                return 0
            return 1
        if kind == "biased_taken":
            return int(rng.random() < 0.93)
        if kind == "biased_not":
            return int(rng.random() < 0.07)
        if kind == "alternate":
            return 1 - self.last[ident]
        if kind == "correlated":
            a, b = self.partner[ident]
            return self.last[a] ^ self.last[b]
        if kind == "pattern":
            step = self.pattern_step[ident]
            self.pattern_step[ident] = (step + 1) % 6
            return (self.pattern[ident] >> step) & 1
        return 1 if kind == "always" else 0

    def _run_block(self):
        pc, branches = self.blocks[self.current]
        branch = 0
        taken = 0
        following = (self.current + 1) % len(self.blocks)
        for slot, (kind, argument), target, ident in branches:
            outcome = self._outcome(kind, argument, ident)
            self.last[ident] = outcome
            branch |= 1 << slot
            if outcome:
                taken |= 1 << slot
                following = target
                break
        self.trace.append((pc, branch, taken))
        self.current = following

    def block(self, index):
        while len(self.trace) <= index:
            self._run_block()
        return self.trace[index]


class Flight:
    __slots__ = ("seq", "pc", "checkpoint", "branch", "taken", "edge", "meta", "pred", "squashed")

    def __init__(self, seq, pc, checkpoint, branch, taken, edge):
        self.seq = seq
        self.pc = pc
        self.checkpoint = checkpoint
        self.branch = branch
        self.taken = taken
        self.edge = edge
        self.meta = None
        self.pred = None
        self.squashed = False


class Window:
    def __init__(self):
        self.cycles = 0
        self.requests = 0
        self.new_updates = 0
        self.refused = 0
        self.accepted = 0
        self.first = None
        self.last = None


class Harness:
    """Front-end and back-end agents driving the model in a closed loop."""

    def __init__(self, name, seed, blocks=40, retire_window=24):
        self.name = name
        self.rng = random.Random(seed)
        self.program = Program(random.Random(seed * 7919 + 1), blocks)
        self.model = BpuModel()
        self.stim = []
        self.expect = []
        self.cycle = 0
        self.rst_n = 0
        self.sensor_rst_n = 0
        self.retire_window = retire_window
        self.history = 0
        self.pointer = 0
        self.flights = deque()
        self.by_edge = {}
        self.recent = deque(maxlen=16)
        self.held_request = None
        self.held_update = None
        self.previous_update = None
        self.repair_state = None
        self.reset_window = True
        self.windows = {}
        self.notes = []
        self.note_cycles = []
        self.predictions = 0
        self.branches = 0
        self.correct = 0
        self.lost = 0
        self.max_repair_wait = 0
        self.repair_wait = 0
        self.accepted_requests = 0
        self.accepted_updates = 0
        self.repairs = 0
        self.rewinds = 0
        self.configs = 0
        self.last_request_accept = None
        self.last_update_accept = None
        self.throttle_cycles = 0
        self.age_throttle_cycles = 0
        self.min_avail = 8
        self.max_age = 0
        self.refused_requests = 0
        self.events = []
        self.request_edges = []
        self.meetings = {}

        # edge 0 with every input at 0
        self.model.clock({})

    # pins
    def set_pins(self, rst_n=None, sensor_rst_n=None):
        if rst_n is not None:
            if rst_n and not self.rst_n:
                self._clear_agents()
            if not rst_n and self.rst_n:
                self.reset_window = True
            self.rst_n = rst_n
        if sensor_rst_n is not None:
            self.sensor_rst_n = sensor_rst_n

    def _clear_agents(self):
        self.history = 0
        for flight in self.flights:
            flight.squashed = True
        self.flights.clear()
        self.by_edge.clear()
        self.recent.clear()
        self.repair_state = None
        self.reset_window = False

    def outputs(self):
        return self.model.outputs()

    # transfers
    def _make_request(self, intent):
        if intent == "next":
            pc, branch, taken = self.program.block(self.pointer)
            return {"kind": "trace", "seq": self.pointer, "pc": pc, "branch": branch, "taken": taken}
        if "rewind" in intent:
            return {"kind": "rewind", "count": intent["rewind"]}
        return {"kind": "custom", "seq": None, "pc": intent["pc"] & PC_MASK,
                "branch": intent.get("branch", 0), "taken": intent.get("taken", 0)}

    def oldest_predicted(self):
        while (len(self.flights) > self.retire_window and self.flights[0].meta is not None):
            self.flights.popleft()
        if self.flights and self.flights[0].meta is not None:
            return self.flights[0]
        return None

    def _make_update(self, intent):
        if intent in ("oldest", "repair"):
            flight = self.oldest_predicted()
            if flight is None:
                return None
            self.flights.popleft()
            return {"upd_repair": int(intent == "repair"), "upd_config": 0, "upd_branch": flight.branch,
                    "upd_taken": flight.taken, "upd_pc": flight.pc, "upd_meta": flight.meta,
                    "upd_history": flight.checkpoint, "flight": flight}
        if "config" in intent:
            return {"upd_repair": intent.get("repair", 0), "upd_config": 1, "upd_pc": intent["config"],
                    "upd_history": intent["data"], "upd_branch": 0, "upd_taken": 0, "upd_meta": 0,
                    "flight": None}
        update = {"upd_repair": 0, "upd_config": 0, "upd_branch": 0, "upd_taken": 0, "upd_pc": 0,
                  "upd_meta": 0, "upd_history": 0, "flight": None}
        update.update(intent)
        return update

    def step(self, request=None, update=None, violate=False, mark=0):
        """Run one cycle. request: None, 'next', {'pc':...} or {'rewind': K}.
        update: None, 'oldest', 'repair', {'config': address, 'data': value} or explicit fields."""
        out = self.model.outputs()
        cycle = self.cycle
        self._observe(out, cycle)

        # back end
        if self.held_update is None and update is not None and out["check_ready"]:
            self.held_update = self._make_update(update)
        offer_update = self.held_update
        repair_now = bool(offer_update and offer_update["upd_repair"] and not offer_update["upd_config"])
        if repair_now:
            self.repair_state = "offered"
            self.repair_wait += 1
        elif self.repair_state == "accepted" and out["req_ready"]:
            self.repair_state = None

        # front end
        if self.repair_state is not None and not violate:
            self.held_request = None
            offer_request = None
        else:
            if self.held_request is None and request is not None and out["check_ready"]:
                self.held_request = self._make_request(request)
            offer_request = self.held_request

        # inputs of this cycle
        inputs = {"mark": mark, "rst_n": self.rst_n, "sensor_rst_n": self.sensor_rst_n}
        if offer_request is not None:
            inputs["req_valid"] = 1
            if offer_request["kind"] == "rewind":
                inputs["req_rewind"] = 1
                inputs["req_rewind_count"] = offer_request["count"]
            else:
                inputs["req_pc"] = offer_request["pc"]
        if offer_update is not None:
            inputs["upd_valid"] = 1
            for name in ("upd_repair", "upd_config", "upd_branch", "upd_taken", "upd_pc", "upd_meta"):
                inputs[name] = offer_update[name]
            inputs["upd_history"] = offer_update["upd_history"] & HISTORY_MASK
        self._count(mark, inputs, out)
        self.stim.append(pack(STIM_FIELDS, inputs))
        self.expect.append(pack(EXPECT_FIELDS, out))
        self.model.clock(inputs)
        self._monitor(inputs, out, cycle)
        self._accept(inputs, out, cycle + 1)
        self.previous_update = offer_update
        self.cycle += 1
        return out

    def _count(self, mark, inputs, out):
        if not mark:
            return
        window = self.windows.setdefault(mark, Window())
        window.cycles += 1
        if window.first is None:
            window.first = self.cycle
        window.last = self.cycle
        window.requests += inputs.get("req_valid", 0)
        if inputs.get("upd_valid", 0):
            if self.held_update is not self.previous_update:
                window.new_updates += 1
            if not out["upd_ready"]:
                window.refused += 1
        if inputs.get("req_valid", 0) and out["req_ready"]:
            window.accepted += 1

    def _monitor(self, inputs, out, cycle):
        model = self.model
        if model.known and model.core_reset() == 0:
            if model.throttle():
                self.throttle_cycles += 1
            if any(g >= 24 for g in model.age):
                self.age_throttle_cycles += 1
            self.min_avail = min(self.min_avail, min(model.avail))
            self.max_age = max(self.max_age, max(model.age))
        if inputs.get("req_valid", 0) and not out["req_ready"]:
            self.refused_requests += 1
        for event in model.events:
            self.events.append((cycle,) + event)

    def _observe(self, out, cycle):
        if out["check_pred"] and out["pred_valid"]:
            flight = self.by_edge.pop(cycle - 4, None)
            assert flight is not None or self.reset_window, \
                "%s: prediction in cycle %d without a request" % (self.name, cycle)
            if flight is not None:
                flight.meta = out["pred_meta"]
                flight.pred = out["pred_taken"]
                if not flight.squashed and flight.seq is not None:
                    self.predictions += 1
                    for s in range(8):
                        if flight.branch >> s & 1:
                            self.branches += 1
                            self.correct += int((flight.pred >> s & 1) == (flight.taken >> s & 1))
        for edge in [e for e in self.by_edge if e < cycle - 4]:
            flight = self.by_edge.pop(edge)
            assert self.reset_window, "%s: request of edge %d got no prediction" % (self.name, edge)
            self.lost += 1
            if flight in self.flights:
                self.flights.remove(flight)

    def _squash(self, flights):
        for flight in flights:
            flight.squashed = True
            if flight in self.flights:
                self.flights.remove(flight)
        seqs = [f.seq for f in flights if f.seq is not None]
        if seqs:
            self.pointer = min(seqs)

    def _accept(self, inputs, out, edge):
        request = self.held_request if inputs.get("req_valid", 0) else None
        update = self.held_update if inputs.get("upd_valid", 0) else None
        request_accepted = request is not None and out["req_ready"]
        update_accepted = update is not None and out["upd_ready"]
        repair_accepted = update_accepted and update["upd_repair"] and not update["upd_config"]

        # request port
        if request_accepted:
            self.held_request = None
            if request["kind"] != "rewind":
                lookup = self.model.last_lookup()
                assert lookup is not None and lookup.edge == edge
                assert lookup.history == self.history & HISTORY_MASK, \
                    "%s: front-end history differs from the model at edge %d" % (self.name, edge)
                flight = Flight(request["seq"], request["pc"], self.history & HISTORY_MASK,
                                request["branch"], request["taken"], edge)
                self.history = shift_history(self.history, request["pc"])
                if request["seq"] is not None:
                    self.pointer = request["seq"] + 1
                self.flights.append(flight)
                self.by_edge[edge] = flight
                self.recent.append(flight)
                self.accepted_requests += 1
                self.last_request_accept = edge
                self.request_edges.append((edge, [s & 1 for s in lookup.indices.tag_set],
                                           lookup.indices.bimodal_bank))

        # update port
        if update_accepted:
            self.held_update = None
            self.accepted_updates += 1
            self.last_update_accept = edge
            if update["upd_config"]:
                self.configs += 1
            if repair_accepted:
                self.repairs += 1
                self.history = repair_history(update["upd_history"], update["upd_pc"])
                flight = update["flight"]
                younger = [f for f in self.flights if flight is None or f.edge > flight.edge]
                self._squash(younger)
                if flight is not None and flight.seq is not None:
                    self.pointer = flight.seq + 1
                self.recent.clear()
                self.repair_state = "accepted"
                self.max_repair_wait = max(self.max_repair_wait, self.repair_wait)
                self.repair_wait = 0

        # transfers meeting at one edge
        if request_accepted and update_accepted:
            kind = "rewind" if request["kind"] == "rewind" else "request"
            other = "config" if update["upd_config"] else "repair" if repair_accepted else "update"
            key = kind + "+" + other
            self.meetings[key] = self.meetings.get(key, 0) + 1

        # rewind after the update, which takes precedence
        if request_accepted and request["kind"] == "rewind":
            self.rewinds += 1
            if not repair_accepted:
                count = request["count"]
                self.history = rewind_history(self.history, count)
                live = [f for f in self.recent if not f.squashed]
                gone = live[len(live) - count:] if count else []
                self._squash(gone)
                for flight in gone:
                    self.recent.remove(flight)

    # building blocks of the scenarios
    def run(self, cycles, request=None, update=None, mark=0):
        for _ in range(cycles):
            self.step(request, update, mark=mark)

    def wait_ready(self, request=None, update=None, limit=400):
        for _ in range(limit):
            out = self.outputs()
            if out["req_ready"] and out["upd_ready"]:
                return
            self.step(request, update)
        raise AssertionError("%s: ready never returned" % self.name)

    def wait_idle(self, limit=400):
        """Step without traffic until every buffer is empty and the pipeline is drained."""
        for _ in range(limit):
            model = self.model
            if (not any(model.buffer_levels()) and all(a == 8 for a in model.avail)
                    and all(s is None for s in model.stages) and model.port is None
                    and not any(c is not None for c in model.command_regs)
                    and self.held_request is None and self.held_update is None):
                return
            self.step()
        raise AssertionError("%s: buffers never drained" % self.name)

    def settle(self, request=None):
        """Step until no transfer is held and both ready outputs are 1."""
        for _ in range(400):
            out = self.outputs()
            if out["req_ready"] and out["upd_ready"] and self.held_update is None and self.held_request is None:
                return
            self.step(request if self.held_request is None else None)
        raise AssertionError("%s: transfers never settled" % self.name)

    def wait_cycle_mod(self, modulus, residue, request=None, update=None):
        while self.cycle % modulus != residue:
            self.step(request, update)

    def note(self, text):
        self.notes.append("cycle %d: %s" % (self.cycle, text))
        self.note_cycles.append(self.cycle)

    def accuracy(self):
        return self.correct / self.branches if self.branches else 0.0


# traffic building blocks

def power_on(h, sensor_enable=False):
    h.set_pins(rst_n=0, sensor_rst_n=0)
    h.run(MINIMUM_RESET)
    h.set_pins(rst_n=1, sensor_rst_n=1)
    h.wait_ready()
    if sensor_enable:
        config(h, CONFIG_SENSOR, 0x8001)


def config(h, address, data):
    h.step(update={"config": address, "data": data})
    while h.held_update is not None:
        h.step()


def mixed(h, cycles, request_rate=0.75, update_rate=0.12, repair_rate=0.0, rewind_rate=0.0,
          config_rate=0.0, rng=None, mark=0):
    rng = rng or h.rng
    for _ in range(cycles):
        request = "next" if rng.random() < request_rate else None
        if rewind_rate and rng.random() < rewind_rate:
            request = {"rewind": rng.randrange(8)}
        update = None
        draw = rng.random()
        if draw < repair_rate:
            update = "repair"
        elif draw < repair_rate + config_rate:
            address = rng.choice((CONFIG_SENSOR, CONFIG_THETA, CONFIG_MODE, 0x03, 0x41))
            update = {"config": address | rng.getrandbits(35) << 8, "data": rng.getrandbits(512)}
        elif draw < repair_rate + config_rate + update_rate:
            update = "oldest"
        h.step(request, update, mark=mark)


def quiet_pc(rng, tag_zero=False, block=None):
    """A block address whose path bits are 0, so that requests for it leave a zero history at 0."""
    while True:
        pc = rng.getrandbits(43)
        if tag_zero:
            pc &= ~(0x1FF << 18)
        if block is not None:
            pc = (pc & ~(3 << 9)) | (block << 9)
        if path_bits(pc) == 0 and (tag_zero or (pc >> 18) & 0x1FF):
            return pc


# runs

def run_workload(h):
    power_on(h)

    # three requests in four cycles, a new update every tenth cycle
    def pattern(count, mark, start):
        for i in range(start, start + count):
            h.step("next" if i % 4 != 3 else None, "oldest" if i % 10 == 0 else None, mark=mark)
        return start + count

    position = pattern(200, 0, 0)
    position = pattern(1200, 4, position)
    position = pattern(400, 1, position)
    position = pattern(1200, 4, position)
    h.run(100)
    h.run(240, mark=2)
    h.run(240, request="next", mark=3)
    h.run(12)


def run_reset_core(h):
    power_on(h, sensor_enable=True)
    mixed(h, 300, update_rate=0.2)

    # core reset alone in mid-traffic, transfers held across it
    h.note("core reset alone")
    h.set_pins(rst_n=0)
    h.run(MINIMUM_RESET, request="next", update="oldest")
    h.set_pins(rst_n=1)
    held = h.held_request is not None and h.held_update is not None
    assert held, "reset_core: no transfer held across the reset"
    for _ in range(400):
        out = h.outputs()
        if out["req_ready"] or out["upd_ready"]:
            break
        h.step("next", "oldest")
    first = h.cycle
    h.step("next", "oldest")
    assert h.last_request_accept == first + 1 and h.last_update_accept == first + 1
    h.note("request and update accepted in the first ready cycle %d" % first)

    # enable the sensor again, because the core reset cleared sensor_control
    config(h, CONFIG_SENSOR, 0x4B01)
    mixed(h, 300, update_rate=0.2)

    # core reset while the buffers drain
    h.run(8)
    for _ in range(7):
        h.step(update="oldest")
    while h.held_update is not None:
        h.step()
    h.step()
    levels = h.model.buffer_levels()
    assert any(levels), "reset_core: buffers empty at the second reset"
    h.note("core reset with buffer levels %s" % levels)
    h.set_pins(rst_n=0)
    h.run(MINIMUM_RESET)
    h.set_pins(rst_n=1)
    h.wait_ready()
    config(h, CONFIG_SENSOR, 0xC301)
    mixed(h, 300, update_rate=0.2)
    h.run(12)


def run_reset_sensor(h):
    power_on(h, sensor_enable=True)
    mixed(h, 250, update_rate=0.12)
    h.note("sensor reset alone")
    h.set_pins(sensor_rst_n=0)
    mixed(h, MINIMUM_RESET, update_rate=0.12)
    h.set_pins(sensor_rst_n=1)
    mixed(h, 200, update_rate=0.12)
    h.step(update={"config": CONFIG_SENSOR, "data": 0x3C01})
    mixed(h, 200, update_rate=0.12)
    h.note("sensor reset with a trim write in flight")
    h.step(update={"config": CONFIG_SENSOR, "data": 0xA501})
    h.step()
    h.set_pins(sensor_rst_n=0)
    mixed(h, MINIMUM_RESET, update_rate=0.12)
    h.set_pins(sensor_rst_n=1)
    mixed(h, 200, update_rate=0.12)
    h.run(12)


def run_reset_both(h):
    power_on(h, sensor_enable=True)
    mixed(h, 100, update_rate=0.12)
    for residue in range(8):
        mixed(h, 40, update_rate=0.12)
        lead = 2 + 3 * residue
        h.wait_cycle_mod(8, (residue - lead) % 8)
        h.step("next", {"config": CONFIG_SENSOR, "data": ((0x11 * (residue + 1)) << 8) | 1})
        mixed(h, lead - 1, update_rate=0.12)
        assert h.cycle % 8 == residue
        h.note("both resets from cycle %d, phase %d, trim write %d cycles before" % (h.cycle, residue, lead))
        h.set_pins(rst_n=0, sensor_rst_n=0)
        h.run(MINIMUM_RESET, request="next", update="oldest")
        h.set_pins(rst_n=1, sensor_rst_n=1)
        h.wait_ready(request="next", update="oldest")

        # enable the sensor again and wait for its samples
        while h.held_update is not None:
            h.step()
        config(h, CONFIG_SENSOR, ((0x13 * (residue + 3)) & 0xFF) << 8 | 1)
        mixed(h, 60, update_rate=0.12)
    h.run(12)


def run_repair(h):
    power_on(h)
    mixed(h, 200, update_rate=0.15)
    for i in range(14):
        mixed(h, 40, request_rate=0.8, update_rate=0.15)
        violate = i % 2 == 1
        # make both ready outputs 1 so that the violating request meets the repair
        h.settle(request="next")
        while h.oldest_predicted() is None:
            h.step("next")
        h.note("repair%s" % (" with a request in its cycle" if violate else ""))
        h.step("next", "repair", violate=violate)
        while h.held_update is not None:
            h.step("next", violate=violate)
        h.step("next")
    mixed(h, 200, update_rate=0.15, repair_rate=0.02)
    h.run(12)


def run_rewind(h):
    power_on(h)

    # rewinds before enough requests were accepted shift in zeros
    h.run(3, request="next")
    h.step(request={"rewind": 7})
    h.run(2)
    mixed(h, 200, update_rate=0.15)
    for count in range(8):
        mixed(h, 25, update_rate=0.15)
        h.wait_ready()
        h.step(request={"rewind": count})
        h.note("rewind of %d" % count)
    for count in (1, 4, 7):
        # rewind at the same edge as a repair
        mixed(h, 30, update_rate=0.15)
        h.settle(request="next")
        while h.oldest_predicted() is None:
            h.step("next")
        h.settle()
        h.step({"rewind": count}, "repair", violate=True)
        h.note("rewind of %d with a repair" % count)
        while h.held_update is not None:
            h.step()
        # rewind at the same edge as an update and as a configuration packet
        mixed(h, 30, update_rate=0.15)
        h.settle(request="next")
        h.step({"rewind": count}, "oldest")
        h.note("rewind of %d with an update" % count)
        mixed(h, 10, update_rate=0.15)
        h.settle()
        h.step({"rewind": count}, {"config": CONFIG_THETA, "data": 40 + count})
        h.note("rewind of %d with a configuration packet" % count)
    # back-to-back rewinds
    mixed(h, 40, update_rate=0.15)
    h.wait_ready()
    for count in (7, 7, 7, 3, 0, 5):
        h.step(request={"rewind": count})
        while h.held_request is not None:
            h.step()
    h.note("back-to-back rewinds")
    mixed(h, 100, update_rate=0.15)
    # rewind right after a repair
    h.settle(request="next")
    h.step(update="repair")
    while h.held_update is not None:
        h.step()
    h.step("next")
    h.step({"rewind": 6})
    mixed(h, 150, update_rate=0.15, rewind_rate=0.03)
    h.run(12)


def run_saturate(h):
    power_on(h)

    # take bimodal block 3, so that slot 7 trains the last counter of the row
    pc = quiet_pc(h.rng, block=3)
    slots = 0xBF

    # allocate an entry for slots 2 to 5 in tagged tables 0 to 3
    meta = (meta_byte(0, 0, 0, 1, 0, 0) << 16 | meta_byte(1, 0, 0, 1, 0, 0) << 24
            | meta_byte(2, 0, 0, 1, 0, 0) << 32 | meta_byte(3, 0, 0, 1, 0, 0) << 40)
    h.step(update={"upd_pc": pc, "upd_branch": 0x3C, "upd_taken": 0x3C, "upd_meta": meta})

    def phase(updates, up):
        t = 1 if up else 0
        bytes_ = [
            meta_byte(0, t, t, 1 - t, 0, 1),         # weights and bimodal follow t, chooser g = -1
            meta_byte(4, 1 - t, 1 - t, 1, 0, 1),     # chooser g = +1 going up, weights move going down
            meta_byte(1, t, t, t, 0, 0),             # tagged counters in tables 0 to 3
            meta_byte(2, t, t, t, 0, 0),
            meta_byte(3, t, t, t, 0, 0),
            meta_byte(4, t, t, t, 0, 0),
            0,
            meta_byte(0, t, t, t, 0, 1),             # bimodal only
        ]
        if not up:
            bytes_[1] = meta_byte(4, 0, 0, 1, 0, 1)
        meta = sum(b << (8 * s) for s, b in enumerate(bytes_))
        taken = slots if up else 0
        sent = 0
        while sent < updates:
            request = {"pc": pc} if h.cycle % 9 == 0 else None
            if h.held_update is None:
                h.step(request, {"upd_pc": pc, "upd_branch": slots, "upd_taken": taken, "upd_meta": meta})
                sent += 1
            else:
                h.step(request)
        while h.held_update is not None:
            h.step()
        h.wait_idle()
        h.run(4, request={"pc": pc})
        h.run(8)

    indices = Indices(pc, fold_all(0))
    tables = h.model.tables

    def check(weight, weight1, counter, bimodal, chooser0, chooser1):
        for t in range(32):
            row = tables.weights[t][indices.weight[t]]
            assert row[0] == weight and row[1] == weight1, "saturate: weight row %d is %s" % (t, row)
        for k in range(4):
            entries = [e for e in tables.tagged_set(k, indices.tag_set[k]) if e[0] == indices.tag[k]]
            assert [(e[1], e[2]) for e in entries] == [(2 + k, counter)], "saturate: table %d %s" % (k, entries)
        row = tables.bimodal[indices.bimodal_bank][indices.bimodal_row]
        assert row[8 * indices.bimodal_block] == bimodal and row[8 * indices.bimodal_block + 7] == bimodal, \
            "saturate: bimodal block %s" % (row[8 * indices.bimodal_block:8 * indices.bimodal_block + 8],)
        row = tables.chooser[indices.chooser_row]
        assert list(row[0:4]) == chooser0 and list(row[4:8]) == chooser1, "saturate: chooser %s" % (row[:8],)

    phase(140, True)
    check(127, 0, 7, 3, [-128, -128, -128, 127], [127, 127, 127, 127])
    h.note("weights at +127, counters at 7, bimodal at 3")
    phase(270, False)
    check(-128, -128, 0, 0, [-128, -128, -128, 127], [-128, -128, -128, -128])
    h.note("weights at -128, counters at 0, bimodal at 0")
    phase(20, True)
    h.run(12)


def run_backpressure(h):
    power_on(h)
    mixed(h, 100, update_rate=0.1)

    # a request in every cycle, an update in every tenth, one repair
    repaired = False
    for i in range(500):
        update = "oldest" if i % 10 == 0 else None
        if i >= 250 and not repaired and h.held_update is None and h.oldest_predicted() is not None:
            update = "repair"
            repaired = True
            h.note("repair under back-pressure")
        h.step("next", update)
    h.note("longest repair wait %d cycles" % h.max_repair_wait)
    h.run(20)
    h.wait_idle()

    # two updates and a configuration packet, then a request in every cycle
    h.run(20, request="next")
    h.run(10)
    h.step(update="oldest")
    h.step(update="oldest")
    h.step(update={"config": CONFIG_THETA, "data": 80})
    h.run(200, request="next")
    h.note("age throttle drain done")
    h.wait_idle()

    # fill the buffers to the half-full throttle
    h.run(30, request="next")
    for _ in range(120):
        h.step("next", "oldest")
    h.run(150, request="next")
    h.wait_idle()
    mixed(h, 150, request_rate=1.0, update_rate=0.3)
    h.run(12)


def run_config(h):
    power_on(h)
    mixed(h, 150, update_rate=0.12)

    # theta and chooser mode among updates and predictions
    settings = [(CONFIG_THETA, 0), (CONFIG_MODE, 1), (CONFIG_THETA, 255), (CONFIG_MODE, 2),
                (CONFIG_THETA, 12), (CONFIG_MODE, 3), (CONFIG_THETA, 0x1C0), (CONFIG_MODE, 0),
                (0x05, 0), (CONFIG_THETA, 64)]
    for address, data in settings:
        mixed(h, 30, request_rate=0.9, update_rate=0.15)
        h.step("next", {"config": address, "data": data})
        h.step("next", "oldest")
        h.step("next", {"config": CONFIG_MODE, "data": h.rng.randrange(4)})
        h.run(4, request="next")
    mixed(h, 60, request_rate=0.9, update_rate=0.15)

    # back-to-back sensor_control writes at each phase of sensor_clk
    config(h, CONFIG_SENSOR, 0x8001)
    mixed(h, 40, update_rate=0.12)
    for offset in range(8):
        h.wait_cycle_mod(8, offset)
        for j in range(3):
            h.step("next", {"config": CONFIG_SENSOR, "data": ((17 * offset + 5 * j + 1) & 0xFF) << 8 | 1})
        h.note("three sensor_control writes from phase %d" % offset)
        mixed(h, 45, update_rate=0.12)
    config(h, CONFIG_SENSOR, 0x8000)
    mixed(h, 60, update_rate=0.12)
    h.run(12)


def run_alias(h):
    power_on(h)
    rng = h.rng
    block = quiet_pc(rng)
    slot_bytes = meta_byte(0, 1, 1, 0, 1, 0)
    train = {"upd_pc": block, "upd_branch": 0xFF, "upd_taken": 0x5A, "upd_meta": slot_bytes * 0x0101010101010101}

    # a lookup of one row at every offset from an update of it
    for offset in range(16):
        h.step(update=dict(train, upd_taken=rng.getrandbits(8)))
        h.run(offset)
        h.step(request={"pc": block})
        h.run(10)
    for offset in range(12):
        h.step(request={"pc": block}, update=dict(train, upd_taken=rng.getrandbits(8)))
        h.run(offset, request={"pc": block})
        h.run(8)
    h.note("lookups at every offset from an update")

    # lookups in every cycle while updates wait for the same row
    for _ in range(3):
        h.step(update=dict(train, upd_taken=rng.getrandbits(8)))
        h.run(40, request={"pc": block})
        h.run(10)

    # two updates to one row
    for _ in range(4):
        h.step(update=dict(train, upd_taken=0xFF))
        h.step(update=dict(train, upd_taken=0x00))
        h.run(2)
        h.run(6, request={"pc": block})
    h.wait_idle()

    # two updates allocating one tag and slot
    alloc = {"upd_pc": block, "upd_branch": 0x04, "upd_taken": 0x04,
             "upd_meta": meta_byte(0, 0, 0, 1, 0, 0) << 16}
    h.step(update=alloc)
    h.step(update=alloc)
    h.run(4)
    h.run(4, request={"pc": block})
    h.wait_idle()
    h.note("two allocations of one tag and slot")

    # all four ways useful, then aging
    other = quiet_pc(rng)
    for slot in range(4):
        h.step(update={"upd_pc": other, "upd_branch": 1 << slot, "upd_taken": 1 << slot,
                       "upd_meta": meta_byte(0, 0, 0, 1, 0, 0) << (8 * slot)})
        h.step(update={"upd_pc": other, "upd_branch": 1 << slot, "upd_taken": 1 << slot,
                       "upd_meta": meta_byte(1, 1, 0, 1, 0, 0) << (8 * slot)})
        h.run(3, request={"pc": other})
    h.wait_idle()
    h.run(4, request={"pc": other})
    for slot in (4, 5, 6):
        h.step(update={"upd_pc": other, "upd_branch": 1 << slot, "upd_taken": 0,
                       "upd_meta": meta_byte(0, 1, 1, 0, 0, 0) << (8 * slot)})
        h.run(4)
        h.run(3, request={"pc": other})
    h.wait_idle()
    h.note("four useful ways aged and reused")

    # lookups with tag 0 hit the cleared entries for slot 0
    zero = quiet_pc(rng, tag_zero=True)
    h.run(4, request={"pc": zero})
    h.step(update={"upd_pc": zero, "upd_branch": 0x01, "upd_taken": 0x01, "upd_meta": meta_byte(1, 0, 1, 0, 0, 0)})
    h.run(10)
    h.run(4, request={"pc": zero})

    # codes 5 to 7 and allocation in several tables from one update
    codes = sum(meta_byte(5 + s % 3, 1, 0, 0, 1, 1) << (8 * s) for s in range(8))
    h.step(update={"upd_pc": block, "upd_branch": 0xFF, "upd_taken": 0x0F, "upd_meta": codes})
    several = sum(meta_byte(s % 4, 1, 1, 1, 0, 0) << (8 * s) for s in range(8))
    h.step(update={"upd_pc": other, "upd_branch": 0xFF, "upd_taken": 0x00, "upd_meta": several})
    h.wait_idle()
    h.run(4, request={"pc": block})
    h.run(4, request={"pc": other})
    h.run(12)

    # program traffic on shared rows
    mixed(h, 300, request_rate=0.85, update_rate=0.25)
    h.run(12)


def run_random(h):
    power_on(h, sensor_enable=True)
    rng = h.rng
    for _ in range(40):
        request_rate = rng.choice((0.3, 0.6, 0.75, 0.9, 1.0))
        update_rate = rng.choice((0.05, 0.1, 0.2, 0.35))
        mixed(h, rng.randrange(40, 140), request_rate=request_rate, update_rate=update_rate,
              repair_rate=rng.choice((0.0, 0.01, 0.03)), rewind_rate=rng.choice((0.0, 0.01, 0.03)),
              config_rate=rng.choice((0.0, 0.01, 0.02)))
        if rng.random() < 0.15:
            h.run(rng.randrange(5, 40))
    h.run(12)


RUNS = (
    ("workload", run_workload, 11),
    ("reset_core", run_reset_core, 12),
    ("reset_sensor", run_reset_sensor, 13),
    ("reset_both", run_reset_both, 14),
    ("repair", run_repair, 15),
    ("rewind", run_rewind, 16),
    ("saturate", run_saturate, 17),
    ("backpressure", run_backpressure, 18),
    ("config", run_config, 19),
    ("alias", run_alias, 20),
    ("random", run_random, 21),
)


def build(name):
    for run_name, function, seed in RUNS:
        if run_name == name:
            h = Harness(name, seed)
            function(h)
            return h
    raise KeyError(name)
