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
