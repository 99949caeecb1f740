R7's top, run R8 and the top's ECO rounds
=========================================

Run R7 (``make -j2 -k signoff`` from an empty build, ``r6_derates.rst``)
was resumed at 5bcc98a, which differs from 971c59c only in records. Its
lane's sign-off ran again and passed again (SIGNOFF PASS dmc_lane, 29
checks, the kit's DRC in 2,954 s). Its top had reached the clock tree in
the first session.

R7's top: global route overflow after the hold repair
------------------------------------------------------

R7's top global route met every layer with no overflow. The flow's repair
after it then found 604 endpoints missing hold (worst -0.403 ns at
``u_dispatcher/u_scheduler/g_job_buffer[3].u_term_queue/entry[1][0]``'s
scan input) and inserted 476 hold buffers (R6: 358 endpoints, -0.331 ns).
The incremental route after that repair stopped on GRT-0116: five gcells
over by one horizontal track each (capacity 24 or 26, usage one more), all
in the spine between the south lanes (top edge y = 911 um) and the residual
buffer's memories (bottom edge y = 1096 um), at y = 921 to 1001 um. The
make stopped there.

Two global routes from R7's clock-tree database, each in a copy of the
build, with the top's layer adjustments changed (runs G-a and G-b):

.. list-table::
   :header-rows: 1

   * - Run
     - Metal3 / Metal5 kept in hand
     - Hold endpoints, worst
     - Hold buffers
     - Repair buffers
     - Overflow after the repair
     - Largest move in legalization
   * - R7
     - 0.30 / 0.10
     - 604, -0.403 ns
     - 476
     - 228
     - 5 gcells (GRT-0116)
     - 264.6 um
   * - G-a
     - 0.25 / 0.10
     - 517, -0.264 ns
     - 275
     - 231
     - none
     - 121.0 um
   * - G-b
     - 0.25 / 0.05
     - 404, -0.233 ns
     - 324
     - 167
     - none
     - 264.6 um

Both routed with no overflow. G-a changes one layer and moved no cell
further than 121 um in the legalization after the hold repair, so it was
taken (6731e60). In each run the repair's hold misses started at the
scheduler's scan inputs and ``u_dispatcher/u_scheduler/held[8]``, which the
repair kept at -0.146 to -0.169 ns for several hundred iterations before it
met the margin; why that endpoint is so hard to mend was not looked into.

Run R8
------

Run R8 continues G-a's build: R7's lane and R7's top up to the clock tree,
and from the global route on at 6731e60. The route stage's content stamp
was written by hand for the new ``pre_global_route.tcl``, whose text
differs from G-a's only in its comment. During the detailed route a
script of this session ended the stage's make by mistake; the router's own
process ran on and wrote ``5_2_route.odb`` (0 violations, 5,279 s), and
the stage's remaining steps (fill cells, ``5_route.odb``) were run by hand
with the make's own commands before ``make top-eco`` took over at 806700f.

R8's ECO stage measured the routed top with sign-off's extraction::

    eco: start {'setup': -0.564881, 'hold': -0.077121, 'over': 219}

The setup misses end at ``u_dispatcher/u_scheduler/held[8]`` (from
``u_core_registers/table_valid[3]``) and the scheduler's clock-gate
enables; hold misses at fast end at scan inputs of ``u_residual_buffer``
and ``u_ref_router``. The residual buffer's first memory clock reads
0.909 ns of slew at slow (limit 0.5952 ns), 18 register clock pins of the
scheduler's queues are over the 150 ps clock slew at typical, and 14 of
1,558 port registers stand over 0.5 ns from the mean clock arrival.

The rounds, with the changes of ce0ecc7 and 806700f (below)::

    eco: round 1 {'setup': -0.010314, 'hold': -0.018223, 'over': 14} slack kept
    eco: round 2 {'setup': 0.090574, 'hold': 0.039752, 'over': 2} slack kept
    eco: round 3 {'setup': 0.090541, 'hold': 0.050799, 'over': 0} slack kept
    eco: round 3 leaves nothing to repair

So R8's top ends its ECO rounds at setup +0.091 ns and hold +0.051 ns on
sign-off's extraction, with no pin over a limit (R5: +0.085 / +0.014 ns;
R3 and R4: +0.059 / +0.003 ns). The stage took 106 minutes (01:27 to
03:13), the final stage included.

.. image:: images/top_r8_routed.png
   :width: 480

