Clock gating
============

Release 2.1 puts every register group that holds its value in some cycles behind a clock gate of its own, under the
rule of "Clocks, modes and resets" in :doc:`../doc/specification`, to the plan of "Register clock gates" in
:doc:`../doc/flow`, whose review is in :doc:`../doc/design_review` (findings H1 to H15). The goals of release 2.1 are
7.5 mW for the partition and 95.0 mW for the block with its partitions, on the full-load workload as before.

The figures after come from the clean sign-off run of the release's build inputs (commit 5fbdb8a, run q23 for the
partition and t56 for the block, made as ``make signoff SIGNOFF_ARGS=--record THREADS=4`` in a fresh clone with an
empty build folder). The figures before are those of release 2.0 (runs q19 and t49): its build inputs (commit
c74ad5d) were built again in a working folder from their commit, and the sign-off power check of that rebuild gave
8.3335 mW for the partition and 66.291 mW for the top's own cells and macros, to which four partitions at 8.3335 mW
add the 99.625 mW of t49, the figures of the release 2.0 record to the last digit. Those rebuilt layouts are read
where a figure needs the netlist (the registers and the clock network) or a script of release 2.1 (the clock gate
report). The other figures before are quoted from :doc:`power_recovery`. The working build of the release's inputs
(runs q22 and t55) gave the same final DEFs and netlists as the clean run, byte for byte (the GDS files were not
compared), and its reports were read while the clean run went on.

The tables of power, registers and the clock network were printed by ``scripts/power_breakdown.py``, with
``RUN`` the clean run's build folder and ``OLD`` the rebuild of release 2.0::

    python3 scripts/power_breakdown.py RUN/signoff/fec_quad --before OLD/signoff/fec_quad \
      --netlist RUN/fec_quad/final/fec_quad.v --before-netlist OLD/fec_quad/final/fec_quad.v \
      --limits signoff/fec_quad.limits.toml --config signoff/fec_quad.toml --label q23
    python3 scripts/power_breakdown.py RUN/signoff/gunnel_fec --before OLD/signoff/gunnel_fec \
      --before-block fec_quad=OLD/signoff/fec_quad --block fec_quad=RUN/signoff/fec_quad \
      --netlist RUN/gunnel_fec/final/gunnel_fec.v --before-netlist OLD/gunnel_fec/final/gunnel_fec.v \
      --limits signoff/gunnel_fec.limits.toml --config signoff/gunnel_fec.toml --label t56

A register is behind a gate when its clock pin reaches a clock gate through buffers alone; the spare flops are
counted with the free registers (24 in the partition in both releases, 73 at the top in release 2.0 and 89 in 2.1),
where the specification's table of free registers leaves them out. A unit is the first level of an instance's
name, and the ``(level)`` row holds the clock tree, the buffers and the logic that synthesis and the flow name
without hierarchy.

Summary
-------

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Figure
     - q19
     - q23
     - t49
     - t56
   * - power (mW), the top with its four partitions
     - 8.334
     - 6.533
     - 99.625
     - 90.681
   * - setup slack, worst mode and corner (ps)
     - +9.3
     - +4.2
     - +29.7
     - +6.2
   * - hold slack, worst mode and corner (ps)
     - +9.3
     - +6.3
     - +9.7
     - +10.4
   * - flat timing of both levels, setup at SS and hold at FF (ps)
     -
     -
     - +19.4, +9.4
     - +17.6, +8.9
   * - cells after synthesis
     - 12,869
     - 11,258
     - 21,906
     - 21,262
   * - cells placed
     - 14,597
     - 13,174
     - 29,955
     - 29,881
   * - standard-cell area (um2)
     - 2,521.6
     - 2,410.0
     - 4,515.8
     - 4,513.0
   * - static IR drop (%), the two levels' sum in the top's column
     - 0.23
     - 0.18
     - 0.49 (0.72)
     - 0.59 (0.77)
   * - clock gates (memory gates included)
     - 13
     - 111
     - 134
     - 230
   * - registers behind gates, on the free clock (spare flops included)
     - 1,731, 2,348
     - 3,191, 888
     - 3,006, 2,694
     - 4,649, 1,067
   * - clock tree buffers
     - 132
     - 233
     - 436
     - 603
   * - spare cells (share of logic cells), spare groups
     - 144 (1.22%), 6
     - 144 (1.22%), 6
     - 1,225 (4.2%), 128
     - 1,043 (4.28%), 106
   * - mutants caught of 30, control of 20
     - 27, 17
     - 27, 19
     - 25, 19
     - 26, 19

