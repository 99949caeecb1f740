Iringa-DMC design review
========================

The plan was reviewed before design work against the requirements, by working
concrete cases through it: budgets, timing across boundaries and corners,
clock and power plans, and the design's own hazards. A second review of the
plan later added the cases S1 to S4. Each row gives the failing case, its
severity, the fix (or the reason for none) and the test or run that covers
it. Bench runs are named by their plusargs (``+test=NAME``), flow runs by
their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The memory return had no ready and no tag. A core reset with 12 beats
       outstanding let stale beats land as the next request's data, and the
       port took beats during reset. A core reset between the two beats of a
       writeback block left the far side with half a block.
     - high
     - ``mrd_ready`` added, low only in core reset. The far sides of the core
       ports are reset with the core domain, as the integration notes
       require. A core reset discards all work in flight.
     - ``resets``: core reset at its minimum length with reads outstanding
       and in mid-writeback, a command in the first cycle after release,
       output compared with the model
   * - R2
     - ``hresetn`` passed a two-stage synchronizer, so an AHB write in the
       first cycle after release completed OKAY and was lost.
     - high
     - ``hresetn`` is timed as a synchronous ``hclk`` input with recovery and
       removal checks and drives the fabric registers directly. It enters the
       core domain only through a synchronizer.
     - ``resets``: write in the first ``hclk`` cycle after ``hresetn`` rises,
       read back
   * - R3
     - A reset during a table write could write zero or a torn word, and
       nothing told software to reload.
     - medium
     - Table-write address and data registers have no reset. ``TBL_VALID``
       per lane is cleared by core reset and set by software. Jobs wait while
       it is clear.
     - ``sweep``: each reset at each cycle of a table write's handshake,
       table and registers compared with the model
   * - R4
     - The lane clock enable fell when the last job finished computing, while
       its result still waited for the collector. Two lanes finishing
       together hung the writeback.
     - high
     - ``clk_en`` stays high until the collector has taken the job's last
       beat, and while fetches or table writes are pending.
     - ``review``: two lanes finish their last jobs in one cycle, both blocks
       leave and the engine goes idle
   * - R5
     - Residual slots keyed by job number held stale data for non-coded
       blocks, could be read before being written, and deadlocked a front end
       that sends residual ahead of its command.
     - high
     - Residual fills in arrival order, coded jobs take the next residual
       index, and a present bit per slot gates the read.
     - ``review``: non-coded blocks after a slot wrap, residual behind the
       references, residual ahead of its command
   * - R6
     - Bursts of return beats to one lane stalled term reads and cut
       throughput to about 3.3 M blocks/s.
     - medium
     - Successive jobs go to the lanes in turn, so one lane's reads arrive
       while the others compute, and the lane reads each term's block one
       term ahead. Reads stay in job order, which keeps the memory stream
       independent of the lane choice.
     - ``workload``: memory model with latency and bursts,
       ``FIGURE mblocks_per_s`` against 3.75 at ``MULTIPLIERS`` = 4
   * - R7
     - The table's single port was shared by AHB writes and both passes with
       no rule.
     - low
     - A table write reaches a lane only between jobs, and a job uses the
       table as it was at dispatch.
     - ``table``: write to an offset in use while the lane runs
   * - R8
     - The writeback's 99 nets could not cross a 250 um TopMetal1 corridor,
       and the north channel was already 79% used.
     - high
     - 320 um corridors without TopMetal1 straps (70 wires each). The return
       uses the north channel, request and writeback the corridors.
     - Top global route with the lanes' routed views (run T4): 203 of the
       353 overflow is vertical in the north lanes' corridors, 5 in the
       north channel, 3 in the south corridors. Open
   * - R9
     - The area rows left out halos and the bank channel, so the lane reached
       55 to 61% and the spine 56 to 68%. The 70 um bands could not hold the
       port registers and hold delay cells.
     - high
     - Utilization counted as cells and macros over the core, sizes derived
       again with 20 um halos. Lane 1,525 x 795, spine with 120 um bands, die
       about 3,120 x 2,340.
     - Floorplan check on the placed lane (61.0%, run L2) and top (59.2%
       of its own region, run T2), density per region in T1
   * - R10
     - The north channel also held 131 port registers and repeaters.
     - medium
     - Port registers sit in the bands at the channels' spine ends, the
       channels carry wires and repeaters only.
     - Top placement, channel blockages, slow-corner paths from
       ``mrd_data``; after the top's tree the north channel holds 360 cells
       and no register (run T3). Run T4's overflow there is 5
   * - R11
     - Every path had 0.25 ns setup uncertainty, while ``hclk`` needs 0.30 ns.
     - low
     - Uncertainty stated per clock.
     - ``signoff run --early`` on the top
   * - R12
     - The cell ceiling was read as twice the planned size while the check
       allows 1.5 times the setting, and choosing ``MULTIPLIERS`` by cell count
       could add slices only to reach a size.
     - medium
     - None. The setting is twice the planned size on purpose.
       ``MULTIPLIERS`` is the requirements' sizing parameter, and the field
       worst case needs at least 4 for throughput.
     - Cell count at first synthesis and the ``MULTIPLIERS`` choice in
       ``runs/``
   * - R13
     - If the sign-off clock check counts the lane's root gate as a port
       register, the gate sits one lane insertion delay from the mean.
     - medium
     - None needed. The check does not count the gate as a port register.
     - ``signoff run`` of ``dmc_lane`` (runs L4 and L5): the clocks check's
       port-register items pass at every corner, with port skew 0.27 ns in
       L4
   * - R14
     - The plan did not say which macroblock types the command port carries
       or how field prediction becomes jobs.
     - medium
     - The interface specification lists every type and its vector beats.
       Field passes use the frame matrices and a mask pass.
     - Model tests against a direct spatial field prediction; ``mixed``
   * - S1
     - A field-predicted bidirectional macroblock has four vectors, more than
       one 64-bit beat holds. Each block needs up to 16 terms, so 2 or 3
       slices fall below 1.47 M blocks/s, and the full table leaves no room
       for field matrices.
     - high
     - A macroblock beat is followed by up to four vector beats. Field passes
       take their operands from the frame matrices at whole-row offsets and
       a mask pass removes the other field's rows. Throughput recomputed:
       ``MULTIPLIERS`` of 4 or more.
     - Model tests (field and 16 x 8 against spatial computation); ``mixed``;
       ``workload`` with field-bidirectional blocks
   * - S2
     - Job numbers and residual indexes wrap at 256 with no limit on jobs in
       flight. With one lane's return stalled, job 261 could take job 5's
       residual slot and collector slot.
     - high
     - The dispatcher issues job ``n`` only after job ``n - 256`` has been
       written back.
     - ``backpressure``: over 256 jobs attempted behind a long-stalled
       return, all output compared with the model
   * - S3
     - Picture parameters had no defined order against the command stream.
     - high
     - A picture beat applies the pending picture registers, and every
       macroblock uses the active copy.
     - ``review``: registers for the next picture written while the last
       commands of the previous one wait, picture beat between
   * - S4
     - A reset of one domain cleared the other domain's crossing registers
       asynchronously, between its clock edges.
     - high
     - Each reset enters the other domain through a synchronizer of both
       edges and acts as a synchronous clear there. The minimum reset length
       covers the synchronizer.
     - ``sweep``: each reset alone in each cycle of a crossing handshake
       (passes); the ``crossings`` check of ``signoff`` passes (run T8)

