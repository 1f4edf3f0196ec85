module rsq_tb;

  import rsq_model_pkg::*;

  localparam logic [15:0] ADDRESS_START_VERSION = 16'h0000;
  localparam logic [15:0] ADDRESS_LINK_TIMEOUT = 16'h0004;
  localparam logic [15:0] ADDRESS_EPOCH = 16'h0100;
  localparam logic [15:0] ADDRESS_LINK_FORCED = 16'h0104;
  localparam logic [15:0] ADDRESS_CREDIT_ERROR = 16'h0108;
  localparam logic [15:0] ADDRESS_CREDITS = 16'h010C;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0200;
  localparam logic [15:0] ADDRESS_TABLE = 16'h2000;

  localparam int RESPONSE_NONE = -1;
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_SLVERR = 2;
  localparam int RESPONSE_DECERR = 3;

  localparam int AXI_TIMEOUT = 1000;
  localparam int CREDIT_MAX = 63;

  string counter_name [COUNTERS] = '{"CELLS_OUT", "CRC_DATA", "CRC_CONTROL", "FRAMING", "QUEUE_FULL",
                                     "VERSION_OLD", "VERSION_WINDOW", "LINK_TIMEOUT_EVENTS"};

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic [1023:0] link_data;
  logic [15:0] link_valid;
  logic [15:0] link_sop;
  logic [1023:0] out_cell;
  logic [127:0] out_bitmap;
  logic [1:0] out_valid;
  logic [1:0] out_credit;
  logic out_credit_ready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

  rsq dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_sop(link_sop),
    .out_cell(out_cell),
    .out_bitmap(out_bitmap),
    .out_valid(out_valid),
    .out_credit(out_credit),
    .out_credit_ready(out_credit_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rsq_model model;

  string test;
  real period_ns;
  int cycle;
  int watchdog_cycles;
  int errors;

  // link stimulus
  logic [65:0] beat_queue [LINKS][$];
  bit traffic_on [LINKS];
  int data_permille [LINKS];
  int gap_permille;
  int fill_limit;
  logic [3:0] send_version [LINKS];
  bit marker_pending [LINKS];
  int marker_cycle [LINKS];
  logic [3:0] marker_version [LINKS];
  bit marker_corrupt [LINKS];
  int unsigned next_id;
  int group_list [$];

  // traffic manager
  int tm_capacity [LANES];
  int tm_held [LANES];
  int tm_owed [LANES];
  int tm_drain_interval [LANES];
  bit tm_hold [LANES];
  bit tm_advertise;
  int raw_pulses [LANES];
  bit junk_pulses;
  logic ready_previous;
  int credit_count [LANES];
  logic [1:0] credit_error;
  int lane_cells [LANES];

  // output checks
  bit monitor_on;
  logic [511:0] last_cell [LANES];
  logic [63:0] last_bitmap [LANES];
  int core_fall_cycle;
  int core_rise_cycle;
  bit core_reset_low;
  int axi_fall_cycle;
  int axi_rise_cycle;

  // axi protocol state
  int outstanding;
  logic previous_bvalid;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_rvalid;
  logic previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;
  int read_accept_cycle;
  bit random_ready;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      if (core_clk)
        core_clk = 0;
      else
        {core_clk, axi_clk} = {1'b1, ~axi_clk};
    end
  end

  // beats as the design samples them
  always @(posedge core_clk) begin
    cycle++;
    model.cycle = cycle;
    for (int k = 0; k < LINKS; k++)
      model.link_beat(k, link_valid[k], link_sop[k], link_data[64*k +: 64]);
    if (cycle >= watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(negedge core_clk) begin
    observe_outputs();
    model.end_of_cycle();
    traffic_manager();
    drive_links();
  end

  always @(negedge core_clk)
    if (axi_clk === 1'b0)
      axi_protocol_check();

  // output lanes
  function automatic void observe_outputs();
    logic [511:0] cell_bits;
    logic [63:0] bitmap;
    bit in_reset_window;
    bit reset_effective;
    in_reset_window = core_reset_low || cycle - core_rise_cycle <= 4;
    reset_effective = (core_reset_low && cycle - core_fall_cycle >= 5) || (!core_reset_low && cycle - core_rise_cycle < 2);
    if (!monitor_on)
      return;
    if (reset_effective && (out_valid !== 2'b00 || out_credit_ready !== 1'b0))
      fail($sformatf("out_valid %b, out_credit_ready %b while the core is in reset", out_valid, out_credit_ready));
    model.outputs_begin();
    for (int lane = 0; lane < LANES; lane++) begin
      cell_bits = out_cell[512*lane +: 512];
      bitmap = out_bitmap[64*lane +: 64];
      if (out_valid[lane] === 1'b1) begin
        model.release_cell(lane, cell_bits, bitmap);
        lane_cells[lane]++;
        tm_held[lane]++;
        if (tm_held[lane] > tm_capacity[lane])
          fail($sformatf("lane %0d overruns the traffic manager buffer of %0d cells", lane, tm_capacity[lane]));
        credit_count[lane]--;
        if (credit_count[lane] < 0)
          fail($sformatf("lane %0d: cell sent without credit", lane));
      end else if (out_valid[lane] !== 1'b0) begin
        fail($sformatf("out_valid[%0d] is %b", lane, out_valid[lane]));
      end else if (!in_reset_window) begin
        if (cell_bits !== last_cell[lane] || bitmap !== last_bitmap[lane])
          fail($sformatf("lane %0d: out_cell or out_bitmap changes while out_valid is low", lane));
      end else if ((cell_bits !== last_cell[lane] && cell_bits !== '0) || (bitmap !== last_bitmap[lane] && bitmap !== '0)) begin
        fail($sformatf("lane %0d: out_cell or out_bitmap changes to a value other than zero in reset", lane));
      end
      last_cell[lane] = cell_bits;
      last_bitmap[lane] = bitmap;
    end
  endfunction

  // the traffic manager frees buffers and returns one credit a pulse
  function automatic void traffic_manager();
    logic ready;
    ready = out_credit_ready === 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      out_credit[lane] = 1'b0;
      if (!ready) begin
        credit_count[lane] = 0;
        if (junk_pulses)
          out_credit[lane] = 1'($urandom_range(1));
        continue;
      end
      if (!ready_previous && tm_advertise)
        tm_owed[lane] = tm_capacity[lane] - tm_held[lane];
      if (!tm_hold[lane] && tm_held[lane] > 0) begin
        if (tm_drain_interval[lane] == 0) begin
          tm_owed[lane] += tm_held[lane];
          tm_held[lane] = 0;
        end else if (cycle % tm_drain_interval[lane] == 0) begin
          tm_owed[lane]++;
          tm_held[lane]--;
        end
      end
      if (raw_pulses[lane] > 0) begin
        raw_pulses[lane]--;
        out_credit[lane] = 1'b1;
      end else if (tm_advertise && tm_owed[lane] > 0) begin
        tm_owed[lane]--;
        out_credit[lane] = 1'b1;
      end
      if (out_credit[lane]) begin
        if (credit_count[lane] == CREDIT_MAX)
          credit_error[lane] = 1'b1;
        else
          credit_count[lane]++;
      end
    end
    ready_previous = ready;
  endfunction

  // cell building
  function automatic logic [511:0] make_cell(logic [1:0] kind, logic [3:0] version, int group, int k);
    logic [511:0] cell_bits;
    for (int i = 0; i < 16; i++)
      cell_bits[32*i +: 32] = $urandom;
    cell_bits[1:0] = kind;
    cell_bits[7:4] = version;
    cell_bits[11:8] = 4'(k);
    cell_bits[24:16] = 9'(group);
    if (kind == CELL_DATA) begin
      cell_bits[63:32] = next_id;
      next_id++;
    end
    cell_bits[511:480] = cell_crc(cell_bits);
    return cell_bits;
  endfunction

  // a flipped payload bit leaves type, version, group and id intact
  function automatic logic [511:0] corrupt(logic [511:0] cell_bits);
    int position;
    position = $urandom_range(447, 64);
    cell_bits[position] = ~cell_bits[position];
    return cell_bits;
  endfunction

  function automatic int pick_group();
    return group_list[$urandom_range(group_list.size() - 1)];
  endfunction

  function automatic void push_beats(int k, logic [511:0] cell_bits, int first, int last, bit gaps);
    for (int beat = first; beat <= last; beat++) begin
      beat_queue[k].push_back({1'b1, beat == 0, cell_bits[64*beat +: 64]});
      if (gaps)
        while ($urandom_range(999) < gap_permille)
          beat_queue[k].push_back({2'b00, 64'h0});
    end
  endfunction

  function automatic void push_cell(int k, logic [511:0] cell_bits);
    push_beats(k, cell_bits, 0, 7, 0);
  endfunction

  function automatic void push_gap(int k, int beats);
    repeat (beats)
      beat_queue[k].push_back({2'b00, 64'h0});
  endfunction

  function automatic void generate_cell(int k);
    logic [511:0] cell_bits;
    logic [1:0] kind;
    if (marker_pending[k] && cycle >= marker_cycle[k]) begin
      marker_pending[k] = 0;
      send_version[k] = marker_version[k];
      cell_bits = make_cell(CELL_MARKER, send_version[k], 0, k);
      push_beats(k, marker_corrupt[k] ? corrupt(cell_bits) : cell_bits, 0, 7, 1);
      return;
    end
    kind = $urandom_range(999) < data_permille[k] ? CELL_DATA : CELL_IDLE;
    if (fill_limit > 0 && model.occupancy(k) + beat_queue[k].size() / 8 + 1 >= fill_limit)
      kind = CELL_IDLE;
    push_beats(k, make_cell(kind, send_version[k], pick_group(), k), 0, 7, 1);
  endfunction

  function automatic void drive_links();
    logic [65:0] entry;
    for (int k = 0; k < LINKS; k++) begin
      if (traffic_on[k] && beat_queue[k].size() < 9)
        generate_cell(k);
      if (beat_queue[k].size() > 0) begin
        entry = beat_queue[k].pop_front();
        link_valid[k] = entry[65];
        link_sop[k] = entry[64];
        if (entry[65])
          link_data[64*k +: 64] = entry[63:0];
      end else begin
        link_valid[k] = 1'b0;
        link_sop[k] = 1'b0;
      end
    end
  endfunction

  // axi4-lite master; drives just after an axi_clk edge and samples just before the next
  task automatic axi_drive_point();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
  endtask

  function automatic logic pick_ready();
    return random_ready ? 1'($urandom_range(1)) : 1'b1;
  endfunction

  function automatic void axi_idle();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endfunction

  task automatic agent_write(input logic [15:0] address, input logic [31:0] data, output int response);
    int waited;
    response = RESPONSE_NONE;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axi_rst_n !== 1'b1) begin
        axi_idle();
        return;
      end
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        axi_idle();
        return;
      end
    end
    axi_drive_point();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    waited = 0;
    forever begin
      s_axi_bready = pick_ready();
      axi_sample_point();
      if (axi_rst_n !== 1'b1) begin
        axi_idle();
        return;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %h", address));
        axi_idle();
        return;
      end
      axi_drive_point();
    end
    response = s_axi_bresp;
    axi_drive_point();
    s_axi_bready = 0;
  endtask

  task automatic agent_read(input logic [15:0] address, output logic [31:0] data, output int response);
    int waited;
    response = RESPONSE_NONE;
    data = 'x;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axi_rst_n !== 1'b1) begin
        axi_idle();
        return;
      end
      if (s_axi_arready === 1'b1)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        axi_idle();
        return;
      end
    end
    read_accept_cycle = cycle + 1;
    axi_drive_point();
    s_axi_arvalid = 0;
    waited = 0;
    forever begin
      s_axi_rready = pick_ready();
      axi_sample_point();
      if (axi_rst_n !== 1'b1) begin
        axi_idle();
        return;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response from %h", address));
        axi_idle();
        return;
      end
      axi_drive_point();
    end
    response = s_axi_rresp;
    data = s_axi_rdata;
    axi_drive_point();
    s_axi_rready = 0;
  endtask

  // one agent carries out every access, so its handshake code is built once
  int request_kind;
  bit request_done;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_result;
  int request_response;

  initial begin
    request_kind = 0;
    request_done = 0;
    forever begin
      @(negedge core_clk);
      if (request_kind == 1)
        agent_write(request_address, request_data, request_response);
      else if (request_kind == 2)
        agent_read(request_address, request_result, request_response);
      if (request_kind != 0) begin
        request_kind = 0;
        request_done = 1;
      end
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output int response);
    request_address = address;
    request_data = data;
    request_done = 0;
    request_kind = 1;
    wait (request_done);
    response = request_response;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    request_address = address;
    request_done = 0;
    request_kind = 2;
    wait (request_done);
    data = request_result;
    response = request_response;
  endtask

  // slave rules seen at every axi_clk edge
  function automatic void axi_protocol_check();
    bit write_handshake;
    bit read_handshake;
    bit reset_effective;
    if (axi_rst_n !== 1'b1 || cycle - axi_rise_cycle < 4) begin
      reset_effective = (axi_rst_n !== 1'b1 && cycle - axi_fall_cycle >= 8) || (axi_rst_n === 1'b1 && cycle - axi_rise_cycle < 4);
      if (reset_effective && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid output high in reset");
      outstanding = 0;
      previous_bvalid = 0;
      previous_rvalid = 0;
      return;
    end
    write_handshake = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    read_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready)
      fail("write address and data accepted apart");
    if ((write_handshake || read_handshake) && outstanding != 0)
      fail("access accepted before the last response was taken");
    if (write_handshake && read_handshake)
      fail("write and read accepted together");
    if (read_handshake && s_axi_awvalid && s_axi_wvalid)
      fail("read accepted ahead of a waiting write");
    if (s_axi_bvalid === 1'b1 && outstanding != 1)
      fail("write response with no write accepted");
    if (s_axi_rvalid === 1'b1 && outstanding != 2)
      fail("read response with no read accepted");
    if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
      fail("write response dropped or changed before it was taken");
    if (previous_rvalid && !previous_rready && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp))
      fail("read response dropped or changed before it was taken");
    if (s_axi_bvalid === 1'b1 && s_axi_bready)
      outstanding = 0;
    if (s_axi_rvalid === 1'b1 && s_axi_rready)
      outstanding = 0;
    if (write_handshake)
      outstanding = 1;
    if (read_handshake)
      outstanding = 2;
    previous_bvalid = s_axi_bvalid === 1'b1;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid === 1'b1;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
  endfunction

  // register access helpers
  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("write to %h answered %0d", address, response));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", name, data & mask, expected & mask));
  endtask

  task automatic set_start_version(logic [3:0] version);
    register_write(ADDRESS_START_VERSION, 32'(version));
    model.start_version = version;
  endtask

  task automatic set_link_timeout(int value);
    register_write(ADDRESS_LINK_TIMEOUT, 32'(value));
    model.link_timeout = value;
  endtask

  function automatic logic [15:0] table_address(int half, int group);
    return ADDRESS_TABLE + 16'(half * 16'h1000) + 16'(group * 8);
  endfunction

  task automatic table_write(int half, int group, logic [63:0] value);
    register_write(table_address(half, group), value[31:0]);
    model.table_write_begin(half, group, value);
    register_write(table_address(half, group) + 16'd4, value[63:32]);
    model.table_write_end(half, group);
  endtask

  task automatic table_check(int half, int group);
    logic [31:0] low;
    logic [31:0] high;
    register_read(table_address(half, group), low);
    register_read(table_address(half, group) + 16'd4, high);
    if ({high, low} !== model.table_value[half][group])
      fail($sformatf("table half %0d group %0d reads %h, expected %h", half, group, {high, low}, model.table_value[half][group]));
  endtask

  task automatic table_fill();
    for (int i = 0; i < group_list.size(); i++)
      for (int half = 0; half < 2; half++)
        table_write(half, group_list[i], {$urandom, $urandom});
  endtask

  // with traffic running, CELLS_OUT may lead the cells seen and CREDITS is not checked
  task automatic check_registers(bit quiet = 1);
    logic [31:0] data;
    int unsigned seen;
    for (int i = 0; i < COUNTERS; i++) begin
      seen = model.counter[i];
      register_read(ADDRESS_COUNTERS + 16'(4 * i), data);
      if (i == COUNT_CELLS_OUT && !quiet) begin
        if (data < seen || data > model.counter[i] + 12)
          fail($sformatf("CELLS_OUT reads %0d, cells seen %0d to %0d", data, seen, model.counter[i]));
      end else begin
        model.check_counter(i, data, counter_name[i]);
      end
    end
    register_expect(ADDRESS_EPOCH, 32'hF, 32'(model.epoch), "EPOCH");
    register_read(ADDRESS_LINK_FORCED, data);
    model.check_link_forced(data);
    register_expect(ADDRESS_CREDIT_ERROR, 32'h3, 32'(credit_error), "CREDIT_ERROR");
    if (quiet)
      register_expect(ADDRESS_CREDITS, 32'h003F_003F, {10'd0, 6'(credit_count[1]), 10'd0, 6'(credit_count[0])}, "CREDITS");
  endtask

  // traffic control
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  function automatic void traffic(int data, int gap);
    gap_permille = gap;
    for (int k = 0; k < LINKS; k++) begin
      traffic_on[k] = 1;
      data_permille[k] = data;
    end
  endfunction

  task automatic traffic_stop();
    int waited;
    for (int k = 0; k < LINKS; k++)
      traffic_on[k] = 0;
    waited = 0;
    forever begin
      @(negedge core_clk);
      if (links_empty())
        break;
      if (++waited > 2000) begin
        fail("link stimulus does not drain");
        break;
      end
    end
  endtask

  function automatic bit links_empty();
    for (int k = 0; k < LINKS; k++)
      if (beat_queue[k].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 24) begin
      @(negedge core_clk);
      if (model.queued_total() == 0 && links_empty() && out_valid === 2'b00)
        quiet++;
      else
        quiet = 0;
      if (++waited > limit) begin
        fail($sformatf("%0d cells still queued after %0d cycles", model.queued_total(), limit));
        break;
      end
    end
  endtask

  function automatic logic [3:0] fabric_version();
    return send_version[0];
  endfunction

  // markers to the next version, spread over skew cycles
  function automatic void schedule_change(int skew, bit [15:0] held, bit [15:0] lost);
    logic [3:0] version;
    version = 4'(fabric_version() + 1);
    for (int k = 0; k < LINKS; k++) begin
      marker_pending[k] = 1;
      marker_version[k] = version;
      marker_corrupt[k] = lost[k];
      marker_cycle[k] = held[k] ? 32'h7FFF_FFFF : cycle + $urandom_range(skew);
    end
  endfunction

  function automatic void release_marker(int k, int delay);
    marker_cycle[k] = cycle + delay;
  endfunction

  task automatic wait_epoch(logic [3:0] version, int limit);
    int waited;
    waited = 0;
    while (model.epoch != version) begin
      @(negedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("epoch stays at %0d, waiting for %0d", model.epoch, version));
        return;
      end
    end
    wait_cycles(24);
  endtask

  task automatic wait_passed(bit [15:0] links, int limit);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(negedge core_clk);
      done = 1;
      for (int k = 0; k < LINKS; k++)
        if (links[k] && !(model.link_passed(k) && !marker_pending[k]))
          done = 0;
      if (++waited > limit) begin
        fail("links do not pass to the next version");
        return;
      end
    end while (!done);
  endtask

  task automatic version_change(int skew);
    schedule_change(skew, '0, '0);
    wait_epoch(4'(fabric_version() + 1), skew + 2000);
  endtask

  // uses up the lanes' credits so that no cell leaves until hold is lifted
  task automatic exhaust_credits();
    int waited;
    tm_hold[0] = 1;
    tm_hold[1] = 1;
    waited = 0;
    while (!(tm_held[0] == tm_capacity[0] && tm_held[1] == tm_capacity[1] && tm_owed[0] == 0 && tm_owed[1] == 0)) begin
      @(negedge core_clk);
      if (++waited > 3000) begin
        fail("credits are not used up");
        break;
      end
    end
  endtask

  function automatic void release_credits();
    tm_hold[0] = 0;
    tm_hold[1] = 0;
  endfunction

  // reset and start of every run
  task automatic start_run(logic [3:0] version, int timeout, int capacity);
    int waited;
    errors = 0;
    cycle = 0;
    next_id = 1;
    monitor_on = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    core_reset_low = 1;
    core_fall_cycle = 0;
    core_rise_cycle = -100;
    axi_fall_cycle = 0;
    axi_rise_cycle = -100;
    scan_en = 0;
    scan_in = '0;
    link_data = '0;
    link_valid = '0;
    link_sop = '0;
    out_credit = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    axi_idle();
    random_ready = 1;
    outstanding = 0;
    ready_previous = 0;
    credit_error = '0;
    gap_permille = 0;
    fill_limit = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      tm_capacity[lane] = capacity;
      tm_held[lane] = 0;
      tm_owed[lane] = 0;
      tm_drain_interval[lane] = 0;
      tm_hold[lane] = 0;
      raw_pulses[lane] = 0;
      credit_count[lane] = 0;
      lane_cells[lane] = 0;
      last_cell[lane] = '0;
      last_bitmap[lane] = '0;
    end
    for (int k = 0; k < LINKS; k++) begin
      traffic_on[k] = 0;
      data_permille[k] = 0;
      marker_pending[k] = 0;
      send_version[k] = version;
      beat_queue[k].delete();
    end
    group_list = '{0, 1, 77, 200, 255, 256, 302, 511};
    if (crc_check_string() !== CRC_CHECK)
      fail($sformatf("CRC-32/MPEG-2 of \"123456789\" is %h, catalogued %h", crc_check_string(), CRC_CHECK));
    for (int i = 0; i < 8; i++) begin
      logic [511:0] cell_bits;
      cell_bits = make_cell(2'($urandom), 4'($urandom), $urandom_range(511), 0);
      if (cell_crc_reference(cell_bits) !== cell_bits[511:480])
        fail("bytewise and bit-serial cell CRC differ");
    end
    next_id = 1;

    wait_cycles(8);
    axi_rst_n = 1;
    axi_rise_cycle = cycle;
    wait_cycles(8);
    if (version != 0)
      set_start_version(version);
    if (timeout != 1024)
      set_link_timeout(timeout);
    wait_cycles(1 + (cycle % 2));
    core_rst_n = 1;
    core_reset_low = 0;
    core_rise_cycle = cycle;
    model.core_reset_release();
    waited = 0;
    while (out_credit_ready !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > 8) begin
        fail("out_credit_ready does not rise after core_rst_n");
        break;
      end
    end
    @(negedge core_clk);
    if (out_cell !== '0 || out_bitmap !== '0 || out_valid !== '0)
      fail("out_cell, out_bitmap or out_valid not zero after core_rst_n");
    last_cell[0] = out_cell[511:0];
    last_cell[1] = out_cell[1023:512];
    last_bitmap[0] = out_bitmap[63:0];
    last_bitmap[1] = out_bitmap[127:64];
    monitor_on = 1;
  endtask

  // core_rst_n alone; link stimulus stops carry cycles after the pin (at the pin by default)
  // and starts again after the reset
  task automatic core_reset(int length, bit odd, int carry = 0);
    int waited;
    @(negedge core_clk);
    core_rst_n = 0;
    core_reset_low = 1;
    core_fall_cycle = cycle;
    model.core_reset_assert();
    wait_cycles(carry);
    for (int k = 0; k < LINKS; k++) begin
      traffic_on[k] = 0;
      marker_pending[k] = 0;
      beat_queue[k].delete();
      link_valid[k] = 0;
      link_sop[k] = 0;
    end
    wait_cycles(length);
    while ((axi_clk === 1'b1) != odd)
      @(negedge core_clk);
    core_rst_n = 1;
    core_reset_low = 0;
    core_rise_cycle = cycle;
    model.core_reset_release();
    waited = 0;
    while (out_credit_ready !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > 8) begin
        fail("out_credit_ready does not rise after core_rst_n");
        break;
      end
    end
    @(negedge core_clk);
    for (int k = 0; k < LINKS; k++)
      send_version[k] = model.start_version;
  endtask

  task automatic axi_reset(int length);
    axi_drive_point();
    axi_rst_n = 0;
    axi_fall_cycle = cycle;
    model.axi_reset();
    axi_idle();
    wait_cycles(2 * length);
    axi_rst_n = 1;
    axi_rise_cycle = cycle;
  endtask

  task automatic finish_run();
    traffic_stop();
    release_credits();
    wait_drained(3000);
    model.check_empty();
    check_registers();
    wait_cycles(8);
    if (model.max_latency >= 0)
      $display("FIGURE marker_latency_cycles %0d", model.max_latency);
    $display("run %s: %0d cycles, %0d cells out (lane 0 %0d, lane 1 %0d)", test, cycle, lane_cells[0] + lane_cells[1],
             lane_cells[0], lane_cells[1]);
    if (errors + model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors + model.errors);
    $finish;
  endtask

  // sustained traffic, then a throughput window from full queues
  task automatic run_workload();
    int window;
    int start;
    int minimum;
    int unsigned first;
    int unsigned served [LINKS];
    real rate;
    start_run(4'd0, 1024, 32);
    table_fill();

    first = next_id;
    model.tracked_first = first;
    model.tracked_last = 32'hFFFF_FFFF;
    start = cycle;
    traffic(912, 0);
    wait_cycles(150);
    schedule_change(120, '0, '0);
    wait_epoch(4'd1, 1000);
    wait_cycles(150);
    schedule_change(120, '0, '0);
    wait_epoch(4'd2, 1000);
    wait_cycles(1000 - (cycle - start));
    model.tracked_last = next_id;

    tm_hold[0] = 1;
    tm_hold[1] = 1;
    fill_limit = 62;
    start = cycle;
    forever begin
      @(negedge core_clk);
      minimum = QUEUE_CELLS;
      for (int k = 0; k < LINKS; k++)
        if (model.occupancy(k) < minimum)
          minimum = model.occupancy(k);
      if (minimum >= 56)
        break;
      if (cycle - start > 1500) begin
        fail("queues do not fill to 56 cell");
        break;
      end
    end
    fill_limit = 60;
    release_credits();
    wait_cycles(64);

    start = lane_cells[0] + lane_cells[1];
    for (int k = 0; k < LINKS; k++)
      served[k] = model.released_per_link[k];
    minimum = QUEUE_CELLS;
    for (window = 0; window < 4000; window++) begin
      @(negedge core_clk);
      for (int k = 0; k < LINKS; k++)
        if (model.queue[k].size() < minimum)
          minimum = model.queue[k].size();
    end
    rate = real'(lane_cells[0] + lane_cells[1] - start) / real'(window);
    $display("throughput window: %0d cycles, %0d cells, smallest queue %0d", window, lane_cells[0] + lane_cells[1] - start, minimum);
    $display("FIGURE cells_out_per_cycle %.4f", rate);

    // with every queue holding cells, round robin gives each link about a sixteenth of the slots
    for (int k = 0; k < LINKS; k++)
      if (minimum > 0 && model.released_per_link[k] - served[k] < 400)
        fail($sformatf("link %0d served %0d cells in the window", k, model.released_per_link[k] - served[k]));

    fill_limit = 0;
    traffic_stop();
    wait_drained(3000);
    $display("FIGURE dropped_cells %0d", model.tracked_last - model.tracked_first - model.tracked_released);
  endtask

  task automatic latency_change(int last_link, int skew);
    bit [15:0] others;
    logic [3:0] version;
    int waited;
    version = 4'(fabric_version() + 1);
    others = 16'hFFFF;
    others[last_link] = 0;
    data_permille[last_link] = 0;
    schedule_change(skew, ~others, '0);
    wait_passed(others, skew + 500);
    waited = 0;
    while (model.queued_of_version[model.epoch] != 0 && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(40);
    model.measure_latency = 1;
    release_marker(last_link, 0);
    wait_epoch(version, 1000);
    model.measure_latency = 0;
    data_permille[last_link] = 750;
  endtask

  // counted as the marker latency is, from the cycle of the last beat to the first cycle with out_valid high
  localparam int DATA_CHANGE_CYCLES = 13;

  int data_change_worst;

  function automatic bit version_on_lane(logic [3:0] version);
    for (int lane = 0; lane < LANES; lane++)
      if (out_valid[lane] === 1'b1 && out_cell[512*lane + 4 +: 4] == version)
        return 1;
    return 0;
  endfunction

  // the last link loses its marker and passes on a data cell, with newer cells waiting at the other heads
  task automatic data_change(int last_link);
    logic [3:0] version;
    int passed;
    int waited;
    version = 4'(model.epoch + 1);
    for (int k = 0; k < LINKS; k++) begin
      if (k == last_link)
        continue;
      push_cell(k, make_cell(CELL_MARKER, version, 0, k));
      push_cell(k, make_cell(CELL_DATA, version, pick_group(), k));
    end
    push_cell(last_link, corrupt(make_cell(CELL_MARKER, version, 0, last_link)));
    push_gap(last_link, 40);
    push_cell(last_link, make_cell(CELL_DATA, version, pick_group(), last_link));

    waited = 0;
    while (!model.link_passed(last_link) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    passed = cycle;
    waited = 0;
    while (!version_on_lane(version) && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (cycle - passed + 1 > data_change_worst)
      data_change_worst = cycle - passed + 1;
    if (cycle - passed + 1 != DATA_CHANGE_CYCLES)
      fail($sformatf("link %0d passes last on a data cell: first cell of version %0d valid %0d cycles after its last beat, expected %0d",
                     last_link, version, cycle - passed + 1, DATA_CHANGE_CYCLES));
    wait_drained(400);
    for (int k = 0; k < LINKS; k++)
      send_version[k] = model.epoch;
  endtask

  // version changes with skew, the last link late, the last old cell just before the epoch moves
  task automatic run_versions();
    start_run(4'd14, 1024, 24);
    table_fill();
    traffic(750, 100);
    wait_cycles(100);
    version_change(300);
    latency_change(2, 80);
    latency_change(13, 40);
    wait_cycles(40);
    latency_change(7, 200);

    exhaust_credits();
    schedule_change(40, '0, '0);
    wait_passed(16'hFFFF, 600);
    wait_cycles(20);
    release_credits();
    wait_epoch(4'(fabric_version()), 1000);

    version_change(250);
    wait_cycles(100);

    // each link in turn the last to pass, on a data cell. the queues are drained first, so that
    // the commit of that cell alone holds the epoch.
    traffic_stop();
    wait_drained(1500);
    data_change_worst = 0;
    for (int k = 0; k < LINKS; k++)
      data_change(k);
    $display("FIGURE data_change_cycles %0d", data_change_worst);
  endtask

  // every counted case, back to back and on many links at once
  task automatic run_errors();
    logic [3:0] epoch;
    int k;
    start_run(4'd3, 1024, 16);
    table_fill();
    traffic(700, 150);
    wait_cycles(60);
    epoch = model.epoch;

    for (k = 0; k < 4; k++)
      push_cell(k, corrupt(make_cell(CELL_DATA, epoch, pick_group(), k)));
    push_cell(4, corrupt(make_cell(CELL_MARKER, epoch, 0, 4)));
    push_cell(5, corrupt(make_cell(CELL_IDLE, epoch, 0, 5)));
    push_cell(6, make_cell(CELL_RESERVED, epoch, 0, 6));
    push_cell(7, corrupt(make_cell(CELL_RESERVED, epoch, 0, 7)));
    push_beats(8, make_cell(CELL_DATA, epoch, pick_group(), 8), 0, 2, 0);
    push_cell(8, make_cell(CELL_DATA, epoch, pick_group(), 8));
    push_beats(9, make_cell(CELL_DATA, epoch, pick_group(), 9), 3, 4, 0);
    push_cell(9, make_cell(CELL_DATA, epoch, pick_group(), 9));
    push_cell(11, make_cell(CELL_DATA, 4'(epoch + 2), pick_group(), 11));
    push_cell(11, make_cell(CELL_IDLE, 4'(epoch - 1), 0, 11));
    push_cell(11, make_cell(CELL_MARKER, 4'(epoch + 8), 0, 11));

    // a good reserved cell of the next version must not move its link
    push_cell(0, make_cell(CELL_RESERVED, 4'(epoch + 1), 0, 0));
    push_cell(0, make_cell(CELL_DATA, epoch, pick_group(), 0));
    wait_cycles(200);
    check_registers(0);

    // cells older than their link
    schedule_change(30, 16'h8000, '0);
    wait_passed(16'h7FFF, 500);
    push_cell(12, make_cell(CELL_DATA, epoch, pick_group(), 12));
    push_cell(12, make_cell(CELL_MARKER, epoch, 0, 12));
    push_cell(10, make_cell(CELL_IDLE, epoch, 0, 10));
    push_cell(11, make_cell(CELL_DATA, 4'(epoch + 2), pick_group(), 11));
    push_cell(0, make_cell(CELL_RESERVED, epoch, 0, 0));
    push_cell(0, make_cell(CELL_IDLE, epoch, 0, 0));
    wait_cycles(100);
    check_registers(0);
    release_marker(15, 0);
    wait_epoch(4'(epoch + 1), 1000);
    epoch = model.epoch;

    // every queue full, with no credit left
    exhaust_credits();
    traffic_stop();
    wait_cycles(30);
    for (k = 0; k < LINKS; k++) begin
      repeat (QUEUE_CELLS - model.occupancy(k))
        push_cell(k, make_cell(CELL_DATA, epoch, pick_group(), k));
      push_cell(k, make_cell(CELL_DATA, epoch, pick_group(), k));
    end
    push_cell(10, corrupt(make_cell(CELL_DATA, epoch, pick_group(), 10)));
    push_beats(10, make_cell(CELL_DATA, epoch, pick_group(), 10), 0, 4, 0);
    push_cell(10, make_cell(CELL_DATA, epoch, pick_group(), 10));
    push_cell(10, make_cell(CELL_IDLE, epoch, 0, 10));
    wait_cycles(20);
    while (!links_empty())
      @(negedge core_clk);
    wait_cycles(20);
    check_registers();
    release_credits();
    wait_drained(3000);

    // every link in one cycle, and events in back-to-back cycles
    for (k = 0; k < LINKS; k++)
      push_cell(k, corrupt(make_cell(CELL_DATA, epoch, pick_group(), k)));
    for (k = 0; k < LINKS; k++)
      push_beats(k, make_cell(CELL_DATA, epoch, pick_group(), k), 1, 3, 0);
    for (k = 0; k < LINKS; k++)
      push_cell(k, k < 8 ? make_cell(CELL_RESERVED, epoch, 0, k) : corrupt(make_cell(CELL_IDLE, epoch, 0, k)));
    for (k = 0; k < LINKS; k++)
      push_cell(k, make_cell(CELL_DATA, 4'(epoch + 5), pick_group(), k));
    for (k = 0; k < LINKS; k++) begin
      push_beats(k, make_cell(CELL_DATA, epoch, pick_group(), k), 0, 5, 0);
      push_cell(k, make_cell(CELL_DATA, epoch, pick_group(), k));
    end
    wait_cycles(80);
    check_registers(0);
    traffic(700, 150);
    wait_cycles(100);
  endtask

  // a marker lost to its crc; the link's next good cell of the new version moves it
  task automatic run_lost_marker();
    bit [15:0] lost;
    start_run(4'd9, 1024, 16);
    table_fill();
    traffic(750, 100);
    wait_cycles(80);

    lost = '0;
    lost[2] = 1;
    schedule_change(40, 16'h2000, lost);
    wait_passed(16'hDFFB, 400);
    wait_cycles(250);
    release_marker(13, 0);
    wait_epoch(4'd10, 1000);

    lost = '0;
    lost[6] = 1;
    data_permille[6] = 0;
    schedule_change(30, 16'h0040, lost);
    wait_passed(16'hFFBF, 400);
    release_marker(6, 0);
    wait_cycles(60);
    data_permille[6] = 750;
    wait_epoch(4'd11, 1000);

    lost = '0;
    lost[0] = 1;
    lost[15] = 1;
    schedule_change(150, '0, lost);
    wait_epoch(4'd12, 1500);
    wait_cycles(60);
  endtask

  // the link timer forces a silent link, a link dead inside a cell, and one whose marker crosses the force
  task automatic run_timeout();
    int timeout;
    int expiry;
    logic [511:0] cell_bits;
    logic [511:0] stalled_cell;
    timeout = 120;
    start_run(4'd13, timeout, 16);
    table_fill();
    traffic(750, 100);
    wait_cycles(60);

    // two silent links in different partitions, at an epoch with bit 3 set
    traffic_on[5] = 0;
    traffic_on[14] = 0;
    wait_cycles(20);
    schedule_change(60, 16'h4020, '0);
    wait_epoch(4'd14, 1000);
    wait_cycles(40);
    check_registers(0);
    register_write(ADDRESS_LINK_FORCED, 32'h0000_4020);
    model.clear_link_forced(16'h4020);
    register_expect(ADDRESS_LINK_FORCED, 32'hFFFF, 32'h0, "LINK_FORCED");
    marker_pending[5] = 0;
    marker_pending[14] = 0;
    send_version[5] = 4'd14;
    send_version[14] = 4'd14;
    traffic_on[5] = 1;
    traffic_on[14] = 1;
    wait_cycles(60);

    // links 3 and 9 dead inside a cell
    traffic_on[3] = 0;
    traffic_on[9] = 0;
    while (beat_queue[3].size() != 0 || beat_queue[9].size() != 0)
      @(negedge core_clk);
    cell_bits = make_cell(CELL_DATA, 4'd14, pick_group(), 9);
    stalled_cell = make_cell(CELL_DATA, 4'd14, pick_group(), 3);
    push_beats(9, cell_bits, 0, 3, 0);
    push_beats(3, stalled_cell, 0, 3, 0);
    wait_cycles(10);
    schedule_change(30, 16'h0208, '0);
    wait_epoch(4'd15, 1000);
    wait_cycles(40);
    register_expect(ADDRESS_LINK_FORCED, 32'h0208, 32'h0208, "LINK_FORCED of links 3 and 9");
    push_beats(9, cell_bits, 4, 7, 0);
    push_gap(9, 3);
    push_beats(3, stalled_cell, 4, 7, 0);
    push_gap(3, 3);
    push_cell(3, make_cell(CELL_DATA, 4'd15, pick_group(), 3));
    marker_pending[3] = 0;
    marker_pending[9] = 0;
    send_version[3] = 4'd15;
    send_version[9] = 4'd15;
    traffic_on[3] = 1;
    traffic_on[9] = 1;
    wait_cycles(60);
    check_registers(0);

    // crossings, one just before the timer ends and one just after
    for (int attempt = 0; attempt < 2; attempt++) begin
      int late;
      late = attempt == 0 ? 12 : 1;
      traffic_stop();
      for (int k = 0; k < LINKS; k++) begin
        if (k == late)
          continue;
        send_version[k] = 4'(send_version[k] + 1);
        push_cell(k, make_cell(CELL_MARKER, send_version[k], 0, k));
        traffic_on[k] = 1;
      end
      expiry = cycle + 8 + 6 + timeout;
      while (cycle < expiry + (attempt == 0 ? -2 : 3) - 9)
        @(negedge core_clk);
      send_version[late] = 4'(send_version[late] + 1);
      push_cell(late, make_cell(CELL_MARKER, send_version[late], 0, late));
      push_gap(late, 16);
      traffic_on[late] = 1;
      wait_epoch(send_version[late], 1000);
      wait_cycles(60);
      check_registers(0);
    end
  endtask

  // the design ignores a forced link's beats from LINK_TIMEOUT + 8 cycles after the last beat of the
  // first marker, and a good cell restarts the timer only if its last beat is 6 cycles ahead of that.
  // the model's own timer allows a window around both, so these tests turn it off and force the
  // model's links in the design's cycle.
  localparam int FORCE_DELAY = 8;
  localparam int RESTART_LEAD = 6;
  localparam int MODEL_TIMER_OFF = 1 << 24;

  task automatic wait_until(int target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  task automatic check_forced_links();
    logic [31:0] data;
    register_read(ADDRESS_COUNTERS + 16'(4 * COUNT_LINK_TIMEOUT), data);
    model.check_counter(COUNT_LINK_TIMEOUT, data, counter_name[COUNT_LINK_TIMEOUT]);
    register_read(ADDRESS_LINK_FORCED, data);
    model.check_link_forced(data);
    register_write(ADDRESS_LINK_FORCED, 32'h0000_FFFF);
    model.clear_link_forced(16'hFFFF);
  endtask

  // a good cell of the epoch on a silent link, its last beat swept across the force of that link
  task automatic run_timeout_sweep();
    int timeout;
    int swept_links [LINKS];
    int swept;
    int marker_link;
    int marked;
    int failed;
    int last_offset;
    logic [3:0] epoch;
    timeout = 32;
    swept_links = '{1, 6, 11, 12, 0, 2, 3, 4, 5, 7, 8, 9, 10, 13, 14, 15};
    start_run(4'd5, timeout, 32);
    model.link_timeout = MODEL_TIMER_OFF;
    table_fill();

    // offsets 0 to 10 on one link of each partition, and the offset judged in the force cycle on the rest
    foreach (swept_links[i]) begin
      swept = swept_links[i];
      marker_link = swept ^ 8;
      last_offset = i < 4 ? 10 : FORCE_DELAY - 1;
      for (int offset = i < 4 ? 0 : FORCE_DELAY - 1; offset <= last_offset; offset++) begin
        failed = errors + model.errors;
        epoch = model.epoch;

        // every other link silent, a newer cell behind the marker, three newer cells behind the swept one
        push_cell(marker_link, make_cell(CELL_MARKER, 4'(epoch + 1), 0, marker_link));
        push_cell(marker_link, make_cell(CELL_DATA, 4'(epoch + 1), pick_group(), marker_link));
        push_gap(swept, timeout + offset);
        push_cell(swept, make_cell(CELL_DATA, epoch, pick_group(), swept));
        push_gap(swept, 8);
        repeat (3)
          push_cell(swept, make_cell(CELL_DATA, 4'(epoch + 1), pick_group(), swept));

        while (model.link_version[marker_link] == epoch)
          @(negedge core_clk);
        marked = cycle;
        wait_until(marked + timeout + FORCE_DELAY - 1);
        for (int k = 0; k < LINKS; k++)
          if (k != swept || offset > FORCE_DELAY - RESTART_LEAD)
            model.apply_force(k);

        wait_drained(600);
        check_forced_links();
        for (int k = 0; k < LINKS; k++)
          send_version[k] = model.epoch;
        if (errors + model.errors != failed) begin
          fail($sformatf("link %0d, last beat %0d cycles after LINK_TIMEOUT: the sweep stops", swept, offset));
          return;
        end
      end
      if (i < 4)
        check_registers();
    end
  endtask

  // one forced link at each short LINK_TIMEOUT counts one event
  task automatic run_timeout_events();
    int timeouts [5];
    int forced_links [5];
    int marked;
    logic [3:0] epoch;
    logic [31:0] events;
    logic [31:0] data;
    timeouts = '{0, 1, 2, 4, 5};
    forced_links = '{9, 2, 14, 7, 9};
    events = 0;
    start_run(4'd11, 1024, 32);
    table_fill();

    // the other links pass in one cycle, so only the silent one waits on its timer
    foreach (timeouts[i]) begin
      set_link_timeout(timeouts[i]);
      model.link_timeout = MODEL_TIMER_OFF;
      epoch = model.epoch;
      for (int k = 0; k < LINKS; k++)
        if (k != forced_links[i])
          push_cell(k, make_cell(CELL_MARKER, 4'(epoch + 1), 0, k));
      while (model.link_version[forced_links[i] ^ 1] == epoch)
        @(negedge core_clk);
      marked = cycle;
      wait_until(marked + timeouts[i] + FORCE_DELAY - 1);
      model.apply_force(forced_links[i]);
      wait_epoch(4'(epoch + 1), 100);
      wait_cycles(20);
      register_expect(ADDRESS_EPOCH, 32'hF, 32'(model.epoch), "EPOCH");

      register_read(ADDRESS_COUNTERS + 16'(4 * COUNT_LINK_TIMEOUT), data);
      if (data !== model.counter[COUNT_LINK_TIMEOUT])
        fail($sformatf("LINK_TIMEOUT %0d, link %0d forced: LINK_TIMEOUT_EVENTS rose by %0d, expected %0d",
                       timeouts[i], forced_links[i], data - events, model.counter[COUNT_LINK_TIMEOUT] - events));
      model.counter[COUNT_LINK_TIMEOUT] = data;
      events = data;
      register_read(ADDRESS_LINK_FORCED, data);
      model.check_link_forced(data);
      register_write(ADDRESS_LINK_FORCED, 32'h0000_FFFF);
      model.clear_link_forced(16'hFFFF);
    end
    for (int k = 0; k < LINKS; k++)
      send_version[k] = model.epoch;
  endtask

  // one credit, no credit, slow return, saturation, and pulses before out_credit_ready
  task automatic run_credits();
    junk_pulses = 1;
    tm_advertise = 0;
    start_run(4'd0, 1024, 0);
    junk_pulses = 0;
    tm_capacity[0] = 1;
    tm_capacity[1] = 0;
    tm_drain_interval[0] = 15;
    wait_cycles(10);
    register_expect(ADDRESS_CREDITS, 32'h003F_003F, 32'h0, "CREDITS before the traffic manager advertises");
    tm_owed[0] = 1;
    tm_advertise = 1;
    table_fill();
    register_expect(ADDRESS_CREDITS, 32'h003F_003F, 32'h1, "CREDITS with one credit on lane 0");

    for (int k = 0; k < LINKS; k += 5) begin
      traffic_on[k] = 1;
      data_permille[k] = 400;
    end
    gap_permille = 400;
    wait_cycles(400);

    tm_hold[0] = 1;
    tm_capacity[1] = 3;
    tm_owed[1] = 3;
    tm_drain_interval[1] = 25;
    wait_cycles(400);

    tm_hold[0] = 0;
    tm_capacity[0] = 40;
    tm_owed[0] += 39;
    tm_capacity[1] = 40;
    tm_owed[1] += 37;
    tm_drain_interval[0] = 0;
    tm_drain_interval[1] = 0;
    traffic(800, 50);
    wait_cycles(100);
    version_change(100);
    wait_cycles(100);
    traffic_stop();
    wait_drained(1500);
    check_registers();

    // saturation past 63
    tm_advertise = 0;
    raw_pulses[0] = 70;
    raw_pulses[1] = 66;
    wait_cycles(80);
    check_registers();
    register_write(ADDRESS_CREDIT_ERROR, 32'h1);
    credit_error[0] = 0;
    register_expect(ADDRESS_CREDIT_ERROR, 32'h3, 32'h2, "CREDIT_ERROR after clearing lane 0");
    raw_pulses[0] = 40;
    register_write(ADDRESS_CREDIT_ERROR, 32'h3);
    wait_cycles(4);
    register_expect(ADDRESS_CREDIT_ERROR, 32'h3, 32'h1, "CREDIT_ERROR cleared while lane 0 saturates");
    wait_cycles(50);
    register_write(ADDRESS_CREDIT_ERROR, 32'h3);
    credit_error = '0;
    check_registers();
    tm_capacity[0] = 200;
    tm_capacity[1] = 200;
  endtask

  task automatic table_rewrites(int count);
    int half;
    int group;
    for (int i = 0; i < count; i++) begin
      half = $urandom_range(1);
      group = pick_group();
      table_write(half, group, {$urandom, $urandom});
      if (i % 4 == 3)
        table_check(half, group);
    end
  endtask

  // reset values, access kinds, decode errors, and table traffic against lookups
  task automatic run_registers();
    logic [31:0] data;
    int response;
    bit write_done;
    bit read_done;
    tm_advertise = 0;
    start_run(4'd0, 1024, 32);
    register_expect(ADDRESS_START_VERSION, 32'hF, 32'h0, "START_VERSION");
    register_expect(ADDRESS_LINK_TIMEOUT, 32'hFFFF, 32'd1024, "LINK_TIMEOUT");
    check_registers();

    register_write(ADDRESS_START_VERSION, 32'hFFFF_FFF7);
    register_expect(ADDRESS_START_VERSION, 32'hF, 32'h7, "START_VERSION");
    register_write(ADDRESS_LINK_TIMEOUT, 32'h5A5A_1234);
    register_expect(ADDRESS_LINK_TIMEOUT, 32'hFFFF, 32'h1234, "LINK_TIMEOUT");
    register_write(ADDRESS_LINK_TIMEOUT, 32'd1024);
    register_write(ADDRESS_START_VERSION, 32'h0);
    register_write(ADDRESS_EPOCH, 32'hF);
    register_write(ADDRESS_CREDITS, 32'hFFFF_FFFF);
    for (int i = 0; i < COUNTERS; i++)
      register_write(ADDRESS_COUNTERS + 16'(4 * i), 32'hFFFF_FFFF);
    register_write(ADDRESS_LINK_FORCED, 32'hFFFF_FFFF);
    register_write(ADDRESS_CREDIT_ERROR, 32'hFFFF_FFFF);
    check_registers();

    for (int i = 0; i < 8; i++) begin
      logic [15:0] address;
      address = i == 0 ? 16'h0008 : i == 1 ? 16'h00FC : i == 2 ? 16'h0110 : i == 3 ? 16'h0220 :
                i == 4 ? 16'h1FFC : i == 5 ? 16'h4000 : i == 6 ? 16'h8000 : 16'hFFFC;
      axi_read(address, data, response);
      if (response != RESPONSE_DECERR)
        fail($sformatf("read of unmapped %h answered %0d", address, response));
      axi_write(address, 32'hFFFF_FFFF, response);
      if (response != RESPONSE_DECERR)
        fail($sformatf("write to unmapped %h answered %0d", address, response));
    end
    register_expect(ADDRESS_START_VERSION, 32'hF, 32'h0, "START_VERSION after unmapped writes");
    register_expect(ADDRESS_LINK_TIMEOUT, 32'hFFFF, 32'd1024, "LINK_TIMEOUT after unmapped writes");

    // write and read waiting together, the write goes first
    axi_drive_point();
    s_axi_awaddr = ADDRESS_START_VERSION;
    s_axi_wdata = 32'h9;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_araddr = ADDRESS_START_VERSION;
    s_axi_arvalid = 1;
    s_axi_bready = 1;
    s_axi_rready = 1;
    write_done = 0;
    read_done = 0;
    for (int waited = 0; waited < 200 && !read_done; waited++) begin
      bit write_taken;
      bit read_taken;
      axi_sample_point();
      write_taken = s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (read_taken && !write_done)
        fail("read taken before the waiting write was answered");
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== 2'b00)
          fail("write of a write-and-read pair not OKAY");
        write_done = 1;
      end
      if (s_axi_rvalid === 1'b1) begin
        if (s_axi_rdata[3:0] !== 4'h9)
          fail($sformatf("read of a write-and-read pair returns %h, write first expected", s_axi_rdata));
        read_done = 1;
      end
      axi_drive_point();
      if (write_taken) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
      if (read_taken)
        s_axi_arvalid = 0;
    end
    if (!read_done)
      fail("write-and-read pair not answered");
    axi_idle();
    register_write(ADDRESS_START_VERSION, 32'h0);

    tm_owed[0] = 32;
    tm_owed[1] = 32;
    tm_advertise = 1;
    table_fill();
    traffic(912, 0);
    table_rewrites(12);
    schedule_change(60, '0, '0);
    table_rewrites(12);
    wait_epoch(4'd1, 1000);
    for (int i = 0; i < 6; i++) begin
      register_read(ADDRESS_COUNTERS, data);
      if (data > model.counter[COUNT_CELLS_OUT] + 12)
        fail($sformatf("CELLS_OUT reads %0d, ahead of the %0d cells seen", data, model.counter[COUNT_CELLS_OUT]));
      wait_cycles(i);
    end

    // table access just after the epoch moves, with old cells still in the output pipeline
    for (int attempt = 0; attempt < 2; attempt++) begin
      logic [3:0] version;
      logic [3:0] old;
      version = 4'(fabric_version() + 1);
      old = model.epoch;
      exhaust_credits();
      schedule_change(30, '0, '0);
      wait_passed(16'hFFFF, 500);
      wait_cycles(10);
      release_credits();
      while (model.queued_of_version[old] > 2 + 2 * attempt)
        @(negedge core_clk);
      table_write(version[0], pick_group(), {$urandom, $urandom});
      table_check(old[0], pick_group());
      wait_epoch(version, 1000);
    end
    traffic_stop();
    wait_drained(1500);
    check_registers();

    // the other phase of axi_clk against the core domain
    core_reset(8, 1);
    check_registers();
    traffic(800, 50);
    table_rewrites(4);
    version_change(60);
    wait_cycles(50);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int response;
    int group;
    logic [63:0] value;
    logic [63:0] previous;
    start_run(4'd0, 1024, 24);
    tm_drain_interval[0] = 2;
    tm_drain_interval[1] = 3;
    table_fill();
    traffic(850, 30);
    version_change(100);
    version_change(100);
    set_start_version(fabric_version());
    wait_cycles(50);

    // a table write in flight when the core resets
    group = pick_group();
    previous = model.table_value[1][group];
    value = {$urandom, $urandom};
    register_write(table_address(1, group), value[31:0]);
    model.table_write_begin(1, group, value);
    fork
      begin
        axi_write(table_address(1, group) + 16'd4, value[63:32], response);
      end
      begin
        @(negedge core_clk);
        while (s_axi_awvalid !== 1'b1 || s_axi_awready !== 1'b1)
          @(negedge core_clk);
        wait_cycles(3);
        core_reset(10, 1);
      end
    join
    $display("table write across core_rst_n answered %0d", response);
    if (response != RESPONSE_OKAY && response != RESPONSE_SLVERR)
      fail($sformatf("table write across core_rst_n answered %0d", response));
    table_check_either(1, group, previous, value);
    check_registers();
    traffic(850, 30);
    version_change(100);
    version_change(150);
    set_start_version(fabric_version());
    wait_cycles(40);

    // a counter read in flight, then a read held while the core is in reset
    fork
      begin
        axi_read(ADDRESS_COUNTERS + 16'h0C, data, response);
      end
      begin
        @(negedge core_clk);
        while (s_axi_arvalid !== 1'b1 || s_axi_arready !== 1'b1)
          @(negedge core_clk);
        wait_cycles(1);
        core_reset(12, 0);
      end
    join
    $display("counter read across core_rst_n answered %0d", response);
    if (response != RESPONSE_OKAY && response != RESPONSE_SLVERR)
      fail($sformatf("counter read across core_rst_n answered %0d", response));

    fork
      begin
        wait_cycles(6);
        axi_read(ADDRESS_EPOCH, data, response);
        if (response != RESPONSE_OKAY || data[3:0] !== model.start_version)
          fail($sformatf("EPOCH read held over core_rst_n returns %h, answer %0d", data, response));
        if (read_accept_cycle < core_rise_cycle + 2)
          fail("core-domain read accepted while the core was in reset");
      end
      begin
        core_reset(12, 1);
      end
    join
    check_registers();
    traffic(850, 30);
    version_change(100);
    wait_cycles(40);

    // Cells judged while the reset is still on its way to the partitions: each link sends
    // back-to-back cells of one error kind from a start of 0 to 7 beats (k mod 8), so in
    // every cycle one link of each group of eight judges a cell of its kind, at the
    // partitions' first reset edge too. The links run on for 10 cycles after the pin, and
    // every counter must read zero after the reset (doc/interface.rst, Clocks and resets).
    schedule_change(30, 16'h8000, '0);
    wait_passed(16'h7FFF, 500);
    traffic_stop();
    wait_cycles(20);
    for (int round = 0; round < 3; round++) begin
      logic [3:0] version;
      version = model.epoch;
      for (int k = 0; k < LINKS; k++) begin
        push_gap(k, k % 8);
        repeat (3) begin
          case (round)
            // links 0 to 7 are past the epoch: VERSION_OLD; links 8 to 15: VERSION_WINDOW
            0: push_cell(k, k < 8 ? make_cell(CELL_IDLE, version, 0, k) : make_cell(CELL_IDLE, 4'(version + 3), 0, k));
            // CRC_DATA and CRC_CONTROL
            1: push_cell(k, corrupt(make_cell(k < 8 ? CELL_DATA : CELL_IDLE, version, pick_group(), k)));
            // FRAMING: good reserved cells, and beats without a start of cell
            default: begin
              if (k < 8)
                push_cell(k, make_cell(CELL_RESERVED, version, 0, k));
              else
                push_beats(k, make_cell(CELL_IDLE, version, 0, k), 1, 7, 0);
            end
          endcase
        end
      end
      wait_cycles(8);
      core_reset(12, round % 2, 10);
      check_registers();
    end

    // QUEUE_FULL: every queue full with no credit left, then data cells that find no slot
    traffic(850, 30);
    exhaust_credits();
    traffic_stop();
    wait_cycles(30);
    for (int k = 0; k < LINKS; k++)
      repeat (QUEUE_CELLS - model.occupancy(k))
        push_cell(k, make_cell(CELL_DATA, model.epoch, pick_group(), k));
    while (!links_empty())
      @(negedge core_clk);
    wait_cycles(20);
    for (int k = 0; k < LINKS; k++) begin
      push_gap(k, k % 8);
      repeat (3)
        push_cell(k, make_cell(CELL_DATA, model.epoch, pick_group(), k));
    end
    wait_cycles(8);
    core_reset(12, 1, 10);
    check_registers();
    release_credits();
    traffic(850, 30);
    wait_cycles(40);
  endtask

  task automatic table_check_either(int half, int group, logic [63:0] previous, logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    register_read(table_address(half, group), low);
    register_read(table_address(half, group) + 16'd4, high);
    if ({high, low} !== previous && {high, low} !== value)
      fail($sformatf("table half %0d group %0d reads %h after a cut write", half, group, {high, low}));
    model.table_write_begin(half, group, {high, low});
    model.table_write_end(half, group);
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    int response;
    int group;
    logic [63:0] value;
    logic [63:0] previous;
    start_run(4'd3, 2000, 24);
    table_fill();
    traffic(850, 30);
    wait_cycles(40);
    schedule_change(150, '0, '0);

    // a core-domain read cut by axi_rst_n, then a different register at once
    fork
      begin
        axi_read(ADDRESS_COUNTERS, data, response);
        $display("read across axi_rst_n answered %0d", response);
        if (response != RESPONSE_NONE && response != RESPONSE_OKAY)
          fail($sformatf("read across axi_rst_n answered %0d", response));
      end
      begin
        @(negedge core_clk);
        while (s_axi_arvalid !== 1'b1 || s_axi_arready !== 1'b1)
          @(negedge core_clk);
        wait_cycles(1);
        axi_reset(5);
      end
    join
    axi_read(ADDRESS_LINK_TIMEOUT, data, response);
    if (response != RESPONSE_OKAY || data[15:0] !== 16'd1024)
      fail($sformatf("first read after axi_rst_n returns %h, answer %0d", data, response));
    register_expect(ADDRESS_START_VERSION, 32'hF, 32'h0, "START_VERSION after axi_rst_n");
    wait_epoch(4'd4, 1000);
    register_expect(ADDRESS_EPOCH, 32'hF, 32'(model.epoch), "EPOCH after axi_rst_n");

    // a table write cut by axi_rst_n
    group = pick_group();
    previous = model.table_value[0][group];
    value = {$urandom, $urandom};
    register_write(table_address(0, group), value[31:0]);
    model.table_write_begin(0, group, value);
    fork
      begin
        axi_write(table_address(0, group) + 16'd4, value[63:32], response);
      end
      begin
        @(negedge core_clk);
        while (s_axi_awvalid !== 1'b1 || s_axi_awready !== 1'b1)
          @(negedge core_clk);
        wait_cycles(2);
        axi_reset(4);
      end
    join
    table_check_either(0, group, previous, value);
    version_change(100);

    // a core-domain access in the first cycle after axi_rst_n
    fork
      axi_reset(6);
      begin
        while (axi_rst_n !== 1'b0)
          @(negedge core_clk);
        while (axi_rst_n !== 1'b1)
          @(negedge core_clk);
        axi_read(ADDRESS_EPOCH, data, response);
        if (response != RESPONSE_OKAY || data[3:0] !== model.epoch)
          fail($sformatf("EPOCH read as axi_rst_n ends returns %h, answer %0d", data, response));
      end
    join
    check_registers(0);
    wait_cycles(40);
  endtask

  initial begin
    model = new();
    errors = 0;
    cycle = 0;
    watchdog_cycles = 15000;
    core_reset_low = 1;
    monitor_on = 0;
    junk_pulses = 0;
    tm_advertise = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case (test)
      "workload": begin
        watchdog_cycles = 12000;
        run_workload();
      end
      "versions": run_versions();
      "errors": run_errors();
      "lost_marker": run_lost_marker();
      "timeout": run_timeout();
      "timeout_sweep": run_timeout_sweep();
      "timeout_events": run_timeout_events();
      "credits": run_credits();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
