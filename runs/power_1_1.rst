Power breakdown of release 1.1
==============================

Read from the lane's sign-off in ``build/signoff/read_lane`` and the top's in ``build/signoff_runs/reschen_raw_eco1.release``, on the ``workload`` run at corner ``typ_1p20V_25C``.

The lane's figures are those of run R6, and the top's are those of run X4.
Each report lists the hashes of the database, GDS and synthesized netlist that it judged, and they equal those of the files in the build folder, which the release runs T24 and T25 rebuilt byte-equal to R6 and X4.
Every figure below comes from those two reports, from the bench's ``workload`` run with the down-bus monitor, and from the two window runs.
The tables were written by ``make power-breakdown``, and ``make power-breakdown-fails`` shows the script stopping on the lane's report with ``clock_power_mw`` taken out.
The sign-off's activity comes from a run without cell delays, so glitch power is left out of every figure.
The lane's figures are those of lane 0, the copy that the lane's sign-off measures.

The replay window runs from case cycle 0 to the end of the case.
The description of the generated cases puts case cycle 0 exactly 2,048 clk cycles after the first rising edge at which ``rst_n`` is high, and the bench replays the 45,200 cycles that the case's ``params.hex`` gives, then holds the inputs idle for 2,000 cycles and reads the counters.
The monitor counts clk edges from that edge (edge 14) and takes the times of edges 2,062 and 47,262, 17,926.804 ns and 410,986.004 ns.
The bench's half period of 4.3475 ns becomes 4.348 ns at its 1 ps precision, so a cycle lasts 8.696 ns in simulation.
The bench around release 1.0's top RTL, which the lane's configuration simulates, gives the same edges and times.
The study configurations include each level's configuration unchanged and add only ``[power] from_ns`` and ``to_ns``, and ``signoff validate`` accepts both.
Before the window runs, ``signoff run --only power`` on the unchanged configurations gave 14.922652 and 84.039204 mW, with activity files byte-equal to those of R6 and X4, so the current bench replays the workload of R6 and X4.

Sign-off figures
----------------

The top counts each of its 4 lanes at the lane's own 14.9227 mW, inside its macro figure. Its own part is the top less 4 lane figures.

.. list-table::
   :header-rows: 1

   * - figure
     - lane (mW)
     - lane share
     - top (mW)
     - top's own part (mW)
     - own part share
   * - total
     - 14.9227
     - 100.0%
     - 84.0392
     - 24.3486
     - 100.0%
   * - internal
     - 10.7802
     - 72.2%
     - 19.0589
     - 19.0589
     - 78.3%
   * - switching
     - 4.1377
     - 27.7%
     - 5.2836
     - 5.2836
     - 21.7%
   * - leakage
     - 0.0047
     - 0.0%
     - 0.0061
     - 0.0061
     - 0.0%
   * - clock network
     - 5.3085
     - 35.6%
     - 9.3084
     - 9.3084
     - 38.2%
   * - sequential
     - 6.7749
     - 45.4%
     - 13.6813
     - 13.6813
     - 56.2%
   * - combinational
     - 2.7163
     - 18.2%
     - 1.1363
     - 1.1363
     - 4.7%
   * - macro
     - 0.1229
     - 0.8%
     - 59.9133
     - 0.2226
     - 0.9%

Units and kinds of cell
-----------------------

Lane, by unit. Cells that the flow placed at the level's own top, the clock tree among them, stand as top-level cells, and fill and antenna cells are left out:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - mW
     - share
   * - top-level cells
     - 1,540
     - 5.6163
     - 37.6%
   * - ``u_equalizer``
     - 5,977
     - 2.8207
     - 18.9%
   * - ``u_store``
     - 6,921
     - 2.7005
     - 18.1%
   * - ``u_detector_odd``
     - 740
     - 1.0729
     - 7.2%
   * - ``u_detector_even``
     - 742
     - 1.0600
     - 7.1%
   * - ``u_framer``
     - 326
     - 0.5056
     - 3.4%
   * - ``u_compare``
     - 941
     - 0.3614
     - 2.4%
   * - ``u_regs``
     - 601
     - 0.3181
     - 2.1%
   * - ``u_decoder``
     - 338
     - 0.1798
     - 1.2%
   * - ``u_output``
     - 358
     - 0.1758
     - 1.2%
   * - ``u_input``
     - 14
     - 0.1012
     - 0.7%
   * - ``u_reset``
     - 8
     - 0.0102
     - 0.1%

Lane, by kind of cell. The four clock kinds add up to 5.3085 mW, the sign-off's clock network figure (5.3085 mW):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - mW
     - of it switching (mW)
     - share
   * - clock buffers
     - 546
     - 4.6813
     - 2.0339
     - 31.4%
   * - clock gates
     - 71
     - 0.1258
     - 0.0014
     - 0.8%
   * - clock tree dummy loads
     - 156
     - 0.3076
     - 0.0000
     - 2.1%
   * - clock tree delay buffers
     - 16
     - 0.1938
     - 0.0591
     - 1.3%
   * - scan flops
     - 2,167
     - 6.6930
     - 0.3419
     - 44.9%
   * - SRAMs
     - 2
     - 0.1229
     - 0.0006
     - 0.8%
   * - port buffers
     - 127
     - 0.0262
     - 0.0073
     - 0.2%
   * - repair buffers
     - 2,059
     - 0.4522
     - 0.3664
     - 3.0%
   * - hold buffers
     - 142
     - 0.0292
     - 0.0049
     - 0.2%
   * - spare cells
     - 153
     - 0.0819
     - 0.0000
     - 0.5%
   * - other logic
     - 12,470
     - 2.2088
     - 1.3224
     - 14.8%
   * - tie, fill and antenna cells
     - 38,949
     - 3.48e-05
     - 0.0000
     - 0.0%

