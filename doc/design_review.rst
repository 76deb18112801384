Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan, after the first layout pass, added R12 to R17, and the
review of release 1.1 added R23 to R25 for the 8-byte match width. R18 to
R22 and R26 to R30 belong to the recovery of the delay cells on the stitched
scan inputs (release 1.3), and R26 and R27 refine the fixes of R19 and R20.
Each finding below comes with the case that fails, and the plan now carries
its fix.
The last two columns name the test or run that covers the finding and what
it gives now. Open items are also listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 26 20 13

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R1
     - serious
     - Page 1 fails early on lane 1 while an all-literal page 0 is at the
       head. With a four-entry queue popped by lane, lane 1 takes pages 2 and
       3, overwrites its unsent result, and page 1's tag leaves with page 3's
       code.
     - Eight-entry order queue of lane, tag and result slot. A lane writes its
       result into its page's entry and only then is free. Dispatch waits
       while the queue is full.
     - Testbench run ``order``: a slow page at the head and fast failing and
       passing pages behind it, every tag, code and the order checked.
     - passes on RTL
   * - R2
     - serious
     - An all-literal page with one distance length of zero, and a page of
       zeros with a single one-bit distance code, are legal Deflate but fail
       as an unbalanced tree.
     - Both incomplete distance codes are legal. A length code under the
       empty distance code reports ``8'h32``, the unused one-bit code
       ``8'h31``.
     - Vectors in ``tests/cases`` for both legal pages (pass, runs ``mixed``)
       and for a length code or unused code under each (runs ``errors``).
     - passes on RTL
   * - R3
     - serious
     - Source page 7 ends at beat 99 and its lane waits for ever; a lost tlast
       shifts the pairing of the streams for good; an over-long compressed
       page leaves its lane waiting for word 513.
     - A source run of N beats is one page up to 256 beats and floor(N/256)
       pages beyond (R12), each taking a compressed page. Compressed pages end
       at tlast only. The top aborts the lane of a framed-out page and the
       framing code outranks lane errors.
     - Testbench run ``framing``: early tlast, lost tlast, over-long source
       page, over-long compressed page and bad tkeep, each followed by good
       pages that must pass with the right tags.
     - passes on RTL
   * - R4
     - serious
     - A counter or the lane's source beat count behind a clock gate whose
       enable is low during reset keeps its old value through a core reset.
     - The clock-gate wrapper also opens the clock while the synchronous
       reset is asserted.
     - Testbench run ``core_reset``: core reset alone in mid-page, then a page
       that must pass and counters that read zero; the four-state reset check.
     - passes on RTL and in gate simulation of the lane
   * - R5
     - serious
     - A ring reset ends between the two words of a request; the node
       forwards the data word alone and misframes every node downstream.
     - Ring words carry a first flag. After its reset the node drops words
       until a first-flagged word.
     - Testbench run ``ring_reset``: ring reset alone released in mid-request,
       then accesses to this node and to a node beyond it.
     - passes on RTL
   * - R6
     - moderate
     - After a core reset alone the core's configuration copy holds its reset
       value for a few ring cycles, so a page in the first cycle after reset
       goes to a fenced-off lane.
     - The core copy resets to engine disabled, and both tready stay low until
       the first configuration copy after the reset lands.
     - Testbench run ``core_reset`` with lane 0 fenced off and a page offered
       in the first cycle after reset.
     - passes on RTL
   * - R7
     - moderate
     - After a 258-byte match the checker is busy for 33 windows, and the
       next distance reaches its first compare 32 cycles later, against six.
     - The decoder holds before a distance code while the checker has more
       than one window left. The count starts when the distance value is
       complete.
     - The match-latency test (``make latency``) on every match of a page of
       zeros and of the mixed pages, failing above six cycles.
     - 5 cycles on every match
   * - R8
     - moderate
     - A top register drives a lane port register 10 um away. At FF the
       lane's flop is clocked about 85 ps later than the top's, so about
       1,080 boundary bits miss hold by 55 to 65 ps.
     - The top's lane-facing registers are clocked at the lanes' insertion
       delay, lane inputs keep a hold margin, and hold buffers are budgeted in
       the south strip.
     - Flat timing across the hierarchy at FF, and the top's own hold and
       cell count after the clock tree.
     - met in run T11 with the lanes of R6: every lane within +2.3 to
       +13.8 ps of the top registers facing it at SS and FF on extracted
       wires, and flat hold across the boundary +68.3 ps at SS and +39.0 ps
       at FF
   * - R9
     - moderate
     - The literal table's address would have to reach the macro pins in the
       decoder loop's own cycle.
     - The code length and code bits are registered and the table index is
       formed one cycle later.
     - Placed timing of the lane at SS with the decoder loop and the table
       address path listed in its run record.
     - loop +215 ps, literal table address +218 ps, routed lane at SS
   * - R10
     - moderate
     - With one feed point per bump on a 40 um grid, the top's drop at about
       2.8 W/mm² over the lanes is 2.4 to 2.9%, and the total tops 3%.
     - Feed over each bump's 16 um pad footprint on M9, wider M8 and M9 under
       the bumps, and 3% shared as 0.5% lane and 2.5% top.
     - ``signoff run`` ir at both levels with the feed points of the plan.
     - lane 0.23% (run R6); top 1.86% on VDD and 2.10% on VSS (run T12,
       five straps under each pad, after 2.77% on VSS with three in T10)
   * - R11
     - moderate
     - Symbols 286, 287, 30 and 31 never get a code once HLIT above 286 and
       HDIST above 30 are rejected, so checks for them never fire and their
       mutants survive.
     - Those cases are dropped from the error table and the RTL.
     - Mutants and coverage of ``signoff run``.
     - coverage 100%, mutants within the bars
   * - R12
     - serious
     - Source page k has one beat too many (tlast on beat 256). Counted as
       ceil(257/256) = 2 pages, it takes two compressed pages where the
       compressor sent one, and every later page is checked against the
       wrong compressed page. If page k was the last, the second page holds
       a lane for a compressed page that never comes.
     - A run is one page up to 256 beats and floor(N/256) pages beyond. A
       later page of a run exists only at its 256th beat, and beats after the
       last whole page are dropped. Specification, model and top RTL changed.
     - Testbench run ``framing``: runs of 257, 300, 511, 512 and 600 beats,
       each followed by good pages, PAGES_IN read inside a long run, and a
       long run as the last page before a pause; model tests for 1 to 773
       beats.
     - fixed; passes on RTL
   * - R13
     - serious
     - The top aborts lane 0 for page n just as the lane reports. If the abort
       reached the lane after page n+1's first beat, page n+1 would report
       code 0, a pass, without being checked.
     - Each page gets exactly one report from its lane. The abort decided
       last reaches the lane three cycles before the next page's first beat
       can, and the lane now also counts as busy while an abort to it is on
       its way.
     - Testbench run ``races``: with one lane enabled, a lost tlast and a late
       bad tkeep swept 24 cycles either side of the lane's finish, each
       followed by a failing page.
     - already handled; the guard was added, and the run fails when the
       abort is delayed by 12 cycles
   * - R14
     - moderate
     - A core reset comes while the source stream is pages ahead of the
       compressed stream. A sender that carries on with its page leaves the
       streams mispaired for good.
     - A core reset restarts the pairing. Both senders must be reset or
       flushed with the core and resume at the first beat of a page. The
       specification says so.
     - Testbench run ``core_reset``: resets with the source stream 2 and 4
       pages ahead and the compressed stream 2 pages ahead, then four pages
       that must pass.
     - settled in the specification; passes on RTL
   * - R15
     - moderate
     - A page's first compressed word has BTYPE 11 and its last beat a bad
       tkeep. If the lane's early result word left before the page's end,
       the code would depend on res_ready.
     - A result word leaves only when its lane has reported and both streams
       have passed the page's end, so the framing code always wins, at
       offset 0.
     - Testbench run ``races``, with res_ready high throughout.
     - already handled; passes on RTL
   * - R16
     - moderate
     - A counter read in the first ring cycle after a ring reset alone. If
       the mirrors were cleared by the ring reset, the read would return zero
       while the core still counts three failures.
     - The mirrors are cleared by the core reset, through a reset
       synchronizer of their own in the ``ring_clk`` domain, and keep their
       counts through a ring reset.
     - Testbench runs ``ring_reset`` (every counter read in the first cycle
       after a ring reset and 20 cycles later) and ``core_reset``.
     - fixed; the earlier RTL also passed, because its mirrors refilled
       before a read could return
   * - R17
     - minor
     - A ring reset lands between the command and the data word that this
       node forwards to a node downstream, which then holds a command
       without data.
     - A first-flagged word always starts a new request and drops one
       without its data. The specification now says that a reset can cut a
       request, which is then lost as a whole and must be repeated.
     - Testbench run ``ring_reset``: 32 cut requests, to this node and
       beyond, checked on the ring and in every register.
     - already handled in the RTL; the specification was corrected
   * - R23
     - serious
     - The lane floorplan derived its core from the netlist's cell area on
       every run, and the top derived its die from the lane's abstract. About
       100 um² more at 8 bytes gives a lane die near 14,920 um² and a top
       near 93,400 um², and both outline goals fail hours into
       ``make signoff``, since CI never looks at the die.
     - The outline fixed at RTL freeze is pinned in the flow's settings. The
       lane floorplan stops if the scan netlist, grown by the settings' 11%,
       would fill more than 58% of the fixed core, and the top floorplan
       stops if the lanes and strips do not fit its fixed core.
       ``flow/check_floorplan.py`` fails on any other die at either level.
     - Die area goals in sign-off at both levels. ``make check-floorplan`` on
       each level's placed database (in ``make signoff``), and in CI the
       lane's globally placed database and the top's pinned outline against
       the goal. Each was seen to fail on a bad input (runs record of
       release 1.2).
     - fixed; outline goals pass at both levels in release 1.2 (R10, T20)
   * - R24
     - serious
     - The lane's mutant score sits at the bar (26 of 30), and the wider
       compare may draw new mutants. The vectors planted mismatches inside
       matches at window bytes 4 and 2 only, so a mutant in the mask,
       compare or select of bytes 1, 3 or 5 to 7 went unseen.
     - The errors set gains 22 pages (none removed or changed): a mismatch
       inside a match at each window byte 0 to 7 with a long and with a
       short distance, in a match's last window, and in the window at the
       page end.
     - Sign-off's function checks at 8 bytes at both levels before the
       flow: lane mutants 26 of 30 and 19 of 20 with no new survivor, top
       30 of 30 and 17 of 20, coverage 100% of lines and branches, and the
       errors run on the new pages. ``test_model.py`` checks that the pages
       cover every window byte.
     - passes at 8 bytes; hand-made checker mutants of window bytes 0, 1,
       3, 5, 6 and 7 and of the select pass the old errors set and fail
       the new one (``runs/window-byte-probe.rst``)
   * - R25
     - moderate
     - The plan asked for the throughput test on the lane's netlist at 4 and
       at 8 bytes, but the flow builds one lane netlist, so a 4-byte netlist
       run cannot be made.
     - 4 and 8 bytes are compared on the RTL, and 8 bytes is measured on the
       lane's final netlist.
     - ``make throughput`` (in CI) and ``make throughput-netlist`` (in
       ``make signoff``).
     - passes; a page of zeros takes 1,457 cycles at 4 bytes and 949 at 8
       on the RTL, and 949 on the lane's netlist (R10)
   * - R18
     - serious
     - The recovery moves standard-cell area by several percent at both
       levels, past the 2% that sign-off's record check allows against
       ``runs/signoff.csv``, so a clean release run would fail ``record``.
     - Sign off a layout of the committed flow with ``--record`` at each
       level and commit the file before the release run.
     - ``signoff run --record`` on R12 and T21, the committed flow's
       layouts.
     - record renewed from R12 and T21; the release run is still to come
   * - R19
     - serious
     - One hold margin of 20 ps feeds the tree stage, the top's shift-mode
       stage and global routing, so changing it in one stage lets the next
       put a delay cell back on every stitch.
     - Per-class margins in every stage that repairs hold, and hold cells
       counted per stage.
     - ``NAME.hold`` of each stage (cells by class), in
       ``runs/hold-by-class.rst``.
     - done; no stitch on a shared leaf net is repaired in any stage of R12
       or T21
   * - R20
     - serious
     - A margin equal to the drift alone leaves paths near 0 ps at sign-off
       and negative in flat timing, and shift-mode hold had no repair after
       routing.
     - Margin is the measured drift plus flat timing's loss. A shift-mode
       hold pass on extracted wires follows the ECO stage.
     - Flat timing at FF, ``make hold-classes`` (flat loss by class) and
       shift-mode hold in sign-off; ``flow/eco_shift.tcl``.
     - flat loss 0.0 ps for every stitch class; flat hold +3.4 ps at FF;
       sign-off hold +3.4 ps at FF in both modes (T21); the shift-mode pass
       found nothing short at either level
   * - R21
     - serious
     - Ordering stitches by clock arrival ignores OCV on the non-common
       branches, and a lock-up latch on a crossing from a later to an
       earlier group gains nothing.
     - Order by CRPR hold slack on the final tree, with a lock-up latch on
       each crossing into a later-clocked group and between the top's taps.
     - The measurement that decides whether a restitch is called for
       (``runs/hold-by-class.rst``, Restitching).
     - not done in this change; the stitches between leaf nets keep their
       delay cells, with the measured slack that needs them
   * - R22
     - serious
     - The outline is fixed at RTL freeze, and removing most of the hold
       cells takes the lane below 54% of its core.
     - Keep the outline and pins, and hold utilization within 56 +/- 2.
     - ``make check-targets`` utilization and the outline goals in
       sign-off.
     - R12 routes at 55.73% in the released outline
   * - R26
     - serious
     - The SI hold arc has no mode condition, so a functional pass at 20 ps
       repairs every stitch, while a shift-mode pass leaves every stitch
       into or out of a gated flop unrepaired, since the gates pass no edge
       with the scan enable held at 1.
     - Each functional session hides the stitches by a session-only false
       path on their SI pins, repairs the rest, then repairs each stitch
       class at its own margin. The top's shift stage keeps its pass with
       the stitches hidden.
     - Cells by class after each stage, hold in both modes at sign-off, and
       no SDC that sign-off reads naming an SI pin.
     - done (``flow/common.tcl``, ``repair_hold``); hold at FF +5.9 ps
       (R12) and +3.4 ps (T21) in both modes at sign-off
   * - R27
     - serious
     - One margin per class in every stage counts the drift twice in the ECO
       stage, which times its own extraction.
     - Before routing, drift plus flat loss; in the ECO stage, the gap
       between the two extractions plus flat loss (5 ps for functional
       paths).
     - ECO stage's cell count and hold at FF in the run record.
     - done; 9, 7 and 3 ps for stitches from R11's drift
   * - R28
     - moderate
     - Giving every stitch the lane boundary's flat loss (the late models'
       optimism, 11.3 ps at FF) puts a cell back on every stitch in that
       band, though no stitch crosses the boundary.
     - Flat loss is measured per class: lane stitches flat against the lane
       alone, the top's stitches against the top alone, chain ports with
       the boundary.
     - ``make hold-classes`` (``checks/hold_classes.tcl``,
       ``checks/hold_table.py``).
     - 0.0 ps for stitches, chain ports and SRAM inputs at both levels,
       9.3 ps for functional paths at the boundary (R12 with T21)
   * - R29
     - moderate
     - A lock-up latch after a synchronizer's first stage, or a reordered
       chain that ends on one, breaks the chain-end rule.
     - A first stage's successor stays in its group with no latch, and no
       chain ends on one.
     - Sign-off crossings at the top.
     - the stitch order is unchanged, so the rule holds as released
   * - R30
     - moderate
     - The floorplan stop and CI's utilization check grew the placed cells
       by 11%, which allowed for the stitch cells.
     - Set the growth factor again from the trial run in the same change.
     - CI's floorplan check against the routed utilization.
     - 1.10 from R12 (55.7% predicted and routed); fails a placed lane with
       one cell in eight removed
