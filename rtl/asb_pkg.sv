// Shared widths and record layouts
package asb_pkg;

  // slots and classes
  localparam int SLICES = 4;
  localparam int SLOTS_PER_SLICE = 128;
  localparam int SLOT_BITS = 9;
  localparam int LOCAL_SLOT_BITS = 7;
  localparam int CLASSES = 3;
  localparam int CLASS_BONDED = 0;
  localparam int CLASS_RANGE = 1;
  localparam int CLASS_LONG = 2;

  // force flit
  localparam int FLIT_BITS = 144;
  localparam int FORCE_BITS = 128;
  localparam int FLIT_SLOT_LSB = 128;
  localparam int FLIT_CLASS_LSB = 137;

  // position word
  localparam int POS_BITS = 128;
  localparam int POS_ID_LSB = 96;
  localparam int POS_ID_BITS = 19;
  localparam int POS_TYPE_LSB = 115;
  localparam int POS_TYPE_BITS = 4;
  localparam int POS_SLOT_LSB = 119;

  // migration record
  localparam int REC_BITS = 256;
  localparam int REC_VEL_LSB = 128;
  localparam int REC_END_BIT = 224;
  localparam int REC_INIT_BIT = 225;
  localparam int REC_SKIP_BIT = 226;
  localparam int REC_STEP_LSB = 232;
  localparam int STEP_BITS = 16;
  localparam int MIG_CREDITS = 64;

  // force lanes between the crossbar and the slices
  localparam int LANES = 3;
  localparam int LANE_BITS = 139;
  localparam int LANE_SLOT_LSB = 128;
  localparam int LANE_DEST_LSB = 135;

  // slice configuration bus addresses
  localparam int CFG_DTM = 0;
  localparam int CFG_LO_X = 16;
  localparam int CFG_HI_X = 19;
  localparam int CFG_POS_SHIFT = 22;

  // energy sums handed from each slice
  localparam int ENERGY_SLICE_BITS = 40;

  // atom record inside a slice: position word with the local slot, then velocity
  localparam int ATOM_POS_BITS = POS_SLOT_LSB + LOCAL_SLOT_BITS;
  localparam int ATOM_BITS = ATOM_POS_BITS + 96;

  // integration settings
  localparam int ATOM_TYPES = 16;
  localparam int DTM_BITS = 16;
  localparam int POS_SHIFT_BITS = 5;

  // force path, counted in cycles from port acceptance (cycle 0)
  localparam int FRC_SLICE_ARRIVAL = 4;
  localparam int FRC_WRITE_LIMIT = 8;

endpackage
