// Fabric response port: registers each response and hands it to the sequencer.
module pou_response
  import pou_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_early_n,    // the stage that rst_n is registered from

  // FABRIC RESPONSE
  input  logic                 fab_rsp_valid,
  output logic                 fab_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FAB_RSP_W-1:0] fab_rsp_data,    // bits below the status are not used
  /* verilator lint_on UNUSEDSIGNAL */

  // TO THE SEQUENCER
  output logic                 response_valid,
  output logic [1:0]           response_kind,
  output logic [TARGET_W-1:0]  response_target,
  output logic [1:0]           response_status
);

  localparam int KIND_HI   = FAB_RSP_W - 1;
  localparam int TARGET_HI = KIND_HI - 2;
  localparam int STATUS_HI = TARGET_HI - TARGET_W;

  logic [1:0] status_q;

  // READY
  // Ready is a second copy of the unit's own reset stage, so it is low in exactly the cycles whose closing edge
  // resets the response register. No response is taken and then lost to the reset.
  always_ff @(posedge clk) begin
    fab_rsp_ready <= rst_early_n;
  end

  // RESPONSE REGISTER
  // The reset alone drops a response offered while ready is low, since both come from the same stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fab_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_kind   <= fab_rsp_data[KIND_HI -: 2];
    response_target <= fab_rsp_data[TARGET_HI -: TARGET_W];
    status_q        <= fab_rsp_data[STATUS_HI -: 2];
  end

  // The reserved status is treated as ERROR.
  assign response_status = (status_q == 2'b11) ? STATUS_ERROR : status_q;

endmodule
