Q1: lane throughput with bank writes during the computation
============================================================

Run Q1 measured the cycles per block of one lane in RTL simulation at
``MULTIPLIERS`` = 4, 5 and 6. It was run at commit d223e7b (RTL unchanged
since b4985eb) with Icarus Verilog 13.0 and the kit's functional SRAM
models::

   tests/throughput/run_probe.sh

The probe is not part of the build or CI. It writes its logs to
``build/throughput/`` (``probe.log`` holds every case) and exits with an
error if any case fails to report a figure.

Stream
------

The testbench ``tests/throughput/lane_throughput_tb.sv`` loads all 64 table
words with entries of 4096 to 5123, so no entry is zero and no step of a
pass can be skipped. It then sends a stream of identical jobs:

* Field block: 16 terms (four field vectors of four terms, alternating
  ``F0`` and ``F1``), parity mask, average, coded. Each term has two parts
  with ``phi`` = 1, or one part with ``phi`` = 0.
* Frame block: 8 terms into ``F1``, no mask, average, coded, one part.

Every job is answered with its residual at the second and third edges after
the request, and ``out_ready`` and ``clk_en`` stay high.

Without bank writes, the blocks of 256 / terms jobs are written into every
bank slot before the first job. With bank writes, the testbench admits a job
as the job scheduler does: only when the beats queued ahead of the lane
plus the job's terms stay below 18, fewer than four jobs are held and the
bank slots are free. The job's fetches then start while the lane still
works on the previous job. The blocks of each job return as one burst at
one beat a cycle, beat 0 before beat 1, to ring slots in dispatch order, a
set latency after each fetch. The latency was swept over 16 to 39 cycles.
This moves the burst against the lane's term schedule through more than one
full term period at every slice count, so the sweep covers each phase.

Each case runs 40 jobs with bank writes, or 16 (field) and 32 (frame)
without. The figure is the mean interval between the last ``out_`` beats of
successive jobs, from job 9 (job 3 without writes) to the next to last job,
because the last job has no successor to slow it.

Results
-------

The summary lines, as printed::

   PROBE SUMMARY MULTIPLIERS=4 block=field parts=1: no bank writes 264.0, bank writes 265.0 to 279.0, mean 271.5 cycles per block over 24 phases
   PROBE SUMMARY MULTIPLIERS=4 block=field parts=2: no bank writes 264.0, bank writes 265.0 to 279.0, mean 271.5 cycles per block over 24 phases
   PROBE SUMMARY MULTIPLIERS=4 block=frame parts=1: no bank writes 128.0, bank writes 128.0 to 128.0, mean 128.0 cycles per block over 24 phases
   PROBE SUMMARY MULTIPLIERS=5 block=field parts=1: no bank writes 231.0, bank writes 237.0 to 249.0, mean 243.9 cycles per block over 24 phases
   PROBE SUMMARY MULTIPLIERS=5 block=field parts=2: no bank writes 240.0, bank writes 253.0 to 266.0, mean 259.6 cycles per block over 24 phases
   PROBE SUMMARY MULTIPLIERS=5 block=frame parts=1: no bank writes 112.0, bank writes 112.0 to 113.9, mean 112.3 cycles per block over 24 phases
   PROBE SUMMARY MULTIPLIERS=6 block=field parts=1: no bank writes 198.0, bank writes 209.0 to 219.0, mean 214.4 cycles per block over 24 phases
   PROBE SUMMARY MULTIPLIERS=6 block=field parts=2: no bank writes 240.0, bank writes 253.0 to 266.0, mean 259.6 cycles per block over 24 phases
   PROBE SUMMARY MULTIPLIERS=6 block=frame parts=1: no bank writes 96.0, bank writes 96.0 to 101.8, mean 98.8 cycles per block over 24 phases

Two cases in full, the slowest phase at 4 slices and the no-write case::

   PROBE MULTIPLIERS=4 block=field parts=2 writes=1 latency=29: 279.0 cycles per block over jobs 9 to 38, 1248 bank reads refused, 63 cycles with a header waiting for its blocks
   PROBE MULTIPLIERS=4 block=field parts=2 writes=0 latency=0: 264.0 cycles per block over jobs 3 to 14, 0 bank reads refused, 0 cycles with a header waiting for its blocks

.. list-table:: Worst blocks, cycles per block and four lanes at 120 MHz
   :header-rows: 1

   * - ``MULTIPLIERS``
     - Field, dense passes
     - Field, no bank writes
     - Field, bank writes
     - Frame, no bank writes
     - Frame, bank writes
     - Four lanes, field, slowest
   * - 4
     - 264
     - 264.0
     - 265.0 to 279.0
     - 128.0
     - 128.0
     - 1.72 M blocks/s
   * - 5
     - 231
     - 240.0 (231.0 with one part)
     - 253.0 to 266.0
     - 112.0
     - 112.0 to 113.9
     - 1.80 M blocks/s
   * - 6
     - 198
     - 240.0 (198.0 with one part)
     - 253.0 to 266.0
     - 96.0
     - 96.0 to 101.8
     - 1.80 M blocks/s

Without bank writes the lane reaches the dense-pass figures exactly, except
for field terms with two parts at 5 and 6 slices. The lane reads two table
rows for each row of such a term's vertical operand, and the term then takes
15 cycles in place of 14 or 12.

A bank write wins the bank over the lane's read, and the read retries in
each following cycle. A burst of 32 writes can therefore hold a term's
block read off for up to 32 cycles, which is longer than the lane's read
runs ahead of its passes. The refused reads grow by about one per job for
each cycle that the burst moves later, until the burst passes the read and
the loss falls back to its lowest. The field block with two-part terms loses
1 to 15 cycles at 4 slices, and 13 to 26 at 5 and 6 slices. The frame block, with 16 beats a
job, loses nothing at 4 slices and up to 5.8 cycles at 6 slices. At the
slowest phase four lanes still give 1.72 M blocks/s in the field worst
case at 4 slices, against the 1.47 M blocks/s needed.

The cycles with a header waiting for its blocks are the first job's start
alone: in every case of the sweep they are the latency plus 34 cycles
(field) or 18 cycles (frame), so no later job waited for its blocks.

Not measured
------------

* ``MULTIPLIERS`` = 2 and 3. Their figures stay those of dense passes.
* Return patterns other than one burst per job at one beat a cycle. A
  memory that returns the beats with gaps, or the other lanes' beats
  between them, spreads the writes and was not simulated.
* Latencies beyond 39 cycles. A longer latency moves the same phases, but
  at some length the next job's blocks land after the lane has finished the
  previous job, and the lane then waits for them. Where that starts was not
  measured.
* The four-lane top. The probe stands in for the job scheduler, reference
  router, residual buffer and collector with its own simple models, and
  the collector's turn-taking between lanes is not modelled.
* Gate-level netlists. The probe runs on the RTL only.
