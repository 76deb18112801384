Page-buffer rebank
==================

The architecture put every 4 KB page buffer in one 256x128 single-port macro
(``fakeram_256x128``): two source copies in each lane, and one compressed
page for each lane at the top. The memory release withdrew that shape. We
rebanked every page buffer onto two ``fakeram_256x64`` macros, one for the
even and one for the odd 8-byte rows, and kept the symbol tables on
``fakeram7_128x64``. The lane now has six macros and the top eight of its own,
32 in the block.

Bank map
--------

A source copy holds the page as 512 rows of 8 bytes, 256 rows in each bank.
Row *r* of the even bank holds page bytes 16\ *r* to 16\ *r* + 7 and row *r*
of the odd bank bytes 16\ *r* + 8 to 16\ *r* + 15, so one 16-byte source beat
writes both banks at row *r*. An unaligned 8-byte window at byte *a* reads the
odd bank at row *a*\ [11:4] and the even bank at that row plus *a*\ [3], both
in one cycle.

.. list-table:: Lane macros (instance names below ``cve_lane``)
   :header-rows: 1

   * - use
     - instance
     - macro
     - place
   * - source copy A, even rows
     - ``u_checker.u_copy_a.u_even.u_macro``
     - ``fakeram_256x64``
     - west column, MY
   * - source copy A, odd rows
     - ``u_checker.u_copy_a.u_odd.u_macro``
     - ``fakeram_256x64``
     - west column, MY
   * - source copy B, even rows
     - ``u_checker.u_copy_b.u_even.u_macro``
     - ``fakeram_256x64``
     - east column, R0
   * - source copy B, odd rows
     - ``u_checker.u_copy_b.u_odd.u_macro``
     - ``fakeram_256x64``
     - east column, R0
   * - literal/length symbol table, four 16-bit entries a word
     - ``u_decoder.u_literal_table.u_sram.u_macro``
     - ``fakeram7_128x64``
     - west column, south end, MY
   * - distance symbol table, four 16-bit entries a word
     - ``u_decoder.u_distance_table.u_sram.u_macro``
     - ``fakeram7_128x64``
     - east column, south end, R0

Copy A is read at the output position and copy B at the back-reference
address. The west column's pins face east and the east column's face west,
towards the decoder and the compare logic between them.

The top stages each lane's compressed page in a pair of banks: the even 8-byte
words of the page in one and the odd words in the other, word 2\ *r* and word
2\ *r* + 1 in row *r*. A lane transfer of 16 bytes is one row read from both
banks.

.. list-table:: Staging macros (instance names below ``cve_top``, *n* = 0 to 3)
   :header-rows: 1

   * - use
     - instance
     - macro
     - place
   * - lane *n*, even words
     - ``u_staging``\ *n*\ ``.u_even_bank.u_macro``
     - ``fakeram_256x64``
     - south strip under lane *n*'s west column, MY
   * - lane *n*, odd words
     - ``u_staging``\ *n*\ ``.u_odd_bank.u_macro``
     - ``fakeram_256x64``
     - south strip under lane *n*'s east column, R0

``flow/macro_count.py`` counts the instances of each macro master in the
final netlists. A netlist's own module counts as a master in the netlists
named after it, so the top's four lanes carry the lane's macros. On R6's lane
netlist and the netlist of T11, the top built on R6's views:

.. code-block:: text

   $ python3 flow/macro_count.py build/cve_lane/final.v build/cve_top/final.v
   cve_lane own: 2 x fakeram7_128x64 (16.72 x 21.60 um), 722.3 um2, 276 signal pins, 6.0 mW
   cve_lane own: 4 x fakeram_256x64 (16.72 x 42.00 um), 2,809.0 um2, 556 signal pins, 20.0 mW
   cve_lane own: 6 macros, 3,531.3 um2, 832 signal pins, 26.0 mW
   cve_top own: 8 x fakeram_256x64 (16.72 x 42.00 um), 5,617.9 um2, 1,112 signal pins, 40.0 mW
   cve_top own: 8 macros, 5,617.9 um2, 1,112 signal pins, 40.0 mW
   cve_top in all: 8 x fakeram7_128x64 (16.72 x 21.60 um), 2,889.2 um2, 1,104 signal pins, 24.0 mW
   cve_top in all: 24 x fakeram_256x64 (16.72 x 42.00 um), 16,853.8 um2, 3,336 signal pins, 120.0 mW
   cve_top in all: 32 macros, 19,743.0 um2, 4,440 signal pins, 144.0 mW
   cve_top: 4 x cve_lane
   withdrawn fakeram_256x128: 16.72 x 84.00 um, 1,404.5 um2, 267 signal pins, no specification power
   macro_count: PASS

