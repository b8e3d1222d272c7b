// Persist-ordering unit: eight slices in one row and the shared logic between them.
module pou_top
  import pou_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,

  // DESCRIPTORS
  input  logic                   desc0_valid,
  output logic                   desc0_ready,
  input  logic [DESC_W-1:0]      desc0_data,

  input  logic                   desc1_valid,
  output logic                   desc1_ready,
  input  logic [DESC_W-1:0]      desc1_data,

  input  logic                   desc2_valid,
  output logic                   desc2_ready,
  input  logic [DESC_W-1:0]      desc2_data,

  input  logic                   desc3_valid,
  output logic                   desc3_ready,
  input  logic [DESC_W-1:0]      desc3_data,

  input  logic                   desc4_valid,
  output logic                   desc4_ready,
  input  logic [DESC_W-1:0]      desc4_data,

  input  logic                   desc5_valid,
  output logic                   desc5_ready,
  input  logic [DESC_W-1:0]      desc5_data,

  input  logic                   desc6_valid,
  output logic                   desc6_ready,
  input  logic [DESC_W-1:0]      desc6_data,

  input  logic                   desc7_valid,
  output logic                   desc7_ready,
  input  logic [DESC_W-1:0]      desc7_data,

  // FABRIC REQUEST CHANNELS
  output logic                   fab_req0_valid,
  output logic [FAB_REQ_W-1:0]   fab_req0_data,
  input  logic                   fab_req0_credit,
  output logic                   fab_req1_valid,
  output logic [FAB_REQ_W-1:0]   fab_req1_data,
  input  logic                   fab_req1_credit,

  // FABRIC RESPONSE
  input  logic                   fab_rsp_valid,
  output logic                   fab_rsp_ready,
  input  logic [FAB_RSP_W-1:0]   fab_rsp_data,

  // REGISTER PORT
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0]  scan_in,    // the top's own chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0]  scan_out
);

  localparam int TOP_SCAN_LO = NUM_SLICES * SLICE_CHAINS;

  logic                                  rst_core_sync_n;
  logic                                  rst_core_stage_n;
  logic                                  rst_core_top_n;
  logic                                  rst_reg_sync_n;

  logic [NUM_SLICES-1:0]                 rel_valid;
  logic [NUM_SLICES-1:0][REL_W-1:0]      rel_data;
  logic [NUM_SLICES-1:0][1:0]            rel_credit;
  logic [NUM_SLICES-1:0]                 ack_valid;
  logic [NUM_SLICES-1:0]                 ack_kind;
  logic [NUM_SLICES-1:0][TARGET_W-1:0]   ack_target;
  logic [NUM_SLICES-1:0][1:0]            ack_status;
  logic [NUM_SLICES-1:0]                 cfg_valid;
  logic [NUM_SLICES-1:0]                 cfg_write;
  logic [NUM_SLICES-1:0][CFG_ADDR_W-1:0] cfg_addr;
  logic [NUM_SLICES-1:0][CFG_DATA_W-1:0] cfg_wdata;
  logic [NUM_SLICES-1:0]                 cfg_rvalid;
  logic [NUM_SLICES-1:0][CFG_DATA_W-1:0] cfg_rdata;

  logic [2*NUM_SLICES-1:0]               marker_valid;
  logic [2*NUM_SLICES-1:0]               marker_commit;
  logic [2*NUM_SLICES-1:0][TARGET_W-1:0] marker_target;
  logic [1:0]                            request_valid;
  logic [1:0][1:0]                       request_kind;
  logic [1:0][TARGET_W-1:0]              request_target;
  logic [1:0]                            request_grant;
  logic [1:0]                            fab_req_valid;
  logic [1:0][FAB_REQ_W-1:0]             fab_req_data;
  logic [1:0][5:0]                       credit_count;

  logic                                  response_valid;
  logic [1:0]                            response_kind;
  logic [TARGET_W-1:0]                   response_target;
  logic [1:0]                            response_status;
  logic                                  unexpected;

  logic                                  access_start;
  logic                                  access_write;
  logic [15:0]                           access_address;
  logic [CFG_DATA_W-1:0]                 access_wdata;
  logic                                  access_done;
  logic [CFG_DATA_W-1:0]                 access_rdata;

  // RESETS
  // The core reset reaches every register through the same number of stages. The stage register below feeds the
  // slices, which register it once more, and the top's own units take a second stage here.
  pou_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  pou_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  always_ff @(posedge clk_core) begin
    rst_core_stage_n <= rst_core_sync_n;
    rst_core_top_n   <= rst_core_stage_n;
  end

  // SLICES, WEST TO EAST
  pou_slice u_slice0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_stage_n),
    .desc_valid (desc0_valid),
    .desc_ready (desc0_ready),
    .desc_data  (desc0_data),
    .rel_valid  (rel_valid[0]),
    .rel_data   (rel_data[0]),
    .rel_credit (rel_credit[0]),
    .ack_valid  (ack_valid[0]),
    .ack_kind   (ack_kind[0]),
    .ack_target (ack_target[0]),
    .ack_status (ack_status[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  pou_slice u_slice1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_stage_n),
    .desc_valid (desc1_valid),
    .desc_ready (desc1_ready),
    .desc_data  (desc1_data),
    .rel_valid  (rel_valid[1]),
    .rel_data   (rel_data[1]),
    .rel_credit (rel_credit[1]),
    .ack_valid  (ack_valid[1]),
    .ack_kind   (ack_kind[1]),
    .ack_target (ack_target[1]),
    .ack_status (ack_status[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  pou_slice u_slice2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_stage_n),
    .desc_valid (desc2_valid),
    .desc_ready (desc2_ready),
    .desc_data  (desc2_data),
    .rel_valid  (rel_valid[2]),
    .rel_data   (rel_data[2]),
    .rel_credit (rel_credit[2]),
    .ack_valid  (ack_valid[2]),
    .ack_kind   (ack_kind[2]),
    .ack_target (ack_target[2]),
    .ack_status (ack_status[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  pou_slice u_slice3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_stage_n),
    .desc_valid (desc3_valid),
    .desc_ready (desc3_ready),
    .desc_data  (desc3_data),
    .rel_valid  (rel_valid[3]),
    .rel_data   (rel_data[3]),
    .rel_credit (rel_credit[3]),
    .ack_valid  (ack_valid[3]),
    .ack_kind   (ack_kind[3]),
    .ack_target (ack_target[3]),
    .ack_status (ack_status[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  pou_slice u_slice4 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_stage_n),
    .desc_valid (desc4_valid),
    .desc_ready (desc4_ready),
    .desc_data  (desc4_data),
    .rel_valid  (rel_valid[4]),
    .rel_data   (rel_data[4]),
    .rel_credit (rel_credit[4]),
    .ack_valid  (ack_valid[4]),
    .ack_kind   (ack_kind[4]),
    .ack_target (ack_target[4]),
    .ack_status (ack_status[4]),
    .cfg_valid  (cfg_valid[4]),
    .cfg_write  (cfg_write[4]),
    .cfg_addr   (cfg_addr[4]),
    .cfg_wdata  (cfg_wdata[4]),
    .cfg_rvalid (cfg_rvalid[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  pou_slice u_slice5 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_stage_n),
    .desc_valid (desc5_valid),
    .desc_ready (desc5_ready),
    .desc_data  (desc5_data),
    .rel_valid  (rel_valid[5]),
    .rel_data   (rel_data[5]),
    .rel_credit (rel_credit[5]),
    .ack_valid  (ack_valid[5]),
    .ack_kind   (ack_kind[5]),
    .ack_target (ack_target[5]),
    .ack_status (ack_status[5]),
    .cfg_valid  (cfg_valid[5]),
    .cfg_write  (cfg_write[5]),
    .cfg_addr   (cfg_addr[5]),
    .cfg_wdata  (cfg_wdata[5]),
    .cfg_rvalid (cfg_rvalid[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  pou_slice u_slice6 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_stage_n),
    .desc_valid (desc6_valid),
    .desc_ready (desc6_ready),
    .desc_data  (desc6_data),
    .rel_valid  (rel_valid[6]),
    .rel_data   (rel_data[6]),
    .rel_credit (rel_credit[6]),
    .ack_valid  (ack_valid[6]),
    .ack_kind   (ack_kind[6]),
    .ack_target (ack_target[6]),
    .ack_status (ack_status[6]),
    .cfg_valid  (cfg_valid[6]),
    .cfg_write  (cfg_write[6]),
    .cfg_addr   (cfg_addr[6]),
    .cfg_wdata  (cfg_wdata[6]),
    .cfg_rvalid (cfg_rvalid[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  pou_slice u_slice7 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_stage_n),
    .desc_valid (desc7_valid),
    .desc_ready (desc7_ready),
    .desc_data  (desc7_data),
    .rel_valid  (rel_valid[7]),
    .rel_data   (rel_data[7]),
    .rel_credit (rel_credit[7]),
    .ack_valid  (ack_valid[7]),
    .ack_kind   (ack_kind[7]),
    .ack_target (ack_target[7]),
    .ack_status (ack_status[7]),
    .cfg_valid  (cfg_valid[7]),
    .cfg_write  (cfg_write[7]),
    .cfg_addr   (cfg_addr[7]),
    .cfg_wdata  (cfg_wdata[7]),
    .cfg_rvalid (cfg_rvalid[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

  assign scan_out[SCAN_PORTS-1:TOP_SCAN_LO] = '0;

  // CENTRE QUEUES AND CHANNEL ARBITERS
  pou_fabric_arbiter u_fabric_arbiter (
    .clk            (clk_core),
    .rst_n          (rst_core_top_n),
    .scan_en        (scan_en),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_credit     (rel_credit),
    .marker_valid   (marker_valid),
    .marker_commit  (marker_commit),
    .marker_target  (marker_target),
    .request_valid  (request_valid),
    .request_kind   (request_kind),
    .request_target (request_target),
    .request_grant  (request_grant),
    .fab_req_valid  (fab_req_valid),
    .fab_req_data   (fab_req_data),
    .fab_req_credit ({fab_req1_credit, fab_req0_credit}),
    .credit_count   (credit_count)
  );

  assign fab_req0_valid = fab_req_valid[0];
  assign fab_req0_data  = fab_req_data[0];
  assign fab_req1_valid = fab_req_valid[1];
  assign fab_req1_data  = fab_req_data[1];

  // TARGET SEQUENCER
  pou_target_sequencer u_target_sequencer (
    .clk             (clk_core),
    .rst_n           (rst_core_top_n),
    .marker_valid    (marker_valid),
    .marker_commit   (marker_commit),
    .marker_target   (marker_target),
    .request_valid   (request_valid),
    .request_kind    (request_kind),
    .request_target  (request_target),
    .request_grant   (request_grant),
    .response_valid  (response_valid),
    .response_kind   (response_kind),
    .response_target (response_target),
    .response_status (response_status),
    .unexpected      (unexpected),
    .ack_valid       (ack_valid),
    .ack_kind        (ack_kind),
    .ack_target      (ack_target),
    .ack_status      (ack_status)
  );

  // FABRIC RESPONSE
  pou_response u_response (
    .clk             (clk_core),
    .rst_n           (rst_core_top_n),
    .rst_early_n     (rst_core_stage_n),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_data    (fab_rsp_data),
    .response_valid  (response_valid),
    .response_kind   (response_kind),
    .response_target (response_target),
    .response_status (response_status)
  );

  // REGISTER PORT
  pou_reg_port u_reg_port (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_sync_n),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_top_n),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // CONFIGURATION MASTER AND CHAIN
  pou_config_master u_config_master (
    .clk               (clk_core),
    .rst_n             (rst_core_top_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .unexpected        (unexpected),
    .response_accepted (response_valid),
    .credit_count      (credit_count)
  );

endmodule
