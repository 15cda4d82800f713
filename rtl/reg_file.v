// ============================================================================
// reg_file.v - register port, error count and configuration stage
// ============================================================================

module reg_file (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output reg  [31:0] reg_rdata,

  output reg         command_valid,
  output reg  [1:0]  command_type,
  input  wire        command_done,
  input  wire [2:0]  command_outcome,
  input  wire [95:0] slot_status,
  input  wire [2:0]  emit_status,

  input  wire [15:0] drop,

  output reg         bus_write,
  output reg  [15:0] bus_addr,
  output reg  [31:0] bus_wdata,
  input  wire [31:0] window_rdata,
  input  wire [31:0] proposal_rdata,
  input  wire [31:0] histogram_rdata,

  output reg         cfg_stage_valid,
  output reg  [8:0]  cfg_stage_addr,
  output reg  [31:0] cfg_stage_data
);

  localparam [31:0] ID_VALUE = 32'h4C4C0010;

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] ACCESS  = 3'd1;
  localparam [2:0] REPLY   = 3'd2;
  localparam [2:0] COMMAND = 3'd3;
  localparam [2:0] RELEASE = 3'd4;

  reg         req_q;
  reg         write_q;
  reg  [15:0] addr_q;
  reg  [31:0] wdata_q;
  reg         ack_q;
  reg  [2:0]  phase;

  reg  [4:0]  drop_total;
  reg  [31:0] error_count;

  reg  [31:0] local_rdata;
  reg  [4:0]  drop_sum;

  wire        input_clk;
  wire        cfg_clk;
  wire        is_command;
  wire        is_table;
  wire        is_map;
  wire        cfg_write;
  wire        error_clear;
  wire [32:0] error_sum;

  integer source;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  assign is_command = write_q & (addr_q == 16'h0010 || addr_q == 16'h0011 || addr_q == 16'h0012);

  always @(posedge clk) begin
    if (!reset_n) begin
      phase         <= IDLE;
      ack_q         <= 1'b0;
      command_valid <= 1'b0;
      command_type  <= 2'd0;
      bus_write     <= 1'b0;
    end else begin
      ack_q         <= 1'b0;
      command_valid <= 1'b0;
      bus_write     <= 1'b0;
      case (phase)
        IDLE: begin
          if (req_q) begin
            command_valid <= is_command;
            command_type  <= addr_q[1:0];
            bus_write     <= write_q & ~is_command;
            phase         <= is_command ? COMMAND : ACCESS;
          end
        end
        ACCESS: begin
          phase <= REPLY;
        end
        REPLY: begin
          ack_q <= 1'b1;
          phase <= RELEASE;
        end
        COMMAND: begin
          if (command_done) begin
            ack_q <= 1'b1;
            phase <= RELEASE;
          end
        end
        default: begin
          if (!req_q) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign reg_ack = ack_q & reset_n;

  // North strip bus, held for the whole request
  always @(posedge clk) begin
    if (phase == IDLE && req_q) begin
      bus_addr  <= addr_q;
      bus_wdata <= wdata_q;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always @(*) begin
    local_rdata = 32'd0;
    case (bus_addr)
      16'h0000: local_rdata = ID_VALUE;
      16'h0001: local_rdata = error_count;
      16'h0002: local_rdata = {29'd0, emit_status};
      16'h0020: local_rdata = slot_status[31:0];
      16'h0021: local_rdata = slot_status[63:32];
      16'h0022: local_rdata = slot_status[95:64];
      default:  local_rdata = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      reg_rdata <= 32'd0;
    end else if (phase == REPLY) begin
      reg_rdata <= write_q ? 32'd0 : (local_rdata | window_rdata | proposal_rdata | histogram_rdata);
    end else if (phase == COMMAND && command_done) begin
      reg_rdata <= {29'd0, command_outcome};
    end
  end

  // ==========================================================================
  // Error count
  // ==========================================================================

  always @(*) begin
    drop_sum = 5'd0;
    for (source = 0; source < 16; source = source + 1) begin
      drop_sum = drop_sum + {4'd0, drop[source]};
    end
  end

  assign error_clear = (phase == REPLY) & write_q & (bus_addr == 16'h0001);
  assign error_sum = {1'b0, error_count} + {28'd0, drop_total};

  always @(posedge clk) begin
    if (!reset_n) begin
      drop_total  <= 5'd0;
      error_count <= 32'd0;
    end else begin
      drop_total <= drop_sum;
      if (error_clear) begin
        error_count <= 32'd0;
      end else if (error_sum[32]) begin
        error_count <= 32'hFFFFFFFF;
      end else begin
        error_count <= error_sum[31:0];
      end
    end
  end

  // ==========================================================================
  // Configuration stage
  // ==========================================================================

  // Loaded with the acknowledge, one register ahead of the broadcast, as the
  // start command is, so a write acknowledged before an emit reaches the
  // banks before its start.
  assign is_table = (bus_addr[15:8] == 8'h10);
  assign is_map = (bus_addr[15:5] == 11'h088) & (bus_addr[4:3] != 2'd3);
  assign cfg_write = (phase == REPLY) & write_q & (is_table | is_map);

  always @(posedge clk) begin
    if (!reset_n) begin
      cfg_stage_valid <= 1'b0;
    end else begin
      cfg_stage_valid <= cfg_write;
    end
  end

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_write),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    cfg_stage_addr <= is_map ? {4'b1000, bus_addr[4:0]} : {1'b0, bus_addr[7:0]};
    cfg_stage_data <= bus_wdata;
  end

endmodule