Top's own part, by unit. Cells that the flow placed at the level's own top, the clock tree among them, stand as top-level cells, and fill and antenna cells are left out:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - mW
     - share
   * - top-level cells
     - 2,482
     - 9.8912
     - 40.6%
   * - ``u_rewrite_output``
     - 9,732
     - 5.1865
     - 21.3%
   * - ``u_rewrite_buffer``
     - 6,466
     - 4.8778
     - 20.0%
   * - ``u_lane_counters``
     - 4,029
     - 2.9422
     - 12.1%
   * - ``u_write_distributor``
     - 1,428
     - 0.8237
     - 3.4%
   * - ``u_register_bridge``
     - 848
     - 0.5074
     - 2.1%
   * - ``u_ahb_slave``
     - 193
     - 0.0995
     - 0.4%
   * - ``u_lane_reset``
     - 8
     - 0.0101
     - 0.0%
   * - ``u_channel_reset``
     - 8
     - 0.0101
     - 0.0%

Top's own part, by kind of cell. The four clock kinds add up to 9.3084 mW, the sign-off's clock network figure (9.3084 mW):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - mW
     - of it switching (mW)
     - share
   * - clock buffers
     - 541
     - 8.9638
     - 4.3832
     - 36.8%
   * - clock tree dummy loads
     - 153
     - 0.3065
     - 0.0000
     - 1.3%
   * - clock tree delay buffers
     - 13
     - 0.0380
     - 0.0093
     - 0.2%
   * - scan flops
     - 3,087
     - 13.5470
     - 0.0602
     - 55.6%
   * - SRAMs
     - 2
     - 0.2226
     - 0.0012
     - 0.9%
   * - port buffers
     - 351
     - 0.1971
     - 0.1334
     - 0.8%
   * - repeaters on lane nets
     - 752
     - 0.2288
     - 0.1770
     - 0.9%
   * - repair buffers
     - 3,496
     - 0.4493
     - 0.3603
     - 1.8%
   * - hold buffers
     - 139
     - 0.0123
     - 0.0034
     - 0.1%
   * - spare cells
     - 252
     - 0.1343
     - 6.09e-07
     - 0.6%
   * - other logic
     - 13,624
     - 0.2486
     - 0.1556
     - 1.0%
   * - tie, fill and antenna cells
     - 142,940
     - 0.0002
     - 0.0000
     - 0.0%

The top's repeaters on lane nets are its repair buffers on the nets of a lane pin, found by following each pin's net through buffers in the final netlist. By the lane port that they serve:

.. list-table::
   :header-rows: 1

   * - lane port
     - repeaters
     - mW
   * - ``wc_data``
     - 219
     - 0.0868
   * - ``vf_data``
     - 388
     - 0.0760
   * - ``adc_data``
     - 25
     - 0.0600
   * - ``vf_valid``
     - 3
     - 0.0047
   * - ``wc_kind``
     - 6
     - 0.0005
   * - ``wc_valid``
     - 6
     - 0.0003
   * - ``vf_ready``
     - 7
     - 0.0002
   * - ``vf_kind``
     - 7
     - 0.0001
   * - ``scan_in``
     - 39
     - 2.13e-05
   * - ``scan_out``
     - 31
     - 1.40e-05
   * - ``scan_en``
     - 11
     - 3.73e-06
   * - ``test_mode``
     - 3
     - 2.37e-06
   * - ``rst_n``
     - 5
     - 2.07e-06
   * - ``adc_valid``
     - 2
     - 1.63e-06

Largest instances and nets
--------------------------

Lane, the twenty instances that take the most:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - kind
     - mW
     - internal (mW)
     - switching (mW)
   * - ``u_store/g_bank[0].u_sram/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - SRAMs
     - 0.0618
     - 0.0612
     - 0.0003
   * - ``u_store/g_bank[1].u_sram/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - SRAMs
     - 0.0611
     - 0.0604
     - 0.0003
   * - ``clkbuf_5_20_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0316
     - 0.0090
     - 0.0226
   * - ``clkbuf_5_26_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0281
     - 0.0089
     - 0.0192
   * - ``clkbuf_5_30_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0281
     - 0.0089
     - 0.0192
   * - ``clkbuf_5_14_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0279
     - 0.0089
     - 0.0190
   * - ``clkbuf_5_0_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0273
     - 0.0089
     - 0.0184
   * - ``clkbuf_5_3_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0270
     - 0.0089
     - 0.0181
   * - ``clkbuf_5_15_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0265
     - 0.0089
     - 0.0176
   * - ``clkbuf_5_16_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0260
     - 0.0088
     - 0.0172
   * - ``clkbuf_5_8_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0259
     - 0.0088
     - 0.0171
   * - ``clkbuf_5_10_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0254
     - 0.0088
     - 0.0166
   * - ``clkbuf_5_5_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0252
     - 0.0088
     - 0.0164
   * - ``clkbuf_5_7_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0249
     - 0.0088
     - 0.0161
   * - ``clkbuf_5_13_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0247
     - 0.0088
     - 0.0159
   * - ``clkbuf_5_17_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0246
     - 0.0088
     - 0.0158
   * - ``clkbuf_5_12_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0244
     - 0.0088
     - 0.0156
   * - ``clkbuf_5_29_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0241
     - 0.0088
     - 0.0153
   * - ``clkbuf_5_18_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0240
     - 0.0088
     - 0.0152
   * - ``clkbuf_5_11_0_clk_regs``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0236
     - 0.0088
     - 0.0148

