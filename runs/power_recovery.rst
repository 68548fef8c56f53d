Power recovery
==============

``gunnel_fec`` decodes 16 channels at 1 GHz in four ``fec_quad`` partitions, and sign-off measures its power on the
full-load workload (``test=workload``, 144,461 ns with ``clk`` at 1 ns and ``hclk`` at 2.5 ns). The goals of
release 2.0 are 10.0 mW for the partition and 110.0 mW for the block with its partitions. Release 1.3 draws
15.895 mW and 172.439 mW.

Release 1.3 breakdown
---------------------

The figures come from the clean sign-off run of release 1.3 (records commit a05e5ad, build inputs 3778ea6), run q17
for the partition and run t46 for the block. The metal fix m1, which completes the release's top, draws
172.43929 mW against 172.43928 mW in t46, so t46 stands for it. Sign-off's power check ran OpenROAD on the final
layout with the typical Liberty of the RVT and LVT cells, the typical parasitics and the mode ``func``. It took the
toggle rate and duty of every pin (63,515 in q17 and 119,372 in t46) from a zero-delay simulation of the workload, so
glitch power is left out. The clocks run at their full rate in that simulation.

Sign-off adds a fixed figure to each macro instance on top of its Liberty power. ``signoff/fec_quad.limits.toml``
gives 1.0 mW for each ``fakeram7_128x64`` and ``fakeram7_256x32``, and ``signoff/gunnel_fec.limits.toml`` gives
3.0 mW for each ``fakeram7_2048x39`` and 1.0 mW for the ``fakeregfile_64x64``. ``signoff/gunnel_fec.toml`` of the
release gives 15.9 mW for each ``fec_quad``, the partition's own total, because its abstract view carries no power.
The commands read these files as they stand at the records commit. In both runs
the instances' power and these figures add up to ``power_mw`` to within rounding (the second table of each level).

The report's groups match the kinds of cell. The clock group is the clock tree and the clock gates, the sequential
group is the registers, the combinational group is the other buffers and the logic, and the macro group is the macros
with their fixed figures. A unit is the first level of an instance's name. Synthesis names most logic cells without
hierarchy (``_13801_``), and the clock tree and the hold and repair buffers are named by the flow, so the ``(level)``
row holds the logic and buffers of every unit. Registers, clock gates and macros keep their hierarchical names.
Clock-tree cells are those named ``clkbuf``, ``sram_clock``, ``partition_clock`` or ``clock_delay``, and in both
netlists they are exactly the buffers that lead to a clock pin. A register is on the free clock when its clock pin
reaches the clock port through buffers alone, which the script reads from the final netlist. The last table of each
level also counts the free registers whose output changes fewer than 1e7 times a second in the workload, which is
less than once in 100 cycles of ``clk``.

In the commands below, ``RUN`` is the build folder of the clean run.

Partition (q17)
~~~~~~~~~~~~~~~

The tables below were printed by::

    python3 scripts/power_breakdown.py $RUN/signoff/fec_quad \
        --limits <(git show a05e5ad:signoff/fec_quad.limits.toml) \
        --config <(git show a05e5ad:signoff/fec_quad.toml) \
        --label q17 --netlist $RUN/fec_quad/final/fec_quad.v

.. list-table:: Power groups of q17
   :header-rows: 1

   * - Group (mW)
     - q17
   * - total
     - 15.895
   * - internal
     - 11.457
   * - switching
     - 1.048
   * - leakage
     - 0.390
   * - clock
     - 1.296
   * - sequential
     - 2.872
   * - combinational
     - 0.263
   * - macro
     - 11.464
   * - pad
     - 0.000

.. list-table:: Instances and fixed figures of q17
   :header-rows: 1

   * - Part
     - mW
   * - instances.tsv
     - 12.895
   * - 2 x 1 (fakeram7_128x64)
     - 2.000
   * - 1 x 1 (fakeram7_256x32)
     - 1.000
   * - sum
     - 15.895
   * - power_mw
     - 15.895
   * - difference
     - +0.000000

