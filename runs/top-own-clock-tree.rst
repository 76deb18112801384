Top clock tree of our own (T6)
==============================

T5's tree came from the builder alone. Its registers spread over 165 ps at SS,
the lanes' registers ran 33 to 82 ps ahead of the top registers facing them
once routed, and hold repair added 10,771 buffers. Before rebuilding we read
the builder's tree on T5's placement, with R4's lane views:

.. code-block:: text

   clk (port) .. 3 repair buffers (BUFx6f)  ..  154 ps at 297,47
   net3287    BUFx12f                          201 ps at 218,84
   delaynet_22..24, clk_regs  4 x BUFx16f      282 ps    (balance against the gates' tree)
   clknet_0 .. clknet_3_*     H-tree levels    409 ps
   net3292/3293  BUFx16f (repair)              449-500 ps, 70 to 100 um wires
   clknet_leaf_*              leaf             463 to 597 ps, 14 to 17 levels deep

Three causes stood out:

- The builder puts the 27 clock gates on a "macro" tree of their own,
  clustered by four over 290 um, and delays the register tree by 80 ps to
  meet it.
- Its H-tree covers only part of the sink region. The registers at the west
  end (the snapshot bank) and in the result strip hang on repair buffers with
  70 to 100 um wires, and are 100 to 130 ps later than the rest.
- Around the lanes it led the tree of the centre channel's registers through
  the next channel, 100 um away.

We therefore build the tree ourselves down to ten taps
(``flow/cts_top.tcl``): a trunk from the east pin to the middle of the south
strip, an H-tree of three levels along the strip with repeaters every 60 um,
whose second level falls under the lanes' clock pins, and a spur up the centre
channel. Every register and gate goes to its nearest tap, and the builder adds
only the trees below the taps, without its blockage detours. Each gate is
then moved to the net of its tap's tree where its registers come nearest the
tap's ungated ones, early taps get delay buffers, and every tap gets the same
delay until the lanes and the top registers facing them agree. Steps that did
not work on the way, all on T5's placement:

- Delay buffers added to every tap but the latest, with a tolerance below
  half a buffer's delay, pushed every tap up one buffer per round until the
  round limit, to 595 ps. The tolerance is now more than half a buffer.
- Delay ahead of each lane's own branch of the top, to meet its lane, moved
  the other branches' registers as well and spread the top over 480 ps.
  Every tap now gets the same delay.
- A delay buffer at a lane's clock pin drove the lane's clock input and moved
  it by 45 ps. Lane delay now goes ahead of the buffer by the pin.
- The resizer's insert_buffer stops at global routing (a floating-point
  exception in the detailed placer), and an incremental route after buffers
  made in the database left the estimator refusing its parasitics
  (EST-0104). The lanes' second matching after global routing now makes its
  buffers in the database and routes the design again after each change.

On T5's placement the tree gave:

.. list-table::
   :header-rows: 1

   * - figure
     - builder (T5 placement)
     - own tree (T5 placement)
   * - register arrival at SS, mean
     - 497 ps
     - 556 ps
   * - register spread at SS
     - 172 ps
     - 134 ps (gated trees still spread inside)
   * - lanes against facing registers
     - +5 to +31 ps SS, -16 to +8 ps FF
     - +2 to +10 ps SS, +9 to +14 ps FF
   * - hold buffers at the tree
     - 10,771 (T5)
     - 3,659

T6 was the first full build with the tree, on the frozen RTL and R4's lane.
Its whole sign-off run without drc (``build/signoff/cve_top``) passed slack
(setup +45.6 ps at SS, hold +10.3 ps at FF), clock port skew, structure,
crossings, equivalence, gate simulation, routing and LVS, and hold repair added
about 350 buffers in all, against 10,771 in T5. It failed on three things:

.. code-block:: text

   FAIL  clocks   slew/func/TT: 467.37 ps (at most 60), u_order_queue.result_valid[3]$_SDFF_PN0_/CLK; 25 of 2759 pins over
   FAIL  sdc      input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 16 more: [0, 0.294] ns ... (max at least 0.588)
   OPEN  electrical  capacitance: 1 pins over; worst _08377_/Y 92.69 fF (at most 92.16)

