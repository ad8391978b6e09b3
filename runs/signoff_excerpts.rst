Sign-off report excerpts
========================

The check lines of both levels from ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of 18a85ff, which adds the joint reset bench to the RTL repairs of b69481c, with
the notes that say what a check left out. The whole reports are
``build/signoff/ptk_lane/report.json`` and ``build/signoff/ptk_top/report.json`` of such a
run. The excerpts of the run of b69481c are this file as committed at 5718b3a, the area
recovery's run of 472cac5 as committed at 4f632c8, and release 1.4's as committed at 3930b2c.

ptk_lane
--------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    7 of 7 items passed, 42 s
          note: unread inputs that are listed: 1
  PASS  placement    3 of 3 items passed, 75 s
  PASS  grid         7 of 7 items passed, 94 s
  PASS  equiv        6 of 6 items passed, 141 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1]
  PASS  antenna      1 of 1 items passed, 149 s
  PASS  crossings    3 of 3 items passed, 188 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  macros       7 of 7 items passed, 229 s
          note: RM_IHPSG13_1P_512x32_c2_bm_bist is not placed at this level, so its views were not compared
  PASS  parasitics   3 of 3 items passed, 368 s
  PASS  electrical   19 of 19 items passed, 369 s
  PASS  slack        42 of 42 items passed, 371 s
  PASS  corners      12 of 12 items passed, 371 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  routing      6 of 6 items passed, 530 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  bench        11 of 11 items passed, 548 s
          note: tested through a level above, as ptk_tb.dut.u_lane0, ptk_tb.dut.u_lane1, ptk_tb.dut.u_lane2, ptk_tb.dut.u_lane3
  PASS  constrained  19 of 19 items passed, 675 s
  PASS  clocks       10 of 10 items passed, 675 s
  PASS  exceptions   3 of 3 items passed, 675 s
  PASS  sdc          22 of 22 items passed, 676 s
  PASS  coverage     4 of 4 items passed, 744 s
          note: 34 points in constant functions, or in code that constants switch off, are not counted
          note: 2 of 579 points left out, in ptk_fixed_to_float: the widest value converted, a noise mantissa of 2047 at exponent 31, gives an exponent of at most 106, so no input saturates the conversion
          note: lines: 99.9% by the design's own bench alone, which is what binds at a release
          note: branches: 99.8% by the design's own bench alone, which is what binds at a release
  PASS  rtl          7 of 7 items passed, 847 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1]
          note: not a full proof: 137 of 10322 compare points rest on 20000 random cycles (u_engine.g_column[0].u_column.s1_product[10], u_engine.g_column[0].u_column.s1_product[11], u_engine.g_column[0].u_column.s1_product[12] and 134 more)
  PASS  power        3 of 3 items passed, 904 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  gatesim      16 of 16 items passed, 949 s
  PASS  ir           2 of 2 items passed, 969 s
          note: static, with ideal supplies: VDD over its 28 pin shapes on TopMetal1; VSS over its 29 pin shapes on TopMetal1
  PASS  lvs          10 of 10 items passed, 974 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
  PASS  mutants      2 of 2 items passed, 1003 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: survivor 4 (all): rtl/lane/ptk_column.sv:130: u_engine.g_column[0].u_column.s1_addend is never reset
          note: control: set aside by rule, without proof, and redrawn: 108. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
          note: survivor 98 (control): rtl/lane/ptk_sequencer.sv:76: bit 0 of a constant inverted in 'if (next_valid == '0) begin', in the logic of u_engine.u_sequencer.write_load
  PASS  drc          3 of 3 items passed, 2175 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_chirp_cycles=11522 bench_latency_cycles=91 synth_cells=26703 die_area_um2=1.7634e+06 core_area_um2=1.701e+06 cell_area_um2=4.7875e+05 wire_length_um=2.0811e+06 power_mw=15.298 period_ns=8.333 setup_slack_ns=0.19431 hold_slack_ns=0.094194 timed_endpoints=19501 exceptions=6 excepted_endpoints=6 max_delays_ns=8.333
  SIGNOFF PASS ptk_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ptk_top
