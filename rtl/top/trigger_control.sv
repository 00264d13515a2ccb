// ============================================================================
// trigger_control.sv : token queue, delayed admission and trigger broadcast
// ============================================================================
module trigger_control
  import rod_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Token from the TTC side
  input  logic        token_toggle_async,
  input  logic [31:0] token_orbit_async,
  input  logic [11:0] token_bunch_async,
  output logic        token_ack,

  // Spy target to the TTC side
  output logic        target_toggle,
  output logic [31:0] target_orbit,
  output logic [11:0] target_bunch,
  output logic [11:0] target_spacing,
  output logic [15:0] target_count,
  input  logic        target_ack_async,

  // Firings dropped on the TTC side, Gray coded
  input  logic [15:0] drops_gray_async,

  // Reset handshake with the TTC side
  output logic        in_reset,
  output logic        reset_ack,
  input  logic        ttc_in_reset_async,
  input  logic        ttc_ack_async,

  // Ports
  input  logic [7:0]  capture_ready,
  output logic        trig_valid,
  output logic [15:0] trig_event,
  output logic [31:0] trig_orbit,
  output logic [11:0] trig_bunch,
  output logic [1:0]  trig_window,

  // Event builder
  output logic        admit_valid,
  output logic [15:0] admit_event,
  output logic [31:0] admit_orbit,
  output logic [11:0] admit_bunch,
  output logic [1:0]  admit_window,
  input  logic [4:0]  events_in_builder,
  input  logic [11:0] ring_free_words,
  input  logic        events_sent_pulse,
  input  logic        slot_mismatch_pulse,
  input  logic        flush_drop_pulse,

  // Configuration bus target
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err
);

  // Cycles between two admissions. Port capture_ready and the builder status
  // must show an admission within five cycles of it leaving this block.
  localparam int ADMIT_GAP = 8;

  // ==========================================================================
  // Reset handshake
  // ==========================================================================
  logic ttc_in_reset;
  logic clear_own;
  logic blocked;

  reset_handshake u_handshake (
    .clk                    (clk),
    .reset                  (reset),
    .partner_in_reset_async (ttc_in_reset_async),
    .partner_ack_async      (ttc_ack_async),
    .in_reset               (in_reset),
    .ack                    (reset_ack),
    .partner_in_reset       (ttc_in_reset),
    .clear_own              (clear_own),
    .blocked                (blocked)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [1:0]  window;
  logic [9:0]  link_latency;
  logic [31:0] spy_orbit;
  logic [11:0] spy_bunch;
  logic [11:0] spy_spacing;
  logic [15:0] spy_count;
  logic        spy_write;
  logic        spy_acknowledged;
  logic        spy_in_flight;
  logic [4:0]  builder_events;
  logic [11:0] builder_free_words;
  logic        ttc_drop_pulse;
  logic        queue_drop_pulse;
  logic        admit_drop_pulse;
  logic        token_pulse;

  top_registers u_registers (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_err             (cfg_err),
    .window              (window),
    .link_latency        (link_latency),
    .spy_orbit           (spy_orbit),
    .spy_bunch           (spy_bunch),
    .spy_spacing         (spy_spacing),
    .spy_count           (spy_count),
    .spy_write           (spy_write),
    .spy_acknowledged    (spy_acknowledged),
    .spy_in_flight       (spy_in_flight),
    .events_in_builder   (builder_events),
    .ring_free_words     (builder_free_words),
    .ttc_drop_pulse      (ttc_drop_pulse),
    .queue_drop_pulse    (queue_drop_pulse),
    .admit_drop_pulse    (admit_drop_pulse),
    .admit_pulse         (trig_valid),
    .events_sent_pulse   (events_sent_pulse),
    .token_pulse         (token_pulse),
    .slot_mismatch_pulse (slot_mismatch_pulse),
    .flush_drop_pulse    (flush_drop_pulse)
  );

  // ==========================================================================
  // Token reception
  // ==========================================================================
  logic        token_request;
  logic        token_accept;
  logic        token_clock;
  logic        token_arrived;
  logic [31:0] token_orbit;
  logic [11:0] token_bunch;

  sync_2ff u_token_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (token_toggle_async),
    .q     (token_request)
  );

  assign token_accept = ~reset & ~blocked & (token_request != token_ack);

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_accept),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (token_clock)
  );

  always_ff @(posedge token_clock) begin
    token_orbit <= token_orbit_async;
    token_bunch <= token_bunch_async;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_arrived <= 1'b0;
    end else begin
      token_arrived <= token_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_own) begin
      token_ack <= 1'b0;
    end else if (token_accept) begin
      token_ack <= ~token_ack;
    end
  end

  // ==========================================================================
  // Token queue with arrival times
  // ==========================================================================
  logic [15:0] now;
  logic        queue_full;
  logic        head_valid;
  logic [59:0] head_data;
  logic        take;

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  token_queue #(
    .WIDTH (60),
    .DEPTH (16)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (token_arrived),
    .push_data  ({token_orbit, token_bunch, now}),
    .pop        (take),
    .full       (queue_full),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      token_pulse      <= 1'b0;
      queue_drop_pulse <= 1'b0;
    end else begin
      token_pulse      <= token_arrived;
      queue_drop_pulse <= token_arrived & queue_full;
    end
  end

  // ==========================================================================
  // Admission delay, (LINK_LATENCY - 4) x 25 cycles
  // ==========================================================================
  logic [9:0]  lead_bunches;
  logic [15:0] delay;

  always_ff @(posedge clk) begin
    lead_bunches <= link_latency - 10'd4;
    delay        <= {2'd0, lead_bunches, 4'd0} + {3'd0, lead_bunches, 3'd0} + {6'd0, lead_bunches};
  end

  // ==========================================================================
  // Admission pipeline
  // ==========================================================================
  // Head entry, its age, then the due flag: three stages, so every decision
  // is followed by a hold-off that lets them refill with the new head.
  logic        head_valid_1;
  logic [31:0] head_orbit_1;
  logic [11:0] head_bunch_1;
  logic [15:0] head_stamp_1;
  logic        head_valid_2;
  logic [15:0] age_2;
  logic        due_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_1 <= 1'b0;
      head_valid_2 <= 1'b0;
      due_3        <= 1'b0;
    end else begin
      head_valid_1 <= head_valid & ~take;
      head_valid_2 <= head_valid_1 & ~take;
      due_3        <= head_valid_2 & ~take & (age_2 >= delay);
    end
  end

  always_ff @(posedge clk) begin
    head_orbit_1 <= head_data[59:28];
    head_bunch_1 <= head_data[27:16];
    head_stamp_1 <= head_data[15:0];
    age_2        <= now - head_stamp_1;
  end

  // Room in the ports and the builder, taken at one window value
  logic [7:0]  ports_ready;
  logic        room_3;
  logic [1:0]  window_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      ports_ready        <= 8'd0;
      builder_events     <= 5'd0;
      builder_free_words <= 12'd0;
      room_3             <= 1'b0;
      window_3           <= 2'd0;
    end else begin
      ports_ready        <= capture_ready;
      builder_events     <= events_in_builder;
      builder_free_words <= ring_free_words;
      room_3             <= (&ports_ready)
                          & (builder_events < 5'(EVENT_SLOTS))
                          & (builder_free_words >= {3'd0, region_words(window)});
      window_3           <= window;
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic [2:0] holdoff;
  logic       admit;

  assign take  = due_3 & (holdoff == 3'd0);
  assign admit = take & room_3;

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= 3'd0;
    end else if (take) begin
      holdoff <= 3'(ADMIT_GAP - 1);
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_drop_pulse <= 1'b0;
    end else begin
      admit_drop_pulse <= take & ~room_3;
    end
  end

  // ==========================================================================
  // Event numbers and the broadcast
  // ==========================================================================
  logic [15:0] event_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_number <= 16'd0;
    end else if (admit) begin
      event_number <= event_number + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      trig_valid  <= 1'b0;
      admit_valid <= 1'b0;
    end else begin
      trig_valid  <= admit;
      admit_valid <= admit;
    end
  end

  // Separate copies for the ports and for the builder
  logic admit_clock;

  clock_gate u_admit_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (admit_clock)
  );

  always_ff @(posedge admit_clock) begin
    trig_event   <= event_number;
    trig_orbit   <= head_orbit_1;
    trig_bunch   <= head_bunch_1;
    trig_window  <= window_3;
    admit_event  <= event_number;
    admit_orbit  <= head_orbit_1;
    admit_bunch  <= head_bunch_1;
    admit_window <= window_3;
  end

  // ==========================================================================
  // Spy target transfer
  // ==========================================================================
  // The target is sent after every write to it, and again after a TTC reset
  // if it was written since the last core reset.
  logic target_acked;
  logic target_pending;
  logic target_busy;
  logic target_launch;
  logic target_dirty;
  logic target_programmed;
  logic target_clock;

  sync_2ff u_target_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (target_ack_async),
    .q     (target_acked)
  );

  assign target_busy   = target_pending | (target_toggle != target_acked);
  assign target_launch = target_dirty & ~target_busy & ~blocked & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      target_programmed <= 1'b0;
    end else if (spy_write) begin
      target_programmed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      target_dirty <= 1'b0;
    end else if (ttc_in_reset) begin
      target_dirty <= target_programmed | spy_write;
    end else begin
      target_dirty <= spy_write | (target_dirty & ~target_launch);
    end
  end

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_launch),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (target_clock)
  );

  always_ff @(posedge target_clock) begin
    target_orbit   <= spy_orbit;
    target_bunch   <= spy_bunch;
    target_spacing <= spy_spacing;
    target_count   <= spy_count;
  end

  // The toggle moves one cycle after the held target
  always_ff @(posedge clk) begin
    if (clear_own | reset) begin
      target_pending <= 1'b0;
    end else begin
      target_pending <= target_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_own) begin
      target_toggle <= 1'b0;
    end else if (target_pending & ~reset & ~blocked) begin
      target_toggle <= ~target_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spy_acknowledged <= 1'b0;
      spy_in_flight    <= 1'b0;
    end else begin
      spy_acknowledged <= target_programmed & ~target_dirty & ~target_busy & ~blocked;
      spy_in_flight    <= target_dirty | target_busy;
    end
  end

  // ==========================================================================
  // TTC drop counter
  // ==========================================================================
  // One Gray bit moves per drop. Changes seen while the crossing is blocked
  // are the TTC side clearing its count, and are not drops.
  logic [15:0] drops_sync;
  logic [15:0] drops_seen;

  sync_2ff #(
    .WIDTH (16)
  ) u_drops_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (drops_gray_async),
    .q     (drops_sync)
  );

  always_ff @(posedge clk) begin
    drops_seen <= drops_sync;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ttc_drop_pulse <= 1'b0;
    end else begin
      ttc_drop_pulse <= ~blocked & (drops_sync != drops_seen);
    end
  end

endmodule
