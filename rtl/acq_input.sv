// Sample port

module acq_input (
  input  logic       clk,
  input  logic       rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic       scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic       smp_valid,
  output logic       smp_ready,
  input  logic [9:0] smp_data,

  output logic       head_valid,
  output logic       head_config,
  output logic       head_first,
  output logic [7:0] head_payload,
  output logic       head_stream,
  output logic       head_restart,
  input  logic       head_take,
  input  logic       restart_request
);

  logic [1:0] entry_valid;
  logic [9:0] entry_head;
  logic [9:0] entry_skid;
  logic       push;
  logic       pop;
  logic [1:0] entry_valid_next;
  logic       sample_take;
  logic       restart_pending;
  logic       last_stream;

  // Handshakes
  assign push = smp_valid & smp_ready;
  assign pop = head_take & entry_valid[0];

  // Occupancy after this cycle
  assign entry_valid_next[0] = entry_valid[1] | (entry_valid[0] & !pop) | push;
  assign entry_valid_next[1] = entry_valid[1] ? !pop : (entry_valid[0] & !pop & push);

  // Ready is registered, so it must already refuse the word that would find both entries full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      smp_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      smp_ready <= !entry_valid_next[1];
    end
  end

  // Load the entries from the port whenever they may be empty, so the late port data sees one mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_head <= '0;
      entry_skid <= '0;
    end else begin
      if (entry_valid[1] & pop) begin
        entry_head <= entry_skid;
      end else if (!entry_valid[0] | pop) begin
        entry_head <= smp_data;
      end
      if (!entry_valid[1]) begin
        entry_skid <= smp_data;
      end
    end
  end

  // Restart tracking
  assign sample_take = pop & !entry_head[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      last_stream <= 1'b0;
    end else begin
      if (restart_request) begin
        restart_pending <= 1'b1;
      end else if (sample_take) begin
        restart_pending <= 1'b0;
      end
      if (sample_take) begin
        last_stream <= entry_head[8];
      end
    end
  end

  // Head decode
  assign head_valid = entry_valid[0];
  assign head_config = entry_head[9];
  assign head_first = entry_head[9] & !entry_head[8];
  assign head_payload = entry_head[7:0];
  assign head_stream = entry_head[8];
  assign head_restart = !entry_head[9] & (restart_pending | (entry_head[8] != last_stream));

endmodule
