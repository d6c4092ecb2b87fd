Closing the 1.2 GHz grade
=========================

These runs took the design from release 1.0's layout to one closed with the 1.2 GHz
constraints. Each was built in the working folder with 8 threads, from the commit named
in runs/runs.csv, and judged by the router's reports, by ``signoff run --only slack``
or a whole sign-off at 1.2 GHz, and by the own clock checks at 1.2 GHz. The RTL did not
change (DR-25).

First build at the grade
------------------------

cpe_lane-route-6 and cpe_top-route-13 are the flow of release 1.0 with the grade's
constraints. Both closed by the router (lane +5.0 ps setup, top +5.1 ps), and the lane's
sign-off passed every timing check. Two things failed:

* Synthesis at 833.333 ps mapped 6% more cell area (2,464 against 2,323 um2), and the
  floorplan, sized by utilization, grew the lane to 100.224 by 60.48 um, so the goal of
  at most 6,000 um2 failed (6,061.5 um2). The lane's outline is now fixed at
  95.04 by 60.48 um (C-9).
* At the top, flat timing missed hold at FF by 6.9 ps on 195 endpoints and setup at SS
  by 0.6 ps, and the domain skew of ``clk_root`` read 116.2 ps, the top's latest register
  (``grp_phase[27]``, 574.9 ps) against lane 7's read clock (458.7 ps). Both moved with
  the lane's tree, and the layouts from cpe_lane-route-9 on read 83.2 ps.

The lane's control inputs
-------------------------

With the outline fixed (cpe_lane-route-7) the lane's sign-off failed hold by 5.5 ps at
FF and 10.2 ps at TT on paths from ``cfg_lane_enable`` into the phase extractor's
``clk_half`` registers, and the router's repair gave up on them: "26 endpoints that miss
hold take setup slack", because the same registers' setup was within 1 ps. A routed
balance of the two clocks, tried in a scratch folder on the ECO stage, moved
``clk_half``'s registers 9 ps earlier but cost 7.5 ps of setup on the paths from the
root, and was dropped. The top drives ``cfg_lane_enable`` and ``rst_n`` from registers of
its own and held them at every lane pin with 95 ps to spare at FF (cpe_top-route-14), so
the lane's constraints take 30 ps of that as the minimum input delay (C-10). Given to
``sync_phase`` as well (cpe_lane-route-8), it left ``sync_phase[1]`` 1.2 ps short of hold
in shift mode, which the flow sees only through the functional constraints, so
``sync_phase`` keeps 0. cpe_lane-route-9 then passed every sign-off check at 1.2 GHz but
the record (setup +6.9 ps at SS, hold +2.3 ps).

The spine trim and the ECO margin
---------------------------------

On cpe_lane-route-9's views the top's routed ``clk_root`` branch reached lanes 2 and 3
10.3 and 8.6 ps before ``clk_half``, and the trim put a BUFx3 ahead of lane 2's
``clk_root`` pin (cpe_top-route-16). Lane 2's ports then paid for it: -4.1 ps of setup
on ``dec_bits`` and -3.1 ps of hold on its inputs by the router. Only ``clk_half`` waits
now, since the lane's ports are timed on ``clk_root`` (C-11), and the same route ended at
+5.0 ps and +6.7 ps (cpe_top-route-17). Its whole sign-off at 1.2 GHz failed only the
slack check, by 0.5 ps on inputs into lane 6, where the sign-off's extraction read
5.5 ps more than the router's, and the levels and record checks, which wait on a
recorded run. The ECO stage's threshold-voltage swaps now take every path within 10 ps
(326 swaps, each kept only where hold at FF keeps its margin), and cpe_top-route-18
passed the slack check at +4.5 ps setup and +2.2 ps hold.

.. list-table::
   :header-rows: 1

   * - run
     - sign-off setup / hold
     - flat setup SS / hold FF
     - domain skew
     - pin arrival SS / FF
   * - cpe_top-route-13
     - not run
     - -0.6 / -6.9 ps
     - 116.2 ps
     - 44.2 / 32.1 ps
   * - cpe_top-route-14
     - not run
     - -0.8 / -6.2 ps
     - 104.4 ps
     - 47.2 / 34.0 ps
   * - cpe_top-route-17
     - -0.5 / +2.2 ps
     - -3.0 / -0.6 ps
     - 83.2 ps
     - 51.6 / 38.1 ps
   * - cpe_top-route-18
     - +4.5 / +2.2 ps
     - +0.1 / -0.6 ps
     - not rerun
     - not rerun

The west window
---------------

