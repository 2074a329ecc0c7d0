// Top level of the Forestay-FEC window decoder engine.
//
// FEC_UNSAT_SEEN selects the metal revision's function: STATUS[4] reads the
// sticky unsat_seen flag of the core. Without it STATUS[4] reads 0, as in the
// base layout.
module forestay_fec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] llr_data,
  input  logic         llr_valid,
  input  logic         llr_last,
  output logic         llr_ready,
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  input  logic         dec_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // Link signals are indexed by the unit that receives them from the west:
  // processors 0 to 3, and 4 for the output stage.

  // RESETS AND SEQUENCE
  logic       unit_rst_n;
  logic       unit_ring_rst_n;
  logic       seq_start;
  logic       seq_hold;
  logic       seq_apply;
  logic       seq_fill;
  logic       seq_known;
  logic       seq_in_real;
  logic       seq_out_real;
  logic       seq_out_erased;
  logic [3:0] seq_scale;

  // STAGE STATUS
  logic        in_block_done;
  logic        in_last_error;
  logic        out_hold_request;
  logic        out_idle;
  logic [15:0] out_block_count;
  logic [9:0]  out_unsat_last;

  // LINKS
  logic [4:0][511:0] fwd_data;
  logic [4:0]        fwd_valid;
  logic [4:0]        fwd_sel;
  logic [4:0][5:0]   fwd_addr;
  logic [4:0]        rd_en;
  logic [4:0][5:0]   rd_addr;
  logic [4:0][511:0] rd_data;
  logic [4:0]        wb_en;
  logic [4:0][5:0]   wb_addr;
  logic [4:0][511:0] wb_data;

  // RING
  logic [4:0][7:0] ring_data;
  logic [4:0]      ring_valid;

  // The input stage issues no coupled reads or write-backs into processor 0.
  assign rd_en[0] = 1'b0;
  assign rd_addr[0] = 6'd0;
  assign wb_en[0] = 1'b0;
  assign wb_addr[0] = 6'd0;
  assign wb_data[0] = '0;

  assign ring_out_data = ring_data[4];
  assign ring_out_valid = ring_valid[4];

  // The top's own chains 16 to 18 are stitched after synthesis.
  assign scan_out[18:16] = 3'd0;

  logic unused_top;

  assign unused_top = ^{scan_in[18:16], rd_data[0]};

  // STEP SEQUENCER
`ifdef FEC_UNSAT_SEEN
  localparam bit UNSAT_SEEN = 1'b1;
`else
  localparam bit UNSAT_SEEN = 1'b0;
