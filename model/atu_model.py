"""Reference model of the translation unit as seen at its ports and registers."""

# Status codes
OK = 0
KEY_FAULT = 1
PERM_FAULT = 2
PAGE_FAULT = 3
ECC_ERROR = 4

# Ring flit kinds and response statuses
KIND_READ = 0
KIND_WRITE = 1
KIND_RESPONSE = 2
KIND_RESERVED = 3
RING_OK = 0
RING_BUSY = 1
RING_ERROR = 2
RING_RESET = 3

# Register map
DIR_BASE = 0x0000
LEAF_BASE = 0x1000
CORRECTED_ERRORS = 0x2000
UNCORRECTABLE_ERRORS = 0x2001
SLICE_BASE = 0x4000
SLICE_STRIDE = 0x1000
INVALIDATE = 0x100
HITS = 0x101
WALKS = 0x102
REPLAYS = 0x103
FAULTS = 0x104
OCCUPANCY = 0x105

# Permission each opcode class needs: read, write, reduce, all three
CLASS_NEED = (0b001, 0b010, 0b100, 0b111)


def bit(value, index):
    return (value >> index) & 1


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# SEC-DED (64,57)

def _data_positions():
    positions = []
    position = 3
    while len(positions) < 57:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


DATA_POSITION = _data_positions()


def check_bits(data):
    check = 0
    for i in range(6):
        parity = 0
        for j, position in enumerate(DATA_POSITION):
            if position >> i & 1:
                parity ^= bit(data, j)
        check |= parity << i
    return check


def secded_encode(data):
    """Codeword with data in [56:0], check bits in [62:57] and overall parity in [63]."""
    data &= (1 << 57) - 1
    word = data | check_bits(data) << 57
    parity = bin(word).count("1") & 1
    return word | parity << 63


def secded_decode(word):
    """Returns (data, corrected, uncorrectable) for a stored codeword."""
    data = word & ((1 << 57) - 1)
    syndrome = field(word, 57, 6) ^ check_bits(data)
    parity = bin(word).count("1") & 1
    if parity:
        if syndrome in DATA_POSITION:
            data ^= 1 << DATA_POSITION.index(syndrome)
        return data, True, False
    if syndrome:
        return data, False, True
    return data, False, False


def leaf_data(valid, ppn, perm, attr, reserved=0):
    return (valid & 1) | (ppn & 0xFFFFFFF) << 1 | (perm & 7) << 29 | (attr & 0xF) << 32 | (reserved & 0x1FFFFF) << 36


def key_entry(valid, tag, perm, base):
    return (valid & 1) << 27 | (tag & 0xFFF) << 15 | (perm & 7) << 12 | (base & 0xFFF)


def dir_entry(valid, vpn_high, row, reserved=0):
    return (valid & 1) << 63 | (vpn_high & 0x3FFFFFF) << 37 | (row & 0x1FF) << 28 | (reserved & 0xFFFFFFF)


# Requests and translated requests

def request(opcode, flow, handle, key_index, key_tag, vaddr):
    return ((opcode & 0xF) << 92 | (flow & 0x3FF) << 82 | (handle & 0xFFFF) << 66
            | (key_index & 0x3F) << 60 | (key_tag & 0xFFF) << 48 | (vaddr & 0xFFFFFFFFFFFF))


def translated(status, perm, attr, opcode, flow, handle, paddr):
    return ((status & 7) << 77 | (perm & 7) << 74 | (attr & 0xF) << 70 | (opcode & 0xF) << 66
            | (flow & 0x3FF) << 56 | (handle & 0xFFFF) << 40 | (paddr & 0xFFFFFFFFFF))


def walk(vpn, directory, leaves):
    """Walk of one VPN. directory maps index to entry (entries never written are invalid),
    leaves maps index to codeword. Returns (status, ppn, perm, attr, corrected, uncorrectable)."""
    entry = directory.get(field(vpn, 2, 8), 0)
    if not bit(entry, 63) or field(entry, 37, 26) != field(vpn, 10, 26):
        return PAGE_FAULT, 0, 0, 0, False, False
    index = 4 * field(entry, 28, 9) + field(vpn, 0, 2)
    data, corrected, uncorrectable = secded_decode(leaves[index])
    if uncorrectable:
        return ECC_ERROR, 0, 0, 0, corrected, uncorrectable
    if not bit(data, 0):
        return PAGE_FAULT, 0, 0, 0, corrected, uncorrectable
    return OK, field(data, 1, 28), field(data, 29, 3), field(data, 32, 4), corrected, uncorrectable


def translate(req, keys, directory, leaves):
    """Outcome of one request against one slice's key table (index to entry, entries never
    written are invalid) and the shared tables. Returns (translated request, walked)."""
    opcode = field(req, 92, 4)
    flow = field(req, 82, 10)
    handle = field(req, 66, 16)
    key_index = field(req, 60, 6)
    key_tag = field(req, 48, 12)
    vaddr = field(req, 0, 48)
    key = keys.get(key_index, 0)
    key_good = bit(key, 27) and field(key, 15, 12) == key_tag and field(key, 0, 12) == field(handle, 4, 12)
    if not key_good:
        return translated(KEY_FAULT, 0, 0, opcode, flow, handle, 0), False
    status, ppn, perm, attr, _, _ = walk(field(vaddr, 12, 36), directory, leaves)
    if status != OK:
        return translated(status, 0, 0, opcode, flow, handle, 0), True
    granted = field(key, 12, 3) & perm
    need = CLASS_NEED[field(opcode, 2, 2)]
    if granted & need != need:
        return translated(PERM_FAULT, 0, 0, opcode, flow, handle, 0), True
    paddr = ppn << 12 | field(vaddr, 0, 12)
    return translated(OK, granted, attr, opcode, flow, handle, paddr), True


# Ring flits

def flit(hops, kind, status, tag, address, data):
    return ((hops & 0xF) << 60 | (kind & 3) << 58 | (status & 3) << 56 | (tag & 0xFF) << 48
            | (address & 0xFFFF) << 32 | (data & 0xFFFFFFFF))


def flit_fields(value):
    return {
        "hops": field(value, 60, 4),
        "kind": field(value, 58, 2),
        "status": field(value, 56, 2),
        "tag": field(value, 48, 8),
        "address": field(value, 32, 16),
        "data": field(value, 0, 32),
    }


def address_known(address):
    """Whether the node takes an access to this address at all (not answered with an immediate ERROR)."""
    if address < 0x0200 or LEAF_BASE <= address < LEAF_BASE + 4096:
        return True
    if address in (CORRECTED_ERRORS, UNCORRECTABLE_ERRORS):
        return True
    if SLICE_BASE <= address < SLICE_BASE + 4 * SLICE_STRIDE:
        offset = (address - SLICE_BASE) % SLICE_STRIDE
        return offset < 64 or INVALIDATE <= offset <= OCCUPANCY
    return False
