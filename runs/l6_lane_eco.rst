L6: ECO round on the routed lane
================================

Run L5 left two pins open, one in each of the electrical and clocks checks.
Both were fixed on the routed database by a scripted ECO round
(``flow/dmc_lane/eco.tcl``, ``make lane-eco``), which reads sign-off's
extracted parasitics of the lane, edits the layout, reroutes the touched
nets and writes the final database and GDS into ``build/lane_eco``. The
round takes about ten minutes on four threads.

The slew at ``banks/bank[1]`` ``A_DIN[38]`` came from the hold delay cell
``banks/bank[1].macro/hold16886`` (``sg13g2_dlygate4sd3_1``), which stood
340 um east of the pin and drove 69.5 fF of channel wire. The round moves
it beside the pin, so that the ``sg13g2_buf_8`` that already runs its net
past the pin drives the channel. The clock pin of ``banks/captured[79]`` was
the only register on the branch net ``clknet_6_23_0_clk_regs``, whose buffer
stands south of bank 1, so its wire crossed the bank. The round moves the
pin to the leaf net ``clknet_leaf_23_clk_regs``, 34 um away, which then
drives 7 of the 8 sinks allowed. No cell is added, removed or resized, and
pins, outline and macros are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - L5
     - L6
     - Limit
   * - ``A_DIN[38]`` slew, slow
     - 0.630 ns
     - 0.105 ns
     - 0.595 ns
   * - ``captured[79]`` clock slew, typical
     - 160.7 ps
     - 31.0 ps
     - 150 ps
   * - Worst register clock slew, typical
     - 160.7 ps
     - 137.6 ps
     - 150 ps
   * - Setup, functional, slow
     - +0.052 ns
     - +0.048 ns
     - 0
   * - Hold, functional, fast
     - +0.002 ns
     - +0.002 ns
     - 0

``signoff run signoff/dmc_lane.toml`` on the result gives SIGNOFF PASS, with
28 checks passed and none open, and its figures are recorded in
``runs/signoff.csv``.

The branch net ``clknet_6_23_0_clk_regs`` still crosses bank 1 to reach leaf
buffers 23 and 24, whose inputs now see 174 ps at the typical corner. The
clocks check judges register and memory clock pins only, so it passes, but a
buffer on that branch would be the proper repair. The flip-flop
``captured[79]`` still drives 262.6 fF to loads about 490 um away, under the
300 fF limit. The lane's views written after the round
(``make lane-eco-views``) differ from those before it by at most 0.00001 ns
in their timing tables, and its abstract differs in 12 Metal5 and 40 Metal4
obstruction shapes inside the outline. The top is placed and routed against
the views before the round, and its own DRC and LVS on the merged GDS judge
the lanes after it.
