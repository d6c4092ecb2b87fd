cpe_top routing 1 to 8: the first routed and signed-off top
===========================================================

Netlist: the top of 253e0e2 (ANGLE_BITS 7) with each lane as a black box, on
the spine of cpe_top-cts-1. Each run went from the changed stage through
``make cpe_top-eco`` with ``PNR_THREADS=8`` (12 to 21 minutes from the
floorplan), then ``make cpe_top-gds`` and the sign-off command on the merged
GDS. Router figures are its own, after extraction; sign-off figures are the
sign-off's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router: setup SS / hold FF (ps)
     - what stopped it
   * - cpe_top-route-1
     - first route, LVT trees
     - +0.5 / +3.3
     - six SE pins at 490 ps against the 320 ps slew limit: the scan-enable
       tree is kept from repair and its upper nets span the die
   * - cpe_top-route-2
     - the tree stage opened the enable tree and repaired every net
     - not finished
     - stopped in detailed routing (2,724 violations at iteration 5, 17%
       through it after 8 minutes): the repair buffered the crowded middle
       region
   * - cpe_top-route-3
     - the enable tree repaired alone
     - +1.2 / +3.6
     - sign-off: spine nets named as their buffers stopped five checks; a
       copied clock gate's SE pin at 367 ps on the test-mode net
   * - cpe_top-route-4
     - nets renamed, test-mode net repaired with the constants lifted
     - -0.2 / +0.2
     - sign-off: hold at FF -15.3 ps on 443 inputs into lane 3; the routing
       stage had chosen the port delays' reference register before routing
   * - cpe_top-route-5
     - SLVT trees, constraints read again on each set of wires
     - -0.2 / +2.7
     - 42 pins over their slew limit in the channels between lanes; the ECO
       stage's buffers made it 62
   * - cpe_top-route-6
     - soft blockages in the lane channels
     - +0.1 / +4.3
     - sign-off: setup at SS -2.9 ps on 49 inputs into lane 3; static drop
       2.89% at the lookback SRAMs against 2%
   * - cpe_top-route-7
     - M5 straps over the lookback SRAMs, ECO swaps to LVT (88)
     - +4.2 / +4.2
     - sign-off: static drop 2.33% of VDD, rising from 0.1% in the west to
       2.3% along the east edge
   * - cpe_top-route-8
     - M8 and M9 straps every 10.8 um in place of 21.6 um, ECO swaps (115)
     - +5.0 / +4.8
     - signed off

Causes and fixes
----------------

Test controls. The scan-enable tree is built by the scan stage and kept from
repair, and the copies of the correctors' clock gates reach the test-mode net
far from where placement buffered it. Both nets are constants in the
functional mode, so the router's timer saw edges of 152 ps where the sign-off,
which lifts the constants for the limits, saw 367 ps::

    slew with case: 152.072159
    slew without case: 363.440979

The tree stage now repairs the nets from ``scan_en`` and ``test_mode`` with the
constants lifted and every other net held.

Reference register. Port delays count from the register nearest the mean clock
arrival, chosen when the constraints are read. The routing stage read them
once before global routing, so its repair worked against a register chosen on
placement estimates. After extraction the sign-off chose another, and the
inputs into lane 3 read 15 ps worse for hold at FF::

    fail hold/func/FF: -0.015338 ns (at least 0), rx_symbols[471] to u_lane[3]/rx_symbols[87];
      443 of 13327 endpoints miss, by 3.126 ns in all

Lane channels. The placer had put 7,060 cells in the 10 um channels between
lanes, where the lanes leave only a few horizontal tracks. Nets from there
detoured along the channel (40 fF of wire on 47 um nets), which cost 100 ps on
tracker paths at global routing and left 42 pins over their slew limit.
Rebuffering those nets in an ECO only crowded the channels further. Soft
blockages now keep the logic out (900 repair buffers remain there), and global
routing came out at +3.2 ps.

Inputs into lane 3. The inputs into the lanes have the top's 4% of the period
between the top's 65% budget and the lane's 69%, and both setup at SS and hold
at FF are near zero on them. The sign-off read lane 3's at -2.9 ps where the
router read +0.1 ps. The ECO stage now swaps RVT cells on paths within 5 ps of
setup for LVT cells of the same size where hold at FF allows, which needs no
new wire.

IR drop. The lookback SRAMs met the core's M5 straps once or twice each, the
fault that the lane had in cpe_lane-route-3, and dropped 2.9% of VDD at their
own pins. The top now has the lane's M5 straps over its SRAMs, which took the
SRAMs off the top of the list (cpe_top-route-7). The drop then rose evenly
from west to east, to 2.33% along the east edge where the correctors, the
lookback SRAMs and the FEC drivers draw most, and equal along the die's height,
so the top straps on M8 and M9 went from 21.6 um to 10.8 um apart. The sign-off
then fed each net from 13 pin shapes on M9 in place of 7, and read 1.60%.

Sign-off of cpe_top-route-6
---------------------------

::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.002934 ns (at least 0), rx_symbols[409] to u_lane[3]/rx_symbols[25]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.8929 % (at most 2), 20.2 mV at u_slip_correct[4].u_slip_correct.u_lookback_low.u_macro
    PASS  drc          3 of 3 items passed, 1569 s
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL cpe_top (not signed off): 25 passed; failed: structure, crossings, ir, slack

Structure and crossings failed only for entries that the top's configuration
lacked: the AHB-Lite inputs that the interface specification leaves unread, and
the clock-domain crossings of the register file. Both were added and passed
alone (``--only structure,crossings``).

Sign-off of cpe_top-route-8
---------------------------

``signoff run signoff/cpe_top.toml --out build/signoff/cpe_top -j 8 --record``
(29 minutes), on the merged GDS with the lanes of cpe_lane-route-4::

    PASS  slack        36 of 36 items passed, 332 s
    PASS  ir           2 of 2 items passed, 926 s
            note: static, with ideal supplies: VDD over its 13 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1744 s
    figures: ... power_mw=336.4 period_ns=0.88889 setup_slack_ns=0.001252 hold_slack_ns=0.004397
      timed_endpoints=29076 exceptions=24 excepted_endpoints=930
    SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - cpe_top-route-6
     - cpe_top-route-8
   * - setup, func, SS (ps)
     - -2.9
     - +1.3
   * - hold, func, FF (ps)
     - +4.1
     - +4.4
   * - static drop, VDD
     - 2.89%
     - 1.60%
   * - placed cells, top level
     - 49,078
     - 51,190
   * - utilization (cells and macros over the core)
     - not read
     - 68.1%

The figures were recorded in runs/signoff.csv. The picture
(cpe_top-route-8.png) shows M6 and M7 in the north-east corner: lane 0's east
edge, the blocked channel below it, the spine's trunks and the first lookback
SRAMs.

What failed or went unchecked
-----------------------------

* The inputs into the lanes keep only a few ps at both corners. The window is set
  by the budgets, the derates over the common spine (which reconvergence does
  not credit on paths from ports) and the lanes' own input windows.
* The ECO stage's buffering of slew failures made them worse where the cause was
  crowding; it is kept for isolated nets and was not needed on the final run.
* The soft blockages were judged at global routing and on the routed result, and
  were not compared against other channel settings.
