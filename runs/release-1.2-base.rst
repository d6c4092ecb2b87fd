Release 1.2 base: spares, hold in both modes, the SRAM lead and the tap gates
============================================================================

Release 1.2 is release 1.1's design with spare cells in both levels, and with four of
release 1.1's clock and hold findings fixed at their cause (design review DR-27 to DR-31).
The RTL is release 1.0's and the locked testbench and vectors are unchanged. Every build
below ran at the 1.2 GHz layout grade, 8 threads, from the commits named, in the project's
build folder; a second lane build that differs only in ``place_seed`` ran in a folder of
its own. No clean release call of release 1.2 was made in this work: the figures below
are from these builds and from sign-off runs on them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - cpe_lane-route-15
     - spares (17-cell clusters), shift-mode constraints at 30 ps, repair in both modes
     - router +6.7 ps setup SS, +11.6 ps hold FF in both modes; 306 spares
   * - cpe_lane-route-16
     - SRAM lead set at the tree to 50 ps
     - leads 98.9 and 101.4 ps before, 47.3 and 49.5 ps after; router +11.5 / +11.8 ps
   * - cpe_top-route-22
     - spares with one anchor a counter, no tap gates
     - 44 clusters, 792 spares; router +0.6 / +10.0 ps; ``clk_root`` left 15.1 and
       12.9 ps early at lanes 2 and 3 by the trim
   * - cpe_top-route-23
     - tap gates
     - failed at the tree stage: the half trunk, which had no other sinks, was taken
       off and its report then asked for a deleted pin (STA-0104); fixed in the report
   * - cpe_lane-route-17, cpe_top-route-24
     - 16-cell clusters, two anchors a counter, tap gates (e80708b)
     - lane lead 50.1 / 50.8 ps at the tree, 40.1 / 40.2 ps routed (fails 50 +- 5);
       top flat +8.7 ps setup SS, +6.4 ps hold FF; pin arrival 22.5 ps SS, 12.9 ps FF;
       trial of release 1.3's change passes the frozen check
   * - seed 2 (lane), with its top
     - ``place_seed 2`` in the lane, lead target 60 ps at the tree (28315db)
     - leads 64.2 / 70.4 ps before, 60.4 / 59.2 ps at the tree, 52.1 / 48.7 ps routed;
       lane domain skew 61.1 ps, top's 73.5 ps
   * - cpe_lane-route-18, cpe_top-route-25
     - lead target 60 ps with the buffer sized last (28315db)
     - lane leads 59.4 / 59.6 ps at the tree; top spare census fails, one register
       20.1 um from its nearest cluster
   * - cpe_top-route-26
     - top spares aimed at 18.5 um (b8d9703)
     - census passes, farthest register 18.1 um; router +3.7 / +10.8 ps, after the ECO
       stage +10.1 / +10.8 ps

cpe_lane-route-18 and cpe_top-route-26 are release 1.2's layouts at commit b8d9703.

Spares
------

The spare census on the final layouts (``make check-spare_census``):

.. code-block:: text

   CHECK spare_census PASS 320 spares, 1.52%, farthest 14.0 um (limit share 1.25% to 1.75%, reach from settings)
   spare_census: 5361 registers, the farthest (u_slip_correct[1].u_slip_correct.fec_symbols[62]$_SDFF_PP0_) 18.1 um from a cluster, 8 anchor groups with 16 clusters of their own in a region, the farthest 19.4 um away
   CHECK spare_census PASS 864 spares, 1.50%, farthest 18.1 um (limit share 1.25% to 1.75%, reach from settings)

The lane has 20 clusters, none in a region; the top 54, 18 of them (288 cells) in the
middle region's group. On release run 4's layouts, which have none, the census fails
(``no spare cells``, and every anchor group without a cluster). The floorplan check
counts 40 spare flops apart in the lane and 108 at the top, and its 52 and 174 items
pass. The lane places at 55.3% in its wider outline (96.768 by 60.48 um); the top is
145.152 by 579.072 um, 84,053 um2.

The first clusters had 17 cells and a second inverter and an XNOR. With two anchors at
each of the eight counters the top then needed 54 clusters to bring every register
within 20 um, 2.1% of its cells, so the cluster lost its AND4, second inverter and
XNOR and has sixteen cells with the tie.

Hold in both modes
------------------

The lane's shift-mode constraints give ``rst_n`` and ``cfg_lane_enable`` 30 ps of
minimum input delay, and its cts and route stages repair with four scenes: SS and FF in
functional mode and SS and FF in shift mode. The router's report of cpe_lane-route-18:

