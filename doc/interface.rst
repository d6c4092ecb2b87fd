Concertina-CPE interface
========================

This is what is seen at the ports and registers of ``cpe_top`` and ``cpe_lane``,
cycle by cycle. The arithmetic is in the Concertina-CPE design plan, section Arithmetic.

Conventions
-----------

* Root edges are numbered. Cycle t is the root period that follows edge t.
* A root-domain input "taken at edge t" is the value that the port holds just
  before edge t. A root-domain output "in cycle t" is the value after edge t.
* s(t) is the value of the root counter ``sync_phase`` in cycle t.
* Lane l of a lane bus of width W is bits ``[W*l +: W]``.

cpe_top ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - notes
   * - ``clk_root``
     - in
     - 1
     -
     - 1.125 GHz, 200 MHz in shift mode
   * - ``clk_fabric``
     - in
     - 1
     -
     - 250 MHz. ``clk_fabric`` may stop, except from when ``rst_root_n`` goes low
       until ten ``clk_fabric`` cycles after it goes high.
   * - ``rst_root_n``
     - in
     - 1
     - asynchronous
     - symbol-domain reset, synchronized inside
   * - ``rst_fabric_n``
     - in
     - 1
     - fabric
     - AHB HRESETn, a synchronous reset
   * - ``rx_symbols``
     - in
     - 8 x 128
     - root
     - four X then four Y symbols, 8-bit I and Q
   * - ``rx_tone``
     - in
     - 8 x 20
     - root
     - pilot-tone phasor, I in ``[9:0]``, Q in ``[19:10]``
   * - ``rx_valid``
     - in
     - 8 x 1
     - root
     - the word is a real symbol word
   * - ``rx_pilot``
     - in
     - 8 x 1
     - root
     - symbols 0 and 4 of the word are pilots
   * - ``dec_bits``
     - out
     - 8 x 16
     - root
     - hard decisions, one pair of bits a symbol
   * - ``fec_symbols``
     - out
     - 8 x 128
     - root
     - slip-corrected soft symbols
   * - ``fec_valid``
     - out
     - 8 x 1
     - root
     -
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 79
     - fabric
     - AHB-Lite slave
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - fabric
     - registered
   * - ``test_mode``, ``scan_en``
     - in
     - 2
     - static, shift
     - 0 in functional mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9 each
     - shift
     - chains 0 to 7 on the root, 8 on the fabric clock

cpe_lane ports
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - notes
   * - ``clk_root``, ``clk_half``
     - in
     - 1 each
     -
     -
   * - ``rst_n``
     - in
     - 1
     - root
     - synchronized at the top
   * - ``sync_phase``
     - in
     - 2
     - root
     - s(t) in cycle t
   * - ``cfg_lane_enable``
     - in
     - 1
     - root
     - changes only at quarter edges
   * - ``rx_symbols``, ``rx_tone``, ``rx_valid``, ``rx_pilot``
     - in
     - 150
     - root
     - as at the top
   * - ``dec_bits``
     - out
     - 16
     - root
     -
   * - ``soft_symbols``, ``soft_valid``, ``soft_pilot``, ``soft_tag``
     - out
     - 132
     - root
     - derotated word, its valid, pilot marker and slip tag
   * - ``est_phase``, ``est_valid``
     - out
     - 2 A + 5
     - half
     - {u1, u0}, held for a quarter period
   * - ``grp_phase``, ``grp_tag``
     - in
     - A + 4
     - root
     - the lane's phase and slip tag from the tracker
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 10
     - shift
     -

Normal operation
----------------

Software writes the group map, gains and known pilot, then commits. At the commit's
quarter edge every newly assigned lane clears itself, refills and acquires, and the
tracker seeds it. From then on each lane takes one word every root cycle and returns
its hard decisions 28 cycles later and its corrected soft word 50 cycles later,
whatever the rest of the block does.

Blocks and pairs
  The words taken at edges t and t+1 with s(t) = 2 form the first block of a pair,
  and those at t+2 and t+3 the second. A block is valid when both words were taken
  with ``rx_valid`` high, outside reset and outside a lane clear. ``est_phase`` holds
  ``{u1, u0}`` of a pair from edge t+16 to t+20, and ``est_valid`` is high when both
  blocks were valid.

