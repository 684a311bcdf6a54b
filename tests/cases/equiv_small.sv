// Stand-in of eacc for the equivalence job's self-test: one register in each clock domain
module eacc (
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic [1:0] smp_data,
  output logic       dec_valid,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_ready,
  output logic       rd_valid,
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,
  input  logic       cfg_req,
  output logic       cfg_ack,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  assign scan_out = 8'd0;

  always_ff @(posedge smp_clk) begin
    if (!smp_rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= smp_data[0] & smp_data[1];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_ready;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req ^ cfg_ack;
    end
  end

endmodule
