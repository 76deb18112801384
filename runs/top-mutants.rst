Top mutant survivors 98, 102 and 104
====================================

Sign-off's mutant check of ``cve_top`` draws 30 mutants over all modules and
20 more in control logic, from the flattened RTL with its four lanes. The top
scored 30 of 30 and 17 of 20 against bars of 26 and 14, and the three control
survivors have been listed as not analysed since release 1.1. All three sit
inside a lane instance. The draw, the RTL and the testbench are as they were.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - verdict
   * - 98
     - ``u_lane2.u_decoder``, ``cve_lane_decoder.sv`` line 195
     - ``loaded`` stuck at 0 in ``short_5 = loaded && count < 5``
     - no input at the top's ports reaches it
   * - 102
     - ``u_lane2.u_checker``, ``cve_lane_checker.sv`` line 70
     - ``source_write && src_first`` stuck at 1, so ``page_start`` is always
       high
     - caught by new pages of the framing set
   * - 104
     - ``u_lane0.u_decoder``, ``cve_lane_decoder.sv`` line 454
     - ``literal_limit_length == 15`` stuck at 1 in the load of
       ``literal_offset[15]``
     - no input at the top's ports reaches it

Mutant 102: a late abort on lane 2
----------------------------------

The checker's ``page_start`` feeds two things: ``busy`` and
``report_abort = abort && (busy || page_start)``. With the mutant, every
abort is reported, also one that reaches an idle lane. The top sends an abort
for a page with a framing fault for as long as the page's order-queue entry
has no lane result, and the lane may have reported a few cycles before the
abort arrives. The real lane then drops the abort. The mutant reports it as
a second result with code 0, which the order queue writes into the entry of
the next page on that lane, so that page passes whatever it holds.

The testbench races a framing fault against a lane's finish in the races run,
but on lane 0 alone (``CONTROL`` at ``0x11``). We ran the eleven runs on
the old vectors in a scratch build of the testbench with a probe bound into
every checker. Only lane 0 saw an abort while idle (six times, all in the
races run), so the mutant in lane 2 was never exercised.

