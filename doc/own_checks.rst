Own checks across the levels
============================

Varese-PTK is signed off one level at a time: the lane ``ptk_lane`` on its own, and the top
``ptk_top`` with the four lanes ``u_lane0`` to ``u_lane3`` as blocks timed by their Liberty
views. Three reports of our own look at what that leaves out: the whole block timed flat,
the floorplan with the clock figures, and the layers and widths of the clock trees. They read
the routed layouts and the sign-off runs' outputs, so ``make signoff`` runs them after its own
checks, and they are not CI steps. Each prints a PASS or FAIL line for every item and ends with
a count. A missing or empty input, an unparsed line, a failed session or a time-out is a FAIL,
and any FAIL makes the target exit non-zero.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result
   * - ``make flat-timing``
     - ``scripts/flat_timing.py`` with ``scripts/flat_timing.tcl``
     - ``build/reports/flat/flat_timing.txt``, ``clocks.json`` and one folder of reports a session
   * - ``make floorplan-report``
     - ``scripts/floorplan_report.py``
     - ``build/reports/floorplan.txt``
   * - ``make clock-nets``
     - ``scripts/clock_nets.py``
     - ``build/reports/clock_nets_ptk_lane.txt`` and ``clock_nets_ptk_top.txt``

``scripts/layout_files.py`` holds the LEF and DEF reading that the two Python reports share.

Flat timing
-----------

The top's netlist is linked with the lane's netlist, so every lane is timed cell by cell. The
top's SPEF is read first, and the lane's SPEF is read once below each lane instance
(``read_spef -path``). The timer joins the two parts of a net at the lane port, so a net that
crosses the boundary carries the wire of both levels. Every driver that has loads must then
have parasitics, or the session fails.

Each corner and mode is timed in a session of its own, two sessions at a time. The sessions
run in the layout tool (``FLAT_SESSION``, about 10 seconds each), and
``FLAT_SESSION="sta -no_init -exit"`` runs them in OpenSTA instead, at about two and a half
minutes each. On the layouts of 444bb13 (the top from before its ECO stage) the two agreed
within 1.3 ps on every clock arrival and within 2.1 ps on every WNS, and their TNS differed by
less than 0.5%.

.. list-table::
   :header-rows: 1

   * - input
     - default
   * - top netlist and SPEF
     - ``build/signoff/ptk_top/layout/final.v``, ``parasitics/slow_1p08V_125C.spef`` and
       ``fast_1p32V_m40C.spef``
   * - lane netlist and SPEF
     - the same files under ``build/signoff/ptk_lane``
   * - Liberty, slow corner
     - ``sg13g2_stdcell_slow_1p08V_125C`` and both memories at ``slow_1p08V_125C``
   * - Liberty, fast corner
     - ``sg13g2_stdcell_fast_1p32V_m40C`` and both memories at ``fast_1p32V_m55C``
   * - constraints
     - the top's functional and shift SDC, with the grade fragment they source

Each path can be given on the make command line (``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF_SLOW``
and so on). Until the top has a sign-off run, ``FLAT_TOP=standin`` writes the top's netlist
and SPEF from its routed DEF (``TOP_ROUTED_DEF``), with every net estimated from placement.
OpenROAD writes this stand-in, because the layout tool's SPEF of the same estimate left out
435 of the top's nets.

The SDC is read as after the clock tree, so its port budgets count from the mean clock
arrival, and every clock is propagated. The lane's own SDC is not read. Its only exceptions
are on ``lane_rst_n``, which in the flat netlist is driven by the top's reset synchronizer and
is timed in full.

Each session writes the setup and hold reports, the 50 worst endpoints of each, and the
worst paths through any lane port (``crossing_setup.rpt``, ``crossing_hold.rpt``). The
summary gives setup and hold WNS and TNS, the worst path into or out of each lane at each
side, and the clock figures below.

Clock figures
~~~~~~~~~~~~~

An arrival is the late arrival of the rising edge at a clock pin, with the grade's derates,
measured from the clock edge at the port. The sinks of a clock are the clock pins of every
edge-triggered register and memory it reaches. Clock gates are not sinks. The summary lists
each clock over its flops and over its flops and memories together, and the limits hold the
flops.

