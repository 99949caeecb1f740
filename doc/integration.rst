Integrating Iringa-DMC
======================

Iringa-DMC is a hard macro ``iringa_dmc`` in IHP SG13G2 for a 120 MHz core
clock. It sits between the front end of an MPEG-2 decoder (variable-length
decoder and inverse quantizer), two ports of the DRAM controller and the AHB
fabric. It contains six SRAMs and four copies of the hardened lane partition
``dmc_lane`` (``u_lane0`` to ``u_lane3``). This guide tells you how to place,
connect, power, clock and test the block. Ports, formats and registers are
given in the interface specification, and the sizes and budgets are derived
in the plan.

Figures marked "release run R1" come from the release run of release 1.0
(``make signoff`` on a clean checkout of commit 1e8415f); its record is in
``runs/``. The design is not signed off: the open items are listed in the
README.

Hand-off views
--------------

``make views`` writes the views into one folder for each level,
``build/handoff/iringa_dmc`` and ``build/handoff/dmc_lane``. Both levels come
from the final database after their ECO round. You need the top's views to
place the block. The lane's views are for hierarchical timing and for reading
the partition budgets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - File
     - Contents and how it is made
     - How it is checked
   * - ``NAME.gds``
     - Final layout, streamed by the flow with the SRAMs' layout merged in.
       The top's GDS also contains the four lanes, so you need no other
       layout.
     - Sign-off DRC with the kit's decks, LVS and antenna check, and
       ``make antenna``, the kit's antenna rule on the whole GDS in the
       strict way (a diode or driver counts only from the metal layer that
       joins it), the SRAMs' and lanes' own metal included
   * - ``NAME.lef``
     - Abstract written by OpenROAD from the final database. Obstructions are
       the block's own shapes, not a solid fill, and the supply pins stand on
       the level's top supply layer (TopMetal2 for the top, TopMetal1 for the
       lane).
     - The top's sign-off compares the lane's abstract with the lane's
       layout. The top's abstract has no level above it to check it.
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - Timing model of each corner, written in a separate session with that
       corner's extracted parasitics and the clock tree propagated. Port
       drivers and output loads are left out, so that each arc holds the
       block's own delay and the level above adds the load that it puts on
       the pin (views written with the lane's 180 fF output load had fast
       ``out_data`` arcs 0.14 to 0.17 ns slow, which hid hold misses at the
       top). The clock pins carry the block's insertion delay
       as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (earliest and
       latest register).
     - The top's sign-off times the lanes with the lane's views. The top's
       views are not read by any check.
   * - ``NAME.v``
     - Netlist with the antenna diodes and without fill cells, so that it
       matches the SPEF
     - The flat timing check reads netlists written by the same script
   * - ``NAME_CORNER.spef``
     - Parasitics that sign-off extracts at each corner
     - Sign-off's parasitics check (all loaded nets annotated)
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_common.tcl``
     - Constraints of the functional and scan shift modes
     - Sign-off's sdc, constrained and exceptions checks
   * - ``NAME_ports.csv``
     - Every port with its edge, position, layer and budgets in ns from the
       mean clock arrival at the level's registers
     - The writer stops on a port without a budget
   * - ``dmc_lane_pin_order.csv``
     - The lane's pin order (see below)
     - The writer stops on a pin without a side or a port group, and
       ``make views`` shows it failing on ``scripts/handoff/bad_pins.lef``

The corners are slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C, minimum RC). Every path is timed at slow and at fast,
with 5% derates on cells and nets, early and late.

The SDC files source ``constraints/NAME_common.tcl`` and the sign-off tool's
clock arrival helper ``/opt/signoff/sdc.tcl``, so read them from a folder
that has ``constraints/`` beside it, on a machine with the sign-off tool.
Before you read them, set the Tcl variable ``clock_tree_built`` to 1, so that
the clocks are propagated and the budgets count from the mean clock arrival,
and set ``SIGNOFF_MODE`` in the environment. Only with it do the functional
files hold ``scan_en`` and ``test_mode`` at 0, because the flow reads the same
files with ``scan_en`` free.

Lane pin order
~~~~~~~~~~~~~~

