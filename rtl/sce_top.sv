// Top of the SCE engine: eight slices under a spine of port, merge, run and configuration logic.
module sce_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [7:0]   pat_valid,
  input  logic [15:0]  pat_stream,
  input  logic [511:0] pat_data,
  output logic [23:0]  pat_credit,
  output logic         pat_engine_ready,
  input  logic         pat_source_ready,
  output logic         fail_valid,
  output logic [127:0] fail_data,
  input  logic         fail_ready,
  input  logic         run_start,
  output logic         run_busy,
  output logic         run_halted,
  output logic [511:0] fmt_load,
  output logic [7:0]   fmt_shift,
  output logic [7:0]   fmt_se,
  output logic [31:0]  fmt_capture,
  input  logic [511:0] fmt_unload,
  input  logic [7:0]   fmt_unload_valid,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_se,
  input  logic [71:0]  test_si,
  output logic [71:0]  test_so
);

  // RESETS
  logic core_reset;
  logic core_in_reset;
  logic ctl_rst_n;
  logic apb_reset;
  logic responder_reset;

  sce_reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_reset      (core_reset),
    .core_in_reset   (core_in_reset),
    .ctl_rst_n       (ctl_rst_n),
    .apb_reset       (apb_reset),
    .responder_reset (responder_reset)
  );

  // SLICE SIDE NETS
  logic [7:0]    lane_valid;
  logic [15:0]   lane_stream;
  logic [511:0]  lane_data;
  logic [23:0]   lane_credit;
  logic [7:0]    rec_valid;
  logic [1023:0] rec_data;
  logic [7:0]    rec_ready;
  logic [7:0]    cfg_req;
  logic [7:0]    cfg_we;
  logic [79:0]   cfg_addr;
  logic [255:0]  cfg_wdata;
  logic [255:0]  cfg_rdata;
  logic          ctl_start;
  logic          ctl_flush;
  logic          ctl_advance;
  logic          ctl_source_ready;
  logic [7:0]    ctl_ready;
  logic [7:0]    ctl_halt_req;
  logic [7:0]    ctl_idle;
  logic [7:0]    ctl_busy;
  logic [7:0]    ctl_link_up;

  // LANE PORTS
  sce_lane_port u_lane_port_0 (
    .clk         (core_clk),
    .reset       (core_reset),
    .pat_valid   (pat_valid[0]),
    .pat_stream  (pat_stream[1:0]),
    .pat_data    (pat_data[63:0]),
    .pat_credit  (pat_credit[2:0]),
    .lane_valid  (lane_valid[0]),
    .lane_stream (lane_stream[1:0]),
    .lane_data   (lane_data[63:0]),
    .lane_credit (lane_credit[2:0])
  );

  sce_lane_port u_lane_port_1 (
    .clk         (core_clk),
    .reset       (core_reset),
    .pat_valid   (pat_valid[1]),
    .pat_stream  (pat_stream[3:2]),
    .pat_data    (pat_data[127:64]),
    .pat_credit  (pat_credit[5:3]),
    .lane_valid  (lane_valid[1]),
    .lane_stream (lane_stream[3:2]),
    .lane_data   (lane_data[127:64]),
    .lane_credit (lane_credit[5:3])
  );

  sce_lane_port u_lane_port_2 (
    .clk         (core_clk),
    .reset       (core_reset),
    .pat_valid   (pat_valid[2]),
    .pat_stream  (pat_stream[5:4]),
    .pat_data    (pat_data[191:128]),
    .pat_credit  (pat_credit[8:6]),
    .lane_valid  (lane_valid[2]),
    .lane_stream (lane_stream[5:4]),
    .lane_data   (lane_data[191:128]),
    .lane_credit (lane_credit[8:6])
  );

  sce_lane_port u_lane_port_3 (
    .clk         (core_clk),
    .reset       (core_reset),
    .pat_valid   (pat_valid[3]),
    .pat_stream  (pat_stream[7:6]),
    .pat_data    (pat_data[255:192]),
    .pat_credit  (pat_credit[11:9]),
    .lane_valid  (lane_valid[3]),
    .lane_stream (lane_stream[7:6]),
    .lane_data   (lane_data[255:192]),
    .lane_credit (lane_credit[11:9])
  );

  sce_lane_port u_lane_port_4 (
    .clk         (core_clk),
    .reset       (core_reset),
    .pat_valid   (pat_valid[4]),
    .pat_stream  (pat_stream[9:8]),
    .pat_data    (pat_data[319:256]),
    .pat_credit  (pat_credit[14:12]),
    .lane_valid  (lane_valid[4]),
    .lane_stream (lane_stream[9:8]),
    .lane_data   (lane_data[319:256]),
    .lane_credit (lane_credit[14:12])
  );

  sce_lane_port u_lane_port_5 (
    .clk         (core_clk),
    .reset       (core_reset),
    .pat_valid   (pat_valid[5]),
    .pat_stream  (pat_stream[11:10]),
    .pat_data    (pat_data[383:320]),
    .pat_credit  (pat_credit[17:15]),
    .lane_valid  (lane_valid[5]),
    .lane_stream (lane_stream[11:10]),
    .lane_data   (lane_data[383:320]),
    .lane_credit (lane_credit[17:15])
  );

  sce_lane_port u_lane_port_6 (
    .clk         (core_clk),
    .reset       (core_reset),
    .pat_valid   (pat_valid[6]),
    .pat_stream  (pat_stream[13:12]),
    .pat_data    (pat_data[447:384]),
    .pat_credit  (pat_credit[20:18]),
    .lane_valid  (lane_valid[6]),
    .lane_stream (lane_stream[13:12]),
    .lane_data   (lane_data[447:384]),
    .lane_credit (lane_credit[20:18])
  );

  sce_lane_port u_lane_port_7 (
    .clk         (core_clk),
    .reset       (core_reset),
    .pat_valid   (pat_valid[7]),
    .pat_stream  (pat_stream[15:14]),
    .pat_data    (pat_data[511:448]),
    .pat_credit  (pat_credit[23:21]),
    .lane_valid  (lane_valid[7]),
    .lane_stream (lane_stream[15:14]),
    .lane_data   (lane_data[511:448]),
    .lane_credit (lane_credit[23:21])
  );

  // SLICES
  sce_slice u_slice_0 (
    .core_clk         (core_clk),
    .ctl_rst_n        (ctl_rst_n),
    .lane_valid       (lane_valid[0]),
    .lane_stream      (lane_stream[1:0]),
    .lane_data        (lane_data[63:0]),
    .lane_credit      (lane_credit[2:0]),
    .rec_valid        (rec_valid[0]),
    .rec_data         (rec_data[127:0]),
    .rec_ready        (rec_ready[0]),
    .cfg_req          (cfg_req[0]),
    .cfg_we           (cfg_we[0]),
    .cfg_addr         (cfg_addr[9:0]),
    .cfg_wdata        (cfg_wdata[31:0]),
    .cfg_rdata        (cfg_rdata[31:0]),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .ctl_ready        (ctl_ready[0]),
    .ctl_halt_req     (ctl_halt_req[0]),
    .ctl_idle         (ctl_idle[0]),
    .ctl_busy         (ctl_busy[0]),
    .ctl_link_up      (ctl_link_up[0]),
    .fmt_load         (fmt_load[63:0]),
    .fmt_shift        (fmt_shift[0]),
    .fmt_se           (fmt_se[0]),
    .fmt_capture      (fmt_capture[3:0]),
    .fmt_unload       (fmt_unload[63:0]),
    .fmt_unload_valid (fmt_unload_valid[0]),
    .test_se          (test_se),
    .test_si          (test_si[7:0]),
    .test_so          (test_so[7:0])
  );

  sce_slice u_slice_1 (
    .core_clk         (core_clk),
    .ctl_rst_n        (ctl_rst_n),
    .lane_valid       (lane_valid[1]),
    .lane_stream      (lane_stream[3:2]),
    .lane_data        (lane_data[127:64]),
    .lane_credit      (lane_credit[5:3]),
    .rec_valid        (rec_valid[1]),
    .rec_data         (rec_data[255:128]),
    .rec_ready        (rec_ready[1]),
    .cfg_req          (cfg_req[1]),
    .cfg_we           (cfg_we[1]),
    .cfg_addr         (cfg_addr[19:10]),
    .cfg_wdata        (cfg_wdata[63:32]),
    .cfg_rdata        (cfg_rdata[63:32]),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .ctl_ready        (ctl_ready[1]),
    .ctl_halt_req     (ctl_halt_req[1]),
    .ctl_idle         (ctl_idle[1]),
    .ctl_busy         (ctl_busy[1]),
    .ctl_link_up      (ctl_link_up[1]),
    .fmt_load         (fmt_load[127:64]),
    .fmt_shift        (fmt_shift[1]),
    .fmt_se           (fmt_se[1]),
    .fmt_capture      (fmt_capture[7:4]),
    .fmt_unload       (fmt_unload[127:64]),
    .fmt_unload_valid (fmt_unload_valid[1]),
    .test_se          (test_se),
    .test_si          (test_si[15:8]),
    .test_so          (test_so[15:8])
  );

  sce_slice u_slice_2 (
    .core_clk         (core_clk),
    .ctl_rst_n        (ctl_rst_n),
    .lane_valid       (lane_valid[2]),
    .lane_stream      (lane_stream[5:4]),
    .lane_data        (lane_data[191:128]),
    .lane_credit      (lane_credit[8:6]),
    .rec_valid        (rec_valid[2]),
    .rec_data         (rec_data[383:256]),
    .rec_ready        (rec_ready[2]),
    .cfg_req          (cfg_req[2]),
    .cfg_we           (cfg_we[2]),
    .cfg_addr         (cfg_addr[29:20]),
    .cfg_wdata        (cfg_wdata[95:64]),
    .cfg_rdata        (cfg_rdata[95:64]),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .ctl_ready        (ctl_ready[2]),
    .ctl_halt_req     (ctl_halt_req[2]),
    .ctl_idle         (ctl_idle[2]),
    .ctl_busy         (ctl_busy[2]),
    .ctl_link_up      (ctl_link_up[2]),
    .fmt_load         (fmt_load[191:128]),
    .fmt_shift        (fmt_shift[2]),
    .fmt_se           (fmt_se[2]),
    .fmt_capture      (fmt_capture[11:8]),
    .fmt_unload       (fmt_unload[191:128]),
    .fmt_unload_valid (fmt_unload_valid[2]),
    .test_se          (test_se),
    .test_si          (test_si[23:16]),
    .test_so          (test_so[23:16])
  );

  sce_slice u_slice_3 (
    .core_clk         (core_clk),
    .ctl_rst_n        (ctl_rst_n),
    .lane_valid       (lane_valid[3]),
    .lane_stream      (lane_stream[7:6]),
    .lane_data        (lane_data[255:192]),
    .lane_credit      (lane_credit[11:9]),
    .rec_valid        (rec_valid[3]),
    .rec_data         (rec_data[511:384]),
    .rec_ready        (rec_ready[3]),
    .cfg_req          (cfg_req[3]),
    .cfg_we           (cfg_we[3]),
    .cfg_addr         (cfg_addr[39:30]),
    .cfg_wdata        (cfg_wdata[127:96]),
    .cfg_rdata        (cfg_rdata[127:96]),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .ctl_ready        (ctl_ready[3]),
    .ctl_halt_req     (ctl_halt_req[3]),
    .ctl_idle         (ctl_idle[3]),
    .ctl_busy         (ctl_busy[3]),
    .ctl_link_up      (ctl_link_up[3]),
    .fmt_load         (fmt_load[255:192]),
    .fmt_shift        (fmt_shift[3]),
    .fmt_se           (fmt_se[3]),
    .fmt_capture      (fmt_capture[15:12]),
    .fmt_unload       (fmt_unload[255:192]),
    .fmt_unload_valid (fmt_unload_valid[3]),
    .test_se          (test_se),
    .test_si          (test_si[31:24]),
    .test_so          (test_so[31:24])
  );

  sce_slice u_slice_4 (
    .core_clk         (core_clk),
    .ctl_rst_n        (ctl_rst_n),
    .lane_valid       (lane_valid[4]),
    .lane_stream      (lane_stream[9:8]),
    .lane_data        (lane_data[319:256]),
    .lane_credit      (lane_credit[14:12]),
    .rec_valid        (rec_valid[4]),
    .rec_data         (rec_data[639:512]),
    .rec_ready        (rec_ready[4]),
    .cfg_req          (cfg_req[4]),
    .cfg_we           (cfg_we[4]),
    .cfg_addr         (cfg_addr[49:40]),
    .cfg_wdata        (cfg_wdata[159:128]),
    .cfg_rdata        (cfg_rdata[159:128]),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .ctl_ready        (ctl_ready[4]),
    .ctl_halt_req     (ctl_halt_req[4]),
    .ctl_idle         (ctl_idle[4]),
    .ctl_busy         (ctl_busy[4]),
    .ctl_link_up      (ctl_link_up[4]),
    .fmt_load         (fmt_load[319:256]),
    .fmt_shift        (fmt_shift[4]),
    .fmt_se           (fmt_se[4]),
    .fmt_capture      (fmt_capture[19:16]),
    .fmt_unload       (fmt_unload[319:256]),
    .fmt_unload_valid (fmt_unload_valid[4]),
    .test_se          (test_se),
    .test_si          (test_si[39:32]),
    .test_so          (test_so[39:32])
  );

  sce_slice u_slice_5 (
    .core_clk         (core_clk),
    .ctl_rst_n        (ctl_rst_n),
    .lane_valid       (lane_valid[5]),
    .lane_stream      (lane_stream[11:10]),
    .lane_data        (lane_data[383:320]),
    .lane_credit      (lane_credit[17:15]),
    .rec_valid        (rec_valid[5]),
    .rec_data         (rec_data[767:640]),
    .rec_ready        (rec_ready[5]),
    .cfg_req          (cfg_req[5]),
    .cfg_we           (cfg_we[5]),
    .cfg_addr         (cfg_addr[59:50]),
    .cfg_wdata        (cfg_wdata[191:160]),
    .cfg_rdata        (cfg_rdata[191:160]),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .ctl_ready        (ctl_ready[5]),
    .ctl_halt_req     (ctl_halt_req[5]),
    .ctl_idle         (ctl_idle[5]),
    .ctl_busy         (ctl_busy[5]),
    .ctl_link_up      (ctl_link_up[5]),
    .fmt_load         (fmt_load[383:320]),
    .fmt_shift        (fmt_shift[5]),
    .fmt_se           (fmt_se[5]),
    .fmt_capture      (fmt_capture[23:20]),
    .fmt_unload       (fmt_unload[383:320]),
    .fmt_unload_valid (fmt_unload_valid[5]),
    .test_se          (test_se),
    .test_si          (test_si[47:40]),
    .test_so          (test_so[47:40])
  );

  sce_slice u_slice_6 (
    .core_clk         (core_clk),
    .ctl_rst_n        (ctl_rst_n),
    .lane_valid       (lane_valid[6]),
    .lane_stream      (lane_stream[13:12]),
    .lane_data        (lane_data[447:384]),
    .lane_credit      (lane_credit[20:18]),
    .rec_valid        (rec_valid[6]),
    .rec_data         (rec_data[895:768]),
    .rec_ready        (rec_ready[6]),
    .cfg_req          (cfg_req[6]),
    .cfg_we           (cfg_we[6]),
    .cfg_addr         (cfg_addr[69:60]),
    .cfg_wdata        (cfg_wdata[223:192]),
    .cfg_rdata        (cfg_rdata[223:192]),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .ctl_ready        (ctl_ready[6]),
    .ctl_halt_req     (ctl_halt_req[6]),
    .ctl_idle         (ctl_idle[6]),
    .ctl_busy         (ctl_busy[6]),
    .ctl_link_up      (ctl_link_up[6]),
    .fmt_load         (fmt_load[447:384]),
    .fmt_shift        (fmt_shift[6]),
    .fmt_se           (fmt_se[6]),
    .fmt_capture      (fmt_capture[27:24]),
    .fmt_unload       (fmt_unload[447:384]),
    .fmt_unload_valid (fmt_unload_valid[6]),
    .test_se          (test_se),
    .test_si          (test_si[55:48]),
    .test_so          (test_so[55:48])
  );

  sce_slice u_slice_7 (
    .core_clk         (core_clk),
    .ctl_rst_n        (ctl_rst_n),
    .lane_valid       (lane_valid[7]),
    .lane_stream      (lane_stream[15:14]),
    .lane_data        (lane_data[511:448]),
    .lane_credit      (lane_credit[23:21]),
    .rec_valid        (rec_valid[7]),
    .rec_data         (rec_data[1023:896]),
    .rec_ready        (rec_ready[7]),
    .cfg_req          (cfg_req[7]),
    .cfg_we           (cfg_we[7]),
    .cfg_addr         (cfg_addr[79:70]),
    .cfg_wdata        (cfg_wdata[255:224]),
    .cfg_rdata        (cfg_rdata[255:224]),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .ctl_ready        (ctl_ready[7]),
    .ctl_halt_req     (ctl_halt_req[7]),
    .ctl_idle         (ctl_idle[7]),
    .ctl_busy         (ctl_busy[7]),
    .ctl_link_up      (ctl_link_up[7]),
    .fmt_load         (fmt_load[511:448]),
    .fmt_shift        (fmt_shift[7]),
    .fmt_se           (fmt_se[7]),
    .fmt_capture      (fmt_capture[31:28]),
    .fmt_unload       (fmt_unload[511:448]),
    .fmt_unload_valid (fmt_unload_valid[7]),
    .test_se          (test_se),
    .test_si          (test_si[63:56]),
    .test_so          (test_so[63:56])
  );

  // RUN CONTROL
  logic        top_req;
  logic        top_we;
  logic [9:0]  top_addr;
  logic [31:0] top_wdata;
  logic [31:0] top_rdata;

  sce_run_ctrl u_run_ctrl (
    .clk              (core_clk),
    .reset            (core_reset),
    .core_in_reset    (core_in_reset),
    .run_start        (run_start),
    .run_busy         (run_busy),
    .run_halted       (run_halted),
    .pat_source_ready (pat_source_ready),
    .pat_engine_ready (pat_engine_ready),
    .ctl_ready        (ctl_ready),
    .ctl_halt_req     (ctl_halt_req),
    .ctl_idle         (ctl_idle),
    .ctl_busy         (ctl_busy),
    .ctl_link_up      (ctl_link_up),
    .ctl_start        (ctl_start),
    .ctl_flush        (ctl_flush),
    .ctl_advance      (ctl_advance),
    .ctl_source_ready (ctl_source_ready),
    .top_req          (top_req),
    .top_we           (top_we),
    .top_addr         (top_addr),
    .top_wdata        (top_wdata),
    .top_rdata        (top_rdata)
  );

  // MERGE TREE
  // Pair nodes write slice-number bit 5, quarter nodes bit 6 and the centre
  // node bit 7. The centre node's output register is the fail egress.
  logic [3:0]        pair_valid;
  logic [3:0][127:0] pair_data;
  logic [3:0]        pair_ready;
  logic [1:0]        quarter_valid;
  logic [1:0][127:0] quarter_data;
  logic [1:0]        quarter_ready;

  sce_merge_node #(
    .NUMBER_BIT (5)
  ) u_merge_pair_0 (
    .clk        (core_clk),
    .reset      (core_reset),
    .west_valid (rec_valid[0]),
    .west_data  (rec_data[127:0]),
    .west_ready (rec_ready[0]),
    .east_valid (rec_valid[1]),
    .east_data  (rec_data[255:128]),
    .east_ready (rec_ready[1]),
    .out_valid  (pair_valid[0]),
    .out_data   (pair_data[0]),
    .out_ready  (pair_ready[0])
  );

  sce_merge_node #(
    .NUMBER_BIT (5)
  ) u_merge_pair_1 (
    .clk        (core_clk),
    .reset      (core_reset),
    .west_valid (rec_valid[2]),
    .west_data  (rec_data[383:256]),
    .west_ready (rec_ready[2]),
    .east_valid (rec_valid[3]),
    .east_data  (rec_data[511:384]),
    .east_ready (rec_ready[3]),
    .out_valid  (pair_valid[1]),
    .out_data   (pair_data[1]),
    .out_ready  (pair_ready[1])
  );

  sce_merge_node #(
    .NUMBER_BIT (5)
  ) u_merge_pair_2 (
    .clk        (core_clk),
    .reset      (core_reset),
    .west_valid (rec_valid[4]),
    .west_data  (rec_data[639:512]),
    .west_ready (rec_ready[4]),
    .east_valid (rec_valid[5]),
    .east_data  (rec_data[767:640]),
    .east_ready (rec_ready[5]),
    .out_valid  (pair_valid[2]),
    .out_data   (pair_data[2]),
    .out_ready  (pair_ready[2])
  );

  sce_merge_node #(
    .NUMBER_BIT (5)
  ) u_merge_pair_3 (
    .clk        (core_clk),
    .reset      (core_reset),
    .west_valid (rec_valid[6]),
    .west_data  (rec_data[895:768]),
    .west_ready (rec_ready[6]),
    .east_valid (rec_valid[7]),
    .east_data  (rec_data[1023:896]),
    .east_ready (rec_ready[7]),
    .out_valid  (pair_valid[3]),
    .out_data   (pair_data[3]),
    .out_ready  (pair_ready[3])
  );

  sce_merge_node #(
    .NUMBER_BIT (6)
  ) u_merge_quarter_0 (
    .clk        (core_clk),
    .reset      (core_reset),
    .west_valid (pair_valid[0]),
    .west_data  (pair_data[0]),
    .west_ready (pair_ready[0]),
    .east_valid (pair_valid[1]),
    .east_data  (pair_data[1]),
    .east_ready (pair_ready[1]),
    .out_valid  (quarter_valid[0]),
    .out_data   (quarter_data[0]),
    .out_ready  (quarter_ready[0])
  );

  sce_merge_node #(
    .NUMBER_BIT (6)
  ) u_merge_quarter_1 (
    .clk        (core_clk),
    .reset      (core_reset),
    .west_valid (pair_valid[2]),
    .west_data  (pair_data[2]),
    .west_ready (pair_ready[2]),
    .east_valid (pair_valid[3]),
    .east_data  (pair_data[3]),
    .east_ready (pair_ready[3]),
    .out_valid  (quarter_valid[1]),
    .out_data   (quarter_data[1]),
    .out_ready  (quarter_ready[1])
  );

  sce_merge_node #(
    .NUMBER_BIT (7)
  ) u_merge_centre (
    .clk        (core_clk),
    .reset      (core_reset),
    .west_valid (quarter_valid[0]),
    .west_data  (quarter_data[0]),
    .west_ready (quarter_ready[0]),
    .east_valid (quarter_valid[1]),
    .east_data  (quarter_data[1]),
    .east_ready (quarter_ready[1]),
    .out_valid  (fail_valid),
    .out_data   (fail_data),
    .out_ready  (fail_ready)
  );

  // APB SLAVE
  logic        request;
  logic        held_read;
  logic        held_write;
  logic [3:0]  held_window;
  logic [9:0]  held_offset;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  sce_apb_slave u_apb_slave (
    .clk            (apb_clk),
    .reset          (apb_reset),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .held_read      (held_read),
    .held_write     (held_write),
    .held_window    (held_window),
    .held_offset    (held_offset),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data)
  );

  // CONFIGURATION RESPONDER AND BUS
  logic        issue;
  logic [31:0] read_data;

  sce_cfg_responder u_cfg_responder (
    .clk            (core_clk),
    .reset          (responder_reset),
    .core_in_reset  (core_in_reset),
    .request        (request),
    .held_read      (held_read),
    .held_write     (held_write),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .issue          (issue),
    .read_data      (read_data)
  );

  sce_cfg_bus u_cfg_bus (
    .clk          (core_clk),
    .reset        (core_reset),
    .issue        (issue),
    .issue_write  (held_write),
    .issue_window (held_window),
    .issue_offset (held_offset),
    .issue_wdata  (held_wdata),
    .read_data    (read_data),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .top_req      (top_req),
    .top_we       (top_we),
    .top_addr     (top_addr),
    .top_wdata    (top_wdata),
    .top_rdata    (top_rdata)
  );

  // SCAN
  // The slices' chains pass through; the top's own chains are stitched by
  // the flow.
  assign test_so[71:64] = 8'd0;

endmodule
