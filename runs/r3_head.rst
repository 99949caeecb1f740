R3: ``make signoff`` at 43c2a51
===============================

Run R3 is ``make -j2 -k signoff`` at 43c2a51 in run R2's clone, with
R2's build (``git pull`` from 0881185 to 43c2a51 with the working tree clean,
then the make). The stages are remade when the content of their inputs
changes (``flow/*/rules.mk``, content stamps), and between 8fa5064, where R2
built every stage from an empty ``build/``, and 43c2a51 only the top's ECO
files changed (``flow/common/eco_wire_buffers.tcl``,
``flow/iringa_dmc/eco.mk``) besides records and documents. So the make took
the lane and the top up to the routed top as R2 built them, and ran the
top's ECO rounds (three at most, with the weak-driver step of 6bada28), the
top's final stage, both levels' sign-off and the own checks again. The
routed top it starts from is the one that R2 routed against the lane that R2
signed off, so the two levels are one layout.

R3 is not a build from an empty ``build/``: that is run R4 (below), started
at the same time on a clean clone of 43c2a51 with an empty ``build/``.

The lane
--------

Nothing of the lane was rebuilt. ``signoff run signoff/dmc_lane.toml`` at
43c2a51 on R2's lane::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures are R2's: setup +0.176 ns, hold +0.037 ns, clock-pin slew
53.3 ps at typical, port skew 0.252 ns, static IR drop 0.46%, 41.73 mW,
standard-cell area 659,166 um2.

The top's ECO rounds
--------------------

The rounds start from sign-off's extraction of R2's routed top, with the same
figures as R2 (the flow repeats exactly at eight threads)::

    round variant setup_ns hold_ns pins_over result
    0 base -0.523 -0.124 174 start
    1 eco1 -0.067 -0.017 8 slack kept
    2 eco2 0.059 0.003 0 slack kept
    chosen eco2 0.059 0.003 0 round 2

    eco: round 2 leaves nothing to repair

Round 1 made R2's round-1 edits (9 clock buffers resized, 3 clock nets
split, 2 register groups given a clock buffer, 35 drivers upsized, 5 buffers
on nets that sign-off's wires leave over a limit, 15 buffers of the slew
repair) and, new at this commit, buffered three weak drivers on paths that
missed setup::

    eco: eco_path_buffer_0 ... drives the 1 loads of u_dispatcher/u_scheduler/_1162_
         (u_dispatcher/u_scheduler/_1659_/Y sg13g2_a221oi_1 0.681 ns)
    eco: eco_path_buffer_1 ... drives the 1 loads of .../g_job_buffer[1].u_beat_queue/_0008_
         (.../g_job_buffer[1].u_beat_queue/_1929_/Y sg13g2_nor3_2 0.961 ns)
    eco: eco_path_buffer_2 ... drives the 1 loads of .../g_job_buffer[1].u_beat_queue/_0004_
         (.../g_job_buffer[1].u_beat_queue/_1903_/Y sg13g2_nor3_2 0.922 ns)
    eco: 3 buffers behind weak drivers on paths that miss setup
    eco: 334 nets to route again

After it, sign-off's extraction gave setup -0.067 ns (6 endpoints, the clock
gate enables of ``g_job_buffer[2].u_beat_queue`` from the scheduler's
``lane_clk_en[3]``), hold -0.017 ns at fast (one scan input in a term queue)
and -0.008 ns at slow (``mrd_data[15]`` into the reference router's port
register), and 4 pins at 1.03 ns of slew. Round 2 upsized one driver and
routed 64 nets again; with that, sign-off's extraction gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, R3 (round 2)
   * - Setup, slow, functional mode
     - +0.059 ns, ``u_dispatcher/u_generator/item_beat[24]`` to the clock
       gate enable of ``g_job_buffer[2].u_beat_queue``
   * - Setup, typical / fast; shift mode at slow
     - +1.700 / +2.352 ns; +1.590 ns
   * - Hold, slow / typical / fast
     - +0.003 / +0.033 / +0.025 ns, all at ``mrd_data[65]`` into
       ``u_ref_router/port_data[65]`` (an input port's register)
   * - Slew, capacitance, fanout
     - no pin over; the closest is an SRAM address pin at 0.5949 ns against
       its own limit of 0.5952 ns at slow
   * - Clock-pin slew at typical; port registers from the mean arrival
     - 121.0 ps; 0.210 ns (core_clk), 0.059 ns (hclk)

Both hold margins and the SRAM pin's slew margin are thin; they are met on
sign-off's extraction at every corner, and nothing here gives them a guard
band beyond the 5% derates and the specification's uncertainties.

Sign-off of the top
-------------------

``signoff run signoff/iringa_dmc.toml`` (the top-signoff target) on the
database of round 2 after its final stage::

    PASS  design, size, bench, structure, crossings, placement, equiv,
          antenna, grid, parasitics, corners, coverage, macros, gatesim,
          power, constrained, exceptions, sdc, mutants, ir, rtl
    PASS  electrical   19 of 19 items passed, 328 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  clocks       16 of 16 items passed, 722 s
    PASS  routing      6 of 6 items passed, 1004 s
    PASS  lvs          11 of 11 items passed, 1957 s

    PASS  drc          3 of 3 items passed, 12337 s
            note: black boxes, not checked inside: dmc_lane (passed in its own report)
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS iringa_dmc: 31 passed; not applicable: lock, frozen, rebuilt

Both levels' sign-off exited with status 0; the make as a whole ended in
error only because two own checks fail (below). The record check passed
against the figures recorded from run T15 (slack within 2% of the period),
so ``runs/signoff.csv`` was left as it was. The kit's DRC took 12,337 s at
the top, most of it in its latch-up deck (LU.c, LU.c1), which ran alone for
the last hour; the DRC of R1's top had taken 5,932 s. Density is not checked
by the kit's decks as the sign-off runs them.

Other figures of R3's top: standard-cell area 908,855 um2, workload power
193.2 mW at typical (each lane 41.73 mW), static IR drop 0.21%, wire length
4.80 m, die 9,531,061 um2 (goal at most 9,540,000 um2), 27,149 synthesized
and 40,043 placed cells, coverage 99.6% of lines and 99.7% of branches,
mutants 90% all and 90% in control, 1,992 excepted endpoints of 39,678.

Own checks of R3
~~~~~~~~~~~~~~~~

``make`` ran the own checks on R3's final databases (the own-checks target),
each after failing once on its bad input as it should:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result, R3
   * - Scan shift
     - PASS, every chain of both levels (2 of 2 in the lane, 12 of 12 at the
       top)
   * - Latencies
     - PASS: reference path 5 cycles on 24 of 24 beats; average, add and
       saturate one cycle and one register stage
   * - Idle power (estimates)
     - PASS: 10.4% of full load at typical (20.157 of 193.290 mW), 10.3% at
       slow (16.484 of 160.689 mW)
   * - Flat timing, every corner in both modes
     - PASS: setup +0.059 ns (func, slow), hold +0.003 ns (slow), +0.025 ns
       (fast); lane boundary setup +0.952 ns (top to lane) and +1.516 ns
       (lane to top) at slow; +0.176 ns setup and +0.037 ns hold inside the
       lanes
   * - Clock tree report
     - PASS, every group reached at every corner; top flip-flops on
       core_clk 2.654 to 3.927 ns at slow (mean 3.386 ns), lane clock ports
       1.044 to 1.059 ns
   * - Utilization
     - lane start 54.42% (target 54%), final 67.88%; top own region start
       45.65% against 52% (FAIL, unchanged since R1), final 56.29% against
       66% at most
   * - Partition budgets
     - FAIL, as in R2 (listed in ``signoff/pending``)

The clock tree report times the top with its own OpenROAD session (the
database, sign-off's extraction, the lane's Liberty view and the functional
constraints with 5% derates) and lists the ten worst setup paths with their
non-common clock path. Its worst path is the same one as sign-off's, but at
-0.080 ns where sign-off and flat timing give +0.059 ns: every stage is a
few picoseconds slower in that session (``clk_pad_common_4`` 0.241 against
0.236 ns): the launch clock arrives 0.039 ns later, the data path takes 0.110
ns longer (arrival at the gate enable 10.719 against 10.570 ns), and the
required time is within 0.01 ns of sign-off's. The cause, found after the run: the
session read the kit's standard-cell Liberty, where sign-off and flat timing
read the flow platform's older revision, whose cells lack the kit's
capacitance ranges. The same session on R3's database with the platform's
files gives +0.0595 ns on that path (``scripts/clock_tree/clock_tree.tcl``,
next commit). The report is only
reported and judges insertion and reach, not slack; sign-off's timing is the
one that decides, and flat timing, with OpenSTA on the netlists, agrees
with it.

.. image:: images/top_r3_routed.png
   :width: 480

R4: ``make signoff`` from an empty build at 43c2a51
---------------------------------------------------

Run R4 is ``make -j2 -k signoff`` on a clean clone of 43c2a51 with an empty
``build/``, started at the same time as R3. It rebuilt the lane from
synthesis and the top from synthesis against it. Its lane ECO round and the
top's ECO rounds give R3's figures to the last digit::

    eco: start {'setup': 0.177491, 'hold': 0.037119, 'over': 24}        (lane)
    eco: round 1 {'setup': 0.176454, 'hold': 0.037116, 'over': 0} slack kept
    eco: start {'setup': -0.522518, 'hold': -0.12421, 'over': 174}      (top)
    eco: round 1 {'setup': -0.067407, 'hold': -0.01661, 'over': 8} slack kept
    eco: round 2 {'setup': 0.059497, 'hold': 0.003483, 'over': 0} slack kept
    eco: round 2 leaves nothing to repair

R4's lane sign-off gives ``SIGNOFF PASS dmc_lane: 29 passed``, so the
lane is signed off from an empty build. The final netlists of both levels
and their final DEF are byte for byte those of R3 (sha256 equal). The GDS
files have the same length and differ in 2,128 (lane) and 2,520 (top)
bytes. KLayout's ``strmcmp`` finds R3's and R4's final GDS of each level
equal (exit status 0, no difference listed), and it does list differences
and exit with 1 on two different lane layouts, so the bytes that differ are
the dates that GDS records carry. The session that ran R4 ended during the top's sign-off, which stopped it
with the own power check. The same ``make -j2 -k signoff`` was started
again in the same clone and build the next day (signoff 1.6d). The content
stamps kept every built stage; the make ran the lane's sign-off again (a
target that always runs), the top's sign-off and the own checks:

::

  SIGNOFF PASS dmc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  lvs          11 of 11 items passed, 1509 s
  PASS  drc          3 of 3 items passed, 11489 s
  PASS  record       21 of 21 items passed, 0 s
  figures: ... synth_cells=27149 die_area_um2=9.5311e+06 core_area_um2=9.342e+06 cell_area_um2=9.0885e+05
    wire_length_um=4.7974e+06 power_mw=193.17 period_ns=8.333 setup_slack_ns=0.059497 hold_slack_ns=0.003483
  SIGNOFF PASS iringa_dmc: 31 passed; not applicable: lock, frozen, rebuilt

So both levels pass sign-off from an empty build at 43c2a51, in one make
that was stopped once and resumed. The own checks give R3's verdicts: flat
timing passes at every corner in both modes (setup +0.059 ns, hold
+0.003 ns), scan (2 of 2 and 12 of 12 chains), the latencies and idle power
(10.4% at typical, an estimate) pass, the clock tree report passes, and
utilization (the top's start, 45.65%) and the partition budgets (11 rows)
fail, so the make ends with errors.
