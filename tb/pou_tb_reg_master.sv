// Register-port master: four-phase handshake in the clk_reg domain.
module pou_tb_reg_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  input  logic        ack,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  localparam int ACK_TIMEOUT = 200;    // clk_reg cycles, for accesses that a reset may stretch
  localparam int ACK_RISE    = 16;     // limits with neither domain in reset
  localparam int ACK_FALL    = 8;

  // Cycles from raising req to seeing ack, of the last access.
  int  last_latency;
  int  accesses;
  bit  aborted;
  bit  active;
  bit  check_enable;                   // protocol checks, once a reset has acted
  bit  timing_checks;                  // cleared by tests that reset a domain during accesses
  logic previous_req;
  logic previous_ack;

  initial begin
    req          = 0;
    write        = 0;
    address      = '0;
    write_data   = '0;
    last_latency = 0;
    accesses     = 0;
    aborted      = 0;
    active       = 0;
    check_enable = 0;
    timing_checks = 1;
    previous_req = 0;
    previous_ack = 0;
  end

  // A register-domain reset ends the master's access at once.
  always @(negedge rst_n) begin
    req     <= 0;
    aborted = active;
  end

  // Start an access without waiting for it; the reset tests use this.
  task automatic start(input logic is_write, input logic [15:0] where, input logic [31:0] data);
    @(posedge clk);
    while (!rst_n || ack)
      @(posedge clk);
    write      <= is_write;
    address    <= where;
    write_data <= is_write ? data : 32'($urandom);
    req        <= 1;
    active     = 1;
    aborted    = 0;
  endtask

  // Finish the access that start began; ok is 0 if a reset cut it off.
  task automatic finish(output logic [31:0] data, output bit ok);
    int waited;
    waited = 0;
    data   = '0;
    ok     = 0;
    while (!aborted) begin
      @(posedge clk);
      if (aborted)
        break;
      if (ack) begin
        data = read_data;
        ok   = 1;
        if (write && read_data != '0)
          $error("register port: reg_rdata %08h during the acknowledgment of a write", read_data);
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $error("register port: no acknowledgment for address 0x%04h after %0d clk_reg cycles", address, waited);
        break;
      end
    end
    last_latency = waited + 1;
    if (ok && timing_checks && last_latency > ACK_RISE)
      $error("register port: reg_ack rose %0d clk_reg cycles after reg_req (limit %0d)", last_latency, ACK_RISE);
    if (ok) begin
      req <= 0;
      waited = 0;
      while (!aborted) begin
        @(posedge clk);
        if (!ack)
          break;
        waited++;
        if (waited > ACK_TIMEOUT) begin
          $error("register port: acknowledgment for address 0x%04h never fell", address);
          break;
        end
      end
      if (timing_checks && waited + 1 > ACK_FALL)
        $error("register port: reg_ack fell %0d clk_reg cycles after reg_req (limit %0d)", waited + 1, ACK_FALL);
      accesses++;
    end
    active = 0;
  endtask

  task automatic access(input logic is_write, input logic [15:0] where, input logic [31:0] data_in,
                        output logic [31:0] data_out);
    bit ok;
    start(is_write, where, data_in);
    finish(data_out, ok);
    if (!ok)
      $error("register port: access to 0x%04h cut off by a reset", where);
  endtask

  // PROTOCOL CHECK
  // The acknowledgment rises only while a request stands and falls only once it is withdrawn.
  always @(posedge clk) begin
    if (check_enable && rst_n) begin
      if (ack && !previous_ack && !previous_req)
        $error("register port: reg_ack rose with no request");
      if (!ack && previous_ack && previous_req)
        $error("register port: reg_ack fell while reg_req was still high");
    end
    previous_req <= req;
    previous_ack <= ack;
  end

endmodule
