#!/usr/bin/env python3
# ============================================================================
# check_model.py : self-checks of the reference model rules
# ============================================================================

import argparse
import itertools
import sys

import numpy as np

import dtmb_rules as rules
import frame_model as fm


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_nr_code(args):
    code = [rules.nr_codeword(info, args.masks) for info in range(256)]
    require(len(set(code)) == 256, "4QAM-NR codewords are not distinct")
    distance = min(bin(a ^ b).count("1") for a, b in itertools.combinations(code, 2))
    require(distance == 6, "4QAM-NR minimum distance %d, expected 6" % distance)
    return "256 codewords, minimum distance %d" % distance


def check_nr_labels(args):
    for info in range(256):
        word = rules.NR_TABLE[info]
        labels = rules.nr_labels(info)
        for j, label in enumerate(labels):
            require(label >> 1 == (word >> (2 * j)) & 1, "label %d bit 1 of byte %d" % (j, info))
            require(label & 1 == (word >> (2 * j + 1)) & 1, "label %d bit 0 of byte %d" % (j, info))
    return "label j = {c[2j], c[2j+1]}"


def check_header_periods(args):
    results = []
    for hdr, expected in ((rules.HDR_PN420, 255), (rules.HDR_PN595, 1023), (rules.HDR_PN945, 511)):
        start = (1 << rules.HEADER_WIDTH[hdr]) - 1
        state = rules.lfsr_step(start, hdr)
        period = 1
        while state != start and period <= 2048:
            state = rules.lfsr_step(state, hdr)
            period += 1
        require(period == expected, "%s period %d, expected %d"
                % (rules.HDR_NAMES[hdr], period, expected))
        results.append("%s %d" % (rules.HDR_NAMES[hdr], period))
    return ", ".join(results)


def check_header_recurrence(args):
    # every chip obeys the recurrence of the standard's generator
    lags = {rules.HDR_PN420: (1, 5, 6, 8), rules.HDR_PN595: (3, 10), rules.HDR_PN945: (2, 7, 8, 9)}
    checked = 0
    for hdr, lag in lags.items():
        for start in (1, 0x5A, (1 << rules.HEADER_WIDTH[hdr]) - 1):
            chips = rules.header_bits(hdr, start)
            for n in range(max(lag), len(chips)):
                expected = 0
                for k in lag:
                    expected ^= chips[n - k]
                require(chips[n] == expected, "%s from %x: chip %d breaks the recurrence"
                        % (rules.HDR_NAMES[hdr], start, n))
                checked += 1
    for hdr in (rules.HDR_PN420, rules.HDR_PN945):
        width = rules.HEADER_WIDTH[hdr]
        require(rules.header_start(hdr, 1 << width) == (1 << width) - 1,
                "%s start from a zero stored value" % rules.HDR_NAMES[hdr])
        require(rules.advance_pn_state(hdr, 1 << width) & ((1 << width) - 1) != 0,
                "%s rotation of a zero stored value" % rules.HDR_NAMES[hdr])
    return "%d chips obey G255, G1023 and G511; a zero start becomes all ones" % checked


def check_fi_permutation(args):
    order = rules.fi_permutation(args.fi_step)
    require(sorted(order) == list(range(rules.BODY_LABELS)),
            "FI step %d does not give a permutation of %d positions"
            % (args.fi_step, rules.BODY_LABELS))
    require(all(order[n] == (n * args.fi_step) % rules.BODY_LABELS for n in range(rules.BODY_LABELS)),
            "incremental FI addresses differ from n * step mod 3780")
    return "step %d, %d distinct positions" % (args.fi_step, len(set(order)))


def check_mapper(args):
    require(len(set(rules.QAM32_POINTS)) == 32, "32QAM points are not distinct")
    for cc in range(4):
        width = rules.LABEL_BITS[cc]
        points = set()
        for label in range(1 << width):
            i_value, q_value = rules.map_label_byte((cc << 6) | label)
            require(-32768 <= i_value < 32768 and -32768 <= q_value < 32768, "level overflow")
            points.add((i_value, q_value))
        require(len(points) == 1 << width, "constellation %d has repeated points" % cc)
    require(rules.map_label_byte(0x00) == (-8192, -8192), "4QAM label 0")
    require(rules.map_label_byte(0x40) == (-3 * 3664, -3 * 3664), "16QAM label 0")
    require(rules.map_label_byte(0xC0) == (-7 * 1788, -7 * 1788), "64QAM label 0")
    require(rules.map_label_byte(0x80) == (-3 * 2591, 5 * 2591), "32QAM label 0")
    return "points distinct, levels fit 16 bits"


