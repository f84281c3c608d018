# ============================================================================
# lsu_model.py: reference model of the load cluster
# ============================================================================

import lsu_ecc

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

LANES = 3
BANKS = 8
SETS = 128
WAYS = 8
VA_BITS = 48
VA_MASK = (1 << VA_BITS) - 1
WORD_MASK = (1 << 64) - 1

STATUS_DATA = 0
STATUS_REPLAY = 1
STATUS_UNCORRECTABLE = 2

# Tag responses
HIT = 0
MISS = 1
BOTH_HIGH = 2
BOTH_LOW = 3

# Lines in these regions of the address space answer with a malformed
# response (hit and miss both high, or both low), which counts as a miss.
# Lines of the last region can be filled and hit on lanes 1 and 2, while
# lane 0 gets both bits low, so two lanes of a pair can disagree.
MALFORMED_REGION = {0xF: BOTH_HIGH, 0xE: BOTH_LOW}
LANE0_MALFORMED_REGION = 0xD

# ----------------------------------------------------------------------------
# Address generation and steering
# ----------------------------------------------------------------------------


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def virtual_address(base, imm):
    return (base + sign_extend(imm, 12)) & VA_MASK


def bank_of(va):
    return va >> 3 & 7


def set_of(va):
    return va >> 6 & 0x7F


def line_of(va):
    return va >> 6


def tag_of(va):
    return va >> 13


def word_of(va):
    return va >> 3


def line_address(line, bank, offset=0):
    return line << 6 | bank << 3 | offset


def malformed_kind(va, lane=None):
    if va >> 44 == LANE0_MALFORMED_REGION and lane == 0:
        return BOTH_LOW
    return MALFORMED_REGION.get(va >> 44)


# ----------------------------------------------------------------------------
# Alignment and extension
# ----------------------------------------------------------------------------


def load_value(word, op, va):
    size = op & 3
    nbytes = 1 << size
    offset = va & 7 & ~(nbytes - 1)
    bits = 8 * nbytes
    value = word >> (8 * offset) & ((1 << bits) - 1)
    if op & 4 and bits < 64 and value >> (bits - 1) & 1:
        value |= WORD_MASK ^ ((1 << bits) - 1)
    return value


def merge_bytes(old, new, mask):
    for k in range(8):
        if mask >> k & 1:
            old = old & ~(0xFF << 8 * k) | new & (0xFF << 8 * k)
    return old & WORD_MASK


# ----------------------------------------------------------------------------
# Load result from a stored codeword
# ----------------------------------------------------------------------------


def load_result(codeword, op, va):
    """Status, data and error kind of a load that reads this codeword."""
    kind, data, _ = lsu_ecc.decode(codeword)
    status = STATUS_UNCORRECTABLE if kind == lsu_ecc.DOUBLE else STATUS_DATA
    return status, load_value(data, op, va), kind


# ----------------------------------------------------------------------------
# Error injection (INJECT register)
# ----------------------------------------------------------------------------


class Injection:
    def __init__(self, value=0):
        self.value = value

    @property
    def enable(self):
        return self.value & 1

    @property
    def bank(self):
        return self.value >> 1 & 7

    @property
    def bit0(self):
        return self.value >> 4 & 0x7F

    @property
    def bit1(self):
        return self.value >> 11 & 0x7F

    @property
    def double(self):
        return self.value >> 18 & 1

    def apply(self, bank, word):
        if not self.enable or bank != self.bank:
            return word
        if self.bit0 < lsu_ecc.CODE_BITS:
            word ^= 1 << self.bit0
        if self.double and self.bit1 != self.bit0 and self.bit1 < lsu_ecc.CODE_BITS:
            word ^= 1 << self.bit1
        return word


def inject_value(bank, bit0, bit1=0, double=False, enable=True):
    return int(enable) | bank << 1 | bit0 << 4 | bit1 << 11 | int(double) << 18


# ----------------------------------------------------------------------------
# Data array image
# ----------------------------------------------------------------------------


class Version:
    def __init__(self, codeword, write, time):
        self.codeword = codeword
        self.write = write
        self.time = time


class StoreRead:
    """What a partial store's read-modify-write found in the word."""

    def __init__(self, kind, syndrome):
        self.kind = kind
        self.syndrome = syndrome


class DataArray:
    """Every (bank, set, way) word as the list of codewords written to it.

    Fills and stores are written one at a time in their order of acceptance,
    so the content of a word after its n-th write is fixed. Version 0 is the
    unwritten word; version n follows the n-th write."""

    def __init__(self):
        self.versions = {}
        self.writes = 0

    def history(self, bank, set_index, way):
        return self.versions.setdefault((bank, set_index, way), [None])

    def current(self, bank, set_index, way):
        return self.history(bank, set_index, way)[-1]

    def fill(self, set_index, way, words, injection, time):
        self.writes += 1
        for bank in range(BANKS):
            word = injection.apply(bank, lsu_ecc.codeword(words[bank]))
            self.history(bank, set_index, way).append(Version(word, self.writes, time))

    def store(self, bank, set_index, way, mask, data, injection, time):
        """Write a store and return the StoreRead of a partial store."""
        if mask == 0:
            return None
        self.writes += 1
        found = None
        if mask == 0xFF:
            merged = data
            check = lsu_ecc.encode(merged)
        else:
            old = self.current(bank, set_index, way)
            if old is None:
                raise ValueError("partial store to an unwritten word")
            kind, corrected, syndrome = lsu_ecc.decode(old.codeword)
            found = StoreRead(kind, syndrome)
            merged = merge_bytes(corrected, data, mask)
            check = lsu_ecc.encode(merged)
            # Poisoned write-back keeps a double error visible to later loads
            if kind == lsu_ecc.DOUBLE:
                check ^= 0x03
        word = injection.apply(bank, merged | check << 64)
        self.history(bank, set_index, way).append(Version(word, self.writes, time))
        return found


