# ============================================================================
# dtmb_rules.py : DTMB label, header and interleaver rules
# ============================================================================

MASK64 = (1 << 64) - 1

# ----------------------------------------------------------------------------
# Frame geometry
# ----------------------------------------------------------------------------
DATA_LABELS     = 3744
TPS_LABELS      = 36
BODY_LABELS     = 3780
BRANCHES        = 52
BRANCH_LABELS   = 72
FI_STEP         = 1303
CHANNELS        = 128
WINDOW_BYTES    = 2 << 20
RING_MARGIN     = 2

# ----------------------------------------------------------------------------
# Modulation codes
# ----------------------------------------------------------------------------
MOD_4QAM_NR = 0
MOD_4QAM    = 1
MOD_16QAM   = 2
MOD_32QAM   = 3
MOD_64QAM   = 4

MOD_NAMES = {0: "4QAM-NR", 1: "4QAM", 2: "16QAM", 3: "32QAM", 4: "64QAM"}

# constellation code cc to label bits
LABEL_BITS = {0: 2, 1: 4, 2: 5, 3: 6}

# constellation code cc to output scale
SCALE = {0: 8192, 1: 3664, 2: 2591, 3: 1788}

# ----------------------------------------------------------------------------
# Header codes
# ----------------------------------------------------------------------------
HDR_PN420 = 0
HDR_PN595 = 1
HDR_PN945 = 2

HDR_NAMES     = {0: "PN420", 1: "PN595", 2: "PN945"}
HEADER_LENGTH = {0: 420, 1: 595, 2: 945}
HEADER_WIDTH  = {0: 8, 1: 10, 2: 9}

# feedback taps of the Fibonacci generators, as state bit indices: G255,
# G1023 and G511 of GB 20600-2006
HEADER_TAPS = {0: (0, 2, 3, 7), 1: (0, 7), 2: (0, 1, 2, 7)}

HEADER_LEVEL = 8192

# ----------------------------------------------------------------------------
# 4QAM-NR coset masks
# ----------------------------------------------------------------------------
KERDOCK_MASKS = (0, 12, 22, 27, 39, 41, 53, 58)
KERDOCK_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

# ----------------------------------------------------------------------------
# Stimulus data
# ----------------------------------------------------------------------------
DRAM_SEED = 0x5EED_0000_0000_0000


def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def codeword_beat(channel, beat):
    return mix64((channel << 32) | (beat & 0xFFFF_FFFF))


def dram_initial_word(address):
    return mix64((address & ~7) ^ DRAM_SEED)


# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
def applied_cc(mod):
    if mod == MOD_4QAM_NR or mod == MOD_4QAM:
        return 0
    if mod == MOD_16QAM:
        return 1
    if mod == MOD_32QAM:
        return 2
    return 3


def effective_mod(mod):
    return MOD_64QAM if mod > MOD_64QAM else mod


def effective_hdr(hdr):
    return HDR_PN945 if hdr == 3 else hdr


def frame_bits(mod):
    mod = effective_mod(mod)
    if mod == MOD_4QAM_NR:
        return DATA_LABELS
    return DATA_LABELS * LABEL_BITS[applied_cc(mod)]


def beats_requested(mod, phase):
    bits = frame_bits(mod)
    if phase:
        bits -= 32
    return (bits + 63) // 64


def mode_word(enable=1, mod=0, m720=0, hdr=0, pn_rotate=0, sfn_group=0,
              tps_info=0, reserved=0):
    word = enable & 1
    word |= (mod & 7) << 1
    word |= (m720 & 1) << 4
    word |= (hdr & 3) << 5
    word |= (pn_rotate & 1) << 7
    word |= (sfn_group & 7) << 8
    word |= (tps_info & 31) << 11
    word |= (reserved & ((1 << 48) - 1)) << 16
    return word


def mode_fields(word):
    return {
        "enable":    word & 1,
        "mod":       (word >> 1) & 7,
        "m720":      (word >> 4) & 1,
        "hdr":       (word >> 5) & 3,
        "pn_rotate": (word >> 7) & 1,
        "sfn_group": (word >> 8) & 7,
        "tps_info":  (word >> 11) & 31,
    }


# ----------------------------------------------------------------------------
# 4QAM-NR encoder
# ----------------------------------------------------------------------------
def quadratic_form(mask, x, pairs=KERDOCK_PAIRS):
    value = 0
    for index, (i, j) in enumerate(pairs):
        if (mask >> index) & 1:
            value ^= ((x >> i) & 1) & ((x >> j) & 1)
    return value


def nr_codeword(info, masks=KERDOCK_MASKS):
    coset = (info >> 5) & 7
    linear = info & 31
    word = 0
    for x in range(16):
        bit = quadratic_form(masks[coset], x) ^ ((linear >> 4) & 1)
        for i in range(4):
            bit ^= ((linear >> i) & 1) & ((x >> i) & 1)
        word |= bit << x
    return word


NR_TABLE = tuple(nr_codeword(info) for info in range(256))


def nr_labels(info):
    word = NR_TABLE[info]
    labels = []
    for j in range(8):
        labels.append((((word >> (2 * j)) & 1) << 1) | ((word >> (2 * j + 1)) & 1))
    return labels


