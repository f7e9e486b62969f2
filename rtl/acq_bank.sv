// Accumulator bank

module acq_bank (
  input  logic        clk,

  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  // Port A reads, port B writes, BIST off
  logic [31:0] unused_port_b_data;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (read),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
