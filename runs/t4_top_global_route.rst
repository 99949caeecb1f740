T4: the top's global route with the lanes' routed views
=======================================================

Commits fddca3d to bb0ce86. The top was rebuilt from synthesis with the
lanes' final views (run L5), through its clock tree (T3, try 3) and into
global routing, with 50%, 30% and 10% of Metal2, Metal3 and Metal4 to
TopMetal1 kept in hand and the overflow left to the detailed router.

.. list-table:: Global route after 15 rounds
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - Metal2
     - 39.6%
     - 2
   * - Metal3
     - 45.1%
     - 30
   * - Metal4
     - 19.6%
     - 148
   * - Metal5
     - 21.1%
     - 110
   * - TopMetal1
     - 6.9%
     - 63

.. list-table:: Overflow by region (gcells of the congestion report)
   :header-rows: 1

   * - Region
     - Gcells over
     - Horizontal
     - Vertical
   * - spine
     - 108
     - 130
     - 0
   * - north lanes' corridors
     - 166
     - 10
     - 203
   * - north channel
     - 3
     - 0
     - 5
   * - south corridors
     - 3
     - 0
     - 3
   * - north lanes outside the corridors
     - 2
     - 0
     - 2

The north edge's memory request, return and writeback (about 230 nets) climb
from the spine across the north lanes, and the corridors and the 40 um channel
do not hold them: this is review finding R8, still open. The spine's
horizontal overflow lies along its edges west of the memories, where the
lanes' pin rows meet the dispatcher and the core registers.

Three tries were needed to keep the stage running. Repair at global route
was switched off after its incremental reroute ran over 30 minutes, and
every global_route call now takes ``-allow_congestion``, since the flow's
incremental routes do not read GLOBAL_ROUTE_ARGS. The antenna repair at
global route then inserted 244 jumpers and 230 diodes for 177 violations,
and its incremental reroute had not ended after 45 minutes, where the run
was stopped. No detailed route was run.

Flat timing on the routed lanes with the top after its tree, with no top
SPEF, so an estimate (``make flat-timing-interim``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS / TNS (ns)
     - Hold violators
   * - func slow
     - +0.235
     - -0.923 / -285.9
     - 1,556
   * - func fast
     - +2.824
     - -0.421 / -202.7
     - 2,124
   * - shift slow
     - -3.217 (``hresetn``)
     - -0.923 / -285.8
     - 1,556
   * - shift fast
     - -2.325 (``hresetn``)
     - -0.421 / -202.7
     - 2,124

The idle-power check on the same netlists (``make power-interim``, gate-level
activity, typical corner, placement parasitics for the top, an estimate)
gives 28.5 mW idle against 200.3 mW sustained, 14.2% against the 15% bound.
Each lane root gate is closed for all of the idle window and open for all of
the sustained one. With every ``clk_en`` forced high the idle figure is
52.4% and the check fails, as it must.

The hold misses lie mostly at the top's memory inputs, which the flow has
not yet repaired for hold against routed parasitics. Lane outputs into top
registers miss hold by 0.052 ns (slow) and 0.076 ns (fast). In shift mode,
``hresetn`` has a 10 ns budget (a quarter of the period) while the
fabric-to-core crossing into its synchronizer is bounded at 8.333 ns, so the
shift constraints need their own bound there.

One more try spread the north request and writeback pins from the corridors
over the inner 700 um of each north lane, where TopMetal1 is free between the
lanes' straps. It was worse: the first 15 rounds did not converge (4,614
over at round 10), the second pass still had 968 at round 10 against the
353 above, and functional setup after the tree fell to -0.452 ns with the
changed placement. It was stopped and the pins went back to the corridors.

Next: move the north-edge interface's wires off the lanes (a wider north
channel, or the lanes' corridors on Metal5 as well as TopMetal1), take the
antenna repair to detailed routing, and spread the spine's west end.
