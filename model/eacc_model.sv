// Reference model of the eye accumulator, cycle by cycle at its ports
package eacc_model_pkg;

  localparam int SLOTS = 32;
  localparam int SRAMS = 27;
  localparam int WORDS = 128;
  localparam int FRAME_WORDS = SRAMS * WORDS;
  localparam int RING = 16;

  function automatic int ring_slot(input int index);
    return ((index % RING) + RING) % RING;
  endfunction

  // Metal revision in ID bits 15:8
  localparam logic [7:0] REVISION = 8'h02;

  function automatic logic [31:0] id_value(input int lanes);
    return {16'hEACC, REVISION, 8'(lanes)};
  endfunction

  // Register map
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_COMMAND     = 8'h02;
  localparam logic [7:0] REG_STATUS      = 8'h03;
  localparam logic [7:0] REG_UI_STEP     = 8'h04;
  localparam logic [7:0] REG_UI_LENGTH   = 8'h05;
  localparam logic [7:0] REG_LOOP_GAIN   = 8'h06;
  localparam logic [7:0] REG_PLANE_MAP0  = 8'h07;
  localparam logic [7:0] REG_PLANE_MAP1  = 8'h08;
  localparam logic [7:0] REG_LEVEL_INIT0 = 8'h09;
  localparam logic [7:0] REG_CLEAR_VALUE = 8'h0D;

  localparam logic [31:0] CMD_RUN         = 32'h01;
  localparam logic [31:0] CMD_STOP        = 32'h02;
  localparam logic [31:0] CMD_CLEAR       = 32'h04;
  localparam logic [31:0] CMD_READOUT     = 32'h08;
  localparam logic [31:0] CMD_LOAD_LEVELS = 32'h10;

  localparam logic [31:0] STATUS_RUNNING  = 32'h1;
  localparam logic [31:0] STATUS_CLEARING = 32'h2;
  localparam logic [31:0] STATUS_READING  = 32'h4;
  localparam logic [31:0] STATUS_READY    = 32'h8;

  // Writable bits and reset value of each register
  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      REG_CONTROL:     return 32'h0000_0003;
      REG_UI_STEP:     return 32'h0000_FFFF;
      REG_UI_LENGTH:   return 32'h0000_1FFF;
      REG_LOOP_GAIN:   return 32'h0000_0007;
      REG_PLANE_MAP0:  return 32'h3FFF_FFFF;
      REG_PLANE_MAP1:  return 32'h0003_FFFF;
      8'h09, 8'h0A, 8'h0B, 8'h0C: return 32'h0000_03FF;
      REG_CLEAR_VALUE: return 32'hFFFF_FFFF;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_default(input logic [7:0] address, input int lanes);
    case (address)
      REG_ID:          return id_value(lanes);
      REG_CONTROL:     return 32'h0000_0001;
      REG_UI_STEP:     return 32'h0000_8000;
      REG_UI_LENGTH:   return 32'h0000_0200;
      REG_LOOP_GAIN:   return 32'h0000_0002;
      REG_PLANE_MAP0:  return 32'h2D6C_D6D9;
      REG_PLANE_MAP1:  return 32'h0000_DB59;
      8'h09:           return 32'd128;
      8'h0A:           return 32'd384;
      8'h0B:           return 32'd640;
      8'h0C:           return 32'd896;
      default:         return 32'h0;
    endcase
  endfunction

  // Interpolator weights c0 to c3 for f = 0 to 31
  function automatic int weight(input int f, input int tap);
    int table_c [32][4] = '{
      '{0, 128, 0, 0},   '{-1, 126, 4, -1}, '{-2, 124, 8, -1}, '{-3, 121, 13, -2},
      '{-4, 118, 17, -3}, '{-5, 115, 21, -3}, '{-6, 112, 26, -4}, '{-6, 109, 30, -4},
      '{-7, 105, 35, -5}, '{-7, 101, 40, -6}, '{-8, 97, 44, -6}, '{-8, 93, 49, -6},
      '{-8, 89, 54, -7}, '{-8, 85, 58, -7}, '{-8, 81, 63, -8}, '{-8, 76, 67, -8},
      '{-8, 72, 72, -8}, '{-8, 67, 76, -8}, '{-8, 63, 81, -8}, '{-7, 58, 85, -8},
      '{-7, 54, 89, -8}, '{-6, 49, 93, -8}, '{-6, 44, 97, -8}, '{-6, 40, 101, -7},
      '{-5, 35, 105, -7}, '{-4, 30, 109, -6}, '{-4, 26, 112, -6}, '{-3, 21, 115, -5},
      '{-3, 17, 118, -4}, '{-2, 13, 121, -3}, '{-1, 8, 124, -2}, '{-1, 4, 126, -1}};
    return table_c[f][tap];
  endfunction

  // A change of the sample domain's settings that lands at one capture
  typedef struct packed {
    logic        set_deciding;
    logic        deciding;
    logic        set_step;
    logic [15:0] step;
    logic        set_gain;
    logic [2:0]  gain;
    logic        load;
    logic [39:0] level_init;
    logic        reset_levels;
  } front_event_t;

  // Slicer, center flags and level loop
  class eacc_front_model;
    int step;
    int gain;
    bit deciding;
    int level [4];
    int history [6][4];
    int last_phase;
    bit load_pending;
    logic [39:0] load_value;
    int unsigned applied;
    int last_votes;
    logic [31:0] ring_center [RING];
    logic [63:0] ring_q [RING];
    bit ring_deciding [RING];

    function new();
      step = 32'h8000;
      gain = 2;
      deciding = 0;
      last_phase = 0;
      applied = 0;
      last_votes = 0;
      load_pending = 0;
      load_value = '0;
      reset_levels();
      for (int n = 0; n < RING; n++) begin
        ring_center[n] = '0;
        ring_q[n] = '0;
        ring_deciding[n] = 0;
      end
    endfunction

    function void reset_levels();
      level[0] = 16'h2000;
      level[1] = 16'h6000;
      level[2] = 16'hA000;
      level[3] = 16'hE000;
      for (int h = 0; h < 6; h++)
        for (int k = 0; k < 4; k++)
          history[h][k] = level[k];
      load_pending = 0;
    endfunction

    function eacc_front_model copy();
      eacc_front_model other = new();
      other.step = step;
      other.gain = gain;
      other.deciding = deciding;
      other.level = level;
      other.history = history;
      other.last_phase = last_phase;
      other.load_pending = load_pending;
      other.load_value = load_value;
      other.applied = applied;
      other.last_votes = last_votes;
      other.ring_center = ring_center;
      other.ring_q = ring_q;
      other.ring_deciding = ring_deciding;
      return other;
    endfunction

    function void apply(input front_event_t change, input int number);
      if (change.reset_levels)
        reset_levels();
      if (change.set_deciding)
        deciding = change.deciding;
      if (change.set_step)
        step = change.step;
      if (change.set_gain)
        gain = change.gain;
      if (change.load) begin
        load_pending = 1;
        load_value = change.level_init;
      end
      applied |= 1 << number;
    endfunction

    // Thresholds that slice the next capture
    function int threshold(input int k);
      return (history[5][k] + history[5][k + 1]) >> 7;
    endfunction

    function void capture(input logic [319:0] data, input logic [15:0] phase, input int index);
      int snapshot [4];
      int limit [3];
      int ups [4];
      int downs [4];
      int start;
      int previous;
      int p;
      int x;
      int q;
      logic [31:0] center;
      logic [63:0] slice;

      snapshot = history[5];
      for (int k = 0; k < 3; k++)
        limit[k] = (snapshot[k] + snapshot[k + 1]) >> 7;
      ups = '{0, 0, 0, 0};
      downs = '{0, 0, 0, 0};
      start = 32768 - step / 2;
      previous = last_phase;
      center = '0;
      slice = '0;
      for (int i = 0; i < SLOTS; i++) begin
        p = (int'(phase) + i * step) & 16'hFFFF;
        x = int'(data[10 * i +: 10]);
        q = int'(x >= limit[0]) + int'(x >= limit[1]) + int'(x >= limit[2]);
        slice[2 * i +: 2] = q[1:0];
        if (deciding && p >= start && (p < previous || previous < start)) begin
          center[i] = 1'b1;
          if (x > (snapshot[q] >> 6))
            ups[q]++;
          else if (x < (snapshot[q] >> 6))
            downs[q]++;
        end
        previous = p;
      end
      last_phase = previous;
      last_votes = 0;
      for (int k = 0; k < 4; k++)
        last_votes += ups[k] + downs[k];

      // Level update, or the load that replaces it
      if (load_pending) begin
        for (int k = 0; k < 4; k++)
          level[k] = int'(load_value[10 * k +: 10]) * 64;
        load_pending = 0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          level[k] = level[k] + (ups[k] - downs[k]) * (1 << gain);
          if (level[k] < 0)
            level[k] = 0;
          if (level[k] > 65535)
            level[k] = 65535;
        end
      end
      for (int h = 5; h > 0; h--)
        history[h] = history[h - 1];
      history[0] = level;

      ring_center[ring_slot(index)] = center;
      ring_q[ring_slot(index)] = slice;
      ring_deciding[ring_slot(index)] = deciding;
    endfunction

    function logic [31:0] valid_at(input int index);
      return ring_center[ring_slot(index)];
    endfunction

    function bit deciding_at(input int index);
      return ring_deciding[ring_slot(index)];
    endfunction

    function logic [63:0] slice_at(input int index);
      return ring_q[ring_slot(index)];
    endfunction

    function logic [63:0] data_at(input int index);
      logic [63:0] result;
      result = '0;
      for (int i = 0; i < SLOTS; i++)
        if (ring_center[ring_slot(index)][i])
          result[2 * i +: 2] = ring_q[ring_slot(index)][2 * i +: 2];
      return result;
    endfunction

    // Digest of the state and the recent captures
    function longint unsigned key(input int index, input int depth);
      longint unsigned h = 64'hCBF2_9CE4_8422_2325;
      h = (h ^ longint'(step)) * 64'h0000_0100_0000_01B3;
      h = (h ^ longint'(gain)) * 64'h0000_0100_0000_01B3;
      h = (h ^ longint'(deciding)) * 64'h0000_0100_0000_01B3;
      h = (h ^ longint'(last_phase)) * 64'h0000_0100_0000_01B3;
      h = (h ^ longint'(applied)) * 64'h0000_0100_0000_01B3;
      h = (h ^ longint'(load_pending)) * 64'h0000_0100_0000_01B3;
      for (int k = 0; k < 4; k++) begin
        h = (h ^ longint'(level[k])) * 64'h0000_0100_0000_01B3;
        for (int g = 0; g < 6; g++)
          h = (h ^ longint'(history[g][k])) * 64'h0000_0100_0000_01B3;
      end
      for (int d = 0; d < depth; d++) begin
        h = (h ^ longint'(ring_center[ring_slot(index - d)])) * 64'h0000_0100_0000_01B3;
        h = (h ^ ring_q[ring_slot(index - d)]) * 64'h0000_0100_0000_01B3;
      end
      return h;
    endfunction

    // State and the recent captures, for merging equal hypotheses
    function bit same(input eacc_front_model other, input int index, input int depth);
      if (step != other.step || gain != other.gain || deciding != other.deciding)
        return 0;
      if (last_phase != other.last_phase || applied != other.applied)
        return 0;
      if (load_pending != other.load_pending || (load_pending && load_value != other.load_value))
        return 0;
      if (level != other.level || history != other.history)
        return 0;
      for (int d = 0; d < depth; d++) begin
        if (ring_center[ring_slot(index - d)] != other.ring_center[ring_slot(index - d)])
          return 0;
        if (ring_q[ring_slot(index - d)] != other.ring_q[ring_slot(index - d)])
          return 0;
      end
      return 1;
    endfunction
  endclass

  // Lanes, histograms and the counters of the 27 SRAMs
  class eacc_store_model;
    int lanes;
    int step;
    int ui_length;
    logic [47:0] plane_map;
    logic [31:0] clear_value;
    logic [14:0] lfsr;
    int pos;
    int pointer;
    logic [319:0] last_data;
    logic [31:0] last_center;
    logic [63:0] last_slice;
    bit last_acc;
    bit acc_force;
    int unsigned count [SRAMS][2 * WORDS];
    bit known;

    // Statistics
    longint unsigned lane_updates;
    longint unsigned crossing_updates;
    longint unsigned level_updates;
    longint unsigned acc_cycles;
    longint unsigned crossing_classes [16];

    function new(input int lane_count);
      lanes = lane_count;
      step = 32'h8000;
      ui_length = 32'h200;
      plane_map = {18'h0DB59, 30'h2D6C_D6D9};
      clear_value = '0;
      known = 0;
      reset();
      clear_statistics();
    endfunction

    function void reset();
      lfsr = 15'h0001;
      pos = 0;
      pointer = 0;
      last_data = '0;
      last_center = '0;
      last_slice = '0;
      last_acc = 0;
      acc_force = 0;
    endfunction

    function void clear_statistics();
      lane_updates = 0;
      crossing_updates = 0;
      level_updates = 0;
      acc_cycles = 0;
      for (int n = 0; n < 16; n++)
        crossing_classes[n] = 0;
    endfunction

    function void clear();
      for (int s = 0; s < SRAMS; s++)
        for (int n = 0; n < 2 * WORDS; n++)
          count[s][n] = clear_value;
      known = 1;
    endfunction

    function void increment(input int sram, input int word, input int half);
      if (count[sram][2 * word + half] != 32'hFFFF_FFFF)
        count[sram][2 * word + half]++;
    endfunction

    function logic [63:0] frame_word(input int number);
      int sram = number / WORDS;
      int word = number % WORDS;
      return {count[sram][2 * word + 1], count[sram][2 * word]};
    endfunction

    function void cycle(input logic [319:0] data, input logic [31:0] center, input logic [63:0] slice,
                        input bit acc, input bit run);
      int x [64];
      bit flag [64];
      int q [64];
      int centers [$];
      int a;
      int b;
      int lane_a;
      int lane_b;
      int cross_a;
      int cross_b;
      int r;
      int first;
      bit qualified;
      int lane_class;
      int t;
      int s;
      int n;
      int f;
      int y;
      int amp;
      int sram;
      int word;
      int k;
      int j;
      int tc;
      int cls;
      int slot;
      logic [2:0] mask;

      // ACC_FORCE qualifies every cycle, also one in which decisions are
      // held off, where it steps only the level-histogram pointer
      acc = acc || acc_force;

      // Outside RUN nothing is counted and the LFSR holds, so only the
      // previous cycle is kept. This keeps the cycle cheap where the
      // testbench runs many store models side by side.
      if (!run) begin
        last_data = data;
        last_center = center;
        last_slice = slice;
        last_acc = acc;
        return;
      end

      for (int i = 0; i < SLOTS; i++) begin
        x[i] = int'(last_data[10 * i +: 10]);
        flag[i] = last_center[i];
        q[i] = int'(last_slice[2 * i +: 2]);
        x[i + 32] = int'(data[10 * i +: 10]);
        flag[i + 32] = center[i];
        q[i + 32] = int'(slice[2 * i +: 2]);
      end
      for (int i = 0; i < 64; i++)
        if (flag[i])
          centers.push_back(i);

      // Lane window: smallest a at or past R[5:0], else the smallest a
      lane_a = -1;
      lane_b = -1;
      r = int'(lfsr[5:0]);
      first = -1;
      for (int w = 0; w + 1 < centers.size(); w++) begin
        a = centers[w];
        b = centers[w + 1];
        qualified = (a < 32) ? last_acc : acc;
        if (qualified && a >= 1 && a <= 45) begin
          if (first < 0)
            first = w;
          if (lane_a < 0 && a >= r) begin
            lane_a = a;
            lane_b = b;
          end
        end
      end
      if (lane_a < 0 && first >= 0) begin
        lane_a = centers[first];
        lane_b = centers[first + 1];
      end

      // Crossing window: smallest b - 32 at or past R[14:10], else the smallest b
      cross_a = -1;
      cross_b = -1;
      r = int'(lfsr[14:10]);
      first = -1;
      for (int w = 0; w + 1 < centers.size(); w++) begin
        a = centers[w];
        b = centers[w + 1];
        qualified = (a < 32) ? last_acc : acc;
        if (qualified && b >= 32 && q[a] != q[b]) begin
          if (first < 0)
            first = w;
          if (cross_a < 0 && b - 32 >= r) begin
            cross_a = a;
            cross_b = b;
          end
        end
      end
      if (cross_a < 0 && first >= 0) begin
        cross_a = centers[first];
        cross_b = centers[first + 1];
      end

      // Lanes, at the bin position of this cycle's LFSR value
      pos = (lanes == 8) ? int'(lfsr[7:6]) : int'(lfsr[8:6]);
      if (run && lane_a >= 0) begin
        lane_class = 4 * q[lane_a] + q[lane_b];
        mask = plane_map[3 * lane_class +: 3];
        for (int lane = 0; lane < lanes; lane++) begin
          t = lane + lanes * pos;
          s = (t * ui_length) >> 8;
          if (s > 511)
            s = 511;
          s = s + 32;
          n = s >> 5;
          f = s & 31;
          y = weight(f, 0) * x[lane_a - 1 + n - 1] + weight(f, 1) * x[lane_a - 1 + n]
            + weight(f, 2) * x[lane_a - 1 + n + 1] + weight(f, 3) * x[lane_a - 1 + n + 2] + 64;
          y = y >>> 7;
          if (y < 0)
            y = 0;
          if (y > 1023)
            y = 1023;
          amp = y >> 4;
          for (int plane = 0; plane < 3; plane++)
            if (mask[plane]) begin
              if (lanes == 8) begin
                sram = 3 * lane + plane;
                word = pos * 32 + (amp >> 1);
              end else begin
                sram = 6 * lane + 2 * plane + ((pos >> 2) & 1);
                word = (pos & 3) * 32 + (amp >> 1);
              end
              increment(sram, word, amp & 1);
            end
        end
        lane_updates++;
      end

      // Crossing histogram
      if (run && cross_a >= 0) begin
        k = (q[cross_a] + q[cross_b] - 1) / 2;
        j = cross_b;
        for (int m = cross_a + 1; m <= cross_b; m++)
          if ((q[cross_b] > q[cross_a]) ? (q[m] > k) : (q[m] <= k)) begin
            j = m;
            break;
          end
        tc = ((j - cross_a) * step) >> 11;
        if (tc > 31)
          tc = 31;
        cls = 4 * q[cross_a] + q[cross_b];
        increment(24 + cls / 8, (cls % 8) * 16 + (tc >> 1), tc & 1);
        crossing_updates++;
        crossing_classes[cls]++;
      end

      // Level histogram
      if (run && acc) begin
        for (int m = 0; m < SLOTS; m++) begin
          slot = (pointer + m) % SLOTS;
          if (flag[32 + slot]) begin
            amp = x[32 + slot] >> 4;
            increment(26, q[32 + slot] * 32 + (amp >> 1), amp & 1);
            level_updates++;
            break;
          end
        end
        pointer = (pointer + 1) % SLOTS;
        acc_cycles++;
      end

      if (run && lane_a >= 0) begin
        lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
      end

      last_data = data;
      last_center = center;
      last_slice = slice;
      last_acc = acc;
    endfunction
  endclass

endpackage
