Scan enable in the partition's timing views
===========================================

The partition's timing views are written by ``make abstract-quad`` from ``constraints/fec_quad.sdc`` without its
``set_driving_cell`` line. Without ``scan_enable_case`` that file false-paths setup from ``scan_en``, so that the
flow repairs hold on the shift paths without sizing the enable's tree for the core period. The timing model leaves
out a check that a false path removes, so every view had a ``hold_rising`` arc at ``scan_en`` and no setup arc. The
top's shift mode therefore timed the enable's hold at the partitions' pins but not its setup, which only flat timing
checked, and a chip team timing with the views would not have checked it at all.

The view constraints now start with ``set scan_enable_arcs 1``, and ``constraints/fec_quad.sdc`` leaves out the
false path when that variable is set. The flow's own constraints and the mode files are unchanged. The top's flow
constraints keep their false path on setup from the top's ``scan_en`` port, so the new arcs do not reach the top's
repair, and the function mode holds ``scan_en`` at 0 by case analysis at both levels.

Runs
----

Run top_views_scan_en used the layouts of a build of commit a2d4f17, which has the same RTL and constraints but for
this change: the partition's final database and abstract, and the top's final layout. ``make abstract-quad`` wrote the views again
from the partition's final database. Each view now has a ``setup_rising`` and a ``hold_rising`` arc from
``scan_en`` to ``clk`` at SS, TT and FF. Nothing else differs: each view gains the 24 lines of that arc, and the LEF
and the extracted SPEF are identical to the reference's. The setup time of the arc is about 1.22 ns at SS and 0.56 ns
at FF.

An OpenSTA session on the top's final netlist and SPEF with the SS views and ``constraints/gunnel_fec.sdc`` (the
flow's constraints, without case analysis) finds no setup path ending at ``u_quad*/scan_en``, with the new views and
with the old, and the same worst slack with both (setup +28.9 ps, hold +35.0 ps). With the false path taken out of a
copy of that file, the new views fail setup at the four pins by 1,565.7 to 2,186.2 ps, so the false path is what keeps
the arcs out of the top's layout.

``signoff run signoff/gunnel_fec.toml --only timing`` ran twice on the same layouts, once with the new views
(``build/signoff/views_timing``) and once with the old. Both give SIGNOFF PARTIAL with all eight timing groups passed.
The new paths are listed in ``timing/shift/CORNER/sta.tsv`` and ``setup.rpt``::

    Startpoint: scan_en (input port clocked by hclk)
    Endpoint: u_quad1 (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
                        0.0770    0.0052    4.6484 ^ u_quad1/scan_en (fec_quad)
                                 10.0000   10.0000   max_delay
                                 -1.2206    8.7794   library setup time
                                            4.1311   slack (MET)

    figures: period_ns=1 setup_slack_ns=0.026969 hold_slack_ns=0.007899 timed_endpoints=30551 ...

Each pin is reached from the port on both shift clocks, as a ``clk`` path and as an ``hclk`` path bounded by the
10 ns crossing limit, and the table gives the worse of the two. In the function mode no path starts or ends at
``scan_en`` at any corner, and the constraints as read hold it by ``set_case_analysis 0``.

.. list-table:: Shift mode, enable into each partition, by the views and flat (ps)
   :header-rows: 1

   * - Partition
     - Setup, SS, views
     - Setup, SS, flat
     - Setup, FF, views
     - Setup, FF, flat
     - Hold, SS, views
     - Hold, SS, flat
     - Hold, FF, views
     - Hold, FF, flat
   * - ``u_quad0``
     - +4,589.9
     - +4,409.6
     - +5,838.2
     - +5,736.8
     - +772.8
     - +804.2
     - +399.2
     - +420.2
   * - ``u_quad1``
     - +4,131.1
     - +3,944.6
     - +5,624.5
     - +5,521.3
     - +1,106.9
     - +1,142.1
     - +573.2
     - +595.2
   * - ``u_quad2``
     - +4,730.1
     - +4,558.1
     - +5,903.5
     - +5,805.2
     - +664.8
     - +688.8
     - +337.3
     - +354.8
   * - ``u_quad3``
     - +4,347.7
     - +4,164.8
     - +5,721.1
     - +5,619.2
     - +933.7
     - +966.0
     - +482.9
     - +504.2

The flat figures come from an OpenSTA session of the shift mode on both final netlists and SPEF files, read as
``make flat-timing`` reads them, with the worst path from the ``scan_en`` port through each ``u_quadN/scan_en``. The
views' hold is 17 to 36 ps below flat, on the safe side. Their setup is 98 to 187 ps optimistic, because the worst
path is the one launched on ``hclk`` and bounded by the 10 ns crossing limit with ``-ignore_clock_latency``. The
view's setup arc already takes the partition's own clock insertion off the data delay, and the limit cannot add it
back. That insertion is about 145 ps at SS in ``u_quad1``, of the 187 ps there. The ``clk`` path into ``u_quad1`` at
SS gives +4,151.7 ps by the views and +4,107.7 ps flat.

.. list-table:: The top's worst slack in sign-off timing (ps)
   :header-rows: 1

   * - Mode and corner
     - Old views, setup
     - New views, setup
     - Hold, both
   * - func SS
     - +27.0
     - +27.0
     - +30.4
   * - func FF
     - +142.3
     - +142.3
     - +7.9
   * - shift SS
     - +4,974.3
     - +4,131.1 (``u_quad1/scan_en``)
     - +30.4
   * - shift TT
     - +5,627.2
     - +5,097.4 (``u_quad1/scan_en``)
     - +16.0
   * - shift FF
     - +5,984.1
     - +5,624.5 (``u_quad1/scan_en``)
     - +7.9

Every other slack that sign-off lists is the same with both views, in both modes and at every corner. The timed
endpoints rise from 30,547 to 30,551, the four pins.

Not checked
-----------

The layouts were not built again. Because ``constraints/fec_quad.sdc`` changed, make rebuilds the partition from
synthesis and the top after it. The top's layout is expected to be the same, since its flow constraints give the
same slack with both views, but the flow's repair was not run on the new views. ``make flat-timing``, the own
checks, the hand-off check of the constraints and a whole sign-off were not run. The partition's views of releases
1.0 and 1.1 carry the hold arc alone. The top's own views, written with ``scan_enable_case`` 0 by ``make
abstract-top``, have no arc at ``scan_en`` at any corner, so a chip team that times with them does not check the
enable.
