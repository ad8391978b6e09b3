Varese-PTK specification
========================

Varese-PTK tracks the interferometric phase of every range bin of the four receive
channels of our vibration radar chip. For each complex sample of the range FFT it runs one
update of an extended Kalman filter (EKF) on that bin, with four states (clutter I,
clutter Q, unwrapped phase and phase rate), and returns the bin's displacement and velocity.
The block is closed on IHP SG13G2 at 120 MHz under an industrial grade for a 15-year life
at a 125 C junction. It has about 203,000 placed standard cells besides fill, and 14 SRAM
macros.

What is seen at the ports and registers is given in "Varese-PTK interface". The number
formats and the exact arithmetic of an update are given in "Number formats and update
arithmetic", which is the normative part of this specification for the model and the RTL.

Data flow
---------

Samples arrive on the south edge on an AXI4-Stream link in the ``smp_clk`` domain, tagged
with channel and bin. A skid register takes each sample and writes it into the CDC FIFO of
its channel. In the ``core_clk`` domain the dealer takes the head of each FIFO, reads the
bin's 64-bit settings word and sends sample and settings to the lane of that channel
(channel n to lane n) when the lane has granted a credit.

Each of the four identical lanes holds the state and covariance of the 256 bins of its
channel in its own SRAMs. It reads a bin's rows, predicts, linearizes the measurement
through a CORDIC, forms the innovation covariance, its determinant and reciprocal, the
gain, the gate test and the state and covariance update, and writes the rows back. Up to
three updates are in flight in a lane at once.

The merger collects the lane results in one FIFO per lane, picks them round-robin, scales
phase to displacement and rate to velocity, and sends the 64-bit result north on the
AXI4-Stream result port. Settings and control arrive over the register ring in the
``ring_clk`` domain. The ring node passes each access to the core domain through a
request and acknowledge handshake.

Levels and instances
--------------------

We harden one partition and place it four times.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells after synthesis
     - placed cells
     - SRAM macros
   * - partition
     - ``ptk_lane``
     - ``u_lane0`` to ``u_lane3``, west to east
     - 26,476 each
     - 32,682 each
     - ``u_cov0``, ``u_cov1``, ``u_state`` (RM_IHPSG13_1P_512x64_c2_bm_bist)
   * - top
     - ``ptk_top``
     -
     - 14,646 of its own
     - 37,557 of its own
     - ``u_set0``, ``u_set1`` (RM_IHPSG13_1P_512x32_c2_bm_bist)

The sizes are measured, and the section "Size" breaks them down. Four lanes and the top hold
4 x 32,682 + 37,557 = 168,285 placed cells as the sign-off counts them, and 4 x 3 + 2 = 14
macros.
Every macro sits behind its wrapper (``ptk_sram_512x64`` or ``ptk_sram_512x32``), which
ties ``A_DLY`` high, ties off the BIST port and captures the read data in a register at the
macro pins. Clock gates and synchronizers are likewise only used through
``ptk_clock_gate``, ``ptk_sync`` and ``ptk_reset_sync``.

.. list-table::
   :header-rows: 1

   * - macro
     - address
     - content
   * - ``u_lane*/u_cov0``, ``u_lane*/u_cov1``
     - {bin, row}, two rows a bin
     - five covariance terms each (120 of 128 bits)
   * - ``u_lane*/u_state``
     - {bin, row}, two rows a bin
     - clutter I and Q and the valid flag in row 0, phase and rate in row 1
   * - ``u_set0``, ``u_set1``
     - {bank, bin}
     - settings bits [31:0] and [63:32] of each bin and bank

The bit layout of each row is given in "Number formats and update arithmetic", section
"Storage".

Top units
---------

In data-flow order:

- Sample input stage (``smp_clk``). A skid register with ``s_axis_tready`` from a register.
  It marks the first sample of each channel's chirp, counts chirps,
  stamps every sample with the active settings bank, and applies a requested bank swap at
  an accepted ``s_axis_tlast``.
- CDC FIFOs, one per channel, eight entries deep. Pointers cross in Gray code through
  ``ptk_sync``. An entry carries I, Q, bin, chirp start, chirp count, the bank bit and
  ``s_axis_tlast``.
- Dealer. It serves the four FIFO heads, reads the settings at {entry bank, bin} and drives
  the lane input buses. It also inserts an ``EMPTY_BIN`` command into its channel's stream
  between two samples.
- Settings memory. The two 512x32 macros are read side by side for a 64-bit word. Their
  single port serves the dealer first and ring accesses in free cycles. Ring accesses are
  32 bits wide, one macro at a time.
- Bank control. It passes a swap request to the sample domain, flips the active bank on
  the acknowledge, and sets the inactive-bank-free status once the old bank has drained.
  It counts a result as returned one cycle after the result leaves its merger FIFO, since
  the merger sits across the die.
- Merger. One result FIFO per lane (``RESULT_CREDITS`` = 4 entries), a round-robin arbiter,
  the scaling of phase and rate by ``DISP_SCALE`` and ``VEL_SCALE``, and a skid buffer on
  ``m_axis``. It returns one ``out_credit`` to a lane for every entry it frees.
- Ring node (``ring_clk``). It forwards every byte with one cycle of delay, parses frames
  addressed to node 0x15, holds the address and data of an access and raises a request to
  the core domain.
- Ring handshake and registers (``core_clk``). The request is synchronized into the core,
  the register file or settings memory executes it, and the acknowledge with the response
  returns through a synchronizer.
- Reset synchronizers for each domain, described under Resets.

Lane units
----------

In data-flow order:

- Input FIFO, two entries, with the bin interlock. An entry whose bin is still in flight
  waits until that bin has been written back, so repeated bin tags give the same results
  as one-at-a-time processing.
- Issue. An update starts only in its modulo slot and only while the lane holds an output
  credit. The modulo count restarts at once when no update is running, so an isolated
  sample does not wait for a slot. The lane grants one input credit at a time, one credit
  round trip ahead of its next free slot, and a credit is good only for a short window
  after it reaches the dealer. A backlog therefore waits in the CDC FIFOs and the dealer,
  not in the lane.
