Top clock tree and the sign-off's extraction
============================================

At release 1.1 the top view check failed one of its 336 items: the latest ``core_clk``
arrival at the fast corner read 1.258 ns in the top's view and 1.338 ns in flat timing,
0.079 ns apart against the tolerance of 0.068 ns (run record "Release 1.1", section "Top
view check"). The cause is the sign-off's extraction, which gives double-width wire the
resistance of the minimum width, where the flow's extraction scales it by the width. This
record covers a new try of the sign-off on that layout and five trial runs of the top's
clock tree, of which the last went into the flow (7681072).

The trials started from release 1.1's placement of the top (``2_place.def``, the same file
to the byte) and ran the top's stages from the tree to ``8_shift``, then the sign-off's
parasitics, slack, clocks and electrical checks of the top, flat timing, the clock-net
report and the top view check. Each ran in a build folder of its own. The lane was not
changed.

Sign-off run again
------------------

With today's sign-off command (1.6d, the version of release 1.1) the top's parasitics of
release 1.1 were extracted again (``signoff run signoff/ptk_top.toml --only parasitics``).
The SPEFs equal those of release 1.1 but for their date line, and
``clknet_5_2_0_core_clk`` still reads 1,405 ohm, against 960 ohm from the flow's
extraction. The fault of the extraction stands, so the item can only be mended in the
layout.

Where the difference comes from
-------------------------------

Summing each clock net's resistance and capacitance in both SPEFs of release 1.1 (fast
corner) shows where the difference lies. On the longest nets the sign-off's extraction gives
1.4 to 1.8 times the resistance and 16 to 19% less capacitance. The two work against each
other, and on long nets the resistance wins. The nets on the failing path are among the longest
of the tree, each driven by one cell.

.. list-table:: Long clock nets at release 1.1, fast corner (sign-off against flow)
   :header-rows: 1

   * - net
     - capacitance (fF)
     - resistance (ohm)
     - half of R times C, difference
   * - ``clknet_6_2__f_core_clk``
     - 212 / 259
     - 1,396 / 815
     - +0.043 ns
   * - ``clknet_8_0_0_core_clk``
     - 190 / 225
     - 1,513 / 947
     - +0.037 ns
   * - ``clknet_5_2_0_core_clk``
     - 191 / 232
     - 1,405 / 854
     - +0.035 ns
   * - ``clknet_2_2_0_core_clk``
     - 167 / 205
     - 1,481 / 967
     - +0.025 ns

The tree builder had put up to 2 mm of double-width wire behind one cell. A shorter reach
between the tree's cells makes the wire's share of the clock delay, and so this difference,
smaller. The trunk to the lanes already has a repeater every 500 um (``trunk_segment``).

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change to release 1.1
     - result
   * - A
     - ``-distance_between_buffers 500`` for the tree builder
     - The builder reports that it cannot keep the bound everywhere (cells up to
       1,277 um apart), and builds 892 buffers in 10 to 13 levels (956 in 12 to 16 before)
       with 189 ps of skew (104 before). View check 336 of 336 (fast ``core_clk`` +0.008
       ns), sign-off setup +0.545 ns. Flat timing fails: 36 of the top's flops lie up to
       0.274 ns after trunk and lane latency (limit 0.25), the settings memory's read
       registers ``u_set1.read_data`` behind five ``sg13g2_buf_2`` in a row. The clock stage
       can only delay early flops.
   * - B
     - ``repair_clock_nets -max_wire_length 500`` after the tree
     - 120 buffers on long wires, put in after the tree was balanced. The spread of the top's
       flops at the tree stage grew from 0.236 to 1.379 ns, the delay line came out at no
       stage, and the clock stage stopped on it. Dropped.
   * - C
     - as A, with ``-max_skew 0.35``, which the builder's note gives as the limit that
       leaves room
     - 327 ps of skew at the tree stage, the top's flops 2.557 to 3.127 ns after routing
       against 2.805 ns for the lanes' flops, 72 top flops out of the window in flat
       timing (+0.321 ns), two data pins over the slew limit in the sign-off. Dropped.
   * - D
     - as A, and the clock stage sizes up the tree buffers above the latest top flops before
       it sets the delay line
     - Five buffers sized. Top flops 2.711 to 2.961 ns after routing, flat timing 64 of 64,
       view check 336 of 336. Not taken: the flow's own limit report shows 14 pins on clock
       nets over the 0.4 ns clock transition (0.57 ns on the net of
       ``clkbuf_8_5__f_core_clk``, a ``sg13g2_buf_2``), the sign-off's
       electrical check fails on two data pins (0.981 ns), and two gated clock nets keep a
       narrow Metal4 piece of 11.5 um near the north centre, where the clock port enters.
   * - E
     - as D, with ``sg13g2_buf_2`` taken out of the tree's cells
     - Taken (7681072). Figures below.

Run E
-----

The builder builds 836 buffers in 11 to 13 levels with 228 ps of skew at the tree stage,
still with the note that its longest reach is 1,277 um. The clock stage sizes 11 tree
buffers up, sets the delay line at three stages and trims 48 leaf drivers, against 460 at
release 1.1::

  top flops before sizing late branches: 2.638 to 3.281 ns
  top flops after sizing 11 tree buffers: 2.565 to 2.920 ns
  top flops after trimming 48 leaf drivers: 2.702 to 2.911 ns, window 2.708 to 2.928 ns
  routed again:
    slow: lane pins 1.307 to 1.347 ns, lane flops at 2.839 ns, top flops 2.605 to 2.913 ns
    fast: lane pins 0.616 to 0.650 ns, lane flops at 1.296 ns, top flops 1.173 to 1.356 ns

.. list-table:: Run E against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - run E
   * - top view check
     - 335 of 336
     - 336 of 336
   * - latest ``core_clk`` arrival, fast, view less flat
     - -0.079 ns
     - +0.006 ns
   * - sign-off setup and hold of the top (functional)
     - +0.277 and +0.122 ns
     - +0.400 and +0.127 ns
   * - flat timing
     - 64 of 64
     - 64 of 64
   * - flat setup, slow, and hold, fast
     - +0.094 and +0.109 ns
     - +0.228 and +0.109 ns
   * - ``core_clk`` spread, slow and fast
     - 0.341 and 0.266 ns
     - 0.435 and 0.219 ns
   * - lane clock pins apart, slow and fast
     - 0.050 and 0.042 ns
     - 0.040 and 0.031 ns
   * - top flops from trunk and lane latency, slow
     - within 0.177 ns
     - -0.246 to +0.109 ns
   * - clock nets above the leaves with exceptions
     - 0 of 1,346
     - 0 of 605
   * - flow's limit report, pins over
     - 0
     - 0

Long nets remain where the builder could not keep the bound. Of the ``core_clk`` nets,
``clknet_6_2__f_core_clk`` still differs by about 0.05 ns between the extractions and no
other by more than 0.022 ns, so the latest flops no longer collect several such nets. Behind
the clock gates, ``clknet_0__00465_`` (2,429 ohm in the sign-off's extraction) differs by
about 0.08 ns, and its flops lie inside the window in flat timing. The spread at the slow corner grew to
0.435 ns of the 0.7 ns allowed, and the earliest top flops lie 0.246 ns ahead of the lanes'
flops in flat timing, close to the 0.25 ns bound. After the clock stage's edits the
second route moved them 0.1 ns earlier than the stage had timed them (2.702 to 2.605 ns).

The trial's figures come from its own build of 7681072's flow on release 1.1's placement.
The figures of the release are those of a clean checkout (run record "Release 1.2").
