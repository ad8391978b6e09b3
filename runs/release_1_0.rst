Release 1.0
===========

Release 1.0 of both levels is commit 6fdad99. On a clean checkout of that commit, with an
empty build folder, we ran in order:

1. ``make signoff SIGNOFF_ARGS=--record``, which builds both levels from RTL to
   GDS, runs the whole sign-off of the lane and of the top, renews ``runs/signoff.csv`` and
   then runs the project's own checks (32 minutes),
2. ``signoff run signoff/ptk_lane.toml --release`` and then
   ``signoff run signoff/ptk_top.toml --release`` on the same build (14 minutes for both),
3. ``make handoff`` on the same build, and ``make integration-figures``, which
   wrote the tables that the integration notes include.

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

At a release the mutants and coverage count each design's own bench alone. The lane's own
bench there is the top's bench, which tests the lane through its instances. The survivors
are lane 0, 6, 96 and 102 and top 1, 22 and 95, each explained in "Verification", section
"Mutants".

.. list-table:: Release run figures
   :header-rows: 1

   * - figure
     - ``ptk_lane``
     - ``ptk_top``
   * - setup, slow corner, functional mode
     - +0.262 ns
     - +0.559 ns
   * - hold, fast corner
     - +0.122 ns
     - +0.120 ns
   * - setup, slow corner, shift mode
     - +23.790 ns
     - +1.741 ns
   * - clock-pin slew, typical corner
     - 96 ps
     - 130 ps
   * - static IR drop
     - 0.041%
     - 0.054%
   * - power, typical corner, workload
     - 21.7 mW
     - 96.1 mW
   * - placed cells
     - 44,517
     - 36,257
   * - die area (goal)
     - 2,006,059 um2 (2,010,000)
     - 11,414,915 um2 (11,450,000)
   * - mutants, all modules and control logic, own bench alone
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered, own bench alone
     - 100%, 100%
     - 100%, 100%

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
     - setup +0.228 ns (func slow) and +2.924 ns (shift slow), hold +0.109 ns (fast, both
       modes); ``core_clk`` spread 0.351 ns slow and 0.259 ns fast over 20,985 flops;
       insertion at most 3.093 ns; lane clock pins 0.053 ns apart (slow); top flops within
       +0.204 ns of trunk and lane latency
   * - floorplan report (``make floorplan-report``)
     - PASS, 6 items
     - lane 53.15% at placement (target 52% within 4 points), 56.88% routed; top 79.87%;
       channels 39.84 um
   * - top view against flat timing (``make top-view-check``)
     - PASS, 336 checks
     - every port of the top's functional Liberty within the derived tolerance at the slow
       and fast corners
   * - clock-net report (``make clock-nets``)
     - PASS in the lane, FAIL at the top
     - lane 0 of 452 and top 1,241 of 1,520 nets above the leaves with exceptions; listed in
       ``signoff/pending`` (run record "Clock nets on Metal4 and Metal5")

Hand-off files
--------------

``make handoff`` built every file below into ``build/handoff/ptk_lane/`` and
``build/handoff/ptk_top/``, and each mode's written SDC read back with the same worst slack
as the mode's own SDC at all three corners (24 of 24 comparisons). Sizes are in bytes. None
of these files is committed.

.. list-table::
   :header-rows: 1

   * - file
     - ``ptk_lane``
     - ``ptk_top``
   * - ``NAME.gds``
     - 57,688,994
     - 114,440,528
   * - ``NAME.lef``
     - 204,188
     - 81,934
   * - ``NAME.v``
     - 7,685,600
     - 9,703,208
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - 74,861,918 each (typical 6 bytes less)
     - 70,246,557 each (typical 6 bytes less)
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - 174,004 and 174,577
     - 341,065 and 341,371
   * - ``NAME_func_slow.lib``, ``_typ``, ``_fast``
     - 1,103,059, 1,112,160, 1,109,787
     - 456,752, 464,413, 468,775
   * - ``NAME_shift_slow.lib``, ``_typ``, ``_fast``
     - 1,105,247, 1,114,179, 1,111,419
     - 463,532, 471,196, 475,575

Closed and open
---------------

Closed since the last sign-off of 1d2a031:

- The top view check. Its one failing arc came from ``scan_out[11]`` sharing a net with the
  input of ``ring_out_valid``'s output buffer, and every ``scan_out`` port now has a buffer
  of its own (d31e255, see "Own checks across the levels", section "Top view against flat
  timing").
- The lane's clock nets above the leaves, which the clock pass now routes on Metal4 and
  Metal5 alone (b806198): 0 of 452 with exceptions, against 227 before.

Open, with figure and cause:

- Clock-net layers at the top: 1,241 of 1,520 nets above the leaves have pieces on Metal2 or
  Metal3 beyond the derived reach of 1.95 um, and 822 nets that the top's clock stage makes
  lack the double rule. Three attempts are recorded in "Clock nets on Metal4 and Metal5".
  The best, the clock pass with every edited clock net routed again, left 7 top nets, but
  the top's flops then ended 0.41 ns after the lanes' flops and 25 nets broke the antenna
  rule, so the top keeps the ordinary route in this release.
