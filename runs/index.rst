Runs
====

Every run of the layout flow that decided something, lane first. Placement
runs (L, T up to T3) are timed at SS with ideal clocks and placement
parasitics. From the tree on, setup is the worst of SS and FF (always SS
here) and hold the worst of both (always FF). DRC counts the router's own
markers after detailed routing; sign-off's deck results are in the run
records. Area is the core for the lane and the die for the top, with the
utilization of cells, taps and macros. Every figure through an SRAM rests on
its typical-only view with a 10% derate, so all slacks here are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - name
   * - lane
     - L1
     - placement
     - -126.6
     - -55,519
     - 
     - 
     - 
     - 14,030 um², 52.7%
     - lane-place-reset-700
   * - lane
     - L2
     - placement
     - +44.5
     - 0
     - 
     - 
     - 
     - 14,046 um², 52.7%
     - lane-place-reset-250
   * - lane
     - L3
     - placement
     - +25.1
     - 0
     - 
     - 
     - 
     - 13,456 um², 55.0%
     - lane-place-growth-102
   * - lane
     - L4
     - placement
     - +140.8
     - 0
     - 
     - 
     - 
     - 13,465 um², 54.9%
     - lane-place-rtl-update
   * - lane
     - L5
     - placement
     - +114.8
     - 0
     - 
     - 
     - 
     - 13,749 um², 54.8%
     - lane-place-28k
   * - lane
     - C0
     - tree (stopped, CTS-0118)
     - 
     - 
     - 
     - 
     - 
     - 13,554 um²
     - lane-cts-dummy-load
   * - lane
     - C1, G1
     - global route
     - +39.0
     - 0
     - +20.0
     - 0
     - 
     - 13,554 um², 59.0%
     - lane-groute-scan-enable-open
   * - lane
     - R1
     - detailed route (stopped, DRT-0255)
     - +38.7
     - 0
     - +16.1
     - 0
     - 
     - 13,554 um², 59.3%
     - lane-route-off-track-pins
   * - lane
     - R2
     - GDS, views, sign-off
     - +58.0
     - 0
     - +12.0
     - 0
     - 0
     - 13,554 um², 59.4%
     - lane-route-final
   * - lane
     - R3
     - GDS, views, sign-off
     - +55.7
     - 0
     - +7.2
     - 0
     - 0
     - 13,554 um², 59.6%
     - lane-grid-clock-slew
   * - lane
     - R4
     - GDS, views, sign-off
     - +72.2
     - 0
     - +8.0
     - 0
     - 0
     - 14,185 um², 56.5%
     - lane-hold-cells-outline
   * - lane
     - R5
     - GDS, views, whole sign-off (failed)
     - +70.5
     - 0
     - +11.1
     - 0
     - 0
     - 14,185 um², 56.5%
     - closure-clock-pins
   * - lane
     - R6
     - GDS, views, whole sign-off
     - +68.8
     - 0
     - +12.4
     - 0
     - 0
     - 14,185 um², 56.5%
     - closure-clock-pins
   * - lane
     - R7
     - release 1.0: GDS, views, whole sign-off
     - +68.8
     - 0
     - +12.4
     - 0
     - 0
     - 14,185 um², 56.5%
     - closure-taps-models
   * - top
     - T1
     - placement
     - -34.3
     - -745.8
     - 
     - 
     - 
     - 88,188 um², 73.2%
     - top-place-result-pins-wide
   * - top
     - T2
     - placement
     - +42.2
     - 0
     - 
     - 
     - 
     - 88,230 um², 73.2%
     - top-place-result-pins-middle
   * - top
     - T3
     - placement
     - +67.3
     - 0
     - 
     - 
     - 
     - 89,686 um², 73.2%
     - top-place-lane-l5-views
   * - top
     - T4
     - tree (stopped, RSZ-0060)
     - 
     - 
     - -111.1 before repair
     - 
     - 
     - 88,685 um², 74%
     - top-cts-hold-buffers
   * - top
     - T5
     - GDS, sign-off started
     - +11.9
     - 0
     - -20.7
     - 0
     - 0
     - 88,685 um², 74.2%
     - top-route-final
   * - top
     - T6
     - GDS, sign-off without drc
     - +45.6
     - 0
     - +10.3
     - 0
     - 0
     - 92,395 um², 73.6%
     - top-own-clock-tree
   * - top
     - T7
     - GDS, sign-off without drc
     - -2.1
     - -2.1
     - +10.6
     - 0
     - 0
     - 92,395 um², 73.6%
     - top-own-clock-tree
   * - top
     - T8
     - GDS, sign-off without drc
     - +25.5
     - 0
     - +11.1
     - 0
     - 0
     - 92,395 um², 73.6%
     - top-own-clock-tree
   * - top
     - T9
     - GDS, whole sign-off
     - +19.6
     - 0
     - +5.4
     - 0
     - 0
     - 92,395 um², 73.7%
     - top-own-clock-tree
   * - top
     - T10
     - GDS, power and IR
     - +34.5
     - 0
     - +8.2
     - 0
     - 0
     - 92,395 um², 73.6%
     - closure-clock-pins
   * - top
     - T11
     - GDS, sign-off without drc, power and IR
     - +25.5
     - 0
     - +6.0
     - 0
     - 0
     - 92,395 um², 73.6%
     - closure-clock-pins
   * - top
     - T12
     - GDS, power and IR
     - +26.2
     - 0
     - +5.8
     - 0
     - 0
     - 92,395 um², 73.6%
     - closure-clock-pins
   * - top
     - T13 trial
     - tree, on T11's placement
     - +28.9
     - 0
     - +18.9
     - 
     - 
     - 92,395 um², 73.6%
     - closure-clock-pins
   * - top
     - T13
     - GDS, views, whole sign-off
     - +38.0
     - 0
     - +6.0
     - 0
     - 0
     - 92,395 um², 73.6%
     - closure-clock-pins
   * - top
     - T14
     - T13's routed database through the new ECO stage (taps and lanes
       matched on extraction) and the final stage
     - +49.3
     - 0
     - +8.7
     - 0
     - 0
     - 92,395 um²
     - closure-taps-models
   * - top
     - T15
     - release 1.0: GDS, views, whole sign-off
     - +42.8
     - 0
     - +6.6
     - 0
     - 0
     - 92,395 um², 73.6%
     - closure-taps-models
   * - top
     - T16
     - trial: T15's routed database through the ECO stage that chooses the
       lanes' feeds by cell size, and the final stage
     - +48.2
     - 0
     - +8.2
     - 0
     - 0
     - 92,395 um²
     - closure-taps-models
   * - top
     - T17
     - trial: T15's routed database through the ECO stage that chooses the
       lanes' feeds among LVT and SLVT sizes, the final stage, GDS and
       sign-off (SIGNOFF PASS, --record)
     - +42.4
     - 0
     - +6.6
     - 0
     - 0
     - 92,395 um², 73.6%
     - closure-release-1-1
   * - lane
     - R8
     - release 1.1: GDS, views, whole sign-off (equal to R7)
     - +68.8
     - 0
     - +12.4
     - 0
     - 0
     - 14,185 um², 56.5%
     - closure-release-1-1
   * - top
     - T18
     - release 1.1: GDS, views, whole sign-off (equal to T17)
     - +42.4
     - 0
     - +6.6
     - 0
     - 0
     - 92,395 um², 73.6%
     - closure-release-1-1
   * - lane
     - R9
     - 8-byte lane (``MATCH_BYTES`` 8) with the outline pinned: RTL to GDS,
       views, sign-off with --record (SIGNOFF PASS)
     - +84.3
     - 0
     - +5.0
     - 0
     - 0
     - 14,185 um², 57.3%
     - closure-release-1-2
   * - top
     - T19
     - the top on R9's views, the ECO stage choosing the lanes' feeds again,
       GDS, views, sign-off with --record (SIGNOFF PASS)
     - +30.4
     - 0
     - +8.0
     - 0
     - 0
     - 92,395 um², 73.6%
     - closure-release-1-2
   * - lane
     - R10
     - release 1.2: GDS, views, whole sign-off (equal to R9)
     - +84.3
     - 0
     - +5.0
     - 0
     - 0
     - 14,185 um², 57.3%
     - closure-release-1-2
   * - top
     - T20
     - release 1.2: GDS, views, whole sign-off (equal to T19)
     - +30.4
     - 0
     - +8.0
     - 0
     - 0
     - 92,395 um², 73.6%
     - closure-release-1-2
   * - lane
     - R11
     - trial with the stitches left unrepaired: routed extraction (flow)
     - +93.8
     - 0
     - -26.4
     - 0
     - 
     - 14,185 um², 55.0%
     - hold-by-class
   * - lane
     - R12
     - hold repaired by class: GDS, views, whole sign-off with --record
     - +81.1
     - 0
     - +5.9
     - 0
     - 0
     - 14,185 um², 55.7%
     - hold-by-class

