// ============================================================================
// oxb_pkg.sv : OXBLOOD-FB sizes, formats and register map
// ============================================================================

package oxb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int PORTS           = 8;
  localparam int QUEUES_MAX      = 8;
  localparam int GROUPS          = 3;
  localparam int BANKS           = 12;
  localparam int CELLS_PER_GROUP = 256;
  localparam int CELLS           = 768;
  localparam int WORD_BITS       = 128;
  localparam int BEAT_BITS       = 32;
  localparam int WORDS_PER_CELL  = 4;
  localparam int BEATS_PER_WORD  = 4;
  localparam int CELL_BITS       = 10;     // {group[1:0], index[7:0]}
  localparam int FRAME_LEN_BITS  = 12;     // bytes minus one, frames up to 2048 bytes
  localparam int MAX_FRAME_BYTES = 2048;
  localparam int MIN_FRAME_BYTES = 60;
  localparam int SEQ_BITS        = 16;
  localparam int LIST_ENTRIES    = 64;
  localparam int GATE_ENGINES    = 4;
  localparam int MERGE_ENGINES   = 2;

endpackage
