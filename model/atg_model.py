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


# TREE PSEUDO-LRU
# Three bits a set, each pointing at the half to evict next. Bit 0 picks the pair (0 = ways 0-1,
# 1 = ways 2-3), bit 1 the way within ways 0-1 (0 = way 0), bit 2 the way within ways 2-3 (0 = way 2).
# A use of a way points every bit on its path away from it. Reset state 0 evicts way 0.
def plru_victim(state):
    if bits(state, 0, 0) == 0:
        return bits(state, 1, 1)
    return 2 + bits(state, 2, 2)


def plru_touch(state, way):
    away = 1 - (way & 1)
    if way < 2:
        return (state & 0b100) | (away << 1) | 1
    return (state & 0b010) | (away << 2)


# PERMISSIONS
def operation_of(opcode):
    return bits(opcode, 5, 3)


def permitted(opcode, perm):
    operation = operation_of(opcode)
    if operation == OPERATION_WRITE:
        return bits(perm, 1, 1) == 1
    if operation == OPERATION_ATOMIC:
        return bits(perm, 2, 2) == 1
    return bits(perm, 0, 0) == 1


# WEST REQUEST
class Request:
    def __init__(self, opcode, agent, transaction, address, attributes):
        self.opcode = opcode
        self.agent = agent
        self.transaction = transaction
        self.address = address
        self.attributes = attributes

    @property
    def window(self):
        return window_of(self.address)

    @property
    def offset(self):
        return offset_of(self.address)


def pack_request(request):
    return (place(request.opcode, 79, 74) | place(request.agent, 73, 68)
            | place(request.transaction, 67, 60) | place(request.address, 59, 12)
            | place(request.attributes, 11, 0))


def unpack_request(data):
    return Request(bits(data, 79, 74), bits(data, 73, 68), bits(data, 67, 60),
                   bits(data, 59, 12), bits(data, 11, 0))


# EAST REQUEST HEADERS
def global_tag(bank, index):
    return (bank << 7) | index


def pack_east_request(opcode, kind, requester, tag, node, frame, offset):
    return (place(opcode, 79, 74) | place(kind, 73, 72) | place(requester, 71, 62)
            | place(tag, 61, 52) | place(node, 51, 42) | place(frame, 41, 21)
            | place(offset, 20, 0))


def translated_header(request, requester, tag, entry, kind=KIND_TRANSLATED):
    return pack_east_request(request.opcode, kind, requester, tag, entry.node, entry.frame,
                             request.offset)


def deferred_header(request, requester, tag):
    return pack_east_request(request.opcode, KIND_DEFERRED, requester, tag, 0, 0, request.offset)


def rejected_header(request, requester, held_tag=None):
    """Rejected header. With held_tag the link drops the payload it holds under that tag (HELD = 1)."""
    if held_tag is None:
        return pack_east_request(request.opcode, KIND_REJECTED, requester, 0, 0, 0, 0)
    return pack_east_request(request.opcode, KIND_REJECTED, requester, held_tag, 0, 0, 1)


def without_tag(header):
    return header & ~place(mask(10), 61, 52)


# RESPONSES
def pack_east_response(tag, status, opcode, user):
    return place(tag, 39, 30) | place(status, 29, 28) | place(opcode, 27, 22) | place(user, 21, 16)


def pack_west_response(agent, transaction, status, opcode, attributes, user):
    return (place(agent, 39, 34) | place(transaction, 33, 26) | place(status, 25, 24)
            | place(opcode, 23, 18) | place(attributes, 17, 6) | place(user, 5, 0))


def local_completion(request, status):
    return pack_west_response(request.agent, request.transaction, status, request.opcode,
                              request.attributes, 0)


def pack_reverse_map(request):
    return (place(request.agent, 63, 58) | place(request.transaction, 57, 50)
            | place(request.opcode, 49, 44) | place(request.attributes, 43, 32))


def rewrite_response(reverse_entry, status, user):
    return pack_west_response(bits(reverse_entry, 63, 58), bits(reverse_entry, 57, 50), status,
                              bits(reverse_entry, 49, 44), bits(reverse_entry, 43, 32), user)


# RELEASE TIMING
def east_release_cycle(accept_cycle):
    return accept_cycle + EAST_RELEASE_CYCLES


def west_release_cycle(accept_cycle):
    return accept_cycle + WEST_RELEASE_CYCLES


