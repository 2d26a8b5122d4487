// Unit testbench of mac_rx and the mapper together: tone-map writes around a frame's descriptor
`timescale 1ns/1ps

module frame_hold_tb;

  // Clocks as in mac_rx_tb: clk_mac is the core clock divided by three, set in
  // the same statement group as clk so that both edges fall in one time step.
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

  // mac_rx
  logic        rst_n = 1'b0;
  logic        rst_mac_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        clear = 1'b0;
  logic        dp_hold = 1'b0;
  logic [15:0] mac_data = '0;
  logic        mac_valid = 1'b0;
  logic        mac_last = 1'b0;
  logic        mac_ready;
  logic        rx_valid;
  logic        rx_ready = 1'b1;
  logic [15:0] rx_data;
  logic [11:0] rx_tag;
  logic        rx_block_start;
  logic        rx_block_end;
  logic        frame_taken;
  logic        frame_refused;
  logic        framing_error;

  // between the two
  logic [5:0]  map_valid;
  logic [69:0] map_bits;
  logic [13:0] robo_bits;
  logic        frame_open;
  logic        frame_judged;
  logic [2:0]  judged_map;
  logic        judged_robo;
  logic [2:0]  frame_map;
  logic        frame_robo;

  // mapper, with no ci stream and the load port always ready
  logic        ci_ready;
  logic        load_valid;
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

  // The ports that pass the judged frame are joined by name alone, so that the
  // bench also builds on the RTL from before they existed.
  mac_rx u_mac_rx (
    .map_valid  (map_valid[4:0]),
    .mask_valid (map_valid[5]),
    .*
  );

  mapper u_mapper (
    .ci_valid       (1'b0),
    .ci_word        (48'd0),
    .ci_count       (6'd0),
    .ci_tag         (12'd0),
    .ci_block_start (1'b0),
    .ci_block_end   (1'b0),
    .load_ready     (1'b1),
    .*
  );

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

  // mac_rx states, as its enum numbers them
  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_CHECK = 3'd1;
  localparam logic [2:0] STATE_COUNT = 3'd2;

  localparam int MASK_BASE = 400;
  localparam int PAYLOAD   = 8;
  localparam int MAP0_BITS = 1155;
  localparam int MAP1_BITS = 2310;
  localparam int ROBO_BITS = 2310;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Monitor, on the values just before each core edge. 'cycle' numbers the edges.

  int         cycle = 0;
  string      case_name = "setup";
  logic [5:0] stale = '0;
  logic [5:0] valid_before = '0;
  int         taken_count = 0;
  int         refused_count = 0;
  int         rx_count = 0;
  logic [9:0] rx_fields = '0;
  int         check_edge = -1;
  int         count_edge = -1;
  int         grant_edge = -1;
  logic [2:0] grant_state = '0;
  logic       grant_count_load = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      // A frame must be taken on the words that its map's count was made from.
      // A write that lands at the block count's edge is seen here one edge later.
      if (frame_taken) begin
        taken_count++;
        if (frame_robo ? stale[5] : stale[frame_map])
          fail($sformatf("%s: frame taken at edge %0d on %s, whose words changed after the count it was judged on",
                         case_name, cycle, frame_robo ? "the mask (ROBO)" : $sformatf("map %0d", frame_map)));
      end
      refused_count += int'(frame_refused);
      if (rx_valid && rx_ready) begin
        rx_count++;
        rx_fields = rx_tag[9:0];
      end

      // a landed write makes its map's count stale, a mask write every count
      if (tm_enable && tm_write) begin
        if (tm_addr >= 9'(MASK_BASE)) stale = '1;
        else                          stale[tm_addr / 80] = 1'b1;
      end
      for (int m = 0; m < 6; m++)
        if (map_valid[m] && !valid_before[m]) stale[m] = 1'b0;
      valid_before = map_valid;

      // where the frame and a granted SPI write stand
      if (u_mac_rx.state == STATE_CHECK) check_edge = cycle;
      if (u_mac_rx.count_load) count_edge = cycle;
      if (u_mapper.spi_grant && u_mapper.spi_write_q) begin
        grant_edge = cycle;
        grant_state = u_mac_rx.state;
        grant_count_load = u_mac_rx.count_load;
      end
    end
    cycle++;
  end

  // ---------------------------------------------------------------------------------------------
  // SPI port of the tone-map memory, driven just after a core edge

  logic [63:0] shadow [512];

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic spi_access(input bit write, input int address, input int slice, input logic [15:0] data,
                            output logic [15:0] read_data, output bit refused);
    int waited;
    spi_tm_req   = 1'b1;
    spi_tm_write = write;
    spi_tm_addr  = 9'(address);
    spi_tm_slice = 2'(slice);
    spi_tm_wdata = data;
    step();
    spi_tm_req = 1'b0;
    waited = 1;
    while (!spi_tm_ack && waited < 1000) begin
      step();
      waited++;
    end
    if (waited > 8)
      fail($sformatf("SPI access to word %0d took %0d cycles", address, waited));
    read_data = spi_tm_rdata;
    refused = spi_tm_refused;
    if (write && !refused) shadow[address][16 * slice +: 16] = data;
    step();
  endtask

  task automatic write_slice(input int address, input int slice, input logic [15:0] data, output bit refused);
    logic [15:0] unused;
    spi_access(1'b1, address, slice, data, unused, refused);
  endtask

  task automatic fill_words(input int first, input int last, input logic [15:0] data);
    bit refused;
    for (int address = first; address <= last; address++)
      for (int slice = 0; slice < 4; slice++) begin
        write_slice(address, slice, data, refused);
        if (refused) fail($sformatf("setup write to word %0d refused", address));
      end
  endtask

  task automatic read_check(input string what, input int address, input int slice);
    logic [15:0] data;
    bit refused;
    spi_access(1'b0, address, slice, 16'd0, data, refused);
    if (data !== shadow[address][16 * slice +: 16])
      fail($sformatf("%s: word %0d slice %0d reads %04h, expected %04h", what, address, slice, data,
                     shadow[address][16 * slice +: 16]));
  endtask

  // writes every slice of [first, last]; 'held' tells how many were refused
  task automatic write_range(input int first, input int last, input logic [15:0] data, output int held);
    bit refused;
    held = 0;
    for (int address = first; address <= last; address++)
      for (int slice = 0; slice < 4; slice++) begin
        write_slice(address, slice, data, refused);
        held += int'(refused);
      end
  endtask

  task automatic set_valid(input logic [5:0] bits);
    int waited;
    map_valid_set = bits;
    step();
    map_valid_set = '0;
    waited = 0;
    while ((map_valid & bits) != bits && waited < 1000) begin
      step();
      waited++;
    end
    if ((map_valid & bits) != bits)
      fail($sformatf("MAP_VALID %02h after setting %02h", map_valid, bits));
  endtask

  // every carrier unmasked at phase 0, map 0 BPSK and map 1 QPSK, 0x23 valid
  task automatic start_maps();
    set_valid(6'h20);
    set_valid(6'h03);
    if (map_valid != 6'h23 || map_bits[13:0] != 14'(MAP0_BITS) || map_bits[27:14] != 14'(MAP1_BITS) ||
        robo_bits != 14'(ROBO_BITS))
      fail($sformatf("maps counted %0d, %0d and ROBO %0d with MAP_VALID %02h, expected %0d, %0d, %0d and 23",
                     map_bits[13:0], map_bits[27:14], robo_bits, map_valid, MAP0_BITS, MAP1_BITS, ROBO_BITS));
  endtask

  // the words as set up, written back where a write landed, and the counts taken again
  logic [63:0] reference [512];

  task automatic restore_maps();
    bit rewritten;
    rewritten = 1'b0;
    for (int address = 0; address < MASK_BASE + 80; address++) begin
      if (shadow[address] !== reference[address]) begin
        for (int slice = 0; slice < 4; slice++) begin
          bit refused;
          write_slice(address, slice, reference[address][16 * slice +: 16], refused);
          if (refused) fail($sformatf("word %0d could not be written back", address));
        end
        rewritten = 1'b1;
      end
    end
    if (rewritten || map_valid != 6'h23) start_maps();
  endtask

  // ---------------------------------------------------------------------------------------------
  // MAC port, driven just after a MAC edge

  int descriptor_edge = -1;

  task automatic mac_word(input logic [15:0] data, input logic last);
    bit ready;
    mac_valid = 1'b1;
    mac_data = data;
    mac_last = last;
    do begin
      ready = mac_ready;
      @(posedge clk_mac);
      #0.1;
    end while (!ready);
  endtask

  task automatic mac_idle(input int periods);
    mac_valid = 1'b0;
    mac_last = 1'b0;
    repeat (periods) begin
      @(posedge clk_mac);
      #0.1;
    end
  endtask

  // descriptor, 'gap' idle MAC periods, block count 1 and the payload
  task automatic send_frame(input logic [15:0] descriptor, input int gap);
    mac_word(descriptor, 1'b0);
    descriptor_edge = cycle - 1;
    mac_idle(gap);
    mac_word(16'd1, 1'b0);
    for (int i = 0; i < PAYLOAD; i++)
      mac_word(16'(16'h2469 * (i + 3)), i == PAYLOAD - 1);
    mac_idle(1);
  endtask

  task automatic start_case();
    @(posedge clk_mac);
    #0.1;
    taken_count = 0;
    refused_count = 0;
    rx_count = 0;
    check_edge = -1;
    count_edge = -1;
    grant_edge = -1;
  endtask

  task automatic drain_frame();
    int waited;
    waited = 0;
    while ((u_mac_rx.state != STATE_IDLE || !u_mac_rx.fifo_empty || rx_valid) && waited < 200) begin
      step();
      waited++;
    end
    repeat (4) step();
  endtask

  // No ci stream will finish the frame, so a datapath reset ends what the mapper holds of it.
  task automatic datapath_reset();
    clear = 1'b1;
    step();
    clear = 1'b0;
    repeat (4) step();
  endtask

  task automatic expect_frame(input string what, input logic [15:0] descriptor, input bit taken);
    if (taken && (taken_count != 1 || refused_count != 0 || rx_count != PAYLOAD || rx_fields != descriptor[9:0]))
      fail($sformatf("%s: frame %04h taken %0d, refused %0d, %0d rx words, expected taken with %0d words",
                     what, descriptor, taken_count, refused_count, rx_count, PAYLOAD));
    if (!taken && (taken_count != 0 || refused_count != 1 || rx_count != 0))
      fail($sformatf("%s: frame %04h taken %0d, refused %0d, %0d rx words, expected refused",
                     what, descriptor, taken_count, refused_count, rx_count));
  endtask

  task automatic expect_valid(input string what, input logic [5:0] expected);
    if (map_valid !== expected)
      fail($sformatf("%s: MAP_VALID %02h, expected %02h", what, map_valid, expected));
  endtask

  // ---------------------------------------------------------------------------------------------
  // A gap between the descriptor and the block count, with writes in it

  localparam int GAP = 1000;

  task automatic gap_case(input string what, input logic [15:0] descriptor, input int first, input int last,
                          input logic [15:0] data, input bit held, input logic [5:0] valid_after);
    int refusals;
    logic [63:0] earlier [512];
    int words;
    int changed;
    words = 4 * (last - first + 1);
    earlier = shadow;
    case_name = what;
    start_case();
    fork
      send_frame(descriptor, GAP);
      begin
        while (check_edge < 0) step();
        repeat (8) step();
        write_range(first, last, data, refusals);
        if (count_edge >= 0)
          fail($sformatf("%s: the block count came before the writes ended", what));
        if (refusals != (held ? words : 0))
          fail($sformatf("%s: %0d of %0d writes refused, expected %0d", what, refusals, words, held ? words : 0));
        expect_valid({what, ", in the gap"}, valid_after);
        for (int address = first; address <= last; address += 24)
          read_check({what, ", in the gap"}, address, address % 4);
        read_check({what, ", in the gap"}, last, 3);
      end
    join
    drain_frame();
    expect_frame(what, descriptor, 1'b1);
    datapath_reset();
    expect_valid({what, ", after the frame"}, valid_after);
    changed = 0;
    for (int address = first; address <= last; address++)
      changed += int'(shadow[address] !== earlier[address]);
    if (held && changed != 0)
      fail($sformatf("%s: %0d of %0d words changed, where every write should have been refused", what, changed,
                     last - first + 1));
    restore_maps();
  endtask

  task automatic run_gaps();
    $display("gap of %0d MAC periods between the descriptor and the block count", GAP);
    gap_case("map 1's words under a frame on map 1", 16'h0001, 80, 152, 16'h0000, 1'b1, 6'h23);
    gap_case("mask words under a frame on map 1", 16'h0001, MASK_BASE, MASK_BASE + 72, 16'h0000, 1'b1, 6'h23);
    gap_case("mask words under a ROBO frame", 16'h0008, MASK_BASE, MASK_BASE + 72, 16'h0000, 1'b1, 6'h23);
    gap_case("map 0's words under a frame on map 1", 16'h0001, 0, 72, 16'h7777, 1'b0, 6'h22);
    gap_case("map 1's words under a ROBO frame", 16'h0008, 80, 152, 16'h0000, 1'b0, 6'h21);
  endtask

  // ---------------------------------------------------------------------------------------------
  // One write swept across the descriptor and the block count. The edge of its
  // grant is placed against mac_rx's state, read from the bench: CHECK is the
  // judgement, the edge before it pops the descriptor, and count_load pops the
  // block count.

  localparam int PLACES      = 6;
  localparam int PLACE_EARLY = 0;
  localparam int PLACE_POP   = 1;
  localparam int PLACE_CHECK = 2;
  localparam int PLACE_WAIT  = 3;
  localparam int PLACE_COUNT = 4;
  localparam int PLACE_OPEN  = 5;

  string place_names [PLACES] = '{"before the descriptor left the FIFO", "the descriptor's pop",
                                  "CHECK", "COUNT, no block count yet", "COUNT, the block count's pop",
                                  "the frame open"};

  // one slice of one word, under a frame that holds it or not
  localparam int TARGETS = 5;
  string target_names [TARGETS] = '{"map 1 under a frame on map 1", "the mask under a frame on map 1",
                                    "the mask under a ROBO frame", "map 0 under a frame on map 1",
                                    "map 1 under a ROBO frame"};
  logic [15:0] target_descriptor [TARGETS] = '{16'h0001, 16'h0001, 16'h0008, 16'h0001, 16'h0008};
  int          target_word [TARGETS] = '{81, MASK_BASE + 1, MASK_BASE + 1, 1, 81};
  bit          target_own [TARGETS] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};

  // keyed by 1,000 times the gap plus the grant's edge counted from CHECK
  int place_seen [TARGETS][PLACES];
  int relative_seen [int];
  int relative_place [int];
  int relative_landed [int];

  function automatic int place_of(input int grant, input int check, input logic [2:0] state, input logic load);
    if (check < 0 || grant < check - 1) return PLACE_EARLY;
    if (grant == check - 1)             return PLACE_POP;
    if (state == STATE_CHECK)           return PLACE_CHECK;
    if (state == STATE_COUNT)           return load ? PLACE_COUNT : PLACE_WAIT;
    return PLACE_OPEN;
  endfunction

  task automatic sweep_case(input int target, input int gap, input int offset);
    logic [15:0] descriptor;
    int          word;
    bit          refused;
    int          place;
    int          relative;
    bit          held;
    logic [5:0]  valid_after;
    string       what;

    descriptor = target_descriptor[target];
    word = target_word[target];
    case_name = $sformatf("%s, gap %0d, offset %0d", target_names[target], gap, offset);
    start_case();
    fork
      begin
        mac_idle(4);
        send_frame(descriptor, gap);
      end
      begin
        // The descriptor moves at the case's 15th edge. The write is taken 'offset'
        // edges from it and granted at the edge after.
        repeat (15 + offset - 1) step();
        write_slice(word, 0, 16'h0000, refused);
      end
    join

    place = place_of(grant_edge, check_edge, grant_state, grant_count_load);
    relative = check_edge < 0 ? -1000 : grant_edge - check_edge;
    what = $sformatf("%s, gap %0d, grant at edge %0d from CHECK (%s)", target_names[target], gap, relative,
                     place_names[place]);
    held = target_own[target] && place >= PLACE_CHECK;
    valid_after = 6'h23;
    if (!held)
      valid_after = word >= MASK_BASE ? 6'h00 : (word >= 80 ? 6'h21 : 6'h22);

    if (grant_edge < 0)
      fail({what, ": no grant seen"});
    if (refused != held)
      fail($sformatf("%s: write %s, expected %s", what, refused ? "refused" : "landed", held ? "refused" : "landed"));
    drain_frame();
    expect_valid(what, valid_after);
    expect_frame(what, descriptor, held || !target_own[target]);
    datapath_reset();
    read_check(what, word, 0);

    place_seen[target][place]++;
    if (relative > -1000) begin
      relative_seen[1000 * gap + relative]++;
      relative_place[1000 * gap + relative] = place;
      relative_landed[1000 * gap + relative] += int'(!refused);
    end

    restore_maps();
  endtask

  task automatic run_sweep();
    for (int target = 0; target < TARGETS; target++)
      for (int gap = 0; gap < 4; gap += 3)
        for (int offset = -8; offset <= 12 + 3 * gap; offset++)
          sweep_case(target, gap, offset);

    // every place of the grant, for every target
    for (int target = 0; target < TARGETS; target++)
      for (int place = 0; place < PLACES; place++)
        if (place_seen[target][place] == 0)
          fail($sformatf("no write to %s was granted in %s", target_names[target], place_names[place]));

    foreach (relative_seen[key]) begin
      int gap;
      gap = (key + 500) / 1000;
      $display("gap %0d, grant at edge %0d from CHECK: %s, %0d writes, %0d landed", gap, key - 1000 * gap,
               place_names[relative_place[key]], relative_seen[key], relative_landed[key]);
    end
  endtask

  // ---------------------------------------------------------------------------------------------

  int sweeps = 0;

  initial begin
    foreach (shadow[i]) shadow[i] = 'x;
    repeat (5) step();
    rst_n = 1'b1;
    @(posedge clk_mac);
    #0.1;
    rst_mac_n = 1'b1;
    repeat (6) step();

    fill_words(MASK_BASE, MASK_BASE + 72, 16'h8888);
    fill_words(MASK_BASE + 73, MASK_BASE + 79, 16'h0000);
    fill_words(0, 72, 16'h1111);
    fill_words(80, 152, 16'h2222);
    reference = shadow;
    start_maps();

    run_gaps();
    run_sweep();
    foreach (relative_seen[key]) sweeps += relative_seen[key];

    if (errors == 0)
      $display("PASS frame_hold_tb: %0d writes in a gap and %0d swept across the descriptor and block count",
               4 * 73 * 5, sweeps);
    else
      $error("FAIL frame_hold_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("timeout");
    $finish;
  end

endmodule
