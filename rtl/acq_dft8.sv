// Doppler transform

module acq_dft8
  import acq_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             partial_valid,
  input  logic                             partial_half,
  input  logic [LANES*PARTIAL_WIDTH-1:0]   partial_i,
  input  logic [LANES*PARTIAL_WIDTH-1:0]   partial_q,

  output logic                             bin_valid,
  output logic [BINS*BIN_WIDTH-1:0]        bin_re,
  output logic [BINS*BIN_WIDTH-1:0]        bin_im
);

  localparam int SUM_WIDTH = PARTIAL_WIDTH + 1;
  localparam int ROTATE_WIDTH = SUM_WIDTH + 1;
  localparam int PRODUCT_WIDTH = ROTATE_WIDTH + 8;
  localparam int STAGE_WIDTH = SUM_WIDTH + 1;
  localparam logic LAST_HALF = (LANES == 4);

  logic signed [PARTIAL_WIDTH-1:0] point_re [8];
  logic signed [PARTIAL_WIDTH-1:0] point_im [8];
  logic signed [SUM_WIDTH-1:0]     extended_re [8];
  logic signed [SUM_WIDTH-1:0]     extended_im [8];
  logic                            start;
  logic                            stage_a_valid;
  logic                            stage_b_valid;

  // Valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      stage_a_valid <= start;
      stage_b_valid <= stage_a_valid;
      bin_valid <= stage_b_valid;
    end
  end

  // Start on a whole segment, holding the first half at four lanes until the second arrives
  assign start = partial_valid & (partial_half == LAST_HALF);

  if (LANES == 8) begin : g_full
    for (genvar k = 0; k < 8; k++) begin : g_point
      assign point_re[k] = partial_i[PARTIAL_WIDTH*k +: PARTIAL_WIDTH];
      assign point_im[k] = partial_q[PARTIAL_WIDTH*k +: PARTIAL_WIDTH];
    end
  end else begin : g_half
    logic                       hold_clk;
    logic [4*PARTIAL_WIDTH-1:0] hold_i;
    logic [4*PARTIAL_WIDTH-1:0] hold_q;

    acq_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (partial_valid & !partial_half),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_i <= '0;
        hold_q <= '0;
      end else begin
        hold_i <= partial_i;
        hold_q <= partial_q;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_point
      assign point_re[k] = hold_i[PARTIAL_WIDTH*k +: PARTIAL_WIDTH];
      assign point_im[k] = hold_q[PARTIAL_WIDTH*k +: PARTIAL_WIDTH];
      assign point_re[k+4] = partial_i[PARTIAL_WIDTH*k +: PARTIAL_WIDTH];
      assign point_im[k+4] = partial_q[PARTIAL_WIDTH*k +: PARTIAL_WIDTH];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_extend
    assign extended_re[k] = SUM_WIDTH'(point_re[k]);
    assign extended_im[k] = SUM_WIDTH'(point_im[k]);
  end

  // Stage A, butterflies of points k and k+4
  logic                           stage_a_clk;
  logic signed [SUM_WIDTH-1:0]    sum_re [4];
  logic signed [SUM_WIDTH-1:0]    sum_im [4];
  logic signed [SUM_WIDTH-1:0]    difference_0_re;
  logic signed [SUM_WIDTH-1:0]    difference_0_im;
  logic signed [SUM_WIDTH-1:0]    difference_2_re;
  logic signed [SUM_WIDTH-1:0]    difference_2_im;
  logic signed [ROTATE_WIDTH-1:0] rotate_1_re;
  logic signed [ROTATE_WIDTH-1:0] rotate_1_im;
  logic signed [ROTATE_WIDTH-1:0] rotate_3_re;
  logic signed [ROTATE_WIDTH-1:0] rotate_3_im;

  acq_clock_gate u_stage_a_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (stage_a_clk)
  );

  // Form the rotations of differences 1 and 3 here to leave stage B only the constant product
  always_ff @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sum_re[k] <= '0;
        sum_im[k] <= '0;
      end
      difference_0_re <= '0;
      difference_0_im <= '0;
      difference_2_re <= '0;
      difference_2_im <= '0;
      rotate_1_re <= '0;
      rotate_1_im <= '0;
      rotate_3_re <= '0;
      rotate_3_im <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        sum_re[k] <= extended_re[k] + extended_re[k+4];
        sum_im[k] <= extended_im[k] + extended_im[k+4];
      end
      difference_0_re <= extended_re[0] - extended_re[4];
      difference_0_im <= extended_im[0] - extended_im[4];
      difference_2_re <= extended_im[2] - extended_im[6];
      difference_2_im <= extended_re[6] - extended_re[2];
      rotate_1_re <= ROTATE_WIDTH'(extended_re[1]) - ROTATE_WIDTH'(extended_re[5]) + ROTATE_WIDTH'(extended_im[1]) - ROTATE_WIDTH'(extended_im[5]);
      rotate_1_im <= ROTATE_WIDTH'(extended_im[1]) - ROTATE_WIDTH'(extended_im[5]) - ROTATE_WIDTH'(extended_re[1]) + ROTATE_WIDTH'(extended_re[5]);
      rotate_3_re <= ROTATE_WIDTH'(extended_im[3]) - ROTATE_WIDTH'(extended_im[7]) - ROTATE_WIDTH'(extended_re[3]) + ROTATE_WIDTH'(extended_re[7]);
      rotate_3_im <= ROTATE_WIDTH'(extended_re[7]) - ROTATE_WIDTH'(extended_re[3]) + ROTATE_WIDTH'(extended_im[7]) - ROTATE_WIDTH'(extended_im[3]);
    end
  end

  // Stage B, scale the rotations by 181/256, rounding toward minus infinity
  logic                            stage_b_clk;
  logic signed [PRODUCT_WIDTH-1:0] product_1_re;
  logic signed [PRODUCT_WIDTH-1:0] product_1_im;
  logic signed [PRODUCT_WIDTH-1:0] product_3_re;
  logic signed [PRODUCT_WIDTH-1:0] product_3_im;
  logic signed [SUM_WIDTH-1:0]     even_re [4];
  logic signed [SUM_WIDTH-1:0]     even_im [4];
  logic signed [SUM_WIDTH-1:0]     odd_re [4];
  logic signed [SUM_WIDTH-1:0]     odd_im [4];

  assign product_1_re = PRODUCT_WIDTH'(rotate_1_re) * PRODUCT_WIDTH'(181);
  assign product_1_im = PRODUCT_WIDTH'(rotate_1_im) * PRODUCT_WIDTH'(181);
  assign product_3_re = PRODUCT_WIDTH'(rotate_3_re) * PRODUCT_WIDTH'(181);
  assign product_3_im = PRODUCT_WIDTH'(rotate_3_im) * PRODUCT_WIDTH'(181);

  acq_clock_gate u_stage_b_gate (
    .clk       (clk),
    .enable    (stage_a_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        even_re[k] <= '0;
        even_im[k] <= '0;
        odd_re[k] <= '0;
        odd_im[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        even_re[k] <= sum_re[k];
        even_im[k] <= sum_im[k];
      end
      odd_re[0] <= difference_0_re;
      odd_im[0] <= difference_0_im;
      odd_re[1] <= SUM_WIDTH'(product_1_re >>> 8);
      odd_im[1] <= SUM_WIDTH'(product_1_im >>> 8);
      odd_re[2] <= difference_2_re;
      odd_im[2] <= difference_2_im;
      odd_re[3] <= SUM_WIDTH'(product_3_re >>> 8);
      odd_im[3] <= SUM_WIDTH'(product_3_im >>> 8);
    end
  end

  // Stage C, four-point transforms of the even and odd halves
  logic                        stage_c_clk;
  logic signed [BIN_WIDTH-1:0] transform_re [8];
  logic signed [BIN_WIDTH-1:0] transform_im [8];

  for (genvar half = 0; half < 2; half++) begin : g_transform
    logic signed [STAGE_WIDTH-1:0] input_re [4];
    logic signed [STAGE_WIDTH-1:0] input_im [4];
    logic signed [STAGE_WIDTH-1:0] outer_re;
    logic signed [STAGE_WIDTH-1:0] outer_im;
    logic signed [STAGE_WIDTH-1:0] inner_re;
    logic signed [STAGE_WIDTH-1:0] inner_im;
    logic signed [STAGE_WIDTH-1:0] left_re;
    logic signed [STAGE_WIDTH-1:0] left_im;
    logic signed [STAGE_WIDTH-1:0] right_re;
    logic signed [STAGE_WIDTH-1:0] right_im;

    for (genvar k = 0; k < 4; k++) begin : g_input
      assign input_re[k] = STAGE_WIDTH'((half == 0) ? even_re[k] : odd_re[k]);
      assign input_im[k] = STAGE_WIDTH'((half == 0) ? even_im[k] : odd_im[k]);
    end

    assign outer_re = input_re[0] + input_re[2];
    assign outer_im = input_im[0] + input_im[2];
    assign inner_re = input_re[1] + input_re[3];
    assign inner_im = input_im[1] + input_im[3];
    assign left_re = input_re[0] - input_re[2];
    assign left_im = input_im[0] - input_im[2];

    // Multiply the difference of inputs 1 and 3 by -j
    assign right_re = input_im[1] - input_im[3];
    assign right_im = input_re[3] - input_re[1];

    // Place bin 2m from the even half and bin 2m+1 from the odd half
    assign transform_re[half] = BIN_WIDTH'(outer_re) + BIN_WIDTH'(inner_re);
    assign transform_im[half] = BIN_WIDTH'(outer_im) + BIN_WIDTH'(inner_im);
    assign transform_re[half+2] = BIN_WIDTH'(left_re) + BIN_WIDTH'(right_re);
    assign transform_im[half+2] = BIN_WIDTH'(left_im) + BIN_WIDTH'(right_im);
    assign transform_re[half+4] = BIN_WIDTH'(outer_re) - BIN_WIDTH'(inner_re);
    assign transform_im[half+4] = BIN_WIDTH'(outer_im) - BIN_WIDTH'(inner_im);
    assign transform_re[half+6] = BIN_WIDTH'(left_re) - BIN_WIDTH'(right_re);
    assign transform_im[half+6] = BIN_WIDTH'(left_im) - BIN_WIDTH'(right_im);
  end

  acq_clock_gate u_stage_c_gate (
    .clk       (clk),
    .enable    (stage_b_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_re <= '0;
      bin_im <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        bin_re[BIN_WIDTH*b +: BIN_WIDTH] <= transform_re[b];
        bin_im[BIN_WIDTH*b +: BIN_WIDTH] <= transform_im[b];
      end
    end
  end

endmodule
