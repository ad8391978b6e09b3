Release 1.1
===========

Release 1.1 of both levels is commit 7d83ddd. Its layout comes from bf9051e, which differs
from release 1.0 in the top's routing only: the top now routes its clock nets first on
Metal4 and Metal5, and its clock stage gives its edits clock passes of their own (run record
"Clock nets on Metal4 and Metal5", section "The top's clock pass in the flow"). The lane's
layout is the same as in release 1.0. 7d83ddd adds the own check that stands in for the top
view check's one failing item (below). On clean checkouts of bf9051e and then of 7d83ddd,
each with an empty build folder, we ran in order:

1. ``make signoff SIGNOFF_ARGS=--record``, which builds both levels from RTL to GDS, runs
   the whole sign-off of the lane and of the top, renews ``runs/signoff.csv`` and then runs
   the project's own checks (50 minutes),
2. ``signoff run signoff/ptk_lane.toml --release`` and then
   ``signoff run signoff/ptk_top.toml --release`` on the same build (24 minutes for both),
3. ``make handoff`` and ``make pictures`` on the same build, and
   ``scripts/integration_figures.py`` on the reports of step 1, which wrote the tables that
   the integration notes include.

Both checkouts gave the same layouts, verdicts and figures to the last digit, the same
``runs/signoff.csv`` and hand-off files of the same sizes. The verdicts and the sign-off
excerpts below are those of 7d83ddd.

Verdicts
--------

::

  SIGNOFF PASS ptk_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ptk_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

  release:
  SIGNOFF PASS ptk_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS ptk_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare against in a clean checkout (N/A there), and passes
in the working tree. The check lines of the sign-off run are in "Sign-off report excerpts".
At a release the mutants and coverage count each design's own bench alone. The survivors
are lane 0, 6, 96 and 102 and top 1, 22 and 95, as in release 1.0, each explained in
"Verification", section "Mutants".

.. list-table:: Release run figures
   :header-rows: 1

   * - figure
     - ``ptk_lane``
     - ``ptk_top``
     - ``ptk_top`` at release 1.0
   * - setup, slow corner, functional mode
     - +0.262 ns
     - +0.277 ns
     - +0.559 ns
   * - hold, fast corner
     - +0.122 ns
     - +0.122 ns
     - +0.120 ns
   * - setup, slow corner, shift mode
     - +23.790 ns
     - +1.586 ns
     - +1.741 ns
   * - clock-pin slew, typical corner
     - 96 ps
     - 137 ps
     - 130 ps
   * - static IR drop
     - 0.041%
     - 0.054%
     - 0.054%
   * - power, typical corner, workload
     - 21.7 mW
     - 96.1 mW
     - 96.1 mW
   * - placed cells
     - 44,517
     - 36,216
     - 36,257
   * - die area (goal)
     - 2,006,059 um2 (2,010,000)
     - 11,414,915 um2 (11,450,000)
     - the same
   * - mutants, all modules and control logic, own bench alone
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered, own bench alone
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The top's setup fell from +0.559 to +0.277 ns. Its worst path, in the sign-off and in flat
timing (+0.094 ns), runs from a write pointer of the merger's FIFO for lane 3 to the
merger's first scaling stage (``u_merger.stage0_phase``). The write pointers are among the
top's latest flops (flat timing's latest, +0.177 ns after the lanes' flops at the slow
corner, is a write pointer of the FIFO for lane 1), so these paths are launched late.

Own checks
----------

From the run of step 1, which reads the sign-off command's netlists and parasitics of both
levels.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan shift (``make scan-shift``)
     - PASS
     - 12 chains, 2,528 cycles each, on the final netlists of both levels
   * - four-state reset run (``make reset-x``)
     - PASS
     - the four control outputs known from the end of the resets on, on the netlists and on
       the RTL
   * - flat timing (``make flat-timing``)
     - PASS, 64 items
     - setup +0.094 ns (func slow) and +2.924 ns (shift slow), hold +0.109 ns (fast, both
       modes); ``core_clk`` spread 0.341 ns slow and 0.266 ns fast over 20,985 flops;
       insertion at most 3.102 ns; lane clock pins 0.050 ns apart (slow) and 0.042 ns
       (fast); top flops within +0.177 ns (slow) and +0.184 ns (fast) of trunk and lane
       latency
   * - floorplan report (``make floorplan-report``)
     - PASS, 6 items
     - lane 53.15% at placement (target 52% within 4 points), 56.88% routed; top 79.87%;
       channels 39.84 um
   * - clock-net report (``make clock-nets``)
     - PASS at both levels
     - lane 0 of 452 and top 0 of 1,346 nets above the leaves with exceptions
   * - top view against flat timing (``make top-view-check``)
     - FAIL, 335 of 336
     - ``core_clk`` clock tree path at the fast corner: view 1.258 ns, flat 1.338 ns, -0.079
       ns against the tolerance of 0.068 ns; every port within 0.138 ns (slow, tolerance
       0.291) and 0.097 ns (fast, tolerance 0.125)

