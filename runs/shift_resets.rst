Shift-mode resets and the delay cells on the core reset
=======================================================

In release 1.2 the top's worst functional setup item was a recovery check, +0.400 ns, from
the reset port ``core_rst_n`` to ``u_link_reset.stage1``. The path ran through five
``sg13g2_dlygate4sd3_1`` cells (3.2 ns at the slow corner) that the shift stage's hold repair
had put there. A removal check timed from the mean clock arrival should not need 3.2 ns, so
we traced which check the cells were for.

What the cells were for
-----------------------

The shift constraints timed each reset port as an input of its own clock, changing within
25% of the shift period, with recovery and removal checked at every flop that the port
reaches through the bypassed synchronizers. Two ports reach flops of another tree in test
mode: ``ring_rst_n`` reaches ``u_link_reset`` (a ``core_clk`` synchronizer whose input is
``core_rst_n || ring_rst_n``), and ``smp_rst_n`` reaches ``u_core_smp_reset``. The removal
check of the first, at the fast corner on the release 1.2 layout, is the one that needed the
cells::

  Startpoint: ring_rst_n (input port clocked by ring_clk)
  Endpoint: u_link_reset.stage1$_DFF_PP0_ (removal check against rising-edge clock core_clk)
     0.40 ^ clkbuf_leaf_4_ring_clk/X          launch at the ring tree's mean arrival
     0.84 ^ _11010_/X (sg13g2_or2_1)
     2.08 ^ hold3285/X (sg13g2_dlygate4sd3_1)  five delay cells, hold6 to hold3285
     2.15 ^ u_link_reset.stage1$_DFF_PP0_/RESET_B
     1.25 ^ u_link_reset.stage1$_DFF_PP0_/CLK  core_clk arrival
     0.93   slack (MET), -0.26 without the five cells

The ring tree reaches its flops at about 0.40 ns at the fast corner and the core tree at
about 1.25 ns, so a reset launched at the ring tree's mean arrival arrives ahead of the core
flop's removal window. The cells sit on the net that ``core_rst_n`` shares through the OR,
which is how they reached the core reset's recovery path (+1.60 ns removal slack there).
Hold repair put 10 delay cells on the fanout of ``core_rst_n`` and ``ring_rst_n`` and 6 on
that of ``smp_rst_n``.

No tester releases a reset this way. The specification has the tester hold the three reset
ports high while the chains shift, and assert and release a reset only with ``scan_en`` low
and the clocks stopped. The constraint timed a release against a shift clock edge that the
tester never gives, so the cause was the constraint.

Two fixes tried
---------------

We first tried the bypass structure: in test mode each domain's synchronizer took only its
own reset port (``test_mode ? smp_rst_n : core_rst_n`` and the like in ``ptk_top``), so that
no port reached the flops of another tree. The three added multiplexers changed the top's
placement, and with it the clock tree and the congestion:

.. list-table::
   :header-rows: 1

   * - top run
     - ``core_clk`` buffers
     - tree skew at the clock stage's estimate
     - global route overflow
   * - release 1.2 RTL
     - 836
     - 0.228 ns
     - 1,887 tracks
   * - test-mode selections in the RTL, release 1.2 lane views
     - 1,109
     - 0.360 ns
     - 11,112 tracks
   * - test-mode selections in the RTL, lane views on their corner's parasitics
     - 1,026
     - 0.337 ns
     - 10,680 tracks, route stopped (GRT-0116)

The top testbench would also have needed changes for the new reset behaviour in test mode,
and a mutant of one new multiplexer could not be shown at any port. We reverted the RTL.

The fix that stands is in the constraint. ``constraints/ptk_top.shift.sdc`` holds the three
reset ports at 1 with ``set_case_analysis``, as the tester does, so no recovery or removal
check is timed from a reset port in shift mode. The functional mode keeps its reset bounds
unchanged. The specification (section "Clocking") and the integration notes (section "Test
mode and scan") state what the tester must do.

Result
------

The release 1.3 run (run record "Release 1.3") has no delay cell on the path of any reset
port. We followed each port's fanout through the combinational cells to the flops in the
sign-off's layout database:

.. list-table::
   :header-rows: 1

   * - reset port
     - delay cells on its fanout, release 1.2
     - release 1.3
   * - ``core_rst_n``
     - 10
     - 0
   * - ``smp_rst_n``
     - 6
     - 0
   * - ``ring_rst_n``
     - 10 (shared with ``core_rst_n``)
     - 0

The recovery item of the top's sign-off at the slow corner went from +0.400 ns
(``core_rst_n`` to ``u_link_reset.stage1``) to +3.335 ns, now between two of the top's own
flops (``u_core_output_reset.stage2`` to a merger FIFO entry). The top's worst functional
setup item is a path inside the merger (+0.302 ns, ``u_merger.g_lane[1].u_fifo.write_pointer[2]``
to ``u_merger.stage0_rate[11]``). Hold in shift mode stays met at both corners (+0.355 ns
slow, +0.119 ns fast).

Not checked: no timing check covers a reset that the tester changes while a clock runs in
test mode. The integration notes forbid it.
