Area recovery
=============

Release 1.4's lane had 652,923 um2 of standard cells in the sign-off's count and its top a
die of 11.41 mm2. The account in the specification ("Cells added by the flow") and the
register counts by unit below showed where the area went. The recovery changed the lane's
RTL without changing its function, cut the repair margins of the lane's flow, and kept the
top's strips while its die followed the smaller lanes.

Registers against the schedule
------------------------------

The registers of the synthesized lane by unit. The schedule at 3 columns holds at most 19,
20 and 19 values at once in the three register files, and the state unit's row copies,
issue register, result register and the memories' write-data registers held values that
other registers already held in the same cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.4
     - 5df4c74
     - what went
   * - column register files
     - 576, 624, 600 (75 entries)
     - 480, 216, 360 (44 entries)
     - entries packed to the peak of held values; products moved between columns in the
       same slot where that lowers the peaks; operations that end no chain moved to the
       cycle that holds the fewest values; interval 42 to 45
   * - ``u_engine.u_state``
     - 1,003
     - 549
     - covariance row 1 and both state rows read from the memories' capture registers; the
       issued sample and settings read from the input FIFO's popped entry; the result word
       formed as ``out_data`` takes it; state write data from the state registers
   * - ``u_engine.u_writeback``
     - 372
     - 253
     - covariance write data from the terms, without ``cov0_wdata`` and ``cov1_wdata``
   * - ``u_engine.u_sequencer``
     - 242
     - 78
     - fields off the column paths decoded from the row register; one operand code for the
       select and the entry
   * - ``u_engine.u_cordic``
     - 75
     - 71
     - x and y in 20 bits, the most that they reach being 305,250
   * - columns, FIFO, issue, wrappers, sweep, control, ports
     - 1,091
     - 1,091
     -
   * - lane
     - 4,543
     - 3,058
     -

Logic went with the registers: the hold multiplexers of the removed copies, the read taps of
the removed entries, four increment adders shared as one, and the conversion to fixed point
in 32 bits. The capture registers and the per-copy context registers of the state unit sit
behind clock gates in place of hold multiplexers (72 clock gates, 92 before).

The changes were reviewed as two changes of the architecture (design review W1 to W4). A
comparison of release 1.4's lane and the new one in the simulator on the same random
traffic gave equal ports in every cycle and equal memory writes over 10 seeds, and the
locked benches and the model pass as they are, with a latency of 91 cycles and 11,522
cycles a chirp.

Flow
----

The lane's flow stops the global-route setup repair 0.15 ns short of the estimate and
repairs hold to the specification's uncertainty before routing and to 0.02 ns beyond it
after (run record "Lane flow: repair margins and area"). On the new netlist the stages add:

.. list-table::
   :header-rows: 1

   * - stage
     - adds
     - area after the stage (um2)
   * - synthesis
     - 26,473 cells
     - 370,468
   * - scan swap
     - +44,787 um2
     - 415,255
   * - placement
     - 4,522 buffers and inverters (33,917 um2), 628 tie cells (4,558 um2)
     - 447,905
   * - clock tree
     - 909 tree cells (11,529 um2), 237 hold cells (3,164 um2)
     - 460,970
   * - global route
     - 664 buffers, 302 hold cells, net +9,520 um2
     - 470,490
   * - routed and shift repair
     - 200 hold cells (1,480 um2)
     - 471,979

Top
---

The top's die follows the lanes' width and height at 5:1, with the strips and channels of
release 1.4: 7,128.00 x 1,432.62 um (10.21 mm2). At that width the first placement, which
minds wire length alone and which the scan stitch then fixes, put the dealer's channel 2
and its FIFO west of the settings memories and the register file east of them. About 1,200
nets then crossed the die's centre against about 1,110 tracks, and the global route failed
(GRT-0116, with the congestion along the north strip and over the memories). Holding the FIFO
and dealer registers of channels 0 and 1 west of the memories, those of 2 and 3 east, and
the register file, ring node, settings port and bank control at the centre, for the first
placement alone, gave a route with no violation (472cac5).

A lower south strip was tried from 250 to 290 um on release 1.4's lanes. Over a settings
memory only Metal5 carries east-west wires (14 tracks a 7.2 um gcell against about 30 in
the band above), and below 300 um the placement moved units across the memories, which
raised the nets across them from about 530 to 700 to 990. Every trial failed its global
route, and the closest (280 um with a steered placement) failed in the clock stage's third
round. The strip stays at 300 um.

Two changes of the top's flow were tried on release 1.4's lanes and not taken into this
run. The lane's hold margins and global-route margin at the top cut its hold cells from
3,676 to 870 and its standard cells by 2.5%, with sign-off's slack, electrical and clocks
checks passing, but the clock stage then kept its first round with the top flops up to
0.224 ns from the lanes' flops, against the 0.2 ns that the review of release 1.2 asked
for. The top's stages on each corner's lane views (in place of views on the lane's nominal
extraction) passed sign-off's slack, electrical and clocks checks, flat timing and the top
view check, so the cause that kept the nominal views no longer holds. Both together on the
new lanes (branch trial, not in main) stopped in the clock stage, whose second round failed
its global route (GRT-0116) and which gives up only a round that cannot route its clock
nets.

