`timescale 1ns/1ps

module forestay_fec_tb;

  // SIZES AND CODES
  localparam int RingNodes = 5;
  localparam int BeatsIn = 80;
  localparam int BeatsOut = 40;
  localparam int MaxBlocksIn = 40;
  localparam int MaxBlocksOut = 36;
  localparam int RingSlots = 1024;

  localparam logic [1:0] OpNone = 2'd0;
  localparam logic [1:0] OpWrite = 2'd1;
  localparam logic [1:0] OpRead = 2'd2;
  localparam logic [1:0] OpWriteAll = 2'd3;

  localparam int RegControl = 0;
  localparam int RegScale = 1;
  localparam int RegStart = 2;
  localparam int RegOffset = 3;
  localparam int RegStatus = 4;
  localparam int RegAppliedBlock = 5;
  localparam int RegBlockCount = 6;
  localparam int RegUnsatLast = 7;

  // STATUS bit 1 (apply pending) is masked, because the ports fix no time for it to clear.
  localparam logic [15:0] StatusMask = 16'hFFFD;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [159:0] llr_data = '0;
  logic         llr_valid = 1'b0;
  logic         llr_last = 1'b0;
  logic         llr_ready;
  logic [63:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_ready = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  forestay_fec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_ready      (dec_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RANDOM NUMBERS
  // An own generator keeps the stimulus equal in every simulator.
  int unsigned prng_state = 32'h2545F491;

  function automatic int unsigned prng();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int prng_below(int limit);
    return int'(prng() % limit);
  endfunction

  function automatic void reseed(int value);
    prng_state = 32'h9E3779B9 ^ (32'(value) * 32'h01000193);
    if (prng_state == 0) prng_state = 32'h2545F491;
  endfunction

  // RUN OPTIONS
  string test_name = "mixed";
  int    seed = 1;
  real   clk_period = 1.0;
  real   ring_period = 10.0;
  real   ring_phase = 3.3;

  // CLOCKS
  // Monitors sample on the probes, 10 ps ahead of each rising edge, and drivers
  // change inputs on falling edges, so no check depends on event order at an edge.
  logic clk_probe = 1'b0;
  logic ring_probe = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    reseed(seed);
    forever begin
      #(clk_period / 2.0 - 0.01) clk_probe = 1'b1;
      #0.01 clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
      clk_probe = 1'b0;
    end
  end

  initial begin
    #(ring_phase - 0.01);
    forever begin
      ring_probe = 1'b1;
      #0.01 ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
      ring_probe = 1'b0;
      #(ring_period / 2.0 - 0.01);
    end
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("[%0.2f ns] ERROR: %s", $realtime, message);
    if (errors == 40) $display("[%0.2f ns] further errors are counted only", $realtime);
  endfunction

  task automatic finish_run();
    $display("[%0.2f ns] %s: %0d output blocks, %0d errors", $realtime, test_name,
             out_beats / BeatsOut, errors);
    $display("[%0.2f ns] STATUS[4] compared in %0d reads, open in %0d", $realtime, seen_judged, seen_open);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  // VECTORS
  logic [159:0] llr_mem [MaxBlocksIn * BeatsIn];
  logic [63:0]  dec_mem [MaxBlocksOut * BeatsOut];
  logic [11:0]  unsat_mem [MaxBlocksOut];
  logic [31:0]  count_mem [2];
  string        case_dir = "";
  int           blocks_in = 0;
  int           blocks_out = 0;
  bit           expected_known = 1'b0;
  bit           unsat_known = 1'b0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic need_file(string path);
    if (!file_exists(path)) fatal($sformatf("vector file %s is missing", path));
  endtask

  task automatic load_case(string name);
    case_dir = {"tests/cases/", name};
    need_file({case_dir, "/counts.hex"});
    need_file({case_dir, "/llr.hex"});
    count_mem[0] = '1;
    count_mem[1] = '1;
    $readmemh({case_dir, "/counts.hex"}, count_mem);
    blocks_in = int'(count_mem[0]);
    blocks_out = int'(count_mem[1]);
    if (blocks_in < 1 || blocks_in > MaxBlocksIn || blocks_out < 0 || blocks_out > MaxBlocksOut)
      fatal($sformatf("%s/counts.hex gives %0d blocks in and %0d out", case_dir, blocks_in, blocks_out));
    $readmemh({case_dir, "/llr.hex"}, llr_mem);
    $display("[%0.2f ns] case %s: %0d blocks in, %0d expected out", $realtime, name, blocks_in, blocks_out);
  endtask

  task automatic load_expected(string dec_name, string unsat_name);
    need_file({case_dir, "/", dec_name});
    $readmemh({case_dir, "/", dec_name}, dec_mem);
    unsat_known = file_exists({case_dir, "/", unsat_name});
    if (unsat_known) $readmemh({case_dir, "/", unsat_name}, unsat_mem);
    else $display("[%0.2f ns] note: no %s, UNSAT_LAST is not compared", $realtime, unsat_name);
    expected_known = 1'b1;
    $display("[%0.2f ns] expecting %s/%s", $realtime, case_dir, dec_name);
    check_backlog();
  endtask

  // CORE SIDE STATE
  longint cycle = 0;
  int  core_low = 0;             // consecutive samples with rst_n low
  int  core_high = 0;            // consecutive samples with rst_n high
  int  core_last_low = 0;
  bit  core_judging = 1'b0;
  bit  core_quiet = 1'b0;        // the synchronized reset holds every unit
  int  core_lead = 5;            // edges from rst_n to the ports, 3 in test mode
  int  core_reset_left = 64;
  int  core_resets_done = 0;
  bit  ready_error_shown = 1'b0;
  bit  valid_error_shown = 1'b0;
  real core_fall_time = 0.0;     // first sample of the last core reset
  int  core_in_beats = 0;        // beats taken since the last core reset
  bit  seen_before_reset = 1'b0; // STATUS[4] may still show this as the reset starts
  bit  flush_posted = 1'b0;      // a flush frame was sent and its end not yet seen
  int  flushed_blocks = 0;       // blocks that a finished flush may have pushed out

  // LLR STREAM
  bit  llr_run = 1'b0;
  bit  llr_restart = 1'b0;
  bit  llr_fired = 1'b0;
  int  llr_next = 0;
  int  llr_stop = 0;
  int  llr_gap_pct = 0;
  int  llr_accepted = 0;
  int  llr_flip_beats[$];

  // DECODED OUTPUT
  logic [63:0] got_mem [MaxBlocksOut * BeatsOut];
  longint      last_beat_cycle [MaxBlocksOut];
  real         first_beat_time [MaxBlocksOut];
  int  out_beats = 0;
  int  checked_beats = 0;
  int  ready_pct = 100;
  int  dec_stall_left = 0;
  bit  backpressure = 1'b0;
  bit  hold_pending = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;

  function automatic bit flip_last(int beat);
    foreach (llr_flip_beats[i]) if (llr_flip_beats[i] == beat) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_backlog();
    int limit;
    if (!expected_known) return;
    limit = blocks_out * BeatsOut;
    while (checked_beats < out_beats) begin
      if (checked_beats >= limit) begin
        fail($sformatf("output beat %0d is beyond the %0d expected blocks", checked_beats, blocks_out));
      end else if (got_mem[checked_beats] !== dec_mem[checked_beats]) begin
        fail($sformatf("block %0d beat %0d: got %h, expected %h", checked_beats / BeatsOut,
                       checked_beats % BeatsOut, got_mem[checked_beats], dec_mem[checked_beats]));
      end
      checked_beats++;
    end
  endfunction

  function automatic void restart_scoreboard();
    out_beats = 0;
    checked_beats = 0;
    hold_pending = 1'b0;
  endfunction

  // CORE SAMPLING
  always @(posedge clk_probe) begin
    cycle++;

    if (!rst_n) begin
      if (core_low == 0) begin
        core_fall_time = $realtime;
        seen_before_reset = seen_high();
      end
      core_low++;
      core_high = 0;
      core_in_beats = 0;
      flushed_blocks = 0;
    end else begin
      if (core_low > 0) begin
        core_last_low = core_low;
        core_low = 0;
        restart_scoreboard();
      end
      core_high++;
    end
    // A sample shows the ports as the previous edge left them. Edge 1 is the first
    // after a change of rst_n, so sample core_lead + 1 is the first after edge 5.
    if (core_low > core_lead) core_judging = 1'b1;
    core_quiet = core_judging && ((!rst_n && core_low > core_lead) ||
                                  (rst_n && core_high <= core_lead && core_last_low > core_lead));
    if (!core_quiet) begin
      ready_error_shown = 1'b0;
      valid_error_shown = 1'b0;
    end

    // reset behaviour of the ports
    if (core_quiet && llr_ready !== 1'b0 && !ready_error_shown) begin
      if (!rst_n) fail($sformatf("llr_ready is %b after edge %0d of a core reset", llr_ready, core_low - 1));
      else fail($sformatf("llr_ready is %b after edge %0d since rst_n rose", llr_ready, core_high - 1));
      ready_error_shown = 1'b1;
    end
    if (core_quiet && dec_valid !== 1'b0 && !valid_error_shown) begin
      if (!rst_n) fail($sformatf("dec_valid is %b after edge %0d of a core reset", dec_valid, core_low - 1));
      else fail($sformatf("dec_valid is %b after edge %0d since rst_n rose", dec_valid, core_high - 1));
      valid_error_shown = 1'b1;
    end
    if (core_judging && rst_n && core_high == core_lead + 1 && core_last_low > core_lead && llr_ready !== 1'b1)
      fail($sformatf("llr_ready is %b after edge %0d since rst_n rose, so the first beat is taken late",
                     llr_ready, core_lead));
    if (core_judging && !core_quiet && rst_n) begin
      if ($isunknown(llr_ready)) fail("llr_ready is unknown");
      if ($isunknown(dec_valid)) fail("dec_valid is unknown");
      if (dec_valid === 1'b1 && ($isunknown(dec_data) || $isunknown(dec_last)))
        fail("dec_data or dec_last is unknown while valid");
    end

    // held beats
    if (core_judging && rst_n && core_high > 7 && hold_pending) begin
      if (dec_valid !== 1'b1) fail("dec_valid fell before the beat was taken");
      else if (dec_data !== held_data || dec_last !== held_last)
        fail("dec_data or dec_last changed before the beat was taken");
    end
    hold_pending = core_judging && rst_n && dec_valid === 1'b1 && !dec_ready;
    held_data = dec_data;
    held_last = dec_last;

    // input transfers
    llr_fired = llr_valid && llr_ready === 1'b1;
    if (llr_fired) begin
      llr_accepted++;
      core_in_beats++;
    end

    // output transfers
    if (core_judging && dec_valid === 1'b1 && dec_ready) begin
      if (dec_last !== ((out_beats % BeatsOut) == BeatsOut - 1))
        fail($sformatf("dec_last is %b on beat %0d of block %0d", dec_last, out_beats % BeatsOut,
                       out_beats / BeatsOut));
      if (out_beats < MaxBlocksOut * BeatsOut) begin
        if (out_beats % BeatsOut == 0) first_beat_time[out_beats / BeatsOut] = $realtime;
        got_mem[out_beats] = dec_data;
        if (dec_last) last_beat_cycle[out_beats / BeatsOut] = cycle;
      end
      out_beats++;
      check_backlog();
    end
  end

  // CORE DRIVERS
  always @(negedge clk) begin
    // transfer seen at the last edge
    if (llr_fired) begin
      llr_next++;
      llr_valid = 1'b0;
      llr_fired = 1'b0;
    end

    // core reset
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
      llr_run = 1'b0;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      core_resets_done++;
      if (llr_restart) begin
        llr_restart = 1'b0;
        llr_run = 1'b1;
        llr_next = 0;
        llr_accepted = 0;
      end
    end

    // llr beats
    if (!llr_run) begin
      llr_valid = 1'b0;
    end else if (!llr_valid && llr_next < llr_stop && prng_below(100) >= llr_gap_pct) begin
      llr_valid = 1'b1;
      llr_data = llr_mem[llr_next];
      llr_last = ((llr_next % BeatsIn) == BeatsIn - 1) ^ flip_last(llr_next);
    end
    if (!llr_valid) begin
      llr_data = {prng(), prng(), prng(), prng(), prng()};
      llr_last = prng_below(2) == 1;
    end

    // framer
    if (backpressure && cycle % 400 == 0) begin
      case (prng_below(4))
        0: ready_pct = 100;
        1: ready_pct = 70;
        2: ready_pct = 40;
        default: ready_pct = 15;
      endcase
      llr_gap_pct = prng_below(4) * 20;
    end
    if (dec_stall_left > 0) begin
      dec_ready = 1'b0;
      dec_stall_left--;
    end else begin
      dec_ready = prng_below(100) < ready_pct;
    end
  end

  // POWER-UP
  // Both resets are low from the start, or with +power_up at their minimum length in
  // the order given, each falling before the other rises.
  string power_up = "";

  initial begin
    if ($value$plusargs("power_up=%s", power_up)) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      core_reset_left = 0;
      ring_reset_left = 0;
      case (power_up)
        "core_first": begin
          #3.5 core_reset_left = 48;  // rst_n low from 4 to 52 ns
          #24.3 ring_reset_left = 4;  // ring_rst_n low from 28.3 to 68.3 ns
        end
        "ring_first": begin
          #7.8 ring_reset_left = 4;   // ring_rst_n low from 8.3 to 48.3 ns
          #18.0 core_reset_left = 48; // rst_n low from 26 to 74 ns
        end
        default: fatal($sformatf("unknown power-up order %s", power_up));
      endcase
    end
  end

  // RING STATE
  int  ring_low = 0;
  int  ring_high = 0;
  int  ring_last_low = 0;
  bit  ring_judging = 1'b0;
  bit  ring_quiet = 1'b0;
  int  ring_reset_left = 6;
  int  ring_resets_done = 0;
  longint ring_cycle = 0;
  bit  ring_idle_error_shown = 1'b0;
  real ring_rise_time = 0.0;

  logic [7:0] tx_queue[$];
  int  tx_gap_left = 0;
  int  ring_gap_max = 0;
  real ring_not_before = 0.0;
  bit  ring_send_in_reset = 1'b0;

  longint sent_cycles[$];
  logic [7:0] in_bytes [3];
  int  in_count = 0;
  logic [7:0] out_bytes [3];
  int  out_count = 0;
  logic [23:0] expected_frames[$];
  int  ring_latency = -1;
  int  ring_posted = 0;
  int  ring_in_frames = 0;
  int  ring_done = 0;
  logic [15:0] ring_response [RingSlots];
  real ring_in_time [RingSlots];

  function automatic logic [7:0] header(logic [1:0] op, int node, int register);
    return {op, 3'(node), 3'(register)};
  endfunction

  function automatic void ring_clear_flight();
    sent_cycles.delete();
    expected_frames.delete();
    in_count = 0;
    out_count = 0;
  endfunction

  // RING SAMPLING
  always @(posedge ring_probe) begin
    logic [7:0]  head_in;
    logic [7:0]  head_out;
    logic [7:0]  head_expected;
    logic [15:0] data_in;
    logic [15:0] data_out;
    logic [23:0] frame;
    int          latency;

    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_low == 0) ring_clear_flight();
      ring_low++;
      ring_high = 0;
    end else begin
      if (ring_low > 0) begin
        ring_last_low = ring_low;
        ring_low = 0;
        ring_rise_time = $realtime;
      end
      ring_high++;
    end
    if (ring_rst_n && ring_last_low >= 4) ring_judging = 1'b1;
    // Synchronizer, node register and the flops behind it: four cycles, less one of slack.
    ring_quiet = ring_judging && ((!ring_rst_n && ring_low >= 6) ||
                                  (ring_rst_n && ring_high <= 3 && ring_last_low >= 4));
    if (!ring_quiet) ring_idle_error_shown = 1'b0;

    // input bytes
    if (ring_rst_n && ring_in_valid) begin
      sent_cycles.push_back(ring_cycle);
      in_bytes[in_count] = ring_in_data;
      in_count++;
      if (in_count == 3) begin
        expected_frames.push_back({in_bytes[0], in_bytes[2], in_bytes[1]});
        ring_in_time[ring_in_frames % RingSlots] = $realtime;
        ring_in_frames++;
        in_count = 0;
      end
    end

    // output bytes
    if (ring_judging && $isunknown(ring_out_valid) && !ring_quiet) fail("ring_out_valid is unknown");
    if (ring_judging && ring_out_valid === 1'b1) begin
      if (ring_quiet) begin
        if (!ring_idle_error_shown) fail("ring output is not idle during a ring reset");
        ring_idle_error_shown = 1'b1;
      end else if (sent_cycles.size() == 0) begin
        fail($sformatf("ring byte %h leaves with no byte in flight", ring_out_data));
      end else begin
        latency = int'(ring_cycle - sent_cycles.pop_front());
        if (ring_latency < 0) begin
          ring_latency = latency;
          $display("[%0.2f ns] ring latency is %0d ring cycles", $realtime, latency);
        end else if (latency != ring_latency) begin
          fail($sformatf("ring byte took %0d cycles, earlier bytes %0d", latency, ring_latency));
        end
        out_bytes[out_count] = ring_out_data;
        out_count++;
      end
    end

    // frames through the ring
    if (out_count == 3) begin
      out_count = 0;
      frame = expected_frames.pop_front();
      head_in = frame[23:16];
      data_in = frame[15:0];
      head_out = out_bytes[0];
      data_out = {out_bytes[2], out_bytes[1]};
      if (head_in[7:6] == OpWriteAll || head_in[7:6] == OpNone) head_expected = head_in;
      else head_expected = {head_in[7:6], head_in[5:3] - 3'(RingNodes), head_in[2:0]};
      if (head_out !== head_expected)
        fail($sformatf("ring frame %0d: header %h came back as %h, expected %h", ring_done,
                       head_in, head_out, head_expected));
      if (!(head_in[7:6] == OpRead && int'(head_in[5:3]) < RingNodes) && data_out !== data_in)
        fail($sformatf("ring frame %0d: data %h came back as %h", ring_done, data_in, data_out));
      ring_response[ring_done % RingSlots] = data_out;
      ring_done++;
    end
  end

  // RING DRIVERS
  always @(negedge ring_clk) begin
    if (ring_reset_left > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left--;
    end else if (!ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_resets_done++;
    end

    ring_in_valid = 1'b0;
    if (tx_gap_left > 0) begin
      tx_gap_left--;
    end else if (tx_queue.size() > 0 && (ring_rst_n || ring_send_in_reset) &&
                 $realtime >= ring_not_before - 0.001) begin
      ring_in_valid = 1'b1;
      ring_in_data = tx_queue.pop_front();
      tx_gap_left = ring_gap_max > 0 ? prng_below(ring_gap_max + 1) : 0;
    end
    if (!ring_in_valid) ring_in_data = 8'(prng());
  end

  // UNSAT_SEEN
  // STATUS[4] is 1 once any block that left processor 3 since the core reset has a
  // non-zero count in the model's UNSAT_LAST values. The status is up to about eight
  // ring cycles old, so the bench bounds how many blocks have left. A block whose
  // first beat was taken StatusAgeNs before the read was sent has surely left. Block k
  // can leave only in the step that takes block k + 4 in, or in a flush, and at most
  // one block beyond the one at the framer. Where the bounds disagree either value is
  // taken, and the read is counted as open.
  localparam real StatusAgeNs = 150.0;
  localparam real ResetClearNs = 100.0;  // the ring's copy is cleared by then in a core reset

  int seen_judged = 0;
  int seen_open = 0;

  function automatic bit unsat_any(int blocks);
    for (int block = 0; block < blocks; block++)
      if (unsat_mem[block][9:0] != 10'd0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit seen_high();
    int by_input;
    int by_output;
    int blocks;
    by_input = core_in_beats / BeatsIn - (flush_posted ? 0 : 4);
    if (by_input < flushed_blocks) by_input = flushed_blocks;
    by_output = out_beats / BeatsOut + 2;
    blocks = by_input < by_output ? by_input : by_output;
    if (expected_known && blocks > blocks_out) blocks = blocks_out;
    if (blocks <= 0) return 1'b0;
    if (!(expected_known && unsat_known)) return 1'b1;
    return unsat_any(blocks);
  endfunction

  function automatic bit seen_low(real posted);
    int started;
    int blocks;
    if (!(expected_known && unsat_known)) return 1'b0;
    started = (out_beats + BeatsOut - 1) / BeatsOut;
    blocks = 0;
    while (blocks < started && blocks < blocks_out && blocks < MaxBlocksOut &&
           first_beat_time[blocks] <= posted - StatusAgeNs)
      blocks++;
    return unsat_any(blocks);
  endfunction

  // Returns 1 with the expected bit where the bounds agree. Processor nodes read 0.
  function automatic bit seen_expected(int node, real posted, output bit expected);
    bit low;
    bit high;
    expected = 1'b0;
`ifdef FEC_UNSAT_SEEN
    if (node == 0) begin
      high = seen_high();
      if (core_fall_time > posted - ResetClearNs) begin
        low = 1'b0;
        high = high | seen_before_reset;
      end else if (core_low > 0) begin
        low = 1'b0;
      end else begin
        low = seen_low(posted);
      end
      if (ring_low > 0 || ring_rise_time > posted - StatusAgeNs) low = 1'b0;
      if (low != high) begin
        seen_open++;
        $display("[%0.2f ns] STATUS[4] is not compared: either value fits a read sent at %0.2f ns",
                 $realtime, posted);
        return 1'b0;
      end
      expected = high;
    end
