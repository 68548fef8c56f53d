Closing run (q11, t36)
======================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ca8e90e, with an empty build folder, rebuilt
both levels from the RTL (synthesis, partition layout and abstract, top layout, flat timing), ran the sign-off command
on both levels and then the own checks. The partition's layout (q11) and the top's (t36) came out identical in their
stage reports to q10 and t35, which were made from the same inputs at the same thread count.

Partition
---------

``fec_quad`` gives SIGNOFF PASS, with the recorded figures renewed:

::

   PASS  slack        36 of 36 items passed, 265 s
   PASS  clocks       10 of 10 items passed, 543 s
   PASS  bench        14 of 14 items passed, 864 s
   PASS  ir           2 of 2 items passed, 893 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  gatesim      22 of 22 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 1965 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS fec_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +7.2 ps and hold +9.0 ps (worst mode and corner), 12,867 cells after synthesis and 14,669 placed, 60.4%
utilization, 15.9 mW on the workload, 0.31% static IR drop against the partition's 1%, port registers within 4.6 ps
of the mean arrival, mutants 27 of 30 and control logic 17 of 20. ``signoff run --release`` on the same build also
gives SIGNOFF PASS (29 checks, the record included).

Top
---

``gunnel_fec`` gives SIGNOFF OPEN: 29 checks pass in both modes and at every corner, DRC, LVS, IR drop, gate-level
simulation and the partitions' views against their layout (``levels``) included, and the mutants stay open:

::

   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 2265 s
   OPEN  mutants      1 of 2 items passed, 4937 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5911 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN gunnel_fec (not signed off): 29 passed; open: mutants

Setup +12.8 ps and hold +9.9 ps (worst mode and corner), 21,766 cells after synthesis and 27,185 placed, 172.2 mW on
the workload with the partitions, 1.68% static IR drop against the top's 2%, port registers within 12.4 ps of the
mean arrival, mean clock latency 417 ps at SS, clock slew 31.4 ps at TT, mutants 25 of 30 and control logic 19 of 20.
The survivors are those listed in the verification manual; the mutants run on this RTL gives the same 25 as the run
on the RTL before the traceback depth change.

``signoff run --release`` on the top was started on the same build and stopped once it had passed 25 checks (bench,
gate-level simulation, coverage, slack, clocks, IR drop and LVS among them), before its DRC and mutants: a release run
allows nothing open, and the mutants are open on this build.

Own checks
----------

``make own-checks`` then ran every own check and each one's bad input: 18 of 18 passed, so each check passed on the
design and failed on its bad input.

::

   scan_shift: PASS 4 chains of fec_quad
   scan_shift: PASS 20 chains of gunnel_fec          (21,831 scan flops, 18,429 bits compared, 0 mismatches)
   reset_xcheck: PASS fec_quad                       (500 cycles checked, 0 unknown)
   reset_xcheck: PASS gunnel_fec                     (500 cycles checked, 0 unknown)
   vt_share: PASS SLVT 0.0% of 14312 cells, limit 35%
   vt_share: PASS SLVT 0.0% of 26065 cells, limit 35%
   port_skew: PASS every group within 30 ps at SS    (partition and top, and at FF)
   ir_split: PASS 1.99% of 3%                        (0.31% partition, 1.68% top)
   mutant_proof: depuncture, symbol_pacer_valid, settings_sync_enabled: PROVED equal
   own-checks: 18 passed, 0 failed
   signoff: not signed off: gunnel_fec

The target therefore fails, on the top's open mutants alone.

Flat timing
-----------

``make flat-timing`` on the same build timed both levels as one design, the partition's routed netlist and SPEF in
``u_quad0`` to ``u_quad3``, with the top's constraints of each mode, at SS and FF, each in a session of its own. The
summaries and the mean ``clk`` arrival at the registers of the top and of each place (ps), from ``flat_timing.rpt``:

