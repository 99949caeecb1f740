Runs
====

Every run that reached a stage and decided something is listed here, with the
commit it was built from. Slack is at the slow corner (1.08 V, 125 C, maximum
RC) with 5% derates and the specification's uncertainties. Placement figures
are before the clock tree, with ideal clocks, so they are estimates of the
routed result.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - S1
     - 7521d85
     - lane
     - synthesis, four ``MULTIPLIERS`` values
     -
     -
     -
     -
     -
     - see record
     - ``s1_first_synthesis.rst``
   * - L1
     - 070f921
     - lane
     - detailed placement
     - -0.776
     - -38.13
     - not run
     - not run
     - not run
     - 588,350
     - ``l1_lane_placed.rst``
   * - F1
     - 4054712
     - top
     - bench, coverage, mutants (RTL)
     -
     -
     -
     -
     -
     -
     - ``f1_function.rst``
   * - L2
     - 484cb5d
     - lane
     - detailed placement
     - +0.259
     - 0.000
     - -0.27 (fast, before the tree)
     - not run
     - not run
     - 558,167
     - ``l2_lane_placed.rst``
   * - T1
     - bd5fa25
     - top
     - detailed placement
     - -18.84 (lane views), +0.189 (ports-only lane view)
     - -22,543 / 0
     - not run
     - not run
     - not run
     - 770,117
     - ``t1_top_placed.rst``
   * - L3
     - 60e064d
     - lane
     - clock tree
     - +0.069 (functional), +0.013 (flow)
     - 0.000
     - +0.062 slow, +0.031 fast
     - not run
     - not run
     - about 560,000
     - ``l3_lane_cts.rst``
   * - T2
     - ce6833a
     - top
     - detailed placement, chains stitched
     - +0.116 (functional), -1.048 (flow view)
     - 0.000 / -141.862
     - not run
     - not run
     - not run
     - about 770,000
     - ``t2_top_placed.rst``
   * - F2
     - ce6833a
     - top
     - bench, mutants (landing test)
     -
     -
     -
     -
     -
     -
     - ``f1_function.rst``
   * - L4
     - 30aae25
     - lane
     - routed, GDS, sign-off FAIL
     - -0.001
     - -0.001
     - -0.014 fast
     - 84, then 0
     - 0
     - 633,779
     - ``l4_lane_routed.rst``
   * - T3
     - 30aae25 to fddca3d
     - top
     - clock tree (three tries), global route (two tries)
     - -1.158, -0.449, -0.075 (functional)
     - -32.9, -4.0, -0.095
     - +0.046 fast (try 3)
     - about 500, then 115 to 270 gcells
     - not run
     - about 770,000
     - ``t3_top_cts.rst``
   * - L5
     - 1b027dd
     - lane
     - routed, GDS, sign-off OPEN (26 pass, 2 open)
     - +0.052
     - 0.000
     - +0.002 fast
     - 0
     - 0 (kit deck clean)
     - 639,298
     - ``l5_lane_signoff.rst``
   * - T4
     - fddca3d to bb0ce86
     - top
     - global route, not converged
     - -0.075 (after the tree)
     - -0.095
     - +0.046 fast (after the tree)
     - 353
     - not run
     - 907,400
     - ``t4_top_global_route.rst``
   * - T5
     - 6cac847
     - top
     - global route with routing copies of the lane's and SRAM's LEF; detailed
       route not converged
     - -0.262 (after the tree)
     - -
     - repair left violations
     - 13
     - about 400 router violations, stopped
     - not measured
     - ``t5_top_routing_views.rst``
   * - L6
     - 3e7c3f6
     - lane
     - ECO round, GDS, sign-off PASS (28 pass)
     - +0.048
     - 0.000
     - +0.002 fast
     - 0
     - 0 (kit deck clean)
     - 639,300
     - ``l6_lane_eco.rst``
   * - T6
     - 3e7c3f6 to 868480e
     - top
     - routed (20 rounds), GDS, sign-off FAIL (22 pass, 9 fail)
     - -0.839
     - -14.87
     - -0.043 fast
     - 151
     - 32 router violations (28 Metal4 shorts); kit DRC clean
     - 927,660
     - ``t6_top_routed.rst``
   * - T7
     - 4bf8657
     - top
     - global route with the lanes' Metal2 and Metal3 closed; stopped in
       detailed route for T8
     - -0.274 (repair at global route, on reset pins)
     - -314.6
     - -0.563 (scan enable)
     - 220
     - 6,019 after round 1, stopped
     - not measured
     - ``t7_top_lane_closure.rst``
   * - L7
     - 485aae9
     - lane
     - sign-off of L6's layout again after the top's RTL change, PASS (28 pass)
     - +0.048
     - 0.000
     - +0.002 fast
     - 0
     - 0 (kit deck clean)
     - 639,300
     - ``t8_top_eco.rst``
   * - T8
     - a4dbddf, ECO be3530e
     - top
     - routed (20 rounds, three antenna rounds), ECO round, GDS, sign-off
       FAIL (21 pass)
     - -1.073
     - -2.583
     - -0.047 fast
     - 306
     - 9 router violations on two nets; kit DRC 2
     - 940,830
     - ``t8_top_eco.rst``
   * - L8
     - e06b76a, ECO rounds c74a214
     - lane
     - rebuilt with the top's constraints and the pins at the column, three
       ECO rounds judged by extraction, sign-off PASS (29 pass)
     - +0.291
     - 0.000
     - +0.121 fast
     - 0
     - 0 (kit deck clean)
     - 660,362
     - ``l8_lane_rebuild.rst``
   * - G1
     - 471f163
     - both
     - clock-gating efficiency, idle and sustained runs at gate level
     -
     -
     -
     -
     -
     -
     - ``g1_gating.rst``
   * - T9
     - 726abcf (RTL b4985eb)
     - top
     - new outline, gather registers, scripted clock tree, routed (0
       violations), GDS, sign-off of the routed database before its ECO
     - -0.216
     - -1.325
     - -0.012 fast
     - 0
     - 0 router violations
     - see record
     - ``t9_top_new_outline.rst``
   * - T10
     - c74a214 (RTL b4985eb)
     - top
     - T9 again from its clock tree with the clock nets named apart,
       routed (0 violations), sign-off of eleven checks on the routed
       database, own checks
     - -0.217
     - see record
     - -0.069 slow, -0.032 fast
     - 0
     - 0 router violations
     - see record
     - ``t9_top_new_outline.rst``
   * - T11
     - ec54c8b (RTL b4985eb)
     - top
     - clock tree by region from T10's placement, routed (0 violations),
       sign-off's extraction and timing of the routed database; one trial
       ECO round, dropped
     - -0.358
     - see record
     - -0.315 fast
     - 0
     - 0 router violations
     - see record
     - ``t11_top_region_clock.rst``
   * - L9
     - 0bb4b9d to e863978
     - lane
     - rebuilt from synthesis by the current flow, routed; four ECO
       trials, each dropped; full sign-off of the routed database: SIGNOFF
       FAIL, 27 checks passed, electrical (11 pins) and clocks (1 pin)
       failed
     - +0.177
     - see record
     - +0.037
     - 0
     - 0 router violations
     - see record
     - ``t11_top_region_clock.rst``
   * - T12
     - e5eff96, ECO e863978 (RTL b4985eb)
     - top
     - the tree with review rows V14, V18, V21, V25 from T10's placement,
       routed (0 violations), one ECO round kept, sign-off without DRC
     - -0.431
     - -4.946
     - +0.005 slow, +0.011 fast
     - 0
     - 0 router violations; the kit's DRC clean (run apart, 6,878 s)
     - see record
     - ``t11_top_region_clock.rst``
   * - R1
     - 1e8415f (lane flow stages built at e9bb293 with the same inputs)
     - both
     - release run of release 1.0: ``make signoff`` on a clean clone, both
       levels to GDS with ECO rounds (each level's round 1 dropped), sign-off
       and own checks. Lane SIGNOFF OPEN (27 pass; clocks, electrical open),
       top SIGNOFF FAIL (25 pass; antenna, record failed; slack, clocks,
       electrical, levels open)
     - +0.177 lane, -0.394 top
     - -1.981 top
     - +0.037 lane; top -0.135 slow, -0.107 typical, -0.164 fast
     - 0
     - 0 router violations; the kit's DRC clean at both levels
     - 659,090 lane, 911,590 top
     - ``r1_release.rst``, ``r1_flat_timing.rst``
   * - L10
     - fe8cc25
     - lane
     - R1's lane, ECO rounds with the new buffers sized on placement
       estimates; stopped in round 2
     - +0.176
     - see record
     - +0.037
     - 0
     - round's route clean
     - see record
     - ``l10_eco_buffers.rst``
   * - L11
     - fe9386d, sign-off at 1bf9ee7
     - lane
     - R1's lane, three ECO rounds with the new buffer sizing and the
       register clock-pin buffers, all kept; views, full sign-off: SIGNOFF
       PASS, 29 checks
     - +0.176
     - 0.000
     - +0.037
     - 0
     - 0 router violations; the kit's DRC clean
     - 659,170
     - ``l10_eco_buffers.rst``
   * - T13
     - fe8cc25
     - top
     - R1's routed top, two ECO rounds with the new buffer sizing, both
       kept; final database and GDS, sign-off's extraction and timing of
       each round (full sign-off not run)
     - +0.106
     - 0.000
     - +0.051
     - 0
     - rounds' routes clean
     - see record
     - ``l10_eco_buffers.rst``
   * - T14
     - fdc695a, final stage and sign-off at 2a10b9e
     - top
     - R1's routed top, two ECO rounds with the new buffer sizing and clock
       edits against L11's lane views, both kept; final stage, full
       sign-off and own checks with R1's lane; no verdict (the machine was
       shut down during its DRC), at best OPEN: electrical, clocks, levels
     - +0.077
     - 0.000
     - +0.050
     - 0
     - 0 router violations; DRC not finished
     - 916,490
     - ``l10_eco_buffers.rst``
   * - R2 lane
     - 8fa5064 (lane stages to the clock tree built at 5f097a9, same inputs)
     - lane
     - ``make signoff`` from a clean checkout: to GDS, one ECO round kept,
       SIGNOFF PASS (29 checks)
     - +0.176
     - 0.000
     - +0.037
     - 0
     - 0 router violations; the kit's DRC clean
     - 659,166
     - ``r2_clean.rst``
   * - R2 top
     - 8fa5064
     - top
     - ``make signoff`` from a clean checkout, against R2's lane: to GDS, two
       ECO rounds kept (start -0.523 / -0.124 ns, 174 misses);
       sign-off FAIL on slack; LVS, routing, antennas, IR pass
     - -0.138
     - -0.226
     - +0.020
     - 0
     - 0 router violations; DRC not finished at this commit
     - see record
     - ``r2_clean.rst``
   * - T15
     - 6bada28, in R2's clone
     - top
     - one ECO round with buffers behind weak drivers on paths that miss
       setup, on R2's second round; final stage; sign-off without the kit's
       DRC (29 checks pass, record renewed), flat timing PASS
     - +0.198
     - 0.000
     - +0.021
     - 0
     - 0 router violations; DRC not run
     - 909,441
     - ``r2_clean.rst``
   * - R3 lane
     - 43c2a51, in R2's clone (lane stages R2's, same inputs)
     - lane
     - ``make signoff``: lane taken from R2 by content stamp, sign-off
       again, SIGNOFF PASS (29 checks)
     - +0.176
     - 0.000
     - +0.037
     - 0
     - 0 router violations; the kit's DRC clean
     - 659,166
     - ``r3_head.rst``
   * - R3 top
     - 43c2a51, in R2's clone (stages to the route R2's, same inputs)
     - top
     - ``make signoff``: three ECO rounds at most on R2's routed top, two
       run (start -0.523 / -0.124 ns, 174 misses; round 1 -0.067 / -0.017
       ns), final stage, SIGNOFF PASS (31 checks); own checks: flat timing,
       scan, latencies, idle power pass, utilization start and partition
       budgets fail
     - +0.059
     - 0.000
     - +0.003
     - 0
     - 0 router violations; the kit's DRC clean (12,337 s)
     - 908,855
     - ``r3_head.rst``
   * - R4
     - 43c2a51
     - both
     - ``make signoff`` from an empty build, stopped once by the end of a
       session and resumed: lane SIGNOFF PASS (29 checks), top SIGNOFF PASS
       (31 checks); layouts equal to R3's; utilization and partition
       budgets fail as in R3
     - +0.059
     - 0.000
     - +0.003
     - 0
     - both levels clean (top: 11,489 s)
     - 908,855
     - ``r3_head.rst``
   * - B1
     - 43c2a51 layout, lane windows of the next commit
     - lane
     - sign-off's timing checks of R3's final lane against port windows
       taken from the top's share in R3's flat timing: every setup window
       met, hold misses at fast on 6 inputs, 17 outputs and one removal
     - +0.176
     - 0.000
     - -0.037
     -
     - not run
     - 659,166
     - ``b1_lane_budgets.rst``
   * - R5
     - d565f44, d71d602
     - both
     - ``make signoff`` from an empty build with the lane's port budgets
       taken from the top: lane SIGNOFF PASS (29 checks, after the
       record's slack figures were renewed); top routed with no overflow
       and 0 violations, ECO rounds from -0.512 / -0.046 ns; top sign-off
       not finished when recorded
     - lane +0.092
     - 0.000
     - lane +0.030
     - 0
     - lane clean
     - lane 656,753
     - ``r5_budgets.rst``
   * - V1
     - R5's layouts; c56f64b
     - both
     - the lane's views written again on R5's final lane: the 5% derates
       were missing from every input check (``rst_n`` setup 0.843 ns
       against 1.073 ns derated); with them folded in, the top's sign-off
       timing on R5 reads +0.005 ns at ``u_lane0/rst_n`` (+0.235 ns
       before; flat -0.041 ns)
     - top +0.005
     -
     - top +0.014
     -
     - not run
     -
     - ``v1_view_derates.rst``
   * - R6
     - c56f64b
     - both
     - ``make signoff`` from an empty build with the derated views and
       ``rst_n``'s own lane budget: lane SIGNOFF FAIL on one memory pin's
       slew (0.658 against 0.5952 ns, behind a delay cell; mended in
       0ed3979) and on the record against R5's slack, with the other 27
       checks passing; top routed with no overflow and 0 violations, ECO
       rounds from -0.700 / -0.051 ns
     - lane +0.353
     - 0.000
     - lane +0.040
     - 0
     - lane clean (3,093 s)
     - lane 658,671
     - ``r6_derates.rst``
   * - R7
     - 971c59c, 5bcc98a
     - both
     - ``make signoff`` from an empty build with every change so far: the
       lane's ECO rounds end with nothing over (the memory pin buffered),
       lane SIGNOFF PASS (29 checks, again at 5bcc98a); the top's global
       route after its hold repair (476 hold buffers) ends with five gcells
       over by one track, and the make stops there
     - lane +0.353
     -
     - lane +0.040
     - top 5 gcells
     - lane clean (3,507 s; 2,954 s)
     -
     - ``r6_derates.rst``, ``r8_top_eco.rst``
   * - G-a, G-b
     - 5bcc98a, edited
     - top
     - global route from R7's clock tree with Metal3 kept at 0.25 (G-a),
       and Metal5 at 0.05 as well (G-b): both with no overflow; G-a taken
       (6731e60)
     -
     -
     -
     - 0
     -
     -
     - ``r8_top_eco.rst``
   * - P1, W1, P2
     - 5bcc98a, ce0ecc7, 806700f
     - top
     - one ECO round each on R6's top: weak drivers taken at the round's
       start, then the output port buffer; R6's top ends at +0.043 /
       +0.050 ns with nothing over
     - top +0.043
     - 0.000
     - top +0.050
     -
     -
     -
     - ``r8_top_eco.rst``
   * - R8
     - 6731e60, 806700f
     - top
     - R7's lane and top to the clock tree, then the global route of G-a,
       the detailed route (0 violations) and the ECO rounds with the
       changes of ce0ecc7 and 806700f, from -0.565 / -0.077 ns with 219
       items over to +0.091 / +0.051 ns with nothing over in three rounds;
       flat timing and every partition budget met; top sign-off: 30 of 31
       checks passed, record failed on 1,996 excepted endpoints against
       1,992 (renewed in 0774321); run again: SIGNOFF PASS, 31 checks
     - top +0.091
     - 0.000
     - top +0.051
     - 0
     - top clean (11,418 s)
     - top 908,882
     - ``r8_top_eco.rst``, ``r8_flat_timing.rst``
   * - R9
     - b2ef380
     - both
     - ``make signoff`` on a clean clone with an empty build: the lane
       repeats R7's to the digit (ECO start +0.330099 / +0.040023 ns, two
       rounds to +0.353062 / +0.039952 ns with nothing over) and passes
       sign-off (29 checks); the top repeats R8's global route (231 repair
       and 275 hold buffers), routes to R8's netlist and DEF byte for byte
       (0 violations) and repeats R8's three ECO rounds to the digit
       (+0.091 / +0.051 ns, nothing over); the session ended during its
       top's sign-off and its build was lost, so R9 stops there
     - lane +0.353
     - 0.000
     - lane +0.040
     - 0
     - lane clean (3,125 s)
     -
     - ``r8_top_eco.rst``
   * - Q1
     - d223e7b
     - lane
     - RTL throughput probe at ``MULTIPLIERS`` 4, 5 and 6: worst field block
       264.0, 240.0 and 240.0 cycles with no bank writes, 265.0 to 279.0,
       253.0 to 266.0 and 253.0 to 266.0 with the next job's blocks written
       while the lane computes; worst frame block 128.0, up to 113.9 and up
       to 101.8
     -
     -
     -
     -
     -
     -
     - ``q1_lane_throughput.rst``
   * - Q2
     - 006e98d
     - top
     - RTL probe of the ``TBL_DATA_HI`` wait: 7 ``core_clk`` cycles more
       than another core-side write with the lanes idle (332 writes), 301
       to 829 cycles while its lanes still write back jobs
     -
     -
     -
     -
     -
     -
     - ``q2_table_wait.rst``
   * - R10
     - c8d9f05 (lane), b7d0f58 (top)
     - both
     - both levels from an empty build with the RTL of 006e98d: the lane
       repeats R7's to the digit and passes sign-off after the bench
       record's renewal (29 checks); the top routes with no overflow and 0
       violations, closes in two ECO rounds and passes sign-off (31 checks);
       own checks pass but the top's starting utilization (45.66%)
     - lane +0.353, top +0.213
     - 0.000
     - lane +0.040, top +0.049
     - 0
     - clean (lane 1,695 s, top 6,960 s)
     - 897,976 (top)
     - ``r10_rtl_mends.rst``
   * - R11
     - 0c8e10f (b332897 for the lane to its routed GDS, with equal inputs)
     - both
     - both levels from an empty build with diodes at every lane and SRAM
       input: the lane's first ECO rounds (b332897) left one clock-gate
       enable net at 201.1 against 200 on the strict antenna deck, since
       ``-ratio_margin`` does not tighten cumulative ratios; rounds with
       the ratios lowered in the database (0c8e10f) leave none and the
       lane passes sign-off (29 checks), at 68.003% utilization; the top
       was built again on the new lane views
     - lane +0.360, top +0.427
     - 0.000
     - lane +0.053, top +0.051
     - 0
     - lane clean (2,484 s), top not ended after 112 min
     - 660,975 (lane)
     - ``r11_antenna_diodes.rst``
   * - R12
     - 8130b22, db40571 (lane ECO)
     - lane
     - lane from synthesis with diodes fixed on the tracks of every SRAM
       input and input port (1,162) and a core of 1,508,973 um2; its first
       ECO rounds added the diodes a second time (the route setup ran the
       diode script before the round's mode was set) and were stopped;
       rounds of db40571 end after one round, SIGNOFF PASS (29 checks),
       utilization 67.47%, strict antenna deck clean; the top not yet built
     - lane +0.115
     - 0.000
     - lane +0.016
     - 0
     - lane clean (1,833 s)
     - 667,391 (lane)
     - ``r12_track_diodes.rst``
