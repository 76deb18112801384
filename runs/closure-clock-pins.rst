Closure: clock pin, chain ports, ECO stage, lane gate clusters and top grid
=========================================================================

T9 left five items open at the top: its clock insertion (541 ps at SS) and
skew (92 ps) against the plan's own 350 ps and 58.8 ps, a flat-timing setup
miss of 15.5 ps from ``scan_in[7]`` into lane 0, two clock pins over the slew
limit beside the staging banks, and the power and IR checks, which the locked
limits blocked until they stopped naming the 128x64 tables at the top. The
runs below took them class by class. Every figure through an SRAM rests on its
typical-only view and is an estimate.

Clock pin and chain ports (T10)
-------------------------------

``clk`` moved from the east edge to the middle of the south edge, under the
root of the top's tree, and the trunk shrank to the 24 um from the pin to the
strip's middle. Each lane's four chain inputs and outputs moved next to that
lane (lane 0 west, lane 3 east, lanes 1 and 2 on the south edge under the
lane's own chain pins), and the top's own chains to the edges of the thirds
of the die that they stitch. The pin files gained ``at`` and ``near`` places
for single ports.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - T9
     - T10
   * - top registers at SS, mean and spread
     - 541 ps, 92 ps (clock check)
     - 425.9 ps, 63.4 ps
   * - top registers at FF, mean and spread
     - 333 ps, 72 ps (clock check)
     - 251.9 ps, 45.7 ps
   * - lane clock pins at SS (CTS estimate)
     -
     - 203 to 208 ps

The tree stages on the way to the lanes read, at SS:

.. code-block:: text

   cts: node top_clock_root: 31.4 ps SS, 17.2 ps FF
   cts: node top_clock_centre: 62.9 ps SS, 35.7 ps FF
   cts: node top_clock_hww: 175.7 ps SS, 107.3 ps FF
   cts: ss u_lane0: pin 205.8 ps, registers 425.3 ps, 162 facing top registers 434.7 ps, difference -9.4 ps

Each 60 um stage of BUFx12f cost 27 to 33 ps and its wire 7 to 9 ps. Below
the lane pins the lane's own 220 ps followed, about half of the insertion.

ECO stage (R5, T10)
-------------------

A scripted ECO stage (``flow/eco.tcl``) now runs between detailed routing and
the final database. It reads the routed database at SS, TT and FF with its
extracted wires, and repairs setup, hold and slew misses and clock pins over
56 ps at TT in place, routing only the nets that it touched. Its first
version extracted the database in its own session, which drops the router's
patches, and the lane's sign-off run of R5 then failed routing, DRC and LVS:

.. code-block:: text

   FAIL  routing      5 of 18 items passed
   fail rules/Min_Area/M2: 7139 in .../routing/violations.txt
   FAIL  lvs          6 of 7 items passed
   fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routed database is now extracted by ``flow/extract.tcl`` in a session of
its own, and the ECO session writes its database before it extracts again.
On T10 the stage found both clock pins of T9's class over its limit and hold
at FF 4.8 ps, upsized the two leaf buffers (BUFx16f to BUFx24), repaired
hold to 8.2 ps and left the clock pins where they were: the cause was not the
leaf buffer.

Clock-pin slew (T10, T11)
-------------------------

The slow pins sat on leaves that also clocked a staging SRAM:

.. code-block:: text

   73.4 u_staging3.u_odd_bank.u_macro/clk net clknet_1_1__leaf_top_clock_heee_clk_regs driver ... at 385.7 21.9, sink at 414.6 5.1, 5 sinks
   70.2 u_staging3.read_count[3]$_SDFF_PN0_/CLK net clknet_2_3__leaf_top_clock_hewe_clk_regs driver ... at 324.3 35.9, sink at 302.0 46.2, 9 sinks

The SRAM's clock pin is at the foot of the 42 um macro, so a leaf whose
registers sit above the macro drew its wire 40 um down the macro's side, and
its far registers saw 70 ps at TT. From T11 each SRAM takes a BUFx8 of its
own by its clock pin, driven from the net that feeds its nearest leaf's
buffer. T11's ECO stage found no clock pin over 56 ps at TT, and sign-off's
clocks check passed its slew items.

Lane clock gates (R6)
---------------------

The lane's insertion was set by its slowest branch: the literal store's
clock gate, with 1,144 registers, shared a gate-tree leaf with copy A's gates
27 um away, and the builder delayed every other branch to match it (13 delay
buffers). Clock-gate clusters of at most four gates over 24 um give each
group of gates a leaf of its own. Measured on the placed lane before repair,
then on the routed lane:

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R6
   * - lane registers at SS, mean and spread (placed, no driver)
     - 227.1 ps, 28.6 ps
     - 193.9 ps, 31.8 ps
   * - insertion in the timing views, SS / TT / FF
     - 219.5 / 167.1 / 137.8 ps
     - 190.3 / 146.0 / 120.9 ps
   * - sign-off setup SS / hold FF
     - +70.5 / +11.1 ps (flow)
     - +68.8 / +12.4 ps
   * - clock slew at TT, skew
     -
     - 45.2 ps, 30.5 ps
   * - hold cells, placed cells
     - 4,119, 30,182
     - 4,057, 30,141

R6's whole sign-off run gave ``SIGNOFF PASS cve_lane: 29 passed``, with the
outline goal met (14,714.9 um2) and the mutants at 26 of 30 and 19 of 20.

Top tree stages (T11)
---------------------

T11 put the root buffer on the spine under the pin, ran each half of the
first level as one stage, and hung the lanes on the first level. It gave
back less than the placed estimate promised, because the 107 um runs' wire
delay grew with the stage it replaced:

.. code-block:: text

   cts: node top_clock_root: 67.5 ps SS, 33.4 ps FF
   cts: node top_clock_hw: 135.8 ps SS, 79.6 ps FF
   cts: ss u_lane0: pin 192.0 ps, registers 382.3 ps, 162 facing top registers 376.2 ps, difference +6.1 ps
   cts: ff u_lane0: pin 117.3 ps, registers 238.2 ps, 162 facing top registers 224.6 ps, difference +13.7 ps

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - T10
     - T11
   * - top registers at SS, mean and spread
     - 425.9 ps, 63.4 ps
     - 356.8 ps, 68.3 ps
   * - top registers at FF, mean and spread
     - 251.9 ps, 45.7 ps
     - 213.7 ps, 45.0 ps
   * - setup SS / hold FF after the ECO stage
     - +34.5 / +8.2 ps
     - +25.5 / +6.0 ps

T11's sign-off run without drc, power and IR passed slack (45 items), clocks
(the slew row of T9 no longer fails), routing, LVS and levels, and failed
electrical on 14 pins:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst _13629_/B1 0.3483 ns (at most 0.32), _13653_/B1 0.3482 ns (at most 0.32)

Those are the 14 loads of one net whose driver stands in the centre channel
and whose loads sit 105 um away in the channel between lanes 0 and 1. The
flow's global route had read it under the flow's 240 ps; extraction put it
over. The ECO stage's ``repair_design`` ran without extracted wires
(``EST-0027 no estimated parasitics. Using wire load models``) and found 6
of 27 such pins. The stage now puts a buffer half way between the driver of
each slow signal net and its slow loads, from the extracted timing.

Hold repair
-----------

Hold repair at the tree stage added 3,352 buffers to the top in T10. Walking
each chain of hold cells to the pin that it serves:

.. code-block:: text

   hold insts 3508
   SRAM 533 endpoints 533 buffers in series on their own net
   SI 2138 endpoints 2202 buffers in series on their own net

All but three are HB4xp67 delay cells, one on nearly every scan input of the
top's own flops and one on each staging SRAM input. A stitched chain runs
from one flop's QN straight into the next flop's SI, and the SRAMs' inputs
need about 50 ps of hold at every corner, so the cells on the SRAM inputs
were kept. Whether scan shift needs the cells on the stitches is an open
question, not a measured need. No run measured the stitch slack without the
flow's 20 ps hold margin, which the tree stage, the top's shift-mode stage
and global routing each apply on top of the 8 ps uncertainty, and the scan
flop's SI hold constraint is negative for a rising SI at FF. The cells were
left in place in this release.

ECO repeaters (trial on T11)
----------------------------

The ECO stage was run again on T11's routed database with the repeaters. It
found the same 27 pins over the flow's 240 ps on extracted wires, in 6 nets,
put a BUFx4 half way between each net's driver and its slow loads, routed
the 6 nets again and read none over the limit afterwards:

.. code-block:: text

   eco: before: 0 clock pins over the ECO slew limit at TT, 27 slew and 0 capacitance violations
   eco: 6 repeaters on slow signal nets
   eco: after ss: setup 25.9 ps, hold 23.4 ps
   eco: after: 0 clock pins over the ECO slew limit at TT, 0 slew and 0 capacitance violations

Sign-off's electrical check has not yet read a top built with them.

Power grid (T12)
----------------

T10's IR drop, with the lanes at their own run's 47.7 mW each and the
staging banks at 5 mW, was 2.77% on VSS and 2.46% on VDD against the top's
2.5%:

.. code-block:: text

   fail drop/VSS: 2.7719 % (at most 2.5), 19.4 mV at u_staging0.u_even_bank.u_macro (13.4, 25.92)

The drop map (worst voltage in 40 um tiles) put the whole south strip 10 to
19 mV down on VSS, and only the lane pins elsewhere:

.. code-block:: text

   VSS mV  y\x     0    40    80   120   160   200   240   280   320   360   400
            40  12.7   3.3   5.8   4.9   4.9   5.9   4.6   2.2   3.3   3.2  10.8
             0  19.4  10.5  12.2  11.9  10.2  12.3   9.9  11.3  12.6   9.9  16.6

The first row of VSS bumps stands at y = 40 um, the top of the strip, so the
strip's current runs 30 to 40 um down M9 and M7 to its foot, and the south
west corner is farthest from any VSS bump. The feed assumption stays as the
plan states it. T12 (T11 with the new grid, built in a worktree of its own)
put five M8 and M9 straps of 1.6 um, 4 um apart, under each bump in place of
three, which covers the whole 16 um pad, and sign-off's IR check was fed at
fifteen points a pad:

.. list-table::
   :header-rows: 1

   * - figure (sign-off, power and ir only)
     - T10
     - T12
   * - power at TT
     - 254.8 mW
     - 254.7 mW
   * - VDD drop, worst
     - 2.46% (17.2 mV, lane 1)
     - 1.86% (13.0 mV, lane 1)
   * - VSS drop, worst
     - 2.77% (19.4 mV, staging bank of lane 0)
     - 2.10% (14.7 mV, the same bank)

A first run of T12's power check from T12's own worktree did not find the
lane's sign-off run and counted the lanes at their Liberty power (63.9 mW in
all, 2.09%); that run was set aside and T12 was judged again against the
lane's run of R6.

