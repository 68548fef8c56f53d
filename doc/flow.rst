Implementation flow
===================

The partition ``fec_quad`` is synthesized, then laid out by the stages of OpenROAD-flow-scripts with the project's own
hooks in ``flow/scripts`` and settings in ``flow/fec_quad/config.mk``. The top ``gunnel_fec`` is synthesized with the
partition as a black box. Constraints lie in ``constraints/``, one set per level and mode. Which tool runs each step is
listed in ``tools/README.rst``. All outputs go to ``build/``, which is never committed.

Stages
------

Each stage is a make target. A stage reads hashes of its input files, so it is rebuilt when the content of an input
changes and not when a file is only touched, and the stages after it follow.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Inputs
     - Outputs in ``build/fec_quad``
   * - ``synth-quad``
     - synthesis at the slow corner, registers kept by name and polarity, instantiated clock gates kept
     - RTL of ``designs/fec_quad.json``, ``constraints/fec_quad.sdc``
     - ``synth/fec_quad.v``, ``synth/stages``, ``synth/cells.rpt``
   * - ``floorplan-quad``
     - outline, pins, scan flop swap, SRAM column, keep-outs, rows and taps, power grid
     - netlist, flow settings and hooks
     - ``floorplan.odb``, ``floorplan.def``
   * - ``global-place-quad``
     - timing-driven global placement at both corners, scan stitching, memory clock gates beside their pins, flow check
     - floorplan
     - ``global_place.odb``, ``global_place.def``
   * - ``place-quad``
     - repair of slew and load, detailed placement, timing report
     - global placement
     - ``placed.odb``, ``placed.def``, ``placed.rpt``
   * - ``cts-quad``
     - clock tree, memory clock gates on the register tree, constraints read again, setup and hold repair
     - placement
     - ``cts.odb``, ``cts.def``, ``cts.rpt``
   * - ``route-quad``
     - global routing with repair at both corners, then detailed routing and filler cells
     - clock tree
     - ``global_route.odb``, ``global_route.def``, ``global_route.rpt``, ``routed.odb``, ``routed.def``,
       ``routed.rpt``
   * - ``final-quad``
     - final database, DEF and netlist, GDS merged with the cells' layouts
     - routing
     - ``final/fec_quad.odb``, ``.def``, ``.v``, ``.gds``
   * - ``abstract-quad``
     - LEF and one timing view a corner for the top
     - final database
     - ``abstract/fec_quad.lef``, ``fec_quad_slow.lib``, ``fec_quad_typical.lib``, ``fec_quad_fast.lib``
   * - ``synth-top``
     - synthesis of the top, partition as a black box
     - RTL of ``designs/gunnel_fec.json``, ``constraints/gunnel_fec.sdc``
     - ``build/gunnel_fec/synth/gunnel_fec.v``

The flow check after global placement stops the flow on an unconstrained endpoint, a constraint that matches no
object, a macro that is not fixed, leaves the die, lies off the manufacturing grid or overlaps another, and a supply
pin or supply net that is not connected. The netlist of the placed partition, scan chains included, is proved equal to
the RTL with ``scan_en`` held at 0 and the scan outputs, which the RTL ties low, left out.

Libraries are the kit's SS corner (0.63 V, 100 C) for synthesis and setup, and FF beside it for hold. Synthesis uses
RVT and LVT cells. SLVT is not used, which keeps it well under the limit of 35% of cells. ``DFFHQx4`` is barred,
because it has no scan twin, and so are the platform's narrow ``xp`` cells.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Clocks
     - ``scan_en``
   * - ``fec_quad.sdc``
     - synthesis and layout of the partition
     - ``clk`` 1000 ps
     - free, so that shift paths get hold repair
   * - ``fec_quad_func.sdc``
     - sign-off, functional mode
     - ``clk`` 1000 ps
     - 0 by case analysis
   * - ``fec_quad_shift.sdc``
     - sign-off, scan shift
     - ``clk`` 10 ns
     - 1 by case analysis
   * - ``gunnel_fec.sdc``
     - synthesis and layout of the top
     - ``clk`` 1000 ps, ``hclk`` 2500 ps
     - free
   * - ``gunnel_fec_func.sdc``
     - sign-off, functional mode
     - ``clk`` 1000 ps, ``hclk`` 2500 ps
     - 0 by case analysis
   * - ``gunnel_fec_shift.sdc``
     - sign-off, scan shift
     - both 10 ns
     - 1 by case analysis

Times are in ps and loads in fF, the units of the kit's libraries. Every clock has 30 ps of setup and 8 ps of hold
uncertainty. Cells and nets are derated by 5% early and late, and the SRAMs, which have a typical view only, by 10%.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. Port delays count from the mean clock
arrival at the registers, which the sign-off helper gives as a reference pin once the clock tree is built.

At the top, the ingress ports take 650 ps each way, the egress ports 450 ps and the AHB ports 1.0 ns on ``hclk``. The
reset inputs are asynchronous. Their paths to the synchronizers are bounded by one period of the synchronizing clock
with ``set_max_delay -ignore_clock_latency`` and carry no hold check. Settings and status cross between ``clk`` and
``hclk`` through holding registers and toggle handshakes. These crossings are bounded by one core period in both
directions in the same way, so the data settles well before the synchronized toggle that qualifies it arrives. Scan
ports take 30% of the period of the clock behind them.

Partition port budgets
----------------------

The partition is placed four times with one netlist and one constraint set, so each budget is written for the worst of
the four places. The east pair lies about 320 um from the west ingress pins, and the room flags cross up to about
640 um. Repeated wire on the top's layers costs about 0.4 ps/um at SS (129 ps for 320 um), a pin or port buffer about
45 ps and the AND that gates ``in_ready`` 47 ps. With 30 ps of uncertainty, a cycle leaves 970 ps for the launch, the
wire and the capture. A register at a pin needs about 100 ps to capture (pin buffer and setup) and about 150 ps to
launch (clock to output at 10 fF and pin buffer). The partition's input delay is then 970 ps less its own share, and
its output delay 970 ps less the time from its register to the pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Delay (max, min)
     - Partition
     - Top
     - Derivation
   * - ingress
     - ``in_valid``, ``in_soft_i``, ``in_soft_q``, ``in_channel``
     - input 870, 50
     - 100
     - 220
     - The top's 650 ps input delay and 30 ps uncertainty leave 320 ps. Port buffer, 320 um of repeaters and 20 ps of
       skew take 191 ps of the top's 220. The earliest arrival is the top port's own minimum of 50 ps.
   * - ready
     - ``in_ready``
     - output 820, 0
     - 150
     - 170
     - ``u_quad0``'s register reaches the west port in 320 ps. About 90 um of wire, the AND, the port buffer and skew
       take 145 ps of the top's 170.
   * - room
     - ``in_room``
     - output 820, 0
     - 150
     - 620, shared with the next group
     - Registered at the pin like ``in_ready``.
   * - peer room and hold
     - ``in_peer_room``, ``in_hold``
     - input 770, 5
     - 200
     - 620
     - Each flag reaches all four ready registers in one cycle. The receiving partition needs a pin buffer, the
       four-input AND with ``in_hold`` and reset, and setup. Up to 640 um of repeaters take about 360 ps of the 620.
   * - symbols
     - ``sym_*``
     - output 820, 0
     - 150
     - 820
     - Registered at the pin and again at the top on arrival, in the bank channel next to the partition.
   * - reset
     - ``rst_n``
     - input 870, 5
     - 100
     - 870
     - Registered at the pin. The top's reset register and inverter reach every partition across the die.
   * - settings
     - ``cfg_*``, ``quad_id``
     - input 400, 5
     - 570
     - 400
     - Top registers (or ties) about 400 um away at most. The settings may pass logic inside the partition before a
       register, so the partition keeps most of the cycle.
   * - status
     - ``stat_*``
     - output 500, 0
     - 470
     - 500
     - Into the top's status counters, which may stand across the die.
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 300, 5 (in), 300, 0 (out)
     - 670
     - 300
     - 30% of the period. In shift every port takes 3000 ps, 30% of the 10 ns shift period.

