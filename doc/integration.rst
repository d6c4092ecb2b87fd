Concertina-CPE integration notes
================================

``cpe_top`` recovers the carrier phase of eight DP-QPSK subcarriers. Eight hardened
lanes (``cpe_lane``) stand in a column along the west edge, one per subcarrier, and the
top's own tracker, slip correctors, lookback SRAMs and AHB-Lite register file lie east
of them. Every root cycle the block takes 64 symbols from the equalizer on the west
edge and returns their hard decisions there 28 cycles later. The slip-corrected soft
symbols leave for the FEC on the east edge 50 cycles after their symbols came in
(Concertina-CPE interface, Normal operation). Clocks, resets, the register bus and the
test pins enter on the north edge.

These notes are for the chip team that integrates the block from this repository
alone. Release 1.2.2 is the design of release run 9 (commit 61db4af), which ran ``make
signoff`` in a fresh clone with an empty build folder: release 1.2 with the register
file's crossings repaired, laid out with spare cells, closed with the 1.2 GHz
constraints and signed off at 1.2 GHz and at 1.125 GHz (see Speed grades). Its
hand-off views were made (see Hand-off views).
Release 1.2.1 was the design of release run 8 (commit 78bfabc), release 1.2 that of
release run 5 (commit 5a17bb6), release 1.1 that of release run 4 (commit 953dfca), and
release 1.0 that of release run 2 (commit 108e986), at 1.125 GHz alone. Each
figure below names the run that gave it; where a table still gives release run 2's
figures, they are release 1.0's layout and are labelled so.

Speed grades
------------

The block is sold at 1.2 GHz (``clk_root`` 833.333 ps, ``clk_half`` 1,666.667 ps,
``clk_quarter`` 3,333.333 ps) and at 1.125 GHz (888.889, 1,777.778 and 3,555.556 ps),
with ``clk_fabric`` at 4 ns and the scan shift at 5 ns at both. Setup uncertainty is 3%
of each period and hold uncertainty 8 ps. The port budgets are the same shares at both
grades: ``rx_`` and ``dec_`` 65% of the root period outside the block, ``fec_`` 40%,
AHB-Lite 2 ns. The hand-off's constraints come in one file for each level, mode and
grade (``cpe_top.func.1200.sdc``, ``cpe_top.func.1125.sdc`` and so on), each with its
root period set at its head, and the Liberty and SPEF views serve both grades.

.. list-table::
   :header-rows: 1

   * - figure, release run 9 (commit 61db4af)
     - 1.2 GHz
     - 1.125 GHz
   * - ``cpe_lane`` sign-off, setup at SS and hold
     - SIGNOFF PASS, +15.1 ps, +10.5 ps
     - SIGNOFF PASS, +32.9 ps, +10.5 ps
   * - ``cpe_top`` sign-off, lanes by their views
     - SIGNOFF PASS, +16.0 ps, +10.9 ps
     - SIGNOFF PASS, +33.8 ps, +10.9 ps
   * - flat timing of the whole design, setup at SS and hold at FF
     - +17.5 ps, +8.3 ps
     - +35.3 ps, +8.3 ps
   * - static IR drop, lane and top
     - 0.846%, 1.07%
     - 0.795%, 1.01%
   * - power at the workload, top with the lanes (estimate)
     - 361.4 mW
     - 342.1 mW

The design's behaviour at its ports is release 1.0's, cycle for cycle, on the three
related clocks, except in the register file where a reset of one side meets a commit
or a slip-count read, which release 1.2.1 repaired (Concertina-CPE interface, Resets
and Register file). Where a commit or snapshot crosses between ``clk_fabric`` and the root
clocks, the root cycle at which it lands follows the ratio of the clocks (4.8 root
cycles to a fabric cycle at 1.2 GHz, 4.5 at 1.125 GHz). The testbench vectors of each
grade are in ``tests/cases-1200`` and ``tests/cases``.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die, width by height
     - 145.152 um by 579.072 um
     - release run 9 (commit 61db4af)
   * - die area
     - 84,053.5 um2, against the specification's goal of at most 85,000 um2
     - release run 9 (commit 61db4af)
   * - utilization, cells and macros over the core
     - 68.5%
     - release run 9 (commit 61db4af), routed layout
   * - placed cells, top level, spares included
     - 52,944
     - release run 9 (commit 61db4af)
   * - lane die, width by height
     - 96.768 um by 60.48 um (5,852.5 um2)
     - release runs 8 and 9 (commits 78bfabc, 61db4af), one layout
   * - macros
     - 8 ``cpe_lane``, 16 ``fakeregfile_64x64`` SRAMs
     - design

The core is the whole die. Rows, taps and end caps reach every edge, and there is no
margin inside the die edge. From west to east the floorplan holds a 5 um strip of port
buffers, the lane column (lane 0 at the north, channels of about 10 um between lanes),
a 12 um clock spine, the logic column, the lookback column with each lane's SRAM pair
beside its lane, and a 6 um strip of ``fec_`` output registers. A 24 um strip along the
north edge holds the clock unit.

