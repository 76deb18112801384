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

**Release 1.2** is one `make signoff` from a clean clone of commit
`0144b6d` with `build/` empty (runs R10 and T20, 1 h 55 min on eight
threads), with the lane's `MATCH_BYTES` at 8, the match width that the
requirements plan. It gives SIGNOFF PASS at the lane (`cve_lane`, 29
passed) and at the top (`cve_top`, 30 passed, its record check included),
and every one of the project's own checks passes: scan shift through every
chain, four-state reset, match latency and match throughput on the RTL and
on the lane's netlist, the lane decoder's reset order, the floorplan
outline, the targets, the clock trees, flat timing at SS and FF and the
timing models. `signoff run --release` then gave SIGNOFF PASS at both levels
(`runs/closure-release-1-2.rst`). Sign-off has no open row in
`signoff/pending`.

Release 1.1 (`MATCH_BYTES` at 4) stays buildable from commit `a63f294`.

**Release 1.3 is in progress.** It recovers the hold delay cells on the
stitched scan inputs in the released outline and pins, with the RTL and the
locked testbench unchanged. The flow now repairs hold by class
(`runs/hold-by-class.rst`): a stitch whose two flops share a clock leaf net
keeps 9.3 ps or more at FF on extraction with no cell at all, and only the
stitches into a later-clocked leaf get cells. The lane built with the new
flow (R12) has 2,007 hold cells against release 1.2's 4,181, routes at 55.73%
(57.29% in release 1.2), and gives SIGNOFF PASS with hold +5.9 ps at FF.
The top built on that lane (T21) has 2,175 hold cells of its own against
3,310 and gives SIGNOFF PASS with setup +38.4 ps at SS and hold +3.4 ps at
FF in both modes; the block comes to 128,759 routed cells (138,585). Flat
timing took nothing from any stitch. The release run, one `make signoff` from a clean checkout, has
not been made yet, so the figures below stay those of release 1.2.

The RTL was frozen at commit `6794afe`; release 1.2 changes only the lane's
`MATCH_BYTES` default. The outline is fixed at 99.09 x 148.50 um for the
lane and 436.48 x 211.68 um for the top (`doc/plan.rst`, Area and outline),
pinned in the flow's settings, and both stand as goals in the locked limits.

## Release 1.2 against release 1.1

| figure | release 1.1 (R8, T18), 4 bytes | release 1.2 (R10, T20), 8 bytes |
|---|---|---|
| lane cells, synthesized (sign-off) and routed | 27,180 and 30,141 | 28,081 and 31,136 |
| lane cell area, routed, and utilization | 4,437.9 um², 56.49% | 4,546.4 um², 57.29% |
| top's own cells, routed | 13,907 | 14,041 |
| block cells, routed | 134,471 | 138,585 |
| lane setup SS, hold FF | +68.8 ps, +12.4 ps | +84.3 ps, +5.0 ps |
| top setup SS, hold FF (scan shift; functional) | +42.4 ps, +6.6 ps (+13.4 ps) | +30.4 ps, +8.0 ps (+14.7 ps) |
| flat timing: setup SS, hold FF | +23.0 ps, +13.4 ps | +29.5 ps, +5.0 ps |
| power, lane and top | 47.7 mW, 254.8 mW | 47.9 mW, 255.5 mW |
| IR drop, lane; top VDD and VSS | 0.232%; 1.86%, 2.10% | 0.351%; 1.86%, 2.11% |
| clock-pin slew at TT, lane and top | 45.2 ps, 33.8 ps | 36.7 ps, 51.4 ps |
| match throughput, page of zeros (lane cycles) | 1,457 | 949 |
| match throughput, mixed set of 17 pages | 65,072 | 61,385 |
| all-literal page (`page_cycles`) | 4,531 | 4,531 |
| match latency, worst | 5 cycles | 5 cycles |

