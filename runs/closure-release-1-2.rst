Release 1.2: the 8-byte match width
===================================

Release 1.1 compared 4 bytes of a match a cycle, set at the trial netlist on
the premise that the compare width moves the lane's size most. The run
record of the lane's size against ``MATCH_BYTES`` showed about 900 cells
(3%) more at 8 bytes and a page of zeros taking the checker 1,054 cycles at 4
bytes against 546 at 8. Release 1.2 sets the lane's default to 8. Nothing
else in the RTL changed.

Function at 8 bytes
-------------------

The function checks ran before any layout run, on a quiet machine, each
level with its own output folder:

.. code-block:: text

   signoff run signoff/cve_lane.toml --only lock,design,bench,coverage,mutants
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed       (851 of 851 lines, 352 of 352 branches)
   PASS  mutants      2 of 2 items passed       (26 of 30, 19 of 20)
   signoff run signoff/cve_top.toml --only lock,design,bench,coverage,mutants
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed       (30 of 30, 17 of 20)
   LATENCY PASS       4,086 matches, worst 5 cycles
   reset_order: PASS 4 decoders, 4112 reads of no_distance, none before a tree swap since reset

The errors set gained 22 pages (``window_mismatch_pages`` in the page
generator), and every earlier line of its three files is unchanged. The
lane's survivors and the tool row for mutant 23 are in
``lane-mutants.rst``, and the hand-made checker mutants that the old pages
missed and the new ones catch are in ``window-byte-probe.rst``.

Throughput
----------

``make throughput`` (in CI, about 30 s) runs one lane at its ports on the
zeros and mixed sets, on the RTL at 4 and at 8 bytes. A page counts from the
edge that takes its first source beat to the first edge that sees
``res_valid``. ``make throughput-netlist`` runs the same pages on the lane's
final netlist and requires every page's cycles to equal the RTL's at 8
bytes.

.. list-table::
   :header-rows: 1

   * - pages
     - RTL, 4 bytes
     - RTL, 8 bytes
     - lane netlist, 8 bytes (R9)
   * - page of zeros
     - 1,457 cycles
     - 949
     - 949
   * - mixed set, 17 pages
     - 65,072
     - 61,385
     - 61,385
   * - pages of long matches (mixed 13, 15, 16)
     - 1,486 to 1,852
     - 980 to 1,376
     - the same

The saving on the zeros page, 508 cycles, equals the checker's own 1,054
less 546. About 350 cycles of header and table build ahead of the first
match do not depend on the width, so the page takes 65% of its 4-byte
cycles, not half. The test's bar is a saving of at least 500 cycles on
the zeros page (1,024 windows at 4 bytes, 512 at 8), with every verdict as
the model's and no page slower at 8 bytes. It fails with the bar at 520 cycles. The
all-literal page does not use the match path and stays at 4,531 cycles
(``page_cycles``).

Outline pinned
--------------

The floorplans derived the lane's core from the scan netlist's area and the
top's die from the lane's abstract. The outline fixed at RTL freeze is now
set in the flow's settings (``die_size``, and ``core_size`` for the lane).
On bad inputs, in a scratch copy of the flow:

.. code-block:: text

   Error: floorplan_cve_lane.tcl, 32 floorplan: the netlist would fill 60.5% of the fixed core, above 56 + 2 points
   Error: floorplan_cve_top.tcl, 50 floorplan: lanes and strips of 434.32 x 209.52 um do not fit the fixed core of 427.84 x 209.52 um
   check_floorplan: FAIL die 437.040 x 211.680 um at (0.0, 0.0), the outline fixed at RTL freeze is 436.482 x 211.68 um
   check_floorplan: FAIL pinned die 437.0 x 211.68 um is 92504.2 um2, outside the goal 92390 to 92400

