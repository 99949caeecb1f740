R10: both levels with the RTL mends of 006e98d
==============================================

Run R10 lays out the RTL of 006e98d, which mends four faults found by
directed tests at the top's ports: a core reset that dropped a table word
AHB had acknowledged, ``ahb_hreadyout`` and ``ahb_hresp`` that kept their
values until the next ``hclk`` edge after ``hresetn`` fell, ``TBL_SELECT``
and ``TBL_DATA_LO`` that took ``HWDATA`` at the first edge in reset, and an
``ENGINE`` idle bit that left out a macroblock waiting for its vector beats
(the plan, "RTL changes after the freeze"). The lane's RTL is unchanged.

The build started empty. The lane was built from c8d9f05 (``make
lane-eco-views``), whose lane sources equal those of 006e98d, and the top
from b7d0f58 (``make -j2 -k top-eco lane-signoff``), at eight threads for
every stage as the flow pins them.

Lane
----

The lane repeats run R7 to the digit. Its ECO rounds print R7's figures::

   eco: start {'setup': 0.330099, 'hold': 0.040023, 'over': 6}
   eco: round 1 {'setup': 0.346169, 'hold': 0.03997, 'over': 6} slack kept
   eco: round 2 {'setup': 0.353062, 'hold': 0.039952, 'over': 0} slack kept
   eco: round 2 leaves nothing to repair

Its first sign-off failed on the record alone::

   FAIL  record       17 of 20 items passed, 0 s
           fail bench_idle_end_ns: 45694, recorded as 42494 (within 850)
           fail bench_idle_start_ns: 21695, recorded as 18495 (within 370)
           fail bench_workload_start_ns: 40486, recorded as 37286 (within 746)

The lane's bench is the top's, and the mended RTL moves its start by
3.2 us: every ``TBL_DATA_HI`` of the start-up table load now waits until its
word is in the lanes' SRAMs (7 ``core_clk`` cycles more each, run Q2). The
bench figures of both levels were renewed with ``--only design,bench
--record`` (c4b9c64), and the lane's second sign-off passes::

   PASS  slack        42 of 42 items passed, 95 s
   PASS  lvs          11 of 11 items passed, 510 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top
---

The top was synthesized to 27,114 cells (R8: 27,149). Its stages took 30 s
(synthesis), 13.6 min (global placement), 2.1 min (clock tree), 11.4 min
(global route and its repairs) and 42.8 min (detailed route).

.. list-table::
   :header-rows: 1

   * - Stage
     - R8
     - R10
   * - Clock tree, flow view, setup slow / hold fast
     - not recorded
     - +0.156 / +0.029 ns
   * - Global route, repair buffers / hold buffers
     - 231 / 275
     - 204 / 326
   * - Global route overflow
     - none
     - none
   * - Detailed route violations
     - 0
     - 0
   * - ECO start, setup / hold / pins over
     - -0.565 / -0.077 ns / 219
     - -0.758 / -0.050 ns / 173
   * - ECO end, setup / hold / pins over
     - +0.091 / +0.051 ns / 0 (three rounds)
     - +0.213 / +0.049 ns / 0 (two rounds)

At the ECO start sign-off's extraction also failed two clock items that
R8 had passed::

   port_skew/func/slow_1p08V_125C/core_clk 0.5558 ns (at most 0.5), u_collector/wb_data[31]$_DFFE_PP_/CLK at 3.105, mean 3.661; 11 of 1557 port registers over
   slew/func/typ_1p20V_25C 221.3 ps (at most 150), u_core_registers/table_landing[0]$_DFF_PN0_/CLK; 5 of 8324 pins over

The new ``table_landing`` registers sat about 660 um from the ``buf_16``
that drove their clock net. The first round's clock mends and repairs
cleared both (port skew 0.338 ns, clock-pin slew 103.8 ps), and the second
round kept them there::

   eco: round 1 {'setup': 0.208792, 'hold': -0.029056, 'over': 20} slack kept
   eco: round 2 {'setup': 0.213051, 'hold': 0.049229, 'over': 0} slack kept
   eco: round 2 leaves nothing to repair

After round 2 the worst setup path starts at ``cmd_data[61]`` (+0.213 ns)
and the worst hold path at ``mrd_data[73]`` (+0.049 ns, fast corner). The
top's record figures were renewed from this database with ``--only
size,placement,routing,power,parasitics,slack,exceptions,constrained
--record`` (cc47df2): 1,996 excepted endpoints and 12 exceptions as in R8,
189.3 mW.

