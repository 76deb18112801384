Match compare window bytes in the errors set
============================================

The lane checker compares a match eight bytes per cycle. Each byte gives
its own ``differ`` bit, and the first-difference select turns the lowest
set bit into ``compare_index``, which fixes the reported offset. Before
commit ``7f1e284`` the errors set planted data mismatches inside matches at
window bytes 4 and 2 only (design review, row R24). We checked with
hand-made mutants of ``rtl/cve_lane_checker.sv`` which window bytes that set
leaves unseen and whether the 22 pages added in ``7f1e284`` see them.

What was run
------------

We worked in a scratch clone at ``0fef2a8`` (``MATCH_BYTES`` 8). The top
testbench was built with sign-off's own bench command line (Verilator 5.046,
same options and files, the checker file swapped for each mutant) and make
at ``-j 2``. Every build got the errors run from the clone's root:

.. code-block:: text

   bench +verilator+seed+1 +test=errors +period_ns=1.176

That run sends the errors set, the distforms set and one page of every lane
code on each lane. For the old runs the three errors files were taken from
the commit before ``7f1e284``. The distforms and codes sets are the same in
both, since that commit changed only the errors files among the vectors.

Each mutant changes one or two lines of the checker:

- ``blindK`` for K = 1 to 7 forces ``differ[K]`` to 0 after the compare
  loop.
- ``blind0`` forces ``differ[0]`` to 0 in match windows only. Literals are
  compared on byte 0 as well, so ``blind0_all``, which forces it always, is
  listed apart.
- ``select_last`` runs the select loop upwards, so the last differing byte
  wins.
- ``tail_open`` drops the ``window_bytes`` limit from a match's mask, so the
  bytes after a match's last byte in its last window are compared.
- ``page_end_open`` drops the page-end term from the mask.

Results
-------

The unmutated RTL passed with both sets (121,729 cycles with the old set,
129,441 with the new). A mutant counts as caught when the run ends in
``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - mutant
     - old set
     - new set
     - failing pages of the errors run with the new set
   * - ``blind0``
     - survives
     - caught
     - 102 (byte0 long), 110 (byte0 short)
   * - ``blind1``
     - survives
     - caught
     - 103, 111
   * - ``blind2``
     - caught
     - caught
     - 94 (old), 104, 112, 118 (last partial), 120 (only window),
       122 (past end byte 2)
   * - ``blind3``
     - survives
     - caught
     - 105, 113
   * - ``blind4``
     - caught
     - caught
     - 84 and 88 (old), 106, 114, 121 (page end last byte),
       123 (past end byte 4)
   * - ``blind5``
     - survives
     - caught
     - 107, 115
   * - ``blind6``
     - survives
     - caught
     - 108, 116
   * - ``blind7``
     - survives
     - caught
     - 109, 117, 119 (last full)
   * - ``select_last``
     - survives
     - caught
     - 110 to 116 (the short-distance pages with byte 7 differing too)
   * - ``blind0_all``
     - caught
     - caught
     - 82 and 86 (old, literal mismatches), 102, 110, codes page 19
   * - ``tail_open``
     - caught
     - caught
     - from page 0 on, run stopped at 20 misses
   * - ``page_end_open``
     - caught
     - caught
     - 90 and 92 (old, 8'h82 pages)

Pages 102 to 109 put the mismatch in a match's third window at a distance
of 8 or more, and pages 110 to 117 in its first window at a distance below
8. Pages 102 + K and 110 + K plant the mismatch at window byte K, and
each catches ``blindK``. With the old set, byte 2 is caught only by
page 94 and byte 4 only by pages 84 and 88. Some lines from the logs:

.. code-block:: text

   MISS errors at cycle 82661: errors page 105 (result 105): expected ... code 81 offset 2101), seen ... code 81 offset 2139)
   MISS errors at cycle 84652: errors page 113 (result 113): expected ... code 81 offset 2092), seen ... code 81 offset 2096)
   MISS errors at cycle 82907: errors page 107 (result 107): expected ... code 81 offset 1317), seen ... pass 1 code 00 offset 4096)
   MISS errors at cycle 77538: errors page 94 (result 94): expected ... code 81 offset 4094), seen ... code 82 offset 4096)

The first two are ``blind3`` on the new set, the third ``blind5``, whose
page passes outright, and the last ``blind2`` on the old set.

So the old set left the compare of window bytes 0 (in a match), 1, 3, 5, 6
and 7 and the first-difference select unseen, and the new pages catch each
of them. ``page_end_open`` is caught in both sets by the two 8'h82 pages
only. The new page-end pages do not see it, because their mismatch lies
inside the page and ranks first.

Build and run times
-------------------

The unmutated build took 332 s at ``-j 2`` beside layout runs. Most mutants
changed only the lane's generated C++ files, so their builds reused the
unmutated build's objects for every unchanged file and took 15 to 22 s.
``blind3`` built from scratch gave the same binary and the same logs.
``blind0`` and ``tail_open`` changed a generated header and were built in
full, in 336 and 388 s. Each errors run took 2 to 4 s (0.3 s for
``tail_open``, which stopped at the miss limit).

Not checked
-----------

- Only the errors run with seed 1 was made. The other testbench runs were
  not run on these mutants.
- The mutants were made by hand. Sign-off's own mutant check and coverage
  were not run in this probe, and no byte of the mask or the rotate was
  mutated on its own.
- RTL only. No netlist was simulated.
