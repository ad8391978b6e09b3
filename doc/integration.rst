Varese-PTK integration notes
============================

Varese-PTK sits between the range FFT on its south edge and the host subsystem on its north
edge. It takes the FFT's complex samples of four receive channels, tracks the phase of every
range bin, and sends one displacement and velocity result per sample to the host. This note
gives what the chip must do around it. Ports, registers and the result layout are defined
in "Varese-PTK interface", and the design is described in "Varese-PTK specification".

Interfaces and edges
--------------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - budget outside the block
   * - sample link (AXI4-Stream in)
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - south
     - ``smp_clk``
     - 10 ns in and out
   * - result stream (AXI4-Stream out)
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - north
     - ``core_clk``
     - 3.75 ns in and out
   * - register ring
     - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``
     - north
     - ``ring_clk``
     - 25 ns in and out
   * - clocks and resets
     - ``smp_clk``, ``smp_rst_n``
     - south
     -
     -
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - north
     -
     -
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - shift clocks
     - 25% of the shift period

The east and west edges carry no signals. Budgets count from the mean clock arrival at the
block's registers, so the chip times each interface against the clock at its own
registers plus the block's insertion delay (at most 5.1 ns). The block is timed with its
clock ports driven by the equivalent of ``sg13g2_buf_8``, its other inputs by
``sg13g2_buf_2``, and 20 fF on every output.

Signal pins sit on Metal2 and Metal4 in alternating tracks along the north and south edges
(see "Pins" under "Figures of the signed-off block" below). The block routes signals on every
layer up to TopMetal1 and uses TopMetal2 for its power straps, which are also its supply
pins. The chip's grid lands on those straps, and no chip signal is routed over the block.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are horizontal TopMetal2 straps across the whole die, 6 um wide, one of
each every 40 um. The block's IR-drop analysis holds every strap at the supply along its
whole length, so the chip must join every strap and keep the drop along it within its own
share. The 3% static IR-drop limit per rail is shared between the levels: each lane may
lose 1.5% from its own TopMetal1 pins, and the top 1.5% from its TopMetal2 straps to the lane
pins. The block therefore leaves 1.5% of the 3% for the chip's grid up to the straps only if
its own two shares stay below 1.5% together, which they do by a wide margin (the IR-drop
table below gives 0.094% for lane and top added). Drop in the chip's grid is outside the
block's analysis and must be budgeted by the chip.

Clock latency
-------------

The chip balances its own registers at each interface against the latency in the table
"Clock latency from the port to the block's registers" below. The figures are the hand-off
Liberty's clock tree paths with an ideal edge at the port, earliest and latest over all of
the block's registers, including the lanes' flops. For another edge rate the chip should read
the tables in the Liberty files. ``core_clk`` is balanced inside the block so that the top's
registers arrive with the lanes' registers (see "Varese-PTK specification", section "Clock
structure and budgets"). Insertion delay stays within the 5.1 ns limit at every corner.

Sample link
-----------

