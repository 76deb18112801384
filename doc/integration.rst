Integration notes
=================

These notes are for the chip team that places ``cve_top`` in the compression
offload chip. The behaviour at the ports is specified in *Ledbury-CVE
interface*, and the way the block is built in *Ledbury-CVE plan*.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into ``build/cve_lane/views/`` and ``build/cve_top/views/``, and ``make
signoff`` builds them as well. Nothing there is committed, since each file is
a build result. The lane's abstract, timing models and insertion delay are
also inputs of the top's own flow.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/<level>/views/``
     - source
   * - layout
     - ``<level>.gds``
     - copy of ``build/<level>/final.gds``; the top's has the lanes' layout
       merged in
   * - abstract
     - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session,
       checked by ``flow/abstract.tcl``
   * - timing models, late
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - ``write_timing_model``, one OpenROAD session for each corner
   * - timing models, early
     - ``<level>_ss_early.lib``, ``<level>_tt_early.lib``,
       ``<level>_ff_early.lib``
     - the late model with each clock-to-output table moved to the earliest
       path (``flow/early_model.tcl``), in the same session
   * - netlist
     - ``<level>.v``
     - copy of ``build/<level>/final.v``
   * - parasitics
     - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - the flow's extraction of the routed design
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``write_sdc`` after reading ``constraints/<level>.<mode>.sdc``
   * - clock insertion
     - ``<level>_ss.insertion`` and the other corners
     - mean clock arrival at the registers, in ps

Each corner's session reads only that corner's cell libraries (at the top,
also the lane's model of that corner) and that corner's parasitics. ASAP7 has
one extraction rule set, so the three SPEF files hold the same extraction
under each corner's name. The SDC is read without its outside drivers,
because ``write_timing_model`` would count the clock port's driving cell into
every arc. The models carry no derate, since
``write_timing_model`` sets the SDC's derates aside, so the chip's own OCV
applies to them. The block's clock tree is in each model as the clock pin's
clock tree path, so the chip must time the model with propagated clocks: with
an ideal clock the timer takes the tree out of every arc.

Each corner has two models of one cell. The late model is
``write_timing_model``'s, which gives each output one clock-to-output arc from
the latest path to the pin. The early model is the same file with every such
table moved by the earliest minus the latest arrival at its pin for that
clock and edge, both read in the session that wrote the model and, as
``write_timing_model`` reads the design, without derates. Its input setup
and hold checks are the late model's. The chip reads the late model for max
and the early model for min analysis (in OpenSTA, ``read_liberty -max`` and
``read_liberty -min``); timed through the late model alone, hold on the
block's outputs is optimistic by up to 172.8 ps at SS on the top (run T20,
release 1.2).

Every timing model rests on the typical-only views of the SRAM macros, so
every figure through a macro is an estimate. The 10% derate that the flow puts
on the macros is set aside with the other derates.

The constraints files are the committed SDC read on the routed design at SS
with its parasitics and written out resolved. Each port budget then names the
register at the mean clock arrival as its reference pin, so the files need no
script from outside the hand-off. They name the final netlist's own pins and
hold for that netlist only.

The abstract carries every signal pin on the edge and layer that the pin file
gives, ``VDD`` and ``VSS`` as pins on the level's top supply layer (M6 for
the lane, M9 for the top), and obstructions over the core on every layer up
to the highest signal layer (M6 for the lane, M7 for the top). Above that,
every strap of the top's M8 and M9 grid lies under an obstruction or is part
of a supply pin. ``write_abstract_lef -bloat_occupied_layers`` gives all of
this as it stands, so the abstract is not edited. Its obstructions cover each
occupied layer whole: the top's cover the die on M1 to M9, and the chip can't
route over the block on M8 and M9 between the grid's straps either. The
session that writes the abstract checks it against the database and the pin
file, and fails where a pin is missing, off its edge or layer, out of order or
more than 1 um from the place that the pin file ties it to, where a supply
pin is missing, or where a layer or a strap is left open.

Timing model check
~~~~~~~~~~~~~~~~~~

