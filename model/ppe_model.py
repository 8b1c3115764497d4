# ----------------------------------------------------------------------------
# ppe_model.py           FELIS-PPE bit-exact reference model
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and entry field map
# ----------------------------------------------------------------------------

FEATURES = 24
PAIRS = FEATURES // 2
CHANNELS = 128
COUNT_W = 4
CHAN_SEL_W = 7
PAIR_SEL_W = max(1, (FEATURES - 1).bit_length())
COEF_W = 16
SET_W = 8
SETS = 1 << SET_W
WORD_BITS = 128

CHAN_BASE = 0
PSEL_BASE = CHAN_BASE + CHAN_SEL_W * FEATURES
COEF_BASE = PSEL_BASE + 2 * PAIRS * PAIR_SEL_W
PCOEF_BASE = COEF_BASE + COEF_W * FEATURES
BIAS_BASE = PCOEF_BASE + COEF_W * PAIRS
ENTRY_BITS = BIAS_BASE + COEF_W
MACROS = (ENTRY_BITS + WORD_BITS - 1) // WORD_BITS

LATENCY = 9

PRED_W = 32
ENERGY_W = 48
WIN_LEN_W = 16
ENERGY_MASK = (1 << ENERGY_W) - 1
BUDGET_MAX = ENERGY_MASK


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field_of(bits, base, width):
    return (bits >> base) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Set table entry
# ----------------------------------------------------------------------------

@dataclass
class Entry:
    chan_sel: list = field(default_factory=lambda: [0] * FEATURES)
    pair_sel: list = field(default_factory=lambda: [0] * (2 * PAIRS))
    coef: list = field(default_factory=lambda: [0] * FEATURES)
    pair_coef: list = field(default_factory=lambda: [0] * PAIRS)
    bias: int = 0

    def to_bits(self):
        bits = 0
        for i, sel in enumerate(self.chan_sel):
            assert 0 <= sel < CHANNELS
            bits |= sel << (CHAN_BASE + CHAN_SEL_W * i)
        for k, code in enumerate(self.pair_sel):
            assert 0 <= code < (1 << PAIR_SEL_W)
            bits |= code << (PSEL_BASE + PAIR_SEL_W * k)
        for i, c in enumerate(self.coef):
            assert -(1 << 15) <= c < (1 << 15)
            bits |= (c & 0xFFFF) << (COEF_BASE + COEF_W * i)
        for j, c in enumerate(self.pair_coef):
            assert -(1 << 15) <= c < (1 << 15)
            bits |= (c & 0xFFFF) << (PCOEF_BASE + COEF_W * j)
        assert -(1 << 15) <= self.bias < (1 << 15)
        bits |= (self.bias & 0xFFFF) << BIAS_BASE
        return bits

    def words(self):
        return entry_words(self.to_bits())

    @classmethod
    def from_bits(cls, bits):
        return cls(
            chan_sel=[field_of(bits, CHAN_BASE + CHAN_SEL_W * i, CHAN_SEL_W) for i in range(FEATURES)],
            pair_sel=[field_of(bits, PSEL_BASE + PAIR_SEL_W * k, PAIR_SEL_W) for k in range(2 * PAIRS)],
            coef=[to_signed(field_of(bits, COEF_BASE + COEF_W * i, COEF_W), COEF_W) for i in range(FEATURES)],
            pair_coef=[to_signed(field_of(bits, PCOEF_BASE + COEF_W * j, COEF_W), COEF_W) for j in range(PAIRS)],
            bias=to_signed(field_of(bits, BIAS_BASE, COEF_W), COEF_W),
        )

    @classmethod
    def from_words(cls, words):
        return cls.from_bits(words_to_bits(words))


def entry_words(bits):
    mask = (1 << WORD_BITS) - 1
    return [(bits >> (WORD_BITS * m)) & mask for m in range(MACROS)]


def words_to_bits(words):
    assert len(words) == MACROS
    bits = 0
    for m, word in enumerate(words):
        bits |= (word & ((1 << WORD_BITS) - 1)) << (WORD_BITS * m)
    return bits


def macro_group(macro):
    # 0: read with the channel selects, 1: with the pair selects, 2: with the coefficients
    low = WORD_BITS * macro
    if low < PSEL_BASE:
        return 0
    if low < COEF_BASE:
        return 1
    return 2


# ----------------------------------------------------------------------------
# Probe counts
# ----------------------------------------------------------------------------

def counts_to_bits(counts):
    assert len(counts) == CHANNELS
    bits = 0
    for c, value in enumerate(counts):
        assert 0 <= value < (1 << COUNT_W)
        bits |= value << (COUNT_W * c)
    return bits


