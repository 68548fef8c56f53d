Top grid, fill and port buffers
===============================

Runs t22 to t26 took the top from the first whole sign-off (t20) to a layout that passes IR drop, LVS wells, the
port buffers and both modes' timing. The netlist and the partition are those of t20.

Causes and fixes
----------------

M6 maximum width. The old grid joined its M5 straps straight to the M8 mesh. Each stack left an M6 landing pad
1.6 um tall, the height of the M8 strap, against the 0.64 um that rule M6.W.2 allows. The grid now has straps on M6
(horizontal) and M7 (vertical) as well, and each layer meets the next only. In t22 no window of the central strip,
where the 308 markers of t20 lay, showed an M6 width marker. The via arrays under the straps break only the rules
that stock blocks break too (V5.M6.AUX.2 to V7.M8.AUX.2).

LVS wells. The hold buffer strips beside the banks are partial placement blockages, and the filler placement leaves
them empty. In the channel at x = 261 to 272 um no hold buffer had landed in the strips, so the 5 um of each row
between them held an n-well that reached neither end tap (859 wells). A hook before the fill stage now removes the
blockages. LVS passes from t22 on.

Port buffer. Timing-driven global placement replaced the buffer that port buffering had put on ``out_ready`` with an
inverter pair, and the repair after global routing removed that pair. The repair hook after placement now adds a
buffer wherever an input port meets anything else, and marks every port buffer dont_touch. It added one on
``out_ready`` and one on each of the top's scan inputs 17 to 19.

Hold in shift. In t22 two AHB inputs missed hold in shift mode at FF (-7.7 ps, ``ahb_hwrite`` to
``u_ahb_registers.phase_write``). The shift mode gives every input 5 ps of minimum delay, and the flow had repaired
them to the functional 50 ps only. The flow's constraints now use 5 ps for the data inputs.

IR drop. The analysis loads a macro's whole current at one place of its supply pins. At the block buffer that place
fed one pair of M5 straps, whose three vias to M6 and the M6 straps to the nearest M7 strap made most of the drop;
the partitions' 15.9 mW each went through their own M5 straps to the M6 straps that cross them.

::

   t22  drop/VDD: 4.6924 % (at most 2), 32.8 mV at u_rs_decoder.u_block_buffer.u_regfile.u_macro
        u_quad3 VDD 0.683169 V (2.4%)
   t25  drop/VDD: 1.6837 % (at most 2), 11.8 mV at u_rs_decoder.u_block_buffer.u_regfile.u_macro
        drop/VSS: 1.6514 % (at most 2), 11.6 mV at u_rs_decoder.u_block_buffer.u_regfile.u_macro
        u_quad3 VDD 0.693459 V (0.9%)

.. list-table::
   :header-rows: 1

   * - Run
     - Grid (pitch in um)
     - Overflow
     - WNS at global route
     - Routed WNS, hold
     - IR drop VDD, VSS
   * - t20
     - M5 10.8, stacks to M8 21.6 and M9 21.6
     - none
     - -6.5 ps
     - +32.3 ps, +1.8 ps
     - 5.64%, 4.24% (partitions unloaded)
   * - t22
     - M5 5.4, M6 10.8, M7 21.6, M8 and M9 21.6
     - none
     - -1.9 ps
     - +29.9 ps, -7.7 ps (shift, FF)
     - 4.69%, 4.24%
   * - t23
     - as t22, with the port buffer and hold fixes
     - none
     - not recorded
     - +31.7 ps, +10.4 ps
     - not run
   * - t24
     - M6 5.4 over the whole die, M7 to M9 10.8
     - 1 track over the block buffer
     - -21.7 ps
     - stopped at global route
     - not run
   * - t25
     - M6 10.8 (5.4 over the partitions), M5 1.08 over the block buffer, M7 to M9 10.8
     - none
     - -8.9 ps
     - +35.0 ps, +9.7 ps
     - 1.68%, 1.65%

Routed slack is sign-off's (``--only slack``), worst of both modes and every corner. The router left no DRC marker in
any of these runs.

Flat timing (t26)
-----------------

Both levels timed flat on the layout of t25, with the partition's routed netlist and SPEF in all four places: setup
+39.2 ps (func, SS), hold +9.5 ps (func and shift, FF). Worst slack of each partition port group over the four places,
still before the rebudget:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
   * - ingress
     - +39.9 ps (``u_quad2``)
     - +75.1 ps
     - +30.1 ps
   * - ready
     - +143.0 ps
     - +69.0 ps
     - +69.0 ps
   * - room, peer room, hold
     - +343.4 ps
     - +79.0 ps
     - +79.0 ps
   * - symbols
     - +692.2 ps
     - +43.7 ps
     - +43.7 ps
   * - settings
     - +260.2 ps
     - +87.0 ps
     - +87.0 ps
   * - status
     - +285.8 ps
     - +83.9 ps
     - +83.9 ps
   * - reset
     - +469.9 ps
     - +54.6 ps
     - +55.0 ps

The ready group is timed at ``u_quad0`` only, whose copy of ready drives the port. The 9.5 ps of hold lies inside a
partition.

Own checks on the layout of t25
-------------------------------

The scan shift through the routed top and the partition's routed netlist in its four places passes: 20 chains,
21,831 of 21,831 scan flops on chains, each chain on one clock. The top's own cells are 0% SLVT (26,279 cells after the
clock tree). The port-register skew after the clock tree fails in two groups, which reach all four partitions:

.. list-table::
   :header-rows: 1

   * - Group
     - Spread at SS
     - Spread at FF
   * - ingress, scan (clk)
     - 51.6 ps
     - 44.0 ps
   * - egress
     - 4.1 ps
     - 4.3 ps
   * - ahb
     - 17.1 ps
     - 27.9 ps
   * - scan (hclk)
     - 7.3 ps
     - 21.1 ps

The partitions' pins count at their clock pins' arrival plus the insertion delay of their views: u_quad0 and u_quad1
at 382.7 ps at SS, u_quad2 and u_quad3 at 433.6 and 434.3 ps. Rebuilding the tree with a skew bound of 30 ps (run t27s) gave
the same tree, since the tree builder counts that spread within its bound; that layout was discarded and the bound
left out. The miss stands in ``signoff/pending``.

Not checked here: DRC over the whole die (the whole run t27 samples it), and the partition, which is unchanged.