Review of the architecture changes, 2026-12-23
----------------------------------------------

Four changes to the architecture were reviewed before their runs, in the same
way as the plan. Rows V1 to V13 give their cases. Rows M1 to M3 give three
cases that the first review of the plan should have caught and did not, each
with the run that showed it. Figures without a run are worked from the kit's
libraries and its wire RC (2.07 ohm/um and 0.173 fF/um for signals,
2.49 ohm/um and 0.145 fF/um for clocks) and are marked as estimates.
Coordinates are those of the new outline, with the lane's pins in their new
order.

.. list-table:: Changes reviewed
   :header-rows: 1
   :widths: 20 80

   * - Change
     - Content
   * - Outline
     - Die 3,566.40 x 2,672.46 um (9.531 mm2), 119.04 um columns between the
       lanes in place of the 40.32 um channels, a spine of 850.50 um, and
       460 um TopMetal1 corridors in the lane in place of 320 um
   * - Collector gather registers
     - Each lane's ``out_`` beat is registered in its band under
       ``lane_out_ready``, the write registers select from the four band
       registers one cycle later, and the store is one cycle later
   * - Clock tree
     - Built by script. The lane branches leave the trunk first, and the
       top's registers, gates and SRAM clock pins hang on one subtree whose
       common trunk carries the padding. The SRAM clock pins get a target
       latency. The lane's ``core_clk`` and ``clk_en`` pins move to the inner
       end of its port edge
   * - Lane constraints
     - 1 ns maximum transition, 180 fF on every output, 0.25 ns clock input
       slew, 0.12 ns hold margin in the flow

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - Room in the new outline. The own region is 3,220,382 um2 and starts at
       52.0% with run T2's 770,117 um2 of cells. The top's cells grew by
       17.8% to the tree (T4), 20.5% to the route (T6) and 22.2% through the
       ECO round (T8, 940,830 um2), so about 22% must be allowed for. T8's
       area plus about 30,000 um2 for 424 gather flip-flops and their select
       and 6,900 um2 of hold cells at them ends at about 58.4% (estimate),
       against the bound of 66%. The columns add 213,286 um2 that only
       column logic can use, so the spine alone starts at 55.7% and ends near
       62.5%.
     - low
     - None for the outline. The floorplan check also reports the spine
       alone, since the columns stay sparse (the channels of run T1 held
       4.7% and 2.5%).
     - Floorplan and utilization checks on the next top placement and after
       its ECO round
   * - V2
     - A column that holds no logic is a plain channel, and at 119.04 um it
       is three times the requirements' 40 um. With the lane's pin order the
       ``out_`` groups stand 891 to 1,247 um from the columns (lane x 462 to
       818 um), so the gather does not pass through them. Only the return
       wires, the clock trunk and their repeaters would, and the floorplan
       check still forbids registers between the lanes. The channels of run
       T1 were already 40.32 um, 0.32 um over the limit.
     - high
     - The plan names the logic of each column and why it belongs there,
       for example the AHB slave beside its pins at the south mouth and the
       trunk's root with the top's padding, and the return's port stage at
       the north column's spine end. The check's keepout becomes a rule that
       this logic stands in the columns.
     - Floorplan check on the next top placement, with a targets file that
       puts no register in a column failing it
   * - V3
     - Corridor use. Each north corridor takes 67 straight TopMetal1 wires
       on every third 2.28 um track, 67 of its 100 crossings, which leaves
       33 for steps. At 96% (run T8) eight nets stepped sideways with
       wrong-way TopMetal1 over the lanes' supply pins (53 violations). The
       wider corridor drops about two of the lane's TopMetal1 straps, so its
       east strip is fed from one side over 460 um instead of 320. If that
       strip set the lane's drop of 0.33% (run L5), it would reach about
       0.7% (estimate), within the lane's 1.5%. The 125 south pins now fit
       the south mouth, whose 486 tracks take 289 by the pin script's rule,
       so the south corridors carry none.
     - low
     - None. The 231 north nets would also fit the north mouth, but they
       would then run the length of the column beside its logic, and the
       lane is rebuilt anyway for V12 and V13.
     - Lane sign-off (``ir``) after the rebuild. Next top detailed route, no
       TopMetal1 violation over the lanes
   * - V4
     - The SRAM placement script sets the third SRAM column one channel
       width east of the second. At 119.04 um it moves 157.44 um east, the
       spine's east end shrinks from 297.02 to 218.30 um, and the gap it
       opens lies under no channel. The longest gather wire grows from
       3,303 um (T8's outline) to 3,508 um.
     - low
     - The gap between the second and third columns stays 40.32 um, which
       keeps the east end at 297.02 um.
     - Floorplan check on the next top placement
   * - V5
     - Longest gather wire, from ``u_lane2``'s ``out_`` group (x = 477 um) to
       the last data pin of the east collector SRAM (x = 3,321 um,
       y = 1,576 um), 3,508 um and 607 fF. Unbuffered its delay is 2.2 ns
       with a slew far over 1 ns. With a ``sg13g2_buf_8`` every 400 to 500 um
       it takes 1.7 to 1.9 ns at slow. Without band registers the top's
       4.0 ns share of the ``out_`` budget covers it with about 1.3 ns to
       spare (run T8's flat lane-to-top setup was +0.790 ns). With them it
       has the whole cycle, about 7.1 ns after clock-to-output, setup and
       derates (estimates). The band registers do not shorten the wire. T8's failing net
       was the select, ``granted_lane[0]``, whose 7.2 ns path crossed two
       ``sg13g2_buf_1`` driving 218 and 296 fF at 1.4 and 1.9 ns of slew.
       Each band register stands within about 50 um of its pin, so the 424
       band inputs will each need a hold cell (estimate, from T4's misses of
       0.052 and 0.076 ns on lane outputs into top registers).
     - medium
     - The select is a registered one-hot copy beside each SRAM's 32 write
       registers, so that no select net crosses the spine. The band stage
       stays, since it takes the lanes' output paths out of the gather for
       about 0.9% of the own region.
     - Flat timing, collector paths at slow and lane-to-top hold at fast
   * - V6
     - Select one cycle later. Lanes 0 and 1 both hold a beat, lane 0 is
       offered in cycle c and lane 1 in c + 1, which the arbiter allows
       because it skips only a lane whose ready is high. ``granted_lane``
       names lane 1 from the end of c, so a write stage that reads it in
       c + 1 writes lane 1's previous beat again and drops lane 0's. That
       job's done bit is never set and the writeback stops there. The order
       itself holds. Today the macro writes at the end of c + 1 and the
       first read of the slot is at the end of c + 3. With the store and
       the done bit both one cycle later the read follows two edges after
       the write as before. Even a done bit set from the band stage would
       still read one edge after the write. The job limit, ``ENGINE`` idle and
       table landing count from ``writeback_retire``, and the lane's slots
       from ``lane_accept_last``, so none of them sees the extra stage.
     - high
     - The write stage selects with the band stage's registered accepts
       (``lane_out_ready`` and ``lane_out_valid``, one-hot), and
       ``write_valid`` is their OR. The done bits are set from the delayed
       ``write_valid`` and ``write_addr``, as the macro's write is.
     - ``review``: two lanes accepted in consecutive cycles, and two lanes
       finishing their last jobs in one cycle, output compared with the
       model
   * - V7
     - Balancing through the top's gates. On T8's worst flat path the launch
       register ``granted_lane[0]`` was clocked at 5.436 ns through gate
       ``_4608_`` (0.27 ns of subtree below it) and the capture register
       ``write_data[85]`` at 4.672 ns through ``_4607_`` (1.125 ns below
       it). Two registers of one unit stood 0.76 ns apart against setup
       while their gates stood 1.59 ns apart. The common path was 1.36 ns
       (CRPR 0.136 ns is 10% of it), so 5% acted on 3.8 and 3.6 ns and cost
       0.37 ns. Below one padded trunk only about 1 to 1.5 ns stays
       uncommon, about 0.15 ns (estimate).
     - medium
     - The script gives each of the top's 251 gates the registers' target
       less the delay of its own subtree, and reports the spread of
       registers, not of gates.
     - Clock tree report (register spread) and flat timing, top-to-top setup
       at slow
   * - V8
     - SRAM clock target. At clock slews of 0.06 to 0.11 ns the kit's tables
       give input hold of up to 1.02 ns on ``A_DIN``, 0.89 ns on ``A_ADDR``
       and 0.42 ns on ``A_MEN`` at slow, and 0.38, 0.36 and 0.20 ns at fast.
       The plan's 1.4 ns is the table's corner at 0.6 ns of clock slew. A
       write register changes 0.42 ns after its clock at slow and 0.18 ns at
       fast. With the target equal to the registers' latency every data and
       address pin needs 0.70 ns (slow) and 0.28 ns (fast) of delay, one
       ``sg13g2_dlygate4sd3_1`` on each of about 300 pins. In T8 the pins on
       the nearest leaf came 0.46 ns after their write registers at fast, and
       two delay cells still left -0.117 ns.
     - medium
     - The SRAM clock pins' target is 0.8 ns at slow before the registers
       that write and read them, which meets hold with 0.1 ns at both
       corners and no delay cells (estimate). The read path gains 0.8 ns,
       the inputs lose it from about 7 ns, and the read capture keeps about
       2 ns of hold (2.35 ns access at fast). Their clock slew stays under
       0.11 ns at slow.
     - Flat timing at both corners, hold at the SRAM inputs and setup of the
       read capture registers
   * - V9
     - Top to lane hold at fast. The lane takes its inputs with a minimum
       delay of 0 from the mean clock arrival at its registers, so the
       padding must match the lane's insertion at fast as well. T8's tree
       scaled 0.48 from slow to fast (4.29 to 5.50 ns, 2.05 to 2.67 ns), the
       lane's 0.50 (run L3) and ``sg13g2_dlygate4sd3_1`` 0.46. A 2.7 ns
       padding of clock buffers leaves the top's registers 0.05 ns early at
       fast, as in T8, where top-to-lane hold was +0.149 ns (flat). One of
       delay cells leaves them 0.12 ns early, which takes about 0.07 ns more
       from each of the 310 inputs of every lane (estimate). The padding's
       0.065 ns of early derate at fast is already in T8's figure.
     - low
     - The padding is built of the tree's clock buffers, not delay cells,
       and the script reports the offset between top and lane registers at
       both corners.
     - Flat timing, top-to-lane hold at fast
   * - V10
     - Lane rows. The trunk from the south pin reaches the south lanes'
       ``core_clk`` pins after 991 um and the north lanes' after 1,841 um. The
       850 um across the spine takes 0.32 ns with a ``sg13g2_buf_16`` every
       400 um and 0.84 ns at the flow's 100 um buffer distance (slow,
       estimate). One common padding matches one row only, and the other
       row's ports lose that much setup one way and hold the other.
     - medium
     - The trunk climbs to the spine's middle in the gap between the first
       two SRAM columns and branches there to both lane rows, 425 um each
       way. The script balances the four lane pins to each other before the
       top's subtree.
     - Clock tree report, arrival at the four lane pins
   * - V11
     - Lane clock pins at the inner end. The root gate of run L3 stands at
       (862, 435) um, 1,081 um from the present ``core_clk`` pin and 1,261 um
       from the inner end. The pin-to-gate wire (0.115 ns and 0.264 ns of
       slew at slow in T8) grows with the square of its length, to about
       0.16 ns and 0.36 ns (estimate), so the lane's views change. The
       ``clk_en`` path still holds. The gate sees its clock about 2.7 ns
       before the top's flip-flop, and 8.333 less 2.7, the view's 1.3 ns
       setup at the port, 0.45 ns clock-to-output, 0.25 ns uncertainty and
       0.2 ns of derates leaves about 3.4 ns.
     - low
     - The lane is rebuilt and signed off once with its new pins, corridor
       and constraints before the top's run, and the padding target is read
       from its views rather than from 2.0 to 2.7 ns. The ``clk_en``
       flip-flop stands at the new pin.
     - Lane sign-off. Flat timing, clock gating checks at the lane root gates
   * - V12
     - Idle power. T8's tree had at least 455 delay buffers (delay nets
       numbered up to 454), all above the gates. At 3.4 to 5.7 uW each at
       typical (``sg13g2_buf_2`` to ``sg13g2_buf_4``) they take 1.5 to
       2.6 mW, 0.8 to 1.3% of full load (estimate), against T8's margin of
       0.6% (14.4% of 15%). One padding chain of about 28 buffers takes 0.1
       to 0.16 mW. The top's 251 gates stand below the padding, so the chain
       toggles in idle.
     - low
     - None now. The padding stays one chain. If the idle figure ever needs
       a gate for the top, it must stand at the root of the top's subtree
       ahead of the padding, its enable flip-flop beside it with a lane root
       gate's budget. The registers that must run in idle (command and
       residual port registers, the core half of the register crossing, the
       reset synchronizer, the ``clk_en`` flip-flops) then take a padded
       branch of their own.
     - Idle power check on the next top run
   * - V13
     - Lane constraints. With the band registers an ``out_`` port drives
       about 50 um of wire and one flip-flop (about 12 fF), and the other
       outputs drive the port buffers of run T7, so 180 fF is five to fifteen
       times their load. The cost is about 118 stronger output drivers per
       lane. In run L3
       the 0.06 ns hold margin took 288 hold buffers, and the lane has 1.5%
       of its core left for more (about 22,300 um2 at 66.5% against 68%,
       about 1,370 delay cells, estimate). The margin covers the lane's own
       paths only, such as the -0.047 ns inside the lanes in T8's flat
       timing, since the lane's input hold is the top's (V9). The 0.25 ns
       clock slew covers T8's 0.099 ns at the leaf that drives the pin.
     - low
     - None. The lane's utilization after its rebuild is checked against
       68% before the top's run.
     - Lane floorplan check and sign-off after the rebuild
   * - M1
     - The outline never took the top's area back. The top's logic placed
       at 770,117 um2, 2.5 times the plan's 312,000 um2 (run T1), and the die
       was still sized from two lanes' width and a 40.32 um channel at 4:3.
       Its own region of 2,816,377 um2 started at 59.2% (run T2) against the
       52% target and ended at 65.5% after T8's ECO round, 0.5% under the
       66% bound. At 52% the region needed 3.22 mm2. Row R9 sized the die
       from the estimate, and no row reworked it after first synthesis
       (19,659 cells against 13,000, run S1).
     - high
     - The new outline (V1 and V2).
     - Runs T2 and T8, utilization. Floorplan check on the next top
       placement
   * - M2
     - The plan left the clock structure to the tree builder, with the lanes
       as macro sinks and the SRAM clock pins on the nearest leaf. It
       balanced with chains of about 20 delay buffers on separate branches
       (run T3), and in T8 the insertion was 4.29 to 5.50 ns at slow, a
       spread of 1.21 ns. 5% on-chip variation then acted on 3.6 to 3.8 ns
       of uncommon path on each side of T8's worst flat path, CRPR
       recovered 0.136 ns, and the SRAM inputs missed hold at fast (V7, V8).
       The plan had also put the lane's insertion near 1 ns, where run L3
       measured 2.66 ns.
     - high
     - The scripted tree (V7 to V12).
     - Run T8, flat timing and clock tree report
   * - M3
     - The collector selected among the four lanes' ``out_`` ports in one
       cycle, with one register's select fanned out to the AND-OR in front
       of 96 write registers spread over three SRAMs 2 mm wide. The ``out_``
       groups of the west and east lanes stand 1.8 to 2.5 mm apart. The
       known risk of the gather was read as routing only (R8). In T8 the
       select path missed setup by 0.605 ns in flat timing and 1.073 ns in
       sign-off.
     - high
     - The gather registers with a registered one-hot select (V5 and V6).
     - Run T8, flat timing and sign-off slack

