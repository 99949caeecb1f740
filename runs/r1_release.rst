R1: release run of release 1.0
==============================

Run R1 is ``make -j2 -k signoff`` on a clean clone of commit 1e8415f, with
``build/`` empty at the start, on this machine. It builds both levels from
the committed files to GDS, ECO rounds included, runs ``signoff run`` on
both levels and the project's own checks. Release 1.0 is this commit and
this run. The design is not signed off: the lane's sign-off is OPEN and the
top's is FAIL (below).

The clone was first started at e9bb293, and the lane's flow stages
(synthesis to the routed database) were built then, from 08:31. Those stages'
inputs are the same at 1e8415f (the stages' content stamps matched, so
``make`` kept them); 1e8415f changed only how the lane's timing views are
written and what flat timing reads. From 1e8415f the run redid the lane's
ECO rounds and views, the top from synthesis, the top's ECO rounds and
every check. The run at 1e8415f took from 09:22 to 13:14.

``make`` ended with status 2, since the top's sign-off failed and three own
checks failed (utilization, flat timing, partition budgets); with ``-k`` it
ran every other target.

The lane
--------

The lane's flow rebuilt the same lane as run L9: the same start of its ECO
(setup +0.177 ns, hold +0.037 ns, 24 pins over a limit). Its first ECO round
lost setup (-0.622 ns) and was dropped, so the lane is L9's routed database.
The cause of that loss was found after this run (below, and run L10).

``signoff run signoff/dmc_lane.toml``::

    SIGNOFF OPEN dmc_lane (not signed off): 27 passed; open: clocks, electrical;
      not applicable: lock, frozen, rebuilt, levels, faults
    fail slew/func/slow_1p08V_125C: 11 pins over; worst
      operand_build/operand_row[3].horizontal_gate/gate_cell/GATE 1.071 ns (at most 1)
    fail slew/func/typ_1p20V_25C: 161.58 ps (at most 150),
      banks/captured[33]$_DFF_P_/CLK; 1 of 4757 pins over
    PASS  drc          3 of 3 items passed, 1768 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, R1
   * - Setup / hold, extracted
     - +0.177 ns slow / +0.037 ns
   * - Cells (size check) / synthesized
     - 28,972 / 30,648
   * - Die
     - 1,530,400 um2 (goal at most 1,531,000)
   * - Standard-cell area, wire length
     - 659,090 um2, 2.072 m
   * - Power, workload, typical
     - 41.69 mW
   * - Static IR drop
     - 0.40% VDD, 0.46% VSS (limit 1.5%)
   * - Routing, antennas, LVS, the kit's DRC
     - 0 violations, 0 nets, clean, clean
   * - Coverage, mutants
     - 100% lines and branches; 96.7% all, 90% control

The top
-------

The top was built from synthesis against the lane's views of 1e8415f. It
synthesized to 25,417 cells in the size check (27,149 with buffers and ties)
and routed with no router violations. Its ECO started from sign-off's
extraction of the routed database::

    eco: start {'setup': -0.393954, 'hold': -0.164115, 'over': 165}
    eco: round 1 {'setup': -2.029166, 'hold': 0.034665, 'over': 209} slack lost, dropped
    eco: kept round 0

Round 1 repaired hold at every corner (+0.035 ns) but lost 1.64 ns of setup.
Its worst path in sign-off's timing runs through two buffers that the
round's slew repair added::

    8  252.8754  1.2969  1.0709  5.1054 v fanout30370/X (sg13g2_buf_1)
    8  171.3262  1.0814  0.9885  7.0231 ^ fanout30358/X (sg13g2_buf_1)

the same cause as the lane's dropped rounds: ``repair_design`` sizes the
buffers that it adds against their new nets with no wire, and once routed an
``sg13g2_buf_1`` drives 171 to 253 fF at 1.1 to 1.3 ns of slew. Commit
fe8cc25 sizes each added buffer on placement estimates (runs L10 and T13).
With the round dropped, the top keeps the routed database's hold misses and
its one antenna violation, which the route stage left and the round had
repaired.