Minimum input delays other than the ingress count nothing for the top's clock to output and wires, so hold is checked
with the earliest possible arrival. The same budgets stand as ``[[timing.port]]`` entries in ``signoff/fec_quad.toml``.
The table gives the first budgets. They were set again once from flat timing across both levels, as below.

Rebudget from flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing (run t33, both levels with extracted parasitics, the partition's routed netlist in all four places) gives
the slack of every path that crosses a partition's pins, the partition's part and the top's together. Timing the
routed partition alone against its budgets (run q9) gives the partition's part of that slack. The rest is what the top
left over. Each group is then shared as follows:

* the partition keeps half of the flat slack, and the top the other half, which is its margin for the repair and
  routing of a new top layout on the new partition;
* the room flags cross from one partition to another, so each end keeps a quarter and the top's wire half;
* a budget moves by the difference between the partition's share and its own slack, rounded toward zero to 5 ps;
* the earliest arrivals (minimum delays) stay, since they bound the launch rather than share a cycle, and so do the
  shift mode's budgets, which are 30% of the 10 ns shift period and had more than 6 ns in hand.

``scripts/rebudget.py`` reads the two runs' tables and gives the figures below (setup, func, SS, in ps; flat slack is
the worst of the four places). The port groups and each group's share are listed once, in
``constraints/fec_quad_port_groups.txt``, which the flat and partition runs read too. A run fails on a port that is in
no group and on a pattern that matches no port. The budgets that a move starts from are the port delays that the
partition run's timing session holds for each group, which the run writes beside its slacks.

.. list-table::
   :header-rows: 1

   * - Group
     - Flat slack
     - Partition slack
     - Top's part
     - Move to the partition
     - Max delay, before and after
   * - ingress
     - +25.0
     - +5.5
     - +19.5
     - +5
     - input 870, 865
   * - ready
     - +144.3
     - +39.9
     - +104.4
     - +30
     - output 820, 790
   * - room
     - +355.6
     - +40.2
     - +315.4
     - +45
     - output 820, 775
   * - peer room and hold
     - +269.5
     - +17.1
     - +252.4
     - +50
     - input 770, 720
   * - symbols
     - +670.6
     - +38.5
     - +632.1
     - +295
     - output 820, 525
   * - settings
     - +260.8
     - +340.5
     - -79.7
     - -210
     - input 400, 610
   * - status
     - +287.9
     - +211.0
     - +76.9
     - -65
     - output 500, 565
   * - reset
     - +374.1
     - +21.0
     - +353.1
     - +165
     - input 870, 705

The ingress, the ready loop and the reset were the partition's tightest groups, and its register-to-register paths
had +75.6 ps, so the partition's margin was set by its ports. The top used 80 ps more than its 400 ps for the
settings, which the partition's unused time covered; the rebudget makes that explicit. The symbols' time goes to the
partition, whose output registers no longer need to stand at the pins. The slack of every group before and after, per
place, mode and corner, is in :doc:`../runs/rebudget`.

Release 2.1 moved the ingress alone. With most registers behind clock gates the partition's tree is deeper and its
pin registers arrive before the mean (see "Register clock gates"), and the first layout of release 2.1 missed its
ingress budget at sign-off by 0.3 ps. Flat timing of that layout (run t50 on q20) gave the figures below, and
``scripts/rebudget.py`` the moves. Only the ingress misses, so only its budget moved, by the rule above from 865 ps to
855 ps. Every other group keeps its budget, since the partition meets it and flat timing leaves no group short.

.. list-table::
   :header-rows: 1

   * - Group
     - Flat slack
     - Partition slack
     - Top's part
     - Move by the rule
     - Max delay, before and after
   * - ingress
     - +17.1
     - -4.7
     - +21.8
     - +10
     - input 865, 855
   * - ready
     - +141.9
     - +65.2
     - +76.7
     - +5
     - output 790, 790
   * - room
     - +248.7
     - +76.2
     - +172.5
     - -10
     - output 775, 775
   * - peer room and hold
     - +248.7
     - +29.5
     - +219.2
     - +30
     - input 720, 720
   * - symbols
     - +627.2
     - +245.2
     - +382.0
     - +65
     - output 525, 525
   * - settings
     - +217.3
     - +109.6
     - +107.7
     - +0
     - input 610, 610
   * - status
     - +260.0
     - +188.3
     - +71.7
     - -55
     - output 565, 565
   * - reset
     - +291.3
     - +153.6
     - +137.7
     - -5
     - input 705, 705

Partition floorplan
-------------------

The outline was derived from the first netlist's area at 52% utilization, macros included, with a core 1.5 times
taller than wide, and is frozen with the RTL at 63.821 x 96.002 um (6,127 um2). The flow sets the die and core
explicitly, so a later netlist change raises the utilization instead of moving the outline. The core keeps 0.54 um
(two rows) from the die on the south, north and east sides, so that the outer rails keep their vias, and none on the
west side, where the SRAMs stand. The first netlist gave:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after synthesis
     - 2,050 um2 (12,840 cells, 4,055 registers)
   * - SRAMs (2 x fakeram7_128x64, 1 x fakeram7_256x32)
     - 1,073 um2
   * - core at 52%
     - 6,007 um2, 63.2 x 94.8 um
   * - die
     - 63.8 x 96.0 um
   * - utilization after the scan swap and placement
     - 57 to 58%

.. figure:: images/fec_quad_routed.png
   :width: 40%

   The routed partition (run q11), cells by unit.

The SRAMs stand in one column against the west edge, mirrored (MY) so that their pins, which the kit puts on the
left edge on M4, face east toward the logic. The slice memory of the uncoded bits (fakeram7_256x32, 8.36 x 42.0 um)
is at the south, next to the symbol output, and the two decision memories of the traceback (fakeram7_128x64, 16.72 x
21.6 um) are above it. The macros are stacked with a gap of two halos, so no row is left between them, and the column
ends about 88 um up. Above it and east of it the rows run to the edges.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lower left (um)
     - Orientation
   * - ``u_uncoded.u_delay.u_macro`` (256x32)
     - 0.000, 0.576
     - MY
   * - ``u_traceback.u_decisions_a.u_macro`` (128x64)
     - 0.000, 43.680
     - MY
   * - ``u_traceback.u_decisions_b.u_macro`` (128x64)
     - 0.000, 66.384
     - MY

