G1: clock gating in the idle and sustained runs
===============================================

Run G1 measured every clock gate and every flip-flop of the design over the
testbench's two power windows, ``+test=idle`` and ``+test=workload``. Both
levels were synthesized by the flow's own script from RTL commit 23fc8cb with
the collector's gather registers in ``rtl/dmc_collector.sv`` not yet
committed, and simulated together at gate level. The lane netlist is
byte-identical to the one in the lane flow's results. The top's netlist was
synthesized with the lane as a black box. The full figures are in
``doc/gating_table.rst`` and every gate is in ``runs/gating.csv``. Both files
are written by ``make gating``, and both runs ended with BENCH PASS.

The terms follow *Power and CGE (Clock Gate Efficiency) Analysis Using
PowerArtist Tool*. A gate's CGE is the share of its root clock's cycles in
which it was closed (section 1 Introduction). DACGE is the data-aware clock
gate efficiency (section 5 Results, DACGE Reports). A wasted edge is a clock
edge that reaches a flip-flop whose D equals its Q.

Gates
-----

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - CGE, idle run
     - CGE, sustained run
   * - Lane root gates
     - 4
     - 100.0% each
     - 0.0% each
   * - Top, inferred
     - 257
     - 100.0% each
     - 79.1% to 100.0% by unit, lowest gate 59.3% (``u_ref_router/u_outstanding``)
   * - Lane inner gates, four lanes
     - 432
     - 100.0% each
     - 87.6% to 99.8% by unit

The root gates work as intended. All four lanes stop for the
whole idle window and run for the whole sustained window. In the idle run the
only clock edges left go to the top's flip-flops that have no gate of their
own, 1,061 of them each cycle. Every one of those edges is wasted. Of the
1,061, 512 are two slot bit vectors, ``present`` in the residual buffer and
``done`` in the collector.

In the sustained window the lanes receive 5,687.5 flip-flop clock edges a
cycle, and 4,078.9 of them (71.7%) are wasted. The top receives 1,250.9 and
wastes 1,158.8. Most of the waste is in groups that are clocked by the root
gate or the root clock alone.

Criteria
--------

A further gate was judged on three points:

* Flop count. Each gate must clock at least four flip-flops, the flow's
  ``CLOCK_GATE_MIN_FLOPS``. A coarser gate costs less for each flip-flop it
  gates (*Clock gating*, encyclopedia article, sections Mechanism of Clock
  Gating and Clock gating techniques).
* Wasted edges and the enable. The preferred enable is a valid bit that
  already travels with the data. This carries an existing enable down a
  register chain, as in the advanced power reduction of the PowerArtist
  document (section 6 Power Reduction Analysis). An enable that detects data
  changes needs an XOR on every bit. The same section applies such enables
  only to registers of at most 16 bits.
* Cost. The gate's own clock and output energy must be well below the
  clock-pin energy that it saves. The gate's area and its added clock delay
  of one or two gate delays must be acceptable (encyclopedia article, section
  Benefits and Limitations).

At the typical corner a flip-flop that holds its data takes 0.0301 pJ a
cycle at its clock pin, and a ``sg13g2_slgcp_1`` gate takes 0.0217 pJ a cycle.
One gate therefore pays as soon as it removes about one edge a cycle. These
are estimates without the clock wiring, which would only add to the saving.

Decision
--------

.. list-table:: Groups without a gate of their own, sustained run (four lanes added)
   :header-rows: 1

   * - Group
     - Flip-flops
     - Wasted edges
     - Enable, high share
     - Saving less gate cost (estimate)
     - Decision
   * - ``banks``: ``input_data``, ``input_address``
     - 420
     - 94.2%
     - ``ref_valid``, 12.2%
     - 1.32 mW, 4 gates
     - pays, not made
   * - ``banks``: ``bank[0..1].write_data``
     - 384
     - 93.9%
     - ``input_valid``, 12.2%
     - 1.21 mW, 4 gates
     - pays, not made
   * - ``banks``: ``captured``
     - 384
     - 93.9%
     - ``read_output[2]``, 12.2%
     - 1.21 mW, 4 gates
     - pays, not made
   * - ``operand_build``: ``table_write_data``
     - 256
     - 100.0%
     - ``tbl_valid``, 0.0%
     - 0.91 mW, 4 gates
     - pays, not made
   * - Residual buffer ``present``, collector ``done``
     - 2 x 256
     - 100.0%
     - a shared set-or-clear enable for each 16 slots
     - about 0.88 mW each, 16 gates each, in the idle run too
     - pays, not made; measure the collector again
   * - Slices: ``coefficient*_q``, ``operand*_q``
     - 1,024
     - 55.8%
     - ``issue_valid``, 98.9%
     - -0.03 mW, 16 gates
     - no gate
   * - Slices, all registers, with data-change enables
     - 2,656
     - 55.2%
     - an XOR on each bit
     - at most 5.3 mW before the XORs' own power
     - no gate

A gate pays for each of the four lane groups, as an RTL enable that lets
synthesis infer it. None is made in this release: each is an RTL change to
the frozen lane, which needs a lane run of its own with the bench, coverage
and mutants, and neither the sustained power nor the idle share needs it. Together they would save about 4.7 mW for 16 gates (493 um2 over four lanes).
Their valid bits already exist and are high in every cycle in which the data
changes, and their registers are 9 to 96 bits wide. Each of these registers
loads every cycle. Its enable should be written as ``if (ref_valid)``, ``if
(input_valid)``, ``if (read_output[2])`` and ``if (tbl_valid)``. Two of these
enables come straight from lane ports, ``ref_valid`` and ``tbl_valid``.
Their paths to the gate's enable pin must be timed, as for ``clk_en``.

The residual buffer's ``present`` bits each have their own set and clear
conditions, so no group reaches four flip-flops and synthesis infers no gate.
If the bits are updated 16 slots at a time, with one enable for each group,
synthesis infers 16 gates. This saves about 0.92 mW in both windows for a
cost of 0.04 mW, and is also not made in this release. It would also halve the flip-flop clock-pin energy of the
idle run (512 of the 1,061 wasted edges a cycle belong to ``present`` and
``done``). The idle share of the power budget therefore gains margin. The
collector's ``done`` vector has the same shape, but the collector was still
being changed during this run. Its figures should be measured again once the
change is committed.

The multiplier slices get no gate. Their operands change while ``issue_valid``
is high, so a gate on ``issue_valid`` removes 1.1% of their edges and costs
more than it saves. Their waste comes from repeated operand values. Only an
enable that detects data changes could remove it. That would take 2,656 XOR
cells (38,550 um2 over four lanes, 1.5% of a lane's cell area) and an OR tree
in front of each gate, on the multiplier's path. The registers are 16 to 34
bits wide, beyond the 16-bit limit that the PowerArtist document sets for such
enables.

The smaller groups in the table's last list are left as they are. These
include the collector's and residual buffer's read captures (96 flip-flops
each, about 0.34 mW each at best) and ``table_word`` (256 flip-flops, 76.0%).
They follow the ``captured`` pattern and can take the same kind of enable
later.

Not checked
-----------

* Saving and cost use typical-corner Liberty data on the synthesized
  netlists, before scan, clock tree and placement, so they are estimates.
* The timing of the proposed enables and the function of the changed
  registers are not checked. Every RTL enable added for gating changes the
  registers' contents in idle cycles, so the bench and the assertions must
  pass again (encyclopedia article, section Clock gating techniques).
* The RTL is not changed by this run.
