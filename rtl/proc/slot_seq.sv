// Step counter, slot table lookups and control pipeline of the window processor.
module slot_seq
  import slot_table_pkg::*;
(
  input  logic       clk,               // decode clock
  input  logic       rst_n,
  input  logic       start,
  input  logic       apply,
  input  logic       fill,
  input  logic       known,
  input  logic [2:0] offset_pending,
  input  logic [2:0] offset_reload,     // first start after a core reset

  // read requests and read port
  output logic       request_coupled,   // loads cpl_rd_ at t-2
  output logic [5:0] request_row,
  output logic       read_own,          // PM read port at t
  output logic [5:0] read_row,

  // move and forward shifter
  output logic       move_send,         // fwd_out_ at t+2
  output logic [5:0] move_row,
  output logic       shift_coupled,     // forward stage 1 at t+3
  output logic [2:0] shift_coarse,
  output logic [2:0] shift_fine,        // forward stage 2 at t+4

  // lanes
  output logic [3:0] old_index,         // c2v_old at t+4
  output logic       update_valid,      // minima at t+5
  output logic       update_first,
  output logic [3:0] update_index,
  output logic       final_load,        // final minima at L+6
  output logic [3:0] add_index,         // posterior add at t+21
  output logic       add_update,
  output logic [2:0] offset,

  // v2c FIFO
  output logic       fifo_write,
  output logic [5:0] fifo_write_addr,
  output logic       fifo_read,
  output logic [5:0] fifo_read_addr,

  // reverse shifter and results
  output logic [2:0] unshift_coarse,    // reverse stage 1 at t+22
  output logic [2:0] unshift_fine,      // reverse stage 2 at t+23
  output logic       result_own,        // result registers at t+24
  output logic       result_coupled,
  output logic       result_last,
  output logic [5:0] result_row,

  // check state
  output logic       csm_read,          // CSM read at t
  output logic [5:0] csm_word,
  output logic       csm_load,          // staging to old state at t
  output logic       beat_send,         // fwd_out_ at W-3
  output logic [5:0] beat_addr,

  // fill
  output logic       fill_active,
  output logic [5:0] fill_row,
  output logic       fill_known
);

  localparam logic [1:0] KIND_OWN = 2'd1;
  localparam logic [1:0] KIND_COUPLED = 2'd2;
  localparam logic [1:0] KIND_MOVE = 2'd3;
  localparam logic [1:0] LINK_STATE = 2'd2;

  // Stage n of the pipeline holds the entry of table time t after edge t-3+n.
  localparam int LAST_STAGE = 26;

  localparam logic [7:0] STEP_END = 8'(STEP_LEN);

  logic [7:0] step_count;
  logic [7:0] step_time;
  slot_t      slot_now;
  slot_t      slot_ahead;

  logic [1:0] kind_stage  [0:LAST_STAGE];
  logic [5:0] row_stage   [0:LAST_STAGE];
  logic       last_stage  [0:LAST_STAGE];
  logic [5:0] rot_stage   [0:LAST_STAGE-1];
  logic [3:0] index_stage [0:LAST_STAGE-3];
  logic       first_stage [0:7];
  logic       end_stage   [0:8];
  logic       cs_read_stage [0:2];
  logic [5:0] cs_word_stage [0:2];
  logic       cs_load_stage [0:2];
  logic       unused_fields;

  // STEP COUNTER
  // step_time is the table time three edges after the coming one.
  assign step_time = start ? 8'd0 : step_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= STEP_END;
    end else if (step_time < STEP_END) begin
      step_count <= step_time + 8'd1;
    end
  end

  // TABLE LOOKUPS
  assign slot_now = slot_entry(step_time);

  // The link sender needs the entry one cycle earlier than the read pipeline.
  // Table time 0 carries no link use, so the start can skip it.
  assign slot_ahead = slot_entry(step_time + 8'd1);

  // fields no stage needs
  assign unused_fields = &{1'b0, slot_now.pass, slot_now.lk_kind, slot_now.lk_addr, slot_ahead};

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n <= LAST_STAGE; n++) begin
        kind_stage[n] <= 2'd0;
      end
      for (int n = 0; n <= 2; n++) begin
        cs_read_stage[n] <= 1'b0;
        cs_load_stage[n] <= 1'b0;
      end
    end else begin
      kind_stage[0] <= slot_now.rd_kind;
      cs_read_stage[0] <= slot_now.cs_rd;
      cs_load_stage[0] <= slot_now.cs_load;
      for (int n = 1; n <= LAST_STAGE; n++) begin
        kind_stage[n] <= kind_stage[n-1];
      end
      for (int n = 1; n <= 2; n++) begin
        cs_read_stage[n] <= cs_read_stage[n-1];
        cs_load_stage[n] <= cs_load_stage[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_stage[0] <= slot_now.rd_row;
    last_stage[0] <= slot_now.rd_last;
    rot_stage[0] <= slot_now.rd_rot;
    index_stage[0] <= slot_now.rd_index;
    first_stage[0] <= slot_now.pass_first;
    end_stage[0] <= slot_now.pass_end;
    cs_word_stage[0] <= slot_now.cs_word;
    for (int n = 1; n <= LAST_STAGE; n++) begin
      row_stage[n] <= row_stage[n-1];
      last_stage[n] <= last_stage[n-1];
    end
    for (int n = 1; n <= LAST_STAGE - 1; n++) begin
      rot_stage[n] <= rot_stage[n-1];
    end
    for (int n = 1; n <= LAST_STAGE - 3; n++) begin
      index_stage[n] <= index_stage[n-1];
    end
    for (int n = 1; n <= 7; n++) begin
      first_stage[n] <= first_stage[n-1];
    end
    for (int n = 1; n <= 8; n++) begin
      end_stage[n] <= end_stage[n-1];
    end
    for (int n = 1; n <= 2; n++) begin
      cs_word_stage[n] <= cs_word_stage[n-1];
    end
  end

  // READ SIDE
  assign request_coupled = kind_stage[0] == KIND_COUPLED;
  assign request_row = row_stage[0];

  assign read_own = (kind_stage[2] == KIND_OWN) || (kind_stage[2] == KIND_MOVE);
  assign read_row = row_stage[2];

  assign move_send = kind_stage[4] == KIND_MOVE;
  assign move_row = row_stage[4];

  assign shift_coupled = kind_stage[5] == KIND_COUPLED;
  assign shift_coarse = rot_stage[5][5:3];
  assign shift_fine = rot_stage[6][2:0];

  // LANE CONTROL
  assign old_index = index_stage[6];

  assign update_valid = (kind_stage[7] == KIND_OWN) || (kind_stage[7] == KIND_COUPLED);
  assign update_first = first_stage[7];
  assign update_index = index_stage[7];

  assign final_load = ((kind_stage[8] == KIND_OWN) || (kind_stage[8] == KIND_COUPLED)) && end_stage[8];

  assign add_index = index_stage[23];
  assign add_update = (kind_stage[23] == KIND_OWN) || (kind_stage[23] == KIND_COUPLED);

  // v2c FIFO
  // The entry of a read at t is t mod 64, written at t+5 and read at t+20.
  // A step's reads end 27 cycles before its last table time, so step_time
  // never leaves the step between a read and its FIFO accesses.
  assign fifo_write = update_valid;
  assign fifo_write_addr = step_time[5:0] - 6'd8;
  assign fifo_read = (kind_stage[22] == KIND_OWN) || (kind_stage[22] == KIND_COUPLED);
  assign fifo_read_addr = step_time[5:0] - 6'd23;

  // WRITE SIDE
  assign unshift_coarse = rot_stage[24][5:3];
  assign unshift_fine = rot_stage[25][2:0];

  assign result_own = kind_stage[26] == KIND_OWN;
  assign result_coupled = kind_stage[26] == KIND_COUPLED;
  assign result_last = last_stage[26];
  assign result_row = row_stage[26];

  // CHECK STATE
  assign csm_read = cs_read_stage[2];
  assign csm_word = cs_word_stage[2];
  assign csm_load = cs_load_stage[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_send <= 1'b0;
    end else begin
      beat_send <= slot_ahead.lk_kind == LINK_STATE;
    end
  end

  always_ff @(posedge clk) begin
    beat_addr <= slot_ahead.lk_addr;
  end

  // EFFECTIVE OFFSET
  logic first_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 3'd1;
      first_start <= 1'b1;
    end else if (start) begin
      first_start <= 1'b0;
      if (first_start) begin
        offset <= offset_reload;
      end else if (apply) begin
        offset <= offset_pending;
      end
    end
  end

  // FILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_row <= 6'd0;
    end else if (fill) begin
      fill_active <= 1'b1;
      fill_row <= 6'd0;
    end else if (fill_active) begin
      fill_active <= fill_row != 6'd63;
      fill_row <= fill_row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      fill_known <= known;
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
    if (rst_n !== 1'b0) begin
      reset_edges <= 4'd0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // ASSERTIONS
  start_when_idle: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !start || (step_count == STEP_END));

  // The pipeline depths are built for these delays.
  delays_fixed: assert property (@(posedge clk)
    (UPDATE_DELAY == 27) && (MOVE_DELAY == 5));

  link_free_at_zero: assert property (@(posedge clk)
    slot_entry(8'd0).lk_kind == 2'd0);

  first_read_index: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(update_valid && update_first) || (update_index == 4'd0));

endmodule
