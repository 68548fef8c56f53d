Integration notes
=================

A gateway chip carries two instances of ``gunnel_fec``, each serving 16 SC-QAM channels, for 32 channels in all. The
block is a hard macro built in ASAP7 for a 1.0 GHz core clock. Inside it the partition ``fec_quad`` is placed four
times beside a spine of 16 deinterleaver banks (see :doc:`floorplan`). Ports, registers and their behaviour are given
in :doc:`interface`. This manual gives what the chip needs around the block for release 2.1. Its function, ports and
registers are those of release 2.0 (see "Registers"). Every register group that holds its value in some cycles runs
on a clock gate of its own, as every SRAM clock has since release 2.0, which lowers the block's power on the workload
(see "Power"). Both levels are laid out afresh from the RTL on the floorplans, pins, outlines and power grids of
release 2.0. The figures come from one clean sign-off run of commit 5fbdb8a in a fresh clone with an empty build
folder (runs q23 and t56).

Hand-off set
------------

``make handoff`` gathers the views into ``build/handoff``, one folder for each level, with ``manifest.sha256``, which
lists every file with its SHA-256 (``sha256sum -c manifest.sha256`` in that folder verifies the set). The set is
written beside its place and moved there only once it is complete.

The top's layout, netlist and parasitics come from ``build/gunnel_fec/final``, and its abstract and timing views are
written from its final database into ``build/gunnel_fec/abstract``. The partition's files come from
``build/fec_quad/final`` and ``build/fec_quad/abstract`` in the same way. The ports and their pin places are those of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File (``gunnel_fec/``)
     - Content
   * - ``gunnel_fec.gds``
     - layout, with the partition's layout merged into its four instances; the SRAMs are empty cells
   * - ``gunnel_fec.lef``
     - abstract: outline, pins and obstructions
   * - ``gunnel_fec_slow.lib``, ``gunnel_fec_typical.lib``, ``gunnel_fec_fast.lib``
     - timing views at SS, TT and FF
   * - ``gunnel_fec.v``
     - routed netlist, with the partitions as instances of ``fec_quad``
   * - ``gunnel_fec.spef``
     - parasitics of the top's own wires, for every corner
   * - ``gunnel_fec_func.sdc``, ``gunnel_fec_shift.sdc``
     - constraints of the functional and scan shift modes

``fec_quad/`` holds the same kinds of file for the partition: ``fec_quad.gds``, its abstract ``fec_quad.lef`` with
``fec_quad_slow.lib``, ``fec_quad_typical.lib`` and ``fec_quad_fast.lib``, its netlist ``fec_quad.v``, its parasitics
``fec_quad.spef`` and its constraints ``fec_quad_func.sdc`` and ``fec_quad_shift.sdc``. One netlist and one SPEF
serve all four places. For timing across both levels, link ``gunnel_fec.v`` with ``fec_quad.v`` and read the
partition's SPEF once for each place with ``read_spef -path u_quadN``.

The extraction of ASAP7 has one set of rules for every corner, so each level has one SPEF, which SS, TT and FF share.
A timing session with several corners must read it once for each corner (``read_spef -corner``), because OpenROAD
annotates only the first corner otherwise. Each timing view is written in a session with its corner alone and without
driving cells, so the views carry the block's own delays only. Both levels' views are written from the flow
constraints without the false path on setup from ``scan_en``, so each carries a setup and a hold arc from ``scan_en``
to its clocks. The chip's shift mode then times the enable into the block, and a shift-mode run across both levels
times it into each partition; the chip's function mode holds ``scan_en`` at 0 by case analysis. The views of
releases 1.0 and 1.1 carried no such arc at the top and the hold arc alone in the partition.

Constraints
-----------

The hand-off constraints are plain SDC. They need neither the project's helper nor its variables, and state their
units (ps and fF) in their first line. They are written from a timing session of each mode on the routed netlist
and parasitics at SS, TT and FF, with the project's own constraints of the mode read. Every port delay keeps the clock
pin of the register that the project's constraints chose as its reference, the one nearest the mean arrival of its
clock at all three corners, and a comment gives that register's arrival at each corner. The sign-off times each
corner in a session of its own, where the register nearest the mean can differ from corner to corner, so its budgets
can differ from these by the difference in clock arrival between the two registers. Every exception carries the
reason given for it in the project's constraints.