The first comes from the lane's 8-byte scan netlist on a core 6 um
narrower, the second from a top die 6.48 um narrower, the third from a top
floorplan database with a wider die, and the fourth from settings with a
wider die (``--settings-only``, which CI runs for the top). The top's width
is held at 436.482 um, as release 1.1 had it, so that the core stays a whole
number of sites; the specification's 436.48 x 211.68 um is the same
outline rounded. The check also traced each scan flop's enable through
placement's buffers, which ``make check-floorplan`` on a placed database
had reported as 5,027 flops without ``scan_en``.

The lane at 8 bytes (run R9)
----------------------------

The flow's synthesis gives 28,087 cells (7,139.8 um² with macros), as the
earlier trial did. At the floorplan the scan netlist's 4,072 um² of cells
fill 56.8% of the fixed core once grown by 11%. Placement, tree and global
routing of the committed flow, 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (R8)
     - 8 bytes (R9)
   * - placed utilization
     - 52.65%
     - 53.40%
   * - placed setup, SS, ideal clocks
     - +117.8 ps
     - +123.3 ps
   * - utilization after the tree
     - 56.5%
     - 57.24%
   * - global route: overflow, setup SS, hold FF
     - 0, +51.5 ps, +13.8 ps
     - 0, +69.2 ps, +20.0 ps

The widened logic was read at SS on the placed database and on global
routing with propagated clocks (worst slack to each group of checker
registers, from registers and macros):

.. list-table::
   :header-rows: 1

   * - stage of the checker
     - R8 placed
     - R9 placed
     - R9 global route
   * - issue, with the mask (``read_slot``)
     - +443.1 ps
     - +415.3 ps
     - +374.9 ps
   * - rotate (``u_copy_a``/``b.window``)
     - +662.4 ps
     - +568.9 ps
     - +540.6 ps
   * - compare and first-difference select (``compare_*``)
     - +620.8 ps
     - +574.4 ps
     - +555.2 ps

The checker is far from the lane's worst paths, which stay in the decoder
and on the reset input into the capture gates. Global routing had no
overflow (M2 27%, M3 36%, M4 11% of their resources), and the layout picture
shows the logic between the macro columns as before. Detailed routing ended
with 0 violations, the ECO stage found nothing to repair (setup +89.8 ps
SS, hold +5.0 ps FF on extracted wires), and the routed lane has 31,136
cells at 57.29%.

``signoff run signoff/cve_lane.toml --record`` on R9 gave ``SIGNOFF PASS
cve_lane: 28 passed`` (the record check writes rather than compares): setup
+84.3 ps SS, hold +5.0 ps FF, clock-pin slew 36.7 ps TT, 47.9 mW, IR 0.351%
(VSS; 0.5% allowed), mutants 26 of 30 and 19 of 20. Hold at FF fell from
+12.4 to +5.0 ps, on the lane's own path from the source input register
into a source copy's macro data input.

The top on the 8-byte lane (run T19)
------------------------------------

The top was built from synthesis on R9's views. Its placement at ideal
clocks read -206.7 ps (release 1.1: -85.7 ps), which the tree stage's taps
and lane feeds take back: +28.1 ps after the tree, +25.2 ps SS and +20.0 ps
FF at global routing with no overflow. The ECO stage chose the lanes' feeds
again:

.. code-block:: text

   eco: u_lane0: taken: lane buffer BUFx10_ASAP7_75t_L
   eco: u_lane1: taken: lane buffer BUFx10_ASAP7_75t_L
   eco: u_lane2: taken: lane buffer BUFx8_ASAP7_75t_L
   eco: u_lane3: as it is: -22.2 ps SS, -7.9 ps FF against its facing registers, smallest margin -2.2 ps
   eco: u_lane3: one delay buffer more: -0.4 ps SS, +4.4 ps FF against its facing registers, smallest margin 11.9 ps
   eco: u_lane3: taken: one delay buffer more
   eco: after ss: setup 46.4 ps, hold 12.6 ps
   eco: after ff: setup 198.1 ps, hold 8.2 ps

