"""Cycle model of STATUS.UNDERFLOW, its clear across hclk to dac_clk, and the ID register."""

import bisect
from dataclasses import dataclass, field

ID_BASE = 0x46470000
LAYOUT_REVISION = 1

HCLK_PERIOD_FS = 4_000_000
DAC_PERIOD_FS = 2_034_500

STATUS_UNDERFLOW = 1 << 16
STATUS_CORE_RESET = 1 << 17
STATUS_DAC_RESET = 1 << 18


def id_value(slots, revision=LAYOUT_REVISION):
    if slots not in (3, 4):
        raise ValueError(f"no build has {slots} slots")
    return ID_BASE | revision << 8 | slots


def next_flag(flag, underflow, clear, reset):
    if reset:
        return 0
    if underflow:
        return 1
    if clear:
        return 0
    return flag


class DacEnd:
    """Synchronizer, last value seen and the sticky flag, one call per dac_clk edge."""

    def __init__(self, toggle=0):
        self.stage1 = toggle
        self.stage2 = toggle
        self.seen = toggle
        self.flag = 0

    def clock(self, toggle, underflow=False, reset=False):
        clear = self.stage2 != self.seen
        self.flag = next_flag(self.flag, underflow, clear, reset)
        self.seen = self.stage2
        self.stage2 = self.stage1
        self.stage1 = toggle
        return clear


class HostEnd:
    """Clear toggle and the two-flop view of the dac_clk levels, one call per hclk edge.

    clear_write is a STATUS write with bit 16 set whose data phase ends at this
    edge. It is lost if the register file was already in reset before the edge.
    view holds bits 16 to 18 as a data phase that starts at this edge reads them.
    """

    def __init__(self, revision=LAYOUT_REVISION, toggle=0):
        self.revision = revision
        self.toggle = toggle
        self.in_reset = False
        self.stage1 = 0
        self.view = 0

    def clock(self, levels, clear_write=False, reset=False):
        if clear_write and not self.in_reset and self.revision >= 1:
            self.toggle ^= 1
        self.in_reset = reset
        self.view = self.stage1
        self.stage1 = levels


@dataclass
class Trace:
    hclk_times: list = field(default_factory=list)
    status: list = field(default_factory=list)
    dac_times: list = field(default_factory=list)
    flag: list = field(default_factory=list)
    clears: list = field(default_factory=list)

    def flag_falls(self):
        return [self.dac_times[j] for j in range(1, len(self.flag)) if self.flag[j - 1] and not self.flag[j]]

    def underflow_read(self, edge):
        return bool(self.status[edge] & STATUS_UNDERFLOW)


class _Levels:
    def __init__(self, value=0):
        self.times = [-1]
        self.values = [value]

    def set(self, time, value):
        if value != self.values[-1]:
            self.times.append(time)
            self.values.append(value)

    def before(self, time):
        return self.values[bisect.bisect_left(self.times, time) - 1]


def run(hclk_cycles, dac_offset_fs=0, clear_writes=(), underflows=(), dac_resets=(), host_resets=(),
        core_resets=(), crossing_delay_fs=0, revision=LAYOUT_REVISION, toggle=0):
    """Zero-delay run of both ends on their own clocks.

    Edge k of hclk is at k times its period, edge j of dac_clk at dac_offset_fs
    plus j times its period. Each set names the edges that end a cycle in which
    the thing happens. A synchronizer's first stage sees a change only if it
    came more than crossing_delay_fs before its edge, which stands for the path
    delay and the window in which the flop may resolve either way.
    """
    host = HostEnd(revision, toggle)
    dac = DacEnd(toggle)
    toggle_levels = _Levels(toggle)
    flag_levels = _Levels(0)
    dac_reset_levels = _Levels(1 if 0 in dac_resets else 0)
    trace = Trace()

    end = hclk_cycles * HCLK_PERIOD_FS
    edges = [(k * HCLK_PERIOD_FS, 0, k) for k in range(hclk_cycles + 1)]
    dac_edges = (end - dac_offset_fs) // DAC_PERIOD_FS + 1
    edges += [(dac_offset_fs + j * DAC_PERIOD_FS, 1, j) for j in range(dac_edges)]

    for time, domain, index in sorted(edges):
        seen_at = time - crossing_delay_fs
        if domain == 0:
            levels = STATUS_UNDERFLOW * flag_levels.before(seen_at)
            levels |= STATUS_DAC_RESET * dac_reset_levels.before(seen_at)
            levels |= STATUS_CORE_RESET * (index in core_resets)
            host.clock(levels, index in clear_writes, index in host_resets)
            toggle_levels.set(time, host.toggle)
            trace.hclk_times.append(time)
            trace.status.append(host.view)
        else:
            clear = dac.clock(toggle_levels.before(seen_at), index in underflows, index in dac_resets)
            flag_levels.set(time, dac.flag)
            dac_reset_levels.set(time, int(index + 1 in dac_resets))
            trace.dac_times.append(time)
            trace.flag.append(dac.flag)
            if clear:
                trace.clears.append(index)
    return trace
