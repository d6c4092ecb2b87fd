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
between the lanes. The next section breaks it down by kind.

Placed cells by kind
--------------------

``scripts/cell_kinds.py`` sorts every component of a level's DEF into a kind. A cell
that keeps its name from the synthesized netlist is logic, and that includes the scan
flops, since the scan stage swaps each flop for its scan twin under the same name. The
cells that layout adds are known by the names that the flow's stages and the repair give
them, checked against their masters, and taps, fillers and macros by the class of their
master in the LEF. Of the kinds that layout adds:

* rebuilt logic is the cells of the cones that the setup repair rebuilt or cloned, in
  place of synthesized cells
* tie cells are the copies of a tie cell that the placement's repair makes, one for each
  tied pin
* port buffers, design-rule repair (long wires, slew, load and fanout), rebuffering and
  hold repair are the repair's buffers, by the names it gives them
* the clock tree holds the tree builder's buffers and the SRAMs' clock buffers, and the
  clock spine the top's spine buffers, while the spine's copies of clock gates count as
  clock gates
* scan stitch buffers are the scan enable tree and the chain outputs
* ECO is the ECO stage's buffers, in this run the four spine trims

Every component is counted, so the total equals the DEF's own count. A cell that no rule
fits is listed as unclassified and fails the run, and so do a master that no LEF gives
and a COMPONENTS section that ends early or holds fewer components than it declares.
The tables below come from the databases of release run 2 (commit 108e986), one column
for each stage from scan insertion on. The final layout is a byte-for-byte copy of the ECO
stage's, and the last column gives its area by kind. Without macros and physical-only
cells, the counts are those of the release record, 50,379 at the top and 19,077 in the
lane, which are below the placed counts of cpe_top-route-8 and cpe_lane-route-4 above.

Top's own cells:

.. list-table::
   :header-rows: 1

   * - kind
     - synthesized
     - scan
     - place
     - cts
     - route
     - final
     - final area (um2)
   * - logic
     - 29,752
     - 29,750
     - 28,527
     - 27,445
     - 27,438
     - 27,438
     - 4,282.0
   * - clock gates
     - 10
     - 10
     - 10
     - 14
     - 14
     - 14
     - 4.5
   * - rebuilt logic
     - 0
     - 0
     - 2,657
     - 4,523
     - 4,570
     - 4,570
     - 506.7
   * - tie cells
     - 0
     - 0
     - 1,023
     - 1,023
     - 1,023
     - 1,023
     - 44.7
   * - port buffers
     - 0
     - 0
     - 2,437
     - 2,436
     - 2,436
     - 2,436
     - 214.4
   * - design-rule repair
     - 0
     - 0
     - 1,025
     - 972
     - 1,104
     - 1,104
     - 102.8
   * - rebuffering
     - 0
     - 0
     - 10,620
     - 8,383
     - 9,402
     - 9,402
     - 804.9
   * - hold repair
     - 0
     - 0
     - 0
     - 1,002
     - 3,589
     - 3,589
     - 294.6
   * - clock tree
     - 0
     - 0
     - 0
     - 376
     - 376
     - 376
     - 70.2
   * - clock spine
     - 0
     - 0
     - 0
     - 192
     - 192
     - 192
     - 34.2
   * - scan stitch buffers
     - 0
     - 243
     - 236
     - 230
     - 230
     - 230
     - 24.9
   * - scan lockup latches
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0.2
   * - ECO
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
     - 0.3
   * - macros
     - 24
     - 24
     - 24
     - 24
     - 24
     - 24
     - 49,729.4
   * - taps and end caps
     - 0
     - 12,553
     - 12,553
     - 12,553
     - 12,553
     - 12,553
     - 366.0
   * - fillers and decaps
     - 0
     - 0
     - 0
     - 0
     - 649,285
     - 649,273
     - 18,714.4
   * - unclassified
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0
   * - all components
     - 29,786
     - 42,581
     - 59,113
     - 59,174
     - 712,237
     - 712,229
     - 75,194.4
   * - less macros and physical-only
     - 29,762
     - 30,004
     - 46,536
     - 46,597
     - 50,375
     - 50,379
     - 6,384.5

