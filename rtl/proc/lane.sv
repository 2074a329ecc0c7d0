// One lane of the layered offset min-sum update with its check state registers.
module lane (
  input  logic              clk,                // decode clock
  input  logic              clear,

  // staging and old state
  input  logic              stage_load,
  input  logic [31:0]       stage_word,
  input  logic              state_load,

  // message and minima
  input  logic [3:0]        old_index,
  input  logic signed [7:0] posterior,
  input  logic              update_valid,
  input  logic              update_first,
  input  logic [3:0]        update_index,
  output logic signed [5:0] message,

  // final minima
  input  logic              final_load,
  input  logic [2:0]        offset,
  output logic [31:0]       final_word,

  // posterior add
  input  logic signed [5:0] stored_message,
  input  logic [3:0]        add_index,
  output logic signed [7:0] result
);

  typedef struct packed {
    logic [14:0] sgn;
    logic [3:0]  idx;
    logic [4:0]  m2;
    logic [4:0]  m1;
  } state_t;

  typedef struct packed {
    logic        unsat;
    logic [14:0] sgn;
    logic [3:0]  idx;
    logic [4:0]  min2;
    logic [4:0]  min1;
  } minima_t;

  // Corrected magnitudes are at most 8, so four bits hold them.
  typedef struct packed {
    logic        unsat;
    logic [14:0] sgn;
    logic [3:0]  idx;
    logic [3:0]  m2;
    logic [3:0]  m1;
  } final_t;

  localparam minima_t MINIMA_START = '{unsat: 1'b0, sgn: 15'd0, idx: 4'd0, min2: 5'd31, min1: 5'd31};

  state_t            staging;
  state_t            old_state;
  state_t            old_source;
  logic signed [5:0] old_message;
  logic signed [8:0] difference;
  logic [4:0]        magnitude;
  minima_t           minima;
  minima_t           previous;
  minima_t           minima_next;
  final_t            final_state;
  logic signed [5:0] new_message;
  logic signed [6:0] sum;
  logic              unused_stage_bits;

  function automatic logic signed [5:0] check_message(
    input logic [14:0] sgn,
    input logic [3:0]  idx,
    input logic [4:0]  m1,
    input logic [4:0]  m2,
    input logic [3:0]  circulant
  );
    logic [15:0] signs;
    logic [4:0]  amount;
    logic        negative;
    signs = {1'b0, sgn};
    amount = (circulant == idx) ? m2 : m1;
    negative = (^sgn) ^ signs[circulant];
    return negative ? -$signed({1'b0, amount}) : $signed({1'b0, amount});
  endfunction

  function automatic logic signed [5:0] saturate31(input logic signed [8:0] value);
    if (value > 9'sd31) begin
      return 6'sd31;
    end
    if (value < -9'sd31) begin
      return -6'sd31;
    end
    return value[5:0];
  endfunction

  function automatic logic [3:0] corrected(input logic [4:0] minimum, input logic [2:0] amount);
    logic [4:0] reduced;
    if (minimum <= {2'b00, amount}) begin
      return 4'd0;
    end
    reduced = minimum - {2'b00, amount};
    if (reduced > 5'd8) begin
      return 4'd8;
    end
    return reduced[3:0];
  endfunction

  // STAGING AND OLD STATE
  always_ff @(posedge clk) begin
    if (clear) begin
      staging <= '0;
    end else if (stage_load) begin
      staging <= stage_word[28:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      old_state <= '0;
    end else if (state_load) begin
      old_state <= staging;
    end
  end

  // The unsat bit and the zero bits of a stored state are not used here.
  assign unused_stage_bits = &{1'b0, stage_word[31:29]};

  // The first read of a pass takes its old message at the edge that loads
  // the old state, so it selects from staging.
  assign old_source = state_load ? staging : old_state;

  always_ff @(posedge clk) begin
    old_message <= check_message(old_source.sgn, old_source.idx, old_source.m1, old_source.m2, old_index);
  end

  // MESSAGE
  assign difference = $signed({posterior[7], posterior}) - $signed({{3{old_message[5]}}, old_message});
  assign message = saturate31(difference);
  assign magnitude = message[5] ? 5'(-message) : message[4:0];

  // RUNNING MINIMA
  always_comb begin
    previous = update_first ? MINIMA_START : minima;
    minima_next = previous;
    if (magnitude < previous.min1) begin
      minima_next.min2 = previous.min1;
      minima_next.min1 = magnitude;
      minima_next.idx = update_index;
    end else if (magnitude < previous.min2) begin
      minima_next.min2 = magnitude;
    end
    for (int i = 0; i < 15; i++) begin
      if (update_index == 4'(i)) begin
        minima_next.sgn[i] = message[5];
      end
    end
    minima_next.unsat = previous.unsat ^ posterior[7];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      minima <= '0;
    end else if (update_valid) begin
      minima <= minima_next;
    end
  end

  // FINAL MINIMA
  always_ff @(posedge clk) begin
    if (clear) begin
      final_state <= '0;
    end else if (final_load) begin
      final_state.unsat <= minima.unsat;
      final_state.sgn <= minima.sgn;
      final_state.idx <= minima.idx;
      final_state.m2 <= corrected(minima.min2, offset);
      final_state.m1 <= corrected(minima.min1, offset);
    end
  end

  assign final_word = {2'b00, final_state.unsat, final_state.sgn, final_state.idx,
                       1'b0, final_state.m2, 1'b0, final_state.m1};

  // POSTERIOR ADD
  assign new_message = check_message(final_state.sgn, final_state.idx, {1'b0, final_state.m1},
                                     {1'b0, final_state.m2}, add_index);

  // The sum lies within 31 + 8 in magnitude, so sat127 never acts here.
  assign sum = $signed({stored_message[5], stored_message}) + $signed({new_message[5], new_message});

  always_ff @(posedge clk) begin
    result <= {sum[6], sum};
  end

endmodule