``make check-model`` compares each level's timing models of each corner
with the routed level timed flat at that corner (``checks/model_check.tcl``).
The flat side reads the level's netlist and SPEF from the views (at the top,
with the lanes as their own late models of that corner) and the functional
SDC as the models are written: no outside driver, no derate and no clock
uncertainty, since the models carry neither. The model side instances the
late model for max and the early model for min analysis in a wrapper with the
same ports, propagated clocks and the same output loads. For every port the
check takes these figures, in ps from the clock's edge at its port:

.. list-table::
   :header-rows: 1

   * - port
     - figure
   * - input
     - latest arrival that meets setup at its first registers, and earliest
       that meets hold
   * - output
     - latest and earliest arrival from its last registers

A figure that differs by more than 5 ps fails, and so does a figure that one
side has and the other has not, a missing file or a line that can't be read.
The top's two asynchronous reset inputs, whose paths end on a path delay
without clock latency, and the ports that carry no clocked path in the
functional mode (at the top ``scan_en``, ``test_mode`` and the result word's
reserved bits, 28 ports; in the lane ``scan_en`` and ``test_mode``) are
listed but not timed. The tolerance is below the 8 ps hold uncertainty, so a
model that passes moves no figure by more than the margin that the
uncertainty already keeps. The faults that the check is there for are larger,
and it was seen to fail on each of them. At SS, a top model written with the
outside drivers in the SDC put 738 of the 740 figures over (up to 58 ps on
the core ports and 50 to 60 ps on the ring ports), and with the FF model read
as the SS one 706 were over, by up to 299 ps. With the late model alone (run
T11), the outputs' earliest arrival was up to 199.7 ps (SS), 148.1 ps (TT)
and 119.0 ps (FF) late on 79, 79 and 76 ports. An early model whose shifts
were read with the SDC's derates in place (views of run T13) put every
output's earliest arrival early instead, by up to 78.0 ps at SS and 48.6 ps
at FF on ``res_data[10]``; read without them, as now, every figure agreed.

Results of the check in release 1.2 (runs R10 and T20, ``make
check-model`` in ``make signoff``), each figure the worst difference, model
minus flat, with the number of ports:

.. list-table::
   :header-rows: 1

   * - level, corner
     - input setup
     - input hold
     - output latest
     - output earliest
   * - top, SS
     - +0.0 ps (275)
     - +0.0 ps (275)
     - -0.6 ps (95)
     - -0.5 ps (95)
   * - top, TT
     - +0.0 ps
     - +0.0 ps
     - -0.5 ps
     - -0.6 ps
   * - top, FF
     - +0.0 ps
     - +0.0 ps
     - -0.5 ps
     - -0.6 ps
   * - lane, SS
     - +0.0 ps (271)
     - +0.0 ps (271)
     - -0.4 ps (27)
     - -0.4 ps (27)
   * - lane, TT
     - +0.0 ps
     - +0.0 ps
     - -0.4 ps
     - -0.4 ps
   * - lane, FF
     - +0.0 ps
     - +0.0 ps
     - -0.4 ps
     - -0.5 ps

The early models moved the outputs' tables by up to 172.8, 129.2 and
104.9 ps (top, SS, TT and FF) and 21.0, 15.0 and 11.3 ps (lane).

The top's own flow and sign-off time the lanes through their late models
only, so they read the hold of the top's registers that capture the lanes'
outputs up to 11.3 ps optimistic at FF (the lane's largest early shift at FF,
run R10). The flat timing across the hierarchy is the check that
counts there.

Pins
----

