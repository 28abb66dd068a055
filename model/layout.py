"""Clock positions of the fields and lines of a case whose raster may change between fields."""

from .case import BOUNDARY_DELAY


class Layout:
    def __init__(self, case):
        self.case = case
        self.starts = [0]
        for index in range(len(case.fields) + 1):
            raster = case.raster_of(index)
            self.starts.append(self.starts[-1] + raster.field_lines * raster.line_clocks)

    def raster(self, index):
        return self.case.raster_of(index)

    def field_start(self, index):
        return self.starts[index]

    def line_start(self, index, line):
        return self.starts[index] + line * self.raster(index).line_clocks

    def first_active(self, index):
        """Clock at which v falls for field index."""
        return self.line_start(index, self.raster(index).vblank)

    def active_lines(self, index):
        raster = self.raster(index)
        return [self.line_start(index, line) for line in range(raster.vblank, raster.field_lines)]

    def boundary(self, index):
        return self.starts[index + 1] + BOUNDARY_DELAY

    def parity(self, index):
        # f follows the field's number in the case, so an interlaced section may begin with f = 1
        return index & 1 if self.raster(index).interlaced else 0
