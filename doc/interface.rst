Iringa-DMC interface
====================

Iringa-DMC forms the motion-compensated prediction of a down-converted
MPEG-2 picture in the DCT domain. It reads reference blocks, each the 4 x 4
low-frequency coefficients of an 8 x 8 block, shifts and combines them with
precomputed shift-and-mask matrices, averages the two predictions of a
bidirectional or dual-prime block, adds the dequantized reduced residual and
writes the saturated 12-bit result back. This document gives everything that
is visible at the ports and registers of the top level ``iringa_dmc`` and of
the lane partition ``dmc_lane``. The bit-exact reference model in ``model/``
implements it, and the testbench checks the RTL against that model.

Conventions
-----------

A reduced block holds 16 signed 12-bit coefficients ``c[u][v]``, where ``u`` is
the vertical frequency (row) and ``v`` the horizontal frequency (column). All
signed values are two's complement. ``>>>`` is an arithmetic right shift.
``sat_n(x)`` clamps ``x`` to the signed ``n``-bit range.

A block travels as two 96-bit beats. Beat 0 carries rows 0 and 1, beat 1 rows
2 and 3. Within a beat, coefficient ``c[2b + r][v]`` of beat ``b`` sits at bits
``[12 * (4 * r + v) + 11 : 12 * (4 * r + v)]``. The memory return, residual,
writeback and lane reference beats all use this layout.

The two beats of a memory return need not come in consecutive cycles. Jobs
are dispatched in job order, and a job's first read request follows its
dispatch.

Every valid/ready port transfers a beat in each cycle in which both are high
at the rising edge of its clock. A source keeps its beat stable while valid is
high and ready is low, and never drops valid before the transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - async
     - Core domain reset, active low, asserted asynchronously, released
       through a reset synchronizer
   * - ``hclk``
     - in
     -
     - AHB fabric clock, 100 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - Fabric reset, active low, asserted asynchronously, released on an
       ``hclk`` edge
   * - ``cmd_valid``, ``cmd_data[63:0]``, ``cmd_ready``
     - in, in, out
     - ``core_clk``
     - Command beats (picture, macroblock and vector beats)
   * - ``res_valid``, ``res_data[95:0]``, ``res_ready``
     - in, in, out
     - ``core_clk``
     - Residual beats, two per coded block, in coded-block order
   * - ``mrq_valid``, ``mrq_addr[31:0]``, ``mrq_ready``
     - out, out, in
     - ``core_clk``
     - Memory read requests, one per reference block
   * - ``mrd_valid``, ``mrd_data[95:0]``, ``mrd_ready``
     - in, in, out
     - ``core_clk``
     - Memory read return, two beats per request, in request order
   * - ``wb_valid``, ``wb_last``, ``wb_data[95:0]``, ``wb_ready``
     - out, out, out, in
     - ``core_clk``
     - Finished blocks in job order, two beats each, ``wb_last`` on beat 1
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - Scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - both
     - Scan chains. Chains 0 to 7 are the lanes' (lane ``n`` owns chains
       ``2n`` and ``2n + 1``), 8 to 10 the top's core domain and 11 the top's
       ``hclk`` domain

``mrd_ready`` is low only while the core domain is in reset. The memory side
may hold ``mrd_valid`` high in every cycle, and the engine never stalls the
return stream.

Command beats
-------------

A picture starts with a picture beat. Each macroblock is a macroblock beat
followed by the number of vector beats that it names. Bits ``[63:60]`` give the
kind. A beat of any other kind is accepted and has no effect.

.. list-table:: Picture beat, kind 1
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - ``structure``
     - 3 frame picture, 1 top field picture, 2 bottom field picture
   * - ``[59:2]``
     - reserved
     - write 0

The picture beat copies every picture register (``PIC_STRIDE`` and
``REF_BASE``) from its pending to its active copy. Register writes that
completed on AHB before the picture beat was accepted on the command port
apply to the picture that it starts. Later writes wait for the next picture
beat. The active copy is what every macroblock of the picture uses. At most two
picture beats wait behind the macroblocks of earlier pictures. A third waits
on the command port.

