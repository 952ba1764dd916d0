# ============================================================================
# frame_model.py : block-level frame assembler reference model
# ============================================================================

import dtmb_rules as rules

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
CSR_ID           = 0x000
CSR_CTRL         = 0x004
CSR_STATUS       = 0x008
CSR_IRQ_STATUS   = 0x00C
CSR_IRQ_ENABLE   = 0x010
CSR_MEM_BASE     = 0x014
CSR_FRAMES_SENT  = 0x018
CSR_FRAMES_LOST  = 0x01C
CSR_READ_ERRORS  = 0x020
CSR_WRITE_ERRORS = 0x024
CSR_TID_ERRORS   = 0x028
CSR_MODE_CHANNEL = 0x030
CSR_MODE_LO      = 0x034
CSR_MODE_HI      = 0x038
CSR_MODE_CMD     = 0x03C

ID_VALUE        = 0x4C46_0200
MEM_BASE_MASK   = 0xFFE0_0000
MODE_CMD_WRITE  = 1
MODE_CMD_READ   = 2

# ----------------------------------------------------------------------------
# Stimulus opcodes
# ----------------------------------------------------------------------------
OP_CSR_WRITE   = 0x01
OP_CSR_CHECK   = 0x02
OP_TICK        = 0x03
OP_WAIT_CYCLES = 0x04
OP_WAIT_REQ    = 0x05
OP_WAIT_SENT   = 0x06
OP_CORE_RESET  = 0x07
OP_KNOB        = 0x08
OP_END         = 0x0F

OPCODES = {
    "csr_write":   OP_CSR_WRITE,
    "csr_check":   OP_CSR_CHECK,
    "tick":        OP_TICK,
    "wait_cycles": OP_WAIT_CYCLES,
    "wait_req":    OP_WAIT_REQ,
    "wait_sent":   OP_WAIT_SENT,
    "core_reset":  OP_CORE_RESET,
    "knob":        OP_KNOB,
    "end":         OP_END,
}

TICK_SETTLE_CYCLES = 256
DUE_LIMIT          = 3


class ScenarioError(Exception):
    pass


class ChannelState:

    def __init__(self):
        self.frame = 0
        self.phase = 0
        self.residue = 0
        self.pn_state_inv = 0
        self.current_mod = 0
        self.due = 0
        self.next_beat = 0