.. list-table::
   :header-rows: 1

   * - level
     - ``fakeram_256x64``
     - ``fakeram7_128x64``
     - macros
     - netlist
   * - lane
     - 4
     - 2
     - 6
     - R6
   * - four lanes
     - 16
     - 8
     - 24
     - R6
   * - top's own
     - 8
     -
     - 8
     - T11, the top on R6's views
   * - block
     - 24
     - 8
     - 32
     - both

The script fails on a missing netlist, on a withdrawn master, and on a macro
without a power figure in the locked limits. On the scratch netlist of the
next section it stops with ``macro_count: fakeram_256x128 is withdrawn and must
not be instanced``.

Macro list and check
--------------------

``flow/platform.py`` builds the run-time macro list from the platform's
abstracts and leaves ``fakeram_256x128`` out. The kit has 18 fakeram and
fakeregfile shapes, and ``build/platform/macros.txt`` lists 17. The withdrawn
name goes to ``build/platform/withdrawn.txt``, and the script stops if a view
of it is found among the copied macro views. No abstract or timing view of the
shape reaches any stage of the flow.

``flow/check_macros.py`` runs on every synthesized netlist. It fails a netlist
that names a withdrawn shape anywhere, or that instances a fakeram or
fakeregfile master missing from the run-time list. We saw it fail once on a
copy of the lane's scan netlist, in a scratch folder, in which one bank of
copy A was renamed to the withdrawn shape:

.. code-block:: text

   check_macros: cve_lane_withdrawn.v: 45 cell types, macros fakeram7_128x64 fakeram_256x64
   check_macros: FAIL cve_lane_withdrawn.v: names the withdrawn macro fakeram_256x128
   check_macros: FAIL cve_lane_withdrawn.v: instances fakeram_256x128, which is not in the run-time macro list

The same script passes on the unchanged netlist and on R6's final netlist:

.. code-block:: text

   check_macros: build/cve_lane/final.v: 55 cell types, macros fakeram7_128x64 fakeram_256x64
   check_macros: PASS

Area, pins and power
--------------------

Footprints and signal pins come from the macros' abstracts, and the counts from
the final netlists above. The two 256x64 banks of a page take exactly the
footprint of the 256x128 they replace (two of 16.72 x 42.00 um against one of
16.72 x 84.00 um), so the macro area does not change. The pins grow by the
second bank's address, clock, enable and write pins: 278 for a pair of banks
against 267 for one 256x128, 22 more in each lane and 44 more at the top.

.. list-table::
   :header-rows: 1

   * - figure
     - 256x128 plan
     - rebanked
   * - page-buffer macros, lane
     - 2
     - 4
   * - page-buffer macros, top
     - 4
     - 8
   * - macro area, lane (with both tables)
     - 3,531.3 um²
     - 3,531.3 um²
   * - macro area, top
     - 5,617.9 um²
     - 5,617.9 um²
   * - macro signal pins, lane (with both tables)
     - 810
     - 832
   * - macro signal pins, top
     - 1,068
     - 1,112
   * - macro power, lane (with both tables)
     - 26.0 mW (estimate)
     - 26.0 mW
   * - macro power, top
     - 40.0 mW (estimate)
     - 40.0 mW
   * - macro power, block
     - 144.0 mW (estimate)
     - 144.0 mW

The layout agrees: R6's final report gives ``macro_area_um2 3531.3`` in a lane
core of 14,184.7 um², so the macros take 24.9% of the core. The top's final
report gives ``macro_area_um2 64477.4``, which is the four lane dies
(99.09 x 148.50 um each) and the 5,617.9 um² of the staging banks, 6.2% of the
top's core of 90,999.1 um².

