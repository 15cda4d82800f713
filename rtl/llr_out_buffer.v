// ============================================================================
// llr_out_buffer.v - four-word LLR output buffer and emission hold
// ============================================================================

module llr_out_buffer (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         start,
  input  wire [5:0]   start_id,

  input  wire         push,
  input  wire [511:0] push_data,

  output wire         llr_valid,
  output wire [511:0] llr_data,
  output wire [15:0]  llr_tag,
  input  wire         llr_ready,

  output reg          hold,
  output reg          last_taken
);

  localparam [9:0] LAST_WORD = 10'd287;

  // Head register drives the port, three more entries queue behind it
  reg          head_valid;
  reg  [527:0] head_entry;
  reg  [527:0] queue0;
  reg  [527:0] queue1;
  reg  [527:0] queue2;
  reg  [1:0]   read_pointer;
  reg  [1:0]   write_pointer;
  reg  [1:0]   queue_count;

  reg  [5:0]   word_id;
  reg  [9:0]   word_index;

  reg  [527:0] queue_head;

  wire [527:0] incoming;
  wire         pop;
  wire         head_open;
  wire         queue_empty;
  wire         head_load;
  wire         queue_read;
  wire         queue_write;
  wire [2:0]   occupancy;
  wire         head_clk;
  wire         queue0_clk;
  wire         queue1_clk;
  wire         queue2_clk;
  wire         id_clk;

  assign incoming = {word_id, word_index, push_data};

  assign llr_valid = head_valid & reset_n;
  assign llr_data = head_entry[511:0];
  assign llr_tag = head_entry[527:512];

  // llr_ready only reaches the pointers and the clock gate enables
  assign pop = llr_valid & llr_ready;
  assign head_open = ~head_valid | pop;
  assign queue_empty = (queue_count == 2'd0);
  assign head_load = head_open & (~queue_empty | push);
  assign queue_read = head_open & ~queue_empty;
  assign queue_write = push & ~(head_open & queue_empty);

  always @(*) begin
    case (read_pointer)
      2'd0:    queue_head = queue0;
      2'd1:    queue_head = queue1;
      default: queue_head = queue2;
    endcase
  end

  // ==========================================================================
  // Pointers and hold
  // ==========================================================================

  assign occupancy = {2'b00, head_valid} + {1'b0, queue_count};

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid    <= 1'b0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      queue_count   <= 2'd0;
      hold          <= 1'b0;
      last_taken    <= 1'b0;
    end else begin
      head_valid <= ~head_open | ~queue_empty | push;
      if (queue_read) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (queue_write) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_read};

      // The hold reaches the bank ports and gather registers one cycle after
      // this register, so one more word can arrive after it rises. It is
      // raised while the buffer could hold three words next cycle, counting
      // no pop, so llr_ready stays out of this path.
      hold <= (occupancy + {2'b00, push}) >= 3'd3;

      last_taken <= pop & (head_entry[521:512] == LAST_WORD);
    end
  end

  // ==========================================================================
  // Tag
  // ==========================================================================

  always @(posedge clk) begin
    if (!reset_n) begin
      word_index <= 10'd0;
    end else if (start) begin
      word_index <= 10'd0;
    end else if (push) begin
      word_index <= word_index + 10'd1;
    end
  end

  clock_gate u_id_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (id_clk)
  );

  always @(posedge id_clk) begin
    word_id <= start_id;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_queue0_gate (
    .clk         (clk),
    .enable      (queue_write & (write_pointer == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (queue0_clk)
  );

  clock_gate u_queue1_gate (
    .clk         (clk),
    .enable      (queue_write & (write_pointer == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (queue1_clk)
  );

  clock_gate u_queue2_gate (
    .clk         (clk),
    .enable      (queue_write & (write_pointer == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (queue2_clk)
  );

  always @(posedge head_clk) begin
    head_entry <= queue_empty ? incoming : queue_head;
  end

  always @(posedge queue0_clk) begin
    queue0 <= incoming;
  end

  always @(posedge queue1_clk) begin
    queue1 <= incoming;
  end

  always @(posedge queue2_clk) begin
    queue2 <= incoming;
  end

endmodule
