// Configuration registers

module acq_config (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       config_valid,
  input  logic       config_first,
  input  logic [7:0] config_byte,

  output logic       code_write,
  output logic [6:0] code_address,
  output logic [7:0] code_byte,
  output logic [3:0] energy_shift,
  output logic [2:0] rank,
  output logic [7:0] scale,
  output logic       restart_request
);

  localparam logic [7:0] SHIFT_ADDRESS = 8'h80;
  localparam logic [7:0] RANK_ADDRESS = 8'h81;
  localparam logic [7:0] SCALE_ADDRESS = 8'h82;
  localparam logic [7:0] RESTART_ADDRESS = 8'h83;

  logic [7:0] address;
  logic       data_word;
  logic       config_clk;

  // Address decode
  assign data_word = config_valid & !config_first;
  assign restart_request = data_word & (!address[7] | (address == SHIFT_ADDRESS) | (address == RESTART_ADDRESS));

  // Code store strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_write <= 1'b0;
    end else begin
      code_write <= data_word & !address[7];
    end
  end

  // Clock the packet registers only for configuration words
  acq_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_valid),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Packet address and code store data
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      code_address <= '0;
      code_byte <= '0;
    end else begin
      if (config_first) begin
        address <= config_byte;
      end else begin
        address <= address + 8'd1;
      end
      code_address <= address[6:0];
      code_byte <= config_byte;
    end
  end

  // Keep the control registers on the free-running clock. Their reset values are not zero, and a
  // two-state simulator that starts with rst_n already low applies them only on a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_shift <= 4'd8;
      rank <= 3'd3;
      scale <= 8'h40;
    end else begin
      if (data_word & (address == SHIFT_ADDRESS)) begin
        energy_shift <= config_byte[3:0];
      end
      if (data_word & (address == RANK_ADDRESS)) begin
        rank <= config_byte[2:0];
      end
      if (data_word & (address == SCALE_ADDRESS)) begin
        scale <= config_byte;
      end
    end
  end

endmodule