def check_beats(args):
    for mod in range(8):
        for phase in (0, 1):
            beats = rules.beats_requested(mod, phase)
            bits = rules.frame_bits(mod)
            taken = 64 * beats + (32 if phase else 0)
            require(taken in (bits, bits + 32), "mod %d phase %d takes %d bits" % (mod, phase, taken))
    require(rules.beats_requested(rules.MOD_32QAM, 0) == 293, "32QAM beats at phase 0")
    require(rules.beats_requested(rules.MOD_4QAM_NR, 1) == 58, "4QAM-NR beats at phase 1")
    return "beat counts match frame bits"


def check_ring_fit(args):
    results = []
    for m720 in (0, 1):
        size = rules.layout_bytes(m720, args.ring_margin)
        require(size <= rules.WINDOW_BYTES, "M %d layout needs %d bytes"
                % (rules.branch_delay(m720), size))
        results.append("M %d: %d bytes" % (rules.branch_delay(m720), size))
    return ", ".join(results)


def check_slot_separation(args):
    worst = None
    for m720 in (0, 1):
        slots = rules.ring_slots(m720, args.ring_margin)
        for branch in range(1, rules.BRANCHES):
            size = slots[branch]
            for frame in range(size):
                read = rules.read_slots(frame, branch, m720, slots)
                for step in range(-size + 1, size):
                    if (frame + step) % size in read:
                        distance = abs(step)
                        if worst is None or distance < worst:
                            worst = distance
    require(worst >= 2, "a frame's read slot is written %d frame(s) away" % worst)
    return "nearest write of a read slot is %d frames away" % worst


def check_ring_contents(args):
    # write tagged stream positions through the rings, read them back
    for m720 in (0, 1):
        slots = rules.ring_slots(m720, args.ring_margin)
        delay = rules.branch_delay(m720)
        for branch in (1, 2, 13, 26, 50, 51):
            ring = [None] * (rules.BRANCH_LABELS * slots[branch])
            for frame in range(3 * slots[branch] + 8):
                offset = rules.read_offset(frame, branch, m720, slots)
                for k in range(rules.BRANCH_LABELS):
                    position = rules.BRANCH_LABELS * frame + k - branch * delay
                    value = ring[(offset + k) % len(ring)]
                    if position >= 0:
                        require(value == position, "M %d branch %d frame %d reads %r for %d"
                                % (delay, branch, frame, value, position))
                offset = rules.write_offset(frame, branch, slots)
                for k in range(rules.BRANCH_LABELS):
                    ring[offset + k] = rules.BRANCH_LABELS * frame + k
    return "ring reads return stream positions 72f + k - bM"


