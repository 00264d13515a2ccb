// ============================================================================
// apb_slave.sv : APB side of the register bridge
// ============================================================================
module apb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request to the core side
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,

  // Response from the core side
  input  logic        response_toggle_async,
  input  logic [31:0] response_rdata_async,
  input  logic        response_error_async,

  // Reset handshake with the core side
  output logic        in_reset,
  output logic        reset_ack,
  input  logic        core_in_reset_async,
  input  logic        core_ack_async
);

  // ==========================================================================
  // Reset handshake
  // ==========================================================================
  // verilator lint_off UNUSEDSIGNAL
  logic core_in_reset;
  // verilator lint_on UNUSEDSIGNAL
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
  // Held request
  // ==========================================================================
  typedef enum logic [0:0] {
    IDLE,
    WAIT
  } state_t;

  state_t state;
  logic   loaded;
  logic   access;
  logic   request_load;
  logic   reject;
  logic   issue;

  assign access = psel & penable & ~pready & (state == IDLE);

  // The held request is loaded in the first cycle of a transfer, and never
  // while a request is in flight or this side is in reset. A setup phase
  // missed during reset is made up in the access phase.
  assign request_load = psel & ~pready & (state == IDLE) & ~loaded & ~reset & ~in_reset;

  always_ff @(posedge clk) begin
    if (reset | reject | issue) begin
      loaded <= 1'b0;
    end else if (request_load) begin
      loaded <= 1'b1;
    end
  end

  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (request_clock)
  );

  // Unaligned addresses and 0x100 to 0x7FF hold no registers
  logic request_unmapped;

  always_ff @(posedge request_clock) begin
    request_write    <= pwrite;
    request_address  <= paddr[11:2];
    request_wdata    <= pwdata;
    request_unmapped <= (paddr[1:0] != 2'd0) | (~paddr[11] & (paddr[10:8] != 3'd0));
  end

  // ==========================================================================
  // Response synchronizer
  // ==========================================================================
  logic response_toggle;

  sync_2ff u_response_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (response_toggle_async),
    .q     (response_toggle)
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  logic       answered;
  logic       abort;
  logic       busy_expired;
  logic [2:0] busy_cycles;

  // An access that finds the crossing busy waits up to 8 cycles for it to
  // free, then ends with an error. The count starts once this side's own
  // reset has passed the synchronizer.
  always_ff @(posedge clk) begin
    if (reset | ~access | ~blocked) begin
      busy_cycles <= 3'd0;
    end else begin
      busy_cycles <= busy_cycles + 3'd1;
    end
  end

  assign busy_expired = blocked & (busy_cycles == 3'd7);

  assign reject   = access & (busy_expired | (loaded & request_unmapped));
  assign issue    = access & loaded & ~blocked & ~request_unmapped;
  assign abort    = (state == WAIT) & blocked;
  assign answered = (state == WAIT) & ~blocked & (response_toggle == request_toggle);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (issue) begin
      state <= WAIT;
    end else if (abort | answered) begin
      state <= IDLE;
    end
  end

  // The toggle is crossing state: frozen in reset until the core side answers
  always_ff @(posedge clk) begin
    if (clear_own) begin
      request_toggle <= 1'b0;
    end else if (issue & ~reset) begin
      request_toggle <= ~request_toggle;
    end
  end

  // ==========================================================================
  // APB response registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= reject | abort | answered;
      pslverr <= reject | abort | (answered & response_error_async);
    end
  end

  logic read_load;
  logic read_clock;

  assign read_load = reset | reject | abort | answered;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (answered & ~reset & ~request_write & ~response_error_async) begin
      prdata <= response_rdata_async;
    end else begin
      prdata <= 32'd0;
    end
  end

endmodule
