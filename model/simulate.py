"""Clock-level account of one case: resets, boundaries, loop runs and register accesses."""

import itertools
from dataclasses import dataclass

import numpy as np

from . import registers as reg
from .case import CaseError, clk_cycles_of_reg_cycles
from .estimator import BINS, REGIONS, clamp_search_min, field_statistics, strip_count
from .layout import Layout
from .loop import Boundary, LoopUnit
from .pictures import field_picture

RESET_SYNC_CLOCKS = 2
REG_RESET_SYNC_CYCLES = 2
TRANSACTION_REG_CYCLES = (10, 20)
LOOP_CLOCKS = 600
OUTPUT_DELAY = 192
LOAD_TAP = 168
EVENT_MARGIN = 4
BRANCH_LIMIT = 4096
NEVER = None


@dataclass
class Entry:
    nominal: float
    low: float
    high: float
    value: int
    hardware: bool


@dataclass
class Window:
    command: object
    train: tuple
    slot: int
    low: int
    high: int
    placements: list


class Timeline:
    def __init__(self):
        self.entries = {}

    def record(self, address, value, nominal, low=None, high=None, hardware=False):
        low = nominal if low is None else low
        high = nominal if high is None else high
        self.entries.setdefault(address, []).append(Entry(nominal, low, high, reg.word(value), hardware))

    def cut_short(self, time):
        for entries in self.entries.values():
            for entry in entries:
                if entry.nominal >= time:
                    entry.nominal = entry.low
                    entry.high = min(entry.high, time)

    def values(self, address, low, high):
        """Every value the register can show to an access anywhere in low .. high."""
        entries = sorted(self.entries.get(address, []), key=lambda entry: entry.nominal)
        possible = set()
        current = 0
        for index, entry in enumerate(entries):
            if entry.nominal <= low:
                current = entry.value
            elif entry.nominal <= high:
                possible.add(entry.value)
            if entry.hardware and entry.low <= high and entry.high >= low:
                possible.add(entry.value)
                possible.add(entries[index - 1].value if index else 0)
        possible.add(current)
        return possible


def overlaps(low_a, high_a, low_b, high_b):
    return low_a <= high_b and low_b <= high_a


