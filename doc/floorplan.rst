Varese-PTK floorplan
====================

The top level ``ptk_top`` places the four lanes ``u_lane0`` to ``u_lane3`` west to east in one
row. A south strip under the lanes holds the sample input, the four CDC FIFOs, the two
settings macros and the dealer. A north strip above them holds the merger, the output stage,
the register file and the ring node. Only wires cross the channels between the lanes. Every
size below is derived from the macro views and from the cell areas of synthesis and
placement, and is checked against the first estimates of the plan.

Lane
----

The lane holds three ``RM_IHPSG13_1P_512x64_c2_bm_bist`` memories of 784.48 x 191.34 um.
``u_cov0`` and ``u_cov1`` stand on the north edge with the north pins in the gap between them,
and ``u_state`` on the south edge. The core area follows from the 52% target at placement,
counting the flops at their scan size and 4% for the placement's repair. The width is then
chosen so that the top keeps its 5:1 outline: with four lanes, three 40 um channels and the
strips below, W = 5 H and the lane's core area give a quadratic in the lane height. The width
is never less than the two memories and a 100 um gap (1,669 um).

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - release 1.4 (RTL of 0be31b5)
     - area recovery (RTL of 5df4c74)
     - repairs (RTL of a6931ad)
   * - cells after synthesis
     - 18,000
     - 31,109
     - 26,476
     - 26,706
   * - macro area
     - 450,307 um2
     - 450,307 um2
     - 450,307 um2
     - 450,307 um2
   * - core
     -
     - 1,819.68 x 1,065.96 um (1,939,706 um2)
     - 1,718.88 x 982.80 um (1,689,315 um2)
     - 1,724.16 x 986.58 um (1,701,022 um2)
   * - die
     - 1,690 x 1,030 um
     - 1,842.72 x 1,088.64 um
     - 1,741.92 x 1,005.48 um
     - 1,747.20 x 1,009.26 um

The lane is 1.5 times the first estimate's cell count, so its area is about 1.3 times the
estimate's, and the outline keeps its ratio by growing in both directions. The area
recovery of release 2.0 took the lane's scan netlist from 538,253 to 415,255 um2 of standard
cells (run record "Area recovery"), and the outline followed by the same formula. The
repairs added 72 flops for the write-back's captured caps, and the outline grew by 5.28 um
in width (run record "RTL repairs of both levels").

The placed lane (``build/lane/6_place.def``) holds 31,245 standard cells and fills 53.23% of
the core, inside the 52% target and its 4 points. The clock tree, the hold repair and the ECO
then bring it to 33,565 cells and 54.62% once routed. The floorplan report judges the placed
figure and lists the routed one beside it (clean-checkout run of b69481c).

Top
---

Width
~~~~~

The die is as wide as the row of lanes:

* channel = 40 um taken down to the site grid = 39.84 um
* core width = 4 x 1,747.20 + 3 x 39.84 = 7,108.32 um, on the site grid
* die width = 7,108.32 + 2 x 20.16 = 7,148.64 um (plan: about 7,000 um; release 1.4:
  7,530.72 um)

The channels carry no rows, because the rows are cut half a channel on either side of
each lane. The centre channel between ``u_lane1`` and ``u_lane2`` carries the ring agent's
settings accesses and the branch of ``core_clk`` to the south strip. It also carries the 144
static ``cfg_*`` nets, since the register file sits in the north strip and the lanes take
``cfg_*`` on their south edge. With Metal2 and Metal4 at a 0.48 um pitch, a 40 um channel has
about 166 vertical tracks, and about 230 nets must pass. We expect the centre channel to need
about 80 um once routing is judged. Moving a copy of the ``cfg_*`` registers into the south
strip would keep it at 40 um.

Height
~~~~~~

* south strip = 79 rows = 298.62 um, for the settings macros (191.34 um), their 10 um halo
  and a band of about 97 um over their pin edge, which every bus from the strip's centre to
  the lanes passes (250 um in the plan; at that height the band was 58 um and the global
  route had more wires than tracks in it)
