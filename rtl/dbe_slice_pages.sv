// ----------------------------------------------------------------------------
// dbe_slice_pages.sv : page store of four banks and its read mux
// ----------------------------------------------------------------------------

module dbe_slice_pages
  import dbe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 read_valid,
  input  logic [BANK_BITS-1:0] read_bank,
  input  logic [7:0]           read_address,
  output logic [DATA_BITS-1:0] read_data,

  input  logic                 write_valid,
  input  logic [BANK_BITS-1:0] write_bank,
  input  logic [7:0]           write_address,
  input  logic [DATA_BITS-1:0] write_data
);

  logic [DATA_BITS-1:0] bank_data [BANKS];
  logic [BANK_BITS-1:0] data_bank;

  // ==========================================================================
  // Banks of two macros side by side
  // ==========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       bank_write;
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_write   = write_valid & (write_bank == BANK_BITS'(b));
    assign bank_enable  = bank_write | (read_valid & (read_bank == BANK_BITS'(b)));
    assign bank_address = bank_write ? write_address : read_address;

    dbe_sram_page u_low (
      .clk          (clk),
      .enable       (bank_enable),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (write_data[127:0]),
      .read_data    (bank_data[b][127:0])
    );

    dbe_sram_page u_high (
      .clk          (clk),
      .enable       (bank_enable),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (write_data[255:128]),
      .read_data    (bank_data[b][255:128])
    );
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_bank <= '0;
    end else if (read_valid) begin
      data_bank <= read_bank;
    end
  end

  assign read_data = bank_data[data_bank];

endmodule
