Releases
========

A release is named by the commit that carries it and, where they differ, by the commit of its build inputs (RTL,
constraints, flow settings and scripts), from which its layouts and figures come. The repository carries no tags.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Release
     - Commit
     - Build inputs
     - State
   * - 1.0
     - 0fd7aaf
     - ca8e90e
     - ``fec_quad`` SIGNOFF PASS (q11, release run passed); ``gunnel_fec`` SIGNOFF OPEN on the mutants, 25 of 30
       caught against 26 (t36). Not signed off. Record: :doc:`closing_signoff`.
   * - 1.0.1
     - 0e75a6d
     - ba65184
     - ``fec_quad`` SIGNOFF PASS (q14), and ``signoff run --release`` on the same build SIGNOFF PASS; ``gunnel_fec`` SIGNOFF OPEN on the mutants, 25 of 30 caught against 26
       (t39), in a 'tool:' row of ``signoff/pending``. The layouts of both levels are those of release 1.0; the scan
       enable is timed in the shift mode, and the records name releases by commit. Not signed off.
       Records: :doc:`scan_enable_timing`, :doc:`top_mutants_patience`.
   * - 1.1
     - 0e75a6d
     - ba65184
     - the ECO'd top ``gunnel_fec_eco`` (COUNTER_CLEAR) on the routed top of 1.0.1, with the same partition: SIGNOFF
       OPEN on the mutants alone, 25 of 30 caught against 26, the same survivors (e3); frozen, equivalence, faults
       and goals pass. Not signed off. Record: :doc:`eco_counter_clear`.
   * - 1.2
     - 0d214e9
     - 5e91dc8
     - both levels laid out again from the RTL with the counter clear, with spare cells for metal-only fixes, the
       grid's open crossings removed and timing views with the scan enable's arcs. ``fec_quad`` SIGNOFF PASS (q16),
       and ``signoff run --release`` on the same build SIGNOFF PASS; ``gunnel_fec`` SIGNOFF OPEN on the mutants, 25
       of 30 caught against 26 (t45), in a 'tool:' row of ``signoff/pending``. Not signed off. Record:
       :doc:`spare_cells`.
   * - 1.3
     - a05e5ad
     - 3778ea6
     - a metal-only fix on the routed top of 1.2, with the same partition: a word write of a read-only register
       answers ERROR. Seven spare gates and 17 rerouted nets on M2 and M3; no cell added, removed, moved or resized,
       and no layer from V3 up changed (masks M1, V1, M2, V2, M3). ``fec_quad`` SIGNOFF PASS (q17); the top of 1.2
       rebuilt byte for byte (t46); the fix ``gunnel_fec_metal`` SIGNOFF OPEN (m1). Not signed off. Record:
       :doc:`metal_fix`.
   * - 2.0
     - dd31da0
     - c74ad5d
     - both levels laid out again from the RTL with release 1.3's read-only error and every SRAM clock gated by its
       accesses (three gates in each partition, 18 at the top). ``fec_quad`` SIGNOFF PASS at 8.3 mW against 10.0
       (q19), and ``signoff run --release`` on the same build SIGNOFF PASS (29 checks); ``gunnel_fec`` SIGNOFF OPEN on the mutants,
       25 of 30 caught against 26, at 99.6 mW against 110.0 (t49), in a 'tool:' row of ``signoff/pending``. Not
       signed off. Record: :doc:`power_recovery`.
   * - 2.1
     - 9bc0bf4
     - 5fbdb8a
     - both levels laid out again from the RTL with every register group that holds its value behind a clock gate of
       its own (111 gates in each partition and 230 at the top, the memory gates among them), on the floorplans,
       pins, outlines and power grids of release 2.0, with spare groups only within reach of logic. ``fec_quad``
       SIGNOFF PASS at 6.5 mW against 7.5 (q23), and ``signoff run --release`` on the same build SIGNOFF PASS (29
       checks); ``gunnel_fec`` SIGNOFF PASS at 90.7 mW against 95.0 (t56), its mutants 26 of 30 with 26 needed. The
       own checks pass but the top's four-state reset check (finding H15), which stands in ``signoff/pending``, so
       the release is not signed off. Record: :doc:`clock_gating`.
   * - 2.2
     - 204fe59
     - 1b53877
     - the top's RTL mended: a constellation change restarts the channel's bank and MPEG sync, the settings handshake
       after a core reset rests on one flag from the core and opens ``in_ready`` only with the answer, the status
       transfer takes no edge of the reset, and the bank-write check spares symbols that a reset cleared; flat timing
       has a verdict. The partition is release 2.1's layout (q25); the top laid out again with its ingress on M6 and
       M7, a skew bound on its tree and a repair on the routed database. ``fec_quad`` SIGNOFF PASS at 6.5 mW (q25);
       ``gunnel_fec`` SIGNOFF FAIL on the mutants alone, 25 of 30 with 26 needed, at 90.9 mW (t66), listed in
       ``signoff/pending`` after the run. Flat timing misses by 0.8 ps at func SS, and the own port-skew, status
       crossing and four-state reset checks fail, all listed. Not signed off. Record: :doc:`restarts_and_resets`.
   * - 2.3
     - 16f53d2
     - 9f26519
     - the internal core reset outlasts the synchronized ``rst_n`` by 13 ``clk`` cycles, so that no settings or status
       transfer is in flight after a short or repeated pulse; the top laid out again with an ingress margin in its
       repairs and delay stages on its scan chain ends. ``fec_quad`` SIGNOFF PASS at 6.5 mW (q26, release 2.2's
       layout); ``gunnel_fec`` SIGNOFF PASS, mutants 27 of 30, at 90.7 mW (t71). Flat timing, the port groups, the
       status crossing and the four-state reset check pass; the own floorplan check of the top fails on one spare
       group 40.014 um from logic, listed in ``signoff/pending``. Not signed off. Record: :doc:`short_resets`.
   * - 2.4
     - c89cd06
     - 2a055ee
     - release 2.3's RTL and partition layout; the top laid out again with spare groups kept, and registers counted as
       served by a spare flop, within the gap less a 10 um margin, by the floorplan check's rule. ``fec_quad``
       SIGNOFF PASS at 6.5 mW (q27); ``gunnel_fec`` SIGNOFF PASS, mutants 27 of 30, at 90.8 mW (t73). Flat timing and
       every port group pass (ingress 29.4 ps at SS), and the own checks pass, 38 of 38. Signed off. Record:
       :doc:`spare_reach`.