Clock gates copied by tap (trial on T11)
----------------------------------------

T11's register spread at the top was 68.3 ps at SS. Grouping the registers
by tap and gate showed where it came from:

.. code-block:: text

   top_clock_hw_spur_mid g0                   25 mean 329.7 min 326.5 max 332.0
   top_clock_hwee g1                         197 mean 364.3 min 329.6 max 394.8
   latest: 394.78 u_source_port.beat_framing[1]$_SDFF_PN0_/CLK top_clock_hwee 1

One clock gate clocks the source port's beat registers, which follow the
source pins along the whole south edge, and its own tree spread them by
65 ps. The tree stage now copies a gate on a tap for every other tap nearest
to at least eight of its registers; the copy stands among those registers
and shares the gate's enable and test enable. A first trial also copied the
ring clock's counter mirror gate onto a core clock tap, which put the
mirrors on ``clk`` and broke setup by 5.4 ns; gates that do not sit on a tap
of the core tree are now left alone. On T11's placement the second trial
made 16 copies:

.. list-table::
   :header-rows: 1

   * - figure (flow, after the tree)
     - T11
     - trial with copies
   * - top registers at SS, mean and spread, before repair
     - 382.9 ps, 78.7 ps
     - 391.5 ps, 39.2 ps
   * - top registers at FF, mean and spread, before repair
     - 227.7 ps, 53.4 ps
     - 232.0 ps, 23.6 ps
   * - after repair, SS spread / FF spread
     -
     - 38.8 ps / 24.1 ps
   * - setup SS / hold FF after the tree
     -
     - +28.9 / +18.9 ps

