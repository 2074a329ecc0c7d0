// Byte path of a ring node, with frame counting, header hop and register access.
module ring_frame #(
  parameter int WRITE_WIDTH = 8                // low data bits that any register of the node takes
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,
  output logic [2:0]             reg_index,      // register of the frame in passage
  input  logic [15:0]            read_value,     // value of that register
  output logic                   write_en,
  output logic [WRITE_WIDTH-1:0] write_data
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_BROADCAST = 2'd3;

  logic [1:0] byte_count;
  logic       frame_read;
  logic       frame_write;
  logic [7:0] saved_byte;                      // low data byte of a write, high byte of a read

  logic [1:0] op;
  logic [2:0] node;
  logic       header_byte;
  logic       low_byte;
  logic       high_byte;
  logic [7:0] out_byte;

  // BYTE POSITION
  assign op = ring_in_data[7:6];
  assign node = ring_in_data[5:3];
  assign header_byte = ring_in_valid && (byte_count == 2'd0);
  assign low_byte = ring_in_valid && (byte_count == 2'd1);
  assign high_byte = ring_in_valid && (byte_count == 2'd2);

  // FRAME STATE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_count <= 2'd0;
      frame_read <= 1'b0;
      frame_write <= 1'b0;
      reg_index <= 3'd0;
    end else if (ring_in_valid) begin
      byte_count <= high_byte ? 2'd0 : byte_count + 2'd1;
      if (header_byte) begin
        frame_read <= (op == OP_READ) && (node == 3'd0);
        frame_write <= ((op == OP_WRITE) && (node == 3'd0)) || (op == OP_BROADCAST);
        reg_index <= ring_in_data[2:0];
      end
    end
  end

  // Both read bytes come from one sample of the register, so that a status
  // value that changes between them is never returned torn.
  always_ff @(posedge ring_clk) begin
    if (low_byte) begin
      saved_byte <= frame_read ? read_value[15:8] : ring_in_data;
    end
  end

  // OUTGOING BYTE
  always_comb begin
    out_byte = ring_in_data;
    if (header_byte && ((op == OP_WRITE) || (op == OP_READ))) begin
      out_byte = {op, node - 3'd1, ring_in_data[2:0]};
    end
    if (low_byte && frame_read) begin
      out_byte = read_value[7:0];
    end
    if (high_byte && frame_read) begin
      out_byte = saved_byte;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_byte;
      end
    end
  end

  // REGISTER WRITE
  assign write_en = high_byte && frame_write;
  assign write_data = saved_byte[WRITE_WIDTH-1:0];

endmodule