.. list-table:: Macroblock beat, kind 2
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[6:0]``
     - ``mb_x``
     - macroblock column
   * - ``[13:7]``
     - ``mb_y``
     - macroblock row
   * - ``[19:14]``
     - ``cbp``
     - coded block pattern, bit 5 for Y0 down to bit 0 for Cr
   * - ``[20]``
     - ``intra``
     - intra macroblock: zero prediction, every block coded
   * - ``[22:21]``
     - ``kind``
     - 0 frame prediction, 1 field prediction (and dual prime), 2 16 x 8
       prediction
   * - ``[25:23]``
     - ``vectors``
     - number of vector beats that follow, 0 to 4
   * - ``[59:26]``
     - reserved
     - write 0

.. list-table:: Vector beat, kind 3
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[0]``
     - ``dir``
     - 0 forward reference, 1 backward reference
   * - ``[1]``
     - ``s``
     - source field: selects the reference rows of that parity (field
       prediction in a frame picture) or the reference field (field picture)
   * - ``[2]``
     - ``f``
     - output part: field parity (kind 1) or half, 0 upper and 1 lower (kind 2)
   * - ``[16:3]``
     - ``mv_x``
     - horizontal luma vector, signed, in half samples
   * - ``[28:17]``
     - ``mv_y``
     - vertical luma vector, signed, in half lines of the frame (kind 0) or of
       the field (kinds 1 and 2)
   * - ``[59:29]``
     - reserved
     - write 0

The host resolves skipped macroblocks, dual-prime vectors and the chroma
format before the command port. The types are carried as follows.

.. list-table::
   :header-rows: 1

   * - Macroblock
     - ``kind``
     - Vector beats
   * - Intra
     - any, ``intra`` = 1
     - 0
   * - Skipped in a P picture
     - 0
     - one forward vector of zero, ``cbp`` = 0
   * - Skipped in a B picture
     - as the previous macroblock
     - the previous macroblock's vectors, ``cbp`` = 0
   * - Frame prediction, one or two directions
     - 0
     - 1 or 2
   * - Field prediction in a frame picture, one or two directions
     - 1
     - 2 or 4, one per output field and direction
   * - Dual prime in a frame picture
     - 1
     - 4: for each output field ``f``, the same-parity vector (``s`` = ``f``)
       and the opposite-parity vector (``s`` = 1 - ``f``), all ``dir`` = 0
   * - Field picture, field or dual-prime prediction
     - 0
     - 1 or 2, ``s`` selects the reference field
   * - 16 x 8 prediction in a field picture
     - 2
     - 2 or 4, one per half and direction

A macroblock averages two predictions when ``vectors`` is 2 with ``kind`` 0, or
4 with ``kind`` 1 or 2. A non-intra macroblock with no vectors has a zero
prediction. Vector fields that the kind does not use are ignored.

The beats that follow a macroblock beat, as many as its ``vectors`` field
names, are taken as its vector beats whatever their kind bits say. A
``vectors`` value above 4 counts as 4. A vector beat that arrives with no
macroblock waiting has no effect. ``kind`` 3 is taken as 0, and a picture
``structure`` of 0, which is also the value after a core reset, as a frame
picture. In a P field picture, a skipped macroblock's vector has ``s`` equal to
the parity of the current field.

Block jobs
----------

Every macroblock gives six block jobs, in the order Y0, Y1, Y2, Y3, Cb, Cr. Each
job gets the next job number (modulo 256). A job is coded when ``intra`` is set
or its ``cbp`` bit is set, and each coded job takes the next residual index
(the count of coded jobs modulo 256). A job that is not coded carries, in its
header, the index that the next coded job will take. An intra job has no mask
and does not average. Every other job takes its mask and its average flag from
its macroblock's kind and vectors, also when it has no terms. Job numbers and residual indexes restart
from 0 after a core reset only.

Luma block ``i`` has block column ``bx = 2 * mb_x + (i & 1)`` and block row
``by = 2 * mb_y + (i >> 1)`` in the luma plane. Chroma blocks have ``bx = mb_x``
and ``by = mb_y`` in their plane. Chroma vectors are the luma vectors halved
with the quotient truncated toward zero, in both directions and for every
kind.