``make handoff-sdc-check`` reads the hand-off set of each level and mode in a fresh session and holds the worst setup
and hold slack of each corner, of the paths through each port and between each pair of clocks to within 1 ps of what
the project's constraints give in the same session. ``make handoff-sdc-bad`` shows the check failing on the
partition's functional constraints with one budget moved by 20 ps.

The kit's clock gate loses its rising arc in the timer when ``scan_en`` holds it open, which leaves every gated
register without a clock in the scan shift mode. The project's timing reads copies of the kit's sequential libraries
without the condition that disables that arc, and a chip-level run of the shift mode needs the same.

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north and south edges. Places are the pin centres,
along the west and east edges from the south corner and along the north and south edges from the west corner, on a
die of 369.63 x 365.85 um.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 10 20

   * - Edge
     - Ports
     - Direction
     - Layer
     - Place (um)
   * - west
     - ``clk``
     - input
     - M4
     - 181.452
   * - west
     - ``rst_n``
     - input
     - M4
     - 181.548
   * - west
     - ``in_valid``
     - input
     - M4
     - 181.644
   * - west
     - ``in_channel[3:0]``
     - input
     - M4
     - 181.740 to 182.028
   * - west
     - ``in_soft_i[9:0]``
     - input
     - M4
     - 182.124 to 182.988
   * - west
     - ``in_soft_q[9:0]``
     - input
     - M4
     - 183.084 to 183.948
   * - west
     - ``in_ready``
     - output
     - M4
     - 184.044
   * - north
     - ``hclk``
     - input
     - M5
     - 56.268
   * - north
     - ``hresetn``
     - input
     - M5
     - 56.364
   * - north
     - ``ahb_haddr[11:0]``
     - input
     - M5
     - 56.460 to 57.516
   * - north
     - ``ahb_hrdata[31:0]``
     - output
     - M5
     - 57.612 to 60.588
   * - north
     - ``ahb_hready``
     - input
     - M5
     - 60.684
   * - north
     - ``ahb_hreadyout``
     - output
     - M5
     - 60.780
   * - north
     - ``ahb_hresp``
     - output
     - M5
     - 60.876
   * - north
     - ``ahb_hsel``
     - input
     - M5
     - 60.972
   * - north
     - ``ahb_hsize[2:0]``
     - input
     - M5
     - 61.068 to 61.260
   * - north
     - ``ahb_htrans[1:0]``
     - input
     - M5
     - 61.356 to 61.452
   * - north
     - ``ahb_hwdata[31:0]``
     - input
     - M5
     - 61.548 to 64.524
   * - north
     - ``ahb_hwrite``
     - input
     - M5
     - 64.620
   * - north
     - ``scan_in[19]``
     - input
     - M5
     - 64.716
   * - north
     - ``scan_out[19]``
     - output
     - M5
     - 64.812
   * - north
     - ``scan_in[3:0]``
     - input
     - M5
     - 64.908 to 65.196
   * - north
     - ``scan_out[3:0]``
     - output
     - M5
     - 65.292 to 65.580
   * - north
     - ``scan_en``
     - input
     - M5
     - 190.956
   * - north
     - ``scan_in[18:16]``
     - input
     - M5
     - 191.052 to 191.244
   * - north
     - ``scan_out[18:16]``
     - output
     - M5
     - 191.340 to 191.532
   * - north
     - ``scan_in[11:8]``
     - input
     - M5
     - 304.044 to 304.332
   * - north
     - ``scan_out[11:8]``
     - output
     - M5
     - 304.428 to 304.716
   * - east
     - ``out_valid``
     - output
     - M4
     - 185.100
   * - east
     - ``out_channel[3:0]``
     - output
     - M4
     - 185.196 to 185.484
   * - east
     - ``out_sop``
     - output
     - M4
     - 185.580
   * - east
     - ``out_data[7:0]``
     - output
     - M4
     - 185.676 to 186.348
   * - east
     - ``out_ready``
     - input
     - M4
     - 186.444
   * - south
     - ``scan_in[7:4]``
     - input
     - M5
     - 64.908 to 65.196
   * - south
     - ``scan_out[7:4]``
     - output
     - M5
     - 65.292 to 65.580
   * - south
     - ``scan_in[15:12]``
     - input
     - M5
     - 304.044 to 304.332
   * - south
     - ``scan_out[15:12]``
     - output
     - M5
     - 304.428 to 304.716

