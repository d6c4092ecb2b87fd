Release 1.0 timed at 1.2 GHz
============================

Before any change for the 1.2 GHz grade we timed release 1.0's final databases at a root
period of 833.333 ps, by level with the sign-off and flat with our own timing. The
databases are those of the repeat of release run 2 (commit 73ee751, a top GDS identical
to the release's), and the constraints are those of commit b1be920 with
``ROOT_PERIOD_PS=833.333``: setup uncertainty 25.0, 50.0 and 100.0 ps, hold 8 ps, the
lane's west budgets at the top's 65% plus 71.1 and 35.6 ps.

By level
--------

``signoff run signoff/cpe_lane-1200.toml --only slack,sdc`` and the same for the top:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - failing endpoints
     - total
     - hold at FF
   * - cpe_lane
     - -22.9 ps, ``u_estimator.four_im[1][0]`` to ``word_sum_im[16]``
     - 126 of 4,011
     - -0.73 ns
     - +13.8 ps
   * - cpe_top, lanes by their views
     - -39.6 ps, ``u_regfile.active_map[15]`` to ``spine_gate_copy_4/ENA``
     - 853 of 13,335
     - -5.26 ns
     - passed

The top's run also failed ``min_period`` on every lane's ``clk_root`` pin by 27.6 ps: the
lane's timing view carries the minimum period of its own worst path, which the lane
closed at 888.889 ps.

Flat
----

``scripts/grade_trial.py`` times the whole design flat, with every lane's netlist and
parasitics, in functional mode at SS and FF, lists every failing endpoint, and ranks them
by kind and unit. It also finds the worst setup path at SS and hold path at FF of each
west port bit. Flat timing gave -39.7 ps of setup at SS on 1,162 endpoints and +2.3 ps of
hold at FF, with none failing. By kind, at SS:

.. list-table::
   :header-rows: 1

   * - kind
     - unit
     - endpoints
     - worst
     - total
     - worst path
   * - crossing quarter to root
     - clock gate copies
     - 2
     - -39.7 ps
     - -58.2 ps
     - ``u_regfile.active_map[15]`` to ``spine_gate_copy_4/ENA``, 11 points
   * - crossing root to quarter
     - ``u_slip_detect``
     - 4
     - -36.7 ps
     - -88.8 ps
     - ``u_slip_correct[4]`` pilot symbols to ``quadrant_prev[9]``, 24 points
   * - quarter logic
     - ``u_tracker``
     - 9
     - -36.3 ps
     - -139.0 ps
     - ``u_regfile.active_map[29]`` to ``u_tracker.reference_q[16]``, 82 points
   * - root logic
     - ``u_estimator``
     - 184
     - -25.9 ps
     - -1,451.2 ps
     - ``four_im[1][0]`` to ``word_sum_im[16]`` in lane 0, 25 points
   * - root logic
     - ``u_derotator_x``
     - 48
     - -14.5 ps
     - -234.4 ps
     - ``symbols_in[29]`` to ``q_high[1][13]`` in lane 1, 20 points
   * - west window
     - lane input registers
     - 778
     - -13.2 ps
     - -4,748.1 ps
     - ``rx_symbols[81]`` to lane 0's ``word_in[81]``, 6 points
   * - root logic
     - ``u_derotator_y``
     - 128
     - -12.5 ps
     - -747.2 ps
     - ``symbols_in[63]`` to ``i_high[3][13]`` in lane 1, 20 points
   * - clock gate enables
     - ``u_slip_correct``
     - 1
     - -7.4 ps
     - -7.4 ps
     - ``clear_count[1]`` to the corrector gate's ENA in lane 4, 14 points
   * - half logic
     - ``u_phase_extract``
     - 8
     - -0.2 ps
     - -1.6 ps
     - ``u_block_arctan.x_in[1]`` to ``x_mid[11]`` in lane 1, 42 points

No SRAM path, ``fec_`` output or ``scan_in`` path failed, and the ``dec_`` outputs kept
at least 20.5 ps at SS. The quarter-rate tracker update kept its one quarter cycle, but its
worst path, from the active lane map into ``reference_q``, missed by 36.3 ps.

West windows
~~~~~~~~~~~~

For every west bit the window is its setup slack at SS plus its hold slack at FF. A delay
added to the data path takes roughly twice as much setup at SS as it gives hold at FF, so
a bit closes at both corners only if its window is above zero with room to spare.

.. list-table::
   :header-rows: 1

   * - ports
     - bits
     - worst setup at SS
     - worst hold at FF
     - worst window
     - median window
   * - ``rx_symbols``
     - 1,024
     - -13.2 ps
     - +2.3 ps
     - -1.1 ps
     - 6.8 ps
   * - ``rx_tone``
     - 160
     - -13.0 ps
     - +2.3 ps
     - -1.7 ps
     - 4.8 ps
   * - ``rx_valid``
     - 8
     - -9.2 ps
     - +3.6 ps
     - 5.6 ps
     - 20.8 ps
   * - ``rx_pilot``
     - 8
     - -10.0 ps
     - +4.0 ps
     - 5.3 ps
     - 20.7 ps
   * - ``dec_bits``
     - 128
     - +20.5 ps
     - +72.4 ps
     - 117.2 ps
     - 132.6 ps

776 of the 1,200 ``rx_`` bits missed setup at SS and 36 had a negative window, the worst
``rx_tone[24]`` (setup -12.6 ps, hold +10.9 ps). The ``rx_`` inputs can therefore not be
closed on release 1.0's layout by delay alone: the window has to come from the lane's
input side, which the new layout is built for.

Not run
-------

Shift mode was timed flat (setup +169.6 ps at SS, hold +3.5 ps at FF) but not ranked.
The SRAM paths are estimates on a typical view, as in release 1.0.
