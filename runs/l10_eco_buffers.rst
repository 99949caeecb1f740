L10, L11, T13, T14: ECO rounds that size their new buffers
===========================================================

Every ECO round of the rebuilt lane (run L9 and the release run R1) and the
top's first round in R1 lost setup and was dropped. These runs find the
cause, mend it, and take the mended rounds to sign-off. Each run starts from
R1's routed databases, copied out of R1's clone, so that R1 stays as it was.

Cause
-----

In R1's dropped top round the worst path in sign-off's timing runs through
two buffers that the round's slew repair (``repair_design``) had added::

    Fanout  Cap (fF)  Slew    Delay
     8      252.8754  1.2969  1.0709  fanout30370/X (sg13g2_buf_1)
     8      171.3262  1.0814  0.9885  fanout30358/X (sg13g2_buf_1)

The lane's dropped round (L9, R1) has the same pattern:
``mult_array/fanout19285`` (``sg13g2_buf_1``) drove 8 loads and 205 fF at
1.29 ns of slew, and the path from ``control/sequencer/group_a[0]`` to
``mult_array/lane[3].slice/operand0_q[10]`` went from +0.614 ns to -0.622 ns.
The round reads sign-off's parasitics, which hold for the nets that exist;
the nets of a new buffer have no wire until the round routes them, so the
repair sizes the buffer for its pins alone.

A second cause stopped T12's second top round: ``repair_timing`` switches the
parasitics source to the detailed routes when the database is routed, which
it is at the start of a second round whose clock edits change nothing, and
``repair_design`` then builds its trees from global routes that the
incremental router does not hold (RSZ-0074).

Commit fe8cc25 makes ``repair_design`` take its trees from placement in
every round, and after it estimates every net's wires from placement and
upsizes each added buffer, one drive strength at a time, until its output
slew is at most 0.3 ns (``ECO_NEW_BUFFER_SLEW``).

L10: the lane's rounds with the new sizing (fe8cc25)
----------------------------------------------------

From the same start as R1 (setup +0.177 ns, hold +0.037 ns, 24 pins over a
limit), the first round added two buffers and upsized
``mult_array/fanout19285`` to ``sg13g2_buf_4`` (0.561 ns of slew as
``sg13g2_buf_2`` on placement estimates). Sign-off's extraction of the
round::

    eco: round 1 {'setup': 0.176454, 'hold': 0.037117, 'over': 3} slack kept

The 11 slew pins are gone; one clock pin stays over:
``banks/captured[33]`` at 161.58 ps at typical. It hangs on
``clknet_6_23_0_clk_regs``, an upper level of the lane's tree, at 0.201 ns at
slow behind an ``sg13g2_buf_16`` with 0.053 ns at its output: the wire is
long, and the clock edits leave an ``sg13g2_buf_16`` as it is unless it
drives over 0.5 ns. L10 was stopped in its second round.

Commit fe9386d gives register clock pins over 0.17 ns at slow on such a net
an ``sg13g2_buf_8`` of their own at their centre.

L11: the lane's rounds with both fixes (fe9386d)
------------------------------------------------

``make lane-signoff`` on R1's lane (only the ECO and what follows ran)::

    eco: start {'setup': 0.177491, 'hold': 0.037119, 'over': 24}
    eco: round 1 {'setup': 0.176454, 'hold': 0.037116, 'over': 2} slack kept
    eco: round 2 {'setup': 0.176336, 'hold': 0.037117, 'over': 2} slack kept

    eco: round 3 {'setup': 0.176326, 'hold': 0.037116, 'over': 2} slack kept
    eco: kept round 3

Round 1 put ``eco_clock_pin_buffer_0`` before ``banks/captured[33]``, and no
pin is over a limit after it; the two items left are the open-item rows of
the lane's slew and clock-pin slew, which sign-off flags once nothing fails
under them. Commit 1bf9ee7 removes them.

The run was ``make lane-signoff`` in a clone at fe9386d with R1's build
copied in; the clone was moved to 1bf9ee7 (open items only) when the rounds
ended. Its first sign-off had already read the old open items and failed on
those two rows alone (27 checks passed). The views step wrote nothing, since
its stamp did not follow the ECO's result; commit fdc695a mends that, and the
views were then written by hand from the same recipe. The sign-off, run
again at 1bf9ee7::

    SIGNOFF PASS dmc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1875 s
    figures: ... setup_slack_ns=0.17633 hold_slack_ns=0.037116 cell_area_um2=6.5917e+05
      wire_length_um=2.0731e+06 power_mw=41.728 ...

