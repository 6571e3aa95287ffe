"""Transaction-level model of the rail profile engine"""

import heapq
from dataclasses import dataclass, field

from . import config, pose, records
from .front_end import frame_peaks, row_peaks
from .host import HostPort
from .network import DEFAULT_CANDIDATES, point_column
from .pixels import render
from .residual import Accumulators, residual, second_pass
from .window import last_good_columns, window

# Cycles from the first arm to the start of an update without a rail that has not armed
# A rail that arms in the time-out's cycle is present, because its row end ranks before the time-out.
TRIGGER_WAIT = 193
IDLE_DISABLE = 1500

# Cycles from the last arm to the start of an update whose rails have all armed
# The RTL waits for the last points to leave the residual unit and reads the sums, settings and
# sample at the 83rd edge after the last beat. Camera events reach its units 2 edges after their
# beat, so a latch 81 cycles after the beat, ahead of that cycle's other events, reads the same.
SETTLE_WAIT = 80

# Cycles either side of a second pass's modelled end in which a tuser on its buffer is refused
# The RTL clears the pass's busy flag near that end, so the model cannot tell there whether the
# tuser finds the pass busy and ends it.
PASS_END_BAND = 64


class RaceError(Exception):
    """The scenario puts two events so close that the outcome depends on latencies."""


@dataclass(frozen=True)
class Timing:
    """Latencies in core cycles, within the bounds that the specification gives."""

    point: int = 20
    window: int = 25
    first_windows: int = 30
    program: int = 600
    pass_start: int = 4
    pass_per_point: int = 9
    pass_per_word: int = 0
    measure: int = 40
    pose_record: int = 2
    host: int = 3
    host_shift: int = 0


CORNERS = {
    "nominal": Timing(),
    "early": Timing(point=8, window=19, first_windows=19, program=150, pass_per_point=8,
                    measure=10, host_shift=-300),
    "late": Timing(point=32, window=31, first_windows=60, program=1000, pass_start=40,
                   pass_per_point=11, pass_per_word=1, measure=120, host_shift=300),
    "early_host": Timing(point=32, window=31, program=1000, pass_per_point=11, pass_per_word=1,
                         host_shift=-300),
    "late_host": Timing(point=8, window=19, program=150, pass_per_point=8, host_shift=300),
}


class PeakCache:
    """Front-end results per frame descriptor and threshold, shared between corners."""

    def __init__(self, descriptors):
        self.descriptors = descriptors
        self.frames = {}
        self.pixels = {}

    def row(self, descriptor, threshold, row, delivered):
        if delivered < 512:
            pixels = self._pixels(descriptor)
            return row_peaks([int(value) for value in pixels[row]], threshold, delivered)
        key = (descriptor, threshold)
        if key not in self.frames:
            self.frames[key] = frame_peaks(self._pixels(descriptor), threshold)
        return self.frames[key][row]

    def _pixels(self, descriptor):
        if descriptor not in self.pixels:
            self.pixels[descriptor] = render(self.descriptors[descriptor])
        return self.pixels[descriptor]


@dataclass
class FrameState:
    number: int
    camera: int
    enabled: bool
    settings: config.RailSettings
    offsets: tuple
    start: int
    reacquire: bool = False
    rows: int = 0
    void: bool = False
    no_arm: bool = False
    complete: bool = False
    end: int = 0
    columns: list = None


@dataclass
class RailState:
    applied: config.RailSettings = field(default_factory=config.RailSettings)
    pending: config.RailSettings = None
    frame_count: int = 0
    current: FrameState = None
    last_frame: FrameState = None
    last_beat: int = -10 ** 9
    written: list = field(default_factory=lambda: [False, False])
    entries: list = field(default_factory=lambda: [None, None])
    first_windows_for: int = None
    accumulators: Accumulators = field(default_factory=Accumulators)
    armed: bool = False
    shift: int = 0
    predicted: tuple = (0, 0)
    pass_pending: bool = False
    pass_buffer: int = None
    pass_discarded: bool = False
    pass_end: int = None
    reading: tuple = None
    last_read: tuple = None
    idle_check: int = None