Lane, the twenty nets that take the most switching power, which the sign-off books on the net's driver. Nets driven by a port or by a macro with several outputs are left out. The toggle rate is the driver's, in transitions per clk cycle:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - kind
     - switching (mW)
     - toggles per cycle
   * - ``clknet_5_20_0_clk_regs``
     - ``clkbuf_5_20_0_clk_regs/X``
     - clock buffers
     - 0.0226
     - 2.000
   * - ``clknet_5_26_0_clk_regs``
     - ``clkbuf_5_26_0_clk_regs/X``
     - clock buffers
     - 0.0192
     - 2.000
   * - ``clknet_5_30_0_clk_regs``
     - ``clkbuf_5_30_0_clk_regs/X``
     - clock buffers
     - 0.0192
     - 2.000
   * - ``clknet_5_14_0_clk_regs``
     - ``clkbuf_5_14_0_clk_regs/X``
     - clock buffers
     - 0.0190
     - 2.000
   * - ``clknet_5_0_0_clk_regs``
     - ``clkbuf_5_0_0_clk_regs/X``
     - clock buffers
     - 0.0184
     - 2.000
   * - ``clknet_5_3_0_clk_regs``
     - ``clkbuf_5_3_0_clk_regs/X``
     - clock buffers
     - 0.0181
     - 2.000
   * - ``clknet_5_15_0_clk_regs``
     - ``clkbuf_5_15_0_clk_regs/X``
     - clock buffers
     - 0.0176
     - 2.000
   * - ``clknet_5_16_0_clk_regs``
     - ``clkbuf_5_16_0_clk_regs/X``
     - clock buffers
     - 0.0172
     - 2.000
   * - ``clknet_5_8_0_clk_regs``
     - ``clkbuf_5_8_0_clk_regs/X``
     - clock buffers
     - 0.0171
     - 2.000
   * - ``clknet_5_10_0_clk_regs``
     - ``clkbuf_5_10_0_clk_regs/X``
     - clock buffers
     - 0.0166
     - 2.000
   * - ``clknet_5_5_0_clk_regs``
     - ``clkbuf_5_5_0_clk_regs/X``
     - clock buffers
     - 0.0164
     - 2.000
   * - ``clknet_5_7_0_clk_regs``
     - ``clkbuf_5_7_0_clk_regs/X``
     - clock buffers
     - 0.0161
     - 2.000
   * - ``clknet_5_13_0_clk_regs``
     - ``clkbuf_5_13_0_clk_regs/X``
     - clock buffers
     - 0.0159
     - 2.000
   * - ``clknet_5_17_0_clk_regs``
     - ``clkbuf_5_17_0_clk_regs/X``
     - clock buffers
     - 0.0158
     - 2.000
   * - ``clknet_5_12_0_clk_regs``
     - ``clkbuf_5_12_0_clk_regs/X``
     - clock buffers
     - 0.0156
     - 2.000
   * - ``clknet_5_29_0_clk_regs``
     - ``clkbuf_5_29_0_clk_regs/X``
     - clock buffers
     - 0.0153
     - 2.000
   * - ``clknet_5_18_0_clk_regs``
     - ``clkbuf_5_18_0_clk_regs/X``
     - clock buffers
     - 0.0152
     - 2.000
   * - ``clknet_5_11_0_clk_regs``
     - ``clkbuf_5_11_0_clk_regs/X``
     - clock buffers
     - 0.0148
     - 2.000
   * - ``clknet_5_21_0_clk_regs``
     - ``clkbuf_5_21_0_clk_regs/X``
     - clock buffers
     - 0.0148
     - 2.000
   * - ``clknet_5_9_0_clk_regs``
     - ``clkbuf_5_9_0_clk_regs/X``
     - clock buffers
     - 0.0148
     - 2.000

Lane, the same outside the clock network:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - kind
     - switching (mW)
     - toggles per cycle
   * - ``u_equalizer/history[22]``
     - ``u_equalizer/history[22]$_DFF_PN0_/Q``
     - scan flops
     - 0.0037
     - 0.411
   * - ``u_equalizer/net4541``
     - ``u_equalizer/place4542/X``
     - repair buffers
     - 0.0036
     - 0.414
   * - ``u_equalizer/net4530``
     - ``u_equalizer/place4531/X``
     - repair buffers
     - 0.0034
     - 0.507
   * - ``u_equalizer/net4519``
     - ``u_equalizer/place4520/X``
     - repair buffers
     - 0.0033
     - 0.501
   * - ``u_equalizer/history[29]``
     - ``u_equalizer/history[29]$_DFF_PN0_/Q``
     - scan flops
     - 0.0032
     - 0.501
   * - ``u_framer/net4964``
     - ``u_framer/place4965/X``
     - repair buffers
     - 0.0032
     - 0.413
   * - ``u_equalizer/net4553``
     - ``u_equalizer/place4554/X``
     - repair buffers
     - 0.0032
     - 0.507
   * - ``u_equalizer/net4562``
     - ``u_equalizer/place4563/X``
     - repair buffers
     - 0.0032
     - 0.414
   * - ``u_store/net5170``
     - ``u_store/load_slew5171/X``
     - repair buffers
     - 0.0031
     - 0.410
   * - ``u_equalizer/net4522``
     - ``u_equalizer/place4523/X``
     - repair buffers
     - 0.0030
     - 0.411
   * - ``u_equalizer/net4311``
     - ``u_equalizer/place4312/X``
     - repair buffers
     - 0.0029
     - 0.501
   * - ``byte_data[4]``
     - ``u_decoder/out_data[4]$_DFF_PN0_/Q``
     - scan flops
     - 0.0029
     - 0.431
   * - ``u_equalizer/net4586``
     - ``u_equalizer/place4587/X``
     - repair buffers
     - 0.0029
     - 0.416
   * - ``u_equalizer/_01420_``
     - ``u_equalizer/_07867_/Y``
     - other logic
     - 0.0029
     - 0.507
   * - ``u_equalizer/_01699_``
     - ``u_equalizer/_08146_/Y``
     - other logic
     - 0.0028
     - 0.414
   * - ``u_equalizer/history[17]``
     - ``u_equalizer/history[17]$_DFF_PN0_/Q``
     - scan flops
     - 0.0028
     - 0.501
   * - ``net5152``
     - ``fanout5153/X``
     - repair buffers
     - 0.0028
     - 0.416
   * - ``u_equalizer/history[41]``
     - ``u_equalizer/history[41]$_DFF_PN0_/Q``
     - scan flops
     - 0.0027
     - 0.501
   * - ``u_equalizer/net5150``
     - ``u_equalizer/fanout5151/X``
     - repair buffers
     - 0.0026
     - 0.414
   * - ``net4978``
     - ``place4979/X``
     - repair buffers
     - 0.0026
     - 0.461

