// Scan test of the eight chains of the netlist: a flush, then a random pattern
// loaded, captured in one cycle with scan_en low, unloaded and replaced
`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  wire         mac_clk;
  logic [15:0] mac_data = 16'd0;
  wire         mac_ready;
  wire         dac_clk;
  wire  [11:0] dac_data;
  wire         dac_txen;
  wire         spi_miso;
  wire         spi_irq;
  logic        jtag_trst_n = 1'b0;
  wire         jtag_tdo;

  pamlico_tx dut (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .mac_clk     (mac_clk),
    .mac_data    (mac_data),
    .mac_valid   (1'b0),
    .mac_last    (1'b0),
    .mac_ready   (mac_ready),
    .clk_sample  (clk),
    .dac_clk     (dac_clk),
    .dac_data    (dac_data),
    .dac_txen    (dac_txen),
    .spi_sck     (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .spi_irq     (spi_irq),
    .jtag_tck    (clk),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b1),
    .scan_en     (scan_en)
  );

  // chain order, tester cycle and a probe on every chain flop, from the chain description
  `include "scan_chains.svh"

  typedef logic [CHAINS-1:0][LONGEST:1] flop_bits_t;

  // flush: alternating, then a walking one and a walking zero
  localparam int STREAM_END = FLUSH_ALTERNATING + 2 * FLUSH_WALK;

  function automatic logic flush_bit(int chain, int cycle);
    int walk_one;
    int walk_zero;
    walk_one = FLUSH_ALTERNATING + 4 + 2 * chain;
    walk_zero = walk_one + FLUSH_WALK;
    if (cycle < FLUSH_ALTERNATING) begin
      return cycle % 2 == 0;
    end else if (cycle < FLUSH_ALTERNATING + FLUSH_WALK) begin
      return cycle == walk_one;
    end else if (cycle < STREAM_END) begin
      return cycle != walk_zero;
    end
    return 1'b0;
  endfunction

  // One tester cycle, from the rising edge. The clock pins are sampled while
  // high, so that a flop behind a stopped clock gate shows in the capture.
  flop_bits_t clock_high;
  flop_bits_t q_strobe;
  flop_bits_t d_strobe;

  task automatic tester_cycle(input logic [CHAINS-1:0] scan_in, input logic shift,
                              output logic [CHAINS-1:0] scan_out);
    clk = 1'b1;
    #(FALL_TIME / 2.0);
    clock_high = flop_clock;
    #(INPUT_TIME - FALL_TIME / 2.0);
    mac_data[CHAINS-1:0] = scan_in;
    scan_en = shift;
    #(FALL_TIME - INPUT_TIME);
    clk = 1'b0;
    #(STROBE_TIME - FALL_TIME);
    scan_out = dac_data[CHAINS-1:0];
    q_strobe = flop_q;
    d_strobe = flop_d;
    #(PERIOD - STROBE_TIME);
  endtask

  // bit to apply in load cycle 'cycle' so that position p ends up with pattern[p]
  function automatic logic [CHAINS-1:0] load_bits(flop_bits_t pattern, int cycle);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = pattern[chain][LONGEST - cycle];
    end
    return bits;
  endfunction

  // checks, by chain
  int flush_checked [CHAINS];
  int flush_wrong [CHAINS];
  int flush_first [CHAINS];
  int load_wrong [CHAINS];
  int load_first [CHAINS];
  int captured [CHAINS];
  int held [CHAINS];
  int unknown [CHAINS];
  int capture_wrong [CHAINS];
  int capture_first [CHAINS];
  int unload_checked [CHAINS];
  int unload_wrong [CHAINS];
  int unload_first [CHAINS];
  int reload_wrong [CHAINS];
  int reload_first [CHAINS];

  task automatic note_wrong(ref int count, ref int first, input int where);
    if (count == 0) begin
      first = where;
    end
    count++;
  endtask

  // every flop holds its bit of the pattern
  task automatic check_flops(flop_bits_t pattern, flop_bits_t state, ref int wrong [CHAINS], ref int first [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTHS[chain]; position++) begin
        if (state[chain][position] !== (pattern[chain][position] ^ FLOP_INVERTED[chain][position])) begin
          note_wrong(wrong[chain], first[chain], position);
        end
      end
    end
  endtask

  flop_bits_t pattern_load;
  flop_bits_t pattern_next;
  flop_bits_t before_capture;
  flop_bits_t d_capture;
  flop_bits_t after_capture;
  logic [CHAINS-1:0] scan_out;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LONGEST; position++) begin
        pattern_load[chain][position] = 1'($urandom);
        pattern_next[chain][position] = 1'($urandom);
      end
    end

    #(PERIOD);
    jtag_trst_n = 1'b1;
    report_start();
    #(PERIOD);

    // flush, checked at the scan outputs
    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = flush_bit(chain, cycle);
      end
      tester_cycle(bits, 1'b1, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTHS[chain]) begin
          flush_checked[chain]++;
          if (scan_out[chain] !== (flush_bit(chain, cycle - LENGTHS[chain]) ^ CHAIN_INVERTED[chain])) begin
            note_wrong(flush_wrong[chain], flush_first[chain], cycle);
          end
        end
      end
    end

    // load
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      tester_cycle(load_bits(pattern_load, cycle), 1'b1, scan_out);
    end

    // capture: scan_en falls in the cycle after the last load edge
    tester_cycle('0, 1'b0, scan_out);
    before_capture = q_strobe;
    d_capture = d_strobe;
    check_flops(pattern_load, before_capture, load_wrong, load_first);

    // unload while the next pattern goes in; the first edge is the capture
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      tester_cycle(load_bits(pattern_next, cycle), 1'b1, scan_out);
      if (cycle == 0) begin
        after_capture = q_strobe;
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 1; position <= LENGTHS[chain]; position++) begin
            logic expected;
            if (clock_high[chain][position] === 1'b1) begin
              expected = d_capture[chain][position];
            end else begin
              expected = before_capture[chain][position];
              held[chain]++;
            end
            if ($isunknown(expected)) begin
              unknown[chain]++;
            end else begin
              captured[chain]++;
              if (after_capture[chain][position] !== expected) begin
                note_wrong(capture_wrong[chain], capture_first[chain], position);
              end
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = LENGTHS[chain] - cycle;
        if (position >= 1 && !$isunknown(after_capture[chain][position])) begin
          unload_checked[chain]++;
          if (scan_out[chain] !== (after_capture[chain][position] ^ FLOP_INVERTED[chain][position]
                                   ^ CHAIN_INVERTED[chain])) begin
            note_wrong(unload_wrong[chain], unload_first[chain], position);
          end
        end
      end
    end

    tester_cycle('0, 1'b1, scan_out);
    check_flops(pattern_next, q_strobe, reload_wrong, reload_first);

    report();
  end

  // the flops' state before the first shift, to show the start
  task automatic report_start();
    int ones = 0;
    int unknown_start = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTHS[chain]; position++) begin
        if ($isunknown(flop_q[chain][position]))
          unknown_start++;
        else if (flop_q[chain][position])
          ones++;
      end
    end
    $display("start: %0d chain flops at 1, %0d unknown", ones, unknown_start);
  endtask

  task automatic report();
    int failed = 0;
    int capture_total = 0;
    int held_total = 0;
    int unknown_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string wrong;
      wrong = "";
      if (flush_wrong[chain] > 0)
        wrong = {wrong, $sformatf("; flush %0d of %0d bits from shift cycle %0d", flush_wrong[chain],
                                  flush_checked[chain], flush_first[chain])};
      if (load_wrong[chain] > 0)
        wrong = {wrong, $sformatf("; load %0d flops from position %0d", load_wrong[chain], load_first[chain])};
      if (capture_wrong[chain] > 0)
        wrong = {wrong, $sformatf("; capture %0d flops from position %0d", capture_wrong[chain],
                                  capture_first[chain])};
      if (unload_wrong[chain] > 0)
        wrong = {wrong, $sformatf("; unload %0d bits from position %0d", unload_wrong[chain], unload_first[chain])};
      if (reload_wrong[chain] > 0)
        wrong = {wrong, $sformatf("; reload %0d flops from position %0d", reload_wrong[chain], reload_first[chain])};
      if (wrong == "") begin
        $display("chain %0d: %0d flops, flush %0d bits, load %0d, capture %0d, unload %0d, reload %0d as expected",
                 chain, LENGTHS[chain], flush_checked[chain], LENGTHS[chain], captured[chain],
                 unload_checked[chain], LENGTHS[chain]);
      end else begin
        $display("chain %0d: %0d flops, wrong in%s", chain, LENGTHS[chain], wrong.substr(1, wrong.len() - 1));
        failed++;
      end
      capture_total += captured[chain];
      held_total += held[chain];
      unknown_total += unknown[chain];
    end
    $display("capture: %0d flops checked, %0d of them held by a stopped clock gate, %0d unknown before the edge",
             capture_total, held_total, unknown_total);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan test failed");
    end
    $finish;
  endtask

endmodule