The top's worst setup path at SS is now the ingress, from ``in_soft_q[9]`` into the partitions ``u_quad3`` and
``u_quad2`` through their timing views (+6.2 and +7.5 ps), where release 2.0 had +29.7 ps: the partition's ingress
budget moved by 10 ps and its clock tree changed with the gates; the path was not taken apart further. Flat timing of both
levels gives the ingress +17.6 ps (see "Flat timing" below).

The partition's power falls by 1.80 mW (22%) and the block's by 8.94 mW (9.0%), 7.20 mW of it in the four
partitions and 1.74 mW at the top. Both goals are met: 6.533 mW against 7.5 and 90.681 mW against 95.0.

Registers and gates
-------------------

The tables count the final netlists. The units without a gate (``u_metrics`` and ``u_restart`` in the partition,
``u_ahb_registers`` and ``u_reset_control`` at the top) hold only registers that the specification lists as free
(``make free-registers-quad`` and ``make free-registers-top`` pass).

.. list-table:: Clock network, before and q23
   :header-rows: 1

   * - Part
     - count before
     - count q23
     - power before (mW)
     - power q23 (mW)
   * - clock gates
     - 13
     - 111
     - 0.006
     - 0.044
   * - clock tree buffers
     - 132
     - 233
     - 1.159
     - 0.943
   * - registers on the free clock
     - 2348
     - 888
     - 2.767
     - 1.083
   * - registers behind gates
     - 1731
     - 3191
     - 0.102
     - 0.189

.. list-table:: Clock network, before and t56
   :header-rows: 1

   * - Part
     - count before
     - count t56
     - power before (mW)
     - power t56 (mW)
   * - clock gates
     - 134
     - 230
     - 0.064
     - 0.111
   * - clock tree buffers
     - 436
     - 603
     - 2.635
     - 2.499
   * - registers on the free clock
     - 2694
     - 1067
     - 3.246
     - 1.339
   * - registers behind gates
     - 3006
     - 4649
     - 0.246
     - 0.508

.. list-table:: Registers on the free clock, before and q23
   :header-rows: 1

   * - Unit
     - registers before
     - registers after
     - free before
     - free after
     - their internal before (mW)
     - their internal after (mW)
   * - u_framer
     - 708
     - 708
     - 708
     - 62
     - 0.820
     - 0.077
   * - u_acs
     - 1757
     - 1757
     - 349
     - 349
     - 0.422
     - 0.422
   * - u_uncoded
     - 305
     - 305
     - 305
     - 65
     - 0.347
     - 0.076
   * - u_ingress
     - 293
     - 293
     - 293
     - 73
     - 0.336
     - 0.088
   * - u_traceback
     - 415
     - 415
     - 223
     - 19
     - 0.256
     - 0.023
   * - u_depuncture
     - 200
     - 200
     - 200
     - 50
     - 0.236
     - 0.061
   * - u_best
     - 286
     - 286
     - 155
     - 155
     - 0.179
     - 0.179
   * - u_metrics
     - 66
     - 66
     - 66
     - 66
     - 0.077
     - 0.077
   * - (level)
     - 33
     - 33
     - 33
     - 33
     - 0.040
     - 0.040
   * - u_restart
     - 16
     - 16
     - 16
     - 16
     - 0.020
     - 0.019
   * - all
     - 4079
     - 4079
     - 2348
     - 888
     - 2.733
     - 1.063

