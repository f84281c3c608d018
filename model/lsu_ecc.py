# ============================================================================
# lsu_ecc.py: Hsiao (72,64) SEC-DED code of the data array
# ============================================================================

from itertools import combinations

DATA_BITS = 64
CHECK_BITS = 8
CODE_BITS = DATA_BITS + CHECK_BITS

# Parity-check matrix, one 8-bit column per codeword bit
#
# Codeword bit i is data bit i for i < 64 and check bit i-64 above. Bit r of
# a column is row r of H, so check bit r is the XOR of every data bit whose
# column has bit r set, and syndrome bit r is that XOR with check bit r.
#
#   data bits  0..55  the 56 three-row columns in lexicographic order of
#                     their rows: {0,1,2}, {0,1,3}, ..., {0,1,7}, {0,2,3},
#                     ..., {5,6,7}
#   data bits 56..63  five-row columns {j, j+1, j+2, j+3, j+4} mod 8 for
#                     j = 0..7, so data bit 56 is rows {0,1,2,3,4} (0x1F)
#                     and data bit 63 is rows {7,0,1,2,3} (0x8F)
#   check bits 0..7   the unit columns, codeword bits 64..71
#
# Every row then covers 26 data bits.

DATA_COLUMNS = []
for rows in combinations(range(CHECK_BITS), 3):
    DATA_COLUMNS.append(sum(1 << r for r in rows))
for first in range(CHECK_BITS):
    DATA_COLUMNS.append(sum(1 << ((first + k) % CHECK_BITS) for k in range(5)))

COLUMNS = DATA_COLUMNS + [1 << r for r in range(CHECK_BITS)]

ROW_MASKS = [sum(1 << i for i in range(DATA_BITS) if DATA_COLUMNS[i] >> r & 1)
             for r in range(CHECK_BITS)]

COLUMN_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}

# Error kinds
CLEAN = 0
SINGLE = 1
DOUBLE = 2


def parity(value):
    return bin(value).count("1") & 1


def encode(data):
    check = 0
    for r in range(CHECK_BITS):
        check |= parity(data & ROW_MASKS[r]) << r
    return check


def codeword(data):
    return data | encode(data) << DATA_BITS


def split(word):
    return word & ((1 << DATA_BITS) - 1), word >> DATA_BITS & 0xFF


def syndrome(word):
    data, check = split(word)
    return encode(data) ^ check


def decode(word):
    """Return (kind, data, syndrome): data is corrected for a single error
    and is the raw data bits for an uncorrectable one."""
    data, _ = split(word)
    s = syndrome(word)
    if s == 0:
        return CLEAN, data, s
    bit = COLUMN_TO_BIT.get(s)
    if bit is None:
        return DOUBLE, data, s
    if bit < DATA_BITS:
        data ^= 1 << bit
    return SINGLE, data, s


def check_code():
    assert len(set(COLUMNS)) == CODE_BITS
    assert all(parity(c) for c in COLUMNS)
    assert all(bin(m).count("1") == 26 for m in ROW_MASKS)
    for bit in range(CODE_BITS):
        assert decode(codeword(0x0123456789ABCDEF) ^ 1 << bit)[0] == SINGLE
    for a, b in [(0, 1), (3, 64), (63, 71), (10, 40)]:
        assert decode(codeword(0xFEDCBA9876543210) ^ 1 << a ^ 1 << b)[0] == DOUBLE