# REMAP TABLE
class RemapTable:
    def __init__(self):
        self.requester = [0] * AGENTS
        self.valid = [0] * AGENTS

    def write(self, agent, register):
        """Register value as written over AXI: [31] valid [9:0] requester."""
        self.requester[agent] = bits(register, 9, 0)
        self.valid[agent] = bits(register, 31, 31)

    def register(self, agent):
        return place(self.valid[agent], 31, 31) | self.requester[agent]

    def read(self, agent):
        """Return (requester, valid). The requester reads 0 while the agent is unmapped."""
        if not self.valid[agent]:
            return 0, 0
        return self.requester[agent], 1


# PAGE TABLE FILE
def pack_page_entry(window, found, node, frame, perm):
    return (place(window, 63, 37) | place(found, 36, 36) | place(node, 35, 26)
            | place(frame, 25, 5) | place(perm, 4, 1))


def unpack_page_entry(line_value):
    """Return (window, found, node, frame, perm)."""
    return (bits(line_value, 63, 37), bits(line_value, 36, 36), bits(line_value, 35, 26),
            bits(line_value, 25, 5), bits(line_value, 4, 1))


# TRANSLATION BANK
class Pending:
    def __init__(self, request, requester, tag_index, tag, set_index):
        self.request = request
        self.requester = requester
        self.tag_index = tag_index
        self.tag = tag
        self.set_index = set_index
        self.miss_outstanding = 0


