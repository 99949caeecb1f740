R2: ``make signoff`` from a clean checkout
===========================================

Run R2 is ``make -j2 -k signoff`` on a clean clone with ``build/`` empty at
the start, on a newly laid machine with no earlier build. It was started at
5f097a9 at 19:39 and, once the top's ECO rounds had their new step (buffers
on nets that sign-off's wires leave over a limit, commit 8fa5064), stopped
during the lane's global route and started again at 8fa5064 at about 19:56.
Between the two commits only the top's ECO files changed, so the lane's
stages that were already built (synthesis to the clock tree) kept their
content stamps and were not built again. Every other result of R2 comes
from 8fa5064. Unlike runs L11 and T14, which started from the release run's
databases, R2 builds both levels from the committed files, and the top is
placed and routed against the lane that R2 signs off, so the two are one
layout.

The lane
--------

The lane's flow gave the same routed lane as the release run R1 and run L9
(setup +0.177 ns, hold +0.037 ns, 24 pins over a limit on sign-off's
extraction). Its ECO rounds::

    round variant setup_ns hold_ns pins_over result
    0 base 0.177 0.037 24 start
    1 eco1 0.176 0.037 0 slack kept
    chosen eco1 0.176 0.037 0 round 1

``signoff run signoff/dmc_lane.toml`` (the lane-signoff target)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 2885 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no locked limits beside
it; in the working checkout ``signoff run signoff/dmc_lane.toml --only lock``
and the same for ``iringa_dmc`` give ``PASS lock 2 of 2 items passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, R2
   * - Setup / hold, extracted
     - +0.176 ns slow / +0.037 ns fast (+0.037 ns in shift mode)
   * - Clock-pin slew at typical, port skew
     - 53.3 ps, 0.252 ns
   * - Cells (size check) / synthesized / placed
     - 28,972 / 30,648 / 36,827
   * - Die, utilization at the end
     - 1,530,416 um2 (goal at most 1,531,000), 67.9%
   * - Standard-cell area, wire length
     - 659,166 um2, 2.073 m
   * - Power, workload, typical
     - 41.73 mW
   * - Static IR drop
     - 0.46% (limit 1.5%)
   * - Routing, antennas, LVS, the kit's DRC
     - 0 violations, 0 nets, clean, clean
   * - Coverage, mutants
     - 100% lines and branches; 96.7% all, 90% control

The lane's timing views are written one corner a session, and their
clock-to-output arcs differ by corner as they should: ``out_job[4]``
rises 1.537 ns after the clock at fast, 2.300 ns at typical and 3.670 ns at
slow (first entry of each table), with mean clock arrivals at the registers
of 0.999, 1.432 and 2.202 ns.

The top
-------

The top was built from synthesis against the lane's views of this run. Its
detailed route ended with no violation, and its antenna repair and final
stage followed. Its ECO rounds started from sign-off's extraction of the
routed top::

    eco: start {'setup': -0.522518, 'hold': -0.12421, 'over': 174}
    eco: round 1 {'setup': -0.239957, 'hold': -0.024539, 'over': 9} slack kept
    eco: round 2 {'setup': -0.137923, 'hold': 0.020249, 'over': 2} slack kept
    eco: kept round 2

(``over`` counts each failing item of the electrical and clocks checks;
after round 2 the two it counts are the pending rows for electrical and
clocks, which report that nothing fails under them.)

At the start, the worst setup path ran from the scheduler's
``lane_clk_en[3]`` register into a beat queue's clock gate enable
(``g_job_buffer[1].u_beat_queue/_1969_/GATE``), 56 endpoints missed, and
82 pins were over the 1 ns slew limit (worst ``wire28087/A`` at 1.353 ns,
``scan_out[5]`` at 1.252 ns), with 13 clock pins over 150 ps at typical
(579.6 ps) and an SRAM address pin over its own limit.

