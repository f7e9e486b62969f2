// Bin energies

module acq_energy
  import acq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          bin_valid,
  input  logic [BINS*BIN_WIDTH-1:0]     bin_re,
  input  logic [BINS*BIN_WIDTH-1:0]     bin_im,
  input  logic [3:0]                    energy_shift,

  output logic                          energy_valid,
  output logic [BINS*ENERGY_WIDTH-1:0]  energy
);

  localparam int LOW_WIDTH = 6;
  localparam int HIGH_WIDTH = BIN_WIDTH - LOW_WIDTH;
  localparam int EXTENDED_WIDTH = BIN_WIDTH + 2;
  localparam int HIGH_PRODUCT_WIDTH = 2 * HIGH_WIDTH;
  localparam int MIXED_PRODUCT_WIDTH = BIN_WIDTH + 1;
  localparam int LOW_PRODUCT_WIDTH = 2 * LOW_WIDTH + 1;
  localparam int POWER_WIDTH = 2 * BIN_WIDTH;

  logic square_clk;
  logic square_valid;
  logic energy_clk;

  // Valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      square_valid <= bin_valid;
      energy_valid <= square_valid;
    end
  end

  acq_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (bin_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  acq_clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  // Split each square as (64 h + l)^2 = 4096 h^2 + 128 h l + l^2 over the two stages
  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic signed [EXTENDED_WIDTH-1:0]      re_high;
    logic signed [EXTENDED_WIDTH-1:0]      re_low;
    logic signed [EXTENDED_WIDTH-1:0]      im_high;
    logic signed [EXTENDED_WIDTH-1:0]      im_low;
    logic        [HIGH_PRODUCT_WIDTH-1:0]  product_high_next;
    logic signed [MIXED_PRODUCT_WIDTH-1:0] product_mixed_next;
    logic        [LOW_PRODUCT_WIDTH-1:0]   product_low_next;
    logic        [HIGH_PRODUCT_WIDTH-1:0]  product_high;
    logic signed [MIXED_PRODUCT_WIDTH-1:0] product_mixed;
    logic        [LOW_PRODUCT_WIDTH-1:0]   product_low;
    logic signed [POWER_WIDTH:0]           high_term;
    logic signed [POWER_WIDTH:0]           mixed_term;
    logic signed [POWER_WIDTH:0]           low_term;
    logic        [POWER_WIDTH-1:0]         power;
    logic        [POWER_WIDTH-1:0]         shifted;
    logic        [ENERGY_WIDTH-1:0]        level;

    // Extend the signed high and unsigned low parts
    assign re_high = EXTENDED_WIDTH'($signed(bin_re[BIN_WIDTH*b + LOW_WIDTH +: HIGH_WIDTH]));
    assign re_low = EXTENDED_WIDTH'(bin_re[BIN_WIDTH*b +: LOW_WIDTH]);
    assign im_high = EXTENDED_WIDTH'($signed(bin_im[BIN_WIDTH*b + LOW_WIDTH +: HIGH_WIDTH]));
    assign im_low = EXTENDED_WIDTH'(bin_im[BIN_WIDTH*b +: LOW_WIDTH]);

    // Partial products
    assign product_high_next = HIGH_PRODUCT_WIDTH'(re_high * re_high + im_high * im_high);
    assign product_mixed_next = MIXED_PRODUCT_WIDTH'(re_high * re_low + im_high * im_low);
    assign product_low_next = LOW_PRODUCT_WIDTH'(re_low * re_low + im_low * im_low);

    always_ff @(posedge square_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_high <= '0;
        product_mixed <= '0;
        product_low <= '0;
      end else begin
        product_high <= product_high_next;
        product_mixed <= product_mixed_next;
        product_low <= product_low_next;
      end
    end

    // Squared magnitude
    assign high_term = (POWER_WIDTH+1)'(product_high) <<< (2*LOW_WIDTH);
    assign mixed_term = (POWER_WIDTH+1)'(product_mixed) <<< (LOW_WIDTH+1);
    assign low_term = (POWER_WIDTH+1)'(product_low);
    assign power = POWER_WIDTH'(high_term + mixed_term + low_term);

    // Shift and saturation
    assign shifted = power >> energy_shift;

    always_ff @(posedge energy_clk or negedge rst_n) begin
      if (!rst_n) begin
        level <= '0;
      end else if (|shifted[POWER_WIDTH-1:ENERGY_WIDTH]) begin
        level <= '1;
      end else begin
        level <= shifted[ENERGY_WIDTH-1:0];
      end
    end

    assign energy[ENERGY_WIDTH*b +: ENERGY_WIDTH] = level;
  end

endmodule
