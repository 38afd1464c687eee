// Shifts a random pattern through every scan chain of the routed top and its partitions.
module pfc_top_scan_tb;

  localparam int CHAINS     = 26;
  localparam int MAX_LENGTH = 600;
  localparam int CYCLES     = MAX_LENGTH + 128;
  localparam time HALF      = 5ns;        // 100 MHz shift clock
  localparam time SETTLE    = 2ns;

  logic              clk = 1'b0;       // both clocks, in phase from the tester
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic  pattern [CHAINS][CYCLES];
  logic  sampled [CHAINS][CYCLES];
  int    expected [CHAINS] = '{default: 0};
  string chains_file;
  int    file;
  int    index;
  int    length;

  // Every functional input is held at 0 and both resets are released. In
  // shift mode the scan mux ignores the data side and every clock gate is
  // held open by test_mode. Chains 0 to 15 run through the partitions, four
  // each, and the last chain shifts on ring_clk.
  pfc_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .lkp_req_valid  (1'b0),
    .lkp_req_ready  (),
    .lkp_req_key    (104'd0),
    .lkp_req_tag    (16'd0),
    .lkp_rsp_valid  (),
    .lkp_rsp_ready  (1'b0),
    .lkp_rsp_tag    (),
    .lkp_rsp_hit    (),
    .lkp_rsp_stash  (),
    .lkp_rsp_part   (),
    .lkp_rsp_action (),
    .ins_valid      (1'b0),
    .ins_ready      (),
    .ins_key        (104'd0),
    .ins_action     (20'd0),
    .evict_valid    (),
    .evict_ready    (1'b0),
    .evict_key      (),
    .evict_action   (),
    .evict_reason   (),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .mbist_mode     (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT
  // The output is sampled in the low phase before each rising edge, so a
  // chain of N flops returns the bit fed at edge k just before edge k + N.
  initial begin
    // Expected lengths come from the stitch step's report, a line a chain
    // ("chain 0 347 flops").
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", chains_file);
    end
    while ($fscanf(file, "chain %d %d flops\n", index, length) == 2) begin
      if (index >= 0 && index < CHAINS) begin
        expected[index] = length;
      end
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] == 0) begin
        $fatal(1, "%s gives no length for chain %0d", chains_file, chain);
      end
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom_range(0, 1));
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #SETTLE;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF - SETTLE);
      clk = 1'b1;
      #HALF;
      clk = 1'b0;
    end

    // CHECK
    // The measured length is the one delay at which every sample after the
    // flush equals the pattern, 128 bits or more of it.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = 0;
      for (int delay = 1; delay <= MAX_LENGTH && measured == 0; delay++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
          if (sampled[chain][cycle] !== pattern[chain][cycle - delay]) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          measured = delay;
        end
      end
      if (measured == 0) begin
        $error("chain %0d: the pattern never comes out whole at scan_out[%0d]", chain, chain);
      end else if (measured != expected[chain]) begin
        $error("chain %0d: length %0d, expected %0d", chain, measured, expected[chain]);
      end else begin
        $display("chain %0d: length %0d as expected", chain, measured);
      end
    end
    $finish;
  end

endmodule