The supply pins are on M9, where the chip's bumps connect.

.. list-table::
   :header-rows: 1
   :widths: 15 10 10 15

   * - Net
     - Layer
     - Shapes
     - Width (um)
   * - ``VDD``
     - M9
     - 34
     - 1.6
   * - ``VSS``
     - M9
     - 34
     - 1.6

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 18 20 20

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Insertion delay, SS (ps)
     - Insertion delay, FF (ps)
   * - ``clk``
     - west edge
     - 1000 ps
     - 10 ns
     - 436.0
     - 249.5
   * - ``hclk``
     - north edge
     - 2500 ps (400 MHz at most)
     - 10 ns
     - 248.2
     - 142.6

The two clocks have no phase relation. The insertion delay is the mean arrival of the clock at the top's own registers
after its pin, from flat timing of both levels (run t56). The partitions' registers lie 5.6 to 11.9 ps before those
of the top at SS and from 1.1 ps before to 3.9 ps after at FF.
The chip's tree balances the block's clock pins against it.
Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and late, and the
SRAMs by 10%.

Port budgets
------------

Port delays count from the clock arrival at the reference register named in the constraints, which stands for the
mean arrival at the block's registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.
Delays are in ps, maximum first.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - Ports
     - Clock
     - Direction
     - Functional mode
     - Scan shift mode
   * - ``in_valid``, ``in_soft_i``, ``in_soft_q``, ``in_channel``
     - ``clk``
     - in
     - 650, 50
     - 3000, 5
   * - ``in_ready``
     - ``clk``
     - out
     - 650, 0
     - 3000, 0
   * - ``out_valid``, ``out_data``, ``out_channel``, ``out_sop``
     - ``clk``
     - out
     - 450, 0
     - 3000, 0
   * - ``out_ready``
     - ``clk``
     - in
     - 450, 50
     - 3000, 5
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``hclk``
     - in
     - 1000, 50
     - 3000, 5
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``hclk``
     - out
     - 1000, 0
     - 3000, 0
   * - ``scan_in[18:0]``
     - ``clk``
     - in
     - 300, 5
     - 3000, 5
   * - ``scan_out[18:0]``
     - ``clk``
     - out
     - 300, 0
     - 3000, 0
   * - ``scan_in[19]``
     - ``hclk``
     - in
     - 750, 5
     - 3000, 5
   * - ``scan_out[19]``
     - ``hclk``
     - out
     - 750, 0
     - 3000, 0
   * - ``scan_en``
     - ``clk``, ``hclk``
     - in
     - 300, 5 on ``clk``, and 5 minimum on ``hclk``
     - held at 1
   * - ``rst_n``
     - ``clk``
     - in
     - at most 1000 to the synchronizer, no hold check
     - at most 10000, no hold check
   * - ``hresetn``
     - ``hclk``
     - in
     - at most 2500 to the synchronizer, no hold check
     - at most 10000, no hold check

In the functional mode ``scan_en`` is held at 0. The ingress has no register at the top of the block, because the
partitions capture it directly, so the chip's launch and its wire to the west edge must fit the 650 ps. The settings
and status cross between ``clk`` and ``hclk`` inside the block through holding registers and toggle handshakes, and
these paths are bounded by 1000 ps in the functional mode and 10 ns in the shift mode, with no hold check.

Resets
------

Both reset inputs are asynchronous and active low, and each passes a two-flop synchronizer in its own domain. The
internal reset of a domain rises at the third rising edge of its clock after the input falls. The internal AHB reset
falls at the third ``hclk`` edge after ``hresetn`` rises, and the internal core reset at the 16th ``clk`` edge after
``rst_n`` rises, since it outlasts the synchronized input by 13 cycles. The core reset therefore lasts at least 16
``clk`` cycles, long enough for every settings and status transfer in flight between the domains to arrive while it
lasts and for the register port to see it. A pulse of ``hresetn`` must last at least four ``hclk`` cycles. A pulse of
``rst_n`` must last at least four ``clk`` cycles, and long enough that the internal core reset lasts six ``hclk``
cycles, which any legal pulse does with ``hclk`` at 400 MHz. A second pulse that begins before the 14th ``clk`` edge
after the first rose extends the internal core reset of the first, and a later one starts a new one. Four cycles of
each domain's clock are the shortest resets of the four-state reset check, which releases them from power-up with
both low. The two resets are independent.

