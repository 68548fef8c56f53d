Restarts and resets
===================

Release 2.2 mends four faults of release 2.1 and gives flat timing a verdict. Each fault was worked through the RTL,
mended at its cause and given a test that fails on release 2.1 and passes on the mend. The mends change only the top's
RTL, so the partition's layout is that of release 2.1 (run q24 rebuilt it from its commit, and its final DEF equals
q23's byte for byte), and the top was laid out again. The review of the mends is in :doc:`../doc/design_review`
(findings J1 to J9). The figures of the release come from the clean sign-off run of its build inputs, commit 1b53877 (runs q25 and t66).

Constellation change of an enabled channel
------------------------------------------

A constellation change restarts the partition's channel, but the bank received only the channel's enable, and the
bank planner restarts a channel only on a frame start with another interleave mode or with its commutator off branch
0. A change that left the commutator at branch 0 in the same mode therefore kept the old stream's delay lines and block
count. The new ``constellation_restart`` unit holds the channel's enable low for 16 cycles, four slot frames, in the
bank and the MPEG sync after a change of its 256-QAM bit, so both restart as on an enable. A simulation assertion in
the top checks that no symbol of the old stream leaves a partition after the eighth of those cycles.

The ``mode_change`` run ends with the change on channels 1 and 10, stopped at branch 0 on a block boundary and 48
symbols into a block (case ``constellation``, written by its generator and checked against the model). On release 2.1
the run fails at the status read after the change (channel 1 status ``00000042``), and without that read channel 10
delivers flagged packets of the new stream. On release 2.2 it passes; the run takes 491,599 cycles, 90,585 more.

Settings after a core reset
---------------------------

Two faults lay in the settings handshake. A core reset after an odd number of loads, with the acknowledge and the
loaded flag reaching ``hclk`` a cycle apart, made ``hclk`` toggle its request back to the value that the reset had
cleared, so the core never loaded and ``in_ready`` stayed low. And the reload was sent as soon as the loaded flag fell,
while the core was still in reset, with the master copy of that moment, so settings written during the reset reached
the core after ``in_ready`` had risen. In release 2.2 the core acknowledges every request unloaded while in reset and
then raises one flag, ``load_wanted``; ``hclk`` answers once the acknowledge has been seen for a cycle, and only the
load sent as that answer sets ``settings_loaded``.

``make crossing-settings`` simulates the unit with each synchronizer bit taking two or three edges per change, over
200 core resets at 25 phases of ``hclk``: it passes, with the first load at most 27 cycles after each reset, and on
release 2.1's copy it fails in trial 0 (the first load carries the values of before the reset). With the value check
taken out, release 2.1 hangs in trials 7 to 41 of seeds 1 to 6. At the ports, ``core_reset`` writes the settings 20
cycles into a core reset and ``qam64_mixed`` between the releases of ``hresetn`` and ``rst_n``, each stream starting
0 to 3 edges after ``in_ready`` rises; on release 2.1 both fail (channel 3 and channel 0 not locked after 1,308 and
1,305 symbols), on release 2.2 both pass.

