"""Measurement records and the formatter queue"""

from bisect import bisect_right
from collections import deque
from dataclasses import dataclass, field

from .arith import to_unsigned

FRAME, POSE, POINT_A, POINT_B = "frame", "pose", "point_a", "point_b"
KINDS = (FRAME, POSE, POINT_A, POINT_B)
ALL = (1 << 64) - 1
DROPPED_FIELD = 0xFFFF << 16


@dataclass
class Record:
    kind: str
    time: int
    beats: list
    masks: list
    note: str = ""
    fields: dict = field(default_factory=dict)


def status_bits(updated, present, flag, wear_valid=None, gauge_valid=False):
    status = 0
    for axis in range(3):
        status |= int(bool(updated[axis])) << axis
    status |= int(bool(present[0])) << 3
    status |= int(bool(present[1])) << 4
    if wear_valid is not None:
        status |= int(wear_valid[0][0]) << 5
        status |= int(wear_valid[0][1]) << 6
        status |= int(wear_valid[1][0]) << 7
        status |= int(wear_valid[1][1]) << 8
        status |= int(bool(gauge_valid)) << 9
    status |= int(bool(flag)) << 10
    return status


def frame_record(time, number, status, packets_dropped, gauge, cant, wear, counts, crown_counts):
    """wear is ((vertical A, lateral A), (vertical B, lateral B)), with 0 for an invalid figure."""
    beats = [
        (1 << 60) | ((number & 0xFFFF) << 44) | ((status & 0xFFF) << 32)
        | (min(packets_dropped, 0xFFFF) & 0xFFFF),
        (to_unsigned(gauge, 32) << 32) | to_unsigned(cant, 32),
        (to_unsigned(wear[0][0], 16) << 48) | (to_unsigned(wear[0][1], 16) << 32)
        | (to_unsigned(wear[1][0], 16) << 16) | to_unsigned(wear[1][1], 16),
        ((counts[0] & 0x3FF) << 48) | ((counts[1] & 0x3FF) << 32)
        | ((crown_counts[0] & 0x3FF) << 16) | (crown_counts[1] & 0x3FF),
    ]
    return Record(FRAME, time, beats, [ALL] * 4)


def pose_record(time, number, status, offsets, shifts):
    beats = [
        (2 << 60) | ((number & 0xFFFF) << 44) | ((status & 0xFFF) << 32),
        (to_unsigned(offsets[0], 32) << 32) | to_unsigned(offsets[1], 32),
        (to_unsigned(offsets[2], 32) << 32) | (to_unsigned(shifts[0], 16) << 16)
        | to_unsigned(shifts[1], 16),
    ]
    return Record(POSE, time, beats, [ALL & ~0xFFFFFFFF, ALL, ALL])


def point_record(time, rail, row, column, frame_number):
    beat = (3 << 60) | ((rail & 1) << 59) | ((row & 0x1FF) << 50) | ((column & 0xFFFF) << 34) \
        | (frame_number & 0xFFFF)
    return Record(POINT_B if rail else POINT_A, time, [beat], [ALL & ~(0x1FFFF << 17)])


def _merge(windows):
    """Sorted, disjoint (start, end) stretches covering the given (start, length) windows."""
    merged = []
    for start, length in sorted(windows):
        if length <= 0:
            continue
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], start + length)
        else:
            merged.append([start, start + length])
    return merged


def _first_ready(time, stretches):
    """The first cycle at or after time in which meas_tready is high."""
    index = bisect_right(stretches, [time, float("inf")]) - 1
    if index >= 0 and stretches[index][0] <= time < stretches[index][1]:
        return stretches[index][1]
    return time


def run_formatter(records, tready_low, resets, end, fifo_depth=8):
    """Pass records through the waiting places and the FIFO to the port, cycle by cycle.

    The room for a waiting record is counted at the start of the cycle, so a beat that
    leaves in the same cycle is not yet free. A record's beats enter the FIFO one a cycle,
    and its place stays taken until the last has entered; the next record starts in the
    cycle after that. A record that finds its place taken is dropped, even when the waiting
    record moves in the same cycle.

    Returns the records that leave whole before end, in order of leaving, and the number
    dropped. A record cut or held at a core reset is lost.
    """
    pending = deque(sorted(records, key=lambda record: record.time))
    resets = sorted(resets)
    stretches = _merge(tready_low)
    waiting = {}
    moving = None
    fifo = deque()
    occupancy = 0
    delivered = []
    dropped = 0
    since_frame = 0
    time = pending[0].time if pending else end

    while time < end and (pending or waiting or fifo):
        # clear at a core reset
        if resets and resets[0][0] <= time:
            start, length = resets.pop(0)
            waiting.clear()
            moving = None
            fifo.clear()
            occupancy = 0
            since_frame = 0
            while pending and pending[0].time < start + length:
                pending.popleft()
            time = max(time, start + length)
            continue

        # free the place of a record whose last beat moved
        if moving is not None and moving[1] < time:
            del waiting[moving[0]]
            moving = None

        # count the room before this cycle's beat leaves
        room = fifo_depth - occupancy

        # send one beat
        if fifo and _first_ready(time, stretches) == time:
            fifo[0][1] -= 1
            occupancy -= 1
            if fifo[0][1] == 0:
                delivered.append(fifo.popleft()[0])

        # take new records
        while pending and pending[0].time == time:
            record = pending.popleft()
            if record.kind in waiting:
                dropped += 1
                since_frame += 1
            else:
                waiting[record.kind] = record

        # start moving one waiting record
        if moving is None:
            for kind in KINDS:
                record = waiting.get(kind)
                if record is not None and room >= len(record.beats):
                    if kind == FRAME:
                        record.beats[0] = (record.beats[0] & ~DROPPED_FIELD) \
                            | (min(since_frame, 0xFFFF) << 16)
                        since_frame = 0
                    moving = (kind, time + len(record.beats) - 1)
                    fifo.append([record, len(record.beats)])
                    occupancy += len(record.beats)
                    break

        # jump over idle stretches
        room = fifo_depth - occupancy
        movable = any(room >= len(record.beats) for record in waiting.values())
        if moving is not None or movable:
            next_time = time + 1
        else:
            choices = [end]
            if pending:
                choices.append(max(pending[0].time, time + 1))
            if fifo:
                choices.append(_first_ready(time + 1, stretches))
            next_time = min(choices)
        if resets:
            next_time = min(next_time, max(resets[0][0], time + 1))
        time = next_time

    return delivered, dropped


def read_expect(path):
    """Records of an expect file as lists of (data, mask) beats."""
    with open(path) as handle:
        values = [int(line, 16) for line in handle.read().split()]
    count = values[0]
    pairs = list(zip(values[1::2], values[2::2]))
    if not pairs:
        return [[] for _ in range(count)]
    size = len(pairs) // count
    return [pairs[index * size:(index + 1) * size] for index in range(count)]


def mismatches(expected, actual):
    """Compare records beat by beat under the masks; returns a list of messages."""
    messages = []
    if len(expected) != len(actual):
        messages.append(f"{len(actual)} records against {len(expected)} expected")
    for index, (wanted, seen) in enumerate(zip(expected, actual)):
        for beat, ((data, mask), value) in enumerate(zip(wanted, seen)):
            if (data ^ value) & mask:
                messages.append(f"record {index} beat {beat}: {value:016x} against "
                                f"{data:016x} under mask {mask:016x}")
    return messages