Top's own part, the twenty instances that take the most:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - kind
     - mW
     - internal (mW)
     - switching (mW)
   * - ``u_rewrite_buffer/u_bank0/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - SRAMs
     - 0.1144
     - 0.1135
     - 0.0006
   * - ``u_rewrite_buffer/u_bank1/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - SRAMs
     - 0.1082
     - 0.1071
     - 0.0007
   * - ``lane_trunk_6``
     - ``sg13g2_buf_16``
     - clock buffers
     - 0.0491
     - 0.0174
     - 0.0317
   * - ``clkbuf_6_62__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0379
     - 0.0091
     - 0.0288
   * - ``clkbuf_6_63__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0324
     - 0.0090
     - 0.0235
   * - ``clkbuf_6_1__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0324
     - 0.0089
     - 0.0234
   * - ``clkbuf_6_42__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0321
     - 0.0089
     - 0.0232
   * - ``lane_trunk_4``
     - ``sg13g2_buf_16``
     - clock buffers
     - 0.0303
     - 0.0169
     - 0.0134
   * - ``u_lane3_clock_buffer``
     - ``sg13g2_buf_16``
     - clock buffers
     - 0.0299
     - 0.0167
     - 0.0132
   * - ``u_lane2_clock_buffer``
     - ``sg13g2_buf_16``
     - clock buffers
     - 0.0299
     - 0.0167
     - 0.0132
   * - ``u_lane1_clock_buffer``
     - ``sg13g2_buf_16``
     - clock buffers
     - 0.0299
     - 0.0167
     - 0.0132
   * - ``u_lane0_clock_buffer``
     - ``sg13g2_buf_16``
     - clock buffers
     - 0.0297
     - 0.0167
     - 0.0130
   * - ``clkbuf_6_23__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0296
     - 0.0089
     - 0.0208
   * - ``lane_trunk_5``
     - ``sg13g2_buf_16``
     - clock buffers
     - 0.0295
     - 0.0168
     - 0.0127
   * - ``clkbuf_6_0__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0286
     - 0.0088
     - 0.0197
   * - ``clkbuf_6_46__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0285
     - 0.0088
     - 0.0197
   * - ``clkbuf_6_58__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0279
     - 0.0088
     - 0.0191
   * - ``clkbuf_6_4__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0275
     - 0.0088
     - 0.0187
   * - ``clkbuf_6_22__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0274
     - 0.0088
     - 0.0186
   * - ``clkbuf_6_8__f_clk``
     - ``sg13g2_buf_8``
     - clock buffers
     - 0.0272
     - 0.0088
     - 0.0184

Top's own part, the twenty nets that take the most switching power, which the sign-off books on the net's driver. Nets driven by a port or by a macro with several outputs are left out. The toggle rate is the driver's, in transitions per clk cycle:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - kind
     - switching (mW)
     - toggles per cycle
   * - ``lane_trunk_6_clk``
     - ``lane_trunk_6/X``
     - clock buffers
     - 0.0317
     - 2.000
   * - ``clknet_6_62__leaf_clk``
     - ``clkbuf_6_62__f_clk/X``
     - clock buffers
     - 0.0288
     - 2.000
   * - ``clknet_6_63__leaf_clk``
     - ``clkbuf_6_63__f_clk/X``
     - clock buffers
     - 0.0235
     - 2.000
   * - ``clknet_6_1__leaf_clk``
     - ``clkbuf_6_1__f_clk/X``
     - clock buffers
     - 0.0234
     - 2.000
   * - ``clknet_6_42__leaf_clk``
     - ``clkbuf_6_42__f_clk/X``
     - clock buffers
     - 0.0232
     - 2.000
   * - ``clknet_6_23__leaf_clk``
     - ``clkbuf_6_23__f_clk/X``
     - clock buffers
     - 0.0208
     - 2.000
   * - ``clknet_6_0__leaf_clk``
     - ``clkbuf_6_0__f_clk/X``
     - clock buffers
     - 0.0197
     - 2.000
   * - ``clknet_6_46__leaf_clk``
     - ``clkbuf_6_46__f_clk/X``
     - clock buffers
     - 0.0197
     - 2.000
   * - ``clknet_6_58__leaf_clk``
     - ``clkbuf_6_58__f_clk/X``
     - clock buffers
     - 0.0191
     - 2.000
   * - ``clknet_6_4__leaf_clk``
     - ``clkbuf_6_4__f_clk/X``
     - clock buffers
     - 0.0187
     - 2.000
   * - ``clknet_6_22__leaf_clk``
     - ``clkbuf_6_22__f_clk/X``
     - clock buffers
     - 0.0186
     - 2.000
   * - ``clknet_6_8__leaf_clk``
     - ``clkbuf_6_8__f_clk/X``
     - clock buffers
     - 0.0184
     - 2.000
   * - ``clknet_6_19__leaf_clk``
     - ``clkbuf_6_19__f_clk/X``
     - clock buffers
     - 0.0182
     - 2.000
   * - ``clknet_6_16__leaf_clk``
     - ``clkbuf_6_16__f_clk/X``
     - clock buffers
     - 0.0178
     - 2.000
   * - ``clknet_6_61__leaf_clk``
     - ``clkbuf_6_61__f_clk/X``
     - clock buffers
     - 0.0178
     - 2.000
   * - ``clknet_6_2__leaf_clk``
     - ``clkbuf_6_2__f_clk/X``
     - clock buffers
     - 0.0176
     - 2.000
   * - ``clknet_6_36__leaf_clk``
     - ``clkbuf_6_36__f_clk/X``
     - clock buffers
     - 0.0171
     - 2.000
   * - ``clknet_6_35__leaf_clk``
     - ``clkbuf_6_35__f_clk/X``
     - clock buffers
     - 0.0166
     - 2.000
   * - ``clknet_1_0_0_clk``
     - ``clkbuf_1_0_0_clk/X``
     - clock buffers
     - 0.0165
     - 2.000
   * - ``clknet_6_37__leaf_clk``
     - ``clkbuf_6_37__f_clk/X``
     - clock buffers
     - 0.0164
     - 2.000

