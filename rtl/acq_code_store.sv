// Code store

module acq_code_store #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               code_write,
  input  logic [6:0]         code_address,
  input  logic [7:0]         code_byte,

  input  logic               slot_valid,
  input  logic [3:0]         slot_segment,
  input  logic               slot_half,

  output logic               lane_valid,
  output logic               lane_half,
  output logic [LANES*8-1:0] lane_chips
);

  localparam int BYTES = 128;

  logic [BYTES-1:0][7:0] code;
  logic [LANES*8-1:0]    chips_next;
  logic                  lane_clk;

  // Chip bytes, one gate each
  for (genvar b = 0; b < BYTES; b++) begin : g_byte
    logic       byte_clk;
    logic [7:0] chips;

    acq_clock_gate u_byte_gate (
      .clk       (clk),
      .enable    (code_write & (code_address == 7'(b))),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        chips <= '0;
      end else begin
        chips <= code_byte;
      end
    end

    assign code[b] = chips;
  end

  // Select the slot's byte for each lane
  for (genvar k = 0; k < LANES; k++) begin : g_select
    if (LANES == 8) begin : g_full
      assign chips_next[8*k +: 8] = code[{slot_segment, 3'(k)}];
    end else begin : g_half
      assign chips_next[8*k +: 8] = code[{slot_segment, slot_half, 2'(k)}];
    end
  end

  // Lane chip register
  acq_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (slot_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_half <= 1'b0;
      lane_chips <= '0;
    end else begin
      lane_half <= slot_half;
      lane_chips <= chips_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= slot_valid;
    end
  end

endmodule
