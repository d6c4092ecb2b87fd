cpe_top routing 9 to 11: flat timing closed
============================================

Netlist: the top of 253e0e2 with each lane as a black box, on the lanes of
cpe_lane-route-5 (run 9 and 10) and cpe_lane-route-6 (run 11). Each run went
through ``make cpe_top-gds`` with ``PNR_THREADS=8`` (4 to 15 minutes from the
floorplan). Flat timing is the own clock check, ``make check-clocks-cpe_top-timing``
and ``-pins``: the top's netlist and extracted wires with each lane's netlist and
extracted wires under its instance, SS with 5% derates and FF, both modes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router: setup SS / hold FF (ps)
     - flat: setup SS / hold FF (ps)
     - pin arrival, worst lane: SS / FF (ps)
   * - cpe_top-route-8
     - (the first full pass)
     - +5.0 / +4.8
     - -4.4 / -27.8 (321 ends)
     - 59.6 / 44.0, lane 3
   * - cpe_top-route-9
     - scan chains by clock with lockup latches; clock gates on the taps behind feed
       buffers; the root trunk's head balanced at the lanes' pins
     - +5.0 / +6.2
     - +4.1 / -0.3 (4 ends)
     - 57.5 / 41.2
   * - cpe_top-route-10
     - the root trunk's head delay in BUFx6f (13 ps steps at SS) in place of BUFx4
       (23 ps)
     - 0.0 (a lockup latch borrowing) / +1.0
     - +15.6 on inputs / -8.3 (409 ends)
     - 49.7 / 35.7
   * - cpe_top-route-11
     - guard bands: setup 5 ps, hold 10 ps; lanes of cpe_lane-route-6 (X 55 / 40 ps)
     - +5.0 / +10.8
     - +5.1 / +2.6, shift +100.5 / +3.4
     - 50.8 / 36.1, lane 4

Scan links across clocks
------------------------

The hold misses of cpe_top-route-8 at FF on scan-in pins inside the lanes are gone
from run 9 on. Each lane now changes clock once in its four chains and the top once
in its nine, always through a lockup latch (floorplan check: ``scan chains change clock
5 times through 5 lockup latches, chain ends included`` in the lane, 1 through 1 at
the top). Flat shift-mode hold at SS went from -8.6 ps to +18.3 ps in run 9.

Clock pins of the lanes
-----------------------

In run 8 lane 3's root pin came 17 ps after the other lanes' at SS, with a slew of
49 ps at the lane's first buffer against 15 ps elsewhere: two copied clock gates of the
correctors hung directly on lane 3's tap and drove long wires. From run 9 every gate
hangs on its tap behind a feed buffer of its own, and the lanes' root pins lie within
about 10 ps of each other at SS.

``clk_root`` still reached every lane about 15 ps after ``clk_half`` in run 9 (SS,
without derates), since the root trunk's head waits behind whole delay buffers of
23 ps and the placement estimate put the two trunks level. With the faster BUFx6f
(three of them) the offset fell to about 5 ps, and the worst lane's pin arrival to
49.7 ps at SS and 35.7 ps at FF, inside the budget of 55 and 40 ps.

Inputs into the lanes: flat against the views
---------------------------------------------

Run 10, the worst setup path into a lane at SS, both ways (``rx_symbols[514]`` into
lane 4). By the lane's view:

.. code-block:: text

   551.2 ^ u_slip_correct[7].u_slip_correct.in_symbols[81]$_DFF_P_/CLK   (reference register)
   577.8 1128.9 v input external delay
    30.5 1160.7 v input15683/Y (BUFx2_ASAP7_75t_R)
    29.7 1190.4 v hold45409/Y (BUFx2_ASAP7_75t_R)
         1190.5 v u_lane[4]/rx_symbols[2] (cpe_lane)
         1207.8   data required time
           17.4   slack (MET)

Flat, with the lane's netlist and wires:

.. code-block:: text

   552.9 ^ u_lane[1]/u_slicer.dec_bits[11]$_SDFF_PP0_/CLK               (reference register)
   577.8 1130.7 v input external delay
    30.5 1162.5 v input15683/Y (BUFx2_ASAP7_75t_R)
    29.7 1192.2 v hold45409/Y (BUFx2_ASAP7_75t_R)
    31.2 1223.4 v u_lane[4]/input951/Y (BUFx2_ASAP7_75t_L)
    35.3 1258.7 v u_lane[4]/hold2963/Y (BUFx2_ASAP7_75t_R)
    39.1 1297.8 v u_lane[4]/hold2964/Y (BUFx4_ASAP7_75t_R)
         1313.4   data required time
           15.6   slack (MET)

The lane's part of the flat path (105.6 ps) and its capture clock give a required time
at the lane's pin of 1313.4 - 105.6 = 1207.8 ps, equal to the view's. The whole
difference, 1.7 ps, is the port delay's reference register, which the timer picks
nearest the mean clock arrival: among the top's own registers by the views, among the
lanes' registers too when flat. The top's share of the path is its two buffers,
60.2 ps.

At FF the worst input hold by the views was +0.75 ps (``rx_symbols[449]`` into lane 3,
reference ``u_slip_correct[3]...fec_symbols[127]``, 315.4 ps early) and flat -8.3 ps:
the lanes' registers put the flat reference 9 ps earlier, and lanes 2 and 3 are the
last the spine reaches. The top's hold repair now keeps 10 ps in hand (run 11), and
flat hold at FF is +2.6 ps in functional mode and +3.4 ps in shift mode, while the
worst flat input setup at SS stays positive.

Not run
-------

The crossings report was not rerun on runs 9 to 11; it runs on the release build.
Runs 9 and 10 were not signed off; run 11 was (see runs/signoff.csv).
