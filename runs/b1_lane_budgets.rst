B1: the lane's port budgets taken from the top as built
=======================================================

Eleven of the sixteen partition budget rows were over in run R3, while flat
timing met every path across the lane boundary at every corner in both
modes. The rows compare the top's share of each crossing path with the
lane's port windows, which were the plan's first estimate: half the period
on each side, a quarter of the shift period, 0 ns minimum delays.

Where the top's share went
--------------------------

A flat timing session on R3's final netlists and sign-off's extraction
(slow corner, functional mode, ``report_checks -through`` each worst lane
pin of the budget table) gave:

* ``u_lane3/out_valid`` (5.062 ns against 4.0): the lane launches it from
  ``accumulator/out_valid$_DFFE_PN0P_`` through one port buffer (0.94 ns
  of clock to output and buffer), and the top spends about 4.7 ns in the
  collector's acceptance and the dispatcher's slot count before
  ``u_dispatcher/u_scheduler/slots_used[8]``. The flat path meets setup by
  1.662 ns, so the boundary sits in the wrong place, not the path.

  ::

    3.538 ^ u_lane3/accumulator/out_valid$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    4.174 ^ u_lane3/accumulator/out_valid$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    4.478 ^ u_lane3/output5340/X (sg13g2_buf_2)
    ...
    9.230 v u_dispatcher/u_scheduler/slots_used[8]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    1.662   slack (MET)

* ``scan_in`` and ``scan_out`` in functional mode (5.530 and 4.977 ns
  against 4.167): the top gives its own scan ports half the period and then
  buffers the chains across the die without a register, so half a period
  on each level cannot hold at once. Shift mode is the same at 28.4% of the
  shift period against 25%.
* ``clk_en`` (1.295 ns against 1.0): the register at the lane's port group
  and its wire; the lane's share meets the gate's check with room.
* Hold (-0.052 ns at ``u_lane1/ref_valid``, -0.050 ns at
  ``u_lane1/job_data[16]``, -0.089 ns at ``u_lane3/out_job[4]``): the top's
  data reach the lane slightly before the mean clock arrival, and its
  gather registers are clocked slightly after it.

Budgets from the top
--------------------

The lane's windows now take the top's share in R3 with a margin for the next
build of the top (``constraints/dmc_lane_func.sdc``,
``constraints/dmc_lane_shift.sdc``, ``signoff/dmc_lane.toml``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Before (ns)
     - After (ns)
     - Top's share in R3
   * - ``ref_*`` inputs
     - 0, 2.0
     - -0.12, 2.0
     - 1.216, -0.052
   * - ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``, ``rst_n`` inputs
     - 0, 4.0
     - -0.12, 4.0
     - 3.355, -0.050
   * - the same groups' outputs
     - 0, 4.0
     - -0.18, 5.5
     - 5.062, -0.089
   * - ``clk_en``
     - 0, 1.0
     - 0, 1.8
     - 1.295
   * - ``scan_in*`` and ``scan_out*``, functional mode
     - 0, 50%
     - 0, 70%
     - 66% and 60%
   * - ``scan_en`` and ``test_mode``, functional mode
     - 0, 50%
     - 0, 50%
     - no path (held at 0)
   * - every port, shift
     - 0, 25%
     - -0.3% and -0.45%, 30%
     - 28.4% and 27.0%

``make partition-budgets`` on R3's flat timing with these windows gives
``PARTITION BUDGETS MET``: 16 of 16 rows, the least margins 0.068 ns (input
hold), 0.091 ns (output hold) and 0.303 ns (functional ``scan_in``
setup).

The lane as built against the new windows
-----------------------------------------

``signoff run signoff/dmc_lane.toml --only
parasitics,slack,sdc,clocks,electrical,constrained,corners`` on R3's final
lane (the same layout as R4's) with the new windows, in a scratch copy with
its own output folder:

::

  PASS  parasitics   3 of 3 items passed, 72 s
  PASS  electrical   19 of 19 items passed, 72 s
  PASS  corners      12 of 12 items passed, 72 s
  FAIL  slack        36 of 42 items passed, 72 s
    fail removal/func/fast_1p32V_m40C: -0.006224 ns (at least 0), rst_n to control/sequencer/remaining[5]$_DFF_PN0_/RESET_B; 1 of 493 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.037221 ns (at least 0), tbl_addr[1] to operand_build/table_address[1]$_DFF_P_/D; 6 of 9815 endpoints miss, by 0.09945 ns in all
    fail output_hold/func/fast_1p32V_m40C: -0.011565 ns (at least 0), accumulator/out_row[0].row_data[3]$_DFF_P_/Q to out_data[3]; 17 of 118 endpoints miss, by 0.08885 ns in all
    (the same three in shift mode at fast)
  PASS  clocks       10 of 10 items passed, 173 s
  PASS  constrained  19 of 19 items passed, 173 s
  PASS  sdc          20 of 20 items passed, 173 s
  figures: period_ns=8.333 setup_slack_ns=0.17645 hold_slack_ns=-0.037221 timed_endpoints=20852

A first trial with -0.1 ns input and -0.15 ns output minimums in
functional mode and -0.2 ns in shift missed hold, output hold and removal in shift
(down to -0.117 ns) and hold at one functional input (-0.017 ns). Every setup window
is met with the lane's own +0.176 ns unchanged, so the larger output window
costs the lane nothing. The hold misses need a few delay cells on
``tbl_addr`` inputs and on ``out_data`` outputs, which the lane's hold repair
gives once the flow reads the new windows.

The first build with these windows (R5, started at 7073eb4) gave
``scan_en`` and ``test_mode`` 70% too. The flow leaves them free in
functional mode, and ``scan_en`` reaches the scan enable of every scan
flip-flop and the SCE pin of the lane's root clock gate, whose clock
arrives about 2 ns before the mean. The flow's repair after the tree ended
with 4,648 endpoints missing, the worst -1.933 ns at the root gate's SCE,
against one endpoint at -0.314 ns with half the period in R4:

::

  R4  final |  1 |   27 |  8 | 0 | 0 | +0.0% | -0.314 | -35.1 |    -0.3 |    1 | root_gate/gate_cell/SCE
  R5  final |  0 |  201 | 31 | 0 | 0 | +0.2% | -1.933 | -38.1 | -1611.7 | 4648 | root_gate/gate_cell/SCE

The run was stopped. The two controls keep half the period: sign-off holds
both at 0 in functional mode, so no path from them is timed there, and the
top's share on them was never measured. R5 was started again at the next
commit.

Since the constraints are inputs of every lane stage from synthesis on, the
lane is built and closed again with them, and the top after it on the new
lane views (run R5). The partition budget item stays open until a lane built
with these windows passes sign-off and the flat timing of that build meets
them.
