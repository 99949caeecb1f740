Iringa-DMC plan
===============

Iringa-DMC is the motion compensation engine of a set-top MPEG-2 decoder that
shows 1080-line pictures on SD outputs. It keeps reference pictures as reduced
blocks, the 4 x 4 low-frequency DCT coefficients of each 8 x 8 block, and
forms every prediction in that reduced DCT domain. The engine is built in
IHP SG13G2 for a 120 MHz core clock at the slow corner (1.08 V, 125 C). It
has two levels: the top ``iringa_dmc`` with its own control logic and six
SRAMs, and four copies of the hardened lane partition ``dmc_lane``, each with
three SRAMs. The ports, formats, registers and arithmetic are given in the
interface specification. This document gives the structure, the floorplan,
the clocks and the budgets, with the figures that size them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - Top
     - ``iringa_dmc``
     - 1
     - 13,000 of its own
     - 6 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - Lane partition
     - ``dmc_lane``
     - ``u_lane0`` to ``u_lane3``
     - 15,000 each
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
       1 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``

The flat design holds about 4 x 15,000 + 13,000 = 73,000 cells and 18 SRAMs.
The lane parameter ``MULTIPLIERS`` sets the number of multiplier slices per
lane. The field-predicted worst case needs at least 4 (see Throughput), and
the value is fixed at first synthesis to the one of 4 to 6 whose lane cell
count comes nearest 15,000.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Memories
     - Job
   * - AHB slave
     - top
     - ``hclk``
     -
     - registers, table loading, status
   * - Register crossing
     - top
     - both
     -
     - request and acknowledge handshake between ``hclk`` and ``core_clk``
   * - Dispatcher
     - top
     - ``core_clk``
     -
     - macroblock beats to block jobs and terms, lane choice, bank slots,
       fetches, each lane's clock enable
   * - Reference router
     - top
     - ``core_clk``
     -
     - read requests, and return beats to the lane banks
   * - Residual buffer
     - top
     - ``core_clk``
     - 3 x 2P 512x32
     - residual beats in arrival order, read by residual index
   * - Collector
     - top
     - ``core_clk``
     - 3 x 2P 512x32
     - finished blocks, released in job order on the writeback port
   * - Lane control
     - lane
     - gated ``core_clk``
     -
     - job queue, term sequencer, operand prefetch
   * - Lane banks
     - lane
     - gated ``core_clk``
     - 2 x 1P 512x64
     - 256 reference blocks, two rows of each in each bank
   * - Shift table
     - lane
     - gated ``core_clk``
     - 1P 64x64
     - the 16 matrices ``U(0)`` to ``U(15)``
   * - Multiplier array
     - lane
     - gated ``core_clk``
     -
     - row, column and mask passes
   * - Accumulator
     - lane
     - gated ``core_clk``
     -
     - ``F0`` and ``F1``, average, residual add and saturation

A command macroblock becomes six block jobs. The dispatcher expands each job
into terms, one per reference block, gives each term a bank slot in the chosen
lane and queues one read request per term. Successive jobs go to the lanes in
turn, so the reads of one job arrive together while the other lanes work on
the terms of earlier jobs. Reads leave in job order, which keeps the memory
stream independent of the lane choice. The router steers the two return beats
of each request to the lane's banks. The lane starts a job when all of its
blocks have landed. It reads the next term's block and table rows during the
current term. A bank write that meets that read can delay a term (run Q1). The
finished block goes to the collector slot of its job number, and the collector
sends blocks out in job order.

The collector takes each finished beat into a gather register set beside the
lane's port group. The set holds the beat's data, job number and last flag,
and is loaded whenever the collector offers ``out_ready`` to that lane, so
its clock gate is enabled from a top register. A valid bit beside it records
that the lane handed over a beat in that cycle. In the next cycle the SRAM
write registers beside the collector's macros take the one valid set through
an AND-OR select. Each lane's valid bit is held in four copies, so that no
register drives more than 33 select loads across the spine. A block is
therefore written one cycle after the lane hands it over, while the handshake
with the lanes and the job order on the writeback port are unchanged. The
lanes' other port groups (``job_``, ``rsd_``, ``tbl_``, ``clk_en`` and
``ref_``) already meet a top register with no logic between it and the pin,
except the ready and valid inputs of the handshakes (``job_ready``,
``out_valid``), which each feed only their own lane's logic.

