// Reset synchronizers of both clocks and the core reset pipeline to the units.
module reset_pipe (
  input  logic clk,
  input  logic ring_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic unit_rst_n,
  output logic unit_ring_rst_n
);

  logic core_sync_n;
  logic pipe_n;

  reset_sync u_core_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  // Every unit registers unit_rst_n once more, so all leave reset in the same cycle.
  always_ff @(posedge clk) begin
    pipe_n <= core_sync_n;
    unit_rst_n <= pipe_n;
  end

  reset_sync u_ring_sync (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (unit_ring_rst_n)
  );

endmodule