Records:

- ``lane-place-reset-budget.rst``: L1 and L2, the reset's outside budget.
- ``lane-place-growth.rst``: L2 and L3, the core's growth allowance.
- ``top-place-result-pins.rst``: T1 and T2, the north pin span.
- ``lane-clock-tree.rst``: C0 and C1, the lane's tree and its hold buffers.
- ``lane-scan-enable-slew.rst``: the scan enable left unbuffered.
- ``lane-sram-pin-tracks.rst``: R1, table SRAMs off the M4 tracks.
- ``lane-route.rst`` and ``signoff-lane.rst``: R2 and its sign-off run.
- ``lane-power-grid-clock-slew.rst``: R3, the SRAMs' own M5 straps and the
  lane's smaller clock clusters.
- ``top-clock-tree-hold.rst``: T4, hold repair out of buffers.
- ``top-route.rst`` and ``signoff-top.rst``: T5 and its sign-off run.
- ``lane-hold-cells-outline.rst``: R4, the lane's core sized for its routed
  growth and hold repair with delay cells.
- ``top-own-clock-tree.rst``: T6 to T9, the top's own clock tree on R4's
  lane views.
- ``lane-mutants.rst``: the lane's five mutant survivors, none visible at its
  ports.
- ``closure-clock-pins.rst``: R5, R6 and T10 onwards, the clock pin at the
  middle of the south edge, chain ports next to their lanes, the ECO stage,
  the lane's gate clusters, the top's SRAM clock buffers, gate copies and
  power grid.