The first round resized 11 clock buffers, split 6 clock nets and buffered
4 register groups, upsized 47 drivers, buffered 12 load pins whose driver
had no larger size, and took 41 outputs over 0.5 ns on failing paths at its
start (none after its sizing), 31 of them on nets of weak drivers, which
it buffered. After the second round one memory address pin was over,
``u_residual_buffer/g_sram[0]`` ``B_ADDR[7]`` at 0.5992 ns against
0.5952 ns, in both modes, which the third round mended; after the second
round clock-pin slew was 99.6 ps at typical and the port registers stood
within 0.372 ns of the mean arrival.

The worst path at the start shows a cause that the rounds work around and
do not remove. ``held`` is a 9-bit counter in the scheduler. Its bits
stand in two of the top's clock regions, so the pre-tree step gave part of
them a clone of their clock gate (``clk_gate_clone_5``), and the tree
clocks ``held[4]`` and ``held[8]`` 0.52 ns after ``held[2]`` and
``held[5]`` at fast. The route stage's hold repair then put
``sg13g2_dlygate4sd3_1`` cells behind the counter's carry logic
(``hold29256``, ``hold29672``), which cost 1.33 ns at slow on the path
from ``table_valid[3]`` to ``held[8]`` while their hold slack was
+0.183 and +0.247 ns at fast. A step that moves such delay cells to a
smaller delay cell while hold allows was tried on R8's routed database
with sign-off's parasitics: ``held[8]`` went from -0.565 to -0.160 ns of
setup, hold through the two cells stayed at +0.066 and +0.093 ns, and the
worst setup went to -0.367 ns. It was not put into the flow, since the
rounds had met setup without it by then. Keeping a register group's clock
gate in one region, or balancing a clone's subtree with its gate's, needs
the tree to be built again.

Weak drivers taken at the round's start
---------------------------------------

On run R6's top, two rounds at 5bcc98a ended at setup -0.400 ns and then
-0.127 ns, each time with the same class left: a long path from the
generator's ``item_beat`` registers into a clock gate's enable in the
scheduler, through an ``sg13g2_nand3_1`` driving 34.8 fF (0.845 ns) and an
``sg13g2_nor3_2`` driving 88.7 fF at 0.886 ns of slew. The round's own
setup repair reported -0.672 ns mended to +0.054 ns in the first round and
-0.400 ns to +0.138 ns in the second, while sign-off's extraction of the
routed results read -0.400 ns and -0.127 ns. The step that buffers weak
drivers on failing paths looked only after that repair, so it found no
failing path and buffered nothing.

ce0ecc7 takes those paths also at the round's start, where the timer
holds sign-off's parasitics unchanged and agrees with sign-off to the
picosecond, and lowers ECO_PATH_SLEW to 0.5 ns so that the nand3 above
is taken. 806700f buffers an output port over a limit halfway along its
path, clear of the lanes and memories: R6's ``scan_out[7]`` stayed at
1.332 ns of slew (limit 1.0 ns) through every round, its port buffer
standing 2.4 mm away beside ``u_lane3``'s pin.

