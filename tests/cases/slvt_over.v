// SLVT share over the limit: 3 of 10 cells
module slvt_case(a, y);
  input a;
  output [9:0] y;
  INVx1_ASAP7_75t_SL \u_cell.inv_0  (.Y(y[0]), .A(a));
  INVx1_ASAP7_75t_SL \u_cell.inv_1  (.Y(y[1]), .A(a));
  INVx1_ASAP7_75t_SL \u_cell.inv_2  (.Y(y[2]), .A(a));
  INVx1_ASAP7_75t_L \u_cell.inv_3  (.Y(y[3]), .A(a));
  INVx1_ASAP7_75t_L \u_cell.inv_4  (.Y(y[4]), .A(a));
  INVx1_ASAP7_75t_L \u_cell.inv_5  (.Y(y[5]), .A(a));
  INVx1_ASAP7_75t_L \u_cell.inv_6  (.Y(y[6]), .A(a));
  INVx1_ASAP7_75t_L \u_cell.inv_7  (.Y(y[7]), .A(a));
  INVx1_ASAP7_75t_L \u_cell.inv_8  (.Y(y[8]), .A(a));
  INVx1_ASAP7_75t_R \u_cell.inv_9  (.Y(y[9]), .A(a));
  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
endmodule
