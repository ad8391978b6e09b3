Top, routed
===========

The top runs the lane's clock tree, global route, detailed route and ECO stages on its own
placed DEF, with the lane's LEF and Liberty views in place of the four lanes. Six changes
decided the layout. Each came from a report of the run before it.

Scan controls in three domains
------------------------------

The lane's stages leave scan_en and test_mode free behind the tree, so that the chains'
shift paths get hold repair. At the top that timed the ports from core_clk into the sample
and ring domains, where the two periods share no edge::

  Startpoint: test_mode (input port clocked by core_clk)
  Endpoint: g_channel[3].u_fifo.g_entry[5].entry[16]$_DFF_PN0_ (recovery check against smp_clk)
  -8.344   slack (VIOLATED)

The repair then strung buffers on those paths. The two ports are still freed, but their own
paths are not timed in the flow (sign-off holds them constant in each mode). The setup WNS
after the tree went from -8.344 to +0.149 ns.

Grid spacing
------------

The first detailed route left 901 markers, every one of them Metal5 spacing between the
strips' 1.4 um straps and the Metal5 pads of the rails' via stacks to TopMetal1 (a gap of
0.18 um against 0.24). The strip straps are 1.2 um wide since, and the route is clean.

The trunk and the settings memories
-----------------------------------

With a skew bound of 0.25 ns the lanes' clock pins were 0.886 to 1.057 ns (slow) behind the
port, against the plan's 0.1 ns mismatch. A bound of 0.15 ns gave 1.197 to 1.228 ns. The tree
builder counts each lane's latency from its view, so the top's flops come out near the
lanes' flops.

After routing, the settings memories' read path failed by 0.170 ns. Behind a tree of 14
levels, the derates on the branches that a memory and its read registers do not share
took 0.3 ns more than at the global route. Each settings memory now takes its clock four
buffers nearer the root, through a buffer of its own (2.56 to 2.04 ns at the slow corner).
Six buffers gained only 0.08 ns more, so four stay.

The south strip and TopMetal1
-----------------------------

With the lane's layer adjustments the global route left 19 edges with more wires than
tracks in the band between the settings memories' pin edge and the lanes, and 71 once the
top's RTL changed. That band was 58 um tall. Smaller adjustments (0.6, 0.45, 0.2 and 0.05)
and a south strip of 300 um (the lane made wider to keep 5:1) removed the edges short of
tracks. The placement still moved with each netlist, and in two runs the register file's
``cfg_*`` buses crowded the centre channel (global route -10.6 and -4.2 ns).

The cause was the lane's abstract, which blocked TopMetal1 over the whole lane although the
lane has only its supply straps there. Every bus from the strips to the lanes had to pass
the 40 um channels. The abstract's TopMetal1 blockage is now taken out, with the straps kept
as pins, and the top's own TopMetal1 straps are cut back from the lanes with their vias.

.. list-table::
   :header-rows: 1

   * - figure
     - TopMetal1 blocked (b6c8e6d)
     - TopMetal1 over the lanes (03a4f67)
   * - edges over the adjusted capacity
     - 4,003 (all with free tracks)
     - 723 (all with free tracks)
   * - tightest area
     - 136% (centre channel)
     - 115%
   * - setup WNS, global route, before repair
     - -4.194 ns
     - -0.332 ns
   * - setup WNS, routed
     - not routed
     - +0.372 ns
   * - TopMetal1 wire
     - 21,792 um (first route, 6ceeb0a)
     - 199,652 um

The return report
-----------------

The slowest path that remained ran from a lane FIFO's write pointer in the north strip
through the merger's arbiter and across the die into the bank control's in-flight
counters (-0.597 ns at the global route, -0.066 ns after the ECO round). The merger now
registers its return report, so the bank control counts a returned result a cycle later
and the drain status can only rise a cycle later. Bench figures and mutant bars are
unchanged.

First sign-off of the top
-------------------------