Both were tried on R6's top, each as one more round on the last kept
database, in folders of their own (the probe rounds P1, W1 and P2; the
same round script as the stage, at eight threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Scripts
     - Start setup / hold / over
     - Result setup / hold / over
     - Edits of note
   * - P1
     - 5bcc98a
     - -0.400 / +0.040 / 18
     - -0.127 / +0.050 / 18
     - no weak driver found after the sizing
   * - W1
     - ce0ecc7
     - -0.127 / +0.050 / 18
     - +0.043 / +0.050 / 6
     - 3 weak drivers from the start (2 ``nor3_2``, 1 ``nand3_1``), 0 after
       the sizing
   * - P2
     - 806700f
     - +0.043 / +0.050 / 6
     - +0.043 / +0.050 / 0
     - ``eco_port_buffer_0`` at (2136, 920) um, halfway to ``scan_out[7]``

So R6's top ends with nothing left for the rounds to repair. R6's lane
failed sign-off (``r6_derates.rst``), so R6 as a whole is not a candidate
for sign-off, and R6's top sign-off was not run.

Flat timing and budgets on R8
-----------------------------

``make flat-timing`` and ``make partition-budgets`` on R8's final netlists
(the lane of R7 and the top after its ECO rounds), with the top extracted by
sign-off, while the top's sign-off ran::

         mode     corner  setup WNS  setup TNS  violators   hold WNS   hold TNS  violators
         func       slow      0.091      0.000          0      0.071      0.000          0
         func        typ      1.612      0.000          0      0.070      0.000          0
         func       fast      2.307      0.000          0      0.040      0.000          0
        shift       slow      1.568      0.000          0      0.071      0.000          0
        shift        typ      4.342      0.000          0      0.070      0.000          0
        shift       fast      5.845      0.000          0      0.040      0.000          0
    FLAT TIMING PASS

Across the lanes' ports at slow, setup is +0.816 ns from the top into a
lane and +1.519 ns from a lane into the top; inside the lanes +0.514 ns.
The core reset, which R5 missed by 0.041 ns, is no longer among the worst
paths. Every partition budget row with a path is within its window, the
least margin 0.074 ns (``ref_*`` input hold at fast, ``u_lane0/ref_addr[6]``)
and ``rst_n`` with 1.245 ns of setup and 0.503 ns of hold margin::

    PARTITION BUDGETS MET

The integration guide's budget table is regenerated from these figures.


Own checks and sign-off on R8
-----------------------------

``make own-checks`` ran beside the top's sign-off. At the time of writing,
scan shift passed through every chain (the top's 12 chains, 27,349 scan
flip-flops, SCAN PASS), the fixed latencies passed (LATENCY PASS, each
check also seen to fail on its bad input), and the power check passed
(POWER PASS): idle standard-cell power is 10.8% of sustained at typical
(20.843 of 192.826 mW) and 10.7% at slow, estimates. The utilization check
is expected to fail as before (``signoff/pending``); its result, the clock
tree report and the repeated flat timing were still to come.


The top's sign-off (``signoff run signoff/iringa_dmc.toml``, started at
03:13 on R8's final database, with R7's lane sign-off report beside it)
had passed 26 checks and failed none at the time of writing: design,
size, bench, structure, placement, antenna, crossings, equiv, grid,
parasitics, electrical, slack, corners, gatesim, coverage, macros,
exceptions, clocks, constrained, sdc, power, mutants, ir, routing, rtl and
lvs. The kit's DRC and the record, levels, goals and faults checks were
still running, so R8's top is not signed off here.

The remaining own checks on R8
------------------------------

Run again in the next session on the same build (``make -k
clock-tree-report utilization flat-timing flat-timing-excerpts
partition-budgets``), while the top's sign-off ran a second time:

* Flat timing repeated the figures above to the last digit (FLAT TIMING
  PASS), and its check with a 4 ns core clock failed as it should
  (setup -4.242 ns). The excerpts of the six sessions are
  ``r8_flat_timing.rst``. PARTITION BUDGETS MET again; a first attempt in
  that make ran the budgets before the repeated flat timing had written
  its shift-mode figures and stopped with PARTITION BUDGETS ERROR (a
  missing file), as the script should.