.. list-table:: Registers on the free clock, before and t56
   :header-rows: 1

   * - Unit
     - registers before
     - registers after
     - free before
     - free after
     - their internal before (mW)
     - their internal after (mW)
   * - u_deinterleaver
     - 2156
     - 2156
     - 1097
     - 503
     - 1.358
     - 0.676
   * - u_mpeg_sync
     - 580
     - 580
     - 580
     - 40
     - 0.676
     - 0.048
   * - u_rs_decoder
     - 541
     - 541
     - 454
     - 114
     - 0.541
     - 0.140
   * - u_status_counters
     - 210
     - 210
     - 210
     - 146
     - 0.253
     - 0.177
   * - (level)
     - 133
     - 149
     - 133
     - 149
     - 0.146
     - 0.158
   * - u_settings_sync
     - 76
     - 76
     - 76
     - 9
     - 0.063
     - 0.006
   * - u_egress_fifo
     - 236
     - 236
     - 28
     - 15
     - 0.034
     - 0.018
   * - u_status_sync
     - 1703
     - 1703
     - 51
     - 26
     - 0.031
     - 0.015
   * - u_ahb_registers
     - 53
     - 53
     - 53
     - 53
     - 0.026
     - 0.026
   * - u_reset_control
     - 12
     - 12
     - 12
     - 12
     - 0.012
     - 0.013
   * - all
     - 5700
     - 5716
     - 2694
     - 1067
     - 3.141
     - 1.277

Power
-----

Power groups are those of sign-off's report. At the top, before counts each partition at release 2.0's 8.334 mW
and after at release 2.1's own run of the same build, as sign-off does; the top's instances alone (15.550 mW after,
17.291 before) exclude them. In both levels the instances and the fixed figures add up to ``power_mw``.

.. list-table:: Power groups of q23
   :header-rows: 1

   * - Group (mW)
     - before
     - q23
   * - total
     - 8.334
     - 6.533
   * - internal
     - 3.933
     - 2.447
   * - switching
     - 1.011
     - 0.696
   * - leakage
     - 0.390
     - 0.390
   * - clock
     - 1.165
     - 0.987
   * - sequential
     - 2.870
     - 1.272
   * - combinational
     - 0.264
     - 0.238
   * - macro
     - 4.035
     - 4.035
   * - pad
     - 0.000
     - 0.000

.. list-table:: Instances and fixed figures of q23
   :header-rows: 1

   * - Part
     - mW
   * - instances.tsv
     - 3.533
   * - 2 x 1 (fakeram7_128x64)
     - 2.000
   * - 1 x 1 (fakeram7_256x32)
     - 1.000
   * - sum
     - 6.533
   * - power_mw
     - 6.533
   * - difference
     - +0.000000

.. list-table:: Power by unit, before and q23
   :header-rows: 1

   * - Unit (mW)
     - before
     - q23
     - change
   * - (level)
     - 1.463
     - 1.221
     - -0.241
   * - u_traceback
     - 0.936
     - 0.728
     - -0.208
   * - u_framer
     - 0.825
     - 0.114
     - -0.711
   * - u_uncoded
     - 0.743
     - 0.487
     - -0.255
   * - u_acs
     - 0.503
     - 0.503
     - +0.000
   * - u_ingress
     - 0.344
     - 0.121
     - -0.223
   * - u_depuncture
     - 0.238
     - 0.076
     - -0.162
   * - u_best
     - 0.183
     - 0.183
     - +0.000
   * - u_metrics
     - 0.079
     - 0.079
     - -0.000
   * - u_restart
     - 0.020
     - 0.019
     - -0.000
   * - all
     - 5.334
     - 3.533
     - -1.801

.. list-table:: Power of q23 by unit and kind of cell
   :header-rows: 1

   * - Unit (mW)
     - macros
     - clock gates
     - clock tree
     - other buffers
     - registers
     - logic
     - fillers and taps
     - total
   * - (level)
     - none
     - none
     - 0.943
     - 0.115
     - 0.040
     - 0.123
     - 0.000
     - 1.221
   * - u_traceback
     - 0.643
     - 0.009
     - none
     - none
     - 0.077
     - none
     - none
     - 0.728
   * - u_acs
     - none
     - 0.003
     - none
     - none
     - 0.500
     - none
     - none
     - 0.503
   * - u_uncoded
     - 0.392
     - 0.006
     - none
     - none
     - 0.089
     - none
     - none
     - 0.487
   * - u_best
     - none
     - 0.000
     - none
     - none
     - 0.183
     - none
     - none
     - 0.183
   * - u_ingress
     - none
     - 0.007
     - none
     - none
     - 0.113
     - none
     - none
     - 0.121
   * - u_framer
     - none
     - 0.013
     - none
     - none
     - 0.101
     - 0.000
     - none
     - 0.114
   * - u_metrics
     - none
     - none
     - none
     - none
     - 0.079
     - 0.000
     - none
     - 0.079
   * - u_depuncture
     - none
     - 0.005
     - none
     - none
     - 0.071
     - none
     - none
     - 0.076
   * - u_restart
     - none
     - none
     - none
     - none
     - 0.019
     - none
     - none
     - 0.019
   * - all
     - 1.035
     - 0.044
     - 0.943
     - 0.115
     - 1.272
     - 0.123
     - 0.000
     - 3.533

