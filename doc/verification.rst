Verification
============

Varese-PTK is verified in simulation by seven self-checking testbenches. The top-level bench
(``ptk_tb``) drives the sample link, the result stream and the register ring of
``ptk_top``, and plays a second ring node downstream of the block. Three more top benches
drive the ring alone: ``ptk_ring_spacing_tb`` sends accesses at one to four idle cycles
apart, ``ptk_settings_reset_tb`` asserts a core reset at every offset of an access in
flight, and ``ptk_ring_reset_tb`` asserts the core and ring resets together at every
offset of an access in flight. The lane bench (``ptk_lane_tb``) plays the dealer and the merger at the ports of one
``ptk_lane``, so credits, the input FIFO and commands in flight are driven directly. A
second lane bench (``ptk_lane_repeat_tb``) plays the same two sides for isolated samples
and later samples of their bins, and checks the register-file write ports of a sequencer of
its own. A third (``ptk_lane_cap_race_tb``) changes ``INIT_*`` and ``CAP_*`` values during
write-backs. Every bench that gives results predicts every result bit for bit with the
SystemVerilog package of the reference model (see "Reference model and tracking study").
The top and lane benches also check the port rules of "Varese-PTK interface" in every cycle.

The sign-off command builds the benches in Verilator. Its bench check runs the top bench
once for each of its eight runs, at both levels. The coverage and mutant checks also run the
other benches of each level, each once for each of its runs. A run passes when it ends with ``BENCH PASS``. A
watchdog ends a run that hangs.

Checking
--------

- The bench keeps the model state of every channel and bin. A result must equal the model's
  word for its sample, including bin, chirp count, bank, flags, displacement and velocity.
  Results of a channel must arrive in acceptance order.
- A bank swap is applied at an ``s_axis_tlast`` that the bench knows only within a window.
  Inside that window both banks are accepted, and every result narrows the window. A result
  that contradicts an earlier one fails.
- An ``EMPTY_BIN`` command is tracked until ``STATUS`` [12] reads clear, and a sample of its
  bin may see the bin emptied or not only while the command is open.
- The bench keeps a copy of every register and settings word it writes and reads them back.
- In every cycle: ``s_axis_tready`` low during a reset, ``m_axis_tvalid`` low during a core
  reset, ``m_axis`` held while stalled, ring bytes passed one cycle later and unchanged
  except the response bytes of frames for this node, and no sample accepted before the
  lanes' sweep can have finished.
