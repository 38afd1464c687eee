`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_NS       = 0.941;
  localparam real RING_NS      = 8.0;
  localparam real RESET_NS     = 60.0;
  localparam int  GRACE_EDGES  = 5;                // a synchronizer of three flops and the distribution register
  localparam int  CLEAR_LIMIT  = 600;
  localparam int  ANSWER_LIMIT = 200;              // ring edges
  localparam int  REPORT_LIMIT = 20;

  // PINS
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         lkp_req_valid;
  logic         lkp_req_ready;
  logic [103:0] lkp_req_key;
  logic [15:0]  lkp_req_tag;
  logic         lkp_rsp_valid;
  logic         lkp_rsp_ready;
  logic [15:0]  lkp_rsp_tag;
  logic         lkp_rsp_hit;
  logic         lkp_rsp_stash;
  logic [1:0]   lkp_rsp_part;
  logic [19:0]  lkp_rsp_action;
  logic         ins_valid;
  logic         ins_ready;
  logic [103:0] ins_key;
  logic [19:0]  ins_action;
  logic         evict_valid;
  logic         evict_ready;
  logic [103:0] evict_key;
  logic [19:0]  evict_action;
  logic [3:0]   evict_reason;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic         mbist_mode;
  logic [25:0]  scan_in;
  logic [25:0]  scan_out;

  pfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lkp_req_valid  (lkp_req_valid),
    .lkp_req_ready  (lkp_req_ready),
    .lkp_req_key    (lkp_req_key),
    .lkp_req_tag    (lkp_req_tag),
    .lkp_rsp_valid  (lkp_rsp_valid),
    .lkp_rsp_ready  (lkp_rsp_ready),
    .lkp_rsp_tag    (lkp_rsp_tag),
    .lkp_rsp_hit    (lkp_rsp_hit),
    .lkp_rsp_stash  (lkp_rsp_stash),
    .lkp_rsp_part   (lkp_rsp_part),
    .lkp_rsp_action (lkp_rsp_action),
    .ins_valid      (ins_valid),
    .ins_ready      (ins_ready),
    .ins_key        (ins_key),
    .ins_action     (ins_action),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
    .evict_key      (evict_key),
    .evict_action   (evict_action),
    .evict_reason   (evict_reason),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // UNKNOWN MONITOR
  // Outputs are sampled half a cycle after each edge, from the fifth edge of
  // their domain's clock after its reset pin falls, to the end of the run.
  int  core_edges;
  int  ring_edges;
  bit  core_judged;
  bit  ring_judged;
  bit  start_unknown;
  int  unknowns;
  int  core_checks;
  int  ring_checks;

  int      unknown_edges [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  function automatic void unknown_seen(string name, string domain);
    unknowns++;
    if (!unknown_edges.exists(name)) begin
      unknown_edges[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_edges[name]++;
    last_unknown[name] = $realtime;
    if (unknowns <= REPORT_LIMIT)
      $error("%s unknown at %0.3f ns (%s clock)", name, $realtime, domain);
  endfunction

  function automatic void summary();
    $display("xcheck: %0d core and %0d ring edges judged, %0d unknowns", core_checks, ring_checks, unknowns);
    foreach (unknown_edges[name])
      $display("xcheck: %s unknown on %0d edges, from %0.3f to %0.3f ns", name, unknown_edges[name],
               first_unknown[name], last_unknown[name]);
  endfunction

  // Ends a run that can't go on, with the unknowns seen so far.
  function automatic void abort(string reason);
    summary();
    $fatal(1, "%s", reason);
  endfunction

  always @(posedge clk)
    if (rst_n === 1'b0)
      core_edges++;

  always @(negedge clk) begin
    core_judged = core_judged || core_edges >= GRACE_EDGES;
    if (core_judged) begin
      core_checks++;
      if ($isunknown(lkp_req_ready)) unknown_seen("lkp_req_ready", "core");
      if ($isunknown(lkp_rsp_valid)) unknown_seen("lkp_rsp_valid", "core");
      if ($isunknown(lkp_rsp_hit))   unknown_seen("lkp_rsp_hit", "core");
      if ($isunknown(lkp_rsp_stash)) unknown_seen("lkp_rsp_stash", "core");
      if ($isunknown(ins_ready))     unknown_seen("ins_ready", "core");
      if ($isunknown(evict_valid))   unknown_seen("evict_valid", "core");
      if (lkp_rsp_valid === 1'b1 && $isunknown({lkp_rsp_tag, lkp_rsp_part, lkp_rsp_action}))
        unknown_seen("lkp_rsp_fields", "core");
      if (evict_valid === 1'b1 && $isunknown({evict_key, evict_action, evict_reason}))
        unknown_seen("evict_fields", "core");
    end
  end

  always @(posedge ring_clk)
    if (ring_rst_n === 1'b0)
      ring_edges++;

  always @(negedge ring_clk) begin
    ring_judged = ring_judged || ring_edges >= GRACE_EDGES;
    if (ring_judged) begin
      ring_checks++;
      if ($isunknown(ring_in_ready))  unknown_seen("ring_in_ready", "ring");
      if ($isunknown(ring_out_valid)) unknown_seen("ring_out_valid", "ring");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        unknown_seen("ring_out_data", "ring");
    end
  end

  // HASH
  function automatic logic [31:0] crc_hash(logic [103:0] key);
    logic [31:0] h;
    logic        fb;
    h = 32'hFFFF_FFFF;
    for (int b = 0; b < 104; b++) begin
      fb = h[0] ^ key[b];
      h = h >> 1;
      if (fb)
        h = h ^ 32'hEDB8_8320;
    end
    return h;
  endfunction

  // A key whose partition and set are bucket[1:0] and bucket[9:2].
  function automatic logic [103:0] key_in(int bucket, inout int unsigned count);
    logic [103:0] key;
    logic [31:0]  h;
    repeat (100000) begin
      count++;
      key = {32'h0A00_0001, 32'h0A00_0002, count, 8'd17};
      h = crc_hash(key);
      if (h[9:0] == 10'(bucket))
        return key;
    end
    abort($sformatf("no key found for bucket %0d", bucket));
    return key;
  endfunction

  // CORE TRAFFIC
  task automatic insert(logic [103:0] key, logic [19:0] action);
    int waited;
    ins_key    <= key;
    ins_action <= action;
    ins_valid  <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 1000)
        abort("insert never taken");
    end while (ins_ready !== 1'b1);
    ins_valid <= 1'b0;
  endtask

  task automatic lookup(logic [103:0] key, logic [15:0] tag);
    int waited;
    lkp_req_key   <= key;
    lkp_req_tag   <= tag;
    lkp_req_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 1000)
        abort("lookup never taken");
    end while (lkp_req_ready !== 1'b1);
    lkp_req_valid <= 1'b0;
  endtask

  int hits;
  int responses;
  int records;

  always @(posedge clk) begin
    if (lkp_rsp_valid === 1'b1 && lkp_rsp_ready === 1'b1) begin
      responses++;
      if (lkp_rsp_hit === 1'b1)
        hits++;
    end
    if (evict_valid === 1'b1 && evict_ready === 1'b1)
      records++;
  end

  // RING ACCESS
  task automatic ring_access(logic write, logic [15:0] address, logic [15:0] data, output logic [15:0] answer [3]);
    logic [15:0] words [3];
    int waited;
    words[0] = {4'd5, 4'h0, write, 3'b000, 4'h0};
    words[1] = address;
    words[2] = data;
    for (int i = 0; i < 3; i++) begin
      ring_in_data  <= words[i];
      ring_in_valid <= 1'b1;
      waited = 0;
      do begin
        @(posedge ring_clk);
        waited++;
        if (waited > ANSWER_LIMIT)
          abort($sformatf("ring word %0d never taken", i));
      end while (ring_in_ready !== 1'b1);
    end
    ring_in_valid <= 1'b0;
    for (int i = 0; i < 3; i++) begin
      waited = 0;
      do begin
        @(posedge ring_clk);
        waited++;
        if (waited > ANSWER_LIMIT)
          abort($sformatf("no ring answer word %0d", i));
      end while (ring_out_valid !== 1'b1);
      answer[i] = ring_out_data;
    end
  endtask

  // SEQUENCE
  logic [103:0] keys [5];
  logic [15:0]  answer [3];
  int unsigned  key_count;
  int           waited;

  initial begin
    key_count      = 0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    lkp_req_valid  = 1'b0;
    lkp_req_key    = '0;
    lkp_req_tag    = '0;
    lkp_rsp_ready  = 1'b1;
    ins_valid      = 1'b0;
    ins_key        = '0;
    ins_action     = '0;
    evict_ready    = 1'b1;
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    ring_out_ready = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    mbist_mode     = 1'b0;
    scan_in        = '0;

    // The outputs must start unknown, or the run proves nothing.
    @(posedge clk);
    start_unknown = $isunknown({lkp_req_ready, ins_ready, lkp_rsp_valid, evict_valid});
    if (!start_unknown)
      abort("control outputs known before the reset acted: the simulation did not start unknown");

    // both resets, from time 0
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // clearing
    waited = 0;
    while (lkp_req_ready !== 1'b1 || ins_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > CLEAR_LIMIT)
        abort($sformatf("core ports still closed %0d cycles after reset", waited));
    end
    $display("xcheck: ports open %0d core cycles after release", waited);

    // hand at full speed, so that the ways go cold
    ring_access(1'b0, 16'h0000, 16'h0000, answer);
    if (answer[2] !== 16'h5046 || answer[0][5] !== 1'b0)
      abort($sformatf("ID read answered %h %h %h", answer[0], answer[1], answer[2]));
    ring_access(1'b1, 16'h0004, 16'h0001, answer);
    if (answer[0][5] !== 1'b0)
      abort("SWEEP_INTERVAL write answered with an error");

    // a full set, its lookups, then a cold eviction
    for (int i = 0; i < 5; i++)
      keys[i] = key_in(77, key_count);
    for (int i = 0; i < 4; i++)
      insert(keys[i], 20'(100 + i));
    repeat (40) @(posedge clk);
    for (int i = 0; i < 5; i++)
      lookup(keys[i], 16'(i));
    repeat (100) @(posedge clk);
    insert(keys[4], 20'd104);
    repeat (100) @(posedge clk);
    lookup(keys[4], 16'd5);
    repeat (40) @(posedge clk);

    summary();
    $display("xcheck: %0d responses, %0d hits, %0d records", responses, hits, records);
    if (responses != 6 || hits != 5 || records != 1)
      abort($sformatf("traffic gave %0d responses, %0d hits, %0d records: expected 6, 5 and 1",
                      responses, hits, records));
    if (unknowns == 0)
      $display("xcheck PASS");
    else
      $display("xcheck FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    abort("watchdog");
  end

endmodule
