`timescale 1ns/1ps

// integrated clock gates, which the Liberty-derived models leave out
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;
  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE;
  input SCE;
  input CLK;
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