- The lane bench also checks the credit windows from the dealer side, ``lane_error`` and
  the latency of isolated, full-rate and 10 kHz traffic.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``ptk_tb +test=workload``
     - five chirps of 256 bins on four channels, bank 1 written during the first and swapped
       in at its end, ``FIGURE chirp_cycles``
   * - ``ptk_tb +test=latency``
     - 72 isolated samples at every phase against the lane's slot counter,
       ``FIGURE latency_cycles``
   * - ``ptk_tb +test=stalls``
     - random ``m_axis_tready``, repeated bin tags, full FIFOs, four-sample chirps through a
       wrap of the chirp count
   * - ``ptk_tb +test=resets``
     - each reset alone in mid-traffic, a core reset while a result is stalled, a ring frame
       in the first ring cycle after each release
   * - ``ptk_tb +test=reset_sweep``
     - all seven reset combinations at the minimum length, reset edges stepped across the
       crossing of a sample, core resets stepped across register and settings accesses,
       accesses during a core reset, resets and traffic in test mode
   * - ``ptk_tb +test=banks``
     - the swap request in every sample cycle around a chirp boundary, sample resets in
       mid-chirp, a silent channel, old-bank samples held back by a stall, repeated bins
       across a swap
   * - ``ptk_tb +test=gating``
     - gated outliers, full-scale tones, a bin whose phase variance reaches its cap, zero
       initial variances, rate noise exponents of 48 and above, caps below the initial
       variances, and phase ramps that saturate the displacement on both sides
   * - ``ptk_tb +test=ring``
     - register reset values and widths, unmapped addresses, short and long frames,
       frames for the downstream node, ring resets at every byte and across a request,
       settings in both banks, ``EMPTY_BIN`` against updates of its bin and behind stalls
   * - ``ptk_lane_tb +seed=1``
     - latency, full rate and 10 kHz, ``EMPTY_BIN`` commands, repeated bins with changing
       bank tags, corner settings, ``lane_error``, and the reset release in test mode
   * - ``ptk_lane_repeat_tb +seed=1``
     - three rounds of isolated samples on 16 bins, one bin repeated after idle gaps of 0 to
       300 cycles, ``EMPTY_BIN`` commands alone and back to back with a sample of their bin,
       pairs whose second update is alone at its write-back, random gaps with commands, and
       the register-file write ports of the sequencer
   * - ``ptk_lane_cap_race_tb``, five runs (``+race=cap_phase``, ``init_rate``, ``both``,
       ``cap_phase_update``, ``cap_clutter``)
     - a register change at every cycle of an initialization's write-back and of an
       update's, and ``CAP_CLUTTER`` raised under traffic. Each later result of the bin must
       equal the model's under the old or the new value of each changed register, and the
       capped flag must agree with the phase term
   * - ``ptk_ring_spacing_tb``
     - reads of ``SCALE`` and ``ID`` and a refused settings write, one to four idle cycles
       apart. Every started access shows its response with done set, unchanged, before a
       later access starts, and a command whose frame showed an access still running is
       dropped and sent again
   * - ``ptk_settings_reset_tb``, three runs (``+access=settings_write``,
       ``register_write``, ``settings_read``)
     - ``core_rst_n`` falls at every offset of the access in the core domain, in steps finer
       than a core cycle. An answer with done must carry the new word or the right data, and
       an answer with the error bit must leave the word unchanged
   * - ``ptk_ring_reset_tb``, two runs (``+seed=1``, ``+seed=2``)
     - ``core_rst_n`` and ``ring_rst_n`` fall together for 200 ns at every 3.7 ns from the
       frame end of a settings write to 350 ns after it, past the ring side's answer. The
       seed sets the phase of ``core_clk`` and the accesses before the sweep. After each
       release the first frame that the ring reset allows reads ``ID``, and the settings
       word, ``SCALE`` at its reset value, a ``SCALE`` write and its read-back follow. Each
       must start and complete without error or busy, and the word must be the old or the
       new one

``ptk_ring_reset_tb`` was shown to fail on a copy of the sources outside the repository in
which the reset branch of ``ptk_ring_handshake`` leaves ``acknowledge`` unchanged. A joint
reset that falls while the acknowledge is high then leaves it high after the release, the
ring node starts no further access, and both runs end with ``BENCH FAIL``, seed 1 from an
offset of 35.7 ns and seed 2 from 29.1 ns. The sweep stops after four failed offsets. On the
design each run takes about 2 s in the sign-off's build.

At commit 13a25c2 with these benches, ``signoff run signoff/ptk_top.toml --only
lock,design,bench`` and the same for the lane pass, with ``FIGURE chirp_cycles`` 10754 and
``FIGURE latency_cycles`` 91 as before. The eight runs of the top bench took 8.2 s in that
check against 7.5 s before, mostly for the phase ramps of ``test=gating``.

Test mode
~~~~~~~~~

``test_mode`` bypasses every reset synchronizer. The lane bench releases the reset on the
same clock phase in both modes, and ``lane_ready`` must follow the release exactly two
cycles sooner in test mode, the two stages of the lane's synchronizer. At the top the path
from ``core_rst_n`` to the lanes' sweep loses four core cycles (the top's synchronizer and
the lane's), so ``s_axis_tready`` must rise one or two sample cycles sooner. Traffic, a
sample reset and a ring reset then run in test mode with every result checked.

Saturated displacement
~~~~~~~~~~~~~~~~~~~~~~

With ``DISP_SCALE`` at 0xFFFF the displacement saturates once the phase passes 64 turns.
Two bins of every channel follow phase ramps of opposite sign whose rate climbs by 0.02 turn
a chirp to 0.45 turn. The filter tracks such a ramp and passes 64 turns after about 155
chirps, so 170 chirps give saturated results on both sides, and the run fails if either
side has none.

Isolated updates
~~~~~~~~~~~~~~~~

