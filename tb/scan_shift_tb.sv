// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int MAX_CYCLES = 4096;
  localparam int RESET_CYCLES = 3;

  logic clk = 1'b0;
  logic tb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tb_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = 8'h00;
  logic smp_valid = 1'b0;
  logic [9:0] smp_data = 10'h000;
  logic rpt_ready = 1'b0;
  wire smp_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire [7:0] scan_out;

  logic [7:0] stimulus [0:MAX_CYCLES - 1];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .tb_clk(tb_clk),
    .tb_rst_n(tb_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks, both at the tester rate and in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) tb_clk = ~tb_clk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: missing +stimulus, +response or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // Reset every chain flop, then release away from the clock edge
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    tb_rst_n = 1'b1;
    $display("scan_shift_tb: reset released at %0t", $time);

    // Record scan_out after each edge and drive the next bit on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      @(negedge clk);
      if (cycle % 256 == 255) begin
        $display("scan_shift_tb: %0d shift cycles", cycle + 1);
      end
    end
    $fdisplay(response, "%b", scan_out);
    $fclose(response);
    $display("scan_shift_tb: done after %0d shift cycles at %0t", cycles, $time);
    $finish;
  end

endmodule
