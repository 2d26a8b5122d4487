Implementation plan
===================

Pamlico-TX is implemented flat as one level, ``pamlico_tx``, which is the
whole die with its pad ring. At about 40,000 cells after scan, the clock trees
and repair it fits one run of the flow, and the design rule decks must run on
the whole die anyway. ``pamlico_tx`` holds the pads and instantiates
``pamlico_core``, which holds the units of the specification and the 11
memories.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - u_tc_ram
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - two turbo blocks and the uncorrected parity of one
   * - u_ci_ram0, u_ci_ram1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - one punctured block each
   * - u_tm_ram
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - five tone maps and the mask
   * - u_fft_ram0 to u_fft_ram3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - transform banks, port A reads and port B writes
   * - u_ob_ram0 to u_ob_ram2
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - output buffer, port A on clk_core, port B on clk_sample

Every memory sits behind a wrapper that ties A_DLY and B_DLY high and holds
every enable and BIST_EN low while test_mode is high. The macros' read data
comes out about 6.6 ns after the clock at the slow corner, so each DOUT goes
straight into a register. That leaves about 1.5 ns of the 8.695 ns period for
the wire to the register and its setup.

Transform banks
---------------

Array position a = 512 d1 + 64 d2 + 8 d3 + d4 lies in bank
(d1 + d2 + d3 + d4) mod 4 at address a div 4. Every radix-3 and radix-8
butterfly then reads four different banks in a cycle, and two consecutive
positions (a even) always fall in different banks, which serves the mapper's
two carriers and the copy's two words. Pre-processing reads k and k + 1 in one
cycle and 1,536 - k and 1,535 - k in the next, one pair a cycle on average,
which leaves two banks free in most cycles for the reads of the staged tail.
The one exception is k = 512, where 513, 1,023 and 1,024 share bank 2, so
the pairs of groups 256 and 257 swap their odd bins (512 with 515, 514 with
513). The schedule model checks the map over every access group. Bank
addresses 384 to 511 form the 512-word spare area.

Symbol budget
-------------

The figures are the transform's unit testbench at three multipliers and the
workload run of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Mapper load, 1,155 carriers at two a cycle
     - 578
   * - Pre-processing, one pair a cycle, with its drain
     - 775
   * - Radix-3 pass, one butterfly a cycle, with its drain
     - 519
   * - Two radix-8 passes with twiddles, 7 products a butterfly, 3 a cycle
     - 914
   * - Last radix-8 pass, two cycles a butterfly
     - 390
   * - Copy, one output-buffer word a cycle, overlapping the last steps
     - 768
   * - symbol_cycles measured on a symbol sent alone, against 4,800
     - 4,199

The copy reads two bank positions a cycle, but a position pair always
belongs to one output-buffer macro (macro w mod 3 is a div 512), so it
writes the buffer at one word a cycle. With two multipliers the twiddled
passes take 682 cycles each and symbol_cycles is 4,649, still within 4,800,
but the schedule model then finds neither named sustained point with 5%
margin (0.3% for full-band 1024-QAM at rate 1/2 and -1.9% for 917-carrier
1024-QAM at 16/21, against 7.9% and 6.0% with three). FFT_MULTIPLIERS
therefore stays at 3, although two would save about 6,200 cells (61,512
against 67,678 after synthesis).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func, bist
     - scan_shift, scan_capture
   * - clk_core
     - port clk_core
     - 8.695 ns
     - 50 ns
   * - clk_mac
     - clk_core divided by 3, on the divider's bypass mux
     - 26.085 ns
     - not defined, the divider is bypassed
   * - clk_mac_out
     - port mac_clk
     - from clk_mac
     - not defined
   * - clk_sample
     - port clk_sample
     - 13.333 ns
     - 50 ns
   * - clk_dac_out
     - port dac_clk
     - from clk_sample
     - from clk_sample
   * - clk_tck
     - port jtag_tck
     - 50 ns
     - 50 ns

The three pad clocks are asynchronous to each other. clk_mac is timed against
clk_core, so the MAC port needs no synchronizer. The core-clocked macro ports
run on one gated branch of clk_core, which the memory test stops around each
BIST_EN change. The output buffer's port B runs on clk_sample, and on that
gated core branch in the bist mode through a wrapped clock mux.

Floorplan
---------

The core is 2,250.24 by 1,927.80 um, with the northeast 30% of its width and
35% of its height left empty for the DAC of the next revision (no rows, cells,
macros, signal routing or grid). The bottom band holds three two-port macros
in a row with their halos (3 x 725.5 um), which sets the width.

.. code-block:: text

    north: MAC pads (west 70%)
   +------------------------------------------+ . . . . . . . . +
   | u_tc_ram (R0)          u_ci_ram0 (R0)    |                 .
   |  mac_rx, scrambler     chan_intlv        |     notch       .
   |  turbo_enc             u_ci_ram1 (MX)    |   (kept empty)  .
   | u_tm_ram (MX)   mapper, spi/reg_file     |                 .
   +------------------------------------------+-----------------+
   | u_fft_ram0 (R0)        u_fft_ram1 (R0)   | u_ob_ram2 (R0)  |
   |        fft butterfly, crossbar, twiddles | out_copy        |
   | u_fft_ram2 (MX)        u_fft_ram3 (MX)   | u_ob_ram1 (MX)  |  east: DAC pads
   |  mbist, jtag_tap, spi pins               | out_reader      |
   |                                          | u_ob_ram0 (MX)  |
   +------------------------------------------+-----------------+
    south: core clock, SPI, JTAG, test pins, east end of the DAC

Macros are placed in R0 (pins facing south) or MX (pins facing north), with
their pins toward the logic they serve, and never turned by 90 degrees since
their Metal2 pins are reached vertically. Halos are 20 um.

Area
----

Synthesis of the frozen RTL gives 67,632 cells and 7,649 flops, with
3.396 mm2 of cells, macros and pads. The table splits them by unit. The
transform alone is about 33,000 cells: each of its three lanes has a complex
multiplier of four full 16 by 16 products, and three lanes are what holds the
sustained set (two would still leave about 61,500 cells). The first estimate
of 33,000 cells for the whole die was therefore low, and the planned size is
the measured one.

.. made by scripts/area_by_unit.py from build/synth/pamlico_tx.v

