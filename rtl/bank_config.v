// ============================================================================
// bank_config.v - region maps, LLR table memory and active copies
// ============================================================================

module bank_config (
  input  wire         clk,
  input  wire         gate_clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         cfg_valid,
  input  wire [8:0]   cfg_address,
  input  wire [31:0]  cfg_data,
  input  wire         start,
  input  wire [1:0]   start_page,
  input  wire [5:0]   start_die,
  input  wire         table_second_read,
  input  wire         table_low_load,
  input  wire         table_high_load,
  output reg  [159:0] region_map,
  output wire [127:0] llr_table,
  output wire         clock_enable
);

  localparam PAGES = 3;
  localparam WORDS = 8;

  wire        map_write;
  wire        table_low_write;
  wire        table_high_write;
  wire        table_busy;
  wire        table_write_request;
  wire        table_write;
  wire        table_enable;
  wire [6:0]  table_address;
  wire [63:0] table_read_data;
  wire [19:0] map_word;
  wire [159:0] page_map;
  wire [PAGES*WORDS-1:0] word_enables;
  wire        table_clock_enable;

  wire stage_clk;
  wire die_clk;
  wire map_clk;
  wire table_low_clk;
  wire table_high_clk;

  wire [160*PAGES-1:0] maps;
  reg  [31:0]  low_half;
  reg  [63:0]  table_low;
  reg  [63:0]  table_high;
  reg  [5:0]   second_die;
  reg          table_pending;

  genvar page;
  genvar word;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  assign map_write        = cfg_valid & cfg_address[8];
  assign table_low_write  = cfg_valid & ~cfg_address[8] & ~cfg_address[0];
  assign table_high_write = cfg_valid & ~cfg_address[8] & cfg_address[0];

  // --------------------------------------------------------------------------
  // Region maps
  // --------------------------------------------------------------------------

  assign map_word = reset ? 20'd0 : {cfg_data[28:24], cfg_data[20:16], cfg_data[12:8], cfg_data[4:0]};

  generate
    for (page = 0; page < PAGES; page = page + 1) begin : g_page
      for (word = 0; word < WORDS; word = word + 1) begin : g_word
        wire       word_clk;
        wire       word_enable;
        reg [19:0] entries;

        assign word_enable = reset | (map_write & (cfg_address[4:3] == page) & (cfg_address[2:0] == word));

        clock_gate u_word_gate (
          .clk         (gate_clk),
          .enable      (word_enable),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always @(posedge word_clk) begin
          entries <= map_word;
        end

        assign maps[160*page + 20*word +: 20] = entries;
        assign word_enables[WORDS*page + word] = word_enable;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Table half-word staging
  // --------------------------------------------------------------------------

  clock_gate u_stage_gate (
    .clk         (gate_clk),
    .enable      (table_low_write),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    low_half <= cfg_data;
  end

  // --------------------------------------------------------------------------
  // Table memory
  // --------------------------------------------------------------------------

  // A high-half write that meets one of the two start reads waits in the
  // pending flag. Its address and data stay in the configuration port
  // register, which holds them until the next write at least four cycles on.
  assign table_busy          = start | table_second_read;
  assign table_write_request = table_high_write | table_pending;
  assign table_write         = table_write_request & ~table_busy;
  assign table_enable        = table_busy | table_write;

  assign table_address = start ? {start_die, 1'b0} : (table_second_read ? {second_die, 1'b1} : cfg_address[7:1]);

  // Pending flag, on the ungated clock
  always @(posedge clk) begin
    if (reset) begin
      table_pending <= 1'b0;
    end else begin
      table_pending <= table_write_request & table_busy;
    end
  end

  clock_gate u_die_gate (
    .clk         (gate_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (die_clk)
  );

  always @(posedge die_clk) begin
    second_die <= start_die;
  end

  sram_128x64 u_table_memory (
    .clk          (gate_clk),
    .scan_en      (scan_en),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   ({cfg_data, low_half}),
    .read_data    (table_read_data),
    .clock_enable (table_clock_enable)
  );

  // --------------------------------------------------------------------------
  // Active map and table
  // --------------------------------------------------------------------------

  // Page type 3 reads the map of page type 2
  assign page_map = start_page[1] ? maps[479:320] : (start_page[0] ? maps[319:160] : maps[159:0]);

  clock_gate u_map_gate (
    .clk         (gate_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always @(posedge map_clk) begin
    region_map <= page_map;
  end

  clock_gate u_table_low_gate (
    .clk         (gate_clk),
    .enable      (table_low_load),
    .test_enable (scan_en),
    .gated_clk   (table_low_clk)
  );

  always @(posedge table_low_clk) begin
    table_low <= table_read_data;
  end

  clock_gate u_table_high_gate (
    .clk         (gate_clk),
    .enable      (table_high_load),
    .test_enable (scan_en),
    .gated_clk   (table_high_clk)
  );

  always @(posedge table_high_clk) begin
    table_high <= table_read_data;
  end

  assign llr_table = {table_high, table_low};

  // --------------------------------------------------------------------------
  // Root gate enable
  // --------------------------------------------------------------------------

  // The die and map gates share start
  assign clock_enable = (|word_enables) | table_low_write | start | table_low_load | table_high_load
                      | table_clock_enable;

endmodule