Every flat miss of cpe_top-route-17 and -18 is a west input. At SS the worst setup is
``rx_symbols[922]`` into lane 7, at FF the worst hold ``rx_tone[22]`` into lane 1
(-0.6 ps on 11 endpoints). Flat timing takes the port delays' reference register among
the lanes' registers too, in lane 5 at SS and lane 0 at FF, and credits no common path
to it, so the derates on about 200 ps of shared spine are charged whole: lane 1's
``tone_in[2]`` is clocked 50 ps after the reference at FF. The lane's input paths carry
two hold buffers on 141 of 148 ``rx_`` inputs (76 ps at SS for 32 ps at FF), which the
lane's own hold with its 10 ps guard band asks for. The router kept 6.7 ps of hold on the
inputs into lanes 0 and 1, where more would have cost setup, against the 10 ps band.

Two attempts at the hold miss did not close it, and the third change below served setup
only:

* The lane's west input registers on clock buffers of their own, so that they are
  clocked earlier and need fewer hold buffers (cpe_lane-route-10 to -12). Beside the
  leaves they had the same depth (127 inputs kept two hold buffers); two levels above
  with BUFx8 for 16 registers the new buffers were as slow as the two levels they skip
  (87 kept two); with BUFx12f for 8 the router read the inputs' setup at -7.2 ps, 55 kept
  two or three hold buffers and ``clk_half`` ended 18 ps after ``clk_root``. None was kept.
* The router's repair on extracted wires once more after the ECO swaps, which give setup
  back (cpe_top-route-19). It added no cell, and hold into lanes 0 and 1 stayed 6.7 ps.
* The ECO margin above raised flat setup from -3.0 to +0.1 ps but did not touch the hold
  side.

Flat hold at FF therefore stayed 0.6 ps short on 11 inputs into lane 1 in release run 3,
at both grades, since hold does not depend on the period.

Widening the window
-------------------

The three attempts above moved delay from one side of the window to the other. The
window itself is set by what differs between SS and FF, and on cpe_lane-route-9 the
lane's input paths were most of that: ``rx_tone[2]`` crossed a port buffer and two RVT
hold buffers (``BUFx4``), 112 ps at SS against 45 ps at FF, and its RVT scan flop. Timed
on that database with one cell swapped at a time (the router's timer, both scenes):

* an RVT ``BUFx4`` in the hold chain gives 16.7 ps at FF for 41 ps at SS (2.45 ps at SS
  for each ps of hold); an SLVT ``BUFx4`` 12.8 ps for 26 ps, an SLVT ``BUFx2`` 9.3 ps
  for 19.3 ps (about 2.05);
* the SLVT ``SDFHx1`` in place of the RVT one gives the same input 6.4 ps more setup and
  0.4 ps more hold; the LVT one 2.9 ps and -0.2 ps.

The lane's hold repair therefore uses SLVT buffers alone (``hold_buffer_vt``, with the
other buffers barred for each call of the repair), and the flops behind the ``rx_`` ports
are swapped to SLVT at placement (``window_ports``, ``window_vt``). In
cpe_lane-route-13 the repair steps took 145 of the 148 flops back to RVT or LVT, where
their slack allowed it, and the SLVT hold chains overshot: the lane's router ended at
+2.5 ps of setup, and the top (cpe_top-route-20) passed flat timing (+5.7 ps setup,
+3.7 ps hold) but its domain skew read 107.7 ps, since that lane's tree put lane 7's SRAM
read clock 20 ps earlier. With the flops kept by ``dont_touch`` (cpe_lane-route-14), the
lane's router ended at +12.1 ps of setup and +12.5 ps of hold, its ``rx_`` inputs at
24.1 ps of setup at SS at least (7.2 ps before) and 14.1 ps of hold at FF; its SLVT
share rose from 13% to 18.2%. On it the top's router (cpe_top-route-21) kept its full
hold band at every lane (14.7 ps into lane 1 by the views, 6.7 ps before), with 4,057
fewer cells, and flat timing of the whole design passed in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - run
     - flat setup SS / hold FF
     - domain skew
     - pin arrival SS / FF
     - crossing skew
   * - cpe_top-route-18 (rebuilt)
     - +0.1 / -0.6 ps
     - 83.2 ps
     - 51.6 / 38.1 ps
     - 51.1 ps
   * - cpe_top-route-20
     - +5.7 / +3.7 ps
     - 107.7 ps
     - 54.3 / 39.9 ps
     - 41.3 ps
   * - cpe_top-route-21
     - +2.9 / +4.4 ps
     - 87.2 ps
     - 51.9 / 37.5 ps
     - 37.2 ps

These figures come from the own clock checks at 1.2 GHz run on copies of the databases
(``scripts/clock_figures.py``, the timing check and the others judged on its logs); the
rebuild of cpe_top-route-18 from commit 0ba921b gave release run 3's flat figures
again. cpe_lane-route-14 and cpe_top-route-21 are the layout of commit d9fa611.