============================  ======  =====  ===============  ==========  ======
Unit                           Cells  Flops  Macros and pads  Area (um2)   Share
============================  ======  =====  ===============  ==========  ======
``pads``                          67      0               67     964,800   28.4%
``u_fft_ram0 to u_fft_ram3``       4      0                4     602,601   17.7%
``u_ob_ram0 to u_ob_ram2``         3      0                3     451,950   13.3%
``u_fft``                     33,353  2,273                0     405,144   11.9%
``u_mapper``                  12,684  1,419                0     174,650    5.1%
``u_tc_ram``                       1      0                1     150,650    4.4%
``u_tm_ram``                       1      0                1     150,102    4.4%
``u_ci_ram0 to u_ci_ram1``         2      0                2     141,700    4.2%
``u_out_copy``                 7,147  1,005                0     104,518    3.1%
``u_out_reader``               4,885    499                0      65,166    1.9%
``u_mbist``                    2,035    913                0      56,012    1.6%
``u_chan_intlv``               2,457    466                0      40,619    1.2%
``u_turbo_enc``                2,167    488                0      38,934    1.1%
``u_mac_rx``                     971    176                0      15,683    0.5%
``u_reg_file``                   838    162                0      14,300    0.4%
``u_spi_target``                 437    100                0       7,802    0.2%
``u_jtag_tap``                   312     98                0       6,611    0.2%
``u_scrambler``                  244     40                0       3,808    0.1%
``u_clock_div3``                   5      3                0         174    0.0%
``u_reset_core``                   6      2                0         149    0.0%
``u_reset_sample``                 3      2                0         118    0.0%
``u_reset_mac``                    3      2                0         118    0.0%
``u_core``                         2      1                0          56    0.0%
``u_ob_clock_mux``                 3      0                0          44    0.0%
``u_ram_clock_gate``               2      0                0          36    0.0%
============================  ======  =====  ===============  ==========  ======
Total                         67,632  7,649               78   3,395,746  100.0%
============================  ======  =====  ===============  ==========  ======

Of the 67,632 cells, 7,753 carry their unit in their instance name. The synthesis named the other 59,879 afresh, so each goes to the unit that most of its loads belong to (56,907), or, where it drives only memories and pads, to the unit that drives most of its inputs (2,972). 275 of them (2,070 um2) have loads in more than one unit.

The outline was frozen at RTL freeze from these figures. The floorplan
takes the standard cells of synthesis (934,269 um2), adds the exact growth
of the scan swap (111,027 um2) and 2% for repair buffers, and so plans
1,066,202 um2 of placed cells. At 54% utilization they need 1,974,448 um2 of
free area. The macros with their 20 um halos take 1,900,540 um2, and the
notch takes 30% of the width and 35% of the height. With the width fixed at
2,250.24 um by the bottom band, the core height is

.. code-block:: text

    (1,066,202 / 0.54 + 1,900,540) / (2,250 x (1 - 0.30 x 0.35)) = 1,924.3 um

which rounds up to 510 rows, 1,927.80 um. The pad ring adds 370.08 um on
each side (70 um to the seal ring, the 70 um bond pad, the 180 um pad cell and
50 um to the core), so the die is 2,990.40 by 2,668.68 um (7.98 mm2). Placed,
the cells take 55.7% of the free area (final-10, whose layout release-1.0 rebuilt unchanged).

Power
-----

The grid has Metal1 rails, Metal5 straps (which also cross every macro to
reach its Metal4 supply pins, with tracks left between them for signals),
TopMetal1 and TopMetal2 straps, and a TopMetal1/TopMetal2 ring that follows the
L outline and is fed from the 12 core supply pads. The pad cells carry the
core supply as two buses on TopMetal1 across their width, vdd outside vss, and
the ring joins both buses at every pad cell: on the west and east edges by
TopMetal2 connections across the upright TopMetal1 ring lines, on the north and
south edges by TopMetal2 connections for VDD (the outer ring line) and
TopMetal1 connections for VSS that pass under it. TopMetal2 lines keep 5 um
apart wherever one is over 5 um wide and they run side by side for over 50 um.
The static drop must stay under 2% at 1.25 times the worse of full 1024-QAM
traffic and BIST on every macro. A static drop scales with current, so that is
1.6% at 1.0 times the power of that workload.

Test
----

Full scan uses eight chains of equal length (within 2%), ordered by
placement, with a lockup latch wherever a chain passes from one clock to
another. Chains start at the MAC pads (scan_in[7:0] on mac_data[7:0]) and end
at the DAC pads (scan_out[7:0] on dac_data[7:0]), so they run with the data
flow from west to east and stay clear of the notch. The TAP's flops are kept
off the chains so that the TAP works in scan mode. Clock gates are
sg13g2_slgcp_1 behind a wrapper, with the test input on scan_en.

Revision B area plan
--------------------

Revision B is the same die made smaller. It keeps the function, pins, pads,
clocks, modes, memories and test of release 1.2, every budget of the
specification (at most 4,800 cycles a symbol with the sustained set, the
memory test under 20,000 cycles, 115 MHz at the slow corner) and the data
flow of the floorplan, and it comes from a fresh synthesis of the main line.
This section sets its targets from a measured baseline.

Baseline
~~~~~~~~

The main line's synthesis (``make main-synth``, the synthesis script as it
stands) gives 67,145 cells, 7,653 registers and 927,154 um2 of standard
cells, and is equal byte for byte to the fresh synthesis of the release 1.2
copy. Its cells and flops by unit:

.. made by scripts/area_by_unit.py (make area-by-unit AREA_NETLIST=build/main/synth/pamlico_tx.v)

