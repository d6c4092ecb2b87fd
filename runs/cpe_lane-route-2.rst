cpe_lane routing 2: the lane at ANGLE_BITS = 7, and repair on routed wires
=========================================================================

ANGLE_BITS is expected to go from 6 to 7. To see that the back end takes such
a netlist without hand edits, the RTL of 88b9956 was synthesized in a scratch
folder with the package's ANGLE_BITS set to 7 (the synthesis script's
``swap=`` of rtl/cpe_pkg.sv for an edited copy), and the committed stages were
run on it from the floorplan to the routed lane, 8 threads, 65 s in all. The
netlist had 16,284 cells and 1,926 registers (15,328 and 1,881 at 6 bits). The
floorplan sized itself to 84.672 um by 60.480 um (81.216 um wide at 6 bits).

Cause
-----

Every stage passed: no overflow at global route, no router marker, setup met
at both corners. Hold at FF, however, came out of extraction below the 10 ps
that repair had kept on the global routes::

    global route, repaired   hold WNS FF  10.1 ps (estimate)
    route, extracted         hold WNS FF   8.5 ps

Fix
---

The route stage now runs one more repair of setup and hold on the extracted
wires after detailed routing (the router's own repair on routed wires, which
routes and extracts again and keeps a round only if it gains). Run again on the
same tree:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS SS (ps)
     - setup WNS FF (ps)
     - hold WNS FF (ps)
     - overflow
     - router markers
     - cells
     - area (um2)
   * - ANGLE_BITS 7, before
     - 18.2
     - 148.2
     - 8.5
     - 0
     - 0
     - 18,038
     - 3,008.0
   * - ANGLE_BITS 7, after
     - 18.2
     - 143.7
     - 12.0
     - 0
     - 0
     - 18,207
     - 3,020.6

On the committed lane (ANGLE_BITS 6) the extra round found nothing to do: the
routed layout is the one of cpe_lane-route-1 (same components and nets in the
DEF), at 10.3 ps of hold at FF.

Not checked here: sign-off, the GDS and the views of the 7-bit lane, which
were not made. Clock arrival at SS after the tree was 196.6 ps for
``clk_root`` and 170.4 ps for ``clk_half`` (placement estimates), and
173.9 and 156.7 ps once extracted.
