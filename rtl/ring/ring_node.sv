// Configuration ring node of a window processor, holding the min-sum offset.
module ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,        // synchronous, already synchronized and registered
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  input  logic       clk,
  input  logic       rst_n,             // synchronous, already synchronized
  output logic [2:0] offset_pending,    // clk domain
  output logic [2:0] offset_reload,     // for the first step after a core reset
  output logic       apply_captured     // clk domain, one cycle at each capture
);

  import ring_pkg::*;

  localparam logic [2:0] REG_OFFSET = 3'd3;
  localparam logic [2:0] OFFSET_DEFAULT = 3'd1;

  logic [2:0]  reg_index;
  logic [15:0] read_value;
  logic        write_en;
  logic [2:0]  write_data;

  logic [2:0]  offset;
  logic        apply;
  logic        apply_pending;
  logic        core_in_reset;

  // BYTE PATH
  ring_frame #(
    .WRITE_WIDTH (3)
  ) u_frame (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_index      (reg_index),
    .read_value     (read_value),
    .write_en       (write_en),
    .write_data     (write_data)
  );

  // RING REGISTERS
  assign apply = write_en && (reg_index == REG_CONTROL) && write_data[CONTROL_APPLY];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      offset <= OFFSET_DEFAULT;
    end else if (write_en && (reg_index == REG_OFFSET)) begin
      offset <= write_data;
    end
  end

  always_comb begin
    case (reg_index)
      REG_OFFSET: read_value = {13'd0, offset};
      REG_STATUS: read_value = {14'd0, apply_pending, core_in_reset};
      default:    read_value = 16'd0;
    endcase
  end

  // APPLY HANDSHAKE
  apply_link #(
    .WIDTH    (3),
    .DEFAULTS (OFFSET_DEFAULT)
  ) u_apply (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_values    (offset),
    .apply          (apply),
    /* verilator lint_off PINCONNECTEMPTY */
    .apply_issued   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .apply_pending  (apply_pending),
    .core_in_reset  (core_in_reset),
    .clk            (clk),
    .rst_n          (rst_n),
    .pending_values (offset_pending),
    .reload_values  (offset_reload),
    .apply_captured (apply_captured),
    /* verilator lint_off PINCONNECTEMPTY */
    .reload_captured ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