Rows stop 0.864 um (16 sites) east of each SRAM and 0.54 um (two rows) above and below it. The kit's SRAMs need about
50 ps of hold at every corner, which takes up to five buffers on each input. A 128x64 has 73 inputs on its 21.6 um
edge, which makes up to 365 buffers of about 0.07 um2, or 27 um2. A strip 4.32 um wide beside each SRAM pin edge,
starting 0.54 um past the halo so that the row endcaps stay outside it, is held to 40% density in placement. That
leaves about 56 um2 free in the strip of a 128x64 for the hold buffers. Taps stand at most 20 um apart in every row, so
no cell is more than 30 um from one, in the short rows beside the SRAMs too.

Every signal pin is on the east edge on M4, at least 0.48 um apart, in groups ordered by the data flow:

.. list-table::
   :header-rows: 1

   * - Group
     - Share of the edge height, from the south
     - Ports
   * - symbols
     - 4 to 24%
     - ``sym_valid``, ``sym_channel``, ``sym_data``, ``sym_frame_start``, ``sym_mode``
   * - ingress
     - 34 to 54%
     - ``in_valid``, ``in_channel``, ``in_soft_i``, ``in_soft_q``, ``in_ready``, ``in_room``, ``in_peer_room``,
       ``in_hold``
   * - clock and reset
     - 56 to 66%
     - ``clk``, ``rst_n``
   * - settings and status
     - 70 to 84%
     - ``cfg_enable``, ``cfg_qam256``, ``stat_locked``, ``stat_slip``, ``stat_frame``, ``quad_id``
   * - scan
     - 86 to 97%
     - ``scan_en``, ``scan_in``, ``scan_out``

The power grid has rails on M1 and M2 along every row and pairs of VDD and VSS straps on M5, 0.12 um wide, 0.072 um
apart, every 5.4 um, over the whole partition and the SRAMs. Via stacks join the M2 rails to the straps, and the
SRAMs' supply pins, which run east to west on M4, meet the straps that cross them. The M5 straps are the partition's
supply pins, which the top's grid reaches from above. Signals route on M2 to M5.

Scan
----

Every flop is a scan flop. Synthesis maps registers to ``DFFHQN`` cells. After the floorplan each one is replaced by the
``SDFH`` cell of the same drive and threshold voltage, with its scan enable on ``scan_en``. The clock gates take their
test enable from ``scan_en`` in the RTL. The scan flop's output is inverted in shift as in function, so the chains
invert at every stage.

After global placement the flops of each clock domain are stitched into chains by location. The partition has one
domain (``clk``) and four chains, ``scan_in[k]`` to ``scan_out[k]``. The flops are cut into four strips from west to
east with equal counts (about 1,014 flops each). Each chain runs north to south through the west half of its strip
and back north through the east half, so both ends lie near the scan pins in the north-east. A chain never crosses a
clock domain, and a synchronizer's first stage may lie inside a chain but never at its end. The scan enable gets its
buffer tree from the slew and load repair after placement. A last flop that also drives logic reaches its scan output
through a buffer of its own, placed at the port.

The chain ends are the registers of the scan ports, whose clock arrivals count in the port-register skew. At the top
they are chosen again once the tree is built (``flow/scripts/scan_ends.tcl``, before the repair after the tree): of the
first and of the last 64 flops of each chain, the one whose clock arrives nearest the mean of its clock's registers
becomes the first or last, and its neighbours close up behind it. Only scan links between neighbours change. In the
first layout of release 2.0 the stitched ends were read-data registers of the banks, 36.1 ps apart at SS against the
30 ps limit; with the new ends they lie 18.3 ps apart, the partitions' scan pins included.

Clock tree
----------

The tree is built from ``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5, and its skew is bounded to 30 ps.
Without a bound the tree builder spends skew on the data paths. It delayed the branches behind the ten clock gates
(the path metrics, the best state and the traceback) by about 20 ps against the rest, which put the registers at the
pins, all on free branches, about 15 ps before the mean arrival that the port budgets count from. With the bound
every branch is balanced, and the free branches take one more level. The clock pins of the clock gates themselves are
reached about 115 ps before the registers, which reports of skew between all clock pins count as skew (129 ps before
the bound), and which the checks of clock gating setup see as an earlier capture.

From release 2.0 every SRAM clock pin is driven by a clock gate of its own (see "Memory clock gates" below). The gate's
clock pin is a sink of the register tree, and the gated net keeps the SRAM pin while the tree is built. The tree
builder gives each gated net a tree of its own, one ``BUFx12_ASAP7_75t_L`` beside the gate, which drives the pin's
25 fF without loading a leaf of the register tree. Release 1.3 took the free-running SRAM clock pins off the clock net
while the tree was built and hung each on a buffer of its own beside the nearest ungated leaf; with every pin behind
its gate that step has gone. The constraints are then read again, so that port delays refer to the mean arrival of the built tree, and setup and hold
are repaired at both corners with 10 ps of hold margin.

.. list-table::
   :header-rows: 1

   * - Clock figure of the routed partition, at sign-off
     - Value
     - Limit
   * - skew between registers at SS
     - 11.1 ps
     -
   * - port registers from the mean arrival, any corner
     - 3.5 ps
     - 50 ps
   * - clock pin slew at TT
     - 27.2 ps
     - 60 ps
   * - mean arrival at SS, TT and FF
     - 173, 127 and 101 ps
     -

Memory clock gates
------------------