The range FFT must send the samples of a chirp bin-major across the channels (bin 0 of
channels 0 to 3, then bin 1 of channels 0 to 3, and so on). Channel n is processed by lane
n, so this order keeps all four lanes busy. At the lane's interval of 45 cycles a chirp of
256 bins takes about 256 x 45 = 11,520 core cycles (10.4 kHz, see "Varese-PTK
specification", section "Throughput"). A channel-sequential order would leave three lanes
idle at any time and take four times as long, about 2.6 kHz, which misses the 10 kHz chirp
rate. Buffering a chirp to reorder it would need memory that the block does not have. Any
other order, including repeated bin tags, is still processed correctly, only more slowly.

``s_axis_tlast`` marks the last sample of a chirp. The first sample of each channel after
an accepted ``s_axis_tlast``, and after ``smp_rst_n`` is released, starts a new chirp of
that channel. The block counts chirps from 0 and tags every result with the index of its
sample's chirp, whether or not every channel sent samples in it. The FFT should therefore
assert ``s_axis_tlast`` exactly once a chirp, on its last sample.

``s_axis_tready`` falls whenever the lanes fall behind, and the FFT must hold its sample
until it rises again. At 10 kHz the link is busy about a quarter of the time, since the
block can take one sample per ``smp_clk`` cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
   * - ``core_clk``
     - 120 MHz
     - 25 MHz
   * - ``smp_clk``
     - 40 MHz
     - 25 MHz
   * - ``ring_clk``
     - 20 MHz
     - 25 MHz

The three clocks are asynchronous to each other, and the chip may derive them from any
sources and with any phase. They must run whenever a reset is asserted or released, and
``core_clk`` must run for the block to process samples, answer ring accesses or drain its
results.

Resets
------

Each reset is active low and may be asserted and released at any time, since the block
synchronizes the release inside every domain it reaches. Each reset must stay asserted for
at least 200 ns, with all three clocks running. Longer is always allowed. ``core_rst_n``
clears the result stream at once, and ``core_rst_n`` and ``smp_rst_n`` each drop
``s_axis_tready`` at once. Most other units take hold two to four edges of their own clock
after the reset falls, because the reset's assertion is synchronized there as well. A reset
with a clock stopped therefore leaves those units as they are until the clock runs.

At power-up, ``core_rst_n`` and ``ring_rst_n`` must both be asserted together for at least
200 ns. The core side of the ring handshake is reset only while both are asserted, because
it must still answer a ring access with the error status while the core alone is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``smp_rst_n``
     - sample input stage, chirp counts, CDC FIFOs
     - samples already handed to the lanes, which give their results, the active bank and a
       pending swap
   * - ``core_rst_n``
     - dealer, lanes (every bin is marked empty), merger, registers, active bank (back to
       bank 0), results in flight
     - settings memory contents, the chirp count
   * - ``ring_rst_n``
     - this node's frame parser and request flag
     - byte forwarding to the next node, an access already passed to the core

``s_axis_tready`` stays low while ``smp_rst_n`` or ``core_rst_n`` is asserted, and after a
core reset until every lane has finished its initialization sweep, which takes about 260
core cycles. ``STATUS`` [7:4] shows the lanes as they become ready. The FFT should wait for
``s_axis_tready`` rather than count time. ``m_axis_tvalid`` is low during a core reset.

While ``ring_rst_n`` is asserted, frames for other nodes still pass through the block. From
the fourth ``ring_clk`` edge after it falls, frames for this node are passed on unchanged,
and a frame for this node that ends before then may still start its access, whose response
is lost. After release the node starts parsing at the next frame start.

Register ring
-------------

The block is one node of the register ring, with node address 0x15. Frames, commands, the
status byte and the register map are defined in "Varese-PTK interface".

Accesses are posted. A frame of eight bytes or more with a read or write command starts
the access at its end, and the response comes back in the next frame addressed to this
node, in its bytes 3 to 7. The host therefore collects each response with its next access,
or with a no-operation frame. It should check each status byte as follows.

- Done [7] set means the response belongs to the previous access. With done clear the
  access is still running, and a command carried in that same frame is dropped. Until the
  first access after ``ring_rst_n``, done is clear with nothing running, and commands start.
- The sequence field [4:0] counts the accesses started since ``ring_rst_n``, so the host can
  tell from the next response whether a command was started or dropped.
- Error [6] means the core domain was in reset or the address is not mapped. Nothing has
  changed, and the access may be repeated.
- Busy [5] means a write was refused and nothing has changed.

A register access or a settings write completes within four idle ``ring_clk`` cycles after
its frame, and a settings read within five. A host that sends its next frame to this node
sooner finds the access still running, and that frame's command is dropped. Frames at the
minimum spacing of one idle cycle therefore start an access only every second frame.
Frames to other nodes in between count as idle time for this one.

A ``ring_rst_n`` while an access is in flight lets that access complete once, but its
response is lost. To learn whether a write took effect, the host reads the address back
after the reset. ``STATUS`` [0] and [1] show whether a swap request took effect, and an
``EMPTY_BIN`` may simply be sent again.

Settings banks
~~~~~~~~~~~~~~

The settings memory holds two banks of one 64-bit word per bin, written as two 32-bit
halves. Samples use the active bank, and only the inactive bank can be written. To change
settings:

1. Read ``STATUS`` and wait until bit [2] (inactive bank free) is set. Bit [0] gives the
   active bank, so the inactive one is the other.
2. Write the inactive bank at 0x1000 + {bank, bin, half}. A write that returns busy has
   not been done.
3. Write 1 to ``CONTROL`` [0] to request the swap. ``STATUS`` [1] shows it pending and
   ``STATUS`` [2] clears.
4. Poll ``STATUS`` until bit [2] is set again. The swap took effect at the next
   ``s_axis_tlast`` accepted after the request, on every channel, and the old bank has
   drained. Bit [0] now shows the new active bank.

The swap needs a chirp boundary, so it stays pending while no samples arrive. Every result
carries the bank its sample used in bit [45].

After a core reset, bank 0 is active and cannot be written, and the settings memory is not
cleared, so its content is undefined after power-up. The first sample of every bin after a
core reset only initializes the bin, which uses no settings. At start-up the host should
therefore write bank 1 and request the swap before the first chirp ends, so that the second
chirp uses bank 1. The 512 writes of a bank take about 310 us at four idle cycles between
frames, more than a chirp, so the sample stream should start only once bank 1 is written. Once the swap has completed it should write the same settings into
bank 0, so that later core resets start from a valid bank.

Emptying a bin
~~~~~~~~~~~~~~

A write of {channel, bin} to ``EMPTY_BIN`` empties that bin, so its next sample initializes
it again. ``STATUS`` [12] is set until the command has taken effect. A second command while
it is set is refused with busy.

Result stream
-------------

Every accepted sample gives exactly one result, unless a reset intervenes as described in
"Varese-PTK interface", section "Result stream". The host may hold ``m_axis_tready`` low for
any time. Results then wait in the block's per-lane FIFOs, the lanes stop, and
``s_axis_tready`` falls in turn. No result is lost or reordered. ``m_axis_tvalid`` and
``m_axis_tdata`` stay unchanged until the result is taken.

Results of one channel leave in the order of their samples. The order between channels is
free, so the host should sort results by the channel, bin and chirp count fields.
``m_axis_tlast`` marks the result of the sample that carried ``s_axis_tlast``, which is not
always the last result of that chirp to leave the block.

Test mode and scan
------------------

In functional mode ``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` is a
don't-care. In shift mode both are 1 and the three clocks run at 25 MHz. The twelve chains
on ``scan_in[11:0]`` and ``scan_out[11:0]`` each stay within one clock domain, and their
assignment is given in "Varese-PTK interface". A chain shifts on the rising edge of its
clock, with 25% of the shift period as the budget outside the block at both ends. The table
"Scan chains" below gives each chain's length. Chains 0 to 7 run through the lanes, two a
lane, and chains 8 to 11 through the top's own flops. Every ``scan_out`` port is driven by a
buffer of its own.

``test_mode`` bypasses the block's reset synchronizers, so in test the reset ports reach the
flops directly. The three resets must be held high while the chains shift, or the chains
are cleared. The tester drives the three clock ports from one clock, holds the resets high
in shift mode and changes a reset only with ``scan_en`` low and the clocks stopped, and the
block's shift constraints hold the reset ports at 1. No recovery or removal check is timed
from a reset port in test, so a reset must not change within a shift clock period of an
edge. The clock gates are open while ``scan_en`` is 1.

Fill and density
----------------

The block carries no fill. Its GDS holds the cells, the lanes and the SRAM macros, their
wiring and the power grid, and every free site of the standard-cell rows holds a plain
filler cell, but there are no fill shapes on any layer (Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2). Fill and the kit's density rules are therefore the chip's: the
chip's fill step must fill every layer over the block's outline, between the block's shapes,
and the chip's density check covers the block. The sign-off of both levels runs the kit's
DRC deck without its density rules (the report notes "density was not checked").

Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed DEFs, the lane's
``build/lane/11_shift.def`` and the top's ``build/top/pnr/8_shift.def`` (``LANE_FINAL`` and
``TOP_FINAL_DEF`` in the Makefile), which are the layouts that sign-off reads. They go to ``build/handoff/ptk_lane/`` and
``build/handoff/ptk_top/`` and are never committed. Each level has the files below, named
after the level (``ptk_top_func_slow.lib``, ``ptk_lane_slow.spef`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 32 32

   * - file
     - mode
     - corner
     - content
     - made by
   * - ``NAME.gds``
     - all
     - all
     - the layout, at the top with the four lanes and the SRAM macros merged in
     - a copy of the level's GDS (``make gds-lane``, ``make gds-top``)
   * - ``NAME.lef``
     - all
     - all
     - outline, pins and obstructions. The lane blocks Metal1 to Metal5 and keeps TopMetal1
       open for the top's signals, with its supply pins on TopMetal1 and the antenna figures
       of its pins. The top blocks every layer that it uses and has its supply pins on
       TopMetal2.
     - the slow functional Liberty session (the lane's is a copy of ``build/top/lane_views/ptk_lane.lef``)
   * - ``NAME.v``
     - all
     - all
     - Verilog netlist without supplies, at the top with the lanes as instances of ``ptk_lane``
     - ``write_verilog`` from the routed DEF
   * - ``NAME_typ.spef``
     - all
     - typical
     - resistance and capacitance as extracted with the kit's nominal rules, couplings included
     - one extraction of the routed DEF (``flow/lib/views.tcl``)
   * - ``NAME_slow.spef``
     - all
     - slow
     - the typical SPEF with resistance and capacitance times 1.11 (maximum RC)
     - the typical SPEF with ``*R_UNIT 1.11 OHM`` and ``*C_UNIT 1.11 PF`` in its header
   * - ``NAME_fast.spef``
     - all
     - fast
     - the typical SPEF with resistance and capacitance times 0.89 (minimum RC)
     - the same, with units of 0.89
   * - ``NAME_MODE_CORNER.lib``
     - ``func``, ``shift``
     - slow, typ, fast
     - one Liberty cell with the level's port checks, clock-to-output arcs, clock tree paths
       and pin loads at one corner in one mode
     - ``write_timing_model`` in a session with that corner and mode alone, without the port
       drivers and without derates
   * - ``NAME_MODE.sdc``
     - ``func``, ``shift``
     - all
     - the mode's constraints, flat and resolved, with the grade's derates and limits
     - ``write_sdc`` from a session that read the mode's SDC with all three corners

The corners are the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C, memories at -55 C). The extractor has one set of rules and cannot scale them per
corner, so the slow and fast SPEFs scale the typical one through the units of their header,
by the same factors as the flow's wire values. SPEF readers apply these units to every value. Read
into one flat session, the SPEFs of the top and of the four lanes leave no driver with loads
unannotated. Note that the sign-off command scales only the capacitance of the same rules, by
1.12 and 0.88, in the SPEFs that it writes of each level (``build/signoff/NAME/parasitics/``).

Liberty views
~~~~~~~~~~~~~

Each Liberty file comes from a session with one corner and one mode loaded, because with
several corners the fast view takes the slow corner's clock-to-output and hides hold misses.
The chip applies its own drivers and derates to the block's arcs, so the lane's views are
written from its SDC without the ``set_driving_cell`` lines, the top's with ideal drivers
(``set_drive 0``), and both without the grade's derates.

- The lane's functional views are the ones that the top's own flow and sign-off read
  (``build/top/lane_views/ptk_lane_CORNER.lib``), copied under their mode's name. The shift
  views (``ptk_lane_shift_CORNER.lib`` there) come from ``constraints/ptk_lane.shift.sdc``
  and add a hold check on ``lane_rst_n`` and the recovery of every flop through the reset
  bypass. Both are timed with the lane's SPEF of their own corner (maximum RC at the slow
  corner, minimum RC at the fast one), the same SPEFs as the hand-off gives.
