Lane size against MATCH_BYTES
=============================

The plan sizes a lane at about 22,000 cells with ``MATCH_BYTES`` at 8, and
allows 4 or 8 with two 8-byte banks per source copy. We synthesized the lane
at both values with the flow's own synthesis script (``flow/synth.tcl``, abc
for delay at SS, LVT), on the same RTL, to set the parameter that comes nearest
to the planned size.

.. list-table::
   :header-rows: 1

   * - ``MATCH_BYTES``
     - cells
     - cell area
   * - 8
     - 28,087
     - 7,140 um² with macros
   * - 4
     - 27,186
     - 7,042 um² with macros

The first synthesis of the complete lane RTL, before later decoder changes,
gave 26,172 cells at 8 bytes (run L1 of the placement record).

We set ``MATCH_BYTES`` to 4, which is nearest to the plan. The lane is still
about 24% over its planned 22,000 cells. Most of the lane is the decoder
(code-length store, canonical sorters and the duplicated bit window); the
checker is about 3,600 cells at 4 bytes and 4,400 at 8. No function was cut or
added to move the count.

At 4 bytes a match window compares 4 bytes a cycle, so a page of long
matches takes longer (the checker's own bench measured 1,054 cycles for a page
of zeros at 4 bytes against 546 at 8). The all-literal page does not use the
match path, and the testbench's workload still gives ``page_cycles`` 4,531.
Every match of the latency test still reaches its first compare in 5 cycles.

The 8-byte lane (release 1.2)
-----------------------------

Release 1.2 sets ``MATCH_BYTES`` to 8, because the 4-byte lane gave away
half its match throughput for about 3% of its cells. Measured on the frozen
RTL and the committed flow (runs R9 and R10, which are equal):

.. list-table::
   :header-rows: 1

   * - ``MATCH_BYTES``
     - synthesized cells (flow)
     - routed cells
     - routed utilization
     - page of zeros, lane cycles
     - mixed set, lane cycles
   * - 4 (release 1.1, R8)
     - 27,186
     - 30,141
     - 56.49%
     - 1,457
     - 65,072
   * - 8 (release 1.2, R9)
     - 28,087
     - 31,136
     - 57.29%
     - 949
     - 61,385

The synthesized count at 8 bytes is the trial's 28,087 again, and routing
adds about the same 3,000 cells. The lane cycles are ``make throughput``'s,
counted at the lane's ports from a page's first source beat to its result,
so they include about 350 cycles of header and table build ahead of the
first match that do not depend on the width. The saving on the page of
zeros, 508 cycles, is the checker's own 1,054 less 546. The lane's netlist
at 8 bytes takes exactly the RTL's cycles on every page
(``make throughput-netlist``).
