// Four-state reset run of the top: every control output known after both resets from an all-X start.
`timescale 1ns/1ps

module reset_x_tb
  import pou_pkg::*;
;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES  = 4;

  // CLOCKS
  // clk_core alternates 424 and 423 ps half periods (847 ps); clk_reg starts 1.3 ns late, so the two never align.
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  always begin
    #0.424 clk_core = 1'b1;
    #0.423 clk_core = 1'b0;
  end

  initial begin
    #1.3;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // IDLE INPUTS
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  logic [NUM_SLICES-1:0] desc_ready;
  logic [1:0]            fab_req_valid;
  logic                  fab_rsp_ready;
  logic                  reg_ack;

  pou_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .desc0_valid     (1'b0), .desc0_data ('0), .desc0_ready (desc_ready[0]),
    .desc1_valid     (1'b0), .desc1_data ('0), .desc1_ready (desc_ready[1]),
    .desc2_valid     (1'b0), .desc2_data ('0), .desc2_ready (desc_ready[2]),
    .desc3_valid     (1'b0), .desc3_data ('0), .desc3_ready (desc_ready[3]),
    .desc4_valid     (1'b0), .desc4_data ('0), .desc4_ready (desc_ready[4]),
    .desc5_valid     (1'b0), .desc5_data ('0), .desc5_ready (desc_ready[5]),
    .desc6_valid     (1'b0), .desc6_data ('0), .desc6_ready (desc_ready[6]),
    .desc7_valid     (1'b0), .desc7_data ('0), .desc7_ready (desc_ready[7]),
    .fab_req0_valid  (fab_req_valid[0]),
    .fab_req0_data   (),
    .fab_req0_credit (1'b0),
    .fab_req1_valid  (fab_req_valid[1]),
    .fab_req1_data   (),
    .fab_req1_credit (1'b0),
    .fab_rsp_valid   (1'b0),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_data    ('0),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_rdata       (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // CONTROL SIGNALS
  // The top's control outputs, and the valid and credit wires between the slices and the centre, which
  // are the slices' own control pins. cfg_rdata must be 0 whenever cfg_rvalid is, so it is known too.
  function automatic string unknown_core_controls();
    string found = "";
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if ($isunknown(desc_ready[slice]))      found = {found, $sformatf(" desc%0d_ready", slice)};
      if ($isunknown(dut.rel_valid[slice]))   found = {found, $sformatf(" u_slice%0d.rel_valid", slice)};
      if ($isunknown(dut.rel_credit[slice]))  found = {found, $sformatf(" u_slice%0d.rel_credit", slice)};
      if ($isunknown(dut.ack_valid[slice]))   found = {found, $sformatf(" u_slice%0d.ack_valid", slice)};
      if ($isunknown(dut.cfg_valid[slice]))   found = {found, $sformatf(" u_slice%0d.cfg_valid", slice)};
      if ($isunknown(dut.cfg_rvalid[slice]))  found = {found, $sformatf(" u_slice%0d.cfg_rvalid", slice)};
      if ($isunknown(dut.cfg_rdata[slice]))   found = {found, $sformatf(" u_slice%0d.cfg_rdata", slice)};
    end
    for (int channel = 0; channel < 2; channel++)
      if ($isunknown(fab_req_valid[channel])) found = {found, $sformatf(" fab_req%0d_valid", channel)};
    if ($isunknown(fab_rsp_ready))            found = {found, " fab_rsp_ready"};
    return found;
  endfunction

  int core_cycles;
  int reg_cycles;
  int core_failures = 0;
  int reg_failures  = 0;

  // START STATE
  // A start with every control already known would prove nothing, so the first cycle must show unknowns.
  initial begin
    string found;
    @(negedge clk_core);
    found = unknown_core_controls();
    if (found == "")
      $error("reset x: no control is unknown in the first cycle, so the run did not start from X");
    else
      $display("reset x: unknown in the first cycle:%s", found.substr(0, found.len() > 120 ? 119 : found.len() - 1));
  end

  // CORE DOMAIN
  // Outputs are sampled at the falling edge, half a cycle after the register edge that sets them.
  initial begin
    string found;

    if (!$value$plusargs("cycles=%d", core_cycles))
      core_cycles = 256;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("reset x: rst_core_n released at %0t after %0d clk_core cycles", $realtime, CORE_RESET_CYCLES);
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      found = unknown_core_controls();
      if (found != "") begin
        core_failures++;
        if (core_failures <= 10)
          $error("reset x: clk_core cycle %0d after reset, unknown:%s", cycle, found);
      end
      @(negedge clk_core);
    end
  end

  // REGISTER DOMAIN
  initial begin
    reg_cycles = 0;
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    $display("reset x: rst_reg_n released at %0t after %0d clk_reg cycles", $realtime, REG_RESET_CYCLES);
    forever begin
      if ($isunknown(reg_ack)) begin
        reg_failures++;
        if (reg_failures <= 10)
          $error("reset x: clk_reg cycle %0d after reset, unknown: reg_ack", reg_cycles);
      end
      reg_cycles++;
      @(negedge clk_reg);
    end
  end

  // VERDICT
  initial begin
    int wait_cycles;
    if (!$value$plusargs("cycles=%d", wait_cycles))
      wait_cycles = 256;
    repeat (CORE_RESET_CYCLES + wait_cycles + 2) @(posedge clk_core);
    if (core_failures == 0 && reg_failures == 0)
      $display("RESET X PASS: %0d clk_core and %0d clk_reg cycles after reset, every control known",
               wait_cycles, reg_cycles);
    else
      $display("RESET X FAIL: %0d clk_core and %0d clk_reg cycles with an unknown control",
               core_failures, reg_failures);
    $finish;
  end

endmodule