Pin order and edges are set by the committed pin files ``flow/pins/cve_top.pins``
and ``flow/pins/cve_lane.pins``. The streams enter on the south edge and the
results leave on the north edge. The clock enters at the middle of the south
edge, under the root of the top's clock tree, with the top's chain 1 beside
it. Each lane's chain ports sit on the edge next to that lane: lane 0's on the
west edge, lane 1's and lane 2's on the south edge under the lane's own chain
pins, and lane 3's on the east edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - budget outside the block
   * - south
     - ``src_*``, ``cmp_*``
     - 470 ps each way; the compressors abut
   * - south
     - ``clk``, chains 1 and 8 to 15
     - chains: scan at 100 MHz
   * - north
     - ``res_*``
     - 590 ps each way
   * - west
     - ``ring_*``
     - 4 ns each way, ``ring_clk`` domain
   * - west
     - chains 3, 0 and 4 to 7
     - scan at 100 MHz, chain 3 in the ``ring_clk`` domain
   * - east
     - ``rst_n``, ``test_mode``, ``scan_en``, chains 2 and 16 to 19
     - scan at 100 MHz

Chain *n* is ``scan_in[n]`` and ``scan_out[n]``. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load (10 fF on
``ring_out_*``).

.. pin-table start

These tables are written by ``flow/pin_table.py`` from ``build/cve_top/final.odb``
(``make pin-table``). The die of ``cve_top`` is 436.48 x 211.68 um
and has 402 signal pins. Positions are pin centres along the edge, from
the die's south-west corner. A bus row lists its bits in their order along
the edge.

.. list-table:: South edge, west to east (241 pins)
   :header-rows: 1

   * - pins
     - bits
     - direction
     - layer
     - position (um)
   * - ``src_tvalid``
     - 1
     - in
     - M5
     - 5.964
   * - ``src_tready``
     - 1
     - out
     - M5
     - 7.740
   * - ``src_tlast``
     - 1
     - in
     - M5
     - 9.516
   * - ``src_tuser[0:15]``
     - 16
     - in
     - M5
     - 11.292 to 37.788
   * - ``src_tdata[0:53]``
     - 54
     - in
     - M5
     - 39.564 to 133.308
   * - ``scan_in[8:11]``
     - 4
     - in
     - M5
     - 133.980 to 134.652
   * - ``src_tdata[54:86]``
     - 33
     - in
     - M5
     - 135.084 to 191.724
   * - ``scan_out[8:11]``
     - 4
     - out
     - M5
     - 192.636 to 193.260
   * - ``src_tdata[87:99]``
     - 13
     - in
     - M5
     - 193.452 to 214.716
   * - ``scan_in[1]``
     - 1
     - in
     - M5
     - 216.012
   * - ``src_tdata[100:101]``
     - 2
     - in
     - M5
     - 216.492 to 218.124
   * - ``clk``
     - 1
     - in
     - M5
     - 218.220
   * - ``src_tdata[102]``
     - 1
     - in
     - M5
     - 219.996
   * - ``scan_out[1]``
     - 1
     - out
     - M5
     - 220.524
   * - ``src_tdata[103:115]``
     - 13
     - in
     - M5
     - 221.772 to 242.940
   * - ``scan_in[12:15]``
     - 4
     - in
     - M5
     - 243.036 to 243.708
   * - ``src_tdata[116:127]``
     - 12
     - in
     - M5
     - 244.764 to 264.252
   * - ``cmp_tvalid``
     - 1
     - in
     - M5
     - 265.980
   * - ``cmp_tready``
     - 1
     - out
     - M5
     - 267.756
   * - ``cmp_tlast``
     - 1
     - in
     - M5
     - 269.532
   * - ``cmp_tkeep[0:7]``
     - 8
     - in
     - M5
     - 271.308 to 283.692
   * - ``cmp_tdata[0:9]``
     - 10
     - in
     - M5
     - 285.468 to 301.404
   * - ``scan_out[12:15]``
     - 4
     - out
     - M5
     - 301.692 to 302.316
   * - ``cmp_tdata[10:63]``
     - 54
     - in
     - M5
     - 303.132 to 396.924

.. list-table:: North edge, west to east (66 pins)
   :header-rows: 1

   * - pins
     - bits
     - direction
     - layer
     - position (um)
   * - ``res_valid``
     - 1
     - out
     - M5
     - 169.020
   * - ``res_ready``
     - 1
     - in
     - M5
     - 170.508
   * - ``res_data[0:63]``
     - 64
     - out
     - M5
     - 172.044 to 267.468

