// Stand-in RTL of eacc for the four-state check: outputs known, but an assertion fails after reset
module eacc (
  input  logic         smp_clk,
  input  logic         smp_rst_n,
  input  logic [319:0] smp_data,
  input  logic [15:0]  smp_phase,
  input  logic         smp_acc,
  output logic [63:0]  dec_data,
  output logic [31:0]  dec_valid,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic [63:0]  rd_data,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic         rd_last,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [7:0] count;

  always_ff @(posedge smp_clk) begin
    if (!smp_rst_n) begin
      count <= 8'd0;
    end else begin
      count <= count + 8'd1;
    end
  end

  assign dec_valid = {31'd0, count[3]};
  assign dec_data = 64'd0;
  assign rd_data = 64'd0;
  assign rd_valid = 1'b0;
  assign rd_last = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = 32'd0;
  assign scan_out = 8'd0;

  a_count_limit: assert property (@(posedge smp_clk) disable iff (!smp_rst_n) count != 8'd50);

endmodule
