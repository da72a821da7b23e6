`timescale 1ns/1ps

module four_state_tb;

  // TIMELINE
  // Both resets are held for eight APB clocks, twice the minimum of four.
  // The second reset is released four APB clocks after the first, and the
  // outputs are checked in every core clock from the first release until
  // CHECK_CLOCKS core clocks after the second.
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.3;
  localparam int RESET_APB_CLOCKS = 8;
  localparam int GAP_APB_CLOCKS = 4;
  localparam int CHECK_FROM_CLOCKS = 0;
  localparam int CHECK_CLOCKS = 400;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // IDLE INPUTS
  // The controller is ready and sends nothing, the formatter returns
  // nothing, the fail egress is ready and no APB access is made.
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [7:0]   pat_valid = '0;
  logic [15:0]  pat_stream = '0;
  logic [511:0] pat_data = '0;
  logic         pat_source_ready = 1'b1;
  logic         fail_ready = 1'b1;
  logic         run_start = 1'b0;
  logic [511:0] fmt_unload = '0;
  logic [7:0]   fmt_unload_valid = '0;
  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         test_se = 1'b0;
  logic [71:0]  test_si = '0;

  // OUTPUTS
  wire [23:0]  pat_credit;
  wire         pat_engine_ready;
  wire         fail_valid;
  wire [127:0] fail_data;
  wire         run_busy;
  wire         run_halted;
  wire [511:0] fmt_load;
  wire [7:0]   fmt_shift;
  wire [7:0]   fmt_se;
  wire [31:0]  fmt_capture;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [71:0]  test_so;

  sce_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pat_valid        (pat_valid),
    .pat_stream       (pat_stream),
    .pat_data         (pat_data),
    .pat_credit       (pat_credit),
    .pat_engine_ready (pat_engine_ready),
    .pat_source_ready (pat_source_ready),
    .fail_valid       (fail_valid),
    .fail_data        (fail_data),
    .fail_ready       (fail_ready),
    .run_start        (run_start),
    .run_busy         (run_busy),
    .run_halted       (run_halted),
    .fmt_load         (fmt_load),
    .fmt_shift        (fmt_shift),
    .fmt_se           (fmt_se),
    .fmt_capture      (fmt_capture),
    .fmt_unload       (fmt_unload),
    .fmt_unload_valid (fmt_unload_valid),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_se          (test_se),
    .test_si          (test_si),
    .test_so          (test_so)
  );

  // CONTROL OUTPUTS
  localparam int SIGNALS = 10;
  string names [SIGNALS] = '{"pat_credit", "pat_engine_ready", "fail_valid", "run_busy", "run_halted",
                             "fmt_shift", "fmt_se", "fmt_capture", "apb_pready", "apb_pslverr"};
  int unknown_clocks [SIGNALS];
  int first_unknown [SIGNALS];

  function automatic bit is_unknown(int index);
    case (index)
      0: return $isunknown(pat_credit);
      1: return $isunknown(pat_engine_ready);
      2: return $isunknown(fail_valid);
      3: return $isunknown(run_busy);
      4: return $isunknown(run_halted);
      5: return $isunknown(fmt_shift);
      6: return $isunknown(fmt_se);
      7: return $isunknown(fmt_capture);
      8: return $isunknown(apb_pready);
      default: return $isunknown(apb_pslverr);
    endcase
  endfunction

  function automatic string value_of(int index);
    case (index)
      0: return $sformatf("%b", pat_credit);
      1: return $sformatf("%b", pat_engine_ready);
      2: return $sformatf("%b", fail_valid);
      3: return $sformatf("%b", run_busy);
      4: return $sformatf("%b", run_halted);
      5: return $sformatf("%b", fmt_shift);
      6: return $sformatf("%b", fmt_se);
      7: return $sformatf("%b", fmt_capture);
      8: return $sformatf("%b", apb_pready);
      default: return $sformatf("%b", apb_pslverr);
    endcase
  endfunction

  // RESET SEQUENCE
  string order;
  bit checking = 1'b0;
  int clock_count = 0;

  task automatic release_reset(string name);
    if (name == "core") begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end else begin
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
    end
    $display("FOUR STATE %s reset released at core clock %0d after the first release", name, clock_count);
  endtask

  initial begin
    int failed;

    if (!$value$plusargs("order=%s", order) || !(order == "core_first" || order == "apb_first"))
      $fatal(1, "give +order=core_first or +order=apb_first");
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_clocks[i] = 0;
      first_unknown[i] = -1;
    end

    repeat (RESET_APB_CLOCKS) @(posedge apb_clk);
    if (order == "core_first") begin
      release_reset("core");
      checking = 1'b1;
      repeat (GAP_APB_CLOCKS) @(posedge apb_clk);
      release_reset("apb");
    end else begin
      release_reset("apb");
      checking = 1'b1;
      repeat (GAP_APB_CLOCKS) @(posedge apb_clk);
      release_reset("core");
    end
    repeat (CHECK_CLOCKS) @(posedge core_clk);
    checking = 1'b0;

    // RESULT
    failed = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_clocks[i] > 0) begin
        $display("FOUR STATE %s unknown in %0d clocks, first at core clock %0d after the first release",
                 names[i], unknown_clocks[i], first_unknown[i]);
        failed++;
      end
    end
    $display("FOUR STATE order %s: %0d control outputs checked in %0d core clocks, %0d unknown",
             order, SIGNALS, clock_count - CHECK_FROM_CLOCKS, failed);
    if (failed > 0) begin
      $display("FOUR STATE FAIL");
      $fatal(1, "%0d control outputs were unknown", failed);
    end
    $display("FOUR STATE PASS");
    $finish;
  end

  // CHECK
  // Outputs are sampled in the middle of each core clock.
  always @(negedge core_clk) begin
    if (checking) begin
      if (clock_count >= CHECK_FROM_CLOCKS) begin
        for (int i = 0; i < SIGNALS; i++) begin
          if (is_unknown(i)) begin
            if (unknown_clocks[i] == 0) begin
              first_unknown[i] = clock_count;
              $display("FOUR STATE %s = %s at core clock %0d after the first release",
                       names[i], value_of(i), clock_count);
            end
            unknown_clocks[i]++;
          end
        end
      end
      clock_count++;
    end
  end

  // WATCHDOG
  initial begin
    #((RESET_APB_CLOCKS + GAP_APB_CLOCKS + 4) * APB_PERIOD_NS + (CHECK_CLOCKS + 100) * CORE_PERIOD_NS);
    $display("FOUR STATE FAIL");
    $fatal(1, "watchdog expired");
  end

endmodule
