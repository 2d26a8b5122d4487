// MAC port receiver. The port pins are registered on clk_mac and the words pass
// through a four-word FIFO whose read side runs on the core clock. The core side
// parses the two descriptor words, refuses frames that it cannot carry, and hands
// the payload on as tagged blocks, padding short frames and dropping the tail of
// long ones. A datapath reset empties the core side, but the MAC carries on with
// its frame, so we remember whether a frame was open at the port and drop words up
// to its mac_last.
module mac_rx (
  input  logic        clk_mac,
  input  logic        rst_mac_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [15:0] mac_data,
  input  logic        mac_valid,
  input  logic        mac_last,
  output logic        mac_ready,
  input  logic        dp_hold,
  input  logic [4:0]  map_valid,
  input  logic        mask_valid,
  input  logic [69:0] map_bits,
  input  logic [13:0] robo_bits,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [15:0] rx_data,
  output logic [11:0] rx_tag,
  output logic        rx_block_start,
  output logic        rx_block_end,
  output logic        frame_open,
  output logic        frame_judged,
  output logic [2:0]  judged_map,
  output logic        judged_robo,
  output logic [2:0]  frame_map,
  output logic        frame_robo,
  output logic        frame_taken,
  output logic        frame_refused,
  output logic        framing_error
);

  `include "sustained_set.svh"

  // port registers (clk_mac)
  logic [15:0] pin_data;
  logic        pin_last;
  logic        pin_take;

  always_ff @(posedge clk_mac) begin
    pin_data <= mac_data;
    pin_last <= mac_last;
  end

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      pin_take <= 1'b0;
    end else begin
      pin_take <= mac_valid & mac_ready;
    end
  end

  // FIFO write side (clk_mac)
  logic [16:0] fifo_word [4];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  fifo_used;

  // The words and pointers are read on the other clock, so they stay on the
  // free-running clocks, like every flop of a crossing.
  always_ff @(posedge clk_mac) begin
    if (pin_take) begin
      fifo_word[write_ptr[1:0]] <= {pin_last, pin_data};
    end
  end

  // We decide mac_ready one edge ahead and keep room for the word in the pin
  // register and for one more word taken at the next edge.
  assign fifo_used = write_ptr - read_ptr + {2'b00, pin_take};

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      write_ptr <= 3'd0;
      mac_ready <= 1'b0;
    end else begin
      if (pin_take) begin
        write_ptr <= write_ptr + 3'd1;
      end
      mac_ready <= !dp_hold && fifo_used <= 3'd2;
    end
  end

  // FIFO read side (clk). The pointers and words cross without synchronizers
  // because clk_mac is the core clock divided by three and is timed against it.
  logic        fifo_empty;
  logic [15:0] head_data;
  logic        head_last;
  logic        pop;

  assign fifo_empty = write_ptr == read_ptr;
  assign head_data = fifo_word[read_ptr[1:0]][15:0];
  assign head_last = fifo_word[read_ptr[1:0]][16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= 3'd0;
    end else if (pop) begin
      read_ptr <= read_ptr + 3'd1;
    end
  end

  // frame open at the port
  logic port_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else if (pop) begin
      port_open <= !head_last;
    end
  end

  // descriptor
  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    COUNT,
    PAYLOAD,
    PAD,
    DROP
  } state_t;

  state_t      state;
  logic [15:0] descriptor;
  logic [1:0]  block_size;
  logic        robo;
  logic        reserved_bad;
  logic        map_bad;
  logic [13:0] frame_bits;
  logic        too_dense;
  logic        no_bits;
  logic        refuse;

  assign block_size = descriptor[6:5];
  assign robo = descriptor[4:3] != 2'd0;
  assign reserved_bad = descriptor[15:10] != 6'd0 || block_size == 2'd3 || descriptor[9:8] == 2'd3;

  always_comb begin
    map_bad = 1'b1;
    frame_bits = robo_bits;
    if (robo) begin
      map_bad = !mask_valid;
    end else begin
      case (descriptor[2:0])
        3'd0: begin
          map_bad = !map_valid[0];
          frame_bits = map_bits[13:0];
        end
        3'd1: begin
          map_bad = !map_valid[1];
          frame_bits = map_bits[27:14];
        end
        3'd2: begin
          map_bad = !map_valid[2];
          frame_bits = map_bits[41:28];
        end
        3'd3: begin
          map_bad = !map_valid[3];
          frame_bits = map_bits[55:42];
        end
        3'd4: begin
          map_bad = !map_valid[4];
          frame_bits = map_bits[69:56];
        end
        default: begin
          map_bad = 1'b1;
        end
      endcase
    end
  end

  assign too_dense = frame_bits > sustained_max_bits(block_size, descriptor[7], descriptor[9:8]);
  // a map with no bits would never finish its frame
  assign no_bits = frame_bits == 14'd0;
  assign refuse = reserved_bad || map_bad || too_dense || no_bits;

  // From the cycle in which the descriptor is judged until the block count is taken, the
  // frame's map words and the mask's words are held against SPI writes, so that the words
  // that the judgement counted are the words that the frame is sent on. frame_open holds
  // them from there on. A frame refused in CHECK holds them for that cycle alone.
  assign frame_judged = state == CHECK || state == COUNT;
  assign judged_map   = descriptor[2:0];
  assign judged_robo  = robo;

  // block position
  logic [8:0]  word_index;
  logic [8:0]  block_last_word;
  logic [15:0] blocks_left;
  logic        first_block;
  logic        last_block;
  logic        block_end;
  logic        frame_end;

  always_comb begin
    case (block_size)
      2'd0:    block_last_word = 9'd7;
      2'd1:    block_last_word = 9'd67;
      default: block_last_word = 9'd259;
    endcase
  end

  assign last_block = blocks_left == 16'd1;
  assign block_end = word_index == block_last_word;
  assign frame_end = block_end && last_block;

  // output stage
  logic out_free;
  logic emit;

  assign out_free = !rx_valid || rx_ready;

  always_comb begin
    pop = 1'b0;
    emit = 1'b0;
    if (!fifo_empty) begin
      case (state)
        IDLE, COUNT, DROP: pop = 1'b1;
        PAYLOAD:           pop = out_free;
        default:           pop = 1'b0;
      endcase
    end
    if (clear) begin
      pop = !fifo_empty;
    end else if (state == PAYLOAD) begin
      emit = out_free && !fifo_empty;
    end else if (state == PAD) begin
      emit = out_free;
    end
  end

  // parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_open <= 1'b0;
      frame_taken <= 1'b0;
      frame_refused <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      frame_taken <= 1'b0;
      frame_refused <= 1'b0;
      framing_error <= 1'b0;

      if (clear) begin
        frame_open <= 1'b0;
        if (pop ? !head_last : port_open) begin
          state <= DROP;
        end else begin
          state <= IDLE;
        end
      end else begin
        case (state)
          IDLE: begin
            if (pop && !head_last) begin
              state <= CHECK;
            end
          end

          CHECK: begin
            if (refuse) begin
              frame_refused <= 1'b1;
              state <= DROP;
            end else begin
              state <= COUNT;
            end
          end

          COUNT: begin
            if (pop) begin
              if (head_data == 16'd0) begin
                frame_refused <= 1'b1;
                state <= head_last ? IDLE : DROP;
              end else begin
                frame_taken <= 1'b1;
                frame_open <= 1'b1;
                framing_error <= head_last;
                state <= head_last ? PAD : PAYLOAD;
              end
            end
          end

          PAYLOAD: begin
            if (emit) begin
              if (frame_end) begin
                frame_open <= 1'b0;
                framing_error <= !head_last;
                state <= head_last ? IDLE : DROP;
              end else if (head_last) begin
                framing_error <= 1'b1;
                state <= PAD;
              end
            end
          end

          PAD: begin
            if (emit && frame_end) begin
              frame_open <= 1'b0;
              state <= IDLE;
            end
          end

          DROP: begin
            if (pop && head_last) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // descriptor and block counters
  logic count_load;
  logic descriptor_clk;
  logic block_clk;
  logic word_clk;
  logic frame_clk;

  assign count_load = state == COUNT && pop;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (state == IDLE && pop),
    .test_enable (scan_en),
    .gclk        (descriptor_clk)
  );

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (count_load || (emit && block_end)),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (count_load || emit),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  // The gate also opens in reset, so that the frame outputs are reset at a clock
  // edge even where rst_n has no falling edge (a simulation from a random start).
  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (state == CHECK || !rst_n),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= head_data;
  end

  always_ff @(posedge block_clk) begin
    if (count_load) begin
      blocks_left <= head_data;
      first_block <= 1'b1;
    end else begin
      blocks_left <= blocks_left - 16'd1;
      first_block <= 1'b0;
    end
  end

  always_ff @(posedge word_clk) begin
    if (count_load || block_end) begin
      word_index <= 9'd0;
    end else begin
      word_index <= word_index + 9'd1;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_map <= 3'd0;
      frame_robo <= 1'b0;
    end else begin
      frame_map <= descriptor[2:0];
      frame_robo <= robo;
    end
  end

  // rx stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else if (clear) begin
      rx_valid <= 1'b0;
    end else if (emit) begin
      rx_valid <= 1'b1;
    end else if (rx_ready) begin
      rx_valid <= 1'b0;
    end
  end

  logic rx_clk;

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_data <= state == PAD ? 16'd0 : head_data;
    rx_tag <= {last_block, first_block, descriptor[9:0]};
    rx_block_start <= word_index == 9'd0;
    rx_block_end <= block_end;
  end

endmodule
