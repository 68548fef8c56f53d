ECO: the per-channel counter clear (release 1.1)
===============================================

Release 1.1 adds COUNTER_CLEAR (:doc:`../doc/counter_clear`) as a functional ECO on the routed top of release 1.0.
``make eco-final`` applies ``eco/rtl.patch`` to a copy of the RTL, synthesizes it, compares the synthesized netlist
with the released routed netlist register by register (``scripts/eco_patch.py``), and runs the ECO stage
(``flow/scripts/eco.tcl``) on the released routed database: the new and changed cells are added, the cells that no
longer drive anything are removed, the new cells are placed with every other cell locked, the new flops join scan
chain 19, the changed nets are repaired and routed incrementally, and the stage fills and writes the GDS.

Runs e1 (commit 63b1f58, on the released database of q12/t37) and e3 (the clean ``make signoff`` of commit
ba65184) gave the figures below; e3's come from its own build folder, and e1's agreed with them wherever
both were read.

Patch
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Count
     - Note
   * - points changed (register inputs and outputs whose fan-in cone differs)
     - 1,553
     - the counter words of the 16 channel copies, the read data port and the phase-error register
   * - new registers
     - 16
     - ``u_status_sync.clear_pending[15:0]``, scan flops on the ``hclk`` tree
   * - cells added by the patch
     - 1,389
     - about 1,000 of them rebuild the ``ahb_hrdata`` read multiplexer, whose counter inputs are now gated by the
       flags; the engine copies a changed cone whole rather than reusing the old multiplexer's unchanged part
   * - cells added by repair after placement
     - 56
     - buffers for slew and hold on the new nets
   * - cells added in all (goal at most 1,600)
     - 1,445
     -
   * - cells removed (goal at most 850)
     - 834
     - the old counter adders' and read path's cells that drive nothing once the patch is in, each listed under
       ``[frozen]`` in the ECO's configuration
   * - cells moved or resized (goal 0)
     - 0 moved, 0 resized
     - every cell that the patch does not touch keeps its place and master
   * - nets rerouted (goal at most 5,000)
     - 4,371
     - nets with a changed pin, and their neighbours' wires that detailed routing had to rip up
   * - cells, routed top
     - 27,796
     - 27,185 in the release, clock tree and fill cells excluded as in the runs table

Timing, power and checks before and after
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release (t39)
     - ECO
   * - setup, sign-off, worst of both modes and corners
     - +12.8 ps (t39)
     - +11.1 ps (e3)
   * - hold, sign-off
     - +9.9 ps
     - +9.9 ps
   * - setup and hold, the flow's final report (SS, FF)
     - +19.0 ps, +10.1 ps
     - +16.0 ps, +10.1 ps
   * - flat timing with the four partitions, function mode, setup at SS
     - +13.3 ps
     - +11.6 ps
   * - flat timing, hold at FF (both modes)
     - +9.2 ps
     - +9.2 ps
   * - power, full-load workload
     - 172.2 mW
     - 172.2 mW
   * - static IR drop, top
     - 1.68%
     - 1.68%
   * - skew at the port registers, sign-off
     - 12.4 ps
     - 12.5 ps (``clk``); ``hclk`` 9.5 ps, was 4.7 ps
   * - port-register skew across partitions, own check, SS (worst group)
     - 29.0 ps
     - 29.0 ps (scan group, unchanged); ``ahb`` group 21.5 ps, was 17.4 ps
   * - scan chains (own flush through every chain)
     - 20 chains, 21,831 flops, chain 19 1,756
     - 20 chains, 21,847 flops, chain 19 1,772
   * - SLVT share
     - 0% of 27,185
     - 0% of 27,796

The ``ahb_hrdata`` group's skew rises because the new read multiplexer's flops sit on a different leaf of the
``hclk`` tree; it stays inside the 30 ps limit. The own check reads the released top at its clock tree stage and the
ECO'd top from its final DEF.

Stage times in e3 (4 threads, beside other runs): ECO placement 29.9 s, ECO routing 13.4 s, fill, GDS and final report 33.0 s.

Picture
-------

.. image:: ../doc/images/gunnel_fec_eco.png

``doc/images/gunnel_fec_eco.png`` (``make pictures``, ``scripts/eco_picture.py``) marks the ECO's added cells and the
places of its removed cells over the routed top. The added cells lie in the central strip, beside the register port
and the ``hclk`` status copies, where the removed cells were.

What failed or stayed unchecked
-------------------------------

- e1's sign-off failed three checks: the mutants (25 of 30 caught, 26 needed; control 19 of 20), the same five
  survivors as the released top, none in the new logic; the crossings in the shift mode, where the reset
  synchronizers' first stages had no ``[[crossing]]`` entry once ``scan_en`` was left free there (entries added in
  commit 9b27dba, in both top configurations); and the record, since e1 ran without ``--record``.
- e3: SIGNOFF OPEN on the mutants alone (25 of 30 caught, 26 needed; control 19 of 20), the same five survivors; 30 checks pass, among them frozen, equivalence, the bench (16 of 16 items), the three planted faults, the goals, crossings in both modes and DRC on 274 of the 1,369 windows. The version of the sign-off command used for e3 still limits each survivor's proof to 20 s of CPU (its proof scripts, mutants/proofs/*.log.cmd)
- The engine reuses an existing net for a cone of more than 12 inputs on the evidence of random patterns alone; the
  equivalence check of the sign-off command then proves the whole netlist against the patched RTL, so a wrong reuse
  would fail there, but the engine itself does not prove it.
- DRC covers the deck's sample windows only, as at the released top.
