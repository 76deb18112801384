Closure: taps on extracted wires, early timing models
=====================================================

T13 left two items open at the top: its register skew (65.9 ps at SS
against the plan's 58.8 ps) and its timing models, whose outputs' earliest
change came from the latest path. Both were worked on T13's own databases,
in a worktree of their own, before release 1.0 was started.

Where the taps drift (T13)
--------------------------

Each tap's registers were timed on T13's databases three ways, with a
script that is not part of the flow: at the lanes stage on placement
estimates, on the same database routed globally, and on the final
database's extraction. Means of the registers below each tap, at SS:

.. list-table::
   :header-rows: 1

   * - tap
     - registers
     - placement
     - global route
     - extracted
   * - ``top_clock_spur_mid`` (centre spur)
     - 285
     - 392.7 ps
     - 406.9 ps
     - 384.1 ps
   * - ``top_clock_spur_top`` (centre spur)
     - 149
     - 397.4 ps
     - 411.2 ps
     - 383.1 ps
   * - ``top_clock_hwww``
     - 536
     - 387.1 ps
     - 392.3 ps
     - 360.6 ps
   * - ``top_clock_hw_spur_mid``
     - 153
     - 375.2 ps
     - 382.5 ps
     - 339.8 ps
   * - ``top_clock_he_spur_top``
     - 9
     - 374.5 ps
     - 382.3 ps
     - 339.7 ps
   * - all 13 taps, spread of the means
     -
     - 22.9 ps
     - 28.9 ps
     - 44.4 ps

Extraction found the tree's runs faster than either estimate, by 23 ps on
the centre spur, which hangs on the root, and by up to 45 ps on the spurs
that hang on the first level, whose runs are the longest. The tree stage
matches the taps on placement estimates, and the global route only reorders
them, so the taps must be matched on the extraction itself. The same
reading showed a fourteenth tap, the east spur's middle one, with no sink at
all and 24 delay buffers in a chain ahead of it: the tree stage's matching
had found no register under it and padded it on every round.

Taps and lanes matched in the ECO stage (T14)
---------------------------------------------

The ECO stage reads the routed database's own extraction, so it now matches
the taps and the lanes on it (``flow/taps.tcl``). Each error is read once,
before any edit. A first version read the arrivals again after each new
buffer and ran away: the new buffers' nets have no extracted wires, the
timer's picture of the edited nets moved, and 60 buffers later every tap
was about 50 ps later than before (434 to 447 ps at SS). Now only the new
buffers' own delay is read after each edit, as the arrival at the pin they
feed less that at the first one's input. A BUFx2 ahead of a tap buffer adds
21.8 ps at SS and 12.3 ps at FF. The tree stage now removes a tap that took
no sink.

T14 is T13's routed database through the new ECO stage and the final stage,
in the worktree's own build folder:

.. code-block:: text

   eco: tap top_clock_he_spur_top: 31.7 ps early, 39.0 ps SS and 22.0 ps FF added
   eco: tap top_clock_hewe: 10.7 ps early, 21.8 ps SS and 12.3 ps FF added
   eco: tap top_clock_spur_mid: 0.0 ps early, 0.0 ps SS and 0.0 ps FF added
   eco: 14 delay buffers ahead of the taps

With the lanes matched on the mean of SS and FF, as the earlier stages
match them, the first T14 run read, on the final database's extraction
(``make check-clock``):

.. code-block:: text

   clock_tree: PASS cve_top skew SS: 47.1 ps (at most 58.8 ps)
   clock_tree: PASS cve_top skew FF: 35.1 ps (at most 58.8 ps)
   clock_tree: FAIL u_lane2 insertion below the shared clock FF: 214.1 ps below top_clock_root at 25.7 ps (lane registers 239.8, facing top registers 226.4) (at most 210 ps)
   clock_tree: FAIL u_lane3 insertion below the shared clock FF: 212.7 ps below top_clock_root at 25.7 ps (lane registers 238.4, facing top registers 226.4) (at most 210 ps)

The lanes' registers in T13 already stood at these times (the ECO added
nothing to their feeds), so T13 would have failed the same two items; its
clock check was not run. The lanes' own tree is slower against the top's at
FF than at SS (190.3 and 120.9 ps, against the top registers' 380.9 and
225.7 ps), so a lane matched on the mean of SS and FF is late at FF: here
lanes 2 and 3 by 13.4 and 12.0 ps, each with the one delay buffer that the
global-route stage put in its feed.

A second T14 run tried matching the lanes at FF, where the limit binds: a
lane more than half the tolerance (10 ps) late at FF would lose the nearest
delay buffer of its feed, but only while SS stayed within the tolerance
(20 ps). It predicted lanes 2 and 3 at +2.5 and +1.1 ps at SS and +11.8
and +10.3 ps at FF with their buffer. Without it they would have stood more
than 20 ps early at SS (the buffer's delay at SS, read in that run but not
logged, was over 22.5 and 21.1 ps), so it removed nothing and
its edits equalled the first run's. It was not kept. The lanes' SS and FF
errors stand about 9 ps apart, so no count of delay buffers holds both
corners within half the tolerance; the FF insertion below the shared clock
stays over the plan's limit by up to 4.1 ps in T14.

