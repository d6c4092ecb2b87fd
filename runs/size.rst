Cell counts and the angle width
===============================

The specification plans about 26,000 cells per lane and 16,000 of the top's own,
224,000 in all, and lets ``ANGLE_BITS`` move within 5 to 7 to come nearest the lane's
figure with throughput unchanged. Counts are the synthesized netlists' cells at the
slow corner, with the synthesis script of ``tools/`` and registers kept.

First synthesis, lane RTL of commit 9a4276c:

.. list-table::
   :header-rows: 1

   * - ``ANGLE_BITS``
     - lane cells
     - lane area (um2)
     - SLVT share
   * - 5
     - 13,044
     - 2,270
     - 18.2%
   * - 6
     - 14,257
     - 2,415
     - 15.9%
   * - 7
     - 15,777
     - 2,579
     - 16.5%

Seven is the width nearest the plan, so the design was set to 7 in commit 253e0e2.
The same script on that commit's RTL gives:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2)
     - against the plan
   * - lane
     - 17,387
     - 1,926
     - 2,804
     - 26,000 (67%)
   * - top's own, lanes as black boxes (8 lane boxes and 16 SRAMs included)
     - 29,786
     - 5,360
     - 7,775
     - 16,000 (186%)
   * - whole design, lanes as RTL (32 SRAMs included)
     - 173,849
     - 20,752
     - 30,806
     - 224,000 (78%)

The lane is well below the plan even at the widest angle. Its largest parts are the
estimator's 48 small multipliers and the derotators' 32, and none of them depends
much on the angle width. The top's own logic is well above the plan: the eight
correctors are about 13,000 cells (515 registers each, mostly the pipeline of the
soft word through the lookback buffer) and the tracker about 11,800 (eight group
multipliers in the one-quarter-cycle update). Neither level was padded or cut to
reach a figure. The lane's count grew from 15,777 to 17,387 between the two runs,
because the derotator's multiply was spread over two cycles for timing.
