Top floorplan
=============

The top ``gunnel_fec`` is built around a spine of the 16 deinterleaver banks in the middle of the die. The spine has
two rows of eight fakeram7_2048x39 banks with a central strip between them, and a column of two partitions stands on
each side of it. Symbols leave each partition on its inner edge, are written into the four banks of its row that are
nearest to it, are read out into the central strip and leave the die on the east edge as transport-stream bytes. The
ingress pins are on the west edge, the egress pins on the east edge, both on the centre line, and the register port
takes the north-west corner. Every position is derived from the sizes of the macros and the channel widths in
``flow/gunnel_fec/config.mk``, and the scripts find the macros by instance name, so the plan follows the partition's
outline when it changes.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (um)
     - Derivation
   * - bank (fakeram7_2048x39)
     - 20.33 x 166.6
     - the kit's LEF
   * - partition (``fec_quad`` abstract)
     - 63.82 x 96.00
     - the partition's outline
   * - channel of a bank pair
     - 12.0
     - ``BANK_CHANNEL``
   * - gap between two pairs
     - 1.728
     - two row halos of 0.864, so no row is left between banks that stand back to back
   * - spine width
     - 215.8
     - 8 x 20.33 + 4 x 12 + 3 x 1.728
   * - central strip
     - 30.2
     - ``CENTRAL_STRIP``, rounded up to whole rows
   * - spine height, core height
     - 363.7
     - 2 x 166.6 + 30.2, rounded up to whole rows
   * - channel between a partition and the spine
     - 12.0
     - ``SIDE_CHANNEL``
   * - channel between the two partitions of a pair
     - 10.9
     - ``QUAD_CHANNEL`` of 10.8 (40 rows), widened to the row grid, at most 12
   * - core width
     - 367.5
     - 2 x 63.82 + 2 x 12 + 215.8
   * - die
     - 369.6 x 365.9
     - core and 1.08 (four rows) on every side

The specification's estimate of about 390 x 375 um rests on a partition of 70 x 105 um. The die is recomputed from the
partition's abstract at every floorplan.

Bank spine
----------

In each row the banks face each other in pairs across a channel of 12 um. The west bank of a pair is mirrored (MY), so
that its pins, which the kit puts on the left edge on M4, face east into the channel, and the east bank stands in R0
with its pins facing west. Both banks of a pair are served from their channel. Neighbouring pairs stand back to back,
where the banks have no pins. The rows are flush with the south and north edges of the core.

Channel 4p+k is bank k of partition p, counted from the west, in the row on the partition's side. The west partitions
own the four western banks of their row and the east partitions the four eastern ones.

.. list-table::
   :header-rows: 1

   * - Row
     - Banks from west to east (channel)
     - Orientation
   * - north
     - 0, 1, 2, 3, 8, 9, 10, 11
     - MY, R0, MY, R0, MY, R0, MY, R0
   * - south
     - 4, 5, 6, 7, 12, 13, 14, 15
     - MY, R0, MY, R0, MY, R0, MY, R0

Along its edge a bank has its read data in the lowest 67.5 um, its write data from 70 to 138 um and its address,
enables and clock from 140 to 165 um. The read data of the north row therefore come out next to the central strip,
and the address and control pins of the south row lie next to it.

The central strip holds the RS decoder with its block buffer (fakeregfile_64x64, 8.36 x 28.0 um, in R0 with its pins
to the west) in the middle of the strip, the 16-bank read mux, the MPEG sync and the egress FIFO. The placer puts
the MPEG sync west of the block buffer, the RS decoder east of it and the egress FIFO nearest the east pins.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Channels
     - Place
     - Orientation
     - Lower left (um)
   * - ``u_quad0``
     - 0 to 3
     - north-west
     - R0
     - 1.080, 188.208
   * - ``u_quad1``
     - 4 to 7
     - south-west
     - MX
     - 1.080, 81.286
   * - ``u_quad2``
     - 8 to 11
     - north-east
     - MY
     - 304.722, 188.208
   * - ``u_quad3``
     - 12 to 15
     - south-east
     - R180
     - 304.722, 81.286