We added eight pages at the end of the framing set, which the framing run
sends in full, with no gaps and ``res_ready`` always high
(``tests/make_cases.py``, ``framing()``). Six all-literal pages take lanes 0
to 3 and then lanes 0 and 1 again. The next page is dispatched to lane 2 when
lane 2 frees, with both streams waiting at its first beat. Its compressed
page holds a reserved BTYPE in the first word and is padded to 262 words,
with ``tkeep`` 8'h05 on the last. The lane reports 8'h11 once the source page
is loaded, and the bad ``tkeep`` is seen just after. The last page is a data
mismatch (8'h81 at offset 2018), which follows on lane 2. Expected results
are 8'h94 at offset 0 for the race page and 8'h81 for the mismatch.

The length was chosen by a sweep over 256 to 272 words, each run as the
framing run with and without the mutant:

.. list-table::
   :header-rows: 1

   * - compressed words
     - abort at lane 2
     - mutant 102
   * - 256 to 258
     - before the lane's report
     - passes
   * - 259
     - after the report, before the next page has an entry
     - passes
   * - 260 to 264
     - after the report
     - fails
   * - 265 to 272
     - none, the result reaches the queue first
     - passes

The set keeps 262, the middle of the window. With sign-off's mutant switch
the framing run gives:

.. code-block:: text

   MISS framing at cycle 21329: framing page 28 (result 28): expected 000007e28100401d (tag 401d pass 0 code 81 offset 2018), seen 000000000001401d (tag 401d pass 1 code 00 offset 0)
   BENCH FAIL

The same binary with no mutant on passes the run (41,057 cycles).

Mutant 98: the HLIT field at the page end
-----------------------------------------

``short_5`` is read only in ``CODE_COUNTS``. Where it is true
(``loaded`` and ``count`` below 5), the real design emits 8'h61
(``STREAM_INCOMPLETE``). The mutant goes on to the next two tests. The first,
``bits[4:0] > 29``, needs bit 4 of the window set, and the second,
``short_10``, is true whenever ``short_5`` is, and emits the same 8'h61. Both
designs set ``field_width`` to 14 before the tests and end the page in that
cycle.

Bit 4 is always clear there, because ``cve_lane_bit_window`` holds every
window bit at or above ``count`` at 0:

- Reset and ``clear`` zero the window and the count.
- A refill ORs ``stage_data << count`` in only while ``count`` is below 32.
  The compressed buffer zeroes every byte above ``push_count``
  (``masked_data``), so ``stage_data`` is 0 from ``stage_bits`` up, and the
  window stays 0 from ``count + stage_bits`` up.
- A shift moves the window and the count down by the same amount.
- A shift longer than ``count`` can happen only once ``loaded`` is set.
  Every field read then emits an error in the same cycle (``short_3``,
  ``short_14``, ``clen_short`` and the extra-bit checks), and a code that
  runs past the end (``code_short``) sends the decoder to ``DRAIN``, which
  reads nothing more. The page then ends and the window is cleared.

With ``count`` at 4 or less, ``bits[4:0]`` is at most 15, so both designs
take the same branch in every cycle and no lane output differs. The errors
set reaches the case once (page cut in the HLIT field, variant 8 of 8'h61),
on lane 1 with ``count`` 2 and ``bits[4:0]`` 0.

Mutant 104: the literal offset of length 15
-------------------------------------------

With the mutant, ``literal_offset[15]`` loads ``literal_delta`` on every
limit of the literal sorter instead of on the length-15 limit only. The
sorter emits one limit for each length from 1 to 15 in that order, and 15 is
the last. ``done`` rises on the edge at which the decoder takes that delta,
and nothing more is emitted until the next ``start`` or ``clear``. After each sort both designs
therefore hold the length-15 delta.

``literal_offset`` is read only into ``code_offset`` when ``s1_table`` is
``TABLE_LITERAL``. A literal-table read (``literal_read``) comes from a
decode in ``DATA``, and ``DATA`` is entered through ``tree_swap``, which
waits for the literal sorter's ``done``. The sorter starts once a block, at
its 286th stored length, so it never restarts within a block's ``DATA``
phase. In other cycles with ``s1_table`` at ``TABLE_LITERAL`` and no
valid decode, ``table_index`` reaches only ``s2_clen_symbol``, which is read
only when ``s2_table`` is ``TABLE_CLEN``, and the literal SRAM's address,
which takes the index only in a read. Reset zeroes both designs alike. A probe in the
scratch build kept the mutant's value beside the real one in every lane over
the eleven runs: at all 498 literal-table reads with the length-15 select,
and at every other literal read, the two were equal.

What was run
------------

Every command ran from the checkout's root on four CPUs, each sign-off run
with its own output folder outside the checkout.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/cve_top.toml --only mutants``, before
     - PASS in 559 s, 30 of 30 and 17 of 20, survivors 98, 102, 104
   * - ``python3 tests/make_cases.py``
     - ``framing: 29 pages, 13 failing, 7057 source beats, 6140 compressed
       beats``; the other eight sets are unchanged
   * - ``signoff run signoff/cve_top.toml --only mutants``, after
     - PASS in 685 s, 30 of 30 and 18 of 20, survivors 98, 104
   * - ``signoff run signoff/cve_top.toml --only lock,design,bench,coverage``
     - PASS, eleven runs, lines 1,299 of 1,299 and branches 548 of 548
   * - ``signoff run signoff/cve_lane.toml --only lock,design,bench,coverage,mutants``
     - PASS, 26 of 30 and 19 of 20 with the same survivors (1, 10, 16, 23,
       108)
   * - ``make test-model``
     - 124 passed

Mutant 102 is now caught by the framing run. The draw is the same in both
top runs, and no other verdict moved. The eleven runs took about 27 s of
wall time together in the bench check. The framing run now simulates 48 us,
against 38 us before.

Every page line of the framing files is unchanged and the new lines follow.
The count in each file's second line moved (21 to 29 results), as the
testbench's file format requires. The vector files now take 2,945,317 bytes
of the 3,000,000 that the model tests allow.

Not checked
-----------

- Mutants 98 and 104 rest on reading the RTL and on the probe runs above.
  Sign-off's own proofs of both (dprove under 20 s and pdr under 48 s of CPU)
  left empty logs in both mutant runs, and we made no proof of our own.
- The arguments hold for every lane instance, though the draw names one.
- The race window was found on the RTL. Gate simulation was not run, and a
  change of pipeline depth in the top or the lane would move the window.
- The probes and the sweep used a scratch build of the testbench with bound
  probe modules. That build is not part of the project.
