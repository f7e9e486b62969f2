// Detector

module acq_detect
  import acq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [127:0] words,

  input  logic         detect_start,
  input  logic         detect_enable,
  input  logic         detect_stream,
  input  logic [15:0]  detect_start_time,
  input  logic [2:0]   detect_rank,
  input  logic [7:0]   detect_scale,

  output logic         decision_valid,
  output logic         decision_report,
  output logic [35:0]  decision_record
);

  localparam int PAIRS_OF_BINS = BINS * (BINS - 1) / 2;
  localparam logic [15:0] FULL_SCALE = 16'hffff;
  localparam int HISTORY = 16;

  // Index of bin pair (i, j), i < j, in the order vector
  function automatic int pair_index(int i, int j);
    return i * (2 * BINS - i - 1) / 2 + (j - i - 1);
  endfunction

  // Stage valid bits
  logic order_valid;
  logic rank_valid;
  logic product_valid;
  logic threshold_valid;

  // Zero the sums of start times below 0
  logic [BINS*16-1:0]       masked;
  logic [PAIRS_OF_BINS-1:0] ahead;

  assign masked = detect_enable ? words : '0;

  // Compare every pair of bins, the lower bin first on ties
  always_comb begin
    for (int i = 0; i < BINS; i++) begin
      for (int j = i + 1; j < BINS; j++) begin
        ahead[pair_index(i, j)] = masked[16*i +: 16] >= masked[16*j +: 16];
      end
    end
  end

  // Order stage
  logic                     order_clk;
  logic [BINS*16-1:0]       order_sums;
  logic [PAIRS_OF_BINS-1:0] order_ahead;
  logic                     order_enable;
  logic                     order_stream;
  logic [15:0]              order_start_time;
  logic [2:0]               order_rank;
  logic [7:0]               order_scale;

  acq_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (detect_start),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_sums <= '0;
      order_ahead <= '0;
      order_enable <= 1'b0;
      order_stream <= 1'b0;
      order_start_time <= '0;
      order_rank <= '0;
      order_scale <= '0;
    end else begin
      order_sums <= masked;
      order_ahead <= ahead;
      order_enable <= detect_enable;
      order_stream <= detect_stream;
      order_start_time <= detect_start_time;
      order_rank <= detect_rank;
      order_scale <= detect_scale;
    end
  end

  // Place every bin in the descending order
  logic [2:0]  position [BINS];
  logic [15:0] peak;
  logic [2:0]  peak_bin;
  logic [15:0] ranked;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      position[b] = '0;
      for (int j = 0; j < BINS; j++) begin
        if (j < b) begin
          position[b] = position[b] + 3'(order_ahead[pair_index(j, b)]);
        end else if (j > b) begin
          position[b] = position[b] + 3'(!order_ahead[pair_index(b, j)]);
        end
      end
    end
  end

  // Select the peak and the ranked sum
  always_comb begin
    peak = '0;
    peak_bin = '0;
    ranked = '0;
    for (int b = 0; b < BINS; b++) begin
      if (position[b] == 3'd0) begin
        peak = peak | order_sums[16*b +: 16];
        peak_bin = peak_bin | 3'(b);
      end
      if (position[b] == order_rank) begin
        ranked = ranked | order_sums[16*b +: 16];
      end
    end
  end

  // Rank stage
  logic        rank_clk;
  logic [15:0] rank_peak;
  logic [2:0]  rank_bin;
  logic [15:0] rank_value;
  logic        rank_enable;
  logic        rank_stream;
  logic [15:0] rank_start_time;
  logic [7:0]  rank_scale;

  acq_clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (order_valid),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_peak <= '0;
      rank_bin <= '0;
      rank_value <= '0;
      rank_enable <= 1'b0;
      rank_stream <= 1'b0;
      rank_start_time <= '0;
      rank_scale <= '0;
    end else begin
      rank_peak <= peak;
      rank_bin <= peak_bin;
      rank_value <= ranked;
      rank_enable <= order_enable;
      rank_stream <= order_stream;
      rank_start_time <= order_start_time;
      rank_scale <= order_scale;
    end
  end

  // Product stage
  logic        product_clk;
  logic [23:0] product;
  logic [15:0] product_peak;
  logic [2:0]  product_bin;
  logic        product_saturated;
  logic        product_enable;
  logic        product_stream;
  logic [15:0] product_start_time;

  acq_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (rank_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_peak <= '0;
      product_bin <= '0;
      product_saturated <= 1'b0;
      product_enable <= 1'b0;
      product_stream <= 1'b0;
      product_start_time <= '0;
    end else begin
      product <= rank_value * rank_scale;
      product_peak <= rank_peak;
      product_bin <= rank_bin;
      product_saturated <= rank_peak == FULL_SCALE;
      product_enable <= rank_enable;
      product_stream <= rank_stream;
      product_start_time <= rank_start_time;
    end
  end

  // Threshold stage
  logic        threshold_clk;
  logic        threshold_pass;
  logic [15:0] threshold_peak;
  logic [2:0]  threshold_bin;
  logic        threshold_saturated;
  logic        threshold_enable;
  logic        threshold_stream;
  logic [15:0] threshold_start_time;

  acq_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_pass <= 1'b0;
      threshold_peak <= '0;
      threshold_bin <= '0;
      threshold_saturated <= 1'b0;
      threshold_enable <= 1'b0;
      threshold_stream <= 1'b0;
      threshold_start_time <= '0;
    end else begin
      threshold_pass <= product_saturated || {4'd0, product_peak, 4'd0} > product;
      threshold_peak <= product_peak;
      threshold_bin <= product_bin;
      threshold_saturated <= product_saturated;
      threshold_enable <= product_enable;
      threshold_stream <= product_stream;
      threshold_start_time <= product_start_time;
    end
  end

  // History of the start times before this one
  logic [15:0] history_peak [1:4];
  logic        history_candidate [1:2];
  logic [2:0]  history_bin [1:HISTORY];
  logic [4:0]  run_length;

  // Pick an unsaturated peak two start times back
  logic peak_report;

  assign peak_report = history_candidate[2]
                       && history_peak[2] > history_peak[3]
                       && history_peak[2] > history_peak[4]
                       && history_peak[2] >= history_peak[1]
                       && history_peak[2] >= threshold_peak;

  // Close a saturated run at its middle
  logic       run_full;
  logic       run_close;
  logic [4:0] run_age;
  logic [2:0] run_bin;

  assign run_full = threshold_saturated && run_length == 5'd30;
  assign run_close = run_full || (!threshold_saturated && run_length != 5'd0);
  assign run_age = run_full ? 5'd15 : 5'(run_length[4:1]) + 5'd1;

  always_comb begin
    run_bin = '0;
    for (int k = 1; k <= HISTORY; k++) begin
      if (run_age == 5'(k)) begin
        run_bin = history_bin[k];
      end
    end
  end

  // Assemble the decision
  logic        report;
  logic [4:0]  report_age;
  logic [2:0]  report_bin;
  logic [15:0] report_peak;
  logic [15:0] report_start_time;

  assign report = threshold_enable && (peak_report || run_close);
  assign report_age = run_close ? run_age : 5'd2;
  assign report_bin = run_close ? run_bin : history_bin[2];
  assign report_peak = run_close ? FULL_SCALE : history_peak[2];
  assign report_start_time = threshold_start_time - 16'(report_age);

  // Decision and history registers
  logic history_clk;

  acq_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (threshold_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 4; k++) begin
        history_peak[k] <= '0;
      end
      for (int k = 1; k <= 2; k++) begin
        history_candidate[k] <= 1'b0;
      end
      for (int k = 1; k <= HISTORY; k++) begin
        history_bin[k] <= '0;
      end
      run_length <= '0;
      decision_record <= '0;
    end else begin
      decision_record <= {threshold_stream, report_bin, report_peak, report_start_time};
      if (threshold_enable) begin
        history_peak[1] <= threshold_peak;
        history_candidate[1] <= threshold_pass && !threshold_saturated;
        history_bin[1] <= threshold_bin;
        for (int k = 2; k <= 4; k++) begin
          history_peak[k] <= history_peak[k-1];
        end
        history_candidate[2] <= history_candidate[1];
        for (int k = 2; k <= HISTORY; k++) begin
          history_bin[k] <= history_bin[k-1];
        end
        if (run_close) begin
          run_length <= '0;
        end else if (threshold_saturated) begin
          run_length <= run_length + 5'd1;
        end
      end else begin
        for (int k = 1; k <= 4; k++) begin
          history_peak[k] <= '0;
        end
        for (int k = 1; k <= 2; k++) begin
          history_candidate[k] <= 1'b0;
        end
        for (int k = 1; k <= HISTORY; k++) begin
          history_bin[k] <= '0;
        end
        run_length <= '0;
      end
    end
  end

  // Move the valid bits along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      rank_valid <= 1'b0;
      product_valid <= 1'b0;
      threshold_valid <= 1'b0;
      decision_valid <= 1'b0;
      decision_report <= 1'b0;
    end else begin
      order_valid <= detect_start;
      rank_valid <= order_valid;
      product_valid <= rank_valid;
      threshold_valid <= product_valid;
      decision_valid <= threshold_valid;
      decision_report <= threshold_valid && report;
    end
  end

  // Check that the words come with their metadata
  words_with_metadata: assert property (@(posedge clk) word_valid == detect_start);

endmodule