def check_segments(args):
    most = 0
    for m720 in (0, 1):
        slots = rules.ring_slots(m720, args.ring_margin)
        bases = rules.ring_bases(m720, args.ring_margin)
        for branch in range(1, rules.BRANCHES):
            ring = rules.BRANCH_LABELS * slots[branch]
            for offset in range(0, ring, 8):
                pieces = []
                if offset + rules.BRANCH_LABELS > ring:
                    pieces = [(offset, ring - offset), (0, rules.BRANCH_LABELS - (ring - offset))]
                else:
                    pieces = [(offset, rules.BRANCH_LABELS)]
                for start, length in pieces:
                    first = bases[branch] + start
                    last = first + length - 1
                    require(first // 4096 == last // 4096 or len(pieces) == 1,
                            "wrapped segment also crosses 4 KiB")
                    for low, high in split_4k(first, last):
                        beats = (high // 16) - (low // 16) + 1
                        most = max(most, beats)
    require(most <= 5, "a burst needs %d beats" % most)
    return "longest burst %d beats" % most


def check_model_interleaver(args):
    # one channel through the block model against the delay-line formula
    frames = 14
    model = fm.FrameModel(keep_labels=True)
    model.csr_write(fm.CSR_MEM_BASE, 0x8000_0000)
    model.csr_write(fm.CSR_MODE_CHANNEL, 127)
    model.csr_write(fm.CSR_MODE_LO, rules.mode_word(mod=rules.MOD_4QAM_NR, sfn_group=3))
    model.csr_write(fm.CSR_MODE_HI, 0)
    model.csr_write(fm.CSR_MODE_CMD, fm.MODE_CMD_WRITE)
    model.csr_write(fm.CSR_CTRL, 1)
    for _ in range(frames):
        model.tick(1 << 3)
        model.wait_sent(model.frames_opened)
    checked = 0
    for frame in range(frames):
        delayed = model.frame_labels[frame][1]
        for index in range(rules.DATA_LABELS):
            branch = index % rules.BRANCHES
            position = rules.BRANCH_LABELS * frame + index // rules.BRANCHES - branch * 240
            if position < 0:
                continue
            source = rules.BRANCHES * (position % rules.BRANCH_LABELS) + branch
            expected = model.frame_labels[position // rules.BRANCH_LABELS][0][source]
            require(delayed[index] == expected, "frame %d label %d" % (frame, index))
            checked += 1

    order = rules.fi_permutation(args.fi_step)
    last = model.frames[-1]
    body = rules.tps_bytes(last["frame"], last["tps_info"]) + model.frame_labels[-1][1]
    header = rules.HEADER_LENGTH[last["hdr"]]
    for position in range(rules.BODY_LABELS):
        symbol = model.symbols[last["first_symbol"] + header + position]
        require(symbol[3] == rules.SYMBOL_TABLE[body[order[position]]],
                "body symbol %d of the last frame" % position)
    return "%d delayed labels match the delay-line formula" % checked


def direct_first_frame(channel, mod, hdr, m720, tps_info, mem_base, fi_step):
    # frame 0 of a channel written out from the rules with numpy, without the block model
    cc = {0: 0, 1: 0, 2: 1, 3: 2}.get(mod, 3)
    width = {0: 2, 1: 2, 2: 4, 3: 5}.get(mod, 6)
    bits_needed = 3744 if mod == 0 else 3744 * width
    beats = -(-bits_needed // 64)
    words = np.array([rules.mix64((channel << 32) | n) for n in range(beats)], dtype="<u8")
    bits = np.unpackbits(words.view(np.uint8), bitorder="little")[:bits_needed]

    if mod == 0:
        info = bits.reshape(-1, 8) @ (1 << np.arange(7, -1, -1))
        x = np.arange(16)
        xb = (x[:, None] >> np.arange(4)) & 1
        pairs = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
        quad = np.array([[sum(((mask >> n) & 1) * xb[v, i] * xb[v, j] for n, (i, j) in enumerate(pairs)) & 1
                          for v in range(16)] for mask in rules.KERDOCK_MASKS])
        linear = info & 31
        code = (quad[info >> 5] + (linear[:, None] >> 4) + ((linear[:, None] >> np.arange(4)) & 1) @ xb.T) & 1
        labels = (code[:, 0::2] * 2 + code[:, 1::2]).reshape(-1)
    else:
        labels = bits.reshape(-1, width) @ (1 << np.arange(width - 1, -1, -1))
    label_bytes = (cc << 6) | labels

    window = ((mem_base & 0xFFE00000) + channel * (2 << 20)) & 0xFFFFFFFF
    delay = 720 if m720 else 240
    sizes = [1 << int(np.ceil(np.log2(-(-b * delay // 72) + 2))) for b in range(52)]
    data = label_bytes.copy()
    base = 0
    for b in range(1, 52):
        ring = 72 * sizes[b]
        for k in range(72):
            address = window + base + ((-b * delay) % ring + k) % ring
            word = rules.mix64((address & ~7) ^ 0x5EED000000000000)
            data[52 * k + b] = (word >> (8 * (address % 8))) & 0xFF
        base += ring

    tps = [0] * 4 + [3 * (bin(tps_info & j).count("1") & 1) for j in range(32)]
    body = np.concatenate([np.array(tps), data])
    body = body[(np.arange(3780) * fi_step) % 3780]

    def level(gray, n):
        value = 0
        for shift in range(n - 1, -1, -1):
            value = (value << 1) | (((value & 1) ^ (gray >> shift)) & 1)
        return 2 * value - (2 ** n - 1)

    qam32 = [(x, y) for y in (5, 3, 1, -1, -3, -5) for x in (-5, -3, -1, 1, 3, 5)
             if not (abs(x) == 5 and abs(y) == 5)]
    symbols = []
    lengths = {0: 420, 1: 595, 2: 945}
    taps = {0: (0, 2, 3, 7), 1: (0, 7), 2: (0, 1, 2, 7)}
    state = [1] * {0: 8, 1: 10, 2: 9}[hdr]
    for j in range(lengths[hdr]):
        value = 0xE000 if state[0] else 0x2000
        symbols.append((0x300 if j == 0 else 0x100, (value << 16) | value))
        new = 0
        for tap in taps[hdr]:
            new ^= state[tap]
        state = state[1:] + [new]
    for n, byte in enumerate(body):
        byte = int(byte)
        code = byte >> 6
        scale = (8192, 3664, 2591, 1788)[code]
        if code == 2:
            i_level, q_level = qam32[byte & 31]
        else:
            half = (1, 2, 0, 3)[code]
            i_level = level((byte >> half) & ((1 << half) - 1), half)
            q_level = level(byte & ((1 << half) - 1), half)
        data_word = (((q_level * scale) & 0xFFFF) << 16) | ((i_level * scale) & 0xFFFF)
        symbols.append((0x080 if n == 3779 else 0, data_word))
    return [(user | channel, word) for user, word in symbols]


def check_direct_frames(args):
    compared = 0
    for mod in range(5):
        for hdr in range(3):
            m720 = (mod + hdr) & 1
            tps_info = 7 * mod + hdr
            channel = 17 * mod + 5 * hdr + 1
            model = fm.FrameModel()
            model.csr_write(fm.CSR_MEM_BASE, 0x4000_0000)
            model.csr_write(fm.CSR_MODE_CHANNEL, channel)
            model.csr_write(fm.CSR_MODE_LO, rules.mode_word(mod=mod, hdr=hdr, m720=m720,
                                                           tps_info=tps_info, sfn_group=2))
            model.csr_write(fm.CSR_MODE_HI, 0)
            model.csr_write(fm.CSR_MODE_CMD, fm.MODE_CMD_WRITE)
            model.csr_write(fm.CSR_CTRL, 1)
            model.tick(1 << 2)
            got = [((user << 8) | (last << 7) | tid, data) for user, last, tid, data in model.symbols]
            expected = direct_first_frame(channel, mod, hdr, m720, tps_info, 0x4000_0000, args.fi_step)
            require(len(got) == len(expected), "mod %d hdr %d: %d symbols, expected %d"
                    % (mod, hdr, len(got), len(expected)))
            for index, (one, other) in enumerate(zip(got, expected)):
                require(one == other, "mod %d hdr %d symbol %d: model %x/%08x, direct %x/%08x"
                        % (mod, hdr, index, one[0], one[1], other[0], other[1]))
            compared += len(got)
    return "%d symbols of 15 first frames match a direct numpy build" % compared


def split_4k(first, last):
    if first // 4096 == last // 4096:
        return [(first, last)]
    boundary = (last // 4096) * 4096
    return [(first, boundary - 1), (boundary, last)]


CHECKS = (
    ("nr_code",         check_nr_code),
    ("nr_labels",       check_nr_labels),
    ("header_periods",  check_header_periods),
    ("header_chips",    check_header_recurrence),
    ("fi_permutation",  check_fi_permutation),
    ("mapper",          check_mapper),
    ("beats",           check_beats),
    ("ring_fit",        check_ring_fit),
    ("slot_separation", check_slot_separation),
    ("ring_contents",   check_ring_contents),
    ("segments",        check_segments),
    ("model_delay",     check_model_interleaver),
    ("direct_frames",   check_direct_frames),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fi-step", type=int, default=rules.FI_STEP)
    parser.add_argument("--ring-margin", type=int, default=rules.RING_MARGIN)
    parser.add_argument("--masks", type=lambda text: tuple(int(v, 0) for v in text.split(",")),
                        default=rules.KERDOCK_MASKS)
    parser.add_argument("--pn420-taps", type=lambda text: tuple(int(v) for v in text.split(",")),
                        default=rules.HEADER_TAPS[rules.HDR_PN420])
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only if at least one check fails")
    args = parser.parse_args()
    rules.HEADER_TAPS[rules.HDR_PN420] = args.pn420_taps

    failures = 0
    for name, check in CHECKS:
        try:
            print("PASS %-16s %s" % (name, check(args)))
        except CheckFailed as error:
            failures += 1
            print("FAIL %-16s %s" % (name, error))

    if args.expect_fail:
        if failures:
            print("expected failure seen (%d check(s) failed)" % failures)
            return 0
        print("a check should have failed on this input")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
