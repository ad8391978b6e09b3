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

The margin that the review asked for is not reached. The earliest top flop keeps 0.010 ns to
the bound of 0.25 ns, against 0.05 ns asked (0.004 ns at release 1.2). The cause is the
route after the first round: 36 edited nets went into the clock pass, 7 of them left the
clock layers, 4 still did when routed again first, and the whole clock network (560 nets)
was then routed again. That spread the top's flops from 0.295 to 0.470 ns at the slow
corner. A later round can only move the top's flops together, and the best of them reached
0.235 ns. We tried a second round that also sized the tree buffers and trimmed the leaves
on the first round's wires (22 leaf drivers, 5 tree buffers, top flops 2.672 to 2.970 ns in
place): three of its 37 nets stayed off the clock layers after both passes, so it was given
up. The point stays open. The next step is a clock pass that routes the first round's edits
without falling back to the whole network.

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