Round 1 resized nine clock buffers, split three clock nets, gave two register
groups a clock buffer of their own, upsized 35 drivers, and placed 5 buffers
on nets that sign-off's wires left over a limit after sizing (the step of
commit 8fa5064), among them ``lane_rsd_data[19]`` into lane 2 and
``u_collector/write_addr[1]`` into an SRAM address pin; the slew repair added
15 buffers, and 328 nets were routed again. After it, sign-off's extraction
gave setup -0.240 ns (20 endpoints, the same clock gate enable, now from the
generator's ``item_beat[24]``), hold -0.025 ns, 4 pins at 1.03 ns of slew and
no clock failure.

Round 2 changed little: no clock edit, one driver upsized, no buffer on a net
over a limit, 114 nets routed again. After it, sign-off's extraction gives
setup -0.138 ns at slow in the functional mode (2 of 18,481 endpoints, 0.226
ns in all), hold +0.020 ns, no pin over a slew, capacitance or fanout limit,
clock-pin slew at most 121.0 ps at typical and the port registers within
0.206 ns of the mean clock arrival. Electrical and clocks, open after run
T14, are met.

The path that still misses::

    3.5076 ^ u_dispatcher/u_generator/item_beat[24]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
    ...
    9.5100 v .../g_job_buffer[1].u_beat_queue/place21619/X (sg13g2_buf_2)
    10.3005 ^ .../g_job_buffer[1].u_beat_queue/_1929_/Y (sg13g2_nor3_2)
              fanout 1, 96.8 fF, slew 0.962 ns, delay 0.791 ns
    10.3215 ^ .../g_job_buffer[1].u_beat_queue/_1969_/GATE (sg13g2_slgcp_1)
    capture: clock gate clock pin at 10.6838, library setup time -0.3932
    slack -0.1379 (VIOLATED)

The last stage is the cause: an ``sg13g2_nor3_2``, the kit's largest nor3,
drives a long wire into a clock gate's enable, and its slow edge costs 0.79
ns of delay and 0.39 ns of the gate's setup time. Sizing cannot mend it, the
round's setup repair buffers nothing, and its slew is under the 1 ns limit, so
the step of 8fa5064 did not see it. Commit 6bada28 adds a step for it, tried in
run T15 (below).

Sign-off of the top
-------------------

``signoff run signoff/iringa_dmc.toml`` (the top-signoff target), on the
database of round 2 after its final stage::

    PASS  design, size, bench, structure, placement, antenna, crossings,
          equiv, parasitics, grid, corners, coverage, macros, constrained,
          exceptions, gatesim, sdc, power, mutants, ir, routing, rtl
    PASS  lvs          11 of 11 items passed, 1472 s
    FAIL  slack        35 of 36 items passed
    FAIL  electrical   19 of 20 items passed
    FAIL  clocks       16 of 17 items passed

Slack fails on setup -0.138 ns (above); R2's commit has no pending row for
it, since run T14 had met setup. The failing item of electrical and of
clocks is the pending row that 8fa5064 still had for each: nothing fails
under it, and sign-off fails a stale row; the rows are removed in the commit
that records this run. The kit's DRC of R2's top had not finished when this record was
written; the level, goals and record checks come after it.

Own checks of R2
~~~~~~~~~~~~~~~~

``make`` ran the own checks on R2's final databases (the own-checks target),
each after failing once on its bad input as it should:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result, R2
   * - Scan shift, latencies
     - PASS (every chain of both levels), PASS
   * - Idle power
     - PASS: 10.4% of full load at typical, 10.3% at slow, estimates
   * - Flat timing
     - FAIL: func slow setup -0.138 ns (2 endpoints, the path above); every
       other mode and corner meets setup, and hold is met everywhere
       (+0.020 ns at slow, +0.023 ns at fast); lane boundary setup +0.966 and
       +1.502 ns, hold +0.154 and +0.137 ns at fast, +0.037 ns inside the lanes
   * - Utilization
     - lane start 54.42% (target 54%), final 67.88%; top own region start
       45.65% against 52% (FAIL, unchanged), final 56.30%
   * - Partition budgets
     - 11 of 16 rows over (lane outputs 5.080 ns against 4 ns, clk_en 1.321
       ns against 1 ns, scan paths 1.349 and 0.824 ns over, input and
       output hold -0.050 to -0.081 ns)

T15: one more ECO round on R2's top
-----------------------------------

Run T15 is one ECO round with the step of commit 6bada28 on the database of
R2's second round, in R2's clone (``flow/common/eco_rounds.py`` with
``--rounds 1``, the top's round variables as in ``flow/iringa_dmc/eco.mk``
at 6bada28 and ``ECO_PATH_SLEW=0.6``), then the final stage. On each path
that misses setup on sign-off's wires, the step buffers a logic cell of the
kit's largest size whose output slew is over 0.6 ns::

    eco: eco_path_buffer_0 ... drives the 1 loads of u_dispatcher/u_scheduler/_1162_
         (u_dispatcher/u_scheduler/_1659_/Y sg13g2_a221oi_1 0.667 ns)
    eco: eco_path_buffer_1 ... drives the 1 loads of .../g_job_buffer[1].u_beat_queue/_0008_
         (.../g_job_buffer[1].u_beat_queue/_1929_/Y sg13g2_nor3_2 0.962 ns)
    eco: eco_path_buffer_2 ... drives the 1 loads of .../g_job_buffer[1].u_beat_queue/_0004_
         (.../g_job_buffer[1].u_beat_queue/_1903_/Y sg13g2_nor3_2 0.922 ns)
    eco: 3 buffers behind weak drivers on paths that miss setup
    eco: 14 nets to route again

    round variant setup_ns hold_ns pins_over result
    0 eco2 -0.138 0.020 2 start
    1 t151 0.198 0.021 2 slack kept

(the two counted in ``pins_over`` are again the stale pending rows.) With
three buffers, setup goes from -0.138 to +0.198 ns at slow; hold is +0.021
ns (+0.025 ns at fast), every slew, capacitance and fanout limit is met,
clock-pin slew is at most 121.0 ps at typical and the port registers lie
within 0.206 ns of the mean clock arrival. Setup by corner and mode: func
+0.198 ns slow, +1.705 ns typical, +2.356 ns fast; shift +1.590 ns slow.

The top's ECO stage now runs up to three rounds (``flow/iringa_dmc/eco.mk``),
so that a ``make signoff`` at the current commit includes the step's round;
such a run has not been made, and its rounds need not match R2's and T15's.

.. image:: images/top_t15_routed.png
   :width: 480

T15's sign-off and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/iringa_dmc.toml -D results=.../t15`` with every check
but the kit's DRC (``--only``, with the open-items file of the commit that
records this run, which no longer lists the top's slack)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          11 of 11 items passed, 1258 s
    PASS  levels       1 of 1 items passed
    FAIL  record       17 of 20 items passed
    SIGNOFF FAIL iringa_dmc (not signed off): 29 passed; failed: record;
      not applicable: lock, frozen, rebuilt; not run: drc

The record check failed on the figures that T15 moved: setup +0.198 ns and
hold +0.021 ns against the release run's -0.394 and -0.164 ns in
``runs/signoff.csv``, and 1,992 excepted endpoints against 1,994. They were
then recorded (``--only slack,exceptions --record``). The kit's DRC was not
run on T15: on the top it takes about 100 minutes, and T15 differs from
R2's top by three buffers and the 14 nets routed again. T15 is therefore not
signed off, and its figures are not those of a ``make signoff`` from a clean
checkout.

Flat timing (``make flat-timing`` with T15's database, both levels' netlists
and sign-off's extraction at each corner)::

         mode     corner  setup WNS  setup TNS  violators   hold WNS   hold TNS  violators
         func       slow      0.176      0.000          0      0.021      0.000          0
         func        typ      1.705      0.000          0      0.039      0.000          0
         func       fast      2.356      0.000          0      0.025      0.000          0
        shift       slow      1.590      0.000          0      0.021      0.000          0
        shift        typ      4.360      0.000          0      0.039      0.000          0
        shift       fast      5.865      0.000          0      0.025      0.000          0
    Worst slack across the lane ports and inside the lanes, setup then hold
         mode     corner  top to lane  lane to top  inside lane  top to lane  lane to top  inside lane
         func       slow        0.966        1.503        0.176        0.710        0.309        0.113
         func       fast        2.680        2.860        5.057        0.155        0.137        0.037
    FLAT TIMING PASS

Other figures of T15: standard-cell area 909,441 um2, workload power
193.2 mW at typical, static IR drop 0.21%, wire length 4.80 m, mean clock
arrival at the top's registers 3.372 ns at slow.
