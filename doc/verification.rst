Concertina-CPE verification plan
================================

The top-level testbench (``tb/cpe_tb.sv``) drives ``cpe_top`` from vector files that
the reference model writes, and compares every root cycle of ``dec_bits``,
``fec_symbols`` and ``fec_valid`` with the model. ``cpe_lane`` is tested where it
stands, through the top. The model (``model/cpe_model.py``) follows the design plan
and the interface specification bit for bit and cycle for cycle at the ports; it
models the register file only as far as the testbench needs expected read data.

Runs
----

Each run is selected by ``+test=NAME`` and reads ``tests/cases/NAME/``. The bench also
takes ``+period_ns=P`` for the root clock; ``clk_fabric`` runs at 4 ns, its first
rising edge 1.3 ns after the root's.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
     - findings
   * - ``workload``
     - all eight lanes in three groups, laser phase noise, constant offsets, pilots;
       prints ``FIGURE symbols_per_cycle N`` over the steady state; power activity
     - DR-9
   * - ``reset_root``
     - root reset alone in mid-traffic, a commit and a slip-count read during it
       (ERROR), the configuration sent again after it, a word in the first cycle
       the lanes accept, the tone of each possible seeding word next to a quadrant
       boundary and the words around it across
     - DR-5, DR-6, DR-7
   * - ``reset_fabric``
     - fabric reset alone in mid-traffic, the active configuration kept, an AHB
       write in the first cycle after release
     - DR-6, DR-7
   * - ``lane_change``
     - a lane unassigned and reassigned in mid-traffic, a lane moved between groups
       while the other lanes' outputs are checked
     - DR-5, DR-8
   * - ``slips``
     - true pi/2 phase jumps at several positions between pilots, on one lane of a
       two-lane group; every ``fec_`` word and a single count checked
     - DR-2, DR-3
   * - ``pilots``
     - pilots at each of the four ``sync_phase`` alignments, all 16 tracker inputs
       compared through the outputs
     - DR-4
   * - ``acquire``
     - acquisition from ``rx_tone`` in each quadrant, then nine re-acquisitions of every
       lane, each after the lanes are unassigned and assigned again while idle, and 16
       more after root resets while idle. The seeding word's tone is one angle step
       inside a quadrant boundary (some with I or Q at -512, some tiny and on an axis)
       and the tones of its neighbours are across it. Seeds up to three quadrants off slip once settled, every
       pair of lanes seeds an empty group together once, a block with a fourth-power sum
       of zero or on an axis follows each of the first nine seeds, and one re-acquisition
       is overdriven so that every derotated value saturates
     - DR-5
   * - ``tracker``
     - a phase step with K = 1 (settles in one update), and a group whose phase
       crosses +-pi; then regroupings while idle in which every lane seeds an empty
       group alone, lane 7 in each group with the unassigned lanes parked there
     - DR-1
   * - ``noisy_pilot``
     - one bad pilot changes nothing; a slip seen by two pilots counts once; on every
       lane a slip confirmed by a second pilot four words after the first
     - review cases 2 and 6
   * - ``seeding``
     - two lanes starting an empty group together, a one-lane group, a lane
       assigned while its group runs, two lanes assigned together as a new group in
       mid-traffic (seeding tones shaped as in ``reset_root``), an offset near a quadrant
       boundary
     - review cases 1, 4, 5
   * - ``config_resets``
     - commit, fabric reset alone, then root reset alone: the committed map returns,
       with the seeding tones shaped as in ``reset_root``
     - review case 3
   * - ``ahb``
     - every register, errors, byte and halfword transfers, back-to-back transfers, a
       commit while busy, slip count read and clear
     - DR-6, DR-12
   * - ``cut_read``
     - lanes 0 to 5 with slip counts of 2, 0, 1, 0, 3 and 1; a ``SLIP_COUNT`` read of
       lane 4 cut by a fabric reset of one edge two fabric cycles into its data phase
       (op 8), then reads of lanes 2, 0, 4, 1, 5 and 3, each against its own lane's
       count. The sign-off's bench takes twelve runs at most, so this one is judged by
       the own check ``bench_runs`` (``make check-bench_runs``) at both grades
     - C-25
   * - ``cut_commit``
     - lanes in three groups; a different shadow ``LANE_MAP``, then a ``CTRL`` write of 1
       cut by a fabric reset of three edges, the first of them the edge that ends its data
       phase. ``STATUS`` reads ``COMMIT_BUSY`` clear at the first address phase after
       the reset and 20 fabric cycles later, the shadow registers read their reset values,
       the lanes run on the old configuration to the end and the slip counts are read.
       Judged by ``bench_runs`` at both grades
     - interface specification, Resets

