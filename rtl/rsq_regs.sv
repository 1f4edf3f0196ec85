module rsq_regs (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [3:0]  start_version,
  output logic [15:0] link_timeout,

  input  logic [3:0]  epoch,
  input  logic [5:0]  credit_count_0,
  input  logic [5:0]  credit_count_1,
  input  logic [1:0]  credit_error,
  input  logic [15:0] force_valid,
  input  logic [1:0]  cells_out,
  input  logic [15:0] event_crc_data,
  input  logic [15:0] event_crc_control,
  input  logic [15:0] event_framing,
  input  logic [15:0] event_queue_full,
  input  logic [15:0] event_version_old,
  input  logic [15:0] event_version_window,

  output logic        table_request,
  output logic        table_write,
  output logic        table_half,
  output logic [8:0]  table_group,
  output logic        table_high,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam logic [1:0] TARGET_AXI = 2'd0;
  localparam logic [1:0] TARGET_CORE = 2'd1;
  localparam logic [1:0] TARGET_NONE = 2'd2;

  localparam logic [13:0] WORD_EPOCH = 14'h0040;
  localparam logic [13:0] WORD_LINK_FORCED = 14'h0041;
  localparam logic [13:0] WORD_CREDIT_ERROR = 14'h0042;
  localparam logic [13:0] WORD_CREDITS = 14'h0043;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCEPT,
    STATE_WAIT,
    STATE_RESPOND
  } axi_state_t;

  // a byte address that is not word aligned is outside the map
  function automatic logic [1:0] target_of(input logic [15:3] address, input logic [1:0] offset);
    if (offset != 2'b00) begin
      return TARGET_NONE;
    end
    if (address[15:3] == 13'h0000) begin
      return TARGET_AXI;
    end
    if (address[15:4] == 12'h010) begin
      return TARGET_CORE;
    end
    if (address[15:5] == 11'h010) begin
      return TARGET_CORE;
    end
    if (address[15:13] == 3'b001) begin
      return TARGET_CORE;
    end
    return TARGET_NONE;
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    count_ones = '0;
    for (int i = 0; i < 16; i++) begin
      count_ones = count_ones + 5'(bits[i]);
    end
  endfunction

  axi_state_t  axi_state;
  logic        access_write;
  logic [1:0]  access_target;
  logic        write_ready;
  logic        read_ready;
  logic        write_response;
  logic        read_response;
  logic [1:0]  response_code;
  logic [31:0] read_data;
  logic        request_valid;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_wdata;

  logic        axi_phase;
  logic        phase_sample;
  logic        response_valid;
  logic [31:0] response_data;
  logic        table_busy;
  logic        table_discard;
  logic [15:0] link_forced;
  logic [1:0]  credit_error_status;
  logic [15:0] event_report [6];
  logic [4:0]  event_count [8];
  logic [31:0] counter [8];
  logic [5:0]  counter_low [8];

  logic        core_in_reset;
  logic        write_waiting;
  logic [1:0]  write_target;
  logic [1:0]  read_target;
  logic        handshake;
  logic        finish;
  logic [1:0]  finish_code;
  logic [31:0] finish_data;
  logic [31:0] local_read_data;

  logic        axi_edge_next;
  logic        request_take;
  logic        table_access;
  logic        response_set;
  logic [31:0] core_read_data;
  logic [15:0] forced_clear;
  logic [1:0]  error_clear;

  // AXI4-Lite slave
  assign core_in_reset = !core_reset_n;
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign write_target = target_of(s_axi_awaddr[15:3], s_axi_awaddr[1:0]);
  assign read_target = target_of(s_axi_araddr[15:3], s_axi_araddr[1:0]);
  assign handshake = access_write ? write_ready && write_waiting : read_ready && s_axi_arvalid;
  assign local_read_data = s_axi_araddr[2] ? {16'h0000, link_timeout} : {28'h0000000, start_version};

  always_comb begin
    finish = 1'b0;
    finish_code = RESPONSE_OKAY;
    finish_data = '0;
    case (axi_state)
      STATE_ACCEPT: begin
        if (handshake) begin
          if (access_target == TARGET_AXI) begin
            finish = 1'b1;
            finish_data = local_read_data;
          end else if (access_target == TARGET_NONE) begin
            finish = 1'b1;
            finish_code = RESPONSE_DECERR;
          end else if (core_in_reset) begin
            finish = 1'b1;
            finish_code = RESPONSE_SLVERR;
          end
        end
      end
      STATE_WAIT: begin
        if (response_valid) begin
          finish = 1'b1;
          finish_data = response_data;
        end else if (core_in_reset) begin
          finish = 1'b1;
          finish_code = RESPONSE_SLVERR;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      axi_state <= STATE_IDLE;
      access_write <= 1'b0;
      access_target <= TARGET_NONE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
      response_code <= RESPONSE_OKAY;
      read_data <= '0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      start_version <= 4'd0;
      link_timeout <= 16'd1024;
    end else begin
      request_valid <= 1'b0;

      case (axi_state)
        STATE_IDLE: begin
          if (write_waiting) begin
            if (!(write_target == TARGET_CORE && core_in_reset)) begin
              write_ready <= 1'b1;
              access_write <= 1'b1;
              access_target <= write_target;
              axi_state <= STATE_ACCEPT;
            end
          end else if (s_axi_arvalid && !(read_target == TARGET_CORE && core_in_reset)) begin
            read_ready <= 1'b1;
            access_write <= 1'b0;
            access_target <= read_target;
            axi_state <= STATE_ACCEPT;
          end
        end

        STATE_ACCEPT: begin
          if (handshake) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            request_write <= access_write;
            request_address <= access_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
            request_wdata <= s_axi_wdata;
            if (access_write && access_target == TARGET_AXI) begin
              if (s_axi_awaddr[2]) begin
                link_timeout <= s_axi_wdata[15:0];
              end else begin
                start_version <= s_axi_wdata[3:0];
              end
            end
            if (!finish) begin
              request_valid <= 1'b1;
              axi_state <= STATE_WAIT;
            end
          end
        end

        STATE_RESPOND: begin
          if ((write_response && s_axi_bready) || (read_response && s_axi_rready)) begin
            write_response <= 1'b0;
            read_response <= 1'b0;
            axi_state <= STATE_IDLE;
          end
        end

        default: begin
        end
      endcase

      if (finish) begin
        write_response <= access_write;
        read_response <= !access_write;
        response_code <= finish_code;
        if (!access_write) begin
          read_data <= finish_data;
        end
        axi_state <= STATE_RESPOND;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = write_response;
  assign s_axi_bresp = response_code;
  assign s_axi_rvalid = read_response;
  assign s_axi_rresp = response_code;
  assign s_axi_rdata = read_data;

  // axi_clk phase, kept through axi_rst_n
  always_ff @(posedge axi_clk) begin
    if (!core_reset_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase_sample <= 1'b0;
    end else begin
      phase_sample <= axi_phase;
    end
  end

  // equal phases mean that the next core_clk edge is also an axi_clk edge
  assign axi_edge_next = phase_sample == axi_phase;

  // core requests
  assign request_take = request_valid && !axi_edge_next && axi_reset_n;
  assign table_access = request_address[13:11] == 3'b001;
  assign response_set = (request_take && !table_access) || (table_done && !table_discard);
  assign forced_clear = request_take && request_write && request_address == WORD_LINK_FORCED ? request_wdata[15:0] : 16'h0000;
  assign error_clear = request_take && request_write && request_address == WORD_CREDIT_ERROR ? request_wdata[1:0] : 2'b00;

  always_comb begin
    core_read_data = '0;
    if (request_address[13:3] == 11'h010) begin
      core_read_data = counter[request_address[2:0]];
    end else begin
      case (request_address)
        WORD_EPOCH: core_read_data = {28'h0000000, epoch};
        WORD_LINK_FORCED: core_read_data = {16'h0000, link_forced};
        WORD_CREDIT_ERROR: core_read_data = {30'h00000000, credit_error_status};
        WORD_CREDITS: core_read_data = {10'h000, credit_count_1, 10'h000, credit_count_0};
        default: core_read_data = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
      table_request <= 1'b0;
      table_busy <= 1'b0;
      table_discard <= 1'b0;
      table_write <= 1'b0;
      table_half <= 1'b0;
      table_group <= '0;
      table_high <= 1'b0;
      table_wdata <= '0;
    end else begin
      table_request <= request_take && table_access;

      if (request_take && table_access) begin
        table_busy <= 1'b1;
        table_write <= request_write;
        table_half <= request_address[10];
        table_group <= request_address[9:1];
        table_high <= request_address[0];
        table_wdata <= request_wdata;
      end else if (table_done) begin
        table_busy <= 1'b0;
      end

      if (table_done) begin
        table_discard <= 1'b0;
      end else if (table_busy && !axi_reset_n) begin
        table_discard <= 1'b1;
      end

      if (!axi_reset_n) begin
        response_valid <= 1'b0;
      end else if (response_set) begin
        response_valid <= 1'b1;
      end else if (axi_edge_next) begin
        response_valid <= 1'b0;
      end

      if (request_take && !table_access) begin
        response_data <= request_write ? 32'h00000000 : core_read_data;
      end else if (table_done) begin
        response_data <= table_write ? 32'h00000000 : table_rdata;
      end
    end
  end

  // sticky status
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      link_forced <= '0;
      credit_error_status <= '0;
    end else begin
      link_forced <= (link_forced & ~forced_clear) | force_valid;
      credit_error_status <= (credit_error_status & ~error_clear) | credit_error;
    end
  end

  // event counters
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counter_low[i] = {1'b0, counter[i][4:0]} + {1'b0, event_count[i]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int i = 0; i < 6; i++) begin
        event_report[i] <= '0;
      end
      for (int i = 0; i < 8; i++) begin
        event_count[i] <= '0;
        counter[i] <= '0;
      end
    end else begin
      event_report[0] <= event_crc_data;
      event_report[1] <= event_crc_control;
      event_report[2] <= event_framing;
      event_report[3] <= event_queue_full;
      event_report[4] <= event_version_old;
      event_report[5] <= event_version_window;

      event_count[0] <= 5'(cells_out[0]) + 5'(cells_out[1]);
      for (int i = 0; i < 6; i++) begin
        event_count[i+1] <= count_ones(event_report[i]);
      end
      event_count[7] <= count_ones(force_valid);

      // carry select on bits [31:5] keeps the 32-bit add off the ripple path
      for (int i = 0; i < 8; i++) begin
        counter[i][4:0] <= counter_low[i][4:0];
        if (counter_low[i][5]) begin
          counter[i][31:5] <= counter[i][31:5] + 27'd1;
        end
      end
    end
  end

endmodule
