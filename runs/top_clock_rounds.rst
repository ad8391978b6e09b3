Top clock stage in rounds, timed against the sign-off's extraction
===================================================================

At release 1.2 the earliest top flop (``u_merger.g_lane[0].u_fifo.out_credit``) sat 0.246 ns
ahead of trunk and lane latency in flat timing, against the bound of 0.25 ns. The clock stage
(``6_clock``) had timed the top's flops at 2.702 to 2.911 ns against the lanes' flops at
2.808 ns, and its own figures after the route that follows its edits read 2.605 to 2.913 ns
against 2.839 ns. So the stage's estimate held before its route, and the route moved the
early flops by about 0.1 ns.

Why the route moved them
------------------------

The stage edits about 40 clock nets and routes them again on Metal4 and Metal5 around the
held clock nets. At release 1.2 eight of them came out of that pass with pieces off the clock
layers, and the stage then routed the whole clock network (607 nets) again in one pass.
Long nets came out with other wires and other resistance::

  clknet_1_0_0_core_clk    898 ohm -> 309 ohm   west subtree 0.07 to 0.13 ns earlier
  trunk_centre_clock       555 ohm -> 1,082 ohm trunk_west 0.05 ns later

Legalizing the edited cells moved arrivals by at most 0.036 ns.

A second cause showed once the top's layout changed: the sign-off's extraction reads the
double-width clock wire at the resistance of the minimum width (run record "Top clock tree
and the sign-off's extraction"). On one trial layout the stage's own figures put the latest
top flop 0.196 ns behind the lanes' flops, and flat timing 0.261 ns. Timing that layout in a
session of the flow's tool with the sign-off's SPEF read in gave the flat figures to the
picosecond, so the whole difference lies in the parasitics:

.. list-table:: Trial layout, slow and fast corner, arrivals in ns
   :header-rows: 1

   * - parasitics
     - lanes' flops, slow
     - top flops, slow
     - lanes' flops, fast
     - top flops, fast
   * - the flow's extraction
     - 2.949
     - 2.854 to 3.142
     - 1.333
     - 1.300 to 1.506
   * - the sign-off's SPEF
     - 2.954
     - 2.932 to 3.234
     - 1.313
     - 1.253 to 1.516
   * - the flow's extraction, capacitance scaled by 1.12 and 0.88
     - 2.998
     - 2.994 to 3.284
     - 1.310
     - 1.233 to 1.437

Scaling the capacitance alone, as the sign-off's SPEF headers do, does not reproduce it,
because the difference sits in the resistance of the long double-width nets.

What changed
------------

- Every round of the stage now extracts its layout twice: with the flow's own extraction,
  and with OpenROAD's extractor and the kit's rules (``flow/lib/rcx_extract.tcl``),
  capacitance scaled by 1.12 at the slow and 0.88 at the fast corner. Each clock pin's
  difference is added to the arrivals that the stage times its edits with, and the figures
  after its route are taken the same way.
- The stage runs in up to three rounds, each a session on the DEF of the one before. The
  first sets every part of the tree. The later ones only centre the top's flops with the
  delay line, on the wires that the round before left, and route only their own nets. A
  later round runs only where the top's flops have left the window of 0.15 ns either side of
  the lanes' flops, and is given up where its nets do not route on the clock layers around
  the held ones. Of the rounds that wrote a DEF, the one whose top flops reach least far is
  kept.
- Before routing the whole clock network again, the edited nets are routed once more with
  the faulty ones first and the rest of the network held.
- A delay line of no stages is handled, and where the top's flops lie late with no stage
  left, the cell that drives the trunk's centre is trimmed to delay the four lanes alike.

Results
-------

The release 1.3 run placed and routed the top exactly as release 1.2 up to ``5_route``
(the same DEF to the byte), so the clock stage started from the same wires. Its rounds, on
arrivals with the sign-off's extraction folded in (ns):

.. list-table::
   :header-rows: 1

   * - round
     - slow: lanes' flops, top flops
     - fast: lanes' flops, top flops
     - farthest top flop
   * - 1, edits timed in place
     - 2.812, 2.663 to 2.958
     - 1.248, 1.169 to 1.333
     - 0.149
   * - 1, routed again (whole clock network)
     - 2.821, 2.574 to 3.044
     - 1.257, 1.111 to 1.385
     - 0.247
   * - 2, routed again (delay line 4 stages)
     - 2.815, 2.624 to 3.088
     - 1.254, 1.137 to 1.408
     - 0.273
   * - 3, routed again (delay line 3 stages), kept
     - 2.820, 2.594 to 3.055
     - 1.256, 1.123 to 1.394
     - 0.235

Flat timing on the sign-off's parasitics of both levels then gave:

::

  PASS top flops func slow: 0 of 2813 more than 0.25 ns from trunk and lane latency (2.832 ns),
       worst -0.240 ns at u_registers.disp_scale[14]$_DFFE_PP0P_/CLK
  PASS top flops func fast: 0 of 2813 more than 0.25 ns from trunk and lane latency (1.233 ns),
       worst +0.159 ns at u_dealer.g_channel[1].fetch_entry[23]$_DFF_P_/CLK

The stage's own figures now hold after the final route: its kept round put the earliest top
flop 0.226 ns ahead at the slow corner and the latest 0.138 ns behind at the fast corner, and
flat timing read 0.240 and 0.159 ns. Before this change the gap was up to 0.065 ns.

At release 1.3 the margin that the review asked for was not reached. The earliest top flop
kept 0.010 ns to the bound of 0.25 ns, against 0.05 ns asked (0.004 ns at release 1.2). The
cause was the route after the first round: 36 edited nets went into the clock pass, 7 of them left the
clock layers, 4 still did when routed again first, and the whole clock network (560 nets)
was then routed again. That spread the top's flops from 0.295 to 0.470 ns at the slow
corner. A later round could only move the top's flops together, and the best of them reached
0.235 ns. We tried a second round that also sized the tree buffers and trimmed the leaves
on the first round's wires (22 leaf drivers, 5 tree buffers, top flops 2.672 to 2.970 ns in
place): three of its 37 nets stayed off the clock layers after both passes, so it was given
up. The point stayed open at release 1.3, and the next section closes it.

