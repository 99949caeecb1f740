L5: rebuilt lane, sign-off OPEN
===============================

Commit 1b027dd for the layout, signed off and recorded at commit fddca3d with
``signoff run signoff/dmc_lane.toml --record``. The lane was rebuilt from
synthesis with the fixes of run L4: Metal5 straps mid-row, a quarter of each
design-rule limit kept in hand by every repair, 0.05 ns setup and 0.06 ns
hold margins, and the bank channel four rows wider. Its bench now runs all
ten runs of the top's bench.

Global routing needed no extra round (0 overflow, Metal3 at 57.8%), and
detailed routing ended with no violation and no antenna violation in 14.6
minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - L4
     - L5
   * - Setup slack, slow (ns)
     - -0.001
     - +0.052
   * - Hold slack, fast (ns)
     - -0.014
     - +0.002
   * - Clock latency / skew / port skew (ns)
     - 2.53 / 0.52 / 0.27
     - 2.52 / 0.56 / 0.27
   * - Utilization with memories
     - 66.2%
     - 66.5%
   * - Static IR drop, workload power
     - not run
     - 0.33% (3.96 mV), limit 1.5%
   * - Power, workload (mW)
     - not run
     - 41.5 (clock 13.0, memories 2.3)
   * - Coverage, lines / branches
     - not run
     - 100% / 99.1%
   * - Mutants, all / control
     - not run
     - 96.7% / 90%

26 checks pass, DRC and LVS among them (DRC took 29 minutes). Two items stay
open, one pin each:

* electrical: ``banks/bank[1]`` ``A_DIN[38]`` at 0.630 ns of slew against the
  memory's 0.595 ns, at the slow corner.
* clocks: the clock pin of ``banks/captured[79]`` at 160.7 ps at the typical
  corner against 150 ps, at the end of a long leaf wire into the bank
  channel.

Both need an ECO on the routed lane (a stronger driver, and a clock buffer
beside the capture flip-flop), which was not run. The rtl check rests on
random cycles for 175 of 15,264 compare points in the multiplier slices.

The own scan shift simulation passes on this netlist: 2,379 and 2,378 flops,
and the broken-chain input fails chain 1 alone.
