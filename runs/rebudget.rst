Rebudget from flat timing
=========================

The partition's port budgets were set once more from flat timing across both levels, as the specification asks. The
rule and the new figures are in :doc:`../doc/flow` (section "Rebudget from flat timing"). One partition constraint
set and one netlist serve all four places, with no per-instance override.

Runs
----

Before: top t33 on partition q9 (traceback depth 64, frozen outline, first budgets), with the top's clock branch of
:doc:`top_clock_branch`. The partition alone (q9, ``make partition-port-slack``) and the flat runs of t33 (``make
flat-timing``) gave the two slack tables that ``scripts/rebudget.py`` reads. The first flat run, t26 on the layout of
t25, had given +39.9 ps on the ingress and +692.2 ps on the symbols, with the east partitions clocked 32 ps after the
west ones; t33 is the layout that this rebudget started from.

After: partition q10 laid out with the new budgets and its abstract written again, and top t35 laid out on it. The
partition's setup rose from +5.7 ps (q9, routed, flow report) to +7.7 ps (q10), hold +9.2 ps, no DRC marker. The top
routed with no overflow at +19.0 ps setup and +10.1 ps hold and no DRC marker.

.. list-table:: Flat timing, worst of both levels
   :header-rows: 1

   * - Run
     - Setup, func SS
     - Hold, func FF
     - Setup, shift SS
     - Hold, shift FF
   * - t33, before
     - +25.0 ps
     - +8.0 ps
     - +6,119.7 ps
     - +8.0 ps
   * - t35, after
     - +13.3 ps
     - +9.2 ps
     - +6,116.3 ps
     - +9.2 ps

.. list-table:: The partition alone through each group, setup at func SS (ps)
   :header-rows: 1

   * - Group
     - q9, before
     - Moved
     - q10, after
   * - ingress
     - +5.5
     - +5
     - +7.4
   * - ready
     - +39.9
     - +30
     - +56.2
   * - room
     - +40.2
     - +45
     - +70.3
   * - peer room and hold
     - +17.1
     - +50
     - +65.0
   * - symbols
     - +38.5
     - +295
     - +240.2
   * - settings
     - +340.5
     - -210
     - +146.7
   * - status
     - +211.0
     - -65
     - +196.7
   * - reset
     - +21.0
     - +165
     - +166.7

Where the time went
-------------------

The partition's tightest groups had been the ingress (+5.5 ps), the room inputs (+17.1 ps) and the reset (+21.0 ps),
while its register-to-register paths had +75.6 ps, so its margin was set by its ports. The rebudget gave the
partition the reset, room and symbol time that the top did not use, and took back the settings and status time that
the partition did not use, where the top had overrun its 400 ps for the settings by 80 ps. The partition's worst
group is now the ingress at +7.4 ps, 1.9 ps better than before. Its share of the ingress grew by 5 ps only, because
the ingress had just 25 ps across both levels. The symbols' registers no longer have to stand at the pins, and the
partition's layout used 93 ps of the 295 ps moved there.

Flat setup fell from +25.0 ps to +13.3 ps. The ingress into the east pair lost 12 ps, 5 ps to the partition's share
and the rest to the new top layout (t35 against t33), which runs that wire differently. The ingress into the west
pair gained 13 ps. Every other group kept more than 100 ps of setup. Hold is unchanged in kind: the worst is inside a
partition at FF.

Slack of every group
--------------------

``runs/rebudget_slack.csv`` gives the worst setup and hold slack through every port group of every place, in both
modes at SS and FF, before (t33) and after (t35). It was written by ``scripts/slack_table.py`` from the two flat runs'
``flat_timing.csv``. The ready group is timed at ``u_quad0`` only, whose copy drives the top's port.

.. csv-table::
   :file: rebudget_slack.csv
   :header-rows: 1

Design review row R3 takes its figure from t35.

Not checked here: the whole sign-off of both levels on this layout, which :doc:`top_signoff` and
:doc:`quad_signoff` record.
