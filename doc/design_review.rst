Design review
=============

Each row is a fault that was shown on the plan with a worked case, with its fix or the
reason for none and the test or run that covers it. R1 to R15 come from the review of the
first plan, A1 is a later change of the architecture, S1 to S5 come from the review of the
revised plan, V1 to V6 from the review of release 1.2, W1 to W4 from the review of the area
recovery for release 2.0, and W5 to W7 from the review of the repairs that retime the
resets' assertion, tie a ring command to the status of its own frame, complete settings
accesses cut off by a core reset and capture the write-back's caps.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
     - state
   * - R1
     - The latency table assumed 2 cycles between dependent products, no wait for the
       modulo slot and no ingress. Worked through, an update took about 108 cycles, about
       119 from the ``s_axis`` handshake where the testbench measures, against 96.
     - serious
     - An update issues only in its modulo slot, and the count restarts when the lane is
       idle. Dependent products follow 3 cycles apart through a bypass. The unscaled gain
       and gate statistic are formed alongside the reciprocal, and the result leaves before
       the covariance write-back. The budget is counted from ``s_axis`` (75 of 96), and a
       column count whose scheduled latency breaks 96 is not accepted.
     - ``test=latency`` (isolated samples at every slot phase, ``FIGURE latency_cycles`` 91
       at 46ec3f2), schedule report (result offset 74 at 3 columns)
     - passing
   * - R2
     - A product of two 24-bit operands needs 3 passes of an 18x18 column. With about 41
       such products an update needed about 183 column slots, so 46 cycles at 4 columns and
       61 at 3 (7.7 kHz, under the 10 kHz required).
     - serious
     - Every quantity's format is declared and the schedule script counts passes from the
       formats. Since A1 every product is a single pass (104 an update).
     - schedule report (104 single passes, interval 42 at 3 columns), ``test=workload``
       (``FIGURE chirp_cycles`` 10,754 at 46ec3f2)
     - passing
   * - R3
     - With A = 30,000 LSB, r = 1 and a phase variance of 0.25, the LSB of a 24-bit S11
       exceeded r. S was stored singular, the rounded determinant could be 0 or negative,
       a negative normalized innovation then passed the gate, and the gain had the wrong
       sign. Between a bin's first update and convergence the determinant spans about
       2^48 to 2^10.
     - serious
     - The determinant is formed as det(HPH') + r tr(HPH') + r^2 with the first two terms
       clamped at zero, so it stays at r^2 or more and never changes sign. Since A1 every
       term is f24, which covers the range without a shared exponent.
     - model cross-check and tracking study ("Reference model and tracking study", 6 of 6
       cases), ``test=gating`` (full-scale tones with r = 1)
     - passing
   * - R4
     - The four dealers shared one settings read port and reached a chirp boundary in
       different cycles, so a swap seen between those cycles reached some channels one chirp
       late. An ``smp_rst_n`` mid-chirp gave a false or a missing boundary, and a silent
       channel never swapped.
     - serious
     - The swap request is synchronized into the sample domain and applied at the next
       accepted ``s_axis_tlast``. Every FIFO entry carries its bank bit and a chirp-start
       flag, which ``smp_rst_n`` also sets. A status bit shows when the old bank has drained.
     - ``test=banks`` (swap across the boundary window, banks told apart by their gate
       threshold, mid-chirp ``smp_rst_n`` at both parities, one channel silent)
     - passing
   * - R5
     - One shared result bus carried one word a cycle, but an update needs about 49 writes
       into the column register files, so at least 49 cycles an update whatever the column
       count.
     - moderate
     - One result bus per column, which any register file can take. Bus conflicts are part
       of the schedule check.
     - schedule report (no bus conflict at 3 to 6 columns), ``test=workload``
     - passing
   * - R6
     - A reset of this ring node alone cleared its forwarding stage, so a frame for a
       downstream node lost its tail, and the parser then took a data byte as a header.
     - serious
     - ``ring_rst_n`` clears only the parser and the request flag. Forwarding keeps
       running, and after release the parser waits for the next frame start.
     - ``test=ring`` (model of a downstream node, ``ring_rst_n`` at minimum length starting
       at every byte of frames for both nodes)
     - passing
   * - R7
     - ``ring_rst_n`` cleared the held address and data while the request was still in the
       core's synchronizer, so the core could execute a write of 0 to address 0.
     - moderate
     - The held address and data are not reset, and a new request starts only when the
       synchronized acknowledge is low. An access in flight completes once and its response
       is lost.
     - ``test=ring`` (``ring_rst_n`` 0 to 8 core cycles after the request rises)
     - passing
   * - R8
     - A bin of amplitude 0 is unobservable. Its phase variance grows as n^3, passes 2^23
       after about 293 chirps, then wraps or turns indefinite, and only a full core reset
       recovered the bin.
     - moderate
     - Diagonal caps from the registers (see S1 for the rest of the row and column). A bin
       whose phase variance reaches its cap is emptied, flagged and initialized again by
       its next sample. A ring command empties one bin.
     - ``test=gating`` (amplitude 0 until the phase cap, then re-initialization), model
       tracking study (long unobservable stretch)
     - passing
   * - R9
     - The settings macros are 191.34 um tall with all pins on one long edge. In a 210 um
       south strip that left 18.7 um for the halo, pin access and about 27,000 um^2 of
       dealer flops.
     - serious
     - South strip 250 um and north strip 80 um, die still 5:1 at about 7,000 x 1,400 um.
       Routing raised the strip to 300 um: at 250 um the band over the macros' pin edge was
       58 um and the global route had more wires than tracks in it.
     - top floorplan, global and detailed route (run record "Top, routed"), floorplan check
       in CI (orientation, keep-outs)
     - passing
   * - R10
     - The locked cell limits of 36,000 and 28,000 are twice the estimates of 18,000 and
       14,000.
     - moderate
     - The locked limits stay unchanged, as ceilings against gross mistakes, because
       synthesis settings alone (kept registers, buffering) move the count by half.
       ``COLUMNS`` is at 3, the lowest count accepted, which gives the smallest lane, so the
       plan's size was corrected to the measured one, 31,109 cells a lane and 14,646 of the
       top's own after synthesis and 202,556 placed in all. The outline is sized for the
       measured lane at 52% utilization at placement.
     - synthesis of the frozen RTL (run record "RTL freeze") with the cells by unit in
       "Varese-PTK specification", section "Size", and the floorplan report's placed lane
       at 53.23% (4cf2362)
     - passing
   * - R11
     - The trees were aimed at 0.4 ns clock slew at the slow corner, but sign-off holds
       clock pins to 150 ps at the typical corner, about 0.23 ns slow. A clock gate driving
       8 flops gave 0.26 ns slow and 0.167 ns typical.
     - serious
     - Trees built to about 0.2 ns at the slow corner, with buffers behind every clock
       gate.
     - sign-off ``clocks`` check at both levels: clock-pin slew 100 ps (lane) and 114 ps
       (top) at the typical corner (whole runs of 03a4f67)
     - passing
   * - R12
     - Each level met its own skew budget while the flat spread was 0.8 ns (lane flops 1.3
       to 2.0 ns behind the lane pin, trunk arrivals of 2.2 and 2.3 ns).
     - moderate
     - Lane skew at most 0.3 ns around a fixed latency, trunk mismatch at most 0.1 ns at
       both corners, top flops within 0.25 ns of trunk plus lane latency.
     - flat timing script (``core_clk`` arrival spread over every flop, slow and fast
       corners): 0.328 ns slow and 0.215 ns fast, lane spread 0.222 ns, trunk mismatch
       0.036 ns slow and 0.023 ns fast, top flops within 0.174 ns (run of 1d2a031, after
       1.045 ns at 58167ed)
     - passing
   * - R13
     - With credits sized to the round trip, the lane input FIFO sat full under a
       full-rate burst, and a sample accepted at the lane waited about 6 x 32 cycles behind
       earlier updates (about 258 cycles in all). At a steady 10 kHz the next update also
       waited for its slot.
     - serious
     - A lane grants one credit at a time, one round trip ahead of its next free slot, and
       its input FIFO is two entries deep, so a backlog waits before acceptance in the CDC
       FIFOs and the dealer. A credit is good for a three-cycle window of the dealer only,
       so a sample that reaches the dealer after its slot's credit waits there for the next
       one instead of waiting inside the lane.
     - lane bench (``FIGURE lane_latency_full`` 79, ``FIGURE lane_latency_10khz`` 79,
       isolated 77, after the credit window of fc8ee7a; 110 at 10 kHz before it),
       ``test=latency``, ``test=stalls``
     - passing
   * - R14
     - With ``lane_rst_n`` timed straight into every flop's reset pin, every lane flop was a
       register on a port path, held to 300 ps of the mean arrival. A gated branch 0.38 ns
       late failed the sign-off ``clocks`` check inside the 0.7 ns skew budget.
     - moderate
     - A reset synchronizer inside each lane, bypassed by ``test_mode``, which becomes a
       lane port.
     - lane sign-off with a built tree: ``clocks`` passes, port registers within 0.095 ns of
       the mean arrival (whole run of 03a4f67)
     - passing
   * - R15
     - At 5 columns the interval is 26 cycles, and update n wrote back in the cycles in
       which update n+2 read the same single-port macros. The schedule check covered only
       columns and registers.
     - moderate
     - Each macro port is a resource of the schedule, and the script rejects overlaps.
     - schedule report (SRAM slots checked at 3 to 6 columns), ``test=stalls`` (repeated
       and interleaved bin tags), ``test=workload``
     - passing
   * - A1
     - Change of architecture. Covariance terms, products, gains and the reciprocal were
       fixed point with a shared exponent per update.
     - architecture change
     - They now use f24 (17 significant bits, 7-bit exponent) with one rounding per
       multiply-add. Every product is a single 18x18 pass, which removes the 3-pass
       products of R2, and each term covers 2^-63 to just under 2^64, which removes the
       range problem of R3 (the determinant spans about 2^10 to 2^70). Values past the range
       saturate, and the clamps keep the determinant at r^2 or more.
     - schedule report (passes and interval), model cross-check and tracking study,
       ``test=gating``
     - passing
   * - S1
     - A diagonal term at its cap was cut back while the off-diagonal terms of its row kept
       their values. With P00 = 1, P02 = 1.5 and P22 = 4 capped to 1, the 2x2 block
       [[1, 1.5], [1.5, 1]] has a negative determinant, so the covariance turned indefinite
       and the gate statistic could go negative.
     - serious
     - A diagonal term that is capped, or found zero or negative, sets every other term of
       its row and column to zero, which keeps the matrix positive semidefinite. A negative
       gate statistic is a fault that empties the bin.
     - model tracking study (the indefinite case with and without the zeroing),
       ``test=gating`` (caps reached), engine bit-exact against the model
     - passing
   * - S2
     - A settings write to a bank that had not drained was held until it had. A swap
       requested while the FFT was stopped never reached a chirp boundary, so the write and
       every later ring access, ``STATUS`` included, waited indefinitely. The only way out, a
       ring reset, dropped the request flag while the core still held the write, which could
       then land on the bank that had become active.
     - serious
     - A ring write is never held. A settings write to a bank that is not free completes at
       once with the busy status and changes nothing.
     - ``test=ring`` (busy status on writes to a bank that is not free), ``test=banks``
     - passing
   * - S3
     - The ``s_axis_tlast`` sample that applied a swap could still sit in the skid
       register, or its FIFO write could still be in the pointer synchronizer, when the
       core found no entry of the old bank and reported it free. A ring write then changed
       settings that samples still to be dealt would read.
     - serious
     - The sample domain acknowledges the swap only after it has written that sample into
       its FIFO. The core checks the drain only after the pointer synchronizer's worst
       delay (three core cycles) has passed since the acknowledge, and reports the bank free
       once no FIFO, dealer or lane entry of it remains.
     - ``test=banks`` (drain status never set while an old-bank sample is still to come)
     - passing
   * - S4
     - ``EMPTY_BIN`` wrote the bin's state row directly while an update of that bin was in
       flight. The update's write-back then restored a valid state, so the command was
       undone without any sign.
     - moderate
     - The command travels as a tagged entry through the lane's input FIFO, under the bin
       interlock and in a modulo slot like an update. ``STATUS`` [12] clears after its
       state write, and a second command meanwhile is refused with busy.
     - ``test=ring`` (``EMPTY_BIN`` against an update in flight, busy on a second command)
     - passing
   * - S5
     - An asynchronous ``core_rst_n`` could reset the address and data registers in front of
       a settings macro in a cycle in which a write was enabled, so the macro wrote a wrong
       word or a wrong address. The settings memory is not reset, so the damage stayed.
     - serious
     - The settings macros' pin registers and all logic that feeds them take a reset whose
       assertion is synchronized to ``core_clk`` as well as its release. It is the output of
       the core reset synchronizer taken through two more flops, so the reset port itself
       reaches only reset synchronizers.
     - settings-reset structural check in CI (``make check-settings-reset``, 36 of 36 at
       46ec3f2), ``test=resets``, ``test=reset_sweep``, the sign-off crossings check's reset
       item
     - passing
   * - V1
     - The top's sign-off sets ``extra_rules = false``, so no run had checked the top's GDS
       against the kit's extra DRC rules, and the block carries no fill.
     - moderate
     - A configuration that differs from the top's only in ``extra_rules = true``
       (``signoff/ptk_top_extra_rules.toml``) runs the top's DRC on the release GDS. Fill
       and the density rules are the chip's, as the integration notes state.
     - ``signoff run signoff/ptk_top_extra_rules.toml --only drc`` on the release 1.3
       layout: 862 rules, 0 markers (run record "Release 1.3")
     - passing
   * - V2
     - The earliest top flop sat 0.246 ns ahead of trunk and lane latency against 0.25 ns.
       The clock stage's route moved the early flops about 0.1 ns from what it had timed,
       and the stage timed on an extraction that reads the top's long clock nets up to
       0.09 ns faster than the sign-off's.
     - moderate
     - The stage times against the sign-off's extractor, runs in rounds and keeps the best.
       Its clock pass lets the held nets beside a fault go with their wires instead of
       routing the whole clock network again, and a second full round trims the tree on the
       wires that the first round's route left.
     - run record "Top clock stage in rounds", flat timing at release 1.4 (top flops within
       0.177 ns slow and 0.147 ns fast)
     - passing (0.073 ns to the bound at release 1.4)
   * - V3
     - Five delay cells (3.2 ns) sat on the core reset's recovery path, put there by hold
       repair for a shift-mode removal check from ``ring_rst_n`` launched at the ring tree's
       mean arrival against a core flop clocked 0.85 ns later. The tester never releases a
       reset that way.
     - moderate
     - The shift constraints hold the three reset ports at 1, as the tester does, which
       changes a reset only with ``scan_en`` low and the clocks stopped. A change of the
       bypass in the RTL was tried and reverted, since it moved the top's placement to 11,112
       tracks of overflow.
     - run record "Shift-mode resets and the delay cells on the core reset" (no delay cell on
       any reset port's path at release 1.3)
     - passing
   * - V4
     - The lane's Liberty views were timed on the nominal extraction at every corner, 0.127
       ns off at the slow corner in the top view check.
     - moderate
     - The views that the top's sign-off, the top's views and the hand-off read are timed on
       each corner's SPEF. The top's own stages keep views on the nominal extraction, since
       the corner views moved the top's placement to a tree whose long nets failed the top
       view check.
     - top view check on the hand-off parasitics at release 1.3 (every port within 0.009 ns, against
       0.104 ns at release 1.2), run record "Release 1.3"
     - passing
   * - V5
     - CI ran its steps one after another in 39 and 42 minutes against an aim of 20, and the
       README gave times and an equivalence result without their runs.
     - minor
     - The CI steps run side by side on at most 14 cores at fixed thread counts. The README
       gives measured times with their runs, and what each equivalence run proves of the
       lane's multiplier products.
     - CI's run of 872c630 (678 s), dry run of 798806e's content (1,209 s)
     - passing
   * - V6
     - Lane mutant 90 (``u_engine.g_column[1].u_regfile.write[17]`` stuck at 1) survived
       the top bench in one clean-checkout run, which the release had set aside by rule.
     - minor
     - The mutant is equivalent: ``write[17]`` enables port 1 of column 1, and the schedule
       table sets entry and source only together with it, so no port can show it. The reason
       is in "Verification", section "Mutants".
     - two scratch benches described there; the release run's mutant draw
     - passing (explained)
   * - W1
     - A write to ``INIT_*`` or ``CAP_*`` during traffic. With the write-data registers of the
       memories taken out, the bounds were decided one cycle before the write-back, the caps
       and initial values were read in the two write cycles, and the capped flag took
       ``CAP_PHASE`` two cycles before the bounds. A bin initialized while
       ``INIT_PHASE_VAR`` and ``INIT_RATE_VAR`` changed at that time had row 1 of ``u_cov1``
       written as 0, where release 1.4 wrote the new values. A term could also be stored at
       a value that neither setting gives. With ``INIT_PHASE_VAR`` at 1/4 and ``CAP_PHASE``
       raised from 0.0077 to 2^38 during an initialization, P22 was stored as 2^38 and the
       bin's next update was capped, and an update could be flagged capped with its phase
       term written uncapped. Release 1.4 also took the two rows from different cycles.
     - moderate
     - The write-back captures the three caps in the cycle of the capped flag's compare and,
       for an empty bin, loads the initial values into its term registers in the cycle
       before the write-back, in which the bounds are decided. Both hold until the second
       row is written, so the flag and every term of an update come from one value of each
       register. The interface states that such an update takes the old or the new value of
       the register written, and that a change for a whole chirp is written while no sample
       is in flight.
     - ``ptk_lane_cap_race_tb`` (five runs: ``CAP_PHASE``, ``INIT_RATE_VAR`` and both
       changed at every cycle of an initialization's write-back, ``CAP_PHASE`` across an
       update's, and ``CAP_CLUTTER`` under traffic), which failed on 4f632c8 with a term
       that no register value gives and passes since a039e2e. The locked benches write these
       registers only while idle.
     - closed
   * - W2
     - The record of the engine's rework gave a surviving lane mutant (``next_valid == '0``
       with bit 0 inverted in the logic of ``write_load``) as a dropped write-back that no
       bench compared. Applied by hand, that change fails ``ptk_lane_tb`` at once with 101
       result errors, so the stated cause could not be the survivor's.
     - moderate
     - The survivor (lane 98 of the new draw) was applied to a copy and traced in the
       netlist: it loads ``write_load`` while no update is in flight, and every memory write
       still carries the same word. Its reason is in "Verification", and
       ``ptk_lane_repeat_tb`` compares later results of isolated updates.
     - ``ptk_lane_repeat_tb`` (53 updates after an isolated update of their bin); the lane's
       mutant draw on e5e3e12 (29 of 30, 19 of 20)
     - closed
   * - W3
     - The schedule script let the sine and cosine of the CORDIC be read up to 8 cycles after
       the CORDIC takes the next update's start values at full rate. The committed table
       reads them at offsets 13 and 14, but a later retiming could move them into that time
       with no check failing.
     - minor
     - The window ends when the CORDIC takes the next start values (``II`` +
       ``CORDIC_START``), and the generated files come out unchanged.
     - ``make schedule-check`` at ce5072e
     - closed
   * - W4
     - The specification and the README still gave an interval of 42 and 10,754 cycles a
       chirp, where the design runs at 45 and the bench measures 11,522.
     - minor
     - Both give the interval of 45 and 11,522 cycles (10.4 kHz, 478 cycles in hand).
     - ``test=workload`` (``FIGURE chirp_cycles`` 11522)
     - closed
   * - W5
     - The register map still said that the lanes read ``INIT_*`` and ``CAP_*`` while an
       update is written back and that a write takes effect for every update written back
       after it. A ``CAP_PHASE`` write that lands one to three cycles before an update's
       first row is written leaves that update with the old cap, which a check written from
       that sentence would fail.
     - minor
     - The register map gives the cycle in which an update takes the caps (three cycles
       before its write-back) and the initial values (one cycle before), and that each
       update takes one value of each register.
     - ``ptk_lane_cap_race_tb`` accepts the old or the new value of each register at every
       cycle of the change
     - closed
   * - W6
     - With the retimed core reset, a ring access that reaches the register file in the
       first two or three core cycles after ``core_rst_n`` falls runs as usual (a settings
       word written and answered done), where the interface said that an access during a
       core reset completes with the error bit.
     - minor
     - "Varese-PTK interface", section "Where requests meet", gives the edge on which the
       register file takes the reset, and the specification the edges of each unit.
     - ``ptk_settings_reset_tb``, whose three runs sweep ``core_rst_n`` from the frame's end
       through the access and accept done with the access made or the error bit with
       nothing changed
     - closed
   * - W7
     - At the minimum frame spacing (one idle cycle) every second command to this node is
       dropped, since its frame's status shows the previous access still running. The
       integration notes told the host to collect each response with its next access, and
       to write bank 1 before the first chirp ends, which at that spacing takes about 310
       us.
     - minor
     - The integration notes give the idle time after which an access has completed (four
       ``ring_clk`` cycles, five for a settings read) and start the stream once bank 1 is
       written. The drop is the rule that keeps every response visible, so it stays.
     - ``ptk_ring_spacing_tb`` at one to four idle cycles, with the dropped commands sent
       again
     - closed