.. list-table::
   :header-rows: 1

   * - edge
     - pin layer
     - ports
     - pins
   * - west
     - M4
     - ``rx_symbols``, ``rx_tone``, ``rx_valid``, ``rx_pilot``, ``dec_bits``
     - 1,328
   * - east
     - M4
     - ``fec_symbols``, ``fec_valid``
     - 1,032
   * - north
     - M5
     - ``clk_root``, ``clk_fabric``, ``rst_root_n``, ``rst_fabric_n``, the AHB-Lite
       ports, ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 137
   * - south
     -
     - none
     - 0
   * - whole die
     - M9
     - ``VDD``, ``VSS`` (see Supply and power)
     - 13 straps each

Pin positions along an edge come from the flow's pin placement, which keeps 1 um clear
of the corners. The design does not fix them, and they move from run to run. The
hand-off LEF gives the positions to use (see Hand-off views).

Layers and keep-outs
--------------------

The specification limits the top's signals and clocks to M7 and its supply to M9.
Signals route on M2 to M7 (M1 is left to the cells' own pins), and the clock trunks run
on M6 and M7 in the spine. Over a lane, M1 to M6 are closed by the lane's abstract and
the top routes on M7 only.

.. list-table::
   :header-rows: 1

   * - layer
     - in the block
     - for the chip over the die
   * - M1 to M7
     - cells, signals, clock trunks, supply straps on M5, M6 and M7
     - blocked
   * - M8
     - VDD and VSS straps, 1.6 um wide, a pair every 10.8 um, running east to west
     - no signal of ours, tracks between the straps
   * - M9
     - VDD and VSS straps, 1.6 um wide, a pair every 10.8 um, running north to south,
       which are the supply pins
     - no signal of ours, tracks between the straps

The top's hand-off LEF closes M1 to M7 over the whole die and carries the supply pins
on M9 alone. We have not looked at coupling from chip wires routed on M8 or M9 between
our straps.

Inside the block every lane and SRAM has a 2 um placement halo, and soft blockages keep
logic out of the channels between lanes while still taking repair buffers. We set no
halo for the chip around the block.

Supply and power
----------------

The block has one supply, VDD and VSS. The lanes' supply pins are their M6 straps,
which the top's M7 straps cross and join. Above them the top has a mesh on M8 and M9.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - VDD to VSS spacing (um)
     - pitch (um)
     - covers
   * - M5
     - 0.12
     - 0.072
     - 5.4, and 1.08 over the SRAMs
     - the die outside the lanes
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - the die outside the lanes
   * - M7
     - 0.544
     - 0.5
     - 10.8
     - the whole die
   * - M8
     - 1.6
     - 1.6
     - 10.8
     - the whole die
   * - M9
     - 1.6
     - 1.6
     - 10.8
     - the whole die, supply pins

Supply enters the block only on M9, over 13 VDD and 13 VSS straps that run the full
height of the die. The top's sign-off configuration names no feed points of its own, so
the static IR analysis holds VDD and VSS ideal along every M9 strap (the sign-off's
note in release run 2 reads "static, with ideal supplies: VDD over its 13 pin shapes
on M9"). The measured drop is therefore counted from the M9 straps down. It holds only
if the chip's grid keeps every strap at the supply along its length. The drop from the
bumps to our M9 is the chip's, and it lies outside the specification's split.

The specification shares static IR drop out as 1% inside the lane and 2% in the top,
because the two add (Concertina-CPE design plan, Budgets).

.. list-table::
   :header-rows: 1

   * - figure
     - limit (specification)
     - result
     - run
   * - static drop in the lane, from its M6 pins
     - 1% of VDD
     - 0.386% on VDD (2.7 mV), 0.347% on VSS
     - release run 2 (commit 108e986)
   * - static drop in the top, from its M9 straps
     - 2% of VDD
     - 1.38% on VDD (9.6 mV), 1.22% on VSS
     - release run 2 (commit 108e986)
   * - power of the block on the workload
     -
     - 334.9 mW
     - release run 2 (commit 108e986)
   * - power of one lane on the workload, its two SRAMs included
     -
     - 25.16 mW
     - release run 2 (commit 108e986)
   * - power of each SRAM, as the sign-off counts it
     - counted at 1.2 mW
     - 6.9 to 7.0 mW
     - release run 2 (commit 108e986)

In release run 2 a lane cell sees at most about 1.8% of VDD below the M9 straps on
VDD and 1.6% on VSS, the sums of the two levels' worst drops on each rail, within the
3% that the two shares add up to.

Power is the sign-off's figure on the final netlist with extracted wires, at the
activity of the testbench's ``workload`` run (all eight lanes in three groups, laser
phase noise, constant offsets and pilots) and at the sign-off's default corner, which
is typical. The top's sign-off counts each lane at the 25.16 mW of the lane's own
sign-off, so the block's 334.9 mW is 201.3 mW for the eight lanes, 111.1 mW for the
top's 16 SRAMs and 22.5 mW for the top's own cells. There is no power figure at SS or
FF.

The specification counts each SRAM at 1.2 mW. The sign-off takes the power of the
SRAM's typical Liberty view on the workload, 5.7 to 5.8 mW, and its macro power is that
sum plus 1.2 mW for every SRAM. The 32 SRAMs therefore carry about 184 mW more than the
specification's count, in the power and in the IR drop. The sign-off gives both as
estimates for this reason.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - comes from
     - functional period
     - shift period
   * - ``clk_root``
     - north pin, driven by the chip's balanced clock tree, which the block shares
       with the equalizer
     - 888.889 ps (1.125 GHz)
     - 5,000 ps (200 MHz), the tester's shift clock
   * - ``clk_fabric``
     - north pin, the clock of the AHB-Lite interconnect, asynchronous to
       ``clk_root``. ``clk_fabric`` may stop, except from when ``rst_root_n`` goes
       low until ten ``clk_fabric`` cycles after it goes high.
     - 4,000 ps (250 MHz)
     - 4,000 ps, for chain 8
   * - ``clk_half``
     - clock gate on ``clk_root`` in the clock unit, rising on every second root edge
     - 1,777.778 ps
     - carries ``clk_root``
   * - ``clk_quarter``
     - clock gate on ``clk_root`` in the clock unit, rising on every fourth root edge
     - 3,555.556 ps
     - carries ``clk_root``

The divided clocks are edge-aligned with the root, and paths between the three related
clocks are single-cycle (Concertina-CPE design plan, Clocks). The block has one
``clk_root`` pin for both rates. Any mux between the functional clock and the shift
clock belongs to the chip.

From release 1.2 each lane's ``clk_half`` pin is driven by its own copy of the
divider gate, beside that lane's ``clk_root`` tap on the spine, so that both of a lane's
clock pins share the root trunk down to the tap. ``clk_half`` is created on the
original gate and on the eight copies, which keep its name with ``_lane_N`` added.

``test_mode`` is static. The chip holds it at 0 in functional mode. At 1 it forces
every clock gate open, the divider gates included, so that all three related clocks
carry ``clk_root``. It stays at 1 through shift and capture.

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Cells and nets carry
derates of 5% early and late, and the SRAMs 10%.

Insertion delay from the pin to the registers:

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
     - limit at SS
     - run
   * - ``clk_root``, latest register
     - 552.0
     - 369.7
     - 600 ps (specification)
     - release run 2 (commit 108e986), own clock check
   * - ``clk_half``, latest register
     - 548.2
     - 350.4
     - 715 ps (specification)
     - release run 2 (commit 108e986), own clock check
   * - ``clk_quarter``, latest register
     - 578.3
     - 391.5
     - 715 ps (specification)
     - release run 2 (commit 108e986), own clock check
   * - earliest sink, an SRAM read clock in a lane
     - 468.3
     - 305.0
     -
     - release run 2 (commit 108e986), own clock check
   * - ``clk_root``, mean arrival at the top's registers
     - 544.1
     - 364.5
     -
     - release run 2 (commit 108e986), sign-off
   * - ``clk_root``, the top's port register furthest from that mean
     - 560.4
     - 375.9
     - within 44.4 ps of the mean (sign-off)
     - release run 2 (commit 108e986), sign-off
   * - ``clk_quarter``, mean arrival at the top's registers
     - 566.1
     - 385.0
     -
     - release run 2 (commit 108e986), sign-off
   * - ``clk_fabric``, mean arrival at the top's registers
     - 80.5
     - 47.9
     -
     - release run 2 (commit 108e986), sign-off
   * - ``clk_root`` at the lanes' pins, placement estimate
     - 372.5 to 373.1
     - not estimated
     -
     - release run 2 (commit 108e986), clock tree stage
   * - ``clk_root`` at the lanes' pins, late, flat
     - 359.9 to 367.6
     - 248.2 to 252.9
     -
     - release run 2 (commit 108e986), own clock check
   * - lane, from its ``clk_root`` pin
     - 193.3
     - 108.0
     -
     - release run 2 (commit 108e986), lane's Liberty views
   * - lane, from its ``clk_half`` pin
     - 194.6
     - 107.0
     -
     - release run 2 (commit 108e986), lane's Liberty views

The mean arrivals are the sign-off's, over the top's own registers with each lane timed
by its view. The top has no ``clk_half`` register of its own, so ``clk_half`` reaches
only the lanes. The lane figures are the ``max_clock_tree_path`` arcs of the lane's SS
and FF Liberty views at 0 ps input slew, rising, and they grow by 3 to 4 ps at 10 ps of
slew. The clock tree stage estimates the arrival at the lanes' pins at SS only, before
routing.

Our own clock checks time the flat top with each lane's netlist and parasitics, with
the 5% derates. They give the latest register of each clock against the
specification's limits, the earliest sink (an SRAM read clock, led by 50 ps on
purpose) and the arrival of ``clk_root`` and ``clk_half`` at every lane's pins. All of
them passed in release run 2.

