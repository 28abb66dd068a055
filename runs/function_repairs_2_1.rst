=====================================================
Release 2.1: two function repairs and their new layouts
=====================================================

Two defects of the RTL were found at the block's ports: a second acknowledge
of one register request after a reset of either domain, and narrow lines
after a wide field that showed the previous line's last pixel. Both lie in
RTL that the block, the speed grade and the trial top share. Both repairs
add registers and logic, so the block and the grade were laid out again
from synthesis on their floorplans, and the trial top was taken along.

Register port
=============

After ``rst_n`` the ``clk`` side had cleared ``request_taken`` and ``done``,
so a request flag still high at the release (held by the host after its
``reg_ack``, or still falling two ``reg_clk`` edges behind it) started the
access again, and its done flag raised ``reg_ack`` for the host's next
request. After ``reg_rst_n`` the capture took any request still high as a
new one. The repair (44ff163, 7b89ebc) keeps two records of the acknowledge
on the ``reg_clk`` side: an acknowledged flag that rises with ``reg_ack``,
falls one edge after the request flag and gates the ``clk`` side's start,
and a served flag without reset, set when the host first samples a new
``reg_ack`` high and cleared on an edge that samples ``reg_req`` low.

``register_port_reset_tb`` (30 runs at ``reg_clk`` 25 to 40 ns, ``clk``
12.2436 and 10.7744 ns) on release 2.0's port (5cdd652) and after the
repair:

.. list-table::
   :header-rows: 1

   * - Port
     - Result
   * - 5cdd652
     - every run fails, 855 to 1,164 errors: case A 40 of 40 (at 32 to 40 ns),
       case B 28 of 28, case C 25 of 25, about 790 errors in 1,500 random
       resets; ``request 50 (write 0x0093 to 0x08) made again while the host
       holds request 51 (read of 0x00)``, ``request 53 (read of 0x00)
       returned 0x0000, expected 0x5dbc``
   * - 7b89ebc
     - every run passes, for example 80,570 checks, 4,299 transfers and
       4,490 accesses at 25 ns
   * - without the served record
     - fails, 25 of 25 in case C
   * - without the acknowledged flag at the start
     - fails, 40 of 40 in case A and 28 of 28 in case B

The first form set the served flag from ``reg_ack`` itself and failed the
older port bench's eager host, which raises its next request while the last
``reg_ack`` is still high; the flag now takes only a new acknowledge. That
bench's host that raises a second request in ``reg_rst_n`` now lowers
``reg_req`` on one edge first when the first was acknowledged, since
without that edge the port cannot tell a held request from a new one. An
acknowledged term in the capture condition proved redundant (a copy without
it passed every run) and was taken out before any layout.

Resampler
=========

Past the end of a complete line the fetch stage repeats the window's newest
luma and the chroma two entries back, which is the line's last pixel only
once positions ``W - 2`` and ``W - 1`` of the same line are in the window.
A preload whose first position lay at or past ``W - 1`` fetched nothing of
its line. The repair (93687c1) starts such a preload at ``W - 3`` or
``W - 2``, with its first position's parity, and fetches two more entries.
The resampler bench then showed the repair wrong at an odd width (a line
cut by a reset) at 6 and 8 taps, where chroma tap 0 reads window entry 0:
there positions from ``W`` on, not ``W - 1``, are alike by parity. Such a
preload now starts at ``W - 2`` and fetches three more (46fde83).

.. list-table::
   :header-rows: 1

   * - Test
     - 5cdd652
     - 93687c1
     - 46fde83
   * - ``resampler_tb`` narrow lines, 6, 8 and 10 taps, both settings
     - fails everywhere, about 850 errors (``line 119 pixel 0 of 32 (t 548,
       s 64367): y 220 c 867, expected 220 993``)
     - fails at 6 and 8 taps on 33- and 31-pixel lines (``line 191 pixel 0
       of 33 (t 605, s 64246): y 575 c 330, expected 575 331``)
     - passes
   * - ``narrow_after_wide`` at the block, the grade and the trial top
     - ``BENCH FAIL: 2048 errors`` at each level; the left eye's field 1
       shows ``y 20a``, the 1920-pixel field's last pixel
     - passes
     - passes

