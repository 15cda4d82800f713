// ============================================================================
// reset_check_tb.sv - control outputs known from reset on
// ============================================================================

`timescale 1ns / 1ps

module reset_check_tb;

  localparam real PERIOD = 0.941;
  localparam int  CHANNELS = 8;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        llr_ready;
  logic        reg_req;
  logic [15:0] reg_addr;

  wire  [CHANNELS-1:0] ready;
  wire                 llr_valid;
  wire  [511:0]        llr_data;
  wire  [15:0]         llr_tag;
  wire                 reg_ack;
  wire  [31:0]         reg_rdata;

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Every input other than the reset, llr_ready and the final register reads
  // is held at 0
  charr_llr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ch0_valid (1'b0), .ch0_data ('0), .ch0_tag ('0), .ch0_ready (ready[0]),
    .ch1_valid (1'b0), .ch1_data ('0), .ch1_tag ('0), .ch1_ready (ready[1]),
    .ch2_valid (1'b0), .ch2_data ('0), .ch2_tag ('0), .ch2_ready (ready[2]),
    .ch3_valid (1'b0), .ch3_data ('0), .ch3_tag ('0), .ch3_ready (ready[3]),
    .ch4_valid (1'b0), .ch4_data ('0), .ch4_tag ('0), .ch4_ready (ready[4]),
    .ch5_valid (1'b0), .ch5_data ('0), .ch5_tag ('0), .ch5_ready (ready[5]),
    .ch6_valid (1'b0), .ch6_data ('0), .ch6_tag ('0), .ch6_ready (ready[6]),
    .ch7_valid (1'b0), .ch7_data ('0), .ch7_tag ('0), .ch7_ready (ready[7]),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .llr_tag   (llr_tag),
    .llr_ready (llr_ready),
    .reg_req   (reg_req),
    .reg_write (1'b0),
    .reg_addr  (reg_addr),
    .reg_wdata ('0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // rst_n falls and rises at a falling clock edge. The reset takes effect at
  // the second rising edge after it falls and ends at the second after it
  // rises, and the outputs are sampled at each falling edge from the first
  // of these on.
  int  errors = 0;
  int  checked = 0;
  int  ready_cycle [CHANNELS];

  task automatic expect_known(string name, logic [511:0] value, int cycle, string phase);
    checked++;
    if ($isunknown(value)) begin
      if (errors < 20) begin
        $display("cycle %0d (%s): %s is unknown", cycle, phase, name);
      end
      errors++;
    end
  endtask

  task automatic expect_low(string name, logic value, int cycle);
    checked++;
    if (value !== 1'b0) begin
      if (errors < 20) begin
        $display("cycle %0d (in reset): %s is %b, not 0", cycle, name, value);
      end
      errors++;
    end
  endtask

  task automatic check_outputs(int cycle, bit in_reset);
    string phase;

    phase = in_reset ? "in reset" : "after reset";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_known($sformatf("ch%0d_ready", channel), ready[channel], cycle, phase);
      if (in_reset) begin
        expect_low($sformatf("ch%0d_ready", channel), ready[channel], cycle);
      end else if (ready_cycle[channel] < 0 && ready[channel] === 1'b1) begin
        ready_cycle[channel] = cycle;
      end
    end
    expect_known("llr_valid", llr_valid, cycle, phase);
    expect_known("reg_ack", reg_ack, cycle, phase);
    if (in_reset) begin
      expect_low("llr_valid", llr_valid, cycle);
      expect_low("reg_ack", reg_ack, cycle);
    end
    if (llr_valid === 1'b1) begin
      expect_known("llr_tag", llr_tag, cycle, phase);
      expect_known("llr_data", llr_data, cycle, phase);
    end
    if (reg_ack === 1'b1) begin
      expect_known("reg_rdata", reg_rdata, cycle, phase);
    end
  endtask

  // A read after reset, which must be answered within 16 cycles. Registers
  // that idle inputs never reach, such as the register port's own sequence,
  // are only seen through it.
  task automatic read_register(string name, logic [15:0] address, logic [31:0] expected,
                               logic [31:0] mask, inout int cycle);
    int waited;

    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      check_outputs(cycle, 1'b0);
      cycle++;
      waited++;
    end while (reg_ack !== 1'b1 && waited <= 16);
    checked++;
    if (reg_ack !== 1'b1) begin
      $display("cycle %0d: no acknowledge of a read of %s", cycle, name);
      errors++;
    end else if ((reg_rdata & mask) !== (expected & mask)) begin
      $display("cycle %0d: %s reads %h, expected %h under mask %h", cycle, name, reg_rdata,
               expected, mask);
      errors++;
    end
    @(negedge clk);
    check_outputs(cycle, 1'b0);
    cycle++;
    reg_req = 1'b0;
    repeat (2) begin
      @(negedge clk);
      check_outputs(cycle, 1'b0);
      cycle++;
    end
  endtask

  initial begin
    int preceding;
    int held;
    int after;
    int ready_value;
    int cycle;

    if (!$value$plusargs("llr_ready=%d", ready_value)) ready_value = 0;
    if (!$value$plusargs("before=%d", preceding)) preceding = 3;
    if (!$value$plusargs("held=%d", held)) held = 6;
    if (!$value$plusargs("after=%d", after)) after = 50;
    if (held < 2) begin
      $fatal(1, "the reset must be held for at least 2 cycles (+held=%0d)", held);
    end
    foreach (ready_cycle[channel]) ready_cycle[channel] = -1;

    llr_ready = ready_value[0];
    reg_req = 1'b0;
    reg_addr = '0;
    rst_n = 1'b1;
    repeat (preceding) @(negedge clk);
    rst_n = 1'b0;

    // Into reset
    repeat (2) @(posedge clk);
    for (cycle = 0; cycle < held; cycle++) begin
      @(negedge clk);
      check_outputs(cycle, 1'b1);
    end
    rst_n = 1'b1;

    // The reset ends at the second rising edge from here
    @(negedge clk);
    check_outputs(held, 1'b1);
    for (cycle = held + 1; cycle < held + 1 + after; cycle++) begin
      @(negedge clk);
      check_outputs(cycle, 1'b0);
    end

    // Register reads
    read_register("ERROR_COUNT", 16'h0001, 32'h0000_0000, 32'hFFFF_FFFF, cycle);
    read_register("EMIT_STATUS", 16'h0002, 32'h0000_0000, 32'h0000_0001, cycle);

    // Results
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("ch%0d_ready rises %0d cycles after rst_n rose", channel,
               ready_cycle[channel] < 0 ? -1 : ready_cycle[channel] - held + 1);
    end
    if (errors) begin
      $error("FAIL reset check, llr_ready %0d: %0d of %0d samples wrong", ready_value, errors, checked);
    end else begin
      $display("PASS reset check, llr_ready %0d: %0d samples right, outputs low in reset, reads answered",
               ready_value, checked);
    end
    $finish;
  end

endmodule
