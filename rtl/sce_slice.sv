// One 64-channel slice of the engine, hardened once and placed eight times.
module sce_slice #(parameter int XBAR_REACH = 32) (
  input  logic         core_clk,
  input  logic         ctl_rst_n,
  input  logic         lane_valid,
  input  logic [1:0]   lane_stream,
  input  logic [63:0]  lane_data,
  output logic [2:0]   lane_credit,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         ctl_start,
  input  logic         ctl_flush,
  input  logic         ctl_advance,
  input  logic         ctl_source_ready,
  output logic         ctl_ready,
  output logic         ctl_halt_req,
  output logic         ctl_idle,
  output logic         ctl_busy,
  output logic         ctl_link_up,
  output logic [63:0]  fmt_load,
  output logic         fmt_shift,
  output logic         fmt_se,
  output logic [3:0]   fmt_capture,
  input  logic [63:0]  fmt_unload,
  input  logic         fmt_unload_valid,
  input  logic         test_se,
  input  logic [7:0]   test_si,
  output logic [7:0]   test_so
);
  localparam int STREAM_LOAD = 0;
  localparam int STREAM_EXPECTED = 1;
  localparam int STREAM_MASK = 2;

  logic reset;
  logic start;
  logic flush;
  logic advance;

  // CONFIGURATION
  logic         signature;
  logic         run_signature;
  logic         running;
  logic         halt_enable;
  logic [3:0]   loop_first;
  logic [3:0]   loop_last;
  logic [3:0]   loop_end;
  logic [23:0]  passes;
  logic [31:0]  misr_poly;
  logic [31:0]  misr_seed;
  logic [351:0] step_table;
  logic [383:0] load_map;
  logic [383:0] unload_map;
  logic         clear_sticky;
  logic         load_seed;
  logic [63:0]  chain_disable;
  logic [31:0]  misr;
  logic [63:0]  sticky;

  logic         event_orphan;
  logic [2:0]   event_overflow;
  logic         event_tag;
  logic         event_record_drop;

  sce_slice_cfg #(.XBAR_REACH(XBAR_REACH)) u_cfg (
    .clk               (core_clk),
    .reset             (reset),
    .table_locked      (running),
    .test_enable       (test_se),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .signature         (signature),
    .halt_enable       (halt_enable),
    .loop_first        (loop_first),
    .loop_last         (loop_last),
    .loop_end          (loop_end),
    .passes            (passes),
    .misr_poly         (misr_poly),
    .misr_seed         (misr_seed),
    .step_table        (step_table),
    .load_map          (load_map),
    .unload_map        (unload_map),
    .clear_sticky      (clear_sticky),
    .load_seed         (load_seed),
    .chain_disable     (chain_disable),
    .status_idle       (ctl_idle),
    .status_busy       (ctl_busy),
    .status_halt       (ctl_halt_req),
    .status_link_up    (ctl_link_up),
    .event_orphan      (event_orphan),
    .event_overflow    (|event_overflow),
    .event_tag         (event_tag),
    .event_record_drop (event_record_drop),
    .misr              (misr),
    .sticky            (sticky)
  );

  // STREAMS
  logic [2:0]  write_valid;
  logic [63:0] write_data;
  logic [63:0] slice_data [3];
  logic [3:0]  slice_count [3];
  logic [2:0]  slice_pop;

  sce_ingress u_ingress (
    .clk         (core_clk),
    .reset       (reset),
    .link_up     (ctl_link_up),
    .lane_valid  (lane_valid),
    .lane_stream (lane_stream),
    .lane_data   (lane_data),
    .write_valid (write_valid),
    .write_data  (write_data),
    .tag_error   (event_tag)
  );

  sce_stream u_stream_load (
    .clk         (core_clk),
    .reset       (reset),
    .flush       (flush),
    .link_up     (ctl_link_up),
    .write_valid (write_valid[STREAM_LOAD]),
    .write_data  (write_data),
    .credit      (lane_credit[STREAM_LOAD]),
    .overflow    (event_overflow[STREAM_LOAD]),
    .slice_data  (slice_data[STREAM_LOAD]),
    .slice_count (slice_count[STREAM_LOAD]),
    .slice_pop   (slice_pop[STREAM_LOAD])
  );

  sce_stream u_stream_expected (
    .clk         (core_clk),
    .reset       (reset),
    .flush       (flush),
    .link_up     (ctl_link_up),
    .write_valid (write_valid[STREAM_EXPECTED]),
    .write_data  (write_data),
    .credit      (lane_credit[STREAM_EXPECTED]),
    .overflow    (event_overflow[STREAM_EXPECTED]),
    .slice_data  (slice_data[STREAM_EXPECTED]),
    .slice_count (slice_count[STREAM_EXPECTED]),
    .slice_pop   (slice_pop[STREAM_EXPECTED])
  );

  sce_stream u_stream_mask (
    .clk         (core_clk),
    .reset       (reset),
    .flush       (flush),
    .link_up     (ctl_link_up),
    .write_valid (write_valid[STREAM_MASK]),
    .write_data  (write_data),
    .credit      (lane_credit[STREAM_MASK]),
    .overflow    (event_overflow[STREAM_MASK]),
    .slice_data  (slice_data[STREAM_MASK]),
    .slice_count (slice_count[STREAM_MASK]),
    .slice_pop   (slice_pop[STREAM_MASK])
  );

  // SEQUENCER
  logic        shift;
  logic        stepping;
  logic        shifts_many;
  logic [1:0]  shifts_low;
  logic        advances_many;
  logic [1:0]  advances_low;
  logic [23:0] pattern;
  logic [31:0] cycle;

  sce_sequencer u_sequencer (
    .clk           (core_clk),
    .reset         (reset),
    .start         (start),
    .flush         (flush),
    .advance       (advance),
    .step_table    (step_table),
    .loop_first    (loop_first),
    .loop_last     (loop_last),
    .loop_end      (loop_end),
    .passes        (passes),
    .shift         (shift),
    .running       (running),
    .stepping      (stepping),
    .shifts_many   (shifts_many),
    .shifts_low    (shifts_low),
    .advances_many (advances_many),
    .advances_low  (advances_low),
    .pattern       (pattern),
    .cycle         (cycle),
    .fmt_shift     (fmt_shift),
    .fmt_se        (fmt_se),
    .fmt_capture   (fmt_capture)
  );

  assign slice_pop[STREAM_LOAD] = shift;
  assign slice_pop[STREAM_EXPECTED] = shift && !run_signature;
  assign slice_pop[STREAM_MASK] = shift;

  // CLOCK GATES
  logic load_enable;
  logic unload_enable;
  logic load_clk;
  logic unload_clk;

  sce_clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (load_enable),
    .test_enable (test_se),
    .gated_clk   (load_clk)
  );

  sce_clock_gate u_unload_gate (
    .clk         (core_clk),
    .enable      (unload_enable),
    .test_enable (test_se),
    .gated_clk   (unload_clk)
  );

  // LOAD CROSSBAR
  // Its output register is the fmt_load port register, clocked only in
  // shift clocks.
  sce_xbar #(.REACH(XBAR_REACH)) u_load_xbar (
    .clk      (load_clk),
    .data_in  (slice_data[STREAM_LOAD]),
    .offset   (load_map),
    .data_out (fmt_load)
  );

  // ALIGNMENT FIFO
  logic        pop;
  logic [4:0]  align_count;
  logic [63:0] align_expected;
  logic [63:0] align_mask;
  logic [23:0] align_pattern;
  logic [31:0] align_cycle;

  sce_align_fifo u_align (
    .clk            (core_clk),
    .reset          (reset),
    .flush          (flush),
    .test_enable    (test_se),
    .write_valid    (shift),
    .write_expected (slice_data[STREAM_EXPECTED]),
    .write_mask     (slice_data[STREAM_MASK]),
    .write_pattern  (pattern),
    .write_cycle    (cycle),
    .read_valid     (pop),
    .read_expected  (align_expected),
    .read_mask      (align_mask),
    .read_pattern   (align_pattern),
    .read_cycle     (align_cycle),
    .count          (align_count)
  );

  // UNLOAD PORT REGISTER
  logic [63:0] unload;
  logic        unload_valid;

  always_ff @(posedge unload_clk) begin
    unload <= fmt_unload;
  end

  always_ff @(posedge unload_clk) begin
    if (reset) begin
      unload_valid <= 1'b0;
    end else begin
      unload_valid <= fmt_unload_valid && !flush;
    end
  end

  // A word without a shift in flight is dropped here.
  assign pop = unload_valid && !flush && (align_count != 5'd0);
  assign event_orphan = unload_valid && !flush && (align_count == 5'd0);

  // UNLOAD CROSSBAR
  logic [63:0] chain;
  logic        chain_valid;

  sce_xbar #(.REACH(XBAR_REACH)) u_unload_xbar (
    .clk      (unload_clk),
    .data_in  (unload),
    .offset   (unload_map),
    .data_out (chain)
  );

  always_ff @(posedge unload_clk) begin
    if (reset) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= pop;
    end
  end

  // COMPARE
  logic        compare_valid;
  logic        compare_fail;
  logic [63:0] fail;
  logic [23:0] fail_pattern;
  logic [31:0] fail_cycle;

  sce_compare u_compare (
    .clk           (unload_clk),
    .reset         (reset),
    .start         (start),
    .flush         (flush),
    .signature     (run_signature),
    .clear_sticky  (clear_sticky),
    .load_seed     (load_seed),
    .misr_poly     (misr_poly),
    .misr_seed     (misr_seed),
    .unload_valid  (chain_valid),
    .unload        (chain),
    .expected      (align_expected),
    .mask          (align_mask),
    .chain_disable (chain_disable),
    .pattern       (align_pattern),
    .cycle         (align_cycle),
    .compare_valid (compare_valid),
    .compare_fail  (compare_fail),
    .fail          (fail),
    .fail_pattern  (fail_pattern),
    .fail_cycle    (fail_cycle),
    .sticky        (sticky),
    .misr          (misr)
  );

  // FAIL RECORDS
  logic [7:0] record_count;

  sce_fail_packer u_packer (
    .clk            (core_clk),
    .reset          (reset),
    .start          (start),
    .record_valid   (compare_fail && !flush),
    .record_fail    (fail),
    .record_pattern (fail_pattern),
    .record_cycle   (fail_cycle),
    .record_halt    (halt_enable && !ctl_halt_req),
    .record_drop    (event_record_drop),
    .count          (record_count),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready)
  );

  // CONTROL
  sce_slice_ctl u_ctl (
    .clk              (core_clk),
    .ctl_rst_n        (ctl_rst_n),
    .reset            (reset),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .start            (start),
    .flush            (flush),
    .advance          (advance),
    .ctl_link_up      (ctl_link_up),
    .ctl_ready        (ctl_ready),
    .ctl_halt_req     (ctl_halt_req),
    .ctl_idle         (ctl_idle),
    .ctl_busy         (ctl_busy),
    .signature        (signature),
    .run_signature    (run_signature),
    .halt_enable      (halt_enable),
    .running          (running),
    .stepping         (stepping),
    .shift            (shift),
    .shifts_many      (shifts_many),
    .shifts_low       (shifts_low),
    .advances_many    (advances_many),
    .advances_low     (advances_low),
    .load_count       (slice_count[STREAM_LOAD]),
    .expected_count   (slice_count[STREAM_EXPECTED]),
    .mask_count       (slice_count[STREAM_MASK]),
    .align_count      (align_count),
    .record_count     (record_count),
    .fmt_unload_valid (fmt_unload_valid),
    .unload_valid     (unload_valid),
    .chain_valid      (chain_valid),
    .compare_valid    (compare_valid),
    .compare_fail     (compare_fail),
    .command          (clear_sticky || load_seed),
    .load_enable      (load_enable),
    .unload_enable    (unload_enable)
  );

  // CHECKS
  logic pop_empty;

  assign pop_empty = (slice_pop & {slice_count[STREAM_MASK] == 4'd0, slice_count[STREAM_EXPECTED] == 4'd0, slice_count[STREAM_LOAD] == 4'd0}) != 3'd0;

  no_empty_pop: assert property (@(posedge core_clk) disable iff (reset) !pop_empty);

  // SCAN
  assign test_so = 8'd0;
endmodule
