// Netlist without standard cells
module slvt_case(a, y);
  input a;
  output y;
  assign y = a;
endmodule
