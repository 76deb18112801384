Closure: lane feeds in two threshold flavours, release 1.1
==========================================================

Release 1.0 (runs R7 and T15) left one item of the project's clock check
open: the lanes' clock insertion at FF below the buffer that each lane shares
with the top registers facing it, at most 210 ps in the plan (Clock tree
targets). Trial T16 chose each lane's feed among sizes of its LVT clock
buffer and delay buffer and left lane 2 at 210.1 ps.

Why the LVT sizes fall short (T16)
----------------------------------

A lane's feed is judged by four margins: the lane within 20 ps of its facing
registers at SS and at FF, and the later of the two within 350 ps at SS and
210 ps at FF below the shared buffer. On T15's routed top the registers
facing lane 2 stand 201.2 ps below the shared root at FF, so the lane may
stand at most 8.8 ps later than them at FF. The lanes' own tree is slower
against the top's at FF than at SS: a change of the feed moves the lane
about 0.55 ps at FF for each picosecond at SS. The lane may stand up to
20 ps early at SS, which would put it near +1 ps at FF, but T16's steps in
LVT (BUFx8 to BUFx16f lane buffers, BUFx2 to BUFx8 delay buffers) stood 2 to
4 ps apart at SS and reached no further than 6.9 ps early at SS for lane 2,
7.7 ps late at FF. The steps were too coarse, not the limits out of reach.

Lane feeds in LVT and SLVT (trial T17)
--------------------------------------

The ECO stage now offers the same sizes in SLVT as well
(``flow/settings/cve_top.tcl``, ``lane_buffer_sizes`` and
``lane_pad_sizes``: 8 lane buffers and 10 delay buffers, 80 combinations a
lane, each read on the extraction with both cells swapped). T17 is release
1.0's routed top (T15's ``9_route.odb`` and extraction) through the ECO and
final stages of the committed flow, 8 threads, in a worktree of its own,
with release 1.0's lane; the top was then streamed and signed off there.

The stage's best choices for lane 2, and what it took for each lane:

.. code-block:: text

   eco: u_lane2: lane buffer BUFx12f_ASAP7_75t_SL, delay buffer BUFx6f_ASAP7_75t_SL: -16.5 ps SS, +4.5 ps FF against its facing registers, smallest margin 3.3 ps
   eco: u_lane2: lane buffer BUFx12f_ASAP7_75t_SL, delay buffer BUFx4f_ASAP7_75t_SL: -14.6 ps SS, +5.3 ps FF against its facing registers, smallest margin 2.6 ps
   eco: u_lane2: lane buffer BUFx12f_ASAP7_75t_L, delay buffer BUFx6f_ASAP7_75t_SL: -12.9 ps SS, +5.7 ps FF against its facing registers, smallest margin 2.1 ps
   eco: u_lane0: taken: lane buffer BUFx10_ASAP7_75t_L, delay buffer BUFx6f_ASAP7_75t_SL
   eco: u_lane1: taken: lane buffer BUFx10_ASAP7_75t_L, delay buffer BUFx3_ASAP7_75t_SL
   eco: u_lane2: taken: lane buffer BUFx12f_ASAP7_75t_SL, delay buffer BUFx6f_ASAP7_75t_SL
   eco: u_lane3: taken: lane buffer BUFx12f_ASAP7_75t_L, delay buffer BUFx6f_ASAP7_75t_SL
   eco: after ss: setup 48.6 ps, hold 11.1 ps
   eco: after ff: setup 204.8 ps, hold 7.8 ps

``make check-clock`` on T17's final database with sign-off's parasitics
(the same figures came from the flow's own extraction):

.. code-block:: text

   clock_tree: PASS cve_top skew SS: 48.2 ps (at most 58.8 ps)
   clock_tree: PASS cve_top skew FF: 36.0 ps (at most 58.8 ps)
   clock_tree: PASS u_lane2 clocked against the top SS: lane registers 367.6 ps (pin 177.3 + insertion 190.3), 162 top registers facing it 382.1 ps (374.2 to 402.0), lane minus top -14.4 ps (within 20 ps)
   clock_tree: PASS u_lane2 clocked against the top FF: lane registers 232.5 ps (pin 111.6 + insertion 120.9), 162 top registers facing it 226.8 ps (220.5 to 244.4), lane minus top +5.7 ps (within 20 ps)
   clock_tree: PASS u_lane2 insertion below the shared clock FF: 206.8 ps below top_clock_root at 25.7 ps (lane registers 232.5, facing top registers 226.8) (at most 210 ps)
   clock_tree: PASS, 0 missed

.. list-table:: Lanes at FF below the shared root, and against their facing registers (``make check-clock``)
   :header-rows: 1

   * - lane
     - T15 (release 1.0)
     - T16 (LVT sizes)
     - T17 (LVT and SLVT sizes)
     - T17, lane minus top SS / FF
   * - 0
     - 209.1 ps
     - 204.9 ps
     - 205.0 ps
     - -11.6 / +4.0 ps
   * - 1
     - 206.7 ps
     - 203.4 ps
     - 203.6 ps
     - -11.3 / +2.7 ps
   * - 2
     - 214.0 ps
     - 210.1 ps
     - 206.8 ps
     - -14.4 / +5.7 ps
   * - 3
     - 212.6 ps
     - 208.8 ps
     - 206.8 ps
     - -11.6 / +5.7 ps

Every item of the clock check passes on T17. ``signoff run
signoff/cve_top.toml --record`` on T17 gave SIGNOFF PASS (29 passed): setup
+42.4 ps SS, hold +6.6 ps FF, clock-pin slew 33.8 ps TT, 254.8 mW, IR VDD
1.86% and VSS 2.10%; it wrote T17's figures to ``runs/signoff.csv``, so that
the release run's record check compares against the layout that the
committed flow makes. The SLVT cells that T17 adds are five clock buffers
of the lanes' feeds.

The lanes now stand 11 to 14 ps early at SS against their facing
registers, where T15 had them up to 13 ps late at FF. Paths into the lanes
lose setup by that, and paths out of them hold. ``make flat-timing`` on T17
with release 1.0's lane (both netlists, sign-off's parasitics):

