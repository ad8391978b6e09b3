Lane, routed and signed off
===========================

The lane went from its global route (run record "Lane, first clock tree and global route")
through three new stages: detailed route (``9_route``), an ECO round on the routed
database (``10_eco``) and the GDS. Each stage takes seconds to a minute, so most of the time
went into five whole sign-off runs, about 17 minutes each, of which the drc deck takes 8.

First routed run
----------------

The first detailed route (commit 6ceeb0a) closed with no router violation and no antenna
violation, setup +0.239 ns at the slow corner and hold +0.042 ns at the fast corner on our
own extraction. The first whole sign-off passed 24 of 27 checks, among them timing, routing,
antenna, grid, IR drop (0.02%), power (21.2 mW), drc and lvs. Three were open::

  fail port_buffers: 142 ports meet logic with no buffer or pad between: cfg_cap_clutter[0],
       cfg_cap_clutter[10], cfg_cap_clutter[11], ... and 137 more
  fail synth/test=workload: fails from seed1, seed2, ones: %Error: ptk_dealer.sv:192:
       Assertion failed in ptk_tb.dut.u_dealer.g_channel[0]
  error run: runs/signoff.csv has no row for ptk_lane

- The lane flow never buffered its ports. The floorplan now runs ``buffer_ports``, and the
  input buffers are kept untouched through every later stage, since a repair had folded the
  buffer of ``cfg_init_clutter_var[8]`` into the logic behind it (second run: 1 port left).
  Output buffers are ``sg13g2_buf_4`` and stay free, so repair can size them (third run:
  52 output pins over the 0.8 ns slew limit behind the smallest buffer).
- The gate-level runs start from random and all-ones states. The dealer, which takes the
  core reset two flops later, held power-up values at the first edges, and its credit
  assertion fired before any reset had reached it. The RTL fails the same way from those
  starts, but the bench's RTL runs start from zeros. The bench now switches the design's
  assertions on once the resets have been asserted for their minimum length.

Hold into the memories
----------------------

Detailed routing took up to 0.09 ns of hold from the memories' write data against the
global route's estimate (fast hold +0.011 ns on ``u_cov1`` after routing, against +0.100 ns
repaired). A 0.2 ns margin everywhere added 4,877 cells and 63,000 um2, so only the paths
into memory and block clock pins are repaired against 0.15 ns of hold uncertainty. The ECO
round then repairs hold to 0.05 ns and setup to 0.1 ns on our extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (6ceeb0a)
     - fifth run (e2aa70c)
   * - setup WNS, slow, sign-off
     - +0.202 ns
     - +0.152 ns
   * - hold WNS, fast, sign-off
     - +0.025 ns
     - +0.110 ns
   * - standard-cell area
     - 613,269 um2
     - 632,669 um2
   * - placed cells
     - 39,036
     - 42,345
   * - utilization (sign-off)
     - 55.0%
     - 55.8%
   * - die
     - 1,806.72 x 1,107.54 um
     - 1,842.72 x 1,088.64 um
   * - clock-pin slew, typical
     -
     - 102.6 ps (limit 150)
   * - skew over the lane's registers
     -
     - 0.273 ns
   * - static IR drop from the pins
     - 0.020%
     - 0.020%
   * - checks passed
     - 24 of 27
     - 27 of 28 (record only)

The fifth run is on the wider lane of the raised south strip (run record "Top, routed").
Coverage reached 100% of lines and branches in it, and the mutant bars were met (28 of 30,
20 of 20).

The sixth run, part of ``make signoff`` on a clean checkout of 58167ed, gave
``SIGNOFF PASS ptk_lane`` with every check passed: setup +0.235 ns, hold +0.105 ns, 55.96%
utilization, 0.035% static drop and 21.5 mW (run record "Top, routed").

Not run or open
---------------

- The clock-net report finds 136 of the 451 clock nets above the leaves with short pieces
  on Metal2 or Metal3 beyond its pin-access allowance (``doc/own_checks.rst``). Holding the
  nets to Metal4 and Metal5 in the router did not change that figure (129 before, 135 with
  it), so that attempt was taken out again.
