=======================
Sinopia-DBC interface
=======================

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - video clock, 81.675 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``vin_E_y`` (E is ``l`` or ``r``)
     - in
     - 10
     - ``clk``
     - luma of eye E
   * - ``vin_E_c``
     - in
     - 10
     - ``clk``
     - chroma of eye E, Cb on even and Cr on odd pixels
   * - ``vin_E_de``
     - in
     - 1
     - ``clk``
     - data-enable of eye E
   * - ``vin_E_h``, ``vin_E_v``, ``vin_E_f``
     - in
     - 1
     - ``clk``
     - BT.1120 horizontal blanking, vertical blanking and field flags
   * - ``vout_E_y``, ``vout_E_c``
     - out
     - 10
     - ``clk``
     - resampled luma and chroma, 0x040 and 0x200 outside active pixels
   * - ``vout_E_de``, ``vout_E_h``, ``vout_E_v``, ``vout_E_f``
     - out
     - 1
     - ``clk``
     - the input flags delayed by 192 clocks
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reset of the ``reg_clk`` domain, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - scan chain inputs and outputs

Register handshake
==================

The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
``reg_req`` no earlier than the same ``reg_clk`` edge, and holds all four
until ``reg_ack`` is high. It then lowers ``reg_req`` and waits for
``reg_ack`` to fall before the next request. The block registers ``reg_req``
on every ``reg_clk`` edge and takes address, data and direction into its
holding registers one edge after it first samples ``reg_req`` high, which the
host cannot observe because it holds them. ``reg_ack`` rises at most 7
``reg_clk`` edges after ``reg_req`` is first sampled high, at every period.
A whole transfer, counted from the ``reg_clk`` edge after which ``reg_req``
rises to the first edge that samples ``reg_ack`` low, takes 12 to 13
cycles at 40 ns and 12 to 14 cycles over 25 to 40 ns, since the ``clk``
side's cycles take more ``reg_clk`` cycles at a faster ``reg_clk``.
``reg_req`` must be low on at least one ``reg_clk`` edge between two
requests, and on at least one ``reg_clk`` edge of the power-up reset.
``reg_rdata`` holds the read data while ``reg_ack`` is high (0 for a write)
and keeps it while ``reg_ack`` is low. ``reg_clk`` periods down to 25 ns are
supported.

