Four-state reset check: single_access at the first clock edge
==============================================================

The four-state reset bench was run in the simulator on the RTL, on the
synthesized netlist and on the final netlist (``make reset-x``). On the RTL
the bench's own check passed, but the run failed on the register port's
``single_access`` assertion at the first rising edge of ``clk``:

.. code-block:: text

   ERROR: rtl/register_port.sv:111: [ProcAssertFail] immediate assertion failed
          Time: 6122  Scope: reset_x_tb.dut.u_register_port.single_access
   RESET_X PASS: no unknown control output in 2000 clocks after reset

Cause
-----

The bench declared both resets with an initial value of 0. A declaration's
initial value makes no event, so the ``negedge rst_in_n`` of the reset
synchronizer never fired, and the synchronizer's output ``rst_clk_n`` was
still X at 6.122 ns. The register port's clocked block then took its
``else`` branch on an unknown reset, and the assertion saw X on
``acc_valid`` and ``start``, which counts as a failure. Probes just before
and after that edge:

.. code-block:: text

   before first edge: rst_clk_n=x acc_valid=x start=x request_seen=x request_taken=x
   after first edge: rst_clk_n=0 acc_valid=0 start=0

From the next edge on the port is in reset and the assertion holds. The X
data inputs of the bench (``reg_we``, ``reg_addr``, ``reg_wdata`` and the
video data) play no part, and in silicon an asynchronous reset acts on its
level. This is not an RTL fault, so the RTL was left as it is.

Fix
---

The bench now leaves both resets unknown at the start and drives them to 0
at time 0, ahead of the first clock edge, so the asynchronous resets act
before any register is clocked. The data inputs stay X. ``+skip_reset``
holds the resets high instead, and ``make reset-x`` first checks that such
a run fails.

.. list-table::
   :header-rows: 1

   * - Design
     - Resets initialized low
     - Resets falling from X at time 0
     - ``+skip_reset``
   * - RTL
     - fails on ``single_access`` at 6.122 ns
     - passes, 2,000 clocks checked
     - fails, 191 unknown control outputs
   * - synthesized netlist
     - passes
     - passes
     - fails, 192
   * - final netlist
     - passes
     - passes
     - fails, 192

The netlists carry no assertions, so only the RTL showed the failure. Each
run takes 1 to 3 s on four threads. The check is functional only, since the
netlists run on the kit's cell models without delays.
