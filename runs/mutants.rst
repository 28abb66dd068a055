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

The coverage run ``cov`` (``--only coverage``) on ``cbce95a`` reached
99.3% of lines and 98.6% of branches, against 99.2% and 98.4% in so4.

Not checked
-----------

The clock gate mutant rests on reading the RTL, with no run, the chroma
edge-copy mutant has no proof, and the synchronizer's comparison was made on
a copy in the build folder that is not kept. No survivor was set aside in
the configuration.