- SRAM control and wrappers. Every update reads and writes two rows of each of the three
  macros, four accesses a macro. The read data are captured at the pins, in registers
  behind a clock gate that opens only for a read. A capture register holds row 1 of an
  update until the next update's row 0 arrives two cycles after that update's issue, and
  the state unit reads row 1 and both state rows straight from it. Only covariance row 0 is
  copied, at the cycle of row 1's capture. The issued sample and settings are read from the
  input FIFO's popped entry, which the next issue replaces.
- Initialization sweep. After reset it clears the valid bit of state row 0 of all 256 bins,
  one a cycle, and then raises ``lane_ready``. The first input credits follow.
- Prediction and CORDIC. Fixed-point adds give the predicted phase and the innovation terms.
  The CORDIC is iterative with two micro-rotations a cycle. It runs in rotation mode for
  the sine and cosine of the predicted phase, and in vectoring mode for the initial phase
  of an empty bin.
- Engine. ``COLUMNS`` multiplier columns driven by the sequencer. Each column is an 18x18
  signed multiplier in two pipeline stages followed by an add and round stage, so a product
  that depends on another issues 3 cycles after it through a bypass from the add stage to
  the operand registers. Operands come from small register files local to each column.
  Every column drives its own result bus, which any register file can take. A global
  register file with many ports is not used, because its read multiplexers alone would
  exceed the lane's cell budget. The schedule script packs each register file down to the
  most values that its column holds at once (20, 9 and 15 entries of 24 bits at 3 columns),
  and each entry has its own clock gate.
- Sequencer. A modulo-scheduled table of micro-operations. The plan's target interval was
  32 cycles at 4 columns; the chosen 3 columns run at 45. It also holds the reciprocal
  seed table and the conversions. Only the columns' operand codes and the write-back and
  retire strobes are registered from the table. The other fields are decoded from the row
  register, which holds the same row, and are zero while no update is in flight.
- State update and result. The state increments are converted and added with saturation
  or wrap through one shared adder. The lane's result register (``out_data``) takes the
  word from the update's own state registers as soon as phase and rate are final, ahead of
  the covariance write-back.
- Bounds and write-back. The three caps are captured in the cycle in which the updated
  phase variance is on its bus, which is also the cycle of the capped flag. For an empty
  bin the initial values replace the computed terms in the cycle before the write-back, in
  which the covariance bounds are decided and then held for both rows. An update therefore
  takes its flag and every written term from one value of each ``INIT_*`` and ``CAP_*``
  register. The SRAM write data come straight from the write-back terms, the captured caps
  and the state registers, which hold until the second row is written, since the macros'
  data pins have most of the cycle to spare.

The schedule of the engine is generated by a committed script for every accepted column
count (3 to 6). It reports the interval, the latency with its critical chain, and any
conflict on a column, a result bus, a register-file write port, the state unit or an SRAM
port. Each single-port macro is a resource of the schedule, so a write-back never lands in
a cycle in which a later update reads the same macro. A column count whose latency breaks
the bound below is not accepted. The script also keeps every read of a value inside the
time that its register holds it: row 1 and the state rows until the next update's row 0
is captured, the innovation one cycle longer, the issued settings until the next issue, and
the CORDIC's results until it takes the next update's start values.

Size
----

The first estimate was 18,000 cells a lane and 14,000 for the top's own logic, 86,000 in all.
``COLUMNS`` is at 3, the lowest count accepted (see "Sizing parameter" below), so the
parameter cannot bring the lane closer to the estimate. The plan therefore takes the sizes
as measured. The design is neither padded nor cut, and the locked cell limits of 36,000 and
28,000 stay as ceilings against gross mistakes.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top's own
   * - cells after synthesis, macros included (and the four lanes at the top)
     - 26,706 (release 1.4: 31,109)
     - 14,258
   * - standard cells after synthesis
     - 26,703, 3,129 of them registers (release 1.4: 31,106 and 4,543)
     - 14,252, 4,805 of them registers
   * - standard cells after synthesis without buffers and ties
     - 25,671 (release 1.4: 29,831)
     - 13,463
   * - placed cells as the sign-off counts them
     - 33,565 (release 1.4: 44,517)
     - 36,216 (release 1.4: 33,367)

The synthesis figures are those of the RTL frozen at a6931ad, and the placed ones those of
the clean-checkout run of b69481c. The sign-off command gives the block's size over all
levels as 116,147 cells. That is a count of the synthesized netlists without buffers and
ties, 4 x 25,671 for the lanes and 13,463 for the top, and not of the placed cells. The
lane came down from release 1.4 by the area recovery, whose account and changes are in the
run record "Area recovery".

Cells by unit
~~~~~~~~~~~~~

The tables are generated by ``scripts/cells_by_unit.py`` with the slow Liberty files from the
synthesized netlists, the lane's of 5df4c74 with ``--expand u_engine`` and the top's of
4cf2362, whose RTL has not changed since. Synthesis keeps
the RTL path only in the names of registers, memories and clock gates. Every other cell is
counted with the deepest unit shared by the registers, memories and output ports that its
output reaches, so logic that feeds several units goes to the unit that holds them all. The
rows of own logic hold such cells and the registers that the module itself declares. A
memory wrapper's area includes its macro.