A lane's clock pin is timed at the first cell on its ``core_clk`` port net inside the lane
(``clkbuf_0_core_clk``). A lane's latency is the mean arrival at its flops less the arrival
at its clock pin.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - measured over
   * - insertion
     - 5.1 ns at most
     - the latest flop of each clock
   * - skew
     - 0.7 ns at most
     - all flops of each clock, lanes included
   * - lane spread
     - 0.3 ns at most
     - the flops of each lane
   * - trunk mismatch
     - 0.1 ns at most
     - the four lane clock pins
   * - top flops
     - within 0.25 ns
     - each top flop on ``core_clk``, against the mean of the four lanes' pin arrival plus
       latency

Setup and hold must also be met in every session. The limits are set once, in
``FLAT_LIMITS`` in the Makefile.

Floorplan report
----------------

The report reads the routed lane DEF (``LANE_ROUTED_DEF``, ``build/lane/11_shift.def``) and
the routed top DEF (``TOP_ROUTED_DEF``, ``build/top/pnr/8_shift.def``), the layouts that the
sign-off runs read, and the placed lane (``build/lane/6_place.def``). The clock-net report
reads the two routed layouts.

- Utilization of each level is the area of its standard cells and memories over the rows'
  bounding box. Fill and decap cells are left out, and the top counts its lanes, as the
  floorplan check does. The targets and tolerances are the levels' own settings: 52% within
  4 points for the lane, judged at placement, for which its outline was sized, with the
  routed figure beside it, and 82% within 4 points for the routed top. The share of the
  top's strips used by its own cells is listed beside it.
- Each lane's outline is its placement in the top with the lane die's size.
- A channel is the plain gap between the outlines of two neighbouring lanes, and must be at
  most the ``channel`` setting of the top (40 um).
- The clock insertion and skew of each domain are taken from the flat timing's
  ``clocks.json``, for the functional mode at both corners. The report fails without them.

Clock-net layers and widths
---------------------------

A net is a clock net above the leaf level when it carries a clock and drives at least one
buffer, inverter or clock gate. The script traces each clock port through the ``A`` input of
buffers and inverters and the ``CLK`` input of clock gates. At the top, a lane's clock pin
counts as such a load. A net marked ``USE CLOCK`` that the trace does not reach is checked
as well and listed with depth ``?``. A net that drives only register and memory clock pins is
a leaf and is not listed.

Each such net must be routed on Metal4 and Metal5 with a non-default rule of twice the
minimum width and twice the minimum spacing. The minimums come from the technology LEF:

.. list-table::
   :header-rows: 1

   * - layer
     - minimum width
     - minimum spacing
     - required
   * - Metal4
     - 0.20 um
     - 0.21 um
     - 0.40 um wide, 0.42 um apart
   * - Metal5
     - 0.20 um
     - 0.21 um
     - 0.40 um wide, 0.42 um apart

Pin access is the one allowance. A wire, patch or via on Metal1 to Metal3, and a tapered
Metal4 or Metal5 wire below the double width, passes only when both its ends, or the via's
centre, lie within 1.95 um of one pin shape of the same net. Everything else is an
exception: any other lower-layer wire or via, any wire on TopMetal1 or TopMetal2, a net on
the default rule, a rule narrower than the table, and a net with no routing. No exception is
allowed.

Pin-access reach
~~~~~~~~~~~~~~~~

The reach follows from the clock cells' pins, the via stack from Metal1 to Metal4 and the
routing grid. The trees are built from ``sg13g2_buf_2`` to ``sg13g2_buf_16`` and the kit's
clock gate ``sg13g2_slgcp_1``, and every pin of these cells is a set of Metal1 shapes.

.. list-table:: Pins of the clock cells (kit cell LEF)
   :header-rows: 1

   * - cell
     - pin
     - shapes
     - outline
     - farthest from a shape, within the outline
     - access points
   * - ``sg13g2_buf_2``
     - A, X
     - 1, 2
     - 0.385 x 0.380, 0.565 x 1.730 um
     - 0, 0.91 um
     - 1, 1
   * - ``sg13g2_buf_4``
     - A, X
     - 1, 6
     - 0.450 x 0.410, 1.705 x 2.525 um
     - 0, 1.90 um
     - 1, 12
   * - ``sg13g2_buf_8``
     - A, X
     - 1, 10
     - 0.940 x 0.365, 3.750 x 2.550 um
     - 0, 1.95 um
     - 2, 16
   * - ``sg13g2_buf_16``
     - A, X
     - 1, 14
     - 1.180 x 0.330, 7.400 x 2.550 um
     - 0, 1.94 um
     - 2, 28
   * - ``sg13g2_slgcp_1``
     - CLK, GCLK
     - 1, 3
     - 0.305 x 0.440, 0.395 x 2.560 um
     - 0, 1.88 um
     - 1, 6

