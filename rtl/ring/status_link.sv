// Status handshake that carries core status into readable ring registers.
module status_link #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] core_status,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             core_in_reset,      // ring domain
  output logic [WIDTH-1:0] ring_status
);

  logic             status_req;
  logic             ack_synced;
  logic [WIDTH-1:0] held_status;

  logic             req_synced;
  logic             status_ack;

  // CORE SIDE
  sync_2ff u_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (ack_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (status_req == ack_synced) begin
      status_req <= !status_req;
    end
  end

  // The held status has no reset and keeps still during a core reset,
  // because the ring side may be copying it when the reset starts. The ring
  // side clears its own copy while it sees the core in reset.
  always_ff @(posedge clk) begin
    if (rst_n && (status_req == ack_synced)) begin
      held_status <= core_status;
    end
  end

  // RING SIDE
  sync_2ff u_req_sync (
    .clk      (ring_clk),
    .async_in (status_req),
    .sync_out (req_synced)
  );

  // Held data path: ring_status takes held_status only when the
  // synchronized request differs from status_ack. The core side loaded
  // held_status at the edge that turned status_req, two synchronizer stages
  // earlier, and leaves it alone until the acknowledge has come back.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
      ring_status <= '0;
    end else begin
      if (req_synced != status_ack) begin
        status_ack <= req_synced;
      end
      if (core_in_reset) begin
        ring_status <= '0;
      end else if (req_synced != status_ack) begin
        ring_status <= held_status;
      end
    end
  end

endmodule