class Simulation:
    def __init__(self, case):
        self.case = case
        self.layout = Layout(case)
        self.field_count = len(case.fields)
        # a transaction in clk cycles, from its reg_clk cycles at the case's clk period
        self.transaction_min = clk_cycles_of_reg_cycles(TRANSACTION_REG_CYCLES[0], case.clk_period_ns) - 1
        self.transaction_max = clk_cycles_of_reg_cycles(TRANSACTION_REG_CYCLES[1], case.clk_period_ns)
        self.clk_resets = []
        self.reg_resets = []
        for command in case.commands:
            start = self.layout.line_start(command.field, command.line)
            if command.kind == "reset_clk":
                self.clk_resets.append((start, start + command.values[0] + RESET_SYNC_CLOCKS))
            elif command.kind == "reset_reg":
                cycles = command.values[0] + REG_RESET_SYNC_CYCLES
                self.reg_resets.append((start, start + clk_cycles_of_reg_cycles(cycles, case.clk_period_ns)))
        self.statistics_cache = {}
        self.windows = self.place_accesses()

    def alive(self, low, high):
        """True when rst_n holds the clk domain out of reset over the whole interval."""
        return not any(overlaps(start, end - 1, low, high) for start, end in self.clk_resets)

    def place_accesses(self):
        """Window of each register access, and the distinct places a write can land."""
        windows = []
        slots = {}
        held = {}
        resets = sorted([(start, end, "clk") for start, end in self.clk_resets]
                        + [(start, end, "reg") for start, end in self.reg_resets])
        boundaries = [self.layout.boundary(index) for index in range(self.field_count)]
        for command in self.case.commands:
            if command.kind not in ("write", "read", "read_any"):
                continue
            train = (command.field, command.line)
            slot = slots.get(train, 0)
            slots[train] = slot + 1
            start = self.layout.line_start(*train)
            if command.on_boundary:
                place = min(boundary for boundary in boundaries if boundary > start)
                if self.inside_reset(place) or slot > 0:
                    raise CaseError(f"'{command.text}' must open its line's train, away from resets")
                windows.append(Window(command, train, slot, place, place, [place]))
                continue
            low = start + self.transaction_min * slot
            high = start + self.transaction_max * (slot + 1)
            if command.before_reset is not None:
                # requested no earlier than its edges before the next reset, which it may meet
                later = [reset_start for reset_start, _, _ in resets if reset_start > start]
                if not later:
                    raise CaseError(f"'{command.text}' has no reset after it")
                earliest = later[0] - clk_cycles_of_reg_cycles(command.before_reset, self.case.clk_period_ns)
                held[train] = (slot, max(low, earliest), max(high, earliest + self.transaction_max))
            if train in held and held[train][0] <= slot:
                first, held_low, held_high = held[train]
                low = max(low, held_low + self.transaction_min * (slot - first))
                high = max(high, held_high + self.transaction_max * (slot - first))
            placements = [low]
            for reset_start, reset_end, domain in resets:
                if reset_start <= low < reset_end:
                    high += reset_end - low
                    low = reset_end
                    placements = [low]
                elif low < reset_start <= high:
                    # the access is made before the reset or again after it
                    high += reset_end - reset_start + self.transaction_max
                    placements.append(reset_end)
                    if domain == "reg":
                        placements.append(NEVER)
            for boundary in boundaries:
                if low < boundary + EVENT_MARGIN and boundary - EVENT_MARGIN <= high:
                    placements.append(boundary + EVENT_MARGIN + 1)
            placements = [p for p in placements if p is NEVER or not self.inside_reset(p)]
            windows.append(Window(command, train, slot, low, high, list(dict.fromkeys(placements))))
        return windows

    def inside_reset(self, time):
        return any(start <= time < end for start, end in self.clk_resets + self.reg_resets)

    def branches(self):
        """Every ordered choice of landing place for the writes whose outcome is open."""
        open_writes = [window for window in self.windows
                       if window.command.kind == "write" and len(window.placements) > 1]
        choices = [window.placements for window in open_writes]
        count = 1
        for options in choices:
            count *= len(options)
        if count > BRANCH_LIMIT:
            raise CaseError(f"{count} orderings of writes near boundaries or resets; space them out")
        for combination in itertools.product(*choices):
            chosen = {id(window): place for window, place in zip(open_writes, combination)}
            if self.ordered(chosen):
                yield chosen

    def ordered(self, chosen):
        last = {}
        for window in self.windows:
            if window.command.kind != "write":
                continue
            place = chosen.get(id(window), window.placements[0])
            if place is NEVER:
                continue
            if place < last.get(window.train, -1):
                return False
            last[window.train] = place
        return True

    def statistics(self, index, settings):
        entry = self.case.fields[index]
        raster = self.layout.raster(index)
        key = (entry.seed, entry.disparities, entry.flat, raster.width, raster.height, settings["search_min"],
               settings["strip_blocks"], settings["texture_min"], settings["confidence_min"])
        if key not in self.statistics_cache:
            picture = field_picture(raster.width, raster.height, entry.seed,
                                    entry.disparities, entry.flat)
            bank, tags, _ = field_statistics(picture["l"][0], picture["r"][0], settings)
            self.statistics_cache[key] = (bank, tags)
        return self.statistics_cache[key]

    def measurement_events(self):
        """WIDTH after every complete line and HEIGHT after every complete field of each release.

        Only the first line of each field is listed, since the width changes only between fields.
        """
        layout = self.layout
        events = []
        releases = [0] + [end for _, end in self.clk_resets]
        for release in releases:
            following = [start for start, _ in self.clk_resets if start >= release]
            stop = min(following) if following else float("inf")
            for index in range(self.field_count):
                raster = layout.raster(index)
                starts = [start for start in layout.active_lines(index) if start > release]
                if starts and starts[0] + raster.active_clocks < stop:
                    events.append((starts[0] + raster.active_clocks, 1, "width", raster.width))
            for index in range(self.field_count):
                if layout.first_active(index) > release and layout.field_start(index + 1) < stop:
                    events.append((layout.field_start(index + 1), 1, "height", layout.raster(index).height))
        return events

    def run(self, chosen):
        layout = self.layout
        timeline = Timeline()

        pending = reg.reset_settings()
        active = dict(pending)
        status = dict(reg.STATUS_RESETS)
        timeline.record(0x00, reg.IDENTIFIER, -1)

        def record_settings(time, which, low=None, high=None, hardware=False):
            for address, value in pending.items() if which == "pending" else active.items():
                offset = 0 if which == "pending" else reg.ACTIVE_OFFSET
                timeline.record(address + offset, value, time, low, high, hardware)

        loop = LoopUnit()
        sticky = 0

        def record_status(time, low, high, hardware):
            status[reg.STATUS] = sticky | loop.status_bits()
            for address, value in status.items():
                timeline.record(address, value, time, low, high, hardware)

        record_settings(-1, "pending")
        record_settings(-1, "active")
        record_status(-1, -1, -1, False)

        events = self.measurement_events()
        for start, end in self.clk_resets:
            events.append((start, 0, "reset", end))
        for index in range(self.field_count):
            events.append((layout.first_active(index), 2, "field_start", index))
            events.append((layout.boundary(index), 3, "boundary", index))
            if self.case.fields[index].mismatch:
                events.append((layout.line_start(index, layout.raster(index).vblank - 1), 2, "mismatch", index))
        for order, window in enumerate(self.windows):
            if window.command.kind == "write":
                place = chosen.get(id(window), window.placements[0])
                if place is not NEVER:
                    events.append((place, 4 + order / 1e6, "write", window))
        events.sort(key=lambda event: (event[0], event[1]))

        mismatch_seen = False
        started = {}
        filling = {}
        width = 0
        translations = [(-1, 0, 65536, False)]
        boundaries = []

        for time, _, kind, payload in events:
            if kind == "reset":
                # a loop run that the reset cuts short may or may not have finished
                timeline.cut_short(time)
                translations = [entry for entry in translations if entry[0] < time]
                pending = reg.reset_settings()
                active = dict(pending)
                record_settings(time, "pending")
                record_settings(time, "active")
                loop = LoopUnit()
                sticky = 0
                mismatch_seen = False
                started = {}
                width = 0
                status = dict(reg.STATUS_RESETS)
                record_status(time, time, time, False)
                translations.append((time, 0, 65536, False))

            elif kind == "field_start":
                if self.alive(time - 1, time):
                    started[payload] = layout.parity(payload)
                    filling[payload] = reg.setting_values(active)
                    if loop.field_start(layout.parity(payload)):
                        status[reg.TRANSLATION] = loop.translation
                        status[reg.ZOOM] = 65536 - loop.step
                        status[reg.CUTS] = loop.cuts
                        record_status(time, time, time + EVENT_MARGIN, True)
                        translations.append((time, loop.translation, loop.step, False))

            elif kind == "mismatch":
                line_end = time + layout.raster(payload).line_clocks
                if self.alive(time, line_end):
                    sticky |= reg.STICKY_MISMATCH
                    mismatch_seen = True
                    record_status(time, time, line_end, True)

            elif kind == "width":
                width = payload
                status[reg.WIDTH] = width
                record_status(time, time - EVENT_MARGIN, time + EVENT_MARGIN, True)

            elif kind == "height":
                status[reg.HEIGHT] = payload
                record_status(time, time - EVENT_MARGIN, time + EVENT_MARGIN, True)

            elif kind == "boundary":
                index = payload
                if not self.alive(layout.field_start(index + 1) - 1, time):
                    continue
                active = dict(pending)
                record_settings(time, "active", time - EVENT_MARGIN, time + EVENT_MARGIN, True)

                counted = index in started and self.alive(layout.first_active(index) - 1, time)
                good = counted and not mismatch_seen
                if counted:
                    bank, tags = self.statistics(index, filling[index])
                else:
                    settings = reg.setting_values(active)
                    bank = np.zeros((REGIONS, BINS), dtype=np.int64)
                    tags = (clamp_search_min(settings["search_min"]),
                            strip_count(settings["strip_blocks"], layout.raster(index).width // 128))
                parity = started.get(index)
                previous = started.get(index - 1) if parity is not None else None
                cuts_before = loop.cuts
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
                translations.append((time + LOOP_CLOCKS, loop.translation, loop.step,
                                     loop.cuts != cuts_before))
                boundaries.append({
                    "field": index, "good": good, "valid": loop.last_valid,
                    "winners": int(bank.sum()), "bank": bank, "target": loop.target,
                    "translation": loop.translation, "step": loop.step,
                    "cut": loop.last_cut, "pending": loop.pending, "cuts": loop.cuts,
                })

            elif kind == "write":
                command = payload.command
                address = command.values[0] & 0xFF
                value = reg.word(command.values[1])
                if address in reg.SETTINGS:
                    pending[address] = reg.stored(address, value)
                    timeline.record(address, pending[address], time)
                elif address == reg.STATUS:
                    sticky &= ~(value & reg.STICKY_MASK)
                    record_status(time, time, time, False)

        fields = []
        for index in range(self.field_count):
            # values latched at the first line start on the load tap
            latch = layout.first_active(index) + LOAD_TAP
            first_pixel = layout.first_active(index) + OUTPUT_DELAY
            if self.alive(latch, first_pixel):
                in_force = [entry for entry in translations if entry[0] <= latch][-1]
                fields.append((index,) + in_force[1:])
            else:
                # a reset before the first output pixel leaves nothing shown with the latched values
                fields.append((index, 0, 65536, False))
        return timeline, fields, boundaries

    def read_window(self, window, chosen):
        """The read's window, narrowed by the writes of its own train before and after it."""
        low, high = window.low, window.high
        for other in self.windows:
            if other.train != window.train or other.command.kind != "write":
                continue
            place = chosen.get(id(other), other.placements[0])
            if place is NEVER:
                continue
            if other.slot < window.slot:
                low = max(low, place)
            elif other.slot > window.slot:
                high = min(high, place - 1)
        return low, high


def expected(case):
    """Output fields and read values of a case, the same in every ordering that it leaves open."""
    simulation = Simulation(case)
    fields = None
    boundaries = None
    reads = {}
    for chosen in simulation.branches():
        timeline, branch_fields, branch_boundaries = simulation.run(chosen)
        if fields is None:
            fields, boundaries = branch_fields, branch_boundaries
        elif branch_fields != fields:
            differing = [a for a, b in zip(fields, branch_fields) if a != b]
            raise CaseError(f"a write near a boundary or reset leaves output field {differing[0][0]} open")
        for window in simulation.windows:
            if window.command.kind == "write":
                continue
            address = window.command.values[0] & 0xFF
            low, high = simulation.read_window(window, chosen)
            values = timeline.values(address, low, high)
            reads.setdefault(id(window), set()).update(values)

    results = []
    for window in simulation.windows:
        if window.command.kind == "write":
            continue
        values = sorted(reads[id(window)])
        command = window.command
        if command.kind == "read" and len(values) > 1:
            listed = ", ".join(f"0x{value:04X}" for value in values)
            raise CaseError(f"'{command.text}' can see {listed}; move it or use read_any")
        results.append((command, window, values))
    return fields, results, boundaries
