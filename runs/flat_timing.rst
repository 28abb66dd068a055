Flat timing of the trial top against the block models
=====================================================

``make flat-timing`` times every boundary pin of ``u_dbc`` in the trial top
twice: flat, with the block's final netlist and parasitics under ``u_dbc``,
and through the block's Liberty model of the same corner. Each mode (func,
shift, capture) and corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) runs in
a session of its own, and a pin fails where the model's setup or hold slack
is more than 10 ps better than the flat one. The 139 pins are the 48
``vin_*`` inputs from ``u_receiver``, the 48 ``vout_*`` outputs to
``u_formatter``, and the 26 register-port inputs and 17 outputs to and from
``u_host``.

The run below is ``make flat-timing`` at commit 1121de3 on the routed top
found in ``build/top/flow``, built by the top's flow scripts before they were
committed. The summary lists the MD5 of every input:

.. code-block:: text

   1c63f8a6c6da08a93e3fd0afd0c9eefc  sinopia_trial_top.v
   2b24ec3a5a7241b667a7762b2608617b  sinopia_trial_top_ss.spef
   missing                           sinopia_trial_top_tt.spef
   66863594be0f15f02351079635e9bbac  sinopia_trial_top_ff.spef
   f86e45692eba40c1acb51eeb0bce8a4e  build/flow/sinopia_dbc.v
   4c2ea2e25569bda237c97ab16068ca39  build/flow/sinopia_dbc_ss.spef
   c969fc6e25ae34e5bc2dd01d0b9ec7e8  build/flow/sinopia_dbc_ff.spef

The block is the layout with DEF MD5 09f8369f3a34a0704dccb92853a1bf8b.

Result
------

At ss and ff no pin fails. Shift and capture give the same slacks on these
paths as func (shift with its 40 ns period on ``clk``), so only func is shown.
The largest difference is the largest of model minus flat over the group's
pins, and a negative one means that the model was pessimistic on every pin.

===========  =====  ============  ==========  ===========  =================
Group        Check  Corner        Flat worst  Model worst  Largest model
                                  (ns)        (ns)         minus flat (ps)
===========  =====  ============  ==========  ===========  =================
vin          setup  ss_100C_1v60  7.184       7.153        -28.0
vin          hold   ss_100C_1v60  1.174       1.174        5.7
vin          hold   ff_n40C_1v95  0.295       0.295        0.6
vout         setup  ss_100C_1v60  8.311       8.311        2.0
vout         hold   ff_n40C_1v95  0.214       0.213        -0.6
reg_inputs   setup  ss_100C_1v60  36.665      36.609       -17.1
reg_inputs   hold   ff_n40C_1v95  0.349       0.349        1.9
reg_outputs  setup  ss_100C_1v60  36.473      36.472       -0.5
reg_outputs  hold   ff_n40C_1v95  0.494       0.494        0.1
===========  =====  ============  ==========  ===========  =================

The typical corner was not timed, because the top's layout has no typical
SPEF yet, and the run fails on it:

.. code-block:: text

   [ERROR STA-1640] cannot read build/top/flow/sinopia_trial_top_tt.spef: No such file or directory (os error 2)
   FAIL build/top/flat_timing/sessions/flat_func_tt_025C_1v80.tsv: no such table
   flat timing: 6 failures

``make test-flat-timing`` passed. Its hand-made tables (a missing path, pin,
stage or clock, an unparsed line, a model 20 ps better) each failed the
comparison, and a copy of the slow model with its clock-to-output arcs cut
by 10% failed on all 48 ``vout_*`` setup checks, by 577 to 688 ps, where the
real model passes them, and on the 17 register-port outputs, by about 260 ps.

Boundary nets in OpenSTA
------------------------

OpenSTA keeps one parasitic network for each flat net. With the block's
SPEF read under ``read_spef -path u_dbc``, it dropped the block's half of
every boundary net, with or without a top SPEF. The ``u_host`` flop driving
``reg_wdata[5]`` on the synthesized top saw 1.8 fF instead of 41.2 fF, and
the hold slack into the block came out 0.60 ns where the model gave 1.20 ns. The router's timer joins
the two halves at the block pin, so the sessions run there (``tools/``).
Since the timer does not report a SPEF that lacks the block's port nets once
the top's is read, each session also looks for every boundary pin in both
SPEF files and stops if one is missing.

Derates of the block's instance
-------------------------------

The top's constraints derate ``u_dbc`` by 5% on cell delays and on checks,
which is meant for the model. In the flat run these instance derates reached
every cell inside the block and outranked the SRAMs' library-cell derates,
so a SAD macro's read took 1.05 instead of 2.50 (0.429 against 1.021 ns), and
they put 5% on the block's register checks, which the block's own
constraints leave out. The register-port inputs then failed setup at ss:

.. code-block:: text

   FAIL func ss_100C_1v60 reg_addr[1] setup: model slack 37.4667 is 16.0 ps better than flat 37.4507

The flat side now sets the block instance's derates again from the block's
constraints (its global derates on cell delays, none on checks) and the SRAM
derates on each of the eight macro instances.

===========================  =============================  ==============================
reg_inputs setup at ss       Top's derates on the block     Block's own derates
===========================  =============================  ==============================
Failing pins                 16 of 26                       0 of 26
Largest model minus flat     +16.0 ps (``reg_addr[1]``)     -17.1 ps (``reg_req``)
===========================  =============================  ==============================

Synthesized top
---------------

Before the routed top existed, the same target ran on the synthesized top
with no top parasitics (``make flat-timing
FLAT_TOP_NETLIST=build/top/synth/sinopia_trial_top.v
FLAT_DIR=build/top/flat_timing/synth``), and the summary says that these
figures are for development only. All three corners ran. It failed 153
checks, all hold: the 48 ``vout_*`` pins at ss by up to 24.7 ps and two
register-port inputs at ss and one at tt by up to 12.7 ps. That top has no
clock tree, and the block's clock pin gets a 0.74 ns edge from the port
driver, beyond the 0.50 ns at which the model's tables end. The routed top
passes these checks.

Not covered
-----------

The typical corner waits for the top's typical SPEF. The block's models are
written in func mode, so shift and capture compare the flat block in those
modes against the func model. The comparison covers the boundary pins only,
and no scan, clock or reset pin.
