// Register decode, the registered configuration chain along the corridor and the top's own registers.
module pou_config_master
  import pou_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // ACCESS FROM THE REGISTER PORT
  input  logic                                  access_start,
  input  logic                                  access_write,      // steady from before access_start until done
  input  logic [15:0]                           access_address,    // steady from before access_start until done
  input  logic [CFG_DATA_W-1:0]                 access_wdata,      // steady from before access_start until done
  output logic                                  access_done,
  output logic [CFG_DATA_W-1:0]                 access_rdata,

  // CONFIGURATION BUS TO THE SLICES
  output logic [NUM_SLICES-1:0]                 cfg_valid,
  output logic [NUM_SLICES-1:0]                 cfg_write,
  output logic [NUM_SLICES-1:0][CFG_ADDR_W-1:0] cfg_addr,
  output logic [NUM_SLICES-1:0][CFG_DATA_W-1:0] cfg_wdata,
  input  logic [NUM_SLICES-1:0]                 cfg_rvalid,
  input  logic [NUM_SLICES-1:0][CFG_DATA_W-1:0] cfg_rdata,

  // TOP REGISTER SOURCES
  input  logic                                  unexpected,
  input  logic                                  response_accepted,
  input  logic [1:0][5:0]                       credit_count
);

  // Taps 1 to 9 along the corridor from the west end: slices 0 to 3, the centre with the top's registers, then
  // slices 4 to 7. Stage 0 is the master's own register.
  localparam int TAPS   = NUM_SLICES + 1;
  localparam int CENTRE = NUM_SLICES / 2 + 1;
  localparam int UNIT_W = 4;

  function automatic int tap_unit(input int tap);
    if (tap < CENTRE) begin
      return tap - 1;
    end else if (tap == CENTRE) begin
      return int'(UNIT_TOP);
    end else begin
      return tap - 2;
    end
  endfunction

  logic [TAPS:0]                 forward_write;
  logic [TAPS:0][CFG_ADDR_W-1:0] forward_addr;
  logic [TAPS:0][CFG_DATA_W-1:0] forward_wdata;
  logic [TAPS-1:0]               forward_valid;
  logic [TAPS-1:0][UNIT_W-1:0]   forward_unit;
  logic [TAPS:1]                 hit;
  logic [TAPS+1:1]               return_valid;
  logic [TAPS+1:1][CFG_DATA_W-1:0] return_data;
  logic [TAPS:1]                 source_valid;
  logic [TAPS:1][CFG_DATA_W-1:0] source_data;
  logic                          mapped;
  logic                          local_done;

  // MASTER STAGE
  // Unmapped accesses never enter the chain and complete in the next cycle with read data 0.
  assign mapped = access_address[15:12] == 4'd0 && access_address[11:8] <= UNIT_TOP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid[0] <= 1'b0;
      local_done       <= 1'b0;
    end else begin
      forward_valid[0] <= access_start && mapped;
      local_done       <= access_start && !mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      forward_write[0] <= access_write;
      forward_unit[0]  <= access_address[11:8];
      forward_addr[0]  <= access_address[CFG_ADDR_W-1:0];
      forward_wdata[0] <= access_wdata;
    end
  end

  // FORWARD CHAIN
  // Each tap registers the bus for the next one and decodes its own select into a register, so the slice's pins
  // are driven straight from flops.
  for (genvar tap = 1; tap <= TAPS; tap++) begin : g_forward
    localparam int UNIT = tap_unit(tap);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit[tap] <= 1'b0;
      end else begin
        hit[tap] <= forward_valid[tap-1] && forward_unit[tap-1] == UNIT_W'(UNIT);
      end
    end

    always_ff @(posedge clk) begin
      forward_write[tap] <= forward_write[tap-1];
      forward_addr[tap]  <= forward_addr[tap-1];
      forward_wdata[tap] <= forward_wdata[tap-1];
    end

    if (tap < TAPS) begin : g_pass
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          forward_valid[tap] <= 1'b0;
        end else begin
          forward_valid[tap] <= forward_valid[tap-1];
        end
      end

      always_ff @(posedge clk) begin
        forward_unit[tap] <= forward_unit[tap-1];
      end
    end

    if (tap != CENTRE) begin : g_slice_pins
      assign cfg_valid[UNIT]    = hit[tap];
      assign cfg_write[UNIT]    = forward_write[tap];
      assign cfg_addr[UNIT]     = forward_addr[tap];
      assign cfg_wdata[UNIT]    = forward_wdata[tap];
      assign source_valid[tap]  = cfg_rvalid[UNIT];
      assign source_data[tap]   = cfg_rdata[UNIT];
    end
  end

  // RETURN CHAIN
  // Only the selected unit answers, and every other source is zero, so each tap simply ORs its source into the
  // data coming from the east. The data registers are flushed to zero by the slices during reset.
  assign return_valid[TAPS+1] = 1'b0;
  assign return_data[TAPS+1]  = '0;

  for (genvar tap = 1; tap <= TAPS; tap++) begin : g_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid[tap] <= 1'b0;
      end else begin
        return_valid[tap] <= return_valid[tap+1] || source_valid[tap];
      end
    end

    always_ff @(posedge clk) begin
      return_data[tap] <= return_data[tap+1] | source_data[tap];
    end
  end

  assign access_done  = return_valid[1] || local_done;
  assign access_rdata = return_data[1];

  // TOP REGISTERS
  // They answer in the cycle of their tap's select. A new unexpected response wins over a clear in the same cycle.
  logic                  top_hit;
  logic                  top_write;
  logic [CFG_ADDR_W-1:0] top_addr;
  logic                  top_clear;
  logic                  unexpected_flag;
  logic [31:0]           response_count;
  logic [CFG_DATA_W-1:0] top_read;

  assign top_hit   = hit[CENTRE];
  assign top_write = forward_write[CENTRE];
  assign top_addr  = forward_addr[CENTRE];
  assign top_clear = forward_wdata[CENTRE][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_flag <= 1'b0;
    end else if (unexpected) begin
      unexpected_flag <= 1'b1;
    end else if (top_hit && top_write && top_addr == TOP_REG_STATUS && top_clear) begin
      unexpected_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= '0;
    end else if (response_accepted) begin
      response_count <= response_count + 1'b1;
    end
  end

  always_comb begin
    case (top_addr)
      TOP_REG_STATUS:    top_read = {31'd0, unexpected_flag};
      TOP_REG_CREDIT0:   top_read = {26'd0, credit_count[0]};
      TOP_REG_CREDIT1:   top_read = {26'd0, credit_count[1]};
      TOP_REG_RSP_COUNT: top_read = response_count;
      default:           top_read = '0;
    endcase
  end

  assign source_valid[CENTRE] = top_hit;
  assign source_data[CENTRE]  = (top_hit && !top_write) ? top_read : '0;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(return_valid[TAPS:1] | hit) <= 1)
        else $error("configuration chain: more than one access in flight");
    end
  end

endmodule