Resets
~~~~~~

Each reset has a run that asserts it alone in mid-traffic and makes an access in the
first cycle after it ends:

* ``reset_root`` asserts ``rst_root_n`` alone while all lanes carry traffic, and drives
  a word into the lanes in the first cycle they accept after the release (a commit
  and a slip-count read during the reset answer ERROR).
* ``reset_fabric`` asserts ``rst_fabric_n`` alone in mid-traffic, keeps the active
  configuration, and makes an AHB write in the first ``clk_fabric`` cycle after the
  release.

Register file crossings
~~~~~~~~~~~~~~~~~~~~~~~

The own check ``crossings_test`` (``make check-crossings_test``, one grade with
``GRADE=``) runs ``tests/crossings_tb.sv`` on ``cpe_top`` in the four-state simulator at
each grade's root period. The bench has its own AHB master, places an address phase at
a chosen point of the quarter period by stretching one low phase of ``clk_fabric``, and
writes each lane's count straight into the slip detector between quarter edges, since
no lane is assigned (``commit_both_reset`` and ``commit_fabric_cut`` assign lanes and
write no count). Its master keeps the last write's data on ``ahb_hwdata`` outside a write
data phase, through idle cycles and fabric resets, as AHB-Lite allows. Every transfer is
also checked for known ``ahb_hreadyout`` and ``ahb_hresp``, a two-cycle ERROR, a
zero-wait IDLE, the address phase taken at the first edge after a fabric reset, and an
end within 100 fabric cycles.

.. list-table::
   :header-rows: 1

   * - sweep
     - drives
     - judges
   * - ``slip_root_reset``
     - a ``SLIP_COUNT`` or ``SLIP_COUNT_CLEAR`` read, a root reset of 8 edges from 0 to
       40 ns after its address phase in 0.25 ns steps, at two points of the quarter
       period (644 trials)
     - ERROR, or OKAY with the count before the reset; 0 once the root runs again
   * - ``slip_fabric_cut``
     - a ``SLIP_COUNT`` or ``SLIP_COUNT_CLEAR`` read cut by a fabric reset of 1 to 3
       edges from the 1st to the 9th edge after its address phase, at eight points, with
       five slip-count reads behind it, one a clear (432 trials)
     - each later read returns its own lane's count; a cut clear clears its own lane
       unless the reset was low at the first edge of its data phase, and no other lane
   * - ``status_root_reset``
     - after a landed commit, root resets of 8 to 64 edges (17 lengths) at 16 points,
       ``STATUS`` read in every fabric cycle (272 trials)
     - ``ROOT_IN_RESET`` never reads 1 without ``COMMIT_BUSY``; afterwards ``STATUS``,
       ``STAMP``, ``STATUS`` read 0, not 0, 0
   * - ``commit_root_reset``
     - a commit, a root reset of 8 edges from 0 to 60 ns after its address phase in
       0.25 ns steps, ``STATUS`` and ``STAMP`` read in turn (241 trials)
     - as ``status_root_reset``, and a ``STAMP`` between two ``STATUS`` reads of 0 is not 0
   * - ``commit_both_reset``
     - with lane 6 running, a new ``LANE_MAP`` of seven lanes and its commit, OKAY at
       fabric edge F; ``rst_fabric_n`` low at F+1 alone and a root reset of 8 edges
       starting at 48 points of the fabric cycle of the commit's address phase, then a
       root reset alone (48 trials)
     - after each reset, with ``STATUS`` at 0: either ``STAMP`` 0 and no lane delivers a
       word, after both resets, or exactly the new map's lanes start, at the root edge
       that ``STAMP`` names plus 56, after both
   * - ``commit_fabric_cut``
     - with lane 6 running on a landed commit and new ``LANE_MAP``, ``GAIN`` and ``PILOT``
       values in the shadow registers, a ``CTRL`` write of 1 at 16 points of the quarter
       period, cut by a fabric reset alone of 1, 2 or 3 edges from the edge that ends its
       data phase, with ``HWDATA[0]`` still 1 at the first edge after it (48 trials)
     - a ``STATUS`` read at that edge reads 0, and again 20 fabric cycles later;
       ``STAMP`` keeps the first landing's value, the shadow registers read their reset
       values, and lane 6 alone runs on for 128 root cycles

