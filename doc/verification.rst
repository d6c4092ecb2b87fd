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

Four mutants survived every run in release run 2. None of them changes a port of
``cpe_top`` or ``cpe_lane`` in any cycle under the inputs that the interface
specification allows, so no run can catch them and none was added for them.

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
  define for function.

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
counts, ERROR transfers, gaps in ``rx_valid`` and near-zero words). A probe counts the
cycles in which each mutation acts, and a mutant that never acts fails the check. The
arctangent bench (``tests/mutants/arctan_tb.sv``) runs every y at x = 0 with both signs.

On the RTL of commit c72bbe1 all four were equal in 454,050 compared cycles over 52
stimuli, while the mutations acted in 203,758 (top 10), 440 (top 13), 3,830 (top 25)
and 330,172 (lane 26) of them. The arctangent gave the same angle for both signs of x
at all 8,192 inputs, and 26 angles differed at x = 1. A visible mutant, which the
check offers as ``--mutant visible``, differs from cycle 353 on, and
``tests/test_mutant_compare.py`` holds that failure, an edit that matches twice or not
at all, a mutation that never acts and a missing simulator. The harness samples once
per cycle and clock, the bench's AHB master drives only NONSEQ and IDLE transfers with
``hsel`` high, and the comparison is a simulation, not a proof. Top mutant 10 in test
mode is not covered, since the bench holds ``test_mode`` low and the RTL's scan outputs
are tied. No run was changed, so the sign-off's mutant check counts the four as
survivors again.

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

The bench ends with ``BENCH PASS`` when every compared cycle and every command
matched, and with ``BENCH FAIL`` and the first mismatches otherwise. A watchdog ends a
run that passes N + 2000 root cycles.
