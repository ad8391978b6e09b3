Implementation flow
===================

Varese-PTK is closed on IHP SG13G2 in two levels. The lane partition ``ptk_lane`` is hardened
once and placed four times in ``ptk_top``. This note covers both levels' flows from RTL to
GDS, and how the Makefile drives them. The tools behind each step and their versions are
listed in the README of the ``tools`` folder.

Running it
----------

Every target writes under ``build/`` and runs from the repository root.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth-lane``, ``make synth-top``
     - netlist, stages and cell counts in ``build/synth/NAME/``
   * - ``make floorplan-lane``
     - ``build/lane/1_floorplan.def`` and ``2_pdn.def``
   * - ``make place-lane``
     - every stage up to ``build/lane/6_place.def``, then reports in ``build/lane/reports/``
   * - ``make cts-lane``, ``grt-lane``, ``route-lane``, ``eco-lane``
     - stages 7 to 10 of the lane: clock tree, global route, detailed route, ECO
   * - ``make gds-lane``, ``make lane-views``
     - ``build/lane/ptk_lane.gds``, and the lane's LEF and Liberty of each corner in
       ``build/top/lane_views/``
   * - ``make place-top``
     - the lane's views, then the top's own floorplan and placement scripts
   * - ``make cts-top``, ``grt-top``, ``route-top``, ``eco-top``, ``gds-top``
     - stages 3 to 6 of the top with the lane's stage scripts, then ``build/top/ptk_top.gds``
   * - ``make check-floorplan``
     - the floorplan check of each placed level, which exits non-zero on any failure
   * - ``make pictures``
     - a PNG of each routed level, drawn from its GDS
   * - ``make equiv-lane-synth``, ``make equiv-lane-place``
     - equivalence of the lane's synthesized and placed netlists with its RTL
   * - ``make early``, ``make bench``, ``make coverage``, ``make mutants``
     - the sign-off command's early, bench, coverage and mutant checks on both levels
   * - ``make signoff``
     - both levels from RTL to GDS, the whole sign-off of each, then the project's own
       checks (``doc/own_checks.rst``, scan shift and four-state reset simulation)

Placement and the clock tree run at 4 threads and routing at 8 (``THREADS`` in the
Makefile), so that a run repeats exactly.
While the RTL is incomplete, a file list of a stand-in can be given with
``LANE_LIST=FILE``. Stand-ins live in ``build/`` and are never committed.

Stages
------

Each stage is a script in ``flow/lib`` that reads the DEF of the stage before it and writes
its own. Make therefore restarts from the first stage whose inputs changed. The block's
own settings, sizes and pin lists are in ``flow/ptk_lane/setup.tcl`` and
``flow/ptk_lane/floorplan.tcl``.

1. Floorplan: die and rows, tracks on the cells' grid, memories placed by master name with
   their halos, rows cut around them, and pins spread by name pattern over their edges.
2. Power grid: Metal1 rails and TopMetal1 straps over the core, Metal5 straps over each
   memory's Metal4 supply pins, and TopMetal1 as the supply pins.
3. Scan swap: every flop is replaced by its scan twin under the same name, with scan_en on
   its enable.
4. First placement, for wire length alone.
5. Scan stitch: two chains, stitched by location, as described below.
6. Placement: timing-driven global placement from the first, design repair (scan_en and
   test_mode trees included), legalization and detailed improvement. Improvement moves
   cells after the repair, so a second design repair and a setup repair follow it.

The reports stage times the placed lane at the slow corner with every derate, and hold at
the fast corner. It also writes ``6_place.v`` for the equivalence check.

7. Clock tree: a buffer beside each clock gate's clock pin, the tree built with the kit's
   fanout limit of 8 at the leaves, a slew aim of 0.25 ns and a skew bound, the first
   buffer moved beside the clock port, a buffer behind any gate that still drives a
   register, and the double rule on every net above the leaves. The SDC is read again with
   the tree built, scan_en and test_mode are left free so that the shift paths get hold
   repair, and hold (the lane against the specification's 0.05 ns, the top with 0.1 ns
   more, and 0.15 ns of uncertainty at memory and block clock pins) and setup are repaired.