One grade runs about 38,000 checks in 8 s. The runner fails the check when the
bench does not build, crashes, times out or prints no summary, and on an unparsed line,
a missing sweep or counts that do not add up. On the RTL of commit 8d704e7 it passes at
both grades (37,529 checks at 1.2 GHz and 38,279 at 1.125 GHz), and ``commit_both_reset``
gives nothing applied at 12 points at 1.2 GHz and 16 at 1.125 GHz and a landing at the
rest. Three patches are its bad inputs:

* ``tests/cases/checks/crossings_old_rtl.patch`` restores release 1.2's register file
  and slip detector. The first four sweeps fail at both grades (112, 108, 340 and 81
  failures at 1.125 GHz; 114, 90, 340 and 70 at 1.2 GHz): a read met by a root reset
  completes OKAY with 0 (C-24), a read behind a cut one returns another lane's count
  (C-25), and ``STATUS`` reads 0x2 early in a root reset (C-26). ``commit_both_reset``
  passes on it.
* ``tests/cases/checks/crossings_both_reset_rtl.patch`` restores release 1.2.1's register
  file. Only ``commit_both_reset`` fails, at 20 of 48 points at 1.2 GHz and 16 at
  1.125 GHz (40 and 32 failures): the new map's lanes run with ``STAMP`` at 0, and a
  later root reset sends nothing (C-29).
* ``tests/cases/checks/write_ctrl_reset_rtl.patch`` keeps the register file's
  ``write_ctrl_q`` through a fabric reset. ``commit_fabric_cut`` fails at all 48 points
  at both grades (144 failures): ``STATUS`` reads ``COMMIT_BUSY`` at the first edge after
  the reset, where the held ``HWDATA[0]`` commits the reset shadow registers, ``STAMP``
  moves and lane 6 stops. With ``HWDATA`` at 0 outside a write data phase the sweep
  passes on it.

``tests/test_crossings_test.py`` runs the design, the three patches (the last at both
grades), a missing bench and an unknown sweep.

Not covered: a fabric reset alone during a commit's send, a cut ``CTRL`` write in its
wait state while ``COMMIT_BUSY`` is set, a cut ``LANE_MAP``, ``GAIN`` or ``PILOT``
write, ``HWDATA[0]`` at 0 after a cut commit, a reset of both sides at
another edge of a send or with a slip-count read in flight, a paused ``clk_fabric``,
``COMMIT_BUSY`` clearing within 16 fabric cycles and staying set through the eight quiet
cycles, counts that change through real slips, and netlists. C-24's second symptom, ``STAMP`` at 0 with
``STATUS`` at 0, was not seen on release 1.2's RTL in this sweep or in one run of
``commit_root_reset`` at 16 points of the quarter period.

The ``cut_read`` run makes the same point through the locked bench. Its cut fails on
release 1.2's RTL at both grades (at 1.125 GHz the lane 2 read returns 2, lane 0's count,
at 922.439 ns) and passes on the repaired RTL; ``tests/test_bench_runs.py`` runs both. A sweep of eight clock alignments, delays
of 0 to 3 fabric cycles and one or two low edges failed on release 1.2's RTL only with
one low edge, at five or six of the 64 points a grade, so a pass of this run alone shows
little for other timings.

The ``cut_commit`` run checks that a fabric reset never commits (interface
specification, Resets) when it cuts a ``CTRL`` write at the edge that ends its data
phase. ``tests/cases/checks/commit_at_cut_rtl.patch`` takes the commit at that edge
regardless of the reset. On it the run fails at both grades: the first ``STATUS`` read
after the reset gives ``COMMIT_BUSY`` (at 570.439 ns at 1.125 GHz) and the lanes run on
the other shadow map. ``tests/test_bench_runs.py`` runs the patch at both grades. A
register file that keeps ``write_ctrl_q`` through a fabric reset
(``tests/cases/checks/write_ctrl_reset_rtl.patch``) passes this run, because the bench's
``HWDATA`` is 0 at the first edge after the reset, and is caught by the
``commit_fabric_cut`` sweep of ``crossings_test``. No run cuts a ``LANE_MAP``, ``GAIN``
or ``PILOT`` write, or a ``CTRL`` write in its wait state, and ``STAMP`` is not read after
the cut, because the setup commit lands on one of several edges.

