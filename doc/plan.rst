Ledbury-CVE plan
================

Ledbury-CVE is the Deflate compress-verify engine of the compression offload
chip. It sits behind the compressor engines, takes every 4 KB source page
together with the dynamic-Huffman page that a compressor made of it, inflates
the compressed page, compares every byte with the source and returns one
result per page in page order. A page that passes is safe to ship; a page that
fails carries the first error found and its byte offset.

The block is closed on ASAP7 at 850 MHz. Its page buffers, planned on a
256x128 single-port macro, are rebanked onto 256x64 macros because the memory
release withdrew the 256x128 shape. The design has four hardened verify lanes
(``cve_lane``, instances ``u_lane0`` to ``u_lane3``) and the top (``cve_top``).

What is seen at the ports and registers is specified in *Ledbury-CVE
interface*. This plan covers how the block is built:
units, memories, clocking, floorplan, power and test, and the budgets that
follow from them.

Data flow
---------

Pages flow north through the block.

- Source beats (128 bits) and compressed beats (64 bits) enter on the south
  edge and are registered next to the pins.
- Dispatch gives each page, in page order, to the lowest-numbered free lane
  that the configuration enables, and an entry in the eight-entry order queue.
- Source beats go straight to the lane over a shared 128-bit bus, registered
  twice across the south strip. The lane stores its page twice.
- Compressed beats are staged at the top in a 4 KB buffer per lane, which the
  lane reads while the stream still writes it.
- The lane inflates the page and checks every byte, then writes its result
  into its page's queue entry.
- The result unit sends the head entry on the north edge once it is complete.

Units
-----

Top
~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - input registers
     - both streams registered next to the south pins
   * - dispatch
     - page order, lane choice, stream steering, framing faults and aborts
   * - staging buffers
     - one per lane, two 256x64 macros holding even and odd words
   * - order queue
     - eight entries of lane, tag, result slot and stream-done flags
   * - result unit
     - sends the head entry, holds the word until ``res_ready``
   * - ring node and counters
     - ring-domain registers, configuration copy, counter snapshot

The staging buffer is cut-through. Reads and writes alternate 128-bit slots
over its two banks, so each side moves 64 bits per cycle on average through
single-port macros. The write side takes a word pair per write slot, and the
read side sends a pair to the lane per read slot while the lane has a credit.

Lane
~~~~

The lane has two halves. The decoder (``cve_lane_decoder``) reads the
compressed transfers, parses each block header, builds the symbol tables and
decodes symbols into a stream of operations: literal, match, end of stream or
error. The checker (``cve_lane_checker``) loads the source page into both
copies, checks every operation against the source in order and reports the
first error.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - compressed buffer
     - four 128-bit transfers, credits back to the top
   * - symbol decoder
     - bit window, fifteen length comparators, priority select, shift
   * - header parser and table builder
     - header fields, code lengths, tree checks, canonical symbol order
   * - literal and match checker
     - source copies A and B, rotate and compare
   * - result unit
     - first error in stream order, code and offset, return to idle

The decoder's one-cycle loop is the window advance: the left-aligned next 15
bits are compared with each code length's limit, a priority select picks the
length, and the window shifts by it in the same cycle. Each length also holds
its count of literal codes, so a literal is known at once and the next code can
be taken in the following cycle. The code length and code bits are registered,
and the symbol-table index is formed one cycle later, so the table address is
not in the loop's cycle (design review R9). A literal byte leaves the table two
cycles after its code.

Register stages to the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal from the top reaches a lane's port two registers after the cycle
in which the top decides to send it, so the lane sees them in that order.

- Source beats: the input register, then two bus stages across the south
  strip. The bus data is shared by the four lanes, with a valid for each.
- Compressed transfers: the bank address register, then the macros'
  registered read, so ``cmp_data`` comes straight from the staging macros.
  Their control bits pass two flops that line up with them.
- Abort: one flop in the order queue and one in the staging unit.
- The lanes' reset: the synchronized core reset, one flop for each lane.

``src_tready`` and ``cmp_tready`` are registers ANDed with the synchronized
core reset. The ready register holds exactly "the stream's current page has a
lane", computed one cycle ahead, so the input register never holds more than
one waiting beat and no skid register is needed.

