T12: flat timing excerpts
=========================

Excerpt of ``build/flat_timing/excerpts.rst``, which ``make flat-timing-excerpts``
(``scripts/flat_timing/excerpts.py``) generated from the flat timing of run T12
(the top after its ECO round, the lanes of run L8, extracted parasitics of
both levels). The summary table is copied whole; of the worst paths, the
functional setup path at slow and hold path at fast are kept, shortened.

.. list-table:: Worst slack by mode and corner
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Failing setup endpoints
     - Hold WNS
     - Hold TNS
     - Failing hold endpoints
   * - func
     - slow
     - -0.594
     - -14.214
     - 72
     - -0.085
     - -0.278
     - 7
   * - func
     - typ
     - 1.782
     - 0.000
     - 0
     - -0.092
     - -0.174
     - 6
   * - func
     - fast
     - 2.386
     - 0.000
     - 0
     - -0.105
     - -0.343
     - 16
   * - shift
     - slow
     - 0.632
     - 0.000
     - 0
     - -0.085
     - -0.278
     - 7
   * - shift
     - typ
     - 3.823
     - 0.000
     - 0
     - -0.092
     - -0.174
     - 6
   * - shift
     - fast
     - 5.571
     - 0.000
     - 0
     - -0.105
     - -0.343
     - 16


The func mode at the slow corner
--------------------------------

Worst setup path, slack -0.594 ns. Net lines and the middle of each clock tree are left out.