An update that finds the lane idle always issues at row 0 into copy 0, and nothing else is
in flight at its write-back. ``ptk_lane_repeat_tb`` sends each such sample alone, waits for
its result and a gap, and samples the bin again later, so a result depends on the write-back
of the update before it. The gaps after a result run from 0 to 12 cycles and then 40, 90
and 300, because the write-back ends only just after the result. A bin is also emptied by
an ``EMPTY_BIN`` command alone or directly followed by its own sample, and pairs of samples
put the second update into copy 1, where it is alone at its write-back. The run fails unless
all 32 updates of the later rounds over 16 bins and at least 50 in the whole run follow an
isolated update of their bin (53 with seed 1), and at least six bins initialize after a
command (12). It takes 132 us of simulated time and 0.1 s in Verilator.

Register-file write ports
~~~~~~~~~~~~~~~~~~~~~~~~~

An entry of a column's register file loads from a write port when the port is enabled and
its entry field names that entry. The enable is redundant in this condition as long as every
idle port presents entry 0 and source 0. ``ptk_schedule_table`` sets a port's entry and
source only in rows that enable it, and ``ptk_sequencer`` presents a zero control word while
no update is in flight. ``ptk_lane_repeat_tb`` checks this with ``ptk_sequencer_write_check``,
which holds a table and a sequencer of its own beside the lane:

- The 90 rows of the table are decoded at the start of the run. The codes above them fall
  to the table's default, an all-zero word, which the sequencer never presents. They are
  left out so that the lane's coverage does not count that default as reached.
- The sequencer is issued at random in its modulo slots for 6,000 cycles, with a reset in
  mid-flight. For every column and port an assertion requires entry and source 0 whenever
  the enable is low, in every cycle after the reset.
- The run fails unless all 90 rows were reached with an update in flight, both copies were
  in flight and the sequencer was idle in between.

The engine passes the sequencer's ``control.write`` to the register files unchanged, so
these are the ports' inputs. A module bound into ``ptk_column_regfile`` would check them in
place inside the top bench's lanes, but the sign-off's design check rejects ``bind`` as a
bench that reaches inside the design (``bench/inside``). With such a module added, the eight
runs of the top bench all passed on the design, and it is not kept. An assertion in the RTL
of the sequencer would run in every bench, the top bench at a release included.

The check was shown to fail on a copy of the sources outside the repository, in which row 0
of the table also sets ``control.write[0][2].entry = 3`` without enabling that port. The
lane's results do not change, because the register file still tests the enable.
``ptk_lane_repeat_tb`` stops at 1 ns on the sweep of the table, and with the error limit
raised (``+verilator+error+limit+3``) also at 813 ns on the assertion for column 0, port 2,
which reports the port idle with entry 3 and source 0. The top bench with the bound module
stops in ``test=workload`` at 7,230 ns on the same port of ``u_lane0``.

Coverage
--------

Coverage is measured by the sign-off command over all runs of both benches together. The
bar is 90% of the RTL's lines and 90% of its branches at each level. ``make coverage`` runs
both levels with their own output folders under ``build/signoff``, and is a CI step. At a
release only the bench of each design's description counts, which for the lane is the top
bench. The figures of that case are given with the mutants below.

.. list-table::
   :header-rows: 1

   * - level
     - sources
     - lines
     - branches
   * - top
     - commit 8196ede
     - 99.6%
     - 98.2%
   * - lane
     - commit 8196ede
     - 99.9%
     - 98.9%
   * - top
     - commit 13a25c2 with the benches of this note
     - 100.0%
     - 100.0%
   * - lane
     - commit 13a25c2 with the benches of this note
     - 100.0%
     - 100.0%
   * - top
     - commit b69481c, the RTL repairs with their benches
     - 99.9%
     - 99.7%
   * - lane
     - commit b69481c, the RTL repairs with their benches
     - 99.9%
     - 99.8%
   * - top
     - commit 18a85ff with ``ptk_ring_reset_tb``, whole sign-off run
     - 99.9%
     - 99.7%

