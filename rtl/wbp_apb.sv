module wbp_apb (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        core_rst,
  output logic [15:0] cfg_idle_limit,
  output logic        cfg_valid,
  output logic        cmd_flush,
  output logic        cmd_clear_errors,
  input  logic        st_cr_overflow,
  input  logic        st_rewrite,
  input  logic        st_not_ready,
  input  logic [7:0]  st_open_slots,
  input  logic [31:0] st_pages_written,
  input  logic [31:0] st_lines_accepted,
  input  logic [15:0] st_rewrites
);

  localparam logic [31:0] ID_VALUE = 32'h5742_0100;
  localparam logic [15:0] IDLE_LIMIT_DEFAULT = 16'h0400;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_IDLE_LIMIT = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_PAGES_WRITTEN = 3'd4;
  localparam logic [2:0] REG_LINES_ACCEPTED = 3'd5;
  localparam logic [2:0] REG_REWRITES = 3'd6;

  logic [2:0]  index;
  logic        address_ok;
  logic        writable;
  logic        access_error;

  logic [15:0] idle_limit;
  logic        busy;
  logic        done;
  logic        error;
  logic        cut;
  logic        req;
  logic        send_reload;
  logic        send_write;
  logic [2:0]  send_index;
  logic [15:0] send_data;
  logic        ack_apb;
  logic        cfg_valid_apb;
  logic [31:0] read_value;

  logic        req_core;
  logic        ack;
  logic        take;
  logic [31:0] status_data;

  // address decode
  assign index = paddr[4:2];
  assign address_ok = (paddr[11:5] == 7'd0) && (paddr[1:0] == 2'd0) && (index != 3'd7);
  assign writable = (index == REG_CTRL) || (index == REG_IDLE_LIMIT);
  assign access_error = !address_ok || (pwrite && !writable);

  // completion is held low while the synchronised reset is asserted
  assign pready = done && !apb_rst;
  assign pslverr = error && !apb_rst;

  // apb side
  wbp_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_apb)
  );

  wbp_sync u_cfg_valid_sync (
    .clk (pclk),
    .d   (cfg_valid),
    .q   (cfg_valid_apb)
  );

  always_comb begin
    case (send_index)
      REG_IDLE_LIMIT: read_value = {16'd0, idle_limit};
      REG_STATUS: read_value = status_data;
      REG_PAGES_WRITTEN: read_value = status_data;
      REG_LINES_ACCEPTED: read_value = status_data;
      REG_REWRITES: read_value = status_data;
      default: read_value = 32'd0;
    endcase
  end

  // an access held while the synchronised reset is asserted ends with an error
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      idle_limit <= IDLE_LIMIT_DEFAULT;
      busy <= 1'b0;
      cut <= psel;
      req <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      prdata <= 32'd0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      prdata <= 32'd0;

      // take a new access
      if (!psel) begin
        cut <= 1'b0;
      end
      if (psel && !busy && !done && (cut || !penable)) begin
        if (cut || access_error) begin
          done <= 1'b1;
          error <= 1'b1;
          cut <= 1'b0;
        end else if (index == REG_ID) begin
          done <= 1'b1;
          prdata <= ID_VALUE;
        end else begin
          busy <= 1'b1;
        end
      end

      // handshake with the core
      if (req) begin
        if (ack_apb) begin
          req <= 1'b0;
          if (!send_reload) begin
            busy <= 1'b0;
            done <= 1'b1;
            if (!send_write) begin
              prdata <= read_value;
            end
            if (send_write && send_index == REG_IDLE_LIMIT) begin
              idle_limit <= send_data;
            end
          end
        end else if (!cfg_valid_apb && !send_reload) begin
          req <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
          error <= 1'b1;
        end
      end else if (!ack_apb) begin
        if (!cfg_valid_apb) begin
          req <= 1'b1;
          send_reload <= 1'b1;
          send_write <= 1'b1;
          send_index <= REG_IDLE_LIMIT;
          send_data <= idle_limit;
        end else if (busy) begin
          req <= 1'b1;
          send_reload <= 1'b0;
          send_write <= pwrite;
          send_index <= index;
          send_data <= pwdata[15:0];
        end
      end

      // an access waiting while the core lacks its configuration ends with an error
      if (busy && !cfg_valid_apb && !(req && !send_reload)) begin
        busy <= 1'b0;
        done <= 1'b1;
        error <= 1'b1;
      end
    end
  end

  // core side
  wbp_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_core)
  );

  // Ordinary requests wait for the reload, so a request left over from before a
  // core reset is never carried out and its access ends with an error.
  assign take = req_core && !ack && (cfg_valid || send_reload);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_idle_limit <= IDLE_LIMIT_DEFAULT;
      cmd_flush <= 1'b0;
      cmd_clear_errors <= 1'b0;
    end else begin
      cmd_flush <= 1'b0;
      cmd_clear_errors <= 1'b0;
      if (!req_core) begin
        ack <= 1'b0;
      end
      if (take) begin
        ack <= 1'b1;
        if (send_reload) begin
          cfg_valid <= 1'b1;
        end
        if (send_write && send_index == REG_IDLE_LIMIT) begin
          cfg_idle_limit <= send_data;
        end
        if (send_write && send_index == REG_CTRL) begin
          cmd_flush <= send_data[0];
          cmd_clear_errors <= send_data[1];
        end
      end
    end
  end

  // status sample
  always_ff @(posedge clk) begin
    if (take) begin
      case (send_index)
        REG_STATUS: status_data <= {16'd0, st_open_slots, 5'd0, st_not_ready, st_rewrite, st_cr_overflow};
        REG_PAGES_WRITTEN: status_data <= st_pages_written;
        REG_LINES_ACCEPTED: status_data <= st_lines_accepted;
        REG_REWRITES: status_data <= {16'd0, st_rewrites};
        default: status_data <= 32'd0;
      endcase
    end
  end

endmodule
