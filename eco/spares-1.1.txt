# Written by flow/eco_spares.tcl in make eco-1, copied by make spare-list-1.1; do not edit.
# Spare cells placed in the ECO stage: instance, master, x and y in um
spare_chan_intlv_1_and_or_1 sg13g2_a21oi_1 1597.920 1980.720
spare_chan_intlv_1_buffer_1 sg13g2_buf_2 1580.160 1988.280
spare_chan_intlv_1_buffer_2 sg13g2_buf_2 1584.000 1976.940
spare_chan_intlv_1_flop_1 sg13g2_dfrbpq_1 1609.440 1980.720
spare_chan_intlv_1_flop_2 sg13g2_dfrbpq_1 1622.400 1980.720
spare_chan_intlv_1_inverter_1 sg13g2_inv_2 1577.760 1988.280
spare_chan_intlv_1_inverter_2 sg13g2_inv_2 1575.840 1988.280
spare_chan_intlv_1_mux_1 sg13g2_mux2_1 1602.720 1984.500
spare_chan_intlv_1_nand_1 sg13g2_nand2_1 1585.440 1980.720
spare_chan_intlv_1_nand_2 sg13g2_nand2_1 1596.000 1980.720
spare_chan_intlv_1_nor_1 sg13g2_nor2_1 1592.160 1976.940
spare_chan_intlv_1_nor_2 sg13g2_nor2_1 1594.080 1976.940
spare_chan_intlv_1_or_and_1 sg13g2_o21ai_1 1600.320 1980.720
spare_chan_intlv_1_tie_1 sg13g2_tielo 1573.920 1984.500
spare_chan_intlv_1_tie_2 sg13g2_tielo 1588.320 1992.060
spare_chan_intlv_1_tie_3 sg13g2_tielo 1596.000 1976.940
spare_chan_intlv_1_tie_4 sg13g2_tielo 1607.520 1984.500
spare_chan_intlv_2_and_or_1 sg13g2_a21oi_1 1827.360 2075.220
spare_chan_intlv_2_buffer_1 sg13g2_buf_2 1810.080 2063.880
spare_chan_intlv_2_buffer_2 sg13g2_buf_2 1812.480 2071.440
spare_chan_intlv_2_flop_1 sg13g2_dfrbpq_1 1834.560 2075.220
spare_chan_intlv_2_flop_2 sg13g2_dfrbpq_1 1850.880 2067.660
spare_chan_intlv_2_inverter_1 sg13g2_inv_2 1808.160 2071.440
spare_chan_intlv_2_inverter_2 sg13g2_inv_2 1810.080 2071.440
spare_chan_intlv_2_mux_1 sg13g2_mux2_1 1824.000 2060.100
spare_chan_intlv_2_nand_1 sg13g2_nand2_1 1817.280 2071.440
spare_chan_intlv_2_nand_2 sg13g2_nand2_1 1817.760 2075.220
spare_chan_intlv_2_nor_1 sg13g2_nor2_1 1816.800 2060.100
spare_chan_intlv_2_nor_2 sg13g2_nor2_1 1819.680 2075.220
spare_chan_intlv_2_or_and_1 sg13g2_o21ai_1 1833.120 2060.100
spare_chan_intlv_2_tie_1 sg13g2_tielo 1806.240 2071.440
spare_chan_intlv_2_tie_2 sg13g2_tielo 1819.200 2071.440
spare_chan_intlv_2_tie_3 sg13g2_tielo 1824.480 2056.320
spare_chan_intlv_2_tie_4 sg13g2_tielo 1841.760 2067.660
spare_fft_1_and_or_1 sg13g2_a21oi_1 1049.280 396.900
spare_fft_1_buffer_1 sg13g2_buf_2 1030.560 393.120
spare_fft_1_buffer_2 sg13g2_buf_2 1032.960 393.120
spare_fft_1_flop_1 sg13g2_dfrbpq_1 1060.800 393.120
spare_fft_1_flop_2 sg13g2_dfrbpq_1 1065.600 404.460
spare_fft_1_inverter_1 sg13g2_inv_2 1027.680 393.120
spare_fft_1_inverter_2 sg13g2_inv_2 1028.640 389.340
spare_fft_1_mux_1 sg13g2_mux2_1 1051.680 404.460
spare_fft_1_nand_1 sg13g2_nand2_1 1035.360 393.120
spare_fft_1_nand_2 sg13g2_nand2_1 1039.200 400.680
spare_fft_1_nor_1 sg13g2_nor2_1 1041.120 400.680
spare_fft_1_nor_2 sg13g2_nor2_1 1043.040 400.680
spare_fft_1_or_and_1 sg13g2_o21ai_1 1045.440 400.680
spare_fft_1_tie_1 sg13g2_tielo 1021.920 393.120
spare_fft_1_tie_2 sg13g2_tielo 1037.280 400.680
spare_fft_1_tie_3 sg13g2_tielo 1044.960 389.340
spare_fft_1_tie_4 sg13g2_tielo 1058.400 404.460
spare_fft_2_and_or_1 sg13g2_a21oi_1 922.080 423.360
spare_fft_2_buffer_1 sg13g2_buf_2 905.760 419.580
spare_fft_2_buffer_2 sg13g2_buf_2 908.160 419.580
spare_fft_2_flop_1 sg13g2_dfrbpq_1 933.600 419.580
spare_fft_2_flop_2 sg13g2_dfrbpq_1 940.800 427.140
spare_fft_2_inverter_1 sg13g2_inv_2 901.920 419.580
spare_fft_2_inverter_2 sg13g2_inv_2 903.840 419.580
spare_fft_2_mux_1 sg13g2_mux2_1 926.880 423.360
spare_fft_2_nand_1 sg13g2_nand2_1 910.560 419.580
spare_fft_2_nand_2 sg13g2_nand2_1 914.400 419.580
spare_fft_2_nor_1 sg13g2_nor2_1 916.320 419.580
spare_fft_2_nor_2 sg13g2_nor2_1 918.240 423.360
spare_fft_2_or_and_1 sg13g2_o21ai_1 924.480 423.360
spare_fft_2_tie_1 sg13g2_tielo 898.080 423.360
spare_fft_2_tie_2 sg13g2_tielo 912.480 419.580
spare_fft_2_tie_3 sg13g2_tielo 920.160 423.360
spare_fft_2_tie_4 sg13g2_tielo 931.680 423.360
spare_fft_3_and_or_1 sg13g2_a21oi_1 1286.880 472.500
spare_fft_3_buffer_1 sg13g2_buf_2 1272.960 468.720
spare_fft_3_buffer_2 sg13g2_buf_2 1275.360 468.720
spare_fft_3_flop_1 sg13g2_dfrbpq_1 1305.120 461.160
spare_fft_3_flop_2 sg13g2_dfrbpq_1 1328.160 464.940
spare_fft_3_inverter_1 sg13g2_inv_2 1265.280 472.500
spare_fft_3_inverter_2 sg13g2_inv_2 1271.040 468.720
spare_fft_3_mux_1 sg13g2_mux2_1 1289.280 472.500
spare_fft_3_nand_1 sg13g2_nand2_1 1277.760 468.720
spare_fft_3_nand_2 sg13g2_nand2_1 1284.480 480.060
spare_fft_3_nor_1 sg13g2_nor2_1 1283.520 468.720
spare_fft_3_nor_2 sg13g2_nor2_1 1285.440 476.280
spare_fft_3_or_and_1 sg13g2_o21ai_1 1297.440 476.280
spare_fft_3_tie_1 sg13g2_tielo 1265.280 476.280
spare_fft_3_tie_2 sg13g2_tielo 1284.000 472.500
spare_fft_3_tie_3 sg13g2_tielo 1287.360 476.280
spare_fft_3_tie_4 sg13g2_tielo 1298.880 472.500
spare_fft_4_and_or_1 sg13g2_a21oi_1 1608.960 472.500
spare_fft_4_buffer_1 sg13g2_buf_2 1593.600 468.720
spare_fft_4_buffer_2 sg13g2_buf_2 1594.560 476.280
spare_fft_4_flop_1 sg13g2_dfrbpq_1 1613.280 472.500
spare_fft_4_flop_2 sg13g2_dfrbpq_1 1632.960 464.940
spare_fft_4_inverter_1 sg13g2_inv_2 1588.320 464.940
spare_fft_4_inverter_2 sg13g2_inv_2 1596.000 468.720
spare_fft_4_mux_1 sg13g2_mux2_1 1608.000 476.280
spare_fft_4_nand_1 sg13g2_nand2_1 1596.960 476.280
spare_fft_4_nand_2 sg13g2_nand2_1 1603.680 476.280
spare_fft_4_nor_1 sg13g2_nor2_1 1604.160 480.060
spare_fft_4_nor_2 sg13g2_nor2_1 1611.360 472.500
spare_fft_4_or_and_1 sg13g2_o21ai_1 1605.600 476.280
spare_fft_4_tie_1 sg13g2_tielo 1588.800 476.280
spare_fft_4_tie_2 sg13g2_tielo 1598.880 476.280
spare_fft_4_tie_3 sg13g2_tielo 1608.000 464.940
spare_fft_4_tie_4 sg13g2_tielo 1628.160 472.500
spare_fft_5_and_or_1 sg13g2_a21oi_1 1762.080 495.180
spare_fft_5_buffer_1 sg13g2_buf_2 1748.640 495.180
spare_fft_5_buffer_2 sg13g2_buf_2 1751.040 495.180
spare_fft_5_flop_1 sg13g2_dfrbpq_1 1775.520 483.840
spare_fft_5_flop_2 sg13g2_dfrbpq_1 1789.440 491.400
spare_fft_5_inverter_1 sg13g2_inv_2 1744.800 495.180
spare_fft_5_inverter_2 sg13g2_inv_2 1746.720 495.180
spare_fft_5_mux_1 sg13g2_mux2_1 1761.120 487.620
spare_fft_5_nand_1 sg13g2_nand2_1 1753.440 495.180
spare_fft_5_nand_2 sg13g2_nand2_1 1759.680 491.400
spare_fft_5_nor_1 sg13g2_nor2_1 1759.200 487.620
spare_fft_5_nor_2 sg13g2_nor2_1 1760.160 495.180
spare_fft_5_or_and_1 sg13g2_o21ai_1 1765.920 487.620
spare_fft_5_tie_1 sg13g2_tielo 1742.880 495.180
spare_fft_5_tie_2 sg13g2_tielo 1755.360 495.180
spare_fft_5_tie_3 sg13g2_tielo 1758.240 495.180
spare_fft_5_tie_4 sg13g2_tielo 1780.800 491.400
spare_fft_6_and_or_1 sg13g2_a21oi_1 1809.120 589.680
spare_fft_6_buffer_1 sg13g2_buf_2 1792.800 589.680
spare_fft_6_buffer_2 sg13g2_buf_2 1795.200 589.680
spare_fft_6_flop_1 sg13g2_dfrbpq_1 1817.280 578.340
spare_fft_6_flop_2 sg13g2_dfrbpq_1 1850.400 593.460
spare_fft_6_inverter_1 sg13g2_inv_2 1783.200 593.460
spare_fft_6_inverter_2 sg13g2_inv_2 1795.200 597.240
spare_fft_6_mux_1 sg13g2_mux2_1 1812.480 589.680
spare_fft_6_nand_1 sg13g2_nand2_1 1797.600 589.680
spare_fft_6_nand_2 sg13g2_nand2_1 1803.840 593.460
spare_fft_6_nor_1 sg13g2_nor2_1 1803.360 589.680
spare_fft_6_nor_2 sg13g2_nor2_1 1805.280 597.240
spare_fft_6_or_and_1 sg13g2_o21ai_1 1806.720 589.680
spare_fft_6_tie_1 sg13g2_tielo 1785.120 593.460
spare_fft_6_tie_2 sg13g2_tielo 1799.520 589.680
spare_fft_6_tie_3 sg13g2_tielo 1803.360 597.240
spare_fft_6_tie_4 sg13g2_tielo 1823.040 593.460
spare_fft_7_and_or_1 sg13g2_a21oi_1 1465.440 532.980
spare_fft_7_buffer_1 sg13g2_buf_2 1450.080 529.200
spare_fft_7_buffer_2 sg13g2_buf_2 1452.480 529.200
spare_fft_7_flop_1 sg13g2_dfrbpq_1 1486.560 529.200
spare_fft_7_flop_2 sg13g2_dfrbpq_1 1467.840 532.980
spare_fft_7_inverter_1 sg13g2_inv_2 1446.240 529.200
spare_fft_7_inverter_2 sg13g2_inv_2 1448.160 529.200
spare_fft_7_mux_1 sg13g2_mux2_1 1471.200 536.760
spare_fft_7_nand_1 sg13g2_nand2_1 1454.880 529.200
spare_fft_7_nand_2 sg13g2_nand2_1 1461.120 532.980
spare_fft_7_nor_1 sg13g2_nor2_1 1463.040 532.980
spare_fft_7_nor_2 sg13g2_nor2_1 1464.480 529.200
spare_fft_7_or_and_1 sg13g2_o21ai_1 1469.280 529.200
spare_fft_7_tie_1 sg13g2_tielo 1444.320 529.200
spare_fft_7_tie_2 sg13g2_tielo 1456.800 529.200
spare_fft_7_tie_3 sg13g2_tielo 1460.640 536.760
spare_fft_7_tie_4 sg13g2_tielo 1472.160 529.200
spare_fft_8_and_or_1 sg13g2_a21oi_1 1135.200 570.780
spare_fft_8_buffer_1 sg13g2_buf_2 1114.560 567.000
spare_fft_8_buffer_2 sg13g2_buf_2 1124.160 574.560
spare_fft_8_flop_1 sg13g2_dfrbpq_1 1148.160 570.780
spare_fft_8_flop_2 sg13g2_dfrbpq_1 1159.200 574.560
spare_fft_8_inverter_1 sg13g2_inv_2 1109.280 567.000
spare_fft_8_inverter_2 sg13g2_inv_2 1107.360 570.780
spare_fft_8_mux_1 sg13g2_mux2_1 1139.520 570.780
spare_fft_8_nand_1 sg13g2_nand2_1 1126.560 574.560
spare_fft_8_nand_2 sg13g2_nand2_1 1131.360 570.780
spare_fft_8_nor_1 sg13g2_nor2_1 1128.960 574.560
spare_fft_8_nor_2 sg13g2_nor2_1 1130.880 574.560
spare_fft_8_or_and_1 sg13g2_o21ai_1 1137.120 574.560
spare_fft_8_tie_1 sg13g2_tielo 1109.280 570.780
spare_fft_8_tie_2 sg13g2_tielo 1129.440 570.780
spare_fft_8_tie_3 sg13g2_tielo 1132.800 574.560
spare_fft_8_tie_4 sg13g2_tielo 1144.320 570.780
spare_fft_9_and_or_1 sg13g2_a21oi_1 845.280 532.980
spare_fft_9_buffer_1 sg13g2_buf_2 827.040 540.540
spare_fft_9_buffer_2 sg13g2_buf_2 837.120 536.760
spare_fft_9_flop_1 sg13g2_dfrbpq_1 842.400 506.520
spare_fft_9_flop_2 sg13g2_dfrbpq_1 890.400 540.540
spare_fft_9_inverter_1 sg13g2_inv_2 818.880 532.980
spare_fft_9_inverter_2 sg13g2_inv_2 826.080 525.420
spare_fft_9_mux_1 sg13g2_mux2_1 838.560 548.100
spare_fft_9_nand_1 sg13g2_nand2_1 830.880 525.420
spare_fft_9_nand_2 sg13g2_nand2_1 837.120 514.080
spare_fft_9_nor_1 sg13g2_nor2_1 839.040 514.080
spare_fft_9_nor_2 sg13g2_nor2_1 840.960 514.080
spare_fft_9_or_and_1 sg13g2_o21ai_1 852.480 536.760
spare_fft_9_tie_1 sg13g2_tielo 820.800 532.980
spare_fft_9_tie_2 sg13g2_tielo 830.400 517.860
spare_fft_9_tie_3 sg13g2_tielo 843.360 551.880
spare_fft_9_tie_4 sg13g2_tielo 868.800 540.540
spare_fft_10_and_or_1 sg13g2_a21oi_1 448.800 555.660
spare_fft_10_buffer_1 sg13g2_buf_2 432.480 559.440
spare_fft_10_buffer_2 sg13g2_buf_2 434.880 559.440
spare_fft_10_flop_1 sg13g2_dfrbpq_1 460.320 555.660
spare_fft_10_flop_2 sg13g2_dfrbpq_1 473.280 555.660
spare_fft_10_inverter_1 sg13g2_inv_2 428.640 559.440
spare_fft_10_inverter_2 sg13g2_inv_2 430.560 559.440
spare_fft_10_mux_1 sg13g2_mux2_1 455.520 555.660
spare_fft_10_nand_1 sg13g2_nand2_1 443.520 555.660
spare_fft_10_nand_2 sg13g2_nand2_1 440.160 548.100
spare_fft_10_nor_1 sg13g2_nor2_1 443.040 567.000
spare_fft_10_nor_2 sg13g2_nor2_1 453.600 555.660
spare_fft_10_or_and_1 sg13g2_o21ai_1 451.200 555.660
spare_fft_10_tie_1 sg13g2_tielo 424.800 555.660
spare_fft_10_tie_2 sg13g2_tielo 445.440 555.660
spare_fft_10_tie_3 sg13g2_tielo 454.560 559.440
spare_fft_10_tie_4 sg13g2_tielo 458.400 559.440
spare_fft_11_and_or_1 sg13g2_a21oi_1 831.360 650.160
spare_fft_11_buffer_1 sg13g2_buf_2 815.040 650.160
spare_fft_11_buffer_2 sg13g2_buf_2 817.440 650.160
spare_fft_11_flop_1 sg13g2_dfrbpq_1 842.880 657.720
spare_fft_11_flop_2 sg13g2_dfrbpq_1 852.000 650.160
spare_fft_11_inverter_1 sg13g2_inv_2 811.200 650.160
spare_fft_11_inverter_2 sg13g2_inv_2 813.120 650.160
spare_fft_11_mux_1 sg13g2_mux2_1 836.160 650.160
spare_fft_11_nand_1 sg13g2_nand2_1 819.840 650.160
spare_fft_11_nand_2 sg13g2_nand2_1 823.680 650.160
spare_fft_11_nor_1 sg13g2_nor2_1 825.600 650.160
spare_fft_11_nor_2 sg13g2_nor2_1 827.520 650.160
spare_fft_11_or_and_1 sg13g2_o21ai_1 833.760 650.160
spare_fft_11_tie_1 sg13g2_tielo 809.280 650.160
spare_fft_11_tie_2 sg13g2_tielo 821.760 650.160
spare_fft_11_tie_3 sg13g2_tielo 829.440 650.160
spare_fft_11_tie_4 sg13g2_tielo 842.880 653.940
spare_fft_12_and_or_1 sg13g2_a21oi_1 1256.160 653.940
spare_fft_12_buffer_1 sg13g2_buf_2 1240.320 650.160
spare_fft_12_buffer_2 sg13g2_buf_2 1242.720 650.160
spare_fft_12_flop_1 sg13g2_dfrbpq_1 1268.160 661.500
spare_fft_12_flop_2 sg13g2_dfrbpq_1 1281.120 661.500
spare_fft_12_inverter_1 sg13g2_inv_2 1236.480 650.160
spare_fft_12_inverter_2 sg13g2_inv_2 1238.400 650.160
spare_fft_12_mux_1 sg13g2_mux2_1 1258.560 653.940
spare_fft_12_nand_1 sg13g2_nand2_1 1245.120 650.160
spare_fft_12_nand_2 sg13g2_nand2_1 1251.360 653.940
spare_fft_12_nor_1 sg13g2_nor2_1 1253.280 653.940
spare_fft_12_nor_2 sg13g2_nor2_1 1252.800 650.160
spare_fft_12_or_and_1 sg13g2_o21ai_1 1259.040 650.160
spare_fft_12_tie_1 sg13g2_tielo 1234.560 650.160
spare_fft_12_tie_2 sg13g2_tielo 1247.040 650.160
spare_fft_12_tie_3 sg13g2_tielo 1254.720 650.160
spare_fft_12_tie_4 sg13g2_tielo 1263.360 657.720
spare_fft_13_and_or_1 sg13g2_a21oi_1 1654.560 608.580
spare_fft_13_buffer_1 sg13g2_buf_2 1641.600 608.580
spare_fft_13_buffer_2 sg13g2_buf_2 1644.000 608.580
spare_fft_13_flop_1 sg13g2_dfrbpq_1 1670.400 608.580
spare_fft_13_flop_2 sg13g2_dfrbpq_1 1689.600 601.020
spare_fft_13_inverter_1 sg13g2_inv_2 1630.560 601.020
spare_fft_13_inverter_2 sg13g2_inv_2 1637.280 597.240
spare_fft_13_mux_1 sg13g2_mux2_1 1661.280 608.580
spare_fft_13_nand_1 sg13g2_nand2_1 1646.400 608.580
spare_fft_13_nand_2 sg13g2_nand2_1 1651.200 601.020
spare_fft_13_nor_1 sg13g2_nor2_1 1643.040 597.240
spare_fft_13_nor_2 sg13g2_nor2_1 1651.200 604.800
spare_fft_13_or_and_1 sg13g2_o21ai_1 1656.960 608.580
spare_fft_13_tie_1 sg13g2_tielo 1632.480 601.020
spare_fft_13_tie_2 sg13g2_tielo 1649.280 604.800
spare_fft_13_tie_3 sg13g2_tielo 1659.360 608.580
spare_fft_13_tie_4 sg13g2_tielo 1666.080 608.580
spare_fft_14_and_or_1 sg13g2_a21oi_1 2121.120 661.500
spare_fft_14_buffer_1 sg13g2_buf_2 2104.800 661.500
spare_fft_14_buffer_2 sg13g2_buf_2 2107.200 661.500
spare_fft_14_flop_1 sg13g2_dfrbpq_1 2125.440 650.160
spare_fft_14_flop_2 sg13g2_dfrbpq_1 2146.560 672.840
spare_fft_14_inverter_1 sg13g2_inv_2 2100.960 661.500
spare_fft_14_inverter_2 sg13g2_inv_2 2102.880 661.500
spare_fft_14_mux_1 sg13g2_mux2_1 2124.000 661.500
spare_fft_14_nand_1 sg13g2_nand2_1 2109.600 653.940
spare_fft_14_nand_2 sg13g2_nand2_1 2113.440 661.500
spare_fft_14_nor_1 sg13g2_nor2_1 2115.360 661.500
spare_fft_14_nor_2 sg13g2_nor2_1 2117.280 657.720
spare_fft_14_or_and_1 sg13g2_o21ai_1 2118.720 661.500
spare_fft_14_tie_1 sg13g2_tielo 2097.120 657.720
spare_fft_14_tie_2 sg13g2_tielo 2111.520 653.940
spare_fft_14_tie_3 sg13g2_tielo 2119.200 657.720
spare_fft_14_tie_4 sg13g2_tielo 2137.920 657.720
spare_fft_15_and_or_1 sg13g2_a21oi_1 1997.280 858.060
spare_fft_15_buffer_1 sg13g2_buf_2 1980.960 854.280
spare_fft_15_buffer_2 sg13g2_buf_2 1983.360 854.280
spare_fft_15_flop_1 sg13g2_dfrbpq_1 2005.920 861.840
spare_fft_15_flop_2 sg13g2_dfrbpq_1 2021.760 861.840
spare_fft_15_inverter_1 sg13g2_inv_2 1978.080 861.840
spare_fft_15_inverter_2 sg13g2_inv_2 1980.000 861.840
spare_fft_15_mux_1 sg13g2_mux2_1 2001.120 861.840
spare_fft_15_nand_1 sg13g2_nand2_1 1985.760 854.280
spare_fft_15_nand_2 sg13g2_nand2_1 1992.000 858.060
spare_fft_15_nor_1 sg13g2_nor2_1 1991.520 854.280
spare_fft_15_nor_2 sg13g2_nor2_1 1993.440 854.280
spare_fft_15_or_and_1 sg13g2_o21ai_1 1999.680 858.060
spare_fft_15_tie_1 sg13g2_tielo 1976.160 861.840
spare_fft_15_tie_2 sg13g2_tielo 1987.680 854.280
spare_fft_15_tie_3 sg13g2_tielo 1995.360 854.280
spare_fft_15_tie_4 sg13g2_tielo 2006.880 854.280
spare_fft_16_and_or_1 sg13g2_a21oi_1 1112.160 926.100
spare_fft_16_buffer_1 sg13g2_buf_2 1101.120 926.100
spare_fft_16_buffer_2 sg13g2_buf_2 1103.520 926.100
spare_fft_16_flop_1 sg13g2_dfrbpq_1 1119.360 926.100
spare_fft_16_flop_2 sg13g2_dfrbpq_1 1140.000 929.880
spare_fft_16_inverter_1 sg13g2_inv_2 1089.600 929.880
spare_fft_16_inverter_2 sg13g2_inv_2 1097.280 937.440
spare_fft_16_mux_1 sg13g2_mux2_1 1127.040 929.880
spare_fft_16_nand_1 sg13g2_nand2_1 1105.920 926.100
spare_fft_16_nand_2 sg13g2_nand2_1 1109.760 926.100
spare_fft_16_nor_1 sg13g2_nor2_1 1109.760 922.320
spare_fft_16_nor_2 sg13g2_nor2_1 1111.680 929.880
spare_fft_16_or_and_1 sg13g2_o21ai_1 1117.920 929.880
spare_fft_16_tie_1 sg13g2_tielo 1091.520 929.880
spare_fft_16_tie_2 sg13g2_tielo 1107.840 926.100
spare_fft_16_tie_3 sg13g2_tielo 1113.600 929.880
spare_fft_16_tie_4 sg13g2_tielo 1125.120 929.880
spare_fft_17_and_or_1 sg13g2_a21oi_1 493.440 1062.180
spare_fft_17_buffer_1 sg13g2_buf_2 474.240 1062.180
spare_fft_17_buffer_2 sg13g2_buf_2 480.480 1065.960
spare_fft_17_flop_1 sg13g2_dfrbpq_1 476.640 1062.180
spare_fft_17_flop_2 sg13g2_dfrbpq_1 490.080 1084.860
spare_fft_17_inverter_1 sg13g2_inv_2 470.400 1062.180
spare_fft_17_inverter_2 sg13g2_inv_2 477.120 1065.960
spare_fft_17_mux_1 sg13g2_mux2_1 499.200 1050.840
spare_fft_17_nand_1 sg13g2_nand2_1 482.880 1065.960
spare_fft_17_nand_2 sg13g2_nand2_1 488.640 1050.840
spare_fft_17_nor_1 sg13g2_nor2_1 489.600 1065.960
spare_fft_17_nor_2 sg13g2_nor2_1 491.520 1065.960
spare_fft_17_or_and_1 sg13g2_o21ai_1 500.640 1065.960
spare_fft_17_tie_1 sg13g2_tielo 472.320 1062.180
spare_fft_17_tie_2 sg13g2_tielo 486.720 1050.840
spare_fft_17_tie_3 sg13g2_tielo 492.480 1047.060
spare_fft_17_tie_4 sg13g2_tielo 504.000 1050.840
spare_fft_18_and_or_1 sg13g2_a21oi_1 1159.680 1028.160
spare_fft_18_buffer_1 sg13g2_buf_2 1143.360 1028.160
spare_fft_18_buffer_2 sg13g2_buf_2 1145.760 1028.160
spare_fft_18_flop_1 sg13g2_dfrbpq_1 1170.240 1024.380
spare_fft_18_flop_2 sg13g2_dfrbpq_1 1162.080 1028.160
spare_fft_18_inverter_1 sg13g2_inv_2 1139.520 1028.160
spare_fft_18_inverter_2 sg13g2_inv_2 1141.440 1028.160
spare_fft_18_mux_1 sg13g2_mux2_1 1164.480 1024.380
spare_fft_18_nand_1 sg13g2_nand2_1 1148.160 1028.160
spare_fft_18_nand_2 sg13g2_nand2_1 1152.000 1028.160
spare_fft_18_nor_1 sg13g2_nor2_1 1153.920 1028.160
spare_fft_18_nor_2 sg13g2_nor2_1 1158.720 1024.380
spare_fft_18_or_and_1 sg13g2_o21ai_1 1162.080 1024.380
spare_fft_18_tie_1 sg13g2_tielo 1135.680 1031.940
spare_fft_18_tie_2 sg13g2_tielo 1150.080 1028.160
spare_fft_18_tie_3 sg13g2_tielo 1157.760 1020.600
spare_fft_18_tie_4 sg13g2_tielo 1171.200 1031.940
spare_fft_19_and_or_1 sg13g2_a21oi_1 958.080 1152.900
spare_fft_19_buffer_1 sg13g2_buf_2 947.040 1160.460
spare_fft_19_buffer_2 sg13g2_buf_2 949.440 1160.460
spare_fft_19_flop_1 sg13g2_dfrbpq_1 966.240 1145.340
spare_fft_19_flop_2 sg13g2_dfrbpq_1 979.200 1145.340
spare_fft_19_inverter_1 sg13g2_inv_2 939.840 1149.120
spare_fft_19_inverter_2 sg13g2_inv_2 941.760 1149.120
spare_fft_19_mux_1 sg13g2_mux2_1 960.480 1152.900
spare_fft_19_nand_1 sg13g2_nand2_1 949.920 1152.900
spare_fft_19_nand_2 sg13g2_nand2_1 952.320 1160.460
spare_fft_19_nor_1 sg13g2_nor2_1 954.240 1152.900
spare_fft_19_nor_2 sg13g2_nor2_1 956.160 1156.680
spare_fft_19_or_and_1 sg13g2_o21ai_1 962.400 1149.120
spare_fft_19_tie_1 sg13g2_tielo 936.000 1156.680
spare_fft_19_tie_2 sg13g2_tielo 951.840 1152.900
spare_fft_19_tie_3 sg13g2_tielo 958.080 1156.680
spare_fft_19_tie_4 sg13g2_tielo 972.000 1160.460
spare_fft_20_and_or_1 sg13g2_a21oi_1 520.800 1190.700
spare_fft_20_buffer_1 sg13g2_buf_2 504.480 1194.480
spare_fft_20_buffer_2 sg13g2_buf_2 506.880 1194.480
spare_fft_20_flop_1 sg13g2_dfrbpq_1 529.920 1190.700
spare_fft_20_flop_2 sg13g2_dfrbpq_1 545.280 1186.920
spare_fft_20_inverter_1 sg13g2_inv_2 501.120 1194.480
spare_fft_20_inverter_2 sg13g2_inv_2 502.560 1183.140
spare_fft_20_mux_1 sg13g2_mux2_1 525.120 1190.700
spare_fft_20_nand_1 sg13g2_nand2_1 509.280 1194.480
spare_fft_20_nand_2 sg13g2_nand2_1 515.520 1190.700
spare_fft_20_nor_1 sg13g2_nor2_1 517.440 1190.700
spare_fft_20_nor_2 sg13g2_nor2_1 516.960 1186.920
spare_fft_20_or_and_1 sg13g2_o21ai_1 523.200 1186.920
spare_fft_20_tie_1 sg13g2_tielo 496.320 1194.480
spare_fft_20_tie_2 sg13g2_tielo 511.200 1194.480
spare_fft_20_tie_3 sg13g2_tielo 518.880 1186.920
spare_fft_20_tie_4 sg13g2_tielo 530.400 1186.920
spare_fft_21_and_or_1 sg13g2_a21oi_1 586.080 1273.860
spare_fft_21_buffer_1 sg13g2_buf_2 572.160 1266.300
spare_fft_21_buffer_2 sg13g2_buf_2 574.560 1266.300
spare_fft_21_flop_1 sg13g2_dfrbpq_1 602.400 1270.080
spare_fft_21_flop_2 sg13g2_dfrbpq_1 601.440 1247.400
spare_fft_21_inverter_1 sg13g2_inv_2 568.320 1266.300
spare_fft_21_inverter_2 sg13g2_inv_2 570.240 1266.300
spare_fft_21_mux_1 sg13g2_mux2_1 592.320 1270.080
spare_fft_21_nand_1 sg13g2_nand2_1 576.960 1266.300
spare_fft_21_nand_2 sg13g2_nand2_1 583.200 1270.080
spare_fft_21_nor_1 sg13g2_nor2_1 581.760 1266.300
spare_fft_21_nor_2 sg13g2_nor2_1 584.160 1273.860
spare_fft_21_or_and_1 sg13g2_o21ai_1 590.880 1273.860
spare_fft_21_tie_1 sg13g2_tielo 566.400 1266.300
spare_fft_21_tie_2 sg13g2_tielo 578.880 1266.300
spare_fft_21_tie_3 sg13g2_tielo 591.360 1266.300
spare_fft_21_tie_4 sg13g2_tielo 599.520 1262.520
spare_fft_22_and_or_1 sg13g2_a21oi_1 1452.000 1292.760
spare_fft_22_buffer_1 sg13g2_buf_2 1435.680 1285.200
spare_fft_22_buffer_2 sg13g2_buf_2 1438.080 1285.200
spare_fft_22_flop_1 sg13g2_dfrbpq_1 1453.920 1285.200
spare_fft_22_flop_2 sg13g2_dfrbpq_1 1483.680 1273.860
spare_fft_22_inverter_1 sg13g2_inv_2 1431.840 1292.760
spare_fft_22_inverter_2 sg13g2_inv_2 1433.760 1285.200
spare_fft_22_mux_1 sg13g2_mux2_1 1456.800 1292.760
spare_fft_22_nand_1 sg13g2_nand2_1 1440.480 1285.200
spare_fft_22_nand_2 sg13g2_nand2_1 1444.320 1285.200
spare_fft_22_nor_1 sg13g2_nor2_1 1446.240 1285.200
spare_fft_22_nor_2 sg13g2_nor2_1 1448.160 1285.200
spare_fft_22_or_and_1 sg13g2_o21ai_1 1454.400 1292.760
spare_fft_22_tie_1 sg13g2_tielo 1429.920 1292.760
spare_fft_22_tie_2 sg13g2_tielo 1442.400 1285.200
spare_fft_22_tie_3 sg13g2_tielo 1450.080 1285.200
spare_fft_22_tie_4 sg13g2_tielo 1466.400 1288.980
spare_mac_rx_1_and_or_1 sg13g2_a21oi_1 1431.840 1901.340
spare_mac_rx_1_buffer_1 sg13g2_buf_2 1416.480 1897.560
spare_mac_rx_1_buffer_2 sg13g2_buf_2 1420.800 1897.560
spare_mac_rx_1_flop_1 sg13g2_dfrbpq_1 1445.280 1901.340
spare_mac_rx_1_flop_2 sg13g2_dfrbpq_1 1458.240 1886.220
spare_mac_rx_1_inverter_1 sg13g2_inv_2 1413.600 1897.560
spare_mac_rx_1_inverter_2 sg13g2_inv_2 1409.760 1897.560
spare_mac_rx_1_mux_1 sg13g2_mux2_1 1440.480 1901.340
spare_mac_rx_1_nand_1 sg13g2_nand2_1 1428.480 1901.340
spare_mac_rx_1_nand_2 sg13g2_nand2_1 1431.840 1905.120
spare_mac_rx_1_nor_1 sg13g2_nor2_1 1431.840 1893.780
spare_mac_rx_1_nor_2 sg13g2_nor2_1 1433.760 1893.780
spare_mac_rx_1_or_and_1 sg13g2_o21ai_1 1436.640 1905.120
spare_mac_rx_1_tie_1 sg13g2_tielo 1411.680 1897.560
spare_mac_rx_1_tie_2 sg13g2_tielo 1429.920 1905.120
spare_mac_rx_1_tie_3 sg13g2_tielo 1439.040 1905.120
spare_mac_rx_1_tie_4 sg13g2_tielo 1443.360 1905.120
spare_mapper_1_and_or_1 sg13g2_a21oi_1 1291.680 1062.180
spare_mapper_1_buffer_1 sg13g2_buf_2 1275.360 1062.180
spare_mapper_1_buffer_2 sg13g2_buf_2 1277.760 1062.180
spare_mapper_1_flop_1 sg13g2_dfrbpq_1 1303.200 1058.400
spare_mapper_1_flop_2 sg13g2_dfrbpq_1 1318.080 1073.520
spare_mapper_1_inverter_1 sg13g2_inv_2 1271.520 1062.180
spare_mapper_1_inverter_2 sg13g2_inv_2 1273.440 1062.180
spare_mapper_1_mux_1 sg13g2_mux2_1 1296.480 1069.740
spare_mapper_1_nand_1 sg13g2_nand2_1 1280.160 1062.180
spare_mapper_1_nand_2 sg13g2_nand2_1 1284.000 1062.180
spare_mapper_1_nor_1 sg13g2_nor2_1 1285.920 1062.180
spare_mapper_1_nor_2 sg13g2_nor2_1 1287.840 1073.520
spare_mapper_1_or_and_1 sg13g2_o21ai_1 1289.280 1062.180
spare_mapper_1_tie_1 sg13g2_tielo 1267.680 1065.960
spare_mapper_1_tie_2 sg13g2_tielo 1282.080 1062.180
spare_mapper_1_tie_3 sg13g2_tielo 1294.080 1062.180
spare_mapper_1_tie_4 sg13g2_tielo 1301.280 1062.180
spare_mapper_2_and_or_1 sg13g2_a21oi_1 1248.000 1171.800
spare_mapper_2_buffer_1 sg13g2_buf_2 1233.600 1164.240
spare_mapper_2_buffer_2 sg13g2_buf_2 1236.000 1164.240
spare_mapper_2_flop_1 sg13g2_dfrbpq_1 1267.200 1179.360
spare_mapper_2_flop_2 sg13g2_dfrbpq_1 1275.360 1175.580
spare_mapper_2_inverter_1 sg13g2_inv_2 1231.200 1164.240
spare_mapper_2_inverter_2 sg13g2_inv_2 1231.680 1175.580
spare_mapper_2_mux_1 sg13g2_mux2_1 1246.560 1164.240
spare_mapper_2_nand_1 sg13g2_nand2_1 1238.400 1164.240
spare_mapper_2_nand_2 sg13g2_nand2_1 1242.240 1164.240
spare_mapper_2_nor_1 sg13g2_nor2_1 1244.160 1164.240
spare_mapper_2_nor_2 sg13g2_nor2_1 1246.080 1171.800
spare_mapper_2_or_and_1 sg13g2_o21ai_1 1251.360 1164.240
spare_mapper_2_tie_1 sg13g2_tielo 1226.880 1164.240
spare_mapper_2_tie_2 sg13g2_tielo 1240.320 1164.240
spare_mapper_2_tie_3 sg13g2_tielo 1248.000 1160.460
spare_mapper_2_tie_4 sg13g2_tielo 1259.040 1175.580
spare_mapper_3_and_or_1 sg13g2_a21oi_1 991.200 1103.760
spare_mapper_3_buffer_1 sg13g2_buf_2 970.080 1096.200
spare_mapper_3_buffer_2 sg13g2_buf_2 972.480 1096.200
spare_mapper_3_flop_1 sg13g2_dfrbpq_1 993.600 1099.980
spare_mapper_3_flop_2 sg13g2_dfrbpq_1 1025.760 1107.540
spare_mapper_3_inverter_1 sg13g2_inv_2 963.360 1099.980
spare_mapper_3_inverter_2 sg13g2_inv_2 968.160 1096.200
spare_mapper_3_mux_1 sg13g2_mux2_1 993.120 1096.200
spare_mapper_3_nand_1 sg13g2_nand2_1 974.880 1096.200
spare_mapper_3_nand_2 sg13g2_nand2_1 978.720 1111.320
spare_mapper_3_nor_1 sg13g2_nor2_1 980.640 1111.320
spare_mapper_3_nor_2 sg13g2_nor2_1 982.560 1096.200
spare_mapper_3_or_and_1 sg13g2_o21ai_1 989.280 1099.980
spare_mapper_3_tie_1 sg13g2_tielo 962.400 1103.760
spare_mapper_3_tie_2 sg13g2_tielo 982.080 1099.980
spare_mapper_3_tie_3 sg13g2_tielo 984.480 1096.200
spare_mapper_3_tie_4 sg13g2_tielo 992.640 1107.540
spare_mapper_4_and_or_1 sg13g2_a21oi_1 1354.080 1296.540
spare_mapper_4_buffer_1 sg13g2_buf_2 1340.640 1304.100
spare_mapper_4_buffer_2 sg13g2_buf_2 1343.040 1288.980
spare_mapper_4_flop_1 sg13g2_dfrbpq_1 1370.880 1296.540
spare_mapper_4_flop_2 sg13g2_dfrbpq_1 1379.040 1300.320
spare_mapper_4_inverter_1 sg13g2_inv_2 1331.040 1296.540
spare_mapper_4_inverter_2 sg13g2_inv_2 1338.720 1304.100
spare_mapper_4_mux_1 sg13g2_mux2_1 1356.480 1296.540
spare_mapper_4_nand_1 sg13g2_nand2_1 1351.680 1296.540
spare_mapper_4_nand_2 sg13g2_nand2_1 1353.600 1292.760
spare_mapper_4_nor_1 sg13g2_nor2_1 1351.200 1288.980
spare_mapper_4_nor_2 sg13g2_nor2_1 1353.120 1288.980
spare_mapper_4_or_and_1 sg13g2_o21ai_1 1359.360 1304.100
spare_mapper_4_tie_1 sg13g2_tielo 1332.960 1296.540
spare_mapper_4_tie_2 sg13g2_tielo 1352.160 1300.320
spare_mapper_4_tie_3 sg13g2_tielo 1355.040 1288.980
spare_mapper_4_tie_4 sg13g2_tielo 1367.520 1300.320
spare_mapper_5_and_or_1 sg13g2_a21oi_1 1855.200 1799.280
spare_mapper_5_buffer_1 sg13g2_buf_2 1839.840 1787.940
spare_mapper_5_buffer_2 sg13g2_buf_2 1842.240 1787.940
spare_mapper_5_flop_1 sg13g2_dfrbpq_1 1864.320 1818.180
spare_mapper_5_flop_2 sg13g2_dfrbpq_1 1877.280 1818.180
spare_mapper_5_inverter_1 sg13g2_inv_2 1836.960 1787.940
spare_mapper_5_inverter_2 sg13g2_inv_2 1842.240 1795.500
spare_mapper_5_mux_1 sg13g2_mux2_1 1865.280 1787.940
spare_mapper_5_nand_1 sg13g2_nand2_1 1844.160 1795.500
spare_mapper_5_nand_2 sg13g2_nand2_1 1849.920 1799.280
spare_mapper_5_nor_1 sg13g2_nor2_1 1851.840 1799.280
spare_mapper_5_nor_2 sg13g2_nor2_1 1842.720 1799.280
spare_mapper_5_or_and_1 sg13g2_o21ai_1 1867.680 1791.720
spare_mapper_5_tie_1 sg13g2_tielo 1832.160 1791.720
spare_mapper_5_tie_2 sg13g2_tielo 1844.640 1799.280
spare_mapper_5_tie_3 sg13g2_tielo 1863.360 1787.940
spare_mapper_5_tie_4 sg13g2_tielo 1870.080 1791.720
spare_mapper_6_and_or_1 sg13g2_a21oi_1 1096.800 1890.000
spare_mapper_6_buffer_1 sg13g2_buf_2 1080.480 1890.000
spare_mapper_6_buffer_2 sg13g2_buf_2 1082.880 1890.000
spare_mapper_6_flop_1 sg13g2_dfrbpq_1 1108.800 1897.560
spare_mapper_6_flop_2 sg13g2_dfrbpq_1 1121.280 1886.220
spare_mapper_6_inverter_1 sg13g2_inv_2 1079.520 1897.560
spare_mapper_6_inverter_2 sg13g2_inv_2 1081.440 1897.560
spare_mapper_6_mux_1 sg13g2_mux2_1 1099.200 1890.000
spare_mapper_6_nand_1 sg13g2_nand2_1 1087.200 1897.560
spare_mapper_6_nand_2 sg13g2_nand2_1 1091.520 1893.780
spare_mapper_6_nor_1 sg13g2_nor2_1 1091.040 1890.000
spare_mapper_6_nor_2 sg13g2_nor2_1 1092.960 1897.560
spare_mapper_6_or_and_1 sg13g2_o21ai_1 1094.400 1890.000
spare_mapper_6_tie_1 sg13g2_tielo 1077.600 1897.560
spare_mapper_6_tie_2 sg13g2_tielo 1088.160 1890.000
spare_mapper_6_tie_3 sg13g2_tielo 1091.040 1897.560
spare_mapper_6_tie_4 sg13g2_tielo 1105.920 1886.220
spare_mapper_7_and_or_1 sg13g2_a21oi_1 1756.320 1818.180
spare_mapper_7_buffer_1 sg13g2_buf_2 1740.480 1829.520
spare_mapper_7_buffer_2 sg13g2_buf_2 1742.880 1821.960
spare_mapper_7_flop_1 sg13g2_dfrbpq_1 1769.760 1825.740
spare_mapper_7_flop_2 sg13g2_dfrbpq_1 1781.280 1814.400
spare_mapper_7_inverter_1 sg13g2_inv_2 1736.640 1821.960
spare_mapper_7_inverter_2 sg13g2_inv_2 1738.560 1821.960
spare_mapper_7_mux_1 sg13g2_mux2_1 1761.600 1833.300
spare_mapper_7_nand_1 sg13g2_nand2_1 1745.280 1821.960
spare_mapper_7_nand_2 sg13g2_nand2_1 1745.280 1829.520
spare_mapper_7_nor_1 sg13g2_nor2_1 1751.520 1818.180
spare_mapper_7_nor_2 sg13g2_nor2_1 1753.440 1818.180
spare_mapper_7_or_and_1 sg13g2_o21ai_1 1764.960 1821.960
spare_mapper_7_tie_1 sg13g2_tielo 1734.720 1821.960
spare_mapper_7_tie_2 sg13g2_tielo 1747.200 1829.520
spare_mapper_7_tie_3 sg13g2_tielo 1752.480 1833.300
spare_mapper_7_tie_4 sg13g2_tielo 1768.320 1829.520
spare_mapper_8_and_or_1 sg13g2_a21oi_1 1883.520 1905.120
spare_mapper_8_buffer_1 sg13g2_buf_2 1870.080 1905.120
spare_mapper_8_buffer_2 sg13g2_buf_2 1872.480 1905.120
spare_mapper_8_flop_1 sg13g2_dfrbpq_1 1889.760 1897.560
spare_mapper_8_flop_2 sg13g2_dfrbpq_1 1921.440 1897.560
spare_mapper_8_inverter_1 sg13g2_inv_2 1866.240 1905.120
spare_mapper_8_inverter_2 sg13g2_inv_2 1868.160 1905.120
spare_mapper_8_mux_1 sg13g2_mux2_1 1882.560 1897.560
spare_mapper_8_nand_1 sg13g2_nand2_1 1874.880 1905.120
spare_mapper_8_nand_2 sg13g2_nand2_1 1878.720 1905.120
spare_mapper_8_nor_1 sg13g2_nor2_1 1880.640 1897.560
spare_mapper_8_nor_2 sg13g2_nor2_1 1881.600 1905.120
spare_mapper_8_or_and_1 sg13g2_o21ai_1 1887.360 1897.560
spare_mapper_8_tie_1 sg13g2_tielo 1862.400 1901.340
spare_mapper_8_tie_2 sg13g2_tielo 1876.800 1905.120
spare_mapper_8_tie_3 sg13g2_tielo 1884.480 1908.900
spare_mapper_8_tie_4 sg13g2_tielo 1900.800 1901.340
spare_mapper_9_and_or_1 sg13g2_a21oi_1 1156.800 1980.720
spare_mapper_9_buffer_1 sg13g2_buf_2 1143.840 1980.720
spare_mapper_9_buffer_2 sg13g2_buf_2 1146.240 1980.720
spare_mapper_9_flop_1 sg13g2_dfrbpq_1 1179.360 1984.500
spare_mapper_9_flop_2 sg13g2_dfrbpq_1 1169.760 1980.720
spare_mapper_9_inverter_1 sg13g2_inv_2 1138.080 1976.940
spare_mapper_9_inverter_2 sg13g2_inv_2 1143.360 1976.940
spare_mapper_9_mux_1 sg13g2_mux2_1 1174.560 1984.500
spare_mapper_9_nand_1 sg13g2_nand2_1 1148.640 1980.720
spare_mapper_9_nand_2 sg13g2_nand2_1 1154.880 1976.940
spare_mapper_9_nor_1 sg13g2_nor2_1 1150.560 1980.720
spare_mapper_9_nor_2 sg13g2_nor2_1 1167.360 1988.280
spare_mapper_9_or_and_1 sg13g2_o21ai_1 1166.880 1980.720
spare_mapper_9_tie_1 sg13g2_tielo 1138.560 1992.060
spare_mapper_9_tie_2 sg13g2_tielo 1150.560 1976.940
spare_mapper_9_tie_3 sg13g2_tielo 1166.400 1995.840
spare_mapper_9_tie_4 sg13g2_tielo 1170.240 1995.840
spare_mapper_10_and_or_1 sg13g2_a21oi_1 886.080 1992.060
spare_mapper_10_buffer_1 sg13g2_buf_2 865.920 1999.620
spare_mapper_10_buffer_2 sg13g2_buf_2 875.520 1988.280
spare_mapper_10_flop_1 sg13g2_dfrbpq_1 903.360 1992.060
spare_mapper_10_flop_2 sg13g2_dfrbpq_1 906.720 1988.280
spare_mapper_10_inverter_1 sg13g2_inv_2 861.120 1995.840
spare_mapper_10_inverter_2 sg13g2_inv_2 864.000 1999.620
spare_mapper_10_mux_1 sg13g2_mux2_1 888.480 1992.060
spare_mapper_10_nand_1 sg13g2_nand2_1 873.120 1999.620
spare_mapper_10_nand_2 sg13g2_nand2_1 880.320 1999.620
spare_mapper_10_nor_1 sg13g2_nor2_1 876.480 1980.720
spare_mapper_10_nor_2 sg13g2_nor2_1 878.400 1980.720
spare_mapper_10_or_and_1 sg13g2_o21ai_1 886.080 1999.620
spare_mapper_10_tie_1 sg13g2_tielo 858.240 1992.060
spare_mapper_10_tie_2 sg13g2_tielo 872.640 1980.720
spare_mapper_10_tie_3 sg13g2_tielo 880.320 1980.720
spare_mapper_10_tie_4 sg13g2_tielo 893.760 1999.620
spare_mapper_11_and_or_1 sg13g2_a21oi_1 550.080 1976.940
spare_mapper_11_buffer_1 sg13g2_buf_2 533.760 1973.160
spare_mapper_11_buffer_2 sg13g2_buf_2 536.160 1973.160
spare_mapper_11_flop_1 sg13g2_dfrbpq_1 561.600 1984.500
spare_mapper_11_flop_2 sg13g2_dfrbpq_1 574.560 1976.940
spare_mapper_11_inverter_1 sg13g2_inv_2 529.920 1973.160
spare_mapper_11_inverter_2 sg13g2_inv_2 531.840 1973.160
spare_mapper_11_mux_1 sg13g2_mux2_1 554.880 1976.940
spare_mapper_11_nand_1 sg13g2_nand2_1 538.560 1973.160
spare_mapper_11_nand_2 sg13g2_nand2_1 544.800 1976.940
spare_mapper_11_nor_1 sg13g2_nor2_1 546.720 1976.940
spare_mapper_11_nor_2 sg13g2_nor2_1 546.240 1973.160
spare_mapper_11_or_and_1 sg13g2_o21ai_1 552.480 1976.940
spare_mapper_11_tie_1 sg13g2_tielo 526.080 1976.940
spare_mapper_11_tie_2 sg13g2_tielo 540.480 1973.160
spare_mapper_11_tie_3 sg13g2_tielo 548.160 1973.160
spare_mapper_11_tie_4 sg13g2_tielo 559.680 1976.940
spare_mbist_1_and_or_1 sg13g2_a21oi_1 1494.720 948.780
spare_mbist_1_buffer_1 sg13g2_buf_2 1472.160 952.560
spare_mbist_1_buffer_2 sg13g2_buf_2 1469.760 952.560
spare_mbist_1_flop_1 sg13g2_dfrbpq_1 1506.240 960.120
spare_mbist_1_flop_2 sg13g2_dfrbpq_1 1519.200 967.680
spare_mbist_1_inverter_1 sg13g2_inv_2 1471.680 948.780
spare_mbist_1_inverter_2 sg13g2_inv_2 1469.760 948.780
spare_mbist_1_mux_1 sg13g2_mux2_1 1501.440 960.120
spare_mbist_1_nand_1 sg13g2_nand2_1 1474.560 952.560
spare_mbist_1_nand_2 sg13g2_nand2_1 1484.160 975.240
spare_mbist_1_nor_1 sg13g2_nor2_1 1482.240 975.240
spare_mbist_1_nor_2 sg13g2_nor2_1 1498.080 975.240
spare_mbist_1_or_and_1 sg13g2_o21ai_1 1515.360 963.900
spare_mbist_1_tie_1 sg13g2_tielo 1467.840 952.560
spare_mbist_1_tie_2 sg13g2_tielo 1473.600 948.780
spare_mbist_1_tie_3 sg13g2_tielo 1511.520 963.900
spare_mbist_1_tie_4 sg13g2_tielo 1513.440 963.900
spare_mbist_2_and_or_1 sg13g2_a21oi_1 2304.960 1341.900
spare_mbist_2_buffer_1 sg13g2_buf_2 2259.360 1330.560
spare_mbist_2_buffer_2 sg13g2_buf_2 2292.480 1330.560
spare_mbist_2_flop_1 sg13g2_dfrbpq_1 2305.440 1349.460
spare_mbist_2_flop_2 sg13g2_dfrbpq_1 2311.680 1345.680
spare_mbist_2_inverter_1 sg13g2_inv_2 2278.560 1323.000
spare_mbist_2_inverter_2 sg13g2_inv_2 2290.560 1330.560
spare_mbist_2_mux_1 sg13g2_mux2_1 2306.400 1345.680
spare_mbist_2_nand_1 sg13g2_nand2_1 2288.640 1330.560
spare_mbist_2_nand_2 sg13g2_nand2_1 2303.040 1341.900
spare_mbist_2_nor_1 sg13g2_nor2_1 2303.520 1349.460
spare_mbist_2_nor_2 sg13g2_nor2_1 2302.080 1345.680
spare_mbist_2_or_and_1 sg13g2_o21ai_1 2304.000 1345.680
spare_mbist_2_tie_1 sg13g2_tielo 2282.400 1353.240
spare_mbist_2_tie_2 sg13g2_tielo 2300.160 1338.120
spare_mbist_2_tie_3 sg13g2_tielo 2301.120 1341.900
spare_mbist_2_tie_4 sg13g2_tielo 2305.920 1353.240
spare_mbist_3_and_or_1 sg13g2_a21oi_1 1708.800 1886.220
spare_mbist_3_buffer_1 sg13g2_buf_2 1696.800 1886.220
spare_mbist_3_buffer_2 sg13g2_buf_2 1699.200 1886.220
spare_mbist_3_flop_1 sg13g2_dfrbpq_1 1718.400 1890.000
spare_mbist_3_flop_2 sg13g2_dfrbpq_1 1733.280 1890.000
spare_mbist_3_inverter_1 sg13g2_inv_2 1688.640 1890.000
spare_mbist_3_inverter_2 sg13g2_inv_2 1690.560 1890.000
spare_mbist_3_mux_1 sg13g2_mux2_1 1711.680 1886.220
spare_mbist_3_nand_1 sg13g2_nand2_1 1701.600 1886.220
spare_mbist_3_nand_2 sg13g2_nand2_1 1702.080 1890.000
spare_mbist_3_nor_1 sg13g2_nor2_1 1705.440 1886.220
spare_mbist_3_nor_2 sg13g2_nor2_1 1704.960 1890.000
spare_mbist_3_or_and_1 sg13g2_o21ai_1 1711.200 1890.000
spare_mbist_3_tie_1 sg13g2_tielo 1684.800 1886.220
spare_mbist_3_tie_2 sg13g2_tielo 1703.520 1886.220
spare_mbist_3_tie_3 sg13g2_tielo 1708.800 1890.000
spare_mbist_3_tie_4 sg13g2_tielo 1716.480 1890.000
spare_out_copy_1_and_or_1 sg13g2_a21oi_1 1824.000 986.580
spare_out_copy_1_buffer_1 sg13g2_buf_2 1806.720 990.360
spare_out_copy_1_buffer_2 sg13g2_buf_2 1810.080 982.800
spare_out_copy_1_flop_1 sg13g2_dfrbpq_1 1831.680 990.360
spare_out_copy_1_flop_2 sg13g2_dfrbpq_1 1846.560 982.800
spare_out_copy_1_inverter_1 sg13g2_inv_2 1803.840 990.360
spare_out_copy_1_inverter_2 sg13g2_inv_2 1801.920 990.360
spare_out_copy_1_mux_1 sg13g2_mux2_1 1828.800 986.580
spare_out_copy_1_nand_1 sg13g2_nand2_1 1812.480 982.800
spare_out_copy_1_nand_2 sg13g2_nand2_1 1820.160 986.580
spare_out_copy_1_nor_1 sg13g2_nor2_1 1822.080 986.580
spare_out_copy_1_nor_2 sg13g2_nor2_1 1820.640 979.020
spare_out_copy_1_or_and_1 sg13g2_o21ai_1 1826.400 986.580
spare_out_copy_1_tie_1 sg13g2_tielo 1800.000 986.580
spare_out_copy_1_tie_2 sg13g2_tielo 1814.400 982.800
spare_out_copy_1_tie_3 sg13g2_tielo 1822.080 994.140
spare_out_copy_1_tie_4 sg13g2_tielo 1833.600 986.580
spare_out_copy_2_and_or_1 sg13g2_a21oi_1 1804.800 1062.180
spare_out_copy_2_buffer_1 sg13g2_buf_2 1795.200 1065.960
spare_out_copy_2_buffer_2 sg13g2_buf_2 1791.840 1054.620
spare_out_copy_2_flop_1 sg13g2_dfrbpq_1 1815.840 1062.180
spare_out_copy_2_flop_2 sg13g2_dfrbpq_1 1835.040 1062.180
spare_out_copy_2_inverter_1 sg13g2_inv_2 1784.640 1069.740
spare_out_copy_2_inverter_2 sg13g2_inv_2 1787.520 1054.620
spare_out_copy_2_mux_1 sg13g2_mux2_1 1809.120 1062.180
spare_out_copy_2_nand_1 sg13g2_nand2_1 1800.480 1062.180
spare_out_copy_2_nand_2 sg13g2_nand2_1 1798.080 1054.620
spare_out_copy_2_nor_1 sg13g2_nor2_1 1803.360 1069.740
spare_out_copy_2_nor_2 sg13g2_nor2_1 1803.840 1054.620
spare_out_copy_2_or_and_1 sg13g2_o21ai_1 1802.400 1062.180
spare_out_copy_2_tie_1 sg13g2_tielo 1779.360 1058.400
spare_out_copy_2_tie_2 sg13g2_tielo 1796.160 1054.620
spare_out_copy_2_tie_3 sg13g2_tielo 1805.280 1069.740
spare_out_copy_2_tie_4 sg13g2_tielo 1813.920 1062.180
spare_out_copy_3_and_or_1 sg13g2_a21oi_1 1970.880 1175.580
spare_out_copy_3_buffer_1 sg13g2_buf_2 1954.560 1175.580
spare_out_copy_3_buffer_2 sg13g2_buf_2 1956.960 1175.580
spare_out_copy_3_flop_1 sg13g2_dfrbpq_1 1992.480 1186.920
spare_out_copy_3_flop_2 sg13g2_dfrbpq_1 1987.200 1164.240
spare_out_copy_3_inverter_1 sg13g2_inv_2 1950.720 1175.580
spare_out_copy_3_inverter_2 sg13g2_inv_2 1952.640 1175.580
spare_out_copy_3_mux_1 sg13g2_mux2_1 1974.720 1175.580
spare_out_copy_3_nand_1 sg13g2_nand2_1 1959.360 1175.580
spare_out_copy_3_nand_2 sg13g2_nand2_1 1963.200 1175.580
spare_out_copy_3_nor_1 sg13g2_nor2_1 1965.600 1179.360
spare_out_copy_3_nor_2 sg13g2_nor2_1 1967.520 1179.360
spare_out_copy_3_or_and_1 sg13g2_o21ai_1 1970.880 1183.140
spare_out_copy_3_tie_1 sg13g2_tielo 1946.880 1179.360
spare_out_copy_3_tie_2 sg13g2_tielo 1961.280 1175.580
spare_out_copy_3_tie_3 sg13g2_tielo 1969.440 1179.360
spare_out_copy_3_tie_4 sg13g2_tielo 1980.480 1183.140
spare_out_copy_4_and_or_1 sg13g2_a21oi_1 1684.320 1115.100
spare_out_copy_4_buffer_1 sg13g2_buf_2 1669.920 1118.880
spare_out_copy_4_buffer_2 sg13g2_buf_2 1672.320 1118.880
spare_out_copy_4_flop_1 sg13g2_dfrbpq_1 1697.280 1111.320
spare_out_copy_4_flop_2 sg13g2_dfrbpq_1 1704.480 1118.880
spare_out_copy_4_inverter_1 sg13g2_inv_2 1662.720 1107.540
spare_out_copy_4_inverter_2 sg13g2_inv_2 1664.640 1107.540
spare_out_copy_4_mux_1 sg13g2_mux2_1 1687.680 1122.660
spare_out_copy_4_nand_1 sg13g2_nand2_1 1674.720 1118.880
spare_out_copy_4_nand_2 sg13g2_nand2_1 1675.200 1122.660
spare_out_copy_4_nor_1 sg13g2_nor2_1 1677.120 1122.660
spare_out_copy_4_nor_2 sg13g2_nor2_1 1679.040 1122.660
spare_out_copy_4_or_and_1 sg13g2_o21ai_1 1684.800 1111.320
spare_out_copy_4_tie_1 sg13g2_tielo 1655.040 1111.320
spare_out_copy_4_tie_2 sg13g2_tielo 1673.280 1107.540
spare_out_copy_4_tie_3 sg13g2_tielo 1684.800 1122.660
spare_out_copy_4_tie_4 sg13g2_tielo 1691.040 1115.100
spare_out_copy_5_and_or_1 sg13g2_a21oi_1 1956.480 1281.420
spare_out_copy_5_buffer_1 sg13g2_buf_2 1939.200 1285.200
spare_out_copy_5_buffer_2 sg13g2_buf_2 1941.600 1285.200
spare_out_copy_5_flop_1 sg13g2_dfrbpq_1 1976.160 1277.640
spare_out_copy_5_flop_2 sg13g2_dfrbpq_1 1981.440 1273.860
spare_out_copy_5_inverter_1 sg13g2_inv_2 1935.360 1285.200
spare_out_copy_5_inverter_2 sg13g2_inv_2 1937.280 1285.200
spare_out_copy_5_mux_1 sg13g2_mux2_1 1960.320 1281.420
spare_out_copy_5_nand_1 sg13g2_nand2_1 1944.000 1285.200
spare_out_copy_5_nand_2 sg13g2_nand2_1 1950.240 1281.420
spare_out_copy_5_nor_1 sg13g2_nor2_1 1947.840 1285.200
spare_out_copy_5_nor_2 sg13g2_nor2_1 1953.600 1285.200
spare_out_copy_5_or_and_1 sg13g2_o21ai_1 1957.920 1277.640
spare_out_copy_5_tie_1 sg13g2_tielo 1933.440 1285.200
spare_out_copy_5_tie_2 sg13g2_tielo 1945.920 1285.200
spare_out_copy_5_tie_3 sg13g2_tielo 1955.520 1285.200
spare_out_copy_5_tie_4 sg13g2_tielo 1965.120 1281.420
spare_out_copy_6_and_or_1 sg13g2_a21oi_1 2248.320 1224.720
spare_out_copy_6_buffer_1 sg13g2_buf_2 2229.600 1224.720
spare_out_copy_6_buffer_2 sg13g2_buf_2 2232.000 1224.720
spare_out_copy_6_flop_1 sg13g2_dfrbpq_1 2248.320 1228.500
spare_out_copy_6_flop_2 sg13g2_dfrbpq_1 2261.760 1205.820
spare_out_copy_6_inverter_1 sg13g2_inv_2 2223.360 1224.720
spare_out_copy_6_inverter_2 sg13g2_inv_2 2228.640 1217.160
spare_out_copy_6_mux_1 sg13g2_mux2_1 2256.000 1217.160
spare_out_copy_6_nand_1 sg13g2_nand2_1 2234.400 1224.720
spare_out_copy_6_nand_2 sg13g2_nand2_1 2240.160 1224.720
spare_out_copy_6_nor_1 sg13g2_nor2_1 2242.080 1224.720
spare_out_copy_6_nor_2 sg13g2_nor2_1 2245.920 1213.380
spare_out_copy_6_or_and_1 sg13g2_o21ai_1 2248.320 1213.380
spare_out_copy_6_tie_1 sg13g2_tielo 2221.920 1220.940
spare_out_copy_6_tie_2 sg13g2_tielo 2236.320 1224.720
spare_out_copy_6_tie_3 sg13g2_tielo 2245.920 1228.500
spare_out_copy_6_tie_4 sg13g2_tielo 2256.000 1213.380
spare_out_copy_7_and_or_1 sg13g2_a21oi_1 2160.000 1353.240
spare_out_copy_7_buffer_1 sg13g2_buf_2 2140.320 1345.680
spare_out_copy_7_buffer_2 sg13g2_buf_2 2150.400 1345.680
spare_out_copy_7_flop_1 sg13g2_dfrbpq_1 2173.440 1338.120
spare_out_copy_7_flop_2 sg13g2_dfrbpq_1 2186.400 1338.120
spare_out_copy_7_inverter_1 sg13g2_inv_2 2138.880 1341.900
spare_out_copy_7_inverter_2 sg13g2_inv_2 2146.560 1345.680
spare_out_copy_7_mux_1 sg13g2_mux2_1 2159.040 1341.900
spare_out_copy_7_nand_1 sg13g2_nand2_1 2153.760 1349.460
spare_out_copy_7_nand_2 sg13g2_nand2_1 2151.360 1341.900
spare_out_copy_7_nor_1 sg13g2_nor2_1 2149.440 1341.900
spare_out_copy_7_nor_2 sg13g2_nor2_1 2155.200 1338.120
spare_out_copy_7_or_and_1 sg13g2_o21ai_1 2156.640 1341.900
spare_out_copy_7_tie_1 sg13g2_tielo 2136.960 1341.900
spare_out_copy_7_tie_2 sg13g2_tielo 2154.240 1353.240
spare_out_copy_7_tie_3 sg13g2_tielo 2157.120 1338.120
spare_out_copy_7_tie_4 sg13g2_tielo 2174.400 1349.460
spare_out_reader_1_and_or_1 sg13g2_a21oi_1 2447.040 718.200
spare_out_reader_1_buffer_1 sg13g2_buf_2 2433.120 714.420
spare_out_reader_1_buffer_2 sg13g2_buf_2 2435.520 714.420
spare_out_reader_1_flop_1 sg13g2_dfrbpq_1 2471.040 718.200
spare_out_reader_1_flop_2 sg13g2_dfrbpq_1 2477.760 725.760
spare_out_reader_1_inverter_1 sg13g2_inv_2 2423.520 721.980
spare_out_reader_1_inverter_2 sg13g2_inv_2 2431.200 714.420
spare_out_reader_1_mux_1 sg13g2_mux2_1 2449.440 718.200
spare_out_reader_1_nand_1 sg13g2_nand2_1 2444.160 721.980
spare_out_reader_1_nand_2 sg13g2_nand2_1 2444.160 718.200
spare_out_reader_1_nor_1 sg13g2_nor2_1 2443.680 714.420
spare_out_reader_1_nor_2 sg13g2_nor2_1 2445.600 714.420
spare_out_reader_1_or_and_1 sg13g2_o21ai_1 2451.840 729.540
spare_out_reader_1_tie_1 sg13g2_tielo 2425.440 721.980
spare_out_reader_1_tie_2 sg13g2_tielo 2442.240 718.200
spare_out_reader_1_tie_3 sg13g2_tielo 2447.520 714.420
spare_out_reader_1_tie_4 sg13g2_tielo 2459.040 714.420
spare_out_reader_2_and_or_1 sg13g2_a21oi_1 2470.560 1194.480
spare_out_reader_2_buffer_1 sg13g2_buf_2 2454.240 1198.260
spare_out_reader_2_buffer_2 sg13g2_buf_2 2456.640 1198.260
spare_out_reader_2_flop_1 sg13g2_dfrbpq_1 2471.520 1198.260
spare_out_reader_2_flop_2 sg13g2_dfrbpq_1 2501.760 1175.580
spare_out_reader_2_inverter_1 sg13g2_inv_2 2450.400 1198.260
spare_out_reader_2_inverter_2 sg13g2_inv_2 2452.320 1198.260
spare_out_reader_2_mux_1 sg13g2_mux2_1 2475.360 1194.480
spare_out_reader_2_nand_1 sg13g2_nand2_1 2459.040 1198.260
spare_out_reader_2_nand_2 sg13g2_nand2_1 2462.880 1198.260
spare_out_reader_2_nor_1 sg13g2_nor2_1 2464.800 1198.260
spare_out_reader_2_nor_2 sg13g2_nor2_1 2466.720 1194.480
spare_out_reader_2_or_and_1 sg13g2_o21ai_1 2472.960 1194.480
spare_out_reader_2_tie_1 sg13g2_tielo 2448.480 1198.260
spare_out_reader_2_tie_2 sg13g2_tielo 2460.960 1198.260
spare_out_reader_2_tie_3 sg13g2_tielo 2468.640 1194.480
spare_out_reader_2_tie_4 sg13g2_tielo 2480.160 1194.480
spare_reg_file_1_and_or_1 sg13g2_a21oi_1 1393.920 1848.420
spare_reg_file_1_buffer_1 sg13g2_buf_2 1379.040 1848.420
spare_reg_file_1_buffer_2 sg13g2_buf_2 1381.440 1848.420
spare_reg_file_1_flop_1 sg13g2_dfrbpq_1 1405.440 1852.200
spare_reg_file_1_flop_2 sg13g2_dfrbpq_1 1418.400 1852.200
spare_reg_file_1_inverter_1 sg13g2_inv_2 1372.800 1837.080
spare_reg_file_1_inverter_2 sg13g2_inv_2 1382.400 1840.860
spare_reg_file_1_mux_1 sg13g2_mux2_1 1398.720 1848.420
spare_reg_file_1_nand_1 sg13g2_nand2_1 1383.840 1848.420
spare_reg_file_1_nand_2 sg13g2_nand2_1 1387.680 1848.420
spare_reg_file_1_nor_1 sg13g2_nor2_1 1389.600 1848.420
spare_reg_file_1_nor_2 sg13g2_nor2_1 1391.520 1848.420
spare_reg_file_1_or_and_1 sg13g2_o21ai_1 1396.320 1848.420
spare_reg_file_1_tie_1 sg13g2_tielo 1366.080 1844.640
spare_reg_file_1_tie_2 sg13g2_tielo 1385.760 1848.420
spare_reg_file_1_tie_3 sg13g2_tielo 1392.000 1837.080
spare_reg_file_1_tie_4 sg13g2_tielo 1403.520 1848.420
spare_turbo_enc_1_and_or_1 sg13g2_a21oi_1 648.480 2007.180
spare_turbo_enc_1_buffer_1 sg13g2_buf_2 632.160 2007.180
spare_turbo_enc_1_buffer_2 sg13g2_buf_2 634.560 2007.180
spare_turbo_enc_1_flop_1 sg13g2_dfrbpq_1 665.760 2014.740
spare_turbo_enc_1_flop_2 sg13g2_dfrbpq_1 672.960 2010.960
spare_turbo_enc_1_inverter_1 sg13g2_inv_2 628.320 2007.180
spare_turbo_enc_1_inverter_2 sg13g2_inv_2 630.240 2007.180
spare_turbo_enc_1_mux_1 sg13g2_mux2_1 653.280 2007.180
spare_turbo_enc_1_nand_1 sg13g2_nand2_1 636.960 2007.180
spare_turbo_enc_1_nand_2 sg13g2_nand2_1 640.800 2007.180
spare_turbo_enc_1_nor_1 sg13g2_nor2_1 642.720 2007.180
spare_turbo_enc_1_nor_2 sg13g2_nor2_1 644.640 2010.960
spare_turbo_enc_1_or_and_1 sg13g2_o21ai_1 650.880 2007.180
spare_turbo_enc_1_tie_1 sg13g2_tielo 624.480 2010.960
spare_turbo_enc_1_tie_2 sg13g2_tielo 638.880 2007.180
spare_turbo_enc_1_tie_3 sg13g2_tielo 646.560 2007.180
spare_turbo_enc_1_tie_4 sg13g2_tielo 658.080 2007.180
spare_turbo_enc_2_and_or_1 sg13g2_a21oi_1 1131.360 2188.620
spare_turbo_enc_2_buffer_1 sg13g2_buf_2 1116.960 2192.400
spare_turbo_enc_2_buffer_2 sg13g2_buf_2 1120.320 2184.840
spare_turbo_enc_2_flop_1 sg13g2_dfrbpq_1 1149.120 2184.840
spare_turbo_enc_2_flop_2 sg13g2_dfrbpq_1 1157.280 2196.180
spare_turbo_enc_2_inverter_1 sg13g2_inv_2 1112.640 2181.060
spare_turbo_enc_2_inverter_2 sg13g2_inv_2 1114.560 2181.060
spare_turbo_enc_2_mux_1 sg13g2_mux2_1 1136.160 2188.620
spare_turbo_enc_2_nand_1 sg13g2_nand2_1 1118.400 2181.060
spare_turbo_enc_2_nand_2 sg13g2_nand2_1 1125.120 2177.280
spare_turbo_enc_2_nor_1 sg13g2_nor2_1 1127.040 2177.280
spare_turbo_enc_2_nor_2 sg13g2_nor2_1 1136.160 2196.180
spare_turbo_enc_2_or_and_1 sg13g2_o21ai_1 1133.760 2188.620
spare_turbo_enc_2_tie_1 sg13g2_tielo 1106.880 2188.620
spare_turbo_enc_2_tie_2 sg13g2_tielo 1116.480 2181.060
spare_turbo_enc_2_tie_3 sg13g2_tielo 1138.080 2196.180
spare_turbo_enc_2_tie_4 sg13g2_tielo 1144.320 2184.840