============================  ======  =====  ===============  ==========  ======
Unit                           Cells  Flops  Macros and pads  Area (um2)   Share
============================  ======  =====  ===============  ==========  ======
``pads``                          67      0               67     964,800   28.5%
``u_fft_ram0 to u_fft_ram3``       4      0                4     602,601   17.8%
``u_ob_ram0 to u_ob_ram2``         3      0                3     451,950   13.3%
``u_fft``                     32,723  2,273                0     396,937   11.7%
``u_mapper``                  12,856  1,419                0     175,768    5.2%
``u_tc_ram``                       1      0                1     150,650    4.4%
``u_tm_ram``                       1      0                1     150,102    4.4%
``u_ci_ram0 to u_ci_ram1``         2      0                2     141,700    4.2%
``u_out_copy``                 7,131  1,005                0     104,705    3.1%
``u_out_reader``               4,879    499                0      65,043    1.9%
``u_mbist``                    2,024    916                0      56,009    1.7%
``u_chan_intlv``               2,473    466                0      40,713    1.2%
``u_turbo_enc``                2,236    488                0      39,528    1.2%
``u_mac_rx``                     957    176                0      15,574    0.5%
``u_reg_file``                   825    162                0      14,335    0.4%
``u_spi_target``                 441    100                0       7,819    0.2%
``u_jtag_tap``                   314     99                0       6,687    0.2%
``u_scrambler``                  185     40                0       3,347    0.1%
``u_clock_div3``                   5      3                0         174    0.0%
``u_reset_core``                   4      2                0         132    0.0%
``u_reset_sample``                 3      2                0         118    0.0%
``u_reset_mac``                    3      2                0         118    0.0%
``u_core``                         2      1                0          58    0.0%
``u_ob_clock_mux``                 4      0                0          53    0.0%
``u_ram_clock_gate``               2      0                0          36    0.0%
Total                         67,145  7,653               78   3,388,958  100.0%
============================  ======  =====  ===============  ==========  ======

The next table splits the area by unit and by kind. Each cell has one kind,
taken in this order: macros and pads, the cells of the memory-test collars,
clock gates, registers, ROM logic (the case tables of the twiddle and window
ROMs), multipliers and adders (the cones of the 108 product registers of the
transform, plus every XOR and XNOR cell elsewhere), mux cells, and other
logic. Synthesis builds most selects from AND-OR cells, so they fall under
other logic (9,650 cells, 102,821 um2).

.. made by scripts/area_kinds.py (make main-area) from build/main/synth/pamlico_tx.v

============================  =========  ============  ======================  =========  ============  ===========  ===========  ===============  =========
Unit                          Registers  Multiplexers  Multipliers and adders  ROM logic  BIST collars  Clock gates  Other logic  Macros and pads      Total
============================  =========  ============  ======================  =========  ============  ===========  ===========  ===============  =========
``pads``                                                                                                                                  964,800    964,800
``u_fft_ram0 to u_fft_ram3``                                                                                                              602,601    602,601
``u_ob_ram0 to u_ob_ram2``                                                                                                                451,950    451,950
``u_fft``                       111,420            54                 153,950     31,481                                 100,031                     396,937
``u_mapper``                     69,577            20                  12,773                                             93,398                     175,768
``u_tc_ram``                                                                                                                              150,650    150,650
``u_tm_ram``                                                                                                                              150,102    150,102
``u_ci_ram0 to u_ci_ram1``                                                                                                                141,700    141,700
``u_out_copy``                   49,256                                 2,700                                             52,750                     104,705
``u_out_reader``                 24,445                                 6,982      7,503                                  26,113                      65,043
``u_mbist``                       1,715                                   189                   52,660                     1,446                      56,009
``u_chan_intlv``                 22,829                                   929                                             16,955                      40,713
``u_turbo_enc``                  23,907                                 1,510                                             14,112                      39,528
``u_mac_rx``                      8,622                                   334                                              6,618                      15,574
``u_reg_file``                    7,936                                 1,103                                              5,296                      14,335
``u_spi_target``                  4,899                                   116                                              2,804                       7,819
``u_jtag_tap``                    4,850            20                      29                                              1,789                       6,687
``u_scrambler``                   1,960                                   435                                                952                       3,347
``u_clock_div3``                    147            20                                                                          7                         174
``u_reset_core``                     98            20                                                                         15                         132
``u_reset_sample``                   98            20                                                                                                    118
``u_reset_mac``                      98            20                                                                                                    118
``u_core``                           49                                                                                        9                          58
``u_ob_clock_mux``                                 20                                                                         33                          53
``u_ram_clock_gate``                                                                                             31            5                          36
Total                           331,905           194                 181,050     38,984        52,660           31      322,331        2,461,803  3,388,958
============================  =========  ============  ======================  =========  ============  ===========  ===========  ===============  =========

The three complex multipliers' cones alone are 128,549 um2, 14% of the
standard cells, and each lane holds its own copy of the twiddle ROM (about
10,500 um2 each). Only 8.8% of the registers sit behind a clock gate, and
all of those are the collars' capture registers.

The scan swap grows the flops from 374,817 to 484,946 um2 (110,129 um2,
counted cell by cell from the release 1.0 synthesis and placed netlists):
7,495 flops become sdfrbpq_1 (+14.52 um2 each), 56 become sdfrbpq_2 (+21.77),
the 98 TAP flops stay as they are, and four lockup latches are added. The
outline of release 1.0 took 111,027 um2, every flop counted as a swapped
``_1`` flop.

Workload power comes from the power step of run release-1.2-ref (81.74 mW at
the typical corner). The clock network is every cell whose output carries a
clock by the timer's propagation, with the switching of the nets it drives,
and each flop keeps its own internal clock power.

.. made by scripts/power_by_unit.py (make main-power) from the power step of run release-1.2-ref

============================  =============  =========  =====  ======  ======  ======  ======
Unit                          Clock network  Registers  Logic  Macros    Pads   Total   Share
============================  =============  =========  =====  ======  ======  ======  ======
``pads``                                                0.000          23.970  23.970   29.3%
``u_fft``                             4.490     11.349  3.127                  18.966   23.2%
``u_mapper``                          2.558      6.159  0.151                   8.868   10.8%
``u_fft_ram0 to u_fft_ram3``                            0.000   6.551           6.551    8.0%
``u_out_copy``                        1.731      4.272  0.378                   6.381    7.8%
``u_chan_intlv``                      1.121      2.064  0.042                   3.227    3.9%
``u_turbo_enc``                       0.732      2.258  0.096                   3.086    3.8%
``u_out_reader``                      0.740      1.606  0.331                   2.677    3.3%
``u_mbist``                           0.540      1.298  0.026                   1.863    2.3%
``u_ob_ram0 to u_ob_ram2``                              0.000   1.453           1.453    1.8%
``u_tc_ram``                                            0.000   1.118           1.118    1.4%
``u_reg_file``                        0.276      0.751  0.011                   1.037    1.3%
``u_mac_rx``                          0.179      0.529  0.011                   0.719    0.9%
``u_spi_target``                      0.135      0.440  0.005                   0.580    0.7%
``u_ob_clock_mux``                    0.389             0.000                   0.389    0.5%
``u_ci_ram0 to u_ci_ram1``                              0.000   0.335           0.335    0.4%
``u_scrambler``                       0.060      0.175  0.003                   0.238    0.3%
``u_tm_ram``                                            0.000   0.216           0.216    0.3%
``u_clock_div3``                      0.002      0.028  0.000                   0.030    0.0%
``u_reset_core``                                 0.010  0.000                   0.010    0.0%
``u_reset_sample``                    0.000      0.007  0.000                   0.007    0.0%
``u_ram_clock_gate``                  0.005             0.000                   0.005    0.0%
``u_core``                                       0.005  0.000                   0.005    0.0%
``u_reset_mac``                                  0.003  0.000                   0.003    0.0%
``without neighbours``                           0.000  0.000                   0.000    0.0%
``u_jtag_tap``                        0.000      0.000  0.000                   0.000    0.0%
Total                                12.959     30.952  4.181   9.674  23.970  81.735  100.0%
============================  =============  =========  =====  ======  ======  ======  ======

