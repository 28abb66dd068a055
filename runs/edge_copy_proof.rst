Proof of the chroma edge-copy survivor
======================================

Sign-off's mutation check leaves one mutant of ``rtl/resampler.sv`` alive
(survivor 94 of run so6): the arm that copies the chroma for the second
position past an odd-width line holds ``window_c[WINDOW-1]`` instead of
taking ``window_c[WINDOW-3]``. No testbench input kills it, because only a
line cut by the release of ``rst_n`` has an odd width, and that line is
resampled with translation 0 and step 65536. This run proves that the
mutant's outputs are the design's under every input that the
specification's rules allow, and shows by three bounded traces that the
proof is not vacuous, that it needs the reset translation rule, and that
the short-line rule's figure of 182 clocks is exact. The harness and its
layers are described in ``doc/verification.rst``, Proofs.

Run
---

``make formal`` at commit ``89eb6fe`` (the RTL of release 1.1, ad6e82c),
six tasks side by side with no other job on the machine, 5 min 49 s
of wall time, 30 min 46 s of CPU time::

    formal-translation_range: passed
    formal-loop_reset_proof: passed
    formal-loop_reset_noreset: passed
    formal-edge_copy_short_lines: passed
    formal-edge_copy_within_0: passed
    ...
    formal-edge_copy_within_9: passed
    formal-edge_copy_write_side: passed
    formal-bounded-exposed: failed as expected on same_chroma_pixel
    formal-edge_copy_read_side: passed
    formal-bounded-short_gap: failed as expected on write_side_ahead
    formal-bounded-reach: failed as expected on arm_not_run
    formal-edge_copy_filter_chroma: passed
    formal-edge_copy_copies: passed
    formal-edge_copy_filter_luma: passed

Every proof task ends the same way in its log, for example ``copies``::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

and every bounded task with the failure it must show, for example
``short_gap``::

    engine_0: Output 6 of miter "model/design_aiger" was asserted in frame 186.
    engine_0: Assert failed in edge_copy: bounded.write_side_ahead
    summary: engine_0 (abc bmc3) returned FAIL
    DONE (FAIL, rc=0)

.. list-table::
   :header-rows: 1

   * - Task
     - Kind
     - Result
     - Wall time (s)
   * - ``raster``
     - k-induction, layer 1
     - pass
     - 209
   * - ``short_lines``
     - k-induction, layer 1, group 1
     - pass
     - 35
   * - ``within_0`` to ``within_9``
     - k-induction, layer 2
     - pass
     - 20 to 36 each
   * - ``write_side``
     - k-induction, layer 3
     - pass
     - 17
   * - ``read_side``
     - k-induction, layer 4
     - pass
     - 26
   * - ``copies``
     - k-induction, layer 5
     - pass
     - 47
   * - ``edge_copy_filter`` ``chroma``, ``luma``
     - k-induction, depth 2
     - pass
     - 22, 347
   * - ``reach``
     - bounded, must fail
     - fails on ``arm_not_run`` at step 182
     - 295
   * - ``exposed``
     - bounded, must fail
     - fails on ``same_chroma_pixel`` at step 189 (start position 18,
       phase 8/16, step 0)
     - 277
   * - ``short_gap``
     - bounded, must fail
     - fails on ``write_side_ahead`` at step 186 (write line 3, read line 1)
     - 295
   * - ``loop_reset`` ``proof``, ``noreset``; ``translation_range``
     - k-induction; must fail; k-induction
     - pass; fails in the base case; pass
     - about 1 each

How it got there
----------------

* An inductive proof on a single copy, with a ghost mark on each chroma
  window entry that a changed arm could alter, did not close: ABC's PDR
  ran without an answer, and the invariants it needed (the read tap's
  count never passing the write side's) were not written.
* The equivalence checker's paired job between the RTL and a netlist of
  the mutant gives no answer (exit 2), since it compares next-state
  functions from any state and takes no reachable condition
  (``tools/README.rst``).
* The miter with layers of invariants closed, first with the resampler's
  own line-count assertion taken as a premise. The premise is now proved
  (``short_lines`` and ``read_side``) from the specification's short-line
  rule, which the harness states for lines of differing length: at least
  182 clocks from a line's last clock to the line after next's first.
* The bounded tasks first ran with the whole raster free; with ABC's
  ``bmc3`` they had not passed step 175 after 15 minutes, and Yices had
  reached step 86 after 30 minutes. On a fixed raster each fails in about
  five minutes, so CI runs them.

What the run does not cover
---------------------------

* The filters run apart from the miter. That the filter proof's rules are
  exactly what layer 5 asserts (the filter's ``shown`` is
  ``active_stage[4]``, its phase the registered chroma phase) is read from
  the code, not proved.
* The reset translation rule comes from ``loop_reset``, which counts from
  the left eye's capture flags; the miter counts from the resampler's own
  flags. The input rules make the two equal; no run ties them.
* Sign-off's mutation check does not know the proof and still counts the
  mutant as a survivor.