Outputs
  ``dec_bits`` of the word taken at edge t is in cycle t+28, and ``soft_*`` of that
  word leaves the lane in the same cycle. ``fec_symbols`` and ``fec_valid`` of the
  word are in cycle t+50. The word's valid is ``rx_valid`` of the word and
  ``est_valid`` of its pair. While a word's valid is low its ``dec_bits``,
  ``soft_symbols`` and ``fec_symbols`` are zero, as are its ``soft_pilot`` and
  ``soft_tag``.

Derotation
  The four words of a pair are derotated by ``grp_phase`` as it stands after the
  tracker update that used that pair's ``est_phase`` (quarter edge t0+22), and carry
  that update's ``grp_tag`` as ``soft_tag``. The lane's ``grp_phase`` input register
  takes the phase at t0+24.

Tracker
-------

At each quarter edge Q (s(Q) = 0) the tracker captures every lane's ``est_phase`` and
``est_valid``, and updates its states from the values it captured at Q-4, with the
configuration and detector decisions in effect before edge Q. The update at Q
therefore belongs to the pair taken from edge Q-22.

A lane is active when the configuration assigns it. A commit that assigns a lane, or
moves it to another group, marks it seed-pending. An active lane that is not
seed-pending is established, and an established lane is settled once its settle count
is zero. A lane is ready in an update when it is active and its captured
``est_valid`` is high. In each update:

* A ready, seed-pending lane is seeded. If its group has no established lane, the
  lowest-numbered such lane of the group seeds the group (``x = u1 << F``, its offset
  0, settle count 0, so it tracks at once), and every other lane seeded into that
  group in the same update takes ``o = (u1 << F) - x_new`` with a settle count of
  ``SETTLE_UPDATES``. Otherwise the lane takes ``o = (u1 << F) - x_old`` and the same
  settle count. Seeding leaves the slip tag unchanged.
* Ready, settled, established lanes are the group's tracking members, and their
  innovations update the group's state. A group with no tracking member keeps its
  state.
* Ready, established lanes learn their offset. A settling lane's count falls by one
  in every update.
* A settled, established lane takes the slip step when the detector's decision
  differs from its tag. A lane that is seeded in an update takes no slip step in it.
* An inactive lane and an empty group keep their values.

``grp_phase`` and ``grp_tag`` follow the updated values from edge Q+2 at the lane,
with the state of the group that the configuration gives after edge Q.
After a root reset all states, offsets, tags and decisions are zero and no lane is
active. A commit that changes only gains or the known pilot changes no state.

Slip detection and correction
-----------------------------

The corrector of lane l takes each valid word with ``soft_pilot`` set, holds its two
pilot symbols and tag, and the detector judges it at the first quarter edge at or
after cycle t+30 (t being the edge at which the word entered the lane). Of pilot words
that fall due at the same quarter edge, only the last is judged. The detector keeps,
for each lane, the last pilot's absolute quadrant ``q_prev`` and the decision D. When a
new pilot gives q equal to ``q_prev`` and different from D, D takes q, and the lane's
slip counter counts one at the next quarter edge. ``q_prev`` always takes q. While a
lane is not a settled, established lane, the detector sets ``q_prev`` and D to its tag
and judges nothing. At a quarter edge the detector uses the lane's settle state and
tag and the ``PILOT`` register as they stood before that edge.