- ``closure-taps-models.rst``: T14, the top's taps and lanes matched on
  extracted wires in the ECO stage, the early timing models, and release
  1.0 (R7 and T15), and T16, the lanes' feeds chosen by cell size.
- ``closure-release-1-1.rst``: T17, the lanes' feeds chosen among LVT and
  SLVT sizes, and release 1.1 (R8 and T18).
- ``lane-match-bytes.rst``: the lane's size against ``MATCH_BYTES``, at 4
  and 8 bytes.
- ``window-byte-probe.rst``: hand-made checker mutants against the errors
  set before and after its window-byte pages.
- ``closure-release-1-2.rst``: the 8-byte lane with the outline pinned (R9
  and T19), and release 1.2 (R10 and T20).
- ``top-mutants.rst``: the top's control survivors 98, 102 and 104.
- ``hold-by-class.rst``: hold by endpoint class on release 1.2's layouts
  (built again), the trial lane with its stitches unrepaired (R11), and the
  flow that repairs each class at its own margin (R12 and T21).

R2's to R4's, R6's to R10's, R12's, T6's to T9's, T15's and T17's to T21's figures in the table are sign-off's, R11's are the flow's on its routed extraction, T10's to
T14's, T16's and R5's are the flow's after its ECO stage (T11's sign-off read +27.5 ps and
+5.8 ps), the T13 trial's are the flow's after the tree, and T5's are the flow's
extracted final report for the top. T5's setup figure counts the functional
budget of the chain outputs that the top's SDC now gives (294 ps outside);
its layout was repaired against the earlier 588 ps.
