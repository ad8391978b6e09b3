RTL freeze
==========

The RTL is frozen at commit a6931ad, after the repairs of four defects found at the ports and
in the reset structure. Every later change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, and is made as an ECO (a patch and a script on the frozen
database) once the layouts are handed over.

Freeze of the repairs
---------------------

The freeze of 5df4c74 was lifted for the repairs of responses lost at close frame spacing,
settings changes during a write-back, a settings access at the start of a core reset, and
reset assertions between clock edges, each with a failing case (run record "RTL repairs of
both levels"). The repaired RTL passed its first full pass in the clean-checkout run of
b69481c: ``SIGNOFF PASS`` at both levels, with the bench at 11,522 core cycles a chirp and a
latency of 91 cycles, lane coverage of 99.9% of lines and 99.8% of branches and the lane's
mutant bars met (29 of 30 and 19 of 20, the survivors of "Verification"), and top coverage of
99.9% of lines and 99.7% of branches with its mutant bars met (27 of 30 and 20 of 20). The lane
has 3,129 registers after synthesis (72 for the write-back's caps), and the top's own logic
4,805. Commits after a6931ad change no file under ``rtl/``.

Freeze of the area recovery
---------------------------

The freeze of 0be31b5 was lifted for the area recovery, because the lane's registers held
values longer than the schedule needs and its register files had 75 entries for at most 58
values held at once (run record "Area recovery"). The new RTL passed its first full pass in
the clean-checkout run of 472cac5: ``SIGNOFF PASS`` at both levels, with the bench at 11,522
core cycles a chirp and a latency of 91 cycles, coverage of 99.9% of lines and 99.8% of
branches in the lane and 99.9% and 99.9% at the top, and the mutant bars met (lane 29 of 30
and 19 of 20, top 28 of 30 and 20 of 20). Commits after 5df4c74 change no file under
``rtl/``; the schedule script's windows were narrowed and generate the same files.

Freeze of release 1.4
---------------------

The RTL was frozen at commit 0be31b5 until the area recovery.

Last changes before 0be31b5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the last RTL changes answered a report of the routed layouts or of the sign-off
runs.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - a7e7ebc
     - the dealer's temporary guard removed again; the bench holds the design's assertions
       off until the first reset has reached every register
     - gate-level runs of the lane's first sign-off stopped on the dealer's credit assertion
       at the first edge, and the design check refused the guard as a tool switch
   * - 7c7d752
     - every reset port enters a reset synchronizer first; the settings side takes the
       synchronized core reset two flops later; the ring's half tag is qualified by the
       access it belongs to
     - the top's crossings check: reset/core_rst_n (405 registers) and
       qualified/u_ring_node.request_address
   * - 0be31b5
     - the merger registers its return report to the bank control
     - the top's slowest path, from a lane FIFO across the die into the in-flight counters
       (-0.597 ns at the global route)

With the frozen RTL the bench gives 10,754 core cycles a chirp and a latency of 91 cycles
(unchanged), coverage is 100% of lines and branches at both levels, the mutant bars are met
(lane 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20), and the settings-reset check passes
36 of 36.

Outlines
--------

The outlines follow from the frozen netlists by the floorplan scripts, which size the lane
for 52% utilization (cells at their scan size and 4% for repair, with the memories) and
shape it so that the top keeps 5:1.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - cells after synthesis
     - 31,109
     - 14,646 of its own
   * - core
     - 1,819.68 x 1,065.96 um
     - 7,490.40 x 1,470.42 um
   * - die
     - 1,842.72 x 1,088.64 um
     - 7,530.72 x 1,515.78 um (4.97:1)
   * - utilization set by the floorplan
     - 52% (cells at scan size, 4% for repair, memories)
     - set by the lanes, which cover 73% of the core
   * - channels between lanes
     -
     - 39.84 um, no rows
   * - south and north strips
     -
     - 298.62 and 83.16 um

The routed lane measures more than 52% (the sign-off placement figure of the final run is
in the README), since the clock tree, the hold repair and the ECO round add cells after the
outline is set.
