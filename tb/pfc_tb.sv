`timescale 1ns/1ps

module pfc_tb;
  import pfc_model_pkg::*;

  localparam bit [3:0] RING_NODE = 4'd5;

  // REGISTER MAP
  localparam bit [15:0] REG_ID           = 16'h00;
  localparam bit [15:0] REG_STATUS       = 16'h01;
  localparam bit [15:0] REG_SEED_LO      = 16'h02;
  localparam bit [15:0] REG_SEED_HI      = 16'h03;
  localparam bit [15:0] REG_SWEEP        = 16'h04;
  localparam bit [15:0] REG_MBIST_CTRL   = 16'h05;
  localparam bit [15:0] REG_FAIL_LO      = 16'h06;
  localparam bit [15:0] REG_FAIL_HI      = 16'h07;
  localparam bit [15:0] REG_LOOKUPS      = 16'h08;
  localparam bit [15:0] REG_HITS         = 16'h09;
  localparam bit [15:0] REG_INSERTS      = 16'h0A;
  localparam bit [15:0] REG_EVICTS       = 16'h0B;
  localparam bit [15:0] REG_MBIST_CYCLES = 16'h0C;

  localparam int CLEAR_CYCLES      = 256;           // earliest reopening after reset or march
  localparam int OPEN_LIMIT        = 600;
  localparam int CORE_GRACE        = 5;             // pin to closed ports: three synchronizer flops and the distribution register
  localparam int RING_GRACE        = 5;
  localparam int MARCH_CYCLES      = 5125;
  localparam int FIRST_READ_CYCLES = 256;           // writes of the first march element
  localparam real RESET_NS         = 40.0;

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

  // BENCH STATE
  typedef bit [2:0][15:0] packet_t;                // word 0 is the header

  typedef struct {
    key_t      key;
    bit [15:0] tag;
  } lookup_item_t;

  typedef struct {
    key_t    key;
    action_t action;
  } insert_item_t;

  typedef struct {
    bit      hit;
    bit      stash;
    int      part;
    action_t action;
    longint  accept_cycle;
    longint  response_cycle;
  } response_t;

  pfc_rng        rng;
  pfc_keygen     keygen;
  pfc_scoreboard sb;
  pfc_table      tbl;

  string         test_name;
  real           period_ns;
  longint        cycle;
  longint        ring_cycle;

  lookup_item_t  lkp_queue [$];
  insert_item_t  ins_queue [$];
  lookup_info_t  inflight [$];
  response_t     responses [bit [15:0]];
  record_t       rec_log [$];
  bit [15:0]     next_tag;
  action_t       next_action;

  // traffic knobs, in percent
  int            lkp_gap;
  int            ins_gap;
  int            rsp_stall;
  int            rsp_burst;
  int            evict_stall;
  int            evict_burst;
  int            ring_stall;
  bit            rsp_hold;
  bit            evict_hold;
  int            rsp_stall_left;
  int            evict_stall_left;

  // port state
  bit            core_armed;
  bit            arm_pending;
  int            rst_low_run;
  int            mbist_high_run;
  int            since_open_request;
  int            ring_rst_low_run;
  bit            ring_armed;
  bit            exact_lookups;
  bit            reopen_keeps_seed;

  // counts since the core was last opened
  longint        lookups_accepted;
  longint        lookups_done;
  longint        hits_seen;
  longint        inserts_accepted;
  longint        records_seen;
  longint        last_insert_cycle;
  int            evict_low_run;
  int            latency_max;
  int            latency_min;
  int            outstanding_max;
  int            ready_low_cycles;

  // ring words
  bit [15:0]     ring_tx [$];
  bit [15:0]     ring_rx_words [$];
  packet_t       ring_rx [$];
  longint        ring_rx_cycle [$];
  longint        ring_header_cycle;
  int            ring_words_sent;
  realtime       ring_header_time;
  realtime       ring_response_time;

  // CLOCKS
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high = $floor(period_ns * 500.0) / 1000.0;
    clk = 0;
    forever begin
      #(period_ns - high) clk = 1;
      #(high) clk = 0;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift across the core clock.
  initial begin
    ring_clk = 0;
    #3.217;
    forever #4.0 ring_clk = ~ring_clk;
  end

  // CORE SIDE MONITOR AND DRIVERS
  always @(posedge clk) begin : core_side
    bit lkp_fire;
    bit rsp_fire;
    bit ins_fire;
    bit evict_fire;
    bit closed;
    lookup_info_t info;
    lookup_item_t lkp_item;
    insert_item_t ins_item;
    record_t      record;
    response_t    response;
    int           latency;

    cycle++;
    sb.tick(evict_valid === 1'b1, evict_ready);
    lkp_fire   = lkp_req_valid && lkp_req_ready === 1'b1;
    rsp_fire   = lkp_rsp_valid === 1'b1 && lkp_rsp_ready;
    ins_fire   = ins_valid && ins_ready === 1'b1;
    evict_fire = evict_valid === 1'b1 && evict_ready;

    // closed ports
    rst_low_run = rst_n ? 0 : rst_low_run + 1;
    mbist_high_run = mbist_mode ? mbist_high_run + 1 : 0;
    closed = rst_low_run >= CORE_GRACE || mbist_high_run >= CORE_GRACE;
    if (closed && (lkp_req_ready !== 1'b0 || ins_ready !== 1'b0 || lkp_rsp_valid !== 1'b0 || evict_valid !== 1'b0))
      bench_fail($sformatf("core port open in reset or march: ready %b %b valid %b %b",
                           lkp_req_ready, ins_ready, lkp_rsp_valid, evict_valid));

    // reopening after reset or march
    if (arm_pending && (rsp_fire || evict_fire))
      bench_fail("a response or record left before the ports reopened");
    if (arm_pending) begin
      since_open_request++;
      if (lkp_req_ready === 1'b1 || ins_ready === 1'b1) begin
        if (since_open_request < CLEAR_CYCLES)
          bench_fail($sformatf("ports opened %0d cycles after release, before the sets were cleared",
                               since_open_request));
        arm_pending = 0;
        core_armed = 1;
        open_counts();
      end else if (since_open_request > OPEN_LIMIT) begin
        bench_fail("ports still closed long after release");
      end
    end

    if (core_armed) begin
      if (lkp_req_ready === 1'b0)
        ready_low_cycles++;

      // lookup accepted
      if (lkp_fire) begin
        info = sb.lookup_accepted(lkp_req_key, lkp_req_tag);
        inflight.push_back(info);
        lookups_accepted++;
        if (inflight.size() > 16)
          bench_fail($sformatf("%0d lookups accepted beyond those taken", inflight.size()));
      end

      // lookup response
      if (rsp_fire) begin
        if (inflight.size() == 0)
          bench_fail($sformatf("response tag %0d with no lookup in flight", lkp_rsp_tag));
        info = inflight.pop_front();
        if (lkp_rsp_tag !== info.tag)
          bench_fail($sformatf("response tag %h, expected %h (order)", lkp_rsp_tag, info.tag));
        if ($isunknown({lkp_rsp_hit, lkp_rsp_stash, lkp_rsp_part, lkp_rsp_action}))
          bench_fail("unknown bits in a lookup response");
        sb.lookup_response(info, lkp_rsp_hit, lkp_rsp_stash, int'(lkp_rsp_part), lkp_rsp_action);
        if (exact_lookups)
          check_exact(info.key, lkp_rsp_hit, lkp_rsp_stash, lkp_rsp_action);
        if (lkp_rsp_hit) begin
          hits_seen++;
          tbl.hit(info.key);
        end
        latency = int'(cycle - info.accept_cycle);
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        response.hit = lkp_rsp_hit;
        response.stash = lkp_rsp_stash;
        response.part = int'(lkp_rsp_part);
        response.action = lkp_rsp_action;
        response.accept_cycle = info.accept_cycle;
        response.response_cycle = cycle;
        responses[info.tag] = response;
        lookups_done++;
      end

      // insert accepted
      if (ins_fire) begin
        sb.insert_accepted(ins_key, ins_action);
        inserts_accepted++;
        last_insert_cycle = cycle;
      end

      // eviction record
      if (evict_fire) begin
        if ($isunknown({evict_key, evict_action, evict_reason}))
          bench_fail("unknown bits in an eviction record");
        record.key = evict_key;
        record.action = evict_action;
        record.reason = evict_reason;
        record.cycle = cycle;
        sb.record_delivered(record);
        rec_log.push_back(record);
        records_seen++;
      end
    end else if (closed && (lkp_fire || rsp_fire || ins_fire || evict_fire)) begin
      bench_fail("transfer on a closed core port");
    end

    evict_low_run = (evict_valid === 1'b1) ? 0 : evict_low_run + 1;
    if (inflight.size() > outstanding_max)
      outstanding_max = inflight.size();

    // lookup driver
    if (lkp_fire || !lkp_req_valid) begin
      if (lkp_queue.size() > 0 && !rng.percent(lkp_gap)) begin
        lkp_item = lkp_queue.pop_front();
        lkp_req_valid <= 1'b1;
        lkp_req_key <= lkp_item.key;
        lkp_req_tag <= lkp_item.tag;
      end else begin
        lkp_req_valid <= 1'b0;
      end
    end

    // insert driver
    if (ins_fire || !ins_valid) begin
      if (ins_queue.size() > 0 && !rng.percent(ins_gap)) begin
        ins_item = ins_queue.pop_front();
        ins_valid <= 1'b1;
        ins_key <= ins_item.key;
        ins_action <= ins_item.action;
      end else begin
        ins_valid <= 1'b0;
      end
    end

    // sinks
    if (rsp_stall_left > 0)
      rsp_stall_left--;
    else if (rng.percent(rsp_stall))
      rsp_stall_left = 1 + rng.below(rsp_burst);
    lkp_rsp_ready <= !rsp_hold && rsp_stall_left == 0;
    if (evict_stall_left > 0)
      evict_stall_left--;
    else if (rng.percent(evict_stall))
      evict_stall_left = 1 + rng.below(evict_burst);
    evict_ready <= !evict_hold && evict_stall_left == 0;
  end

  function automatic void open_counts();
    sb.clear_all();
    tbl.clear();
    if (!reopen_keeps_seed) begin
      sb.set_seed(32'hFFFF_FFFF);
      tbl.seed = 32'hFFFF_FFFF;
    end
    reopen_keeps_seed = 0;
    inflight.delete();
    lookups_accepted = 0;
    lookups_done = 0;
    hits_seen = 0;
    inserts_accepted = 0;
    records_seen = 0;
  endfunction

  function automatic void check_exact(key_t key, bit hit, bit stash, action_t action);
    action_t want_action;
    int      place;
    place = tbl.where(key, want_action);
    if (hit != (place != 0) || stash != (place == 2) || (hit && action != want_action))
      bench_fail($sformatf("key %h: hit %b stash %b action %h, expected hit %b stash %b action %h",
                           key, hit, stash, action, place != 0, place == 2, want_action));
  endfunction

  // RING SIDE MONITOR AND DRIVER
  always @(posedge ring_clk) begin : ring_side
    bit in_fire;
    bit out_fire;
    packet_t packet;

    ring_cycle++;
    ring_rst_low_run = ring_rst_n ? 0 : ring_rst_low_run + 1;
    if (ring_rst_low_run >= RING_GRACE && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
      bench_fail("ring port open in ring reset");
    in_fire = ring_in_valid && ring_in_ready === 1'b1;
    out_fire = ring_out_valid === 1'b1 && ring_out_ready;

    if (!ring_armed) begin
      if (ring_rst_low_run >= RING_GRACE && (in_fire || out_fire))
        bench_fail("transfer on a closed ring port");
    end else begin
      if (in_fire) begin
        if (ring_words_sent % 3 == 0) begin
          ring_header_time = $realtime;
          ring_header_cycle = cycle;
        end
        ring_words_sent++;
      end
      if (out_fire) begin
        if ($isunknown(ring_out_data))
          bench_fail("unknown bits on ring_out_data");
        ring_rx_words.push_back(ring_out_data);
        if (ring_rx_words.size() == 1)
          ring_response_time = $realtime;
        if (ring_rx_words.size() == 3) begin
          packet[0] = ring_rx_words[0];
          packet[1] = ring_rx_words[1];
          packet[2] = ring_rx_words[2];
          ring_rx.push_back(packet);
          ring_rx_cycle.push_back(cycle);
          ring_rx_words.delete();
        end
      end
    end

    if (in_fire || !ring_in_valid) begin
      if (ring_armed && ring_tx.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx.pop_front();
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
    ring_out_ready <= !rng.percent(ring_stall);
  end

  // BASIC STEPS
  function automatic void fail(string reason);
    bench_fail(reason);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_wait(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic action_t new_action();
    next_action++;
    if (next_action == 0)
      next_action = 1;
    return next_action;
  endfunction

  function automatic bit [15:0] lookup(key_t key);
    lookup_item_t item;
    item.key = key;
    item.tag = next_tag;
    next_tag++;
    responses.delete(item.tag);
    lkp_queue.push_back(item);
    return item.tag;
  endfunction

  function automatic action_t insert(key_t key);
    insert_item_t item;
    item.key = key;
    item.action = new_action();
    ins_queue.push_back(item);
    return item.action;
  endfunction

  task automatic wait_response(bit [15:0] tag, output response_t response);
    int waited;
    waited = 0;
    while (!responses.exists(tag)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000)
        fail($sformatf("no response for tag %0d", tag));
    end
    response = responses[tag];
  endtask

  task automatic lookup_wait(key_t key, output response_t response);
    bit [15:0] tag;
    tag = lookup(key);
    wait_response(tag, response);
  endtask

  task automatic traffic_drained();
    int waited;
    waited = 0;
    while (lkp_queue.size() > 0 || ins_queue.size() > 0 || lkp_req_valid || ins_valid || inflight.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000)
        fail("traffic never drained");
    end
  endtask

  // Waits until every insert is done and, unless records are held back,
  // every record is delivered; the scoreboard is then exact.
  task automatic quiesce();
    int waited;
    traffic_drained();
    waited = 0;
    while (cycle - last_insert_cycle < 150 || (!evict_hold && evict_low_run < 16)) begin
      @(posedge clk);
      waited++;
      if (waited > 200000)
        fail("records never drained");
    end
    if (!evict_hold)
      sb.settle();
  endtask

  task automatic set_quiet_traffic();
    lkp_gap = 0;
    ins_gap = 0;
    rsp_stall = 0;
    evict_stall = 0;
    ring_stall = 0;
    rsp_hold = 0;
    evict_hold = 0;
    rsp_burst = 1;
    evict_burst = 1;
  endtask

  // RING ACCESSES
  function automatic bit [15:0] header(bit [3:0] node, bit write);
    return {node, 4'h0, write, 1'b0, 1'b0, 5'h0};
  endfunction

  function automatic void ring_send(bit [15:0] head, bit [15:0] address, bit [15:0] data);
    ring_tx.push_back(head);
    ring_tx.push_back(address);
    ring_tx.push_back(data);
  endfunction

  task automatic ring_receive(output packet_t packet, output bit ok, input int limit = 400);
    int waited;
    waited = 0;
    ok = 0;
    while (ring_rx.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rx.size() > 0) begin
      packet = ring_rx.pop_front();
      void'(ring_rx_cycle.pop_front());
      ok = 1;
    end
  endtask

  task automatic reg_access(bit write, bit [15:0] address, bit [15:0] data,
                            output bit [15:0] value, output bit error);
    bit [15:0] head;
    packet_t packet;
    bit        ok;
    head = header(RING_NODE, write);
    ring_send(head, address, data);
    ring_receive(packet, ok);
    if (!ok)
      fail($sformatf("no ring answer to %s of 0x%h", write ? "write" : "read", address));
    check_answer(head, address, data, packet, error);
    value = packet[2];
  endtask

  function automatic void check_answer(bit [15:0] head, bit [15:0] address, bit [15:0] data,
                                       packet_t packet, output bit error);
    error = packet[0][5];
    if ((packet[0] & ~16'h0020) != (head | 16'h0040) || packet[1] != address)
      fail($sformatf("ring answer %h %h %h to request %h %h %h", packet[0], packet[1], packet[2],
                     head, address, data));
    if (head[7] && packet[2] != data)
      fail($sformatf("write answer changed the data word: %h %h %h", packet[0], packet[1], packet[2]));
    if (!head[7] && error && packet[2] != 0)
      fail($sformatf("failed read answered data %h", packet[2]));
  endfunction

  task automatic reg_read(bit [15:0] address, output bit [15:0] value);
    bit error;
    reg_access(0, address, 16'h0, value, error);
    if (error)
      fail($sformatf("read of 0x%h answered with an error", address));
  endtask

  task automatic reg_write(bit [15:0] address, bit [15:0] data);
    bit [15:0] value;
    bit        error;
    reg_access(1, address, data, value, error);
    if (error)
      fail($sformatf("write of 0x%h answered with an error", address));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [15:0] want, string what);
    bit [15:0] value;
    reg_read(address, value);
    if (value != want)
      fail($sformatf("%s: register 0x%h reads %h, expected %h", what, address, value, want));
  endtask

  task automatic write_seed(bit [31:0] seed);
    reg_write(REG_SEED_LO, seed[15:0]);
    reg_write(REG_SEED_HI, seed[31:16]);
    sb.set_seed(seed);
    tbl.clear();
    tbl.seed = seed;
  endtask

  // RESETS
  task automatic wait_open();
    int waited;
    waited = 0;
    while (!core_armed) begin
      @(posedge clk);
      waited++;
      if (waited > OPEN_LIMIT + 50)
        fail("core ports never opened");
    end
  endtask

  task automatic core_reset_pin(real length_ns);
    core_armed = 0;
    arm_pending = 0;
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
    since_open_request = 0;
    arm_pending = 1;
  endtask

  // The sender is reset with the node. A packet queued during the reset is
  // presented at release, so that the node sees it in its first cycle.
  task automatic ring_reset_pin(real length_ns, bit access_after = 0);
    ring_armed = 0;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_tx.delete();
    ring_rx.delete();
    ring_rx_cycle.delete();
    ring_rx_words.delete();
    ring_words_sent = 0;
    if (access_after)
      ring_send(header(RING_NODE, 0), REG_ID, 16'h0);
    #(length_ns);
    ring_rst_n = 1;
    ring_armed = 1;
    if (ring_tx.size() > 0) begin
      ring_in_data = ring_tx.pop_front();
      ring_in_valid = 1;
    end
  endtask

  task automatic both_reset_pins(real length_ns, bit access_after = 0);
    fork
      core_reset_pin(length_ns);
      ring_reset_pin(length_ns, access_after);
    join
  endtask

  task automatic start_up();
    set_quiet_traffic();
    rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS + 10.0);
    fork
      core_reset_pin(0.0);
      ring_reset_pin(0.0);
    join
    wait_open();
    tbl.seed = 32'hFFFF_FFFF;
  endtask

  // KEYS
  function automatic key_t key_in(int bucket);
    return keygen.in_bucket(sb.seed, bucket);
  endfunction

  function automatic key_t key_with_sig(int bucket, int sig);
    return keygen.with_sig(sb.seed, bucket, sig);
  endfunction

  // A signature that no stash slot and no earlier pick holds.
  function automatic int fresh_sig(ref bit used [4096]);
    int sig;
    do
      sig = rng.below(4096);
    while (used[sig] || tbl.find_sig(sig) >= 0);
    used[sig] = 1;
    return sig;
  endfunction

  // A set that no flow inserted so far hashes to.
  function automatic int fresh_bucket(int part);
    int  bucket;
    bit  used;
    do begin
      bucket = bucket_of(part, rng.below(256));
      used = 0;
      foreach (sb.keys[k])
        if (sb.keys[k].history.size() > 0 && hash_bucket(k, sb.seed) == bucket)
          used = 1;
    end while (used);
    return bucket;
  endfunction

  // A set of the given reference row that no flow inserted so far hashes to.
  function automatic int fresh_bucket_in_row(int part, int row);
    int  first;
    int  bucket;
    bit  used;
    first = rng.below(8);
    for (int s = 0; s < 8; s++) begin
      bucket = bucket_of(part, 8 * row + (first + s) % 8);
      used = 0;
      foreach (sb.keys[k])
        if (sb.keys[k].history.size() > 0 && hash_bucket(k, sb.seed) == bucket)
          used = 1;
      if (!used)
        return bucket;
    end
    fail($sformatf("no free set in row %0d of partition %0d", row, part));
    return 0;
  endfunction

  function automatic int bucket_of(int part, int set);
    return part | (set << 2);
  endfunction

  // Inserts into the exact table and queues the insert.
  function automatic outcome_e insert_known(key_t key, ref record_t expected [$]);
    insert_item_t item;
    outcome_e     outcome;
    item.key = key;
    item.action = new_action();
    outcome = tbl.insert(key, item.action, expected);
    ins_queue.push_back(item);
    return outcome;
  endfunction

  function automatic bit has_record(record_t list [$], record_t record);
    foreach (list[i])
      if (list[i].key == record.key && list[i].action == record.action && list[i].reason == record.reason)
        return 1;
    return 0;
  endfunction

  // Records delivered from mark on must equal the expected ones, in any order.
  function automatic void expect_records(int mark, record_t expected [$], string what);
    record_t seen [$];
    bit      found;
    for (int i = mark; i < rec_log.size(); i++)
      seen.push_back(rec_log[i]);
    foreach (seen[s])
      if (seen.size() != expected.size() || !has_record(expected, seen[s]))
        $display("%s: seen record key %h action %h reason %0d", what, seen[s].key, seen[s].action, seen[s].reason);
    if (seen.size() != expected.size())
      fail($sformatf("%s: %0d records, expected %0d", what, seen.size(), expected.size()));
    foreach (expected[e]) begin
      found = 0;
      foreach (seen[s]) begin
        if (!found && seen[s].key == expected[e].key && seen[s].action == expected[e].action &&
            seen[s].reason == expected[e].reason) begin
          seen.delete(s);
          found = 1;
        end
      end
      if (!found)
        fail($sformatf("%s: record key %h action %h reason %0d missing", what, expected[e].key,
                       expected[e].action, expected[e].reason));
    end
  endfunction

  // Resolves a spill into a full stash whose pointer is not known yet.
  function automatic void learn_pointer(int mark);
    for (int i = mark; i < rec_log.size(); i++)
      if (tbl.pending_spill && tbl.learn_pointer(rec_log[i]))
        return;
    if (tbl.pending_spill)
      fail("no stash-full record showed the round-robin pointer");
  endfunction

  // Looks up every key of the list and checks the result against the exact table.
  task automatic check_table(key_t list [$]);
    bit [15:0] tag;
    exact_lookups = 1;
    foreach (list[i])
      tag = lookup(list[i]);
    traffic_drained();
    exact_lookups = 0;
  endtask

  // Looks up every flow the scoreboard holds, or a random share of them.
  task automatic audit(int limit);
    key_t list [$];
    string example;
    int    lost;
    bit [15:0] tag;
    sb.present_keys(list);
    for (int i = 0; i < list.size() && i < limit; i++) begin
      int pick;
      pick = (list.size() > limit) ? rng.below(list.size()) : i;
      tag = lookup(list[pick]);
    end
    traffic_drained();
    lost = sb.lost_flows(example);
    if (lost > 0)
      fail($sformatf("%0d flows gone without an eviction record, as %s", lost, example));
  endtask

  // COUNTERS
  task automatic check_counters(string what);
    reg_expect(REG_LOOKUPS, lookups_accepted[15:0], {what, " lookup count"});
    reg_expect(REG_HITS, hits_seen[15:0], {what, " hit count"});
    reg_expect(REG_INSERTS, inserts_accepted[15:0], {what, " insert count"});
    reg_expect(REG_EVICTS, records_seen[15:0], {what, " evict count"});
  endtask

  task automatic expect_defaults(string what);
    reg_expect(REG_ID, 16'h5046, what);
    reg_expect(REG_SEED_LO, 16'hFFFF, what);
    reg_expect(REG_SEED_HI, 16'hFFFF, what);
    reg_expect(REG_SWEEP, 16'h0040, what);
    reg_expect(REG_MBIST_CTRL, 16'h0002, what);
    reg_expect(REG_FAIL_LO, 16'h0000, what);
    reg_expect(REG_FAIL_HI, 16'h0000, what);
    reg_expect(REG_MBIST_CYCLES, 16'h0000, what);
  endtask

  // Clears every reference bit by running the hand at full speed, then stops it.
  task automatic clear_reference_bits();
    reg_write(REG_SWEEP, 16'h0001);
    wait_cycles(200);
    reg_write(REG_SWEEP, 16'h0000);
    wait_cycles(20);
    tbl.clear_ref();
  endtask

  // TEST: WORKLOAD
  key_t feed_pool [$];
  bit   feed_on;
  int   feed_ratio;                                  // lookups per insert, 0 for none
  int   feed_fresh;                                  // percent of lookups to new keys
  int   feed_pool_window;

  // Keeps the lookup queue full and inserts at one per feed_ratio lookups.
  task automatic feeder();
    longint lookups_base;
    longint inserts_base;
    key_t   key;
    bit [15:0] tag;
    action_t action;
    lookups_base = lookups_accepted;
    inserts_base = inserts_accepted;
    while (feed_on) begin
      while (lkp_queue.size() < 4) begin
        if (feed_pool.size() == 0 || rng.percent(feed_fresh))
          key = rng.key();
        else
          key = feed_pool[feed_pool.size() - 1 - rng.below(feed_pool.size() < feed_pool_window ?
                                                           feed_pool.size() : feed_pool_window)];
        tag = lookup(key);
      end
      if (feed_ratio > 0 && ins_queue.size() == 0 &&
          (inserts_accepted - inserts_base) * feed_ratio <= lookups_accepted - lookups_base) begin
        key = rng.key();
        action = insert(key);
        feed_pool.push_back(key);
      end
      @(posedge clk);
    end
  endtask

  // Counter reads keep the ring busy while traffic runs.
  task automatic ring_reader();
    bit [15:0] value;
    while (feed_on)
      reg_read(REG_LOOKUPS, value);
  endtask

  task automatic test_workload();
    longint start_cycle;
    longint start_done;
    longint start_records;
    longint figure;
    key_t   key;
    action_t action;
    start_up();
    evict_stall = 5;
    evict_burst = 3;
    rsp_stall = 1;
    rsp_burst = 2;

    // fill
    repeat (5000) begin
      key = rng.key();
      action = insert(key);
      feed_pool.push_back(key);
    end
    while (ins_queue.size() > 0)
      wait_cycles(10);

    // mixed traffic
    feed_on = 1;
    feed_ratio = 8;
    feed_fresh = 20;
    feed_pool_window = 6000;
    fork
      feeder();
      ring_reader();
    join_none
    wait_cycles(400);
    start_cycle = cycle;
    start_done = lookups_done;
    start_records = records_seen;
    wait_cycles(3000);
    figure = (lookups_done - start_done) * 1000 / (cycle - start_cycle);
    $display("FIGURE mixed_lookups_per_kcycle %0d", figure);
    $display("workload: %0d lookups, %0d inserts, %0d records in %0d cycles", lookups_done - start_done,
             inserts_accepted, records_seen - start_records, cycle - start_cycle);
    feed_on = 0;
    wait_cycles(200);
    if (records_seen - start_records < 100)
      fail($sformatf("table not evicting in the window: %0d records", records_seen - start_records));
    if (figure < 800)
      fail($sformatf("mixed_lookups_per_kcycle %0d below 800", figure));
    quiesce();
    audit(1500);
  endtask

  // TEST: DISTINCT
  // Full hot sets and a full stash, built from inserts of one partition at a
  // time so that the stash transactions run in acceptance order.
  key_t stash_keys [$];
  key_t way_keys [$];
  int   full_buckets [$];
  bit   sig_used [4096];

  task automatic build_full_stash(int buckets_per_part);
    record_t expected [$];
    outcome_e outcome;
    int bucket;
    key_t key;
    reg_write(REG_SWEEP, 16'h0000);
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < buckets_per_part; b++) begin
        bucket = bucket_of(p, 7 + 37 * b + 11 * p);
        full_buckets.push_back(bucket);
        for (int w = 0; w < 4; w++) begin
          key = key_in(bucket);
          way_keys.push_back(key);
          outcome = insert_known(key, expected);
          if (outcome != OUTCOME_FILL)
            fail("way fill not predicted");
        end
      end
    end
    quiesce();
    expect_records(0, expected, "way fills");

    // spill one partition at a time
    for (int p = 0; p < 4; p++) begin
      while (tbl.stash_used() < (p + 1) * STASH_DEPTH / 4) begin
        bucket = full_buckets[p * buckets_per_part + rng.below(buckets_per_part)];
        key = key_with_sig(bucket, fresh_sig(sig_used));
        stash_keys.push_back(key);
        outcome = insert_known(key, expected);
        if (outcome != OUTCOME_SPILL_FREE)
          fail("spill into a free stash slot not predicted");
      end
      quiesce();
    end
    expect_records(0, expected, "stash fill");
    if (tbl.stash_used() != STASH_DEPTH)
      fail("stash not full after the fill");
  endtask

  // Signature conflicts and stash-full spills, one at a time.
  task automatic churn_stash(int conflicts, int spills);
    record_t expected [$];
    outcome_e outcome;
    int mark;
    int slot;
    key_t key;
    for (int i = 0; i < conflicts + spills; i++) begin
      mark = rec_log.size();
      expected.delete();
      if (i < conflicts) begin
        slot = rng.below(STASH_DEPTH);
        key = key_with_sig(full_buckets[rng.below(full_buckets.size())], hash_sig(tbl.slot_key[slot], tbl.seed));
        outcome = insert_known(key, expected);
        if (outcome != OUTCOME_CONFLICT)
          fail("signature conflict not predicted");
      end else begin
        key = key_with_sig(full_buckets[rng.below(full_buckets.size())], fresh_sig(sig_used));
        outcome = insert_known(key, expected);
        if (outcome != OUTCOME_SPILL_FULL)
          fail("stash-full spill not predicted");
      end
      stash_keys.push_back(key);
      quiesce();
      if (tbl.pending_spill) begin
        learn_pointer(mark);
        if (rec_log.size() - mark != 1 || rec_log[mark].reason != 2)
          fail("stash-full spill gave no single reason-2 record");
      end else begin
        expect_records(mark, expected, outcome == OUTCOME_CONFLICT ? "signature conflict" : "stash-full spill");
      end
    end
  endtask

  task automatic test_distinct();
    key_t   by_part [4][$];
    key_t   key;
    longint start_cycle;
    longint start_accepted;
    longint figure;
    int     slot;
    bit [15:0] tag;
    start_up();
    build_full_stash(6);
    churn_stash(8, 6);

    // lookups per partition: way hits, stash hits, misses, signature twins
    foreach (way_keys[i])
      by_part[hash_part(way_keys[i], tbl.seed)].push_back(way_keys[i]);
    for (int s = 0; s < STASH_DEPTH; s++)
      by_part[hash_part(tbl.slot_key[s], tbl.seed)].push_back(tbl.slot_key[s]);
    for (int i = 0; i < 64; i++) begin
      slot = rng.below(STASH_DEPTH);
      key = key_with_sig(rng.below(1024), hash_sig(tbl.slot_key[slot], tbl.seed));
      by_part[hash_part(key, tbl.seed)].push_back(key);
      key = key_in(rng.below(1024));
      by_part[hash_part(key, tbl.seed)].push_back(key);
    end
    for (int p = 0; p < 4; p++)
      if (by_part[p].size() == 0)
        fail($sformatf("no lookup keys for partition %0d", p));

    // one lookup per cycle, partitions in turn
    latency_max = 0;
    latency_min = 1000;
    exact_lookups = 1;
    wait_cycles(4);
    start_accepted = lookups_accepted;
    for (int i = 0; i < 2400; i++)
      tag = lookup(by_part[i % 4][rng.below(by_part[i % 4].size())]);
    while (lookups_accepted == start_accepted)
      @(posedge clk);
    start_cycle = cycle - 1;
    start_accepted = lookups_accepted - 1;
    wait_cycles(2000);
    figure = (lookups_accepted - start_accepted) * 1000 / (cycle - start_cycle);
    traffic_drained();
    exact_lookups = 0;
    $display("FIGURE distinct_lookups_per_kcycle %0d", figure);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    if (figure != 1000)
      fail($sformatf("distinct_lookups_per_kcycle %0d, expected 1000", figure));
    if (latency_max != 10 || latency_min != 10)
      fail($sformatf("uncontended lookup latency %0d to %0d cycles, expected 10", latency_min, latency_max));
  endtask

  // TEST: MBIST
  function automatic bit [23:0] expected_fails();
    bit [23:0] mask;
    mask = '0;
    if ($test$plusargs("fault_fakeram_256x128"))
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 4; w++)
          mask[5 * p + w] = 1;
    if ($test$plusargs("fault_fakeregfile_32x46"))
      for (int p = 0; p < 4; p++)
        mask[5 * p + 4] = 1;
    if ($test$plusargs("fault_fakeram7_128x64"))
      mask[21:20] = 2'b11;
    if ($test$plusargs("fault_fakeregfile_64x64"))
      mask[23:22] = 2'b11;
    return mask;
  endfunction

  task automatic run_march(output int bench_cycles, input bit check_cleared = 0,
                           input bit [15:0] cleared_address = REG_FAIL_LO);
    bit [15:0] status;
    bit [15:0] value;
    bit [15:0] fail_lo;
    bit [15:0] fail_hi;
    bit [23:0] want;
    longint    write_first;
    longint    write_answer;
    longint    poll_start;
    longint    poll_before;
    longint    lower;
    int        polls;

    // start
    ring_send(header(RING_NODE, 1), REG_MBIST_CTRL, 16'h0003);
    if (check_cleared)
      ring_send(header(RING_NODE, 0), cleared_address, 16'h0);
    while (ring_words_sent % 3 != 1)
      @(posedge ring_clk);
    write_first = ring_header_cycle;
    reg_receive_write(REG_MBIST_CTRL, 16'h0003);
    write_answer = cycle;

    // The start clears the fail bits, and the first read element begins
    // FIRST_READ_CYCLES after it, so a read sent right behind the start sees zeros.
    if (check_cleared) begin
      reg_receive_value(cleared_address, value);
      $display("march: register 0x%h answered %0d cycles after the start", cleared_address, cycle - write_first);
      if (cycle - write_first >= FIRST_READ_CYCLES)
        fail($sformatf("register 0x%h answered %0d cycles after the start, too late to see the clear",
                       cleared_address, cycle - write_first));
      if (value != 0)
        fail($sformatf("fail bits %h in register 0x%h just after the start, expected cleared",
                       value, cleared_address));
    end

    // poll until done
    polls = 0;
    status = 0;
    poll_start = cycle;
    poll_before = cycle;
    while (!status[2]) begin
      poll_before = poll_start;
      poll_start = cycle;
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 1000)
        fail("march never reported done");
      if (status[4] !== 1'b1)
        fail("STATUS does not show the mbist_mode pin");
      if (polls == 1 && status[2:1] != 2'b01)
        fail($sformatf("STATUS %h just after the start, expected busy", status));
    end
    bench_cycles = int'(cycle - write_first);
    lower = poll_before - write_answer;
    if (status[1])
      fail("STATUS shows busy and done together");

    // fail bits
    want = expected_fails();
    reg_read(REG_FAIL_LO, fail_lo);
    reg_read(REG_FAIL_HI, fail_hi);
    if ({fail_hi[7:0], fail_lo} != want || fail_hi[15:8] != 0)
      fail($sformatf("march fail bits %h, expected %h", {fail_hi[7:0], fail_lo}, want));
    if (status[3] != (want != 0))
      fail($sformatf("STATUS fail flag %b, expected %b", status[3], want != 0));
    reg_read(REG_MBIST_CYCLES, value);
    $display("march: bench %0d cycles (at least %0d), MBIST_CYCLES %0d", bench_cycles, lower, value);
    if (value > bench_cycles || value < lower)
      fail($sformatf("MBIST_CYCLES %0d outside the bench's bounds %0d to %0d", value, lower, bench_cycles));
    if (value != MARCH_CYCLES)
      fail($sformatf("MBIST_CYCLES %0d, expected %0d", value, MARCH_CYCLES));
    if (bench_cycles > 20000)
      fail($sformatf("march took %0d cycles, over 20,000", bench_cycles));
  endtask

  // Receives the answer of a write already sent.
  task automatic reg_receive_write(bit [15:0] address, bit [15:0] data);
    packet_t packet;
    bit        ok;
    bit        error;
    ring_receive(packet, ok);
    if (!ok)
      fail("no ring answer to a write");
    check_answer(header(RING_NODE, 1), address, data, packet, error);
    if (error)
      fail($sformatf("write of 0x%h answered with an error", address));
  endtask

  // Receives the answer of a read already sent.
  task automatic reg_receive_value(bit [15:0] address, output bit [15:0] value);
    packet_t packet;
    bit        ok;
    bit        error;
    ring_receive(packet, ok);
    if (!ok)
      fail("no ring answer to a read");
    check_answer(header(RING_NODE, 0), address, 16'h0, packet, error);
    if (error)
      fail($sformatf("read of 0x%h answered with an error", address));
    value = packet[2];
  endtask

  task automatic enter_march();
    traffic_drained();
    wait_cycles(20);
    core_armed = 0;
    mbist_mode = 1;
    wait_cycles(CORE_GRACE + 4);
  endtask

  task automatic leave_march();
    reopen_keeps_seed = 1;
    mbist_mode = 0;
    since_open_request = 0;
    arm_pending = 1;
    wait_open();
  endtask

  task automatic test_mbist();
    key_t      earlier [$];
    key_t      key;
    record_t   expected [$];
    outcome_e  outcome;
    int        bench_cycles;
    int        bucket;
    int        sig;
    bit [15:0] tag;
    bit [15:0] status;
    action_t   action;
    start_up();

    // traffic, with records left in the queue and flows in the stash
    reg_write(REG_SWEEP, 16'h0000);
    evict_hold = 1;
    bucket = bucket_of(1, 77);
    for (int i = 0; i < 4; i++) begin
      key = key_in(bucket);
      earlier.push_back(key);
      outcome = insert_known(key, expected);
    end
    for (int i = 0; i < 3; i++) begin
      sig = 100 + i;
      key = key_with_sig(bucket, sig);
      earlier.push_back(key);
      outcome = insert_known(key, expected);
      key = key_with_sig(bucket, sig);
      earlier.push_back(key);
      outcome = insert_known(key, expected);
      if (outcome != OUTCOME_CONFLICT)
        fail("signature conflict not predicted");
    end
    repeat (60) begin
      key = rng.key();
      earlier.push_back(key);
      action = insert(key);
      tag = lookup(earlier[rng.below(earlier.size())]);
    end
    quiesce();
    if (evict_valid !== 1'b1)
      fail("no record waiting before the march");

    // march with the ports held
    enter_march();
    reg_read(REG_STATUS, status);
    if (status[4] !== 1'b1 || status[2:1] != 0)
      fail($sformatf("STATUS %h before the march", status));
    evict_hold = 0;
    repeat (8) begin
      tag = lookup(earlier[rng.below(earlier.size())]);
      action = insert(rng.key());
    end
    run_march(bench_cycles);
    $display("FIGURE mbist_cycles %0d", bench_cycles);

    // after the march: empty cache and queue
    leave_march();
    traffic_drained();
    wait_cycles(100);
    if (rec_log.size() != 0 || records_seen != 0)
      fail("a record from before the march was delivered");
    foreach (earlier[i])
      tag = lookup(earlier[i]);
    traffic_drained();
    reg_read(REG_FAIL_LO, status);
    if (status != 0)
      fail("fail bits changed when mbist_mode fell");

    // traffic after
    earlier.delete();
    repeat (200) begin
      key = rng.key();
      earlier.push_back(key);
      action = insert(key);
      tag = lookup(earlier[rng.below(earlier.size())]);
    end
    quiesce();
    audit(400);
  endtask

  task automatic test_mbist_fault();
    int bench_cycles;
    start_up();
    enter_march();
    run_march(bench_cycles);
    run_march(bench_cycles, 1, REG_FAIL_LO);
    run_march(bench_cycles, 1, REG_FAIL_HI);
    leave_march();

    // mbist_mode raised while the partitions clear after a core reset
    core_reset_pin(RESET_NS);
    wait_cycles(CORE_GRACE + 100);
    arm_pending = 0;
    mbist_mode = 1;
    wait_cycles(CORE_GRACE + 300);
    reg_expect(REG_STATUS, 16'h0010, "march mode entered during the clear after reset");
    leave_march();
  endtask

  // TEST: RESETS
  bit traffic_on;

  // Random lookups and inserts over a small pool, for traffic under resets.
  task automatic background_traffic();
    key_t pool [$];
    key_t key;
    bit [15:0] tag;
    action_t action;
    for (int i = 0; i < 300; i++)
      pool.push_back(key_in(rng.below(64) * 16 + rng.below(4)));
    while (traffic_on) begin
      if (lkp_queue.size() < 3 && rng.percent(70))
        tag = lookup(pool[rng.below(pool.size())]);
      if (ins_queue.size() < 2 && rng.percent(12)) begin
        key = pool[rng.below(pool.size())];
        action = insert(key);
      end
      @(posedge clk);
    end
  endtask

  // Core reset at a chosen time against a ring access: an access that the
  // reset overlaps must fail; one that ended before it must not.
  task automatic core_reset_against_access(real offset_ns, bit write);
    packet_t packet;
    bit [15:0] head;
    bit        ok;
    bit        error;
    realtime   header_time;
    realtime   fall_time;
    realtime   rise_time;
    head = header(RING_NODE, write);
    fork
      begin
        if (offset_ns > 0.0) begin
          ring_send(head, REG_SWEEP, 16'h0123);
          while (ring_words_sent % 3 != 1)
            @(posedge ring_clk);
          #(offset_ns);
        end
        fall_time = $realtime;
        rise_time = fall_time + RESET_NS;
        core_reset_pin(RESET_NS);
      end
      begin
        if (offset_ns <= 0.0) begin
          #(-offset_ns);
          ring_send(head, REG_SWEEP, 16'h0123);
        end
        while (ring_words_sent % 3 != 1)
          @(posedge ring_clk);
        header_time = ring_header_time;
        ring_receive(packet, ok, 200);
      end
    join
    if (!ok)
      fail("no answer to a ring access across a core reset");
    check_answer(head, REG_SWEEP, 16'h0123, packet, error);
    if (!error && fall_time >= header_time && fall_time < ring_response_time - 45.0)
      fail($sformatf("access answered without error though the core reset at %0t overlapped it (%0t to %0t)",
                     fall_time, header_time, ring_response_time));
    if (!error && fall_time < header_time && rise_time > header_time)
      fail("access during a core reset answered without error");
    if (error && fall_time > ring_response_time)
      fail("access answered with an error before the core reset");
    if (error && rise_time + 100.0 < header_time)
      fail("access answered with an error long after the core reset");
    wait_open();
  endtask

  // Ring reset at a chosen time against a seed write: the write is done once or not at all.
  task automatic ring_reset_against_write(real offset_ns, bit [15:0] old_value, bit [15:0] new_value,
                                          output bit done);
    bit [15:0] value;
    int        low_before;
    int        low_cycles;
    low_before = ready_low_cycles;
    ring_send(header(RING_NODE, 1), REG_SEED_LO, new_value);
    while (ring_words_sent % 3 != 1)
      @(posedge ring_clk);
    #(offset_ns);
    ring_reset_pin(RESET_NS, 1);
    reg_receive_read(REG_ID, 16'h5046);
    wait_cycles(700);
    reg_read(REG_SEED_LO, value);
    if (value != old_value && value != new_value)
      fail($sformatf("seed reads %h after a ring reset, expected %h or %h", value, old_value, new_value));
    done = value == new_value;
    wait_cycles(100);
    low_cycles = ready_low_cycles - low_before;
    if (done && (low_cycles < CLEAR_CYCLES || low_cycles > 2 * CLEAR_CYCLES - 20))
      fail($sformatf("seed write across a ring reset flushed for %0d cycles: not exactly once", low_cycles));
    if (!done && low_cycles > 40)
      fail($sformatf("seed write not done, yet ready was low %0d cycles", low_cycles));
  endtask

  // A ring reset long after the last write must not repeat it: no flush, so
  // flows inserted since stay, and the seed is unchanged.
  task automatic ring_reset_after_write(bit [15:0] seed_lo);
    key_t      markers [$];
    bit [15:0] tag;
    int        low_before;
    action_t   action;
    repeat (8) begin
      markers.push_back(rng.key());
      action = insert(markers[markers.size() - 1]);
    end
    quiesce();
    low_before = ready_low_cycles;
    ring_reset_pin(RESET_NS, 1);
    reg_receive_read(REG_ID, 16'h5046);
    wait_cycles(400);
    if (ready_low_cycles != low_before)
      fail($sformatf("ring reset alone closed the lookup port for %0d cycles (repeated write)",
                     ready_low_cycles - low_before));
    reg_expect(REG_SEED_LO, seed_lo, "after a ring reset long after a write");
    foreach (markers[i])
      tag = lookup(markers[i]);
    traffic_drained();
  endtask

  task automatic reg_receive_read(bit [15:0] address, bit [15:0] want);
    packet_t packet;
    bit        ok;
    bit        error;
    ring_receive(packet, ok);
    if (!ok)
      fail("no ring answer to the first access after a reset");
    check_answer(header(RING_NODE, 0), address, 16'h0, packet, error);
    if (error || packet[2] != want)
      fail($sformatf("first read after a reset answered %h error %b", packet[2], error));
  endtask

  task automatic test_resets();
    bit [15:0] sweep;
    bit [15:0] seed_lo;
    bit [15:0] tag;
    bit        done;
    int        count;
    start_up();
    lkp_gap = 20;
    ins_gap = 20;
    rsp_stall = 10;
    rsp_burst = 4;
    evict_stall = 10;
    evict_burst = 4;

    // random start state
    sweep = 16'(1 + rng.below(200));
    reg_write(REG_SWEEP, sweep);
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycles(500 + rng.below(500));

    // core reset alone in mid-traffic, ring idle
    #(rng.below(8000) * 0.001);
    core_reset_pin(RESET_NS);
    wait_open();
    wait_cycles(200);
    expect_defaults("after a core reset");

    // ring reset alone in mid-traffic, with a ring read in flight
    reg_write(REG_SWEEP, sweep);
    wait_cycles(300);
    ring_send(header(RING_NODE, 0), REG_ID, 16'h0);
    ring_wait(1 + rng.below(4));
    ring_reset_pin(RESET_NS, 1);
    reg_receive_read(REG_ID, 16'h5046);
    reg_expect(REG_SWEEP, sweep, "after a ring reset");
    reg_expect(REG_SEED_LO, 16'hFFFF, "after a ring reset");
    wait_cycles(300);

    // both together
    #(rng.below(8000) * 0.001);
    both_reset_pins(RESET_NS, 1);
    reg_receive_read(REG_ID, 16'h5046);
    wait_open();
    expect_defaults("after both resets");
    wait_cycles(300);

    // core reset in each ring cycle of an access
    reg_write(REG_SWEEP, sweep);
    for (int k = -2; k < 14; k++) begin
      count = rng.below(3);
      repeat (count)
        reg_expect(REG_ID, 16'h5046, "before a core reset");
      core_reset_against_access(k * 8.0 + rng.below(8000) * 0.001, rng.percent(50));
      wait_cycles(50);
      reg_expect(REG_SWEEP, 16'h0040, "after a core reset in a ring access");
    end

    // ring reset in each ring cycle of a seed write, traffic paused
    traffic_on = 0;
    quiesce();
    audit(200);
    seed_lo = 16'hFFFF;
    for (int k = 0; k < 14; k++) begin
      bit [15:0] next_value;
      count = rng.below(3);
      repeat (count)
        reg_expect(REG_ID, 16'h5046, "before a ring reset");
      next_value = 16'(rng.below(65536));
      if (next_value == seed_lo)
        next_value = ~next_value;
      ring_reset_against_write(k * 8.0 + rng.below(8000) * 0.001, seed_lo, next_value, done);
      if (done) begin
        seed_lo = next_value;
        sb.set_seed({16'hFFFF, seed_lo});
        sb.clear_all();
      end
      reg_expect(REG_SWEEP, 16'h0040, "after a ring reset in a write");
      if (k % 2 == 0) begin
        reg_write(REG_SEED_LO, ~seed_lo);
        seed_lo = ~seed_lo;
        sb.set_seed({16'hFFFF, seed_lo});
        sb.clear_all();
        wait_cycles(400);
      end
      ring_reset_after_write(seed_lo);
    end

    // traffic after the resets works
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    wait_cycles(1500);
    traffic_on = 0;
    quiesce();
    audit(300);
    check_counters("after the resets");
  endtask

  // TEST: SEED WRITE
  task automatic test_seed_write();
    key_t      old_keys [$];
    key_t      new_keys [$];
    key_t      key;
    record_t   expected [$];
    record_t   queued [$];
    outcome_e  outcome;
    response_t response;
    bit [31:0] seed;
    bit [15:0] tag;
    bit [15:0] tags [$];
    int        bucket;
    int        mark;
    int        held_buckets [$];
    longint    held_accepted;
    bit        held;
    action_t   action;
    start_up();
    reg_write(REG_SWEEP, 16'h0000);

    // records left in the queue
    evict_hold = 1;
    bucket = bucket_of(2, 200);
    for (int i = 0; i < 4; i++) begin
      key = key_in(bucket);
      old_keys.push_back(key);
      outcome = insert_known(key, expected);
    end
    for (int i = 0; i < 3; i++) begin
      key = key_with_sig(bucket, 500 + i);
      old_keys.push_back(key);
      outcome = insert_known(key, expected);
    end
    for (int i = 0; i < 3; i++) begin
      key = key_with_sig(bucket, 500 + i);
      old_keys.push_back(key);
      outcome = insert_known(key, queued);
    end
    if (queued.size() != 3)
      fail("signature conflicts not predicted");
    repeat (300) begin
      key = rng.key();
      old_keys.push_back(key);
      action = insert(key);
    end
    quiesce();
    mark = rec_log.size();

    // seed write in mid-traffic
    feed_pool = old_keys;
    feed_pool_window = old_keys.size();
    feed_fresh = 10;
    feed_ratio = 8;
    feed_on = 1;
    lkp_gap = 10;
    fork
      feeder();
    join_none
    wait_cycles(300);
    seed = 32'hFFFF_0000 | 32'(rng.below(65536));
    sb.seed_begin(seed);
    reg_write(REG_SEED_LO, seed[15:0]);
    sb.seed_end();
    tbl.clear();
    tbl.seed = seed;
    wait_cycles(600);
    feed_on = 0;
    traffic_drained();

    // queued records come out first, then any from inserts before the write
    evict_hold = 0;
    quiesce();
    if (rec_log.size() - mark < 3)
      fail("records queued before the seed write were lost");
    for (int i = 0; i < 3; i++)
      if (rec_log[mark + i].key != queued[i].key || rec_log[mark + i].action != queued[i].action ||
          rec_log[mark + i].reason != queued[i].reason)
        fail($sformatf("queued record %0d changed across the seed write", i));

    // old flows miss, new ones placed by the new seed
    foreach (old_keys[i])
      tag = lookup(old_keys[i]);
    traffic_drained();
    repeat (200) begin
      key = rng.key();
      new_keys.push_back(key);
      action = insert(key);
    end
    quiesce();
    foreach (new_keys[i])
      tags.push_back(lookup(new_keys[i]));
    traffic_drained();
    foreach (new_keys[i]) begin
      response = responses[tags[i]];
      if (!response.hit || response.part != hash_part(new_keys[i], seed))
        fail("flow inserted after the seed write not found in its new partition");
    end

    // second half of the seed, idle
    seed[31:16] = 16'(rng.below(65536));
    sb.seed_begin(seed);
    reg_write(REG_SEED_HI, seed[31:16]);
    sb.seed_end();
    wait_cycles(400);
    foreach (new_keys[i])
      tag = lookup(new_keys[i]);
    traffic_drained();
    audit(100);

    // An insert that waits for a queue place while the seed is written must
    // still be placed by the old seed. Cold evictions, one at a time, fill
    // the held queue until an accepted insert stays in the core.
    tbl.clear();
    tbl.seed = seed;
    held_buckets.delete();
    for (int i = 0; i < 20; i++)
      held_buckets.push_back(fresh_bucket(i % 4));
    foreach (held_buckets[b])
      for (int w = 0; w < 4; w++)
        outcome = insert_known(key_in(held_buckets[b]), expected);
    quiesce();
    clear_reference_bits();
    evict_hold = 1;
    mark = rec_log.size();
    expected.delete();
    held = 0;
    for (int i = 0; i < 80 && !held; i++) begin
      held_accepted = inserts_accepted;
      if (insert_known(key_in(held_buckets[i / 4]), expected) != OUTCOME_COLD)
        fail("cold victim not predicted");
      while (inserts_accepted == held_accepted)
        @(posedge clk);
      held = 1;
      for (int c = 0; c < 30; c++) begin
        @(posedge clk);
        if (ins_ready === 1'b1)
          held = 0;
      end
    end
    if (!held)
      fail("no insert held back with the eviction queue full");
    $display("seed write: insert %0d held back with %0d records waiting", expected.size(), expected.size() - 1);
    seed[15:0] = ~seed[15:0];
    sb.seed_begin(seed);
    reg_write(REG_SEED_LO, seed[15:0]);
    wait_cycles(50);
    evict_hold = 0;
    quiesce();
    sb.seed_end();
    expect_records(mark, expected, "insert held across a seed write");
    tbl.clear();
    tbl.seed = seed;
    wait_cycles(400);
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    key_t    pool [$];
    key_t    key;
    int      buckets [$];
    int      low_run;
    int      waited;
    longint  accepted_at_hold;
    longint  records_at_hold;
    bit [15:0] tag;
    action_t action;
    start_up();
    reg_write(REG_SWEEP, 16'h0001);
    lkp_gap = 30;
    ins_gap = 30;
    rsp_stall = 30;
    rsp_burst = 20;
    evict_stall = 30;
    evict_burst = 10;

    // full sets
    for (int b = 0; b < 48; b++)
      buckets.push_back(rng.below(1024));
    foreach (buckets[b])
      for (int w = 0; w < 4; w++) begin
        key = key_in(buckets[b]);
        pool.push_back(key);
        action = insert(key);
      end
    quiesce();

    // records held until the queue and reservations are full
    evict_hold = 1;
    accepted_at_hold = inserts_accepted;
    records_at_hold = records_seen;
    for (int i = 0; i < 160; i++) begin
      key = key_in(buckets[rng.below(buckets.size())]);
      pool.push_back(key);
      action = insert(key);
      if (i % 2 == 0)
        tag = lookup(pool[rng.below(pool.size())]);
    end
    low_run = 0;
    waited = 0;
    while (low_run < 300) begin
      @(posedge clk);
      low_run = (ins_valid && ins_ready === 1'b0) ? low_run + 1 : 0;
      waited++;
      if (waited > 20000)
        fail("ins_ready never stayed low with the eviction queue full");
    end
    $display("backpressure: %0d inserts taken while records were held", inserts_accepted - accepted_at_hold);
    if (inserts_accepted - accepted_at_hold < 64)
      fail("inserts stopped before 64 reservations");

    // The held inserts give at most 64 records, plus one for each insert
    // still waiting ahead of the reservation. The interface note gives no
    // depth for that path, so eight are allowed.
    ins_queue.delete();
    evict_hold = 0;
    quiesce();
    $display("backpressure: %0d records from the held inserts", records_seen - records_at_hold);
    if (records_seen - records_at_hold > 64 + 8)
      fail($sformatf("%0d records from inserts taken while the queue was held", records_seen - records_at_hold));
    evict_hold = 1;
    repeat (20)
      action = insert(key_in(buckets[rng.below(buckets.size())]));
    wait_cycles(300);

    // response queue held
    rsp_hold = 1;
    repeat (40)
      tag = lookup(pool[rng.below(pool.size())]);
    wait_cycles(200);
    if (inflight.size() > 16)
      fail("response queue overfilled");
    rsp_hold = 0;

    // release and mixed stalls
    evict_hold = 0;
    repeat (6) begin
      repeat (150) begin
        key = rng.percent(70) ? key_in(buckets[rng.below(buckets.size())]) : rng.key();
        pool.push_back(key);
        action = insert(key);
        tag = lookup(pool[rng.below(pool.size())]);
        tag = lookup(pool[rng.below(pool.size())]);
      end
      evict_hold = 1;
      wait_cycles(300 + rng.below(300));
      evict_hold = 0;
      traffic_drained();
    end
    quiesce();
    audit(2000);
  endtask

  // TEST: RACES
  // Two inserts in a chosen relative cycle; the records must match one of
  // the two serial orders, which then becomes the table.
  task automatic insert_pair(key_t first, key_t second, int offset, string what);
    pfc_table order_one;
    pfc_table order_two;
    record_t  expect_one [$];
    record_t  expect_two [$];
    record_t  seen [$];
    insert_item_t item_first;
    insert_item_t item_second;
    int       mark;
    bit       matches_one;
    bit       matches_two;
    item_first.key = first;
    item_first.action = new_action();
    item_second.key = second;
    item_second.action = new_action();
    order_one = new();
    order_two = new();
    order_one.copy_from(tbl);
    order_two.copy_from(tbl);
    void'(order_one.insert(first, item_first.action, expect_one));
    void'(order_one.insert(second, item_second.action, expect_one));
    void'(order_two.insert(second, item_second.action, expect_two));
    void'(order_two.insert(first, item_first.action, expect_two));
    mark = rec_log.size();
    if (offset >= 0) begin
      ins_queue.push_back(item_first);
      wait_cycles(offset);
      ins_queue.push_back(item_second);
    end else begin
      ins_queue.push_back(item_second);
      wait_cycles(-offset);
      ins_queue.push_back(item_first);
    end
    quiesce();
    for (int i = mark; i < rec_log.size(); i++)
      seen.push_back(rec_log[i]);
    matches_one = same_records(seen, expect_one);
    matches_two = same_records(seen, expect_two);
    if (matches_one)
      tbl.copy_from(order_one);
    else if (matches_two)
      tbl.copy_from(order_two);
    else
      fail($sformatf("%s at offset %0d: %0d records match neither serial order", what, offset, seen.size()));
  endtask

  function automatic bit same_records(record_t seen [$], record_t want [$]);
    bit found;
    if (seen.size() != want.size())
      return 0;
    foreach (want[w]) begin
      found = 0;
      foreach (seen[s])
        if (!found && seen[s].key == want[w].key && seen[s].action == want[w].action &&
            seen[s].reason == want[w].reason) begin
          seen.delete(s);
          found = 1;
        end
      if (!found)
        return 0;
    end
    return 1;
  endfunction

  // With evict_ready high and nothing else pending, a lookup accepted 64
  // cycles after an insert must return the state after it.
  task automatic insert_then_lookup(key_t key, string what);
    record_t   expected [$];
    outcome_e  outcome;
    longint    taken;
    int        mark;
    bit [15:0] tag;
    mark = rec_log.size();
    taken = inserts_accepted;
    outcome = insert_known(key, expected);
    while (inserts_accepted == taken)
      @(posedge clk);
    while (cycle < last_insert_cycle + 63)
      @(posedge clk);
    exact_lookups = 1;
    tag = lookup(key);
    traffic_drained();
    exact_lookups = 0;
    if (responses[tag].accept_cycle - last_insert_cycle < 64 || responses[tag].accept_cycle - last_insert_cycle > 66)
      fail($sformatf("%s: lookup taken %0d cycles after the insert", what, responses[tag].accept_cycle - last_insert_cycle));
    quiesce();
    expect_records(mark, expected, what);
  endtask

  task automatic test_races();
    key_t      key;
    key_t      victim;
    key_t      list [$];
    key_t      ways [4];
    key_t      flows [4];
    record_t   expected [$];
    outcome_e  outcome;
    response_t response;
    int        bucket;
    int        mark;
    int        part;
    int        slot;
    bit [15:0] tag;
    bit [15:0] victim_tag;
    longint    start;
    action_t   action;
    start_up();
    reg_write(REG_SWEEP, 16'h0000);

    // two inserts of one key, free way then full set
    bucket = bucket_of(3, 5);
    key = key_in(bucket);
    mark = rec_log.size();
    outcome = insert_known(key, expected);
    outcome = insert_known(key, expected);
    quiesce();
    for (int w = 1; w < 4; w++)
      outcome = insert_known(key_in(bucket), expected);
    key = key_with_sig(bucket, fresh_sig(sig_used));
    outcome = insert_known(key, expected);
    outcome = insert_known(key, expected);
    if (outcome != OUTCOME_STASH_UPDATE)
      fail("second insert of one key not predicted as an update");
    quiesce();
    expect_records(mark, expected, "two inserts of one key");
    list.push_back(key);
    for (int w = 0; w < 4; w++)
      list.push_back(tbl.way_key[bucket][w]);
    check_table(list);

    // responses in acceptance order from every partition and the stash
    rsp_stall = 30;
    rsp_burst = 6;
    for (int i = 0; i < 400; i++) begin
      case (rng.below(3))
        0: key = list[rng.below(list.size())];
        1: key = key_in(rng.below(1024));
        default: key = rng.key();
      endcase
      tag = lookup(key);
    end
    traffic_drained();
    rsp_stall = 0;

    // R2: lookup of the cold way's flow in each cycle around an insert
    for (int d = -4; d <= 12; d++) begin
      bucket = bucket_of((d + 4) % 4, 30 + d + 4);
      for (int w = 0; w < 4; w++)
        outcome = insert_known(key_in(bucket), expected);
    end
    quiesce();
    clear_reference_bits();
    for (int d = -4; d <= 12; d++) begin
      bucket = bucket_of((d + 4) % 4, 30 + d + 4);
      for (int w = 0; w < 4; w++)
        ways[w] = tbl.way_key[bucket][w];
      list.delete();
      list.push_back(ways[0]);
      list.push_back(ways[1]);
      list.push_back(ways[3]);
      check_table(list);
      wait_cycles(20);
      key = key_with_sig(bucket, fresh_sig(sig_used));
      mark = rec_log.size();
      action = new_action();
      begin
        insert_item_t item;
        item.key = key;
        item.action = action;
        if (d < 0) begin
          victim_tag = lookup(ways[2]);
          wait_cycles(-d);
          ins_queue.push_back(item);
        end else begin
          ins_queue.push_back(item);
          wait_cycles(d);
          victim_tag = lookup(ways[2]);
        end
      end
      quiesce();
      wait_response(victim_tag, response);
      if (response.hit && rec_log.size() != mark)
        fail($sformatf("R2 offset %0d: victim hit by a lookup and evicted as cold", d));
      if (!response.hit && !(rec_log.size() == mark + 1 && rec_log[mark].key == ways[2] && rec_log[mark].reason == 1))
        fail($sformatf("R2 offset %0d: victim missed without its cold record", d));
      if (d < 0 && !response.hit)
        fail($sformatf("R2 offset %0d: lookup before the insert did not protect the victim", d));
      if (response.hit) begin
        if (rec_log.size() != mark)
          fail("R2: record for a spill into a free stash slot");
      end
      begin
        record_t unused [$];
        void'(tbl.insert(key, action, unused));
        if (response.hit != (unused.size() == 0))
          fail($sformatf("R2 offset %0d: table disagrees with the outcome", d));
      end
      list.delete();
      list.push_back(key);
      list.push_back(ways[2]);
      check_table(list);
    end

    // R1: two partitions' inserts meeting on one stash entry
    reg_write(REG_SWEEP, 16'h0000);
    tbl.ref_known = 1;
    full_buckets.delete();
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 3; b++) begin
        bucket = bucket_of(p, 120 + 13 * b);
        full_buckets.push_back(bucket);
        for (int w = 0; w < 4; w++)
          outcome = insert_known(key_in(bucket), expected);
      end
    end
    quiesce();
    for (int p = 0; p < 4; p++) begin
      while (tbl.stash_used() < (p + 1) * STASH_DEPTH / 4) begin
        outcome = insert_known(key_with_sig(full_buckets[p * 3 + rng.below(3)], fresh_sig(sig_used)), expected);
        if (outcome != OUTCOME_SPILL_FREE)
          fail("stash fill not predicted");
      end
      quiesce();
    end
    churn_stash(0, 1);
    for (int d = -6; d <= 6; d++) begin
      victim = tbl.slot_key[tbl.pointer];
      part = hash_part(victim, tbl.seed);
      bucket = full_buckets[((part + 1 + rng.below(3)) % 4) * 3 + rng.below(3)];
      key = key_with_sig(bucket, fresh_sig(sig_used));
      insert_pair(key, victim, d, "R1");
      list.delete();
      list.push_back(key);
      list.push_back(victim);
      check_table(list);
    end

    // a lookup 64 cycles after an insert sees its result
    bucket = bucket_of(2, 250);
    insert_then_lookup(key_in(bucket), "fill");
    insert_then_lookup(key_with_sig(full_buckets[rng.below(full_buckets.size())], fresh_sig(sig_used)), "stash-full spill");
    slot = (tbl.pointer + STASH_DEPTH / 2) % STASH_DEPTH;
    insert_then_lookup(key_with_sig(full_buckets[rng.below(full_buckets.size())], hash_sig(tbl.slot_key[slot], tbl.seed)),
                       "signature conflict");
    insert_then_lookup(tbl.slot_key[slot], "stash update");
    insert_then_lookup(tbl.way_key[bucket][0], "way update");

    // stash-hit lookups every cycle while inserts must spill
    for (int p = 0; p < 4; p++) begin
      bit found;
      found = 0;
      for (int s = 0; s < STASH_DEPTH; s++)
        if (hash_part(tbl.slot_key[s], tbl.seed) == p && (s - tbl.pointer + STASH_DEPTH) % STASH_DEPTH > 4) begin
          flows[p] = tbl.slot_key[s];
          found = 1;
        end
      if (!found)
        fail($sformatf("no stash flow of partition %0d", p));
    end
    for (int i = 0; i < 2; i++) begin
      feed_on = 1;
      fork
        begin
          while (feed_on) begin
            while (lkp_queue.size() < 8)
              for (int p = 0; p < 4; p++)
                tag = lookup(flows[p]);
            @(posedge clk);
          end
        end
      join_none
      wait_cycles(30);
      mark = rec_log.size();
      expected.delete();
      bucket = full_buckets[rng.below(full_buckets.size())];
      key = key_with_sig(bucket, fresh_sig(sig_used));
      outcome = insert_known(key, expected);
      start = cycle;
      while (rec_log.size() == mark) begin
        @(posedge clk);
        if (cycle - start > 200)
          fail("insert starved by stash-hit lookups for 200 cycles");
      end
      feed_on = 0;
      traffic_drained();
      quiesce();
      expect_records(mark, expected, "spill under stash-hit lookups");
    end

    // two inserts of one key with the stash full
    bucket = full_buckets[0];
    key = key_with_sig(bucket, fresh_sig(sig_used));
    mark = rec_log.size();
    expected.delete();
    outcome = insert_known(key, expected);
    outcome = insert_known(key, expected);
    quiesce();
    expect_records(mark, expected, "two inserts of one key, stash full");
    list.delete();
    list.push_back(key);
    check_table(list);
    audit(1000);

    // The sign-off takes at most twelve bench runs, so the sweep race
    // follows here instead of in a run of its own.
    sweep_race();
  endtask

  // TEST: RING
  task automatic test_ring();
    bit [15:0] value;
    packet_t packet;
    packet_t   sent [$];
    packet_t   words;
    bit [15:0] read_only [$];
    bit [15:0] unmapped [$];
    bit        error;
    bit        ok;
    key_t      key;
    key_t      keys [$];
    record_t   expected [$];
    outcome_e  outcome;
    int        bucket;
    int        buckets [4];
    int        row_buckets [$];
    int        mark;
    bit [15:0] tag;
    action_t   action;
    start_up();

    // reset values
    expect_defaults("reset value");
    reg_expect(REG_STATUS, 16'h0000, "reset value");
    reg_expect(REG_LOOKUPS, 16'h0000, "reset value");
    reg_expect(REG_HITS, 16'h0000, "reset value");
    reg_expect(REG_INSERTS, 16'h0000, "reset value");
    reg_expect(REG_EVICTS, 16'h0000, "reset value");

    // read and write
    reg_write(REG_SWEEP, 16'hFFFF);
    reg_expect(REG_SWEEP, 16'hFFFF, "write");
    reg_write(REG_SWEEP, 16'h5A5A);
    reg_expect(REG_SWEEP, 16'h5A5A, "write");
    reg_write(REG_SWEEP, 16'h0040);
    reg_expect(REG_SWEEP, 16'h0040, "write");
    reg_write(REG_MBIST_CTRL, 16'h0000);
    reg_expect(REG_MBIST_CTRL, 16'h0000, "write");
    reg_write(REG_MBIST_CTRL, 16'h0001);
    reg_expect(REG_MBIST_CTRL, 16'h0000, "start bit reads 0");
    reg_expect(REG_STATUS, 16'h0000, "start ignored outside mbist_mode");
    reg_write(REG_MBIST_CTRL, 16'h0002);
    reg_expect(REG_MBIST_CTRL, 16'h0002, "write");
    write_seed(32'h1234_ABCD);
    reg_expect(REG_SEED_LO, 16'hABCD, "write");
    reg_expect(REG_SEED_HI, 16'h1234, "write");
    wait_open();

    // read-only and unmapped addresses
    read_only = {REG_ID, REG_STATUS, REG_FAIL_LO, REG_FAIL_HI, REG_LOOKUPS, REG_HITS, REG_INSERTS,
                  REG_EVICTS, REG_MBIST_CYCLES};
    foreach (read_only[i]) begin
      bit [15:0] earlier;
      reg_read(read_only[i], earlier);
      reg_access(1, read_only[i], 16'hBEEF, value, error);
      if (!error)
        fail($sformatf("write of read-only 0x%h answered without error", read_only[i]));
      reg_expect(read_only[i], earlier, "after a failed write");
    end
    unmapped = {16'h000D, 16'h000F, 16'h0010, 16'h0100, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      reg_access(0, unmapped[i], 16'h0, value, error);
      if (!error)
        fail($sformatf("read of unmapped 0x%h answered without error", unmapped[i]));
      reg_access(1, unmapped[i], 16'h1111, value, error);
      if (!error)
        fail($sformatf("write of unmapped 0x%h answered without error", unmapped[i]));
    end

    // pass-through and low header bits, back to back with output stalls
    ring_stall = 30;
    for (int i = 0; i < 24; i++) begin
      bit [3:0] node;
      node = 4'(rng.below(16));
      case (rng.below(3))
        0: words[0] = {RING_NODE, 4'h0, 1'(rng.below(2)), 1'b1, 1'(rng.below(2)), 5'(rng.below(32))};
        1: words[0] = {(node == RING_NODE) ? 4'd0 : node, 4'h0, 3'(rng.below(8)), 5'(rng.below(32))};
        default: words[0] = {RING_NODE, 4'h0, 1'b0, 1'b0, 1'b0, 5'(rng.below(32))};
      endcase
      words[1] = (words[0][15:12] == RING_NODE && !words[0][6]) ? REG_ID : 16'(rng.below(65536));
      words[2] = 16'(rng.below(65536));
      sent.push_back(words);
      ring_send(words[0], words[1], words[2]);
    end
    foreach (sent[i]) begin
      ring_receive(packet, ok);
      if (!ok)
        fail("packet lost on the ring");
      if (sent[i][0][15:12] == RING_NODE && !sent[i][0][6]) begin
        if (packet[0] != (sent[i][0] | 16'h0040) || packet[1] != REG_ID || packet[2] != 16'h5046)
          fail($sformatf("read answered %h %h %h", packet[0], packet[1], packet[2]));
      end else if (packet != sent[i]) begin
        fail($sformatf("packet %h %h %h passed as %h %h %h", sent[i][0], sent[i][1], sent[i][2],
                       packet[0], packet[1], packet[2]));
      end
    end
    ring_stall = 0;

    // counters against the bench's counts
    evict_stall = 20;
    evict_burst = 4;
    rsp_stall = 10;
    rsp_burst = 4;
    reg_write(REG_SWEEP, 16'h0000);
    bucket = bucket_of(0, 9);
    for (int i = 0; i < 4; i++)
      outcome = insert_known(key_in(bucket), expected);
    for (int i = 0; i < 6; i++) begin
      key = key_with_sig(bucket, 900 + i % 3);
      outcome = insert_known(key, expected);
    end
    repeat (300) begin
      key = rng.key();
      keys.push_back(key);
      action = insert(key);
      tag = lookup(keys[rng.below(keys.size())]);
      tag = lookup(rng.key());
    end
    quiesce();
    audit(400);
    if (records_seen != 3)
      fail($sformatf("%0d records, expected 3 signature conflicts", records_seen));
    check_counters("traffic");

    // sweep stopped: a full set with old flows still spills, in every partition
    evict_stall = 0;
    rsp_stall = 0;
    for (int p = 0; p < 4; p++) begin
      buckets[p] = fresh_bucket(p);
      for (int i = 0; i < 4; i++)
        outcome = insert_known(key_in(buckets[p]), expected);
    end
    quiesce();
    wait_cycles(2600);
    mark = rec_log.size();
    keys.delete();
    for (int p = 0; p < 4; p++) begin
      key = key_in(buckets[p]);
      keys.push_back(key);
      outcome = insert_known(key, expected);
      if (outcome != OUTCOME_SPILL_FREE)
        fail("spill not predicted with the hand stopped");
    end
    quiesce();
    expected.delete();
    expect_records(mark, expected, "full set with the hand stopped");
    check_table(keys);

    // hand at full speed: every way goes cold, way 0 is the victim
    clear_reference_bits();
    reg_write(REG_SWEEP, 16'h0001);
    wait_cycles(200);
    mark = rec_log.size();
    keys.delete();
    for (int p = 0; p < 4; p++) begin
      key = key_in(buckets[p]);
      keys.push_back(key);
      outcome = insert_known(key, expected);
      if (outcome != OUTCOME_COLD || tbl.way_key[buckets[p]][0] != key)
        fail("cold victim in way 0 not predicted");
    end
    quiesce();
    expect_records(mark, expected, "full set with the hand running");
    check_table(keys);

    // hand at a short interval: a cold victim in every row of every partition
    reg_write(REG_SWEEP, 16'h0000);
    row_buckets.delete();
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 32; r++)
        row_buckets.push_back(fresh_bucket_in_row(p, r));
    foreach (row_buckets[b])
      for (int i = 0; i < 4; i++)
        outcome = insert_known(key_in(row_buckets[b]), expected);
    quiesce();
    reg_write(REG_SWEEP, 16'h0004);
    wait_cycles(300);
    reg_write(REG_SWEEP, 16'h0000);
    wait_cycles(20);
    tbl.clear_ref();
    mark = rec_log.size();
    expected.delete();
    keys.delete();
    foreach (row_buckets[b]) begin
      key = key_in(row_buckets[b]);
      keys.push_back(key);
      outcome = insert_known(key, expected);
      if (outcome != OUTCOME_COLD || tbl.way_key[row_buckets[b]][0] != key)
        fail("cold victim in way 0 not predicted");
    end
    quiesce();
    expect_records(mark, expected, "a set of every row after one turn of the hand");
    check_table(keys);
    check_counters("sweep");
  endtask

  // TEST: RANDOM
  task automatic test_random();
    key_t    pool [$];
    key_t    key;
    int      buckets [$];
    bit [15:0] tag;
    action_t action;
    start_up();

    // pool crowded into few sets, with signature twins
    for (int b = 0; b < 40; b++)
      buckets.push_back(rng.below(1024));
    foreach (buckets[b])
      for (int i = 0; i < 9; i++)
        pool.push_back(key_in(buckets[b]));
    for (int i = 0; i < 40; i++)
      pool.push_back(key_with_sig(buckets[rng.below(buckets.size())], hash_sig(pool[rng.below(pool.size())], sb.seed)));

    for (int phase = 0; phase < 10; phase++) begin
      lkp_gap = rng.below(40);
      ins_gap = rng.below(40);
      rsp_stall = rng.below(30);
      rsp_burst = 1 + rng.below(12);
      evict_stall = rng.below(30);
      evict_burst = 1 + rng.below(12);
      if (phase % 3 == 1)
        reg_write(REG_SWEEP, 16'(rng.percent(50) ? rng.below(4) : 64));
      repeat (2000) begin
        if (lkp_queue.size() < 4)
          tag = lookup(rng.percent(85) ? pool[rng.below(pool.size())] : rng.key());
        if (ins_queue.size() < 2 && rng.percent(12)) begin
          key = pool[rng.below(pool.size())];
          action = insert(key);
        end
        if (rng.below(1000) < 3)
          evict_hold = !evict_hold;
        @(posedge clk);
      end
      evict_hold = 0;
    end
    set_quiet_traffic();
    quiesce();
    audit(2000);
    foreach (pool[i])
      tag = lookup(pool[i]);
    traffic_drained();
  endtask

  // TEST: SWEEP RACE
  // The clock hand of partition 0 clears row r at a chosen offset from an
  // insert's read of a set, for every offset from 4 edges before the read
  // to 8 after it. The insert goes into a set of row r itself, or into the
  // set just below row r (8r-1) or just above it (8r+8), whose neighbours
  // are cleared. Each set holds four flows with the reference bits 1 1 0 1,
  // so a merged clear moves the victim from way 2 to way 0.
  localparam int SWEEP_STEP     = 256;           // interval while racing
  localparam int SWEEP_TURN     = 32;            // rows per turn of the hand
  localparam int SWEEP_SPACING  = 3;             // hand steps between trials, so every row is raced
  localparam int SWEEP_FIRST    = -4;            // clear edge minus read edge
  localparam int SWEEP_LAST     = 8;
  localparam int SWEEP_KINDS    = 3;
  localparam int SWEEP_LEAD     = 200;           // bits set this long before the clear

  // The documents leave open where the hand's clears fall after the ports
  // reopen and how far an accepted insert is from its partition's input
  // edge, so both are taken from the RTL. The partitions' clearing ends 3
  // edges before lkp_req_ready rises, and the first clear is taken one
  // interval and one edge after that. An insert accepted at edge a into an
  // idle core reaches the partition's input register at a + 8.
  localparam int CLEAR_TO_REOPEN = 3;
  localparam int INSERT_TO_PART  = 8;

  longint hand_first;                            // edge at which the first clear is taken
  int     hand_applied;                          // clears applied to the table

  function automatic longint hand_edge(int step);
    return hand_first + longint'(step) * SWEEP_STEP;
  endfunction

  function automatic void hand_clear(int step);
    int row;
    row = step % SWEEP_TURN;
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 8; s++)
        for (int w = 0; w < 4; w++)
          tbl.way_ref[bucket_of(p, 8 * row + s)][w] = 0;
  endfunction

  // Applies to the table every clear taken up to and including the edge.
  function automatic void hand_to(longint target);
    while (hand_edge(hand_applied) <= target) begin
      hand_clear(hand_applied);
      hand_applied++;
    end
  endfunction

  function automatic int hand_step_after(longint target);
    int step;
    step = 0;
    while (hand_edge(step) <= target)
      step++;
    return step;
  endfunction

  task automatic to_edge(longint target);
    @(negedge clk);
    while (cycle < target)
      @(negedge clk);
    if (cycle != target)
      fail($sformatf("sweep race: schedule behind, at edge %0d for %0d", cycle, target));
  endtask

  // Waits until no clear is due within span edges, then brings the table up.
  task automatic hand_quiet(int span);
    @(negedge clk);
    if (hand_edge(hand_step_after(cycle)) <= cycle + span)
      to_edge(hand_edge(hand_step_after(cycle)) + 2);
    hand_to(cycle);
  endtask

  function automatic string ref_bits(int bucket);
    return $sformatf("%b%b%b%b", tbl.way_ref[bucket][0], tbl.way_ref[bucket][1],
                     tbl.way_ref[bucket][2], tbl.way_ref[bucket][3]);
  endfunction

  function automatic string record_list(record_t list [$], key_t ways [4], key_t racing);
    string text;
    string name;
    text = "";
    foreach (list[i]) begin
      name = (list[i].key == racing) ? "new" : $sformatf("%h", list[i].key[15:0]);
      for (int w = 0; w < 4; w++)
        if (list[i].key == ways[w])
          name = $sformatf("way%0d", w);
      text = {text, (i > 0) ? " " : "", $sformatf("%s/%0d", name, list[i].reason)};
    end
    return (text == "") ? "none" : text;
  endfunction

  task automatic sweep_race();
    string     kind_name [SWEEP_KINDS];
    int        trial_count;
    int        trial_set [$];
    int        trial_kind [$];
    int        trial_offset [$];
    key_t      ways [4];
    key_t      key;
    key_t      list [$];
    record_t   expected [$];
    record_t   seen [$];
    outcome_e  outcome;
    insert_item_t item;
    bit        covered [SWEEP_KINDS][SWEEP_FIRST:SWEEP_LAST];
    bit        set_used [256];
    bit [31:0] seed;
    longint    reopen_edge;
    longint    clear_edge;
    longint    accept_edge;
    longint    read_edge;
    int        first_step;
    int        step;
    int        row;
    int        set;
    int        bucket;
    int        kind;
    int        offset;
    int        mark;
    int        misses;
    bit        merged;
    string     bits_before;
    set_quiet_traffic();
    quiesce();
    kind_name[0] = "own row";
    kind_name[1] = "row below";
    kind_name[2] = "row above";
    trial_count = SWEEP_KINDS * (SWEEP_LAST - SWEEP_FIRST + 1);

    // interval, then a flush that puts the hand at row 0
    reg_write(REG_SWEEP, 16'(SWEEP_STEP));
    seed = 32'hFFFF_5A3C;
    reopen_edge = 0;
    fork
      begin
        @(negedge clk);
        while (lkp_req_ready !== 1'b0)
          @(negedge clk);
        while (lkp_req_ready !== 1'b1)
          @(negedge clk);
        reopen_edge = cycle;
      end
    join_none
    sb.seed_begin(seed);
    reg_write(REG_SEED_LO, seed[15:0]);
    sb.seed_end();
    tbl.clear();
    tbl.seed = seed;
    while (reopen_edge == 0)
      @(negedge clk);
    hand_first = reopen_edge - CLEAR_TO_REOPEN + SWEEP_STEP + 1;
    hand_applied = 0;

    // trial plan: kind and offset both run through every value
    foreach (set_used[s])
      set_used[s] = 0;
    foreach (covered[k, o])
      covered[k][o] = 0;
    for (int j = 0; j < trial_count; j++) begin
      kind = j % SWEEP_KINDS;
      offset = SWEEP_FIRST + j % (SWEEP_LAST - SWEEP_FIRST + 1);
      row = (SWEEP_SPACING * j) % SWEEP_TURN;
      case (kind)
        0:       set = 8 * row + 1 + j % 6;
        1:       set = (8 * row + 255) % 256;
        default: set = (8 * row + 8) % 256;
      endcase
      if (set_used[set])
        fail($sformatf("sweep race: set %0d planned twice", set));
      set_used[set] = 1;
      trial_kind.push_back(kind);
      trial_offset.push_back(offset);
      trial_set.push_back(set);
    end

    // four flows in every set, then a whole turn so that every row is clear
    hand_to(cycle);
    foreach (trial_set[j])
      for (int w = 0; w < 4; w++) begin
        key = key_in(bucket_of(0, trial_set[j]));
        if (insert_known(key, expected) != OUTCOME_FILL)
          fail("sweep race: way fill not predicted");
      end
    quiesce();
    if (expected.size() != 0)
      fail("sweep race: record predicted for a fill");
    @(negedge clk);
    first_step = hand_step_after(cycle) + SWEEP_TURN + 1;
    first_step += (SWEEP_TURN - first_step % SWEEP_TURN) % SWEEP_TURN;

    misses = 0;
    foreach (trial_set[j]) begin
      kind = trial_kind[j];
      offset = trial_offset[j];
      set = trial_set[j];
      bucket = bucket_of(0, set);
      step = first_step + SWEEP_SPACING * j;
      row = step % SWEEP_TURN;
      clear_edge = hand_edge(step);
      for (int w = 0; w < 4; w++)
        ways[w] = tbl.way_key[bucket][w];

      // reference bits 1 1 0 1
      to_edge(clear_edge - SWEEP_LEAD);
      hand_to(cycle);
      if (ref_bits(bucket) != "0000")
        fail($sformatf("sweep race: set %0d not clear before its trial (%s)", set, ref_bits(bucket)));
      list.delete();
      list.push_back(ways[0]);
      list.push_back(ways[1]);
      list.push_back(ways[3]);
      check_table(list);
      bits_before = ref_bits(bucket);
      if (bits_before != "1101")
        fail($sformatf("sweep race: set %0d reference bits %s before the insert", set, bits_before));

      // insert whose read edge lies offset edges before the clear
      mark = rec_log.size();
      item.key = key_with_sig(bucket, fresh_sig(sig_used));
      item.action = new_action();
      to_edge(clear_edge - offset - 1 - INSERT_TO_PART - 2);
      ins_queue.push_back(item);
      while (ins_queue.size() > 0 || ins_valid)
        @(negedge clk);
      accept_edge = last_insert_cycle;
      read_edge = accept_edge + INSERT_TO_PART + 1;
      offset = int'(clear_edge - read_edge);
      if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST)
        covered[kind][offset] = 1;

      // A clear taken with the read or at either of the next two edges is
      // merged. The insert's own write owns the port one edge after the
      // choice, so a clear due then is taken one edge later.
      expected.delete();
      hand_to(clear_edge - 1);
      if (clear_edge == read_edge + 3)
        clear_edge++;
      merged = clear_edge <= read_edge + 2;
      if (merged)
        hand_to(clear_edge);
      void'(tbl.insert(item.key, item.action, expected));
      to_edge(clear_edge + 40);
      hand_to(cycle);

      // more inserts until the set spills show which ways kept their bit
      begin
        int count;
        count = 0;
        do begin
          outcome = insert_known(key_with_sig(bucket, fresh_sig(sig_used)), expected);
          count++;
        end while (outcome == OUTCOME_COLD && count < 5);
        if (outcome != OUTCOME_SPILL_FREE)
          fail($sformatf("sweep race: set %0d did not end in a spill (%s)", set, outcome.name()));
      end
      quiesce();
      seen.delete();
      for (int i = mark; i < rec_log.size(); i++)
        seen.push_back(rec_log[i]);
      $display("sweep race %-9s offset %2d row %2d set %3d: bits %s, records %s", kind_name[kind], offset,
               row, set, bits_before, record_list(seen, ways, item.key));
      if (!same_order(seen, expected)) begin
        $error("sweep race %s offset %0d row %0d set %0d: records %s, expected %s", kind_name[kind], offset,
               row, set, record_list(seen, ways, item.key), record_list(expected, ways, item.key));
        misses++;
        continue;
      end

      // every flow of the set where the table has it
      hand_quiet(60);
      list.delete();
      list.push_back(item.key);
      foreach (ways[w])
        list.push_back(ways[w]);
      for (int w = 0; w < 4; w++)
        list.push_back(tbl.way_key[bucket][w]);
      check_table(list);
    end

    foreach (covered[k, o])
      if (!covered[k][o])
        fail($sformatf("sweep race: %s offset %0d never raced", kind_name[k], o));
    if (misses > 0)
      fail($sformatf("sweep race: %0d of %0d trials with the wrong records", misses, trial_count));
    audit(200);
  endtask

  task automatic test_sweep_race();
    start_up();
    sweep_race();
  endtask

  function automatic bit same_order(record_t seen [$], record_t want [$]);
    if (seen.size() != want.size())
      return 0;
    foreach (want[i])
      if (seen[i].key != want[i].key || seen[i].action != want[i].action || seen[i].reason != want[i].reason)
        return 0;
    return 1;
  endfunction

  // MAIN
  // Registers start from any state, so the design's assertions are held off
  // until both resets have reached every flop of their domains.
  initial begin
    $assertoff;
    repeat (CORE_GRACE + 2) @(posedge clk);
    repeat (RING_GRACE + 2) @(posedge ring_clk);
    $asserton;
  end

  initial begin
    int unsigned seed;
    longint      limit_cycles;
    rst_n = 0;
    ring_rst_n = 0;
    lkp_req_valid = 0;
    lkp_req_key = '0;
    lkp_req_tag = '0;
    lkp_rsp_ready = 0;
    ins_valid = 0;
    ins_key = '0;
    ins_action = '0;
    evict_ready = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_out_ready = 0;
    scan_en = 0;
    test_mode = 0;
    mbist_mode = 0;
    scan_in = '0;
    cycle = 0;
    ring_cycle = 0;
    next_tag = 0;
    core_armed = 0;
    arm_pending = 0;
    ring_armed = 0;
    exact_lookups = 0;
    reopen_keeps_seed = 0;
    rst_low_run = 0;
    mbist_high_run = 0;
    ring_rst_low_run = 0;
    ring_words_sent = 0;
    evict_low_run = 0;
    latency_max = 0;
    latency_min = 1000;
    outstanding_max = 0;
    ready_low_cycles = 0;
    rsp_stall_left = 0;
    evict_stall_left = 0;
    last_insert_cycle = 0;
    feed_on = 0;
    traffic_on = 0;
    foreach (sig_used[i])
      sig_used[i] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 7;
    rng = new(seed);
    keygen = new(rng);
    sb = new();
    tbl = new();
    next_action = action_t'(rng.below(1 << 19)) + 1;
    set_quiet_traffic();
    open_counts();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // watchdog
    limit_cycles = 200000;
    fork
      begin
        wait (cycle >= limit_cycles);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit_cycles));
      end
    join_none

    case (test_name)
      "workload":       test_workload();
      "distinct":       test_distinct();
      "mbist":          test_mbist();
      "mbist_fault":    test_mbist_fault();
      "resets":         test_resets();
      "seed_write":     test_seed_write();
      "backpressure":   test_backpressure();
      "races":          test_races();
      "ring":           test_ring();
      "random":         test_random();
      "sweep_race":     test_sweep_race();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    traffic_drained();
    $display("done: %0d cycles, %0d lookups, %0d inserts, %0d records", cycle, lookups_accepted,
             inserts_accepted, records_seen);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