.. list-table:: West edge, south to north (82 pins)
   :header-rows: 1

   * - pins
     - bits
     - direction
     - layer
     - position (um)
   * - ``ring_clk``
     - 1
     - in
     - M4
     - 3.372
   * - ``ring_rst_n``
     - 1
     - in
     - M4
     - 3.900
   * - ``ring_in_valid``
     - 1
     - in
     - M4
     - 4.428
   * - ``ring_in_first``
     - 1
     - in
     - M4
     - 4.956
   * - ``ring_in_data[0:31]``
     - 32
     - in
     - M4
     - 5.484 to 22.140
   * - ``ring_out_valid``
     - 1
     - out
     - M4
     - 22.716
   * - ``ring_out_first``
     - 1
     - out
     - M4
     - 23.244
   * - ``ring_out_data[0:31]``
     - 32
     - out
     - M4
     - 23.772 to 40.428
   * - ``scan_in[3]``
     - 1
     - in
     - M4
     - 40.956
   * - ``scan_out[3]``
     - 1
     - out
     - M4
     - 41.484
   * - ``scan_in[0]``
     - 1
     - in
     - M4
     - 42.012
   * - ``scan_out[0]``
     - 1
     - out
     - M4
     - 42.588
   * - ``scan_in[4:7]``
     - 4
     - in
     - M4
     - 43.116 to 44.700
   * - ``scan_out[4:7]``
     - 4
     - out
     - M4
     - 45.276 to 46.860

.. list-table:: East edge, south to north (13 pins)
   :header-rows: 1

   * - pins
     - bits
     - direction
     - layer
     - position (um)
   * - ``rst_n``
     - 1
     - in
     - M4
     - 4.764
   * - ``test_mode``
     - 1
     - in
     - M4
     - 8.172
   * - ``scan_en``
     - 1
     - in
     - M4
     - 11.532
   * - ``scan_in[2]``
     - 1
     - in
     - M4
     - 14.940
   * - ``scan_out[2]``
     - 1
     - out
     - M4
     - 18.348
   * - ``scan_in[16:19]``
     - 4
     - in
     - M4
     - 21.708 to 31.884
   * - ``scan_out[16:19]``
     - 4
     - out
     - M4
     - 35.292 to 45.468

.. pin-table end

Clocks and resets
-----------------

- ``clk`` is 850 MHz and ``ring_clk`` 100 MHz, asynchronous to each other.
  The block has no generated clock.
- Each reset is synchronized inside the block. Hold it low for at least four
  edges of its clock.
- Reset the compressors that feed the two streams together with ``rst_n``: a
  core reset drops every page in flight, and each stream must start again with
  a new page.
- A ring reset alone restores ``CONTROL`` and never disturbs pages.
- In ``test_mode`` the reset synchronizers are bypassed, so the reset pins
  reach the registers directly.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - pages and results
     - configuration and counters
     - ports while it is asserted
   * - ``rst_n`` alone
     - every page in flight is dropped; results not yet sent are lost
     - ``CONTROL`` is kept; the counters clear, and their mirrors in the
       ring domain clear through a synchronizer of their own
     - ``src_tready``, ``cmp_tready`` and ``res_valid`` low, and both
       ``tready`` stay low until the first configuration copy after the
       release has landed
   * - ``ring_rst_n`` alone
     - untouched
     - ``CONTROL`` returns to its reset value (engine and all lanes enabled);
       the counters and mirrors keep their counts
     - ring words are dropped, and after the release the node drops words up
       to the next first-flagged word

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip's tree balances against the delay from the ``clk`` pin to the
block's registers. These are the mean arrivals that the views write, without
an outside driver on the pin, from the extracted top of run T20 and lane of
run R10 (release 1.2). They rest on the typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - ``cve_top`` registers
     - ``cve_lane`` registers, from the lane's own pin
   * - SS
     - 338.5 ps
     - 188.4 ps
   * - TT
     - 253.2 ps
     - 144.2 ps
   * - FF
     - 205.1 ps
     - 119.3 ps