``signoff run signoff/iringa_dmc.toml``::

    SIGNOFF FAIL iringa_dmc (not signed off): 25 passed; failed: antenna, record;
      open: slack, clocks, electrical, levels; not applicable: lock, frozen, rebuilt
    fail nets: 1 nets break an antenna rule: net7952 on Metal2 at place27731/A
      (ratio 456.95, at most 200.00)
    fail setup/func/slow_1p08V_125C: -0.39395 ns (at least 0),
      u_core_registers/table_valid[3]$_DFFE_PN0P_/Q to
      u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1977_/GATE;
      13 of 18486 endpoints miss, by 1.981 ns in all
    fail hold/func/slow_1p08V_125C: -0.13494 ns, u_lane3/out_data[85] to
      u_collector/beat_data[3][85]$_DFFE_PP_/D; 1 of 18075 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.10739 ns, same path; 19 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.16412 ns, u_collector/read_addr[8]$_DFFE_PP_/Q
      to u_collector/done[118]$_DFFE_PN0P_/D; 66 of 18075 endpoints miss, by 3.995 ns
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.56358 ns (at most 0.5),
      u_collector/done[163]$_DFFE_PN0P_/CLK at 4.148, mean 3.585
    fail slew/func/typ_1p20V_25C: 374.78 ps (at most 150),
      u_collector/beat_select[3]$_DFF_PN0_/CLK; 8 of 8321 pins over
    fail slew/func/slow_1p08V_125C: 79 pins over; worst u_lane1/tbl_addr[1] 1.33 ns (at most 1)
    fail slew/func/typ_1p20V_25C: 2 pins over; worst u_lane1/tbl_addr[1] 1.036 ns
    fail dmc_lane: build/signoff/dmc_lane/report.json says OPEN
    fail excepted_endpoints: 1994, recorded as 1990 (within 0.02)
    fail hold_slack_ns: -0.16412, recorded as 0.004661 (within 0.167)
    fail timed_endpoints: 39689, recorded as 37855 (within 757)
    PASS  drc          3 of 3 items passed, 5932 s
    PASS  lvs          11 of 11 items passed, 818 s

The record check compared R1 with run T12's recorded figures. R1's figures
of the slack, exceptions and constrained checks were then recorded in
``runs/signoff.csv`` (``signoff run --only ... --record`` on R1's databases).

The fast hold misses are in the collector: the ``done`` registers are
clocked 0.66 ns after the ``read_addr`` registers that feed them (launch
0.803 ns, capture 1.461 ns below the common point ``clk_pad_common_4``). The
slow and typical misses are the lane outputs into the gather registers that
the corrected views of 1e8415f exposed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, R1
   * - Setup / hold, extracted
     - -0.394 ns slow / -0.135 ns slow, -0.107 ns typical, -0.164 ns fast
   * - Die
     - 9,531,100 um2 (goal at most 9,540,000)
   * - Standard-cell area, wire length
     - 911,590 um2, 4.779 m
   * - Power, workload, typical
     - 193.6 mW
   * - Static IR drop
     - 0.27% VDD, 0.21% VSS (limit 1.5%)
   * - Routing, LVS, the kit's DRC
     - 0 violations, clean, clean
   * - Antennas
     - 1 net over (net7952, ratio 456.95 against 200)
   * - Coverage, mutants
     - 99.6% lines, 99.7% branches; 90% all, 90% control
   * - Throughput, workload
     - 2.925 M blocks/s (at least 1.47)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Scan shift, every chain
     - PASS
     - lane 2 of 2 chains (2,379 and 2,378 flops); top 12 of 12 (27,349 flops)
   * - Latencies
     - PASS
     - reference path 5 cycles on 24 of 24 beats; average, add and saturate
       one cycle, one register stage
   * - Idle power
     - PASS
     - 10.8% typical (20.85 of 193.73 mW), 10.6% slow (17.07 of
       161.07 mW), estimates
   * - Clock tree report
     - PASS (every group reached)
     - top flip-flops on ``core_clk`` 3.084 to 4.527 ns at slow, mean 3.583;
       lane clock ports 0.999 to 1.039 ns; 39 clock pins over 150 ps at slow
   * - Utilization
     - FAIL, 7 of 8 items
     - lane start 54.42% (target 54%), final 67.88% (at most 68%); top start
       45.65% of its own region (target 52%), final 56.38% (at most 66%)
   * - Flat timing
     - FAIL
     - setup -0.394 ns func slow (13 endpoints); hold -0.103 ns slow,
       -0.089 ns typical, -0.164 ns fast (65 endpoints)
   * - Partition budgets
     - 8 of 16 rows over
     - table in the integration guide

The flat timing summary and worst paths are in ``r1_flat_timing.rst``.

Hand-off views
--------------

After the run, ``make views`` in the same clone (no stage rebuilt) wrote
every view of both levels from R1's final databases into ``build/handoff``
and exited 0: for each level the GDS, LEF abstract, Liberty at slow, typical
and fast, netlist, SPEF at the three corners, the SDC of both modes with
their common file, and the port table; for the lane also its pin order
(436 pins, 1,708.32 x 895.86 um outline). The pin order script failed, as
it should, on its bad abstract (three problems) before it wrote the lane's.

The first attempt at ``make views`` started to rebuild the top from
synthesis and was stopped in placement: the top's content stamps had been
taken at the start of R1, from the lane views of the earlier build in the
clone, before the lane's ECO rewrote them. The databases that it rewrote
(synthesis, floorplan, the start of placement) were byte-identical to R1's,
which shows that R1's top was built from the final lane views. The later
stages' done stamps were then touched by hand in their order, since their
inputs' content was unchanged, and ``make views`` ran as above. Commit
8a76cab takes the top's stamps after the lane's views are made.

.. image:: images/top_r1_release.png
   :width: 480
