// Unit testbench of the mapper with the tone-map SRAM model
`timescale 1ns / 1ps

module mapper_tb;

  localparam int CARRIERS = 1155;
  localparam int PAIRS    = 578;

  logic clk = 1'b0;
  logic rst_n;
  logic clear = 1'b0;
  logic scan_en = 1'b0;

  always #4.3475 clk = ~clk;

  // DUT signals
  logic        ci_valid = 1'b0;
  logic        ci_ready;
  logic [47:0] ci_word = '0;
  logic [5:0]  ci_count = '0;
  logic [11:0] ci_tag = '0;
  logic        ci_block_start = 1'b0;
  logic        ci_block_end = 1'b0;
  logic        load_valid;
  logic        load_ready = 1'b0;
  logic [10:0] load_bin0;
  logic [31:0] load_data0;
  logic [10:0] load_bin1;
  logic [31:0] load_data1;
  logic        load_use1;
  logic        load_last;
  logic [1:0]  load_gi;
  logic        load_burst_first;
  logic        load_burst_last;
  logic        tm_enable;
  logic        tm_write;
  logic [8:0]  tm_addr;
  logic [63:0] tm_wdata;
  logic [63:0] tm_wmask;
  logic [63:0] tm_rdata;
  logic [63:0] tm_read;
  logic        spi_tm_req = 1'b0;
  logic        spi_tm_write = 1'b0;
  logic [8:0]  spi_tm_addr = '0;
  logic [1:0]  spi_tm_slice = '0;
  logic [15:0] spi_tm_wdata = '0;
  logic        spi_tm_ack;
  logic [15:0] spi_tm_rdata;
  logic        spi_tm_refused;
  logic [5:0]  map_valid_set = '0;
  logic [5:0]  map_valid_clear = '0;
  logic [5:0]  map_valid;
  logic [69:0] map_bits;
  logic [13:0] robo_bits;
  logic        frame_open = 1'b0;
  logic        frame_judged = 1'b0;
  logic [2:0]  judged_map = '0;
  logic        judged_robo = 1'b0;
  logic [2:0]  frame_map = '0;
  logic        frame_robo = 1'b0;

  mapper dut (.*);

  // every testbench drive and sample happens just after the clock edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  sram_1p_512x64 u_tm_ram (
    .test_mode       (1'b0),
    .clk             (clk),
    .enable          (tm_enable),
    .write           (tm_write),
    .addr            (tm_addr),
    .wdata           (tm_wdata),
    .wmask           (tm_wmask),
    .rdata           (tm_rdata),
    .bist_enable     (1'b0),
    .bist_mem_enable (1'b0),
    .bist_write      (1'b0),
    .bist_addr       (9'd0),
    .bist_wdata      (64'd0)
  );

  // ---------------------------------------------------------------------------------------------
  // Reference model

  logic [63:0] shadow [512];
  int errors = 0;
  int trace_file = 0;

  function automatic int modulation_of(int code, int mask_nibble, bit robo);
    if (((mask_nibble >> 3) & 1) == 0) return 0;
    if (robo) return 2;
    if (code >= 8) return 0;
    return code;
  endfunction

  function automatic int bits_of(int modulation);
    static int table_bits [8] = '{0, 1, 2, 3, 4, 6, 8, 10};
    return table_bits[modulation];
  endfunction

  function automatic int scale_of(int modulation);
    static int table_scale [8] = '{0, 8192, 5793, 3344, 2591, 1264, 628, 314};
    return table_scale[modulation];
  endfunction

  // Gray group of m bits, first bit most significant, to its level
  function automatic int gray_level(int group [], int first, int m);
    int g = 0;
    int n = 0;
    for (int k = 0; k < m; k++) g = (g << 1) | group[first + k];
    n = g;
    for (int shift = 1; shift < m; shift++) n = n ^ (g >> shift);
    return 2 * n - ((1 << m) - 1);
  endfunction

  function automatic longint shift_round(longint value);
    return (value * 23170 + 16384) >>> 15;
  endfunction

  function automatic logic [31:0] carrier_point(int modulation, int phase, int group []);
    int level_i = 0;
    int level_q = 0;
    longint point_i;
    longint point_q;
    longint swap;
    case (modulation)
      1: begin level_i = 2 * group[0] - 1; level_q = 0; end
      3: begin level_i = gray_level(group, 0, 2); level_q = 2 * group[2] - 1; end
      2, 4, 5, 6, 7: begin
        level_i = gray_level(group, 0, bits_of(modulation) / 2);
        level_q = gray_level(group, bits_of(modulation) / 2, bits_of(modulation) / 2);
      end
      default: begin level_i = 0; level_q = 0; end
    endcase
    point_i = longint'(level_i) * scale_of(modulation);
    point_q = longint'(level_q) * scale_of(modulation);
    if (phase % 2 == 1) begin
      swap    = shift_round(point_i - point_q);
      point_q = shift_round(point_i + point_q);
      point_i = swap;
    end
    for (int turn = 0; turn < phase / 2; turn++) begin
      swap    = -point_q;
      point_q = point_i;
      point_i = swap;
    end
    return {point_q[15:0], point_i[15:0]};
  endfunction

  typedef struct {
    int          bin0;
    logic [31:0] data0;
    logic [31:0] data1;
    bit          use1;
    bit          last;
    int          gi;
    bit          first;
    bit          burst_last;
  } write_t;

  write_t expected [$];
  int symbols_expected = 0;

  // the frame's bit stream is mapped symbol by symbol until it runs out
  task automatic expect_frame(bit stream [$], int map, bit robo, int gi);
    int position = 0;
    int symbol = 0;
    do begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        write_t w;
        logic [31:0] data [2];
        for (int half = 0; half < 2; half++) begin
          int carrier = 2 * pair + half;
          int code;
          int mask_nibble;
          int modulation;
          int group [];
          if (carrier >= CARRIERS) begin
            data[half] = '0;
            continue;
          end
          code        = int'(shadow[80 * map + carrier / 16][4 * (carrier % 16) +: 4]);
          mask_nibble = int'(shadow[400 + carrier / 16][4 * (carrier % 16) +: 4]);
          modulation  = modulation_of(code, mask_nibble, robo);
          group       = new[10];
          for (int k = 0; k < 10; k++) group[k] = 0;
          for (int k = 0; k < bits_of(modulation); k++) begin
            group[k] = position < stream.size() ? int'(stream[position]) : 0;
            position++;
          end
          data[half] = carrier_point(modulation, mask_nibble & 7, group);
        end
        w.bin0       = 74 + 2 * pair;
        w.data0      = data[0];
        w.data1      = data[1];
        w.use1       = pair != PAIRS - 1;
        w.last       = pair == PAIRS - 1;
        w.gi         = gi;
        w.first      = symbol == 0;
        w.burst_last = position >= stream.size();
        expected.push_back(w);
      end
      symbol++;
      symbols_expected++;
    end while (position < stream.size());
  endtask

  // ---------------------------------------------------------------------------------------------
  // ci stream

  typedef struct {
    logic [47:0] word;
    int          count;
    logic [11:0] tag;
    bit          block_start;
    bit          block_end;
  } ci_t;

  ci_t ci_queue [$];
  int  ci_gap_percent = 0;
  int  ready_percent = 100;

  function automatic int coded_length(int size, int rate);
    static int lengths [3][2] = '{'{256, 168}, '{2176, 1428}, '{8320, 5460}};
    return lengths[size][rate];
  endfunction

  // one frame of random blocks, queued for the driver and for the checker
  task automatic send_frame(int map, int robo_code, int size, int rate, int gi, int blocks);
    bit stream [$];
    int copies_table [4] = '{1, 2, 4, 5};
    int copies;
    copies = copies_table[robo_code];
    for (int block = 0; block < blocks; block++) begin
      int length = coded_length(size, rate);
      int words = (length + 47) / 48;
      logic [47:0] memory [];
      memory = new[words];
      for (int k = 0; k < words; k++) memory[k] = {$urandom(), $urandom()} & 48'hffff_ffff_ffff;
      for (int copy = 0; copy < copies; copy++) begin
        int start = (copy * words) / copies;
        for (int k = 0; k < words; k++) begin
          int index = (start + k) % words;
          ci_t item;
          item.word        = memory[index];
          item.count       = index == words - 1 ? length - 48 * (words - 1) : 48;
          item.tag         = {block == blocks - 1, block == 0, 2'(gi), 1'(rate), 2'(size), 2'(robo_code), 3'(map)};
          item.block_start = copy == 0 && k == 0;
          item.block_end   = copy == copies - 1 && k == words - 1;
          for (int b = 0; b < item.count; b++) stream.push_back(item.word[b]);
          ci_queue.push_back(item);
          if (trace_file != 0) $fdisplay(trace_file, "W %0d %012h", item.count, item.word);
        end
      end
    end
    if (trace_file != 0) $fdisplay(trace_file, "F %0d %0d %0d", map, robo_code != 0, gi);
    expect_frame(stream, map, robo_code != 0, gi);
  endtask

  // driver with random gaps; valid stays up until the word is taken
  initial begin
    static bit taken = 1'b0;
    forever begin
      step();
      if (taken) ci_valid = 1'b0;
      if (!ci_valid && ci_queue.size() > 0 && ($urandom_range(99) >= ci_gap_percent)) begin
        automatic ci_t item = ci_queue.pop_front();
        ci_valid       = 1'b1;
        ci_word        = item.word | ({$urandom(), $urandom()} << item.count);
        ci_count       = 6'(item.count);
        ci_tag         = item.tag;
        ci_block_start = item.block_start;
        ci_block_end   = item.block_end;
      end
      taken = ci_valid && ci_ready;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Load checker

  int writes_seen = 0;
  int symbols_seen = 0;
  longint last_write_cycle [$];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    forever begin
      step();
      load_ready = $urandom_range(99) < ready_percent;
      check_load();
    end
  end

  task automatic check_load();
    if (rst_n && load_valid && load_ready) begin
      write_t w;
      writes_seen++;
      if (trace_file != 0) begin
        $fdisplay(trace_file, "L %0d %08h %08h %0d %0d %0d %0d %0d", load_bin0, load_data0, load_data1, load_use1,
                  load_last, load_gi, load_burst_first, load_burst_last);
      end
      if (expected.size() == 0) begin
        $error("load write with nothing expected: bin %0d", load_bin0);
        errors++;
      end else begin
        w = expected.pop_front();
        if (load_bin0 != 11'(w.bin0) || load_bin1 != 11'(w.bin0 + 1) || load_data0 !== w.data0
            || (w.use1 && load_data1 !== w.data1) || load_use1 != w.use1 || load_last != w.last
            || load_gi != 2'(w.gi) || load_burst_first != w.first || (w.last && load_burst_last != w.burst_last)) begin
          if (errors < 10) begin
            $error("load mismatch bin %0d: got %08h %08h use1 %0d last %0d gi %0d first %0d blast %0d, want bin %0d %08h %08h %0d %0d %0d %0d %0d",
                   load_bin0, load_data0, load_data1, load_use1, load_last, load_gi, load_burst_first, load_burst_last,
                   w.bin0, w.data0, w.data1, w.use1, w.last, w.gi, w.first, w.burst_last);
          end
          errors++;
        end
        if (load_last) begin
          symbols_seen++;
          last_write_cycle.push_back(cycle);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // SPI port

  int spi_worst_wait = 0;

  task automatic spi_access(bit write, int address, int slice, logic [15:0] data, output logic [15:0] read_data,
                            output bit refused);
    int wait_cycles = 1;
    step();
    spi_tm_req   = 1'b1;
    spi_tm_write = write;
    spi_tm_addr  = 9'(address);
    spi_tm_slice = 2'(slice);
    spi_tm_wdata = data;
    step();
    spi_tm_req = 1'b0;
    while (!spi_tm_ack && wait_cycles < 1000) begin
      step();
      wait_cycles++;
    end
    if (wait_cycles > spi_worst_wait) spi_worst_wait = wait_cycles;
    if (wait_cycles > 8) begin
      $error("SPI access took %0d cycles", wait_cycles);
      errors++;
    end
    read_data = spi_tm_rdata;
    refused   = spi_tm_refused;
    if (write && !refused) shadow[address][16 * slice +: 16] = data;
  endtask

  task automatic write_word(int address, logic [63:0] value, bit expect_refused);
    logic [15:0] unused_data;
    bit refused;
    for (int slice = 0; slice < 4; slice++) begin
      spi_access(1'b1, address, slice, value[16 * slice +: 16], unused_data, refused);
      if (refused != expect_refused) begin
        $error("SPI write to word %0d refused %0d, expected %0d", address, refused, expect_refused);
        errors++;
      end
    end
  endtask

  task automatic read_check(int address);
    logic [15:0] data;
    bit refused;
    for (int slice = 0; slice < 4; slice++) begin
      spi_access(1'b0, address, slice, 16'd0, data, refused);
      if (data !== shadow[address][16 * slice +: 16] || refused) begin
        $error("SPI read of word %0d slice %0d gave %04h, want %04h", address, slice, data,
               shadow[address][16 * slice +: 16]);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Bits-per-symbol count

  function automatic int map_bits_of(int map);
    int sum = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      int code = int'(shadow[80 * map + carrier / 16][4 * (carrier % 16) +: 4]);
      int mask_nibble = int'(shadow[400 + carrier / 16][4 * (carrier % 16) +: 4]);
      sum += bits_of(modulation_of(code, mask_nibble, 1'b0));
    end
    return sum;
  endfunction

  function automatic int unmasked_carriers();
    int sum = 0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) sum += int'(shadow[400 + carrier / 16][4 * (carrier % 16) + 3]);
    return sum;
  endfunction

  int count_worst = 0;
  int counted [6];

  // maps still valid keep the count they were given
  task automatic check_kept(int map);
    for (int other = 0; other < 6; other++) begin
      if (other != map && map_valid[other]) begin
        int held = other == 5 ? int'(robo_bits) : int'(map_bits[14 * other +: 14]);
        if (held != counted[other]) begin
          $error("count of map %0d changed to %0d while map %0d was counted, want %0d", other, held, map, counted[other]);
          errors++;
        end
      end
    end
  endtask

  // a second set pulse after restart_after cycles drops the reads in flight and starts again
  task automatic count_map(int map, int restart_after = 0);
    int wait_cycles = 1;
    step();
    map_valid_set = 6'(1 << map);
    step();
    map_valid_set = '0;
    if (restart_after > 0) begin
      repeat (restart_after) step();
      map_valid_set = 6'(1 << map);
      step();
      map_valid_set = '0;
    end
    if (map_valid[map]) begin
      $error("map %0d still valid while it is counted", map);
      errors++;
    end
    while (!map_valid[map] && wait_cycles < 10000) begin
      step();
      wait_cycles++;
    end
    if (wait_cycles > count_worst) count_worst = wait_cycles;
    if (wait_cycles > 200) begin
      $error("count of map %0d took %0d cycles", map, wait_cycles);
      errors++;
    end
    if (map == 5) begin
      if (int'(robo_bits) != 2 * unmasked_carriers()) begin
        $error("robo_bits %0d, want %0d", robo_bits, 2 * unmasked_carriers());
        errors++;
      end
    end else if (int'(map_bits[14 * map +: 14]) != map_bits_of(map)) begin
      $error("map_bits %0d = %0d, want %0d", map, map_bits[14 * map +: 14], map_bits_of(map));
      errors++;
    end
    counted[map] = map == 5 ? int'(robo_bits) : int'(map_bits[14 * map +: 14]);
    check_kept(map);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Maps

  // map 0 walks every code and phase in turn, the others are random with about one carrier in
  // eight masked
  task automatic load_maps();
    for (int word = 0; word < 73; word++) begin
      logic [63:0] mask_value;
      for (int map = 0; map < 5; map++) begin
        logic [63:0] value;
        for (int c = 0; c < 16; c++) begin
          if (map == 0) value[4 * c +: 4] = 4'((word * 16 + c) % 16);
          else if (map == 4) value[4 * c +: 4] = 4'd7;
          else value[4 * c +: 4] = 4'($urandom_range(15));
        end
        write_word(80 * map + word, value, 1'b0);
      end
      for (int c = 0; c < 16; c++) begin
        mask_value[4 * c + 3]  = $urandom_range(7) != 0;
        mask_value[4 * c +: 3] = 3'((word * 16 + c) % 8);
      end
      write_word(400 + word, mask_value, 1'b0);
    end
  endtask

  task automatic dump_memory();
    if (trace_file != 0) begin
      for (int address = 0; address < 512; address++) $fdisplay(trace_file, "M %0d %016h", address, shadow[address]);
    end
  endtask

  task automatic open_frame(int map, bit robo);
    step();
    frame_open = 1'b1;
    frame_map  = 3'(map);
    frame_robo = robo;
    repeat (3) step();
    frame_open = 1'b0;
  endtask

  task automatic wait_idle();
    int guard = 0;
    while ((expected.size() != 0 || ci_queue.size() != 0) && guard < 2000000) begin
      @(posedge clk);
      guard++;
    end
    repeat (20) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  initial begin
    string trace_name;
    int seed;
    if ($value$plusargs("trace=%s", trace_name)) trace_file = $fopen(trace_name, "w");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    // a falling edge, so that flops on a stopped clock are reset too
    rst_n = 1'b0;
    for (int address = 0; address < 512; address++) shadow[address] = 'x;

    repeat (5) step();
    rst_n = 1'b1;
    repeat (5) step();

    // maps through the SPI port, read back a few words
    load_maps();
    read_check(0);
    read_check(80 * 3 + 40);
    read_check(472);
    dump_memory();
    count_map(5);
    for (int map = 0; map < 5; map++) count_map(map);
    count_map(4, 40);
    count_map(1, 3);
    $display("maps counted: %0d %0d %0d %0d %0d bits, robo %0d", map_bits[13:0], map_bits[27:14], map_bits[41:28],
             map_bits[55:42], map_bits[69:56], robo_bits);

    // full rate: cycles per symbol and a map switch between frames
    ci_gap_percent = 0;
    ready_percent  = 100;
    open_frame(4, 1'b0);
    open_frame(1, 1'b0);
    send_frame(4, 0, 2, 0, 0, 3);
    send_frame(1, 0, 2, 0, 1, 2);

    // counts and SPI reads of idle maps while the pointer runs at full rate
    repeat (700) @(posedge clk);
    count_map(0);
    read_check(80 * 2 + 9);
    count_map(2);
    count_map(3);
    $display("count at full rate took at most %0d cycles", count_worst);
    wait_idle();
    begin
      int gaps [$];
      for (int i = 1; i < last_write_cycle.size(); i++) gaps.push_back(int'(last_write_cycle[i] - last_write_cycle[i - 1]));
      $display("cycles between symbol ends at full rate: %p", gaps);
      foreach (gaps[i]) begin
        if (gaps[i] != PAIRS) begin
          $error("symbol %0d took %0d cycles, want %0d", i + 1, gaps[i], PAIRS);
          errors++;
        end
      end
    end

    // every code, phase and mask case, random gaps and backpressure
    ci_gap_percent = 30;
    ready_percent  = 70;
    open_frame(0, 1'b0);
    send_frame(0, 0, 1, 1, 2, 3);
    open_frame(2, 1'b0);
    send_frame(2, 0, 0, 0, 0, 5);
    open_frame(3, 1'b0);
    send_frame(3, 0, 1, 0, 1, 1);
    wait_idle();

    // ROBO copies
    for (int robo = 1; robo < 4; robo++) begin
      open_frame(robo, 1'b1);
      send_frame(robo, robo, robo - 1, robo % 2, robo - 1, 2);
    end
    wait_idle();

    // short frames back to back, single blocks of every size and rate
    ci_gap_percent = 10;
    ready_percent  = 90;
    for (int i = 0; i < 12; i++) begin
      automatic int map = $urandom_range(4);
      automatic int robo = $urandom_range(3) == 0 ? $urandom_range(3) : 0;
      open_frame(map, robo != 0);
      send_frame(map, robo, i % 3, (i / 3) % 2, i % 3, 1 + $urandom_range(1));
    end
    wait_idle();

    // refusal while frames are in flight, and a write to an idle map
    ci_gap_percent = 50;
    ready_percent  = 50;
    open_frame(2, 1'b0);
    send_frame(2, 0, 2, 1, 0, 2);
    repeat (100) @(posedge clk);
    write_word(80 * 2 + 5, 64'h1234_5678_9abc_def0, 1'b1);
    write_word(400 + 7, 64'h0, 1'b1);
    write_word(80 * 1 + 5, 64'h7654_3210_7654_3210, 1'b0);
    count_map(1);
    $display("count under load took at most %0d cycles", count_worst);
    wait_idle();
    write_word(80 * 2 + 5, 64'h1234_5678_9abc_def0, 1'b0);
    write_word(400 + 7, 64'hffff_ffff_ffff_ffff, 1'b0);
    read_check(80 * 2 + 5);
    read_check(407);
    dump_memory();

    // mask recount clears the maps
    count_map(5);
    if (map_valid[4:0] != 5'd0) begin
      $error("map valid bits %b after the mask count", map_valid[4:0]);
      errors++;
    end
    for (int map = 0; map < 5; map++) count_map(map);
    open_frame(2, 1'b0);
    send_frame(2, 0, 2, 0, 1, 1);
    open_frame(1, 1'b1);
    send_frame(1, 2, 1, 1, 2, 2);
    wait_idle();

    // datapath reset in mid-frame: the frame is dropped, maps and counts stay, map 3 is free again;
    // blocks of 2,176 bits leave a partial word in the packer by then
    ci_gap_percent = 0;
    ready_percent  = 100;
    open_frame(3, 1'b0);
    send_frame(3, 0, 1, 0, 0, 4);
    repeat (900) step();
    ready_percent = 0;
    repeat (10) step();
    clear = 1'b1;
    if (trace_file != 0) $fdisplay(trace_file, "C");
    ci_queue.delete();
    ci_valid = 1'b0;
    expected.delete();
    step();
    clear = 1'b0;
    symbols_expected = symbols_seen;
    ready_percent = 80;
    if (map_valid != 6'h3f) begin
      $error("map valid bits %b after clear", map_valid);
      errors++;
    end
    write_word(80 * 3 + 2, 64'h0123_4567_89ab_cdef, 1'b0);
    dump_memory();
    open_frame(3, 1'b0);
    send_frame(3, 0, 1, 1, 2, 2);
    wait_idle();

    $display("writes %0d, symbols %0d of %0d, SPI worst %0d cycles, count worst %0d cycles", writes_seen,
             symbols_seen, symbols_expected, spi_worst_wait, count_worst);
    if (symbols_seen != symbols_expected || expected.size() != 0) begin
      $error("%0d writes still expected", expected.size());
      errors++;
    end
    if (trace_file != 0) $fclose(trace_file);
    if (errors == 0) $display("PASS");
    else $error("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