While the core is in reset, every settings request from ``hclk`` is acknowledged without a load. Once its reset has
ended, the core asks ``hclk`` for its settings, and only the load that ``hclk`` sends in answer, with the master copy
of that moment, marks the settings loaded and lets ``in_ready`` rise. Settings written while the core is in reset are
therefore in that load. A load sent before the reset ended can still reach the core after it and be applied, but
``in_ready`` waits for the answer. With ``hclk`` stopped, ``in_ready`` stays low after a core reset until ``hclk`` runs
again.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - ``clk`` edges after ``rst_n`` changes
   * - internal core reset rises
     - 3
   * - last transfer that a port can take
     - 4
   * - internal core reset falls
     - 16
   * - ``port_open`` rises, the egress can offer a byte
     - 20
   * - ``in_ready`` can rise (settings loaded, ``hclk`` at 400 MHz)
     - 27 to 29

A symbol offered in the first cycle after ``rst_n`` rises is held by the source until ``in_ready`` is high and is then
taken once. A register access whose address phase comes in the first ``hclk`` cycle after ``hresetn`` rises is taken.
Its data phase waits with ``ahb_hreadyout`` low until the synchronized reset has ended, at most three ``hclk`` cycles.
The testbench starts with both resets low for 16 ``clk`` cycles, releases ``hresetn`` first and ``rst_n`` four ``clk``
cycles later, which the chip may follow at power-up. At power-up the registers of the AHB side hold no defined value
until the synchronized ``hresetn`` has reached them, three ``hclk`` cycles after it falls. A core that left reset
before then could take a settings transfer from them (finding H15 of :doc:`design_review`). The internal core reset
of at least six ``hclk`` cycles keeps the core in reset until then when both resets fall together, and the project's
four-state reset check, which releases both at their minimum lengths, shows no unknown output. Holding ``rst_n`` low
until ``hresetn`` has been low for four ``hclk`` cycles, as the testbench does, keeps the core out of that window in
any order. What a reset of one domain alone does is given in :doc:`interface`.

Registers
---------

The register map and the behaviour of every register are given in "Register map" in :doc:`interface`. Release 1.1 added
one register, at an address that answered ERROR in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x018
     - COUNTER_CLEAR
     - WO
     - 0
     - bits 15:0, a one in bit n clears the six counters of channel n, see "Counter clear" in :doc:`interface`

Like every register, COUNTER_CLEAR takes word accesses only, and a read returns zero.

From release 1.3 one response differs from release 1.2. A word write of a read-only register (ID, STATUS, FRAME_LOCKED, MPEG_LOCKED, and
CHANNEL_STATUS and the six counters of each channel) answers ERROR, as an unmapped address does: ``ahb_hreadyout``
low with ``ahb_hresp`` high for one cycle, then both high. Release 1.2 answered OKAY. Nothing is written in either
release. Chip software that writes the whole map, for example in a register test, must leave these registers out or
expect a bus error. The block takes the next address phase
at the end of the ERROR's second cycle, so a master that keeps its next transfer and one that cancels it in the first
ERROR cycle are both served. Writes of CHANNEL_ENABLE, CHANNEL_QAM256, CONTROL and COUNTER_CLEAR, every read and
every other response keep the responses and timing of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Release 1.2
     - Release 1.3
   * - word write of a read-only register
     - OKAY in one cycle, ignored
     - ERROR in two cycles, nothing written
   * - word write of a read-write register or of COUNTER_CLEAR
     - OKAY in one cycle
     - OKAY in one cycle
   * - word read of a mapped address
     - OKAY in one cycle
     - OKAY in one cycle
   * - unmapped address, narrow or unaligned access
     - ERROR in two cycles
     - ERROR in two cycles

Scan
----