The status transfer had the same kind of order between its request and the synchronized core reset: the reset's
clearing edge of the request could be taken as a transfer after the counters were cleared. After a core reset
``hclk`` now takes only the request edge that the core makes after it. ``make crossing-status`` still fails on both
releases, on another fault that the review found (J5): a transfer requested in the reset's first cycle leaves its
acknowledge in flight, which answers the first transfer after a reset of two ``hclk`` cycles (trial 99 of 100,
channel 1's counter reads 3 where 4 events were made). It is listed in ``signoff/pending``.

Bank-write check after a short core reset
-----------------------------------------

The check that a symbol reaches its bank within six cycles was disabled only while ``core_reset`` was high, but looks
six cycles back, so it fired on a symbol that a reset of four to eight cycles had cleared. It is no longer judged for a
symbol with a core reset in the cycles after it. The ``core_reset`` run makes three core resets of 5 to 8 cycles in
traffic; release 2.1 with only the settings mend stops at the check 9 cycles into the second.

Flat timing verdict
-------------------

``scripts/flat_verdict.py`` fails flat timing on negative setup or hold slack in any mode and corner and on a missing
or unreadable figure, and ``flat-timing`` is one of the own checks of ``make signoff``. ``make flat-timing-bad`` fails
on written tables with a negative slack, a missing figure and a missing run, and ``make flat-timing-clock-bad`` on a
real func SS run with ``clk`` at 900 ps (``FAIL func SS design setup wns -82.4 ps``).

Layout of the top
-----------------

The new RTL laid out with the flow of release 2.1 missed setup at global route by 61.7 ps (t57), on the ingress into
the east partitions, where release 2.1 had been at -14.1 (t56). Its tree had 324 clock buffers where release 2.1's had
421, and its registers' mean arrival, from which the port budgets count, came 38 ps later at global route while the
partitions' pins stayed where they were. The free registers, against which the partitions' branch is balanced, moved
less than the gated ones: the top's tree had no skew bound, and its gated registers came 16 to 40 ps after the free
ones. Balancing on a trial global route instead of the placement estimate did not help (t58, -56.4 ps; taken back).
The partition's skew bound of 20 ps on the top's tree took global route to -38.2 ps (t59), and routed with its
floor lifted the top missed sign-off setup by 7.0 ps at three ingress endpoints, and the own port-skew check failed on
the scan port group (34.0 ps).

Moving the partitions 25 ps later with a trim of the branch's drive (t60) gained nothing: the repairs after the
tree and at global route sized the ingress repeaters down to the slack that each estimate gave, and global route
stayed at -33.0 ps; taken back. A repair on the routed database with extracted parasitics took t61 from -7.0 to -3.9
ps and stopped there, the wires near the ingress being crowded. Routing the ingress nets and their repeaters on M6
and M7 (t62) took global route to -22.2 ps and sign-off setup to +9.4 ps, but the partitions then landed 21 to 31 ps
after ``port_open`` and the scan chain ends up to 18 ps before the partitions, so the ingress port group spread 30.9 ps
and the scan group 37.3 ps against 30. A lag of 8 ps (t63) cost a whole delay stage and -50.8 ps at global route, and
a trim by drive strength (t64) stopped in the tree stage 7.3 ps off its target; both were taken back. The release's
layout (t65) keeps the lag of 15 ps and takes no scan chain end among the SRAM wrappers' free registers: sign-off
setup +9.2 ps and hold +10.4 ps, the ingress group 28.3 ps wide, the scan group 35.0 ps. The scan group stays a miss
(listed): its top ends lie 423 to 440 ps after the clock edge at SS, the partitions 448 to 458 ps, and each ps that
moves the partitions earlier is taken from the ingress's setup.

.. list-table:: The top's layout runs (setup and hold at SS and FF, ps)
   :header-rows: 1

   * - Run
     - Change
     - Tree stage
     - Global route
     - Routed
     - Sign-off setup / hold
     - Port skew, ingress / scan (SS)
   * - t56
     - release 2.1
     - -65.7
     - -14.1
     - +8.9
     - +6.2 / +10.4
     - within 30 (22.0 widest, ``hclk``)
   * - t57
     - release 2.2 RTL
     - -70.0
     - -61.7
     - not routed
     - not run
     - not run
   * - t58
     - balance on a trial global route
     - -44.5
     - -56.4
     - not routed
     - not run
     - not run
   * - t59
     - top tree bound 20 ps
     - -54.7
     - -38.2
     - -7.0
     - -7.0 / +7.9
     - 9.7 / 34.0
   * - t60
     - lag 25 ps and drive trim
     - -40.8
     - -33.0
     - not routed
     - not run
     - not run
   * - t61
     - routed repair
     - -54.7
     - -38.2
     - -3.9
     - not run
     - not run
   * - t62
     - ingress on M6 and M7
     - +2.6
     - -22.2
     - +15.2
     - +9.4 / not run
     - 30.9 / 37.3
   * - t63
     - lag 8 ps, no scan end in the SRAM wrappers
     - +4.4
     - -50.8
     - not routed
     - not run
     - not run
   * - t64
     - lag 10 ps and drive trim
     - stopped
     - not run
     - not run
     - not run
     - not run
   * - t65
     - lag 15 ps, no scan end in the SRAM wrappers
     - +1.2
     - -13.3
     - +7.3
     - +9.2 / +10.4
     - 28.3 / 35.0

Results
-------

One ``make signoff SIGNOFF_ARGS=--record THREADS=4`` (runs q25 and t66) rebuilt both levels from commit 1b53877 in a fresh clone with an empty build folder. Its
final DEFs and netlists equal those of q24 and t65, byte for byte.

.. list-table:: Release 2.1 (runs q23 and t56) against release 2.2 (runs q25 and t66)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - ``fec_quad`` verdict
     - SIGNOFF PASS (28)
     - SIGNOFF PASS (28), the same layout
   * - ``gunnel_fec`` verdict
     - SIGNOFF PASS (30)
     - SIGNOFF FAIL on the mutants alone (29 passed)
   * - top setup / hold, sign-off (ps)
     - +6.2 / +10.4
     - +9.2 / +10.4
   * - flat func SS setup, FF hold (ps)
     - +17.6, +8.9
     - -0.8 (``in_soft_i[7]`` into ``u_quad3``), +8.9
   * - flat shift SS setup (ps)
     - +4,300.4
     - +4,325.4
   * - top power with its partitions (mW)
     - 90.681
     - 90.873
   * - top mutants, all and control
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - port-register skew at SS, top's widest groups (ps)
     - 22.0 (``hclk``), 20.6 (``clk`` scan)
     - 35.0 (``clk`` scan), 28.3 (ingress)
   * - top cells after synthesis, placed (final)
     - 21,262, 29,881
     - 21,330, 30,651
   * - top spares
     - 1,043 in 106 groups (4.28%)
     - 1,058 in 108 groups (4.29%)
   * - bench runs, CPU seconds in all (sign-off's note)
     - 120 to 172
     - 231 to 255

The sign-off report of the top gives::

    SIGNOFF PASS fec_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 217 s
    PASS  power        4 of 4 items passed, 1455 s
    PASS  gatesim      24 of 24 items passed, 2105 s
    FAIL  mutants      1 of 2 items passed, 3936 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  faults       8 of 8 items passed, 629 s
    figures: ... power_mw=90.873 period_ns=1 setup_slack_ns=0.009245 hold_slack_ns=0.010433 ...
    SIGNOFF FAIL gunnel_fec (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, record

What failed or went unchecked:

- Flat timing misses by 0.8 ps on the ingress into ``u_quad3`` at SS, where the top's own sign-off meets with +9.2
  ps, because flat the port delays count from the mean over all registers, most of them the partitions'. It is listed
  in ``signoff/pending``; the acceptance criterion of flat timing in every mode is therefore not met.
- The top's mutants catch 25 of 30 with 26 needed, so the top gave SIGNOFF FAIL in the clean run. The row
  ``gunnel_fec:mutants`` was added to ``signoff/pending`` after it (commit d7946c9), under which the command reads the
  same result as SIGNOFF OPEN (CI's run of that commit); the levels were not signed off again. The two new survivors (``symbol_packer.sv:46`` and the control
  mutant ``constellation_restart.sv:59``) have no test; listed.
- The own port-skew check fails on the top's scan group (35.0 ps at SS); listed.
- ``make crossing-status`` fails on finding J5 and ``make reset-xcheck-top`` on H15; both listed.
- The partition's ``signoff run --release`` was not run for release 2.2; its layout is byte for byte that of
  release 2.1, whose release run passed.
- The testbench's runs take 231 to 255 CPU seconds in all, over sign-off's guidance of 40, mostly in the longer
  ``mode_change`` and ``core_reset`` runs.
- Findings J5 to J7 of the review stay open; J6 and J7 have no test.