The edge-copy proof's read side assumed the old preload at every line start
and failed induction on ``preload_first_ghost`` and ``preload_runs`` at both
settings; it now takes the preload's start and length from the design
(af41e33), and all 30 proof tasks pass at both settings, with the three
bounded tasks failing on their own assertions.

Mutant draws
============

``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on 46fde83
(the RTL of the layouts below), ``-j 6``:

.. list-table::
   :header-rows: 1

   * - Level
     - Whole draw (bar 26 of 30)
     - Control draw (bar 14 of 20)
     - Survivors
   * - block
     - 25 of 30
     - 16 of 20
     - 1, 11, 19, 30 as in release 2.0 (11 was 10 there); new 9; control
       93, 96, 99, 103
   * - grade
     - 25 of 30
     - 16 of 20
     - 1, 4, 11, 19, 30, as in release 2.0; control as the block's

Survivor 9 of the block inverts bit 2 of the preload length 12 in the
odd-width branch, so the window takes 9 entries for 13. At the ports only a
line cut by an ``rst_n`` release has an odd width, and the release resets
its translation to 0, so the branch is out of reach of every legal case.
The resampler bench kills it on a 33-pixel line (``make test-survivors``).
Control survivor 93 holds the acknowledged flag's synchronizer at 0, which
is the port without the acknowledged flag that ``make unit-port`` sees fail.
The block's draw is listed in ``signoff/pending``.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - l1, block
     - 46fde83
     - stopped in power recovery: two slew violations (0.54 ns against
       0.50 ns) on one clock net, a ``clkbuf_1`` delay buffer of the tree
       stage's fine balancing behind the winner unit's pass gate driving a
       ``clkinv_8`` 41 um away; recovery could enlarge only the balancing
       pads and the global-route stage's delay buffers
   * - l2, block
     - fc75c2f
     - recovery may enlarge the tree stage's delay buffers (that one became
       ``clkbuf_2``); setup +1.216 ns at ss, hold +0.103 ns at ff, no slew
       or load violation, router 0, overflow at global routing 118 tracks,
       45.37% utilization; DEF 836870f10cd315e69ced6b89d53a5cbc
   * - r1, sign-off of l2
     - af41e33
     - ``make signoff`` from a clean clone stopped after the block's run
       (``SIGNOFF FAIL sinopia_dbc: 26 passed; failed: crossings, clocks;
       open: mutants``): ``slew/func/tt_025C_1v80: 153.91 ps (at most 150),
       u_settings.u_pending_near_pct.q[6]$_DFF_PP0_/CLK; 8 of 8429 pins
       over``, and ``u_register_port.acknowledged (reg_clk) to
       u_register_port.u_acknowledged_sync.meta (clk)`` with no
       ``[[crossing]]`` entry. Every other group passed, DRC and LVS
       included, on a DEF byte for byte l2's.
   * - l3, block
     - f6ce67c
     - the block takes the timing ECO stage that the grade runs; its
       clock-slew rule (0.215 ns at ss) took four balancing pads behind
       gates from ``clkbuf_4`` to ``clkbuf_8``, the one ahead of
       ``u_pending_near_pct`` among them. Setup +1.214 ns, hold +0.103 ns;
       DEF 8e9764eef15732358c76188886b1f3e1. The acknowledged flag is listed
       with the port's synchronized flags. ``signoff run --only
       crossings,clocks,slack,electrical`` passed on it, and on g1
   * - g1, grade
     - fc75c2f
     - setup +1.428 ns at ss, hold +0.077 ns at ff, router 0, timing ECO 3
       cells; DEF df2410d6387342167ec365da1d54116b
   * - t1, trial top
     - fc75c2f
     - setup +3.837 ns at ss, hold +0.013 ns at ff; DEF
       568aedfd4076e979270674b20a09e4a7

Slack here is the flow's own, on its extraction. Synthesis gives 39,564
cells at the block against 38,312 for release 2.0's RTL with the same
script on this machine (release 2.0 recorded 38,304), five registers more:
the netlists differ well beyond the repaired units, mostly in ``nand2_1``
(+1,470) and ``o21ai_0`` (+641) cells, which were not traced to a unit.