Order queue
~~~~~~~~~~~

Each of the eight entries holds its lane, tag, source and compressed framing
codes, the lane's code and offset, and the flags source done, compressed done,
lane done, source started, first sent and abort sent. Four pointers (tail,
head, source, compressed) walk the entries. A lane is busy while an entry
names it and is not complete, and an entry is complete when the lane's result
and both stream ends have arrived. The head is sent in the cycle after it is
complete.

A page's compressed transfers wait until its first source beat has gone out,
because the lane takes a new ``src_first`` only while its source count is
zero. An abort goes once to an entry with a framing code, after the page's
first transfer, so the lane is always busy when it arrives and reports exactly
once. The lane also counts as busy while an abort to it is still in the queue's
or the staging unit's register, so no abort can meet the next page's first
beat (design review R13).

Staging buffer
~~~~~~~~~~~~~~

Words are gathered into a 128-bit pair, and a pair is written in the cycle
after its odd word arrives, or after an even word that ends the page. A write
takes its slot ahead of a read, and pairs complete at most every second cycle,
so reads use the cycles in between. A pair is known to be the last when it is
written: it holds the ``cmp_tlast`` word, or it is pair 255 and word 511 had no
tlast. Credits start at four on the page's first word.

Lane decoder pipeline
~~~~~~~~~~~~~~~~~~~~~

The bit window is a 96-bit register with the next stream bit in bit 0 and a
count of valid bits. While the count is below 32, the next 64 compressed bits
are ORed in at the count position in the same cycle as the shift, so the
refill runs beside the compare and never lengthens the loop. The limit
comparators read a second, inverted copy of the next 15 bits, which splits the
window's fanout (the copy is inverted because synthesis merges two flops with
the same input).

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - D
     - 0
     - compare with fifteen limits, one-hot length as ``below[L] & ~below[L-1]``,
       shift; register the length, the code bits and the literal flag
   * - S1
     - 1
     - code bits plus the length's offset form the table index, to the macro
   * - S2
     - 2
     - table entry: literal byte, or length or distance base and extra-bit
       count, or end of block
   * - op
     - 3
     - op register visible to the checker

A length or end-of-block code stops decoding until its symbol is known. A match
takes about eight cycles: length code, length symbol, length extra bits,
distance code, distance symbol, distance extra bits. The literal/length and
distance limit sets trade places one cycle ahead of the distance code and back
after it, from registers, because the select reaches all 540 limit flops.
``dist_hold`` is sampled in the cycle the distance code would be decoded, and
``op_hold`` stops every new code and header field; at most two ops follow the
cycle in which ``op_hold`` is first seen.

Block header and tables
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - first transfer into the window
     - 3
   * - BFINAL, BTYPE, HLIT, HDIST, HCLEN, checked field by field
     - 2
   * - code-length code lengths, five a cycle
     - 4
   * - code-length code sort and check
     - 16 plus the codes
   * - code lengths, one length a cycle, repeats included
     - HLIT + HDIST
   * - literal/length and distance sorts, in parallel
     - 16 plus the codes
   * - tree checks
     - 1

Code lengths go into zero-padded shift stores, so symbol *s* always sits at
entry *s* plus the pad and a repeat costs one cycle a length. A sorter scans its
store once for each length from 1 to 15: it loads a mask of the entries of that
length, emits the lowest one each cycle and clears it, so symbols leave in
canonical order. At each length change it produces the length's limit, literal
limit and table offset, and checks over-subscription and completeness. The
symbol tables gather four entries and write whole words.

Measured on the decoder's own bench, from the first transfer to the end op, an
all-literal page takes 4,515 cycles (416 before the first literal), and the
largest header (HLIT 286, HDIST 30, every symbol coded) takes 639 cycles
before the data, inside the plan's 320 + 320.

Lane checker pipeline
~~~~~~~~~~~~~~~~~~~~~

