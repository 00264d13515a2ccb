// ============================================================================
// ttc_timing.sv : TTC counters, spy arm and match, trigger tokens
// ============================================================================
module ttc_timing (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // TTC pins
  input  logic        ttc_bunch_marker,
  input  logic        ttc_orbit_reset,
  input  logic        ttc_spy_command,

  // Token to the core side
  output logic        token_toggle,
  output logic [31:0] token_orbit,
  output logic [11:0] token_bunch,
  input  logic        token_ack_async,

  // Spy target from the core side
  input  logic        target_toggle_async,
  input  logic [31:0] target_orbit_async,
  input  logic [11:0] target_bunch_async,
  input  logic [11:0] target_spacing_async,
  input  logic [15:0] target_count_async,
  output logic        target_ack,

  // Firings dropped at the token crossing
  output logic [15:0] drops_gray,

  // Reset handshake with the core side
  output logic        in_reset,
  output logic        reset_ack,
  input  logic        core_in_reset_async,
  input  logic        core_ack_async
);

  localparam logic [11:0] LAST_BUNCH = 12'd3563;

  // ==========================================================================
  // Reset handshake
  // ==========================================================================
  logic core_in_reset;
  logic clear_own;
  logic blocked;

  reset_handshake u_handshake (
    .clk                    (clk),
    .reset                  (reset),
    .partner_in_reset_async (core_in_reset_async),
    .partner_ack_async      (core_ack_async),
    .in_reset               (in_reset),
    .ack                    (reset_ack),
    .partner_in_reset       (core_in_reset),
    .clear_own              (clear_own),
    .blocked                (blocked)
  );

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  logic bunch_marker;
  logic orbit_reset;
  logic spy_command;

  always_ff @(posedge clk) begin
    if (reset) begin
      bunch_marker <= 1'b0;
      orbit_reset  <= 1'b0;
      spy_command  <= 1'b0;
    end else begin
      bunch_marker <= ttc_bunch_marker;
      orbit_reset  <= ttc_orbit_reset;
      spy_command  <= ttc_spy_command;
    end
  end

  // ==========================================================================
  // Bunch and orbit counters
  // ==========================================================================
  logic [11:0] bunch;
  logic [31:0] orbit;

  always_ff @(posedge clk) begin
    if (reset | bunch_marker | (bunch == LAST_BUNCH)) begin
      bunch <= 12'd0;
    end else begin
      bunch <= bunch + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | orbit_reset) begin
      orbit <= 32'd0;
    end else if (bunch_marker) begin
      orbit <= orbit + 32'd1;
    end
  end

  // ==========================================================================
  // Spy target copy
  // ==========================================================================
  logic        target_toggle;
  logic        target_load;
  logic        copy_valid;
  logic        copy_clock;
  logic [31:0] copy_orbit;
  logic [11:0] copy_bunch;
  logic [11:0] copy_spacing;
  logic [15:0] copy_count;

  sync_2ff u_target_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (target_toggle_async),
    .q     (target_toggle)
  );

  assign target_load = ~reset & ~blocked & (target_toggle != target_ack);

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (target_load),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_orbit   <= target_orbit_async;
    copy_bunch   <= target_bunch_async;
    copy_spacing <= target_spacing_async;
    copy_count   <= target_count_async;
  end

  // The copy is invalid after a reset of either side until it is sent again
  always_ff @(posedge clk) begin
    if (reset | core_in_reset) begin
      copy_valid <= 1'b0;
    end else if (target_load) begin
      copy_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_own) begin
      target_ack <= 1'b0;
    end else if (target_load) begin
      target_ack <= ~target_ack;
    end
  end

  // ==========================================================================
  // Spy arm and match
  // ==========================================================================
  // The first firing waits for the target orbit and bunch. Later firings
  // count spacing crossings from the one before, so that a run goes on
  // whatever the spacing of the orbit markers: a bunch number computed
  // past the end of a short orbit would never come.
  logic        armed;
  logic        arm;
  logic        first;
  logic        due;
  logic        fire;
  logic [31:0] target_orbit;
  logic [11:0] target_bunch;
  logic [11:0] gap;
  logic [15:0] remaining;

  // A command while armed restarts from the target and wins over a match
  assign arm  = spy_command & copy_valid;
  assign due  = first ? ((orbit == target_orbit) & (bunch == target_bunch)) : (gap == 12'd0);
  assign fire = armed & due & ~arm;

  always_ff @(posedge clk) begin
    if (reset | core_in_reset) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= (copy_count != 16'd0);
    end else if (fire) begin
      armed <= (remaining != 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      first        <= 1'b1;
      target_orbit <= copy_orbit;
      target_bunch <= copy_bunch;
      remaining    <= copy_count;
    end else if (fire) begin
      first     <= 1'b0;
      gap       <= copy_spacing - 12'd1;
      remaining <= remaining - 16'd1;
    end else if (armed & ~first) begin
      gap <= gap - 12'd1;
    end
  end

  // ==========================================================================
  // Token crossing
  // ==========================================================================
  logic token_ack;
  logic token_pending;
  logic token_busy;
  logic token_send;
  logic token_clock;

  sync_2ff u_token_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (token_ack_async),
    .q     (token_ack)
  );

  assign token_busy = blocked | token_pending | (token_toggle != token_ack);
  assign token_send = fire & ~token_busy;

  // The token is loaded one cycle before its toggle moves
  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_send),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (token_clock)
  );

  always_ff @(posedge token_clock) begin
    token_orbit <= orbit;
    token_bunch <= bunch;
  end

  always_ff @(posedge clk) begin
    if (clear_own | reset) begin
      token_pending <= 1'b0;
    end else begin
      token_pending <= token_send;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_own) begin
      token_toggle <= 1'b0;
    end else if (token_pending & ~reset & ~blocked) begin
      token_toggle <= ~token_toggle;
    end
  end

  // ==========================================================================
  // Drop counter
  // ==========================================================================
  // Binary count and its Gray image move together; only the Gray image
  // crosses. Like the toggles it is crossing state, cleared by the handshake.
  logic [15:0] drops;
  logic [15:0] drops_next;

  assign drops_next = drops + 16'd1;

  always_ff @(posedge clk) begin
    if (clear_own) begin
      drops      <= 16'd0;
      drops_gray <= 16'd0;
    end else if (fire & token_busy & ~reset) begin
      drops      <= drops_next;
      drops_gray <= drops_next ^ (drops_next >> 1);
    end
  end

endmodule