Positions are measured in quarter samples of the reduced grid, which are half
samples of the full-resolution picture. So a vector component in half samples
is also the reduced displacement in quarter samples, and a block is 16 quarter
samples wide.

Horizontal terms
~~~~~~~~~~~~~~~~

For a vector with horizontal component ``x`` (luma or chroma as above), let
``X = 16 * bx + x``, the anchor column ``ax = X >>> 4`` and the offset
``kx = X & 15``. The left block is column ``ax`` with matrix ``U(kx)``. When
``kx`` is not 0 the right block, column ``ax + 1``, joins with matrix ``L(kx)``.

Vertical terms, frame and 16 x 8 vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For kinds 0 and 2, ``Y = 16 * by + y``, ``ay = Y >>> 4`` and ``ky = Y & 15``. The
upper block is row ``ay`` with ``U(ky)``, and when ``ky`` is not 0 the lower
block, row ``ay + 1``, joins with ``L(ky)``. Each vertical block pairs with each
horizontal block, so a vector gives 1, 2 or 4 terms.

Vertical terms, field vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Kind 1 takes output rows of parity ``f`` from reference rows of parity ``s``. With
``y`` the vertical component in quarter lines of the reduced field,
``yi = y >>> 2`` and ``phi = y & 3``, output row ``i`` (of parity ``f``) is
``(4 - phi) / 4`` times reference row ``i + d`` plus ``phi / 4`` times reference
row ``i + d + 2``, where ``d = 2 * yi + s - f`` frame rows. Rows count from the
top of the output block, so reference row ``r`` is absolute row ``4 * by + r``.

The two parts are integer row shifts. For a whole shift of ``e`` rows relative
to a block that starts at row ``4 * b``, the block's matrix ``M(e)`` is
``U(4 * e)`` for ``e`` in 0 to 3, ``L(4 * (e + 4))`` for ``e`` in -3 to -1, and
zero otherwise. The rows that parity ``f`` reads lie in blocks ``b0`` and
``b0 + 1``, where ``b0 = (4 * by + f + d) >>> 2``. For each of the two blocks ``b``
the vertical operand has part 1 ``M(4 * by + d - 4 * b)`` with weight
``4 - phi`` and, when ``phi`` is not 0, part 2 ``M(4 * by + d + 2 - 4 * b)`` with
weight ``phi``. A block gives a term only when one of its parts with a
non-zero weight reads the block for an output row of parity ``f``, that is
when ``0 <= i + e <= 3`` for the part's shift ``e`` and some ``i`` in ``f`` and
``f + 2``. This drops the lower block of a whole-line vector whose rows all lie
in the upper one, which also keeps the reads inside the reference picture.
Each vertical block pairs with each horizontal block, so a field vector gives
up to 4 terms.

These operands also fill rows of the other parity, and those rows are wrong.
The mask pass below removes them.

Term order and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job's terms follow the macroblock's vector beats in order. Within a vector
they run upper-left, upper-right, lower-left, lower-right, so the vertical
block is the outer loop. Each term adds into one of two accumulators, ``F0`` and ``F1``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Blocks
     - Target
     - Mask
   * - 0 frame
     - all
     - ``F1``
     - none
   * - 1 field
     - all
     - ``F0`` for ``f`` = 0, ``F1`` for ``f`` = 1
     - parity
   * - 2 16 x 8
     - luma, only vectors with ``f`` = ``i >> 1``
     - ``F1``
     - none
   * - 2 16 x 8
     - chroma, all vectors
     - ``F0`` for ``f`` = 0, ``F1`` for ``f`` = 1
     - half

A luma block of kind 2 averages when two of the vectors have its half. A job
has at most 16 terms (four vectors of four terms).

Reference addresses
~~~~~~~~~~~~~~~~~~~

A term's reference block, at its column (``ax`` or ``ax + 1``) and its row
(``ay`` or ``ay + 1``, or for a field vector ``b0`` or ``b0 + 1``), is read from byte address
``REF_BASE[dir][p][plane] + 32 * (row * stride + column)``, modulo 2^32.
``stride`` is ``PIC_STRIDE`` for luma and ``PIC_STRIDE >> 1`` for chroma. The
parity index ``p`` is ``s`` in a field picture and 0 in a frame picture. The
engine does not clip. The host keeps every vector inside the reference
picture, as MPEG-2 requires.

