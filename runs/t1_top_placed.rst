T1: first placed top
====================

``make top-place`` at commit bd5fa25, 8 threads, about 9 minutes. The die
came out at 3,487.68 x 2,615.76 um (4:3), larger than the planned 3,120 x
2,340 because the lane outline grew to 1,708.32 x 895.86 um with its
synthesized area. The channels are 40.32 um wide and the spine 3,456.96 x
793.80 um. The six SRAMs sit in columns at x = 1,038.19, 1,764.00 and
2,489.81 um, with the middle gap lined up under the channels, the collector
row facing north and the residual buffer row facing south.

With the lane's own timing views the worst setup slack was -18.84 ns (TNS
-22,543 ns). Every failing path ended at a lane port. The views had been
written from the placed lane, whose clock tree was not built, so the slow
Liberty carried ``max_clock_tree_path`` of 21.9 ns. With a ports-only stand-in
for the lane, the same floorplan met setup at +0.189 ns:

.. code-block:: text

   core_clk  scan_en (4.167 ns budget) -> u_dispatcher/u_generator/item_address[23] SE   +0.19
   core_clk  collector SRAM read (6.94 ns clock-to-output) -> u_collector/held_data    +0.71
   hclk      ahb_haddr -> ahb_hrdata                                                     +1.37

The ``scan_en`` path is set by one pin driving about 8,700 scan flip-flops across
the spine. The fix for the lane views is to write them after the lane's clock
tree, one corner per session.

The top's own logic placed at 770,117 um2, 2.5 times the plan's 312,000,
which puts its region at 59.4% against the 52% target. Density per region:
west end 51.9%, east end 25.2%, north band 54.1%, south band 51.4%, and the
channels 4.7% and 2.5% (repeaters only). The placement follows the data flow
without fences: the memory port registers landed in the north band at the
channel, the AHB registers in the south band at the south channel, and the
command and residual registers at the west edge. Scan chains at the top were
not stitched, and hold, the clock tree and routing were not run.

.. image:: images/top_t1_placed.png
