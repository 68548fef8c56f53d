Spare cells and the base layout of release 1.2
==============================================

Release 1.2 lays out both levels again from the RTL that holds the counter clear, with spare cells for later
metal-only fixes (see "Spare cells" in :doc:`../doc/floorplan`), the grid's open crossings removed, timing views with
the scan enable's arcs, and a buffer at every logic-driven output of the top. The release's figures come from one
clean ``make signoff SIGNOFF_ARGS=--record THREADS=4`` of commit 5e91dc8 in a fresh clone with an empty build folder
(runs q16 and t45). Runs q15 and t40 to t44 were made on the way in the working tree.

Spares placed
-------------

Counts and areas are those of the floorplan check on each level's placed DEF in run q16 and t45 (``make
check-floorplan``, ``make check-floorplan-top``); the final DEFs hold the same instances.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Partition
     - Area (um2)
     - Top
     - Area (um2)
   * - inv
     - ``INVx2_ASAP7_75t_R``
     - 24
     - 1.4
     - 256
     - 14.9
   * - buf
     - ``BUFx4_ASAP7_75t_R``
     - 12
     - 1.2
     - 128
     - 13.1
   * - nand2
     - ``NAND2x2_ASAP7_75t_R``
     - 18
     - 2.6
     - 128
     - 18.7
   * - nor2
     - ``NOR2x2_ASAP7_75t_R``
     - 18
     - 2.6
     - 128
     - 18.7
   * - aoi21
     - ``AOI21x1_ASAP7_75t_R``
     - 12
     - 1.4
     - 128
     - 14.9
   * - oai21
     - ``OAI21x1_ASAP7_75t_R``
     - 12
     - 1.4
     - 128
     - 14.9
   * - ao22
     - ``AO22x2_ASAP7_75t_R``
     - 12
     - 1.7
     - 128
     - 18.7
   * - xnor2
     - ``XNOR2x2_ASAP7_75t_R``
     - 12
     - 1.9
     - 128
     - 20.5
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 24
     - 8.7
     - 52 (43 on ``clk``, 9 on ``hclk``)
     - 19.0
   * - all spares
     -
     - 144 in 6 groups
     - 23.1
     - 1,204 in 128 groups
     - 153.3
   * - tie cells
     - ``TIELOx1``, ``TIEHIx1``
     - 30 and 6
     -
     - 303 and 128
     -

The partition's spares are 1.07% of its 13,499 placed standard cells, and appear in all four instances; the top's
are 4.75% of its 25,342. At the top, 38 groups carry a ``clk`` flop, 4 an ``hclk`` flop and 5 one of each, and the 81
groups in bins without registers carry gates only. The largest distance from a placed cell to the nearest spare of
any kind is 30.5 um in the partition and 26.2 um at the top, and from a register to the nearest spare flop 30.5 um
and 29.2 um, against the plan's 40 um.

How the layout came to this
---------------------------

The first layouts with spares (q15, t40) closed at both levels, but the top's sign-off failed its electrical check
on ``ahb_hrdata[8]``, whose port buffer repair had rebuilt into the OR gate ahead of it, and the own port-skew check
found the scan ports' registers 32.0 ps apart at SS. The late end was ``spare_g127_flop_0``, a spare flop in the
die's north-east corner that ended a chain: the flops in the empty corners drew the clock tree there. The fixes were
to put spare flops only in bins with registers, to keep spare flops off the chain ends, and to keep a dont_touch
buffer at every logic-driven output of the top. On the way, two routes stopped on an overflow that the router's log
named as stale markers of an earlier route (t41, t42), and the gate now reads the last route's own state; one
stopped at -20.7 ps against the floor of -20 ps at global route and routed to +25.8 ps (t43, t44), which moved the
floor to -30 ps (see "Routing" in :doc:`../doc/flow`). A buffer placed behind a shared tie net on a constant output
drove every constant pin of the block at 508 ps of slew (t44), so tie-driven outputs keep their tie.

::

    spares 1204 in 9 kinds, 153.3 um2, 4.75% of 25342 standard cells
    spares flop: 52 of SDFHx1_ASAP7_75t_R, 19.0 um2, largest gap 29.2 um at u_reset_control.u_ahb_sync.stage1$_DFF_P_
    floorplan check: clean

Before and after
----------------

Release 1.0.1 (runs q14 and t39) had the same partition RTL and the top without the counter clear, no spares, and
the open grid crossings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.2
   * - partition, setup and hold at sign-off (ps)
     - +7.2, +9.0
     - +2.6, +7.9
   * - top, setup and hold at sign-off (ps)
     - +12.8, +9.9
     - +8.8, +10.1
   * - flat, func setup at SS and hold at FF (ps)
     - +13.3, +9.2
     - +7.6, +8.6
   * - partition power on the workload (mW)
     - 15.9
     - 15.9 (clock 1.30)
   * - top power with the partitions (mW)
     - 172.2
     - 172.4 (top's own clock 2.59)
   * - static IR drop, partition and top
     - 0.31%, 1.68%
     - 0.33%, 1.68%
   * - top's port registers, sign-off spread at SS, ``clk`` and ``hclk`` (ps)
     - 12.4, 4.7
     - 11.6, 9.7
   * - port groups across the partitions, own check, worst (ps)
     - 29.0 (scan, SS)
     - 27.8 (ingress, SS)
   * - placed standard cells, partition and top
     - 14,669, 27,185
     - 14,885, 28,902

The partition's worst setup path is now the ingress input ``in_valid`` to its pin register (+2.6 ps), whose budget
counts from the mean clock arrival of the partition's registers; why it lost 4.6 ps was not analysed. The top's power
rose by 0.2 mW and was not broken down by cause. Across the partitions the widest port group is now the ingress
(27.8 ps at SS, 26.7 ps at FF, own check); the scan group, the widest in release 1.0.1 at 29.0 ps, spreads 20.6 ps,
with other end registers in the new layout and no chain ending on a spare flop. The top's worst setup path is the ingress into ``u_quad2``
(+8.8 ps).

Not checked
-----------

No fix was made with the spares, so the plan's budget of 100 ps for one gate has not been measured on a routed fix.
The reach of the ``hclk`` spare flops from the register port's logic is not checked, since the floorplan check counts
the flops as one kind. The sign-off command's DRC deck checked a sample of windows (36 of 70 in the partition, 274 of
1,369 at the top).
