// Fabric pipeline model: two credited request channels and the response channel.
module pou_tb_fabric
  import pou_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  input  logic         req0_valid,
  input  logic [127:0] req0_data,
  output logic         req0_credit,
  input  logic         req1_valid,
  input  logic [127:0] req1_data,
  output logic         req1_credit,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data
);

  // SETTINGS (written by the tests)
  int       credit_total [2];          // receive buffer per channel
  bit       credit_hold [2];           // return no credit
  int       credit_gap [2];            // percent of cycles in which a due credit is held back
  bit       drain_hold [2];            // requests stay in the receive buffer
  int       delay_min;                 // response delay in cycles
  int       delay_max;
  bit       hold_all;                  // responses wait until released
  bit [31:0] hold_flush;               // per target
  bit [31:0] hold_commit;
  int       retry_percent;             // OK answered as RETRY
  logic [1:0] forced_flush [32][$];    // statuses for the next responses of a target
  logic [1:0] forced_commit [32][$];
  logic [63:0] extra [$];              // raw responses, offered ahead of the rest, even unrequested

  // STATE
  int       unit_credits [2];          // credits the unit holds
  int       buffered [2];
  int       to_return [2];
  bit       started;
  bit       seen_reset;                // nothing is judged before the first reset
  int       requests [2];
  int       responses;

  typedef struct {
    logic [1:0] kind;
    logic [4:0] target;
    logic [1:0] status;
    int         due;
  } pending_t;

  pending_t pending [$];
  bit       offering;

  // Settings as a test finds them; credit_total takes effect at the next reset.
  function automatic void default_settings();
    credit_total = '{FABRIC_CREDITS, FABRIC_CREDITS};
    credit_hold  = '{0, 0};
    credit_gap   = '{0, 0};
    drain_hold   = '{0, 0};
    delay_min    = 2;
    delay_max    = 12;
    hold_all     = 0;
    hold_flush   = '0;
    hold_commit  = '0;
    retry_percent = 0;
    /* verilator unroll_disable */
    for (int target = 0; target < 32; target++) begin
      forced_flush[target].delete();
      forced_commit[target].delete();
    end
    extra.delete();
  endfunction

  initial begin
    default_settings();
    unit_credits = '{0, 0};
    buffered     = '{0, 0};
    to_return    = '{0, 0};
    started      = 0;
    seen_reset   = 0;
    requests     = '{0, 0};
    responses    = 0;
    offering     = 0;
    req0_credit  = 0;
    req1_credit  = 0;
    rsp_valid    = 0;
    rsp_data     = '0;
  end

  function automatic int outstanding();
    return pending.size() + extra.size() + int'(offering);
  endfunction

  function automatic int held_count();
    int count;
    count = 0;
    /* verilator unroll_disable */
    foreach (pending[index])
      if (is_held(pending[index]))
        count++;
    return count;
  endfunction

  function automatic bit is_held(pending_t entry);
    if (hold_all)
      return 1;
    if (entry.kind == KIND_FLUSH)
      return hold_flush[entry.target];
    return hold_commit[entry.target];
  endfunction

  function automatic logic [1:0] status_for(logic [1:0] kind, logic [4:0] target);
    if (kind == KIND_FLUSH && forced_flush[target].size() > 0)
      return forced_flush[target].pop_front();
    if (kind == KIND_COMMIT && forced_commit[target].size() > 0)
      return forced_commit[target].pop_front();
    if (retry_percent > 0 && int'($urandom_range(99)) < retry_percent)
      return STATUS_RETRY;
    return STATUS_OK;
  endfunction

  task automatic take_request(int channel, logic [127:0] data);
    pending_t entry;
    requests[channel]++;
    if (unit_credits[channel] == 0)
      $error("fabric: request on channel %0d at cycle %0d without a credit", channel, cycle);
    else
      unit_credits[channel]--;
    buffered[channel]++;
    if (data[127:126] == KIND_FLUSH || data[127:126] == KIND_COMMIT) begin
      entry.kind   = data[127:126];
      entry.target = data[125:121];
      entry.status = STATUS_OK;
      entry.due    = cycle + delay_min + int'($urandom_range(delay_max - delay_min));
      pending.push_back(entry);
    end
  endtask

  // Offer the earliest due response that is not held; ties go either way.
  function automatic int pick_response();
    int best;
    best = -1;
    /* verilator unroll_disable */
    foreach (pending[index]) begin
      if (pending[index].due <= cycle && !is_held(pending[index])) begin
        if (best < 0 || pending[index].due < pending[best].due)
          best = index;
      end
    end
    return best;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Responses to requests from before the reset are dropped here.
      pending.delete();
      offering     <= 0;
      rsp_valid    <= 0;
      req0_credit  <= 0;
      req1_credit  <= 0;
      unit_credits = '{0, 0};
      buffered     = '{0, 0};
      to_return    = credit_total;
      started      = 0;
      seen_reset   = 1;
    end else if (seen_reset) begin
      int         index;
      logic [1:0] credit;

      // requests, checked against the credits the unit held before this edge
      if (req0_valid)
        take_request(0, req0_data);
      if (req1_valid)
        take_request(1, req1_data);

      // credits driven last cycle reach the unit at this edge
      if (req0_credit)
        unit_credits[0]++;
      if (req1_credit)
        unit_credits[1]++;

      // response accepted
      if (rsp_valid && rsp_ready) begin
        responses++;
        offering = 0;
      end
      if (rsp_ready)
        started = 1;

      // receive buffer drains
      /* verilator unroll_disable */
      for (int channel = 0; channel < 2; channel++) begin
        if (buffered[channel] > 0 && !drain_hold[channel]) begin
          buffered[channel]--;
          to_return[channel]++;
        end
      end

      // credit return
      credit = 2'b00;
      /* verilator unroll_disable */
      for (int channel = 0; channel < 2; channel++) begin
        if (started && to_return[channel] > 0 && !credit_hold[channel] &&
            int'($urandom_range(99)) >= credit_gap[channel]) begin
          credit[channel] = 1;
          to_return[channel]--;
        end
      end
      req0_credit <= credit[0];
      req1_credit <= credit[1];

      // next response
      if (!offering) begin
        index = pick_response();
        if (extra.size() > 0) begin
          rsp_valid <= 1;
          rsp_data  <= extra.pop_front();
          offering = 1;
        end else if (index >= 0) begin
          rsp_valid <= 1;
          // the status is chosen when the answer is offered, so that tests can inject it late
          rsp_data  <= response_word(pending[index].kind, pending[index].target,
                                     status_for(pending[index].kind, pending[index].target), {$urandom, $urandom});
          pending.delete(index);
          offering = 1;
        end else begin
          rsp_valid <= 0;
          rsp_data  <= {$urandom, $urandom};
        end
      end
    end
  end

endmodule