``make check-clock`` with sign-off's parasitics: skew 50.1 ps SS and
46.4 ps FF at the top, 35.2 and 26.1 ps in the lane; the lanes stand -7.0
to +4.1 ps at SS and +2.4 to +7.2 ps at FF against their facing registers,
and 305.5 to 310.6 ps at SS and 191.9 to 196.7 ps at FF below the shared
root (at most 350 and 210 ps). ``make flat-timing``: setup +29.5 ps SS
(across the boundary, a lane's reset register into a capture gate's
enable), hold +5.0 ps FF (inside lane 0, the same path as the lane's own
worst), hold across the boundary +36.4 ps FF. ``make check-model``: every
figure within 0.6 ps of flat timing. ``make check-targets``: 11 of 11, lane
utilization 57.29%, top SLVT 0.28%.

``signoff run signoff/cve_top.toml --record`` on T19 gave ``SIGNOFF PASS
cve_top: 29 passed``: setup +30.4 ps SS, hold +14.7 ps FF functional and
+8.0 ps in scan shift, clock-pin slew 51.4 ps TT (60 ps allowed), 255.5 mW,
IR VDD 1.86% and VSS 2.11%, mutants 30 of 30 and 17 of 20. Both records
were committed to ``runs/signoff.csv`` before the release run, since cell
area and slacks had moved past the record check's 2%.

Release 1.2 (runs R10 and T20)
------------------------------

``make signoff THREADS=8`` from a clean clone of commit ``0144b6d`` (R9's
and T19's flow and record), with ``build/`` empty and an empty HOME, ran
from 06:07:54 to 08:03:17 (1 h 55 min) on an otherwise quiet machine and
ended with status 0.

- R10 equals R9 and T20 equals T19: the same final reports, the lane's
  netlist and timing views byte for byte, and every sign-off figure equal
  but the simulation's run time.
- ``SIGNOFF PASS cve_lane: 29 passed``, its record check among them
  (``record 16 of 16 items passed``): setup +84.3 ps SS, hold +5.0 ps FF,
  clock-pin slew 36.7 ps TT, 47.9 mW, IR 0.351%, mutants 26 of 30 and 19 of
  20 (mutant 23's proof again ran out with an empty log).
- ``SIGNOFF PASS cve_top: 30 passed``, record included (``record 17 of 17
  items passed``): setup +30.4 ps SS, hold +14.7 ps FF functional and
  +8.0 ps in scan shift, clock-pin slew 51.4 ps TT, 255.5 mW, IR VDD 1.86%
  and VSS 2.11%, mutants 30 of 30 and 17 of 20.
- Scan shift PASS at both levels (lane 4 chains of 1,276, 5,104 flops; top
  20 chains, 23,169 flops). Four-state reset PASS. Match latency PASS on the
  RTL (4,086 matches) and on the lane's netlist (4,054), worst 5 cycles
  against 6. Reset order PASS (4,112 reads). Throughput PASS on the RTL at 4
  and 8 bytes and on the lane's netlist. Floorplan check PASS at both
  levels. Targets 11 of 11.
- Clock check, flat timing and model check PASS with T19's figures above.
- The views give the top an insertion delay of 338.5, 253.2 and 205.1 ps at
  SS, TT and FF (release 1.1: 356.8, 266.6 and 215.7 ps) and the lane 188.4,
  144.2 and 119.3 ps.

``signoff run --release`` on the same build, each level with its own output
folder, after the release run:

.. code-block:: text

   SIGNOFF PASS cve_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What is open or was not checked:

- The tool row for the lane's mutant proof (``lane-mutants.rst``). The
  lane's score is one mutant above the bar.
- The top's control survivors 98, 102 and 104 (all inside lane instances of
  the top's own draw) are the same as in release 1.1 and were not analysed.
- The delay cells on the stitched scan inputs (about 4,200 a lane) stay, as
  an open question for a later change.
- Every timing, power and IR figure rests on the typical-only SRAM views
  and is an estimate.
