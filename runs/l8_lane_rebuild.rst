L8: lane rebuilt for its use in the top
=======================================

The lane was rebuilt from synthesis (layout commit e06b76a) with the
constraints and floorplan that its use in the top asks for, and closed by
ECO rounds that sign-off's own extraction judges.

* ``core_clk`` and ``clk_en`` stand at the inner end of the port edge, next
  to the column between the lanes where the top's clock trunk runs. In the
  old order they stood at the outer end, about 1.5 mm from the clock root.
* The TopMetal1 corridor along the inner edge grows from 320 to 460 um (99
  crossings), so that the busiest corridor of the top is 68% full.
* The constraints take the top's 1 ns transition limit, 180 fF on every
  output (the largest load that a lane output saw in run T8), and the top's
  branch buffer as the clock pin's driver (an ``sg13g2_buf_8`` in the model,
  the largest that sign-off takes).
* The flow repairs hold with 0.12 ns in hand, and the ECO rounds aim at
  0.1 ns of hold at sign-off. Run L7 signed off with 1.7 ps, and flat timing
  of the top found -0.047 ns inside the lanes (run T8), so the lane lost
  about 0.05 ns to the top's clock edge at its pin. 0.1 ns leaves that loss
  twice over.

The flow ran to GDS in about 25 minutes on eight threads, 15 of them in
detailed routing. Sign-off's extraction of the routed lane gave
+0.260 ns setup and +0.037 ns hold, and 10 pins over the new 1 ns slew
limit in each mode (worst ``place16465/A`` at 1.119 ns).

ECO rounds
----------

Each round repairs slew, setup and hold on sign-off's parasitics of the
database that it starts from, legalizes the new cells alone, routes the
changed nets and repairs antennas. The sign-off command then extracts and
times the result (``--only parasitics,slack,electrical,clocks``).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Pins over a limit
     - Result
   * - start
     - +0.260
     - +0.037
     - 20
     -
   * - 1
     - +0.291
     - +0.120
     - 46
     - slack held
   * - 2
     - +0.291
     - +0.119
     - 0
     - slack held
   * - 3
     - +0.291
     - +0.121
     - 0
     - slack held, chosen

The first round's hold repair put delay cells in front of the banks'
``A_DIN`` pins. Their nets had no wires until the round had routed them, so
the repair could not see that the cells' weak outputs broke the memories'
0.595 ns input slew limit (17 pins at the slow corner, worst ``A_DIN[27]`` at
0.941 ns). A first version of the driver rejected the round for that. The
driver now goes on from a round whose slack held, so that the next round
repairs on the extracted wires, and chooses the database with the fewest
misses at the end. The second round brought the pins over a limit to 0. An
attempt to estimate the changed nets from placement within the round,
alongside the read parasitics, stopped OpenROAD with EST-0104 (inconsistent
parasitics state).

Clock
-----

Sign-off's mean clock arrival at the lane's registers is 2.448 ns at the
slow corner, 1.594 ns at typical and 1.104 ns at fast, with 0.544 ns between
the earliest and latest register and 146.5 ps of worst clock-pin slew at
typical. The views record the mean next to each timing model (2.367 ns at
the slow corner, counted without a driver at the clock pin), and the top
pads its registers to it. The lane's insertion was not shortened in this
run; its tree is the builder's, with a fan-out of 8 at most.

Sign-off
--------

The first full sign-off run failed ``sdc`` only: the clock pin had an input
transition in place of a driving cell. With an ``sg13g2_buf_16`` it failed
again, since sign-off takes a mid-size driver at most, and with an
``sg13g2_buf_8`` (commit 95d581b), the full run gives the result in
the table of runs. The layout is L8's in all three; only the constraints'
clock driver changed, so the lane's flow ran with the 0.25 ns input
transition that the first version gave.

The flow's own stages still use the platform's single set of wire RC and
lose the derates after the floorplan. The lane was built before the
per-corner RC and the derate file were given to the flow, and its
``config.mk`` does not name them yet; its ECO rounds use both.
