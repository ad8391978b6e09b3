Lane flow: repair margins and area
==================================

Release 1.4's routed lane had 657,926 um2 of standard cells in the flow's count (652,923 um2
in the sign-off's, which leaves out tie cells), against 538,253 um2 for the scan netlist.
The stage account in the specification ("Cells added by the flow") shows two groups that
the grade does not ask for: the setup repair on the global route (net +42,142 um2) and hold
repair with 0.05 to 0.1 ns of margin beyond the specification's uncertainty (2,230 cells,
18,148 um2). These trials ran the lane's stages from placement on release 1.4's netlist
(RTL of 0be31b5, flow of 3930b2c unless named).

Global route
------------

The global route's estimate read setup at -0.725 ns over 296 ends (worst
``u_engine.u_cordic.angle[23]``). The repair to zero rebuilt 3,993 cones, sized 11,949
cells (8,831 up) and added 3,248 buffers, and the routed extraction then read +0.051 ns.
The repair sizes all cells together, paths that met included. With it cut to a few cells
on failing paths (trial E1), the estimate still read -0.238 ns after repair, but the routed
extraction read +0.014 ns, so the estimate is 0.1 to 0.25 ns slower than the extraction on
these paths.

A repair of a few cells leaves the routed result to chance. In trial E3 (the same, with a
placement repair of a few cells) the routed lane read -0.162 ns on
``cfg_init_clutter_var[5]`` to ``u_engine.u_writeback.cov0_wdata[22]``, a port path of 16
levels across the lane, and the routed repair, which only sizes and buffers, could not
close it, also when it was allowed to rebuild logic. We therefore keep the full repair and
stop it 0.15 ns short of the estimate (``route_setup_margin``).

Hold
----

Hold was repaired with 0.1 ns beyond the uncertainty before routing, and 0.05 ns (routed)
and 0.1 ns (shift) beyond it after. The extraction read hold within 0.03 ns of sign-off's
(routed lane +0.122 ns, sign-off +0.122 ns). Before routing we now repair against the
uncertainty alone, with the memories' pins at 0.15 ns as before, and after routing to
0.02 ns more at every end.

Trials
------

Area is the flow's count of the routed lane's standard cells with ties. "Routed" is the
extracted setup slack at the slow corner before the routed repair, and "final" after the
shift stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change against release 1.4
     - routed (ns)
     - final (ns)
     - area (um2)
   * - release 1.4
     -
     - +0.051
     - +0.182
     - 657,926
   * - E1
     - global-route setup repair of a few cells
     - +0.014
     - +0.054
     - 618,986
   * - E2
     - E1, and the hold margins above
     - +0.016
     - +0.062
     - 607,819
   * - E3
     - E2, and a placement repair of a few cells
     - -0.162
     - -0.102
     - 609,649
   * - E4
     - E3, and placement spending slack on area
     - +0.097
     - +0.126
     - 610,948
   * - E5
     - E3 without timing-driven global placement
     - not routed
     -
     - 578,832 placed (583,098 for E3)
   * - E7
     - E2 with the full global-route repair stopped 0.15 ns short
     - +0.063
     - +0.158
     - 621,432
   * - E8
     - the same, 0.25 ns short
     - +0.124
     - +0.167
     - 624,163
   * - E9
     - a repair of a few cells, then the full repair 0.2 ns short
     - +0.013
     - +0.091
     - 627,347

Without timing-driven placement (E5) placement still added most of its buffers, because
they serve the fanout limit of 8 and the slew limit rather than timing: the trees of the
lanes' flop reset and of ``scan_en`` alone take 848 and 787 buffers. A trial that shared
the memories' tie cells among neighbouring pins (245 fewer) saw the tree stage give each
pin its own tie cell again, and was dropped.

Result
------

E7 is the flow of c733e23. A clean build of it on the release 1.4 netlist gave the same
DEF as E7, and sign-off's slack, electrical and clocks checks passed on it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - c733e23
   * - routed standard cells, flow count
     - 657,926 um2
     - 621,294 um2 (-5.6%)
   * - cells added by the global-route repair
     - +42,142 um2
     - +17,400 um2
   * - hold cells
     - 2,230 (18,148 um2)
     - 938 (8,004 um2)
   * - sign-off setup, slow corner
     - +0.262 ns
     - +0.235 ns
   * - sign-off hold
     - +0.122 ns
     - +0.092 ns

What was not run on c733e23's lane: the sign-off's other checks, and the top.