The lanes were built for a pin-arrival budget of 55 ps at SS and 40 ps at FF, which is
the late arrival of either ``clk_root`` or ``clk_half`` at a lane's pins against the
early arrival of the other, less the common path's credit up to the spine's entry buffer
(Concertina-CPE design plan, Pin-arrival budget). The spine balances its two trunks on
placement estimates, and the routed branches can still bring one pin of a lane well
ahead of the other. The ECO stage therefore trims the spine at each lane's pins on the
routed wires. It measures both pins of every lane and puts a delay buffer ahead of the
earlier one wherever they differ by more than 5 ps (Concertina-CPE design review, C-8).
In release run 2 the routed ``clk_half`` reached lanes 4 to 7 between 12.0 and 15.1 ps
before ``clk_root`` at SS, and one ``BUFx3_ASAP7_75t_SL`` ahead of ``clk_half`` at each
of these lanes left every lane within 3.2 ps by the ECO stage's own timing.

The pin arrivals at each lane in release run 2, from our own clock check on the flat
top, with the common path's credit (6.2 ps at SS, 3.2 ps at FF) taken off:

.. list-table::
   :header-rows: 1

   * - lane
     - SS, root late against half early (ps)
     - SS, half late against root early (ps)
     - FF, root late against half early (ps)
     - FF, half late against root early (ps)
   * - 0
     - 44.7
     - 38.8
     - 31.6
     - 28.3
   * - 1
     - 45.1
     - 38.5
     - 32.0
     - 28.1
   * - 2
     - 41.8
     - 43.2
     - 29.6
     - 31.6
   * - 3
     - 41.8
     - 43.2
     - 29.7
     - 31.6
   * - 4
     - 42.9
     - 42.3
     - 32.8
     - 28.1
   * - 5
     - 41.4
     - 43.2
     - 31.7
     - 28.9
   * - 6
     - 40.6
     - 43.7
     - 31.3
     - 29.1
   * - 7
     - 39.7
     - 44.5
     - 30.8
     - 29.5

