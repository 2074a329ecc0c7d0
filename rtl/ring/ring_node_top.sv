// Top configuration ring node in the step sequencer, with the input and status registers.
module ring_node_top #(
  parameter bit UNSAT_SEEN = 1'b0   // STATUS[4] carries status_unsat_seen
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  scale_pending,         // clk domain
  output logic        start_pending,
  output logic        flush_pending,         // the captured apply carried a flush
  output logic [3:0]  scale_reload,          // for the first step after a core reset
  output logic        start_reload,
  output logic        apply_captured,        // one cycle at each capture
  output logic        reload_captured,       // the capture is the reload after a core reset
  input  logic        status_flush_active,   // clk domain
  input  logic        status_last_error,
  input  logic [15:0] status_applied_block,
  input  logic [15:0] status_block_count,
  input  logic [9:0]  status_unsat_last,
  input  logic        status_unsat_seen      // read only with UNSAT_SEEN
);

  import ring_pkg::*;

  localparam logic [2:0] REG_SCALE = 3'd1;
  localparam logic [2:0] REG_START = 3'd2;
  localparam logic [2:0] REG_APPLIED_BLOCK = 3'd5;
  localparam logic [2:0] REG_BLOCK_COUNT = 3'd6;
  localparam logic [2:0] REG_UNSAT_LAST = 3'd7;
  localparam int         CONTROL_FLUSH = 1;

  localparam logic [3:0] SCALE_DEFAULT = 4'd8;
  localparam logic       START_DEFAULT = 1'b0;

  logic [2:0]  reg_index;
  logic [15:0] read_value;
  logic        write_en;
  logic [3:0]  write_data;

  logic [3:0]  scale;
  logic        start;
  logic        flush_request;
  logic        apply;
  logic        apply_issued;
  logic        apply_pending;
  logic        core_in_reset;
  logic        flush_reload;

  logic        flush_active;
  logic        last_error;
  logic [15:0] applied_block;
  logic [15:0] block_count;
  logic [9:0]  unsat_last;
  logic        unsat_seen;

  // BYTE PATH
  ring_frame #(
    .WRITE_WIDTH (4)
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
      scale <= SCALE_DEFAULT;
      start <= START_DEFAULT;
    end else if (write_en) begin
      if (reg_index == REG_SCALE) begin
        scale <= write_data;
      end
      if (reg_index == REG_START) begin
        start <= write_data[0];
      end
    end
  end

  // A flush stays requested until an apply takes it into the snapshot. A
  // new request at the same edge wins, so it rides with the next apply.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      flush_request <= 1'b0;
    end else if (apply && write_data[CONTROL_FLUSH]) begin
      flush_request <= 1'b1;
    end else if (apply_issued) begin
      flush_request <= 1'b0;
    end
  end

  always_comb begin
    case (reg_index)
      REG_SCALE:         read_value = {12'd0, scale};
      REG_START:         read_value = {15'd0, start};
      REG_STATUS:        read_value = {11'd0, unsat_seen, last_error, flush_active, apply_pending, core_in_reset};
      REG_APPLIED_BLOCK: read_value = applied_block;
      REG_BLOCK_COUNT:   read_value = block_count;
      REG_UNSAT_LAST:    read_value = {6'd0, unsat_last};
      default:           read_value = 16'd0;
    endcase
  end

  // APPLY HANDSHAKE
  apply_link #(
    .WIDTH    (6),
    .DEFAULTS ({1'b0, START_DEFAULT, SCALE_DEFAULT})
  ) u_apply (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_values    ({flush_request, start, scale}),
    .apply          (apply),
    .apply_issued   (apply_issued),
    .apply_pending  (apply_pending),
    .core_in_reset  (core_in_reset),
    .clk            (clk),
    .rst_n          (rst_n),
    .pending_values ({flush_pending, start_pending, scale_pending}),
    .reload_values  ({flush_reload, start_reload, scale_reload}),
    .apply_captured (apply_captured),
    .reload_captured (reload_captured)
  );

  // A reload never starts a flush.
  logic unused_flush_reload;
  assign unused_flush_reload = flush_reload;

  // STATUS HANDSHAKE
  // With UNSAT_SEEN the flag rides as the held status's top bit; without it
  // the handshake is 44 bits wide and STATUS[4] reads 0.
  localparam int STATUS_WIDTH = UNSAT_SEEN ? 45 : 44;

  logic [STATUS_WIDTH-1:0] core_status;
  logic [STATUS_WIDTH-1:0] ring_status;

  if (UNSAT_SEEN) begin : g_unsat_seen
    assign core_status = {status_unsat_seen, status_flush_active, status_last_error, status_applied_block,
                          status_block_count, status_unsat_last};
    assign unsat_seen = ring_status[44];
  end else begin : g_no_unsat_seen
    assign core_status = {status_flush_active, status_last_error, status_applied_block, status_block_count,
                          status_unsat_last};
    assign unsat_seen = 1'b0;
    logic unused_unsat_seen;
    assign unused_unsat_seen = status_unsat_seen;
  end

  assign {flush_active, last_error, applied_block, block_count, unsat_last} = ring_status[43:0];

  status_link #(
    .WIDTH (STATUS_WIDTH)
  ) u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_status   (core_status),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .core_in_reset (core_in_reset),
    .ring_status   (ring_status)
  );

endmodule
