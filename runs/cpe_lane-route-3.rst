cpe_lane routing 3: straps over the SRAMs and a core sized for growth
=====================================================================

The routed lane of cpe_lane-route-1 missed two items: static IR drop at the
SRAMs and the lane's utilization as placed. Both are mended in the lane's
settings and power grid, and the lane was rebuilt through GDS and views with
``make cpe_lane-gds lane-views PNR_THREADS=6`` from clean checkouts of the
commits named below (80 to 100 s each). ANGLE_BITS went from 6 to 7 during the
work (253e0e2), so the lane that lands was synthesized again and signed off on
the 7-bit netlist (17,385 cells, 1,926 registers).

IR drop
-------

The SRAMs draw 13.9 mW of the lane's 24.4 mW and reach the grid over their own
M4 rails, which the core's M5 straps at 5.4 um cross only once or twice. The
drop was at the SRAMs' own supply node::

    fail drop/VDD: 1.0789 % (at most 1), 7.55 mV at u_delay_line.u_sram_y.u_macro (40.468, 13.92)
    fail drop/VSS: 1.0366 % (at most 1), 7.26 mV at u_delay_line.u_sram_x.u_macro (40.468, 46.368)

The SRAM grid now has M5 straps of its own, 0.12 um wide at a 1.08 um pitch,
joined to the core's M6 straps. They come with a lane setting
(``sram_strap_m5``), so the top's SRAM grid is unchanged: the top's power
stage, run in a scratch folder on a copy of its floorplan with the scripts
before and after, wrote the same DEF (same checksum), and with the straps
forced on its DEF had 1,283 more lines on M5.

Over the SRAMs' outlines the straps of the south SRAM ended on the die edge and
became eight supply pins a net on M5, which the floorplan check failed
(``FAIL layers: supply pins on ['M5'], target M6``). The grid now spans the
SRAMs' supply pins, which end 48 nm inside the edge. The stage then warns eight
times (PDN-0110) that no M5 to M6 via fits where a strap's north end overlaps
an M6 strap by 38 nm. The other 560 vias of that kind stand.

Utilization
-----------

In cpe_lane-route-1 the core was sized at 54%, and the own check read 53.5% at
the floorplan, 58.4% placed and 59.8% routed. From the synthesized netlist the
standard cells grew from 2,125.1 um2 to 2,367.7 um2 placed (11.4%: scan flops
145.6 um2, then port, tie and timing buffers and upsizing 97.0 um2) and to
2,434.1 um2 routed (14.5%). They were 81% of the cells, taps and SRAMs at the
floorplan, so utilization grows by 1 + 0.81 x 0.114 = 1.092 to placement and
by 1.118 to routing. With the mean of the two at 54%, the floorplan should be
sized at 54% / 1.105 = 48.9%.

A first run at 48.9% came out at 48.3% at the floorplan, since the width is
rounded up to whole 1.728 um site steps, which takes 0 to about 1 point off. It
placed at 52.4%, 0.4 points inside the limit. The setting now adds half a step
back (49.4%), so that the rounding is centred too, and no other value was
tried.

.. list-table::
   :header-rows: 1

   * - run
     - ANGLE_BITS
     - setting
     - die (um)
     - floorplan
     - placed
     - routed
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - cells
   * - cpe_lane-route-1
     - 6
     - 54%
     - 81.216 x 60.480
     - 53.5%
     - 58.4%
     - 59.8%
     - 21.7
     - 10.3
     - 17,182
   * - cpe_lane-route-3-u489
     - 6
     - 48.9%
     - 89.856 x 60.480
     - 48.3%
     - 52.4%
     - 54.0%
     - 15.5
     - 12.5
     - 17,235
   * - cpe_lane-route-3-6bit
     - 6
     - 49.4%
     - 88.128 x 60.480
     - 49.3%
     - 53.5%
     - 55.1%
     - 24.6
     - 12.1
     - 17,293
   * - cpe_lane-route-3
     - 7
     - 49.4%
     - 95.040 x 60.480
     - 49.5%
     - 53.5%
     - 54.8%
     - 20.4
     - 10.2
     - 19,191

