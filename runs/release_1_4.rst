Release 1.4
===========

Release 1.4 of both levels is commit 8e9f24b. It repeats release 1.3 with the one point of
the review of release 1.2 that release 1.3 left open (point 2, the margin of the earliest
top flop) closed, and differs from release 1.3 only in the top's clock stage (``6_clock``)
and in the ECO stage's slew repair on the routed wires. The lane's layout is the same as in
releases 1.0 to 1.3, and the top's placement and route up to ``5_route`` are the same as in
release 1.3 (the same DEF to the byte). On a clean checkout of 8e9f24b, with an empty build
folder, we ran in order:

1. ``make signoff SIGNOFF_ARGS=--record``, which builds both levels from RTL to GDS, runs
   the whole sign-off of the lane and of the top, renews ``runs/signoff.csv`` and then runs
   the project's own checks (50 minutes, 3,029 s, exit status 0),
2. ``make handoff``, ``make pictures`` and ``make integration-figures`` on the same build,
3. ``signoff run signoff/ptk_lane.toml --release`` and then
   ``signoff run signoff/ptk_top.toml --release`` on the same build (29 minutes for both, 682 s and 1,035 s),
4. beside step 3, ``signoff run signoff/ptk_top_extra_rules.toml --only drc -j 4`` with an
   output folder of its own on the same build. It had not finished after 2 hours and 50
   minutes, when this record was written (one deck of the extra rules still running).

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
     - ``ptk_top`` at release 1.3
   * - setup, slow corner, functional mode
     - +0.262 ns
     - +0.484 ns
     - +0.302 ns
   * - hold, fast corner
     - +0.122 ns
     - +0.124 ns
     - +0.119 ns
   * - setup, slow corner, shift mode
     - +23.790 ns
     - +1.623 ns
     - +1.559 ns
   * - clock-pin slew, typical corner
     - 96 ps
     - 131 ps
     - 131 ps
   * - static IR drop
     - 0.041%
     - 0.045%
     - 0.044%
   * - power, typical corner, workload
     - 21.7 mW
     - 95.3 mW
     - 95.3 mW
   * - placed cells
     - 44,517
     - 33,367
     - 33,334
   * - standard-cell area
     - 652,923 um2
     - 586,933 um2
     - 587,606 um2
   * - mutants, all modules and control logic, own bench alone (release run)
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered, own bench alone
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The release runs' survivors are those of releases 1.0 to 1.3: lane 0, 6, 96 and 102, top 1,
22 and 95. The lane's run set its mutants 90 (run record "Release 1.3", point 6) and 106
aside by rule and drew others, and the top's run did so with its mutants 0 and 106.

The top's worst setup item is no longer the merger path of release 1.3 (+0.302 ns), whose
launching flop the clock stage's rounds had left 0.34 ns after its capturing flop. In flat
timing the worst setup is a lane's memory read again (``u_lane0/u_cov1.read_data[62]``,
+0.228 ns), as at release 1.2, against +0.126 ns at release 1.3.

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
     - setup +0.228 ns (func slow) and +2.761 ns (shift slow), hold +0.109 ns (fast, both
       modes); ``core_clk`` spread 0.357 ns slow and 0.216 ns fast over 20,985 flops;
       insertion at most 3.006 ns slow and 1.373 ns fast; lane clock pins 0.015 ns apart
       (slow) and 0.012 ns (fast); top flops within 0.177 ns (slow) and 0.147 ns (fast) of
       trunk and lane latency
   * - floorplan report (``make floorplan-report``)
     - PASS, 6 items
     - lane 53.15% at placement (target 52% within 4 points), 56.88% routed; top 79.63%;
       channels 39.84 um
   * - clock-net report (``make clock-nets``)
     - PASS at both levels
     - lane 0 of 452 and top 0 of 563 nets above the leaves with exceptions
   * - top view against flat timing (``make top-view-check``)
     - PASS, 336 items
     - ``core_clk`` clock tree paths at the fast corner -0.052 ns (latest) and -0.023 ns
       (earliest), tolerance 0.068 ns; every port within 0.127 ns (slow, tolerance 0.291)
       and 0.067 ns (fast, tolerance 0.125)
   * - the same on the hand-off parasitics (``make top-view-check-handoff``)
     - PASS, 336 items
     - every port within 0.010 ns (slow) and 0.004 ns (fast), clock tree paths within
       0.001 ns

