Release run 1: one make signoff from a clean checkout
=====================================================

Commit bb88d10, cloned afresh into an empty folder with an empty build folder, and
``make signoff PNR_THREADS=8 CHECK_THREADS=8 SIGNOFF_ARGS=--record``. Synthesis, layout
to GDS and the lane's views of both levels, the sign-off command on the lane and then
on the top, and our own checks took 45 minutes 45 seconds (22:30 to 23:16 UTC). The
sign-off's figures were recorded into runs/signoff.csv, so its ``record`` check was not
applicable in this run.

The own checks stopped at the first that failed, the lane's scan shift simulation,
because each chain read one cycle longer than its flops. The bench read ``scan_out``
while the clock was high, and a lane chain now ends in a lockup latch that passes its
last bit on when the clock falls. The bench was changed to strobe late in the low phase
(commit c736975), ``make signoff`` now runs every check after a failing one, and the
crossings report no longer times shift mode with the test port held at 1, which in the
lane leaves no register on a rising edge (commit ba73add). Neither change touches the
design, the constraints or the layout scripts. All own checks were then run again on
the databases of this run, in its folder, with ``make`` on those commits.

The first attempt at this run (commit 222b552, the lane's inputs at 69%) was stopped
after the top's layout: by the views the inputs into lanes 6 and 7 missed setup by
2.4 ps at SS (design plan, Budgets).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, ``cpe_lane``
     - SIGNOFF PASS, 28 checks (record not applicable)
   * - sign-off, ``cpe_top``
     - SIGNOFF PASS, 29 checks (record not applicable)
   * - reset simulation
     - PASS, no unknown after root edge 8
   * - latency
     - PASS, 23 cycles against 32; state update 4 cycles after capture
   * - scan shift
     - PASS, lane 4 of 4 chains (481, 482, 481, 482), top 9 of 9 (2,574 to 2,575, and 170)
   * - SLVT share, final layouts
     - PASS, lane 11.9%, whole design 12.7%, against 28%
   * - floorplan figures
     - PASS, lane 53.4% placed at 1.57:1, channels 10.176 um
   * - flat timing, lane
     - PASS, setup +3.7 ps, hold +14.0 ps
   * - domain skew, lane
     - PASS, 71.4 ps on ``clk_root`` at SS
   * - flat timing, top
     - FAIL, setup +1.3 ps at SS; hold -4.9 ps at FF (82 endpoints functional, 81 shift)
   * - crossing skew, top
     - PASS, 41.7 ps (half to root at FF)
   * - domain skew, top
     - PASS, 98.0 ps on ``clk_root`` at SS
   * - insertion delay, top
     - PASS, root 546.5 ps, divided 542.1 ps at SS
   * - pin arrival, top
     - FAIL, 56.9 ps at SS against 55, 40.9 ps at FF against 40, both at lane 3
   * - crossings report, lane
     - PASS, worst skew 7.3 ps
   * - crossings report, top
     - see runs/cpe_top-crossings.rst

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpe_lane``
     - ``cpe_top``
   * - setup slack at SS (sign-off)
     - +4.5 ps
     - +2.0 ps
   * - hold slack at FF (sign-off)
     - +13.8 ps
     - +1.1 ps
   * - router's setup at SS / hold at FF
     - +3.7 / +14.0 ps
     - +5.2 / +4.6 ps
   * - synthesized cells
     - 17,091
     - 29,762
   * - die area
     - 5,748 um2
     - 83,053 um2
   * - power at the workload
     - 25.2 mW
     - 337.8 mW
   * - lockup latches
     - 5
     - 1, and 5 in each lane

Lane 3
------

Both misses come from lane 3's root pin, which the spine reaches 12 to 17 ps after the
other lanes' at SS. Its tap's input comes 5 ps after its neighbours', and the wire from
the tap to the lane's pin carries a 16 ps edge against 7 ps at lanes 2 and 4 (flat at
FF, the release databases):

.. code-block:: text

   TAP 2 tapA 222.8  tapY 236.8  slewY 6.3   lane pin 237.7  slew 6.8
   TAP 3 tapA 228.0  tapY 245.0  slewY 9.7   lane pin 249.4  slew 16.3
   TAP 4 tapA 222.1  tapY 235.7  slewY 6.3   lane pin 236.8  slew 6.9

All 82 flat hold misses at FF are inputs into lane 3, the worst of them:

.. code-block:: text

   rx_symbols[412] (input)   u_lane[3]/word_in[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    -4.89
   rx_symbols[489] (input)   u_lane[3]/word_in[105]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   -4.59
   rx_tone[64] (input)       u_lane[3]/tone_in[4]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)     -3.92

Its root pin thus sits further from its half pin (56.9 ps at SS against 52.6 ps at the
next worst lane), and the inputs into it see the latest capture clock. The feed
buffers on the taps (cpe_top-route-9) had brought lane 3 back in line on that build;
here the tap buffer itself stands 25 um south of the lane's pin. In the release DEF
lane 3's ``clk_root`` pin is at y = 304.9 um and its tap at y = 278.3 um, so an M7
wire of 24 um joins them, while lane 2's tap stands beside its pin (y = 375.6 and
375.8 um). Lane 3's pin lies in the y range of the ``middle`` region, which holds the
tracker and slip detector, and the region's box starts at the lane column's east edge,
so it covers the spine column too; detailed placement keeps cells of no group out of a
region, and moved the tap out of it. The fix, not made in this run, is to start the
region east of the spine.

Not run
-------

``signoff run --release`` on these databases, each level with its own output folder:
SIGNOFF PASS at ``cpe_lane`` (29 checks, the record included) and at ``cpe_top``
(30 checks). The own checks' misses above are not among its checks.

Hand-off
--------

``make handoff`` was run in the same folder on these databases, at commit ba73add (the
hand-off rules are the same as at bb88d10; the three paths the manifest counts as
changed are the records that this run wrote). Its manifest, with each file's size and
SHA-256, is runs/release-1-handoff.txt (generated by scripts/handoff_manifest.py).
