R11: antenna diodes at the lanes and memories, judged on the GDS
================================================================

The kit's antenna rule is judged on the GDS, where a net's metal and gates
include those inside the lanes and the SRAMs. ``check_antennas``, the
router's repair and sign-off's antenna check see neither, and the kit's
antenna deck counts a net as protected as soon as a driver or a diode joins
it through any layer, even one above the layer that it judges. R10's top
passed all three, while the strict copy of the deck that ``make antenna``
now runs (a diode or a driver counts only from the metal that joins it to
the gate) finds one net over the limit in the top's GDS of a clean build
of e6fe219, whose flow is R10's::

   u_residual_buffer/g_sram[1].u_sram/u_macro/A_ADDR[5]: 226 on Metal3, against 200

Run R11 rebuilds both levels from an empty build with the flow of 0c8e10f
(the lane's stages up to its routed GDS ran at b332897, whose inputs to
them are equal):

* the hook before global routing puts an ``sg13g2_antennanp`` beside every
  input of each lane and each SRAM, and at the top beside every gate that a
  lane output drives, unless the net already has one within 40 um;
* each ECO round puts back the diodes that its repairs took from those
  pins (a diode within 100 um counts, since legalization beyond the SRAMs'
  20 um halo takes some up to 75 um away);
* each ECO round's first antenna repair judges every layer against ratios
  10% below the kit's, since ``check_antennas`` leaves out a cell's own
  Metal1 (see "Lane" below);
* ``make antenna`` runs the strict deck on each level's final GDS and
  checks that every guarded pin has a diode within 100 um
  (``make antenna-reach``). It first fails on a 64 x 64 SRAM whose
  ``A_ADDR[5]`` has a bare 200 um Metal2 wire (ratio 329.5 against 200),
  passes on the same wire with a diode at its far end, and the reach check
  fails on the lane's database before its diodes (846 pins without one).

The RTL, constraints and floorplans are those of R10. Every stage ran at the
thread count that the flow pins (eight, four for the lane's ECO rounds).

Lane
----

The lane's base flow puts 325 diodes beside the SRAMs' 846 inputs; the
other 521 inputs share a diode on their net within 40 um. The route stage
adds 89 diodes of its own and ends with 0 violations and no antenna left in
``check_antennas``; the base GDS has 414 diodes.

The first ECO rounds ran the round script of b332897, whose first antenna
repair was ``repair_antennas -ratio_margin 10``::

   eco: start {'setup': 0.310876, 'hold': 0.018051, 'over': 10}
   eco: round 1 {'setup': 0.32437, 'hold': 0.053405, 'over': 10} slack kept
   eco: round 2 {'setup': 0.325059, 'hold': 0.053588, 'over': 0} slack kept

That lane passed sign-off (SIGNOFF PASS dmc_lane, 30 checks), but the
strict deck on its final GDS failed one net::

   net with 8 gate items at (1494.40, 503.76) um: Ant.b_Metal4 201.1 against 200.0
   ANTENNA FAIL dmc_lane: 1 nets over a limit

It is the enable net of the clock gate
``accumulator/entry_row[0].entry_column[3].t_gate/gate_cell`` (``GATE``),
driven by a buffer, at 199.92 in ``check_antennas``, which
leaves out the cell's own Metal1. The margin had taken no net:
``-ratio_margin`` tightens only partial ratios, and the kit's metal rules
are cumulative ones (``ANTENNACUMAREARATIO 200``, no partial ratio). With
every cumulative ratio set to 180 in the database, ``check_antennas`` finds
17 nets of that lane, this one among them. The round script now sets the
lower ratios in the database for its first repair and puts the kit's back
before it routes (0c8e10f), and the lane's ECO rounds ran again from the
same base::

   eco: start {'setup': 0.310876, 'hold': 0.018051, 'over': 10}
   eco: antenna repair against ratios 10% below the kit's      (round 1: 43 diodes)
   eco: round 1 {'setup': 0.359322, 'hold': 0.052676, 'over': 10} slack kept
   eco: antenna repair against ratios 10% below the kit's      (round 2: 1 diode)
   eco: round 2 {'setup': 0.359973, 'hold': 0.052861, 'over': 0} slack kept
   eco: round 2 leaves nothing to repair

Round 1's repair against the kit's own ratios then added 2 more diodes for
one net, and both rounds end with no antenna in ``check_antennas``. The
final lane has 460 diodes. The strict deck on its GDS::

   antenna dmc_lane: 0 items in 0 nets, over 31 rules
   ANTENNA PASS dmc_lane: 0 nets over a limit
   antenna dmc_lane: 594.51 s, 2109432 kB

A top built on the first lane's views (fc18f25, before the margin was
mended) was stopped after its route stage. The strict deck on that routed GDS
(1,805 s at three threads, 4.3 GB) found four nets, each within 1% of the
limit: the first lane's clock-gate enable net (reported once, inside the
lane) and three of the top's, at 201.7 and 200.5 on Metal3 and 200.5 on
Metal5 (the inputs of two hold buffers, one of them driven straight from
the input port ``res_data[10]``, and a net into a scan flip-flop). Such
nets read just under 200 in ``check_antennas``, the margin being what
takes them.