Each partition carries every signal pin on its inner edge, which faces the spine in all four orientations. The
partitions stand flush with the west and east edges of the core, and the two of a pair are split on the spine's
centre line by a channel of 10.9 um that carries the ingress wires from the west pins. The 12 um channel between a
partition and the spine holds the arrival registers of its symbols, the repeaters of the ingress bus and of the room
flags, and the settings and status wiring. The partitions block M1 to M5, so the top's wires cross them on M6 and M7.
The corners above and below the partitions are free for the register port and the status logic.

Placement of the logic
----------------------

Each pair of banks keeps its own logic in the channel between the two banks. The registers of a bank carry its index
in their names (``u_deinterleaver.g_channel[c].u_bank``), and the gates between them, which synthesis names by number,
are assigned to a bank when every register that they reach within a fan-out of 16 belongs to it. Both banks of a pair
form one group whose region is the channel less the row halos. Gates that reach two banks or shared logic, such as the
slot planners and the read mux, stay free and are placed by the timing-driven placer. A region is a fence to the
legalizer, which keeps other cells out and pulls members back in from any distance, so before detailed placement each
cell over a bank row joins the group of the nearest channel and each member that the repairs moved away leaves its
group. The groups are removed before the clock tree, once the logic has its place.

The long top nets (ingress to the east partitions, about 320 um, the room flags and ``in_hold``) need repeaters placed
for timing, so setup is repaired after the slew and load repair of placement and before the clock tree.

The kit's SRAMs need about 50 ps of hold at every corner, which takes up to five buffers on an input. A bank has 52
inputs (write data, address, write and chip enable), which come to about 18 um2 of buffers. A strip 2.16 um wide along
the pin edge of every bank, starting 0.54 um past the halo so that the row endcaps stay outside it, is held to 40%
density, which leaves about 215 um2 free along a bank. The block buffer has the same strip on its pin side. The rows in
a channel are 10.3 um wide, and the taps of the endcaps and every 20 um keep every cell within 30 um of a tap.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, at least 0.192 um apart, in
the order listed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports
   * - west
     - the channel between ``u_quad0`` and ``u_quad1``
     - ``clk``, ``rst_n``, ``in_valid``, ``in_channel``, ``in_soft_i``, ``in_soft_q``, ``in_ready``
   * - east
     - the channel between ``u_quad2`` and ``u_quad3``
     - ``out_valid``, ``out_channel``, ``out_sop``, ``out_data``, ``out_ready``
   * - north
     - above ``u_quad0``
     - ``hclk``, ``hresetn``, ``ahb_*``, ``scan_in[19]``, ``scan_out[19]``
   * - north
     - above the west side channel
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - south
     - below the west side channel
     - ``scan_in[7:4]``, ``scan_out[7:4]``
   * - north
     - above the east side channel
     - ``scan_in[11:8]``, ``scan_out[11:8]``
   * - south
     - below the east side channel
     - ``scan_in[15:12]``, ``scan_out[15:12]``
   * - north
     - over the middle of the spine
     - ``scan_en``, ``scan_in[18:16]``, ``scan_out[18:16]``

The scan pins of each partition lie beside the end of its inner edge that carries its own scan pins. The top's three
``clk`` chains (``scan_in[18:16]``) and its ``hclk`` chain (``scan_in[19]``) are stitched by location after global
placement.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails along every row
     - 0.018
   * - M5
     - VDD and VSS straps over the rows and the banks, cut around the partitions; 1.08 um apart over the block buffer
     - 0.12, 0.072, 5.4
   * - M6
     - horizontal straps over the whole die; 5.4 um apart over the partitions
     - 0.288, 0.096, 10.8
   * - M7
     - vertical straps over the whole die
     - 0.544, 0.4, 10.8
   * - M8
     - horizontal mesh over the whole die
     - 1.6, 1.0, 10.8
   * - M9
     - vertical mesh over the whole die, the top's supply pins
     - 1.6, 1.0, 10.8