Early timing models (on T13's views)
------------------------------------

``write_timing_model`` gives each output one clock-to-output arc from the
latest path to the pin (OpenSTA's ``MakeTimingModel`` reads only the max
path there), so T11's check found the outputs' earliest change up to
199.7 ps late through the model. ``flow/early_model.tcl`` now writes, in the
same session as each late model, an early model whose clock-to-output tables
are moved by the earliest minus the latest arrival at the pin, and ``make
check-model`` reads it for min analysis at both levels. On T13's final
databases and views, in sessions of their own:

.. code-block:: text

   views: early model /tmp/early/cve_top_ss_early.lib, 190 tables moved, by up to -245.5 ps
   model_check: SS earliest: 95 ports, worst difference -78.0 ps on res_data[10]
   model_check: FF earliest: 95 ports, worst difference -48.6 ps on res_data[10]

That first version read the shifts after ``write_timing_model`` had put the
SDC's derates back, so its early paths were 5% early and its late paths 5%
late; the check failed it on all 95 outputs at SS and FF. Read without the
derates, as the model is written:

.. code-block:: text

   views: early model /tmp/early/cve_top_ss_early.lib, 190 tables moved, by up to -181.3 ps
   views: early model /tmp/early/cve_top_ff_early.lib, 190 tables moved, by up to -108.5 ps
   views: early model /tmp/early/lane/cve_lane_ff_early.lib, 54 tables moved, by up to -11.7 ps
   model_check: PASS SS: 370 ports within 5.0 ps of the flat design, 0 figures over; not timed: 2 asynchronous inputs (ring_rst_n rst_n), 28 unclocked ports
   model_check: PASS FF: 370 ports within 5.0 ps of the flat design, 0 figures over; not timed: 2 asynchronous inputs (ring_rst_n rst_n), 28 unclocked ports
   model_check: PASS cve_lane FF: 298 ports within 5.0 ps of the flat design, 0 figures over; not timed: 0 asynchronous inputs (), 2 unclocked ports

TT was not run on these views; release 1.0 runs every corner at both levels.

Release 1.0 (R7 and T15)
------------------------

Release 1.0 is ``make signoff THREADS=8`` from a clean clone of commit
``986c8ac``, with ``build/`` empty, started at 17:26:42 and ended at
19:26:25 (2 h 0 min). R7 is its lane and T15 its top. Other work shared the
machine during its first hour (trials T14 on four to eight threads, and a
local CI run at low priority that ended before the sign-off runs began);
nothing else ran beside its sign-off runs and function checks but the view
sessions' own work. The lane came out equal to R6 in every line of its final
report.

Each level's verdict:

.. code-block:: text

   SIGNOFF PASS cve_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       13 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
           fail cell_area_um2: 2210.7, recorded as 2287 (within 45.7)
           fail wire_length_um: 2.3091e+05, recorded as 2.4493e+05 (within 4.9e+03)
   SIGNOFF FAIL cve_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's record still held T11's figures and no power figure, since no
whole top run had passed since then. ``signoff run signoff/cve_top.toml
--record`` on the same build wrote T15's figures into ``runs/signoff.csv``,
and judged every other check again:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cve_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With that record, ``signoff run --release`` at each level, on the same
build, each in an output folder of its own:

.. code-block:: text

   SIGNOFF PASS cve_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks in the same ``make signoff``:

.. code-block:: text

   scan: PASS cve_lane: 4 chains, 5027 flops, longest 1257, 2578 cycles, 24 s
   scan: PASS cve_top: 20 chains, 22861 flops, longest 1257, 2578 cycles, 242 s
   fourstate: PASS both: core outputs known for 200 clk cycles, ring outputs for 200; ...
   LATENCY PASS                      (RTL, 4,086 matches, worst 5 cycles)
   latency-netlist: PASS build/cve_lane/final.v: 4054 matches, worst 5 cycles, limit 6, 169 s
   targets: PASS, 0 of 11 targets missed
   clock_tree: PASS cve_top skew SS: 47.6 ps (at most 58.8 ps)
   clock_tree: PASS cve_top skew FF: 35.5 ps (at most 58.8 ps)
   clock_tree: FAIL u_lane2 insertion below the shared clock FF: 214.0 ps below top_clock_root at 25.7 ps (lane registers 239.7, facing top registers 226.3) (at most 210 ps)
   clock_tree: FAIL u_lane3 insertion below the shared clock FF: 212.6 ps below top_clock_root at 25.7 ps (lane registers 238.3, facing top registers 226.3) (at most 210 ps)
   clock_tree: FAIL, 2 missed
   flat_timing: PASS, 0 missed (SS: setup +34.3 ps across the boundary and over the whole design, hold +21.7 ps)
   flat_timing: PASS, 0 missed (FF: hold +39.0 ps across the boundary, +13.4 ps over the whole design)
   model_check: PASS cve_lane SS, TT and FF: 298 ports within 5.0 ps of the flat design
   model_check: PASS cve_top SS, TT and FF: 370 ports within 5.0 ps of the flat design

Every synthesized netlist passed ``flow/check_macros.py`` (no
``fakeram_256x128``). The clock check's two misses are T14's, as predicted:
the taps now agree (register skew 65.9 -> 47.6 ps at SS), and lanes 2 and 3
stand 13.4 and 12.0 ps late at FF against their facing registers, 4.0 and
2.6 ps over the plan's 210 ps below the shared clock. The item stays open
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - T13
     - T15 (release 1.0)
   * - top registers at SS, mean and spread (make check-clock)
     - 364.0 ps, 65.9 ps (flow)
     - 380.6 ps, 47.6 ps
   * - top registers at FF, mean and spread
     - 216.3 ps, 39.1 ps (flow)
     - 225.4 ps, 35.5 ps
   * - sign-off setup SS / hold FF
     - +27.8 / +6.0 ps
     - +42.8 / +6.6 ps
   * - top cells
     - 13,920
     - 13,907
   * - power, IR VDD / VSS (sign-off, lanes at their own 47.7 mW)
     - lanes at Liberty power in that run
     - 254.8 mW, 1.86% / 2.10%

Lane feeds chosen by size (trial T16)
-------------------------------------

T16 is release 1.0's routed top (T15's ``9_route.odb`` and its
extraction) through a new ECO stage and the final stage, in a worktree of
its own. It is a trial: no GDS, views or sign-off run was made of it.