Netlists
~~~~~~~~

The sign-off's bench check runs every run above on the RTL, and its gate-level check
runs every run on the synthesized netlist and on the final routed netlist of each
level, from three random starts and from all ones. Mutants and coverage are judged on
the RTL at both levels. The figures of the release run are in the README.

Mutants
~~~~~~~

The sign-off's mutant check runs every mutant against the same list as the bench
check, the ``+test=`` entries of ``designs/cpe_lane.json`` and ``designs/cpe_top.json``,
all on ``tb/cpe_tb.sv``. At the top level the mutants are drawn over ``cpe_top`` and its
lanes, and at the lane level in ``cpe_lane`` (instance ``u_lane[0]``). A mutant is
caught when a run fails or hangs.

Four mutants survived every run in release run 2. With ``test_mode`` at 0 none of them
changes a port of ``cpe_top`` or ``cpe_lane`` in any cycle under the inputs that the
interface specification allows, so no bench run can catch them and none was added for
them. With ``test_mode`` at 1 three of them do change a port (see Test mode below).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port changes
   * - ``cpe_top`` 10
     - ``test_enable`` of lane 3's slip corrector clock gate inverted, so the gate is
       always open in functional mode
     - the extra edges come only while lane 3 is unassigned, when the corrector holds
       its reset state
   * - ``cpe_top`` 13
     - lane 0's delay line resets ``valid_delay`` with bit 1 set
     - the stray valid leaves the delay line while ``pair_valid`` is low
   * - ``cpe_top`` 25
     - lane 2 sets the block arctangent's ``x_negative`` when ``block_sum_re`` is zero
     - with x = 0 the arctangent gives the same angle for either sign
   * - ``cpe_lane`` 26
     - bit 11 of ``block_sum_im`` inverted at its register's output
     - the half clock samples the block sum only in the second cycle of its hold, where
       the value is right

The numbers are release run 2's. The sign-off draws its mutants afresh from each RTL,
and in release runs 8 and 9 it reports the same three top-level survivors, with the
change of ``cpe_top`` 25 numbered 24.

``cpe_top`` 10
  The corrector's gate closes only while its lane is unassigned and no clear is
  running, and by then a clear or a root reset has put every flop that reaches an
  output or the detector in its reset state. The stopped lane drives zeros with its
  valids low, so the extra edges load 0 into ``fec_valid`` and ``fec_symbols`` again
  and keep ``pilot_pending`` low. Only ``write_addr`` counts on, and the clear that
  assigns the lane again resets it. This is a power-saving enable whose extra loads
  nothing uses. In ``acquire`` the mutant gave corrector 3 1264 edges with its gate
  enable low, and 1539 in ``tracker``, with no change at any port.

``cpe_top`` 13
  After a clear at quarter edge C the set bit leaves the delay line as ``read_valid``
  in cycle C+26, as if a word had been taken at C+2, inside the clear. The lane's
  valid for that word is ``read_valid`` and ``pair_valid``, and the first pair that
  the lane can take starts at C+6, so ``pair_valid`` first rises in cycle C+30. In
  ``reset_root`` the stray valid is in cycle 851 and ``pair_valid`` rises in cycle
  855, after the commit at edge 825. After a root reset every lane is unassigned and
  its clocks stop before the bit moves, so the stray valid only follows the clear
  that assigns the lane again.

``cpe_top`` 25
  With ``block_sum_re`` zero the arctangent's x is zero and the mutant turns its
  result q into HALF - q (HALF + q in place of -q when y is negative). The two agree
  only when q is exactly a quarter. From the y axis the vectoring always ends at or
  past the quarter, which the clamp makes exactly a quarter, and x = y = 0 gives
  angle 0 through ``zero_mid``. We simulated ``cpe_arctan`` alone with x = 0, every
  12-bit y and both signs of y, and got the same angle for either ``x_negative``
  (the same bench with x = 1 gives 26 differing angles). The reference model's
  ``atan_index`` also gives exactly a quarter for x = 0 and every nonzero y at seven
  angle bits. The faint blocks of ``acquire`` with a sum of 24j reach this case on
  lane 2.