``dmc_lane_pin_order.csv`` is written by ``scripts/handoff/pin_order.py`` from
the lane's hand-off LEF. Its first line names the generator. It lists each
signal pin of the lane with its port group, direction, side, layer and the
centre of its shape (``x_um``, ``y_um``) in the lane's own coordinates, with
the lower-left corner of the outline at (0, 0). The rows are grouped by port
group. The ``order`` column numbers the pins clockwise from the south-east
corner, so along the south edge it counts from east to west. A group is the
name of the pin for ``core_clk``, ``clk_en``, ``rst_n`` and ``test_mode``, and
otherwise the prefix before the first underscore (``ref``, ``job``, ``rsd``,
``out``, ``tbl``, ``scan``).

All lane pins lie on the south edge, alternating Metal2 and Metal4, with
10 um between groups. From the east end the groups are ``core_clk``,
``clk_en``, ``ref_``, ``job_``, ``rsd_``, ``out_``, ``tbl_``, ``rst_n`` and the scan
pins, among which ``test_mode`` stands. In the top, each lane turns this edge
toward the spine and its east end toward the column between the lanes, where
the clock trunk runs.

Pins and supplies
-----------------

.. list-table:: Top pins
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins
     - Layers
   * - North
     - Memory read return at the mouth of the north channel. Read request and
       writeback over the corridors of ``u_lane0`` and ``u_lane1``
     - Metal2 and Metal4 in the channel, TopMetal1 over the lanes
   * - West
     - Command and residual, on the spine's west end
     - Metal3 and Metal5
   * - South
     - Clocks, AHB-Lite, resets and scan. The clocks and most of the others
       are at the mouth of the south channel, the rest over the corridors of
       ``u_lane2`` and ``u_lane3``
     - Metal2 and Metal4 in the channel, TopMetal1 over the lanes

``iringa_dmc_ports.csv`` gives the position of each pin. The supply pins
``VDD`` and ``VSS`` are TopMetal2 straps, 3.0 um wide, in pairs 10 um apart and
75.6 um from pair to pair, which run across the die from west to east.
Connect both nets to them. The SRAMs' supplies are tied to them inside the
block.

The static IR-drop limit is 3% per rail from the top's supply pins to the
cells. It is shared between the levels, because a lane's drop adds to the
top's drop at the lane's supply pins. The drop in your grid up to the top's
TopMetal2 pins is not part of this budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Share per rail
     - Measured, static, workload power
   * - ``iringa_dmc``, supply pins to cells and lane pins
     - 1.5%
     - 0.27% VDD (3.25 mV), 0.21% VSS (2.47 mV), release run R1
   * - ``dmc_lane``, TopMetal1 pins to cells
     - 1.5%
     - 0.40% VDD (4.86 mV), 0.46% VSS (5.54 mV), release run R1

Clocks and I/O budgets
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup / hold uncertainty
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - 0.25 / 0.05 ns
   * - ``hclk``
     - 10 ns (100 MHz)
     - 40 ns
     - 0.30 / 0.05 ns

The clocks may run in any phase relation. Register writes, table words and
status cross between them through a handshake, each crossing path bounded at
8.333 ns. The engine stops each lane's clock while the lane has no work.
Either clock may run slower than rated. Each reset then lasts at least four
cycles of the slower clock, and software waits for ``STATUS`` bit 0 to read 0
before it writes ``TBL_VALID``.

Every port budget counts from the mean clock arrival at the top's registers,
not from the edge at the clock pin. The top's clock insertion is the delay
from the ``core_clk`` or ``hclk`` pin to that mean.

.. list-table:: Clock insertion of the top
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean
     - ``core_clk`` earliest to latest register
     - ``hclk`` mean
     - ``hclk`` earliest to latest register
   * - slow
     - 3.583 ns
     - 3.084 to 4.527 ns
     - 0.917 ns
     - 0.855 to 0.951 ns
   * - typical
     - 2.259 ns
     - 1.927 to 2.911 ns
     - 0.584 ns
     - 0.544 to 0.607 ns
   * - fast
     - 1.515 ns
     - 1.286 to 1.982 ns
     - 0.393 ns
     - 0.364 to 0.407 ns

The figures are the flip-flops of the top's own logic (8,189 on ``core_clk``,
132 on ``hclk``) on the extracted parasitics of the release run R1, from
``make clock-tree-report``. The spread of ``core_clk`` is wide: the
collector's ``done`` registers sit at the late end, about 0.66 ns after the
registers that feed them at the fast corner, which is the cause of R1's hold
misses inside the top (listed in the README).

