// Scan flush of a routed netlist: a random pattern through every chain, checked at scan_out.
`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_FLUSH_TOP
  localparam int CHAINS = 72;
`else
  localparam int CHAINS = 8;
`endif

  // SHIFT CLOCKS
  // Both clocks run at the 10 ns shift period and in phase, so one cycle count serves every chain.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_FLUSH_TOP
  pou_top dut (
    .clk_core        (clk),
    .rst_core_n      (1'b1),
    .clk_reg         (clk),
    .rst_reg_n       (1'b1),
    .desc0_valid     (1'b0), .desc0_data (128'b0), .desc0_ready (),
    .desc1_valid     (1'b0), .desc1_data (128'b0), .desc1_ready (),
    .desc2_valid     (1'b0), .desc2_data (128'b0), .desc2_ready (),
    .desc3_valid     (1'b0), .desc3_data (128'b0), .desc3_ready (),
    .desc4_valid     (1'b0), .desc4_data (128'b0), .desc4_ready (),
    .desc5_valid     (1'b0), .desc5_data (128'b0), .desc5_ready (),
    .desc6_valid     (1'b0), .desc6_data (128'b0), .desc6_ready (),
    .desc7_valid     (1'b0), .desc7_data (128'b0), .desc7_ready (),
    .fab_req0_valid  (),
    .fab_req0_data   (),
    .fab_req0_credit (1'b0),
    .fab_req1_valid  (),
    .fab_req1_data   (),
    .fab_req1_credit (1'b0),
    .fab_rsp_valid   (1'b0),
    .fab_rsp_ready   (),
    .fab_rsp_data    (64'b0),
    .reg_req         (1'b0),
    .reg_ack         (),
    .reg_write       (1'b0),
    .reg_addr        (16'b0),
    .reg_wdata       (32'b0),
    .reg_rdata       (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  pou_slice dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .desc_valid (1'b0),
    .desc_ready (),
    .desc_data  (128'b0),
    .rel_valid  (),
    .rel_data   (),
    .rel_credit (2'b0),
    .ack_valid  (1'b0),
    .ack_kind   (1'b0),
    .ack_target (5'b0),
    .ack_status (2'b0),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (8'b0),
    .cfg_wdata  (32'b0),
    .cfg_rvalid (),
    .cfg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAIN TABLE
  // One word a chain from the netlist trace: length times two, plus one for an inverting chain.
  logic [31:0] chain_table [CHAINS];
  int          length      [CHAINS];
  bit          inverted    [CHAINS];
  bit          pattern     [CHAINS][];
  logic        observed    [CHAINS][];

  int longest;
  int margin;
  int pattern_length;
  int cycles;
  int failures;
  string failed_chains = "";

  // Delay and polarity under which scan_out repeats the pattern, or 0 if none does.
  function automatic int measured_length(int chain, output bit measured_inverted);
    for (int delay = 1; delay < cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int compared = 0;
        bit agrees = 1'b1;
        for (int cycle = delay - 1; cycle < cycles && cycle - delay + 1 < pattern_length; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - delay + 1] ^ polarity[0])) begin
            agrees = 1'b0;
            break;
          end
          compared++;
        end
        if (agrees && compared >= 32) begin
          measured_inverted = polarity[0];
          return delay;
        end
      end
    end
    measured_inverted = 1'b0;
    return 0;
  endfunction

  // The bit shifted in at edge n leaves the last flop at edge n + length - 1.
  function automatic int check_chain(int chain);
    int mismatches = 0;
    int unknown = 0;
    int first = -1;
    int measured;
    bit measured_inverted;

    for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
      int   cycle    = bit_index + length[chain] - 1;
      logic expected = pattern[chain][bit_index] ^ inverted[chain];
      if ($isunknown(observed[chain][cycle]))
        unknown++;
      else if (observed[chain][cycle] != expected)
        mismatches++;
      if (observed[chain][cycle] !== expected && first < 0)
        first = bit_index;
    end
    if (mismatches == 0 && unknown == 0) begin
      $display("scan chain %2d: length %4d, %s, %0d bits back, pass", chain, length[chain],
               inverted[chain] ? "inverting" : "non-inverting", pattern_length);
      return 0;
    end

    $error("scan chain %0d: %0d mismatches and %0d unknown bits of %0d, first at bit %0d (length %0d, %s)",
           chain, mismatches, unknown, pattern_length, first, length[chain],
           inverted[chain] ? "inverting" : "non-inverting");
    measured = measured_length(chain, measured_inverted);
    if (measured > 0)
      $display("scan chain %2d: the pattern comes back after %0d cycles, %s", chain, measured,
               measured_inverted ? "inverted" : "not inverted");
    else
      $display("scan chain %2d: the pattern never comes back", chain);
    return 1;
  endfunction

  initial begin
    string table_file;
    int    seed;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "scan flush: no chain table (+chains=FILE)");
    if (!$value$plusargs("margin=%d", margin))
      margin = 64;
    if (!$value$plusargs("pattern_seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);

    // LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][31:1] == 0)
        $fatal(1, "scan flush: chain %0d has no length in %s", chain, table_file);
      length[chain]   = int'(chain_table[chain][31:1]);
      inverted[chain] = chain_table[chain][0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    pattern_length = longest + margin;
    cycles = longest + pattern_length;
    $display("scan flush: %0d chains, longest %0d, pattern %0d bits, %0d shift cycles",
             CHAINS, longest, pattern_length, cycles);

    // PATTERN
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain]  = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = 1'($urandom);
    end

    // SHIFT
    // scan_in changes at the falling edge, and scan_out is sampled there just before it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (check_chain(chain)) begin
        failures++;
        failed_chains = {failed_chains, failures > 1 ? " " : "", $sformatf("%0d", chain)};
      end
    end

    if (failures == 0)
      $display("SCAN FLUSH PASS: %0d chains, longest %0d", CHAINS, longest);
    else
      $display("SCAN FLUSH FAIL: %0d of %0d chains (%s)", failures, CHAINS, failed_chains);
    $finish;
  end

endmodule