@dataclass
class Update:
    number: int
    start: int
    present: list
    frames: list
    result: pose.UpdateResult = None
    settings: config.PoseSettings = None
    sample: config.InertialSample = None
    design: list = None
    passes: list = field(default_factory=lambda: [None, None])
    latency: list = field(default_factory=lambda: [0xFFFF, 0xFFFF])


class Block:
    """The whole block, driven by a scenario at cycle granularity."""

    def __init__(self, scenario, timing=Timing(), candidates=DEFAULT_CANDIDATES, cache=None):
        self.scenario = scenario
        self.timing = timing
        self.candidates = candidates
        self.cache = cache or PeakCache(scenario.descriptors)
        self.events = []
        self.sequence = 0
        self.epoch = 0
        self.buffers = [[[None] * 512 for _ in range(2)] for _ in range(2)]
        self.profiles = [[None] * 512 for _ in range(2)]
        self.records = []
        self.log = []
        self.updates = []
        self.core_reset_until = -1
        self.host_reset_until = -1
        self.reset_state()

    # state cleared by a core reset
    def reset_state(self):
        self.rails = [RailState(), RailState()]
        self.pose_state = pose.PoseState()
        self.pose_settings = config.PoseSettings()
        self.pending_pose = None
        self.sample = config.InertialSample()
        self.misses = 0
        self.open_count = 0
        self.update_count = 0
        self.packets_dropped = 0
        self.first_arm = None
        self.last_arm = None
        self.trigger_id = 0
        self.busy = False
        self.deferred = False
        self.current_update = None
        self.decoder = config.Decoder()
        self.load = None

    def note(self, time, text):
        self.log.append((time, text))

    def at(self, time, rank, handler, *args, external=False):
        self.sequence += 1
        epoch = None if external else self.epoch
        heapq.heappush(self.events, (time, rank, self.sequence, handler, args, epoch))

    # scenario events
    def run(self):
        scenario = self.scenario
        shift = self.timing.host_shift
        bursts = [(burst.cycle if burst.pinned else max(burst.cycle + shift, 0), burst.first,
                   burst.count) for burst in sorted(scenario.bursts, key=lambda item: item.cycle)]
        self.host = HostPort(scenario.host_words, bursts, self.timing.host)

        for index, frame in enumerate(scenario.frames):
            self.at(frame.cycle, 2, self.on_tuser, index, external=True)
            for row, end in enumerate(frame.row_ends()):
                self.at(end, 3, self.on_row_end, index, row, end, external=True)
        for cycle, length in scenario.core_resets:
            self.at(cycle, 0, self.on_core_reset, cycle, length, external=True)
        for cycle, length in scenario.fabric_resets:
            self.at(cycle, 0, self.on_fabric_reset, cycle, length, external=True)
        self.schedule_host(0)

        while self.events:
            time, _, _, handler, args, epoch = heapq.heappop(self.events)
            if time > scenario.end:
                break
            if epoch is not None and epoch != self.epoch:
                continue
            self.now = time
            handler(*args)

        resets = [(cycle, length) for cycle, length in scenario.core_resets]
        self.delivered, self.records_dropped = records.run_formatter(
            self.records, scenario.stops, resets, scenario.end)
        return [record for record in self.records if record.time < scenario.end]

    def in_core_reset(self, time):
        return time < self.core_reset_until

    # resets
    def on_core_reset(self, start, length):
        for rail_index, rail in enumerate(self.rails):
            frame = rail.current
            if frame is not None and frame.enabled and 0 <= start - rail.last_beat < 40:
                raise RaceError(f"core reset at {start} within a row's point write on rail "
                                f"{rail_index}")
        if self.current_update is not None and self.busy:
            self.note(start, "core reset while the pose program runs")
        self.epoch += 1
        self.core_reset_until = start + length
        self.reset_state()
        self.host.reset(start, start + length)
        self.note(start, f"core reset for {length} cycles")
        self.at(start + length, 1, self.schedule_host, start + length)

    def on_fabric_reset(self, start, length):
        self.host.reset(start, start + length)
        self.decoder.restart()
        self.release_load_wait(cancel=True)
        self.note(start, f"fabric reset for {length} cycles")
        self.at(start + length, 1, self.schedule_host, start + length)

    # host words
    def schedule_host(self, now=None):
        now = self.now if now is None else now
        time = self.host.next_time(now)
        if time is not None:
            self.at(time, 1, self.on_host_word, external=True)

    def on_host_word(self):
        if self.host.stalled:
            return
        expected = self.host.next_time(self.now)
        if expected is None or expected != self.now:
            return
        data, last = self.host.take(self.now)
        for outcome in self.decoder.feed(data, last):
            self.on_decoder(outcome, last)
        self.schedule_host()

    def on_decoder(self, outcome, last):
        kind = outcome[0]
        if kind == "drop":
            self.count_drop(outcome[1])
        elif kind == "header" and outcome[1] in config.PROFILE_LOAD:
            rail_index = config.PROFILE_LOAD.index(outcome[1])
            rail = self.rails[rail_index]
            disabled = not rail.applied.enable
            pending = rail.pending is not None and not rail.pending.enable
            if not (disabled or pending):
                self.decoder.reject(last)
                self.count_drop("profile load without a disable")
                return
            self.note(self.now, f"profile load for rail {'AB'[rail_index]} accepted")
            self.load = rail_index
            if not self.load_may_write(rail_index):
                self.host.stalled = True
                self.note(self.now, "profile load waits")
        elif kind == "word" and outcome[1] in config.PROFILE_LOAD:
            rail_index = config.PROFILE_LOAD.index(outcome[1])
            data = outcome[3]
            self.profiles[rail_index][outcome[2]] = (_signed16(data >> 16),
                                                     _signed16(data & 0xFFFF))
        elif kind == "complete":
            self.on_packet(outcome[1], outcome[2])

    def count_drop(self, reason):
        self.packets_dropped = min(self.packets_dropped + 1, 0xFFFF)
        self.note(self.now, f"host packet dropped ({reason})")

    def load_may_write(self, rail_index):
        rail = self.rails[rail_index]
        return not rail.applied.enable and not rail.pass_pending

    def release_load_wait(self, cancel=False):
        if self.load is None:
            return
        if cancel:
            self.load = None
            self.host.stalled = False
            return
        if self.host.stalled and self.load_may_write(self.load):
            self.host.stalled = False
            self.note(self.now, "profile load resumes")
            self.schedule_host()

    def on_packet(self, packet_type, payload):
        self.note(self.now, f"packet 0x{packet_type:02x} complete")
        if packet_type in config.RAIL_SETTINGS:
            rail_index = config.RAIL_SETTINGS.index(packet_type)
            rail = self.rails[rail_index]
            rail.pending = config.RailSettings.from_words(payload)
            if not rail.pending.enable:
                self.try_disable(rail_index)
        elif packet_type == config.POSE_SETTINGS:
            self.pending_pose = config.PoseSettings.from_words(payload)
        elif packet_type == config.INERTIAL_SAMPLE:
            self.sample = config.InertialSample.from_words(payload)
        elif packet_type in config.PROFILE_LOAD:
            self.load = None

    # settings
    def try_disable(self, rail_index):
        rail = self.rails[rail_index]
        if rail.pending is None or rail.pending.enable:
            return
        idle = self.now - rail.last_beat
        if rail.current is None or idle >= IDLE_DISABLE:
            self.apply_rail_settings(rail_index, "at once")
        else:
            when = rail.last_beat + IDLE_DISABLE
            if rail.idle_check != when:
                rail.idle_check = when
                self.at(when, 1, self.on_idle_check, rail_index)

    def on_idle_check(self, rail_index):
        rail = self.rails[rail_index]
        rail.idle_check = None
        self.try_disable(rail_index)

    def apply_rail_settings(self, rail_index, how):
        rail = self.rails[rail_index]
        was_enabled = rail.applied.enable
        rail.applied = rail.pending
        rail.pending = None
        self.note(self.now, f"rail {'AB'[rail_index]} settings applied {how} "
                            f"(enable {rail.applied.enable})")
        if not rail.applied.enable:
            # A rail that armed before its disable stays armed and is present in the update.
            rail.written = [False, False]
            if rail.current is not None:
                rail.current.enabled = False
            if rail.pass_pending and rail.reading is None:
                rail.pass_discarded = True
                rail.pass_pending = False
                self.note(self.now, f"rail {'AB'[rail_index]} second pass discarded")
            if was_enabled:
                self.note(self.now, f"rail {'AB'[rail_index]} disabled")
            self.release_load_wait()

    # camera
    def on_tuser(self, camera):
        frame_spec = self.scenario.frames[camera]
        rail_index = frame_spec.rail
        rail = self.rails[rail_index]
        if self.in_core_reset(self.now):
            return
        rail.last_beat = self.now
        if rail.current is not None:
            rail.current.void = True
            self.note(self.now, f"rail {'AB'[rail_index]} frame {rail.current.number} void "
                                f"(cut by tuser)")
            rail.current = None
        if rail.pending is not None:
            self.apply_rail_settings(rail_index, "at tuser")

        number = rail.frame_count
        rail.frame_count += 1
        buffer = number % 2
        settings = rail.applied
        frame = FrameState(number, camera, bool(settings.enable), settings, rail.predicted,
                           self.now, self.reacquires())
        rail.current = frame
        rail.accumulators.clear()
        self.end_pass_of_buffer(rail_index, buffer)
        if not frame.enabled:
            return

        rail.written[buffer] = False
        if rail.armed:
            raise RaceError(f"rail {'AB'[rail_index]} starts a frame while armed")
        if rail.first_windows_for != number:
            previous = rail.last_frame
            if previous is not None and previous.complete and not previous.void \
                    and previous.number == number - 1 and not previous.no_arm \
                    and previous.enabled and self.pending_first_windows(rail_index):
                raise RaceError(f"rail {'AB'[rail_index]} tuser at {self.now} before its "
                                f"first-row windows")
            self.write_first_windows(rail_index, number)

    def end_pass_of_buffer(self, rail_index, buffer):
        """End a pending or running second pass whose buffer a tuser's flag clear takes."""
        rail = self.rails[rail_index]
        name = 'AB'[rail_index]
        last = rail.last_read
        if last is not None and last[0] == buffer and self.now - last[1] < PASS_END_BAND:
            raise RaceError(f"rail {name} tuser at {self.now} within {PASS_END_BAND} cycles "
                            f"after the end of the second pass of its buffer")
        if not rail.pass_pending or rail.pass_buffer != buffer:
            return
        update = self.current_update
        if rail.reading is not None:
            if rail.reading[2] - self.now <= PASS_END_BAND:
                raise RaceError(f"rail {name} tuser at {self.now} within {PASS_END_BAND} "
                                f"cycles before the end of the second pass of its buffer")
            update.passes[rail_index] = None
            rail.reading = None
            rail.pass_end = self.now + self.timing.pass_start
            self.at(rail.pass_end, 7, self.on_pass_end, update, rail_index, rail.pass_end)
            self.note(self.now, f"rail {name} second pass ended by tuser")
            return
        rail.pass_discarded = True
        rail.pass_pending = False
        self.note(self.now, f"rail {name} pending second pass ended by tuser")
        self.release_load_wait()

    def pending_first_windows(self, rail_index):
        update = self.current_update
        return update is not None and update.present[rail_index] and update.result is None

    def write_first_windows(self, rail_index, number):
        rail = self.rails[rail_index]
        columns = self.previous_columns(rail_index, number)
        for row in (0, 1):
            rail.entries[row] = (number, row, self.window_value(rail_index, row, columns))
        rail.first_windows_for = number

    def previous_columns(self, rail_index, number):
        rail = self.rails[rail_index]
        buffer = (number - 1) % 2
        if not rail.written[buffer]:
            return None
        return last_good_columns(self.buffers[rail_index][buffer])

    def window_value(self, rail_index, row, columns):
        rail = self.rails[rail_index]
        return window(row, columns, columns is not None, self.misses, self.open_count,
                      rail.shift)

    def reacquires(self):
        """Whether a frame starting now takes every in-range point whatever E."""
        return self.misses >= max(self.open_count, 1)

    def on_row_end(self, camera, row, end):
        frame_spec = self.scenario.frames[camera]
        rail_index = frame_spec.rail
        rail = self.rails[rail_index]
        if self.in_core_reset(self.now):
            return
        rail.last_beat = self.now
        frame = rail.current
        if frame is None or frame.camera != camera:
            return
        if frame.rows != row:
            raise RaceError(f"rail {'AB'[rail_index]} row count {frame.rows} against row {row}")

        beats = frame_spec.row_beats(row)
        if frame.enabled:
            if beats < 32:
                frame.void = True
            else:
                self.process_row(rail_index, frame, frame_spec, row, beats)
        frame.rows += 1

        if frame.enabled and row + 2 <= 511:
            self.at(self.now + self.timing.window, 4, self.on_window_write, rail_index,
                    frame.number, row + 2)
        if frame.rows == 512:
            self.complete_frame(rail_index, frame)

    def process_row(self, rail_index, frame, frame_spec, row, beats):
        rail = self.rails[rail_index]
        settings = frame.settings
        entry = rail.entries[row % 2]
        if entry is None or entry[0] != frame.number or entry[1] != row:
            raise RaceError(f"rail {'AB'[rail_index]} row {row} of frame {frame.number} "
                            f"has no window")
        peaks = self.cache.row(frame_spec.descriptor, settings.threshold, row, 8 * beats)
        column = point_column(peaks, entry[2], settings.gate, self.candidates)
        buffer = self.buffers[rail_index][frame.number % 2]
        if column is None:
            buffer[row] = 0
            return
        buffer[row] = (1 << 31) | column
        write_time = self.now + self.timing.point
        if settings.trace:
            self.records.append(records.point_record(write_time, rail_index, row, column,
                                                     frame.number))

        # first pass
        # The point is taken at its row end whatever its latency, so a tuser that cuts the frame
        # later discards it with the cut frame's sums and leaves its outlier bit in that buffer.
        # A frame that reacquires the offsets takes every in-range point whatever E.
        result = residual(row, column, settings, frame.offsets, self.profiles[rail_index],
                          gated=not frame.reacquire)
        if result.outlier:
            buffer[row] |= 1 << 30
        else:
            rail.accumulators.add(result)

    def on_window_write(self, rail_index, number, row):
        rail = self.rails[rail_index]
        frame = rail.current
        if frame is None or frame.number != number or not frame.enabled:
            return
        if frame.columns is None:
            frame.columns = self.previous_columns(rail_index, number) or False
        columns = frame.columns if frame.columns is not False else None
        rail.entries[row % 2] = (number, row, self.window_value(rail_index, row, columns))

    def complete_frame(self, rail_index, frame):
        self.end_frame(rail_index, frame)
        self.try_disable(rail_index)

    def end_frame(self, rail_index, frame):
        rail = self.rails[rail_index]
        rail.current = None
        frame.complete = True
        frame.end = self.now
        rail.last_frame = frame
        if not frame.enabled:
            return
        if frame.void:
            self.note(self.now, f"rail {'AB'[rail_index]} frame {frame.number} void")
            return
        rail.written[frame.number % 2] = True
        words = self.buffers[rail_index][frame.number % 2]
        valid = sum(1 for word in words if word >> 31)
        outliers = sum(1 for word in words if word >> 30 == 3)
        self.note(self.now, f"rail {'AB'[rail_index]} frame {frame.number} complete, {valid} "
                            f"points, {outliers} outliers")
        if frame.no_arm:
            self.note(self.now, f"rail {'AB'[rail_index]} frame {frame.number} complete, "
                                f"never arms")
            self.at(self.now + self.timing.first_windows, 5, self.on_first_windows_alone,
                    rail_index, frame.number + 1)
            return
        self.arm(rail_index)

    def on_first_windows_alone(self, rail_index, number):
        rail = self.rails[rail_index]
        if rail.frame_count == number and rail.current is None:
            self.write_first_windows(rail_index, number)

    # trigger
    def arm(self, rail_index):
        rail = self.rails[rail_index]
        rail.armed = True
        self.last_arm = self.now
        self.note(self.now, f"rail {'AB'[rail_index]} armed")
        if self.first_arm is None:
            self.first_arm = self.now
            self.trigger_id += 1
            self.at(self.now + TRIGGER_WAIT, 5, self.on_trigger_timeout, self.trigger_id)
        enabled = [index for index in (0, 1) if self.rails[index].applied.enable]
        if all(self.rails[index].armed for index in enabled):
            self.request_update()

    def on_trigger_timeout(self, trigger_id):
        if trigger_id == self.trigger_id and self.first_arm is not None:
            self.request_update()

    def request_update(self):
        if self.busy:
            self.deferred = True
            return
        self.start_update()

    def start_update(self):
        self.deferred = False
        self.first_arm = None
        self.trigger_id += 1
        present = [rail.armed for rail in self.rails]
        for rail_index, rail in enumerate(self.rails):
            rail.armed = False
            if rail.applied.enable and not present[rail_index] and rail.current is not None:
                rail.current.no_arm = True
                self.note(self.now, f"rail {'AB'[rail_index]} absent")

        frames = [rail.last_frame if present[index] else None
                  for index, rail in enumerate(self.rails)]
        update = Update(self.update_count, self.now, present, frames)
        self.update_count += 1
        latch = self.last_arm + SETTLE_WAIT + 1
        if latch > self.now:
            self.at(latch, 0, self.on_settings_latch, update)
        else:
            self.on_settings_latch(update)
        for rail_index, rail in enumerate(self.rails):
            rail.pass_pending = present[rail_index]
            rail.pass_discarded = False
            if present[rail_index]:
                rail.pass_buffer = frames[rail_index].number % 2
        self.busy = True
        self.current_update = update
        self.updates.append(update)
        self.note(self.now, f"update {update.number} starts, present {present}")
        self.at(self.now + self.timing.program, 6, self.on_update_done, update)

    def on_settings_latch(self, update):
        """Read the sums, settings and sample of an update in the RTL's start cycle."""
        if self.pending_pose is not None:
            self.pose_settings = self.pending_pose
            self.pending_pose = None
        self.open_count = self.pose_settings.open_count
        update.settings = self.pose_settings
        update.sample = self.sample

        # take K and Y14d as applied now, a disable at the last frame end included
        update.design = [rail.applied.design_gauge_point for rail in self.rails]
        gains = [rail.applied.columns_per_mm for rail in self.rails]
        sums = [rail.accumulators.snapshot() for rail in self.rails]
        update.pending_result = pose.run_update(self.pose_state, sums, update.present,
                                                self.pose_settings, self.sample, gains)

    def on_update_done(self, update):
        result = update.pending_result
        update.result = result
        self.misses = self.pose_state.misses
        for rail_index, rail in enumerate(self.rails):
            rail.shift = result.shifts[rail_index]
            rail.predicted = result.predicted_offsets[rail_index]
        for rail_index, rail in enumerate(self.rails):
            frame = update.frames[rail_index]
            if frame is None:
                continue
            if rail.frame_count != frame.number + 1 or rail.current is not None:
                raise RaceError(f"rail {'AB'[rail_index]} next frame starts before its "
                                f"first-row windows at {self.now}")
            self.write_first_windows(rail_index, frame.number + 1)
            update.latency[rail_index] = self.now + self.timing.first_windows - frame.end

        status = records.status_bits(result.updated, update.present, result.flag)
        offsets = list(self.pose_state.x)
        self.records.append(records.pose_record(self.now + self.timing.pose_record,
                                                update.number, status, offsets, result.shifts))
        self.at(self.now + 1, 7, self.on_second_pass, update, 0)

    def on_second_pass(self, update, rail_index):
        rail = self.rails[rail_index]
        frame = update.frames[rail_index]
        duration = 1
        if frame is not None and rail.pass_pending and not rail.pass_discarded \
                and rail.written[frame.number % 2]:
            words = self.buffers[rail_index][frame.number % 2]
            offsets = update.result.estimated_offsets[rail_index]
            update.passes[rail_index] = second_pass(words, frame.settings, offsets,
                                                    self.profiles[rail_index])
            valid = sum(1 for word in words if word >> 31)
            duration = self.timing.pass_start + valid * self.timing.pass_per_point \
                + 512 * self.timing.pass_per_word
            rail.reading = (frame.number % 2, self.now, self.now + duration)
            self.note(self.now, f"rail {'AB'[rail_index]} second pass for {duration} cycles")
        elif frame is not None:
            self.note(self.now, f"rail {'AB'[rail_index]} second pass skipped")
        rail.pass_end = self.now + duration
        self.at(rail.pass_end, 7, self.on_pass_end, update, rail_index, rail.pass_end)

    def on_pass_end(self, update, rail_index, end):
        rail = self.rails[rail_index]
        if rail.pass_end != end:
            return
        if rail.reading is not None:
            rail.last_read = (rail.reading[0], self.now)
        rail.reading = None
        rail.pass_pending = False
        self.release_load_wait()
        if rail_index == 0:
            self.on_second_pass(update, 1)
        else:
            self.at(self.now + self.timing.measure, 8, self.on_measure, update)

    def on_measure(self, update):
        result = update.result
        figures = pose.measure(update.passes, update.design, update.settings.gauge_base,
                               update.sample.vertical_reference, result.estimated[2])
        update.figures = figures
        wear_valid = [(figures.vertical_wear[k] is not None, figures.lateral_wear[k] is not None)
                      for k in (0, 1)]
        status = records.status_bits(result.updated, update.present, result.flag, wear_valid,
                                     figures.gauge_valid)
        wear = [(figures.vertical_wear[k] or 0, figures.lateral_wear[k] or 0) for k in (0, 1)]
        record = records.frame_record(self.now, update.number, status, self.packets_dropped,
                                      figures.gauge, figures.cant, wear, result.counts,
                                      figures.crown_counts)
        record.fields = {"update": update}
        self.records.append(record)
        self.busy = False
        self.current_update = None
        self.note(self.now, f"update {update.number} frame record")
        if self.deferred:
            self.start_update()


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def simulate(scenario, timing=Timing(), candidates=DEFAULT_CANDIDATES, cache=None):
    """Run a scenario; returns the block and every record that it makes before the end."""
    block = Block(scenario, timing, candidates, cache)
    made = block.run()
    return block, made


def expected(made, masked_dropped=False):
    """Expected records per kind, as lists of (beats, masks), with masked bits cleared."""
    result = {kind: [] for kind in records.KINDS}
    for record in made:
        masks = list(record.masks)
        if record.kind == records.FRAME and masked_dropped:
            masks[0] &= ~records.DROPPED_FIELD
        beats = [beat & mask for beat, mask in zip(record.beats, masks)]
        result[record.kind].append((beats, masks))
    return result


