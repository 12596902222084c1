# Manning-BPU reference model

from collections import deque

SLOTS = 8
PARTITIONS = 4
WEIGHT_TABLES = 8
TABLES = PARTITIONS * WEIGHT_TABLES
WAYS = 4
HISTORY_BITS = 512
SPEC_HISTORY_BITS = 526
HISTORY_MASK = (1 << HISTORY_BITS) - 1
SPEC_HISTORY_MASK = (1 << SPEC_HISTORY_BITS) - 1
PC_BITS = 43
PC_MASK = (1 << PC_BITS) - 1
WEIGHT_FOLD = 8
TAGGED_FOLD = 18
TAGGED_LENGTHS = (16, 48, 144, 512)
BUFFERS = PARTITIONS + 2
BIMODAL_BUFFER = PARTITIONS
CHOOSER_BUFFER = PARTITIONS + 1
BUFFER_DEPTH = 8
INIT_CYCLES = 264
AGE_LIMIT = 24
AGE_MAX = 63
THROTTLE_AVAIL = 4
WEIGHT_MIN, WEIGHT_MAX = -128, 127
TAG_CTR_MAX = 7
BIMODAL_MAX = 3

CONFIG_SENSOR = 0x00
CONFIG_THETA = 0x01
CONFIG_MODE = 0x02
RESET_SENSOR_CONTROL = 0x8000
RESET_THETA = 64
RESET_MODE = 0


