cpe_lane clock tree 1: SRAM clock pins
======================================

Netlist: the lane as synthesized from the RTL of 88b9956 (15,328 cells, 1,881
registers), placed by the committed front end (cpe_lane-place-3, seed 1). The
tree is built from ``clk_root`` and ``clk_half`` through the lane's two clock
gates with BUFx4, BUFx8 and BUFx12f (RVT), clock wires estimated on M5, at most
24 sinks a leaf and 40 ps of skew. The constraints are then read again with the
tree built, and setup and hold are repaired with SS and FF loaded together
(hold margin 10 ps). Figures are on placement estimates, derates included.

Cause
-----

The two SRAMs hang on the root tree by ``wclk`` and ``rclk``, each pin loading
25 fF, and need 50 ps of hold at every corner on their inputs. In a first run
their pins were taken off the net for the tree build and then joined to the
leaf net whose driver stood nearest. Those two leaves then carried 50 fF more
than the others, and the SRAMs were clocked after every register of the tree
rather than before (the tree builder had put the registers at 173.6 to
186.3 ps at SS)::

    network latency u_delay_line.u_sram_x.u_macro/rclk   245.4  (SS, late derate)

Hold repair then took 1,044 buffers, most of them on the SRAMs' data, address
and enable inputs. The same placement with the SRAM pins on the leaf nets left
127 SRAM inputs under hold at FF (worst -40.7 ps), while their setup slack at
SS was 329 ps.

Fix
---

Each SRAM now gets a BUFx12f of its own, placed 3 um from its clock pins and
driven from the gated root net (``u_root_gate`` output) that feeds the first
level of the register tree. The SRAMs are clocked at 130 ps at SS and 71 ps
at FF (early derate), against up to 207 and 123 ps at the registers. Before
repair, no SRAM input is left among the hold misses. After repair the SRAM
inputs keep 241.7 ps of setup slack at SS and 16.1 ps of hold slack at FF.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - hold buffers
     - cells
     - area (um2)
   * - cpe_lane-cts-1-leaf
     - nearest leaf net
     - 19.4
     - 10.0
     - 1,044
     - 17,603
     - 2,932.6
   * - cpe_lane-cts-1
     - own buffer on the gated root net
     - 16.7
     - 9.7
     - 552
     - 17,133
     - 2,898.0

Tree of cpe_lane-cts-1, as the tree builder reports it (SS, no derates)::

    Clock net "clk_root"  Sinks 1708  Leaf buffers 73  Path depth 4 - 4
     Latency 173.6 - 186.3 ps, skew 12.7 ps, largest slew at a register 44.6 ps
    Clock net "clk_half"  Sinks 173   Leaf buffers 9   Path depth 3 - 3
     Latency 123.5 - 128.6 ps, skew 5.1 ps, largest slew at a register 32.9 ps

Mean register arrival after repair: ``clk_root`` 182.9 ps at SS and 103.0 ps
at FF, ``clk_half`` 120.4 and 71.5 ps. Both are within the plan's 200 ps
inside the lane.

What is left
------------

The 552 hold buffers now sit mostly behind the west inputs. Input delays are
0 ps at minimum against the mean clock arrival, and the input registers take
their clock up to 28 ps after the reference register at FF, so each of the
``rx_symbols``, ``rx_tone`` and ``grp_phase`` inputs needs about 45 ps of
delay. In a look at the tree before repair (scratch session, same placement)
these were 158 of the 207 endpoints under the hold margin at FF. Another 35
were scan paths from ``clk_half`` flops into ``clk_root`` flops, because the
half-rate tree ends 55 to 60 ps before the root tree. Neither was changed
here. Clocking the west input registers early would spare buffers but moves
them away from the mean arrival, which sign-off holds to 44 ps.

The run with the SRAMs on leaf nets was made in a scratch folder with an
earlier state of flow/cts.tcl that is not committed. Not checked here: routed
timing, the shift mode and the views (see cpe_lane-route-1).
