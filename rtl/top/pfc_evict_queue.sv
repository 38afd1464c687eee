// Eviction queue: staging per partition, 64 records in two register files, streamed to the port.
module pfc_evict_queue
  import pfc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_mode,
  input  logic                clear,
  input  logic                closed,             // MBIST mode or the clear after it

  input  logic [3:0]          res_ins_valid,      // partition ports
  input  logic [1:0]          res_ins_outcome [4],
  input  logic [KEY_W-1:0]    stage_key [4],      // insert contexts
  input  logic [ACTION_W-1:0] stage_action [4],

  input  logic                record_valid,       // from the stash
  input  logic [KEY_W-1:0]    record_key,
  input  logic [ACTION_W-1:0] record_action,
  input  logic [3:0]          record_reason,

  output logic [3:0]          record_written,
  output logic                written,
  output logic [6:0]          queued,

  output logic                evict_valid,
  input  logic                evict_ready,
  output logic [KEY_W-1:0]    evict_key,
  output logic [ACTION_W-1:0] evict_action,
  output logic [3:0]          evict_reason,

  input  logic                bist_valid,
  input  logic                bist_write,
  input  logic [7:0]          bist_addr,
  input  logic                bist_value,
  input  logic                bist_checker,
  input  logic                bist_clear,
  output logic [1:0]          bist_fail
);

  localparam int RECORD_W = 4 + ACTION_W + KEY_W;
  localparam int OUTPUT_PLACES = 4;

  // STAGING
  // A cold victim waits in its partition's insert context, which gets no new
  // insert before the record is written.
  logic [3:0] staged;

  // WRITE PORT
  // A stash record is written in the one cycle that its entry spends in the
  // stash read register, so it goes ahead of the staged victims.
  logic [1:0]          pick;
  logic [3:0]          write_staged;
  logic                write;
  logic [RECORD_W-1:0] write_record;

  always_comb begin
    pick = '0;
    for (int p = 3; p >= 0; p--) begin
      if (staged[p]) begin
        pick = 2'(p);
      end
    end
  end

  assign write_staged = (record_valid || staged == '0) ? 4'b0000 : (4'b0001 << pick);
  assign write        = record_valid || staged != '0;
  assign write_record = record_valid ? {record_reason, record_action, record_key}
                                     : {REASON_COLD, stage_action[pick], stage_key[pick]};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n || clear) begin
        staged[p] <= 1'b0;
      end else if (res_ins_valid[p] && res_ins_outcome[p] == OUT_EVICT) begin
        staged[p] <= 1'b1;
      end else if (write_staged[p]) begin
        staged[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_written <= '0;
    end else begin
      record_written <= write_staged;
    end
  end

  assign written = write;

  // POINTERS
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [2:0] pending;                            // read from the memory, not yet taken
  logic       read;
  logic       fetch;
  logic       fetched;
  logic       pop;

  assign read = queued != '0 && pending < 3'(OUTPUT_PLACES);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
      pending       <= '0;
      fetch         <= 1'b0;
      fetched       <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queued  <= queued + 7'(write) - 7'(read);
      pending <= pending + 3'(read) - 3'(pop);
      fetch   <= read;
      fetched <= fetch;
    end
  end

  // QUEUE MEMORY
  logic [127:0] read_data;

  pfc_mem_evq u_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .wen          (write),
    .waddr        (write_pointer),
    .wdata        (write_record),
    .ren          (read),
    .raddr        (read_pointer),
    .read_data    (read_data),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // OUTPUT
  // Four places cover the two cycles of read latency and the registered
  // place count, so records stream one per cycle while evict_ready is high.
  logic                out_valid;
  logic [RECORD_W-1:0] out_record;

  pfc_out_queue #(
    .WIDTH (RECORD_W),
    .DEPTH (OUTPUT_PLACES)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .push      (fetched),
    .push_data (read_data),
    .pop       (pop),
    .out_valid (out_valid),
    .out_data  (out_record)
  );

  assign evict_valid  = out_valid & rst_n & !closed;
  assign pop          = evict_valid & evict_ready;
  assign evict_key    = out_record[0 +: KEY_W];
  assign evict_action = out_record[KEY_W +: ACTION_W];
  assign evict_reason = out_record[KEY_W + ACTION_W +: 4];

  // ASSERTIONS
  a_queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queued <= 7'd64);

  for (genvar p = 0; p < 4; p++) begin : g_check
    a_staging_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(res_ins_valid[p] && staged[p]));
  end

endmodule
