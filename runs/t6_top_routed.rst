T6: the top routed with a routing copy of the lane's LEF
========================================================

Commits 3e7c3f6 and later. The top was rebuilt from synthesis with the
routing copy for the lanes only, the SRAMs reading their own LEF again
(run T5 showed why).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - setup -0.432 ns, hold +0.028 ns (placement parasitics)
   * - Global route
     - 151 gcells over (Metal5 107, Metal3 37, Metal4 6, TopMetal1 1),
       horizontal beside the residual buffer's first SRAM, 36 minutes with
       repair
   * - Repair at global route
     - setup -0.504 ns with global-route parasitics after 30 buffers and 131
       resizes; hold -0.178 ns at a scan input after 6 hold buffers (RSZ-0064)
   * - Detailed route
     - 27,927 violations in the first round, 411 after three, 18 to 32 from
       round 20 on

Against run T5 the global route keeps more overflow, but the detailed router
now converges, since no wire was sent over the SRAMs' supply pins.

The violations that the router left after 64 rounds (56 minutes) were of
two kinds. Fourteen pairs of Metal4 shorts lay where top wires to the north
request and writeback outputs ran through gaps between the north lanes' own
shapes, up to 90 um inside their port edge. Two spacing pairs lay at the
south channel's mouth, between the clock pins ``core_clk`` and ``hclk`` and
their neighbours, since the clock nets carry the tree's wider rule. The
antenna repair that followed inserted 531 diodes for 364 violations, and its
reroute went back through all 64 rounds with the same shorts, so it was
stopped.

Closing Metal2 to Metal5 over the lanes as obstructions before detailed
routing was tried next and abandoned after two rounds (367,481 and then
206,829 violations): the global route had sent many top wires legitimately
through the lanes' open tracks, and the obstructions closed their guides.

Detailed routing was then run again from the same global route, limited to
20 rounds and without the antenna repair, and ended with 32 violations: 28
Metal4 shorts at the north lanes' port edge and the 4 spacing violations at
the clock pins. A repair round (``make top-route-fix``) that reroutes those
11 nets with the lanes closed to the global router below TopMetal1 fell to 20
violations and stayed there, so it was stopped and is not part of the flow.
The layout was filled and streamed to GDS from the 20-round result, with the
lanes' GDS after their ECO.

The full sign-off run on this layout (``build/signoff/iringa_dmc``) gave
these failures, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.839 ns functional slow (54 endpoints), -0.468 ns shift slow;
       hold -0.043 ns fast (37 endpoints), -0.038 ns slow
   * - routing, lvs
     - 28 Metal4 shorts at the north lanes' port edge
   * - antenna
     - 362 nets over the ratio (no antenna repair in the flow)
   * - electrical
     - 298 pins over 1 ns slew at slow; ``scan_in[11]`` without a port buffer
   * - clocks
     - one clock pin at 225.5 ps typical
   * - macros
     - routed against the lanes' views before their ECO
   * - gatesim
     - the synthesized netlist trips the lane operand-build assertion
   * - structure
     - 39 unread AHB-Lite inputs not yet listed

Lock, design, size, bench, placement, grid, crossings, equiv, parasitics,
corners, coverage, constrained, exceptions, sdc, power, rtl, ir and mutants
passed, and so did DRC (the kit's decks, 56 minutes). The run ended SIGNOFF
FAIL with 22 checks passed, and its figures are recorded in
``runs/signoff.csv`` (power 200.8 mW, cell area 927,660 um2). Its failures
were judged against the pending list as it stood when the run began, which
had only a blanket row for the top; the list now has a row for each check.

The SDC was changed after this layout was placed (core reset's input delay
from the ideal clock edge, both resets held in shift), so the flow's repair
saw the older constraints; sign-off read the new ones.

Own checks on the final netlist
-------------------------------

The project's own checks were run on this layout's final netlist and SPEF,
with the lanes after their ECO round (``make scan latency power flat-timing
clock-tree-report utilization`` with the run's results).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS, 12 of 12 chains (eight through the lanes, 2,378 or 2,379 flops
       each; three of 2,585 and one of 132 on ``hclk`` at the top)
   * - Fixed latencies
     - PASS, 5 cycles from the return to the bank write (bound 5), 1 cycle
       for average, add and saturate (bound 1)
   * - Idle power
     - PASS, 28.5 of 201.1 mW (14.2%, bound 15%), an estimate at the typical
       corner
   * - Utilization
     - PASS, 9 of 9 items; top 65.0% of the core less the lane outlines
       (bound 66%), lane 66.5% (bound 68%)
   * - Flat timing
     - FAIL: setup -0.590 ns functional slow (35 endpoints), -0.205 ns shift
       slow; hold -0.133 ns slow (164 endpoints), -0.101 ns fast (303)
   * - Clock tree
     - reported: core_clk insertion 4.16 to 5.31 ns at slow over 26,807
       sinks (spread 1.145 ns), top registers 4.56 to 5.31 ns, lane
       registers 4.16 to 4.80 ns

Flat timing reads each lane's own netlist and SPEF, so its hold misses inside
the lanes (-0.047 ns slow) and from lane outputs into top registers
(-0.030 ns fast) are not seen by sign-off, which times the lanes by their
Liberty views.

Causes found on this layout
---------------------------

The Metal4 shorts were via landings. A top wire came down from Metal5 to a
free Metal3 track inside a lane, through a stretch where the lane's Metal4
obstruction is solid (for example 1,575.7 to 1,684.9 um by 14.1 to 24.2 um in
the lane's own frame). The global router counts each layer's free tracks and
takes vias as free, so it saw room on Metal3 and Metal5 there. The lanes'
Metal2 and Metal3 beyond a 10 um strip along the port edge are now closed to
the global router, which left 291,458 and 155,486 um2 of this run's route
guides to move elsewhere.

Most of the slew misses were the lanes' own output stages. The lane's timing
view gives ``out_job[3]`` a transition of 1.14 ns into 0.18 pF at the slow
corner, because the lane sizes its stages for a 20 fF load. The flow now puts
a buffer in front of each lane output whose farthest load is more than
150 um away.

With ``test_mode`` free, the flow's constraints timed both resets through the
test bypass to every register's reset pin. After this run's clock tree,
1,534 of the 1,596 failing endpoints were such reset pins, a path that no
sign-off mode times, so the flow's repair spent itself there. The flow now
holds ``test_mode`` at 0 as well.

The gate simulation's assertion came from the lanes keeping random start
state: the core reset synchronizer's output starts low and never falls in a
two-state simulation, and the lane clocks were gated off through reset. The
lane clocks now run through reset.

The clock slew miss at ``u_residual_buffer/lane_rsd_valid[0]`` is a register
that the tree builder left on a branch net (``clknet_5_10_1_core_clk_regs``)
that runs 1.2 mm across the spine to four leaf buffers.