def bits_to_counts(bits):
    return [(bits >> (COUNT_W * c)) & 0xF for c in range(CHANNELS)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def gather(entry, counts):
    return [counts[sel] for sel in entry.chan_sel]


def operand(features, code):
    return features[code] if code < FEATURES else 0


def pair_products(entry, features):
    return [operand(features, entry.pair_sel[2 * j]) * operand(features, entry.pair_sel[2 * j + 1])
            for j in range(PAIRS)]


def mac_sum(entry, counts):
    features = gather(entry, counts)
    products = pair_products(entry, features)
    total = entry.bias
    total += sum(c * f for c, f in zip(entry.coef, features))
    total += sum(c * p for c, p in zip(entry.pair_coef, products))
    assert -(1 << 31) <= total < (1 << 31)
    return total


def predict(entry, counts):
    total = mac_sum(entry, counts)
    return total if total > 0 else 0


# ----------------------------------------------------------------------------
# Window accumulator
# ----------------------------------------------------------------------------

class Window:
    def __init__(self, win_len_m1=0xFFFF, budget=BUDGET_MAX):
        self.win_len_m1 = win_len_m1 & 0xFFFF
        self.budget = budget & ENERGY_MASK
        self.restart()

    def restart(self):
        self.energy = 0
        self.count = 0
        self.open = False

    def configure(self, win_len_m1, budget):
        self.win_len_m1 = win_len_m1 & 0xFFFF
        self.budget = budget & ENERGY_MASK
        self.restart()

    def step(self, prediction):
        """One valid prediction: returns (win_valid, win_energy, trigger)."""
        base = self.energy if self.open else 0
        total = (base + prediction) & ENERGY_MASK
        trigger = total > self.budget and not base > self.budget
        self.energy = total
        if self.count == self.win_len_m1:
            self.open = False
            self.count = 0
            return True, total, trigger
        self.open = True
        self.count += 1
        return False, None, trigger


# ----------------------------------------------------------------------------
# Engine at the ports
# ----------------------------------------------------------------------------

@dataclass
class Outputs:
    pred_valid: int = 0
    pred_value: int = 0
    win_valid: int = 0
    win_energy: int = 0
    trig_over_budget: int = 0


class Engine:
    """Port-level behaviour while RUNNING: one entry per cycle of the probe port."""

    def __init__(self, table, win_len_m1=0xFFFF, budget=BUDGET_MAX, trig_mask=0):
        self.table = table
        self.window = Window(win_len_m1, budget)
        self.trig_mask = trig_mask & 1
        self.trigger = False
        self.pred_value = 0
        self.win_energy = 0

    def start(self, win_len_m1, budget, trig_mask):
        """The enable's hold copies, taken as the engine starts."""
        self.window.configure(win_len_m1, budget)
        self.trig_mask = trig_mask & 1

    def process(self, sample):
        if sample is None:
            return Outputs(0, self.pred_value, 0, self.win_energy, 0)
        set_index, counts = sample
        p = predict(self.table[set_index], counts)
        win_valid, energy, trig = self.window.step(p)
        self.pred_value = p
        if win_valid:
            self.win_energy = energy
        # STATUS.trigger takes every trigger, the port only unmasked ones
        self.trigger = self.trigger or trig
        return Outputs(1, p, int(win_valid), self.win_energy, int(trig and not self.trig_mask))

    def run(self, cycles):
        """cycles: list of None or (set, counts) on the port; returns outputs per port cycle."""
        idle = Outputs(0, 0, 0, 0, 0)
        results = [idle] * LATENCY
        for sample in cycles:
            results.append(self.process(sample))
        return results


# ----------------------------------------------------------------------------
# Register interface
# ----------------------------------------------------------------------------

OKAY = 0
ERROR = 1

HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2
HTRANS_SEQ = 3

CTRL = 0x00
STATUS = 0x04
WIN_LEN = 0x08
BUDGET_LO = 0x0C
BUDGET_HI = 0x10
TBL_INDEX = 0x14
TBL_DATA0 = 0x18
TBL_DATA1 = 0x1C
TBL_DATA2 = 0x20
TBL_DATA3 = 0x24
TBL_COMMIT = 0x28
PARAMS = 0x2C

CTRL_ENABLE = 1 << 0
CTRL_TRIG_MASK = 1 << 1

REGISTER_NAMES = {
    CTRL: "CTRL", STATUS: "STATUS", WIN_LEN: "WIN_LEN", BUDGET_LO: "BUDGET_LO", BUDGET_HI: "BUDGET_HI",
    TBL_INDEX: "TBL_INDEX", TBL_DATA0: "TBL_DATA0", TBL_DATA1: "TBL_DATA1", TBL_DATA2: "TBL_DATA2",
    TBL_DATA3: "TBL_DATA3", TBL_COMMIT: "TBL_COMMIT", PARAMS: "PARAMS",
}

TABLE_REGISTERS = (TBL_INDEX, TBL_DATA0, TBL_DATA1, TBL_DATA2, TBL_DATA3, TBL_COMMIT)

STATUS_RUNNING = 1 << 0
STATUS_ACTIVE = 1 << 1
STATUS_BUSY = 1 << 2
STATUS_CORE_RESET = 1 << 3
STATUS_ERROR = 1 << 4
STATUS_TRIGGER = 1 << 5

PARAMS_VALUE = FEATURES | (MACROS << 8) | (LATENCY << 16)


class Registers:
    """Fabric view of one access at a time; busy and the compute state are inputs."""

    def __init__(self):
        self.reset()
        self.hold = None
        self.commits = []

    def reset(self):
        self.ctrl = 0
        self.win_len = 0xFFFF
        self.budget_lo = 0xFFFFFFFF
        self.budget_hi = 0xFFFF
        self.tbl_index = 0
        self.tbl_data = [0, 0, 0, 0]
        self.busy = False
        self.core_in_reset = False
        self.error = False
        self.trigger = False
        self.running = False
        self.active = False

    def status(self):
        value = 0
        value |= STATUS_RUNNING if self.running else 0
        value |= STATUS_ACTIVE if self.active else 0
        value |= STATUS_BUSY if self.busy else 0
        value |= STATUS_CORE_RESET if self.core_in_reset else 0
        value |= STATUS_ERROR if self.error else 0
        value |= STATUS_TRIGGER if self.trigger else 0
        return value

    def read_value(self, addr):
        if addr == CTRL:
            return self.ctrl
        if addr == STATUS:
            return self.status()
        if addr == WIN_LEN:
            return self.win_len
        if addr == BUDGET_LO:
            return self.budget_lo
        if addr == BUDGET_HI:
            return self.budget_hi
        if addr == TBL_INDEX:
            return self.tbl_index
        if TBL_DATA0 <= addr <= TBL_DATA3:
            return self.tbl_data[(addr - TBL_DATA0) // 4]
        if addr == TBL_COMMIT:
            return 0
        if addr == PARAMS:
            return PARAMS_VALUE
        raise KeyError(addr)

    def access(self, write, addr, wdata=0, size=2, trans=HTRANS_NONSEQ, hsel=1):
        """Returns (response, read data); read data is None for writes and errors."""
        if not hsel or trans in (HTRANS_IDLE, HTRANS_BUSY):
            return OKAY, None
        addr &= 0xFFF
        if size != 2 or addr & 3 or addr not in REGISTER_NAMES:
            return ERROR, None
        if not write:
            return OKAY, self.read_value(addr)
        wdata &= 0xFFFFFFFF
        if addr == PARAMS:
            return ERROR, None
        if addr in TABLE_REGISTERS and self.busy:
            return ERROR, None
        if addr == CTRL:
            # trig_mask is written even while the enable is held at 0
            trig_mask = wdata & CTRL_TRIG_MASK
            if self.core_in_reset:
                self.ctrl = trig_mask
                return OKAY, None
            enable = wdata & CTRL_ENABLE
            if enable and not self.ctrl & CTRL_ENABLE:
                self.hold = (self.win_len, (self.budget_hi << 32) | self.budget_lo, trig_mask >> 1)
            self.ctrl = enable | trig_mask
        elif addr == STATUS:
            if wdata & STATUS_ERROR:
                self.error = False
            if wdata & STATUS_TRIGGER:
                self.trigger = False
        elif addr == WIN_LEN:
            self.win_len = wdata & 0xFFFF
        elif addr == BUDGET_LO:
            self.budget_lo = wdata
        elif addr == BUDGET_HI:
            self.budget_hi = wdata & 0xFFFF
        elif addr == TBL_INDEX:
            if (wdata >> 8) & 0xF >= MACROS:
                return ERROR, None
            self.tbl_index = wdata & 0xFFF
        elif TBL_DATA0 <= addr <= TBL_DATA3:
            self.tbl_data[(addr - TBL_DATA0) // 4] = wdata
        elif addr == TBL_COMMIT:
            if self.core_in_reset:
                return ERROR, None
            word = sum(d << (32 * i) for i, d in enumerate(self.tbl_data))
            self.commits.append((self.tbl_index & 0xFF, self.tbl_index >> 8, word))
            self.busy = True
        return OKAY, None

    def core_reset(self):
        """STATUS.core_in_reset rises. A busy commit is cancelled, and trig_mask stays."""
        self.core_in_reset = True
        self.ctrl &= ~CTRL_ENABLE
        self.running = False
        self.active = False
        self.trigger = False
        if self.busy:
            self.busy = False
            self.error = True

    def core_reset_done(self):
        """The enable stays 0 until the next CTRL write."""
        self.core_in_reset = False

    def commit_done(self, written):
        """The compute side finished the handshake: written in IDLE, else refused."""
        self.busy = False
        if not written:
            self.error = True
