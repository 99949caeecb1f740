Q2: wait of a table word write
==============================

Run Q2 measures how many ``core_clk`` cycles a ``TBL_DATA_HI`` write waits on
the core side, from the first cycle of its request in the core registers to
the cycle in which it completes, at commit 006e98d and later (the RTL of that
commit). A probe module is bound into ``dmc_core_registers`` of the top's
bench and counts the cycles of every such write::

   tests/registers/run_probe.sh

The script builds the bench as sign-off's bench check does, rebuilds it with
``tests/registers/table_wait_probe.sv`` added, and runs the four bench runs
that load tables (seed 1). It is not part of the build or CI.

Results
-------

As printed::

   probe: run workload
   BENCH PASS
   PROBE TBL_DATA_HI completed after 7 core cycles: 64 writes
   probe: run table
   BENCH PASS
   PROBE TBL_DATA_HI completed after 7 core cycles: 68 writes
   PROBE TBL_DATA_HI completed after 301 core cycles: 1 writes
   PROBE TBL_DATA_HI completed after 371 core cycles: 1 writes
   PROBE TBL_DATA_HI completed after 829 core cycles: 1 writes
   probe: run sweep
   BENCH PASS
   PROBE TBL_DATA_HI completed after 7 core cycles: 135 writes
   probe: run review
   BENCH PASS
   PROBE TBL_DATA_HI completed after 7 core cycles: 64 writes

Every other core-side write completes in the first cycle of its request, so
a word written while its lanes are idle takes 7 more ``core_clk`` cycles. In
these writes the lanes' clocks were stopped, and the count follows the
design: one cycle to take the word, three for the lanes' clock enable to
settle, one to hand the word over and two for the lane's write register and
SRAM. The three long waits of the ``table`` run are words written while their
lanes still had jobs to write back, as the bench intends.

Not measured: a write whose lanes are idle with their clocks still running,
for which the design gives 4 more cycles. No bench run reached that case.