8. Global route with layer adjustments from the block's settings, then setup and hold
   repair on the routed estimates and an incremental route. The lane's setup repair stops
   0.15 ns short of the estimate (``route_setup_margin``), which reads long paths 0.1 to
   0.25 ns slower than the routed extraction (run record "Lane flow: repair margins and
   area").
9. Detailed route: the clock pass first (below), then the global route, antenna repair on
   the global routes while the rows still have room, plain fill (the kit's decoupling cells
   break rule M1.b), the detailed route around the held clock nets, antenna check, and extraction for the stage's timing report. The DEF is
   written ahead of the extraction, which drops the router's patches.
10. ECO: extraction, the block's edits (``flow/NAME/eco.tcl``), only new cells placed, fill
    again, and an incremental detailed route. The edits size and buffer only, so the
    logic stays as proved: slew and load with 20% in hand (30% at the top), setup to
    0.1 ns (0.5 ns at the top, where sign-off reads long wires at maximum RC) and hold to
    0.02 ns beyond the uncertainty in the lane (``routed_hold_margin``) and 0.05 ns at the
    top. The shift stage repairs the shift paths' hold to the same margin, 0.02 ns in the
    lane and 0.1 ns at the top. At the top they also put a diode beside every signal input of the lanes and
    give the trees that carry tie cells' constants at least size 4. Where a pin comes within
    10% of its slew limit on the wires extracted after that route, the design repair runs
    once more on them (20% in hand) and its cells are routed the same way, because the
    incremental route can take a new net far round congestion (run record "Top clock stage
    in rounds").

Clock nets above the leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net above the leaves carries the double rule and must lie on Metal4 and Metal5
("Own checks across the levels", section "Clock-net layers and widths"). Routed together
with the signals, the router took a few microns of Metal2 and Metal3 at their pins, so at
both levels (``clock_first_route`` in the block's settings) the procedures in
``flow/lib/route_layers.tcl`` route them apart:

- The clock pass routes the nets with the rule alone on Metal4 and Metal5, with every other
  net marked special, which the router leaves as it is. Keep-outs for the pass close Metal5
  within 0.52 um of each rail and 2 um from the north and south edges, and put a 0.2 um ring
  on both layers round each memory, open 2 um either side of its clock pins.
- The clock nets are then held (wire type ``FIXED``) while the other nets are routed. The
  router keeps only the layer's own spacing from a held wire, so a thin keep-out frames each
  double-width piece at the rule's spacing. A last call with every net free only checks the
  route.
- The stages that edit the routed tree (the top's ``6_clock``, and the ECO stages of both
  levels) take the clock nets' pins before their edits. Afterwards every net above the
  leaves that lacks the rule gets it. The nets that are new or whose pins changed get a
  clock pass of their own, with the unchanged clock nets held and framed, and every signal
  is routed anew around the held clock nets.
- Where that pass leaves a net with pieces below Metal4 or narrow (any narrow piece longer
  than wide), the edited nets are routed again with the faulty ones first. Nets still faulty
  after that are routed again together with the held clock nets within 5 um of their faulty
  pieces, which keep their wires and are moved only where room is needed, and the ring grows
  to 20, 60, 150 and 400 um. Only where that fails too is the whole clock network routed
  again in one pass. Nets that this pass still leaves so are routed first and alone, and the
  rest of the network behind them.

The top's own floorplan and placement scripts (``flow/ptk_top``) place the lanes, the
settings memories and the pins, and then place the top's cells. For the first placement
alone, which the scan stitch fixes, the FIFO and dealer registers of channels 0 and 1 are
held west of the settings memories, those of channels 2 and 3 east of them, and the register
file, ring node, settings port and bank control at the centre. Left free at the die of the
area recovery, that placement put units across the memories and the global route failed
(run record "Area recovery").

Stages 7 to 10 serve both levels: the top runs them on its placed DEF with the lane's LEF
and Liberty views in place of the lane (``3_cts``, ``4_grt``, ``5_route`` and ``7_eco`` in
``build/top/pnr``). The top's ``core_clk`` has a trunk and two stages of its own.

- At the tree stage the lanes' clock pins are taken off ``core_clk`` while the tree builder
  works on the top's own sinks. Its cells are asked to stand at most 500 um apart, like the
  trunk's repeaters, which the builder keeps where the rows allow (its longest reach is about
  1,280 um, against 2 mm without the bound), and the smallest is ``sg13g2_buf_4``. The kit's extraction rules hold one
  width for Metal4 and Metal5. The flow's extraction scales that entry's resistance by the
  wire's width, and the sign-off's does not, so on double-width clock wire the two differ by
  a factor of two. Short clock nets keep the share of wire resistance in the top's clock
  delay small enough that flat timing and the timing views agree (run record "Top clock
  tree and the sign-off's extraction"). ``flow/ptk_top/trunk.tcl`` then builds the trunk to the
  lanes and puts the tree's root behind a delay line from the trunk's root. The line's
  length is set on estimated wires to the lane's latency from the lane's routed reports
  (``build/lane/11_shift_reports/clock_latency.txt``).
- ``6_clock``, on the routed top (``flow/lib/clock_balance.tcl``), in up to three rounds,
  each a session of its own that reads the DEF of the one before. Every round extracts its
  layout twice, with the flow's own extraction and with OpenROAD's extractor and the kit's
  rules scaled as the sign-off's SPEF headers are (``flow/lib/rcx_extract.tcl``), and adds
  each clock pin's difference to the arrivals that it times its edits with, since the
  sign-off reads double-width clock wire at the resistance of the minimum width. The first
  two rounds (``full_rounds``) size up the tree buffers above the latest top flops, set the
  delay line and size the leaf drivers or give them buffers. The first round also trims the
  lane feeds to the latest lane pin (and trims the driver of the trunk's centre later where
  the top's latest flop would otherwise lie more than 0.15 ns behind the lanes' flops). The
  second round works on the wires that the first one's route left, which spread the top's
  flops by about 0.1 ns. The third only centres the top's flops with the delay line (or the
  trunk's centre). A round after the first runs only where the top's flops have left the
  window of 0.15 ns either side of the lanes' flops at either corner, routes only its own
  nets and those let go beside them, and is given up where they cannot be routed on the
  clock layers. Of the rounds that wrote a DEF, the one whose top flops reach least far from
  the lanes' flops is kept. ``clock_balance.txt`` gives every round's arrivals before and
  after, and which was kept.
- ``8_shift``, after the ECO (``flow/lib/eco_shift.tcl``): the shift mode is timed beside
  the functional mode in one session and hold is repaired in both, so that the shift
  paths get their buffers without breaking the functional bounds on the paths that the
  modes share. The reset ports are held high in the shift mode.

The GDS of each level is streamed from its last stage's DEF (``11_shift`` for the lane,
``8_shift`` for the top) by ``scripts/def2gds.py`` (KLayout), which puts each cell's layout
from the kit, and at the top the lane's GDS, in place of its LEF view.

Lane views
----------

``flow/ptk_top/lane_views.tcl`` reads the lane's final DEF and writes its Liberty for one
corner per session, from the lane's SDC of the mode without the ``set_driving_cell`` lines
and with no derate, since the top derates the lane's arcs with its own grade. There are two
sets. The views in ``build/top/lane_views`` read the lane's hand-off SPEF of their corner
(maximum RC at the slow corner, minimum RC at the fast one), and serve the top's sign-off, the
top's own views and the hand-off. The views in ``build/top/lane_flow_views`` read the
lane's nominal extraction at every corner and serve the top's stages from the floorplan to
the shift stage, whose placement and clock tree were closed on them. Read by those stages,
the corner views moved the top's placement, and the tree builder then built a ``core_clk``
tree 0.4 ns slower whose long nets the top view check failed on (run record "Release 1.3").
The stages' repairs therefore see the lane's arcs up to about 0.13 ns early at the slow
corner, which the top's sign-off and flat timing, both on each corner's parasitics, cover. With several corners loaded in one session the fast view would take the slow
corner's clock-to-output and hide hold misses at the top. The slow session also writes the
LEF abstract, which blocks Metal1 to Metal5 over the lane and carries each pin's antenna
figures, so the top's antenna repair sees the lane's gates.

Grade
-----

``scripts/grade_setup.py`` writes the grade's derates and limits for each level as
``build/grade/NAME.sdc`` (``make grade``), and every SDC of the level sources it. The
figures are built from the installed kit, ``ihp-sg13g2/libs.ref`` under ``--pdk-root``
(``$PDK_ROOT`` by default), which it reads as follows.

.. list-table::
   :header-rows: 1

   * - Liberty
     - corners
     - what is read
   * - ``sg13g2_stdcell/lib/sg13g2_stdcell_CORNER.lib``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - the header of the slow file: ``time_unit`` (1 ns), ``default_max_transition``
       (2.5074) and ``default_max_fanout`` (8). The other two must exist.
   * - ``sg13g2_sram/lib/MACRO_CORNER.lib`` for each ``--macro``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m55C``
     - the cell of the macro's name, which every view must define, and the tightest
       ``max_transition`` of its pins

The fragment names the files it read in its first lines and then adds the commands below,
and nothing else. Each macro is derated again by its library cell name, so that an instance
derate added later cannot leave it out.

.. list-table::
   :header-rows: 1

   * - item
     - command
     - value
   * - cell delay derate, early and late
     - ``set_timing_derate -cell_delay``, on the design and on each macro
     - 0.95, 1.09
   * - net delay derate, early and late
     - ``set_timing_derate -net_delay``
     - 0.95, 1.05
   * - maximum transition, data and clock nets
     - ``set_max_transition``, on the design and with ``-clock_path`` on every clock
     - 0.8 ns, 0.4 ns
   * - maximum fanout
     - ``set_max_fanout``
     - 8, the kit's own

The fragment removes and resets nothing, so every check of the kit's decks and Liberty
stays in force. The timer takes the lower of the design's limit and a pin's own limit, so a
tighter pin limit of the Liberty stays as well. The memories' pins allow 0.5952 ns at the
slow corner and 0.38 ns in the fast view, and the fragment lists that tightest figure as a
comment.

The late cell derate of 1.09 is 5% of on-chip variation and 4% of end-of-life aging for the
15-year industrial grade. We add the two rather than multiply them (1.05 x 1.04 = 1.092).
Both are small fractions of the same nominal delay, and their product of 0.002 is below the
derate's resolution of two decimals and below the uncertainty of the variation figure
itself. Adding them is also the convention of the grade.

The script refuses to write a fragment in three cases, each with a bad input in
``tests/cases``.

.. list-table::
   :header-rows: 1

   * - refusal
     - bad input
     - message
   * - a standard-cell Liberty or a macro view of one of the corners is missing
     - ``grade_kit_no_slow``, a stand-in kit with short hand-written typical and fast headers
       and no slow file
     - ``no standard-cell Liberty for slow_1p08V_125C``
   * - a transition limit above the slow file's ``default_max_transition``
     - ``grade_relaxed_limit.figures``, a data limit of 2.6 ns against the kit's 2.507 ns
     - ``DATA_TRANSITION of 2.600 ns would relax the kit's 2.507 ns``
   * - a late derate below 1 or an early derate above 1
     - ``grade_short_late.figures``, a late cell derate of 0.97
     - ``CELL_LATE of 0.97 would shorten late paths``

The figures are the script's own unless ``--figures FILE`` replaces some of them with
``NAME = value`` lines. The names are ``NET_EARLY``, ``NET_LATE``, ``CELL_EARLY``,
``CELL_LATE``, ``DATA_TRANSITION`` and ``CLOCK_TRANSITION``, and a line with any other name
or no number fails. ``make grade-test`` runs the three bad inputs, expects each to exit non-zero with its
message and no fragment written, and prints the three messages. It is a CI step.

Lane floorplan
--------------

The lane's area follows from 52% utilization at placement, counting cells and memories over
the core. The standard-cell area is taken with every flop at its scan size, plus 4% for the
buffers and sizing that placement adds. Its shape follows from the top: four lanes in a row,
three 40 um channels, a 300 um south strip, an 80 um north strip and the top's core margins
must give a 5:1 die, which makes the lane's width the root of a quadratic in its height. The
width is never less than the two covariance memories side by side with their 100 um gap. The
memories keep a halo of 15 um, and no rows stand under a memory or its halo.

For the RTL frozen at a6931ad (26,703 cells after synthesis, 3,129 flops) this gives a core
of 1,724.16 x 986.58 um and a die of 1,747.20 x 1,009.26 um, and a top of 7,148.64 x
1,436.40 um (4.98:1). The target holds at placement, where the lane measures 53.23%, and
the floorplan check and the floorplan report judge that figure. The routed lane measures
54.62%, since the clock tree, the hold repair and the ECO add cells after placement (run of
b69481c). Release 1.4's RTL gave a die of 1,842.72 x 1,088.64 um.

The out_*, clock, reset and test pins sit in the gap between u_cov0 and u_cov1. The in_*
and cfg_* pins take the south edge west of u_state, which stands flush east. Pins
alternate between Metal2 and Metal4 at two tracks' spacing.

Scan
----

Chains are grouped by the clock port that reaches each flop through buffers, inverters and
clock gates, so that no chain mixes domains. A domain's flops are split west to east
among its chains. Each chain runs down the west half of its strip and up the east half, so
it ends near its ports. A chain never ends on a synchronizer's first stage (instances named
``*.stage1*``). The order of every chain is written to ``5_stitch.chains``.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed DEF, the block's settings and the level's limits
file, prints PASS or FAIL for each item, and ends with a count. It checks the following.

- Utilization within 4 points of the 52% target.
- Each memory's halo, and that no cell stands inside it.
- Every port on its planned edge, and the north pins inside the gap.
- Each memory's orientation and edge (u_cov0 and u_cov1 R0 on the north edge, u_state MX
  on the south edge).
- Two chains per lane from scan_in to scan_out, one clock each, no flop outside a chain and
  no plain flop left. Chains are followed through repair buffers and inverter pairs.
- Signal routing layers up to the planned top layer (Metal5 in the lane), pins and any
  wires below it, and the supply grid up to TopMetal1.

``make check-floorplan-test`` runs it on ``tests/cases/floorplan_bad.def``, a small layout
with u_cov1 turned to R180 and scan_out[1] on the east edge. Both items must fail.

Known limits
------------

- The grid generator cannot join horizontal Metal5 straps in the core to the Metal1 rails
  below them, which run the same way (PDN-0179). Metal5 straps are therefore laid over the
  memories only, and the core is fed from TopMetal1 to Metal1 directly. The lane's static
  drop is 0.02% from its pins all the same (run record "Both levels routed and signed off").
