RTL proof of the resampler multipliers
======================================

The sign-off RTL check passes 7 of 7 items, but it proves only 25,074 of
its 25,135 compare points. The other 61 rest on 64 random runs of 20,000
cycles. The layout of commit 5d4a0ad was rebuilt (``make synth``, then
``make flow`` with the router on four threads) and the check run alone:

.. code-block:: text

   signoff run signoff/sinopia_dbc.toml --only rtl -D synth=build/synth --out build/rtl_check -j 4

   PASS  rtl          7 of 7 items passed, 857 s
           note: not a full proof: 61 of 25135 compare points rest on 20000 random cycles
           (u_resampler_l.u_chroma.product_high[0][10], u_resampler_l.u_chroma.product_high[0][8], ...)

Its report gives the registers item as "8148 of 8209 registers' next
states proved equal to the RTL".

The points are the next states of product and pair-sum registers in all
four filters of the two resamplers, and not only in the chroma filters as
the so4 record put it:

==================================  ==========================  ======
Filter                              Registers                   Points
==================================  ==========================  ======
``u_resampler_l.u_chroma``          ``product_low``, ``_high``      13
``u_resampler_r.u_chroma``          ``product_low``, ``_high``      19
``u_resampler_l.u_luma``            ``product_low``, ``_high``      16
``u_resampler_r.u_luma``            ``product_low``, ``_high``      10
``u_resampler_r.u_luma``            ``pair_sum``                     3
Total                                                               61
==================================  ==========================  ======

Cause
-----

Every point is a middle bit (7 to 11) of a signed 10 by 6 bit product (a
coefficient times a 5-bit half of a pixel), or a bit of a pair sum.
Synthesis rebuilds these products as adder trees of its own, so the check
finds few internal points to cut them at and solves each bit largely
whole. Its SAT
sweep runs with a fixed limit of 3,000 conflicts a point, as its log
shows, and these bits need more.

A configuration setting cannot raise that limit. A second run with
``patience = 8`` in place of 2 (not committed) ran the sweep with the same
3,000 conflicts and left the same 61 points, in 888 s. The other way would
be a netlist whose multipliers are built like the RTL's, which means a
synthesis change and a new layout. It was not tried, because it changes
the netlist that every other check has passed on.

The equivalence check
---------------------

The project's own equivalence check (``tools/README.rst``) already proved the
whole netlist, with no point left open, but it compared the outputs and
allowed registers to be matched freely. The job now pairs every register
by name, so it makes the same register-by-register claim as the sign-off
check. With that, the 61 registers are proved with the rest. The check now
also runs on the routed netlist, which is the netlist that the sign-off
check judges. It passed there with every register paired (the verdict
line is quoted in ``tools/README.rst``):

.. code-block:: text

   registers paired: 8231 unpaired: [0, 0]

To see that the paired job reaches these bits, a copy of the routed
netlist had the ``xor2`` that drives
``u_resampler_r.u_chroma.product_high[0][9]`` changed into an ``or2``. The check refused the copy and named that
register's data as the point that differs. It gave no answer there rather
than a counterexample, because its search for a trace ran out of time, and
the script counts no answer as a failure.

Figures
-------

==========================================  ==========================  ==========================
Figure                                      Before                      After
==========================================  ==========================  ==========================
sign-off RTL check, points proved           25,074 of 25,135 (857 s)    25,074 of 25,135 (888 s,
                                                                        patience 8, not committed)
equivalence check, claim                    outputs, registers free     every register paired
equivalence check, synthesized netlist      pass, 18 s                  pass, 14 s
equivalence check, stitched placement       not run here                pass, 17 s
equivalence check, routed netlist           pass, 16 s (by hand)        pass, 32 s (from make,
                                                                        netlist written first)
the 61 points                               covered through the         proved register by
                                            outputs only                register
==========================================  ==========================  ==========================

All runs used four threads, on the layout of commit 5d4a0ad.

Left open
---------

The sign-off RTL check still reports the 61 points as resting on random
cycles, and it will do so until either its conflict limit or the
multiplier structure changes. Their proof comes from the project's
equivalence check, not from sign-off. That check holds ``scan_en`` at 0,
compares the SRAMs at their pins and does not look for glitches on the
clocks and resets.
