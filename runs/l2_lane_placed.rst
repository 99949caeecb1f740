L2: lane placed setup closed
============================

``make lane-place`` at commit 484cb5d, 8 threads. L1 had missed by 0.776 ns
because the flags that select the one-cycle average, add and saturate came
from the job queue's read multiplexer. The fixes, all justified by the L1
paths and made together:

* The job queue keeps its head in a register, so the flags come from a
  flip-flop. The emitted row is decoded one cycle ahead, and the arithmetic
  is one 12-bit add with saturation decided by four equality tests on P.
  It was checked against the specification's formula on 2.3 million cases
  and against the model in the lane tests.
* Each multiplier slice carries its own addend controls down its pipeline,
  which removed a flip-flop that drove all four slices through 1.8 ns of
  buffers.
* The pass sequencer registers its first two step groups, so no priority
  encoder sits in front of the operand multiplexers.
* The SRAM read capture flip-flops are placed beside their macro pins before
  global placement (they had been a median 274 um away, and are now 36 um).
* Flip-flops without a reset share tie cells, one per group of up to 32 pins
  within 100 um, instead of one each.

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
     - L2
   * - Worst setup slack, slow corner (ns)
     - -0.776
     - +0.259
   * - TNS (ns)
     - -38.13
     - 0.000
   * - Placed cells
     - 37,335
     - 32,951
   * - Tie cells
     - 4,898
     - 255
   * - Utilization
     - 63.1%
     - 61.0%

The worst path is now inside a slice's Booth product (``operand1_q`` to
``product1``). The shift table's ``A_DIN`` pins remain short of hold at the
fast corner by up to 0.27 ns before the clock tree, for the hold repair to
fix. Throughput is unchanged: 16 cycles per dense term, 128 per worst frame
job. Hold, routing and DRC were not run.
