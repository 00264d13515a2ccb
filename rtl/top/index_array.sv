// ============================================================================
// index_array.sv : two record index RAMs with their input registers
// ============================================================================
module index_array (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [3:0]  write_slot,
  input  logic [4:0]  write_link,
  input  logic [31:0] write_data,

  input  logic        read_valid,
  input  logic [3:0]  read_slot,
  input  logic [4:0]  read_link,
  output logic [31:0] read_data
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // RAM 0 holds slots 0 to 7, RAM 1 slots 8 to 15. The caller never reads
  // the RAM that is written in the same cycle.
  logic [1:0]      ram_enable;
  logic [1:0]      ram_write;
  logic [1:0][7:0] ram_address;
  logic [31:0]     ram_write_data;
  logic            data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_write_data <= write_data;
  end

  for (genvar ram = 0; ram < 2; ram++) begin : g_port
    logic write_here;
    logic read_here;

    assign write_here = write_valid & (write_slot[3] == 1'(ram));
    assign read_here  = read_valid & (read_slot[3] == 1'(ram));

    always_ff @(posedge clk) begin
      if (reset) begin
        ram_enable[ram] <= 1'b0;
        ram_write[ram]  <= 1'b0;
      end else begin
        ram_enable[ram] <= write_here | read_here;
        ram_write[ram]  <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        ram_address[ram] <= {write_slot[2:0], write_link};
      end else begin
        ram_address[ram] <= {read_slot[2:0], read_link};
      end
    end
  end

  // ==========================================================================
  // RAMs
  // ==========================================================================
  logic [31:0] ram_read_data [0:1];

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    index_ram u_index (
      .clk        (clk),
      .enable     (ram_enable[ram]),
      .write      (ram_write[ram]),
      .address    (ram_address[ram]),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[ram])
    );
  end

  // ==========================================================================
  // Read select
  // ==========================================================================
  logic select_request;
  logic select_data;

  always_ff @(posedge clk) begin
    select_request <= read_slot[3];
    select_data    <= select_request;
  end

  assign read_data = select_data ? ram_read_data[1] : ram_read_data[0];

endmodule
