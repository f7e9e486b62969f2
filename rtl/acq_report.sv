// Report queue

module acq_report
  import acq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   decision_valid,
  input  logic                   decision_report,
  input  logic [35:0]            decision_record,

  input  logic                   stamp_valid,
  input  logic [STAMP_WIDTH-1:0] stamp,

  output logic                   frame_done,
  output logic [3:0]             report_free,

  output logic                   rpt_valid,
  input  logic                   rpt_ready,
  output logic [63:0]            rpt_data
);

  localparam int ENTRIES = QUEUE_DEPTH - 1;

  // Stamp the record as it enters the queue
  logic [63:0] record;

  assign record = {stamp_valid, decision_record, stamp};

  // Queue behind the output register
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] entry_count;
  logic       output_open;
  logic       queue_empty;
  logic       load_output;
  logic       bypass;
  logic       entry_write;
  logic       entry_read;
  logic       rpt_take;

  assign output_open = !rpt_valid || rpt_ready;
  assign queue_empty = entry_count == 3'd0;
  assign load_output = output_open && (!queue_empty || decision_report);
  assign bypass = output_open && queue_empty;
  assign entry_write = decision_report && !bypass;
  assign entry_read = output_open && !queue_empty;
  assign rpt_take = rpt_valid && rpt_ready;

  // Let a decision through to the sequencer's frame count
  assign frame_done = decision_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
      rpt_valid <= 1'b0;
      report_free <= 4'(QUEUE_DEPTH);
    end else begin
      if (entry_write) begin
        write_pointer <= write_pointer == 3'(ENTRIES - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (entry_read) begin
        read_pointer <= read_pointer == 3'(ENTRIES - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      entry_count <= entry_count + 3'(entry_write) - 3'(entry_read);
      if (output_open) begin
        rpt_valid <= !queue_empty || decision_report;
      end
      report_free <= report_free - 4'(decision_report) + 4'(rpt_take);
    end
  end

  // Queue entries
  logic [ENTRIES*64-1:0] entry_bus;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    acq_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write && write_pointer == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= record;
      end
    end

    assign entry_bus[64*i +: 64] = entry_data;
  end

  // Output register
  logic output_clk;

  acq_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_data <= '0;
    end else begin
      rpt_data <= queue_empty ? record : entry_bus[64*read_pointer +: 64];
    end
  end

  // Check the credit
  queue_never_overflows: assert property (@(posedge clk) !(entry_write && entry_count == 3'(ENTRIES) && !entry_read));

  free_count_in_range: assert property (@(posedge clk) report_free <= 4'(QUEUE_DEPTH));

endmodule
