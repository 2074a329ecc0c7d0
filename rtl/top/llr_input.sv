// Input stage: LLR buffer of two blocks and the scaled rows sent to processor 0.
module llr_input
  import slot_table_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [159:0] llr_data,
  input  logic         llr_valid,
  input  logic         llr_last,
  output logic         llr_ready,
  input  logic         seq_start,
  input  logic         seq_hold,
  input  logic         seq_apply,
  input  logic         seq_in_real,
  input  logic [3:0]   seq_scale,
  output logic         block_done,      // a half has just been filled with a whole block
  output logic         last_error,
  output logic [511:0] fwd_out_data,
  output logic         fwd_out_valid,
  output logic         fwd_out_sel,
  output logic [5:0]   fwd_out_addr
);

  localparam int LANES = 64;
  localparam int BANKS = 5;
  localparam int QUARTER = 80;            // bits of 16 lanes, the share of one beat in a row
  localparam logic [5:0] LAST_ROW = 6'd39;
  localparam logic [6:0] LAST_BEAT = 7'd79;
  localparam int LEAD = 8;                // table entry, read request, macro, raw, scaled, output
  localparam int STAGES = 5;

  // EDGE REGISTERS
  logic       rst_q;
  logic       start_q;
  logic       hold_q;
  logic       apply_q;
  logic       in_real_q;
  logic [3:0] scale_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      start_q <= 1'b0;
      hold_q <= 1'b0;
      apply_q <= 1'b0;
      in_real_q <= 1'b0;
      scale_q <= 4'd8;
    end else begin
      start_q <= seq_start;
      hold_q <= seq_hold;
      apply_q <= seq_apply;
      in_real_q <= seq_in_real;
      scale_q <= seq_scale;
    end
  end

  // DECODE CLOCK
  logic run;
  logic decode_clk;

  assign run = !hold_q;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  // CAPTURE
  logic         beat_valid;
  logic [159:0] beat_data;
  logic [6:0]   beat_index;
  logic         beat_half;
  logic [1:0]   complete;       // half holds a whole block that is not yet sent

  llr_capture u_capture (
    .clk        (clk),
    .rst_n      (rst_q),
    .port_rst_n (rst_n),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready),
    .half_busy  (complete),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_index (beat_index),
    .beat_half  (beat_half),
    .last_error (last_error)
  );

  // BUFFER WRITES
  // Beat b holds positions 32(b mod 4) to 32(b mod 4) + 31 of column b/4, that
  // is lanes 16(b mod 4) to 16(b mod 4) + 15 of both rows of the column. Each
  // even quarter is written at once under the mask, and the odd row is
  // assembled and written whole after the fourth beat. A column takes five
  // writes, so the stage takes four beats in five cycles and fills a half in
  // 100 cycles, well inside any step.
  logic [QUARTER-1:0]   even_quarter;
  logic [QUARTER-1:0]   odd_quarter;
  logic [3*QUARTER-1:0] odd_rows;       // odd quarters 0 to 2 of the column
  logic                 odd_due;
  logic                 wr_en;
  logic [6:0]           wr_addr;
  logic [5*LANES-1:0]   wr_data;
  logic [3:0]           wr_quarters;
  logic [5*LANES-1:0]   wr_mask;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      even_quarter[5*j +: 5] = beat_data[10*j +: 5];
      odd_quarter[5*j +: 5] = beat_data[10*j + 5 +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      odd_due <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      odd_due <= beat_valid && beat_index[1:0] == 2'd3;
      wr_en <= beat_valid || odd_due;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_due) begin
      wr_addr <= {beat_half, beat_index[6:2], 1'b1};
      wr_data <= {odd_quarter, odd_rows};
      wr_quarters <= 4'b1111;
    end else if (beat_valid) begin
      wr_addr <= {beat_half, beat_index[6:2], 1'b0};
      wr_data <= {4{even_quarter}};
      wr_quarters <= 4'b0001 << beat_index[1:0];
    end
  end

  // One enable a quarter, because a part-select written at a variable base is
  // read differently by the synthesis front end.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (beat_valid && beat_index[1:0] == 2'(q)) begin
        odd_rows[QUARTER*q +: QUARTER] <= odd_quarter;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      wr_mask[QUARTER*q +: QUARTER] = {QUARTER{wr_quarters[q]}};
    end
  end

  // SEND STATE
  logic [8:0]  ahead;
  slot_t       slot_next;
  logic        unused_slot;
  logic [1:0]  link_kind;
  logic [5:0]  link_addr;
  logic        sending;
  logic        send_half;
  logic [5:0]  rows_read;
  logic        row_read;
  logic        last_row;
  logic        last_read;     // the macro takes the block's last row read at the next edge
  logic [3:0]  scale;

  table_time #(
    .LEAD (LEAD)
  ) u_time (
    .clk   (decode_clk),
    .rst_n (rst_q),
    .start (start_q),
    .ahead (ahead)
  );

  assign slot_next = ahead[8] ? '0 : slot_entry(ahead[7:0]);
  assign unused_slot = ^slot_next;
  assign row_read = link_kind == 2'd1 && sending;
  assign last_row = row_read && rows_read == LAST_ROW;

  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      link_kind <= 2'd0;
      sending <= 1'b0;
      send_half <= 1'b0;
      rows_read <= 6'd0;
      last_read <= 1'b0;
      scale <= 4'd8;
    end else begin
      link_kind <= slot_next.lk_kind;
      last_read <= last_row;
      if (start_q && apply_q) begin
        scale <= scale_q;
      end
      if (start_q && in_real_q) begin
        sending <= 1'b1;
        rows_read <= 6'd0;
      end else if (last_read) begin
        sending <= 1'b0;
        send_half <= !send_half;
      end else if (row_read) begin
        rows_read <= rows_read + 6'd1;
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    link_addr <= slot_next.lk_addr;
  end

  // Events of the decode domain count in ungated registers only at an edge
  // that runs. A half is freed at the edge that reads its last row, not when
  // that read is requested, because capture may write the half during a hold.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      complete <= 2'b00;
    end else begin
      if (odd_due && beat_index == LAST_BEAT) begin
        complete[beat_half] <= 1'b1;
      end
      if (run && last_read) begin
        complete[send_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      block_done <= 1'b0;
    end else begin
      block_done <= odd_due && beat_index == LAST_BEAT;
    end
  end

  // FORWARDING PIPELINE
  logic [1:0]            kind_pipe [1:STAGES-1];
  logic [5:0]            addr_pipe [1:STAGES-1];
  logic                  data_pipe [1:STAGES-1];   // the row carries buffer data, else zero
  logic                  rd_en;
  logic [6:0]            rd_addr;
  logic [5*LANES-1:0]    raw;
  logic [5*LANES-1:0]    raw_row;
  logic [5*LANES-1:0]    scaled;

  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      rd_en <= 1'b0;
      for (int s = 1; s < STAGES; s++) begin
        kind_pipe[s] <= 2'd0;
      end
      fwd_out_valid <= 1'b0;
    end else begin
      rd_en <= row_read;
      kind_pipe[1] <= link_kind;
      for (int s = 2; s < STAGES; s++) begin
        kind_pipe[s] <= kind_pipe[s-1];
      end
      fwd_out_valid <= kind_pipe[STAGES-1] != 2'd0;
    end
  end

  always_ff @(posedge decode_clk) begin
    rd_addr <= {send_half, link_addr};
    addr_pipe[1] <= link_addr;
    data_pipe[1] <= row_read;
    for (int s = 2; s < STAGES; s++) begin
      addr_pipe[s] <= addr_pipe[s-1];
      data_pipe[s] <= data_pipe[s-1];
    end
  end

  // BUFFER
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ram_1r1w_128x64 u_ram (
      .rd_clk  (decode_clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (raw_row[64*b +: 64]),
      .wr_clk  (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*b +: 64]),
      .wr_mask (wr_mask[64*b +: 64])
    );
  end

  // SCALING
  // The scale changes only between steps, so every lane looks its LLR up in a
  // table of the 32 scaled values instead of multiplying, which keeps the wide
  // fan-out of the scale off the lanes' paths.
  logic [4:0] scale_table [32];

  always_ff @(posedge decode_clk) begin
    for (int v = 0; v < 32; v++) begin
      scale_table[v] <= scale_llr(5'(v), scale);
    end
  end

  always_ff @(posedge decode_clk) begin
    raw <= raw_row;
  end

  always_ff @(posedge decode_clk) begin
    for (int k = 0; k < LANES; k++) begin
      scaled[5*k +: 5] <= scale_table[raw[5*k +: 5]];
    end
  end

  always_ff @(posedge decode_clk) begin
    fwd_out_sel <= kind_pipe[STAGES-1] == 2'd2;
    fwd_out_addr <= addr_pipe[STAGES-1];
    for (int k = 0; k < LANES; k++) begin
      fwd_out_data[8*k +: 8] <= data_pipe[STAGES-1] ? {{3{scaled[5*k + 4]}}, scaled[5*k +: 5]} : 8'd0;
    end
  end

  // sat15((llr * scale + 4) >>> 3)
  function automatic logic [4:0] scale_llr(input logic [4:0] llr, input logic [3:0] gain);
    logic signed [9:0] product;
    logic [4:0]        result;
    product = signed'(llr) * signed'({1'b0, gain});
    product = (product + 10'sd4) >>> 3;
    if (product > 10'sd15) begin
      result = 5'd15;
    end else if (product < -10'sd15) begin
      result = 5'(-15);
    end else begin
      result = product[4:0];
    end
    return result;
  endfunction

  // Simulation only: the checks wait until this unit's reset has been held low
  // for eight edges in a row, so that a random start state is not judged before
  // the reset acts. The reset pipeline ahead of a unit holds fewer than eight
  // stages, so random start values in it cannot arm the checks, and a core reset
  // lasts at least 48 cycles. Nothing else reads checks_armed or reset_edges, and
  // synthesis drops them.
  logic       checks_armed;
  logic [3:0] reset_edges;
  initial begin
    checks_armed = 1'b0;
    reset_edges  = 4'd0;
  end
  always @(posedge clk) begin
    if (rst_q !== 1'b0) begin
      reset_edges <= 4'd0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  assert property (@(posedge decode_clk) disable iff (!checks_armed || rst_q !== 1'b1) !(start_q && in_real_q) || (complete[send_half] && !sending));

endmodule
