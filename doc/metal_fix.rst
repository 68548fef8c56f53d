Metal fix of release 1.3
========================

Release 1.3 answers a word write of a read-only register with ERROR (see :doc:`interface`, "Register port"). The
change is made in metal alone on the routed top of release 1.2: seven spare gates of one group take the new logic, and
every cell of the base keeps its master, place and orientation. The RTL change (``eco/rtl.patch``) adds the write to
a read-only register to the address phase's error decode, so the fix acts at the data input of the address phase's
error register, ``u_ahb_registers.phase_error``. Everything that follows ERROR (the two cycles, the blocked write)
already hangs on that register. Like the decode of an unmapped address, the register is loaded on every cycle with
``ahb_hready`` high, transfer or not: a response comes from it only together with ``phase_valid``, the registered
``ahb_hsel & ahb_htrans[1]``, so an IDLE or BUSY cycle, or a cycle with ``ahb_hsel`` low, that leaves a read-only
address and ``ahb_hwrite`` on the bus still answers OKAY. The testbench's change (``eco/tb.patch``) checks those cases
beside the new responses.

Logic
-----

The register loads ``address_error`` while ``ahb_hready`` is high, so its new data input is the old one OR'd with
``hready & hwrite & read_only``. An address that is neither global nor a channel's is an error already, so
``haddr[9]`` tells the two maps apart, and ``read_only`` needs only ``haddr[9]`` and ``haddr[4:2]``: every global
register with ``haddr[3]`` low is read-only (ID, STATUS, FRAME_LOCKED, MPEG_LOCKED), and every channel register but
the control word at offset 0 is read-only.

The write register's next state equals ``hwrite`` wherever ``hready`` is high, so it stands in for ``hwrite``. It lies
on M2 and M3 beside the spares, while the ``hwrite`` wire runs on M5 past them and a branch from it would change V3,
M4 and V4 (first trial of the stage).

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Net of the fix
     - Spare
     - Function
     - Inputs
   * - ``eco_channel_upper_n``
     - ``oai21``
     - not (``haddr[9]`` and (``haddr[4]`` or ``haddr[2]``))
     - ``haddr[4]``, ``haddr[2]``, ``haddr[9]``
   * - ``eco_page_match``
     - ``xnor2``
     - ``haddr[9]`` equals ``haddr[3]``
     - ``haddr[9]``, ``haddr[3]``
   * - ``eco_page_miss``
     - ``inv``
     - its inverse
     - ``eco_page_match``
   * - ``eco_read_only``
     - ``nand2``
     - ``page_match`` or (``haddr[9]`` and (``haddr[4]`` or ``haddr[2]``))
     - ``eco_page_miss``, ``eco_channel_upper_n``
   * - ``eco_write_n``
     - ``aoi21``
     - not (``hready`` and next ``phase_write``), B input left tied low
     - ``hready``, next ``phase_write``
   * - ``eco_write``
     - ``inv``
     - ``hready`` and ``hwrite``
     - ``eco_write_n``
   * - ``eco_error``
     - ``ao22``
     - old data input or (``write`` and ``read_only``)
     - ``eco_write``, ``eco_read_only``, old data input on both B pins

Nets and load
-------------

The one load that changes is the D pin of ``phase_error``. Its old wire stays on that pin and becomes the wire of
``eco_error``, cut at the old driver's pin (one VIA12 is removed), and the old net is routed anew from its driver
(``_38621_``, AO332) to the two B pins of the ``ao22``. Each tapped signal is taken on the net of its port's buffer
tree that comes nearest the spare group, or on the named pin's net. The distances here and under "Spares" are those
that the stage's edit step found (run m1); the delays under "Timing and layers" are estimates from the wire values of
"Spare cells", and run m1's measured figures are in its run record:

.. list-table::
   :header-rows: 1

   * - Signal
     - Net of the release 1.2 netlist
     - Driver
     - Nearest pin to the group (um)
   * - ``haddr[9]``
     - ``net3602``
     - ``rebuffer3608`` (BUFx3)
     - 9.2
   * - ``haddr[4]``
     - ``net3601``
     - ``rebuffer3607`` (BUFx3)
     - 7.9
   * - ``haddr[3]``
     - ``net3600``
     - ``rebuffer3606`` (BUFx3)
     - 7.9
   * - ``haddr[2]``
     - ``net3599``
     - ``rebuffer3605`` (BUFx3)
     - 7.8
   * - ``hready``
     - ``net3758``
     - ``rebuffer3764`` (BUFx3)
     - 7.6
   * - next ``phase_write``
     - ``_22303_``
     - ``_38622_`` (AO32)
     - 12.3
   * - old data input
     - ``_22302_``
     - ``_38621_`` (AO332)
     - 8.5

Spares
------

The stage takes the nearest group to the load in which every kind that the fix needs is free (all inputs on tie nets,
output unconnected), and in it the spare of each kind nearest the load. That is ``spare_g84``, whose centre lies
10.5 um from the D pin (Manhattan distance, as below): ``spare_g84_oai21_0`` (10.8 um), ``spare_g84_xnor2_0`` (10.3),
``spare_g84_inv_1`` (9.8), ``spare_g84_nand2_0`` (10.6), ``spare_g84_aoi21_0`` (11.1), ``spare_g84_inv_0`` (10.2) and
``spare_g84_ao22_0`` (10.8). The list is kept in ``eco/spares_used.txt``, against which the floorplan check holds the
fixed top. The group's NOR2, buffer and flops stay free.

Timing and layers
-----------------

The budget of :doc:`floorplan` ("Spare cells") is 100 ps at SS for one spare between its source and its load. The fix
chains up to four spares, so each stage (wire in, spare, wire out) is held to 100 ps, and the chain as a whole to the
slack of the path it joins. With the page's wire values and drive figures, the wire into the group is at most about
14 ps (9.2 um from a BUFx3), the AO22's wire out about 8 ps (10.8 um), and the wires inside the group (under 1 um)
about 1 ps each, so no stage comes near 100 ps. The longest chain, from ``net3602`` through the XNOR2, inverter, NAND2
and AO22 to the D pin, takes four gate delays and those wires, about 90 ps; the old error path gains the AO22 and
about 20 um of wire, some 40 ps. Both end at an ``hclk`` register whose inputs arrive 1,000 ps into the 2,500 ps
period, so the slack of about 1.1 ns at SS in release 1.2 pays for either. At FF, every path into ``phase_error``
gains at least the AO22, and the new paths from ``hready`` and the write register's next state pass two or three
spares, so hold there can only gain; the tapped nets take one or two loads each, which slows their other paths by a
few ps at most. The stage's own check measures each stage and both slacks on the routed fix.

The 17 nets that change (six tapped nets, the old net, seven new nets and the group's three tie nets, which lose the
inputs that the fix takes) are routed on M2 and M3. Each new wire enters a pin through a VIA12, whose lower enclosure
lies on M1, so the masks M1, V1, M2, V2 and M3 change. Every layer from V3 up, the supply layers M8 and M9 among them,
stays as in release 1.2. The stage and its checks are described in :doc:`flow` and its run in the run record of the
fix (``runs/metal_fix.rst``).
