`timescale 1ns/1ps

module sce_top_tb;

  // LIMITS
  localparam int STREAM_DEPTH = 8192;
  localparam int SHIFT_DEPTH = 8192;
  localparam int ADVANCE_DEPTH = 8192;
  localparam int RECORD_DEPTH = 2048;
  localparam int REGISTER_DEPTH = 2048;
  localparam int COUNT_LINES = 51;
  localparam int CREDIT_LIMIT = 128;
  localparam int RESET_SETTLE = 12;
  localparam int LINK_HOLD = 16;
  localparam int HALT_LIMIT = 10;
  localparam int QUEUE_DEPTH = 16;
  localparam int PAUSE_DEPTH = 64;
  localparam int SCRIPT_DEPTH = 1024;
  localparam longint STALL_REPORT = 30;
  localparam longint PROGRESS_LIMIT = 6000;
  localparam int LIVE_SHIFTS = 1000;
  localparam int LIVE_OFFSET = 4;
  localparam real CUT_NS [3] = '{6.0, 13.0, 21.0};
  // A run on data that never runs short ends within COUNT_CLOCKS plus three
  // clocks an advance plus END_CLOCKS of run_start. Three clocks is the
  // slowest advance, under the every-third-clock rule near the end of a run.
  // The start and advance pipelines, the longest formatter round trip, the
  // compare and the busy registers take less than END_CLOCKS.
  localparam int COUNT_CLOCKS = 42;
  localparam int END_CLOCKS = 30;
  localparam int SEED_EDGES [2] = '{2, 12};

  // TOP ADDRESSES
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_COMMAND = 16'h0004;
  localparam logic [15:0] TOP_STATUS = 16'h0008;
  localparam logic [15:0] TOP_TEST_CYCLE = 16'h000C;

  // SLICE OFFSETS
  localparam logic [11:0] SLICE_CTRL = 12'h000;
  localparam logic [11:0] SLICE_STATUS = 12'h004;
  localparam logic [11:0] SLICE_LOOP = 12'h008;
  localparam logic [11:0] SLICE_PASSES = 12'h00C;
  localparam logic [11:0] SLICE_MISR_POLY = 12'h010;
  localparam logic [11:0] SLICE_MISR_SEED = 12'h014;
  localparam logic [11:0] SLICE_MISR = 12'h018;
  localparam logic [11:0] SLICE_COMMAND = 12'h01C;
  localparam logic [11:0] SLICE_STICKY_LO = 12'h020;
  localparam logic [11:0] SLICE_STICKY_HI = 12'h024;
  localparam logic [11:0] SLICE_DISABLE_LO = 12'h028;
  localparam logic [11:0] SLICE_DISABLE_HI = 12'h02C;
  localparam logic [11:0] SLICE_STEP = 12'h040;
  localparam logic [11:0] SLICE_LOAD_MAP = 12'h100;
  localparam logic [11:0] SLICE_UNLOAD_MAP = 12'h200;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h5CE00001;
  localparam logic [31:0] POLY_RESET = 32'h04C11DB7;
  localparam logic [31:0] SEED_RESET = 32'hFFFFFFFF;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic [7:0] pat_valid;
  logic [15:0] pat_stream;
  logic [511:0] pat_data;
  logic [23:0] pat_credit;
  logic pat_engine_ready;
  logic pat_source_ready;
  logic fail_valid;
  logic [127:0] fail_data;
  logic fail_ready;
  logic run_start;
  logic run_busy;
  logic run_halted;
  logic [511:0] fmt_load;
  logic [7:0] fmt_shift;
  logic [7:0] fmt_se;
  logic [31:0] fmt_capture;
  logic [511:0] fmt_unload;
  logic [7:0] fmt_unload_valid;
  logic apb_clk;
  logic apb_rst_n;
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_se;
  logic [71:0] test_si;
  logic [71:0] test_so;

  sce_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pat_valid(pat_valid),
    .pat_stream(pat_stream),
    .pat_data(pat_data),
    .pat_credit(pat_credit),
    .pat_engine_ready(pat_engine_ready),
    .pat_source_ready(pat_source_ready),
    .fail_valid(fail_valid),
    .fail_data(fail_data),
    .fail_ready(fail_ready),
    .run_start(run_start),
    .run_busy(run_busy),
    .run_halted(run_halted),
    .fmt_load(fmt_load),
    .fmt_shift(fmt_shift),
    .fmt_se(fmt_se),
    .fmt_capture(fmt_capture),
    .fmt_unload(fmt_unload),
    .fmt_unload_valid(fmt_unload_valid),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_se(test_se),
    .test_si(test_si),
    .test_so(test_so)
  );

  // CASE DATA
  logic [63:0] stream_word [24][STREAM_DEPTH];
  int stream_count [24];
  int stream_slices [24];
  logic [63:0] load_word [8][SHIFT_DEPTH];
  logic [63:0] unload_word [8][SHIFT_DEPTH];
  logic [127:0] record_word [8][RECORD_DEPTH];
  int record_count [8];
  int record_shift [8][RECORD_DEPTH];
  bit shift_fails [8][SHIFT_DEPTH];
  logic [5:0] step_code [ADVANCE_DEPTH];
  logic [5:0] step_other [ADVANCE_DEPTH];
  int other_total;
  bit other_followed;
  int shift_advance [SHIFT_DEPTH];
  int advance_shift [ADVANCE_DEPTH];
  logic [63:0] count_word [COUNT_LINES];
  logic [47:0] register_write [REGISTER_DEPTH];
  int register_writes;
  int advance_total;
  int shift_total;
  logic [31:0] misr_expected [8];
  logic [63:0] sticky_expected [8];
  bit signature_mode [8];
  bit halt_enable [8];
  bit halt_expected;
  int window_first;
  int window_last;
  int halt_limit;
  int pause_total;
  int pause_stream [PAUSE_DEPTH];
  int pause_word [PAUSE_DEPTH];
  int pause_shifts [PAUSE_DEPTH];
  int pause_clocks [PAUSE_DEPTH];
  logic [87:0] script_line [SCRIPT_DEPTH];
  logic [31:0] seeded_misr [8][SHIFT_DEPTH + 1];
  logic [31:0] table_written [18];
  bit table_known [18];
  string case_name;

  // FILE BUFFERS
  logic [63:0] file_word [STREAM_DEPTH];
  logic [127:0] file_record [RECORD_DEPTH];
  logic [7:0] file_step [ADVANCE_DEPTH];
  logic [47:0] file_register [REGISTER_DEPTH];
  logic [63:0] file_count [COUNT_LINES];
  logic [63:0] file_pause [PAUSE_DEPTH];
  logic [35:0] file_misr [SHIFT_DEPTH + 1];

  // SETTINGS FROM THE TEST
  real period_ns;
  string test_name;
  string case_folder;
  int seed;
  bit send_enable;
  bit relaxed;
  bit light_checks;
  int gap_permille;
  int credit_bypass;
  int round_trip_min;
  int round_trip_max;
  int ready_mode;
  bit run_active;
  bit flushing;
  int case_serial;
  bit core_reset_asserted;
  bit fault_at_release;
  bit source_ready_level;
  int start_asks;
  int fault_asks;
  int fault_lane;
  logic [1:0] fault_stream;
  logic [63:0] fault_data;
  int orphan_asks;
  int orphan_slice;
  int overflow_asks;
  int overflow_stream;
  bit brief_checks;

  // CORE CLOCK STATE
  longint clock;
  bit judge;
  int core_reset_clocks;
  int since_core_reset;
  int source_low_clocks;
  int ready_low_clocks;
  bit ready_previous;
  int ready_falls;
  longint pause_release [PAUSE_DEPTH];
  bit pause_open [PAUSE_DEPTH];
  longint last_visible_clock;
  int stall_longest;
  int stall_fewest_left;
  int credit_held [24];
  int word_sent [24];
  int lane_turn [8];
  bit sent_since_drop;
  int case_seen;
  int start_done;
  int fault_done;
  int orphan_done;
  int overflow_done;
  int release_fault_clocks;
  logic [31:0] core_random;
  longint queue_due [8][QUEUE_DEPTH];
  int queue_shift [8][QUEUE_DEPTH];
  int queue_head [8];
  int queue_size [8];
  longint last_due [8];
  int formatter_count [8];
  longint fail_edge;
  bit fail_edge_seen;
  string fail_state;
  int fail_slice;
  int fail_shift;
  int fail_shifts_made;
  int shifts_seen;
  int advance_pointer;
  bit se_previous;
  logic [511:0] load_previous;
  int record_seen [8];
  logic [63:0] sticky_seen [8];
  bit halt_record_seen [8];
  bit record_waiting;
  logic [127:0] record_previous;
  longint last_shift_edge;
  longint window_first_clock;
  longint window_last_clock;
  longint last_progress;
  bit busy_previous;
  int busy_rises;
  longint start_requested;
  longint start_clock;            // clock in which run_start is high
  logic [7:0] next_valid;
  logic [15:0] next_stream;
  logic [511:0] next_data;
  logic [7:0] next_unload_valid;
  logic [511:0] next_unload;
  logic next_fail_ready;
  int ready_stretch;
  int unload_driven [8];
  longint unload_clock [8][SHIFT_DEPTH];
  bit record_capture;
  int captured_count [8];
  logic [127:0] captured_record [8][RECORD_DEPTH];
  logic [127:0] after_record [8][RECORD_DEPTH];
  int after_shift [8][RECORD_DEPTH];
  int after_count [8];

  // APB STATE
  int apb_asks;
  int apb_served;
  bit apb_ask_write;
  logic [15:0] apb_ask_address;
  logic [31:0] apb_ask_data;
  logic [3:0] apb_ask_strobe;
  logic [31:0] apb_answer_data;
  bit apb_answer_error;
  logic [31:0] apb_random;
  int apb_reset_clocks;
  longint apb_setup_clock;
  bit apb_abort;
  int halt_worst;
  logic [2:0] halt_states;
  int case_asks;
  int case_served;
  int case_command;
  string case_ask_name;
  bit case_ask_flag;

  // FAILURE
  task automatic fail(input string reason);
    $display("BENCH FAIL clock %0d (%0.3f ns): %s", clock, $realtime, reason);
    $fatal(1, "BENCH FAIL");
  endtask

  function automatic logic [31:0] shuffle(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [63:0] random_word(inout logic [31:0] state);
    logic [31:0] high;
    logic [31:0] low;
    high = shuffle(state);
    low = shuffle(state);
    return {high, low};
  endfunction

  // CLOCKS
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // WATCHDOG
  initial begin
    #1.0;
    #(200000.0 * period_ns);
    fail("watchdog: the run took more than 200000 core clocks");
  end

  // CASE LOADING
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
  endtask

  function automatic int slices_of(input int stream, input int words);
    int index;
    int produced;
    logic [63:0] word;
    index = 0;
    produced = 0;
    while (index < words) begin
      word = stream_word[stream][index];
      produced = produced + int'(word[15:0]) + 1;
      if (word[63:62] == 2'd3) index = index + int'(word[15:0]) + 2;
      else index = index + 1;
    end
    return produced;
  endfunction

  // A case writes only what differs from the state that the previous case left,
  // so CTRL is followed across the cases of a run and cleared by a core reset.
  task automatic decode_registers();
    logic [15:0] address;
    logic [31:0] data;
    for (int line = 0; line < register_writes; line++) begin
      address = register_write[line][47:32];
      data = register_write[line][31:0];
      if (address[11:0] == SLICE_CTRL) begin
        for (int slice = 0; slice < 8; slice++) begin
          if (int'(address[15:12]) == slice + 1 || address[15:12] == 4'hF) begin
            signature_mode[slice] = data[0];
            halt_enable[slice] = data[1];
          end
        end
      end
    end
  endtask

  task automatic derive_case();
    int shifts;
    int previous;
    int block_start;
    logic [5:0] code;
    logic [127:0] record;
    int cycle;

    shifts = 0;
    for (int advance = 0; advance < advance_total; advance++) begin
      code = step_code[advance];
      if (code[4]) begin
        if (!code[5] || code[3:0] != 4'd0) fail($sformatf("case %s: shift advance %0d has code %02x", case_name, advance, code));
        shift_advance[shifts] = advance;
        advance_shift[advance] = shifts;
        shifts++;
      end else begin
        if (code[5] && code[3:0] != 4'd0) fail($sformatf("case %s: advance %0d has code %02x", case_name, advance, code));
        advance_shift[advance] = -1;
      end
    end
    if (shifts != shift_total) fail($sformatf("case %s: steps.hex holds %0d shifts, counts.hex %0d", case_name, shifts, shift_total));

    for (int slice = 0; slice < 8; slice++) begin
      for (int shift = 0; shift < shift_total; shift++) shift_fails[slice][shift] = 1'b0;
      previous = -1;
      for (int index = 0; index < record_count[slice]; index++) begin
        record = record_word[slice][index];
        cycle = int'(record[63:32]);
        if (cycle < 0 || cycle >= advance_total || advance_shift[cycle] < 0) fail($sformatf("case %s: record %0d of slice %0d names advance %0d, which is no shift", case_name, index, slice, cycle));
        if (int'(record[7:5]) != slice) fail($sformatf("case %s: record %0d of slice %0d carries slice %0d", case_name, index, slice, record[7:5]));
        record_shift[slice][index] = advance_shift[cycle];
        if (record_shift[slice][index] <= previous) fail($sformatf("case %s: records of slice %0d are out of shift order", case_name, slice));
        previous = record_shift[slice][index];
        shift_fails[slice][previous] = 1'b1;
      end
    end

    // longest block of back-to-back shift advances
    window_first = 0;
    window_last = -1;
    block_start = -1;
    for (int advance = 0; advance <= advance_total; advance++) begin
      if (advance < advance_total && step_code[advance][4]) begin
        if (block_start < 0) block_start = advance;
      end else if (block_start >= 0) begin
        if (advance - block_start > window_last - window_first + 1) begin
          window_first = block_start;
          window_last = advance - 1;
        end
        block_start = -1;
      end
    end

    for (int stream = 0; stream < 24; stream++) stream_slices[stream] = slices_of(stream, stream_count[stream]);
    decode_registers();
    halt_expected = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      if (halt_enable[slice] && !signature_mode[slice] && record_count[slice] > 0) halt_expected = 1'b1;
    end
  endtask

  task automatic load_case(input string name);
    string path;
    int words;
    case_name = name;
    path = {case_folder, "/", name, "/"};

    need_file({path, "counts.hex"});
    for (int line = 0; line < COUNT_LINES; line++) file_count[line] = 64'hDEAD_0000_0000_0000;
    $readmemh({path, "counts.hex"}, file_count);
    for (int line = 0; line < COUNT_LINES; line++) begin
      if (file_count[line] == 64'hDEAD_0000_0000_0000) fail($sformatf("case %s: counts.hex has fewer than %0d lines", name, COUNT_LINES));
      count_word[line] = file_count[line];
    end
    advance_total = int'(count_word[0]);
    shift_total = int'(count_word[1]);
    if (advance_total > ADVANCE_DEPTH || shift_total > SHIFT_DEPTH) fail($sformatf("case %s: run too long", name));

    for (int stream = 0; stream < 24; stream++) begin
      words = int'(count_word[2 + stream]);
      if (words > STREAM_DEPTH) fail($sformatf("case %s: stream %0d too long", name, stream));
      stream_count[stream] = words;
      if (words > 0) begin
        need_file($sformatf("%slane%0d_%0d.hex", path, stream / 3, stream % 3));
        for (int index = 0; index < STREAM_DEPTH; index++) file_word[index] = 64'd0;
        $readmemh($sformatf("%slane%0d_%0d.hex", path, stream / 3, stream % 3), file_word);
        for (int index = 0; index < words; index++) stream_word[stream][index] = file_word[index];
      end
    end

    for (int slice = 0; slice < 8; slice++) begin
      record_count[slice] = int'(count_word[26 + slice]);
      misr_expected[slice] = count_word[34 + slice][31:0];
      sticky_expected[slice] = count_word[42 + slice];
      if (record_count[slice] > RECORD_DEPTH) fail($sformatf("case %s: too many records", name));
      if (record_count[slice] > 0) begin
        need_file($sformatf("%srecords%0d.hex", path, slice));
        for (int index = 0; index < RECORD_DEPTH; index++) file_record[index] = 128'd0;
        $readmemh($sformatf("%srecords%0d.hex", path, slice), file_record);
        for (int index = 0; index < record_count[slice]; index++) record_word[slice][index] = file_record[index];
      end
      if (shift_total > 0) begin
        need_file($sformatf("%sload%0d.hex", path, slice));
        need_file($sformatf("%sunload%0d.hex", path, slice));
        for (int index = 0; index < SHIFT_DEPTH; index++) file_word[index] = 64'd0;
        $readmemh($sformatf("%sload%0d.hex", path, slice), file_word);
        for (int index = 0; index < shift_total; index++) load_word[slice][index] = file_word[index];
        for (int index = 0; index < SHIFT_DEPTH; index++) file_word[index] = 64'd0;
        $readmemh($sformatf("%sunload%0d.hex", path, slice), file_word);
        for (int index = 0; index < shift_total; index++) unload_word[slice][index] = file_word[index];
      end
    end

    need_file({path, "steps.hex"});
    for (int index = 0; index < ADVANCE_DEPTH; index++) file_step[index] = 8'hFF;
    $readmemh({path, "steps.hex"}, file_step);
    for (int index = 0; index < advance_total; index++) begin
      if (file_step[index] == 8'hFF) fail($sformatf("case %s: steps.hex has fewer than %0d lines", name, advance_total));
      step_code[index] = file_step[index][5:0];
    end

    need_file({path, "regs.hex"});
    for (int index = 0; index < REGISTER_DEPTH; index++) file_register[index] = 48'hFFFF_0000_0000;
    $readmemh({path, "regs.hex"}, file_register);
    register_writes = 0;
    while (register_writes < REGISTER_DEPTH && file_register[register_writes][47:32] != 16'hFFFF) begin
      register_write[register_writes] = file_register[register_writes];
      register_writes++;
    end
    if (register_writes == REGISTER_DEPTH) fail($sformatf("case %s: regs.hex has no end line", name));

    need_file({path, "pauses.hex"});
    for (int index = 0; index < PAUSE_DEPTH; index++) file_pause[index] = '1;
    $readmemh({path, "pauses.hex"}, file_pause);
    pause_total = 0;
    while (pause_total < PAUSE_DEPTH && file_pause[pause_total] != '1) begin
      pause_stream[pause_total] = 3 * int'(file_pause[pause_total][63:56]) + int'(file_pause[pause_total][55:48]);
      pause_word[pause_total] = int'(file_pause[pause_total][47:32]);
      pause_shifts[pause_total] = int'(file_pause[pause_total][31:16]);
      pause_clocks[pause_total] = int'(file_pause[pause_total][15:0]);
      if (pause_stream[pause_total] >= 24) fail($sformatf("case %s: pause %0d names no stream", name, pause_total));
      pause_total++;
    end
    halt_limit = int'(count_word[50]);

    derive_case();
    $display("case %s: %0d advances, %0d shifts, records %0d %0d %0d %0d %0d %0d %0d %0d, halt %0d", name, advance_total, shift_total,
             record_count[0], record_count[1], record_count[2], record_count[3], record_count[4], record_count[5], record_count[6], record_count[7], halt_expected);
  endtask

  task automatic load_seeded(input string name);
    string path;
    for (int slice = 0; slice < 8; slice++) begin
      path = $sformatf("%s/%s/seeded%0d.hex", case_folder, name, slice);
      need_file(path);
      for (int index = 0; index <= SHIFT_DEPTH; index++) file_misr[index] = 36'hF_0000_0000;
      $readmemh(path, file_misr);
      for (int index = 0; index <= shift_total; index++) begin
        if (file_misr[index][35:32] != 4'd0) fail($sformatf("case %s: seeded%0d.hex has fewer than %0d lines", name, slice, shift_total + 1));
        seeded_misr[slice][index] = file_misr[index][31:0];
      end
    end
  endtask

  // Cases written by the bench itself have no files.
  task automatic clear_case(input string name);
    case_name = name;
    advance_total = 0;
    shift_total = 0;
    register_writes = 0;
    for (int stream = 0; stream < 24; stream++) begin
      stream_count[stream] = 0;
      stream_slices[stream] = 0;
    end
    for (int slice = 0; slice < 8; slice++) begin
      record_count[slice] = 0;
      misr_expected[slice] = SEED_RESET;
      sticky_expected[slice] = 64'd0;
    end
    halt_expected = 1'b0;
    halt_limit = 0;
    pause_total = 0;
    window_first = 0;
    window_last = -1;
  endtask

  // CORE CLOCK: CHECKS, CONTROLLER AND FORMATTER
  initial begin
    clock = 0;
    judge = 1'b0;
    core_reset_clocks = 0;
    since_core_reset = 0;
    source_low_clocks = 0;
    ready_low_clocks = 0;
    ready_previous = 1'b0;
    ready_falls = 0;
    sent_since_drop = 1'b0;
    case_seen = 0;
    start_done = 0;
    fault_done = 0;
    orphan_done = 0;
    overflow_done = 0;
    release_fault_clocks = 0;
    core_random = 32'h1234_5678;
    fail_edge = 0;
    fail_edge_seen = 1'b0;
    fail_state = "";
    shifts_seen = 0;
    advance_pointer = 0;
    se_previous = 1'b0;
    load_previous = '0;
    record_waiting = 1'b0;
    record_previous = '0;
    last_shift_edge = 0;
    window_first_clock = -1;
    window_last_clock = -1;
    last_progress = 0;
    busy_previous = 1'b0;
    busy_rises = 0;
    next_valid = '0;
    next_stream = '0;
    next_data = '0;
    next_unload_valid = '0;
    next_unload = '0;
    next_fail_ready = 1'b1;
    ready_stretch = 0;
    for (int stream = 0; stream < 24; stream++) begin
      credit_held[stream] = 0;
      word_sent[stream] = 0;
    end
    for (int slice = 0; slice < 8; slice++) begin
      lane_turn[slice] = 0;
      queue_head[slice] = 0;
      queue_size[slice] = 0;
      last_due[slice] = 0;
      formatter_count[slice] = 0;
      record_seen[slice] = 0;
      sticky_seen[slice] = 64'd0;
      halt_record_seen[slice] = 1'b0;
      unload_driven[slice] = 0;
    end
  end

  task automatic new_case_state();
    shifts_seen = 0;
    advance_pointer = 0;
    window_first_clock = -1;
    window_last_clock = -1;
    fail_edge_seen = 1'b0;
    fail_state = "";
    last_shift_edge = 0;
    last_visible_clock = clock;
    stall_longest = 0;
    stall_fewest_left = SHIFT_DEPTH;
    for (int index = 0; index < PAUSE_DEPTH; index++) begin
      pause_release[index] = -1;
      pause_open[index] = 1'b0;
    end
    for (int stream = 0; stream < 24; stream++) word_sent[stream] = 0;
    for (int slice = 0; slice < 8; slice++) begin
      formatter_count[slice] = 0;
      record_seen[slice] = 0;
      sticky_seen[slice] = 64'd0;
      halt_record_seen[slice] = 1'b0;
    end
  endtask

  function automatic bit quiet();
    return !judge || core_reset_clocks > 0 || since_core_reset < 2 * RESET_SETTLE;
  endfunction

  task automatic check_lockstep();
    for (int slice = 1; slice < 8; slice++) begin
      if (fmt_shift[slice] != fmt_shift[0]) fail($sformatf("lockstep: fmt_shift %02x", fmt_shift));
      if (fmt_se[slice] != fmt_se[0]) fail($sformatf("lockstep: fmt_se %02x", fmt_se));
      if (fmt_capture[4 * slice +: 4] != fmt_capture[3:0]) fail($sformatf("lockstep: fmt_capture %08x", fmt_capture));
    end
  endtask

  task automatic check_reset_outputs();
    if (pat_engine_ready) fail("pat_engine_ready high during core reset");
    if (pat_credit != '0) fail($sformatf("pat_credit %06x during core reset", pat_credit));
    if (fail_valid) fail("fail_valid high during core reset");
    if (run_busy) fail("run_busy high during core reset");
    if (run_halted) fail("run_halted high during core reset");
    if (fmt_load != '0) fail("fmt_load not zero during core reset");
    if (fmt_shift != '0) fail("fmt_shift high during core reset");
    if (fmt_se != '0) fail("fmt_se high during core reset");
    if (fmt_capture != '0) fail("fmt_capture not zero during core reset");
  endtask

  task automatic check_ready_and_credits();
    if (!pat_engine_ready && pat_credit != '0) fail($sformatf("pat_credit %06x while pat_engine_ready is low", pat_credit));
    if (pat_engine_ready && !ready_previous) begin
      if (pat_credit != '0) fail("credit pulse in the clock in which pat_engine_ready rose");
      if (ready_low_clocks < LINK_HOLD) fail($sformatf("pat_engine_ready low for only %0d clocks", ready_low_clocks));
    end
    if (source_low_clocks >= 10 && pat_engine_ready) fail("pat_engine_ready high while pat_source_ready is low");
  endtask

  task automatic check_record(input logic [127:0] data);
    int slice;
    int index;
    logic [127:0] expected;
    string where;
    slice = int'(data[7:5]);
    index = record_seen[slice];
    where = $sformatf("case %s slice %0d record %0d", case_name, slice, index);
    if (index >= record_count[slice]) fail($sformatf("%s: record beyond the expected %0d: %032x", where, record_count[slice], data));
    if (record_shift[slice][index] >= shifts_seen) fail($sformatf("%s: record of shift %0d before that shift was made: %032x", where, record_shift[slice][index], data));
    expected = record_word[slice][index];
    if (data[127:64] != expected[127:64]) fail($sformatf("%s: fail vector %016x, expected %016x", where, data[127:64], expected[127:64]));
    if (data[63:32] != expected[63:32]) fail($sformatf("%s: test cycle %0d, expected %0d", where, data[63:32], expected[63:32]));
    if (data[31:8] != expected[31:8]) fail($sformatf("%s: pattern %06x, expected %06x", where, data[31:8], expected[31:8]));
    if (data[4:2] != 3'd0) fail($sformatf("%s: bits [4:2] are %0d", where, data[4:2]));
    if (data[1] != expected[1]) fail($sformatf("%s: halt flag %0d, expected %0d", where, data[1], expected[1]));
    if (data[0] != expected[0]) fail($sformatf("%s: first flag %0d, expected %0d", where, data[0], expected[0]));
    sticky_seen[slice] = sticky_seen[slice] | data[127:64];
    if (data[1]) halt_record_seen[slice] = 1'b1;
    record_seen[slice] = index + 1;
    last_progress = clock;
  endtask

  // Records whose shifts the bench cannot know beforehand are kept for a
  // check after the run.
  task automatic capture_record(input logic [127:0] data);
    int slice;
    slice = int'(data[7:5]);
    if (captured_count[slice] >= RECORD_DEPTH) fail($sformatf("case %s slice %0d: more than %0d records", case_name, slice, RECORD_DEPTH));
    if (int'(data[63:32]) >= shifts_seen) fail($sformatf("case %s slice %0d: record of advance %0d before that advance was made", case_name, slice, data[63:32]));
    captured_record[slice][captured_count[slice]] = data;
    captured_count[slice]++;
    sticky_seen[slice] = sticky_seen[slice] | data[127:64];
    last_progress = clock;
  endtask

  task automatic observe_records();
    if (fail_valid) begin
      if (record_waiting && fail_data != record_previous) fail("fail_data changed before its record moved");
      if (fail_ready) begin
        if (record_capture) capture_record(fail_data);
        else check_record(fail_data);
        record_waiting = 1'b0;
      end else begin
        record_waiting = 1'b1;
        record_previous = fail_data;
      end
    end else if (record_waiting) begin
      fail("fail_valid fell before its record moved");
    end
  endtask

  task automatic observe_steps();
    logic se;
    logic shift;
    logic [3:0] capture;
    logic [5:0] seen;
    bit visible;
    se = fmt_se[0];
    shift = fmt_shift[0];
    capture = fmt_capture[3:0];
    seen = {se, shift, capture};

    if ((shift || capture != 4'd0) && !run_busy && !run_halted) fail("advance while run_busy and run_halted are low");
    if (!shift && fmt_load != load_previous) fail("fmt_load changed in a clock without a shift");
    if (run_halted && !halt_expected) fail($sformatf("case %s: run_halted without a halt", case_name));
    if (run_halted && run_busy) fail("run_busy and run_halted both high");
    if (relaxed) begin
      se_previous = se;
      return;
    end
    if (run_busy && !run_active && !flushing) fail("run_busy high with no run started");

    if (!run_active || flushing) begin
      if (shift || capture != 4'd0) fail($sformatf("advance outside a run: fmt_shift %0d fmt_capture %x", shift, capture));
    end else begin
      visible = shift || capture != 4'd0 || se != se_previous;
      if (!visible) begin
        if (advance_pointer < advance_total && step_code[advance_pointer] == seen) advance_pointer++;
      end else begin
        if (other_total > 0 && !other_followed && (advance_pointer >= advance_total || step_code[advance_pointer] != seen)) follow_other(seen);
        if (advance_pointer >= advance_total) fail($sformatf("case %s: advance beyond the %0d of the run: se %0d shift %0d capture %x", case_name, advance_total, se, shift, capture));
        if (step_code[advance_pointer] != seen) fail($sformatf("case %s advance %0d: se %0d shift %0d capture %x, expected se %0d shift %0d capture %x",
                                                             case_name, advance_pointer, se, shift, capture,
                                                             step_code[advance_pointer][5], step_code[advance_pointer][4], step_code[advance_pointer][3:0]));
        if (shift) begin
          if (shifts_seen >= shift_total) fail($sformatf("case %s: more than %0d shifts", case_name, shift_total));
          for (int slice = 0; slice < 8; slice++) begin
            if (fmt_load[64 * slice +: 64] != load_word[slice][shifts_seen]) fail($sformatf("case %s slice %0d shift %0d: fmt_load %016x, expected %016x",
                                                                                       case_name, slice, shifts_seen, fmt_load[64 * slice +: 64], load_word[slice][shifts_seen]));
          end
          if (advance_pointer == window_first) window_first_clock = clock;
          if (advance_pointer == window_last) window_last_clock = clock;
          last_shift_edge = clock - 1;
          shifts_seen++;
        end
        if (shifts_seen > 1 && clock - last_visible_clock > STALL_REPORT) begin
          if (int'(clock - last_visible_clock) > stall_longest) stall_longest = int'(clock - last_visible_clock);
          if (shift_total - shifts_seen + 1 < stall_fewest_left) stall_fewest_left = shift_total - shifts_seen + 1;
        end
        last_visible_clock = clock;
        advance_pointer++;
        last_progress = clock;
      end
    end
    se_previous = se;
  endtask

  // A write that meets the start in the clock that the specification leaves
  // free gives the run a second table. The run may follow it from the first
  // advance in which the two tables differ.
  task automatic follow_other(input logic [5:0] seen);
    if (advance_pointer >= other_total || step_other[advance_pointer] != seen) return;
    for (int advance = 0; advance < advance_pointer; advance++) begin
      if (step_other[advance] != step_code[advance]) return;
    end
    for (int advance = 0; advance < other_total; advance++) step_code[advance] = step_other[advance];
    advance_total = other_total;
    shift_total = shifts_of_steps();
    other_followed = 1'b1;
  endtask

  function automatic int shifts_of_steps();
    int shifts;
    shifts = 0;
    for (int advance = 0; advance < advance_total; advance++) begin
      if (step_code[advance][4]) shifts++;
    end
    return shifts;
  endfunction

  task automatic check_busy_fall();
    if (busy_previous && !run_busy && !flushing && !relaxed) begin
      last_progress = clock;
      if (!run_halted && !halt_expected) begin
        for (int slice = 0; slice < 8; slice++) begin
          if (queue_size[slice] != 0) fail($sformatf("run_busy fell with %0d unload words of slice %0d still to come", queue_size[slice], slice));
        end
        if (advance_pointer != advance_total) fail($sformatf("case %s: run_busy fell after %0d of %0d advances", case_name, advance_pointer, advance_total));
      end
    end
  endtask

  function automatic bit word_allowed(input int stream, input int index);
    for (int pause = 0; pause < pause_total; pause++) begin
      if (pause_stream[pause] == stream && pause_word[pause] <= index && !pause_open[pause]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_controller();
    int stream;
    bit gap;
    for (int pause = 0; pause < pause_total; pause++) begin
      if (pause_release[pause] < 0 && shifts_seen >= pause_shifts[pause]) pause_release[pause] = clock + longint'(pause_clocks[pause]);
      if (pause_release[pause] >= 0 && clock >= pause_release[pause]) pause_open[pause] = 1'b1;
    end
    for (int index = 0; index < 24; index++) begin
      if (!pat_engine_ready) begin
        credit_held[index] = 0;
        word_sent[index] = 0;
      end else if (pat_credit[index]) begin
        credit_held[index]++;
        if (credit_held[index] > CREDIT_LIMIT && judge) fail($sformatf("lane %0d stream %0d: %0d credits outstanding", index / 3, index % 3, credit_held[index]));
      end
    end
    if (!pat_engine_ready) sent_since_drop = 1'b0;

    for (int lane = 0; lane < 8; lane++) begin
      next_valid[lane] = 1'b0;
      next_stream[2 * lane +: 2] = 2'(shuffle(core_random) % 4);
      next_data[64 * lane +: 64] = random_word(core_random);
      gap = gap_permille > 0 && int'(shuffle(core_random) % 1000) < gap_permille;
      if (overflow_asks != overflow_done) begin
        // FILL1 word, lane and stream in its ignored bits
        next_valid[lane] = 1'b1;
        next_stream[2 * lane +: 2] = 2'(overflow_stream);
        next_data[64 * lane +: 64] = {2'b10, 46'(3 * lane + overflow_stream), 16'd0};
      end else if (pat_engine_ready && send_enable && !gap) begin
        for (int turn = 0; turn < 3; turn++) begin
          stream = 3 * lane + (lane_turn[lane] + turn) % 3;
          if ((credit_held[stream] > 0 || stream == credit_bypass) && word_sent[stream] < stream_count[stream] && word_allowed(stream, word_sent[stream])) begin
            next_valid[lane] = 1'b1;
            next_stream[2 * lane +: 2] = 2'(stream % 3);
            next_data[64 * lane +: 64] = stream_word[stream][word_sent[stream]];
            credit_held[stream]--;
            word_sent[stream]++;
            lane_turn[lane] = (stream % 3 + 1) % 3;
            sent_since_drop = 1'b1;
            break;
          end
        end
      end
    end

    if (overflow_asks != overflow_done) overflow_done++;

    if (fault_asks != fault_done) begin
      next_valid[fault_lane] = 1'b1;
      next_stream[2 * fault_lane +: 2] = fault_stream;
      next_data[64 * fault_lane +: 64] = fault_data;
      fault_done++;
    end
  endtask

  task automatic run_formatter();
    int shift;
    int delay;
    int slot;
    longint due;
    for (int slice = 0; slice < 8; slice++) begin
      if (!core_rst_n) begin
        queue_size[slice] = 0;
      end else if (fmt_shift[slice] && !quiet()) begin
        shift = formatter_count[slice];
        formatter_count[slice]++;
        if (shift >= shift_total) fail($sformatf("slice %0d shifted more than the %0d shifts of case %s", slice, shift_total, case_name));
        if (queue_size[slice] >= QUEUE_DEPTH) fail($sformatf("slice %0d: more than %0d shifts in flight", slice, QUEUE_DEPTH));
        delay = round_trip_min + int'(shuffle(core_random) % (round_trip_max - round_trip_min + 1));
        due = clock - 1 + longint'(delay);
        if (due <= last_due[slice]) due = last_due[slice] + 1;
        last_due[slice] = due;
        slot = (queue_head[slice] + queue_size[slice]) % QUEUE_DEPTH;
        queue_due[slice][slot] = due;
        queue_shift[slice][slot] = shift;
        queue_size[slice]++;
      end

      next_unload_valid[slice] = 1'b0;
      next_unload[64 * slice +: 64] = random_word(core_random);
      if (queue_size[slice] > 0 && queue_due[slice][queue_head[slice]] == clock) begin
        shift = queue_shift[slice][queue_head[slice]];
        queue_head[slice] = (queue_head[slice] + 1) % QUEUE_DEPTH;
        queue_size[slice]--;
        next_unload_valid[slice] = 1'b1;
        next_unload[64 * slice +: 64] = unload_word[slice][shift];
        if (shift_fails[slice][shift] && !fail_edge_seen) begin
          fail_edge_seen = 1'b1;
          fail_edge = clock + 1;
          fail_slice = slice;
          fail_shift = shift;
        end
      end else if (queue_size[slice] > 0 && queue_due[slice][queue_head[slice]] < clock) begin
        fail("formatter model missed a due word");
      end
    end

    if (orphan_asks != orphan_done) begin
      next_unload_valid[orphan_slice] = 1'b1;
      orphan_done++;
    end
  endtask

  task automatic choose_fail_ready();
    case (ready_mode)
      0: next_fail_ready = 1'b1;
      1: next_fail_ready = shuffle(core_random) % 100 < 90;
      default: begin
        if (ready_stretch == 0) begin
          next_fail_ready = !next_fail_ready;
          if (next_fail_ready) ready_stretch = 60 + int'(shuffle(core_random) % 60);
          else ready_stretch = 150 + int'(shuffle(core_random) % 150);
        end else begin
          ready_stretch--;
        end
      end
    endcase
  endtask

  always @(posedge core_clk) begin
    clock++;

    // reset tracking
    if (!core_rst_n) begin
      core_reset_clocks++;
      since_core_reset = 0;
      if (core_reset_clocks >= RESET_SETTLE) judge = 1'b1;
    end else begin
      core_reset_clocks = 0;
      since_core_reset++;
    end
    if (!pat_source_ready) source_low_clocks++;
    else source_low_clocks = 0;

    // strip state in the clock before the edge that samples the first fail
    if (fail_edge_seen && clock == fail_edge) begin
      fail_shifts_made = shifts_seen;
      if (fmt_shift[0]) fail_state = "shifting";
      else if (fmt_capture[3:0] != 4'd0) fail_state = "capture step";
      else fail_state = "stalled";
    end

    if (case_seen != case_serial) begin
      case_seen = case_serial;
      new_case_state();
    end

    if (judge) begin
      check_lockstep();
      if (core_reset_clocks >= RESET_SETTLE) check_reset_outputs();
      check_ready_and_credits();
      if (quiet()) begin
        record_waiting = 1'b0;
      end else begin
        observe_records();
        observe_steps();
        check_busy_fall();
      end
    end

    run_controller();
    run_formatter();
    choose_fail_ready();

    if (!pat_engine_ready) ready_low_clocks++;
    else ready_low_clocks = 0;
    if (!pat_engine_ready && ready_previous) ready_falls++;
    ready_previous = pat_engine_ready;
    if (run_busy && !busy_previous) busy_rises++;
    busy_previous = run_busy;
    load_previous = fmt_load;
  end

  // CORE INPUT DRIVE
  always @(negedge core_clk) begin
    // A xorshift state never reaches zero, so zero means that the simulator
    // lost the state in a split function.
    if (core_random == 32'd0 || apb_random == 32'd0) fail("random generator state is zero");

    // clock of every unload word, in shift order
    for (int slice = 0; slice < 8; slice++) begin
      if (next_unload_valid[slice] && unload_driven[slice] < SHIFT_DEPTH) begin
        unload_clock[slice][unload_driven[slice]] = clock;
        unload_driven[slice]++;
      end
    end

    if (core_rst_n == 1'b0 && !core_reset_asserted && fault_at_release) release_fault_clocks = 2;
    core_rst_n <= !core_reset_asserted;
    pat_source_ready <= source_ready_level;
    pat_valid <= next_valid;
    pat_stream <= next_stream;
    pat_data <= next_data;
    fmt_unload_valid <= next_unload_valid;
    fmt_unload <= next_unload;
    fail_ready <= next_fail_ready;
    if (start_asks != start_done) begin
      run_start <= 1'b1;
      start_clock = clock;
      start_done++;
    end else begin
      run_start <= 1'b0;
    end
    if (release_fault_clocks > 0) begin
      pat_valid[0] <= 1'b1;
      pat_stream[1:0] <= 2'd0;
      pat_data[63:0] <= 64'hC000_0000_0000_0003;
      run_start <= 1'b1;
      release_fault_clocks--;
    end
  end

  // APB RESET CHECK
  always @(posedge apb_clk) begin
    if (!apb_rst_n) apb_reset_clocks++;
    else apb_reset_clocks = 0;
    if (apb_reset_clocks >= 4 && apb_pready) fail("apb_pready high during APB reset");
  end

  // APB MASTER
  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'(shuffle(apb_random));
    apb_pwdata = shuffle(apb_random);
    apb_pstrb = 4'hF;
    apb_pprot = 3'd0;
  endtask

  // The transfer and the case steps run in their own processes, so that
  // their bodies are compiled once and callers only post a request.
  initial begin
    realtime begin_time;
    realtime elapsed;
    int waits;
    apb_asks = 0;
    apb_served = 0;
    forever begin
      wait (apb_asks != apb_served);
      @(negedge apb_clk);
      apb_abort = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_ask_write;
      apb_paddr = apb_ask_address;
      apb_pwdata = apb_ask_write ? apb_ask_data : shuffle(apb_random);
      apb_pstrb = apb_ask_strobe;
      apb_pprot = 3'(shuffle(apb_random) % 8);
      @(posedge apb_clk);
      begin_time = $realtime;
      apb_setup_clock = clock;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      apb_answer_data = 32'd0;
      apb_answer_error = 1'b0;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          apb_abort = 1'b1;
          break;
        end
        if (apb_pready) break;
        waits++;
        if (waits > 100) fail($sformatf("APB access to %04x never ended", apb_ask_address));
      end
      if (!apb_abort) begin
        elapsed = $realtime - begin_time;
        if (elapsed > 80.0 + 8.0 * period_ns + 0.01) fail($sformatf("APB access to %04x took %0.1f ns", apb_ask_address, elapsed));
        apb_answer_data = apb_prdata;
        apb_answer_error = apb_pslverr;
      end
      @(negedge apb_clk);
      apb_idle();
      apb_served = apb_asks;
    end
  end

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [31:0] read_data, output bit error);
    apb_ask_write = write;
    apb_ask_address = address;
    apb_ask_data = data;
    apb_ask_strobe = strobe;
    apb_asks++;
    wait (apb_served == apb_asks);
    read_data = apb_answer_data;
    error = apb_answer_error;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1'b1, address, data, 4'hF, read_data, error);
    if (error) fail($sformatf("APB write to %04x ended with apb_pslverr", address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'd0, 4'h0, data, error);
    if (error) fail($sformatf("APB read of %04x ended with apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) fail($sformatf("%s: read %04x gave %08x, expected %08x", what, address, data, expected));
  endtask

  function automatic logic [15:0] slice_address(input int slice, input logic [11:0] offset);
    return {4'(slice + 1), offset};
  endfunction

  function automatic logic [15:0] broadcast_address(input logic [11:0] offset);
    return {4'hF, offset};
  endfunction

  // SEQUENCING
  task automatic wait_core(input int clocks);
    repeat (clocks) @(posedge core_clk);
  endtask

  task automatic wait_fall(input int falls, input int limit, input string what);
    int clocks;
    clocks = 0;
    while (ready_falls == falls) begin
      @(posedge core_clk);
      clocks++;
      if (clocks > limit) fail($sformatf("%s: pat_engine_ready did not fall within %0d clocks", what, limit));
    end
  endtask

  task automatic wait_link(input bit level, input int limit, input string what);
    int clocks;
    clocks = 0;
    while (pat_engine_ready != level) begin
      @(posedge core_clk);
      clocks++;
      if (clocks > limit) fail($sformatf("%s: pat_engine_ready not %0d after %0d clocks", what, level, limit));
    end
  endtask

  task automatic wait_full_credits(input string what);
    int clocks;
    bit full;
    clocks = 0;
    full = 1'b0;
    while (!full) begin
      @(posedge core_clk);
      clocks++;
      full = 1'b1;
      for (int stream = 0; stream < 24; stream++) begin
        if (credit_held[stream] != CREDIT_LIMIT) full = 1'b0;
      end
      if (clocks > 400) begin
        for (int stream = 0; stream < 24; stream++) begin
          if (credit_held[stream] != CREDIT_LIMIT) fail($sformatf("%s: lane %0d stream %0d holds %0d credits, expected %0d", what, stream / 3, stream % 3, credit_held[stream], CREDIT_LIMIT));
        end
      end
    end
  endtask

  task automatic power_up();
    send_enable = 1'b0;
    core_reset_asserted = 1'b1;
    source_ready_level = 1'b0;
    apb_rst_n = 1'b0;
    apb_idle();
    wait_core(2 * RESET_SETTLE + 8);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    core_reset_asserted = 1'b0;
    wait_core(40);
    if (pat_engine_ready) fail("pat_engine_ready high before pat_source_ready rose");
    source_ready_level = 1'b1;
    wait_link(1'b1, 400, "power-up");
  endtask

  task automatic apply_registers();
    for (int line = 0; line < register_writes; line++) apb_write(register_write[line][47:32], register_write[line][31:0]);
  endtask

  task automatic flush_strip(input bit by_source);
    int falls;
    flushing = 1'b1;
    falls = ready_falls;
    if (by_source) begin
      @(posedge core_clk);
      source_ready_level = 1'b0;
      wait_fall(falls, 50, "flush by pat_source_ready");
      wait_core(8);
      source_ready_level = 1'b1;
    end else begin
      apb_write(TOP_COMMAND, 32'h2);
      wait_fall(falls, 50, "flush command");
    end
    wait_link(1'b1, 400, "after the flush");
    @(posedge core_clk);
    run_active = 1'b0;
    flushing = 1'b0;
  endtask

  task automatic prepare_body(input string name, input bit from_file);
    send_enable = 1'b0;
    if (sent_since_drop || run_halted) flush_strip(1'b0);
    other_total = 0;
    other_followed = 1'b0;
    if (from_file) load_case(name);
    else clear_case(name);
    @(posedge core_clk);
    case_serial++;
    @(posedge core_clk);
    @(posedge core_clk);
    send_enable = 1'b1;
    apply_registers();
  endtask

  task automatic wait_all_idle(input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    apb_read(TOP_STATUS, status);
    while (!status[2]) begin
      tries++;
      if (tries > 50) fail($sformatf("%s: STATUS %08x never showed all slices idle", what, status));
      apb_read(TOP_STATUS, status);
    end
  endtask

  task automatic start_body(input bit by_command);
    int clocks;
    wait_link(1'b1, 400, "before the start");
    wait_all_idle({"start of case ", case_name});
    @(posedge core_clk);
    run_active = 1'b1;
    start_requested = clock;
    if (by_command) apb_write(TOP_COMMAND, 32'h1);
    else start_asks++;
    clocks = 0;
    while (!run_busy && !run_halted) begin
      @(posedge core_clk);
      clocks++;
      if (clocks > 200) fail($sformatf("case %s: run_busy did not rise after the start", case_name));
    end
    last_progress = clock;
  endtask

  function automatic int records_due(input int slice);
    int due;
    due = 0;
    for (int index = 0; index < record_count[slice]; index++) begin
      if (record_shift[slice][index] < shifts_seen) due++;
    end
    return due;
  endfunction

  task automatic wait_run_end();
    while (run_busy || (halt_expected && !run_halted && advance_pointer < advance_total)) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail($sformatf("case %s: no progress for %0d clocks after %0d advances and %0d shifts; records %0d %0d %0d %0d %0d %0d %0d %0d; fail_valid %0d",
                                                               case_name, PROGRESS_LIMIT, advance_pointer, shifts_seen, record_seen[0], record_seen[1], record_seen[2], record_seen[3],
                                                               record_seen[4], record_seen[5], record_seen[6], record_seen[7], fail_valid));
    end
  endtask

  task automatic wait_drain();
    bit done;
    int due [8];
    wait_core(20);
    for (int slice = 0; slice < 8; slice++) due[slice] = records_due(slice);
    done = 1'b0;
    while (!done) begin
      @(posedge core_clk);
      done = 1'b1;
      for (int slice = 0; slice < 8; slice++) begin
        if (queue_size[slice] != 0 || record_seen[slice] != due[slice]) done = 1'b0;
      end
      if (clock - last_progress > PROGRESS_LIMIT) begin
        for (int slice = 0; slice < 8; slice++) begin
          if (record_seen[slice] != due[slice]) fail($sformatf("case %s slice %0d: %0d of %0d records arrived", case_name, slice, record_seen[slice], due[slice]));
        end
        fail($sformatf("case %s: unload words never drained", case_name));
      end
    end
    wait_core(60);
    for (int slice = 0; slice < 8; slice++) begin
      if (record_seen[slice] != records_due(slice)) fail($sformatf("case %s slice %0d: %0d records, expected %0d", case_name, slice, record_seen[slice], records_due(slice)));
    end
  endtask

  task automatic check_credits_returned();
    int need;
    for (int stream = 0; stream < 24; stream++) begin
      need = shift_total;
      if (stream % 3 == 1 && signature_mode[stream / 3]) need = 0;
      if (stream_slices[stream] < need) fail($sformatf("case %s: lane %0d stream %0d makes %0d slices for %0d shifts", case_name, stream / 3, stream % 3, stream_slices[stream], need));
      if (word_sent[stream] != stream_count[stream]) fail($sformatf("case %s: lane %0d stream %0d sent %0d of %0d words", case_name, stream / 3, stream % 3, word_sent[stream], stream_count[stream]));
      if (stream_slices[stream] == need && credit_held[stream] != CREDIT_LIMIT) fail($sformatf("case %s: lane %0d stream %0d holds %0d credits after the run", case_name, stream / 3, stream % 3, credit_held[stream]));
    end
  endtask

  task automatic check_end_registers(input bit halted);
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0] halt_slices;
    logic [63:0] sticky;
    halt_slices = '0;
    sticky = '0;
    for (int slice = 0; slice < 8; slice++) begin
      halt_slices[slice] = halt_record_seen[slice];
      sticky = sticky | sticky_seen[slice];
    end

    // a short check after a halt: each slice's halt request shows in the top status
    if (light_checks) begin
      apb_expect(broadcast_address(SLICE_STATUS), {28'd0, 1'b1, halt_slices != 8'd0, halted, !halted}, {"status of all slices after case ", case_name});
      apb_expect(broadcast_address(SLICE_STICKY_LO), sticky[31:0], {"sticky of all slices after case ", case_name});
      apb_expect(broadcast_address(SLICE_STICKY_HI), sticky[63:32], {"sticky of all slices after case ", case_name});
      for (int slice = 0; slice < 8 && !brief_checks; slice++) begin
        if (sticky_seen[slice] != '0) begin
          apb_expect(slice_address(slice, SLICE_STICKY_LO), sticky_seen[slice][31:0], $sformatf("case %s slice %0d sticky of the records", case_name, slice));
          apb_expect(slice_address(slice, SLICE_STICKY_HI), sticky_seen[slice][63:32], $sformatf("case %s slice %0d sticky of the records", case_name, slice));
        end
      end
    end

    for (int slice = 0; slice < 8 && !light_checks; slice++) begin
      expected = {24'd0, 4'b0000, 1'b1, halt_slices[slice], halted, !halted};
      apb_read(slice_address(slice, SLICE_STATUS), data);
      if (data != expected) fail($sformatf("case %s slice %0d: STATUS %08x, expected %08x", case_name, slice, data, expected));
      apb_expect(slice_address(slice, SLICE_STICKY_LO), sticky_seen[slice][31:0], $sformatf("case %s slice %0d sticky of the records", case_name, slice));
      apb_expect(slice_address(slice, SLICE_STICKY_HI), sticky_seen[slice][63:32], $sformatf("case %s slice %0d sticky of the records", case_name, slice));
      if (!halted && sticky_seen[slice] != sticky_expected[slice]) fail($sformatf("case %s slice %0d: sticky %016x, expected %016x", case_name, slice, sticky_seen[slice], sticky_expected[slice]));
      apb_expect(slice_address(slice, SLICE_MISR), misr_expected[slice], $sformatf("case %s slice %0d MISR", case_name, slice));
    end
    expected = {16'd0, halt_slices, 3'b000, 1'b1, 1'b1, !halted, halted, 1'b0};
    apb_expect(TOP_STATUS, expected, {"top status after case ", case_name});
    apb_read(TOP_TEST_CYCLE, data);
    if (halted) begin
      if (int'(data) < advance_pointer || int'(data) > advance_total) fail($sformatf("case %s: TEST_CYCLE %0d after a halt at advance %0d", case_name, data, advance_pointer));
    end else if (int'(data) != advance_total) begin
      fail($sformatf("case %s: TEST_CYCLE %0d, expected %0d", case_name, data, advance_total));
    end
  endtask

  task automatic finish_body();
    bit halted;
    wait_run_end();
    halted = run_halted;
    if (halt_expected && !halted) fail($sformatf("case %s: run ended without the expected halt", case_name));
    wait_drain();
    if (!halted && shifts_seen != shift_total) fail($sformatf("case %s: %0d of %0d shifts", case_name, shifts_seen, shift_total));
    for (int slice = 0; slice < 8; slice++) begin
      if (formatter_count[slice] != shifts_seen) fail($sformatf("slice %0d made %0d shifts, slice 0 %0d", slice, formatter_count[slice], shifts_seen));
    end
    if (!halted) check_credits_returned();
    check_end_registers(halted);
    if (!halted) run_active = 1'b0;
    $display("case %s: %0d advances, %0d shifts, records %0d %0d %0d %0d %0d %0d %0d %0d checked%s", case_name, advance_pointer, shifts_seen,
             record_seen[0], record_seen[1], record_seen[2], record_seen[3], record_seen[4], record_seen[5], record_seen[6], record_seen[7],
             halted ? ", halted" : "");
  endtask

  initial begin
    case_asks = 0;
    case_served = 0;
    forever begin
      wait (case_asks != case_served);
      case (case_command)
        0: prepare_body(case_ask_name, case_ask_flag);
        1: start_body(case_ask_flag);
        default: finish_body();
      endcase
      case_served = case_asks;
    end
  end

  task automatic case_request(input int command, input string name, input bit flag);
    case_command = command;
    case_ask_name = name;
    case_ask_flag = flag;
    case_asks++;
    wait (case_served == case_asks);
  endtask

  task automatic prepare_case(input string name, input bit from_file);
    case_request(0, name, from_file);
  endtask

  task automatic start_run(input bit by_command);
    case_request(1, "", by_command);
  endtask

  task automatic finish_case();
    case_request(2, "", 1'b0);
  endtask

  task automatic run_file_case(input string name, input bit by_command);
    prepare_case(name, 1'b1);
    start_run(by_command);
    finish_case();
  endtask

  function automatic int window_permille();
    int shifts;
    longint clocks;
    shifts = window_last - window_first + 1;
    clocks = window_last_clock - window_first_clock + 1;
    if (window_first_clock < 0 || window_last_clock < 0 || clocks <= 0) return -1;
    return int'(1000 * longint'(shifts) / clocks);
  endfunction

  task automatic set_formatter(input int shortest, input int longest, input int ready);
    round_trip_min = shortest;
    round_trip_max = longest;
    ready_mode = ready;
  endtask

  // TESTS
  task automatic test_workload();
    int permille;
    set_formatter(1, 8, 1);
    run_file_case("workload", 1'b0);
    if (window_last - window_first + 1 < 2000) fail($sformatf("workload window holds %0d shifts, fewer than 2000", window_last - window_first + 1));
    permille = window_permille();
    if (permille < 0) fail("workload window not measured");
    $display("window: advances %0d to %0d in clocks %0d to %0d", window_first, window_last, window_first_clock, window_last_clock);
    $display("FIGURE shift_permille %0d", permille);

    // sticky clear on loaded slices
    apb_write(broadcast_address(SLICE_COMMAND), 32'h1);
    apb_expect(broadcast_address(SLICE_STICKY_LO), 32'd0, "sticky after clear_sticky");
    apb_expect(broadcast_address(SLICE_STICKY_HI), 32'd0, "sticky after clear_sticky");
  endtask

  task automatic test_literal();
    int permille;
    set_formatter(1, 8, 0);
    prepare_case("literal", 1'b1);
    window_first = window_first + (window_last - window_first) / 2;
    start_run(1'b0);
    finish_case();
    if (window_last - window_first + 1 < 300) fail($sformatf("literal window holds %0d shifts, fewer than 300", window_last - window_first + 1));
    permille = window_permille();
    $display("window: advances %0d to %0d in clocks %0d to %0d", window_first, window_last, window_first_clock, window_last_clock);
    $display("FIGURE literal_permille %0d", permille);
    if (permille < 300 || permille > 340) fail($sformatf("literal shift rate %0d permille is outside 300 to 340", permille));
  endtask

  task automatic halt_case(input string name, input int shortest);
    int halt_clocks;
    set_formatter(shortest, 8, 0);
    prepare_case(name, 1'b1);
    if (!halt_expected || halt_limit == 0) fail($sformatf("case %s enables no halt or has no fail", name));
    start_run(1'b0);
    while (!run_halted) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail($sformatf("case %s: no halt", name));
    end
    finish_case();
    if (!fail_edge_seen) fail($sformatf("case %s: halted with no failing word sent", name));
    if (shifts_seen < halt_limit) fail($sformatf("case %s: halted after %0d shifts, before the failing shift %0d", name, shifts_seen, halt_limit - 1));
    halt_clocks = int'(last_shift_edge + 1 - fail_edge);
    if (halt_clocks < 0) halt_clocks = 0;
    $display("case %s: fail of slice %0d shift %0d sampled at edge %0d after %0d shifts while %s, last shift launched at edge %0d, halt_clocks %0d",
             name, fail_slice, fail_shift, fail_edge, fail_shifts_made, fail_state, last_shift_edge, halt_clocks);
    if (halt_clocks > HALT_LIMIT) fail($sformatf("case %s: shifts went on %0d clocks after the fail", name, halt_clocks));
    if (halt_clocks > halt_worst) halt_worst = halt_clocks;
    if (fail_state == "shifting") halt_states[0] = 1'b1;
    if (fail_state == "stalled") halt_states[1] = 1'b1;
    if (fail_state == "capture step") halt_states[2] = 1'b1;
  endtask

  task automatic test_halt();
    halt_worst = 0;
    halt_states = 3'b000;
    for (int index = 0; index <= 11; index++) begin
      light_checks = index > 0;
      halt_case($sformatf("halt_%0d", index), index == 9 ? 8 : 1);
    end
    light_checks = 1'b0;

    // halt enabled, fails only on disabled chains or in a slice without halt
    set_formatter(1, 8, 0);
    run_file_case("disable_quiet", 1'b0);
    if (halt_expected || run_halted) fail("case disable_quiet halted");
    flush_strip(1'b0);
    if (run_halted) fail("run_halted still high after the flush");
    if (halt_states != 3'b111) fail($sformatf("halt run met fails while shifting %0d, stalled %0d, in a capture step %0d", halt_states[0], halt_states[1], halt_states[2]));
    $display("FIGURE halt_clocks %0d", halt_worst);
  endtask

  task automatic test_starve();
    set_formatter(1, 8, 1);
    run_file_case("starve", 1'b0);
    if (pause_total == 0) fail("case starve has no pause");
    $display("starve: longest stall %0d clocks, fewest shifts left after a stall %0d", stall_longest, stall_fewest_left);
    if (stall_longest < 50) fail("case starve: the pauses did not stall the strip");
    if (stall_fewest_left < 1 || stall_fewest_left > 3) fail($sformatf("case starve: no stall with 1 to 3 shifts left (fewest %0d)", stall_fewest_left));
  endtask

  task automatic test_signature();
    int rises;
    int records;
    set_formatter(1, 8, 1);
    prepare_case("signature", 1'b1);
    for (int slice = 0; slice < 8; slice++) begin
      if (!signature_mode[slice]) fail($sformatf("case signature: slice %0d not in signature mode", slice));
      if (record_count[slice] != 0) fail("case signature: records expected in signature mode");
    end
    start_run(1'b1);
    finish_case();

    // seed reload
    apb_write(slice_address(4, SLICE_MISR_SEED), 32'h1357_9BDF);
    apb_write(slice_address(4, SLICE_COMMAND), 32'h2);
    apb_expect(slice_address(4, SLICE_MISR), 32'h1357_9BDF, "MISR after load_seed");
    apb_expect(slice_address(3, SLICE_MISR), misr_expected[3], "MISR of a slice without load_seed");

    // CTRL written to compare mode during a signature run, whose expected
    // stream stays empty until long after the write
    prepare_case("signature_switch", 1'b1);
    if (pause_total != 8) fail($sformatf("case signature_switch has %0d pauses", pause_total));
    for (int slice = 0; slice < 8; slice++) begin
      if (!signature_mode[slice]) fail($sformatf("case signature_switch: slice %0d not in signature mode", slice));
    end
    rises = busy_rises;
    start_run(1'b0);
    while (shifts_seen < pause_shifts[0]) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail("signature: stuck before the CTRL write");
    end
    apb_write(broadcast_address(SLICE_CTRL), 32'd0);
    wait_bounded_end(rises);
    finish_case();
    apb_expect(broadcast_address(SLICE_CTRL), 32'd0, "CTRL written during the signature run");

    // the next run compares, also after CTRL is written back to signature
    // mode halfway through it
    for (int slice = 0; slice < 8; slice++) signature_mode[slice] = 1'b0;
    prepare_case("signature_next", 1'b1);
    records = 0;
    for (int slice = 0; slice < 8; slice++) records += record_count[slice];
    if (records == 0) fail("case signature_next makes no record");
    rises = busy_rises;
    start_run(1'b0);
    while (shifts_seen < shift_total / 2) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail("signature: stuck before the second CTRL write");
    end
    apb_write(broadcast_address(SLICE_CTRL), 32'h1);
    wait_bounded_end(rises);
    finish_case();
    apb_expect(broadcast_address(SLICE_CTRL), 32'h1, "CTRL written during the compare run");
  endtask

  task automatic test_backpressure();
    set_formatter(8, 8, 2);
    run_file_case("backpressure", 1'b0);
    $display("backpressure: longest stall %0d clocks", stall_longest);
    if (stall_longest < 50) fail("case backpressure: the fail buffers never held the strip");
  endtask

  task automatic test_restart();
    logic [31:0] status;
    logic [31:0] step [16];
    logic [31:0] changed [2];
    logic [31:0] loops [2];
    int count_leads [11];
    int loop_leads [5];
    int quiet_clocks;
    int idle_reads;
    int flushing_reads;
    changed = '{32'h0000_003B, 32'h0000_0013};
    loops = '{32'h0001_0101, 32'h0001_0000};
    count_leads = '{-5, -4, -3, -2, -1, 7, 15, 23, 31, 39, 47};
    loop_leads = '{-5, 39, 48, 57, 66};
    set_formatter(1, 8, 1);
    prepare_case("restart_a", 1'b1);
    if (!halt_expected) fail("case restart_a does not halt");
    start_run(1'b0);
    while (!run_halted) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail("restart: no halt");
    end
    finish_case();

    // a start while halted is ignored
    start_asks++;
    wait_core(30);
    if (run_busy || !run_halted) fail("a start while halted changed the state");
    apb_read(TOP_STATUS, status);
    if (!status[5] || !status[1]) fail($sformatf("STATUS %08x after a start while halted", status));
    apb_write(TOP_COMMAND, 32'h4);
    apb_read(TOP_STATUS, status);
    if (status[5]) fail("start_ignored survived CLEAR_ERRORS");

    // fresh run after a flush by pat_source_ready, cut by a flush while shifting
    send_enable = 1'b0;
    flush_strip(1'b1);
    if (run_halted) fail("run_halted high after the flush");
    gap_permille = 300;
    prepare_case("restart_b", 1'b1);
    start_run(1'b0);
    while (shifts_seen < 120) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail("restart: stuck before the flush");
    end
    $display("restart: flush at shift %0d of %0d", shifts_seen, shift_total);
    relaxed = 1'b1;
    flush_strip(1'b0);
    quiet_clocks = 0;
    while (quiet_clocks < 50) begin
      @(posedge core_clk);
      if (fail_valid) quiet_clocks = 0;
      else quiet_clocks++;
    end
    relaxed = 1'b0;
    if (run_busy) fail("run_busy high after the flush");

    // the same case whole, with no error left by the dropped unload words
    run_file_case("restart_b", 1'b1);
    gap_permille = 0;

    // status reads meeting a flush by pat_source_ready at 16 phases
    // A slice counts as idle only while its link is up, so no read may show
    // idle without link up, whichever slice pair it samples first.
    send_enable = 1'b0;
    idle_reads = 0;
    flushing_reads = 0;
    for (int phase = 0; phase < 16; phase++) begin
      fork
        begin
          apb_read(broadcast_address(SLICE_STATUS), status);
        end
        begin
          @(posedge apb_psel);
          wait_core(phase);
          source_ready_level = 1'b0;
        end
      join
      if (status[0] && !status[3]) fail($sformatf("phase %0d: slice STATUS %08x shows idle without link up", phase, status));
      if (status[2:1] != 2'd0 || status[31:4] != '0) fail($sformatf("phase %0d: slice STATUS %08x during a flush", phase, status));
      if (status[0]) idle_reads++;
      else flushing_reads++;
      wait_core(8);
      source_ready_level = 1'b1;
      wait_link(1'b1, 400, "after a flush by pat_source_ready");
    end
    $display("restart: %0d status reads before the flush, %0d after", idle_reads, flushing_reads);
    if (idle_reads == 0 || flushing_reads == 0) fail("restart: the status reads did not span the flush");

    // step count, loop range, passes and step mask written around the start
    // and during a run
    set_formatter(1, 8, 0);
    apb_write(broadcast_address(SLICE_CTRL), 32'd0);
    for (int slice = 0; slice < 8; slice++) begin
      signature_mode[slice] = 1'b0;
      halt_enable[slice] = 1'b0;
    end
    for (int index = 0; index < 16; index++) step[index] = 32'd0;
    foreach (table_known[index]) table_known[index] = 1'b0;
    step[0] = 32'h0000_0027;
    step[1] = 32'h0031_0004;
    foreach (count_leads[point]) begin
      foreach (changed[value]) begin
        table_case("table_count", step, 0, 0, 1, 0);
        table_run(SLICE_STEP, changed[value], count_leads[point], 1);
      end
    end
    step[0] = 32'h0000_0004;
    step[1] = 32'h0031_0001;
    foreach (loop_leads[point]) begin
      foreach (loops[value]) begin
        table_case("table_loop", step, 0, 1, 1, 9);
        table_run(SLICE_LOOP, loops[value], loop_leads[point], 1);
      end
    end
    table_case("table_passes", step, 0, 1, 1, 9);
    table_run(SLICE_PASSES, 32'd2, -5, 1);
    table_case("table_passes", step, 0, 1, 1, 9);
    table_run(SLICE_PASSES, 32'd2, 44, 1);
    step[0] = 32'h0000_0001;
    step[1] = 32'h0061_0005;
    table_case("table_mask", step, 0, 1, 1, 200);
    table_run(SLICE_STEP + 12'h004, 32'h0041_0005, 203, 5);

    // The next run keeps the mask in force. The new mask written at idle
    // reads back before the start and acts in the run after it.
    table_case("table_mask_next", step, 0, 1, 1, 200);
    table_run(SLICE_STEP, 32'd0, 0, 0);
    step[1] = 32'h0041_0005;
    table_case("table_mask_idle", step, 0, 1, 1, 200);
    for (int slice = 0; slice < 8; slice++) begin
      apb_expect(slice_address(slice, SLICE_STEP + 12'h004), step[1], $sformatf("slice %0d STEP[1] written at idle", slice));
    end
    table_run(SLICE_STEP, 32'd0, 0, 0);
  endtask

  task automatic wait_bounded_end(input int rises);
    longint bound;
    string state;
    bound = COUNT_CLOCKS + 3 * advance_total + END_CLOCKS;
    while (busy_rises == rises || run_busy) begin
      @(posedge core_clk);
      state = busy_rises == rises ? "not yet high" : "still high";
      if (clock - start_requested > bound) fail($sformatf("case %s: run_busy %s %0d clocks after run_start, after %0d of %0d advances",
                                                          case_name, state, bound, advance_pointer, advance_total));
    end
  endtask

  function automatic int table_index(input logic [11:0] offset);
    if (offset == SLICE_LOOP) return 16;
    if (offset == SLICE_PASSES) return 17;
    return int'(offset - SLICE_STEP) / 4;
  endfunction

  // Broadcast write of a table register unless it holds the value already.
  task automatic table_write(input logic [11:0] offset, input logic [31:0] value);
    if (!table_known[table_index(offset)] || table_written[table_index(offset)] != value) apb_write(broadcast_address(offset), value);
    table_written[table_index(offset)] = value;
    table_known[table_index(offset)] = 1'b1;
  endtask

  // A run on one FILL0 word of 65,536 slices in every stream, so data never
  // runs short and the strip never stalls for it.
  task automatic table_case(input string name, input logic [31:0] step [16], input int first, input int last, input int final_step, input int passes);
    prepare_case(name, 1'b0);
    light_checks = 1'b1;
    brief_checks = 1'b1;
    for (int index = 0; index <= final_step; index++) table_write(SLICE_STEP + 12'(4 * index), step[index]);
    table_write(SLICE_LOOP, {12'd0, 4'(final_step), 4'd0, 4'(last), 4'd0, 4'(first)});
    table_write(SLICE_PASSES, 32'(passes));
    for (int lane = 0; lane < 8; lane++) begin
      for (int stream = 0; stream < 3; stream++) stream_word[3 * lane + stream][0] = {2'd1, 46'd0, 16'hFFFF};
    end
    for (int stream = 0; stream < 24; stream++) begin
      stream_count[stream] = 1;
      stream_slices[stream] = slices_of(stream, 1);
    end
  endtask

  // Advance codes of the table held in STEP, LOOP and PASSES.
  task automatic expand_table(input logic [31:0] registers [18]);
    logic [31:0] step [16];
    for (int index = 0; index < 16; index++) step[index] = registers[index];
    expand_steps(step, int'(registers[16][3:0]), int'(registers[16][11:8]), int'(registers[16][19:16]), int'(registers[17][23:0]));
  endtask

  // Start by run_start with the first write placed `lead` clocks from it,
  // counted as E - r: E is the first core edge after the write's setup edge,
  // r the clock in which run_start is high. The write is taken at a lead of
  // -4 or less and ignored from -2 on, and at -3 the run may follow either
  // table. A write posted at an APB edge has its setup edge one APB clock
  // later, so the write waits whole APB clocks and the start the rest.
  // Further writes alternate between the old value and the new one, each
  // meeting the steps at another phase, and the last writes the new one.
  task automatic table_run(input logic [11:0] offset_written, input logic [31:0] value, input int lead, input int writes);
    logic [31:0] in_force [18];
    logic [31:0] first_table [18];
    logic [31:0] written;
    logic [31:0] expected;
    longint setup_clock [8];
    int index;
    int lead_seen;
    int shifts;
    int apb_clocks;
    int rises;
    bit either;
    string outcome;
    string note;
    if (writes > 8) fail("table_run takes at most 8 writes");
    index = table_index(offset_written);
    in_force = table_written;
    first_table = table_written;
    first_table[index] = (writes - 1) % 2 == 0 ? value : in_force[index];
    either = writes > 0 && lead == -3;

    // expected advances
    if (either) begin
      expand_table(in_force);
      for (int advance = 0; advance < advance_total; advance++) step_other[advance] = step_code[advance];
      other_total = advance_total;
      shifts = shifts_of_steps();
      expand_table(first_table);
    end else begin
      expand_table(writes > 0 && lead <= -4 ? first_table : in_force);
      shifts = 0;
    end
    shift_total = shifts_of_steps();
    if (shifts < shift_total) shifts = shift_total;
    for (int lane = 0; lane < 8; lane++) begin
      for (int shift = 0; shift < shifts; shift++) begin
        load_word[lane][shift] = '0;
        unload_word[lane][shift] = '0;
        shift_fails[lane][shift] = 1'b0;
      end
    end

    wait_link(1'b1, 400, {"before the start of case ", case_name});
    wait_all_idle({"start of case ", case_name});
    rises = busy_rises;
    apb_clocks = lead > 10 ? (lead + 9) / 10 - 1 : 0;
    @(posedge apb_clk);
    run_active = 1'b1;
    last_progress = clock;
    fork
      begin
        wait_core(10 * (apb_clocks + 1) + 1 - lead);
        start_requested = clock;
        start_asks++;
      end
      begin
        repeat (apb_clocks) @(posedge apb_clk);
        for (int count = writes - 1; count >= 0; count--) begin
          apb_write(broadcast_address(offset_written), count % 2 == 0 ? value : in_force[index]);
          setup_clock[count] = apb_setup_clock;
        end
      end
    join
    wait_bounded_end(rises);
    finish_case();
    light_checks = 1'b0;
    brief_checks = 1'b0;
    if (busy_rises != rises + 1) fail($sformatf("case %s: run_busy rose %0d times", case_name, busy_rises - rises));
    if (writes == 0) begin
      $display("restart: case %s, %0d advances", case_name, advance_pointer);
      return;
    end

    // The first write must meet the start as placed. Every write after the
    // start must reach the slices (cfg_req high in clock E + 6 at the
    // latest) four clocks or more before the last advance shows at the
    // ports, so that the run ignores it.
    for (int count = writes - 1; count >= 0; count--) begin
      lead_seen = int'(setup_clock[count] + 1 - start_clock);
      if (count == writes - 1 && lead_seen != lead) fail($sformatf("case %s: write at E - r = %0d, placed at %0d", case_name, lead_seen, lead));
      if (count < writes - 1 && lead_seen < -2) fail($sformatf("case %s: write %0d at E - r = %0d, before the run", case_name, writes - 1 - count, lead_seen));
      if (lead_seen >= -2 && setup_clock[count] + 1 + 6 + 4 > last_visible_clock - 1) fail($sformatf("case %s: write at E - r = %0d too close to the last advance, shown in clock %0d",
                                                                                                  case_name, lead_seen, last_visible_clock - 1));
    end

    // Read-back of the table in force. Writes that meet the start are read
    // back in every slice, later ones in the slices at the two ends of the
    // configuration bus.
    written = first_table[index];
    if (lead <= -4 || (either && !other_followed)) expected = written;
    else expected = in_force[index];
    for (int slice = 0; slice < 8; slice += lead <= 0 ? 1 : 7) begin
      apb_expect(slice_address(slice, offset_written), expected, $sformatf("case %s slice %0d, write at E - r = %0d", case_name, slice, lead));
    end
    table_written[index] = expected;
    if (expected == written && written != in_force[index]) outcome = "taken";
    else outcome = "ignored";
    note = "";
    if (either) note = ", either allowed";
    $display("restart: case %s, %03x written %0d times with %08x, the first at E - r = %0d, %s%s, %0d advances", case_name, offset_written, writes, value,
             lead, outcome, note, advance_pointer);
  endtask

  task automatic core_reset_pulse(input int clocks);
    @(posedge core_clk);
    core_reset_asserted = 1'b1;
    wait_core(clocks);
    core_reset_asserted = 1'b0;
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    logic [63:0] sticky;
    set_formatter(1, 8, 1);
    run_file_case("reset_core_a", 1'b0);
    if (halt_expected) fail("case reset_core_a must not halt");

    // the same case again, stopped by a core reset halfway
    prepare_case("reset_core_a", 1'b1);
    start_run(1'b0);
    while (shifts_seen < 24) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail("reset_core: stuck before the reset");
    end
    sticky = '0;
    for (int slice = 0; slice < 8; slice++) sticky = sticky | sticky_expected[slice];
    apb_read(broadcast_address(SLICE_STICKY_LO), data);
    if (data == 32'd0 || (data & ~sticky[31:0]) != 32'd0) fail($sformatf("STICKY_LO of all slices %08x before the core reset, expected bits of %08x", data, sticky[31:0]));
    apb_read(broadcast_address(SLICE_STICKY_HI), data);
    if ((data & ~sticky[63:32]) != 32'd0) fail($sformatf("STICKY_HI of all slices %08x before the core reset, expected bits of %08x", data, sticky[63:32]));
    if (shifts_seen >= shift_total - 20) fail("reset_core: the run ended before the core reset");
    for (int slice = 0; slice < 8; slice += 7) begin
      apb_expect(slice_address(slice, SLICE_DISABLE_LO), written_value(slice, SLICE_DISABLE_LO, 32'd0), "DISABLE_LO before the core reset");
      apb_expect(slice_address(slice, SLICE_DISABLE_HI), written_value(slice, SLICE_DISABLE_HI, 32'd0), "DISABLE_HI before the core reset");
    end
    $display("reset_core: core reset at shift %0d of %0d", shifts_seen, shift_total);
    fault_at_release = 1'b1;
    @(posedge core_clk);
    core_reset_asserted = 1'b1;
    send_enable = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      signature_mode[slice] = 1'b0;
      halt_enable[slice] = 1'b0;
    end
    wait_core(4);
    run_active = 1'b0;
    wait_core(2 * RESET_SETTLE);

    // accesses during core reset
    apb_transfer(1'b0, TOP_ID, 32'd0, 4'h0, data, error);
    if (!error || data != 32'd0) fail($sformatf("read during core reset: apb_pslverr %0d data %08x", error, data));
    apb_transfer(1'b1, slice_address(2, SLICE_LOOP), 32'h0003_0201, 4'hF, data, error);
    if (!error) fail("write during core reset ended without apb_pslverr");
    apb_transfer(1'b0, slice_address(5, SLICE_MISR_POLY), 32'd0, 4'h0, data, error);
    if (!error || data != 32'd0) fail($sformatf("slice read during core reset: apb_pslverr %0d data %08x", error, data));
    wait_core(10);

    // word and start in the first clock after the release
    @(posedge core_clk);
    core_reset_asserted = 1'b0;
    wait_core(4);
    fault_at_release = 1'b0;
    wait_link(1'b1, 400, "after the core reset");
    wait_full_credits("after the core reset");
    if (run_busy) fail("the start in the first clock after the reset was taken");
    apb_read(TOP_STATUS, data);
    if ((data & ~32'h20) != 32'h1C) fail($sformatf("STATUS %08x after the start at release", data));
    $display("reset_core: start in the first clocks after the reset ignored, start_ignored %0d", data[5]);
    apb_expect(broadcast_address(SLICE_STATUS), 32'h9, "status of all slices after the core reset");
    apb_expect(broadcast_address(SLICE_STICKY_LO), 32'd0, "sticky after the core reset");
    apb_expect(broadcast_address(SLICE_STICKY_HI), 32'd0, "sticky after the core reset");
    apb_expect(broadcast_address(SLICE_CTRL), 32'd0, "CTRL after the core reset");
    apb_expect(broadcast_address(SLICE_DISABLE_LO), 32'd0, "DISABLE_LO after the core reset");
    apb_expect(broadcast_address(SLICE_DISABLE_HI), 32'd0, "DISABLE_HI after the core reset");
    apb_expect(slice_address(2, SLICE_LOOP), 32'd0, "LOOP written during the core reset");
    apb_expect(slice_address(5, SLICE_MISR_POLY), POLY_RESET, "MISR_POLY after the core reset");
    apb_expect(TOP_TEST_CYCLE, 32'd0, "TEST_CYCLE after the core reset");
    apb_write(TOP_COMMAND, 32'h4);

    run_file_case("reset_core_b", 1'b1);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] step_value;
    bit error;
    bit write_error;
    int written;
    int reads;
    set_formatter(1, 8, 1);
    prepare_case("reset_apb", 1'b1);
    start_run(1'b0);

    // value of a step that the case wrote to slice 3
    step_value = 32'd0;
    for (int line = 0; line < register_writes; line++) begin
      if ((register_write[line][47:44] == 4'd4 || register_write[line][47:44] == 4'hF) && register_write[line][43:32] == SLICE_STEP) step_value = register_write[line][31:0];
    end
    while (shifts_seen < 100) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail("reset_apb: stuck");
    end

    // APB reset in the middle of a read
    fork
      begin
        apb_transfer(1'b0, slice_address(3, SLICE_PASSES), 32'd0, 4'h0, data, error);
      end
      begin
        repeat (3) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
      end
    join
    if (!apb_abort) fail("the APB reset did not meet the read");
    repeat (6) @(posedge apb_clk);
    #2.0;
    apb_rst_n = 1'b1;
    apb_transfer(1'b0, slice_address(3, SLICE_STEP), 32'd0, 4'h0, data, error);
    if (error || data != step_value) fail($sformatf("first read after the APB reset: apb_pslverr %0d data %08x, expected %08x", error, data, step_value));
    apb_expect(TOP_ID, ID_VALUE, "ID after the APB reset");

    // APB reset in the middle of a write
    fork
      begin
        apb_transfer(1'b1, slice_address(6, SLICE_MISR_SEED), 32'hA5A5_0001, 4'hF, data, error);
      end
      begin
        repeat (2) @(posedge apb_clk);
        #2.0;
        apb_rst_n = 1'b0;
      end
    join
    repeat (5) @(posedge apb_clk);
    #2.0;
    apb_rst_n = 1'b1;
    apb_transfer(1'b0, slice_address(6, SLICE_MISR_SEED), 32'd0, 4'h0, data, error);
    if (error || (data != 32'hA5A5_0001 && data != misr_seed_of(6))) fail($sformatf("seed after an interrupted write: %08x", data));
    apb_write(slice_address(6, SLICE_MISR_SEED), misr_seed_of(6));

    // APB reset between accesses, then a read of a disable in its first clock
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (5) @(posedge apb_clk);
    #2.0;
    apb_rst_n = 1'b1;
    apb_transfer(1'b0, slice_address(5, SLICE_DISABLE_HI), 32'd0, 4'h0, data, error);
    if (error || data != written_value(5, SLICE_DISABLE_HI, 32'd0)) fail($sformatf("DISABLE_HI read first after the APB reset: apb_pslverr %0d data %08x, expected %08x", error, data, written_value(5, SLICE_DISABLE_HI, 32'd0)));
    apb_expect(broadcast_address(SLICE_DISABLE_LO), disable_or(SLICE_DISABLE_LO), "DISABLE_LO of all slices after the APB resets");
    if (!run_busy && shifts_seen == 0) fail("reset_apb: run stopped by the APB reset");
    finish_case();

    // APB reset at idle, then a write of a disable in its first clock
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (5) @(posedge apb_clk);
    #2.0;
    apb_rst_n = 1'b1;
    apb_transfer(1'b1, slice_address(1, SLICE_DISABLE_LO), 32'h3C3C_5A5A, 4'hF, data, error);
    if (error) fail("DISABLE_LO write first after the APB reset ended with apb_pslverr");
    apb_expect(slice_address(1, SLICE_DISABLE_LO), 32'h3C3C_5A5A, "DISABLE_LO written first after the APB reset");
    apb_expect(slice_address(1, SLICE_DISABLE_HI), written_value(1, SLICE_DISABLE_HI, 32'd0), "DISABLE_HI after the APB reset at idle");

    // load_seed, START and FLUSH cut by an APB reset
    cut_seed_run();
    foreach (CUT_NS[cut]) cut_start_run(CUT_NS[cut]);
    foreach (CUT_NS[cut]) cut_flush(CUT_NS[cut]);

    // writes meeting a short core reset at several phases
    send_enable = 1'b0;
    for (int phase = 0; phase < 6; phase++) begin
      fork
        begin
          apb_transfer(1'b1, slice_address(2, SLICE_PASSES), 32'h0000_1000 + phase, 4'hF, data, write_error);
        end
        begin
          #(3.0 + 11.0 * phase);
          core_reset_pulse(5);
        end
      join
      wait_core(40);
      apb_transfer(1'b0, slice_address(2, SLICE_PASSES), 32'd0, 4'h0, data, error);
      if (error) fail("read after the core reset ended with apb_pslverr");
      if (data != 32'd0 && data != 32'h0000_1000 + phase) fail($sformatf("phase %0d: PASSES %08x", phase, data));
      if (write_error && data != 32'd0) fail($sformatf("phase %0d: write with apb_pslverr took effect", phase));
      $display("reset_apb: phase %0d write ended %s, PASSES %08x", phase, write_error ? "with error" : "without error", data);
    end

    // reads meeting a core reset
    for (int phase = 0; phase < 4; phase++) begin
      fork
        begin
          apb_transfer(1'b0, slice_address(2, SLICE_MISR_POLY), 32'd0, 4'h0, data, error);
        end
        begin
          #(5.0 + 17.0 * phase);
          core_reset_pulse(6);
        end
      join
      if (error && data != 32'd0) fail($sformatf("read with apb_pslverr returned %08x", data));
      if (!error && data != POLY_RESET) fail($sformatf("read meeting a core reset returned %08x", data));
    end

    // access in the first APB clock after a core reset
    written = 0;
    for (int round = 0; round < 3; round++) begin
      core_reset_pulse(6 + 3 * round);
      apb_transfer(1'b1, slice_address(7, SLICE_LOOP), 32'h0001_0000 + round, 4'hF, data, write_error);
      wait_core(40);
      apb_transfer(1'b0, slice_address(7, SLICE_LOOP), 32'd0, 4'h0, data, error);
      if (error) fail("read after the core reset ended with apb_pslverr");
      if (write_error && data != 32'd0) fail($sformatf("write after the core reset ended with apb_pslverr but took effect: %08x", data));
      if (!write_error && data != 32'h0001_0000 + round) fail($sformatf("write after the core reset ended without error but LOOP reads %08x", data));
      if (!write_error) written++;
    end
    $display("reset_apb: %0d of 3 writes right after a core reset were performed", written);

    // disable access in the first APB clock after a core reset, at ten
    // phases of the release
    reads = 0;
    written = 0;
    for (int round = 0; round < 10; round++) begin
      apb_write(slice_address(7, SLICE_DISABLE_LO), 32'hC3A5_0000 + round);
      apb_expect(slice_address(7, SLICE_DISABLE_LO), 32'hC3A5_0000 + round, "DISABLE_LO before the core reset");
      core_reset_pulse(6 + round);
      apb_transfer(1'b0, slice_address(7, SLICE_DISABLE_LO), 32'd0, 4'h0, data, error);
      if (data != 32'd0) fail($sformatf("round %0d: DISABLE_LO read first after the core reset gave %08x, apb_pslverr %0d", round, data, error));
      if (!error) reads++;
      core_reset_pulse(6 + round);
      apb_transfer(1'b1, slice_address(0, SLICE_DISABLE_HI), 32'h0F00_0001 << round, 4'hF, data, write_error);
      wait_core(40);
      apb_transfer(1'b0, slice_address(0, SLICE_DISABLE_HI), 32'd0, 4'h0, data, error);
      if (error) fail("read after the core reset ended with apb_pslverr");
      if (write_error && data != 32'd0) fail($sformatf("round %0d: DISABLE_HI write after the core reset ended with apb_pslverr but took effect: %08x", round, data));
      if (!write_error && data != 32'h0F00_0001 << round) fail($sformatf("round %0d: DISABLE_HI write after the core reset ended without error but reads %08x", round, data));
      if (!write_error) written++;
    end
    $display("reset_apb: %0d of 10 disable reads and %0d of 10 disable writes right after a core reset were performed", reads, written);
    if (reads == 0 || written == 0) fail("reset_apb: no disable access right after a core reset was performed");
    wait_link(1'b1, 400, "after the core resets");
    wait_full_credits("after the core resets");
    apb_expect(TOP_STATUS, 32'h1C, "STATUS after the core resets");
  endtask

  // The reset falls `cut_ns` after the edge at which the APB slave takes the
  // write, and the master drops apb_psel. By then the core has performed the
  // write, so it must take effect exactly once.
  task automatic cut_write(input logic [15:0] address, input logic [31:0] data, input real cut_ns, output longint setup_clock);
    logic [31:0] read_data;
    bit error;
    fork
      begin
        apb_transfer(1'b1, address, data, 4'hF, read_data, error);
      end
      begin
        @(posedge apb_psel);
        @(posedge apb_clk);
        #(cut_ns);
        apb_rst_n = 1'b0;
      end
    join
    setup_clock = apb_setup_clock;
    if (!apb_abort) fail($sformatf("the APB reset %0.1f ns after the setup edge did not meet the write to %04x", cut_ns, address));
    repeat (4) @(posedge apb_clk);
    #2.0;
    apb_rst_n = 1'b1;
  endtask

  task automatic cut_start_run(input real cut_ns);
    logic [31:0] step [16];
    logic [31:0] status;
    longint setup_clock;
    int rises;
    prepare_case("cut_start", 1'b0);
    light_checks = 1'b1;
    for (int index = 0; index < 16; index++) step[index] = 32'd0;
    step[0] = 32'h0091_003B;
    apb_write(broadcast_address(SLICE_STEP), step[0]);
    apb_write(broadcast_address(SLICE_LOOP), 32'd0);
    apb_write(broadcast_address(SLICE_PASSES), 32'd0);
    apb_write(TOP_COMMAND, 32'h4);
    expand_steps(step, 0, 0, 0, 0);
    wait_link(1'b1, 400, "before the cut START");
    wait_all_idle("before the cut START");
    rises = busy_rises;
    @(posedge core_clk);
    run_active = 1'b1;
    last_progress = clock;
    cut_write(TOP_COMMAND, 32'h1, cut_ns, setup_clock);
    apb_read(TOP_STATUS, status);
    if (status[5]) fail($sformatf("START cut %0.1f ns after its setup edge: STATUS %08x shows start_ignored, so the write was performed again", cut_ns, status));
    finish_case();
    light_checks = 1'b0;
    if (busy_rises != rises + 1) fail($sformatf("START cut %0.1f ns after its setup edge: run_busy rose %0d times", cut_ns, busy_rises - rises));
    $display("reset_apb: START cut %0.1f ns after its setup edge started one run of %0d advances, start_ignored 0", cut_ns, advance_pointer);
  endtask

  task automatic cut_flush(input real cut_ns);
    longint setup_clock;
    int falls;
    send_enable = 1'b0;
    wait_full_credits("before the cut FLUSH");
    falls = ready_falls;
    flushing = 1'b1;
    cut_write(TOP_COMMAND, 32'h2, cut_ns, setup_clock);
    wait_link(1'b1, 400, "after the cut FLUSH");
    wait_core(100);
    flushing = 1'b0;
    if (ready_falls != falls + 1) fail($sformatf("FLUSH cut %0.1f ns after its setup edge took pat_engine_ready low %0d times", cut_ns, ready_falls - falls));
    wait_full_credits("after the cut FLUSH");
    $display("reset_apb: FLUSH cut %0.1f ns after its setup edge took pat_engine_ready low once", cut_ns);
  endtask

  // A load_seed to every slice in the middle of a signature run, cut by an
  // APB reset. The MISR must hold every word from one word on, and that
  // word must be sampled within SEED_EDGES of the setup edge: the write is
  // issued three or four clocks after that edge and reaches every slice
  // within four more. A write performed again in each clock of the
  // responder's reset moves the word by more than ten clocks.
  task automatic cut_seed_run();
    logic [31:0] data;
    longint setup_clock;
    longint sample_edge;
    int word;
    set_formatter(3, 3, 0);
    prepare_case("reset_apb_seed", 1'b1);
    load_seeded("reset_apb_seed");
    light_checks = 1'b1;
    for (int slice = 0; slice < 8; slice++) unload_driven[slice] = 0;
    start_run(1'b0);
    while (shifts_seen < shift_total / 3) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail("reset_apb: stuck before the load_seed");
    end
    cut_write(broadcast_address(SLICE_COMMAND), 32'h2, CUT_NS[1], setup_clock);
    finish_case();
    light_checks = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      apb_read(slice_address(slice, SLICE_MISR), data);
      word = -1;
      for (int index = 0; index <= shift_total; index++) begin
        if (seeded_misr[slice][index] == data) word = index;
      end
      if (word < 0 || word >= shift_total) fail($sformatf("slice %0d: MISR %08x after a load_seed cut by an APB reset fits no load_seed within the run", slice, data));
      sample_edge = unload_clock[slice][word] + 1;
      $display("reset_apb: slice %0d MISR %08x holds the words from %0d on, the first sampled %0d clocks after the setup edge of the cut load_seed",
               slice, data, word, sample_edge - setup_clock);
      if (sample_edge - setup_clock < SEED_EDGES[0] || sample_edge - setup_clock > SEED_EDGES[1])
        fail($sformatf("slice %0d: the MISR leaves out the words sampled up to %0d clocks after the setup edge of the cut load_seed, outside %0d to %0d",
                       slice, sample_edge - 1 - setup_clock, SEED_EDGES[0], SEED_EDGES[1]));
    end
  endtask

  function automatic logic [31:0] misr_seed_of(input int slice);
    logic [31:0] value;
    value = SEED_RESET;
    for (int line = 0; line < register_writes; line++) begin
      if ((int'(register_write[line][47:44]) == slice + 1 || register_write[line][47:44] == 4'hF) && register_write[line][43:32] == SLICE_MISR_SEED) value = register_write[line][31:0];
    end
    return value;
  endfunction

  function automatic logic [31:0] disable_or(input logic [11:0] offset);
    logic [31:0] value;
    value = 32'd0;
    for (int slice = 0; slice < 8; slice++) value = value | written_value(slice, offset, 32'd0);
    return value;
  endfunction

  // Value that the case's writes leave in a slice register.
  function automatic logic [31:0] written_value(input int slice, input logic [11:0] offset, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int line = 0; line < register_writes; line++) begin
      if ((int'(register_write[line][47:44]) == slice + 1 || register_write[line][47:44] == 4'hF) && register_write[line][43:32] == offset) value = register_write[line][31:0];
    end
    return value;
  endfunction

  // Advance codes of a step table, expanded as the sequencer runs it.
  task automatic expand_steps(input logic [31:0] step [16], input int first, input int last, input int final_step, input int passes);
    int order [$];
    logic [5:0] code;
    advance_total = 0;
    if (last < first || last > final_step) begin
      for (int index = 0; index <= final_step; index++) order.push_back(index);
    end else begin
      for (int index = 0; index < first; index++) order.push_back(index);
      for (int pass = 0; pass <= passes; pass++) begin
        for (int index = first; index <= last; index++) order.push_back(index);
      end
      for (int index = last + 1; index <= final_step; index++) order.push_back(index);
    end
    foreach (order[position]) begin
      case (step[order[position]][17:16])
        2'd0: code = 6'b110000;
        2'd1: code = {2'b00, step[order[position]][23:20]};
        default: code = 6'b100000;
      endcase
      for (int count = 0; count <= int'(step[order[position]][15:0]); count++) begin
        step_code[advance_total] = code;
        advance_total++;
      end
    end
  endtask

  task automatic sequencer_run(input logic [31:0] step [16], input logic [31:0] previous [16], input int first, input int last, input int final_step, input int passes);
    prepare_case("sequencer", 1'b0);
    light_checks = 1'b1;
    for (int index = 0; index < 16; index++) begin
      if (step[index] != previous[index]) apb_write(broadcast_address(SLICE_STEP + 12'(4 * index)), step[index]);
    end
    apb_write(broadcast_address(SLICE_LOOP), {12'd0, 4'(final_step), 4'd0, 4'(last), 4'd0, 4'(first)});
    apb_write(broadcast_address(SLICE_PASSES), 32'(passes));
    apb_write(broadcast_address(SLICE_MISR_SEED), 32'h600D_5EED ^ 32'(passes));
    for (int slice = 0; slice < 8; slice++) misr_expected[slice] = 32'h600D_5EED ^ 32'(passes);
    expand_steps(step, first, last, final_step, passes);
    start_run(1'b1);
    finish_case();
    light_checks = 1'b0;
  endtask

  task automatic run_script(input string name);
    string path;
    int line;
    logic [31:0] data;
    bit error;
    path = {case_folder, "/", name, "/apb.hex"};
    need_file(path);
    for (int index = 0; index < SCRIPT_DEPTH; index++) script_line[index] = {4'hF, 84'd0};
    $readmemh(path, script_line);
    relaxed = 1'b1;
    line = 0;
    while (script_line[line][87:84] != 4'hF) begin
      case (script_line[line][87:84])
        4'h1: begin
          apb_transfer(1'b1, script_line[line][79:64], script_line[line][63:32], script_line[line][83:80], data, error);
          if (error) fail($sformatf("%s line %0d: write to %04x ended with apb_pslverr", name, line, script_line[line][79:64]));
        end
        4'h2: begin
          apb_transfer(1'b0, script_line[line][79:64], 32'd0, 4'h0, data, error);
          if (error) fail($sformatf("%s line %0d: read of %04x ended with apb_pslverr", name, line, script_line[line][79:64]));
          if ((data & script_line[line][31:0]) != script_line[line][63:32]) fail($sformatf("%s line %0d: read of %04x gave %08x under mask %08x, expected %08x",
                                                                                              name, line, script_line[line][79:64], data, script_line[line][31:0], script_line[line][63:32]));
        end
        default: fail($sformatf("%s line %0d: unknown operation %x", name, line, script_line[line][87:84]));
      endcase
      line++;
      if (line == SCRIPT_DEPTH) fail($sformatf("%s has no end line", name));
    end
    wait_core(100);
    relaxed = 1'b0;
    $display("%s: %0d scripted accesses", name, line);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] step [16];
    logic [31:0] previous [16];
    logic [11:0] offset;
    bit error;
    int map_bits;

    // reset values of the last slice, which a broadcast read cannot show
    apb_expect(slice_address(7, SLICE_STATUS), 32'h9, "slice STATUS at idle");
    apb_expect(slice_address(7, SLICE_MISR_POLY), POLY_RESET, "MISR_POLY reset");
    apb_expect(slice_address(7, SLICE_MISR_SEED), SEED_RESET, "MISR_SEED reset");
    apb_expect(slice_address(7, SLICE_MISR), SEED_RESET, "MISR reset");

    run_script("registers");

    // map width
    apb_write(slice_address(5, SLICE_LOAD_MAP), 32'hFFFF_FFE0);
    apb_read(slice_address(5, SLICE_LOAD_MAP), data);
    if (data == 32'h20) map_bits = 6;
    else if (data == 32'h0) map_bits = 5;
    else fail($sformatf("LOAD_MAP[0] reads %08x after writing ffffffe0", data));
    $display("registers: map offsets of %0d bits", map_bits);

    // every step and the maps of one-hot index in slice 5
    for (int index = 0; index < 16; index++) begin
      offset = SLICE_STEP + 12'(4 * index);
      value = 32'h9E37_79B9 * (index + 1);
      apb_write(slice_address(5, offset), value);
      apb_expect(slice_address(5, offset), value & 32'h00F3_FFFF, "STEP write");
    end
    mask = map_bits == 6 ? 32'h3F : 32'h1F;
    for (int index = 0; index < 16; index++) begin
      offset = (index < 8 ? SLICE_LOAD_MAP : SLICE_UNLOAD_MAP) + 12'(4 * ((index % 8) < 6 ? 1 << (index % 8) : ((index % 8) == 6 ? 63 : 0)));
      value = 32'h7F4A_7C15 * (index + 3);
      apb_write(slice_address(5, offset), value);
      apb_read(slice_address(5, offset), data);
      if ((data & ~32'h20) != (value & mask & ~32'h20) || data[31:6] != 26'd0) fail($sformatf("map %03x reads %08x after writing %08x", offset, data, value));
    end
    apb_expect(slice_address(4, SLICE_UNLOAD_MAP + 12'h0FC), 32'd0, "UNLOAD_MAP of another slice");

    // partial strobes
    apb_write(slice_address(1, SLICE_PASSES), 32'h0000_0055);
    for (int strobe = 0; strobe < 15; strobe++) begin
      apb_transfer(1'b1, slice_address(1, SLICE_PASSES), 32'h00AA_AAAA, 4'(strobe), data, error);
      if (error) fail("partial write ended with apb_pslverr");
    end
    apb_expect(slice_address(1, SLICE_PASSES), 32'h0000_0055, "PASSES after partial writes");

    // aliases of unmapped offsets
    apb_read(slice_address(0, SLICE_UNLOAD_MAP), value);
    apb_write(slice_address(0, 12'h300), value ^ 32'h15);
    apb_expect(slice_address(0, SLICE_UNLOAD_MAP), value, "UNLOAD_MAP[0] after a write to offset 0x300");
    apb_read(slice_address(0, SLICE_STEP), value);
    apb_write(slice_address(0, 12'h080), value ^ 32'h15);
    apb_expect(slice_address(0, SLICE_STEP), value, "STEP[0] after a write to offset 0x080");

    // sequencer runs without data
    for (int index = 0; index < 16; index++) begin
      previous[index] = 32'hFFFF_FFFF;
      step[index] = 32'h0002_0000;
    end
    step[0] = 32'h0002_0002;
    step[1] = 32'h0051_0001;
    step[2] = 32'h0003_0000;
    step[3] = 32'h00A1_0000;
    step[4] = 32'h0001_0003;
    sequencer_run(step, previous, 1, 2, 4, 2);
    previous = step;
    step[0] = 32'h00F1_0000;
    step[1] = 32'h0002_0004;
    step[2] = 32'h0031_0002;
    sequencer_run(step, previous, 3, 1, 2, 5);
    previous = step;
    step[5] = 32'h0061_0001;
    sequencer_run(step, previous, 1, 5, 4, 1);

    // slice error bits
    apb_write(broadcast_address(SLICE_COMMAND), 32'h4);
    apb_expect(broadcast_address(SLICE_STATUS), 32'h9, "broadcast STATUS before the faults");
    wait_full_credits("before the error checks");

    // orphan in each slice alone
    for (int target = 0; target < 8; target++) begin
      orphan_slice = target;
      @(posedge core_clk);
      orphan_asks++;
      wait (orphan_done == orphan_asks);
      wait_core(8);
      for (int slice = 0; slice < 8; slice++) begin
        value = slice == target ? 32'h19 : 32'h9;
        apb_expect(slice_address(slice, SLICE_STATUS), value, $sformatf("slice %0d STATUS after an orphan in slice %0d", slice, target));
      end
      apb_write(slice_address(target, SLICE_COMMAND), 32'h4);
      apb_expect(broadcast_address(SLICE_STATUS), 32'h9, $sformatf("broadcast STATUS after clear_errors of slice %0d", target));
    end

    // faults in three slices at once
    fault_lane = 2;
    fault_stream = 2'd3;
    fault_data = 64'hFFFF_0000_FFFF_0000;
    @(posedge core_clk);
    fault_asks++;
    orphan_slice = 4;
    orphan_asks++;
    clear_case("overflow");
    stream_count[19] = CREDIT_LIMIT + 16;
    for (int index = 0; index < stream_count[19]; index++) stream_word[19][index] = 64'h4000_0000_0000_FFFF;
    credit_bypass = 19;
    @(posedge core_clk);
    case_serial++;
    @(posedge core_clk);
    send_enable = 1'b1;
    wait_core(300);
    send_enable = 1'b0;
    credit_bypass = -1;
    for (int slice = 0; slice < 8; slice++) begin
      value = 32'h9;
      if (slice == 2) value = value | 32'h40;
      if (slice == 4) value = value | 32'h10;
      if (slice == 6) value = value | 32'h20;
      apb_expect(slice_address(slice, SLICE_STATUS), value, $sformatf("slice %0d STATUS after the faults", slice));
    end
    apb_write(slice_address(2, SLICE_COMMAND), 32'h4);
    for (int slice = 0; slice < 8; slice++) begin
      value = 32'h9;
      if (slice == 4) value = value | 32'h10;
      if (slice == 6) value = value | 32'h20;
      apb_expect(slice_address(slice, SLICE_STATUS), value, $sformatf("slice %0d STATUS after clear_errors of slice 2", slice));
    end
    apb_write(broadcast_address(SLICE_COMMAND), 32'h4);
    apb_expect(broadcast_address(SLICE_STATUS), 32'h9, "broadcast STATUS after clear_errors");
    apb_expect(TOP_STATUS, 32'h1C, "top STATUS after the faults");
  endtask

  // Every FIFO is full once the controller has spent its credits and no
  // credit has come back for a while, because every stream still has words.
  task automatic wait_fifos_full(input string what);
    int quiet_clocks;
    int clocks;
    quiet_clocks = 0;
    clocks = 0;
    while (quiet_clocks < 24) begin
      @(posedge core_clk);
      clocks++;
      quiet_clocks++;
      if (pat_credit != '0) quiet_clocks = 0;
      for (int stream = 0; stream < 24; stream++) begin
        if (credit_held[stream] != 0) quiet_clocks = 0;
      end
      if (clocks > 2000) fail($sformatf("%s: the FIFOs never filled", what));
    end
    for (int stream = 0; stream < 24; stream++) begin
      if (word_sent[stream] >= stream_count[stream]) fail($sformatf("%s: lane %0d stream %0d sent all its words before its FIFO filled", what, stream / 3, stream % 3));
    end
  endtask

  // One word without a credit on one stream of every lane, into a full FIFO.
  task automatic overflow_all(input int stream);
    overflow_stream = stream;
    @(posedge core_clk);
    overflow_asks++;
    wait (overflow_done == overflow_asks);
    wait_core(8);
    for (int slice = 0; slice < 8; slice++) begin
      apb_expect(slice_address(slice, SLICE_STATUS), 32'h29, $sformatf("slice %0d STATUS after an overflow of stream %0d", slice, stream));
    end
    apb_write(broadcast_address(SLICE_COMMAND), 32'h4);
    apb_expect(broadcast_address(SLICE_STATUS), 32'h9, $sformatf("STATUS after the overflow of stream %0d was cleared", stream));
  endtask

  task automatic test_crossbar();
    set_formatter(1, 8, 0);

    // overflow of every stream, then the data behind it
    prepare_case("overflow", 1'b1);
    wait_fifos_full("overflow");
    for (int stream = 0; stream < 3; stream++) overflow_all(stream);
    start_run(1'b0);
    finish_case();

    // map walk, each case starving one lane in its last shifts
    light_checks = 1'b1;
    brief_checks = 1'b1;
    for (int index = 0; index < 8; index++) begin
      run_file_case($sformatf("crossbar_%0d", index), index % 2 == 1);
      if (pause_total != 1) fail($sformatf("case crossbar_%0d has %0d pauses", index, pause_total));
      $display("crossbar_%0d: longest stall %0d clocks with %0d shifts left", index, stall_longest, stall_fewest_left);
      if (stall_longest < 40) fail($sformatf("case crossbar_%0d: the pause did not stall the strip", index));
      if (stall_fewest_left != shift_total - pause_shifts[0]) fail($sformatf("case crossbar_%0d: stall with %0d shifts left, expected %0d", index, stall_fewest_left, shift_total - pause_shifts[0]));
    end
    light_checks = 1'b0;
    brief_checks = 1'b0;
  endtask

  // Unload map writes in a running strip. Each of the chains below fails
  // only while its map points 4 channels up, so the records show the first
  // and the last unload word that met each value. Every access here starts
  // at the same phase of core_clk and finds the handshake idle, so each map
  // write must reach the same unload word counted from its setup edge.
  task automatic live_map_run(input int target);
    int chains [4];
    logic [63:0] unload;
    logic [63:0] chain_bits;
    longint access_clock [4][2];
    longint delay [4][2];
    int first [4];
    int last [4];
    int records [4];
    int match;
    int shift;
    logic [127:0] data;
    string where;
    chains = '{0, 16, 17, 63};

    set_formatter(3, 3, 0);
    light_checks = 1'b1;
    brief_checks = 1'b1;
    prepare_case("live_maps", 1'b0);

    // load FILL0, expected one literal and a REPEAT, mask FILL0
    unload = '0;
    chain_bits = '0;
    foreach (chains[index]) begin
      unload[(chains[index] + LIVE_OFFSET) % 64] = 1'b1;
      chain_bits[chains[index]] = 1'b1;
    end
    for (int lane = 0; lane < 8; lane++) begin
      stream_word[3 * lane][0] = {2'd1, 46'd0, 16'(LIVE_SHIFTS - 1)};
      stream_word[3 * lane + 1][0] = {2'd3, 46'd0, 16'd0};
      stream_word[3 * lane + 1][1] = unload;
      stream_word[3 * lane + 1][2] = {2'd0, 46'd0, 16'(LIVE_SHIFTS - 2)};
      stream_word[3 * lane + 2][0] = {2'd1, 46'd0, 16'(LIVE_SHIFTS - 1)};
      for (int index = 0; index < LIVE_SHIFTS; index++) begin
        load_word[lane][index] = '0;
        unload_word[lane][index] = unload;
        shift_fails[lane][index] = 1'b0;
      end
      captured_count[lane] = 0;
    end
    for (int advance = 0; advance < LIVE_SHIFTS; advance++) step_code[advance] = 6'b110000;
    advance_total = LIVE_SHIFTS;
    shift_total = LIVE_SHIFTS;
    apb_write(broadcast_address(SLICE_STEP), 32'(LIVE_SHIFTS - 1));
    apb_write(broadcast_address(SLICE_LOOP), 32'd0);
    apb_write(broadcast_address(SLICE_PASSES), 32'd0);
    for (int stream = 0; stream < 24; stream++) stream_count[stream] = stream % 3 == 1 ? 3 : 1;
    for (int stream = 0; stream < 24; stream++) stream_slices[stream] = slices_of(stream, stream_count[stream]);

    record_capture = 1'b1;
    for (int lane = 0; lane < 8; lane++) unload_driven[lane] = 0;
    start_run(1'b0);
    while (shifts_seen < 40) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail("live maps: stuck before the map writes");
    end
    foreach (chains[index]) begin
      for (int value = 1; value >= 0; value--) begin
        wait_core(40);
        apb_write(slice_address(target, SLICE_UNLOAD_MAP + 12'(4 * chains[index])), value ? 32'(LIVE_OFFSET) : 32'd0);
        access_clock[index][value] = apb_setup_clock;
      end
    end
    if (shifts_seen > LIVE_SHIFTS - 100) fail($sformatf("live maps: the map writes ended at shift %0d of %0d", shifts_seen, LIVE_SHIFTS));
    finish_case();
    record_capture = 1'b0;
    light_checks = 1'b0;
    brief_checks = 1'b0;

    // records against the map writes
    for (int slice = 0; slice < 8; slice++) begin
      if (slice != target && captured_count[slice] != 0) fail($sformatf("live maps: %0d records from slice %0d, whose maps were not written", captured_count[slice], slice));
    end
    foreach (chains[index]) records[index] = 0;
    for (int index = 0; index < captured_count[target]; index++) begin
      data = captured_record[target][index];
      where = $sformatf("live maps slice %0d record %0d", target, index);
      shift = int'(data[63:32]);
      if (data[31:8] != 24'hFFFFFF || data[7:5] != 3'(target) || data[4:1] != 4'd0 || data[0] != (index == 0)) fail($sformatf("%s: fields %08x", where, data[31:0]));
      match = -1;
      foreach (chains[chain]) begin
        if (data[127:64] == 64'd1 << chains[chain]) match = chain;
      end
      if (match < 0) fail($sformatf("%s: fail vector %016x, expected one of the chains %016x", where, data[127:64], chain_bits));
      if (records[match] == 0) first[match] = shift;
      else if (shift != last[match] + 1) fail($sformatf("%s: chain %0d failed at shifts %0d and %0d but not between", where, chains[match], last[match], shift));
      last[match] = shift;
      records[match]++;
    end
    foreach (chains[index]) begin
      if (records[index] == 0) fail($sformatf("live maps: no record of chain %0d", chains[index]));
      if (first[index] == 0 || last[index] + 1 >= LIVE_SHIFTS) fail($sformatf("live maps: chain %0d failed from shift %0d to %0d, outside the writes", chains[index], first[index], last[index]));
      if (unload_clock[target][first[index] - 1] != unload_clock[target][first[index]] - 1 ||
          unload_clock[target][last[index] + 1] != unload_clock[target][last[index]] + 1) fail($sformatf("live maps: unload words of chain %0d not in consecutive clocks at the map writes", chains[index]));
      delay[index][1] = unload_clock[target][first[index]] - access_clock[index][1];
      delay[index][0] = unload_clock[target][last[index] + 1] - access_clock[index][0];
      $display("live maps: slice %0d chain %0d failed in shifts %0d to %0d, the first word under each write driven %0d and %0d clocks after its setup edge",
               target, chains[index], first[index], last[index], delay[index][1], delay[index][0]);
    end
    foreach (chains[index]) begin
      for (int value = 0; value < 2; value++) begin
        if (delay[index][value] != delay[0][1]) fail($sformatf("live maps: the write of %0d to UNLOAD_MAP[%0d] took effect %0d clocks after its setup edge, the first write %0d",
                                                              value ? LIVE_OFFSET : 0, chains[index], delay[index][value], delay[0][1]));
      end
    end
    apb_expect(slice_address(target, SLICE_STICKY_LO), chain_bits[31:0], "live maps: STICKY_LO");
    apb_expect(slice_address(target, SLICE_STICKY_HI), chain_bits[63:32], "live maps: STICKY_HI");
  endtask

  // Records of the disable case with the write applied from unload word
  // `first` of a slice: those of earlier shifts from the run with the old
  // value, the rest from the run with the new one.
  function automatic int splice_misses(input int slice, input int first);
    int misses;
    int index;
    logic [127:0] expected;
    misses = 0;
    index = 0;
    for (int line = 0; line < record_count[slice]; line++) begin
      if (record_shift[slice][line] < first) begin
        expected = record_word[slice][line];
        expected[0] = index == 0;
        if (index >= captured_count[slice] || captured_record[slice][index] != expected) misses++;
        index++;
      end
    end
    for (int line = 0; line < after_count[slice]; line++) begin
      if (after_shift[slice][line] >= first) begin
        expected = after_record[slice][line];
        expected[0] = index == 0;
        if (index >= captured_count[slice] || captured_record[slice][index] != expected) misses++;
        index++;
      end
    end
    if (index != captured_count[slice]) misses++;
    return misses;
  endfunction

  // Disable write during a run. The case files hold the records of the run
  // with the value before the write, those of disable_live_after the same
  // run with the value after it. The write reaches every slice at edge
  // issue + 4 and applies to every unload word sampled at its port at that
  // edge or later. The issue edge is the third or the fourth core edge
  // after the setup edge, as the crossing lands, and one of the two must
  // explain the records of all eight slices.
  task automatic live_disable_run();
    logic [15:0] address;
    logic [31:0] value;
    longint access_clock;
    longint arrival;
    int first [2][8];
    int misses [2];
    int chosen;
    int shift;
    int counts [8];

    set_formatter(3, 3, 0);
    light_checks = 1'b1;
    load_case("disable_live_after");
    if (register_writes != 1) fail($sformatf("case disable_live_after holds %0d writes, expected one", register_writes));
    address = register_write[0][47:32];
    value = register_write[0][31:0];
    for (int slice = 0; slice < 8; slice++) begin
      after_count[slice] = record_count[slice];
      for (int index = 0; index < record_count[slice]; index++) begin
        after_record[slice][index] = record_word[slice][index];
        after_shift[slice][index] = record_shift[slice][index];
      end
    end

    // The records are checked after the run, so the drain waits for none.
    prepare_case("disable_live", 1'b1);
    for (int slice = 0; slice < 8; slice++) begin
      counts[slice] = record_count[slice];
      record_count[slice] = 0;
      captured_count[slice] = 0;
      unload_driven[slice] = 0;
    end
    record_capture = 1'b1;
    start_run(1'b0);
    while (shifts_seen < shift_total / 2) begin
      @(posedge core_clk);
      if (clock - last_progress > PROGRESS_LIMIT) fail("live disable: stuck before the write");
    end
    apb_write(address, value);
    access_clock = apb_setup_clock;
    finish_case();
    record_capture = 1'b0;
    light_checks = 1'b0;
    for (int slice = 0; slice < 8; slice++) record_count[slice] = counts[slice];

    // first affected word of each slice for both landings
    for (int landing = 0; landing < 2; landing++) begin
      misses[landing] = 0;
      for (int slice = 0; slice < 8; slice++) begin
        arrival = access_clock + 3 + landing + 4;
        first[landing][slice] = shift_total;
        for (int index = shift_total - 1; index >= 0; index--) begin
          if (unload_clock[slice][index] + 1 >= arrival) first[landing][slice] = index;
        end
        misses[landing] += splice_misses(slice, first[landing][slice]);
      end
    end
    chosen = misses[0] == 0 ? 0 : (misses[1] == 0 ? 1 : -1);
    if (chosen < 0) begin
      for (int slice = 0; slice < 8; slice++) begin
        shift = -1;
        for (int index = 0; index <= shift_total && shift < 0; index++) begin
          if (splice_misses(slice, index) == 0) shift = index;
        end
        $display("live disable: slice %0d, %0d records, which fit the write from word %0d, predicted %0d or %0d",
                 slice, captured_count[slice], shift, first[0][slice], first[1][slice]);
      end
      fail($sformatf("live disable: the records match neither landing of the write (%0d and %0d records differ)", misses[0], misses[1]));
    end

    // The check must tell each first word from its neighbours.
    for (int slice = 0; slice < 8; slice++) begin
      shift = first[chosen][slice];
      if (shift == 0 || shift >= shift_total) fail($sformatf("live disable: slice %0d first met the new value at word %0d", slice, shift));
      if (splice_misses(slice, shift - 1) == 0 || splice_misses(slice, shift + 1) == 0) fail($sformatf("live disable: the records of slice %0d do not fix the first word %0d", slice, shift));
      if (unload_clock[slice][shift - 1] != unload_clock[slice][shift] - 1) fail($sformatf("live disable: slice %0d words %0d and %0d not in consecutive clocks", slice, shift - 1, shift));
      $display("live disable: slice %0d from word %0d, sampled at edge %0d, %0d after the setup edge",
               slice, shift, unload_clock[slice][shift] + 1, unload_clock[slice][shift] + 1 - access_clock);
      apb_expect(slice_address(slice, SLICE_DISABLE_LO), value, "live disable: DISABLE_LO after the run");
      apb_expect(slice_address(slice, SLICE_DISABLE_HI), written_value(slice, SLICE_DISABLE_HI, 32'd0), "live disable: DISABLE_HI after the run");
    end
    $display("live disable: the write was issued %0d clocks after its setup edge", 3 + chosen);

    apb_write(broadcast_address(SLICE_DISABLE_LO), 32'd0);
    apb_write(broadcast_address(SLICE_DISABLE_HI), 32'd0);
    apb_expect(broadcast_address(SLICE_DISABLE_LO), 32'd0, "DISABLE_LO cleared");
    apb_expect(broadcast_address(SLICE_DISABLE_HI), 32'd0, "DISABLE_HI cleared");
  endtask

  task automatic test_maps();
    set_formatter(1, 8, 0);

    // rest of the map walk
    light_checks = 1'b1;
    brief_checks = 1'b1;
    for (int index = 0; index < 8; index++) run_file_case($sformatf("maps_%0d", index), index % 2 == 0);
    light_checks = 1'b0;
    brief_checks = 1'b0;

    // read-back of the maps of slice 0
    run_script("maps_read");

    // a run on the maps that a core reset left
    core_reset_pulse(RESET_SETTLE + 4);
    wait_link(1'b1, 400, "after the core reset");
    wait_full_credits("after the core reset");
    run_file_case("maps_reset", 1'b0);

    // disable and map writes during a run
    live_disable_run();
    live_map_run(2);
  endtask

  // MAIN
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    apb_random = 32'hACE1_0000 ^ 32'(seed);
    core_random = 32'h2545_F491 ^ (32'(seed) << 8);
    send_enable = 1'b0;
    gap_permille = 0;
    credit_bypass = -1;
    round_trip_min = 1;
    round_trip_max = 8;
    ready_mode = 0;
    run_active = 1'b0;
    flushing = 1'b0;
    case_serial = 0;
    core_reset_asserted = 1'b1;
    fault_at_release = 1'b0;
    source_ready_level = 1'b0;
    start_asks = 0;
    fault_asks = 0;
    fault_lane = 0;
    fault_stream = 2'd0;
    fault_data = 64'd0;
    orphan_asks = 0;
    orphan_slice = 0;
    overflow_asks = 0;
    overflow_stream = 0;
    brief_checks = 1'b0;
    relaxed = 1'b0;
    light_checks = 1'b0;
    record_capture = 1'b0;
    other_total = 0;
    other_followed = 1'b0;
    apb_reset_clocks = 0;
    apb_abort = 1'b0;
    halt_worst = 0;
    clear_case("none");
    for (int slice = 0; slice < 8; slice++) begin
      signature_mode[slice] = 1'b0;
      halt_enable[slice] = 1'b0;
    end
    pat_valid = '0;
    pat_stream = '0;
    pat_data = '0;
    pat_source_ready = 1'b0;
    fail_ready = 1'b1;
    run_start = 1'b0;
    fmt_unload = '0;
    fmt_unload_valid = '0;
    test_se = 1'b0;
    test_si = '0;
    $display("test %s seed %0d core_clk period %0.3f ns", test_name, seed, period_ns);

    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    power_up();
    case (test_name)
      "workload": test_workload();
      "literal": test_literal();
      "halt": test_halt();
      "starve": test_starve();
      "signature": test_signature();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "backpressure": test_backpressure();
      "restart": test_restart();
      "registers": test_registers();
      "crossbar": test_crossbar();
      "maps": test_maps();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
