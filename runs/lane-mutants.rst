Lane mutant survivors
=====================

The lane's mutant score sat exactly at sign-off's bar on R4: 26 of 30 drawn
mutants caught, 19 of 20 in control logic. We ran the lane's function checks
of ``signoff run`` (lock, design, bench, coverage and mutants) twice on the
frozen RTL, with the top testbench and its eleven runs as the lane's bench,
and read every survivor against the RTL. Both runs drew the same mutants
and gave the same verdicts:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 309 s
   86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   23,all,equivalent,,"rtl/cve_lane_decoder.sv:887: u_checker.u_copy_a.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_decoder.no_distance"

None of the five survivors can change a value at the lane's ports, whatever
the inputs, so no test was added and the bench is as it was. For each one we
followed the mutated signal to every reader in the lane's RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - readers
     - verdict
   * - 108 (control)
     - ``distance_over`` stuck at 0 in the tree checks' select of
       ``state_next``
     - ``state``, ``distance_swap``, the ``final_block`` load
     - not visible
   * - 8
     - copy A's window gate held open (its ``reset`` input at 1)
     - ``window_a``, into the checker's ``differ``
     - not visible
   * - 10
     - the distance store's gate not opened in reset (its ``reset`` input
       at 0)
     - ``distance_lengths``, into the distance sorter's ``equal_length``
     - not visible
   * - 16
     - reset value of ``g_limit[7].standby_code`` bit 1 set
     - the limit swap into ``active_code``
     - not visible
   * - 1
     - bit 15 of the distance table's ``held[0]`` set in every cycle without
       a symbol
     - the table's SRAM word, read back as ``distance_entry``
     - not visible

Mutant 108 acts only in TREES, with both sorters done, a clean literal/length
tree and an over-subscribed distance tree. In that cycle the unmutated
``emit`` logic still emits the error op with code 8'h25, so ``finish`` is set
and the last assignment of the block moves ``state_next`` to IDLE, whatever
the mutated select chose (TREES or DATA). Nothing else can clear ``finish``
there, because the decode pipeline is empty throughout TREES: LENGTHS leaves
for TREES only with ``s1_valid`` and ``s2_valid`` low, and no decode enable is
asserted in TREES. All three readers of ``state_next`` therefore see IDLE in
both designs. The errors run sends such a page from the errors set and from
the codes set on every lane, and each is reported with 8'h25 with the mutant
on.

Mutant 8 makes copy A's ``window`` load ``rotated`` in every cycle instead of
only in the cycle after a capture. ``window_a`` is read only by ``differ``,
which reaches a port through ``compare_mismatch`` and ``compare_index`` alone,
and both are used only under ``compare_valid``. A slot issued in cycle t is
compared in t+3 with a non-zero mask only if it is a literal or an in-range
match, and exactly those read copy A in t. No source write can share that
cycle (an issue needs ``source_ready``, a write needs it low), so
``capture_valid`` is high in t+2 and the real gate loads the same ``rotated``
value as the mutant. In every other cycle the window is masked or not read.
In reset the gate is open in both designs.

Mutant 10 lets the 30 distance lengths keep their old values through a reset
unless a shift happens in it. They are read only by the distance sorter, into
``remaining``, and only while it scans. The scan starts in the cycle after
the shift that brings ``distance_stored`` to 30. That counter is zeroed by
reset and by ``block_clear`` and counts every shift after that, so all 30
entries have been shifted in since the reset before the sorter reads one,
and no further shift comes in the block.

Mutant 16 changes a register that only the limit swap reads. After any reset
the first swap is ``tree_swap`` at the end of TREES, since the other two come
from a match's length and distance codes in the data phase. TREES ends only
after the literal sorter's ``done``, which follows its limit of length 15,
and that sorter emits a limit for every length from 1 to 15 in order with no
swap in between.
Length 7's standby limit is therefore written before it can be used, and from
that cycle on the two designs hold the same state.

Mutant 1 can store bit 15 set in entry 0 of a distance table word. The
distance symbols are five bits wide, the table's only output is
``distance_entry``, and the decoder reads bits 4:0 of it
(``distance_code``). Nothing else reads ``held`` or the SRAM word.

