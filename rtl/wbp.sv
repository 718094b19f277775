module wbp #(
  parameter int LANES = 2,
  parameter int SCAN_CHAINS = 26
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [39:0]            in_addr,
  input  logic [511:0]           in_data,

  output logic                   rq_valid,
  input  logic                   rq_ready,
  output logic [31:0]            rq_page,

  input  logic                   rb_valid,
  output logic                   rb_ready,
  input  logic [3:0]             rb_cw,
  input  logic [255:0]           rb_data,

  output logic                   cw_valid,
  input  logic                   cw_ready,
  output logic [3:0]             cw_die,
  output logic                   cw_last,
  output logic [127:0]           cw_data,

  input  logic                   cr_valid,
  output logic                   cr_ready,
  input  logic [3:0]             cr_die,
  input  logic [7:0]             cr_beats,

  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;
  logic core_rst;
  logic apb_rst_n;
  logic apb_rst;
  logic core_ready;
  logic [1:0] phase;

  // reset synchronisers
  wbp_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  wbp_sync u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

  assign core_rst = ~core_rst_n;
  assign apb_rst = ~apb_rst_n;

  // configuration and status
  logic [15:0] cfg_idle_limit;
  logic        cfg_valid;
  logic        cmd_flush;
  logic        cmd_clear_errors;
  logic        st_cr_overflow;
  logic        st_rewrite;
  logic [7:0]  st_open_slots;
  logic [31:0] st_pages_written;
  logic [31:0] st_lines_accepted;
  logic [15:0] st_rewrites;

  wbp_apb u_apb (
    .pclk              (pclk),
    .apb_rst           (apb_rst),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .core_rst          (core_rst),
    .cfg_idle_limit    (cfg_idle_limit),
    .cfg_valid         (cfg_valid),
    .cmd_flush         (cmd_flush),
    .cmd_clear_errors  (cmd_clear_errors),
    .st_cr_overflow    (st_cr_overflow),
    .st_rewrite        (st_rewrite),
    .st_not_ready      (~core_ready),
    .st_open_slots     (st_open_slots),
    .st_pages_written  (st_pages_written),
    .st_lines_accepted (st_lines_accepted),
    .st_rewrites       (st_rewrites)
  );

  // line intake
  logic         ready_next;
  logic         held_valid;
  logic [31:0]  held_page;
  logic         line_valid;
  logic         line_read;
  logic [39:0]  line_addr;
  logic [511:0] line_data;

  wbp_intake u_intake (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .phase             (phase),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_addr           (in_addr),
    .in_data           (in_data),
    .ready_next        (ready_next),
    .held_valid        (held_valid),
    .held_page         (held_page),
    .line_valid        (line_valid),
    .line_read         (line_read),
    .line_addr         (line_addr),
    .line_data         (line_data),
    .st_lines_accepted (st_lines_accepted)
  );

  // slot tracker
  logic [2:0]  place_slot;
  logic [5:0]  place_index;
  logic        count_inc;
  logic [2:0]  count_slot;
  logic [7:0]  clear_slots;
  logic        last_read;
  logic [7:0]  member;
  logic [63:0] older;
  logic        wb_start;
  logic [31:0] wb_page;
  logic [3:0]  wb_die;
  logic [2:0]  wb_seq;
  logic        wb_end;
  logic        merge_done;
  logic        page_sent;
  logic        push_valid;
  logic [31:0] push_page;
  logic [7:0]  push_mask;
  logic        push_ready;
  logic [15:0] die_full;

  wbp_slot_tracker u_slot_tracker (
    .clk              (clk),
    .rst              (core_rst),
    .core_ready       (core_ready),
    .phase            (phase),
    .held_valid       (held_valid),
    .held_page        (held_page),
    .ready_next       (ready_next),
    .line_valid       (line_valid),
    .line_page        (line_addr[39:8]),
    .place_slot       (place_slot),
    .place_index      (place_index),
    .count_inc        (count_inc),
    .count_slot       (count_slot),
    .clear_slots      (clear_slots),
    .last_read        (last_read),
    .member           (member),
    .older            (older),
    .wb_start         (wb_start),
    .wb_page          (wb_page),
    .merge_done       (merge_done),
    .wb_end           (wb_end),
    .push_valid       (push_valid),
    .push_page        (push_page),
    .push_mask        (push_mask),
    .push_ready       (push_ready),
    .die_full         (die_full),
    .cfg_idle_limit   (cfg_idle_limit),
    .cmd_flush        (cmd_flush),
    .cmd_clear_errors (cmd_clear_errors),
    .st_open_slots    (st_open_slots),
    .st_pages_written (st_pages_written),
    .st_rewrites      (st_rewrites),
    .st_rewrite       (st_rewrite)
  );

  // dirty-line store
  logic         store_rd_req;
  logic [2:0]   store_rd_slot;
  logic [5:0]   store_rd_index;
  logic         store_rd_ack;
  logic         store_rd_valid;
  logic [511:0] store_rd_data;

  wbp_store u_store (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .write_load     (line_read),
    .write_data     (line_data),
    .place_slot     (place_slot),
    .place_index    (place_index),
    .store_rd_req   (store_rd_req),
    .store_rd_slot  (store_rd_slot),
    .store_rd_index (store_rd_index),
    .store_rd_ack   (store_rd_ack),
    .store_rd_valid (store_rd_valid),
    .store_rd_data  (store_rd_data)
  );

  // page directory
  logic       dir_req;
  logic [7:0] dir_offset;
  logic       dir_ack;
  logic       dir_rsp_valid;
  logic       dir_rsp_hit;
  logic [2:0] dir_rsp_slot;
  logic [5:0] dir_rsp_index;

  wbp_directory u_directory (
    .clk             (clk),
    .rst             (core_rst),
    .cfg_valid       (cfg_valid),
    .core_ready      (core_ready),
    .phase           (phase),
    .line_read       (line_read),
    .line_offset     (line_addr[7:0]),
    .place_slot      (place_slot),
    .place_index     (place_index),
    .dir_req         (dir_req),
    .dir_offset      (dir_offset),
    .dir_ack         (dir_ack),
    .dir_rsp_valid   (dir_rsp_valid),
    .dir_rsp_hit     (dir_rsp_hit),
    .dir_rsp_slot    (dir_rsp_slot),
    .dir_rsp_index   (dir_rsp_index),
    .member          (member),
    .older           (older),
    .count_inc       (count_inc),
    .count_slot      (count_slot),
    .clear_slots     (clear_slots),
    .last_read       (last_read)
  );

  // die queue and write-back scheduler
  wbp_die_queue u_die_queue (
    .clk        (clk),
    .rst        (core_rst),
    .core_ready (core_ready),
    .push_valid (push_valid),
    .push_page  (push_page),
    .push_mask  (push_mask),
    .push_ready (push_ready),
    .die_full   (die_full),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_page    (rq_page),
    .wb_start   (wb_start),
    .wb_page    (wb_page),
    .wb_die     (wb_die),
    .wb_seq     (wb_seq),
    .wb_end     (wb_end),
    .page_sent  (page_sent)
  );

  // read-back buffer
  logic [LANES-1:0][2:0] look_seq;
  logic [LANES-1:0][3:0] look_cw;
  logic [LANES-1:0]      look_hit;
  logic [LANES-1:0][3:0] look_slot;
  logic                  rb_line_req;
  logic [3:0]            rb_line_slot;
  logic [3:0]            rb_line_line;
  logic [LANES-1:0]      rb_line_lane;
  logic [LANES-1:0]      release_req;
  logic [LANES-1:0][3:0] release_slot;
  logic                  rb_line_valid;
  logic [LANES-1:0]      rb_line_valid_lane;
  logic [511:0]          rb_line_data;

  wbp_readback #(
    .LANES (LANES)
  ) u_readback (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_cw           (rb_cw),
    .rb_data         (rb_data),
    .look_seq        (look_seq),
    .look_cw         (look_cw),
    .look_hit        (look_hit),
    .look_slot       (look_slot),
    .line_req        (rb_line_req),
    .line_slot       (rb_line_slot),
    .line_line       (rb_line_line),
    .line_lane       (rb_line_lane),
    .release_req     (release_req),
    .release_slot    (release_slot),
    .line_valid      (rb_line_valid),
    .line_valid_lane (rb_line_valid_lane),
    .line_data       (rb_line_data)
  );

  // merge
  logic [LANES-1:0]       enc_valid;
  logic [LANES-1:0][63:0] enc_data;
  logic [LANES-1:0]       enc_first;
  logic [LANES-1:0][3:0]  enc_die;
  logic [LANES-1:0]       enc_page_last;
  logic [LANES-1:0]       enc_ready;

  wbp_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .wb_start        (wb_start),
    .wb_die          (wb_die),
    .wb_seq          (wb_seq),
    .dir_req         (dir_req),
    .dir_offset      (dir_offset),
    .dir_ack         (dir_ack),
    .dir_rsp_valid   (dir_rsp_valid),
    .dir_rsp_hit     (dir_rsp_hit),
    .dir_rsp_slot    (dir_rsp_slot),
    .dir_rsp_index   (dir_rsp_index),
    .store_rd_req    (store_rd_req),
    .store_rd_slot   (store_rd_slot),
    .store_rd_index  (store_rd_index),
    .store_rd_ack    (store_rd_ack),
    .store_rd_valid  (store_rd_valid),
    .store_rd_data   (store_rd_data),
    .merge_done      (merge_done),
    .look_seq        (look_seq),
    .look_cw         (look_cw),
    .look_hit        (look_hit),
    .look_slot       (look_slot),
    .line_req        (rb_line_req),
    .line_slot       (rb_line_slot),
    .line_line       (rb_line_line),
    .line_lane       (rb_line_lane),
    .release_req     (release_req),
    .release_slot    (release_slot),
    .line_valid      (rb_line_valid),
    .line_valid_lane (rb_line_valid_lane),
    .line_data       (rb_line_data),
    .enc_valid       (enc_valid),
    .enc_data        (enc_data),
    .enc_first       (enc_first),
    .enc_die         (enc_die),
    .enc_page_last   (enc_page_last),
    .enc_ready       (enc_ready)
  );

  // encoder lanes
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][63:0]  lane_data;
  logic [LANES-1:0]        lane_first;
  logic [LANES-1:0][3:0]   lane_die;
  logic [LANES-1:0]        lane_page_last;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0]        lane_parity_valid;
  logic [LANES-1:0][383:0] lane_parity;
  logic [LANES-1:0]        lane_parity_ready;

  for (genvar l = 0; l < LANES; l++) begin : lane
    wbp_bch_lane u_bch_lane (
      .clk              (clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .in_valid         (enc_valid[l]),
      .in_data          (enc_data[l]),
      .in_first         (enc_first[l]),
      .in_die           (enc_die[l]),
      .in_page_last     (enc_page_last[l]),
      .in_ready         (enc_ready[l]),
      .out_valid        (lane_valid[l]),
      .out_data         (lane_data[l]),
      .out_first        (lane_first[l]),
      .out_die          (lane_die[l]),
      .out_page_last    (lane_page_last[l]),
      .out_ready        (lane_ready[l]),
      .out_parity_valid (lane_parity_valid[l]),
      .out_parity       (lane_parity[l]),
      .out_parity_ready (lane_parity_ready[l])
    );
  end

  // output staging and codeword output
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [3:0]   beat_die;
  logic         beat_last;
  logic         beat_page_last;
  logic         beat_credit;

  wbp_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_first        (lane_first),
    .lane_die          (lane_die),
    .lane_page_last    (lane_page_last),
    .lane_ready        (lane_ready),
    .lane_parity_valid (lane_parity_valid),
    .lane_parity       (lane_parity),
    .lane_parity_ready (lane_parity_ready),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_die          (beat_die),
    .beat_last         (beat_last),
    .beat_page_last    (beat_page_last),
    .beat_credit       (beat_credit)
  );

  wbp_output u_output (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .cmd_clear_errors (cmd_clear_errors),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_die         (beat_die),
    .beat_last        (beat_last),
    .beat_page_last   (beat_page_last),
    .beat_credit      (beat_credit),
    .cw_valid         (cw_valid),
    .cw_ready         (cw_ready),
    .cw_die           (cw_die),
    .cw_last          (cw_last),
    .cw_data          (cw_data),
    .cr_valid         (cr_valid),
    .cr_ready         (cr_ready),
    .cr_die           (cr_die),
    .cr_beats         (cr_beats),
    .st_cr_overflow   (st_cr_overflow),
    .page_sent        (page_sent)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
