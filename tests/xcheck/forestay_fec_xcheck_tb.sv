`timescale 1ns/1ps

module forestay_fec_xcheck_tb;

  localparam int BeatsIn = 80;
  localparam int Blocks = 5;
  localparam int MinCoreReset = 48;
  localparam int RingResetCycles = 4;
  localparam int IdleCycles = 600;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [159:0] llr_data = '0;
  logic         llr_valid = 1'b0;
  logic         llr_last = 1'b0;
  logic         llr_ready;
  logic [63:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_ready = 1'b1;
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

  // CLOCKS
  always #0.5 clk = !clk;

  initial begin
    #3.3;
    forever #5 ring_clk = !ring_clk;
  end

  // RESETS
  // Both are low from time 0 for exactly their minimum length. With +power_up both
  // are high at first and fall in the order given, overlapping, as at a power-up
  // (core_first: rst_n low from 4.2 to 52.2 ns, ring_rst_n from 26.2 to 66.2 ns).
  // +core_reset=N shortens the core reset, and 0 leaves it out: the bad inputs on
  // which the check must fail.
  int      core_reset_cycles = MinCoreReset;
  string   power_up = "";
  realtime core_fall = 0.0;
  realtime ring_fall = 0.0;
  int      core_edges = 0;
  int      ring_edges = 0;
  bit      core_checked = 1'b0;
  bit      ring_checked = 1'b0;
  bit      core_released = 1'b0;
  bit      ring_released = 1'b0;

  initial begin
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("power_up=%s", power_up));
    case (power_up)
      "": ;
      "core_first": begin
        core_fall = 4.2;
        ring_fall = 26.2;
      end
      "ring_first": begin
        ring_fall = 4.2;
        core_fall = 26.2;
      end
      default: $fatal(1, "XCHECK FAIL: unknown power-up order %s", power_up);
    endcase
  end

  initial begin
    #0;
    if (power_up != "") begin
      rst_n = 1'b1;
      if (core_reset_cycles > 0) begin
        #(core_fall) rst_n = 1'b0;
        #(core_reset_cycles * 1.0) rst_n = 1'b1;
      end
      core_released = 1'b1;
    end
  end

  initial begin
    #0;
    if (power_up != "") begin
      ring_rst_n = 1'b1;
      #(ring_fall) ring_rst_n = 1'b0;
      #(RingResetCycles * 10.0) ring_rst_n = 1'b1;
      ring_released = 1'b1;
    end
  end

  always @(negedge clk) begin
    if ($realtime > core_fall) core_edges++;
    if (power_up == "" && core_edges == core_reset_cycles) rst_n = 1'b1;
    if (power_up == "" && core_edges >= core_reset_cycles) core_released = 1'b1;
  end

  always @(negedge ring_clk) begin
    if ($realtime > ring_fall) ring_edges++;
    if (power_up == "" && ring_edges == RingResetCycles) ring_rst_n = 1'b1;
    if (power_up == "" && ring_edges >= RingResetCycles) ring_released = 1'b1;
  end

  // The core ports are defined from the fifth clk edge after rst_n falls, the ring
  // output from the fourth ring_clk edge after ring_rst_n falls, and both are
  // checked from a little later.
  always @(posedge clk) begin
    if (core_edges >= 6) core_checked = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_edges >= 4) ring_checked = 1'b1;
  end

  // CHECKS
  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int valid_beats = 0;
  int last_beats = 0;
  bit llr_taken = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("[%0.2f ns] ERROR: %s", $realtime, message);
  endfunction

  // Flop outputs read at a rising edge still hold their values from before it.
  always @(posedge clk) begin
    llr_taken = llr_valid && llr_ready === 1'b1;
    if (core_checked) begin
      core_samples++;
      if ($isunknown(llr_ready)) fail($sformatf("llr_ready is %b", llr_ready));
      if ($isunknown(dec_valid)) fail($sformatf("dec_valid is %b", dec_valid));
      if ($isunknown(dec_last)) fail($sformatf("dec_last is %b", dec_last));
      if (dec_valid === 1'b1 && $isunknown(dec_data)) fail("dec_data is unknown while valid");
      if (dec_valid === 1'b1 && dec_ready) valid_beats++;
      if (dec_valid === 1'b1 && dec_ready && dec_last === 1'b1) last_beats++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail("ring_out_data is unknown while valid");
    end
  end

  // TRAFFIC
  logic [159:0] llr_mem [40 * BeatsIn];
  int           beat = 0;
  bit           sending = 1'b0;

  always @(negedge clk) begin
    if (llr_taken) beat++;
    llr_valid = sending && beat < Blocks * BeatsIn;
    llr_data = llr_valid ? llr_mem[beat] : '0;
    llr_last = llr_valid && beat % BeatsIn == BeatsIn - 1;
  end

  task automatic ring_frame(logic [7:0] head, logic [15:0] data);
    logic [7:0] bytes [3];
    bytes = '{head, data[7:0], data[15:8]};
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    #0;
    if (core_reset_cycles == 0) rst_n = 1'b1;
    $readmemh("tests/cases/mixed/llr.hex", llr_mem);
    wait (core_released && ring_released);
    repeat (IdleCycles) @(posedge clk);

    // status read of the top node and an apply of the defaults everywhere
    ring_frame({2'd2, 3'd0, 3'd4}, 16'h0000);
    ring_frame({2'd3, 3'd0, 3'd0}, 16'h0001);

    // five blocks, so that the first leaves the window
    sending = 1'b1;
    wait (last_beats == 1);
    repeat (100) @(posedge clk);

    $display("[%0.2f ns] %0d core and %0d ring samples checked, %0d input beats, %0d output beats",
             $realtime, core_samples, ring_samples, beat, valid_beats);
    if (valid_beats != 40) fail($sformatf("%0d output beats, expected one block of 40", valid_beats));
    if (errors != 0) $fatal(1, "XCHECK FAIL: %0d errors", errors);
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #40000;
    $fatal(1, "XCHECK FAIL: watchdog, %0d output beats", valid_beats);
  end

endmodule
