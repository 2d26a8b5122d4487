# Scan shift mode, revision B

set scan_mode 1
set scan_capture 0
source constraints/clocks.tcl

# The tester holds test_mode high through scan.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en] ;# the chains shift

# The memories are held disabled in scan, so we time the output buffer's
# port B on clk_sample alone.
set_case_analysis 0 [get_pins u_core.u_ob_clock_mux.u_cell/S]

source constraints/board.sdc
source constraints/b/ports_scan.sdc
source constraints/b/crossings.sdc
source constraints/port_b_sample.sdc