Field prediction
----------------

A field-predicted macroblock of a frame picture predicts each output field
from its own vector. In the reduced domain a field pass reads rows of one
parity, interpolating between rows two apart. The interface specification
writes each field pass as two whole-row shifts weighted by the vector's
quarter-line fraction, so that the operands come from the frame shift
matrices ``U(0)``, ``U(4)``, ``U(8)`` and ``U(12)`` already in the table, and
adds it into an accumulator of its own field (``F0`` or ``F1``). The rows of the
other parity in each accumulator are wrong, so a mask pass keeps the even
rows of ``F0`` and the odd rows of ``F1`` by one more matrix pass,
``P = F1 + MP (F0 - F1)``. The mask is exact because ``MP = C diag(1, 0, 1, 0) C^T``
selects whole spatial rows. The 16 x 8 prediction of field pictures uses the
same structure with the half mask ``MH``. So the 64-word table serves every
prediction type, and a field pass needs no table words of its own. The model
tests hold the field and 16 x 8 results against a direct spatial
computation.

Throughput
----------

A slice forms two products and their sum each cycle. A pass has 32 steps, so
it takes ``ceil(32 / M)`` cycles at ``M`` slices, and a term takes two passes.

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIERS``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Cycles per dense term
     - 32
     - 22
     - 16
     - 14
     - 12
   * - Worst frame block, 8 terms (cycles)
     - 256
     - 176
     - 128
     - 112 to 113.9
     - 96 to 101.8
   * - Worst field block, 16 terms and a mask pass (cycles)
     - 528
     - 363
     - 264 to 279
     - 240 to 266
     - 240 to 266
   * - Four lanes, frame worst case (M blocks/s)
     - 1.88
     - 2.73
     - 3.75
     - 4.21
     - 4.72
   * - Four lanes, field worst case (M blocks/s)
     - 0.91
     - 1.32
     - 1.72
     - 1.80
     - 1.80

With 2 and 3 slices the block figures are those of dense passes. With 4 to 6
slices they are measured on the lane (run Q1). The lower figure has every
block landed before the job, and the upper one is the slowest with the next
job's blocks written into the banks, one beat a cycle, while the lane
computes. The rates are taken from the upper figure. A field term with two
parts takes 15 cycles at 5 and 6 slices, because its vertical operand needs
two table reads a row. With one part the field block takes 231 and 198 cycles
with no bank writes.

The need is 1920 x 1088 / 256 x 6 x 30 = 1.469 M blocks/s. Only 4 or more
slices meet it in the field worst case, which 1080-line interlaced B pictures
reach. Slices step through a pass in 32 whole steps, so with 5 or 6 slices the
last cycle of a pass is partly idle, and the cycle counts above include that.

Memory bandwidth follows from the same figures. A worst frame block reads 8
blocks, 16 return beats, in 128 cycles per lane, so four lanes need 0.5 beats
per cycle of the one-beat-per-cycle return port. The field worst case reads 16
blocks, 32 beats, in 264 cycles per lane, so 0.48 beats per cycle.

Fixed latencies
---------------

The reference path is five cycles from the memory return port to the bank
write. A beat presented on ``mrd_data`` in cycle t passes these registers:

.. list-table::
   :header-rows: 1

   * - Edge at the end of
     - Register
     - Place
   * - t
     - port register, with the tag of the request at the head of the
       outstanding queue
     - top, north band at the channel's spine end
   * - t + 1
     - route register, drives the lane's ``ref_`` port
     - top, band beside the lane's port group
   * - t + 2
     - lane input register
     - lane, at its port edge
   * - t + 3
     - bank write register, drives the SRAM pins
     - lane, beside the bank pins
   * - t + 4
     - SRAM write
     - lane bank

The tag lookup happens in the port stage, so no stage can be removed and none
may be added. Bank writes take priority over the lane's reads, and requests
are issued only while the outstanding queue has room, so ``mrd_ready`` is low
only in reset and the path never stalls.

