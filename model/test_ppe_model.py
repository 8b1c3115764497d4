# ----------------------------------------------------------------------------
# test_ppe_model.py      Hand-computed checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ppe_model as m


def uniform_entry(coef=0, pair_coef=0, bias=0, chan_sel=None, pair_sel=None):
    return m.Entry(
        chan_sel=list(chan_sel) if chan_sel is not None else [0] * m.FEATURES,
        pair_sel=list(pair_sel) if pair_sel is not None else [0] * (2 * m.PAIRS),
        coef=[coef] * m.FEATURES,
        pair_coef=[pair_coef] * m.PAIRS,
        bias=bias,
    )


# ----------------------------------------------------------------------------
# Field map
# ----------------------------------------------------------------------------

def test_field_positions():
    assert (m.PSEL_BASE, m.COEF_BASE, m.PCOEF_BASE, m.BIAS_BASE) == (168, 288, 672, 864)
    assert (m.ENTRY_BITS, m.MACROS, m.PAIR_SEL_W) == (880, 7, 5)
    assert [m.macro_group(i) for i in range(m.MACROS)] == [0, 0, 1, 2, 2, 2, 2]


def test_known_entry_bits():
    entry = m.Entry()
    entry.chan_sel[0] = 5
    entry.chan_sel[23] = 127
    entry.pair_sel[0] = 3
    entry.pair_sel[23] = 31
    entry.coef[0] = -1
    entry.coef[23] = 0x1234
    entry.pair_coef[11] = -2
    entry.bias = -32768
    bits = entry.to_bits()
    assert bits & 0x7F == 5
    assert (bits >> 161) & 0x7F == 127
    assert (bits >> 168) & 0x1F == 3
    assert (bits >> 283) & 0x1F == 31
    assert (bits >> 288) & 0xFFFF == 0xFFFF
    assert (bits >> 656) & 0xFFFF == 0x1234
    assert (bits >> 848) & 0xFFFF == 0xFFFE
    assert (bits >> 864) & 0xFFFF == 0x8000
    words = entry.words()
    assert words[0] == 5
    assert words[1] == (127 << 33) | (3 << 40)
    assert words[2] == (31 << 27) | (0xFFFF << 32)
    assert words[5] == 0x1234 << 16
    assert words[6] == (0xFFFE << 80) | (0x8000 << 96)
    assert m.Entry.from_words(words) == entry


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_known_prediction():
    # features 0..15, 0..7; pair j takes features 2j and 2j+1
    counts = [c % 16 for c in range(m.CHANNELS)]
    entry = uniform_entry(coef=1, pair_coef=2, bias=-100,
                          chan_sel=range(m.FEATURES), pair_sel=range(2 * m.PAIRS))
    assert m.gather(entry, counts) == list(range(16)) + list(range(8))
    products = m.pair_products(entry, m.gather(entry, counts))
    assert products == [0, 6, 20, 42, 72, 110, 156, 210, 0, 6, 20, 42]
    assert m.mac_sum(entry, counts) == 148 + 2 * 684 - 100 == 1416
    assert m.predict(entry, counts) == 1416


def test_full_range():
    counts = [15] * m.CHANNELS
    high = uniform_entry(coef=32767, pair_coef=32767, bias=32767)
    low = uniform_entry(coef=-32768, pair_coef=-32768, bias=-32768)
    assert m.mac_sum(high, counts) == 32767 * 3061 == 100299787
    assert m.mac_sum(low, counts) == -32768 * 3061 == -100302848
    assert abs(m.mac_sum(low, counts)) < 1 << 27
    assert m.predict(high, counts) == 100299787
    assert m.predict(low, counts) == 0


def test_negative_sum_clamped():
    counts = [7] * m.CHANNELS
    assert m.predict(uniform_entry(bias=-1), counts) == 0
    assert m.predict(uniform_entry(bias=0), counts) == 0
    assert m.predict(uniform_entry(coef=-3, bias=100), counts) == 0
    assert m.predict(uniform_entry(coef=-3, bias=600), counts) == 600 - 3 * 7 * 24


