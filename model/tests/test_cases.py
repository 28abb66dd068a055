import contextlib
import io
import json
import os
import shutil
import tempfile
import unittest

from model.case import CaseError, parse
from model.design import DesignError, Run, gaps_after, load
from model.expect import main as expect_main
from model.simulate import Simulation, expected
from model.tests import pick

RASTER = "raster 256 32 64 4 0 1\n"
SHOT = "field 7 8 8 8\n"


def run_case(text, run=None):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "probe.case")
        with open(path, "w") as handle:
            handle.write(text)
        return expected(parse(path, run=run))


def parse_text(text, run):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "probe.case")
        with open(path, "w") as handle:
            handle.write(text)
        return parse(path, run=run)


def reads_of(text):
    _, reads, _ = run_case(text)
    return {command.text: values for command, _, values in reads}


class CaseTest(unittest.TestCase):
    def test_read_on_a_loop_run_is_refused(self):
        # line 1 of field 1 starts 345 clocks into the blanking, inside the loop run
        line = pick("refused", 1, 5)
        with self.assertRaises(CaseError):
            run_case(RASTER + SHOT * 3 + f"read 1 {line} 0x2A\n")
        reads = reads_of(RASTER + SHOT * 3 + "read_any 1 1 0x2A\n")
        self.assertEqual(reads["read_any 1 1 0x2A"], [0, 1])

    def test_write_on_the_boundary_clock(self):
        # the write reaches the pending copy only, so the active copy takes it a field later
        kind = pick("boundary_write", "write_boundary", "write")
        reads = reads_of(RASTER + SHOT * 3 + f"{kind} 0 20 0x07 70\n"
                         + "read_any 1 4 0x47\nread 1 4 0x07\nread 2 4 0x47\n")
        self.assertEqual(reads["read_any 1 4 0x47"], [64])
        self.assertEqual(reads["read 1 4 0x07"], [70])
        self.assertEqual(reads["read 2 4 0x47"], [70])

    def test_reset_spoils_its_field(self):
        text = (RASTER + SHOT * 4 + "write 0 5 0x05 1\n"
                + f"reset_clk 1 {pick('reset', 12, 2)} 40\n"
                + "write 1 20 0x05 1\nread 2 4 0x20\nread 2 4 0x2A\nread 2 4 0x25\n"
                + "read 3 4 0x20\nread 3 4 0x2B\n")
        reads = reads_of(text)
        self.assertEqual(reads["read 2 4 0x2A"], [1])
        self.assertEqual(reads["read 2 4 0x25"], [0])
        self.assertEqual(reads["read 2 4 0x20"], [0])
        # the next field is the first valid one, and so a cut
        self.assertEqual(reads["read 3 4 0x20"], [0x0600])
        self.assertEqual(reads["read 3 4 0x2B"], [1])

    def test_reset_during_loop_run(self):
        # the boundary of field 1 falls 256 clocks into field 2, and line 1 starts at 345
        text = (RASTER + SHOT * 4 + pick("loop_run", "reset_clk 2 1 20\n", "")
                + "read 2 6 0x2A\nread 3 6 0x2A\n")
        reads = reads_of(text)
        self.assertEqual(reads["read 2 6 0x2A"], [0])
        self.assertEqual(reads["read 3 6 0x2A"], [1])
        # the same reset just before the boundary loses it instead
        reads = reads_of(text.replace("reset_clk 2 1", "reset_clk 2 0"))
        self.assertEqual(reads["read 2 6 0x2A"], [0])

    def test_reset_keeps_field_start_values(self):
        # output field 1 starts with the manual translation, and rst_n at field 2 line 0 cuts its last lines
        manual = RASTER + SHOT * 4 + "write 0 5 0x01 0\nwrite 0 6 0x02 100\n"
        fields, _, _ = run_case(manual + f"reset_clk {pick('field_start', '2 0', '1 3')} 30\n")
        self.assertEqual(fields[1], (1, 100, 63936, False))
        # the same reset before the first active line of field 1
        fields, _, _ = run_case(manual + "reset_clk 1 3 30\n")
        self.assertEqual(fields[1], (1, 0, 65536, False))

    def test_raster_options(self):
        options = pick("raster_option", "de_in_blanking early_v", "de_in_blank")
        plain = RASTER + SHOT * 3 + "read 1 4 0x21\nread 1 4 0x22\n"
        marked = plain.replace(RASTER, RASTER.strip() + f" {options}\n")
        self.assertEqual(run_case(marked)[0], run_case(plain)[0])
        self.assertEqual(reads_of(marked), reads_of(plain))
        with self.assertRaises(CaseError):
            run_case(plain.replace(RASTER, RASTER.strip() + " de_in_blank\n"))

    def test_register_reset_keeps_settings(self):
        text = (RASTER + SHOT * 3 + "write 0 5 0x06 300\n"
                + f"reset_{pick('keep', 'reg', 'clk')} 0 10 4\nread 0 12 0x06\nread 1 5 0x46\n")
        reads = reads_of(text)
        self.assertEqual(reads["read 0 12 0x06"], [300])
        self.assertEqual(reads["read 1 5 0x46"], [300])

    def test_access_timed_against_its_reset(self):
        # Raised at once, the write is made two lines before rst_n and lost with the settings. Held back
        # to 9 reg_clk edges before the reset, it may be made before the reset or again after it.
        option = pick("before_reset", " before_reset=9", "")
        text = (RASTER + SHOT * 3 + f"write 1 5 0x06 300{option}\n"
                + "reset_clk 1 7 20\nread_any 2 4 0x06\n")
        self.assertEqual(reads_of(text)["read_any 2 4 0x06"], [300, 512])
        self.assertEqual(reads_of(text.replace(option, ""))["read_any 2 4 0x06"], [512])
        with self.assertRaises(CaseError):
            run_case(text.replace("reset_clk 1 7", "reset_clk 1 3"))
        with self.assertRaises(CaseError):
            run_case(text.replace("write 1 5 0x06 300", "read 1 5 0x06 before_reset=0"))

    def test_raster_change(self):
        # 315 is the clamp at 512 pixels, and the first boundary at 256 clamps it to 157
        text = ("raster 512 32 64 2 0 1\n" + SHOT * 2 + pick("raster_change", "raster 256 32 64 4 0 1\n", "")
                + SHOT * 3 + "write 0 5 0x01 0\nwrite 0 6 0x02 400\nwrite 2 6 0x01 1\n"
                + "read 2 3 0x21\nread 3 6 0x21\nread 3 6 0x22\nread 3 6 0x23\n")
        fields, _, _ = run_case(text)
        self.assertEqual(fields[2], (2, 315, 63016, False))
        self.assertEqual(fields[3], (3, 157, 63024, False))
        reads = reads_of(text)
        self.assertEqual(reads["read 2 3 0x21"], [512])
        self.assertEqual(reads["read 3 6 0x21"], [256])
        self.assertEqual(reads["read 3 6 0x23"], [157])
        with self.assertRaises(CaseError):
            run_case(RASTER + RASTER + SHOT)

    def test_widening(self):
        # the first 512 field shows the 256 values, and its boundary clamps to 315 instead of 157
        text = (RASTER + SHOT * 2 + pick("widening", "raster 512 32 64 2 0 1\n", "") + SHOT * 2
                + "write 0 5 0x01 0\nwrite 0 6 0x02 400\nread 3 3 0x21\nread 3 3 0x23\n")
        fields, _, _ = run_case(text)
        self.assertEqual(fields[2], (2, 157, 63024, False))
        self.assertEqual(fields[3], (3, 315, 63016, False))
        reads = reads_of(text)
        self.assertEqual(reads["read 3 3 0x21"], [512])
        self.assertEqual(reads["read 3 3 0x23"], [315])

    def test_strip_tag_change(self):
        # 512 pixels give a strip tag of 2 and 256 pixels 1, so the program switch finds no cut and t holds
        text = ("raster 512 32 64 2 0 1\n" + "field 7 -8 -8 -8\n" * 2
                + pick("strip_tag", "raster 256 32 64 4 0 1\n", "") + "field 9 20 20 20\n" * 2
                + "write 0 5 0x05 1\nread 3 3 0x20\nread 3 3 0x2B\nread 3 3 0x23\nread 4 3 0x23\n")
        fields, _, _ = run_case(text)
        self.assertEqual(fields[1], (1, 128, fields[1][2], True))
        self.assertEqual(fields[3][1], 128)
        reads = reads_of(text)
        self.assertEqual(reads["read 3 3 0x20"], [0x0200])
        self.assertEqual(reads["read 3 3 0x2B"], [1])
        self.assertEqual(reads["read 3 3 0x23"], [128])
        # the next field has the reference's tags again, so the cut test runs and the translation slews
        self.assertEqual(reads["read 4 3 0x23"], [125])

    def test_progressive_to_interlaced(self):
        # The first interlaced field has f = 0 after progressive frames. Its cut is taken provisionally,
        # withdrawn when the next field starts with f = 1, and taken at that field's boundary, so it lands
        # on the first field of the next frame. The next f = 0 field follows f = 1, so its cut is deferred.
        text = (RASTER + SHOT * 2 + pick("interlace", "raster 256 32 64 4 1 1\n", "raster 256 32 64 4 0 1\n")
                + "field 8 -8 -8 -8\n" * 2 + "field 9 68 68 68\n" * 2
                + "write 0 5 0x05 1\nread 3 3 0x20\nread 3 3 0x2B\nread 3 12 0x20\nread 3 12 0x2B\n"
                + "read 4 3 0x20\nread 5 3 0x20\nread 6 3 0x2B\n")
        fields, _, _ = run_case(text)
        self.assertEqual(fields[3], (3,) + fields[2][1:3] + (False,))
        self.assertTrue(fields[4][3])
        self.assertEqual(fields[5], (5,) + fields[4][1:3] + (False,))
        reads = reads_of(text)
        self.assertEqual(reads["read 3 3 0x20"], [0x0600])
        self.assertEqual(reads["read 3 3 0x2B"], [2])
        self.assertEqual(reads["read 3 12 0x20"], [0x0E00])
        self.assertEqual(reads["read 3 12 0x2B"], [1])
        self.assertEqual(reads["read 4 3 0x20"], [0x0300])
        self.assertEqual(reads["read 5 3 0x20"], [0x0F00])
        self.assertEqual(reads["read 6 3 0x2B"], [3])

    def test_short_lines(self):
        # below 256 pixels the translation is 0 even in manual mode
        manual = "write 0 5 0x01 0\nwrite 0 6 0x02 100\nread 1 14 0x2C\n"
        fields, reads, _ = run_case("raster 192 32 64 4 0 1\n" + SHOT * 2 + manual)
        self.assertEqual(fields[1], (1, 0, 65536, False))
        self.assertEqual(reads[0][2], [100])
        # a line and the next blanking must cover 182 clocks
        short = "raster 32 32 64 12 0 0\n" + SHOT * 2
        with self.assertRaises(CaseError):
            run_case(short)
        fields, _, _ = run_case(short.replace(" 64 ", f" {pick('short_line', 75, 74)} "))
        self.assertEqual(fields[1], (1, 0, 65536, False))

    def test_gap_cadence(self):
        # a gap after pixel counts k, k + N - 1, ... up to the width, the last pixel included
        self.assertEqual(gaps_after(256, 11, 10), 25)
        self.assertEqual(gaps_after(250, 11, 10), 25)
        self.assertEqual(gaps_after(256, 11, pick("gap_first", 1, 10)), 26)
        self.assertEqual([gaps_after(256, 5, first) for first in range(1, 5)], [64] * 4)
        self.assertEqual(gaps_after(3, 5, 4), 0)
        grade = Run("probe", "+test=probe", 10.7744, 5, 2)
        case = parse_text(RASTER + SHOT * 2, grade)
        self.assertEqual(case.raster.line_clocks, 384)
        self.assertEqual(parse_text(RASTER + SHOT * 2, Run("probe", "", 12.2436)).raster.line_clocks, 345)

    def test_period_sets_register_timing(self):
        # a transfer of 10 to 20 reg_clk cycles spans 37 to 75 clocks at 10.7744 ns, 32 to 66 at 12.2436 ns
        period = pick("period", 10.7744, 12.2436)
        simulation = Simulation(parse_text(RASTER + SHOT * 2, Run("probe", "", period, 5, 2)))
        self.assertEqual((simulation.transaction_min, simulation.transaction_max), (37, 75))
        simulation = Simulation(parse_text(RASTER + SHOT * 2, Run("probe", "", 12.2436)))
        self.assertEqual((simulation.transaction_min, simulation.transaction_max), (32, 66))

    def test_design_file_runs(self):
        entries = ["+test=flat +gap_cycle=5 +gap_first=3 +expect_folder=tests/cases/grade", "+test=tall"]
        design = {"clocks": [{"port": "clk", "period_ns": 10.7744}], "bench": {"plusargs": entries}}
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "design.json")
            with open(path, "w") as handle:
                json.dump(design, handle)
            period_ns, runs = load(path)
            self.assertEqual(period_ns, 10.7744)
            self.assertEqual([(run.name, run.gap_cycle, run.gap_first) for run in runs],
                             [("flat", 5, 3), ("tall", 11, 10)])
            self.assertTrue(runs[0].expect_folder.endswith(os.path.join("tests", "cases", "grade")))
            # one gap in 4 clocks breaks the raster rule, and a first gap must come within the cycle
            for wrong in (pick("rule", "+gap_cycle=4 +gap_first=3", "+gap_cycle=5 +gap_first=3"), "+gap_first=11",
                          "+gap_first=0"):
                design["bench"]["plusargs"] = [f"+test=flat {wrong}"]
                with open(path, "w") as handle:
                    json.dump(design, handle)
                with self.assertRaises(DesignError):
                    load(path)

    def test_check_mode_finds_a_changed_expect(self):
        folder = tempfile.mkdtemp()
        quiet = io.StringIO()
        try:
            case = os.path.join(folder, "probe.case")
            with open(case, "w") as handle:
                handle.write(RASTER + SHOT * 2 + "read 1 5 0x00\n")
            with contextlib.redirect_stdout(quiet), contextlib.redirect_stderr(quiet):
                self.assertEqual(expect_main([case]), 0)
                self.assertEqual(expect_main(["--check", case]), 0)
                with open(case[:-5] + ".expect", "a") as handle:
                    handle.write(pick("changed", "read 1 6 0x00 0x5DBC\n", ""))
                self.assertEqual(expect_main(["--check", case]), 1)
        finally:
            shutil.rmtree(folder)


if __name__ == "__main__":
    unittest.main()
