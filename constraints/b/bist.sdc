# Memory BIST mode, revision B

set scan_mode 0
set scan_capture 0
source constraints/clocks.tcl

# Scan and its shift are off in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en] ;# no shift outside scan

# With scan_en low no flop takes its scan input. We disable the scan data
# checks so that the chains' clock changes stay out of functional timing.
set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdfrbp*}]

# The memory test puts the output buffer's port B on the core clock, so that
# its at-speed reads into the collars are timed.
set_case_analysis 1 [get_pins u_core.u_ob_clock_mux.u_cell/S]

source constraints/board.sdc
source constraints/ports_mac.sdc
source constraints/ports_dac.sdc
source constraints/ports_jtag.sdc
source constraints/ports_async.sdc
source constraints/b/crossings.sdc

# Port B's REN now follows the reader's select like MEN, so in this mode it
# is a crossing from clk_sample too. The released port-B bound already names
# B_REN beside B_MEN, B_WEN and B_ADDR.
source constraints/port_b_core.sdc
