cpe_top placement 1: regions for the shared units
=================================================

Netlist: the top as synthesized at the time of the run, with the lane as a
black box (29,132 cells, 5,118 registers). The eight lanes are hardened macros
made from the placed lane of cpe_lane-place-1: its LEF, and a Liberty view at
SS written from the lane's SDC without ``set_driving_cell``. The die is
124.416 um by 579.072 um, with lanes 70.656 um apart in y (10.176 um
channels). Timing is at SS with ideal clocks, after scan replacement.

Cause
-----

Left free, the placer put the slip detector's registers near the north end of
the logic column. Every lane's corrector sends its pilot symbols there, and the
root-to-quarter paths from the southern lanes crossed most of the die:
``clk_quarter`` missed by 74.3 ps with -2,174 ps of total negative slack.

Fix
---

The registers of ``u_tracker`` and ``u_slip_detect`` are held to a region
120 um high at the middle of the logic column, and those of ``u_clocks`` to the
north strip. A region for ``u_regfile`` in the north strip was tried too and
dropped: its active configuration feeds every lane's phase retiming
(``u_regfile.active_map`` to ``grp_phase``), and ``clk_root`` fell to -43.6 ps.
A middle region of 240 um spread the detector again. We compared three draws
of the two best settings, since one draw moves slack by some 30 ps here.

.. list-table::
   :header-rows: 1

   * - regions
     - seed
     - WNS clk_root (ps)
     - WNS clk_quarter (ps)
     - TNS (ps)
     - cells
   * - none
     - 1
     - 45.4
     - -74.3
     - -2,173.7
     - 42,615
   * - middle 120 um
     - 1, 2, 3
     - 76.2, 66.0, 61.2
     - -67.3, -67.0, -38.0
     - -995.4, -1,105.3, -733.7
     - 44,003, 43,831, 44,131
   * - middle 240 um
     - 1
     - 32.0
     - -103.3
     - -4,808.2
     - 47,166
   * - middle, north with u_regfile and u_clocks
     - 1
     - -43.6
     - -34.8
     - -597.9
     - 44,398
   * - middle, north with u_clocks (kept)
     - 1, 2, 3
     - 65.4, 76.2, 69.2
     - -39.7, -38.2, -41.7
     - -707.0, -506.2, -1,199.9
     - 43,943, 44,149, 43,783

What still fails
----------------

``clk_root`` meets (65.4 ps) and so do ``clk_half`` and ``clk_fabric``. Twenty
``clk_quarter`` endpoints miss, all from a corrector's ``pilot_symbols`` (root)
to ``u_slip_detect.slip_count`` or ``u_slip_detect.snapshot_count`` (quarter).
This is a long path in the RTL, not a placement fault: the quadrant error, its
comparison with the last pilot, the 16-bit count increment and the snapshot
lane select take about 800 ps of logic in one root period, and the quarter
clock's setup uncertainty (3% of 3,556 ps) leaves 757 ps for it::

    u_slip_correct[6].u_slip_correct.pilot_symbols[16]$_DFFE_PP_/CLK  2666.7
    _48486_/CON (FAx1_ASAP7_75t_SL) .. _48493_/CON, six full adders     3017.2
    _48980_/Y (OR2x6_ASAP7_75t_SL)                                     3377.6
    u_slip_detect.snapshot_count[0]$_SDFFE_PP0P_/D                     3465.4
    clock uncertainty                                                  -106.7
    slack (VIOLATED)                                                    -39.7

Only about 100 ps of it is wire buffering. It goes back to the RTL as a request
to register the per-lane quadrant error (or the confirmed flag) at a root edge
beside each corrector, which the pilot latency allows, since a decision is
needed only by cycle t_p+49.

Not checked here: clock tree, routing, hold after the tree, the shift mode, and
the top timed flat with the lanes' own paths (the lanes' Liberty view hides
them). The lane view comes from a placed lane with ideal clocks, so its clock
pins carry no insertion delay yet. The picture cpe_top-place-1.png is the
north-east corner of the kept layout (60 um by 110 um: north strip, the upper
half of lane 0, the spine, the logic column and the first SRAM pair), where
cells are still large enough to be drawn.
