.. made by scripts/enable_duty.py (make enable-duty-gated)

By unit

=====================  =====  =====  ===========  ===============  ===================
Unit                   Flops  Gates  Flops gated  Net saving (mW)  Groups worth a gate
=====================  =====  =====  ===========  ===============  ===================
``u_mapper``           1,419     38        1,294            4.839                    0
``u_out_copy``         1,011     24          860            4.047                    5
``u_turbo_enc``          491     18          383            1.543                    0
``u_fft``              2,452     10          497            1.347                    1
``u_chan_intlv``         420     11          297            1.119                    3
``u_mbist``              564     23          537            1.017                    4
``u_reg_file``           163      8          118            0.549                    2
``u_spi_target``         100      6           82            0.375                    3
``u_mac_rx``             177      5           75            0.345                    7
``u_scrambler``           41      1           40            0.189                    0
``u_out_reader``         383      5           56            0.104                    9
``u_jtag_tap``            96      0            0            0.000                    0
``u_reset_mac``            2      0            0            0.000                    0
``u_reset_sample``         2      0            0            0.000                    0
``u_reset_core``           2      0            0            0.000                    0
``u_reset_transform``      2      0            0            0.000                    0
``u_clock_div3``           4      0            0            0.000                    0
``u_core``                 1      1            0           -0.006                    0
Total                  7,330    150        4,239           15.469                   34
=====================  =====  =====  ===========  ===============  ===================

Clock gates