* The clock tree report passes (CLOCK TREE REPORT PASS, every group
  reached at every corner). On sign-off's extraction, insertion and skew
  are reported only, as the plan sets no limit on them:

  ::

      slow  group                               sinks   min ns  mean ns   max ns  skew ns  slew ps  >150 ps
            top registers, core_clk              8483    2.434    3.338    3.981    1.547    374.7        6
              flip-flops, core_clk               8189    2.605    3.359    3.981    1.377    146.1        0
              clock gates, core_clk               294    2.434    2.760    3.464    1.029    374.7        6
            lane clock ports, core_clk              4    0.966    0.977    0.985    0.019    184.3        4
            SRAM clock pins, core_clk              12    2.235    2.368    2.472    0.237    461.8        5
      typ   flip-flops, core_clk               8189    1.663    2.163    2.610    0.947     99.6        0
            clock gates, core_clk               294    1.549    1.778    2.291    0.742    314.8        4
            lane clock ports, core_clk              4    0.610    0.620    0.627    0.016    121.7        0
            SRAM clock pins, core_clk              12    1.411    1.507    1.578    0.168    388.1        2
      fast  flip-flops, core_clk               8189    1.116    1.481    1.822    0.706     79.0        0

  The register clock pins stay under sign-off's 150 ps at typical
  (99.6 ps), and sign-off's clocks check passes. Six clock pins are over
  150 ps at typical in this report: four clock-gate inputs (314.8 ps at
  worst) and two memory clocks (388.1 ps at worst,
  ``u_residual_buffer/g_sram[2]``'s ``B_CLK``). They are within the
  memories' and cells' Liberty limits, which sign-off's electrical check
  judges, but they stand as a weakness of the tree: the first memory of
  the residual buffer had 0.909 ns at slow before the ECO rounds resized
  its driver.
* Utilization: UTILIZATION FAIL, 7 of 8 items, as expected. The top's own
  region starts at 45.65% against 52% (the open item in
  ``signoff/pending``) and ends at 56.29% (566,291 um2 synthesized, 908,882
  um2 of standard cells at the end, 903,901 um2 of memories, over 3,220,382
  um2), within 45% to 66%.

R8's top sign-off
-----------------

The sign-off started at 03:13 was stopped by the end of that session
during the kit's DRC. It was started again at 04:47 on the same build and
ended at 08:07::

    PASS  lvs          11 of 11 items passed, 1463 s
    PASS  drc          3 of 3 items passed, 11418 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 9 s
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 1996, recorded as 1992 (within 0.02)
    figures: ... synth_cells=27149 die_area_um2=9.5311e+06 core_area_um2=9.342e+06 cell_area_um2=9.0888e+05
      wire_length_um=4.7363e+06 power_mw=192.74 period_ns=8.333 setup_slack_ns=0.090541 hold_slack_ns=0.050799
      timed_endpoints=39694 exceptions=12 excepted_endpoints=1996 max_delays_ns=8.333
    SIGNOFF FAIL iringa_dmc (not signed off): 30 passed; failed: record; not applicable: lock, frozen, rebuilt

Every check of the design passed; only the record check failed, on the
count of endpoints under the timing exceptions, against the figures
recorded from run T15. The timing sessions' audit lists name the cause.
The two exceptions of the host-to-core crossing (the ``set_max_delay`` and
the hold ``set_false_path`` from ``hclk`` to ``core_clk``) cover 464
endpoints in the functional mode and 463 in shift mode, against 463 and
462 in R3's top. The one more endpoint is ``clk_gate_clone_3/GATE``, a
clone that the top's pre-tree step made of one of the core registers'
clock gates (``u_core_registers/_2415_`` to ``_2429_``), whose enable
comes from the host's ``request_register``: two exceptions in two modes
make the four. The crossings check passes with it.

The record was renewed as sign-off's help describes, by ``signoff run
signoff/iringa_dmc.toml --only exceptions,parasitics,slack --record`` on
R8's top, which wrote R8's figures (setup +0.090541 ns, hold +0.050799 ns,
1,996 excepted endpoints) into ``runs/signoff.csv`` (0774321). A full
sign-off of R8's top was started again at 08:13 with that record.

The full sign-off of R8's top, started again at 08:13 with that record,
ended at 11:55::

    PASS  lvs          11 of 11 items passed, 2055 s
    PASS  drc          3 of 3 items passed, 13316 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS iringa_dmc: 31 passed; not applicable: lock, frozen, rebuilt

So R8's top is signed off, beside R7's lane (SIGNOFF PASS dmc_lane).

Run R9: ``make signoff`` on a clean checkout
-------------------------------------------

Run R9 is ``make -j2 -k signoff`` on a clean clone of b2ef380 with an empty
``build/``, started at 04:47 in the same session as R8's second top
sign-off. It builds R8's flow from the RTL, so its layouts should equal
R7's lane and R8's top. At the time of writing:

* The lane's ECO stage repeats R7's to the digit::

      eco: start {'setup': 0.330099, 'hold': 0.040023, 'over': 6}
      eco: round 1 {'setup': 0.346169, 'hold': 0.03997, 'over': 6} slack kept
      eco: round 2 {'setup': 0.353062, 'hold': 0.039952, 'over': 0} slack kept
      eco: round 2 leaves nothing to repair

  and the lane's sign-off passes::

      PASS  drc          3 of 3 items passed, 3125 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS dmc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

* The top's global route repeats R8's (231 buffers in the repair at the
  global route, 275 hold buffers, no overflow). Its detailed route ends
  with 0 violations (6,969 s, beside R8's sign-off and a landing test),
  and the routed top's netlist and DEF (``6_final.v``, ``6_final.def``)
  are byte for byte those of R8, so the hand steps of R8's route stage
  changed nothing. Its ECO stage starts from R8's figures::

      eco: start {'setup': -0.564881, 'hold': -0.077121, 'over': 219}
      eco: round 1 {'setup': -0.010314, 'hold': -0.018223, 'over': 14} slack kept
      eco: round 2 {'setup': 0.090574, 'hold': 0.039752, 'over': 2} slack kept
      eco: round 3 {'setup': 0.090541, 'hold': 0.050799, 'over': 0} slack kept
      eco: round 3 leaves nothing to repair

  which are R8's rounds to the digit, and its final netlist and DEF after
  the rounds are byte for byte R8's. The top's sign-off and the own checks
  of R9 were still to come at the time of writing. The top's sign-off reads the
  record renewed in 0774321: R9's checkout was brought to fe0bb4b, which
  differs from b2ef380 only in records and documents, before the make
  reached it.