A pilot interval is a valid pilot word and the words after it up to the next valid
pilot word. The corrector rotates each word by ``(D' - tag) mod 4``, where tag is the
word's own ``soft_tag`` and D' is the decision held in the cycle in which the
interval's pilot word is rotated (cycle t_p+49). Because the next pilot's decision is
ready by then, each interval is corrected by the decision that its successor
confirmed. Words before the first valid pilot word after a reset or clear are
not rotated, because a lane's tag survives the clear.

Lane enable and clear
---------------------

``cfg_lane_enable`` changes only at a quarter edge C. The lane and its corrector then
clear: every one of their flops takes its reset value at edges C+1 to C+4, their
clock gates open, and the first word is taken at C+5. The words in flight are lost.
An unassigned lane then stops its clocks and drives zeros with its valids low. A
newly assigned lane starts its first pair at C+6 (s = 2), seeds its unwrap from the
first valid block and raises ``est_valid`` with its first valid pair, so its first
valid output is a word of that pair. The tracker and the detector keep their state
for the lane across a clear.

Resets
------

Root reset
  ``rst_root_n`` must stay low for at least eight root cycles, with ``clk_root`` and
  ``clk_fabric`` running. It is synchronized by two root flops. If it is low at edge
  A, the top's root flops are held in reset from edge A+2 and the lanes' from A+3. If
  it is high at edge R after being low, the top's root flops take data from edge R+2
  and the lanes' from R+3, and s(R+1) = 0, s(R+3) = 2, which starts a pair. The reset
  leaves every lane unassigned, so a lane takes its first ``rx_`` word at C+5 after
  the quarter edge C that applies the configuration again. Every clock gate is open
  during the reset, and all outputs of the root domain are zero. The active
  configuration is lost.

  While the root is in reset, its side answers a commit or snapshot request at once
  without acting on it. No configuration is applied, and no count is recorded or
  cleared. The fabric side then treats the send as not landed and sends its
  committed copy again, without a write, once the root has left reset.

Fabric reset
  ``rst_fabric_n`` acts on ``clk_fabric`` edges. The shadow registers and the bus
  interface return to their reset values, and the transfer in its data phase is
  abandoned. The committed copy, a pending send, and a commit or snapshot handshake in
  flight are kept, so a fabric reset never commits and never loses a commit that was
  accepted. A slip-count read raises its snapshot request at the first ``clk_fabric``
  edge of its data phase, or, while an earlier snapshot's handshake is still in flight,
  at the first edge after it has returned to idle. A read that a fabric reset abandons
  after its request was raised still takes its snapshot, ``SLIP_COUNT_CLEAR`` still
  clears that lane's count, and the next slip-count read waits until that snapshot has
  returned. A read abandoned before then, as by ``rst_fabric_n`` low at the first edge
  of its data phase, takes no snapshot and clears nothing. The root domain runs on unchanged. The
  first address phase taken is the one at the first ``clk_fabric`` edge at which
  ``rst_fabric_n`` is high.

  The committed copy and a pending send are cleared when a fabric reset finds the
  root in reset, or the root enters reset before the fabric side has seen it running
  after the fabric reset (as at power-on). Such a reset of both sides also ends any
  handshake in flight, and for eight ``clk_fabric`` cycles after it the fabric side
  raises no new request and ``COMMIT_BUSY`` stays set, so that an acknowledge still on
  its way cannot complete a later transfer.

  A commit's send that such a reset meets is either not applied, or applied by the
  root as it leaves reset. In the second case the fabric side keeps the committed copy
  and takes the landing's quarter count into ``STAMP`` at the end of the eight cycles,
  as after a fabric reset alone, so a later root reset sends the copy again. A
  snapshot that such a reset meets may likewise still be taken as the root leaves
  reset, and a ``SLIP_COUNT_CLEAR`` then restarts its lane's count. The count is still
  0 from the root reset at that point, since a lane counts a slip only after its first
  pilot words, so nothing read later differs.

Register file
-------------

Word registers at ``ahb_haddr[11:0]``; the upper address bits are not decoded. Only
aligned word transfers (``ahb_hsize`` = 2) are supported.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43504501
     -
   * - 0x004
     - ``CTRL``
     - WO, reads 0
     -
     - [0] COMMIT
   * - 0x008
     - ``STATUS``
     - RO
     - 0x3 in a reset of both sides
     - [0] COMMIT_BUSY, [1] ROOT_IN_RESET
   * - 0x00C
     - ``STAMP``
     - RO
     - 0 at a root reset, kept by a fabric reset
     - [15:0] quarter count of the last applied configuration
   * - 0x010
     - ``LANE_MAP``
     - RW
     - 0
     - lane l: [4l+2:4l] group, [4l+3] assigned
   * - 0x014
     - ``GAIN``
     - RW
     - 0x640
     - [7:0] state gain K (128 is one), [11:8] offset shift KO
   * - 0x018
     - ``PILOT``
     - RW
     - 0
     - [0] X pilot I sign, [1] X Q sign, [2] Y I sign, [3] Y Q sign (1 negative)
   * - 0x020 + 4l
     - ``SLIP_COUNT``
     - RO
     - 0 at a root reset, kept by a fabric reset
     - [15:0] lane l's slip count, read through a snapshot
   * - 0x040 + 4l
     - ``SLIP_COUNT_CLEAR``
     - RO
     - 0 at a root reset, kept by a fabric reset
     - as ``SLIP_COUNT``, and clears lane l's count

Transfers
  IDLE and BUSY transfers get a zero-wait OKAY and do nothing. ``ahb_hburst`` and
  ``ahb_hprot`` are not used. Register reads and writes have no wait state. A read
  that directly follows a write to the same register returns the written value.
  Reads of the unused field bits return 0.

ERROR
  A transfer gets the two-cycle ERROR response and changes nothing when its size is
  not a word, its address is not aligned or not in the table, it writes a read-only
  register, it is a commit while ``COMMIT_BUSY`` is set or the root is in reset, or it
  reads a slip count while the root is in reset. A slip-count read that a root reset
  meets gets ERROR, or completes with a count recorded before the reset.

Commit
  Writing 1 to ``CTRL[0]`` copies the shadow ``LANE_MAP``, ``GAIN`` and ``PILOT`` into
  the committed copy and sets ``COMMIT_BUSY``. The copy is sent to the root by a
  request and acknowledge handshake. The request rises at the first ``clk_fabric``
  edge after the commit's data phase, and the root side applies the copy at the
  fourth quarter edge after that (the fifth where the request changes close to a
  quarter edge). It records that edge's quarter count in ``STAMP`` and then
  acknowledges. The quarter count is zero in reset and counts quarter edges after it,
  so the edge that applied a configuration is ``R + 1 + 4 * STAMP``. A send that a
  fabric reset meets lands once.

  This handshake and the snapshot's (see Slip counts) are four-phase request and
  acknowledge handshakes, each end synchronized by two flops. A request, once raised,
  stays high until its acknowledge is seen, through a reset of either side. The data
  it carries (the committed copy, or the snapshot's lane and clear flag) and the data
  returned with the acknowledge (the quarter count for ``STAMP``, or the snapshot
  count) stay unchanged while the other side may take them. A new request is raised
  only when the previous handshake has returned to idle, so an acknowledge never
  completes a later transfer.

  ``COMMIT_BUSY`` reads 1 from the commit until the handshake has returned to idle,
  whenever ``ROOT_IN_RESET`` reads 1 with a configuration committed, after a root
  reset until the send after it has landed, and during a reset of both sides and the
  eight ``clk_fabric`` cycles after it (see Resets). A ``STATUS`` read that directly follows
  the commit reads ``COMMIT_BUSY`` set. While neither reset acts, ``COMMIT_BUSY``
  reads 0 within 16 ``clk_fabric`` cycles of the data phase. A write to ``CTRL`` while
  ``COMMIT_BUSY`` is set or the root is in reset has one wait state, because only its
  data tells whether it commits, and then gets ERROR if bit 0 is set and OKAY
  otherwise.

Slip counts
  Each lane has a 16-bit count that wraps. A read of ``SLIP_COUNT`` or
  ``SLIP_COUNT_CLEAR`` holds ``ahb_hreadyout`` low while a snapshot request, carrying
  the lane and a clear flag, crosses to the root (see Commit). At the next quarter
  edge the root side records the lane's count with that edge's increment included,
  and for ``SLIP_COUNT_CLEAR`` restarts the count at 0, so no increment is lost or
  counted twice. The count returns with the acknowledge, and the read then completes
  with it.

Orders that are free
  Fabric and root events that meet within the synchronizers' two cycles may land in
  either order. ``STAMP`` tells software, and the testbench, which quarter edge a
  commit took.

SRAMs
-----

Each ``cpe_sram_64x64`` has one write port and one read port on the same clock. A
read and a write of the same address at one edge return the old word. Neither the
delay line nor the lookback buffer does this, and an assertion in each of them
fails if one does outside reset.
