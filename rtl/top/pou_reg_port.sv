// Register port in clk_reg and its four-phase crossing into clk_core.
module pou_reg_port (
  // REGISTER SIDE
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        access_start,
  output logic        access_write,      // held in clk_reg, steady while the request is up
  output logic [15:0] access_address,    // held in clk_reg, steady while the request is up
  output logic [31:0] access_wdata,      // held in clk_reg, steady while the request is up
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // Register-side states. SETTLE waits until the core side is out of reset and its acknowledgment is low, after a
  // register-side reset and after every access, so that no request can meet the acknowledgment of an earlier one.
  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    RELEASE
  } register_state_t;

  typedef enum logic [1:0] {
    WAIT,
    ACCESS,
    ACKNOWLEDGE
  } core_state_t;

  register_state_t register_state;
  core_state_t     core_state;

  logic        reg_req_q;
  logic        cross_request;    // clk_reg flop, crosses to clk_core
  logic        cross_ack;        // clk_core flop, crosses to clk_reg
  logic [31:0] core_rdata;       // clk_core flop, steady while cross_ack is high
  logic        request_seen;
  logic        ack_seen;
  logic        core_alive;
  logic        register_alive;
  logic        orphan;

  // SYNCHRONIZERS
  pou_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .async_in (cross_ack),
    .sync_out (ack_seen)
  );

  pou_sync #(.WIDTH(1)) u_core_alive_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .async_in (rst_core_n),
    .sync_out (core_alive)
  );

  pou_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (cross_request),
    .sync_out (request_seen)
  );

  pou_sync #(.WIDTH(1)) u_register_alive_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (rst_reg_n),
    .sync_out (register_alive)
  );

  // REGISTER SIDE
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_req_q      <= 1'b0;
      reg_ack        <= 1'b0;
      cross_request  <= 1'b0;
      register_state <= SETTLE;
    end else begin
      reg_req_q <= reg_req;
      case (register_state)
        SETTLE: begin
          if (core_alive && !ack_seen) begin
            register_state <= IDLE;
          end
        end
        IDLE: begin
          if (reg_req_q) begin
            cross_request  <= 1'b1;
            register_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_alive && ack_seen) begin
            reg_ack        <= 1'b1;
            cross_request  <= 1'b0;
            register_state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!reg_req_q) begin
            reg_ack        <= 1'b0;
            register_state <= SETTLE;
          end
        end
        default: begin
          register_state <= SETTLE;
        end
      endcase
    end
  end

  // Captured request and returned data, without reset
  always_ff @(posedge clk_reg) begin
    if (register_state == IDLE && reg_req_q) begin
      access_write   <= reg_write;
      access_address <= reg_addr;
      access_wdata   <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (register_state == REQUEST && core_alive && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // CORE SIDE
  // An access in flight when the register side is seen in reset is finished but never acknowledged (orphan), so
  // its result cannot answer a request made after that reset.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_start <= 1'b0;
      cross_ack    <= 1'b0;
      orphan       <= 1'b0;
      core_state   <= WAIT;
    end else begin
      access_start <= 1'b0;
      case (core_state)
        WAIT: begin
          if (request_seen && register_alive) begin
            access_start <= 1'b1;
            orphan       <= 1'b0;
            core_state   <= ACCESS;
          end
        end
        ACCESS: begin
          if (!register_alive) begin
            orphan <= 1'b1;
          end
          if (access_done) begin
            if (orphan || !register_alive) begin
              core_state <= WAIT;
            end else begin
              cross_ack  <= 1'b1;
              core_state <= ACKNOWLEDGE;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen || !register_alive) begin
            cross_ack  <= 1'b0;
            core_state <= WAIT;
          end
        end
        default: begin
          core_state <= WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == ACCESS && access_done && !orphan && register_alive) begin
      core_rdata <= access_rdata;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      assert (!(access_done && core_state != ACCESS))
        else $error("register port: completion without an access");
    end
  end

endmodule
