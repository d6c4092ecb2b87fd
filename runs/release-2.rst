Release run 2: one make signoff from a clean checkout
=====================================================

Commit 108e986, cloned afresh into an empty folder with an empty build folder and no
other checkout beside it, and ``make signoff PNR_THREADS=8 CHECK_THREADS=8
SIGNOFF_ARGS=--record``. Synthesis, layout to GDS and the lane's views of both levels,
the sign-off command on the lane and then on the top, and every own check ran in one
call, which took 71 minutes 31 seconds (00:40 to 01:52 UTC) and ended with exit code 0.
The sign-off's figures were recorded into runs/signoff.csv, so its ``record`` check was
not applicable in this run; ``lock`` was not applicable either, since the locked
limits' reference is not part of the checkout.

Against release run 1 (commit bb88d10) two changes reach the layout. The ``middle``
region starts east of the spine column, so lane 3's clock tap stays beside its pin
(C-7, cpe_top-route-12), and the ECO stage trims the spine at each lane's pins on the
routed wires (C-8). The top was rebuilt from its floorplan, and its routed database
equals cpe_top-route-12's up to the ECO stage. The lane's inputs did not change and its
build came out identical to release run 1 (the hand-off files of the lane have the same
checksums in both manifests).

The ECO stage read these differences at the lanes' pins, ``clk_root`` less ``clk_half``
at SS, and put one BUFx3_ASAP7_75t_SL ahead of ``clk_half`` at lanes 4 to 7:

.. code-block:: text

   eco: u_lane\[3\] clk_root -0.7 ps after clk_half
   eco: u_lane\[4\] clk_root 15.1 ps after clk_half
   eco: u_lane\[5\] clk_root 13.5 ps after clk_half
   eco: u_lane\[6\] clk_root 12.9 ps after clk_half
   eco: u_lane\[7\] clk_root 12.0 ps after clk_half
   eco: BUFx3_ASAP7_75t_SL ahead of u_lane\[4\]/clk_half, -0.3 ps left
   eco: BUFx3_ASAP7_75t_SL ahead of u_lane\[7\]/clk_half, -2.9 ps left

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, ``cpe_lane``
     - SIGNOFF PASS, 27 checks (lock, frozen, antenna, rebuilt, levels, faults and
       record not applicable)
   * - sign-off, ``cpe_top``
     - SIGNOFF PASS, 28 checks (lock, frozen, antenna, rebuilt, faults and record not
       applicable)
   * - reset simulation
     - PASS, no unknown after root edge 8
   * - latency
     - PASS, 23 cycles against 32; state update 4 cycles after capture
   * - scan shift
     - PASS, lane 4 of 4 chains, top 9 of 9
   * - SLVT share, final layouts
     - PASS, lane 11.9%, whole design 13.0%, against 28%
   * - floorplan figures
     - PASS, lane 53.4% placed at 1.57:1, channels 10.176 um
   * - flat timing, lane
     - PASS, setup +3.7 ps, hold +14.0 ps
   * - domain skew, lane
     - PASS, 71.4 ps on ``clk_root`` at SS
   * - flat timing, top
     - PASS, setup +4.6 ps at SS, hold +2.3 ps at FF, both modes
   * - crossing skew, top
     - PASS, 42.8 ps (quarter to root at SS)
   * - domain skew, top
     - PASS, 83.7 ps on ``clk_root`` at SS
   * - insertion delay, top
     - PASS, root 552.0 ps, divided 578.3 ps at SS
   * - pin arrival, top
     - PASS, 45.1 ps at SS (lane 1) against 55, 32.8 ps at FF (lane 4) against 40
   * - crossings report, lane
     - PASS, worst skew 7.3 ps
   * - crossings report, top
     - PASS, worst skew 49.4 ps (half to quarter at FF)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpe_lane``
     - ``cpe_top``
   * - setup slack at SS (sign-off)
     - +4.5 ps
     - +3.3 ps
   * - hold slack at FF (sign-off)
     - +13.8 ps
     - +8.3 ps
   * - router's setup at SS / hold at FF
     - +3.7 / +14.0 ps
     - +5.1 / +10.0 ps
   * - synthesized cells
     - 17,091
     - 29,762
   * - placed cells (sign-off)
     - 19,077
     - 50,379
   * - die area
     - 5,748 um2
     - 83,053 um2
   * - wire length
     - 80,765 um
     - 444,480 um
   * - static IR drop (sign-off)
     - 0.386%
     - 1.38%
   * - power at the workload
     - 25.2 mW
     - 334.9 mW