Averaging, residual addition and saturation take one cycle, from the
registered accumulator ``P`` and the registered residual to the registered
12-bit result. The project's own script measures both latencies on the final
netlist.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Setup uncertainty
     - Hold uncertainty
     - Period, scan shift
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - 0.25 ns
     - 0.05 ns
     - 40 ns
   * - ``hclk``
     - 10 ns (100 MHz)
     - 0.30 ns
     - 0.05 ns
     - 40 ns

Every path is timed with 5% on-chip variation, early and late, at the slow
corner with maximum RC and the fast corner with minimum RC. The clocks are
asynchronous. Register writes, table words and status cross through a
request and acknowledge handshake whose data is held while the request is
synchronized. Each crossing path is bounded at 8.333 ns.

``core_rst_n`` is asserted asynchronously and released through a reset
synchronizer. ``hresetn`` is asserted asynchronously and released on an
``hclk`` edge. It drives the asynchronous resets of the fabric registers
directly, so the AHB slave takes a transfer in the first cycle after it
rises. It is timed as an ``hclk`` input with recovery and removal checks.
Each reset reaches the other domain only through a two-stage synchronizer
that passes its assertion and its release, and acts there as a
synchronous clear of that domain's half of the crossing. This is why a reset
must last at least two ``hclk`` periods plus the synchronizer's resolution
time, which the 40 ns minimum covers with margin.

The SRAM read paths
~~~~~~~~~~~~~~~~~~~

At the slow corner the 512-word macros have a read clock-to-output of 6.42 to
6.86 ns and the table 5.15 to 5.46 ns. With 0.25 ns uncertainty and 5%
derate on 8.333 ns (0.42 ns), 0.8 to 1.2 ns remains for the 512-word macros.
So every read output goes straight into a flip-flop beside the macro's pins,
with no logic in front of it, and every SRAM input comes from a register.
The inputs' hold requirements of 0.3 to 1.4 ns at the slow corner are met by
delay cells in front of the pins, for which the bands beside the macros leave
room.

Lane clock gating
~~~~~~~~~~~~~~~~~

The first cell after each lane's ``core_clk`` port is a root clock gate whose
enable is the lane's ``clk_en`` port. The dispatcher drives ``clk_en`` from a
flip-flop at that lane's port group with no logic after it. The enable is
high from two cycles before a lane's first transfer until four cycles after
its last job has left the collector, its last fetch has landed and any table
write has been taken, so a lane that is still waiting for the collector keeps
its clock. With no job queued and the AHB quiet, all four lane trees stop.

The top's tree reaches each lane port early by the lane's own insertion
delay, so that lane and top registers are clocked together (see Top clock
tree). The root gate
therefore sees its clock about one lane insertion delay ``L`` before the
dispatcher's flip-flop, and the enable path has ``8.333 - L - 0.25`` ns less
the gate's setup time and the derates. The lane's tree after clock tree
synthesis (run L3) has ``L`` = 2.66 ns at the slow corner (2.52 to 2.97 ns over
its registers), which leaves about 5.4 ns for the flip-flop's clock-to-output
and the wire to the gate. The gate sits near the lane's centre, so that wire
runs about 1,000 um inside the lane, and the lane's view gives ``clk_en`` a
setup of 1.1 to 1.3 ns at its port.

The top's own registers are gated by ``sg13g2_slgcp_1`` cells that synthesis
infers from the RTL enables. Their test enable is ``scan_en``, so every gate is
open in scan shift.

Top clock tree
~~~~~~~~~~~~~~

The top's ``core_clk`` tree is built by script around the tree builder. A
trunk of ``sg13g2_buf_16`` repeaters, at most 350 um apart, runs from the
``core_clk`` pin at the south column's mouth up the column to a hub in the
middle of the spine. From the hub one buffer drives the two north lanes'
clock pins and one the two south lanes' pins, each about 60 um away, so
that all four lanes are clocked at the same time. The lanes' ``core_clk``
and ``clk_en`` pins stand at the inner end of each lane's port edge, next
to the column, because that is where the trunk passes.

