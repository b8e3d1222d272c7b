// Persist-ordering slice: holds stores behind open barriers until their flushes and commits are acknowledged.
module pou_slice
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 24
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  // DESCRIPTORS
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [DESC_W-1:0]       desc_data,

  // RELEASE BUS
  output logic                    rel_valid,
  output logic [REL_W-1:0]        rel_data,
  input  logic [1:0]              rel_credit,

  // ACKNOWLEDGMENT
  input  logic                    ack_valid,
  input  logic                    ack_kind,
  input  logic [TARGET_W-1:0]     ack_target,
  input  logic [1:0]              ack_status,

  // CONFIGURATION BUS
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_wdata,
  output logic                    cfg_rvalid,
  output logic [CFG_DATA_W-1:0]   cfg_rdata,

  // SCAN
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int ROW_W   = $clog2(OPEN_BARRIERS);
  localparam int COUNT_W = $clog2(OPEN_BARRIERS + 1);

  // RESET REGISTER
  logic rst_core_q_n;
  logic reset;

  always_ff @(posedge clk_core) begin
    rst_core_q_n <= rst_core_n;
  end

  assign reset = ~rst_core_q_n;

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // INTERCONNECT
  logic                                     enable;
  logic                                     free_row_valid;
  logic [ROW_W-1:0]                         free_row;
  logic                                     hold_ready;
  logic [1:0]                               pass_ready;

  logic                                     close_fire;
  logic [ROW_W-1:0]                         close_row;
  logic [STREAM_IDX_W-1:0]                  close_stream;
  logic                                     close_stream_clear;
  logic                                     store_block_valid;
  logic [ROW_W-1:0]                         store_block_row;

  logic                                     alloc_valid;
  logic [OPEN_BARRIERS-1:0]                 alloc_onehot;
  logic                                     alloc_older_valid;
  logic [STREAM_IDX_W-1:0]                  alloc_stream;
  logic [NUM_TARGETS-1:0]                   alloc_mask;
  logic                                     alloc_older_open;
  logic [ROW_W-1:0]                         alloc_older_row;

  logic                                     hold_valid;
  logic [ROW_W-1:0]                         hold_row;
  logic [TARGET_W-1:0]                      hold_target;
  logic [RECORD_W-1:0]                      hold_record;

  logic                                     pass_valid;
  logic [TARGET_W-1:0]                      pass_target;
  logic [RECORD_W-1:0]                      pass_record;

  logic                                     desc_accepted;
  logic                                     bad_desc;

  logic [OPEN_BARRIERS-1:0]                 row_eligible;
  logic [OPEN_BARRIERS-1:0]                 row_empty_next;
  logic [OPEN_BARRIERS-1:0]                 row_error_hit;
  logic                                     flush_error;
  logic                                     commit_error;

  logic                                     marker_ready;
  logic                                     marker_valid;
  logic [1:0]                               marker_kind;
  logic [TARGET_W-1:0]                      marker_target;

  logic [OPEN_BARRIERS-1:0]                 row_complete;
  logic [OPEN_BARRIERS-1:0]                 row_list_nonzero;
  logic [OPEN_BARRIERS-1:0]                 row_list_single;
  logic [OPEN_BARRIERS-1:0]                 row_list_double;
  logic [OPEN_BARRIERS-1:0]                 row_append_nonempty;
  logic [OPEN_BARRIERS-1:0][SRAM_IDX_W-1:0] row_head;
  logic [OPEN_BARRIERS-1:0][TARGET_W-1:0]   row_head_target;
  logic [OPEN_BARRIERS-1:0][SRAM_IDX_W-1:0] row_tail;
  logic [OPEN_BARRIERS-1:0]                 row_queued;

  logic                                     append_done_valid;
  logic [ROW_W-1:0]                         append_done_row;
  logic [SRAM_IDX_W-1:0]                    append_done_index;
  logic [TARGET_W-1:0]                      append_done_target;
  logic                                     append_done_first;

  logic                                     walk_issue;
  logic [SRAM_IDX_W-1:0]                    walk_index;
  logic                                     walk_parity;
  logic                                     walk_data_valid;
  logic                                     walk_data_last;
  logic [ROW_W-1:0]                         walk_data_row;
  logic [SRAM_IDX_W-1:0]                    walk_data_index;
  logic [TARGET_W-1:0]                      walk_data_target;
  logic [1:0]                               walk_credit_ok;

  logic [RECORD_W-1:0]                      read_record;
  logic [SRAM_IDX_W-1:0]                    read_link;
  logic [TARGET_W-1:0]                      read_link_target;

  logic [COUNT_W-1:0]                       open_count;
  logic [SRAM_IDX_W:0]                      held_count;

  // INTAKE
  pou_intake #(
    .OPEN_BARRIERS (OPEN_BARRIERS)
  ) u_intake (
    .clk                (clk_core),
    .reset              (reset),
    .scan_en            (scan_en),
    .enable             (enable),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .free_row_valid     (free_row_valid),
    .free_row           (free_row),
    .hold_ready         (hold_ready),
    .pass_ready         (pass_ready),
    .close_fire         (close_fire),
    .close_row          (close_row),
    .close_stream       (close_stream),
    .close_stream_clear (close_stream_clear),
    .store_block_valid  (store_block_valid),
    .store_block_row    (store_block_row),
    .alloc_valid        (alloc_valid),
    .alloc_stream       (alloc_stream),
    .alloc_mask         (alloc_mask),
    .alloc_older_valid  (alloc_older_valid),
    .alloc_older_open   (alloc_older_open),
    .alloc_older_row    (alloc_older_row),
    .hold_valid         (hold_valid),
    .hold_row           (hold_row),
    .hold_target        (hold_target),
    .hold_record        (hold_record),
    .pass_valid         (pass_valid),
    .pass_target        (pass_target),
    .pass_record        (pass_record),
    .desc_accepted      (desc_accepted),
    .bad_desc           (bad_desc)
  );

  // BARRIER TABLE
  pou_barrier_table #(
    .OPEN_BARRIERS (OPEN_BARRIERS)
  ) u_barrier_table (
    .clk                (clk_core),
    .reset              (reset),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_stream       (alloc_stream),
    .alloc_older_valid  (alloc_older_valid),
    .alloc_older_open   (alloc_older_open),
    .alloc_older_row    (alloc_older_row),
    .free_row_valid     (free_row_valid),
    .free_row           (free_row),
    .alloc_onehot       (alloc_onehot),
    .row_empty_next     (row_empty_next),
    .row_error_hit      (row_error_hit),
    .row_eligible       (row_eligible),
    .append_valid       (append_done_valid),
    .append_row         (append_done_row),
    .append_index       (append_done_index),
    .append_target      (append_done_target),
    .append_first       (append_done_first),
    .walk_data_valid    (walk_data_valid),
    .walk_data_last     (walk_data_last),
    .walk_data_row      (walk_data_row),
    .walk_link          (read_link),
    .walk_link_target   (read_link_target),
    .row_queued         (row_queued),
    .row_complete       (row_complete),
    .row_list_nonzero   (row_list_nonzero),
    .row_list_single    (row_list_single),
    .row_list_double    (row_list_double),
    .row_append_nonempty (row_append_nonempty),
    .row_head           (row_head),
    .row_head_target    (row_head_target),
    .row_tail           (row_tail),
    .store_block_valid  (store_block_valid),
    .store_block_row    (store_block_row),
    .close_fire         (close_fire),
    .close_row          (close_row),
    .close_stream       (close_stream),
    .close_stream_clear (close_stream_clear),
    .open_count         (open_count)
  );

  // PENDING MATRIX
  pou_pending_matrix #(
    .OPEN_BARRIERS (OPEN_BARRIERS)
  ) u_pending_matrix (
    .clk            (clk_core),
    .reset          (reset),
    .ack_valid      (ack_valid),
    .ack_kind       (ack_kind),
    .ack_target     (ack_target),
    .ack_status     (ack_status),
    .alloc_onehot   (alloc_onehot),
    .alloc_mask     (alloc_mask),
    .row_eligible   (row_eligible),
    .row_empty_next (row_empty_next),
    .row_error_hit  (row_error_hit),
    .flush_error    (flush_error),
    .commit_error   (commit_error),
    .marker_ready   (marker_ready),
    .marker_valid   (marker_valid),
    .marker_kind    (marker_kind),
    .marker_target  (marker_target)
  );

  // WAITER LIST
  pou_waiter_list #(
    .OPEN_BARRIERS (OPEN_BARRIERS)
  ) u_waiter_list (
    .clk              (clk_core),
    .reset            (reset),
    .hold_valid       (hold_valid),
    .hold_row         (hold_row),
    .hold_target      (hold_target),
    .hold_record      (hold_record),
    .hold_ready       (hold_ready),
    .row_append_nonempty (row_append_nonempty),
    .row_tail         (row_tail),
    .row_queued       (row_queued),
    .append_done_valid  (append_done_valid),
    .append_done_row    (append_done_row),
    .append_done_index  (append_done_index),
    .append_done_target (append_done_target),
    .append_done_first  (append_done_first),
    .walk_issue       (walk_issue),
    .walk_index       (walk_index),
    .walk_data_valid  (walk_data_valid),
    .walk_data_index  (walk_data_index),
    .read_record      (read_record),
    .read_link        (read_link),
    .read_link_target (read_link_target),
    .held_count       (held_count)
  );

  // RELEASE WALKER
  pou_release_walker #(
    .OPEN_BARRIERS (OPEN_BARRIERS)
  ) u_release_walker (
    .clk              (clk_core),
    .reset            (reset),
    .row_complete     (row_complete),
    .row_list_nonzero (row_list_nonzero),
    .row_list_single  (row_list_single),
    .row_list_double  (row_list_double),
    .row_head         (row_head),
    .row_head_target  (row_head_target),
    .credit_ok        (walk_credit_ok),
    .append_done_valid (append_done_valid),
    .append_done_row  (append_done_row),
    .append_done_index (append_done_index),
    .append_done_target (append_done_target),
    .walk_issue       (walk_issue),
    .walk_index       (walk_index),
    .walk_parity      (walk_parity),
    .read_link        (read_link),
    .read_link_target (read_link_target),
    .walk_data_valid  (walk_data_valid),
    .walk_data_last   (walk_data_last),
    .walk_data_row    (walk_data_row),
    .walk_data_index  (walk_data_index),
    .walk_data_target (walk_data_target)
  );

  // RELEASE PORT
  pou_release_port u_release_port (
    .clk              (clk_core),
    .reset            (reset),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .rel_credit       (rel_credit),
    .pass_valid       (pass_valid),
    .pass_target      (pass_target),
    .pass_record      (pass_record),
    .pass_ready       (pass_ready),
    .marker_valid     (marker_valid),
    .marker_kind      (marker_kind),
    .marker_target    (marker_target),
    .marker_ready     (marker_ready),
    .walk_issue       (walk_issue),
    .walk_parity      (walk_parity),
    .walk_data_valid  (walk_data_valid),
    .walk_data_target (walk_data_target),
    .read_record      (read_record),
    .walk_credit_ok   (walk_credit_ok)
  );

  // REGISTERS
  pou_slice_regs #(
    .OPEN_BARRIERS (OPEN_BARRIERS)
  ) u_slice_regs (
    .clk           (clk_core),
    .reset         (reset),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .flush_error   (flush_error),
    .commit_error  (commit_error),
    .bad_desc      (bad_desc),
    .desc_accepted (desc_accepted),
    .open_count    (open_count),
    .held_count    (held_count),
    .enable        (enable)
  );

endmodule