Held nets let go, and a second full round
-----------------------------------------

The four nets that stayed off the clock layers in the first round had narrow jogs, 0.2 um
wide and 0.4 to 7 um long, on Metal4 or Metal3 beside the held trunk and tree nets at the
north end of the centre channel, where the trunk's root and centre, the delay line and the
top tree's root meet. A held net and its keep-out frame leave no double-spaced track there,
so the router wrote the piece at the minimum width. Two changes followed (ef4dead):

- Where the faulty-first pass still leaves a net off the clock layers, the held clock nets
  within 5 um of its faulty pieces are let go with their wires and routed with the edited
  nets, which the router moves only where it needs the room. The ring grows to 20, 60, 150
  and 400 um until every net closes, and only then is the whole clock network routed again.
- ``full_rounds`` of the stage set every part of the tree, not the first round alone. The
  second works on the wires that the first one's route left. It sizes the tree buffers,
  sets the delay line and trims the leaves, and leaves the lane feeds as the first round set
  them.

A narrow piece now counts as faulty once it is longer than wide. The first trial, which
counted only pieces longer than the rule's width, kept a taper of 0.11 um on Metal5
(``clknet_3_1__f_core_clk``) that the clock-net report failed.

The trials ran the stage on the release 1.3 route (``5_route``, the same DEF to the byte).
Figures are the stage's own, on arrivals with the sign-off's extraction folded in (ns):

.. list-table::
   :header-rows: 1

   * - trial
     - round 1, routed again: slow top flops
     - last full round, routed again: slow lane flops, top flops
     - fast lane flops, top flops
     - farthest top flop
   * - release 1.3 (whole network, one full round)
     - 2.574 to 3.044
     - 2.820, 2.594 to 3.055
     - 1.256, 1.123 to 1.394
     - 0.235
   * - rings to 60 um, narrow pieces longer than the rule's width
     - 2.609 to 3.016 (136 nets routed)
     - 2.804, 2.629 to 2.976
     - 1.245, 1.149 to 1.376
     - 0.175
   * - rings to 60 um, every narrow piece (whole network in round 1)
     - 2.597 to 3.008
     - 2.803, 2.658 to 2.983
     - 1.244, 1.175 to 1.369
     - 0.180
   * - rings to 400 um, trunk nets never let go
     - 2.561 to 3.033 (whole network, 4 nets left off)
     - round 2 given up
     -
     - 0.276
   * - rings to 400 um, feeds trimmed again in round 2
     - 2.616 to 3.013 (137 nets routed)
     - 2.832, 2.629 to 2.967, lane pins 0.086 ns apart
     - 1.256, 1.151 to 1.370
     - 0.203
   * - rings to 400 um, feeds set in round 1 only (committed)
     - 2.616 to 3.013 (137 nets routed)
     - 2.802, 2.641 to 2.982, lane pins 0.026 ns apart
     - 1.243, 1.155 to 1.375
     - 0.180