Top view check
~~~~~~~~~~~~~~

The one failing item is the latest ``core_clk`` arrival at the fast corner. Flat timing
finds it at the write pointers of the merger's FIFO for lane 1, behind three buffers that the
clock stage put behind ``clkbuf_leaf_24_core_clk``. Timed with the top's hand-off SPEF in
place of the sign-off's, in a session that times the lanes by their views, the same pin
arrives 0.098 ns earlier at the fast corner, and nearly all of that is on the long nets of
the tree (``clknet_1_0_0_core_clk`` to ``clknet_9_0_0_core_clk``).

Both SPEFs come from the same DEF and the same extraction rules of the kit. The rules hold
one resistance entry for Metal4 and Metal5, for a wire 0.2 um wide. The flow's extraction,
from which the views are written, scales it by the wire's width, and the sign-off's takes
it for every width. On ``clknet_5_2_0_core_clk`` (2,011 um at the double width, 20 cuts
between Metal4 and Metal5) the flow's extraction gives 960 ohm and the sign-off's 1,405
ohm, which is 0.44 ohm/um of wire plus 20 ohm a cut. Over the top's 29,171 signal nets
at the minimum width the two extractions agree to within 1% (median ratio 1.005), so the
difference belongs to the wider wire alone. The clock pass puts every top clock
net above the leaves on such wire, so this part of the tolerance's first term ("Own checks
across the levels", section "Top view against flat timing") grew from 0.040 ns, when it was
measured, to about 0.098 ns on the latest flops.

With the hand-off SPEFs of both levels on the flat side in place of the sign-off's (``make
top-view-check-handoff``, among the own checks of step 1 at 7d83ddd), the same check passes
all 336 items, and the fast ``core_clk`` arrival is
1.258 ns on both sides (+0.000 ns). The view therefore reproduces flat timing on its own
parasitics, and the whole difference lies in the extraction. Measuring the tolerance's term
again on this layout would pass the check, but only by widening its tolerance after a
failure, so it was not done. The item stands in ``signoff/pending`` as a fault of the sign-off's extraction ("tool:"),
with the check on the hand-off parasitics standing in for it. The
view holds the lower resistance, which the wire's width gives. The sign-off's own timing,
which reads the higher one, passes at both levels.

Hand-off files
--------------

``make handoff`` built every file below into ``build/handoff/ptk_lane/`` and
``build/handoff/ptk_top/``, and each mode's written SDC read back with the same worst slack
as the mode's own SDC at all three corners (24 of 24 comparisons). The lane's files are the
same as in release 1.0. Sizes are in bytes. None of these files is committed.

.. list-table::
   :header-rows: 1

   * - file
     - ``ptk_lane``
     - ``ptk_top``
   * - ``NAME.gds``
     - 57,688,994
     - 120,741,058
   * - ``NAME.lef``
     - 204,188
     - 84,071
   * - ``NAME.v``
     - 7,685,600
     - 9,685,299
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - 74,861,918 each (typical 6 bytes less)
     - 81,426,537 each (typical 6 bytes less)
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - 174,004 and 174,577
     - 345,321 and 345,633
   * - ``NAME_func_slow.lib``, ``_typ``, ``_fast``
     - 1,103,059, 1,112,160, 1,109,787
     - 455,420, 463,636, 467,102
   * - ``NAME_shift_slow.lib``, ``_typ``, ``_fast``
     - 1,105,247, 1,114,179, 1,111,419
     - 462,379, 470,523, 474,023

Closed and open
---------------

Closed since release 1.0:

- The clock-net layers at the top: 0 of 1,346 nets above the leaves with exceptions,
  against 1,241 of 1,520.

Open, with figure and cause:

- The top view check, on the latest ``core_clk`` arrival at the fast corner (above).
