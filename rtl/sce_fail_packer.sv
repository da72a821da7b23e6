// Fail record packer with a 128 x 128 record buffer in two SRAMs.
module sce_fail_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         record_valid,
  input  logic [63:0]  record_fail,
  input  logic [23:0]  record_pattern,
  input  logic [31:0]  record_cycle,
  input  logic         record_halt,     // this record raises the halt request
  output logic         record_drop,     // a record found the buffer full
  output logic [7:0]   count,           // records held, 0 to 128
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready
);
  logic         first_pending;
  logic [6:0]   write_pointer;
  logic [6:0]   head;
  logic [6:0]   head_next;
  logic         read_pending;

  logic         full;
  logic         write_now;
  logic [127:0] record;

  assign full = count[7];
  assign write_now = record_valid && !full;
  assign record_drop = record_valid && full;
  assign record = {record_fail, record_cycle, record_pattern, 3'd0, 3'd0, record_halt, first_pending};

  // READ SCHEDULE
  // The head record is read again in every clock that the output register
  // cannot take it, so the SRAM output is never relied on to hold.
  logic         output_free;
  logic         commit;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [127:0] read_data;

  assign output_free = !rec_valid || rec_ready;
  assign commit = read_pending && output_free;
  assign read_address = commit ? head_next : head;
  assign read_enable = commit ? (count > 8'd1) : (count != 8'd0);

  // BUFFER
  sce_sram_2p u_buffer_low (
    .clk           (clk),
    .write_enable  (write_now),
    .write_address (write_pointer),
    .write_data    (record[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  sce_sram_2p u_buffer_high (
    .clk           (clk),
    .write_enable  (write_now),
    .write_address (write_pointer),
    .write_data    (record[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      head <= 7'd0;
      head_next <= 7'd1;
      count <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (commit) begin
        head <= head_next;
        head_next <= head_next + 7'd1;
      end
      count <= count + 8'(write_now) - 8'(commit);
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      first_pending <= 1'b1;
    end else if (write_now) begin
      first_pending <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end else if (output_free) begin
      rec_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      rec_data <= read_data;
    end
  end
endmodule
