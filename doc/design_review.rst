=================
Plan review table
=================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was worked
through with a concrete case, and the plan was changed where it was wrong.
The second group came from a later reading of the plan against the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - A translation of up to 96 pixels per eye, with a centered 4% zoom that
       hides only ``c (1 - 1/1.04)`` (36.9 pixels at 1920, 24.6 at 1280): at
       ``t`` = 60 on a 1080i line the last 23 output columns repeat the edge
       pixel.
     - high
     - The translation is clamped to ``floor(8 W / 13)`` in 1/32 pixel, the
       step is ``1 - |t| / c``, and a sticky status bit reports a budget that
       needs more.
     - Bench runs ``wide`` (1920), ``clamp_1280`` (1280) and ``strips``
       (256): manual translation at and beyond both clamps, every output
       pixel compared with the bench's own resampling.
   * - 2
     - 720p (45 block rows) and 256x32 (2 rows) end their last block row on
       the last active line, so winners were still being binned when ``v``
       rose and the banks swapped; one block in four was lost in the test
       field.
     - high
     - The field boundary is 256 clocks after ``v`` rises, longer than the
       estimator's worst drain, and an assertion in the statistics unit fails
       on a winner that arrives after it.
     - Bench runs ``tall`` (one 720-line field) and ``strips`` (256x32
       fields), whose histograms decide the translation that the model
       predicts, and the assertion in ``rtl/statistics.sv``.
   * - 3
     - After power-up, an ``rst_n`` reset or scan, the histogram banks hold
       random data; the first boundary compares junk with junk and jumps. A
       ``search_min`` change or a discarded field gives the same false cut.
     - high
     - Both banks are cleared after every ``rst_n`` release. Each bank
       carries a valid flag and the settings it was filled under; the cut
       test needs a valid reference with the same settings, and the first
       valid field after reset is a cut.
     - Bench runs ``resets`` (``rst_n`` in mid-field) and
       ``settings_change`` (``search_min`` changed within a shot). Sign-off's
       gate simulation repeats every run on the netlists from random start
       states.
   * - 4
     - ``rst_n`` alone during a read, with the done flag half through its
       synchronizer, raised ``reg_ack`` with reset read data; ``reg_rst_n``
       alone during a write let the core side write reset address and data.
     - high
     - The holding registers have no reset, each reset reaches the other
       domain through a synchronizer there, and ``interface.rst`` states the
       outcome of a transfer that meets each reset.
     - Bench run ``resets``: each reset alone during a read and during a
       write, and an access in the first cycle after each reset ends.
   * - 5
     - The register bus crossed into ``clk`` unregistered, so a path with a
       20 ns input delay met a 12.24 ns crossing bound with -7.8 ns of slack;
       ``reg_rdata`` failed the same way.
     - high
     - Port inputs are registered in ``reg_clk`` flip-flops, and ``reg_ack``
       and ``reg_rdata`` come from ``reg_clk`` flip-flops.
     - Sign-off's ``slack`` check in every mode at ss_100C_1v60 with the
       crossing bound, and its ``crossings`` check.
   * - 6
     - A 1080i cut is detected in field 1 of the new shot and applied at
       output field 2, so the first frame of every shot weaves two
       translations that differ by the whole jump.
     - medium
     - In interlaced formats a jump waits for the first field of a frame.
     - Bench run ``cut_interlaced``: cuts in a first and in a second field;
       the bench checks that both fields of each output frame share a
       translation.
   * - 7
     - With the scale tracking the translation, a slew of 1/4 pixel moves the
       left edge by 1/2 pixel in one field.
     - medium
     - The translation moves at most 3/32 pixel a field, so with the
       rounding of the step no source position moves more than 7/32 pixel.
     - Bench assertion (``tb/sinopia_dbc_tb_pkg.sv``) on the change of
       ``p(0)`` and ``p(W-1)`` from field to field within a shot, in every
       run.
   * - 8
     - A 256x32 field has two block columns, so the center is empty or the
       strips overlap; a flat field has no confident winners, and a
       percentile search on zero counts stops at bin 0.
     - medium
     - The strip count is clamped to half the block columns, a region below
       ``MIN_COUNT`` winners has no percentile, and a field that is not valid
       holds the values and skips the cut test.
     - Bench runs ``strips`` (each ``STRIP_BLOCKS`` extreme) and ``flat``.
   * - 9
     - About 80 mW (45 mA) fed only at the west and east ends of 3,300 um
       met5 straps of minimum width at 180 um pitch drops 37 mV in met5 alone,
       over the 36 mV of 2%.
     - medium
     - The grid is fed on all four edges, with met5 straps of at least 3.2
       um at 180 um pitch, and is sized again from the measured power.
     - Sign-off's ``ir`` check in ``make signoff``. The feed points are
       written to ``reports/power_sources.txt`` by the power grid stage, and
       are not yet listed as sources in ``signoff/sinopia_dbc.toml``.
   * - 10
     - Chain 8 holds only the ``reg_clk`` flip-flops, about 45, so it cannot
       be within 5% of chains of about 940.
     - low
     - The 5% balance applies to chains 0 to 7.
     - ``make check-floorplan`` in CI (``scripts/check_floorplan.tcl``).
   * - 11
     - A reset of one domain cleared the other domain's crossing flip-flops
       asynchronously. With ``reg_rst_n`` falling while the synchronized
       request enables a write, some bits of a pending setting load and
       others do not (0x0FFF over 0x0000 gives 0x0F3C), and ``rst_n`` can
       make ``reg_ack`` go metastable at the port.
     - high
     - Each reset is brought into the other domain through a synchronizer
       and used there as a synchronous clear of the handshake. The held
       address and data do not change until a new request is captured.
     - Bench run ``resets``: ``reg_rst_n`` asserted during writes, the
       setting read back whole; sign-off's ``crossings`` check.
   * - 12
     - A request held high through an ``rst_n`` reset (the host is not
       reset) was either executed after the release or left the port hung,
       depending on how the request is read.
     - medium
     - A request still high after an ``rst_n`` reset is executed afresh with
       the held address and data and acknowledged once.
     - Bench run ``resets``: ``rst_n`` pulsed during a pending write; the
       write is made once and acknowledged.
   * - 13
     - Shot A, one black field, then shot B: the black field is not valid,
       so the older bank (shot A) was cleared and no valid comparison was
       left for B, which then slewed for 160 fields.
     - high
     - After a field that is not valid, that field's bank is cleared and
       refilled, and the last valid bank stays the reference for the next
       cut test.
     - Bench run ``black_cut``: the jump comes at the first field of shot B.
   * - 14
     - The SRAM views are typical-only and sign-off adds 10%, but the
       standard cells slow down far more between tt at 1.80 V and ss at 1.60
       V and 100 C. A half-cycle read that closes with zero slack would fail
       in slow silicon.
     - medium
     - The SRAMs' slow-corner derate is taken from the standard cells'
       ss-to-tt delay ratio. It is applied to the macros in implementation
       and in a timing check of the project's own, besides sign-off's 10%.
     - Every timing run at ss, in the flow and in sign-off's ``slack``
       check, since ``constraints/sinopia_dbc.sdc`` applies
       ``constraints/sram_derate.tcl``. ``make check-sram-derate`` derives
       the factor again from the Liberty and fails on a difference.
