"""Checks of the UNDERFLOW flag, its clear crossing and the ID value."""

import pytest

import felg_status as fs

WRITE_EDGE = 20
DAC_PERIOD_NS = fs.DAC_PERIOD_FS / 1e6


def dac_edge_after(time_fs, offset_fs):
    return -(-(time_fs - offset_fs) // fs.DAC_PERIOD_FS)


def clear_after_underflow(offset_fs, delay_fs=0):
    """Flag set early, one clear whose data phase ends at WRITE_EDGE."""
    trace = fs.run(40, offset_fs, clear_writes={WRITE_EDGE}, underflows={5}, crossing_delay_fs=delay_fs)
    t0 = trace.hclk_times[WRITE_EDGE]
    assert trace.underflow_read(WRITE_EDGE)
    first_low = next(n for n in range(20) if not trace.underflow_read(WRITE_EDGE + n))
    assert not any(trace.underflow_read(WRITE_EDGE + n) for n in range(first_low, 20))
    (fall,) = trace.flag_falls()
    return first_low, fall - t0


# ID

def test_id_value():
    assert fs.id_value(3) == 0x46470103
    assert fs.id_value(4) == 0x46470104
    assert fs.id_value(3, revision=0) == 0x46470003
    assert fs.id_value(4, revision=0) == 0x46470004
    with pytest.raises(ValueError):
        fs.id_value(2)


# dac_clk cycle rule

def test_flag_update_order():
    for flag in (0, 1):
        for underflow in (False, True):
            for clear in (False, True):
                assert fs.next_flag(flag, underflow, clear, True) == 0
    assert fs.next_flag(0, True, True, False) == 1
    assert fs.next_flag(1, False, True, False) == 0
    assert fs.next_flag(1, False, False, False) == 1
    assert fs.next_flag(0, False, False, False) == 0


def test_each_toggle_change_is_one_clear():
    dac = fs.DacEnd()
    toggles = [0, 1, 1, 1, 1, 0, 0, 1, 1, 1, 1, 1]
    clears = [dac.clock(toggle) for toggle in toggles]
    assert [j for j, clear in enumerate(clears) if clear] == [3, 7, 9]


# clear after an underflow

def test_clear_after_underflow_read_back():
    for offset in range(0, fs.DAC_PERIOD_FS, 9_973):
        first_low, fall = clear_after_underflow(offset)
        assert first_low == 3
        assert 2 * fs.DAC_PERIOD_FS < fall <= 3 * fs.DAC_PERIOD_FS


def test_clear_read_back_with_crossing_delay():
    # Up to 1 ns on each crossing, the bound of the crossing constraints, with
    # every near miss resolving late.
    worst = 0
    for delay in (200_000, 500_000, 1_000_000, 1_050_000):
        for offset in range(0, fs.DAC_PERIOD_FS, 19_001):
            first_low, fall = clear_after_underflow(offset, delay)
            assert first_low <= 4
            worst = max(worst, first_low)
    assert worst == 4


def test_revision_0_keeps_the_flag():
    trace = fs.run(40, 0, clear_writes={WRITE_EDGE}, underflows={5}, revision=0)
    assert trace.clears == [] and trace.flag[-1] == 1
    assert trace.underflow_read(40)


# clear meeting an underflow

def test_clear_meeting_underflow():
    offset = 700_000
    t0 = WRITE_EDGE * fs.HCLK_PERIOD_FS
    arrival = dac_edge_after(t0, offset) + 2
    outcomes = {}
    for shift in (-2, -1, 0, 1, 2):
        event = arrival + shift
        trace = fs.run(40, offset, clear_writes={WRITE_EDGE}, underflows={5, event})
        assert trace.clears == [arrival]
        outcomes[shift] = trace.flag[arrival], trace.flag[-1], trace.underflow_read(40)
    assert outcomes[-2] == outcomes[-1] == (0, 0, False)
    assert outcomes[0] == (1, 1, True)
    assert outcomes[1] == outcomes[2] == (0, 1, True)


# back-to-back clears

def test_back_to_back_clears():
    for offset in range(0, fs.DAC_PERIOD_FS, 50_111):
        trace = fs.run(40, offset, clear_writes={20, 21, 22}, underflows={5})
        assert len(trace.clears) == 3
        assert trace.flag[-1] == 0


def test_back_to_back_clears_each_act():
    # The first clear takes the flag down, an underflow sets it again, and the
    # second clear takes it down once more.
    for offset in range(0, fs.DAC_PERIOD_FS, 50_111):
        trace = fs.run(40, offset, clear_writes={20, 21}, underflows={5})
        first, second = trace.clears
        if second - first < 2:
            continue
        trace = fs.run(40, offset, clear_writes={20, 21}, underflows={5, first + 1})
        assert trace.flag[first] == 0 and trace.flag[first + 1] == 1
        assert trace.flag[second] == 0 and trace.flag[-1] == 0


def test_consecutive_clears_none_missed():
    # Toggle levels of one hclk cycle last 1.97 dac_clk cycles, so none is missed
    # even with the worst late resolution.
    assert fs.HCLK_PERIOD_FS > fs.DAC_PERIOD_FS
    for offset in range(0, fs.DAC_PERIOD_FS, 50_111):
        for delay in (0, 30_000, 60_000):
            trace = fs.run(60, offset, clear_writes=set(range(20, 30)), crossing_delay_fs=delay)
            assert len(trace.clears) == 10


# resets alone

def test_clear_in_dac_reset_has_no_effect():
    for offset in range(0, fs.DAC_PERIOD_FS, 101_009):
        t0 = WRITE_EDGE * fs.HCLK_PERIOD_FS
        arrival = dac_edge_after(t0, offset) + 2
        for end in range(arrival - 3, arrival + 3):
            resets = set(range(arrival - 12, end + 1))
            trace = fs.run(40, offset, clear_writes={WRITE_EDGE}, underflows={5}, dac_resets=resets)
            assert trace.clears == [arrival]
            assert trace.flag[end] == 0 and trace.flag[-1] == 0

            # An underflow once the serializer runs again is kept.
            late = end + 8
            trace = fs.run(40, offset, clear_writes={WRITE_EDGE}, underflows={5, late}, dac_resets=resets)
            assert trace.flag[late] == 1 and trace.flag[-1] == 1


def test_dac_reset_clears_the_flag_and_shows():
    trace = fs.run(40, 300_000, underflows={5}, dac_resets=set(range(30, 36)))
    assert trace.flag[29] == 1 and trace.flag[30] == 0
    assert trace.underflow_read(12)
    status = trace.status
    reset_edges = [k for k, value in enumerate(status) if value & fs.STATUS_DAC_RESET]
    assert reset_edges and not status[-1] & fs.STATUS_UNDERFLOW


def test_clear_made_before_hclk_reset_is_kept():
    # The toggle has no reset, so a reset right after the write neither drops
    # nor repeats the clear, and the view is not masked.
    for offset in range(0, fs.DAC_PERIOD_FS, 101_009):
        trace = fs.run(40, offset, clear_writes={WRITE_EDGE}, underflows={5},
                       host_resets=set(range(WRITE_EDGE + 1, WRITE_EDGE + 6)))
        assert len(trace.clears) == 1 and trace.flag[-1] == 0
        assert trace.underflow_read(WRITE_EDGE + 2)
        assert not trace.underflow_read(WRITE_EDGE + 3)


def test_write_in_hclk_reset_makes_no_clear():
    resets = set(range(WRITE_EDGE - 3, WRITE_EDGE + 3))
    for write in range(WRITE_EDGE - 2, WRITE_EDGE + 3):
        trace = fs.run(40, 0, clear_writes={write}, underflows={5}, host_resets=resets)
        assert trace.clears == [] and trace.flag[-1] == 1
        assert all(trace.underflow_read(k) for k in range(8, 41))

    # The write that ends at the edge where the reset reaches the register file
    # was taken before it.
    trace = fs.run(40, 0, clear_writes={WRITE_EDGE - 3}, underflows={5}, host_resets=resets)
    assert len(trace.clears) == 1


def test_core_reset_does_not_touch_the_clear():
    plain = fs.run(40, 500_000, clear_writes={WRITE_EDGE}, underflows={5})
    reset = fs.run(40, 500_000, clear_writes={WRITE_EDGE}, underflows={5},
                   core_resets=set(range(WRITE_EDGE - 4, WRITE_EDGE + 10)))
    assert reset.flag == plain.flag and reset.clears == plain.clears
    underflow = [value & fs.STATUS_UNDERFLOW for value in reset.status]
    assert underflow == [value & fs.STATUS_UNDERFLOW for value in plain.status]
    assert reset.status[WRITE_EDGE] & fs.STATUS_CORE_RESET


# first hclk cycle after each reset

def test_access_in_first_cycle_after_resets():
    last = WRITE_EDGE - 1

    # hclk reset: the first write taken is the one whose address phase follows
    # the reset, and the read there already shows the flag.
    trace = fs.run(40, 0, clear_writes={WRITE_EDGE}, underflows={5}, host_resets=set(range(10, WRITE_EDGE - 1)))
    assert trace.underflow_read(last) and len(trace.clears) == 1
    assert not trace.underflow_read(WRITE_EDGE + 3)

    # dac_clk reset: a clear written as it ends finds the flag clear.
    dac_last = dac_edge_after(last * fs.HCLK_PERIOD_FS, 0)
    trace = fs.run(40, 0, clear_writes={WRITE_EDGE}, underflows={5}, dac_resets=set(range(25, dac_last + 1)))
    assert len(trace.clears) == 1 and trace.flag[-1] == 0

    # core reset: nothing changes for the flag.
    trace = fs.run(40, 0, clear_writes={WRITE_EDGE}, underflows={5}, core_resets=set(range(10, last + 1)))
    assert trace.underflow_read(WRITE_EDGE + 2) and not trace.underflow_read(WRITE_EDGE + 3)


def test_latency_figures():
    assert 2 * DAC_PERIOD_NS == pytest.approx(4.069)
    assert 3 * DAC_PERIOD_NS == pytest.approx(6.1035)
    assert 3 * DAC_PERIOD_NS < 2 * fs.HCLK_PERIOD_FS / 1e6 < 4 * DAC_PERIOD_NS
