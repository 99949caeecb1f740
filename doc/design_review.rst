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