The lanes' registers are clocked one lane insertion delay after their
pins, as each lane view records it beside its timing model (2.37 ns at
the slow corner in the views of the trial on run T10's placement). The
top's registers need the same delay more than the lanes' pins. This
padding is made of ``sg13g2_buf_4`` pad buffers, which scale across
corners as the lane's own tree buffers do, and it is split by region so
that no tree crosses a lane. The regions are the column north of the
spine, the column south of it, and the spine west and east of the
column's centre line. Below the hub a common chain of four stages
feeds, for each region, one chain for its ungated registers and one for
its clock gates. A gated register is clocked a gate and a gated tree
after its gate, which is why the gates have a chain of their own.

A register belongs to the region where it is placed, and a gate to the
region of the registers it keeps, at whose centre it is placed. A gate
whose registers stand in more than one region keeps the region with the
most of them and is cloned once for each further region. A clone has the
same enable and test enable, stands at the centre of its registers, and
gives them the same gated clock as before. The tree builder builds only the
trees below the region chains, the memories' branch, the ``hclk`` tree and
every gated net, with a buffer every 300 um. The trunk, the lane branches
and the chains stay as the script placed them. Before the chains are set,
every clock net longer than 600 um is buffered.

After the tree the chains are set in whole stages at the slow corner. In
each round the mean arrival of the registers below each chain, through its
gates, is compared with the lanes' mean register arrival, which is the lane
pins' arrival plus the lane's insertion delay, and the chain is lengthened
or shortened at its root end. A stage takes 0.13 to 0.26 ns at the slow
corner, and a chain keeps at least one stage. The setting stops with an
error if its sixth round still changes a chain. In the trial every chain's
registers ended 0.03 to 0.09 ns after the lanes' registers. The constraints
are then read again, because the port budgets count from the mean arrival,
which the chains have moved.

The padding is common only within a region. A path between two regions
shares the trunk and the common chain, about 1.6 ns at the slow corner in
the trial, and 5% on-chip variation acts on about 1.8 ns of clock path on
each side, about 0.18 ns. Within a region the common path reaches the end
of the region's chain. Because the chains are set at the slow corner, the
top's registers move against the lanes' across corners, from 0.08 ns after
them at the slow corner to 0.06 ns before them at the fast corner in the
trial.

The tree builder builds each gated net apart and does not balance it
against the others. A gate and its tree take 0.15 to 0.9 ns at the slow
corner, growing with the number of registers behind the gate, so the
registers under one gate chain spread by up to 0.75 ns and hold repair
covers the difference. The gates themselves see their clock that much
before their registers, and the enable paths into them are the top's
closest setup paths.

The twelve memory clock pins hang on a chain of their own from the hub
and a small tree. It is set so that the memories are clocked 0.8 ns
ahead of the lanes' registers at the slow corner. With the paths' own
delay this covers the memories' input hold (up to 1.02 ns at the slow
corner with a leaf's clock slew) without delay cells, and gives the read
paths 0.8 ns more. The lead falls to about 0.4 ns at the fast corner,
where the memories' hold is also shorter.

Scan
~~~~

Scan is full. Chains are split by clock domain and by level. Each lane has two
chains through its ``scan_in[1:0]`` and ``scan_out[1:0]`` ports, the top's core
domain has three and its ``hclk`` domain one, which gives the twelve top-level
chains. No chain ends on a synchronizer's first stage.

Floorplan
---------

Utilization is standard-cell and macro area over the core area, as OpenROAD
and the sign-off figure count it. For the top's own logic the core area is
the die's core less the four lane outlines. The starting targets are 54% in
the lane and 52% for the top's own logic.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Macros
     - 350,694 um2
     - 2 x 784.48 x 191.34 + 784.48 x 64.36
   * - Standard cells
     - about 300,000 um2, an estimate
     - 15,000 cells at 20 um2
   * - Core
     - about 1,205,000 um2 (1,525 x 795 um)
     - (300,000 + 350,694) / 0.54
   * - Macro column
     - 805 x 548 um
     - two banks, a 60 um logic channel between them, the table, 20 um
       halos

The lane is drawn as ``u_lane0`` (north-west, orientation R0). The two banks
stand in the north-west corner, the upper one with its pins facing down and
the lower one mirrored, with its pins facing up, so that the bank write
registers and read capture registers of both sit in the 60 um channel between
them. The table stands below them with its pins facing down toward the
multiplier array. The lane's logic fills the area between the macros and the
south edge, where every port lies, grouped by prefix (``ref_``, ``job_``,
``rsd_``, ``out_``, ``tbl_``, then ``clk_en``, clock, reset and scan) on Metal2
and Metal4.

Signals route on Metal1 to Metal5. The grid is on Metal5, crossing the SRAMs'
Metal4 supply pins, and on TopMetal1, where the supply pins of the lane are.
A 320 um corridor along the lane's inner (east) edge has no TopMetal1
straps, so the top can route its own TopMetal1 wires across the lane there. A
TopMetal1 wire needs 1.64 um width and 1.64 um space and takes every other
2.28 um track, so the corridor holds 320 / 4.56 = 70 crossings. West of the
corridor the lane's only TopMetal1 shapes are its supply straps, 2.2 um wide
and 75.6 um apart, and its abstract leaves the gaps between them open, so the
top can cross there too.

The lane's Metal5 straps lie mid-row, 14 rows (52.92 um) apart. Where a strap
covered a Metal1 rail of the other net, the stacked vias from that rail to
TopMetal1 were dropped along the whole rail (run L4).

Top
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Macros
     - 903,901 um2
     - 6 x 685.49 x 219.77
   * - Standard cells
     - about 312,000 um2, an estimate
     - 13,000 cells at 24 um2
   * - Own region
     - about 2,338,000 um2
     - (312,000 + 903,901) / 0.52
   * - Spine
     - 3,090 x 730 um
     - two SRAM rows back to back (2 x 219.77 + 40), two 120 um bands, halos
   * - Die
     - about 3,120 x 2,340 um
     - two lanes and a 40 um channel across, two lane rows and the spine
       down, 15 um margins, 4:3
   * - Die as built
     - 3,566.40 x 2,672.46 um
     - own region of 3.22 mm2 at 52% with the logic as first placed (run
       T2), see RTL freeze and outline

As built at first placement (runs L2 and T2) the figures grew with the
synthesized area. The lane has 558,000 um2 of cells, so its core is
1,689 x 881 um (die 1,708.32 x 895.86 um) and placement ends at 61.0%. The
top's own logic placed at 770,000 um2, 2.5 times the estimate above, and the
die is 3,487.68 x 2,615.76 um (4:3), with 40.32 um channels and a spine of
3,456.96 x 793.80 um. The top's own region then stands at 59.2%. The
outline is fixed at RTL freeze (see RTL freeze and outline). The first routed
lane overflowed at the east mouth of the channel between its banks, so the
channel is 90.72 um (24 rows) as built, not 60 um (run L4).

The lanes stand at the four corners: ``u_lane0`` north-west (R0), ``u_lane1``
north-east (MY), ``u_lane2`` south-west (MX) and ``u_lane3`` south-east (R180).
Their macros are at the die's outer corners and their ports face the spine.
Between ``u_lane0`` and ``u_lane1`` and between ``u_lane2`` and ``u_lane3``
stand two columns of 119.04 um (248 sites), which hold logic and are not
plain channels. The north column holds the memory return's port registers
and its repeaters from the north pins to the router, and the south column
the clock trunk, the AHB and reset inputs and their repeaters. Each holds
248 tracks on each of Metal2 and Metal4. The earlier 40.32 um channels took
none of the top's logic and left the own region at 59.2% (run T2).

The spine's six SRAMs stand in two rows of three, back to back across the
middle, with 20 um halos. The collector row faces north and the residual
buffer row faces south. Each band between an SRAM row and its two lanes is
about 120 um tall and holds the SRAM interface registers with their hold
delay cells and the top-side registers of the lanes' ports. The port
registers of the north and south pins sit in the bands at the channels' spine
ends. The dispatcher and the command and residual inputs take the west end of
the spine, the AHB slave and register crossing the south band near the south
channel, and the router and writeback output the north band near the north
channel.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - North
     - memory read return (98 nets) at the mouth of the north channel; read
       request and writeback (133 nets) over the corridors of ``u_lane0`` and
       ``u_lane1``
     - Metal2 and Metal4 in the channel, TopMetal1 over the lanes
   * - West
     - command and residual, on the spine's west end
     - Metal3 and Metal5
   * - South
     - AHB-Lite, clocks, resets and scan, at the mouth of the south channel and
       over the corridors of ``u_lane2`` and ``u_lane3``
     - Metal2 and Metal4 in the channel, TopMetal1 over the lanes

The return's first stage has 8.333 - 4.5 - 0.25 = 3.58 ns, less derates, to
cross from the north pins to the port register at the column's spine end.

Corridor demand
~~~~~~~~~~~~~~~

Top wires cross a lane only on TopMetal1, which takes every other 2.28 um
track (4.56 um a wire). The corridor along each lane's inner edge is 460 um
wide, less 5 um of clearance from the last strap, so it holds 99 crossings.
Use of each corridor is held to about 70%.

.. list-table::
   :header-rows: 1

   * - Corridor
     - Pins and crossings
     - Crossings available
     - Used
   * - ``u_lane0``
     - 67 (read request and writeback, first half)
     - 99
     - 68%
   * - ``u_lane1``
     - 66 (read request and writeback, second half)
     - 99
     - 67%
   * - ``u_lane2``, ``u_lane3``
     - the south pins that the south column's mouth does not take (the mouth
       is filled to 60% of its Metal2 and Metal4 tracks first)
     - 99 each
     - under 40%

