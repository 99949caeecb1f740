R6: ``make signoff`` with derated views and the lane's own reset budget
======================================================================

Run R6 is ``make -j2 -k signoff`` on a clean clone of c56f64b with an empty
``build/``: the block views carry the derates in their input checks, and
``rst_n`` has its own lane budget, 0.5 to 5.0 ns (run V1,
``v1_view_derates.rst``). The flow and its thread counts are otherwise
those of R5.

Lane
----

The lane went from synthesis to its final database and GDS in 42 minutes
(15:42 to 16:24), and its ECO stage took 78 minutes. Its
``rst_n`` now drives the port buffer ``input5159`` directly; R5's lane had
the 0.644 ns delay cell ``hold18980`` there. The ECO stage measured the
routed lane with sign-off's extraction and ran its three rounds::

    eco: start {'setup': 0.330099, 'hold': 0.040023, 'over': 6}
    eco: round 1 {'setup': 0.34618, 'hold': 0.039976, 'over': 8} slack kept
    eco: round 2 {'setup': 0.353099, 'hold': 0.039954, 'over': 2} slack kept
    eco: round 3 {'setup': 0.353054, 'hold': 0.039954, 'over': 2} slack kept

Setup +0.353 ns (R5: +0.092 ns) and hold +0.040 ns, but two items stay
over, one pin in both modes::

    slew/func/slow_1p08V_125C 1 pins over; worst banks/bank[1].macro/macro/A_DIN[47] 0.6584 ns (at most 0.5952)

The pin is a memory data input driven by a hold delay cell
(``banks/bank[1].macro/hold17748``, ``sg13g2_dlygate4sd3_1``) about 400 um
away. The rounds' sizing pass found it and upsized nothing, since the delay
cell has no larger size, and the slew repair that follows, on placement
estimates, saw no violation. Recovery at ``rst_n`` is +0.622 ns against the
new 5.0 ns budget (R5: +0.699 ns against 4.0 ns with the delay cell).

The lane's views, written one corner a session with the fold::

    Views: derates folded into 310 checks by pin and clock, setup up to +0.259 ns, hold up to +0.239 ns   (slow)
    Views: derates folded into 310 checks by pin and clock, setup up to +0.159 ns, hold up to +0.152 ns   (typ)
    Views: derates folded into 310 checks by pin and clock, setup up to +0.106 ns, hold up to +0.104 ns   (fast)

``rst_n``'s setup value at slow is 0.183 ns (1.073 ns for R5's lane with
the fold), so the top's reset paths into the lanes gain about 0.89 ns.

The fix, tried on R6's lane
---------------------------

The ECO rounds now buffer each load pin over a limit whose driver has no
larger size (0ed3979): an ``sg13g2_buf_4`` beside the pin then drives only
the pin. One round of the new edits, started from R6's kept round in a
folder of its own::

    eco: banks/bank[1].macro/macro/A_DIN[47] buffered, its driver has no larger size
    eco: 1 load pins buffered where sizing could not mend their driver
    eco: start {'setup': 0.353054, 'hold': 0.039954, 'over': 2}
    eco: round 1 {'setup': 0.353054, 'hold': 0.039951, 'over': 0} slack kept

    slew/func/slow_1p08V_125C 0 pins over; worst banks/bank[0].macro/macro/A_DIN[6] 0.5853 ns (at most 0.5952)

R6 itself keeps its lane as built, since the top is placed against that
lane's views; the next run builds both levels with the fix.

The lane's sign-off
-------------------

The lane's sign-off in R6 (``make``'s ``lane-signoff``, kit DRC in
3,093 s) fails two checks; the other 27 pass::

    FAIL  electrical   17 of 19 items passed
    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: 0.35305, recorded as 0.092182 (within 0.167)
    SIGNOFF FAIL dmc_lane (not signed off): 27 passed; failed: electrical, record

The electrical miss is the memory data pin above, which 0ed3979 mends.
The record's slack figures were those of R5's lane, which kept a delay cell
behind ``rst_n`` and had less setup slack. ``signoff run
signoff/dmc_lane.toml --only parasitics,slack --record`` on R6's final lane
renewed them (setup +0.353054 ns, hold +0.039954 ns); the fix of 0ed3979
leaves both unchanged on R6's lane, so the next lane's record check is
made against the figures that its layout should repeat.

Top
---

The top was built from synthesis against R6's lane views (17:45 to 20:28,
with run R7's lane running beside it from 18:57). The global route after
repair ended with no overflow on any layer, and its hold repair inserted
7 delay cells (R5: 370); one delay cell remains behind the reset
synchronizer (R5: two). Detailed routing ended with 0 violations after its
antenna rounds. The ECO stage measured the routed top with sign-off's
extraction::

    eco: start {'setup': -0.699814, 'hold': -0.051476, 'over': 174}

against -0.512 ns, -0.046 ns and 210 pins in R5. The worst setup paths run
from ``u_dispatcher/u_generator/item_beat[21]`` to the clock gates' enables
in the scheduler's job buffers (``g_job_buffer[1].u_term_queue/_125_/GATE``
-0.700 ns), the class that R5's rounds closed. The core reset into the
lanes now meets setup by +2.453 ns at worst (``u_lane2/rst_n``; R5 +0.005 ns
with the folded views). The first round was kept::

    eco: round 1 {'setup': -0.40018, 'hold': 0.039656, 'over': 18} slack kept

against -0.012 ns, +0.010 ns and 6 pins after R5's first round. The later
rounds were running when this was written.

R7: the same make at 971c59c
-----------------------------

Run R7 is ``make -j2 -k signoff`` on a clean clone of 971c59c with an empty
``build/``, started at a lower priority beside R6's top. Its lane repeats
R6's lane to the ECO stage's first measurement, and the rounds with the
load buffers end with nothing over::

    eco: start {'setup': 0.330099, 'hold': 0.040023, 'over': 6}
    eco: round 1 {'setup': 0.346169, 'hold': 0.03997, 'over': 6} slack kept
    eco: round 2 {'setup': 0.353062, 'hold': 0.039952, 'over': 0} slack kept
    eco: round 2 leaves nothing to repair

The lane's sign-off in R7 (kit DRC in 3,507 s) passes every check::

    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 3507 s
    PASS  record       20 of 20 items passed
    SIGNOFF PASS dmc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

R7's top stopped at its global route, and run R8 continued its build
(``r8_top_eco.rst``).

R6's top ECO rounds
-------------------

R6's top ECO stage was ended by the session's end during its second
round. Its later rounds were run as probe rounds in folders of their own,
with the ECO changes of ce0ecc7 and 806700f: R6's top ends at setup
+0.043 ns and hold +0.050 ns with nothing over (``r8_top_eco.rst``).
R6's top sign-off was not run, since its lane failed sign-off.