The distance in the fifth column is taken across the row, along Metal4. An access point is a
crossing of a Metal2 track with a Metal3 track inside one of the pin's shapes. The counts
hold in all four orientations.

- Tracks. Metal2 and Metal4 run at a pitch of 0.48 um, and Metal1, Metal3 and Metal5 at
  0.42 um, all from the die's origin. Cells stand on 0.48 um sites in rows of 3.78 um, nine
  Metal3 pitches, so every pin keeps its place on the grid wherever the cell stands.
- Via stack. Every clock pin has an access point, so Via1, Via2 and Via3 can stand on the
  pin itself. Their cuts are 0.19 um, and the pads on Metal1 to Metal4 are 0.29 um long
  (0.05 um end enclosure), so the stack reaches 0.145 um past a centre that lies on the
  shape.
- Step to a free track. Where a neighbour already uses the Metal4 track over a pin, the stack
  moves along Metal3 to the next track that takes the double width. A 0.40 um wire 0.42 um
  clear of a 0.20 um neighbour needs 0.72 um between centres, more than one 0.48 um pitch, so
  the step is two pitches, 0.96 um. A step along Metal2 to another Metal3 track is 0.42 um.
- Run over the pin. The router keeps a wire of the rule at the default width while it lies
  over its own pin (``TAPER`` in the DEF). The output pins cover most of the row in shapes
  as short as 0.60 um, so a tapered Metal4 piece that starts on one shape can end 1.95 um
  beyond it and still lie over the pin (``sg13g2_buf_8`` X, fifth column).

The reach is the larger of the step and the run, 1.95 um. The report measures the centre
line of a wire and the centre of a via, so the pads' 0.145 um is not added. A stub that goes
farther has left its pin. The reach no longer follows from the 7.2 um gcell, whose half gave
3.6 um before.

Each listed net has one line: OK or EXCEPTION, its depth from the clock port, its pin count,
its rule, its length on each layer at the double width, any narrow length, the pin-access
length on each layer with the number of stubs, and the number of exceptions with the first ten.

Top view against flat timing
----------------------------

``make top-view-check`` (``scripts/top_view_check.py`` with ``scripts/top_view_check.tcl``)
compares the top's functional Liberty views of the slow and fast corners
(``build/handoff/ptk_top/ptk_top_func_CORNER.lib``) with flat timing of the routed block at
its ports. The flat side links both levels' netlists and reads their SPEFs, the lanes' below
each instance, from the same sign-off outputs as flat timing. The view side is a wrapper
netlist that holds the top as one cell of its view. Both sides read the same port
constraints, each corner and side in a session of its own, and the report is
``build/reports/top_view/top_view_check.txt``. The make target builds the two views first,
and like the other reports it runs after ``make signoff``.

The port constraints are the functional SDC as read before the clock tree, so that every
budget counts from its clock's edge at the port and names no register inside the top. They
keep the clocks, their uncertainty, the case analysis, the port delays, the output loads and
the hold false path from the reset ports. Clocks are propagated, the drivers are ideal and no
derate is set, which are the conditions that the view was written in. Two kinds of constraint
are left out on both sides. The exceptions on the top's inner pins and cells have no meaning
at the view's ports, and the reset ports' ``set_max_delay -ignore_clock_latency`` cannot be
carried by arcs that hold the clock latency. Any other command in the SDC fails the check.

.. list-table::
   :header-rows: 1

   * - item
     - compared
   * - each input
     - worst setup and hold slack to each clock, on both sides
   * - each output
     - worst maximum and minimum slack from each clock, on both sides
   * - each clock port
     - the view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at zero input slew
       against the earliest early and the latest late arrival over every register and memory
       clock pin that the clock reaches, the lanes' included