The figures come from ``signoff run signoff/ptk_top.toml --only coverage`` and
``signoff run signoff/ptk_lane.toml --only coverage``. The points that were missed before
were the reset synchronizers in test mode, clutter and rate variances at their caps, rate
noise exponents of 48 and above, the saturated displacement, and a settings access cut
off by a core reset while it waits for the macro port. Each is now reached by a run that
checks its results. At b69481c the points missed are the ``default`` arm of the generated
schedule table's case, at both levels, and at the top the branch in which the swap's
``s_axis_tlast`` sample finds its FIFO full on the edge after it was taken
(``ptk_sample_input``), which no bench reaches. That branch is listed as a weakness: the
swap's acknowledge then waits for the sample to leave the skid register, and no run checks
that wait.

Two points cannot be reached from the ports and are excluded in the sign-off
configurations, each with its reason.

.. list-table::
   :header-rows: 1

   * - module
     - point
     - reason
   * - ``ptk_fixed_to_float``
     - saturation at an exponent of 128 or more
     - the widest value converted, a noise mantissa of 2047 at exponent 31, gives an
       exponent of at most 106
   * - ``ptk_ring_handshake``
     - ``default`` of the state case
     - the state register takes only its three named codes from reset on

Mutants
-------

The mutant check of the sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level. The bars are 26 of 30 and 14 of 20. Hung runs count as caught.
In an ordinary run a mutant counts as caught when any bench of the configuration catches
it, so the lane draw is judged on the top bench and both lane benches. At a release only the
bench named in the design's description counts. For the lane that is the top bench, which
tests the lane as ``dut.u_lane0``, and the lane benches do not count. The top draw is judged
on the top bench in both cases.

