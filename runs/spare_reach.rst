Spare reach at the top
======================

Release 2.3's clean run (t71) gave both levels SIGNOFF PASS, but the top's own floorplan check failed at placement
and on the final layout on one spare group, ``spare_g34``, whose nearest logic cell lay 40.014 um away against a gap
of 40 um. Release 2.4 mends the flow's reach step, which had kept that group. The RTL and the partition's layout are
those of release 2.3. The figures of the release come from the clean sign-off run of its build inputs (runs q27 and
t73, see Results).

Cause
-----

The reach step (``spare_reach.tcl``) runs after global placement and again after placement repair, and keeps a group
only where logic lies within the gap of one of its cells. It judged ``spare_g34`` after the repair, when its nearest
logic cell, the input buffer ``input111``, lay 39.804 um away; detailed placement then moved that buffer by 0.25 um,
and the group ended 40.014 um from logic in the placed and the final layout. The check printed that as 40.0 um. The
two also took the distance in different arithmetic (whole database units from truncated centres in the step, floats
in the check), which could only matter at a distance equal to the gap, and was not the cause here.

The layout of t71 shows how far the cells move after the step. Between the late pass and the final layout the
nearest logic of a kept group moved out by up to 1.5 um in detailed placement and by up to 9.5 um at the clock tree
stage (``spare_g15``, from 1.0 to 10.5 um), where the tree's legalization and repair move and replace repeaters.
Registers moved by up to 21 um at that stage (``u_reset_control.core_reset``), and a register's gap to its nearest spare
flop on its own clock grew by up to 7.4 um from global placement to the end; the largest final gap was 37.0 um, on
``hclk``. The register rule of the same step, which chooses the spare flops' clocks and adds flops, kept to the
gap in the same way.

Change
------

- The step keeps a group, and counts a register as served by a spare flop on its clock, only within
  ``SPARE_MAX_GAP`` less ``SPARE_REACH_MARGIN``, 10 um at both levels, in both passes. The margin covers the largest
  move seen in t71 (9.5 um); it is not a bound on later moves.
- The step and the floorplan check take the distance between centres along x and y exactly, in half database units,
  and a distance equal to the limit passes in both. The check prints distances to the nanometre.

Run t72
-------

The working build rebuilt both levels from global placement. The partition changes nothing: no group or register of
it lies beyond 30 um (its largest register gap after global placement is 29.8 um), and its final DEF is release
2.3's byte for byte. At the top:

.. list-table:: The top's spares (placed layout unless marked)
   :header-rows: 1

   * - Figure
     - t71 (release 2.3)
     - t72
   * - groups removed after global placement, after repair, kept
     - 16, 1, 111
     - 23, 3, 102
   * - spares kept, flops added by the step
     - 1,081, 2
     - 1,003, 5
   * - spare share of the logic cells, placed and final
     - 4.50%, 3.97%
     - 4.18%, 3.58%
   * - farthest group from logic, placed and final (um)
     - 40.014, 40.014 (fails)
     - 29.6, 26.7
   * - largest register gap to a spare flop, ``clk`` and ``hclk``, final (um)
     - 33.1, 37.0
     - 26.7, 25.8
   * - largest gap from a cell to a spare of each kind, final (um)
     - 26.8
     - 26.8

The groups removed in addition stand beyond the partitions, at the die's corners and along its edges;
the largest gap from any cell to a spare of each kind is the same, because no cell had one of them as its nearest
group. Timing moved with the new layout:

.. list-table:: The top's timing (ps; sign-off setup at SS and hold at FF, flat func SS setup and FF hold, port
   groups at SS)
   :header-rows: 1

   * - Run
     - Tree stage
     - Global route
     - Routed
     - Sign-off setup / hold
     - Flat setup / hold
     - Ingress / scan group
   * - t69 (= t71)
     - +1.1
     - -9.1
     - +15.9
     - +5.6 / +8.7
     - +6.8 / +8.9
     - 24.5 / 13.7
   * - t72
     - +8.7
     - -7.9
     - +14.6
     - +6.8 / +7.4
     - +5.2 / +8.9
     - 29.4 / 21.1

The top's placement repair and tree stage added about 700 cells more than in t69 (29,542 routed). Global route had no
overflow. Both floorplan checks pass on t72.

Results
-------

One ``make signoff SIGNOFF_ARGS=--record THREADS=4`` of commit 2a055ee from a fresh clone with an empty build folder
(runs q27 and t73, 2 hours 21 minutes): ``fec_quad`` SIGNOFF PASS (28 checks, 6.53 mW, mutants 27 of 30 and 19 of 20);
``gunnel_fec`` SIGNOFF PASS (30 checks, mutants 27 of 30 and 19 of 20, 90.83 mW, setup +6.8 ps, hold +7.4 ps). Both
final DEFs and netlists equal those of the working build byte for byte (q26's and t72's). Flat timing passes its 4
runs, worst setup +5.2 ps (func SS) and hold +8.9 ps (func FF), and the scan enable +3,671.3 ps at the shift period.
Own checks 38 of 38, among them ``check-floorplan-top`` and ``check-floorplan-final-top`` and every bad input. Port
groups at SS: ingress 29.4 ps, ``clk`` scan 21.1 ps, AHB 25.1 ps, ``hclk`` scan 13.7 ps; at FF at most 14.7 ps. IR
drop 0.18% (partition), 0.53% (top), 0.71% together. ``make handoff`` and ``make handoff-sdc-check`` on the working
build passed 4 of 4 at 0.00 ps, and ``make handoff-sdc-bad`` failed as it must. A local run of ``.ci/run`` from a fresh
clone of 2a055ee with an empty HOME passed (7 of 7).

Sign-off excerpt (``build/logs/signoff_gunnel_fec.log``)::

    PASS  drc          3 of 3 items passed, 3613 s
    PASS  mutants      2 of 2 items passed, 3882 s
    SIGNOFF PASS gunnel_fec: 30 passed; not applicable: frozen, antenna, rebuilt, record

What failed or went unchecked
-----------------------------

- The ingress port group spreads 29.4 ps against 30 at SS (``port_open`` at 409.0 ps against the east partitions'
  clock pins at 438.4 ps), 0.6 ps inside the limit; release 2.3 had 24.5 ps. No run was made to widen that margin.
- The margin covers the moves seen in one layout, not a bound on them; a repair that removes the one cell near a
  group could still leave it farther away.
- The late pass keeps a group with flops on the scan chains even where no logic lies within reach, and only prints
  it; no group was in that case in t71 or t72.
- The spare share is counted at the step, before the tree and the repairs add cells (4.18% there, 3.58% in the final
  layout, against a floor of 1%).