- The top's views are timed with the SPEF of their own corner, with each lane timed by its
  view of the same mode and corner.

The views carry each reset port as a clocked setup arc with the clock latency inside it. The
one-core-period bound that the functional SDC sets on the reset ports with
``-ignore_clock_latency`` is therefore not in the view and stays in the SDC.

At the top's own sign-off, the shift mode is timed with the lane's shift views. The top's
configuration gives the shift mode three corners of its own, equal to the kit's, and the
lane's ``[[macro]]`` lib names a view for each of the six corners.

Constraints
~~~~~~~~~~~

The SDC of a mode holds no ``source`` line and no path into ``build/`` or the sign-off
command's folder. The port budgets are written with the register that lies nearest the mean
clock arrival as ``-reference_pin``, chosen over all three corners together, as a
multi-corner session reads the one file of a mode. The library names that the writer puts
into the driving cells and the memories' derates are taken out, so the file serves every
corner. ``make handoff`` reads each written SDC back alone, on the same layout and SPEFs with
the three corners, and fails if any corner's worst setup or hold slack differs from that of
the mode's own SDC by more than 1 ps. ``make handoff-sdc-test`` must see that check fail on
the top's functional SDC with 50 ps more setup uncertainty on ``core_clk``
(``tests/cases/handoff_sdc_uncertainty.sdc``).

In a session with all three corners every written SDC gives exactly the worst slack of the
mode's own SDC. These slacks, with the grade's derates and the hand-off RC, are in the table
"Worst slack with the hand-off SDC of each mode" below. A session with one corner alone
picks the reference register for that corner, so there the written SDC can differ from the
mode's own by a few picoseconds.

The SDC holds the block's crossings as ``set_max_delay -ignore_clock_latency`` of one core
period with ``set_false_path -hold``. The chip must keep them as they are, and must not
replace them with clock groups or false paths, which would remove the bound.

Figures of the signed-off block
-------------------------------

In the functional mode the reset ports carry an input delay of 0 against their own clock,
and the bound that matters is the ``set_max_delay`` of one core period (8.333 ns) from each
reset port, with the clock latency ignored. In the shift mode they are held high.

.. include:: integration_figures.rst