The worst lane reads 45.1 ps at SS (lane 1) and 32.8 ps at FF (lane 4), which leaves
9.9 ps and 7.2 ps of the budget. In release run 1, before the trim and with lane 3's
clock tap moved away from its pin, lane 3 read 56.9 ps at SS and 40.9 ps at FF.

Port budgets count from the mean arrival of the clock at the block's registers, at each
corner. The constraints and the sign-off take as reference the register nearest that
mean. The budgets in the next section hold only if the equalizer's registers on
``rx_`` and ``dec_bits`` and the FEC's registers on ``fec_`` are clocked at that same
arrival, at every corner. To the chip's tree, the ``clk_root`` pin is a sink with the
block's mean insertion behind it, about 545 ps at SS and 365 ps at FF in release
run 2.

The block's tree is about 1.5 times slower at SS than at FF. A chip tree to the
equalizer and the FEC that scales differently moves their registers against our
reference at one corner or the other. Any offset comes out of the outside share for
setup and out of the outside minimum delay for hold. The inside has nothing to give,
because the inputs into the lanes keep only a few ps at both corners. In release run 2
the sign-off, with the lanes by their views, gave setup of +3.3 ps at SS on an input
into lane 7 and hold of +8.3 ps at FF on an input into lane 3. Flat timing gave hold
of +2.3 ps at FF on an input into lane 5.

The same rule applies to the interconnect's registers on the AHB-Lite ports against
the mean arrival of ``clk_fabric``. An offset there is small against a budget of
2,000 ps each way.

Port budgets
------------

Each budget is the time outside the block, counted from the reference arrival of the
port's clock. The minimum delay outside is 0 on every clocked port. Functional mode,
with ``test_mode`` and ``scan_en`` at 0:

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - outside, max
     - notes
   * - ``rx_symbols``, ``rx_tone``, ``rx_valid``, ``rx_pilot``
     - in
     - ``clk_root``
     - 65%, 577.8 ps
     - straight to the lanes' input registers through the top's port buffers
   * - ``dec_bits``
     - out
     - ``clk_root``
     - 65%, 577.8 ps
     - from the lanes' output registers
   * - ``fec_symbols``, ``fec_valid``
     - out
     - ``clk_root``
     - 40%, 355.6 ps
     - from the top's east registers
   * - AHB-Lite inputs, ``rst_fabric_n``
     - in
     - ``clk_fabric``
     - 2,000 ps
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``clk_fabric``
     - 2,000 ps
     - registered
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk_root``
     - 10%, 88.9 ps
     - nominal, the tester holds them still
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - ``clk_fabric``
     - 40%, 1,600 ps
     - nominal, the tester holds them still
   * - ``rst_root_n``
     - in
     - asynchronous
     - at most 888.9 ps from the pin to the synchronizer's first stage
     - no hold check
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - held at 0
     -

On the west ports, 65% outside leaves 311 ps inside, less 27 ps of uncertainty. At the
lane's own pins the lane is constrained with 73% of the root period outside on its
``rx_`` inputs and 69% on ``dec_bits``. The rest goes to the top's port buffers and
wire and, on the inputs, to the derates on the top's longer clock path to the reference
register (Concertina-CPE design plan, Budgets).

