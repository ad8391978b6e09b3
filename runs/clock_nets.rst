Clock nets on Metal4 and Metal5
===============================

The fix below was tried on 4cf2362 and is not in the flow. Together with the top's clock
stage, which came after it (run record "Top, core_clk distribution and shift-mode
resets"), it failed: the buffers that the clock stage puts behind leaf drivers make new
nets above the leaves without the double rule, routed among the signals (739 of the top's
1,295 nets with exceptions, 663 of them such nets), and the rebuilt top's tree came out
later than the lanes, so the delay line could not be set (no stage at the tree stage). The
flow keeps the earlier routing, and the report keeps the derived reach of 1.95 um.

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
