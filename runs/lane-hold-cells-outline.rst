Lane outline and hold cells (R4)
================================

R3 signed off, but at 59.56% utilization against the specification's 56% with
a tolerance of 2 points. The core had been sized for 2% of cell growth from
the scan netlist, and the routed lane had grown by 14%: 3,979 um² of scan
netlist cells became 4,542 um², most of it in 6,535 BUFx2 hold buffers on the
stitched scan inputs at FF.

.. code-block:: text

   R3 7_cts.log   [INFO RSZ-0032] Inserted 6535 hold buffers.
   R3 final       cells 32588 cell_area_um2 4541.8 core_area_um2 13553.9 utilization_pct 59.56

Two changes went into R4, both from that diagnosis:

- The core is sized from the scan netlist's cell area grown by 11%, the
  growth that R3 measured less the hold cells' expected saving. The lane's
  core went from 94.7 x 143.1 um to 96.93 x 146.34 um at the same aspect.
- Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
  platform bars with every other xp size. The flow frees them for the hold
  repair only and bars them again afterwards, so setup repair never picks
  them.

Each scan input then took one HB4xp67 where it had taken one or two BUFx2, and
the hold buffers took about the same area in 2,400 fewer cells.

.. code-block:: text

   R4 7_cts.log   [INFO RSZ-0032] Inserted 4119 hold buffers.
   R4 final.v     4160 HB4xp67_ASAP7_75t_L
   R4 final       cells 30182 cell_area_um2 4487.3 core_area_um2 14184.7 utilization_pct 56.53

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - core
     - 13,554 um²
     - 14,185 um²
   * - cells, routed
     - 32,588
     - 30,182
   * - hold buffers
     - 6,535 BUFx2
     - 4,160 HB4xp67
   * - utilization
     - 59.56%
     - 56.53%
   * - setup at SS (sign-off)
     - +55.7 ps
     - +72.2 ps
   * - hold at FF (sign-off)
     - +7.2 ps
     - +8.0 ps
   * - power (sign-off, TT)
     - 47.85 mW
     - 47.73 mW

The whole sign-off run of R4 (``build/signoff/cve_lane``) passed every check
but two. Its record check compared the new core, die and wire length with the
figures recorded from R3, which are updated from this run. Its gate
simulation failed in every run on an assertion that the top's RTL had just
gained (the order queue's count of pages waiting for a report): the lane's
gate simulation runs the top's RTL around the lane's netlist, and it starts
every register from ones or from a random seed. The assertion looked at that
state in the first clock edge, before the reset synchronizer had taken the
pin's reset. The assertion was removed, and the one that checks R13 is now
judged only when the reset pin and its synchronizer are both released.

The second whole run on R4 (``build/signoff/cve_lane``), made on a quiet
machine, gave SIGNOFF PASS cve_lane: 28 passed, with mutants at 26 of 30 and
19 of 20. A run made while the top's flow was using eight cores had given 25
of 30: mutant 23 (the reset of ``u_decoder.no_distance`` lost), which the
quiet runs prove equivalent, stayed undecided within sign-off's minute and
counted as a survivor. The five survivors were read against the RTL, and none
can be made visible at the lane's ports, so no test can catch them:

- 108 (``distance_over`` stuck at 0 in the tree checks' next-state select):
  the over-subscribed distance tree still raises its error (8'h25) through
  ``emit``, and the move to IDLE on ``finish`` overrides the select, so the
  mutated select never reaches a register. The errors run sends that page.
- 8 (copy A's window gate held open): the window is used only under a
  compare mask, and the copy was then read three cycles earlier with no write
  beside it, so the real gate loads the same data in that cycle anyway.
- 10 (the distance store's gate not opened in reset): its only reader, the
  distance sorter, starts only after all 30 entries of a block have been
  shifted in.
- 16 (the reset value of one standby limit): the literal sorter writes every
  length's standby limit in every block before any swap can use one.
- 1 (bit 15 of a distance table entry forced to 1): the decoder reads only
  bits 4:0 of a distance entry.

With the mutant switch of sign-off's bench, mutants 8 and 10 were also run
on the mixed run with seeds 3 to 5, and 1, 8, 10 and 16 on the core_reset
run: every run passed. Mutant 0 failed on mixed seed 2 as sign-off records,
which shows that the switch works.