Every term reads its own block, so the engine issues exactly one read request
per term, in the term order of each job and in job order. The memory returns
the block as two beats, rows 0 and 1, then rows 2 and 3.

Prediction arithmetic
---------------------

Shift matrices
~~~~~~~~~~~~~~

``C`` is the orthonormal 4-point DCT-II matrix. ``S(k)`` is the 4 x 4 spatial
matrix that takes output sample ``i`` from position ``p = i + k / 4`` of the upper
(left) block by linear interpolation: weight ``1 - frac(p)`` on sample
``floor(p)`` and ``frac(p)`` on sample ``floor(p) + 1``, dropping samples past 3.
``U(k) = C S(k) C^T`` for ``k`` in 0 to 15. The lower (right) block's matrix is
``L(k)[r][c] = (-1)^(r + c) U(16 - k)[r][c]`` for ``k`` in 1 to 15, because
reversing the four samples of a block turns the DCT's odd basis functions
over. ``L(0)`` is zero.

The shift table of every lane holds ``U(0)`` to ``U(15)``, rounded to 16-bit
signed values with 14 fraction bits. Word ``4 * k + r`` holds row ``r`` of
``U(k)``, with ``U(k)[r][c]`` at bits ``[16 * c + 15 : 16 * c]``. Software
loads the table. Table entries lie in -32767 to 32767.
``model/shift_table.py`` generates the table and reports its precision.

The two mask matrices are ``MP = C diag(1, 0, 1, 0) C^T`` (parity, keeps the
even output rows) and ``MH = C diag(1, 1, 0, 0) C^T`` (half, keeps the upper two
rows), rounded to the same format. They are constants of the lane.

.. list-table:: Mask constants (value times 2^14)
   :header-rows: 1

   * - Mask
     - Row 0
     - Row 1
     - Row 2
     - Row 3
   * - ``MP``
     - 8192, 3135, 0, 7568
     - 3135, 8192, 7568, 0
     - 0, 7568, 8192, -3135
     - 7568, 0, -3135, 8192
   * - ``MH``
     - 8192, 7568, 0, -3135
     - 7568, 8192, 3135, 0
     - 0, 3135, 8192, 7568
     - -3135, 0, 7568, 8192

Term
~~~~

A term has a reference block ``B`` (12-bit coefficients), a vertical operand
built from up to two table matrices ``A1`` and ``A2`` with weights
``w1 = 4 - phi`` and ``w2 = phi``, and a horizontal matrix ``H``. ``A1`` or ``A2``
is zero where its part is absent. Frame terms have ``phi`` = 0.

.. code-block:: text

   V[i][m] = (w1 * A1[i][m] + w2 * A2[i][m] + 2) >>> 2
   T[i][j] = sat16((sum over m of V[i][m] * B[m][j] + 2^11) >>> 12)
   R[i][j] = (sum over m of T[i][m] * H[j][m] + 2^13) >>> 14
   F[i][j] = F[i][j] + R[i][j]          (F0 or F1, 24 bits)

``T`` has 2 fraction bits. ``F0`` and ``F1`` are 24-bit and cleared at the start
of each job. They cannot overflow: every ``|R|`` is below 2^18 and a job has
at most 16 terms, so ``|F0|`` and ``|F1|`` stay below 2^22, and a lane may keep
``F0 - F1`` in place of ``F0``.

Completion
~~~~~~~~~~

After the last term, a job with a mask forms

.. code-block:: text

   D[m][j] = sat16(F0[m][j] - F1[m][j])
   X[i][j] = (sum over m of M[i][m] * D[m][j] + 2^13) >>> 14
   P = F1 + X

with ``M`` = ``MP`` or ``MH``. A job without a mask has ``P = F1``. Then

.. code-block:: text

   pred[i][j] = (P[i][j] + 4) >>> 3      when the job averages two predictions
   pred[i][j] = (P[i][j] + 2) >>> 2      otherwise
   out[i][j]  = sat12(pred[i][j] + res[i][j])

