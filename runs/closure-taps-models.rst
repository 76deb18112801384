Closure: taps on extracted wires, early timing models
=====================================================

T13 left two items open at the top: its register skew (65.9 ps at SS
against the plan's 58.8 ps) and its timing models, whose outputs' earliest
change came from the latest path. Both were worked on T13's own databases,
in a worktree of their own, before release 1.0 was started.

Where the taps drift (T13)
--------------------------

Each tap's registers were timed on T13's databases three ways, with a
script that is not part of the flow: at the lanes stage on placement
estimates, on the same database routed globally, and on the final
database's extraction. Means of the registers below each tap, at SS:

.. list-table::
   :header-rows: 1

   * - tap
     - registers
     - placement
     - global route
     - extracted
   * - ``top_clock_spur_mid`` (centre spur)
     - 285
     - 392.7 ps
     - 406.9 ps
     - 384.1 ps
   * - ``top_clock_spur_top`` (centre spur)
     - 149
     - 397.4 ps
     - 411.2 ps
     - 383.1 ps
   * - ``top_clock_hwww``
     - 536
     - 387.1 ps
     - 392.3 ps
     - 360.6 ps
   * - ``top_clock_hw_spur_mid``
     - 153
     - 375.2 ps
     - 382.5 ps
     - 339.8 ps
   * - ``top_clock_he_spur_top``
     - 9
     - 374.5 ps
     - 382.3 ps
     - 339.7 ps
   * - all 13 taps, spread of the means
     -
     - 22.9 ps
     - 28.9 ps
     - 44.4 ps

Extraction found the tree's runs faster than either estimate, by 23 ps on
the centre spur, which hangs on the root, and by up to 45 ps on the spurs
that hang on the first level, whose runs are the longest. The tree stage
matches the taps on placement estimates, and the global route only reorders
them, so the taps must be matched on the extraction itself. The same
reading showed a fourteenth tap, the east spur's middle one, with no sink at
all and 24 delay buffers in a chain ahead of it: the tree stage's matching
had found no register under it and padded it on every round.

Taps and lanes matched in the ECO stage (T14)
---------------------------------------------

The ECO stage reads the routed database's own extraction, so it now matches
the taps and the lanes on it (``flow/taps.tcl``). Each error is read once,
before any edit. A first version read the arrivals again after each new
buffer and ran away: the new buffers' nets have no extracted wires, the
timer's picture of the edited nets moved, and 60 buffers later every tap
was about 50 ps later than before (434 to 447 ps at SS). Now only the new
buffers' own delay is read after each edit, as the arrival at the pin they
feed less that at the first one's input. A BUFx2 ahead of a tap buffer adds
21.8 ps at SS and 12.3 ps at FF. The tree stage now removes a tap that took
no sink.

T14 is T13's routed database through the new ECO stage and the final stage,
in the worktree's own build folder:

.. code-block:: text

   eco: tap top_clock_he_spur_top: 31.7 ps early, 39.0 ps SS and 22.0 ps FF added
   eco: tap top_clock_hewe: 10.7 ps early, 21.8 ps SS and 12.3 ps FF added
   eco: tap top_clock_spur_mid: 0.0 ps early, 0.0 ps SS and 0.0 ps FF added
   eco: 14 delay buffers ahead of the taps

With the lanes matched on the mean of SS and FF, as the earlier stages
match them, the first T14 run read, on the final database's extraction
(``make check-clock``):

.. code-block:: text

   clock_tree: PASS cve_top skew SS: 47.1 ps (at most 58.8 ps)
   clock_tree: PASS cve_top skew FF: 35.1 ps (at most 58.8 ps)
   clock_tree: FAIL u_lane2 insertion below the shared clock FF: 214.1 ps below top_clock_root at 25.7 ps (lane registers 239.8, facing top registers 226.4) (at most 210 ps)
   clock_tree: FAIL u_lane3 insertion below the shared clock FF: 212.7 ps below top_clock_root at 25.7 ps (lane registers 238.4, facing top registers 226.4) (at most 210 ps)

The lanes' registers in T13 already stood at these times (the ECO added
nothing to their feeds), so T13 would have failed the same two items; its
clock check was not run. The lanes' own tree is slower against the top's at
FF than at SS (190.3 and 120.9 ps, against the top registers' 380.9 and
225.7 ps), so a lane matched on the mean of SS and FF is late at FF: here
lanes 2 and 3 by 13.4 and 12.0 ps, each with the one delay buffer that the
global-route stage put in its feed.

A second T14 run tried matching the lanes at FF, where the limit binds: a
lane more than half the tolerance (10 ps) late at FF would lose the nearest
delay buffer of its feed, but only while SS stayed within the tolerance
(20 ps). It predicted lanes 2 and 3 at +2.5 and +1.1 ps at SS and +11.8
and +10.3 ps at FF with their buffer. Without it they would have stood more
than 20 ps early at SS (the buffer's delay at SS, read in that run but not
logged, was over 22.5 and 21.1 ps), so it removed nothing and
its edits equalled the first run's. It was not kept. The lanes' SS and FF
errors stand about 9 ps apart, so no count of delay buffers holds both
corners within half the tolerance; the FF insertion below the shared clock
stays over the plan's limit by up to 4.1 ps in T14.

Early timing models (on T13's views)
------------------------------------

``write_timing_model`` gives each output one clock-to-output arc from the
latest path to the pin (OpenSTA's ``MakeTimingModel`` reads only the max
path there), so T11's check found the outputs' earliest change up to
199.7 ps late through the model. ``flow/early_model.tcl`` now writes, in the
same session as each late model, an early model whose clock-to-output tables
are moved by the earliest minus the latest arrival at the pin, and ``make
check-model`` reads it for min analysis at both levels. On T13's final
databases and views, in sessions of their own:

.. code-block:: text

   views: early model /tmp/early/cve_top_ss_early.lib, 190 tables moved, by up to -245.5 ps
   model_check: SS earliest: 95 ports, worst difference -78.0 ps on res_data[10]
   model_check: FF earliest: 95 ports, worst difference -48.6 ps on res_data[10]

That first version read the shifts after ``write_timing_model`` had put the
SDC's derates back, so its early paths were 5% early and its late paths 5%
late; the check failed it on all 95 outputs at SS and FF. Read without the
derates, as the model is written:

.. code-block:: text

   views: early model /tmp/early/cve_top_ss_early.lib, 190 tables moved, by up to -181.3 ps
   views: early model /tmp/early/cve_top_ff_early.lib, 190 tables moved, by up to -108.5 ps
   views: early model /tmp/early/lane/cve_lane_ff_early.lib, 54 tables moved, by up to -11.7 ps
   model_check: PASS SS: 370 ports within 5.0 ps of the flat design, 0 figures over; not timed: 2 asynchronous inputs (ring_rst_n rst_n), 28 unclocked ports
   model_check: PASS FF: 370 ports within 5.0 ps of the flat design, 0 figures over; not timed: 2 asynchronous inputs (ring_rst_n rst_n), 28 unclocked ports
   model_check: PASS cve_lane FF: 298 ports within 5.0 ps of the flat design, 0 figures over; not timed: 0 asynchronous inputs (), 2 unclocked ports

TT was not run on these views; release 1.0 runs every corner at both levels.
