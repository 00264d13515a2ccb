// ============================================================================
// config_master.sv : core side of the register bridge
// ============================================================================
module config_master (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Request from the APB side
  input  logic             request_toggle_async,
  input  logic             request_write_async,
  input  logic [9:0]       request_address_async,
  input  logic [31:0]      request_wdata_async,

  // Response to the APB side
  output logic             response_toggle,
  output logic [31:0]      response_rdata,
  output logic             response_error,

  // Reset handshake with the APB side
  output logic             in_reset,
  output logic             reset_ack,
  input  logic             apb_in_reset_async,
  input  logic             apb_ack_async,

  // Configuration bus
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  output logic             top_cfg_req,
  input  logic             top_cfg_ack,
  input  logic [31:0]      top_cfg_rdata,
  input  logic             top_cfg_err,
  output logic [7:0]       port_cfg_req,
  input  logic [7:0]       port_cfg_ack,
  input  logic [7:0][31:0] port_cfg_rdata,
  input  logic [7:0]       port_cfg_err
);

  // ==========================================================================
  // Reset handshake
  // ==========================================================================
  // verilator lint_off UNUSEDSIGNAL
  logic apb_in_reset;
  // verilator lint_on UNUSEDSIGNAL
  logic clear_own;
  logic blocked;

  reset_handshake u_handshake (
    .clk                    (clk),
    .reset                  (reset),
    .partner_in_reset_async (apb_in_reset_async),
    .partner_ack_async      (apb_ack_async),
    .in_reset               (in_reset),
    .ack                    (reset_ack),
    .partner_in_reset       (apb_in_reset),
    .clear_own              (clear_own),
    .blocked                (blocked)
  );

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================
  logic request_toggle;

  sync_2ff u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request_toggle_async),
    .q     (request_toggle)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   accept;
  logic   target_ack;

  assign accept = (state == IDLE) & ~reset & ~blocked & (request_toggle != response_toggle);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ISSUE;
          end
        end
        ISSUE:   state <= WAIT;
        WAIT: begin
          if (target_ack) begin
            state <= DONE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Captured request, driving the configuration bus
  // ==========================================================================
  logic       request_clock;
  logic       target_top;
  logic [2:0] target_port;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    cfg_write   <= request_write_async;
    cfg_addr    <= request_address_async[5:0];
    cfg_wdata   <= request_wdata_async;
    target_top  <= ~request_address_async[9];
    target_port <= request_address_async[8:6];
  end

  // One request pulse to the addressed target
  always_ff @(posedge clk) begin
    if (reset) begin
      top_cfg_req  <= 1'b0;
      port_cfg_req <= 8'd0;
    end else begin
      top_cfg_req  <= (state == ISSUE) & target_top;
      port_cfg_req <= ((state == ISSUE) & ~target_top) ? (8'd1 << target_port) : 8'd0;
    end
  end

  // ==========================================================================
  // Answer from the target
  // ==========================================================================
  // The ports answer from far across the die, so the selected answer is
  // registered before it is used.
  logic [31:0] target_rdata;
  logic        target_err;

  always_ff @(posedge clk) begin
    if (reset) begin
      target_ack <= 1'b0;
    end else begin
      target_ack <= (state == WAIT) & (target_top ? top_cfg_ack : port_cfg_ack[target_port]);
    end
  end

  always_ff @(posedge clk) begin
    target_rdata <= target_top ? top_cfg_rdata : port_cfg_rdata[target_port];
    target_err   <= target_top ? top_cfg_err : port_cfg_err[target_port];
  end

  // ==========================================================================
  // Response to the APB side
  // ==========================================================================
  logic response_load;
  logic response_clock;

  assign response_load = (state == WAIT) & target_ack;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_rdata <= target_rdata;
    response_error <= target_err;
  end

  // The toggle moves one cycle after the response data, and is frozen in
  // reset until the APB side answers
  always_ff @(posedge clk) begin
    if (clear_own) begin
      response_toggle <= 1'b0;
    end else if ((state == DONE) & ~reset) begin
      response_toggle <= ~response_toggle;
    end
  end

endmodule