The kit's SRAM views charge 1.345 pJ on each edge of a clock pin whatever ``ce_in`` holds, so a macro whose clock runs
freely draws 2.69 mW a pin at 1 GHz, while the workload accesses each macro in a few percent of the cycles. From
release 2.0 each SRAM wrapper drives every clock pin of its macro through the ``clock_gate`` wrapper, enabled by the
access of that cycle on that port and held open by ``scan_en``. The gate's reset input is tied low, because the macro
holds no state that a reset must reach. In release 2.0 the read-capture register beside the macro stayed on the free
clock with its own enable. From release 2.1 it has a gate of its own, enabled in the cycle after a read (see "Register
clock gates" below).

.. list-table::
   :header-rows: 1

   * - Level
     - Macro and clock pin
     - Gate
     - Enable
   * - partition
     - ``u_traceback.u_decisions_a.u_macro/clk``, ``u_decisions_b`` likewise (fakeram7_128x64)
     - ``u_macro_gate`` in the wrapper
     - decision write of the rail, or the traceback's read grant
   * - partition
     - ``u_uncoded.u_delay.u_macro/clk`` (fakeram7_256x32)
     - ``u_macro_gate``
     - delay memory write, or its read grant
   * - top
     - ``u_deinterleaver.g_channel[k].u_bank.u_sram.u_macro/clk``, k = 0 to 15 (fakeram7_2048x39)
     - ``u_macro_gate``
     - the bank's ``sram_ce``: clearing sweep, symbol, pointer and output writes, pointer read, prefetch, ring
       access and block read
   * - top
     - ``u_rs_decoder.u_block_buffer.u_regfile.u_macro/rclk`` and ``/wclk`` (fakeregfile_64x64)
     - ``u_read_gate``, ``u_write_gate``
     - the block buffer's read enable and write enable

Each level thus holds its own gates: three in each partition and 18 at the top, 30 for the block with its four
partitions. The gate is an ``ICGx1_ASAP7_75t_R``, whose latch holds the enable while the clock is high, so the enable
must settle before the rising edge at the gate, about 70 ps earlier than at the macro pin at the top.

Placement. After global placement, ``flow/scripts/macro_clock_gates.tcl`` finds every pin of a block whose net a clock
gate drives, and places that gate half a micron off the macro's edge at the pin's height, on the side of the pin.
Detailed placement then legalizes it. The tree builder's buffer lands between the gate and the pin. In runs q19 and t49
each gate's centre lies 2.5 to 3.6 um from its pin in the partition and 4.2 to 5.5 um at the top.

Clock tree. The gate's clock pin is one more sink of the register tree, and the gated branch is balanced with the rest
through the gate's delay. At SS the partition's macro pins are reached 3 to 13 ps before the mean register and the top's
62 to 76 ps after it, where release 1.3 had +3 to +8 ps and +62 to +70 ps. A later macro clock gives the macro's
inputs more setup time and less hold time, and the read data path less setup time.

Timing. The enable is timed at the gate's enable pin against the gate's own clock pin, about 70 ps ahead of the
macro pin at the top, so it has that much less time than the macro's chip enable. The figures below are from ``make macro-clocks-quad`` and ``make macro-clocks-top`` on the routed layouts of runs
q19 and t49, with extracted parasitics. Enable setup is the slack at the gate's enable pin, the start point being the
furthest register that sets the enable.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Partition SS
     - Partition FF
     - Top SS
     - Top FF
   * - macro clock against the mean register arrival
     - -13.2 to -3.4
     - -10.4 to -4.4
     - +62.0 to +76.3
     - +30.6 to +45.9
   * - worst enable setup, with its start point
     - +281.3, ``u_restart.restart[0]``
     - +630.8
     - +167.0 (bank 0), ``u_deinterleaver.ring_channel[0]``
     - +551.6
   * - worst setup at the macro inputs
     - +123.2
     - +537.4
     - +27.1 (bank 9, ``wd_in[3]``)
     - +429.9
   * - worst hold at the macro inputs
     - +81.6
     - +13.2
     - +78.7
     - +18.6
   * - worst setup of read data into the capture register
     - +637.2
     - +685.1
     - +538.3
     - +633.9

The bank enables come from the slot scheduler's registers in the spine (``slot``, ``ring_channel``, ``sweeping``) and
reach every bank with at least 167.0 ps to spare at SS. The block buffer's enables come from the decoder's
``word_valid`` and the output stage's read address (+326.3 ps). Hold at the macro pins is repaired by the flow as before,
and the kit's 50 ps hold requirement of the SRAM inputs is part of those slacks. Every figure includes the
constraints' clock uncertainty and on-chip variation derates. The block buffer's two gated clocks reach their pins
within 3.2 ps of each other at SS. The decoder never reads and writes one word in the same cycle, because a block's
slot is written only before its read starts (see "Block buffer" in :doc:`rs_decoder`), so no timing between the two
pins is needed.

Power. The partition's sign-off power falls from 15.9 mW (q17) to 8.3 mW (q19). It includes the 1 mW that the
specification assumes for each SRAM at full access, so the top, which loads each partition's supply pins with that
power for the drop, still counts 3 mW of SRAM current a partition. At the top, the 18 gated pins drew 48.4
mW of clock-pin power in t46, and each partition counts with its own run's power, so the block is expected at about
100 mW against 172.4 mW; run t49 gives 99.6 mW. These figures rest on the kit's SRAM views and are estimates. A real SRAM charges most of its
clock energy only in enabled cycles, since its precharge and sense circuits fire on an access, so gating its clock
saves less on silicon than the views show.

Register clock gates
--------------------

From release 2.1 every register group that holds its value in some cycles runs on a clock gate of its own, under the
rule of "Clocks, modes and resets" in :doc:`specification`. Each gate is the ``clock_gate`` wrapper, an
``ICGx1_ASAP7_75t_R`` whose enable is the group's load condition OR the group's local reset, with ``scan_en`` on its
test enable. In the always block on the gated clock the group loads without a hold branch, so the multiplexer that
held it disappears.

Width. In release 2.0 (run q19) a scan flop drew 1.18 uW of internal power on the free clock on the workload and
0.06 uW behind a gate that was mostly closed, and a gate with its output net about 0.4 uW. A group of n registers whose
enable is high in a share d of the cycles saves about n x 1.12 x (1 - d) uW for the gate's 0.4 uW, so it pays from
n = 0.36 / (1 - d). Up to d = 0.9, one cycle in ten with the enable low, that is n of at least 3.6, so groups of four
registers and more are gated. A narrower group with a load condition of its own stays free, and one whose load
condition and reset equal a gate's join that gate. The enables' duty on the workload was not measured gate by gate, so
a group whose enable is high in more than nine cycles of ten may lose up to 0.4 uW on its gate, and such groups were
not singled out.

Registers that stay free. Synchronizer stages, registers that load in every cycle, groups under the width, and the
port registers, which capture a level's input or drive its output with no register between. Port registers stay on
the free clock so that each port group keeps the free registers' insertion delay, which the tree balances against the
partitions and the port budgets count from. Two gated groups lie on port paths all the same: the egress FIFO's
pointers, fill count and entries, which ``out_ready`` reaches through their gates' enables and the fill count's data,
and the status copy words, which reach ``ahb_hrdata`` through the read multiplexer and have been gated since release
1.1. Their gates' enables are timed from the port like any register input, and the port-skew check counts their
registers in the egress and AHB groups. The specification lists them by level, with their counts, and ``make free-registers-quad`` and
``free-registers-top`` compare that list with the final netlists. Data registers that load every cycle and are read
only with a valid bit of their own (the add-compare-select candidates, the best-state tree, the branch metrics and the
ingress issue stage) are not gated, because their RTL states no load condition and a new one would be logic added
for power alone.

.. list-table:: Clock gates and registers by unit (runs q23 and t56, the same counts as runs q20 and t50)
   :header-rows: 1

   * - Level
     - Unit
     - Gates, memory gates included
     - Registers behind gates
     - Registers on the free clock
   * - partition
     - u_acs (add-compare-select, path metrics)
     - 8
     - 1408
     - 349
   * - partition
     - u_best
     - 1
     - 131
     - 155
   * - partition
     - u_traceback
     - 20
     - 396
     - 19
   * - partition
     - u_framer
     - 35
     - 646
     - 62
   * - partition
     - u_uncoded
     - 16
     - 240
     - 65
   * - partition
     - u_ingress
     - 18
     - 220
     - 73
   * - partition
     - u_depuncture
     - 13
     - 150
     - 50
   * - partition
     - u_metrics, u_restart and the level's own
     - 0
     - 0
     - 91
   * - partition
     - all
     - 111
     - 3191
     - 864
   * - top
     - u_deinterleaver
     - 118
     - 1653
     - 503
   * - top
     - u_status_sync
     - 19
     - 1677
     - 26
   * - top
     - u_mpeg_sync
     - 22
     - 540
     - 40
   * - top
     - u_rs_decoder
     - 34
     - 427
     - 114
   * - top
     - u_egress_fifo
     - 19
     - 221
     - 15
   * - top
     - u_settings_sync
     - 2
     - 67
     - 9
   * - top
     - u_status_counters
     - 16
     - 64
     - 146
   * - top
     - u_ahb_registers, u_reset_control and the level's own
     - 0
     - 0
     - 125
   * - top
     - all
     - 230
     - 4649
     - 978

Arrays. A group kept in an array with one gate per entry (FIFO entries, per-channel counters, the per-context
start states) is declared as a packed array. Written by one always block per entry on its own gated clock, an
unpacked array is taken for a memory with one write port per clock, which the sign-off's RTL equivalence cannot map
to registers (run q20, 17 arrays of the partition).

Placement. The gate's output net reaches every register of its group before the tree is built, so global placement
pulls the gate into its group, and no step places it. The memory gates keep their placement beside the macro pin
("Memory clock gates").

Clock tree. The tree builder gives each gated net a tree of its own below the gate, one ``BUFx12_ASAP7_75t_L`` or more
beside the group, and counts the gate's delay when it balances the gate's clock pin against the free registers. In the
partition, with most registers behind gates, a skew bound of 30 ps left the gated branches 18 to 32 ps after the free
ones (run q20 at SS), which put the pin registers 16 ps before the mean arrival, and the ingress missed setup by
8 ps. The bound is 20 ps from release 2.1. The tree is then about 20 ps deeper, because the free branches take one
more level to meet the gated ones, and the ingress budget moved by 10 ps from flat timing (see "Rebudget from flat
timing"). The figures of the release run are in the table below.

The top's tree has the same bound of 20 ps (see "Top layout"). Its gated registers arrive up to 40 ps after the free ones of ``clk`` (run
t51), the bank groups latest. Two steps of the top's clock branch therefore count the free registers alone, where
the port registers are: the partitions land ``CLOCK_PARTITION_LAG`` after the mean of the top's free registers (with
the mean of all registers they came 45.3 ps after ``port_open``, run t51), and the scan chain ends are free registers
chosen nearest the partitions' arrival, since the partitions' scan pins share the top's scan port groups. The free
registers inside the SRAM wrappers are not taken as ends, because the placement estimate put their clock up to 25 ps
late against extraction (run t59), and an end chosen among them landed 18 ps before the partitions (run t62). Even the
nearest candidates came 15 to 35 ps before the partitions at SS (run t65, scan group 35.0 ps), so an end of ``clk`` that
arrives more than ``SCAN_END_TOLERANCE`` (5 ps) before the partitions' estimate gets a ``CLOCK_DELAY_CELL`` of its own
ahead of its clock pin, about 23 ps at SS (``flow/scripts/scan_end_delay.tcl``). All six ends of run t69 took one, and
the scan group spread 13.7 ps at SS. The
port-skew check times both levels' final layouts with their extracted parasitics, as sign-off does. With placement
estimates the top's scan group spread 31.7 ps at FF (run t54), the estimate pricing the spine's long clock branches
differently from the layout tool, where extraction gives 11.1 ps.