::

   Startpoint: u_dispatcher/u_generator/item_beat[20]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1984_
             (rising clock gating-check end-point clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.080    0.148    0.111    0.111 ^ core_clk (in)
                      0.149    0.000    0.111 ^ clk_trunk_1/A (sg13g2_buf_16)
                                                (35 clock tree lines left out)
                      0.114    0.017    3.379 ^ clkbuf_3_2__f_u_dispatcher/u_generator/_2308_/A (sg13g2_buf_16)
        8    0.044    0.041    0.154    3.533 ^ clkbuf_3_2__f_u_dispatcher/u_generator/_2308_/X (sg13g2_buf_16)
                      0.042    0.005    3.538 ^ u_dispatcher/u_generator/item_beat[20]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
        5    0.054    0.170    0.502    4.040 v u_dispatcher/u_generator/item_beat[20]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
                      0.170    0.004    4.045 v place24733/A (sg13g2_buf_16)
        6    0.213    0.075    0.200    4.245 v place24733/X (sg13g2_buf_16)
                      0.204    0.098    4.343 v place24732/A (sg13g2_buf_16)
        4    0.101    0.059    0.212    4.554 v place24732/X (sg13g2_buf_16)
                      0.059    0.002    4.557 v u_dispatcher/u_scheduler/_1617_/A (sg13g2_inv_2)
        2    0.028    0.100    0.106    4.662 ^ u_dispatcher/u_scheduler/_1617_/Y (sg13g2_inv_2)
                      0.100    0.001    4.663 ^ fanout29694/A (sg13g2_buf_1)
        8    0.188    1.188    0.931    5.594 ^ fanout29694/X (sg13g2_buf_1)
                      1.189    0.039    5.633 ^ u_dispatcher/u_scheduler/_1619_/B (sg13g2_nand3_1)
        1    0.004    0.235    0.356    5.989 v u_dispatcher/u_scheduler/_1619_/Y (sg13g2_nand3_1)
                      0.235    0.000    5.989 v u_dispatcher/u_scheduler/_1620_/B1 (sg13g2_o21ai_1)
        1    0.005    0.125    0.131    6.120 ^ u_dispatcher/u_scheduler/_1620_/Y (sg13g2_o21ai_1)
                      0.125    0.000    6.120 ^ u_dispatcher/u_scheduler/_1622_/A (sg13g2_nand2_1)
        1    0.012    0.137    0.172    6.292 v u_dispatcher/u_scheduler/_1622_/Y (sg13g2_nand2_1)
                      0.137    0.001    6.293 v u_dispatcher/u_scheduler/_1626_/A (sg13g2_nor2_1)
        1    0.018    0.255    0.278    6.570 ^ u_dispatcher/u_scheduler/_1626_/Y (sg13g2_nor2_1)
                      0.255    0.003    6.573 ^ u_dispatcher/u_scheduler/_1627_/B (sg13g2_nand2_2)
        1    0.010    0.090    0.166    6.739 v u_dispatcher/u_scheduler/_1627_/Y (sg13g2_nand2_2)
                      0.090    0.001    6.740 v u_dispatcher/u_scheduler/_1628_/B (sg13g2_nor2_2)
        1    0.008    0.087    0.112    6.852 ^ u_dispatcher/u_scheduler/_1628_/Y (sg13g2_nor2_2)
                      0.087    0.001    6.853 ^ u_dispatcher/u_scheduler/_1637_/A (sg13g2_nand2_2)
        1    0.007    0.063    0.092    6.945 v u_dispatcher/u_scheduler/_1637_/Y (sg13g2_nand2_2)
                      0.063    0.000    6.945 v u_dispatcher/u_scheduler/_1642_/A (sg13g2_nand2_2)
        2    0.012    0.066    0.073    7.018 ^ u_dispatcher/u_scheduler/_1642_/Y (sg13g2_nand2_2)
                      0.066    0.001    7.019 ^ u_dispatcher/u_scheduler/_1660_/C (sg13g2_nand3_1)
        1    0.038    0.551    0.503    7.522 v u_dispatcher/u_scheduler/_1660_/Y (sg13g2_nand3_1)
                      0.551    0.004    7.526 v u_dispatcher/u_scheduler/wire28857/A (sg13g2_buf_8)
        1    0.056    0.076    0.320    7.847 v u_dispatcher/u_scheduler/wire28857/X (sg13g2_buf_8)
                      0.077    0.007    7.854 v u_dispatcher/u_scheduler/_1661_/A (sg13g2_nand2_2)
        1    0.010    0.054    0.074    7.928 ^ u_dispatcher/u_scheduler/_1661_/Y (sg13g2_nand2_2)
                      0.054    0.001    7.929 ^ u_dispatcher/u_scheduler/_1662_/B (sg13g2_nor2_2)
        2    0.011    0.074    0.067    7.996 v u_dispatcher/u_scheduler/_1662_/Y (sg13g2_nor2_2)
                      0.074    0.001    7.996 v u_dispatcher/u_scheduler/_1663_/C (sg13g2_nor3_2)
        2    0.006    0.120    0.134    8.130 ^ u_dispatcher/u_scheduler/_1663_/Y (sg13g2_nor3_2)
                      0.120    0.000    8.131 ^ u_dispatcher/u_scheduler/rebuffer27953/A (sg13g2_buf_2)
        1    0.012    0.057    0.173    8.303 ^ u_dispatcher/u_scheduler/rebuffer27953/X (sg13g2_buf_2)
                      0.057    0.001    8.304 ^ u_dispatcher/u_scheduler/place21741/A (sg13g2_buf_8)
        8    0.081    0.082    0.155    8.459 ^ u_dispatcher/u_scheduler/place21741/X (sg13g2_buf_8)
                      0.083    0.006    8.465 ^ u_dispatcher/u_scheduler/place21740/A (sg13g2_buf_8)
        3    0.020    0.038    0.138    8.603 ^ u_dispatcher/u_scheduler/place21740/X (sg13g2_buf_8)
                      0.038    0.001    8.604 ^ u_dispatcher/u_scheduler/_2040_/B (sg13g2_nor2_2)
        2    0.023    0.127    0.084    8.688 v u_dispatcher/u_scheduler/_2040_/Y (sg13g2_nor2_2)
                      0.127    0.002    8.689 v u_dispatcher/u_scheduler/place21721/A (sg13g2_buf_8)
        2    0.160    0.132    0.211    8.900 v u_dispatcher/u_scheduler/place21721/X (sg13g2_buf_8)
                      0.169    0.057    8.957 v u_dispatcher/u_scheduler/_2161_/B (sg13g2_nor2_2)
        2    0.027    0.238    0.245    9.202 ^ u_dispatcher/u_scheduler/_2161_/Y (sg13g2_nor2_2)
                      0.238    0.002    9.204 ^ u_dispatcher/u_scheduler/place21676/A (sg13g2_buf_8)
        2    0.061    0.074    0.226    9.430 ^ u_dispatcher/u_scheduler/place21676/X (sg13g2_buf_8)
                      0.077    0.013    9.443 ^ u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/place21675/A (sg13g2_buf_16)
        5    0.217    0.081    0.149    9.591 ^ u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/place21675/X (sg13g2_buf_16)
                      0.217    0.104    9.696 ^ u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/place21674/A (sg13g2_buf_16)
        5    0.027    0.041    0.191    9.887 ^ u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/place21674/X (sg13g2_buf_16)
                      0.041    0.003    9.890 ^ u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1911_/A (sg13g2_nand3_1)
        1    0.004    0.114    0.115   10.006 v u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1911_/Y (sg13g2_nand3_1)
                      0.114    0.000   10.006 v u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/rebuffer28058/A (sg13g2_buf_4)
        4    0.030    0.060    0.182   10.188 v u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/rebuffer28058/X (sg13g2_buf_4)
                      0.060    0.002   10.189 v u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1912_/C (sg13g2_nor3_2)
        1    0.091    0.912    0.743   10.932 ^ u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1912_/Y (sg13g2_nor3_2)
                      0.912    0.019   10.951 ^ u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1984_/GATE (sg13g2_slgcp_1)
                                       10.951   data arrival time

                               8.333    8.333   clock core_clk (rise edge)
                               0.000    8.333   clock source latency
        1    0.077    0.144    0.098    8.431 ^ core_clk (in)
                      0.145    0.000    8.431 ^ clk_trunk_1/A (sg13g2_buf_16)
                                                (29 clock tree lines left out)
                      0.048    0.008   10.702 ^ clkbuf_4_7__f_clk_gate_pad_east_4_net/A (sg13g2_buf_16)
        5    0.080    0.051    0.115   10.817 ^ clkbuf_4_7__f_clk_gate_pad_east_4_net/X (sg13g2_buf_16)
                      0.053    0.007   10.824 ^ u_dispatcher/u_scheduler/g_job_buffer[1].u_beat_queue/_1984_/CLK (sg13g2_slgcp_1)
                              -0.250   10.574   clock uncertainty
                               0.165   10.739   clock reconvergence pessimism
                              -0.382   10.357   library setup time
                                       10.357   data required time
   ---------------------------------------------------------------------------------
                                       10.357   data required time
                                      -10.951   data arrival time
   ---------------------------------------------------------------------------------
                                       -0.594   slack (VIOLATED)

Worst hold path, slack -0.085 ns. Net lines and the middle of each clock tree are left out.

::

   Startpoint: u_lane3/accumulator/out_row[1].row_data[25]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_collector/beat_data[3][73]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.077    0.144    0.098    0.098 ^ core_clk (in)
                      0.145    0.000    0.098 ^ clk_trunk_1/A (sg13g2_buf_16)
                                                (31 clock tree lines left out)
                      0.039    0.003    2.960 ^ u_lane3/clkbuf_3_7__f_accumulator/out_row[1].row_clock/A (sg13g2_buf_16)
        7    0.042    0.038    0.101    3.061 ^ u_lane3/clkbuf_3_7__f_accumulator/out_row[1].row_clock/X (sg13g2_buf_16)
                      0.038    0.003    3.064 ^ u_lane3/accumulator/out_row[1].row_data[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        2    0.061    0.189    0.462    3.526 v u_lane3/accumulator/out_row[1].row_data[25]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                      0.190    0.011    3.538 v u_lane3/output5305/A (sg13g2_buf_2)
        2    0.028    0.093    0.217    3.754 v u_lane3/output5305/X (sg13g2_buf_2)
                      0.093    0.004    3.759 v u_collector/beat_data[3][73]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                        3.759   data arrival time

                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.080    0.148    0.111    0.111 ^ core_clk (in)
                      0.149    0.000    0.111 ^ clk_trunk_1/A (sg13g2_buf_16)
                                                (39 clock tree lines left out)
                      0.115    0.019    3.974 ^ clkbuf_4_14_0_u_collector/_2181_/A (sg13g2_buf_16)
        7    0.046    0.042    0.156    4.129 ^ clkbuf_4_14_0_u_collector/_2181_/X (sg13g2_buf_16)
                      0.042    0.003    4.132 ^ u_collector/beat_data[3][73]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                               0.050    4.182   clock uncertainty
                              -0.088    4.094   clock reconvergence pessimism
                              -0.250    3.844   library hold time
                                        3.844   data required time
   ---------------------------------------------------------------------------------
                                        3.844   data required time
                                       -3.759   data arrival time
   ---------------------------------------------------------------------------------
                                       -0.085   slack (VIOLATED)


The func mode at the fast corner
--------------------------------

Worst setup path, slack 2.386 ns. Net lines and the middle of each clock tree are left out.

::

   Startpoint: wb_ready (input port clocked by core_clk)
   Endpoint: u_collector/_4473_
             (rising clock gating-check end-point clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.069    0.056    0.043    0.043 ^ core_clk (in)
                      0.060    0.000    0.043 ^ clk_trunk_1/A (sg13g2_buf_16)
                                                (36 clock tree lines left out)
        4    0.033    0.018    0.066    1.566 ^ clkbuf_3_1__f_u_dispatcher/u_command_queue/_2294_/X (sg13g2_buf_16)
                      0.018    0.003    1.568 ^ u_dispatcher/u_command_queue/entry[30][19]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                               4.500    6.068 v input external delay
        3    0.160    0.070    0.117    6.185 v wb_ready (in)
                      0.183    0.000    6.185 v input8075/A (sg13g2_buf_1)
        2    0.010    0.031    0.095    6.281 v input8075/X (sg13g2_buf_1)
                      0.032    0.001    6.282 v u_collector/_2860_/A (sg13g2_inv_1)
        2    0.029    0.079    0.075    6.356 ^ u_collector/_2860_/Y (sg13g2_inv_1)
                      0.079    0.003    6.359 ^ u_collector/_2862_/A1 (sg13g2_a21oi_2)
        2    0.032    0.088    0.101    6.460 v u_collector/_2862_/Y (sg13g2_a21oi_2)
                      0.088    0.001    6.461 v load_slew28027/A (sg13g2_buf_8)
        2    0.094    0.038    0.090    6.552 v load_slew28027/X (sg13g2_buf_8)
                      0.042    0.010    6.562 v u_collector/load_slew28026/A (sg13g2_buf_8)
        1    0.118    0.037    0.066    6.628 v u_collector/load_slew28026/X (sg13g2_buf_8)
                      0.082    0.038    6.665 v u_collector/_4473_/GATE (sg13g2_slgcp_1)
                                        6.665   data arrival time

                               8.333    8.333   clock core_clk (rise edge)
                               0.000    8.333   clock source latency
        1    0.066    0.054    0.037    8.370 ^ core_clk (in)
                      0.057    0.000    8.370 ^ clk_trunk_1/A (sg13g2_buf_16)
                                                (29 clock tree lines left out)
                      0.024    0.008    9.333 ^ clkbuf_4_7__f_clk_gate_pad_east_4_net/A (sg13g2_buf_16)
        5    0.070    0.020    0.047    9.380 ^ clkbuf_4_7__f_clk_gate_pad_east_4_net/X (sg13g2_buf_16)
                      0.025    0.007    9.387 ^ u_collector/_4473_/CLK (sg13g2_slgcp_1)
                              -0.250    9.137   clock uncertainty
                               0.000    9.137   clock reconvergence pessimism
                              -0.086    9.051   library setup time
                                        9.051   data required time
   ---------------------------------------------------------------------------------
                                        9.051   data required time
                                       -6.665   data arrival time
   ---------------------------------------------------------------------------------
                                        2.386   slack (MET)

Worst hold path, slack -0.105 ns. Net lines and the middle of each clock tree are left out.

::

   Startpoint: u_lane3/accumulator/out_row[1].row_data[25]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_collector/beat_data[3][73]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.066    0.054    0.037    0.037 ^ core_clk (in)
                      0.057    0.000    0.037 ^ clk_trunk_1/A (sg13g2_buf_16)
                                                (31 clock tree lines left out)
                      0.018    0.003    1.315 ^ u_lane3/clkbuf_3_7__f_accumulator/out_row[1].row_clock/A (sg13g2_buf_16)
        7    0.039    0.016    0.043    1.358 ^ u_lane3/clkbuf_3_7__f_accumulator/out_row[1].row_clock/X (sg13g2_buf_16)
                      0.016    0.003    1.361 ^ u_lane3/accumulator/out_row[1].row_data[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        2    0.050    0.068    0.181    1.541 v u_lane3/accumulator/out_row[1].row_data[25]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                      0.071    0.009    1.551 v u_lane3/output5305/A (sg13g2_buf_2)
        2    0.023    0.034    0.076    1.626 v u_lane3/output5305/X (sg13g2_buf_2)
                      0.035    0.004    1.630 v u_collector/beat_data[3][73]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                        1.630   data arrival time

                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.069    0.056    0.043    0.043 ^ core_clk (in)
                      0.060    0.000    0.043 ^ clk_trunk_1/A (sg13g2_buf_16)
                                                (39 clock tree lines left out)
                      0.059    0.018    1.756 ^ clkbuf_4_14_0_u_collector/_2181_/A (sg13g2_buf_16)
        7    0.044    0.019    0.064    1.821 ^ clkbuf_4_14_0_u_collector/_2181_/X (sg13g2_buf_16)
                      0.019    0.003    1.823 ^ u_collector/beat_data[3][73]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                               0.050    1.873   clock uncertainty
                              -0.040    1.833   clock reconvergence pessimism
                              -0.098    1.734   library hold time
                                        1.734   data required time
   ---------------------------------------------------------------------------------
                                        1.734   data required time
                                       -1.630   data arrival time
   ---------------------------------------------------------------------------------
                                       -0.105   slack (VIOLATED)
