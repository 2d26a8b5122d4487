// Maps the interleaved bits onto the carriers, two a cycle, and writes them to the fft's load port.
// The ci words of a frame are packed into full 48-bit words, and a one-cycle pointer takes up to
// 20 bits a cycle from the two head words. Tone-map and mask words are fetched a word ahead, and
// word 0 is held for both the running frame and the next one, so the choice at a frame end costs
// no cycle. Each carrier then goes through three stages of mapper_point.
module mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        ci_valid,
  output logic        ci_ready,
  input  logic [47:0] ci_word,
  input  logic [5:0]  ci_count,
  /* verilator lint_off UNUSEDSIGNAL */
  // block size and rate (tag bits 7:5) do not matter to the mapper
  input  logic [11:0] ci_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ci_block_start,
  input  logic        ci_block_end,
  output logic        load_valid,
  input  logic        load_ready,
  output logic [10:0] load_bin0,
  output logic [31:0] load_data0,
  output logic [10:0] load_bin1,
  output logic [31:0] load_data1,
  output logic        load_use1,
  output logic        load_last,
  output logic [1:0]  load_gi,
  output logic        load_burst_first,
  output logic        load_burst_last,
  output logic        tm_enable,
  output logic        tm_write,
  output logic [8:0]  tm_addr,
  output logic [63:0] tm_wdata,
  output logic [63:0] tm_wmask,
  input  logic [63:0] tm_rdata,
  output logic [63:0] tm_read,
  input  logic        spi_tm_req,
  input  logic        spi_tm_write,
  input  logic [8:0]  spi_tm_addr,
  input  logic [1:0]  spi_tm_slice,
  input  logic [15:0] spi_tm_wdata,
  output logic        spi_tm_ack,
  output logic [15:0] spi_tm_rdata,
  output logic        spi_tm_refused,
  input  logic [5:0]  map_valid_set,
  input  logic [5:0]  map_valid_clear,
  output logic [5:0]  map_valid,
  output logic [69:0] map_bits,
  output logic [13:0] robo_bits,
  input  logic        frame_open,
  input  logic        frame_judged,
  input  logic [2:0]  judged_map,
  input  logic        judged_robo,
  input  logic [2:0]  frame_map,
  input  logic        frame_robo
);

  localparam logic [9:0] LAST_PAIR = 10'd577;
  localparam logic [6:0] LAST_WORD = 7'd72;
  localparam logic [8:0] MASK_BASE = 9'd400;

  function automatic logic [3:0] modulation_bits(input logic [2:0] modulation);
    case (modulation)
      3'd5:    return 4'd6;
      3'd6:    return 4'd8;
      3'd7:    return 4'd10;
      default: return {1'b0, modulation};
    endcase
  endfunction

  // mask bit clear or code 0 and 8 to 15 are off, ROBO is QPSK
  function automatic logic [2:0] carrier_modulation(input logic [3:0] code, input logic unmasked, input logic robo);
    if (!unmasked) return 3'd0;
    if (robo) return 3'd2;
    if (code[3]) return 3'd0;
    return code[2:0];
  endfunction

  typedef struct packed {
    logic [2:0] modulation_0;
    logic [2:0] modulation_1;
    logic [2:0] phase_0;
    logic [2:0] phase_1;
    logic [4:0] bit_count;
  } pair_t;

  function automatic pair_t decode_pair(input logic [7:0] codes, input logic [7:0] masks, input logic robo, input logic tail);
    pair_t pair;
    pair.modulation_0 = carrier_modulation(codes[3:0], masks[3], robo);
    pair.modulation_1 = tail ? 3'd0 : carrier_modulation(codes[7:4], masks[7], robo);
    pair.phase_0      = masks[2:0];
    pair.phase_1      = masks[6:4];
    pair.bit_count    = 5'(modulation_bits(pair.modulation_0)) + 5'(modulation_bits(pair.modulation_1));
    return pair;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Frames in flight per map (index 5 counts ROBO frames)

  logic            frame_open_q;
  logic [5:0][3:0] in_flight /* verilator split_var */;
  logic            frame_done;
  logic [2:0]      done_map;
  logic            done_robo;
  logic [4:0]      map_in_use;
  logic            any_in_flight;
  logic [5:0]      flight_busy;
  logic [5:0]      frame_opened;
  logic [5:0]      frame_closed;

  // the previous level is kept through clear, so a frame opened during it is not counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frame_open_q <= 1'b0;
    else        frame_open_q <= frame_open;
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      frame_opened[m] = frame_open && !frame_open_q && (m == 5 ? frame_robo : !frame_robo && frame_map == 3'(m));
      frame_closed[m] = frame_done && (m == 5 ? done_robo : !done_robo && done_map == 3'(m));
    end
  end

  // a count is clocked on clear, and when exactly one frame of its map opens or closes
  for (genvar m = 0; m < 6; m++) begin : g_flight
    logic flight_enable;
    logic flight_clk;

    assign flight_enable = clear || (frame_opened[m] != frame_closed[m]);

    clock_gate u_flight_gate (
      .clk         (clk),
      .enable      (flight_enable),
      .test_enable (scan_en),
      .gclk        (flight_clk)
    );

    always_ff @(posedge flight_clk or negedge rst_n) begin
      if (!rst_n) begin
        in_flight[m] <= '0;
      end else if (clear) begin
        in_flight[m] <= '0;
      end else if (frame_opened[m]) begin
        in_flight[m] <= in_flight[m] + 4'd1;
      end else begin
        in_flight[m] <= in_flight[m] - 4'd1;
      end
    end

    assign flight_busy[m] = in_flight[m] != 4'd0;
  end

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      map_in_use[m] = flight_busy[m] || (frame_open && !frame_robo && frame_map == 3'(m)) ||
                      (frame_judged && !judged_robo && judged_map == 3'(m));
    end
  end

  assign any_in_flight = (flight_busy != '0) || frame_open || frame_judged;

  // ---------------------------------------------------------------------------------------------
  // Repacking into full words per frame

  logic        fifo_push;
  logic [47:0] push_data;
  logic        push_final;
  logic [5:0]  push_length;
  logic [1:0]  fifo_count;

  logic [46:0] pack_bits;
  logic [5:0]  pack_fill;
  logic        pack_tail;
  logic        at_boundary;
  logic        next_valid;

  logic        accept;
  logic        frame_end;
  logic [47:0] word_masked;
  logic [94:0] combined;
  logic [6:0]  total;

  assign ci_ready    = (fifo_count != 2'd3) && !pack_tail && (!at_boundary || !next_valid);
  assign accept      = ci_valid && ci_ready;
  assign frame_end   = ci_block_end && ci_tag[11];
  assign word_masked = ci_word & ~({48{1'b1}} << ci_count);
  assign combined    = {48'd0, pack_bits} | ({47'd0, word_masked} << pack_fill);
  assign total       = 7'(pack_fill) + 7'(ci_count);

  always_comb begin
    fifo_push   = 1'b0;
    push_data   = combined[47:0];
    push_final  = 1'b0;
    push_length = 6'd48;
    if (pack_tail) begin
      fifo_push   = fifo_count != 2'd3;
      push_data   = {1'b0, pack_bits};
      push_final  = 1'b1;
      push_length = pack_fill;
    end else if (accept) begin
      fifo_push   = frame_end || total >= 7'd48;
      push_final  = frame_end && total <= 7'd48;
      push_length = total >= 7'd48 ? 6'd48 : total[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_tail   <= 1'b0;
      at_boundary <= 1'b1;
    end else if (clear) begin
      pack_tail   <= 1'b0;
      at_boundary <= 1'b1;
    end else begin
      if (pack_tail) begin
        if (fifo_push) pack_tail <= 1'b0;
      end else if (accept && total >= 7'd48) begin
        pack_tail <= frame_end && total > 7'd48;
      end

      if (accept) at_boundary <= frame_end;
      else if (at_boundary && ci_valid && !next_valid) at_boundary <= 1'b0;
    end
  end

  // partial word, clocked on an accepted word or the tail's push
  logic pack_enable;
  logic pack_clk;

  assign pack_enable = clear || accept || fifo_push;

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_enable),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_bits <= '0;
      pack_fill <= '0;
    end else if (clear || pack_tail) begin
      pack_bits <= '0;
      pack_fill <= '0;
    end else if (total >= 7'd48) begin
      pack_bits <= combined[94:48];
      pack_fill <= 6'(total - 7'd48);
      if (frame_end && total == 7'd48) pack_bits <= '0;
    end else if (frame_end) begin
      pack_bits <= '0;
      pack_fill <= '0;
    end else begin
      pack_bits <= combined[46:0];
      pack_fill <= total[5:0];
    end
  end

  // the first word after a frame end opens the next frame
  frame_start_marked : assert property (@(posedge clk) disable iff (clear)
    at_boundary && ci_valid |-> ci_block_start && ci_tag[10]);

  // ---------------------------------------------------------------------------------------------
  // Packed words, head first

  logic [2:0][47:0] fifo_data /* verilator split_var */;
  logic [2:0]       fifo_final;
  logic [2:0][5:0]  fifo_length /* verilator split_var */;
  logic [1:0]       pop_count;
  logic [1:0]       kept;

  assign kept = fifo_count - pop_count;

  // an entry below the kept count shifts down by the pops, and the push lands just above them
  for (genvar i = 0; i < 3; i++) begin : g_fifo
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = (2'(i) < kept) ? pop_count != 2'd0 : fifo_push && 2'(i) == kept;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (2'(i) >= kept) begin
        fifo_data[i]   <= push_data;
        fifo_length[i] <= push_length;
      end else if (pop_count == 2'd1) begin
        fifo_data[i]   <= fifo_data[(i + 1) % 3];
        fifo_length[i] <= fifo_length[(i + 1) % 3];
      end else begin
        fifo_data[i]   <= fifo_data[(i + 2) % 3];
        fifo_length[i] <= fifo_length[(i + 2) % 3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_final <= '0;
    end else if (clear) begin
      fifo_count <= '0;
      fifo_final <= '0;
    end else begin
      fifo_count <= kept + 2'(fifo_push);
      for (int i = 0; i < 3; i++) begin
        if (2'(i) < kept) begin
          if (pop_count == 2'd1)      fifo_final[i] <= fifo_final[(i + 1) % 3];
          else if (pop_count == 2'd2) fifo_final[i] <= fifo_final[(i + 2) % 3];
        end else begin
          fifo_final[i] <= fifo_push && 2'(i) == kept && push_final;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Frame descriptors: the one being mapped and the next one

  logic [2:0] next_map;
  logic       next_robo;
  logic [1:0] next_gi;
  logic [2:0] frame_map_now;
  logic       frame_robo_now;
  logic [1:0] frame_gi_now;
  logic       switch_frame;
  logic       next_load;
  logic       next_clk;
  logic       switch_clk;

  assign next_load = at_boundary && ci_valid && !next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (clear) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (switch_frame) begin
      next_valid <= 1'b0;
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_map  <= ci_tag[2:0];
    next_robo <= ci_tag[4:3] != 2'd0;
    next_gi   <= ci_tag[9:8];
  end

  // the running frame's descriptor, and its map word 0 further down
  clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (switch_frame),
    .test_enable (scan_en),
    .gclk        (switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    frame_map_now  <= next_map;
    frame_robo_now <= next_robo;
    frame_gi_now   <= next_gi;
  end

  // ---------------------------------------------------------------------------------------------
  // Tone-map memory: load fetches first, then SPI, then the count

  localparam logic [2:0] READ_NONE       = 3'd0;
  localparam logic [2:0] READ_NEXT_MAP   = 3'd1;
  localparam logic [2:0] READ_NEXT_MASK  = 3'd2;
  localparam logic [2:0] READ_SWITCH_MAP = 3'd3;
  localparam logic [2:0] READ_FIRST_MASK = 3'd4;
  localparam logic [2:0] READ_SPI        = 3'd5;

  logic [9:0]  pair_a;
  logic [6:0]  word_a;
  logic        fetch_blocked;
  logic [6:0]  next_word;

  logic        next_map_issued;
  logic        next_map_ready;
  logic        next_mask_issued;
  logic        next_mask_ready;
  logic        switch_map_issued;
  logic        switch_map_ready;
  logic        first_mask_issued;
  logic        first_mask_ready;
  logic        switch_ready;

  logic        want_next_map;
  logic        want_next_mask;
  logic        want_switch_map;
  logic        want_first_mask;
  logic        load_request;
  logic [2:0]  load_kind;
  logic [8:0]  load_address;

  logic        spi_pending;
  logic        spi_write_q;
  logic [8:0]  spi_address_q;
  logic        spi_grant;
  logic        spi_refuse;
  logic        count_request;
  logic [8:0]  count_address;
  logic        count_grant;

  logic [2:0]  read_kind_1;
  logic [2:0]  read_kind_2;
  logic [63:0] read_q;

  assign word_a        = pair_a[9:3];
  assign fetch_blocked = (pair_a == 10'd0) || (word_a == LAST_WORD);
  assign next_word     = word_a + 7'd1;
  assign switch_ready  = switch_map_ready && first_mask_ready;

  assign want_next_map   = !next_map_issued && !next_map_ready && !fetch_blocked && !frame_robo_now;
  assign want_next_mask  = !next_mask_issued && !next_mask_ready && !fetch_blocked;
  assign want_switch_map = next_valid && !switch_map_issued && !switch_map_ready && !next_robo;
  assign want_first_mask = next_valid && !first_mask_issued && !first_mask_ready;
  assign load_request    = want_next_map || want_next_mask || want_switch_map || want_first_mask;

  always_comb begin
    if (want_next_map) begin
      load_kind    = READ_NEXT_MAP;
      load_address = 9'(frame_map_now) * 9'd80 + 9'(next_word);
    end else if (want_next_mask) begin
      load_kind    = READ_NEXT_MASK;
      load_address = MASK_BASE + 9'(next_word);
    end else if (want_switch_map) begin
      load_kind    = READ_SWITCH_MAP;
      load_address = 9'(next_map) * 9'd80;
    end else begin
      load_kind    = READ_FIRST_MASK;
      load_address = MASK_BASE;
    end
  end

  assign spi_grant   = spi_pending && !load_request;
  assign count_grant = count_request && !load_request && !spi_pending;

  always_comb begin
    tm_enable = 1'b0;
    tm_write  = 1'b0;
    tm_addr   = count_address;
    if (load_request) begin
      tm_enable = 1'b1;
      tm_addr   = load_address;
    end else if (spi_pending) begin
      tm_enable = !spi_refuse;
      tm_write  = spi_write_q;
      tm_addr   = spi_address_q;
    end else if (count_request) begin
      tm_enable = 1'b1;
    end
  end

  // read data always goes into read_q first
  always_ff @(posedge clk) begin
    read_q <= tm_rdata;
  end

  assign tm_read = read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_kind_1 <= READ_NONE;
      read_kind_2 <= READ_NONE;
    end else begin
      if (load_request && !clear) read_kind_1 <= load_kind;
      else if (spi_grant && !spi_write_q) read_kind_1 <= READ_SPI;
      else read_kind_1 <= READ_NONE;
      if (clear && read_kind_1 != READ_SPI) read_kind_2 <= READ_NONE;
      else read_kind_2 <= read_kind_1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SPI slice access

  logic        spi_req_q;
  logic [1:0]  spi_slice_q;
  logic [15:0] spi_data_q;
  logic [2:0]  spi_region;

  always_comb begin
    if      (spi_address_q < 9'd80)  spi_region = 3'd0;
    else if (spi_address_q < 9'd160) spi_region = 3'd1;
    else if (spi_address_q < 9'd240) spi_region = 3'd2;
    else if (spi_address_q < 9'd320) spi_region = 3'd3;
    else if (spi_address_q < 9'd400) spi_region = 3'd4;
    else                             spi_region = 3'd5;
  end

  always_comb begin
    case (spi_region)
      3'd0:    spi_refuse = spi_write_q && map_in_use[0];
      3'd1:    spi_refuse = spi_write_q && map_in_use[1];
      3'd2:    spi_refuse = spi_write_q && map_in_use[2];
      3'd3:    spi_refuse = spi_write_q && map_in_use[3];
      3'd4:    spi_refuse = spi_write_q && map_in_use[4];
      default: spi_refuse = spi_write_q && any_in_flight;
    endcase
  end
  assign tm_wdata   = {4{spi_data_q}};
  assign tm_wmask   = 64'hffff << {spi_slice_q, 4'd0};

  // A write that lands in a map's words clears that map's valid bit, and one in the mask's
  // words clears every bit, as a mask count does, so that no count outlives its words. The
  // clear reaches the count in the cycle of the write and drops its reads in flight.
  logic       spi_landed;
  logic [5:0] words_changed;

  assign spi_landed    = spi_grant && spi_write_q && !spi_refuse;
  assign words_changed = !spi_landed ? 6'd0 : (spi_region == 3'd5) ? 6'h3f : 6'd1 << spi_region;

  logic spi_take;
  logic spi_pending_clk;
  logic spi_request_clk;
  logic spi_read_clk;

  assign spi_take = spi_tm_req && !spi_req_q && !spi_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_req_q      <= 1'b0;
      spi_tm_ack     <= 1'b0;
      spi_tm_refused <= 1'b0;
    end else begin
      spi_req_q      <= spi_tm_req;
      spi_tm_ack     <= (spi_grant && spi_write_q) || (read_kind_2 == READ_SPI);
      spi_tm_refused <= spi_grant && spi_refuse;
    end
  end

  // a take needs spi_pending low and a grant needs it high, so on its own clock the flop loads the take
  clock_gate u_spi_pending_gate (
    .clk         (clk),
    .enable      (spi_take || spi_grant),
    .test_enable (scan_en),
    .gclk        (spi_pending_clk)
  );

  always_ff @(posedge spi_pending_clk or negedge rst_n) begin
    if (!rst_n) spi_pending <= 1'b0;
    else        spi_pending <= spi_take;
  end

  // request
  clock_gate u_spi_request_gate (
    .clk         (clk),
    .enable      (spi_take),
    .test_enable (scan_en),
    .gclk        (spi_request_clk)
  );

  always_ff @(posedge spi_request_clk) begin
    spi_write_q   <= spi_tm_write;
    spi_address_q <= spi_tm_addr;
    spi_slice_q   <= spi_tm_slice;
    spi_data_q    <= spi_tm_wdata;
  end

  // read slice
  clock_gate u_spi_read_gate (
    .clk         (clk),
    .enable      (read_kind_2 == READ_SPI),
    .test_enable (scan_en),
    .gclk        (spi_read_clk)
  );

  always_ff @(posedge spi_read_clk) begin
    spi_tm_rdata <= read_q[{spi_slice_q, 4'd0} +: 16];
  end

  // ---------------------------------------------------------------------------------------------
  // Bits-per-symbol count

  mapper_count u_count (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .map_valid_set   (map_valid_set),
    .map_valid_clear (map_valid_clear | words_changed),
    .map_valid       (map_valid),
    .map_bits        (map_bits),
    .robo_bits       (robo_bits),
    .read_request    (count_request),
    .read_address    (count_address),
    .read_grant      (count_grant),
    .read_data       (read_q)
  );

  // ---------------------------------------------------------------------------------------------
  // Tone-map and mask words of the decode stage

  logic [63:0] map_word;
  logic [63:0] mask_word;
  logic        word_ready;
  logic [63:0] next_map_word;
  logic [63:0] next_mask_word;
  logic [63:0] first_map_word;
  logic [63:0] first_mask_word;
  logic [63:0] switch_map_word;

  logic        pair_valid;
  logic        load_pair;
  logic        move_word;
  logic        choose_switch;
  logic        last_now;

  assign move_word = next_map_ready && next_mask_ready
                  && ((load_pair && pair_a[2:0] == 3'd7) || (!word_ready && pair_a != 10'd0));

  // fetched words, each on the clock of its read kind
  logic next_map_clk;
  logic next_mask_clk;
  logic switch_map_clk;
  logic first_mask_clk;

  clock_gate u_next_map_gate (
    .clk         (clk),
    .enable      (read_kind_2 == READ_NEXT_MAP),
    .test_enable (scan_en),
    .gclk        (next_map_clk)
  );

  clock_gate u_next_mask_gate (
    .clk         (clk),
    .enable      (read_kind_2 == READ_NEXT_MASK),
    .test_enable (scan_en),
    .gclk        (next_mask_clk)
  );

  clock_gate u_switch_map_gate (
    .clk         (clk),
    .enable      (read_kind_2 == READ_SWITCH_MAP),
    .test_enable (scan_en),
    .gclk        (switch_map_clk)
  );

  clock_gate u_first_mask_gate (
    .clk         (clk),
    .enable      (read_kind_2 == READ_FIRST_MASK),
    .test_enable (scan_en),
    .gclk        (first_mask_clk)
  );

  always_ff @(posedge next_map_clk) begin
    next_map_word <= read_q;
  end

  always_ff @(posedge next_mask_clk) begin
    next_mask_word <= read_q;
  end

  always_ff @(posedge switch_map_clk) begin
    switch_map_word <= read_q;
  end

  always_ff @(posedge first_mask_clk) begin
    first_mask_word <= read_q;
  end

  always_ff @(posedge switch_clk) begin
    first_map_word <= switch_map_word;
  end

  // words in decode, from word 0 at a pair 0 load, else from the fetched next words
  logic load_first;
  logic word_enable;
  logic word_clk;

  assign load_first  = load_pair && pair_a == 10'd0;
  assign word_enable = load_first || move_word;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (load_first) begin
      map_word  <= choose_switch ? switch_map_word : first_map_word;
      mask_word <= first_mask_word;
    end else begin
      map_word  <= next_map_word;
      mask_word <= next_mask_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_map_issued   <= 1'b0;
      next_map_ready    <= 1'b0;
      next_mask_issued  <= 1'b0;
      next_mask_ready   <= 1'b0;
      switch_map_issued <= 1'b0;
      switch_map_ready  <= 1'b0;
      first_mask_issued <= 1'b0;
      first_mask_ready  <= 1'b0;
      word_ready        <= 1'b0;
    end else if (clear) begin
      next_map_issued   <= 1'b0;
      next_map_ready    <= 1'b0;
      next_mask_issued  <= 1'b0;
      next_mask_ready   <= 1'b0;
      switch_map_issued <= 1'b0;
      switch_map_ready  <= 1'b0;
      first_mask_issued <= 1'b0;
      first_mask_ready  <= 1'b0;
      word_ready        <= 1'b0;
    end else begin
      // next word; ROBO needs no map word
      if (move_word) begin
        next_map_ready  <= 1'b0;
        next_mask_ready <= 1'b0;
      end else begin
        if (want_next_map && load_kind == READ_NEXT_MAP) next_map_issued <= 1'b1;
        if (!fetch_blocked && frame_robo_now) next_map_ready <= 1'b1;
        if (read_kind_2 == READ_NEXT_MAP) begin
          next_map_issued <= 1'b0;
          next_map_ready  <= 1'b1;
        end
        if (load_kind == READ_NEXT_MASK && load_request) next_mask_issued <= 1'b1;
        if (read_kind_2 == READ_NEXT_MASK) begin
          next_mask_issued <= 1'b0;
          next_mask_ready  <= 1'b1;
        end
      end

      // word 0 of the next frame; mask word 0 is kept across a switch with no gap, because the
      // mask cannot be written while frames are in flight
      if (last_now && !switch_ready) begin
        first_mask_ready <= 1'b0;
      end
      if (switch_frame) begin
        switch_map_ready <= 1'b0;
      end else begin
        if (load_kind == READ_SWITCH_MAP && load_request) switch_map_issued <= 1'b1;
        if (next_valid && next_robo) switch_map_ready <= 1'b1;
        if (read_kind_2 == READ_SWITCH_MAP) begin
          switch_map_issued <= 1'b0;
          switch_map_ready  <= 1'b1;
        end
        if (load_kind == READ_FIRST_MASK && load_request) first_mask_issued <= 1'b1;
        if (read_kind_2 == READ_FIRST_MASK) begin
          first_mask_issued <= 1'b0;
          first_mask_ready  <= 1'b1;
        end
      end

      if (load_pair && pair_a == 10'd0) word_ready <= 1'b1;
      else if (load_pair && pair_a == LAST_PAIR) word_ready <= 1'b0;
      else if (load_pair && pair_a[2:0] == 3'd7) word_ready <= move_word;
      else if (move_word) word_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Pair decode

  pair_t      pair_word;
  pair_t      pair_same;
  pair_t      pair_switch;
  pair_t      pair_in;
  logic       pair_ready;

  logic       go;
  logic       symbol_end;
  logic [9:0] pair_p;

  assign pair_word   = decode_pair(map_word[{pair_a[2:0], 3'b000} +: 8], mask_word[{pair_a[2:0], 3'b000} +: 8],
                                   frame_robo_now, pair_a == LAST_PAIR);
  assign pair_same   = decode_pair(first_map_word[7:0], first_mask_word[7:0], frame_robo_now, 1'b0);
  assign pair_switch = decode_pair(switch_map_word[7:0], first_mask_word[7:0], next_robo, 1'b0);

  // a frame end is known only as pair 577 leaves the pointer, so both first pairs are decoded
  assign choose_switch = !pair_valid || last_now;
  assign symbol_end    = go && pair_p == LAST_PAIR;
  assign switch_frame  = load_pair && pair_a == 10'd0 && choose_switch;

  always_comb begin
    if (pair_a == 10'd0) begin
      pair_in    = choose_switch ? pair_switch : pair_same;
      pair_ready = pair_valid ? (symbol_end && (!last_now || switch_ready)) : switch_ready;
      load_pair  = pair_ready;
    end else begin
      pair_in    = pair_word;
      pair_ready = word_ready;
      load_pair  = (go || !pair_valid) && word_ready;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Pointer stage

  pair_t      pair_p_data;
  logic       first_p;
  logic [1:0] gi_p;
  logic [5:0] bit_ptr;
  logic       padding;
  logic       pipe_ready;

  logic [6:0] sum_bits;
  logic [5:0] head_limit;
  logic       bits_ok;
  logic       pop_head;
  logic       pop_next;
  logic       padding_next;
  logic [5:0] ptr_after;

  assign sum_bits   = 7'(bit_ptr) + 7'(pair_p_data.bit_count);
  assign head_limit = fifo_final[0] ? fifo_length[0] : 6'd48;

  always_comb begin
    if (padding)                 bits_ok = 1'b1;
    else if (fifo_count == 2'd0) bits_ok = pair_p_data.bit_count == 5'd0;
    else                         bits_ok = fifo_final[0] || sum_bits <= 7'd48 || fifo_count >= 2'd2;
  end

  assign go           = pair_valid && pipe_ready && bits_ok;
  assign pop_head     = go && !padding && fifo_count != 2'd0 && sum_bits >= 7'(head_limit);
  assign pop_next     = pop_head && !fifo_final[0] && fifo_final[1] && fifo_count >= 2'd2
                     && sum_bits >= 7'd48 + 7'(fifo_length[1]);
  assign padding_next = padding || (pop_head && fifo_final[0]) || pop_next;
  assign ptr_after    = 6'(pop_head ? sum_bits - 7'(head_limit) : sum_bits);
  assign last_now     = symbol_end && padding_next;
  assign pop_count    = {pop_next, pop_head && !pop_next};

  assign frame_done = last_now;
  assign done_map   = frame_map_now;
  assign done_robo  = frame_robo_now;

  logic pair_clk;
  logic pointer_clk;
  logic pair_p_clk;
  logic first_p_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (clear) begin
      pair_valid <= 1'b0;
    end else if (load_pair) begin
      pair_valid <= 1'b1;
    end else if (go) begin
      pair_valid <= 1'b0;
    end
  end

  // pair address
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (clear || load_pair),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a <= '0;
    end else if (clear) begin
      pair_a <= '0;
    end else begin
      pair_a <= pair_a == LAST_PAIR ? 10'd0 : pair_a + 10'd1;
    end
  end

  // bit pointer
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (clear || go),
    .test_enable (scan_en),
    .gclk        (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_ptr <= '0;
      padding <= 1'b0;
    end else if (clear) begin
      bit_ptr <= '0;
      padding <= 1'b0;
    end else begin
      bit_ptr <= padding_next ? 6'd0 : ptr_after;
      padding <= padding_next && !symbol_end;
    end
  end

  // decoded pair
  clock_gate u_pair_p_gate (
    .clk         (clk),
    .enable      (load_pair),
    .test_enable (scan_en),
    .gclk        (pair_p_clk)
  );

  always_ff @(posedge pair_p_clk) begin
    pair_p_data <= pair_in;
    pair_p      <= pair_a;
  end

  clock_gate u_first_p_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gclk        (first_p_clk)
  );

  always_ff @(posedge first_p_clk) begin
    first_p <= choose_switch;
    gi_p    <= choose_switch ? next_gi : frame_gi_now;
  end

  // bits of this pair, zero once the frame is used up
  logic [47:0] window_low;
  logic [47:0] window_high;
  logic [95:0] window;
  logic [19:0] pair_bits;

  assign window_low  = (fifo_count != 2'd0 && !padding) ? fifo_data[0] : 48'd0;
  assign window_high = (fifo_count >= 2'd2 && !fifo_final[0] && !padding) ? fifo_data[1] : 48'd0;
  assign window      = {window_high, window_low};
  assign pair_bits   = window[7'(bit_ptr) +: 20];

  // ---------------------------------------------------------------------------------------------
  // Carrier stages

  typedef struct packed {
    logic [9:0] half_bin;
    logic       tail;
    logic [1:0] gi;
    logic       burst_first;
    logic       burst_last;
  } meta_t;

  logic [2:0]  valid_carrier;
  meta_t       meta_p;
  meta_t       meta_carrier [3];
  logic [9:0]  bits_second;

  assign meta_p = '{half_bin: pair_p + 10'd37, tail: pair_p == LAST_PAIR, gi: gi_p, burst_first: first_p,
                    burst_last: last_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_carrier <= '0;
    end else if (clear) begin
      valid_carrier <= '0;
    end else if (pipe_ready) begin
      valid_carrier <= {valid_carrier[1:0], go};
    end
  end

  // the carrier stages advance on their own clock, shared with both points
  logic advance_clk;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (pipe_ready),
    .test_enable (scan_en),
    .gclk        (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    meta_carrier[0] <= meta_p;
    for (int s = 1; s < 3; s++) meta_carrier[s] <= meta_carrier[s - 1];
  end

  assign bits_second = 10'(pair_bits >> modulation_bits(pair_p_data.modulation_0));

  logic [31:0] point_0;
  logic [31:0] point_1;

  mapper_point u_point_0 (
    .clk        (advance_clk),
    .modulation (pair_p_data.modulation_0),
    .phase      (pair_p_data.phase_0),
    .bits       (pair_bits[9:0]),
    .point      (point_0)
  );

  mapper_point u_point_1 (
    .clk        (advance_clk),
    .modulation (pair_p_data.modulation_1),
    .phase      (pair_p_data.phase_1),
    .bits       (bits_second),
    .point      (point_1)
  );

  // ---------------------------------------------------------------------------------------------
  // Load port with a skid register, so no ready reaches the pipeline enables

  typedef struct packed {
    logic [31:0] data_1;
    logic [31:0] data_0;
    meta_t       meta;
  } load_t;

  load_t result;
  load_t load_out;
  load_t skid;
  logic  skid_valid;
  logic  result_valid;

  assign result       = '{data_1: point_1, data_0: point_0, meta: meta_carrier[2]};
  assign result_valid = valid_carrier[2] && pipe_ready;
  assign pipe_ready   = !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (clear) begin
      load_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!load_valid || load_ready) begin
      load_valid <= skid_valid || result_valid;
      skid_valid <= 1'b0;
    end else if (result_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // the skid loads only when the port is stalled, so its enable takes load_ready as well
  logic load_out_clk;
  logic skid_clk;

  clock_gate u_load_out_gate (
    .clk         (clk),
    .enable      (!load_valid || load_ready),
    .test_enable (scan_en),
    .gclk        (load_out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (result_valid && load_valid && !load_ready),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge load_out_clk) begin
    load_out <= skid_valid ? skid : result;
  end

  always_ff @(posedge skid_clk) begin
    skid <= result;
  end

  assign load_bin0        = {load_out.meta.half_bin, 1'b0};
  assign load_bin1        = {load_out.meta.half_bin, 1'b1};
  assign load_data0       = load_out.data_0;
  assign load_data1       = load_out.data_1;
  assign load_use1        = !load_out.meta.tail;
  assign load_last        = load_out.meta.tail;
  assign load_gi          = load_out.meta.gi;
  assign load_burst_first = load_out.meta.burst_first;
  assign load_burst_last  = load_out.meta.burst_last;

endmodule
