V1: the lane's views against its netlist on R5's databases
==========================================================

Run V1 times R5's final databases (``r5_budgets.rst``) again to find why the
top's sign-off, which times the lanes through their views, met the core
reset into ``u_lane0/rst_n`` by +0.235 ns while flat timing, which reads
the lanes' netlists, missed it by 0.041 ns. It changes no layout. The fixes
that it led to are in c56f64b, and run R6 builds both levels with them.

The lane's rst_n check without derates
--------------------------------------

R5's lane view gave ``rst_n`` a scalar setup value of 0.84281 ns at the slow
corner (recovery of the queue registers behind it). The view writer was run
again on R5's final lane with the slow corner's extraction, once with the
lane's 5% derates and once with every derate at 1.0: both models give
0.84281 ns, so ``write_timing_model`` leaves ``set_timing_derate`` out.

In the same session, with ``rst_n`` launched at the clock's ideal edge, the
lane's own path is::

    rst_n -> hold18980 (sg13g2_dlygate4sd3_1) ... place17589 -> entry[3].entry_data[6]/RESET_B
    data 2.697 ns derated (2.569 ns without), recovery 0.310 ns,
    capture clock 1.934 ns derated (2.036 ns without)

so the check that flat timing makes needs 2.697 + 0.310 - 1.934 = 1.073 ns
where the view has 2.569 + 0.310 - 2.036 = 0.843 ns. The top derates the
view's delay arcs (clock to output) with its own derates, but not its check
values, so every input check of the view was lenient by 5% of the lane's
data path plus 5% of its clock path.

The fold
--------

``flow/common/view_derates.tcl`` takes each input's worst setup and hold
slack to a register, clock gate or memory pin inside the block, launched
at each clock's ideal edge so that the launch carries no derate, once with
the derates and once without, and adds the difference to that pin's setup
and hold values in the model. On R5's lane::

    Views: derates folded into 310 checks by pin and clock, setup up to +0.267 ns, hold up to +0.240 ns   (slow)
    Views: derates folded into 310 checks by pin and clock, setup up to +0.166 ns, hold up to +0.151 ns   (typ)
    Views: derates folded into 310 checks by pin and clock, setup up to +0.110 ns, hold up to +0.103 ns   (fast)

    pin        setup   hold   (slow, ns)
    rst_n      0.2302  0.1744
    job_valid  0.2632  0.1788
    ref_data[0] 0.1605 0.1605
    clk_en     0.0241  0.0222

``rst_n``'s setup value becomes 1.07301 ns and its hold value 0.91842 ns
(0.74403 before). Only the check values change; the delay arcs and every
other line of the model are the same. The top's own hand-off views go
through the same fold (R5's top at fast: 302 checks, 244 against
``core_clk`` and 58 against ``hclk``; path ends without a capturing clock,
the ``set_max_delay`` paths between the clock domains, give no check).

The top's sign-off on R5 with the folded views
----------------------------------------------

``signoff run signoff/iringa_dmc.toml -D lane_views=... --only
parasitics,slack`` on R5's final top with the folded lane views::

    figures: period_ns=8.333 setup_slack_ns=0.004513 hold_slack_ns=0.013614
    slack max setup 0.004513 u_lane0/rst_n  u_core_reset_sync/u_release/g_bit[0].u_stable/Q   (0.234713 with R5's views)
    slack max setup 0.436581 u_lane2/rst_n
    slack max setup 0.573283 u_lane1/scan_in[1]
    slack min hold  0.199203 u_lane1/ref_valid      (worst hold at a lane pin, fast; flat timing: 0.208)

Flat timing gives -0.041 ns on this path, so 0.046 ns remain between the
view and the netlist. They come from the edge at the pin: the view's check
values are taken at an ideal edge, since the views are written without
port drivers (``write_timing_model`` would add the clock port's driver to
every arc), while the top drives ``rst_n`` with a 0.117 ns edge, which makes
the lane's first cell, the delay cell ``hold18980``, 0.070 ns slower in flat
timing (0.644 ns against 0.574 ns). The model's check values are scalar, so
the top cannot add this itself. It is a known gap of the views, listed
with the open items; flat timing, which reads the netlists, judges it.

Why the reset path is long on both sides
----------------------------------------

On the top's side, two delay cells behind the reset synchronizer
(``hold29303`` and ``hold29304``, 0.751 and 0.643 ns at slow) come from the
hold repair after global routing. They are not in ``4_cts.odb`` and are in
``5_1_grt.odb``. With both removed from R5's ``5_1_grt.odb`` in a scratch
session, the reset's removal checks at the top's own registers fail at
fast::

    u_core_registers/table_valid[1] RESET_B  removal  -0.289 ns (fast)   -0.181 ns (slow)
    u_dispatcher/u_scheduler/g_job_buffer[3].u_beat_queue/count[*]  -0.103 to -0.105 ns (fast)

because the synchronizer's clock reaches it at 1.222 ns (south branch of
the top's tree) and ``table_valid[1]``'s at 1.928 ns (west branch, behind
the top's idle gate and the registers' own gate), at the fast corner. The
lanes' ``rst_n`` keeps 1.09 to 1.36 ns of hold slack there, so the delay
that the repair put on the shared reset root serves only the top's own
registers; a split of the reset tree, or a tree that clocks the
synchronizer no earlier than those registers, would keep it off the lanes'
paths. Neither is in R6.

On the lane's side, the delay cell behind ``rst_n`` (``hold18980``, 0.644
ns) comes from the -0.12 ns minimum of the lane's budget row that ``rst_n``
shared with the band inputs. In R5's flat timing the reset reaches the
lanes no earlier than 1.301 ns after the mean clock arrival at fast (about
0.81 ns without the top's two delay cells), and at most 4.825 ns after it
at slow. ``rst_n`` therefore gets a row of its own, 0.5 to 5.0 ns, and in
shift, where the top bypasses the synchronizer and ``core_rst_n`` is at
rest, no path from the top reaches it. ``make partition-budgets`` with the
new rows on R5's flat timing::

    rst_n   func  input  setup budget   5.000 measured    4.825 margin   0.175 u_lane0/rst_n
    rst_n   func  input  hold  budget   0.500 measured    1.301 margin   0.801 u_lane3/rst_n
    rst_n   shift input  setup budget  12.000 measured  no path
    PARTITION BUDGETS MET

The lane of R5 was built with ``rst_n`` at 4.0 ns and -0.12 ns, so this
verdict is of the windows against the top as built, not of a lane built to
them; R6 builds one.
