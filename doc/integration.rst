Integrating Iringa-DMC
======================

Iringa-DMC sits between the variable-length decoder and inverse quantizer of
the front end, the DRAM controller and the display path. It takes macroblock
commands and dequantized reduced residuals from the front end, reads reduced
reference blocks through one read port of the DRAM controller and writes the
finished reduced blocks back through a second port, in the order of the
commands. Software on the AHB fabric loads the shift tables and sets the
picture registers. This note gives what you must do at the chip level for the
engine to work. The ports, formats and registers are in the interface
specification.

Resets
------

The engine has two resets. ``hresetn`` belongs to the fabric and is released on
an ``hclk`` edge. ``core_rst_n`` belongs to the decoder's core clock domain and
may be asserted at any time.

The memory return, writeback, command and residual ports carry no tags. A
return beat is matched to its request by order alone, and the DRAM controller
matches writeback beats to addresses by order alone. So the far side of each
of these ports must be reset together with the engine's core domain:

* Connect ``core_rst_n`` so that it also resets the front end's command and
  residual sources and the two DRAM controller ports that serve the engine.
  The DRAM controller must drop every read that the engine requested before
  the reset, and must not deliver any of its return beats after the reset.
  It must also discard a writeback block of which it has received only the
  first beat.
* Hold ``core_rst_n`` low for at least 40 ns (four ``hclk`` cycles). Shorter
  pulses can be missed by the ``hclk`` side of the register crossing.
* After a core reset, restart the stream at a picture beat, because every
  job in flight, the job numbers and the residual indexes are discarded, and
  the picture registers and ``TBL_VALID`` are cleared. The shift tables keep
  their contents, but software must set ``TBL_VALID`` again before jobs run.
* ``hresetn`` alone stops no decoding. A register or table write that was in
  flight either lands whole or is dropped. Write it again if the AHB
  transfer did not complete with OKAY.

While the core domain is in reset the engine holds ``cmd_ready``, ``res_ready``,
``mrd_ready``, ``mrq_valid`` and ``wb_valid`` low, and answers AHB accesses to
core-side registers with ERROR. ``STATUS`` bit 0 shows when the core domain is
in reset.

Start-up
--------

1. Release ``hresetn`` and ``core_rst_n``.
2. For each table word, write ``TBL_SELECT`` (lane mask 0xF and the word
   index), ``TBL_DATA_LO`` and ``TBL_DATA_HI``. The generator in
   ``model/shift_table.py`` gives the 64 words.
3. Write ``TBL_VALID`` = 0xF.
4. Write ``PIC_STRIDE`` and the ``REF_BASE`` registers of the first picture.
5. Send the picture beat, then the macroblocks.

Pictures
--------

Write the picture registers of the next picture at any time after the
previous picture beat was accepted. They take effect at the next picture
beat, so the last macroblocks of a picture still in the engine keep using
their own references. A write takes effect for a picture only if its AHB
transfer completed before the picture beat was accepted, so let software
finish its register writes before it lets the front end send the picture
beat.

Reference storage
-----------------

Each reduced block takes a 32-byte slot, of which the first 24 bytes hold the
two 96-bit beats. Blocks of a plane lie in raster order, ``PIC_STRIDE`` blocks
per luma row and half as many per chroma row. Frame pictures are stored as
frame blocks. A field picture's prediction reads the reference field at the
``REF_BASE`` of parity ``s``, so a picture that field pictures will reference must
also be stored field by field, each field as its own plane. The writeback
order is the command order, six blocks per macroblock (Y0 to Y3, Cb, Cr), so
the DRAM controller computes the destination addresses itself.

The front end delivers residuals of field-DCT macroblocks already converted
to frame blocks, and resolves skipped macroblocks and dual-prime vectors
before the command port, as the interface specification states.

Clocks and scan
---------------

``core_clk`` and ``hclk`` may run in any phase relation. The engine stops the
clock of each lane while the lane has no work, so the lanes draw little
power while the engine is idle.

In scan shift, set ``scan_en`` and ``test_mode`` to 1 and run both clocks at
25 MHz. Every clock gate is forced open and both reset synchronizers are
bypassed, so the resets are controlled from the pins. The twelve chains are
split by clock domain and by lane, as the port table shows.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff``, one
folder for each level.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - the final layout
   * - ``NAME.lef``
     - the abstract, with the supply pins on the level's top supply layer
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing views, each written in a session with its corner alone and its
       corner's extracted parasitics
   * - ``NAME.v``
     - the netlist with its antenna diodes, without fill cells
   * - ``NAME_CORNER.spef``
     - the parasitics extracted by sign-off at each corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_common.tcl``
     - the constraints of both modes, which source the common file from
       ``constraints/``
   * - ``NAME_ports.csv``
     - every port with its edge, position along the edge, layer and its
       budgets, in ns from the mean clock arrival at the level's registers

The lane's port budgets are those of its functional constraints: 2.0 ns for
``ref_*``, 4.0 ns for the other data ports and ``rst_n``, 1.0 ns for
``clk_en``, and half the period for the scan ports. Its pins are all on its
south edge, in the order that the CSV file gives.
