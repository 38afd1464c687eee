// Widths and codes shared by both levels of the flow cache.
package pfc_pkg;

  // WIDTHS
  localparam int KEY_W    = 104;
  localparam int ACTION_W = 20;
  localparam int TAG_W    = 16;
  localparam int SET_W    = 8;
  localparam int SETS     = 256;
  localparam int WAYS     = 4;
  localparam int SIG_W    = 12;
  localparam int RING_W   = 16;
  localparam int ENTRY_W  = 128;                    // way and stash entry, valid in bit 124

  // ENTRY FIELDS
  localparam int ENTRY_KEY_LSB    = 0;
  localparam int ENTRY_ACTION_LSB = KEY_W;
  localparam int ENTRY_VALID_BIT  = KEY_W + ACTION_W;

  // INSERT OUTCOMES
  localparam logic [1:0] OUT_UPDATE = 2'd0;
  localparam logic [1:0] OUT_FILL   = 2'd1;
  localparam logic [1:0] OUT_EVICT  = 2'd2;
  localparam logic [1:0] OUT_SPILL  = 2'd3;

  // EVICTION REASONS
  localparam logic [3:0] REASON_COLD         = 4'd1;
  localparam logic [3:0] REASON_STASH_FULL   = 4'd2;
  localparam logic [3:0] REASON_SIG_CONFLICT = 4'd3;

  // SCAN CHAINS
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS  = 26;

endpackage
