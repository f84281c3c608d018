#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: writes the testbench cases into tests/cases
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import lsu_ecc  # noqa: E402
import lsu_model as m  # noqa: E402
from lsu_cases import Case, CHECK_ERROR, CHECK_EITHER, CHECK_NONE, \
    AHB_CORE_RESET, AHB_FABRIC_RESET, AHB_NO_TRANSFER, AHB_OTHER_SLAVE, \
    AHB_PIPELINED, AHB_SEQ  # noqa: E402

# ============================================================================
# Addresses
# ============================================================================


def new_line(case, set_index):
    while True:
        tag = case.rng.getrandbits(35)
        if tag >> 31 < m.LANE0_MALFORMED_REGION:
            return tag << 7 | set_index


def lane0_malformed_line(case, set_index):
    return (m.LANE0_MALFORMED_REGION << 31 | case.rng.getrandbits(31)) << 7 | set_index


def malformed_line(case, set_index, both_high):
    top = 0xF if both_high else 0xE
    return (top << 31 | case.rng.getrandbits(31)) << 7 | set_index


def address(line, bank, offset=0):
    return m.line_address(line, bank, offset)


def populate(case, sets, ways=range(8), gap=3):
    lines = {}
    for set_index in sets:
        for way in ways:
            line = new_line(case, set_index)
            case.fill(line, way)
            lines[(set_index, way)] = line
            case.wait(gap)
    case.settle()
    case.drain()
    return lines


def random_load(case, lane, lines, bank=None, ontime=False, keys=None):
    """A hit load to a random resident line that differs from the lane's
    previous address."""
    keys = keys or list(lines)
    while True:
        key = case.rng.choice(keys)
        b = case.rng.randrange(8) if bank is None else bank
        size = case.rng.randrange(4)
        va = address(lines[key], b, case.random_offset(size))
        if va != case.last_va[lane]:
            return case.load(lane, va, size | case.rng.getrandbits(1) << 2, ontime=ontime)


# ============================================================================
# workload: bank-spread stream on all lanes
# ============================================================================

STREAM_CYCLES = 2040
WINDOW_CYCLES = 2000


def workload():
    case = Case("workload", 11)
    case.phase("fill the data array")
    lines = populate(case, range(128))
    case.clear_counters()

    case.phase("bank-spread stream")
    for cycle in range(STREAM_CYCLES):
        banks = case.rng.sample(range(8), 3)
        for lane in range(3):
            random_load(case, lane, lines, bank=banks[lane], ontime=True)
        if cycle == 40:
            case.window(WINDOW_CYCLES)
        case.wait(1)
    case.check_counters()
    return case


# ============================================================================
# conflicts: steering conflicts, pairs and merged reads (R6, R7)
# ============================================================================


P2_CYCLES = 150
P2_DEADLINE = 200


