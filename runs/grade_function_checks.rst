==============================================
Speed grade 93: function checks before and after the level stage
==============================================

The testbench of release 1.5 is locked for release 2.0, so the grade's
function checks were run twice: once on the 1.5 RTL, before any change for
the grade, and once right after the luma level stage went in as the
``LUMA_LEVEL_STAGE`` setting, before any layout work. The block's own checks
were run after the change as well. Each run is ``signoff run`` with its own
``--out`` and the groups named below, at ``-j 6`` to ``-j 8``.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Groups
     - Result
   * - g0, the grade on the 1.5 RTL
     - 21a32cb
     - design, bench, gatesim, coverage, mutants
     - design 14/14, bench 16/16, coverage 3/3 (lines 99.67%, branches
       98.98%), gatesim 24/24, mutants 25 of 30 in the whole draw
       (83.3%, bar 85%) and 17 of 20 in the control draw (85.0%, bar 70%)
   * - m20 block, after the change
     - 1692db1
     - design, bench, coverage, mutants
     - every item passed; mutants 26 of 30 (86.7%) and 17 of 20 (85.0%),
       the same draw and verdicts as release 1.5 (so12)
   * - m20 grade, after the change
     - 1692db1
     - design, bench, coverage, mutants
     - design, bench and coverage passed (lines 99.68%, branches 98.98%);
       mutants 25 of 30 (83.3%) and 17 of 20 (85.0%), the same survivors
       as g0

The gate-level part of g0 was run in two goes. The first stopped on the
final netlist because its build folder had no SRAM views; the second, with
the views in place, passed all 24 items (three random starts and all ones on
both netlists). The grade had no routed layout at 1.5, so g0's final netlist
is the block's so8 layout, which is the same RTL; the 1.5 synthesized
netlist of the grade is the grade's own.

The block's draw did not move with the change: ``mutants.csv`` of m20 gives
every mutant of so12 with the same change and verdict, and only the line
numbers of ``polyphase_filter.sv`` differ, since the new code sits in
branches that the block leaves out. The grade's draw took no mutant from the
new code either.

The grade's survivors
=====================

Both grade runs leave the same five survivors in the whole draw, one more
than the block's four::

    survivor 1 (all): rtl/flag_segment.sv:36: u_flags_l.u_segment_2.de_entering inverted
    survivor 4 (all): rtl/sync_2ff.sv:11: u_register_port.u_request_sync.meta is never reset
    survivor 10 (all): rtl/serial_divider.sv:52: bit 1 of the value after 'if (start) begin' stuck at 0 ...
    survivor 19 (all): rtl/sinopia_dbc.sv:229: u_loop.next_translation[11] stuck at 1 in '-next_translation' ...
    survivor 30 (all): rtl/flag_segment.sv:38: 'h_before != h_stage[0] || v_before != v_stage[0]' inverted ...

Survivors 1, 10, 19 and 30 are the block's and keep their 1.3 answers (unit
benches for 1, 10 and 30, a proof for 19). Survivor 4 is caught at the block
by the resets run and survives at the grade.
