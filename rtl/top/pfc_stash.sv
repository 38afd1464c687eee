// Stash: signature CAM in registers, entries in two single-port macros, one transaction at a time.
module pfc_stash
  import pfc_pkg::*;
#(
  parameter int STASH_DEPTH = 96
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_mode,
  input  logic                clear,

  input  logic                lkp_valid,          // stage 3
  input  logic [SIG_W-1:0]    lkp_sig,
  input  logic [KEY_W-1:0]    lkp_key,
  output logic                lkp_hit,            // stage 7
  output logic [ACTION_W-1:0] lkp_action,
  output logic                lookup_hold,

  input  logic                start,
  input  logic                start_spill,
  input  logic [1:0]          start_part,
  input  logic [SIG_W-1:0]    start_sig,
  output logic                idle,
  output logic [1:0]          owner_part,
  input  logic [KEY_W-1:0]    owner_key,          // context of the owner's insert
  input  logic [ACTION_W-1:0] owner_action,
  output logic                probe_hit,          // insert done in the stash
  output logic                probe_miss,         // insert goes to its partition
  output logic                spill_done,

  output logic                record_valid,
  output logic [KEY_W-1:0]    record_key,
  output logic [ACTION_W-1:0] record_action,
  output logic [3:0]          record_reason,

  input  logic                bist_valid,
  input  logic                bist_write,
  input  logic [7:0]          bist_addr,
  input  logic                bist_value,
  input  logic                bist_checker,
  input  logic                bist_clear,
  output logic [1:0]          bist_fail
);

  localparam int INDEX_W = 7;

  // SIGNATURES
  logic [SIG_W-1:0]       signature [STASH_DEPTH];
  logic [STASH_DEPTH-1:0] occupied;
  logic [INDEX_W-1:0]     pointer;

  // ENTRY MEMORY
  logic               mem_ce;
  logic               mem_we;
  logic [INDEX_W-1:0] mem_addr;
  logic [127:0]       mem_wdata;
  logic [127:0]       read_data;

  pfc_mem_stash u_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .ce           (mem_ce),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (mem_wdata),
    .read_data    (read_data),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  logic [KEY_W-1:0]    entry_key;
  logic [ACTION_W-1:0] entry_action;
  logic                entry_valid;

  assign entry_key    = read_data[ENTRY_KEY_LSB +: KEY_W];
  assign entry_action = read_data[ENTRY_ACTION_LSB +: ACTION_W];
  assign entry_valid  = read_data[ENTRY_VALID_BIT];

  // LOOKUP MATCH, STAGES 3 AND 4
  // Signatures are unique, so the matching index is the OR of the matching
  // positions and needs no priority encoder.
  logic [STASH_DEPTH-1:0] lookup_match;
  logic [INDEX_W-1:0]     lookup_index;

  always_comb begin
    lookup_index = '0;
    for (int i = 0; i < STASH_DEPTH; i++) begin
      lookup_match[i] = occupied[i] && signature[i] == lkp_sig;
      lookup_index    = lookup_index | (INDEX_W'(i) & {INDEX_W{lookup_match[i]}});
    end
  end

  logic                s4_match;
  logic [INDEX_W-1:0]  s4_index;
  logic [KEY_W-1:0]    s4_key;
  logic                s5_match;
  logic [KEY_W-1:0]    s5_key;
  logic                s6_match;
  logic [KEY_W-1:0]    s6_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_match <= 1'b0;
      s5_match <= 1'b0;
      s6_match <= 1'b0;
    end else begin
      s4_match <= lkp_valid && lookup_match != '0;
      s5_match <= s4_match;
      s6_match <= s5_match;
    end
  end

  always_ff @(posedge clk) begin
    s4_index <= lookup_index;
    s4_key   <= lkp_key;
    s5_key   <= s4_key;
    s6_key   <= s5_key;
  end

  // LOOKUP COMPARE, STAGE 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_hit <= 1'b0;
    end else begin
      lkp_hit <= s6_match && entry_valid && entry_key == s6_key;
    end
  end

  always_ff @(posedge clk) begin
    lkp_action <= entry_action;
  end

  // OWNER MATCH AND FREE ENTRY
  logic [SIG_W-1:0]       owner_sig;
  logic [STASH_DEPTH-1:0] owner_match;
  logic [INDEX_W-1:0]     owner_index;
  logic                   free_found;
  logic [INDEX_W-1:0]     free_index;

  always_comb begin
    owner_index = '0;
    for (int i = 0; i < STASH_DEPTH; i++) begin
      owner_match[i] = occupied[i] && signature[i] == owner_sig;
      owner_index    = owner_index | (INDEX_W'(i) & {INDEX_W{owner_match[i]}});
    end
  end

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int i = STASH_DEPTH - 1; i >= 0; i--) begin
      if (!occupied[i]) begin
        free_found = 1'b1;
        free_index = INDEX_W'(i);
      end
    end
  end

  // TRANSACTION
  typedef enum logic [2:0] {
    IDLE,
    MATCH,
    DECIDE,
    READ,
    FETCH,
    CHECK,
    WRITE
  } state_t;

  state_t             state;
  logic               spill;
  logic               found;
  logic [INDEX_W-1:0] found_index;
  logic               free;
  logic [INDEX_W-1:0] free_slot;
  logic [INDEX_W-1:0] index;
  logic [1:0]         reason;
  logic [2:0]         wait_count;
  logic               port_free;
  logic               read_go;
  logic               write_go;
  logic               same_key;

  assign port_free = !s4_match;
  assign read_go   = state == READ && port_free;
  assign write_go  = state == WRITE && port_free;
  assign same_key  = entry_valid && entry_key == owner_key;
  assign idle      = state == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state       <= IDLE;
      occupied    <= '0;
      pointer     <= '0;
      probe_hit   <= 1'b0;
      probe_miss  <= 1'b0;
      spill_done  <= 1'b0;
    end else begin
      probe_hit  <= 1'b0;
      probe_miss <= 1'b0;
      spill_done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= MATCH;
          end
        end

        MATCH: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (found) begin
            state <= READ;
            if (spill) begin
              occupied[found_index] <= 1'b0;
            end
          end else if (!spill) begin
            state      <= IDLE;
            probe_miss <= 1'b1;
          end else if (free) begin
            state <= WRITE;
          end else begin
            state             <= READ;
            occupied[pointer] <= 1'b0;
            pointer           <= (pointer == INDEX_W'(STASH_DEPTH - 1)) ? '0 : pointer + 1'b1;
          end
        end

        READ: begin
          if (read_go) begin
            state <= FETCH;
          end
        end

        FETCH: begin
          state <= CHECK;
        end

        CHECK: begin
          if (spill || same_key) begin
            state <= WRITE;
          end else begin
            state      <= IDLE;
            probe_miss <= 1'b1;
          end
        end

        WRITE: begin
          if (write_go) begin
            state <= IDLE;
            if (spill) begin
              occupied[index] <= 1'b1;
              spill_done      <= 1'b1;
            end else begin
              probe_hit <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // An entry chosen for replacement leaves the CAM at DECIDE, before its old
  // content is read, so no lookup can read it after its record is posted.
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      spill      <= start_spill;
      owner_part <= start_part;
      owner_sig  <= start_sig;
    end
    if (state == MATCH) begin
      found       <= owner_match != '0;
      found_index <= owner_index;
      free        <= free_found;
      free_slot   <= free_index;
    end
    if (state == DECIDE) begin
      if (found) begin
        index  <= found_index;
        reason <= 2'd3;
      end else if (free) begin
        index <= free_slot;
      end else begin
        index  <= pointer;
        reason <= 2'd2;
      end
    end
    // One enable per entry, decoded from every bit of the index, so that an
    // index past the last entry writes nothing in every reading of the RTL.
    for (int i = 0; i < STASH_DEPTH; i++) begin
      if (write_go && spill && index == INDEX_W'(i)) begin
        signature[i] <= owner_sig;
      end
    end
  end

  // STARVATION HOLD
  // A transaction that has found the port taken by lookups for eight cycles
  // holds dispatch for one cycle, which frees the port two cycles later.
  logic waiting;

  assign waiting = (state == READ || state == WRITE) && !port_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count  <= '0;
      lookup_hold <= 1'b0;
    end else begin
      wait_count  <= waiting ? wait_count + 1'b1 : '0;
      lookup_hold <= waiting && wait_count == 3'd7;
    end
  end

  // MEMORY PORT
  assign mem_ce    = s4_match || read_go || write_go;
  assign mem_we    = !s4_match && write_go;
  assign mem_addr  = s4_match ? s4_index : index;
  assign mem_wdata = {3'b000, 1'b1, owner_action, owner_key};

  // RECORD
  assign record_valid  = state == CHECK && spill;
  assign record_key    = entry_key;
  assign record_action = entry_action;
  assign record_reason = {2'b00, reason};

  // ASSERTIONS
  a_one_owner: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !start || state == IDLE);

  a_port_shared: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(s4_match && (read_go || write_go)));

  a_unique_signature: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(write_go && spill) || owner_match == '0);

  a_lookup_index: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !lkp_valid || (lookup_match & (lookup_match - 1'b1)) == '0);

endmodule
