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

**The design is not signed off.** The lane (`cve_lane`) has a SIGNOFF PASS
from a whole `signoff run` on run R4. The top (`cve_top`), rebuilt on R4's
lane views with a clock tree of its own (run T9), passes every check of a
whole run but two: two clock pins are over the slew limit, and the power and
IR checks cannot run with the locked top limits. Every open item is listed in
`signoff/pending` with its figure and cause, and the main ones are in the
table below.

The RTL is frozen at commit `6794afe`. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed at 99.09 x 148.50 um
for the lane and 436.48 x 211.68 um for the top (`doc/plan.rst`, Area and
outline).

## Targets and measured results

Figures through the SRAMs rest on their typical-only timing views with a 10%
derate, so every slack, power and IR figure is an estimate. Run names are those
of the run table in `runs/`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| all-literal page, lane cycles, four lanes busy | under 5,000 | 4,531 (`FIGURE page_cycles`) | bench `test=workload`, RTL | met |
| match latency, distance to first compare | at most 6 cycles | 5 cycles on every match of the zeros and mixed sets | `make latency`, RTL | met |
| lane cells, `MATCH_BYTES` set to 4 | about 22,000 | 27,180 synthesized, 30,182 routed | R4 | off plan by 24% at synthesis |
| top's own cells | about 16,000 | 9,096 synthesized, 14,588 routed | T9 | under plan |
| block cells | about 104,000 | 135,316 routed (four lanes and the top) | R4, T9 | off plan by 30% |
| lane timing at SS and FF | met at 1,176 ps | setup +72.2 ps SS, hold +8.0 ps FF | R4 sign-off | met |
| top timing at SS and FF | met at 1,176 ps | setup +19.6 ps SS, hold +5.4 ps FF | T9 sign-off | met |
| lane utilization | 56% | 56.53% | R4 | met |
| channels between lanes | at most 10 um | 9.97 um | T9 | met |
| outline | about 2:1 | 436.48 x 211.68 um, 2.062:1 (band 1.9 to 2.1) | T9 | met |
| SLVT share | at most 28% of cells | 0% lane, 0.63% top, 0.07% block | R4, T9 | met |
| layers | lanes M1-M6, top M7, M8-M9 power | as specified | R4, T9 | met |
| IR drop per rail | 0.5% lane, 2.5% top | lane 0.232% on each rail; top can't run | R4 | lane met, top open |
| clock-pin slew at TT | at most 60 ps | lane 45.5 ps; top 88.6 ps on 2 of 2,759 pins | R4, T9 | lane met, top open |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | R4 | met |
| top sign-off | SIGNOFF PASS | every check passes but clocks (two pins' slew); power and ir can't run | T9 | open |
| lanes clocked against the top registers facing them | within 20 ps (plan) | -7.8 to +16.5 ps at SS and FF | T9, `make check-clock` | met |
| top clock insertion and skew | at most 350 ps and 58.8 ps at SS (plan) | 541 ps and 92 ps at SS | T9, `make check-clock` | open |
| flat timing across the hierarchy | met at SS and FF | setup -15.5 ps SS on a chain input into lane 0, +195.9 ps FF; hold +22.3 ps SS, +11.4 ps FF | T9, `make flat-timing` | open |
| scan shift through every chain | no wrong bit | lane 4 chains, 5,027 flops; top 20 chains, 22,861 flops | R4, T9, `tests/scan/run.sh` | met |

The top's power and IR checks cannot run: the locked top limits give a power
for `fakeram7_128x64`, which sits only inside the lanes and is no macro of the
top's layout. That limit belongs to the lane level alone; it is listed as open.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification with floorplan and clocking), the interface, integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds simulation models of the two SRAM macros and of the clock-gate cell |
| `model/` | Python reference model and the dynamic-Huffman page generator |
| `tests/` | model tests, generated vectors (`tests/cases`), the match-latency test, the four-state reset check, the scan shift test |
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

    make ci          # the test command: model tests, match latency, four-state
                     # reset check, sign-off function checks at both levels,
                     # lane flow to global placement with its checks and the
                     # early sign-off runs
    make place-lane  # lane from RTL to placement; place-top likewise
    make gds         # both levels to GDS, the lane first
    make signoff     # every level to GDS, then signoff run at each level
                     # and the project's own checks

`build/` holds every generated file and may be a link to a cache folder. CI
takes about 25 minutes, most of it in the mutant runs of the two levels.

## Known weaknesses

- The lane is about 24% over its planned cells, most of it in the decoder's
  length stores and canonical sorters, and the block is 30% over its planned
  104,000 cells. The lane's 4,160 hold delay cells on its stitched scan inputs
  are part of that.
- The top's registers are clocked about 530 ps after the pin at SS, against
  the plan's own limit of 350 ps: the farthest lane's pin is about 380 um of
  tree from the clock pin on the east edge, and the lane's own tree adds
  220 ps. The derated share of that insertion is what makes the flat timing
  check miss on the chain inputs (see `signoff/pending`).
- The lane's mutant score sits exactly at the bar (26 of 30). Its five
  survivors change nothing an input can reach (an analysis of each is in the
  run record of R4), and one of them counts as caught only when sign-off's
  equivalence proof finishes within its minute, which it did not on a loaded
  machine.
- The four-state check sees the lanes only through the top's ports.
- The Makefile builds the lane's abstract and timing views, and the top's GDS,
  netlist, SPEF and SDC, but not yet the top's own abstract and timing model
  (`doc/integration.rst`).