.. code-block:: text

   route: setup_wns_ss 6.8, hold_wns_ss 29.7, setup_wns_ff 95.0, hold_wns_ff 11.8,
     setup_wns_ss_shift 153.6, hold_wns_ss_shift 29.7, setup_wns_ff_shift 226.3, hold_wns_ff_shift 11.8

The lane's sign-off at 1.2 GHz on this layout reads hold +11.6 ps at FF in both modes,
where release run 4 read +0.3 ps in shift mode. Its first run failed the ``sdc`` check,
whose shift-mode port window still asked a minimum input delay of 0 of these two inputs;
the sign-off configuration now gives them 30 ps in shift mode as in functional mode, and
``--only sdc`` then passed (21 of 21). The lane's setup at SS fell from +15.6 to +9.3 ps
and its flat setup from +12.4 to +7.4 ps: the worst path is ``cfg_lane_enable`` into
``pair_valid_wait``, behind six SLVT hold buffers where release run 4 had five. Whether
the shift-mode scenes asked for the sixth was not traced.

SRAM lead
---------

The lane's lead check on the routed wires (``make check-clocks-cpe_lane-lead``):

.. list-table::
   :header-rows: 1

   * - build
     - before, at the tree
     - at the tree
     - routed, SS
     - routed, FF
   * - cpe_lane-route-17 (target 50)
     - 91.6, 92.6 ps
     - 50.1, 50.8 ps
     - 40.1, 40.2 ps (fail)
     - 23.4, 23.5 ps
   * - cpe_lane-route-18 (target 60)
     - 91.6, 92.6 ps
     - 59.4, 59.6 ps
     - 47.3, 47.3 ps
     - 25.5, 25.6 ps
   * - seed 2 (target 60)
     - 64.2, 70.4 ps
     - 60.4, 59.2 ps
     - 52.1, 48.7 ps
     - 28.8, 26.9 ps

Routing took 10 to 12 ps of the lead in every build. The lane's domain skew is 52.6 ps
(cpe_lane-route-18) and 61.1 ps (seed 2); the top's with the seed-2 lane is 73.5 ps.

Tap gates
---------

Each lane's ``clk_half`` comes from a copy of the divider gate at the lane's ``clk_root``
tap. The pin-arrival check on cpe_top-route-24:

.. code-block:: text

   pin_arrival: ss u_lane[3]: clk_root late against clk_half early -19.3 ps, clk_half late against clk_root early 22.5 ps, common path to spine_clk_root_tap_3/Y
   CHECK pin_arrival PASS cpe_top 12.9 ps at u_lane[5] at ff (budget 40); 22.5 ps at u_lane[3] at ss (budget 55) (limit fast 40 ps, slow 55 ps)

The common path now reaches each lane's tap. The ECO stage's trim finds ``clk_root``
21.8 to 22.7 ps before ``clk_half`` at every lane and, as designed, moves nothing. Right
after the tree the gates' shared enable net spans the spine unbuffered and misses setup
by 666 ps; the repair closes it, but rebuilds 11,258 cells of logic against 2,106 in
release 1.1 (runs/size.rst).

Trial of release 1.3's change
-----------------------------

``make trial`` copies the routed top and makes each lane's slip count saturate at
65,535 with spares only (``flow/trial.tcl``): four NOR4 give the all-ones of the 16 count
outputs, a NAND4 not-all-ones, an inverter and a NAND2 stand in for ``slip_seen``'s QN at
its one functional load. Only connections change. On cpe_top-route-26:

.. code-block:: text

   trial: 56 spare gates used, the farthest 6.9 um from its counter, 208 nets touched

``make signoff-trial`` runs ``signoff run signoff/cpe_top-trial.toml --only frozen``
against the routed top with the base kept (cells and fill in the same places, outline and
pins):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 273 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 342

The router rerouted 342 nets, 134 more than the patch touched. The patch paths, in the
quarter-clock domain, keep +2,003.6 ps of setup at SS and +70.2 ps of hold at FF by the
router's extraction, and the top's worst slack stays +10.1 ps at SS and +10.8 ps at FF.
On cpe_top-route-24 the same trial gave the same verdict with 369 nets rerouted. Holding M1 as well failed on
196 new and moved V1 vias, since in this kit the cells' pins are on M1 and every new
connection to a spare lands there, so the base is held without M1. The trial is not
handed off, and its function was not simulated.

Not done
--------

* No clean ``make signoff`` of release 1.2 from a fresh clone, and so no ``--release``
  run and no hand-off: release 1.2 is not released.
* The top's hold buffers rose from 5,606 to 6,092; their causes are in runs/size.rst and
  none was fixed at the clock.
* The lane's sign-off failed its ``record`` item at 1.2 GHz: cell area 2,871.4 um2
  against the recorded 2,813.3 (2% allowed), from the spares (about 52 um2) and the SRAM
  inputs' hold buffers.
