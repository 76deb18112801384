Hold by class and the stitch delay cells
========================================

Release 1.2 signs off with about 4,200 hold cells a lane, and until now no
record broke them down by the pin they serve. A stitch runs from one scan
flop's QN to the next flop's SI, and the SI hold arc has no mode condition,
so every stitch is timed in the functional session and was repaired there at
the 20 ps functional margin. This record measures each class of hold
endpoint on release 1.2's layouts and in a trial lane with the stitches left
unrepaired, derives a margin for the stitches from the measured drift, and
gives the result of the flow that repairs each class at its own margin.

Classes
-------

``flow/hold_classes.tcl`` sorts every hold endpoint of a level by the pin it
ends on, and every delay cell and hold buffer by the endpoints it feeds.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
   * - stitch_local
     - SI fed by a scan flop on the same clock leaf net
   * - stitch_cross
     - SI fed by a scan flop on another leaf net (another leaf buffer, or
       behind another clock gate)
   * - chain_port
     - SI fed by a port or by a lane, and the scan outputs
   * - sram
     - SRAM inputs
   * - lane_input
     - the lanes' inputs at the top
   * - functional
     - every other endpoint

A cell that feeds endpoints of more than one class counts as ``mixed``.
Flow stages write ``NAME.hold`` (worst slack and counts below 0, 5, 10 and
20 ps by class at SS and FF, and cells by class), ``NAME.hold_ends`` and the
worst path of each class. ``flow/hold_report.tcl`` writes the same on any
saved database (placement estimate, a fresh global route, or a SPEF), and
``flow/hold_drift.py`` compares endpoints between stages.

Release 1.2
-----------

