// Stream FIFO of 128 words in one SRAM, with its credit counter.
module sce_stream_fifo (
  input  logic        clk,
  input  logic        clear,
  input  logic        link_up,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        read_request,
  output logic        read_issue,
  output logic [63:0] read_data,
  output logic        credit,
  output logic        overflow
);

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] fill;                // words stored, 0 to 128
  logic [7:0] available;           // places neither filled nor promised
  logic       full;
  logic       write_accept;
  logic       grant;

  // WRITE AND READ
  assign full = fill[7];
  assign write_accept = write_valid & ~full;
  assign read_issue = read_request & (fill != 8'd0);

  sce_sram_2p u_sram (
    .clk           (clk),
    .write_enable  (write_accept),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      overflow <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(write_accept);
      read_pointer <= read_pointer + 7'(read_issue);
      fill <= fill + 8'(write_accept) - 8'(read_issue);
      overflow <= write_valid & full;
    end
  end

  // CREDITS
  assign grant = link_up & (available != 8'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      available <= 8'd128;
      credit <= 1'b0;
    end else begin
      available <= available - 8'(grant) + 8'(read_issue);
      credit <= grant;
    end
  end

endmodule
