#!/usr/bin/env python3
# ============================================================================
# barrow_cp_model.py  Reference model of the Barrow-CP engine
# ============================================================================
"""Packet-level model of Barrow-CP, run on the testbench's case scripts.

Given case files, it recomputes their expected lines and reports any that differ.
"""

import sys

# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------
NOP, DISPATCH, COND, LOOP, CHAIN, WAIT, ARM, END = range(8)

IDLE, RUNNING, WAITING, ENDED, ERROR = range(5)

ERR_OPCODE = 1
ERR_NESTED_LOOP = 2
ERR_LOOP_LENGTH = 3
ERR_CHAIN_IN_LOOP = 4

ID_VALUE = 0x42435001

QUEUES = 8
FENCES = 64
FENCE_MAX = 32767
FENCE_MIN = -32768

REG_ID = 0x0000
REG_ENGINE_STATUS = 0x0004
REG_FENCE_OVF_LO = 0x0008
REG_FENCE_OVF_HI = 0x000C
REG_DISPATCH_COUNT = 0x0010
REG_QUEUE_BASE = 0x0100
REG_FENCE_COUNT = 0x0200

ENGINE_FILLS_OUTSTANDING = 1 << 9
ENGINE_FILL_TAG_ERROR = 1 << 10

# Longest parse that one queue may take in one episode
PARSE_LIMIT = 200000


def q_base_lo(q):
    return REG_QUEUE_BASE + 0x10 * q


def q_base_hi(q):
    return REG_QUEUE_BASE + 0x10 * q + 0x4


def q_ctrl(q):
    return REG_QUEUE_BASE + 0x10 * q + 0x8


def q_status(q):
    return REG_QUEUE_BASE + 0x10 * q + 0xC


def fence_count_reg(f):
    return REG_FENCE_COUNT + 4 * f


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Packet builders
# ----------------------------------------------------------------------------
def pkt_nop(junk=0):
    return (junk & ~0xFF) | NOP


def pkt_dispatch(record, flags, kernel):
    return DISPATCH | (flags & 0xFF) << 8 | (record & 0x1FF) << 16 | (kernel & ((1 << 224) - 1)) << 32


def pkt_cond(compare, record, skip, immediate):
    return (COND | (compare & 7) << 8 | (record & 0x1FF) << 16 | (skip & 0xFF) << 32
            | (immediate & ((1 << 64) - 1)) << 64)


def pkt_loop(length, count):
    return LOOP | (length & 0x3F) << 16 | (count & 0xFFFF) << 32


def pkt_chain(target):
    return CHAIN | (target & ((1 << 43) - 1)) << 64


def pkt_wait(fence):
    return WAIT | (fence & 0x3F) << 16


def pkt_arm(fence, count):
    return ARM | (fence & 0x3F) << 16 | (count & 0xFFFF) << 32


def pkt_end():
    return END


def pkt_raw(opcode, junk=0):
    return (junk & ~0xFF) | (opcode & 0xFF)


# ----------------------------------------------------------------------------
# Compare codes
# ----------------------------------------------------------------------------
def compare(code, predicate, immediate):
    predicate &= (1 << 64) - 1
    immediate &= (1 << 64) - 1
    if code == 0:
        return predicate == immediate
    if code == 1:
        return predicate != immediate
    if code == 2:
        return predicate < immediate
    if code == 3:
        return predicate >= immediate
    if code == 4:
        return signed(predicate, 64) < signed(immediate, 64)
    if code == 5:
        return signed(predicate, 64) >= signed(immediate, 64)
    return True


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Fence scoreboard
# ----------------------------------------------------------------------------
class Fences:
    def __init__(self):
        self.count = [0] * FENCES
        self.overflow = [False] * FENCES
        self.touched = set()

    def add(self, fence, amount):
        self.touched.add(fence)
        value = self.count[fence] + amount
        if value > FENCE_MAX:
            value = FENCE_MAX
            self.overflow[fence] = True
        if value < FENCE_MIN:
            value = FENCE_MIN
            self.overflow[fence] = True
        self.count[fence] = value

    def overflow_word(self, half):
        word = 0
        for bit in range(32):
            if self.overflow[32 * half + bit]:
                word |= 1 << bit
        return word


