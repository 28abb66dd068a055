Second full sign-off run (so2) and the renamed scan buffers (so3)
=================================================================

so2 judged the layout of commit 6dff6a7 (RTL frozen at 102bf53, 40,820
synthesized cells), made by ``make synth`` and ``make flow`` in about four
minutes. Sign-off took about 70 minutes, most of it in the DRC deck.

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  clocks, electrical, sdc, constrained, exceptions, corners
   PASS  drc          3 of 3 items passed      (0 markers, npc.2 merged in the GDS)
   PASS  lvs          12 of 12 items passed
   PASS  bench 16/16, coverage 3/3, mutants 2/2, gatesim 24/24, equiv 6/6
   FAIL  parasitics   6 of 59309 loaded nets have no or partial parasitics: scan_in[0], ...
   ERROR power, ir    the parasitics do not fit the layout (instance scan_in\[0\]_buffer:A not found)
   ERROR rtl          read_slang: yosys exited with -9: no output
   ERROR record       runs/signoff.csv has no row for sinopia_dbc

Against so1 the fixes held: shift-mode hold and removal now pass with the
crossing and reset bounds in every mode, the antenna and slew misses are
gone, and the 32 npc.2 markers are gone.

Diagnosis. The stitching script named the buffer behind each scan input
after its port, ``scan_in[0]_buffer``. The extracted parasitics escape the
brackets, so the power and drop checks could not find the instance and the
parasitics check counted those nets as unannotated. The rtl check's reader
was killed by the kernel while two other sign-off runs shared the 48 GB
machine; it is a lack of memory, not a finding.

Fix. The buffers and their nets take plain names (``scan_in_0_buffer``,
commit 22e5d76), and the grid's feed points at the ends of the met5 and
met4 straps go to sign-off from ``signoff/power_sources.toml``. so3 is that
layout (flow WNS +1.710 ns at ss, hold +0.080 ns at ff), run alone with
``--record``.