class FrameModel:

    def __init__(self, keep_labels=False):
        self.keep_labels = keep_labels
        self.frame_labels = []
        self.mode_table = [0] * rules.CHANNELS
        self.ctrl_run = 0
        self.irq_enable = 0
        self.mem_base = 0
        self.mode_channel = 0
        self.mode_lo = 0
        self.mode_hi = 0
        self.dram = {}
        self.dram_written = set()
        self.fi_order = rules.fi_permutation()
        self.slots = {m720: rules.ring_slots(m720) for m720 in (0, 1)}
        self.bases = {m720: rules.ring_bases(m720) for m720 in (0, 1)}
        self.symbols = []
        self.requests = []
        self.frames = []
        self.frames_opened = 0
        self.frames_confirmed_open = 0
        self.frames_confirmed_sent = 0
        self.frames_sent_since_reset = 0
        self.cycles_since_tick = None
        self._reset_core()

    def _reset_core(self):
        self.channels = [ChannelState() for _ in range(rules.CHANNELS)]
        self.last_opened = rules.CHANNELS - 1
        self.frames_sent_since_reset = 0

    # ------------------------------------------------------------------------
    # DRAM image
    # ------------------------------------------------------------------------
    def _dram_word(self, address):
        word = self.dram.get(address)
        if word is None:
            word = rules.dram_initial_word(address)
        return word

    def dram_read_byte(self, address):
        address &= 0xFFFF_FFFF
        word = self._dram_word(address & ~7)
        return (word >> (8 * (address & 7))) & 0xFF

    def dram_write_byte(self, address, value):
        address &= 0xFFFF_FFFF
        aligned = address & ~7
        shift = 8 * (address & 7)
        word = self._dram_word(aligned)
        word = (word & ~(0xFF << shift)) | ((value & 0xFF) << shift)
        self.dram[aligned] = word
        self.dram_written.add(aligned)

    def written_words(self):
        return [(address, self.dram[address]) for address in sorted(self.dram_written)]

    # ------------------------------------------------------------------------
    # Determinism checks
    # ------------------------------------------------------------------------
    def _due_pending(self):
        return any(state.due for state in self.channels)

    def _require_settled(self, what):
        if self.ctrl_run and self.frames_confirmed_open < self.frames_opened:
            raise ScenarioError(
                "%s while CTRL.run = 1 needs a wait_req covering %d frames "
                "(only %d covered)" % (what, self.frames_opened, self.frames_confirmed_open))

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    def csr_write(self, address, data):
        data &= 0xFFFF_FFFF
        if address == CSR_CTRL:
            self._require_settled("CTRL write")
            run = data & 1
            if run and not self.ctrl_run and self._due_pending():
                if self.cycles_since_tick is not None and self.cycles_since_tick < TICK_SETTLE_CYCLES:
                    raise ScenarioError("CTRL.run set %d cycles after a tick" % self.cycles_since_tick)
            self.ctrl_run = run
            self._open_frames()
        elif address == CSR_IRQ_ENABLE:
            self.irq_enable = data & 0xF
        elif address == CSR_IRQ_STATUS:
            pass
        elif address == CSR_MEM_BASE:
            if self.frames_confirmed_sent < self.frames_opened:
                raise ScenarioError("MEM_BASE write before every frame has left")
            self.mem_base = data & MEM_BASE_MASK
        elif address == CSR_MODE_CHANNEL:
            self.mode_channel = data & 0x7F
        elif address == CSR_MODE_LO:
            self.mode_lo = data
        elif address == CSR_MODE_HI:
            self.mode_hi = data
        elif address == CSR_MODE_CMD:
            if data == MODE_CMD_WRITE:
                self._write_mode(self.mode_channel, (self.mode_hi << 32) | self.mode_lo)
            elif data == MODE_CMD_READ:
                word = self.mode_table[self.mode_channel]
                self.mode_lo = word & 0xFFFF_FFFF
                self.mode_hi = word >> 32
        else:
            raise ScenarioError("write to register 0x%03x is not modelled" % address)

    def _write_mode(self, channel, word):
        self._require_settled("mode write")
        state = self.channels[channel]
        old = rules.mode_fields(self.mode_table[channel])
        new = rules.mode_fields(word)
        if state.due and (old["enable"] != new["enable"] or old["sfn_group"] != new["sfn_group"]):
            raise ScenarioError("enable or sfn_group of channel %d changed with due frames" % channel)
        self.mode_table[channel] = word

    def csr_read(self, address):
        if address == CSR_ID:
            return ID_VALUE
        if address == CSR_CTRL:
            return self.ctrl_run
        if address == CSR_IRQ_STATUS:
            return 0
        if address == CSR_IRQ_ENABLE:
            return self.irq_enable
        if address == CSR_MEM_BASE:
            return self.mem_base
        if address == CSR_FRAMES_SENT:
            if self.frames_confirmed_sent < self.frames_opened:
                raise ScenarioError("FRAMES_SENT read before every frame has left")
            return self.frames_sent_since_reset & 0xFFFF_FFFF
        if address in (CSR_FRAMES_LOST, CSR_READ_ERRORS, CSR_WRITE_ERRORS, CSR_TID_ERRORS):
            return 0
        if address == CSR_MODE_CHANNEL:
            return self.mode_channel
        if address == CSR_MODE_LO:
            return self.mode_lo
        if address == CSR_MODE_HI:
            return self.mode_hi
        raise ScenarioError("read of register 0x%03x is not modelled" % address)

    # ------------------------------------------------------------------------
    # Ticks and scheduling
    # ------------------------------------------------------------------------
    def tick(self, mask):
        reached = []
        for channel in range(rules.CHANNELS):
            fields = rules.mode_fields(self.mode_table[channel])
            if fields["enable"] and (mask >> fields["sfn_group"]) & 1:
                reached.append(channel)
        if self.ctrl_run:
            self._require_settled("tick")
            if len(reached) > 1:
                raise ScenarioError("tick reaching %d channels while CTRL.run = 1" % len(reached))
        for channel in reached:
            state = self.channels[channel]
            state.due = min(DUE_LIMIT, state.due + 1)
        self.cycles_since_tick = 0
        self._open_frames()

    def wait_cycles(self, cycles):
        if self.cycles_since_tick is not None:
            self.cycles_since_tick += cycles

    def wait_requests(self, count):
        if count > self.frames_opened:
            raise ScenarioError("wait_req %d but only %d frames open" % (count, self.frames_opened))
        self.frames_confirmed_open = max(self.frames_confirmed_open, count)

    def wait_sent(self, count):
        if count > self.frames_opened:
            raise ScenarioError("wait_sent %d but only %d frames open" % (count, self.frames_opened))
        self.frames_confirmed_open = max(self.frames_confirmed_open, count)
        self.frames_confirmed_sent = max(self.frames_confirmed_sent, count)

    def core_reset(self):
        if self.frames_confirmed_sent < self.frames_opened:
            raise ScenarioError("core reset before every frame has left")
        self._reset_core()

    def _open_frames(self):
        while self.ctrl_run and self._due_pending():
            for step in range(1, rules.CHANNELS + 1):
                channel = (self.last_opened + step) % rules.CHANNELS
                if self.channels[channel].due:
                    break
            self.channels[channel].due -= 1
            self.last_opened = channel
            self._open_frame(channel)

    # ------------------------------------------------------------------------
    # Frame open and ingress
    # ------------------------------------------------------------------------
    def _take_bits(self, channel, state, mod):
        beats = rules.beats_requested(mod, state.phase)
        need = rules.frame_bits(mod)
        self.requests.append((state.next_beat, channel, beats))

        bits = []
        if state.phase:
            bits.extend((state.residue >> n) & 1 for n in range(32))
        for _ in range(beats):
            word = rules.codeword_beat(channel, state.next_beat)
            state.next_beat = (state.next_beat + 1) & 0xFFFF_FFFF
            bits.extend((word >> n) & 1 for n in range(64))

        if len(bits) == need:
            state.phase = 0
        elif len(bits) == need + 32:
            state.phase = 1
            state.residue = word >> 32
            del bits[need:]
        else:
            raise AssertionError("bit count %d for %d" % (len(bits), need))
        return bits, beats

    def _open_frame(self, channel):
        state = self.channels[channel]
        fields = rules.mode_fields(self.mode_table[channel])
        frame = state.frame
        opened_phase = state.phase

        # modes taking effect
        if state.phase == 0:
            state.current_mod = fields["mod"]
        mod = state.current_mod
        cc = rules.applied_cc(mod)
        m720 = fields["m720"]
        hdr = rules.effective_hdr(fields["hdr"])
        tps_info = fields["tps_info"]

        # header start state
        pn_state = ~state.pn_state_inv & 0x3FF
        start = rules.header_start(hdr, pn_state)
        if fields["pn_rotate"]:
            pn_state = rules.advance_pn_state(hdr, pn_state)
            state.pn_state_inv = ~pn_state & 0x3FF
        state.frame = (frame + 1) & 0xFFFF

        # ingress
        bits, beats = self._take_bits(channel, state, mod)
        labels = rules.cut_labels(bits, mod)
        label_bytes = [(cc << 6) | label for label in labels]

        # time interleaver
        window = (self.mem_base + channel * rules.WINDOW_BYTES) & 0xFFFF_FFFF
        slots = self.slots[m720]
        bases = self.bases[m720]
        delayed = list(label_bytes)
        for branch in range(1, rules.BRANCHES):
            ring = rules.BRANCH_LABELS * slots[branch]
            start_offset = rules.read_offset(frame, branch, m720, slots)
            for k in range(rules.BRANCH_LABELS):
                address = window + bases[branch] + (start_offset + k) % ring
                delayed[rules.BRANCHES * k + branch] = self.dram_read_byte(address)
        for branch in range(1, rules.BRANCHES):
            offset = rules.write_offset(frame, branch, slots)
            for k in range(rules.BRANCH_LABELS):
                address = window + bases[branch] + offset + k
                self.dram_write_byte(address, label_bytes[rules.BRANCHES * k + branch])

        if self.keep_labels:
            self.frame_labels.append((label_bytes, delayed))

        # frame body and output
        body = rules.tps_bytes(frame, tps_info) + delayed
        first_symbol = len(self.symbols)
        header = rules.header_bits(hdr, start)
        for index, bit in enumerate(header):
            user = 3 if index == 0 else 1
            self.symbols.append((user, 0, channel, rules.header_symbol(bit)))
        for position, source in enumerate(self.fi_order):
            last = 1 if position == rules.BODY_LABELS - 1 else 0
            self.symbols.append((0, last, channel, rules.SYMBOL_TABLE[body[source]]))

        self.frames.append({
            "sequence":     self.frames_opened,
            "channel":      channel,
            "frame":        frame,
            "mod":          mod,
            "m720":         m720,
            "hdr":          hdr,
            "pn_start":     start,
            "tps_info":     tps_info,
            "phase":        opened_phase,
            "beats":        beats,
            "first_symbol": first_symbol,
            "symbols":      len(self.symbols) - first_symbol,
        })
        self.frames_opened += 1
        self.frames_sent_since_reset += 1

    # ------------------------------------------------------------------------
    # Op list
    # ------------------------------------------------------------------------
    def run_op(self, op):
        kind = op["op"]
        if kind == "csr_write":
            self.csr_write(int(op["address"], 0), int(op["data"], 0))
        elif kind == "csr_check":
            expected = self.csr_read(int(op["address"], 0))
            if expected != int(op["data"], 0):
                raise ScenarioError("csr_check 0x%03x expects 0x%08x, model reads 0x%08x"
                                    % (int(op["address"], 0), int(op["data"], 0), expected))
        elif kind == "tick":
            self.tick(int(op["mask"], 0))
        elif kind == "wait_cycles":
            self.wait_cycles(op["cycles"])
        elif kind == "wait_req":
            self.wait_requests(op["count"])
        elif kind == "wait_sent":
            self.wait_sent(op["count"])
        elif kind == "core_reset":
            self.core_reset()
        elif kind == "knob":
            pass
        elif kind == "end":
            if op["frames"] != self.frames_opened or op["symbols"] != len(self.symbols):
                raise ScenarioError("end expects %d frames and %d symbols, model has %d and %d"
                                    % (op["frames"], op["symbols"], self.frames_opened, len(self.symbols)))
            if self.frames_confirmed_sent < self.frames_opened:
                raise ScenarioError("end before a wait_sent covering every frame")
        else:
            raise ScenarioError("unknown op %r" % kind)


def encode_op(op):
    kind = op["op"]
    word = OPCODES[kind] << 56
    if kind in ("csr_write", "csr_check"):
        word |= (int(op["address"], 0) & 0xFFF) << 32
        word |= int(op["data"], 0) & 0xFFFF_FFFF
    elif kind == "tick":
        word |= int(op["mask"], 0) & 0xFF
    elif kind == "wait_cycles":
        word |= op["cycles"] & 0xFFFF_FFFF
    elif kind in ("wait_req", "wait_sent"):
        word |= op["count"] & 0xFFFF_FFFF
    elif kind == "knob":
        word |= (op["knob"] & 0xFF) << 40
        word |= op["value"] & 0xFFFF_FFFF
    elif kind == "end":
        word |= (op["frames"] & 0xFF_FFFF) << 32
        word |= op["symbols"] & 0xFFFF_FFFF
    return word


def encode_symbol(symbol):
    user, last, channel, data = symbol
    return (user << 40) | (last << 39) | (channel << 32) | data
