// Unit testbench of the counter bank with its gated SRAM
module bank_tb #(
  parameter int STAGE_GATES = 1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 128;
  localparam int RESET_CYCLES = 32;
  localparam int ERROR_LINES = 10;
  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  typedef enum {IDLE, UPDATE, CLEAR, READ} action_t;

  typedef struct {
    longint unsigned issued;
    int word;
    bit half;
    logic [31:0] previous;
  } update_t;

  typedef struct {
    longint unsigned due;
    int word;
    logic [1:0][31:0] low;
    logic [1:0][31:0] high;
    logic [1:0] known;
  } read_t;

  logic        clk = 1'b0;
  logic        test_enable = 1'b0;
  logic        rst = 1'b1;
  logic        upd_valid = 1'b0;
  logic [6:0]  upd_word = '0;
  logic        upd_half = 1'b0;
  logic        clr_valid = 1'b0;
  logic [6:0]  clr_word = '0;
  logic [31:0] clr_value = '0;
  logic        rq_valid = 1'b0;
  logic [6:0]  rq_word = '0;
  logic [63:0] rq_data;

  eacc_bank #(
    .STAGE_GATES(STAGE_GATES)
  ) dut (
    .clk        (clk),
    .test_enable(test_enable),
    .rst        (rst),
    .upd_valid  (upd_valid),
    .upd_word   (upd_word),
    .upd_half   (upd_half),
    .clr_valid  (clr_valid),
    .clr_word   (clr_word),
    .clr_value  (clr_value),
    .rq_valid   (rq_valid),
    .rq_word    (rq_word),
    .rq_data    (rq_data)
  );

  always #0.5 clk = ~clk;

  // After the n-th rising edge the count is n, so inputs driven at a falling edge are taken at cycle + 1
  longint unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Reference of the counters
  // A counter whose update was in flight at a reset may hold any value from its floor up to its count.
  logic [31:0] count [WORDS][2];
  logic [31:0] floor_value [WORDS][2];
  bit          known [WORDS][2];
  logic [31:0] seen [WORDS][2];
  bit          seen_good [WORDS][2];

  update_t recent [$];
  read_t   reads [$];
  longint  last_update = -1000;
  bit      keep_seen = 0;
  int      in_flight = 0;

  // Results of the running test
  string test_name = "start";
  int    errors = 0;
  int    checks = 0;
  int    failed_tests = 0;
  int    passed_tests = 0;

  function automatic void fail(input string message, input bit always_shown = 0);
    errors++;
    if (errors <= ERROR_LINES || always_shown)
      $display("ERROR %s, cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic logic [31:0] plus_one(input logic [31:0] value);
    return (value == FULL) ? FULL : value + 32'd1;
  endfunction

  // Port clock edges against the enables of the cycle before
  logic read_open_before;
  logic write_open_before;
  int   read_edges = 0;
  int   write_edges = 0;
  bit   watch_edges = 0;
  longint unsigned read_edge_total = 0;
  longint unsigned write_edge_total = 0;
  longint unsigned watched_cycles = 0;

  always @(posedge clk) begin
    read_open_before = dut.u_sram.u_macro.ren_in | test_enable;
    write_open_before = dut.u_sram.u_macro.wen_in | test_enable;
  end

  always @(posedge dut.u_sram.u_macro.rclk)
    read_edges++;

  always @(posedge dut.u_sram.u_macro.wclk)
    write_edges++;

  function automatic void check_edges();
    if (watch_edges) begin
      watched_cycles++;
      read_edge_total += longint'(read_edges);
      write_edge_total += longint'(write_edges);
      checks++;
      if ($isunknown({read_open_before, write_open_before}))
        fail("port enable unknown");
      else begin
        if (read_edges != int'(read_open_before))
          fail($sformatf("%0d rclk edges with the read enable and test_enable at %b the cycle before", read_edges,
                         read_open_before));
        if (write_edges != int'(write_open_before))
          fail($sformatf("%0d wclk edges with the write enable and test_enable at %b the cycle before",
                         write_edges, write_open_before));
      end
    end
    read_edges = 0;
    write_edges = 0;
  endfunction

  // Readout data two edges after the request, one whole word
  function automatic void check_reads();
    while (reads.size() > 0 && reads[0].due <= cycle) begin
      read_t entry = reads.pop_front();
      if (entry.due != cycle)
        fail($sformatf("readout of word %0d due at %0d not checked", entry.word, entry.due));
      for (int half = 0; half < 2; half++) begin
        logic [31:0] value = rq_data[32 * half +: 32];
        if (!entry.known[half])
          continue;
        checks++;
        if (keep_seen) begin
          seen[entry.word][half] = value;
          seen_good[entry.word][half] = !$isunknown(value) && value >= entry.low[half] && value <= entry.high[half];
        end
        if ($isunknown(value) || value < entry.low[half] || value > entry.high[half]) begin
          if (entry.low[half] == entry.high[half])
            fail($sformatf("word %0d half %0d read %h, expected %h", entry.word, half, value, entry.high[half]));
          else
            fail($sformatf("word %0d half %0d read %h, expected %h to %h", entry.word, half, value,
                           entry.low[half], entry.high[half]));
        end
      end
    end
  endfunction

  // Every cycle starts idle, with test_enable as the running test asks
  logic test_enable_next = 1'b0;
  bit   test_enable_random = 1'b0;

  task automatic next_cycle();
    @(negedge clk);
    check_reads();
    check_edges();
    upd_valid = 1'b0;
    clr_valid = 1'b0;
    rq_valid = 1'b0;
    test_enable = test_enable_random ? 1'($urandom_range(3, 0) == 0) : test_enable_next;
  endtask

  // One cycle of traffic; the other inputs carry random values while their valid is low
  task automatic act(input action_t action, input int word = 0, input bit half = 0, input logic [31:0] value = 0);
    longint issued;
    next_cycle();
    issued = longint'(cycle) + 1;
    rst = 1'b0;
    upd_word = 7'($urandom);
    upd_half = 1'($urandom);
    clr_word = 7'($urandom);
    clr_value = $urandom;
    rq_word = 7'($urandom);

    case (action)
      UPDATE: begin
        upd_valid = 1'b1;
        upd_word = 7'(word);
        upd_half = half;
        recent.push_back('{issued, word, half, floor_value[word][half]});
        if (recent.size() > 4)
          void'(recent.pop_front());
        count[word][half] = plus_one(count[word][half]);
        floor_value[word][half] = plus_one(floor_value[word][half]);
        last_update = issued;
      end
      CLEAR: begin
        if (issued - last_update < 4)
          $fatal(1, "bench: clear %0d cycles after an update", issued - last_update);
        clr_valid = 1'b1;
        clr_word = 7'(word);
        clr_value = value;
        for (int h = 0; h < 2; h++) begin
          count[word][h] = value;
          floor_value[word][h] = value;
          known[word][h] = 1'b1;
        end
      end
      READ: begin
        read_t entry;
        if (issued - last_update < 4)
          $fatal(1, "bench: readout %0d cycles after an update", issued - last_update);
        rq_valid = 1'b1;
        rq_word = 7'(word);
        entry.due = issued + 2;
        entry.word = word;
        for (int h = 0; h < 2; h++) begin
          entry.low[h] = floor_value[word][h];
          entry.high[h] = count[word][h];
          entry.known[h] = known[word][h];
        end
        reads.push_back(entry);
      end
      default: ;
    endcase
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      act(IDLE);
  endtask

  // Readouts and clears wait until no update is in flight, as control keeps them apart by state
  task automatic drain();
    while (longint'(cycle) + 1 - last_update < 4)
      act(IDLE);
  endtask

  task automatic read_word(input int word);
    drain();
    act(READ, word);
  endtask

  task automatic clear_word(input int word, input logic [31:0] value);
    drain();
    act(CLEAR, word, 0, value);
  endtask

  // Reset held for length cycles; the next action is taken in the first cycle after it
  // Updates issued in the four cycles before the first reset edge have not been written and may be lost.
  task automatic reset_bank(input int length);
    longint first;
    next_cycle();
    first = longint'(cycle) + 1;
    rst = 1'b1;
    foreach (recent[i])
      if (recent[i].issued + 4 >= first) begin
        in_flight++;
        if (recent[i].previous < floor_value[recent[i].word][recent[i].half])
          floor_value[recent[i].word][recent[i].half] = recent[i].previous;
      end
    recent.delete();
    reads.delete();
    repeat (length - 1)
      next_cycle();
    last_update = -1000;
    watch_edges = 1'b1;
  endtask

  task automatic settle();
    idle(8);
  endtask

  function automatic void check_memory();
    for (int word = 0; word < WORDS; word++)
      for (int half = 0; half < 2; half++) begin
        logic [31:0] value = dut.u_sram.u_macro.memory[word][32 * half +: 32];
        if (!known[word][half])
          continue;
        checks++;
        if ($isunknown(value) || value < floor_value[word][half] || value > count[word][half])
          fail($sformatf("memory word %0d half %0d holds %h, expected %h", word, half, value, count[word][half]));
      end
  endfunction

  task automatic test_begin(input string name);
    test_name = name;
    errors = 0;
    checks = 0;
  endtask

  task automatic test_end();
    settle();
    if (errors == 0 && checks > 0) begin
      passed_tests++;
      $display("TEST %s PASS %0d checks", test_name, checks);
    end else begin
      failed_tests++;
      $display("TEST %s FAIL %0d errors in %0d checks", test_name, errors, checks);
    end
  endtask

  // Random traffic
  // Half of the words come from a few hot words, so that updates meet in the forwarding window.
  int hot_words [4] = '{3, 64, 65, 127};

  function automatic int pick_word();
    return ($urandom_range(1, 0) == 0) ? hot_words[$urandom_range(3, 0)] : $urandom_range(WORDS - 1, 0);
  endfunction

  function automatic int pick_gap();
    int draw = $urandom_range(99, 0);
    if (draw < 40)
      return 0;
    if (draw < 55)
      return 1;
    if (draw < 70)
      return 2;
    if (draw < 85)
      return 3;
    if (draw < 95)
      return 4;
    return $urandom_range(8, 5);
  endfunction

  function automatic logic [31:0] pick_value();
    case ($urandom_range(3, 0))
      0: return 32'd0;
      1: return FULL - $urandom_range(6, 0);
      default: return $urandom;
    endcase
  endfunction

  task automatic traffic(input int cycles, input int read_share, input int clear_share);
    longint unsigned stop = cycle + longint'(cycles);
    while (cycle < stop) begin
      int draw = $urandom_range(99, 0);
      if (draw < read_share) begin
        repeat ($urandom_range(4, 1))
          read_word(pick_word());
      end else if (draw < read_share + clear_share) begin
        repeat ($urandom_range(3, 1))
          clear_word(pick_word(), pick_value());
      end else begin
        act(UPDATE, pick_word(), 1'($urandom));
        idle(pick_gap());
      end
    end
  endtask

  task automatic read_all();
    for (int word = 0; word < WORDS; word++)
      read_word(word);
  endtask

  // 1. An access in the first cycle after a reset
  task automatic test_first_cycle();
    test_begin("first_cycle");
    for (int word = 0; word < WORDS; word++)
      clear_word(word, 32'hC300_0000 + word * 32'h0001_0101);
    settle();
    reset_bank(RESET_CYCLES);
    act(READ, 77);
    settle();
    reset_bank(RESET_CYCLES);
    act(UPDATE, 77, 1);
    read_word(77);
    settle();
    reset_bank(RESET_CYCLES);
    act(CLEAR, 78, 0, 32'hDEAD_BEEF);
    read_word(78);
    settle();
    reset_bank(RESET_CYCLES);
    act(UPDATE, 79, 0);
    act(UPDATE, 79, 0);
    act(UPDATE, 79, 1);
    read_word(79);
    settle();
    reset_bank(1);
    act(READ, 80);
    test_end();
  endtask

  // 2. Clear of every word, then readout of every word
  // Each pass starts behind an update of another half, since the write registers keep its half.
  task automatic test_clear_all();
    test_begin("clear_all");
    act(UPDATE, 0, 0);
    for (int word = 0; word < WORDS; word++)
      clear_word(word, {word[7:0], 8'h5C, 8'(~word), 8'hA3});
    for (int word = WORDS - 1; word >= 0; word--)
      read_word(word);
    act(UPDATE, 1, 1);
    for (int word = 0; word < WORDS; word++)
      clear_word(word, 32'd0);
    read_all();
    settle();
    check_memory();
    test_end();
  endtask

  // 3. Updates of one counter closer than the write latency
  task automatic burst(input int word, input int updates, input int gap, input int mode);
    for (int n = 0; n < updates; n++) begin
      case (mode)
        0: act(UPDATE, word, 0);
        1: act(UPDATE, word, 1);
        2: act(UPDATE, word, 1'(n));
        default: begin
          act(UPDATE, word, 1'(n / 2));
        end
      endcase
      if (n < updates - 1)
        idle(gap);
    end
  endtask

  task automatic test_forwarding();
    test_begin("forwarding");
    for (int gap = 0; gap <= 4; gap++)
      for (int updates = 2; updates <= 6; updates++)
        for (int mode = 0; mode < 4; mode++) begin
          int word = 10 + mode;
          clear_word(word, $urandom_range(32'h7FFF_FFFF, 0));
          burst(word, updates, gap, mode);
          read_word(word);
        end

    // A counter between updates of its other half and of the same half of other words
    for (int gap = 0; gap <= 4; gap++) begin
      clear_word(20, 32'd100);
      clear_word(21, 32'd200);
      act(UPDATE, 20, 0);
      idle(gap);
      act(UPDATE, 20, 1);
      act(UPDATE, 21, 0);
      act(UPDATE, 20, 0);
      idle(gap);
      act(UPDATE, 21, 0);
      act(UPDATE, 20, 0);
      read_word(20);
      read_word(21);
    end

    // Uneven spacing inside the window
    for (int n = 0; n < 40; n++) begin
      int word = 30 + n % 3;
      clear_word(word, $urandom);
      repeat ($urandom_range(12, 3)) begin
        act(UPDATE, ($urandom_range(1, 0) == 1) ? word : word + 8, 1'($urandom_range(3, 0) == 0));
        idle($urandom_range(4, 0));
      end
      read_word(word);
      read_word(word + 8);
    end
    settle();
    check_memory();
    test_end();
  endtask

  // 4. Long random traffic
  task automatic test_random();
    test_begin("random");
    traffic(30000, 12, 6);
    settle();
    check_memory();
    test_end();
  endtask

  // 5. Saturation at all ones
  task automatic test_saturation();
    logic [31:0] starts [6] = '{32'hFFFF_FFFE, 32'hFFFF_FFFD, 32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'h7FFF_FFFF,
                                32'hFFFE_FFFF};
    test_begin("saturation");
    for (int n = 0; n < 6; n++)
      for (int gap = 0; gap <= 4; gap++) begin
        int word = 40 + gap;
        clear_word(word, starts[n]);
        burst(word, 6, gap, 0);
        burst(word, 2, gap, 1);
        read_word(word);
      end
    clear_word(50, 32'h0000_FFFF);
    act(UPDATE, 50, 1);
    read_word(50);
    settle();
    check_memory();
    test_end();
  endtask

  // 6. Resets in mid-traffic, each taken with updates in flight at another stage
  task automatic test_reset_traffic();
    int lengths [6] = '{RESET_CYCLES, 1, RESET_CYCLES, 2, RESET_CYCLES, RESET_CYCLES};
    longint unsigned lost = 0;
    test_begin("reset_traffic");
    in_flight = 0;
    for (int n = 0; n < 6; n++) begin
      traffic($urandom_range(400, 50), 10, 0);
      clear_word(hot_words[n % 4], $urandom_range(1_000_000, 0));
      repeat (4)
        act(UPDATE, hot_words[n % 4], 1'(n));
      idle(n % 5);
      reset_bank(lengths[n]);

      // Words read back within their range are taken as the new reference
      foreach (seen_good[word, half])
        seen_good[word][half] = 1'b0;
      keep_seen = 1'b1;
      read_all();
      settle();
      keep_seen = 1'b0;
      for (int word = 0; word < WORDS; word++)
        for (int half = 0; half < 2; half++)
          if (seen_good[word][half]) begin
            lost += longint'(count[word][half]) - longint'(seen[word][half]);
            count[word][half] = seen[word][half];
            floor_value[word][half] = count[word][half];
          end
    end
    $display("NOTE reset_traffic: %0d updates in flight at the resets, %0d of them lost", in_flight, lost);
    traffic(3000, 10, 5);
    settle();
    check_memory();
    test_end();
  endtask

  // 7. Port clock edges in scan shift and in function
  task automatic test_gate_edges();
    longint unsigned read_before;
    longint unsigned write_before;
    longint unsigned cycles_before;
    test_begin("gate_edges");

    test_enable_next = 1'b1;
    act(IDLE);
    read_before = read_edge_total;
    write_before = write_edge_total;
    cycles_before = watched_cycles;
    idle(20);
    traffic(1500, 12, 6);
    settle();
    test_enable_next = 1'b0;
    act(IDLE);
    if (read_edge_total - read_before != watched_cycles - cycles_before
        || write_edge_total - write_before != watched_cycles - cycles_before)
      fail($sformatf("test_enable high: %0d rclk and %0d wclk edges in %0d cycles", read_edge_total - read_before,
                     write_edge_total - write_before, watched_cycles - cycles_before), 1);

    read_before = read_edge_total;
    write_before = write_edge_total;
    cycles_before = watched_cycles;
    traffic(1500, 12, 6);
    settle();
    if (read_edge_total == read_before || write_edge_total == write_before
        || read_edge_total - read_before >= watched_cycles - cycles_before
        || write_edge_total - write_before >= watched_cycles - cycles_before)
      fail($sformatf("test_enable low: %0d rclk and %0d wclk edges in %0d cycles, expected some and fewer",
                     read_edge_total - read_before, write_edge_total - write_before, watched_cycles - cycles_before),
           1);

    // test_enable at random, a quarter of the cycles high
    test_enable_random = 1'b1;
    traffic(1500, 12, 6);
    test_enable_random = 1'b0;
    settle();
    check_memory();
    test_end();
  endtask

  initial begin
    fork
      begin
        #20ms;
        $display("BANK FAIL time-out in %s", test_name);
        $finish;
      end
    join_none

    for (int word = 0; word < WORDS; word++) begin
      known[word] = '{0, 0};
      count[word] = '{0, 0};
      floor_value[word] = '{0, 0};
    end
    reset_bank(RESET_CYCLES);

    test_first_cycle();
    test_clear_all();
    test_forwarding();
    test_random();
    test_saturation();
    test_reset_traffic();
    test_gate_edges();

    $display("BANK %s, %0d tests passed, %0d failed, %0d cycles, STAGE_GATES %0d",
             failed_tests == 0 ? "PASS" : "FAIL", passed_tests, failed_tests, cycle, STAGE_GATES);
    $finish;
  end

endmodule
