Varese-PTK interface
====================

This document gives what is seen at the ports and registers of ``ptk_top`` and of the
partition ``ptk_lane``. Number formats and the update arithmetic are in the
specification, section "Number formats and update arithmetic".

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``smp_clk``
     - in
     - 1
     -
     - south
     - sample clock, 40 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - south
     - sample domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``smp_clk``
     - south
     - [15:0] I, [31:16] Q, two's complement
   * - ``s_axis_tuser``
     - in
     - 10
     - ``smp_clk``
     - south
     - [7:0] bin, [9:8] channel
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``smp_clk``
     - south
     - sample valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``smp_clk``
     - south
     - last sample of a chirp
   * - ``s_axis_tready``
     - out
     - 1
     - ``smp_clk``
     - south
     - sample accepted when high with ``s_axis_tvalid``
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core domain reset, active low
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - north
     - result, layout below
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - north
     - result valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - north
     - result of a sample that carried ``s_axis_tlast``
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - north
     - result taken when high with ``m_axis_tvalid``
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - register ring clock, 20 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring node reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - north
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - north
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - shift clocks
     - north
     - scan chains, assignment below

In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is a don't-care.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - chain
     - clock
   * - 0, 1
     - ``u_lane0`` chains 0 and 1
     - ``core_clk``
   * - 2, 3
     - ``u_lane1``
     - ``core_clk``
   * - 4, 5
     - ``u_lane2``
     - ``core_clk``
   * - 6, 7
     - ``u_lane3``
     - ``core_clk``
   * - 8, 9
     - top core chains
     - ``core_clk``
   * - 10
     - sample domain chain
     - ``smp_clk``
   * - 11
     - ring domain chain
     - ``ring_clk``

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) all three clocks run at 25 MHz.
A chain shifts on the rising edge of its clock.

Sample link
-----------

