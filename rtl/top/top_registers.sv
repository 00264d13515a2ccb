// ============================================================================
// top_registers.sv : top configuration, status and counter registers
// ============================================================================
module top_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Configuration bus target
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  // Settings
  output logic [1:0]  window,
  output logic [9:0]  link_latency,
  output logic [31:0] spy_orbit,
  output logic [11:0] spy_bunch,
  output logic [11:0] spy_spacing,
  output logic [15:0] spy_count,
  output logic        spy_write,

  // Status
  input  logic        spy_acknowledged,
  input  logic        spy_in_flight,
  input  logic [4:0]  events_in_builder,
  input  logic [11:0] ring_free_words,

  // Counter and error events, one pulse each
  input  logic        ttc_drop_pulse,
  input  logic        queue_drop_pulse,
  input  logic        admit_drop_pulse,
  input  logic        admit_pulse,
  input  logic        events_sent_pulse,
  input  logic        token_pulse,
  input  logic        slot_mismatch_pulse,
  input  logic        flush_drop_pulse
);

  // ==========================================================================
  // Register map (word addresses)
  // ==========================================================================
  localparam logic [5:0] ADDR_ID              = 6'h00;
  localparam logic [5:0] ADDR_CONTROL         = 6'h01;
  localparam logic [5:0] ADDR_LINK_LATENCY    = 6'h02;
  localparam logic [5:0] ADDR_SPY_ORBIT       = 6'h03;
  localparam logic [5:0] ADDR_SPY_BUNCH       = 6'h04;
  localparam logic [5:0] ADDR_SPY_SPACING     = 6'h05;
  localparam logic [5:0] ADDR_SPY_COUNT       = 6'h06;
  localparam logic [5:0] ADDR_SPY_STATUS      = 6'h07;
  localparam logic [5:0] ADDR_TTC_DROPS       = 6'h08;
  localparam logic [5:0] ADDR_QUEUE_DROPS     = 6'h09;
  localparam logic [5:0] ADDR_ADMIT_DROPS     = 6'h0A;
  localparam logic [5:0] ADDR_EVENTS_ADMITTED = 6'h0B;
  localparam logic [5:0] ADDR_EVENTS_SENT     = 6'h0C;
  localparam logic [5:0] ADDR_TOKENS_RECEIVED = 6'h0D;
  localparam logic [5:0] ADDR_BUILDER_STATUS  = 6'h0E;
  localparam logic [5:0] ADDR_ERRORS          = 6'h0F;
  localparam logic [5:0] ADDR_COUNTER_CLEAR   = 6'h10;

  localparam logic [31:0] ID_VALUE = 32'h524F_4401;

  // Counter order
  localparam int COUNT_TTC_DROPS       = 0;
  localparam int COUNT_QUEUE_DROPS     = 1;
  localparam int COUNT_ADMIT_DROPS     = 2;
  localparam int COUNT_EVENTS_ADMITTED = 3;
  localparam int COUNT_EVENTS_SENT     = 4;
  localparam int COUNT_TOKENS_RECEIVED = 5;
  localparam int COUNTERS              = 6;

  // ==========================================================================
  // Request register
  // ==========================================================================
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= cfg_write;
    request_addr  <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // ==========================================================================
  // Decode and checks
  // ==========================================================================
  logic        readable;
  logic        writable;
  logic        value_legal;
  logic        access_legal;
  logic        write_accepted;
  logic [31:0] read_value;
  logic [15:0] counts [COUNTERS];
  logic [1:0]  errors;

  always_comb begin
    readable   = 1'b1;
    writable   = 1'b0;
    read_value = 32'd0;
    case (request_addr)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CONTROL:         begin
                              writable   = 1'b1;
                              read_value = {30'd0, window};
                            end
      ADDR_LINK_LATENCY:    begin
                              writable   = 1'b1;
                              read_value = {22'd0, link_latency};
                            end
      ADDR_SPY_ORBIT:       begin
                              writable   = 1'b1;
                              read_value = spy_orbit;
                            end
      ADDR_SPY_BUNCH:       begin
                              writable   = 1'b1;
                              read_value = {20'd0, spy_bunch};
                            end
      ADDR_SPY_SPACING:     begin
                              writable   = 1'b1;
                              read_value = {20'd0, spy_spacing};
                            end
      ADDR_SPY_COUNT:       begin
                              writable   = 1'b1;
                              read_value = {16'd0, spy_count};
                            end
      ADDR_SPY_STATUS:      read_value = {30'd0, spy_in_flight, spy_acknowledged};
      ADDR_TTC_DROPS:       read_value = {16'd0, counts[COUNT_TTC_DROPS]};
      ADDR_QUEUE_DROPS:     read_value = {16'd0, counts[COUNT_QUEUE_DROPS]};
      ADDR_ADMIT_DROPS:     read_value = {16'd0, counts[COUNT_ADMIT_DROPS]};
      ADDR_EVENTS_ADMITTED: read_value = {16'd0, counts[COUNT_EVENTS_ADMITTED]};
      ADDR_EVENTS_SENT:     read_value = {16'd0, counts[COUNT_EVENTS_SENT]};
      ADDR_TOKENS_RECEIVED: read_value = {16'd0, counts[COUNT_TOKENS_RECEIVED]};
      ADDR_BUILDER_STATUS:  read_value = {15'd0, ring_free_words, events_in_builder};
      ADDR_ERRORS:          begin
                              writable   = 1'b1;
                              read_value = {30'd0, errors};
                            end
      ADDR_COUNTER_CLEAR:   begin
                              readable = 1'b0;
                              writable = 1'b1;
                            end
      default:              readable = 1'b0;
    endcase
  end

  // Range checks on the whole written word
  always_comb begin
    case (request_addr)
      ADDR_LINK_LATENCY: value_legal = (request_wdata >= 32'd5) & (request_wdata <= 32'd1023);
      ADDR_SPY_BUNCH:    value_legal = (request_wdata <= 32'd3563);
      ADDR_SPY_SPACING:  value_legal = (request_wdata >= 32'd4) & (request_wdata <= 32'd3563);
      default:           value_legal = 1'b1;
    endcase
  end

  assign access_legal   = request_write ? (writable & value_legal) : readable;
  assign write_accepted = request_valid & request_write & access_legal;

  // ==========================================================================
  // Answer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= request_valid;
      cfg_err <= request_valid & ~access_legal;
    end
  end

  logic answer_clock;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (reset | request_write | ~access_legal) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================
  logic write_control;
  logic write_link_latency;
  logic write_spy_orbit;
  logic write_spy_bunch;
  logic write_spy_spacing;
  logic write_spy_count;
  logic write_errors;
  logic write_counter_clear;

  assign write_control       = write_accepted & (request_addr == ADDR_CONTROL);
  assign write_link_latency  = write_accepted & (request_addr == ADDR_LINK_LATENCY);
  assign write_spy_orbit     = write_accepted & (request_addr == ADDR_SPY_ORBIT);
  assign write_spy_bunch     = write_accepted & (request_addr == ADDR_SPY_BUNCH);
  assign write_spy_spacing   = write_accepted & (request_addr == ADDR_SPY_SPACING);
  assign write_spy_count     = write_accepted & (request_addr == ADDR_SPY_COUNT);
  assign write_errors        = write_accepted & (request_addr == ADDR_ERRORS);
  assign write_counter_clear = write_accepted & (request_addr == ADDR_COUNTER_CLEAR);

  always_ff @(posedge clk) begin
    if (reset) begin
      window       <= 2'd0;
      link_latency <= 10'd40;
      spy_bunch    <= 12'd0;
      spy_spacing  <= 12'd4;
      spy_count    <= 16'd1;
    end else begin
      if (write_control) begin
        window <= request_wdata[1:0];
      end
      if (write_link_latency) begin
        link_latency <= request_wdata[9:0];
      end
      if (write_spy_bunch) begin
        spy_bunch <= request_wdata[11:0];
      end
      if (write_spy_spacing) begin
        spy_spacing <= request_wdata[11:0];
      end
      if (write_spy_count) begin
        spy_count <= request_wdata[15:0];
      end
    end
  end

  logic orbit_clock;

  clock_gate u_orbit_gate (
    .clk         (clk),
    .enable      (write_spy_orbit),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (orbit_clock)
  );

  always_ff @(posedge orbit_clock) begin
    if (reset) begin
      spy_orbit <= 32'd0;
    end else begin
      spy_orbit <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spy_write <= 1'b0;
    end else begin
      spy_write <= write_spy_orbit | write_spy_bunch | write_spy_spacing | write_spy_count;
    end
  end

  // ==========================================================================
  // Counters: 16-bit, saturating, a clear wins over an increment
  // ==========================================================================
  logic [COUNTERS-1:0] increments;
  logic                clear_counters;

  always_ff @(posedge clk) begin
    if (reset) begin
      increments <= '0;
    end else begin
      increments[COUNT_TTC_DROPS]       <= ttc_drop_pulse;
      increments[COUNT_QUEUE_DROPS]     <= queue_drop_pulse;
      increments[COUNT_ADMIT_DROPS]     <= admit_drop_pulse;
      increments[COUNT_EVENTS_ADMITTED] <= admit_pulse;
      increments[COUNT_EVENTS_SENT]     <= events_sent_pulse;
      increments[COUNT_TOKENS_RECEIVED] <= token_pulse;
    end
  end

  // The clear is registered, since it reaches every counter bit
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= write_counter_clear & request_wdata[0];
    end
  end

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset | clear_counters) begin
        counts[counter] <= 16'd0;
      end else if (increments[counter] & (counts[counter] != 16'hFFFF)) begin
        counts[counter] <= counts[counter] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Error flags: sticky, write one to clear, a new error wins
  // ==========================================================================
  logic [1:0] error_events;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_events <= 2'd0;
    end else begin
      error_events <= {flush_drop_pulse, slot_mismatch_pulse};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= 2'd0;
    end else begin
      errors <= error_events | (errors & ~({2{write_errors}} & request_wdata[1:0]));
    end
  end

endmodule
