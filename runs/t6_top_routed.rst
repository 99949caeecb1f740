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