The sample link is AXI4-Stream. A sample is accepted in a ``smp_clk`` cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` comes from a
register and does not depend on ``s_axis_tvalid``. It is low while ``smp_rst_n`` or
``core_rst_n`` is asserted, until both domains have left reset and every lane has finished
its initialization sweep, and while the input skid register holds a sample that its
channel's FIFO cannot take.

The block counts chirps (8 bits, 0 after ``smp_rst_n``), and every sample carries the
index of its chirp, which advances after each accepted sample with ``s_axis_tlast``. The
first sample of each channel after ``smp_rst_n`` or after ``s_axis_tlast`` starts that
channel's chirp. A channel that sends nothing in a chirp leaves the index of the others
unchanged. Every result carries the chirp index of its sample.

Result stream
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [63:62]
     - channel
     - unsigned
   * - [61:54]
     - bin
     - unsigned
   * - [53:46]
     - chirp count of the sample
     - unsigned
   * - [45]
     - settings bank used by the sample
     - bit
   * - [44]
     - fault: negative gate statistic, bin emptied
     - bit
   * - [43]
     - capped: phase variance reached its cap, bin emptied
     - bit
   * - [42]
     - init: the sample initialized an empty bin
     - bit
   * - [41]
     - gated: the measurement was rejected by the gate
     - bit
   * - [40]
     - reserved, 0
     -
   * - [39:16]
     - displacement
     - signed, ``DISP_SCALE`` units
   * - [15:0]
     - velocity
     - signed, ``VEL_SCALE`` units

The displacement is ``sat24((phase[31:8] * DISP_SCALE) >>> 15)``, where ``phase[31:8]`` is the
updated phase (Q8.16 turns, signed) and the shift is arithmetic. The velocity is
``sat16((rate[23:4] * VEL_SCALE) >>> 20)``, where ``rate[23:4]`` is the updated rate
(signed, 2^-20 turn per chirp). ``sat24`` and ``sat16`` saturate to the signed range of that
width. A ``SCALE`` write applies to every result scaled after it. Up to four results already
past the merger's scaling stage keep the old value.

Every accepted sample gives exactly one result, unless a core reset intervenes, or a sample
reset flushes the sample from the input stage or its FIFO before the dealer has taken it.
Results of one channel leave in the order in which their samples were accepted. The order
between channels is free. ``m_axis_tvalid`` stays high and the data stay unchanged until the
result is taken.

Register ring
-------------

Frames
~~~~~~

The ring carries bytes on ``ring_in_data`` with ``ring_in_valid`` high. A frame is a run of
valid bytes, and frames are separated by at least one cycle with ``ring_in_valid`` low.
Every byte leaves on ``ring_out_data`` exactly one ``ring_clk`` cycle after it arrives,
with ``ring_out_valid`` following ``ring_in_valid`` one cycle later. Bytes pass unchanged,
except bytes 3 to 7 of a frame addressed to this node.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: [7:2] node address, [1:0] command (0 no operation, 1 write, 2 read, 3 no operation)
   * - 1, 2
     - register address, high byte first
   * - 3 to 6
     - data, most significant byte first
   * - 7
     - status

The node address of the block is 0x15. A frame addressed to this node leaves with bytes 3
to 7 replaced by the response to the previous access: the read data of a read (0 for a
write) and the status byte below. At the end of a frame of at least eight bytes with a read
or write command, the node starts the new access. It drops the command instead if the
status byte of that frame showed an access still running (done clear after an access since
``ring_rst_n``), even if that access completed before the frame ended, or if the previous
access has not yet completed. A frame of fewer than eight bytes starts nothing. The host
therefore sends an access and collects its response with the next frame to this node, for
example a no-operation frame.

.. list-table::
   :header-rows: 1

   * - status bit
     - meaning
   * - [7]
     - done: the previous access has completed and this is its response
   * - [6]
     - error: the core domain was in reset, or the address is not mapped
   * - [5]
     - busy: a write was refused (settings bank not free, or a command still running)
   * - [4:0]
     - sequence: number of accesses started since ``ring_rst_n``, modulo 32

The data bytes are 0 unless the response is of a read that completed without error. Before
the first access after ``ring_rst_n`` the response is all zeros.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide and lie in the core domain. Values below are after
``core_rst_n``. Floating-point fields use the 24-bit format of the specification in bits
[23:0], with [31:24] read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - R
     - 0x50544B01
     - block identifier
   * - 0x0001
     - ``CONTROL``
     - W
     - 0
     - [0] write 1 to request a settings bank swap while ``STATUS`` [1] is clear
   * - 0x0002
     - ``STATUS``
     - R
     - see below
     - [0] active bank, [1] swap pending, [2] inactive bank free, [7:4] lane ready,
       [11:8] lane error, [12] command running
   * - 0x0003
     - ``SCALE``
     - RW
     - 0x00010001
     - [15:0] ``DISP_SCALE``, [31:16] ``VEL_SCALE``, unsigned
   * - 0x0004
     - ``INIT_CLUTTER_VAR``
     - RW
     - 0x520000 (2^18)
     - initial clutter variance, LSB squared
   * - 0x0005
     - ``INIT_PHASE_VAR``
     - RW
     - 0x3E0000 (2^-2)
     - initial phase variance, turn squared
   * - 0x0006
     - ``INIT_RATE_VAR``
     - RW
     - 0x380000 (2^-8)
     - initial rate variance, turn squared per chirp squared
   * - 0x0007
     - ``CAP_CLUTTER``
     - RW
     - 0x600000 (2^32)
     - clutter variance cap
   * - 0x0008
     - ``CAP_PHASE``
     - RW
     - 0x400000 (1)
     - phase variance cap
   * - 0x0009
     - ``CAP_RATE``
     - RW
     - 0x3C0000 (2^-4)
     - rate variance cap
   * - 0x000A
     - ``EMPTY_BIN``
     - W
     -
     - [7:0] bin, [9:8] channel: empty this bin of this channel
   * - 0x1000 to 0x13FF
     - ``SETTINGS``
     - RW
     - not reset
     - settings memory, address 0x1000 + {bank, bin[7:0], half}

``STATUS`` after reset reads active bank 0, no swap pending, inactive bank free, and the
lane ready bits as each lane finishes its initialization sweep. Bit [1] is set from the swap
request until the swap handshake has closed, up to four ``smp_clk`` cycles after bit [0]
flips. A read of a write-only register returns 0. A write to ``ID`` or ``STATUS`` completes
without error or busy and changes nothing. An address outside the map completes with the
error bit.

Each update takes the three ``CAP_*`` values in one core cycle, three cycles before its
covariance is written back, and for an empty bin the three ``INIT_*`` values one cycle
before it. A write to one of these registers takes effect for every update that takes the
register after it, so an update takes either the old or the new value of each register for
all of its covariance terms and its capped flag alike. To change them for a whole chirp,
write them while no sample is in flight.

Settings
~~~~~~~~

Each bin of each bank has one 64-bit settings word. Half 0 of the settings address holds
bits [31:0] and half 1 holds bits [63:32].

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [15:0]
     - amplitude A
     - unsigned, LSB
   * - [26:16]
     - measurement noise mantissa ``r_m``
     - unsigned
   * - [31:27]
     - measurement noise exponent ``r_e``
     - unsigned; r = ``r_m`` * 2^``r_e`` LSB squared
   * - [36:32]
     - clutter process noise ``qc_e``
     - qc = 2^(``qc_e`` - 8) LSB squared per chirp
   * - [41:37]
     - phase process noise ``qp_e``
     - qp = 2^-(``qp_e`` + 16) turn squared per chirp
   * - [47:42]
     - rate process noise ``qr_e``
     - qr = 2^-(``qr_e`` + 16) turn squared per chirp squared per chirp
   * - [63:48]
     - gate threshold
     - unsigned Q8.8; 0 turns gating off

A settings write is accepted only to the inactive bank and only while ``STATUS`` [2]
(inactive bank free) is set. Otherwise it completes at once with the busy bit and changes
nothing. Reads of either bank are always served.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - dealer settings read and ring settings read in one cycle
     - the dealer reads first; the ring read takes the next free cycle
   * - ring settings write and traffic
     - writes reach only the inactive bank after it has drained, so no sample sees a
       partly written word
   * - bank swap and traffic
     - a swap request is applied at the next accepted ``s_axis_tlast``; that sample and all
       before it use the old bank, every later sample the new one, on every channel
   * - inactive bank free
     - set only once the sample domain has written the ``s_axis_tlast`` sample that applied
       the swap into its FIFO, the pointer synchronizer has passed it, and no FIFO, dealer
       or lane entry of the old bank remains
   * - ``CONTROL`` [0] written with 1 while ``STATUS`` [1] is set
     - the write is ignored and completes without busy
   * - ``CONTROL`` [0] written with 1 while the old bank drains
     - the write requests a swap, since ``STATUS`` [1] is clear. The banks swap back at the
       next accepted ``s_axis_tlast``
   * - repeated bin tags in flight
     - processed in acceptance order; a later sample of a bin waits for the write-back of
       the earlier one, so results equal those of one-at-a-time processing
   * - ``EMPTY_BIN`` and samples of that bin
     - the command joins the channel's stream between samples; samples dealt before it are
       updated, the first sample after it initializes the bin. ``STATUS`` [12] clears after
       the command's state write
   * - ``EMPTY_BIN`` while ``STATUS`` [12] is set
     - refused with the busy bit, nothing changes
   * - ring access while the core domain is in reset
     - completes with the error bit and changes nothing. The register file takes the reset
       on the third or fourth ``core_clk`` edge after ``core_rst_n`` falls, and an access
       that reaches it before then runs as usual
   * - settings access under way when ``core_rst_n`` is asserted
     - completes without error if it had reached the settings memory (a write is written, a
       read returns the word), and otherwise with the error bit, changing nothing
   * - ring access in flight when ``ring_rst_n`` is asserted
     - the access completes once in the core domain and its response is lost; no new
       access starts until the core's acknowledge has returned low
   * - frame for this node that ends in the first three ``ring_clk`` cycles of
       ``ring_rst_n``
     - its access may still start; it is executed once or not at all, and its response is
       lost
   * - frame to this node just after ``ring_rst_n`` is released
     - a frame that starts less than six ``ring_clk`` cycles after ``ring_rst_n`` rises may
       be ignored. It passes unchanged and starts nothing

Lane ports
----------

All lane ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``lane_rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the lane's two chains
   * - ``in_valid``, ``in_data``
     - in
     - 1, 116
     - one entry per credit, ``lane_in_t`` of the package
   * - ``in_credit``
     - out
     - 1
     - one-cycle pulse granting one entry, good for one window
   * - ``out_valid``, ``out_data``
     - out
     - 1, 79
     - one result or command completion, ``lane_out_t`` of the package
   * - ``out_credit``
     - in
     - 1
     - one-cycle pulse returning one result FIFO entry
   * - ``cfg_init_clutter_var``, ``cfg_init_phase_var``, ``cfg_init_rate_var``
     - in
     - 24 each
     - static initial variances
   * - ``cfg_cap_clutter``, ``cfg_cap_phase``, ``cfg_cap_rate``
     - in
     - 24 each
     - static variance caps
   * - ``lane_ready``
     - out
     - 1
     - initialization sweep done
   * - ``lane_error``
     - out
     - 1
     - sticky: an entry arrived without a credit, or a result without a free slot

After reset the lane holds ``RESULT_CREDITS`` output credits. A completion entry has the
command flag set, and its other fields are free.

An input credit is good for one window of ``CREDIT_WINDOW`` = 3 cycles, a parameter of both
the dealer and the lane. The dealer registers ``in_credit`` and may answer the pulse with an
entry in the three cycles that follow. A credit it does not answer lapses on both sides at
the end of the window, and the entry waits in the dealer for a later credit. The lane takes
``in_valid`` only 2 to 4 cycles after a pulse of its own and sets ``lane_error`` on any
other. Between the two sides are the dealer's credit register and its ``in_valid``
register, and nothing else.

.. list-table::
   :header-rows: 1

   * - cycle from the ``in_credit`` pulse
     - event
   * - -1
     - the lane decides to grant
   * - 0
     - ``in_credit`` is high
   * - 1 to 3
     - the dealer may send, from its credit register
   * - 2 to 4
     - ``in_valid`` is high at the lane, which writes the entry into its input FIFO
   * - 5
     - issue slot of an entry sent in the last cycle of the window

While no update is in flight and its input FIFO is empty, the lane grants again every three
cycles, as each window closes. The dealer then always holds a live credit, so an isolated
sample is sent at once. A busy lane grants one credit for its next free modulo slot, 6 cycles
(``CREDIT_ROUND_TRIP``) before it, so that the entry reaches that slot even when it is sent
late in the window. Credits are granted at least one window apart, and granted credits
together with the entries in the FIFO never exceed its two entries.

Note that an idle lane may grant its next credit before it sees the entry of the last one.
An ``in_credit`` pulse in the cycle before an ``in_valid`` or in the cycle of that
``in_valid`` is therefore void. The dealer drops it, and the lane drops every credit it holds
when it takes an entry.
A second sample of a burst then waits in the dealer and not in the lane's FIFO.