Rows V2 and V4 to V11 change the proposals before their runs. Rows V1, V3,
V12 and V13 leave them as they are.


Review of the clock tree by region, 2026-12-24
----------------------------------------------

The change splits the top's ``core_clk`` tree below the hub into four
regions: the column north of the spine, the column south of it, and the spine
west and east of the column's centre line (x = 1,783.2 um). Each region has a
chain of ``sg13g2_buf_4`` pad buffers for its ungated registers and one for
its clock gates, both after a common chain of five stages from the hub, and
the memories keep a chain of their own. A gate whose registers stand in more
than one region is cloned, with the same enable and test enable. The tree
builder gets the region nets, the memory net, the ``hclk`` net and every
gated net, and puts a buffer every 300 um. After the tree, ``post_cts.tcl``
sets every chain in whole stages at the slow corner.

The change was reviewed in the same way as the plan, by concrete cases, before
its first routed run (T11). Rows V14 to V25 continue the table of the earlier
review. Figures come from a clock tree trial on run T10's placement (the database after its stage, with
placement parasitics from the flow's wire RC of each corner), read as
``post_cts.tcl`` reads it: the functional constraints read again once the
parasitics exist, and sign-off's mode settings for the functional and
shift modes. This reproduces the stage's own result of +0.165 ns setup at
the slow corner, and gives +0.048 ns of hold at the fast corner against the
stage's +0.049 ns. Figures at the typical corner, power figures and figures
scaled from another run are estimates, and are marked so. Figures of runs T9
and T10 come from their records and from run T10's final netlist.

