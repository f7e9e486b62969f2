// Frame sequencer

module acq_sequencer
  import acq_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic        head_config,
  input  logic        head_stream,
  input  logic        head_restart,
  input  logic [7:0]  head_payload,
  output logic        head_take,
  output logic        config_take,

  input  logic [2:0]  rank,
  input  logic [7:0]  scale,

  output logic        window_shift,
  output logic [7:0]  window_sample,
  output logic        slot_valid,
  output logic [3:0]  slot_segment,
  output logic        slot_half,
  input  logic        energy_valid,

  input  logic [3:0]  report_free,
  input  logic        frame_done,

  output logic        street_read_valid,
  output logic        street_read_first,
  output logic [1:0]  street_read_group,
  output logic [8:0]  street_read_address,
  output logic        street_detect_valid,
  output logic [1:0]  street_detect_group,
  output logic [8:0]  street_detect_address,

  output logic        detect_start,
  output logic        detect_enable,
  output logic        detect_stream,
  output logic [15:0] detect_start_time,
  output logic [2:0]  detect_rank,
  output logic [7:0]  detect_scale
);

  localparam int HALVES = 8 / LANES;
  localparam int READ_DELAY = FRONT_LATENCY - STREET_READ_LATENCY;

  // Start time of stream index 0, which is -2047
  localparam logic [15:0] FIRST_START_TIME = 16'hf801;

  // Decide what the head may do
  logic [3:0] frame_pending;
  logic       slot_ending;
  logic       sample_ready;
  logic       credit;
  logic       take_sample;

  // Take the next sample one slot cycle before the last, so that its window shift
  // lands on the last slot and frames run back to back.
  if (HALVES == 1) begin : g_ending_full
    assign slot_ending = slot_valid && slot_segment <= 4'd1;
  end else begin : g_ending_half
    assign slot_ending = slot_valid && slot_segment == 4'd0;
  end

  assign sample_ready = !window_shift && (!slot_valid || slot_ending);
  assign credit = frame_pending < report_free;
  assign take_sample = head_valid && !head_config && sample_ready && credit;
  // Take configuration words only with no slot pending, so that a frame never sees a change.
  assign config_take = head_valid && head_config && !window_shift && !slot_valid;
  assign head_take = take_sample || config_take;

  // Count frames started and not yet decided
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= '0;
    end else begin
      frame_pending <= frame_pending + 4'(take_sample) - 4'(frame_done);
    end
  end

  // Start a frame
  logic [INDEX_WIDTH-1:0] frame_count;
  logic [INDEX_WIDTH-1:0] shift_base;
  logic [15:0]            pass_start_time;
  logic                   pass_enable;
  logic                   pass_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_shift <= 1'b0;
      window_sample <= '0;
      frame_count <= '0;
      shift_base <= '0;
      pass_start_time <= '0;
      pass_enable <= 1'b0;
      pass_stream <= 1'b0;
    end else begin
      window_shift <= take_sample;
      if (take_sample) begin
        window_sample <= head_payload;
        frame_count <= frame_count + 1'b1;
        shift_base <= frame_count + 1'b1;
        pass_stream <= head_stream;
        if (head_restart) begin
          pass_start_time <= FIRST_START_TIME;
          pass_enable <= 1'b0;
        end else begin
          pass_start_time <= pass_start_time + 16'd1;
          pass_enable <= pass_enable || pass_start_time == 16'hffff;
        end
      end
    end
  end

  // Issue the slots
  logic [INDEX_WIDTH-1:0] slot_base;
  logic [2:0]             frame_rank;
  logic [7:0]             frame_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_segment <= '0;
      slot_half <= 1'b0;
      slot_base <= '0;
      frame_rank <= '0;
      frame_scale <= '0;
    end else begin
      if (window_shift) begin
        slot_valid <= 1'b1;
        slot_segment <= 4'(SEGMENTS - 1);
        slot_half <= 1'b0;
        slot_base <= shift_base;
        frame_rank <= rank;
        frame_scale <= scale;
      end else if (slot_valid) begin
        if (HALVES == 2 && !slot_half) begin
          slot_half <= 1'b1;
        end else begin
          slot_half <= 1'b0;
          slot_valid <= slot_segment != 4'd0;
          slot_segment <= slot_segment - 4'd1;
        end
      end
    end
  end

  // Delay the read slots to the street timeline
  localparam int EARLY_STAGES = READ_DELAY - 1;

  logic                    read_event;
  logic [3:0]              read_slot;
  logic [EARLY_STAGES-1:0] event_delay;
  logic [3:0]              slot_delay [EARLY_STAGES];

  assign read_event = slot_valid && slot_half == 1'(HALVES - 1);
  assign read_slot = ~slot_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_delay <= '0;
      for (int k = 0; k < EARLY_STAGES; k++) begin
        slot_delay[k] <= '0;
      end
    end else begin
      event_delay <= {event_delay[EARLY_STAGES-2:0], read_event};
      slot_delay[0] <= read_slot;
      for (int k = 1; k < EARLY_STAGES; k++) begin
        slot_delay[k] <= slot_delay[k-1];
      end
    end
  end

  // Map the slot to its bank group and address
  logic                   late_event;
  logic [3:0]             late_slot;
  logic [INDEX_WIDTH-1:0] read_base;
  logic [INDEX_WIDTH-1:0] late_base;
  logic [3:0]             late_index;

  assign late_event = event_delay[EARLY_STAGES-1];
  assign late_slot = slot_delay[EARLY_STAGES-1];
  assign late_base = late_slot == 4'd0 ? slot_base : read_base;
  assign late_index = late_base[10:7] + late_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= '0;
      street_read_valid <= 1'b0;
      street_read_first <= 1'b0;
      street_read_group <= '0;
      street_read_address <= '0;
      street_detect_valid <= 1'b0;
      street_detect_group <= '0;
      street_detect_address <= '0;
    end else begin
      if (late_event && late_slot == 4'd0) begin
        read_base <= slot_base;
      end
      street_read_valid <= late_event;
      street_read_first <= late_slot == 4'(SEGMENTS - 1);
      street_read_group <= late_index[1:0];
      street_read_address <= {late_index[3:2], late_base[6:0]};
      street_detect_valid <= late_event && late_slot == 4'(DETECT_SLOT);
      street_detect_group <= late_base[8:7];
      street_detect_address <= {late_base[10:9], late_base[6:0]};
    end
  end

  // Hand the frame's detection metadata to the detector with its words
  logic [STREET_WORD_LATENCY-1:0] detect_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_delay <= '0;
      detect_enable <= 1'b0;
      detect_stream <= 1'b0;
      detect_start_time <= '0;
      detect_rank <= '0;
      detect_scale <= '0;
    end else begin
      detect_delay <= {detect_delay[STREET_WORD_LATENCY-2:0], street_detect_valid};
      if (late_event && late_slot == 4'(DETECT_SLOT)) begin
        detect_enable <= pass_enable;
        detect_stream <= pass_stream;
        detect_start_time <= pass_start_time;
        detect_rank <= frame_rank;
        detect_scale <= frame_scale;
      end
    end
  end

  assign detect_start = detect_delay[STREET_WORD_LATENCY-1];

  // Follow every access to the SRAM edges for the checks
  localparam int CHECK_DEPTH = 4;

  logic                     check_energy [STREET_READ_LATENCY];
  logic                     check_write [CHECK_DEPTH];
  logic [1:0]               check_group [CHECK_DEPTH];
  logic [ADDRESS_WIDTH-1:0] check_address [CHECK_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STREET_READ_LATENCY; k++) begin
        check_energy[k] <= 1'b0;
      end
      for (int k = 0; k < CHECK_DEPTH; k++) begin
        check_write[k] <= 1'b0;
        check_group[k] <= '0;
        check_address[k] <= '0;
      end
    end else begin
      check_energy[0] <= street_read_valid;
      for (int k = 1; k < STREET_READ_LATENCY; k++) begin
        check_energy[k] <= check_energy[k-1];
      end
      check_write[0] <= street_read_valid;
      check_group[0] <= street_read_group;
      check_address[0] <= street_read_address;
      for (int k = 1; k < CHECK_DEPTH; k++) begin
        check_write[k] <= check_write[k-1];
        check_group[k] <= check_group[k-1];
        check_address[k] <= check_address[k-1];
      end
    end
  end

  // Check the front latency and the bank plan
  energy_follows_slot: assert property (@(posedge clk) energy_valid == check_energy[STREET_READ_LATENCY-1]);

  read_misses_write: assert property (@(posedge clk) !(street_read_valid && !street_read_first && check_write[CHECK_DEPTH-1] && street_read_group == check_group[CHECK_DEPTH-1] && street_read_address == check_address[CHECK_DEPTH-1]));

  detect_misses_write: assert property (@(posedge clk) !(street_detect_valid && check_write[CHECK_DEPTH-1] && street_detect_group == check_group[CHECK_DEPTH-1] && street_detect_address == check_address[CHECK_DEPTH-1]));

  detect_misses_read: assert property (@(posedge clk) !(street_detect_valid && street_read_valid && !street_read_first && street_detect_group == street_read_group));

  credit_holds: assert property (@(posedge clk) frame_pending <= report_free);

endmodule
