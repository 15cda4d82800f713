// ============================================================================
// sram_256x64.v - plane memory wrapper, 256 words of 64 bits
// ============================================================================

module sram_256x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data,
  output wire        clock_enable
);

  wire macro_clk;
  wire macro_enable;

  // Held off in shift so that scan never disturbs the contents
  assign macro_enable = chip_enable & ~scan_en;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  assign clock_enable = macro_enable;

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
