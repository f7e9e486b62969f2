// Sample window

module acq_window
  import acq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         window_shift,
  input  logic [7:0]                   window_sample,

  output logic [PAIRS*PAIR_WIDTH-1:0]  pair_sum_i,
  output logic [PAIRS*PAIR_WIDTH-1:0]  pair_sum_q
);

  logic [WINDOW-1:0][7:0]             window;
  logic                               window_clk;
  logic                               shift_done;
  logic                               pair_clk;
  logic [PAIRS*PAIR_WIDTH-1:0]        pair_next_i;
  logic [PAIRS*PAIR_WIDTH-1:0]        pair_next_q;

  // Shift register, newest sample at position 127
  acq_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_shift),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {window_sample, window[WINDOW-1:1]};
    end
  end

  // Pair sums of positions 2p and 2p+1
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign pair_next_i[PAIR_WIDTH*p +: PAIR_WIDTH] = PAIR_WIDTH'($signed(window[2*p][7:4])) + PAIR_WIDTH'($signed(window[2*p+1][7:4]));
    assign pair_next_q[PAIR_WIDTH*p +: PAIR_WIDTH] = PAIR_WIDTH'($signed(window[2*p][3:0])) + PAIR_WIDTH'($signed(window[2*p+1][3:0]));
  end

  // Reload the pair sums in the cycle after each shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_done <= 1'b0;
    end else begin
      shift_done <= window_shift;
    end
  end

  acq_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (shift_done),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum_i <= '0;
      pair_sum_q <= '0;
    end else begin
      pair_sum_i <= pair_next_i;
      pair_sum_q <= pair_next_q;
    end
  end

endmodule