def test_pair_codes_beyond_features_select_zero():
    counts = [15] * m.CHANNELS
    for code in range(m.FEATURES, 1 << m.PAIR_SEL_W):
        entry = uniform_entry(pair_coef=32767, bias=5, pair_sel=[code] * (2 * m.PAIRS))
        assert m.pair_products(entry, m.gather(entry, counts)) == [0] * m.PAIRS
        assert m.predict(entry, counts) == 5
    mixed = uniform_entry(pair_coef=1, pair_sel=[0, 24] * m.PAIRS)
    assert m.predict(mixed, counts) == 0
    squares = uniform_entry(pair_coef=1, pair_sel=[23, 23] * m.PAIRS)
    assert m.predict(squares, counts) == 12 * 225


# ----------------------------------------------------------------------------
# Window accumulator
# ----------------------------------------------------------------------------

def test_window_length_one():
    window = m.Window(win_len_m1=0, budget=0)
    assert window.step(5) == (True, 5, True)
    assert window.step(0) == (True, 0, False)
    assert window.step(7) == (True, 7, True)


def test_window_length_two():
    window = m.Window(win_len_m1=1, budget=10)
    results = [window.step(p) for p in (4, 7, 3, 20, 0, 0)]
    assert results == [(False, None, False), (True, 11, True), (False, None, False),
                       (True, 23, True), (False, None, False), (True, 0, False)]


def test_budget_zero_fires_on_first_positive():
    window = m.Window(win_len_m1=3, budget=0)
    assert [window.step(p)[2] for p in (0, 0, 3, 5)] == [False, False, True, False]


def test_budget_equal_does_not_fire():
    window = m.Window(win_len_m1=3, budget=10)
    assert [window.step(p)[2] for p in (4, 6, 1, 9)] == [False, False, True, False]


def test_budget_max_never_fires():
    window = m.Window(win_len_m1=0xFFFF, budget=m.BUDGET_MAX)
    peak = 100299787
    for _ in range(65535):
        assert window.step(peak) == (False, None, False)
    assert window.step(peak) == (True, peak * 65536, False)
    assert peak * 65536 < 1 << 48


def test_window_length_max():
    window = m.Window(win_len_m1=0xFFFF, budget=1000)
    trig = [window.step(1)[2] for _ in range(65535)]
    assert trig.index(True) == 1000 and trig.count(True) == 1
    assert window.step(1) == (True, 65536, False)
    assert window.step(2) == (False, None, False)


def test_restart_drops_partial_window():
    window = m.Window(win_len_m1=3, budget=5)
    window.step(4)
    window.step(4)
    window.configure(1, 2)
    assert window.step(2) == (False, None, False)
    assert window.step(1) == (True, 3, True)


# ----------------------------------------------------------------------------
# Latency at the ports
# ----------------------------------------------------------------------------

def test_latency_nine():
    counts = [1] * m.CHANNELS
    table = {3: uniform_entry(coef=1, bias=1)}
    engine = m.Engine(table, win_len_m1=1, budget=30)
    outs = engine.run([None, (3, counts), (3, counts), None])
    assert [o.pred_valid for o in outs] == [0] * 10 + [1, 1, 0]
    assert outs[10].pred_value == 25 and outs[11].win_energy == 50
    assert [o.trig_over_budget for o in outs] == [0] * 11 + [1, 0]
    assert outs[12].pred_value == 25 and outs[12].win_energy == 50


# ----------------------------------------------------------------------------
# Trigger mask
# ----------------------------------------------------------------------------

# Window of three samples and budget 100, with one gap: a trigger on a closing
# sample, one in mid-window and one on the first sample of a window
EXAMPLE_PREDICTIONS = [40, 50, 20, None, 70, 60, 30, 120]


def example_run(trig_mask):
    counts = [0] * m.CHANNELS
    table = {p: uniform_entry(bias=p) for p in EXAMPLE_PREDICTIONS if p is not None}
    engine = m.Engine(table, win_len_m1=2, budget=100, trig_mask=trig_mask)
    outs = engine.run([None if p is None else (p, counts) for p in EXAMPLE_PREDICTIONS])
    return engine, outs[m.LATENCY:]