.. list-table:: Clock trees of release 2.1 (runs q23 and t56, routed, extracted, SS)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - the tree builder's bound on skew (ps)
     - 20
     - none
   * - clock tree buffers (release 2.0)
     - 233 (132)
     - 603 (436)
   * - free registers of ``clk``, mean arrival (ps)
     - 180.3, 888 registers
     - 459.6, 950 registers
   * - gated registers against the free ones (ps)
     - +0.3 to +24.5
     - -10.1 to +27.8
   * - widest port group, own check (ps)
     - 3.1
     - 22.0 (``hclk``), 20.6 (``clk``)
   * - SRAM clock pins against the registers (ps)
     - -0.8 to +2.8
     - +62.7 to +83.5

The figures before and after by unit are in :doc:`../runs/clock_gating`.

``make clock-gates-quad`` and ``clock-gates-top`` print each gate's registers, their arrival against the free
registers of its clock and the slack of its enable at SS and FF, and the worst slack into the named critical paths
that the gates moved, on the routed layout with extracted parasitics.

Enables. The gate's latch holds the enable while the clock is high, so the enable must settle before the rising edge at
the gate's clock pin, which is reached 30 to 60 ps before its registers (the gate and the buffer below it). Each enable
is the select of the multiplexer that it replaces and comes from the same registers, so it has that much less time
than the select had. The tightest are listed below with their start points.

.. list-table:: Worst enable setup by unit at SS (runs q23 and t56)
   :header-rows: 1

   * - Level
     - Unit
     - Slack (ps)
     - Gate and start point
   * - partition
     - u_framer
     - +115.9
     - ``g_control[1].u_control_filter.u_mode_gate`` from ``u_frame_sync.decide_locked``
   * - partition
     - u_uncoded
     - +168.4
     - ``g_base[3].u_base_gate`` from ``u_traceback.block_channel[1]``
   * - partition
     - u_ingress
     - +205.8
     - ``u_read_gate`` from ``read_select[7]``
   * - partition
     - u_traceback
     - +218.6
     - ``u_gate`` from ``block_channel[1]``
   * - partition
     - u_best
     - +228.2
     - ``u_gate`` from ``u_restart.restart[3]``
   * - partition
     - u_acs
     - +257.1
     - ``u_path_metrics.g_context[1].u_gate`` from ``u_restart.restart[3]``
   * - partition
     - u_depuncture
     - +299.7
     - ``g_count[0].u_gate`` from the level's ``reset``
   * - top
     - u_egress_fifo
     - +67.6
     - ``g_entry[8].u_gate`` from the port ``out_ready``
   * - top
     - u_deinterleaver
     - +96.2
     - ``u_ring_data_gate`` from ``u_mpeg_sync.channel[0]``
   * - top
     - u_mpeg_sync
     - +109.8
     - ``u_request_gate`` from ``work[55]``
   * - top
     - u_rs_decoder
     - +231.8
     - ``u_arbiter.u_channel_gate`` from ``u_arbiter.pointer[0]``
   * - top
     - u_status_counters
     - +317.1
     - ``g_channel[9].u_corrected_gate`` from ``u_status_sync.take_channel[3]``
   * - top
     - u_status_sync
     - +401.8
     - ``u_take_gate`` from ``u_reset_control.core_reset``
   * - top
     - u_settings_sync
     - +421.5
     - ``u_load_gate`` from ``u_reset_control.core_reset``

Hold between gated and free leaves is repaired at FF with the flow's 10 ps margin, like every other path, and
sign-off's hold at FF includes it.