Top's own part, the same outside the clock network:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - kind
     - switching (mW)
     - toggles per cycle
   * - ``net13153``
     - ``load_slew13154/X``
     - repair buffers
     - 0.0084
     - 1.000
   * - ``net2736``
     - ``input2737/X``
     - port buffers
     - 0.0078
     - 0.462
   * - ``net2747``
     - ``input2748/X``
     - port buffers
     - 0.0075
     - 0.460
   * - ``net2748``
     - ``input2749/X``
     - port buffers
     - 0.0071
     - 0.476
   * - ``net13152``
     - ``wire13153/X``
     - repair buffers
     - 0.0063
     - 1.000
   * - ``net2737``
     - ``input2738/X``
     - port buffers
     - 0.0059
     - 0.554
   * - ``net2734``
     - ``input2735/X``
     - port buffers
     - 0.0057
     - 0.461
   * - ``net2745``
     - ``input2746/X``
     - port buffers
     - 0.0048
     - 0.553
   * - ``net2735``
     - ``input2736/X``
     - port buffers
     - 0.0047
     - 0.454
   * - ``net2752``
     - ``input2753/X``
     - port buffers
     - 0.0047
     - 0.457
   * - ``net2744``
     - ``input2745/X``
     - port buffers
     - 0.0045
     - 0.462
   * - ``net2754``
     - ``input2755/X``
     - port buffers
     - 0.0044
     - 0.462
   * - ``net2731``
     - ``input2732/X``
     - port buffers
     - 0.0043
     - 0.457
   * - ``net2743``
     - ``input2744/X``
     - port buffers
     - 0.0042
     - 0.462
   * - ``net2741``
     - ``input2742/X``
     - port buffers
     - 0.0041
     - 0.454
   * - ``u_rewrite_buffer/net11738``
     - ``u_rewrite_buffer/place11739/X``
     - repair buffers
     - 0.0041
     - 0.500
   * - ``net14164``
     - ``wire14165/X``
     - repeaters on lane nets
     - 0.0041
     - 0.457
   * - ``net2749``
     - ``input2750/X``
     - port buffers
     - 0.0040
     - 0.457
   * - ``net2739``
     - ``input2740/X``
     - port buffers
     - 0.0040
     - 0.460
   * - ``u_rewrite_buffer/net11993``
     - ``u_rewrite_buffer/place11994/X``
     - repair buffers
     - 0.0040
     - 0.500

Clock gating
------------

Lane: 952 of 2,184 registers (43.6%) are clocked through a clock gate, and the others take the clock port's tree directly. A free-running register whose Q toggles in fewer than 0.01 of the cycles is counted as idle.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mW
     - share
     - Q toggles per cycle (mean)
   * - behind a clock gate
     - 952
     - 0.3870
     - 2.6%
     - 0.0189
   * - free-running
     - 1,232
     - 6.3879
     - 42.8%
     - 0.1115
   * - free-running and idle
     - 548
     - 2.5058
     - 16.8%
     - 0.0017

Lane, each clock gate (gates of one generate loop folded) with the registers and clock buffers behind it, its enable duty (the share of time that ``GATE`` is high) and the pulses of its gated clock per clk cycle:

.. list-table::
   :header-rows: 1

   * - gate
     - gates
     - registers
     - registers (mW)
     - gates (mW)
     - gated tree (mW)
     - GATE duty
     - GCLK pulses per cycle
   * - ``u_equalizer/u_delay_gate/u_cell``
     - 1
     - 44
     - 0.3312
     - 0.0045
     - 0.1416
     - 0.8259
     - 0.8259
   * - ``u_store/g_time[].u_time_gate/u_cell``
     - 64
     - 768
     - 0.0211
     - 0.1109
     - 0.0002
     - 2.0e-05 to 2.0e-05
     - 2.0e-05 to 2.0e-05
   * - ``u_regs/u_even_low_gate/u_cell``
     - 1
     - 32
     - 0.0091
     - 0.0017
     - 4.82e-05
     - 3.5e-04
     - 3.6e-04
   * - ``u_regs/u_odd_low_gate/u_cell``
     - 1
     - 32
     - 0.0091
     - 0.0017
     - 5.12e-05
     - 3.5e-04
     - 3.6e-04
   * - ``u_regs/g_high_gates.u_odd_high_gate/u_cell``
     - 1
     - 24
     - 0.0064
     - 0.0017
     - 3.94e-05
     - 3.5e-04
     - 3.6e-04
   * - ``u_regs/g_high_gates.u_even_high_gate/u_cell``
     - 1
     - 24
     - 0.0047
     - 0.0017
     - 2.89e-05
     - 3.5e-04
     - 3.6e-04
   * - ``u_regs/u_threshold_gate/u_cell``
     - 1
     - 16
     - 0.0031
     - 0.0017
     - 2.76e-05
     - 3.5e-04
     - 3.6e-04
   * - ``u_regs/u_distance_gate/u_cell``
     - 1
     - 12
     - 0.0024
     - 0.0017
     - 1.65e-05
     - 3.5e-04
     - 3.6e-04