Lane:

.. list-table::
   :header-rows: 1

   * - kind
     - synthesized
     - scan
     - place
     - cts
     - route
     - final
     - final area (um2)
   * - logic
     - 17,089
     - 17,084
     - 16,564
     - 16,501
     - 16,501
     - 16,501
     - 2,423.4
   * - clock gates
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0.6
   * - rebuilt logic
     - 0
     - 0
     - 602
     - 613
     - 613
     - 613
     - 70.3
   * - tie cells
     - 0
     - 0
     - 131
     - 131
     - 131
     - 131
     - 5.7
   * - port buffers
     - 0
     - 0
     - 340
     - 340
     - 340
     - 340
     - 25.5
   * - design-rule repair
     - 0
     - 0
     - 8
     - 8
     - 8
     - 8
     - 0.7
   * - rebuffering
     - 0
     - 0
     - 558
     - 505
     - 525
     - 525
     - 35.9
   * - hold repair
     - 0
     - 0
     - 0
     - 529
     - 748
     - 748
     - 65.8
   * - clock tree
     - 0
     - 0
     - 0
     - 119
     - 119
     - 119
     - 21.8
   * - scan stitch buffers
     - 0
     - 89
     - 85
     - 85
     - 85
     - 85
     - 8.7
   * - scan lockup latches
     - 0
     - 5
     - 5
     - 5
     - 5
     - 5
     - 1.1
   * - macros
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 468.2
   * - taps and end caps
     - 0
     - 1,122
     - 1,122
     - 1,122
     - 1,122
     - 1,122
     - 32.7
   * - fillers and decaps
     - 0
     - 0
     - 0
     - 0
     - 81,889
     - 81,889
     - 2,304.6
   * - unclassified
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0
   * - all components
     - 17,093
     - 18,304
     - 19,419
     - 19,962
     - 102,090
     - 102,090
     - 5,465.0
   * - less macros and physical-only
     - 17,091
     - 17,180
     - 18,295
     - 18,838
     - 19,077
     - 19,077
     - 2,659.6

Added cells by kind, as a share of each level's synthesized count less macros:

.. list-table::
   :header-rows: 1

   * - kind
     - top's own
     - lane
   * - rebuffering
     - 31.6%
     - 3.1%
   * - hold repair
     - 12.1%
     - 4.4%
   * - port buffers
     - 8.2%
     - 2.0%
   * - rebuilt logic, less the synthesized cells that it replaced
     - 7.6%
     - 0.1%
   * - design-rule repair
     - 3.7%
     - 0.05%
   * - tie cells
     - 3.4%
     - 0.8%
   * - clock tree, spine, the spine's gate copies and ECO
     - 1.9%
     - 0.7%
   * - scan stitch buffers and lockup latches
     - 0.8%
     - 0.5%
   * - all
     - 69.3%
     - 11.6%

At the top, 16,532 of the 20,617 added cells come with placement, and 10,620 of them
are rebuffering, though the placement's setup repair reports only 913 buffers inserted
(and 2,369 removed). New cells carry a number that rises in the order in which they are
made: the port buffers run from ``input13559`` to ``output15995``, the placement's
design-rule buffers from 17019 and its rebuilt logic from 18823. 9,878 of the rebuffer
cells have numbers below the first port buffer's, so they were made before the ports were
buffered, in the timing-driven global placement. Its log gives 984 um2 added in those
passes, 23.4% of the movable cells' area, against 1.9% in the lane, where 498 of the 558
rebuffer cells came before the port buffers in the same way. The clock tree stage's repair
took out about a fifth of them, and the routing stage added 1,019 again. Rebuffering,
rebuilt logic and design-rule repair account for 43 of the top's 69 points of growth,
against about 3 in the lane. The placement's design-rule repair found 983 wires over the
60 um limit at the top and 24 in the lane, which points at the top's long nets across the
logic column and out to the lanes, the SRAMs and the ports. This was not analysed further,
and whether a placement that keeps fewer of these buffers would end with fewer cells was
not tried.