With the mutant switch of sign-off's bench (the command in
``mutants/runs/NUMBER.log.cmd``), each survivor was also run on the mixed run
with seeds 3 and 4 and on the core_reset run, and all fifteen runs passed.
Mutant 0 failed the mixed run with seed 2 (two misses) and the same run with
no mutant passed, which shows that the switch works.

.. list-table::
   :header-rows: 1

   * - lane function checks
     - output folder
     - all
     - control
     - mutant 23
   * - R4, quiet machine (R4's record)
     - ``build/signoff/cve_lane``
     - 26 of 30
     - 19 of 20
     - proved equivalent
   * - R4, beside a layout run (R4's record)
     - 
     - 25 of 30
     - 19 of 20
     - undecided, a survivor
   * - before
     - a scratch folder
     - 26 of 30
     - 19 of 20
     - proved equivalent
   * - after
     - a scratch folder
     - 26 of 30
     - 19 of 20
     - proved equivalent

The top's function checks were run once at the end
(in a scratch folder) with the unchanged bench, and passed with mutants at
29 of 30 and 17 of 20. Their survivors (26, 98, 102 and 104, all inside lane
instances of the top's own draw) were not analysed here. The top's control
survivors of the 8-byte draw are answered in ``top-mutants.rst``: 102 is
caught by new framing pages, and 98 and 104 cannot be reached from the
top's ports.

What is still open or was not checked:

- Mutant 23 counts only as a proved equivalent, and the margin is thin. Its
  proof took 7.9 s in the first run and 15.5 s in the second, which ran
  beside layout runs at a load average near 27 on 15 cores, its own benches
  included. Its command line limits it to 16 s of CPU at a patience of 6. The
  lane's sign-off configuration now runs at a patience of 12, and the
  function checks of the release run are made on a quiet machine.
- The verdicts rest on reading the RTL and on the runs above. We made no
  proof of our own.
- The bench holds ``scan_en`` at 0. Raised in RTL it only opens clock gates,
  which for mutants 8 and 10 opens the unmutated gate as well and hides the
  difference.
- Gate simulation was not run.

Mutant 23 and the proof's time limit (release 1.0)
--------------------------------------------------

Mutant 23 drops the reset of ``u_decoder.no_distance``. Reading the RTL:
the register is read in one place, when a literal-table lookup in the second
decode stage yields a length symbol (``cve_lane_decoder.sv`` around line
825), and such lookups are made only in the ``DATA`` state. ``DATA`` is
entered from the tree-building state only through ``tree_swap``, which
writes ``no_distance`` in the same cycle (around line 1017), or from
``DISTANCE``, which is entered only from ``DATA``. So after any reset the
register is written before it is read, and its reset value never reaches a
port. This is a reading, not a proof of our own.

The sign-off tool counts the mutant as caught only when its own
equivalence proof ends. Its command lines limit that proof to 16 s of CPU
(pdr) and 20 s (dprove). The configuration's patience does not raise those
limits: the proof commands read ``prlimit --cpu=16`` and ``--cpu=20`` at a
patience of 12 (release 1.0) and of 30 (a scratch run of the mutant check
alone), so the earlier belief that a patience of 12 doubled its time was
wrong. The pdr proof took 8.78 s and 5.98 s in release 1.0's lane runs, and
ran out of its 16 s in a local CI run on an otherwise idle machine, where
the lane then scored 25 of 30 against 85%. The row
``cve_lane:mutants:all`` in ``signoff/pending`` (reason starting ``tool:``)
recorded this until it was removed (below); where the proof ended in time,
the check passed and the tool noted that nothing failed under the row.

The project's own check that stands in is ``make reset-order``
(``tests/reset_order/run.sh``, in CI and in ``make signoff``). It binds a
probe into every lane decoder of the match latency test's RTL bench, counts
each length symbol out of the literal table (the one place that reads
``no_distance``) and fails on any that comes before a tree swap since the
last reset, on a lane that reads none, or on a report it can't read. It is a
simulation over the latency test's pages, not a proof. On the RTL:

.. code-block:: text

   RESET_ORDER cve_latency_tb.dut.u_lane0.u_decoder.reset_order_probe reads 1313 early 0
   RESET_ORDER cve_latency_tb.dut.u_lane1.u_decoder.reset_order_probe reads 1570 early 0
   RESET_ORDER cve_latency_tb.dut.u_lane2.u_decoder.reset_order_probe reads 747 early 0
   RESET_ORDER cve_latency_tb.dut.u_lane3.u_decoder.reset_order_probe reads 482 early 0
   reset_order: PASS 4 decoders, 4112 reads of no_distance, none before a tree swap since reset

On a copy of the decoder whose tree swap never fires (``tree_swap = 1'b0``
where the trees are taken, given with ``--decoder``), it fails, as it must:

.. code-block:: text

   RESET_ORDER cve_latency_tb.dut.u_lane0.u_decoder.reset_order_probe reads 6 early 6
   reset_order: FAIL cve_latency_tb.dut.u_lane0.u_decoder.reset_order_probe, ...: no read, or a read before any tree swap since reset

The tool's row tried again (release 1.1's session)
--------------------------------------------------

The row was tried again with the same sign-off version (1.6d), by
``signoff run signoff/cve_lane.toml --only mutants`` with its own output
folder on a nearly idle machine: the mutant check passed (26 of 30, the same
five survivors), and the proof that counts mutant 23 still runs under
``prlimit --cpu=16`` at the configuration's patience of 12; it took 6.90 s
this time. The limit is unchanged, so the row stays, and the check still
depends on that proof ending within it.

The 8-byte match width (release 1.2)
------------------------------------

With ``MATCH_BYTES`` at 8 we ran the lane's function checks of
``signoff run`` (lock, design, bench, coverage and mutants, own output
folder) on a quiet machine, after the errors set had gained 22 pages with a
mismatch inside a match at each window byte 0 to 7 (once with a distance of
8 or more in the match's third window, once with a distance below 8 in its
first window, where byte 7 differs as well), in a match's last window
(partial, full, and a three-byte match), and in the window that reaches the
page end (a match ending on byte 4,095 and two running past it). Every new
page gives 8'h81 at its planted offset in the model, and the errors run
passed on them.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 212 s
   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The wider rotate changed the draw. Mutant 8 is now a bit of copy A's
rotated capture (``capture_data[65]`` inverted), which the order run
catches, and the old mutant 8 (copy A's window gate held open) is no longer
drawn. The survivors are 1, 10, 16 and 108, with the same changes as above,
all in the decoder, whose logic does not depend on the match width, so the
arguments above hold as written. Mutant 23 is the fifth: its equivalence
proof was a dprove run this time, under ``prlimit --cpu=20``, and it left
an empty log, so the tool counted the mutant as a survivor. No new survivor
appeared, so no test was added for one. With mutant 23 a survivor the lane
still scores 26 of 30, one mutant above the bar.

The tool row ``cve_lane:mutants:all`` stayed in ``signoff/pending`` with its
reason written for this draw. Sign-off noted that nothing failed under it,
because the score passed without the proof; the row recorded that the proof
sign-off relied on for mutant 23 could not end within its fixed limit, and
that one more survivor would take the lane below the bar.

The pending row removed (release 1.3)
-------------------------------------

Sign-off's rule for open items is that a row under which nothing fails must
be removed, and the row ``cve_lane:mutants:all`` answered no failure: the
lane passes both bars with mutant 23 counted as a survivor. Keyed to the
whole ``all`` item, the row would also have turned a real drop of the score
(one more survivor, 25 of 30) into ``SIGNOFF OPEN`` with exit status 0, so
that ``make ci`` passed a regression of the lane's checking. It was removed
in ``ccfd21e``; ``signoff/pending`` holds no row.

``signoff run signoff/cve_lane.toml --only mutants`` on ``ccfd21e``, with
its own output folder, while the release run's synthesis shared the machine:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 138 s
   all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivors 1, 10, 16 (all) and 108 (control)

This time the equivalence proof of mutant 23 ended within its limit and the
mutant counts as equivalent, so the lane scores 27 of 30. In the runs before
(release 1.2's, R12's record run, and the run that asked for the row's
removal on ``aa506a4``) the proof ran out and the lane scored 26 of 30. The
same draw passes either way; which of the two a run gives depends on whether
the proof ends within its fixed CPU time, which this project does not
control. The survivors and the arguments above are unchanged.