================  =======================================================  ==============================================================================================================  ===============================================  =====  ===========  =============  ===========  =========  ========
Unit              Gate                                                     Registers                                                                                                       Clock                                            Flops  Enable duty  Cycles passed  Saving (uW)  Cost (uW)  Net (uW)
================  =======================================================  ==============================================================================================================  ===============================================  =====  ===========  =============  ===========  =========  ========
``u_mapper``      u_word_gate                                              map_word[63:0], mask_word[63:0]                                                                                 clk_core                                           128        0.005          0.005        628.8        4.2     624.7
``u_fft``         u_prep.u_pair_gate                                       u_prep.difference[63:0], u_prep.sum_q[63:0]                                                                     clk_core                                           128        0.063          0.063        591.9        4.4     587.5
``u_fft``         u_v_gate                                                 v_q[255:0]                                                                                                      clk_core                                           256        0.680          0.680        404.0        5.3     398.7
``u_mapper``      u_skid_gate                                              skid[78:0]                                                                                                      clk_core                                            79        0.012          0.012        385.3        4.2     381.1
``u_mapper``      u_switch_gate                                            first_map_word[63:0], frame_gi_now[1:0], frame_map_now[2:0] and 1 more                                          clk_core                                            70        0.000          0.000        345.6        4.2     341.4
``u_mapper``      u_first_mask_gate                                        first_mask_word[63:0]                                                                                           clk_core                                            64        0.000          0.000        315.9        4.2     311.8
``u_mapper``      u_switch_map_gate                                        switch_map_word[63:0]                                                                                           clk_core                                            64        0.000          0.000        315.9        4.2     311.8
``u_mapper``      u_next_map_gate                                          next_map_word[63:0]                                                                                             clk_core                                            64        0.005          0.005        314.4        4.2     310.3
``u_mapper``      u_next_mask_gate                                         next_mask_word[63:0]                                                                                            clk_core                                            64        0.005          0.005        314.4        4.2     310.3
``u_fft``         u_prep.u_hold_gate                                       u_prep.sum_hold_q[63:0]                                                                                         clk_core                                            64        0.063          0.063        295.9        4.4     291.6
``u_out_copy``    g_pool[6].u_gate                                         g_pool[6].data[31:0], g_pool[6].position[10:0], g_pool[6].word[10:0]                                            clk_core                                            54        0.001          0.001        266.4        4.2     262.3
``u_out_copy``    g_pool[4].u_gate                                         g_pool[4].data[31:0], g_pool[4].position[10:0], g_pool[4].word[10:0]                                            clk_core                                            54        0.001          0.001        266.4        4.2     262.2
``u_out_copy``    g_pool[7].u_gate                                         g_pool[7].data[31:0], g_pool[7].position[10:0], g_pool[7].word[10:0]                                            clk_core                                            54        0.001          0.001        266.3        4.2     262.2
``u_out_copy``    g_pool[5].u_gate                                         g_pool[5].data[31:0], g_pool[5].position[10:0], g_pool[5].word[10:0]                                            clk_core                                            54        0.001          0.001        266.2        4.2     262.1
``u_mapper``      u_advance_gate                                           meta_carrier[0][44:0], u_point_0.level_i_l[5:0], u_point_0.level_q_l[5:0] and 18 more                           clk_core                                           219        0.753          0.753        267.5        5.4     262.1
``u_out_copy``    g_pool[3].u_gate                                         g_pool[3].data[31:0], g_pool[3].position[10:0], g_pool[3].word[10:0]                                            clk_core                                            54        0.003          0.003        265.8        4.2     261.7
``u_out_copy``    g_pool[2].u_gate                                         g_pool[2].data[31:0], g_pool[2].position[10:0], g_pool[2].word[10:0]                                            clk_core                                            54        0.014          0.014        262.9        4.2     258.7
``u_mapper``      g_fifo[2].u_entry_gate                                   fifo_data[143:96], fifo_length[17:12]                                                                           clk_core                                            54        0.015          0.015        262.7        4.2     258.5
``u_mapper``      g_fifo[1].u_entry_gate                                   fifo_data[95:48], fifo_length[11:6]                                                                             clk_core                                            54        0.015          0.015        262.7        4.2     258.5
``u_mapper``      g_fifo[0].u_entry_gate                                   fifo_data[47:0], fifo_length[5:0]                                                                               clk_core                                            54        0.015          0.015        262.7        4.2     258.5
``u_out_copy``    g_pool[1].u_gate                                         g_pool[1].data[31:0], g_pool[1].position[10:0], g_pool[1].word[10:0]                                            clk_core                                            54        0.019          0.019        261.6        4.2     257.4
``u_out_copy``    g_pool[0].u_gate                                         g_pool[0].data[31:0], g_pool[0].position[10:0], g_pool[0].word[10:0]                                            clk_core                                            54        0.029          0.029        259.0        4.3     254.7
``u_out_copy``    g_queue[0].u_gate                                        g_queue[0].data[31:0], g_queue[0].position[10:0], g_queue[0].slot[8:0]                                          clk_core                                            52        0.008          0.008        254.5        4.2     250.3
``u_out_copy``    g_queue[1].u_gate                                        g_queue[1].data[31:0], g_queue[1].position[10:0], g_queue[1].slot[8:0]                                          clk_core                                            52        0.008          0.008        254.5        4.2     250.3
``u_out_copy``    g_queue[2].u_gate                                        g_queue[2].data[31:0], g_queue[2].position[10:0], g_queue[2].slot[8:0]                                          clk_core                                            52        0.008          0.008        254.5        4.2     250.3
``u_out_copy``    g_queue[3].u_gate                                        g_queue[3].data[31:0], g_queue[3].position[10:0], g_queue[3].slot[8:0]                                          clk_core                                            52        0.008          0.008        254.5        4.2     250.3
``u_turbo_enc``   u_packing_gate                                           natural_rest[29:0], parity_word[31:0]                                                                           clk_core                                            62        0.176          0.176        252.1        4.5     247.6
``u_chan_intlv``  g_queue[0].u_entry_gate                                  g_queue[0].last, g_queue[0].partial, g_queue[0].word[47:0]                                                      clk_core                                            50        0.005          0.005        245.6        4.2     241.4
``u_chan_intlv``  g_queue[1].u_entry_gate                                  g_queue[1].last, g_queue[1].partial, g_queue[1].word[47:0]                                                      clk_core                                            50        0.005          0.005        245.6        4.2     241.4
``u_chan_intlv``  g_queue[2].u_entry_gate                                  g_queue[2].last, g_queue[2].partial, g_queue[2].word[47:0]                                                      clk_core                                            50        0.005          0.005        245.6        4.2     241.4
``u_out_copy``    u_writeback_out_gate                                     writeback_out_addr[8:0], writeback_out_data[31:0]                                                               clk_core                                            41        0.034          0.034        195.6        4.3     191.3
``u_scrambler``   u_take_gate                                              scr_block_end, scr_block_start, scr_data[15:0] and 2 more                                                       clk_core                                            40        0.022          0.022        193.1        4.2     188.9
``u_out_copy``    u_pool_out_gate                                          pool_out_addr[8:0], pool_out_data[31:0]                                                                         clk_core                                            41        0.068          0.068        188.7        4.3     184.5
``u_turbo_enc``   u_correction_gate                                        correction[34:0]                                                                                                clk_core                                            35        0.011          0.011        170.9        4.2     166.7
``u_turbo_enc``   g_entry[0].u_entry_gate                                  g_entry[0].bits[31:0], g_entry[0].first, g_entry[0].last and 1 more                                             clk_core                                            35        0.047          0.047        164.7        4.3     160.4
``u_turbo_enc``   g_entry[1].u_entry_gate                                  g_entry[1].bits[31:0], g_entry[1].first, g_entry[1].last and 1 more                                             clk_core                                            35        0.047          0.047        164.7        4.3     160.4
``u_turbo_enc``   g_entry[2].u_entry_gate                                  g_entry[2].bits[31:0], g_entry[2].first, g_entry[2].last and 1 more                                             clk_core                                            35        0.047          0.047        164.7        4.3     160.4
``u_turbo_enc``   g_entry[3].u_entry_gate                                  g_entry[3].bits[31:0], g_entry[3].first, g_entry[3].last and 1 more                                             clk_core                                            35        0.047          0.047        164.7        4.3     160.4
``u_turbo_enc``   u_natural_next_gate                                      natural_next[31:0]                                                                                              clk_core                                            32        0.011          0.011        156.2        4.2     152.0
``u_out_copy``    u_wdata_gate                                             stash_wdata[31:0]                                                                                               clk_core                                            32        0.034          0.034        152.6        4.2     148.4
``u_mac_rx``      u_rx_gate                                                rx_block_end, rx_block_start, rx_data[15:0] and 1 more                                                          clk_core                                            30        0.022          0.022        144.8        4.2     140.6
``u_mapper``      u_spi_request_gate                                       spi_address_q[8:0], spi_data_q[15:0], spi_slice_q[1:0] and 1 more                                               clk_core                                            28        0.003          0.003        137.8        4.2     133.7
``u_mapper``      u_pair_p_gate                                            pair_p[9:0], pair_p_data[16:0]                                                                                  clk_core                                            27        0.038          0.038        128.2        4.2     124.0
``u_mapper``      u_pack_gate                                              pack_bits[46:0], pack_fill[5:0]                                                                                 clk_core                                            53        0.526          0.526        124.0        5.1     118.9
``u_out_copy``    u_pointer_gate                                           writeback_macro[1:0], writeback_remaining[9:0], writeback_word[10:0]                                            clk_core                                            23        0.034          0.034        109.7        4.3     105.4
``u_mbist``       g_two_port[0].u_collar.u_collar_gate                     g_two_port[0].u_collar.a_access, g_two_port[0].u_collar.a_capture, g_two_port[0].u_collar.addr[8:0] and 9 more  clk_core                                            20        0.000          0.000         98.7        4.2      94.6
``u_mbist``       g_two_port[1].u_collar.u_collar_gate                     g_two_port[1].u_collar.a_access, g_two_port[1].u_collar.a_capture, g_two_port[1].u_collar.addr[8:0] and 9 more  clk_core                                            20        0.000          0.000         98.7        4.2      94.6
``u_mbist``       g_two_port[2].u_collar.u_collar_gate                     g_two_port[2].u_collar.a_access, g_two_port[2].u_collar.a_capture, g_two_port[2].u_collar.addr[8:0] and 9 more  clk_core                                            20        0.000          0.000         98.7        4.2      94.6
``u_mbist``       g_two_port[3].u_collar.u_collar_gate                     g_two_port[3].u_collar.a_access, g_two_port[3].u_collar.a_capture, g_two_port[3].u_collar.addr[8:0] and 9 more  clk_core                                            20        0.000          0.000         98.7        4.2      94.6
``u_mbist``       g_two_port[4].u_collar.u_collar_gate                     g_two_port[4].u_collar.a_access, g_two_port[4].u_collar.a_capture, g_two_port[4].u_collar.addr[8:0] and 9 more  clk_core                                            20        0.000          0.000         98.7        4.2      94.6
``u_mbist``       g_two_port[5].u_collar.u_collar_gate                     g_two_port[5].u_collar.a_access, g_two_port[5].u_collar.a_capture, g_two_port[5].u_collar.addr[8:0] and 9 more  clk_core                                            20        0.000          0.000         98.7        4.2      94.6
``u_mbist``       g_two_port[6].u_collar.u_collar_gate                     g_two_port[6].u_collar.a_access, g_two_port[6].u_collar.a_capture, g_two_port[6].u_collar.addr[8:0] and 9 more  clk_core                                            20        0.000          0.000         98.7        4.2      94.6
``u_mbist``       g_two_port[7].u_collar.u_collar_gate                     g_two_port[7].u_collar.a_access, g_two_port[7].u_collar.a_capture, g_two_port[7].u_collar.addr[8:0] and 9 more  clk_core                                            20        0.000          0.000         98.7        4.2      94.6
``u_mapper``      u_load_out_gate                                          load_out[78:0]                                                                                                  clk_core                                            79        0.753          0.753         96.4        5.4      91.0
``u_mbist``       u_collar_tm.u_collar_gate                                u_collar_tm.a_access, u_collar_tm.a_capture, u_collar_tm.addr[8:0] and 6 more                                   clk_core                                            17        0.000          0.000         83.9        4.2      79.8
``u_chan_intlv``  u_pack_gate                                              flush, pack[47:0], pack_bits[5:0]                                                                               clk_core                                            55        0.699          0.699         81.8        5.3      76.5
``u_chan_intlv``  u_saved_gate                                             saved_address[7:0], saved_position[7:0]                                                                         clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_mapper``      u_spi_read_gate                                          spi_tm_rdata[15:0]                                                                                              clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_mbist``       g_ci[0].u_collar.u_collar_gate                           g_ci[0].u_collar.a_access, g_ci[0].u_collar.a_capture, g_ci[0].u_collar.addr[7:0] and 6 more                    clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_mbist``       g_ci[1].u_collar.u_collar_gate                           g_ci[1].u_collar.a_access, g_ci[1].u_collar.a_capture, g_ci[1].u_collar.addr[7:0] and 6 more                    clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_mac_rx``      u_descriptor_gate                                        descriptor[15:0]                                                                                                clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_reg_file``    u_start_time_next_gate                                   start_time_next[15:0]                                                                                           clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_reg_file``    u_start_time_gate                                        start_time[15:0]                                                                                                clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_mac_rx``      u_block_gate                                             blocks_left[15:0]                                                                                               clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_reg_file``    u_refused_count_gate                                     refused_count[15:0]                                                                                             clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_reg_file``    u_frame_count_gate                                       frame_count[15:0]                                                                                               clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_reg_file``    u_symbol_count_gate                                      symbol_count[15:0]                                                                                              clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_reg_file``    u_symbol_cycles_gate                                     symbol_cycles[15:0]                                                                                             clk_core                                            16        0.000          0.000         79.0        4.2      74.8
``u_mapper``      u_count.u_mask_gate                                      u_count.mask_bits[15:0]                                                                                         clk_core                                            16        0.001          0.001         78.9        4.2      74.7
``u_spi_target``  u_shift_out_gate                                         shift_out[15:0]                                                                                                 clk_core                                            16        0.001          0.001         78.9        4.2      74.7
``u_spi_target``  u_reg_wdata_gate                                         reg_wdata[15:0]                                                                                                 clk_core                                            16        0.003          0.003         78.8        4.2      74.6
``u_reg_file``    u_reply_gate                                             reg_rdata[15:0]                                                                                                 clk_core                                            16        0.003          0.003         78.8        4.2      74.6
``u_spi_target``  u_read_word_gate                                         read_word[15:0]                                                                                                 clk_core                                            16        0.003          0.003         78.8        4.2      74.6
``u_spi_target``  u_reg_addr_gate                                          reg_addr[15:0]                                                                                                  clk_core                                            16        0.003          0.003         78.8        4.2      74.6
``u_turbo_enc``   u_fill_low_gate                                          fill_low[15:0]                                                                                                  clk_core                                            16        0.011          0.011         78.1        4.2      73.9
``u_spi_target``  u_shift_in_gate                                          shift_in[14:0]                                                                                                  clk_core                                            15        0.047          0.047         70.5        4.3      66.2
``u_mapper``      u_count.g_map_bits[1].u_count_gate                       u_count.map_bits[27:14]                                                                                         clk_core                                            14        0.000          0.000         69.1        4.2      65.0
``u_mapper``      u_count.g_map_bits[2].u_count_gate                       u_count.map_bits[41:28]                                                                                         clk_core                                            14        0.000          0.000         69.1        4.2      65.0
``u_mapper``      u_count.g_map_bits[3].u_count_gate                       u_count.map_bits[55:42]                                                                                         clk_core                                            14        0.000          0.000         69.1        4.2      65.0
``u_mapper``      u_count.g_map_bits[4].u_count_gate                       u_count.map_bits[69:56]                                                                                         clk_core                                            14        0.000          0.000         69.1        4.2      65.0
``u_mapper``      u_count.g_map_bits[0].u_count_gate                       u_count.map_bits[13:0]                                                                                          clk_core                                            14        0.000          0.000         69.1        4.2      65.0
``u_mapper``      u_count.u_robo_gate                                      u_count.robo_bits[13:0]                                                                                         clk_core                                            14        0.000          0.000         69.1        4.2      65.0
``u_mapper``      u_count.u_sum_gate                                       u_count.accumulator[13:0]                                                                                       clk_core                                            14        0.001          0.001         69.0        4.2      64.9
``u_chan_intlv``  g_ram_tag[0].u_ram_tag_gate                              g_ram_tag[0].tag[11:0]                                                                                          clk_core                                            12        0.000          0.000         59.2        4.2      55.1
``u_chan_intlv``  g_ram_tag[1].u_ram_tag_gate                              g_ram_tag[1].tag[11:0]                                                                                          clk_core                                            12        0.000          0.000         59.2        4.2      55.1
``u_turbo_enc``   g_tag[0].u_tag_gate                                      g_tag[0].tag[11:0]                                                                                              clk_core                                            12        0.000          0.000         59.2        4.2      55.1
``u_turbo_enc``   g_tag[1].u_tag_gate                                      g_tag[1].tag[11:0]                                                                                              clk_core                                            12        0.000          0.000         59.2        4.2      55.1
``u_chan_intlv``  u_read_tag_gate                                          read_tag[11:0]                                                                                                  clk_core                                            12        0.000          0.000         59.2        4.2      55.1
``u_turbo_enc``   u_code_tag_gate                                          code_tag[11:0]                                                                                                  clk_core                                            12        0.000          0.000         59.2        4.2      55.1
``u_chan_intlv``  u_walk_gate                                              address[7:0], copy_words[7:0], position[7:0]                                                                    clk_core                                            24        0.526          0.526         56.1        5.1      51.1
``u_out_copy``    u_flight_back_gate                                       second_flight_addr[8:0], second_flight_macro[1:0]                                                               clk_core                                            11        0.020          0.020         53.2        4.2      49.0
``u_out_copy``    u_front_gate                                             stash_front[10:0]                                                                                               clk_core                                            11        0.034          0.034         52.5        4.2      48.2
``u_out_copy``    u_flight_front_gate                                      first_flight_addr[8:0], first_flight_macro[1:0]                                                                 clk_core                                            11        0.034          0.034         52.5        4.3      48.2
``u_out_copy``    u_index_gate                                             copy_index[9:0]                                                                                                 clk_core                                            10        0.051          0.051         46.9        4.3      42.6
``u_out_copy``    u_return_gate                                            return_index[9:0]                                                                                               clk_core                                            10        0.051          0.051         46.9        4.3      42.6
``u_out_copy``    u_issue_gate                                             stash_addr[8:0], stash_write                                                                                    clk_core                                            10        0.068          0.068         46.0        4.3      41.7
``u_out_copy``    u_row_gate                                               writeback_addr[8:0]                                                                                             clk_core                                             9        0.011          0.011         43.9        4.2      39.7
``u_mac_rx``      u_word_gate                                              word_index[8:0]                                                                                                 clk_core                                             9        0.022          0.022         43.4        4.2      39.2
``u_mapper``      u_count.u_word_gate                                      u_count.word[6:0]                                                                                               clk_core                                             7        0.001          0.001         34.5        4.2      30.4
``u_out_reader``  u_p_row_gate                                             p_addr[8:0]                                                                                                     clk_sample                                           9        0.006          0.006         28.8        2.8      25.9
``u_mapper``      u_next_gate                                              next_gi[1:0], next_map[2:0], next_robo                                                                          clk_core                                             6        0.000          0.000         29.6        4.2      25.5
``u_reg_file``    u_irq_enable_gate                                        irq_enable[5:0]                                                                                                 clk_core                                             6        0.000          0.000         29.6        4.2      25.5
``u_out_reader``  u_p_index_gate                                           p_index[8:0]                                                                                                    clk_sample                                           9        0.038          0.038         27.9        2.9      25.0
``u_out_reader``  u_n_row_gate                                             n_addr[8:0]                                                                                                     clk_sample                                           9        0.059          0.059         27.3        3.0      24.3
``u_out_reader``  u_sample_gate                                            sample[12:0]                                                                                                    clk_sample                                          13        0.361          0.361         26.8        3.2      23.5
``u_out_copy``    u_front_late_gate                                        stash_front_late[10:0]                                                                                          clk_core                                            11        0.489          0.489         27.8        5.0      22.8
``u_turbo_enc``   u_state_gate                                             state1[2:0], state2[2:0]                                                                                        clk_core                                             6        0.176          0.176         24.4        4.5      19.9
``u_mapper``      u_pair_gate                                              pair_a[9:0]                                                                                                     clk_core                                            10        0.549          0.549         22.2        5.1      17.1
``u_fft``         u_copy_gate                                              copy_next[9:0]                                                                                                  clk_core                                            10        0.562          0.562         21.6        5.1      16.5
``u_turbo_enc``   u_fill_addr_gate                                         fill_addr[8:0]                                                                                                  clk_core                                             9        0.522          0.522         21.2        5.1      16.2
``u_turbo_enc``   u_natural_addr_gate                                      natural_addr[8:0]                                                                                               clk_core                                             9        0.522          0.522         21.2        5.1      16.2
``u_turbo_enc``   u_parity_addr_gate                                       parity_addr[8:0]                                                                                                clk_core                                             9        0.522          0.522         21.2        5.1      16.2
``u_mbist``       u_wait_gate                                              wait_count[3:0]                                                                                                 clk_core                                             4        0.000          0.000         19.7        4.2      15.6
``u_mbist``       u_state_gate                                             state[3:0]                                                                                                      clk_core                                             4        0.000          0.000         19.7        4.2      15.6
``u_mac_rx``      u_frame_gate                                             frame_map[2:0], frame_robo                                                                                      clk_core                                             4        0.000          0.000         19.7        4.2      15.6
``u_chan_intlv``  u_write_addr_gate                                        write_addr[7:0]                                                                                                 clk_core                                             8        0.526          0.526         18.7        5.1      13.6
``u_chan_intlv``  u_share_gate                                             share[7:0]                                                                                                      clk_core                                             8        0.526          0.526         18.7        5.1      13.6
``u_fft``         u_twiddle_sequencer.u_unit_gate                          u_twiddle_sequencer.unit[8:0]                                                                                   clk_core                                             9        0.579          0.579         18.7        5.2      13.5
``u_turbo_enc``   u_pi_gate                                                pi[11:0]                                                                                                        clk_core                                            12        0.688          0.688         18.5        5.3      13.2
``u_fft``         u_write_sequencer.u_unit_gate                            u_write_sequencer.unit[8:0]                                                                                     clk_core                                             9        0.591          0.591         18.3        5.2      13.1
``u_fft``         u_read_sequencer.u_unit_gate                             u_read_sequencer.unit[8:0]                                                                                      clk_core                                             9        0.591          0.591         18.2        5.2      12.9
``u_turbo_enc``   u_count_gate                                             count[11:0]                                                                                                     clk_core                                            12        0.699          0.699         17.9        5.4      12.5
``u_mapper``      u_first_p_gate                                           first_p, gi_p[1:0]                                                                                              clk_core                                             3        0.000          0.000         14.8        4.2      10.6
``u_spi_target``  u_startup_gate                                           startup[2:0]                                                                                                    clk_core                                             3        0.000          0.000         14.8        4.2      10.6
``u_mapper``      u_count.u_target_gate                                    u_count.target[2:0]                                                                                             clk_core                                             3        0.001          0.001         14.8        4.2      10.6
``u_mapper``      u_pointer_gate                                           bit_ptr[5:0], padding                                                                                           clk_core                                             7        0.549          0.549         15.6        5.1      10.5
``u_fft``         u_load_gate                                              load_started, next_burst_first, next_burst_last and 1 more                                                      clk_core                                             5        0.549          0.549         11.1        5.1       6.0
``u_mapper``      u_count.u_state_gate                                     u_count.active, u_count.on_map                                                                                  clk_core                                             2        0.001          0.001          9.9        4.2       5.7
``u_out_reader``  u_n_upper_gate                                           n_upper[15:0]                                                                                                   clk_sample                                          16        0.824          0.824          9.1        4.0       5.1
``u_fft``         u_symbol_gate                                            sym_burst_first, sym_burst_last, sym_gi[1:0]                                                                    clk_core                                             4        0.511          0.511          9.7        5.0       4.7
``u_mapper``      g_flight[1].u_flight_gate                                in_flight[7:4]                                                                                                  clk_core                                             4        0.511          0.511          9.6        5.0       4.6
``u_mapper``      g_flight[2].u_flight_gate                                in_flight[11:8]                                                                                                 clk_core                                             4        0.511          0.511          9.6        5.0       4.6
``u_mapper``      g_flight[3].u_flight_gate                                in_flight[15:12]                                                                                                clk_core                                             4        0.511          0.511          9.6        5.0       4.6
``u_mapper``      g_flight[4].u_flight_gate                                in_flight[19:16]                                                                                                clk_core                                             4        0.511          0.511          9.6        5.0       4.6
``u_mapper``      g_flight[5].u_flight_gate                                in_flight[23:20]                                                                                                clk_core                                             4        0.511          0.511          9.6        5.0       4.6
``u_mapper``      g_flight[0].u_flight_gate                                in_flight[3:0]                                                                                                  clk_core                                             4        0.511          0.511          9.6        5.0       4.6
``u_turbo_enc``   u_parity_fill_gate                                       parity_fill[4:0]                                                                                                clk_core                                             5        0.688          0.688          7.7        5.3       2.4
``u_fft``         u_pass_gate                                              pass[2:0]                                                                                                       clk_core                                             3        0.511          0.511          7.3        5.0       2.3
``u_mapper``      u_spi_pending_gate                                       spi_pending                                                                                                     clk_core                                             1        0.006          0.006          4.9        4.2       0.7
``u_mbist``       g_two_port[1].u_collar.g_port_b.g_b_capture.u_capture_b  g_two_port[1].u_collar.g_port_b.b_read[31:0]                                                                    clk_core (g_two_port[1].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_mbist``       g_two_port[2].u_collar.g_port_b.g_b_capture.u_capture_b  g_two_port[2].u_collar.g_port_b.b_read[31:0]                                                                    clk_core (g_two_port[2].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_mbist``       g_two_port[3].u_collar.g_port_b.g_b_capture.u_capture_b  g_two_port[3].u_collar.g_port_b.b_read[31:0]                                                                    clk_core (g_two_port[3].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_mbist``       g_two_port[4].u_collar.g_port_b.g_b_capture.u_capture_b  g_two_port[4].u_collar.g_port_b.b_read[31:0]                                                                    clk_core (g_two_port[4].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_mbist``       g_two_port[5].u_collar.g_a_capture.u_capture_a           g_two_port[5].u_collar.a_read[31:0]                                                                             clk_core (g_two_port[5].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_mbist``       g_two_port[5].u_collar.g_port_b.g_b_capture.u_capture_b  g_two_port[5].u_collar.g_port_b.b_read[31:0]                                                                    clk_core (g_two_port[5].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_mbist``       g_two_port[6].u_collar.g_a_capture.u_capture_a           g_two_port[6].u_collar.a_read[31:0]                                                                             clk_core (g_two_port[6].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_mbist``       g_two_port[6].u_collar.g_port_b.g_b_capture.u_capture_b  g_two_port[6].u_collar.g_port_b.b_read[31:0]                                                                    clk_core (g_two_port[6].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_mbist``       g_two_port[7].u_collar.g_a_capture.u_capture_a           g_two_port[7].u_collar.a_read[31:0]                                                                             clk_core (g_two_port[7].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_mbist``       g_two_port[7].u_collar.g_port_b.g_b_capture.u_capture_b  g_two_port[7].u_collar.g_port_b.b_read[31:0]                                                                    clk_core (g_two_port[7].u_collar.u_collar_gate)     32        0.000          0.000          0.0        0.0       0.0
``u_core``        u_ram_clock_gate                                                                                                                                                         clk_core                                             0        1.000          1.000          0.0        5.8      -5.8
Total             150                                                                                                                                                                                                                       4,239                                  16081.7      612.3   15469.4
================  =======================================================  ==============================================================================================================  ===============================================  =====  ===========  =============  ===========  =========  ========

Groups without a gate

=====================  =============================================================================================  ============  =====  ===========  =================  ============
Unit                   Registers                                                                                      Clock         Flops         Duty  Net if gated (uW)  Worth a gate
=====================  =============================================================================================  ============  =====  ===========  =================  ============
``u_fft``              stash_addr_q[8:0], stash_wdata_q[31:0], stash_write_q                                          clk_core         42        0.068              189.0  yes
``u_out_copy``         previous_gi[1:0], previous_start[12:0]                                                         clk_core         15        0.000               69.9  yes
``u_out_reader``       current_gi[1:0], current_last, sym_start_count[12:0]                                           clk_sample       16        0.000               48.7  yes
``u_mac_rx``           fifo_word[2][16:0]                                                                             core_mac_clk     17        0.017               26.2  yes
``u_mac_rx``           fifo_word[3][16:0]                                                                             core_mac_clk     17        0.017               26.2  yes
``u_mac_rx``           fifo_word[0][16:0]                                                                             core_mac_clk     17        0.017               26.2  yes
``u_mac_rx``           fifo_word[1][16:0]                                                                             core_mac_clk     17        0.017               26.2  yes
``u_out_copy``         sym_desc[3:0]                                                                                  clk_core          4        0.000               15.6  yes
``u_reg_file``         control[1:0], transform_clear                                                                  clk_core          3        0.000               10.7  yes
``u_out_copy``         request_gi[1:0], sym_req_toggle                                                                clk_core          3        0.000               10.6  yes
``u_mac_rx``           read_ptr[2:0]                                                                                  clk_core          3        0.022               10.2  yes
``u_mbist``            bist_active, done                                                                              clk_core          2        0.000                5.7  yes
``u_out_copy``         handshake[1:0]                                                                                 clk_core          2        0.000                5.7  yes
``u_spi_target``       bit_count[3:0]                                                                                 clk_core          4        0.536                4.1  yes
``u_out_reader``       state[1:0]                                                                                     clk_sample        2        0.000                3.6  yes
``u_out_reader``       p_macro[1:0]                                                                                   clk_sample        2        0.019                3.4  yes
``u_mac_rx``           write_ptr[2:0]                                                                                 core_mac_clk      3        0.066                3.3  yes
``u_spi_target``       state[2:0]                                                                                     clk_core          3        0.456                3.1  yes
``u_mac_rx``           state[2:0]                                                                                     clk_core          3        0.511                2.2  yes
``u_chan_intlv``       copy[2:0]                                                                                      clk_core          3        0.511                2.2  yes
``u_out_reader``       n_macro[1:0]                                                                                   clk_sample        2        0.176                2.1  yes
``u_chan_intlv``       queue_write[1:0], write_lap                                                                    clk_core          3        0.526                2.0  yes
``u_chan_intlv``       queue_read[1:0], read_lap                                                                      clk_core          3        0.526                2.0  yes
``u_mbist``            ram_clock_enable                                                                               clk_core          1        0.000                0.8  yes
``u_mbist``            ob_clock_select                                                                                clk_core          1        0.000                0.8  yes
``u_mbist``            bist_enable                                                                                    clk_core          1        0.000                0.8  yes
``u_spi_target``       reg_write                                                                                      clk_core          1        0.000                0.8  yes
``u_reg_file``         spi_tm_req                                                                                     clk_core          1        0.006                0.7  yes
``u_out_reader``       underrun_toggle                                                                                clk_sample        1        0.000                0.4  yes
``u_out_reader``       flushing                                                                                       clk_sample        1        0.000                0.4  yes
``u_out_reader``       reset_ack                                                                                      clk_sample        1        0.000                0.4  yes
``u_out_reader``       sent_toggle                                                                                    clk_sample        1        0.000                0.4  yes
``u_out_reader``       p_early                                                                                        clk_sample        1        0.000                0.4  yes
``u_out_copy``         settle[1:0]                                                                                    clk_core          2        0.489                0.1  yes
``u_jtag_tap``         ir_shift[3:0]                                                                                  jtag_tck          4        0.000                0.0
``u_jtag_tap``         instruction[3:0]                                                                               jtag_tck          4        1.000                0.0
``u_jtag_tap``         status_held[15:0]                                                                              jtag_tck         16        1.000                0.0
``u_jtag_tap``         dr_shift[31:0]                                                                                 jtag_tck         32        0.000                0.0
``u_jtag_tap``         bist_start_toggle, g_status_sync[0].u_sync.stage1, g_status_sync[0].u_sync.stage2 and 33 more  jtag_tck         40  every cycle                0.0
``u_fft``              u_twiddle_sequencer.phase[2:0]                                                                 clk_core          3        0.655               -0.1
``u_out_copy``         job[1:0]                                                                                       clk_core          2        0.512               -0.2
``u_turbo_enc``        phase[1:0]                                                                                     clk_core          2        0.512               -0.2
``u_fft``              u_write_sequencer.phase[2:0]                                                                   clk_core          3        0.680               -0.5
``u_fft``              u_read_sequencer.phase[2:0]                                                                    clk_core          3        0.680               -0.5
``u_turbo_enc``        queue_read[2:0]                                                                                clk_core          3        0.699               -0.8
``u_turbo_enc``        queue_write[2:0]                                                                               clk_core          3        0.699               -0.8
``u_out_reader``       n_odd                                                                                          clk_sample        1        0.353               -1.1
``u_mapper``           valid_carrier[2:0]                                                                             clk_core          3        0.753               -1.7
``u_out_reader``       sym_ack_toggle                                                                                 clk_sample        1        0.511               -1.8
``u_out_reader``       p_active                                                                                       clk_sample        1        0.512               -1.8
``u_reset_mac``        stage1, stage2                                                                                 core_mac_clk      2  every cycle               -1.9
``u_mac_rx``           mac_ready, pin_data[15:0], pin_last and 1 more                                                 core_mac_clk     19  every cycle               -1.9
``u_fft``              sym_held                                                                                       clk_core          1        0.511               -2.5
``u_fft``              transforming                                                                                   clk_core          1        0.511               -2.6
``u_mapper``           first_mask_issued                                                                              clk_core          1        0.511               -2.6
``u_mac_rx``           frame_open                                                                                     clk_core          1        0.511               -2.6
``u_mapper``           next_valid                                                                                     clk_core          1        0.511               -2.6
``u_mapper``           switch_map_issued                                                                              clk_core          1        0.511               -2.6
``u_mapper``           switch_map_ready                                                                               clk_core          1        0.511               -2.6
``u_turbo_enc``        fill_buffer                                                                                    clk_core          1        0.511               -2.6
``u_turbo_enc``        buffer_full[0]                                                                                 clk_core          1        0.511               -2.6
``u_turbo_enc``        buffer_full[1]                                                                                 clk_core          1        0.511               -2.6
``u_turbo_enc``        code_buffer                                                                                    clk_core          1        0.511               -2.6
``u_chan_intlv``       write_ram                                                                                      clk_core          1        0.511               -2.6
``u_chan_intlv``       ram_full[0]                                                                                    clk_core          1        0.511               -2.6
``u_chan_intlv``       ram_full[1]                                                                                    clk_core          1        0.511               -2.6
``u_chan_intlv``       read_ram                                                                                       clk_core          1        0.511               -2.6
``u_out_copy``         previous_valid                                                                                 clk_core          1        0.511               -2.6
``u_out_copy``         reads_issued                                                                                   clk_core          1        0.511               -2.6
``u_out_copy``         reads_done                                                                                     clk_core          1        0.511               -2.6
``u_out_copy``         advance_pending                                                                                clk_core          1        0.511               -2.6
``u_chan_intlv``       reading                                                                                        clk_core          1        0.511               -2.6
``u_chan_intlv``       found                                                                                          clk_core          1        0.511               -2.6
``u_fft``              u_twiddle_sequencer.active                                                                     clk_core          1        0.512               -2.6
``u_fft``              u_read_sequencer.active                                                                        clk_core          1        0.512               -2.6
``u_fft``              u_write_sequencer.active                                                                       clk_core          1        0.512               -2.6
``u_mapper``           word_ready                                                                                     clk_core          1        0.516               -2.6
``u_mapper``           next_map_issued                                                                                clk_core          1        0.521               -2.6
``u_mapper``           next_map_ready                                                                                 clk_core          1        0.521               -2.6
``u_mapper``           next_mask_issued                                                                               clk_core          1        0.521               -2.6
``u_mapper``           next_mask_ready                                                                                clk_core          1        0.521               -2.6
``u_mapper``           pack_tail                                                                                      clk_core          1        0.526               -2.7
``u_mapper``           at_boundary                                                                                    clk_core          1        0.526               -2.7
``u_turbo_enc``        natural_pending                                                                                clk_core          1        0.533               -2.7
``u_turbo_enc``        fill_odd                                                                                       clk_core          1        0.533               -2.8
``u_mapper``           pair_valid                                                                                     clk_core          1        0.549               -2.8
``u_out_reader``       p_upper[15:0]                                                                                  clk_sample       16        0.981               -3.0
``u_out_copy``         previous_done                                                                                  clk_core          1        0.619               -3.3
``u_mapper``           fifo_final[0]                                                                                  clk_core          1        0.700               -3.8
``u_reset_sample``     stage1, stage2                                                                                 clk_sample        2  every cycle               -3.9
``u_out_reader``       body[15:0], count[12:0], dac_data[11:0] and 44 more                                            clk_sample      281  every cycle               -3.9
``u_mapper``           fifo_final[1]                                                                                  clk_core          1        0.731               -4.0
``u_mapper``           fifo_final[2]                                                                                  clk_core          1        0.746               -4.1
``u_mapper``           load_valid                                                                                     clk_core          1        0.753               -4.2
``u_mapper``           skid_valid                                                                                     clk_core          1        0.765               -4.2
``u_scrambler``        scr_valid                                                                                      clk_core          1        0.789               -4.4
``u_mac_rx``           rx_valid                                                                                       clk_core          1        0.789               -4.4
``u_fft``              stash_pending                                                                                  clk_core          1        0.976               -5.6
``u_spi_target``       spi_miso                                                                                       clk_core          1        0.986               -5.7
``u_out_copy``         stash_req                                                                                      clk_core          1        0.988               -5.7
``u_mbist``            tap_reset_seen                                                                                 clk_core          1        1.000               -5.8
``u_reg_file``         dp_cause                                                                                       clk_core          1        1.000               -5.8
``u_reg_file``         out_cause                                                                                      clk_core          1        1.000               -5.8
``u_mbist``            port                                                                                           clk_core          1        1.000               -5.8
``u_mbist``            second                                                                                         clk_core          1        1.000               -5.8
``u_core``             reset_is_datapath                                                                              clk_core          1  every cycle               -5.8
``u_reset_core``       stage1, stage2                                                                                 clk_core          2  every cycle               -5.8
``u_reset_transform``  stage1, stage2                                                                                 clk_core          2  every cycle               -5.8
``u_mbist``            element[2:0]                                                                                   clk_core          3        1.000               -5.8
``u_fft``              bank_q[127:0], clear_q, copy_bank0_d1[1:0] and 103 more                                        clk_core      1,898  every cycle               -5.8
``u_chan_intlv``       data0[47:0], data1[47:0], data_step[3:0] and 4 more                                            clk_core        108  every cycle               -5.8
``u_mapper``           fifo_count[1:0], first_mask_ready, frame_open_q and 10 more                                    clk_core        105  every cycle               -5.8
``u_out_copy``         copy_last_read, copy_req, count_binary[12:0] and 53 more                                       clk_core        117  every cycle               -5.8
``u_turbo_enc``        data_a[31:0], data_b[31:0], data_step[10:0] and 6 more                                         clk_core         94  every cycle               -5.8
``u_clock_div3``       divided, ring[2:0]                                                                             clk_core          4  every cycle               -5.8
``u_mac_rx``           frame_refused, frame_taken, framing_error and 1 more                                           clk_core          4  every cycle               -5.8
``u_mbist``            bist_done, clear_fail, start_last and 4 more                                                   clk_core          7  every cycle               -5.8
``u_reg_file``         bist_active_last, cycle_count[15:0], map_valid_clear[5:0] and 5 more                           clk_core         39  every cycle               -5.8
``u_mbist``            address[8:0]                                                                                   clk_core          9        1.000               -5.9
``u_spi_target``       cs_n_last, reg_req, sck_last and 6 more                                                        clk_core          9  every cycle               -5.9
Total                                                                                                                               3,091                           504.9  34
=====================  =============================================================================================  ============  =====  ===========  =================  ============

150 clock gates hold 4,239 of 7,330 flops (57.8%), and save an estimated 15.469 mW in the workload, 16.082 mW of the flops' clock power less 0.612 mW that the gates cost. 7,316 flops in build/b/trial/pamlico_tx.v, every register of which is in a row.
120 groups without a gate hold 3,091 flops; 34 of them would save more than a gate costs, 0.505 mW in all.
Clock energy of an idle flop, per cycle, from the flops on clocks at their full rate in build/signoff/b-trial-power: sg13g2_sdfrbpq_1 42.9 fJ (85 idle flops), sg13g2_sdfrbpq_2 43.5 fJ (2 idle flops).
The enable duty is the share of the run in which the gate's enable is high. Cycles passed is the share of its root clock's cycles in which the gate's output runs, from the toggles of that output; the saving and the cost take this share.
A gate behind another one (10 here, named by the parent in the clock column) saves the cycles that its parent passes and it stops, and costs its parent's share of one sink of the tree.
A gate costs its clock pin's energy in every cycle of its parent clock (14.6 fJ) and its output's in passed cycles, from the typical Liberty at 0.1 ns slew and the flops' clock pins as load, one sink's share of its root clock's tree in the power run (2.49 uW at 115 MHz, the gates counted as sinks and their own power left out), and a sg13g2_and2_1 with the gate's enable pin at the enable's toggle rate. The saving leaves out the tree below each gate, as the plan's table did.
No flop changes more often than its gate or group allows, by the output toggles of 6,802 flops of the same names in the power run.
Left out as removed by synthesis: u_core.u_chan_intlv.g_queue[0].first, u_core.u_chan_intlv.g_queue[1].first, u_core.u_chan_intlv.g_queue[2].first, u_core.u_fft.product_d2, u_core.u_mac_rx.first_block (100 flops).
19 registers are 17 bits wider in the front end than in synthesis, which trimmed constant bits; the rows count the front end's bits.
