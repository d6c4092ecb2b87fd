Concertina-CPE design plan
==========================

Concertina-CPE recovers the carrier phase of eight DP-QPSK subcarriers of 4.5 GBd
each. Every root cycle (1.125 GHz) it takes 64 symbols, eight per lane and four per
polarization, and returns 64 derotated soft symbols to the FEC and 64 hard decisions
to the equalizer, with no stall. The method is the pilot-aided fourth-power estimate
averaged over the subcarriers of one transmitter, the scheme called CPE3 in
"Carrier Phase Estimation in Multi-Subcarrier Coherent Optical Systems" (Section I
and Fig. 3), with a per-subcarrier constant offset removed before averaging as
Section II of that letter proposes.

The design has two levels. ``cpe_lane`` is a hardened partition used eight times.
``cpe_top`` holds the lanes, the clock unit, the tracker, the cycle-slip detector and
correctors with their lookback buffer, and the AHB-Lite register file. The ports,
registers and cycle-level behaviour seen from outside are in the interface
specification (Concertina-CPE interface). This note gives the
arithmetic, the clocking, the latency count, the floorplan and the budgets.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``ANGLE_BITS`` (A)
     - 7
     - estimator angle resolution, one quadrant is 2^A phase steps
   * - ``PHASE_BITS``
     - A + 2 = 9
     - phase word, full scale 2 pi, wraps without logic
   * - ``FRAC_BITS`` (F)
     - 8
     - tracker fraction below one phase step
   * - ``NORM_BITS``
     - 12
     - arctangent input after normalization
   * - ``ATAN_STEPS``, ``ATAN_GUARD`` (G)
     - A + 2, 4
     - arctangent iterations and guard bits
   * - ``TRIG_BITS``
     - A + 3
     - signed sine and cosine, scale 2^(A+2)
   * - ``SETTLE_UPDATES``
     - 16
     - tracker updates a re-seeded lane stays out of the average
   * - ``DELAY_WORDS``
     - 23
     - delay line, write edge to read edge
   * - ``LOOKBACK_WORDS``
     - 18
     - lookback buffer, write edge to read edge

All of these live in ``cpe_pkg``. Only ``ANGLE_BITS`` is a sizing choice. It was
planned at 6 and may lie within 5 to 7. The first synthesis gave 13,044, 14,257 and
15,777 cells per lane at 5, 6 and 7 bits, against a first estimate of about 26,000
placed cells per lane, so it is set to 7, the width nearest that estimate. Throughput
does not depend on it.