The first whole sign-off of the top (layout of 7f58137, before the last three changes)
passed 24 checks and left these open::

  fail nets: 5 nets break an antenna rule: net13460 on Metal3 at u_lane0/in_data[95]
       (ratio 202.52, at most 200.00), net13532 ... (ratio 265.31) ...
  fail slew/func/slow_1p08V_125C: 33 pins over; worst ring_out_data[5] 1.368 ns (at most 0.8)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_set1.u_macro/A_DOUT[9] 66.84 fF
  fail setup/func/slow_1p08V_125C: -0.013896 ns, u_registers.cfg_init_phase_var[2] to
       u_lane3/cfg_init_phase_var[2]
  error inside/ptk_lane: nothing shows that this macro is clean

- The flow's own antenna check passed those nets, so the top's antenna repair keeps a 30%
  margin.
- The ECO round repairs slew and load with 20% in hand before setup, since sign-off reads
  maximum RC at the slow corner, and the top's setup is repaired to 0.25 ns.
- The lane's drc and lvs must pass on the same GDS before the top's lvs takes the lane as
  clean, which only a whole run of both levels in a row gives.

Second whole sign-off
---------------------

The first ``make signoff`` on a clean checkout (03a4f67, TopMetal1 open over the lanes)
signed the lane off and passed drc, lvs, routing, power and gate-level simulation at the
top. Four top checks failed::

  fail nets: 3 nets break an antenna rule: net10108 on Metal3 at u_lane1/cfg_init_phase_var[18]
       (ratio 238.12, at most 200.00), net13934 ... (200.08), net14014 ... (258.10)
  fail slew/func/slow_1p08V_125C: 9 pins over; worst rebuffer204/A 0.8875 ns (at most 0.8)
  fail setup/func/slow_1p08V_125C: -0.00521 ns, u_registers.cfg_init_phase_var[16] to
       u_lane3/cfg_init_phase_var[16]
  fail drop/VSS: 4.493 % (at most 1.5), 53.9 mV at rebuffer1654 (861.382, 1414.15)

- Antenna repair with a margin does not reach these nets, since the flow's check passes
  them. The ECO round now puts a diode beside each of the 1,068 signal inputs of the lanes,
  just outside the lane.
- The worst slew, and most of the others, lay on the buffer and inverter trees that spread
  a tie cell's constant to the reset pins of flops without a reset, which repair leaves
  alone. Every cell of those trees now takes at least size 4 (177 cells), and the ECO round
  repairs slew and load with 30% in hand.
- The cfg_* path read 0.37 ns slower at sign-off than on the flow's extraction, which has
  nominal wires, so the top's setup is repaired with 0.5 ns in hand.
- The drop lay in the first row above ``u_lane0``. The top's TopMetal1 straps had been cut
  a strap's width clear of the lanes, which took the via stacks of the rails beside each
  lane with them, and those rows were fed from their ends. The straps now end at the
  layer's spacing from the lanes.

On the layout with the first three changes, the sign-off's antenna, electrical and slack
checks passed.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 58167ed took about 27
minutes: a few for both levels from RTL to GDS, the rest for the two sign-off runs and the
own checks::

  SIGNOFF PASS ptk_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS ptk_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

(The lock check had no lock folder to read in the clean checkout; it passes in the working
tree.) The ECO round put 1,068 diodes beside the lanes' inputs and tied 877 pins behind
constant trees locally.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup WNS, slow, functional / shift
     - +0.235 / +3.217 ns
     - +0.276 / +0.247 ns
   * - hold WNS, fast
     - +0.105 ns
     - +0.116 ns
   * - clock-pin slew, typical
     - 100 ps
     - 105 ps
   * - static IR drop
     - 0.035%
     - 0.043%
   * - power, typical, workload
     - 21.5 mW
     - 94.5 mW with the lanes
   * - placed cells
     - 42,410
     - 32,916 of its own
   * - DRC markers, router markers, antenna violations
     - 0, 0, 0
     - 0, 0, 0

The project's own checks that followed passed the scan shift, the four-state reset run
and the floorplan report, and failed the flat ``core_clk`` spread (1.045 ns slow against
0.7), the flat shift-mode reset bound (-3.941 ns) and the clock-net layer report (see
"Own checks across the levels").
