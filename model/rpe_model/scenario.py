"""Timed scenario of one run"""

from dataclasses import dataclass, field

FLAG_SHORT_ROW = 1
FLAG_NO_LAST = 2
FLAG_IDLE = 4
FLAG_UNSEARCHED_ROW = 8
FLAG_PAUSE = 16

# The pause before the special row is given in bits 30:17 of the flags, in units of 16 cycles
PAUSE_SHIFT = 17
PAUSE_UNIT = 16
PAUSE_MAX = 0x3FFF * PAUSE_UNIT

EVENT_FRAME = 1
EVENT_PACKET = 2
EVENT_CORE_RESET = 3
EVENT_FABRIC_RESET = 4
EVENT_STOP = 5
EVENT_CORE_PULSE = 6
EVENT_END = 9

# Clocks of the testbench in ps: the first rising edges, the core reset before cycle 0 and the
# fabric period
BENCH_CORE_PERIOD_PS = 8474
BENCH_CORE_START_PS = 1000
BENCH_RESET_CYCLES = 16
BENCH_FABRIC_START_PS = 3000
BENCH_FABRIC_PERIOD_PS = 16000


def pause_flags(row, cycles):
    """Flags of a frame whose camera holds tvalid low for cycles before row."""
    if not 0 < row < 512 or cycles % PAUSE_UNIT or not 0 < cycles <= PAUSE_MAX:
        raise ValueError(f"no pause of {cycles} cycles before row {row}")
    return FLAG_PAUSE | (row << 8) | (cycles // PAUSE_UNIT << PAUSE_SHIFT)


@dataclass
class CameraFrame:
    cycle: int
    rail: int
    descriptor: int
    rows: int = 512
    flags: int = 0
    note: str = ""

    def special_row(self):
        return (self.flags >> 8) & 511

    def row_beats(self, row):
        if self.flags & FLAG_UNSEARCHED_ROW and row == self.special_row():
            return 16
        if self.flags & FLAG_SHORT_ROW and row == self.special_row():
            return 32
        return 64

    def pause(self):
        """Cycles of tvalid low before the special row."""
        if not self.flags & FLAG_PAUSE:
            return 0
        if self.special_row() == 0:
            raise ValueError(f"frame at cycle {self.cycle}: a pause before row 0 would move "
                             f"its tuser")
        return PAUSE_UNIT * ((self.flags >> PAUSE_SHIFT) & 0x3FFF)

    def row_ends(self):
        """Cycle of the last beat of every delivered row."""
        ends = []
        beat = 0
        pause = self.pause()
        for row in range(self.rows):
            beat += self.row_beats(row)
            last = beat - 1
            end = self.cycle + last
            if self.flags & FLAG_IDLE:
                end += last // 7
            if pause and row >= self.special_row():
                end += pause
            ends.append(end)
        return ends

    def schedule_flags(self):
        return self.flags


def core_edge_ps(cycle):
    """Time of the rising clk_core edge of a cycle in the testbench."""
    return BENCH_CORE_START_PS + (cycle + BENCH_RESET_CYCLES) * BENCH_CORE_PERIOD_PS


def fabric_edge_at_or_after_ps(time):
    """Time of the first rising clk_fabric edge at or after a time in the testbench."""
    count = max(0, -(-(time - BENCH_FABRIC_START_PS) // BENCH_FABRIC_PERIOD_PS))
    return BENCH_FABRIC_START_PS + count * BENCH_FABRIC_PERIOD_PS


def core_cycle_after_ps(time):
    """First cycle whose rising clk_core edge comes after a time in the testbench."""
    return (time - BENCH_CORE_START_PS) // BENCH_CORE_PERIOD_PS + 1 - BENCH_RESET_CYCLES


@dataclass
class CorePulse:
    """rst_core_n low for width ps, delay ps after the first rising clk_fabric edge at or after
    the cycle's clk_core edge whose next rising clk_core edge comes phase_low to phase_high ps
    after it."""

    cycle: int
    width: int
    delay: int
    phase_low: int
    phase_high: int
    note: str = ""

    def fabric_edge(self):
        """Time of the clk_fabric edge that the testbench starts the pulse from."""
        edge = fabric_edge_at_or_after_ps(core_edge_ps(self.cycle))
        for _ in range(64):
            phase = core_edge_ps(core_cycle_after_ps(edge)) - edge
            if self.phase_low <= phase <= self.phase_high:
                return edge
            edge += BENCH_FABRIC_PERIOD_PS
        raise ValueError(f"pulse at cycle {self.cycle}: no clk_fabric edge meets the phase")

    def core_window(self):
        """The pulse as the model takes a core reset: from the event's cycle, so that the
        model's host words offered from that cycle on are held, to the first clk_core edge
        after the release."""
        release = self.fabric_edge() + self.delay + self.width
        return self.cycle, core_cycle_after_ps(release) - self.cycle


@dataclass
class Burst:
    cycle: int
    first: int
    count: int
    note: str = ""
    pinned: bool = False


@dataclass
class Scenario:
    name: str
    descriptors: list = field(default_factory=list)
    host_words: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    bursts: list = field(default_factory=list)
    core_resets: list = field(default_factory=list)
    fabric_resets: list = field(default_factory=list)
    stops: list = field(default_factory=list)
    pulses: list = field(default_factory=list)
    end: int = 0
    notes: list = field(default_factory=list)

    def add_packet(self, cycle, words, note="", pinned=False):
        first = len(self.host_words)
        self.host_words.extend(words)
        self.bursts.append(Burst(cycle, first, len(words), note, pinned))
        return first

    def add_core_pulse(self, pulse):
        """A core reset pulse, which the model takes as a core reset of whole cycles."""
        self.pulses.append(pulse)
        self.core_resets.append(pulse.core_window())

    def schedule_lines(self):
        events = []
        for frame in self.frames:
            events.append((frame.cycle, EVENT_FRAME, frame.rail, frame.descriptor, frame.rows,
                           frame.flags, frame.note))
        for burst in self.bursts:
            events.append((burst.cycle, EVENT_PACKET, burst.first, burst.count, 0, 0, burst.note))
        pulsed = [pulse.core_window() for pulse in self.pulses]
        for cycle, length in self.core_resets:
            if (cycle, length) in pulsed:
                pulsed.remove((cycle, length))
                continue
            events.append((cycle, EVENT_CORE_RESET, length, 0, 0, 0, "core reset"))
        for pulse in self.pulses:
            events.append((pulse.cycle, EVENT_CORE_PULSE, pulse.width, pulse.delay,
                           pulse.phase_low, pulse.phase_high, pulse.note or "core reset pulse"))
        for cycle, length in self.fabric_resets:
            events.append((cycle, EVENT_FABRIC_RESET, length, 0, 0, 0, "fabric reset"))
        for cycle, length in self.stops:
            events.append((cycle, EVENT_STOP, length, 0, 0, 0, "meas_tready low"))
        events.append((self.end, EVENT_END, 0, 0, 0, 0, "end of run"))
        events.sort(key=lambda event: (event[0], event[1]))
        return events