=============  =========  ========  =========  =======  ======  ======
Class          Instances  Internal  Switching  Leakage   Total   Share
=============  =========  ========  =========  =======  ======  ======
Clock network      1,420     5.567      7.391    0.001  12.959   15.9%
Registers          7,759    30.322      0.625    0.005  30.952   37.9%
Logic            156,285     1.204      2.968    0.009   4.181    5.1%
Macros                11     9.646      0.025    0.003   9.674   11.8%
Pads                 374     2.871     21.099    0.000  23.970   29.3%
Total            165,849    49.610     32.108    0.018  81.735  100.0%
=============  =========  ========  =========  =======  ======  ======

Registers take 38% of the power, and nearly all of it is their own clock
power: a clk_core flop whose output never toggles in the workload still takes
4.94 uW. The pads take 29% and are set by the board.

Changes chosen
~~~~~~~~~~~~~~

The three largest units were tried in synthesis (record revision-b-trials);
the rest is estimated by reading the RTL and the workload activity. Savings
are standard-cell area after synthesis, before the scan swap.

.. list-table::
   :header-rows: 1

   * - Change
     - Unit
     - Saving (um2)
     - Basis
   * - Bit count summed as a tree of pairs
     - u_mapper
     - 13,573
     - trial, count time and cycles unchanged
   * - Three products per complex multiply, twiddle sums formed by adders
       behind the table, a + b in a register stage of its own
     - u_fft
     - 8,913
     - trial 3, read to write-back still 9 cycles
   * - One port A register for each source, steered after the register
     - u_out_copy
     - 2,674
     - trial, 38 flops
   * - Collars compare the units' own read registers instead of their
       capture copies on the 352 clk_core bits
     - u_mbist
     - 17,522
     - reading: 352 flops and 9 clock gates
   * - One window product from (n - p) x wup + 32767 x p, output-buffer
       select ahead of rdata
     - u_out_reader
     - 12,870
     - reading, to about 30%
   * - Three-entry output queue, if the schedule model confirms it
     - u_chan_intlv
     - 3,560
     - reading: 51 flops and a quarter of the queue's selects
   * - Total
     -
     - 59,112
     -

The plan's first form of the transform change, with the twiddle sums stored
in the table, doubled each lane's table word and made the transform 11,257
um2 larger (trial 2), so the sums are formed by two 15-bit adders instead.
The turbo encoder gives nothing back: a three-entry queue would cut it to
three couples in four cycles, which the sustained set's margins of 7.9% and
6.0% are unlikely to absorb (not modelled). Together the changes remove about 408 flops (the transform gains 96).