.. image:: images/top_r10_routed.png
   :width: 480

Own checks
----------

``make own-checks`` on R10's final netlists, beside the top's sign-off.
Each check first showed that it fails on its bad input, then::

   SCAN PASS                       (lane 2 of 2 chains, top 12 of 12)
   LATENCY1 5 cycles (least 5) over 24 of 24 beats, bound 5 cycles: PASS
   LATENCY2 netlist 1 register stage(s) from P and residual registers to the result register, bound 1 cycle: PASS
   typ_1p20V_25C      1.20 V, 25 C    19.905   191.894   10.4%   PASS     yes
   slow_1p08V_125C   1.08 V, 125 C    16.270   159.530   10.2%   PASS      no
   POWER PASS
   FLAT TIMING PASS
   CLOCK TREE REPORT PASS, every group reached at every corner
   PARTITION BUDGETS MET
   FAIL top start: 45.66% of the own region (566,565 + 903,901 um2 over 3,220,382 um2), target 52% within 1 point either way
   PASS top final: 55.95% of the own region (897,976 + 903,901 um2 over 3,220,382 um2), bounds 45% to 66%
   UTILIZATION FAIL: 7 of 8 items pass

Flat timing across both levels gives setup +0.213 ns (func, slow) and hold
+0.040 ns (func, fast, inside the lanes); ``r10_flat_timing.rst`` holds its
excerpts. The least partition budget margin is 0.122 ns (``job_*`` input
hold). Idle power and the gating figures are estimates, since the activity
comes from a run without cell delays; the four lane root gates pass no edge
in the idle window. The utilization miss is the open item of
``signoff/pending``; the top's own region starts 0.01 points above R8's.

At typical the clock tree report finds the register clock pins at 103.5 ps
and clock gates at 114.9 ps at most, and three memory clock pins over
150 ps, the worst 285.9 ps at ``u_residual_buffer/g_sram[1]`` ``A_CLK``,
within their Liberty limits. Sign-off's clocks check judges the register
clock pins and passes. R8 had six such pins (four clock gates at 314.8 ps,
two memory clocks at 388.1 ps).

Mutant survivors
----------------

The top's mutants check passes (26 of 30 over all modules, one more proved
equivalent; 18 of 20 in control logic), with these survivors, listed here
as weaknesses of the bench:

* 6: ``chosen_valid`` stuck at 1 in ``term_push``. A term item comes only
  after its header chose a lane, so no input reaches the change; the proof
  did not decide it.
* 25: the core reset stuck at 1 on the first stage of the ``hresetn``
  synchronizer in the core domain. The stage samples ``hresetn`` through
  the reset, so only the first cycle after a core reset differs.
* 29: a constant bit of ``pass_kind == KIND_COLUMN`` in the lane's
  ``mask_can``, which changes when a mask pass may start and not its result.
* 30: ``linger`` no longer counts down, so the lane clocks never stop. The
  bench cannot see gating, and a ``TBL_DATA_HI`` then waits 4 cycles
  instead of 7, which no run times.
* Control 92 and 100: ``a_ready`` stuck at 1 in the pass sequencer and the
  inverted condition of the ``slots_used`` update.

No test was added for them in this run.

Top sign-off
------------

The top's sign-off ran on the database after round 2, with the checkout at
cc47df2, beside the own checks (22:18 to 00:14)::

   PASS  coverage     3 of 3 items passed, 151 s
   PASS  gatesim      20 of 20 items passed, 157 s
   PASS  clocks       16 of 16 items passed, 253 s
   PASS  power        4 of 4 items passed, 263 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  lvs          11 of 11 items passed, 829 s
   PASS  drc          3 of 3 items passed, 6960 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iringa_dmc: 31 passed; not applicable: lock, frozen, rebuilt

Coverage is 99.6% of lines and 99.7% of branches. Two branches are not
reached: an access in ``dmc_ahb_slave`` that sees the core in reset while it
waits to start, and a header in ``dmc_job_scheduler`` whose chosen lane
stops being eligible. The power check gives 189.3 mW on the workload at
typical, and the static IR drop is 0.19%. The size check counts 25,375
cells (39,000 at most).

So both levels are signed off with the mended RTL: R10's lane (SIGNOFF
PASS dmc_lane) and R10's top (SIGNOFF PASS iringa_dmc). The top's starting
utilization stays open as before.
