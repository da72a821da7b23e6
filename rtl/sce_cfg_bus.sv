// Configuration bus along the spine, one register stage per slice pair.
module sce_cfg_bus (
  input  logic         clk,
  input  logic         reset,
  input  logic         issue,           // one access enters the bus
  input  logic         issue_write,
  input  logic [3:0]   issue_window,
  input  logic [9:0]   issue_offset,
  input  logic [31:0]  issue_wdata,
  output logic [31:0]  read_data,       // OR of every target's read data
  output logic [7:0]   cfg_req,
  output logic [7:0]   cfg_we,
  output logic [79:0]  cfg_addr,
  output logic [255:0] cfg_wdata,
  input  logic [255:0] cfg_rdata,
  output logic         top_req,
  output logic         top_we,
  output logic [9:0]   top_addr,
  output logic [31:0]  top_wdata,
  input  logic [31:0]  top_rdata
);

  localparam logic [3:0] WINDOW_TOP = 4'd0;
  localparam logic [3:0] WINDOW_BROADCAST = 4'd15;

  // REQUEST STAGES
  // Stage p drives slices 2p and 2p+1 and decodes their selects from the
  // stage before it. Stage 0 takes the access straight from the responder's
  // held fields, enabled by its issue pulse. Only stages 0 to 2 carry the
  // valid bit and window onward.
  logic [2:0]       stage_valid;
  logic [2:0][3:0]  stage_window;
  logic [3:0]       stage_write;
  logic [3:0][9:0]  stage_offset;
  logic [3:0][31:0] stage_wdata;
  logic [7:0]       select;
  logic             top_select;

  logic [3:0]       source_valid;
  logic [3:0][3:0]  source_window;

  assign source_valid = {stage_valid, issue};
  assign source_window = {stage_window, issue_window};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      select <= '0;
      top_select <= 1'b0;
    end else begin
      stage_valid <= source_valid[2:0];
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 2; s++) begin
          select[2*p+s] <= source_valid[p] && ((source_window[p] == 4'(2*p+s+1)) || (source_window[p] == WINDOW_BROADCAST));
        end
      end
      top_select <= source_valid[1] && (source_window[1] == WINDOW_TOP);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_window[0] <= issue_window;
      stage_write[0] <= issue_write;
      stage_offset[0] <= issue_offset;
      stage_wdata[0] <= issue_wdata;
    end
    stage_window[2:1] <= stage_window[1:0];
    stage_write[3:1] <= stage_write[2:0];
    stage_offset[3:1] <= stage_offset[2:0];
    stage_wdata[3:1] <= stage_wdata[2:0];
  end

  // WRITE ALIGNMENT
  // A write reaches every slice in the clock in which it reaches slices 6
  // and 7, so that a broadcast write acts in all slices at once. The stage
  // fields hold still until then, because the responder issues at most one
  // access in eight clocks. Reads keep the select of their own pair.
  logic [5:0] write_select_1;   // pairs 0 to 2, one clock later
  logic [3:0] write_select_2;   // pairs 0 and 1, two clocks later
  logic [1:0] write_select_3;   // pair 0, three clocks later
  logic [7:0] write_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select_1 <= '0;
      write_select_2 <= '0;
      write_select_3 <= '0;
    end else begin
      write_select_1 <= select[5:0];
      write_select_2 <= write_select_1[3:0];
      write_select_3 <= write_select_2[1:0];
    end
  end

  assign write_select = {select[7:6], write_select_1[5:4], write_select_2[3:2], write_select_3[1:0]};

  // SLICE AND TOP TARGETS
  // The top registers sit at the centre, behind stage 1.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      cfg_req[k] = stage_write[k/2] ? write_select[k] : select[k];
      cfg_we[k] = stage_write[k/2];
      cfg_addr[10*k +: 10] = stage_offset[k/2];
      cfg_wdata[32*k +: 32] = stage_wdata[k/2];
    end
  end

  assign top_req = top_select;
  assign top_we = stage_write[1];
  assign top_addr = stage_offset[1];
  assign top_wdata = stage_wdata[1];

  // READ RETURN
  // Each pair ORs its read data into the chain that runs back west, so a
  // target's data reaches the west end at a time set by its distance.
  logic [3:1][31:0] return_data;

  always_ff @(posedge clk) begin
    return_data[3] <= cfg_rdata[32*6 +: 32] | cfg_rdata[32*7 +: 32];
    return_data[2] <= cfg_rdata[32*4 +: 32] | cfg_rdata[32*5 +: 32] | return_data[3];
    return_data[1] <= cfg_rdata[32*2 +: 32] | cfg_rdata[32*3 +: 32] | return_data[2] | top_rdata;
  end

  assign read_data = cfg_rdata[32*0 +: 32] | cfg_rdata[32*1 +: 32] | return_data[1];

endmodule