Utilization is the own floorplan figure check on each stage's DEF, and slack is
the route stage's, on extracted wires. At the lower density placement repair
added less than before (9.8% of the synthesized cell area to placement and
13.0% to routing on the 7-bit lane, against 11.4% and 14.5%). The aspect is now
1.57:1, against at most 2:1. The lane is 13.8 um wider than in
cpe_lane-route-1, and the top takes the new width from the lane's LEF.

Sign-off
--------

``signoff run signoff/cpe_lane.toml --out build/signoff/cpe_lane -j 6`` ran
on the 7-bit lane with the straps over the SRAMs' outlines (7ed1273) and again
on the final lane (d366fd4). The first failed the record, whose figures had
moved with the netlist and the die, and the IR drop rows of the pending list,
under which nothing failed any more (0.365% and 0.347%). The second failed only
the record. A last run on the same lane with ``--record`` renewed
runs/signoff.csv::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 36 pin shapes on M6; VSS over its 36 pin shapes on M6
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 70 windows; --seed draws others
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpe_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The drop is now highest at the SRAMs' own supply nodes, 2.70 mV on VDD at
``u_delay_line.u_sram_y.u_macro`` and 2.43 mV on VSS at
``u_delay_line.u_sram_x.u_macro``.

.. list-table::
   :header-rows: 1

   * - figure
     - cpe_lane-route-1
     - cpe_lane-route-3
   * - static drop VDD / VSS
     - 1.079% / 1.037%
     - 0.386% / 0.347%
   * - utilization (sign-off)
     - 59.8%
     - 54.8%
   * - die (um)
     - 81.216 x 60.480
     - 95.040 x 60.480
   * - setup slack, func SS / TT / FF (ps)
     - 23.4 / 116.8 / 148.9
     - 26.7 / 115.8 / 148.2
   * - hold slack, func SS / TT / FF (ps)
     - 23.6 / 14.6 / 10.2
     - 25.6 / 15.0 / 10.0
   * - placed cells, cell area (um2)
     - 17,180, 2,434.1
     - 19,189, 2,651.2
   * - wire length (um), vias
     - 68,028, 149,563
     - 79,134, 173,752
   * - power (mW), of it the SRAMs
     - 24.4, 13.9
     - 25.0, 13.9

The own checks on the final lane, run with scripts/checks.mk:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan figures, floorplan
     - PASS, 49.5% (49.4% +-1.5)
   * - floorplan figures, placed / routed
     - PASS, 53.5% / 54.8% (54% +-2), aspect 1.57:1
   * - SLVT share, placed / routed
     - PASS, 12.6% / 11.8% (at most 28%)
   * - flat timing
     - PASS, setup 20.7 ps, hold 10.2 ps
   * - domain skew
     - PASS, 40.4 ps on clk_root at SS (at most 100 ps)

The floorplan check of the flow (``make check-floorplan-cpe_lane``) passed 42
of 42 items on the placed lane.

What failed or went unchecked
-----------------------------

* The own floorplan figure check of the floorplan stage asked 54% +-2 and
  read 49.5%, because the floorplan is now sized below 54% on purpose. Since
  5a2cc46 it holds the floorplan to the setting (49.4% +-1.5) and passes.
* The drop of run cpe_lane-route-3-u489 was read with ``--only ir,power``
  (0.449% on VDD at ``sram_clock_buffer_1``, 0.36% at the SRAMs). The 6-bit lane
  at 49.4% had no sign-off: its run was stopped when ANGLE_BITS changed.
* The routed lane was rebuilt once more after 0d3d60f changed the shared clock
  tree and route scripts for the top. A scratch rerun of those two stages on
  this placement gave the same routed DEF, so the lane's layout does not
  depend on that change.
* DRC ran on 36 of the die's 70 windows, as sign-off samples them.
* The lane's LEF keeps supply pins on M1 and M2 beside those on M6, where the
  rails end on the die's west and east edges. The power stage wrote them before
  the straps too, and they were left alone.
