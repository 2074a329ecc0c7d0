// Output stage: decision buffer, answers to processor 3's coupled reads, framer and hold request.
module dec_output
  import slot_table_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         seq_start,
  input  logic         seq_hold,
  input  logic         seq_fill,
  input  logic         seq_out_real,
  input  logic         seq_out_erased,
  output logic         hold_request,
  output logic         idle,
  output logic [15:0]  block_count,
  output logic [9:0]   unsat_last,
  input  logic [511:0] fwd_in_data,
  input  logic         fwd_in_valid,
  input  logic         fwd_in_sel,
  input  logic [5:0]   fwd_in_addr,
  input  logic         srv_rd_en,
  input  logic [5:0]   srv_rd_addr,
  output logic [511:0] srv_rd_data,
  input  logic         srv_wb_en,
  input  logic [5:0]   srv_wb_addr,
  input  logic [511:0] srv_wb_data,
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  input  logic         dec_ready
);

  localparam int LANES = 64;
  localparam int ROWS = 40;
  localparam int CHECKS = 16;              // checks of a state beat
  localparam int WINDOW = 4;               // table times of look-ahead for the hold request
  localparam logic [5:0] LAST_ROW = 6'd39;
  localparam logic [4:0] LAST_PAIR = 5'd19;
  localparam logic [4:0] LAST_STATE_BEAT = 5'd31;
  localparam logic [5:0] LAST_FILL_ROW = 6'd63;
  localparam int FIFO_ROWS = 4;

  // EDGE REGISTERS
  logic rst_q;
  logic start_q;
  logic hold_q;
  logic fill_q;
  logic out_real_q;
  logic out_erased_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      start_q <= 1'b0;
      hold_q <= 1'b0;
      fill_q <= 1'b0;
      out_real_q <= 1'b0;
      out_erased_q <= 1'b0;
    end else begin
      start_q <= seq_start;
      hold_q <= seq_hold;
      fill_q <= seq_fill;
      out_real_q <= seq_out_real;
      out_erased_q <= seq_out_erased;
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

  // LINK REGISTERS
  logic              link_valid;
  logic              link_sel;
  logic [5:0]        link_addr;
  logic [LANES-1:0]  link_signs;
  logic [CHECKS-1:0] link_unsat;
  logic              srv_en_q;
  logic [5:0]        srv_addr_q;

  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      link_valid <= 1'b0;
      srv_en_q <= 1'b0;
    end else begin
      link_valid <= fwd_in_valid;
      srv_en_q <= srv_rd_en;
    end
  end

  always_ff @(posedge decode_clk) begin
    link_sel <= fwd_in_sel;
    link_addr <= fwd_in_addr;
    srv_addr_q <= srv_rd_addr;
    for (int k = 0; k < LANES; k++) begin
      link_signs[k] <= fwd_in_data[8*k + 7];
    end
    for (int m = 0; m < CHECKS; m++) begin
      link_unsat[m] <= fwd_in_data[32*m + 29];
    end
  end

  // Coupled write-backs are dropped, and only the sign and unsat bits of the link are kept.
  logic unused_link;

  always_comb begin
    unused_link = ^{srv_wb_en, srv_wb_addr, srv_wb_data};
    for (int k = 0; k < LANES; k++) begin
      unused_link ^= ^fwd_in_data[8*k +: 7];
    end
  end

  // TABLE TIME
  logic [8:0] ahead;
  slot_t      slot_next;
  logic       unused_slot;

  table_time #(
    .LEAD (WINDOW)
  ) u_time (
    .clk   (decode_clk),
    .rst_n (rst_q),
    .start (start_q),
    .ahead (ahead)
  );

  assign slot_next = ahead[8] ? '0 : slot_entry(ahead[7:0]);
  assign unused_slot = ^slot_next;

  // STEP FLAGS
  // The last rows and state beats of a step land up to three edges after the
  // next step's start is taken, so the flags of the new step are staged and
  // switched at its table time 0.
  logic step_begin;
  logic next_real;
  logic next_erased;
  logic arriving_real;    // the block arriving in this step is real
  logic held_erased;      // the block held for coupled reads in this step is erased

  assign step_begin = ahead == 9'(WINDOW);

  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      next_real <= 1'b0;
      next_erased <= 1'b1;
      arriving_real <= 1'b0;
      held_erased <= 1'b1;
    end else begin
      if (start_q) begin
        next_real <= out_real_q;
        next_erased <= out_erased_q;
      end
      if (step_begin) begin
        arriving_real <= next_real;
        held_erased <= next_erased;
      end
    end
  end

  // BUFFER WRITES
  logic             fill_active;
  logic [5:0]       fill_row;
  logic             wr_en;
  logic [5:0]       wr_addr;
  logic [LANES-1:0] wr_data;
  logic             wr_link;     // the write is a forwarded row

  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      fill_active <= 1'b0;
      fill_row <= 6'd0;
      wr_en <= 1'b0;
      wr_link <= 1'b0;
    end else begin
      if (fill_q) begin
        fill_active <= 1'b1;
        fill_row <= 6'd0;
      end else if (fill_active) begin
        fill_active <= fill_row != LAST_FILL_ROW;
        fill_row <= fill_row + 6'd1;
      end
      wr_en <= fill_active || (link_valid && !link_sel);
      wr_link <= !fill_active && link_valid && !link_sel;
    end
  end

  always_ff @(posedge decode_clk) begin
    wr_addr <= fill_active ? fill_row : link_addr;
    wr_data <= fill_active ? '0 : link_signs;
  end

  // UNSATISFIED CHECKS
  logic       pop_valid;
  logic [4:0] pop;
  logic [4:0] state_beats;
  logic [9:0] unsat_sum;

  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      pop_valid <= 1'b0;
      state_beats <= 5'd0;
      unsat_sum <= 10'd0;
      unsat_last <= 10'd0;
    end else begin
      pop_valid <= link_valid && link_sel;
      if (step_begin) begin
        state_beats <= 5'd0;
        unsat_sum <= 10'd0;
      end else if (pop_valid) begin
        state_beats <= state_beats + 5'd1;
        unsat_sum <= unsat_sum + 10'(pop);
        if (state_beats == LAST_STATE_BEAT && arriving_real) begin
          unsat_last <= unsat_sum + 10'(pop);
        end
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    logic [4:0] count;
    count = 5'd0;
    for (int m = 0; m < CHECKS; m++) begin
      count = count + 5'(link_unsat[m]);
    end
    pop <= count;
  end

  // HOLD LOOK-AHEAD
  // After a hold request is registered here, the units take it two edges later
  // and their clock gates stop the third. The window holds the buffer writes of
  // the next four table times, so every write to a row whose decision is not
  // yet taken is stopped at its own edge, before the row is overwritten.
  logic [WINDOW-1:0] window_row;
  logic [5:0]        window_addr [WINDOW];
  logic [ROWS-1:0]   full;          // row holds a real decision that the framer has not read
  logic [ROWS-1:0]   pending_rows;  // rows that the window writes
  logic              conflict;

  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      window_row <= '0;
    end else begin
      window_row <= {slot_next.lk_kind == 2'd1, window_row[WINDOW-1:1]};
    end
  end

  always_ff @(posedge decode_clk) begin
    for (int i = 0; i < WINDOW - 1; i++) begin
      window_addr[i] <= window_addr[i+1];
    end
    window_addr[WINDOW-1] <= slot_next.lk_addr;
  end

  // The window's rows are decoded into a mask at the same edge as the window
  // itself, so that the request is one AND-OR deep and its register can sit
  // beside the buffer.
  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      pending_rows <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        logic hit;
        hit = slot_next.lk_kind == 2'd1 && slot_next.lk_addr == 6'(r);
        for (int i = 1; i < WINDOW; i++) begin
          hit = hit || (window_row[i] && window_addr[i] == 6'(r));
        end
        pending_rows[r] <= hit;
      end
    end
  end

  assign conflict = |(full & pending_rows);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hold_request <= 1'b0;
    end else begin
      hold_request <= conflict;
    end
  end

  // READ PORT
  // The read port runs on the free clock for the framer, and a coupled read
  // is issued only at an edge of the decode clock. The answer register is on
  // the decode clock like a processor's, so that it changes only at edges that
  // the reading processor also sees. It takes the row straight from the macro
  // at the edge after the read, or later from an ungated copy made then,
  // because a framer read during a hold replaces the macro's output.
  logic             coupled_read;
  logic             frame_read;
  logic             rd_en;
  logic [5:0]       rd_addr;
  logic [LANES-1:0] rd_data;
  logic             coupled_done;
  logic             frame_done;
  logic [LANES-1:0] coupled_row;
  logic [LANES-1:0] answer_row;
  logic [5:0]       frame_row;
  logic [2:0]       fifo_count;

  assign coupled_read = srv_en_q && run;
  assign frame_read = full[frame_row] && !coupled_read && 3'(fifo_count + 3'(frame_done)) < 3'(FIFO_ROWS);
  assign rd_en = coupled_read || frame_read;
  assign rd_addr = coupled_read ? srv_addr_q : frame_row;

  ram_1r1w_64x64 u_ram (
    .rd_clk  (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_clk  (decode_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      coupled_done <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      coupled_done <= coupled_read;
      frame_done <= frame_read;
    end
  end

  always_ff @(posedge clk) begin
    if (coupled_done) begin
      coupled_row <= rd_data;
    end
  end

  assign answer_row = coupled_done ? rd_data : coupled_row;

  // +127 for a decision of 0, -127 for 1, 0 while the held block is erased
  always_ff @(posedge decode_clk) begin
    for (int k = 0; k < LANES; k++) begin
      srv_rd_data[8*k +: 8] <= held_erased ? 8'h00 : (answer_row[k] ? 8'h81 : 8'h7f);
    end
  end

  // DECISION ROWS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      full <= '0;
      frame_row <= 6'd0;
    end else begin
      if (frame_read) begin
        full[frame_row] <= 1'b0;
        frame_row <= frame_row == LAST_ROW ? 6'd0 : frame_row + 6'd1;
      end
      if (run && wr_link && arriving_real) begin
        full[wr_addr] <= 1'b1;
      end
    end
  end

  // FRAMER
  // Rows arrive in pairs 2c and 2c + 1, and beat 2c + q takes lanes 32q to
  // 32q + 31 of both, even bits from row 2c and odd bits from row 2c + 1.
  logic [LANES-1:0] fifo [FIFO_ROWS];
  logic [1:0]       fifo_head;
  logic [1:0]       fifo_tail;
  logic             pair_ready;
  logic             out_free;
  logic             beat_load;
  logic             beat_odd;
  logic [4:0]       beat_pair;
  logic [63:0]      beat_next;
  logic [LANES-1:0] pair_even;
  logic [LANES-1:0] pair_odd;

  assign pair_ready = fifo_count >= 3'd2;
  assign out_free = !dec_valid || dec_ready;
  assign beat_load = pair_ready && out_free;
  assign pair_even = fifo[fifo_head];
  assign pair_odd = fifo[fifo_head + 2'd1];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat_next[2*i] = pair_even[32*beat_odd + i];
      beat_next[2*i + 1] = pair_odd[32*beat_odd + i];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      fifo[fifo_tail] <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
      beat_odd <= 1'b0;
      beat_pair <= 5'd0;
    end else begin
      if (frame_done) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (beat_load && beat_odd) begin
        fifo_head <= fifo_head + 2'd2;
      end
      fifo_count <= fifo_count + 3'(frame_done) - (beat_load && beat_odd ? 3'd2 : 3'd0);
      if (beat_load) begin
        beat_odd <= !beat_odd;
        if (beat_odd) begin
          beat_pair <= beat_pair == LAST_PAIR ? 5'd0 : beat_pair + 5'd1;
        end
      end
    end
  end

  // Cleared from the incoming reset, one stage ahead of the logic behind it,
  // so that no beat leaves at the edge after the logic has gone into reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
    end else if (out_free) begin
      dec_valid <= pair_ready;
      dec_last <= pair_ready && beat_odd && beat_pair == LAST_PAIR;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      dec_data <= beat_next;
    end
  end

  // STATUS
  // The last beat's transfer is registered before the count, so that dec_ready
  // reaches one flop and not the 16-bit adder.
  logic last_taken;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      last_taken <= 1'b0;
      block_count <= 16'd0;
      idle <= 1'b0;
    end else begin
      last_taken <= dec_valid && dec_ready && dec_last;
      if (last_taken) begin
        block_count <= block_count + 16'd1;
      end
      idle <= full == '0 && fifo_count == 3'd0 && !frame_done && !dec_valid;
    end
  end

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
  // The hold must stop every write over a decision that the framer has not
  // read.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_q !== 1'b1) !(run && wr_link && full[wr_addr]));

endmodule