Release 1.0 (commit ``986c8ac``, runs R7 and T15) built both levels again
from a clean clone. R7's final report equals R6's line for line, and T15's
gives the same ``macro_area_um2 64477.4`` and core; the signed-off power of
that release is 47.7 mW a lane and 254.8 mW for the top at TT (estimates,
resting on the specification's macro power). Its latency tests gave the
figures of the table below again: 4,086 matches on the RTL and 4,054 on
R7's lane netlist, each at 5 cycles. Release 1.1 (commit ``a63f294``, runs
R8 and T18) gave the same lane line for line, the same top outline, macro
area and power, and the same latency figures. Release 1.2 (commit
``0144b6d``, runs R10 and T20) sets ``MATCH_BYTES`` to 8. The macros, their
area and the outline are unchanged, the signed-off power is 47.9 mW a lane
and 255.5 mW for the top, and the latency tests give the same figures at 8
bytes: 4,086 matches on the RTL (1,303, 1,565, 741 and 477 in lanes 0 to 3)
and 4,054 on R10's lane netlist of 31,136 cells, each at 5 cycles.

The rebanked power is the specification's 5 mW for each 256x64 and 3 mW for
each 128x64, as the locked limits give them, times the counts. The
specification gives no power for the withdrawn shape, and the kit's typical
views charge every fakeram shape the same energy for each clock edge, so no
figure for it can be read. The 256x128 column takes one 256x128 as drawing
what its two 256x64 halves draw (10 mW), which is an estimate.

Match latency
-------------

A decoded distance must reach its first compare result in at most six cycles
(*Ledbury-CVE plan*, Match latency). The registered bank read is cycle 2 of
that budget in the rebanked lane, and the unaligned window is rotated from the
two bank words in cycle 3.

On the RTL, ``make latency`` probes the checker of each lane inside the top.
The count starts in the cycle in which the decoder presents a match's complete
distance to the checker and ends in the cycle in which the registered compare
result of the match's first window is valid.

A netlist does not keep the checker's signal names, so ``make latency-netlist``
sees the lane's final netlist at its ports only. A lane testbench runs the
netlist and the RTL lane side by side on the same port inputs and compares
``cmp_credit``, ``res_valid``, ``res_code`` and ``res_offset`` of the two in
every cycle. Each zeros and mixed page runs once as it is, which lists its
matches. Each match then gets a run of its own, with the source byte at the
match's first position inverted. That match's first window is then the page's
first error, and the lane reports a data mismatch at that offset two cycles
after the first compare (the checker's result register and the lane's output
register). For the netlist the test measures:

- the end, as the cycle of the netlist's own ``res_valid`` for the planted
  mismatch, less two;
- the start, as the cycle in which the RTL lane's decoder presents the match's
  distance, since the decoder's output has no port. The port compare holds the
  netlist to the RTL lane's credits and results in every cycle, so the
  netlist's decoder consumes and reports in the same cycles.

The test fails above six cycles, on any port difference, when a planted run
does not report the mismatch at the planted offset, or when the RTL lane's
first compare is not two cycles before its result. The netlist's cells are
simulated with Verilator from models that ``tests/latency/cells.py`` writes
from the platform's typical Liberty files, and the SRAMs with the project's
own models.

.. list-table::
   :header-rows: 1

   * - command
     - design
     - matches
     - latency
     - limit
   * - ``make latency``
     - RTL, four lanes in the top
     - 4,086 (the two zeros pages twice)
     - 5 cycles on every match
     - 6
   * - ``make latency-netlist``
     - R6 lane ``final.v`` beside the RTL lane (R10's at 8 bytes the same)
     - 4,054
     - 5 cycles on every match, as the RTL lane on the same runs
     - 6

The RTL run counted 1,303, 1,565, 741 and 477 matches in lanes 0 to 3. The
netlist run, on R6's netlist of 30,141 cells, printed every match's latency
and took 195 s of simulation in four parts, after about 80 s of Verilator
build. The mixed pages 8 and 12
have no match. With a limit of four the netlist run fails, as it must:

.. code-block:: text

   $ tests/latency/netlist.sh --limit 4 --out build/latency/netlist-limit4
   MISS worst latency 5 cycles, above the limit of 4
   FIGURE match_latency_netlist 5
   FIGURE match_count_netlist 4054
   latency-netlist: FAIL build/cve_lane/final.v: 4054 matches, worst 5 cycles, limit 4, 130 s

The make target also fails when the netlist is missing
(``latency-netlist: FAIL missing build/cve_lane/missing.v``).

Not covered
-----------

- The counts, areas and latencies above come from the flow's final netlists
  and reports. Sign-off was not run for these notes.
- The match latency is measured on the lane's netlist only. The top's netlist
  carries no part of the match path.
- The macro power of the withdrawn plan is an estimate, and every power figure
  rests on the specification's figures per macro, not on a simulation.