The ECO stage now chooses each lane's feed among its present state, the
nearest delay buffer of the feed taken out, one delay buffer more, and the
sizes of the lane's own clock buffer (BUFx8 to BUFx16f) and of the delay
buffer nearest it (BUFx2 to BUFx8), each combination read on the extraction
with both cells swapped. Each choice is judged by the plan's limits (the lane
within 20 ps of its facing registers at SS and FF, and both within 350 and
210 ps below the clock net that they share), and the one whose smallest
margin is largest is taken. A first T16 run offered only larger lane
buffers and the delay buffer's removal, and showed both to be no help: a
larger lane buffer makes the lane later (BUFx24 +5.1 ps at SS, +3.8 ps at FF
on lane 2), since its input loads the delay buffer, and the removal took
35.9 ps at SS and 19.5 ps at FF out, much more than the buffer's own delay,
since the buffer also drove 10 um of wire to the lane buffer.

The second run's choices and the result on the final database's extraction
(``make check-clock``, the flow's extraction for SS and FF):

.. code-block:: text

   eco: u_lane2: lane buffer BUFx12f_ASAP7_75t_L, delay buffer BUFx6f_ASAP7_75t_L: -6.9 ps SS, +7.7 ps FF against its facing registers, smallest margin 0.1 ps
   eco: u_lane3: lane buffer BUFx12f_ASAP7_75t_L, delay buffer BUFx6f_ASAP7_75t_L: -7.9 ps SS, +6.4 ps FF against its facing registers, smallest margin 1.3 ps
   eco: after ss: setup 48.2 ps, hold 11.4 ps
   eco: after ff: setup 204.5 ps, hold 8.2 ps
   clock_tree: PASS cve_top skew SS: 47.8 ps (at most 58.8 ps)
   clock_tree: PASS u_lane2 clocked against the top FF: lane registers 235.8 ps (pin 114.9 + insertion 120.9), 162 top registers facing it 226.9 ps (220.8 to 244.3), lane minus top +8.9 ps (within 20 ps)
   clock_tree: FAIL u_lane2 insertion below the shared clock FF: 210.1 ps below top_clock_root at 25.7 ps (lane registers 235.8, facing top registers 226.9) (at most 210 ps)
   clock_tree: PASS u_lane3 insertion below the shared clock FF: 208.8 ps below top_clock_root at 25.7 ps (lane registers 234.5, facing top registers 226.9) (at most 210 ps)
   clock_tree: FAIL, 1 missed

Lanes 0 and 1 now stand at 204.9 and 203.4 ps and lane 3 at 208.8 ps; lane
2 misses by 0.1 ps, where the choice had predicted 0.1 ps of margin. The
router's and the extraction's change after the ECO moved it by 0.2 ps. No
size of the two cells puts lane 2 more than 0.1 ps inside all four limits on
this database: the lane must stand within 20 ps at SS and is about 9 ps
later at FF than at SS against the top, and the top's registers that face it
stand 201.2 ps below the shared root at FF, which leaves the lane 8.8 ps
above them at FF at most. This is the third attempt at this item (T14 on the
mean, T14 at FF, T16 by size); it stays in ``signoff/pending`` with T16's
210.1 ps as its best figure. The flow keeps T16's ECO stage: every lane
stands closer to the limits than before, and the next release runs it
whole.