Every register of the block, lanes included, is clocked within the top's
skew of the top figure; the lanes are matched to the top registers facing
them within 20 ps. ``make views`` writes these figures again as
``build/LEVEL/views/LEVEL_CORNER.insertion``.

Register ring
-------------

The node answers to ``NODE_ID``, a parameter of ``cve_top`` (default
``8'h20``). A netlist is built for one node number; set the parameter before
synthesis if the ring needs another. ``CONTROL`` comes out of reset with the
engine and all four lanes enabled, so the block verifies pages without any
ring access, as long as ``ring_clk`` runs.

Power
-----

The top's supply pins are its M9 straps. Its M7 straps land on the lanes' M6
straps, which are the lanes' supply pins. The block has one supply and one
ground net (``VDD``, ``VSS``).

The static IR-drop limit of 3% for each rail is shared between the levels:
0.5% for the lane grid and 2.5% for the top grid. The top's figure assumes the
chip's bumps for each rail on a 40 um grid over the block, VSS offset by half a
pitch in both directions, each with a 16 um pad feeding the M9 straps under it.
A different bump grid needs the top's IR run again. The top's mesh puts five
1.6 um M8 and M9 straps, 4 um apart, under each bump, and sign-off feeds each
rail at fifteen points on them under every pad.

.. list-table::
   :header-rows: 1

   * - figure at TT
     - lane (run R10, release 1.2)
     - top (run T20, release 1.2)
   * - power
     - 47.9 mW
     - 255.5 mW, each lane at its own 47.9 mW and each staging bank at 5 mW
   * - worst static drop, VDD
     - 0.319%
     - 1.86%, at ``u_lane1``
   * - worst static drop, VSS
     - 0.351%
     - 2.11%, at ``u_staging0.u_even_bank.u_macro``

These are estimates: the SRAMs' power is the specification's figure, and the
activity comes from the testbench's workload run without cell delays.

Test
----

The block has 20 scan chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` are the
top's own (chain 3 holds the ``ring_clk`` registers), and chains 4 to 19 are the
four lanes' chains in lane order. Shift runs both clocks at 100 MHz with
``scan_en`` and ``test_mode`` high. Chains are built from ASAP7 scan flops,
which have only an inverted output, so each chain inverts the shifted data once
for every flop.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports
   * - 0, 1, 2 (the top's west, middle and east thirds)
     - ``clk``
     - 815, 815, 814
     - west edge, middle of the south edge, east edge
   * - 3 (the top's ring domain)
     - ``ring_clk``
     - 309
     - west edge
   * - 4 to 7, 8 to 11, 12 to 15, 16 to 19 (lanes 0 to 3)
     - ``clk``
     - 1,276 in every lane
     - next to the lane: west edge, south edge under lanes 1 and 2, east edge

The chain lengths are those of runs T20 and R10 (release 1.2), as the
stitching logs give them; the scan shift test passed through every chain of
both levels in that release run. In functional mode the chain inputs keep half the
period outside (588 ps) and the outputs a quarter (294 ps), so that no port
is left without a budget.

What is not signed off
----------------------

Release 1.2 (commit ``0144b6d``, runs R10 and T20, ``MATCH_BYTES`` at 8)
gives ``SIGNOFF PASS`` at both levels in the release run itself, and
``signoff run --release`` passes at both levels. Every one of the project's
own checks passes in that run, the clock check included: each lane stands
191.9 to 196.7 ps at FF below the buffer that it shares with the top
registers facing it (the plan's limit is 210 ps), and the flat timing
across the hierarchy passes with setup +29.5 ps at SS and hold +36.4 ps
across the boundary at FF.

The lane's mutant score is close to its bar of 85%: 27 of 30 when sign-off's
equivalence proof of mutant 23 ends within its fixed CPU limit, and 26 of 30
when it does not; 19 of 20 in control logic. The project's own reset-order
test shows, over its pages, why mutant 23's lost reset reaches no port.

Every timing, power and IR figure rests on the typical-only views of the
SRAM macros and is an estimate.
