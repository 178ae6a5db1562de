# SIZES AND CODES
WINDOW_BITS = 27
TAG_BITS = 16
OFFSET_BITS = 21
BANKS = 8
SETS = 256
WAYS = 4
TAGS_PER_BANK = 128
AGENTS = 64
PENDING_DEPTH = 16

EAST_RELEASE_CYCLES = 11
WEST_RELEASE_CYCLES = 9

KIND_TRANSLATED = 0
KIND_DEFERRED = 1
KIND_REPLAYED = 2
KIND_REJECTED = 3

STATUS_OKAY = 0
STATUS_RETRY = 1
STATUS_FAULT = 2
STATUS_UNMAPPED = 3

OPERATION_READ = 0
OPERATION_WRITE = 1
OPERATION_ATOMIC = 2

PERM_READ = 1
PERM_WRITE = 2
PERM_ATOMIC = 4

ECC_NONE = 0
ECC_SINGLE = 1
ECC_DOUBLE = 2

MAINT_FILL = 0
MAINT_NEGATIVE_FILL = 1
MAINT_INVALIDATE = 2


# BIT FIELDS
def mask(width):
    return (1 << width) - 1


def bits(value, high, low):
    return (value >> low) & mask(high - low + 1)


def place(value, high, low):
    width = high - low + 1
    if value < 0 or value > mask(width):
        raise ValueError(f"{value:#x} does not fit in [{high}:{low}]")
    return value << low


def parity(value):
    return bin(value).count("1") & 1


# ADDRESS HASH
def window_of(address):
    return bits(address, 47, 21)


def offset_of(address):
    return bits(address, 20, 0)


def tag_of(window):
    return bits(window, 26, 11)


def fold(tag):
    return bits(tag, 10, 0) ^ bits(tag, 15, 11)


def index_of(window):
    return bits(window, 10, 0) ^ fold(tag_of(window))


def bank_of(window):
    return bits(index_of(window), 2, 0)


def set_of(window):
    return bits(index_of(window), 10, 3)


def locate(window):
    """Return (bank, set, tag) of a window."""
    index = index_of(window)
    return bits(index, 2, 0), bits(index, 10, 3), tag_of(window)


def window_from(bank, set_index, tag):
    index = (set_index << 3) | bank
    return (tag << 11) | (index ^ fold(tag))


# SEC-DED (64,57)
# Extended Hamming code. Data bit i (codeword bit 7 + i) takes Hamming position DATA_POSITIONS[i], the
# i-th number of 3..63 that is not a power of two (3, 5, 6, 7, 9, 10, ... 63). Check bit j (codeword
# bit j, j = 0..5) is the XOR of the data bits whose position has bit j set, so it sits at position 2**j.
# Codeword bit 6 is the XOR of the other 63 bits (even parity over all 64). No bit is inverted, so the
# all-zero word is a valid codeword.
DATA_BITS = 57
DATA_POSITIONS = [position for position in range(1, 64) if position & (position - 1)]
CHECK_MASKS = [
    sum(1 << i for i, position in enumerate(DATA_POSITIONS) if position >> j & 1) for j in range(6)
]
OVERALL_PARITY_BIT = 6


def codeword_bit_of_position(position):
    """Codeword bit that a nonzero syndrome points at."""
    if position & (position - 1) == 0:
        return position.bit_length() - 1
    return 7 + DATA_POSITIONS.index(position)


def secded_check_bits(data):
    """Seven check bits for 57 data bits: [5:0] Hamming, [6] overall parity."""
    hamming = 0
    for j in range(6):
        hamming |= parity(data & CHECK_MASKS[j]) << j
    overall = parity(data) ^ parity(hamming)
    return (overall << OVERALL_PARITY_BIT) | hamming


def secded_encode(data):
    if data < 0 or data > mask(DATA_BITS):
        raise ValueError("SEC-DED data is 57 bits")
    return (data << 7) | secded_check_bits(data)


def secded_syndrome(codeword):
    data = codeword >> 7
    syndrome = 0
    for j in range(6):
        syndrome |= (parity(data & CHECK_MASKS[j]) ^ bits(codeword, j, j)) << j
    return syndrome, parity(codeword)


def secded_decode(codeword):
    """Return (corrected codeword, ECC_NONE / ECC_SINGLE / ECC_DOUBLE).

    A double error returns the word unchanged.
    """
    syndrome, overall = secded_syndrome(codeword)
    if overall == 0 and syndrome == 0:
        return codeword, ECC_NONE
    if overall == 0:
        return codeword, ECC_DOUBLE
    if syndrome == 0:
        return codeword ^ (1 << OVERALL_PARITY_BIT), ECC_SINGLE
    return codeword ^ (1 << codeword_bit_of_position(syndrome)), ECC_SINGLE


# WINDOW ENTRY
class Entry:
    def __init__(self, valid=0, tag=0, node=0, frame=0, perm=0):
        self.valid = valid
        self.tag = tag
        self.node = node
        self.frame = frame
        self.perm = perm

    def __eq__(self, other):
        return vars(self) == vars(other)

    def __repr__(self):
        return (f"Entry(valid={self.valid}, tag={self.tag:#x}, node={self.node:#x}, "
                f"frame={self.frame:#x}, perm={self.perm:#x})")


def pack_entry(entry):
    """64-bit codeword: [63] valid [62:47] tag [46:37] node [36:16] frame [15:12] perm [11:7] 0 [6:0] check."""
    word = (place(entry.valid, 63, 63) | place(entry.tag, 62, 47) | place(entry.node, 46, 37)
            | place(entry.frame, 36, 16) | place(entry.perm, 15, 12))
    return secded_encode(word >> 7)


def unpack_entry(codeword):
    return Entry(bits(codeword, 63, 63), bits(codeword, 62, 47), bits(codeword, 46, 37),
                 bits(codeword, 36, 16), bits(codeword, 15, 12))
