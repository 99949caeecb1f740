T9: top on the new outline, with the gather registers and the scripted clock tree
==================================================================================

The top was rebuilt from synthesis (RTL b4985eb, flow 726abcf) against the
lane views of run L8:

* the die grows to 3,566.40 x 2,672.46 um (9.531 mm2), with 119.04 um logic
  columns between the lanes and an 850.50 um spine, and the columns' outer
  250 um kept for port buffers and repeaters;
* the collector registers each lane's output beat at the top side;
* the clock tree is built by script (trunk, hub, lane branches, pad chains);
* the global router counts TopMetal1 at 45% of its tracks and is closed
  over the lanes' supply straps, and no overflow is allowed;
* every stage reads each corner's wire RC and the 5% derates, and setup is
  repaired with 0.17 ns in hand;
* ``test_mode`` is free of its case analysis in the slew repair.

The flow ran to GDS in 74 minutes on eight threads: 11 in global
placement, 17 in global routing with its repair, 40 in detailed routing and
its antenna rounds.

Clock tree
----------

The chains' starting lengths came from a trial on the same outline. After
the tree the hook measured at the slow corner, with placement parasitics:

::

  Post-CTS: round 1 at slow: lane pins 0.967, lane registers 3.334, top registers 3.406,
    memories 2.628 ns; 2 top stages of 0.233 ns
  Post-CTS: clocks at slow: lane registers 3.334, top registers 3.406, memories 2.628 ns

So the top's registers meet the lanes' registers within 0.072 ns, and the
memories lead them by 0.778 ns against the 0.8 ns planned. The whole
insertion is 3.4 ns at the slow corner, against 4.3 to 5.5 ns in run T8.

In a first attempt the chains started at 16 and 10 stages and the hook
shortened them by destroying cells in the database. The repair after it
then crashed in ``repair_design`` on a stale pin (signal 11 in
``dbNetwork::findFlatDbNet``). The hook now tells the timer that the netlist
changed, and the chains start at the trial's lengths, so no change was
needed.

Sign-off's extraction found what the placement estimate did not:

