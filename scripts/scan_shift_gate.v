// Clock gate with scan enable, for netlist simulation with cell models read from Liberty, which
// leave this cell out. The enable latch is open while the clock is low.
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE, SCE, CLK;
  reg enable_latch;

  always @*
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
