Clock nets on Metal4 and Metal5
===============================

The fix below was tried on 4cf2362 and is not in the flow. Together with the top's clock
stage, which came after it (run record "Top, core_clk distribution and shift-mode
resets"), it failed: the buffers that the clock stage puts behind leaf drivers make new
nets above the leaves without the double rule, routed among the signals (739 of the top's
1,295 nets with exceptions, 663 of them such nets), and the rebuilt top's tree came out
later than the lanes, so the delay line could not be set (no stage at the tree stage). The
flow keeps the earlier routing, and the report keeps the derived reach of 1.95 um. Since
bf9051e both levels route their clock nets first, and both pass the report (section "The
top's clock pass in the flow").

The clock-net report (``make clock-nets``) found short Metal2 and Metal3 pieces on a third
of the clock nets above the leaves. On the layouts of 4cf2362, 136 of the lane's 451 nets and
257 of the top's 613 failed, every one of them on the double rule. The runs below first read
those pieces, then moved the clock nets into a routing pass of their own, and last set the
report's pin-access reach from the cells' pins. All figures come from ``make gds-lane
lane-views gds-top`` at 4 cores, with the working tree on 4cf2362 for "after".

What the pieces were
--------------------

We listed every Metal1 to Metal3 piece beyond the report's reach with its length, the
nearest pin of its net, the supply shapes around that pin, the nearby blocks and the
global route's guides of the net (``8_grt.guide`` and ``4_grt.guide``). Each failing net is
counted once, under the first cause that fits.

.. list-table:: Failing nets by cause, 4cf2362, reach 3.6 um
   :header-rows: 1

   * - cause
     - lane
     - top
   * - net into a clock gate's clock pin, which the global route takes for a leaf and routes
       on the signal layers
     - 33
     - 27
   * - net into a lane's clock pin, the same
     - 
     - 3
   * - short hop wholly below Metal4 (a gate to the buffer behind it, neighbouring buffers)
     - 49
     - 64
   * - pin within 2.5 um of a rail's via stack to TopMetal1
     - 27
     - 81
   * - pin within 20 um of a memory or a lane
     - 
     - 27
   * - other pin access among the signal wires
     - 26
     - 46
   * - narrow Metal5 only: jogs at rail stacks, two ports along the die's edge
     - 1
     - 9
   * - total
     - 136
     - 257

The lane's pieces were 5.3 um long at the median and 69% lay within 8 um of a pin. The top's
were 9.5 um, and 30% lay that close. Most ended at the A pins of ``sg13g2_buf_2`` and
``sg13g2_buf_8``. Of the lane's 380 pieces, 210 lay in gcells that the global route guided on
Metal1 to Metal3 (a pin's own gcell, or all of a leaf net), 90 in gcells guided on Metal4
and Metal5 only, and 80 outside the net's guides (top: 475, 383 and 469 of 1,327). The
detailed router therefore left the guides' layers where a lower one was cheaper.

Tries that did not help, on the lane's route stage:

- Guides rewritten to Metal4 and Metal5 outside the pins' gcells, or with Metal1 to Metal3
  kept only within 1 um of a pin: 136 and 136.
- Vias kept inside the Metal1 pins: 137. Another router seed: 136.
- The rule given 0.8 um width and spacing on Metal2 and Metal3: 109, with 442 um of those
  pieces written narrow instead.
- Every net routed on Metal4 and Metal5 only: 13, but the signals did not close
  (118,000 markers). Routed first, alone, the clock nets reach Metal4 through a stack on
  nearly every pin, so room above the pins is not what they lacked.

Cause
-----

The detailed router routes the clock nets together with everything else, and at a clock
cell's pin it takes the cheapest way out, which is a few microns on Metal2 or Metal3 among
the neighbours' pin access. Rerouting a clock net to make way for another net does the same.

Routed alone, the clock nets showed four smaller causes, each of which left a narrow piece:

- A double-width wire on the first two Metal5 tracks beside a rail cannot pass the rail's
  via stack to TopMetal1 (a 0.62 um pad) at 0.42 um, and the router stepped it aside with a
  wrong-way jog written at the default width.
- Wires on the first track beside a lane, 0.42 um off its outline, were written narrow.
- A port's wire ran 10 to 18 um at the default width along the top's edge on Metal5.
- The top's global route adds upper-layer tracks off the cells' grid, and 32% of the clock
  wire followed them (0.0% in the lane), with odd jogs at the lanes' clock pins.

Fix
---

All changes are in the shared stage scripts, so both levels take them.

- ``flow/lib/route.tcl`` routes the nets with the double rule first, before its global route,
  with every other net marked special, which the router leaves alone. The pass runs on
  Metal4 and Metal5 only, with keep-outs for the pass: Metal5 within 0.52 um of each rail, the
  2 um of Metal5 nearest the north and south edges, and a 0.2 um ring on Metal4 and Metal5
  round each block, open for 2 um either side of its clock pins. The pass takes 1 to 5 s.
- The clock nets are then held (wire type ``FIXED``) while the rest are routed. The router
  keeps only the layer's spacing from held wire, so a thin keep-out frames each double-width
  piece 0.24 um off, and other wires stay at least 0.46 um away. A second call with everything free
  only checks the route. These procedures are in ``flow/lib/route_layers.tcl``, whose layer
  adjustments became a procedure called from ``flow/lib/global_route.tcl`` and ``route.tcl``.
- ``flow/lib/eco.tcl`` holds the clock nets the same way during its reroute. Without that, the
  reroute moved 65 of the lane's clock nets and 33 of the top's out of the way of the new
  cells (26 and 12 exceptions again). A clock net whose pins the edits change is left free
  (none did, at either level).
- ``scripts/clock_nets.py`` takes a pin-access reach of 1.95 um in place of half a gcell.
  The derivation from the pins, the via stack and the tracks is in "Own checks across the
  levels", section "Clock-net layers and widths".

A first version held the clock nets without the frames, which passed the report but left 80
places in the lane where a signal ran 0.216 um from a double-width clock wire. With the frames
no double-width piece has another net's metal within 0.42 um on Metal4 or Metal5, at either
level, against none before as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (4cf2362)
     - after
   * - lane clock nets above the leaves, with exceptions (reach 3.6 um)
     - 451, 136
     - 451, 0
   * - the same at the new reach of 1.95 um
     - 451, 240
     - 451, 0
   * - top clock nets above the leaves, with exceptions (reach 3.6 um)
     - 613, 257
     - 602, 0
   * - the same at 1.95 um
     - 613, 350
     - 602, 0
   * - router markers and antenna violations, route and ECO stages, both levels
     - 0 and 0
     - 0 and 0
   * - clock wire written narrow (``TAPER``), lane and top
     - 947 um, 1,290 um
     - 630 um, 639 um
   * - lane ECO, slow setup and fast hold (``eco.txt``)
     - +0.255, +0.100 ns
     - +0.240, +0.102 ns
   * - top ECO, slow setup and fast hold (``eco.txt``)
     - +0.268, +0.101 ns
     - +0.232, +0.088 ns
   * - lane flop clock spread and latest arrival, slow, flow extraction
     - 0.212 ns, 1.800 ns
     - 0.222 ns, 1.848 ns
   * - top core_clk tree after the tree stage, slow: mean insertion, spread
     - 2.498 ns, 0.318 ns
     - 2.486 ns, 0.227 ns
   * - sign-off, lane: setup func slow, hold func fast
     - +0.235, +0.105 ns
     - +0.220, +0.100 ns
   * - sign-off, top: setup func slow, hold func fast
     - +0.276, +0.116 ns
     - +0.091, +0.116 ns
   * - levels from RTL to GDS
     - 1 min 58 s
     - 1 min 52 s

The sign-off rows come from ``signoff run ... --only routing,antenna,slack,electrical,clocks,parasitics``
on both trees. The lane passed all six checks in both. Routing passed at both levels in
both, with the note::

  note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The lane's clock arrives 0.04 ns later, since no clock net takes a shortcut below Metal4
now. The lane's views change with it, and the top's placement and tree are rebuilt from them
(602 clock nets against 613). Run on the old top (its placement, tree and lane views of
4cf2362), the new route and ECO stages give 613 nets with no exception and an ECO setup of
+0.369 ns and hold of +0.101 ns, so the top's lower slack comes from the rebuilt top and not
from the routing.

Not run or open
---------------

- The top's sign-off setup is +0.091 ns, on a recovery path from ``u_core_output_reset`` to
  the merger's FIFO of ``u_lane3``, against +0.276 ns before. The ECO round repaired
  it only to +0.232 ns of its 0.5 ns margin.
- The top's shift mode fails removal and hold on ``smp_rst_n`` and ``ring_rst_n`` in both
  trees (before: -2.003 ns, after: -1.495 ns at the slow corner). The top's electrical check
  now fails on two hold buffers in shift mode (0.838 ns of slew against 0.8), where it
  passed before.
- No whole sign-off run was made, so drc, lvs, IR drop, power and the flat reports are not
  checked on these layouts.
- ``tests/cases/clock_nets_reach.def`` holds a stub 1.5 um from its pin and one 2.3 um from
  it. The report passes the first and fails the second at 1.95 um, and passed both at
  3.6 um. No make target runs it yet.
- The top's tree changes with every change of the lane's views, so the top's figures above
  hold for this lane only.

The top's clock stage in the clock pass
---------------------------------------

This section records a working tree on cfdfed4 with the clock-first routing above, the
changes below, and ``make gds-lane lane-views gds-top`` at the Makefile's thread counts. It
is not in the repository: the top still fails the report, and the clock stage no longer
meets its own window, so release 1.0 keeps the flow without the clock-first pass.

Cause
~~~~~

The clock stage (``6_clock``) and the ECO stages edit the routed tree: they size leaf
drivers and trunk cells, put buffers behind them and change the delay line. The nets that
they make or whose pins they change were routed among the signals, without the rule where
they were new. On the first build, 75 of the top's 624 nets above the leaves had
exceptions after ``6_clock`` and 78 after ``8_shift``, all of them nets that the stages had
touched. With the rebuilt placement the tree builder also made a tree of 14 levels whose
flops came out later than the lanes' flops with no delay line at all.

Fix
~~~

- ``flow/lib/route_layers.tcl`` holds the clock pass, the walk of the tree that gives the
  rule (moved from ``cts.tcl``) and ``reroute_after_edits``, which ``clock_balance.tcl``,
  ``eco.tcl`` and ``eco_shift.tcl`` call after their edits. It gives the rule to every net
  above the leaves that lacks it and takes the wires off the nets that are new or whose
  pins changed. If any changed, every signal net loses its wires as well, the changed nets
  get a clock pass with the unchanged clock nets kept, and the signals are routed anew from
  a global route around the held clock nets. Where a changed net is still off the clock
  layers, the whole clock network is routed again in one pass.
- Two earlier tries did not hold. With only the signals' wires within 1 um of the changed
  pins taken off, nine pins were shut in (``DRT-0073``) and then 13 nets took Metal3 round
  the signals' Metal4 and Metal5. A second pass of the faulty nets with the clock nets in
  their boxes put two nets of 1,000 um on Metal2 in a channel.
- ``flow/ptk_top/trunk.tcl`` keeps at least three stages in the delay line at the tree
  stage (``delay_line_min_stages`` in ``flow/ptk_top/setup.tcl``) and meets a tree that is
  too late with a lag of the same cells between the trunk's root and its centre. The clock
  stage may shorten the line by up to four stages, down to one.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - cfdfed4
     - this tree
   * - lane nets above the leaves, with exceptions
     - 451, 240
     - 451, 0
   * - top nets above the leaves, with exceptions
     - 1,379, 1,131
     - 2,570, 7
   * - lane ECO, slow setup and fast hold (``10_eco``)
     - +0.220, +0.083 ns
     - +0.200, +0.094 ns
   * - lane shift round, slow setup and fast hold (``11_shift``)
     - +0.254, +0.118 ns
     - +0.239, +0.119 ns
   * - top route stage, slow setup and slow hold (``5_route``)
     - -0.022, -0.016 ns
     - +0.067, -0.048 ns
   * - top last round, slow setup and fast hold (``8_shift``)
     - +0.562, +0.130 ns
     - +0.498, +0.142 ns
   * - top, delay line after the tree stage and after the clock stage
     - 8 and 6 stages
     - 5 and 1 stages
   * - top flops after the clock stage, routed again, slow
     - 2.889 to 3.127 ns, lanes at 3.015 ns
     - 2.853 to 3.464 ns, lanes at 3.056 ns
   * - lane pins after the clock stage, slow
     - 1.328 to 1.371 ns
     - 1.338 to 1.376 ns
   * - router markers, lane and top
     - 0 and 0
     - 0 and 0
   * - antenna violations, top ``8_shift``
     - 0
     - 25
   * - top ``6_clock`` run time
     - about 4 min
     - 9 min 44 s

The lane passes the report at every stage. The top's seven exceptions are all Metal3 or
Metal2 pieces of 2.6 to 4.3 um just beyond the reach, six of them on nets behind buffers
that the clock stage added (``leaf_trim_*``) and one on a tree net. Each is a hop under a
Metal4 or Metal5 crossing near a rail, which the stage's own look at its nets after the
pass did not count.

Not met or open
~~~~~~~~~~~~~~~

- The clock stage misses its window. The routed tree of this placement spread from 2.865 to
  4.030 ns at five stages, the line went to one stage and the latest flops still ended
  0.41 ns after the lanes' flops, beyond the 0.25 ns allowed. The full new route of the clock
  nets after the edits also moved the arrivals by up to 0.3 ns against the timing of the
  edits.
- A lag added by the clock stage itself, tried once, made the top flops end 0.44 ns early
  instead, with 3,836 clock nets whose held frames left the ECO's route with three router
  markers, so the extraction of ``7_eco`` refused the layout. That lag is not in the tree.
- The antenna check of the top's ``8_shift`` finds 25 nets. Flat timing, the sign-off
  checks and the report of ``make clock-nets`` on a clean build of this tree were not run.

Lane clock pass in the flow
---------------------------

Since b806198 the lane routes its clock nets with the clock pass of the section above
(``clock_first_route`` in its settings): alone on Metal4 and Metal5 ahead of the global
route, held while the signals and the two ECO rounds are routed. The top keeps the ordinary
route, since with the passes its clock stage missed its window. In the flow this gave the
lane 0 exceptions after every stage, with the 11_shift round at +0.182 ns slow setup and
+0.122 ns fast hold, no router marker and a clean antenna check.

Report of release 1.0
---------------------

From ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 6fdad99, the commit of
release 1.0. The lane passes with 0 exceptions. The top fails: 1,241 of its 1,520 nets
above the leaves have exceptions, among them 822 nets that its clock stage makes behind
leaf drivers (``leaf_trim_*``), which carry the default rule. Lines are cut at 200
characters.

::

  Clock nets above the leaf level of ptk_lane in build/lane/11_shift.def
  clock ports core_clk; allowed layers Metal4 Metal5 at twice the minimum width and spacing
  OK         core_clk                                 depth 0  pins 2   rule clock_double  wires Metal4:11.64,Metal5:0.96 narrow - stubs Metal1:0.00,Metal2:0.00,Metal3:0.00,Metal4:0.96 (7)
  OK         clknet_0_core_clk                        depth 1  pins 7   rule clock_double  wires Metal4:696.75,Metal5:566.76 narrow - stubs Metal1:0.00,Metal2:0.00,Metal3:0.03,Metal4:0.21 (37)
  PASS clock nets ptk_lane: 452 nets above the leaf level, 0 with exceptions

  Clock nets above the leaf level of ptk_top in build/top/pnr/8_shift.def
  clock ports core_clk ring_clk smp_clk; allowed layers Metal4 Metal5 at twice the minimum width and spacing
  OK         clknet_0_ring_clk                        depth 1  pins 2   rule clock_double  wires Metal4:1178.95,Metal5:25.30 narrow - stubs Metal1:0.00,Metal2:0.42,Metal3:1.72 (12)
  OK         delay_line_0_clock                       depth 1  pins 2   rule clock_double  wires - narrow - stubs Metal1:0.00,Metal2:3.36,Metal3:2.40 (8)
  EXCEPTION  core_clk                                 depth 0  pins 3   rule clock_double  wires Metal4:1.68,Metal5:17.02 narrow - stubs Metal1:0.00,Metal2:1.92,Metal3:0.32,Metal4:0.67 (17): 12 excep...
  EXCEPTION  ring_clk                                 depth 0  pins 2   rule clock_double  wires - narrow - stubs Metal1:0.00,Metal2:0.96,Metal3:1.22,Metal4:0.80 (7): 3 exceptions, Metal3 wire 2.04 u...
  EXCEPTION  smp_clk                                  depth 0  pins 2   rule clock_double  wires Metal4:23.11 narrow - stubs Metal1:0.00,Metal2:0.00,Metal3:0.24,Metal4:1.05 (7): 2 exceptions, Metal3 ...
  FAIL clock nets ptk_top: 1520 nets above the leaf level, 1241 with exceptions

The top's clock pass in the flow
--------------------------------

With b806198 the lane routed its clock nets first, but the top still routed them among the
signals, because the clock pass together with a rebuilt top placement had missed the clock
stage's window (section "The top's clock stage in the clock pass"). We read the top's routed
tree again before trying once more.

What the tree showed
~~~~~~~~~~~~~~~~~~~~

On the top's placement of release 1.0 the tree builder's tree has up to 16 levels, with
``sg13g2_buf_2`` cells driving up to 450 um of Metal5 at its deeper levels. Its flops were
estimated at 2.170 to 2.405 ns after the tree stage, and read 2.568 to 3.278 ns at the slow
corner once routed among the signals. Routed first in the clock pass, on the same
placement, they read 2.607 to 3.162 ns. The clock pass itself therefore does not make the
top late. The 0.41 ns of the earlier try came with the rebuilt placement and the second
full routing of every clock net after the edits, which the edits had not been timed on.

Fix
~~~

- ``flow/ptk_top/setup.tcl`` sets ``clock_first_route`` at the top too, so its route stage
  runs the clock pass and holds the clock nets as in the lane.
- ``flow/lib/clock_balance.tcl`` takes the clock nets' pins before its edits and ends with
  ``reroute_after_edits``, as the ECO stages do, in place of a plain detailed route.
- In ``flow/lib/route_layers.tcl`` the first pass of ``reroute_after_edits`` now holds the
  unchanged clock nets with the frames of the signal route, so that new nets keep the double
  spacing from them. Where the pass of the whole network still leaves a net with a piece
  below Metal4 or narrow, those nets are routed first and alone, and the others behind them
  with the first ones held.

Results
~~~~~~~

The runs of the working tree and the clean build of bf9051e (``make signoff
SIGNOFF_ARGS=--record``) gave the same figures. "Before" is the top at 3b8844c, built the
same way, with release 1.0's sign-off figures.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - bf9051e
   * - top nets above the leaves, with exceptions (``make clock-nets``)
     - 1,520, 1,241
     - 1,346, 0
   * - top clock stage: leaf drivers trimmed, delay line stages
     - 506, 1
     - 460, 1
   * - top flops after the clock stage, routed again, slow (lane flops)
     - 2.724 to 3.046 ns (2.859 ns)
     - 2.754 to 3.001 ns (2.868 ns)
   * - the same, fast
     - 1.226 to 1.413 ns (1.293 ns)
     - 1.258 to 1.475 ns (1.317 ns)
   * - lane pins after the clock stage, slow and fast
     - 0.053 and 0.021 ns apart
     - 0.043 and 0.046 ns apart
   * - clock passes in the clock stage: nets, and nets left off the clock layers
     - none
     - 785 changed (12 left), 1,348 (3 left), 3 first and then 1,345
   * - top ``7_eco``, slow setup and fast hold
     - 
     - +0.066, +0.102 ns
   * - top ``8_shift``, slow setup and fast hold, functional mode
     - 
     - +0.428, +0.132 ns
   * - router markers and antenna violations, top ``6_clock`` to ``8_shift``
     - 0 and 0
     - 0 and 0
   * - other nets' metal within 0.42 um of a double-width clock piece, top ``8_shift``
     - 
     - 0 (clock and signal nets)
   * - top ``6_clock`` run time at 8 threads
     - about 7 min
     - 7 min
   * - sign-off, top: setup func slow, hold at the fast corner (both modes)
     - +0.559, +0.120 ns
     - +0.277, +0.122 ns
   * - flat timing: setup func slow, top flops' worst distance from the lanes' flops
     - +0.228, +0.204 ns
     - +0.094, +0.184 ns
   * - top view against flat timing (``make top-view-check``)
     - 336 of 336
     - 335 of 336

The stage's own look at its nets (``clock_net_faulty``) still counts three nets after the
last pass (``clknet_0__00471_``, ``clknet_0__00473_`` and ``trunk_east_3_clock``). It takes
every shape of a net, the router's patches on Metal4 and Metal5 among them, for a wire, and
these three carry only such patches beside their double-width wires. The report reads the
router's patches as pin access and passes all three with no narrow wire. The spacing figure
comes from a session that reads the routed DEF and measures, on Metal4 and Metal5, every
shape of another net against each double-width piece, vias by their own layer's pad. It is
not part of the flow. The top has 1,346 nets above the leaves against 1,520, since the clock
stage put 649 buffers behind leaf drivers against 822. Routed first, the tree came to the
stage with a smaller spread (top flops 2.559 to 3.051 ns against 2.522 to 3.153 ns), so fewer
drivers needed trimming.

The top's setup margin halved. Its worst path, in the sign-off and in flat timing, leaves
the merger's FIFO write pointers, which hang on the top's latest leaves (run record
"Release 1.1"). The top view check now fails on the latest ``core_clk`` arrival at the fast
corner, 0.079 ns against its tolerance of 0.068 ns. The sign-off's extraction reads the
clock pass's double-width wire at the resistance of the minimum width, and the flow's, from
which the view is written, at half of it. That item stands in ``signoff/pending``, with
its analysis in "Release 1.1".

Report of release 1.1
---------------------

From ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of bf9051e, the commit of
release 1.1. Both levels pass. Lines are cut at 200 characters.

::

  Clock nets above the leaf level of ptk_lane in build/lane/11_shift.def
  clock ports core_clk; allowed layers Metal4 Metal5 at twice the minimum width and spacing
  OK         core_clk                                 depth 0  pins 2   rule clock_double  wires Metal4:11.64,Metal5:0.96 narrow - stubs Metal1:0.00,Metal2:0.00,Metal3:0.00,Metal4:0.96 (7)
  OK         clknet_0_core_clk                        depth 1  pins 7   rule clock_double  wires Metal4:696.75,Metal5:566.76 narrow - stubs Metal1:0.00,Metal2:0.00,Metal3:0.03,Metal4:0.21 (37)
  PASS clock nets ptk_lane: 452 nets above the leaf level, 0 with exceptions

  Clock nets above the leaf level of ptk_top in build/top/pnr/8_shift.def
  clock ports core_clk ring_clk smp_clk; allowed layers Metal4 Metal5 at twice the minimum width and spacing
  OK         core_clk                                 depth 0  pins 3   rule clock_double  wires Metal4:34.74,Metal5:5.76 narrow - stubs Metal1:0.00,Metal2:0.00,Metal3:0.00,Metal4:0.96 (11)
  OK         clknet_0_core_clk                        depth 2  pins 3   rule clock_double  wires Metal4:116.76,Metal5:901.44 narrow - stubs Metal1:0.00,Metal2:0.00,Metal3:0.00 (15)
  OK         leaf_trim_108_1_clock673                 depth 13 pins 2   rule clock_double  wires Metal5:0.96 narrow - stubs Metal1:0.00,Metal2:0.00,Metal3:0.37,Metal4:0.84 (13)
  OK         trunk_root_clock                         depth 1  pins 2   rule clock_double  wires Metal4:59.22,Metal5:51.84 narrow - stubs Metal1:0.00,Metal2:0.00,Metal3:0.00,Metal4:0.00 (11)
  PASS clock nets ptk_top: 1346 nets above the leaf level, 0 with exceptions

At release 1.2 (e388fbe) the top's tree was built anew, with its cells at most about
1,280 um apart, and its clock stage trims 48 leaf drivers where release 1.1 trimmed 460
(run record "Top clock tree and the sign-off's extraction"). The top has 605 clock nets
above the leaves, against 1,346 at release 1.1, most of the difference being the trim
buffers. Both levels pass again with no exception::

  PASS clock nets ptk_lane: 452 nets above the leaf level, 0 with exceptions
  PASS clock nets ptk_top: 605 nets above the leaf level, 0 with exceptions
