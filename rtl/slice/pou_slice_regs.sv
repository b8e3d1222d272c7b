// Configuration bus target of the slice: enable, sticky errors and occupancy counters.
module pou_slice_regs
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 24,
  localparam int COUNT_W = $clog2(OPEN_BARRIERS + 1)
) (
  input  logic                  clk,
  input  logic                  reset,

  // CONFIGURATION PINS
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  cfg_rvalid,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  // EVENTS AND COUNTS
  input  logic                  flush_error,
  input  logic                  commit_error,
  input  logic                  bad_desc,
  input  logic                  desc_accepted,
  input  logic [COUNT_W-1:0]    open_count,
  input  logic [SRAM_IDX_W:0]   held_count,

  output logic                  enable
);

  // PIN REGISTER
  logic                  cfg_valid_q;
  logic                  cfg_write_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [2:0]            cfg_wdata_q;

  always_ff @(posedge clk) begin
    cfg_valid_q <= cfg_valid;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[2:0];
  end

  logic register_write;

  assign register_write = cfg_valid_q & cfg_write_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
    end else if (register_write && cfg_addr_q == SLICE_REG_CTRL) begin
      enable <= cfg_wdata_q[0];
    end
  end

  // STATUS
  // An event in the cycle of a clearing write stays set.
  logic status_clear;
  logic flush_error_sticky;
  logic commit_error_sticky;
  logic bad_desc_sticky;

  assign status_clear = register_write & (cfg_addr_q == SLICE_REG_STATUS);

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_error_sticky  <= 1'b0;
      commit_error_sticky <= 1'b0;
      bad_desc_sticky     <= 1'b0;
    end else begin
      flush_error_sticky  <= flush_error | (flush_error_sticky & ~(status_clear & cfg_wdata_q[0]));
      commit_error_sticky <= commit_error | (commit_error_sticky & ~(status_clear & cfg_wdata_q[1]));
      bad_desc_sticky     <= bad_desc | (bad_desc_sticky & ~(status_clear & cfg_wdata_q[2]));
    end
  end

  // DESCRIPTOR COUNT
  logic [CFG_DATA_W-1:0] desc_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_count <= '0;
    end else begin
      desc_count <= desc_count + CFG_DATA_W'(desc_accepted);
    end
  end

  // READ
  logic [CFG_DATA_W-1:0] read_data;

  always_comb begin
    case (cfg_addr_q)
      SLICE_REG_CTRL:       read_data = CFG_DATA_W'(enable);
      SLICE_REG_STATUS:     read_data = CFG_DATA_W'({bad_desc_sticky, commit_error_sticky, flush_error_sticky});
      SLICE_REG_OPEN_COUNT: read_data = CFG_DATA_W'(open_count);
      SLICE_REG_HELD_COUNT: read_data = CFG_DATA_W'(held_count);
      SLICE_REG_DESC_COUNT: read_data = desc_count;
      SLICE_REG_WATERMARK:  read_data = '0;
      SLICE_REG_PARAMS:     read_data = {16'd0, 8'(STREAM_ENTRIES), 8'(OPEN_BARRIERS)};
      default:              read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= cfg_valid_q;
      cfg_rdata  <= (cfg_valid_q & ~cfg_write_q) ? read_data : '0;
    end
  end

endmodule
