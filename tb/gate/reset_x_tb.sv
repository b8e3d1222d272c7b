// Four-state reset run of the top: every control output known after both resets from an all-X start.
`timescale 1ns/1ps

module reset_x_tb;
  import pou_pkg::*;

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

  // Data inputs are 0, or X with +idle_data=x, while their valid or request is low.
  logic [DESC_W-1:0]    idle_desc      = '0;
  logic [FAB_RSP_W-1:0] idle_response  = '0;
  logic                 idle_write     = 1'b0;
  logic [15:0]          idle_address   = '0;
  logic [31:0]          idle_wdata     = '0;

  initial begin
    string idle_data;
    if ($value$plusargs("idle_data=%s", idle_data) && idle_data == "x") begin
      idle_desc     = 'x;
      idle_response = 'x;
      idle_write    = 1'bx;
      idle_address  = 'x;
      idle_wdata    = 'x;
      $display("reset x: idle data inputs are X");
    end
  end

  logic [NUM_SLICES-1:0] desc_ready;
  logic [1:0]            fab_req_valid;
  logic                  fab_rsp_ready;
  logic                  reg_ack;

  pou_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .desc0_valid     (1'b0), .desc0_data (idle_desc), .desc0_ready (desc_ready[0]),
    .desc1_valid     (1'b0), .desc1_data (idle_desc), .desc1_ready (desc_ready[1]),
    .desc2_valid     (1'b0), .desc2_data (idle_desc), .desc2_ready (desc_ready[2]),
    .desc3_valid     (1'b0), .desc3_data (idle_desc), .desc3_ready (desc_ready[3]),
    .desc4_valid     (1'b0), .desc4_data (idle_desc), .desc4_ready (desc_ready[4]),
    .desc5_valid     (1'b0), .desc5_data (idle_desc), .desc5_ready (desc_ready[5]),
    .desc6_valid     (1'b0), .desc6_data (idle_desc), .desc6_ready (desc_ready[6]),
    .desc7_valid     (1'b0), .desc7_data (idle_desc), .desc7_ready (desc_ready[7]),
    .fab_req0_valid  (fab_req_valid[0]),
    .fab_req0_data   (),
    .fab_req0_credit (1'b0),
    .fab_req1_valid  (fab_req_valid[1]),
    .fab_req1_data   (),
    .fab_req1_credit (1'b0),
    .fab_rsp_valid   (1'b0),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_data    (idle_response),
    .reg_req         (1'b0),
    .reg_ack         (reg_ack),
    .reg_write       (idle_write),
    .reg_addr        (idle_address),
    .reg_wdata       (idle_wdata),
    .reg_rdata       (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // CONTROL SIGNALS
  // The top's control outputs, and the slices' own control pins, reached through the instances so that
  // the same names hold in the RTL and in the netlists. cfg_rdata must be 0 whenever cfg_rvalid is,
  // so it is known too.
`define SLICE_PINS(pin) {dut.u_slice7.pin, dut.u_slice6.pin, dut.u_slice5.pin, dut.u_slice4.pin, \
                         dut.u_slice3.pin, dut.u_slice2.pin, dut.u_slice1.pin, dut.u_slice0.pin}

  wire [NUM_SLICES-1:0][1:0]            rel_credit = `SLICE_PINS(rel_credit);
  wire [NUM_SLICES-1:0]                 rel_valid  = `SLICE_PINS(rel_valid);
  wire [NUM_SLICES-1:0]                 ack_valid  = `SLICE_PINS(ack_valid);
  wire [NUM_SLICES-1:0]                 cfg_valid  = `SLICE_PINS(cfg_valid);
  wire [NUM_SLICES-1:0]                 cfg_rvalid = `SLICE_PINS(cfg_rvalid);
  wire [NUM_SLICES-1:0][CFG_DATA_W-1:0] cfg_rdata  = `SLICE_PINS(cfg_rdata);

  function automatic string unknown_core_controls();
    string found = "";
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if ($isunknown(desc_ready[slice])) found = {found, $sformatf(" desc%0d_ready", slice)};
      if ($isunknown(rel_valid[slice]))  found = {found, $sformatf(" u_slice%0d.rel_valid", slice)};
      if ($isunknown(rel_credit[slice])) found = {found, $sformatf(" u_slice%0d.rel_credit", slice)};
      if ($isunknown(ack_valid[slice]))  found = {found, $sformatf(" u_slice%0d.ack_valid", slice)};
      if ($isunknown(cfg_valid[slice]))  found = {found, $sformatf(" u_slice%0d.cfg_valid", slice)};
      if ($isunknown(cfg_rvalid[slice])) found = {found, $sformatf(" u_slice%0d.cfg_rvalid", slice)};
      if ($isunknown(cfg_rdata[slice]))  found = {found, $sformatf(" u_slice%0d.cfg_rdata", slice)};
    end
    for (int channel = 0; channel < 2; channel++)
      if ($isunknown(fab_req_valid[channel])) found = {found, $sformatf(" fab_req%0d_valid", channel)};
    if ($isunknown(fab_rsp_ready)) found = {found, " fab_rsp_ready"};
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
      $display("reset x: unknown in the first cycle:%s", found.len() > 100 ? {found.substr(0, 99), " ..."} : found);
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
