# ==============================================================================
# charr_llr_model.py - transaction-level reference model of CHARR-LLR
# ==============================================================================

import numpy as np

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

LANES = 16
BANKS = 8
PLANES = 5
SLOTS = 3
BEATS = 576
CELLS = BEATS * 64
WORDS_PER_BANK = PLANES * BEATS // BANKS
WORDS = CELLS // (BANKS * LANES)
DIES = 64
PAGES = 3
WINDOWS = 4
BINS = 32

# ------------------------------------------------------------------------------
# Codes and addresses
# ------------------------------------------------------------------------------

FREE, OPEN, COMPLETE, EMITTING, ABORTING = range(5)
STATE_NAMES = ["FREE", "OPEN", "COMPLETE", "EMITTING", "ABORTING"]

ACCEPTED, NOT_OPEN, NOT_COMPLETE, BUSY, NOT_FREE, IN_EMISSION, BAD_SLOT = range(7)

ID_VALUE = 0x4C4C0000 | LANES

REG_ID = 0x0000
REG_ERROR_COUNT = 0x0001
REG_EMIT_STATUS = 0x0002
REG_SLOT_OPEN = 0x0010
REG_SLOT_ABORT = 0x0011
REG_EMIT = 0x0012
REG_SLOT_STATUS = 0x0020
REG_LLR_TABLE = 0x1000
REG_REGION_MAP = 0x1100
REG_VALLEY_WINDOW = 0x2000
REG_PROPOSAL = 0x2100
REG_HISTOGRAM = 0x2200

FULL_MASK = 0xFFFFFFFF
WINDOW_FIELDS = 0x11F1F
PROPOSAL_FIELDS = 0x83FFFFFF


def slot_open_data(slot, page, die, codeword):
    return (slot & 3) | ((page & 3) << 2) | ((die & 63) << 4) | ((codeword & 63) << 10)


def beat_tag(slot, plane, index, reserved=0):
    return ((slot & 3) << 14) | ((plane & 7) << 11) | ((reserved & 1) << 10) | (index & 0x3FF)


def window_data(lo, hi, enable):
    return (lo & 31) | ((hi & 31) << 8) | ((enable & 1) << 16)


