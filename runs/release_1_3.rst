Release 1.3
===========

Release 1.3 of both levels is commit 44568b1. It answers the review of release 1.2 (the
points below), and differs from release 1.2 in the top's shift constraints, the top's clock
stage, and the lane views that the top's sign-off, the top's views and the hand-off read. The
lane's layout is the same as in releases 1.0 to 1.2, and the top's placement and route up to
``5_route`` are the same as in release 1.2 (the same DEF to the byte). On a clean checkout of
44568b1, with an empty build folder, we ran in order:

1. ``make signoff SIGNOFF_ARGS=--record``, which builds both levels from RTL to GDS, runs
   the whole sign-off of the lane and of the top, renews ``runs/signoff.csv`` and then runs
   the project's own checks (59 minutes, exit status 0),
2. ``make handoff``, ``make pictures`` and ``make integration-figures`` on the same build,
3. ``signoff run signoff/ptk_lane.toml --release`` and then
   ``signoff run signoff/ptk_top.toml --release`` on the same build (34 minutes for both).

The top's DRC with the kit's extra rules ran apart from these, on a build whose top DEF
(``8_shift.def``) is the same file to the byte (point 1 below).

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
The pending list of the sign-off (``signoff/pending``) is empty.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``ptk_lane``
     - ``ptk_top``
     - ``ptk_top`` at release 1.2
   * - setup, slow corner, functional mode
     - +0.262 ns
     - +0.302 ns
     - +0.400 ns
   * - hold, fast corner
     - +0.122 ns
     - +0.119 ns
     - +0.127 ns
   * - setup, slow corner, shift mode
     - +23.790 ns
     - +1.559 ns
     - +1.629 ns
   * - clock-pin slew, typical corner
     - 96 ps
     - 131 ps
     - 137 ps
   * - static IR drop
     - 0.041%
     - 0.044%
     - 0.043%
   * - power, typical corner, workload
     - 21.7 mW
     - 95.3 mW
     - 95.3 mW
   * - placed cells
     - 44,517
     - 33,334
     - 33,849
   * - standard-cell area
     - 652,923 um2
     - 587,606 um2
     - 591,903 um2
   * - mutants, all modules and control logic, own bench alone (release run)
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered, own bench alone
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The top's worst setup item is a path inside the merger (+0.302 ns). The reset ports no
longer lead the list: the worst recovery item is +3.335 ns. In flat timing the worst setup
is +0.126 ns, on the same merger path, against +0.228 ns at release 1.2 (a lane's memory
read). Its launching flop's clock arrives 0.34 ns after the capturing flop's (2.735 against
2.395 ns), a spread that the clock stage's rounds left in the top's tree.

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
     - setup +0.126 ns (func slow) and +2.957 ns (shift slow), hold +0.076 ns (fast, both
       modes); ``core_clk`` spread 0.460 ns slow and 0.270 ns fast over 20,985 flops;
       insertion at most 3.052 ns slow and 1.392 ns fast; lane clock pins 0.017 ns apart
       (slow) and 0.018 ns (fast); top flops from -0.240 ns (slow) to +0.159 ns (fast) of
       trunk and lane latency
   * - floorplan report (``make floorplan-report``)
     - PASS, 6 items
     - lane 53.15% at placement (target 52% within 4 points), 56.88% routed; top 79.64%;
       channels 39.84 um
   * - clock-net report (``make clock-nets``)
     - PASS at both levels
     - lane 0 of 452 and top 0 of 559 nets above the leaves with exceptions
   * - top view against flat timing (``make top-view-check``)
     - PASS, 336 items
     - ``core_clk`` clock tree paths at the fast corner -0.051 ns (latest) and -0.022 ns
       (earliest), tolerance 0.068 ns; every port within 0.133 ns (slow, tolerance 0.291)
       and 0.064 ns (fast, tolerance 0.125)
   * - the same on the hand-off parasitics (``make top-view-check-handoff``)
     - PASS, 336 items
     - every port within 0.009 ns (slow) and 0.005 ns (fast), clock tree paths within
       0.001 ns, against 0.104 ns, 0.044 ns and 0.061 ns at release 1.2

Points of the review of release 1.2
-----------------------------------

