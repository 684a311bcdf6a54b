// Revision field of ID. Each bit is driven by a tie cell of its own, kept through
// synthesis and layout, so that a metal-only change can move a bit to the other
// rail by its wire and vias alone. The layout places a tie cell of the other kind
// beside each one for that purpose.
module eacc_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (.H(revision[index]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (.L(revision[index]));
    end
  end

endmodule