For power we read three things. Clock gates cover 8.8% of the flops, all of
them the collars' capture registers, and no functional flop is gated. The
memories' selects are access strobes and do not stay asserted while a unit
is idle (the workload holds them high 1.4% to 18.8% of the time), but the
wrappers hold REN at the inverse of WEN, so an idle port sits in a state
that the memories' Liberty charges on every clock edge. The multipliers'
operands are selects of the butterfly words that are never held, and the
twiddle registers load every cycle, so lane 2 toggles more than lanes 0 and
1 although its product is used in fewer passes. We take three changes from
this: the collars' clock gated by the test's active state (their 209
ungated registers take 1.03 mW while the test is idle, about 1.0 mW saved),
WEN and REN held low on an idle macro port (0.69 mW), and each lane's
twiddle cleared in the passes that do not use its product (lane 2 in three
passes, every lane in the last one, 0.46 mW of the multipliers' 1.32 mW);
clearing the twiddle keeps gates off the multiplier path, which is the
latest path of the synthesis. The flops removed above save about 0.2 mW more.
Clock gates on the 3,944 enable flops of clk_core (17.41 mW) would give
about 1.7 mW for every 10% of cycles with the enable low, but the enables'
duty has not been measured, so no saving is counted for them.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (main line)
     - Revision B target
   * - Standard cells after synthesis
     - 927,154 um2
     - 868,000 um2
   * - Standard cells after placement with scan, by the outline formula
       (synthesis, scan swap, 2% for repair)
     - 1,058,000 um2
     - 992,000 um2
   * - Die at 54% utilization
     - 2,990.40 x 2,668.68 um (7.98 mm2)
     - 2,990.40 x 2,596.86 um (7.77 mm2)
   * - Workload power, typical corner
     - 81.74 mW
     - 79.4 mW

Revision B's scan swap is 110,129 um2 less 14.52 um2 for each of the 408
flops removed, 104,205 um2, so its placed cells are (868,000 + 104,205) x
1.02 = 991,649 um2. With the width fixed at 2,250.24 um by the bottom band of
two-port macros, and the macros, halos and notch as in release 1.0, the core
height is

.. code-block:: text

    (991,649 / 0.54 + 1,900,540) / (2,250.24 x (1 - 0.30 x 0.35)) = 1,855.5 um

which rounds up to 491 rows, 1,855.98 um, 19 rows fewer than release 1.0,
and a die of 2,990.40 by 2,596.86 um. The width cannot shrink, because the
bottom band sets it, so the die shrinks in height only, by 71.82 um. The
cell area keeps setting that height. The upper band's macro stack needs
about 1,575 um of core height (design review, findings 23 to 27), which the
cells would reach only below about 687,000 um2 of placed cells, 31% less
than revision B's target.

Keeping the multipliers' mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B is also built for its next ECO, so a change of text outside the
transform must rebuild nothing in the multipliers. The transform is
synthesized alone with the synthesis script as it stands, under its own
constraints (``constraints/units/fft.sdc``) and with the wire estimate
scaled by 1.6, and its netlist is read into the chip's synthesis with its
cells and nets held. Tried on two copies of the main line that differ in
VERSION alone (``make mapping-trial``, record revision-b-trials), the
transform's netlists came out equal byte for byte and all 108 product
registers kept their cones cell for cell, where the plain synthesis changed
all of them. The cone comparison of the whole transform still failed on 104
registers whose cones leave the transform through ``clear``, the reset and
the load and copy signals of the mapper and out_copy. Revision B therefore
registers those inputs at the transform's border, so that no cone of the
transform reaches logic outside it, and builds the transform apart from the
start. Held cells cannot be resized by synthesis, and the changed copy
missed the clock by 0.69 ns by the estimate on a held path, so the
transform's border budgets are set from the chip's own paths before its
first synthesis.

Revision B as built
-------------------

This section records revision B up to its RTL freeze: what was changed,
what each change was measured to save, and where the layout stands. Figures
name the make rule and the commit that gave them. Revision B reads IDCODE
0x45054001 (version field 4) and VERSION 0x0200 (Identification in the
specification). Its configuration ``signoff/pamlico_tx_b.toml`` includes its
own locked limits, whose two goals are ceilings: the release 1.0 die
(7,980,500 um2) and release 1.2's workload power (81.7 mW). Revision B's own
goals, set at its freeze (RTL freeze, below), lie under them.

Area changes
~~~~~~~~~~~~

Every change of the area plan went in. The table credits each change with
the cells of its own cones (the registers that ``flow/b/changes.json``
names, ``make b-credit``), against the same cones of the main line before
revision B's first change, built by revision B's own two-stage synthesis
(``make b-baseline``, commit 6e34489). The first column comes from the
synthesis that carries every area change and no clock gate yet (commit
0dc71ef), the second from the synthesis with every change of this section
and the next (commit 51c9593), where the gates remove the hold logic of
most registers too.

.. list-table::
   :header-rows: 1

   * - Change
     - Plan (um2)
     - Area changes only (um2)
     - With clock gating (um2)
   * - Transform: three products per complex multiply, sums by adders
     - -8,913
     - -25,493
     - -21,829
   * - Mapper: bit count as a tree of pairs
     - -13,573
     - -10,330
     - -12,496
   * - out_copy: one port A register for each source
     - -2,674
     - -4,070
     - -4,695
   * - Collars compare the units' read registers
     - -17,522
     - -16,741
     - -17,169
   * - out_reader: one window product, select ahead of the read register
     - -12,870
     - -16,225
     - -15,834
   * - Channel interleaver: three-entry output queue
     - -3,560
     - -3,496
     - not comparable (its registers were renamed by the gating)
   * - Total of the cones
     - -59,112
     - -76,354
     - -86,504

The transform's figure is its multiplier lanes and twiddle points. The
transform as a whole gained 174 registers (96 in the new product stage, 78
at its registered border), so the unit shrank by less than its lanes. The
channel interleaver's queue was kept because the schedule model gives the
same sustained set with it (record chan-intlv-queue): the 917-carrier
margin moves from 6.0% to 5.9%, above the 5% that the sustained set
requires. No change was dropped. The synthesis of commit 0dc71ef missed its
clock estimate inside the held transform, so its areas are somewhat low;
the layout repairs those paths (Placement, below).

Power changes and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three power changes of the plan went in: the collars run on a clock
gate opened by the memory test's active state, an idle macro port holds
WEN and REN low, and each multiplier lane's twiddle register loads zero in
the passes that do not use its product.

The enable duty of every register group in clk_core and clk_sample was
measured in the workload run of the top testbench on the RTL before gating
(``make enable-duty``, record enable-duty). The table in
``doc/enable_duty.rst`` lists each group with its flops, duty and estimated
saving: 186 of 283 groups, 4,017 of 7,668 flops, save more than their gate
costs, an estimated 15.4 mW at the typical corner. Those groups were gated
through the clock-gate wrapper, with its test input on scan_en, except
where a group's exact enable would come from another unit's port or a
clock-domain crossing, or where one to three flops save less than about
10 uW (records gating-fec-transform, revision-b-copy-border,
clock-gates-misc and mapper-gating list each one).

.. made by scripts/gated_share.py (make gated-share) from the main line's synthesis at commit d2c4705

=============================  =====  =====  =====
Unit                           Flops  Gated  Share
=============================  =====  =====  =====
``u_core.u_fft``               2,447    497  20.3%
``u_core.u_mapper``            1,419  1,294  91.2%
``u_core.u_out_copy``          1,011    860  85.1%
``u_core.u_mbist``               564    537  95.2%
``u_core.u_turbo_enc``           488    380  77.9%
``u_core.u_chan_intlv``          415    294  70.8%
``u_core.u_out_reader``          382     56  14.7%
``u_core.u_mac_rx``              176     74  42.0%
``u_core.u_reg_file``            163    118  72.4%
``u_core.u_spi_target``          100     82  82.0%
``u_core.u_jtag_tap``             99      0   0.0%
``u_core.u_scrambler``            40     39  97.5%
other units                       12      0   0.0%
Total                          7,314  4,231  57.8%
=============================  =====  =====  =====

150 gates now cover 57.8% of the flops (8.8% before). The transform's
datapath registers load almost every cycle, and its multiplier lanes stay
ungated so that no enable sits on the latest paths. The saving measured on
the freeze trial (below) is about 15.2 mW. The table above stays the one
measured before gating. The same measurement on the gated RTL (``make
enable-duty-gated``, record enable-duty-gated) gives one row for each gate
and estimates 15.47 mW net for the 150 gates, 1.0 mW of it in the memory
test, and 34 groups still without a gate that would save 0.51 mW.

Gate enables that read data crossing between clk_core and clk_sample (two
gates in out_reader that read out_copy's held symbol descriptor) are bounded
like every other crossing. Revision B therefore has its own constraints by
mode under ``constraints/b/``, whose crossings file ends each bound at the
gates' enable pins as well as at register data pins (record b-crossings).

The transform built apart
~~~~~~~~~~~~~~~~~~~~~~~~~

The transform registers its clear, load, copy and stash inputs and the
symbol release at its border, and its ready and grants come from its own
registers (record revision-b-transform). Three more changes keep every cone
of the transform inside it. The transform's clear comes from a register of
its own in the register file (a copy of dp_reset that drives nothing else),
out_copy drives its copy and stash requests straight from registers (record
revision-b-copy-border), and the transform takes its reset from a reset
synchronizer of its own, whose test_mode bypass keeps the reset under the
tester's control in scan. The symbol takes 4,201 cycles (4,199 before); the
border costs the two cycles. Read to write-back stays 7, 7, 9, 9 and 6
cycles a pass, and the memory test 10,271 cycles.

The transform is synthesized alone under ``constraints/b/fft.sdc``, with
port budgets measured on the chip's own paths (``make b-budgets``, record
b-synth), and read into the chip's synthesis with its cells and nets held
(``make b-synth``). The mapping trial on these rules (``make
b-mapping-trial``, commit 51c9593: VERSION 0x0200 changed to 0x0201 outside
the transform) builds the same transform netlist byte for byte and finds::

    cone compare PASS: the cones of all 2447 registers are equal, cell by cell

The chip's synthesis misses its clock estimate by 1.32 ns on paths inside
the held transform, whose cells it may not resize. The written netlist
holds no attribute, and placement repairs those paths (below).

Synthesis
~~~~~~~~~

``make b-synth`` at commit 51c9593 gives 55,990 cells and 7,316 registers:
820,546 um2 of standard cells against 937,899 um2 for the baseline by the
same rules and 927,154 um2 for the main line's plain synthesis, which is
5.5% below the 868,000 um2 target. By unit (``scripts/area_by_unit.py``):
u_fft 402,096 um2 (425,921 in the baseline), u_mapper 141,509 (172,979),
u_out_copy 78,903 (89,082), u_out_reader 47,778 (65,657), u_mbist 38,635
(55,538), u_turbo_enc 34,337, u_chan_intlv 32,281 (40,648).

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

Revision B's floorplan keeps the data flow of release 1.0 (flow/b/, records
b-floorplan and b-overflow): the bottom band of two-port macros, the upper
macro stack, the notch of 30% by 35% at the northeast corner, the pad sides
and the macros' orientations. Each halo side is set from its need, from
3.78 um (one row on a back side) to 15.12 um (the pins of the tone-map
memory, and the corridor between two macros standing back to back), where
release 1.0 had 20 um on every side. Two places differ from release 1.0's.
The lower transform macros stand on the core's bottom edge, so that every
transform cell lies between the two rows of transform macros that its pins
face; release 1.0 raised them by 40% of the free height, and revision B's
transform put its 256-bit vector register below them, where its nets could
reach the rest only through the channels. u_ob_ram1 keeps 80 um free at its
east end, because about 280 nets join the output units' logic below and
above it there. The west and east gaps between the macro columns are 142.08
and 105.60 um, where the first global routes overflowed, which sets the
width at 2,308.80 um. The macros and halos take 1,677,049 um2 of the core
(1,900,540 um2 at 20 um everywhere).

