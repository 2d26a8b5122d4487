# Implementation settings of revision B: the release's, with its own netlist, halos and outline

source flow/settings.tcl
set thread_count 4

# The netlist comes from B_NETLIST, the main line's synthesis until revision
# B has its own.
set synth_netlist [expr {[info exists ::env(B_NETLIST)] ? $::env(B_NETLIST) : "build/main/synth/$design.v"}]
set build_dir [expr {[info exists ::env(B_BUILD)] ? $::env(B_BUILD) : "build/b"}]

# constraints of revision B, a file for each mode
set func_sdc constraints/b/func.sdc
set mode_sdc {
  func         constraints/b/func.sdc
  bist         constraints/b/bist.sdc
  scan_shift   constraints/b/scan_shift.sdc
  scan_capture constraints/b/scan_capture.sdc
}

# floorplan: macros
# Halos by unit, in um: the side that faces the pins, the side behind them,
# west and east. A pin side carries the sideways escape of the pins' nets on
# Metal3 and Metal5, a west or east side the nets that leave round the
# macro's end and the pad nets along the core edge on Metal2 and Metal4, with
# the router's wide-metal spacing. These are the largest needs that
# scripts/macro_escape.py found in six placements, the first with 20 um on
# every side and each next one with the largest so far, and a seventh with
# them needed no more. A back side keeps one
# row, except where two macros stand back to back across the boundary of the
# bands: the corridor between them carries the traffic between the bands and
# gets four rows on each side, from its overflow in global routing. Run
# record b-floorplan derives each value. u_ob_ram1's east side is the
# exception: the output units' logic sits in two pockets, below and above
# that macro, and about 280 nets join the pockets round its east end; with
# 1.44 um there they overflowed global routing by 1,351 tracks, with 40 um by
# 363 and with 80 um by 2 (run record b-overflow).
unset macro_halo
set macro_halos {
  u_tc_ram   {11.34  3.78 0.96  4.80}
  u_tm_ram   {15.12 15.12 1.44  7.20}
  u_ci_ram0  { 7.56  3.78 5.76  0.96}
  u_ci_ram1  { 7.56 15.12 5.28  1.44}
  u_fft_ram0 {11.34 15.12 1.44  8.64}
  u_fft_ram1 {11.34 15.12 4.80  1.44}
  u_fft_ram2 {15.12  3.78 1.92 10.08}
  u_fft_ram3 {11.34  3.78 6.24  1.92}
  u_ob_ram0  { 7.56  3.78 1.92  2.40}
  u_ob_ram1  { 7.56  3.78 2.88 80.00}
  u_ob_ram2  { 7.56 15.12 1.92  1.92}
}

# The bottom band sets the core width: three two-port macros, the halos of
# the outer two towards the core edges, and the gaps between the macro
# columns, which global placement keeps free of cells. Release 1.0's gaps of
# 76.8 um left 104 tracks (west) and 72 tracks (east) of Metal2 and Metal4
# over capacity across them in the first global route, so the east gap grows
# by that demand at 2.5 usable tracks per um. The west gap took more: in a
# sweep from 110 to 180 um the overflow fell to a floor of 100 to 220 tracks
# from 142 um on, which is the width taken, and the die area stayed within
# 0.1%, since the height follows the cell area.
set west_gap 142.08
set east_gap 105.60
unset core_width