`endif

  step_seq #(
    .UNSAT_SEEN (UNSAT_SEEN)
  ) u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_data[0]),
    .ring_out_valid   (ring_valid[0]),
    .unit_rst_n       (unit_rst_n),
    .unit_ring_rst_n  (unit_ring_rst_n),
    .seq_start        (seq_start),
    .seq_hold         (seq_hold),
    .seq_apply        (seq_apply),
    .seq_fill         (seq_fill),
    .seq_known        (seq_known),
    .seq_in_real      (seq_in_real),
    .seq_out_real     (seq_out_real),
    .seq_out_erased   (seq_out_erased),
    .seq_scale        (seq_scale),
    .in_block_done    (in_block_done),
    .in_last_error    (in_last_error),
    .out_hold_request (out_hold_request),
    .out_idle         (out_idle),
    .out_block_count  (out_block_count),
    .out_unsat_last   (out_unsat_last)
  );

  // INPUT STAGE
  llr_input u_input (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .seq_start     (seq_start),
    .seq_hold      (seq_hold),
    .seq_apply     (seq_apply),
    .seq_in_real   (seq_in_real),
    .seq_scale     (seq_scale),
    .block_done    (in_block_done),
    .last_error    (in_last_error),
    .fwd_out_data  (fwd_data[0]),
    .fwd_out_valid (fwd_valid[0]),
    .fwd_out_sel   (fwd_sel[0]),
    .fwd_out_addr  (fwd_addr[0])
  );

  // PROCESSORS
  window_proc u_proc0 (
    .fwd_in_data    (fwd_data[0]),
    .fwd_in_valid   (fwd_valid[0]),
    .fwd_in_sel     (fwd_sel[0]),
    .fwd_in_addr    (fwd_addr[0]),
    .srv_rd_en      (rd_en[0]),
    .srv_rd_addr    (rd_addr[0]),
    .srv_rd_data    (rd_data[0]),
    .srv_wb_en      (wb_en[0]),
    .srv_wb_addr    (wb_addr[0]),
    .srv_wb_data    (wb_data[0]),
    .fwd_out_data   (fwd_data[1]),
    .fwd_out_valid  (fwd_valid[1]),
    .fwd_out_sel    (fwd_sel[1]),
    .fwd_out_addr   (fwd_addr[1]),
    .cpl_rd_en      (rd_en[1]),
    .cpl_rd_addr    (rd_addr[1]),
    .cpl_rd_data    (rd_data[1]),
    .cpl_wb_en      (wb_en[1]),
    .cpl_wb_addr    (wb_addr[1]),
    .cpl_wb_data    (wb_data[1]),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_apply      (seq_apply),
    .seq_fill       (seq_fill),
    .seq_known      (seq_known),
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (unit_ring_rst_n),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  window_proc u_proc1 (
    .fwd_in_data    (fwd_data[1]),
    .fwd_in_valid   (fwd_valid[1]),
    .fwd_in_sel     (fwd_sel[1]),
    .fwd_in_addr    (fwd_addr[1]),
    .srv_rd_en      (rd_en[1]),
    .srv_rd_addr    (rd_addr[1]),
    .srv_rd_data    (rd_data[1]),
    .srv_wb_en      (wb_en[1]),
    .srv_wb_addr    (wb_addr[1]),
    .srv_wb_data    (wb_data[1]),
    .fwd_out_data   (fwd_data[2]),
    .fwd_out_valid  (fwd_valid[2]),
    .fwd_out_sel    (fwd_sel[2]),
    .fwd_out_addr   (fwd_addr[2]),
    .cpl_rd_en      (rd_en[2]),
    .cpl_rd_addr    (rd_addr[2]),
    .cpl_rd_data    (rd_data[2]),
    .cpl_wb_en      (wb_en[2]),
    .cpl_wb_addr    (wb_addr[2]),
    .cpl_wb_data    (wb_data[2]),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_apply      (seq_apply),
    .seq_fill       (seq_fill),
    .seq_known      (seq_known),
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (unit_ring_rst_n),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  window_proc u_proc2 (
    .fwd_in_data    (fwd_data[2]),
    .fwd_in_valid   (fwd_valid[2]),
    .fwd_in_sel     (fwd_sel[2]),
    .fwd_in_addr    (fwd_addr[2]),
    .srv_rd_en      (rd_en[2]),
    .srv_rd_addr    (rd_addr[2]),
    .srv_rd_data    (rd_data[2]),
    .srv_wb_en      (wb_en[2]),
    .srv_wb_addr    (wb_addr[2]),
    .srv_wb_data    (wb_data[2]),
    .fwd_out_data   (fwd_data[3]),
    .fwd_out_valid  (fwd_valid[3]),
    .fwd_out_sel    (fwd_sel[3]),
    .fwd_out_addr   (fwd_addr[3]),
    .cpl_rd_en      (rd_en[3]),
    .cpl_rd_addr    (rd_addr[3]),
    .cpl_rd_data    (rd_data[3]),
    .cpl_wb_en      (wb_en[3]),
    .cpl_wb_addr    (wb_addr[3]),
    .cpl_wb_data    (wb_data[3]),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_apply      (seq_apply),
    .seq_fill       (seq_fill),
    .seq_known      (seq_known),
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (unit_ring_rst_n),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  window_proc u_proc3 (
    .fwd_in_data    (fwd_data[3]),
    .fwd_in_valid   (fwd_valid[3]),
    .fwd_in_sel     (fwd_sel[3]),
    .fwd_in_addr    (fwd_addr[3]),
    .srv_rd_en      (rd_en[3]),
    .srv_rd_addr    (rd_addr[3]),
    .srv_rd_data    (rd_data[3]),
    .srv_wb_en      (wb_en[3]),
    .srv_wb_addr    (wb_addr[3]),
    .srv_wb_data    (wb_data[3]),
    .fwd_out_data   (fwd_data[4]),
    .fwd_out_valid  (fwd_valid[4]),
    .fwd_out_sel    (fwd_sel[4]),
    .fwd_out_addr   (fwd_addr[4]),
    .cpl_rd_en      (rd_en[4]),
    .cpl_rd_addr    (rd_addr[4]),
    .cpl_rd_data    (rd_data[4]),
    .cpl_wb_en      (wb_en[4]),
    .cpl_wb_addr    (wb_addr[4]),
    .cpl_wb_data    (wb_data[4]),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_apply      (seq_apply),
    .seq_fill       (seq_fill),
    .seq_known      (seq_known),
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (unit_ring_rst_n),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // OUTPUT STAGE
  dec_output u_output (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .scan_en        (scan_en),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_fill       (seq_fill),
    .seq_out_real   (seq_out_real),
    .seq_out_erased (seq_out_erased),
    .hold_request   (out_hold_request),
    .idle           (out_idle),
    .block_count    (out_block_count),
    .unsat_last     (out_unsat_last),
    .fwd_in_data    (fwd_data[4]),
    .fwd_in_valid   (fwd_valid[4]),
    .fwd_in_sel     (fwd_sel[4]),
    .fwd_in_addr    (fwd_addr[4]),
    .srv_rd_en      (rd_en[4]),
    .srv_rd_addr    (rd_addr[4]),
    .srv_rd_data    (rd_data[4]),
    .srv_wb_en      (wb_en[4]),
    .srv_wb_addr    (wb_addr[4]),
    .srv_wb_data    (wb_data[4]),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_ready      (dec_ready)
  );

endmodule