Every operation becomes slots: a literal one, a match one for each window of
``MATCH_BYTES`` bytes, an end or error one. The issue stage sends one slot a
cycle in stream order, and every slot carries its position, byte mask and
error flags down the pipeline, so an error found at issue still waits behind
every earlier compare.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - t0
     - op in
     - the decoder's registered op is written into the head register
   * - t0+1
     - issue
     - position minus distance, range check, window byte count and mask, bank
       row addresses to the four macros
   * - t0+2
     - read
     - macro outputs captured next to the macros
   * - t0+3
     - rotate
     - 16 bytes down to ``MATCH_BYTES`` by the low address bits
   * - t0+4
     - compare
     - masked byte compare, first differing byte
   * - t0+5
     - result
     - ``compare_valid`` and ``compare_first`` high, first error selected

A match therefore reaches its first compare result five cycles after its
distance, against the six allowed. A window at byte address *a* reads the odd
bank at row ``a[11:4]`` and the even bank at ``a[11:4] + a[3]``, and window byte
*i* is byte ``(a[3:0] + i) mod 16`` of the two rows.

The op buffer holds nine operations (a head register and eight entries).
``op_hold`` rises when five or more are held, which leaves room for the four
that the decoder may still deliver. ``dist_hold`` comes from the backlog of
issue cycles owed to operations already taken, and is high while that backlog
is above one or the source page is not yet loaded. This bound rests on the
decoder never presenting a match in the cycle right after another match, which
holds because every match needs a length code and a distance code of its own.

Comparing the source against itself at the back-reference distance gives the
same first mismatch as comparing the real output. If every output byte before
*j* equals the source, then ``out[j] = out[j - d] = src[j - d]``, so ``out[j]``
differs from ``src[j]`` exactly when ``src[j - d]`` does. This holds for a
distance below ``MATCH_BYTES`` too, where ``j - d`` lies in the same window.
The checker reports the lowest differing byte of a window and the slots in
order, so the first byte reported is the first output byte that differs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per lane
     - top
     - total
   * - source copy A, even and odd rows
     - ``fakeram_256x64``
     - 2
     -
     - 8
   * - source copy B, even and odd rows
     - ``fakeram_256x64``
     - 2
     -
     - 8
   * - literal/length symbol table
     - ``fakeram7_128x64``
     - 1
     -
     - 4
   * - distance symbol table
     - ``fakeram7_128x64``
     - 1
     -
     - 4
   * - compressed staging, even and odd words
     - ``fakeram_256x64``
     -
     - 8
     - 8

Every macro sits behind a wrapper (``cve_sram_256x64``, ``cve_sram_128x64``).
We write our own simulation models of both macros (``rtl/models``), because
the kit ships only a stub for the 128x64 and its 256x64 model ORs a write into
the old word. The technology set-up builds the run-time macro list from the
platform without ``fakeram_256x128``, and a check fails any netlist that
names it.

A source copy holds 512 rows of 8 bytes in two banks: even rows in one macro
and odd rows in the other, 256 rows each. Any unaligned 8-byte window covers
one even and one odd row, so it is read from both banks in one cycle. With two
8-byte banks a copy gives at most 8 unaligned bytes a cycle, so
``MATCH_BYTES`` can be 4 or 8 with this memory plan.

The macros have a typical view only. Every timing figure through them is an
estimate and carries a 10% derate.

Budgets
-------

All-literal page
~~~~~~~~~~~~~~~~

The specification asks for an all-literal page of one dynamic block in under
5,000 cycles per lane.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - dispatch and first compressed word
     - 10
   * - block header and code-length code
     - 30
   * - code lengths, one symbol a cycle (at most 286 + 30)
     - 320
   * - table build, four entries a word
     - 320
   * - 4,096 literals, one a cycle
     - 4,096
   * - end of block, padding check, drain and result
     - 31
   * - total
     - 4,807

This leaves about 190 cycles. The workload run of the testbench measures the
real figure as ``page_cycles``.

Match latency
~~~~~~~~~~~~~

