// Cells missing from the library import

// Model the scan clock gate as a latch open while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input logic GATE,
  input logic CLK,
  input logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// Model the clock gate without scan enable the same way
module sg13g2_lgcp_1 (
  output logic GCLK,
  input logic GATE,
  input logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// Stub the SRAM macro, which lies outside every chain
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [8:0] A_ADDR,
  input logic [31:0] A_DIN,
  input logic A_DLY,
  output logic [31:0] A_DOUT,
  input logic [31:0] A_BM,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic [8:0] A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN,
  input logic [8:0] B_ADDR,
  input logic [31:0] B_DIN,
  input logic B_DLY,
  output logic [31:0] B_DOUT,
  input logic [31:0] B_BM,
  input logic B_BIST_CLK,
  input logic B_BIST_EN,
  input logic B_BIST_MEN,
  input logic B_BIST_WEN,
  input logic B_BIST_REN,
  input logic [8:0] B_BIST_ADDR,
  input logic [31:0] B_BIST_DIN,
  input logic [31:0] B_BIST_BM
);

  assign A_DOUT = '0;
  assign B_DOUT = '0;

endmodule