1. **Top DRC without the kit's extra rules.** ``signoff/ptk_top_extra_rules.toml`` differs
   from ``signoff/ptk_top.toml`` only in ``extra_rules = true``. ``signoff run
   signoff/ptk_top_extra_rules.toml --only drc -j 4`` on the release layout:
   PASS, 862 KLayout rules, 0 markers, 6,088 s (101 minutes, beside the release run on a
   loaded machine), with the notes "density was not checked" and the lane and the settings
   memories checked as black boxes (the lane passed the extra rules in its own runs). The
   layout is the same as the release's: ``8_shift.def`` is the same file to the byte, and
   the GDS differs only in the write dates of its library and structures.
   The same configuration had passed on release 1.2's GDS as well (862 rules, 0 markers, 71
   minutes). Fill and the density rules are left to the chip, as "Varese-PTK integration
   notes", section "Fill and density", states.
2. **Earliest top flop inside its window.** The clock stage now times against the
   sign-off's extraction and runs in rounds, and its figures hold in flat timing to 0.02
   ns. The earliest top flop keeps 0.010 ns to the bound (0.004 ns at release 1.2), short
   of the 0.05 ns asked, because the route after the first round routes the whole clock
   network again. Open, with the record "Top clock stage in rounds".
3. **Delay cells on the core reset port.** The cells were for shift-mode removal checks
   from ``ring_rst_n`` and ``smp_rst_n`` through the bypassed synchronizers into core
   flops, a release that the tester never makes. The shift constraints now hold the reset
   ports at 1. No delay cell sits on any reset port's path. Record "Shift-mode resets and
   the delay cells on the core reset".
4. **Lane views at nominal RC.** The lane views that the top's sign-off, the top's views and
   the hand-off read are timed on the lane's SPEF of their corner. On the hand-off
   parasitics the top view check now agrees with flat timing to 0.009 ns on every port.
   The top's own stages keep views on the nominal extraction: read by them, the corner views
   moved the top's placement, the tree builder built a ``core_clk`` tree 0.4 ns slower, and
   flat timing (+0.261 ns) and the top view check (fast latency off by 0.111 ns) failed on
   it. What this leaves out is written in "Implementation flow", section "Lane views".
5. **CI time.** The CI steps run side by side. CI's run of 872c630 passed in 678 s, and the
   README gives every time with its run.
6. **Lane mutant 90.** It is equivalent, for the reason given in "Verification", section
   "Mutants". In both runs of this release the sign-off set it aside by rule and drew
   another. The survivors at the release run are lane 0, 6, 96 and 102 and top 1, 22 and
   95, as in releases 1.0 to 1.2.

Hand-off files
--------------

``make handoff`` built every file below into ``build/handoff/ptk_lane/`` and
``build/handoff/ptk_top/``, and each mode's written SDC read back with the same worst slack
as the mode's own SDC at all three corners (24 of 24 comparisons). The lane's GDS, LEF,
netlist and SPEF files are the same as in releases 1.0 to 1.2, and its Liberty views are
now timed on each corner's SPEF. Sizes are in bytes. None of these files is committed.

.. list-table::
   :header-rows: 1

   * - file
     - ``ptk_lane``
     - ``ptk_top``
   * - ``NAME.gds``
     - 57,688,994
     - 116,559,320
   * - ``NAME.lef``
     - 204,188
     - 80,702
   * - ``NAME.v``
     - 7,685,600
     - 9,459,523
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - 74,861,918 each (typical 6 bytes less)
     - 74,863,009 each (typical 6 bytes less)
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - 174,004 and 174,577
     - 344,631 and 344,038
   * - ``NAME_func_slow.lib``, ``_typ``, ``_fast``
     - 1,103,163, 1,111,971, 1,111,094
     - 467,509, 471,428, 467,191
   * - ``NAME_shift_slow.lib``, ``_typ``, ``_fast``
     - 1,105,034, 1,113,990, 1,113,011
     - 461,465, 465,432, 461,203

Timed on the hand-off parasitics with the lanes' views, the top's worst setup at the slow
corner is +0.017 ns (``u_merger.g_lane[1].u_fifo.write_pointer[2]`` to
``u_merger.stage0_rate[11]``), against +0.302 ns on the sign-off's parasitics and +0.250 ns
in release 1.2's hand-off. The hand-off SPEF scales the flow's extraction by 1.11 in both
resistance and capacitance at the slow corner, where the sign-off scales capacitance alone
by 1.12.

Closed and open
---------------

Open: the margin of the earliest top flop (point 2), 0.010 ns to the bound of 0.25 ns
against the 0.05 ns that the review asked for. The bound itself is met. Not run: the kit's
density rules at the top, which belong to the chip with its fill.