# ----------------------------------------------------------------------------
# Tag array of the neighbouring tag and DTLB block
# ----------------------------------------------------------------------------


class TagArray:
    """Tags per (set, way); a fill accepted in cycle f is seen by responses
    from cycle f+2 on."""

    def __init__(self):
        self.tags = {}
        self.pending = []

    def fill(self, set_index, way, line, accept_cycle):
        self.pending.append((accept_cycle + 2, set_index, way, line >> 7))

    def settle(self, response_cycle):
        keep = []
        for apply, set_index, way, tag in self.pending:
            if apply <= response_cycle:
                self.tags[(set_index, way)] = tag
            else:
                keep.append((apply, set_index, way, tag))
        self.pending = keep

    def lookup(self, va, response_cycle, lane=None):
        """Response to a request whose answer is driven in response_cycle."""
        kind = malformed_kind(va, lane)
        if kind is not None:
            return kind, 0
        self.settle(response_cycle)
        for way in range(WAYS):
            if self.tags.get((set_of(va), way)) == tag_of(va):
                return HIT, way
        return MISS, 0


# ----------------------------------------------------------------------------
# Replay rules for fills and tag responses
# ----------------------------------------------------------------------------

# A fill accepted in cycle f is written in cycle W = f+2. A load picked in
# cycle p has its result on the writeback port in cycle p+5.
FILL_WRITE_DELAY = 2
RESULT_DELAY = 5

# Responses in the two cycles before the fill's write may replay a load that
# hit another way of the set.
WAY_UNKNOWN_CYCLES = 2


def fill_outcome(response_cycle, load_way, fill_way, fill_write_cycle,
                 result_cycle):
    """Allowed outcomes ('data', 'replay') of a hit load of the filled set,
    from the response cycle that the load uses and the cycle of its result."""
    if response_cycle >= fill_write_cycle:
        return {"data"}
    late = result_cycle >= fill_write_cycle + RESULT_DELAY
    if fill_way == load_way:
        if fill_write_cycle - response_cycle <= WAY_UNKNOWN_CYCLES:
            return {"replay"}
        return {"replay"} if late else {"data"}
    if fill_write_cycle - response_cycle <= WAY_UNKNOWN_CYCLES:
        return {"data", "replay"} if late else {"data"}
    return {"data"}


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID = 0x000
REG_CTRL = 0x004
REG_INJECT = 0x008
REG_ECC_STATUS = 0x00C
REG_ECC_ADDR = 0x010
REG_CNT_LOADS = 0x020
REG_CNT_RESULTS = 0x024
REG_CNT_REPLAYS = 0x028
REG_CNT_CANCELS = 0x02C
REG_CNT_MERGED = 0x030
REG_CNT_CORRECTED = 0x034
REG_CNT_UNCORRECT = 0x038
REG_CNT_STALLS = 0x03C
REG_CNT_FILLS = 0x040
REG_CNT_STORES = 0x044

COUNTERS = [REG_CNT_LOADS, REG_CNT_RESULTS, REG_CNT_REPLAYS, REG_CNT_CANCELS,
            REG_CNT_MERGED, REG_CNT_CORRECTED, REG_CNT_UNCORRECT,
            REG_CNT_STALLS, REG_CNT_FILLS, REG_CNT_STORES]

ID_VALUE = 0x4C53_0100
CTRL_RESET = 16
CTRL_MASK = 0x1F
INJECT_MASK = (1 << 19) - 1
ECC_STATUS_MASK = 0xF
ECC_ADDR_MASK = (1 << 21) - 1

# Field masks of each mapped register, for reads that ignore unnamed bits
FIELD_MASK = {REG_ID: 0xFFFF_FFFF, REG_CTRL: CTRL_MASK,
              REG_INJECT: INJECT_MASK, REG_ECC_STATUS: ECC_STATUS_MASK,
              REG_ECC_ADDR: ECC_ADDR_MASK}
FIELD_MASK.update({address: 0xFFFF_FFFF for address in COUNTERS})

ECC_VALID = 1
ECC_UNCORRECTABLE = 2
ECC_STORE = 4
ECC_OVERFLOW = 8


def ecc_addr_value(bank, set_index, way, syndrome):
    return bank | set_index << 3 | way << 10 | syndrome << 13


def mapped(address):
    return address in FIELD_MASK


class Registers:
    """Register state that the generator predicts: CTRL, INJECT and the ECC
    log. Counters are counted by the testbench from the ports."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = CTRL_RESET
        self.inject = Injection(0)
        self.ecc_status = 0
        self.ecc_addr = 0

    def write(self, address, value):
        address &= ~3
        if address == REG_CTRL:
            self.ctrl = value & CTRL_MASK
        elif address == REG_INJECT:
            self.inject = Injection(value & INJECT_MASK)
        elif address == REG_ECC_STATUS:
            self.ecc_status &= ~value & ECC_STATUS_MASK

    def read(self, address):
        address &= ~3
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_INJECT:
            return self.inject.value
        if address == REG_ECC_STATUS:
            return self.ecc_status
        if address == REG_ECC_ADDR:
            return self.ecc_addr
        return 0

    def log_error(self, bank, set_index, way, syndrome, uncorrectable, store):
        if self.ecc_status & ECC_VALID:
            self.ecc_status |= ECC_OVERFLOW
            return
        self.ecc_status = (ECC_VALID | ECC_UNCORRECTABLE * int(uncorrectable)
                           | ECC_STORE * int(store))
        self.ecc_addr = ecc_addr_value(bank, set_index, way, syndrome)