The throughput figures are the lane's cycles at its ports from `make
throughput` on the RTL. The lane's netlist gives the same cycles at 8 bytes
in the release run, and release 1.1's netlist gave the same at 4 bytes when
the test was written (`tests/throughput/netlist.sh --bytes 4`). The release
1.1 column's sign-off figures are its record (`runs/closure-release-1-1.rst`).

## Targets and measured results

Figures through the SRAMs rest on their typical-only timing views with a 10%
derate, so every slack, power and IR figure is an estimate. Run names are those
of the run table in `runs/`; the commit is the one that built the run.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| all-literal page, lane cycles, four lanes busy | under 5,000 | 4,531 (`FIGURE page_cycles`) | release 1.2 sign-off bench (R10), `0144b6d` | met |
| match latency, distance to first compare | at most 6 cycles | 5 cycles on every match, RTL (4,086 matches) and the lane's final netlist (4,054) | release 1.2 (R10), `0144b6d` | met |
| match check width | 8 bytes a cycle planned, 4 to 16 accepted | 8 bytes; a page of zeros in 949 lane cycles (1,457 at 4 bytes) | release 1.2 (R10), `make throughput` and `throughput-netlist` | met |
| lane cells, `MATCH_BYTES` 8 | about 28,100 synthesized, 31,100 routed (corrected plan) | 28,081 and 31,136 | R10, `0144b6d` | met |
| top's own cells | about 9,100 and 14,000 (corrected plan) | 9,096 and 14,041 | T20, `0144b6d` | met |
| block cells | about 138,600 (corrected plan; 104,000 first estimate) | 138,585 routed | R10, T20 | met |
| lane timing at SS and FF | met at 1,176 ps | setup +84.3 ps SS, hold +5.0 ps FF | R10 sign-off | met |
| top timing at SS and FF | met at 1,176 ps | setup +30.4 ps SS, hold +8.0 ps FF (scan shift; +14.7 ps in the functional mode) | T20 sign-off | met |
| lane utilization | 56% (plan: 56 ± 2 points) | 57.29% | R10, `make check-targets` | met |
| outline | about 2:1, fixed at RTL freeze | lane 14,715 um², top 92,395 um² (2.062:1) | R10, T20 sign-off goals, `make check-floorplan` | met |
| channels between lanes | at most 10 um | 9.97 um | T20, `make check-targets` | met |
| SLVT share | at most 28% of cells | lane 0%, top 0.28%, block 0.03% | R10, T20, `make check-targets` | met |
| layers | lanes M1-M6, top M7, M8-M9 power | as specified | R10, T20, `make check-targets` | met |
| IR drop per rail | 0.5% lane, 2.5% top | lane 0.351%; top VDD 1.86%, VSS 2.11% at 255.5 mW, each lane at its own 47.9 mW | R10, T20 sign-off | met |
| clock-pin slew at TT | at most 60 ps | lane 36.7 ps, top 51.4 ps | R10, T20 sign-off | met |
| signal slew and capacitance | Liberty limits | pass at both levels; the ECO stage buffered 6 slow nets of the top on extracted wires | R10, T20 sign-off | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | R10, `0144b6d` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, record included | T20, `0144b6d` | met |
| top clock skew | at most 58.8 ps (plan) | 50.1 ps SS, 46.4 ps FF | T20, `make check-clock` | met |
| lanes against the top registers facing them | within 20 ps (plan) | -7.0 to +4.1 ps at SS, +2.4 to +7.2 ps at FF | T20, `make check-clock` | met |
| clock insertion below the shared buffer | at most 350 ps SS, 210 ps FF (plan, re-derived) | 305.5 to 310.6 ps SS, 191.9 to 196.7 ps FF | T20, `make check-clock` | met |
| flat timing across the hierarchy | met at SS and FF | setup +29.5 ps SS, hold +5.0 ps FF (boundary hold +36.4 ps FF) | R10 with T20, `make flat-timing` | met |
| scan shift through every chain | no wrong bit | lane 4 chains, 5,104 flops; top 20 chains, 23,169 flops | release 1.2, `tests/scan/run.sh` | met |
| four-state reset | outputs known after reset | pass, both domains alone and together | release 1.2, `make fourstate` | met |
| timing models against flat timing | within 5 ps | within 0.6 ps at both levels and every corner, with the early models | release 1.2, `make check-model` | met |

## What is closed and what is open

Closed in this round: the match width the requirements plan. The lane's
`MATCH_BYTES` default is 8, and the function checks passed at both levels
before any layout run, with 22 new error pages that plant a mismatch inside
a match at each window byte (`runs/lane-mutants.rst`,
`runs/window-byte-probe.rst`). The outline fixed at RTL freeze is pinned in
the flow's settings, and the floorplans and `make check-floorplan` fail on
any other. The lane's throughput is measured by its own test. Design review
rows R23 to R25 (`doc/design_review.rst`) name the test or run for each.

Towards release 1.3: hold is repaired by class with the stitches' own
margin, measured on release 1.2's layouts and a trial lane
(`runs/hold-by-class.rst`); the floorplan's cell growth is set again from
R12 (1.10); the top's control survivors are answered (102 caught by new
framing pages, 98 and 104 unreachable from the top's ports,
`runs/top-mutants.rst`; top mutants 30 of 30 and 18 of 20). Design review
rows R18 to R22 and R26 to R30 name the test or run for each. Still to do:
the release run and the move of the integration notes, the plan's routed
size and the layout pictures to its figures; the restitch and the lower
stitch margins that the measurement allows are not made.

No target of the specification or the plan is missed in release 1.2.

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
| `tests/` | model tests, generated vectors (`tests/cases`), the match-latency and lane throughput tests, the four-state reset check, the scan shift test, the lane decoder's reset order (`tests/reset_order`) |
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

    make ci          # the test command: model tests, match latency, lane
                     # throughput at 4 and 8 bytes, the lane decoder's reset
                     # order, four-state reset check, sign-off function
                     # checks at both levels, lane flow to global placement
                     # with its checks and the early sign-off runs
    make place-lane  # lane from RTL to placement; place-top likewise
    make gds         # both levels to GDS, the lane first
    make views       # the hand-off views of both levels
    make signoff     # every level to GDS and views, then signoff run at each
                     # level and the project's own checks

`build/` holds every generated file and may be a link to a cache folder. CI
takes about 15 to 25 minutes, most of it in the mutant runs of the two
levels. `make signoff` took 1 h 55 min on eight threads for release 1.2.

## Known weaknesses

- The first estimate of the block's size (104,000 cells) was 30% low. The
  plan's size is corrected to the measured one (`doc/plan.rst`, Planned size,
  corrected); most of the difference is the lane decoder's registers and one
  hold delay cell on each stitched scan input.
- The lane's mutant score is close to its bar: 27 of 30 drawn mutants
  (90%, at least 85%) when sign-off's equivalence proof of mutant 23 ends
  within its fixed CPU limit (16 s for pdr, 20 s for dprove), and 26 of 30
  (86.7%) when it does not, as in release 1.2's run; 19 of 20 in control
  logic (95%, at least 70%) either way. Two more survivors fail the check,
  or one when the proof runs out. Four survivors (1, 10, 16 and 108) change
  nothing that reaches the lane's ports under any inputs, because each
  mutated value is read only in cycles or bits where it equals the real
  one, so no test can catch them (run record Lane mutant survivors).
  Mutant 23 is the lost reset of `u_decoder.no_distance`; the own check
  `make reset-order` shows, over the latency test's pages, every read of
  the register come after a tree swap has written it (4,112 reads), a
  simulation and not a proof.
- The timing models that `write_timing_model` writes keep one arc a pin, from
  the latest path, so each corner also has an early model
  (`flow/early_model.tcl`) for a chip's min analysis. The top's own flow and
  sign-off read the lanes through their late models only, which leaves the
  hold of the top's registers capturing the lanes' outputs up to 11.7 ps
  optimistic at FF there (T13's lane views, 11.3 ps with R10's); the flat
  timing check is the one that counts across the boundary.
- The four-state check sees the lanes only through the top's ports.
- The stitches between clock leaf nets keep their delay cells (989 a lane
  in R12, about 100 um²), since the capturing leaf is clocked up to 42 ps
  after the launching one at FF and the crossings miss hold by up to 27 ps
  at FF and 31 ps at SS without them (trial R11). Reordering the chains by
  leaf group could remove most of them, at the price of a longer stitch at
  each of the lane's 472 leaf nets and a new chain order. That restitch was
  not made in this change (`runs/hold-by-class.rst`, Restitching).
