// Correlator lane

module acq_lane
  import acq_pkg::*;
#(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              lane_valid,
  input  logic                              lane_half,
  input  logic [7:0]                        chips,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PAIRS*PAIR_WIDTH-1:0]       pair_sum_i,
  input  logic [PAIRS*PAIR_WIDTH-1:0]       pair_sum_q,
  // verilator lint_on UNUSEDSIGNAL

  output logic                              partial_valid,
  output logic                              partial_half,
  output logic [PARTIAL_WIDTH-1:0]          partial_i,
  output logic [PARTIAL_WIDTH-1:0]          partial_q
);

  localparam int FIRST_PAIR = 8 * INDEX;

  logic signed [PAIR_WIDTH-1:0]    pair_i [8];
  logic signed [PAIR_WIDTH-1:0]    pair_q [8];
  logic signed [PAIR_WIDTH-1:0]    inverted_i [8];
  logic signed [PAIR_WIDTH-1:0]    inverted_q [8];
  logic signed [PARTIAL_WIDTH-1:0] term_i [8];
  logic signed [PARTIAL_WIDTH-1:0] term_q [8];
  logic        [3:0]               negated_count;
  logic signed [PARTIAL_WIDTH-1:0] partial_next_i;
  logic signed [PARTIAL_WIDTH-1:0] partial_next_q;
  logic                            partial_clk;

  // Pick the lane's pair sums, second half of the window at four lanes
  for (genvar i = 0; i < 8; i++) begin : g_pair
    if (LANES == 8) begin : g_full
      assign pair_i[i] = pair_sum_i[PAIR_WIDTH*(FIRST_PAIR+i) +: PAIR_WIDTH];
      assign pair_q[i] = pair_sum_q[PAIR_WIDTH*(FIRST_PAIR+i) +: PAIR_WIDTH];
    end else begin : g_half
      localparam int SECOND_PAIR = 8 * (INDEX + LANES);

      assign pair_i[i] = lane_half ? pair_sum_i[PAIR_WIDTH*(SECOND_PAIR+i) +: PAIR_WIDTH] : pair_sum_i[PAIR_WIDTH*(FIRST_PAIR+i) +: PAIR_WIDTH];
      assign pair_q[i] = lane_half ? pair_sum_q[PAIR_WIDTH*(SECOND_PAIR+i) +: PAIR_WIDTH] : pair_sum_q[PAIR_WIDTH*(FIRST_PAIR+i) +: PAIR_WIDTH];
    end
  end

  // Negate by inverting the pair and adding one for each set chip
  for (genvar i = 0; i < 8; i++) begin : g_term
    assign inverted_i[i] = pair_i[i] ^ {PAIR_WIDTH{chips[i]}};
    assign inverted_q[i] = pair_q[i] ^ {PAIR_WIDTH{chips[i]}};
    assign term_i[i] = PARTIAL_WIDTH'(inverted_i[i]);
    assign term_q[i] = PARTIAL_WIDTH'(inverted_q[i]);
  end

  // Count the negated pairs
  assign negated_count = 4'(chips[0]) + 4'(chips[1]) + 4'(chips[2]) + 4'(chips[3]) + 4'(chips[4]) + 4'(chips[5]) + 4'(chips[6]) + 4'(chips[7]);

  // Sum the chip products
  assign partial_next_i = term_i[0] + term_i[1] + term_i[2] + term_i[3] + term_i[4] + term_i[5] + term_i[6] + term_i[7] + $signed(PARTIAL_WIDTH'(negated_count));
  assign partial_next_q = term_q[0] + term_q[1] + term_q[2] + term_q[3] + term_q[4] + term_q[5] + term_q[6] + term_q[7] + $signed(PARTIAL_WIDTH'(negated_count));

  // Partial register
  acq_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (lane_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_half <= 1'b0;
      partial_i <= '0;
      partial_q <= '0;
    end else begin
      partial_half <= lane_half;
      partial_i <= partial_next_i;
      partial_q <= partial_next_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= lane_valid;
    end
  end

endmodule