``lock`` is not applicable in a clone outside the project's own checkout;
the project's limits files are the locked ones unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, L11
   * - Setup / hold, extracted
     - +0.176 ns slow / +0.037 ns fast
   * - Slew, worst pin
     - 0.574 ns at ``banks/bank[0].macro/macro/A_DIN[6]`` at slow (at most
       0.595 there); 0 pins over
   * - Clock-pin slew at typical
     - 53.3 ps (at most 150)
   * - Port registers from the mean clock arrival
     - 0.253 ns at slow (at most 0.5)
   * - Static IR drop
     - 0.40% VDD, 0.46% VSS
   * - Power, workload, typical
     - 41.73 mW
   * - Standard-cell area, wire length
     - 659,170 um2, 2.073 m
   * - Antennas, routing, LVS, the kit's DRC
     - 0, 0 violations, clean, clean

The clock edits of commit 0ca081e, applied on their own (slow corner, in an
OpenROAD session) to L11's start and to its first and second rounds'
databases, make the same edits as L11's rounds did (one gate buffer and one
register buffer in round 1, none after); the other ECO scripts are the same
at 0ca081e, so its rounds should build the same lane. That was not run.

.. image:: images/lane_l11_routed.png
   :width: 480

T13: the top's rounds with the new sizing (fe8cc25)
---------------------------------------------------

From R1's routed top (setup -0.394 ns, hold -0.164 ns, 165 items over). The
first round upsized 7 clock buffers, split one clock net, upsized 39
drivers, resized 14 cells for setup and put in 185 hold buffers; its slew
repair added 17 buffers, and the new sizing upsized 10 of them, up to
``sg13g2_buf_8`` for ``fanout30370``::

    eco: round 1 {'setup': -0.283435, 'hold': 0.007911, 'over': 25} slack kept

Hold is met at every corner. Setup misses by 0.283 ns (32 endpoints) from
``u_dispatcher/u_generator/item_beat[20]`` to
``u_dispatcher/u_scheduler/held[35]``: 7.4 ns of logic, launched at 3.36 ns
on the west spine's gate chain and captured at 2.97 ns, a 0.39 ns penalty.
``fanout30370`` now takes 0.259 ns instead of 1.071 ns. Left over: 11 pins
over the slew limit in ``u_collector`` (worst 1.294 ns), 8 register clock
pins over 150 ps at typical (worst ``u_collector/beat_select[3]``, 371 ps),
and ``u_collector/done[163]`` 0.523 ns from the mean clock arrival.

The clock pins at 371 ps hang on ``net27986``, which ``wire27987`` (an
``sg13g2_buf_16`` that the route stage's repair put on the clock net)
drives to six registers of ``u_dispatcher`` and ``u_collector``; the clock
edits took only buffers named by the tree builder as clock buffers. Commit
0ca081e counts any buffer on a clock net. Applied to T13's first-round
database, those edits would split four clock nets, upsize two buffers and
give two register groups their own buffer; they also stopped there on a
name taken by round 1 (``eco_clock_repeater_0_out``), which every edit now
avoids.

The second round of T13 completed its slew repair (no RSZ-0074), which
shows the placement source working in a second round. It upsized 4 drivers
and 22 cells for setup, put in 36 hold buffers, and sized two of its five
new buffers up to ``sg13g2_buf_8``::

    eco: round 2 {'setup': 0.105519, 'hold': 0.051003, 'over': 13} slack kept
    eco: kept round 2

Setup and hold are met at every corner and in both modes on sign-off's
extraction (+0.106 ns, +0.051 ns). Left over: 5 pins over the slew limit at
slow (``u_collector/_2471_/C`` 1.294 ns; ``place22180/A`` 1.057 ns, behind
an ``sg13g2_buf_16`` with 0.097 ns at its output, so the wire itself;
``u_residual_buffer/g_sram[2].u_sram/u_macro/A_DIN[16]`` 1.003 ns at the end
of 560 um and 162 fF from an ``sg13g2_buf_4``), the 8 register clock pins at
371 ps at typical, ``u_collector/done[163]`` 0.523 ns from the mean clock
arrival, and the open-item row of slack, which sign-off flags once nothing
fails under it. The round's own timing before its edits, on the first
round's extracted parasitics, gave -0.684 ns of setup against sign-off's
-0.283 ns; the round judges nothing on it, but the gap is not explained.
T13 ended with its final database and GDS; its full sign-off was not run,
since T14 takes over from the same start.

T14: the top's rounds with the clock edits of 0ca081e
-----------------------------------------------------

T14 runs the top's two ECO rounds of commit fdc695a (the clock edits of
0ca081e and the buffer sizing of fe8cc25) on R1's routed top, with the lane
views of L11, and then R1's lane for the final stage and the sign-off (see
below)::

    eco: start {'setup': -0.393954, 'hold': -0.294007, 'over': 165}
    eco: round 1 {'setup': -0.21054, 'hold': 0.004432, 'over': 25} slack kept
    eco: round 2 {'setup': 0.076981, 'hold': 0.050359, 'over': 13} slack kept