where ``res`` is the job's residual block, or zero when the job is not coded.
An intra job has no terms, so its result is its residual.

Throughput
~~~~~~~~~~

A multiplier slice forms two products and their sum in a cycle. A pass has
16 outputs of four taps, so 32 steps. The lane may skip a step whose two
matrix entries are both zero. The cycle counts are those of dense passes. A
term takes a row pass and a column pass, and a job with a mask one more pass.
With ``M`` slices a dense pass takes ``ceil(32 / M)`` cycles. At ``M`` = 4 a
lane retires a dense term every 16 cycles. The worst frame-predicted block
(bidirectional, four terms per direction) takes 128 cycles, and the worst
field-predicted block (16 terms and a mask pass) 264 cycles, or up to 279
cycles while the top writes reference blocks into the lane's banks, because a
bank write that meets the lane's read can delay a term (run Q1). Four lanes
then give 3.75 and 1.72 M blocks/s, against 1.47 M blocks/s for 1080-line
4:2:0 at 30 frames/s. With 3 slices the field case gives 1.32 M blocks/s, so
``MULTIPLIERS`` must be 4 or more.

Residual buffer
---------------

Residual beats fill 256 slots in arrival order, two beats a slot. A slot has a
present bit that its second beat sets and the lane's read clears. The
residual of index ``r`` lives in slot ``r``. Outside core reset, ``res_ready`` is
high exactly when the slot that the next beat would fill has its present bit
clear, so residual can run up to 256 blocks ahead of its commands. A coded job reads its slot only
once the present bit is set, so residual can also arrive after its command.

Collector and job limit
-----------------------

A lane writes each finished block into the collector slot of its job number.
The collector sends blocks out in job-number order, two beats each. The
dispatcher issues job ``n`` only after job ``n - 256`` has left on the writeback
port, so that no two jobs in flight share a collector slot or a residual
slot.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Bank write and lane read of the same bank in one cycle
     - The write goes first, and the read follows in the first cycle without
       a write. A bank write that meets the lane's read can delay a term.
   * - Table write while the lane runs a job
     - The write waits until every job dispatched to that lane before it has
       left the collector. Jobs for that lane wait until the write has landed.
       A job uses the table as it was at its dispatch.
   * - Residual before its command
     - Stored, present bit set, read when the job runs.
   * - Residual after its command
     - The job waits in its lane for the present bit.
   * - Job number or residual index wrap
     - Job ``n`` waits until job ``n - 256`` has been written back.
   * - Collector slot reuse
     - Covered by the same rule.
   * - Two lanes finishing in one cycle
     - The collector takes one lane's beat per cycle. The other waits, with
       its clock still enabled.
   * - AHB access to a core-side register while the core domain is in reset
     - ERROR response, and a write has no effect.
   * - AHB write to a core-side register while a picture runs
     - Lands in the pending copy, applied at the next picture beat.
   * - The order in which lanes take jobs
     - Free. Results leave in job order whatever the lane.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[15:0]``. Only 32-bit accesses
