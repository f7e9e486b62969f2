// Sikasso-ACQ shared constants

package acq_pkg;

  // Frame geometry
  localparam int SEGMENTS = 16;
  localparam int WINDOW = 128;
  localparam int PAIRS = 64;
  localparam int BINS = 8;
  localparam int STREETS = 4;
  localparam int GROUPS = 4;

  // Data widths
  localparam int PAIR_WIDTH = 6;
  localparam int PARTIAL_WIDTH = 9;
  localparam int BIN_WIDTH = 12;
  localparam int ENERGY_WIDTH = 16;
  localparam int INDEX_WIDTH = 11;
  localparam int ADDRESS_WIDTH = 9;
  localparam int STAMP_WIDTH = 27;

  // Cycles from a slot at the sequencer's outputs to its energies at the energy unit's outputs
  localparam int FRONT_LATENCY = 7;

  // Cycles from a read slot at the sequencer's outputs to the SRAM read edge
  localparam int STREET_READ_LATENCY = 2;

  // Cycles from a detection read at the sequencer's outputs to the street's word_valid
  localparam int STREET_WORD_LATENCY = 4;

  // Read slot of the detection read
  localparam int DETECT_SLOT = 6;

  // Report queue depth, output register included
  localparam int QUEUE_DEPTH = 8;

endpackage