def test_example_unmasked():
    engine, outs = example_run(trig_mask=0)
    assert [o.pred_value for o in outs] == [40, 50, 20, 20, 70, 60, 30, 120]
    assert [o.win_valid for o in outs] == [0, 0, 1, 0, 0, 0, 1, 0]
    assert [o.win_energy for o in outs] == [0, 0, 110, 110, 110, 110, 160, 160]
    assert [o.trig_over_budget for o in outs] == [0, 0, 1, 0, 0, 1, 0, 1]
    assert engine.trigger


def test_example_masked():
    engine, outs = example_run(trig_mask=1)
    _, unmasked = example_run(trig_mask=0)
    assert [o.trig_over_budget for o in outs] == [0] * len(outs)
    for masked_out, plain_out in zip(outs, unmasked):
        assert (masked_out.pred_valid, masked_out.pred_value, masked_out.win_valid, masked_out.win_energy) == \
               (plain_out.pred_valid, plain_out.pred_value, plain_out.win_valid, plain_out.win_energy)
    assert engine.trigger


def test_mask_taken_at_start():
    counts = [0] * m.CHANNELS
    engine = m.Engine({1: uniform_entry(bias=5)}, win_len_m1=0, budget=0, trig_mask=1)
    assert engine.process((1, counts)).trig_over_budget == 0
    engine.start(0, 0, 0)
    assert engine.process((1, counts)).trig_over_budget == 1
    engine.start(0, 0, 1)
    assert engine.process((1, counts)).trig_over_budget == 0


# ----------------------------------------------------------------------------
# Register interface
# ----------------------------------------------------------------------------

def test_reset_values():
    regs = m.Registers()
    expect = {m.CTRL: 0, m.STATUS: 0, m.WIN_LEN: 0xFFFF, m.BUDGET_LO: 0xFFFFFFFF, m.BUDGET_HI: 0xFFFF,
              m.TBL_INDEX: 0, m.TBL_DATA0: 0, m.TBL_DATA3: 0, m.TBL_COMMIT: 0, m.PARAMS: 0x00090718}
    for addr, value in expect.items():
        assert regs.access(0, addr) == (m.OKAY, value)


def test_error_responses():
    regs = m.Registers()
    assert regs.access(1, m.WIN_LEN, 5, size=1) == (m.ERROR, None)
    assert regs.access(0, m.WIN_LEN, size=0) == (m.ERROR, None)
    assert regs.access(1, m.WIN_LEN + 2, 5) == (m.ERROR, None)
    assert regs.access(0, 0x030) == (m.ERROR, None)
    assert regs.access(1, m.PARAMS, 0) == (m.ERROR, None)
    assert regs.access(1, m.TBL_INDEX, 0x7FF) == (m.ERROR, None)
    assert regs.access(0, m.TBL_INDEX) == (m.OKAY, 0)
    assert regs.access(1, m.TBL_INDEX, 0xFFFFF6AB) == (m.OKAY, None)
    assert regs.access(0, m.TBL_INDEX) == (m.OKAY, 0x6AB)
    assert regs.access(1, m.CTRL, 1, trans=m.HTRANS_IDLE) == (m.OKAY, None)
    assert regs.access(0, m.CTRL) == (m.OKAY, 0)


def test_commit_rules():
    regs = m.Registers()
    assert regs.access(1, m.TBL_COMMIT, 0) == (m.OKAY, None)
    assert regs.access(0, m.STATUS) == (m.OKAY, m.STATUS_BUSY)
    assert regs.access(1, m.TBL_DATA0, 9) == (m.ERROR, None)
    assert regs.access(1, m.TBL_COMMIT, 0) == (m.ERROR, None)
    regs.commit_done(written=False)
    assert regs.access(0, m.STATUS) == (m.OKAY, m.STATUS_ERROR)
    assert regs.access(1, m.STATUS, m.STATUS_ERROR) == (m.OKAY, None)
    assert regs.access(0, m.STATUS) == (m.OKAY, 0)
    regs.core_in_reset = True
    assert regs.access(1, m.TBL_COMMIT, 0) == (m.ERROR, None)
    assert len(regs.commits) == 1