Against L11's views the start's hold is -0.294 ns (-0.164 ns against R1's).
Round 1's clock edits upsized 9 clock buffers (two of them ``wire28043`` and
``max_length28000``, which the route stage's repair had put on clock nets),
split 5 clock nets and gave two register groups a buffer of their own
(``eco_clock_pin_buffer_1`` for the six registers on ``net27986``). After it
no register clock pin is over 150 ps at typical. After round 2, setup and
hold are met at every corner in both modes on sign-off's extraction
(+0.077 ns, +0.050 ns); left over are 6 pins over the slew limit at slow
(``u_collector/_2471_/C`` 1.293 ns, driven by ``u_collector/_2468_``, an
``sg13g2_nand2_2``, the kit's largest nand2, through 260 fF and about
550 um; ``place22180/A`` 1.069 ns behind an ``sg13g2_buf_16``) and
``u_collector/done[163]`` 0.519 ns from the mean clock arrival at slow.

The final stage then stopped: the step that moves the lane master's Metal5
obstructions back from the block into the master found 3,408 shapes in the
block and expected 3,424 from L11's abstract. L11's ECO routed four more
Metal5 shapes in each lane, and the top was routed around R1's. The top of
R1 and the lane of L11 are therefore not one layout: a top routed against
L11's lane needs the top rebuilt from its views, which ``make signoff`` does
and which was not run. T14's final stage and sign-off use R1's lane (views,
GDS, sign-off report), around whose Metal5 the top was routed. The rounds
were timed against L11's views.

T14's sign-off and own checks, at 2a10b9e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/iringa_dmc.toml`` on T14's final database, with R1's
lane, and the own checks (``make scan latency power flat-timing
clock-tree-report utilization partition-budgets flat-timing-excerpts``)
in the same clone::

    PASS  slack        36 of 36 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 6 pins over; worst u_collector/_2471_/C 1.293 ns (at most 1)
    OPEN  clocks       15 of 16 items passed
      fail port_skew/func/slow_1p08V_125C/core_clk: 0.51879 ns (at most 0.5),
        u_collector/done[163]$_DFFE_PN0P_/CLK at 3.917, mean 3.398

The kit's DRC, the last check of the run, was still running when the machine
was shut down, and its result and the run's verdict were lost with the
machine. T14 therefore has no DRC result and no SIGNOFF line; with the
checks above it is at best OPEN (electrical, clocks and levels).

The other checks pass (routing, IR drop, power, equivalence, gate
simulation, coverage, mutants, macros among them). ``levels`` is open
because R1's lane is OPEN.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result, T14 with R1's lane
   * - Flat timing
     - PASS at every corner in both modes: setup +0.077 ns (func slow),
       hold +0.037 ns (func fast, inside the lanes); lane boundary setup
       +1.143 / +1.139 ns, hold +0.194 / +0.141 ns at fast
   * - Scan shift, latencies
     - PASS, PASS
   * - Idle power
     - PASS: 10.7% typical (20.72 of 193.71 mW), 10.5% slow, estimates
   * - Clock tree report
     - PASS; top flip-flops 2.939 to 3.941 ns at slow (mean 3.396, spread
       1.002 ns against 1.442 ns in R1); clock-pin slew of the flip-flops
       at most 122.8 ps at typical; the SRAM clock pins reach 355.8 ps at
       typical (``u_residual_buffer/g_sram[0]``), which sign-off's clocks
       check, counting flip-flops, does not judge
   * - Utilization
     - top start 45.65% against 52% (FAIL, unchanged), final 56.53%
   * - Partition budgets
     - 10 of 16 rows over (lane outputs 5.570 ns against 4 ns, scan paths,
       output hold -0.045 ns, ``clk_en`` 1.048 ns, input hold -0.001 ns)

.. image:: images/top_t14_routed.png
   :width: 480