At the former 320 um width the two north corridors held 70 crossings each
and were 96% full before any other top wire. The global router counts
TopMetal1 at 45% of its tracks, which is every other track with a tenth in
hand, and is closed over each lane supply strap with a wire's width and
space on both sides, so that it sends no more wires across a lane than the
detailed router can lay.

The top routes signals through TopMetal1 and carries its grid on TopMetal1
and TopMetal2. It joins each lane's TopMetal1 supply pins from TopMetal2.

OpenROAD's global router counts a macro's obstruction on one layer against
the layer above it as well. With the lane's abstract as written, TopMetal1
over the lanes kept a third of its tracks and the corridors almost none, and
the global route of run T4 overflowed by 353 gcells for that reason. The top
therefore reads the lane from a routing copy of its LEF without the Metal5
obstructions, and places exactly those shapes under each lane as routing
obstructions of its own, which the router counts on their layer only. What
the detailed router avoids is unchanged. ``make routing-probe`` shows the
effect on 40 nets across a lane: 103,026 TopMetal1 resources against 33,141,
and 49,788 um of wire against 106,984.

The same treatment of the SRAMs' Metal4 obstructions gave Metal5 over them a
fifth more resources, but the router then also counted Metal4 tracks between
the SRAMs' supply pins, which are too narrow to use. Detailed routing over
the residual buffer's first SRAM stalled near 500 shorts (run T5), so the
SRAMs keep their own LEF.