def weight_history_length(t):
    if t == 0:
        return 0
    return 2 * (1 + ((t - 1) * (t - 1) * 255) // ((TABLES - 2) * (TABLES - 2)))


# fold geometry, weight tables first, then the tagged tables
FOLD_SPECS = tuple([(weight_history_length(t), WEIGHT_FOLD) for t in range(TABLES)]
                   + [(length, TAGGED_FOLD) for length in TAGGED_LENGTHS])
FOLDS = len(FOLD_SPECS)


def bit(value, index):
    return (value >> index) & 1


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def path_bits(pc):
    p0 = bit(pc, 0) ^ bit(pc, 2) ^ bit(pc, 4) ^ bit(pc, 6) ^ bit(pc, 8) ^ bit(pc, 10)
    p1 = bit(pc, 1) ^ bit(pc, 3) ^ bit(pc, 5) ^ bit(pc, 7) ^ bit(pc, 9) ^ bit(pc, 11)
    return p0 | (p1 << 1)


def fold(history, length, width):
    value = history & ((1 << length) - 1)
    mask = (1 << width) - 1
    result = 0
    while value:
        result ^= value & mask
        value >>= width
    return result


def fold_all(history):
    return tuple(fold(history, length, width) for length, width in FOLD_SPECS)


def fold_shift(folds, old_history, path):
    # rotate by two, add the new bits, drop the two bits leaving each window
    result = []
    for value, (length, width) in zip(folds, FOLD_SPECS):
        if length == 0:
            result.append(0)
            continue
        mask = (1 << width) - 1
        value = ((value << 2) | (value >> (width - 2))) & mask
        value ^= path
        value ^= bit(old_history, length - 2) << (length % width)
        value ^= bit(old_history, length - 1) << ((length + 1) % width)
        result.append(value)
    return tuple(result)


def shift_history(history, pc):
    return ((history << 2) | path_bits(pc)) & SPEC_HISTORY_MASK


def repair_history(checkpoint, pc):
    return (((checkpoint & HISTORY_MASK) << 2) | path_bits(pc)) & SPEC_HISTORY_MASK


def rewind_history(history, count):
    return history >> (2 * count)


def rotl8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


class Indices:
    __slots__ = ("weight", "tag_set", "tag", "bimodal_bank", "bimodal_row", "bimodal_block", "chooser_row")

    def __init__(self, pc, folds):
        low = pc & 0xFF
        high = (pc >> 8) & 0xFF
        self.weight = [(folds[t] & 0xFF) ^ low ^ rotl8(high, t % 8) for t in range(TABLES)]
        set_hash = (pc & 0x1FF) ^ ((pc >> 27) & 0x1FF)
        tag_hash = (pc >> 18) & 0x1FF
        tagged = folds[TABLES:]
        self.tag_set = [(f & 0x1FF) ^ set_hash for f in tagged]
        self.tag = [((f >> 9) & 0x1FF) ^ tag_hash for f in tagged]
        self.bimodal_bank = pc & 1
        self.bimodal_row = (pc >> 1) & 0xFF
        self.bimodal_block = (pc >> 9) & 3
        self.chooser_row = pc & 0x3F


# table storage: rows are tuples and are replaced on write, never changed in place
class Tables:
    def __init__(self):
        self.clear()

    def clear(self):
        zero_weights = (0,) * SLOTS
        zero_set = ((0, 0, 0, 0),) * WAYS
        self.weights = [[zero_weights] * 256 for _ in range(TABLES)]
        self.tagged = [[[zero_set] * 256 for _ in range(2)] for _ in range(PARTITIONS)]
        self.bimodal = [[(0,) * 32] * 256 for _ in range(2)]
        self.chooser = [(0,) * 32] * 64

    def tagged_set(self, k, tag_set):
        return self.tagged[k][tag_set & 1][tag_set >> 1]

    def put_tagged_set(self, k, tag_set, row):
        self.tagged[k][tag_set & 1][tag_set >> 1] = row


# row encodings as the SRAMs hold them
def encode_weight_row(row):
    return sum((w & 0xFF) << (8 * s) for s, w in enumerate(row))


def encode_tagged_row(row):
    value = 0
    for way, (tag, slot, ctr, useful) in enumerate(row):
        value |= ((tag << 7) | (slot << 4) | (ctr << 1) | useful) << (16 * way)
    return value


def encode_bimodal_row(row):
    return sum(c << (2 * i) for i, c in enumerate(row))


def encode_chooser_row(row):
    return sum((w & 0xFF) << (8 * i) for i, w in enumerate(row))


class SlotMeta:
    __slots__ = ("provider", "tage_pred", "alt_pred", "perc_pred", "perc_weak", "tage_strong")

    def __init__(self, byte):
        self.provider = byte & 7
        self.tage_pred = bit(byte, 3)
        self.alt_pred = bit(byte, 4)
        self.perc_pred = bit(byte, 5)
        self.perc_weak = bit(byte, 6)
        self.tage_strong = bit(byte, 7)


def meta_byte(provider, tage_pred, alt_pred, perc_pred, perc_weak, tage_strong):
    return (provider | (tage_pred << 3) | (alt_pred << 4) | (perc_pred << 5)
            | (perc_weak << 6) | (tage_strong << 7))


class PartitionCommand:
    __slots__ = ("weight_rows", "train", "taken", "tag_set", "tag", "count", "useful", "alloc", "srams")

    def __init__(self):
        self.weight_rows = []
        self.train = 0
        self.taken = 0
        self.tag_set = 0
        self.tag = 0
        self.count = {}
        self.useful = {}
        self.alloc = None
        self.srams = ()


class BimodalCommand:
    __slots__ = ("bimodal_bank", "bimodal_row", "bimodal_block", "bimodal", "srams")

    def __init__(self):
        self.bimodal_bank = 0
        self.bimodal_row = 0
        self.bimodal_block = 0
        self.bimodal = {}
        self.srams = ()


class ChooserCommand:
    __slots__ = ("chooser_row", "chooser", "srams")

    def __init__(self):
        self.chooser_row = 0
        self.chooser = {}
        self.srams = ()


def decode_update(pc, checkpoint, branch, taken, meta):
    """Return the six buffer commands of one update (None where a buffer gets nothing)."""
    indices = Indices(pc, fold_all(checkpoint & HISTORY_MASK))
    train = 0
    count = [dict() for _ in range(PARTITIONS)]
    useful = [dict() for _ in range(PARTITIONS)]
    alloc = [None] * PARTITIONS
    bimodal = {}
    chooser = {}

    # per-slot actions
    for s in range(SLOTS):
        if not bit(branch, s):
            continue
        t = bit(taken, s)
        m = SlotMeta((meta >> (8 * s)) & 0xFF)
        direction = 1 if t else -1
        if m.perc_pred != t or m.perc_weak:
            train |= 1 << s
        if 1 <= m.provider <= 4:
            k = m.provider - 1
            count[k][s] = direction
            if m.tage_pred != m.alt_pred:
                useful[k][s] = int(m.tage_pred == t)
        if m.provider == 0:
            bimodal[s] = direction
        if m.provider <= 3 and m.tage_pred != t and alloc[m.provider] is None:
            alloc[m.provider] = (s, t)
        if m.tage_pred != m.perc_pred:
            g = 1 if m.perc_pred == t else -1
            f1 = 1 if m.tage_strong else -1
            f2 = 1 if not m.perc_weak else -1
            f3 = 1 if m.provider != 0 else -1
            chooser[s] = (g, g * f1, g * f2, g * f3)

    # partition commands
    commands = []
    for k in range(PARTITIONS):
        srams = []
        if train:
            srams.append(("weights", k))
        if count[k] or useful[k] or alloc[k] is not None:
            srams.append(("tagged", k, indices.tag_set[k] & 1))
        if not srams:
            commands.append(None)
            continue
        command = PartitionCommand()
        command.weight_rows = indices.weight[WEIGHT_TABLES * k:WEIGHT_TABLES * (k + 1)]
        command.train = train
        command.taken = taken
        command.tag_set = indices.tag_set[k]
        command.tag = indices.tag[k]
        command.count = count[k]
        command.useful = useful[k]
        command.alloc = alloc[k]
        command.srams = tuple(srams)
        commands.append(command)

    # bimodal command
    command = None
    if bimodal:
        command = BimodalCommand()
        command.bimodal_bank = indices.bimodal_bank
        command.bimodal_row = indices.bimodal_row
        command.bimodal_block = indices.bimodal_block
        command.bimodal = bimodal
        command.srams = (("bimodal", indices.bimodal_bank),)
    commands.append(command)

    # chooser command
    command = None
    if chooser:
        command = ChooserCommand()
        command.chooser_row = indices.chooser_row
        command.chooser = chooser
        command.srams = (("chooser",),)
    commands.append(command)
    return commands


def modify_tagged(row, command):
    entries = [list(e) for e in row]

    # find a way by tag and slot, lowest way first
    def find(slot):
        for way, (tag, entry_slot, _, _) in enumerate(row):
            if tag == command.tag and entry_slot == slot:
                return way
        return None

    # apply counter and useful changes
    for s in sorted(set(command.count) | set(command.useful)):
        way = find(s)
        if way is None:
            continue
        if s in command.count:
            entries[way][2] = clamp(entries[way][2] + command.count[s], 0, TAG_CTR_MAX)
        if s in command.useful:
            entries[way][3] = command.useful[s]

    # allocate against the row as read
    if command.alloc is not None:
        slot, t = command.alloc
        way = find(slot)
        if way is not None:
            entries[way][2] = clamp(entries[way][2] + (1 if t else -1), 0, TAG_CTR_MAX)
        else:
            free = [w for w in range(WAYS) if row[w][3] == 0]
            if free:
                entries[free[0]] = [command.tag, slot, 4 if t else 3, 0]
            else:
                for entry in entries:
                    entry[3] = 0
    return tuple(tuple(e) for e in entries)


def modify_weights(row, train, taken):
    return tuple(clamp(w + (1 if bit(taken, s) else -1), WEIGHT_MIN, WEIGHT_MAX) if bit(train, s) else w
                 for s, w in enumerate(row))


class BufferEntry:
    __slots__ = ("command", "state", "read_cycle", "rows")

    def __init__(self, command):
        self.command = command
        self.state = "read"
        self.read_cycle = None
        self.rows = None


class UpdateBuffer:
    def __init__(self, index):
        self.index = index
        self.entries = deque()
        self.head_ready = 0

    def push(self, command, edge):
        if not self.entries:
            self.head_ready = edge
        self.entries.append(BufferEntry(command))
        assert len(self.entries) <= BUFFER_DEPTH, "update buffer %d overflow" % self.index


class Stage:
    __slots__ = ("pc", "history", "indices", "weight_rows", "tagged_rows", "bimodal_row", "chooser_row", "edge")

    def __init__(self, pc, history, folds, edge):
        self.pc = pc
        self.history = history
        self.indices = Indices(pc, folds)
        self.edge = edge
        self.weight_rows = None
        self.tagged_rows = None
        self.bimodal_row = None
        self.chooser_row = None


class Update:
    __slots__ = ("valid", "repair", "config", "branch", "taken", "pc", "meta", "history")

    def __init__(self, inputs):
        self.valid = inputs.get("upd_valid", 0)
        self.repair = inputs.get("upd_repair", 0)
        self.config = inputs.get("upd_config", 0)
        self.branch = inputs.get("upd_branch", 0)
        self.taken = inputs.get("upd_taken", 0)
        self.pc = inputs.get("upd_pc", 0)
        self.meta = inputs.get("upd_meta", 0)
        self.history = inputs.get("upd_history", 0)


def predict_slots(stage, theta, mode):
    """Return pred_taken and pred_meta of one lookup."""
    indices = stage.indices
    taken = 0
    meta = 0

    # tagged hits per table: slot -> counter of the lowest matching way
    hits = []
    for k in range(PARTITIONS):
        found = {}
        for tag, slot, ctr, _ in stage.tagged_rows[k]:
            if tag == indices.tag[k] and slot not in found:
                found[slot] = ctr
        hits.append(found)

    for s in range(SLOTS):
        bimodal = stage.bimodal_row[8 * indices.bimodal_block + s]
        tables = [k for k in range(PARTITIONS) if s in hits[k]]
        if tables:
            provider = tables[-1] + 1
            ctr = hits[tables[-1]][s]
            tage_pred = int(ctr >= 4)
            tage_strong = int(ctr == 0 or ctr == TAG_CTR_MAX)
            if len(tables) > 1:
                alt_pred = int(hits[tables[-2]][s] >= 4)
            else:
                alt_pred = int(bimodal >= 2)
        else:
            provider = 0
            tage_pred = int(bimodal >= 2)
            tage_strong = int(bimodal == 0 or bimodal == BIMODAL_MAX)
            alt_pred = tage_pred

        total = 0
        for row in stage.weight_rows:
            total += row[s]
        perc_pred = int(total >= 0)
        perc_weak = int(abs(total) <= theta)

        w0, w1, w2, w3 = stage.chooser_row[4 * s:4 * s + 4]
        y = (w0 + (w1 if tage_strong else -w1) + (w2 if not perc_weak else -w2)
             + (w3 if provider != 0 else -w3))
        if mode == 1:
            direction = tage_pred
        elif mode == 2:
            direction = perc_pred
        else:
            direction = perc_pred if y >= 0 else tage_pred

        taken |= direction << s
        meta |= meta_byte(provider, tage_pred, alt_pred, perc_pred, perc_weak, tage_strong) << (8 * s)
    return taken, meta


class BpuModel:
    """Cycle-accurate model of Manning-BPU at its clk-domain ports."""

    def __init__(self):
        self.sync1 = None
        self.sync2 = None
        self.known = False
        self.cycle = -1
        self.tables = Tables()
        self._reset_state()

    # reset
    def _reset_state(self):
        self.tables.clear()
        self.history = 0
        self.folds = (0,) * FOLDS
        self.stages = [None] * 4
        self.pred_valid = 0
        self.pred_taken = 0
        self.pred_meta = 0
        self.port = None
        self.command_regs = [None] * BUFFERS
        self.buffers = [UpdateBuffer(b) for b in range(BUFFERS)]
        self.credit = [0] * BUFFERS
        self.avail = [BUFFER_DEPTH] * BUFFERS
        self.age = [0] * BUFFERS
        self.phase = 0
        self.init_count = 0
        self.req_ready_q = 0
        self.upd_ready_q = 0
        self.rewind_pending = False
        self.rewind_count = 0
        self.sensor_control = RESET_SENSOR_CONTROL
        self.theta = RESET_THETA
        self.mode = RESET_MODE
        self.events = []

    def core_reset(self):
        if self.sync2 is None:
            return None
        return 0 if self.sync2 else 1

    def throttle(self):
        return any(a <= THROTTLE_AVAIL or g >= AGE_LIMIT for a, g in zip(self.avail, self.age))

    # outputs in the current cycle
    def outputs(self):
        reset = self.core_reset()
        ready_known = reset is not None and (self.known or reset == 1)
        out = {
            "check_ready": int(ready_known),
            "check_pred": int(self.known),
            "req_ready": 0,
            "upd_ready": 0,
            "pred_valid": 0,
            "pred_taken": 0,
            "pred_meta": 0,
        }
        if ready_known and not reset:
            out["req_ready"] = self.req_ready_q
            out["upd_ready"] = self.upd_ready_q
        if self.known:
            out["pred_valid"] = self.pred_valid
            if self.pred_valid:
                out["pred_taken"] = self.pred_taken
                out["pred_meta"] = self.pred_meta
        return out

    # one rising edge of clk with the inputs of the current cycle
    def clock(self, inputs):
        out = self.outputs()
        reset = self.core_reset()
        self.events = []
        if reset == 1:
            self._reset_state()
            self.known = True
        elif reset == 0 and self.known:
            self._edge(inputs, out)
        self.sync2 = self.sync1
        self.sync1 = inputs.get("rst_n", 0)
        self.cycle += 1

    def _busy(self):
        busy = set()
        lookup = self.stages[0]
        if lookup is not None:
            for k in range(PARTITIONS):
                busy.add(("weights", k))
                busy.add(("tagged", k, lookup.indices.tag_set[k] & 1))
        if self.stages[1] is not None:
            busy.add(("bimodal", self.stages[1].indices.bimodal_bank))
        if self.stages[2] is not None:
            busy.add(("chooser",))
        return busy

    def _read_rows(self, b, command):
        tables = self.tables
        if b < PARTITIONS:
            rows = {}
            if ("weights", b) in command.srams:
                rows["weights"] = [tables.weights[WEIGHT_TABLES * b + j][command.weight_rows[j]]
                                   for j in range(WEIGHT_TABLES)]
            if any(sram[0] == "tagged" for sram in command.srams):
                rows["tagged"] = tables.tagged_set(b, command.tag_set)
            return rows
        if b == BIMODAL_BUFFER:
            return {"bimodal": tables.bimodal[command.bimodal_bank][command.bimodal_row]}
        return {"chooser": tables.chooser[command.chooser_row]}

    def _modify_rows(self, b, command, rows):
        new = {}
        if b < PARTITIONS:
            if "weights" in rows:
                new["weights"] = [modify_weights(row, command.train, command.taken) for row in rows["weights"]]
            if "tagged" in rows:
                new["tagged"] = modify_tagged(rows["tagged"], command)
            return new
        if "bimodal" in rows:
            row = list(rows["bimodal"])
            for s, direction in command.bimodal.items():
                i = 8 * command.bimodal_block + s
                row[i] = clamp(row[i] + direction, 0, BIMODAL_MAX)
            new["bimodal"] = tuple(row)
        if "chooser" in rows:
            row = list(rows["chooser"])
            for s, deltas in command.chooser.items():
                for j, d in enumerate(deltas):
                    row[4 * s + j] = clamp(row[4 * s + j] + d, WEIGHT_MIN, WEIGHT_MAX)
            new["chooser"] = tuple(row)
        return new

    def _write_rows(self, b, command, rows):
        tables = self.tables
        if b < PARTITIONS:
            if "weights" in rows:
                for j in range(WEIGHT_TABLES):
                    tables.weights[WEIGHT_TABLES * b + j][command.weight_rows[j]] = rows["weights"][j]
            if "tagged" in rows:
                tables.put_tagged_set(b, command.tag_set, rows["tagged"])
            return
        if "bimodal" in rows:
            tables.bimodal[command.bimodal_bank][command.bimodal_row] = rows["bimodal"]
        if "chooser" in rows:
            tables.chooser[command.chooser_row] = rows["chooser"]

    def _edge(self, inputs, out):
        cycle = self.cycle
        edge = cycle + 1
        tables = self.tables

        # handshakes at this edge
        req_accept = bool(inputs.get("req_valid", 0) and out["req_ready"])
        rewind_accept = req_accept and bool(inputs.get("req_rewind", 0))
        request_accept = req_accept and not rewind_accept
        upd_accept = bool(inputs.get("upd_valid", 0) and out["upd_ready"])
        update = Update(inputs) if upd_accept else None
        repair_accept = bool(update is not None and update.repair and not update.config)

        # lookup reads in this cycle
        lookup = self.stages[0]
        if lookup is not None:
            lookup.weight_rows = [tables.weights[t][lookup.indices.weight[t]] for t in range(TABLES)]
            lookup.tagged_rows = [tables.tagged_set(k, lookup.indices.tag_set[k]) for k in range(PARTITIONS)]
        if self.stages[1] is not None:
            indices = self.stages[1].indices
            self.stages[1].bimodal_row = tables.bimodal[indices.bimodal_bank][indices.bimodal_row]
        if self.stages[2] is not None:
            self.stages[2].chooser_row = tables.chooser[self.stages[2].indices.chooser_row]

        # buffer heads in this cycle
        busy = self._busy()
        popped = [0] * BUFFERS
        writes = []
        for b, buffer in enumerate(self.buffers):
            if not buffer.entries or cycle < buffer.head_ready:
                continue
            head = buffer.entries[0]
            if any(sram in busy for sram in head.command.srams):
                continue
            if head.state == "read":
                head.rows = self._modify_rows(b, head.command, self._read_rows(b, head.command))
                head.read_cycle = cycle
                head.state = "write"
                self.events.append(("read", b, cycle, head.command.srams))
            elif cycle >= head.read_cycle + 2:
                writes.append((b, head.command, head.rows))
                buffer.entries.popleft()
                buffer.head_ready = edge
                popped[b] = 1
                self.events.append(("write", b, cycle, head.command.srams))
        for b, command, rows in writes:
            self._write_rows(b, command, rows)

        # commands registered at the previous edge enter the buffers
        for b, command in enumerate(self.command_regs):
            if command is not None:
                self.buffers[b].push(command, edge)
                self.events.append(("enter", b, edge, command.srams))
        self.command_regs = [None] * BUFFERS

        # prediction registers
        last = self.stages[3]
        if last is not None:
            self.pred_valid = 1
            self.pred_taken, self.pred_meta = predict_slots(last, self.theta, self.mode)
        else:
            self.pred_valid = 0
            self.pred_taken = 0
            self.pred_meta = 0

        # decode the update held in the port register
        port = self.port
        issued = [0] * BUFFERS
        if port is not None:
            if port.config:
                address = port.pc & 0xFF
                data = port.history & 0xFFFFFFFF
                if address == CONFIG_SENSOR:
                    self.sensor_control = data & 0xFF01
                elif address == CONFIG_THETA:
                    self.theta = data & 0xFF
                elif address == CONFIG_MODE:
                    self.mode = data & 3
            else:
                commands = decode_update(port.pc, port.history, port.branch, port.taken, port.meta)
                for b, command in enumerate(commands):
                    if command is not None:
                        self.command_regs[b] = command
                        issued[b] = 1

        # free entries and waiting time
        avail_next = []
        age_next = []
        for b in range(BUFFERS):
            avail = self.avail[b] - issued[b] + self.credit[b]
            assert 0 <= avail <= BUFFER_DEPTH, "avail(%d) out of range" % b
            if self.avail[b] == BUFFER_DEPTH or self.credit[b]:
                age = 0
            else:
                age = min(self.age[b] + 1, AGE_MAX)
            avail_next.append(avail)
            age_next.append(age)
        self.avail = avail_next
        self.age = age_next
        self.credit = popped

        # history reload or shift
        reloaded = False
        if port is not None and port.repair and not port.config:
            self.history = repair_history(port.history, port.pc)
            self.folds = fold_all(self.history)
            reloaded = True
            self.events.append(("repair", edge))
        elif self.rewind_pending and port is None:
            self.history = rewind_history(self.history, self.rewind_count)
            self.folds = fold_all(self.history)
            self.rewind_pending = False
            reloaded = True
            self.events.append(("rewind", edge))
        new_stage = None
        if request_accept:
            assert not reloaded, "request accepted at a reload edge"
            pc = inputs["req_pc"] & PC_MASK
            new_stage = Stage(pc, self.history & HISTORY_MASK, self.folds, edge)
            old = self.history
            self.history = shift_history(old, pc)
            self.folds = fold_shift(self.folds, old, path_bits(pc))
        if rewind_accept and not repair_accept:
            assert not self.rewind_pending
            self.rewind_pending = True
            self.rewind_count = inputs.get("req_rewind_count", 0) & 7
        self.stages = [new_stage] + self.stages[:3]
        self.port = update

        # init counter, phase and ready registers
        self.init_count = min(self.init_count + 1, INIT_CYCLES)
        self.phase = (self.phase + 1) & 3
        init_done = self.init_count == INIT_CYCLES
        throttle = self.throttle()
        self.req_ready_q = int(init_done and not repair_accept and not rewind_accept
                               and not self.rewind_pending and not (throttle and self.phase == 3))
        self.upd_ready_q = int(init_done and not rewind_accept and not self.rewind_pending
                               and all(a >= 2 for a in self.avail))

    # inspection helpers for tests
    def buffer_levels(self):
        return [len(b.entries) for b in self.buffers]

    def last_lookup(self):
        return self.stages[0]