Counted in edges of the two clocks, the crossing has no spread. When the
host raises ``reg_req`` on ``reg_clk`` edge R, the request flag rises on
edge R + 2. The access is made in the ``clk`` cycle after the third ``clk``
rising edge that follows edge R + 2, so a write is taken on the fourth. The
range above covers every phase of the two clocks. A testbench that knows both
clocks can therefore place a write on a given ``clk`` edge, such as the
boundary clock of a field (``specification.rst``, "Settings and register
port"). The same setup and hold caveat applies as for the reset timing
below.

``rst_n`` must stay low for at least 8 ``clk`` cycles, and ``reg_rst_n``
for at least one ``reg_clk`` period. A shorter ``rst_n`` pulse can reload
the read data while an old done flag is still crossing, so that a read
returns changing data, and can let the ``clk`` side sample the request
before it has seen the acknowledge.

Every request is acknowledged exactly once, whichever domain is reset and
however long the host holds ``reg_req`` after ``reg_ack``. A request whose
``reg_ack`` the host has sampled high is not made or acknowledged again. A
request that was still waiting for ``reg_ack`` when a reset came is made
afresh and acknowledged once after both domains are out of reset, provided
``reg_req`` was low on at least one ``reg_clk`` edge of the power-up reset.

No transfer is started while either domain is in reset. An access made
before ``rst_n`` asserted can still raise ``reg_ack`` on the first three
``reg_clk`` edges after the assertion, because its done flag was already in
the synchronizer. Apart from that, no transfer is acknowledged while either
domain is in reset. The outcomes of a transfer that meets a reset are:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted while a request is pending and ``reg_req`` stays
       high
     - An access made before the reset asserted can still raise ``reg_ack``
       on the first three ``reg_clk`` edges after the assertion. Otherwise
       nothing is acknowledged during the reset. After the release the
       request is executed afresh with the held address and data and
       acknowledged once, at a fixed count of edges given below. A write
       made before the reset is lost with the reset of the settings.
   * - ``rst_n`` asserted while ``reg_ack`` is high, or while its done flag
       is in the synchronizer
     - ``reg_ack`` falls within 4 ``reg_clk`` cycles. The access is not made
       again, however long ``reg_req`` stays high. The next request is served
       normally once ``reg_req`` has been low on an edge.
   * - ``reg_rst_n`` asserted during a transfer
     - ``reg_ack`` falls and stays low while ``reg_rst_n`` is low, and
       ``reg_rdata`` reads 0. A write whose request had already reached the
       ``clk`` side is made in full with the held address and data;
       otherwise it is not made. It is never made in part. A request still
       high when the reset ends is served as a new transfer and acknowledged
       once, unless the host had sampled ``reg_ack`` high for it. Such a
       request is not made again, and the port waits for ``reg_req`` to be
       low on an edge.
   * - first ``reg_clk`` cycle after ``reg_rst_n`` is released, or first
       ``clk`` cycle after ``rst_n`` is released
     - A request raised then is served normally; ``reg_ack`` waits until both
       domains are out of reset.

Each reset reaches the other domain only as the fall of its own handshake
flags through their two-flop synchronizers, so no flip-flop of the running
domain changes asynchronously.

For a request that is still high and not yet acknowledged when ``rst_n`` is
released, the timing after the release is fixed by the edges of the two
clocks. Here the ``clk`` rising edges are numbered from the first one that
samples ``rst_n`` high. The
access is made in the cycle after edge 5, the done flag rises on edge 6,
and ``reg_ack`` rises on the third ``reg_clk`` rising edge after edge 6.
This holds when ``reg_req`` was first sampled high at least two ``reg_clk``
edges before edge 1, so that the registered request is high before the
``clk`` domain leaves reset. The count assumes no ``reg_clk`` edge falls within a
flip-flop's setup and hold window of edge 6. On silicon such an edge may be
resolved either way, so ``reg_ack`` may then rise one ``reg_clk`` edge
later. For example, with edge 6 at 508,107.634 ns in the ``resets`` case,
where ``reg_clk`` rises at 508,107.300 ns, ``reg_ack`` rises at
508,227.300 ns. A first synchronizer stage that is not reset would raise it
one ``reg_clk`` period earlier.

Register map
============

Addresses not listed read 0 and ignore writes. Settings read back their
pending value at their own address and their active value at the address
plus 0x40. Signed values are two's complement.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x5DBC
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - bit 0 ``auto``: 1 lets the loop unit set the translation, 0 applies
       ``MANUAL_TRANSLATION``
   * - 0x02
     - ``MANUAL_TRANSLATION``
     - RW
     - 0
     - signed translation in 1/32 pixel for manual mode
   * - 0x03
     - ``SEARCH_MIN``
     - RW
     - 0xFFE8 (-24)
     - signed search start in decimated pixels, clamped to -47 .. 0
   * - 0x04
     - ``STRIP_BLOCKS``
     - RW
     - 2
     - block columns of each edge strip, clamped to half the block columns
   * - 0x05
     - ``MIN_COUNT``
     - RW
     - 8
     - confident winners a region needs for a percentile
   * - 0x06
     - ``TEXTURE_MIN``
     - RW
     - 512
     - least block texture for a confident winner
   * - 0x07
     - ``CONFIDENCE_MIN``
     - RW
     - 64
     - least margin of the second-best SAD over the best
   * - 0x08
     - ``NEAR_PCT``
     - RW
     - 5
     - near percentile in 1/256 (bits 7:0)
   * - 0x09
     - ``FAR_PCT``
     - RW
     - 250
     - far percentile in 1/256 (bits 7:0)
   * - 0x0A
     - ``BUDGET_NEAR``
     - RW
     - 0xFFD8 (-40)
     - signed nearest allowed disparity, full-resolution pixels
   * - 0x0B
     - ``BUDGET_FAR``
     - RW
     - 60
     - signed farthest allowed disparity, full-resolution pixels
   * - 0x0C
     - ``EDGE_NEAR``
     - RW
     - 0
     - signed nearest allowed disparity in the edge strips
   * - 0x0D
     - ``CUT_THRESHOLD``
     - RW
     - 96
     - cut threshold in 1/256 of the histograms' total (bits 7:0)
   * - 0x20
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky bits, cleared by writing 1: 0 eye mismatch, 1 left underrun, 2
       right underrun, 3 clamp. Live bits: 8 interlaced, 9 last field valid,
       10 last field cut, 11 jump deferred
   * - 0x21
     - ``WIDTH``
     - RO
     - 0
     - active width of the last complete line
   * - 0x22
     - ``HEIGHT``
     - RO
     - 0
     - active lines of the last complete field
   * - 0x23
     - ``TRANSLATION``
     - RO
     - 0
     - signed translation of the left eye in 1/32 pixel, from the next output
       field on
   * - 0x24
     - ``ZOOM``
     - RO
     - 0
     - ``65536 - s``
   * - 0x25
     - ``WINNERS``
     - RO
     - 0
     - confident winners of the last field; 0 for the field in which
       ``rst_n`` is released (from release 1.2; releases 1.0 and 1.1 count
       the winners of that field's lines after the release)
   * - 0x26
     - ``NEAR``
     - RO
     - 0x8000
     - near percentile of the last valid field, full-resolution pixels
   * - 0x27
     - ``FAR``
     - RO
     - 0x8000
     - far percentile of the last valid field
   * - 0x28
     - ``NEAR_LEFT``
     - RO
     - 0x8000
     - near percentile of the left strip, 0x8000 when the strip is not valid
   * - 0x29
     - ``NEAR_RIGHT``
     - RO
     - 0x8000
     - near percentile of the right strip, 0x8000 when not valid
   * - 0x2A
     - ``FIELDS``
     - RO
     - 0
     - field boundaries since reset, modulo 65536
   * - 0x2B
     - ``CUTS``
     - RO
     - 0
     - jumps taken since reset
   * - 0x2C
     - ``TARGET``
     - RO
     - 0
     - signed clamped target translation of the last boundary

The status values of a boundary are written together when the loop unit
finishes, at most 600 clocks after the boundary. A jump taken after two
fields with ``f`` = 0 is withdrawn when the next field starts with ``f`` =
1. ``TRANSLATION``, ``ZOOM`` and ``CUTS`` then return to the values of a
deferral and ``jump deferred`` is set, within 3 clocks of the ``v`` fall at
the pins. ``WIDTH`` and ``HEIGHT`` follow the input. ``NEAR``, ``FAR``, ``NEAR_LEFT`` and ``NEAR_RIGHT`` are
updated only for a valid field. ``TARGET`` is updated when a target is
computed. ``WINNERS`` and the live bits are updated at every boundary.

Raster changes
==============

The raster may change in vertical blanking without a reset or a register
write, and lines may be as narrow as 32 pixels (the specification gives the
blanking that short lines need). With field ``k`` the first field of the new
raster and ``W_k`` its width, the ports and registers show:

.. list-table::
   :header-rows: 1

   * - Item
     - Across the change
   * - ``vout_E_de``, ``h``, ``v``, ``f``
     - the input flags 192 clocks later on every clock, as before
   * - ``vout_E_y``, ``vout_E_c`` of output field ``k``
     - resampled with the translation and step that the old width gave;
       source positions past the end of a narrower line repeat its last
       pixel, and on a wider line every position lies inside it
   * - ``vout_E_y``, ``vout_E_c`` from output field ``k + 1``
     - resampled with values computed for ``W_k``
   * - ``WIDTH``
     - ``W_k`` from the end of the first active line of field ``k``
   * - ``HEIGHT``
     - the new height from the rise of ``v`` after field ``k``
   * - ``TRANSLATION``, ``ZOOM``
     - after the boundary of field ``k``, clamped to ``+-floor(8 W_k / 13)``
       and with the step of ``W_k``; 0 and 0 from the boundary of a field whose
       ``WIDTH`` is below 256
   * - ``STATUS``
     - ``CLAMP`` is not set by the clamp of a held translation; ``jump
       deferred`` is set when the last interlaced field had ``f`` = 1 and a
       cut is found in the first progressive frame; no bit marks the
       change. After progressive frames, ``interlaced`` reads 1 from the
       boundary of the first field with ``f`` = 1. A cut found in a first
       interlaced field with ``f`` = 0 reads as a jump taken until the next
       ``v`` fall, and from there ``jump deferred`` is 1 and ``CUTS`` one
       less. When the strip tag changes, ``last field cut`` stays 0
   * - ``CUTS``, ``TARGET``, ``WINNERS``, ``NEAR`` to ``NEAR_RIGHT``
     - as at any boundary; ``WINNERS`` is 0 for lines under 128 pixels, and
       a valid field under 256 pixels sets ``NEAR_LEFT`` and ``NEAR_RIGHT``
       to 0x8000
