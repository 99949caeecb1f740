L3: lane clock tree and views
=============================

``make lane-cts lane-abstract`` at commit 60e064d, 8 threads; the tree step
took 35 s. The root clock gate (``sg13g2_slgcp_1``) is the only cell on the
``core_clk`` net, at (862, 435) um near the lane's centre, 1,080 um from the
port. The three SRAM clock pins were taken off the tree builder's macro tree
and hung on leaf nets of the register tree. Repair fixed 47 setup endpoints
and added 288 hold buffers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
     - Insertion min / mean / max (ns)
     - Register spread (ns)
   * - slow
     - +0.069
     - +0.062
     - 2.519 / 2.663 / 2.971
     - 0.452
   * - fast
     - +2.481
     - +0.031
     - 1.251 / 1.326 / 1.556
     - 0.305

Setup and hold are in functional mode (``scan_en`` and ``test_mode`` at 0);
with them free, as the flow times them, the slow setup is +0.013 ns through
``scan_en`` into a clock gate's test enable. ``report_clock_skew`` reads 1.24 ns
at the slow corner because it counts the clock gates' pins, so the register
spread above is the project's own figure.

The views written from the placed lane (T1) carried an unbuilt tree of up to
21.9 ns. Written after the tree, one corner per session, the slow view gives
the clock port 2.77 to 2.82 ns of latency, input setup of at most 1.26 ns and
clock-to-output of 3.1 to 6.4 ns from the port. The plan's estimate of about
1 ns for the lane's insertion delay was too low; the ``clk_en`` path keeps
about 5.4 ns. Parasitics are placement estimates, so these views must be
written again from the routed lane.