The first trial passed flat timing with the earliest top flop 0.186 ns ahead at the slow
corner and the latest 0.153 ns behind at the fast corner, but failed the clock-net report on
the taper above and the sign-off's slew limit on one data net (0.83 ns against 0.8), which
the ECO stage's incremental route had taken 1 mm round the south strip's congestion between
two buffers 175 um apart. The ECO stage now runs its repair once more on the extracted
wires where a pin comes within 10% of its slew limit (8e9f24b). The third trial, with the
whole network routed again in its first round, passed flat timing (0.166 and 0.147 ns), the
clock-net report and the sign-off's electrical check. So the second full round carries most
of the gain, whichever way the first round's route closed.

Keeping the trunk's nets held left the first round's nets unclosed at every ring, and the
whole-network pass then left four nets off the clock layers. Trimming the lane feeds again
in the second round moved one feed from 1.256 to 1.340 ns in place, past the latest lane pin
(1.304 ns), and after the route the lane pins lay 0.086 ns apart (budget 0.1 ns). Both were
dropped.

Release 1.4
~~~~~~~~~~~

The release 1.4 run (8e9f24b, run record "Release 1.4") placed and routed the top exactly as
release 1.3 up to ``5_route`` and repeated the committed trial's first two rounds to the
picosecond. Its rounds (ns):

.. list-table::
   :header-rows: 1

   * - round
     - slow: lanes' flops, top flops
     - fast: lanes' flops, top flops
     - farthest top flop
   * - 1, edits timed in place
     - 2.812, 2.663 to 2.958
     - 1.248, 1.169 to 1.333
     - 0.149
   * - 1, routed again (137 nets, 101 of them let go)
     - 2.795, 2.616 to 3.013
     - 1.241, 1.150 to 1.368
     - 0.218
   * - 2, edits timed in place
     - 2.802, 2.631 to 2.944
     - 1.243, 1.144 to 1.360
     -
   * - 2, routed again (21 nets, 2 of them let go)
     - 2.802, 2.641 to 2.982
     - 1.243, 1.155 to 1.375
     - 0.180
   * - 3, routed again (delay line 4 stages, the last ``sg13g2_buf_2``), kept
     - 2.814, 2.648 to 2.985
     - 1.248, 1.158 to 1.373
     - 0.171

No round routed the whole clock network again. Flat timing on the sign-off's parasitics of
both levels then gave:

::

  PASS top flops func slow: 0 of 2813 more than 0.25 ns from trunk and lane latency (2.827 ns),
       worst -0.177 ns at u_registers.disp_scale[14]$_DFFE_PP0P_/CLK
  PASS top flops func fast: 0 of 2813 more than 0.25 ns from trunk and lane latency (1.226 ns),
       worst +0.147 ns at u_dealer.g_channel[1].fetch_entry[37]$_DFF_P_/CLK

Every top flop now lies within 0.177 ns of trunk and lane latency at the slow corner and
within 0.147 ns at the fast corner, so it keeps at least 0.073 ns to each bound of the
window at both corners, where the review asked for 0.05 ns. The stage put the earliest top
flop 0.166 ns ahead at the slow corner and the latest 0.125 ns behind at the fast corner,
which flat timing reads 0.011 and 0.022 ns farther out. The ``core_clk`` spread fell from 0.460 to 0.357
ns at the slow corner, the lane pins lie 0.015 ns apart, and the worst flat setup path is a
lane's memory read again (+0.228 ns), no longer the merger path of release 1.3 (+0.126 ns).

Trial with the lanes' corner views
----------------------------------

Before the top's own stages went back to the lanes' nominal views (run record "Release
1.3", item 4), a trial read the corner views from the floorplan on. Its tree builder built a
``core_clk`` tree with latency 2.34 to 2.57 ns against 1.95 to 2.17 ns, no delay-line stage
fitted, and the stage first stopped on a line of no stages (fixed, fbe310b). Its later trial
rounds trimmed the lane feeds to centre the late top flops, and flat timing then read
+0.261 ns at the slow corner (fail) and the top view check failed its fast ``core_clk``
latency by 0.111 ns, because of long top-level nets that the sign-off reads with twice the
resistance.
