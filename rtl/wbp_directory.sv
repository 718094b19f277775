module wbp_directory (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  output logic        core_ready,
  output logic [1:0]  phase,

  input  logic        line_read,
  input  logic [7:0]  line_offset,
  input  logic [2:0]  place_slot,
  input  logic [5:0]  place_index,

  input  logic        dir_req,
  input  logic [7:0]  dir_offset,
  output logic        dir_ack,
  output logic        dir_rsp_valid,
  output logic        dir_rsp_hit,
  output logic [2:0]  dir_rsp_slot,
  output logic [5:0]  dir_rsp_index,

  input  logic [7:0]  member,
  input  logic [63:0] older,
  output logic        count_inc,
  output logic [2:0]  count_slot,
  output logic [7:0]  clear_slots,
  output logic        last_read
);

  typedef enum logic [1:0] {
    OP_NONE  = 2'd0,
    OP_LINE  = 2'd1,
    OP_MERGE = 2'd2
  } dir_op_t;

  logic        sweeping;
  logic [7:0]  sweep_addr;
  logic        merge_take;
  logic        clear_next;

  dir_op_t     op1;
  logic [7:0]  addr1;
  dir_op_t     op2;
  logic [7:0]  addr2;
  logic [63:0] word2;
  logic [7:0]  hit2;
  logic [7:0]  mask2;

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // schedule: merge, line read, merge, line write
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // clearing sweep after every core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
      core_ready <= 1'b0;
    end else begin
      if (sweep_addr == 8'hff) begin
        sweeping <= 1'b0;
      end
      if (sweeping) begin
        sweep_addr <= sweep_addr + 8'd1;
      end
      core_ready <= ~sweeping & cfg_valid;
    end
  end

  // merge slots; a merge read that hits keeps the next merge slot for its clear
  assign merge_take = dir_req & dir_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      dir_ack <= 1'b0;
      last_read <= 1'b0;
    end else begin
      dir_ack <= phase[0] & ~clear_next & core_ready;
      last_read <= merge_take & dir_offset == 8'hff;
    end
  end

  // line write and merge clear
  logic [63:0] member_mask;
  logic [63:0] line_word;
  logic        write_line;
  logic        write_merge;

  always_comb begin
    // field written byte by byte: Yosys turns an indexed part-select write
    // into a negative-offset select that Verilator reads as offset zero
    for (int s = 0; s < 8; s++) begin
      member_mask[8*s +: 8] = {8{mask2[s]}};
      line_word[8*s +: 8] = place_slot == 3'(s) ? {1'b1, place_index, 1'b0} : word2[8*s +: 8];
    end
    write_line = op2 == OP_LINE;
    write_merge = op2 == OP_MERGE & |hit2;
  end

  always_comb begin
    macro_ce = 1'b0;
    macro_we = 1'b0;
    macro_addr = sweep_addr;
    macro_wdata = '0;
    if (sweeping) begin
      macro_ce = 1'b1;
      macro_we = 1'b1;
    end else if (write_line) begin
      macro_ce = 1'b1;
      macro_we = 1'b1;
      macro_addr = addr2;
      macro_wdata = line_word;
    end else if (write_merge) begin
      macro_ce = 1'b1;
      macro_we = 1'b1;
      macro_addr = addr2;
      macro_wdata = word2 & ~member_mask;
    end else if (line_read) begin
      macro_ce = 1'b1;
      macro_addr = line_offset;
    end else if (merge_take) begin
      macro_ce = 1'b1;
      macro_addr = dir_offset;
    end
  end

  wbp_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      op1 <= OP_NONE;
      op2 <= OP_NONE;
    end else begin
      if (line_read & ~sweeping) begin
        op1 <= OP_LINE;
      end else if (merge_take) begin
        op1 <= OP_MERGE;
      end else begin
        op1 <= OP_NONE;
      end
      op2 <= op1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_read) begin
      addr1 <= line_offset;
    end else if (merge_take) begin
      addr1 <= dir_offset;
    end
  end

  // a write in the cycle after a read replaces that read's word
  logic [63:0] word1;
  logic [7:0]  hit1;

  always_comb begin
    if ((write_line | write_merge) & addr2 == addr1) begin
      word1 = macro_wdata;
    end else begin
      word1 = macro_rdata;
    end
    for (int s = 0; s < 8; s++) begin
      hit1[s] = member[s] & word1[8*s + 7];
    end
    clear_next = op1 == OP_MERGE & |hit1;
  end

  always_ff @(posedge clk) begin
    if (op1 != OP_NONE) begin
      addr2 <= addr1;
      word2 <= word1;
      hit2 <= hit1;
      mask2 <= member;
    end
  end

  // merge response, newest valid field of the page
  logic [7:0] newest;
  logic [2:0] newest_slot;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      newest[s] = hit2[s] & ~|(hit2 & older[8*s +: 8]);
    end
    newest_slot = '0;
    for (int s = 0; s < 8; s++) begin
      if (newest[s]) begin
        newest_slot = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dir_rsp_valid <= 1'b0;
      count_inc <= 1'b0;
      clear_slots <= '0;
    end else begin
      dir_rsp_valid <= op2 == OP_MERGE;
      count_inc <= write_line & ~word2[8*place_slot + 7];
      clear_slots <= op2 == OP_MERGE ? hit2 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (op2 == OP_MERGE) begin
      dir_rsp_hit <= |hit2;
      dir_rsp_slot <= newest_slot;
      dir_rsp_index <= word2[8*newest_slot + 1 +: 6];
    end
    if (write_line) begin
      count_slot <= place_slot;
    end
  end

endmodule
