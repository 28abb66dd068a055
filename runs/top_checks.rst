Trial top: scan description, shift, four-state reset and cell-list audit
=========================================================================

The trial top's own checks (``make top-own-checks``) ran on the top's
routed layout (``build/top/flow/sinopia_trial_top.def``, MD5
``a32087591a0e95209dbd7a82b4e4757b``, netlist MD5
``495efcef217feaf31169ada90c1bdff8``) with the block's routed netlist and
views of release 1.3 (block DEF MD5 ``09f8369f3a34a0704dccb92853a1bf8b``).
The whole target took 11 s. The same targets gave the same results on the
top's stage ``3_3_hold`` (``TOP_CHECK_STAGE=3_3_hold``) and on an earlier
routed layout (DEF MD5 ``63405f4af044d76e3be1ff4d40203426``), where only the
audit's instance counts differed.

Scan description
----------------

``make top-scan-description`` traces each chain of the top's DEF from its
``scan_in`` port. Where a chain enters one of the block's ``scan_in`` pins
it continues through that chain of the block's own description and leaves
at the block's matching ``scan_out`` pin. The block's cells are named with
the instance path (``u_dbc/u_estimator.u_decimator.across_column[7]$_DFF_P_``).
The same script, given no hardened block, still writes the block's
description byte for byte as before.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Cells
   * - 0 to 7
     - ``clk``
     - 1,047 each
     - the block's chains 0 to 7
   * - 8
     - ``reg_clk``
     - 48
     - the block's chain 8
   * - 9
     - ``clk``
     - 96
     - ``u_receiver`` and ``u_formatter``
   * - 10
     - ``reg_clk``
     - 43
     - ``u_host``

No chain inverts. Repair put inverter pairs behind ``scan_in[9]`` and
``scan_in[10]`` (``rebuffer592`` and ``rebuffer593``, ``rebuffer572`` and
``rebuffer573``), and every ``scan_in``
has its port buffer, so the trace does pass the top's own repeaters. The
``scan_en`` and ``scan_mode`` pins of ``u_dbc`` trace back to the top's
ports at even parity, so the top's enable is active high and its test mode
value is 1, as at the block.

Given a copy of the routed DEF with the ``SCD`` pin of chain 10's place 20
left open (``tests/top/open_scan_pin.tcl``), the description fails:

.. code-block:: text

   Error: scan_description.tcl, 246 chain 10 forks or stops at net u_host.wdata_out\[6\]: 0 scan loads

The inversion count was also tried once by hand on stage ``3_3_hold``, with
an inverter put in front of the block's ``scan_in[3]`` pin and another in
front of the ``SCD`` pin of chain 9's place 10. Chain 3 then came out
inverting with all 1,047 cells inverted, and chain 9 inverting with places
10 to 95 inverted. That run is not a make target.

Shift
-----

.. code-block:: text

   SCAN chain 8: length 48, 64 of 64 pattern bits out unchanged
   SCAN chain 9: length 96, 64 of 64 pattern bits out unchanged
   SCAN chain 10: length 43, 64 of 64 pattern bits out unchanged
   SCAN PASS: 11 chains, 1111 shift cycles

.. list-table::
   :header-rows: 1

   * - Netlist (top, with the block's final netlist)
     - Result
   * - final netlist (``make top-scan-sim``)
     - all eleven chains pass
   * - chain 9, ``SCD`` of places 10 and 60 swapped (``make top-scan-fault``)
     - chain 9 fails (first mismatch at shift 97), the other ten pass
   * - chain 10, ``SCD`` of place 20 tied low (``make top-scan-fault``)
     - chain 10 fails (first mismatch at shift 43), the other ten pass

Four-state reset
----------------

The receiver, formatter and host stages have no reset, so their outputs are
known only after a clock edge has loaded them from known inputs. The bench
(``tests/top/reset_x_tb.sv``) keeps the stages' control inputs known from
time 0 (``de`` low, ``h`` and ``v`` high, ``f`` low, ``reg_req`` low) and
the data inputs unknown. We take "no control output unknown after reset" at
the top to mean: once both resets have been held for two rising edges of
``clk`` and two of ``reg_clk``, no control output (``vout_*_de``, ``_h``,
``_v``, ``_f`` and ``reg_ack``) is unknown, through the rest of the reset
and for 2,000 ``clk`` cycles after the release. The first edge loads the
stages, and the second is margin.

.. list-table::
   :header-rows: 1

   * - Run (``make top-reset-x``)
     - Result
   * - RTL
     - pass, 20 clocks checked in reset and 2,000 after
   * - synthesized top with the block's synthesized netlist
     - pass, 20 and 2,000
   * - final top with the block's final netlist
     - pass, 20 and 2,000
   * - RTL with the resets never asserted (``+skip_reset``)
     - fails as it must, 189 unknown in 2,020 clocks
   * - RTL with the check open from time 0 (``STAGE_EDGES=0``)
     - fails as it must, ``reg_ack`` unknown at 12 ns, before the host stage's first ``reg_clk`` edge

Cell-list audit
---------------

.. code-block:: text

   AUDIT PASS: build/top/flow/sinopia_trial_top.v: 954 instances of 19 masters, none listed
   AUDIT PASS: build/top/flow/sinopia_trial_top.def: 113024 instances of 26 masters, none listed

The counts include the block as one instance. Its own cells were audited
with the block. A copy of the top's netlist with its first buffer changed to
``sky130_fd_sc_hd__buf_12`` fails the audit (``make top-audit-fault``).

Not checked
-----------

Shift timing and hold, which the top's sign-off covers in shift mode, and
capture, since no test patterns exist. The shift bench ran in the simulator
only, not also in Verilator. The top's layout was still being changed when
these checks ran, so they must run again on the layout that is signed off.