A decoded distance must reach its first compare result in at most six cycles,
the registered SRAM read included. The count starts in the cycle in which the
decoder's registered distance value is presented to the checker, and ends in
the cycle in which the registered compare result of the match's first window
is valid.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - address = position - distance, range check, bank row addresses
   * - 2
     - SRAM read, captured next to the macro
   * - 3
     - rotate 16 bytes down to ``MATCH_BYTES`` by the low address bits
   * - 4
     - byte compare against copy A, registered (first compare result)
   * - 5, 6
     - spare, for a boundary register if placement needs one

A match of 258 bytes keeps the checker busy for 33 windows, so the decoder
holds before the next distance code while the checker has more than one
window left (design review R7). The latency test measures every match of a
page of zeros and of the mixed pages.

Decoder loop at SS
~~~~~~~~~~~~~~~~~~

The period is 1,176 ps. Taking off 35 ps of uncertainty and the 5% late
derate leaves about 1,085 ps for clock-to-output, logic and setup. The loop
holds a 15-bit magnitude compare against fifteen limits, a fifteen-way
priority select, a 4-bit shift of the window and the refill select. We keep
the symbol-table address, the literal test and every output out of that
cycle.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - four 256x64 macros, 16.72 x 42 um each
     - 2,809 um²
   * - two 128x64 macros, 16.72 x 21.6 um each
     - 722 um²
   * - about 22,000 cells with scan flops and clock tree
     - about 3,650 um²
   * - lane total
     - about 7,180 um²

At 56% utilization the lane core is about 12,800 um², about 92 x 139 um. Four
lanes in a row with 10 um channels take about 400 um. A south strip of about
48 um holds the 42 um staging macros and the top's logic, and a result strip of
about 10 um holds the order queue and result registers. With margins the top is
about 410 x 200 um, close to 2:1. The outline is fixed at RTL freeze from the
measured areas.

The measured areas came out larger. The lane synthesizes to 27,180 cells with
``MATCH_BYTES`` at 4, 24% over the plan, and clock tree, hold and timing repair
add 11% to its cell area, most of it hold buffers on the stitched scan
inputs. The lane's core is therefore sized from its scan netlist's cell area
grown by 11%, which gave 56.5% once routed (run R4). The RTL is frozen at
commit ``6794afe``, and the outline is fixed from then on:

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - from
   * - lane
     - 99.09 x 148.50 um (core 96.93 x 146.34 um)
     - 3,969 um² of scan netlist cells grown by 11%, and the six macros, at 56%
   * - top
     - 436.48 x 211.68 um, aspect 2.06
     - four lanes, three 9.99 um channels, 4 um side margins, a 48.06 um south
       strip and a 12.96 um result strip

The outline is pinned in the flow's settings, and the floorplans no longer
derive it. The lane floorplan stops if the scan netlist's cells, grown by
11%, and the macros would fill more than 58% of the fixed core. With
``MATCH_BYTES`` at 8 the scan netlist holds 4,072 um² of cells, 56.8% of the
core once grown, and the routed lane fills 57.3% (run R9).

Planned size, corrected
~~~~~~~~~~~~~~~~~~~~~~~

The first estimate of about 22,000 cells a lane, 16,000 for the top's own
logic and 104,000 for the block was made before the RTL existed. The
measured figures replace it as the planned size, with ``MATCH_BYTES`` at 8
since release 1.2 (runs R9 and T19). At 4 bytes, up to release 1.1, the
lane came to about 27,200 cells synthesized and 30,200 routed. Nothing was
padded or cut to move them.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesized
     - routed
   * - lane
     - about 22,000
     - about 28,100
     - about 31,100
   * - top's own logic
     - about 16,000
     - about 9,100
     - about 14,000
   * - block, four lanes and the top
     - about 104,000
     - about 121,500
     - about 138,600

- The lane's registers make up most of the difference. The estimate counted
  the code-length stores as small memories, but they are registers with
  their own write and read multiplexers: the literal/length store holds 286
  lengths of 4 bits (1,144 flops), and with the canonical sorters, the limit
  sets of the window loop (540 flops) and the compressed-word buffer, the
  decoder holds about 3,900 of the lane's 5,104 flops.
- Routing adds about 3,000 cells a lane, nearly all of them hold delay cells
  on the stitched scan inputs (about 4,200 HB cells, partly offset by buffers
  that repair takes out).