`endif
    seen_judged++;
    return 1'b1;
  endfunction

  task automatic status_read(int node, output logic [15:0] value);
    real posted;
    bit  expected;
    posted = $realtime;
    reg_read(node, RegStatus, value);
    if (seen_expected(node, posted, expected) && value[4] !== expected)
      fail($sformatf("node %0d STATUS reads %h, expected bit 4 (unsat_seen) %b", node, value, expected));
  endtask

  // RING ACCESS
  function automatic int ring_post(logic [7:0] head, logic [15:0] data);
    if (head[2:0] == 3'(RegControl) && data[1] &&
        (head[7:6] == OpWriteAll || (head[7:6] == OpWrite && head[5:3] == 3'd0)))
      flush_posted = 1'b1;
    tx_queue.push_back(head);
    tx_queue.push_back(data[7:0]);
    tx_queue.push_back(data[15:8]);
    ring_posted++;
    return ring_posted - 1;
  endfunction

  task automatic ring_wait(int id);
    int waited;
    waited = 0;
    while (ring_done <= id) begin
      @(posedge ring_probe);
      waited++;
      if (waited > 300) fatal($sformatf("ring frame %0d did not come back", id));
    end
  endtask

  task automatic ring_wait_in(int id);
    int waited;
    waited = 0;
    while (ring_in_frames <= id) begin
      @(posedge ring_probe);
      waited++;
      if (waited > 300) fatal($sformatf("ring frame %0d was never sent", id));
    end
  endtask

  task automatic ring_idle();
    ring_wait(ring_posted - 1);
    repeat (2) @(posedge ring_probe);
  endtask

  task automatic reg_read(int node, int register, output logic [15:0] value);
    int id;
    id = ring_post(header(OpRead, node, register), 16'(prng()));
    ring_wait(id);
    value = ring_response[id % RingSlots];
  endtask

  task automatic reg_write(int node, int register, logic [15:0] value);
    ring_wait(ring_post(header(OpWrite, node, register), value));
  endtask

  task automatic reg_write_all(int register, logic [15:0] value);
    ring_wait(ring_post(header(OpWriteAll, 0, register), value));
  endtask

  // STATUS bit 4 always comes from the model, whatever the mask says.
  task automatic reg_expect(int node, int register, logic [15:0] expected, logic [15:0] mask, string what);
    logic [15:0] value;
    real posted;
    bit  seen;
    posted = $realtime;
    reg_read(node, register, value);
    if (register == RegStatus) begin
      mask[4] = seen_expected(node, posted, seen);
      expected[4] = seen;
    end
    if ((value & mask) !== (expected & mask))
      fail($sformatf("node %0d %s reads %h, expected %h (mask %h)", node, what, value, expected, mask));
  endtask

  task automatic apply_all();
    reg_write_all(RegControl, 16'h0001);
  endtask

  task automatic read_applied_block(output int block);
    logic [15:0] value;
    reg_read(0, RegAppliedBlock, value);
    block = int'(value);
    $display("[%0.2f ns] APPLIED_BLOCK reads %0d", $realtime, block);
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_probe);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_probe);
  endtask

  task automatic wait_out_beats(int beats, int limit);
    int waited;
    waited = 0;
    while (out_beats < beats) begin
      @(posedge clk_probe);
      waited++;
      if (waited > limit)
        fatal($sformatf("%0d of %0d output beats after %0d cycles", out_beats, beats, limit));
    end
  endtask

  task automatic wait_in_beats(int beats, int limit);
    int waited;
    waited = 0;
    while (llr_accepted < beats) begin
      @(posedge clk_probe);
      waited++;
      if (waited > limit)
        fatal($sformatf("%0d of %0d input beats taken after %0d cycles", llr_accepted, beats, limit));
    end
  endtask

  // Every step is at most 172 cycles and the window holds six blocks with the input buffers.
  function automatic int stream_limit(int blocks);
    return (blocks + 8) * 200 + 2000;
  endfunction

  // RESETS
  task automatic core_reset_start(int cycles, bit restart);
    @(posedge clk_probe);
    llr_restart = restart;
    core_reset_left = cycles;
  endtask

  task automatic core_reset_wait();
    int done;
    done = core_resets_done;
    while (core_resets_done == done) @(posedge clk_probe);
  endtask

  task automatic core_reset(int cycles, bit restart);
    core_reset_start(cycles, restart);
    core_reset_wait();
  endtask

  // Ends the reset in the first half of a ring cycle, so that a frame posted now
  // enters in the first ring cycle after it.
  task automatic core_reset_then_read(int cycles, bit restart, int node, int register,
                                      logic [15:0] expected, string what);
    real start;
    real rise;
    real phase;
    int  id;
    forever begin
      @(posedge clk_probe);
      start = $realtime + 0.01 + clk_period / 2.0;
      rise = start + cycles * clk_period;
      phase = rise - ring_phase - ring_period * $floor((rise - ring_phase) / ring_period);
      if (phase > 0.5 && phase < ring_period / 2.0 - 0.5) break;
    end
    ring_not_before = rise;
    id = ring_post(header(OpRead, node, register), 16'(prng()));
    llr_restart = restart;
    core_reset_left = cycles;
    core_reset_wait();
    ring_wait(id);
    if (ring_response[id % RingSlots] !== expected)
      fail($sformatf("node %0d %s reads %h just after the core reset, expected %h", node, what,
                     ring_response[id % RingSlots], expected));
  endtask

  task automatic ring_reset_start(int cycles);
    @(posedge ring_probe);
    ring_not_before = $realtime + 0.01 + ring_period / 2.0 + cycles * ring_period;
    ring_reset_left = cycles;
  endtask

  task automatic ring_reset_rise();
    int done;
    done = ring_resets_done;
    while (ring_resets_done == done) @(posedge ring_probe);
  endtask

  // Ordinary accesses leave the synchronizer and the node registers four cycles to clear.
  task automatic ring_reset_wait();
    ring_reset_rise();
    wait_ring_cycles(4);
  endtask

  task automatic ring_reset(int cycles);
    ring_reset_start(cycles);
    ring_reset_wait();
  endtask

  // The frame is queued during the reset, so it enters in the first ring cycle after it.
  // A lost byte shifts the framing of every later frame, so this comes last in a run.
  task automatic ring_reset_then_read(int cycles, int node, int register, logic [15:0] expected,
                                      string what);
    int id;
    ring_reset_start(cycles);
    id = ring_post(header(OpRead, node, register), 16'(prng()));
    ring_reset_rise();
    repeat (40) if (ring_done <= id) @(posedge ring_probe);
    if (ring_done <= id)
      fail("the frame sent in the first ring cycle after the ring reset was lost");
    else if (ring_response[id % RingSlots] !== expected)
      fail($sformatf("node %0d %s reads %h just after the ring reset, expected %h", node, what,
                     ring_response[id % RingSlots], expected));
  endtask

  task automatic power_on();
    while (core_resets_done == 0 || ring_resets_done == 0) @(posedge clk_probe);
    wait_ring_cycles(30);
    if (power_up != "") begin
      expect_no_flush(8, "STATUS after the power-up");
      expect_defaults();
    end
  endtask

  // A flush that a reset starts by mistake is active for about a microsecond.
  task automatic expect_no_flush(int reads, string what);
    repeat (reads) begin
      reg_expect(0, RegStatus, 16'h0000, StatusMask, what);
      wait_ring_cycles(4);
    end
  endtask

  task automatic expect_defaults();
    reg_expect(0, RegScale, 16'h0008, 16'hFFFF, "SCALE");
    reg_expect(0, RegStart, 16'h0000, 16'hFFFF, "START");
    for (int node = 1; node < RingNodes; node++) reg_expect(node, RegOffset, 16'h0001, 16'hFFFF, "OFFSET");
  endtask

  // Both resets at their minimum length unless ring_cycles is longer, the second
  // falling 15 to 35 ns after the first and while it is still low.
  task automatic both_resets(bit core_first, int ring_cycles, bit restart);
    int done_core;
    int done_ring;
    done_core = core_resets_done;
    done_ring = ring_resets_done;
    if (core_first) begin
      core_reset_start(48, restart);
      wait_cycles(20);
      ring_reset_start(ring_cycles);
    end else begin
      ring_reset_start(ring_cycles);
      wait_cycles(15);
      core_reset_start(48, restart);
    end
    while (core_resets_done == done_core || ring_resets_done == done_ring) @(posedge clk_probe);
    wait_ring_cycles(4);
  endtask

  // A core reset of 48 cycles, then a ring reset whose pin falls ring_delay ns after
  // rst_n rises. The core reset starts at the first clk cycle that puts the fall on
  // a falling ring_clk edge.
  task automatic ring_reset_after_core(real ring_delay, int ring_cycles, bit restart);
    real start;
    real fall;
    real phase;
    int  done_ring;
    done_ring = ring_resets_done;
    forever begin
      @(posedge clk_probe);
      start = $realtime + 0.01 + clk_period / 2.0;
      fall = start + 48 * clk_period + ring_delay;
      phase = fall - ring_phase - ring_period / 2.0;
      phase = phase - ring_period * $floor(phase / ring_period + 0.5);
      if (phase > -0.1 && phase < 0.1) break;
    end
    llr_restart = restart;
    core_reset_left = 48;
    while ($realtime < fall - ring_period + 1.0) @(posedge clk_probe);
    ring_reset_start(ring_cycles);
    while (ring_resets_done == done_ring) @(posedge clk_probe);
    wait_ring_cycles(4);
  endtask

  // TRAFFIC
  task automatic start_stream(int blocks, int gap_pct);
    @(posedge clk_probe);
    llr_next = 0;
    llr_accepted = 0;
    llr_stop = blocks * BeatsIn;
    llr_gap_pct = gap_pct;
    llr_run = 1'b1;
  endtask

  task automatic wait_all_out(int limit);
    wait_out_beats(blocks_out * BeatsOut, limit);
  endtask

  task automatic check_counters(bit last_error);
    logic [15:0] unsat_expected;
    unsat_expected = blocks_out > 0 ? {6'b0, unsat_mem[blocks_out - 1][9:0]} : 16'h0000;
    reg_expect(0, RegBlockCount, 16'(blocks_out), 16'hFFFF, "BLOCK_COUNT");
    if (unsat_known) reg_expect(0, RegUnsatLast, unsat_expected, 16'hFFFF, "UNSAT_LAST");
    reg_expect(0, RegStatus, {12'b0, last_error, 3'b000}, StatusMask, "STATUS");
  endtask

  task automatic settle_and_finish();
    wait_cycles(500);
    if (out_beats != blocks_out * BeatsOut)
      fail($sformatf("%0d output beats, expected %0d", out_beats, blocks_out * BeatsOut));
    if (!expected_known) fail("the expected results were never chosen");
    finish_run();
  endtask

  // TEST: MIXED AND WORKLOAD
  task automatic test_stream(string name);
    load_case(name);
    load_expected("dec.hex", "unsat.hex");
    power_on();
    if (name == "mixed") apply_at_top_only();
    start_stream(blocks_in, 0);
    wait_all_out(stream_limit(blocks_in));
    wait_cycles(400);
    check_counters(1'b0);
    if (name == "workload") report_block_cycles();
    settle_and_finish();
  endtask

  // Only the top node applies. The processors keep their pending offset of 1, although
  // their ring registers hold 5 and a SCALE write with bit 0 set passed their nodes,
  // which have no SCALE.
  task automatic apply_at_top_only();
    reg_write_all(RegOffset, 16'h0005);
    reg_write_all(RegScale, 16'h0009);
    reg_write(0, RegScale, 16'h0008);
    reg_write(0, RegControl, 16'h0001);
    for (int node = 1; node < RingNodes; node++)
      reg_expect(node, RegOffset, 16'h0005, 16'hFFFF, "OFFSET");
    wait_ring_cycles(20);
  endtask

  task automatic report_block_cycles();
    int first;
    int last;
    longint span;
    longint intervals;
    // The last block follows no step of its own, so it is left out.
    last = blocks_out - 2;
    first = blocks_out > 20 ? blocks_out - 18 : 1;
    if (last <= first) begin
      fail("too few output blocks for the block rate");
      return;
    end
    span = last_beat_cycle[last] - last_beat_cycle[first];
    intervals = longint'(last - first);
    if (span % intervals == 0)
      $display("FIGURE block_cycles %0d", span / intervals);
    else
      $display("FIGURE block_cycles %0.2f", real'(span) / real'(intervals));
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    load_case("mixed");
    load_expected("dec.hex", "unsat.hex");
    // misplaced llr_last: early, missing on the 80th beat, and on the first beat
    llr_flip_beats.push_back(2 * BeatsIn + 40);
    llr_flip_beats.push_back(5 * BeatsIn + 79);
    llr_flip_beats.push_back(9 * BeatsIn);
    llr_flip_beats.push_back(9 * BeatsIn + 79);
    power_on();
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        core_reset(48, 1'b0);
        reseed(seed + round);
      end
      backpressure = 1'b1;
      start_stream(blocks_in, 30);
      wait_all_out(stream_limit(blocks_in) * 4);
      backpressure = 1'b0;
      ready_pct = 100;
      wait_cycles(400);
      check_counters(1'b1);
    end
    settle_and_finish();
  endtask

  // TEST: STALL
  task automatic stall_at(int beat, int cycles, bit expect_full);
    int low_run;
    int longest;
    wait_out_beats(beat, stream_limit(blocks_in));
    @(posedge clk_probe);
    dec_stall_left = cycles;
    low_run = 0;
    longest = 0;
    repeat (cycles) begin
      @(posedge clk_probe);
      if (llr_valid && llr_ready === 1'b0) low_run++;
      else low_run = 0;
      if (low_run > longest) longest = low_run;
    end
    $display("[%0.2f ns] stall of %0d cycles at beat %0d: llr_ready low for %0d cycles", $realtime,
             cycles, beat, longest);
    if (expect_full && longest < cycles / 3)
      fail($sformatf("input capture did not stop with both buffers full (low for %0d cycles)", longest));
  endtask

  task automatic test_stall();
    load_case("mixed");
    load_expected("dec.hex", "unsat.hex");
    power_on();
    apply_at_top_only();
    start_stream(blocks_in, 0);
    stall_at(3 * BeatsOut + 17, 250, 1'b0);
    stall_at(8 * BeatsOut, 420, 1'b0);
    stall_at(13 * BeatsOut + 5, 1500, 1'b1);
    stall_at(19 * BeatsOut + 39, 300, 1'b0);
    wait_all_out(stream_limit(blocks_in) + 3000);
    wait_cycles(400);
    check_counters(1'b0);
    settle_and_finish();
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    load_case("mixed");
    load_expected("dec.hex", "unsat.hex");
    power_on();
    start_stream(blocks_in, 0);

    // mid-block in both directions, no apply since the power-on reset
    wait_out_beats(2 * BeatsOut + 21, stream_limit(8));
    wait_cycles(7);
    core_reset_then_read(48, 1'b1, 0, RegBlockCount, 16'h0000, "BLOCK_COUNT");
    reg_expect(0, RegScale, 16'h0008, 16'hFFFF, "SCALE");
    reg_expect(0, RegStatus, 16'h0000, StatusMask, "STATUS after a core reset");

    // while the window fills, after one apply of the defaults
    apply_all();
    wait_ring_cycles(20);
    wait_in_beats(3 * BeatsIn + 33, stream_limit(4));
    core_reset_then_read(48, 1'b1, 0, RegUnsatLast, 16'h0000, "UNSAT_LAST");
    reg_expect(0, RegStatus, 16'h0000, StatusMask, "STATUS after a core reset");

    // at a block boundary of the output, no apply
    wait_out_beats(5 * BeatsOut, stream_limit(10));
    core_reset_then_read(48, 1'b1, 0, RegAppliedBlock, 16'h0000, "APPLIED_BLOCK");
    reg_expect(0, RegStatus, 16'h0000, StatusMask, "STATUS after a core reset");

    // the stream that follows is checked in full
    wait_all_out(stream_limit(blocks_in));
    wait_cycles(400);
    check_counters(1'b0);
    settle_and_finish();
  endtask

  // TEST: RING RESET
  task automatic test_ring_reset();
    load_case("mixed");
    load_expected("dec.hex", "unsat.hex");
    power_on();
    start_stream(blocks_in, 0);

    for (int round = 0; round < 3; round++) begin
      wait_out_beats((2 + 6 * round) * BeatsOut + 11 * round, stream_limit(blocks_in));
      if (round == 1) begin
        apply_all();
        wait_ring_cycles(20);
      end
      // values that must not survive the reset
      reg_write(0, RegScale, 16'h0006);
      reg_write_all(RegOffset, 16'h0002);
      reg_write(0, RegStart, 16'h0001);
      ring_idle();
      ring_reset(4);
      reg_expect(0, RegScale, 16'h0008, 16'hFFFF, "SCALE");
      reg_expect(4, RegOffset, 16'h0001, 16'hFFFF, "OFFSET");
      reg_expect(1, RegOffset, 16'h0001, 16'hFFFF, "OFFSET");
      reg_expect(0, RegStart, 16'h0000, 16'hFFFF, "START");
      reg_expect(0, RegStatus, 16'h0000, StatusMask, "STATUS after a ring reset");
    end

    // bytes sent during a longer reset are dropped
    wait_out_beats(20 * BeatsOut, stream_limit(blocks_in));
    ring_idle();
    ring_reset_start(10);
    wait_ring_cycles(3);
    ring_send_in_reset = 1'b1;
    ring_not_before = 0.0;
    tx_queue.push_back(header(OpWrite, 0, RegScale));
    tx_queue.push_back(8'h03);
    tx_queue.push_back(8'h00);
    while (tx_queue.size() > 0) @(posedge ring_probe);
    ring_send_in_reset = 1'b0;
    ring_reset_wait();
    reg_expect(0, RegScale, 16'h0008, 16'hFFFF, "SCALE");

    wait_all_out(stream_limit(blocks_in));
    wait_cycles(400);
    check_counters(1'b0);

    // an access in the first ring cycle after the reset
    ring_idle();
    ring_reset_then_read(4, 0, RegScale, 16'h0008, "SCALE");
    settle_and_finish();
  endtask

  // TEST: BOTH RESETS
  task automatic test_both_resets();
    int  id;
    int  first_block;
    int  block;
    int  blocks_at_reset;
    int  done_core;
    int  done_ring;
    load_case("config_back");
    power_on();

    // both resets at their minimum length, with new values waiting
    reg_write(0, RegScale, 16'h0006);
    apply_all();
    @(posedge ring_probe);
    done_core = core_resets_done;
    done_ring = ring_resets_done;
    ring_reset_left = 4;
    core_reset_left = 48;
    while (core_resets_done == done_core || ring_resets_done == done_ring) @(posedge ring_probe);
    wait_ring_cycles(4);
    reg_expect(0, RegScale, 16'h0008, 16'hFFFF, "SCALE");
    reg_expect(2, RegOffset, 16'h0001, 16'hFFFF, "OFFSET");

    // core reset swept over one apply of scale 6 and offset 2
    reg_write_all(RegScale, 16'h0006);
    reg_write_all(RegOffset, 16'h0002);
    for (int offset = 0; offset < 110; offset += 2) begin
      id = ring_post(header(OpWriteAll, 0, RegControl), 16'h0001);
      ring_wait_in(id);
      while ($realtime < ring_in_time[id % RingSlots] + offset * clk_period) @(posedge clk_probe);
      core_reset(48, 1'b0);
      ring_idle();
      wait_ring_cycles(12);
      reg_expect(4, RegStatus, 16'h0000, 16'h0011, "STATUS core in reset");
    end
    reg_expect(0, RegScale, 16'h0006, 16'hFFFF, "SCALE");
    reg_expect(3, RegOffset, 16'h0002, 16'hFFFF, "OFFSET");
    wait_ring_cycles(20);

    // A ring reset and then two applies of 6 and 2 leave every apply request level
    // high, so that the long ring reset below drops a level that the core has
    // acknowledged, and the core answers it during the reset.
    ring_reset(4);
    reg_write_all(RegScale, 16'h0006);
    reg_write_all(RegOffset, 16'h0002);
    apply_all();
    wait_ring_cycles(10);
    apply_all();
    wait_ring_cycles(20);

    // The stream decodes with 6 and 2 through a ring reset of more than two steps,
    // and takes the defaults only with the apply that follows the reset. The core
    // answers the dropped level with the snapshot of the last apply, so the values
    // written just before the reset, which no apply carries, must never be used.
    expected_known = 1'b0;
    start_stream(blocks_in, 70);
    wait_in_beats(5 * BeatsIn, stream_limit(6) * 2);
    reg_write(0, RegScale, 16'h000F);
    reg_write_all(RegOffset, 16'h0007);
    blocks_at_reset = llr_accepted / BeatsIn;
    ring_reset(100);
    reg_expect(0, RegScale, 16'h0008, 16'hFFFF, "SCALE");
    reg_expect(1, RegOffset, 16'h0001, 16'hFFFF, "OFFSET");
    wait_cycles(700);
    read_applied_block(first_block);
    if (first_block < 4 || first_block > 20 || first_block < blocks_at_reset - 2 ||
        first_block > llr_accepted / BeatsIn) begin
      fatal($sformatf("APPLIED_BLOCK %0d does not fit %0d blocks in at the ring reset", first_block,
                      blocks_at_reset));
    end
    load_expected($sformatf("dec_k%0d.hex", first_block), $sformatf("unsat_k%0d.hex", first_block));

    // ring reset swept over one apply of the defaults
    for (int offset = 0; offset <= 10; offset++) begin
      id = ring_post(header(OpWriteAll, 0, RegControl), 16'h0001);
      ring_wait(id);
      wait_ring_cycles(offset);
      blocks_at_reset = llr_accepted / BeatsIn;
      ring_reset(4);
      wait_ring_cycles(6);
    end
    if (llr_accepted >= llr_stop) fail("the stream ended before the last ring reset was applied");
    reg_expect(0, RegScale, 16'h0008, 16'hFFFF, "SCALE");
    reg_expect(4, RegOffset, 16'h0001, 16'hFFFF, "OFFSET");
    wait_cycles(700);
    read_applied_block(block);
    if (block < blocks_at_reset - 2)
      fail($sformatf("APPLIED_BLOCK %0d is older than the last ring reset (%0d blocks in)", block,
                     blocks_at_reset));

    wait_all_out(stream_limit(blocks_in) * 2);
    wait_cycles(400);
    check_counters(1'b0);
    settle_and_finish();
  endtask

  // TEST: CONFIGURATION
  task automatic test_config();
    int id;
    int block;
    int blocks_at_apply;
    load_case("config");
    power_on();
    start_stream(blocks_in, 0);
    wait_in_beats(8 * BeatsIn, stream_limit(10));

    // The defaults are written back right behind the apply, which must carry its own snapshot.
    blocks_at_apply = llr_accepted / BeatsIn;
    void'(ring_post(header(OpWriteAll, 0, RegScale), 16'h0006));
    void'(ring_post(header(OpWriteAll, 0, RegOffset), 16'h0002));
    void'(ring_post(header(OpWriteAll, 0, RegControl), 16'h0001));
    void'(ring_post(header(OpWriteAll, 0, RegScale), 16'h0008));
    id = ring_post(header(OpWriteAll, 0, RegOffset), 16'h0001);
    ring_wait(id);
    reg_expect(0, RegScale, 16'h0008, 16'hFFFF, "SCALE");
    for (int node = 1; node < RingNodes; node++)
      reg_expect(node, RegOffset, 16'h0001, 16'hFFFF, "OFFSET");

    wait_cycles(700);
    read_applied_block(block);
    if (block < 4 || block > 20 || block < blocks_at_apply - 2 || block > llr_accepted / BeatsIn)
      fatal($sformatf("APPLIED_BLOCK %0d does not fit %0d blocks in at the apply", block,
                      blocks_at_apply));
    load_expected($sformatf("dec_k%0d.hex", block), $sformatf("unsat_k%0d.hex", block));

    wait_all_out(stream_limit(blocks_in));
    wait_cycles(400);
    check_counters(1'b0);
    reg_expect(0, RegAppliedBlock, 16'(block), 16'hFFFF, "APPLIED_BLOCK");
    settle_and_finish();
  endtask

  // TEST: FLUSH
  task automatic wait_flush_active();
    logic [15:0] value;
    int tries;
    tries = 0;
    do begin
      status_read(0, value);
      tries++;
      if (tries > 60) fatal("STATUS never showed the flush active");
    end while (!value[2]);
  endtask

  task automatic wait_flush_end();
    logic [15:0] value;
    int tries;
    tries = 0;
    do begin
      wait_ring_cycles(20);
      status_read(0, value);
      tries++;
      if (tries > 30) fatal("STATUS still shows the flush active");
    end while (value[2]);
    flush_posted = 1'b0;
    flushed_blocks = core_in_beats / BeatsIn;
  endtask

  // The erased refill comes first and flushes during a hold, then the refill of known
  // zeros, after both resets, flushes in a running stream.
  task automatic test_flush();
    load_case("flush");
    if (blocks_in != 16 || blocks_out != 16) fatal("the flush case must hold 16 blocks in and out");
    load_expected("dec_erased.hex", "unsat_erased.hex");
    power_on();
    flush_round(1'b0, 1'b1);
    wait_cycles(500);
    if (out_beats != blocks_out * BeatsOut)
      fail($sformatf("%0d output beats, expected %0d", out_beats, blocks_out * BeatsOut));

    ring_reset(4);
    core_reset(48, 1'b0);
    load_expected("dec.hex", "unsat.hex");
    flush_round(1'b1, 1'b0);
    clean_after_reset();
    settle_and_finish();
  endtask

  task automatic flush_round(bit start, bit flush_held);
    if (start) reg_write(0, RegStart, 16'h0001);
    reg_expect(0, RegStart, 16'(start), 16'hFFFF, "START");

    start_stream(8, 0);
    if (flush_held) begin
      // The framer stops in the middle of block 1, so the decoder holds in the step
      // that sends block 6, while block 7 is still filling its input half. The flush
      // is captured with block 7 whole and waiting, and block 7 must still enter the
      // window ahead of the erasure steps.
      wait_out_beats(BeatsOut + 10, stream_limit(8));
      dec_stall_left = 1000000;
      wait_in_beats(8 * BeatsIn, stream_limit(8));
      wait_cycles(50);
      void'(ring_post(header(OpWrite, 0, RegControl), 16'h0003));
      reg_write(0, RegControl, 16'h0003);
      wait_flush_active();
      if (out_beats >= 2 * BeatsOut) fail("the framer stall did not hold the decoder");
      dec_stall_left = 0;
    end else begin
      // Stream A is flushed once its fourth block has left, when its last one is surely
      // in the window, whichever step a block leaves at.
      wait_out_beats(4 * BeatsOut, stream_limit(8));
      wait_cycles(50);
      // The second flush follows at once, so that it meets the first at its step boundary
      // or while it runs, and must be ignored.
      void'(ring_post(header(OpWrite, 0, RegControl), 16'h0003));
      reg_write(0, RegControl, 16'h0003);
      wait_flush_active();
    end

    // stream B waits in the input buffer until the refill is done
    wait_out_beats(7 * BeatsOut + 1, stream_limit(8));
    llr_stop = 16 * BeatsIn;
    wait_out_beats(12 * BeatsOut, stream_limit(16));
    wait_cycles(50);
    reg_write(0, RegControl, 16'h0003);
    wait_all_out(stream_limit(16));

    // the flush ends once the refill is done
    wait_flush_end();
    check_counters(1'b0);
  endtask

  // The flag of the flush stream must survive a ring reset and be cleared by a core
  // reset. The clean case then leaves four blocks with no unsatisfied check from a
  // refill of known zeros, and the flag must stay clear until its fifth block.
  task automatic clean_after_reset();
    ring_reset(4);
    reg_write(0, RegStart, 16'h0001);
    reg_expect(0, RegScale, 16'h0008, 16'hFFFF, "SCALE");
    reg_expect(0, RegStatus, 16'h0000, StatusMask, "STATUS after a ring reset");

    core_reset_start(600, 1'b0);
    wait_ring_cycles(20);
    reg_expect(0, RegStatus, 16'h0001, StatusMask, "STATUS during a core reset");
    core_reset_wait();
    wait_ring_cycles(15);
    reg_expect(0, RegStatus, 16'h0000, StatusMask, "STATUS after a core reset");
    reg_expect(0, RegStart, 16'h0001, 16'hFFFF, "START");

    // a flush with nothing to send, then the clean stream
    load_case("clean");
    load_expected("dec.hex", "unsat.hex");
    reg_write(0, RegControl, 16'h0003);
    wait_flush_active();
    wait_flush_end();
    start_stream(blocks_in, 0);
    wait_out_beats(4 * BeatsOut, stream_limit(blocks_in));
    wait_cycles(400);
    if (out_beats != 4 * BeatsOut) fail($sformatf("%0d output beats before the flush, expected 160", out_beats));
    reg_expect(0, RegBlockCount, 16'h0004, 16'hFFFF, "BLOCK_COUNT");
    reg_expect(0, RegUnsatLast, 16'h0000, 16'hFFFF, "UNSAT_LAST");
    reg_expect(0, RegStatus, 16'h0000, StatusMask, "STATUS after clean blocks");

    reg_write(0, RegControl, 16'h0003);
    wait_all_out(stream_limit(blocks_in));
    wait_flush_end();
    check_counters(1'b0);
  endtask

  // TEST: RING
  task automatic expect_reset_values(bit core_in_reset);
    for (int node = 0; node < RingNodes; node++) begin
      reg_expect(node, RegScale, node == 0 ? 16'h0008 : 16'h0000, 16'hFFFF, "SCALE");
      reg_expect(node, RegStart, 16'h0000, 16'hFFFF, "START");
      reg_expect(node, RegOffset, node == 0 ? 16'h0000 : 16'h0001, 16'hFFFF, "OFFSET");
      reg_expect(node, RegStatus, {15'b0, core_in_reset}, StatusMask, "STATUS");
      reg_expect(node, RegAppliedBlock, 16'h0000, 16'hFFFF, "APPLIED_BLOCK");
      reg_expect(node, RegBlockCount, 16'h0000, 16'hFFFF, "BLOCK_COUNT");
      reg_expect(node, RegUnsatLast, 16'h0000, 16'hFFFF, "UNSAT_LAST");
    end
  endtask

  // In test mode the reset synchronizers pass rst_n straight through, so llr_ready
  // follows it two edges sooner than in func mode, in both directions.
  task automatic test_mode_reset();
    int low_at;
    int high_at;
    if (llr_ready !== 1'b1 || dec_valid !== 1'b0) fatal("the engine is not idle before the test-mode reset");
    @(negedge clk);
    test_mode = 1'b1;
    core_lead = 3;
    core_reset_start(48, 1'b0);

    // samples counted from the first one that sees the pin low, then high
    do @(posedge clk_probe); while (rst_n);
    low_at = 0;
    for (int sample = 1; !rst_n; sample++) begin
      if (low_at == 0 && llr_ready === 1'b0) low_at = sample;
      @(posedge clk_probe);
    end
    high_at = 0;
    for (int sample = 1; sample <= 20 && high_at == 0; sample++) begin
      if (llr_ready === 1'b1) high_at = sample;
      @(posedge clk_probe);
    end
    $display("[%0.2f ns] test-mode reset: llr_ready low at sample %0d of the reset, high at sample %0d after it",
             $realtime, low_at, high_at);
    if (low_at != core_lead + 1 || high_at != core_lead + 1)
      fail($sformatf("in test mode llr_ready fell at sample %0d and rose at sample %0d, expected %0d and %0d",
                     low_at, high_at, core_lead + 1, core_lead + 1));
    @(negedge clk);
    test_mode = 1'b0;
    core_lead = 5;
    wait_ring_cycles(20);
  endtask

  task automatic test_ring();
    logic [15:0] value;
    int gain;
    load_case("mixed");
    expected_known = 1'b1;
    blocks_out = 0;
    power_on();
    test_mode_reset();

    // reset values everywhere, and frames for no node
    expect_reset_values(1'b0);
    for (int node = RingNodes; node < 8; node++) reg_expect(node, RegScale, 16'h0000, 16'h0000, "none");
    reg_read(0, RegControl, value);
    $display("[%0.2f ns] CONTROL reads %h", $realtime, value);

    // writes, widths and read back
    reg_write(0, RegScale, 16'h0005);
    reg_expect(0, RegScale, 16'h0005, 16'hFFFF, "SCALE");
    reg_write(0, RegScale, 16'hFFFF);
    reg_expect(0, RegScale, 16'h000F, 16'hFFFF, "SCALE");
    reg_write(0, RegStart, 16'hFFFF);
    reg_expect(0, RegStart, 16'h0001, 16'hFFFF, "START");
    reg_write(0, RegStart, 16'hFFFE);
    reg_expect(0, RegStart, 16'h0000, 16'hFFFF, "START");
    for (int node = 1; node < RingNodes; node++) reg_write(node, RegOffset, 16'(node * 2 - 1) | 16'hFF00);
    for (int node = 1; node < RingNodes; node++)
      reg_expect(node, RegOffset, 16'(node * 2 - 1), 16'hFFFF, "OFFSET");

    // read-only and absent registers keep nothing
    for (int register = RegStatus; register <= RegUnsatLast; register++) reg_write(0, register, 16'hFFFF);
    reg_write(2, RegScale, 16'h0007);
    reg_write(3, RegStart, 16'h0001);
    reg_write(0, RegOffset, 16'h0003);
    reg_write(1, RegAppliedBlock, 16'h1234);
    reg_expect(0, RegStatus, 16'h0000, StatusMask, "STATUS");
    reg_expect(0, RegAppliedBlock, 16'h0000, 16'hFFFF, "APPLIED_BLOCK");
    reg_expect(0, RegBlockCount, 16'h0000, 16'hFFFF, "BLOCK_COUNT");
    reg_expect(0, RegUnsatLast, 16'h0000, 16'hFFFF, "UNSAT_LAST");
    reg_expect(2, RegScale, 16'h0000, 16'hFFFF, "SCALE");
    reg_expect(3, RegStart, 16'h0000, 16'hFFFF, "START");
    reg_expect(0, RegOffset, 16'h0000, 16'hFFFF, "OFFSET");
    reg_expect(1, RegAppliedBlock, 16'h0000, 16'hFFFF, "APPLIED_BLOCK");

    // op 0 does nothing, op 3 reaches every node whatever its node field
    ring_wait(ring_post(header(OpNone, 0, RegScale), 16'h0002));
    ring_wait(ring_post(header(OpNone, 1, RegOffset), 16'h0000));
    reg_expect(0, RegScale, 16'h000F, 16'hFFFF, "SCALE");
    reg_expect(1, RegOffset, 16'h0001, 16'hFFFF, "OFFSET");
    ring_wait(ring_post(header(OpWriteAll, 6, RegOffset), 16'hFFFE));
    ring_wait(ring_post(header(OpWriteAll, 0, RegScale), 16'h0009));
    for (int node = 1; node < RingNodes; node++) reg_expect(node, RegOffset, 16'h0006, 16'hFFFF, "OFFSET");
    reg_expect(0, RegScale, 16'h0009, 16'hFFFF, "SCALE");
    reg_expect(0, RegOffset, 16'h0000, 16'hFFFF, "OFFSET");

    // gaps inside and between frames
    ring_gap_max = 6;
    for (int round = 0; round < 6; round++) begin
      void'(ring_post(header(OpWrite, 1 + round % 4, RegOffset), 16'(round)));
      void'(ring_post(header(OpWrite, 0, RegScale), 16'(round + 2)));
      void'(ring_post(header(OpRead, 5 + round % 3, RegScale), 16'(prng())));
    end
    ring_idle();
    reg_expect(1, RegOffset, 16'h0004, 16'hFFFF, "OFFSET");
    reg_expect(2, RegOffset, 16'h0005, 16'hFFFF, "OFFSET");
    reg_expect(3, RegOffset, 16'h0002, 16'hFFFF, "OFFSET");
    reg_expect(4, RegOffset, 16'h0003, 16'hFFFF, "OFFSET");
    reg_expect(0, RegScale, 16'h0007, 16'hFFFF, "SCALE");
    ring_gap_max = 0;

    // a long core reset with an apply and writes left pending
    core_reset_start(3000, 1'b0);
    wait_ring_cycles(15);
    expect_reset_values_core(1'b1);
    reg_write_all(RegOffset, 16'h0003);
    apply_all();
    reg_write(0, RegScale, 16'h0004);
    reg_write_all(RegOffset, 16'h0005);
    reg_expect(0, RegScale, 16'h0004, 16'hFFFF, "SCALE");
    reg_expect(4, RegOffset, 16'h0005, 16'hFFFF, "OFFSET");
    core_reset_wait();
    wait_ring_cycles(15);
    for (int node = 0; node < RingNodes; node++)
      reg_expect(node, RegStatus, 16'h0000, StatusMask, "STATUS");

    // a misplaced llr_last sets last_error until the next core reset
    llr_flip_beats.push_back(BeatsIn - 1);
    start_stream(2, 0);
    wait_in_beats(2 * BeatsIn, 2000);
    wait_ring_cycles(15);
    reg_expect(0, RegStatus, 16'h0008, StatusMask, "STATUS last_error");
    core_reset(48, 1'b0);
    wait_ring_cycles(15);
    reg_expect(0, RegStatus, 16'h0000, StatusMask, "STATUS after a core reset");
    llr_flip_beats.delete();

    // a gain above 1, reloaded by a core reset, saturates the scaled LLRs at +15
    if ($value$plusargs("gain=%d", gain)) begin
      load_case("gain");
      load_expected("dec.hex", "unsat.hex");
      reg_write(0, RegScale, 16'(gain));
      reg_write_all(RegOffset, 16'h0001);
      core_reset(48, 1'b0);
      wait_ring_cycles(20);
      reg_expect(0, RegScale, 16'(gain), 16'hFFFF, "SCALE");
      start_stream(blocks_in, 0);
      wait_all_out(stream_limit(blocks_in));
      wait_cycles(400);
      check_counters(1'b0);
    end
    settle_and_finish();
  endtask

  task automatic expect_reset_values_core(bit in_reset);
    for (int node = 0; node < RingNodes; node++)
      reg_expect(node, RegStatus, {15'b0, in_reset}, StatusMask, "STATUS");
    reg_expect(0, RegAppliedBlock, 16'h0000, 16'hFFFF, "APPLIED_BLOCK");
    reg_expect(0, RegBlockCount, 16'h0000, 16'hFFFF, "BLOCK_COUNT");
    reg_expect(0, RegUnsatLast, 16'h0000, 16'hFFFF, "UNSAT_LAST");
  endtask

  // TEST: RESETS AFTER A FLUSH
  // Each stretch between core resets has a case of its own. Counted from the last ring
  // reset, with the reload after a core reset as one, the top node has issued an odd
  // number of applies before the first ring reset and the first core reset, and an
  // even number before the second of each.
  task automatic write_alternate();
    reg_write(0, RegScale, 16'h0006);
    reg_write(0, RegStart, 16'h0001);
    reg_write_all(RegOffset, 16'h0002);
  endtask

  task automatic flush_now(int blocks_after);
    wait_flush_active();
    wait_out_beats(blocks_after * BeatsOut, stream_limit(4));
    wait_flush_end();
  endtask

  task automatic ring_reset_idle(int applied_from);
    int blocks;
    blocks = out_beats / BeatsOut;
    ring_reset(4);
    expect_no_flush(12, "STATUS after a ring reset");
    expect_defaults();
    if (out_beats != blocks * BeatsOut)
      fail($sformatf("%0d output beats after a ring reset with the stream idle, expected %0d", out_beats,
                     blocks * BeatsOut));

    // the defaults take effect with the second step after the reset
    llr_stop += 6 * BeatsIn;
    wait_out_beats((blocks + 6) * BeatsOut, stream_limit(6));
    reg_expect(0, RegAppliedBlock, 16'(applied_from), 16'hFFFF, "APPLIED_BLOCK after a ring reset");
  endtask

  // The stream is cut in the middle of its next block, and goes on with a new case
  // from a block boundary. A flush requested during the reset is dropped, and its
  // frame is sent well inside a longer reset.
  task automatic core_reset_in_block(string next_case, int blocks, bit flush_in_reset);
    llr_stop = llr_next / BeatsIn * BeatsIn + BeatsIn;
    wait_in_beats(llr_stop - BeatsIn / 2, stream_limit(1));
    core_reset_start(flush_in_reset ? 300 : 48, 1'b0);
    load_case(next_case);
    load_expected("dec.hex", "unsat.hex");
    if (flush_in_reset) begin
      wait_ring_cycles(3);
      reg_write(0, RegControl, 16'h0003);
    end
    core_reset_wait();
    flush_posted = 1'b0;
    start_stream(blocks, 0);
    expect_no_flush(12, "STATUS after a core reset");
  endtask

  task automatic test_reset_flush();
    load_case("reset_flush_a");
    load_expected("dec.hex", "unsat.hex");
    power_on();

    // ring reset, odd
    write_alternate();
    apply_all();
    reg_write(0, RegControl, 16'h0003);
    flush_now(0);
    start_stream(6, 0);
    wait_out_beats(2 * BeatsOut, stream_limit(6));
    ring_reset_idle(7);

    // ring reset, even
    write_alternate();
    reg_write_all(RegControl, 16'h0003);
    flush_now(12);
    llr_stop = 18 * BeatsIn;
    wait_out_beats(14 * BeatsOut, stream_limit(6));
    ring_reset_idle(19);

    // core reset, odd
    write_alternate();
    apply_all();
    reg_write(0, RegControl, 16'h0003);
    flush_now(24);
    llr_stop = 30 * BeatsIn;
    wait_out_beats(26 * BeatsOut, stream_limit(6));
    check_counters(1'b0);
    core_reset_in_block("reset_flush_b", 6, 1'b0);
    wait_out_beats(2 * BeatsOut, stream_limit(6));

    // core reset, even, with a flush requested during it
    apply_all();
    reg_write(0, RegControl, 16'h0003);
    flush_now(6);
    llr_stop = 12 * BeatsIn;
    wait_out_beats(8 * BeatsOut, stream_limit(6));
    check_counters(1'b0);
    core_reset_in_block("reset_flush_c", 8, 1'b1);
    wait_all_out(stream_limit(8));
    wait_cycles(400);
    check_counters(1'b0);
    settle_and_finish();
  endtask

  // TEST: APPLY BEFORE THE FIRST STEP
  task automatic wait_applied();
    logic [15:0] value;
    int tries;
    for (int node = 0; node < RingNodes; node++) begin
      tries = 0;
      do begin
        reg_read(node, RegStatus, value);
        tries++;
        if (tries > 20) fatal($sformatf("node %0d still shows an apply pending", node));
      end while (value[1]);
    end
  endtask

  task automatic stream_applied(int expected_block);
    start_stream(blocks_in, 0);
    wait_all_out(stream_limit(blocks_in));
    wait_cycles(400);
    check_counters(1'b0);
    reg_expect(0, RegAppliedBlock, 16'(expected_block), 16'hFFFF, "APPLIED_BLOCK");
  endtask

  // Case A applies while the engine is idle, after the power-up and after a core
  // reset. In case B the top node captures the apply just before block 0 is whole and
  // the processors, one to four ring cycles later, around the first step start. In
  // case C only the processors apply before the first step, and their values wait
  // for an apply of the top node.
  task automatic test_first_apply();
    int id;
    int block;
    real header_time;
    load_case("first_apply");
    load_expected("dec_power.hex", "unsat_power.hex");
    power_on();
    reg_write(0, RegScale, 16'h0003);
    apply_all();
    wait_applied();
    stream_applied(1);

    core_reset(48, 1'b0);
    load_expected("dec_core.hex", "unsat_core.hex");
    reg_write(0, RegScale, 16'h0006);
    apply_all();
    wait_applied();
    stream_applied(1);

    for (int delay = 60; delay <= 100; delay += 8) begin
      reg_write_all(RegOffset, 16'h0002);
      core_reset(48, 1'b0);
      expected_known = 1'b0;
      wait_cycles(300);
      reg_write_all(RegOffset, 16'h0006);
      start_stream(blocks_in, 0);
      llr_stop = BeatsIn - 1;
      wait_in_beats(BeatsIn - 1, 1000);
      id = ring_post(header(OpWriteAll, 0, RegControl), 16'h0001);
      ring_wait_in(id);
      header_time = ring_in_time[id % RingSlots] - 2.0 * ring_period;
      while ($realtime < header_time + delay * clk_period) @(posedge clk_probe);
      llr_stop = blocks_in * BeatsIn;
      wait_all_out(stream_limit(blocks_in));
      wait_cycles(400);
      read_applied_block(block);
      if (block < 1 || block > 2) begin
        fail($sformatf("APPLIED_BLOCK %0d with the last beat of block 0 %0d cycles after the apply's header",
                       block, delay));
        block = 1;
      end
      load_expected($sformatf("dec_k%0d.hex", block), $sformatf("unsat_k%0d.hex", block));
      check_counters(1'b0);
    end

    reg_write_all(RegOffset, 16'h0002);
    core_reset(48, 1'b0);
    load_case("processor_apply");
    load_expected("dec.hex", "unsat.hex");
    reg_write_all(RegOffset, 16'h0006);
    for (int node = 1; node < RingNodes; node++) reg_write(node, RegControl, 16'h0001);
    wait_applied();
    start_stream(9, 0);
    wait_out_beats(5 * BeatsOut, stream_limit(9));
    reg_write(0, RegControl, 16'h0001);
    llr_stop = blocks_in * BeatsIn;
    wait_all_out(stream_limit(3));
    wait_cycles(400);
    check_counters(1'b0);
    reg_expect(0, RegAppliedBlock, 16'h000a, 16'hFFFF, "APPLIED_BLOCK");
    settle_and_finish();
  endtask

  // TEST: POWER-UP
  // After the power-up of the run, the top node's last apply carries a flush, START 1
  // and scale 6 and is the third since its ring reset, so the core leaves each reset
  // below with a request level that differs from its acknowledge. The first round is
  // core first, the second ring first, the third core first with a ring reset that
  // lasts beyond the first steps. In the last two the processors hold OFFSET 6 and the
  // ring reset falls 16 or 22 ns after rst_n rises, so each node has issued its reload
  // before the ring reset reaches it but the core side has not yet compared the levels.
  // That reload must not be captured, and the first steps decode with OFFSET 1.
  task automatic test_power_up();
    load_case("mixed");
    load_expected("dec.hex", "unsat.hex");
    blocks_out = 4;
    power_on();
    start_stream(8, 0);
    wait_all_out(stream_limit(8));
    wait_cycles(400);
    check_counters(1'b0);

    for (int round = 0; round < 5; round++) begin
      core_reset(48, 1'b0);
      ring_reset(4);
      write_alternate();
      if (round >= 3) begin
        reg_write_all(RegOffset, 16'h0006);
        for (int node = 1; node < RingNodes; node++) reg_write(node, RegControl, 16'h0001);
      end
      reg_write(0, RegControl, 16'h0001);
      reg_write(0, RegControl, 16'h0003);
      flush_now(0);
      llr_stop = 8 * BeatsIn;
      if (round < 3) both_resets(round != 1, round == 2 ? 60 : 4, 1'b1);
      else ring_reset_after_core(round == 3 ? 16.3 : 22.3, round == 3 ? 4 : 60, 1'b1);
      expect_no_flush(12, "STATUS after both resets");
      expect_defaults();
      wait_all_out(stream_limit(8));
      wait_cycles(400);
      check_counters(1'b0);
    end
    settle_and_finish();
  endtask

  // WATCHDOG
  initial begin
    #100000;
    fatal("watchdog: the run took more than 100 us");
  end

  // TEST SELECTION
  initial begin
    #1;
    $display("[%0.2f ns] test %s, seed %0d, clk %0.3f ns", $realtime, test_name, seed, clk_period);
    case (test_name)
      "mixed":       test_stream("mixed");
      "workload":    test_stream("workload");
      "backpressure": test_backpressure();
      "stall":       test_stall();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "both_resets": test_both_resets();
      "config":      test_config();
      "flush":       test_flush();
      "ring":        test_ring();
      "reset_flush": test_reset_flush();
      "first_apply": test_first_apply();
      "power_up":    test_power_up();
      default:       fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
