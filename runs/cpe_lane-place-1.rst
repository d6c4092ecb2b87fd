cpe_lane placement 1: scan enable tree
======================================

Netlist: the lane as synthesized at the time of the run (14,228 cells, 1,580
registers), placed with the flow in flow/ at 54% utilization on a die of
76.032 um by 60.480 um. Timing is at SS with ideal clocks, the SDC's 5% derates
and 3% setup uncertainty, after scan replacement.

Cause
-----

The scan stage builds a two-level buffer tree for ``scan_en``, 24 enable pins
to a buffer. Timing-driven global placement takes inner buffers out, and with
``scan_en`` held at 0 by case analysis nothing asked for the tree again until
repair rebuilt one out of inverters and buffers of mixed sizes. Its widest net
drove 44 enable pins, and the check of the placed layout failed on it::

    FAIL scan: a net of the scan_en tree drives 44 pins, limit 24

Fix
---

The tree's buffers and nets are marked dont_touch once the tree is built, so
placement and repair leave them alone. Both layouts meet timing. The half-rate
slack moved from 134 to 20 ps with the new placement, which we read as the
spread between two draws rather than a cost of the tree, since no half-rate
path passes through it.

.. list-table::
   :header-rows: 1

   * - run
     - scan_en tree
     - WNS clk_root (ps)
     - WNS clk_half (ps)
     - cells
     - area (um2)
     - floorplan check
   * - before
     - rebuilt by repair
     - 8.8
     - 134.4
     - 15,610
     - 2,646.2
     - 41 passed, 1 failed
   * - after
     - kept, 2 levels, 69 buffers
     - 12.4
     - 20.4
     - 15,411
     - 2,622.8
     - 42 passed, 0 failed

The worst root path after the fix runs through the derotator's multiplier
(``u_derotator_x.symbols_in[16]`` to ``u_derotator_x.rounded[22]``, 809 ps of
arrival), and the worst half-rate path through the tone arctangent
(``u_phase_extract.u_tone_arctan``, 1,675 ps of arrival). The lane meets the
placement target on both clocks, with 4.0 ps of hold slack before any tree.

Not checked here: clock tree, routing, hold after the tree, and the shift
mode, whose SDC was not read. The picture cpe_lane-place-1.png is the layout
after the fix.
