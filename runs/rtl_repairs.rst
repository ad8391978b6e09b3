RTL repairs of both levels
==========================

Four defects of the design at 4f632c8 were found at the ports of ``ptk_top`` and
``ptk_lane`` and in the reset structure. The RTL freeze of 5df4c74 was lifted for their
repairs, with the failing cases below as its reason, and both levels were laid out and
signed off again in one run. Each repair has a test of its own that fails on 4f632c8: three
new benches beside the locked ones, and for the reset structure, which simulation cannot
show, a structural check in CI.

Responses lost at close frame spacing
-------------------------------------

Reads sent with one, two or three idle ``ring_clk`` cycles between frames lost 15 of 19
responses. The node takes a response into its reply register at byte 0 of a frame, but
started the frame's own command at its end whenever no access was running then. A response
that arrived between the header and the end of the frame was overwritten by the new access
before any frame had shown it.

The node now drops a command when the status byte of its own frame showed an access still
running (``reply_running``, one flop), as the interface's start rule states. With one to
three idle cycles every second command is dropped and sent again by the host, and every
response is shown. ``ptk_ring_spacing_tb`` failed on 4f632c8 with::

    ERROR 6128.9 ns read of 0000 started, though its frame showed access 2 running
    response to read of 0003 (access 2) lost

Settings changes during a write-back
------------------------------------

With ``CAP_PHASE`` at 0.0077 and ``INIT_PHASE_VAR`` at 1/4, an initialization whose
``CAP_PHASE`` changed to 2^38 just after its result stored P22 = 2^38, and the bin's next
update was capped with no state change. The bounds were decided at ``write_load`` from the
live caps and initial values, the two rows took the live registers again, and the capped
flag took ``CAP_PHASE`` earlier still.

The write-back now captures the three caps behind a clock gate in the cycle of the capped
flag's compare (72 flops) and, for an empty bin, loads the initial values into its term
registers at ``write_load``, so an update takes one value of each register. The next
update's phase variance arrives an interval later, after the second row, which the schedule
check's bound on the write-back registers already guarantees. ``ptk_lane_cap_race_tb``
failed on 4f632c8 with::

    bin 77 sample 1: phase 002825b5 rate 000000 flags 0001100, no state of the bin and no register value gives it

A settings access at the start of a core reset
----------------------------------------------

A write of settings address 0x13F5 whose frame ended 14.5 ns before ``core_rst_n`` fell was
written but answered with the error bit. The settings port had loaded the macro pins at the
edge where the retimed core reset went low, the macro wrote at the next edge, the register
file's synchronous reset dropped the completion, and the ring handshake answered with the
error bit when it saw the core in reset. A read at the pins was answered the same way.