::

   summary func SS: setup wns 13.3 tns 0.0, hold wns 36.0 tns 0.0
   clock clk func SS top: 3872 registers, 388.4 to 430.3 ps, mean 407.7
   clock clk func SS u_quad0: 4058 registers, 412.1 to 423.4 ps, mean 416.8
   clock clk func SS u_quad1: 4058 registers, 411.4 to 422.7 ps, mean 416.1
   clock clk func SS u_quad2: 4058 registers, 413.4 to 424.8 ps, mean 418.2
   clock clk func SS u_quad3: 4058 registers, 413.3 to 424.6 ps, mean 418.0
   summary func FF: setup wns 128.4 tns 0.0, hold wns 9.2 tns 0.0
   clock clk func FF top: 3872 registers, 224.2 to 248.2 ps, mean 235.3
   clock clk func FF u_quad0: 4058 registers, 240.9 to 251.9 ps, mean 246.2
   clock clk func FF u_quad1: 4058 registers, 240.3 to 251.4 ps, mean 245.6
   clock clk func FF u_quad2: 4058 registers, 241.7 to 252.8 ps, mean 247.0
   clock clk func FF u_quad3: 4058 registers, 241.6 to 252.7 ps, mean 246.9
   summary shift SS: setup wns 6116.3 tns 0.0, hold wns 36.0 tns 0.0
   clock clk shift SS top: 3872 registers, 388.4 to 430.3 ps, mean 407.7
   clock clk shift SS u_quad0: 4058 registers, 412.1 to 423.4 ps, mean 416.8
   clock clk shift SS u_quad1: 4058 registers, 411.4 to 422.7 ps, mean 416.1
   clock clk shift SS u_quad2: 4058 registers, 413.4 to 424.8 ps, mean 418.2
   clock clk shift SS u_quad3: 4058 registers, 413.3 to 424.6 ps, mean 418.0
   summary shift FF: setup wns 6530.6 tns 0.0, hold wns 9.2 tns 0.0
   clock clk shift FF top: 3872 registers, 224.2 to 248.2 ps, mean 235.3
   clock clk shift FF u_quad0: 4058 registers, 240.9 to 251.9 ps, mean 246.2
   clock clk shift FF u_quad1: 4058 registers, 240.3 to 251.4 ps, mean 245.6
   clock clk shift FF u_quad2: 4058 registers, 241.7 to 252.8 ps, mean 247.0
   clock clk shift FF u_quad3: 4058 registers, 241.6 to 252.7 ps, mean 246.9

The same figures as run t35. The worst slack of every port group in every place, mode and corner is in
``runs/rebudget_slack.csv`` (the "after" columns).

Hand-off
--------

``make handoff handoff-sdc-check handoff-sdc-bad`` on the same build wrote the top's views (each corner in a session of
its own, moved into place once all three were written), gathered both levels' sets with their manifest, and wrote
the stand-alone constraints of each level and mode. The top's GDS places the partition four times:

::

   gds_places: fec_quad at 304.722, 188.208 (m90 368.543,188.208)
   gds_places: fec_quad at 1.080, 188.208 (r0 1.08,188.208)
   gds_places: fec_quad at 1.080, 81.286 (m0 1.08,177.288)
   gds_places: fec_quad at 304.722, 81.286 (r180 368.543,177.288)
   handoff_sdc: fec_quad_func 168 of 168 slacks within 1.0 ps, largest difference 0.00 ps
   handoff_sdc: fec_quad_shift 168 of 168 slacks within 1.0 ps, largest difference 0.00 ps
   handoff_sdc: gunnel_fec_func 358 of 358 slacks within 1.0 ps, largest difference 0.00 ps
   handoff_sdc: gunnel_fec_shift 358 of 358 slacks within 1.0 ps, largest difference 0.00 ps
   handoff-sdc-check: 4 passed, 0 failed

The hand-off set, read afresh with its own constraints, times every corner, port and clock pair as the project's
constraints do. The bad input, the partition's status budget moved by 20 ps, fails the check on all 12 status ports
by 20.00 ps. That target first stopped at its own edit, which looked for the status budget's first figure (500 ps)
after the rebudget had made it 565 ps; it now moves the figure it finds, and passed on a second run. The sessions use
one reference register for all three corners, where sign-off chooses one a corner, so their worst slacks can differ
from sign-off's by up to about 1.3 ps (seen on runs t30 and q9).