At 7 bits the planned cell counts are these (run record "Cell counts and the angle
width"). Placed counts take in the taps, scan, clock trees and repair that layout adds.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized
     - placed
   * - ``cpe_lane``
     - about 17,400
     - about 19,300
   * - ``cpe_top``, own logic
     - about 29,800
     - about 51,000
   * - whole design, level by level
     - about 169,000
     - about 206,000

The specification counts placed cells, and its first estimate was 224,000 (26,000 per
lane and 16,000 of the top's own). Placed, the lane is about a quarter below its
share. The top's own logic is about three times its share placed and nearly twice
synthesized, where the eight correctors take about 13,000 cells and the tracker about
11,800.

Arithmetic
----------

Symbols are 8-bit two's complement I and Q. A lane's 128-bit word holds symbol k
(k = 0 to 7) in bits ``[16k+7:16k]`` (I) and ``[16k+15:16k+8]`` (Q). Symbols 0 to 3
are the X polarization in time order and 4 to 7 the Y polarization. ``>>`` below is
an arithmetic shift (floor), ``sat8`` clamps to -128..127, and ``mod`` gives a
non-negative result.

Fourth-power estimator
  Each symbol is truncated to 5 bits, ``a = I >> 3`` and ``b = Q >> 3``. Then
  ``c = a*a - b*b``, ``d = 2*a*b``, ``re = c*c - d*d`` and ``im = 2*c*d``: six real
  multiplies, exact. A block is two consecutive words (16 symbols, both
  polarizations), and its sum ``S`` adds the 16 values exactly in 24 bits.

Arctangent
  ``atan_index(x, y)`` returns a full-circle angle in 2^A steps.

  1. If x and y are both zero the result is 0.
  2. ``ax = |x|``, ``ay = |y|``, ``sh = max(0, bitlen(max(ax, ay)) - NORM_BITS)``,
     ``X = ax >> sh``, ``Y = ay >> sh``.
  3. Vectoring iterations i = 0 to ``ATAN_STEPS - 1``, starting from z = 0, each
     using the values of the previous step: if Y >= 0 then X += Y >> i,
     Y -= X >> i, z += T(i); else X -= Y >> i, Y += X >> i, z -= T(i). The table is
     ``T(i) = round(atan(2^-i) / (2 pi) * 2^(A+G))``.
  4. ``q = clamp((z + 2^(G-1)) >> G, 0, 2^(A-2))``, the angle within the first
     quadrant.
  5. By the signs of the original x and y: x >= 0 and y >= 0 gives q; x < 0 and
     y >= 0 gives 2^(A-1) - q; x < 0 and y < 0 gives 2^(A-1) + q; x >= 0 and y < 0
     gives 2^A - q. The result is taken mod 2^A.

Block phase
  ``e = atan_index(-S.re, -S.im)`` read as a signed A-bit number. Because the fourth
  power multiplies the angle by four, e is the block's phase in phase-word steps
  within one quadrant (-pi/4 to pi/4). QPSK at 45 degrees raised to the fourth power
  lies at pi, hence the negation.

Unwrap and seed
  The lane keeps an unwrapped phase u (``PHASE_BITS`` wide). The first valid block
  after a reset or lane clear seeds it from the pilot tone of the block's first word:
  ``t = 4 * atan_index(tone.I, tone.Q)``, ``k = ((t - e + 2^(A-1)) mod 2^(A+2)) >> A``
  and ``u = (e + k * 2^A) mod 2^(A+2)``. Every later valid block moves u by the
  nearest step that agrees with e: ``d = ((e - u + 2^(A-1)) mod 2^A) - 2^(A-1)`` and
  ``u = (u + d) mod 2^(A+2)``. An invalid block (a word with ``rx_valid`` low) leaves
  u as it is.

Tracker
  States ``x[g]`` (one per group) and offsets ``o[l]`` (one per lane) are
  ``PHASE_BITS + F`` bits wide, unsigned, wrapping over 2 pi. Each lane also has a
  2-bit slip tag ``tag[l]``, the count of slip corrections mod 4, which only the slip
  step changes. For a lane with a valid pair {u0, u1}:

  * ``wrap(v) = ((v + 2^(A+F-1)) mod 2^(A+F)) - 2^(A+F-1)``, the innovation wrapped
    to +-pi/4.
  * ``nu[l] = wrap((u0 << F) - o[l] - x[g]) + wrap((u1 << F) - o[l] - x[g])``.
  * For group g with n tracking members (n > 0): ``sum = sum of nu``,
    ``rk = (R(n) * K) >> 7`` and ``x[g] += (sum * rk) >> 15``, with
    ``R(n) = round(2^15 / (2n))`` (16384, 8192, 5461, 4096, 3277, 2731, 2341, 2048)
    and K the 8-bit state gain (128 is one).
  * Learning: ``o[l] += nu[l] >> (KO + 1)`` for tracking and settling lanes, KO
    being the 4-bit offset shift.
  * Slip step, for an established lane that has settled: when the detector's
    decision D differs from ``tag[l]``, ``o[l] += ((D - tag[l]) mod 4) << (A+F)``
    and ``tag[l] = D``.

  Seeding is described in the interface specification, section Tracker. The lane's
  phase is ``grp_phase = ((x[g] + o[l] + 2^(F-1)) >> F) mod 2^(A+2)``.

Sine and cosine
  ``C(p) = clamp(round(2^(A+2) cos(2 pi p / 2^(A+2))), -(2^(A+2)-1), 2^(A+2)-1)``
  and ``S(p)`` alike with sine, held in a generated table (``rtl/cpe_trig_pkg.sv``,
  made by ``model/gen_tables.py``).

Derotator and slicer
  ``I' = x*C + y*S``, ``Q' = y*C - x*S``, soft values
  ``sat8((I' + 2^(A+1)) >> (A+2))`` and the same for Q'. A hard decision bit is the
  sign of the soft value (1 for negative). Symbol k's decisions are
  ``dec_bits[2k]`` (I) and ``dec_bits[2k+1]`` (Q).

Slip detector
  A pilot word carries a known pilot in symbols 0 (X) and 4 (Y). With the known signs
  ``sI`` and ``sQ`` (+1 for a register bit of 0), each pilot gives
  ``(a*sI + b*sQ) + j(b*sI - a*sQ)`` and the two are added into Z. The quadrant error
  is 0 when ``Z.re >= 0`` and ``|Z.im| <= Z.re``; else 1 when ``Z.im > 0`` and
  ``|Z.re| < Z.im``; else 2 when ``Z.re < 0`` and ``|Z.im| <= -Z.re``; else 3. The
  absolute quadrant is ``q = (tag + error) mod 4``, with the tag the word carried.
  The decision D changes only when two successive pilots of the lane give the same
  q, so one noisy pilot changes nothing, and each change of D counts one slip.

Slip corrector
  A word whose rotation is r leaves as ``(a, b)`` for r = 0, ``(b, -a)`` for 1,
  ``(-a, -b)`` for 2 and ``(-b, a)`` for 3, each negation saturated to 127.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
   * - ``clk_root``
     - north pin
     - 0.888889 ns at 1.125 GHz, 0.833333 ns at 1.2 GHz
     - 5 ns
   * - ``clk_half``
     - clock gate on the root, in ``cpe_clocks``
     - 1.777778 ns, 1.666667 ns
     - 5 ns (gate forced open)
   * - ``clk_quarter``
     - clock gate on the root, in ``cpe_clocks``
     - 3.555556 ns, 3.333333 ns
     - 5 ns (gate forced open)
   * - ``clk_fabric``
     - north pin
     - 4 ns
     - 4 ns

The root counter ``sync_phase`` (s) runs from 0 to 3. ``clk_half`` rises on the root
edges after which s is even and ``clk_quarter`` on those after which s is 0. Both are
high for half a root period, and their gates' enables come from the counter's own
flops, so the generated clocks are glitch-free and edge-aligned with the root. The
counter is held at 0 while the root reset is asserted, and every functional clock
gate is forced open then. In shift mode ``test_mode`` opens every gate, and all three
related clocks carry the shift clock.

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The two speed grades
and what changes between them are in the section Speed grades. Root to half inside
a lane, half to quarter and quarter to root at the top are single-cycle paths, and
there is no multicycle path.

Pin-arrival budget
~~~~~~~~~~~~~~~~~~

A lane takes ``clk_root`` and ``clk_half`` on pins of its own, next to each other on its
east edge. The top guarantees a pin-arrival budget X at every lane: the late arrival
of either clock at the lane's pins against the early arrival of the other, with the 5%
derates, less the common path's spread. X is 55 ps at SS and 40 ps at FF, set from the
routed spine of cpe_top-route-10 (DR-13, DR-16, DR-17). The lane's constraints carry it
as inter-clock uncertainty between its two clocks in both directions. Because an
inter-clock uncertainty replaces the clocks' own values rather than adding to them
(DR-17), each is written as a sum: root to half 53.3 ps + X and half to root 26.7 ps + X
for setup, 8 ps + X for hold, and 150 ps + X for setup in shift mode. The sign-off
loads one corner at a time and the constraints take that corner's X; the layout
flow, which loads both, takes the larger. Inside the lane ``clk_half`` waits at its
pin behind delay buffers until its registers' mean arrival matches ``clk_root``'s, so
that these paths carry no systematic skew of their own.

Up to release 1.1 the two clocks came down separate trunks of the spine, which shared
only the entry buffer ahead of the divider gates. The derates on about 300 ps of
unshared trunk took about 42 ps of X at SS and 30 ps at FF before any mismatch, and a
trim in the ECO stage delayed ``clk_half`` wherever its routed branch came early.
Release run 4 kept 3.1 ps at SS and 2.5 ps at FF at lane 3, whose early ``clk_root``
branch the trim could not delay without costing the lane's ports (DR-28).

From release 1.2 each lane's ``clk_half`` comes from a copy of the divider gate
(``u_clocks.u_half_gate.u_icg_lane_N``) placed beside the lane's ``clk_root`` tap, with
its clock from that tap and its enable from the divider's enable register, a root-domain
path. Both pins then share the root trunk down to the tap, which the timer credits, and
differ only by the gate and a short branch. The half trunk has no other sinks at the top
and is taken off. The functional constraints create ``clk_half`` on the original gate and
on every copy, which keep its name. ``clk_quarter`` and the top's own divided registers
keep their gates. With the gate, ``clk_half`` reaches every lane about 22 ps after
``clk_root`` at SS, so the trim, which only delays an early ``clk_half``, stays in the ECO
stage and moves nothing. The worst lanes read:

.. list-table::
   :header-rows: 1

   * - run and corner
     - root late against half early
     - half late against root early
     - X
   * - release run 4, SS
     - 44.3 ps (lane 5)
     - 51.9 ps (lane 3)
     - 55 ps
   * - release run 4, FF
     - 32.0 ps (lane 5)
     - 37.5 ps (lane 3)
     - 40 ps
   * - release run 5, SS
     - -18.7 ps
     - 22.7 ps (lane 3)
     - 55 ps
   * - release run 5, FF
     - -10.5 ps
     - 13.0 ps (lane 3)
     - 40 ps

The top's own clock check measures the same difference at every lane at SS and FF and
fails above X. ``clk_fabric`` is asynchronous to the rest, and all of its crossings are
two-flop synchronizers or data held stable under a synchronized handshake.

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM's clock pins leave their net for the tree build, and the SRAM then gets a
buffer of its own on the gated net at the root of the lane's register tree, so that it
is clocked ahead of its registers and pays most of its 50 ps input hold out of the read
path's setup slack. Up to release 1.1 that lead was whatever the tree's depth gave: 91.6
and 92.6 ps at the tree on one lane build and 64.2 and 70.4 ps on a second that differed
only in its placement seed, and builds that differed by the rx_ flops moved the domain
skew of ``clk_root`` from 87.2 to 107.7 ps (C-15).

The lead is now a designed figure of 50 ps at SS. After the tree, without derates, each
SRAM buffer waits behind delay cells until its pins' arrival is nearest the target
below the lane's mean root register arrival. Each cell is tried as each of nine buffers
and kept only where it takes the lead nearer the target, and the SRAM's own buffer is
then sized among eight for the last few ps. Routing takes about 10 ps of the lead that
the placement estimate gives (50.1 ps at the tree came out 40.1 ps routed on
cpe_lane-route-17), so the target at the tree is 60 ps. The lane's own clock check
measures each SRAM's lead on the routed wires at SS and FF and fails outside 50 +- 5 ps
at SS. All eight lanes are copies of one layout, so the lane's two SRAMs stand for all
sixteen. The top's lookback SRAMs keep their own lead of 50 ps behind their groups, as
before.

Latency
-------

Cycles are root cycles, counted from edge t0 at which the lane's input register takes
the first word of a pair (s = 2 after t0). The pair is the block of words t0 and t0+1
and the block of t0+2 and t0+3.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - edge
   * - first block's last word in the input register
     - root
     - t0+1
   * - truncate, square, fourth power, sum of eight, block sum
     - root
     - t0+6
   * - hand-off to half
     - half
     - t0+8
   * - arctangent
     - half
     - t0+12
   * - unwrap or seed (first block)
     - half
     - t0+14
   * - second block unwrapped, ``est_phase`` loaded
     - half
     - t0+16
   * - tracker input register
     - quarter
     - t0+18
   * - offset removal, innovation, group average, state update
     - quarter
     - t0+22
   * - lane phase retimed to the root at the top
     - root
     - t0+23
   * - lane's ``grp_phase`` input register (phase at the derotator)
     - root
     - t0+24

From the first block's last word (t0+1) to the phase at the derotator is 23 root
cycles, and from the second block's last word 21, against the specification's 32.
The 9 spare cycles are margin for the crossings. The word taken at t0 is written to
the delay line at edge t0+1, read at t0+24 (``DELAY_WORDS`` = 23 of 64), registered
at t0+25 beside the sine and cosine of the new phase, multiplied, rounded and sliced,
and leaves the lane at edge t0+28. Each of the pair's four words meets the phase
computed from that pair.

At the top the corrector takes the lane's soft word at t+29, writes it to the
lookback buffer at t+30, reads it at t+48 (``LOOKBACK_WORDS`` = 18 of 64), rotates it
in cycle t+49 and registers ``fec_symbols`` at edge t+50. A pilot taken at t_p+29 is
judged at the first quarter edge at or after t_p+30, so the decision for the
following pilot is ready by cycle t_p+49, when the pilot word itself is rotated. That
fixes the 50-cycle latency.

.. list-table::
   :header-rows: 1

   * - output
     - cycle of the word taken at edge t
   * - ``dec_bits``
     - t+28
   * - ``fec_symbols``, ``fec_valid``
     - t+50

Floorplan
---------

The first floorplan follows the data flow and is resized from the first synthesis;
the run records in runs/ give the figures in use.

``cpe_lane``
  A rectangle of at most 2:1 at 54% utilization once placed (cells, taps and SRAMs
  over the core). The SRAM pair and the 4 um gap between them set the height
  (2 x 28.0 + 4.0 um, rounded up to 60.48 um), and the width follows from the area.
  Release 1.0 and 1.1 built the lane at 95.0 by 60.5 um with the core equal to the die,
  5,748 um2 at 1.57:1. Its die-area goal spans 5,600 to 6,000 um2, which at this height
  is 54 to 57 site steps of width. Release 1.2 takes one more step for the spare cells,
  96.8 by 60.5 um (5,852 um2, 1.60:1), and places at 55.3% (DR-30).
  The 150 ``rx_`` pins and 16 ``dec_bits`` pins are on the west edge, every
  other pin on the east edge. The two SRAMs stand in the middle, flush with the north
  and south edges, pins facing east toward the derotators. Signals route on M1 to
  M6. Supply rails are on M1 and M2, straps on M5 and M6, supply pins on M6.

``cpe_top``
  Long west and east edges. From west to east: a 5 um strip of port buffers, the
  column of eight lanes (lane 0 at the north, 10 um channels), a 12 um spine for the
  clock trunks, retiming registers and configuration, a logic column with each lane's
  corrector and slip detector beside its lane and the tracker at mid-height, the
  lookback column with each lane's SRAM pair beside its lane, and the ``fec_`` output
  registers in a 6 um strip at the east edge. The north strip, 24 um high, holds the
  clock entry, ``cpe_clocks``, ``cpe_regfile`` and the AHB and test pins. Signals
  route on M1 to M7, with M7 for the clock trunks in the spine. M8 and M9 carry a
  power mesh joined through M7 to the lanes' M6 pins.

  The lane column sets the height. The top's own cells need less room than the
  columns leave, so the width is the sum of the columns with the logic column at its
  least width of 12 um. Up to release 1.1 the top was 143.4 by 579.1 um, 83,053 um2.
  With the wider lane of release 1.2 it is 145.2 by 579.1 um, 84,053 um2:

  * width: 5.0 + 96.768 (lane) + 12.0 (spine) + 12.0 (logic) + 12.36 (an 8.36 um
    SRAM and its two 2 um halos) + 6.0 = 144.1 um, rounded up to 84 site steps of
    1.728 um, 145.152 um
  * height: 24.0 + 8 x 60.48 (lanes) + 7 x 10.176 (channels) = 579.072 um, each
    channel being 10 um widened so that the lane pitch falls on the 0.192 um track
    step

  The area cap of 85,000 um2 was derived from release 1.1's outline with the channels at
  their 12 um limit: 24.0 + 8 x 60.48 + 7 x 12.0 = 591.84 um, and 143.424 x 591.84 =
  84,884 um2. At release 1.2's width the channels must stay below 11.1 um to keep under
  it, and they are 10.176 um.

Budgets
-------

West ports (``rx_`` in, ``dec_`` out) have 65% of the root period outside the block,
which leaves 311 ps inside, less 3% uncertainty (27 ps): about 284 ps for two port
buffers, about 20 um of wire and the port register's distance from the mean clock
arrival. Port delays count from that mean arrival (as the sign-off does), so the
insertion delay cancels against the equalizer's, which shares the chip's balanced
tree. Port registers are LVT flops within 5% of the period (44 ps) of the mean. The
first split gave the lane 250 ps of the top's 284 on the west side, leaving the top
34 ps for its port buffer and wire, so that the lane's own budgets were 65% + 34 ps at
the top's edge, 69%. The ``dec_bits`` outputs keep that figure; the ``rx_`` inputs now
take 73%, for the reasons below. Both are written into the lane's sign-off
configuration as ``input_pct`` and ``output_pct``. ``fec_`` outputs have 40% outside,
so about 390 ps remain after the top's east register.

Flat timing of the whole design, with each lane's netlist and parasitics, times these
ports differently from the sign-off, which sees each lane by its timing view. We put
the worst input into a lane side by side both ways (run record cpe_top-route-10):

* At SS the view's setup arc at the lane pin equals the flat path inside the lane to
  the picosecond (required time 1207.8 ps both ways). The whole difference, 1.7 ps, is
  the port delay's reference register: the view takes the register nearest the mean
  among the top's own, flat timing among the lanes' registers too, and on 550 ps of
  derated clock path the two differ by a little.
* At FF the same reference gives flat timing 9 ps less hold than the views on the
  inputs into lanes 2 and 3, whose pins the spine reaches last.
* The derates are not credited on the reference register's clock path (the timer
  gives a reference pin no common path), so a lane at the far end of the spine from
  the reference sees about 80 ps of clock difference at SS, of which about 50 ps is
  derate.

The split did not hold once the lane was built for the pin-arrival budget. Its rx
paths came out longer, with more hold buffers, and by the views the inputs into lanes 6
and 7 missed setup at SS by 2.4 ps (the first release attempt, with the lanes at 69%).
At the lane's pin the top's share of an input is not only its buffers (17 to 60 ps) but
also the difference between its reference register's late, derated clock path (about
555 ps) and the lane pin's early one plus the lane's own reference (about 515 ps), about
40 ps more at SS. The lane's ``rx_`` budget is therefore 73% of the root period: 65%
outside, about 20 ps of the top's buffers and the 40 ps of derate, less a little the
flat paths showed to spare. The ``dec_`` outputs keep 69%, since flat they leave
61 ps at SS (cpe_top-route-10). The 4.4 ps miss of cpe_top-route-8 also came from the
taps, where two copied clock gates loaded lane 3's pin and made it 17 ps late, and from
the 20 ps spread of the lanes' pins. The spine now hangs every gate behind a feed
buffer (DR-15). The hold side is what the split does not cover, so the top's hold repair keeps a guard
band of 10 ps (the 9 ps measured and 1 ps more) wherever setup allows it, and its setup
repair one of 5 ps (the sign-off's setup came out 3.7 ps below the router's on
cpe_top-route-8). Taken from setup as well, the hold band cost the inputs into lanes 6
and 7 up to 2.4 ps of setup at SS, where flat timing needs no band, since the spine
reaches lanes 2 and 3 last. The lane
keeps its own hold guard band of 10 ps. In release run 2 the router ended at +5.1 ps
of setup at SS and +10.0 ps of hold at FF, the sign-off at +3.3 ps and +8.3 ps, and
flat timing at +4.6 ps and +2.3 ps, the last on an input into lane 5.

Clock insertion from the ``clk_root`` pin: about 330 ps along the M7 spine to a lane's
clock pins (570 um at about 0.45 ps/um with BUFx12f-class repeaters) and about 200 ps
inside a lane, 530 ps for the root against 600, and 565 ps for the divided clocks
against 715. The flow estimates clock wires with M7's resistance and capacitance.
Release run 2 measured 552.0 ps to the latest root register and 578.3 ps to the latest
divided one at SS, flat with the derates.

Static IR drop is shared out as 1% inside ``cpe_lane`` and 2% in ``cpe_top``, since
they add. Each SRAM counts at 1.2 mW. Release run 2 dropped 0.386% in the lane and
1.38% in the top.

Speed grades
------------

The design is built once and sold at two grades, 1.125 GHz (release 1.0's) and
1.2 GHz. One layout serves both: it is closed with the 1.2 GHz constraints and signed
off at both, so setup at 1.125 GHz follows from 1.2 GHz, and hold does not depend on the
period, but both are run and recorded. ``clk_fabric`` (4 ns) and the 5 ns scan shift
are the same at both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz
     - 1.2 GHz
   * - ``clk_root``, ``clk_half``, ``clk_quarter``
     - 888.889, 1,777.778, 3,555.556 ps
     - 833.333, 1,666.667, 3,333.333 ps
   * - setup uncertainty, 3% of each period
     - 26.7, 53.3, 106.7 ps
     - 25.0, 50.0, 100.0 ps
   * - ``rx_`` and ``dec_`` outside the top, 65%
     - 577.8 ps
     - 541.7 ps
   * - lane's ``rx_`` budget, 65% + 71.1 ps
     - 648.9 ps (73.0%)
     - 612.8 ps (73.5%)
   * - lane's ``dec_`` budget, 65% + 35.6 ps
     - 613.4 ps (69.0%)
     - 577.3 ps (69.3%)
   * - ``fec_`` outside, 40%
     - 355.6 ps
     - 333.3 ps
   * - vectors (root cycles to a fabric cycle)
     - ``tests/cases`` (4.5)
     - ``tests/cases-1200`` (4.8)

Every period follows from one number, the grade's root period in ps, which
``constraints/grade.tcl`` takes from ``ROOT_PERIOD_PS``. Each grade's sign-off
configuration gives it in its modes' variables (``signoff/cpe_lane.toml`` and
``cpe_top.toml`` at 1.125 GHz, ``cpe_lane-1200.toml`` and ``cpe_top-1200.toml`` at
1.2 GHz), and make passes the grade of ``constraints/grades.mk`` to the flow
(``LAYOUT_GRADE``) and to the own checks (``GRADE``). The constraints stop if it is
missing. The 1.2 GHz configurations include the grade's clock limits ahead of the
locked limits, whose first matching entry binds, so that every other locked limit
holds at both grades. The lane's west budgets are written as the top's 65% plus the
top's own share in ps, because that share (its wire, port buffers and the derates on
its longer clock path) does not scale with the period (DR-24).

At 1.2 GHz synthesis maps 6% more cell area, which the floorplan sized by utilization
would have turned into a 100.2 um wide lane, over its 6,000 um2 goal. The lane
therefore keeps release 1.0's outline of 95.04 by 60.48 um (C-9).

Control inputs
~~~~~~~~~~~~~~

``rst_n`` and ``cfg_lane_enable`` feed the phase extractor's ``clk_half`` registers
as well as root registers. With a minimum input delay of 0 at the lane's mean root
arrival, and the pin-arrival budget added to the hold uncertainty into ``clk_half``,
the lane's repair could not hold those paths without taking the same registers' setup
at 1.2 GHz (C-10). The top drives both from registers of its own through its port
buffers, and on cpe_top-route-14 it held them at every lane pin with 95 ps to spare at
FF, so the lane takes 30 ps of that as its minimum input delay (3.6% of the 1.2 GHz
period in its sign-off configuration). ``sync_phase`` keeps 0, because shift mode,
where every clock is the root, is guided only by the functional constraints.

The west window
~~~~~~~~~~~~~~~

A west bit has a window rather than a path: its setup slack at SS and its hold slack at
FF come from the same wires, and a delay added to one side is taken from the other
roughly twice over, since a cell at SS is about twice as slow as at FF. The window is
therefore set by what differs between the corners: the derates on the clock paths
from the port delays' reference register and to the lane's input register, which share
only the spine's trunk, the input register's setup plus hold, and the data path's own
spread between SS and FF. On release 1.0's layout timed at 833.333 ps the ``rx_`` bits
had a median window of 6.8 ps, and 36 of 1,200 a negative one (run record
grade-1200-trial). Each hold buffer on an input path costs about 38 ps at SS for 16 ps
at FF, so 22 ps of window.
With RVT hold buffers the lane's input paths carried two of them on 141 of 148 ``rx_``
inputs, which its own hold and guard band ask for, and flat timing charges the derates on
the spine shared with the port delays' reference register in full, so the windows stayed
narrow: in release run 3 setup at SS was met with 0.1 ps into lane 7 and hold at FF
missed by 0.6 ps into lane 1 (run record grade-1200-closure, with the attempts at it).
The window is widened where the corners differ most, in the lane:

* The lane's hold repair uses SLVT buffers only. An RVT buffer in a hold chain costs
  2.45 ps at SS for each ps of hold at FF, an SLVT one about 2.05.
* The flops behind the ``rx_`` ports are SLVT scan flops, kept so by ``dont_touch``,
  since the repair steps otherwise take them back to RVT where slack allows. On the same
  input the SLVT flop gives 6.4 ps more setup and 0.4 ps more hold. The port
  buffering then leaves those 148 ports out, since their loads may not change, so each
  ``rx_`` input's chain of hold buffers starts at its port.

On cpe_lane-route-14 the lane's ``rx_`` inputs have at least 24.1 ps of setup at SS and
14.1 ps of hold at FF, the top's router keeps its full hold band into every lane, and
flat timing of the whole design passes with +2.9 ps of setup and +4.4 ps of hold
(cpe_top-route-21). The SLVT share is 18.2% in the lane and 18.4% in the whole design,
against 28%. The lane's minimum ``rx_`` delay stays 0: derived from the flat path at FF
as DR-21 asks, it would be negative and add hold buffers that the setup side cannot pay
for.

Margins
~~~~~~~

The repair guard bands are release 1.0's or wider. The lane's router repairs hold to
10 ps in both modes and setup to 0, the top's router setup to 5 ps and hold to 10 ps
where setup allows, and the ECO stage's threshold-voltage swaps take every path within
5 ps at SS in the lane and within 10 ps at the top. How much of each kind's slack rests
on them, at 1.2 GHz in release run 5:

* Root logic inside the lanes and the top closes with the router's own margin: the
  lane's sign-off setup is +9.3 ps against the router's +6.8 ps, and the top's +7.4 ps
  against the router's +10.1 ps after the ECO stage.
* Hold at FF is the band at both levels: +10.6 ps at the top and +11.6 ps in the lane, in
  shift mode as in functional mode. The lane's shift-mode constraints give
  ``cfg_lane_enable`` and ``rst_n`` the functional 30 ps minimum delay, and its repair sees
  SS and FF in shift mode as scenes of their own (design review, DR-27). In release run
  4 the repair saw shift mode only through the functional constraints, and that input
  kept +0.3 ps.
* The west inputs rest on the bands and on the lane's SLVT hold buffers and input
  flops: flat timing reads them at +7.9 ps of setup at SS and +6.1 ps of hold at FF.
* The crossings between the related clocks rest on the pin-arrival budget X, which the
  top meets with 32.3 ps to spare at SS and 27.0 ps at FF, at lane 3, since both clocks
  share the root trunk down to each lane's tap.

Test
----

Full scan with SDFH flops, which have no reset, so every flop uses a synchronous
reset. The flow swaps flops after the floorplan and stitches chains after global
placement. ``cpe_lane`` has four chains. The top strings each lane's four chains with
its own root, half and quarter flops into eight chains (``scan_in[7:0]``) and puts the
``clk_fabric`` flops on a chain of their own (``scan_in[8]``). Every clock gate takes
``test_mode`` as its test enable. ``scan_en`` gets a buffer tree.

In shift mode the three related clocks all carry the shift clock from the one root
pin, but through different trees that share nothing below the divider gates, so a
link from a flop of one clock to a flop of another is a hold path across two trees.
Stitched by location alone, a lane's chains changed clock about 84 times, and flat
timing of the top missed hold on such links by up to 27.8 ps at FF (DR-13, DR-14).
The chains are therefore built as follows:

* Each group of chains sorts its flops by clock first and by position second, and is
  cut into equal bands, so that a chain changes clock only where a band holds the end
  of one clock's flops and the start of the next. The lane changes clock once in four
  chains and the top once in nine.
* At each change of clock the launching flop drives a lockup latch (``DLLx1``, open
  while its clock is low) on its own clock net, placed beside it, and the latch drives
  the next flop's scan input. The next flop then sees the shifted bit half a period
  after its own edge, whatever the skew between the two trees.
* Every lane chain ends in such a latch, because the top may follow it with a flop of
  any clock. The lane's ``scan_out`` ports therefore change half a period after the
  edge, and their functional-mode output budget is 10% of the root period in place of
  40%. At the top each lane chain feeds the next chain of the same lane.
* A latch adds no shift cycle, so each chain's length is its count of flops, provided
  that ``scan_out`` is strobed late in the low phase: a lane's chain passes its last
  bit to ``scan_out`` only when the clock falls. Strobed while the clock is high, a
  lane chain reads one cycle longer (the first release attempt's scan shift check).

The floorplan check counts changes of clock (and lane chain ends) against latches and
checks each latch's clock against its launching flop's, and the scan shift simulation
shifts through every latch at both levels.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change of function
or timing can be made in metal only. A cluster is a fixed set of sixteen RVT cells:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, NAND3x1, NOR3x1
     - one each
   * - NAND4xp75, XOR2x1, AOI22x1, OAI22x1
     - one each
   * - NOR4xp75
     - two
   * - SDFHx1 (the design's scan flop)
     - two
   * - TIELOx1, the cluster's tie cell
     - one

The flops give only QN, so an AND of register bits is a NOR of their outputs, and each
cluster has two four-input NORs. The kit has four-input NAND and NOR gates only in the
xp sizes, which synthesis and repair do not use. Gate inputs and every flop input (clock,
data, scan input and scan enable) are tied to the tie cell's output, and outputs are
left open. Gates are ``dont_touch``; flops are not, since that stops the tree builder,
but with every input tied they are neither clock sinks nor on a chain. Every spare's
name starts with ``spare_N_``, N being its cluster.

The spare stage runs inside the place stage, after global placement and before repair
and detailed placement. Candidate points lie on a 1.08 um grid wherever a cluster's
footprint (4.32 um wide, four rows) keeps clear of macros, their halos and blockages.
At the top, two clusters go first beside each lane's slip counter, whose 16 registers
sit with the tracker in the middle region (DR-29). The rest start at farthest-point
picks over the registers, move three times to the centroid of the registers nearest
them, and are added to until the level has about 1.6% of its cells at global placement
(about 1.5% of its final cells) and every register lies within the level's aim, 20 um in
the lane and 18.5 um at the top, where legalization moved one register's nearest cluster
0.6 um further. Each cluster joins the group of the region it stands in and is fixed
after detailed placement.

The spare census (``make check-spare_census``) counts each level's final layout by kind
and region, and fails outside 1.25 to 1.75% of the placed cells, beyond 20 um from any
register to its nearest cluster, on an input that is not tied by a spare tie cell, on an
output with a load, on a spare that is not fixed, and at the top on a slip counter
without two clusters of its own in a region within 20 um. It failed on release run 4's
layouts, which have no spares. The floorplan check, the scan shift check and the cell
census count the spare flops apart.

The spares are used by release 1.3, in which each lane's slip count saturates at
65,535: a 16-bit all-ones detect from four NOR4 and a NAND4, and the increment's
``slip_seen`` gated by an inverter and a NAND2, seven gates a counter. A trial of that
change on a copy of the routed top is in the run record release-1.2-base.

RTL freeze
----------

The RTL is frozen at commit 253e0e2, which set ``ANGLE_BITS`` to 7. The first full
pass through layout and sign-off at both levels called for no RTL change: the misses
it found at the top lay in the clock tree below the spine's taps and in the scan-enable
tree (run records cpe_top-cts-1 and cpe_top-route-1). Coverage is judged in CI by the
sign-off's coverage check at both levels, against 90% of lines and branches. Any later
RTL change needs a reason from a report, a review finding or a failing test, named in
its commit.
