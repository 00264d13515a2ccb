// ============================================================================
// own_queue.sv : store-and-forward queue of the port's own records
// ============================================================================
module own_queue #(
  parameter int RECORDS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  output logic         start_ready,
  input  logic         start_record,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_last,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [127:0] read_data,
  output logic         read_last,

  output logic         record_sent_pulse
);

  localparam int WORDS = rod_pkg::MAX_RECORD;
  localparam int COUNT_BITS = $clog2(RECORDS + 1);

  // ==========================================================================
  // Space reservation
  // ==========================================================================
  // A record takes its entry when it starts, so the formatter never has to
  // stop inside a record.
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;
  logic                  entry_freed;

  always_comb begin
    reserved_next = reserved;
    if (start_record & ~entry_freed) begin
      reserved_next = reserved + 1'b1;
    end else if (~start_record & entry_freed) begin
      reserved_next = reserved - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved    <= '0;
      start_ready <= 1'b0;
    end else begin
      reserved    <= reserved_next;
      start_ready <= reserved_next < COUNT_BITS'(RECORDS);
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [RECORDS-1:0] write_entry;
  logic [WORDS-1:0]   write_word;
  logic [RECORDS-1:0] entry_full;
  logic [RECORDS-1:0] entry_filled;
  logic [RECORDS-1:0] entry_emptied;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= RECORDS'(1);
      write_word  <= WORDS'(1);
    end else if (write_valid) begin
      if (write_last) begin
        write_entry <= {write_entry[RECORDS-2:0], write_entry[RECORDS-1]};
        write_word  <= WORDS'(1);
      end else begin
        write_word <= write_word << 1;
      end
    end
  end

  assign entry_filled = (write_valid & write_last) ? write_entry : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_full <= '0;
    end else begin
      entry_full <= (entry_full | entry_filled) & ~entry_emptied;
    end
  end

  // Storage, one clock gate per word. Each word is masked by its one-hot
  // read select here, and the terms are ORed below.
  logic [RECORDS-1:0] read_entry;
  logic [WORDS-1:0]   read_word;
  logic [128:0]       word_term [0:RECORDS-1][0:WORDS-1];

  for (genvar entry = 0; entry < RECORDS; entry++) begin : g_entry
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      logic         word_clk;
      logic [128:0] word_data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_valid & write_entry[entry] & write_word[word]),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data <= {write_last, write_data};
      end

      assign word_term[entry][word] = {129{read_entry[entry] & read_word[word]}} & word_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [128:0] selected;
  logic         available;
  logic         load;

  // One-hot AND-OR selection keeps the wide multiplexer shallow
  always_comb begin
    selected = '0;
    for (int entry = 0; entry < RECORDS; entry++) begin
      for (int word = 0; word < WORDS; word++) begin
        selected = selected | word_term[entry][word];
      end
    end
  end

  assign available = |(entry_full & read_entry);
  assign load      = available & (~read_valid | read_ready);

  assign entry_emptied = (load & selected[128]) ? read_entry : '0;
  assign entry_freed   = load & selected[128];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_entry <= RECORDS'(1);
      read_word  <= WORDS'(1);
    end else if (load) begin
      if (selected[128]) begin
        read_entry <= {read_entry[RECORDS-2:0], read_entry[RECORDS-1]};
        read_word  <= WORDS'(1);
      end else begin
        read_word <= read_word << 1;
      end
    end
  end

  // Output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= selected[127:0];
    read_last <= selected[128];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid        <= 1'b0;
      record_sent_pulse <= 1'b0;
    end else begin
      if (load) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
      record_sent_pulse <= read_valid & read_ready & read_last;
    end
  end

endmodule