- The top's own logic synthesizes well under its estimate, because the
  staging buffers are macros and the source bus is only registered twice.
  Routing adds about 4,900 cells, most of them hold buffers on the paths into
  the lanes' port registers and clock tree buffers.

Clocking
--------

``clk`` (850 MHz) clocks the core: the lanes, dispatch, staging, order queue,
result unit and counters. ``ring_clk`` (100 MHz, asynchronous) clocks the ring
node, the configuration register and the counter mirrors.

- ``CONTROL`` reaches the core by a repeating toggle handshake. The toggles
  pass two-stage synchronizers, and the configuration word is held still while
  the core samples it.
- The counters reach the ring domain by a repeating snapshot handshake of the
  same kind, in which the core's snapshot register is held still while the
  ring side copies it.
- One round of either handshake takes three ``ring_clk`` cycles, four when a
  synchronizer resolves late. A ``CONTROL`` write therefore reaches dispatch
  within about 4.5 ring cycles, and a snapshot is at most about 8.5 ring
  cycles old when read, both against the 12 of the specification.
- ``rst_n`` and ``ring_rst_n`` each pass a reset synchronizer in their own
  domain. The lanes take the synchronized core reset, registered at the top.
- Clock gates are wrapper instances of the kit's ICG cell with ``scan_en`` on
  the test enable. The wrapper holds the gate open while the synchronous reset
  is asserted, so gated registers clear in reset (design review R4).

Lane ports and the top's lane-facing registers face each other across a 10 um
channel, so every path between the levels is register to register. Hold is
the risk there (design review R8): the lanes' flops are clocked later than the
top's by a stock tree. The top's lane-facing registers are clocked at the
lanes' insertion delay, the lane inputs keep a hold margin, and the hold
buffers are budgeted in the south strip.

The top's clock tree is our own down to fourteen taps, and the tree builder
adds only the short trees below them:

- The ``clk`` pin sits at the middle of the south edge, and a short trunk
  runs from it up to the middle of the south strip. From there an H-tree of three levels spreads along the strip,
  with a repeater every 110 um of run. Every branch of a level has the same
  length and buffers, so the taps see the clock together at every corner.
- Each lane hangs on the first level, which ends between two lanes' clock
  pins, through a buffer by its pin. The third level gives eight taps
  in the strip. A spur up each of the three channels between the lanes gives
  two more, half way up the lanes and in the result strip.
- Every register and clock gate goes to its nearest tap. A gated register
  sits behind its gate and the gate's own tree, so each gate is moved to the
  net of its tap's tree where its registers come nearest the tap's ungated
  ones.
- Taps that are early get delay buffers ahead of them. The lanes' own trees
  then make the lanes' registers later than the top's, so every tap gets the
  same delay until the lanes and the top registers facing them agree, on
  average over SS and FF. After global routing the lanes are matched again on
  the routed wires.
- The ECO stage matches the taps once more on the routed database's
  extraction, which found the tree's runs 23 to 45 ps faster by tap than the
  estimates that the earlier stages match on (run T14), and chooses each
  lane's feed there by the size and threshold flavour (LVT or SLVT) of the
  lane's clock buffer and of the delay buffer ahead of it, against the
  limits below (runs T16 and T17).
- A tap that takes no register is removed.

With the clock pin at the middle of the south edge, the farthest lane's pin
is about 190 um of tree from the pin. The first layout had the pin on the
east edge, about 380 um of tree from the farthest lane, and its top registers
were clocked 541 ps after the pin at SS.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The specification sets no figure for the trees, so we hold each level to
limits of our own, which the project's clock check measures after the tree:

- skew at the registers at most 58.8 ps (5% of the period) at SS and FF;
- insertion delay at most 350 ps at SS and 210 ps at FF below the last
  buffer that a lane and the top registers facing it share, and for the
  lane's own tree;
- the top's lane-facing registers clocked within 20 ps of the lanes'
  registers (design review R8), about what the boundary paths keep of hold
  margin at FF.