.. list-table::
   :header-rows: 1

   * - level
     - sources
     - benches counted
     - all modules
     - control logic
   * - lane
     - commit 8196ede
     - both
     - 28 of 30
     - 19 of 20
   * - top
     - commit 8196ede
     - top
     - 28 of 30
     - 19 of 20
   * - lane
     - commit 13a25c2 with the benches of this note
     - both
     - 28 of 30
     - 20 of 20
   * - top
     - commit 13a25c2 with the benches of this note
     - top
     - 28 of 30
     - 19 of 20
   * - lane
     - commit 4cf2362
     - top, as at a release
     - 25 of 30
     - 18 of 20
   * - lane
     - commit 4cf2362 with the changes in the working tree
     - top, as at a release
     - 28 of 30
     - 18 of 20
   * - lane
     - commit 4cf2362 with the changes in the working tree
     - both
     - 28 of 30
     - 20 of 20
   * - top
     - commit 4cf2362 with the changes in the working tree
     - top
     - 28 of 30
     - 19 of 20
   * - lane
     - commit 6fdad99 (release 1.0), ``signoff run --release``
     - top, as at a release
     - 28 of 30
     - 18 of 20
   * - top
     - commit 6fdad99 (release 1.0), ``signoff run --release``
     - top
     - 28 of 30
     - 19 of 20
   * - lane
     - commit 7d83ddd (release 1.1), ``signoff run --release``
     - top, as at a release
     - 28 of 30
     - 18 of 20
   * - top
     - commit 7d83ddd (release 1.1), ``signoff run --release``
     - top
     - 28 of 30
     - 19 of 20
   * - lane
     - commit e388fbe (release 1.2), ``signoff run --release``
     - top, as at a release
     - 28 of 30
     - 18 of 20
   * - top
     - commit e388fbe (release 1.2), ``signoff run --release``
     - top
     - 28 of 30
     - 19 of 20
   * - lane
     - commit 44568b1 (release 1.3), ``signoff run --release``
     - top, as at a release
     - 28 of 30
     - 18 of 20
   * - top
     - commit 44568b1 (release 1.3), ``signoff run --release``
     - top
     - 28 of 30
     - 19 of 20
   * - lane
     - commit 8e9f24b (release 1.4), ``signoff run --release``
     - top, as at a release
     - 28 of 30
     - 18 of 20
   * - top
     - commit 8e9f24b (release 1.4), ``signoff run --release``
     - top
     - 28 of 30
     - 19 of 20
   * - lane
     - commit a03b053 with ``ptk_lane_repeat_tb`` (e5e3e12)
     - all three
     - 29 of 30
     - 19 of 20
   * - lane
     - commit a03b053 with ``ptk_lane_repeat_tb`` (e5e3e12)
     - top, as at a release (the run's note)
     - 29 of 30
     - 17 of 20
   * - lane
     - commit b69481c, the RTL repairs with their benches
     - all four
     - 29 of 30
     - 19 of 20
   * - top
     - commit b69481c, the RTL repairs with their benches
     - all three
     - 27 of 30
     - 20 of 20
   * - top
     - commit 18a85ff with ``ptk_ring_reset_tb``, whole sign-off run
     - all four
     - 27 of 30
     - 20 of 20

The ordinary figures come from ``make mutants``, which runs ``signoff run
signoff/ptk_lane.toml --only mutants`` and the same for the top. The sign-off command does
not accept ``--only`` with ``--release``. For coverage and mutants a release differs from
an ordinary run only in leaving out the ``[[extra_bench]]`` tables, so the release figures
come from ``signoff run CONFIG --only mutants,coverage`` on a copy of each configuration
under ``build/`` without those tables. The top's configuration had none until the benches
of the RTL repairs (b69481c), and its copy leaves them out as the lane's does. The ordinary run of the lane also prints the share of the top bench alone
as a note (93.3% and 90.0%), which agrees with the release figures.

With the changes in the working tree of 4cf2362, coverage at a release is as follows. The
ordinary ``make coverage`` gives the same figures at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - bench counted
     - lines
     - branches
   * - lane
     - top
     - 100% (2,535 of 2,535)
     - 100% (440 of 440)
   * - top
     - top
     - 100% (3,087 of 3,087)
     - 100% (666 of 666)

We keep the top bench as the bench of the lane. The survivors of the top bench alone that
change the result stream could all be reached from the top's ports, and the lane's power
stays that of the top's workload. At 4cf2362 the top bench alone missed lane mutants 0, 1,
6, 13 and 20 of the first draw and 96 and 102 in control logic. It now catches 1, 13 and
20, each in a run that also checks that it reached the case.

- Lane 1, the capped flag set without its test for a positive phase variance. In
  ``test=gating``, 16 bins of strong tones run under a zero ``CAP_PHASE``, with the other
  caps at their maximum and ``INIT_RATE_VAR`` at 1. Their updates include 78 that leave
  the phase variance at or below zero, and those must not be flagged as capped.
- Lane 13, the fault flag of the lane's result stuck at 0. In ``test=gating``,
  ``INIT_PHASE_VAR`` is set to 2^32 under the largest caps on 16 more bins, which gives 42
  faults.
- Lane 20, the command bit of the lane's second copy in flight loaded in every cycle but
  its issue. In ``test=ring``, four ``EMPTY_BIN`` commands on channel 2 are each followed
  by two updates of another bin, one at a time. The first update then takes the command
  bit of the entry before it and skips its write-back, so the second misses the model.
  Each round issues three entries, so the first update alternates between the two copies.

The additions lengthen ``test=gating`` from 1.11 s to 1.45 s and ``test=ring`` from 0.56 s
to 0.58 s of wall time in Verilator, against the limit of 6 s a run. ``make bench`` passes
at both levels, with ``FIGURE chirp_cycles`` 10754 and ``FIGURE latency_cycles`` 91 as
before.

The remaining survivors change no port in any run that the interface allows, or in the
case of lane 96 not by enough to be seen at the top's ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test of the bench that counts reaches it
   * - lane 0: ``start`` inverted as the load condition of ``u_cordic.mode_vector``
     - The mode register then follows the vectoring input in every cycle but the start. That
       input is the valid bit of state row 0, captured one cycle before the start and held
       for the whole CORDIC run, so the register holds the same mode either way.
   * - lane 6, top 1: ``s1_addend`` or ``s1_addend_sign`` of a column without reset
     - The register reloads on every clock edge, during the reset as well. Its output is
       taken only by operations that the schedule starts after an issue, and by then it
       holds a fresh value.
   * - lane 90: bit 17 of ``write`` in column 1's register file stuck at 1 in the load of
       entry 2
     - ``write`` holds the three 9-bit port words (enable, entry, source), so bit 17 is the
       enable of port 1. The mutant loads entry 2 with port 1's data whenever port 1 presents
       entry 2, enabled or not. ``ptk_schedule_table`` sets the entry and source of a port
       only in rows that also set its enable, and ``ptk_sequencer`` loads its control word
       with zero or a table row from reset on. Port 1 of column 1 therefore presents entry 2
       only in rows 5, 22 and 65, where it is enabled. The same holds for the enable of any
       port in the load of any entry but 0.
   * - lane 96: stage 1 of the lane's reset synchronizer stuck at 1
     - The lane leaves reset one core cycle early. The top bench sees the end of the sweep
       only through ``s_axis_tready`` after a crossing into the sample domain, whose
       uncertainty is a sample cycle. The lane bench catches it with the test-mode
       comparison, and it counts only in ordinary runs.
   * - lane 102: no ``lane_error`` for a result without a free output credit
     - The merger returns a credit for every entry it frees, so a lane in the top never
       sends a result without one. The lane bench provokes it with spare credits, and it
       counts only in ordinary runs.
   * - top 22: bit 1 of ``u_settings.last_grant`` stuck at 1
     - It changes only which of two dealer reads in the same cycle is served first. Each
       channel asks for one read at a time into its staging register ahead of the lane's
       credit, so every read is still served within a few cycles, and the interface leaves
       the order between channels free.
   * - top 95: ``issue`` stuck at 1 as the load condition of ``context_bank``
     - The bank tag of a copy is then loaded in every cycle of that copy's interval with
       the tag of the entry taken last from the input FIFO. Entries are taken only at the
       start of an interval, so within it the last entry is the copy's own update. The copy
       comes round again only after two intervals (84 cycles), when its update has retired
       (latency 76).
   * - top 15: the retimed reset of the ring handshake's core side stuck inactive
       (``u_link_sync_reset`` stage 2 stuck at 1)
     - From a start of zeros the handshake is idle with the acknowledge low. From all ones,
       as the mutant check starts its runs, the request synchronizer reads high, so the
       handshake answers once and is idle with the acknowledge low before the first frame.
       After a later reset it returns to idle by itself, because the ring reset drops the
       request and the register file answers every access it has taken. Only a start with
       the acknowledge high and the request synchronizer low hangs the ring. On a copy of
       the sources with this reset tied inactive, ``ptk_ring_reset_tb`` failed from 1 of 16
       random starts (``+verilator+rand+reset+2``). This is a weakness of the benches: no
       counted run starts from a random state, because in such a start the RTL's own
       assertions (``ptk_dealer``, ``ptk_lane_issue``) stop the run before the reset has
       acted. Gate-level simulation runs ``ptk_tb`` from random starts, on netlists that
       carry no assertions.

The sign-off command sets lane 90 aside when its own analysis of the mutant finishes, and
keeps it as a survivor when that analysis runs out of time on a loaded machine. The reason
rests on the idle write ports of "Register-file write ports", which ``ptk_lane_repeat_tb``
now checks in every ordinary run, in place of two scratch benches that were not kept. Like
the lane bench, it does not run at a release.

Draw after the area recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reworked engine (register files packed, schedule at II 45, sequencer fields decoded from
the row register) gives a new lane draw. ``signoff run signoff/ptk_lane.toml --only
mutants,coverage`` on e5e3e12 passes with the figures in the table above. Lines reach 99.9%
(2,581 of 2,583) and branches 99.8% (472 of 473), by all benches and by the top bench alone.
The points missed are the ``default`` arm of ``ptk_schedule_table``, which only row codes of
90 and above reach. The row register wraps after 89, so the arm is never taken.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - lane 5: ``s1_addend`` of column 0 without reset
     - survives, for the reason given for lane 6 above
   * - lane 97: stage 1 of the lane's reset synchronizer stuck at 1
     - caught by ``ptk_lane_tb`` only, as lane 96 above
   * - lane 104: no ``lane_error`` for a result without a free output credit
     - caught by ``ptk_lane_tb`` only, as lane 102 above
   * - lane 98: in ``ptk_sequencer``, ``write_load`` loads 1 in place of 0 while
       ``next_valid`` is zero
     - survives, and changes no port and no memory write

Lane 98 changes ``write_load`` only in a cycle after one in which no update was left in
flight, so ``copy_valid`` is zero and the requests ``state_write_row0`` and ``cov_write``
stay low. The extra loads reach the state unit's row flags and copy, the write-back unit's
row flags and bound decisions ``low`` and ``high`` and, after an initialization in copy 0,
its term registers, all of which drive only the write data pins of the memories. The shell
writes the memories at ages 75 and 76 of an update in flight, and that update loads all of
them again first, its terms from the column buses and the rest at its own ``write_load`` one
cycle earlier, so every write carries the same word. The sign-off's proof starts from zeros
and would have to follow an update for 75 cycles, which it does not finish within its time,
so the mutant stays a survivor.

The sign-off's bench check runs only the bench of the design's description, so ``signoff
run CONFIG --only design,bench`` on 91c5b86 passes at both levels without running
``ptk_lane_repeat_tb`` (``FIGURE chirp_cycles`` 11522 and ``FIGURE latency_cycles`` 91 for
the engine at II 45). The coverage and mutant checks run it with no mutant on, and it passes
there in 0.1 s.

We first took lane 98 for a lost write-back of an update that no other follows in the next
slot, which ``ptk_lane_repeat_tb`` targets. In the run above it passes on the design, and it
also passes with lane 98 on. Both readings were applied by hand to copies of the sources
outside the repository.

- Lane 98 as drawn: ``ptk_lane_tb`` and ``ptk_lane_repeat_tb`` pass. A monitor on the
  memories of the copy logged the same writes (cycle, address and word) as on the design,
  6,559 in ``ptk_lane_tb`` and 1,271 in ``ptk_lane_repeat_tb``.
- ``write_load`` cleared while ``next_valid`` is 2'b01, which loses the write-back of an
  update alone in copy 0: both lane benches stop at 3,129 ns on the shell's assertion that a
  state row is written only on the engine's request. The mutant check runs without RTL
  assertions, and with the error limit raised ``ptk_lane_repeat_tb`` fails 90 results and
  ``ptk_lane_tb`` 101 against the model.

The top bench was not run on either copy.

Equivalence
-----------

Two checks compare the lane's netlists with its RTL. Neither compares ``scan_out``. The
sign-off's check holds ``scan_en`` at 0, and the project's run holds ``scan_en`` and
``test_mode`` at 0.

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
     - run
   * - rtl check of the sign-off command
     - synthesized
     - passes: 83 of 83 outputs, 4,459 of 4,543 registers' next states and 852 of 852
       memory inputs proved, and no difference in 64 random runs of 20,000 cycles
     - sign-off run of bab6432
   * - ``make equiv-lane-place``, with the equivalence tool named in ``tools/README.rst``
     - placed
     - equivalent from a reset of 4 cycles, by a proof whose certificate the tool's own
       checker accepted, over 1,211 compare points of the RTL (83 outputs, 276 register
       inputs and 852 memory pins) with no difference
     - dry run of CI with the content of 798806e

The sign-off's check passes with a note that it is not a full proof, in that run and at
releases 1.2 to 1.4 alike. 84 of its 14,564 compare points, the multiplier products ``s1_product``
in ``u_engine.g_column[0].u_column``, rest on the 20,000 random cycles rather than on a
proof. The project's own run does not settle those points one by one. Its report gives the
compare points by count alone and pairs no register of the netlist with one of the RTL, so
it states nothing of the 84 product bits on their own. What it proves, with no point left
to simulation, is that the placed lane agrees with the RTL at those 1,211 compare points.

Open items
----------

At release 1.4 (8e9f24b) coverage and mutants pass at both levels (run record "Release 1.4").
In the clean-checkout run of the area recovery (472cac5) they pass again: lane lines 99.9%
and branches 99.8%, mutants 29 of 30 and 19 of 20; top lines 99.9% and branches 99.9%,
mutants 28 of 30 and 20 of 20. The bench gives 11,522 core cycles a chirp and a latency of
91. Two points are open:

- The idle write ports are checked beside the lane and only in ordinary runs. An assertion
  in ``ptk_sequencer`` would check them inside every lane of every bench, at a release too.
- The ``default`` arm of ``ptk_schedule_table`` cannot be reached and has no coverage
  exclusion yet, so the lane's figures are 99.9% and 99.8% rather than 100%.