# ----------------------------------------------------------------------------
# Label cutting
# ----------------------------------------------------------------------------
def cut_labels(bits, mod):
    # bits: list of 0/1 in stream order, exactly frame_bits(mod) long
    mod = effective_mod(mod)
    labels = []
    if mod == MOD_4QAM_NR:
        for start in range(0, len(bits), 8):
            info = 0
            for bit in bits[start:start + 8]:
                info = (info << 1) | bit
            labels.extend(nr_labels(info))
        return labels

    width = LABEL_BITS[applied_cc(mod)]
    for start in range(0, len(bits), width):
        label = 0
        for bit in bits[start:start + width]:
            label = (label << 1) | bit
        labels.append(label)
    return labels


# ----------------------------------------------------------------------------
# Mapper
# ----------------------------------------------------------------------------
def gray_to_binary(gray):
    value = gray
    shift = gray >> 1
    while shift:
        value ^= shift
        shift >>= 1
    return value


def _qam32_points():
    points = []
    for y in (5, 3, 1, -1, -3, -5):
        for x in (-5, -3, -1, 1, 3, 5):
            if abs(x) == 5 and abs(y) == 5:
                continue
            points.append((x, y))
    return tuple(points)


QAM32_POINTS = _qam32_points()


def map_label_byte(byte):
    # returns (I, Q) as signed integers
    cc = (byte >> 6) & 3
    width = LABEL_BITS[cc]
    label = byte & ((1 << width) - 1)
    scale = SCALE[cc]
    if cc == 2:
        x, y = QAM32_POINTS[label]
        return x * scale, y * scale
    axis_bits = width // 2
    top = (1 << axis_bits) - 1
    level_i = 2 * gray_to_binary(label >> axis_bits) - top
    level_q = 2 * gray_to_binary(label & top) - top
    return level_i * scale, level_q * scale


def pack_iq(i_value, q_value):
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


SYMBOL_TABLE = tuple(pack_iq(*map_label_byte(byte)) for byte in range(256))

# ----------------------------------------------------------------------------
# TPS
# ----------------------------------------------------------------------------
def parity(value):
    return bin(value).count("1") & 1


def tps_bytes(frame, tps_info):
    fpar = frame & 1
    body = [(fpar << 1) | fpar] * 4
    for j in range(32):
        w = parity(tps_info & j) ^ fpar
        body.append((w << 1) | w)
    return body


# ----------------------------------------------------------------------------
# Frequency interleaver
# ----------------------------------------------------------------------------
def fi_permutation(step=FI_STEP, size=BODY_LABELS):
    order = []
    position = 0
    for _ in range(size):
        order.append(position)
        position += step
        if position >= size:
            position -= size
    return order


# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------
def lfsr_step(state, hdr):
    hdr = effective_hdr(hdr)
    width = HEADER_WIDTH[hdr]
    feedback = 0
    for tap in HEADER_TAPS[hdr]:
        feedback ^= (state >> tap) & 1
    return (feedback << (width - 1)) | ((state & ((1 << width) - 1)) >> 1)


def header_start(hdr, pn_state):
    # a stored value of 0 at the header's width is replaced by all ones
    hdr = effective_hdr(hdr)
    if hdr == HDR_PN595:
        return 0x3FF
    mask = (1 << HEADER_WIDTH[hdr]) - 1
    return (pn_state & mask) or mask


def header_bits(hdr, start):
    hdr = effective_hdr(hdr)
    state = start
    bits = []
    for _ in range(HEADER_LENGTH[hdr]):
        bits.append(state & 1)
        state = lfsr_step(state, hdr)
    return bits


def advance_pn_state(hdr, pn_state):
    # only the generator's own bits shift; stored bits above its width stay
    hdr = effective_hdr(hdr)
    if hdr == HDR_PN595:
        return pn_state
    width = HEADER_WIDTH[hdr]
    low = header_start(hdr, pn_state)
    return (pn_state & ~((1 << width) - 1) & 0x3FF) | lfsr_step(low, hdr)


def header_symbol(bit):
    level = -HEADER_LEVEL if bit else HEADER_LEVEL
    return pack_iq(level, level)


# ----------------------------------------------------------------------------
# Time-interleaver ring layout
# ----------------------------------------------------------------------------
def branch_delay(m720):
    return 720 if m720 else 240


def ring_slots(m720, margin=RING_MARGIN):
    delay = branch_delay(m720)
    slots = [0]
    for branch in range(1, BRANCHES):
        need = -(-branch * delay // BRANCH_LABELS) + margin
        size = 1
        while size < need:
            size <<= 1
        slots.append(size)
    return slots


def ring_bases(m720, margin=RING_MARGIN):
    slots = ring_slots(m720, margin)
    bases = [0, 0]
    for branch in range(1, BRANCHES - 1):
        bases.append(bases[branch] + BRANCH_LABELS * slots[branch])
    return bases


def layout_bytes(m720, margin=RING_MARGIN):
    slots = ring_slots(m720, margin)
    return sum(BRANCH_LABELS * size for size in slots[1:])


def write_offset(frame, branch, slots):
    return BRANCH_LABELS * (frame % slots[branch])


def read_offset(frame, branch, m720, slots):
    ring = BRANCH_LABELS * slots[branch]
    return (BRANCH_LABELS * (frame % slots[branch]) - branch * branch_delay(m720)) % ring


def read_slots(frame, branch, m720, slots):
    offset = read_offset(frame, branch, m720, slots)
    first = offset // BRANCH_LABELS
    last = ((offset + BRANCH_LABELS - 1) // BRANCH_LABELS) % slots[branch]
    return first, last
