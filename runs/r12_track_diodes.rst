R12: diodes on the pins' own tracks, driver buffers, a larger lane core
=======================================================================

Run R12 builds both levels with the flow of 8130b22, which answers three
faults of run R11 (``r11_antenna_diodes.rst``):

* the strict antenna deck found one net of R11's top GDS at 208.6 against
  200 on Metal2, a lane input whose diode, 19 um outside the lane, the
  top's router joined to the pin only through Metal3. The hook before
  global routing now gives every SRAM input, at both levels, and every
  input port of the lane a diode of its own, fixed on the pin's own track
  in the first row outward of the SRAM's halo (inward of the lane's edge)
  with room, before legalization moves the other cells aside, so that the
  router joins diode and pin by a straight wire on the pin's layer;
* R11's top ended with seven pins over the 1 ns slew limit, on the loads of
  an ``sg13g2_nor2_2`` that the ECO rounds had buffered beside the loads.
  The rounds now buffer such a driver beside itself with an
  ``sg13g2_buf_8`` that drives every load; the retired load-pin edit is
  kept in ``flow/retired/eco_load_buffers.tcl``, outside the build;
* R11's lane ended at 68.003% utilization against 68% at most. The lane's
  core now takes 3539 sites by 235 rows (1,508,973 um2, 21,297 um2 more)
  inside the same 1,708.32 x 895.86 um die.

The RTL and constraints are those of R10 and R11. The lane's stages ran at
eight threads, its ECO rounds at four.

Lane, base flow
---------------

The lane was built from synthesis (its configuration changed). The
floorplan check passes; the starting utilization is 53.65% (458,949 um2 of
synthesized cells less buffers and 350,694 um2 of SRAMs over
1,508,973 um2) against 54% within a point. The hook before global routing::

   Block antennas: 1162 diodes added, 1162 of them on a pin's track; 0 pins and gates already had one

that is 846 SRAM inputs and 316 input ports, each on its own track; the
farthest lies 33 um from its pin, beyond the SRAMs' 20 um halos, and the
legalization that follows moved no cell more than 33.7 um. Global routing
added 44 diodes and detailed routing 8 more; detailed routing took
14 min 17 s and ended with 0 violations. The base lane's final database
holds 667,189 um2 of cells, 67.46% of the core with the SRAMs, before
the ECO rounds.

The strict antenna deck on the base lane's GDS (``make antenna-lane`` with
that GDS and its own output folder, four threads)::

   antenna dmc_lane: 0 items in 0 nets, over 31 rules
   ANTENNA PASS dmc_lane: 0 nets over a limit

Sign-off's extraction of the base (the ECO's round 0)::

   eco: start {'setup': -0.013419, 'hold': 0.009914, 'over': 14}

setup misses on 2 of 9,815 endpoints (accumulator ``row_other`` to
``out_row``, -0.024 ns in all); R11's base started at +0.311 ns. Six pins
(counted in both modes) are over a slew limit at slow, the worst 1.037 ns.

Lane, first ECO rounds: stopped
-------------------------------

The lane's ECO round sources the lane's hook before global routing for
its layer settings (``flow/dmc_lane/eco_route_setup.tcl``), and with it
the diode script, before the round sets its ECO mode. In the base mode the
script places a diode on every guarded pin's track without looking for one
that stands there already, so round 1 added 1,159 diodes beside the 1,162
of the base flow::

   Block antennas: 1159 diodes added, 1159 of them on a pin's track; 3 pins and gates already had one

Round 1 was still kept on its slack (setup +0.039 ns, hold +0.008 ns, 6
pins over a slew limit). Round 2 added 1,132 more, and its detailed
routing started from 16,308 violations; it was stopped. The route setup
now sets the ECO mode before it sources the hook (db40571), so that a
round adds a diode only where a guarded pin has none on its net within
100 um.

Lane, ECO rounds of db40571
---------------------------

From the same base::

   Block antennas: 1 diodes added, 1 of them on a pin's track; 1161 pins and gates already had one
   eco: 4 drivers upsized for slew and capacitance
   eco: 0 drivers buffered where sizing could not mend them
   eco: round 1 {'setup': 0.11455, 'hold': 0.016407, 'over': 0} slack kept
   eco: round 1 leaves nothing to repair

Round 1's antenna repair, against ratios 10% below the kit's, added 18
diodes and the repair against the kit's own one more; the final lane has
1,234 diodes. Its utilization check (``check_utilization.py`` against the
lane's targets)::

   PASS lane start: 53.66% of the core (458,949 + 350,694 um2 over 1,508,973 um2), target 54% within 1 point either way
   PASS lane final: 67.47% of the core (667,391 + 350,694 um2 over 1,508,973 um2), bounds 50% to 68%

The strict antenna deck on the final lane GDS (581 s, four threads)::

   antenna dmc_lane: 0 items in 0 nets, over 31 rules
   ANTENNA PASS dmc_lane: 0 nets over a limit

The lane's views were written after the round, one corner a session.

The routed lane after its ECO round (``flow/common/picture_routed.tcl``,
fill hidden):

.. image:: images/lane_r12_routed.png
   :width: 480

Lane sign-off
-------------

``signoff run signoff/dmc_lane.toml --record -j 10`` on the lane after the
round (its figures written to ``runs/signoff.csv``, so the record check
does not compare them)::

   PASS  antenna      1 of 1 items passed, 58 s
   PASS  electrical   19 of 19 items passed, 101 s
   PASS  slack        42 of 42 items passed, 106 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  lvs          11 of 11 items passed, 566 s
   PASS  drc          3 of 3 items passed, 1833 s
   SIGNOFF PASS dmc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.115 ns (slow), hold +0.016 ns (fast, shift mode), no pin over a
slew, capacitance or fanout limit (the worst, an SRAM data input, at
0.581 ns against 0.595 ns), IR drop 0.42% on VDD and 0.51% on VSS, power
40.96 mW on the workload at typical, register clock-pin slew 48.2 ps, port
registers within 0.351 ns of the mean clock arrival.

Not run in R12 at this commit
-----------------------------

The top (built again on the new lane views), its ECO rounds and
sign-off, the strict antenna deck on its GDS and the own checks on the
final netlists of both levels: R11's figures stand for the top in the
README until they have run.