Shift mode, with ``test_mode`` and ``scan_en`` at 1:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max
   * - ``rx_*``, ``dec_bits``, ``fec_*``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_root`` at 5,000 ps
     - 2,000 ps (40%)
   * - AHB-Lite ports, ``rst_fabric_n``, ``scan_in[8]``, ``scan_out[8]``
     - ``clk_fabric`` at 4,000 ps
     - 2,000 ps
   * - ``rst_root_n``
     - asynchronous
     - at most 888.9 ps to the synchronizer, as in functional mode

What the block assumes outside:

* A ``BUFx4_ASAP7_75t_R`` drives every input, the clock pins included, and every output
  drives 10 fF.
* The outside registers are clocked at the reference arrival (see Clocks).
* ``rx_`` changes no earlier than the reference arrival. An equalizer register clocked
  earlier than the reference needs that much delay on its path.
* ``dec_bits`` and ``fec_`` may change as soon as the reference arrival plus the 8 ps
  hold uncertainty. A capturing register's hold time, and any lateness of its clock,
  must be covered by its own path.
* The documents say nothing of what the equalizer does with ``dec_bits`` before its
  first register. Whatever logic it has must fit in the 577.8 ps.

Resets
------

No flop in the block has an asynchronous reset, because the scan flops have no reset
pin. Both resets are synchronous inside, and each acts only while its clock runs.

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - minimum width
     - clock that must run
   * - ``rst_root_n``
     - active low, asynchronous at the pin, synchronized by two ``clk_root`` flops
     - eight root cycles
     - ``clk_root`` and ``clk_fabric``
   * - ``rst_fabric_n``
     - active low, the AHB-Lite HRESETn, synchronous to ``clk_fabric``
     - one ``clk_fabric`` edge, and at power-on see below
     - ``clk_fabric``

Root reset alone (Concertina-CPE interface, Resets). If ``rst_root_n`` is low at root
edge A, the top's root flops are held in reset from edge A+2 and the lanes' from A+3.
If it is high at edge R after being low, the top's root flops take data from edge R+2
and the lanes' from R+3. During the reset every clock gate is open and every
root-domain output is zero. The reset leaves every lane unassigned and loses the active
configuration. Once the root has left reset, the fabric side sends its committed copy
again without a write, and a lane takes its first ``rx_`` word at C+5 after the
quarter edge C that applies it.

Fabric reset alone. The shadow registers and the bus interface return to their reset
values. The committed copy, any pending send and a handshake in flight are kept, so a
fabric reset never commits and never loses an accepted commit. The root domain runs
on unchanged.

Both resets together. A fabric reset that finds the root in reset, or a root reset
that starts before the fabric side has seen the root running after a fabric reset,
clears the committed copy and any pending send, as at power-on. A commit whose send
such a reset meets is either not applied, or applied as the root leaves reset. In the
second case ``STAMP`` names the landing, the copy is kept and a later root reset sends
it again. Software tells the two apart by reading ``STAMP`` once ``STATUS`` reads 0.

The two resets need no order between them. At power-on both clocks must run, and both
resets must be low together at three or more ``clk_fabric`` edges.

No port takes a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - ports
     - during the root reset
     - during the fabric reset
   * - ``rx_*``
     - ignored, and taken again from C+5 after the configuration is applied
     - taken as usual
   * - ``dec_bits``, ``fec_symbols``, ``fec_valid``
     - zero
     - as usual
   * - AHB-Lite
     - served. A commit, or a slip-count read, gets ERROR. ``STATUS.ROOT_IN_RESET``
       reads 1
     - no transfer taken. ``ahb_hreadyout`` is high, ``ahb_hresp`` OKAY and
       ``ahb_hrdata`` zero. The first address phase taken is the one at the first
       ``clk_fabric`` edge with ``rst_fabric_n`` high

The block has no stall and no ready on the symbol ports. Words that arrive while a lane
is in reset, cleared or unassigned are dropped, and the FEC sees ``fec_valid`` low for
them.

Scan
----

The block has full scan with nine chains. Each of chains 0 to 7 starts at its
``scan_in`` pin, passes through one lane's four chains and then through an eighth of
the top's own flops on the related clocks, and ends at its ``scan_out`` pin. Chain 8
holds the top's ``clk_fabric`` flops alone. Lengths are counted in flops, as the scan
stage's logs of release run 2 (commit 108e986) give them.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - contents, in order
     - length
   * - l = 0 to 7
     - ``scan_in[l]``, ``scan_out[l]``
     - ``clk_root`` (``clk_half`` and ``clk_quarter`` carry it)
     - lane l's chains 0 to 3 (481, 482, 481 and 482 flops), then the top's flops of
       that band (648 on chains 0 and 4, 649 on the others)
     - 2,574 on chains 0 and 4, 2,575 on the others
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_fabric``
     - the top's ``clk_fabric`` flops
     - 170