The global router also takes vias as free. A top wire could therefore drop
from Metal5 to a free Metal3 track inside a lane through a stretch where the
lane's Metal4 is solid, and run T6 kept 28 such shorts. The lanes' Metal2
and Metal3 are closed to the global router beyond a 10 um strip along their
port edge, where their pins stand on Metal2 and Metal4. Over the lanes, top
wires then run on Metal4, Metal5 and TopMetal1.

The routing copy serves placement and routing only. Once routing is done,
the shapes go back into the lane master and leave the block (see below).

The last repairs are made on the routed database by ECO rounds
(``make top-eco``, and ``make lane-eco`` for the lane). Each round reads
sign-off's parasitics of the database that it starts from at all three
corners, repairs slew and capacitance (with ``test_mode`` free of its case
analysis), setup and hold, legalizes only new and resized cells, routes each
changed net and the nets of the route stage's last violations globally and
in detail, gives back any diode that its repairs took from a lane's or an
SRAM's pin, and repairs antennas, the first time against ratios 10% below
the kit's (see "Antenna diodes at the blocks and memories"). Nets that a round changes are timed without
wires until it has routed them, so a round's own slack is not a result. For
that reason the buffers that the slew repair adds are sized afterwards on
placement estimates of every net, to at most 0.3 ns of output slew: sized
without wires they came as ``sg13g2_buf_1`` driving up to 253 fF once
routed, and every such round lost setup (runs L9, R1; record L10 to T14).
The round's clock edits strengthen slow clock nets, including those that the
route stage's repair buffered, and give register clock pins on long
upper-level clock wires a buffer of their own. A net whose driver has no
larger size of its function and still has a load over a slew or capacitance
limit after sizing gets an ``sg13g2_buf_8`` beside its driver, which then
drives every load: the weak driver sees a short wire and the buffer, which
has larger sizes, the long one. At the top, a net that
sign-off's wires still leave over a slew or capacitance limit once sizing is
done (a driver with no larger size, or a load at the far end of a long wire)
gets an ``sg13g2_buf_8`` halfway between its driver and its far loads: the
slew repair, on placement estimates, did not see such nets, and run T14
ended with 6 of them. On each path that still misses setup, a logic cell of
the kit's largest size whose output slew is over 0.6 ns gets such a buffer a
fifth of the way to its loads, since sizing cannot mend it (run R2 ended at
-0.138 ns behind an ``sg13g2_nor3_2`` at 0.962 ns; run T15, +0.198 ns). The
top runs up to three rounds. The
sign-off command then extracts the round's result with the kit's rules and
times it, and the round is kept only if no slack class is worse by more than
5 ps and one of them gained. The next round's slew repair sees the previous
round's diodes. The kept database gets the lane master's Metal5 obstructions
back before its final stage, so that the final layout carries the master of
the lane's hand-off LEF.