Point 2 of the review of release 1.2
------------------------------------

**Earliest top flop inside its window.** Done when the top flops keep at least 0.05 ns to
each bound of the window of 0.25 ns at both corners in flat timing. At release 1.4 every top
flop lies within 0.177 ns of trunk and lane latency at the slow corner (earliest
``u_registers.disp_scale[14]``, -0.177 ns) and within 0.147 ns at the fast corner (latest
``u_dealer.g_channel[1].fetch_entry[37]``, +0.147 ns), so it keeps at least 0.073 ns to
each bound. At release 1.3 it kept 0.010 ns.

The first round's edited clock nets had left the clock layers in four places at the north
end of the centre channel, where no double-spaced track was left beside the held trunk and
tree nets, and the stage then routed the whole clock network again, which spread the top's
flops from 0.30 to 0.47 ns. The clock pass now lets the held nets beside such a fault go
with their wires (101 of them here) and routes them with the edited nets, and a second full
round trims the tree on the wires that the first round's route left. No round routed the
whole network again. Record "Top clock stage in rounds", section "Held nets let go, and a
second full round", with the trials that were dropped.

The first trial of the change also showed a data net that the ECO stage's incremental route
had taken 1 mm round the south strip's congestion, at 0.83 ns of slew against 0.8 in the
sign-off. The ECO stage now repairs once more on the routed wires where a pin comes within
10% of its slew limit. In this run no pin came that close (the sign-off's worst data pin is
``load_slew48/A`` at 0.658 ns), so the second repair did not run; it was exercised on a trial
build with the threshold raised, where it ran and routed without error.

The other five points stay as release 1.3 closed them (run record "Release 1.3"). The top's
DRC with the kit's extra rules was started on this release's layout (step 4) but had not
finished when this record was written, so the last complete run of the extra rules is the
one on release 1.3's layout (862 rules, 0 markers). The sign-off's own DRC of this release,
without the extra rules, passed at both levels.

Hand-off files
--------------

``make handoff`` built every file below into ``build/handoff/ptk_lane/`` and
``build/handoff/ptk_top/``, and each mode's written SDC read back with the same worst slack
as the mode's own SDC at all three corners (24 of 24 comparisons). The lane's netlist and
SPEF files are the same as in release 1.3 to the byte, and so are its LEF and Liberty
views in size. Sizes are in bytes. None of these files is committed.

.. list-table::
   :header-rows: 1

   * - file
     - ``ptk_lane``
     - ``ptk_top``
   * - ``NAME.gds``
     - 57,688,994
     - 116,276,702
   * - ``NAME.lef``
     - 204,188
     - 82,577
   * - ``NAME.v``
     - 7,685,600
     - 9,463,987
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - 74,861,918 each (typical 6 bytes less)
     - 74,606,279 each (typical 6 bytes less)
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - 174,004 and 174,577
     - 343,678 and 343,092
   * - ``NAME_func_slow.lib``, ``_typ``, ``_fast``
     - 1,103,163, 1,111,971, 1,111,094
     - 462,146, 468,260, 465,387
   * - ``NAME_shift_slow.lib``, ``_typ``, ``_fast``
     - 1,105,034, 1,113,990, 1,113,011
     - 456,058, 462,238, 459,285

Timed on the hand-off parasitics with the lanes' views, the top's worst setup at the slow
corner is +0.233 ns, against +0.017 ns in release 1.3's hand-off, where the merger path
bound. Hold there is +0.132 ns at the fast corner.

Closed and open
---------------

Every point of the review of release 1.2 is closed. Not finished: the top's DRC with the kit's
extra rules on this release's layout (step 4). Not run: the kit's density rules at the top,
which belong to the chip with its fill.
