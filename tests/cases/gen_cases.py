#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Test case generator for the barrow_cp testbench
# ============================================================================
"""Writes the testbench's case scripts beside this file, with the values that
the reference model expects."""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import barrow_cp_model as m  # noqa: E402

# ----------------------------------------------------------------------------
# Shared layout
# ----------------------------------------------------------------------------
SCRATCH_FENCE = 63          # preloads and background writes, never waited on
PROBE_FENCE = 62            # probe writes of the fence-loop cases
STATIC_RECORDS = range(0, 256)
END_PAD = 6                 # a COND skip never runs past a program's END

# Knobs: fetch_ready %, fill latency min and max, disp_ready %, write gap max
KNOBS_STEADY = [100, 10, 40, 100, 6]
KNOBS_QUIET = [100, 4, 12, 100, 2]
KNOBS_SLOW_L2 = [100, 60, 160, 100, 4]
KNOBS_RANDOM = [70, 1, 60, 60, 10]
KNOBS_BACK_TO_BACK = [100, 4, 12, 100, 0]
KNOBS_PARK_STOP = [100, 2, 12, 100, 2]


def bits(rng, width):
    return rng.getrandbits(width)


class Layout:
    """Hands out command-buffer regions, each far from the others."""

    def __init__(self, rng, high=0):
        self.rng = rng
        self.next = (high << 27) | (rng.randrange(0x100, 0x800) << 12)

    def region(self, lines):
        address = self.next
        self.next += ((lines + END_PAD + 200) // 256 + 1) * 256 + self.rng.randrange(0, 64)
        return address


def finish(packets):
    return packets + [m.pkt_end()] * END_PAD


def preload_static(script, rng, records=STATIC_RECORDS):
    for record in records:
        script.argument(record, SCRATCH_FENCE, bits(rng, 128))


def dispatch(rng, record, flags=None):
    return m.pkt_dispatch(record, rng.getrandbits(8) if flags is None else flags, bits(rng, 224))


def final_checks(script, queues=range(8)):
    for q in queues:
        script.read_status(q)
    script.check_fences(every=False)
    script.read(m.REG_ENGINE_STATUS, ~m.ENGINE_FILLS_OUTSTANDING & 0xFFFFFFFF)
    if script.engine.dispatch_count is not None:
        script.read(m.REG_DISPATCH_COUNT)


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------
def traffic(script, rng, layout, queues, dispatches, fences, guarded, background, blocks=3):
    """DISPATCH streams on the queues, with fenced blocks and background writes."""
    static = list(STATIC_RECORDS)
    fence_pool = list(fences)
    guarded_pool = list(guarded)
    block_writes = []
    for q in queues:
        lines = []
        positions = sorted(rng.sample(range(8, dispatches - 20), blocks))
        chain_at = rng.randrange(dispatches // 3, 2 * dispatches // 3)
        chained = False
        count = 0
        while count < dispatches:
            if positions and count >= positions[0]:
                positions.pop(0)
                fence = fence_pool.pop(0)
                targets = [guarded_pool.pop(0), guarded_pool.pop(0)]
                lines.append(m.pkt_arm(fence, 2))
                for _ in range(rng.randrange(4, 12)):
                    lines.append(dispatch(rng, rng.choice(static)))
                    count += 1
                lines.append(m.pkt_wait(fence))
                for record in targets:
                    lines.append(dispatch(rng, record))
                    count += 1
                need = count * 16
                for record in targets:
                    block_writes.append((max(0, need - 600 - rng.randrange(200)), record, fence))
                continue
            if rng.random() < 0.04:
                lines.append(m.pkt_nop(bits(rng, 256)))
            lines.append(dispatch(rng, rng.choice(static)))
            count += 1
            if count >= chain_at and not chained:
                chained = True
                lines.append(None)
        # Each queue chains once to a second buffer
        split = lines.index(None)
        first, second = lines[:split], lines[split + 1:]
        base = layout.region(len(first) + 1)
        target = layout.region(len(second))
        script.program(base, first + [m.pkt_chain(target)] + [dispatch(rng, 0, 0xEE)] * 8)
        script.program(target, finish(second))
        script.base(q, base)

    # Background writes keep the banks busy about one cycle in four
    writes = [(time, record, fence, bits(rng, 128)) for time, record, fence in block_writes]
    scratch = list(background)
    for index in range(len(queues) * dispatches // 2):
        writes.append((index * 4 + rng.randrange(4), rng.choice(scratch), SCRATCH_FENCE, bits(rng, 128)))
    writes.sort(key=lambda item: item[0])
    for _, record, fence, data in writes:
        script.fenced(record, fence, data)


def case_workload(rng):
    script = m.Script("sustained dispatch workload on all eight queues")
    layout = Layout(rng, high=0x0012)
    preload_static(script, rng)
    script.begin(KNOBS_STEADY)
    traffic(script, rng, layout, range(8), 280, range(0, 24), range(400, 448), range(448, 512))
    for q in range(8):
        script.enable(q)
    script.go("workload 400 1000")
    final_checks(script)
    script.disable(range(8))
    return script


# ----------------------------------------------------------------------------
# Fence loop
# ----------------------------------------------------------------------------
def wait_program(fence, record, flags, rng, arm=1):
    return finish([m.pkt_arm(fence, arm), m.pkt_wait(fence), dispatch(rng, record, flags)])


def case_fence(rng):
    script = m.Script("fence loop bound and wake cases")
    layout = Layout(rng, high=0x00A5)
    preload_static(script, rng, range(0, 64))

    # One write takes every fence below zero, where it counts as released.
    # Each queue then waits on eight fences and ARMs them back to their
    # counts before.
    script.comment("every fence released after one write")
    script.begin(KNOBS_BACK_TO_BACK)
    for q in range(8):
        fences = range(8 * q, 8 * q + 8)
        packets = [m.pkt_wait(fence) for fence in fences] + [dispatch(rng, rng.randrange(64))]
        packets += [m.pkt_arm(fence, 1) for fence in fences]
        base = layout.region(len(packets))
        script.program(base, finish(packets))
        script.base(q, base)
    for fence in range(64):
        script.fenced(0x1C0 + fence % 32, fence, bits(rng, 128))
    for q in range(8):
        script.enable(q)
    script.go("plain")
    script.disable(range(8))
    script.check_fences()

    # Woken queue alone in its lane, north and south rows
    for q, fence, record in ((0, 1, 0x101), (7, 2, 0x102)):
        script.comment(f"queue {q} waits on fence {fence}; the last write and a probe in cycle 5")
        script.begin(KNOBS_QUIET)
        base = layout.region(3)
        script.program(base, wait_program(fence, record, 0x10 + q, rng))
        script.base(q, base)
        script.prewrite(record, SCRATCH_FENCE, bits(rng, 128))
        script.fenced(record, fence, bits(rng, 128))
        script.probe(record, PROBE_FENCE, bits(rng, 128))
        script.enable(q)
        script.go(f"wake {1 << q}")
        script.disable([q])

    # WAIT decoded around the cycle of the last decrement: the WAIT line is
    # held back, and the write follows its fill by 0 to 11 cycles.  The queue
    # must wake and read the new record, never the old one.  No probe is made,
    # because a write that lands before the WAIT is decoded leaves the read to
    # the parse and outside the 5-cycle bound.
    for q, fence, record in ((1, 3, 0x103), (6, 4, 0x104)):
        base = layout.region(3)
        script.program(base, wait_program(fence, record, 0x20 + q, rng))
        for offset in range(12):
            script.comment(f"queue {q} WAIT line filled {offset} cycles before the last write")
            script.begin(KNOBS_QUIET)
            if offset == 0:
                script.base(q, base)
            script.prewrite(record, SCRATCH_FENCE, bits(rng, 128))
            script.fenced(record, fence, bits(rng, 128))
            script.enable(q)
            script.go(f"sweep {q} {m.hex_width(base + 1, 43)} {offset}")
            script.disable([q])

    # Partner queue streams with disp_ready low while queue 2 waits
    script.comment("queue 2 waits while queue 3 streams into a stalled dispatch port")
    script.begin(KNOBS_QUIET)
    base = layout.region(3)
    script.program(base, wait_program(5, 0x105, 0x32, rng))
    stream = layout.region(48)
    script.program(stream, finish([dispatch(rng, rng.randrange(64)) for _ in range(48)]))
    script.base(2, base)
    script.base(3, stream)
    script.prewrite(0x105, SCRATCH_FENCE, bits(rng, 128))
    script.fenced(0x105, 5, bits(rng, 128))
    script.probe(0x105, PROBE_FENCE, bits(rng, 128))
    script.enable(3)
    script.enable(2)
    script.go("partner 2 3")
    script.disable([2, 3])

    # Both queues of lane 2 wait on one fence and read one record
    script.comment("queues 4 and 5 wait on fence 6 and are released together")
    script.begin(KNOBS_QUIET)
    base = layout.region(3)
    script.program(base, wait_program(6, 0x106, 0x44, rng))
    other = layout.region(3)
    script.program(other, wait_program(6, 0x106, 0x45, rng))
    script.base(4, base)
    script.base(5, other)
    script.prewrite(0x106, SCRATCH_FENCE, bits(rng, 128))
    script.fenced(0x106, 6, bits(rng, 128))
    script.fenced(0x106, 6, bits(rng, 128))
    script.probe(0x106, PROBE_FENCE, bits(rng, 128))
    script.enable(4)
    script.enable(5)
    script.go("wake 48")
    script.disable([4, 5])

    # A write before its ARM takes the count below zero
    script.comment("write before the ARM: fence 7 goes to -1, the ARM brings it to 0")
    script.argument(0x107, 7, bits(rng, 128))
    script.read(m.fence_count_reg(7))
    script.begin(KNOBS_QUIET)
    base = layout.region(3)
    script.program(base, wait_program(7, 0x107, 0x56, rng))
    script.base(6, base)
    script.enable(6)
    script.go("plain")
    script.read(m.fence_count_reg(7))
    script.disable([6])

    # A WAIT on a fence that is already released passes at once
    script.comment("queue 3 waits on fence 8, which no ARM has raised")
    script.begin(KNOBS_QUIET)
    base = layout.region(3)
    script.program(base, finish([m.pkt_wait(8), dispatch(rng, 0x20)]))
    script.base(3, base)
    script.enable(3)
    script.go("plain")
    script.disable([3])

    # ARMs added in cycles that also decrement their fence: with no gap
    # between writes, the fence takes a write in every cycle while the queues
    # parse their ARMs
    script.comment("queue 1 arms fence 9 while its 400 writes arrive, one in every cycle")
    script.begin(KNOBS_BACK_TO_BACK)
    base = layout.region(3)
    script.program(base, finish([m.pkt_arm(9, 400), m.pkt_wait(9), dispatch(rng, 0x109, 0x19)]))
    script.base(1, base)
    for _ in range(400):
        script.fenced(0x109, 9, bits(rng, 128))
    script.enable(1)
    script.go("plain")
    script.read(m.fence_count_reg(9))
    script.disable([1])

    script.comment("queues 2 and 5 arm fence 10 with large counts while it takes a write in every cycle")
    script.begin(KNOBS_BACK_TO_BACK)
    for q, counts in ((2, (0x0400, 0x0C00, 0x0010, 0x2800, 0x0001)), (5, (0x0300, 0x1000, 0x0801, 0x2000))):
        base = layout.region(len(counts))
        script.program(base, finish([m.pkt_arm(10, count) for count in counts]))
        script.base(q, base)
    for _ in range(700):
        script.fenced(0x10A, 10, bits(rng, 128))
    script.enable(2)
    script.enable(5)
    script.go("plain")
    script.read(m.fence_count_reg(10))
    script.disable([2, 5])

    # The write that releases fence 11 comes after 300 others, so queue 4
    # reads and decodes its LOOP while it waits and runs it once woken
    script.comment("queue 4 decodes a LOOP while it waits on fence 11")
    script.begin(KNOBS_BACK_TO_BACK)
    base = layout.region(6)
    body = [dispatch(rng, 0x21, 0x30), dispatch(rng, 0x22, 0x31)]
    script.program(base, finish([m.pkt_arm(11, 1), m.pkt_wait(11), m.pkt_loop(2, 3), *body,
                                 dispatch(rng, 0x23, 0x32)]))
    script.base(4, base)
    for _ in range(300):
        script.fenced(0x1FE, SCRATCH_FENCE, bits(rng, 128))
    script.fenced(0x10B, 11, bits(rng, 128))
    script.enable(4)
    script.go("plain")
    script.disable([4])

    # ARMs of several lanes in one cycle. Fence 12 is raised first, so that
    # the queues wait on it and all wake at its one write. They then ARM
    # fence 13 or 14, with NOPs in between that shift the lanes against each
    # other, so that every lane loses the ARM arbitration at times. The first
    # round leaves every partner queue disabled.
    counts = [0x0011, 0x0102, 0x0020, 0x0041, 0x0100, 0x0004, 0x0082, 0x0030]
    for round_number, queues in enumerate(((0, 2, 4, 6), range(8))):
        names = ", ".join(str(q) for q in queues)
        script.comment(f"queues {names} wake together and ARM fence {13 + round_number}")
        script.begin(KNOBS_QUIET)
        base = layout.region(1)
        script.program(base, finish([m.pkt_arm(12, 1)]))
        script.base(7, base)
        script.enable(7)
        script.go("plain")
        script.disable([7])
        script.begin(KNOBS_BACK_TO_BACK)
        for q in queues:
            packets = [m.pkt_wait(12)]
            for index in range(16):
                packets += [m.pkt_nop()] * rng.randrange(3)
                packets.append(m.pkt_arm(13 + round_number, counts[(q + index) % len(counts)]))
            base = layout.region(len(packets))
            script.program(base, finish(packets))
            script.base(q, base)
        for _ in range(400):
            script.fenced(0x1FE, SCRATCH_FENCE, bits(rng, 128))
        script.fenced(0x10C, 12, bits(rng, 128))
        for q in queues:
            script.enable(q)
        script.go("plain")
        script.read(m.fence_count_reg(13 + round_number))
        script.disable(queues)

    final_checks(script)
    script.check_fences()
    return script


# ----------------------------------------------------------------------------
# Control packets
# ----------------------------------------------------------------------------
PAIRS = [
    (5, 5), (5, 6), (6, 5), (1 << 63, 1), (1, 1 << 63), ((1 << 64) - 1, 0),
    (0, (1 << 64) - 1), (1 << 32, (1 << 32) - 1), ((1 << 32) - 1, 1 << 32),
    (0x123456789ABCDEF0, 0x123456789ABCDEF0), (0x8000000000000000, 0x8000000000000000),
    (0x7FFFFFFFFFFFFFFF, 0x8000000000000000),
]


def cond_program(rng, codes, predicates):
    """Each COND guards one marker DISPATCH whose flags name the test."""
    lines = []
    for code in codes:
        for index, (predicate, immediate) in enumerate(PAIRS):
            record = predicates[index]
            lines.append(m.pkt_cond(code, record, 1, immediate))
            lines.append(dispatch(rng, rng.randrange(64), (code << 4 | index) & 0xFF))
        lines.append(m.pkt_cond(code, predicates[0], 2, PAIRS[0][1] + 1))
        lines.append(dispatch(rng, 1, 0xA0 | code))
        lines.append(dispatch(rng, 2, 0xB0 | code))
    return finish(lines)


def skip_program(rng, layout, script, false_record):
    """A false COND skipping every kind of packet."""
    elsewhere = layout.region(2)
    script.program(elsewhere, finish([dispatch(rng, 3, 0xDD)]))
    never = lambda skip: m.pkt_cond(0, false_record, skip, 1)
    lines = [
        m.pkt_arm(43, 1),
        never(0), dispatch(rng, 4, 0x01),
        never(3), m.pkt_nop(), dispatch(rng, 5, 0x02), dispatch(rng, 6, 0x03), dispatch(rng, 7, 0x04),
        never(1), m.pkt_chain(elsewhere), dispatch(rng, 8, 0x05),
        never(1), m.pkt_end(), dispatch(rng, 9, 0x06),
        never(1), m.pkt_loop(2, 3), dispatch(rng, 10, 0x07), dispatch(rng, 11, 0x08),
        never(1), m.pkt_raw(0x09, bits(rng, 256)), dispatch(rng, 12, 0x09),
        never(2), m.pkt_raw(0xFF), m.pkt_wait(43), dispatch(rng, 13, 0x0A),
        never(1), m.pkt_arm(41, 7), dispatch(rng, 14, 0x0B),
        never(1), m.pkt_loop(0, 1), dispatch(rng, 15, 0x0C),
        m.pkt_cond(6, false_record, 4, 1), dispatch(rng, 16, 0x0D),
        never(40),
    ]
    lines += [dispatch(rng, 17, 0x80 + index) for index in range(40)]
    lines += [dispatch(rng, 18, 0x0E), m.pkt_chain(elsewhere), dispatch(rng, 19, 0x0F)]
    return lines


def loop_program(rng, false_record, true_record):
    body_32 = [dispatch(rng, 20 + index % 8, 0x40 + index) for index in range(32)]
    lines = [
        m.pkt_loop(3, 4), dispatch(rng, 30, 0x01), m.pkt_nop(), dispatch(rng, 31, 0x02),
        m.pkt_loop(1, 5), dispatch(rng, 32, 0x03),
        m.pkt_loop(32, 2), *body_32,
        m.pkt_loop(4, 0), dispatch(rng, 33, 0x04), m.pkt_raw(0x0B), m.pkt_loop(0, 0), m.pkt_chain(0),
        dispatch(rng, 34, 0x05),
        m.pkt_loop(3, 3), m.pkt_arm(42, 1), dispatch(rng, 35, 0x06), m.pkt_nop(),
        m.pkt_loop(4, 3), dispatch(rng, 36, 0x07), m.pkt_cond(0, false_record, 3, 1),
        dispatch(rng, 37, 0x08), dispatch(rng, 38, 0x09),
        dispatch(rng, 39, 0x0A), dispatch(rng, 40, 0x0B),
        m.pkt_loop(2, 2), m.pkt_cond(0, true_record, 5, 0), dispatch(rng, 41, 0x0C),
        dispatch(rng, 42, 0x0D),
    ]
    return finish(lines)


def chain_program(rng, layout, script, hops):
    """DISPATCHes and CHAINs, with lines after each CHAIN that must be discarded."""
    target = layout.region(8)
    lines = [dispatch(rng, rng.randrange(64)) for _ in range(3)] + [m.pkt_chain(target)]
    lines += [dispatch(rng, 50, 0xEE) for _ in range(40)]
    for hop in range(hops):
        following = layout.region(8) if hop < hops - 1 else None
        body = [dispatch(rng, rng.randrange(64)) for _ in range(rng.randrange(1, 6))]
        if following is None:
            script.program(target, finish(body))
        elif hop == 1:
            # A CHAIN to the very next line, then one to a far line
            script.program(target, body + [m.pkt_chain(target + len(body) + 1), m.pkt_chain(following)]
                           + [dispatch(rng, 51, 0xEF)] * 8)
        else:
            script.program(target, body + [m.pkt_chain(following)] + [dispatch(rng, 51, 0xEF)] * 8)
        target = following
    return lines


def error_programs(rng, layout, script):
    lead = lambda: [dispatch(rng, rng.randrange(64)) for _ in range(2)]
    return [
        lead() + [m.pkt_raw(0x08)],
        lead() + [m.pkt_raw(0xFF, bits(rng, 256))],
        lead() + [m.pkt_loop(0, 2), dispatch(rng, 1)],
        lead() + [m.pkt_loop(33, 2), dispatch(rng, 1)],
        lead() + [m.pkt_loop(63, 1), dispatch(rng, 1)],
        lead() + [m.pkt_loop(3, 2), dispatch(rng, 1, 0x01), m.pkt_loop(1, 1), dispatch(rng, 2)],
        lead() + [m.pkt_loop(3, 2), dispatch(rng, 1, 0x02), m.pkt_chain(0x10), dispatch(rng, 2)],
        lead() + [m.pkt_loop(4, 3), dispatch(rng, 1, 0x03), m.pkt_raw(0x80), dispatch(rng, 2)],
        lead() + [m.pkt_loop(3, 2), dispatch(rng, 1, 0x04), m.pkt_end(), dispatch(rng, 2)],
        [m.pkt_end()],
        lead() + [m.pkt_loop(3, 0x0102), dispatch(rng, 3, 0x05), m.pkt_nop(), m.pkt_cond(0, 60, 1, 0)],
    ]


def case_control(rng):
    script = m.Script("COND, LOOP, CHAIN, END and packet errors")
    layout = Layout(rng, high=0x0301)
    preload_static(script, rng, range(0, 64))
    predicates = list(range(64, 64 + len(PAIRS)))
    for record, (predicate, _) in zip(predicates, PAIRS):
        script.argument(record, SCRATCH_FENCE, bits(rng, 64) << 64 | predicate)
    false_record, true_record = 60, 61
    script.argument(false_record, SCRATCH_FENCE, bits(rng, 64) << 64 | 0)
    script.argument(true_record, SCRATCH_FENCE, bits(rng, 64) << 64 | 0)

    # Every compare code on every queue
    script.comment("compare codes on every queue")
    script.begin(KNOBS_STEADY)
    for q in range(8):
        packets = cond_program(rng, [(q + index) % 8 for index in range(8)], predicates)
        base = layout.region(len(packets))
        script.program(base, packets)
        script.base(q, base)
        script.enable(q)
    script.go("plain")
    final_checks(script)
    script.disable(range(8))

    # Skips and loops, and on queue 6 a stream across a 65,536-line boundary,
    # where the upper fetch address bits take the carry a cycle late
    script.comment("skip counts and loops")
    script.begin(KNOBS_STEADY)
    for q in range(8):
        if q == 6:
            base = (0x0302 << 27) | 0xFFFC
            packets = [dispatch(rng, rng.randrange(64), 0x90 + index) for index in range(10)]
            script.program(base, finish(packets))
        else:
            if q % 2 == 0:
                packets = finish(skip_program(rng, layout, script, false_record))
            else:
                packets = loop_program(rng, false_record, true_record)
            base = layout.region(len(packets))
            script.program(base, packets)
        script.base(q, base)
        script.enable(q)
    script.go("plain")
    final_checks(script)
    script.disable(range(8))

    # CHAIN with fills in flight, behind a slow L2
    script.comment("CHAIN with the lines after it still in flight")
    script.begin(KNOBS_SLOW_L2)
    for q in range(8):
        base = layout.region(48)
        script.program(base, chain_program(rng, layout, script, 2 + q % 4))
        script.base(q, base)
        script.enable(q)
    script.go("plain")
    final_checks(script)
    script.disable(range(8))

    # Packet errors, END inside a loop and a bare END. The programs move on
    # by three queues in each round, so that every queue stops on a bad LOOP
    # length once and is enabled again afterwards.
    errors = error_programs(rng, layout, script)
    for round_number in range(4):
        script.comment("packet errors")
        script.begin(KNOBS_STEADY)
        for q in range(8):
            packets = errors[(q + 3 * round_number) % len(errors)]
            base = layout.region(len(packets))
            script.program(base, finish(packets))
            script.base(q, base)
            script.enable(q)
        script.go("plain")
        final_checks(script)
        script.disable(range(8))

    # The old streams are still in the engine when every queue restarts
    # elsewhere
    script.comment("re-enable before the old stream has left the lane")
    script.begin(KNOBS_STEADY)
    for q in range(8):
        old = layout.region(6)
        script.program(old, finish([dispatch(rng, rng.randrange(64), 0x60 + index) for index in range(6)]))
        script.base(q, old)
        script.enable(q)
    script.go("cut_hold")
    for q in range(8):
        script.write(m.q_ctrl(q), 0)
    script.begin(KNOBS_STEADY)
    for q in range(8):
        new = layout.region(4)
        script.program(new, finish([dispatch(rng, rng.randrange(64), 0x70 + index) for index in range(4)]))
        script.base(q, new)
        script.enable(q)
    script.go("plain")
    final_checks(script)
    script.disable(range(8))

    # Timed restarts from head 1 after END and after a bad LOOP length. The
    # core reset clears every loop start, which then differs from the head.
    script.action("reset_core")
    script.comment("restart after END and after a bad LOOP length")
    script.begin(KNOBS_QUIET)
    looped = []
    for q in range(8):
        ended = layout.region(1)
        script.program(ended, finish([]))
        looped.append(layout.region(1))
        script.program(looped[q], finish([m.pkt_loop(0, 2)]))
        script.base(q, ended)
        script.enable(q)
    script.go("plain")
    script.disable(range(8))
    for q in range(8):
        script.action(f"restart {q} 3 0")
        script.base(q, looped[q])
        script.action(f"restart {q} 4 3")
        script.action(f"restart {q} 4 3")
    final_checks(script)
    return script


# ----------------------------------------------------------------------------
# Random command streams
# ----------------------------------------------------------------------------
class RandomStream:
    def __init__(self, rng, script, layout, fences, guarded):
        self.rng = rng
        self.script = script
        self.layout = layout
        self.fences = fences
        self.guarded = guarded
        self.writes = []

    def item(self, in_loop):
        rng = self.rng
        roll = rng.random()
        if roll < 0.55:
            return [dispatch(rng, rng.choice(STATIC_RECORDS))]
        if roll < 0.62:
            return [m.pkt_nop(bits(rng, 256))]
        if roll < 0.78:
            record = rng.choice(STATIC_RECORDS)
            immediate = rng.choice([0, 1, bits(rng, 64), 1 << 63, (1 << 64) - 1])
            return [m.pkt_cond(rng.randrange(8), record, rng.randrange(0, 4), immediate)]
        if roll < 0.86 and not in_loop:
            length = rng.randrange(1, 7)
            body = []
            while len(body) < length:
                body += self.item(True)
            body = body[:length]
            return [m.pkt_loop(length, rng.randrange(0, 4))] + body
        if roll < 0.93 and not in_loop and self.fences:
            fence = self.fences.pop(0)
            records = [self.guarded.pop(0) for _ in range(rng.randrange(1, 3))]
            lines = [m.pkt_nop()] * 3 + [m.pkt_arm(fence, len(records))]
            for _ in range(rng.randrange(0, 6)):
                lines.append(dispatch(rng, rng.choice(STATIC_RECORDS)))
            lines.append(m.pkt_wait(fence))
            for record in records:
                lines.append(dispatch(rng, record))
                self.writes.append((record, fence, bits(rng, 128)))
            return lines
        return [m.pkt_arm(rng.randrange(44, 48), rng.randrange(0, 4))]

    def program(self, length, depth=0):
        rng = self.rng
        lines = []
        while len(lines) < length:
            lines += self.item(False)
            if depth < 2 and rng.random() < 0.03:
                tail = self.program(length // 2, depth + 1)
                target = self.layout.region(len(tail))
                self.script.program(target, tail)
                lines.append(m.pkt_chain(target))
        lines += [m.pkt_nop()] * 3
        ending = rng.random()
        if ending < 0.08:
            lines.append(m.pkt_raw(rng.randrange(8, 256)))
        elif ending < 0.12:
            lines += [m.pkt_loop(3, 2), dispatch(rng, 1), m.pkt_chain(0)]
        return finish(lines)


def case_random(seed):
    rng = random.Random(1000 + seed)
    script = m.Script(f"random command streams, seed {seed}")
    layout = Layout(rng, high=rng.randrange(0, 0x10000))
    preload_static(script, rng)
    fences = list(range(0, 40))
    guarded = list(range(256, 480))
    for episode in range(2):
        script.comment(f"episode {episode}")
        script.begin(KNOBS_RANDOM)
        stream = RandomStream(rng, script, layout, fences, guarded)
        queues = list(range(8))
        rng.shuffle(queues)
        for q in queues:
            packets = stream.program(rng.randrange(20, 60))
            base = layout.region(len(packets))
            script.program(base, packets)
            script.base(q, base)
        writes = stream.writes
        for _ in range(len(writes)):
            writes.append((rng.randrange(480, 512), SCRATCH_FENCE, bits(rng, 128)))
        rng.shuffle(writes)
        for record, fence, data in writes:
            script.fenced(record, fence, data)
        for q in queues:
            script.enable(q)
        script.go("plain")
        final_checks(script)
        script.disable(range(8))
    return script


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
def short_traffic(script, rng, layout, queues, dispatches, fences, guarded):
    traffic(script, rng, layout, queues, dispatches, fences, guarded, range(480, 512), blocks=1)
    for q in queues:
        script.enable(q)


def post_reset_checks(script):
    script.read(m.REG_ID)
    for q in range(8):
        script.read(m.q_base_lo(q))
        script.read(m.q_base_hi(q))
        script.read(m.q_ctrl(q))
        script.read_status(q)
    script.read(m.REG_DISPATCH_COUNT)
    script.check_fences()


def case_reset_core(rng):
    script = m.Script("core reset alone in mid-traffic")
    layout = Layout(rng, high=0x0044)
    preload_static(script, rng)

    script.comment("core reset between the two beats of a descriptor")
    script.begin(KNOBS_STEADY)
    short_traffic(script, rng, layout, range(8), 60, range(0, 8), range(400, 416))
    script.go("cut_core 150")
    script.action(f"first_access 1f0 5 {m.hex_width(bits(rng, 128), 128)}")
    script.comment("L2 discarded the requests taken before the reset, so no fill is outstanding")
    script.read(m.REG_ENGINE_STATUS)
    script.write(m.REG_ENGINE_STATUS, m.ENGINE_FILL_TAG_ERROR)
    script.read(m.REG_ENGINE_STATUS, ~m.ENGINE_FILLS_OUTSTANDING & 0xFFFFFFFF)
    post_reset_checks(script)

    script.comment("the record written in the first cycle is read back")
    script.begin(KNOBS_STEADY)
    base = layout.region(4)
    script.program(base, finish([m.pkt_arm(5, 1), m.pkt_wait(5), dispatch(rng, 0x1F0), dispatch(rng, 7)]))
    script.base(0, base)
    script.enable(0)
    script.go("plain")
    final_checks(script, [0])
    script.disable([0])

    script.comment("register writes around a core reset")
    script.action(f"reset_core_acked {m.q_base_lo(3):04x} 0abcdee0")
    script.read(m.q_base_lo(3))
    script.action(f"reset_core_pending {m.q_base_lo(4):04x} 13572460")
    script.read(m.q_base_lo(4))
    script.read(m.REG_FENCE_COUNT + 4 * 5)

    script.comment("core reset while L2 holds every fill of the full rings")
    script.begin(KNOBS_STEADY)
    short_traffic(script, rng, layout, range(8), 40, range(16, 24), range(432, 448))
    script.go("cut_l2_reset")
    script.read(m.REG_ENGINE_STATUS)
    post_reset_checks(script)

    script.comment("traffic after the resets")
    script.begin(KNOBS_RANDOM)
    short_traffic(script, rng, layout, range(8), 30, range(8, 16), range(416, 432))
    script.go("plain")
    final_checks(script)
    script.disable(range(8))
    return script


def case_reset_reg(rng):
    script = m.Script("register reset alone in mid-traffic")
    layout = Layout(rng, high=0x0100)
    preload_static(script, rng)
    script.write(m.q_base_lo(7), 0x00001220)
    script.begin(KNOBS_STEADY)
    short_traffic(script, rng, layout, range(7), 80, range(0, 7), range(400, 414))
    script.go(f"reset_reg {m.q_base_lo(7):04x} 00001220 7654fe00")
    final_checks(script, range(7))
    script.write(m.q_base_lo(7), 0x0ACE0000)
    script.read(m.q_base_lo(7))
    script.disable(range(7))
    return script


def case_reset_tap(rng):
    script = m.Script("TAP reset alone in mid-traffic")
    layout = Layout(rng, high=0x0200)
    preload_static(script, rng)
    script.begin(KNOBS_STEADY)
    short_traffic(script, rng, layout, range(8), 80, range(0, 8), range(400, 416))
    script.go("reset_tap")
    final_checks(script)
    script.disable(range(8))
    return script


def case_reg_core_reset():
    script = m.Script("register accesses that meet a core reset")
    script.comment("a write of Q_BASE_LO of queue 0, with the reset falling 4 to 80 ns after reg_req rises")
    script.action(f"reset_access write once {m.q_base_lo(0):04x} 0aaa0000 00000000 4.0 1.5 52 5")
    script.comment("reads of Q_BASE_LO of queue 1, which the reset clears, and of ID")
    script.action(f"reset_access read once {m.q_base_lo(1):04x} 12345660 00000000 4.0 1.5 52 5")
    script.action(f"reset_access read once {m.REG_ID:04x} {m.ID_VALUE:08x} {m.ID_VALUE:08x} 4.0 1.5 52 5")
    script.comment("requests raised while the core is in reset, which ends with no second reset")
    script.action(f"held_access write {m.q_base_lo(0):04x} 0aaa0000 0.5 2.5 16")
    script.action(f"held_access read {m.REG_ID:04x} {m.ID_VALUE:08x} 1.3 2.5 16")
    script.comment("requests raised while the core is in reset, and a second reset after it ends")
    script.action(f"reset_access write twice {m.q_base_lo(0):04x} 0aaa0000 00000000 0.5 1.0 31 20")
    script.action(f"reset_access read twice {m.REG_ID:04x} {m.ID_VALUE:08x} {m.ID_VALUE:08x} 0.5 1.0 31 20")
    script.action(f"reset_access write twice {m.q_base_lo(0):04x} 0aaa0000 00000000 0.5 1.0 31 6")
    post_reset_checks(script)
    return script


# ----------------------------------------------------------------------------
# Fetch after a queue stops
# ----------------------------------------------------------------------------
def case_fetch_withdraw(rng):
    script = m.Script("fetch requests waiting behind a held request when their queue stops")
    layout = Layout(rng, high=0x0321)
    script.action("reset_core")
    preload_static(script, rng, range(0, 64))
    streams = []
    for q in (0, 1):
        base = layout.region(300)
        script.program(base, finish([dispatch(rng, rng.randrange(64)) for _ in range(300)]))
        streams.append(base)

    trials = [(20, "disable"), (60, "rebase"), (150, "disable"), (4, "rebase"), (40, "bist")]
    for after, mode in trials:
        script.comment(f"queue 0 stopped by {mode} after {after} descriptors, with L2 holding a request of queue 1")
        script.begin(KNOBS_STEADY)
        for q in (0, 1):
            script.base(q, streams[q])
            script.enable(q)
        scenario = f"cut_park 0 {after} {mode}"
        if mode == "rebase":
            moved = layout.region(24)
            script.program(moved, finish([dispatch(rng, rng.randrange(64)) for _ in range(24)]))
            scenario += f" {(moved & 0x7FFFFFF) << 5:08x} {(moved >> 27) & 0xFFFF:08x}"
        script.go(scenario)
        if mode == "bist":
            script.action("reset_core")
            post_reset_checks(script)
        else:
            script.read_status(0)
            script.read_status(1)
            script.read(m.REG_ENGINE_STATUS)
            script.disable([0, 1])

    # A queue that stops by itself, at END or at a packet error, some 40 lines
    # behind the fetch, while L2 holds one of its requests and the next waits
    preload_static(script, rng, range(0, 64))
    for stop in ("end", "error"):
        script.comment(f"queue 0 stops at {'END' if stop == 'end' else 'a packet error'} "
                       "with a request waiting behind one that L2 holds")
        base = layout.region(171)
        if stop == "end":
            stop_packet = m.pkt_end()
        else:
            stop_packet = m.pkt_raw(rng.randrange(0x08, 0x100), bits(rng, 256))
        script.program(base, [dispatch(rng, rng.randrange(64)) for _ in range(100)] + [stop_packet]
                       + [dispatch(rng, rng.randrange(64)) for _ in range(70)])
        script.begin(KNOBS_PARK_STOP)
        script.base(0, base)
        script.enable(0)
        script.go("park_stop 0 76")
        script.read_status(0)
        script.read(m.REG_ENGINE_STATUS)
        script.disable([0])
    return script


# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------
def case_bist(rng):
    script = m.Script("memory BIST through the TAP")
    layout = Layout(rng, high=0x0B15)
    preload_static(script, rng)

    script.comment("BIST started in mid-traffic")
    script.begin(KNOBS_STEADY)
    short_traffic(script, rng, layout, range(8), 40, range(0, 8), range(400, 416))
    script.go("cut_bist 60")
    script.action("reset_core")
    script.action("bist_idle")
    post_reset_checks(script)

    script.comment("mission traffic after BIST, with the run bit still 1")
    preload_static(script, rng, range(0, 256))
    script.begin(KNOBS_STEADY)
    short_traffic(script, rng, layout, range(8), 30, range(8, 16), range(416, 432))
    script.go("plain")
    final_checks(script)
    script.disable(range(8))

    script.comment("the run bit cleared while BIST waits for the fills that L2 holds")
    script.begin(KNOBS_STEADY)
    short_traffic(script, rng, layout, range(8), 30, range(16, 24), range(432, 448))
    script.go("cut_drain 40")
    script.action("reset_core")
    post_reset_checks(script)

    script.comment("a run stopped by clearing the run bit, by a core reset and by the TAP reset")
    script.action("bist_stop run")
    script.action("reset_core")
    script.action("bist_stop core")
    script.action("bist_stop trst")
    script.action("reset_core")
    script.action("bypass")

    preload_static(script, rng, range(0, 64))
    script.begin(KNOBS_STEADY)
    base = layout.region(4)
    script.program(base, finish([dispatch(rng, 5), dispatch(rng, 6), dispatch(rng, 7)]))
    script.base(1, base)
    script.enable(1)
    script.go("plain")
    final_checks(script, [1])
    script.check_fences()
    return script


def case_bist_fault():
    script = m.Script("memory BIST with faulty macros, and the TAP held by scan_mode")
    script.comment("scan_mode holds the TAP in Test-Logic-Reset, so the run bit cannot be set")
    script.action("scan_mode")
    script.action("tap_no_shift")
    script.comment("exactly the macros that the run's +ram_fault names fail")
    script.action("bist")
    script.comment("after done the run bit stays 1 and starts nothing, then it is cleared and set again")
    script.action("bist_again")
    script.action("reset_core")
    script.action("bist_idle")
    post_reset_checks(script)
    return script


def case_bist_status_reset():
    script = m.Script("MBIST_STATUS read across a core reset")
    script.comment("rst_core_n falls -20 to 84 ns from the rising edge of tck into Select-DR-Scan")
    script.action("bist_status_reset -20.0 8.0 14")
    post_reset_checks(script)
    return script


def case_bist_update_edge():
    script = m.Script("MBIST_CTRL run bit set at the falling edge of tck in Update-DR")
    script.comment("tck stopped at 0 after the falling edge in Update-DR")
    script.action("run_at_update stopped 8")
    script.action("reset_core")
    script.comment("tck running on")
    script.action("run_at_update running 8")
    script.action("reset_core")
    post_reset_checks(script)
    return script


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
UNMAPPED = [0x0014, 0x0018, 0x0020, 0x00FC, 0x0180, 0x01FC, 0x0300, 0x0304, 0x0400, 0x1000, 0x4200,
            0x8000, 0xFFFC]


def case_regs(rng):
    script = m.Script("register map, sticky flags and status")
    layout = Layout(rng, high=0x0777)
    preload_static(script, rng, range(0, 64))

    script.comment("identification, aliases and unmapped addresses")
    for address in (m.REG_ID, 0x0001, 0x0002, 0x0003):
        script.read(address)
    for address in UNMAPPED:
        script.write(address, 0xFFFFFFFF)
        script.read(address)
    script.read(m.REG_ENGINE_STATUS, ~m.ENGINE_FILLS_OUTSTANDING & 0xFFFFFFFF)

    script.comment("queue bases")
    for pattern in (0xFFFFFFFF, 0x00000000, 0xAAAAAAAA, 0x55555555):
        for q in range(8):
            script.write(m.q_base_lo(q), pattern)
            script.write(m.q_base_hi(q), ~pattern & 0xFFFFFFFF)
        for q in range(8):
            script.read(m.q_base_lo(q))
            script.read(m.q_base_hi(q))
    for q in range(8):
        script.write(m.q_base_lo(q), (0x1234560 + 0x1111 * q) << 5)
        script.write(m.q_base_hi(q), 0x8000 | q << 4 | q)
    for q in range(8):
        script.read(m.q_base_lo(q))
        script.read(m.q_base_hi(q))
        script.read(m.q_ctrl(q))
        script.read_status(q)

    script.comment("read-only registers ignore writes")
    for address in (m.REG_ID, m.REG_DISPATCH_COUNT, m.q_status(2), m.fence_count_reg(9)):
        script.write(address, 0x5A5A5A5A)
        script.read(address)

    script.comment("queue states, error codes and fence overflow")
    script.begin(KNOBS_STEADY)
    programs = [
        [dispatch(rng, 1), dispatch(rng, 2)],
        [dispatch(rng, 3), m.pkt_raw(0x0C)],
        [m.pkt_loop(0, 1), dispatch(rng, 4)],
        [m.pkt_arm(17, 3), dispatch(rng, 5), m.pkt_wait(17), dispatch(rng, 6)],
        [m.pkt_arm(33, 0x1234), m.pkt_loop(2, 2), m.pkt_nop(), m.pkt_chain(0)],
        [m.pkt_arm(5, 0xFFFF), m.pkt_arm(6, 0x7FFF), m.pkt_arm(6, 1), dispatch(rng, 7)],
        [m.pkt_arm(40, 0x8000), m.pkt_arm(40, 0x7FFF), m.pkt_arm(41, 0xFFFF), m.pkt_arm(41, 0xFFFF)],
        [m.pkt_arm(31, 0x7FFF), m.pkt_arm(63 - 31, 5), m.pkt_wait(63 - 31), dispatch(rng, 8)],
    ]
    for q, packets in enumerate(programs):
        base = layout.region(len(packets))
        script.program(base, finish(packets))
        script.base(q, base)
        script.enable(q)
    script.go("plain")
    final_checks(script)
    script.read(m.q_ctrl(3))

    script.comment("sticky overflow flags clear only where 1 is written")
    script.write(m.REG_FENCE_OVF_LO, 0x00000000)
    script.read(m.REG_FENCE_OVF_LO)
    script.write(m.REG_FENCE_OVF_LO, 1 << 5)
    script.read(m.REG_FENCE_OVF_LO)
    script.write(m.REG_FENCE_OVF_HI, 1 << 9)
    script.read(m.REG_FENCE_OVF_HI)
    script.write(m.REG_FENCE_OVF_LO, 0xFFFFFFFF)
    script.write(m.REG_FENCE_OVF_HI, 0xFFFFFFFF)
    script.read(m.REG_FENCE_OVF_LO)
    script.read(m.REG_FENCE_OVF_HI)

    script.comment("enable of an ENDED queue has no effect; a waiting queue leaves its wait when disabled")
    script.write(m.q_ctrl(0), 1)
    script.read_status(0)
    script.read(m.REG_ENGINE_STATUS, ~m.ENGINE_FILLS_OUTSTANDING & 0xFFFFFFFF)
    script.disable(range(8))
    script.read(m.REG_ENGINE_STATUS, ~m.ENGINE_FILLS_OUTSTANDING & 0xFFFFFFFF)

    script.comment("fill-tag error flag")
    script.action("stray_fill")
    script.read(m.REG_ENGINE_STATUS, ~m.ENGINE_FILLS_OUTSTANDING & 0xFFFFFFFF)
    script.write(m.REG_ENGINE_STATUS, 0xFFFFFBFF)
    script.read(m.REG_ENGINE_STATUS, ~m.ENGINE_FILLS_OUTSTANDING & 0xFFFFFFFF)
    script.write(m.REG_ENGINE_STATUS, m.ENGINE_FILL_TAG_ERROR)
    script.read(m.REG_ENGINE_STATUS, ~m.ENGINE_FILLS_OUTSTANDING & 0xFFFFFFFF)

    script.comment("fills outstanding while L2 holds them; Q_BASE written while the queue waits")
    script.begin(KNOBS_STEADY)
    base = layout.region(5)
    script.program(base, finish([m.pkt_arm(20, 1), m.pkt_wait(20), dispatch(rng, 9), dispatch(rng, 10)]))
    script.base(2, base)
    script.fenced(0x120, 20, bits(rng, 128))
    script.enable(2)
    moved = layout.region(3)
    script.program(moved, finish([dispatch(rng, 11, 0x77)]))
    script.go(f"rebase 2 {(moved & 0x7FFFFFF) << 5:08x} {(moved >> 27) & 0xFFFF:08x}")
    script.read(m.q_base_lo(2))
    script.read(m.q_base_hi(2))
    script.disable([2])
    script.begin(KNOBS_STEADY)
    script.enable(2)
    script.go("plain")
    final_checks(script, [2])
    script.disable([2])

    script.comment("a disable in mid-stream sends at most one more descriptor")
    script.begin(KNOBS_STEADY)
    base = layout.region(200)
    script.program(base, finish([dispatch(rng, rng.randrange(64)) for _ in range(200)]))
    script.base(6, base)
    script.enable(6)
    script.go("cut_disable 6 40")
    script.read_status(6)

    script.comment("a disable in mid-stream of COND packets")
    script.begin(KNOBS_STEADY)
    base = layout.region(200)
    packets = []
    for index in range(50):
        packets.append(dispatch(rng, rng.randrange(64)))
        packets += [m.pkt_cond(6, rng.randrange(64), 0, 0)] * 3
    script.program(base, finish(packets))
    script.base(7, base)
    script.enable(7)
    script.go("cut_disable 7 12")
    script.read_status(7)

    script.comment("a fence saturates at -32768 under writes")
    script.action("argw_burst 1f1 50 32770")
    script.read(m.fence_count_reg(50))
    script.read(m.REG_FENCE_OVF_HI)
    script.read(m.REG_FENCE_OVF_LO)

    script.comment("ARMs of 0 meet writes to the saturated fence 50")
    script.write(m.REG_FENCE_OVF_HI, 1 << 18)
    script.begin(KNOBS_BACK_TO_BACK)
    base = layout.region(4)
    script.program(base, finish([m.pkt_arm(50, 0)] * 4))
    script.base(0, base)
    for _ in range(200):
        script.fenced(0x1F1, 50, bits(rng, 128))
    script.enable(0)
    script.go("plain")
    script.read(m.fence_count_reg(50))
    script.read(m.REG_FENCE_OVF_HI)
    script.disable([0])
    return script


# ----------------------------------------------------------------------------
# Idle
# ----------------------------------------------------------------------------
def case_idle(rng):
    script = m.Script("engine configured and then idle")
    layout = Layout(rng, high=0x0009)
    preload_static(script, rng, range(0, 64))
    script.begin(KNOBS_STEADY)
    for q in range(8):
        base = layout.region(24)
        script.program(base, finish([dispatch(rng, rng.randrange(64)) for _ in range(24)]))
        script.base(q, base)
        script.enable(q)
    script.go("plain")
    script.disable(range(0, 8, 2))
    script.action("idle 6000")
    final_checks(script)
    return script


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
CASES = {
    "workload": lambda: case_workload(random.Random(1)),
    "fence": lambda: case_fence(random.Random(2)),
    "control": lambda: case_control(random.Random(3)),
    "random_1": lambda: case_random(1),
    "random_2": lambda: case_random(2),
    "reset_core": lambda: case_reset_core(random.Random(4)),
    "reset_reg": lambda: case_reset_reg(random.Random(5)),
    "reset_tap": lambda: case_reset_tap(random.Random(6)),
    "bist": lambda: case_bist(random.Random(7)),
    "bist_fault": case_bist_fault,
    "regs": lambda: case_regs(random.Random(8)),
    "idle": lambda: case_idle(random.Random(9)),
    "reg_core_reset": case_reg_core_reset,
    "bist_status_reset": case_bist_status_reset,
    "fetch_withdraw": lambda: case_fetch_withdraw(random.Random(10)),
    "bist_update_edge": case_bist_update_edge,
}


def main():
    for name, build in CASES.items():
        script = build()
        path = HERE / f"{name}.case"
        path.write_text(script.text())
        print(f"{path.name}: {len(script.lines)} lines")


if __name__ == "__main__":
    main()
