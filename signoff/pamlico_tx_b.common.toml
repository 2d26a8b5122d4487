# Macros, modes, corners and the scan insertion of revision B, as released
# but for its own constraints by mode

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/b/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/b/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/b/scan_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/b/bist.sdc"]

# pad cells' timing views beside the kit's cell libraries
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# output pads drive the board
[[timing.macro_pin]]
name = ["u_pad_mac_clk.u_pad/pad", "u_pad_mac_ready.u_pad/pad", "u_pad_dac_clk.u_pad/pad", "u_pad_dac_txen.u_pad/pad", "u_pad_spi_miso.u_pad/pad", "u_pad_spi_irq.u_pad/pad", "u_pad_jtag_tdo.u_pad/pad", "g_dac_data[0].u_pad.u_pad/pad", "g_dac_data[1].u_pad.u_pad/pad", "g_dac_data[2].u_pad.u_pad/pad", "g_dac_data[3].u_pad.u_pad/pad", "g_dac_data[4].u_pad.u_pad/pad", "g_dac_data[5].u_pad.u_pad/pad", "g_dac_data[6].u_pad.u_pad/pad", "g_dac_data[7].u_pad.u_pad/pad", "g_dac_data[8].u_pad.u_pad/pad", "g_dac_data[9].u_pad.u_pad/pad", "g_dac_data[10].u_pad.u_pad/pad", "g_dac_data[11].u_pad.u_pad/pad"]
reason = "the 10 pF board load is above the output pad's own capacitance limit, and lies inside its delay tables"

# the bond pads over the pad cells come with the flow's platform
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# scan comes after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan swap, the eight chains and their lockup latches are added during placement; functional mode holds scan_en and test_mode low, and test_mode then keeps the scan outputs off dac_data[7:0]"
