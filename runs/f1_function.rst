F1: bench, coverage and mutants on the first complete RTL
==========================================================

``signoff run signoff/iringa_dmc.toml --only lock,design,bench`` at commit
4054712 passed every run in 13 s. The sustained workload (75%
frame-bidirectional blocks with four straddling terms per direction, 25%
field-bidirectional, memory latency of 24 to 64 cycles with bursts) gave::

   figures: bench_mblocks_per_s=2.925 bench_workload_start_ns=37278 bench_workload_end_ns=2.2087e+05

The ideal for this mix at four slices is 4 x 120 MHz / (0.75 x 128 + 0.25 x
264) = 2.96 M blocks/s, so the lanes lose about 1% to fetch and completion
overheads. Coverage over all runs was 99.6% of lines and 99.5% of branches.

The first mutant run could not start::

   error run: with no mutant on, run test=workload of iringa_dmc_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL at 8403.830 ns: read 4 of job 0: address
   0x55a37860, expected 0x183d71e0

Replacing one module at a time by its Yosys-read version narrowed it to
register updates with a variable part-select on the left of a non-blocking
assignment, such as ``pending_base[base_index*27 +: 27] <= data``. Yosys writes
that as a select which starts below bit 0, and Verilator reads such a select
as zero, so the picture base of every entry but the first was lost. The same
form sat in the lane's operand flags and term records. The three places were
rewritten as loops over constant selects (commit after 4054712), which is the
same logic, and the baseline then passed. This matters beyond mutants,
because gate-level simulation and equivalence read the design the same way.

With the baseline passing, the mutant draw caught 24 of 30 over all modules
(85% needed) and passed the control-logic share. The survivors were a residual
present bit for slots 16 and up, the least significant bit of ``P`` (which the
rounding shifts never read), a term-push condition in the job scheduler, the
core reset of the synchronizer that brings ``hresetn`` into the core domain,
the test-mode bypass of the core reset synchronizer, and three sequencing
conditions. They are answered by better tests, never by design changes.

F2: mutants after the bench improvements
-----------------------------------------

The bench then trailed each residual behind the writeback of the coded block
before it for one lap of the 256 slots, which exposes a present bit set in
the wrong slot through ``res_ready``, and ran the resets once more with
``test_mode`` high, where the core reset bypasses its synchronizer (the
specification now defines that mode). In the landing test at commit
ce6833a the draw caught 27 of 30 over all modules and 18 of 20 in control
logic (90% each). The remaining survivors were analysed one by one and none
is visible at the ports:

* ``chosen_valid`` in the scheduler's term push is always high while terms
  arrive, because the term generator sends exactly the header's count.
* The core reset of the first stage of the ``hresetn`` synchronizer only
  differs in the cycle after release, where the request it is ANDed with is
  still cleared by the same reset.
* ``mask_can`` in the pass sequencer only moves the start of a mask pass by
  a cycle when a row pass ends at that moment, which changes throughput
  slightly (2.9250 to 2.9181 M blocks/s) but no result or port order that
  the specification fixes.
* Two control survivors, ``a_ready`` (a column step never waits at four
  slices) and the ``slots_used`` limit (the lane queue never holds more than
  64 terms, so the 256 limit is never reached), cannot be reached by any
  input sequence at ``MULTIPLIERS`` = 4.