Power. Release 2.0 put the partition's 2,348 free registers at 2.77 mW and its free clock leaves at 1.07 mW (run
q19), and the top's 2,673 free registers at 3.12 mW and 2.08 mW. In release 2.1, 1,460 of the partition's registers
and 1,643 of the top's move behind gates (the partition's gated registers rise from 1,731 to 3,191, the top's from
3,006 to 4,649), which at 1.1 uW a register was expected to save about 1.6 mW a partition and 1.8 mW at the top, or
about 8 mW for the block, since each partition counts four times. The partition's sign-off power fell from 8.33 mW to 6.57 mW in the first layout (run q20) and is 6.53 mW in
the release (run q23), 1.80 mW less than in release 2.0; the block's falls from 99.6 mW to 90.7 mW (run t56), 7.2 mW of
it in the four partitions and 1.7 mW at the top.
The figures by unit and group are in :doc:`../runs/clock_gating`.

Routing
-------

Global routing repairs setup and hold again with parasitics of the global routes, at both corners. Detailed routing
starts only from a global route without overflow and within 30 ps of setup at SS (``ROUTE_WNS_FLOOR`` in the
Makefile). The estimate of the global routes puts the top's clock tree about 50 ps later than extraction does, so
the port paths that bind there gained 22 to 46 ps after detailed routing (runs t17, t40 and t44). At both levels
the overflow is read from the last global route, after the repairs and power recovery, not from the first route's
figure in the log: when that route holds no congestion, the router leaves an earlier route's markers in its
congestion report and says so in its log, which is then taken as no overflow. Filler and decap cells then fill
every row. Stage reports after the clock tree time the design with
propagated clocks. The report after detailed routing extracts parasitics with the platform's rules and reads them back
from a SPEF file, because the timer takes extracted parasitics from nowhere else. Its slack and clock arrivals come
within 1 ps of sign-off's.

The final stage writes the database, the DEF, the netlist with the physical cells left out, and a GDS merged from the
DEF and the cells' layouts. The SRAMs have no layout in the kit and stay empty cells. Pin shapes are on datatype 251
and their labels on datatype 2 of each metal, as the platform's layer map gives them.

Abstract
--------

The top reads the partition as a LEF and three Liberty views (slow, typical and fast). The LEF has every signal pin on
the east edge on M4, the M5 straps as its supply pins, and an obstruction over each layer that the partition uses.
Each view is written in a session with its corner alone, because with several loaded every view takes the slow clock
to output, and from a copy of ``constraints/fec_quad.sdc`` without its ``set_driving_cell`` line, which the model would
otherwise count into every arc. Parasitics are extracted in the same session, and the views keep the clock tree's
latency.

The copy also sets ``scan_enable_arcs``, which leaves out the false path that the flow's constraints put on setup
from ``scan_en``. Every view therefore carries a setup and a hold arc from ``scan_en`` to ``clk``, and the top's shift
mode times the enable into each partition. The setup arc does not reach the top's layout, because the top's own flow
constraints leave setup from its ``scan_en`` port out in the same way, and the function mode holds ``scan_en`` at 0 by
case analysis at both levels.

Top layout
----------

The top is laid out by the same stages, with the targets ``floorplan-top`` to ``final-top``, the settings in
``flow/gunnel_fec/config.mk`` and the hooks that :doc:`floorplan` lists. The partition enters as its abstract, and the
outputs go to ``build/gunnel_fec`` under the names of the partition's. Detailed routing starts from a global route
without overflow and within 45 ps of setup at SS (``TOP_ROUTE_WNS_FLOOR``), because the top's ingress into the east
partitions reads 23 to 31 ps better after detailed routing than at global route (runs t56 and t59).

Three steps serve the ingress, which crosses the die from the west edge into all four partitions in one cycle. Its
nets and the repeaters on them keep to M6 and M7, the least resistive signal layers, from the placement repair on
(``INGRESS_PORTS`` and ``INGRESS_LAYERS``; at global route the worst ingress path went from -38.2 to -22.2 ps, runs
t59 and t62). The top's tree builder has the partition's skew bound of 20 ps, since without it the gated registers
came 16 to 40 ps after the free ones, while the partitions' branch is balanced against the free ones and the port
budgets count from the mean of all (at global route the ingress went from -61.7 to -38.2 ps, runs t57 and t59). After
detailed routing the layout tool's own repair on extracted parasitics mends the last setup and hold misses, routing
and extracting again after each round, ahead of the fillers (``ROUTED_SETUP_MARGIN`` and ``ROUTED_HOLD_MARGIN``,
hooks in ``tools/routed.tcl``).

Flat timing counts the ingress from the mean arrival over every register, most of them the partitions', where the
top's constraints count from the top's own registers. In release 2.2 the top met with +9.2 ps and flat timing missed
by 0.8 ps. From the tree on, the repairs therefore ask the ingress for ``INGRESS_MARGIN`` (6 ps) more than its budget.
The clock branch step sets ``ingress_margin``, which the top's constraints add to the ingress input delay, before it
reads them again, the stage constraints carry it into the repair at global route, and the repair on the routed
database sets it for its rounds and drops it before its last extraction. Reports, views and sign-off read the
constraints without it. On the same RTL the top met with +5.6 ps and flat timing with +6.8 ps at SS (run t69), where
the flow without the margin gave -6.1 and +3.5 ps (run t67). The final stage also keeps the SPEF of its extraction beside
the netlist, and merges the partition's GDS into the top's for its four instances. The cells that both GDS files hold
then carry each of their shapes twice, which draws the same layout.

.. list-table:: Stages of the top (run t65)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - detailed placement
     - +46.7
     - (ideal clocks)
     - 26,121
   * - clock tree, placement estimate
     - +1.2
     - +9.9
     - 28,303
   * - global routing, route estimate
     - -13.3
     - +11.0
     - 30,649
   * - detailed routing and its repair, extracted
     - +7.3
     - +10.9
     - 30,651

These figures come from the top's own reports, which see the partitions through their timing views. Every worst
setup path after the clock tree runs from the ingress ports to the east pair. The estimates of the clock tree's
wires put the registers later at SS than extraction does, and the port delays with them.

Flat timing
-----------

The partition's port budgets are checked by timing both levels as one design. ``make flat-timing`` reads the final
netlists of the top and of the partition, links the top with the partition's netlist in all four places, and reads
the parasitics of each level, the partition's once for each place with ``read_spef -path``. These are the SPEF files
that the final stage of the top and the abstract of the partition extract with the platform's rules. Each mode is
timed with the top's constraints of that mode, at SS and at FF, in an OpenSTA session of its own, so the port delays
refer to the mean clock arrival at the registers of both levels. The partition's SRAMs take the same 10% derate as
the top's. The kit's clock gate loses its rising arc in the timer when ``scan_en`` holds it open, which would leave
every gated register without a clock in shift, so these runs read copies of the sequential libraries without the
condition that disables the arc.

``build/flat`` holds a report for each mode and corner: the worst and total negative slack, the clock arrival at the
registers of the top and of each place, the worst setup and hold slack through each port group of the partition in
every place, and the worst paths. ``flat_timing.rpt`` collects the four and ``flat_timing.csv`` holds the figures.
The layouts after the rebudget (run t35 on partition q10) give, in ps, the worst over the four places:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
   * - ingress
     - +13.3 (``u_quad3``)
     - +62.9 (``u_quad1``)
     - +62.9
   * - ready
     - +113.2
     - +87.7
     - +87.7
   * - room
     - +196.8
     - +76.4
     - +76.4
   * - peer room and hold
     - +196.8
     - +76.4
     - +76.4
   * - symbols
     - +647.7
     - +36.5 (``u_quad1``)
     - +36.5
   * - settings
     - +316.2
     - +45.3
     - +45.3
   * - status
     - +290.2
     - +68.7
     - +68.7
   * - reset
     - +402.6
     - +67.1
     - +67.1
   * - scan
     - +329.7
     - +37.8
     - +37.8
   * - whole design
     - +13.3
     - +9.2, inside the partitions
     - +9.2, inside the partitions