The copies add a third delay buffer ahead of each tap for the lanes, so the
mean moves up by about 9 ps.

Clock check and flat timing (T11)
---------------------------------

The clock check now holds the insertion limit below the last buffer that a
lane and the top registers facing it share (``doc/plan.rst``, Clock tree
targets). On T11 that buffer is the root, and the check read 301.5 to
305.5 ps at SS and 195.4 to 198.6 ps at FF below it, with the lanes within
+2.3 to +13.8 ps of the top registers facing them. Fed a lane report with
100 ps more insertion, it failed every lane at both corners (405.5 ps at SS
and 298.6 ps at FF for lane 0). It still fails T11's skew:

.. code-block:: text

   clock_tree: FAIL cve_top skew SS: 68.3 ps (at most 58.8 ps)

Flat timing on T11 with R6's lanes passed at both corners: setup +27.8 ps at
SS (``res_ready`` into the result register), +74.9 ps across the boundary;
hold +10.9 ps at FF (``src_tuser[0]`` into the source port), +39.0 ps across
the boundary. T9's chain-input miss is gone with the ports next to their
lanes.

T13: every change together
--------------------------

T13 is commit ``96bcf6d`` built from T12's placement (its tree stage on,
and the lane's ECO, final database and views again, which came out as R6's),
in a worktree of its own while release 1.0 ran. Its tree stage repeated the
trial above exactly. The ECO stage put 8 repeaters on 8 slow signal nets:

