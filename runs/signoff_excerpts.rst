Sign-off report excerpts
========================

The check lines of both levels from ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of 8e9f24b, the commit of release 1.4, with the notes that say what a check left
out. The lock check had nothing to compare against in that checkout and is left out here;
it passes in the working tree. The whole reports are ``build/signoff/ptk_lane/report.json``
and ``build/signoff/ptk_top/report.json`` of such a run.

ptk_lane
--------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 31 s
          note: unread inputs that are listed: 1
  PASS  placement    3 of 3 items passed, 52 s
  PASS  crossings    3 of 3 items passed, 66 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  grid         7 of 7 items passed, 85 s
  PASS  equiv        6 of 6 items passed, 102 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1]
  PASS  parasitics   3 of 3 items passed, 150 s
  PASS  electrical   19 of 19 items passed, 151 s
  PASS  corners      12 of 12 items passed, 151 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  slack        42 of 42 items passed, 151 s
  PASS  macros       7 of 7 items passed, 188 s
          note: RM_IHPSG13_1P_512x32_c2_bm_bist is not placed at this level, so its views were not compared
  PASS  antenna      1 of 1 items passed, 225 s
  PASS  bench        11 of 11 items passed, 248 s
          note: tested through a level above, as ptk_tb.dut.u_lane0, ptk_tb.dut.u_lane1, ptk_tb.dut.u_lane2, ptk_tb.dut.u_lane3
  PASS  routing      6 of 6 items passed, 320 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  exceptions   3 of 3 items passed, 340 s
  PASS  constrained  19 of 19 items passed, 340 s
  PASS  clocks       10 of 10 items passed, 340 s
  PASS  sdc          22 of 22 items passed, 340 s
  PASS  coverage     4 of 4 items passed, 384 s
          note: 36 points in constant functions, or in code that constants switch off, are not counted
          note: 2 of 535 points left out, in ptk_fixed_to_float: the widest value converted, a noise mantissa of 2047 at exponent 31, gives an exponent of at most 106, so no input saturates the conversion
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
          note: branches: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  rtl          7 of 7 items passed, 448 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1]
          note: not a full proof: 84 of 14564 compare points rest on 20000 random cycles (u_engine.g_column[0].u_column.s1_product[10], u_engine.g_column[0].u_column.s1_product[11], u_engine.g_column[0].u_column.s1_product[12] and 81 more)
  PASS  gatesim      16 of 16 items passed, 482 s
  PASS  lvs          10 of 10 items passed, 501 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
  PASS  mutants      2 of 2 items passed, 581 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 0 (all): rtl/lane/ptk_cordic.sv:107: u_engine.u_cordic.start inverted as the condition of 'end else if (start) begin', in the logic of u_engine.u_cordic.mode_vector
          note: survivor 6 (all): rtl/lane/ptk_column.sv:129: u_engine.g_column[0].u_column.s1_addend is never reset
          note: control: set aside by rule, without proof, and redrawn: 90, 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  power        3 of 3 items passed, 621 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  ir           2 of 2 items passed, 677 s
          note: static, with ideal supplies: VDD over its 30 pin shapes on TopMetal1; VSS over its 31 pin shapes on TopMetal1
  PASS  drc          3 of 3 items passed, 1282 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ptk_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

ptk_top
-------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 4 s
          note: cells inside ptk_lane are not counted
  PASS  design       14 of 14 items passed, 5 s
  PASS  structure    6 of 6 items passed, 17 s
  PASS  crossings    7 of 7 items passed, 52 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  antenna      1 of 1 items passed, 56 s
  PASS  grid         7 of 7 items passed, 152 s
  PASS  placement    3 of 3 items passed, 156 s
  PASS  equiv        6 of 6 items passed, 160 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
  PASS  parasitics   6 of 6 items passed, 188 s
  PASS  electrical   19 of 19 items passed, 188 s
  PASS  slack        42 of 42 items passed, 240 s
          note: timed by the project's Liberty views as given, not flat: ptk_lane
  PASS  bench        13 of 13 items passed, 242 s
  PASS  corners      15 of 15 items passed, 246 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  rtl          6 of 6 items passed, 252 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
  PASS  coverage     5 of 5 items passed, 261 s
          note: 36 points in constant functions, or in code that constants switch off, are not counted
          note: 2 of 820 points left out, in ptk_fixed_to_float: the widest value converted, a noise mantissa of 2047 at exponent 31, gives an exponent of at most 106, so no input saturates the conversion
          note: 1 of 820 points left out, in ptk_ring_handshake: the state register takes only its three named codes from reset on, and no input leads to the fourth
  PASS  clocks       22 of 22 items passed, 266 s
  PASS  constrained  19 of 19 items passed, 266 s
          note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n, smp_rst_n
  PASS  sdc          24 of 24 items passed, 267 s
  PASS  exceptions   3 of 3 items passed, 267 s
  PASS  routing      6 of 6 items passed, 482 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  gatesim      16 of 16 items passed, 487 s
  PASS  power        5 of 5 items passed, 625 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each ptk_lane counts with the 21.68 mW of its own run
  PASS  macros       11 of 11 items passed, 626 s
          note: RM_IHPSG13_1P_512x64_c2_bm_bist is not placed at this level, so its views were not compared
  PASS  ir           2 of 2 items passed, 770 s
          note: static, with ideal supplies: VDD over its 37 pin shapes on TopMetal2; VSS over its 37 pin shapes on TopMetal2
  PASS  drc          3 of 3 items passed, 942 s
          note: black boxes, not checked inside: ptk_lane (passed in build/signoff/ptk_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 943 s
          note: black boxes, not checked inside: ptk_lane (passed in build/signoff/ptk_lane/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
  PASS  mutants      2 of 2 items passed, 961 s
          note: all: set aside by rule, without proof, and redrawn: 0. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 1 (all): rtl/lane/ptk_column.sv:129: u_lane2.u_engine.g_column[0].u_column.s1_addend_sign is never reset
          note: survivor 22 (all): rtl/top/ptk_settings.sv:72: bit 1 of the value after 'end else if (any_request) begin' stuck at 1, in the logic of u_settings.last_grant (Yosys's $mux, pin Y, bit 1 of 2)
          note: control: set aside by rule, without proof, and redrawn: 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 95 (control): rtl/lane/ptk_state_unit.sv:390: u_lane2.u_issue.issue stuck at 1 as the condition of 'if (issue) begin', in the logic of u_lane2.u_engine.u_state.context_bank
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ptk_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
