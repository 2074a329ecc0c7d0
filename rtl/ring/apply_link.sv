// Apply handshake that carries a snapshot of ring registers into the core clock domain.
module apply_link #(
  parameter int               WIDTH = 3,
  parameter logic [WIDTH-1:0] DEFAULTS = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] ring_values,        // ring registers to apply
  input  logic             apply,              // CONTROL.apply written
  output logic             apply_issued,       // snapshot taken at this edge
  output logic             apply_pending,
  output logic             core_in_reset,      // ring domain
  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] pending_values,
  output logic [WIDTH-1:0] reload_values,      // for the first step after a core reset
  output logic             apply_captured,
  output logic             reload_captured     // with apply_captured, the first capture after a core reset
);

  // Core cycles after a core reset before the levels are compared. At power-up
  // both resets overlap, and a ring reset that falls just before rst_n rises
  // reaches the node and its synchronizer within 54 cycles of that rise.
  localparam logic [5:0] HOLD_OFF = 6'd63;

  logic             apply_req;
  logic             apply_held;
  logic             ack_synced;
  logic             reset_seen;
  logic             reset_ended;
  logic             ring_in_reset;
  logic [WIDTH-1:0] snapshot;

  logic             in_reset;
  logic             req_synced;
  logic             ring_reset_synced;
  logic             apply_ack;
  logic             reload_armed;
  logic [5:0]       hold_off;
  logic             capture;

  // RING SIDE
  sync_2ff u_reset_sync (
    .clk      (ring_clk),
    .async_in (in_reset),
    .sync_out (core_in_reset)
  );

  sync_2ff u_ack_sync (
    .clk      (ring_clk),
    .async_in (apply_ack),
    .sync_out (ack_synced)
  );

  assign reset_ended = reset_seen && !core_in_reset;
  assign apply_issued = ring_rst_n && apply_held && (apply_req == ack_synced);
  assign apply_pending = apply_held || (apply_req != ack_synced);

  always_ff @(posedge ring_clk) begin
    ring_in_reset <= !ring_rst_n;
  end

  // A ring reset clears the request level one cycle after ring_in_reset rises,
  // so that the core side stops comparing before the level can change. The
  // held apply then issues the defaults once the reset ends.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_in_reset) begin
        apply_req <= 1'b0;
      end
      apply_held <= 1'b1;
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= core_in_reset;
      if (apply_issued) begin
        apply_req <= !apply_req;
      end
      if (apply || reset_ended) begin
        apply_held <= 1'b1;
      end else if (apply_issued) begin
        apply_held <= 1'b0;
      end
    end
  end

  // The snapshot has no reset and keeps still during a ring reset, because
  // the core side may be copying it when the reset starts.
  always_ff @(posedge ring_clk) begin
    if (apply_issued) begin
      snapshot <= ring_values;
    end
  end

  // CORE SIDE
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  sync_2ff u_req_sync (
    .clk      (clk),
    .async_in (apply_req),
    .sync_out (req_synced)
  );

  sync_2ff u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_in_reset),
    .sync_out (ring_reset_synced)
  );

  // Held data path: pending_values takes the snapshot only when the
  // synchronized request differs from apply_ack. The ring side loaded the
  // snapshot at the edge that turned apply_req, two synchronizer stages
  // earlier, and leaves it alone until the acknowledge has come back.
  assign capture = (hold_off == 6'd0) && !ring_reset_synced && (req_synced != apply_ack);

  // During a core reset the acknowledge follows the request, so that no
  // request from before the reset is answered after it. The ring side's
  // reload is the first request after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_ack <= req_synced;
      hold_off <= HOLD_OFF;
      reload_armed <= 1'b1;
      apply_captured <= 1'b0;
      reload_captured <= 1'b0;
      pending_values <= DEFAULTS;
      reload_values <= DEFAULTS;
    end else begin
      if (hold_off != 6'd0) begin
        hold_off <= hold_off - 6'd1;
      end
      apply_captured <= capture;
      reload_captured <= capture && reload_armed;
      if (ring_reset_synced) begin
        apply_ack <= 1'b0;
      end else if (capture) begin
        apply_ack <= req_synced;
        pending_values <= snapshot;
      end
      if (capture && reload_armed) begin
        reload_armed <= 1'b0;
        reload_values <= snapshot;
      end
    end
  end

endmodule