# ----------------------------------------------------------------------------
# One queue's parse
# ----------------------------------------------------------------------------
class QueueRun:
    """Parse state of one queue from its enable to END, an error or a wait."""

    def __init__(self, engine, queue, base):
        self.engine = engine
        self.queue = queue
        self.address = base
        self.sequence = 0
        self.skip = 0
        self.loop = None
        self.state = RUNNING
        self.error = 0
        self.fence = 0
        self.steps = 0
        self.passed = {}
        self.descriptors = []

    # Parse order
    def advance(self):
        loop = self.loop
        if loop is None:
            self.address += 1
            return
        loop["index"] += 1
        if loop["index"] < loop["length"]:
            self.address = loop["address"] + loop["index"]
            return
        loop["remaining"] -= 1
        if loop["remaining"] > 0:
            loop["index"] = 0
            self.address = loop["address"]
            return
        self.loop = None
        self.address = loop["address"] + loop["length"]

    def stop(self, state, error=0):
        self.state = state
        self.error = error

    def read_record(self, record):
        engine = self.engine
        value = engine.records.get(record)
        if value is None:
            raise ModelError(f"queue {self.queue} reads record {record:#x}, which holds no known data")
        written = engine.episode_writes.get(record)
        if written is not None:
            fence, last_index = written
            armed = self.passed.get(fence)
            if armed is None or armed < last_index:
                raise ModelError(f"queue {self.queue} reads record {record:#x} before a WAIT on fence {fence} "
                                 f"guards its writes")
        return value

    # One packet in parse order; returns False while blocked
    def step(self):
        if self.state != RUNNING:
            return False
        self.steps += 1
        if self.steps > PARSE_LIMIT:
            raise ModelError(f"queue {self.queue} parses without end")
        engine = self.engine
        if self.address not in engine.l2:
            raise ModelError(f"queue {self.queue} parses line {self.address:#x}, which the case leaves undefined")
        line = engine.l2[self.address]
        opcode = field(line, 7, 0)

        if self.skip > 0:
            self.skip -= 1
            self.advance()
            return True

        if opcode > END:
            self.stop(ERROR, ERR_OPCODE)
            return False

        if opcode == DISPATCH:
            record = field(line, 24, 16)
            data = self.read_record(record)
            beat0 = self.queue | field(line, 15, 8) << 8 | record << 16 | (line >> 32) << 32
            beat1 = data | (self.sequence & 0xFFFF) << 128
            self.descriptors.append((beat0, beat1))
            self.sequence += 1
            if engine.dispatch_count is not None:
                engine.dispatch_count = (engine.dispatch_count + 1) & 0xFFFFFFFF

        elif opcode == COND:
            record = field(line, 24, 16)
            predicate = self.read_record(record) & ((1 << 64) - 1)
            if not compare(field(line, 10, 8), predicate, field(line, 127, 64)):
                self.skip = field(line, 39, 32)

        elif opcode == LOOP:
            length = field(line, 21, 16)
            count = field(line, 47, 32)
            if self.loop is not None:
                self.stop(ERROR, ERR_NESTED_LOOP)
                return False
            if length == 0 or length > 32:
                self.stop(ERROR, ERR_LOOP_LENGTH)
                return False
            if count == 0:
                self.skip = length
            else:
                self.advance()
                self.loop = {"address": self.address, "length": length, "remaining": count, "index": 0}
                return True

        elif opcode == CHAIN:
            if self.loop is not None:
                self.stop(ERROR, ERR_CHAIN_IN_LOOP)
                return False
            self.address = field(line, 106, 64)
            return True

        elif opcode == WAIT:
            fence = field(line, 21, 16)
            if engine.fences.count[fence] > 0:
                self.state = WAITING
                self.fence = fence
                return False
            self.passed[fence] = engine.armed[fence]

        elif opcode == ARM:
            fence = field(line, 21, 16)
            amount = field(line, 47, 32)
            engine.fences.add(fence, amount)
            engine.armed[fence] += amount

        elif opcode == END:
            self.stop(ENDED)
            return False

        self.advance()
        return True

    def retry(self):
        """A waiting queue passes once its fence count is zero or less."""
        if self.state == WAITING and self.engine.fences.count[self.fence] <= 0:
            self.state = RUNNING
            self.passed[self.fence] = self.engine.armed[self.fence]
            self.advance()


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:
    def __init__(self):
        self.l2 = {}
        self.records = {}
        self.reset_core()

    def reset_core(self):
        self.fences = Fences()
        self.armed = [0] * FENCES
        self.queue_base = [0] * QUEUES
        self.queue_enable = [0] * QUEUES
        self.queue_state = [IDLE] * QUEUES
        self.queue_error = [0] * QUEUES
        self.queue_fence = [0] * QUEUES
        self.dispatch_count = 0
        self.fill_tag_error = False
        self.episode_writes = {}

    def forget_records(self, records):
        for record in records:
            self.records.pop(record, None)

    # Register file
    def read_register(self, address):
        address &= 0xFFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_ENGINE_STATUS:
            value = 0
            for q in range(QUEUES):
                if self.queue_state[q] in (RUNNING, WAITING):
                    value |= 1 << q
            if self.fill_tag_error:
                value |= ENGINE_FILL_TAG_ERROR
            return value
        if address == REG_FENCE_OVF_LO:
            return self.fences.overflow_word(0)
        if address == REG_FENCE_OVF_HI:
            return self.fences.overflow_word(1)
        if address == REG_DISPATCH_COUNT:
            return self.dispatch_count
        if REG_QUEUE_BASE <= address < REG_QUEUE_BASE + 0x10 * QUEUES:
            q = (address - REG_QUEUE_BASE) >> 4
            offset = address & 0xF
            if offset == 0x0:
                return (self.queue_base[q] & 0x7FFFFFF) << 5
            if offset == 0x4:
                return (self.queue_base[q] >> 27) & 0xFFFF
            if offset == 0x8:
                return self.queue_enable[q]
            state = self.queue_state[q]
            value = state
            if state == ERROR:
                value |= self.queue_error[q] << 4
            if state == WAITING:
                value |= self.queue_fence[q] << 16
            return value
        if REG_FENCE_COUNT <= address < REG_FENCE_COUNT + 4 * FENCES:
            return self.fences.count[(address - REG_FENCE_COUNT) >> 2] & 0xFFFFFFFF
        return 0

    def write_register(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == REG_ENGINE_STATUS:
            if data & ENGINE_FILL_TAG_ERROR:
                self.fill_tag_error = False
        elif address in (REG_FENCE_OVF_LO, REG_FENCE_OVF_HI):
            half = 1 if address == REG_FENCE_OVF_HI else 0
            for bit in range(32):
                if data >> bit & 1:
                    self.fences.overflow[32 * half + bit] = False
        elif REG_QUEUE_BASE <= address < REG_QUEUE_BASE + 0x10 * QUEUES:
            q = (address - REG_QUEUE_BASE) >> 4
            offset = address & 0xF
            if offset == 0x0:
                self.queue_base[q] = (self.queue_base[q] & ~0x7FFFFFF) | (data >> 5)
            elif offset == 0x4:
                self.queue_base[q] = (self.queue_base[q] & 0x7FFFFFF) | (data & 0xFFFF) << 27
            elif offset == 0x8:
                enable = data & 1
                if not enable:
                    self.queue_state[q] = IDLE
                    self.queue_error[q] = 0
                self.queue_enable[q] = enable

    def write_argument(self, record, fence, data):
        self.records[record] = data
        self.fences.add(fence, -1)

    # Episode: queues enabled together, run until each stops or waits for good
    def run_episode(self, episode):
        for record, fence, data in episode.prewrites:
            self.write_argument(record, fence, data)

        # Writes made alongside decrement their fences before any WAIT is
        # tested, because every one of them arrives in the end and waiting is
        # level sensitive.  A record that they write may be read only behind a
        # WAIT that the writes themselves release.
        self.armed = [0] * FENCES
        for fence in range(FENCES):
            self.armed[fence] = self.fences.count[fence]
        self.episode_writes = {}
        per_fence = [0] * FENCES
        for record, fence, data in episode.writes:
            per_fence[fence] += 1
            self.records[record] = data
            self.fences.add(fence, -1)
            self.episode_writes[record] = (fence, per_fence[fence])

        runs = []
        for q in episode.enables:
            if self.queue_enable[q]:
                raise ModelError(f"queue {q} is enabled twice")
            self.queue_enable[q] = 1
            runs.append(QueueRun(self, q, self.queue_base[q]))

        progress = True
        while progress:
            progress = False
            for run in runs:
                if run.state == WAITING:
                    before = run.state
                    run.retry()
                    progress |= run.state != before
                if run.step():
                    progress = True

        for run in runs:
            self.queue_state[run.queue] = run.state
            self.queue_error[run.queue] = run.error
            self.queue_fence[run.queue] = run.fence

        for record, fence, data in episode.probes:
            self.write_argument(record, fence, data)
        self.episode_writes = {}
        return runs


# ----------------------------------------------------------------------------
# Case scripts
# ----------------------------------------------------------------------------
class Episode:
    def __init__(self):
        self.prewrites = []
        self.writes = []
        self.probes = []
        self.enables = []


def hex_width(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


class Script:
    """Actions in testbench order, with the expected values that the model adds."""

    def __init__(self, title):
        self.engine = Engine()
        self.lines = [f"# Generated by tests/cases/gen_cases.py with model/barrow_cp_model.py: {title}"]
        self.episode = None

    def emit(self, text):
        self.lines.append(text)

    def text(self):
        return "\n".join(self.lines) + "\n"

    # L2 image
    def line(self, address, data):
        address &= (1 << 43) - 1
        if address in self.engine.l2 and self.engine.l2[address] != data:
            raise ModelError(f"line {address:#x} defined twice")
        self.engine.l2[address] = data
        self.emit(f"line {hex_width(address, 43)} {hex_width(data, 256)}")

    def program(self, address, packets):
        for index, packet in enumerate(packets):
            self.line(address + index, packet)

    # Register accesses made straight away
    def write(self, address, data):
        self.engine.write_register(address, data)
        self.emit(f"regwrite {address:04x} {data & 0xFFFFFFFF:08x}")

    def read(self, address, mask=0xFFFFFFFF):
        value = self.engine.read_register(address) & mask
        self.emit(f"regread {address:04x} {mask:08x} {value:08x}")

    # Argument writes made straight away, in order
    def argument(self, record, fence, data):
        self.engine.write_argument(record, fence, data)
        self.emit(f"argw {record:03x} {fence} {hex_width(data, 128)}")

    def read_status(self, q):
        """Q_STATUS, with the fields that the state leaves undefined masked."""
        state = self.engine.queue_state[q]
        mask = 0x7
        if state == ERROR:
            mask |= 0xF0
        if state == WAITING:
            mask |= 0x3F0000
        self.read(q_status(q), mask)

    def comment(self, text):
        self.emit(f"# {text}")

    def action(self, text):
        """A procedure of the testbench, and its effect on the model."""
        engine = self.engine
        words = text.split()
        if words[0] == "reset_core":
            engine.reset_core()
        elif words[0] == "reset_core_acked":
            engine.write_register(int(words[1], 16), int(words[2], 16))
            engine.reset_core()
        elif words[0] == "reset_core_pending":
            engine.reset_core()
            engine.write_register(int(words[1], 16), int(words[2], 16))
        elif words[0] == "stray_fill":
            engine.fill_tag_error = True
        elif words[0] == "first_access":
            engine.write_argument(int(words[1], 16), int(words[2]), int(words[3], 16))
            engine.fill_tag_error = True
        elif words[0] == "argw_burst":
            record, fence, count = int(words[1], 16), int(words[2]), int(words[3])
            for index in range(count):
                engine.write_argument(record, fence, index)
        elif words[0] in ("bist", "bist_again"):
            engine.records = {}
        elif words[0] == "bist_stop":
            engine.records = {}
            if words[1] == "core":
                engine.reset_core()
        elif words[0] == "reset_access":
            engine.reset_core()
        elif words[0] == "bist_status_reset":
            engine.records = {}
            engine.reset_core()
        elif words[0] == "run_at_update":
            engine.records = {}
        self.emit(f"do {text}")

    # Episodes
    def begin(self, knobs):
        self.episode = Episode()
        self.emit("episode " + " ".join(str(k) for k in knobs))

    def base(self, q, address):
        self.engine.write_register(q_base_lo(q), (address & 0x7FFFFFF) << 5)
        self.engine.write_register(q_base_hi(q), (address >> 27) & 0xFFFF)
        self.emit(f"base {q} {hex_width(address, 43)}")

    def prewrite(self, record, fence, data):
        self.episode.prewrites.append((record, fence, data))
        self.emit(f"prewrite {record:03x} {fence} {hex_width(data, 128)}")

    def fenced(self, record, fence, data):
        self.episode.writes.append((record, fence, data))
        self.emit(f"write {record:03x} {fence} {hex_width(data, 128)}")

    def probe(self, record, fence, data):
        self.episode.probes.append((record, fence, data))
        self.emit(f"probe {record:03x} {fence} {hex_width(data, 128)}")

    def enable(self, q):
        self.episode.enables.append(q)
        self.emit(f"enable {q}")

    def go(self, scenario="plain"):
        """Run the episode.

        A scenario whose name starts with cut ends early, so only a prefix of
        each queue's descriptors is seen: cut_core and cut_l2_reset by a core
        reset, cut_bist
        by a BIST run, cut_drain by a BIST run stopped before its test,
        cut_disable by clearing one queue's enable. cut_park stops one queue
        by a disable, a disable and a re-enable at a new base, whose stream
        is given on restart lines, or a BIST run.
        """
        engine = self.engine
        runs = engine.run_episode(self.episode)
        self.emit(f"go {scenario}")
        for run in runs:
            for beat0, beat1 in run.descriptors:
                self.emit(f"expect {run.queue} {hex_width(beat0, 256)} {hex_width(beat1, 144)}")
        words = scenario.split()
        if words[0] == "cut_park" and words[3] == "rebase":
            q = int(words[1])
            engine.write_register(q_ctrl(q), 0)
            engine.write_register(q_base_lo(q), int(words[4], 16))
            engine.write_register(q_base_hi(q), int(words[5], 16))
            restart = Episode()
            restart.enables.append(q)
            for run in engine.run_episode(restart):
                for beat0, beat1 in run.descriptors:
                    self.emit(f"restart {run.queue} {hex_width(beat0, 256)} {hex_width(beat1, 144)}")
        self.emit("expected")
        if words[0].startswith("cut"):
            engine.forget_records(record for record, _, _ in self.episode.writes + self.episode.probes)
            engine.dispatch_count = None
            if words[0] in ("cut_core", "cut_l2_reset"):
                engine.reset_core()
            elif words[0] in ("cut_bist", "cut_drain"):
                engine.records = {}
            elif words[0] == "cut_disable":
                engine.write_register(q_ctrl(int(words[1])), 0)
            elif words[0] == "cut_park" and words[3] == "disable":
                engine.write_register(q_ctrl(int(words[1])), 0)
            elif words[0] == "cut_park" and words[3] == "bist":
                engine.records = {}
            self.episode = None
            return runs
        if words[0] == "rebase":
            q = int(words[1])
            engine.write_register(q_base_lo(q), int(words[2], 16))
            engine.write_register(q_base_hi(q), int(words[3], 16))
        for run in runs:
            self.emit(f"status {run.queue} {run.state} {run.error} {run.fence}")
        if engine.dispatch_count is not None:
            self.emit(f"dcount {engine.dispatch_count:08x}")
        self.episode = None
        return runs

    def check_fences(self, every=True):
        """FENCE_COUNT of every fence, or of those changed since the last check."""
        fences = range(FENCES) if every else sorted(self.engine.fences.touched)
        self.engine.fences.touched = set()
        for fence in fences:
            self.read(fence_count_reg(fence))
        self.read(REG_FENCE_OVF_LO)
        self.read(REG_FENCE_OVF_HI)

    def disable(self, queues):
        for q in queues:
            self.write(q_ctrl(q), 0)
            self.read_status(q)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
DERIVED = ("expect", "restart", "status", "dcount", "expected")


def replay(path):
    """Rebuild a case from its actions and return the text the model gives."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0]
    script = Script("")
    script.lines = [header]
    for text in lines[1:]:
        words = text.split()
        if not words or words[0] in DERIVED:
            continue
        kind = words[0]
        if kind == "#":
            script.emit(text)
        elif kind == "do":
            script.action(text[3:])
        elif kind == "line":
            script.line(int(words[1], 16), int(words[2], 16))
        elif kind == "regwrite":
            script.write(int(words[1], 16), int(words[2], 16))
        elif kind == "regread":
            script.read(int(words[1], 16), int(words[2], 16))
        elif kind == "argw":
            script.argument(int(words[1], 16), int(words[2]), int(words[3], 16))
        elif kind == "episode":
            script.begin([int(word) for word in words[1:]])
        elif kind == "base":
            script.base(int(words[1]), int(words[2], 16))
        elif kind == "prewrite":
            script.prewrite(int(words[1], 16), int(words[2]), int(words[3], 16))
        elif kind == "write":
            script.fenced(int(words[1], 16), int(words[2]), int(words[3], 16))
        elif kind == "probe":
            script.probe(int(words[1], 16), int(words[2]), int(words[3], 16))
        elif kind == "enable":
            script.enable(int(words[1]))
        elif kind == "go":
            script.go(" ".join(words[1:]))
        else:
            raise ModelError(f"unknown action {kind}")
    return script.text()


def main(argv):
    failures = 0
    for path in argv[1:]:
        with open(path) as handle:
            original = handle.read()
        if replay(path) != original:
            print(f"MODEL MISMATCH {path}")
            failures += 1
        else:
            print(f"model agrees {path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
