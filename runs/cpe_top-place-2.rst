cpe_top placement 2: both levels on the committed lane RTL
==========================================================

Netlists: the lane synthesized from the lane RTL as committed (14,257 cells,
1,641 registers), and the top synthesized from the RTL of the working tree at
the time of the run, with the lane as a black box (28,938 cells, 5,119
registers). The flow and the regions are those kept in cpe_top-place-1. The
lane views were written again from this run's placed lane, one session for
each of SS and FF. Dies: lane 76.032 um by 60.480 um, top 124.416 um by
579.072 um, with the lookback column at x = 107.136 um. Timing is at SS with ideal clocks, after scan replacement.

Result
------

Both levels are within the placement target in all three draws. The lane
meets on both clocks. The top meets on ``clk_root``, ``clk_half`` and
``clk_fabric``, and misses on ``clk_quarter`` by 3.0 to 13.9 ps, well inside
5% of the root period. No floorplan change was needed. The top's worst paths are still the corrector's
``pilot_symbols`` into ``u_slip_detect.slip_count`` and
``u_slip_detect.snapshot_count``. With the same seed their slack moved from
-39.7 ps in cpe_top-place-1 to -3.0 ps, with the RTL's changes in between. The
request to register the quadrant error beside each corrector stands, since a
few picoseconds will not survive the clock tree.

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
     - 39.3
     - 111.0
     -
     - 0.0
     - 4.3
     - 15,389
     - 2,636.1
   * - cpe_lane
     - 2
     - 18.3
     - 131.1
     -
     - 0.0
     - 4.5
     - 15,614
     - 2,659.7
   * - cpe_lane
     - 3
     - 15.3
     - 117.6
     -
     - 0.0
     - 4.5
     - 15,572
     - 2,652.8
   * - cpe_top
     - 1
     - 92.8
     - 11.6
     - -3.0
     - -7.2
     - 20.1
     - 44,358
     - 46,173.4
   * - cpe_top
     - 2
     - 74.2
     - 30.5
     - -13.9
     - -80.6
     - 22.3
     - 44,288
     - 46,203.7
   * - cpe_top
     - 3
     - 92.8
     - 11.0
     - -12.0
     - -51.1
     - 23.7
     - 44,012
     - 46,158.4

The top's worst ``clk_half`` path runs from a ``scan_in`` port at the north
edge down to the first flop of a southern lane's chain (``scan_in[5]`` to lane 5
in the first draw), through a string of repeaters. The lane's timing view
keeps the scan input's setup check, although ``scan_en`` is held at 0 in the
functional SDC, so this shift path is timed in the functional mode at the top.
It meets (11.6 ps).

Both layouts pass scripts/check_floorplan.py (lane 42 checks, top 159), the
placement check, and check_power_grid on VDD and VSS. The early sign-off run
on the placed lane passed its tap rule (placement 2 of 2); its sdc group
failed on port drivers, loads and east-port budgets that the lane's sign-off
configuration does not give yet.

Not checked here: clock tree, routing, hold after the tree, the shift mode,
and flat timing of the top with the lanes' inner paths.
