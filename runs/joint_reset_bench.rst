Joint core and ring reset bench
===============================

The core side of the ring handshake takes its reset only while ``core_rst_n`` and
``ring_rst_n`` are both asserted. No bench asserted the two together while an access was in
flight, so a handshake whose ``acknowledge`` keeps its value through that reset passed every
bench of the project. The locked top bench asserts each reset alone in mid-traffic and the
ring reset alone across a request, and the other ring benches assert the core reset alone.

``ptk_ring_reset_tb`` now asserts both for 200 ns, the minimum length of the specification,
at 94 offsets 3.7 ns apart from the frame end of a settings write to about 350 ns after it.
The ring side takes that write's answer 150 ns after the frame end, so 40 offsets fall
before it and 54 after. After each release the first frame that the ring reset allows reads
``ID``, and a settings read, a ``SCALE`` read at its reset value, a ``SCALE`` write and its
read-back follow. Each must start and complete without error or busy. Its two runs
(``+seed=1``, ``+seed=2``) take about 2 s each. The RTL is unchanged.

Fault shown at the ports
------------------------

On a copy of the sources outside the repository, with ``acknowledge <= 1'b0`` removed from
the reset branch of ``ptk_ring_handshake``, both runs fail. A joint reset that falls while the
acknowledge is high leaves it high after the release, and the ring node starts no further
access::

    ERROR 55378.9 ns offset 35.7 ns: read of 0000 did not start: sequence 0 after 0 accesses
    ERROR 56028.9 ns offset 35.7 ns: read of 1281 did not start: sequence 0 after 0 accesses
    NOTE 70928.9 ns 4 offsets failed, from 35.7 to 46.8 ns, where the sweep stopped
    RESULT ring reset seed 1: 21 errors
    BENCH FAIL

Seed 2 fails from an offset of 29.1 ns. The coverage and mutant checks of the top run every
``[[extra_bench]]``, and both are CI steps. ``signoff run signoff/ptk_top.toml --only
coverage`` on that copy fails::

    ERROR coverage     1 of 2 items passed, 330 s
            error run: run seed=1 of ptk_ring_reset_tb does not pass: BENCH FAIL, after: ERROR
            55378.9 ns offset 35.7 ns: read of 0000 did not start: sequence 0 after 0 accesses

Sign-off run of 18a85ff
-----------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 18a85ff took 58 minutes. The RTL
and the flow are those of b69481c, and the layouts, verdicts and figures are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - b69481c
     - 18a85ff
   * - verdicts
     - ``SIGNOFF PASS`` lane (29) and top (30)
     - ``SIGNOFF PASS`` lane (29) and top (30)
   * - setup, lane and top
     - +0.194, +0.510 ns
     - +0.194, +0.510 ns
   * - hold, lane and top
     - +0.094, +0.115 ns
     - +0.094, +0.115 ns
   * - top coverage, lines and branches
     - 99.9%, 99.7%
     - 99.9%, 99.7% (3,122 of 3,126 and 688 of 690)
   * - top mutants, all modules and control logic
     - 27 of 30, 20 of 20 (three benches)
     - 27 of 30, 20 of 20 (four benches)
   * - own checks
     - all pass
     - all pass (scan shift 12 chains, four-state reset run, flat timing 64 of 64,
       floorplan 6 of 6, clock nets 0 of 312 and 0 of 813, top view 336 of 336)

The top draw is unchanged, and its three survivors are explained in the verification notes,
section "Mutants". One of them, the retimed reset of the handshake's core side stuck
inactive, can hang the ring only from a start state that no counted run uses. It is listed
there as a weakness of the benches.

Not run: ``signoff run --release`` and the top's DRC with the kit's extra rules. A release
leaves out the ``[[extra_bench]]`` tables, so the new bench does not change a release run.