The three multiplier columns hold 44% of the lane's cells, their register files 17% and the
state unit 15%.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
     - registers
     - area (um2)
     - share
   * - ``ptk_lane``, own logic
     - ``ptk_lane``
     - 365
     - 80
     - 6,338
     - 1.4%
   * - ``u_cov0``
     - ``ptk_sram_512x64``
     - 289
     - 65
     - 155,326
     - 1.1%
   * - ``u_cov1``
     - ``ptk_sram_512x64``
     - 287
     - 65
     - 155,311
     - 1.1%
   * - ``u_engine``, own logic
     - ``ptk_ekf_engine``
     - 840
     - 0
     - 6,534
     - 3.2%
   * - ``u_engine.g_column[0].u_column``
     - ``ptk_column``
     - 4,073
     - 160
     - 45,190
     - 15.4%
   * - ``u_engine.g_column[0].u_regfile``
     - ``ptk_column_regfile``
     - 2,040
     - 480
     - 36,996
     - 7.7%
   * - ``u_engine.g_column[1].u_column``
     - ``ptk_column``
     - 3,668
     - 160
     - 41,097
     - 13.9%
   * - ``u_engine.g_column[1].u_regfile``
     - ``ptk_column_regfile``
     - 972
     - 216
     - 17,488
     - 3.7%
   * - ``u_engine.g_column[2].u_column``
     - ``ptk_column``
     - 3,897
     - 160
     - 43,623
     - 14.7%
   * - ``u_engine.g_column[2].u_regfile``
     - ``ptk_column_regfile``
     - 1,443
     - 360
     - 27,019
     - 5.5%
   * - ``u_engine.u_cordic``
     - ``ptk_cordic``
     - 2,028
     - 71
     - 21,777
     - 7.7%
   * - ``u_engine.u_sequencer``
     - ``ptk_sequencer``
     - 845
     - 78
     - 10,639
     - 3.2%
   * - ``u_engine.u_state``
     - ``ptk_state_unit``
     - 3,940
     - 549
     - 58,862
     - 14.9%
   * - ``u_engine.u_writeback``
     - ``ptk_writeback``
     - 1,017
     - 253
     - 19,288
     - 3.8%
   * - ``u_fifo``
     - ``ptk_lane_input_fifo``
     - 247
     - 235
     - 11,665
     - 0.9%
   * - ``u_issue``
     - ``ptk_lane_issue``
     - 158
     - 42
     - 3,128
     - 0.6%
   * - ``u_reset_sync``
     - ``ptk_reset_sync``
     - 2
     - 2
     - 98
     - 0.0%
   * - ``u_result_gate``
     - ``ptk_clock_gate``
     - 1
     - 0
     - 31
     - 0.0%
   * - ``u_sram_control``
     - ``ptk_lane_sram_control``
     - 68
     - 14
     - 1,164
     - 0.3%
   * - ``u_state``
     - ``ptk_sram_512x64``
     - 269
     - 58
     - 154,928
     - 1.0%
   * - ``u_sweep``
     - ``ptk_lane_sweep``
     - 27
     - 10
     - 691
     - 0.1%
   * - total
     -
     - 26,476
     - 3,058
     - 817,194
     - 100%

At the top the merger holds 45% of the cells, the dealer 17% and the four CDC FIFOs 14%. The
top's total leaves out the four lanes.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
     - registers
     - area (um2)
     - share
   * - ``ptk_top``, own logic
     - ``ptk_top``
     - 640
     - 0
     - 5,440
     - 4.4%
   * - ``g_channel[0].u_fifo``
     - ``ptk_cdc_fifo``
     - 504
     - 440
     - 22,313
     - 3.4%
   * - ``g_channel[1].u_fifo``
     - ``ptk_cdc_fifo``
     - 509
     - 440
     - 22,342
     - 3.5%
   * - ``g_channel[2].u_fifo``
     - ``ptk_cdc_fifo``
     - 504
     - 440
     - 22,306
     - 3.4%
   * - ``g_channel[3].u_fifo``
     - ``ptk_cdc_fifo``
     - 507
     - 440
     - 22,313
     - 3.5%
   * - ``u_bank_control``
     - ``ptk_bank_control``
     - 254
     - 44
     - 4,218
     - 1.7%
   * - ``u_core_output_reset``
     - ``ptk_reset_sync``
     - 2
     - 2
     - 98
     - 0.0%
   * - ``u_core_smp_reset``
     - ``ptk_reset_sync``
     - 2
     - 2
     - 98
     - 0.0%
   * - ``u_core_sync_reset``
     - ``ptk_sync``
     - 2
     - 2
     - 98
     - 0.0%
   * - ``u_dealer``
     - ``ptk_dealer``
     - 2,497
     - 696
     - 52,341
     - 17.1%
   * - ``u_link_reset``
     - ``ptk_reset_sync``
     - 2
     - 2
     - 98
     - 0.0%
   * - ``u_link_sync_reset``
     - ``ptk_sync``
     - 3
     - 2
     - 116
     - 0.0%
   * - ``u_merger``
     - ``ptk_merger``
     - 6,654
     - 1,596
     - 128,557
     - 45.4%
   * - ``u_registers``
     - ``ptk_registers``
     - 1,037
     - 232
     - 18,636
     - 7.1%
   * - ``u_ring_handshake``
     - ``ptk_ring_handshake``
     - 133
     - 39
     - 2,695
     - 0.9%
   * - ``u_ring_node``
     - ``ptk_ring_node``
     - 717
     - 198
     - 14,102
     - 4.9%
   * - ``u_ring_reset``
     - ``ptk_reset_sync``
     - 2
     - 2
     - 98
     - 0.0%
   * - ``u_sample_input``
     - ``ptk_sample_input``
     - 265
     - 80
     - 5,619
     - 1.8%
   * - ``u_set0``
     - ``ptk_sram_512x32``
     - 110
     - 33
     - 82,036
     - 0.8%
   * - ``u_set1``
     - ``ptk_sram_512x32``
     - 110
     - 33
     - 81,992
     - 0.8%
   * - ``u_settings``
     - ``ptk_settings``
     - 184
     - 66
     - 4,285
     - 1.3%
   * - ``u_smp_core_reset``
     - ``ptk_reset_sync``
     - 2
     - 2
     - 98
     - 0.0%
   * - ``u_smp_reset``
     - ``ptk_reset_sync``
     - 2
     - 2
     - 98
     - 0.0%
   * - total
     -
     - 14,642
     - 4,793
     - 489,997
     - 100%

Cells added by the flow
~~~~~~~~~~~~~~~~~~~~~~~

The flow adds cells at every stage after synthesis. The tables count standard cells from each
stage's DEF, without fill and antenna diodes, by the names that the steps give new cells.
The sign-off's ``cell_area_um2`` of the routed lane (652,923 um2 at release 1.4) leaves out
the tie cells and is about 5,000 um2 below the last line. Figures come from a rebuild of
release 1.4 (8e9f24b) from a clean checkout, which gave the released DEFs file for file.

Lane at release 1.4:

