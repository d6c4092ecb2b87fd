cpe_lane routing 1: first routed lane and its sign-off
======================================================

Netlist and placement as in cpe_lane-cts-1 (RTL of 88b9956, 15,328 cells,
placement seed 1), with the tree of that run. The route stage runs the global
router on M2 to M6, stops if a gcell edge overflows or setup on the global
routes misses by more than 30 ps, repairs setup and hold on the global routes
with SS and FF loaded, routes in detail on M2 to M6, fills the rows with
FILLER and FILLERxp5 cells and connects their supplies. The GDS is streamed
from the DEF by flow/gds.py, and the views are written from the routed
database. Everything ran with ``make cpe_lane-gds lane-views`` on 8 threads
(72 s for floorplan to views).

Stages
------

Slacks in ps, with the SDC's derates and uncertainty. Placement and tree
figures are on placement estimates, global route on the global routes, route
on extracted wires. Arrival is the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS
     - setup WNS FF
     - hold WNS SS
     - hold WNS FF
     - TNS setup / hold
     - arrival clk_root SS / FF
     - arrival clk_half SS / FF
     - cells
     - area (um2)
   * - place (ideal clocks, SS only)
     - 15.7
     -
     - 4.8
     -
     - 0 / 0
     -
     -
     - 16,550
     - 2,835.9
   * - tree, before repair
     - 1.5
     - 138.0
     - -74.2
     - -44.3
     - 0 / -5,963.1 (SS)
     - 183.0 / 103.0
     - 120.5 / 71.5
     - 16,640
     - 2,854.0
   * - tree, repaired
     - 16.7
     - 139.5
     - 23.5
     - 9.7
     - 0 / 0
     - 182.9 / 103.0
     - 120.4 / 71.5
     - 17,133
     - 2,898.0
   * - global route
     - 17.7
     - 143.8
     - 25.1
     - 6.3
     - 0 / 0
     - 179.9 / 99.6
     - 117.0 / 67.6
     - 17,133
     - 2,898.0
   * - global route, repaired
     - 17.7
     - 143.8
     - 26.7
     - 10.1
     - 0 / 0
     - 179.9 / 99.6
     - 117.0 / 67.6
     - 17,182
     - 2,902.2
   * - route, extracted
     - 21.7
     - 150.2
     - 23.9
     - 10.3
     - 0 / 0
     - 166.9 / 92.5
     - 108.1 / 61.9
     - 17,182
     - 2,902.2

Global route left no overflowing gcell edge (the first routes had 121 tracks
over on 106 edges, all cleared). The tightest spot was (36.5, 6.8) to
(38.8, 9.1) um, over the south SRAM, at 104% of what detailed routing can
fill. Usage by layer::

    M2   13.16%   M3   18.21%   M4   20.40%   M5    9.68%   M6   16.25%

Repair on the global routes added 49 hold buffers and no setup change. The
detailed router went from 1,416 violations to 0 in six iterations, and the checks
after fill found no placement fault, no wiring fault and no antenna violation.
No signal or clock wire lies above M6 in the DEF. The picture
cpe_lane-route-1.png shows the routes on M3 to M6.

The stage's own stops were each seen to fail once on a bad input, in scratch
copies of the flow. With the setup floor raised to 100 ps the stage ended
after global routing (``global route leaves 0 overflowing gcell edges and
17.7 ps of setup slack (floor 100 ps)``). With every layer's global routing
capacity cut by 90% it ended there too (``global route leaves 20000
overflowing gcell edges and 13.0 ps of setup slack``). Streaming
the GDS without the SLVT cell layouts exited with 1 and named the cells that
had no layout.

Sign-off
--------

``signoff run signoff/cpe_lane.toml --out build/signoff/cpe_lane -j 8``, run
twice on the same layout, the second time with ``--record`` (runs/signoff.csv).
Both ended ``SIGNOFF FAIL``: 24 checks passed, crossings, mutants and ir failed.
Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 63 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 698 of 6097 compare points rest on 20000 random cycles
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1245 crossings with no [[crossing]] entry: cfg_lane_enable (clk_root)
            to u_phase_extract.valid_step[2] (clk_half), ...
            note: if clk_half and clk_root keep a fixed phase, say so: related_clocks = [["clk_half", "clk_root"]]
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0789 % (at most 1), 7.55 mV at u_delay_line.u_sram_y.u_macro (40.468, 13.92)
            fail drop/VSS: 1.0366 % (at most 1), 7.26 mV at u_delay_line.u_sram_x.u_macro (40.468, 46.368)

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func SS / TT / FF (ps)
     - 23.4 / 116.8 / 148.9
   * - hold slack, func SS / TT / FF (ps)
     - 23.6 / 14.6 / 10.2
   * - setup slack, shift SS (ps)
     - 2,455.6
   * - clk_root mean arrival SS / TT / FF (ps)
     - 165.9 / 118.5 / 92.3
   * - clk_half mean arrival SS / TT / FF (ps)
     - 108.2 / 78.4 / 62.1
   * - largest clock skew, port register skew (ps)
     - 12.0, 5.3
   * - clock slew at TT (ps)
     - 28.4
   * - router violations, DRC violations
     - 0, 0
   * - placed cells, cell area (um2), utilization
     - 17,180, 2,434.1, 59.8%
   * - wire length (um), vias
     - 68,028, 149,563
   * - power (mW), of it the SRAMs
     - 24.4, 13.9

A third run on the same layout followed the configuration's change that
declares ``clk_root`` and ``clk_half`` related and gives the lane's bench all
twelve runs. Crossings then passed, and mutants caught enough; the mutant
check failed only on its pending row, which nothing fell under and which has
since been removed. IR drop stood as before, listed as open::

    PASS  crossings    2 of 2 items passed
    OPEN  ir           0 of 2 items passed
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row cpe_lane:mutants:all: remove the row
    SIGNOFF FAIL cpe_lane (not signed off): 25 passed; failed: mutants; open: ir

What failed or went unchecked
-----------------------------

* crossings, in the first two runs: the lane's configuration did not
  declare ``clk_root`` and ``clk_half`` related, while the top's did. A
  scratch copy of the configuration with
  ``related_clocks = [["clk_root", "clk_half"]]`` passed crossings (2 of 2,
  run with ``--only crossings``), as did the third run.
* ir: the drop is at the SRAMs' own supply node, 7.55 mV, while the worst
  standard cell sees 3.3 mV (0.47%). The SRAMs draw 13.9 mW between them
  (their Liberty's internal power and the configured 1.2 mW each), and reach
  the grid through M4 rails that the core's M5 straps cross only once or twice
  at the 5.4 um pitch. The power grid was not changed here.
* mutants, in the first two runs: five mutants survived the lane's single
  bench run, in cpe_arctan, the lane clear, the estimator and the slicer.
* Hold at FF keeps 10.2 ps, the margin asked of repair. Flat timing in the
  top, which the closing notes put 4 to 6 ps worse, was not run.
* The SDC's shift mode was timed only by sign-off. The flow repairs in the
  functional mode, where the clock gates' test enable is held low.