* lane = 1,009.26 um
* north strip = 83.16 um, the rest of the last row (plan: 80 um)
* die height = 298.62 + 1,009.26 + 83.16 + 2 x 22.68 = 1,436.40 um

The die is 7,148.64 x 1,436.40 um (10.27 mm2), an aspect ratio of 4.98. At release 1.4 it
was 7,530.72 x 1,515.78 um (11.41 mm2), and for the area recovery's RTL 7,128.00 x 1,432.62
um (10.21 mm2). Trials of a south strip from 250 to 290 um failed
their global route, because over a settings memory only Metal5 carries east-west wires and
the placement then moved units across the memories (run record "Area recovery").

The top routes signals over the lanes on TopMetal1. The lanes use that layer only for their
supply straps, which their abstract keeps as pins, and the top's own TopMetal1 straps are cut
back from the lanes. This takes the ``cfg_*`` buses and the ring's settings accesses out of
the centre channel, which with Metal2 and Metal4 alone could not carry them.

Utilization
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value (frozen RTL, 0be31b5)
   * - cells after synthesis
     - 14,646 (plan 14,000), 4,793 of them flops
   * - cell area after synthesis
     - 489,997 um2 with the synthesis estimate of buffers, without the two settings macros of
       79,720 um2 each
   * - cells after placement
     - 26,106, with scan flops, port buffers, ties and repair
   * - cell area after placement
     - 510,599 um2
   * - rows in the strips
     - 2,624,738 um2
   * - strip utilization
     - 19.5% of the rows, 24.1% with the settings macros

The strips are not sized by area. The south strip is set by the settings macros and the
band over their pin edge, and the north strip by the result buses: at most two lanes' buses
(2 x 81 nets) cross any cut of it, against about 380 tracks on Metal3 and Metal5 in 80 um.
About a fifth of the rows is used, so area gives no reason for taller strips.

The core utilization is set by the lanes, which cover 73% of the core. The settings macros
add 1.4% and the top's own cells 4.6%, so the floorplan check holds the top to 82% within 4
points.

Placement findings
------------------

.. image:: pictures/ptk_top_placed.png

The picture shows the lanes in blue, the settings macros in orange, the top's cells in green
and the merger's flops and clock gates in red.

* Regions around the dealer and the merger, made from the flops' unit names, made timing
  worse (WNS -22.5 ns against -1.1 ns without them). In the flat netlist only registers carry
  their unit's name, and the logic between a north and a south register was pulled both
  ways. Even empty regions kept other cells out of their boxes (WNS -15.8 ns). A region on
  the merger alone, spanning the whole north strip, tore its logic apart as well (-12.7 ns).
* Without regions the dealer, the FIFOs and the settings port sit in the south strip around
  the settings macros as planned, and the merger in the north strip (median x 4,174 um, about
  0.7 mm east of the centre). The register file and the ring node, planned for the north
  strip, go to the south strip as well (median x 2,461 and 2,579 um): their flops talk to the
  settings port, the bank control and the lanes' ``cfg_*`` pins, and only 18 ring pins pull
  them north. This also takes the ``cfg_*`` nets out of the centre channel, so we keep the
  registers south and leave the channel at 40 um until routing says otherwise.
* The merger's velocity partial products (``u_merger.vel_part``) are placed in the south strip,
  east of the settings macros, where the scale register pulls them. Their paths to stage 2 in
  the north meet with 0.83 ns to spare, so we leave them there.
* The dealer buses arrive at the lane pins 3.12 ns after the edge at worst (``u_lane0``, 3 mm
  from the dealer), with 3.86 ns of slack against the lane's view. The ``cfg_*`` buses have
  0.86 ns of slack at worst (``u_lane3``) and the result buses reach the merger's FIFOs with
  2.91 ns or more. No register stage is needed in the strips.
* On the 3-column lane at the 5:1 outline (c105617) the top meets setup at the slow corner
  with +0.189 ns. The earlier worst path (-0.049 ns, on the taller lane of de90b17) was a
  read of the settings memory, whose data come 6.97 ns after the clock at the slow corner.