.. list-table::
   :header-rows: 1

   * - stage
     - what it adds
     - area after the stage (um2)
   * - synthesis
     - 31,106 cells
     - 471,795
   * - scan swap
     - every flop becomes a scan flop, +66,458 um2
     - 538,253
   * - placement
     - 6,569 buffers and inverters (49,872 um2), 621 tie cells (4,507 um2), 602 cells of
       rebuilt logic; 2,442 cells taken out
     - 585,761
   * - clock tree
     - 1,294 tree cells (15,299 um2), 464 hold cells (5,271 um2)
     - 603,526
   * - global route
     - setup repair on the route estimate: 2,243 buffers, 6,623 cells of rebuilt logic, 4,576
       taken out, net +42,142 um2
     - 645,668
   * - routed repair
     - 770 hold cells (5,596 um2)
     - 651,365
   * - shift repair
     - 904 hold cells (6,561 um2)
     - 657,926

The large groups have these causes:

- Scan. Every flop of the lane is a scan flop of 63.5 um2 in place of 49.0 um2, so the 4,543
  flops take 54% of the scan netlist's area.
- Fanout and slew. The kit's Liberty limits every net to a fanout of 8. The reset of the
  lane's flops (the output of the test-mode reset multiplexer) and ``scan_en`` reach all
  4,543 flops, and their trees take 848 and 787 of the buffers that placement adds. The rest
  are spread over many nets, none with more than 70.
- Tie cells. The memory wrappers tie off each macro's BIST port and ``A_DLY``, and placement
  gives each of those 621 pins a tie cell of its own.
- Global route. The global route's estimate read the long paths 0.73 ns short, and a repair
  to zero on it sized up 8,831 cells, most of them on paths that met once routed. The routed
  extraction reads those paths 0.1 to 0.25 ns better than the estimate.
- Hold. The 2,230 hold cells were repaired with 0.1 ns beyond the specification's 0.05 ns of
  hold uncertainty before routing, and 0.05 and 0.1 ns beyond it in the routed and shift
  repairs. Of their chains, 976 end at a flop's scan input, 328 at a data input and most of
  the rest at the memories' pins. Sign-off then read +0.122 ns of hold.