The cell area sets the height. The placed estimate is the cells, the scan
swap and 2% for repair, (820,793 + 106,193) x 1.02 = 945,526 um2, and the
height is (945,526 / 0.54 + 1,677,049) / (2,308.80 x (1 - 0.30 x 0.35)) =
1,659.0 um, 439 rows. On the synthesis of commit 51c9593::

    Floorplan: cells 820793 um2, scan 106193 um2, placed estimate 945526 um2, macros with halos 1677049 um2
    Floorplan: height 1659.0 um from the cells, floors 1475.6 um (upper stack), 1268.7 um (lower stack), 1436.9 um (east pads)
    Floorplan: die 3048.96 x 2400.30 um, core 2308.80 x 1659.42 um, 439 rows

The die is 7.32 mm2 (7,318,419 um2), against 7.98 mm2 for release 1.0 and
the plan's target of 7.77 mm2. It is 58.56 um wider than release 1.0, since
the column gaps grew, and 268.38 um lower.

Placement with the scan swap gives eight chains of 902 and 903 flops with
five lockup latches. Setup at the slow corner, with ideal clocks, 5% OCV
and the constraints' uncertainties, is +0.432 ns in func and -0.354 ns in
bist (20 endpoints: the output buffer's port-B read data into out_reader's
new read registers, bounded at 8.0 ns as a crossing, of which the macro's
read takes 6.96 ns). The clock-tree stage repairs setup in every mode and
meets that path. Hold, with ideal clocks, is -0.612 ns at macro pins,
repaired after the clock trees as in every release. Global routing leaves 3
tracks over the adjusted capacity, on three single gcell edges, none short
of free tracks (8,257 on the first floorplan). On the placed netlist the
scan simulation flushes and loads every chain and checks capture (``make
b-scan-sim``, SCAN PASS, 2,930 of the 6,769 flops checked are held by a
stopped gate in the capture cycle), the four-state run finds no unknown
control output after reset from three starts (``make b-four-state``), and
the equivalence checker proves the placed netlist against the RTL in its
two jobs (``make b-equivalence``).

On revision B's configuration the locked testbench passes, line and branch
coverage are 98.6% and 97.6%, and 26 of the 30 drawn mutants are caught
(86.7%, against 85%; control logic 19 of 20), run function-xbench at commit
934c7df, whose RTL is that of commit 51c9593. The locked testbench alone
catches 25 (83.3%), and a release counts only that. The extra testbench in
``tests/extra/`` catches the SPI start-up count, by an access in the fifth
core cycle after rst_n. We found no access at the pins that the
specification rules on and that could show the other four survivors: the
radix-3 decode bit also matches the second radix-8 pass, where that pass's
own case item wins, the map-write refusal never comes without its
acknowledge, a march cannot tell an address permutation of a good memory,
and the transform's reset synchronizer releases a cycle early while the
register file still holds the datapath reset. The control survivor in
out_copy needs a copy read bound only for the spare area to be alone in
flight when the output reset aborts the copy, which the output unit
testbench arranges and the transform's grants at the top level did not
give.

