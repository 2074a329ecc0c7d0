// Window processor partition, holding one block of the decoding window.
module window_proc #(
  // The datapath follows LANES, but the memory organization and the slot table
  // are written for 64 lanes, so another value needs a regenerated table.
  parameter int LANES = 64
) (
  // west links
  input  logic [8*LANES-1:0] fwd_in_data,
  input  logic               fwd_in_valid,
  input  logic               fwd_in_sel,
  input  logic [5:0]         fwd_in_addr,
  input  logic               srv_rd_en,
  input  logic [5:0]         srv_rd_addr,
  output logic [8*LANES-1:0] srv_rd_data,
  input  logic               srv_wb_en,
  input  logic [5:0]         srv_wb_addr,
  input  logic [8*LANES-1:0] srv_wb_data,

  // east links
  output logic [8*LANES-1:0] fwd_out_data,
  output logic               fwd_out_valid,
  output logic               fwd_out_sel,
  output logic [5:0]         fwd_out_addr,
  output logic               cpl_rd_en,
  output logic [5:0]         cpl_rd_addr,
  input  logic [8*LANES-1:0] cpl_rd_data,
  output logic               cpl_wb_en,
  output logic [5:0]         cpl_wb_addr,
  output logic [8*LANES-1:0] cpl_wb_data,

  // sequencer
  input  logic               seq_start,
  input  logic               seq_hold,
  input  logic               seq_apply,
  input  logic               seq_fill,
  input  logic               seq_known,

  // clocks and resets
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_clk,
  input  logic               ring_rst_n,

  // ring
  input  logic [7:0]         ring_in_data,
  input  logic               ring_in_valid,
  output logic [7:0]         ring_out_data,
  output logic               ring_out_valid,

  // scan
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  logic               rst_q;
  logic               ring_rst_q;
  logic               decode_enable;        // registered inverse of seq_hold
  logic               start_q;
  logic               apply_q;
  logic               fill_q;
  logic               known_q;
  logic               decode_clk;
  logic [2:0]         offset_pending;
  logic [2:0]         offset_reload;

  logic               request_coupled;
  logic [5:0]         request_row;
  logic               read_own;
  logic [5:0]         read_row;
  logic               move_send;
  logic [5:0]         move_row;
  logic               shift_coupled;
  logic [2:0]         shift_coarse;
  logic [2:0]         shift_fine;
  logic [3:0]         old_index;
  logic               update_valid;
  logic               update_first;
  logic [3:0]         update_index;
  logic               final_load;
  logic [3:0]         add_index;
  logic               add_update;
  logic [2:0]         offset;
  logic               fifo_write;
  logic [5:0]         fifo_write_addr;
  logic               fifo_read;
  logic [5:0]         fifo_read_addr;
  logic [2:0]         unshift_coarse;
  logic [2:0]         unshift_fine;
  logic               result_own;
  logic               result_coupled;
  logic               result_last;
  logic [5:0]         result_row;
  logic               csm_read;
  logic [5:0]         csm_word;
  logic               csm_load;
  logic               beat_send;
  logic [5:0]         beat_addr;
  logic               fill_active;
  logic [5:0]         fill_row;
  logic               fill_known;

  logic [8*LANES-1:0] fwd_in_data_q;
  logic               fwd_in_valid_q;
  logic               fwd_in_sel_q;
  logic [5:0]         fwd_in_addr_q;
  logic               srv_rd_en_q;
  logic [5:0]         srv_rd_addr_q;
  logic               srv_wb_en_q;
  logic [5:0]         srv_wb_addr_q;
  logic [8*LANES-1:0] srv_wb_data_q;
  logic [8*LANES-1:0] cpl_rd_data_q;

  logic [8*LANES-1:0] posterior_read;
  logic [8*LANES-1:0] read_pad1;            // also the move register
  logic [8*LANES-1:0] read_pad2;
  logic [8*LANES-1:0] shift_in;
  logic [8*LANES-1:0] shifted;
  logic [6*LANES-1:0] messages;
  logic [6*LANES-1:0] stored_messages;
  logic [32*LANES-1:0] final_words;
  logic [8*LANES-1:0] results;
  logic [8*LANES-1:0] unshifted;
  logic [8*LANES-1:0] beat_data;

  logic [7:0]         stage_enable;
  logic [255:0]       stage_data;

  logic               own_result;
  logic               update_send;
  logic               write_pad1_valid;
  logic [5:0]         write_pad1_row;
  logic [8*LANES-1:0] write_pad1_data;
  logic               write_pad2_valid;
  logic [5:0]         write_pad2_row;
  logic [8*LANES-1:0] write_pad2_data;

  logic               unused_scan;

  // RESETS
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  // SEQUENCER EDGE
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      decode_enable <= 1'b1;
      start_q <= 1'b0;
      apply_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      decode_enable <= !seq_hold;
      start_q <= seq_start;
      apply_q <= seq_apply;
      fill_q <= seq_fill;
    end
  end

  always_ff @(posedge clk) begin
    known_q <= seq_known;
  end

  // DECODE CLOCK
  clock_gate u_gate (
    .clk       (clk),
    .enable    (decode_enable),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  // SLOT SEQUENCER
  slot_seq u_slot (
    .clk             (decode_clk),
    .rst_n           (rst_q),
    .start           (start_q),
    .apply           (apply_q),
    .fill            (fill_q),
    .known           (known_q),
    .offset_pending  (offset_pending),
    .offset_reload   (offset_reload),
    .request_coupled (request_coupled),
    .request_row     (request_row),
    .read_own        (read_own),
    .read_row        (read_row),
    .move_send       (move_send),
    .move_row        (move_row),
    .shift_coupled   (shift_coupled),
    .shift_coarse    (shift_coarse),
    .shift_fine      (shift_fine),
    .old_index       (old_index),
    .update_valid    (update_valid),
    .update_first    (update_first),
    .update_index    (update_index),
    .final_load      (final_load),
    .add_index       (add_index),
    .add_update      (add_update),
    .offset          (offset),
    .fifo_write      (fifo_write),
    .fifo_write_addr (fifo_write_addr),
    .fifo_read       (fifo_read),
    .fifo_read_addr  (fifo_read_addr),
    .unshift_coarse  (unshift_coarse),
    .unshift_fine    (unshift_fine),
    .result_own      (result_own),
    .result_coupled  (result_coupled),
    .result_last     (result_last),
    .result_row      (result_row),
    .csm_read        (csm_read),
    .csm_word        (csm_word),
    .csm_load        (csm_load),
    .beat_send       (beat_send),
    .beat_addr       (beat_addr),
    .fill_active     (fill_active),
    .fill_row        (fill_row),
    .fill_known      (fill_known)
  );

  // WEST LINK
  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      fwd_in_valid_q <= 1'b0;
      srv_rd_en_q <= 1'b0;
      srv_wb_en_q <= 1'b0;
    end else begin
      fwd_in_valid_q <= fwd_in_valid;
      srv_rd_en_q <= srv_rd_en;
      srv_wb_en_q <= srv_wb_en;
    end
  end

  always_ff @(posedge decode_clk) begin
    fwd_in_data_q <= fwd_in_data;
    fwd_in_sel_q <= fwd_in_sel;
    fwd_in_addr_q <= fwd_in_addr;
    srv_rd_addr_q <= srv_rd_addr;
    srv_wb_addr_q <= srv_wb_addr;
    srv_wb_data_q <= srv_wb_data;
    srv_rd_data <= posterior_read;
  end

  // POSTERIOR MEMORY
  post_mem #(
    .LANES (LANES)
  ) u_pm (
    .clk             (decode_clk),
    .rst_n           (rst_q),
    .serve_read      (srv_rd_en_q),
    .serve_row       (srv_rd_addr_q),
    .own_read        (read_own),
    .own_row         (read_row),
    .read_data       (posterior_read),
    .fill            (fill_active),
    .fill_row        (fill_row),
    .fill_known      (fill_known),
    .forward_write   (fwd_in_valid_q && !fwd_in_sel_q),
    .forward_row     (fwd_in_addr_q),
    .forward_data    (fwd_in_data_q),
    .writeback_write (srv_wb_en_q),
    .writeback_row   (srv_wb_addr_q),
    .writeback_data  (srv_wb_data_q),
    .own_write       (write_pad2_valid),
    .own_write_row   (write_pad2_row),
    .own_write_data  (write_pad2_data)
  );

  // READ PATH
  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      cpl_rd_en <= 1'b0;
    end else begin
      cpl_rd_en <= request_coupled;
    end
  end

  always_ff @(posedge decode_clk) begin
    cpl_rd_addr <= request_row;
    cpl_rd_data_q <= cpl_rd_data;
    read_pad1 <= posterior_read;
    read_pad2 <= read_pad1;
  end

  assign shift_in = shift_coupled ? cpl_rd_data_q : read_pad2;

  cyclic_shifter #(
    .LANES   (LANES),
    .WIDTH   (8),
    .REVERSE (1'b0)
  ) u_fwd_shift (
    .clk      (decode_clk),
    .data_in  (shift_in),
    .coarse   (shift_coarse),
    .fine     (shift_fine),
    .data_out (shifted)
  );

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane u_lane (
      .clk            (decode_clk),
      .clear          (fill_active),
      .stage_load     (stage_enable[k/8]),
      .stage_word     (stage_data[32*(k%8) +: 32]),
      .state_load     (csm_load),
      .old_index      (old_index),
      .posterior      (shifted[8*k +: 8]),
      .update_valid   (update_valid),
      .update_first   (update_first),
      .update_index   (update_index),
      .message        (messages[6*k +: 6]),
      .final_load     (final_load),
      .offset         (offset),
      .final_word     (final_words[32*k +: 32]),
      .stored_message (stored_messages[6*k +: 6]),
      .add_index      (add_index),
      .result         (results[8*k +: 8])
    );
  end

  v2c_fifo #(
    .LANES (LANES)
  ) u_fifo (
    .clk        (decode_clk),
    .write      (fifo_write),
    .write_addr (fifo_write_addr),
    .write_data (messages),
    .read       (fifo_read),
    .read_addr  (fifo_read_addr),
    .read_data  (stored_messages)
  );

  // WRITE PATH
  cyclic_shifter #(
    .LANES   (LANES),
    .WIDTH   (8),
    .REVERSE (1'b1)
  ) u_rev_shift (
    .clk      (decode_clk),
    .data_in  (results),
    .coarse   (unshift_coarse),
    .fine     (unshift_fine),
    .data_out (unshifted)
  );

  assign own_result = result_own && !result_last;
  assign update_send = result_own && result_last;

  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      write_pad1_valid <= 1'b0;
      write_pad2_valid <= 1'b0;
      cpl_wb_en <= 1'b0;
    end else begin
      write_pad1_valid <= own_result;
      write_pad2_valid <= write_pad1_valid;
      cpl_wb_en <= result_coupled;
    end
  end

  always_ff @(posedge decode_clk) begin
    write_pad1_row <= result_row;
    write_pad1_data <= unshifted;
    write_pad2_row <= write_pad1_row;
    write_pad2_data <= write_pad1_data;
  end

  always_ff @(posedge decode_clk) begin
    if (result_coupled) begin
      cpl_wb_addr <= result_row;
      cpl_wb_data <= unshifted;
    end
  end

  // CHECK STATE
  check_mem u_csm (
    .clk          (decode_clk),
    .rst_n        (rst_q),
    .fill         (fill_active),
    .fill_word    (fill_row),
    .beat_valid   (fwd_in_valid_q && fwd_in_sel_q),
    .beat_addr    (fwd_in_addr_q[4:0]),
    .beat_data    (fwd_in_data_q),
    .read         (csm_read),
    .read_word    (csm_word),
    .stage_enable (stage_enable),
    .stage_data   (stage_data)
  );

  state_packer #(
    .LANES (LANES)
  ) u_pack (
    .final_words (final_words),
    .beat        (beat_addr[1:0]),
    .beat_data   (beat_data)
  );

  // EAST FORWARD LINK
  always_ff @(posedge decode_clk) begin
    if (!rst_q) begin
      fwd_out_valid <= 1'b0;
    end else begin
      fwd_out_valid <= update_send || move_send || beat_send;
    end
  end

  always_ff @(posedge decode_clk) begin
    if (update_send) begin
      fwd_out_data <= unshifted;
      fwd_out_sel <= 1'b0;
      fwd_out_addr <= result_row;
    end else if (move_send) begin
      fwd_out_data <= read_pad1;
      fwd_out_sel <= 1'b0;
      fwd_out_addr <= move_row;
    end else if (beat_send) begin
      fwd_out_data <= beat_data;
      fwd_out_sel <= 1'b1;
      fwd_out_addr <= beat_addr;
    end
  end

  // RING NODE
  /* verilator lint_off PINCONNECTEMPTY */
  ring_node u_ring (.ring_clk, .ring_rst_n(ring_rst_q), .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
                    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
                    .clk(clk), .rst_n(rst_q), .offset_pending(offset_pending[2:0]),
                    .offset_reload(offset_reload[2:0]), .apply_captured());
  /* verilator lint_on PINCONNECTEMPTY */

  // SCAN
  // Chains are stitched after synthesis, so the scan ports are tied off here.
  assign scan_out = 4'd0;
  assign unused_scan = &{1'b0, scan_in, test_mode};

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

  // ASSERTIONS
  // A start or fill that met a stopped decode edge would be lost.
  sequence_runs: assert property (@(posedge clk) disable iff (!checks_armed || rst_q !== 1'b1)
    !(start_q || fill_q) || decode_enable);

  link_single: assert property (@(posedge decode_clk) disable iff (!checks_armed || rst_q !== 1'b1)
    $countones({update_send, move_send, beat_send}) <= 1);

  // The final load marks the pass's last read at L+6. The update of its first
  // read (index 0) must leave the result registers at L+10 to land at L+13.
  first_writeback_latency: assert property (@(posedge decode_clk) disable iff (!checks_armed || rst_q !== 1'b1)
    !$past(final_load, 5)
    || ((cpl_wb_en || write_pad1_valid || (fwd_out_valid && !fwd_out_sel))
        && $past(add_update && (add_index == 4'd0), 4)));

endmodule