After the area recovery the same stages take the lane from 370,468 um2 after synthesis and
415,255 um2 after the scan swap to 471,979 um2 routed. Placement adds 33,917 um2 of buffers
and inverters, the tree 11,529 um2 and all hold repair 6,968 um2 (run record "Area
recovery").

The top's own cells at release 1.4:

.. list-table::
   :header-rows: 1

   * - stage
     - what it adds
     - area after the stage (um2)
   * - synthesis and scan swap
     - 14,640 cells, scan flops, port buffers
     - 402,010
   * - placement
     - 11,834 buffers and inverters (111,968 um2), 222 tie cells
     - 512,957
   * - clock tree
     - 1,533 tree cells (30,297 um2), 934 buffers, 479 hold cells
     - 550,564
   * - global route
     - 234 buffers, 234 hold cells
     - 554,238
   * - routing and clock balance
     - 24 antenna diodes, 8 trim cells
     - 554,572
   * - routed repair
     - 1,087 hold cells (8,129 um2), 877 tie cells (6,365 um2), 1,068 antenna diodes
     - 574,872 (580,685 with diodes)
   * - shift repair
     - 2,223 hold cells (16,134 um2)
     - 591,005 with diodes

- Long nets. The dealer buses run up to 3 mm from the south strip's centre to the lanes,
  and the ``cfg_*``, ring and result buses nearly as far. Under the 0.8 ns slew limit they
  need a repeater every few hundred microns, which is most of the placement's 11,834 cells.
- Clock tree. The trunk along the north strip and the branches to the south strip, at twice
  minimum width and spacing, and the delay line that matches the top's flops to the lanes'
  latency.
- Hold. The top's routed and shift repairs aim 0.05 and 0.1 ns beyond the specification's
  uncertainty, and the shift paths of the top's four chains cross the strips.

Pipeline and latency
--------------------

The requirement bounds the time from a sample accepted at a lane to its displacement at
the output at 96 core cycles without contention. The testbench can only see the top's
ports, so we budget from the ``s_axis`` handshake to ``m_axis_tvalid`` with
``m_axis_tready`` high and no other traffic. That is stricter by the ingress row.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - ingress (skid register, FIFO write, pointer synchronizer, settings read, bus registers)
     - 14
   * - lane FIFO to issue, state and covariance reads into the capture registers
     - 4
   * - prediction and CORDIC
     - 11
   * - H, P H' and S
     - 9
   * - determinant and reciprocal, with the unscaled gain and gate statistic alongside
     - 18
   * - gain scaling, gate decision, state update, result register
     - 9
   * - lane to merger, arbitration, scaling, skid buffer
     - 10
   * - total
     - 75

The total leaves 21 of the 96 cycles for the schedule script's real figures. Measured from
acceptance at the lane, as the requirement counts, the same path is 61 cycles.

The built design spends more in the engine and less at the top. At 3 columns the result
leaves the engine 74 cycles after issue, because the noise floor of step 7 adds two
dependent multiply-adds and the capped flag waits for the phase variance. An isolated
sample takes 77 cycles from the lane's input handshake to its result, the top's ingress
takes 11 and its egress 5, and the testbench measures 91 from the ``s_axis`` handshake.

Three choices keep the chain this short. The reciprocal (seed, then two Newton steps) is
the only serial step on the chain, because the unscaled gain P H' adj(S) and the gate
statistic are formed while it runs and are scaled by it afterwards. Dependent products
follow each other every 3 cycles through the bypass. The result leaves before the
covariance write-back, which finishes a few cycles later under the bin interlock.

The 96 cycles bind the uncontended case. Under load the lane grants its credits one at a
time, just ahead of its next free slot, so a backlog waits in the CDC FIFOs and the dealer
and not inside the lane. A sample accepted at the lane starts in the slot its credit was
granted for, unless the bin interlock or a full result FIFO holds it. The
lane-level testbench measures the latency from the lane's input handshake to its result
at full rate and at a steady 10 kHz.

Throughput
----------

Each lane finishes one update every interval, so a chirp of 256 bins a channel takes
256 x II core cycles when the samples arrive bin-major across the channels. At the target
interval of 32 cycles that is 8,192 cycles, or 14.6 kHz at 120 MHz. The required 10 kHz
allows 12,000 cycles a chirp, which is 46.9 cycles or fewer a bin.

An update of "Number formats and update arithmetic" has 104 multiply-adds, each one pass
of an 18x18 column. That puts the lower bound on the interval at 26 cycles for 4 columns,
35 for 3, 21 for 5 and 18 for 6. The target of 32 at 4 columns leaves room for the
dependences and the port limits, and 3 columns still stay well under 46.9. The sample link
is not the limit. It carries one sample a ``smp_clk`` cycle, 40 million a second, while the
four lanes take 4 samples in 32 core cycles, 15 million a second.

The testbench's sustained run prints ``FIGURE chirp_cycles`` (core cycles per chirp),
which must be 12,000 or less. At the chosen 3 columns and an interval of 45 it measures
11,522 (10.4 kHz), which leaves 478 cycles. Release 1.4 ran at an interval of 42 (10,754
cycles). The area recovery of release 2.0 let the schedule script rank register-file
entries at their real cost, and at that cost it takes 45, whose schedule holds 44 entries
in the three register files against 75 at 42.

Sizing parameter
~~~~~~~~~~~~~~~~

``COLUMNS`` (4 planned, 3 to 6 accepted) sets both the lane's size and its interval. It is
fixed at the first synthesis to the count that brings the lane nearest 18,000 cells, among
those whose schedule meets the interval and latency bounds. The locked cell limits of
36,000 and 28,000 are ceilings against gross mistakes, not the plan. All four counts meet
the bounds, and 3 columns give the smallest lane (31,109 cells against 33,649 at 4), so
``COLUMNS`` is 3. That is 1.7 times the first estimate of 18,000. Since no accepted count
gives a smaller lane, the planned size is the measured one (see "Size"), and the outline is
derived from it in "Varese-PTK floorplan".

Number formats
--------------

The formats, the multiply-add, the conversions, the CORDIC, the update sequence, the bounds
and the storage layout are defined in "Number formats and update arithmetic". In short:

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - I and Q samples, amplitude A
     - 16-bit integers
   * - clutter states
     - 24-bit fixed point, Q16.8
   * - phase
     - 32-bit fixed point, Q8.24 turns, wrapping
   * - rate
     - 24-bit fixed point, Q0.24 turns per chirp, saturating
   * - CORDIC data and angle
     - 20-bit and 24-bit fixed point
   * - covariance terms, products, sums, S, determinant, gains and the reciprocal
     - f24 (17 significant bits, 7-bit exponent), one rounding per multiply-add
   * - settings fields
     - integer amplitude, mantissa and exponent fields, Q8.8 gate threshold
   * - initial variances and caps in the registers
     - f24

The covariance arithmetic uses f24 instead of fixed-point terms with a shared exponent per
update. An f24 significand with its sign is 18 bits wide, so every product is a single pass
of an 18x18 column, and the 24-bit products that needed three passes are gone. The range is
the other reason. From a bin's first update to convergence the determinant spans about
2^10 to 2^70, while every f24 term covers 2^-63 to just under 2^64 on its own. Values past
that saturate, and the clamps keep the determinant at r^2 or more. A determinant of 2^63
or more has a reciprocal seed of zero, so such an update leaves the predicted state and
covariance, while its gate test and fault check still apply.

Bounds and faults
~~~~~~~~~~~~~~~~~

The covariance is bounded on its way to the SRAM. When a diagonal term is capped or found
zero or negative, every other term of its row and column is set to zero. This keeps the
matrix positive semidefinite, which clipping the off-diagonal terms alone does not. A bin
whose phase variance reaches its cap is emptied, and its next sample initializes it again.
A negative gate statistic shows that S is no longer positive definite, so the update is a
fault and the bin is emptied as well. Both cases are flagged in the result.

Settings banks
--------------

The settings memory holds two banks. Samples use the active bank, and the ring writes only
the inactive one.

- A swap is requested by writing ``CONTROL`` [0]. The request is synchronized into the
  sample domain and applied at the next accepted ``s_axis_tlast``. That sample and all
  before it use the old bank, every later sample the new one, on every channel.
- The sample domain acknowledges the swap only after it has written the ``s_axis_tlast``
  sample into its FIFO. The sample may still sit in the skid register when it is accepted.
- The core domain flips the active bank on the synchronized acknowledge. It then waits
  three core cycles, the worst delay of the pointer synchronizer against that of the
  acknowledge, takes the write pointers of the four FIFOs, and waits until every FIFO has
  been read up to that point and no dealer or lane entry of the old bank remains. Only then
  is ``STATUS`` [2] (inactive bank free) set.
- A ring write is never held. A settings write to a bank that is not free completes at once
  with the busy status and changes nothing. Ring reads of either bank are always served.

Holding a write until the bank drains would block the ring node, and the register access
behind it, for as long as traffic keeps the old bank busy. A ring reset during such a held
write could also let the core execute it with partly reset data.

Empty-bin command
~~~~~~~~~~~~~~~~~

A write to ``EMPTY_BIN`` sets ``STATUS`` [12]. The dealer sends the command to the lane of
its channel as a tagged entry between two samples, and the command then goes through the
lane exactly like an update. It takes an input credit, waits in the lane's input FIFO for
the bin interlock, issues in a modulo slot while the lane holds an output credit, and
writes state row 0 of its bin as zeros in the state write slot. An update of that bin in
flight therefore finishes before the command and cannot undo it. The lane returns a
completion entry after the state write, and the merger clears ``STATUS`` [12] on it without
sending a result. A second command while ``STATUS`` [12] is set is refused with the busy
status.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``core_clk``
     - 120 MHz (8.333 ns)
     - dealer, settings, bank control, lanes, merger, registers, core side of the ring
       handshake
   * - ``smp_clk``
     - 40 MHz (25 ns)
     - sample input stage and the write sides of the CDC FIFOs
   * - ``ring_clk``
     - 20 MHz (50 ns)
     - ring node and the ring side of the handshake

The three clocks are asynchronous to each other. The SDC clock names equal the port names.
Signals cross only through the CDC FIFOs (Gray pointers), the swap and ring handshakes (a
level and its acknowledge, with held data) and ``ptk_sync`` for static status bits.

There are two modes.

- ``func``, with ``scan_en`` = 0 and ``test_mode`` = 0 and the clocks as above.
- ``shift``, with ``scan_en`` = 1 and ``test_mode`` = 1 and all three clocks at 25 MHz.

Every flop is a scan flop. Chains never mix domains, so no lockup latches are needed. Each
lane has two chains, and the top has two ``core_clk`` chains, one ``smp_clk`` chain and one
``ring_clk`` chain, twelve in all. Their port assignment is given in "Varese-PTK
interface". Clock gates are the kit's ``sg13g2_slgcp_1`` inside ``ptk_clock_gate``, with the
test enable driven by ``scan_en``. ``test_mode`` bypasses the reset synchronizers, so the
resets are controlled from the ports during test.

In shift mode the tester drives all three clock ports from one 25 MHz clock and holds the
three reset ports high. It asserts and releases a reset only with ``scan_en`` low and the
clocks stopped, so the shift constraints hold the reset ports at 1 and time no path from
them. Timed as inputs of
their own clocks, ``ring_rst_n`` and ``smp_rst_n`` would reach ``core_clk`` flops through the
bypassed synchronizers that carry them into the core domain, from the mean arrival of a tree
about 0.85 ns earlier than the core tree at the fast corner, and the removal checks there
would need about 3 ns of delay cells on the shared reset path.

Resets
------

Each domain has its own active-low reset port (``core_rst_n``, ``smp_rst_n``,
``ring_rst_n``). A reset asserts asynchronously and is released through ``ptk_reset_sync``
inside each domain it reaches. The top synchronizes the core reset once and sends it to
every lane as ``lane_rst_n``. Each lane takes it through its own reset synchronizer,
bypassed by ``test_mode``, so that only those two flops sit on a port path and the rest of
the lane's tree is free of the port-register window of sign-off.

The settings macros' pin registers, and all logic that feeds them, take either no reset or
a core reset whose assertion is synchronized to ``core_clk`` as well as its release. An asynchronous assertion
could change the address or data in front of a macro that is still enabled for a write in
the same cycle, and so corrupt a word of the other bank. The core reset first passes its
reset synchronizer, which the lanes and the merger take directly. They feed no settings
pin, so ``m_axis_tvalid`` falls as the reset asserts. For the dealer, the settings port,
the bank control, the register file and the FIFO read sides, the synchronizer's output then
passes two plain flops. The dealer, the settings port and the register file's access
logic use this reset synchronously and take hold on the third or fourth ``core_clk`` edge
after ``core_rst_n`` falls, the others as the clear of their flops on the second or third.
All leave reset four or five edges after it rises. The reset of the ring handshake's core side is retimed in the same way behind its
own synchronizer. No reset port reaches a flop's clear other than through a reset
synchronizer. The SRAM enable and write registers of the lanes also take the reset
synchronously, so ``A_MEN`` and ``A_WEN`` never move near a clock edge.

No register outside a reset may take, in its own clock, an input that this reset's
asynchronous assertion can change between edges. Such a register outlives the reset, so a
value caught in its setup window would stay wrong after it. The settings pins above are one
case of this rule, and the other units meet it in the same way, with a copy of the reset
that passes two plain flops behind its synchronizer and so asserts on an edge of their
clock.

- Sample domain. Only the ``s_axis_tready`` register takes the sample and core resets at
  once, so the port drops as either asserts. The skid register, the FIFO write sides and
  three flags that record the sample taken at the last edge (``chirp_end``, ``started`` and
  ``swap_take``) take both resets retimed to ``smp_clk``. The chirp count and start flags,
  which only the sample reset clears, and the bank bit and swap handshake, which only the
  core reset clears, take each sample from these flags one edge late. The next sample is
  stamped through a bypass with the values as they stand after the last one, so stamps and
  the swap acknowledge keep their cycles. ``s_axis_tready`` rises only once the retimed
  reset is released.
- FIFO read sides. The sample reset's core copy passes two plain flops as well, so the
  flush asserts on a ``core_clk`` edge, and the dealer and the bank control never see a
  read pointer, the empty flag or the read data move between edges. The FIFO entries have no
  reset, because they are read only once the Gray write pointer covers them.
- Ring node. It takes ``ring_rst_n`` retimed to ``ring_clk``, so the forwarding stage and
  the held access, which have no reset, never see a parser output move between edges.

Either reset reaches both sides of the CDC FIFOs, and the read side must never take the
write pointers' return to zero as new entries. The edges below are counted from the fall
or the rise of the reset. A first retiming flop that resolves late adds the later edge.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - read side flushed, write pointer synchronizer held clear
     - 2nd or 3rd ``core_clk`` edge after the fall, at most 25 ns
   * - write pointers back at zero
     - 2nd or 3rd ``smp_clk`` edge after the fall, more than 25 ns
   * - read side out of flush
     - 4th or 5th ``core_clk`` edge after the rise, at most 42 ns
   * - write side out of reset
     - 4th or 5th ``smp_clk`` edge after the rise, more than 75 ns

The return to zero therefore reaches a synchronizer that is already held clear, and the
read side leaves the flush with the write pointers at zero and before a new entry can be
written.

A register counts as in a reset when the reset alone holds it at a fixed value within three
edges of its clock, by its clear or set pin or by a data input that the reset or its
retimed copy holds constant (a synchronous reset). A flop on a gated clock is held by its
data only while its clock gate is held enabled, and a clock gate is in a reset when every
register behind it is. Registers with no reset, such as the forwarding stage, the held
access and the FIFO entries, are in none and must meet the rule for all three resets.
``make check-reset-assertion`` checks the rule on the synthesized top, with the lanes as
black boxes and no exemption.

A flop in a reset can still take such an input on the edge where the reset meets it, and
pass it on one edge later before the reset holds it. The sample domain therefore records
each taken sample in flags that each carry one decision whose other inputs are steady, so
a reset near an edge leaves a sample either taken or not, never taken by some registers and
not by others.

No port accepts a transfer while the logic behind it is in reset.

``smp_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

- The input stage, the chirp counts and the FIFO write pointers are cleared, and
  ``s_axis_tready`` falls.
- Its copy in the core domain flushes the FIFO read sides two or three ``core_clk`` edges
  after it falls. Samples already handed to the lanes complete normally and give their
  results.
- The active bank, a pending swap and its handshake are kept. They are reset by the core
  reset only.
- After release the first sample of each channel starts that channel's chirp 0.

``core_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

- The dealer, settings port, bank control, lanes, merger, registers and FIFO read pointers
  are cleared. Results in flight are lost.
- Its copy in the sample domain holds the FIFO write sides in flush and resets the bank bit
  and the swap handshake there. ``s_axis_tready`` stays low until both domains are out of
  reset and every lane has finished its initialization sweep.
- SRAM contents and the chirp count are not cleared. The sweep marks every bin empty, and a
  core reset selects settings bank 0 as active.
- The core side of the ring handshake stays out of reset while ``ring_rst_n`` is high. A
  ring access that reaches the core domain during a core reset therefore completes with the
  error status and changes nothing.
- A settings access already on the macro pins when the reset takes hold completes as usual,
  at most two cycles later, with a read's data. The settings port's ring tags take no reset,
  and the capture registers at the macro pins take the ring handshake's reset. An access
  that the reset stops before the pins ends with the error status.

``ring_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

- The ring node's frame parser and its request flag are cleared two or three ``ring_clk``
  edges after the reset falls, and nothing else.
- The forwarding stage from ``ring_in_*`` to ``ring_out_*`` is not cleared, so frames for
  other nodes pass through during the reset. After release the parser ignores bytes until
  the next frame start. How soon a frame is parsed after the release is given in
  "Varese-PTK interface", section "Where requests meet".
- The held address and data of an access are not reset. A new access starts only when the
  synchronized acknowledge is low, so an access in flight completes once in the core domain
  and its response is lost.
- A frame for this node that ends before the parser is cleared can still start its access.
  That access is executed once or not at all, and its response is lost.

``core_rst_n`` and ``ring_rst_n`` together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each reset acts as it does alone. In addition, the core side of the ring handshake is
  cleared two or three ``core_clk`` edges after the later of the two falls, and its
  acknowledge returns low.
- An access in flight is executed once or not at all, and its response is lost.
- Once both are released, the first frame that the ring reset's rule lets through starts its
  access, which completes as usual.

Minimum length
~~~~~~~~~~~~~~

A reset must stay asserted until every synchronizer it passes and the register behind it
have seen it. The latest registers take the retimed copy of a reset as a synchronous reset,
which takes three edges of the clock (two retiming flops and the register). A reset that
falls just after an edge, or a first retiming flop that resolves late, adds up to one
period, so four periods in all. For ``core_clk`` that is 33 ns and for ``smp_clk`` 100 ns.
In ``ring_clk``, the slowest clock, it is 4 x 50 = 200 ns. We give all three resets the same minimum of
**200 ns, with all three clocks running**, so one figure covers every domain a reset
reaches. The testbench applies each reset at this length, alone and together.

Floorplan
---------

The block sits between the range FFT on its south edge and the host subsystem on its north
edge. The four lanes stand in a row between a south strip and a north strip, with 40 um
plain channels between neighbours. The east and west edges carry no signals. All sizes in
this section are first estimates. The floorplan scripts recompute them from the first
synthesis (see "Implementation flow", section "Lane floorplan"), and the outline is frozen
with the RTL.

Lane
~~~~

- ``u_cov0`` and ``u_cov1`` stand side by side on the north edge in R0, pins facing south
  into the core, with a 100 um gap between them for the ``out_*``, clock, reset and test
  pins. That sets the width at 2 x 784.48 + 100 = 1,669 um of core, about 1,690 um with the
  edges.
- ``u_state`` stands on the south edge in MX, pins facing north. The ``in_*`` and ``cfg_*``
  pins use the rest of the south edge.
- The sequencer and multiplier columns lie in the band under the covariance pin edges. The
  256-bit read-modify-write of the covariance then spreads over 2 x 784 = 1,570 um of pin
  edge instead of crowding a narrow channel.
- The lane's utilization (cells and macros over the core) is held at 52%, within 4 points,
  at placement, the stage for which the outline is sized. The clock tree, the hold repair
  and the ECO add cells after it. At 52%, 1,690 x 1,030 um gives 0.905 mm^2 of placed area.
  The three macros take 3 x 784.48 x 191.34 = 0.450 mm^2, which leaves 0.455 mm^2 for
  18,000 cells, 25 um^2 a cell on average. The band between the two macro rows is
  1,030 - 2 x 191.34 = 647 um high.

Top
~~~

- Die about 7,000 x 1,400 um (5:1). The lanes take 4 x 1,690 + 3 x 40 = 6,880 um of the
  width. The height is 1,030 (lane) + 250 (south strip) + 80 (north strip) + 40 (edges).
- South strip, 250 um in this estimate and 300 um as built. The sample pins sit at the
  centre with the input stage and CDC FIFOs, flanked by ``u_set0`` and ``u_set1``, then the
  dealer and the four dealer buses, which run east and west on Metal3 and Metal5 to each
  lane's south edge. A settings macro is 191.34 um tall with all pins on one long edge,
  which faces the dealer. Every bus from the centre to the lanes passes the band over that
  pin edge, since the lanes block Metal1 to Metal5. At 250 um the band was 58 um tall and
  the global route had more wires than tracks in it, so the strip was raised to 300 um and
  the lane made wider to keep 5:1.
- North strip, 80 um. The merger, output stage, ring node and registers sit at the centre,
  with the result buses from each lane's north gap and the ``core_clk`` trunk.
- The channel between ``u_lane1`` and ``u_lane2`` carries the ring's 32-bit settings
  accesses (about 80 nets) and the clock branch to the south strip. Its 40 um width holds
  83 tracks on each of Metal2 and Metal4 (0.48 um pitch), twice what these nets need.
- The buses to ``u_lane0`` and ``u_lane3`` run about 3 mm. They are registered at both ends,
  and a stage in the strip is added where placed timing asks for it.

The strips hold 7,000 x 330 um = 2.31 mm^2. The settings macros take 0.16 mm^2 and the
top's 14,000 cells about 0.35 mm^2, so nearly 2 mm^2 is used only for buffers and decap.
The outline is set by the lanes' width and the 5:1 ratio, not by the top's logic.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - grid
   * - lane
     - Metal1 rails, TopMetal1 vertical straps over the core, Metal5 horizontal straps over
       each macro joining its Metal4 supply pins, supply pins on TopMetal1
   * - top
     - Metal1 rails and Metal5 straps in the strips, TopMetal1 vertical straps, TopMetal2
       horizontal straps over the whole die joined to each lane's TopMetal1 pins

The lane core has no Metal5 straps, because the grid generator cannot join them to the
Metal1 rails that run the same way. The core is fed from TopMetal1 to Metal1 directly
(see "Implementation flow", section "Known limits"). Lane signals use Metal1 to Metal5.
The top routes signals up to TopMetal1, and TopMetal2 carries power only.

Static IR drop is limited to 3% of the supply per rail. Since the drops of the two levels
add, each lane may lose 1.5% (18 mV at 1.2 V) from its supply pins, and the top 1.5% from
its own pins to the lane pins. The analysis uses the activity of the testbench's sustained
run.

Clock structure and budgets
---------------------------

``core_clk`` enters at the north centre. A trunk in the north strip reaches the four lanes'
clock pins through the same cells and wire on every branch: a root buffer beside the port,
a centre buffer midway between the two branch points, a branch buffer midway between each
pair of lanes, a feed buffer at each lane's pin, and a repeater every 500 um on the long
wires, eight cells from the port to a pin. The top's own sinks hang on a delay line behind
the trunk's root, and their tree is built below it, down the centre channel to the south
strip and along both strips. Every clock net above the leaf level uses Metal4 and Metal5
with twice the minimum width and spacing, at both levels. ``smp_clk`` and ``ring_clk`` are
small local trees. The tree builder buffers behind every clock gate.

Every ``core_clk`` flop is aimed at one latency: the lanes' pin arrival plus the lane's own
latency behind its pin, about 1.35 + 1.67 = 3.0 ns at the slow corner and 0.63 + 0.74 =
1.37 ns at the fast corner. The delay line is set to it at the tree stage on estimated
wires. Once the top is routed, a clock stage trims each lane's feed to the latest lane pin,
sets the delay line's length, and sizes the leaf drivers whose flops lie more than 0.15 ns
ahead of that latency or behind it, giving early ones buffers behind them. Where the top's
latest flop lies more than 0.15 ns behind the lanes' flops with no delay-line stage left,
the lane feeds are trimmed later instead. Each edit is timed on the extracted wires before
it is kept, and the top is routed again. The 0.1 ns left of the 0.25 ns bound is for that
route, which spreads the top's flops by about 0.1 ns, so a second round trims the tree again
on the routed wires, and a third recentres the top's flops with the delay line alone.

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - insertion delay, port to flop
     - 5.1 ns at most
   * - top trunk, port to lane pin
     - 2.3 ns at most
   * - lane, pin to flop
     - 2.0 ns at most
   * - skew per domain over all its flops at both levels
     - 0.7 ns at most
   * - lane skew, around a fixed latency
     - 0.3 ns at most
   * - trunk mismatch between lane pins, slow and fast corner
     - 0.1 ns at most
   * - top flops against trunk plus lane latency
     - within 0.25 ns
   * - clock-pin slew at the slow corner
     - about 0.2 ns

Trunk and lane together give 4.3 ns to a lane flop, and the top's own flops arrive within
0.25 ns of that, by 4.55 ns. Both stay under 5.1 ns. The three skew shares add to
0.3 + 0.1 + 0.25 = 0.65 ns in the worst case, inside the 0.7 ns of the domain. Each level
could meet its own budget while the flat spread did not, so only the flat timing script,
which sees both levels, reports the spread, at the slow and the fast corner.

Sign-off holds the clock-pin slew to 150 ps at the typical corner, which is about 0.23 ns
at the slow corner in this kit. We therefore build the trees to about 0.2 ns at the slow
corner, well inside the 0.4 ns limit on clock nets.

Timing set-up
-------------

- Corners are the kit's slow (1.08 V, 125 C, maximum RC) and fast (1.32 V, -40 C, minimum
  RC), with typical (1.20 V, 25 C) for power. The memories' fast view is characterized at
  -55 C, the nearest the kit offers.