``cpe_lane`` 26
  The register takes a new sum when ``phase[0]`` is set and otherwise reloads its
  own output, so with the inverted bit the sum reads wrong in the cycle after a load
  and right in the cycle after that, the second of the two root cycles in which the
  sum is stable. Every half-clock edge falls at the end of that second cycle, except
  while the root reset is asserted, when the half clock runs at the root rate. Its
  first extra edge comes one edge before the lanes enter reset, and the value it
  samples is never used because ``valid_step`` is reset at the next edge. In test
  mode both clocks run at the root rate, which the interface specification does not
  define for function, and there the mutant differs (see Test mode below).

``make check-mutant_compare`` (``scripts/mutant_compare.py``) repeats the comparison.
It builds each mutant from the RTL by the exact edits listed in
``tests/mutants/mutants.toml``, each of which must match once, renames the copy's
modules, and puts the mutant beside the unchanged RTL in one harness
(``tests/mutants/cpe_top_compare.sv``) that the locked testbench drives. Lanes 0 and 2
are mutated alone through a lane mask, and lane 3's corrector through a parameter. Every
output of ``cpe_top`` and every lane port is compared once in each root cycle and once
in each fabric cycle, from all-zero and from all-one flops, over the twelve runs and 40
random stimuli of 5,000 root cycles (``tests/mutants/random_cases.py``: root resets of 4
to 40 cycles, fabric resets, commits that assign and unassign lanes, reads of slip
counts, ERROR transfers, gaps in ``rx_valid`` and near-zero words). Every run is made
once with ``test_mode`` at 0 and once with it at 1. A probe counts the cycles in which
each mutation acts, and a mutant that never acts fails the check. With ``test_mode`` at
0 every mutant must be equal. With ``test_mode`` at 1 each must give the result that
``tests/mutants/mutants.toml`` records for it, equal or differs, and any other result
fails the check. The arctangent bench (``tests/mutants/arctan_tb.sv``) runs every y at
x = 0 with both signs.

On the RTL of commit c72bbe1 all four were equal in 454,050 compared cycles over 52
stimuli, while the mutations acted in 203,758 (top 10), 440 (top 13), 3,830 (top 25)
and 330,172 (lane 26) of them. The arctangent gave the same angle for both signs of x
at all 8,192 inputs, and 26 angles differed at x = 1. A visible mutant, which the
check offers as ``--mutant visible``, differs from cycle 353 on, and
``tests/test_mutant_compare.py`` holds that failure, an edit that matches twice or not
at all, a mutation that never acts and a missing simulator. The harness samples once
per cycle and clock, the bench's AHB master drives only NONSEQ and IDLE transfers with
``hsel`` high, and the comparison is a simulation, not a proof. No run was changed, so
the sign-off's mutant check counts the four as survivors again.

Test mode
^^^^^^^^^

The bench holds ``test_mode`` and ``scan_en`` at 0. Given ``+test_mode=1``, the harness
raises ``test_mode`` for both copies from the first edge and prints the value it used,
and the check fails when a run reports another value. At 1 every clock gate is forced
open, the divider gates included, so the half and quarter clocks carry every root edge
(Concertina-CPE integration notes, Clocks). The interface specification defines no
function in test mode (Concertina-CPE interface, cpe_top ports), so the model's
expected outputs do not hold there. The bench fails every test-mode run, and only the
two copies are compared.

``scan_en`` stays at 0, as in capture. We did not run it toggling. In the RTL,
``scan_en`` and ``scan_in`` reach only an unused reduction in each lane and
``scan_out`` is tied to 0, because the chains are stitched after placement. A toggling
``scan_en`` therefore drives no flop and no port in either copy.

