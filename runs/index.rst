Runs
====

``runs.csv`` holds one row for each run that decided something, oldest first. Its columns:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - stage
     - how far the run went, and what was tried
   * - WNS, TNS
     - setup slack at the slow corner with every derate, in ns, after the stage
   * - hold
     - hold slack at the fast corner, in ns (before the clock tree, clocks are ideal)
   * - overflow
     - the placer's final density overflow for placed runs; routing overflow once a run is
       globally routed
   * - DRC count
     - router or deck violations once routed
   * - area
     - standard-cell area in um2, without macros
   * - commit
     - the commit whose files the run used

The records:

- ``lane_standin_place.rst``: the flow's first runs, on a lane with a stand-in engine.
- ``top_place_regions.rst``: placement regions in the top's strips, and why they were dropped.
- ``lane_first_place.rst``: the first full lane, its size and the repairs after placement.
- ``top_place_merger.rst``: the merger's scaling path and the top's repair order.
- ``lane_columns_outline.rst``: the column count and the 5:1 outline.
- ``lane_cts_grt.rst``: the lane's first clock tree and global route.
- ``lane_route_signoff.rst``: the lane's detailed route, ECO round and whole sign-off runs.
- ``top_route.rst``: the top's clock tree, routing and ECO round, and its whole sign-off runs.
- ``rtl_freeze.rst``: the last RTL changes, the frozen outlines and what they give.
- ``top_clock.rst``: the top's core_clk trunk, delay line and clock stage, the shift-mode
  reset timing, and the repairs against the lanes' derate spread.
- ``clock_nets.rst``: the clock nets' lower-metal pieces, the clock-first routing at both
  levels with the top's clock stage, the report's pin-access reach, and the reports of
  releases 1.0 and 1.1.
- ``release_1_0.rst``: release 1.0, its verdicts, own checks and hand-off files.
- ``release_1_1.rst``: release 1.1, with the top's clock nets routed first, and the top view
  check's one failing item.
- ``top_clock_extraction.rst``: the sign-off's extraction of double-width wire, and the
  trials of the top's clock tree that brought the top view check within its tolerance.
- ``release_1_2.rst``: release 1.2, the signed-off block.
- ``shift_resets.rst``: the delay cells on the core reset, the shift-mode reset constraint
  and the RTL change that was tried and reverted.
- ``top_clock_rounds.rst``: the top's clock stage timed against the sign-off's extraction,
  its rounds, the held clock nets let go beside a fault, and the margin of the earliest top
  flop.
- ``release_1_3.rst``: release 1.3, with the outcome of each point of the review of release
  1.2 and the top's DRC with the kit's extra rules.
- ``release_1_4.rst``: release 1.4, which closes the margin of the earliest top flop, the
  last open point of that review.
- ``area_recovery.rst``: the lane's registers against the schedule, the RTL and flow changes
  of the area recovery, the top at the smaller die, and the clean-checkout run of 472cac5.
- ``lane_area_flow.rst``: the lane's global-route setup repair and hold margins, against
  the cells that they add.
- ``rtl_repairs.rst``: the repairs of the ring start rule, the write-back's settings race,
  settings accesses cut off by a core reset and reset assertions between edges, the
  reset-assertion check, and the runs of both levels that followed.
- ``joint_reset_bench.rst``: the bench of the core and ring resets together, the fault it
  shows, and the whole sign-off of 18a85ff with it.
- ``signoff_excerpts.rst``: the check lines of the last whole sign-off of both levels.

``signoff.csv`` is written by the sign-off command (``make signoff SIGNOFF_ARGS=--record``)
and holds the main figures of the run that it compares later runs with.

