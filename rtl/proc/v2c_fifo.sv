// FIFO of the variable-to-check messages between the minima and the posterior add.
module v2c_fifo #(
  parameter int LANES = 64
) (
  input  logic               clk,             // decode clock
  input  logic               write,
  input  logic [5:0]         write_addr,
  input  logic [6*LANES-1:0] write_data,
  input  logic               read,
  input  logic [5:0]         read_addr,
  output logic [6*LANES-1:0] read_data
);

  localparam int BANKS = 6 * LANES / 64;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ram_1r1w_64x64 u_ram (
      .rd_clk  (clk),
      .rd_en   (read),
      .rd_addr (read_addr),
      .rd_data (read_data[64*b +: 64]),
      .wr_clk  (clk),
      .wr_en   (write),
      .wr_addr (write_addr),
      .wr_data (write_data[64*b +: 64])
    );
  end

endmodule
