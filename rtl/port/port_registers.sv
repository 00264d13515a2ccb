// ============================================================================
// port_registers.sv : port configuration and status registers
// ============================================================================
module port_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  port_index,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  input  logic [3:0]  link_locked,
  input  logic [3:0]  link_bunch_valid,
  input  logic [3:0]  align_error_pulse,
  input  logic        incomplete_pulse,
  input  logic        record_sent_pulse,
  output logic [15:0] capture_timeout
);

  // Word addresses
  localparam logic [5:0] ADDR_PORT_ID            = 6'h00;
  localparam logic [5:0] ADDR_LINK_STATUS        = 6'h01;
  localparam logic [5:0] ADDR_ALIGN_ERRORS_01    = 6'h02;
  localparam logic [5:0] ADDR_ALIGN_ERRORS_23    = 6'h03;
  localparam logic [5:0] ADDR_CAPTURE_TIMEOUT    = 6'h04;
  localparam logic [5:0] ADDR_INCOMPLETE_RECORDS = 6'h05;
  localparam logic [5:0] ADDR_RECORDS_SENT       = 6'h06;
  localparam logic [5:0] ADDR_COUNTER_CLEAR      = 6'h07;

  localparam logic [15:0] TIMEOUT_RESET = 16'd1000;
  localparam logic [31:0] TIMEOUT_MIN   = 32'd64;
  localparam logic [31:0] TIMEOUT_MAX   = 32'd65535;

  // ==========================================================================
  // Request registers
  // ==========================================================================
  // The pins are taken in every cycle, with neither enable nor reset, so that
  // no pin reaches a gate before its register. The bridge holds the fields
  // until the answer, and the reset is applied behind the register.
  logic        request_seen;
  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    request_seen  <= cfg_req;
    request_write <= cfg_write;
    request_addr  <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  assign request = request_seen & ~reset;

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic timeout_legal;
  logic write_timeout;
  logic write_clear;
  logic request_error;

  assign timeout_legal = (request_wdata >= TIMEOUT_MIN) & (request_wdata <= TIMEOUT_MAX);

  always_comb begin
    request_error = 1'b0;
    case (request_addr)
      ADDR_PORT_ID,
      ADDR_LINK_STATUS,
      ADDR_ALIGN_ERRORS_01,
      ADDR_ALIGN_ERRORS_23,
      ADDR_INCOMPLETE_RECORDS,
      ADDR_RECORDS_SENT: begin
        request_error = request_write;
      end
      ADDR_CAPTURE_TIMEOUT: begin
        request_error = request_write & ~timeout_legal;
      end
      ADDR_COUNTER_CLEAR: begin
        request_error = ~request_write;
      end
      default: begin
        request_error = 1'b1;
      end
    endcase
  end

  assign write_timeout = request & request_write & ~request_error & (request_addr == ADDR_CAPTURE_TIMEOUT);
  assign write_clear   = request & request_write & (request_addr == ADDR_COUNTER_CLEAR);

  // ==========================================================================
  // Registers and counters
  // ==========================================================================
  logic        clear_align;
  logic        clear_incomplete;
  logic        clear_sent;
  logic [15:0] align_errors [0:3];
  logic [15:0] incomplete_records;
  logic [15:0] records_sent;

  assign clear_align      = write_clear & request_wdata[0];
  assign clear_incomplete = write_clear & request_wdata[1];
  assign clear_sent       = write_clear & request_wdata[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_timeout <= TIMEOUT_RESET;
    end else if (write_timeout) begin
      capture_timeout <= request_wdata[15:0];
    end
  end

  // Saturating counters: a clear wins over an increment in the same cycle
  for (genvar link = 0; link < 4; link++) begin : g_align
    always_ff @(posedge clk) begin
      if (reset | clear_align) begin
        align_errors[link] <= 16'd0;
      end else if (align_error_pulse[link] & (align_errors[link] != 16'hFFFF)) begin
        align_errors[link] <= align_errors[link] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear_incomplete) begin
      incomplete_records <= 16'd0;
    end else if (incomplete_pulse & (incomplete_records != 16'hFFFF)) begin
      incomplete_records <= incomplete_records + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear_sent) begin
      records_sent <= 16'd0;
    end else if (record_sent_pulse & (records_sent != 16'hFFFF)) begin
      records_sent <= records_sent + 16'd1;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_addr)
      ADDR_PORT_ID:            read_value[2:0]  = port_index;
      ADDR_LINK_STATUS:        read_value[7:0]  = {link_bunch_valid, link_locked};
      ADDR_ALIGN_ERRORS_01:    read_value       = {align_errors[1], align_errors[0]};
      ADDR_ALIGN_ERRORS_23:    read_value       = {align_errors[3], align_errors[2]};
      ADDR_CAPTURE_TIMEOUT:    read_value[15:0] = capture_timeout;
      ADDR_INCOMPLETE_RECORDS: read_value[15:0] = incomplete_records;
      ADDR_RECORDS_SENT:       read_value[15:0] = records_sent;
      default:                 read_value       = 32'd0;
    endcase
  end

  // Stored inverted, so that every pin hangs on the QN of its flip-flop
  logic        cfg_ack_n;
  logic        cfg_err_n;
  logic [31:0] cfg_rdata_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack_n   <= 1'b1;
      cfg_err_n   <= 1'b1;
      cfg_rdata_n <= 32'hFFFF_FFFF;
    end else begin
      cfg_ack_n <= ~request;
      cfg_err_n <= ~(request & request_error);
      if (request & ~request_write & ~request_error) begin
        cfg_rdata_n <= ~read_value;
      end else begin
        cfg_rdata_n <= 32'hFFFF_FFFF;
      end
    end
  end

  assign cfg_ack   = ~cfg_ack_n;
  assign cfg_err   = ~cfg_err_n;
  assign cfg_rdata = ~cfg_rdata_n;

endmodule
