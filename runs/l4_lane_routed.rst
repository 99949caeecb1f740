L4: first routed lane and its first sign-off run
================================================

Commit 30aae25. The lane after its clock tree (run L3) was routed, filled and
streamed to GDS, and ``signoff run signoff/dmc_lane.toml`` ran on it.

Routing
-------

The first global route overflowed by 84 at the east mouth of the channel
between the two banks, where the banks' write and capture nets turn east
together (47 on Metal3, 26 on Metal5). With 40% of Metal3 and 10% of Metal5
kept in hand instead of 50% and 15%, it routed with no overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, first try
     - Overflow
     - Usage, second try
     - Overflow
   * - Metal2
     - 51.9%
     - 8
     - 56.8%
     - 0
   * - Metal3
     - 62.1%
     - 47
     - 58.2%
     - 0
   * - Metal4
     - 18.1%
     - 3
     - 16.2%
     - 0
   * - Metal5
     - 23.8%
     - 26
     - 16.7%
     - 0

Global routing with its repairs took 20.5 minutes and detailed routing 13.4
minutes on 8 threads, with no DRC violation and no antenna violation left.

Sign-off
--------

The run took under three minutes and left these items open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -0.001 ns (1 endpoint), hold -0.014 ns at fast (15 endpoints)
     - repair margins of 0 and 0.03 ns against sign-off's extraction
   * - electrical
     - two memory inputs at 0.751 and 0.656 ns (limit 0.595); capture
       flip-flops driving 395 fF (limit 300)
     - placement buffers (``sg13g2_buf_1``) sized to estimated wires
   * - structure
     - ``job_data[31:28]`` and ``test_mode`` unread
     - not listed with their reasons
   * - bench, coverage, mutants, gatesim, power, ir
     - did not build
     - the top's memory had no entry in the lane's configuration

Clock latency was 2.53 ns and port skew 0.27 ns. Utilization was 66.2% of
the core with the memories.

The flow's own IR analysis then showed whole rows at up to 1.16 V of drop
(picture ``images/lane_l4_ir_drop.png``). The Metal5 straps, 50.4 um apart,
drifted across the 3.78 um rows and covered a Metal1 rail of the other net
every few rows. pdngen then dropped every stacked via from that rail to
TopMetal1, so those rails were fed only from the corridor's Metal4 straps at
the east end. A count on the database found the affected rails with no via
west of the corridor, and the rest with 15.

Fixes for the next run
----------------------

* Metal5 straps mid-row, 14 rows (52.92 um) apart.
* Repairs keep a quarter of each slew and capacitance limit in hand, and
  0.05 ns of setup and 0.06 ns of hold.
* The lane's configuration names the top's memory for the bench around the
  lane, and lists the unread inputs with their reasons.
* The lane's bench runs all ten runs of the top's bench, not only the
  workload. With them, coverage is 100% of lines and 99.1% of branches, and
  mutants 96.7% (control 90%).
