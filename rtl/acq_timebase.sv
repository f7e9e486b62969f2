// Time base

module acq_timebase
  import acq_pkg::*;
(
  input  logic                   tb_clk,
  input  logic                   tb_rst_n,

  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   stamp_valid,
  output logic [STAMP_WIDTH-1:0] stamp
);

  // Count in binary and register the Gray code
  logic [STAMP_WIDTH-1:0] count;
  logic [STAMP_WIDTH-1:0] count_next;
  logic [STAMP_WIDTH-1:0] count_gray;
  logic                   running;

  assign count_next = count + 1'b1;

  always_ff @(posedge tb_clk or negedge tb_rst_n) begin
    if (!tb_rst_n) begin
      count <= '0;
      count_gray <= '0;
      running <= 1'b0;
    end else begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
      running <= 1'b1;
    end
  end

  // Bring the count and the run flag into clk
  logic [STAMP_WIDTH-1:0] gray_sync;
  logic                   running_sync;

  acq_sync #(
    .WIDTH  (STAMP_WIDTH),
    .STAGES (3)
  ) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray),
    .q     (gray_sync)
  );

  // The run flag takes one stage fewer than the count, so it falls before a count
  // that tb_rst_n is clearing can reach the core.
  acq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (running),
    .q     (running_sync)
  );

  // Convert to binary
  logic [STAMP_WIDTH-1:0] binary;

  always_comb begin
    for (int i = 0; i < STAMP_WIDTH; i++) begin
      binary[i] = ^(gray_sync >> i);
    end
  end

  // Raise stamp_valid one cycle after the run flag, with the three-stage count, and
  // drop it with the two-stage flag. Otherwise the first stamp after either reset reads 0.
  logic running_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_late <= 1'b0;
    end else begin
      running_late <= running_sync;
    end
  end

  assign stamp_valid = running_sync && running_late;
  assign stamp = stamp_valid ? binary : '0;

endmodule
