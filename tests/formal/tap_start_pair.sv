// TAP and memory test joined as in pamlico_core, with the controller state brought out
module tap_start_pair (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] tp_a_rdata,
  input  logic [255:0] tp_b_rdata,
  input  logic [191:0] sp_rdata,
  output logic [3:0]   tap_state,
  output logic [3:0]   instruction,
  output logic         dr_shift_0,
  output logic         request,
  output logic         bist_active,
  output logic         core_idle
);

  logic [15:0] bist_status;

`ifdef TAP_RESET_FIX
  logic test_logic_reset;
`endif

  jtag_tap tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (),
    .bist_start_toggle (request),
`ifdef TAP_RESET_FIX
    .test_logic_reset  (test_logic_reset),
`endif
    .bist_status       (bist_status)
  );

  mbist core (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .start_toggle     (request),
`ifdef TAP_RESET_FIX
    .tap_reset        (test_logic_reset),
`endif
    .bist_active      (bist_active),
    .bist_done        (),
    .bist_status      (bist_status),
    .ram_clock_enable (),
    .ob_clock_select  (),
    .tp_bist_enable   (),
    .tp_a_enable      (),
    .tp_a_write       (),
    .tp_a_addr        (),
    .tp_a_wdata       (),
    .tp_a_rdata       (tp_a_rdata),
    .tp_b_enable      (),
    .tp_b_write       (),
    .tp_b_addr        (),
    .tp_b_wdata       (),
    .tp_b_rdata       (tp_b_rdata),
    .sp_bist_enable   (),
    .sp_enable        (),
    .sp_write         (),
    .sp_addr          (),
    .sp_wdata         (),
    .sp_rdata         (sp_rdata)
  );

  // The patched controller is in Test-Logic-Reset whenever its own flop says so,
  // whatever the other state bits hold, so the check watches tap_state there.
`ifdef TAP_RESET_FIX
  assign tap_state = tap.tap_state;
`else
  assign tap_state = tap.state;
`endif
  assign instruction = tap.instruction;
  assign dr_shift_0 = tap.dr_shift[0];
  assign core_idle = core.state == 4'd0;

endmodule
