// Core and I/O supply pads of one edge
module pad_supply #(
  parameter int CORE_PAIRS = 2,
  parameter bit IO_PAIR = 1'b1
) ();

  for (genvar i = 0; i < CORE_PAIRS; i++) begin : g_core
    (* keep *) sg13g2_IOPadVdd u_vdd ();
    (* keep *) sg13g2_IOPadVss u_vss ();
  end

  if (IO_PAIR) begin : g_io
    (* keep *) sg13g2_IOPadIOVdd u_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_iovss ();
  end

endmodule
