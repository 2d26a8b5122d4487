// Slot counter of one IFFT pass
module fft_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       start,
  input  logic [2:0] last_phase,
  input  logic [8:0] unit_step,
  input  logic [8:0] last_unit,
  output logic       active,
  output logic [8:0] unit,
  output logic [2:0] phase
);

  logic period_end;
  logic last;

  assign period_end = phase == last_phase;
  assign last = active & period_end & (unit == last_unit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      unit <= '0;
      phase <= '0;
    end else if (clear) begin
      active <= 1'b0;
      unit <= '0;
      phase <= '0;
    end else if (start) begin
      active <= 1'b1;
      unit <= '0;
      phase <= '0;
    end else if (last) begin
      active <= 1'b0;
    end else if (active) begin
      if (period_end) begin
        phase <= '0;
        unit <= unit + unit_step;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

endmodule