# Cell of every lane of every output word
_word = np.arange(WORDS).reshape(-1, 1)
_lane = np.arange(BANKS * LANES).reshape(1, -1)
CELL_OF_LANE = 64 * (8 * (_word // 4) + _lane // 16) + 16 * (_word % 4) + _lane % 16


def beat_bits(values):
    """Unpack 64-bit beats (any shape) into read bits, cell 64k+i from bit i of beat k."""
    values = np.asarray(values, dtype=np.uint64)
    shifts = np.arange(64, dtype=np.uint64)
    return ((values[..., None] >> shifts) & np.uint64(1)).astype(np.uint8).reshape(*values.shape[:-1], -1)


def valley(histogram, windows):
    """Offsets and enables of one proposal from 32 bins and four window words."""
    offsets = 0
    enables = 0
    for k, word in enumerate(windows):
        lo = word & 31
        hi = (word >> 8) & 31
        enable = (word >> 16) & 1
        if not enable or lo > hi:
            continue
        span = np.asarray(histogram[lo:hi + 1])
        lowest = lo + int(np.argmin(span))
        offset = (lowest - (lo + hi) // 2) & 31
        offsets |= offset << (5 * k)
        enables |= 1 << k
    return offsets, enables


class Emission:
    """Expected output of one accepted EMIT."""

    def __init__(self, slot, die, page, codeword, words, histogram, proposal):
        self.slot = slot
        self.die = die
        self.page = page
        self.codeword = codeword
        self.words = words
        self.histogram = histogram
        self.proposal = proposal

    def tag(self, w):
        return (self.codeword << 10) | w

    def hex_lines(self):
        lines = []
        for w in range(WORDS):
            lanes = self.words[w]
            text = "".join("%x" % int(v) for v in lanes[::-1])
            lines.append("%04x%s" % (self.tag(w), text))
        return lines


class Slot:
    def __init__(self):
        self.state = FREE
        self.die = 0
        self.page = 0
        self.codeword = 0
        self.present = np.zeros((PLANES, BEATS), dtype=bool)

    def full_bits(self):
        bits = 0
        for bank in range(BANKS):
            if self.present[:, bank::BANKS].all():
                bits |= 1 << bank
        return bits


class CharrLlrModel:
    """Block state as seen at the ports, advanced one transaction at a time."""

    def __init__(self):
        self.tables = [[None] * BINS for _ in range(DIES)]
        self.staged_low = None
        self.memory = np.zeros((SLOTS, PLANES, BEATS), dtype=np.uint64)
        self.emissions = []
        self.reset()

    # --------------------------------------------------------------------------
    # Reset
    # --------------------------------------------------------------------------

    def reset(self):
        # Table contents survive a reset, and the staged low half is then unknown
        self.slots = [Slot() for _ in range(SLOTS)]
        self.error_count = 0
        self.maps = [[0] * BINS for _ in range(PAGES)]
        self.windows = [[0] * WINDOWS for _ in range(PAGES)]
        self.proposals = [0] * DIES
        self.histogram = [0] * BINS
        self.emitting = None
        self.staged_low = None

    # --------------------------------------------------------------------------
    # Ingress
    # --------------------------------------------------------------------------

    def beat(self, tag, data):
        """One accepted beat; returns True when it is kept."""
        slot = (tag >> 14) & 3
        plane = (tag >> 11) & 7
        index = tag & 0x3FF
        if slot == 3 or self.slots[slot].state != OPEN or plane >= PLANES or index >= BEATS:
            self.error_count = min(self.error_count + 1, FULL_MASK)
            return False
        record = self.slots[slot]
        self.memory[slot, plane, index] = np.uint64(data)
        record.present[plane, index] = True
        if record.present.all():
            record.state = COMPLETE
        return True

    # --------------------------------------------------------------------------
    # Emission
    # --------------------------------------------------------------------------

    def llr_table(self, die):
        table = self.tables[die]
        if any(entry is None for entry in table):
            raise ValueError("LLR table of die %d is not fully written" % die)
        return np.array(table, dtype=np.uint8)

    def start_emission(self, slot):
        record = self.slots[slot]
        bits = beat_bits(self.memory[slot])
        index = np.zeros(CELLS, dtype=np.int64)
        for plane in range(PLANES):
            index |= bits[plane].astype(np.int64) << plane
        regions = np.array(self.maps[record.page], dtype=np.int64)[index]
        llrs = self.llr_table(record.die)[regions]
        words = llrs[CELL_OF_LANE]
        histogram = np.bincount(regions, minlength=BINS)
        offsets, enables = valley(histogram, self.windows[record.page])
        proposal = offsets | (enables << 20) | (record.page << 24) | (1 << 31)
        emission = Emission(slot, record.die, record.page, record.codeword, words,
                            [int(v) for v in histogram], proposal)
        self.emissions.append(emission)
        self.emitting = emission
        record.state = EMITTING
        return emission

    def end_emission(self):
        """The running emission has drained, been reduced and written its proposal."""
        emission = self.emitting
        if emission is None:
            raise ValueError("no emission is running")
        self.histogram = emission.histogram
        self.proposals[emission.die] = emission.proposal
        self.slots[emission.slot].state = FREE
        self.emitting = None
        return emission

    def end_abort(self, slot):
        if self.slots[slot].state != ABORTING:
            raise ValueError("slot %d is not aborting" % slot)
        self.slots[slot].state = FREE

    # --------------------------------------------------------------------------
    # Commands
    # --------------------------------------------------------------------------

    def slot_open(self, data):
        slot = data & 3
        if slot == 3:
            return BAD_SLOT
        record = self.slots[slot]
        if record.state != FREE:
            return NOT_FREE
        page = (data >> 2) & 3
        record.state = OPEN
        record.page = min(page, 2)
        record.die = (data >> 4) & 63
        record.codeword = (data >> 10) & 63
        record.present[:] = False
        return ACCEPTED

    def slot_abort(self, data):
        slot = data & 3
        if slot == 3:
            return BAD_SLOT
        record = self.slots[slot]
        if record.state in (FREE, ABORTING):
            return NOT_OPEN
        if record.state == EMITTING:
            return IN_EMISSION
        record.state = ABORTING
        record.present[:] = False
        return ACCEPTED

    def emit(self, data):
        slot = data & 3
        if slot == 3:
            return BAD_SLOT
        state = self.slots[slot].state
        if state in (FREE, ABORTING):
            return NOT_OPEN
        if state == OPEN:
            return NOT_COMPLETE
        if state == EMITTING or self.emitting is not None:
            return BUSY
        self.start_emission(slot)
        return ACCEPTED

    # --------------------------------------------------------------------------
    # Register writes: (read data on the acknowledge, mask of defined bits)
    # --------------------------------------------------------------------------

    def reg_write(self, addr, data):
        addr &= 0xFFFF
        data &= FULL_MASK
        if addr == REG_SLOT_OPEN:
            return self.slot_open(data), FULL_MASK
        if addr == REG_SLOT_ABORT:
            return self.slot_abort(data), FULL_MASK
        if addr == REG_EMIT:
            return self.emit(data), FULL_MASK
        if addr == REG_ERROR_COUNT:
            self.error_count = 0
            return 0, FULL_MASK
        if REG_LLR_TABLE <= addr < REG_LLR_TABLE + 0x100:
            self.table_write(addr & 0xFF, data)
            return 0, FULL_MASK
        if REG_REGION_MAP <= addr < REG_REGION_MAP + 0x18:
            page = (addr >> 3) & 3
            word = addr & 7
            for j in range(4):
                self.maps[page][4 * word + j] = (data >> (8 * j)) & 31
            return 0, FULL_MASK
        if REG_VALLEY_WINDOW <= addr < REG_VALLEY_WINDOW + 12:
            self.windows[(addr >> 2) & 3][addr & 3] = data & WINDOW_FIELDS
            return 0, FULL_MASK
        if REG_PROPOSAL <= addr < REG_PROPOSAL + DIES:
            self.proposals[addr & 63] = 0
            return 0, FULL_MASK
        return 0, 0

    def table_write(self, offset, data):
        die = offset >> 2
        word = (offset >> 1) & 1
        if not offset & 1:
            self.staged_low = data
            return
        for j in range(8):
            high_entry = (data >> (4 * j)) & 15
            low_entry = None if self.staged_low is None else (self.staged_low >> (4 * j)) & 15
            self.tables[die][16 * word + 8 + j] = high_entry
            self.tables[die][16 * word + j] = low_entry

    # --------------------------------------------------------------------------
    # Register reads: (value, mask of defined bits)
    # --------------------------------------------------------------------------

    def slot_status(self, slot):
        record = self.slots[slot]
        if record.state in (FREE, ABORTING):
            # Identity and full bits of an unused slot are not defined
            return record.state, 0x7
        value = (record.state | (record.full_bits() << 8) | (record.die << 16)
                 | (record.page << 22) | (record.codeword << 24))
        return value, 0x3FFFFF07

    def reg_read(self, addr):
        addr &= 0xFFFF
        if addr == REG_ID:
            return ID_VALUE, FULL_MASK
        if addr == REG_ERROR_COUNT:
            return self.error_count, FULL_MASK
        if addr == REG_EMIT_STATUS:
            if self.emitting is None:
                return 0, 0x1
            return 1 | (self.emitting.slot << 1), 0x7
        if REG_SLOT_STATUS <= addr < REG_SLOT_STATUS + SLOTS:
            return self.slot_status(addr - REG_SLOT_STATUS)
        if REG_VALLEY_WINDOW <= addr < REG_VALLEY_WINDOW + 12:
            return self.windows[(addr >> 2) & 3][addr & 3], WINDOW_FIELDS
        if REG_PROPOSAL <= addr < REG_PROPOSAL + DIES:
            return self.proposals[addr & 63], PROPOSAL_FIELDS
        if REG_HISTOGRAM <= addr < REG_HISTOGRAM + BINS:
            return self.histogram[addr & 31], 0xFFFF
        return 0, FULL_MASK