def conflicts():
    case = Case("conflicts", 12)
    lines = populate(case, range(0, 16))
    keys = list(lines)
    case.set_ctrl(0)
    case.clear_counters()

    case.phase("two lanes to one bank")
    for _ in range(40):
        bank = case.rng.randrange(8)
        pair_lanes = case.rng.sample(range(3), 2)
        first, second = case.rng.sample(keys, 2)
        case.load(pair_lanes[0], address(lines[first], bank, 0), 3, ontime=None)
        case.load(pair_lanes[1], address(lines[second], bank, 0), 3, ontime=None)
        third = [n for n in range(3) if n not in pair_lanes][0]
        random_load(case, third, lines, bank=(bank + case.rng.randrange(1, 8)) % 8,
                    ontime=None)
        case.wait(case.rng.choice([1, 2, 4, 7]))
    case.drain()

    case.phase("three lanes to one bank")
    for _ in range(30):
        bank = case.rng.randrange(8)
        chosen = case.rng.sample(keys, 3)
        for lane in range(3):
            random_load(case, lane, lines, bank=bank, keys=[chosen[lane]])
        case.wait(case.rng.choice([1, 3, 6]))
    case.drain()
    case.check_counters()

    case.phase("two lanes to one word")
    case.clear_counters()
    for _ in range(40):
        key = case.rng.choice(keys)
        bank = case.rng.randrange(8)
        pair_lanes = case.rng.sample(range(3), 2)
        for lane in pair_lanes:
            while True:
                size = case.rng.randrange(4)
                va = address(lines[key], bank, case.random_offset(size))
                if va != case.last_va[lane]:
                    break
            case.load(lane, va, size | case.rng.getrandbits(1) << 2, ontime=True)
        third = [n for n in range(3) if n not in pair_lanes][0]
        if case.rng.random() < 0.7:
            random_load(case, third, lines, bank=(bank + case.rng.randrange(1, 8)) % 8,
                        ontime=True)
        case.wait(case.rng.choice([1, 2, 5]))
    case.check_counters()

    case.phase("three lanes to one word")
    case.clear_counters()
    for _ in range(30):
        key = case.rng.choice(keys)
        bank = case.rng.randrange(8)
        for lane in range(3):
            while True:
                size = case.rng.randrange(4)
                va = address(lines[key], bank, case.random_offset(size))
                if va != case.last_va[lane]:
                    break
            case.load(lane, va, size | case.rng.getrandbits(1) << 2)
        case.wait(case.rng.choice([1, 2, 6]))
    case.check_counters()

    case.phase("stream with same-bank pairs")
    case.clear_counters()
    cooldown = [0] * 8
    for cycle in range(400):
        free = [b for b in range(8) if cooldown[b] == 0]
        banks = case.rng.sample(free, 3)
        if cycle % 3 == 0:
            pair_lanes = [(0, 1), (1, 2), (0, 2)][cycle // 3 % 3]
            banks[pair_lanes[1]] = banks[pair_lanes[0]]
            cooldown[banks[pair_lanes[0]]] = 6
        for lane in range(3):
            random_load(case, lane, lines, bank=banks[lane], ontime=None)
        cooldown = [max(0, value - 1) for value in cooldown]
        case.wait(1)
    case.check_counters()

    case.phase("stream into two banks")
    case.set_ctrl(16)
    case.clear_counters()
    for cycle in range(300):
        for lane in range(3):
            if case.rng.random() < 0.8:
                random_load(case, lane, lines, bank=case.rng.randrange(2), ontime=False)
        case.wait(1)
    case.check_counters()

    # Every lane loads one bank in every cycle, so two of them stall while
    # its buffer takes one entry at a time. A stalled lane moves ahead of
    # every lane that steers a load, so none waits for ever.
    case.phase("P2 three lanes on one bank")
    case.set_ctrl(0)
    case.clear_counters()
    for cycle in range(P2_CYCLES):
        for lane in range(3):
            key = case.rng.choice(keys)
            va = address(lines[key], 2, case.random_offset(3))
            case.load(lane, va, 3, deadline=P2_DEADLINE)
        case.wait(1)
    case.check_counters()
    case.set_ctrl(16)
    return case


# ============================================================================
# writes: fills and stores among loads (R1, R3, R8, cases S2 and S6)
# ============================================================================


# Late loads of one word under a partial store
HOLD_LATE_LOADS = 24


def writes():
    case = Case("writes", 13)
    lines = populate(case, range(20, 36))
    keys = list(lines)
    case.clear_counters()

    case.phase("stores among loads")
    for _ in range(60):
        set_index, way = case.rng.choice(keys)
        bank = case.rng.randrange(8)
        mask = case.rng.choice([0xFF, 0x0F, 0xF0, 0x01, 0x80, 0x3C, 0x00, 0x5A])
        case.store(bank, set_index, way, mask, case.rng.getrandbits(64))
        for lane in range(3):
            if case.rng.random() < 0.6:
                size = case.rng.randrange(4)
                va = address(lines[(set_index, way)], bank, case.random_offset(size))
                if va != case.last_va[lane]:
                    case.load(lane, va, size | case.rng.getrandbits(1) << 2)
        for delay in range(case.rng.randrange(2, 9)):
            lane = case.rng.randrange(3)
            size = case.rng.randrange(4)
            va = address(lines[(set_index, way)], bank, case.random_offset(size))
            if va != case.last_va[lane]:
                case.load(lane, va, size | case.rng.getrandbits(1) << 2)
            case.wait(1)
    case.drain()
    case.check_counters()

    case.phase("R1 partial store and load")
    for lead in [4, 3, 2, 3, 2, 1]:
        for same_set in [False, True]:
            (set_a, way_a), (set_b, way_b) = case.rng.sample(keys, 2)
            if same_set:
                set_b = set_a
                way_b = (way_a + 2 + case.rng.randrange(5)) % 8
                if way_b // 2 == way_a // 2:
                    way_b = (way_b + 2) % 8
            elif way_b // 2 == way_a // 2:
                way_b = (way_b + 2) % 8
            bank = case.rng.randrange(8)
            case.load(0, address(lines[(set_b, way_b)], bank, 0), 3)
            case.wait(lead)
            case.store(bank, set_a, way_a, 0x0F, case.rng.getrandbits(64))
            case.load(1, address(lines[(set_b, way_b)], bank, 4), 2)
            case.wait(1)
            case.load(2, address(lines[(set_b, way_b)], bank, 2), 1)
            case.wait(12)
            case.load(0, address(lines[(set_a, way_a)], bank, 0), 3)
            case.load(1, address(lines[(set_b, way_b)], bank, 0), 3)
            case.wait(12)
    case.drain()

    case.phase("R3 fill behind partial store")
    for mask in [0x0F, 0xF0, 0x01, 0xFF]:
        set_index, way = case.rng.choice(keys)
        bank = case.rng.randrange(8)
        old_line = lines[(set_index, way)]
        case.store(bank, set_index, way, mask, case.rng.getrandbits(64))
        new = new_line(case, set_index)
        case.fill(new, way)
        lines[(set_index, way)] = new
        for delay in range(10):
            lane = delay % 3
            case.load(lane, address(new, bank, 0) if delay % 2 else address(old_line, bank, 0), 3)
            case.wait(1)
        case.wait(10)
        for lane in range(3):
            case.load(lane, address(new, (bank + lane) % 8, 0), 3)
        case.wait(20)
    case.drain()

    case.phase("S2 store and two fills")
    for _ in range(4):
        (set_s, way_s), (set_f, way_f) = case.rng.sample(keys, 2)
        if set_f == set_s:
            continue
        bank = case.rng.randrange(8)
        case.store(bank, set_s, way_s, case.rng.choice([0xFF, 0x33]), case.rng.getrandbits(64),
                   with_next=True)
        first = new_line(case, set_f)
        case.fill(first, way_f)
        lines[(set_f, way_f)] = first
        case.wait(1)
        second = new_line(case, set_s)
        case.fill(second, way_s)
        lines[(set_s, way_s)] = second
        case.wait(14)
        for lane in range(3):
            case.load(lane, address(second, bank if lane == 0 else (bank + lane) % 8, 0), 3)
        case.wait(1)
        for lane in range(3):
            case.load(lane, address(first, (bank + lane) % 8, 0), 3)
        case.wait(20)
    case.drain()

    # A fill and a store offered together are accepted in two cycles, fill
    # first, so a store to the replaced way writes into the new line. A store
    # offered a cycle ahead of the fill writes into the old one.
    case.phase("P4 fill and store together")
    for mask in [0xFF, 0x3C, 0xFF, 0x81]:
        set_index, way = case.rng.choice(keys)
        bank = case.rng.randrange(8)
        new = new_line(case, set_index)
        case.fill(new, way, with_next=True)
        lines[(set_index, way)] = new
        case.store(bank, set_index, way, mask, case.rng.getrandbits(64))
        case.wait(14)
        for lane in range(3):
            case.load(lane, address(new, (bank + lane) % 8, 0), 3)
        case.wait(20)
    for mask in [0xFF, 0x0F]:
        set_index, way = case.rng.choice(keys)
        bank = case.rng.randrange(8)
        case.store(bank, set_index, way, mask, case.rng.getrandbits(64))
        case.wait(1)
        new = new_line(case, set_index)
        case.fill(new, way)
        lines[(set_index, way)] = new
        case.wait(14)
        for lane in range(3):
            case.load(lane, address(new, (bank + lane) % 8, 0), 3)
        case.wait(20)
    case.drain()

    case.phase("S6 load while a fill writes")
    for lead in [2, 3, 4, 2, 3, 4]:
        set_index, way = case.rng.choice(keys)
        other = (way + case.rng.randrange(1, 8)) % 8
        bank = case.rng.randrange(8)
        case.load(0, address(lines[(set_index, other)], bank, 0), 3)
        case.load(1, address(lines[(set_index ^ 1, way)], bank, 0), 3)
        case.wait(lead)
        new = new_line(case, set_index)
        case.fill(new, way)
        lines[(set_index, way)] = new
        case.load(2, address(lines[(set_index, other)], (bank + 1) % 8, 0), 3)
        case.wait(20)
    case.drain()

    case.phase("R8 refill of a used way")
    for _ in range(4):
        set_index, way = case.rng.choice(keys)
        first = new_line(case, set_index)
        case.fill(first, way, words=[(1 << 64) - 1] * 8)
        lines[(set_index, way)] = first
        case.wait(6)
        for bank in range(8):
            case.load(bank % 3, address(first, bank, 0), 3)
            case.wait(1)
        second = new_line(case, set_index)
        case.fill(second, way, words=[case.rng.getrandbits(64) & 0x5555_5555_5555_5555
                                      for _ in range(8)])
        lines[(set_index, way)] = second
        case.wait(6)
        for bank in range(8):
            case.load(bank % 3, address(second, bank, 0), 3)
            case.wait(1)
        case.load(0, address(first, 0, 0), 3)
        case.wait(12)
    case.drain()

    case.phase("partial store holds in each bank")
    for bank in range(8):
        set_index, way = case.rng.choice(keys)
        line = lines[(set_index, way)]

        # Loads accepted three cycles to none before the store are picked in
        # its read cycle or while its word is held.
        for lead, lanes in enumerate([(0, 1), (0, 1), (2,), (0, 1)]):
            for lane in lanes:
                size = case.rng.randrange(3)
                case.load(lane, address(line, bank, case.random_offset(size)),
                          size | case.rng.getrandbits(1) << 2)
            if lead == 3:
                case.store(bank, set_index, way, case.rng.choice([0x0F, 0x3C, 0x81, 0xFE]),
                           case.rng.getrandbits(64))
            case.wait(1)
        case.load(2, address(line, bank, 0), 3)
        case.wait(24)
    case.drain()

    # Late loads of one word wait for grants, which come in every cycle once
    # the lanes go idle, so every entry that holds one is ready during the
    # partial store's hold. An on-time pair to the word takes the last two
    # entries and reaches its pick in the first cycle of the hold.
    case.phase("partial store over late loads")
    case.set_ctrl(0)
    for bank in range(8):
        run = QueueRun(case, lines, bank, keys)
        key = case.rng.choice(keys)
        for _ in range(HOLD_LATE_LOADS):
            run.step([run.late(key)], key[1] // 2)
        run.finish(key[1] // 2)
        line = lines[key]
        case.load(0, address(line, bank, 0), 2)
        case.load(1, address(line, bank, 4), 2)
        case.wait(2)
        case.store(bank, key[0], key[1], case.rng.choice([0x0F, 0x3C, 0x81, 0xFE]),
                   case.rng.getrandbits(64))
        case.drain()
    case.set_ctrl(16)

    case.phase("fills among loads to one set")
    set_index = case.rng.choice(range(20, 36))
    for cycle in range(120):
        for lane in range(3):
            way = case.rng.randrange(8)
            random_load(case, lane, lines, keys=[(set_index, way)])
        if cycle % 9 == 4:
            way = case.rng.randrange(8)
            new = new_line(case, set_index)
            case.fill(new, way)
            lines[(set_index, way)] = new
        case.wait(1)
    case.drain()
    case.check_counters()
    return case


# ============================================================================
# ecc: injected errors, the ECC log and partial stores (R4)
# ============================================================================


def logged_load(case, lane, va, op=3, store=False):
    """A load that finds the error of its word; the log keeps the first."""
    load = case.load(lane, va, op)
    bank = m.bank_of(va)
    set_index = m.set_of(va)
    way = case.way_of(m.line_of(va))
    word = case.array.current(bank, set_index, way).codeword
    kind, _, syndrome = lsu_ecc.decode(word)
    if kind != lsu_ecc.CLEAN:
        case.regs.log_error(bank, set_index, way, syndrome, kind == lsu_ecc.DOUBLE, store)
    return load


# Every codeword bit is injected once as BIT0 and once as BIT1 of a double
# error, BIT1 running through the bits in another order. Single errors take
# bank BIT0 mod 8, so that each bank corrects every eighth bit.
INJECT_BATCH = 36
INJECT_STRIDE = 5
INJECT_OFFSET = 7


def inject_every_bit(case, lines, double):
    for first in range(0, lsu_ecc.CODE_BITS, INJECT_BATCH):
        batch = []
        targets = case.rng.sample(sorted(lines), INJECT_BATCH)
        for bit0, (set_index, way) in zip(range(first, first + INJECT_BATCH), targets):
            if double:
                bank = case.rng.randrange(8)
                bit1 = (INJECT_STRIDE * bit0 + INJECT_OFFSET) % lsu_ecc.CODE_BITS
            else:
                bank = bit0 % 8
                bit1 = case.rng.randrange(lsu_ecc.CODE_BITS)
            case.ahb_write(m.REG_INJECT, m.inject_value(bank, bit0, bit1, double))
            case.ahb_sync()
            case.wait(2)
            line = new_line(case, set_index)
            case.fill(line, way)
            lines[(set_index, way)] = line
            case.wait(4)
            batch.append((line, bank))
        case.set_inject(0)
        case.clear_log()

        # The first error is logged alone, and every later one overflows.
        line, bank = batch[0]
        logged_load(case, 0, address(line, bank, case.random_offset()), None)
        case.wait(4)
        for number, (line, bank) in enumerate(batch[1:]):
            logged_load(case, number % 3, address(line, bank, 0), 3)
            if number % 3 == 2:
                case.wait(1)

        # One word again as a pair, whose merged read counts its error once
        case.wait(1)
        case.load(0, address(line, bank, 0), 2, ontime=True)
        case.load(1, address(line, bank, 4), 2, ontime=True)
        case.drain()
        case.check_log()


def ecc():
    case = Case("ecc", 14)
    lines = populate(case, range(40, 48))
    keys = list(lines)
    case.clear_log()
    case.check_log()
    case.clear_counters()

    case.phase("single and double errors")
    patterns = [(0, 0, False), (37, 0, False), (63, 0, False), (64, 0, False),
                (71, 0, False), (3, 50, True), (10, 66, True), (65, 70, True),
                (0, 63, True), (56, 57, True), (100, 0, False), (21, 21, True),
                (72, 5, True)]
    for bit0, bit1, double in patterns:
        bank = case.rng.randrange(8)
        set_index, way = case.rng.choice(keys)
        case.set_inject(m.inject_value(bank, bit0, bit1, double))
        line = new_line(case, set_index)
        case.fill(line, way)
        lines[(set_index, way)] = line
        case.wait(4)
        case.set_inject(0)
        case.clear_log()
        logged_load(case, 0, address(line, bank, 0), 3)
        case.wait(1)
        case.load(1, address(line, (bank + 1) % 8, 0), 3)
        case.drain()
        case.check_log()
        logged_load(case, 2, address(line, bank, 4), 6)
        case.drain()
        case.check_log()
    case.check_counters()

    case.phase("lowest bank is logged")
    case.clear_counters()
    for first_bank, second_bank in [(2, 5), (6, 1), (0, 7)]:
        (set_a, way_a), (set_b, way_b) = case.rng.sample(keys, 2)
        case.set_inject(m.inject_value(first_bank, 5))
        line_a = new_line(case, set_a)
        case.fill(line_a, way_a)
        lines[(set_a, way_a)] = line_a
        case.wait(4)
        case.set_inject(m.inject_value(second_bank, 9, 20, True))
        line_b = new_line(case, set_b)
        case.fill(line_b, way_b)
        lines[(set_b, way_b)] = line_b
        case.wait(4)
        case.set_inject(0)
        case.clear_log()
        case.load(0, address(line_b, second_bank, 0), 3, ontime=True)
        case.load(1, address(line_a, first_bank, 0), 3, ontime=True)
        low = min(first_bank, second_bank)
        if low == first_bank:
            syndrome = lsu_ecc.COLUMNS[5]
            way, set_index, uncorrectable = way_a, set_a, False
        else:
            syndrome = lsu_ecc.COLUMNS[9] ^ lsu_ecc.COLUMNS[20]
            way, set_index, uncorrectable = way_b, set_b, True
        case.drain()
        case.regs.ecc_status = (m.ECC_VALID | m.ECC_OVERFLOW
                                | m.ECC_UNCORRECTABLE * int(uncorrectable))
        case.regs.ecc_addr = m.ecc_addr_value(low, set_index, way, syndrome)
        case.check_log()
    case.check_counters()

    case.phase("R4 double error under store")
    case.clear_counters()
    for mask in [0x0F, 0xF0, 0x81]:
        bank = case.rng.randrange(8)
        set_index, way = case.rng.choice(keys)
        case.set_inject(m.inject_value(bank, 2, 40, True))
        line = new_line(case, set_index)
        case.fill(line, way)
        lines[(set_index, way)] = line
        case.wait(4)
        case.set_inject(0)
        case.clear_log()
        case.store(bank, set_index, way, mask, case.rng.getrandbits(64))
        case.wait(12)
        case.drain()
        case.check_log()
        case.clear_log()
        logged_load(case, 1, address(line, bank, 0), 3)
        case.drain()
        case.check_log()
        case.load(2, address(line, bank, 0), 2)
        case.wait(2)
        case.load(0, address(line, bank, 4), 4)
        case.drain()
    case.check_counters()

    case.phase("single error under store")
    case.clear_counters()
    for mask in [0x0F, 0xFE]:
        bank = case.rng.randrange(8)
        set_index, way = case.rng.choice(keys)
        case.set_inject(m.inject_value(bank, 17))
        line = new_line(case, set_index)
        case.fill(line, way)
        lines[(set_index, way)] = line
        case.wait(4)
        case.set_inject(0)
        case.clear_log()
        case.store(bank, set_index, way, mask, case.rng.getrandbits(64))
        case.wait(12)
        case.drain()
        case.check_log()
        case.load(0, address(line, bank, 0), 3)
        case.drain()
    case.check_counters()

    case.phase("error injected into a store")
    case.clear_counters()
    for mask in [0xFF, 0x3C]:
        bank = case.rng.randrange(8)
        set_index, way = case.rng.choice(keys)
        case.set_inject(m.inject_value(bank, 44))
        case.store(bank, set_index, way, mask, case.rng.getrandbits(64))
        case.wait(10)
        case.set_inject(0)
        case.clear_log()
        logged_load(case, 1, address(lines[(set_index, way)], bank, 0), 3)
        case.drain()
        case.check_log()
    case.check_counters()

    case.phase("overflow and merged error")
    case.clear_counters()
    bank = 3
    set_index, way = case.rng.choice(keys)
    case.set_inject(m.inject_value(bank, 30))
    line = new_line(case, set_index)
    case.fill(line, way)
    lines[(set_index, way)] = line
    case.wait(4)
    case.set_inject(0)
    case.clear_log()
    logged_load(case, 0, address(line, bank, 0), 3)
    case.wait(3)
    logged_load(case, 1, address(line, bank, 4), 2)
    case.drain()
    case.check_log()
    case.clear_log()
    case.load(0, address(line, bank, 0), 3, ontime=True)
    case.load(2, address(line, bank, 2), 1, ontime=True)
    case.drain()
    case.ahb_read(m.REG_ECC_STATUS, m.ECC_VALID)
    case.ahb_sync()
    case.check_counters()
    case.clear_log()

    case.phase("double errors at every bit")
    case.clear_counters()
    inject_every_bit(case, lines, True)
    case.check_counters()

    case.phase("single errors at every bit")
    case.clear_counters()
    inject_every_bit(case, lines, False)
    case.check_counters()
    case.clear_log()

    # A store with mask 0 reads nothing, so the error stays for the load
    case.phase("error under a store with mask 0")
    case.clear_counters()
    for bank in [1, 6]:
        set_index, way = case.rng.choice(keys)
        case.set_inject(m.inject_value(bank, 23))
        line = new_line(case, set_index)
        case.fill(line, way)
        lines[(set_index, way)] = line
        case.wait(4)
        case.set_inject(0)
        case.clear_log()
        case.store(bank, set_index, way, 0x00, case.rng.getrandbits(64))
        case.wait(12)
        case.drain()
        case.check_log()
        logged_load(case, 0, address(line, bank, 0), 3)
        case.drain()
        case.check_log()
    case.check_counters()
    case.clear_log()
    return case


# ============================================================================
# tagmiss: misses, malformed responses and replays (case S3)
# ============================================================================


def tagmiss():
    case = Case("tagmiss", 15)
    lines = populate(case, range(60, 72))
    keys = list(lines)
    case.clear_counters()

    case.phase("misses and malformed responses")
    for _ in range(60):
        for lane in range(3):
            kind = case.rng.randrange(4)
            set_index = case.rng.randrange(60, 72)
            if kind == 0:
                random_load(case, lane, lines)
                continue
            if kind == 1:
                line = new_line(case, set_index)
            else:
                line = malformed_line(case, set_index, kind == 2)
            case.load(lane, address(line, case.rng.randrange(8), 0), 3)
        case.wait(case.rng.choice([1, 1, 2, 5]))
    case.drain()
    case.check_counters()

    case.phase("on-time misses")
    for lane in range(3):
        for kind in range(3):
            set_index = case.rng.randrange(60, 72)
            if kind == 0:
                line = new_line(case, set_index)
            else:
                line = malformed_line(case, set_index, kind == 1)
            case.load(lane, address(line, lane, 0), 3, slot=True)
            case.wait(3)
    case.drain()

    case.phase("missing pairs")
    for _ in range(12):
        set_index = case.rng.randrange(60, 72)
        line = new_line(case, set_index) if case.rng.random() < 0.5 \
            else malformed_line(case, set_index, case.rng.random() < 0.5)
        bank = case.rng.randrange(8)
        case.load(0, address(line, bank, 0), 2)
        case.load(1, address(line, bank, 4), 2)
        random_load(case, 2, lines, bank=(bank + 1) % 8)
        case.wait(3)
    case.drain()

    case.phase("pairs with different responses")
    for repeat in range(12):
        set_index = 60 + repeat
        way = case.rng.randrange(8)
        line = lane0_malformed_line(case, set_index)
        case.fill(line, way)
        lines[(set_index, way)] = line
        case.wait(4)
        bank = case.rng.randrange(8)
        partner = 1 + repeat % 2
        case.load(0, address(line, bank, 0), 3)
        case.load(partner, address(line, bank, 4), 2)
        random_load(case, 3 - partner, lines, bank=(bank + 1) % 8)
        case.wait(case.rng.choice([1, 3, 8]))
    case.drain()

    case.phase("S3 buffered miss and grant")
    case.clear_counters()
    for repeat in range(8):
        loser_bank = 5
        first, second = case.rng.sample(keys, 2)
        case.load(0, address(lines[first], loser_bank, 0), 3)
        case.load(2, address(lines[second], loser_bank, 0), 3)
        random_load(case, 1, lines, bank=2)
        case.wait(1)
        for cycle in range(3):
            for lane, bank in zip(range(3), [1, 2, 3]):
                random_load(case, lane, lines, bank=bank)
            case.wait(1)
        miss_lane = [0, 1][repeat % 2]
        hit_lane = 1 - miss_lane
        miss = new_line(case, case.rng.randrange(60, 72)) if repeat < 4 \
            else malformed_line(case, case.rng.randrange(60, 72), True)
        case.load(miss_lane, address(miss, 0, 0), 3)
        hit_line = lines[case.rng.choice(keys)]
        hit_va = address(hit_line, 0, 0)
        if hit_va == case.last_va[hit_lane]:
            hit_va = address(hit_line, 0, 4)
        case.load(hit_lane, hit_va, 3 if hit_va & 7 == 0 else 2)
        random_load(case, 2, lines, bank=4)
        case.wait(1)
        for cycle in range(10):
            for lane, bank in zip(range(3), [1, 2, 3]):
                random_load(case, lane, lines, bank=bank)
            case.wait(1)
        case.drain()
    case.check_counters()

    case.phase("stall with fill between lookups")
    for lane_of_fill in range(3):
        set_index = case.rng.randrange(60, 72)
        way = case.rng.randrange(8)
        for lane in range(3):
            random_load(case, lane, lines, bank=0)
        case.wait(1)
        target = new_line(case, set_index)
        for lane in range(3):
            if lane == lane_of_fill:
                case.load(lane, address(target, 0, 0), 3)
            else:
                random_load(case, lane, lines, bank=0)
        case.wait(1)
        case.wait(1)
        case.fill(target, way)
        lines[(set_index, way)] = target
        case.wait(20)
        case.drain()
    case.check_counters()
    return case


# ============================================================================
# snoop: fills against tag responses and queued loads (R5, case S1)
# ============================================================================


def nominal_outcome(old, way, offset):
    """Outcome of an on-time load of the old line when the fill that
    replaces it is accepted offset cycles after the load."""
    accept = 0
    response = accept + 3
    fill = accept + offset
    tags = m.TagArray()
    tags.fill(old & 0x7F, way, old, fill - 100)
    tags.fill(old & 0x7F, way, old ^ 1 << 8, fill)
    kind, hit_way = tags.lookup(address(old, 0), response)
    if kind != m.HIT:
        return "miss and replay"
    outcomes = m.fill_outcome(response, hit_way, way, fill + m.FILL_WRITE_DELAY,
                              accept + 10)
    return " or ".join(sorted(outcomes))


def snoop():
    case = Case("snoop", 16)
    lines = populate(case, range(80, 100))
    case.clear_counters()

    case.phase("R5 fill against each cycle")
    sets = list(range(80, 100))
    for offset in range(-3, 9):
        for lane in range(3):
            set_index = sets[(offset + 3) * 3 % 20 + lane % 2]
            way = case.rng.randrange(8)
            old = lines[(set_index, way)]
            bank = case.rng.randrange(8)
            new = new_line(case, set_index)
            case.note(f"fill accepted {offset:+d} cycles from the load of the old line: "
                      f"{nominal_outcome(old, way, offset)} when on time")
            if offset < 0:
                case.fill(new, way)
                lines[(set_index, way)] = new
                case.wait(-offset)
                case.load(lane, address(old, bank, 0), 3)
                case.load((lane + 1) % 3, address(new, (bank + 1) % 8, 0), 3)
            else:
                case.load(lane, address(old, bank, 0), 3)
                case.wait(offset)
                case.fill(new, way)
                lines[(set_index, way)] = new
            case.wait(16)
            case.load(lane, address(new, bank, 0), 3)
            case.load((lane + 1) % 3, address(old, bank, 0), 3)
            case.wait(4)
    case.drain()

    case.phase("R5 fill against a pair")
    for offset in range(-1, 6):
        set_index = sets[offset + 5]
        way = case.rng.randrange(8)
        old = lines[(set_index, way)]
        bank = case.rng.randrange(8)
        case.load(0, address(old, bank, 0), 2)
        case.load(2, address(old, bank, 4), 2)
        case.wait(offset + 1)
        new = new_line(case, set_index)
        case.fill(new, way)
        lines[(set_index, way)] = new
        case.wait(16)
    case.drain()

    case.phase("S1 buffered load and fill")
    for repeat in range(6):
        set_index = sets[repeat + 8]
        way_p, way_q = case.rng.sample(range(8), 2)
        line_p = lines[(set_index, way_p)]
        line_q = lines[(set_index, way_q)]
        case.load(0, address(line_p, 0, 0), 3)
        case.load(1, address(line_q, 0, 0), 3)
        case.wait(1)
        for cycle in range(14):
            other_set = sets[(repeat + 12 + cycle) % 20]
            if other_set == set_index:
                other_set = sets[(repeat + 13) % 20]
            random_load(case, 2, lines, bank=0, keys=[(other_set, w) for w in range(8)])
            random_load(case, 0, lines, bank=1 + cycle % 3)
            if cycle == 1:
                new = new_line(case, set_index)
                case.fill(new, way_q)
                lines[(set_index, way_q)] = new
            if cycle == 6:
                new = new_line(case, set_index)
                case.fill(new, way_p)
                lines[(set_index, way_p)] = new
            case.wait(1)
        case.drain()

    case.phase("fill and late loads in a set")
    for repeat in range(6):
        set_index = sets[repeat]
        for cycle in range(4):
            for lane in range(3):
                random_load(case, lane, lines, bank=repeat % 8,
                            keys=[(set_index, w) for w in range(8)])
            if cycle == 2:
                way = case.rng.randrange(8)
                new = new_line(case, set_index)
                case.fill(new, way)
                lines[(set_index, way)] = new
            case.wait(1)
        case.wait(12)
    case.drain()
    case.check_counters()
    return case


# ============================================================================
# throttle: starved late loads, full queues and stalls (R2, case S4)
# ============================================================================


# Cycles from acceptance to result of a load that meets a buffered load
# under a stream
P1_DEADLINE = 30

# Cycles and share of bank 0 in the stream of the throttle phase
P3_CYCLES = 400
P3_SHARE = 0.3


def throttle():
    case = Case("throttle", 17)
    lines = populate(case, range(100, 112))
    keys = list(lines)

    # A fill accepted in cycle f writes in f+2, the pick cycle of the load
    # accepted in f-3, so that load finds its data SRAM busy and turns late
    # while lane 0 keeps bank 0 allocated in every cycle.
    stream_set = 100

    case.phase("R2 stream and fill, idle lanes")
    case.set_ctrl(4)
    case.clear_counters()
    for cycle in range(160):
        va = address(lines[(stream_set, cycle % 8)], 0, (cycle % 2) * 4)
        case.load(0, va, 2, deadline=60)
        if cycle % 30 == 10:
            fill_set = 101 + cycle // 30
            way = (cycle - 3) % 8
            new = new_line(case, fill_set)
            case.fill(new, way)
            lines[(fill_set, way)] = new
        case.wait(1)
    case.check_counters()

    case.phase("R2 stream and fill, busy lanes")
    case.clear_counters()
    for cycle in range(160):
        va = address(lines[(stream_set, cycle % 8)], 0, (cycle % 2) * 4)
        case.load(0, va, 2, deadline=80)
        random_load(case, 1, lines, bank=1 + cycle % 3)
        random_load(case, 2, lines, bank=4 + cycle % 4)
        if cycle % 30 == 10:
            fill_set = 101 + cycle // 30
            way = (cycle - 3) % 8
            new = new_line(case, fill_set)
            case.fill(new, way)
            lines[(fill_set, way)] = new
        case.wait(1)
    case.check_counters()

    case.phase("throttle off")
    case.set_ctrl(0)
    case.clear_counters()
    for cycle in range(120):
        va = address(lines[(stream_set, cycle % 8)], 0, (cycle % 2) * 4)
        case.load(0, va, 2, report=17 <= cycle <= 19)
        if cycle == 20:
            way = (cycle - 3) % 8
            new = new_line(case, 110)
            case.fill(new, way)
            lines[(110, way)] = new
        case.wait(1)
    case.check_counters()

    case.phase("buffered load under stream")
    case.set_ctrl(4)
    for cycle in range(100):
        way = cycle % 8
        va = address(lines[(stream_set, way)], 0, (cycle % 2) * 4)
        case.load(0, va, 2, report=cycle == 5)
        if cycle == 5:
            case.load(1, address(lines[(104, 3)], 0, 0), 3, report=True)
        case.wait(1)
    case.drain()

    # With the throttle off, a buffered load still enters its bank once it
    # has waited one cycle with its tag result known, whatever the stream.
    case.phase("P1 buffer head, throttle off")
    case.set_ctrl(0)
    for cycle in range(100):
        way = cycle % 8
        va = address(lines[(stream_set, way)], 0, (cycle % 2) * 4)
        case.load(0, va, 2, deadline=P1_DEADLINE)
        if cycle == 5:
            case.load(1, address(lines[(104, 3)], 0, 0), 3, deadline=P1_DEADLINE)
        case.wait(1)
    case.drain()

    # A lone buffered load takes its bank's allocation only once it has
    # waited LATE_LIMIT cycles with its tag result known, so the stream
    # stays on time until then.
    case.phase("P1 buffer head waits its limit")
    case.set_ctrl(8)
    for bank in range(8):
        for cycle in range(16):
            va = address(lines[(stream_set, cycle % 8)], bank, (cycle % 2) * 4)
            case.load(0, va, 2, ontime=None)
            if cycle == 2:
                case.load(1, address(lines[(104, 5)], bank, 0), 3)
            case.wait(1)
        case.drain()
    case.set_ctrl(4)

    # Loads of bank 0 stall lanes while the other banks keep every slot
    # taken, so bank 0 is throttled on lanes that hold loads behind a stall.
    case.phase("P3 throttle among stalls")
    case.set_ctrl(1)
    case.clear_counters()
    for cycle in range(P3_CYCLES):
        banks = case.rng.sample(range(1, 8), 3)
        for lane in range(3):
            bank = 0 if case.rng.random() < P3_SHARE else banks[lane]
            key = case.rng.choice(keys)
            case.load(lane, address(lines[key], bank, 0), 3)
        case.wait(1)
    case.check_counters()
    case.set_ctrl(4)

    case.phase("S4 three lanes two cycles")
    case.clear_counters()
    for repeat in range(6):
        bank = repeat % 8
        for cycle in range(2):
            chosen = case.rng.sample(keys, 3)
            for lane in range(3):
                random_load(case, lane, lines, bank=bank, keys=[chosen[lane]])
            case.wait(1)
        case.wait(case.rng.choice([1, 5, 20]))
    case.drain()
    case.check_counters()

    case.phase("queue full with throttle off")
    case.set_ctrl(0)
    case.clear_counters()
    for period in range(30):
        chosen = case.rng.sample(keys, 3)
        for lane in range(3):
            random_load(case, lane, lines, bank=0, keys=[chosen[lane]])
        case.wait(1)
        for cycle in range(2):
            banks = case.rng.sample(range(1, 8), 3)
            for lane in range(3):
                random_load(case, lane, lines, bank=banks[lane])
            case.wait(1)
    case.drain()
    case.check_counters()

    case.phase("queue full with throttle on")
    case.set_ctrl(1)
    case.clear_counters()
    for period in range(30):
        chosen = case.rng.sample(keys, 3)
        for lane in range(3):
            random_load(case, lane, lines, bank=7, keys=[chosen[lane]])
        case.wait(1)
        for cycle in range(2):
            banks = case.rng.sample(range(0, 7), 3)
            for lane in range(3):
                random_load(case, lane, lines, bank=banks[lane])
            case.wait(1)
    case.drain()
    case.check_counters()
    deep_queue(case, lines)
    case.set_ctrl(16)
    return case


# ============================================================================
# deep queue: late entries past entry 16 in every bank
# ============================================================================

# Fills to a spare set keep every load of one data array from its pick while
# the other lanes load other banks, so that no slot is ever free and, with
# the throttle off, late entries pile up in allocation order. A miss is never
# blocked and frees its entry at once, which moves later allocations around
# it. Each letter below is one cycle of the bank under test: L a late single
# and B one that finds the queue full, P an on-time pair of two late loads, H
# a pair whose lane-0 load misses and whose lane-1 load turns late, X a pair
# that misses on both lanes, M a single miss, W a late single on lane 2 to
# the line of H, and - no load. Among the merges, other letters are late
# singles, two of one letter load one line, and P is a pair to the word of S.
QUEUE_SPARE_SET = 112
QUEUE_AGES = "LMLLXLMLMLLLMLLLLLLMPLMLMLML-------LLLLLLBB"
QUEUE_REFILL = "LLLLLLLLLL"
QUEUE_MERGES = "AABBCCDDEEFHFHGGII-JKSP-QX-----MR----T"
QUEUE_TAILS = "MMH--H-LXW"
QUEUE_IDLE = 20


class QueueRun:
    """Cycles of one deep-queue sequence in one bank. A fill issued three
    cycles after a load is written in that load's pick cycle, so the fill of
    each cycle blocks the data array chosen three cycles before."""

    def __init__(self, case, lines, bank, busy_keys):
        self.case = case
        self.lines = lines
        self.bank = bank
        self.busy_keys = busy_keys
        others = [b for b in range(8) if b != bank]
        self.busy_banks = [others[0:2], others[2:5], others[5:7]]
        self.arrays = []

    def step(self, loads=(), array=None, fill=True, ontime=False, idle=False):
        case = self.case
        if array is None:
            array = case.rng.randrange(4)
        self.arrays.append(array)
        used = set()
        for lane, va, op, order in loads:
            case.load(lane, va, op, ontime=ontime, order=order)
            used.add(lane)
        keys = [key for key in self.busy_keys if key[1] // 2 != array]
        for lane in range(3):
            if lane not in used and not idle:
                bank = case.rng.choice(self.busy_banks[lane])
                random_load(case, lane, self.lines, bank=bank, ontime=None, keys=keys)
        if fill and len(self.arrays) > 3:
            blocked = self.arrays[-4]
            case.fill(new_line(case, QUEUE_SPARE_SET), 2 * blocked + case.rng.randrange(2))
        case.wait(1)

    def finish(self, array=None):
        for _ in range(3):
            self.step(array=array)
        self.arrays = []

    def release(self, grants):
        """Free every lane for one cycle in six, so that the bank has no grant
        in flight when it is granted again and can take two slots for a pair."""
        for _ in range(grants):
            for _ in range(5):
                self.step(fill=False)
            self.case.wait(1)
        self.case.drain()
        self.arrays = []

    def late(self, key, order=False):
        case = self.case
        size = case.rng.randrange(4)
        va = address(self.lines[key], self.bank, case.random_offset(size))
        return (0, va, size | case.rng.getrandbits(1) << 2, order)

    def miss(self):
        line = new_line(self.case, self.case.rng.randrange(100, 112))
        return address(line, self.bank, 0)


def deep_queue(case, lines):
    tail_set = 111
    tail_line = lane0_malformed_line(case, tail_set)
    case.fill(tail_line, 1)
    lines[(tail_set, 1)] = tail_line
    case.wait(4)
    keys = [key for key in sorted(lines) if key[0] != tail_set]
    busy_keys = [key for key in keys if key[1] >= 2]

    # Ages are checked on loads of data array 0 alone, so that a fill in the
    # pick cycle of a grant blocks every late entry alike.
    for set_index in range(QUEUE_SPARE_SET + 1, QUEUE_SPARE_SET + 11):
        for way in range(2):
            lines[(set_index, way)] = new_line(case, set_index)
            case.fill(lines[(set_index, way)], way)
            case.wait(1)
    case.settle()
    case.drain()
    array0 = [key for key in sorted(lines) if key[1] < 2 and key[0] != tail_set]
    upper = [key for key in keys if key[1] >= 4]
    case.set_ctrl(0)

    for bank in range(8):
        run = QueueRun(case, lines, bank, busy_keys)

        case.phase(f"deep queue ages, bank {bank}")
        pool = case.rng.sample(array0, len(array0))
        for letter in QUEUE_AGES:
            if letter in "LB":
                run.step([run.late(pool.pop(), True)], 0)
            elif letter == "M":
                run.step([(0, run.miss(), 3, False)], 0)
            elif letter == "X":
                va = run.miss()
                run.step([(0, va, 2, False), (1, va | 4, 2, False)], 0)
            elif letter == "P":
                line = lines[pool.pop()]
                run.step([(0, address(line, bank, 0), 2, True),
                          (1, address(line, bank, 4), 2, False)], 0)
            else:
                run.step(array=0)
        run.finish(0)

        # The oldest entries leave through the slots of idle cycles, and the
        # entries that follow reuse their numbers while being younger.
        case.wait(QUEUE_IDLE)
        for _ in QUEUE_REFILL:
            run.step([run.late(pool.pop(), True)], 0)
        run.finish(0)
        case.drain()

        # Data arrays 2 and 3 here, against array 0 above, so that every
        # entry holds both values of the upper way bit.
        case.phase(f"deep queue merges, bank {bank}")
        pool = case.rng.sample(upper, len(upper))
        words = {}
        for letter in QUEUE_MERGES:
            if letter == "-":
                run.step()
            elif letter == "M":
                run.step([(0, run.miss(), 3, False)])
            elif letter == "X":
                va = run.miss()
                run.step([(0, va, 2, False), (1, va | 4, 2, False)])
            elif letter == "H":
                run.step([(0, address(tail_line, bank, 0), 2, False),
                          (1, address(tail_line, bank, 4), 2, False)], 0)
            elif letter == "P":
                key = words["S"]
                run.step([(0, address(lines[key], bank, 2), 1, False),
                          (1, address(lines[key], bank, 6), 1, False)], key[1] // 2)
            else:
                if letter not in words:
                    words[letter] = pool.pop()
                key = words[letter]
                run.step([run.late(key)], key[1] // 2)
        run.finish()
        run.release(20)

        case.phase(f"deep queue lone tails, bank {bank}")
        for letter in QUEUE_TAILS:
            if letter == "M":
                run.step([(0, run.miss(), 3, False)])
            elif letter == "X":
                va = run.miss()
                run.step([(0, va, 2, False), (1, va | 4, 2, False)])
            elif letter == "L":
                key = pool.pop()
                run.step([run.late(key)], key[1] // 2)
            elif letter == "H":
                run.step([(0, address(tail_line, bank, 0), 3, False),
                          (1, address(tail_line, bank, 0), 2, False)], 0)
            elif letter == "W":
                run.step([(2, address(tail_line, bank, 4), 2, False)], 0)
            else:
                run.step()
        run.finish()
        run.release(2)

    for bank in range(8):
        case.phase(f"on-time at depth, bank {bank}")
        ontime_at_depth(case, QueueRun(case, lines, bank, busy_keys), array0, upper)
    for bank in range(8):
        case.phase(f"tail behind blocked, bank {bank}")
        tail_behind_blocked(case, QueueRun(case, lines, bank, busy_keys), array0, upper,
                            tail_line)
    for bank in range(8):
        case.phase(f"reused partner entry, bank {bank}")
        partner_in_reused_entry(case, QueueRun(case, lines, bank, busy_keys), array0, upper)
    for bank, (oldest, middle) in enumerate(AGE_ENTRIES):
        case.phase(f"partner by age, bank {bank}")
        partner_by_age(case, QueueRun(case, lines, bank, busy_keys), array0, upper,
                       oldest, middle)
    case.check_counters()


# Late entries fill one bank's queue one at a time while every slot is taken,
# and an on-time single and an on-time pair follow each of them, so that
# both halves of a pair and single loads are picked on time at every entry
# number up to DEPTH_ENTRIES + 2.
DEPTH_ENTRIES = 18


def ontime_at_depth(case, run, array0, upper):
    bank = run.bank
    pool = case.rng.sample(array0, DEPTH_ENTRIES)
    for depth in range(DEPTH_ENTRIES + 1):
        single, pair = case.rng.sample(upper, 2)
        if depth > 0:
            run.step([run.late(pool.pop(), True)], 0)
        size = case.rng.randrange(4)
        va = address(run.lines[single], bank, case.random_offset(size))
        run.step([(0, va, size | case.rng.getrandbits(1) << 2, False)], 0, ontime=True)
        line = run.lines[pair]
        run.step([(0, address(line, bank, 0), 2, False),
                  (1, address(line, bank, 4), 2, False)], 0, ontime=True)
        run.step(array=0)
        run.step(array=0)
    run.finish(0)
    case.drain()


# The oldest late entry waits behind fills to its data array, with the tail
# of a pair and a single to the tail's line younger than it. The tail holds
# its payload in copy 1 alone. A miss frees the entry that the pair's head
# then takes, and the older entries ahead of all three leave through grants
# one cycle in six, so that the tail becomes the oldest ready entry while
# the entry ahead of it is still held.
BEHIND_ENTRIES = 15
BEHIND_GRANTS = 18


def tail_behind_blocked(case, run, array0, upper, tail_line):
    bank = run.bank
    key = case.rng.choice(upper)
    blocked = key[1] // 2
    for ahead in case.rng.sample(array0, BEHIND_ENTRIES):
        run.step([run.late(ahead)], 0)
    run.step([(0, run.miss(), 3, False)], 0)
    run.step([run.late(key)], blocked)
    run.step(array=0)
    run.step([(0, address(tail_line, bank, 0), 3, False),
              (1, address(tail_line, bank, 0), 2, False)], 0)
    run.step([(2, address(tail_line, bank, 4), 2, False)], 0)
    run.finish(0)
    for _ in range(BEHIND_GRANTS):
        for _ in range(5):
            run.step(array=blocked)
        run.step(array=blocked, idle=True)
    run.finish(blocked)
    case.drain()


# Three late loads of one word, the youngest in the entry that a grant has
# just freed, so that the partner of the oldest is chosen between an older
# entry with a higher number and a younger one with a lower number. Fills to
# the word's data array hold it back while that grant takes a load of
# another word, and the next cycle with two free slots comes once the
# youngest is late. The three return in age order.
REUSE_FILLERS = 17


def partner_in_reused_entry(case, run, array0, upper):
    key = case.rng.choice(upper)
    blocked = key[1] // 2
    other = case.rng.choice([k for k in upper if k[1] // 2 == blocked and k != key])
    run.step([run.late(key, True)], blocked)
    run.step([run.late(other)], blocked)
    for filler in case.rng.sample(array0, REUSE_FILLERS):
        run.step([run.late(filler)], 0)
    run.step([run.late(key, True)], blocked)
    run.finish(0)
    for _ in range(5):
        run.step(array=blocked)
    run.step(array=blocked, idle=True)
    for _ in range(3):
        run.step(array=blocked)
    run.step([run.late(key, True)], blocked)
    for _ in range(3):
        run.step(array=blocked)
    run.step(array=0, idle=True)
    run.finish(0)
    case.drain()


# Three late loads of one word return in age order, although the middle one
# takes a lower entry number than the oldest. Each bank has its own pair of
# entry numbers (oldest, middle).
AGE_ENTRIES = [(24, 13), (25, 6), (21, 20), (18, 0), (25, 17), (16, 9), (23, 2), (19, 14)]


def partner_by_age(case, run, array0, upper, oldest, middle):
    key = case.rng.choice(upper)
    blocked = key[1] // 2
    fillers = case.rng.sample(array0, oldest + middle)

    # Oldest behind fillers
    for filler in fillers[:oldest]:
        run.step([run.late(filler)], 0)
    run.step([run.late(key, True)], blocked)

    # Fillers leave while the oldest is held. The lanes stay busy until the
    # fills block its data array in every cycle, since an earlier grant would
    # pick it.
    for _ in range(3):
        run.step(array=blocked)
    for _ in range(2 * oldest):
        run.step(array=blocked, idle=True)

    # Middle and youngest above younger fillers
    for filler in fillers[oldest:]:
        run.step([run.late(filler)], 0)
    run.step([run.late(key, True)], blocked)
    run.step([run.late(key, True)], blocked)

    # The idle cycle for two grants comes once the youngest is late too, so
    # that a partner chosen against age would also get its second grant.
    run.finish(0)
    run.finish(0)
    case.wait(1)
    run.finish(0)
    case.drain()


# ============================================================================
# reset_core: rst_n alone in mid-traffic (R9)
# ============================================================================


def traffic(case, lines, cycles, chance=0.8):
    for _ in range(cycles):
        for lane in range(3):
            if case.rng.random() < chance:
                random_load(case, lane, lines)
        case.wait(1)


def reset_core():
    case = Case("reset_core", 18)
    lines = populate(case, range(0, 128, 8))
    case.set_ctrl(9)
    case.set_inject(m.inject_value(6, 12, enable=False))
    case.clear_counters()

    case.phase("rst_n in mid-traffic")
    traffic(case, lines, 40)
    case.reset_core(24)
    traffic(case, lines, 30)
    set_index, way = (8, 3)
    new = new_line(case, set_index)
    case.fill(new, way, with_next=True)
    lines[(set_index, way)] = new
    case.store(2, 16, 5, 0xFF, case.rng.getrandbits(64))
    traffic(case, lines, 40)
    case.drain()
    case.ahb_read(m.REG_CTRL)
    case.wait(60)
    case.ahb_read(m.REG_CTRL)
    case.ahb_read(m.REG_INJECT)
    case.ahb_read(m.REG_ECC_STATUS)
    case.ahb_sync()
    case.check_counters()

    case.phase("rst_n during loads in every stage")
    case.clear_counters()
    for start in range(12):
        traffic(case, lines, 8 + start, chance=1.0)
        case.reset_core(8 + start % 4, offset_ps=200 + 50 * start)
        traffic(case, lines, 12, chance=1.0)
        case.drain()
    case.check_counters()

    case.phase("R9 AHB write and rst_n")
    case.set_ctrl(7)
    case.clear_counters()
    case.ahb_write(m.REG_CTRL, 11, check=CHECK_EITHER, flags=AHB_CORE_RESET,
                   param=1, param2=48, effect=False)
    case.ahb_read(m.REG_CTRL, check=CHECK_ERROR)
    case.ahb_read(m.REG_ID)
    case.ahb_read(0x048, 0, check=CHECK_ERROR)
    case.regs.reset()
    traffic(case, lines, 60)
    case.ahb_sync()
    case.drain()
    case.wait(40)
    case.ahb_read(m.REG_CTRL)
    case.ahb_sync()
    traffic(case, lines, 30)
    case.check_counters()

    case.phase("AHB right after rst_n")
    case.reset_core(30)
    case.wait(34)
    case.ahb_read(m.REG_CTRL, check=CHECK_EITHER)
    case.ahb_read(m.REG_CTRL, check=CHECK_EITHER)
    traffic(case, lines, 40)
    case.ahb_sync()
    case.wait(40)
    case.ahb_write(m.REG_CTRL, 5)
    case.ahb_read(m.REG_CTRL)
    case.ahb_sync()
    case.drain()

    # Loads, fills and stores stay offered while rst_n is low, up to the
    # cycle that ends at edge E, so that transfers are accepted in the two
    # cycles before it and at it. Such a fill or store is written or dropped
    # (interface specification, core reset), so they go to sets 3 and 5,
    # which no later load reads; what shows is that no event of a transfer
    # accepted before the reset reaches a counter after it. Fills go back to
    # back, so that one is accepted in each cycle up to edge E; full stores
    # are accepted every third cycle, and the reset starts zero to three
    # cycles after the writes, so that a store meets each of those cycles.
    case.phase("transfers up to edge E")
    window_sets = (3, 5)
    populate(case, window_sets, gap=1)
    for start in range(16):
        case.clear_counters()
        traffic(case, lines, 6 + start % 3, chance=1.0)
        for n in range(8):
            set_index = window_sets[n % 2]
            way = (start + 3 * n) % m.WAYS
            if start % 2:
                case.store(case.rng.randrange(m.BANKS), set_index, way, 0xFF,
                           case.rng.getrandbits(64))
            else:
                case.fill(new_line(case, set_index), way)
        case.wait(start // 2 % 4)
        case.reset_core(8 + start % 4, offset_ps=150 + 70 * start, through=True)
        traffic(case, lines, 12, chance=1.0)
        case.drain()
        case.check_counters()
    return case


# ============================================================================
# reset_fabric: hresetn alone in mid-traffic (R9, case S5)
# ============================================================================


def reset_fabric():
    case = Case("reset_fabric", 19)
    lines = populate(case, range(4, 128, 8))
    case.set_ctrl(12)
    case.clear_counters()

    case.phase("S5 hresetn in a write")
    for wait_cycles in [1, 2, 4]:
        value = [9, 3, 27][wait_cycles // 2]
        case.ahb_sync()
        case.wait(24)
        case.ahb_write(m.REG_CTRL, value, check=CHECK_NONE, flags=AHB_FABRIC_RESET,
                       param=wait_cycles, param2=10)
        case.ahb_read(m.REG_CTRL)
        case.ahb_read(m.REG_ID)
        traffic(case, lines, 60)
        case.ahb_sync()
        case.ahb_write(m.REG_CTRL, value + 1)
        case.ahb_read(m.REG_CTRL)
        traffic(case, lines, 20)
        case.ahb_sync()
    case.check_counters()

    case.phase("hresetn while idle")
    case.clear_counters()
    traffic(case, lines, 10)
    case.reset_fabric(12)
    case.ahb_write(m.REG_CTRL, 4)
    case.ahb_read(m.REG_CTRL)
    traffic(case, lines, 50)
    case.ahb_sync()
    case.check_counters()

    case.phase("hresetn in a read")
    case.wait(24)
    case.ahb_read(m.REG_CNT_LOADS, check=CHECK_NONE, flags=AHB_FABRIC_RESET,
                  param=2, param2=6)
    case.ahb_read(m.REG_CTRL)
    traffic(case, lines, 40)
    case.ahb_sync()
    case.ahb_read(m.REG_ID)
    case.ahb_sync()
    case.drain()
    return case


# ============================================================================
# ahb: registers, sizes and responses
# ============================================================================


def ahb():
    case = Case("ahb", 20)
    lines = populate(case, range(120, 124), gap=4)

    case.phase("reset values")
    for address_value in [m.REG_ID, m.REG_CTRL, m.REG_INJECT, m.REG_ECC_STATUS,
                          m.REG_ECC_ADDR]:
        case.ahb_read(address_value)
    case.ahb_sync()

    case.phase("read and write")
    for value in [0, 31, 0xFFFF_FFFF, 0x1234_5678, 16]:
        case.ahb_write(m.REG_CTRL, value)
        case.ahb_read(m.REG_CTRL)
    for value in [0x7FFFE, 0x5_5554, 0xFFFF_FFFE, 0]:
        case.ahb_write(m.REG_INJECT, value)
        case.ahb_read(m.REG_INJECT)
    case.ahb_write(m.REG_ID, 0xFFFF_FFFF)
    case.ahb_read(m.REG_ID)
    case.ahb_write(m.REG_ECC_ADDR, 0xFFFF_FFFF)
    case.ahb_read(m.REG_ECC_ADDR)
    case.ahb_write(m.REG_CTRL | 3, 6)
    case.ahb_read(m.REG_CTRL | 2)
    case.ahb_read(m.REG_ID | 1)
    case.ahb_write(m.REG_INJECT | 1, 0x2A)
    case.ahb_read(m.REG_INJECT | 3)
    case.ahb_write(m.REG_INJECT, 0)
    for address_value in [0x014, 0x018, 0x01C, 0x048, 0x100, 0x7FC, 0xFFC]:
        case.ahb_write(address_value, 0xFFFF_FFFF)
        case.ahb_read(address_value, 0, 0xFFFF_FFFF)
    case.ahb_sync()

    case.phase("sizes")
    for size in [0, 1, 3, 4]:
        case.ahb_write(m.REG_CTRL, 3, size=size)
        case.ahb_read(m.REG_CTRL, size=size)
        case.ahb_read(m.REG_ID, size=size)
    case.ahb_read(m.REG_CTRL)
    case.ahb_sync()

    case.phase("transfer types")
    case.ahb(True, m.REG_CTRL, 7, flags=AHB_NO_TRANSFER, param=0, check=CHECK_NONE)
    case.ahb(True, m.REG_CTRL, 7, flags=AHB_NO_TRANSFER, param=1, check=CHECK_NONE)
    case.ahb_read(m.REG_CTRL)
    case.ahb(True, m.REG_CTRL, 9, flags=AHB_OTHER_SLAVE | AHB_PIPELINED, param=3,
             check=CHECK_NONE)
    case.ahb_write(m.REG_CTRL, 21, flags=AHB_PIPELINED)
    case.ahb(False, m.REG_CTRL, flags=AHB_OTHER_SLAVE | AHB_PIPELINED, param=5,
             check=CHECK_NONE)
    case.ahb_read(m.REG_CTRL, flags=AHB_PIPELINED)
    case.ahb_write(m.REG_CTRL, 2, flags=AHB_SEQ | AHB_PIPELINED)
    case.ahb_read(m.REG_CTRL, flags=AHB_SEQ | AHB_PIPELINED)
    case.ahb_read(m.REG_ID, flags=AHB_PIPELINED)
    case.ahb_write(m.REG_CTRL, 16, flags=AHB_PIPELINED)
    case.ahb_read(m.REG_CTRL, size=1, flags=AHB_PIPELINED)
    case.ahb_read(m.REG_CTRL)
    case.ahb_sync()

    case.phase("counters")
    case.clear_counters()
    traffic(case, lines, 60)
    set_index, way = 121, 2
    new = new_line(case, set_index)
    case.fill(new, way)
    lines[(set_index, way)] = new
    case.store(3, 120, 1, 0xFF, case.rng.getrandbits(64))
    case.store(4, 120, 1, 0x00, case.rng.getrandbits(64))
    traffic(case, lines, 20)
    case.check_counters()
    for address_value in m.COUNTERS:
        case.ahb_write(address_value, case.rng.getrandbits(32))
    case.ahb_sync()
    case.snap()
    case.check_counters()

    case.phase("ECC_STATUS write one to clear")
    bank = 2
    case.set_inject(m.inject_value(bank, 6, 61, True))
    line = new_line(case, 122)
    case.fill(line, 4)
    lines[(122, 4)] = line
    case.wait(4)
    case.set_inject(0)
    case.clear_log()
    logged_load(case, 0, address(line, bank, 0), 3)
    case.wait(2)
    logged_load(case, 1, address(line, bank, 0), 2)
    case.drain()
    case.check_log()
    for bits in [0x0, 0x2, 0x8, 0x1, 0x4]:
        case.ahb_write(m.REG_ECC_STATUS, bits)
        case.ahb_read(m.REG_ECC_STATUS)
    case.ahb_read(m.REG_ECC_ADDR)
    case.ahb_sync()
    return case


# ============================================================================
# mixed: random traffic of every kind
# ============================================================================


def mixed():
    case = Case("mixed", 21)
    sets = list(range(24, 40))
    lines = populate(case, sets, gap=3)
    case.clear_counters()

    case.phase("random traffic")
    for block, late_limit in enumerate([16, 1, 0, 31, 3, 16]):
        case.set_ctrl(late_limit)
        case.clear_counters()
        for cycle in range(700):
            for lane in range(3):
                roll = case.rng.random()
                if roll < 0.55:
                    random_load(case, lane, lines)
                elif roll < 0.65:
                    random_load(case, lane, lines, bank=case.rng.randrange(2))
                elif roll < 0.7:
                    line = new_line(case, case.rng.choice(sets))
                    case.load(lane, address(line, case.rng.randrange(8), 0), 3)
                elif roll < 0.72:
                    line = malformed_line(case, case.rng.choice(sets), case.rng.random() < 0.5)
                    case.load(lane, address(line, case.rng.randrange(8), 0), 3)
            if cycle % 7 == 3:
                set_index = case.rng.choice(sets)
                way = case.rng.randrange(8)
                if case.rng.random() < 0.4:
                    new = new_line(case, set_index)
                    case.fill(new, way)
                    lines[(set_index, way)] = new
                else:
                    mask = case.rng.choice([0xFF, 0xFF, 0x0F, 0x01, 0xC3, 0x00])
                    case.store(case.rng.randrange(8), set_index, way, mask,
                               case.rng.getrandbits(64))
            case.wait(1)
        case.check_counters()
    return case


# ============================================================================
# Output
# ============================================================================

RUNS = [workload, conflicts, writes, ecc, tagmiss, snoop, throttle, reset_core,
        reset_fabric, ahb, mixed]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    lsu_ecc.check_code()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        if args.only and run.__name__ not in args.only:
            continue
        case = run()
        case.drain()
        case.ahb_sync()
        for name, lines in case.finish().items():
            (out / name).write_text("\n".join(lines) + "\n")
        print(f"{case.name}: {case.commands} commands, {len(case.loads)} loads, "
              f"{len(case.fills)} fills, {case.stores} stores")


if __name__ == "__main__":
    main()
