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
       (passes); the ``crossings`` check of ``signoff`` is not run yet
