R5: ``make signoff`` with the lane's port budgets taken from the top
====================================================================

Run R5 is ``make -j2 -k signoff`` on a clean clone of d565f44 with an empty
``build/``: the lane's port windows of run B1 (``b1_lane_budgets.rst``),
with ``scan_en`` and ``test_mode`` at half the period. A first start at
7073eb4 was stopped at the lane's tree, as B1 records. The clone was moved
to d71d602 after the lane's first sign-off; that commit changes only the
record figures, run records and the clock tree report's Liberty, none of
them an input of a flow stage.

Lane
----

The flow's repair after the tree ended with one endpoint at -0.150 ns, the
root gate's SCE pin, which the flow times with ``scan_en`` free and
sign-off holds at 0; hold repair left no miss::

    final |  1 |   19 |  9 | 0 | 0 | +0.0% | -0.150 | -34.7 | -0.1 |    1 | root_gate/gate_cell/SCE
    final |  0 | 1151 |      0 | +1.9% |  0.120 |  0.000 | operand_build/vertical_nonzero[11]$_DFFE_PN0P_/SCD

Detailed routing ended with 0 violations. The ECO stage measured the routed
lane with sign-off's extraction and kept one round::

    eco: start {'setup': 0.075626, 'hold': 0.029106, 'over': 22}
    eco: round 1 {'setup': 0.092182, 'hold': 0.029762, 'over': 0} slack kept
    eco: round 1 leaves nothing to repair

The lane's first sign-off passed 28 checks and failed ``record``: setup
slack +0.092 ns against the +0.291 ns of ``runs/signoff.csv``, more than
2% of the period apart. The larger output windows and the negative minimum
delays move the lane's figures, so ``signoff run signoff/dmc_lane.toml
--only parasitics,slack --record`` renewed the three slack figures
(committed in d71d602), and the lane's sign-off ran again:

::

  PASS  slack        42 of 42 items passed, 393 s
  PASS  drc          3 of 3 items passed, 3746 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... synth_cells=30648 die_area_um2=1.5304e+06 core_area_um2=1.4877e+06 cell_area_um2=6.5675e+05
    wire_length_um=2.0703e+06 power_mw=41.323 period_ns=8.333 setup_slack_ns=0.092182 hold_slack_ns=0.029762
  SIGNOFF PASS dmc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Lane figure
     - R3, R4 (first windows)
     - R5 (windows from the top)
   * - Setup / hold, extracted
     - +0.176 / +0.037 ns
     - +0.092 / +0.030 ns
   * - Cell area
     - 659,166 um2
     - 656,753 um2
   * - Power, workload, typical
     - 41.73 mW
     - 41.32 mW
   * - Clock-pin slew, typical
     - 53.3 ps
     - 44.4 ps
   * - Static IR drop
     - 0.46%
     - 0.48%

Top
---

The top was built from synthesis against R5's lane views. The global route
ended with no overflow, and detailed routing with 0 violations after its
antenna rounds. The ECO stage started from sign-off's extraction of the
routed top::

    eco: start {'setup': -0.512042, 'hold': -0.045572, 'over': 210}

against -0.523 ns, -0.124 ns and 174 pins in R3 and R4.

Its first round (edits, repair, the changed nets routed again, extraction
and timing) was kept::

    eco: round 1 {'setup': -0.011584, 'hold': 0.009748, 'over': 6} slack kept

against -0.067 ns, -0.017 ns and 8 pins after R3's first round. The second
round met every figure, and a third was not needed::

    eco: round 2 {'setup': 0.084608, 'hold': 0.013614, 'over': 0} slack kept
    eco: round 2 leaves nothing to repair

So R5's top ends its ECO rounds at setup +0.085 ns and hold +0.014 ns on
sign-off's extraction, against +0.059 ns and +0.003 ns in R3 and R4. The
top's sign-off (about three and a half hours with the kit's DRC) was
running when this record was written, and its verdict is not claimed here.

Flat timing and budgets on R5's final databases
-----------------------------------------------

``make flat-timing partition-budgets`` on R5's final netlists, with the top
extracted by sign-off, in folders of their own while the top's sign-off ran
(the make's own checks had not yet reached them):

::

       mode     corner  setup WNS  setup TNS  violators   hold WNS   hold TNS  violators
       func       slow     -0.041     -0.215          7      0.014      0.000          0
       func        typ      1.749      0.000          0      0.039      0.000          0
       func       fast      2.441      0.000          0      0.029      0.000          0
      shift       slow      1.949      0.000          0      0.014      0.000          0
      shift        typ      4.537      0.000          0      0.039      0.000          0
      shift       fast      5.961      0.000          0      0.029      0.000          0
  FLAT TIMING FAIL

  job_*, rsd_*, out_*, tbl_*, rst_n  func input setup budget 4.000 measured 4.825 margin -0.825 u_lane0/rst_n
  PARTITION BUDGETS EXCEEDED in 1 rows

Fifteen of the sixteen budget rows now hold (outputs 5.137 ns against 5.5,
output hold +0.088 ns, input hold -0.031 and -0.052 ns against -0.12). The
one row over, and the seven flat setup misses, are the same path: the
core reset from ``u_core_reset_sync`` into lane 0's ``rst_n``, which ends
at a queue register inside the lane at -0.041 ns. On the top's side it
runs through two delay cells that hold repair put into the reset
synchroniser's output logic (``hold29303`` 0.751 ns and ``hold29304``
0.643 ns) and six buffers across the die, 4.825 ns from the mean clock
arrival; inside the lane a delay cell that the lane's hold repair put
behind ``rst_n`` for the -0.12 ns minimum (``hold18980``, 0.644 ns)
follows. The top's own timing of the same database, through the lane's
views, meets setup by +0.085 ns, so the lane's view of ``rst_n`` is at least
0.126 ns more lenient than the lane's netlist. Both causes, the top's hold
cells on the reset path and the view's ``rst_n`` arc, are open.
