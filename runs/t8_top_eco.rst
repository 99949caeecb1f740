T8: the top rebuilt and given an ECO round
==========================================

Commit a4dbddf for the layout and be3530e for the ECO round. Run T8 rebuilt
the top from synthesis with T7's changes and two more:

* the lane clocks run through reset (``lane_clk_en`` resets to 1), which
  clears the gate simulation's failure;
* the flow's constraints hold ``test_mode`` at 0, so that the repair no
  longer works on reset paths through the test bypass.

The routed layout then went through the top's ECO stage (``make top-eco``,
``flow/iringa_dmc/eco.tcl``), which reads sign-off's parasitics of the routed
top at all three corners.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - T7
     - T8
   * - Clock tree, setup / hold (placement parasitics)
     - -0.188 / +0.036 ns
     - -0.128 / +0.049 ns
   * - Global route overflow (Metal3 / Metal5 / total)
     - 53 / 162 / 220
     - 84 / 214 / 306
   * - Repair at global route, setup / hold
     - -0.274 / -0.563 ns
     - +0.037 / +0.016 ns
   * - Detailed route, 20 rounds
     - stopped at round 2
     - 30 violations, then 41 and 61 after two antenna rounds (631 diodes);
       0 antenna nets left
   * - Elapsed, synthesis to GDS
     - not finished
     - 78 minutes on eight threads, 53 of them in detailed routing

With ``test_mode`` held, the repair at global route met setup and hold in the
flow's own estimate. Sign-off's extraction of the routed top told otherwise:
setup -0.946 ns and hold -0.065 ns, with the worst path in ``u_ref_router``
as in T6. The flow's global-route estimate is optimistic by about 1 ns on
this design, which is the next thing to understand.

The 61 violations were no longer Metal4 shorts inside the lanes. Fifty-three
were on TopMetal1: the router stepped eight nets sideways over the lanes with
short wrong-way TopMetal1 wires that cross the lanes' TopMetal1 supply pins,
where the lanes' Metal5 straps leave no room to step over on Metal5.

ECO round
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before, with sign-off's parasitics
     - setup -0.946 ns (TNS -12.2 ns), hold -0.065 ns
   * - Registers on branch nets moved to a leaf
     - 4
   * - Slew and capacitance repair
     - 98 buffers, 159 resized
   * - Setup repair
     - 18 endpoints, to +0.053 ns with no wires on changed nets
   * - Hold repair
     - 136 buffers, to +0.050 ns
   * - Rerouted nets
     - 653, among them the 8 nets of the route stage's violations, with
       TopMetal1 over the lanes closed to the global router
   * - Detailed route
     - 10 violations after 20 rounds, 28 after three antenna rounds, 0
       antenna nets

Sign-off
--------

The full sign-off run (``signoff run signoff/iringa_dmc.toml --record``)
gave SIGNOFF FAIL with 21 checks passed, and its figures are in
``runs/signoff.csv``: power 201.3 mW, cell area 940,830 um2, IR drop 0.17%.
Lock, design, size, bench, coverage, mutants, equiv, rtl, structure,
crossings, placement, grid, power, ir, corners, parasitics, sdc,
constrained, exceptions, goals and faults passed.

.. list-table::
   :header-rows: 1

   * - Check
     - T6
     - T8 after the ECO
   * - slack
     - setup -0.839 ns (54), hold -0.043 ns fast (37)
     - setup -1.073 ns (14, ``u_collector``), output -0.072 ns, hold
       -0.047 ns fast (1)
   * - routing, lvs
     - 32 router violations, 28 Metal4 shorts
     - 9 violations on two nets (``mrq_valid``, ``net32714``), 4 shorts to
       the supplies on TopMetal1
   * - drc (kit decks, 60 minutes)
     - clean
     - M5.b and TM1.b once, on ``net32714``
   * - antenna
     - 362 nets
     - 0 nets
   * - electrical
     - 298 slew pins, one bare input
     - 255 slew pins (worst 3.74 ns on ``test_mode``), 4 capacitance pins
   * - clocks
     - 1 pin at 225.5 ps
     - 4 pins, worst 222.7 ps
   * - macros
     - four layers differ
     - Metal5 obstructions differ (the routing copy)
   * - gatesim
     - fails on seeds 1 and 3
     - passes
   * - structure
     - 39 unlisted inputs
     - passes

The run was judged against the pending list from before it, so antenna and
gatesim failed for having a pending row with nothing under it, and levels
failed because the lane's sign-off report predates the RTL change. The rows
were removed and the lane's sign-off was run again on its unchanged layout
(run L7, SIGNOFF PASS with 28 checks). A run of those three checks alone
(``--only levels,antenna,gatesim``) then passed all three; its ``--record``
ended in an error only because these checks give no figure to record.

Three causes remain, each now in ``signoff/pending``:

* The ECO's repair times changed nets with no wires, so it sized new buffers
  for loads it could not see (``wire33367`` drives 475 fF against 300), and
  setup in ``u_collector`` came out at -1.073 ns. Its antenna rounds then
  added diodes after the slew repair.
* ``test_mode`` is held by case analysis in the flow, so repair_design left
  its net into the four lanes at 3.74 ns of slew.
* The wrong-way TopMetal1 steps over the lanes' supply pins survive the
  reroute with TopMetal1 closed, because the detailed router leaves its
  guides where it has to.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS, 12 of 12 chains
   * - Fixed latencies
     - PASS, 5 cycles and 1 cycle
   * - Idle power
     - PASS, 28.9 of 201.6 mW (14.4%, bound 15%), an estimate at the typical
       corner
   * - Utilization
     - PASS, 9 of 9 items; top 65.5% (bound 66%), lane 66.5% (bound 68%)
   * - Flat timing
     - FAIL: setup -0.605 ns functional slow (4 endpoints); hold -0.246 ns
       slow (35), -0.117 ns fast (43); worst paths in
       ``runs/t8_flat_timing.txt``
   * - Clock tree
     - reported: core_clk insertion 4.29 to 5.50 ns at slow over 26,807
       sinks (spread 1.21 ns), 2.05 to 2.67 ns at fast

Flat timing reads the flow's own extraction of the top, and sign-off its own,
so their setup figures differ (-0.605 against -1.073 ns on the same
``u_collector`` path).
