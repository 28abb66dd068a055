Mutation check: surviving mutants after so4
===========================================

Sign-off's mutation check of run so4 left five mutants alive. Its draw was
kept as it is, and the RTL was not changed. This record gives what each
survivor turned out to be and what the testbench gained. The baseline was
repeated on the branch before any change (``--only mutants --out
build/mut``) and gave the same five survivors and figures as so4.

Causes
------

The input capture mutant (``~cap_l_h`` stuck at 1) survived because no run
drove ``de`` high while ``h`` was high. Driving ``de`` through horizontal
blanking alone was not enough. The mutant's extra counts in blanking are
cleared at the next fall of ``h``, so the measured width stays right. They
reach a register only when ``v`` is already low before the field's first
line, which BT.1120 sources do when they change ``v`` in the EAV. Each of
the two raster options alone leaves the mutant alive in the ``registers``
run, and the two together kill it.

The mutant at ``rtl/sinopia_dbc.sv`` line 227 was listed with no known
cause. The report names it "Yosys's $neg, pin A, bit 11 of 16", so it
forces bit 11 of the loop's translation on its way into the right eye's
negation, not bit 11 of the right eye's translation. For the -787 of
``clamp_1280`` that bit is already 1. The mutation run did execute
``clamp_1280`` in full (it ends with ``BENCH PASS`` under the 16 s limit),
and no monitor accepts either value there: the video monitor compares every
field of every run against the ``.expect`` values, and the only relaxations
are the ``rst_n`` windows, which this case does not have. The translation
is clamped to at most 1,181 in magnitude, so bits 15 to 11 always equal the
sign, and the mutant changes nothing. A k-induction proof (``make
formal``) shows this from a reset at power-up.

Of the other three, the synchronizer and clock gate mutants are not
equivalent. Each moves an event by at most one clock (a request seen after
a ``clk`` reset, and a pending ``CONFIDENCE_MIN`` load), and the
specification gives the port's timing only as a range, so a testbench
written from it cannot see the shift. A proof of the synchronizer's mutated
copy against the design fails with a request held high through the reset.
The chroma edge-copy mutant is reached only on a line cut by the release of
``rst_n``, which is always resampled at translation 0 and step 65536, where
the copied chroma has coefficient 0. The coverage run ``cov`` shows both
arms of that branch covered, so the bench reaches the copy and still does
not see the mutant. No run was made for the clock gate mutant.

Fix
---

The case format, the video source and the reference model took two raster
options, ``de_in_blanking`` and ``early_v``, and the ``registers`` case
uses both. Its ``.expect`` file did not change. The mutant now fails there:

.. code-block:: text

   ERROR: 'read 1 4 0x22' read 0021, expected 0020
   BENCH FAIL: 1 errors

The bench still has twelve runs. ``make bench`` took 17.8 s for all of
them, and sign-off's bench check passed all 16 items in 34 s.

Synchronizer and clock gate
---------------------------

A second pass took the synchronizer and clock gate survivors. Its baseline
(``--only mutants --out build/mut`` on ``ea27ba6``) again left four
survivors, numbers 2, 12, 19 and 93 of the draw. Number 19 is the
translation bit that ``make formal`` shows equivalent, which sign-off's own
proof does not decide.

Both remaining mutants move an event by less than one ``clk`` cycle, and
the bench could not see that because the crossing was specified only as a
range. In RTL simulation the crossing has no spread once both clocks are
known. A request raised on ``reg_clk`` edge R is registered on edge R + 2,
and a write is taken on the fourth ``clk`` edge after that. After a
release of ``rst_n`` with a request still high, the done flag rises on the
sixth ``clk`` edge that samples ``rst_n`` high, and ``reg_ack`` on the
third ``reg_clk`` edge after it. ``doc/interface.rst`` now gives both
counts.

The register host checks the ``reg_ack`` edge for every request held
through ``rst_n``. The ``resets`` case has four of them, and in one (``read
3 12 0x2A``) a ``reg_clk`` edge falls between the mutant's done flag and
the design's. The synchronizer mutant fails there:

.. code-block:: text

   ERROR: 'read 3 12 0x2a': reg_ack rose 2 reg_clk edges after the done flag of a request held through rst_n (508107.634 ns), expected 3

For the clock gate, the case format took a ``write_boundary`` command. The
register host waits for the next boundary, which the video source announces
when ``v`` rises (the active copies load 258 ``clk`` edges later), and
raises ``reg_req`` on the one ``reg_clk`` edge from which the write is
taken on that boundary clock. A boundary without such an edge fails the
run. The model places the write on the boundary itself, after the active
copies have loaded, so it no longer accepts either field. The
``registers`` case writes ``CONFIDENCE_MIN`` on the boundary of field 0,
because the host found no fitting ``reg_clk`` edge at the boundary of
field 3, and the edge counts give none at fields 1 and 2 either.
It reads the active copy in the next field and again after the following
boundary. The mutant loads the pending copy on the falling edge of the
write's own clock, so the write takes effect one field early:

.. code-block:: text

   ERROR: 'read 1 4 0x47' read 0046, expected 0040

Both failures were seen on mutated copies of the RTL in the build folder,
which are not kept, with ``scripts/run_bench.sh``.

The repeated check (``--only bench,mutants --out build/mut_check`` on
``139d0df``) passed the bench's 16 items in 35 s and caught both mutants:

.. code-block:: text

   2,all,caught,test=resets,rtl/sync_2ff.sv:11: u_register_port.u_request_sync.meta is never reset
   12,all,caught,test=registers,rtl/clock_gate.sv:9: ... inverted at pin CLK of u_settings.u_pending_confidence_min.u_clock_gate.u_cell
   PASS  mutants      2 of 2 items passed, 984 s

``make bench`` took 19.3 s for the twelve runs, and ``make model-check``
and ``make formal`` passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All mutants
     - Control group
     - Survivors
   * - so4
     - main
     - 86.7% (26 of 30)
     - 95.0% (19 of 20)
     - 5
   * - mut_check (``--only bench,mutants``)
     - ``96cb39c`` on verif
     - 90.0% (27 of 30)
     - 95.0% (19 of 20)
     - 4
   * - mut (``--only mutants``)
     - ``ea27ba6`` on verif2
     - 90.0% (27 of 30)
     - 95.0% (19 of 20)
     - 4
   * - mut_check (``--only bench,mutants``)
     - ``139d0df`` on verif2
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - 2

The coverage run ``cov`` (``--only coverage``) on ``cbce95a`` reached
99.3% of lines and 98.6% of branches, against 99.2% and 98.4% in so4.

Not checked
-----------

The chroma edge-copy mutant (number 93) is still not killed and has no
proof. The drawn change keeps the default arm for the second position past
an odd-width line, so that position copies ``window_c[WINDOW-2]`` instead of
``window_c[WINDOW-3]``. The argument for equivalence needs more than the
resampler's own settings at reset. With free flags, an output line longer
than the written one would read the copied chroma at coefficient 256 even
at translation 0, so a proof must also take in the flag delay, which keeps
the read side's line as long as the written one. No such proof was
attempted, and no run shows this mutant equivalent. The translation bit (number 19) still counts as a
survivor in sign-off, which does not take ``make formal``'s proof. No
survivor was set aside in the configuration.
