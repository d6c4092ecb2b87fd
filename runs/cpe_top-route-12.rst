cpe_top routing 12: lane 3's clock tap back at its pin
=====================================================

Netlist and lanes as in the release run (commit bb88d10, lanes at 73% on their
inputs); built with ``make cpe_top-gds PNR_THREADS=8`` in the working build folder
from the floorplan on, not from a clean checkout, and timed flat with
``make check-clocks-cpe_top-timing check-clocks-cpe_top-pins``.

In the release run the ``middle`` region, which holds the tracker and the slip
detector, started at the lane column's east edge and so covered the spine column over
lanes 3 and 4. Detailed placement keeps cells of no group out of a region, and moved
lane 3's ``clk_root`` tap 25 um south of the lane's pin (runs/release-1.rst). The
region now starts east of the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - cpe_top-route-12
   * - router: setup SS / hold FF
     - +5.2 / +4.6 ps
     - +5.1 / +10.0 ps
   * - lane pins' ``clk_root`` arrival, placement estimate at SS
     - 370.3 to 386.1 ps
     - 372.5 to 373.1 ps
   * - flat setup SS / hold FF, functional
     - +1.3 / -4.9 ps (82 ends, lane 3)
     - +1.8 / +2.4 ps
   * - flat hold FF, shift
     - -4.9 ps (81 ends)
     - +3.1 ps
   * - pin arrival, worst lane, SS / FF
     - 56.9 / 40.9 ps, lane 3
     - 56.5 / 41.1 ps, lane 4

Flat timing is met in both modes at both corners. The pin-arrival figure now misses
at lanes 4 to 7, where ``clk_root`` reaches the pins about 13 ps after ``clk_half`` at
SS, while lanes 0 to 3 are balanced (41.8 to 45.1 ps). The placement estimate put all
eight root pins within 0.6 ps, so the offset between the two halves of the spine
appears only once it is routed; a correction would have to be measured on the routed
spine. This run was not signed off and not made from a clean checkout.

Trim on the routed spine
------------------------

The ECO stage of commit 108e986 was then run on this run's routed database in a scratch
folder. It measures both pins of every lane on the extracted wires at SS and puts a
delay buffer ahead of the earlier pin where they differ by more than 5 ps. The figures
below are ``clk_root`` less ``clk_half`` at the pins, as the stage reads them before
the trim and as a new session reads them from the trimmed, routed database:

.. list-table::
   :header-rows: 1

   * - lane
     - before
     - buffer
     - after routing
   * - 0 / 1
     - +2.9 / +3.2 ps
     - none
     - +2.9 / +3.2 ps
   * - 2 / 3
     - -0.8 / -0.7 ps
     - none
     - -0.8 / -0.7 ps
   * - 4
     - +15.1 ps
     - BUFx3_ASAP7_75t_SL on ``clk_half``
     - -0.2 ps
   * - 5
     - +13.5 ps
     - BUFx3_ASAP7_75t_SL on ``clk_half``
     - -1.5 ps
   * - 6
     - +12.9 ps
     - BUFx3_ASAP7_75t_SL on ``clk_half``
     - -2.2 ps
   * - 7
     - +12.0 ps
     - BUFx3_ASAP7_75t_SL on ``clk_half``
     - -3.1 ps

The router's figures did not move (setup +5.1 ps at SS, hold +10.0 ps at FF) and the
router left no marker. The flat timing and the pin-arrival check of the trimmed
layout come from release run 2 (runs/release-2.rst), which rebuilt this database from
a clean checkout: pin arrival 45.1 ps at SS and 32.8 ps at FF, flat timing +4.6 ps
setup at SS and +2.3 ps hold at FF.

The routed branch wires of the two trunks have nearly the same lengths (for example
151.2 and 146.3 um for the two ``clk_half`` halves, 144.8 and 144.7 um for
``clk_root``'s, read from the final database), so the offset is not a detour of one
branch. Its cause inside the routed wires (the split between M6 and M7, the via stacks
down to the buffers' pins, the tap wires of 0.7 to 5.5 um) was not traced further.
