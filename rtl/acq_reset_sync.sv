// Reset synchronizer

module acq_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Take the reset straight from the pin in test mode
  assign rst_sync_n = test_mode ? rst_async_n : stage[1];

endmodule
