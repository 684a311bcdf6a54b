// Register bookkeeping of the testbench
package eacc_tb_pkg;
  import eacc_model_pkg::*;

  localparam int EVENT_MARGIN = 8;
  localparam int RESUME_BOUND = 600;

  // A change of the sample domain's settings, open over the cycles in which
  // it may land
  class front_change;
    front_event_t change;
    int open;
    int close;
    bit optional;
    bit resume;
    int number;
    string name;
  endclass

  // A change that only accumulation sees, of the ACC_FORCE copy or of the
  // RUN state, open over the cycles in which it may land
  class store_change;
    bit run;
    bit value;
    int open;
    int close;
    bit optional;
    bit until_decisions;
    bit at_once;
    bit started;
    string name;
  endclass

  // Store model of one landing of each such change
  class store_candidate extends eacc_store_model;
    bit running;
    longint unsigned forced_cycles;
    longint unsigned forced_levels;
    string landings;

    function new(input int lane_count);
      super.new(lane_count);
      running = 0;
      forced_cycles = 0;
      forced_levels = 0;
      landings = "";
    endfunction

    function store_candidate copy();
      store_candidate self = this;
      store_candidate other = new self;
      return other;
    endfunction

    function void clear_statistics();
      super.clear_statistics();
      forced_cycles = 0;
      forced_levels = 0;
    endfunction

    function longint unsigned key();
      longint unsigned h = 64'hCBF2_9CE4_8422_2325;
      h = (h ^ longint'({acc_force, running, last_acc, lfsr, 8'(pointer)})) * 64'h0000_0100_0000_01B3;
      h = (h ^ longint'(lane_updates)) * 64'h0000_0100_0000_01B3;
      h = (h ^ longint'(level_updates)) * 64'h0000_0100_0000_01B3;
      h = (h ^ longint'(acc_cycles)) * 64'h0000_0100_0000_01B3;
      return h;
    endfunction

    function bit same(input store_candidate other);
      if (acc_force != other.acc_force || running != other.running || last_acc != other.last_acc || lfsr != other.lfsr
          || pointer != other.pointer || known != other.known)
        return 0;
      if (lane_updates != other.lane_updates || crossing_updates != other.crossing_updates
          || level_updates != other.level_updates || acc_cycles != other.acc_cycles
          || forced_cycles != other.forced_cycles || forced_levels != other.forced_levels)
        return 0;
      return other.same_counts(count);
    endfunction

    function bit same_counts(input int unsigned values [SRAMS][2 * WORDS]);
      for (int s = 0; s < SRAMS; s++)
        for (int n = 0; n < 2 * WORDS; n++)
          if (count[s][n] != values[s][n])
            return 0;
      return 1;
    endfunction
  endclass

  // Register file as software sees it, and the changes on their way
  class bench_book;
    logic [31:0] shadow [14];
    int lanes = 8;
    store_candidate stores [$];
    front_change pending [$];
    front_change write_entry;
    int write_margin;
    store_change store_pending [$];
    store_change force_entry;
    bit force_at_once;

    function void shadow_defaults();
      for (int a = 0; a < 14; a++)
        shadow[a] = register_default(a[7:0], lanes);
    endfunction

    function void store_settings();
      foreach (stores[s]) begin
        stores[s].step = int'(shadow[REG_UI_STEP][15:0]);
        stores[s].ui_length = int'(shadow[REG_UI_LENGTH][12:0]);
        stores[s].plane_map = {shadow[REG_PLANE_MAP1][17:0], shadow[REG_PLANE_MAP0][29:0]};
        stores[s].clear_value = shadow[REG_CLEAR_VALUE];
      end
    endfunction

    // The copy of ACC_FORCE reaches the qualifier some cycles after the
    // samples of its capture, so a change may act on captures taken a little
    // before its request
    function store_change open_store_change(input bit run, input bit value, input string name, input int index);
      store_change entry = new();
      entry.run = run;
      entry.value = value;
      entry.open = index + 1 - EVENT_MARGIN;
      entry.close = 1 << 30;
      entry.name = name;
      store_pending.push_back(entry);
      return entry;
    endfunction

    function bit force_possible();
      if (shadow[REG_CONTROL][1])
        return 1;
      foreach (stores[s])
        if (stores[s].acc_force)
          return 1;
      foreach (store_pending[e])
        if (!store_pending[e].run && store_pending[e].value)
          return 1;
      return 0;
    endfunction

    function front_change open_change(input front_event_t change, input bit optional, input bit resume,
                                      input string name, input int index);
      front_change entry = new();
      int unsigned used = 0;
      foreach (pending[e])
        used |= 1 << pending[e].number;
      entry.number = 0;
      while ((used >> entry.number) & 1)
        entry.number++;
      entry.change = change;
      entry.open = index + 1;
      entry.close = 1 << 30;
      entry.optional = optional;
      entry.resume = resume;
      entry.name = name;
      pending.push_back(entry);
      return entry;
    endfunction

    function void close_change(input front_change entry, input int margin, input int index);
      entry.close = index + margin;
    endfunction

    function front_event_t resume_change(input bit defaults);
      front_event_t change = '0;
      change.set_deciding = 1;
      change.deciding = 1;
      if (defaults) begin
        change.set_step = 1;
        change.step = 16'h8000;
        change.set_gain = 1;
        change.gain = 3'd2;
      end
      return change;
    endfunction

    function void write_begin(input logic [7:0] address, input logic [31:0] value, input int index);
      front_event_t change = '0;
      logic [31:0] masked;
      write_entry = null;
      force_entry = null;
      write_margin = EVENT_MARGIN;
      masked = value & register_mask(address);
      case (address)
        REG_CONTROL: begin
          if (masked[0] != shadow[REG_CONTROL][0]) begin
            change.set_deciding = 1;
            change.deciding = masked[0];
            write_entry = open_change(change, 0, masked[0], masked[0] ? "channel enable" : "channel disable",
                                      index);
            if (masked[0])
              write_margin = RESUME_BOUND;
          end
          if (masked[1] != shadow[REG_CONTROL][1]) begin
            force_entry = open_store_change(0, masked[1], masked[1] ? "ACC_FORCE set" : "ACC_FORCE clear", index);
            force_entry.at_once = force_at_once;
          end
        end
        REG_UI_STEP:
          if (masked[15:0] != shadow[REG_UI_STEP][15:0]) begin
            change.set_step = 1;
            change.step = masked[15:0];
            write_entry = open_change(change, 0, 0, "UI_STEP write", index);
          end
        REG_LOOP_GAIN:
          if (masked[2:0] != shadow[REG_LOOP_GAIN][2:0]) begin
            change.set_gain = 1;
            change.gain = masked[2:0];
            write_entry = open_change(change, 0, 0, "LOOP_GAIN write", index);
          end
        REG_COMMAND:
          if (value[4:0] == CMD_LOAD_LEVELS[4:0]) begin
            change.load = 1;
            for (int k = 0; k < 4; k++)
              change.level_init[10 * k +: 10] = shadow[REG_LEVEL_INIT0 + k][9:0];
            write_entry = open_change(change, 0, 0, "LOAD_LEVELS", index);
          end
        default: ;
      endcase
    endfunction

    // The copy of ACC_FORCE is held before the acknowledge rises
    function void write_end(input front_change entry, input int margin, input store_change store_entry,
                            input logic [7:0] address, input logic [31:0] value, input bit done, input int index,
                            input int ack_index);
      if (store_entry != null) begin
        store_entry.optional = !done;
        store_entry.close = done ? ack_index : index + EVENT_MARGIN;
      end
      if (!done) begin
        if (entry != null) begin
          entry.optional = 1;
          close_change(entry, EVENT_MARGIN, index);
        end
        return;
      end

      // A write is acknowledged only after the refresh that follows a reset
      foreach (store_pending[e])
        if (store_pending[e].until_decisions && store_pending[e].open <= index
            && store_pending[e].close > index + EVENT_MARGIN)
          store_pending[e].close = index + EVENT_MARGIN;
      if (entry != null)
        close_change(entry, margin, index);
      if (register_mask(address) != 0)
        shadow[address] = value & register_mask(address);
      store_settings();
    endfunction
  endclass

endpackage

// Self-checking top-level testbench of eacc
module eacc_tb;
  import eacc_model_pkg::*;
  import eacc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Limits and margins, in cycles of the named clock
  localparam int CFG_RESET_REACH = 70;
  localparam int ACC_DELAY = 6;
  localparam int INPUTS = 64;
  localparam int CFG_TIMEOUT = 400;
  localparam int SMP_RESET_MIN = 32;
  localparam int RD_RESET_MIN = 8;
  localparam int CFG_RESET_MIN = 4;
  localparam int HYPOTHESES_MAX = 400;
  localparam int STORES_MAX = 400;

  localparam int GEN_WAVE = 0;
  localparam int GEN_CYCLE = 1;
  localparam int GEN_QUIET = 2;
  localparam int GEN_MANUAL = 3;
  localparam int GEN_TRACK = 4;

  localparam int ACC_OFF = 0;
  localparam int ACC_ON = 1;
  localparam int ACC_PERIODIC = 2;
  localparam int ACC_ISOLATED = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;

  // Clocks
  real smp_period;
  real rd_period = 1.0;
  real cfg_period = 10.0;
  logic smp_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic cfg_clk = 1'b0;

  // Ports
  logic         smp_rst_n = 1'b0;
  logic [319:0] smp_data = '0;
  logic [15:0]  smp_phase = '0;
  logic         smp_acc = 1'b0;
  logic [63:0]  dec_data;
  logic [31:0]  dec_valid;
  logic         rd_rst_n = 1'b0;
  logic [63:0]  rd_data;
  logic         rd_valid;
  logic         rd_ready = 1'b0;
  logic         rd_last;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  eacc dut (
    .smp_clk   (smp_clk),
    .smp_rst_n (smp_rst_n),
    .smp_data  (smp_data),
    .smp_phase (smp_phase),
    .smp_acc   (smp_acc),
    .dec_data  (dec_data),
    .dec_valid (dec_valid),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_last   (rd_last),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 0.6667;
    fork
      forever #(smp_period / 2.0) smp_clk = ~smp_clk;
      begin
        #(0.17);
        forever #(rd_period / 2.0) rd_clk = ~rd_clk;
      end
      begin
        #(1.3);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join
  end

  // Failures
  int errors = 0;
  int printed = 0;
  int decision_errors = 0;

  function automatic void fail(input string message);
    errors++;
    printed++;
    if (printed <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (printed == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // Repeated mismatches of one kind print their first few lines only
  function automatic void fail_repeated(inout int count, input int shown, input string message);
    count++;
    if (count <= shown)
      fail(message);
    else
      errors++;
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // Random streams: 0 stimulus, 1 readout backpressure, 2 test sequence
  longint unsigned random_state [3];

  function automatic longint unsigned mix64(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned draw(input int stream);
    longint unsigned value;
    random_state[stream] += 64'h9E37_79B9_7F4A_7C15;
    value = mix64(random_state[stream]);
    return value[31:0];
  endfunction

  function automatic int draw_range(input int stream, input int low, input int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  // Counts used as loop bounds. They are variables so that the simulator
  // keeps these loops, which call tasks, as loops instead of unrolling them.
  int register_count = 16;
  int time_bins = 32;
  int amplitude_bins = 64;
  int level_count = 4;
  int class_count = 16;
  int write_offsets = 8;
  int readout_offsets = 6;
  int random_trials = 4;
  int force_segments = 2;
  int force_reset_kinds = 3;

  // Register file as software sees it
  bench_book book = new();
  int lanes = 8;
  store_candidate store;

  // Model states, one for each cycle at which a pending change may have landed
  bit model_run = 0;
  int capture_index = 0;
  bit trace = 0;
  int observe_after = 1 << 30;
  eacc_front_model hypotheses [$];
  int store_reset_at = -1;
  bit store_checked = 1;
  int unresolved_reports = 0;
  longint unsigned decided_slots = 0;
  int last_decided_capture = -1;
  int first_decided_after = 1 << 30;
  int first_decided_capture = -1;

  //--------------------------------------------------------------------------
  // Sample stimulus
  //--------------------------------------------------------------------------

  int gen_mode = GEN_QUIET;
  real gen_step = 0.5;
  real gen_offset_ppm = 0.0;
  real gen_spread_ppm = 0.0;
  int gen_spread_period = 1000;
  real gen_phase = 16.0;
  int gen_level [4] = '{128, 384, 640, 896};
  int gen_noise = 0;
  int gen_pattern [$];
  int gen_quiet = 384;
  logic [319:0] gen_manual_data = '0;
  logic [15:0] gen_manual_phase = '0;
  int gen_probe_start = -1000;
  int gen_acc_mode = ACC_OFF;
  int gen_acc_period = 4;
  int gen_acc_gap = 0;
  bit gen_split = 0;
  longint unsigned gen_symbol_seed = 1;

  logic [319:0] in_data [INPUTS];
  logic [15:0] in_phase [INPUTS];
  bit in_acc [INPUTS];
  bit in_run [INPUTS];
  bit in_wave [INPUTS];
  real in_phi [INPUTS];
  real in_step [INPUTS];
  longint unsigned acc_cycles_driven = 0;
  bit span_counting = 0;
  int span_captures = 0;
  int ui_first = -1;
  real window_phi_first = 0.0;

  function automatic int input_slot(input int index);
    return ((index % INPUTS) + INPUTS) % INPUTS;
  endfunction

  function automatic int symbol_of(input longint ui);
    longint unsigned hashed;
    longint length;
    int place;
    length = longint'(gen_pattern.size());
    if (length > 0) begin
      place = int'(ui % length);
      return gen_pattern[place];
    end
    hashed = mix64(longint'(ui) ^ gen_symbol_seed);
    return int'(hashed[1:0]);
  endfunction

  function automatic int clamp_sample(input int value);
    if (value < 0)
      return 0;
    if (value > 1023)
      return 1023;
    return value;
  endfunction

  function automatic int noise_value();
    if (gen_noise == 0)
      return 0;
    return draw_range(0, -gen_noise, gen_noise);
  endfunction

  function automatic int wave_value(input real phi);
    longint ui;
    real fraction;
    real value;
    int current;
    int previous;
    ui = longint'($floor(phi));
    fraction = phi - real'(ui);
    current = gen_level[symbol_of(ui)];
    previous = gen_level[symbol_of(ui - 1)];
    if (fraction < 0.25)
      value = real'(previous) + real'(current - previous) * fraction / 0.25;
    else
      value = real'(current);
    return clamp_sample(int'($floor(value)) + noise_value());
  endfunction

  function automatic real cycle_step(input int index);
    real ppm;
    int place;
    real half;
    ppm = gen_offset_ppm;
    if (gen_spread_ppm != 0.0) begin
      place = index % gen_spread_period;
      half = real'(gen_spread_period) / 2.0;
      if (real'(place) < half)
        ppm -= gen_spread_ppm * real'(place) / half;
      else
        ppm -= gen_spread_ppm * (real'(gen_spread_period) - real'(place)) / half;
    end
    return gen_step * (1.0 + ppm * 1.0e-6);
  endfunction

  // A sample value at which no decided sample votes: the level, in sample
  // units, that the next capture is sliced against, if it lies inside its
  // own decision range
  function automatic int quiet_value();
    int level [4];
    int limit [3];
    int value;
    level = hypotheses[0].history[5];
    for (int k = 0; k < 3; k++)
      limit[k] = (level[k] + level[k + 1]) >> 7;
    value = level[1] >> 6;
    if (!(value >= limit[0] && value < limit[1]))
      value = level[2] >> 6;
    return value;
  endfunction

  function automatic void generate_capture(input int index);
    int slot;
    real step;
    logic [319:0] data;
    logic [15:0] phase;
    bit acc;
    int value;

    slot = input_slot(index);
    step = cycle_step(index);

    case (gen_acc_mode)
      ACC_ON:       acc = 1;
      ACC_PERIODIC: acc = (index % gen_acc_period) == 0;
      ACC_ISOLATED: begin
        acc = gen_acc_gap >= 3 && (draw(0) % 5) == 0;
        gen_acc_gap = acc ? 0 : gen_acc_gap + 1;
      end
      default:      acc = 0;
    endcase

    phase = 16'(int'($floor((gen_phase - $floor(gen_phase)) * 65536.0)));
    case (gen_mode)
      GEN_MANUAL: begin
        data = gen_manual_data;
        if (index == gen_probe_start)
          data = {32{10'd1023}};
        else if (index > gen_probe_start && index <= gen_probe_start + 16)
          data = {32{10'd776}};
        phase = gen_manual_phase;
      end
      GEN_QUIET:
        for (int i = 0; i < SLOTS; i++)
          data[10 * i +: 10] = 10'(gen_quiet);
      GEN_TRACK: begin
        gen_quiet = quiet_value();
        for (int i = 0; i < SLOTS; i++)
          data[10 * i +: 10] = 10'(gen_quiet);
      end
      GEN_CYCLE: begin
        value = clamp_sample(gen_level[draw(0) % 4] + noise_value());
        for (int i = 0; i < SLOTS; i++)
          data[10 * i +: 10] = 10'(value);
      end
      default:
        for (int i = 0; i < SLOTS; i++) begin
          value = wave_value(gen_phase + real'(i) * step);
          if (gen_split)
            value = acc ? 512 + value / 2 : value / 2;
          data[10 * i +: 10] = 10'(value);
        end
    endcase

    in_data[slot] = data;
    in_phase[slot] = phase;
    in_acc[slot] = acc;
    in_run[slot] = model_run;
    in_wave[slot] = gen_mode == GEN_WAVE;
    in_phi[slot] = gen_phase;
    in_step[slot] = step;
    if (index == ui_first)
      window_phi_first = gen_phase;
    gen_phase += 32.0 * step;
    if (acc)
      acc_cycles_driven++;
    if (span_counting)
      span_captures++;

    smp_data = data;
    smp_phase = phase;
    smp_acc = acc;
  endfunction

  //--------------------------------------------------------------------------
  // Decision checking against the model
  //
  // The sample domain takes a register write, a command or the end of a reset
  // at a cycle that the crossing makes uncertain by a few cycles. We keep one
  // model state for each cycle at which a pending change may have landed, and
  // drop those that disagree with the decisions seen at the ports.
  //--------------------------------------------------------------------------

  always @(posedge smp_clk)
    capture_index <= capture_index + 1;

  function automatic eacc_front_model fresh_front();
    eacc_front_model front = new();
    front.step = int'(book.shadow[REG_UI_STEP][15:0]);
    front.gain = int'(book.shadow[REG_LOOP_GAIN][2:0]);
    front.deciding = 0;
    return front;
  endfunction

  function automatic void merge_hypotheses(input int index);
    eacc_front_model kept [$];
    eacc_front_model seen [longint unsigned][$];
    longint unsigned digest;
    bit duplicate;
    foreach (hypotheses[h]) begin
      digest = hypotheses[h].key(index, ACC_DELAY + 2);
      duplicate = 0;
      if (seen.exists(digest)) begin
        eacc_front_model group [$];
        group = seen[digest];
        foreach (group[g])
          if (group[g].same(hypotheses[h], index, ACC_DELAY + 2))
            duplicate = 1;
      end
      if (!duplicate) begin
        eacc_front_model group [$];
        if (seen.exists(digest))
          group = seen[digest];
        group.push_back(hypotheses[h]);
        seen[digest] = group;
        kept.push_back(hypotheses[h]);
      end
    end
    hypotheses = kept;
  endfunction

  function automatic void step_front(input int index);
    eacc_front_model kept [$];
    eacc_front_model copy;
    int count;
    int number;

    // Close the windows that have passed
    for (int e = book.pending.size() - 1; e >= 0; e--)
      if (index > book.pending[e].close) begin
        number = book.pending[e].number;
        if (!book.pending[e].optional) begin
          kept.delete();
          foreach (hypotheses[h])
            if ((hypotheses[h].applied >> number) & 1)
              kept.push_back(hypotheses[h]);
          if (kept.size() == 0) begin
            fail($sformatf("%s did not act on the decisions within its bound", book.pending[e].name));
            foreach (hypotheses[h])
              hypotheses[h].apply(book.pending[e].change, number);
          end else
            hypotheses = kept;
        end
        foreach (hypotheses[h])
          hypotheses[h].applied &= ~(32'd1 << number);
        book.pending.delete(e);
      end

    // A change that every state has taken needs no more forks
    for (int e = book.pending.size() - 1; e >= 0; e--)
      if (index > book.pending[e].open && book.pending[e].close < (1 << 30)) begin
        bit all = 1;
        foreach (hypotheses[h])
          if (!((hypotheses[h].applied >> book.pending[e].number) & 1))
            all = 0;
        if (all) begin
          foreach (hypotheses[h])
            hypotheses[h].applied &= ~(32'd1 << book.pending[e].number);
          book.pending.delete(e);
        end
      end

    // A state for each cycle at which an open change may land
    foreach (book.pending[e])
      if (index >= book.pending[e].open) begin
        count = hypotheses.size();
        for (int h = 0; h < count; h++)
          if (!((hypotheses[h].applied >> book.pending[e].number) & 1)) begin
            copy = hypotheses[h].copy();
            copy.apply(book.pending[e].change, book.pending[e].number);
            hypotheses.push_back(copy);
          end
      end

    foreach (hypotheses[h])
      hypotheses[h].capture(in_data[input_slot(index)], in_phase[input_slot(index)], index);
    merge_hypotheses(index);
    if (hypotheses.size() > HYPOTHESES_MAX) begin
      fail($sformatf("bench: %0d model states open at once", hypotheses.size()));
      hypotheses = hypotheses[0:HYPOTHESES_MAX - 1];
    end
  endfunction

  // Per true UI counting
  bit ui_counting = 0;
  int ui_last = 1 << 30;
  int ui_count [longint];
  bit symbol_counting = 0;
  longint unsigned symbol_total = 0;
  longint unsigned symbol_wrong = 0;
  longint unsigned decision_seen [4];

  function automatic void count_decisions(input int index, input logic [31:0] valid, input logic [63:0] data);
    int slot = input_slot(index);
    real phi;
    longint ui;
    if (!in_wave[slot])
      return;
    for (int i = 0; i < SLOTS; i++)
      if (valid[i]) begin
        phi = in_phi[slot] + real'(i) * in_step[slot];
        ui = longint'($floor(phi));
        if (ui_counting && index >= ui_first && index <= ui_last) begin
          if (ui_count.exists(ui))
            ui_count[ui]++;
          else
            ui_count[ui] = 1;
        end
        if (symbol_counting) begin
          symbol_total++;
          if (int'(data[2 * i +: 2]) != symbol_of(ui))
            symbol_wrong++;
          decision_seen[data[2 * i +: 2]]++;
        end
      end
  endfunction

  function automatic void observe(input int index);
    logic [31:0] valid;
    logic [63:0] data;
    eacc_front_model kept [$];
    valid = dec_valid;
    data = dec_data;
    if (capture_index <= observe_after || index < 0)
      return;
    if ($isunknown(valid) || $isunknown(data)) begin
      fail($sformatf("dec_valid or dec_data unknown (%h %h)", valid, data));
      return;
    end
    foreach (hypotheses[h])
      if (hypotheses[h].valid_at(index) == valid && hypotheses[h].data_at(index) == data)
        kept.push_back(hypotheses[h]);
    if (kept.size() == 0)
      fail_repeated(decision_errors, 12, $sformatf("decisions of capture %0d: model valid %h data %h, port valid %h data %h",
                    index, hypotheses[0].valid_at(index), hypotheses[0].data_at(index), valid, data));
    else
      hypotheses = kept;
    if (valid != 0) begin
      last_decided_capture = index;
      if (first_decided_capture < 0 && index >= first_decided_after)
        first_decided_capture = index;
    end
    decided_slots += $countones(valid);
    count_decisions(index, valid, data);
  endfunction

  //--------------------------------------------------------------------------
  // Store models
  //
  // A change of ACC_FORCE, or RUN and STOP while it may be set, changes what
  // is counted but not the decisions, so the ports cannot tell us where it
  // landed. We keep one store model for each cycle at which it may have
  // landed, and the next frame read out picks those that match it.
  //--------------------------------------------------------------------------

  function automatic bit store_landed(input store_candidate candidate, input store_change entry);
    return entry.run ? candidate.running == entry.value : candidate.acc_force == entry.value;
  endfunction

  function automatic void store_land(input store_candidate candidate, input store_change entry, input int index);
    if (entry.run)
      candidate.running = entry.value;
    else
      candidate.acc_force = entry.value;
    candidate.landings = {candidate.landings, $sformatf(" %s at %0d", entry.name, index - entry.open)};
  endfunction

  bit stores_touched = 0;

  // Returns whether a RUN or STOP change is open at this capture
  function automatic bit step_stores(input int index, input bit deciding);
    store_candidate kept [$];
    store_candidate copy;
    store_change entry;
    int count;
    bit run_open = 0;

    // The refresh after a reset lands before decisions resume
    for (int e = book.store_pending.size() - 1; e >= 0; e--) begin
      entry = book.store_pending[e];
      if (entry.until_decisions && deciding && index >= entry.open && entry.close >= index)
        entry.close = index - 1;
      if (index > entry.close) begin
        if (!entry.optional) begin
          kept.delete();
          foreach (book.stores[s])
            if (store_landed(book.stores[s], entry))
              kept.push_back(book.stores[s]);
          if (kept.size() == 0) begin
            fail($sformatf("bench: no store model in which %s landed", entry.name));
            foreach (book.stores[s])
              store_land(book.stores[s], entry, index);
          end else
            book.stores = kept;
        end
        book.store_pending.delete(e);
        stores_touched = 1;
      end
    end

    foreach (book.store_pending[e]) begin
      entry = book.store_pending[e];
      if (index < entry.open)
        continue;
      if (!entry.started) begin
        entry.started = 1;
        if (entry.run)
          foreach (book.stores[s])
            book.stores[s].running = !entry.value;
        if (entry.at_once)
          foreach (book.stores[s])
            store_land(book.stores[s], entry, index);
      end
      if (entry.run)
        run_open = 1;
      stores_touched = 1;
      count = book.stores.size();
      for (int s = 0; s < count; s++)
        if (!store_landed(book.stores[s], entry)) begin
          copy = book.stores[s].copy();
          store_land(copy, entry, index);
          book.stores.push_back(copy);
        end
    end
    return run_open;
  endfunction

  function automatic void merge_stores();
    store_candidate kept [$];
    int seen [longint unsigned][$];
    longint unsigned digest;
    bit duplicate;
    stores_touched = 0;
    if (book.stores.size() < 2)
      return;
    foreach (book.stores[s]) begin
      int group [$];
      digest = book.stores[s].key();
      duplicate = 0;
      if (seen.exists(digest)) begin
        group = seen[digest];
        foreach (group[g])
          if (kept[group[g]].same(book.stores[s]))
            duplicate = 1;
      end
      if (!duplicate) begin
        group.push_back(kept.size());
        seen[digest] = group;
        kept.push_back(book.stores[s]);
      end
    end
    if (kept.size() > STORES_MAX) begin
      fail($sformatf("bench: %0d store models open at once", kept.size()));
      kept = kept[0:STORES_MAX - 1];
    end
    book.stores = kept;
  endfunction

  function automatic void stores_clear();
    foreach (book.stores[s])
      book.stores[s].clear();
    stores_touched = 1;
  endfunction

  function automatic void stores_clear_statistics();
    foreach (book.stores[s])
      book.stores[s].clear_statistics();
    stores_touched = 1;
  endfunction

  // Samples taken while decisions are held off are not accumulated, so their
  // qualifier does not step the level-histogram pointer. ACC_FORCE steps it
  // in every RUN cycle.
  function automatic void accumulate(input int index);
    int slot;
    bit relevant;
    bit acc;
    bit deciding;
    bit run_open;
    bit run;
    longint unsigned levels;
    if (store == null || index < 0)
      return;
    if (index == store_reset_at) begin
      foreach (book.stores[s])
        book.stores[s].reset();
      stores_touched = 1;
    end
    slot = input_slot(index);
    deciding = hypotheses[0].deciding_at(index);
    run_open = step_stores(index, deciding);
    relevant = in_acc[slot] || in_acc[input_slot(index - 1)] || book.force_possible();
    if (relevant && store_checked)
      foreach (hypotheses[h])
        if (hypotheses[h].valid_at(index) != hypotheses[0].valid_at(index)
            || hypotheses[h].slice_at(index) != hypotheses[0].slice_at(index)) begin
          if (unresolved_reports++ < 5)
            fail($sformatf("bench: capture %0d accumulated while the model is unresolved", index));
          break;
        end
    acc = in_acc[slot] && deciding;
    foreach (book.stores[s]) begin
      store_candidate candidate = book.stores[s];
      run = run_open ? candidate.running : in_run[slot];
      levels = candidate.level_updates;
      candidate.cycle(in_data[slot], hypotheses[0].valid_at(index), hypotheses[0].slice_at(index), acc, run);
      if (run && candidate.acc_force && !acc) begin
        candidate.forced_cycles++;
        if (candidate.level_updates != levels)
          candidate.forced_levels++;
      end
    end
    if (stores_touched)
      merge_stores();
    store = book.stores[0];
  endfunction

  always @(negedge smp_clk) begin
    observe(capture_index - 3);
    generate_capture(capture_index + 1);
    step_front(capture_index + 1);
    accumulate(capture_index + 1 - ACC_DELAY);
  end

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(negedge smp_clk);
  endtask

  task automatic wait_rd(input int cycles);
    repeat (cycles) @(negedge rd_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  // Waits until no change is pending and one model state is left
  task automatic settle_model(input int limit);
    int waited = 0;
    while ((book.pending.size() != 0 || hypotheses.size() != 1) && waited < limit) begin
      wait_smp(1);
      waited++;
    end
    if (book.pending.size() != 0 || hypotheses.size() != 1) begin
      fail($sformatf("bench: model not resolved after %0d cycles (%0d states, %0d changes)", limit,
                     hypotheses.size(), book.pending.size()));
      for (int h = 0; h < hypotheses.size() && h < 4; h++)
        note($sformatf("state %0d: step %h gain %0d deciding %0d levels %0d %0d %0d %0d applied %h", h,
                       hypotheses[h].step, hypotheses[h].gain, hypotheses[h].deciding, hypotheses[h].level[0],
                       hypotheses[h].level[1], hypotheses[h].level[2], hypotheses[h].level[3],
                       hypotheses[h].applied));
    end
  endtask

  //--------------------------------------------------------------------------
  // Register port
  //--------------------------------------------------------------------------

  int cfg_resets = 0;
  bit smp_in_reset = 0;
  bit cfg_in_reset = 0;
  bit cfg_immediate = 0;
  bit cfg_busy = 0;
  bit cfg_checks_on = 0;
  bit cfg_reset_acting = 0;
  int cfg_ack_capture = 0;

  always @(negedge cfg_clk)
    if (cfg_checks_on) begin
      if ($isunknown(cfg_ack) || $isunknown(cfg_rdata))
        fail("cfg_ack or cfg_rdata unknown");
      else begin
        if (!cfg_ack && cfg_rdata != 0)
          fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
        if (cfg_ack && !cfg_busy)
          fail("cfg_ack high with no transfer under way");
        if (cfg_ack && cfg_reset_acting)
          fail("cfg_ack high during the cfg reset");
      end
    end

  // One process drives the port; tasks hand it requests, which keeps the
  // many call sites small
  bit transfer_write;
  logic [7:0] transfer_address;
  logic [31:0] transfer_value;
  logic [31:0] transfer_result;
  bit transfer_done;
  int transfer_requests = 0;
  int transfer_served = 0;

  // Master timing: drop cfg_req after this many cycles even without an
  // acknowledge (0 holds it), and hold it this many cycles after one
  int cfg_drop_after = 0;
  int cfg_hold_after = 0;

  // Set while the port may still be held by a refresh: a request dropped then
  // may never be taken, and so need not be acknowledged
  bit cfg_drop_may_miss = 0;

  initial
    forever begin
      int waited;
      int resets;
      bit acked;
      bit dropped;
      logic [31:0] first_rdata;
      wait (transfer_requests != transfer_served);
      transfer_done = 0;
      transfer_result = '0;
      if (!cfg_immediate)
        @(negedge cfg_clk);
      cfg_immediate = 0;
      resets = cfg_resets;
      cfg_busy = 1;
      cfg_req = 1;
      cfg_write = transfer_write;
      cfg_addr = transfer_address;
      cfg_wdata = transfer_value;
      waited = 0;
      dropped = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
        if (cfg_drop_after != 0 && waited == cfg_drop_after && cfg_ack !== 1'b1) begin
          cfg_req = 0;
          dropped = 1;
        end
      end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT && resets == cfg_resets);
      acked = cfg_ack === 1'b1;
      if (acked) begin
        cfg_ack_capture = capture_index;
        transfer_result = cfg_rdata;
        if (transfer_write && cfg_rdata != 0)
          fail($sformatf("cfg_rdata %h after a write", cfg_rdata));
      end else if (resets == cfg_resets && !(dropped && cfg_drop_may_miss))
        fail($sformatf("no acknowledge of the %s of address %h%s", transfer_write ? "write" : "read",
                       transfer_address, dropped ? " after an early drop of cfg_req" : ""));

      // A held request keeps the acknowledge and the read data
      if (acked && !dropped) begin
        first_rdata = cfg_rdata;
        for (int n = 0; n < cfg_hold_after && resets == cfg_resets; n++) begin
          @(negedge cfg_clk);
          if (resets == cfg_resets && (cfg_ack !== 1'b1 || cfg_rdata !== first_rdata))
            fail($sformatf("cfg_ack %b cfg_rdata %h while cfg_req is held after the acknowledge", cfg_ack,
                           cfg_rdata));
        end
      end
      cfg_req = 0;
      cfg_write = 0;
      cfg_addr = '0;
      cfg_wdata = '0;
      if (acked) begin
        @(negedge cfg_clk);
        if (cfg_ack !== 1'b0 && resets == cfg_resets)
          fail(dropped ? "cfg_ack high for more than one cycle after an early drop of cfg_req"
                       : "cfg_ack did not fall in the cycle after cfg_req fell");
        while (cfg_ack !== 1'b0)
          @(negedge cfg_clk);
      end else begin
        // A dropped request may still be acknowledged until the reset acts
        while (cfg_in_reset || cfg_ack === 1'b1)
          @(negedge cfg_clk);
      end
      // A transfer that a cfg reset met is aborted, whatever the port did
      transfer_done = acked && resets == cfg_resets;
      cfg_busy = 0;
      transfer_served++;
    end

  task automatic cfg_transfer(input bit write, input logic [7:0] address, input logic [31:0] value,
                              output logic [31:0] result, output bit done);
    transfer_write = write;
    transfer_address = address;
    transfer_value = value;
    transfer_requests++;
    wait (transfer_served == transfer_requests);
    result = transfer_result;
    done = transfer_done;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    front_change entry;
    store_change store_entry;
    int margin;
    logic [31:0] unused;
    bit done;
    if (trace)
      note($sformatf("write %h to %h from capture %0d", value, address, capture_index + 1));
    book.write_begin(address, value, capture_index);
    entry = book.write_entry;
    store_entry = book.force_entry;
    margin = book.write_margin;
    cfg_transfer(1, address, value, unused, done);
    book.write_end(entry, margin, store_entry, address, value, done, capture_index, cfg_ack_capture);
    if (trace)
      note($sformatf("write %h to %h acknowledged at capture %0d", value, address, capture_index));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit done;
    cfg_transfer(0, address, '0, value, done);
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read(address, value);
    if (address == REG_ID)
      expected = id_value(lanes);
    else if (address == REG_STATUS)
      return;
    else
      expected = (address < 14) ? book.shadow[address] : 32'h0;
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic check_registers();
    for (int a = 0; a < register_count; a++)
      check_register(a[7:0]);
    check_register(8'hFF);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int reads, input string what);
    logic [31:0] status;
    for (int n = 0; n < reads; n++) begin
      read_status(status);
      if ((status & mask) == want)
        return;
      wait_cfg(4);
    end
    fail($sformatf("STATUS %h never showed %s", status, what));
  endtask

  task automatic command(input logic [31:0] bits);
    reg_write(REG_COMMAND, bits);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != want)
      fail($sformatf("STATUS %h after %s", status, what));
  endtask

  task automatic clear_counters();
    command(CMD_CLEAR);
    stores_clear();
    store_checked = 1;
    wait_status(STATUS_CLEARING, 0, 40, "the end of CLEAR");
  endtask

  task automatic set_acc(input int mode);
    gen_acc_mode = mode;
    gen_acc_gap = 0;
  endtask

  // RUN with the qualifier low around the command, so that the model knows
  // every counted cycle exactly. With ACC_FORCE set it cannot be low, and a
  // store model is kept for each cycle at which RUN or STOP may land.
  task automatic start_run();
    store_change entry = null;
    if (gen_acc_mode != ACC_OFF)
      fail("bench: RUN with the qualifier high");
    if (book.force_possible()) begin
      model_run = 1;
      entry = book.open_store_change(1, 1, "RUN", capture_index);
    end
    command(CMD_RUN);
    if (entry != null)
      entry.close = capture_index + EVENT_MARGIN;
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "RUN");
    wait_smp(EVENT_MARGIN);
    model_run = 1;
  endtask

  task automatic stop_run();
    store_change entry = null;
    set_acc(ACC_OFF);
    wait_smp(ACC_DELAY + 12);
    model_run = 0;
    if (book.force_possible())
      entry = book.open_store_change(1, 0, "STOP", capture_index);
    command(CMD_STOP);
    if (entry != null)
      entry.close = capture_index + EVENT_MARGIN;
    wait_status(STATUS_RUNNING, 0, 20, "the end of DRAIN");
  endtask

  task automatic set_channel(input bit enable);
    reg_write(REG_CONTROL, {book.shadow[REG_CONTROL][31:1], enable});
    settle_model(RESUME_BOUND + 50);
  endtask

  // A write of ACC_FORCE, where asked with the qualifier high over every
  // cycle at which it may land, so that it cannot change what is counted.
  // The model then lands it at once, and a qualifier that was not high
  // would show as a frame that differs.
  task automatic set_force(input bit value, input bit qualified);
    int mode = gen_acc_mode;
    if (qualified) begin
      set_acc(ACC_ON);
      wait_smp(EVENT_MARGIN + 2);
    end
    book.force_at_once = qualified;
    reg_write(REG_CONTROL, {book.shadow[REG_CONTROL][31:2], value, book.shadow[REG_CONTROL][0]});
    book.force_at_once = 0;
    wait_smp(EVENT_MARGIN + 2);
    if (qualified)
      set_acc(mode);
  endtask

  // Every capture from the start of the span to its end is qualified, by the
  // qualifier around the writes and by ACC_FORCE between them
  task automatic force_span(input bit enable);
    if (enable) begin
      span_captures = 0;
      span_counting = 1;
    end
    set_force(enable, 1);
    span_counting = enable;
  endtask

  //--------------------------------------------------------------------------
  // Readout port
  //--------------------------------------------------------------------------

  logic [63:0] frame_expect [FRAME_WORDS];
  logic [63:0] frame_seen [FRAME_WORDS];
  int frame_index = 0;
  bit frame_active = 0;
  int frames_done = 0;
  int frame_errors = 0;
  int frame_abandon_at = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int rd_cycle = 0;
  bit rd_checks_on = 0;
  bit rd_reset_acting = 0;
  int rd_hold_exempt_until = 0;
  bit held = 0;
  logic [63:0] held_data;
  logic held_last;
  bit frame_resolving = 0;

  function automatic void take_word(input logic [63:0] word, input logic last);
    if (!frame_active) begin
      fail($sformatf("readout word %h outside a frame", word));
      return;
    end
    frame_seen[frame_index] = word;
    if (word !== frame_expect[frame_index] && frame_resolving)
      frame_errors++;
    else if (word !== frame_expect[frame_index])
      fail_repeated(frame_errors, 3, $sformatf("frame word %0d (SRAM %0d word %0d): model %h, port %h", frame_index,
                    frame_index / WORDS, frame_index % WORDS, frame_expect[frame_index], word));
    if (last !== (frame_index == FRAME_WORDS - 1))
      fail($sformatf("rd_last is %b at frame word %0d", last, frame_index));
    frame_index++;
    if (frame_index == FRAME_WORDS || last === 1'b1) begin
      frame_active = 0;
      frames_done++;
    end
  endfunction

  always @(negedge rd_clk) begin
    bit ready;
    rd_cycle++;
    if (frame_active && frame_abandon_at != 0 && rd_cycle >= frame_abandon_at) begin
      frame_active = 0;
      frame_abandon_at = 0;
    end
    if (rd_checks_on) begin
      if ($isunknown(rd_valid) || $isunknown(rd_last) || $isunknown(rd_data))
        fail("rd_valid, rd_last or rd_data unknown");
      else begin
        if (!rd_valid && (rd_data != 0 || rd_last))
          fail($sformatf("rd_data %h rd_last %b while rd_valid is low", rd_data, rd_last));
        if (held && rd_cycle > rd_hold_exempt_until && (!rd_valid || rd_data != held_data || rd_last != held_last))
          fail("readout word changed or withdrawn before it moved");
        if (rd_reset_acting && rd_valid)
          fail("rd_valid high during the rd reset");
      end
    end
    case (ready_mode)
      READY_RANDOM: ready = (draw(1) % 100) < ready_percent;
      READY_NEVER:  ready = 0;
      default:      ready = 1;
    endcase
    rd_ready = ready;
    if (rd_checks_on && rd_valid === 1'b1 && ready)
      take_word(rd_data, rd_last);
    held = rd_checks_on && rd_valid === 1'b1 && !ready;
    held_data = rd_data;
    held_last = rd_last;
  end

  int frames_before = 0;

  task automatic readout_begin(input int mode, input int percent);
    logic [31:0] status;
    if (!store.known)
      fail("bench: readout of counters that were never cleared");
    for (int n = 0; n < FRAME_WORDS; n++)
      frame_expect[n] = store.frame_word(n);
    frame_resolving = book.stores.size() > 1;
    frame_index = 0;
    frame_errors = 0;
    frame_abandon_at = 0;
    frames_before = frames_done;
    frame_active = 1;
    ready_percent = percent;
    ready_mode = mode;
    command(CMD_READOUT);
    expect_status(STATUS_READING, STATUS_READING, "READOUT");
  endtask

  // Sums of each quarter of every differing SRAM, model against port
  function automatic void frame_sums(input string what);
    longint model_total [4];
    longint port_total [4];
    bit differs;
    int quarter;
    int shown = 0;
    for (int s = 0; s < SRAMS; s++) begin
      model_total = '{0, 0, 0, 0};
      port_total = '{0, 0, 0, 0};
      for (int w = 0; w < WORDS; w++) begin
        quarter = w / 32;
        model_total[quarter] += longint'(frame_expect[s * WORDS + w][31:0]) + longint'(frame_expect[s * WORDS + w][63:32]);
        port_total[quarter] += longint'(frame_seen[s * WORDS + w][31:0]) + longint'(frame_seen[s * WORDS + w][63:32]);
      end
      differs = model_total != port_total;
      if (differs)
        shown++;
      if (differs && shown <= 3)
        note($sformatf("%s: SRAM %0d sums of words 0-31, 32-63, 64-95, 96-127: model %0d %0d %0d %0d, port %0d %0d %0d %0d",
                       what, s, model_total[0], model_total[1], model_total[2], model_total[3], port_total[0],
                       port_total[1], port_total[2], port_total[3]));
    end
  endfunction

  function automatic void frame_mismatch(input string what);
    string list = "";
    for (int s = 0; s < SRAMS; s++) begin
      int differing = 0;
      for (int w = 0; w < WORDS; w++)
        if (frame_seen[s * WORDS + w] !== frame_expect[s * WORDS + w])
          differing++;
      if (differing != 0)
        list = {list, $sformatf(" %0d:%0d", s, differing)};
    end
    fail($sformatf("%s: %0d frame words differ (SRAM:words%s)", what, frame_errors, list));
    frame_sums(what);
  endfunction

  // Keeps the store models whose frame is the one read out
  function automatic void resolve_stores(input string what);
    store_candidate kept [$];
    int best = 0;
    int best_differing = FRAME_WORDS + 1;
    foreach (book.stores[s]) begin
      int differing = 0;
      for (int n = 0; n < FRAME_WORDS; n++)
        if (book.stores[s].frame_word(n) !== frame_seen[n])
          differing++;
      if (differing == 0)
        kept.push_back(book.stores[s]);
      if (differing < best_differing) begin
        best_differing = differing;
        best = s;
      end
    end
    if (kept.size() == 0) begin
      for (int n = 0; n < FRAME_WORDS; n++)
        frame_expect[n] = book.stores[best].frame_word(n);
      frame_errors = best_differing;
      note($sformatf("%s: no store model of %0d matches; the closest has%s", what, book.stores.size(),
                     book.stores[best].landings));
      frame_mismatch(what);
      kept.push_back(book.stores[best]);
    end else
      note($sformatf("%s: frame of %0d words matches %0d of %0d store models, the first with%s", what, FRAME_WORDS,
                     kept.size(), book.stores.size(), kept[0].landings));
    foreach (kept[s])
      kept[s].landings = "";
    book.stores = kept;
    store = book.stores[0];
  endfunction

  task automatic readout_finish(input string what);
    int waited = 0;
    if (ready_mode == READY_NEVER)
      ready_mode = READY_ALWAYS;
    while (frames_done == frames_before && waited < 40000) begin
      wait_rd(1);
      waited++;
    end
    if (frames_done == frames_before)
      fail($sformatf("%s: frame not complete, %0d of %0d words", what, frame_index, FRAME_WORDS));
    else if (frame_resolving && frame_index == FRAME_WORDS)
      resolve_stores(what);
    else if (frame_errors == 0 && frame_index == FRAME_WORDS)
      note($sformatf("%s: frame of %0d words matches the model", what, FRAME_WORDS));
    else
      frame_mismatch(what);
    frame_resolving = 0;
    wait_status(STATUS_READING, 0, 20, "the end of READ");
    ready_mode = READY_ALWAYS;
  endtask

  task automatic readout(input int mode, input int percent, input string what);
    readout_begin(mode, percent);
    readout_finish(what);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------


  function automatic void smp_reset_begin();
    if (trace)
      note($sformatf("sample reset asserted before capture %0d", capture_index + 1));
    observe_after = capture_index + 4;
    hypotheses.delete();
    hypotheses.push_back(fresh_front());
    for (int e = book.pending.size() - 1; e >= 0; e--)
      if (book.pending[e].resume)
        book.pending.delete(e);
    model_run = 0;
    store_reset_at = capture_index + 1;
    if (frame_active) begin
      frame_abandon_at = rd_cycle + 8;
      rd_hold_exempt_until = rd_cycle + 8;
    end
    smp_in_reset = 1;
  endfunction

  // Decisions resume once neither the sample nor the register domain is in
  // reset, with the defaults if the register file was reset meanwhile
  bit defaults_pending = 0;

  function automatic void open_resume(input string name);
    front_change entry;
    if (smp_in_reset || cfg_in_reset || !book.shadow[REG_CONTROL][0])
      return;
    entry = book.open_change(book.resume_change(defaults_pending), 0, 1, name, capture_index);
    book.close_change(entry, RESUME_BOUND, capture_index);
    defaults_pending = 0;
  endfunction

  // The refresh after a reset carries the register's ACC_FORCE to the copy
  function automatic void open_refresh(input string name);
    store_change entry;
    if (smp_in_reset || cfg_in_reset)
      return;
    entry = book.open_store_change(0, book.shadow[REG_CONTROL][1], name, capture_index);
    entry.until_decisions = 1;
  endfunction

  function automatic void smp_reset_end();
    if (trace)
      note($sformatf("sample reset released before capture %0d", capture_index + 1));
    smp_in_reset = 0;
    open_resume("resume after the sample reset");
    open_refresh("refresh after the sample reset");
  endfunction

  function automatic void cfg_reset_begin();
    front_event_t change = '0;
    front_change entry;
    foreach (book.pending[e])
      if (!book.pending[e].resume) begin
        book.pending[e].optional = 1;
        book.pending[e].close = capture_index + CFG_RESET_REACH;
      end
    foreach (book.store_pending[e])
      if (!book.store_pending[e].run) begin
        book.store_pending[e].optional = 1;
        book.store_pending[e].close = capture_index + CFG_RESET_REACH;
      end
    change.set_deciding = 1;
    change.deciding = 0;
    entry = book.open_change(change, 0, 0, "hold-off by the cfg reset", capture_index);
    book.close_change(entry, CFG_RESET_REACH, capture_index);
    book.shadow_defaults();
    book.store_settings();
    for (int e = book.pending.size() - 1; e >= 0; e--)
      if (book.pending[e].resume)
        book.pending.delete(e);
    defaults_pending = 1;
    cfg_in_reset = 1;
    cfg_resets++;
  endfunction

  function automatic void cfg_reset_end();
    cfg_in_reset = 0;
    open_resume("resume after the cfg reset");
    open_refresh("refresh after the cfg reset");
  endfunction

  task automatic smp_reset_pulse(input int length);
    @(negedge smp_clk);
    smp_rst_n = 0;
    smp_reset_begin();
    wait_smp(length);
    smp_rst_n = 1;
    smp_reset_end();
  endtask

  task automatic rd_reset_pulse(input int length);
    @(negedge rd_clk);
    rd_rst_n = 0;
    if (frame_active)
      frame_abandon_at = rd_cycle + 4;
    rd_hold_exempt_until = rd_cycle + length + 4;
    wait_rd(3);
    rd_reset_acting = 1;
    wait_rd(length - 3);
    rd_rst_n = 1;
    rd_reset_acting = 0;
  endtask

  task automatic cfg_reset_pulse(input int length);
    @(negedge cfg_clk);
    #(cfg_period / 4.0);
    cfg_rst_n = 0;
    cfg_reset_begin();
    wait_cfg(3);
    cfg_reset_acting = 1;
    wait_cfg(length - 3);
    #(cfg_period / 4.0);
    cfg_rst_n = 1;
    cfg_reset_acting = 0;
    cfg_reset_end();
  endtask

  task automatic reset_all(input int smp_length, input int rd_length, input int cfg_length);
    fork
      smp_reset_pulse(smp_length);
      rd_reset_pulse(rd_length);
      cfg_reset_pulse(cfg_length);
    join
  endtask

  task automatic power_up();
    logic [31:0] id;
    book.shadow_defaults();
    smp_reset_begin();
    cfg_reset_begin();
    hypotheses.delete();
    book.pending.delete();
    hypotheses.push_back(fresh_front());
    fork
      begin
        wait_smp(SMP_RESET_MIN + 8);
        smp_rst_n = 1;
        smp_reset_end();
      end
      begin
        wait_rd(RD_RESET_MIN + 2);
        rd_rst_n = 1;
        wait_rd(2);
        rd_checks_on = 1;
      end
      begin
        wait_cfg(CFG_RESET_MIN + 1);
        cfg_rst_n = 1;
        cfg_reset_end();
        cfg_checks_on = 1;
      end
    join
    reg_read(REG_ID, id);
    if (id[31:16] !== 16'hEACC || id[15:8] !== REVISION || !(id[7:0] == 8 || id[7:0] == 4)) begin
      fail($sformatf("ID reads %h", id));
      lanes = 8;
    end else
      lanes = int'(id[7:0]);
    book.lanes = lanes;
    book.shadow_defaults();
    begin
      store_candidate first = new(lanes);
      book.stores.delete();
      book.stores.push_back(first);
      store = first;
    end
    book.store_settings();
    settle_model(RESUME_BOUND + 100);
    check_registers();
    expect_status(32'hF, STATUS_READY, "power-up");
    clear_counters();
  endtask

  //--------------------------------------------------------------------------
  // Stimulus settings
  //--------------------------------------------------------------------------

  task automatic use_step(input logic [15:0] step, input logic [12:0] length, input real true_step);
    bit enabled = book.shadow[REG_CONTROL][0];
    if (enabled)
      set_channel(0);
    reg_write(REG_UI_STEP, {16'h0, step});
    reg_write(REG_UI_LENGTH, {19'h0, length});
    gen_step = true_step;
    if (enabled)
      set_channel(1);
    settle_model(RESUME_BOUND + 50);
  endtask

  task automatic wave(input int l0, input int l1, input int l2, input int l3, input int noise);
    gen_level = '{l0, l1, l2, l3};
    gen_noise = noise;
    gen_pattern.delete();
    gen_mode = GEN_WAVE;
  endtask

  task automatic pattern(input int symbols [$]);
    gen_pattern = symbols;
    gen_level = '{128, 384, 640, 896};
    gen_noise = 4;
    gen_mode = GEN_WAVE;
  endtask

  // Constant samples at which no decided sample votes, so that a change of
  // the levels cannot depend on the cycle at which it lands
  task automatic quiet_levels();
    gen_mode = GEN_TRACK;
    wait_smp(10);
    gen_mode = GEN_QUIET;
    wait_smp(2);
    if (hypotheses.size() != 1 || hypotheses[0].last_votes != 0 || hypotheses[0].level != hypotheses[0].history[5])
      fail("bench: no quiet sample value found");
  endtask

  function automatic void ui_window_begin();
    ui_count.delete();
    ui_first = capture_index + 2;
    ui_last = 1 << 30;
    ui_counting = 1;
  endfunction

  // Every true UI inside the window must hold exactly one decision
  task automatic ui_window_end(input string what, output real fraction);
    longint low;
    longint high;
    longint bad = 0;
    longint total = 0;
    int slot_last;
    ui_last = capture_index;
    slot_last = input_slot(ui_last);
    low = longint'($floor(window_phi_first)) + 1;
    high = longint'($floor(in_phi[slot_last] + 31.0 * in_step[slot_last])) - 1;
    wait_smp(6);
    ui_counting = 0;
    for (longint u = low; u <= high; u++) begin
      int count = ui_count.exists(u) ? ui_count[u] : 0;
      total += count;
      if (count != 1) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s: true UI %0d holds %0d decisions", what, u, count));
      end
    end
    fraction = (high >= low) ? real'(total) / real'(high - low + 1) : 0.0;
    if (high < low)
      fail($sformatf("%s: empty UI window", what));
    note($sformatf("%s: %0d true UIs, %0d decisions, %0d UIs without exactly one", what, high - low + 1, total, bad));
  endtask

  //--------------------------------------------------------------------------
  // Counts read back from a frame
  //--------------------------------------------------------------------------

  function automatic longint unsigned frame_count(input int sram, input int counter);
    logic [63:0] word = frame_seen[sram * WORDS + counter / 2];
    logic [31:0] value = counter[0] ? word[63:32] : word[31:0];
    return longint'(value) - longint'(store.clear_value);
  endfunction

  function automatic longint unsigned sram_total(input int sram);
    longint unsigned total = 0;
    for (int c = 0; c < 2 * WORDS; c++)
      total += frame_count(sram, c);
    return total;
  endfunction

  // Counts of lane time bin t in one plane, at eight or four lanes
  function automatic longint unsigned bin_total(input int plane, input int t);
    int lane = t % lanes;
    int pos = t / lanes;
    int sram;
    int word;
    longint unsigned total = 0;
    if (lanes == 8) begin
      sram = 3 * lane + plane;
      word = pos * 32;
    end else begin
      sram = 6 * lane + 2 * plane + ((pos >> 2) & 1);
      word = (pos & 3) * 32;
    end
    for (int c = 0; c < amplitude_bins; c++)
      total += frame_count(sram, 2 * word + c);
    return total;
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  int decision_latency = -1;
  int threshold_latency = -1;
  logic [31:0] probe_slots = '0;

  // One cycle of full-scale samples raises L3 by 16 votes at gain 7 and moves
  // T2 from 768 to 784; samples at 776 then show when T2 reaches the slicers
  task automatic latency_probe(input logic [15:0] phase);
    int start;
    int seen_high = -1;
    int seen_low = -1;
    logic [31:0] valid;
    logic [63:0] data;
    bit all_high;
    bit all_low;
    gen_manual_phase = phase;
    gen_manual_data = {32{10'd384}};
    gen_mode = GEN_MANUAL;
    wait_smp(12);
    reg_write(REG_LOOP_GAIN, 32'd7);
    settle_model(200);
    wait_smp(10);
    start = capture_index + 4;
    gen_probe_start = start;
    while (capture_index < start + 20) begin
      @(negedge smp_clk);
      valid = dec_valid;
      data = dec_data;
      all_high = valid != 0;
      all_low = valid != 0;
      for (int i = 0; i < SLOTS; i++)
        if (valid[i]) begin
          all_high &= data[2 * i +: 2] == 2'd3;
          all_low &= data[2 * i +: 2] == 2'd2;
        end
      if (seen_high < 0 && all_high && capture_index >= start)
        seen_high = capture_index;
      if (seen_low < 0 && seen_high >= 0 && all_low) begin
        seen_low = capture_index;
        probe_slots |= valid;
      end
    end
    gen_probe_start = -1000;
    if (seen_high < 0 || seen_low < 0)
      fail($sformatf("latency probe at phase %h: step not seen at the ports", phase));
    else begin
      if (seen_high - start > decision_latency)
        decision_latency = seen_high - start;
      if (seen_low - seen_high > threshold_latency)
        threshold_latency = seen_low - seen_high;
      note($sformatf("latency probe at phase %h: decisions after %0d cycles, thresholds after %0d cycles", phase,
                     seen_high - start, seen_low - seen_high));
    end
    wait_smp(20);
  endtask

  task automatic load_levels(input int l0, input int l1, input int l2, input int l3);
    reg_write(REG_LEVEL_INIT0, l0);
    reg_write(REG_LEVEL_INIT0 + 1, l1);
    reg_write(REG_LEVEL_INIT0 + 2, l2);
    reg_write(REG_LEVEL_INIT0 + 3, l3);
    command(CMD_LOAD_LEVELS);
    settle_model(200);
  endtask

  task automatic restore_levels();
    load_levels(128, 384, 640, 896);
  endtask

  task automatic accumulate_cycles(input int mode, input int cycles);
    start_run();
    set_acc(mode);
    wait_smp(cycles);
    stop_run();
  endtask

  task automatic run_workload();
    real fraction;
    real points;
    real worst = 1.0e9;
    longint unsigned acc_before;
    longint unsigned acc_cycles;
    longint unsigned level_updates;
    longint unsigned crossing_updates;

    // Latencies, on quiet samples at the reset levels
    latency_probe(16'h4000);
    restore_levels();
    latency_probe(16'hC000);
    restore_levels();
    reg_write(REG_LOOP_GAIN, 32'd2);
    if (probe_slots != 32'hFFFF_FFFF)
      fail($sformatf("latency probes reached slots %h only", probe_slots));

    // Random PAM4 at half a UI per sample
    gen_phase = 100.0 + real'(draw(2) % 1000) / 1000.0;
    gen_symbol_seed = 64'h5EED_0001;
    wave(128, 384, 640, 896, 24);
    wait_smp(300);
    stores_clear_statistics();
    start_run();
    acc_before = acc_cycles_driven;
    ui_window_begin();
    set_acc(ACC_ON);
    wait_smp(2400);
    set_acc(ACC_OFF);
    ui_window_end("workload", fraction);
    acc_cycles = acc_cycles_driven - acc_before;
    stop_run();
    readout(READY_ALWAYS, 100, "workload");

    for (int lane = 0; lane < lanes; lane++) begin
      longint unsigned lane_points = 0;
      for (int t = lane; t < 32; t += lanes)
        lane_points += bin_total(0, t);
      points = real'(lane_points) / real'(acc_cycles);
      if (points < worst)
        worst = points;
    end
    level_updates = sram_total(26);
    crossing_updates = sram_total(24) + sram_total(25);
    note($sformatf("workload: %0d accumulation cycles, level histogram %0d updates, crossing histogram %0d updates",
                   acc_cycles, level_updates, crossing_updates));
    if (level_updates != acc_cycles)
      fail("workload: level histogram missed an update in some cycle");
    if (worst < 1.0)
      fail($sformatf("workload: %0.4f lane points per cycle", worst));
    $display("FIGURE lane_points_per_cycle %0.4f", worst);
    $display("FIGURE decided_ui_fraction %0.4f", fraction);
    $display("FIGURE decision_latency_cycles %0d", decision_latency);
    $display("FIGURE threshold_latency_cycles %0d", threshold_latency);

    // Again with ACC_FORCE set and the qualifier low
    for (int n = 0; n < force_segments; n++)
      force_workload(n == 0 ? "workload with ACC_FORCE, cleared with the qualifier low"
                            : "workload with ACC_FORCE, set with the qualifier low", n != 0, n == 0 ? 2400 : 50);
  endtask

  // Every cycle of the span is qualified, by the qualifier high around one
  // change of ACC_FORCE and by ACC_FORCE alone after or before it. The other
  // change is made with the qualifier low, so that its landing decides the
  // counts, and the frame tells where it landed. The long span comes before
  // that change, where one store model is enough.
  task automatic force_workload(input string what, input bit set_low, input int cycles);
    real fraction;
    longint unsigned qualified;
    longint unsigned lane_points;

    clear_counters();
    stores_clear_statistics();
    start_run();
    ui_window_begin();
    span_captures = 0;
    span_counting = 1;
    for (int n = 0; n < 2; n++) begin
      set_force(n == 0, (n == 0) != set_low);
      if (n == 0)
        wait_smp(cycles);
    end
    span_counting = 0;
    ui_window_end(what, fraction);
    stop_run();
    readout(READY_ALWAYS, 100, what);

    qualified = store.acc_cycles;
    note($sformatf("%s: %0d of %0d captures qualified, %0d lane updates, %0d level updates, %0d crossing updates", what,
                   qualified, span_captures, store.lane_updates, store.level_updates, store.crossing_updates));
    if (qualified < cycles || qualified > span_captures + EVENT_MARGIN)
      fail($sformatf("%s: %0d qualified cycles in a span of %0d captures", what, qualified, span_captures));
    if (sram_total(26) != qualified)
      fail($sformatf("%s: level histogram holds %0d updates for %0d qualified cycles", what, sram_total(26), qualified));
    if (store.lane_updates < qualified || store.lane_updates > qualified + 1)
      fail($sformatf("%s: %0d lane updates for %0d qualified cycles", what, store.lane_updates, qualified));
    for (int lane = 0; lane < lanes; lane++) begin
      lane_points = 0;
      for (int t = lane; t < 32; t += lanes)
        lane_points += bin_total(0, t);
      if (lane_points != store.lane_updates)
        fail($sformatf("%s: lane %0d holds %0d points for %0d lane updates", what, lane, lane_points,
                       store.lane_updates));
    end
    if (fraction != 1.0)
      fail($sformatf("%s: %0.5f decisions per true UI", what, fraction));
  endtask

  // Histogram updates per cycle and the frame at one step
  task automatic step_segment(input string what, input logic [15:0] step, input logic [12:0] length,
                              input real true_step, input real offset_ppm, input real spread_ppm,
                              input int cycles, input bit count, input int ready_percent_value);
    real fraction;
    longint unsigned acc_before;
    gen_offset_ppm = offset_ppm;
    gen_spread_ppm = spread_ppm;
    use_step(step, length, true_step);
    wait_smp(150);
    if (count) begin
      clear_counters();
      stores_clear_statistics();
      start_run();
      acc_before = acc_cycles_driven;
      ui_window_begin();
      set_acc(ACC_ON);
      wait_smp(cycles);
      set_acc(ACC_OFF);
      ui_window_end(what, fraction);
      stop_run();
      note($sformatf("%s: per accumulation cycle %0.3f lane updates, %0.3f crossing updates, %0.3f level updates",
                     what, real'(store.lane_updates) / real'(store.acc_cycles),
                     real'(store.crossing_updates) / real'(store.acc_cycles),
                     real'(store.level_updates) / real'(store.acc_cycles)));
      if (store.level_updates != store.acc_cycles)
        fail($sformatf("%s: level histogram misses cycles", what));
      readout(READY_RANDOM, ready_percent_value, what);
      if (sram_total(26) != acc_cycles_driven - acc_before)
        fail($sformatf("%s: level histogram holds %0d updates for %0d cycles", what, sram_total(26),
                       acc_cycles_driven - acc_before));
    end else begin
      ui_window_begin();
      wait_smp(cycles);
      ui_window_end(what, fraction);
    end
    if (fraction != 1.0)
      fail($sformatf("%s: %0.5f decisions per true UI", what, fraction));
  endtask

  task automatic run_ui_step();
    gen_symbol_seed = 64'h5EED_0002;
    wave(128, 384, 640, 896, 20);
    gen_phase = 40.0;
    wait_smp(200);
    step_segment("step 1/16", 16'h1000, 13'h1000, 1.0 / 16.0, 0.0, 0.0, 700, 1, 60);
    gen_phase = 1000.0 + 32760.0 / 65536.0;
    step_segment("step 0xAAAB at 2/3", 16'hAAAB, 13'h0180, 2.0 / 3.0, 0.0, 0.0, 900, 1, 80);
    step_segment("step 0xAAAA at 2/3", 16'hAAAA, 13'h0180, 2.0 / 3.0, 0.0, 0.0, 900, 0, 100);
    step_segment("step 1/2 at +100 ppm", 16'h8000, 13'h0200, 0.5, 100.0, 0.0, 1200, 0, 100);
    step_segment("step 1/2 at -100 ppm", 16'h8000, 13'h0200, 0.5, -100.0, 0.0, 1200, 0, 100);
    gen_spread_period = 600;
    step_segment("step 1/2, -5000 ppm spread", 16'h8000, 13'h0200, 0.5, 0.0, 5000.0, 1800, 0, 100);
    gen_spread_period = 400;
    step_segment("step 1/16, -5000 ppm spread", 16'h1000, 13'h1000, 1.0 / 16.0, 0.0, 5000.0, 800, 0, 100);
    step_segment("step 1/2", 16'h8000, 13'h0200, 0.5, 0.0, 0.0, 600, 1, 100);

    // The largest UI_LENGTH code, past the stated range, where the lane
    // position saturates at 511
    step_segment("step 1/16, UI_LENGTH 0x1FFF", 16'h1000, 13'h1FFF, 1.0 / 16.0, 0.0, 0.0, 400, 1, 100);
    use_step(16'h8000, 13'h0200, 0.5);
  endtask

  // Small signal: the tracker settles with two levels never decided until
  // LOAD_LEVELS starts it near the true levels
  task automatic run_levels();
    gen_symbol_seed = 64'h5EED_0003;
    gen_phase = 20.25;
    wave(360, 460, 560, 660, 6);
    wait_smp(1500);
    decision_seen = '{0, 0, 0, 0};
    symbol_total = 0;
    symbol_wrong = 0;
    symbol_counting = 1;
    wait_smp(800);
    symbol_counting = 0;
    note($sformatf("small signal, reset levels: decisions %0d/%0d/%0d/%0d, %0d of %0d unlike the symbols",
                   decision_seen[0], decision_seen[1], decision_seen[2], decision_seen[3], symbol_wrong, symbol_total));
    if (decision_seen[0] != 0 || decision_seen[3] != 0 || symbol_wrong == 0)
      fail("small signal: the tracker was expected to settle with two levels unused");

    reg_write(REG_LEVEL_INIT0, 360);
    reg_write(REG_LEVEL_INIT0 + 1, 460);
    reg_write(REG_LEVEL_INIT0 + 2, 560);
    reg_write(REG_LEVEL_INIT0 + 3, 660);
    command(CMD_LOAD_LEVELS);
    wait_smp(600);
    decision_seen = '{0, 0, 0, 0};
    symbol_total = 0;
    symbol_wrong = 0;
    symbol_counting = 1;
    wait_smp(800);
    symbol_counting = 0;
    note($sformatf("small signal, loaded levels: decisions %0d/%0d/%0d/%0d, %0d of %0d unlike the symbols",
                   decision_seen[0], decision_seen[1], decision_seen[2], decision_seen[3], symbol_wrong, symbol_total));
    if (symbol_wrong != 0 || decision_seen[0] == 0 || decision_seen[3] == 0)
      fail("small signal: decisions after LOAD_LEVELS do not follow the symbols");

    // A load while the channel is disabled acts as well
    smp_reset_pulse(SMP_RESET_MIN);
    settle_model(RESUME_BOUND + 50);
    set_channel(0);
    command(CMD_LOAD_LEVELS);
    settle_model(200);
    set_channel(1);
    decision_seen = '{0, 0, 0, 0};
    symbol_total = 0;
    symbol_wrong = 0;
    symbol_counting = 1;
    wait_smp(400);
    symbol_counting = 0;
    if (symbol_wrong != 0)
      fail("small signal: LOAD_LEVELS with the channel disabled was lost");

    // Noise reaching close to the thresholds at the largest loop gain, so
    // that one vote more or less shows in later decisions. Gain and levels
    // change with the channel disabled, where no vote can meet them.
    set_channel(0);
    reg_write(REG_LOOP_GAIN, 32'd7);
    load_levels(128, 384, 640, 896);
    gen_symbol_seed = 64'h5EED_0009;
    wave(128, 384, 640, 896, 120);
    set_channel(1);
    wait_smp(1500);
    gen_phase = $floor(gen_phase) + 0.75;
    wait_smp(1000);

    // Full scale: the levels clamp at both ends and the interpolated
    // points overshoot the sample range
    set_channel(0);
    load_levels(0, 341, 682, 1023);
    wave(0, 341, 682, 1023, 40);
    set_channel(1);
    wait_smp(300);
    clear_counters();
    accumulate_cycles(ACC_ON, 600);
    readout(READY_ALWAYS, 100, "full-scale samples at loop gain 7");

    set_channel(0);
    reg_write(REG_LOOP_GAIN, 32'd2);
    load_levels(128, 384, 640, 896);
    wave(128, 384, 640, 896, 20);
    set_channel(1);
  endtask

  function automatic logic [47:0] single_class_map(input int rising, input int falling);
    logic [47:0] map = '0;
    for (int c = 0; c < class_count; c++)
      map[3 * c +: 3] = 3'b001 | (c == rising ? 3'b010 : 3'b000) | (c == falling ? 3'b100 : 3'b000);
    return map;
  endfunction

  task automatic set_plane_map(input logic [47:0] map);
    reg_write(REG_PLANE_MAP0, {2'b0, map[29:0]});
    reg_write(REG_PLANE_MAP1, {14'b0, map[47:30]});
  endtask

  // Class counts per time bin come from the frame, which must match the
  // model; where asked, every lane time bin must also hold points in planes
  // 1 and 2
  task automatic pattern_segment(input string what, input int symbols [$], input logic [15:0] step,
                                 input logic [12:0] length, input real true_step, input logic [47:0] map,
                                 input int cycles, input bit every_bin);
    int missing = 0;
    set_plane_map(map);
    use_step(step, length, true_step);
    pattern(symbols);
    gen_phase = 200.0 + real'(draw(2) % 64) / 64.0;
    wait_smp(200);
    clear_counters();
    stores_clear_statistics();
    accumulate_cycles(ACC_ON, cycles);
    readout(READY_RANDOM, 90, what);
    for (int t = 0; t < time_bins; t++)
      if (bin_total(1, t) == 0 || bin_total(2, t) == 0) begin
        missing++;
        if (every_bin && missing <= 3)
          fail($sformatf("%s: time bin %0d has %0d points in plane 1 and %0d in plane 2", what, t, bin_total(1, t),
                         bin_total(2, t)));
      end
    note($sformatf("%s: %0d of 32 time bins lack plane 1 or plane 2; %0d crossing updates in %0d cycles", what,
                   missing, store.crossing_updates, store.acc_cycles));
    if (every_bin && missing != 0)
      fail($sformatf("%s: %0d time bins lack a class", what, missing));
  endtask

  task automatic run_patterns();
    int ramp [$] = '{0, 1, 2, 3, 3, 2, 1, 0};
    int clock [$] = '{0, 3};
    longint unsigned acc_before;
    longint unsigned low_bins = 0;
    longint unsigned lane_bins;

    pattern_segment("pattern 0,1,2,3,3,2,1,0 at 1/16, classes 1 and 14", ramp, 16'h1000, 13'h1000, 1.0 / 16.0,
                    single_class_map(1, 14), 700, 0);
    pattern_segment("pattern 0,1,2,3,3,2,1,0 at 1/2, classes 1 and 14", ramp, 16'h8000, 13'h0200, 0.5,
                    single_class_map(1, 14), 500, 1);
    pattern_segment("pattern 0,3 at 1/2, classes 3 and 12", clock, 16'h8000, 13'h0200, 0.5, single_class_map(3, 12),
                    500, 1);
    if (sram_total(24) == 0 || sram_total(25) == 0)
      fail("pattern 0,3 at 1/2: the crossing histogram lacks a class");
    pattern_segment("pattern 0,3 at 1/16, classes 3 and 12", clock, 16'h1000, 13'h1000, 1.0 / 16.0,
                    single_class_map(3, 12), 500, 1);
    if (sram_total(24) + sram_total(25) != store.crossing_updates)
      fail("pattern 0,3 at 1/16: crossing count differs from the model");
    if (store.crossing_updates > store.acc_cycles + 1)
      fail("pattern 0,3 at 1/16: more crossings than cycles");

    // At 0x3560 a crossing lies about three samples after its center, and
    // three and six steps lie just past a time-bin edge
    pattern_segment("pattern 0,3 at 0x3560, classes 3 and 12", clock, 16'h3560, 13'h04CC, 13664.0 / 65536.0,
                    single_class_map(3, 12), 500, 0);
    if (sram_total(24) + sram_total(25) != store.crossing_updates || store.crossing_updates == 0)
      fail("pattern 0,3 at 0x3560: crossing count differs from the model");
    pattern_segment("pattern 0,1,2,3,3,2,1,0 at 0x3560, classes 1 and 14", ramp, 16'h3560, 13'h04CC,
                    13664.0 / 65536.0, single_class_map(1, 14), 400, 0);
    // Qualifier high one cycle in four
    set_plane_map({18'h0DB59, 30'h2D6C_D6D9});
    use_step(16'h8000, 13'h0200, 0.5);
    gen_symbol_seed = 64'h5EED_0004;
    wave(128, 384, 640, 896, 16);
    wait_smp(100);
    clear_counters();
    gen_acc_period = 4;
    accumulate_cycles(ACC_PERIODIC, 800);
    readout(READY_ALWAYS, 100, "qualifier one cycle in four");
    for (int t = 0; t < time_bins; t++)
      if (bin_total(0, t) == 0)
        fail($sformatf("qualifier one cycle in four: time bin %0d never reached", t));

    // Isolated qualified cycles carry the upper half of the range, the
    // excluded cycles the lower half, so a counted excluded sample shows
    gen_split = 1;
    clear_counters();
    acc_before = acc_cycles_driven;
    accumulate_cycles(ACC_ISOLATED, 1200);
    gen_split = 0;
    readout(READY_RANDOM, 70, "isolated qualifier");
    for (int d = 0; d < level_count; d++)
      for (int c = 0; c < amplitude_bins / 2; c++)
        low_bins += frame_count(26, 64 * d + c);
    if (low_bins != 0)
      fail($sformatf("isolated qualifier: %0d excluded samples in the level histogram", low_bins));
    if (sram_total(26) != acc_cycles_driven - acc_before)
      fail($sformatf("isolated qualifier: %0d level updates for %0d qualified cycles", sram_total(26),
                     acc_cycles_driven - acc_before));
    lane_bins = 0;
    for (int t = 0; t < time_bins; t++)
      lane_bins += bin_total(0, t);
    note($sformatf("isolated qualifier: %0d qualified cycles, %0d lane points, %0d level updates",
                   acc_cycles_driven - acc_before, lane_bins, sram_total(26)));

    for (int n = 0; n < force_segments; n++)
      force_toggling(n == 0 ? "isolated qualifier, ACC_FORCE set in mid-run"
                            : "qualifier one cycle in four, ACC_FORCE cleared in mid-run",
                     n == 0 ? ACC_ISOLATED : ACC_PERIODIC, n == 0, 60);
  endtask

  // ACC_FORCE set or cleared with the qualifier toggling, and changed back
  // with it high. The qualified cycles carry the upper half of the range, so
  // every point in the lower half of the level histogram comes from a cycle
  // that ACC_FORCE alone qualified.
  task automatic force_toggling(input string what, input int mode, input bit set_toggling, input int cycles);
    longint unsigned acc_before;
    longint unsigned low_bins = 0;

    gen_split = 1;
    clear_counters();
    stores_clear_statistics();
    start_run();
    acc_before = acc_cycles_driven;
    set_acc(mode);
    wait_smp(100);
    for (int n = 0; n < 2; n++) begin
      set_force(n == 0, (n == 0) != set_toggling);
      wait_smp(n == 0 ? cycles : 30);
    end
    stop_run();
    gen_split = 0;
    readout(READY_RANDOM, 70, what);

    for (int d = 0; d < level_count; d++)
      for (int c = 0; c < amplitude_bins / 2; c++)
        low_bins += frame_count(26, 64 * d + c);
    note($sformatf("%s: %0d cycles qualified by the port, %0d by ACC_FORCE alone, %0d level updates", what,
                   acc_cycles_driven - acc_before, store.forced_cycles, sram_total(26)));
    if (store.forced_cycles < cycles / 2)
      fail($sformatf("%s: only %0d cycles qualified by ACC_FORCE alone", what, store.forced_cycles));
    if (low_bins != store.forced_levels)
      fail($sformatf("%s: %0d lower-half points for %0d level updates in cycles that ACC_FORCE alone qualified", what,
                     low_bins, store.forced_levels));
    if (sram_total(26) != acc_cycles_driven - acc_before + store.forced_levels)
      fail($sformatf("%s: %0d level updates for %0d qualified cycles and %0d forced ones", what, sram_total(26),
                     acc_cycles_driven - acc_before, store.forced_levels));
  endtask

  // A periodic pattern must not lock the rising or the falling transitions
  // out of any time bin
  task automatic run_r8_bins();
    int ramp [$] = '{0, 1, 2, 3, 3, 2, 1, 0};
    pattern_segment("pattern 0,1,2,3,3,2,1,0 at 1/16, rising and falling", ramp, 16'h1000, 13'h1000, 1.0 / 16.0,
                    {18'h0DB59, 30'h2D6C_D6D9}, 700, 1);
    pattern_segment("pattern 0,1,2,3,3,2,1,0 at 1/2, rising and falling", ramp, 16'h8000, 13'h0200, 0.5,
                    {18'h0DB59, 30'h2D6C_D6D9}, 500, 1);
  endtask

  // Known pattern, saturation and back-to-back updates of one counter
  task automatic run_counters();
    int clock [$] = '{0, 3};
    longint unsigned acc_before;
    int hot;

    reg_write(REG_CLEAR_VALUE, 32'hA5C3_5A3C);
    clear_counters();
    readout(READY_RANDOM, 35, "CLEAR_VALUE pattern");

    // Constant samples update one level-histogram counter every cycle
    reg_write(REG_CLEAR_VALUE, 32'hFFFF_FFD0);
    clear_counters();
    gen_quiet = 700;
    gen_mode = GEN_QUIET;
    wait_smp(100);
    accumulate_cycles(ACC_ON, 300);
    readout(READY_RANDOM, 50, "saturation");
    hot = 0;
    for (int n = 0; n < FRAME_WORDS; n++)
      for (int h = 0; h < 2; h++)
        if (frame_seen[n][32 * h +: 32] == 32'hFFFF_FFFF)
          hot++;
    note($sformatf("saturation: %0d counters at 0xFFFFFFFF", hot));
    if (hot == 0)
      fail("saturation: no counter reached 0xFFFFFFFF");

    // The even bin of one level-histogram word passes 0x20000, then the odd
    // bin of the same word counts from below it
    reg_write(REG_CLEAR_VALUE, 32'h0001_FFF0);
    clear_counters();
    gen_quiet = 704;
    wait_smp(100);
    accumulate_cycles(ACC_ON, 100);
    gen_quiet = 720;
    wait_smp(20);
    accumulate_cycles(ACC_ON, 100);
    gen_quiet = 704;
    wait_smp(20);
    accumulate_cycles(ACC_PERIODIC, 100);
    readout(READY_ALWAYS, 100, "halves of one word on either side of 0x20000");
    if (frame_count(26, 2 * 64 + 44) < 100 || frame_count(26, 2 * 64 + 45) < 100)
      fail($sformatf("halves of one word: level counts %0d and %0d, expected 100 or more in each",
                     frame_count(26, 2 * 64 + 44), frame_count(26, 2 * 64 + 45)));

    reg_write(REG_CLEAR_VALUE, 32'h0);
    clear_counters();
    acc_before = acc_cycles_driven;
    accumulate_cycles(ACC_ON, 400);
    readout(READY_ALWAYS, 100, "back-to-back, constant samples");
    if (sram_total(26) != acc_cycles_driven - acc_before)
      fail("back-to-back: level histogram lost updates");

    pattern(clock);
    use_step(16'h8000, 13'h0200, 0.5);
    wait_smp(100);
    clear_counters();
    stores_clear_statistics();
    accumulate_cycles(ACC_ON, 600);
    readout(READY_RANDOM, 20, "back-to-back, pattern 0,3");
    note($sformatf("back-to-back: %0d crossing updates in %0d cycles", store.crossing_updates, store.acc_cycles));

    gen_symbol_seed = 64'h5EED_0005;
    wave(128, 384, 640, 896, 20);
    wait_smp(100);
    accumulate_cycles(ACC_ON, 500);
    readout(READY_RANDOM, 40, "after accumulation, random backpressure");
  endtask

  // Commands in every order, channel enable, LOAD_LEVELS in every state.
  // Loads are made on quiet samples that are a fixed point of both the old
  // and the loaded levels, so the model is exact whichever cycle takes them.
  int quiet_level [4];

  task automatic prepare_load();
    quiet_levels();
    quiet_level = hypotheses[0].level;
    reg_write(REG_LEVEL_INIT0, (quiet_level[0] >> 6) - 3);
    reg_write(REG_LEVEL_INIT0 + 1, gen_quiet);
    reg_write(REG_LEVEL_INIT0 + 2, (quiet_level[2] >> 6) + 5);
    reg_write(REG_LEVEL_INIT0 + 3, (quiet_level[3] >> 6) + 2);
  endtask

  task automatic finish_load(input string state);
    command(CMD_LOAD_LEVELS);
    settle_model(200);
    if (hypotheses[0].level[0] != ((quiet_level[0] >> 6) - 3) * 64
        || hypotheses[0].level[2] != ((quiet_level[2] >> 6) + 5) * 64)
      fail($sformatf("bench: LOAD_LEVELS in %s not applied to the model", state));
  endtask

  task automatic load_quietly(input string state);
    prepare_load();
    finish_load(state);
  endtask

  task automatic run_control();
    logic [31:0] status;
    gen_symbol_seed = 64'h5EED_0006;
    wave(128, 384, 640, 896, 20);
    wait_smp(200);

    // Ignored during RUN: CLEAR, READOUT, RUN
    start_run();
    set_acc(ACC_ON);
    wait_smp(300);
    command(CMD_CLEAR);
    expect_status(STATUS_CLEARING | STATUS_RUNNING, STATUS_RUNNING, "CLEAR during RUN");
    command(CMD_READOUT);
    expect_status(STATUS_READING | STATUS_RUNNING, STATUS_RUNNING, "READOUT during RUN");
    command(CMD_RUN);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "RUN during RUN");
    command(32'h3);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "a command with two bits");
    wait_smp(200);
    stop_run();
    command(CMD_STOP);
    expect_status(32'h7, 32'h0, "STOP in IDLE");
    readout(READY_RANDOM, 60, "commands ignored during RUN");

    // Commands during READ, with the FIFO full: ignored, LOAD_LEVELS taken
    readout_begin(READY_NEVER, 0);
    wait_rd(200);
    command(CMD_RUN);
    command(CMD_CLEAR);
    command(CMD_STOP);
    command(CMD_READOUT);
    expect_status(32'h7, STATUS_READING, "RUN, CLEAR, STOP and READOUT during READ");
    load_quietly("READ");
    set_channel(0);
    set_channel(1);
    wave(128, 384, 640, 896, 20);
    readout_finish("commands during READ");

    // STOP and RUN during CLEAR, LOAD_LEVELS during CLEAR
    command(CMD_CLEAR);
    stores_clear();
    command(CMD_STOP);
    read_status(status);
    command(CMD_RUN);
    read_status(status);
    if (status & STATUS_RUNNING) begin
      note("RUN after CLEAR arrived after the clear had ended");
      wait_smp(20);
      command(CMD_STOP);
    end else
      expect_status(STATUS_RUNNING, 0, "RUN during CLEAR");
    wait_status(32'h7, 0, 40, "IDLE after CLEAR");
    prepare_load();
    command(CMD_CLEAR);
    finish_load("CLEAR");
    wait_status(32'h7, 0, 40, "IDLE after CLEAR");
    wave(128, 384, 640, 896, 20);
    wait_smp(100);
    readout(READY_ALWAYS, 100, "commands during CLEAR");

    // LOAD_LEVELS during RUN and in IDLE
    prepare_load();
    start_run();
    finish_load("RUN");
    wave(128, 384, 640, 896, 20);
    wait_smp(50);
    set_acc(ACC_ON);
    wait_smp(200);
    stop_run();
    load_quietly("IDLE");
    wave(128, 384, 640, 896, 20);
    wait_smp(50);

    // Channel disabled in IDLE, then RUN, then enabled during RUN
    set_channel(0);
    start_run();
    set_acc(ACC_ON);
    wait_smp(200);
    set_acc(ACC_OFF);
    set_channel(1);
    wait_smp(20);
    set_acc(ACC_ON);
    wait_smp(200);
    stop_run();

    // Channel disabled during CLEAR and during READ
    command(CMD_CLEAR);
    stores_clear();
    set_channel(0);
    wait_status(STATUS_CLEARING, 0, 40, "the end of CLEAR with the channel disabled");
    set_channel(1);
    wait_smp(100);
    accumulate_cycles(ACC_ON, 200);
    readout_begin(READY_RANDOM, 50);
    wait_rd(300);
    set_channel(0);
    wait_rd(300);
    set_channel(1);
    readout_finish("channel disabled during READ");

    // ACC_FORCE written while accumulating, carried by a write of another
    // register and kept while the channel is disabled, where it still steps
    // the level-histogram pointer
    gen_symbol_seed = 64'h5EED_000C;
    wave(128, 384, 640, 896, 20);
    wait_smp(100);
    clear_counters();
    stores_clear_statistics();
    start_run();
    force_span(1);
    wait_smp(200);
    reg_write(REG_LEVEL_INIT0 + 3, book.shadow[REG_LEVEL_INIT0 + 3]);
    wait_smp(200);
    set_channel(0);
    wait_smp(200);
    set_channel(1);
    wait_smp(200);
    force_span(0);
    stop_run();
    readout(READY_RANDOM, 60, "ACC_FORCE written while accumulating");
    note($sformatf("ACC_FORCE written while accumulating: %0d captures qualified, %0d level updates",
                   store.acc_cycles, sram_total(26)));
    if (store.acc_cycles != span_captures)
      fail($sformatf("ACC_FORCE written while accumulating: %0d of %0d captures qualified", store.acc_cycles,
                     span_captures));
    if (sram_total(26) != store.level_updates || sram_total(26) >= span_captures)
      fail($sformatf("ACC_FORCE written while accumulating: %0d level updates in %0d captures, the model %0d",
                     sram_total(26), span_captures, store.level_updates));

    // Channel disabled during RUN with the qualifier held high: the frozen
    // samples must not be counted. One value per cycle makes the level
    // histogram independent of its slot pointer.
    gen_mode = GEN_CYCLE;
    gen_noise = 10;
    wait_smp(50);
    clear_counters();
    start_run();
    set_acc(ACC_ON);
    wait_smp(200);
    set_channel(0);
    if (dec_valid != 0)
      fail("dec_valid not zero with the channel disabled");
    wait_smp(400);
    set_channel(1);
    wait_smp(200);
    stop_run();
    readout(READY_RANDOM, 50, "channel disabled during RUN");
  endtask

  // Each reset alone, in mid-traffic, with an access in its first cycle after
  task automatic run_reset_alone();
    logic [31:0] status;
    int release_capture;
    int ack_capture;
    int first_output;

    gen_symbol_seed = 64'h5EED_0007;
    wave(128, 384, 640, 896, 20);
    gen_phase = 30.0;
    wait_smp(100);

    // Registers away from their defaults
    use_step(16'h5555, 13'h0300, 1.0 / 3.0);
    reg_write(REG_LOOP_GAIN, 32'd4);
    set_plane_map(single_class_map(6, 9));
    reg_write(REG_CLEAR_VALUE, 32'h0000_1000);
    wait_smp(100);
    clear_counters();
    start_run();
    set_acc(ACC_ON);
    wait_smp(300);
    set_acc(ACC_OFF);
    wait_smp(ACC_DELAY + 8);

    // Sample reset during RUN; a register write starts in the cycle it ends
    fork
      smp_reset_pulse(SMP_RESET_MIN);
      begin
        wait (smp_in_reset == 1);
        wait (smp_in_reset == 0);
        reg_write(REG_LOOP_GAIN, 32'd3);
      end
    join
    settle_model(RESUME_BOUND + 50);
    expect_status(32'hF, STATUS_READY, "the sample reset");
    if (hypotheses[0].step != 16'h5555 || hypotheses[0].gain != 3)
      fail("bench: model settings after the sample reset");
    accumulate_cycles(ACC_ON, 300);
    readout(READY_RANDOM, 70, "after the sample reset");

    // Sample reset during READ: the frame is abandoned, then read again
    readout_begin(READY_RANDOM, 40);
    wait_rd(900);
    smp_reset_pulse(SMP_RESET_MIN);
    wait_rd(20);
    if (frame_active)
      fail("bench: frame still open after the sample reset");
    if (rd_valid)
      fail("rd_valid high after the sample reset emptied the FIFO");
    settle_model(RESUME_BOUND + 50);
    expect_status(32'hF, STATUS_READY, "the sample reset during READ");
    readout(READY_ALWAYS, 100, "after the sample reset during READ");

    // Readout reset during READ; rd_ready high from its first cycle after
    readout_begin(READY_RANDOM, 50);
    wait_rd(1200);
    ready_mode = READY_ALWAYS;
    rd_reset_pulse(RD_RESET_MIN);
    wait_rd(40);
    if (frame_active)
      fail("bench: frame still open after the readout reset");
    expect_status(32'h7, 32'h0, "the readout reset during READ");
    readout(READY_RANDOM, 80, "after the readout reset");

    // Readout reset during RUN: accumulation goes on
    start_run();
    set_acc(ACC_ON);
    wait_smp(100);
    rd_reset_pulse(RD_RESET_MIN);
    wait_smp(200);
    stop_run();
    readout(READY_ALWAYS, 100, "readout reset during RUN");

    // Register reset during a register write and during RUN; a read starts
    // in the cycle it ends and must wait for the refresh
    start_run();
    wait_smp(50);
    fork
      reg_write(REG_UI_LENGTH, 32'h0000_0400);
      begin
        wait_cfg(2);
        @(negedge cfg_clk);
        #(cfg_period / 4.0);
        cfg_rst_n = 0;
        cfg_reset_begin();
        wait_cfg(3);
        cfg_reset_acting = 1;
        wait_cfg(CFG_RESET_MIN - 3);
        #(cfg_period / 4.0);
        first_decided_after = capture_index;
        first_decided_capture = -1;
        cfg_rst_n = 1;
        cfg_reset_acting = 0;
            release_capture = capture_index;
        cfg_reset_end();
      end
    join
    cfg_immediate = 1;
    reg_read(REG_STATUS, status);
    ack_capture = cfg_ack_capture;
    if (!(status & STATUS_READY))
      fail($sformatf("first access after the cfg reset acknowledged before the refresh (STATUS %h)", status));
    if (!(status & STATUS_RUNNING))
      fail("RUN did not go on through the cfg reset");
    settle_model(RESUME_BOUND + 50);
    first_output = first_decided_capture + 3;
    note($sformatf("cfg reset: decisions resumed %0d cycles and the first access was acknowledged %0d cycles after the release",
                   first_output - release_capture, ack_capture - release_capture));
    if (first_decided_capture < 0 || ack_capture < first_output - 12)
      fail("an access was acknowledged before the copies were refreshed");
    check_registers();
    if (hypotheses[0].step != 16'h8000 || hypotheses[0].gain != 2)
      fail("bench: model settings after the cfg reset");
    gen_step = 0.5;
    wait_smp(50);
    set_acc(ACC_ON);
    wait_smp(300);
    stop_run();
    readout(READY_RANDOM, 60, "after the cfg reset");

    force_resets();
  endtask

  // ACC_FORCE through each reset alone, in mid-traffic: the readout reset
  // and the register reset during RUN, the sample reset before it. The
  // register keeps ACC_FORCE through the readout and the sample reset, and
  // the refresh after the sample reset carries it to the copy. The register
  // reset clears it at once, and the copy goes on counting every cycle until
  // the refresh carries the 0.
  task automatic force_resets();
    string what;
    logic [31:0] value;
    logic [31:0] expected;
    longint unsigned levels = 0;

    gen_symbol_seed = 64'h5EED_000D;
    wave(128, 384, 640, 896, 20);
    wait_smp(100);
    for (int kind = 0; kind < force_reset_kinds; kind++) begin
      what = kind == 0 ? "the readout reset" : kind == 1 ? "the cfg reset" : "the sample reset";
      if (kind == 2) begin
        set_force(1, 0);
        fork
          smp_reset_pulse(SMP_RESET_MIN);
          begin
            wait (smp_in_reset == 1);
            wait (smp_in_reset == 0);
            expect_register(REG_CONTROL, 32'h3, "first access after the sample reset");
          end
        join
        settle_model(RESUME_BOUND + 50);
        expect_status(32'hF, STATUS_READY, "the sample reset with ACC_FORCE set");
      end
      clear_counters();
      stores_clear_statistics();
      start_run();
      if (kind != 2)
        force_span(1);
      wait_smp(kind == 2 ? 50 : 100);

      // Reset, then an access in its first cycle after
      if (kind == 0)
        rd_reset_pulse(RD_RESET_MIN);
      if (kind == 1) begin
        cfg_reset_pulse(CFG_RESET_MIN);
        cfg_immediate = 1;
      end
      if (kind != 2) begin
        expected = kind == 0 ? 32'h3 : 32'h1;
        reg_read(REG_CONTROL, value);
        if (value !== expected)
          fail($sformatf("first access after %s with ACC_FORCE set: CONTROL reads %h, expected %h", what, value,
                         expected));
        expect_status(32'hF, STATUS_READY | STATUS_RUNNING, {what, " with ACC_FORCE set"});
      end
      if (kind == 1) begin
        settle_model(RESUME_BOUND + 50);
        wait_smp(ACC_DELAY + 4);
        levels = store.level_updates;
      end
      wait_smp(kind == 2 ? 30 : 200);
      if (kind != 1)
        force_span(0);
      stop_run();
      readout(READY_RANDOM, 70, {"ACC_FORCE through ", what});

      note($sformatf("ACC_FORCE through %s: %0d qualified cycles, %0d level updates", what, store.acc_cycles,
                     sram_total(26)));
      if (kind == 0 && (store.acc_cycles != span_captures || sram_total(26) != span_captures))
        fail($sformatf("ACC_FORCE through the readout reset: %0d level updates and %0d qualified cycles in %0d captures",
                       sram_total(26), store.acc_cycles, span_captures));
      if (kind == 1 && (sram_total(26) != levels || levels == 0))
        fail($sformatf("ACC_FORCE through the cfg reset: %0d level updates, %0d of them before decisions resumed",
                       sram_total(26), levels));
      if (kind == 2 && (store.acc_cycles < 80 || sram_total(26) != store.acc_cycles))
        fail($sformatf("ACC_FORCE after the sample reset: %0d level updates for %0d qualified cycles", sram_total(26),
                       store.acc_cycles));

      // A run qualified by smp_acc alone. Its level histogram shows the
      // pointer steps that ACC_FORCE made before the refresh, to within a
      // multiple of 32.
      if (kind == 1) begin
        accumulate_cycles(ACC_ON, 200);
        readout(READY_ALWAYS, 100, "after ACC_FORCE through the cfg reset");
      end
    end
  endtask

  // All resets together at their minimum lengths
  task automatic reset_all_check(input string what);
    settle_model(RESUME_BOUND + 100);
    expect_status(32'hF, STATUS_READY, what);
    check_register(REG_UI_STEP);
    check_register(REG_LOOP_GAIN);
    check_register(REG_CONTROL);
    gen_step = 0.5;
  endtask

  task automatic run_reset_all();
    gen_symbol_seed = 64'h5EED_0008;
    wave(128, 384, 640, 896, 20);
    wait_smp(100);

    // In each cfg_clk cycle of a register write that crosses to smp_clk
    for (int offset = 0; offset < write_offsets; offset++) begin
      fork
        reg_write(REG_UI_STEP, 32'h0000_5555);
        begin
          wait_cfg(offset);
          reset_all(SMP_RESET_MIN, RD_RESET_MIN, CFG_RESET_MIN);
        end
      join
      reset_all_check($sformatf("resets together at cfg cycle %0d of a write", offset));
    end

    // In each rd_clk cycle of the readout crossing
    for (int offset = 0; offset < readout_offsets; offset++) begin
      readout_begin(READY_RANDOM, 50);
      wait_rd(150 + offset);
      reset_all(SMP_RESET_MIN, RD_RESET_MIN, CFG_RESET_MIN);
      wait_rd(20);
      if (frame_active || rd_valid)
        fail("readout still active after the resets");
      reset_all_check($sformatf("resets together at rd cycle %0d of a readout", offset));
    end

    // From random activity, at random moments
    for (int trial = 0; trial < random_trials; trial++) begin
      store_checked = 0;
      reg_write(REG_LOOP_GAIN, draw_range(2, 0, 7));
      command(CMD_RUN);
      model_run = 1;
      set_acc(ACC_ISOLATED);
      wait_smp(draw_range(2, 20, 200));
      fork
        reg_write(REG_PLANE_MAP0, draw(2));
        begin
          wait_smp(draw_range(2, 0, 40));
          reset_all(SMP_RESET_MIN, RD_RESET_MIN, CFG_RESET_MIN);
        end
      join
      set_acc(ACC_OFF);
      reset_all_check($sformatf("resets together from random activity, trial %0d", trial));
      clear_counters();
    end
    accumulate_cycles(ACC_ON, 300);
    readout(READY_RANDOM, 50, "after the resets together");
  endtask

  // Register port: ignored addresses, unused bits, a master that drops its
  // request early or holds it after the acknowledge
  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  task automatic run_port();
    logic [7:0] ignored [$] = '{REG_ID, REG_STATUS, 8'h0E, 8'h0F, 8'h10, 8'h5A, 8'h80, 8'hFF};
    logic [31:0] control_values [$] = '{32'h3, 32'h1, 32'h2, 32'h0};
    logic [31:0] status;

    // Revision 2 defaults
    expect_register(REG_ID, 32'hEACC_0200 | lanes, "revision 2");
    expect_register(REG_CONTROL, 32'h1, "ACC_FORCE after power-up");

    // Samples at L1, where no decided sample votes, so that every change
    // of the loop gain acts alike whenever it lands
    gen_quiet = 384;
    gen_mode = GEN_QUIET;
    wait_smp(100);

    // Writes to read-only and unused addresses
    foreach (ignored[n])
      reg_write(ignored[n], draw(2) | 32'h8000_0001);
    check_registers();

    // All ones and all zeros, with the channel disabled
    set_channel(0);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    for (int a = REG_UI_STEP; a <= REG_CLEAR_VALUE; a++)
      reg_write(a[7:0], 32'hFFFF_FFFF);
    check_registers();
    for (int a = REG_UI_STEP; a <= REG_CLEAR_VALUE; a++)
      reg_write(a[7:0], 32'h0);
    check_registers();
    for (int a = REG_UI_STEP; a <= REG_CLEAR_VALUE; a++)
      reg_write(a[7:0], register_default(a[7:0], lanes) | ~register_mask(a[7:0]));
    check_registers();

    // Both CONTROL bits, with the unused bits set at random
    foreach (control_values[n]) begin
      reg_write(REG_CONTROL, control_values[n] | (draw(2) & 32'hFFFF_FFFC));
      settle_model(RESUME_BOUND + 50);
      expect_register(REG_CONTROL, control_values[n], "CONTROL readback");
    end
    set_channel(1);

    // Commands with unused bits set act as their one command bit
    command(32'hFFFF_FFE1);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "RUN with unused bits set");
    command(32'hFFFF_FFE0);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "a command of unused bits only");
    command(32'h0000_0102);
    wait_status(STATUS_RUNNING, 0, 20, "STOP with unused bits set");

    // Requests dropped after one cycle still complete
    cfg_drop_after = 1;
    expect_register(REG_ID, id_value(lanes), "early drop");
    reg_write(REG_LOOP_GAIN, 32'd5);
    reg_write(REG_PLANE_MAP0, 32'h1234_5678);
    reg_write(REG_UI_LENGTH, 32'h0000_0201);
    check_registers();
    clear_counters();
    cfg_drop_after = 0;

    // Requests held after the acknowledge
    cfg_hold_after = 3;
    expect_register(REG_PLANE_MAP0, 32'h1234_5678, "held request");
    reg_write(REG_LOOP_GAIN, 32'd1);
    reg_write(REG_CLEAR_VALUE, 32'h0000_0010);
    clear_counters();
    cfg_hold_after = 1;
    check_registers();
    reg_write(REG_PLANE_MAP0, 32'h2D6C_D6D9);
    reg_write(REG_UI_LENGTH, 32'h0000_0200);
    reg_write(REG_LOOP_GAIN, 32'd2);
    cfg_hold_after = 0;
    accumulate_cycles(ACC_ON, 200);
    readout(READY_RANDOM, 60, "after early and held requests");
  endtask

  // Requests dropped early while the copies are refreshed, in the first
  // cycle after a register reset and after a sample reset. The port takes no
  // request before the refresh completes, so such a request may go without an
  // acknowledge, and a write that was not taken must leave its register as
  // it was.
  task automatic run_port_refresh();
    logic [31:0] value;

    gen_quiet = 384;
    gen_mode = GEN_QUIET;
    wait_smp(100);
    cfg_reset_pulse(CFG_RESET_MIN);
    cfg_immediate = 1;
    cfg_drop_after = 1;
    cfg_drop_may_miss = 1;
    reg_read(REG_UI_STEP, value);
    cfg_drop_may_miss = 0;
    cfg_drop_after = 0;
    expect_register(REG_UI_STEP, 32'h0000_8000, "read after an early drop after the cfg reset");
    settle_model(RESUME_BOUND + 50);
    smp_reset_pulse(SMP_RESET_MIN);
    wait_cfg(1);
    // The dropped write carries the value that the register already holds,
    // so the model need not find out whether the port took it
    cfg_drop_after = 2;
    cfg_drop_may_miss = 1;
    reg_write(REG_LOOP_GAIN, 32'd2);
    cfg_drop_may_miss = 0;
    cfg_drop_after = 0;
    settle_model(RESUME_BOUND + 50);
    check_registers();
    expect_status(32'hF, STATUS_READY, "early drops after the resets");
    reg_write(REG_LOOP_GAIN, 32'd2);
  endtask

  // Each reset alone in each cycle of a transfer between clocks
  task automatic run_reset_sweep();
    logic [31:0] status;
    int taken = 0;

    gen_symbol_seed = 64'h5EED_000B;
    wave(128, 384, 640, 896, 20);
    wait_smp(100);

    // Sample reset in each cfg_clk cycle of a register write
    for (int offset = 0; offset < write_offsets; offset++) begin
      fork
        reg_write(REG_UI_STEP, offset[0] ? 32'h0000_8000 : 32'h0000_5555);
        begin
          wait_cfg(offset);
          smp_reset_pulse(SMP_RESET_MIN);
        end
      join
      reset_all_check($sformatf("the sample reset at cfg cycle %0d of a write", offset));
    end

    // Register reset in each cfg_clk cycle of a register write
    for (int offset = 0; offset < write_offsets; offset++) begin
      fork
        reg_write(REG_UI_STEP, 32'h0000_5555);
        begin
          wait_cfg(offset);
          cfg_reset_pulse(CFG_RESET_MIN);
        end
      join
      reset_all_check($sformatf("the cfg reset at cfg cycle %0d of a write", offset));
    end

    // Readout reset in each smp_clk cycle around the arrival of READOUT. It
    // is ignored, abandoned, or taken after the reset and read in full.
    for (int offset = 24; offset < 56; offset++) begin
      for (int n = 0; n < FRAME_WORDS; n++)
        frame_expect[n] = store.frame_word(n);
      frame_index = 0;
      frame_errors = 0;
      frame_abandon_at = 0;
      frames_before = frames_done;
      frame_active = 0;
      ready_mode = READY_NEVER;
      fork
        command(CMD_READOUT);
        begin
          wait (cfg_req === 1'b1);
          wait_smp(offset);
          rd_reset_pulse(RD_RESET_MIN);
        end
      join
      wait_rd(40);
      read_status(status);
      if (status & STATUS_READING) begin
        taken++;
        frame_active = 1;
        readout_finish($sformatf("READOUT after the readout reset at offset %0d", offset));
      end else begin
        wait_rd(20);
        if (rd_valid !== 1'b0)
          fail($sformatf("rd_valid high with no readout after the readout reset at offset %0d", offset));
        ready_mode = READY_ALWAYS;
        wait_rd(20);
        if (rd_valid !== 1'b0)
          fail($sformatf("a word left the FIFO after the readout reset at offset %0d", offset));
      end
    end
    note($sformatf("readout reset sweep: %0d frames read after the reset", taken));
    readout(READY_RANDOM, 70, "after the readout reset sweep");
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  string test_name;
  real watchdog_us = 200.0;
  bit test_started = 0;
  bit test_finished = 0;

  // Each run in a process of its own
  initial begin
    wait (test_started);
    case (test_name)
      "workload", "ui_step", "levels", "patterns", "r8_bins", "counters", "control", "reset_alone", "reset_all",
      "port", "port_refresh", "reset_sweep": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_finished = 1;
      end
    endcase
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      run_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ui_step") begin
      run_ui_step();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "levels") begin
      run_levels();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "patterns") begin
      run_patterns();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "r8_bins") begin
      run_r8_bins();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "counters") begin
      run_counters();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "control") begin
      run_control();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_alone") begin
      run_reset_alone();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_all") begin
      run_reset_all();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "port") begin
      run_port();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "port_refresh") begin
      run_port_refresh();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      test_finished = 1;
    end
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    trace = $test$plusargs("trace");
    for (int s = 0; s < 3; s++)
      random_state[s] = mix64(longint'(seed) * 3 + s);
    gen_manual_data = {32{10'd384}};
    gen_mode = GEN_QUIET;
    gen_quiet = 384;
    wait_smp(1);
    power_up();
    test_started = 1;
    wait (test_finished);
    wait_smp(20);
    note($sformatf("%s: %0d captures, %0d decisions, %0d errors", test_name, capture_index, decided_slots, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(1.0);
    #(watchdog_us * 1000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
