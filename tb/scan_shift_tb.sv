// Scan shift of the stitched eacc netlist through all eight chains at 100 MHz
`timescale 1ps/1ps

module scan_shift_tb
  import scan_chains::*;
();

  localparam int HALF_PERIOD = 5000;

  logic         smp_clk = 1'b0;
  logic         smp_rst_n;
  logic [319:0] smp_data;
  logic [15:0]  smp_phase;
  logic         smp_acc;
  logic [63:0]  dec_data;
  logic [31:0]  dec_valid;

  logic         rd_clk = 1'b0;
  logic         rd_rst_n;
  logic [63:0]  rd_data;
  logic         rd_valid;
  logic         rd_ready;
  logic         rd_last;

  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  eacc dut (.*);

  // QN of every listed flop, in chain order
  logic [FLOPS-1:0] flop_qn;

  scan_chain_probes probes (
    .qn(flop_qn)
  );

  // all three clocks at 100 MHz, as the tester drives them in shift
  initial begin
    #1000;
    forever begin
      smp_clk = 1'b1;
      rd_clk = 1'b1;
      cfg_clk = 1'b1;
      #HALF_PERIOD;
      smp_clk = 1'b0;
      rd_clk = 1'b0;
      cfg_clk = 1'b0;
      #HALF_PERIOD;
    end
  end

  // functional inputs held still; scan_en opens every gate and selects every scan input
  initial begin
    scan_en = 1'b1;
    smp_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    smp_data = '0;
    smp_phase = '0;
    smp_acc = 1'b0;
    rd_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // run settings, read before any process starts
  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  int unsigned seed = plusarg_int("seed", 1);
  int          pattern_bits = plusarg_int("pattern", 128);
  int          max_length;

  initial begin
    max_length = 0;
    for (int n = 0; n < CHAINS; n++)
      if (LENGTH[n] > max_length)
        max_length = LENGTH[n];
  end

  // Every scan flop has only QN, so each stage inverts: after t edges the flop at position p (from 1)
  // holds bit t-p of the input stream, inverted p times.
  function automatic logic expected_bit(logic sent, int position);
    return (position % 2 == 1) ? !sent : sent;
  endfunction

  int findings = 0;
  int compared [CHAINS];
  int chains_done = 0;

  task automatic report(string text);
    findings++;
    if (findings <= 40)
      $error("scan_shift: %s", text);
  endtask

  // one shifting process per chain, on its own clock
  for (genvar n = 0; n < CHAINS; n++) begin : g_chain
    logic  sent [$];
    logic  clock;
    int    edges;
    int    wrong;
    string first_wrong;

    assign clock = (CLOCK[n] == 0) ? smp_clk : (CLOCK[n] == 1) ? rd_clk : cfg_clk;

    initial begin
      int unsigned stream_seed;
      stream_seed = seed * 8 + n;
      edges = 0;
      wrong = 0;
      compared[n] = 0;
      scan_in[n] = 1'($urandom(stream_seed));
      sent.push_back(scan_in[n]);

      // The first LENGTH edges fill the chain, the next pattern_bits edges bring the stream out.
      while (edges < LENGTH[n] + pattern_bits - 1) begin
        @(posedge clock);
        edges++;
        @(negedge clock);
        if (edges >= LENGTH[n]) begin
          compared[n]++;
          if (scan_out[n] !== expected_bit(sent[edges - LENGTH[n]], LENGTH[n])) begin
            if (wrong == 0)
              first_wrong = $sformatf("first after %0d edges: %b, expected %b", edges, scan_out[n],
                                      expected_bit(sent[edges - LENGTH[n]], LENGTH[n]));
            wrong++;
          end
        end
        scan_in[n] = 1'($urandom);
        sent.push_back(scan_in[n]);
      end

      if (wrong > 0)
        report($sformatf("chain %0d: %0d of %0d bits wrong at scan_out, %s", n, wrong, compared[n], first_wrong));

      // every flop of the chain against the stream, to find where a chain departs from the list
      for (int p = 1; p <= LENGTH[n]; p++) begin
        logic value;
        value = flop_qn[OFFSET[n] + p - 1];
        if (value !== expected_bit(sent[edges - p], p)) begin
          report($sformatf("chain %0d: position %0d (%s) holds %b, expected %b", n, p,
                           FLOP_NAMES[OFFSET[n] + p - 1], value, expected_bit(sent[edges - p], p)));
          break;
        end
      end
      chains_done++;
    end
  end

  initial begin
    wait (chains_done == CHAINS);
    for (int n = 0; n < CHAINS; n++)
      $display("scan_shift: chain %0d, %0d flops, clock %s, %0d bits compared at scan_out", n, LENGTH[n],
               (CLOCK[n] == 0) ? "smp_clk" : (CLOCK[n] == 1) ? "rd_clk" : "cfg_clk", compared[n]);
    if (findings == 0)
      $display("scan_shift: PASS, %0d flops in %0d chains", FLOPS, CHAINS);
    else
      $display("scan_shift: FAIL, %0d findings", findings);
    $finish;
  end

  // a chain that never ends would hang the run
  initial begin
    #1000;
    wait (max_length > 0);
    #(64'(2 * HALF_PERIOD) * (max_length + pattern_bits + 8));
    $error("scan_shift: time-out");
    $finish;
  end

endmodule