Setup in shift keeps more than 6 ns in hand everywhere. The clock arrivals at the registers of both levels are
given in :doc:`floorplan`.

``make flat-timing`` then judges ``flat_timing.csv`` with ``scripts/flat_verdict.py``. The verdict fails on a
negative worst setup or hold slack in any of the four runs, for the whole design or through any port group in any
place. A slack printed as -0.0 fails as well. It also fails on any figure that it cannot read: a run or a row that is
missing, a line that does not parse, or a field that is empty or not a number. The timer's figure for a check without
a constrained path (about 1e30) counts as missing. Only ``u_quad0`` drives ``in_ready`` at the top, so the ready group
has no path in the other three places, and only those rows may leave their figures empty. A timing session that fails
leaves no table for its run, and the report is then not written.

``make signoff`` builds the report as a prerequisite whatever its slack, so that the sign-off levels always run, and
the verdict is one of the own checks. Two checks show it failing. ``make flat-timing-bad`` runs it on written tables in
``tests/cases/flat_timing_bad``: one table that passes, then one with negative setup and hold slack, one with empty and
unreadable figures, one with a row missing and a row cut short, and one without the shift run at FF. Each must fail
with the messages that the target names. ``make flat-timing-clock-bad`` makes one real run, the function mode at SS
on the final layouts, from a copy of the constraints with ``clk`` at 900 ps, and the verdict must fail on its setup
slack.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF and ``flow/fec_quad/config.mk`` to these targets: the settings
(the frozen outline as die area, routing up to M5, four chains), the placed outline and its 1.5:1 aspect ratio,
utilization between 52% and 65%, every SRAM mirrored and flush with the west edge, no cell in an SRAM halo, a hold buffer strip beside every
SRAM within its density, every signal pin on the east edge on M4 in the group order above, supply pins on M5 and
nothing above it, and every scan flop on exactly one of four balanced chains, each within one clock domain.
``tests/cases/floorplan_bad/write_bad_floorplan.py`` writes a small floorplan that breaks most of these, and ``make
check-floorplan-bad`` shows the check failing on it.

At both levels the check also counts the spare cells of each kind in ``SPARE_CELLS`` and measures the largest
distance from any placed standard cell to its nearest spare of each kind, which must stay within ``SPARE_MAX_GAP``
(see :doc:`floorplan`). A level with a kind missing, a spare not fixed in place or a gap too wide fails. ``make
check-floorplan-top`` holds the placed top to the spare targets alone.
``tests/cases/spares_bad/write_bad_spares.py`` removes every spare XNOR2 and the first group from the placed
partition, and ``make check-floorplan-spares-bad`` shows the check failing on the missing kind and on the gap. The
check also fails on a spare group with no logic cell within the gap and on spares under ``SPARE_MIN_SHARE`` of the
logic cells. ``tests/cases/reach_bad/write_bad_reach.py`` moves the first group of the placed top to the point of the
die farthest from its logic, and ``make check-floorplan-reach-bad`` shows the check failing on it.

No cell of a final netlist may drive nothing, apart from the spares, fillers, taps and tie cells. ``make
loadless-quad`` and ``make loadless-top`` count such cells in each level's final netlist with
``scripts/loadless_cells.py``, which takes the pin directions from the LEF views and fails on any cell whose outputs
reach no input and no output port. ``make loadless-bad`` adds an inverter with an open output to a copy of the
partition's netlist and shows the check failing on it. The scan chain ends step at the top can leave such cells:
where repair has put buffers or inverters between the old last flop and the scan output, moving the port to the new
last flop leaves them without loads. The step removes them, and the cells that then drive only them (5 cells on four
chains in the layouts of commit 71e13e8). Before, the repair after the tree happened to remove them as well, so
the final netlists are the same with and without the step's removal, and neither level's holds a cell that drives
nothing.

Functional ECO
--------------

Release 1.1 was made as a functional ECO on the routed top of release 1.0, and is built from its own commit (see
the release list). From release 1.2 its change, the counter clear, is part of the RTL. A change that needs the base
layers is made with this stage again: it applies while ``eco/`` holds ``eco/rtl.patch``, ``eco/tb.patch`` and
``eco/new_registers`` but no metal-only fix (below), beside the ECO's own design description
(``build/eco/gunnel_fec_eco.json``, which make writes from the top's with the patched copies in place of its RTL
and bench files) and sign-off configuration. This section describes the stage as release 1.1 used
it.

The partitions, ports, pins, outline and clock tree stay, and so does every cell that the change does not need. The
patched RTL is a copy of ``rtl/`` in ``build/eco/rtl`` with ``eco/rtl.patch`` applied, synthesized with the top's own
script, libraries, constraints and partition black box into ``build/eco/synth``.

``scripts/eco_patch.py`` compares the routed netlist with the new one and writes odb edits and a report to
``build/eco/patch``. Registers pair by name, without the suffix that synthesis adds for the kind of register, and a
register that only the new netlist has must be named as new (``eco/new_registers``). The points compared are each
register's next state, each clock gate's enable, each macro input and each output, with ``scan_en`` held at 0 and the
scan outputs left out. Both netlists are simulated bit-parallel, with the register states, inputs and macro outputs
free, over 8,192 random patterns in blocks of different densities of ones. A point that reads at most 12 inputs is
compared over all their values, and so is one that reads at most 22 where the two netlists read different inputs. The
rest are compared by the patterns, which is no proof: sign-off's equivalence check compares the final netlist with the
new one.

Each changed point takes its function from the new netlist. A net of the routed netlist with the same patterns and
inputs is reused, or its complement through an inverter. A function that equals an old net gated by one net of its
new cone costs one AND or OR gate. Synthesis folds a new condition into old logic (the clear into the selects of the
counter multiplexers), and this keeps the old logic in place. Such a relation must hold again on 131,072 further
patterns, at least 1,024 of which leave the result open at the old net. Otherwise the new gate is copied and its
inputs are found in the same way. Pins are rewired ahead of the buffers and inverters in front of them, so hold
buffers, buffer trees and port drivers stay, and logic that then drives nothing is removed. The patched netlist is
simulated again on other patterns and must agree with the new one at every point. A register of the routed netlist
missing from the new one, a new register that is not named, a cone input without a counterpart and a combinational
loop each stop the engine, which ``make eco-patch-bad`` shows on a pair of registers.

