Top, core_clk distribution and shift-mode resets
================================================

The flat timing of 58167ed failed three of the specification's clock budgets for
``core_clk`` and the shift mode's reset bound::

  FAIL skew core_clk func slow: 1.045 ns over 20985 flops, limit 0.70 ns
  FAIL trunk mismatch func slow: lane clock pins 1.105 to 1.235 ns, 0.130 ns apart, limit 0.10 ns
  FAIL top flops func slow: 2246 of 2813 more than 0.25 ns from trunk and lane latency (2.858 ns),
       worst +0.886 ns at u_dealer.g_channel[3].stage_valid$_DFFE_PP_/CLK
  shift slow  setup WNS -3.941 ns (core_rst_n -> u_lane3/u_engine.u_state.error_q[20]/RESET_B)

Where the late arrival came from
--------------------------------

The tree builder had one tree for the top's 2,813 flops and the four lanes' clock pins, and
balanced the top's flops to the lanes' flops by counting each lane's latency from its view.
To add about 1.7 ns to the top's flops it built 14 levels with long wandering wires (nets of
2,294, 2,196 and 2,007 um on the path to the latest flop). On the same routed layout the
top's flops arrived at 2.69 to 3.02 ns on placement estimates and at 2.88 to 3.68 ns on the
flow's extraction, which the sign-off's flat arrivals follow within 0.06 ns. The long
branches carried most of that difference, so the deepest branches came out latest. The lane
pins were reached through branches of different cells and lengths (1.07 to 1.18 ns).

The lanes' latency behind their pins is 1.67 ns at the slow corner on the lane's own routed
extraction and 1.69 ns flat, so the views gave the tree builder the right figure. The
derates do not explain the spread either: the flat arrivals are late arrivals on both sides.

Why the post-route repair made it worse
---------------------------------------

The layout tool's own clock repair, run again on the routed top of 58167ed, changed 1,294
clock cells and connections in one round and rerouted them. Its own figures for the round
were a ``core_clk`` skew of 1.425 ns against 1.165 ns before, a hold slack of -0.234 ns and
seven pins over a limit, so it undid the round. It tunes the tree on estimated wires for
every net that it rewires, and the rerouted wires then differ from the estimate again. The
clock stage below changes sizes and adds buffers beside existing cells only, so the routed
wires of the tree stay as they are, and each edit is timed on the extraction before it is
kept.

The distribution
----------------

- A trunk in the north strip reaches the four lane pins through the same cells and wire on
  every branch (``flow/ptk_top/trunk.tcl``): root at the port, centre, branch buffers between
  the lane pairs, a feed at each pin, and a repeater every 500 um.
- The lane pins are taken off the clock while the tree builder works on the top's own sinks,
  and the tree's root is then put behind a delay line from the trunk's root. At the tree
  stage the line is set on estimated wires to the lane's latency from the lane's routed
  reports.
- A clock stage on the routed top (``6_clock``) trims the lane feeds to the latest pin, sets
  the delay line and sizes leaf drivers or puts up to six buffers behind them, so that the
  top's flops lie from 0.10 ns ahead to 0.12 ns behind the lanes' flops on the extraction.
  It reads the nominal extraction: the sign-off's flat arrivals of the clock nets came within
  0.05 ns of it, where the corner capacitances put them 0.13 ns late (19 merger flops 0.266 ns
  early at the sign-off of that try).

Shift-mode resets
-----------------

The shift constraints now time each reset port as an input of the tester's clock at 25% of
the period, with recovery and removal at every flop, in place of the functional crossing
bound. ``smp_rst_n`` and ``ring_rst_n`` reach the core domain's copies, whose tree is 1.5 to
2 ns later than theirs, and removal failed there by up to 1.43 ns. Hold repair in the shift
mode alone put six delay cells behind the OR of ``core_rst_n`` and ``ring_rst_n`` and broke the
functional bound of ``core_rst_n`` (-0.276 ns flat). The last ECO round (``8_shift``, and
``11_shift`` in the lane) now times both modes in one session and repairs hold in both, which
met the shift mode's removal with the functional bound at +1.96 ns on that path.

Paths into the lanes
--------------------

With the new tree, flat timing read a ``cfg_*`` path from ``u_registers`` into ``u_lane3`` at
-0.010 ns, which the top's own timing gave +0.69 ns. Reading the sign-off's SPEF in the top's
session gave +0.26 ns, so 0.43 ns came from the wires at the sign-off's corner capacitance,
and the rest from the lane's view, whose internal paths carry no derates. The top's ECO now
reads its extraction at the corner capacitances (12% over and under nominal), adds 0.27 ns
of setup uncertainty at the lanes' clock pins, and keeps 0.2 ns of setup margin in place of
0.5 ns. Flat hold at the fast corner then failed by 0.059 ns on ``m_axis_*`` and ``scan_out[8]``:
the port budgets count from the block's mean arrival, which the lanes' flops set, 0.113 ns
after the top's own at the fast corner. The ECO holds the outputs on ``core_clk`` to that later
reference.

Result
------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 1d2a031 gave SIGNOFF PASS at
both levels, and the flat timing passed all 64 items:

.. list-table::
   :header-rows: 1

   * - figure
     - 58167ed
     - 1d2a031
   * - core_clk spread over every flop, slow / fast
     - 1.045 / 0.442 ns
     - 0.328 / 0.215 ns
   * - lane clock pins apart, slow / fast
     - 0.130 / 0.079 ns
     - 0.036 / 0.023 ns
   * - top flops beyond 0.25 ns of trunk and lane latency, slow
     - 2,246, worst +0.886 ns
     - none, worst -0.174 ns
   * - flat setup func slow / hold func fast
     - +0.212 / +0.085 ns
     - +0.212 / +0.065 ns
   * - flat shift setup slow / hold fast
     - -3.941 ns / +0.085 ns
     - +3.319 / +0.065 ns
   * - top sign-off setup / hold, top clock-pin slew (typical)
     - +0.276 / +0.116 ns, 105 ps
     - +0.586 / +0.107 ns, 143 ps

The worst paths after this run:

- Lane, setup: the memory read of ``u_cov1`` into ``u_cov1.read_data[59]`` (+0.235 ns), set
  by the macro's access time. Hold: between two register-file entries of column 0
  (+0.131 ns).
- Top, setup: ``core_rst_n`` into the reset logic of the ring handshake (+0.586 ns on the
  functional bound). Hold: the merger's stage registers (+0.107 ns).
- Flat, setup: the ``cfg_*`` register into ``u_lane3``'s write-back (+0.212 ns), set by the
  wire across the die. Flat hold: the outputs on ``core_clk`` at the fast corner.

Not checked here: the top's clock-pin slew at 143 ps is within 7 ps of the 150 ps limit, and
the clock-net report still fails (run record "Clock nets on Metal4 and Metal5").
