// No memory test start without a TAP reset and a BIST_CTRL update after rst_n
module tap_start_check (
  input wire         tck_toggle,
  input wire         trst_n,
  input wire         tms,
  input wire         tdi,
  input wire         rst_n_next,
  input wire [255:0] tp_a_rdata,
  input wire [255:0] tp_b_rdata,
  input wire [191:0] sp_rdata
);

  localparam [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam [3:0] EXIT1_DR = 4'd5;
  localparam [3:0] UPDATE_DR = 4'd8;
  localparam [3:0] IR_BIST_CTRL = 4'b0100;

  // Each TCK phase lasts at least two steps, one core cycle. The design's 25 ns phase
  // is 2.9 core cycles, so every slower TCK is included.
  localparam [1:0] TCK_PHASE_STEPS = 2'd2;

  // steps from the TCK edge that leaves Update-DR to bist_active, three core cycles
  localparam [3:0] START_STEPS = 4'd6;

  // Every flop of this harness steps on the solver's global clock, one step being half
  // a core clock period. TCK and the TAP's flops carry no initial value, so the search
  // starts from every power-up state of the TAP.
  reg       clk = 1'b0;
  reg       tck;
  reg [1:0] tck_steps = TCK_PHASE_STEPS;
  reg       rst_n = 1'b0;

  always @($global_clock) begin
    clk <= !clk;

    if (tck_toggle && tck_steps == TCK_PHASE_STEPS) begin
      tck <= !tck;
      tck_steps <= 2'd1;
    end else if (tck_steps != TCK_PHASE_STEPS) begin
      tck_steps <= tck_steps + 2'd1;
    end

    // The core reset leaves the reset synchronizer just after a rising edge, so it
    // changes only on the steps where clk falls. It stays low over the first edge.
    if (clk) begin
      rst_n <= rst_n_next;
    end
  end

  wire tck_rise = tck && tck_steps == 2'd1;

  // design
  wire [3:0] tap_state;
  wire [3:0] instruction;
  wire       dr_shift_0;
  wire       request;
  wire       bist_active;
  wire       core_idle;

  tap_start_pair pair (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .clk         (clk),
    .rst_n       (rst_n),
    .tp_a_rdata  (tp_a_rdata),
    .tp_b_rdata  (tp_b_rdata),
    .sp_rdata    (sp_rdata),
    .tap_state   (tap_state),
    .instruction (instruction),
    .dr_shift_0  (dr_shift_0),
    .request     (request),
    .bist_active (bist_active),
    .core_idle   (core_idle)
  );

  // what the host did since rst_n last rose
  reg  in_update = 1'b0;
  reg  reset_seen = 1'b0;
  reg  host_update = 1'b0;
  wire update = tck_rise && trst_n && in_update;

  always @($global_clock) begin
    in_update <= tap_state == UPDATE_DR && instruction == IR_BIST_CTRL && dr_shift_0;

    if (!rst_n) begin
      reset_seen <= 1'b0;
      host_update <= 1'b0;
    end else begin
      if (tap_state == TEST_LOGIC_RESET) begin
        reset_seen <= 1'b1;
      end
      if (update && reset_seen) begin
        host_update <= 1'b1;
      end
    end
  end

  // no start without a host update
  reg active_last = 1'b0;
  reg idle_last = 1'b1;

  always @($global_clock) begin
    active_last <= bist_active;
    idle_last <= core_idle;
  end

  always @* begin
    if (bist_active && !active_last) begin
      active_after_update: assert (host_update);
    end
    if (!core_idle && idle_last) begin
      busy_after_update: assert (host_update);
    end
  end

  // The host resets the TAP by jtag_trst_n or by TCK edges with TMS high, at any time
  // before the update, and the bound below holds once the TAP has stayed in
  // Test-Logic-Reset for four core edges with rst_n high. The controller can also
  // power up in Test-Logic-Reset without the new flop set, and the core does not see
  // that state, so it does not count here.
  reg [2:0] quiet_edges = 3'd0;
  reg       reset_entered = 1'b0;
  reg       reset_done = 1'b0;
  wire      in_reset = tap_state == TEST_LOGIC_RESET;

  always @($global_clock) begin
    if (!in_reset) begin
      reset_entered <= 1'b0;
    end else if (!trst_n || tck_rise) begin
      reset_entered <= 1'b1;
    end

    if (!rst_n || !in_reset || !reset_entered) begin
      quiet_edges <= 3'd0;
    end else if (clk && quiet_edges != 3'd4) begin
      quiet_edges <= quiet_edges + 3'd1;
    end

    if (!rst_n) begin
      reset_done <= 1'b0;
    end else if (quiet_edges == 3'd4) begin
      reset_done <= 1'b1;
    end
  end

  // An update after such a reset starts the test within the bound, unless rst_n or
  // jtag_trst_n cuts it short.
  reg       start_pending = 1'b0;
  reg [3:0] start_wait = 4'd0;

  always @($global_clock) begin
    if (!rst_n || !trst_n) begin
      start_pending <= 1'b0;
    end else if (update && reset_done && core_idle) begin
      start_pending <= 1'b1;
      start_wait <= 4'd1;
    end else if (start_pending) begin
      if (start_wait == START_STEPS) begin
        start_pending <= 1'b0;
      end
      start_wait <= start_wait + 4'd1;
    end
  end

  always @* begin
    if (start_pending && start_wait == START_STEPS && rst_n) begin
      start_in_time: assert (bist_active);
    end
  end

  // the fix still lets a legitimate start through
  always @* begin
    legitimate_start: cover (host_update && bist_active);
  end

  // release 1.0, the request flop at power-up with TCK held still
`ifdef CASE_LEVEL
  always @* begin
    assume (!tck_toggle);
    assume (trst_n);
  end
`endif

  // release 1.0, a start in the data register at power-up and a TAP reset by TMS high
`ifdef CASE_SHIFT
  always @* begin
    if ($initstate) begin
      assume (!request);
      assume (tap_state == EXIT1_DR);
      assume (instruction == IR_BIST_CTRL);
      assume (dr_shift_0);
    end
    assume (trst_n);
    assume (tms);
  end
`endif

endmodule
