"""Case files and the raster timing they imply."""

import math
from dataclasses import dataclass, field as dataclass_field

from .design import GAP_CYCLE, GAP_FIRST, gaps_after, run_for_case

REG_CLK_PERIOD_NS = 40.0
BOUNDARY_DELAY = 256
MIN_WIDTH = 32
MIN_TWO_BLANKS = 182

# de_in_blanking and early_v change no pixel, line or boundary, so the model only reads them
RASTER_OPTIONS = {"de_in_blanking", "early_v"}

# an access requested no earlier than this many reg_clk edges before the next reset
BEFORE_RESET = "before_reset="


class CaseError(Exception):
    pass


@dataclass
class Raster:
    width: int
    height: int
    hblank: int
    vblank: int
    interlaced: bool
    gaps: bool
    de_in_blanking: bool = False
    early_v: bool = False
    gap_cycle: int = GAP_CYCLE
    gap_first: int = GAP_FIRST

    @property
    def active_clocks(self):
        return self.width + (gaps_after(self.width, self.gap_cycle, self.gap_first) if self.gaps else 0)

    @property
    def line_clocks(self):
        return self.active_clocks + self.hblank

    @property
    def field_lines(self):
        return self.vblank + self.height


@dataclass
class Field:
    seed: int
    disparities: tuple
    flat: bool = False
    mismatch: bool = False


@dataclass
class Command:
    kind: str
    field: int
    line: int
    values: tuple
    order: int
    text: str
    on_boundary: bool = False
    before_reset: int = None


@dataclass
class Case:
    name: str
    clk_period_ns: float
    raster: Raster = None
    fields: list = dataclass_field(default_factory=list)
    commands: list = dataclass_field(default_factory=list)
    sections: list = dataclass_field(default_factory=list)

    def raster_of(self, index):
        """Raster of field index; the blanking after the last field keeps the last raster."""
        chosen = self.raster
        for first, raster in self.sections:
            if first <= index:
                chosen = raster
        return chosen


def number(text):
    return int(text, 0)


def parse(path, name=None, run=None):
    """A case as its run gives it: the run's cadence and clk period, by default those of design.json."""
    run = run or run_for_case(path)
    case = Case(name=name or path, clk_period_ns=run.period_ns)
    with open(path) as handle:
        for line_number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            kind, arguments = words[0], words[1:]
            where = f"{path}:{line_number}"
            try:
                if kind == "raster":
                    if case.raster is None and (case.fields or case.commands):
                        raise CaseError("the first raster must come first")
                    if case.raster is not None and case.sections[-1][0] == len(case.fields):
                        raise CaseError("a raster change needs a field before it")
                    options = set(arguments[6:])
                    if options - RASTER_OPTIONS:
                        raise CaseError(f"unknown raster option {sorted(options - RASTER_OPTIONS)}")
                    width, height, hblank, vblank, interlaced, gaps = (number(a) for a in arguments[:6])
                    raster = Raster(width, height, hblank, vblank, bool(interlaced), bool(gaps),
                                    "de_in_blanking" in options, "early_v" in options,
                                    run.gap_cycle, run.gap_first)
                    case.raster = case.raster or raster
                    case.sections.append((len(case.fields), raster))
                elif kind == "field":
                    flags = set(arguments[4:])
                    if flags - {"flat", "mismatch"}:
                        raise CaseError(f"unknown field option {sorted(flags)}")
                    seed = number(arguments[0]) & 0xFFFF
                    disparities = tuple(number(a) for a in arguments[1:4])
                    case.fields.append(Field(seed, disparities, "flat" in flags, "mismatch" in flags))
                elif kind in ("write", "write_boundary", "read", "read_any", "reset_clk", "reset_reg"):
                    counts = {"write": 4, "write_boundary": 4, "read": 3, "read_any": 3, "reset_clk": 3,
                              "reset_reg": 3}
                    before_reset = None
                    if (kind in ("write", "read", "read_any") and len(arguments) == counts[kind] + 1
                            and arguments[-1].startswith(BEFORE_RESET)):
                        before_reset = number(arguments.pop()[len(BEFORE_RESET):])
                        if before_reset < 1:
                            raise CaseError(f"{BEFORE_RESET} takes a count of 1 or more reg_clk edges")
                    if len(arguments) != counts[kind]:
                        raise CaseError(f"{kind} takes {counts[kind]} numbers")
                    values = tuple(number(a) for a in arguments)
                    # the testbench times a boundary write so that it lands on the next boundary clock
                    on_boundary = kind == "write_boundary"
                    case.commands.append(Command("write" if on_boundary else kind, values[0], values[1],
                                                 values[2:], len(case.commands), text, on_boundary,
                                                 before_reset))
                else:
                    raise CaseError(f"unknown command {kind}")
            except (ValueError, IndexError) as error:
                raise CaseError(f"{where}: cannot read '{text}' ({error})") from error
            except CaseError as error:
                raise CaseError(f"{where}: {error}") from error
    check(case)
    return case


def check(case):
    if case.raster is None:
        raise CaseError(f"{case.name}: no raster")
    if not case.fields:
        raise CaseError(f"{case.name}: no fields")
    if case.sections[-1][0] == len(case.fields):
        raise CaseError(f"{case.name}: a raster change needs a field after it")
    for _, raster in case.sections:
        if raster.width % 32 or not MIN_WIDTH <= raster.width <= 1920:
            raise CaseError(f"{case.name}: width must be a multiple of 32 from {MIN_WIDTH} to 1920")
        if not 32 <= raster.height <= 1080:
            raise CaseError(f"{case.name}: height must be 32 to 1080")
        if raster.hblank < 64:
            raise CaseError(f"{case.name}: horizontal blanking below 64 clocks")
        if raster.active_clocks + 2 * raster.hblank < MIN_TWO_BLANKS:
            raise CaseError(f"{case.name}: a line and the next blanking last under {MIN_TWO_BLANKS} clocks")
        if raster.vblank * raster.line_clocks < 1024:
            raise CaseError(f"{case.name}: vertical blanking below 1024 clocks")
    for index, entry in enumerate(case.fields):
        if entry.mismatch and case.raster_of(index).vblank < 2:
            raise CaseError(f"{case.name}: field {index} mismatch needs two blanking lines")
    for command in case.commands:
        last_field = len(case.fields)
        raster = case.raster_of(command.field)
        limit = raster.vblank if command.field == last_field else raster.field_lines
        if not (0 <= command.field <= last_field and 0 <= command.line < limit):
            raise CaseError(f"{case.name}: '{command.text}' lies outside the test")


def clk_cycles_of_reg_cycles(cycles, clk_period_ns):
    return math.ceil(cycles * REG_CLK_PERIOD_NS / clk_period_ns)
