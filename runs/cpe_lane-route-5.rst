cpe_lane routing 5 and 6: closed to the pin-arrival budget
===========================================================

Netlist: the lane of 253e0e2 (RTL unchanged). Each run went through
``make cpe_lane-gds lane-views`` with ``PNR_THREADS=8`` (under a minute from the
floorplan), and run 6 through the sign-off command.

What changed
------------

Flat timing of cpe_top-route-8 missed hold by 27.8 ps at FF on scan links from
``clk_half`` to ``clk_root`` inside lane 3, and the lane had closed against no skew at
all between its two clock pins (DR-13, DR-14, DR-16, DR-17). Against cpe_lane-route-4:

* The scan chains are ordered by clock, with a lockup latch at each change and at each
  chain's end: one change in four chains, five latches (the scan stage's log says
  ``scan: 5 lockup latches``; the floorplan check counts 5 changes and chain ends
  against 5 latches).
* The lane's constraints carry the pin-arrival budget X as inter-clock uncertainty,
  written as sums (design plan, Clocks).
* ``clk_half`` waits at its pin behind two delay buffers until its registers' mean
  arrival matches ``clk_root``'s. Without them the half tree reached its registers
  about 70 ps before the root tree (156 ps against 226 ps at SS), and the first try
  with X in place stopped at -31.9 ps on global routes, on the enable of the lane's
  half clock gate from ``cfg_lane_enable``.
* The DC clock gates are not used: they need 50 ps of enable setup at SS against 31 ps
  for ``ICGx5``.
* The chain-end latches open on the falling edge, so ``scan_out`` has a functional
  output budget of 10% of the root period in place of 40%. At 40% the latches' paths
  to ``scan_out`` failed by 31 to 63 ps and the repair gave up on every other path.

.. list-table::
   :header-rows: 1

   * - run
     - X (SS / FF)
     - router: setup SS / hold FF (ps)
     - sign-off
   * - cpe_lane-route-4
     - none
     - +23.7 / +12.3 (sign-off)
     - SIGNOFF PASS, 28 checks
   * - cpe_lane-route-5
     - 50 / 38
     - +10.0 / +10.4
     - SIGNOFF PASS, 29 checks: setup +13.3 ps, hold +10.1 ps
   * - cpe_lane-route-6
     - 55 / 40
     - +4.9 / +12.2 after the ECO stage
     - see runs/signoff.csv

The uncertainty the timer applies
---------------------------------

One path of each direction, timed with the constraints as the sign-off reads them
(the routed lane's netlist and extracted wires, one corner at a time), cpe_lane-route-6:

.. code-block:: text

   SS func, setup, clk_root to clk_half   -108.3   inter-clock uncertainty  (53.3 + 55)
   SS func, setup, clk_half to clk_root    -81.7   inter-clock uncertainty  (26.7 + 55)
   SS func, hold, either direction          63.0   inter-clock uncertainty  (8 + 55)
   FF func, setup, clk_root to clk_half    -93.3   inter-clock uncertainty  (53.3 + 40)
   FF func, setup, clk_half to clk_root    -66.7   inter-clock uncertainty  (26.7 + 40)
   FF func, hold, either direction          48.0   inter-clock uncertainty  (8 + 40)
   SS shift, setup, either direction      -205.0   inter-clock uncertainty  (150 + 55)
   FF shift, setup, either direction      -190.0   inter-clock uncertainty  (150 + 40)

The closest of them is the functional setup path from ``cfg_lane_enable`` into the
half-rate phase registers, at +5.1 ps at SS:

.. code-block:: text

   Startpoint: cfg_lane_enable (input port clocked by clk_root)
   Endpoint: u_phase_extract.est_phase[11]$_SDFFE_PP0P_ (clocked by clk_half)
    444.4 1545.8 v input external delay
   ...
   1777.8 1777.8   clock clk_half (rise edge)
     29.9 1808.7 ^ balance_clk_half_01652/Y (BUFx4_ASAP7_75t_R)
     32.6 1841.4 ^ balance_clk_half_11653/Y (BUFx4_ASAP7_75t_R)
   ...
   -108.3 1851.6   inter-clock uncertainty
           5.1   slack (MET)

Two hold buffers stand on that input, because the same port into the same registers
must also meet 63 ps of hold uncertainty at SS from a minimum input delay of zero.

Not checked here
----------------

The lane's own flat check (``make check-clocks-cpe_lane``) was not rerun on runs 5
and 6; the sign-off's timing covers the lane alone, and the top's flat timing covers
it in place.