def test_enable_copies_configuration():
    regs = m.Registers()
    regs.access(1, m.WIN_LEN, 7)
    regs.access(1, m.BUDGET_LO, 99)
    regs.access(1, m.CTRL, 1)
    regs.access(1, m.BUDGET_LO, 5)
    assert regs.hold == (7, (0xFFFF << 32) | 99, 0)
    regs.access(1, m.CTRL, 1)
    assert regs.hold == (7, (0xFFFF << 32) | 99, 0)


def test_core_reset_holds_enable():
    regs = m.Registers()
    regs.access(1, m.WIN_LEN, 7)
    regs.access(1, m.CTRL, 1)
    assert regs.hold == (7, m.BUDGET_MAX, 0)
    regs.core_reset()
    assert regs.access(0, m.CTRL) == (m.OKAY, 0)
    assert regs.access(0, m.STATUS) == (m.OKAY, m.STATUS_CORE_RESET)
    regs.access(1, m.WIN_LEN, 3)
    assert regs.access(1, m.CTRL, 1) == (m.OKAY, None)
    assert regs.access(0, m.CTRL) == (m.OKAY, 0)
    assert regs.hold == (7, m.BUDGET_MAX, 0)
    regs.core_reset_done()
    assert regs.access(0, m.CTRL) == (m.OKAY, 0)
    regs.access(1, m.CTRL, 1)
    assert regs.access(0, m.CTRL) == (m.OKAY, 1)
    assert regs.hold == (3, m.BUDGET_MAX, 0)


def test_trig_mask_read_back():
    regs = m.Registers()
    assert regs.access(1, m.CTRL, 0xFFFFFFFE) == (m.OKAY, None)
    assert regs.access(0, m.CTRL) == (m.OKAY, m.CTRL_TRIG_MASK)
    assert regs.hold is None
    regs.access(1, m.CTRL, 0)
    assert regs.access(0, m.CTRL) == (m.OKAY, 0)
    regs.access(1, m.CTRL, 2, trans=m.HTRANS_BUSY)
    regs.access(1, m.CTRL, 2, hsel=0)
    assert regs.access(0, m.CTRL) == (m.OKAY, 0)


def test_trig_mask_taken_by_enable_write():
    regs = m.Registers()
    regs.access(1, m.CTRL, 3)
    assert regs.hold[2] == 1
    regs.access(1, m.CTRL, 1)
    assert regs.access(0, m.CTRL) == (m.OKAY, 1)
    assert regs.hold[2] == 1
    regs.access(1, m.CTRL, 2)
    assert regs.access(0, m.CTRL) == (m.OKAY, 2)
    assert regs.hold[2] == 1
    regs.access(1, m.CTRL, 1)
    assert regs.hold[2] == 0
    regs.access(1, m.CTRL, 3)
    assert regs.access(0, m.CTRL) == (m.OKAY, 3)
    assert regs.hold[2] == 0


def test_trig_mask_through_resets():
    regs = m.Registers()
    regs.access(1, m.CTRL, 3)
    regs.core_reset()
    assert regs.access(0, m.CTRL) == (m.OKAY, m.CTRL_TRIG_MASK)
    regs.core_reset_done()
    regs.access(1, m.CTRL, 1)
    assert regs.access(0, m.CTRL) == (m.OKAY, 1)
    assert regs.hold[2] == 0
    regs.access(1, m.CTRL, 2)
    regs.access(1, m.CTRL, 3)
    regs.reset()
    assert regs.access(0, m.CTRL) == (m.OKAY, 0)
    assert regs.hold[2] == 1


def test_core_reset_cancels_commit():
    regs = m.Registers()
    regs.access(1, m.TBL_COMMIT, 0)
    regs.core_reset()
    assert regs.access(0, m.STATUS) == (m.OKAY, m.STATUS_CORE_RESET | m.STATUS_ERROR)
    assert regs.access(1, m.TBL_COMMIT, 0) == (m.ERROR, None)
    regs.core_reset_done()
    assert regs.access(1, m.TBL_COMMIT, 0) == (m.OKAY, None)
    assert len(regs.commits) == 2


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
    print("model tests passed")