The lane has 1,926 scan flops and the top's own netlist 5,360, of which 5,190 are on
chains 0 to 7 and 170 on chain 8. A lockup latch adds no shift cycle at the next flop,
so a chain of the top takes as many shift cycles as it has flops.

Chains are ordered by clock and stitched by location. A chain changes clock only where
its band holds the end of one clock's flops and the start of the next. At each change
of clock, and at the end of each lane chain, a lockup latch stands beside the
launching flop. The latches are placed as ``DLLx1_ASAP7_75t_R``, and the repair may
resize them or change their threshold voltage: in release run 2 the top's latch is a
``DLLx3_ASAP7_75t_SL`` and the lane's ``scan_lockup_4`` a
``DLLx1_ASAP7_75t_L``. It is clocked from that flop's clock net and is open
while that clock is low, so the next flop sees the shifted bit half a period after its
own edge, whatever the skew between the two trees. The top's chains end at the tester
with no latch.

In release run 2 each lane has 5 lockup latches, one at its single change of clock
and one at the end of each of its four chains. The top has 1, on chain 6, where its
band passes from ``clk_root`` flops to ``clk_quarter`` flops. Chain 6 therefore runs
through 6 latches, the other chains 0 to 7 through 5, and chain 8 through none, 41 in
the block. The latches were laid out and signed off in that run, and our own shift
simulation shifted every chain by its length, 4 of 4 in the lane and 9 of 9 in the
top.

While the chains shift, ``test_mode`` and ``scan_en`` are both 1. Chains 0 to 7 shift
on ``clk_root`` at 5,000 ps and chain 8 on ``clk_fabric`` at 4,000 ps, with 2,000 ps
outside on every scan port (see Port budgets).

``scan_en`` feeds a buffer tree of ``BUFx4_ASAP7_75t_R`` with at most 24 loads per
buffer, built by the scan stage and repaired for slew after the clock tree. It is a
constant in both constraint modes, so its change between shift and capture is not
timed, and neither is a change of ``test_mode``. The tester must let ``scan_en`` settle
through the tree before the next clock edge. No constraint mode times capture
(``test_mode`` at 1, ``scan_en`` at 0), and we have not timed it.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their base layers, for changes made
later in metal only. They are grouped in clusters of sixteen RVT cells, each with its own
tie cell:

.. list-table::
   :header-rows: 1

   * - cell in a cluster
     - count
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``NAND3x1``, ``NOR3x1``,
       ``NAND4xp75``, ``XOR2x1``, ``AOI22x1``, ``OAI22x1``
     - one each
   * - ``NOR4xp75``
     - two
   * - ``SDFHx1`` (scan flop, QN only)
     - two
   * - ``TIELOx1``
     - one

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - share of placed cells
     - farthest register from a cluster
     - run
   * - ``cpe_lane`` (each copy)
     - 20
     - 320
     - 1.50%
     - 18.0 um
     - release run 9 (commit 61db4af)
   * - ``cpe_top``, own cells
     - 57, of which 18 in the middle region
     - 912
     - 1.72%
     - 18.2 um
     - release run 9 (commit 61db4af)

Two of the top's clusters stand beside each lane's slip counter in the middle region,
with the tracker. Every spare is named ``spare_N_K``, N being its cluster and K its place
in it (``spare_N_tie`` for the tie cell), is fixed in place, and has every input,
clock, data, scan input and scan enable of the flops included, tied to its cluster's
``spare_N_low`` net and its output open. The gates are ``dont_touch``. The flops are on
no scan chain and no clock tree, and the block's scan lengths above leave them out.
The hand-off netlists and SPEF carry the spares as ordinary cells with tied inputs, so
equivalence and crossing tools see nothing of them.

A metal-only change takes a spare's inputs off its tie net and onto the nets it needs,
and its output onto the loads it drives, reroutes those nets, and leaves every cell and
filler where it is. In this kit the cells' pins are on M1, so the change redoes the V1
vias onto the pins it touches as well as the routing layers. The project's own trial of
such a change, on a copy of release 1.2's routed top, made each lane's slip count
saturate with 56 spare gates within 6.9 um of their counters and passed the sign-off's
frozen check with the cells and fill unchanged (run record release-1.2-base, Trial). It
was not repeated on release 1.2.1's layout. After such a
change the hand-off views must be written again.

Hand-off views
--------------

``make handoff`` writes the views for the chip into ``build/handoff/``, one folder for
each level, from the final layout that ``make signoff`` leaves:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.odb``
     - the routed database
   * - ``LEVEL.gds``
     - the GDS, with the lanes merged into the top's and each SRAM as an empty cell
   * - ``LEVEL.lef``
     - the abstract, with the supply pins on the level's top supply layer alone (M9 for
       the top, M6 for the lane) and the signal layers closed over the whole die (M1 to
       M7 for the top, M1 to M6 for the lane)
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - a timing model for each corner
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - the netlist without and with supply pins, with fillers, taps and decaps left out
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the parasitics for each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints for each mode, standalone, under a header of what the integrator
       must supply
   * - ``manifest.txt``, beside the two folders
     - the size and SHA-256 of every file, the commit the views were built from, and
       whether the work tree was clean

