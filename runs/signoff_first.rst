First full sign-off run (so1)
=============================

The first layout of the complete RTL (``make synth`` and ``make flow`` at
commit 6e81cab with the flow's working copy of that time, 38,211
synthesized cells) reached GDS in about two minutes of layout and was given
to ``signoff run`` with every check. The run was stopped by the machine
running out of memory while its DRC deck was still running, with other
sign-off runs beside it, so it gave no verdict. Its DRC report was written
and read afterwards.

What passed
-----------

lock, design, size, structure, crossings, equivalence with the synthesized
netlist, grid, corners, placement, routing (no router marker), macros, and
setup in every mode and corner. Gate simulation passed 22 of 24 runs.

What failed, and the fix
------------------------

.. code-block:: text

   FAIL  antenna      2 nets break an antenna rule: vin_l_c[4] on met3 at rebuffer104/A
                      (ratio 4592.34, at most 2773.88), net1715 on met4 at rebuffer7845/A
   FAIL  parasitics   18 of 47508 loaded nets have no or partial parasitics: scan_in[0] ...
   FAIL  electrical   slew/func/ss_100C_1v60: 2614 pins over; port_buffers: reg_rst_n,
                      reg_wdata[12] to [15] meet logic with no buffer
   FAIL  slack        removal/shift/ss_100C_1v60: -0.657 ns, reg_rst_n to u_reset_reg.meta
                      hold/shift/ss_100C_1v60: -3.529 ns, u_register_port.request to
                      u_register_port.u_request_sync.meta
   ERROR power, ir    the parasitics do not fit the layout (instance scan_in\[0\]_buffer:A)
   FAIL  gatesim      synth and final, test=resets: WIDTH read 0x00F5, expected 0
   DRC               32 markers, all npc.2

* The shift-mode hold and removal misses were the register-port crossings
  and the reset ports, which the constraints bounded only outside shift.
  The crossing bound and the asynchronous-reset bound now apply in every
  mode.
* The resets run failed on an RTL fault: a line in progress at the release
  of ``rst_n`` was measured as the width (fixed in d8429b7).
* The antenna, slew and port-buffer misses, the bracketed buffer names that
  the parasitics did not match, and the npc.2 markers (the tie cell beside
  certain cells) went back to the layout flow; see ``layout_closing.rst``.

Not judged in this run: rtl, lvs, clocks, sdc, constrained, exceptions,
goals, faults and record.
