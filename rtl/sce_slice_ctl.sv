// Slice control: reset register, run inputs, link, ready, halt and clock-gate enables.
module sce_slice_ctl (
  input  logic       clk,
  input  logic       ctl_rst_n,
  output logic       reset,
  input  logic       ctl_start,
  input  logic       ctl_flush,
  input  logic       ctl_advance,
  input  logic       ctl_source_ready,
  output logic       start,
  output logic       flush,             // flush pulse or the link-down time after it
  output logic       advance,
  output logic       ctl_link_up,
  output logic       ctl_ready,
  output logic       ctl_halt_req,
  output logic       ctl_idle,
  output logic       ctl_busy,
  input  logic       signature,
  output logic       run_signature,     // mode taken at the start
  input  logic       halt_enable,
  input  logic       running,
  input  logic       stepping,
  input  logic       shift,
  input  logic       shifts_many,
  input  logic [1:0] shifts_low,
  input  logic       advances_many,
  input  logic [1:0] advances_low,
  input  logic [3:0] load_count,
  input  logic [3:0] expected_count,
  input  logic [3:0] mask_count,
  input  logic [4:0] align_count,
  input  logic [7:0] record_count,
  input  logic       fmt_unload_valid,
  input  logic       unload_valid,
  input  logic       chain_valid,
  input  logic       compare_valid,
  input  logic       compare_fail,
  input  logic       command,
  output logic       load_enable,
  output logic       unload_enable
);
  localparam int LOOP_DEPTH = 3;

  // RESET
  // The internal reset lasts one clock longer than ctl_rst_n, so it always
  // covers at least two clocks.
  logic reset_capture;

  always_ff @(posedge clk) begin
    reset_capture <= !ctl_rst_n;
    reset <= !ctl_rst_n || reset_capture;
  end

  // RUN INPUTS
  // A start that meets a flush is dropped, so the flush wins.
  logic flush_pulse;
  logic flushing;
  logic source_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      flush_pulse <= 1'b0;
      advance <= 1'b0;
      source_ready <= 1'b0;
    end else begin
      start <= ctl_start && !ctl_flush && !flush;
      flush_pulse <= ctl_flush;
      advance <= ctl_advance;
      source_ready <= ctl_source_ready;
    end
  end

  // RUN MODE
  // The mode decides which streams a shift takes, and advances granted under
  // one mode shift later, so a run keeps the mode it started with.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_signature <= 1'b0;
    end else if (start) begin
      run_signature <= signature;
    end
  end

  // FLUSH AND LINK
  // The link stays down for 16 clocks after a flush and after reset.
  logic [3:0] flush_timer;

  always_ff @(posedge clk) begin
    if (reset || flush_pulse) begin
      flushing <= 1'b1;
      flush_timer <= 4'd15;
    end else if (flushing) begin
      flush_timer <= flush_timer - 4'd1;
      if (flush_timer == 4'd0) begin
        flushing <= 1'b0;
      end
    end
  end

  assign flush = flush_pulse || flushing;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_link_up <= 1'b0;
    end else begin
      ctl_link_up <= source_ready && !flush;
    end
  end

  // READY
  // Up to LOOP_DEPTH advances are on their way when ready is sampled, so
  // every stream must cover one more shift than that, or all that is left.
  logic load_ok;
  logic expected_ok;
  logic mask_ok;
  logic align_ok;
  logic record_ok;
  logic [5:0] records_in_flight;

  function automatic logic stream_ok(input logic [3:0] slices);
    if (shifts_many) begin
      return slices >= 4'(LOOP_DEPTH + 1);
    end
    return slices >= {2'd0, shifts_low};
  endfunction

  assign load_ok = stream_ok(load_count);
  assign expected_ok = run_signature || stream_ok(expected_count);
  assign mask_ok = stream_ok(mask_count);
  assign align_ok = align_count <= 5'(16 - LOOP_DEPTH - 1);
  assign records_in_flight = 6'(align_count) + 6'(chain_valid) + 6'(compare_valid);
  assign record_ok = 9'(record_count) + 9'(records_in_flight) <= 9'(128 - LOOP_DEPTH - 1);

  // Ready is also held low once the advances that may be on their way
  // cover the rest of the run, so no advance arrives after the last step.
  // With fewer than four advances left, ready is raised only in every third
  // clock counted from the start, which is the same clock in every slice.
  // One loop later this slice's earlier ready has arrived as an advance or
  // not, so all slices see the same advances pending and cannot stall each
  // other.
  logic       ready_previous;
  logic [1:0] advances_pending;
  logic [1:0] slot;
  logic       advances_ok;

  always_ff @(posedge clk) begin
    if (reset || start || slot == 2'd2) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  assign advances_pending = 2'(advance) + 2'(ctl_ready) + 2'(ready_previous);
  assign advances_ok = advances_many || ((slot == 2'd0) && (advances_low > advances_pending));

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      ctl_ready <= stepping && !flush && advances_ok && load_ok && expected_ok && mask_ok && align_ok && record_ok;
      ready_previous <= ctl_ready;
    end
  end

  // HALT REQUEST
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      ctl_halt_req <= 1'b0;
    end else if (compare_fail && halt_enable) begin
      ctl_halt_req <= 1'b1;
    end
  end

  // IDLE AND BUSY
  logic unload_empty;

  assign unload_empty = !unload_valid && !chain_valid && !compare_valid && (align_count == 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_idle <= 1'b0;
      ctl_busy <= 1'b0;
    end else begin
      ctl_idle <= !running && !flush && ctl_link_up && !ctl_halt_req && unload_empty;
      ctl_busy <= running || !unload_empty;
    end
  end

  // CLOCK GATE ENABLES
  // Reset turns both groups on, so that the synchronous reset reaches the
  // gated registers. The load side must not move on a flush, because
  // fmt_load changes only in shift clocks.
  assign load_enable = reset || shift;
  assign unload_enable = reset || flush || start || command || fmt_unload_valid || unload_valid || chain_valid || compare_valid;
endmodule