Each layer from M5 up meets the next through via arrays where their straps cross, and the rails reach the M5 straps
through via stacks. A stack from M5 straight to M8 is not used: its M6 landing pad takes the height of the M8 strap
and breaks the M6 maximum width of 0.64 um. The banks' supply pins run east to west on M4 and meet the M5 straps that
cross them, three or four pairs over every bank. The partitions' M5 straps, 5.4 um apart, are their supply pins and
meet the top's M6 straps. The connections from M6 upwards use a cut pitch of 0.114 um, since the default via arrays
break the kit's spacing of V6 and of the vias between M8 and M9. The platform gives M8 and M9 no resistance, which
stops the drop analysis, so ``top_set_rc.tcl`` sets one for them.

The static drop analysis draws the current of a macro through one place of its supply pins. The block buffer
(1 mW by the specification's split) and each partition (15.9 mW, its own sign-off run q8) then load the straps
nearest that place, so the grid is denser there: eight pairs of M5 straps over the block buffer, and M6 straps every
5.4 um over the partitions. With the grid of run t22 the drop was 4.7% at the block buffer and 2.4% at the partitions;
with this one it is 1.68% at the block buffer and 0.9% at the partitions (run t25). The block buffer's column also
carries the horizontal wires across the central strip, which is why M6 stays at 10.8 um elsewhere; at 5.4 um over the
whole die, global routing overflowed there by one track (run t24).

Straps at a memory's edge
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid generator leaves a crossing open, without a via, where an M5 strap lies across the end of a memory's M4
supply pin and overlaps it by less than a V4 via needs (PDN-0110). Release 1.0 had 490 such crossings, each where
a strap overlapped a pin's end by 0.04 um.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - Level
     - Memories
     - Open crossings in release 1.0
     - Placement from release 1.2
   * - partition
     - both traceback SRAMs, east end of their pins (0.048 to 16.672 um)
     - 2 x 28 pins on VDD (strap 16.632 to 16.752 um)
     - M5 strap offset 0.36 um in place of 0.3 um, so the VDD strap starts at 16.692 um, clear of the pins' end,
       and the VSS strap lies wholly on them
   * - top
     - banks of channels 0 and 4, west end of their pins (from 76.998 um)
     - 2 x 217 pins on VSS (strap 76.920 to 77.040 um)
     - both banks 0.1 um further west, so that the VSS strap lies wholly on their pins

The pins were still fed by the other straps that cross them, so no supply pin was left unconnected, and the drop
figures of release 1.0 (0.31% on the partition's VDD in run q11, 1.68% at the top in run t36) include the open
crossings. From release 1.2 both levels' grid logs hold no PDN-0110 (runs q16 and t45), and the floorplan check fails
on any PDN-0110 in a level's layout logs.

Clock tree
----------

The clock enters on the west edge on the centre line. The tree builder clocks the top's own registers and the clock
pins of the 16 banks and the block buffer, with ``BUFx12_ASAP7_75t_L`` and clock wires estimated on M5. The memories'
clock pins stay on the clock net while the tree is built and get a leaf buffer of their own, balanced with the
registers. Taken off the net and hung on the nearest register leaf afterwards, the pins of the north row, which lie at
the far end of their banks, were clocked about 180 ps after the registers around them.

The partitions' clock pins are left off the tree builder's net, because its macro tree reached the east pair 49 ps
after the west pair. They get a branch of their own (``top_clock_branch.tcl``):

* a trunk buffer at the clock port, and repeaters at most 90 um apart on the long wires;
* a root on the spine's centre line, against the west edge of the block buffer, which stands on the centre and
  leaves only M6 to cross it, so that only one arm crosses;
* one arm buffer for each pair, on the centre line at mirrored places beside the pairs' inner edges;
* a leaf buffer beside each partition's clock pin, which keeps the pin's slew near 14 ps at SS.

The script then times the placed top at SS. A partition's registers count at its pin's arrival plus the insertion
delay of its timing view (about 175 ps at SS). Delay stages of ``BUFx2_ASAP7_75t_L``, about 21 ps each, go ahead of
the tree builder's root, or of the partition root, until the partitions lie within 8 ps of 15 ps after the mean
arrival of the top's registers, which the port budgets count from. The lag gives the ingress, which crosses the die
to the east pair, a little of the cycle. After the tree the constraints are read again, so that port delays refer to
the built tree, and setup and hold are repaired at both corners with 10 ps of hold margin.

The branch is matched but long: about 300 ps from the west-edge port to the east pair's pins, behind which the
partitions' own trees add 175 ps, so the top's tree takes seven or eight delay stages and the registers are clocked
about 60 ps later than with the tree builder's macro tree (run t25).

.. list-table::
   :header-rows: 1

   * - Clock figure of the routed top
     - SS
     - FF
     - Limit
   * - ``clk`` registers of the top, arrival (ps)
     - 405.3 to 458.7, mean 426.2
     - 230.4 to 265.3, mean 242.4
     -
   * - registers of the partitions, mean arrival (ps)
     - 427.7 to 437.2
     - 250.4 to 258.9
     -
   * - top registers at ports, furthest from the mean (ps)
     - 11.6
     - 5.8
     - 30
   * - port-register groups across the partitions, spread (ps)
     - 27.8
     - 26.7
     - 30

The figures are those of release 1.2 (run t45). The registers' arrivals come from flat timing with both levels'
parasitics (see :doc:`flow`), the top's port registers from sign-off's timing of the routed top, and the spread of the
groups that reach the partitions from the port-skew check on the final layout, with each partition counted at its pin
and view. The spread is widest in the ingress group, which reaches the east pair across the die. In release 1.0.1 it
was widest in the scan group (29.0 ps at SS, run t39), whose chain-end registers then lay early in the top's tree.

Routing
-------

The top routes signals on M2 to M7. The block buffer stands in the middle of the central strip and leaves only about a
micron of it free above and below, so it blocks M2 to M4 just where the strip is crossed by the most wires. The read
mux, the MPEG ring and the output of the RS decoder to the MPEG sync, which stand on either side of the buffer, cross
it with about 730 nets. Over the buffer they all run on M6, the only horizontal layer left, and the via stacks from
the M5 straps to the mesh take some of its tracks as well. The platform keeps a quarter of every layer free for access
to cell pins, which left the column over the buffer some 40 tracks short in global routing. No pin at the top lies on
M6, so ``top_global_route.tcl`` gives M6 its full capacity. Global routing then ends without overflow, with M6 at 5%
of its tracks over the whole die and nearly full over the buffer, and detailed routing ends without a violation.

.. figure:: images/gunnel_fec_metal.png
   :width: 60%

   The routed top (run t36) on M4 to M7, with the partitions' own wiring on M4 and M5 and the strap mesh.

Filler cells fill every row after detailed routing. The final stage merges the partition's GDS into the top's for
its four instances, and leaves the memories, which have no layout in the kit, as empty cells.

Spare cells
-----------

Both levels carry spare cells, so that a later logic fix can be made in metal alone, on the base layers of the
released layout. The spares are placed in groups on a grid before global placement, fixed in place (FIRM), and
connected so that a fix only has to cut and reroute signal wires. After global placement every group that no cell of
the level's logic can reach is removed again. The partition's spares sit in its one netlist and
layout, so they appear in all four instances, and a fix made in the partition is made in all four alike. A fix that
only one partition instance needs is made at the top, and can act only at that instance's pins.

Mix
~~~

The mix covers the usual shapes of a late fix: an inversion, a gate on an enable, a select, a comparison and one
more register stage. The kit has no multiplexer, so a two-input select is built from ``AO22x2`` and an inverter for
the select, and a hold-or-load register from a spare flop behind that select. Gates have drive x2 where the kit has
it (``AOI21`` and ``OAI21`` come in x1 at most) and buffers x4, so that a spare can drive the wire back to its load
over the full distance below. Every cell is RVT, as are 98.5% of the partition's cells after synthesis, and none
matches ``DONT_USE_CELLS`` (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``, ``DFFHQx4*``) apart from the flop. The flop is
``SDFHx1``, the kind that the scan swap makes of every ``DFFHQN``, and the spare script instantiates it as the scan
swap does, since ``SDF*`` bars it only from synthesis and repair. ``SDFHx1`` has only an inverting output and no
reset, so an added register stage takes an inverter as well, and a register that must reset takes a ``nor2`` ahead of
``D`` on the level's synchronized reset. Top groups therefore carry two inverters.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Partition, per group
     - Top, per group
     - Typical use
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 4
     - 2
     - missed inversion, select of a mux, output of a spare flop
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 2
     - 1
     - repeater for a distant input, hold delay
   * - ``nand2``
     - ``NAND2x2_ASAP7_75t_R``
     - 3
     - 1
     - enable, gating
   * - ``nor2``
     - ``NOR2x2_ASAP7_75t_R``
     - 3
     - 1
     - enable of low-active signals, reset of a spare flop
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 2
     - 1
     - set or clear term
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 2
     - 1
     - set or clear term
   * - ``ao22``
     - ``AO22x2_ASAP7_75t_R``
     - 2
     - 1
     - two-input select with an ``inv``
   * - ``xnor2``
     - ``XNOR2x2_ASAP7_75t_R``
     - 2
     - 1
     - comparison, parity, controlled inversion
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 4
     - 1 for each clock with registers in the group's bin, none in a bin without registers
     - added register stage, hold-or-load register
   * - tie cells
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - one for every 8 tied inputs
     - one for every 8 tied inputs
     - spare inputs, constants for a fix

Count
~~~~~

Each level must keep at least 1% of its logic cells as spares (``SPARE_MIN_SHARE``), counted after global
placement, once the groups out of reach are gone. The partition's 4,055 registers make a register fix as likely as a
gate fix, so each group has four flops. The top's count follows from its spacing, not from the floor: its logic lies
in narrow channels spread over a large die, so it needs many small groups. The counts that the layout of release 1.2
placed are given in the run record of the spares (``runs/spare_cells.rst``). The layouts of release 2.4 (runs q27
and t73) keep these:

.. list-table::
   :header-rows: 1

   * - Count after global placement
     - Partition
     - Top
   * - groups placed, removed after global placement, removed after the placement repair, kept
     - 6, 0, 0, 6
     - 128, 23, 3, 102
   * - spares placed, kept
     - 144, 144
     - 1,232, 1,003 (five flops added, four on ``clk`` and one on ``hclk``)
   * - spares kept, share of the logic cells
     - 1.22% of 11,765
     - 4.18% of 24,010

The partition's core is full of logic, so none of its groups goes, and its largest gap from a cell to a spare flop
is 30.2 um. The top's removed groups stood beyond the partitions, in the die's corners and along its
edges. The 23 that global placement left without logic within reach held no flop, since they stood in bins
without registers; the three that the repair after placement left so (``spare_g06`` to ``spare_g08``) held gates
alone and go before detailed placement (``spare_reach.tcl``, its late pass). After the clock tree and routing the
top's 1,003 spares are 3.58% of its 28,010 logic cells, because the tree and the repairs add cells after the floor is
counted.

Spacing
~~~~~~~

A fix takes a signal from its source to a spare and from the spare to its load, so in the worst case it adds two
wires of the distance *d* from the fixed cell to the spare, and the spare's own delay. The budget for that is 100 ps
at SS, a tenth of the ``clk`` cycle, which a path must have as slack for a metal-only fix. With the flow's wire
values for signals in ``set_rc.tcl`` (the platform's, 32.3 ohm and 0.173 fF a micron, between those of M2 and M7),
an x1 driver at SS (6.4 kohm, from the delay slope of ``INVx1`` and ``NAND2x1``) on the way in and an x2 spare
(3.2 kohm) on the way out:

.. list-table::
   :header-rows: 1

   * - Term
     - At *d* = 40 um (ps)
     - Derivation
   * - wire to the spare
     - 53.5
     - 6.4 kohm x (0.173 fF x *d* + 0.6 fF) + 32.3 ohm x *d* x (0.087 fF x *d* + 0.6 fF)
   * - spare gate, intrinsic
     - 17
     - ``NAND2x2`` at SS, 20 ps input slew
   * - wire to the load
     - 29.4
     - as the wire in, with 3.2 kohm
   * - total
     - 99.8
     - 100 ps budget

A fix therefore costs about 1.7 ps a micron of distance to its spare, and every standard cell must have a spare of
each kind within 40 um (``SPARE_MAX_GAP``), measured between cell centres along x and y, as a route runs. The groups
stand on a grid of bins of at most 32 um (``SPARE_GROUP_PITCH``) over the core, one group in every bin that has free
row sites, at the free sites nearest the centre of those sites. A cell then lies at most 32 um from its own bin's
group where the group stands at the bin's centre, which leaves 8 um for a group pulled off the centre by macros and
blockages. Bins without rows, over the partitions and memories at the top, get no group. Groups keep out of the hold
buffer strips and of every other placement blockage.

A group is only of use where a fix can reach it from the logic. After global placement, ahead of the scan stitching,
``spare_reach.tcl`` keeps a group only where a placed cell of the level's own logic lies within its reach of one of
its gates or flops: ``SPARE_MAX_GAP`` less ``SPARE_REACH_MARGIN``, measured as the gap above and by the
floorplan check's rule, exactly in half database units, a distance equal to the reach being within it. By the same
reach a register counts as served by a spare flop on its clock. The margin covers the moves that come after the
step: detailed placement, the clock tree's legalization and the repairs move cells, and remove and add repeaters, so
the nearest logic of a group and a register's nearest spare flop can lie farther away in the placed and the final
layout than where the step judged them. Spares, tie cells, taps, fillers, macros and at the top the partitions do
not count as logic. A removed group takes its tie cells and tie nets with it. The step prints the
groups removed and the counts that are left, and stops the stage when the spares fall under ``SPARE_MIN_SHARE``.

Placement repair can still put a repeater where a group was removed. A scan link that crosses a bare strip of the top
(from the south channel to the registers north of a partition) is buffered along its way, and in the layouts of commit
71e13e8, on the RTL of release 2.0, one such buffer stood 50.2 um from the nearest spare. Buffers and inverters whose loads are scan inputs and
scan outputs alone carry nothing that a fix could change, so the floorplan check holds them to no gap.

The budget holds for one spare gate on the way. A fix of two gates in series (a select from ``inv`` and ``ao22``), or
one whose second input comes from farther than 40 um (an enable from across the partition), exceeds it by 50 to
140 ps. Such a fix puts a spare ``buf`` at the far source, and its path needs that much more slack, which the fix's
own timing run must show. A fix on a path from ``clk`` to ``hclk`` goes ahead of the launching flop, never between
it and the synchronizer, which must be fed from a flop.

Connections
~~~~~~~~~~~

Every spare gate input is tied, the inputs of ``inv`` and ``buf`` to ``TIEHI`` and the others to ``TIELO``, so that
each group offers both constants to a fix. A tie cell drives at most 8 inputs (``SPARE_TIE_FANOUT``), so that no tie
net needs repair, and a group has as many tie cells as that needs. Gate outputs are left open. The gates, the tie
cells and the tie nets are ``dont_touch``, so that neither repair nor the removal of unloaded logic changes them.

.. list-table::
   :header-rows: 1

   * - Flop pin
     - Partition
     - Top
   * - ``CLK``
     - ``clk`` port net, ahead of the clock gates
     - the port net of each clock that has registers in the group's bin
   * - ``D``
     - ``TIELO``
     - ``TIELO``
   * - ``SE``
     - ``scan_en``
     - ``scan_en``
   * - ``SI``, ``QN``
     - scan chain, stitched by place with the other registers
     - scan chain of the flop's clock

At the top the script finds the registers of each clock by a trial global placement, which it undoes before the
flow's own placement, so that ``hclk`` flops stand among the register port's registers and ``clk`` flops wherever
``clk`` registers lie. A group in a bin with registers takes a flop on each clock that has registers within two bins
of it. In release 2.0 the flow's own placement put some ``hclk`` status registers a bin below the trial's, 59.3 um
from the nearest ``hclk`` flop under the rule of release 1.2, which counted the group's own bin alone, and release 2.0
took in the neighbouring bins. In release 2.1 the gated design moved the register port's ``phase_write`` register to
48.9 um from the nearest ``hclk`` flop under that rule (run t51), so the reach is now two bins. Groups in bins without registers hold gates only:
a flop there would draw the clock tree into an empty corner, where in the first layout with spares (run t40) it
lengthened the tree and, as the last flop of a chain, widened the skew of the scan ports' registers to 32.0 ps.

The flops hang on their clock now, because connecting a clock pin later would load a leaf of the built tree and
change its skew, a change that a metal-only fix cannot balance. A flop with its clock pin tied instead would also
stop the flow check, which admits no unclocked register. The flops are not ``dont_touch``, because a
``dont_touch`` flop on a clock net stops the tree builder (ODB-0370); each drives the next scan input, so no step
removes it as unloaded. Their clock pins toggle every cycle while ``D`` holds 0, so they add clock power but little
data power. The tree builder balances them with the registers around them. At the top, groups with flops also stand
at the far ends of the channels, where few other registers lie, so the tree reaches further and the spread of the
register arrivals grows. The limit that counts is the one on the registers at ports (30 ps). A fix that needs
a register behind one of the partition's clock gates adds an ``AO22``-based hold-or-load select in place of the
gate's enable.

The spare flops are on the scan chains, so a flop put into service by a fix is scanned like every other register,
and a fix changes only its ``D`` and adds a load to its ``QN``. The chains grow by the spare flops, which keeps them
balanced since the stitching spreads them by place. A chain neither starts nor ends on a spare flop
(``scan_stitch.tcl``), so the registers at the scan ports are those of the design.

Names
~~~~~

Groups are numbered from 0 in the order the script makes them, by rows of bins from the south-west. Each instance
is named ``spare_g<group>_<kind>_<index>`` (``spare_g03_nand2_1``), the tie cells ``spare_g<group>_tielo_<index>``
and ``spare_g<group>_tiehi_<index>``, and their nets ``spare_g<group>_zero_<index>`` and
``spare_g<group>_one_<index>``, so that a later table of frozen cells can name them.

.. list-table::
   :header-rows: 1

   * - Setting (``config.mk``)
     - Partition
     - Top
   * - ``SPARE_GROUP_PITCH`` (um)
     - 32
     - 32
   * - ``SPARE_MAX_GAP`` (um)
     - 40
     - 40
   * - ``SPARE_REACH_MARGIN`` (um)
     - 10
     - 10
   * - ``SPARE_TIE_FANOUT``
     - 8
     - 8
   * - ``SPARE_MIN_SHARE`` (% of logic cells)
     - 1
     - 1
   * - ``SPARE_CELLS``
     - kind:cell:count, as the mix table
     - kind:cell:count, as the mix table
   * - ``SPARE_CLOCKS``
     - ``clk``
     - ``clk hclk``

``spares.tcl`` runs on the floorplan's database, after the taps and the power grid and before global placement,
and ``spare_reach.tcl`` after global placement. The floorplan check runs on each level's placed DEF (``make
check-floorplan``, ``make check-floorplan-top``) and on the top's final DEF (``make check-floorplan-final-top``). It
counts the spares of each kind, fails on a missing kind or one that is not fixed in place, and measures the largest
distance from any placed standard cell to its nearest spare of each kind, between centres along x and y and exactly
in half database units, so that a distance equal to the gap passes, as in ``spare_reach.tcl``. It prints the groups,
the spares, their share of the logic cells and the gap, and fails on a share under ``SPARE_MIN_SHARE`` and on a group with no logic
cell within the gap. ``make check-floorplan-reach-bad`` moves the first group of the placed top to the point of the
die farthest from its logic and shows the check failing on that group. Each flop is counted by the port of ``SPARE_CLOCKS`` that its clock pin reaches back through the
tree's buffers, inverters and clock gates, and its gap is measured from the registers of that clock alone, so the
``hclk`` flops are held to ``SPARE_MAX_GAP`` from the register port's logic as the ``clk`` flops are from the rest.

The check also lists every spare in use, with the net on each pin. A spare is in use when an input other than a
flop's ``CLK``, ``SE`` or ``SI`` is off the tie nets, or when its output drives a load, which for a flop means any load
besides the next scan input. A metal-only fix names the spares that it takes in a list (``--spares-used``, one
instance a line), and the check fails on a spare in use that the list does not name and on a listed one that is not
in use. Without a list every spare in use fails, as it must on a released base. ``make check-floorplan-metal-bad``
moves one spare input off its tie net in a copy of the top's final DEF and shows the check failing on it. On the
layouts of release 1.2 (runs q17 and t46, which rebuilt q16 and t45 byte for byte), release 2.0 (runs q19 and t49)
and release 2.1 (runs q23 and t56, groups out of reach removed) the check gives these figures, the same in the top's
placed and final DEF but for the largest ``clk`` gap, 24.0 um placed and 24.2 um final:

.. list-table::
   :header-rows: 1

   * - Floorplan check
     - Partition, 1.2
     - Top, 1.2
     - Partition, 2.0
     - Top, 2.0
     - Partition, 2.1
     - Top, 2.1
   * - flops on ``clk``, for registers
     - 24, for 4,055
     - 43, for 3,855
     - 24, for 4,055
     - 55, for 3,855
     - 24, for 4,055
     - 59, for 3,855
   * - flops on ``hclk``, for registers
     - none
     - 9, for 1,772
     - none
     - 18, for 1,772
     - none
     - 30, for 1,772
   * - largest gap on ``clk``, ``hclk`` (um)
     - 30.5, none
     - 28.0, 29.2
     - 30.1, none
     - 27.0, 28.1
     - 30.2, none
     - 24.0, 33.8
   * - spares in use
     - none of 144
     - none of 1,204
     - none of 144
     - none of 1,225
     - none of 144
     - none of 1,043

Stages
------

The top runs through the same stages of OpenROAD-flow-scripts as the partition, with these hooks in ``flow/scripts``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hook
     - Work
   * - floorplan
     - ``top_floorplan.tcl``
     - die and core from the macro sizes and channels
   * - floorplan
     - ``top_pins.tcl``
     - pin groups
   * - floorplan
     - ``scan_replace.tcl``
     - scan flops
   * - macro placement
     - ``top_macros.tcl``
     - partitions, banks, block buffer, hold buffer strips
   * - macro placement
     - ``top_regions.tcl``
     - bank channel groups
   * - taps
     - ``tapcell.tcl``
     - endcaps and taps at most 20 um apart, rows cut at the halos
   * - power grid
     - ``top_pdn.tcl``
     - rails and straps on M5 to M9, denser over the block buffer and the partitions
   * - floorplan, last
     - ``spares.tcl``
     - spare groups, fixed, with their tie cells
   * - global placement
     - ``post_global_place.tcl``
     - spare groups out of reach removed (``spare_reach.tcl``), scan stitching (``scan_stitch.tcl``) and the memory
       clock gates beside their macro pins (``macro_clock_gates.tcl``)
   * - placement
     - ``top_repair.tcl``
     - setup repair of the long nets after slew and load repair
   * - detailed placement
     - ``top_region_members.tcl``
     - group membership of the repairs' cells
   * - clock tree
     - ``top_cts.tcl``
     - groups removed, memory clock gates kept on the tree
   * - clock tree
     - ``top_clock_branch.tcl``
     - the partitions' matched branch, then the scan chain ends chosen again (``scan_ends.tcl``)
   * - clock tree
     - ``cts_post.tcl``
     - constraints read again, setup and hold repair
   * - global routing
     - ``top_global_route.tcl``
     - M6 without a reserve for pin access
   * - all
     - ``top_set_rc.tcl``
     - wire values, with M8 and M9