Antenna diodes at the blocks and memories
-----------------------------------------

The kit's antenna rule is judged on the GDS, where a net's metal and gates
include those inside the lanes and the SRAMs. ``check_antennas`` and the
router's repair see neither: the lane's abstract carries no antenna values,
and an SRAM's LEF gives each input's gate area but leaves out the SRAM's own
wire from the pin to its gates, which takes up to 41% of the limit. A diode
or a driver protects a gate only from the metal layer that joins it: a diode
that the router joins to a pin's Metal2 only through Metal3 does not count
on Metal2. The hook before global routing (``block_antennas.tcl``) therefore
gives every SRAM input, at both levels, and every input port of the lane an
``sg13g2_antennanp`` of its own on the pin's own track, in the first row
outward of the SRAM (inward of the lane's edge) with room for it, fixed
before legalization moves the other cells out of its way, so that the router
joins diode and pin by a straight wire on the pin's layer. The top's wire at
a lane input thus meets the lane's diode inside the lane on the pin's layer
or below. At the top a diode also stands beside every lane input and beside
every gate that a lane output drives, where the router joins it through the
lowest metal. Each ECO round runs the same script after its repairs and adds
a diode, on the pin's track where a spot is free, where a new buffer stands
between a pin and its diode. ``check_antennas`` also leaves out a cell's own
Metal1, which can take a net from just under the limit to just over it on
the GDS, so each round's first antenna repair judges every layer against
ratios 10% below the kit's; ``repair_antennas -ratio_margin`` tightens only
partial ratios, and the kit's metal rules are cumulative, so the round sets
the lower ratios in the database for that repair and puts the kit's back
before it routes. ``make antenna`` then judges the final GDS of each
level with a strict copy of the kit's antenna deck, made at run time, that
counts each layer's metal unless a diode already joins the gate through that
layer or a lower one, against the limit without a diode (200 for metal, 20
for vias); see the record of run R11.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels, 1.5% in
each, because a lane's drop adds to the top's drop at its supply pins. Idle
power is the standard-cell power of an idle run as a share of the sustained
run, at most 15%. It rests on the lane root gates: with all four lane trees
stopped, only the top's gated registers, the ungated tree trunk and leakage
remain.

The bound is judged at the typical corner (1.20 V, 25 C), the corner at
which the sign-off command reports the workload's power, and the slow corner
is reported beside it. ``make power`` measures it on the final routed
netlists of both levels with their extracted parasitics, from gate-level
activity of the bench's idle and workload runs. In the release run R1 idle
power is 10.8% of full load at typical (20.85 of 193.73 mW) and 10.6% at
slow (17.07 of 161.07 mW), estimates since the activity comes from a run
without cell delays. The same report gives each clock gate's share of closed
cycles and the flip-flops clocked without a data change, by group
(``runs/r1_power.txt``; the gate-by-gate table of run G1 is in the gating
table, "Clock gating figures").

RTL freeze and outline
----------------------

The RTL is frozen at commit 08737cf. After it, an RTL change needs a reason
from a report, a review or a failing test, and coverage is part of the
landing test.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - a4dbddf
     - ``lane_clk_en`` resets to 1 in the job scheduler, so the lane clocks
       run through reset
     - the top's gate simulation from random start states (seeds 1 and 3)
       failed the operand-build assertion in lanes 0 and 1, because the
       lanes left reset with random state (run T6)
   * - b4985eb
     - The collector registers each lane's output beat (data, job number,
       last flag and a valid bit) in a gather register set at that lane's
       port group, loaded on the registered ``lane_out_ready``. The SRAM
       write registers take the gathered beat one cycle later through an
       AND-OR select, with each lane's valid bit held in four copies, and
       ``granted_lane`` is removed. A block is stored one cycle later, and
       the handshake to the lanes is unchanged.
     - the sign-off path report of run T8: setup -1.073 ns at
       ``u_collector`` ``write_data``, from ``granted_lane`` across the lane
       ports
   * - 006e98d
     - A ``TBL_DATA_HI`` write completes two cycles after the last lane in
       its mask has landed its word, when the lane's write register has
       written the table SRAM, instead of when the word is taken. A core
       reset before then ends the access with ERROR.
     - bench run ``sweep``: "block 0 used the old table word although its
       write had completed with OKAY", after a core reset 2 us after an
       OKAY ``TBL_DATA_HI`` with the lanes busy, and after resets 43 to
       80 ns into such a write with the lanes idle
   * - 006e98d
     - ``hresetn`` clears the AHB slave's transfer state and the request of
       the crossing's fabric half asynchronously.
     - bench run ``sweep``: "AHB slave drives HREADYOUT 0 HRESP 1 0.2 ns
       after hresetn fell, before the next hclk edge", and "AHB read 0x080:
       0x00003f0f, expected 0x00000304 or 0x00000102" after an ``hresetn``
       in the data phase of a ``TBL_SELECT`` write
   * - 006e98d
     - The macroblock assembler's collecting state counts in
       ``dispatch_idle``, so ``ENGINE`` bit 0 reads busy while a macroblock
       beat waits for its vector beats.
     - bench run ``review``: "ENGINE reads idle with 6 jobs not yet written
       back and 2 vector beats still to come during the whole access"

