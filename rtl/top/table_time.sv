// Table time of the block-step, looked ahead by a fixed number of cycles.
module table_time #(
  parameter int LEAD = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic [8:0] ahead    // table time of the next edge plus LEAD, 256 and above when idle
);

  logic [8:0] count;

  // The edge that takes the registered seq_start has table time -3.
  assign ahead = start ? 9'(LEAD - 3) : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 9'h100;
    end else if (!ahead[8]) begin
      count <= ahead + 9'd1;
    end
  end

endmodule
