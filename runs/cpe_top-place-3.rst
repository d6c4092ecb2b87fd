cpe_top placement 3: both levels on the RTL of 44c461c
======================================================

The RTL kept changing after cpe_top-place-2 (the derotator's multiply spread
over two cycles, the lane phase retiming started from a tracker register), and
the netlists in build/ still came from before it. So both levels were
synthesized for this run from a clean export of commit 44c461c, with the
project's synthesis script and four threads: the lane has 15,328 cells and
1,881 registers, the top with the lane as a black box 29,699 cells and 5,304
registers. The flow is that of cpe_top-place-2 unchanged. Dies: lane
81.216 um by 60.480 um, top 129.600 um by 579.072 um.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - WNS clk_root (ps)
     - WNS clk_half (ps)
     - WNS clk_quarter (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - area (um2)
   * - cpe_lane
     - 1
     - 15.7
     - 153.3
     -
     - 0.0
     - 4.8
     - 16,550
     - 2,835.9
   * - cpe_lane
     - 2
     - 9.5
     - 34.8
     -
     - 0.0
     - 10.3
     - 16,253
     - 2,800.2
   * - cpe_lane
     - 3
     - 37.0
     - 164.0
     -
     - 0.0
     - 15.3
     - 16,428
     - 2,820.6
   * - cpe_top
     - 1
     - 17.8
     - 406.3
     - -36.7
     - -471.1
     - 25.3
     - 44,965
     - 48,784.1
   * - cpe_top
     - 2
     - 8.4
     - 392.9
     - -48.2
     - -497.6
     - 25.4
     - 44,920
     - 48,772.2
   * - cpe_top
     - 3
     - 12.5
     - 455.3
     - -45.1
     - -478.9
     - 10.7
     - 45,018
     - 48,795.0

The lane meets on both clocks in every draw; its worst root path now runs
through the estimator (``u_estimator.square_ab[1][0]`` to
``u_estimator.power_im[1][13]``). The top meets on ``clk_root``, ``clk_half``
and ``clk_fabric``. The scan input path of cpe_top-place-2 no longer shows.

What still fails
----------------

Fifteen ``clk_quarter`` endpoints miss in the first draw, all from a
corrector's ``pilot_symbols`` to ``u_slip_detect.snapshot_count``, by 36.7 to
48.2 ps over the three draws, that is 4 to 5.4% of the root period that the
path really has. It is the RTL path of cpe_top-place-1 again::

    u_slip_correct[0].u_slip_correct.pilot_symbols[16]$_DFFE_PP_/CLK   2666.7
    five wire buffers, 138 ps in all                                  ..
    u_slip_detect.snapshot_count[2]$_SDFFE_PP0P_/D                     3463.1
    clock uncertainty                                                  -106.7
    slack (VIOLATED)                                                    -36.7

Lane 0's corrector sits at the north end and the detector at mid-height, so about a
sixth of the path is wire; the rest is the quadrant decision, the count
increment and the snapshot lane select in one root period. We do not expect
placement to recover it. It goes back to the RTL: register the quadrant error
(or the confirmed flag) beside each corrector at a root edge, or take
``snapshot_count`` from the registered ``slip_count`` a quarter cycle later.

Both layouts of the first draw pass scripts/check_floorplan.py (lane 42
checks, top 159). Not checked here: clock tree, routing, hold after the tree,
the shift mode, flat timing of the top, and the early sign-off (not run on
these layouts). No picture was taken of this run; cpe_lane-place-2.png and
cpe_top-place-2.png show the same floorplan.
