// Step sequencer: resets, top ring node, step starts, fill, flush and block tracking.
module step_seq
  import slot_table_pkg::*;
#(
  parameter bit UNSAT_SEEN = 1'b0   // STATUS[4] carries the sticky unsat_seen flag
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        unit_rst_n,
  output logic        unit_ring_rst_n,
  output logic        seq_start,
  output logic        seq_hold,
  output logic        seq_apply,
  output logic        seq_fill,
  output logic        seq_known,
  output logic        seq_in_real,      // the input stage sends a real block in this step
  output logic        seq_out_real,     // the block arriving at the output stage in this step is real
  output logic        seq_out_erased,   // the block held by the output stage in this step is erased
  output logic [3:0]  seq_scale,
  input  logic        in_block_done,
  input  logic        in_last_error,
  input  logic        out_hold_request,
  input  logic        out_idle,
  input  logic [15:0] out_block_count,
  input  logic [9:0]  out_unsat_last
);

  localparam int FILL_CYCLES = 70;
  localparam int FLUSH_STEPS = 4;
  localparam int LEAD = 5;
  localparam int SETTLE = 12;       // table times after the end of a step until its last writes are seen

  localparam logic [1:0] KIND_ERASED = 2'd0;
  localparam logic [1:0] KIND_KNOWN = 2'd1;
  localparam logic [1:0] KIND_REAL = 2'd2;

  typedef enum logic [1:0] {
    MODE_RUN,
    MODE_ERASE,
    MODE_DRAIN,
    MODE_FILL
  } mode_t;

  // RESETS
  logic rst_q;
  logic ring_rst_q;

  reset_pipe u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .unit_rst_n      (unit_rst_n),
    .unit_ring_rst_n (unit_ring_rst_n)
  );

  always_ff @(posedge clk) begin
    rst_q <= unit_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= unit_ring_rst_n;
  end

  // RING INPUT DELAY
  // The ring bytes take as many ring_clk edges to reach the top node as the ring reset
  // takes to leave it (two synchronizer stages and the node's register), so that a byte
  // in the first cycle after ring_rst_n rises is served and not dropped.
  logic [7:0] ring_delay_data [3];
  logic [2:0] ring_delay_valid;

  always_ff @(posedge ring_clk) begin
    ring_delay_data[0] <= ring_in_data;
    ring_delay_data[1] <= ring_delay_data[0];
    ring_delay_data[2] <= ring_delay_data[1];
    ring_delay_valid <= {ring_delay_valid[1:0], ring_in_valid};
  end

  // STATUS INPUTS
  // Two register stages, so that the status counters of the output stage at the
  // east end of the row reach the ring node in the middle in two short hops.
  logic        last_error_pipe [2];
  logic [15:0] block_count_pipe [2];
  logic [9:0]  unsat_last_pipe [2];

  always_ff @(posedge clk) begin
    last_error_pipe[0] <= in_last_error;
    last_error_pipe[1] <= last_error_pipe[0];
    block_count_pipe[0] <= out_block_count;
    block_count_pipe[1] <= block_count_pipe[0];
    unsat_last_pipe[0] <= out_unsat_last;
    unsat_last_pipe[1] <= unsat_last_pipe[0];
  end

  // UNSATISFIED BLOCK SEEN
  // Sticky from the first UNSAT_LAST update with a non-zero count until the
  // next core reset. UNSAT_LAST is 0 from reset and changes only at an update,
  // so the flag follows its status copy. It runs on clk itself, as the status
  // handshake's core side does.
  logic unsat_seen;

  if (UNSAT_SEEN) begin : g_unsat_seen
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        unsat_seen <= 1'b0;
      end else if (unsat_last_pipe[1] != 10'd0) begin
        unsat_seen <= 1'b1;
      end
    end
  end else begin : g_no_unsat_seen
    assign unsat_seen = 1'b0;
  end

  // RING TOP NODE
  logic [3:0]  scale_pending;
  logic        start_pending;
  logic        flush_pending;
  logic [3:0]  scale_reload;
  logic        start_reload;
  logic        apply_captured;
  logic        reload_captured;
  logic        flush_active;
  logic [15:0] applied_block;

  ring_node_top #(
    .UNSAT_SEEN (UNSAT_SEEN)
  ) u_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_q),
    .ring_in_data         (ring_delay_data[2]),
    .ring_in_valid        (ring_delay_valid[2]),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .clk                  (clk),
    .rst_n                (rst_q),
    .scale_pending        (scale_pending),
    .start_pending        (start_pending),
    .flush_pending        (flush_pending),
    .scale_reload         (scale_reload),
    .start_reload         (start_reload),
    .apply_captured       (apply_captured),
    .reload_captured      (reload_captured),
    .status_flush_active  (flush_active),
    .status_last_error    (last_error_pipe[1]),
    .status_applied_block (applied_block),
    .status_block_count   (block_count_pipe[1]),
    .status_unsat_last    (unsat_last_pipe[1]),
    .status_unsat_seen    (unsat_seen)
  );

  // HOLD AND TABLE TIME
  // The sequencer follows the table time of the units, so it takes its own
  // seq_start and seq_hold once more and gates its timer like them.
  logic       hold_q;
  logic       start_q;
  logic       decode_clk;
  logic [8:0] ahead;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      seq_hold <= 1'b0;
      hold_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      seq_hold <= out_hold_request;
      hold_q <= seq_hold;
      start_q <= seq_start;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (!hold_q),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  table_time #(
    .LEAD (LEAD)
  ) u_time (
    .clk   (decode_clk),
    .rst_n (rst_q),
    .start (start_q),
    .ahead (ahead)
  );

  // STEP DECISIONS
  // A start is issued only when the edge that issues it and the two that
  // follow all run, because the units take the registered seq_start with the
  // first of their decode edges after it. With all three running, a start
  // issued at table time STEP_LEN - 5 is taken exactly STEP_LEN edges after
  // the previous one. The timer restarts only when the units take the start,
  // so no start is issued in the two cycles after one.
  mode_t      mode;
  logic [1:0] blocks_waiting;   // whole blocks in the input stage that no step has taken
  logic [1:0] flush_behind;     // of those, blocks received before the flush was captured
  logic       flush_request;
  logic       flushing;
  logic [1:0] erase_left;
  logic [6:0] fill_wait;
  logic       hold_clear;
  logic       erase_due;
  logic       step_free;
  logic       step_over;
  logic       issue_real;
  logic       issue_erase;
  logic       issue_start;
  logic       issue_fill;
  logic       flush_captured;

  assign hold_clear = !out_hold_request && !seq_hold && !hold_q;
  assign step_free = !seq_start && !start_q && ahead >= 9'(STEP_LEN);
  assign step_over = ahead >= 9'(STEP_LEN + LEAD + SETTLE);
  assign erase_due = mode == MODE_ERASE || (mode == MODE_RUN && flush_request && flush_behind == 2'd0);
  assign issue_erase = hold_clear && step_free && erase_due;
  assign issue_real = hold_clear && step_free && mode == MODE_RUN && !erase_due && blocks_waiting != 2'd0;
  assign issue_start = issue_real || issue_erase;
  assign issue_fill = hold_clear && step_over && mode == MODE_DRAIN && out_idle;
  assign flush_active = flush_request || flushing;
  assign flush_captured = apply_captured && !reload_captured && flush_pending && !flush_active;

  // INPUT BLOCKS
  // Blocks that were whole in the input stage when the flush was captured still
  // enter the window before the erasure steps. Blocks that arrive later wait.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      blocks_waiting <= 2'd0;
      flush_behind <= 2'd0;
    end else begin
      blocks_waiting <= blocks_waiting + 2'(in_block_done) - 2'(issue_real);
      if (flush_captured) begin
        flush_behind <= blocks_waiting - 2'(issue_real);
      end else if (issue_real && flush_behind != 2'd0) begin
        flush_behind <= flush_behind - 2'd1;
      end
    end
  end

  // MODE
  // A core reset starts in MODE_DRAIN, so that the first fill (with START at
  // its default of 0) is issued as soon as the output stage reports idle.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mode <= MODE_DRAIN;
      flush_request <= 1'b0;
      flushing <= 1'b0;
      erase_left <= 2'd0;
      fill_wait <= 7'd0;
    end else begin
      if (flush_captured) begin
        flush_request <= 1'b1;
      end
      case (mode)
        MODE_RUN: begin
          if (issue_erase) begin
            mode <= MODE_ERASE;
            flush_request <= 1'b0;
            flushing <= 1'b1;
            erase_left <= 2'(FLUSH_STEPS - 1);
          end
        end
        MODE_ERASE: begin
          if (issue_erase) begin
            erase_left <= erase_left - 2'd1;
            if (erase_left == 2'd1) begin
              mode <= MODE_DRAIN;
            end
          end
        end
        MODE_DRAIN: begin
          if (issue_fill) begin
            mode <= MODE_FILL;
            fill_wait <= 7'(FILL_CYCLES - 2);
          end
        end
        default: begin
          // The mode changes one edge after the count ends and the start register
          // one edge later still, so the first start comes 70 cycles after seq_fill.
          if (fill_wait == 7'd0) begin
            mode <= MODE_RUN;
            flushing <= 1'b0;
          end else begin
            fill_wait <= fill_wait - 7'd1;
          end
        end
      endcase
    end
  end

  // CONFIGURATION
  // The first start after a core reset applies the values reloaded by every
  // node after the reset, whatever was captured since. Any other capture is
  // applied with the second start after it, by which every node has captured
  // the same apply. A reload that comes after the first start counts as an
  // apply.
  logic first_step;
  logic apply_taken;
  logic apply_due;
  logic apply_seen;
  logic apply_now;
  logic apply_wait;
  logic start_value;
  logic [15:0] block_number;

  assign apply_now = issue_start && (first_step || (apply_due && apply_seen));
  assign apply_taken = apply_captured && !(reload_captured && first_step);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      first_step <= 1'b1;
      apply_due <= 1'b0;
      apply_seen <= 1'b0;
      apply_wait <= 1'b0;
      start_value <= 1'b0;
      applied_block <= 16'd0;
      block_number <= 16'd0;
    end else begin
      if (issue_start) begin
        first_step <= 1'b0;
      end
      if (apply_taken) begin
        apply_due <= 1'b1;
        apply_seen <= 1'b0;
      end else if (apply_now && !first_step) begin
        apply_due <= 1'b0;
        apply_seen <= 1'b0;
      end else if (issue_start && apply_due) begin
        apply_seen <= 1'b1;
      end
      if (apply_now) begin
        start_value <= first_step ? start_reload : start_pending;
      end
      if (issue_real && (apply_now || apply_wait)) begin
        applied_block <= block_number;
        apply_wait <= 1'b0;
      end else if (apply_now) begin
        apply_wait <= 1'b1;
      end
      if (issue_real) begin
        block_number <= block_number + 16'd1;
      end
    end
  end

  // BLOCK KINDS
  // Entries 0 to 3 are the blocks that the processors decode in the next
  // step, entry 4 the block that the output stage holds for coupled reads.
  logic [4:0][1:0] kind;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      kind <= {5{KIND_ERASED}};
    end else if (issue_fill) begin
      kind <= {5{start_value ? KIND_KNOWN : KIND_ERASED}};
    end else if (issue_start) begin
      kind <= {kind[3:0], issue_real ? KIND_REAL : KIND_ERASED};
    end
  end

  // SEQUENCE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      seq_start <= 1'b0;
      seq_apply <= 1'b0;
      seq_fill <= 1'b0;
      seq_known <= 1'b0;
      seq_in_real <= 1'b0;
      seq_out_real <= 1'b0;
      seq_out_erased <= 1'b0;
      seq_scale <= 4'd8;
    end else begin
      seq_start <= issue_start;
      seq_apply <= apply_now;
      seq_fill <= issue_fill;
      seq_known <= issue_fill && start_value;
      seq_in_real <= issue_real;
      seq_out_real <= issue_start && kind[3] == KIND_REAL;
      seq_out_erased <= issue_start && kind[4] == KIND_ERASED;
      seq_scale <= first_step ? scale_reload : scale_pending;
    end
  end

endmodule