Lane, the free-running register groups (bit indices folded) that make up nine tenths of the free-running registers' power, with the Q toggle rate per bit and clk cycle:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - mW
     - Q toggles per cycle
   * - ``u_store/g_bank[].u_sram/read_data[]``
     - 128
     - 0.4991
     - 0.0102
   * - ``down_data[]``
     - 64
     - 0.2832
     - 0.0415
   * - ``u_store/window_word[]``
     - 56
     - 0.2651
     - 9.0e-05
   * - ``u_store/forward_buffer[]``
     - 64
     - 0.2472
     - 0.0104
   * - ``u_store/copy_word[]``
     - 64
     - 0.2469
     - 0.0104
   * - ``u_store/queue[]``
     - 48
     - 0.2393
     - 3.2e-04
   * - ``u_detector_even/survivor_one[]``
     - 32
     - 0.2328
     - 0.4020
   * - ``u_detector_odd/survivor_one[]``
     - 32
     - 0.2298
     - 0.4020
   * - ``u_detector_even/survivor_zero[]``
     - 31
     - 0.2292
     - 0.4148
   * - ``u_detector_odd/survivor_zero[]``
     - 31
     - 0.2286
     - 0.4148
   * - ``u_regs/read_value[]``
     - 32
     - 0.1619
     - 0
   * - ``u_store/issue_address[]``
     - 36
     - 0.1510
     - 0.0133
   * - ``u_detector_odd/valid_history[]``
     - 32
     - 0.1490
     - 1.6e-04
   * - ``u_detector_even/valid_history[]``
     - 32
     - 0.1429
     - 1.6e-04
   * - ``u_output/vf_data[]``
     - 32
     - 0.1279
     - 0.0211
   * - ``u_equalizer/late_sum_even[]``
     - 15
     - 0.1278
     - 0.4647
   * - ``u_equalizer/early_sum_odd[]``
     - 16
     - 0.1258
     - 0.4436
   * - ``u_equalizer/early_sum_even[]``
     - 16
     - 0.1188
     - 0.4443
   * - ``u_equalizer/late_sum_odd[]``
     - 15
     - 0.1174
     - 0.4396
   * - ``u_framer/code[]``
     - 10
     - 0.0826
     - 0.4575
   * - ``spare_N_flop_N``
     - 17
     - 0.0819
     - 0
   * - ``u_regs/unmatched_count[]``
     - 16
     - 0.0795
     - 0
   * - ``u_store/head_opening[]``
     - 16
     - 0.0724
     - 1.6e-04
   * - ``u_framer/history[]``
     - 9
     - 0.0717
     - 0.4582
   * - ``u_store/expiry_limit[]``
     - 13
     - 0.0648
     - 7.7e-06
   * - ``u_decoder/out_data[]``
     - 8
     - 0.0638
     - 0.4149
   * - ``u_store/due_limit[]``
     - 12
     - 0.0599
     - 6.7e-06
   * - ``u_detector_even/metric_one[]``
     - 8
     - 0.0539
     - 0.2704
   * - ``u_detector_odd/metric_zero[]``
     - 8
     - 0.0535
     - 0.2697
   * - ``u_detector_odd/metric_one[]``
     - 8
     - 0.0535
     - 0.2697
   * - ``u_detector_even/metric_zero[]``
     - 8
     - 0.0535
     - 0.2705
   * - ``u_input/sample_even[]``
     - 6
     - 0.0515
     - 0.4735
   * - ``u_store/tick[]``
     - 12
     - 0.0482
     - 0.0026
   * - ``u_store/head_time[]``
     - 12
     - 0.0482
     - 3.7e-04
   * - ``u_equalizer/eq_odd[]``
     - 6
     - 0.0477
     - 0.4245
   * - ``u_equalizer/eq_even[]``
     - 6
     - 0.0447
     - 0.4261
   * - ``u_input/sample_odd[]``
     - 6
     - 0.0443
     - 0.4729
   * - ``u_detector_odd/fall_branch[]``
     - 6
     - 0.0438
     - 0.3756
   * - ``u_detector_even/fall_branch[]``
     - 6
     - 0.0437
     - 0.3769
   * - ``u_store/issue_kind[]``
     - 8
     - 0.0412
     - 0.0309
   * - ``u_compare/run_plus[]``
     - 8
     - 0.0398
     - 6.7e-04
   * - ``u_compare/run[]``
     - 8
     - 0.0397
     - 3.4e-04
   * - ``u_detector_odd/flat_branch[]``
     - 5
     - 0.0387
     - 0.2841
   * - ``u_compare/errored[]``
     - 8
     - 0.0386
     - 3.4e-04
   * - ``u_framer/byte_lane[]``
     - 8
     - 0.0384
     - 0.0412
   * - ``u_compare/burst[]``
     - 8
     - 0.0384
     - 3.3e-04
   * - ``u_compare/first_value[]``
     - 8
     - 0.0381
     - 1.3e-05
   * - ``u_detector_odd/rise_branch[]``
     - 5
     - 0.0378
     - 0.3692
   * - ``u_store/prescale[]``
     - 6
     - 0.0376
     - 0.3280
   * - ``u_compare/errored_plus[]``
     - 8
     - 0.0373
     - 6.6e-04
   * - ``u_detector_even/flat_branch[]``
     - 5
     - 0.0362
     - 0.2831
   * - ``u_detector_even/rise_branch[]``
     - 5
     - 0.0347
     - 0.3693
   * - ``u_store/logical_count[]``
     - 7
     - 0.0329
     - 5.2e-04
   * - ``u_compare/second_value[]``
     - 8
     - 0.0324
     - 3.0e-04
   * - ``u_framer/next_byte[]``
     - 7
     - 0.0297
     - 0.0467
   * - ``u_framer/block_reached[]``
     - 7
     - 0.0292
     - 0.0467
   * - ``u_framer/framed_reached[]``
     - 7
     - 0.0292
     - 0.0467
   * - ``u_framer/framed_index[]``
     - 7
     - 0.0290
     - 0.0467
   * - 72 smaller groups
     - 130
     - 0.6223
     - 0.0401