.. list-table:: Power groups of t56
   :header-rows: 1

   * - Group (mW)
     - before
     - t56
   * - total
     - 99.625
     - 90.681
   * - internal
     - 11.166
     - 9.726
   * - switching
     - 3.924
     - 3.622
   * - leakage
     - 2.201
     - 2.202
   * - clock
     - 2.699
     - 2.609
   * - sequential
     - 3.492
     - 1.847
   * - combinational
     - 3.170
     - 3.168
   * - macro
     - 90.264
     - 83.057
   * - pad
     - 0.000
     - 0.000

.. list-table:: Instances and fixed figures of t56
   :header-rows: 1

   * - Part
     - mW
   * - instances.tsv
     - 15.550
   * - 16 x 3 (fakeram7_2048x39)
     - 48.000
   * - 1 x 1 (fakeregfile_64x64)
     - 1.000
   * - 4 x 6.533 (fec_quad)
     - 26.131
   * - sum
     - 90.681
   * - power_mw
     - 90.681
   * - difference
     - +0.000000

.. list-table:: Power by unit, before and t56
   :header-rows: 1

   * - Unit (mW)
     - before
     - t56
     - change
   * - u_deinterleaver
     - 9.304
     - 8.681
     - -0.623
   * - (level)
     - 5.954
     - 5.827
     - -0.127
   * - u_rs_decoder
     - 0.888
     - 0.534
     - -0.354
   * - u_mpeg_sync
     - 0.691
     - 0.207
     - -0.485
   * - u_status_counters
     - 0.253
     - 0.184
     - -0.070
   * - u_settings_sync
     - 0.063
     - 0.006
     - -0.057
   * - u_status_sync
     - 0.055
     - 0.044
     - -0.011
   * - u_egress_fifo
     - 0.043
     - 0.028
     - -0.015
   * - u_ahb_registers
     - 0.026
     - 0.026
     - +0.000
   * - u_reset_control
     - 0.012
     - 0.013
     - +0.000
   * - all
     - 17.291
     - 15.550
     - -1.741

.. list-table:: Power of t56 by unit and kind of cell
   :header-rows: 1

   * - Unit (mW)
     - macros
     - clock gates
     - clock tree
     - other buffers
     - registers
     - logic
     - fillers and taps
     - total
   * - u_deinterleaver
     - 7.597
     - 0.064
     - none
     - none
     - 1.020
     - 0.000
     - none
     - 8.681
   * - (level)
     - 0.000
     - none
     - 2.499
     - 1.606
     - 0.161
     - 1.561
     - 0.000
     - 5.827
   * - u_rs_decoder
     - 0.329
     - 0.017
     - none
     - none
     - 0.188
     - 0.000
     - none
     - 0.534
   * - u_mpeg_sync
     - none
     - 0.013
     - none
     - none
     - 0.194
     - none
     - none
     - 0.207
   * - u_status_counters
     - none
     - 0.006
     - none
     - none
     - 0.178
     - none
     - none
     - 0.184
   * - u_status_sync
     - none
     - 0.004
     - none
     - none
     - 0.040
     - 0.000
     - none
     - 0.044
   * - u_egress_fifo
     - none
     - 0.007
     - none
     - none
     - 0.022
     - none
     - none
     - 0.028
   * - u_ahb_registers
     - none
     - none
     - none
     - none
     - 0.026
     - none
     - none
     - 0.026
   * - u_reset_control
     - none
     - none
     - none
     - none
     - 0.013
     - none
     - none
     - 0.013
   * - u_settings_sync
     - none
     - 0.000
     - none
     - none
     - 0.006
     - none
     - none
     - 0.006
   * - all
     - 7.926
     - 0.111
     - 2.499
     - 1.606
     - 1.847
     - 1.561
     - 0.000
     - 15.550

