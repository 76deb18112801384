# Ledbury-CVE

Ledbury-CVE is the Deflate compress-verify engine of a compression offload
chip. For every 4 KB source page it inflates the dynamic-Huffman page that a
compressor made of it, compares every byte with the source, and returns one
result word per page, in page order, with the first error's code and byte
offset. Four hardened verify lanes (`cve_lane`) inflate and check; the top
(`cve_top`) takes the two AXI4-Stream inputs, stages the compressed pages,
dispatches pages to free lanes, orders the results and sits on the chip's
register ring. The block is closed on ASAP7 at 850 MHz with its page buffers
rebanked from the withdrawn 256x128 macro onto 256x64 macros: 32 SRAMs.

![cve_top, routed: SRAMs in blue, lanes outlined in yellow, logic in green, signal pins in red](doc/layout_cve_top.png)

**Release 1.1** is one `make signoff` from a clean clone of commit
`a63f294` with `build/` empty (runs R8 and T18, 1 h 52 min on eight
threads). It gives SIGNOFF PASS at the lane (`cve_lane`, 29 passed) and at
the top (`cve_top`, 30 passed, its record check included), and every one of
the project's own checks passes: scan shift through every chain, four-state
reset, match latency on the RTL and on the lane's netlist, the lane
decoder's reset order, the targets, the clock trees, flat timing at SS and
FF and the timing models. `signoff run --release` then gave SIGNOFF PASS at
both levels (`runs/closure-release-1-1.rst`). One sign-off check rests on a
row of `signoff/pending` whose reason starts with `tool:` (the lane's mutant
score, Known weaknesses below); nothing failed under it in this release.

The RTL is frozen at commit `6794afe`. The outline is fixed at 99.09 x
148.50 um for the lane and 436.48 x 211.68 um for the top (`doc/plan.rst`,
Area and outline), and both stand as goals in the locked limits.

## Targets and measured results

Figures through the SRAMs rest on their typical-only timing views with a 10%
derate, so every slack, power and IR figure is an estimate. Run names are those
of the run table in `runs/`; the commit is the one that built the run.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| all-literal page, lane cycles, four lanes busy | under 5,000 | 4,531 (`FIGURE page_cycles`) | release 1.1 sign-off bench (R8), `a63f294` | met |
| match latency, distance to first compare | at most 6 cycles | 5 cycles on every match, RTL (4,086 matches) and the lane's final netlist (4,054) | release 1.1 (R8), `a63f294` | met |
| lane cells, `MATCH_BYTES` 4 | about 27,200 synthesized, 30,200 routed (corrected plan) | 27,180 and 30,141 | R8, `a63f294` | met |
| top's own cells | about 9,100 and 14,600 (corrected plan) | 9,096 and 13,907 | T18, `a63f294` | met |
| block cells | about 135,000 (corrected plan; 104,000 first estimate) | 134,471 routed | R8, T18 | met |
| lane timing at SS and FF | met at 1,176 ps | setup +68.8 ps SS, hold +12.4 ps FF | R8 sign-off | met |
| top timing at SS and FF | met at 1,176 ps | setup +42.4 ps SS, hold +6.6 ps FF (scan shift; +13.4 ps in the functional mode) | T18 sign-off | met |
| lane utilization | 56% | 56.49% | R8, `make check-targets` | met |
| outline | about 2:1, fixed at RTL freeze | lane 14,715 um², top 92,395 um² (2.062:1) | R8, T18 sign-off goals | met |
| channels between lanes | at most 10 um | 9.97 um | T18, `make check-targets` | met |
| SLVT share | at most 28% of cells | lane 0%, top 0.22%, block 0.02% | R8, T18, `make check-targets` | met |
| layers | lanes M1-M6, top M7, M8-M9 power | as specified | R8, T18, `make check-targets` | met |
| IR drop per rail | 0.5% lane, 2.5% top | lane 0.232%; top VDD 1.86%, VSS 2.10% at 254.8 mW, each lane at its own 47.7 mW | R8, T18 sign-off | met |
| clock-pin slew at TT | at most 60 ps | lane 45.2 ps, top 33.8 ps | R8, T18 sign-off | met |
| signal slew and capacitance | Liberty limits | pass at both levels; the ECO stage buffered 8 long nets of the top on extracted wires | R8, T18 sign-off | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | R8, `a63f294` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, record included | T18, `a63f294` | met |
| top clock skew | at most 58.8 ps (plan) | 48.2 ps SS, 36.0 ps FF | T18, `make check-clock` | met |
| lanes against the top registers facing them | within 20 ps (plan) | -14.4 to -11.3 ps at SS, +2.7 to +5.7 ps at FF | T18, `make check-clock` | met |
| clock insertion below the shared buffer | at most 350 ps SS, 210 ps FF (plan, re-derived) | 329.1 to 329.8 ps SS, 203.6 to 206.8 ps FF (release 1.0: up to 214.0 ps FF) | T18, `make check-clock` | met |
| flat timing across the hierarchy | met at SS and FF | setup +23.0 ps SS, hold +13.4 ps FF (boundary hold +31.6 ps FF) | R8 with T18, `make flat-timing` | met |
| scan shift through every chain | no wrong bit | lane 4 chains, 5,027 flops; top 20 chains, 22,861 flops | release 1.1, `tests/scan/run.sh` | met |
| four-state reset | outputs known after reset | pass, both domains alone and together | release 1.1, `make fourstate` | met |
| timing models against flat timing | within 5 ps | within 0.7 ps at both levels and every corner, with the early models | release 1.1, `make check-model` | met |