.. code-block:: text

   eco: before: 0 clock pins over the ECO slew limit at TT, 18 slew and 0 capacitance violations
   eco: 8 repeaters on slow signal nets
   eco: after ss: setup 38.0 ps, hold 15.9 ps
   eco: after ff: setup 199.1 ps, hold 6.0 ps
   eco: after: 0 clock pins over the ECO slew limit at TT, 0 slew and 0 capacitance violations

The copied gates held their groups together on the routed top, but the
spread came back between taps:

.. code-block:: text

   top_clock_hw_spur_mid g0                   25 mean 326.1 min 323.0 max 328.1
   top_clock_spur_mid g0                     213 mean 384.9 min 382.6 max 388.9
   top_clock_hwww g1                         295 mean 364.0 min 353.9 max 367.1

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted final database)
     - T11
     - T13
   * - top registers at SS, mean and spread
     - 356.8 ps, 68.3 ps
     - 364.0 ps, 65.9 ps
   * - top registers at FF, mean and spread
     - 213.7 ps, 45.0 ps
     - 216.3 ps, 39.1 ps
   * - setup SS / hold FF
     - +25.5 / +6.0 ps
     - +38.0 / +6.0 ps
   * - top cells
     - 14,023
     - 13,920

The tree stage matches the taps within 12 ps on placement estimates, and
the lanes are matched again on global-route wires in a stage of their own,
but the taps are not. The centre spur's two taps, whose runs climb 100 to
150 um up the centre channel, came out about 60 ps later than the west
spur's middle tap once routed. Matching the taps again on routed wires, as
the lanes are, is the next fix; it was not run in this round.

T13's whole sign-off run (in its worktree's own build folder) read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   ERROR mutants      0 of 1 items passed
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=core_reset.sh: Text file busy
   FAIL  levels       0 of 1 items passed
           fail cve_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       13 of 16 items passed
   SIGNOFF FAIL cve_top (not signed off): 27 passed; failed: mutants, levels, record

Setup was +27.8 ps at SS and hold +6.0 ps at FF, clock-pin slew 33.8 ps at
TT, and the ECO stage's repeaters left no pin over the slew limit. The lane's
run in that folder was R6's, copied in, and T13's make had rebuilt the lane's
final database and GDS once more (the ECO script had changed), so levels
found no lane run of that GDS. For the same reason the power check counted
the lanes at their Liberty power (64.0 mW in all) and its IR figure (2.10%)
does not stand for the block; T12's, with the lanes at 47.7 mW each, does.
The record check found the figures moved from the recorded ones (cell area,
wire length) and the power figure missing. The mutant check, run again alone
on T13 (``--only mutants``, an output folder of its own), passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 388 s

First release attempt
---------------------

``make signoff`` from a clean clone of commit ``96bcf6d`` was started on an
otherwise quiet machine. It had reached the top's ECO stage when its session
ended, and nothing of it was recorded. Release 1.0 was built later from
commit ``986c8ac`` (``closure-taps-models.rst``).