The insertion limit protects the hold margin of the paths between the
levels. Their launch and capture clocks share the tree down to the last
common buffer, where common path pessimism removal cancels the 5% early and
late derates, and below it the derates cost about a tenth of the two
branches' delay in hold slack. 210 ps at FF costs about 21 ps, which is what
30 to 40 ps of clock-to-output leaves after the 8 ps hold uncertainty. The
first form of the limit held the whole insertion from the ``clk`` pin to
350 ps and 210 ps. With the lanes matched to the top registers facing them,
that is out of reach: the lanes' own trees take 190 ps at SS and 121 ps at
FF (run R6), and the top's tree from the pin to a lane's pin another 164 to
192 ps at SS and 100 to 117 ps at FF (run T11), so the top's registers are
clocked about 357 ps (SS) and 214 ps (FF) after the pin. Of that, the root
buffer's 53 ps (SS) and 26 ps (FF) is shared and costs no hold margin. The
limit is therefore held below the shared buffer, where T11 measured 302 to
306 ps at SS and 195 to 199 ps at FF. The flat timing check across the
hierarchy is the proof that the boundary keeps its hold margin (T11: +39.0 ps
across the boundary at FF).

Floorplan
---------

.. code-block:: text

               north edge: res_* pins
    +-----------------------------------------------------------+
    | result strip: order queue, result registers               |
    | +---------+ 10 +---------+ 10 +---------+ 10 +---------+  |
    | | lane 0  | um | lane 1  | um | lane 2  | um | lane 3  |  | east:
    | |         |    |         |    |         |    |         |  | rst_n,
    | +---------+    +---------+    +---------+    +---------+  | test, scan
    | south strip: two staging macros under each lane, input    |
    | registers, dispatch, source bus, ring node (west end)     |
    +-----------------------------------------------------------+
     west: ring_*       south edge: src_* and cmp_* pins, clk at the middle

- Lane: copy A and the literal table form the west column with their pins
  facing east (MY), copy B and the distance table the east column with their
  pins facing west (R0), the tables at the south next to the decoder, and the
  compare logic in between. Lane inputs enter on the south edge and results
  leave on the north edge, all on M5.
- Top: the four lanes in a row with 10 um channels, the staging macros in the
  south strip with their pins facing the logic between each pair, and the
  ring node at the west end of the south strip.
- Top pins: ``clk`` at the middle of the south edge under the root of the
  clock tree. Each lane's chain ports sit on the edge next to that lane: lane
  0's on the west edge and lane 3's on the east edge, next to the south strip,
  and those of lanes 1 and 2 on the south edge under the lane's own chain
  pins. The top's own chains take the west, middle and east thirds of its
  registers, and their ports sit on the west edge, at the middle of the south
  edge and on the east edge. No chain input therefore crosses the die, and the
  chain ports keep the functional budget that the constraints give them.
- Layers: the lanes route M1 to M6. The top routes to M7, and its long wires
  stay in the strips and channels, where repeaters can be placed. M8 and M9
  carry power only.

Power
-----

At the typical corner, with 5 mW for each 256x64 macro and 3 mW for each
128x64, the macros take 144 mW, and the logic brings the block to about
190 mW. This is an estimate on the typical-only macro views.

The 3% static IR-drop limit for each rail is shared between the levels, since
their drops add: 0.5% for the lane grid and 2.5% for the top grid.

- Lane: M1 and M2 rails, M5 and M6 straps. The M6 straps are the lane's supply
  pins.
- Top: M7 straps down to the lane pins, and an M8 and M9 mesh, wider under the
  bumps.
- Feed points: we take the chip's bumps for each rail on a 40 um grid over the
  block, VSS offset by half a pitch, each with a 16 um pad. Each bump feeds the
  M9 straps over its pad's footprint.

Test
----

Full scan with clock gating. Every flop outside the reset synchronizers is a
scan flop with a synchronous reset, because the kit has no scan flop with an
asynchronous reset. Each lane has four chains, and the top has four of its
own, one of them for ``ring_clk`` alone, and brings the sixteen lane chains
out: 20 chains in all. In ``test_mode`` the reset synchronizers are bypassed.
The shift mode runs both clocks at 100 MHz with ``scan_en`` and ``test_mode``
held by case analysis.
