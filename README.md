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

**Release 1.0** is one `make signoff` from a clean clone of commit
`986c8ac` (runs R7 and T15, 2 h 0 min on eight threads). The lane
(`cve_lane`) gives SIGNOFF PASS in it, and the top (`cve_top`) gives
SIGNOFF PASS once `signoff run --record` has written its moved figures
(the release run itself failed only the record check); `signoff run
--release` then gave SIGNOFF PASS at both levels (`runs/closure-taps-models.rst`).
**The block is not signed off in full:** of the project's own checks, one item
of the clock check misses the plan's own limit, by 4.0 and 2.6 ps at FF on
two lanes in the release (0.1 ps on one lane with the ECO step committed
since, trial T16), and stays open in `signoff/pending`. Every other own
check passes.

The RTL is frozen at commit `6794afe`. The outline is fixed at 99.09 x
148.50 um for the lane and 436.48 x 211.68 um for the top (`doc/plan.rst`,
Area and outline), and both stand as goals in the locked limits.

## Targets and measured results

Figures through the SRAMs rest on their typical-only timing views with a 10%
derate, so every slack, power and IR figure is an estimate. Run names are those
of the run table in `runs/`; the commit is the one that built the run.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| all-literal page, lane cycles, four lanes busy | under 5,000 | 4,531 (`FIGURE page_cycles`) | release 1.0 sign-off bench (R7), `986c8ac` | met |
| match latency, distance to first compare | at most 6 cycles | 5 cycles on every match, RTL (4,086 matches) and the lane's final netlist (4,054) | release 1.0 (R7), `986c8ac` | met |
| lane cells, `MATCH_BYTES` 4 | about 27,200 synthesized, 30,200 routed (corrected plan) | 27,180 and 30,141 | R7, `986c8ac` | met |
| top's own cells | about 9,100 and 14,600 (corrected plan) | 9,096 and 13,907 | T15, `986c8ac` | met |
| block cells | about 135,000 (corrected plan; 104,000 first estimate) | 134,471 routed | R7, T15 | met |
| lane timing at SS and FF | met at 1,176 ps | setup +68.8 ps SS, hold +12.4 ps FF | R7 sign-off | met |
| top timing at SS and FF | met at 1,176 ps | setup +42.8 ps SS, hold +6.6 ps FF | T15 sign-off | met |
| lane utilization | 56% | 56.49% | R7, `make check-targets` | met |
| outline | about 2:1, fixed at RTL freeze | lane 14,715 um², top 92,395 um² (2.062:1) | R7, T15 sign-off goals | met |
| channels between lanes | at most 10 um | 9.97 um | T15, `make check-targets` | met |
| SLVT share | at most 28% of cells | lane 0%, top 0.19%, block 0.02% | R7, T15, `make check-targets` | met |
| layers | lanes M1-M6, top M7, M8-M9 power | as specified | R7, T15, `make check-targets` | met |
| IR drop per rail | 0.5% lane, 2.5% top | lane 0.232%; top VDD 1.86%, VSS 2.10% at 254.8 mW, each lane at its own 47.7 mW | R7, T15 sign-off | met |
| clock-pin slew at TT | at most 60 ps | lane 45.2 ps, top 33.8 ps | R7, T15 sign-off | met |
| signal slew and capacitance | Liberty limits | pass at both levels; the ECO stage buffered 8 long nets of the top on extracted wires | R7, T15 sign-off | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | R7, `986c8ac` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, after `--record` wrote T15's figures (the release run itself failed only record, which held T11's) | T15, `986c8ac` | met |
| top clock skew | at most 58.8 ps (plan) | 47.6 ps SS, 35.5 ps FF | T15, `make check-clock` | met |
| lanes against the top registers facing them | within 20 ps (plan) | -2.0 to +13.4 ps at SS and FF | T15, `make check-clock` | met |
| clock insertion below the shared buffer | at most 350 ps SS, 210 ps FF (plan, re-derived) | 328.9 to 334.0 ps SS; 206.7 to 214.0 ps FF, lanes 2 and 3 over by 4.0 and 2.6 ps (T15); best 203.4 to 210.1 ps FF, lane 2 over by 0.1 ps (trial T16, the committed ECO stage) | T15, T16, `make check-clock` | open |
| flat timing across the hierarchy | met at SS and FF | setup +34.3 ps SS, hold +13.4 ps FF (boundary hold +39.0 ps FF) | R7 with T15, `make flat-timing` | met |
| scan shift through every chain | no wrong bit | lane 4 chains, 5,027 flops; top 20 chains, 22,861 flops | release 1.0, `tests/scan/run.sh` | met |
| four-state reset | outputs known after reset | pass, both domains alone and together | release 1.0, `make fourstate` | met |
| timing models against flat timing | within 5 ps | within 0.7 ps at both levels and every corner, with the early models | release 1.0, `make check-model` | met |

## What is closed and what is open

Closed in this round: the top's register skew (the ECO stage now matches the
top's taps and lanes again on the routed database's own extraction, where
the estimates of the earlier stages had let the taps drift 44 ps apart), a
tap that took no register and carried 24 delay buffers, the timing models'
early outputs (each corner now has an early model beside the late one, and
the model check passes at both levels), and the top's sign-off record.

Open: the plan's limit on the clock insertion below the buffer that a lane
shares with the top registers facing it, at FF. In release 1.0 lanes 2 and 3
stand 4.0 and 2.6 ps over 210 ps. The lanes' own tree is slower against the
top's at FF than at SS, so a lane held within 20 ps of its facing registers
at SS comes out about 9 ps later at FF. The ECO stage committed after the
release chooses each lane's feed by the size of its clock buffer and of the
delay buffer ahead of it; on release 1.0's routed top (trial T16, ECO and
final stages only) it brought lanes 0, 1 and 3 inside the limit and lane 2
to 210.1 ps, 0.1 ps over. After three attempts the item stays in
`signoff/pending` with that figure and what would close it; the flat timing
check, the proof that the limit stands for, passes with hold +39.0 ps
across the boundary at FF. The run records in `runs/` give the causes and
the attempts. The committed flow differs from release 1.0's only in that
ECO step, which has not yet run in a whole `make signoff`.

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
levels. `make signoff` took 2 h 0 min on eight threads for release 1.0.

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
  tool's help says patience multiplies every time-out). The proof took 6 to
  9 s in release 1.0 and ran out once in a local CI run, so the row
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
- The top's hold repair places one delay cell on nearly every scan input and
  on each staging SRAM input (about 2,700 cells); both are hold that scan
  shift and the macros need (`runs/closure-clock-pins.rst`).