With ``test_mode`` at 1, over the same twelve runs and 40 random stimuli from both
starts (453,598 root cycles for each mutant), we got these results. A first
difference is the first one in the order in which the check runs the stimuli.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
     - first difference
     - stimuli that show it
   * - ``cpe_top`` 10
     - differs
     - cycle 350 of ``seeding``, ``fec_valid[3]`` and ``fec_symbols[511:384]``
     - 41 of 52, ``seeding`` and all 40 random
   * - ``cpe_top`` 13
     - differs
     - cycle 804 of ``config_resets``, ``dec_bits[15:0]``
     - 41 of 52, ``config_resets`` and all 40 random
   * - ``cpe_top`` 25
     - equal
     - none, with the mutation acting in 7,124 cycles
     - 0 of 52
   * - ``cpe_lane`` 26
     - differs
     - cycle 350 of ``workload``, ``fec_symbols[127:0]``
     - 52 of 52

``cpe_top`` 10
  In functional mode the argument rests on the stopped lane. In test mode lane 3's own
  gates are open as well, so the unassigned lane keeps taking ``rx_valid``, because
  ``lane_reset`` comes only from ``rst_n`` and the clear. Its slicer raises
  ``soft_valid`` once words arrive. The RTL's corrector, forced open, carries these
  words to ``fec_valid[3]`` and ``fec_symbols``. The mutant's gate follows
  ``lane_enable || clear``, which is low, so its corrector holds zeros. In ``seeding``
  lane 3 is still unassigned when its ``soft_valid`` rises in cycle 328, and from cycle
  350 ``fec_valid[3]`` is 1 in the RTL and 0 in the mutant.

``cpe_top`` 13
  The half clock runs at the root rate, so the phase extraction gives ``est_valid``
  sooner and ``pair_valid`` can rise before the stray valid leaves the delay line. In
  ``config_resets`` the committed map returns after the root reset and clears lane 0
  at edge 774.
  ``pair_valid`` rises in cycle 799 (C+25, where functional mode gives C+30) and the
  stray valid leaves in cycle 800 (C+26). The mutant's lane 0 then passes one extra
  word, with ``soft_valid`` and ``dec_bits[15:0]`` wrong in cycle 804 and
  ``fec_valid[0]`` in cycle 826. The other eleven bench runs stayed equal.

``cpe_top`` 25
  With x = 0 the arctangent gives the same angle for either sign of x, whichever
  clock drives it, so the mutant stays equal in test mode.

``cpe_lane`` 26
  With the half clock at the root rate, the phase extraction takes the block sum at
  every root edge, including the cycle after a load, where bit 11 is wrong. Lane 0's
  ``est_phase`` first differs in cycle 311 of ``workload``, and ``fec_symbols[127:0]``
  in cycle 350.

In the same check run, with ``test_mode`` at 0, all four were equal in 454,050 cycles
with the same probe counts as above. The test-mode comparison is part of ``make
check-mutant_compare``. ``tests/test_mutant_compare.py`` runs top mutants 10 and 25 in
test mode, a recorded result that does not match, the visible mutant in test mode, and
a harness whose ``test_mode`` does not reach the copies. No bench run holds
``test_mode`` high, since the model gives no expected outputs for test mode, so the
sign-off's mutant check still cannot catch top mutants 10 and 13 or lane mutant 26.

Vector files
------------

All files are read with ``$readmemh``, one line per root cycle or command, cycle 0
being the bench's first root edge. N is the number of root cycles.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - bits of a line
   * - ``meta.hex``
     - 4
     - N, first and last-plus-one cycle of the throughput window, number of
       variants V
   * - ``rx_ctrl.hex``
     - N
     - 20: [16] ``rst_root_n``, [15:8] ``rx_pilot``, [7:0] ``rx_valid``
   * - ``rx_tone.hex``
     - N
     - 160: ``rx_tone``
   * - ``rx_sym.hex``
     - N
     - 1024: ``rx_symbols``
   * - ``exp_dec.vK.hex``
     - N
     - 128: ``dec_bits`` in cycle t, variant K
   * - ``exp_fec.vK.hex``
     - N
     - 1032: ``{fec_valid, fec_symbols}`` in cycle t, variant K
   * - ``exp_mask.hex``
     - N
     - 1: the cycle's outputs are compared
   * - ``ahb.hex``
     - commands
     - 128: ``{op, a, b, c}``, 32 bits each

Line t of ``rx_*`` is what the ports hold just before edge t. Line t of ``exp_*`` is
what the outputs hold just before edge t+1. Variants exist where a commit in
mid-traffic may land on one of several quarter edges; the bench records every output
and compares at the end against the variant that ``STAMP`` selected (variant 0 when
no command selects one).

