T11 and T12: the top's clock tree by region, sizing-first ECO rounds, and the lane rebuilt (L9)
================================================================================================

Cause in run T10
----------------

Run T10's sign-off left the top with setup -0.217 ns on clock-gate enables,
96 port registers up to 0.911 ns late, 12 clock pins over 150 ps at the
typical corner and 81 slew pins. Reading its clock paths at the slow corner
with sign-off's parasitics showed one cause behind most of them: the tree
builder's tree over all of the top's registers.

* It placed a buffer every 100 um (``CTS_BUF_DISTANCE``), so a gated net
  whose registers ran along the spine got eleven levels of
  ``sg13g2_buf_16`` carrying about 50 fF each, 0.11 ns a level. The gate
  ``u_residual_buffer/_4949_`` clocked 106 registers from x = 30 to
  2,734 um; its registers arrived at 4.26 ns against a mean of 3.44 ns,
  and its last level drove 0.556 pF at 0.536 ns of slew.
* One tree spanned the column and the spine, so its branch points fell
  inside the lanes. ``clkbuf_3_7_2_clk_pad_2_net_regs`` was legalized to
  the bottom of the south column and drove 749 fF across 1.4 mm to its
  children in the east spine, 1.44 ns of wire. The 192 ``u_collector/done``
  registers behind it were clocked at 4.7 ns.
* The top's registers spread from 3.087 to 4.727 ns (standard deviation
  0.286 ns). The gates' clock pins led their registers by 0.5 to 1.2 ns,
  which is what the enable paths lost.

::

  9  0.556  0.155  0.169 12.416 ^ clkbuf_4_11_0_u_residual_buffer/_2468_/X (sg13g2_buf_16)
            0.536  0.244 12.660 ^ u_residual_buffer/write_addr[2]$_DFFE_PP_/CLK
  2  0.749  0.0787 0.1273 10.8311 ^ clkbuf_3_7_2_clk_pad_2_net_regs/X (sg13g2_buf_16)
  1  0.053  0.1141 1.4382 12.2692 ^ clkbuf_4_14_0_clk_pad_2_net_regs/X (sg13g2_buf_16)

Change
------