Top's own part: 0 of 3,115 registers (0.0%) are clocked through a clock gate, and the others take the clock port's tree directly. A free-running register whose Q toggles in fewer than 0.01 of the cycles is counted as idle.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mW
     - share
     - Q toggles per cycle (mean)
   * - behind a clock gate
     - 0
     - 0.0000
     - 0.0%
     - none
   * - free-running
     - 3,115
     - 13.6813
     - 56.2%
     - 0.0067
   * - free-running and idle
     - 2,498
     - 11.1251
     - 45.7%
     - 0.0013

Top's own part, the free-running register groups (bit indices folded) that make up nine tenths of the free-running registers' power, with the Q toggle rate per bit and clk cycle:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - mW
     - Q toggles per cycle
   * - ``u_rewrite_buffer/pending_data[]``
     - 512
     - 1.9542
     - 0.0052
   * - ``u_rewrite_output/queue[]``
     - 344
     - 1.6292
     - 4.2e-05
   * - ``u_rewrite_output/order_area[]``
     - 264
     - 1.2123
     - 2.5e-05
   * - ``u_lane_counters/missed[]``
     - 128
     - 0.6346
     - 0
   * - ``u_lane_counters/errored[]``
     - 128
     - 0.6050
     - 8.0e-05
   * - ``u_lane_counters/verified[]``
     - 128
     - 0.6049
     - 8.0e-05
   * - ``u_lane_counters/flagged[]``
     - 128
     - 0.6049
     - 8.0e-05
   * - ``u_rewrite_output/staged_data[]``
     - 128
     - 0.5049
     - 0.0206
   * - ``u_rewrite_buffer/low_half[]``
     - 128
     - 0.4928
     - 0.0103
   * - ``u_rewrite_output/prefetch[]``
     - 86
     - 0.4267
     - 0
   * - ``u_rewrite_output/order_head[]``
     - 88
     - 0.4086
     - 1.0e-05
   * - ``u_rewrite_buffer/pending_address[]``
     - 72
     - 0.3266
     - 0.0022
   * - ``u_rewrite_buffer/header_id[]``
     - 64
     - 0.2868
     - 1.5e-04
   * - ``u_write_distributor/wc_data[]``
     - 64
     - 0.2834
     - 0.0415
   * - ``u_write_distributor/hold_data[]``
     - 64
     - 0.2666
     - 0.0413
   * - ``u_rewrite_output/rw_data[]``
     - 64
     - 0.2649
     - 0.0431
   * - ``u_rewrite_buffer/u_bank1/read_data[]``
     - 64
     - 0.2595
     - 0.0206
   * - ``u_rewrite_buffer/u_bank0/read_data[]``
     - 64
     - 0.2544
     - 0.0206
   * - ``u_rewrite_buffer/free[]``
     - 48
     - 0.2327
     - 2.1e-04
   * - ``u_lane_counters/dropped[]``
     - 32
     - 0.1587
     - 0
   * - ``u_register_bridge/response_data[]``
     - 32
     - 0.1587
     - 3.3e-05
   * - ``u_lane_counters/overflow[]``
     - 32
     - 0.1586
     - 0
   * - ``u_register_bridge/lane_request_data[]``
     - 32
     - 0.1579
     - 4.5e-04
   * - ``u_lane_counters/burst[]``
     - 32
     - 0.1554
     - 5.0e-06
   * - ``spare_N_flop_N``
     - 28
     - 0.1343
     - 0
   * - ``u_write_distributor/copies_held[]``
     - 28
     - 0.1300
     - 5.2e-04
   * - ``u_rewrite_buffer/header_area[]``
     - 24
     - 0.1101
     - 3.0e-04
   * - 75 smaller groups
     - 309
     - 1.2644
     - 0.0106

SRAM accesses
-------------

The accesses that the function needs follow from the ``workload`` case (tests/cases/workload). Lane 0, whose copy the lane's sign-off measures (designs/read_lane.json), is sent 64 blocks and gives 64 verdicts, 64 of them flagged, and the four lanes flag 256 blocks. A block is 16 words, word w in SRAM w mod 2, so each block costs 8 accesses in each SRAM. In a lane, every copy word must be written once, read once for its comparison, and read once more to send a flagged block's copy to the top. At the top, every flagged block's word must be written once and read once for the rewrite stream. The lane's ID window reads (word 0 of each copy, in SRAM 0) are not counted as needed, because the ID is on the down bus when the copy is written. Note that the kit's SRAM Liberty charges clock power for a read or a write, not for an enabled cycle.

Enabled cycles are each pin's duty times the run's 49,766 clk cycles:

