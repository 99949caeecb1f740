S1: first synthesis and the choice of MULTIPLIERS
=================================================

The lane was synthesized in yosys (flattened, ``abc -D 8333`` on the slow
library, SRAMs as black boxes) for each accepted number of multiplier
slices. The top's own logic was synthesized with the lanes and SRAMs as
black boxes and clock gates inferred as in the flow.

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIERS``
     - Lane cells
     - Field worst case, four lanes (M blocks/s)
   * - 2
     - 16,251
     - 0.91
   * - 3
     - 24,739
     - 1.32
   * - 4
     - 21,480
     - 1.82
   * - 5
     - 35,324
     - 2.08
   * - 6
     - 33,347
     - 2.42

Counts for 3, 5 and 6 are larger than the trend because a pass of 32 steps no
longer divides evenly, so every slice needs column multiplexers. Only 4 or
more slices meet 1.47 M blocks/s in the field worst case, so ``MULTIPLIERS``
stays at 4, the value of 4 to 6 nearest 15,000 cells.

Both levels are well over the planned sizes. At four slices the lane has
21,480 cells (4,686 flip-flops, 99 clock gates), against 15,000 planned: the
four slices take about 2,300 cells each and the operand, accumulator and
queue state about 4,700 flip-flops. The flow's own synthesis (hierarchical,
Booth multipliers, inferred gates) gives 28,408 cells plus 1,705 ABC
buffers. The top's own logic has 19,659 cells (7,866 flip-flops, 251 clock
gates) against 13,000 planned. The largest parts are the job scheduler's
four per-lane beat queues (5,810 cells), the 40-beat command queue (3,002)
and the picture registers' pending, staged and active copies (2,541). The
size check allows 1.5 times the limits' ``cells`` setting (45,000 for the lane
and 39,000 for the top), so both pass it, but the floorplan grows: the lane
core becomes 1,689 x 881 um at 54%.
