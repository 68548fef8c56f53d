Partition sign-off
==================

Run q7 is the first whole sign-off of ``fec_quad`` (``signoff run signoff/fec_quad.toml``), on the layout of run q6
rebuilt after the scan-output fix below, in both modes and at every corner. It ends FAIL on two items, both listed in
``signoff/pending``: the mutants (25 of 30 caught, 26 needed; control logic 17 of 20 passes) and the record of main
figures, which no run had written yet. Every other check passes.

An earlier whole run on the layout of q6 failed equivalence, the RTL comparison and the netlist structure on one
register, ``u_metrics.metric_levels[0]``, and on two drivers of ``scan_out[0]``. Synthesis had merged the tie net of
``scan_out[0]`` with other constant loads; after the scan stitch moved the port to the chain's end, the tie net kept the
port's name, and a netlist written from the layout joined the port to the tie. The stitch now renames that net. The
same run could not build the bench, since the partition's configuration lacked the top's macros that its bench
simulates around it, and it flagged the two lowest bits of each soft value as unread: the branch metrics slice each
axis on a grid of 16 steps between neighbouring 256-QAM levels, so those bits carry nothing they use, and they are
listed as allowed.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  lvs          7 of 7 items passed, 130 s
   PASS  crossings    2 of 2 items passed, 280 s
   PASS  routing      6 of 6 items passed, 379 s
   PASS  rtl          6 of 6 items passed, 459 s
   PASS  parasitics   3 of 3 items passed, 668 s
   PASS  electrical   13 of 13 items passed, 668 s
   PASS  corners      11 of 11 items passed, 668 s
   PASS  slack        36 of 36 items passed, 668 s
   PASS  macros       11 of 11 items passed, 695 s
   PASS  exceptions   3 of 3 items passed, 851 s
   PASS  constrained  19 of 19 items passed, 852 s
   PASS  clocks       10 of 10 items passed, 852 s
   PASS  sdc          20 of 20 items passed, 852 s
   PASS  power        3 of 3 items passed, 983 s
   PASS  ir           2 of 2 items passed, 1352 s
   PASS  bench        14 of 14 items passed, 1515 s
   PASS  coverage     3 of 3 items passed, 1952 s
   PASS  drc          3 of 3 items passed, 1958 s
   PASS  gatesim      22 of 22 items passed, 2028 s
   FAIL  mutants      1 of 2 items passed, 2715 s
   N/A   levels       no macro is a hardened block with a gds and no netl
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fec_quad (not signed off): 26 passed; failed: mutants, re

Main figures of q7: setup slack +2.8 ps and hold slack +9.5 ps (worst mode and corner), 12,837 cells after synthesis
and 14,602 placed, 60.3% utilization, 64,435 um of signal wire, 15.9 mW on the workload (11.5 mW of it in the SRAMs)
and a static IR drop of 0.26% (1.9 mV) against the partition's 1% share. The DRC deck ran on 36 of the die's 70
windows; 12,241 markers lie in rules that stock blocks break too and are not judged.

Whole run after the RTL freeze (q8)
-----------------------------------

Run q8 is the partition's second whole sign-off (``signoff run signoff/fec_quad.toml --record``), made from a clean
checkout of commit 8e57361 on the same layout as q7 (run q6). The RTL differs from q7's only in its checks, which now
start at the first reset inside translate_off regions, and synthesis gives the same netlist byte for byte. The
testbench catches 27 of 30 drawn mutants (control logic 17 of 20) with its erased trellis stretches and idle-channel
restarts. The run passes.

::

   PASS  slack        36 of 36 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 134 s
   PASS  bench        14 of 14 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 493 s
   PASS  gatesim      22 of 22 items passed, 678 s
   PASS  drc          3 of 3 items passed, 705 s
           note: the deck ran on 36 of the die's 70 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 753 s
   PASS  mutants      2 of 2 items passed, 1014 s
   SIGNOFF PASS fec_quad: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Main figures, recorded in ``runs/signoff.csv``: setup slack +2.8 ps and hold slack +9.5 ps, 12,837 cells after
synthesis, 2,506 um2 of cells, 64,435 um of signal wire, 15.9 mW on the workload, and a static drop of 0.26% (1.85 mV)
against the partition's 1%. The three surviving mutants and their reasons are in the verification manual. Not covered
by this run: DRC on the 34 windows that the deck did not draw.
