L1: first placed lane
=====================

``make lane-place`` at commit 070f921, 8 threads. Synthesis took 36 s,
floorplan 12 s, global placement 100 s and detailed placement 40 s.

The lane core was sized from the synthesized area at the starting 54%
utilization and the planned aspect ratio, 1,689.12 x 880.74 um. Placement
added repair buffers, tie cells and scan flip-flops, and ended at 63.1%
(588,350 um2 of cells and 350,694 um2 of SRAMs). The placed netlist has
37,335 cells, of which 4,689 are scan flip-flops, 106 clock gates, 4,082
buffers and 4,443 tie-high cells on the reset pins of flip-flops that have
no reset in the RTL.

Worst setup slack at the slow corner was -0.776 ns (TNS -38.13 ns), against
the -0.42 ns allowed at this stage:

.. code-block:: text

   startpoint  control/job_queue/read_pointer[0]
   endpoint    accumulator/out_row[0].row_data[44]
   about 3.6 ns  job-queue read multiplexer, a22oi_1 driving 67 fF at 0.89 ns slew, buffer chain
   about 4.3 ns  average, residual add and saturation

The job flags that select the one-cycle arithmetic came through the queue's
read multiplexer instead of from a register. The fix is to register them
ahead of the accumulator, which leaves the arithmetic's one cycle intact.
A trial clock tree on this database (not part of the flow yet) gave +0.021 ns
setup and +0.030 ns hold, so the tree's useful effect on the rest is small.

The fast corner shows the shift table's ``A_DIN`` pins short of hold by up to
0.28 ns before the tree, as expected from the SRAM's hold times. The
floorplan check passed every item, and failed as it should on the two bad
inputs (a targets file with a wrong pin side, and a database with a bank
moved 100 um north).

.. image:: images/lane_t1_placed.png
