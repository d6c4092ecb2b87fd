cpe_top placement 2: both levels on the committed lane RTL
==========================================================

Netlists: the lane synthesized from the lane RTL as committed (14,257 cells,
1,641 registers), and the top synthesized from the RTL of the working tree at
the time of the run, with the lane as a black box (28,938 cells, 5,119
registers). The regions are those kept in cpe_top-place-1. Two things changed
in the flow since then: the router's estimate now sees only the plan's signal
layers (M2 to M6 in the lane, M2 to M7 at the top, M1 being left to the cells'
own pins), and the lookback column keeps its full halo to the fec strip
(x = 107.136 um). The lane views were written again from this run's placed
lane, one session each for SS and FF. Dies: lane 76.032 um by 60.480 um, top
124.416 um by 579.072 um. Timing is at SS with ideal clocks, after scan
replacement.

Result
------

Both levels are within the placement target in all three draws, and no
floorplan change was needed. The lane meets on both clocks. The top meets on
``clk_root``, ``clk_quarter`` and ``clk_fabric``.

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
     - 13.8
     - 74.7
     -
     - 0.0
     - 4.4
     - 15,475
     - 2,647.8
   * - cpe_lane
     - 2
     - 29.7
     - 133.3
     -
     - 0.0
     - 4.3
     - 15,683
     - 2,676.2
   * - cpe_lane
     - 3
     - 8.8
     - 107.8
     -
     - 0.0
     - 4.2
     - 15,438
     - 2,644.9
   * - cpe_top
     - 1
     - 38.9
     - -13.2
     - 12.7
     - -13.2
     - 19.8
     - 45,691
     - 46,401.0
   * - cpe_top
     - 2
     - 62.1
     - -3.2
     - 9.5
     - -3.2
     - 24.8
     - 44,483
     - 46,231.5
   * - cpe_top
     - 3
     - 49.0
     - -25.0
     - 4.5
     - -25.0
     - 25.5
     - 43,951
     - 46,158.0

The lane's worst root paths run through the derotators' multipliers
(``u_derotator_x.symbols_in[35]`` to ``u_derotator_x.rounded[44]`` in the first
draw).

What still fails
----------------

At the top one ``clk_half`` endpoint misses in each draw, by 3.2 to 25.0 ps: a
root chain's ``scan_in`` port at the north edge to the first flop of its
lane's chain, several lanes to the south::

    scan_in[7] (in)                       input external delay  355.6
    rebuffer11297 .. rebuffer11645, 12 BUFx6f/BUFx12f        1257.0 .. 1661.8
    u_lane[7]/scan_in[0] (cpe_lane)                                  1669.2
    u_lane[7]/clk_half  clock uncertainty -53.3, setup -68.5         1655.9
    slack (VIOLATED)                                                  -13.2

The lane's timing view keeps the setup check of its scan input, although
``scan_en`` is held at 0 in the functional SDC, so at the top this shift path
is timed as a functional one. It goes back to the constraints as a question:
the scan inputs of the functional mode can only reach a scan flop's SI pin,
which ``scan_en`` at 0 does not select. The floorplan keeps the test pins in
the north strip, as the plan has them.

The pilot to slip count paths of cpe_top-place-1 now meet, by 4.5 to 12.7 ps.
The request to register the quadrant error beside each corrector stands, since
that margin will not survive the clock tree.

Both layouts pass scripts/check_floorplan.py (lane 42 checks, top 159), the
placement check, and check_power_grid on VDD and VSS. An early sign-off run on
the lane's first draw passed lock, placement (taps, 15,473 of 15,473 cells on
a row), exceptions and constrained. Its sdc group failed (13 of 21) on port
drivers, loads and east-port budgets that the lane's sign-off configuration
does not give yet. The top was not run through the early sign-off.

Not checked here: clock tree, routing, hold after the tree, the shift mode,
and flat timing of the top with the lanes' inner paths.
