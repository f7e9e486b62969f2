// Four-state reset testbench

`timescale 1ns/10ps

module four_state_tb;

  localparam real CLK_PERIOD = 8.6806;
  localparam real TB_PERIOD = 100.0;
  localparam real TB_START = 13.71;
  localparam int POWER_UP_CYCLES = 3;
  localparam int RESET_CYCLES = 4;
  localparam int TB_RESET_CYCLES = 2;
  localparam int READY_EDGE = 3;
  localparam int RUN_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic tb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic tb_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic smp_valid = 1'b0;
  logic [9:0] smp_data = 10'h000;
  logic rpt_ready = 1'b1;
  wire smp_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire [7:0] scan_out;

  bit sampling = 1'b0;
  bit released = 1'b0;
  int edges_after_release = 0;
  int samples = 0;
  int errors = 0;
  int valid_samples = 0;
  int ready_high = 0;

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

  `include "census.svh"

  // Functional clocks, asynchronous to each other
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(TB_START);
    forever begin
      tb_clk = 1'b1;
      #(TB_PERIOD / 2);
      tb_clk = 1'b0;
      #(TB_PERIOD / 2);
    end
  end

  // Report one failed sample
  task automatic flag(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("four_state_tb: error at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Count clk edges after the core reset release
  always @(posedge clk) begin
    if (released) begin
      edges_after_release++;
    end
  end

  // Sample the control outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (sampling) begin
      samples++;
      if ($isunknown(smp_ready)) begin
        flag($sformatf("smp_ready is %b", smp_ready));
      end
      if ($isunknown(rpt_valid)) begin
        flag($sformatf("rpt_valid is %b", rpt_valid));
      end
      if ($isunknown(scan_out)) begin
        flag($sformatf("scan_out is %b", scan_out));
      end
      if (rpt_valid === 1'b1) begin
        valid_samples++;
        if ($isunknown(rpt_data)) begin
          flag($sformatf("rpt_data is %h while rpt_valid is 1", rpt_data));
        end
      end
      if (smp_ready === 1'b1) begin
        ready_high++;
        if (!released || edges_after_release < READY_EDGE) begin
          flag($sformatf("smp_ready is 1 in reset or before clk edge %0d after the release", READY_EDGE));
        end
      end
    end
  end

  // Release the time base reset after its minimum, away from a tb_clk edge
  initial begin
    wait (tb_rst_n === 1'b0);
    repeat (TB_RESET_CYCLES) @(posedge tb_clk);
    @(negedge tb_clk);
    tb_rst_n = 1'b1;
    $display("four_state_tb: tb_rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    $display("four_state_tb: clocks running, every flop starts unknown");
    repeat (POWER_UP_CYCLES) @(posedge clk);
    census("before reset", 1'b1);

    // Assert both resets in the high phase of clk, away from every edge
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    sampling = 1'b1;
    $display("four_state_tb: rst_n and tb_rst_n asserted at %0.3f ns", $realtime);

    // Count unknown cells early in the next low phase of clk, before any rising edge.
    // Only the asynchronous reset can have cleared the flops by then, and the clock gate latches are open.
    @(negedge clk);
    #(CLK_PERIOD / 8);
    census("at assertion", 1'b0);

    // Hold rst_n for the minimum number of clk edges, release on a falling edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    census("in reset", 1'b0);
    #(0.01);
    rst_n = 1'b1;
    released = 1'b1;
    $display("four_state_tb: rst_n released at %0.3f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #(0.01);
    census("after reset", 1'b0);

    // Expect the idle engine to take samples
    if (smp_ready !== 1'b1) begin
      flag($sformatf("smp_ready is %b at the end, expected 1 for an idle engine", smp_ready));
    end
    $display("four_state_tb: %0d samples, smp_ready high in %0d, rpt_valid high in %0d", samples, ready_high, valid_samples);
    if (valid_samples == 0) begin
      $display("four_state_tb: rpt_data never sampled, rpt_valid stayed 0");
    end
    if (errors == 0 && unknown_cells == 0) begin
      $display("four_state_tb: result PASS %0d samples known, %0d flops and %0d clock gates known", samples, CENSUS_FLOPS, CENSUS_GATES);
    end else begin
      $display("four_state_tb: result FAIL %0d sample errors, %0d unknown in the census", errors, unknown_cells);
    end
    $finish;
  end

endmodule