AHB commands, executed in order on ``clk_fabric``; consecutive transfers go back to
back, with the next address phase in the current data phase:

.. list-table::
   :header-rows: 1

   * - op[7:0]
     - command
     - a, b, c
   * - 0
     - end of list
     -
   * - 1
     - write
     - address, data; op[8] is the expected ``ahb_hresp``, op[11:9] is ``ahb_hsize``
       when op[12] is set (2 otherwise)
   * - 2
     - read
     - address, expected data, compare mask; op[8] and op[12:9] as for a write
   * - 3
     - wait for root cycle
     - cycle number; waits until the bench's root cycle count reaches it
   * - 4
     - idle
     - number of ``clk_fabric`` cycles
   * - 5
     - poll
     - address, value, mask; reads until the masked data equals the value, fails
       after 1000 reads
   * - 6
     - select variant
     - base; reads ``STAMP`` and selects variant ``STAMP - base``, which must be below
       V
   * - 7
     - fabric reset
     - number of ``clk_fabric`` cycles with ``rst_fabric_n`` low, released just
       after an edge
   * - 8
     - fabric reset that cuts the outstanding transfer
     - number of ``clk_fabric`` edges with ``rst_fabric_n`` low, and the fabric cycles
       into the data phase before it begins; the transfer in its data phase is
       abandoned, and the next address phase meets the first edge with the reset high

The bench drives ``ahb_hwdata`` to 0 outside a write data phase, so no vector file can
show a fault that needs ``HWDATA`` outside one. AHB-Lite leaves it undefined there, and
the own check ``crossings_test`` holds the last write's data instead (Register file
crossings).

The bench ends with ``BENCH PASS`` when every compared cycle and every command
matched, and with ``BENCH FAIL`` and the first mismatches otherwise. A watchdog ends a
run that passes N + 2000 root cycles.

Slip-count reads in the generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/gen_cases.py`` keeps a running bound on the root cycle that its AHB commands
reach, and each ``Commands.wait`` resets the bound to the cycle it waits for.
``Commands.slip_read`` charges a slip-count read ``fabric_cycles(4, 3 * QUARTER)``,
which is 30 root cycles at the 4.5:1 root-to-fabric ratio of ``tests/cases`` and 31.2
at the 4.8:1 ratio of ``tests/cases-1200``. ``simulate_case`` puts the model's snapshot
for the first read after a wait at the first quarter edge from 20 cycles after the
wait, and each later one 4 root cycles after the one before.

In the register file a read waits for the snapshot handshake to the quarter clock and
back. Alone it takes up to 7 fabric cycles (31.5 and 33.6 root cycles). A read that
follows another also waits for the first handshake to return to zero, and takes 9 or 10
fabric cycles (up to 45 and 48 root cycles). We found the same figures by tracing the
handshake in the twelve locked runs of each set and by counting its edges over a sweep of
clock alignments. The bench's wait therefore often comes due while reads are still
running, and the commands after it run late.

.. list-table::
   :header-rows: 1

   * - vectors
     - snapshots after the window the generator checks
     - commits after their candidate edges
   * - ``tests/cases``, 4.5:1
     - 45 of 113, by up to 89 cycles
     - ``ahb`` at 1225 (candidates to 1149)
   * - ``tests/cases-1200``, 4.8:1
     - 56 of 113, by up to 153 cycles
     - ``acquire`` at 1225 and 1301 (to 1205 and 1289), ``tracker`` at 1609 (to 1605),
       ``ahb`` at 1301 (to 1149)

The bench passed all 24 runs of the trace all the same. The late commits of
``acquire`` and ``tracker`` land while every lane is idle, with no ``rx_valid`` until
cycles 1323 and 1639. The late commit of ``ahb`` carries the map that is already
active. Every slip-count read compares all 32 bits, so no count moved between the
model's snapshot and the RTL's.

The locked vectors stay as they are. A later release changes the slip count, which then
saturates at 65,535 where it now wraps, and regenerates its vectors. Its generator must
charge a slip-count read that follows another at least 10 fabric cycles and a single
read 7, and must put the model's snapshot and clear edges where the register file takes
them.