Release 1.2's commit was built again from a clean checkout at eight threads.
The lane came out as R10 (31,136 cells, 57.29%) and the top as T20 (14,041
cells). ``flow/hold_report.tcl`` (the working tree's, sourced into release
1.2's checkout) read the lane after the tree (placement estimate), after
global routing (routed again in the measuring session, so its figures
differ a little from the stage's own) and on the flow's final extraction,
and the top after the tree, after its shift-mode stage and on its final
extraction. These sessions time the functional constraints only.

.. list-table:: Hold cells by class, release 1.2
   :header-rows: 1

   * - level and stage
     - stitch_local
     - stitch_cross
     - mixed
     - chain_port
     - sram
     - functional
     - all
   * - lane, tree
     - 972
     - 2,171
     - 350
     - 7
     - 160
     - 439
     - 4,099
   * - lane, global route and final
     - 982
     - 2,179
     - 350
     - 8
     - 162
     - 500
     - 4,181
   * - top, tree
     - 634
     - 855
     - 619
     - 8
     - 552
     - 440
     - 3,108
   * - top, shift stage
     - 641
     - 877
     - 630
     - 8
     - 556
     - 472
     - 3,184

Three quarters of the lane's hold cells serve stitches (3,161, and part of
the 350 that feed a stitch and a functional endpoint together). On the final
extraction every stitch of the lane held 18 ps or more at FF, the worst
functional path 18.1 ps, and the worst SRAM input 5.0 ps, the path that
sign-off reports as the lane's worst hold.

Trial lane with the stitches unrepaired (R11)
---------------------------------------------

R11 ran the new flow from synthesis to the routed extraction with the
stitch passes switched off (``none`` for both stitch classes in every stage),
so that every stitch shows its natural slack. Functional paths, SRAM inputs
and chain ports were repaired at 20 ps as before. Placement and the tree
equal R10's, since nothing before the hold repair changed.

.. list-table:: Hold slack at FF by class, R11 (worst, and endpoints below 0 / 5 / 10 ps)
   :header-rows: 1

   * - class
     - endpoints
     - tree, before repair
     - global route
     - routed, extracted
   * - stitch_local
     - 2,398
     - +14.7 (0/0/0)
     - +11.5 (0/0/0)
     - +11.3 (0/0/0)
   * - stitch_cross
     - 2,702
     - -26.7 (174/513/1,003)
     - -28.0 (174/491/1,018)
     - -26.4 (180/523/1,027)
   * - chain_port
     - 8
     - -25.6 (4/4/4)
     - +36.7 (0/0/0)
     - +37.7 (0/0/0)
   * - sram
     - 442
     - -25.1 (173/220/259)
     - +18.4 (0/0/0)
     - +9.0 (0/0/1)
   * - functional
     - 10,231
     - -21.6 (224/229/262)
     - +19.8 (0/0/0)
     - +17.4 (0/0/0)

No stitch on a shared leaf net needs a cell: the worst holds 11.3 ps at FF
on extraction and 38 ps at SS. A stitch between leaf nets does, where the
capturing leaf is clocked later. The worst, from
``u_checker.u_op_buffer.head_data[3]`` to ``u_checker.window_remaining[3]``,
launches at 115.9 ps and captures at 157.9 ps at FF, 42 ps apart, against
28.3 ps of clock-to-QN. At SS the same crossings miss by up to 30.6 ps, so
these cells are needed in both corners. R11 placed 1,018 hold cells in all
(652 functional, 308 SRAM, 50 mixed, 8 chain port) and routed at 27,973
cells, 55.02%, with setup +93.8 ps at SS on the flow's extraction.

Drift and margins
-----------------

``flow/hold_drift.py`` compared each stitch between the stages of R11 (FF).
Only stitches within 15 ps of a miss at the earlier stage are counted, since
those are the ones a margin decides.

.. list-table:: Slack lost by a stitch near its margin, R11 at FF (ps)
   :header-rows: 1

   * - from
     - to
     - stitches
     - median
     - 90%
     - 99%
     - largest
   * - tree
     - global route
     - 1,392
     - -0.2
     - 1.7
     - 3.7
     - 6.8
   * - tree
     - routed extraction
     - 1,392
     - 0.1
     - 1.6
     - 3.6
     - 7.0
   * - global route
     - routed extraction
     - 1,341
     - 0.2
     - 1.5
     - 2.9
     - 4.5

The margin of a stage is the largest loss from that stage to the routed
extraction, plus an allowance for flat timing:

- Tree: 7.0 + 2 = 9 ps. Global route: 4.5 + 2 = 7 ps (rounded up).
- ECO stage, which times its own extraction: the gap to sign-off's
  extraction plus the allowance, 3 ps.
- Functional paths, SRAM inputs and chain ports keep 20 ps before routing
  and 5 ps in the ECO stage. Their own drift in R11 reached 10.8 ps
  (functional) and 12.6 ps (SRAM) from the tree to extraction, so the
  measurement gives no cause to lower them.

The 2 ps allowance stands in until flat timing's loss per class is measured
on the layout that these margins make (below).

Lane with stitches repaired by class (R12)
------------------------------------------

R12 is the committed flow with those margins, from synthesis to the
hand-off views at six threads. The tree stage placed 952 cells in its
functional pass and 984 in its stitch passes (all on stitches between leaf
nets), global routing 66 and 5, and the ECO stage found nothing short: on the
routed extraction the worst stitch held 5.9 ps at FF against its 3 ps, and
every functional path 18.7 ps. The shift-mode pass after it read 7.0 ps at FF
with the stitches hidden, above its 5 ps, and left the database as it was.

.. list-table:: Lane hold cells by class, routed (R10 is release 1.2)
   :header-rows: 1

   * - class
     - R10 cells
     - R12 cells
     - R12 area (um2)
   * - stitch_local
     - 982
     - 0
     - 0
   * - stitch_cross
     - 2,179
     - 989
     - 100.9
   * - mixed
     - 350
     - 50
     - 5.1
   * - chain_port
     - 8
     - 8
     - 0.8
   * - sram
     - 162
     - 309
     - 31.5
   * - functional
     - 500
     - 651
     - 66.4
   * - all
     - 4,181 (426.6 um2)
     - 2,007
     - 204.7

Every hold cell in both runs is an ``HB4xp67``. Cells that served a
functional endpoint and a stitch together in R10 (``mixed``) now serve the
functional endpoint alone, which moves about 300 of them to the SRAM and
functional rows.

.. list-table:: Lane, release 1.2 (R10) against R12
   :header-rows: 1

   * - figure
     - R10
     - R12
   * - cells, routed (flow)
     - 31,136
     - 28,962
   * - cell area, routed (flow, um2)
     - 4,595.8
     - 4,374.0
   * - utilization, routed
     - 57.29%
     - 55.73%
   * - sign-off cell area (um2)
     - 4,546.35
     - 4,324.47
   * - sign-off setup at SS
     - +84.3 ps
     - +81.1 ps
   * - sign-off hold at FF
     - +5.0 ps
     - +5.9 ps
   * - sign-off power at TT
     - 47.86 mW
     - 47.84 mW
   * - insertion delay SS / TT / FF
     - 188.4 / 144.2 / 119.3 ps
     - 193.6 / 148.8 / 123.3 ps

``signoff run signoff/cve_lane.toml --record`` on R12 gave ``SIGNOFF PASS
cve_lane: 28 passed`` (record not compared, as it writes the file), with the
same mutant survivors as before (1, 10, 16, 23, 108). The figures are
estimates where a path touches an SRAM, whose views are typical only.

Removing 2,174 delay cells changed the lane's power at TT, sign-off's power
corner, by 0.03 mW. The recovery is area: 221.9 um2 of cells at sign-off,
4.9% of the lane's cell area. We did not break the power figure down by
cell, so how much of the 0.03 mW is leakage was not measured.

Restitching
-----------

The chains are stitched at placement, nearest neighbour, and the tree's
clusters of 12 flops give the lane 472 leaf nets at its scan flops, so 2,702
of the lane's 5,104 stitches cross from one leaf net to another. Of those,
the ones into a leaf clocked later than the launching one need a cell: 984
after the tree at the 9 ps margin. No stitch within a leaf net needs one.

A restitch that orders each chain by leaf group, latest-clocked group first,
would turn most crossings into ones that gain hold, and could remove most of
the 989 remaining stitch cells (100.9 um2 a lane, 0.7% of the core). It
would also put a stitch of up to the lane's width at each of the 472 leaf
nets, change every chain's order, which the scan test, the integration
notes and a tester program follow, and need lock-up latches (``DLLx1``,
0.219 um2, more than twice an ``HB4xp67``) wherever the order still enters
a later-clocked group. We did not make the restitch in this change. The
measurement bounds what it could gain, and the stitches between leaf nets
keep the cells that their measured slack needs (table above: -26.7 ps at FF
and -30.6 ps at SS at worst without them). The stitch order, chain count,
chain lengths and scan ports are as released, so the chain-end rule for the
synchronizers' first stages holds as before.

The session-only exception
--------------------------

The false path that hides the stitches is set and lifted inside
``repair_hold`` and never written: the databases hold no constraints, and
the only SDC that the flow writes, the hand-off views' (``flow/views_sdc.tcl``),
is read from ``constraints/`` in a session of its own that repairs nothing.
On R12, no SDC that sign-off reads names an SI pin or holds a false path:

.. code-block:: text

   build/cve_lane/views/cve_lane.func.sdc: 0 false paths, 0 naming an SI pin
   build/cve_lane/views/cve_lane.shift.sdc: 0 false paths, 0 naming an SI pin
   constraints/cve_lane.func.sdc: 0 false paths, 0 naming an SI pin
   constraints/cve_lane.shift.sdc: 0 false paths, 0 naming an SI pin
   constraints/cve_top.func.sdc: 6 false paths, 0 naming an SI pin
   constraints/cve_top.shift.sdc: 4 false paths, 0 naming an SI pin

Faults found in the new flow
----------------------------

- In R12 and T21, each stitch pass hid every other endpoint behind a
  session-only false path and then lifted it with
  ``unset_path_exceptions -hold -to``. OpenSTA lifts every hold exception
  whose endpoints meet the ones given, so the top's own hold false paths to
  the synchronizers' first stages went too, for the rest of the session.
  No repair ran after that in any stage, so the layouts are not affected,
  but the stage reports after the stitch passes read the two first stages
  as hold misses of about -100 ps (T21's tree and global-route summaries).
  The fix runs one stitch pass with nothing hidden, since the stitch margin
  lies below every other class's, and lifts only the session's own false
  path on the SI pins. The tree stage of R12 run again with the fix wrote a
  byte-identical database. The top was not run again with it.
- ``flow/shift_hold.tcl`` estimates clock wires at the platform's RC and not
  at M5's, as every other stage does, so the top's shift stage reads the
  tree's skew up to about 40 ps too pessimistic (a stitch of the order
  queue read -28.4 ps at FF there in either mode and +11.1 ps in the tree
  stage, and a session at FF alone on the same database with M5's clock RC
  read +12.1 ps in either mode). It has
  done so since the shift stage was added. The stitches are hidden there
  now, and the shift-mode pass after the ECO stage times extracted wires,
  so it decides nothing for them, but the test-mode reset paths are
  repaired there against the pessimistic skew. It is not changed in this
  record, since that would move the top's layout under the renewed record.

Top on R12's lane (T21)
-----------------------

T21 is the committed flow's top on R12's views, at eight threads. Its own
stitches behave as the lane's: after the tree, no stitch on a shared leaf
net was below 14.0 ps at FF, and 458 stitches between leaf nets were below
10 ps before repair (-24.6 ps at worst). The tree stage placed 1,608 cells in
its functional pass and 433 in its stitch pass, the shift stage 40 (test-mode
reset paths, stitches hidden), global routing 93, and the ECO stage one. On
the routed extraction the worst stitch held 3.6 ps at FF against its 3 ps
and no stitch was repaired there (the ECO ran for its taps, slew and 8 slow
nets, as every top run does). The shift-mode pass after it read 19.1 ps at
SS and 9.4 ps at FF with the stitches hidden and left the database as it
was.

.. list-table:: Top's own hold cells by class, routed (T20 is release 1.2)
   :header-rows: 1

   * - class
     - T20 cells
     - T21 cells
   * - stitch_local
     - 647
     - 0
   * - stitch_cross
     - 900
     - 453
   * - mixed
     - 634
     - 0
   * - chain_port
     - 8
     - 8
   * - sram
     - 558
     - 1,140
   * - functional
     - 563
     - 574
   * - all
     - 3,310
     - 2,175

T20's counts are from ``flow/hold_report.tcl`` on the rebuilt release 1.2
top (final database and the flow's extraction). The staging SRAMs' inputs
share their drivers' nets with stitches, so most of T20's mixed cells now
stand on the SRAM inputs alone.

.. list-table:: Top's own logic, release 1.2 (T20) against T21 (flow's final figures)
   :header-rows: 1

   * - figure
     - T20
     - T21
   * - cells, routed
     - 14,041
     - 12,911
   * - cell area, routed (um2)
     - 2,513.9
     - 2,394.9
   * - block cells (four lanes and the top)
     - 138,585
     - 128,759

Sign-off and flat timing by class
---------------------------------

``signoff run signoff/cve_top.toml --record`` on T21 gave ``SIGNOFF PASS
cve_top: 29 passed`` (record not compared, as it writes the file): setup
+38.4 ps at SS, hold +3.4 ps at FF in the functional mode and in scan
shift alike (a stitch of the order queue, the one the ECO stage left at
3.4 ps, against +8.0 ps in scan shift and +14.7 ps in the functional mode
for release 1.2), 255.38 mW. The lane's worst hold, +5.9 ps at FF, is a
stitch too, in both modes. With R12's ``SIGNOFF PASS cve_lane`` both records are in
``runs/signoff.csv``.

``make hold-classes`` then read both levels alone and the flat design on
sign-off's netlists and parasitics, one sta session a level, mode and corner
(``build/checks/hold/table.txt``):

.. code-block:: text

   FF: worst hold slack in ps (endpoints below 0 / below 10)
     class                   lane alone            top alone          flat, lanes            flat, top  flat loss
     stitch_local             9.3 (0/1)           14.0 (0/0)            9.3 (0/4)           14.0 (0/0)        0.0
     stitch_cross            5.9 (0/43)           3.4 (0/29)          5.9 (0/144)           3.4 (0/29)        0.0
     chain_port              41.6 (0/0)           33.1 (0/0)           49.7 (0/0)           37.2 (0/0)        0.0
     sram                     7.0 (0/1)           19.6 (0/0)            7.0 (0/4)           19.6 (0/0)        0.0
     lane_input          above 60 (0/0)       above 60 (0/0)       above 60 (0/0)       above 60 (0/0)        n/a
     functional              18.7 (0/0)            9.4 (0/1)           19.3 (0/0)            9.4 (0/1)        9.3

Flat timing took nothing from any stitch, chain port or SRAM input, at
either level (the lane columns of the flat design count all four lanes).
The 9.3 ps of functional loss is the known optimism of the lanes' late
models for the top's registers that capture lane outputs, and those
registers keep 20 ps of margin. The flow's extraction and sign-off's gave
the same worst stitch at both levels (5.9 and 3.4 ps). So the measured flat
loss of a stitch is 0 and the gap is under 0.1 ps, where the margins above
carry 2 ps for both. The margins were not lowered in this change: at 7 ps
after the tree, R11's slacks say that about 177 fewer stitches a lane
would get a cell (803 against 980), with the ECO stage's margin at the
extraction gap alone, near 0 ps.

In scan shift, each level alone (same sessions): the lane's worst stitch
holds 8.5 ps at FF and the top's 3.4 ps, no endpoint of any class below 0.
``checks/hold_table.py`` and ``flow/hold_drift.py`` stop on a missing file or
an unparsed line, which was seen once on a hand-made folder.

Own checks on R12 and T21
-------------------------

Every own check of ``make signoff`` ran on R12 and T21 with their sign-off
outputs and passed: scan shift (lane 4 chains, 5,104 flops; top 20 chains,
23,169 flops, in the released order), four-state reset, latency on the RTL
and on R12's netlist (4,054 matches, worst 5 cycles), reset order (4,112
reads), throughput on the RTL and on R12's netlist (cycle for cycle), the
floorplan check at both levels (``flow/check_floorplan.py`` run by hand, as
``make check-floorplan`` would have rebuilt the layouts under the later
commits), the targets (11 of 11, lane utilization 55.73%, top SLVT 0.36%),
the clock trees (0 missed; lanes -4.4 to +6.9 ps against the registers
facing them), flat timing (setup +29.0 ps at SS, hold +3.4 ps at FF, across
the boundary +43.5 ps at FF) and the timing models (within 0.6 ps). These
are not a release run: the layouts were built in steps, and the flow was
changed afterwards by the exception fix above.
