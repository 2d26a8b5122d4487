// Unit testbench of mac_rx
`timescale 1ns/1ps

module mac_rx_tb;

  `include "sustained_set.svh"

  // Clocks. The divider counts core clock edges and sets clk_mac in the same
  // statement group as clk. Both edges then fall in one time step, and every
  // simulator samples the crossing as the silicon does.
  logic clk = 1'b0;
  logic clk_mac = 1'b0;
  int   phase = 0;

  initial begin
    forever begin
      #4.3475;
      clk = 1'b1;
      clk_mac = phase == 0;
      phase = phase == 2 ? 0 : phase + 1;
      #4.3475;
      clk = 1'b0;
    end
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        rst_mac_n = 1'b0;
  logic        clear = 1'b0;
  logic        dp_hold = 1'b0;
  logic [15:0] mac_data = '0;
  logic        mac_valid = 1'b0;
  logic        mac_last = 1'b0;
  logic        mac_ready;
  logic [4:0]  map_valid = 5'b11111;
  logic        mask_valid = 1'b1;
  logic [69:0] map_bits;
  logic [13:0] robo_bits = 14'd2000;
  logic        rx_valid;
  logic        rx_ready = 1'b1;
  logic [15:0] rx_data;
  logic [11:0] rx_tag;
  logic        rx_block_start;
  logic        rx_block_end;
  logic        frame_open;
  logic        frame_judged;
  logic [2:0]  judged_map;
  logic        judged_robo;
  logic [2:0]  frame_map;
  logic        frame_robo;
  logic        frame_taken;
  logic        frame_refused;
  logic        framing_error;

  // map m carries these bits per symbol
  assign map_bits = {14'd11551, 14'd11550, 14'd9601, 14'd9600, 14'd1000};

  mac_rx u_dut (
    .clk_mac        (clk_mac),
    .rst_mac_n      (rst_mac_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clear          (clear),
    .mac_data       (mac_data),
    .mac_valid      (mac_valid),
    .mac_last       (mac_last),
    .mac_ready      (mac_ready),
    .dp_hold        (dp_hold),
    .map_valid      (map_valid),
    .mask_valid     (mask_valid),
    .map_bits       (map_bits),
    .robo_bits      (robo_bits),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_tag         (rx_tag),
    .rx_block_start (rx_block_start),
    .rx_block_end   (rx_block_end),
    .frame_open     (frame_open),
    .frame_judged   (frame_judged),
    .judged_map     (judged_map),
    .judged_robo    (judged_robo),
    .frame_map      (frame_map),
    .frame_robo     (frame_robo),
    .frame_taken    (frame_taken),
    .frame_refused  (frame_refused),
    .framing_error  (framing_error)
  );

  // expected rx words
  typedef struct packed {
    logic [15:0] data;
    logic [11:0] tag;
    logic        block_start;
    logic        block_end;
  } rx_word_t;

  rx_word_t    expected [$];
  logic [15:0] taken_descriptors [$];
  int       errors = 0;
  int       received = 0;
  int       taken_count = 0;
  int       refused_count = 0;
  int       error_count = 0;
  int       want_taken = 0;
  int       want_refused = 0;
  int       want_errors = 0;
  int       backpressure = 0;

  // rx consumer and checks
  rx_word_t held;
  logic     held_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rx_valid && rx_ready) begin
        received++;
        if (expected.size() == 0) begin
          $error("unexpected rx word %h tag %h", rx_data, rx_tag);
          errors++;
        end else begin
          rx_word_t want;
          want = expected.pop_front();
          if ({rx_data, rx_tag, rx_block_start, rx_block_end} !== want) begin
            $error("rx word %0d: got %h %h %b%b, want %h %h %b%b", received, rx_data, rx_tag,
                   rx_block_start, rx_block_end, want.data, want.tag, want.block_start, want.block_end);
            errors++;
          end
        end
      end

      if (held_valid && {rx_data, rx_tag, rx_block_start, rx_block_end} !== held && !clear) begin
        $error("rx payload changed while stalled");
        errors++;
      end
      held_valid <= rx_valid && !rx_ready && !clear;
      held <= {rx_data, rx_tag, rx_block_start, rx_block_end};

      if (clear) begin
        expected.delete();
        taken_descriptors.delete();
      end

      // a taken frame is open and shows its map
      if (frame_taken) begin
        if (taken_descriptors.size() == 0) begin
          $error("frame taken that should not be");
          errors++;
        end else begin
          logic [15:0] d0;
          d0 = taken_descriptors.pop_front();
          if (!frame_open || frame_map != d0[2:0] || frame_robo != (d0[4:3] != 2'd0)) begin
            $error("frame taken: open %b map %0d robo %b for descriptor %h", frame_open, frame_map, frame_robo, d0);
            errors++;
          end
        end
      end

      taken_count += int'(frame_taken);
      refused_count += int'(frame_refused);
      error_count += int'(framing_error);

      rx_ready <= backpressure == 0 ? 1'b1 : ($urandom_range(99) >= backpressure);
    end
  end

  // mac_ready must follow the hold within one MAC edge
  logic hold_last_edge = 1'b0;

  always @(posedge clk_mac) begin
    if (hold_last_edge && mac_ready) begin
      $error("mac_ready high one MAC edge after dp_hold");
      errors++;
    end
    hold_last_edge <= dp_hold;
  end

  // frame building
  function automatic int block_words(input logic [1:0] size);
    case (size)
      2'd0:    return 8;
      2'd1:    return 68;
      default: return 260;
    endcase
  endfunction

  function automatic logic refused(input logic [15:0] d0, input logic [15:0] count);
    logic [13:0] bits;
    if (d0[15:10] != 0 || d0[6:5] == 2'd3 || d0[9:8] == 2'd3) return 1'b1;
    if (d0[4:3] != 0) begin
      if (!mask_valid) return 1'b1;
      bits = robo_bits;
    end else begin
      if (d0[2:0] > 3'd4) return 1'b1;
      if (!map_valid[d0[2:0]]) return 1'b1;
      bits = map_bits[14 * d0[2:0] +: 14];
    end
    if (bits > sustained_max_bits(d0[6:5], d0[7], d0[9:8])) return 1'b1;
    return count == 16'd0;
  endfunction

  // Words of one frame on the MAC port and what mac_rx must give for it. The
  // payload has length + extra words (extra may be negative).
  logic [15:0] frame_words [$];
  rx_word_t    frame_expect [$];
  int          frame_refusals;
  int          frame_errors;

  task automatic build_frame(input logic [15:0] d0, input logic [15:0] count, input int extra);
    int total;
    int sent;
    int per_block;
    frame_words.delete();
    frame_expect.delete();
    per_block = block_words(d0[6:5]);
    total = int'(count) * per_block;
    sent = total + extra;
    if (sent < 0) sent = 0;
    frame_words.push_back(d0);
    frame_words.push_back(count);
    for (int i = 0; i < sent; i++) begin
      frame_words.push_back(16'($urandom()));
    end
    frame_refusals = int'(refused(d0, count));
    frame_errors = 0;
    if (frame_refusals == 0) begin
      frame_errors = int'(extra != 0);
      for (int i = 0; i < total; i++) begin
        rx_word_t word;
        int block;
        block = i / per_block;
        word.data = i < sent ? frame_words[i + 2] : 16'd0;
        word.tag = {block == int'(count) - 1, block == 0, d0[9:0]};
        word.block_start = i % per_block == 0;
        word.block_end = i % per_block == per_block - 1;
        frame_expect.push_back(word);
      end
    end
  endtask

  // MAC driver: sends frame_words with random gaps, last on the final word, and
  // queues the expectation when the first word is taken
  int   gap_percent = 0;
  int   words_taken = 0;
  logic ready_sampled = 1'b0;
  logic hold_sampled = 1'b0;

  // mac_ready and dp_hold only change at rising edges, so their values at a
  // falling core edge are the values that the next MAC edge sees
  always @(negedge clk) begin
    ready_sampled = mac_ready;
    hold_sampled = dp_hold;
  end

  task automatic send_frame();
    for (int i = 0; i < frame_words.size(); i++) begin
      // inputs change at falling core edges, away from the MAC edges
      @(negedge clk);
      while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        mac_valid = 1'b0;
        @(posedge clk_mac);
        @(negedge clk);
      end
      mac_valid = 1'b1;
      mac_data = frame_words[i];
      mac_last = i == frame_words.size() - 1;
      @(posedge clk_mac);
      while (!ready_sampled) @(posedge clk_mac);
      words_taken++;
      if (i == 0 && !hold_sampled) begin
        foreach (frame_expect[k]) expected.push_back(frame_expect[k]);
        if (frame_refusals == 0) taken_descriptors.push_back(frame_words[0]);
      end
    end
    if (frame_words.size() > 1) begin
      want_taken += 1 - frame_refusals;
      want_refused += frame_refusals;
      want_errors += frame_errors;
    end
    @(negedge clk);
    mac_valid = 1'b0;
    mac_last = 1'b0;
  endtask

  task automatic frame(input logic [15:0] d0, input logic [15:0] count, input int extra);
    build_frame(d0, count, extra);
    send_frame();
  endtask

  // a frame that every sustained set refuses
  task automatic bad_frame(input logic [15:0] d0, input logic [15:0] count);
    build_frame(d0, count, 0);
    if (frame_refusals != 1) begin
      $error("descriptor %h count %0d should be refused", d0, count);
      errors++;
    end
    send_frame();
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 40) begin
      @(posedge clk);
      idle = expected.size() == 0 && !rx_valid ? idle + 1 : 0;
    end
    if (frame_open) begin
      $error("frame still open with every word delivered");
      errors++;
    end
  endtask

  // The refusals follow the sustained set in the include, so the expected
  // counts come from the frames that were sent.
  task automatic check_counts(input string name);
    drain();
    if (taken_count != want_taken || refused_count != want_refused || error_count != want_errors) begin
      $error("%s: taken %0d refused %0d framing %0d, want %0d %0d %0d", name, taken_count, refused_count,
             error_count, want_taken, want_refused, want_errors);
      errors++;
    end
    taken_count = 0;
    refused_count = 0;
    error_count = 0;
    want_taken = 0;
    want_refused = 0;
    want_errors = 0;
  endtask

  // descriptor word 0 fields
  function automatic logic [15:0] desc(input int map, input int robo, input int size, input int rate, input int gi);
    return 16'((gi << 8) | (rate << 7) | (size << 5) | (robo << 3) | map);
  endfunction

  int stall_edges;

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk_mac);
    @(negedge clk);
    rst_mac_n = 1'b1;
    repeat (6) @(negedge clk);

    // good frames of every block size, rate, GI, map and ROBO mode
    frame(desc(0, 0, 0, 0, 0), 16'd1, 0);
    frame(desc(1, 0, 1, 1, 1), 16'd2, 0);
    frame(desc(3, 0, 2, 0, 2), 16'd2, 0);
    frame(desc(2, 0, 2, 1, 2), 16'd1, 0);
    frame(desc(7, 1, 0, 0, 0), 16'd3, 0);
    frame(desc(0, 2, 1, 1, 1), 16'd1, 0);
    frame(desc(0, 3, 0, 1, 2), 16'd4, 0);
    check_counts("good frames");

    // refusals at the first word, each followed by a good frame
    bad_frame(desc(0, 0, 0, 0, 0) | 16'h0400, 16'd1);
    bad_frame(desc(5, 0, 0, 0, 0), 16'd1);
    bad_frame(desc(7, 0, 0, 0, 0), 16'd1);
    bad_frame(desc(0, 0, 3, 0, 0), 16'd1);
    bad_frame(desc(0, 0, 0, 0, 3), 16'd1);
    frame(desc(2, 0, 2, 1, 0), 16'd1, 0);
    frame(desc(2, 0, 2, 1, 1), 16'd1, 0);
    bad_frame(desc(4, 0, 0, 0, 2), 16'd1);
    bad_frame(desc(4, 0, 2, 0, 2), 16'd1);
    build_frame(desc(0, 0, 0, 0, 0), 16'd0, 5);
    send_frame();
    frame(desc(0, 0, 0, 0, 0), 16'd1, 0);
    map_valid = 5'b11110;
    bad_frame(desc(0, 0, 0, 0, 0), 16'd1);
    frame(desc(1, 0, 0, 0, 2), 16'd1, 0);
    map_valid = 5'b11111;
    mask_valid = 1'b0;
    bad_frame(desc(0, 1, 0, 0, 0), 16'd1);
    frame(desc(0, 0, 0, 0, 0), 16'd1, 0);
    mask_valid = 1'b1;
    check_counts("refusals");

    // a zero block count with mac_last on it ends the frame at once
    build_frame(desc(0, 0, 0, 0, 0), 16'd0, 0);
    send_frame();
    frame(desc(0, 0, 0, 0, 0), 16'd1, 0);
    check_counts("zero count");

    // early and late mac_last, and a stray last while no frame is open
    frame(desc(0, 0, 1, 0, 0), 16'd2, -50);
    frame(desc(0, 0, 0, 0, 0), 16'd1, -8);
    frame(desc(0, 0, 0, 0, 0), 16'd2, 7);
    build_frame(16'h1234, 16'd0, 0);
    frame_words.delete();
    frame_words.push_back(16'hbeef);
    send_frame();
    frame(desc(3, 0, 0, 0, 1), 16'd1, 0);
    check_counts("framing");

    // backpressure and MAC gaps
    backpressure = 60;
    gap_percent = 30;
    for (int i = 0; i < 6; i++) begin
      frame(desc(i % 4, 0, i % 3, i % 2, i % 3), 16'(1 + i % 3), 0);
    end
    check_counts("backpressure");
    backpressure = 0;
    gap_percent = 0;

    // sustained: a 520-octet frame at full MAC rate must never see mac_ready low
    build_frame(desc(3, 0, 2, 0, 2), 16'd4, 0);
    stall_edges = 0;
    fork
      send_frame();
      begin
        @(posedge clk_mac);
        while (mac_valid) begin
          stall_edges += int'(!ready_sampled);
          @(posedge clk_mac);
        end
      end
    join
    if (stall_edges > 1) begin
      $error("sustained frame stalled at %0d MAC edges", stall_edges);
      errors++;
    end
    check_counts("sustained");

    // Datapath reset in mid-frame, in the descriptor, between frames and right
    // after mac_last. The hold outlasts the reset like the restart handshake.
    for (int point = 0; point < 6; point++) begin
      int cut;
      cut = point == 0 ? 1 : point == 1 ? 2 : point == 2 ? 40 : point == 4 ? 142 : 138;
      words_taken = 0;
      build_frame(desc(1, 0, 1, 0, 0), 16'd2, 0);
      backpressure = point * 10;
      fork
        begin
          send_frame();
          if (point < 5) begin
            build_frame(desc(0, 0, 0, 1, 1), 16'd1, 0);
            send_frame();
          end
        end
        begin
          while (words_taken < cut) @(negedge clk);
          repeat (point) @(negedge clk);
          clear = 1'b1;
          dp_hold = 1'b1;
          repeat (12) @(negedge clk);
          clear = 1'b0;
          repeat (20) @(negedge clk);
          dp_hold = 1'b0;
        end
      join
      // map 0 (1,000 bits) lies inside every entry of the sustained set
      build_frame(desc(0, 0, 0, 1, 0), 16'd2, 0);
      send_frame();
      drain();
      if (refused_count != 0 || error_count != 0) begin
        $error("reset at word %0d: %0d refused, %0d framing errors", cut, refused_count, error_count);
        errors++;
      end
      taken_count = 0;
      refused_count = 0;
      error_count = 0;
      want_taken = 0;
      want_refused = 0;
      want_errors = 0;
    end
    backpressure = 0;

    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d rx words missing", expected.size());
      errors++;
    end
    $display("mac_rx: %0d rx words checked, %0d errors", received, errors);
    if (errors == 0) begin
      $display("PASS mac_rx");
    end else begin
      $error("FAIL mac_rx");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("timeout");
    $finish;
  end

endmodule