Each timing model and SPEF is written in a session that loads its corner alone, with
the functional constraints less their driving cells, which the model would otherwise
count into every arc. The top's sessions read the lane's hand-off Liberty of the same
corner. The three SPEF files of a level come from the same extraction rules, since the
kit has one rules file. The top's SPEF holds its own nets only, and each lane's
parasitics are in the lane's SPEF.

The header of each SDC lists what the integrator must supply:

* the source latency of every clock at its port, as ``set_clock_latency -source``,
  since the constraints set none
* the drive and load of the ports, in place of the ``BUFx4_ASAP7_75t_R`` and 10 fF
  that the block assumes

It also notes that the constraints source the sign-off's SDC helper for the proc
``at_mean_arrival``, which is not part of the hand-off. The proc returns the port
delays' clock and, once the Tcl variable ``::clock_tree_built`` is 1, the register
nearest the clock's mean arrival as reference. Where the helper is missing, a proc of
the same name must be supplied.

The hand-off views of release 1.2.2 were written by ``make handoff`` in a clean work
tree of commit 61db4af whose final databases and GDS of both levels have the same
SHA-256 as those of release run 9, with the constraints of both grades. The manifest is
in the run records (release-9-handoff). Releases 1.2 and 1.2.1 had no hand-off views.

The hand-off views of release 1.1 were written by ``make handoff`` from the databases
of release run 4, with the constraints of both grades. The manifest, with each file's
size and SHA-256, is in the run records (release-4-handoff). It names commit 953dfca
and a work tree that was not clean, because the run's ``--record`` had rewritten the
sign-off figures. Against release run 3 the constraint files and both LEF abstracts
keep their checksums; every other view changed with the lane's hold buffers and input
flops. Release 1.0's views are those of release run 2 (release-2-handoff, commit
108e986).

Sign-off status
---------------

.. list-table::
   :header-rows: 1

   * - level and grade
     - verdict
     - setup at SS, hold
     - run
   * - ``cpe_lane-1200``
     - SIGNOFF PASS, 28 checks
     - +15.1 ps, +10.5 ps at FF in both modes
     - release run 9 (commit 61db4af)
   * - ``cpe_top-1200``, lanes by their views, merged GDS
     - SIGNOFF PASS, 29 checks
     - +16.0 ps, +10.9 ps at FF
     - release run 9 (commit 61db4af)
   * - ``cpe_lane`` at 1.125 GHz
     - SIGNOFF PASS, 28 checks
     - +32.9 ps, +10.5 ps
     - release run 9 (commit 61db4af)
   * - ``cpe_top`` at 1.125 GHz
     - SIGNOFF PASS, 29 checks
     - +33.8 ps, +10.9 ps
     - release run 9 (commit 61db4af)
   * - ``cpe_top`` flat, lanes by their netlists and parasitics, 1.2 GHz
     - PASS, own flat timing check
     - +17.5 ps, +8.3 ps at FF
     - release run 9 (commit 61db4af)
   * - ``cpe_top`` flat, 1.125 GHz
     - PASS, own flat timing check
     - +35.3 ps, +8.3 ps at FF
     - release run 9 (commit 61db4af)

Both modes were timed at SS, TT and FF. The top's worst setup at 1.2 GHz is on an
``rx_symbols`` input into lane 4, its worst hold at FF on a scan path in the tracker, and
the lane's hold at FF is +10.5 ps in shift mode as in functional mode. Flat, with each
lane's netlist and parasitics, the worst hold at FF is +8.3 ps in functional mode, and in
shift mode flat timing gave +148.6 ps of setup at SS and +10.1 ps of hold at FF. The
router's own timing on the routed top gave +14.3 ps of setup at SS and +11.0 ps of hold
at FF after the ECO stage, which swapped 846 cells to LVT; on the lane +16.5 ps and
+10.7 ps.

Release run 8 (commit 78bfabc, release 1.2.1) read the same at the lane and +0.3 ps and
+5.8 ps at the top at 1.2 GHz, with flat timing at +14.4 ps and +4.8 ps.

Release run 5 (commit 5a17bb6, release 1.2) read +9.3 ps and +11.6 ps at the lane and
+7.4 ps and +10.6 ps at the top at 1.2 GHz, with flat timing at +7.9 ps and +6.1 ps.

Release run 4 (commit 953dfca, release 1.1) read +15.6 ps and +0.3 ps (shift mode) at
the lane and +6.5 ps and +10.6 ps at the top at 1.2 GHz, with flat timing at +2.9 ps and
+4.4 ps.
Release run 3 (commit e298bc2), the first release of the grade, read +6.9 ps and
+2.3 ps at the lane and +4.5 ps and +2.2 ps at the top at 1.2 GHz, with flat hold at FF
missed by 0.6 ps. The figures of release 1.0 (release run 2, commit 108e986) were
+4.5 ps and +13.8 ps at the lane and +3.3 ps and +8.3 ps at the top, at 1.125 GHz, with
flat timing met at +4.6 ps and +2.3 ps.

