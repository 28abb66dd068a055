Timing views against flat timing of the block
=============================================

``make compare-views`` times the routed netlist flat in OpenSTA with each
corner's SPEF, then the same corner's Liberty model in a wrapper under the
same func constraints, and compares the worst port slack of each group. The
first version took the model to carry the constraints' on-chip variation
and removed the 5% derate before timing it. At ss_100C_1v60 the register
outputs then came out better through the model than flat:

.. code-block:: text

   group        check      flat     model model-flat
   vin          setup     4.539     4.541     0.002
   vin          hold      0.057     0.056    -0.001
   reg_outputs  setup    17.450    17.523     0.073
   FAIL build/views/sinopia_dbc__ss_100C_1v60.lib: reg_outputs setup slack 0.073 ns better than flat
   reg_outputs  hold      1.136     1.166     0.030

Cause
-----

The router's model writer applies the SDC's derates to the setup and hold
arcs but not to the clock tree paths or the clock-to-output arcs. At the
slow corner ``reg_clk`` to ``reg_rdata[13]`` was 2.691 ns in the model. The
flat path was 2.825 ns with the derates and 2.691 ns with them unset in
OpenSTA. The clock tree paths of ``clk`` (4.07 and 4.65 ns) lay within
10 ps of the earliest and latest register arrivals of the flat run without
derates (4.07 and 4.64 ns), far from those with them (3.87 and 4.87 ns).

Fix
---

The comparison keeps the constraints' derate on for the model, as a top
must, and the integration notes ask the top to derate the block's instance
the same way. OpenSTA applies it to the model's delays only, so the input
checks are not derated twice. On the same layout and flat results:

============  =====  =========================  ======================
Group         Check  Model minus flat, no top   Model minus flat, with
                     derate (ns)                top derate (ns)
============  =====  =========================  ======================
vin           setup  0.002                      0.002
vin           hold   -0.001                     -0.001
vout          setup  -0.113                     -0.439
vout          hold   -0.164                     -0.439
reg_outputs   setup  0.073                      -0.062
reg_outputs   hold   0.030                      -0.063
============  =====  =========================  ======================

The outputs now come out worse through the model, because flat timing
removes the variation of the clock tree that the launching register shares
with the budget's reference register inside the block, which a top cannot.
The inputs agree within 2 ps. ``make test-views`` shows the comparison
rejecting a model whose clock-to-output delays were cut by 10%.

Left unchecked: the comparison covers func mode alone and the block alone.
With ideal clocks OpenSTA removes the block's insertion delay from the
model's arcs, so the comparison and any top timing that relies on these
figures use propagated clocks.
