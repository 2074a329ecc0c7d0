// Two-stage rotator of lanes, first by steps of eight lanes and then by single lanes.
module cyclic_shifter #(
  parameter int LANES = 64,
  parameter int WIDTH = 8,
  parameter bit REVERSE = 1'b0        // 0: lane k gets element k + rot, 1: element k - rot
) (
  input  logic                        clk,
  input  logic [LANES*WIDTH-1:0]      data_in,
  input  logic [$clog2(LANES)-4:0]    coarse,     // rot[5:3], for the first stage
  input  logic [2:0]                  fine,       // rot[2:0], for the second stage
  output logic [LANES*WIDTH-1:0]      data_out
);

  localparam int SHIFT_BITS = $clog2(LANES) + 1;

  logic [2*LANES*WIDTH-1:0] doubled_in;
  logic [2*LANES*WIDTH-1:0] doubled_middle;
  logic [LANES*WIDTH-1:0]   middle;
  logic [SHIFT_BITS-1:0]    coarse_base;
  logic [SHIFT_BITS-1:0]    fine_base;

  // Lane k of a rotation by r is element k + r of the input repeated twice,
  // and element k - r is element k + LANES - r.
  assign coarse_base = REVERSE ? SHIFT_BITS'(LANES) - SHIFT_BITS'({coarse, 3'b000})
                               : SHIFT_BITS'({coarse, 3'b000});
  assign fine_base = REVERSE ? SHIFT_BITS'(LANES) - SHIFT_BITS'(fine) : SHIFT_BITS'(fine);

  // STAGE 1
  assign doubled_in = {data_in, data_in};

  always_ff @(posedge clk) begin
    middle <= doubled_in[coarse_base*WIDTH +: LANES*WIDTH];
  end

  // STAGE 2
  assign doubled_middle = {middle, middle};

  always_ff @(posedge clk) begin
    data_out <= doubled_middle[fine_base*WIDTH +: LANES*WIDTH];
  end

endmodule
