// Start-up from unknown state: control outputs of eacc after the three resets
`timescale 1ps/1ps

module fourstate_tb;

  // smp_clk 1.5 GHz (667 ps here), rd_clk 1.0 GHz, cfg_clk 100 MHz
  localparam int SMP_HIGH = 333;
  localparam int SMP_LOW = 334;
  localparam int RD_HALF = 500;
  localparam int CFG_HALF = 5000;

  // minimum reset lengths of the interface specification, in cycles of the own clock
  localparam int SMP_RESET_CYCLES = 32;
  localparam int RD_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;

  // reset pins unknown at first, then asserted together
  localparam int UNKNOWN_TIME = 2000;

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

  // clocks, started at different phases
  initial begin
    #100;
    forever begin
      smp_clk = 1'b1;
      #SMP_HIGH;
      smp_clk = 1'b0;
      #SMP_LOW;
    end
  end

  initial begin
    #250;
    forever #RD_HALF rd_clk = ~rd_clk;
  end

  initial begin
    #1700;
    forever #CFG_HALF cfg_clk = ~cfg_clk;
  end

  // run settings, read before any process starts
  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  int unsigned seed = plusarg_int("seed", 1);
  int          run_cycles = plusarg_int("cycles", 60);
  logic [15:0] phase;

  initial
    phase = 16'($urandom(seed));

  // quiet test and register ports
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // resets: unknown, asserted for the minimum length, then released
  logic smp_released = 1'b0;
  logic rd_released = 1'b0;
  logic cfg_released = 1'b0;

  initial begin
    smp_rst_n = 1'bx;
    #UNKNOWN_TIME;
    smp_rst_n = 1'b0;
    repeat (SMP_RESET_CYCLES) @(posedge smp_clk);
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    smp_released = 1'b1;
    $display("fourstate: smp_rst_n released at %0t ps", $time);
  end

  initial begin
    rd_rst_n = 1'bx;
    #UNKNOWN_TIME;
    rd_rst_n = 1'b0;
    repeat (RD_RESET_CYCLES) @(posedge rd_clk);
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    rd_released = 1'b1;
    $display("fourstate: rd_rst_n released at %0t ps", $time);
  end

  initial begin
    cfg_rst_n = 1'bx;
    #UNKNOWN_TIME;
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_released = 1'b1;
    $display("fourstate: cfg_rst_n released at %0t ps", $time);
  end

  // Assertions of the RTL wait until every synchronized reset has acted, because the state is unknown
  // by intent before that.
  initial begin
    $assertoff(0, dut);
    #UNKNOWN_TIME;
    fork
      repeat (3) @(posedge smp_clk);
      repeat (3) @(posedge rd_clk);
      repeat (3) @(posedge cfg_clk);
    join
    $asserton(0, dut);
  end

  // sample stream
  // The phase drifts by a few LSB a cycle, as from a slightly slow neighbor, so that the center slots move.
  always @(negedge smp_clk) begin
    for (int i = 0; i < 10; i++)
      smp_data[32*i +: 32] = $urandom;
    phase = phase + 16'd3;
    smp_phase = phase;
    smp_acc = $urandom % 2;
  end

  always @(negedge rd_clk)
    rd_ready = $urandom % 2;

  // checks
  // Each output is sampled mid-cycle of its own clock from the release of its own reset on.
  typedef enum int {DEC_VALID, RD_VALID, RD_LAST, CFG_ACK} output_t;
  localparam string OUTPUT_NAME [4] = '{"dec_valid", "rd_valid", "rd_last", "cfg_ack"};
  localparam string OUTPUT_CLOCK [4] = '{"smp_clk", "rd_clk", "rd_clk", "cfg_clk"};

  int     checked [4] = '{default: 0};
  int     unknown [4] = '{default: 0};
  longint first_unknown [4] = '{default: -1};
  longint first_decision = -1;

  function automatic void sample(output_t which, logic known);
    checked[which]++;
    if (!known) begin
      unknown[which]++;
      if (first_unknown[which] < 0)
        first_unknown[which] = $time;
    end
  endfunction

  always @(negedge smp_clk)
    if (smp_released) begin
      sample(DEC_VALID, !$isunknown(dec_valid));
      if (!$isunknown(dec_valid) && dec_valid != 0 && first_decision < 0)
        first_decision = $time;
    end

  always @(negedge rd_clk)
    if (rd_released) begin
      sample(RD_VALID, !$isunknown(rd_valid));
      sample(RD_LAST, !$isunknown(rd_last));
    end

  always @(negedge cfg_clk)
    if (cfg_released)
      sample(CFG_ACK, !$isunknown(cfg_ack));

  // end of run
  // Decisions must resume within the run, so that dec_valid is also seen once the phase logic drives it.
  int findings = 0;

  initial begin
    wait (smp_released && rd_released && cfg_released);
    repeat (run_cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    for (int i = 0; i < 4; i++) begin
      if (unknown[i] > 0) begin
        $error("fourstate: %s unknown in %0d of %0d %s cycles after reset, first at %0t ps", OUTPUT_NAME[i],
               unknown[i], checked[i], OUTPUT_CLOCK[i], first_unknown[i]);
        findings++;
      end
      else
        $display("fourstate: %s known in all %0d %s cycles after reset", OUTPUT_NAME[i], checked[i],
                 OUTPUT_CLOCK[i]);
    end
    if (first_decision < 0) begin
      $error("fourstate: dec_valid never set within %0d cfg_clk cycles after the last reset", run_cycles);
      findings++;
    end
    else
      $display("fourstate: first decision at %0t ps", first_decision);
    if (findings == 0)
      $display("fourstate: PASS");
    else
      $display("fourstate: FAIL, %0d findings", findings);
    $finish;
  end

endmodule
