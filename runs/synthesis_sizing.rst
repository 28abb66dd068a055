Synthesis sizing of LUMA_TAPS
=============================

The luma tap count is the block's sizing parameter (6 to 10 allowed). The
first full synthesis of the complete RTL was made at the planned 8 taps and
again at 10, with the yield-approved cell list, at ss_100C_1v60, 8 threads
(``make synth``, the RTL as of commit 24825f9 plus ``LUMA_TAPS`` on the command
line).

=========  =========  ===========  ==========  ============  =====================
LUMA_TAPS  instances  w/o buffers  flip-flops  cell area     synthesis estimate
=========  =========  ===========  ==========  ============  =====================
8          34,234     34,223       7,806       337,511 um2   met, 0.14 ns to spare
10         39,814     39,475       8,118       365,960 um2   met, 0.07 ns to spare
=========  =========  ===========  ==========  ============  =====================

Ten taps come nearest the planned 39,000 instances, so ``LUMA_TAPS`` is 10.
The two extra taps per eye add four 10x10 multipliers and a deeper adder
tree; the latest path at 10 taps is in the chroma filter's product stage,
at 8 in the matcher's SAD sum, both within the synthesis estimate. Cell area
excludes the 2,007,391 um2 of the eight macros.