Clock tree, skew and memory clocks
----------------------------------

``make clock-gates-quad`` and ``make clock-gates-top`` read each gate's registers on the routed layout with extracted
parasitics and give their arrival against the mean arrival of the free registers of their clock; ``make
macro-clocks-quad`` and ``make macro-clocks-top`` give each SRAM clock pin against the mean arrival of all the level's
registers. The figures before come from the same scripts on the rebuild of release 2.0, where only the memory gates,
the path metrics, the best-state sample, the traceback and the units gated since release 1.0 had gates. The port
groups are those of the own port-register skew check (``make port-skew-quad``, ``make port-skew-top``), the top's
across the partitions' pins. Times in ps.

.. list-table:: Clocks before and after
   :header-rows: 1

   * - Figure (ps)
     - q19
     - q23
     - t49
     - t56
   * - free registers of ``clk``, mean arrival at SS
     - 197.3 (2,348)
     - 180.3 (888)
     - 442.5 (2,536)
     - 459.6 (950)
   * - gated registers against the free ones, SS
     - -4.5 to +4.7
     - +0.3 to +24.5
     - +2.4 to +35.8
     - -10.1 to +27.8
   * - gated registers against the free ones, FF
     - -6.5 to -1.0
     - -4.4 to +10.4
     - -4.1 to +18.6
     - -9.6 to +14.5
   * - sign-off clock skew of ``clk`` at SS
     - not kept
     - 24.8
     - not kept
     - 38.1
   * - widest port group, own check, SS
     - 4.2
     - 3.1 (settings)
     - 23.5 (ingress)
     - 22.0 (``hclk`` AHB group); ``clk``: scan 20.6, ingress 10.8
   * - widest port group, own check, FF
     - not kept
     - 4.7 (settings)
     - 27.4 (ingress)
     - 12.2 (ingress); scan 11.1
   * - macro pins against the registers, SS
     - -13.2 to -3.4
     - -0.8 to +2.8
     - +62.0 to +76.3
     - +62.7 to +83.5
   * - macro pins against the registers, FF
     - -10.4 to -4.4
     - -2.7 to +0.9
     - +30.6 to +45.9
     - +35.3 to +48.0
   * - setup at the macro inputs, SS
     - +123.2
     - +146.4
     - +27.1
     - +20.6
   * - hold at the macro inputs, FF
     - +13.2
     - +15.2
     - +18.6
     - +15.9
   * - memory gate enable setup, SS
     - +281.3
     - +306.2
     - +167.0
     - +149.1

In the partition the tree's bound on skew went from 30 to 20 ps, which made the free branches one level deeper, so the
gated registers arrive 0 to 25 ps after the free ones and the SRAM clocks came within 3 ps of the registers' mean.
The top's tree keeps the builder's default; its gated registers spread 10 ps before to 28 ps after its free ones,
and its port registers, all on the free clock but the AHB group's status copies (behind their gates since release
1.1), stay within 22 ps of each other at SS. The partitions land ``CLOCK_PARTITION_LAG`` after the mean of the
top's free registers. Flat timing of both levels (``make flat-timing``), which reads the partitions' own netlists and
parasitics in place, puts the mean arrival of each partition's registers 5.6 to 11.9 ps before that of all the top's
registers at SS (from 1.1 ps before to 3.9 ps after at FF), where release 2.0 had them 5.1 to 13.6 ps after (8.2 to 15.2 ps at FF).

The tightest enable of each unit at SS on the routed layout, from ``make clock-gates-quad`` and ``clock-gates-top``:

