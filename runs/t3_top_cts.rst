T3: the top's clock tree and first global routes
================================================

The top was taken through its clock tree three times and through global
routing twice, each time after reading the worst paths and the congestion
reports of the run before.

Clock tree
----------

The memories' clock pins are detached before the tree and joined to the
nearest register leaves after it. The lanes are macro sinks whose views give
their insertion delay (2.0 to 2.5 ns at the slow corner), so the tree builder
clocks each lane port about 2.6 ns before the top's registers. It does so with
chains of about 20 delay buffers on the trunk, which makes the top's own
insertion delay about 5.2 ns.

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Change
     - Functional WNS / TNS (ns)
     - Register spread (ns)
     - Lane ports (ns)
   * - 1
     - 30aae25
     - first tree, lane views from its clock tree
     - -1.158 / -32.9
     - 1.156
     - 2.60 to 2.67
   * - 2
     - 1b027dd
     - 1 ns transition limit, design repair before timing repair,
       ``scan_en`` at zero input delay in functional mode
     - -0.449 / -4.0
     - 1.072
     - 2.62 to 2.70
   * - 3
     - fddca3d
     - routed lane's views, tie cells shared, scan outputs buffered
     - -0.075 / -0.095
     - 0.781
     - 2.65 to 2.73

The first tree missed setup at the enables of the top's clock gates. A gate
sits one subtree above its registers, so its clock arrives 1.1 to 1.4 ns
before theirs, while the enable is launched by registers at the mean. The
enables were also driven at slews up to 1.18 ns, where the gate's setup time
is 0.44 ns instead of 0.1 ns. The kit allows 2.5 ns of slew, so the
placement's buffering of ``scan_en`` (7,900 loads) and of the enables stopped
there. The 1 ns limit and the repair order took 0.7 ns back. The third try
had 5,935 tie cells shared down to 329 and 1,163 down to 105, which freed
about 4% of the spine.

Hold at the fast corner was +0.046 ns in functional mode after try 3.

Global route
------------

The first global route, with the lanes' views from their clock tree and the
common layer settings, left about 500 gcells over after three rounds of
rerouting. Most overflow was horizontal along the spine's edges, west of the
memories, at the south lanes' pin rows, and vertical where the north channel
meets the lanes. The lane's abstract had also merged its TopMetal1 straps
into one obstruction, so the top could cross the lanes only in the corridors.

With TopMetal1 open between the lane's straps and 50%, 30% and 10% of Metal2,
Metal3 and Metal4 to TopMetal1 kept in hand, the overflow fell to 115 to 270
gcells per round but did not reach zero. The run that follows (T4) leaves
that overflow to the detailed router and records it.