-------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 4 s
          note: cells inside ptk_lane are not counted
  PASS  design       14 of 14 items passed, 8 s
  PASS  structure    6 of 6 items passed, 33 s
  PASS  antenna      1 of 1 items passed, 126 s
  PASS  placement    3 of 3 items passed, 152 s
  PASS  grid         7 of 7 items passed, 173 s
  PASS  equiv        6 of 6 items passed, 174 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
  PASS  crossings    7 of 7 items passed, 174 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  bench        13 of 13 items passed, 400 s
  PASS  parasitics   6 of 6 items passed, 433 s
  PASS  electrical   19 of 19 items passed, 433 s
  PASS  slack        42 of 42 items passed, 436 s
          note: timed by the project's Liberty views as given, not flat: ptk_lane
  PASS  corners      15 of 15 items passed, 444 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  constrained  19 of 19 items passed, 844 s
          note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n, smp_rst_n
  PASS  clocks       22 of 22 items passed, 855 s
  PASS  exceptions   3 of 3 items passed, 939 s
  PASS  rtl          6 of 6 items passed, 940 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
  PASS  gatesim      16 of 16 items passed, 954 s
  PASS  sdc          24 of 24 items passed, 958 s
  PASS  routing      6 of 6 items passed, 959 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  macros       11 of 11 items passed, 964 s
          note: RM_IHPSG13_1P_512x64_c2_bm_bist is not placed at this level, so its views were not compared
  PASS  power        5 of 5 items passed, 1226 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each ptk_lane counts with the 15.3 mW of its own run
  PASS  coverage     5 of 5 items passed, 1377 s
          note: 34 points in constant functions, or in code that constants switch off, are not counted
          note: 2 of 859 points left out, in ptk_fixed_to_float: the widest value converted, a noise mantissa of 2047 at exponent 31, gives an exponent of at most 106, so no input saturates the conversion
          note: 1 of 859 points left out, in ptk_ring_handshake: the state register takes only its three named codes from reset on, and no input leads to the fourth
          note: lines: 99.9% by the design's own bench alone, which is what binds at a release
          note: branches: 99.7% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed, 1497 s
          note: static, with ideal supplies: VDD over its 35 pin shapes on TopMetal2; VSS over its 35 pin shapes on TopMetal2
  PASS  mutants      2 of 2 items passed, 1599 s
          note: all: set aside by rule, without proof, and redrawn: 1. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: survivor 2 (all): rtl/lane/ptk_column.sv:130: u_lane2.u_engine.g_column[0].u_column.s1_addend_sign is never reset
          note: survivor 15 (all): rtl/common/ptk_reset_mux.sv:13: u_link_sync_reset.stage2 stuck at 1 at pin A0 of u_link_sync_reset_mux.u_cell
          note: survivor 24 (all): rtl/top/ptk_settings.sv:72: bit 1 of the value after 'end else if (any_request) begin' stuck at 1, in the logic of u_settings.last_grant (Yosys's $mux, pin Y, bit 1 of 2)
          note: control: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  lvs          11 of 11 items passed, 1825 s
          note: black boxes, not checked inside: ptk_lane (passed in build/signoff/ptk_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
  PASS  drc          3 of 3 items passed, 1884 s
          note: black boxes, not checked inside: ptk_lane (passed in build/signoff/ptk_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_chirp_cycles=11522 bench_latency_cycles=91 synth_cells=14252 die_area_um2=1.0268e+07 core_area_um2=9.888e+06 cell_area_um2=6.1134e+05 wire_length_um=4.7019e+06 power_mw=70.018 period_ns=8.333 setup_slack_ns=0.50981 hold_slack_ns=0.11471 timed_endpoints=24092 exceptions=27 excepted_endpoints=2406 max_delays_ns=8.333
  SIGNOFF PASS ptk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