The lane's views changed with it (its LEF's obstructions and the clock
insertion, 0.9810 against 0.9809 ns at fast), so the top was built again
from these views.

The lane's record figures were renewed from this database with ``--only
size,placement,routing,power,parasitics,slack,exceptions,constrained
--record``, and its sign-off then passes::

   PASS  antenna      1 of 1 items passed, 143 s
   PASS  slack        42 of 42 items passed, 365 s
   PASS  lvs          11 of 11 items passed, 1838 s
   PASS  drc          3 of 3 items passed, 2484 s
   PASS  mutants      2 of 2 items passed, 2611 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup is +0.360 ns (slow) and hold +0.053 ns (fast, shift mode), IR drop
0.48%, power 41.01 mW on the workload at typical, register clock-pin slew
40.4 ps, port registers within 0.281 ns of the mean clock arrival. The
lane's sign-off ran in a copy of the checkout with no locked files beside
it, hence ``lock`` not applicable; ``signoff lock`` passes in the
repository.

The 46 diodes of the ECO rounds take the lane's final utilization to
68.003% (660,975 um2 of cells and 350,694 um2 of SRAMs over 1,487,676 um2
of core) against 68% at most: a miss by 0.003 points, about 50 um2. The
first ECO rounds, whose margin took no net, ended at 67.986%.

.. image:: images/lane_r11_routed.png
   :width: 480


Top
---

The top's hook before global routing puts 2,307 diodes beside the lanes'
inputs, the gates that the lanes drive and the SRAMs' inputs (3,614 pins
and gates; 1,307 share a diode on their net within 40 um). The route
stage adds 518 more and ends with 0 violations and one net over an
antenna limit in ``check_antennas`` (``net7944`` into ``place27706``,
474.68 on Metal2), which the ECO rounds take up. The base GDS has 2,825
diodes.

Its ECO rounds on sign-off's extraction::

   eco: start {'setup': -0.368994, 'hold': -0.124389, 'over': 186}
   eco: round 1 {'setup': 0.427563, 'hold': -0.014218, 'over': 34} slack kept
   eco: round 2 {'setup': 0.427143, 'hold': 0.0506, 'over': 14} slack kept

Round 1 gave back 8 diodes that its repairs took from guarded pins, and
its first antenna repair, against ratios 10% below the kit's, took 51 nets
(71 diodes); round 2 took 17 (20 diodes), then 3 more against the kit's
own ratios. After round 2, seven pins at slow were over the 1 ns slew
limit, the worst ``u_core_registers/eco_load_buffer_eco2_1129393/A`` at
1.097 ns.

Round 3 kept setup and hold and left the seven pins::

   eco: round 3 {'setup': 0.427142, 'hold': 0.050696, 'over': 14} slack kept
   eco: kept round 3

The seven pins (counted once in each mode) lie on net
``u_core_registers/_0383_``: an ``sg13g2_nor2_2``, the kit's largest
``nor2``, drives loads spread over 540 um (x = 984 to 1,526 um). Each round
buffered the load pins that sizing could not mend, six on this net in
round 3, at the far loads: the ``nor2`` keeps the long wire, and the
buffered net no longer shows as over a limit to the round's halfway wire
buffer, which comes after. The worst pin reads 1.21 ns after round 3
(1.097 ns after round 2). A buffer at the driver's output is the mend; it
was not made in this run.

.. image:: images/top_r11_routed.png
   :width: 480

Top sign-off
------------

