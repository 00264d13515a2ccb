// ============================================================================
// apb_bridge.sv : APB slave to configuration bus bridge
// ============================================================================
module apb_bridge (
  input  logic             apb_clk,
  input  logic             apb_reset,
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // APB
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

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

  // Crossing signals
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        apb_in_reset;
  logic        apb_ack;
  logic        core_in_reset;
  logic        core_ack;

  apb_slave u_apb_slave (
    .clk                   (apb_clk),
    .reset                 (apb_reset),
    .scan_en               (scan_en),
    .psel                  (apb_psel),
    .penable               (apb_penable),
    .pwrite                (apb_pwrite),
    .paddr                 (apb_paddr),
    .pwdata                (apb_pwdata),
    .prdata                (apb_prdata),
    .pready                (apb_pready),
    .pslverr               (apb_pslverr),
    .request_toggle        (request_toggle),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_wdata         (request_wdata),
    .response_toggle_async (response_toggle),
    .response_rdata_async  (response_rdata),
    .response_error_async  (response_error),
    .in_reset              (apb_in_reset),
    .reset_ack             (apb_ack),
    .core_in_reset_async   (core_in_reset),
    .core_ack_async        (core_ack)
  );

  config_master u_config_master (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .request_toggle_async  (request_toggle),
    .request_write_async   (request_write),
    .request_address_async (request_address),
    .request_wdata_async   (request_wdata),
    .response_toggle       (response_toggle),
    .response_rdata        (response_rdata),
    .response_error        (response_error),
    .in_reset              (core_in_reset),
    .reset_ack             (core_ack),
    .apb_in_reset_async    (apb_in_reset),
    .apb_ack_async         (apb_ack),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .top_cfg_req           (top_cfg_req),
    .top_cfg_ack           (top_cfg_ack),
    .top_cfg_rdata         (top_cfg_rdata),
    .top_cfg_err           (top_cfg_err),
    .port_cfg_req          (port_cfg_req),
    .port_cfg_ack          (port_cfg_ack),
    .port_cfg_rdata        (port_cfg_rdata),
    .port_cfg_err          (port_cfg_err)
  );

endmodule
