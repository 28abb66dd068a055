Spare cells (runs sp1 and sp2)
==============================

Release 1.0 carried no spare cells, so any fix after the base layers would
have needed a new mask set. The islands, their mix and their spacing are
derived in ``doc/specification.rst`` (Spare cells). This record covers how
they went into the layout and what the checks made of them.

First insertion (sp1)
---------------------

The first stage put 121 islands on the staggered grid, beside the SRAMs and
where a row point was out of reach, aimed 20 um inside the 180 um reach,
and left legalization to detailed placement. The layout was routed at
commit f4e85e1, and sign-off ran every check that a spare could upset on it
(``signoff run ... --only structure,equiv,crossings,placement,routing,
antenna,lvs,slack,clocks,electrical,constrained,power,ir,gatesim``, run
``so_sp1``). All 14 passed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 882 s
   PASS  lvs          12 of 12 items passed, 1829 s
   figures: ... power_mw=123.16 period_ns=12.244 setup_slack_ns=2.1806 hold_slack_ns=0.07316

The tied, unloaded spares are not flagged as constant outputs or unread
inputs by ``structure``, and ``equiv`` matched the final netlist to the
synthesized one with the spare flip-flops in it. DRC was not part of that
run. The floorplan check failed once on the new layout, because it counted
the 242 spare flip-flops as flops without scan. It now counts them apart.

The spare check (``make spare-check``) then failed the routed layout on
reach: seven kinds were more than 180 um from some row point, the worst
``mux2_2`` at 185.4 um. On the stage's own output it had passed at 177.2 um.
Detailed placement had moved the cells of islands in narrow rows, such as
the 40 um rows between the north SRAMs, by up to 50 um.

Fix (sp2)
---------

The stage now legalizes the islands itself, measures the reach from where
their cells landed (the distance to an island's centre plus the spread of
its cells), adds islands where a row point is out of reach, legalizes
again, and fixes the spares, so later legalization cannot move them. The
grid step was set 5 um inside the 150 um pitch, because points just beyond
the pitch had made the filling line up 65 islands along them.

.. list-table::
   :header-rows: 1

   * - Figure
     - sp1 (f4e85e1)
     - sp2 (0c56420)
   * - Islands (grid, beside SRAMs, added)
     - 121 (77, 8, 36)
     - 148 (102, 8, 38)
   * - Spare cells and tie cells
     - 1,573 and 121
     - 1,924 and 148
   * - Farthest row point from a spare of its kind (``make spare-check``)
     - 185.4 um (``mux2_2``), failed
     - 174.2 um (``a21oi_2``), passed
   * - Share of the standard-cell area before the tree
     - 3.55%
     - 4.34%

The check was seen to fail on eight faulty copies of the routed layout
(``make test-spare-check``): an island removed, a spare input on a logic
net, one left floating, one kind short in an island, a spare clock on a
clock net, a spare reset tied low, a spare output with a load, and every
spare removed. Each failed on its own line.

Not checked
-----------

The spare check's scan line was seen to fail only on a hand-edited layout,
since the mix has no scan flip-flop. No metal-only fix has been made with
the spares, so the procedure in ``doc/integration.rst`` has not been run.
