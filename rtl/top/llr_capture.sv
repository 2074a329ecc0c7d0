// Capture registers of the LLR port and its ready flag.
module llr_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,    // one stage ahead of rst_n
  input  logic [159:0] llr_data,
  input  logic         llr_valid,
  input  logic         llr_last,
  output logic         llr_ready,
  input  logic [1:0]   half_busy,     // buffer half holds a block not yet sent
  output logic         beat_valid,
  output logic [159:0] beat_data,
  output logic [6:0]   beat_index,
  output logic         beat_half,
  output logic         last_error
);

  localparam logic [6:0] LAST_BEAT = 7'd79;

  logic       take;
  logic       count_last;
  logic [6:0] count;
  logic       fill_half;

  assign take = llr_valid && llr_ready;
  assign count_last = count == LAST_BEAT;

  // BEAT COUNT AND HALF
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 7'd0;
      fill_half <= 1'b0;
      last_error <= 1'b0;
    end else if (take) begin
      count <= count_last ? 7'd0 : count + 7'd1;
      if (count_last) begin
        fill_half <= !fill_half;
      end
      if (llr_last != count_last) begin
        last_error <= 1'b1;
      end
    end
  end

  // READY
  // The beat after the fourth of a column is refused for one cycle, because the
  // assembled odd row of the column takes the buffer's write port then. The
  // flag is cleared one stage ahead of the logic's reset, so that no beat is
  // taken at the edge after the logic has gone into reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= !half_busy[fill_half] && !(take && count[1:0] == 2'd3);
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= llr_data;
      beat_index <= count;
      beat_half <= fill_half;
    end
  end

endmodule
