// Sikasso-ACQ burst acquisition engine

module acq #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [9:0]  smp_data,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  input  logic        tb_clk,
  input  logic        tb_rst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import acq_pkg::*;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n;
  logic tb_core_rst_n;

  acq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  acq_reset_sync u_tb_reset_sync (
    .clk         (tb_clk),
    .rst_async_n (tb_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (tb_core_rst_n)
  );

  // Sample port
  logic       head_valid;
  logic       head_config;
  logic       head_first;
  logic [7:0] head_payload;
  logic       head_stream;
  logic       head_restart;
  logic       head_take;
  logic       config_take;
  logic       restart_request;

  acq_input u_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_data        (smp_data),
    .head_valid      (head_valid),
    .head_config     (head_config),
    .head_first      (head_first),
    .head_payload    (head_payload),
    .head_stream     (head_stream),
    .head_restart    (head_restart),
    .head_take       (head_take),
    .restart_request (restart_request)
  );

  // Configuration
  logic       code_write;
  logic [6:0] code_address;
  logic [7:0] code_byte;
  logic [3:0] energy_shift;
  logic [2:0] rank;
  logic [7:0] scale;

  acq_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .config_valid    (config_take),
    .config_first    (head_first),
    .config_byte     (head_payload),
    .code_write      (code_write),
    .code_address    (code_address),
    .code_byte       (code_byte),
    .energy_shift    (energy_shift),
    .rank            (rank),
    .scale           (scale),
    .restart_request (restart_request)
  );

  // Frame sequencing
  logic        window_shift;
  logic [7:0]  window_sample;
  logic        slot_valid;
  logic [3:0]  slot_segment;
  logic        slot_half;
  logic        energy_valid;
  logic [127:0] energy;
  logic [3:0]  report_free;
  logic        frame_done;

  logic        street_read_valid;
  logic        street_read_first;
  logic [1:0]  street_read_group;
  logic [8:0]  street_read_address;
  logic        street_detect_valid;
  logic [1:0]  street_detect_group;
  logic [8:0]  street_detect_address;

  logic        detect_start;
  logic        detect_enable;
  logic        detect_stream;
  logic [15:0] detect_start_time;
  logic [2:0]  detect_rank;
  logic [7:0]  detect_scale;

  acq_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .head_valid            (head_valid),
    .head_config           (head_config),
    .head_stream           (head_stream),
    .head_restart          (head_restart),
    .head_payload          (head_payload),
    .head_take             (head_take),
    .config_take           (config_take),
    .rank                  (rank),
    .scale                 (scale),
    .window_shift          (window_shift),
    .window_sample         (window_sample),
    .slot_valid            (slot_valid),
    .slot_segment          (slot_segment),
    .slot_half             (slot_half),
    .energy_valid          (energy_valid),
    .report_free           (report_free),
    .frame_done            (frame_done),
    .street_read_valid     (street_read_valid),
    .street_read_first     (street_read_first),
    .street_read_group     (street_read_group),
    .street_read_address   (street_read_address),
    .street_detect_valid   (street_detect_valid),
    .street_detect_group   (street_detect_group),
    .street_detect_address (street_detect_address),
    .detect_start          (detect_start),
    .detect_enable         (detect_enable),
    .detect_stream         (detect_stream),
    .detect_start_time     (detect_start_time),
    .detect_rank           (detect_rank),
    .detect_scale          (detect_scale)
  );

  // Code store and window
  logic                 lane_valid;
  logic                 lane_half;
  logic [LANES*8-1:0]   lane_chips;
  logic [PAIRS*PAIR_WIDTH-1:0] pair_sum_i;
  logic [PAIRS*PAIR_WIDTH-1:0] pair_sum_q;

  acq_code_store #(
    .LANES (LANES)
  ) u_code_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .code_write   (code_write),
    .code_address (code_address),
    .code_byte    (code_byte),
    .slot_valid   (slot_valid),
    .slot_segment (slot_segment),
    .slot_half    (slot_half),
    .lane_valid   (lane_valid),
    .lane_half    (lane_half),
    .lane_chips   (lane_chips)
  );

  acq_window u_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .window_shift  (window_shift),
    .window_sample (window_sample),
    .pair_sum_i    (pair_sum_i),
    .pair_sum_q    (pair_sum_q)
  );

  // Correlator lanes
  logic [LANES-1:0]               partial_valid;
  logic [LANES-1:0]               partial_half;
  logic [LANES*PARTIAL_WIDTH-1:0] partial_i;
  logic [LANES*PARTIAL_WIDTH-1:0] partial_q;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    acq_lane #(
      .LANES (LANES),
      .INDEX (k)
    ) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .lane_valid    (lane_valid),
      .lane_half     (lane_half),
      .chips         (lane_chips[8*k +: 8]),
      .pair_sum_i    (pair_sum_i),
      .pair_sum_q    (pair_sum_q),
      .partial_valid (partial_valid[k]),
      .partial_half  (partial_half[k]),
      .partial_i     (partial_i[PARTIAL_WIDTH*k +: PARTIAL_WIDTH]),
      .partial_q     (partial_q[PARTIAL_WIDTH*k +: PARTIAL_WIDTH])
    );
  end

  // Check that the lanes run in step, since the transform follows lane 0
  lanes_in_step: assert property (@(posedge clk) partial_valid == {LANES{partial_valid[0]}} && partial_half == {LANES{partial_half[0]}});

  // Doppler transform and energies
  logic                      bin_valid;
  logic [BINS*BIN_WIDTH-1:0] bin_re;
  logic [BINS*BIN_WIDTH-1:0] bin_im;

  acq_dft8 #(
    .LANES (LANES)
  ) u_dft8 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .partial_valid (partial_valid[0]),
    .partial_half  (partial_half[0]),
    .partial_i     (partial_i),
    .partial_q     (partial_q),
    .bin_valid     (bin_valid),
    .bin_re        (bin_re),
    .bin_im        (bin_im)
  );

  acq_energy u_energy (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .energy_shift (energy_shift),
    .energy_valid (energy_valid),
    .energy       (energy)
  );

  // Accumulator streets
  logic [STREETS-1:0]    detect_word_valid;
  logic [STREETS*32-1:0] detect_word;

  for (genvar w = 0; w < STREETS; w++) begin : g_street
    acq_street u_street (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .energy_valid   (energy_valid),
      .energy_word    (energy[32*w +: 32]),
      .read_valid     (street_read_valid),
      .read_first     (street_read_first),
      .read_group     (street_read_group),
      .read_address   (street_read_address),
      .detect_valid   (street_detect_valid),
      .detect_group   (street_detect_group),
      .detect_address (street_detect_address),
      .word_valid     (detect_word_valid[w]),
      .word           (detect_word[32*w +: 32])
    );
  end

  // Check that the streets run in step, since the detector follows street 0
  streets_in_step: assert property (@(posedge clk) detect_word_valid == {STREETS{detect_word_valid[0]}});

  // Detection
  logic        decision_valid;
  logic        decision_report;
  logic [35:0] decision_record;

  acq_detect u_detect (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_valid      (detect_word_valid[0]),
    .words           (detect_word),
    .detect_start    (detect_start),
    .detect_enable   (detect_enable),
    .detect_stream   (detect_stream),
    .detect_start_time (detect_start_time),
    .detect_rank     (detect_rank),
    .detect_scale    (detect_scale),
    .decision_valid  (decision_valid),
    .decision_report (decision_report),
    .decision_record (decision_record)
  );

  // Time base
  logic                   stamp_valid;
  logic [STAMP_WIDTH-1:0] stamp;

  acq_timebase u_timebase (
    .tb_clk      (tb_clk),
    .tb_rst_n    (tb_core_rst_n),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .stamp_valid (stamp_valid),
    .stamp       (stamp)
  );

  // Report queue
  acq_report u_report (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .decision_valid  (decision_valid),
    .decision_report (decision_report),
    .decision_record (decision_record),
    .stamp_valid     (stamp_valid),
    .stamp           (stamp),
    .frame_done      (frame_done),
    .report_free     (report_free),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data)
  );

endmodule