.. list-table:: Power of q17 by unit and kind of cell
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
   * - u_traceback
     - 5.644
     - 0.001
     - none
     - none
     - 0.292
     - none
     - none
     - 5.936
   * - u_uncoded
     - 2.820
     - none
     - none
     - none
     - 0.350
     - none
     - none
     - 3.170
   * - (level)
     - none
     - none
     - 1.292
     - 0.128
     - 0.040
     - 0.135
     - 0.000
     - 1.595
   * - u_framer
     - none
     - none
     - none
     - none
     - 0.826
     - none
     - none
     - 0.826
   * - u_acs
     - none
     - 0.003
     - none
     - none
     - 0.500
     - none
     - none
     - 0.504
   * - u_ingress
     - none
     - none
     - none
     - none
     - 0.344
     - none
     - none
     - 0.344
   * - u_depuncture
     - none
     - none
     - none
     - none
     - 0.239
     - none
     - none
     - 0.239
   * - u_best
     - none
     - 0.000
     - none
     - none
     - 0.183
     - none
     - none
     - 0.183
   * - u_metrics
     - none
     - none
     - none
     - none
     - 0.079
     - 0.000
     - none
     - 0.079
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
     - 8.464
     - 0.004
     - 1.292
     - 0.128
     - 2.872
     - 0.135
     - 0.000
     - 12.895

.. list-table:: Macros of q17
   :header-rows: 1

   * - Macro
     - count
     - internal (mW)
     - leakage (mW)
     - total (mW)
     - added by sign-off (mW)
   * - ``fakeram7_128x64``
     - 2
     - 5.385
     - 0.258
     - 5.644
     - 2.000
   * - ``fakeram7_256x32``
     - 1
     - 2.691
     - 0.129
     - 2.820
     - 1.000

.. list-table:: Leakage of q17 by threshold voltage
   :header-rows: 1

   * - Cells
     - count
     - leakage (mW)
   * - LVT
     - 538
     - 0.001
   * - RVT
     - 14347
     - 0.002
   * - macros
     - 3
     - 0.387

.. list-table:: Registers of q17 on the free clock
   :header-rows: 1

   * - Unit
     - registers
     - on the free clock
     - their internal (mW)
     - output changes < 1e7/s
     - their internal (mW)
   * - u_framer
     - 708
     - 708
     - 0.821
     - 531
     - 0.615
   * - u_acs
     - 1757
     - 349
     - 0.422
     - 117
     - 0.141
   * - u_uncoded
     - 305
     - 305
     - 0.348
     - 243
     - 0.276
   * - u_ingress
     - 293
     - 293
     - 0.337
     - 215
     - 0.242
   * - u_traceback
     - 415
     - 223
     - 0.256
     - 70
     - 0.079
   * - u_depuncture
     - 200
     - 200
     - 0.236
     - 142
     - 0.165
   * - u_best
     - 286
     - 155
     - 0.179
     - 155
     - 0.179
   * - u_metrics
     - 66
     - 66
     - 0.077
     - 20
     - 0.023
   * - (level)
     - 33
     - 33
     - 0.040
     - 33
     - 0.040
   * - u_restart
     - 16
     - 16
     - 0.019
     - 16
     - 0.019
   * - all
     - 4079
     - 2348
     - 2.735
     - 1542
     - 1.779

Block (t46)
~~~~~~~~~~~

The tables below were printed by::

    python3 scripts/power_breakdown.py $RUN/signoff/gunnel_fec \
        --limits <(git show a05e5ad:signoff/gunnel_fec.limits.toml) \
        --config <(git show a05e5ad:signoff/gunnel_fec.toml) \
        --label t46 --netlist $RUN/gunnel_fec/final/gunnel_fec.v

The four ``fec_quad`` instances are zero in the instances' table, and their power is the fixed 63.600 mW.

.. list-table:: Power groups of t46
   :header-rows: 1

   * - Group (mW)
     - t46
   * - total
     - 172.439
   * - internal
     - 53.654
   * - switching
     - 3.984
   * - leakage
     - 2.201
   * - clock
     - 2.594
   * - sequential
     - 3.469
   * - combinational
     - 3.083
   * - macro
     - 163.293
   * - pad
     - 0.000