.. code-block:: text

   flat_timing: PASS across the boundary setup SS: worst slack 23.0 ps, lane_rst_n[2]$_DFF_P_/QN to u_lane0/u_decoder.u_literal_store.u_gate.u_cell/ENA
   flat_timing: PASS whole design hold SS: worst slack 12.6 ps, cmp_tdata[63] to u_compressed_port.word_data[63]$_SDFF_PN0_/D
   flat_timing: PASS across the boundary hold FF: worst slack 31.6 ps, u_lane2/cmp_credit$_SDFF_PN0_/QN to u_staging2.credit_return$_SDFF_PN0_/D
   flat_timing: PASS whole design hold FF: worst slack 13.4 ps, u_source_port.beat_data[83]$_SDFF_PN0_/QN to u_source_bus.stage_data[83]$_SDFF_PN0_/D

Against T15 (release 1.0), setup across the boundary at SS fell from +34.3
to +23.0 ps (a lane's reset register into a lane's clock gate enable) and
hold across the boundary at FF from +39.0 to +31.6 ps; the whole design's
hold at FF is +13.4 ps in both.

Release 1.1 (runs R8 and T18)
-----------------------------

``make signoff THREADS=8`` from a clean clone of commit ``a63f294`` (T17's
flow and ``runs/signoff.csv``), with ``build/`` empty and an empty HOME, ran
from 22:16:20 to 00:08:26 (1 h 52 min) and ended with status 0. A local
CI run and T17's flat timing check shared the machine during its first
half hour, while the lane was built; nothing else ran during its sign-off
and function checks.

- R8, the lane, equals R7 (release 1.0): the same final report, netlist and
  timing views, byte for byte. T18, the top, was routed as T15 was, and its
  ECO stage took the same lane feeds as T17's; its sign-off figures equal
  T17's in every digit.
- ``SIGNOFF PASS cve_lane: 29 passed`` (setup +68.8 ps SS, hold +12.4 ps FF,
  clock-pin slew 45.2 ps TT, 47.7 mW, IR 0.232%, mutants 26 of 30 and 19 of
  20, the proof that counts mutant 23 in 5.74 s of its 16 s).
- ``SIGNOFF PASS cve_top: 30 passed``, its record check among them
  (``record 17 of 17 items passed``): setup +42.4 ps SS, hold +13.4 ps FF in
  the functional mode and +6.6 ps in scan shift, clock-pin slew 33.8 ps TT,
  254.8 mW, IR VDD 1.86% and VSS 2.10%, mutants 29 of 30 and 17 of 20.
- Scan shift: PASS at both levels (lane 4 chains, 5,027 flops; top 20
  chains, 22,861 flops, lanes included).
- Four-state reset PASS; match latency PASS on the RTL (4,086 matches) and
  on the lane's netlist (4,054), worst 5 cycles against 6; reset order PASS
  (4,112 reads of ``no_distance``, none before a tree swap); targets 11 of
  11.
- Clock check PASS, 0 missed at both levels (figures as T17's above): skew
  48.2 ps SS and 36.0 ps FF at the top, 30.1 and 23.6 ps in the lane; every
  lane 329.1 to 329.8 ps at SS and 203.6 to 206.8 ps at FF below the shared
  root.
- Flat timing PASS at SS and FF (figures as T17's above).
- Model check PASS at both levels and SS, TT and FF, every figure within
  0.7 ps of flat timing.
- The top's views give an insertion delay of 356.8, 266.6 and 215.7 ps at
  SS, TT and FF (release 1.0: 356.1, 266.0, 215.1 ps).

``signoff run --release`` on the same build, each level with its own output
folder, after the release run:

.. code-block:: text

   SIGNOFF PASS cve_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole ``make signoff`` of the committed flow thus gives SIGNOFF PASS at
both levels with every own check passing. What stays
open is the tool's row for the lane's mutant proof (``runs/lane-mutants.rst``).