* The tree builder's own first levels below the pad chain ran up to 2.5 mm
  of wire from one ``sg13g2_buf_16`` (``clknet_3_7_2_clk_pad_2_regs``,
  0.64 pF, from a buffer in the south column to the spine's east half),
  which put 2.06 ns of slew at the next level's inputs. The tree's sinks
  include registers that the placer put in the columns, so the tree spans
  the die's height.
* The gated nets that the builder is given are built apart and not
  balanced against the ungated tree, so 96 port registers behind the
  residual buffer's gates were clocked up to 0.91 ns after the mean.
* Twelve of the script's clock nets were named like the buffers that
  drive them, which made sign-off's parasitics of those nets ambiguous
  (``pin clk_trunk_2:14 not found``), and the parasitics check failed on
  them. The script now names the nets apart.

Routing
-------

The global route ended with no overflow, TopMetal1 at 0.84% of its counted
capacity. The repair at global routing found no setup violation with
0.17 ns in hand and inserted 237 hold buffers. One of its repeaters found
no site within the legalizer's default reach (``DPL-0036``, ``wire29271``),
and the second call with twice the reach placed it. Detailed routing ended
with 0 violations after 20 rounds, and two antenna rounds left 0.
Sign-off's routing check passes, where run T8 left 9 violations on two
nets. The TopMetal1 over-count was the cause: at 90% of every track the
global router sent more wires across the lanes than every other track
holds.

Sign-off of the routed database
-------------------------------

Before its ECO rounds, sign-off's extraction of the routed top gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - T8 (after its ECO round)
     - T9 (routed, before ECO)
   * - Setup, functional slow
     - -1.073 ns (collector gather)
     - -0.216 ns (18 endpoints, clock gate enables in the dispatcher)
   * - Hold, fast
     - -0.047 ns
     - -0.012 ns (1 endpoint)
   * - Slew pins over 1 ns, slow
     - 255
     - 81 (the clock tree's first levels)
   * - Routing violations
     - 9
     - 0
   * - Clock pins over 150 ps, typical
     - 4
     - 12

The collector's gather path no longer appears among the failing paths. The
full result and the ECO rounds are in the table of runs and in
``signoff/pending``.

The ECO's own reading of sign-off's parasitics was checked with
``report_parasitic_annotation``: with the names taken plain, 600 of 39,090
drivers stay unannotated (escaped names that neither form matches).
``sta::network_changed`` drops every parasitic read before it, so the
round's clock edits do not call it.

ECO round
---------

The ECO stage (commit c74a214) measured the routed database with sign-off's
extraction and ran one round: the clock edits split five clock nets whose
``sg13g2_buf_16`` drove over 0.5 ns at their sinks, then slew, setup and
hold repair, and 773 nets routed again. Sign-off's extraction of the result:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Pins over a limit
     - Result
   * - start (routed)
     - -0.216
     - -0.012
     - 178
     -
   * - 1
     - -0.746
     - -0.088
     - 646
     - slack lost, not kept

The round's repair inserted wire buffers that it timed without wires, and
routed they drove up to 499 fF (``u_collector/wire30049``, 3.1 ns of slew)
on the collector's write address, whose path to the ``done`` bits then
missed by 0.746 ns. The driver kept the routed database, and its final step
put the lane master's 873 Metal5 obstructions back (3,492 taken from the
block). Sign-off's macro comparison passes on that database, where run T8
failed by construction.

Own checks
----------

* Utilization (``make utilization``): the lane starts at 54.42% and ends at
  67.96% (PASS). The top's own region starts at 45.65% against 52% (FAIL)
  and ends at 56.79% against 66% at most. The die was grown to the locked
  outline goal, which counts the top's logic as placed in run T2; on the
  lane's basis (synthesized cells less buffers, plus memories) the old die
  already started near 52%, so the goal and the basis disagree. The item
  stands in ``signoff/pending``.
* Flat timing and the clock tree report stop on the twelve clock nets'
  names. A scratch copy with the nets renamed gave setup -0.343 ns at the
  slow corner and about -0.2 ns of hold at every corner on paths from the
  lanes' outputs into the collector's gather registers, which sit behind a
  clock gate and are clocked late. The clock tree report of that copy gives
  top flip-flops from 1.944 to 3.256 ns at typical, clock gates 1.652 to
  1.964 ns, the lanes' ports 0.599 to 0.638 ns plus 1.368 to 1.731 ns inside
  the lane, and the memories 1.650 to 1.673 ns.

Cell counts
-----------

The flow's synthesis of the top gives 27,149 cells in T9: 25,482 of the
top's own logic (8,321 flip-flops) and 1,667 of ABC's buffers, which the
floorplan removes. Run S1 quoted 19,659 cells from the same first count
that gave the lane 21,480 cells, which S1 itself sets against 28,408 from
the flow's own synthesis. The flow maps with ABC's delay script (``ABC_AREA = 1``), keeps
the hierarchy and infers the clock gates, which gives many more small
cells (4,143 ``nand2``, 2,403 ``nand3``, 1,676 ``nand2b``) for the same
logic; sign-off counted 26,851 cells in run T8 on the same basis. Against
T8 the collector's gather registers add 455 flip-flops and their selects.

T10: the same flow with the clock nets named apart
--------------------------------------------------

Run T10 rebuilt the top from its clock tree with the tree script's nets
named apart from their buffers (commit c74a214), against the same placement.
The route is the same as T9's (no overflow, 0 router violations after three
antenna rounds). Sign-off of the routed database (``--only`` parasitics,
slack, electrical, clocks, gatesim, equiv, rtl, structure, crossings,
power, ir) now reads every net's parasitics and the netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - T9
     - T10
   * - parasitics
     - 12 nets without parasitics
     - PASS
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - could not read the netlist (a cell named like a net)
     - PASS
   * - setup, functional slow
     - -0.216 ns
     - -0.217 ns
   * - hold
     - -0.012 ns fast
     - -0.069 ns slow (collector SRAM ``A_DIN[30]``), -0.032 ns fast
       (11 endpoints, lane outputs into the gather registers)
   * - slew pins over 1 ns, slow
     - 81
     - 81
   * - power, IR drop
     - not read
     - 192.9 mW, 0.29%

The hold figures differ from T9's because the twelve clock nets now have
their wires. The project's own checks on T10's routed netlists (with the
lane's after its ECO) give: scan 2 of 2 lane chains and 12 of 12 top
chains; the reference path 5 cycles over 24 of 24 beats and the average,
add and saturate one cycle; idle power 10.3% of sustained (19.98 of
193.02 mW of standard cells at the typical corner, an estimate), against
14.4% in run T8, with each check also failing its bad input. Flat timing
was not run on T10. No ECO round was run on T10, and no full sign-off run.