.. list-table:: Instances and fixed figures of t46
   :header-rows: 1

   * - Part
     - mW
   * - instances.tsv
     - 59.839
   * - 16 x 3 (fakeram7_2048x39)
     - 48.000
   * - 1 x 1 (fakeregfile_64x64)
     - 1.000
   * - 4 x 15.9 (fec_quad)
     - 63.600
   * - sum
     - 172.439
   * - power_mw
     - 172.439
   * - difference
     - +0.000000

.. list-table:: Power of t46 by unit and kind of cell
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
     - 45.181
     - 0.043
     - none
     - none
     - 1.648
     - 0.000
     - none
     - 46.873
   * - u_rs_decoder
     - 5.512
     - 0.001
     - none
     - none
     - 0.556
     - 0.000
     - none
     - 6.069
   * - (level)
     - 0.000
     - none
     - 2.541
     - 1.438
     - 0.130
     - 1.646
     - 0.000
     - 5.754
   * - u_mpeg_sync
     - none
     - none
     - none
     - none
     - 0.692
     - none
     - none
     - 0.692
   * - u_status_counters
     - none
     - none
     - none
     - none
     - 0.253
     - none
     - none
     - 0.253
   * - u_settings_sync
     - none
     - none
     - none
     - none
     - 0.063
     - none
     - none
     - 0.063
   * - u_status_sync
     - none
     - 0.003
     - none
     - none
     - 0.051
     - 0.000
     - none
     - 0.054
   * - u_egress_fifo
     - none
     - 0.005
     - none
     - none
     - 0.037
     - none
     - none
     - 0.043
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
     - 0.012
     - none
     - none
     - 0.012
   * - all
     - 50.693
     - 0.053
     - 2.541
     - 1.438
     - 3.469
     - 1.646
     - 0.000
     - 59.839

.. list-table:: Macros of t46
   :header-rows: 1

   * - Macro
     - count
     - internal (mW)
     - leakage (mW)
     - total (mW)
     - added by sign-off (mW)
   * - ``fakeram7_2048x39``
     - 16
     - 43.084
     - 2.062
     - 45.181
     - 48.000
   * - ``fakeregfile_64x64``
     - 1
     - 5.382
     - 0.129
     - 5.512
     - 1.000
   * - ``fec_quad``
     - 4
     - 0.000
     - 0.000
     - 0.000
     - 63.600

.. list-table:: Leakage of t46 by threshold voltage
   :header-rows: 1

   * - Cells
     - count
     - leakage (mW)
   * - LVT
     - 4425
     - 0.006
   * - RVT
     - 24477
     - 0.004
   * - macros
     - 21
     - 2.191

.. list-table:: Registers of t46 on the free clock
   :header-rows: 1

   * - Unit
     - registers
     - on the free clock
     - their internal (mW)
     - output changes < 1e7/s
     - their internal (mW)
   * - u_deinterleaver
     - 2156
     - 1097
     - 1.355
     - 261
     - 0.307
   * - u_mpeg_sync
     - 580
     - 580
     - 0.678
     - 295
     - 0.342
   * - u_rs_decoder
     - 541
     - 454
     - 0.541
     - 272
     - 0.323
   * - u_status_counters
     - 210
     - 210
     - 0.253
     - 210
     - 0.253
   * - (level)
     - 112
     - 112
     - 0.127
     - 64
     - 0.071
   * - u_settings_sync
     - 76
     - 76
     - 0.063
     - 76
     - 0.063
   * - u_egress_fifo
     - 236
     - 28
     - 0.034
     - 19
     - 0.023
   * - u_status_sync
     - 1703
     - 51
     - 0.031
     - 32
     - 0.016
   * - u_ahb_registers
     - 53
     - 53
     - 0.026
     - 53
     - 0.026
   * - u_reset_control
     - 12
     - 12
     - 0.012
     - 12
     - 0.012
   * - all
     - 5679
     - 2673
     - 3.119
     - 1294
     - 1.435

Macro clock pins
~~~~~~~~~~~~~~~~

The clock-pin groups of the kit's SRAM models were read with the command below, and with the same command for
``fakeram7_128x64``, ``fakeram7_256x32`` and ``fakeregfile_64x64``::

    grep -nE '^    (pin|bus)\(|when :|"1\.345|^    cell_leakage_power' \
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib

::

    98:    pin(clk)   {
    106:                values ("1.345, 1.345")
    110:                values ("1.345, 1.345")
    115:    bus(rd_out)   {
    152:    pin(we_in){
    206:    pin(ce_in){
    260:    bus(addr_in)   {
    315:    bus(wd_in)   {
    364:            when : "(! (we_in) )";
    375:            when : "(we_in)";
    386:    cell_leakage_power : 128.900;

Each of the three SRAMs gives ``clk`` one internal power group, with a rise and a fall table of 1.345 at both input
slews and no ``when``. The register file gives ``rclk`` and ``wclk`` one such group each. With a load unit of 1 pF
and a voltage unit of 1 V the energy is in pJ. The only ``when`` conditions in the four files are on the write data
(``we_in`` or ``wen_in``), and ``ce_in`` is in none of them, so each clock pin is charged 1.345 pJ on each edge
whether or not the macro is enabled. Each model leaks 128.9 uW.

A timing session with one ``fakeram7_2048x39`` on a 1 GHz clock confirms the figure. The netlist and script below
were run with OpenSTA as ``CE=0 sta -no_splash -exit one_macro.tcl`` and again with ``CE=1``. The clock keeps its
default activity of two edges a period.

.. code-block:: verilog

    module one_macro (clk, ce_in, we_in, addr_in, wd_in, rd_out);
      input clk, ce_in, we_in;
      input [10:0] addr_in;
      input [38:0] wd_in;
      output [38:0] rd_out;
      fakeram7_2048x39 u_macro (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in),
        .rd_out(rd_out));
    endmodule

.. code-block:: tcl

    read_liberty $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib
    read_verilog one_macro.v
    link_design one_macro
    create_clock -name clk -period 1.0 [get_ports clk]
    set_input_delay 0.1 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
    set_case_analysis $env(CE) [get_ports ce_in]
    set_case_analysis 0 [get_ports we_in]
    set_power_activity -input -activity 0.0
    report_power -instances [get_cells u_macro] -digits 6

::

         Internal    Switching      Leakage        Total
            Power        Power        Power        Power (Watts)
    ----------------------------------------------------
     2.690000e-03 0.000000e+00 1.289000e-04 2.818900e-03 u_macro

Both runs print this line, 2.690 mW internal and 0.129 mW leakage. The same session with one ``fakeregfile_64x64``,
both clock pins on ``clk`` and both enables held low, gives 5.380 mW internal. Every macro clock pin runs at the full
rate in the workload (1.99999e9 transitions a second at a duty of 0.5 on all 21 pins of the two levels, from
``grep -h 'u_macro\.\(clk\|rclk\|wclk\))' $RUN/signoff/*/activity/activity.tcl``). Each clock pin thus costs
2.69 mW and the block buffer 5.38 mW, and the 29 macros draw 80.7 mW of clock-pin power at the block level, 47 % of
its 172.4 mW.

.. list-table:: Macro clock pins at 1 GHz
   :header-rows: 1

   * - Part
     - macros
     - clock pins
     - clock-pin power (mW)
     - macros' internal power in sign-off (mW)
   * - partition (q17)
     - 3
     - 3
     - 8.07
     - 8.076
   * - top's own (t46)
     - 17
     - 18
     - 48.42
     - 48.466
   * - four partitions
     - 12
     - 12
     - 32.28
     - 32.304
   * - block
     - 29
     - 30
     - 80.70
     - 80.770

The rest of the macros' internal power is their address and control pins at 0.013 pJ a transition. These figures
are estimates, because they rest on the kit's models. A real SRAM's clock energy mostly follows its accesses, since
its precharge and sense circuits fire only when it is enabled.

The enables are high for a small share of the workload (the duty of ``ce_in``, ``ren_in`` and ``wen_in`` in
``activity.tcl``). It is 7.0 % on the traceback macros, 9.7 % on the uncoded delay, 11.8 to 13.7 % on the banks, and
3.6 % and 3.7 % on the block buffer's read and write. If each macro clock ran only while its enable is high, the
models would charge 0.64 mW instead of 8.07 mW in the partition and 5.66 mW instead of 48.42 mW in the top's own
macros (estimate).

Candidate savings
~~~~~~~~~~~~~~~~~

Of the block's 172.4 mW, 61.0 mW are the fixed macro figures (49.0 mW at the top and 3.0 mW in each partition) and
3.7 mW the macros' model leakage. No change to the design moves them, so 45.3 mW of the 110.0 mW goal are left for
the rest, which draws 107.7 mW now. In the partition the same parts take 3.4 mW of the 10.0 mW, leaving 6.6 mW
against 12.5 mW now. A saving in the partition reaches the block only when the top's figure for each ``fec_quad``
(15.9 mW in release 1.3) follows the partition's new total. The block column below counts the top's own cells and
four partitions.

.. list-table:: Candidate savings of release 1.3
   :header-rows: 1

   * - Candidate
     - q17 (mW)
     - t46 own cells (mW)
     - block (mW)
   * - macro clocks gated by the macros' enables (estimate)
     - 7.43 of 8.07
     - 42.76 of 48.42
     - 72.48 of 80.70
   * - free-clock registers whose output changes under 1e7 times a second (at most)
     - 1.779 of 2.735
     - 1.435 of 3.119
     - 8.551 of 14.059
   * - free-clock leaves of the clock tree (not estimated)
     - 1.066 of 1.292
     - 2.078 of 2.541
     - 6.342 of 7.709
   * - standard-cell leakage of the LVT cells
     - 0.001 of 0.003
     - 0.006 of 0.010
     - 0.011 of 0.022

Macro clocks
    A clock gate on each macro's clock, enabled by its access enable, takes the clock-pin figures above to their
    enabled share. With it, the models would give about 8.5 mW for the partition and about 100 mW for the block once
    the top's figure for ``fec_quad`` follows. Because a real SRAM already saves most of this while idle, the saving
    holds for the kit's models and not for silicon.

Free-clock registers
    In q17, 2,348 of the 4,079 registers are on the free clock. They draw 2.770 mW, 96 % of the registers'
    2.872 mW, and 2.735 mW of it is internal power. A register behind a clock gate draws 0.06 uW on average against
    1.18 uW on the free clock. The largest free groups are the registers of ``u_framer`` (0.821 mW), chiefly its
    symbol packer and frame sync, the candidates of ``u_acs`` (0.310 mW), the ingress FIFO entries (0.161 mW, all
    rarely changing) and the uncoded symbols (0.091 mW). At the top, 2,673 of 5,679 registers are free (3.119 mW of
    internal power). The banks' read-data registers take 0.644 mW of it but change often, and the largest rarely
    changing groups are the status counters (0.253 mW), ``u_mpeg_sync.context_buffer`` (0.121 mW) and the
    Berlekamp and Chien-Forney state of ``u_rs_decoder`` (0.323 mW in all that unit's rare registers). Each group
    needs its load enable in the RTL and a ``clock_gate`` instance, as the path metrics and the bank stages have,
    and then synthesis, layout and sign-off of its level. The figure is an upper bound. Output changes count only
    loads of a new value, so a group's enable may be high more often than its output changes, and each clock gate
    costs about 0.4 uW.

Clock tree
    The leaf buffers of the free clock (64 BUFx12 in q17 and 133 at the top) take 1.066 mW and 2.078 mW, about a
    third in the buffers and two thirds in their nets. The leaves behind clock gates take 0.026 mW and 0.078 mW.
    Registers moved behind clock gates leave the free leaves and lower their load, and leaf buffers smaller than
    BUFx12 would lower the buffers' own share at a cost in slew and skew. Neither was estimated.

Leakage
    The standard cells leak 0.003 mW in q17 and 0.010 mW at the top at the typical corner, and the LVT cells (538
    and 4,425) leak 0.001 mW and 0.006 mW of it. Moving them to RVT would save less than that, so the threshold
    voltage is no lever here. The macros leak 0.387 mW and 2.191 mW by their models.

The other buffers and the logic (0.263 mW in q17 and 3.083 mW at the top) and the clock gates (0.004 mW and
0.053 mW) leave little to recover. No change was made or laid out for this section. The enables of the free registers
were not read from the RTL, the ``hclk`` registers are judged by the same 1e7 changes a second (2.5 % of their
cycles), and the macro figures rest on the kit's models.

Release 2.0
-----------

Release 2.0 takes the first candidate alone: every SRAM clock pin is gated by the access of its port, with a
``clock_gate`` wrapper in each SRAM wrapper (three gates in each partition and 18 at the top, 30 for the block with
its partitions). The top's sign-off now counts each partition at the power of the partition's own run of the same
build, where release 1.3 typed in 15.9 mW. The free-clock registers (up to 8.6 mW for the block, an upper bound) and
the clock trees' leaves were not taken: both goals are met without them, and each register group would need an
enable and a clock gate of its own in its unit's RTL, a change to the units' logic that this release leaves out. The
plan and its review are in "Memory clock gates" of :doc:`../doc/flow` and in :doc:`../doc/design_review`.

Breakdown after
~~~~~~~~~~~~~~~

The clean sign-off run of the release's build inputs gives these figures (run q19 for the partition and t49 for the
block). The tables were printed by ``scripts/power_breakdown.py`` on each level's report, with ``--before`` naming
release 1.3's and, at the top, ``--block fec_quad=`` naming the partition's own report of the same run, whose 8.334 mW
each partition adds. The partition's macros fall from 8.46 mW to 1.04 mW of their own, which leaves 1 mW a macro that
sign-off adds for the drop; the top's 16 banks fall from 43.1 mW to 5.5 mW of internal power (45.2 mW to 7.6 mW in all). The clock group grows by
0.1 mW at the top, for the 18 gates and the buffers between each gate and its pin.

.. list-table:: Power groups of q19
   :header-rows: 1

   * - Group (mW)
     - q17
     - q19
   * - total
     - 15.895
     - 8.334
   * - internal
     - 11.457
     - 3.933
   * - switching
     - 1.048
     - 1.011
   * - leakage
     - 0.390
     - 0.390
   * - clock
     - 1.296
     - 1.165
   * - sequential
     - 2.872
     - 2.870
   * - combinational
     - 0.263
     - 0.264
   * - macro
     - 11.464
     - 4.035
   * - pad
     - 0.000
     - 0.000

.. list-table:: Instances and fixed figures of q19
   :header-rows: 1

   * - Part
     - mW
   * - instances.tsv
     - 5.334
   * - 2 x 1 (fakeram7_128x64)
     - 2.000
   * - 1 x 1 (fakeram7_256x32)
     - 1.000
   * - sum
     - 8.334
   * - power_mw
     - 8.334
   * - difference
     - +0.000000

.. list-table:: Power of q19 by unit and kind of cell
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
     - 1.159
     - 0.124
     - 0.040
     - 0.140
     - 0.000
     - 1.463
   * - u_traceback
     - 0.643
     - 0.002
     - none
     - none
     - 0.291
     - none
     - none
     - 0.936
   * - u_framer
     - none
     - none
     - none
     - none
     - 0.825
     - none
     - none
     - 0.825
   * - u_uncoded
     - 0.392
     - 0.001
     - none
     - none
     - 0.350
     - none
     - none
     - 0.743
   * - u_acs
     - none
     - 0.003
     - none
     - none
     - 0.500
     - none
     - none
     - 0.503
   * - u_ingress
     - none
     - none
     - none
     - none
     - 0.344
     - none
     - none
     - 0.344
   * - u_depuncture
     - none
     - none
     - none
     - none
     - 0.238
     - none
     - none
     - 0.238
   * - u_best
     - none
     - 0.000
     - none
     - none
     - 0.183
     - none
     - none
     - 0.183
   * - u_metrics
     - none
     - none
     - none
     - none
     - 0.079
     - 0.000
     - none
     - 0.079
   * - u_restart
     - none
     - none
     - none
     - none
     - 0.020
     - none
     - none
     - 0.020
   * - all
     - 1.035
     - 0.006
     - 1.159
     - 0.124
     - 2.870
     - 0.140
     - 0.000
     - 5.334

.. list-table:: Macros of q19
   :header-rows: 1

   * - Macro
     - count
     - internal (mW)
     - leakage (mW)
     - total (mW)
     - added by sign-off (mW)
   * - ``fakeram7_128x64``
     - 2
     - 0.384
     - 0.258
     - 0.643
     - 2.000
   * - ``fakeram7_256x32``
     - 1
     - 0.263
     - 0.129
     - 0.392
     - 1.000

.. list-table:: Power groups of t49
   :header-rows: 1

   * - Group (mW)
     - t46
     - t49
   * - total
     - 172.439
     - 99.625
   * - internal
     - 53.654
     - 11.166
   * - switching
     - 3.984
     - 3.924
   * - leakage
     - 2.201
     - 2.201
   * - clock
     - 2.594
     - 2.699
   * - sequential
     - 3.469
     - 3.492
   * - combinational
     - 3.083
     - 3.170
   * - macro
     - 163.293
     - 90.264
   * - pad
     - 0.000
     - 0.000

.. list-table:: Instances and fixed figures of t49
   :header-rows: 1

   * - Part
     - mW
   * - instances.tsv
     - 17.291
   * - 16 x 3 (fakeram7_2048x39)
     - 48.000
   * - 1 x 1 (fakeregfile_64x64)
     - 1.000
   * - 4 x 8.334 (fec_quad)
     - 33.334
   * - sum
     - 99.625
   * - power_mw
     - 99.625
   * - difference
     - +0.000000

.. list-table:: Power of t49 by unit and kind of cell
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
     - 7.601
     - 0.053
     - none
     - none
     - 1.649
     - 0.000
     - none
     - 9.304
   * - (level)
     - 0.000
     - none
     - 2.635
     - 1.650
     - 0.149
     - 1.520
     - 0.000
     - 5.954
   * - u_rs_decoder
     - 0.329
     - 0.002
     - none
     - none
     - 0.558
     - 0.000
     - none
     - 0.888
   * - u_mpeg_sync
     - none
     - none
     - none
     - none
     - 0.691
     - none
     - none
     - 0.691
   * - u_status_counters
     - none
     - none
     - none
     - none
     - 0.253
     - none
     - none
     - 0.253
   * - u_settings_sync
     - none
     - none
     - none
     - none
     - 0.063
     - none
     - none
     - 0.063
   * - u_status_sync
     - none
     - 0.003
     - none
     - none
     - 0.051
     - 0.000
     - none
     - 0.055
   * - u_egress_fifo
     - none
     - 0.005
     - none
     - none
     - 0.037
     - none
     - none
     - 0.043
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
     - 0.012
     - none
     - none
     - 0.012
   * - all
     - 7.930
     - 0.064
     - 2.635
     - 1.650
     - 3.492
     - 1.520
     - 0.000
     - 17.291

.. list-table:: Macros of t49
   :header-rows: 1

   * - Macro
     - count
     - internal (mW)
     - leakage (mW)
     - total (mW)
     - added by sign-off (mW)
   * - ``fakeram7_2048x39``
     - 16
     - 5.505
     - 2.062
     - 7.601
     - 48.000
   * - ``fakeregfile_64x64``
     - 1
     - 0.199
     - 0.129
     - 0.329
     - 1.000
   * - ``fec_quad``
     - 4
     - 0.000
     - 0.000
     - 0.000
     - 33.334

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Figure
     - q17
     - q19
     - t46
     - t49
   * - power (mW)
     - 15.9
     - 8.3
     - 172.4
     - 99.6
   * - setup slack, worst mode and corner (ps)
     - +2.6
     - +9.3
     - +8.8
     - +29.7
   * - hold slack, worst mode and corner (ps)
     - +7.9
     - +9.3
     - +10.1
     - +9.7
   * - cells after synthesis
     - 12,867
     - 12,869
     - 22,081
     - 21,906
   * - cells placed
     - 14,885
     - 14,597
     - 28,902
     - 29,955
   * - standard-cell area (um2)
     - 2,542.2
     - 2,521.6
     - 4,421.5
     - 4,515.8
   * - static IR drop (%)
     - 0.33
     - 0.23
     - 1.68
     - 0.49
   * - mutants caught of 30, control of 20
     - 27, 17
     - 27, 17
     - 25, 19
     - 25, 19


Gates, clocks and skew
~~~~~~~~~~~~~~~~~~~~~~

Each partition gains three ``ICGx1_ASAP7_75t_R`` gates and the top 18, each with one ``BUFx12_ASAP7_75t_L`` of the
tree between the gate and its macro pin. ``make macro-clocks-quad`` and ``make macro-clocks-top`` read each macro clock
pin on the routed layouts; the figures before come from the same script on release 1.3's build (q17, t46). Times are
in ps, the macro pins' arrival against the mean arrival of the level's registers, and the worst slacks over all
macros of the level.

.. list-table:: Memory clocks before and after
   :header-rows: 1

   * - Figure (ps)
     - q17
     - q19
     - t46
     - t49
   * - macro pins against the registers, SS
     - +2.8 to +7.6
     - -13.2 to -3.4
     - +56.5 to +74.7
     - +62.0 to +76.3
   * - macro pins against the registers, FF
     - +1.7 to +7.0
     - -10.4 to -4.4
     - +29.3 to +44.8
     - +30.6 to +45.9
   * - setup at the macro inputs, SS
     - +118.3
     - +123.2
     - +41.1
     - +27.1
   * - hold at the macro inputs, FF
     - +14.7
     - +13.2
     - +14.3
     - +18.6
   * - read data into the capture register, SS
     - +621.3
     - +637.2
     - +563.6
     - +538.3
   * - gate enable setup, SS
     - none
     - +281.3
     - none
     - +167.0

The own port-register skew check (``make port-skew-quad``, ``make port-skew-top``) gives the widest group of each level
at 3.6 ps (q17) and 4.2 ps (q19) in the partition at SS, and across the top with the partitions' pins at 27.8 ps
(t46) and 23.5 ps (t49) at SS, 26.7 and 27.4 ps at FF, all in the ingress group except the partition's scan group. The
scan group of the top's ``clk`` chains spreads 20.6 ps in t46 and 18.3 ps in t49 (36.1 ps in t48).

Sign-off excerpt
~~~~~~~~~~~~~~~~

From the log of the clean ``make signoff SIGNOFF_ARGS=--record THREADS=4`` of commit c74ad5d (54 minutes)::

    SIGNOFF PASS fec_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  power        4 of 4 items passed, 412 s
            note: each fec_quad counts with the 8.334 mW of its own run
    PASS  ir           2 of 2 items passed, 730 s
    OPEN  mutants      1 of 2 items passed, 1494 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN gunnel_fec (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, record
    own-checks: 24 passed, 0 failed

Both levels meet their power goals there: 8.3335 mW against 10.0 and 99.625 mW against 110.0 (``goals``).

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- The first partition run with the gates (q18's predecessor in the working tree) failed sign-off's port buffer item:
  three scan outputs met logic with no buffer, because their last flops also drove logic and repair had not put a
  buffer there by chance, as it had in release 1.3. Scan stitching now gives such a port a buffer of its own.
- Run t47, the first top with the gates, passed every sign-off check but the record and the open mutants, at
  99.6 mW, but its floorplan check failed: a ``hclk`` status register lay 59.3 um from the nearest ``hclk`` spare
  flop, over the 40 um limit. The spare flops now follow a clock's registers into the neighbouring bins (see "Spare
  cells" in :doc:`../doc/floorplan`), with 18 ``hclk`` flops instead of 10 and gaps of 27.0 and 28.1 um.
- Run t48, the top with that rule, failed the port-register skew check: its ``clk`` scan chains started and ended on
  bank read-data registers 36.1 ps apart at SS. The chain ends are now chosen again after the tree
  (``flow/scripts/scan_ends.tcl``), which gave 18.3 ps in t49.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Every power figure rests on the kit's SRAM views and is an estimate. Their clock pins draw 1.345 pJ an edge
  whatever ``ce_in`` holds, so gating saves all of it here. A real SRAM draws most of its clock energy only on an
  access, since its precharge and sense circuits fire only when it is enabled, so on silicon the saving would be
  much smaller. The drop still counts the specification's 1 mW and 3 mW a macro at full access.
- Activity comes from a simulation without cell delays, so glitch power is left out, at both releases.
- The macro clock report (``make macro-clocks-quad``, ``make macro-clocks-top``) is a report, not a check with a
  limit; sign-off's timing checks every path into and out of the macros and gates.
- The free-register and clock-leaf savings were named and not laid out.