The sign-off counts only the checks that apply. In release run 9 these were not
applicable:

.. list-table::
   :header-rows: 1

   * - check
     - levels
     - reason
   * - antenna
     - both
     - the kit has no antenna rules
   * - frozen
     - both
     - the configuration freezes nothing
   * - rebuilt
     - both
     - no rebuilt view is listed
   * - faults
     - both
     - no fault is listed for the run
   * - record
     - both
     - the run wrote its figures to the records instead of comparing them
   * - levels
     - ``cpe_lane``
     - the lane holds no hardened block

The locked files stood beside the clone, so the lock check ran and passed at every
level and grade. Release run 2 had no such reference and counted one check fewer.

What the release run did not meet
---------------------------------

Release run 9 met every target of both grades that a check judges. Flat timing takes
the port delays' reference register among the lanes' registers and credits no common
path to it, so its worst hold at FF is 2.6 ps below the sign-off's. The top's hold buffers were counted by endpoint and their causes named in
release 1.2, but none was fixed at the clock (Concertina-CPE design review, C-20).

Some figures still rest on estimates:

* The SRAM (``fakeregfile_64x64``) has a typical timing view only, which the
  constraints derate by 10% early and late at SS and FF. Every timing figure of a path
  through an SRAM is an estimate, the SRAM clock lead of 50 ps included.
* The sign-off counts each SRAM's power as its typical Liberty power on the workload
  plus 1.2 mW, so the power figures and the IR drop are estimates as well (see Supply
  and power).

Some margins are thin:

* Flat hold at FF is +8.3 ps at both grades.
* The top's spare share is 1.72%, against the census's limit of 1.75%.

At the top each chain ends on one of the top's flops, so ``scan_out`` changes after the
rising edge of the shift clock. A lane's own ``scan_out``, at the lane's boundary, changes
only after the falling edge.

What is open or rests on estimates
----------------------------------

* The sign-off times the lanes by their views, and its worst hold at FF is 2.6 ps above
  that of flat timing (+10.9 ps against +8.3 ps in release run 9).
  Flat timing picks its reference register among the lanes' registers too and has
  differed from the views by several ps on the inputs into the lanes (Concertina-CPE
  design plan, Budgets), so a chip team that times the block flat with another
  reference may see figures that the sign-off does not.
* The inputs into the lanes keep only a few ps at both corners, set by the budgets, the
  derates on the common spine and the lanes' own input windows, which SLVT hold buffers
  and input flops widen (Concertina-CPE design plan, The west window).
* The SRAM (``fakeregfile_64x64``) has no layout. The GDS holds it as an empty cell,
  and DRC and LVS took it as a black box. Its timing and power are estimates (see What
  the release run did not meet).
* IR drop was analysed with ideal supplies along every M9 strap and no feed points from
  the chip. Power exists only at the typical corner.
* The sign-off's DRC ran on a sample of windows, 174 of the top's 870 and 36 of the
  lane's 70, and did not judge the markers in the rules that stock blocks also break
  (126,835 in the top, 11,631 in the lane). The kit has no LVS deck, so LVS traced the
  metal to the cells' pins without extracting devices, and the top's LVS stopped at the
  lanes' pins.
* The top's timing model in the hand-off views has not been compared with flat timing.
* Capture is not timed, nor are the changes of ``scan_en`` and ``test_mode``. Our own
  shift simulation runs through the chains without delays, which shows how they are
  connected and not their timing. In release run 2 it read the netlists of the
  placement stage. It now reads the final netlists, and passed on those of release run 2
  when run on its databases afterwards (4 of 4 lane chains, 9 of 9 top chains). No
  test patterns or fault coverage exist.
* The equivalence checker compares synthesized netlists against the RTL, with the SRAMs
  as black boxes and without looking at glitches on clocks and resets or at crossings.
  The records give its result for the lane only. It does not compare the netlists after
  scan, clock trees and repair. The sign-off's own comparison with the RTL held
  ``scan_en`` and ``test_mode`` at 0, left out the ``scan_out`` ports and is not a full
  proof. In release run 2, 328 of the top's 20,974 compare points and 732 of the lane's
  6,234 rest on 20,000 random cycles.

Steps by tool (Tools, Versions):

.. list-table::
   :header-rows: 1

   * - step
     - run by
   * - synthesis
     - the installed synthesis tool
   * - floorplan, scan, placement, clock tree, routing and ECO
     - the installed router
   * - RTL and gate-level simulation
     - the installed simulator
   * - equivalence of the synthesized netlist to the RTL
     - the installed equivalence checker
   * - sign-off timing, power, IR drop, DRC and LVS
     - the sign-off command, with open tools
   * - netlists and parasitics for our own clock checks and the crossings report
     - the installed router
   * - timing in our own clock checks and the crossings report
     - open tools
   * - shift simulation of the scan chains
     - the installed simulator
   * - GDS merge and pictures
     - open tools

None of the installed tools ran a sign-off check, the GDS merge or the timing of our
own clock and crossing checks.