- The lanes' result registers sit in the side channels next to the lanes'
  north pins, and the nearest tap was the centre spur's, 106 um away round a
  lane. Each side channel now has a spur of its own from the H-tree's first
  level, with two taps, fourteen in all.
- Sign-off asks half the period outside of every input without a budget of
  its own, so the chain inputs keep their 588 ps, as before T6.
- Routing grew one pin 0.6% over its limit after the last repair. The top's
  SDC now gives the flow alone a capacitance limit of 83 fF.

T7 then needed one more change. Where the lanes' second matching on
global-route wires added a buffer, the repair that followed in the same
session stopped with ``[ERROR EST-0104] inconsistent parasitics state``,
whether the buffer was routed incrementally or the design routed again. The
matching is now a stage of its own (``flow/lanes_route.tcl``), which routes
globally, matches, and hands a placed database to the global-route stage.

.. list-table::
   :header-rows: 1

   * - figure
     - T5
     - T6
     - T7
   * - top registers at SS, mean and spread (flow, extracted)
     - 500.6 ps, 165.0 ps
     - 521.7 ps, 130.9 ps
     - 529.3 ps, 86.3 ps
   * - top registers at FF, spread
     - 129.2 ps
     - 134.9 ps
     - 77.9 ps
   * - hold buffers
     - 10,771
     - about 350
     - 3,747
   * - top cells, routed
     - 21,676
     - 13,898
     - 14,019
   * - setup at SS / hold at FF (flow, extracted)
     - +11.9 / -20.7 ps
     - +41.0 / +12.6 ps
     - +4.4 / +9.5 ps

T8 kept the slew repair's buffers through setup repair, held 25 ps of setup
margin, and built smaller clusters with a stronger buffer on each leaf that
an SRAM shares. Its sign-off run without drc passed slack (setup +25.5 ps at
SS, hold +11.1 ps at FF), capacitance, clock port skew, levels, structure,
crossings, equivalence, gate simulation, mutants, routing and LVS. What was
left:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 66 pins over; worst _08367_/Y 0.4056 ns (at most 0.32)
   FAIL  clocks      slew/func/TT: 90.452 ps (at most 60), u_staging1.bank_write$_SDFF_PN0_/CLK; 8 of 2759 pins over

The electrical misses are the source bus's data nets: one INVx3 in the
middle of the strip drives the same bit into all four lanes, 200 to 400 um
away, and the repair had left them unbuffered on its own estimate of their
wires. T9 gives the flow a slew limit of 240 ps against the library's 320.
The clock slew misses did not move with smaller clusters or the SRAM leaves'
buffers, and are left open.

T9, with the flow's slew limit at 240 ps, was run whole through sign-off
(``build/signoff/cve_top``, drc included) and recorded into
``runs/signoff.csv``. Every check passed but clocks, with power and IR unable
to run on the locked limits:

.. code-block:: text

   OPEN  clocks       slew/func/TT: 88.583 ps (at most 60), u_staging3.read_valid$_SDFF_PN0_/CLK; 2 of 2759 pins over
   OPEN  power        power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 14 items passed (the fourteenth was the pending row of T8, now removed)
   PASS  drc          3 of 4 items passed (the pending row, now removed); the deck ran on 194 of 968 windows
   PASS  levels       1 of 1 items passed

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless noted)
     - T8
     - T9
   * - setup at SS / hold at FF
     - +25.5 / +11.1 ps
     - +19.6 / +5.4 ps
   * - source-bus pins over the slew limit at SS
     - 66
     - 0
   * - clock pins over 60 ps at TT
     - 8 (90.5 ps)
     - 2 (88.6 ps)
   * - top registers at SS, mean and spread (project's clock check)
     - 532 ps, 77 ps (flow)
     - 541 ps, 92 ps
   * - lanes against the top registers facing them
     - 
     - -7.8 to +16.5 ps
   * - top cells, routed
     - 13,989
     - 14,588

The project's own checks on T9: the targets pass (outline aspect 2.062:1,
channels 9.97 um, SLVT 0.63% of the top's cells), the scan shift passes on
all 20 chains of the final netlists (22,861 flops), and flat timing passes
hold at SS (+22.3 ps) and FF (+11.4 ps) but misses setup at SS by 15.5 ps on a
chain input into lane 0. The clock check passes the lanes against the top and
misses the plan's own insertion and skew limits (541 ps and 92 ps at SS).