(``ahb_hsize`` = 2) to the addresses below are accepted. Any other access gets
an ERROR response, as does any access to a core-side register while the core
domain is in reset. A core-side access completes after a request and
acknowledge handshake with the core domain, so it takes wait states. Bursts are
taken as single transfers. ``ahb_hprot`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Offset
     - Name
     - Access
     - Side
     - Function
   * - 0x000
     - ``ID``
     - RO
     - ``hclk``
     - 0x444D_4301
   * - 0x004
     - ``STATUS``
     - RO
     - ``hclk``
     - bit 0: core domain in reset, as seen by the ``hclk`` domain
   * - 0x010
     - ``PIC_STRIDE``
     - RW
     - core
     - bits [7:0]: luma blocks per row (pending copy; reads return it)
   * - 0x020 + 4 * (6 * dir + 3 * p + plane)
     - ``REF_BASE``
     - RW
     - core
     - byte address of the reference plane, bits [4:0] read as 0 and ignore
       writes;
       ``plane`` 0 luma, 1 Cb, 2 Cr (pending copy)
   * - 0x080
     - ``TBL_SELECT``
     - RW
     - ``hclk``
     - bits [3:0]: lane mask, bits [13:8]: table word. No reset
   * - 0x084
     - ``TBL_DATA_LO``
     - RW
     - ``hclk``
     - table word bits [31:0]. No reset
   * - 0x088
     - ``TBL_DATA_HI``
     - WO
     - core
     - table word bits [63:32]; the write sends the whole word to the lanes in
       the mask
   * - 0x090
     - ``TBL_VALID``
     - RW
     - core
     - bits [3:0]: table valid per lane. Cleared by core reset. Jobs go only
       to lanes whose bit is set
   * - 0x0A0
     - ``ENGINE``
     - RO
     - core
     - bit 0: idle, 0 from the moment a command beat is taken (including a
       macroblock beat waiting for its vector beats) until its jobs have
       been written back, bits [31:16]: jobs written back, modulo 2^16

Register bits that the table does not name read as 0 and ignore writes.
Reads of a write-only register return 0, and a write to a read-only register
completes with OKAY and has no effect. A ``TBL_DATA_HI`` write ends OKAY only
once its word is in the shift table of every lane in its mask. It first waits
for the previous word and for the jobs in flight in those lanes to be written
back. ``STATUS`` bit 0 follows the core domain's reset through a two-stage
``hclk`` synchronizer, and ``ENGINE`` is sampled when the core side takes the
read.

A core-side access takes at most 4 ``hclk`` cycles plus 3 ``core_clk`` cycles
of wait states (5 ``core_clk`` cycles for a picture-register write), which is
6 (8) at the rated clocks, and up to 2 ``hclk`` plus 3 ``core_clk`` cycles
more when it follows another core-side access closely. A ``TBL_DATA_HI``
write is the exception to this bound. With the lanes idle it takes 4
``core_clk`` cycles more than another core-side write while the lanes' clocks
run, and 7 more while they are stopped. After ``hresetn`` alone, the first
core-side access may take up to four more wait states.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 4 ``hclk`` cycles (40 ns)
     - Clears the core domain and the lanes: work in flight, job numbers,
       residual indexes, present bits, picture registers (both copies) and
       ``TBL_VALID``. Ports go idle as below. The ``hclk`` side of the register
       crossing is cleared through a synchronizer, so an AHB access that waits
       on the core ends with ERROR, or with OKAY when the core side took it
       before the reset, a read then returning the value from before the
       reset. A core reset during a ``TBL_DATA_HI`` write ends it with
       ERROR, or with OKAY when its word was already in every lane in its
       mask. After ERROR its word may be in the tables of some, all or none
       of the lanes in its mask, and software writes it again. SRAM contents,
       including the shift tables, are kept.
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles (40 ns)
     - Clears the AHB slave and the ``hclk`` side of the crossing. The core
       side of the crossing is cleared through a synchronizer, so a register
       or table write in flight lands whole or not at all. Decoding goes on.
       ``TBL_SELECT`` and ``TBL_DATA_LO`` keep their values. A ``hresetn``
       in the data phase of a write to either leaves it at its old value or
       the written one.
   * - Both
     - as above
     - Both effects.

Each reset enters the other domain through a synchronizer that passes both its
assertion and its release, and acts there as a synchronous clear, so a
running domain never sees a register cleared between its clock edges. The
minimum length covers two ``hclk`` edges into the synchronizer, which is the
slower path. From the moment ``core_rst_n`` falls until the core domain leaves
reset, ``cmd_ready``, ``res_ready``, ``mrd_ready``, ``mrq_valid`` and ``wb_valid``
are low. The core reset synchronizer has two stages. ``hresetn`` is asserted
asynchronously. While it is low, ``ahb_hreadyout`` is high and ``ahb_hresp``
low, from the moment it falls. An address phase presented in
the first cycle in which ``hresetn`` is high is taken at the end of that cycle.
A core-side access that starts after ``STATUS`` bit 0 reads 1 gets ERROR. The AHB slave takes a
transfer in the first ``hclk`` cycle after ``hresetn`` rises. The command port
can take a beat from the fourth rising edge of ``core_clk`` after
``core_rst_n`` rises (the second with ``test_mode`` at 1), and ``core_rst_n``
must stay high for 8 ``core_clk`` cycles before the first command for
``TBL_VALID`` to be writable.

With ``test_mode`` at 1 and ``scan_en`` at 0, the engine works as in functional
mode, except that ``core_rst_n`` bypasses the core reset synchronizer: the
core domain leaves reset as the pin rises. Its timing is not constrained, so
in scan shift and capture both resets are held high.

The far sides of the core domain's ports (front end and DRAM controller
ports) are reset together with it, because no return or writeback beat
carries a tag. A core reset discards all work in flight, and the host restarts
at a picture beat.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``rst_n``
     - in
     - Clock, and the top's synchronized core reset (asynchronous assert)
   * - ``clk_en``
     - in
     - Enable of the lane's root clock gate, from a top flip-flop
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - Scan
   * - ``ref_valid``, ``ref_addr[8:0]``, ``ref_data[95:0]``
     - in
     - Bank write: ``ref_addr`` = 2 * slot + beat. Row 0 or 2 goes to bank 0,
       row 1 or 3 to bank 1. No ready
   * - ``job_valid``, ``job_data[31:0]``, ``job_ready``
     - in, in, out
     - A job header beat followed by its term beats. The top drives no
       ``job_valid`` while ``rst_n`` is low, so ``job_ready`` is free then
   * - ``rsd_req_valid``, ``rsd_req_index[7:0]``, ``rsd_req_ready``
     - out, out, in
     - Residual read request
   * - ``rsd_valid``, ``rsd_data[95:0]``
     - in
     - Residual return: two consecutive beats, a fixed number of cycles
       after the request
   * - ``out_valid``, ``out_job[7:0]``, ``out_last``, ``out_data[95:0]``,
       ``out_ready``
     - out, out, out, out, in
     - Result beats to the collector. A lane sends its results in the order
       it took the jobs, the two beats of a job together
   * - ``tbl_valid``, ``tbl_addr[5:0]``, ``tbl_data[63:0]``
     - in
     - Table word write, one cycle, only while the lane holds no job

.. list-table:: Job header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - job number
   * - ``[15:8]``
     - residual index
   * - ``[16]``
     - coded
   * - ``[17]``
     - average two predictions
   * - ``[19:18]``
     - mask: 0 none, 1 parity ``MP``, 2 half ``MH``
   * - ``[24:20]``
     - term count, 0 to 16
   * - ``[31:25]``
     - 0

.. list-table:: Term beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - bank slot of the reference block
   * - ``[8]``
     - accumulator: 0 ``F0``, 1 ``F1``
   * - ``[12:9]``, ``[13]``, ``[14]``
     - part 1: offset ``k``, lower (``L(k)`` in place of ``U(k)``), present
   * - ``[18:15]``, ``[19]``, ``[20]``
     - part 2: offset, lower, present
   * - ``[22:21]``
     - ``phi``, the weight of part 2 in quarters
   * - ``[26:23]``, ``[27]``
     - horizontal offset ``kx``, right block (``L(kx)``)
   * - ``[31:28]``
     - 0

The top allocates the bank slots of each lane as a ring, one slot per term, in
dispatch order, and sends a lane's reference blocks in that order, beat 0 of
each block before its beat 1. It rewrites a slot only after the job that used
it has sent its last ``out_`` beat. The lane
counts landed blocks and starts a job once all of its blocks have landed.
The top raises ``clk_en`` at least two cycles before any transfer to the lane,
and keeps it high while the lane holds a job, a fetch for it is outstanding or
a table write for it is pending, and for four cycles after.

A lane holds a job from its header beat until the collector has taken the
job's last ``out_`` beat. The lane may hold back a job's term beats until all
of its blocks have landed, so the top issues a job's reads without waiting
for the lane to take its term beats. The lane asks for one job's residual at a
time. The two ``rsd_valid`` beats come only in answer to a request.
``rsd_valid`` is high at the second and third rising edges of ``core_clk``
after the edge that takes the request. The lane presents at
most one ``out_`` beat every two cycles. In a job without a mask, terms with
accumulator 0 do not change the result. The order of the steps within a pass,
and how steps with zero entries are skipped, are the lane's own choice, since
the result does not depend on them.
