"""Clock-level account of one case: resets, boundaries, loop runs and register accesses."""

from dataclasses import dataclass, field as dataclass_field

import numpy as np

from . import registers as reg
from .case import CaseError, clk_cycles_of_reg_cycles
from .estimator import BINS, REGIONS, field_statistics
from .loop import Boundary, LoopUnit
from .pictures import field_picture

RESET_SYNC_CLOCKS = 2
REG_RESET_SYNC_CYCLES = 2
ACCESS_CLOCKS = 64
LOOP_CLOCKS = 600
OUTPUT_DELAY = 192
EVENT_MARGIN = 4


@dataclass
class Entry:
    nominal: float
    low: float
    high: float
    value: int
    hardware: bool


@dataclass
class Access:
    command: object
    start: int
    end: int
    nominal: float


@dataclass
class Result:
    fields: list = dataclass_field(default_factory=list)
    reads: list = dataclass_field(default_factory=list)
    boundaries: list = dataclass_field(default_factory=list)


class Timeline:
    def __init__(self):
        self.entries = {}

    def record(self, address, value, nominal, low=None, high=None, hardware=False):
        low = nominal if low is None else low
        high = nominal if high is None else high
        self.entries.setdefault(address, []).append(Entry(nominal, low, high, reg.word(value), hardware))

    def values(self, address, nominal, low, high):
        entries = sorted(self.entries.get(address, []), key=lambda entry: entry.nominal)
        before = [entry for entry in entries if entry.nominal <= nominal]
        possible = {before[-1].value if before else 0}
        for index, entry in enumerate(entries):
            if entry.hardware and entry.low <= high and entry.high >= low:
                possible.add(entry.value)
                possible.add(entries[index - 1].value if index else 0)
        return sorted(possible)


def intervals_overlap(low_a, high_a, low_b, high_b):
    return low_a <= high_b and low_b <= high_a


