T5: the top's global route with routing copies of the macros' LEF
=================================================================

Commit 6cac847. Run T4 had left 353 gcells over after global routing, 203 of
them vertical across the north lanes. The congestion report showed those
gcells with no vertical capacity at all, although the lanes leave TopMetal1
open apart from their supply straps::

    violation type: Vertical congestion
        comment: capacity:0 usage:2 overflow:2
        bbox = (1512.0000, 2433.6000) - (1519.2000, 2440.8000) on Layer -

A probe with one lane on a small die and 40 nets straight across it on
TopMetal1 (``make routing-probe``) found the cause. OpenROAD's global router
counts a macro's obstruction on one layer against the layer above it too, so
the lane's Metal5 shapes closed most of TopMetal1. Moving the same shapes from
the macro's LEF into the top's own routing obstructions restores the layer:

.. list-table:: Probe, 40 nets across one macro
   :header-rows: 1

   * - Case
     - Resources on the crossing layer
     - Wire length (um)
     - Layers taken
   * - Lane, its own LEF
     - TopMetal1 33,141
     - 106,984
     - TopMetal1, Metal5, Metal4 (around the lane)
   * - Lane, routing copy and top obstructions
     - TopMetal1 103,026
     - 49,788
     - TopMetal1
   * - SRAM, its own LEF
     - Metal5 66,681
     - 31,435
     - Metal5
   * - SRAM, routing copy and top obstructions
     - Metal5 82,188
     - 31,392
     - Metal5

The top was rebuilt from synthesis with routing copies of both the lane's
and the SRAM's LEF. Setup after the tree was -0.262 ns (placement
parasitics). Global routing converged in five minutes:

.. list-table:: Global route overflow
   :header-rows: 1

   * - Layer
     - T4
     - T5
   * - Metal3
     - 30
     - 3
   * - Metal4
     - 148
     - 0
   * - Metal5
     - 110
     - 10
   * - TopMetal1
     - 63
     - 0
   * - Total
     - 353
     - 13

The 13 gcells left lie in one column at x = 1,051 um, beside the west end of
the residual buffer's first SRAM. Repair at global route was switched back
on and took 15 minutes: setup repair ended within its 0.05 ns margin at 16
endpoints, and hold repair stopped with violations left (RSZ-0064) after two
buffers.

Detailed routing did not converge. The violations fell from 29,038 to 758 in
three rounds and then by only 10 to 30 a round:

.. list-table:: Detailed route violations after round 5
   :header-rows: 1

   * - Kind
     - Count
   * - Metal5 shorts and spacing between signals
     - 427
   * - Metal4 shorts with the SRAMs' VSS and VDD pins
     - 66
   * - Metal4 against the SRAMs' obstructions
     - 26
   * - other
     - 81

All of them lie over and beside the residual buffer's SRAMs. Each SRAM's
Metal4 is taken by 4.42 um supply pins with obstructions between them, which
leave gaps of 0.26 um. Once the obstructions belonged to the top, the global
router appears to have counted tracks in those gaps and sent wires over the
SRAMs that the detailed router could not place. The next run (T6) keeps the SRAMs' own
LEF and the routing copy for the lanes only.