The tree below the hub is now split by region (commits ec54c8b, e5eff96,
ca570b7; the plan's Top clock tree section and review rows V14 to V25):

* four regions, the column north and south of the spine and the spine west
  and east of the column, each with a chain for its registers and one for
  its clock gates after a common chain of four stages;
* a gate whose registers stand in several regions is cloned into each, and
  every gate stands at the centre of its registers and joins their
  region's chain;
* the tree builder places a buffer every 300 um, clock nets over 600 um are
  buffered, and clock nets over the fanout limit of 8 are split;
* each chain is set after the tree so that its registers meet the lanes'
  registers.

Trials on run T10's placement, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Top registers (ns)
     - Spread or chain means (ns)
     - Setup / hold after the stage (ns)
   * - T10 as built
     - mean 3.406
     - 3.087 to 4.727
     - +0.134 / +0.047
   * - one chain a region
     - mean 3.267
     - 2.566 to 3.616; free registers 0.5 ns ahead of gated ones
     - not read
   * - register and gate chains, common chain of 5 (T11)
     - mean 3.412
     - chains 3.37 to 3.42, four rounds
     - +0.165 / +0.049
   * - gates by their registers' region, common chain of 4 (T12)
     - mean 3.347
     - lanes' registers 3.335
     - +0.027 / +0.050

ECO rounds
----------

A trial round on T10's routed database, with setup repaired by sizing and
the stock slew repair after it, reached setup +0.064 ns on the session's own
timing, but sign-off's extraction of the routed round gave setup
-0.554 ns, 220 slew pins and 7 capacitance pins. The slew repair had split
long nets by their estimated length and timed the halves without wires:

::

  1  333.5419  2.1054  1.4645  9.2902 ^ wire30231/X (sg13g2_buf_1)

The round's slew repair now runs with a wire length beyond the die, so that
it buffers only nets over a limit, after the drivers of those nets have been
upsized (commit cb8c982 and later).

Run T11: the first routed top with the tree by region
-----------------------------------------------------

Run T11 (flow ec54c8b, the lanes' views of run L8) rebuilt the top from its
clock tree. Global routing had no overflow and the detailed router ended
with 0 violations. Sign-off's extraction and timing of the routed database
(``--only parasitics,slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - Check
     - T10
     - T11
   * - setup, functional slow
     - -0.217 ns
     - -0.358 ns (clock-gate enables in the dispatcher)
   * - hold, worst corner
     - -0.069 ns slow
     - -0.315 ns fast (``u_ref_router`` between two gated groups)
   * - port registers over 0.5 ns from the mean
     - 96
     - passes at slow
   * - clock pins over 150 ps, typical
     - 12
     - 35
   * - slew pins over 1 ns, slow
     - 81
     - 88
   * - fanout over 8
     - 0
     - 10 (the tree builder's root buffers drive 16)

The review of the change (rows V14 to V25) found before T11 routed that a
gate joined the chain of the region where the placer had left it, not that
of its registers, and that long clock nets stayed on one buffer. Both were
fixed for T12, together with a split of clock nets over the fanout limit.

A trial ECO round on T11 with the sizing edits and the stock slew repair
margins lost setup to -1.204 ns: the slew repair, working to 80% of the
limit, buffered nets that met it and timed them without wires
(``u_collector/wire30017`` drove 485 fF once routed). The round was
dropped. The slew repair of later rounds works to the limit itself.

Run L9: the lane rebuilt from the current flow
----------------------------------------------

Run L8's layout was built before the lane's constraints took the top's
clock driver (``sg13g2_buf_8``, commit 95d581b), so the current commit
rebuilds the lane from synthesis. The rebuilt lane (run L9) routed at
+0.177 ns setup and +0.037 ns hold, with 11 pins at up to 1.071 ns of slew
(limit 1 ns) and one clock pin at 161.6 ps at typical (limit 150 ps). Its
ECO rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Setup (ns)
     - Hold (ns)
     - Pins over
     - Result
   * - 0
     - routed
     - +0.177
     - +0.037
     - 24
     - start
   * - 1
     - stock repair, hold to 0.12 ns
     - -0.342
     - +0.116
     - 46
     - dropped
   * - 1
     - sizing first, hold to 0.12 ns with 0.3 ns of setup guard
     - -0.351
     - +0.116
     - 44
     - dropped
   * - 1
     - sizing first, no hold repair
     - -0.447
     - +0.038
     - 48
     - dropped

In every round the worst path ran from ``control/sequencer/group_a[0]``
through the multiplier array's fan-out tree, where routed buffers then
drove up to 169 fF at 1.07 ns. The last trial showed the cause: with no
delay cells at all, the slew repair still found 50 violations at 80% of the
limit where sign-off found 11 over it, and buffered 33 nets without wires.
Commit e863978 drops those margins in the rounds.

Run L9 kept its routed database (round 0), and its full sign-off gives
SIGNOFF FAIL with 27 checks passed and two failed: electrical (11 pins at
up to 1.071 ns of slew against 1 ns) and clocks (``banks/captured[33]``
at 161.6 ps at typical against 150 ps). The lane of run L8 (SIGNOFF PASS,
built by an earlier flow) stays the signed-off lane, and the top of run T12
was built against its views. After the margins were dropped, a round that
changed only 19 nets (3 drivers upsized, 2 buffers, one buffer behind the
lane's root clock gate) still lost setup to -0.622 ns on the same path,
where the routed ``mult_array/fanout19285`` (``sg13g2_buf_1``) drove 205 fF
at 1.29 ns. The cause was not found in this session.

Run T12: the tree with the review's fixes, routed and through one ECO round
---------------------------------------------------------------------------

Run T12 rebuilt the top from its clock tree with the fixes of rows V14,
V18, V21 and V25 (flow e5eff96 to the route, ECO rounds of commit e863978,
the lanes' views of run L8). After the tree the chains settled in three
rounds, with the top's registers at 3.347 ns against the lanes' 3.335 ns at
the slow corner. Global routing had no overflow; the detailed router ended
with 0 violations.

.. list-table:: Sign-off's extraction and timing (parasitics, slack, electrical, clocks)
   :header-rows: 1

   * - Check
     - T10
     - T12 routed
     - T12 after ECO round 1
   * - setup, functional slow
     - -0.217 ns
     - -0.825 ns (73 endpoints)
     - -0.431 ns (34 endpoints)
   * - hold, slow / typical / fast
     - -0.069 / -0.011 / -0.032 ns
     - +0.062 / +0.031 / -0.058 ns
     - +0.005 / +0.024 / +0.011 ns
   * - port registers, worst from the mean (limit 0.5 ns)
     - 0.911 ns, 96 over
     - 0.337 ns
     - 0.172 ns
   * - clock pins over 150 ps, typical
     - 12
     - 19
     - 19 (worst 350 ps)
   * - slew pins over the limit, slow
     - 81
     - 78
     - 49
   * - fanout over 8
     - 0
     - 10
     - 0

The round upsized 46 drivers, resized 7 clock buffers, split 3 slow clock
nets and 10 nets over the fanout limit (20 buffers), inserted delay cells
for hold and routed 457 nets again. The second round stopped in the slew
repair (``RSZ-0074``, a net whose global route reached one of its two pins)
and the first was kept.

The setup misses are the clock-gate enables of the dispatcher's job
buffers, as in T10. The launching registers in ``u_dispatcher/u_generator``
sit behind a gate on the west gate chain and are clocked at 4.009 ns, the
gate that checks the enable is on the east gate chain at 2.77 ns:

::

  1  295.4970  0.4635  0.4110  1.9168 ^ clk_gate_pad_west_3/X (sg13g2_buf_4)
  1  107.9780  0.0836  0.5193  2.4360 ^ wire27961/X (sg13g2_buf_16)
     0.0410    0.0051  4.0092 ^ u_dispatcher/u_generator/item_beat[20]$_DFFE_PP_/CLK
     0.0533    0.0069 11.1022 ^ u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1984_/CLK

Two causes show in these lines. The chain stages stand at the hub, where
66 buffers do not fit; legalizing moved 9 of them more than 100 um, the
farthest (``clk_pad_east_7``) 992 um, so single chain stages drive up to
295 fF and the long-wire repair put buffers into the chains. And the
enable paths cross from one region's gate chain to another's, which is row
V17's case. The next steps are to place each chain's stages on legal sites
along their path and fix them there, and to keep the dispatcher's
generator and job buffers on one region's gate chain.

Sign-off and own checks on T12
------------------------------

Sign-off of the database after the ECO round, every check but the kit's
DRC (``build/signoff/iringa_dmc_t12``): 25 checks pass, among them
``equiv`` and ``gatesim`` with the cloned gates in the netlist, ``routing``,
``antenna``, ``macros``, ``crossings``, ``structure``, ``mutants`` and
``ir`` (0.24%). ``slack``, ``clocks`` and ``electrical`` stay open as above.
That run found no full sign-off report of the lane (the folder held a
partial run), so ``lvs`` and ``levels`` failed on the lane macro and the
power check counted the lanes at their Liberty's power only (26.6 mW in
all). The lane of run L8 was signed off again (SIGNOFF PASS, 29 checks),
and those checks were run again on T12 with ``--record``
(``build/signoff/iringa_dmc_t12b``): ``lvs`` and ``levels`` pass, and power
is 193.4 mW with 0.24% of IR drop. So 27 of the checks run pass on T12.

The own checks on T12's netlists, with the lanes of L8:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - lane 2 of 2, top 12 of 12 chains, PASS
   * - reference path, average-add-saturate
     - 5 cycles on 24 of 24 beats, one cycle, PASS
   * - idle power (judged at typical)
     - 10.6% typical (20.56 of 193.45 mW), 10.5% slow (16.81 of
       160.82 mW), PASS, estimates
   * - flat timing
     - setup -0.594 ns slow (72 endpoints), hold -0.105 ns fast (16), FAIL
   * - partition budgets
     - 11 of 16 rows over budget, FAIL (table in the integration guide)

The kit's DRC was run on T12 afterwards, on its own (``signoff run --only drc
--out build/signoff/iringa_dmc_t12_drc``): ``PASS  drc  3 of 3 items passed,
6878 s``.