To meet the budgets, your clock must reach the registers that exchange data
with the engine at the same time as it reaches the top's registers. Deliver
it to the top's clock pin earlier than to those registers by the mean
insertion of the table, at each corner. Any skew that remains comes out of
the budgets. A late clock at your launching register or an early one at your
capturing register costs setup, one for one. An early launching clock or a
late capturing clock costs hold, where the budget is 0 ns. A clock tree tool
that reads the Liberty view balances the pin to its clock tree arcs, which
bracket the mean, so check the skew that is left against the mean. The
insertion at slow is about twice that at fast (``core_clk`` 3.08 to 4.53 ns
at slow and 1.29 to 1.98 ns at fast in the release run R1), so a tree balanced at slow
must be checked again at fast.

.. list-table:: Functional budgets of the top, ns from the mean clock arrival
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max
     - Output, max
   * - ``mrd_valid``, ``mrd_data``
     - ``core_clk``
     - 4.5
     -
   * - ``mrd_ready``
     - ``core_clk``
     -
     - 4.2
   * - ``mrq_ready``, ``wb_ready``
     - ``core_clk``
     - 4.5
     -
   * - ``mrq_valid``, ``mrq_addr``, ``wb_valid``, ``wb_last``, ``wb_data``
     - ``core_clk``
     -
     - 4.2
   * - ``cmd_*``, ``res_*``
     - ``core_clk``
     - 3.0
     - 3.0
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 4.5
     - 4.5
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``core_clk``
     - 4.167
     - 4.167
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``hclk``
     - 5.0
     - 5.0

An input budget is the time that your side may take from the mean clock
arrival to valid data at the pin. An output budget is the time that your side
needs from the pin to its capturing register, setup included. All minimums
are 0 ns, so an input must not change before the mean clock arrival, and an
output may change right after it. In scan shift each port has 10 ns, a
quarter of the period. ``core_rst_n`` has no budget. Sign-off bounds its paths to the
synchronizers at 8.333 ns and checks no hold from it. ``scan_en`` and
``test_mode`` are static and held at 0 in functional mode.

The budgets assume that each input, the clocks included, is driven by an
``sg13g2_buf_4`` or stronger and that each output drives at most 20 fF.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum length
     - Behavior
   * - ``core_rst_n``
     - 40 ns (four ``hclk`` cycles)
     - Asserted at any time, released through a two-stage synchronizer.
       Clears the core domain and the lanes. After it rises, allow eight
       ``core_clk`` cycles before the first command, so that ``TBL_VALID`` is
       writable.
   * - ``hresetn``
     - 40 ns
     - Asserted at any time, released on an ``hclk`` edge, timed with
       recovery and removal. Clears the AHB slave, which takes a transfer in
       the first ``hclk`` cycle after ``hresetn`` rises.

Each reset reaches the other clock domain through a synchronizer, and 40 ns
covers two ``hclk`` edges there. The lane's ``rst_n`` is the top's synchronized
core reset, so you do not drive it.

The memory return, writeback, command and residual ports carry no tags, so
the far side of each must be reset with the engine's core domain:

* Connect ``core_rst_n`` so that it also resets the front end's command and
  residual sources and the two DRAM controller ports that serve the engine.
* The DRAM controller must drop all reads requested before the reset and
  deliver none of its return beats after it, and must discard a writeback
  block of which it has received only the first beat.
* After a core reset, restart the stream at a picture beat. The shift tables
  keep every word whose ``TBL_DATA_HI`` write ended OKAY. Write again any
  word whose ``TBL_DATA_HI`` write ended with ERROR, then set ``TBL_VALID``
  again.

To start the engine:

1. Release ``hresetn`` and ``core_rst_n``.
2. For each of the 64 table words, write ``TBL_SELECT`` (lane mask 0xF and the
   word index), ``TBL_DATA_LO`` and ``TBL_DATA_HI``. ``model/shift_table.py``
   generates the words.
3. Write ``TBL_VALID`` = 0xF.
4. Write ``PIC_STRIDE`` and the ``REF_BASE`` registers of the first picture.
5. Send the picture beat, then the macroblocks.

Picture registers written before a picture beat is accepted apply to that
picture. Each reduced block takes a 32-byte slot in
DRAM, in raster order, and the DRAM controller computes the writeback
addresses from the command order, six blocks per macroblock.