Pin arrivals at SS
------------------

From the top's own clock check (flat, each lane's netlist and parasitics, 5% derates,
ps). The figure is the larger of the two differences less the credit of 6.2 ps for the
common path up to the entry buffer.

.. list-table::
   :header-rows: 1

   * - lane
     - ``clk_root`` late / early
     - ``clk_half`` late / early
     - figure
   * - 0
     - 360.5 / 312.5
     - 357.5 / 309.6
     - 44.7
   * - 1
     - 361.4 / 313.3
     - 358.0 / 310.1
     - 45.1
   * - 2
     - 366.6 / 317.8
     - 367.2 / 318.6
     - 43.2
   * - 3
     - 367.6 / 318.8
     - 368.2 / 319.6
     - 43.2
   * - 4
     - 366.0 / 317.5
     - 366.0 / 316.9
     - 42.9
   * - 5
     - 362.7 / 314.7
     - 364.1 / 315.1
     - 43.2
   * - 6
     - 360.7 / 312.8
     - 362.7 / 313.9
     - 43.7
   * - 7
     - 359.9 / 312.1
     - 362.8 / 314.0
     - 44.5

On release run 1 the worst lane read 56.9 ps, and on cpe_top-route-12 56.5 ps.

The top's sign-off hold slack rose from +1.1 to +8.3 ps: release run 1's worst hold
path was an input into lane 3, whose late root pin is gone. Flat hold at FF is now
met by 2.3 ps on ``rx_symbols[766]`` into lane 5.

After the call
--------------

``make handoff`` and then ``signoff run --release`` ran afterwards on these databases in
the same folder, one at a time, the release bars at commit 9230cdf (this design with
its records committed) and with their own output folders: SIGNOFF PASS at
``cpe_lane`` (28 checks, the record included; lock, frozen, antenna, rebuilt, levels
and faults not applicable) and at ``cpe_top`` (29 checks; the same less levels). The
mutant check passed at both levels with survivors inside its bars, 3 of 30 at the top
and 1 of 30 in the lane (verification plan, Mutants). The hand-off's
manifest is runs/release-2-handoff.txt (generated by scripts/handoff_manifest.py); the
three paths it counts as changed are runs/signoff.csv and the two crossings reports
that this run wrote.

The scan shift check of this call read the netlists of the placement stage. It was then
moved to the final netlists (scripts/checks.mk), and run by hand with the same script on
netlists written from this run's final databases: 4 of 4 lane chains (481, 482, 481,
482 flops) and 9 of 9 top chains (2,574 to 2,575, and 170) shift their length.

Repeat at a later commit
------------------------

The same ``make signoff PNR_THREADS=8 CHECK_THREADS=8`` was run again from a fresh clone
of commit 73ee751 (this design, with its records, documents and the scan shift check on
the final netlists) into an empty build folder, without ``--record``, so that the
sign-off's ``record`` check held it to the figures above. It took 71 minutes 34
seconds. The top's final DEF and merged GDS are byte-identical to this run's. Both
levels gave SIGNOFF PASS, the record check included (cpe_lane 28 checks, cpe_top 29),
and every own check passed with the same figures, except that the scan shift check
found no make rule for the final netlists: make replaces only the first % of a
prerequisite. The call therefore ended with exit code 2. The rule was fixed (commit
dbc0846), and ``make check-scan_shift`` in the same folder then wrote the final
netlists and shifted 4 of 4 lane chains and 9 of 9 top chains without rebuilding
anything.