Every flop is a scan flop, and each of the 20 chains stays within one clock domain, so no lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Level
     - Clock
     - Flops in each chain
   * - ``scan_in[4p+3:4p]`` to ``scan_out[4p+3:4p]``
     - partition ``u_quadp``
     - ``clk``
     - 1,019 or 1,020
   * - ``scan_in[18:16]`` to ``scan_out[18:16]``
     - top
     - ``clk``
     - 1,303 or 1,304
   * - ``scan_in[19]`` to ``scan_out[19]``
     - top
     - ``hclk``
     - 1,790

The chains hold the spare flops of their level and clock as well as the design's registers (see "Spare cells" in
:doc:`floorplan`). The spare flops are stitched by place but never at a chain's start or end, so the registers at the
scan ports are those of the design.

To shift, hold ``scan_en`` high and run ``clk`` and ``hclk`` at up to 100 MHz, the shift mode's period of 10 ns.
``scan_en`` also holds every clock gate open. ASAP7's scan flop has an inverting output, so a chain may invert its
pattern. The scan shift check (``make scan-shift-top``) gives each chain's length and whether it inverts. The shift
mode's constraints leave ``scan_en`` a data input, so its change between shift and capture is timed at the shift
period, with 5 ps earliest and 3.0 ns latest arrival after the clock at the port. It reaches the flops up to about
2.0 ns after the port at SS, so capture at the core period is not timed. The function mode holds it at 0. At the
partitions' pins it is timed by the setup and hold arcs of their views.

Power
-----

The static IR-drop limit of 3% is shared out as 1% inside each partition and 2% for the top's own grid, since the drops
of the two levels add. The top's drop analysis loads each partition's supply pins with the partition's whole current
on the workload, as the partition's own sign-off run of the same build gives it in the table below, each bank with
3 mW and the block buffer with 1 mW. Inside the partition each SRAM counts 1 mW, which that power includes. From
release 2.0 every SRAM clock is gated by its accesses, which brought the partition from 15.9 mW to 8.3 mW and the
block from 172.4 mW to 99.6 mW, and from release 2.1 every register group that holds its value, which brought them to
6.5 mW and 90.7 mW. The SRAM figures rest on the kit's views and are estimates (see "SRAMs" below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level, on the testbench's full-load workload
     - Power (mW)
     - Static IR drop (%)
   * - ``fec_quad``, one instance
     - 6.5
     - 0.18
   * - ``gunnel_fec`` with its four partitions
     - 90.7
     - 0.59
   * - both levels
     -
     - 0.77
   * - a chip with two instances
     - 181.4
     -

The supply mesh of the block is on M8 and M9, and its M9 shapes are the supply pins.

Two instances
-------------

The chip places the block twice, and both instances take the same views. Nothing inside the block links them. Each
instance serves its own 16 channels, has its own register port and draws the power given above, and each needs its
own ``clk`` and ``hclk`` pins driven by the chip's trees, balanced against the insertion delays above.

Partition placements
--------------------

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
partitions block M1 to M5, and the top's wires cross them on M6 and M7.

SRAMs
-----

The kit's SRAMs (``fakeram7_2048x39`` and ``fakeregfile_64x64`` at the top, ``fakeram7_128x64`` and
``fakeram7_256x32`` in each partition) have one timing view, at the typical corner, which every corner reads. They
take a derate of 10% instead of 5% for that reason. Every figure that rests on them is an estimate: the timing of the
paths into and out of the memories at SS and FF, the hold buffers on their inputs, and their power, which the drop
analysis takes from the specification's split above. The kit has no layout for them, so the block's GDS holds them as
empty cells, and the chip's memories must be put in before tape-out.

Open items
----------

The block is not signed off: the top's four-state reset check fails on the power-up window given under "Resets",
which stands on the project's pending list. Both levels pass the sign-off command's own checks; one surviving mutant
of the top (a first-half clock gate of the depuncture held open in every cycle of its channel) is neither proved
harmless nor caught by a test. No test
patterns have been generated, and the change of ``scan_en`` is not timed at the core period. The memories have no
layout and no timing views at SS and FF. The hand-off check holds the hand-off constraints to the project's own on
the project's netlists and parasitics, and does not repeat the sign-off's own extraction.