.. list-table:: Worst enable setup by unit at SS (runs q23 and t56)
   :header-rows: 1

   * - Level
     - Unit
     - Gates with registers
     - Slack (ps)
     - Start point
   * - partition
     - u_framer
     - 35
     - +115.9
     - ``u_frame_sync.decide_locked``
   * - partition
     - u_uncoded
     - 15
     - +168.4
     - ``u_traceback.block_channel[1]``
   * - partition
     - u_ingress
     - 18
     - +205.8
     - ``read_select[7]``
   * - partition
     - u_traceback
     - 18
     - +218.6
     - ``block_channel[1]``
   * - partition
     - u_best
     - 1
     - +228.2
     - ``u_restart.restart[3]``
   * - partition
     - u_acs
     - 8
     - +257.1
     - ``u_restart.restart[3]``
   * - partition
     - u_depuncture
     - 13
     - +299.7
     - the level's ``reset``
   * - top
     - u_egress_fifo
     - 19
     - +67.6
     - the port ``out_ready``
   * - top
     - u_deinterleaver
     - 102
     - +96.2
     - ``u_mpeg_sync.channel[0]``
   * - top
     - u_mpeg_sync
     - 22
     - +109.8
     - ``work[55]``
   * - top
     - u_rs_decoder
     - 32
     - +231.8
     - ``u_arbiter.pointer``
   * - top
     - u_status_counters
     - 16
     - +317.1
     - ``u_status_sync.take_channel[3]``
   * - top
     - u_status_sync
     - 19
     - +401.8
     - ``u_reset_control.core_reset``
   * - top
     - u_settings_sync
     - 2
     - +421.5
     - ``u_reset_control.core_reset``

The report's watch on the critical paths whose launch or capture the gates moved gives at SS +117.4 ps into the
add-compare-select candidates, +251.4 into the path metrics and +353.3 into the best-state tree in the partition,
and at the top +256.8 into the bank read multiplexer's root data, +48.1 into the bank planner's stored quotient and
+184.2 into the RS output queue; at FF +45.9, +32.8 and +30.6 in the partition and +86.7, +101.8 and +27.3 at the top. Sign-off's timing checks every path; these are reports.

Flat timing
-----------

``make flat-timing`` times both levels as one design from their final netlists and extracted parasitics, with the one
partition constraint set in all four places, each mode and corner in a session of its own. In the clean run it gives
setup +17.6 ps (function mode, SS) and hold +8.9 ps (both modes, FF), against +19.4 and +9.4 ps in release 2.0, and
+4,300.4 ps of setup in the shift mode at SS. Only the ingress budget moved in release 2.1 (865 to 855 ps, from flat
timing of t50 on q20; see "Rebudget from flat timing" in :doc:`../doc/flow`); no group calls for another move. The
worst slack of each port group over the four places, in the function mode:

.. list-table:: Flat slack by port group of the partition (run t56, function mode)
   :header-rows: 1

   * - Group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ingress
     - +17.6
     - +61.5
   * - ready
     - +148.7
     - +72.4
   * - room
     - +309.2
     - +60.4
   * - peers
     - +309.2
     - +60.4
   * - symbols
     - +634.2
     - +35.5
   * - settings
     - +242.7
     - +82.3
   * - status
     - +341.6
     - +57.0
   * - reset
     - +415.8
     - +75.9
   * - scan
     - +323.1
     - +35.7

IR drop and spares
------------------

Sign-off's drop analysis loads the top's grid with each partition's current from the partition's own run of the
same build. The own IR split (``make ir-split``) gives 0.18% for the partition, 0.59% for the top and 0.77% for both, against 0.23%, 0.49% and 0.72% in release 2.0,
within the limits of 1%, 2% and 3%. The top's own drop rose although the block's power fell;
the drop map was not read to find why.

The spare groups stand only where a placed cell lies within the 40 um reach (see "Spare cells" in
:doc:`../doc/floorplan`). In the partition all six groups stay, 144 spares, 1.22% of the 11,769 logic cells of the
placed layout, with the largest gap from a cell to a spare gate 30.2 um and to a spare flop 30.2 um. At the top,
global placement leaves 18 of the 128 groups without logic in reach and the repair after placement four more, so 106
groups hold 1,043 spares, 4.28% of the 24,390 logic cells of the placed layout and 3.69% of the 28,293 of the final
one. The ``clk`` spare flops (59, for 3,855 registers) lie within 24.2 um of every ``clk`` register and the ``hclk``
flops (30, for 1,772 registers) within 33.8 um of every ``hclk`` register; one ``hclk`` flop was added beside the
register port's ``phase_addr`` register, 17.3 um away. No spare is in use. The final netlists of both levels hold no
cell whose output drives nothing, spares, fillers, taps and ties aside (``make loadless-quad``, ``make
loadless-top``).

Sign-off excerpt
----------------

