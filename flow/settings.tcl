# Implementation settings of pamlico_tx, by stage

set design pamlico_tx
set thread_count 8

# kit
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit $pdk_root/ihp-sg13g2/libs.ref
set platform $flow_home/platforms/ihp-sg13g2

# The layout takes the flow platform's LEF views, as sign-off does. The
# platform lacks the two-port macro, which comes from the kit.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set ram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $ram_masters {
  lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set func_sdc constraints/func.sdc

# synthesis
set synth_netlist build/synth/$design.v

# floorplan: core
# The width carries one bottom-band row of three two-port macros with their
# halos (3 x 725.49 um) and two 36.8 um channels between them. The height
# follows from the target utilization of the free area, which is the core less
# the notch, the macros and their halos.
set core_width 2250.0
set core_utilization 0.54
set utilization_tolerance 0.03
set notch_width_share 0.30
set notch_height_share 0.35
set macro_halo 20.0

# The layout adds scan flops before placement and buffers in placement. We
# size the core for the placed cells: synthesis area, the exact scan growth
# and this share for repair buffers.
set place_growth 0.02

# floorplan: die and pad ring
# The ring stands 140 um inside the die edge (70 um bond pad and 70 um to the
# seal ring), and 50 um of the gap to the core carries the supply ring.
set io_offset 140.0
set io_height 180.0
set core_to_io 50.0
set io_site sg13g2_ioSite
set io_corner_site pad_corner_site
set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70

# Pads of each side, in order: west to east on north and south, south to north
# on east and west. Names are pad instances.
proc pad {port} { return "u_pad_$port.u_pad" }
proc bus_pad {bus bit} { return "g_$bus\[$bit\].u_pad.u_pad" }
proc core_supply {edge kind index} { return "u_supply_$edge.g_core\[$index\].u_$kind" }
proc io_supply {edge kind} { return "u_supply_$edge.g_io.u_$kind" }

set pads_south [list \
  [pad jtag_trst_n] [pad jtag_tck] [pad jtag_tms] [pad jtag_tdi] [pad jtag_tdo] \
  [core_supply south vdd 0] [core_supply south vss 0] \
  [pad spi_sck] [pad spi_cs_n] [pad spi_mosi] [pad spi_miso] [pad spi_irq] \
  [io_supply south iovdd] [io_supply south iovss] \
  [pad clk_core] [pad rst_n] [pad test_mode] [pad scan_en] \
  [core_supply south vdd 1] [core_supply south vss 1] \
  [pad clk_sample] [pad dac_clk] [pad dac_txen] [bus_pad dac_data 11] [bus_pad dac_data 10]]

set pads_east {}
foreach bit {0 1 2 3 4 5} { lappend pads_east [bus_pad dac_data $bit] }
lappend pads_east [io_supply east iovss] [io_supply east iovdd]
foreach bit {6 7 8 9} { lappend pads_east [bus_pad dac_data $bit] }

set pads_west [list [core_supply west vss 0] [core_supply west vdd 0]]
foreach bit {0 1 2 3} { lappend pads_west [bus_pad mac_data $bit] }
lappend pads_west [io_supply west iovss] [io_supply west iovdd]
foreach bit {4 5 6 7} { lappend pads_west [bus_pad mac_data $bit] }
lappend pads_west [core_supply west vdd 1] [core_supply west vss 1]

set pads_north [list [core_supply north vdd 0]]
foreach bit {8 9 10 11} { lappend pads_north [bus_pad mac_data $bit] }
lappend pads_north [core_supply north vss 0] [pad mac_clk] [pad mac_ready] [pad mac_valid] [pad mac_last]
lappend pads_north [core_supply north vdd 1]
foreach bit {12 13 14 15} { lappend pads_north [bus_pad mac_data $bit] }
lappend pads_north [core_supply north vss 1]

# floorplan: tracks, cells and routing layers
set site CoreSite
set signal_layers Metal2-Metal5
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Decap cells stay out of the fill because they break the kit's M1.b rule.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# power grid
set rail_width 0.44
set macro_strap {width 2.0 pitch 20.0 offset 6.0}
set top1_strap {width 2.2 pitch 75.6 offset 13.6}
set top2_strap {width 2.2 pitch 75.6 offset 13.6}
# Ring lines are 10 um wide, so the two nets keep 5 um apart on TopMetal2.
set ring {width 10.0 spacing 5.0 offset 5.0}

# scan
set scan_chains 8
set scan_swap {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_latch sg13g2_dllrq_1
set scan_mux sg13g2_mux2_1
# The TAP keeps working in scan, so its flops stay off the chains.
set scan_exclude {u_core.u_jtag_tap.*}

# placement
set place_density 0.62
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllrq_1}
