Scan chain description and shift simulation on the final netlist
=================================================================

The chain description is traced from the routed DEF (``make
scan-description``) and the shift bench runs on the final netlist with
those lengths (``make scan-sim``).

First traces
------------

At the time the stitching step traced its chains through plain buffers
only. On the routed DEF that trace, and then the description's first
version, stopped:

.. code-block:: text

   scan chain 0 forks or stops at net u_estimator.u_decimator.pixel_count\[2\]
   chain 0 forks or stops at net scan_in[0]: 0 scan loads

Timing repair had put inverter pairs (``rebuffer*``, inv_2 to inv_6) into
the scan paths, and antenna repair a ``bufbuf_8`` behind ``scan_in[0]``.
The description's own trace now follows every kit buffer and inverter
(``buf``, ``bufbuf``, ``clkbuf``, ``inv``, ``bufinv``, ``clkinv``), counts
the inversions up to each ``SCD`` pin and ignores functional output ports
on a flip-flop's ``Q`` net. It still fails on a chain that forks, stops or
ends at another chain's ``scan_out``, on a scan flop in no chain and on an
enable that does not come from ``scan_en``. Given the DEF from before
stitching it fails with ``0 scan loads`` at ``scan_in[0]``.

Shift
-----

.. code-block:: text

   SCAN chain 0: length 1020, 64 of 64 pattern bits out unchanged
   SCAN chain 7: length 1021, 64 of 64 pattern bits out unchanged
   SCAN chain 8: length 48, 64 of 64 pattern bits out unchanged
   SCAN PASS: 9 chains, 1085 shift cycles

Every chain passed, none inverting. The run takes about 2 s in the
simulator, and 7 s through make, most of it in checking that the layout
stages are up to date. As a cross-check the same bench and netlist were
built once in Verilator (``--binary --timing --x-initial unique``, 16
minutes to build on four threads) and run from random start states
(``+verilator+rand+reset+2``, seeds 1 and 2). Both passed in 0.5 s. That
build is too slow for a make target and is not repeated.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - final netlist
     - all nine chains pass
   * - chain 4, ``SCD`` of places 100 and 600 swapped (``make scan-fault``)
     - chain 4 fails (first mismatch at shift 1,022), the other eight pass
   * - chain 8, ``SCD`` of place 20 tied low (``break_chain.py --cut``)
     - chain 8 fails, 40 of 64 bits match
   * - chain 0 described one flop short (``+lengths`` edited)
     - chain 0 fails, 45 of 64 bits match

Not checked here: shift timing and hold, which sign-off covers in shift
mode, and capture, since no test patterns exist for the block.
