Runs
====

One row for each run that decided something, failed ones included, newest last. WNS and TNS are setup at SS
(0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, hold is at FF, all at the stage reached and with estimated
parasitics before routing. Area is standard-cell area; utilization counts cells, taps and macros over the core.
Each run has a short record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - q1
     - fec_quad
     - synthesis
     - -58.5 (estimate)
     - -3,667
     - n/a
     - n/a
     - n/a
     - 12,840
     - n/a
     - :doc:`quad_first_synthesis`
   * - q2
     - fec_quad
     - global placement
     - +20.6
     - 0
     - n/a
     - none (top 1% at 0.90 of target)
     - n/a
     - 13,000
     - 83.6% of free rows
     - :doc:`quad_macro_halos`
   * - q3
     - fec_quad
     - detailed placement
     - +20.3
     - 0
     - n/a
     - none (top 1% at 0.80)
     - n/a
     - 13,299
     - 57.9%
     - :doc:`quad_macro_halos`
   * - q4
     - fec_quad
     - clock tree
     - +20.2
     - 0
     - -17.5
     - n/a
     - n/a
     - 14,000
     - 59.1%
     - :doc:`quad_clock_tree`
   * - q5
     - fec_quad
     - clock tree
     - +20.2
     - 0
     - +9.7
     - n/a
     - n/a
     - 14,024
     - 59.1%
     - :doc:`quad_clock_tree`
   * - t1
     - gunnel_fec
     - detailed placement
     - -283
     - -6,699
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_placement`
   * - t4
     - gunnel_fec
     - detailed placement
     - -660
     - -934,449
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_placement`
   * - t6a
     - gunnel_fec
     - detailed placement
     - -260
     - -2,155
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_placement`
   * - t9
     - gunnel_fec
     - detailed placement
     - -38.2
     - -117
     - -6.8 (ideal clocks)
     - none (7.1% of tracks, worst gcell 70%)
     - n/a
     - 21,677
     - 61.5%
     - :doc:`top_placement`
   * - qA
     - fec_quad
     - detailed route
     - -1.9 (sign-off)
     - -1.9
     - -11.2
     - none
     - 0
     - 14,613
     - 59.5%
     - :doc:`quad_route`
   * - qB
     - fec_quad
     - detailed route
     - +0.6 (sign-off)
     - 0
     - -17.9 (shift)
     - none
     - 0
     - 14,613
     - 59.9%
     - :doc:`quad_route`
   * - qD
     - fec_quad
     - detailed route
     - +1.3
     - 0
     - -17.5
     - none
     - 0
     - 14,641
     - n/a
     - :doc:`quad_route`
   * - q6
     - fec_quad
     - GDS and abstract
     - +2.8 (sign-off)
     - 0
     - +9.5 (sign-off)
     - none
     - 0
     - 14,613
     - 59.9%
     - :doc:`quad_route`
   * - t10
     - gunnel_fec
     - detailed placement
     - +3.1
     - 0
     - -5.0 (ideal clocks)
     - n/a
     - n/a
     - 25,072
     - 62.1%
     - :doc:`top_placement_make`
   * - t11
     - gunnel_fec
     - clock tree
     - -23.8
     - -671
     - +10.1
     - n/a
     - n/a
     - 26,387
     - 62.2%
     - :doc:`top_route`
   * - t12
     - gunnel_fec
     - global route
     - -8.7
     - n/a
     - n/a
     - 39 tracks
     - n/a
     - n/a
     - n/a
     - :doc:`top_route`
   * - t16
     - gunnel_fec
     - global route
     - -6.5
     - -26.5
     - +11.3
     - none
     - n/a
     - 27,484
     - 62.3%
     - :doc:`top_route`
   * - t17
     - gunnel_fec
     - GDS
     - +32.3
     - 0
     - +9.0
     - none
     - 0
     - 27,484
     - 62.3%
     - :doc:`top_route`
   * - t19
     - both, flat
     - extracted, func and shift
     - +36.7
     - 0
     - +3.6
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_route`
   * - q7
     - fec_quad
     - sign-off, whole
     - +2.8 (sign-off)
     - 0
     - +9.5 (sign-off)
     - none
     - 0
     - 14,602
     - 60.3%
     - :doc:`quad_signoff`
   * - t20
     - gunnel_fec
     - sign-off, whole
     - setup passes
     - 0
     - hold passes
     - none
     - see record
     - 27,484
     - 62.3%
     - :doc:`top_signoff`
   * - t22
     - gunnel_fec
     - GDS
     - +29.9 (sign-off)
     - 0
     - -7.7 (sign-off, shift)
     - none
     - 0
     - 27,845
     - 62.3%
     - :doc:`top_grid`
   * - t23
     - gunnel_fec
     - GDS
     - +31.7 (sign-off)
     - 0
     - +10.4 (sign-off)
     - none
     - 0
     - 27,382
     - 62.3%
     - :doc:`top_grid`
   * - t24
     - gunnel_fec
     - global route
     - -21.7
     - -118.9
     - +11.1
     - 1 track
     - n/a
     - 27,453
     - 62.2%
     - :doc:`top_grid`
   * - t25
     - gunnel_fec
     - GDS
     - +35.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - none
     - 0
     - 27,411
     - 62.2%
     - :doc:`top_grid`
   * - t26
     - both, flat
     - extracted, func and shift
     - +39.2
     - 0
     - +9.5
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_grid`
   * - t27
     - gunnel_fec
     - sign-off, whole
     - +35.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - none
     - 0 beyond stock rules
     - 27,411
     - 62.2%
     - :doc:`top_signoff`
   * - t27s
     - gunnel_fec
     - GDS, from the clock tree with a skew bound of 30 ps; discarded
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - n/a
     - :doc:`top_grid`
   * - q8
     - fec_quad
     - sign-off, whole (PASS)
     - +2.8 (sign-off)
     - 0
     - +9.5 (sign-off)
     - none
     - 0 beyond stock rules
     - 14,602
     - 60.3%
     - :doc:`quad_signoff`
   * - t28
     - gunnel_fec
     - sign-off, levels alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_signoff`
   * - t29
     - gunnel_fec
     - sign-off, whole
     - +35.0 (sign-off)
     - 0
     - +9.7 (sign-off)
     - none
     - 0 beyond stock rules
     - 27,411
     - 62.2%
     - :doc:`top_signoff`
   * - t30
     - gunnel_fec
     - GDS, first partition clock branch, on q6
     - +23.8
     - 0
     - +9.8
     - none
     - 0
     - 27,446 (global route)
     - 62.2% (global route)
     - :doc:`top_clock_branch`
   * - q9
     - fec_quad
     - GDS, traceback depth 64, frozen outline, first budgets
     - +5.7
     - 0
     - +10.5
     - none
     - 0
     - 14,781
     - 60.0%
     - :doc:`traceback_depth`
   * - t31
     - gunnel_fec
     - GDS and flat timing, on q9
     - +11.1 (flat +0.7)
     - 0
     - +11.0 (flat +10.5)
     - none
     - 0
     - 27,471
     - 62.3%
     - :doc:`top_clock_branch`
   * - t32
     - gunnel_fec
     - global route (overflow), shift inputs at 50 ps
     - -17.0
     - -218
     - +10.5
     - 2 tracks
     - n/a
     - n/a
     - n/a
     - :doc:`top_clock_branch`
   * - t33
     - gunnel_fec
     - GDS and flat timing, root west of the block buffer; before the rebudget
     - +24.1 (flat +25.0)
     - 0
     - +8.0 (flat +8.0)
     - none
     - 0
     - 27,367
     - n/a
     - :doc:`rebudget`
   * - q10
     - fec_quad
     - GDS and abstract, budgets after the rebudget
     - +7.7
     - 0
     - +9.2
     - none
     - 0
     - 14,669
     - 59.8%
     - :doc:`rebudget`
   * - t34
     - gunnel_fec
     - global route (overflow), on q10
     - -11.5
     - -122
     - +10.8
     - 4 tracks
     - n/a
     - 27,193
     - n/a
     - :doc:`top_clock_branch`
   * - t35
     - gunnel_fec
     - GDS and flat timing, on q10; after the rebudget
     - +19.0 (flat +13.3)
     - 0
     - +10.1 (flat +9.2)
     - none
     - 0
     - 27,185
     - 62.2%
     - :doc:`rebudget`
   * - q11
     - fec_quad
     - sign-off, whole (PASS), closing run; release run PASS
     - +7.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - none
     - 0 beyond stock rules
     - 14,669
     - 60.4%
     - :doc:`closing_signoff`
   * - t36
     - gunnel_fec
     - sign-off, whole (OPEN: mutants), closing run
     - +12.8 (sign-off; flat +13.3)
     - 0
     - +9.9 (sign-off; flat +9.2)
     - none
     - 0 beyond stock rules
     - 27,185
     - 62.6%
     - :doc:`closing_signoff`
   * - top_mutants_p20
     - gunnel_fec
     - mutants check alone at patience 20 on the t36 build: 25 of 30, same verdicts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,185
     - 62.6%
     - :doc:`top_mutants_patience`
   * - q12
     - fec_quad
     - sign-off, whole (PASS) from a clean make signoff of b9392f9; layout identical to q11; release run PASS
     - +7.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - none
     - 0 beyond stock rules
     - 14,669
     - 60.4%
     - :doc:`scan_enable_timing`
   * - t37
     - gunnel_fec
     - sign-off of the same run, stopped after 24 checks had passed, once run e1 had shown the shift-mode crossings of the reset synchronizers unlisted
     - +12.8 (sign-off)
     - 0
     - +9.9 (sign-off)
     - none
     - n/a
     - 27,185
     - 62.6%
     - :doc:`scan_enable_timing`
   * - e1
     - gunnel_fec_eco
     - ECO stage and whole sign-off (FAIL: mutants, crossings in shift, record), on the released database of q12/t37
     - +11.1 (sign-off; flat +11.6)
     - 0
     - +9.9 (sign-off; flat +9.2)
     - none
     - 0 beyond stock rules
     - 27,796
     - 62.7%
     - :doc:`eco_counter_clear`
   * - q13, t38, e2
     - all three
     - clean make signoff of a59a730, cut off by a machine shutdown while the top's and the ECO's mutants and DRC were running: q13 PASS; t38 and e2 had passed every check up to those two; no report of t38 or e2 was kept
     - +7.2 (q13)
     - 0
     - +9.0 (q13)
     - none
     - 0 beyond stock rules (q13)
     - 14,669, 27,185, 27,796
     - n/a
     - none
   * - q14
     - fec_quad
     - clean make signoff of ba65184 (with --record): SIGNOFF PASS; layout as q11
     - +7.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 14,669
     - 60.4%
     - :doc:`releases`
   * - t39
     - gunnel_fec
     - the same run: SIGNOFF OPEN on the mutants alone (25 of 30, 26 needed); flat func SS +13.3, FF hold +9.2
     - +12.8 (sign-off)
     - 0
     - +9.9 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 27,185
     - 62.6%
     - :doc:`releases`
   * - e3
     - gunnel_fec_eco
     - the same run: ECO stage and sign-off, SIGNOFF OPEN on the mutants alone (25 of 30); flat func SS +11.6, FF hold +9.2
     - +11.1 (sign-off)
     - 0
     - +9.9 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 27,796
     - 62.7%
     - :doc:`eco_counter_clear`
   * - top_views_scan_en
     - gunnel_fec
     - timing checks alone, with the partition's views written again to carry the scan enable's arcs, on the layouts of a2d4f17 (no spares): shift mode times scan_en into each partition (worst setup +4,131.1 ps at SS), function mode unchanged
     - +27.0 (sign-off timing)
     - 0
     - +7.9 (sign-off timing)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`scan_enable_views`
   * - q15
     - fec_quad
     - first layout with spare cells (144) and the grid's M5 offset; SIGNOFF PASS (29 checks); flat func SS +15.6, FF hold +8.6
     - +2.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - none
     - 0 beyond stock rules
     - 14,885
     - 60.3%
     - :doc:`spare_cells`
   * - t40
     - gunnel_fec
     - first top layout with spare cells (1,285, flops in every group); SIGNOFF FAIL: electrical (ahb_hrdata[8] without a port buffer), record; mutants open; own port-skew check 32.0 ps on the scan ports
     - +32.4 (sign-off)
     - 0
     - +10.2 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 29,932
     - 62.5%
     - :doc:`spare_cells`
   * - t41
     - gunnel_fec
     - spare flops kept off the chain ends; stopped at global route: -26.0 ps and an overflow of 1 read from a stale congestion report
     - -26.0 (global route)
     - -374.6
     - +10.6
     - 1 (stale)
     - n/a
     - n/a
     - n/a
     - :doc:`spare_cells`
   * - t42
     - gunnel_fec
     - spare flops only in bins with registers (52); stopped at global route on an overflow of 2, stale markers of an earlier route (GRT-1279)
     - -15.3 (global route)
     - n/a
     - +10.4
     - 2 (stale)
     - n/a
     - n/a
     - n/a
     - :doc:`spare_cells`
   * - t43
     - gunnel_fec
     - port buffers kept at every logic-driven output; stopped at global route, -20.7 ps against the floor of -20 (in_ready from port_open)
     - -20.7 (global route)
     - -150.0
     - +10.7
     - none
     - n/a
     - n/a
     - n/a
     - :doc:`spare_cells`
   * - t44
     - gunnel_fec
     - the same, routed under the floor of -30 ps; routed +25.8, hold +10.3; sign-off electrical failed on a port buffer behind a shared tie net (slew 508 ps)
     - +25.8 (routed report)
     - 0
     - +10.3 (routed report)
     - none
     - 0 (router)
     - n/a
     - n/a
     - :doc:`spare_cells`
   * - q16
     - fec_quad
     - clean make signoff of 5e91dc8 (with --record): SIGNOFF PASS (28 checks), release run PASS (29); layout as q15
     - +2.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 14,885
     - 60.9%
     - :doc:`spare_cells`, :doc:`releases`
   * - t45
     - gunnel_fec
     - the same run: SIGNOFF OPEN on the mutants alone (25 of 30, 26 needed); flat func SS +7.6, FF hold +8.6; own checks 22 pass
     - +8.8 (sign-off)
     - 0
     - +10.1 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 28,902
     - 62.8%
     - :doc:`spare_cells`, :doc:`releases`
   * - m0
     - gunnel_fec_metal
     - first trial of the metal-only stage in the working tree, tapping ``hwrite``: frozen found V3, M4, V4 and M5 changed for one branch; the fix taps the write register's next state instead
     - n/a
     - n/a
     - n/a
     - none
     - 0 (router)
     - 28,902
     - 62.8%
     - :doc:`metal_fix`
   * - q17
     - fec_quad
     - clean make signoff of 3778ea6 (with --record): SIGNOFF PASS (28 checks), release run PASS (29); layout byte for byte that of q16
     - +2.6 (sign-off)
     - 0
     - +7.9 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 14,885
     - 60.9%
     - :doc:`metal_fix`, :doc:`releases`
   * - t46
     - gunnel_fec
     - the same run: the top of release 1.2 rebuilt byte for byte as the fix's start; SIGNOFF OPEN on the mutants alone (25 of 30, 26 needed)
     - +8.8 (sign-off)
     - 0
     - +10.1 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 28,902
     - 62.8%
     - :doc:`metal_fix`, :doc:`releases`
   * - m1
     - gunnel_fec_metal
     - the same run: the metal-only fix of release 1.3; SIGNOFF OPEN on the mutants alone (25 of 30, 26 needed); frozen and goals pass (0 cells added, removed, moved, resized; 17 nets rerouted; V3 and up unchanged); flat func SS +7.6, FF hold +8.6; own checks 32 pass
     - +8.8 (sign-off)
     - 0
     - +10.1 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 28,902
     - 62.8%
     - :doc:`metal_fix`, :doc:`releases`
   * - q18
     - fec_quad
     - working tree, RTL of release 2.0 with the SRAM clock gates, memory gates placed by query: SIGNOFF PASS at 8.3 mW (15.9 in q17); an earlier layout without the scan output buffers had failed sign-off's port buffer item on three scan outputs
     - +9.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 14,597
     - 60.0%
     - :doc:`power_recovery`
   * - t47
     - gunnel_fec
     - working tree, the top with its 18 memory gates on q18: every sign-off check but record passes, mutants open as before, 99.6 mW; the floorplan check fails on a ``hclk`` register 59.3 um from the nearest ``hclk`` spare flop
     - +34.9 (sign-off)
     - 0
     - +9.9 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 29,865
     - 62.4%
     - :doc:`power_recovery`
   * - t48
     - gunnel_fec
     - working tree, spare flops by neighbouring bins: floorplan check clean (gaps 27.0 and 28.1 um); the port-register skew check fails, the ``clk`` scan chain ends 36.1 ps apart at SS
     - +27.4 (routed, extracted)
     - 0
     - +10.0 (routed)
     - none
     - 0 (router)
     - 29,885
     - 62.4%
     - :doc:`power_recovery`
   * - q19
     - fec_quad
     - clean make signoff of c74ad5d (with --record): SIGNOFF PASS (28 checks), release run PASS (29); layout as q18
     - +9.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 14,597
     - 60.0%
     - :doc:`power_recovery`, :doc:`releases`
   * - t49
     - gunnel_fec
     - the same run, scan chain ends chosen after the tree: SIGNOFF OPEN on the mutants alone (25 of 30, 26 needed), 99.6 mW; flat func SS +19.4, FF hold +9.4; own checks 24 pass
     - +29.7 (sign-off)
     - 0
     - +9.7 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 29,955
     - 62.4%
     - :doc:`power_recovery`, :doc:`releases`
   * - q20
     - fec_quad
     - working tree, the first RTL of release 2.1 with the register groups behind clock gates: 6.57 mW; sign-off fails the RTL check (17 per-entry arrays taken for memories with one write port per clock) and the ingress budget by 0.3 ps; mutants 25 of 30
     - -0.3 (sign-off)
     - not kept
     - not kept
     - none
     - not kept
     - not kept
     - not kept
     - :doc:`clock_gating`
   * - t50
     - gunnel_fec
     - working tree, the top of release 2.1 on q20: flat timing leaves the partition's ingress +17.1 ps where the partition alone misses it by 0.3 ps, so the ingress budget moves from 865 to 855 ps
     - not kept
     - not kept
     - not kept
     - none
     - not kept
     - not kept
     - not kept
     - :doc:`clock_gating`
   * - q21
     - fec_quad
     - working tree, gated arrays packed and the ingress budget at 855 ps: every sign-off check passes but the record (run without --record), 6.53 mW, mutants 27 of 30
     - +4.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - none
     - 0 beyond stock rules
     - 13,174
     - 58.1%
     - :doc:`clock_gating`
   * - t51
     - gunnel_fec
     - working tree, the top on q21: the floorplan check fails on an ``hclk`` register 48.9 um from the nearest ``hclk`` spare flop, the partitions land 45.3 ps after ``port_open`` in the ingress group, and the four-state reset check fails (finding H15)
     - not kept
     - not kept
     - not kept
     - none
     - not kept
     - not kept
     - not kept
     - :doc:`clock_gating`
   * - t52
     - gunnel_fec
     - working tree, spare flops within two bins and the partitions placed against the top's free registers: the floorplan check still fails, a spare group out of reach after the placement repair and an ``hclk`` gap of 47.1 um
     - not kept
     - not kept
     - not kept
     - none
     - not kept
     - not kept
     - not kept
     - :doc:`clock_gating`
   * - t53
     - gunnel_fec
     - working tree, groups removed after the repair and ``hclk`` registers beyond the gap given a spare flop: the port-register skew check fails, the top's scan port group spreading 36.1 ps at FF
     - not kept
     - not kept
     - not kept
     - none
     - not kept
     - not kept
     - not kept
     - :doc:`clock_gating`
   * - t54
     - gunnel_fec
     - working tree, scan chain ends among the free registers: the port-register skew check with placement estimates gives 31.7 ps at FF, and 11.1 ps with extracted parasitics, which the check now uses
     - +8.9 (routed, extracted)
     - 0
     - +10.4 (routed)
     - none
     - 0 (router)
     - not kept
     - not kept
     - :doc:`clock_gating`
   * - q22
     - fec_quad
     - working tree, the build inputs of release 2.1 rebuilt after a restart of the machine: every sign-off check passes but the record (run without --record), 6.53 mW, mutants 27 of 30 and 19 of 20; final DEF and netlist equal to q23's
     - +4.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 13,174
     - 58.6%
     - :doc:`clock_gating`
   * - t55
     - gunnel_fec
     - the same working tree: every sign-off check passes but the record and the levels check (the partition's report lacked its record), 90.7 mW; the top's mutants pass with version 1.6d of the command (26 of 30, 19 of 20), so the mutants' 'tool:' row is removed; own checks all pass but the four-state reset check (finding H15)
     - +6.2 (sign-off)
     - 0
     - +10.4 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 29,881
     - 62.8%
     - :doc:`clock_gating`
   * - q23
     - fec_quad
     - clean make signoff of 5fbdb8a (with --record): SIGNOFF PASS (28 checks), 6.53 mW; release run SIGNOFF PASS (29); layout as q22
     - +4.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 13,174
     - 58.6%
     - :doc:`clock_gating`, :doc:`releases`
   * - t56
     - gunnel_fec
     - the same run: SIGNOFF PASS (30 checks), mutants 26 of 30 and 19 of 20, 90.7 mW; flat func SS +17.6, FF hold +8.9; own checks 17 of 18 pass, the four-state reset check failing (finding H15); every bad input fails
     - +6.2 (sign-off)
     - 0
     - +10.4 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 29,881
     - 62.8%
     - :doc:`clock_gating`, :doc:`releases`
   * - q24
     - fec_quad
     - working tree of release 2.2 (RTL of the top only changed): final DEF and netlist equal to q23's, byte for byte
     - +4.2 (q23, sign-off)
     - 0
     - +6.3 (q23, sign-off)
     - none
     - not run
     - 13,174
     - 58.6%
     - :doc:`restarts_and_resets`
   * - t57
     - gunnel_fec
     - working tree, the RTL of release 2.2 on the flow of 2.1: stopped at the global-route floor, the ingress into the east partitions 61.7 ps short, the registers' mean arrival 38 ps later than in t56
     - -61.7 (global route)
     - not kept
     - +10.4 (global route)
     - none
     - not run
     - not kept
     - not kept
     - :doc:`restarts_and_resets`
   * - t58
     - gunnel_fec
     - the partitions' branch balanced on a trial global route: no gain, taken back
     - -56.4 (global route)
     - not kept
     - +10.2 (global route)
     - none
     - not run
     - not kept
     - not kept
     - :doc:`restarts_and_resets`
   * - t59
     - gunnel_fec
     - the top's tree bounded to 20 ps of skew; routed with the floor lifted: sign-off setup -7.0 ps at three ingress endpoints, hold +7.9; the own port-skew check fails on the scan group (34.0 ps)
     - -7.0 (routed, extracted)
     - not kept
     - +8.7 (routed)
     - none
     - 0 (router)
     - not kept
     - not kept
     - :doc:`restarts_and_resets`
   * - t60
     - gunnel_fec
     - the partitions 25 ps later by a lag and a drive trim: the repairs sized the ingress repeaters down, taken back
     - -33.0 (global route)
     - not kept
     - +10.8 (global route)
     - none
     - not run
     - not kept
     - not kept
     - :doc:`restarts_and_resets`
   * - t61
     - gunnel_fec
     - t59 with the repair on the routed database
     - -3.9 (routed, extracted)
     - not kept
     - +8.7 (routed)
     - none
     - 0 (router)
     - not kept
     - not kept
     - :doc:`restarts_and_resets`
   * - t62
     - gunnel_fec
     - ingress nets on M6 and M7: sign-off setup +9.4 ps; the own port-skew check fails on the ingress group (30.9 ps) and the scan group (37.3 ps)
     - +15.2 (routed, extracted)
     - 0
     - +11.5 (routed)
     - none
     - 0 (router)
     - not kept
     - not kept
     - :doc:`restarts_and_resets`
   * - t63
     - gunnel_fec
     - a lag of 8 ps and no scan end in the SRAM wrappers: one more delay stage, stopped at the global-route floor, taken back
     - -50.8 (global route)
     - not kept
     - +11.1 (global route)
     - none
     - not run
     - not kept
     - not kept
     - :doc:`restarts_and_resets`
   * - t64
     - gunnel_fec
     - a lag of 10 ps with a trim by drive strength: the tree stage stopped, 7.3 ps off the target, taken back
     - not kept
     - not kept
     - not kept
     - n/a
     - not run
     - not kept
     - not kept
     - :doc:`restarts_and_resets`
   * - t65
     - gunnel_fec
     - t62 with no scan end in the SRAM wrappers: sign-off setup +9.2 ps, hold +10.4; the own port-skew check fails on the scan group alone (35.0 ps); final DEF and netlist equal to the clean run's
     - +7.3 (routed, extracted)
     - 0
     - +10.9 (routed)
     - none
     - 0 (router)
     - 30,651
     - 62.5%
     - :doc:`restarts_and_resets`
   * - q25
     - fec_quad
     - clean make signoff of 1b53877 (with --record): SIGNOFF PASS (28 checks), 6.53 mW, mutants 27 of 30 and 19 of 20; final DEF and netlist equal to q23's
     - +4.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 13,174
     - 58.6%
     - :doc:`restarts_and_resets`, :doc:`releases`
   * - t66
     - gunnel_fec
     - the same run: SIGNOFF FAIL on the mutants alone (29 checks pass), 25 of 30 and 19 of 20, 90.87 mW; flat func SS setup -0.8, FF hold +8.9; final DEF and netlist equal to t65's
     - +9.2 (sign-off)
     - 0
     - +10.4 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 30,651
     - 62.5%
     - :doc:`restarts_and_resets`, :doc:`releases`
   * - t67
     - gunnel_fec
     - the longer core reset on release 2.2's flow: sign-off setup -6.1 ps on the ingress into ``u_quad2``, hold +8.7; flat func SS +3.5, FF hold +8.6; port groups 13.8 (ingress) and 18.9 ps (scan) at SS
     - +3.2 (routed, extracted)
     - 0
     - +8.7 (routed)
     - none
     - 0 (router)
     - 28,918
     - 62.4%
     - :doc:`short_resets`
   * - t68
     - gunnel_fec
     - ingress margin 6 ps in the repairs, scan end delay stages at a tolerance of 10 ps: sign-off +6.3 / +8.4 ps; flat func SS +7.1; ingress 25.7, scan 29.7 ps
     - +15.2 (routed, extracted)
     - 0
     - +8.6 (routed)
     - none
     - 0 (router)
     - 28,933
     - 62.4%
     - :doc:`short_resets`
   * - t69
     - gunnel_fec
     - scan end tolerance 5 ps, kept: sign-off +5.6 / +8.7 ps; flat +6.8 / +8.9; ingress 24.5, scan 13.7 ps; the sign-off command's 18 layout checks pass
     - +15.9 (routed, extracted)
     - 0
     - +8.9 (routed)
     - none
     - 0 (router)
     - 28,841
     - 62.4%
     - :doc:`short_resets`
   * - t70
     - gunnel_fec
     - ingress margin 10 ps: sign-off +4.6 / +8.9 ps; flat +6.4 / +8.8; ingress 26.0, scan 12.2 ps; not kept
     - +14.0 (routed, extracted)
     - 0
     - +8.8 (routed)
     - none
     - 0 (router)
     - 28,870
     - 62.4%
     - :doc:`short_resets`
   * - q26
     - fec_quad
     - clean make signoff of 9f26519 (with --record): SIGNOFF PASS (28 checks), 6.53 mW; final DEF equal to q25's
     - +4.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 13,174
     - 58.6%
     - :doc:`short_resets`, :doc:`releases`
   * - t71
     - gunnel_fec
     - the same run: SIGNOFF PASS (30 checks), mutants 27 of 30 and 19 of 20, 90.65 mW; flat func SS +6.8, FF hold +8.9; final DEF equal to t69's; the own floorplan check fails at placement and at the end on spare_g34, 40.014 um from logic
     - +5.6 (sign-off)
     - 0
     - +8.7 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 28,841
     - 62.4%
     - :doc:`short_resets`, :doc:`releases`
   * - t72
     - gunnel_fec
     - spare groups kept and registers served within the gap less a 10 um margin, by the floorplan check's rule: 102 groups, floorplan check passes placed and final (farthest group 29.6 um placed, 26.7 um final); sign-off +6.8 / +7.4 ps; flat +5.2 / +8.9; ingress 29.4, scan 21.1 ps at SS
     - +14.6 (routed, extracted)
     - 0
     - +10.1 (routed)
     - none
     - 0 (router)
     - 29,542
     - 62.4%
     - :doc:`spare_reach`
   * - q27
     - fec_quad
     - clean make signoff of 2a055ee (with --record): SIGNOFF PASS (28 checks), 6.53 mW, mutants 27 of 30 and 19 of 20; final DEF equal to q26's
     - +4.2 (sign-off)
     - 0
     - +6.3 (sign-off)
     - none
     - 0 beyond stock rules, 36 of 70 windows
     - 13,174
     - 58.6%
     - :doc:`spare_reach`, :doc:`releases`
   * - t73
     - gunnel_fec
     - the same run: SIGNOFF PASS (30 checks), mutants 27 of 30 and 19 of 20, 90.83 mW; flat func SS +5.2, FF hold +8.9; own checks 38 of 38, the floorplan check among them; final DEF and netlist equal to t72's
     - +6.8 (sign-off)
     - 0
     - +7.4 (sign-off)
     - none
     - 0 beyond stock rules, 274 of 1,369 windows
     - 29,542
     - 62.4%
     - :doc:`spare_reach`, :doc:`releases`
