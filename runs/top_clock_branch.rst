Top clock: a matched branch for the partitions
==============================================

Runs t30 to t35 replace the tree builder's clocking of the partitions with a branch of their own, so that the
ingress and scan port groups, which reach all four partitions, stay within the 30 ps that the port-skew check allows.
Run t25 had spread them by 51.6 ps at SS and 44.0 ps at FF.

Cause
-----

The tree builder put the 16 banks, the block buffer and the four partitions' clock pins on one macro tree. Traced on
the clock tree stage of t25, that tree ran from a root buffer at the clock port on the west edge along a 121 um wire
to a buffer at x = 123 um, and from there 47 um west and 108 um east to the next level:

::

   u_quad0  clkbuf_leaf_0_clk (65.9, 207.6)  197.4 ps  <- clkbuf_2_0__f_clk (76.0, 182.2)  160.3 ps
   u_quad2  clkbuf_leaf_2_clk (302.9, 201.2) 245.1 ps  <- clkbuf_2_2__f_clk (231.5, 182.5) 184.5 ps
            both                                        <- clkbuf_1_0_0_clk (123.5, 181.7) 111.8 ps

So the east pair's pins were reached about 49 ps after the west pair's. A skew bound on the tree builder left this
unchanged (run t27s), since it counts the spread between the partitions' pins inside its bound.

Fix
---

``flow/scripts/top_cts.tcl`` takes the four partition clock pins off the clock net before the tree is built, and
``flow/scripts/top_clock_branch.tcl`` builds their branch afterwards: a leaf buffer beside each pin, a root on the
spine's centre line, one arm buffer for each pair at mirrored places, a trunk buffer at the clock port, and repeaters
every 90 um at most. It then times the placed design at SS and compares the partitions' registers (pin arrival plus
the insertion delay of the view) with the mean arrival of the top's own registers, and inserts delay stages
(``BUFx2_ASAP7_75t_L``, about 21 ps each) ahead of the tree builder's root, or of the partition root, until the
partitions lie within 8 ps of 15 ps after the top's mean.

Runs
----

t30 (first branch, on the partition of q6): the routed top met setup (+23.8 ps) and hold (+9.8 ps) with no DRC
marker. Its flat run read the partition while a rebuild of the partition rewrote it, so it is not recorded.

t31 (partition q9, traceback depth 64, frozen outline): routed setup +11.1 ps, hold +11.0 ps. Flat timing fell to
+0.7 ps at SS, on the ingress into the west partitions. Their registers were now clocked 15 ps after the top's mean,
and the shift mode gave the data inputs 5 ps of earliest arrival, so the flow had put three hold buffers (94 ps) on
the ingress into each of them:

::

   in_soft_q[2] (in)                   1143.8
   input101/Y (BUFx6f_ASAP7_75t_L)    1178.5
   hold6440/Y (BUFx2_ASAP7_75t_R)     1216.2
   hold6441/Y (BUFx2_ASAP7_75t_R)     1245.7
   hold6852/Y (BUFx2_ASAP7_75t_R)     1275.2
   u_quad1/u_ingress.pin_soft_q[2]/D  1373.4   slack 0.7

The data inputs are launched in shift by the same outside registers as in function, and the partition's shift mode
already gave its ingress 50 ps; the top's shift mode now does the same.

t32: global routing overflowed by two tracks over the block buffer, which stands on the spine's centre and leaves
only M6 for wires across it. The root stood at the centre of the four pins, on the block buffer's east side, so the
trunk and the west arm both crossed it. The root now stands against the west edge of any macro on the centre, and
only the east arm crosses.

t33: no overflow, routed setup +24.1 ps, hold +8.0 ps, no DRC marker. This is the layout from which the partition's
budgets were rebudgeted (:doc:`rebudget`).

t34 (partition q10 after the rebudget): global routing overflowed by four tracks in the 1 um gaps between the block
buffer's north and south edges and the banks, at its east end, where horizontal wires of the cells packed against the
block buffer's east edge squeezed west. A low-density strip now runs along that edge, as along every macro's pin
edge, and M2 to M5 keep a fifth of their tracks for pin access instead of a quarter (one track left on t34's
placement).

.. list-table::
   :header-rows: 1

   * - Figure
     - t25
     - t31
     - t33
   * - ``clk`` registers of the top, mean arrival at SS (flat)
     - 347.3 ps
     - 436.5 ps
     - 416.6 ps
   * - partitions' registers, mean arrival at SS (flat)
     - 328.0 to 360.1 ps
     - 442.8 to 451.8 ps
     - 414.6 to 416.8 ps
   * - flat setup at SS, worst
     - +39.2 ps
     - +0.7 ps
     - +25.0 ps
   * - flat hold at FF, worst
     - +9.5 ps
     - +10.5 ps
     - +8.0 ps
   * - port-register skew, ingress and scan groups, SS
     - 51.6 ps
     - 22.7 ps
     - 12.2 ps
   * - port-register skew, ingress and scan groups, FF
     - 44.0 ps
     - 23.3 ps
     - 17.8 ps

The branch costs latency: the partitions' insertion delay of 175 ps at SS sits behind about 300 ps of branch from
the west-edge port, and the top's tree takes seven or eight delay stages to match it, so the clock reaches the
registers about 70 ps later than in t25. The ingress loses setup to the wider on-chip variation of that longer,
unshared path (5% each way on about 400 ps), which flat timing shows beside the gain from balanced partitions.
