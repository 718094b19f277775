module wbp_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_load,
  input  logic [511:0] write_data,
  input  logic [2:0]   place_slot,
  input  logic [5:0]   place_index,

  input  logic         store_rd_req,
  input  logic [2:0]   store_rd_slot,
  input  logic [5:0]   store_rd_index,
  output logic         store_rd_ack,
  output logic         store_rd_valid,
  output logic [511:0] store_rd_data
);

  logic         write_pending;
  logic [511:0] write_line;
  logic         write_clk;
  logic         read_take;
  logic         read_pending;
  logic         read_group;
  logic         read_clk;
  logic [511:0] macro_rdata [2];

  // write data register beside the macros
  wbp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_line <= write_data;
  end

  // merge reads yield to the line write in the cycle after the load
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      store_rd_ack <= 1'b0;
    end else begin
      write_pending <= write_load;
      store_rd_ack <= ~write_load;
    end
  end

  assign read_take = store_rd_req & store_rd_ack;

  // two groups of four macros
  for (genvar g = 0; g < 2; g++) begin : group
    logic       group_write;
    logic       group_read;
    logic [7:0] group_addr;

    assign group_write = write_pending & place_slot[2] == 1'(g);
    assign group_read = read_take & store_rd_slot[2] == 1'(g);
    assign group_addr = group_write ? {place_slot[1:0], place_index} : {store_rd_slot[1:0], store_rd_index};

    for (genvar q = 0; q < 4; q++) begin : macro
      wbp_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (group_write | group_read),
        .we    (group_write),
        .addr  (group_addr),
        .wdata (write_line[128*q +: 128]),
        .rdata (macro_rdata[g][128*q +: 128])
      );
    end
  end

  // read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_group <= store_rd_slot[2];
    end
  end

  wbp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    store_rd_data <= macro_rdata[read_group];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_rd_valid <= 1'b0;
    end else begin
      store_rd_valid <= read_pending;
    end
  end

endmodule
