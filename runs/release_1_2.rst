Release 1.2
===========

Release 1.2 of both levels is commit e388fbe. It differs from release 1.1 in the top's clock
tree only: the tree's cells are asked to stand at most 500 um apart and start at
``sg13g2_buf_4``, and the clock stage sizes up the tree buffers above the latest top flops
(run record "Top clock tree and the sign-off's extraction"). The lane's layout is the same
as in releases 1.0 and 1.1, and the top's placement is the same as in release 1.1. On a
clean checkout of e388fbe, with an empty build folder, we ran in order:

1. ``make signoff SIGNOFF_ARGS=--record``, which builds both levels from RTL to GDS, runs
   the whole sign-off of the lane and of the top, renews ``runs/signoff.csv`` and then runs
   the project's own checks (44 minutes, exit status 0),
2. ``make handoff``, ``make pictures`` and ``make integration-figures`` on the same build,
3. ``signoff run signoff/ptk_lane.toml --release`` and then
   ``signoff run signoff/ptk_top.toml --release`` on the same build (27 minutes for both).

A dry run of ``.ci/run`` on a clean clone of e388fbe with an empty home folder passed all
16 steps in 39 minutes.

The later commits change documents, records and a comment in the top's clock settings. On
the same build at bab6432, the top's stages from the tree on gave the same ``8_shift.def``
to the byte and a GDS whose records differ only in the write times of the library and its
structures.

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
are lane 0, 6, 96 and 102 and top 1, 22 and 95, as in releases 1.0 and 1.1, each explained
in "Verification", section "Mutants". The pending list of the sign-off (``signoff/pending``)
is empty.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``ptk_lane``
     - ``ptk_top``
     - ``ptk_top`` at release 1.1
   * - setup, slow corner, functional mode
     - +0.262 ns
     - +0.400 ns
     - +0.277 ns
   * - hold, fast corner
     - +0.122 ns
     - +0.127 ns
     - +0.122 ns
   * - setup, slow corner, shift mode
     - +23.790 ns
     - +1.629 ns
     - +1.586 ns
   * - clock-pin slew, typical corner
     - 96 ps
     - 137 ps
     - 137 ps
   * - static IR drop
     - 0.041%
     - 0.043%
     - 0.054%
   * - power, typical corner, workload
     - 21.7 mW
     - 95.3 mW
     - 96.1 mW
   * - placed cells
     - 44,517
     - 33,849
     - 36,216
   * - standard-cell area
     - 652,923 um2
     - 591,903 um2
     - 612,961 um2
   * - die area (goal)
     - 2,006,059 um2 (2,010,000)
     - 11,414,915 um2 (11,450,000)
     - the same
   * - mutants, all modules and control logic, own bench alone (release run)
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered, own bench alone
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The top's worst setup item is now a recovery check, +0.400 ns, from the reset port
``core_rst_n`` to the first stage of ``u_link_reset``. The port's budget takes 2.894 ns, and
five ``sg13g2_dlygate4sd3_1`` cells (3.2 ns) that hold repair put on the path for the shift
mode's removal check take most of the rest. The worst setup item, +0.425 ns, also starts at
``core_rst_n``. In flat timing the worst setup is +0.228 ns. The top's 2,367 fewer placed
cells and its lower area come mostly from the clock stage, which trimmed 48 leaf drivers
against 460 at release 1.1.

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
     - setup +0.228 ns (func slow) and +2.921 ns (shift slow), hold +0.109 ns (fast, both
       modes); ``core_clk`` spread 0.435 ns slow and 0.219 ns fast over 20,985 flops;
       insertion at most 3.045 ns slow and 1.336 ns fast; lane clock pins 0.040 ns apart
       (slow) and 0.031 ns (fast); top flops from -0.246 ns (slow) and -0.134 ns (fast) of
       trunk and lane latency
   * - floorplan report (``make floorplan-report``)
     - PASS, 6 items
     - lane 53.15% at placement (target 52% within 4 points), 56.88% routed; top 79.68%;
       channels 39.84 um
   * - clock-net report (``make clock-nets``)
     - PASS at both levels
     - lane 0 of 452 and top 0 of 605 nets above the leaves with exceptions
   * - top view against flat timing (``make top-view-check``)
     - PASS, 336 items
     - ``core_clk`` clock tree paths at the fast corner +0.006 ns (latest) and -0.020 ns
       (earliest), tolerance 0.068 ns; every port within 0.114 ns (slow, tolerance 0.291)
       and 0.063 ns (fast, tolerance 0.125)
   * - the same on the hand-off parasitics (``make top-view-check-handoff``)
     - PASS, 336 items
     - every port within 0.104 ns (slow) and 0.044 ns (fast); the latest ``core_clk`` arrival
       is now a lane flop's, and the lanes' views are written with the nominal extraction,
       so it differs by -0.061 ns (slow) and +0.030 ns (fast)

The earliest top flop, ``u_merger.g_lane[0].u_fifo.out_credit``, lies 0.246 ns ahead of
trunk and lane latency at the slow corner, 4 ps inside the bound. The clock stage had timed
the earliest top flops at 2.702 ns, and after its edits were routed again they read 2.605
ns in the flow's extraction.

Hand-off files
--------------

``make handoff`` built every file below into ``build/handoff/ptk_lane/`` and
``build/handoff/ptk_top/``, and each mode's written SDC read back with the same worst slack
as the mode's own SDC at all three corners (24 of 24 comparisons). The lane's files are the
same as in releases 1.0 and 1.1. Sizes are in bytes. None of these files is committed.

.. list-table::
   :header-rows: 1

   * - file
     - ``ptk_lane``
     - ``ptk_top``
   * - ``NAME.gds``
     - 57,688,994
     - 116,700,178
   * - ``NAME.lef``
     - 204,188
     - 82,521
   * - ``NAME.v``
     - 7,685,600
     - 9,492,911
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - 74,861,918 each (typical 6 bytes less)
     - 75,240,375 each (typical 6 bytes less)
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - 174,004 and 174,577
     - 344,426 and 344,729
   * - ``NAME_func_slow.lib``, ``_typ``, ``_fast``
     - 1,103,059, 1,112,160, 1,109,787
     - 471,012, 474,590, 474,775
   * - ``NAME_shift_slow.lib``, ``_typ``, ``_fast``
     - 1,105,247, 1,114,179, 1,111,419
     - 477,864, 481,481, 481,723

Closed and open
---------------

Closed since release 1.1:

- The top view check on the sign-off's parasitics: 336 of 336 items, against 335. The
  sign-off's extraction still gives double-width wire the minimum width's resistance. The
  shorter clock nets keep that out of the check's tolerance, so no item of the pending list
  is left.

Nothing is open. Not run: the kit's extra DRC rules and its density rules at the top, which
the sign-off leaves out with ``[decks] extra_rules = false``, as at every release.