Freeze trial
~~~~~~~~~~~~

The trial (record b-trial-1) takes this placement once through the clock
trees, global and detailed routing and an extraction as sign-off extracts,
without an ECO stage, fill or GDS. Every mode meets setup and hold at both
corners on the extracted wires: func +0.262 ns, bist +0.117 ns, scan modes
+0.369 ns at the slow corner; the worst hold is 0.00 ns, at u_ob_ram2's port
A data pins at the fast corner, where the sign-off layout needs margin.
Detailed routing ends with no violation anywhere, so none lies near a
macro, and with no antenna violation. The skew check of the releases, run
on the trial with revision B's constraints (``make b-skew``), finds every
domain within 0.6 ns in every mode at both corners: clk_core 0.322 ns,
clk_tck 0.512 ns, clk_sample 0.236 ns and clk_mac 0.087 ns at worst.

.. figure:: layout-b-trial.png

   Revision B's trial route (run b-trial-1, ``make b-trial-picture``): the
   lower transform macros on the bottom edge with the transform between its
   two macro rows, u_ob_ram1 stepped west of the output column, and the
   empty notch at the northeast corner.

The sign-off's power check on the trial's routed layout gives 55.09 mW for
the workload at the typical corner (``make b-trial-power``), against 81.74
mW for release 1.2 and the plan's target of 79.4 mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (mW)
     - Revision B trial (mW)
   * - Clock network
     - 12.96
     - 9.02
   * - Registers
     - 30.95
     - 17.54
   * - Logic
     - 4.18
     - 3.25
   * - Macros
     - 9.67
     - 1.35
   * - Pads
     - 23.97
     - 23.93
   * - Total
     - 81.74
     - 55.09

The registers and their clock network fell by 17.35 mW. The 438 flops that
revision B no longer has account for about 2.2 mW of that, at the 4.94 uW
of an ungated clk_core flop, which leaves about 15.2 mW for the clock gates,
against 15.4 mW estimated from the enable duty. The split is read from the
two runs, since revision B was not built without its gates. The macros fell
by 8.3 mW where the plan expected 1.7 mW from the idle ports' WEN and REN
and the collars' clock gate: the memories' Liberty prices every clock edge
by the state of MEN, WEN and REN, and almost nothing with all three low.

The placed estimate of the same netlist, with the same workload's toggle
rates, ideal clocks and wires estimated from placement (``make
b-place-power``), reads 41.1 mW, 14.0 mW below the sign-off's figure on the
routed trial, nearly all of it in the clock trees and the registers' clock
power. Revision B's power goal therefore comes from the trial.

RTL freeze
~~~~~~~~~~

Revision B's RTL was frozen as it stood at commit 51c9593.
``freeze/rtl-b.sha256`` lists every file of ``rtl/`` with its SHA-256, and
``make rtl-freeze-b`` checks the tree against it in CI (``make
test-rtl-freeze-b`` shows it failing on a changed constant, a missing file
and an added file). After closure the list was renewed, with its reason
in its header, for two functional faults mended at commit ad05302: the radix-8
butterfly's even sums take one more bit, and a tone-map write that lands
in a map's or the mask's words clears their MAP_VALID bits (specification,
Transform and Tone maps). The transform is synthesized apart and held, and
its netlist changed, so the layout was built anew from synthesis (Closure,
below). It was renewed again at commit b8b5e7c, where a frame's map and mask
words are protected from the judgement of its descriptor rather than from
its block count, so that no write lands between the two (specification, Tone
maps); the layout was again built anew from synthesis. At the freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Standard cells after synthesis
     - 55,990 cells, 7,316 flops, 820,546 um2 (target 868,000)
     - ``make b-synth``
   * - Outline
     - die 3,048.96 x 2,400.30 um (7,318,419 um2), core 2,308.80 x
       1,659.42 um, 439 rows
     - ``make b-floorplan``
   * - Placed, with scan
     - 2,470,910 um2 of cells and macros, eight chains of 902 and 903 flops
     - ``make b-place``
   * - Workload power, typical corner
     - 55.09 mW on the routed trial (placed estimate 41.1 mW)
     - ``make b-trial-power``, ``make b-place-power``
   * - Timing on the routed trial, extracted
     - met in every mode at both corners; skew at most 0.512 ns
     - ``make b-trial``, ``make b-skew``
   * - Testbench, coverage, mutants
     - locked testbench passes; lines 98.6%, branches 97.6%; mutants 26 of
       30 and 19 of 20 (with the extra testbench)
     - run function-xbench
   * - Unit testbenches
     - 8 of 8 pass
     - ``make unit-benches``

The goals set at the freeze are now revision B's locked limits: the die at
most 7,318,419 um2, the outline above, and the workload power at most 57.8
mW, the trial's 55.09 mW with 5% for what closing adds (hold and repair
buffers, the ECO stage, fill and spare cells). The plan's targets (868,000
um2 of cells, 7.77 mm2, 79.4 mW) are met at the freeze with room to spare.

Closure
~~~~~~~

Closure takes the frozen synthesis through the stages below, each a script
that saves its database (``make b-final``; run record b-closure gives the
times, about 10 minutes in all at 4 threads):

#. Floorplan, pad ring, grid and scan swap, as at the freeze.
#. Placement with the eight chains. Once global placement has run, every row
   is trimmed so that no site lies within 2.04 um of a macro's west or east
   side. The kit's rule NW.b1 wants 1.8 um of PWell between a macro's NWell,
   which reaches its edge, and a cell's, which reaches 0.24 um past the cell,
   and three halos of the freeze (1.44 and 1.92 um) are narrower. The rows
   are trimmed after global placement because any change of the rows redraws
   the placement, and the memory test's port-B reads, with about 0.4 ns
   between the SRAM's read and the 8.0 ns crossing bound, do not survive
   every draw.
#. The scan_en tree, the spare groups, the clock trees, and setup and hold
   repair in every mode.
#. Global route, hold on the global routes, antenna diodes, filler cells and
   detailed route.
#. The ECO stage on the routed database, extracted as sign-off extracts:
   the TAP's falling-edge TDO flop takes TCK from the net of its branch whose
   arrival brings it closest to the middle of the other TCK sinks (the pad
   passes a falling edge about 0.5 ns later than a rising one, which put that
   flop 0.58 ns after the other TCK sinks at the end of its leaf), then
   electrical repair with 15% margin, setup repair with 0.2 ns margin, hold
   repair with 0.1 ns margin in every mode and corner, and an incremental
   route.
