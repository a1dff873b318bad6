// Mask revision wrapper: for each bit a TIEHI and a TIELO cell side by side,
// one driving the bit and the other with its output open, so that a change
// of the routing metals alone can give any bit the other value
module rne_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (REVISION[b]) begin : g_tie
      TIEHIx1_ASAP7_75t_R u_tie_hi (.H(revision[b]));
      TIELOx1_ASAP7_75t_R u_tie_lo (.L());
    end else begin : g_tie
      TIEHIx1_ASAP7_75t_R u_tie_hi (.H());
      TIELOx1_ASAP7_75t_R u_tie_lo (.L(revision[b]));
    end
  end

endmodule
