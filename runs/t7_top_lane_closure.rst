T7: the lanes' Metal2 and Metal3 closed to the global router
============================================================

Commit 4bf8657. The top was rebuilt from synthesis with four changes that
answered run T6's failures:

* the lanes' views after their ECO round, so that the layout matches the
  lanes' final obstructions;
* the lanes' Metal2 and Metal3 closed to the global router beyond a 10 um
  strip along each port edge, so that no global route drops through a lane's
  solid Metal4 to a free Metal3 track (the cause of T6's 28 shorts);
* a ``sg13g2_buf_8`` in front of each lane output whose farthest load lies
  more than 150 um away (62 outputs), and a buffer at each data input that
  met logic directly (``scan_in[10]`` and ``scan_in[11]``);
* antenna repair after detailed routing again, up to three rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - T6
     - T7
   * - Clock tree, setup / hold (placement parasitics)
     - -0.432 / +0.028 ns
     - -0.188 / +0.036 ns
   * - Global route overflow (Metal3 / Metal5 / total)
     - 37 / 107 / 151
     - 53 / 162 / 220
   * - Repair at global route, setup
     - -0.504 ns, 1,408 endpoints
     - -0.274 ns, 1,561 endpoints
   * - Detailed route, round 0 / round 1
     - 27,927 / not recorded
     - 29,589 / 6,019

The overflow rose by 69 gcells, all on Metal3 and Metal5 beside the residual
buffer's first SRAM, as in T6, and none over the lanes.

The repair at global route was again spent on reset pins. Its worst endpoint
was ``u_core_registers/active_base[80]/RESET_B``, and a probe on T6's
database with the flow's constraints found 1,534 of the 1,596 failing
endpoints at reset pins. The flow left ``test_mode`` free, which hands both
resets through the test bypass to every register, a path that no sign-off
mode times. Hold repair then ended at -0.563 ns on ``scan_en`` into the
scan-enable pins.

The gate simulation's failure (T6) was diagnosed in parallel, and its fix is
an RTL change, so this run could not be signed off against the RTL. It was
stopped by hand in detailed-route round 2, to free the cores for run T8,
which carries both fixes. The layout is kept in the build folder and not
recorded in ``runs/signoff.csv``.
