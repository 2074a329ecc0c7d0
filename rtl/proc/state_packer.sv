// Selects one state beat, a quarter of the lanes' final check states, for the east link.
module state_packer #(
  parameter int LANES = 64
) (
  input  logic [32*LANES-1:0] final_words,    // lane k in bits 32k+31:32k
  input  logic [1:0]          beat,
  output logic [8*LANES-1:0]  beat_data       // lane LANES/4 x beat + m in bits 32m+31:32m
);

  assign beat_data = final_words[beat*8*LANES +: 8*LANES];

endmodule