The top's sign-off ran on the database after round 3, with ``--record``
(its figures written to ``runs/signoff.csv``, so its record check does not
compare them), at ten cores, beside the own checks. When this commit was
made every check that had ended passed but one::

   FAIL  electrical   17 of 19 items passed, 157 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core_registers/eco_load_buffer_eco3_229451/A 1.21 ns (at most 1)
           fail slew/shift/slow_1p08V_125C: 7 pins over; worst u_core_registers/eco_load_buffer_eco3_229451/A 1.21 ns (at most 1)
   PASS  antenna      1 of 1 items passed, 139 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  clocks       16 of 16 items passed, 307 s
   PASS  ir           2 of 2 items passed, 543 s
   PASS  routing      6 of 6 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  lvs          11 of 11 items passed, 900 s

The kit's DRC was still running after 112 minutes (one of its nine decks
left), so the top has no sign-off verdict and no renewed record figures at
this commit; its DRC result is not known.

Antennas on the top's GDS
-------------------------

The strict deck on the top's final GDS (lanes and SRAMs included, 1,719 s
at four threads, 4.3 GB)::

   net with 12 gate items at (1903.48, 1856.99) um: Ant.b_Metal2 208.6 against 200.0
   ANTENNA FAIL iringa_dmc: 1 nets over a limit

The gate is the input of the hold delay cell ``hold18044`` inside
``u_lane1``, the only load of the lane's ``ref_addr[6]`` pin, 95 um from it
(top net ``lane_ref_addr[15]``). The diode beside the pin,
``block_antenna_869``, stands 19 um outside the lane, and the top's router
joins it to the pin through Metal3: its Metal2 stub at x = 1905.6 um and
the pin's at x = 1902.24 um meet only on a Metal3 segment at
y = 1748.88 um. On Metal2 the diode does not count, and the lane's own wire
from the pin to the gate, under the limit in the lane's GDS alone, goes over
it with the top's Metal2 at the pin. The other three lanes' copies of that
net pass. A diode inside the lane beside each of its inputs, on the lane's
own lower metal, is the mend; it needs the lane and the top built again and
was not made in this run. The item is listed in ``signoff/pending``.

``make antenna-reach``: the lane's database before its diodes fails (846
pins without a diode on their net), the final lane passes (846 guarded
pins, the farthest diode 75.0 um away) and the final top passes (3,614
pins and gates, the farthest 72.1 um).

Own checks
----------

On R11's final netlists, each check first failing on its bad input::

   SCAN PASS      lane 2 of 2 chains, top 12 of 12
   LATENCY1 5 cycles (least 5) over 24 of 24 beats, bound 5 cycles: PASS
   LATENCY2 netlist 1 register stage(s) from P and residual registers to the result register, bound 1 cycle: PASS
   typ_1p20V_25C      1.20 V, 25 C    20.017   192.450   10.4%   PASS     yes
   slow_1p08V_125C   1.08 V, 125 C    16.375   159.987   10.2%   PASS      no
   POWER PASS

Idle power and the sustained figures are estimates (activity from a run
without cell delays). Flat timing across both levels (sign-off's
extraction of each)::

     mode     corner  setup WNS  setup TNS  violators   hold WNS   hold TNS  violators
     func       slow      0.427      0.000          0      0.083      0.000          0
     func       fast      2.354      0.000          0      0.051      0.000          0
   Worst slack across the lane ports and inside the lanes, setup then hold
     mode     corner  top to lane  lane to top  inside lane  top to lane  lane to top  inside lane
     func       slow        1.201        1.508        0.490        0.958        0.339        0.242
     func       fast        2.785        2.965        5.180        0.277        0.105        0.064
   FLAT TIMING PASS
   PARTITION BUDGETS MET      (least margin 0.107 ns, job_* input hold in shift)
   CLOCK TREE REPORT PASS, every group reached at every corner
   FAIL lane final: 68.00% of the core (660,975 + 350,694 um2 over 1,487,676 um2), bounds 50% to 68%
   FAIL top start: 45.66% of the own region (566,565 + 903,901 um2 over 3,220,382 um2), target 52% within 1 point either way
   PASS top final: 56.03% of the own region (900,518 + 903,901 um2 over 3,220,382 um2), bounds 45% to 66%
   UTILIZATION FAIL: 6 of 8 items pass

The lane's final figure prints as 68.00%; it is 68.003%, over the bound.

What stays open
---------------

* The lane's final utilization, 68.003% against 68% at most
  (``signoff/pending``).
* The top's starting utilization, as in R10 (``signoff/pending``).
* The top's slew: seven pins over 1 ns at slow (``signoff/pending``).
* The top's GDS on the strict antenna deck: one net at 208.6 against 200
  on Metal2, inside lane 1 (``signoff/pending``).
* The top of R11: its DRC had not ended at this commit.