The outline follows from the synthesized areas and the utilization targets.

.. list-table::
   :header-rows: 1

   * - Level
     - Basis
     - Width (um)
     - Height (um)
     - Die area (mm2)
   * - ``dmc_lane``
     - 453,100 um2 of cells (ABC's buffers aside) and 350,694 um2 of
       memories at 54%, 1.49 mm2 of core at the planned aspect ratio:
       3,519 sites by 233 rows, 9.6 and 7.56 um margins
     - 1,708.32
     - 895.86
     - 1.530
   * - ``iringa_dmc``
     - an own region (core less the four lane outlines) of 3.22 mm2, so that
       770,117 um2 of logic as first placed (run T2) and 903,901 um2 of
       memories start at 52%; two lanes and a 119.04 um column across, two
       lane rows and an 850.50 um spine down, 15.36 and 15.12 um margins, 4:3
     - 3,566.40
     - 2,672.46
     - 9.531

The top was first drawn at 3,487.68 x 2,615.76 um (9.123 mm2), sized from
the lanes' width alone with a 40.32 um channel between them. Its own region
of 2.82 mm2 then started at 59.2% (run T2) and ended at 65.5% (run T8),
which left no room for repair, hold buffers or an ECO. The die now grows at
4:3 until the own region starts at 52% on the same basis as the lane's 54%
(the logic as first placed, plus memories): the core is 3,535.68 x
2,642.22 um, and the own region 9,342,044 - 4 x 1,530,416 = 3,220,382 um2.
The added 78.72 um of width goes into the two columns between the lanes,
on the path of the memory return and the clock trunk, and the added 56.70 um
of height into the spine's bands beside the SRAM rows. The second gap
between SRAM columns stays at 40.32 um, so that the third column keeps off
the spine's east end.

The two levels' starting figures rest on different bases. The lane's 54%
counts synthesized cells less ABC's buffers plus memories, and the top's
outline counts its logic as first placed (run T2), which includes scan
flip-flops, tie cells and placement buffers. On the lane's basis the top's
own region starts at 45.7% (566,291 um2 of cells, run T9), and at the
floorplan, with scan and tie cells, at 51.1%. The utilization check holds
both levels to the lane's basis, so the top's start stays open.
