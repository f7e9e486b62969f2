// Clock gate

module acq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
