// Ring-visible registers and event counters of the core domain.
module pfc_regs
  import pfc_pkg::RING_W;
(
  input  logic              clk,
  input  logic              rst_n,

  // RING ACCESS
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [RING_W-1:0] access_address,
  input  logic [RING_W-1:0] access_data,
  output logic [RING_W-1:0] read_data,
  output logic              read_error,

  // CONFIGURATION
  output logic [31:0]       cfg_seed,
  output logic [15:0]       cfg_sweep_interval,
  output logic              seed_write,

  // STATUS AND EVENTS
  input  logic              status_clearing,
  input  logic              count_lookup,
  input  logic              count_hit,
  input  logic              count_insert,
  input  logic              count_evict,

  // MEMORY BIST
  input  logic              mbist_mode,
  input  logic [23:0]       bist_fail,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic [15:0]       mbist_cycles,
  output logic              mbist_start,
  output logic              mbist_start_checker
);

  // ADDRESS MAP
  localparam logic [RING_W-1:0] ADDR_ID             = 16'h0000;
  localparam logic [RING_W-1:0] ADDR_STATUS         = 16'h0001;
  localparam logic [RING_W-1:0] ADDR_SEED_LO        = 16'h0002;
  localparam logic [RING_W-1:0] ADDR_SEED_HI        = 16'h0003;
  localparam logic [RING_W-1:0] ADDR_SWEEP_INTERVAL = 16'h0004;
  localparam logic [RING_W-1:0] ADDR_MBIST_CTRL     = 16'h0005;
  localparam logic [RING_W-1:0] ADDR_MBIST_FAIL_LO  = 16'h0006;
  localparam logic [RING_W-1:0] ADDR_MBIST_FAIL_HI  = 16'h0007;
  localparam logic [RING_W-1:0] ADDR_LOOKUP_COUNT   = 16'h0008;
  localparam logic [RING_W-1:0] ADDR_HIT_COUNT      = 16'h0009;
  localparam logic [RING_W-1:0] ADDR_INSERT_COUNT   = 16'h000A;
  localparam logic [RING_W-1:0] ADDR_EVICT_COUNT    = 16'h000B;
  localparam logic [RING_W-1:0] ADDR_MBIST_CYCLES   = 16'h000C;

  // RESET VALUES
  localparam logic [15:0] BLOCK_ID              = 16'h5046;
  localparam logic [15:0] SEED_RESET            = 16'hFFFF;
  localparam logic [15:0] SWEEP_INTERVAL_RESET  = 16'h0040;

  logic [15:0] seed_low;
  logic [15:0] seed_high;
  logic [15:0] sweep_interval;
  logic        checker_enable;                    // MBIST_CTRL bit 1
  logic [15:0] lookup_count;
  logic [15:0] hit_count;
  logic [15:0] insert_count;
  logic [15:0] evict_count;
  logic        lookup_event;
  logic        hit_event;
  logic        insert_event;
  logic        evict_event;
  logic        clearing;
  logic [23:0] fail_bits;

  logic        write_access;
  logic        read_only;
  logic        mapped;

  assign write_access = access_valid && access_write;

  // DECODE
  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b1;
    read_data = '0;
    case (access_address)
      ADDR_ID:             read_data = BLOCK_ID;
      ADDR_STATUS:         read_data = {11'd0, mbist_mode, |fail_bits, mbist_done, mbist_busy, clearing};
      ADDR_SEED_LO: begin
        read_data = seed_low;
        read_only = 1'b0;
      end
      ADDR_SEED_HI: begin
        read_data = seed_high;
        read_only = 1'b0;
      end
      ADDR_SWEEP_INTERVAL: begin
        read_data = sweep_interval;
        read_only = 1'b0;
      end
      ADDR_MBIST_CTRL: begin
        read_data = {14'd0, checker_enable, 1'b0};
        read_only = 1'b0;
      end
      ADDR_MBIST_FAIL_LO:  read_data = fail_bits[15:0];
      ADDR_MBIST_FAIL_HI:  read_data = {8'd0, fail_bits[23:16]};
      ADDR_LOOKUP_COUNT:   read_data = lookup_count;
      ADDR_HIT_COUNT:      read_data = hit_count;
      ADDR_INSERT_COUNT:   read_data = insert_count;
      ADDR_EVICT_COUNT:    read_data = evict_count;
      ADDR_MBIST_CYCLES:   read_data = mbist_cycles;
      default:             mapped    = 1'b0;
    endcase
  end

  assign read_error = !mapped || (access_write && read_only);

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_low       <= SEED_RESET;
      seed_high      <= SEED_RESET;
      sweep_interval <= SWEEP_INTERVAL_RESET;
      checker_enable <= 1'b1;
      seed_write     <= 1'b0;
    end else begin
      if (write_access && access_address == ADDR_SEED_LO) begin
        seed_low <= access_data;
      end
      if (write_access && access_address == ADDR_SEED_HI) begin
        seed_high <= access_data;
      end
      if (write_access && access_address == ADDR_SWEEP_INTERVAL) begin
        sweep_interval <= access_data;
      end
      if (write_access && access_address == ADDR_MBIST_CTRL) begin
        checker_enable <= access_data[1];
      end
      seed_write <= write_access && (access_address == ADDR_SEED_LO || access_address == ADDR_SEED_HI);
    end
  end

  assign cfg_seed           = {seed_high, seed_low};
  assign cfg_sweep_interval = sweep_interval;

  assign mbist_start         = write_access && access_address == ADDR_MBIST_CTRL && access_data[0];
  assign mbist_start_checker = access_data[1];

  // INPUT SAMPLING
  // Events, the clearing flag and the collar fail bits come from across the
  // top, so each is registered before it reaches a counter or the read mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_event <= 1'b0;
      hit_event    <= 1'b0;
      insert_event <= 1'b0;
      evict_event  <= 1'b0;
      clearing     <= 1'b0;
      fail_bits    <= '0;
    end else begin
      lookup_event <= count_lookup;
      hit_event    <= count_hit;
      insert_event <= count_insert;
      evict_event  <= count_evict;
      clearing     <= status_clearing;
      fail_bits    <= bist_fail;
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_count <= '0;
      hit_count    <= '0;
      insert_count <= '0;
      evict_count  <= '0;
    end else begin
      lookup_count <= lookup_count + 16'(lookup_event);
      hit_count    <= hit_count + 16'(hit_event);
      insert_count <= insert_count + 16'(insert_event);
      evict_count  <= evict_count + 16'(evict_event);
    end
  end

endmodule