class Bank:
    """One bank in acceptance order, without pipeline timing.

    Headers carry the full global tag including the bank number, as they leave the top.
    Local completions collect in self.completions, miss requests (tag, set) in
    self.miss_requests and ECC events (double, set, way) in self.ecc_events.
    """

    def __init__(self, number, pending_depth=PENDING_DEPTH):
        self.number = number
        self.pending_depth = pending_depth
        self.rows = [[0] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.free_tags = set(range(TAGS_PER_BANK))
        self.reverse_map = [0] * TAGS_PER_BANK
        self.pending = []
        self.completions = []
        self.miss_requests = []
        self.ecc_events = []

    # table read with correction
    def read_row(self, set_index):
        """Corrected codewords of the set. A way with a double error reads as invalid (zero)."""
        words = []
        worst = None
        for way in range(WAYS):
            word, error = secded_decode(self.rows[set_index][way])
            if error == ECC_DOUBLE:
                word = 0
            words.append(word)
            if error == ECC_DOUBLE and (worst is None or worst[0] == 0):
                worst = (1, set_index, way)
            elif error == ECC_SINGLE and worst is None:
                worst = (0, set_index, way)
        if worst is not None:
            self.ecc_events.append(worst)
        return words

    def hit_way(self, words, tag):
        for way, word in enumerate(words):
            entry = unpack_entry(word)
            if entry.valid and entry.tag == tag:
                return way
        return None

    def allocate_tag(self, request):
        index = min(self.free_tags)
        self.free_tags.remove(index)
        self.reverse_map[index] = pack_reverse_map(request)
        return index

    def free_tag(self, index):
        if index in self.free_tags:
            raise ValueError(f"bank {self.number} tag {index} is not in use")
        self.free_tags.add(index)

    def request_miss(self, pending):
        for other in self.pending:
            if other.tag == pending.tag and other.set_index == pending.set_index and other.miss_outstanding:
                return
        pending.miss_outstanding = 1
        self.miss_requests.append((pending.tag, pending.set_index))

    # first lookup
    def lookup(self, request, requester, requester_valid, tag, set_index):
        words = self.read_row(set_index)
        way = self.hit_way(words, tag)
        parked_ahead = any(p.tag == tag and p.set_index == set_index for p in self.pending)

        # Every lookup or replay that finds its window moves the PLRU, whatever its result. Fills do not.
        if way is not None:
            self.plru[set_index] = plru_touch(self.plru[set_index], way)

        if not requester_valid:
            self.completions.append(local_completion(request, STATUS_FAULT))
            return rejected_header(request, 0)

        if way is not None and not parked_ahead:
            entry = unpack_entry(words[way])
            if not permitted(request.opcode, entry.perm):
                self.completions.append(local_completion(request, STATUS_FAULT))
                return rejected_header(request, requester)
            if not self.free_tags:
                self.completions.append(local_completion(request, STATUS_RETRY))
                return rejected_header(request, requester)
            index = self.allocate_tag(request)
            return translated_header(request, requester, global_tag(self.number, index), entry)

        if not self.free_tags or len(self.pending) >= self.pending_depth:
            self.completions.append(local_completion(request, STATUS_RETRY))
            return rejected_header(request, requester)
        index = self.allocate_tag(request)
        pending = Pending(request, requester, index, tag, set_index)
        if not parked_ahead:
            self.request_miss(pending)
        self.pending.append(pending)
        return deferred_header(request, requester, global_tag(self.number, index))

    # replay of one parked entry
    def replay(self, pending):
        """Return the east header of the replay slot and whether the entry resolved."""
        words = self.read_row(pending.set_index)
        way = self.hit_way(words, pending.tag)
        tag = global_tag(self.number, pending.tag_index)
        # A replay slot must carry a header, so a replay that misses sends its deferred header again.
        if way is None:
            self.request_miss(pending)
            return deferred_header(pending.request, pending.requester, tag), False

        self.plru[pending.set_index] = plru_touch(self.plru[pending.set_index], way)
        entry = unpack_entry(words[way])
        if not permitted(pending.request.opcode, entry.perm):
            self.completions.append(local_completion(pending.request, STATUS_FAULT))
            self.free_tag(pending.tag_index)
            return rejected_header(pending.request, pending.requester, tag), True
        return translated_header(pending.request, pending.requester, tag, entry, KIND_REPLAYED), True

    def scan(self, set_index):
        headers = []
        for pending in list(self.pending):
            if pending.set_index != set_index:
                continue
            header, resolved = self.replay(pending)
            headers.append(header)
            if resolved:
                self.pending.remove(pending)
        return headers

    def clear_outstanding(self, tag, set_index):
        for pending in self.pending:
            if pending.tag == tag and pending.set_index == set_index:
                pending.miss_outstanding = 0

    # maintenance
    def fill(self, tag, set_index, node, frame, perm, inject_mode=0, bit_a=0, bit_b=0):
        """Write the window, then replay the set. Return the replay headers in age order."""
        words = self.read_row(set_index)
        way = self.hit_way(words, tag)
        if way is None:
            invalid = [w for w in range(WAYS) if not unpack_entry(words[w]).valid]
            way = invalid[0] if invalid else plru_victim(self.plru[set_index])

        word = pack_entry(Entry(1, tag, node, frame, perm))
        if inject_mode >= 1:
            word ^= 1 << bit_a
        if inject_mode == 2:
            word ^= 1 << bit_b
        words[way] = word
        self.rows[set_index] = words
        self.clear_outstanding(tag, set_index)
        return self.scan(set_index)

    def negative_fill(self, tag, set_index):
        """Reject every entry parked on the window, then replay the rest of the set."""
        self.rows[set_index] = self.read_row(set_index)
        self.clear_outstanding(tag, set_index)
        headers = []
        for pending in list(self.pending):
            if pending.tag != tag or pending.set_index != set_index:
                continue
            tag_field = global_tag(self.number, pending.tag_index)
            headers.append(rejected_header(pending.request, pending.requester, tag_field))
            self.completions.append(local_completion(pending.request, STATUS_UNMAPPED))
            self.free_tag(pending.tag_index)
            self.pending.remove(pending)
        return headers + self.scan(set_index)

    def invalidate(self, set_index, node):
        words = self.read_row(set_index)
        for way in range(WAYS):
            entry = unpack_entry(words[way])
            if entry.valid and entry.node == node:
                words[way] = 0
        self.rows[set_index] = words

    # response rewrite
    def response(self, index, status, user):
        self.free_tag(index)
        return rewrite_response(self.reverse_map[index], status, user)


# GATEWAY
class Gateway:
    """Eight banks and the remap table in acceptance order."""

    def __init__(self, pending_depth=PENDING_DEPTH):
        self.remap = RemapTable()
        self.banks = [Bank(number, pending_depth) for number in range(BANKS)]

    def request(self, data):
        request = unpack_request(data)
        bank, set_index, tag = locate(request.window)
        requester, valid = self.remap.read(request.agent)
        return self.banks[bank].lookup(request, requester, valid, tag, set_index)

    def response(self, data):
        tag = bits(data, 39, 30)
        return self.banks[bits(tag, 9, 7)].response(bits(tag, 6, 0), bits(data, 29, 28),
                                                    bits(data, 21, 16))

    def fill(self, window, found, node=0, frame=0, perm=0, inject_mode=0, bit_a=0, bit_b=0):
        bank, set_index, tag = locate(window)
        if not found:
            return self.banks[bank].negative_fill(tag, set_index)
        return self.banks[bank].fill(tag, set_index, node, frame, perm, inject_mode, bit_a, bit_b)

    def invalidate_node(self, node):
        for bank in self.banks:
            for set_index in range(SETS):
                bank.invalidate(set_index, node)

    def miss_windows(self):
        """Drain the miss requests of every bank, in bank order, as windows."""
        windows = []
        for bank in self.banks:
            windows += [window_from(bank.number, set_index, tag) for tag, set_index in bank.miss_requests]
            bank.miss_requests = []
        return windows