.. list-table:: Change reviewed
   :header-rows: 1
   :widths: 20 80

   * - Change
     - Content
   * - Clock tree by region
     - Trunk, hub and lane branches as before. Below the hub a common chain
       of 5 stages, then a register chain and a gate chain per region
       (starting at 7 and 4 stages), and the memory chain (9 stages). Gates
       spanning regions are cloned. The tree builder places a buffer every
       300 um instead of 100 um. The chains are set after the tree so that
       each chain's registers meet the lanes' mean register arrival and the
       memories lead it by 0.8 ns. In the trial the chains settled at 8, 9,
       5 and 4 region stages for the registers (north, south, west, east)
       and 6, 6, 1 and 2 for the gates, and 28 gates were cloned.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V14
     - A gate goes on the gate chain of the region where the placer left it,
       not where its registers stand. ``u_residual_buffer/_4949_`` was placed
       at (2,465, 1,013) um in the east spine, while 96 of its 106 registers,
       the ``res_data`` port registers ``u_residual_buffer/write_data``, stand
       at x = 30 to 562 um in the west spine. The gate kept them and went on
       ``clk_gate_pad_east``. The tree builder then moved the gate to
       (308, 1,100) um, so an east leaf buffer at (1,728, 983) um drives
       1,890 um of wire to it, the longest clock net of the trial.
       ``u_collector/_4473_`` (61 east registers on the west chain, 1,594 um)
       and ``u_core_registers/_2428_`` (42 south registers on the west chain,
       1,589 um) are alike, and 33 of the 285 gates clock registers outside
       their chain's region. The 96 port registers arrive 0.24 to 0.30 ns
       after the mean at the slow corner, the largest port-register offset
       of the trial, every ``res_data`` input took a hold cell (0.23 ns at
       the fast corner), and 12 gate clock pins see 174 to 247 ps of slew at
       the typical corner (estimate).
     - high
     - A gate goes on the chain of the region that it keeps and is placed at
       the centre of those registers, as a clone is placed. The hook stops
       with an error when a gate stands more than 100 um outside its chain's
       region after the tree, and a test database with one gate moved across
       the column must stop it.
     - Pre-CTS log and the hook's check on the next top run. Clock nets over
       1,000 um (none expected), ``res_data`` registers against the mean at
       every corner, hold cells on ``res_data``
   * - V15
     - The west and east regions meet at the column's centre line, which runs
       through the reference router's queues and the dispatcher's job
       buffers at the hub. 25 of the 28 clones clock registers within 90 um
       of the line, 20 clock fewer than 8 registers, and 5 clock one
       (``clk_gate_clone_3``, ``_11``, ``_17``, ``_20``, ``_26``, which the
       tree builder skipped). A single register sits 0.15 to 0.18 ns after
       its gate, so these five are the earliest registers of the top, 2.95 to
       3.09 ns at the slow corner against a mean of 3.41 ns. Neighbouring
       registers of one unit are clocked from two chains, and such a path
       shares only the trunk and the common chain (1.665 ns late, 1.507 ns
       early, CRPR 0.159 ns), so 5% acts on 1.74 to 1.85 ns of clock path on
       each side, about 0.18 ns. Example: two registers of the reference
       router at the column, ``u_ref_router/u_outstanding/read_pointer[0]``
       (west gate chain) and ``u_ref_router/pending_count[8]`` (east gate
       chain), +0.442 ns at the slow corner. Hold between the west and east
       chains keeps +0.056 and +0.066 ns at the fast corner after repair,
       and 113 of the 727 pairs of start and end that kept a hold cell run
       from another chain, 80 of them from another region.
     - medium
     - A gate is cloned only for a further region that holds 8 or more of
       its registers. Fewer stay on the gate's own net, whose wire then
       crosses the line by a few tens of um. In the trial this keeps 8 of
       the 28 clones and removes the five earliest registers.
     - Clone count in the pre-CTS log, register spread per chain in the
       clock tree report, flat timing at both corners between the west and
       east chains
   * - V16
     - The chains balance means only, and below one gate chain the registers
       spread with their gate's fan-out. Under ``clk_gate_pad_west`` the
       5,175 gated registers run from 3.005 to 3.730 ns at the slow corner.
       A gate and its tree take 0.15 to 0.59 ns for 1 to 8 registers
       (78 gates), 0.46 to 0.63 ns for 9 to 32 (180 gates), 0.54 to 0.74 ns
       for 33 to 64 (11 gates) and 0.63 to 0.91 ns above 64 (13 gates). The
       latest are the three ``u_core_registers`` gates of 332 registers each
       (``_2430_`` to ``_2432_``). The stage inserted 678 hold buffers at 799
       endpoints. Of the 727 pairs of start and end that kept a hold cell,
       440 lie wholly under the west gate chain.
     - medium
     - The cloning code also splits every gated net of more than 32
       registers, each copy with the same enable and test enable, placed at
       its registers' centre. A gate and its tree then take about 0.46 to
       0.63 ns, and with the 0.18 ns spread of the gates' own clock the
       gated registers under one chain stay within about 0.35 ns of each
       other instead of 0.73 ns (estimate from the trial's figures for 9 to
       32 registers).
     - Clock tree report, register spread per chain at both corners. Hold
       buffers inserted at the clock tree stage
   * - V17
     - Enable paths into the gates. The latch-based gate checks its enable
       against its own clock pin, which leads its registers by a gate and a
       gated tree. The gates' clock pins arrive at 2.74 to 2.97 ns at the
       slow corner and the registers at 2.95 to 3.73 ns. The class holds the
       stage's worst setup: 105 endpoints missed by up to 1.084 ns before
       repair, which took 67 resized cells and 30 buffers. The worst left is
       +0.165 ns, from ``u_dispatcher/u_generator/item_beat[22]`` into the
       gate ``u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1977_``.
       The launch register is clocked at 3.510 ns (late) through a gate of
       56 registers on the west gate chain, the gate at 2.633 ns (early) on
       the east gate chain. Of the 0.877 ns between them, about 0.58 ns is the
       launching gate's own lead over its registers, and the rest is 5% on
       1.85 and 1.13 ns of clock path beyond the common chain, with 0.159 ns
       of CRPR. From a port, ``cmd_valid`` into
       ``u_dispatcher/u_command_queue/_4638_`` keeps +0.346 ns with its
       3.0 ns budget from the mean. At the typical corner the trial puts
       gates at 1.69 to 1.85 ns and registers at 1.87 to 2.33 ns, against
       1.65 to 1.96 ns and 1.94 to 3.26 ns in run T9, so the widest gap
       between a register and a gate falls from about 1.6 to 0.64 ns
       (estimate). Run T9 still missed on this class by 0.216 ns after
       routing, more than the 0.17 ns that the flow repairs with.
     - medium
     - None in the tree, whose gates must lead their registers. The clock
       tree stage adds 0.1 ns of setup uncertainty on the gates' clock pins
       for its repair only, so that the enables are repaired with 0.27 ns in
       hand. Keeping the dispatcher's generator and job buffers on one
       region's gate chain would add about 0.1 ns of CRPR (estimate).
     - Sign-off slack at the slow corner on the next routed top, gating
       checks of the dispatcher's gates
   * - V18
     - The chain-setting loop. Round 1 measured stages of 0.155 to 0.161 ns
       and cut the west gate chain to one stage, the one that the tree
       builder had moved to (1,251, 1,070) um. ``clk_pad_common_5`` then
       drove 560 um of wire and 8 chain heads (0.341 ns, 0.299 ns of slew at
       the slow corner), and every first stage became 0.245 to 0.257 ns, the
       unchanged ``clk_pad_west`` chain's as well. The corrections of round 1
       overshot (north +2 and +3, then -1 and -1), and the loop settled in
       its fourth and last round. It does not check that it settled, since
       a change in round 4 is never measured, nor the error left, and a
       chain at one stage that needs fewer is skipped silently but counted
       as changed. The west gate chain sits on that floor, its registers at
       3.416 ns against 3.334 ns. The comments in ``cts.mk`` and
       ``pre_cts.tcl`` name a trial of run T11, which has no record, and
       starting lengths (10 to 16 and 6 to 13 stages) that the trial did not
       reach (9 to 14 and 6 to 11 with the common chain).
     - medium
     - The loop stops with an error when its last round still changes a
       chain or any chain ends more than half a stage from its target. A
       chain that needs fewer than one stage takes one stage from the common
       chain, and every other chain one more. The loop measures the stage
       delay again after each round. The comments name the trial on run
       T10's placement and its lengths.
     - A test run of the hook with the lane insertion lowered by 0.5 ns
       must stop with the error. Chain errors in the next top run's log
   * - V19
     - Corners. The chains are set at the slow corner only. The lanes'
       registers arrive at 3.335, 2.132 and 1.449 ns at the slow, typical
       and fast corners (pin plus the views' insertion of 2.3667, 1.5352 and
       1.0611 ns), the top's mean at 3.412, 2.117 and 1.388 ns, so the top
       moves from 0.077 ns late to 0.061 ns early, and single chains to
       0.105 ns early at the fast corner. Top to lane hold at the fast corner
       keeps +0.283 ns (``u_ref_router/lane_ref_data[80]`` into
       ``u_lane0``), and lane to top +0.127 ns (``u_lane3/out_data[93]`` into
       the gather register ``u_collector/beat_data[3][93]``, -0.032 ns in run
       T10). Setup across the lane ports keeps +0.93 ns or more at the slow
       corner.
     - low
     - None needed. The offsets at the fast corner are small against these
       margins, and the hook prints them at every corner.
     - Flat timing on the next routed top, lane port paths at both corners
   * - V20
     - Memory clock and input hold. The memory chain leads the lanes'
       registers by 0.806 ns at the slow corner and 0.425 ns at the fast
       corner. Its tree has three ``sg13g2_buf_16``, and two leaf nets of
       1,230 and 1,309 um each carry six clock pins. The pins see 0.205 to
       0.257 ns of slew at the slow corner, where row V8 assumed under
       0.11 ns, and 139 to 179 ps at the typical corner, 8 of them over the
       150 ps of the sign-off clock check (estimate). Hold at the SRAM inputs
       is +0.113 ns at the slow corner (``A_DIN[14]`` of the collector's
       second SRAM, library hold 0.957 ns) and +0.051 ns at the fast corner
       (``A_DIN[20]`` of its third, clocked 0.26 ns before its write
       register). The SRAMs' input hold grows with clock slew, up to 1.4 ns
       at 0.6 ns, and the placement estimate understates the slew of long
       clock nets (V21). Run T10 missed this hold by 0.069 ns at the slow
       corner.
     - medium
     - The script builds the memory tree: one ``sg13g2_buf_16`` beside each
       SRAM for its two clock pins, fed from the memory chain through one
       buffer per SRAM group. The memory net leaves the tree builder's list.
     - Memory clock-pin slew at the slow and typical corners, SRAM input
       hold at both corners in flat timing and sign-off
   * - V21
     - Clock-pin slew and long clock nets. On the trial's estimate 10
       register and memory clock pins exceed 150 ps at the typical corner:
       the 8 memory pins of V20, and ``u_residual_buffer/lane_rsd_data[41]``
       and ``[42]`` at 162 and 216 ps, which hang straight on the 1,286 um
       branch net ``clknet_5_10_0_clk_pad_east_7_net`` (one
       ``sg13g2_buf_16``, 0.326 pF). 12 gate clock pins reach 174 to 247 ps
       (V14 and V15). Fifteen clock nets span 1.0 to 1.9 mm from one
       buffer, and the worst sink slew is 0.27 ns at the slow corner. In
       run T9 the placement estimate showed no such problem, while sign-off's
       extraction found 2.06 ns on a net of 2.5 mm and 0.64 pF. Scaled by
       length squared the 1,890 um net reaches about 1.2 ns (estimate), over
       the 1 ns limit. The four longest nets are those of V14, and the rest
       come from the 300 um distance, which the builder uses on its branches
       as well.
     - high
     - V14 and V20. Before the chain loop, the hook splits every clock net
       that spans over 600 um, or whose register pins see over 0.12 ns at
       the typical corner, by the rule of the ECO's clock edits (a second
       ``sg13g2_buf_16`` at the sinks' centre), so that the chains are set
       on the final tree.
     - Clocks check (slew at typical) and electrical check (slew at slow)
       of sign-off on the next routed top
   * - V22
     - Port registers within 500 ps of the mean. Of the 1,560 registers on
       port paths (gates left out) the trial places all between -0.159 and
       +0.297 ns of the mean at the slow corner, -0.100 and +0.210 ns at the
       typical corner and -0.067 and +0.158 ns at the fast corner. Only the
       96 ``res_data`` registers of V14 stand beyond 0.16 ns, where run T10
       had them 0.911 ns late.
     - low
     - None beyond V14. The offsets scale with the tree at each corner, and
       0.2 ns of margin is left at the slow corner.
     - Clocks check of sign-off at every corner on the next routed top
   * - V23
     - Clock power in idle. The 55 pad-chain stages take 0.50 mW at the
       typical corner with clock activity, the trunk and lane branches
       0.30 mW, and the 469 buffers above the gates 11.4 mW (estimates). Run
       T10's final netlist had 9 chain stages and 535 buffers above the
       gates (435 of them ``sg13g2_buf_16``), against 55 and 469 here. At
       24 uW a tree buffer and 9 uW a chain stage the idle power falls by
       about 1.2 mW, and the 28 clones add about 0.08 mW, so run T10's 19.98
       of 193.02 mW (10.3%) becomes about 9.8% against the bound of 15%
       (estimate).
     - low
     - None needed. The chains cost less than the tree buffers they replace.
     - Idle power check (make power) on the next routed top
   * - V24
     - Clones in function and scan. The 28 clones' enable nets fan out to at
       most 7 pins (``u_core_registers/_0002_``, six gates) and span at most
       997 um (``clk_gate_clone_13``), and clone enables keep +0.495 ns of
       setup or more at the slow corner. Each clone's test enable is
       ``scan_en``, so every clone is open in shift mode. The shift-mode
       timing of the trial holds +0.048 ns at the fast corner (the
       ``res_data`` path of V14) and +1.61 ns of setup at the slow corner.
       The chains were stitched after placement and hold no gate, so they
       are unchanged. Each clone adds a latch that the synthesized netlist
       lacks, and neither equivalence nor the gate-level bench was run on
       the trial.
     - low
     - None needed for timing or scan.
     - Sign-off ``equiv`` and ``gatesim`` and the scan shift simulation on
       the next routed top, with the clones in the netlist
   * - V25
     - The clone loop takes every ``sg13g2_slgcp_1``, those of ``hclk``
       included. In the trial the three ``hclk`` gates
       (``u_ahb_slave/_287_``, ``_288_`` and ``u_crossing/u_host/_10_``) had
       all their registers in the south region, so none was cloned. A cloned
       ``hclk`` gate would keep its clock pin on ``hclk`` and be built in the
       ``hclk`` tree, so its registers would still see the right clock, but
       the regions serve nothing there, since the ``hclk`` tree is built
       whole.
     - low
     - None needed for function. The loop can skip gates whose clock pin
       was not on ``core_clk``, so that its count covers the regions only.
     - Pre-CTS log of the next top run