Hold repair adds 1,002 buffers at the clock tree stage and 2,587 in the routing stage,
nearly all of them in the repair on global routes, to the 10 ps margin. A one-off count
from the final DEF's nets, which the script does not make, finds them mostly in chains
ahead of 755 output ports (693 of them ``fec_symbols`` bits), 807 register data pins and
330 scan inputs. Port buffers are one for each buffered port bit, and the top has 2,497
port bits against the lane's 344. The 1,023 tie cells hold the write masks of the 16
lookback SRAMs high, 64 pins each, which synthesis tied to one cell. The lane's 131 tie
the masks and the read and write enables of its two SRAMs. The clock tree, the spine with
its gate copies and trims, and scan add 807 cells at the top, 1.6% of its placed count.

Release 1.1's final layouts, from release run 4 (commit 953dfca), counted the same way
(``scripts/cell_kinds.py`` on each level's synthesized netlist and final DEF), as a share
of the synthesized count less macros (29,950 at the top, 18,500 in the lane):

.. list-table::
   :header-rows: 1

   * - kind
     - top's own, cells
     - top's own, share
     - lane, cells
     - lane, share
   * - rebuffering
     - 8,101
     - 27.0%
     - 556
     - 3.0%
   * - hold repair
     - 5,606
     - 18.7%
     - 1,242
     - 6.7%
   * - port buffers
     - 2,432
     - 8.1%
     - 192
     - 1.0%
   * - rebuilt logic, less the synthesized cells that it replaced
     - 1,072
     - 3.6%
     - -45
     - -0.2%
   * - design-rule repair
     - 1,418
     - 4.7%
     - 1
     - 0.01%
   * - tie cells
     - 1,023
     - 3.4%
     - 131
     - 0.7%
   * - clock tree, spine, the spine's gate copies and ECO
     - 553
     - 1.8%
     - 118
     - 0.6%
   * - scan stitch buffers and lockup latches
     - 239
     - 0.8%
     - 90
     - 0.5%
   * - all
     - 20,444
     - 68.3%
     - 2,285
     - 12.4%

Against release run 2 the lane's hold repair grew from 4.4% to 6.7%: its hold buffers are
SLVT now, which give less delay each at FF (design plan, The west window). The lane has
192 port buffers where release run 2 had 340: the port buffering leaves out the 148
``rx_`` inputs, since each feeds a flop that ``dont_touch`` keeps (its log warns once for
each), so their chains of SLVT hold buffers start at the port. At the top, hold repair grew from 12.1% to 18.7%, at the 1.2 GHz
grade's constraints, and rebuffering fell from 31.6% to 27.0%; the kinds were not broken
down by net or stage for this run.

The script reads the DEF as a stream and stops at the end of its COMPONENTS section.
Cell areas come from each master's SIZE in the LEFs of ``$FLOW_HOME/platforms/asap7/lef``
(or ``--lef-dir``), with the lane's abstract added at the top:

.. code-block:: text

   python3 scripts/cell_kinds.py --netlist build/cpe_top/synth/cpe_top.v \
     --lef build/cpe_lane/abstract/cpe_lane.lef \
     build/cpe_top/scan.def build/cpe_top/place.def build/cpe_top/cts.def \
     build/cpe_top/route.def build/cpe_top/final/cpe_top.def --rst
   python3 scripts/cell_kinds.py --netlist build/cpe_lane/synth/cpe_lane.v \
     build/cpe_lane/scan.def build/cpe_lane/place.def build/cpe_lane/cts.def \
     build/cpe_lane/route.def build/cpe_lane/final/cpe_lane.def --rst

Without ``--rst`` it prints a count table and an area table for all columns. Without a
netlist, the synthesized cells cannot be told from unknown ones and count as
unclassified. ``--max-unclassified`` sets how many unclassified cells a layout may have
(none by default), and each layout ends in a ``CHECK cell_kinds`` line. The kinds rest
on the instance names that the layout tool and the flow's scripts give, so a new stage
or a renamed cell shows up as unclassified until a rule is added.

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

Release 1.2
-----------

Release 1.2's layouts of the routed top cpe_top-route-26 and lane cpe_lane-route-18
(commit b8d9703), against release run 4's, counted the same way. The spares are a kind
of their own: 864 cells at the top and 320 in the lane, each 1.5% of the level's placed
cells.

.. list-table::
   :header-rows: 1

   * - kind
     - top, release 1.1
     - top, release 1.2
     - lane, release 1.1
     - lane, release 1.2
   * - logic under synthesized names
     - 28,906
     - 25,459
     - 18,042
     - 18,275
   * - rebuilt logic
     - 2,106
     - 11,258
     - 411
     - 88
   * - rebuffering
     - 8,101
     - 8,665
     - 556
     - 632
   * - hold repair
     - 5,606
     - 6,092
     - 1,242
     - 1,264
   * - port buffers
     - 2,432
     - 2,379
     - 192
     - 192
   * - design-rule repair
     - 1,418
     - 1,146
     - 1
     - 6
   * - clock gates
     - 13
     - 21
     - 2
     - 2
   * - clock tree and spine
     - 550
     - 633
     - 118
     - 120
   * - spares
     - 0
     - 864
     - 0
     - 320

The top's rebuilt logic grew by 9,152 cells. Right after the tree the enable net of the
eight new ``clk_half`` tap gates spans the spine unbuffered and misses setup at SS by
666 ps (3,349 ps in all), where release 1.1's worst was 110 ps, and the repair that
follows rebuilds logic far beyond that net. This was read from the tree-stage reports and
not traced further; buffering that net before the repair is the next change to try.

Hold buffers by endpoint
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_groups.py`` follows each hold buffer down its chain of buffers to the first
other pin and counts it there:

.. list-table::
   :header-rows: 1

   * - endpoint
     - top, release 1.1
     - top, release 1.2
     - lane, release 1.1
     - lane, release 1.2
   * - ``fec_`` outputs
     - 1,672
     - 2,139
     - 
     - 
   * - other outputs (``dec_bits``)
     - 38
     - 183
     - 0
     - 0
   * - lane inputs
     - 387
     - 420
     - 
     - 
   * - scan inputs
     - 894
     - 683
     - 150
     - 212
   * - register data pins
     - 2,396
     - 2,435
     - 1,002
     - 880
   * - SRAM inputs
     - 88
     - 172
     - 37
     - 95
   * - other pins
     - 131
     - 60
     - 53
     - 77
   * - all
     - 5,606
     - 6,092
     - 1,242
     - 1,264

The causes, read on the routed top of the same build with the router's extraction:

* ``fec_`` outputs. The output delays count from the register nearest the mean clock
  arrival, a corrector register (``u_slip_correct[1].held_symbols[37]`` on
  cpe_top-route-24). The timer credits a reference pin only the clock path it shares with
  the launching register, which between two lanes' correctors ends near the spine's head.
  On cpe_top-route-24 at FF that reference's clock came 17 ps after that of lane 7's
  ``fec_`` registers, and the 5% derates on about 270 ps of unshared tree added about
  27 ps, so ``fec_symbols[900]`` took three hold buffers; the lanes nearest the
  reference take none. The top's 10 ps hold band is applied to these ports as to every
  endpoint, although the views and flat timing do not differ on them. Part of the cause
  is a clock (the correctors' arrivals differ by up to 17 ps at FF) and most of it the
  reference's unshared path. Neither was changed in this release.
* Register data pins, 1,991 of them the correctors' ``in_symbols`` registers behind the
  lanes' ``soft_symbols`` outputs, 1 to 4 buffers a bit in every lane. At FF the
  correctors' SLVT trees below the taps are later than the lanes' RVT trees by design, so
  that the inputs into the lanes hold (design plan, Clocks); the groups are balanced at
  SS. That is a clock cause, but moving the correctors earlier at FF moves their
  ``fec_`` outputs and their paths from the tracker with them, and it was not tried in
  this release.
* The top's scan inputs fell by 211 and its other pins by 71; these were not traced.
* SRAM inputs doubled in both levels: the lane's SRAMs are now clocked 50 ps ahead of
  their registers where the tree gave about 90 ps, so their 50 ps input hold is paid
  by data path, 58 more buffers in the lane (95 in all).
* The lane's scan inputs rose by 62 with the repair in shift mode, and its register
  data pins fell by 122.