A port's item holds its largest difference, view less flat, over its checks. A check that
only one side has fails the port. A port with no check on either side passes only when case
analysis holds it (``scan_en`` and ``test_mode``).

Tolerance
~~~~~~~~~

The view is written in other conditions than the sign-off's flat timing, and each difference
was measured on its own, by changing one input of the flat side at a time. The figures are
from HEAD 4cf2362 on the layout of the last sign-off run.

.. list-table:: Terms of the tolerance (ns, largest over all ports or clocks)
   :header-rows: 1

   * - term
     - measured as
     - ports, slow
     - ports, fast
     - latency, slow
     - latency, fast
   * - RC of the view's corner
     - flat timing with the hand-off SPEFs of both levels, against the sign-off's. The view is
       written with resistance and capacitance times 1.11 or 0.89, the sign-off scales the
       capacitance alone by 1.12 or 0.88, and its extractor is another.
     - 0.154
     - 0.054
     - 0.151
     - 0.040
   * - lanes timed by their views
     - flat timing with the lanes' nominal SPEF in place of their corner's, since the lane's
       views were written with the nominal extraction at every corner until release 1.3.
       They are now written with each corner's SPEF, and the hand-off check below puts this
       term at 0.009 ns or less. The tolerance still holds it.
     - 0.127
     - 0.061
     - 0.051
     - 0.028
   * - table interpolation and the lanes' arcs
     - the view against flat timing in its own conditions (top at the hand-off RC, lanes at
       nominal), 8 ps and 3 ps at the ports. The clock tree paths are read at an index point
       and agreed exactly.
     - 0.010
     - 0.010
     - 0
     - 0
   * - tolerance
     - the sum
     - 0.291
     - 0.125
     - 0.202
     - 0.068

The tolerances are set once, in ``TOP_VIEW_LIMITS`` in the Makefile.

Results
~~~~~~~

On the same run the check fails 2 of its 336 items. Every other port lies within 0.159 ns
at the slow corner and 0.079 ns at the fast corner (``scan_out[9]`` and ``scan_out[2]``,
maximum slack), and the clock tree paths as below.

.. list-table:: Clock tree paths, view less flat (ns)
   :header-rows: 1

   * - clock
     - min, slow
     - max, slow
     - min, fast
     - max, fast
   * - ``core_clk``
     - +0.038
     - +0.150
     - +0.018
     - -0.020
   * - ``smp_clk``
     - +0.035
     - +0.048
     - -0.004
     - -0.020
   * - ``ring_clk``
     - +0.001
     - +0.003
     - -0.036
     - -0.040

Up to d31e255 the check failed on the late clock-to-output arc of ``ring_out_valid`` alone,
1.316 ns (slow) and 0.458 ns (fast) beyond flat timing. The cause was in the layout. The
scan stitch had connected ``scan_out[11]`` straight to the net of the chain's last flop,
which is the ``ring_out_valid`` register, and repair then left that port on the net into
``ring_out_valid``'s output buffer. The view writer characterises each output with up to
0.3 pF on the other outputs as well, so the load on ``scan_out[11]`` came into
``ring_out_valid``'s arc. Since d31e255 the stitch gives every ``scan_out`` port a buffer of
its own, and the check passes (336 checks, runs of d31e255 and 6fdad99).

At bf9051e, where the top routes its clock nets first on Metal4 and Metal5, the check failed
one item, the latest ``core_clk`` arrival at the fast corner: view 1.258 ns, flat 1.338 ns,
-0.079 ns against 0.068 ns. The kit's extraction rules hold one resistance entry for Metal4
and Metal5, at 0.2 um width. The flow's extraction, from which the view is written, scales
it by the wire's width, and the sign-off's, which flat timing reads, does not, so the
double-width clock wire has twice the resistance in flat timing. On the longest nets of the
top's tree, up to 2 mm behind one cell, that put the latest flops 0.08 ns later than the view.
The tolerance was not measured again. Since e388fbe the top's tree cells are at most about
1,280 um apart, and the check passes all 336 items on the sign-off's parasitics. At release
1.3 (44568b1) the fast ``core_clk`` arrival reads -0.051 ns at the latest flop and -0.022 ns
at the earliest, and every port is within 0.133 ns (slow) and 0.064 ns (fast). At release
1.4 (8e9f24b) those figures are -0.052 and -0.023 ns, and 0.127 and 0.067 ns.