Rows V14 and V21 must be fixed before the next top run, because the trial
already shows the clock-pin slew of sign-off failing and the longest clock
nets are of the kind that failed the electrical check in runs T9 and T10.
Rows V18 and V20 should go with them, since the loop's error check is small
and the memories' hold rests on their clock slew. Rows V15 to V17 improve the
gated trees and the repair of the gate enables, and can follow. Rows V19 and
V22 to V25 leave the change as it is.

Rows V14, V18, V21 and V25 were taken before run T12. Run T11 was routed
without them and showed what V14 and V21 predicted (35 clock pins over
150 ps at typical), and also root buffers of the tree builder driving 16
sinks, so clock nets over the fanout limit are now split as well.
A gate now joins the chain of the region whose registers it keeps and stands
at their centre. ``repair_clock_nets`` buffers every clock net longer than
600 um before the chains are set, in place of the ECO's split rule. The
chain loop runs up to six rounds, stops with an error if the last still
changes a chain, and prints a chain that stays at one stage. The common
chain has four stages instead of five, so that the west spine's gate chain,
at one stage in the trial, comes nearer its target. Only ``core_clk`` gates
are cloned. A second trial with these changes settled in two rounds, with
each chain's registers 3.27 to 3.48 ns against the lanes' 3.33 ns at the
slow corner (placement parasitics, estimate). Rows V15, V16, V17 and V20
were not taken in this run. Their cases stay open and are judged on the
routed top by sign-off's slack and clocks checks.
