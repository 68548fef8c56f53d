Top sign-off
============

Run t20 is the first whole sign-off of ``gunnel_fec`` (``signoff run signoff/gunnel_fec.toml --record``), on the
routed top of run t17 rebuilt with the partition of run q7. Its findings, by cause:

- Configuration entries missing: the scan ports as inserted (equivalence and the RTL comparison then compared 5,610
  registers with scan enabled), the clock-domain crossings of the settings and status transfers, and the register
  map's constant read bits and unused write bits (structure). These entries are now in the configuration; a rerun of
  structure, crossings, equivalence, the RTL comparison and the planted fault alone passes all five (run t21).
- IR drop: 5.64% on VDD and 4.24% on VSS, at the block buffer in the middle of the central strip, against the top's
  2% share, fed over the 17 M9 pin shapes of each rail. In this run each partition drew no power at the top (its
  instance row in the power report is zero), so the partitions' current was left out; the configuration now names
  their own workload power, 15.9 mW each (the second review's case 5), which will raise the drop further. The mesh
  needs denser straps over the central strip.
- LVS wells: 859 n-wells reach no tap, from x = 266.5 um, in rows beside the banks that get neither taps nor fill.
- Port buffer: ``out_ready`` meets its AND gate with ``port_open`` with no buffer between.
- Gate-level simulation: 0 of 22. At the top, the partitions simulate as RTL, and their assertions (first the ingress
  occupancy check) fire from two-state random starts in the cycles before the partition's local reset arrives; the
  partition's own gate-level runs pass.
- Mutants: 23 of 30 caught (26 needed), control logic 16 of 20 (passes).
- DRC: 308 markers of the M6 maximum width (640 nm, rule M6.W.2) at y = 175 to 179 um in the central strip, on the
  274 of 1,369 windows the deck ran on; stock blocks have none. 59,950 markers lie in 14 rules that stock blocks break
  too and are not judged.
- Levels: the partition has not passed a whole run.

Main figures, recorded in ``runs/signoff.csv``: setup slack +32.3 ps and hold slack +1.8 ps (worst mode and corner),
21,766 cells after synthesis, 4,261 um2 of cells, 428,649 um of signal wire, 108.8 mW on the workload with the
partitions counted at zero, 482.05 Msym/s sustained.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   FAIL  structure    4 of 7 items passed, 76 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 300 s
   FAIL  electrical   12 of 13 items passed, 319 s
   PASS  grid         7 of 7 items passed, 402 s
   PASS  slack        36 of 36 items passed, 422 s
   PASS  corners      11 of 11 items passed, 424 s
   FAIL  crossings    3 of 4 items passed, 440 s
   PASS  coverage     3 of 3 items passed, 534 s
   PASS  bench        15 of 15 items passed, 588 s
   FAIL  equiv        4 of 6 items passed, 651 s
   PASS  macros       15 of 15 items passed, 682 s
   PASS  constrained  19 of 19 items passed, 686 s
   PASS  clocks       16 of 16 items passed, 686 s
   PASS  exceptions   3 of 3 items passed, 686 s
   PASS  sdc          21 of 21 items passed, 687 s
   FAIL  rtl          4 of 6 items passed, 785 s
   PASS  power        4 of 4 items passed, 884 s
   FAIL  lvs          6 of 7 items passed, 929 s
   PASS  routing      6 of 6 items passed, 939 s
   FAIL  gatesim      0 of 22 items passed, 1108 s
   FAIL  ir           0 of 2 items passed, 1282 s
   FAIL  mutants      1 of 2 items passed, 2888 s
   FAIL  drc          3 of 4 items passed, 3553 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not co
   SIGNOFF FAIL gunnel_fec (not signed off): 18 passed; failed: mutants, 

Rerun of the configuration-dependent checks alone (t21)::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  rtl          6 of 6 items passed
   PASS  faults       1 of 1 items passed

Whole run on the new grid (t27)
-------------------------------

Run t27 is the second whole sign-off of ``gunnel_fec`` (``signoff run signoff/gunnel_fec.toml --record``), made from a
clean checkout of commit ec03351 on the layout of run t25 (:doc:`top_grid`). It ends OPEN: 28 checks pass, and the two
open ones stand in ``signoff/pending``. The mutants are 23 of 30 caught (26 needed; control logic 16 of 20 passes),
and ``levels`` waits for a whole run of the partition, whose last one (q7) predates the RTL freeze. IR drop, DRC,
LVS, the port buffers and gate-level simulation, which failed in t20, pass.

::

   PASS  electrical   13 of 13 items passed, 230 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 805 s
   PASS  gatesim      22 of 22 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1290 s
   OPEN  mutants      1 of 2 items passed, 2465 s
   PASS  drc          3 of 3 items passed, 2804 s
           note: the deck ran on 274 of the die's 1369 windows; --seed draws others
           note: 113125 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN gunnel_fec (not signed off): 28 passed; open: mutants, levels

Main figures, recorded in ``runs/signoff.csv``: setup slack +35.0 ps and hold slack +9.7 ps (worst mode and corner),
21,766 cells after synthesis, 4,260 um2 of cells, 427,784 um of signal wire, 172.5 mW on the workload with each
partition at its own 15.9 mW, 482.05 Msym/s sustained. Not covered by this run: DRC on the 1,095 windows that the
deck did not draw, and the partitions' insides, which the partition's own run checks.

Whole run after the partition's pass (t29)
------------------------------------------

Run t29 is the third whole sign-off of ``gunnel_fec`` (``--record``), made from a clean checkout of commit fc7cc31 on
the same layout as t27, after the partition's whole run q8 passed and with the testbench of commit 8e57361. A run of
``levels`` alone on the same commit (t28) had passed first. It ends OPEN on the mutants alone.

::

   PASS  bench        15 of 15 items passed, 238 s
   PASS  slack        36 of 36 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  gatesim      22 of 22 items passed, 705 s
   PASS  lvs          7 of 7 items passed, 867 s
   PASS  ir           2 of 2 items passed, 1439 s
   OPEN  mutants      1 of 2 items passed, 2005 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN gunnel_fec (not signed off): 29 passed; open: mutants

The recorded figures are those of t27, since the layout is the same. The six surviving mutants and their reasons are
in the verification manual; control logic passes with 19 of 20.