From the log of the clean ``make signoff SIGNOFF_ARGS=--record THREADS=4`` of commit 5fbdb8a (108 minutes)::

    SIGNOFF PASS fec_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  power        4 of 4 items passed, 1024 s
            note: each fec_quad counts with the 6.533 mW of its own run
    PASS  ir           2 of 2 items passed, 1438 s
    PASS  mutants      2 of 2 items passed, 2700 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS gunnel_fec: 30 passed; not applicable: frozen, antenna, rebuilt, record
    reset_xcheck: FAIL gunnel_fec: the simulation ended with status 1, see build/checks/reset_top/sim.log
    signoff: not signed off: own-checks

The release run on the same build (``signoff run --release signoff/fec_quad.toml``) gave SIGNOFF PASS with 29 checks, the record among them, since the run's ``--record`` had renewed ``runs/signoff.csv``.

What failed on the way
----------------------

- Run q20, the first partition with the register gates, failed sign-off's RTL check: the 17 per-entry arrays that
  each entry's own gated clock writes were declared unpacked, and synthesis took each for a memory with one write
  port per clock, which the check could not map to registers. They are packed arrays now (see "Register clock gates"
  in :doc:`../doc/flow`). The same run missed the ingress budget by 0.3 ps, with the gated branches up to 32 ps after
  the free ones under a skew bound of 30 ps. The bound is 20 ps now, and the ingress budget moved from 865 to 855 ps
  after flat timing of t50 on q20 left the ingress +17.1 ps (see "Rebudget from flat timing" in :doc:`../doc/flow`).
- Run t51 failed the top's floorplan check on an ``hclk`` register of the register port 48.9 um from the nearest
  ``hclk`` spare flop, and its partitions landed 45.3 ps after ``port_open`` in the ingress group, since the gated
  registers, up to 40 ps later than the free ones, pulled the mean that the partitions were placed against. The
  spare flops now reach two bins, and the partitions are placed against the mean of the top's free registers.
- Run t52 still failed the floorplan check: the repair after placement had left a spare group without logic in
  reach, and an ``hclk`` register lay 47.1 um from the nearest ``hclk`` flop. Groups left so go before detailed
  placement, and a register beyond the gap takes over a spare flop or gets a new one.
- Run t53 failed the own port-register skew check on the top's scan group (36.1 ps at FF); the chain ends are now
  free registers nearest the partitions' arrival. With placement estimates run t54 still read 31.7 ps at FF, where
  extraction gives 11.1 ps, and the check now times the final layouts with their extracted parasitics, as sign-off
  does.
- The top's four-state reset check has failed since run t51 (finding H15 of :doc:`../doc/design_review`). With both
  resets released at their minimum lengths the core leaves reset before the AHB side's reset reaches its
  registers, so the request that the core sees is still unknown and the settings copies, now behind their gate,
  load unknown values; an unknown restart then fails the ingress's occupancy assertion. In hardware the copies load
  whatever the multiplexer of release 2.0 would have loaded, so the window is not new, but no fix is made in release
  2.1. The miss stands in ``signoff/pending``.

What was not checked
--------------------

- Every power figure rests on the kit's SRAM views and on the fixed figures that sign-off adds a macro, and is an
  estimate; a real SRAM's clock energy follows its accesses, as the release 2.0 record explains. Activity comes from
  a simulation without cell delays, so glitch power is left out.
- The enables' duty on the workload was not measured gate by gate, so groups whose enable is high in more than nine
  cycles of ten, which lose up to 0.4 uW on their gate, were not singled out.
- The top's surviving control mutant ``depuncture.sv:63`` (a first-half gate enabled in every cycle of its channel)
  was neither proved harmless nor caught; see "Mutants" in :doc:`../doc/verification`.
- An equivalence check between the RTL of release 2.0 and that of 2.1 gave no answer, since the packed arrays rename
  their registers, so the sameness of function rests on the testbench, sign-off's RTL check of each level against
  its netlist and the mutants.
- The egress FIFO's gated registers and the status copy words lie on port paths (``out_ready`` and ``ahb_hrdata``);
  their gates' enables are timed from the port, and the port-skew check counts their registers in their groups, the
  testbench's ``egress_stall`` run varies ``out_ready``, and no test aims at the cycle of a gate's enable.