.. list-table::
   :header-rows: 1

   * - SRAM
     - A_MEN cycles
     - A_REN cycles
     - A_WEN cycles
     - reads needed
     - writes needed
     - accesses beyond need
     - mW
   * - lane ``u_store/g_bank[0].u_sram/u_macro``
     - 1,600
     - 1,088
     - 512
     - 1,024
     - 512
     - +64
     - 0.0618
   * - lane ``u_store/g_bank[1].u_sram/u_macro``
     - 1,536
     - 1,024
     - 512
     - 1,024
     - 512
     - 0
     - 0.0611
   * - top ``u_rewrite_buffer/u_bank0/u_macro``
     - 4,096
     - 2,048
     - 2,048
     - 2,048
     - 2,048
     - 0
     - 0.1144
   * - top ``u_rewrite_buffer/u_bank1/u_macro``
     - 4,096
     - 2,048
     - 2,048
     - 2,048
     - 2,048
     - 0
     - 0.1082

Down bus
--------

The down bus carries ``wc_kind`` and ``wc_data`` (66 bits) to all four lanes at once, with a ``wc_valid`` for each lane. In the bench's ``workload`` run, a monitor bound into the top counts at every clk edge the bits that changed into the beat on the bus, and books them against each lane as a beat that the lane takes (its ``wc_valid`` high) or one that it does not. Toggles are per bit and beat (log ``build/power/bench_1_1/workload.log``):

.. list-table::
   :header-rows: 1

   * - span
     - lane
     - beats taken
     - toggles (taken)
     - beats not taken
     - toggles (not taken)
     - bus toggles in beats not taken
     - wc_valid toggles
   * - whole run
     - 0
     - 1,031
     - 0.4916
     - 48,735
     - 0.0310
     - 74.9%
     - 270
   * - whole run
     - 1
     - 1,031
     - 0.4887
     - 48,735
     - 0.0310
     - 75.0%
     - 270
   * - whole run
     - 2
     - 1,031
     - 0.4876
     - 48,735
     - 0.0311
     - 75.1%
     - 270
   * - whole run
     - 3
     - 1,031
     - 0.4876
     - 48,735
     - 0.0311
     - 75.1%
     - 270
   * - replay window
     - 0
     - 1,024
     - 0.4932
     - 44,176
     - 0.0341
     - 74.9%
     - 256
   * - replay window
     - 1
     - 1,024
     - 0.4902
     - 44,176
     - 0.0341
     - 75.0%
     - 256
   * - replay window
     - 2
     - 1,024
     - 0.4897
     - 44,176
     - 0.0341
     - 75.0%
     - 256
   * - replay window
     - 3
     - 1,024
     - 0.4895
     - 44,176
     - 0.0341
     - 75.1%
     - 256

In the lane, the buffers behind the ``wc_data`` and ``wc_kind`` ports (132 cells) take 0.0157 mW. The bus reaches 66 registers (``down_data[]``, ``down_kind[]``), none of them with an enable, which take 0.2926 mW and whose Q toggles 0.0405 times per bit and cycle. At the top, the drivers and repeaters of the down-bus nets to the lanes' pins (291 cells) take 0.3802 mW.

Replay window
-------------

Both window runs count the activity from 17,926.8 to 410,986.0 ns of the 432,765.1 ns ``workload`` run. The top's window run counts its lanes at 14.9227 mW each, the figure of the lane's own run over the whole workload. Its own part in the window is therefore its power less that, and the top with its lanes in the window is that own part plus four times the lane's window figure.

.. list-table::
   :header-rows: 1

   * - level
     - whole run (mW)
     - whole run (nJ)
     - replay window (mW)
     - replay window (nJ)
     - set-up and drain (nJ)
     - set-up and drain (mW)
     - set-up and drain share of energy
   * - lane
     - 14.9227
     - 6,458.0
     - 15.3800
     - 6,045.3
     - 412.7
     - 10.3950
     - 6.4%
   * - top with its lanes
     - 84.0392
     - 36,369.2
     - 85.9863
     - 33,797.7
     - 2,571.5
     - 64.7648
     - 7.1%
   * - top's own part
     - 24.3486
     - 10,537.2
     - 24.4662
     - 9,616.6
     - 920.6
     - 23.1849
     - 8.7%

The window is 393,059.2 ns (90.8% of the run), and set-up and drain are the other 39,705.9 ns.

Reading
-------

Clock and registers take most of the power at both levels.
In the lane, the clock network (5.31 mW) and the scan flops (6.69 mW) make up 80% of the 14.92 mW.
Only 0.39 mW of registers are behind the lane's 71 clock gates, 64 of which serve the write-time table, while 548 free-running registers whose Q toggles in fewer than one cycle in a hundred take 2.51 mW (16.8%).
The top has no clock gate at all.
Its 3,115 registers take 13.68 mW, 56% of its own part, and 2,498 of them are idle in that sense and take 11.13 mW (45.7%), led by the rewrite buffer's pending words, the header queue, the order table and the lane counters.
Its clock buffers take another 8.96 mW.

The SRAMs are no lever.
They take 0.12 mW in the lane and 0.22 mW at the top, and every access except the lane's 64 ID window reads is one that the function needs.
The top's repeaters on lane nets take 0.23 mW and its other repair buffers 0.45 mW.
Three quarters of the down-bus toggles that reach a lane come in beats that the lane does not take, and the lane registers every one of them in ``down_data`` and ``down_kind`` (0.29 mW in each lane, with no enable).
The top's drivers and repeaters of the bus take 0.38 mW.

The replay window is 90.8% of the run.
The lane draws 15.38 mW in it and 10.40 mW in set-up and drain, and the top's own part draws 24.47 mW and 23.18 mW, so set-up and drain hold 6.4% of the lane's energy and 8.7% of the own part's.
A 15% saving in the window then means at most 13.07 mW for the lane and 20.80 mW for the top's own part over the window, beside the whole-run goals of 12.68 mW and 20.69 mW.
Because the top's own part draws almost as much in set-up and drain as in the window, gating that acts only while no sample is valid would lower the whole-run figure and leave the window's.