The ECO stage, ``flow/scripts/eco.tcl``, runs in the flow's environment in two steps that each save a database. The
place step removes the fillers, applies the edits and replaces the new flops with scan flops. Each new cell is placed
at the mean place of the cells that drive it and that it drives. Each new flop takes its clock and scan enable from
the nearest flop on the same ungated clock, whose clock net is a leaf of the tree, and joins the shortest scan chain
of its clock at the link that it lengthens least. Every cell of the start is locked while the new cells are legalized
and repaired, and repair may change only the new cells and the nets whose pins changed. The route step destroys the
wires of those nets, routes them incrementally, fills the rows and connects the supplies. Its database is the
``6_1_fill.odb`` of the flow variant ``eco``, from which the flow's final stages write the views that are copied to
``build/eco/final``. The ECO's sign-off configuration freezes the released routed DEF and lists the new flops and the
removed cells as the only exceptions.

The ECO's database is checked as the released top is. ``make eco-flat-timing`` times it flat with the partition in all
four places, in the same four runs as the released top, into ``build/eco/flat``, and gives the same verdict. ``make
own-checks`` shifts through every scan chain of its final netlist, measures the Vt share and the port-register skew,
runs the four-state reset check on the patched RTL and holds the IR drop of the ECO's own sign-off report to the top's
share. The ECO has no clock tree stage, so the Vt share and the port skew are measured on its final DEF, which also
holds the cells that routing added to the released top.

Metal-only ECO
--------------

Release 1.3 was made on the routed top of release 1.2 in metal alone, and is built from its own commits (see the
release list). From release 2.0 its change is part of the RTL and ``eco/`` holds no change, so the stage below stands
ready for a later fix. The RTL and scripts of the released top stay as they are, so ``make`` rebuilds that top as the
start, and the change is a patch of the RTL and of the testbench in ``eco/`` that make applies to copies
(``build/eco/rtl``, ``build/eco/tb``), as for the functional ECO. The stage applies while ``eco/`` holds the patches
and ``metal_fix.tcl``, which names the load that changes, the signals that the fix taps (by input port, or by a
cell's pin) and the fix's gates by spare kind, beside a sign-off configuration of its own. The plan and figures of
release 1.3 are in :doc:`metal_fix`.

``flow/scripts/metal_eco.tcl`` runs in three steps, each a layout session of its own in ``build/metal``:

#. ``edit`` reads the released top's final database and takes, among the spare groups in which every kind that the
   fix needs is free, the one nearest the load, and in it the spare of each kind nearest the load. Each tapped signal
   goes on the net of its port's buffer tree that comes nearest the group. The spares' inputs leave their tie nets for
   the tapped nets, their outputs drive new nets, and the load moves to the fix's output. The old wire stays on the
   load and passes to the fix's output net, cut at the old driver's pin, and the old net is routed anew from its
   driver. The step writes the edited DEF and the list of spares, nets and cuts (``fix.tsv``), and
   ``scripts/def_splice.py cut`` removes the cut via.
#. ``route`` reads that DEF in a scratch session. Every net that the fix leaves alone becomes a special net whose
   wire is turned into special shapes, so that the router can neither move nor reroute it. The tapped nets keep their
   wire and gain a branch, and the new nets, the old net and the group's tie nets are routed anew on M2 and M3. The
   step prints, for each changed net, its wire and what it gained and lost by layer.
#. ``scripts/def_splice.py splice`` puts the changed nets, pins and wiring, into the edited DEF, whose other nets are
   text for text those of release 1.2. ``finish`` reads the result, runs the router's checker over the whole layout
   and the wiring check (opens, dead ends, rings), and saves it as ``6_1_fill.odb`` of the flow variant ``metal``, from
   which the flow's final stages write the views that are copied to ``build/metal/final``. The fill cells are those
   of release 1.2, since no cell moves.

No cell is added, removed, moved or resized. The fix's sign-off configuration, ``signoff/gunnel_fec_metal.toml``,
freezes the released top's final DEF, keeps its ports, pins, outline, clock tree, placement and base layers, and holds
every layer from V3 up. It is judged as the top is, with the patched RTL, the patched testbench and planted faults of
the change. ``make own-checks`` adds the fix's own checks: the floorplan check on the fixed top with the spares in use
held to ``eco/spares_used.txt``, the wire and delay of each stage of the fix at SS and FF (``make
metal-connections``, and ``make metal-connections-bad`` at half the budget), the scan shift through its final
netlist, the four-state reset check on the patched RTL, the Vt share and port skew on its final DEF, and its share of
the IR drop. ``make metal-flat-timing`` times it flat with the partition in all four places and gives the same
verdict as for the released top. ``make signoff`` builds its report and ``make own-checks`` takes its verdict.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth-quad``, ``make synth-top``
     - netlists and cell counts by threshold voltage of each level
   * - ``make place-quad``
     - the partition through detailed placement, with its slack and utilization
   * - ``make cts-quad``
     - the partition through the clock tree
   * - ``make route-quad``, ``make final-quad``, ``make abstract-quad``
     - the routed partition, its GDS, DEF and netlist, and its abstract
   * - ``make cts-top``, ``make route-top``, ``make final-top``
     - the top through the clock tree, routed, and its GDS, DEF, netlist and SPEF
   * - ``make flat-timing``
     - both levels timed as one design in both modes at SS and FF, in ``build/flat``, and the verdict on their slack
   * - ``make flat-timing-bad``, ``make flat-timing-clock-bad``
     - the flat verdict failing on written tables and on a real run with the core clock at 900 ps
   * - ``make prove-quad``
     - equivalence of the placed netlist with the RTL
   * - ``make check-floorplan``, ``make check-floorplan-bad``
     - floorplan, scan and spare targets on the placed partition, and the check failing on a bad floorplan
   * - ``make check-floorplan-top``, ``make check-floorplan-spares-bad``
     - spare targets on the placed top, and the check failing on a partition with spares removed
   * - ``make check-floorplan-reach-bad``
     - the check failing on a top whose first spare group stands out of reach of its logic
   * - ``make loadless-quad``, ``make loadless-top``, ``make loadless-bad``
     - cells that drive nothing in each level's final netlist, and the check failing on one added
   * - ``make early``
     - sign-off's early checks of constraints and taps, on the placed partition and the synthesized top
   * - ``make ci``
     - the sign-off configuration, design and bench checks of both levels, then all of the above but the clock tree
   * - ``make eco-synth``
     - while ``eco/`` holds a patch: the patched RTL and its netlist
   * - ``make eco-patch``, ``make eco-final``
     - while ``eco/`` holds a functional ECO: the ECO's edits and report, and the ECO placed, routed and finished in
       ``build/eco/final``
   * - ``make eco-flat-timing``
     - while ``eco/`` holds a functional ECO: the ECO's top and the partition timed as one design, in
       ``build/eco/flat``, and the verdict on their slack
   * - ``make eco-patch-bad``
     - while ``eco/`` holds a functional ECO: the patch engine on a pair of registers, passing one change and stopping on
       three faults
   * - ``make metal-final``, ``make abstract-metal``
     - while ``eco/`` holds a metal-only fix: the fixed top in ``build/metal/final``, and its views
   * - ``make metal-flat-timing``, ``make metal-connections``
     - while ``eco/`` holds a metal-only fix: the fixed top and the partition timed as one design, and each stage of
       the fix against the spare budget

``make ci`` runs in about ten minutes on four threads. ``THREADS`` sets the threads of each tool run.
