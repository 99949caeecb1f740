T2: top placed with the lane's post-tree views and stitched chains
==================================================================

``make top-place top-check`` at commit ce6833a, with the lane views of run L3.
The top's flip-flops were stitched by location into chains 8 to 10 (2,585
``core_clk`` flip-flops each) and chain 11 (132 ``hclk`` flip-flops), and all 251
clock gates take their test enable from ``scan_en``.

.. list-table::
   :header-rows: 1

   * - View
     - Worst setup slack (ns)
     - TNS (ns)
   * - Functional mode as sign-off reads it (``scan_en``, ``test_mode`` at 0)
     - +0.116
     - 0.000
   * - Flow view (``scan_en`` free, timed at 8.333 ns)
     - -1.048
     - -141.862

In the flow view 613 of the 617 failing endpoints are the top's own scan
enable pins: ``scan_en`` has a 4.167 ns input budget and then a chain of ten
small buffers to about 7,900 flip-flops across the spine, arriving at
8.62 ns. The other four are the lanes' ``scan_en`` ports, where the lane view
adds its 2.3 ns tree delay and 1.14 ns of setup. In functional mode these
paths do not exist, and in shift mode the clock is 40 ns. The worst
register-to-register path (``u_lane3`` to the dispatcher's ``slots_used``)
has +0.116 ns, ``hclk`` has +0.45 ns (``ahb_haddr`` to ``ahb_hrdata``), the
crossing bounds +0.30 ns and reset recovery +3.04 ns.

The floorplan check passed 12 of 14 items (utilization 59.2% of the core
less the lanes, orientations of all ten macros, halos, no register in either
channel, pin sides and order, chains per clock domain, tracks and flow
settings) and failed two supply items: TopMetal1 supply stubs left at the
die's north and south edges after the grid is trimmed off the lanes, and the
supply pins on TopMetal1 where the targets want TopMetal2. It fails as it
should on a targets file that expects ``u_lane1`` in R0. Hold, the top's clock
tree and routing were not run.

.. image:: images/top_t2_placed.png

Follow-up at commit c27a2b9: the two supply items came from -extend_to_boundary
on the TopMetal1 straps, which made a TopMetal1 pin at each strap's end on
the die edge; the trim off the lanes then stranded them. With the straps
stopping at the core edge the pins are only on TopMetal2, check_power_grid
connects every shape of VDD and VSS, and make top-check passes 14 of 14
(placement was rerun, 464 s). The slack figures above are from ce6833a.
