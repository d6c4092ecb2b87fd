Cell counts and the angle width
===============================

The specification's size requirement counts placed cells. Its first estimate was about
26,000 per lane and 16,000 of the top's own, 224,000 in all, and it lets ``ANGLE_BITS``
move within 5 to 7 to come nearest the lane's figure with throughput unchanged. Two
counts are kept apart below:

* synthesized: the cells of a level's netlist from the synthesis script of ``tools/``
  at the slow corner, with registers kept
* placed: the cells of a level's routed database as its run record gives them, with
  the taps, scan, clock tree and repair that layout adds

Synthesized
-----------

First synthesis, lane RTL of commit 9a4276c:

.. list-table::
   :header-rows: 1

   * - ``ANGLE_BITS``
     - lane cells, synthesized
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

Seven is the width nearest the first estimate, so the design was set to 7 in commit
253e0e2. The same script on that commit's RTL gives:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells, synthesized
     - registers
     - area (um2)
   * - lane (2 SRAMs included)
     - 17,387
     - 1,926
     - 2,804
   * - top's own, lanes as black boxes (8 lane boxes and 16 SRAMs included)
     - 29,786
     - 5,360
     - 7,775
   * - whole design in one flat run, lanes as RTL (32 SRAMs included)
     - 173,849
     - 20,752
     - 30,806

The flat run is not the sum of the levels. Synthesized level by level, the design is
8 x 17,387 + 29,786 = 168,882 cells, a figure that also counts the eight lane boxes
(168,874 without them). The flat run gives 4,967 cells more, and the difference was not
analysed. The plan's sizes are counted level by level, as the levels are built.

The sign-off records 17,385 synthesized cells for the lane (cpe_lane-route-4) and
29,762 for the top (cpe_top-route-8), which equal the counts above less the 2 and 24
macros.

Placed
------

From the signed-off runs, both on the RTL of 253e0e2. The run table's cell column is
higher than these records by the 2 and 24 macros (19,316 and 51,214), so neither count
below includes the SRAMs or the lane boxes.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - cells, synthesized
     - cells, placed
     - growth
   * - lane
     - cpe_lane-route-4
     - 17,385
     - 19,314
     - 11.1%
   * - top's own
     - cpe_top-route-8
     - 29,762
     - 51,190
     - 72.0%
   * - whole design, 8 lanes and the top
     - (sum)
     - 168,842
     - 205,702
     - 21.8%

Besides what the lane adds, the top's placed count holds the port buffers, the spine
and the trees below its taps, and the hold and repair buffers on the nets to and
between the lanes. Its growth was not broken down by kind of cell.

Against the plan
----------------

The plan gives both counts for each level, rounded from these runs. Synthesized
counts below include the macros and placed counts leave them out, a difference of 2
cells in a lane and 24 at the top that the rounding absorbs.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - planned
     - placed
     - planned
     - first estimate, placed
   * - lane
     - 17,387
     - about 17,400
     - 19,314
     - about 19,300
     - 26,000 (74%)
   * - top's own
     - 29,786
     - about 29,800
     - 51,190
     - about 51,000
     - 16,000 (320%)
   * - whole design, level by level
     - 168,882
     - about 169,000
     - 205,702
     - about 206,000
     - 224,000 (92%)

The specification's locked limit on ``cells`` is twice each level's planned
synthesized count: 34,800 for the lane and 59,600 for the top.

Placed, the lane is about a quarter below the first estimate even at the widest angle.
Its largest parts are the estimator's 48 small multipliers and the derotators' 32, and
none of them depends much on the angle width. The top's own logic is about three times
its first estimate: of its synthesized cells the eight correctors are about 13,000
(515 registers each, mostly the pipeline of the soft word through the lookback buffer)
and the tracker about 11,800 (eight group multipliers in the one-quarter-cycle update).
Neither level was padded or cut to reach a figure. The lane's synthesized count grew
from 15,777 to 17,387 between the two synthesis runs, because the derotator's multiply
was spread over two cycles for timing.
