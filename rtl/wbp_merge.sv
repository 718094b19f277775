module wbp_merge #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   wb_start,
  input  logic [3:0]             wb_die,
  input  logic [2:0]             wb_seq,

  output logic                   dir_req,
  output logic [7:0]             dir_offset,
  input  logic                   dir_ack,
  input  logic                   dir_rsp_valid,
  input  logic                   dir_rsp_hit,
  input  logic [2:0]             dir_rsp_slot,
  input  logic [5:0]             dir_rsp_index,

  output logic                   store_rd_req,
  output logic [2:0]             store_rd_slot,
  output logic [5:0]             store_rd_index,
  input  logic                   store_rd_ack,
  input  logic                   store_rd_valid,
  input  logic [511:0]           store_rd_data,

  output logic                   merge_done,

  output logic [LANES-1:0][2:0]  look_seq,
  output logic [LANES-1:0][3:0]  look_cw,
  input  logic [LANES-1:0]       look_hit,
  input  logic [LANES-1:0][3:0]  look_slot,

  output logic                   line_req,
  output logic [3:0]             line_slot,
  output logic [3:0]             line_line,
  output logic [LANES-1:0]       line_lane,
  output logic [LANES-1:0]       release_req,
  output logic [LANES-1:0][3:0]  release_slot,
  input  logic                   line_valid,
  input  logic [LANES-1:0]       line_valid_lane,
  input  logic [511:0]           line_data,

  output logic [LANES-1:0]       enc_valid,
  output logic [LANES-1:0][63:0] enc_data,
  output logic [LANES-1:0]       enc_first,
  output logic [LANES-1:0][3:0]  enc_die,
  output logic [LANES-1:0]       enc_page_last,
  input  logic [LANES-1:0]       enc_ready
);

  localparam int QUEUE = 16;

  // lane 0 takes the even codewords, lane 1 the odd ones
  function automatic int lane_of(logic odd_codeword);
    return (LANES == 2) ? int'(odd_codeword) : 0;
  endfunction

  // page walk
  logic                         page_active;
  logic [8:0]                   next_offset;
  logic [8:0]                   next_offset_next;
  logic [8:0]                   offset_after;
  logic                         active_after;
  logic [7:0]                   response_offset;
  logic [3:0]                   page_die;
  logic [2:0]                   page_seq;
  logic                         dir_taken;

  // per lane
  logic [LANES-1:0][4:0]        request_pointer;
  logic [LANES-1:0][4:0]        response_pointer;
  logic [LANES-1:0][4:0]        fetch_pointer;
  logic [LANES-1:0][4:0]        retire_pointer;
  logic [LANES-1:0][4:0]        count_next;
  logic [LANES-1:0][QUEUE-1:0][7:0] entry_offset;
  logic [LANES-1:0][QUEUE-1:0]  entry_hit;
  logic [LANES-1:0][QUEUE-1:0][2:0] entry_slot;
  logic [LANES-1:0][QUEUE-1:0][5:0] entry_index;
  logic [LANES-1:0]             request;
  logic [LANES-1:0]             response;

  logic [LANES-1:0][4:0]        codeword_next;
  logic [LANES-1:0]             codeword_found;
  logic [LANES-1:0][3:0]        codeword_slot;
  logic [LANES-1:0]             page_waiting;
  logic [LANES-1:0]             lane_load;
  logic [LANES-1:0][2:0]        lane_seq;
  logic [LANES-1:0][3:0]        lane_die;
  logic [LANES-1:0]             busy;
  logic [LANES-1:0][7:0]        fetch_offset;
  logic [LANES-1:0][3:0]        fetch_die;
  logic [LANES-1:0]             want;
  logic [LANES-1:0]             want_store;
  logic [LANES-1:0]             want_line;
  logic [LANES-1:0]             grant_store;
  logic [LANES-1:0]             grant_line;
  logic [LANES-1:0]             granted;
  logic [LANES-1:0][7:0]        head_offset;
  logic [LANES-1:0]             head_last;

  logic [LANES-1:0]             returned;
  logic [LANES-1:0]             landing_valid;
  logic [LANES-1:0]             landing_to_buffer;
  logic [LANES-1:0]             shift;
  logic [LANES-1:0][3:0]        buffer_words;

  // store port
  logic                         store_free;
  logic [LANES-1:0]             store_lane;
  logic [1:0][LANES-1:0]        store_order;
  logic                         store_order_write;
  logic                         store_order_read;
  logic                         store_write_pointer;
  logic                         store_read_pointer;

  // page end
  logic                         store_last;
  logic                         line_last;
  logic [LANES-1:0]             lane_ended;
  logic [LANES-1:0]             ending;

  // directory walk
  assign dir_taken = dir_req & dir_ack;
  assign next_offset_next = next_offset + 9'(dir_taken);
  assign dir_offset = next_offset[7:0];
  assign offset_after = wb_start ? 9'd0 : next_offset_next;
  assign active_after = wb_start | (page_active & ~next_offset_next[8]);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request[l] = dir_taken & (lane_of(next_offset[4]) == l);
      response[l] = dir_rsp_valid & (lane_of(response_offset[4]) == l);
      count_next[l] = request_pointer[l] - retire_pointer[l] + 5'(request[l]) - 5'(landing_to_buffer[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_active <= 1'b0;
      next_offset <= '0;
      response_offset <= '0;
      dir_req <= 1'b0;
    end else begin
      page_active <= active_after;
      next_offset <= offset_after;
      dir_req <= active_after & ~offset_after[8] & (count_next[lane_of(offset_after[4])] != 5'(QUEUE));
      if (dir_rsp_valid) begin
        response_offset <= response_offset + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      page_die <= wb_die;
      page_seq <= wb_seq;
    end
  end

  // line queues
  // Each entry keeps the offset and directory state of its line from the
  // directory read until the line enters the encoder.
  for (genvar l = 0; l < LANES; l++) begin : g_queue
    always_ff @(posedge clk) begin
      if (rst) begin
        request_pointer[l] <= '0;
        response_pointer[l] <= '0;
        fetch_pointer[l] <= '0;
        retire_pointer[l] <= '0;
      end else begin
        request_pointer[l] <= request_pointer[l] + 5'(request[l]);
        response_pointer[l] <= response_pointer[l] + 5'(response[l]);
        fetch_pointer[l] <= fetch_pointer[l] + 5'(granted[l]);
        retire_pointer[l] <= retire_pointer[l] + 5'(landing_to_buffer[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (request[l]) begin
        entry_offset[l][request_pointer[l][3:0]] <= next_offset[7:0];
      end
      if (response[l]) begin
        entry_hit[l][response_pointer[l][3:0]] <= dir_rsp_hit;
        entry_slot[l][response_pointer[l][3:0]] <= dir_rsp_slot;
        entry_index[l][response_pointer[l][3:0]] <= dir_rsp_index;
      end
    end

    assign head_offset[l] = entry_offset[l][fetch_pointer[l][3:0]];
    assign head_last[l] = head_offset[l] == 8'(16 * (16 - LANES + l) + 15);
  end

  // codeword slots in the read-back buffer
  // A lane takes up the next page only after its own last line of the page
  // before, so the next walk can start while the lanes still fetch.
  for (genvar l = 0; l < LANES; l++) begin : g_codeword
    assign look_seq[l] = lane_seq[l];
    assign look_cw[l] = codeword_next[l][3:0];
    assign lane_load[l] = codeword_next[l][4] & page_waiting[l];

    always_ff @(posedge clk) begin
      if (rst) begin
        codeword_next[l] <= 5'd16;
        codeword_found[l] <= 1'b0;
        page_waiting[l] <= 1'b0;
      end else begin
        if (lane_load[l]) begin
          codeword_next[l] <= 5'(l);
        end else if (granted[l] & (head_offset[l][3:0] == 4'd15)) begin
          codeword_next[l] <= codeword_next[l] + 5'(LANES);
        end
        if (wb_start) begin
          page_waiting[l] <= 1'b1;
        end else if (lane_load[l]) begin
          page_waiting[l] <= 1'b0;
        end
        if (granted[l] & (head_offset[l][3:0] == 4'd15)) begin
          codeword_found[l] <= 1'b0;
        end else if (~codeword_next[l][4] & look_hit[l]) begin
          codeword_found[l] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_load[l]) begin
        lane_seq[l] <= page_seq;
        lane_die[l] <= page_die;
      end
      if (~codeword_found[l]) begin
        codeword_slot[l] <= look_slot[l];
      end
    end
  end

  // fetch arbitration
  assign store_free = ~store_rd_req | store_rd_ack;

  always_comb begin
    logic store_taken;
    logic line_taken;
    store_taken = ~store_free;
    line_taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      want[l] = (fetch_pointer[l] != response_pointer[l]) & codeword_found[l] & ~busy[l] & (~landing_valid[l] | landing_to_buffer[l]);
      want_store[l] = want[l] & entry_hit[l][fetch_pointer[l][3:0]];
      want_line[l] = want[l] & ~entry_hit[l][fetch_pointer[l][3:0]];
      grant_store[l] = want_store[l] & ~store_taken;
      grant_line[l] = want_line[l] & ~line_taken;
      store_taken = store_taken | want_store[l];
      line_taken = line_taken | want_line[l];
    end
    granted = grant_store | grant_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_rd_req <= 1'b0;
      line_req <= 1'b0;
      release_req <= '0;
    end else begin
      if (store_free) begin
        store_rd_req <= |grant_store;
      end
      line_req <= |grant_line;
      for (int l = 0; l < LANES; l++) begin
        release_req[l] <= granted[l] & (head_offset[l][3:0] == 4'd15);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (grant_store[l]) begin
        store_rd_slot <= entry_slot[l][fetch_pointer[l][3:0]];
        store_rd_index <= entry_index[l][fetch_pointer[l][3:0]];
        store_lane <= LANES'(1) << l;
        store_last <= head_last[l];
      end
      if (grant_line[l]) begin
        line_slot <= codeword_slot[l];
        line_line <= head_offset[l][3:0];
        line_lane <= LANES'(1) << l;
        line_last <= head_last[l];
      end
      if (granted[l]) begin
        release_slot[l] <= codeword_slot[l];
        fetch_offset[l] <= head_offset[l];
        fetch_die[l] <= lane_die[l];
      end
    end
  end

  // store returns in request order
  assign store_order_write = store_rd_req & store_rd_ack;
  assign store_order_read = store_rd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write_pointer <= 1'b0;
      store_read_pointer <= 1'b0;
    end else begin
      store_write_pointer <= store_write_pointer ^ store_order_write;
      store_read_pointer <= store_read_pointer ^ store_order_read;
    end
  end

  always_ff @(posedge clk) begin
    if (store_order_write) begin
      store_order[store_write_pointer] <= store_lane;
    end
  end

  // page end, after the last read of every lane
  assign ending = ({LANES{store_order_write & store_last}} & store_lane) | ({LANES{line_req & line_last}} & line_lane);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ended <= '0;
      merge_done <= 1'b0;
    end else begin
      merge_done <= &(lane_ended | ending);
      lane_ended <= &(lane_ended | ending) ? '0 : lane_ended | ending;
    end
  end

  // landing registers and line buffers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         landing_clk;
    logic         buffer_clk;
    logic         from_store;
    logic [511:0] landed_line;
    logic [7:0]   landed_offset;
    logic [3:0]   landed_die;
    logic [511:0] shifting_line;
    logic [7:0]   shifting_offset;
    logic [3:0]   shifting_die;

    assign from_store = store_rd_valid & store_order[store_read_pointer][l];
    assign returned[l] = from_store | (line_valid & line_valid_lane[l]);
    assign enc_valid[l] = buffer_words[l] != 4'd0;
    assign shift[l] = enc_valid[l] & enc_ready[l];
    assign landing_to_buffer[l] = landing_valid[l] & ((buffer_words[l] == 4'd0) | ((buffer_words[l] == 4'd1) & shift[l]));

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[l] <= 1'b0;
        landing_valid[l] <= 1'b0;
        buffer_words[l] <= '0;
      end else begin
        if (granted[l]) begin
          busy[l] <= 1'b1;
        end else if (returned[l]) begin
          busy[l] <= 1'b0;
        end
        if (returned[l]) begin
          landing_valid[l] <= 1'b1;
        end else if (landing_to_buffer[l]) begin
          landing_valid[l] <= 1'b0;
        end
        if (landing_to_buffer[l]) begin
          buffer_words[l] <= 4'd8;
        end else if (shift[l]) begin
          buffer_words[l] <= buffer_words[l] - 4'd1;
        end
      end
    end

    wbp_clock_gate u_landing_gate (
      .clk       (clk),
      .enable    (returned[l]),
      .scan_en   (scan_en),
      .gated_clk (landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      landed_line <= from_store ? store_rd_data : line_data;
      landed_offset <= fetch_offset[l];
      landed_die <= fetch_die[l];
    end

    wbp_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (landing_to_buffer[l] | shift[l]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (landing_to_buffer[l]) begin
        shifting_line <= landed_line;
        shifting_offset <= landed_offset;
        shifting_die <= landed_die;
      end else begin
        shifting_line <= {64'b0, shifting_line[511:64]};
      end
    end

    assign enc_data[l] = shifting_line[63:0];
    assign enc_first[l] = (buffer_words[l] == 4'd8) & (shifting_offset[3:0] == 4'd0);
    assign enc_page_last[l] = shifting_offset[7:4] == 4'd15;
    assign enc_die[l] = shifting_die;
  end

endmodule