- Derates are 0.95 early and 1.05 late on nets, and 0.95 early and 1.09 late on cells
  (5% variation and 4% end-of-life aging), macros included. A set-up script builds them
  and the limits from the installed kit and adds nothing that relaxes the kit's checks.
- Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock in every mode.
- Maximum transition is 0.8 ns on data nets and 0.4 ns on clock nets.
- Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside budget, input and output
   * - ``s_axis_*``
     - ``smp_clk``
     - 10 ns of 25 ns
   * - ``m_axis_*``
     - ``core_clk``
     - 3.75 ns of 8.333 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 25 ns of 50 ns
   * - ``scan_in``, ``scan_out``, and every port in shift
     - shift clocks
     - 25% of the shift period

Crossings between the clock domains are bounded by ``set_max_delay -ignore_clock_latency``
of one core period (8.333 ns) with ``set_false_path -hold``. In the functional mode the
reset ports are bounded in the same way. In shift mode they are held high by the tester.
The bound keeps the bits of a Gray pointer within one destination cycle of each other, and
keeps held data ahead of the synchronized request that qualifies them.

Lane port budgets are derived from the top's placement, with the dealer and merger
registers at the far end of every lane port, and kept in the lane's own constraints. Until
the top is placed they are 60% of the period outside the lane. A path between the top and
a lane has about 4.3 ns of clock path that the two ends do not share, and the spread of the
derates (1.09 - 0.95) on it costs about 0.6 ns. Every such path is therefore registered at
both ends with little logic in between.

SRAM read path
~~~~~~~~~~~~~~

The read path of the macros is the tightest in the design. The clock-to-output time is 6.4
to 6.6 ns at the slow corner, about 7.1 ns with the late derate. With the setup of the
capture register that is about 7.4 ns, against 8.333 - 0.25 = 8.08 ns after uncertainty,
so about 0.6 ns is left for wire and skew. The capture register must sit at the macro pins
with no logic in between. The macro clock may be advanced a little, since address and
write data have about 5 ns to spare, but only with the hold buffers that this costs at the
fast corner counted.