Test modes and scan
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_rst_n``, ``hresetn``
     - Clocks
     - Constraints
   * - Functional
     - 0
     - 0
     - free
     - 120 MHz and 100 MHz
     - ``NAME_func.sdc``
   * - Scan shift
     - 1
     - 1
     - held at 1
     - both 25 MHz
     - ``NAME_shift.sdc``
   * - Scan capture
     - 0
     - 1
     - held at 1
     - up to the functional clocks
     - none

In shift all clock gates are forced open and the core reset synchronizer is
bypassed, so both resets act straight from their pins. Hold ``core_rst_n`` and
``hresetn`` high through shift and capture, because neither mode's
constraints time the reset paths that ``test_mode`` opens. Capture uses the
functional paths, which the functional constraints time at 120 MHz.

Scan is full, and each chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Clock
     - Flip-flops each (run T6)
   * - 0 to 7
     - lane ``n`` holds chains ``2n`` and ``2n + 1``
     - ``core_clk``
     - 2,378 or 2,379
   * - 8 to 10
     - the top
     - ``core_clk``
     - 2,585
   * - 11
     - the top
     - ``hclk``
     - 132

Layers and routing over the block
---------------------------------

The top routes signals on Metal2 to TopMetal1 and carries its grid on
TopMetal1 and TopMetal2. Over the block, route only on TopMetal2 between its
supply straps, and keep all lower layers blocked over the whole outline. The
abstract gives the top's shapes on those layers, with gaps between them,
but the top needs that room for its wires.

Inside the block each lane routes on Metal1 to Metal5 and has its supply pins
on TopMetal1, as straps 2.2 um wide and 75.6 um apart for each net. A
corridor 460 um wide along each lane's inner edge has no TopMetal1 straps,
and the top's read request and writeback pins and some of its south pins
cross the lanes there. A TopMetal1 wire takes every other 2.28 um track, so a corridor holds
460 / 4.56 = 100 crossings against 67 in the busiest. The top also crosses
between the lane's straps, which the lane's abstract leaves open. The top's
global router is kept off the lanes' Metal2 and Metal3 beyond a 10 um strip
along their port edge and takes the lanes' Metal5 shapes as its
obstructions. Over the lanes the top's wires run on Metal4, Metal5 and
TopMetal1.

Partition budgets
-----------------

The lane's port budgets are the top's share of each path across the lane
boundary, counted from the mean clock arrival at the lane's registers. The
lane keeps the rest of the period less 0.25 ns of uncertainty. The top
clocks each lane's ``core_clk`` pin early by the lane's insertion delay, so
that lane and top registers line up.

The budgets are taken from the top as placed and routed: the top's share of
every crossing path in the flat timing of run R3 (``make flat-timing``, which
reads the final netlists and extracted parasitics of both levels with the
clocks propagated), with a margin for the next build of the top. The first
budgets, half the period on each side and 0 ns minimum delays, were an
estimate from the plan; eleven of their sixteen rows were over in R3,
though flat timing met every path across the boundary, because the lane's
outputs leave registers through one port buffer (about 1.3 ns of the lane's
share) while the top's logic behind ``out_valid`` takes about 4.7 ns.

.. list-table:: Lane port budgets, ns from the mean clock arrival at the lane's registers
   :header-rows: 1

   * - Ports
     - Mode
     - Input (min, max)
     - Output (min, max)
     - Top's share in R3
   * - ``ref_*``
     - func
     - -0.12, 2.0
     -
     - 1.216 setup, -0.052 hold
   * - ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``
     - func
     - -0.12, 4.0
     - -0.18, 5.5
     - inputs 3.355 setup, -0.050 hold; outputs 5.062 setup, -0.089 hold
   * - ``rst_n``
     - func
     - 0.5, 5.0
     -
     - 4.825 setup, 1.301 hold in run R5 (see below)
   * - ``clk_en``
     - func
     - 0.0, 1.8
     -
     - 1.295 setup (1.477 in run R1)
   * - ``scan_in*``, ``scan_out*``
     - func
     - 0, 70% of the period
     - 0, 70% of the period
     - 5.530 and 4.977 setup (66% and 60%)
   * - ``scan_en``, ``test_mode``
     - func
     - 0, 50% of the period
     -
     - held at 0 in functional mode, so no path is timed
   * - every port but ``rst_n``
     - shift
     - -0.3%, 30% of the period (-0.12, 12.0)
     - -0.45%, 30% of the period (-0.18, 12.0)
     - 11.363 and 10.810 setup
   * - ``rst_n``
     - shift
     - 0.5, 12.0
     -
     - no path: the reset synchronizer is bypassed and ``core_rst_n`` is at rest