#. The final database, DEF and netlist, and timing on extracted wires.
#. The GDS: the cells' layouts merged, the kit's seal ring, our density
   fill in tiles and the kit's fill of the two top metals (``make b-gds``).

The layout was first closed at commit 171c4c5 (run record b-closure),
built again from synthesis with the two RTL mends and the scan-capture hold
on the crossings (run record b-mends), and once more with the frame-hold
mend (run record b-frame-hold). The layout now is that of commit d54e12b
(run record b-pad-vias): the floorplan takes out the TopVia2 arrays that the
pad-ring connection put onto the vdd bus of the four north and south
core-supply pads, beside the pads' own cuts, and the cells, nets and signal
wires are those of bf274bd byte for byte. Its whole sign-off with
``--record`` (run b-pads-signoff) is SIGNOFF PASS: every mode meets setup and hold at the three
corners (worst setup +0.123 ns, bist at the slow corner; worst hold +0.109 ns
at the fast corner, scan capture included), the workload takes 55.04 mW
against the goal of 57.8 mW, the static drop is 0.27%, and DRC, LVS and
antennas are clean. Revision B's own checks pass on the same database,
among them the pad ring by the kit's decks with the kit's pad cells and the
bond pads whole, which the sign-off's DRC takes as black boxes (run record
b-pad-ring-check).

Spare cells are the released groups (two inverters, two buffers, two NAND2,
two NOR2, an AOI21, an OAI21, a MUX2 and two flops, with four low ties),
placed after the scan_en tree and ahead of the clock trees at 1% of the logic
area, spread by unit with twice the weight in the transform, the mapper and
out_copy: 44 groups and 748 cells (9,899 um2), 24 in u_fft, 8 in u_mapper, 5
in u_out_copy, 2 in u_mbist and one each in u_chan_intlv, u_mac_rx,
u_out_reader, u_reg_file and u_turbo_enc. The list of each run is
``build/b/cts/spares.txt``.

The classes of violation burned down on the way, each at its cause (run
record b-closure):

.. list-table::
   :header-rows: 1

   * - Class
     - Found by
     - Cause
     - Fix
   * - Crossing at a scan pin
     - sign-off crossings, one item
     - Chain 0 ends on a clk_sample flop in revision B's placement, and the
       released scan constraints time dac_data[0] against clk_core
     - Revision B's own scan pin constraints, dac_data[0] to [4] against
       clk_sample
   * - Well spacing beside macros
     - sign-off DRC, 89 markers of NW.b1
     - Rows within 2.04 um of three macro sides
     - Rows trimmed after global placement
   * - TCK skew
     - own skew check, 0.586 ns
     - The TDO flop's inverter at the end of a leaf, behind the pad's slower
       falling edge
     - The inverter takes TCK ahead of the tree (ECO stage): 0.052 ns
   * - Hold margin
     - the trial's 0.000 ns at u_ob_ram2's port A, fast corner
     - Hold repaired with 0.05 to 0.1 ns margin on estimated wires only
     - Hold repair with 0.1 ns margin on extracted wires in the ECO stage
   * - Electrical
     - 7 nets after the trees, 3 after routing
     - Long routed nets on small drivers
     - Repair with 15% margin in the ECO stage
   * - Hold on the crossings in scan capture (mended layout)
     - the crossings' hold cut in every mode, -0.500 ns on closure-4 when
       timed (run record b-mends)
     - The tester pulses clk_core and clk_sample together in capture, so
       out_reader's and out_copy's crossings are synchronous there
     - Hold timed and repaired on them in scan capture: +0.240 ns at worst
   * - Crossing at a scan pin (mended layout)
     - sign-off crossings, one item
     - Chain 2 of the mended placement ends on clk_core flops, and dac_data[2]
       was timed against clk_sample
     - dac_data[2] against clk_core, the other four pins as before
   * - Crossing at a scan pin (frame-hold layout)
     - sign-off crossings, one item
     - Chain 2 ends on the reader's clk_sample flop n_first_2 again, and
       dac_data[2] was timed against clk_core
     - dac_data[2] against clk_sample, with dac_data[0], [1], [3] and [4]
   * - TCK skew (frame-hold layout)
     - own skew check, 0.769 ns
     - The TCK tree is later at its leaves (1.97 ns), so the TDO flop, fed
       from the pad, came 0.77 ns early
     - The ECO stage taps the TDO flop's inverter on the net of its branch
       whose arrival comes closest to the other sinks: 0.106 ns

Utilization is held to 54% at placement, where it sets the die, and reported
by cell class on the final database (``make b-utilization``), against the
free area of 1,751,021 um2 (core less the notch and the macros with their
halos):

.. list-table:: Cell area by class (run b-hold)
   :header-rows: 1

   * - Class
     - Placed (um2)
     - Placed
     - Final (um2)
     - Final
   * - Logic
     - 434,647
     - 24.82%
     - 434,186
     - 24.80%
   * - Flops
     - 463,585
     - 26.48%
     - 463,585
     - 26.48%
   * - Clock gates
     - 4,627
     - 0.26%
     - 4,627
     - 0.26%
   * - Scan
     - 305
     - 0.02%
     - 6,499
     - 0.37%
   * - Ties
     - 11,460
     - 0.65%
     - 11,460
     - 0.65%
   * - Repair buffers
     - 56,814
     - 3.24%
     - 49,161
     - 2.81%
   * - Hold buffers
     - 0
     - 0.00%
     - 38,110
     - 2.18%
   * - Clock buffers
     - 0
     - 0.00%
     - 26,000
     - 1.48%
   * - Antenna cells
     - 0
     - 0.00%
     - 87
     - 0.00%
   * - Spares
     - 0
     - 0.00%
     - 9,899
     - 0.57%
   * - Total, fillers apart
     - 971,437
     - 55.48%
     - 1,043,614
     - 59.60%
   * - Filler cells (not counted)
     - 0
     - 0.00%
     - 684,181
     - 39.07%

The final layout holds 59.6% against 55.5% placed. Almost all of the 4.1
points are hold, clock and repair buffers and the spare groups (release 1.0
went from 55.7% to 58.0%).