class Simulation:
    def __init__(self, case):
        self.case = case
        self.raster = case.raster
        self.timeline = Timeline()
        self.clk_resets = []
        self.reg_resets = []
        for command in case.commands:
            start = self.raster.line_start(command.field, command.line)
            if command.kind == "reset_clk":
                self.clk_resets.append((start, start + command.values[0] + RESET_SYNC_CLOCKS))
            elif command.kind == "reset_reg":
                cycles = command.values[0] + REG_RESET_SYNC_CYCLES
                self.reg_resets.append((start, start + clk_cycles_of_reg_cycles(cycles)))
        self.statistics_cache = {}

    # reset helpers
    def alive(self, low, high):
        """True when rst_n holds the clk domain out of reset over the whole interval."""
        return not any(intervals_overlap(start, end - 1, low, high) for start, end in self.clk_resets)

    def place_accesses(self):
        accesses = []
        per_line = {}
        for command in self.case.commands:
            if command.kind not in ("write", "read", "read_any"):
                continue
            key = (command.field, command.line)
            slot = per_line.get(key, 0)
            per_line[key] = slot + 1
            start = self.raster.line_start(command.field, command.line)
            while True:
                end = start + ACCESS_CLOCKS * (slot + 1)
                moved = False
                for reset_start, reset_end in self.clk_resets + self.reg_resets:
                    if reset_start <= start < reset_end:
                        start = reset_end
                        moved = True
                    elif start < reset_start <= end:
                        raise CaseError(f"'{command.text}' meets the start of a reset")
                if not moved:
                    break
            accesses.append(Access(command, start, end, start + ACCESS_CLOCKS * slot + ACCESS_CLOCKS / 2))
        return accesses

    def statistics(self, index, settings):
        entry = self.case.fields[index]
        key = (entry.seed, entry.disparities, entry.flat, settings["search_min"],
               settings["strip_blocks"], settings["texture_min"], settings["confidence_min"])
        if key not in self.statistics_cache:
            picture = field_picture(self.raster.width, self.raster.height, entry.seed,
                                    entry.disparities, entry.flat)
            bank, tags, _ = field_statistics(picture["l"][0], picture["r"][0], settings)
            self.statistics_cache[key] = (bank, tags)
        return self.statistics_cache[key]

    def measurement_events(self, events):
        """WIDTH and HEIGHT become valid after the first complete line and field of every alive period."""
        raster = self.raster
        releases = [0] + [end for _, end in self.clk_resets]
        field_count = len(self.case.fields)
        for release in releases:
            following = [start for start, _ in self.clk_resets if start >= release]
            stop = min(following) if following else float("inf")
            for index in range(field_count):
                line_start = None
                for line in range(raster.vblank, raster.field_lines):
                    candidate = raster.line_start(index, line)
                    if candidate > release:
                        line_start = candidate
                        break
                if line_start is not None:
                    done = line_start + raster.active_clocks
                    if done < stop:
                        events.append((done, 1, "width", None))
                    break
            for index in range(field_count):
                if raster.first_active(index) > release:
                    done = raster.field_start(index + 1)
                    if done < stop:
                        events.append((done, 1, "height", None))
                    break

    def run(self):
        raster = self.raster
        timeline = self.timeline
        result = Result()
        field_count = len(self.case.fields)

        # initial register values
        pending = reg.reset_settings()
        active = dict(pending)
        status = dict(reg.STATUS_RESETS)
        for address, value in pending.items():
            timeline.record(address, value, -1)
            timeline.record(address + reg.ACTIVE_OFFSET, value, -1)
        for address, value in status.items():
            timeline.record(address, value, -1)
        timeline.record(0x00, reg.IDENTIFIER, -1)

        events = []
        for start, end in self.clk_resets:
            events.append((start, 0, "reset", end))
        for index in range(field_count):
            events.append((raster.first_active(index), 2, "field_start", index))
            events.append((raster.boundary(index), 3, "boundary", index))
            if self.case.fields[index].mismatch:
                events.append((raster.line_start(index, raster.vblank - 1), 2, "mismatch", index))
        self.measurement_events(events)
        accesses = self.place_accesses()
        for access in accesses:
            events.append((access.nominal, 4, "access", access))
        events.sort(key=lambda event: (event[0], event[1]))

        boundary_times = []
        loop = LoopUnit()
        sticky = 0
        mismatch_seen = False
        started = {}
        filling = {}
        width = 0
        translations = [(-1, 0, 65536)]

        def record_status(time, low, high, hardware):
            status[reg.STATUS] = sticky | loop.status_bits()
            for address, value in status.items():
                timeline.record(address, value, time, low, high, hardware)

        for time, _, kind, payload in events:
            if kind == "reset":
                pending = reg.reset_settings()
                active = dict(pending)
                for address, value in pending.items():
                    timeline.record(address, value, time)
                    timeline.record(address + reg.ACTIVE_OFFSET, value, time)
                loop = LoopUnit()
                sticky = 0
                mismatch_seen = False
                started = {}
                width = 0
                status = dict(reg.STATUS_RESETS)
                record_status(time, time, time, False)
                translations.append((time, 0, 65536))

            elif kind == "field_start":
                index = payload
                if self.alive(time - 1, time):
                    started[index] = raster.parity(index)
                    filling[index] = reg.setting_values(active)

            elif kind == "mismatch":
                line_end = time + raster.line_clocks
                if self.alive(time, line_end):
                    sticky |= reg.STICKY_MISMATCH
                    mismatch_seen = True
                    record_status(time, time, line_end, True)

            elif kind == "width":
                width = raster.width
                status[reg.WIDTH] = width
                record_status(time, time - EVENT_MARGIN, time + EVENT_MARGIN, True)

            elif kind == "height":
                status[reg.HEIGHT] = raster.height
                record_status(time, time - EVENT_MARGIN, time + EVENT_MARGIN, True)

            elif kind == "boundary":
                index = payload
                rise = raster.field_start(index + 1)
                if not self.alive(rise - 1, time):
                    continue
                boundary_times.append(time)
                active = dict(pending)
                for address, value in active.items():
                    timeline.record(address + reg.ACTIVE_OFFSET, value, time,
                                    time - EVENT_MARGIN, time + EVENT_MARGIN, True)

                counted = index in started and self.alive(raster.first_active(index) - 1, time)
                good = counted and not mismatch_seen
                if counted:
                    bank, tags = self.statistics(index, filling[index])
                else:
                    settings = filling.get(index, reg.setting_values(active))
                    bank = np.zeros((REGIONS, BINS), dtype=np.int64)
                    tags = (max(-47, min(0, settings["search_min"])),
                            min(settings["strip_blocks"], raster.width // 128 // 2))
                parity = started.get(index)
                previous = started.get(index - 1) if parity is not None else None
                clamped = loop.run(Boundary(good, bank, tags, width, parity, previous,
                                            reg.setting_values(active)))
                if clamped:
                    sticky |= reg.STICKY_CLAMP
                mismatch_seen = False

                status[reg.TRANSLATION] = loop.translation
                status[reg.ZOOM] = 65536 - loop.step
                status[reg.WINNERS] = loop.winners
                status[reg.NEAR] = loop.near
                status[reg.FAR] = loop.far
                status[reg.NEAR_LEFT] = loop.near_left
                status[reg.NEAR_RIGHT] = loop.near_right
                status[reg.FIELDS] = loop.fields
                status[reg.CUTS] = loop.cuts
                status[reg.TARGET] = loop.target
                record_status(time + LOOP_CLOCKS / 2, time, time + LOOP_CLOCKS, True)
                translations.append((time + LOOP_CLOCKS, loop.translation, loop.step))
                result.boundaries.append({
                    "field": index, "good": good, "winners": int(bank.sum()),
                    "translation": loop.translation, "step": loop.step,
                    "target": loop.target, "cut": loop.last_cut, "pending": loop.pending,
                })

            elif kind == "access":
                command = payload.command
                address = command.values[0] & 0xFF
                if command.kind == "write":
                    value = reg.word(command.values[1])
                    for boundary in boundary_times + [raster.boundary(i) for i in range(field_count)]:
                        if intervals_overlap(payload.start, payload.end,
                                             boundary - EVENT_MARGIN, boundary + EVENT_MARGIN):
                            raise CaseError(f"'{command.text}' lands on a field boundary")
                    if address in reg.SETTINGS:
                        pending[address] = reg.stored(address, value)
                        timeline.record(address, pending[address], time)
                    elif address == reg.STATUS:
                        for boundary in [raster.boundary(i) for i in range(field_count)]:
                            if intervals_overlap(payload.start, payload.end, boundary,
                                                 boundary + LOOP_CLOCKS):
                                raise CaseError(f"'{command.text}' meets a loop run")
                        sticky &= ~(value & reg.STICKY_MASK)
                        record_status(time, time, time, False)
                else:
                    result.reads.append((command, payload))

        # reads
        reads = []
        for command, access in result.reads:
            address = command.values[0] & 0xFF
            values = timeline.values(address, access.nominal, access.start, access.end)
            if command.kind == "read" and len(values) > 1:
                raise CaseError(f"'{command.text}' is too close to a change of the register"
                                f" ({', '.join(hex(v) for v in values)}); use read_any")
            reads.append((command, values))
        result.reads = reads

        # output fields
        for index in range(field_count):
            latch = raster.first_active(index) + OUTPUT_DELAY
            end = raster.field_start(index + 1) + OUTPUT_DELAY
            if not self.alive(latch, end):
                translation, step = 0, 65536
            else:
                translation, step = [(t, s) for when, t, s in translations if when <= latch][-1]
            result.fields.append((index, translation, step))
        return result