``make top-view-check-handoff`` runs the same check with the hand-off SPEFs of both levels
on the flat side, the parasitics that the views are written from. At release 1.2 it passed
all 336 items, and where the latest flop was a lane's it showed the lanes' term of the
tolerance (-0.061 ns slow, +0.030 ns fast). At release 1.3 the lanes' views are written with
each corner's SPEF, and every port agrees within 0.009 ns (slow) and 0.005 ns (fast), the
clock tree paths within 0.001 ns. At release 1.4 the ports agree within 0.010 and 0.004 ns.

``make top-view-check-test`` edits a copy of both views, with the setup arc of
``m_axis_tready`` to ``core_clk`` 0.3 ns shorter (``tests/cases/top_view_short_arc.txt``),
and expects ``FAIL port m_axis_tready func slow``. On this run the port fails with +0.357 ns
at the slow corner and +0.287 ns at the fast corner.

Tests
-----

Each check has a target that runs it on a bad input and expects the failure.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - expected
   * - ``make flat-timing-test``
     - an empty lane SPEF (``tests/cases/flat_empty.spef``)
     - FAIL before any session starts
   * -
     - a lane SPEF that holds one net (``tests/cases/flat_one_net.spef``)
     - the session fails on drivers without parasitics
   * -
     - the last results judged against a skew limit of 0.05 ns
     - FAIL skew on ``core_clk``
   * - ``make floorplan-report-test``
     - a top whose third channel is 60 um (``tests/cases/floorplan_report_wide.def``)
     - FAIL on that channel, PASS on the 40 um ones
   * -
     - a placed lane at 65% (``tests/cases/floorplan_report_lane_full.def``)
     - FAIL on the lane's utilization at placement
   * - ``make clock-nets-test``
     - a small layout with a tree net on Metal2 and a trunk on the default rule
       (``tests/cases/clock_nets_bad.def``)
     - both nets are exceptions, and the root net on Metal4 and Metal5 passes

The third flat-timing case judges the results of the last ``make flat-timing``, so that run
must come first. Until the top has a sign-off run, both take ``FLAT_TOP=standin``.

Latest figures
--------------

From the ``make signoff SIGNOFF_ARGS=--record`` run on a clean checkout of b69481c, the
first full pass of the RTL repairs. Flat timing passed all 64 items: setup +0.166 ns (func
slow) and +3.105 ns (shift slow), hold +0.079 ns (fast, both modes); ``core_clk`` spread
0.321 ns slow and 0.254 ns fast; lane clock pins 0.018 ns and 0.016 ns apart; no top flop
beyond 0.25 ns of trunk and lane latency (worst -0.200 ns slow, -0.135 ns fast). The scan
shift passed on all 12 chains (2,044 cycles each) and the four-state reset run on the
netlists and the RTL. The floorplan report passed (lane 53.23% at placement, 54.62% routed).
The clock-net report passed at both levels (lane 0 of 312 and top 0 of 813 nets with
exceptions). The top view check passed all 336 items, on the sign-off's parasitics and on
the hand-off ones.

From the ``make signoff SIGNOFF_ARGS=--record`` run on a clean checkout of 472cac5, the
first full pass of the area recovery. Flat timing passed 63 of 64 items: setup -0.068 ns
(func slow, on one path of the top alone, listed in ``signoff/pending``) and +2.426 ns (shift
slow), hold +0.083 ns (fast, both modes); ``core_clk`` spread 0.319 ns slow and 0.256 ns
fast; lane clock pins 0.010 ns and 0.005 ns apart; no top flop beyond 0.25 ns of trunk and
lane latency (worst -0.175 ns slow, +0.145 ns fast). The scan shift passed on all 12 chains
(2,036 cycles each) and the four-state reset run on the netlists and the RTL. The floorplan
report passed (lane 53.06% at placement, 54.48% routed). The clock-net report passed in the
lane (0 of 331) and found 3 of the top's 749 nets with a narrow piece of 0.07 to 0.23 um,
also listed in ``signoff/pending``. The top view check passed all 336 items, on the
sign-off's parasitics and on the hand-off ones.

