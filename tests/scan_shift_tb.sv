// ============================================================================
// scan_shift_tb.sv - scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 2;
`endif

  localparam real PERIOD = 10.0;
  localparam int  REPEATS = 16;
  localparam int  RUN = 32;
  localparam int  PATTERN = 4 * REPEATS + 2 * RUN;
  localparam int  REPORTED = 4;

  logic              clk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Functional inputs are held at 0, in reset
`ifdef SCAN_TOP
  charr_llr dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .ch0_valid (1'b0), .ch0_data ('0), .ch0_tag ('0), .ch0_ready (),
    .ch1_valid (1'b0), .ch1_data ('0), .ch1_tag ('0), .ch1_ready (),
    .ch2_valid (1'b0), .ch2_data ('0), .ch2_tag ('0), .ch2_ready (),
    .ch3_valid (1'b0), .ch3_data ('0), .ch3_tag ('0), .ch3_ready (),
    .ch4_valid (1'b0), .ch4_data ('0), .ch4_tag ('0), .ch4_ready (),
    .ch5_valid (1'b0), .ch5_data ('0), .ch5_tag ('0), .ch5_ready (),
    .ch6_valid (1'b0), .ch6_data ('0), .ch6_tag ('0), .ch6_ready (),
    .ch7_valid (1'b0), .ch7_data ('0), .ch7_tag ('0), .ch7_ready (),
    .llr_valid (),
    .llr_data  (),
    .llr_tag   (),
    .llr_ready (1'b0),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  llr_bank dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .in_valid   (1'b0),
    .in_data    ('0),
    .in_slot    ('0),
    .in_plane   ('0),
    .in_word    ('0),
    .in_ready   (),
    .cmd_valid  (1'b0),
    .cmd_op     (1'b0),
    .cmd_slot   ('0),
    .cmd_page   ('0),
    .cmd_die    ('0),
    .cfg_valid  (1'b0),
    .cfg_addr   ('0),
    .cfg_data   ('0),
    .emit_hold  (1'b0),
    .llr_valid  (),
    .llr_data   (),
    .hist_valid (),
    .hist_count (),
    .slot_full  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Chains and pattern
  // ==========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [PATTERN];
  bit stream [CHAINS][PATTERN];
  int mismatches [CHAINS];
  int first_defined [CHAINS];

  task automatic read_chains();
    string file;
    int    handle;
    int    index;
    int    inverted;

    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open chain file %s", file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", index, length[chain], inverted) != 3 || index != chain) begin
        $fatal(1, "chain file %s has no line for chain %0d", file, chain);
      end
      invert[chain] = inverted[0];
    end
    $fclose(handle);
  endtask

  // 0011 repeated, then a run of ones and a run of zeros, so that no shift
  // of the pattern matches itself. Chain c gets it rotated by c bits, so
  // that chains which cross or share an input also fail.
  task automatic make_pattern();
    for (int position = 0; position < PATTERN; position++) begin
      if (position < 4 * REPEATS) begin
        pattern[position] = position[1];
      end else begin
        pattern[position] = (position < 4 * REPEATS + RUN);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < PATTERN; position++) begin
        stream[chain][position] = pattern[(position + chain) % PATTERN];
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The input changes and the output is sampled a quarter period after the
  // falling edge, so the bit presented to rising edge k must appear before
  // rising edge k + length. A bank chain ends in a lock-up latch that opens at
  // the falling edge, so a strobe at that edge would race it. The input is
  // unknown until the pattern starts, so the first defined output also
  // measures the length.
  initial begin
    int longest;
    int failed;
    bit expected;

    scan_en = 1'b1;
    scan_in = 'x;
    read_chains();
    make_pattern();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_defined[chain] = -1;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_defined[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_defined[chain] = cycle;
        end
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = stream[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORTED) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = (cycle < PATTERN) ? stream[chain][cycle] : 1'b0;
      end
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit wrong;

      wrong = mismatches[chain] != 0 || first_defined[chain] != length[chain];
      $display("%s chain %0d: length %0d, output %s, first defined output at cycle %0d, %0d of %0d bits wrong",
               wrong ? "FAIL" : "PASS", chain, length[chain], invert[chain] ? "inverted" : "true",
               first_defined[chain], mismatches[chain], PATTERN);
      failed += wrong;
    end
    if (failed) begin
      $error("%0d of %0d scan chains failed", failed, CHAINS);
    end else begin
      $display("all %0d scan chains shift correctly", CHAINS);
    end
    $finish;
  end

endmodule