``rst_n`` has a row of its own since run R5. The core reset leaves the top's
synchronizer in the spine and is buffered to all four lanes. In R5 the top's
share reached 4.825 ns at ``u_lane0/rst_n``, of which 1.394 ns are two hold
delay cells that the top's repair put behind the synchronizer for its own
removal checks: the synchronizer's clock reaches it about 0.7 ns before the
top registers on the west branch of the tree at the fast corner. With
``rst_n`` in the 4.0 ns row, the lane had no room for that path, and its
-0.12 ns minimum made the lane put a 0.64 ns delay cell behind the pin, which
the reset path then carried at the slow corner too. The reset comes from a
register that the top clocks with its own, padded to the lanes' insertion,
and reaches the lanes no earlier than 1.301 ns after the mean clock arrival
at fast (about 0.81 ns without the top's two delay cells), so its minimum is
0.5 ns and its maximum 5.0 ns. In scan shift the top bypasses the
synchronizer and ``core_rst_n`` is at rest, so no path from the top reaches
``rst_n``; it keeps the functional minimum there.

The table below is generated by ``make partition-budgets``
(``scripts/flat_timing/budgets.py``) from the lane's sign-off configuration
with these budgets and the flat timing of run R8, over all four lanes, and
is copied here unchanged. Setup comes from the slow corner and hold from the
fast corner, and a negative margin would mean that the top takes more than
the lane is signed off with. Every row with a path is within its budget.

.. list-table:: Lane port budgets against the flat timing
   :header-rows: 1

   * - Ports
     - Mode
     - Direction
     - Check
     - Budget (ns)
     - Measured (ns)
     - Margin (ns)
     - Worst pin
     - Pins timed
   * - ``ref_*``
     - func
     - input
     - setup (slow)
     - 2.000
     - 1.410
     - 0.590
     - ``u_lane2/ref_data[52]``
     - 424 of 424
   * - ``ref_*``
     - func
     - input
     - hold (fast)
     - -0.120
     - -0.046
     - 0.074
     - ``u_lane0/ref_addr[6]``
     - 424 of 424
   * - ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``
     - func
     - input
     - setup (slow)
     - 4.000
     - 3.407
     - 0.593
     - ``u_lane0/rsd_data[76]``
     - 796 of 812
   * - ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``
     - func
     - input
     - hold (fast)
     - -0.120
     - -0.011
     - 0.109
     - ``u_lane1/job_valid``
     - 796 of 812
   * - ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``
     - func
     - output
     - setup (slow)
     - 5.500
     - 5.051
     - 0.449
     - ``u_lane3/out_valid``
     - 464 of 464
   * - ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``
     - func
     - output
     - hold (fast)
     - -0.180
     - -0.021
     - 0.159
     - ``u_lane2/out_data[49]``
     - 464 of 464
   * - ``rst_n``
     - func
     - input
     - setup (slow)
     - 5.000
     - 3.755
     - 1.245
     - ``u_lane1/rst_n``
     - 4 of 4
   * - ``rst_n``
     - func
     - input
     - hold (fast)
     - 0.500
     - 1.003
     - 0.503
     - ``u_lane3/rst_n``
     - 4 of 4
   * - ``clk_en``
     - func
     - input
     - setup (slow)
     - 1.800
     - 1.678
     - 0.122
     - ``u_lane3/clk_en``
     - 4 of 4
   * - ``clk_en``
     - func
     - input
     - hold (fast)
     - 0.000
     - 0.157
     - 0.157
     - ``u_lane0/clk_en``
     - 4 of 4
   * - ``scan_in*``, ``scan_out*``
     - func
     - input
     - setup (slow)
     - 5.833
     - 5.577
     - 0.256
     - ``u_lane1/scan_in[1]``
     - 8 of 8
   * - ``scan_in*``, ``scan_out*``
     - func
     - input
     - hold (fast)
     - 0.000
     - 0.402
     - 0.402
     - ``u_lane1/scan_in[0]``
     - 8 of 8
   * - ``scan_in*``, ``scan_out*``
     - func
     - output
     - setup (slow)
     - 5.833
     - 4.867
     - 0.966
     - ``u_lane0/scan_out[0]``
     - 8 of 8
   * - ``scan_in*``, ``scan_out*``
     - func
     - output
     - hold (fast)
     - 0.000
     - 0.358
     - 0.358
     - ``u_lane3/scan_out[1]``
     - 8 of 8
   * - ``scan_en``, ``test_mode``
     - func
     - input
     - setup (slow)
     - 4.167
     - no path
     -
     -
     - 0 of 8
   * - ``scan_en``, ``test_mode``
     - func
     - input
     - hold (fast)
     - 0.000
     - no path
     -
     -
     - 0 of 8
   * - ``ref_*``, ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``, ``clk_en``, ``scan_in*``, ``scan_out*``
     - shift
     - input
     - setup (slow)
     - 12.000
     - 11.410
     - 0.590
     - ``u_lane1/scan_in[1]``
     - 1232 of 1248
   * - ``ref_*``, ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``, ``clk_en``, ``scan_in*``, ``scan_out*``
     - shift
     - input
     - hold (fast)
     - -0.120
     - -0.046
     - 0.074
     - ``u_lane0/ref_addr[6]``
     - 1232 of 1248
   * - ``ref_*``, ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``, ``clk_en``, ``scan_in*``, ``scan_out*``
     - shift
     - output
     - setup (slow)
     - 12.000
     - 10.700
     - 1.300
     - ``u_lane0/scan_out[0]``
     - 472 of 472
   * - ``ref_*``, ``job_*``, ``rsd_*``, ``out_*``, ``tbl_*``, ``clk_en``, ``scan_in*``, ``scan_out*``
     - shift
     - output
     - hold (fast)
     - -0.180
     - -0.021
     - 0.159
     - ``u_lane2/out_data[49]``
     - 472 of 472
   * - ``rst_n``
     - shift
     - input
     - setup (slow)
     - 12.000
     - no path
     -
     -
     - 0 of 4
   * - ``rst_n``
     - shift
     - input
     - hold (fast)
     - 0.500
     - no path
     -
     -
     - 0 of 4

These entries set only the model of the world outside the lane and have no window to compare:

* ``core_clk``: driver ``sg13g2_buf_8``
* ``*``: driver ``sg13g2_buf_4``, load 180 fF

The sessions read the netlists ``build/flat_timing/netlists/iringa_dmc.v`` and ``build/flat_timing/netlists/dmc_lane.v`` with propagated clocks, and these parasitics:

* slow: build/top/extract/parasitics/slow_1p08V_125C.spef; build/lane_eco/extract/parasitics/slow_1p08V_125C.spef for u_lane0, u_lane1, u_lane2, u_lane3
* fast: build/top/extract/parasitics/fast_1p32V_m40C.spef; build/lane_eco/extract/parasitics/fast_1p32V_m40C.spef for u_lane0, u_lane1, u_lane2, u_lane3

The lane of runs R3 and R4 was signed off with the first budgets. Timed
against these, on its final layout and sign-off's extraction, it meets every
setup budget and misses hold at the fast corner on six input endpoints by up
to 0.037 ns (``tbl_addr[1]``), seventeen outputs by up to 0.012 ns
(``out_data[3]``) and one reset removal by 0.006 ns (run B1). Run R5 built
and signed off the lane with these budgets, ``rst_n`` still in the 4.0 ns
row. Run R7 built the lane with every row above, ``rst_n``'s own among
them, and signed it off (SIGNOFF PASS, 29 checks); the rows above are the
flat timing of that lane inside run R8's top, and every row with a path is
within its budget (PARTITION BUDGETS MET).

Sign-off of the lane drives each input with an ``sg13g2_buf_4``, loads each
output with 180 fF (the longest wire that a lane output drives in the top,
in run T8) and gives ``core_clk`` a 0.25 ns edge.

The top's side of a path is its part outside the lane, counted from the mean
clock arrival at the lane's registers. For an input it is the latest arrival
of the data at the lane pin at slow and the earliest at fast. For an output
it is the longest path from the lane pin to the top's capturing register at
slow, with that register's setup, the clock uncertainty and its clock's
offset from the mean. At fast it is the shortest such path less the
register's hold requirement and offset. The setup margin is the budget less
the top's side at slow, and the hold margin is the top's side at fast less
the minimum budget. ``clk_en`` ends in the clock-gating check of the lane's
root gate, whose clock arrives about one lane insertion delay before the
lane's registers, so the lane's share of that path shrinks by that delay.