Run of 472cac5
--------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 472cac5 took 51 minutes and
gave ``SIGNOFF PASS ptk_lane`` (29 checks) and ``SIGNOFF PASS ptk_top`` (30 checks), with the
goals of the area recovery passing at both levels. Of the own checks, the scan shift (12
chains of 2,036 cycles), the four-state reset run, the floorplan report (6 of 6), the lane's
clock-net report (0 of 331) and the top view check (336 of 336, on both parasitics) pass.
Two miss:

- Flat timing, 63 of 64: setup at the slow corner reads -0.068 ns from
  ``u_merger.g_lane[3].u_fifo.read_pointer[1]`` to the enable of ``u_merger.u_stage0_gate``,
  a path of the top alone between a flop and a clock gate 2.1 mm apart in the north strip,
  most of it repeaters.
  The top's sign-off reads the same path at +0.200 ns, its worst. Flat timing reads the
  top's long repeated paths about 0.27 ns later than the top's sign-off does, as at release
  1.4 (+0.228 against +0.484 ns), and the narrower die left the top 0.28 ns less.
- Clock-net layers at the top, 3 of 749 nets above the leaves with a narrow piece of 0.07 to
  0.23 um on Metal4 or Metal5 (``clknet_0__00471_``, ``clknet_3_0__f__00479_``,
  ``clknet_4_3__f__00471_``).

Both stand in ``signoff/pending``. ``signoff run --release`` on the same build passed at both
levels (``SIGNOFF PASS ptk_lane``, 30 checks, and ``SIGNOFF PASS ptk_top``, 31 checks, with
mutants and coverage on each design's own bench). The top's DRC with the kit's extra rules
(``signoff/ptk_top_extra_rules.toml --only drc``) was started on the run's top GDS beside the
release runs and had **not finished** when this was written, after 2 hours 17 minutes: of its
parts, four rule sets and the well tables had ended with 0 markers, and one rule set, the
thick-gate-oxide set and the front- and back-end parts were still running. It gives no
result, and release 2.0 is not recorded until such a run finishes with 0 markers. Dry runs of ``.ci/run`` on clean clones with an empty
home folder passed 20 of 20 steps for 6f62d5a (671 s) and for 1ec9eb7 (706 s), the second
with the lane bench of isolated updates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - 472cac5
   * - lane registers after synthesis
     - 4,543
     - 3,058
   * - lane cells after synthesis (sign-off's count)
     - 31,106
     - 26,473
   * - lane flops, routed (flow count)
     - 294,967 um2
     - 196,763 um2
   * - lane logic gates, routed
     - 230,022 um2
     - 192,337 um2
   * - lane buffers, routed
     - 74,018 um2 (8,641 cells)
     - 42,842 um2 (4,768 cells)
   * - lane inverters, routed
     - 47,178 um2 (7,268 cells)
     - 29,838 um2 (4,792 cells)
   * - lane tie, delay and clock-gate cells, routed
     - 4,521, 4,382 and 2,838 um2
     - 4,572, 3,407 and 2,221 um2
   * - lane standard cells (sign-off's ``cell_area_um2``)
     - 652,923 um2
     - 470,098 um2 (-28.0%)
   * - lane placed cells (sign-off's count)
     - 44,517
     - 32,682
   * - lane die
     - 1,842.72 x 1,088.64 um (2,006,059 um2)
     - 1,741.92 x 1,005.48 um (1,751,466 um2)
   * - lane utilization, placed and routed
     - 53.15%, 56.88%
     - 53.06%, 54.48%
   * - top's own standard cells (``cell_area_um2``)
     - 586,933 um2
     - 629,553 um2 (+7.3%)
   * - top's own placed cells
     - 33,367
     - 37,557
   * - top die
     - 7,530.72 x 1,515.78 um (11,414,915 um2)
     - 7,128.00 x 1,432.62 um (10,211,715 um2, -10.5%)
   * - power, typical corner, workload
     - lane 21.68 mW, top 95.32 mW
     - lane 15.18 mW, top 69.72 mW
   * - lane clock power
     - 3.87 mW
     - 2.48 mW
   * - setup, slow corner
     - lane +0.262 ns, top +0.484 ns, flat +0.228 ns
     - lane +0.248 ns, top +0.200 ns, flat -0.068 ns
   * - hold, fast corner
     - lane +0.122 ns, top +0.124 ns, flat +0.109 ns
     - lane +0.100 ns, top +0.121 ns, flat +0.083 ns
   * - lane clock latency and skew (sign-off)
     - 1.410 ns, 0.250 ns
     - 1.371 ns, 0.161 ns
   * - core_clk over the flat block, slow corner
     - insertion at most 3.006 ns, spread 0.357 ns
     - insertion at most 3.010 ns, spread 0.319 ns
   * - top flops from trunk and lane latency
     - within 0.177 ns
     - within 0.175 ns
   * - chirp and latency (bench)
     - 10,754 and 91 cycles
     - 11,522 and 91 cycles

The top's own cells grew because the narrower die and the held first placement lengthen
the buses that placement repeats: its buffers and inverters went from 181,828 to
217,726 um2. The top's own power rose from 8.6 to 9.0 mW, while the four lanes' fell by
26 mW.
