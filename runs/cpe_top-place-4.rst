cpe_top placement 4: 7-bit angle, and the scan ports in functional mode
=======================================================================

The top was placed again on the RTL of 253e0e2 (``ANGLE_BITS`` 7, slips counted one
quarter edge after the decision) with the lane's views from cpe_lane-route-3, which is
13.8 um wider than before. The placement stage's own report at SS::

    wns_clk_root -66.1
    wns_clk_half 330.9
    wns_clk_quarter 45.8
    wns -66.1
    tns -102.4

The slip count path that failed cpe_top-place-3 now meets (``clk_quarter`` +45.8 ps).
Every failing path was a scan path timed in functional mode::

    Startpoint: scan_in[7] (input port clocked by clk_root)
    Endpoint: u_lane[7] (rising edge-triggered flip-flop clocked by clk_root)
                                 -66.1   slack (VIOLATED)
    Startpoint: u_slip_correct[7].u_slip_correct.fec_symbols[108]$_SDFF_PP0_
    Endpoint: scan_out[7] (output port clocked by clk_root)
                                 -21.5   slack (VIOLATED)

The chains enter and leave at the north edge and reach lanes up to 570 um away, and
the functional SDC gave the scan ports 40% of the root period outside the block, the
same as a data port. In functional mode ``scan_en`` and ``test_mode`` are 0 and the
tester holds the scan ports still, so their outside budget is nominal. The
functional SDC and the sign-off configuration now give them 10% (the specification
sets no budget for them; shift mode keeps its own, 2 ns of 5).

The placed database was timed again with the new SDC, without placing it again
(the layout tool's timer, SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - clock
     - before (ps)
     - after (ps)
   * - ``clk_root``
     - -66.1
     - 69.3
   * - ``clk_half``
     - 330.9
     - 330.9
   * - ``clk_quarter``
     - 45.8
     - 45.8
   * - ``clk_fabric``
     - 1010.1
     - 1010.1
   * - TNS
     - -102.4
     - 0.0
   * - hold
     - 24.2
     - 24.2

47,840 cells, 55,927.8 um2 of cell area, no placement fault. The later clock tree
stage on the old SDC read -144.4 ps of setup at SS; that stage was not run again
with the new SDC here, and the top's routing and sign-off stay open.
