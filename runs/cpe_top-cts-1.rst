cpe_top clock tree 1: the clock spine and the trees below its taps
==================================================================

Netlist: the top synthesized from the RTL of 253e0e2 (ANGLE_BITS 7) with the
lane as a black box. The RVT and LVT trees were built on the views of the lane
as routed in cpe_lane-route-3, the SLVT tree on those of cpe_lane-route-4. Die
143.424 um by 579.072 um. Figures are at SS and FF on placement estimates, with
clock wires at M7's resistance and capacitance, from ``make cpe_top-cts``
(build/cpe_top/cts/summary.txt). Arrivals in the spine's own lines are taken
without derates.

The spine
---------

``clk_root`` enters through one buffer at its pin. The divider gates of
``u_clocks`` hang on that buffer at the heads of their trunks, and the root's
trunk has a buffer and a delay buffer there in their place, so all three
trunks leave the north strip within 8 ps of each other. Each trunk is a
one-dimensional H-tree down the spine (x = 2.4, 5.4 and 8.4 um east of the lane
column) of LVT BUFx16f, with a buffer on each branch at each node, a repeater
where a branch is longer than 160 um and a tap beside each lane's clock pins.
The quarter trunk has taps only at the five lanes that have quarter registers
beside them.

The top's own sinks go to the lane whose pin is nearest in y. Registers hang
on a buffer of their own on the tap, clock gates on the tap itself, moved to
the middle of the registers they gate, and a gate whose registers lie more
than 60 um from their median gets a copy for the far ones (five correctors).
After the tree, each group gets delay buffers until its registers' mean
arrival is within half a buffer of the lane's pin plus the lane's own
insertion, 166.8 ps from its SS view. The SRAMs behind a corrector's gate
then wait for its registers, less 50 ps, as in the lane.

Cause
-----

The first tree (cpe_top-cts-1-rvt) used the lane's RVT buffers below the
taps. It missed setup at SS on the inputs into the lanes by 13.6 ps, and its
hold repair put a buffer on nearly every ``rx_*`` input. The spine's delay is
mostly M7 wire, so it is only 1.3 times slower at SS than at FF, while RVT
trees are 1.8 to 2 times slower. Balanced at SS, the top's registers (and the
reference register that the port delays count from) came out 14 ps earlier
than the lanes' own registers at FF::

    rx_symbols[406] -> u_lane[3], hold at FF (tree before the fix)
      320.2   clock network delay (propagated)      reference register, early
      279.4   u_lane[3]/clk_root                     lane pin, late
       53.9   library hold time                      the lane's FF view
       10.9   port and input buffer
      -10.1   slack without the hold buffer

The buffer that hold then needed (12 ps at FF) cost 30 ps at SS, and the
input wire already had only the top's share of 4% of the period between the
top's 65% budget and the lane's 69%::

    rx_symbols[486] -> u_lane[3], setup at SS (tree before the fix)
      567.9   clock network delay (propagated)
      577.8   input external delay                   65% of the period
       30.2   hold28474/Y (BUFx2_ASAP7_75t_R)
       40.8   input13926/Y (BUFx4_ASAP7_75t_R)
      -13.6   slack (VIOLATED)

Fix
---

* Faster threshold voltages for the trees, the delay lines and the SRAM clock
  buffers below the taps, so that the top's part of the clock path scales
  between corners closer to the lanes' part. Balanced at SS as before, the
  top's registers are then later at FF against the lanes, and most inputs into
  the lanes meet hold without a buffer. LVT came first (cpe_top-cts-1-lvt). On
  the routed top the inputs into lane 3 still missed hold at FF by 15 ps once
  the constraints were read after extraction (cpe_top-route-4), and SLVT was
  kept.

The three trees below were built on two placements: RVT and LVT on the
placement before the lane channels were blocked, SLVT on the final one
(cpe_top-route-6), so the last row is not a like-for-like comparison.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS SS (ps)
     - hold WNS FF (ps)
     - hold TNS FF before repair (ps)
     - mean arrival clk_root SS / FF (ps)
     - lane pins SS (ps)
     - cells
   * - cpe_top-cts-1-rvt
     - -13.6 / -676.7
     - 2.0
     - -8,822.2
     - 529.8 / 345.2
     - 370.2 to 377.5
     - 47,377
   * - cpe_top-cts-1-lvt
     - -0.9 / -2.3
     - 2.0
     - -5,446.3
     - 521.3 / 348.1
     - 360.3 to 368.1
     - 45,586
   * - cpe_top-cts-1 (SLVT, kept)
     - -0.7 / -1.3
     - 2.3
     - -6,285.9
     - 533.3 / 362.8
     - 374.4 to 394.9
     - 46,545

Spine lines of the kept run::

    spine: clk_root trunk from 141.1 ps, 8 taps
    spine: clk_half trunk from 132.0 ps, 8 taps
    spine: clk_quarter trunk from 132.1 ps, 5 taps
    spine: u_slip_correct\[0\].u_slip_correct.u_gate.u_icg, 516 registers at 551.9 ps,
      0 nodes up and 2 delay buffers, lane u_lane\[0\] at 549.8 ps
    spine: spine_clk_quarter_registers_3, 443 registers at 564.5 ps, 0 nodes up and 3 delay
      buffers, lane u_lane\[3\] at 561.6 ps
    spine: lane pins clk_root at 374.4 to 394.9 ps, lane insertion 166.76 ps,
      largest group offset 10.7 ps
    cts: 282 test control nets repaired with 53827 other nets held

What failed or went unchecked
-----------------------------

* Hold at FF is repaired to a margin of 2 ps, which the top's settings allow to
  take setup slack. The remaining setup miss at SS, -0.7 ps on inputs into the
  lanes, was left to the routing stage.
* The lane pins now spread over 20 ps at SS, against 8 ps with LVT trees, since
  the taps carry unequal loads of gates and delay lines.
* The top's own registers sit at 533 ps at SS against the 600 ps limit; the
  flat insertion is measured by the own check on the routed top.