From the ``make signoff SIGNOFF_ARGS=--record`` run on a clean checkout of 8e9f24b (release
1.4), which reads the sign-off command's netlists and parasitics of both levels. Flat timing
passed all 64 items: setup +0.228 ns (func slow) and +2.761 ns (shift slow), hold +0.109 ns
(fast, both modes); ``core_clk`` spread 0.357 ns slow and 0.216 ns fast; lane clock pins
0.015 ns and 0.012 ns apart; no top flop beyond 0.25 ns of trunk and lane latency (worst
-0.177 ns slow, +0.147 ns fast). The scan shift passed on all 12 chains (2,528 cycles each)
and the four-state reset run on the netlists and the RTL. The floorplan report passed (lane
53.15% at placement, 56.88% routed). The clock-net report passed at both levels (lane 0 of
452 and top 0 of 563 nets with exceptions) at the reach of 1.95 um. The top view check
passed all 336 items, on the sign-off's parasitics and on the hand-off ones (section "Top
view against flat timing"). The tables below are those of the earlier run of 58167ed, kept for comparison.

.. list-table:: Flat timing (ns)
   :header-rows: 1

   * - session
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func slow
     - +0.212
     - 0
     - +0.328
     - 0
   * - func fast
     - +3.152
     - 0
     - +0.085
     - 0
   * - shift slow
     - -3.941
     - -28,589.7
     - +0.328
     - 0
   * - shift fast
     - +3.406
     - 0
     - +0.085
     - 0

.. list-table:: Clock figures of the functional mode, flops (ns)
   :header-rows: 1

   * - item
     - slow
     - fast
     - limit
   * - core_clk insertion
     - 3.744
     - 1.579
     - 5.1
   * - core_clk skew (with memories)
     - 1.045 (1.267)
     - 0.442 (0.531)
     - 0.7
   * - smp_clk insertion, skew
     - 1.536, 0.158
     - 0.694, 0.095
     - 5.1, 0.7
   * - ring_clk insertion, skew
     - 1.070, 0.062
     - 0.519, 0.022
     - 5.1, 0.7
   * - lane spread (with memories)
     - 0.222 (0.444)
     - 0.110
     - 0.3
   * - lane latency
     - 1.690 to 1.695
     -
     -
   * - trunk mismatch
     - 0.130 (1.105 to 1.235)
     - 0.079 (0.478 to 0.557)
     - 0.1
   * - top flops outside 0.25 ns of trunk and lane latency
     - 2,246 of 2,813, worst +0.886
     - 293 of 2,813, worst +0.358
     - none

.. list-table:: Floorplan and clock nets
   :header-rows: 1

   * - item
     - figure
     - limit
   * - lane utilization
     - 55.96%
     - 52% within 4 points
   * - top utilization, lanes included
     - 79.67%
     - 82% within 4 points
   * - channels u_lane0 to u_lane3
     - 39.84 um each
     - 40 um
   * - lane clock nets above the leaf level
     - 451, 136 with exceptions
     - no exception
   * - top clock nets above the leaf level
     - 613, 257 with exceptions
     - no exception

What these show:

- Setup and hold are met flat in the functional mode at both corners, with the lanes timed
  cell by cell. The worst path through a lane port is a ``cfg_*`` register to ``u_lane3``
  (+0.273 ns).
- The top's flops arrive up to 0.886 ns after the trunk and lane latency at the slow corner.
  The top's tree is built on placement estimates and counts each lane's latency from its
  view, and routing and the derates then put the top's deeper branches later than the
  lanes' flops. The lane clock pins lie 0.130 ns apart at the slow corner. The next step is
  to balance the top's tree again on the routed parasitics.
- In shift mode the reset ports reach the lanes' flops through the test-mode bypass in up to
  12.3 ns, against the one-core-period bound that the top's shift constraints take over from
  the crossings. The top's own sign-off times the lanes only by their views, which are
  written in the functional mode and do not hold that path.
- Each lane's three memories are clocked before its flops, which takes the lane's spread
  from 0.222 to 0.444 ns when they are counted.
- Most clock-net exceptions are Metal2 and Metal3 pieces of a few microns at the cells'
  pins, just beyond the report's pin-access reach.
