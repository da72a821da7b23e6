// Stream decompressor that expands control words into one slice per clock.
module sce_decompressor (
  input  logic        clk,
  input  logic        clear,
  output logic        read_request,
  input  logic        read_issue,
  input  logic [63:0] read_data,
  output logic [63:0] slice_data,
  output logic [3:0]  slice_count,
  input  logic        slice_pop
);

  localparam logic [1:0] LITERAL = 2'd3;

  // Slice source of a queue entry. Run entries keep their kind code, so
  // REPEAT (code 0) holds the register, FILL0 loads zeros and FILL1 ones.
  localparam logic [1:0] SOURCE_ZEROS = 2'd1;
  localparam logic [1:0] SOURCE_ONES = 2'd2;
  localparam logic [1:0] SOURCE_WORD = 2'd3;

  logic        read_pending;
  logic        fetch_valid;
  logic [63:0] fetch_word;
  logic        in_literal;
  logic [15:0] literal_left;       // raw words after the current one
  logic        fetch_header;
  logic        enqueue;
  logic [3:0]  enqueue_slices;
  logic [1:0]  enqueue_source;
  logic [63:0] queue_word [8];
  logic [1:0]  queue_source [8];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [3:0]  queue_write_next;
  logic [3:0]  queue_read_next;
  logic        queue_ready;        // queue holds an entry
  logic [1:0]  front_source;       // source of the entry at queue_read
  logic [3:0]  tokens;             // queue entries plus words in flight
  logic [63:0] head_word;
  logic        head_valid;
  logic [15:0] head_repeat;        // copies left after the current slice
  logic        head_last;          // head_repeat is zero
  logic        load;
  logic        depart;
  logic        head_valid_next;
  logic [6:0]  total;              // slices held, each command counted up to 8
  logic [6:0]  total_next;

  // FETCH STAGE
  always_ff @(posedge clk) begin
    if (clear) begin
      read_pending <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      fetch_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= read_data;
  end

  // PARSER
  // A LITERAL header leaves no queue entry, so it never costs a clock at
  // the head and its first raw word is used as soon as it is queued.
  assign fetch_header = fetch_valid & ~in_literal & (fetch_word[63:62] == LITERAL);
  assign enqueue = fetch_valid & (in_literal | (fetch_word[63:62] != LITERAL));

  always_comb begin
    if (in_literal)
      enqueue_slices = 4'd1;
    else if ((fetch_word[15:3] != 13'd0) | (fetch_word[2:0] == 3'd7))
      enqueue_slices = 4'd8;
    else
      enqueue_slices = {1'b0, fetch_word[2:0]} + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      in_literal <= 1'b0;
      literal_left <= '0;
    end else if (fetch_header) begin
      in_literal <= 1'b1;
      literal_left <= fetch_word[15:0];
    end else if (fetch_valid & in_literal) begin
      in_literal <= (literal_left != 16'd0);
      literal_left <= literal_left - 16'd1;
    end
  end

  // COMMAND QUEUE
  assign enqueue_source = in_literal ? SOURCE_WORD : fetch_word[63:62];

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_word[queue_write[2:0]] <= fetch_word;
      queue_source[queue_write[2:0]] <= enqueue_source;
    end
  end

  assign head_word = queue_word[queue_read[2:0]];

  // Reads stop while the queue and the two read stages could hold eight
  // words, so every fetched word finds a free entry.
  assign read_request = ~tokens[3];

  assign queue_write_next = queue_write + 4'(enqueue);
  assign queue_read_next = queue_read + 4'(load);

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_ready <= 1'b0;
      tokens <= '0;
    end else begin
      queue_write <= queue_write_next;
      queue_read <= queue_read_next;
      queue_ready <= (queue_write_next != queue_read_next);
      tokens <= tokens + 4'(read_issue) - 4'(load) - 4'(fetch_header);
    end
  end

  // The source of the front entry is kept in a register, so the slice
  // register does not wait for the wide queue read.
  always_ff @(posedge clk) begin
    if (enqueue & (queue_write == queue_read_next))
      front_source <= enqueue_source;
    else
      front_source <= queue_source[queue_read_next[2:0]];
  end

  // HEAD SLICE
  assign load = queue_ready & (~head_valid | (slice_pop & head_last));

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
      head_repeat <= '0;
      head_last <= 1'b1;
    end else if (load) begin
      head_valid <= 1'b1;
      head_repeat <= (front_source == SOURCE_WORD) ? 16'd0 : head_word[15:0];
      head_last <= (front_source == SOURCE_WORD) | (head_word[15:0] == 16'd0);
    end else if (slice_pop & head_last) begin
      head_valid <= 1'b0;
    end else if (slice_pop) begin
      head_repeat <= head_repeat - 16'd1;
      head_last <= (head_repeat == 16'd1);
    end
  end

  // REPEAT keeps the register, which holds the last slice produced.
  always_ff @(posedge clk) begin
    if (clear)
      slice_data <= '0;
    else if (load & (front_source == SOURCE_WORD))
      slice_data <= head_word;
    else if (load & (front_source == SOURCE_ZEROS))
      slice_data <= '0;
    else if (load & (front_source == SOURCE_ONES))
      slice_data <= '1;
  end

  // SLICE COUNT
  assign depart = slice_pop & (head_repeat[15:3] == 13'd0);
  assign head_valid_next = load | (head_valid & ~(slice_pop & head_last));
  assign total_next = total + (enqueue ? 7'(enqueue_slices) : 7'd0) - 7'(depart);

  always_ff @(posedge clk) begin
    if (clear) begin
      total <= '0;
      slice_count <= '0;
    end else begin
      total <= total_next;
      if (~head_valid_next)
        slice_count <= 4'd0;
      else if (total_next[6:3] != 4'd0)
        slice_count <= 4'd8;
      else
        slice_count <= total_next[3:0];
    end
  end

endmodule
