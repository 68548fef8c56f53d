Metal fix of release 1.3 (run m1)
=================================

Release 1.3 answers a word write of a read-only register with ERROR. It is made in metal alone on the routed top of
release 1.2, with seven spare gates of one group and new wiring on the lowest layers; its plan is :doc:`../doc/metal_fix`.
The figures below come from one clean ``make signoff SIGNOFF_ARGS=--record THREADS=4`` of commit 3778ea6 in a fresh
clone with an empty build folder (79 minutes), which rebuilt the base of release 1.2 (runs q17 and t46, the same
layouts as q16 and t45) and the fix on it (run m1). The stage itself took about 30 s.

Spares used
-----------

The stage took the group nearest the error register's D pin in which every kind that the fix needs is free,
``spare_g84``, whose centre lies 10.5 um from the pin (Manhattan distances). The floorplan check on the fixed top
finds these seven in use and no other, against ``eco/spares_used.txt``; the group's NOR2, buffer and tie cells stay
as they were. The group has no spare flop, since its bin holds no register.

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Net it drives
     - Distance to the load (um)
   * - ``spare_g84_oai21_0``
     - OAI21x1
     - ``eco_channel_upper_n``
     - 10.8
   * - ``spare_g84_xnor2_0``
     - XNOR2x2
     - ``eco_page_match``
     - 10.3
   * - ``spare_g84_inv_1``
     - INVx2
     - ``eco_page_miss``
     - 9.8
   * - ``spare_g84_nand2_0``
     - NAND2x2
     - ``eco_read_only``
     - 10.6
   * - ``spare_g84_aoi21_0``
     - AOI21x1
     - ``eco_write_n``
     - 11.1
   * - ``spare_g84_inv_0``
     - INVx2
     - ``eco_write``
     - 10.2
   * - ``spare_g84_ao22_0``
     - AO22x2
     - ``eco_error``
     - 10.8

Nets and layers changed
-----------------------

