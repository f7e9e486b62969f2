// Accumulator street

module acq_street
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        energy_valid,
  input  logic [31:0] energy_word,

  input  logic        read_valid,
  input  logic        read_first,
  input  logic [1:0]  read_group,
  input  logic [8:0]  read_address,

  input  logic        detect_valid,
  input  logic [1:0]  detect_group,
  input  logic [8:0]  detect_address,

  output logic        word_valid,
  output logic [31:0] word
);

  // Segment metadata, one register per stage
  logic                     request_valid;
  logic                     request_first;
  logic [1:0]               request_group;
  logic [ADDRESS_WIDTH-1:0] request_address;
  logic                     request_detect;
  logic [1:0]               request_detect_group;

  logic                     access_valid;
  logic                     access_first;
  logic [1:0]               access_group;
  logic [ADDRESS_WIDTH-1:0] access_address;
  logic                     access_detect;
  logic [1:0]               access_detect_group;

  logic                     capture_valid;
  logic                     capture_first;
  logic [1:0]               capture_group;
  logic [ADDRESS_WIDTH-1:0] capture_address;
  logic                     capture_detect;
  logic [1:0]               capture_detect_group;

  logic [GROUPS-1:0]        sum_write;
  logic [ADDRESS_WIDTH-1:0] sum_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_group <= '0;
      request_address <= '0;
      request_detect <= 1'b0;
      request_detect_group <= '0;
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_group <= '0;
      access_address <= '0;
      access_detect <= 1'b0;
      access_detect_group <= '0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_group <= '0;
      capture_address <= '0;
      capture_detect <= 1'b0;
      capture_detect_group <= '0;
      sum_write <= '0;
      sum_address <= '0;
      word_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
      request_first <= read_first;
      request_group <= read_group;
      request_address <= read_address;
      request_detect <= detect_valid;
      request_detect_group <= detect_group;
      access_valid <= request_valid;
      access_first <= request_first;
      access_group <= request_group;
      access_address <= request_address;
      access_detect <= request_detect;
      access_detect_group <= request_detect_group;
      capture_valid <= access_valid;
      capture_first <= access_first;
      capture_group <= access_group;
      capture_address <= access_address;
      capture_detect <= access_detect;
      capture_detect_group <= access_detect_group;
      for (int g = 0; g < GROUPS; g++) begin
        sum_write[g] <= capture_valid && capture_group == 2'(g);
      end
      sum_address <= capture_address;
      word_valid <= capture_detect;
    end
  end

  // Energy mouth register
  logic        mouth_clk;
  logic [31:0] mouth_energy;

  acq_clock_gate u_mouth_gate (
    .clk       (clk),
    .enable    (energy_valid),
    .scan_en   (scan_en),
    .gated_clk (mouth_clk)
  );

  always_ff @(posedge mouth_clk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_energy <= '0;
    end else begin
      mouth_energy <= energy_word;
    end
  end

  // Banks with their SRAM input and capture registers
  logic [GROUPS*32-1:0] capture_bus;
  logic [31:0]          sum_word;

  for (genvar g = 0; g < GROUPS; g++) begin : g_bank
    logic                     port_a_read;
    logic [ADDRESS_WIDTH-1:0] port_a_address;
    logic                     port_b_write;
    logic [ADDRESS_WIDTH-1:0] port_b_address;
    logic [31:0]              port_b_data;
    logic                     access_read;
    logic [31:0]              read_data;
    logic [31:0]              capture_data;
    logic                     capture_clk;
    logic                     write_clk;

    // The layout flow puts one hold cell on each output of the port registers below,
    // because the street's SRAM clock pins are tapped early and DIN hold is long.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_a_read <= 1'b0;
        port_a_address <= '0;
        port_b_write <= 1'b0;
        access_read <= 1'b0;
      end else begin
        port_a_read <= (read_valid && !read_first && read_group == 2'(g)) || (detect_valid && detect_group == 2'(g));
        port_a_address <= (detect_valid && detect_group == 2'(g)) ? detect_address : read_address;
        port_b_write <= sum_write[g];
        access_read <= port_a_read;
      end
    end

    // Load write data for the group being written
    acq_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (sum_write[g]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_b_address <= '0;
        port_b_data <= '0;
      end else begin
        port_b_address <= sum_address;
        port_b_data <= sum_word;
      end
    end

    acq_bank u_bank (
      .clk           (clk),
      .read          (port_a_read),
      .read_address  (port_a_address),
      .read_data     (read_data),
      .write         (port_b_write),
      .write_address (port_b_address),
      .write_data    (port_b_data)
    );

    // Capture read data straight from the macro
    acq_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (access_read),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_data <= '0;
      end else begin
        capture_data <= read_data;
      end
    end

    assign capture_bus[32*g +: 32] = capture_data;

    no_read_write_collision: assert property (@(posedge clk) !(port_a_read && port_b_write && port_a_address == port_b_address));
  end

  // Select the accumulated word, zero for segment 0
  logic [31:0] stored_word;
  logic [16:0] low_total;
  logic [16:0] high_total;
  logic [31:0] next_sum;

  assign stored_word = capture_first ? 32'd0 : capture_bus[32*capture_group +: 32];

  // Add the energies with saturation
  assign low_total = {1'b0, stored_word[15:0]} + {1'b0, mouth_energy[15:0]};
  assign high_total = {1'b0, stored_word[31:16]} + {1'b0, mouth_energy[31:16]};
  assign next_sum[15:0] = low_total[16] ? 16'hffff : low_total[15:0];
  assign next_sum[31:16] = high_total[16] ? 16'hffff : high_total[15:0];

  // Sum register
  logic sum_clk;

  acq_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word <= '0;
    end else begin
      sum_word <= next_sum;
    end
  end

  // Detection word register
  logic word_clk;

  acq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (capture_detect),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= capture_bus[32*capture_detect_group +: 32];
    end
  end

  // Check the energy timing and the port A plan
  energy_meets_capture: assert property (@(posedge clk) access_valid == energy_valid);

  detect_meets_no_read: assert property (@(posedge clk) !(read_valid && !read_first && detect_valid && read_group == detect_group));

endmodule
