// Step sequencer of one slice, moved only by the strip's advance.
module sce_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         flush,
  input  logic         advance,
  input  logic [351:0] step_table,   // 22 bits per step: mask [21:18], kind [17:16], clocks minus one [15:0]
  input  logic [3:0]   loop_first,
  input  logic [3:0]   loop_last,
  input  logic [3:0]   loop_end,
  input  logic [23:0]  passes,
  output logic         shift,        // this clock's advance is a shift
  output logic         running,      // counting or stepping
  output logic         stepping,     // a step is loaded and waits for advances
  output logic         shifts_many,  // four or more shifts left
  output logic [1:0]   shifts_low,   // shifts left when fewer than four
  output logic         advances_many,
  output logic [1:0]   advances_low,
  output logic [23:0]  pattern,
  output logic [31:0]  cycle,
  output logic         fmt_shift,
  output logic         fmt_se,
  output logic [3:0]   fmt_capture
);
  localparam logic [1:0] PHASE_STOPPED  = 2'd0;
  localparam logic [1:0] PHASE_SUM      = 2'd1;
  localparam logic [1:0] PHASE_MULTIPLY = 2'd2;
  localparam logic [1:0] PHASE_RUN      = 2'd3;

  localparam logic [1:0] KIND_SHIFT   = 2'd0;
  localparam logic [1:0] KIND_CAPTURE = 2'd1;

  logic [1:0]  phase;
  logic [4:0]  phase_count;

  // FETCH POINTER
  logic [3:0]  fetch_index;
  logic [23:0] fetch_passes;
  logic        fetch_done;

  logic [21:0] steps [16];
  logic [21:0] fetch_entry;
  logic [15:0] fetch_clocks;
  logic [1:0]  fetch_kind;
  logic [3:0]  fetch_mask;

  for (genvar i = 0; i < 16; i++) begin : g_step
    assign steps[i] = step_table[22*i +: 22];
  end

  assign fetch_entry = steps[fetch_index];
  assign fetch_clocks = fetch_entry[15:0];
  assign fetch_kind = fetch_entry[17:16];
  assign fetch_mask = fetch_entry[21:18];

  logic loop_valid;
  logic fetch_loops_back;
  logic fetch_at_end;

  assign loop_valid = (loop_last >= loop_first) && (loop_last <= loop_end);
  assign fetch_loops_back = loop_valid && (fetch_index == loop_last) && (fetch_passes != 24'd0);
  assign fetch_at_end = fetch_index == loop_end;

  // CURRENT STEP
  logic        step_valid;
  logic [1:0]  step_kind;
  logic [3:0]  step_mask;
  logic [15:0] step_remaining;
  logic        step_final;

  logic act;
  logic step_load;

  assign act = advance && step_valid && !flush;
  assign step_load = (phase == PHASE_RUN) && (!step_valid || (act && step_final));
  assign shift = act && (step_kind == KIND_SHIFT);
  assign running = phase != PHASE_STOPPED;
  assign stepping = step_valid;

  // RUN LENGTH
  // The count register holds the running sum and the multiplier while the
  // shifts of the run are counted, and then the shifts left. The advance
  // count follows the same steps for every step kind, using the multiplier
  // bits of the count register.
  logic [46:0] count;
  logic [20:0] loop_sum;
  logic [46:0] advance_count;
  logic [20:0] advance_loop_sum;

  logic [16:0] read_clocks;
  logic        read_base;
  logic        read_loop;
  logic        read_any_base;
  logic        read_any_loop;

  logic        read_in_loop;
  logic [22:0] count_high_sum;
  logic [22:0] count_addend;

  assign read_in_loop = loop_valid && (fetch_index >= loop_first) && (fetch_index <= loop_last);
  assign count_addend = (phase == PHASE_SUM) ? 23'(read_clocks) : 23'(loop_sum);
  assign count_high_sum = count[46:24] + count_addend;

  logic [22:0] advance_high_sum;
  logic [22:0] advance_addend;

  assign advance_addend = (phase == PHASE_SUM) ? 23'(read_clocks) : 23'(advance_loop_sum);
  assign advance_high_sum = advance_count[46:24] + advance_addend;

  logic count_at_least_four;
  logic count_at_least_five;

  assign count_at_least_four = count[46:2] != 45'd0;
  assign count_at_least_five = (count[46:3] != 44'd0) || (count[2] && (count[1:0] != 2'd0));

  logic advances_at_least_four;
  logic advances_at_least_five;

  assign advances_at_least_four = advance_count[46:2] != 45'd0;
  assign advances_at_least_five = (advance_count[46:3] != 44'd0) || (advance_count[2] && (advance_count[1:0] != 2'd0));

  // PHASES
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      phase <= PHASE_STOPPED;
      phase_count <= 5'd0;
    end else if (start) begin
      phase <= PHASE_SUM;
      phase_count <= 5'd0;
    end else if (phase == PHASE_SUM) begin
      phase_count <= phase_count + 5'd1;
      if (phase_count == 5'd16) begin
        phase <= PHASE_MULTIPLY;
        phase_count <= 5'd0;
      end
    end else if (phase == PHASE_MULTIPLY) begin
      phase_count <= phase_count + 5'd1;
      if (phase_count == 5'd23) begin
        phase <= PHASE_RUN;
      end
    end else if (step_load && fetch_done) begin
      phase <= PHASE_STOPPED;
    end
  end

  // STEP TABLE SUM
  // One table entry a clock is read and added in the next clock.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_base <= 1'b0;
      read_loop <= 1'b0;
      read_any_base <= 1'b0;
      read_any_loop <= 1'b0;
    end else begin
      read_base <= (phase == PHASE_SUM) && !phase_count[4] && (fetch_kind == KIND_SHIFT) && (fetch_index <= loop_end);
      read_loop <= (phase == PHASE_SUM) && !phase_count[4] && (fetch_kind == KIND_SHIFT) && read_in_loop;
      read_any_base <= (phase == PHASE_SUM) && !phase_count[4] && (fetch_index <= loop_end);
      read_any_loop <= (phase == PHASE_SUM) && !phase_count[4] && read_in_loop;
    end
  end

  always_ff @(posedge clk) begin
    read_clocks <= {1'b0, fetch_clocks} + 17'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_sum <= 21'd0;
    end else if (start) begin
      loop_sum <= 21'd0;
    end else if (read_loop) begin
      loop_sum <= loop_sum + 21'(read_clocks);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_loop_sum <= 21'd0;
    end else if (start) begin
      advance_loop_sum <= 21'd0;
    end else if (read_any_loop) begin
      advance_loop_sum <= advance_loop_sum + 21'(read_clocks);
    end
  end

  // SHIFTS LEFT
  // The multiply shifts the passes out of the low end while the product of
  // passes and loop shifts builds up above them, so the result lands in the
  // low bits after 24 clocks, added to the once-through sum.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 47'd0;
    end else if (start) begin
      count <= 47'd0;
    end else if (phase == PHASE_SUM) begin
      if (read_base) begin
        count[46:24] <= count_high_sum;
      end
      if (phase_count == 5'd16) begin
        count[23:0] <= passes;
      end
    end else if (phase == PHASE_MULTIPLY) begin
      if (count[0]) begin
        count <= {1'b0, count_high_sum, count[23:1]};
      end else begin
        count <= {1'b0, count[46:1]};
      end
    end else if (shift) begin
      count <= count - 47'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shifts_many <= 1'b0;
    end else if (shift) begin
      shifts_many <= count_at_least_five;
    end else begin
      shifts_many <= count_at_least_four;
    end
  end

  assign shifts_low = count[1:0];

  // ADVANCES LEFT
  always_ff @(posedge clk) begin
    if (reset) begin
      advance_count <= 47'd0;
    end else if (start) begin
      advance_count <= 47'd0;
    end else if (phase == PHASE_SUM) begin
      if (read_any_base) begin
        advance_count[46:24] <= advance_high_sum;
      end
    end else if (phase == PHASE_MULTIPLY) begin
      if (count[0]) begin
        advance_count <= {1'b0, advance_high_sum, advance_count[23:1]};
      end else begin
        advance_count <= {1'b0, advance_count[46:1]};
      end
    end else if (act) begin
      advance_count <= advance_count - 47'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      advances_many <= 1'b0;
    end else if (act) begin
      advances_many <= advances_at_least_five;
    end else begin
      advances_many <= advances_at_least_four;
    end
  end

  assign advances_low = advance_count[1:0];

  // FETCH
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_index <= 4'd0;
      fetch_passes <= 24'd0;
      fetch_done <= 1'b0;
    end else if (start) begin
      fetch_index <= 4'd0;
      fetch_done <= 1'b0;
    end else if (phase == PHASE_SUM) begin
      if (!phase_count[4]) begin
        fetch_index <= fetch_index + 4'd1;
      end
      fetch_passes <= passes;
    end else if (step_load && !fetch_done) begin
      if (fetch_loops_back) begin
        fetch_index <= loop_first;
        fetch_passes <= fetch_passes - 24'd1;
      end else if (fetch_at_end) begin
        fetch_done <= 1'b1;
      end else begin
        fetch_index <= fetch_index + 4'd1;
      end
    end
  end

  // STEP
  always_ff @(posedge clk) begin
    if (reset || flush || start) begin
      step_valid <= 1'b0;
    end else if (step_load) begin
      step_valid <= !fetch_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_kind <= KIND_SHIFT;
      step_remaining <= 16'd0;
      step_final <= 1'b0;
    end else if (step_load) begin
      step_kind <= fetch_kind;
      step_remaining <= fetch_clocks;
      step_final <= fetch_clocks == 16'd0;
    end else if (act) begin
      step_remaining <= step_remaining - 16'd1;
      step_final <= step_remaining == 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      step_mask <= fetch_mask;
    end
  end

  // CYCLE AND PATTERN
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= 32'd0;
      pattern <= 24'hFFFFFF;
    end else if (start) begin
      cycle <= 32'd0;
      pattern <= 24'hFFFFFF;
    end else if (act) begin
      cycle <= cycle + 32'd1;
      if (step_kind == KIND_CAPTURE && step_final) begin
        pattern <= pattern + 24'd1;
      end
    end
  end

  // FORMATTER CONTROLS
  always_ff @(posedge clk) begin
    if (reset) begin
      fmt_shift <= 1'b0;
      fmt_se <= 1'b0;
      fmt_capture <= 4'd0;
    end else begin
      fmt_shift <= shift;
      fmt_capture <= (act && step_kind == KIND_CAPTURE) ? step_mask : 4'd0;
      if (act) begin
        fmt_se <= step_kind != KIND_CAPTURE;
      end
    end
  end
endmodule