Seventeen nets change, as the plan derives, and sign-off's frozen check counts 17 rerouted. Six tapped nets keep
their wire and gain a branch (``net3602``, ``net3601``, ``net3600``, ``net3599`` for ``haddr[9]``, ``[4]``, ``[3]``,
``[2]``, ``net3758`` for ``hready`` and ``_22303_``, the write register's next state). The old data net ``_22302_``
is routed anew from its driver to the AO22's B pins, while its old wire, cut at the driver by removing one VIA12,
carries ``eco_error`` to the D pin. Six more new nets join the spares, and the group's three tie nets lose the
inputs that the fix takes. The router's log of the stage:

::

    metal route: 28900 nets held, 7 kept and extended, 10 routed anew
    metal route: net net3602 added {M2 4 M3 3 V2 3 V1 2} removed {M2 1 M3 1}
    metal route: net net3758 added {M2 4 M3 1 V2 2 V1 1} removed {M2 1}
    metal route: net _22303_ added {M3 2 M2 3 V2 4 V1 1} removed {}
    metal route: net eco_error added {M3 1 M2 2 V2 2 V1 1} removed {M2 1}

The shapes removed from kept nets are segments that the new branch split; the router moved no held net. A text
comparison of the final DEFs of t46 and m1 finds the COMPONENTS, PINS and SPECIALNETS sections identical, and of the
28,910 nets of t46 exactly the ten above differ (six tapped nets, the old data net and the three tie nets), with the
seven ``eco_*`` nets added. ASAP7 has no antenna rules (sign-off's antenna check does not apply), and the stage adds
no cell, so no diode could stand in for routing. Sign-off's
frozen check finds the ports, pins, pin order, outline, clock tree, placement and base layers unchanged, and every
layer from V3 up unchanged, M8 and M9 among them. M1 changes by the lower enclosures of 15 new VIA12s, which every
wire into a cell pin needs. A metal-only revision of this fix therefore needs five masks: M1, V1, M2, V2 and M3.

A first trial (run m0, in the working tree) tapped ``hwrite`` itself. Its wire runs on M5 past the group, and the
router joined the branch to that trunk through a VIA34, an M4 jog and a VIA45, which sign-off's frozen check reported
as changes beyond M3:

::

    fail layer/V3: 1 changes: net3631 (VIA34 new at 74.025 258.828)
    fail layer/M4: 1 changes: net3631 (VIA34 new at 74.025 258.828)
    fail layer/V4: 1 changes: net3631 (VIA45 new at 74.028 258.828)
    fail layer/M5: 1 changes: net3631 (VIA45 new at 74.028 258.828)

The write register's next state equals ``hwrite`` wherever ``hready`` is high and lies on M2 and M3 beside the group,
so the fix taps it instead. Before that, the old net had been cut at the load: the router then cleared its dead wire,
an M4 jog among it, so the stage now hands the old wire to the fix's output and cuts it at the old driver.

.. image:: ../doc/images/gunnel_fec_metal_fix.png

The picture (``make metal-picture``) shows the 17 changed nets by layer (M2 blue, M3 green, M4 yellow, M5 violet,
vias white) over the cells within 12 um of the group, with the seven spares in red. The tapped nets' long wires
above M3 are those of release 1.2.

Timing, power and the spare budget
----------------------------------

Each stage of the fix, measured on the routed fix with its extraction (``make metal-connections``), against the
spare cells' budget of 100 ps at SS:

.. list-table::
   :header-rows: 1

   * - Stage (input)
     - New wire in (um)
     - Wire in (ps)
     - Spare (ps)
     - Wire out (ps)
     - Stage at SS (ps)
     - Stage at FF (ps)
   * - OAI21 (``haddr[4]``)
     - 2.65
     - 12.1
     - 35.0
     - 0.2
     - 47.2
     - 35.4
   * - OAI21 (``haddr[9]``)
     - 3.83
     - 8.6
     - 40.2
     - 0.2
     - 49.0
     - 27.4
   * - XNOR2 (``haddr[9]``)
     - 3.83
     - 8.6
     - 74.2
     - 0.1
     - 82.8
     - 37.0
   * - XNOR2 (``haddr[3]``)
     - 1.04
     - 11.8
     - 73.3
     - 0.1
     - 85.2
     - 42.1
   * - AOI21 (``hready``)
     - 8.03
     - 4.5
     - 38.2
     - 0.1
     - 42.8
     - 21.8
   * - AOI21 (next ``phase_write``)
     - 12.83
     - 0.9
     - 25.9
     - 0.1
     - 26.9
     - 12.5
   * - AO22 (old data input)
     - 8.80
     - 0.6
     - 53.4
     - 0.6
     - 54.5
     - 26.6

The XNOR2 stage is the slowest, at 85.2 ps. The inner stages (inverters, NAND2, the AO22's A pins) take 13 to 47 ps
on wires under 1 um, and the AO22's wire out is 8.41 um of new wire. At the changed load, setup slack at SS is
+986.9 ps and hold slack at SS +177.2 ps, and the check run at FF gives setup +1,237.1 ps and hold +79.0 ps (the
stages at FF take 42.1 ps at most). The whole chain from ``haddr[9]`` to
the D pin stays far inside the ``hclk`` period, since the AHB inputs arrive 1,000 ps into its 2,500 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (t45)
     - Release 1.3 (m1)
   * - sign-off setup, worst over modes and corners
     - +8.8 ps
     - +8.8 ps
   * - sign-off hold, worst over modes and corners
     - +10.1 ps
     - +10.1 ps
   * - flat timing, func SS setup, FF hold
     - +7.6 ps, +8.6 ps
     - +7.6 ps, +8.6 ps
   * - power on the full-load workload
     - 172.4 mW
     - 172.4 mW
   * - static IR drop of the top, both levels
     - 1.68%, 2.01%
     - 1.68%, 2.01%
   * - port-register skew at SS, across the partitions
     - 27.8 ps
     - 27.8 ps
   * - cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted
     - n/a
     - 17

The top's worst paths are those of release 1.2, which the fix does not touch: sign-off hold moved by 0.008 ps, the
power by 0.001 mW and the signal wire by 47 um. At the registers whose inputs the fix changed, a separate timing
session on the final DEFs and extractions of t46 and m1, with the top's constraints, gives:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, t46
     - Setup at SS, m1
     - Hold at FF, t46
     - Hold at FF, m1
   * - ``phase_error`` D (the changed load)
     - +1,072.4 ps
     - +986.9 ps
     - +58.4 ps
     - +79.0 ps
   * - ``phase_write`` D (its next state tapped)
     - +1,088.9 ps
     - +1,062.4 ps
     - +61.9 ps
     - +73.2 ps

The fix costs the error register 85.5 ps of setup and gives it 20.6 ps of hold; the write register's next-state net
carries 12.8 um of new wire and the AOI21's input, which costs it 26.5 ps at SS.

The partition's setup margin between q14 and q16
------------------------------------------------

The partition's worst setup path at sign-off, from ``in_valid`` through ``input34`` (BUFx6f) and ``_21847_``
(AND2x4) to ``u_ingress.pin_valid``, fell from +7.16 ps in q14 (commit ba65184) to +2.65 ps in q16 (release 1.2),
4.5 ps (4.6 ps from the rounded figures). The partition of q14 was built again from its commit, and its timing run
gives +7.2 ps as recorded; q16's figures are those of its sign-off report. Release 1.2's base was not changed.

The data path is the same: the same cells, sizes and Vt within 1.1 um of their places, 39.4 ps against 39.5 ps, and
the same 865 ps input delay. The loss is in the clock. The input budget counts from the mean clock arrival, so the path
launches at the late arrival of the reference register and captures at the early arrival of the pin register, with
no common-path credit. That difference grew from 28.4 to 32.6 ps. The clock tree's trunk was built differently: in
q14 the root buffer drives four second-level buffers that share the ten clock gates, and in q16 it drives a single
buffer, ``clkbuf_leaf_0_clk``, that carries all ten clock gates and three branch buffers (13 pins, 25.4 fF early and
33.2 fF late, 38 to 48 ps of slew). The clock gate's CLK pin capacitance spans 1.31 to 2.01 fF, so 7.9 fF separate the
early and the late load of that net, and the early and late arrivals after it drift 3.6 ps further apart; the rest is
the pin register sitting a little lower against the mean, and 0.4 ps of setup time.

::

    q14  4  11.4885  0.0217  0.0385  0.0757 ^ clkbuf_leaf_1_clk/Y (BUFx12_ASAP7_75t_L)
    q16 13  33.2490  0.0475  0.0399  0.0695 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_L)
    q14  slack +0.0072 ns, launch u_depuncture.step_count[2][5] 184.7 ps, capture pin_valid 156.3 ps
    q16  slack +0.0026 ns, launch u_best.level3_state[0][2] 194.2 ps, capture pin_valid 161.6 ps

Between the two commits the partition gained its spare cells (144, fixed before global placement, 24 flops on
``clk``), its M5 straps moved from an offset of 0.30 to 0.36 um, and its scan chains now start and end on design
registers. The registers and clock gates hardly moved, and the spare flops do not move the mean (179.0 ps against
178.45 ps). Which of the three changes led the tree builder to the single-buffer trunk was not isolated, since that
takes a partition build for each; only the SS corner of the func mode was compared stage by stage.

What failed or went unchecked
-----------------------------

- Run m0 changed V3, M4, V4 and M5 for one branch, as above; it was not kept.
- The fix's sign-off is SIGNOFF OPEN on the mutants alone, as the top of release 1.2 is (25 of 30 against 26, control 19 of 20, the same survivors), in a 'tool:' row of ``signoff/pending``; so ``signoff run --release`` was not run on it.
- No mutant fell in the new decode; the three planted faults of the change stand in for it.
- The stage does not compare the fixed top's timing views with those of release 1.2 beyond the hand-off check.
- The DRC deck samples windows (274 of the top's 1,369, found nothing); the group's window was not determined, since each window's clip carries the die's outline; the router's checker and sign-off's routing check cover the whole layout with the technology LEF's rules and found no marker.
- The spare gap of the floorplan check counts spares in use, so the cells of bin g84 are measured to the spares that
  the fix took; the neighbouring groups lie 30 to 32 um away.
