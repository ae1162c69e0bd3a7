// Integrated clock gate model

// The latch is open while CLK is low, so an enable that changes in the high
// phase reaches GCLK only at the next rising edge.
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg open_latch;

  always @* begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;
endmodule

// The stronger gate that the tile's clock tree puts where a gate drives a
// distant subtree root (cts_balance.tcl) differs only in drive strength
module ICGx3_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