The register file now answers an access that the reset cuts off: one that has reached the
pins completes through its usual path, at most three edges into the reset, with a read's
data (the settings port's ring tags take no reset, and the capture registers at the macro
pins take the ring handshake's reset), and any other ends with the error bit at the first
reset edge. The handshake's wait ends only on that answer. ``ptk_settings_reset_tb`` failed
on 4f632c8 for offsets from 11.6 to 17.4 ns with::

    core reset 14.5 ns after the frame end: write of 5e050f05 answered with the error bit, word reads 5e050f05, held 5e040f04

Reset assertions between clock edges
------------------------------------

The sample reset's copy in the core domain cleared the FIFO read pointers and write-pointer
synchronizers at once, so the empty flags and read data changed between ``core_clk`` edges
under the dealer's fetch registers and clock gates and the bank control's counts. In the
sample domain the bank and swap registers (core reset only) took the skid register and the
handshake that the sample reset cleared at once, and the chirp registers (sample reset only)
took the handshake that the core reset's copy cleared at once. The ring reset cleared the
parser at once under the forwarding stage and the held access, which have no reset.

Each of these resets now reaches the registers behind it through two plain flops of their
clock, and only ``s_axis_tready`` keeps the immediate assertion. The chirp, bank and swap
registers take each accepted sample one edge late from three flags in the retimed reset,
with a bypass that stamps the next sample as before, and the FIFO entries lose their reset.
The specification's "Resets" section gives the rule and the edge counts.

``make check-reset-assertion`` checks the rule on the synthesized top. It fails on the
netlist of 4f632c8 with 319 registers (``core_rst_n`` 12, ``smp_rst_n`` 250, ``ring_rst_n``
57) and passes on the repaired one. On the first netlist of the merged repairs it reported
282 registers that the rule does not cover: synthesis had folded the test-mode bypass of
the core reset's synchronizer into the retimed reset's gates (a nand of ``core_rst_n`` and
the retiming flop, masked by an and gate of the same flop when ``test_mode`` is low), and a
gate-by-gate trace could not see the masking. The check now judges each gate, clear pin and
register input over its whole logic cone, by truth table for cones of up to 18 sources.

Design review
-------------

The repairs were reviewed from the requirements and the change alone. The review worked
resets at every offset, frame spacing, settings accesses cut off by a core reset and the
write-back's captures through the change, in simulation as well. No serious or moderate fault was found. Three minor ones, all in the
documents, are design-review rows W5 to W7: the cycles in which an update takes the caps,
an access that reaches the register file before the retimed reset takes hold, and the idle
time after which the next frame sees an access completed.

Run of the merged repairs (03e8f8f)
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the build of 03e8f8f gave ``SIGNOFF FAIL`` at both
levels, and the own checks were not run:

- Lane, goals: the die of 1,747.20 x 1,009.26 um (1,763,380 um2) exceeded the goal of
  1,752,000 um2 set for the area recovery's outline. The floorplan sizes the lane for 52%
  from its synthesized cells, and the write-back's caps add 72 flops. The goal now follows
  the outline.
- Top, crossings, reset entry: ``core_rst_n reaches u_settings.u_write_gate.u_cell.GATE,
  which is no flip-flop`` and ``stage 1 of 2 (g_channel[0].u_fifo.rd_binary[0]) must feed
  one flip-flop of its own clock and nothing else``. The same folded test-mode gates as above
  let the check take ``core_rst_n`` to the FIFO read pointers' clears. The five test-mode
  selects of the retimed resets are now ``ptk_reset_mux``, a wrapper of the kit's
  ``sg13g2_mux2_1`` that synthesis keeps, with the port reset itself on its test input.
- Top, electrical: ``load_slew2288/A 0.9311 ns (at most 0.8), load_slew81/X 0.8927 ns`` in
  both modes. The shift-mode hold repair and its reroute had lengthened that net (0.84 ns in
  the flow's own extraction), and no later stage repaired slew. The shift-mode stage now runs
  the ECO stage's routed slew check and repair once more.
- Top, levels: the lane's report said FAIL.

Every other check passed at both levels, the new benches among them in the coverage and
mutant checks. The top read +0.272 ns of setup and +0.117 ns of hold.

Run of b69481c
--------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of b69481c, with an empty build
folder and home folder, took 59 minutes and gave ``SIGNOFF PASS ptk_lane`` (29 checks) and
``SIGNOFF PASS ptk_top`` (30 checks), and every own check passed: the scan shift through 12
chains of 2,044 cycles, the four-state reset run, flat timing (64 of 64), the floorplan
report (6 of 6), the clock-net report (lane 0 of 312 nets, top 0 of 813) and the top view
check on both parasitics (336 of 336 each). ``signoff/pending`` is empty. The shift-mode
stage found no pin within a tenth of its slew limit, and the reset-assertion and
settings-reset checks pass on its synthesized top.

.. list-table::
   :header-rows: 1

   * - figure
     - 472cac5
     - b69481c
   * - lane registers after synthesis
     - 3,058
     - 3,129
   * - lane cells after synthesis (sign-off's count)
     - 26,473
     - 26,703
   * - lane standard-cell area (goal 554,985 um2)
     - 470,098 um2
     - 478,748 um2
   * - lane die
     - 1,741.92 x 1,005.48 um
     - 1,747.20 x 1,009.26 um
   * - lane utilization, placed and routed
     - 53.06% and 54.48%
     - 53.23% and 54.62%
   * - top's own cells after synthesis (registers)
     - 14,646 (4,793)
     - 14,252 (4,805)
   * - top's own standard-cell area
     - 629,553 um2
     - 611,338 um2
   * - top die (goal 10,270,000 um2)
     - 7,128.00 x 1,432.62 um, 10,211,715 um2
     - 7,148.64 x 1,436.40 um, 10,268,306 um2 (4.98:1)
   * - setup, slow corner, lane and top
     - +0.248 and +0.200 ns
     - +0.194 and +0.510 ns
   * - hold, fast corner, lane and top
     - +0.100 and +0.121 ns
     - +0.094 and +0.115 ns
   * - flat timing, setup slow and hold fast
     - -0.068 and +0.083 ns
     - +0.166 and +0.079 ns
   * - core_clk skew over every flop, slow and fast
     - 0.319 and 0.256 ns
     - 0.321 and 0.254 ns
   * - clock-pin slew, typical corner, lane and top
     - 98 and 131 ps
     - 106 and 137 ps
   * - clock nets above the leaves with exceptions, top
     - 3 of 749
     - 0 of 813
   * - power on the workload, typical, lane and top
     - 15.18 and 69.72 mW
     - 15.30 and 70.02 mW
   * - static IR drop, lane and top
     - 0.044% and 0.042%
     - 0.053% and 0.039%
   * - coverage, lines and branches, lane and top
     - 99.9% and 99.8%, 99.9% and 99.9%
     - 99.9% and 99.8%, 99.9% and 99.7%
   * - mutants, all and control, lane and top
     - 29 of 30 and 19 of 20, 28 of 30 and 20 of 20
     - 29 of 30 and 19 of 20, 27 of 30 and 20 of 20

The top's die grew by 0.55% with the wider lanes, and stays 1,694 um2 under the goal of
10,270,000 um2, so a lane wider by more than about 0.2 um would break it. The flat setup
miss of the run of 472cac5 is gone: its path, from the merger's FIFO of lane 3 to a merger
clock gate, now reads +0.510 ns in the top's sign-off. The top's earliest flop lies 0.200
ns before trunk and lane latency at the slow corner (``u_merger.g_lane[0].u_fifo.out_credit``),
0.05 ns inside the window of 0.25 ns. The top's uncovered branch is the swap's
``s_axis_tlast`` sample finding its FIFO full one edge after it was taken
(``ptk_sample_input``), which no bench reaches.

Flat timing reads the top's long repeated paths later than the top's sign-off because the
two use different revisions of the cell library: the flow, synthesis and the own checks read
the kit's Liberty in ``$PDK_ROOT`` (revision 0.1.4), and the sign-off's functional corners,
which name no library, read the copy in the flow scripts' platform (revision 0.1.3). For
``sg13g2_inv_4``, the cell compared, the delay tables are the same, but 0.1.4 gives each
input pin a range of capacitance where 0.1.3 gives one value, and the late analysis takes
the upper end. On the layout of 4f632c8 the merger path above read +0.198 ns in the layout
tool and +0.200 ns in the sign-off's timer, both on the sign-off's netlist, parasitics and
the 0.1.3 library, against -0.068 ns in flat timing on 0.1.4. Signing off on the kit's
revision has not been tried.

``signoff run --release`` on the same build then passed at both levels (``SIGNOFF PASS
ptk_lane``, 30 checks, and ``SIGNOFF PASS ptk_top``, 31 checks). Counting only each design's
own bench, the lane's mutants were 29 of 30 and 17 of 20 and the top's 27 of 30 and 20 of
20, with coverage as above. A dry run of ``.ci/run`` on a clean clone of 827e351 with an
empty home folder passed all 22 steps in 16 minutes beside those runs.

Not run: the top's DRC with the kit's extra rules on this layout, and a release record.