## What is closed and what is open

Closed in this round: the lanes' clock insertion at FF below the buffer that
each lane shares with the top registers facing it. Release 1.0 had lanes 2
and 3 at 214.0 and 212.6 ps against the plan's 210 ps, and trial T16, with
the lanes' feeds chosen among LVT sizes, lane 2 at 210.1 ps. The steps
between those sizes were too coarse to use the 20 ps by which a lane may
stand early at SS; the ECO stage now offers each lane's clock buffer and
delay buffer in SLVT as well, and release 1.1 has every lane at 203.6 to
206.8 ps, 11 to 14 ps early at SS. Earlier in the closure: the top's
register skew, the clock pin's place, the chain ports, the top's clock-pin
slew, its power and IR, the ECO stage and the timing models
(`runs/closure-clock-pins.rst`, `runs/closure-taps-models.rst`).

Open: the lane's mutant score rests on an equivalence proof that sign-off
runs under a fixed CPU limit (Known weaknesses); the row stays in
`signoff/pending` with a reason starting `tool:`, tried again with sign-off
1.6d in this round, unchanged. No target of the specification or the plan
is missed in release 1.1.

## Hand-off views

    make views       # GDS, LEF, late and early Liberty at SS, TT and FF,
                     # netlist, SPEF for each corner and SDC for each mode,
                     # for both levels, under build/cve_lane/views and
                     # build/cve_top/views

`doc/integration.rst` lists the views, the pin order with each pin's layer
and place, clocks and their insertion delay, resets, port budgets, the power
feed and the scan chains. `doc/rebank.rst` records the move from the
withdrawn 256x128 macro to 256x64 macros.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification with floorplan and clocking), the interface, integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the two SRAM macros and of the clock-gate cell |
| `model/` | Python reference model and the dynamic-Huffman page generator |
| `tests/` | model tests, generated vectors (`tests/cases`), the match-latency test, the four-state reset check, the scan shift test, the lane decoder's reset order (`tests/reset_order`) |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, settings and pin orders |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the run table and the records of runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD with OpenSTA, Verilator 5, Icarus Verilog 13,
KLayout, Python 3.11 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Use

    make ci          # the test command: model tests, match latency, the lane
                     # decoder's reset order, four-state reset check,
                     # sign-off function checks at both levels,
                     # lane flow to global placement with its checks and the
                     # early sign-off runs
    make place-lane  # lane from RTL to placement; place-top likewise
    make gds         # both levels to GDS, the lane first
    make views       # the hand-off views of both levels
    make signoff     # every level to GDS and views, then signoff run at each
                     # level and the project's own checks

`build/` holds every generated file and may be a link to a cache folder. CI
takes about 15 to 25 minutes, most of it in the mutant runs of the two
levels. `make signoff` took 1 h 52 min on eight threads for release 1.1.

## Known weaknesses

- The first estimate of the block's size (104,000 cells) was 30% low. The
  plan's size is corrected to the measured one (`doc/plan.rst`, Planned size,
  corrected); most of the difference is the lane decoder's registers and one
  hold delay cell on each stitched scan input.
- The lane's mutant score sits exactly at the bar, 26 of 30 drawn mutants
  and 19 of 20 in control logic. Its five survivors (1, 8, 10, 16 and 108)
  change nothing that reaches the lane's ports under any inputs, because each
  mutated value is read only in cycles or bits where it equals the real one,
  so no test can catch them (run record Lane mutant survivors). Mutant 23,
  the lost reset of `u_decoder.no_distance`, counts only when sign-off's own
  equivalence proof ends within a fixed 16 s of CPU, which the
  configuration's patience does not raise (seen at 12 and at 30, where the
  tool's help says patience multiplies every time-out). The proof took 4 to
  9 s in releases 1.0 and 1.1 and ran out once in a local CI run, so the row
  `cve_lane:mutants:all` in `signoff/pending` starts with `tool:`. The own
  check `make reset-order` stands in: over the latency test's pages it sees
  every read of the register come after a tree swap has written it (4,112
  reads), a simulation and not a proof.
- The timing models that `write_timing_model` writes keep one arc a pin, from
  the latest path, so each corner also has an early model
  (`flow/early_model.tcl`) for a chip's min analysis. The top's own flow and
  sign-off read the lanes through their late models only, which leaves the
  hold of the top's registers capturing the lanes' outputs up to 11.7 ps
  optimistic at FF there (T13's lane views); the flat timing check is the one
  that counts across the boundary.
- The four-state check sees the lanes only through the top's ports.
- Hold repair places one delay cell on nearly every stitched scan input
  (4,160 `HB4xp67` a lane, about 2,200 in the top's own logic) and on each
  staging SRAM input. Whether scan shift needs the ones on the stitches is an
  open question: no run has measured the stitch slack without the flow's
  20 ps hold margin, which the tree stage, the top's shift-mode stage and
  global routing each apply on top of the 8 ps uncertainty, and the scan
  flop's SI hold constraint is negative for a rising SI at FF
  (`runs/closure-clock-pins.rst`). A later change addresses it; release 1.2
  does not.
