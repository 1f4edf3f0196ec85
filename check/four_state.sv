`timescale 1ns/1ps

module rsq_four_state;

  localparam int RUN_CYCLES = 400;
  localparam int AXI_TIMEOUT = 200;

  logic core_clk, axi_clk, core_rst_n, axi_rst_n;
  logic [1023:0] link_data, out_cell;
  logic [15:0] link_valid, link_sop;
  logic [127:0] out_bitmap;
  logic [1:0] out_valid, out_credit;
  logic out_credit_ready;
  logic [15:0] s_axi_awaddr, s_axi_araddr;
  logic [31:0] s_axi_wdata, s_axi_rdata;
  logic [3:0] s_axi_wstrb;
  logic [1:0] s_axi_bresp, s_axi_rresp;
  logic s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready;
  logic s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready;
  logic scan_en;
  logic [40:0] scan_in, scan_out;

  rsq dut (.*);

  // clocks
  // Both clocks are driven from one process, so that every axi_clk edge falls in the same
  // time step as its core_clk edge without a race between the two.
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.588;
      if (core_clk) begin
        core_clk = 1'b0;
      end else begin
        {core_clk, axi_clk} = {1'b1, ~axi_clk};
      end
    end
  end

  // unknown outputs
  logic checking = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;

  task automatic report_unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("%.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(out_valid)) report_unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_credit_ready)) report_unknown("out_credit_ready", $sformatf("%b", out_credit_ready));
      if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) report_unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) report_unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
    end
  end

  // axi4-lite accesses
  // The address is known only while its valid is high. Write data stays unknown, so writes go
  // to a read-only counter and to the group table, which no control output reads.
  int requests = 0;
  int responses = 0;

  task automatic wait_axi(input logic [15:0] address);
    for (int cycle = 0; cycle < AXI_TIMEOUT; cycle++) begin
      @(posedge axi_clk);
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        responses++;
        #0.1;
        return;
      end
    end
    $display("%.3f ns: no response to the access at 0x%04h", $realtime, address);
  endtask

  task automatic axi_read(input logic [15:0] address);
    requests++;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #0.1;
    s_axi_araddr = 'x;
    s_axi_arvalid = 1'b0;
    wait_axi(address);
  endtask

  task automatic axi_write(input logic [15:0] address);
    requests++;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
    #0.1;
    s_axi_awaddr = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_axi(address);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: watchdog, the stimulus did not finish");
    $fatal(1);
  end

  // stimulus
  initial begin
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    link_data = 'x;
    link_valid = '0;
    link_sop = '0;
    out_credit = '0;
    s_axi_awaddr = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;

    // both resets
    wait_core(16);
    checking = 1'b1;
    wait_core(4);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // idle links, credits returned
    wait_core(16);
    repeat (12) begin
      out_credit = 2'b11;
      wait_core(1);
      out_credit = 2'b00;
      wait_core(2);
    end
    wait_core(RUN_CYCLES);

    // register accesses in both domains and outside the map
    axi_read(16'h0000);
    axi_read(16'h0100);
    axi_read(16'h010C);
    axi_read(16'h0200);
    axi_read(16'h2000);
    axi_read(16'h1000);
    axi_write(16'h0200);
    axi_write(16'h2004);

    // each reset alone
    core_rst_n = 1'b0;
    wait_core(8);
    core_rst_n = 1'b1;
    wait_core(16);
    axi_read(16'h0100);
    axi_rst_n = 1'b0;
    wait_core(8);
    axi_rst_n = 1'b1;
    wait_core(16);
    axi_read(16'h0100);
    wait_core(32);

    if (unknown_count == 0 && responses == requests) begin
      $display("FOUR-STATE PASS: no unknown control output in %0d cycles after reset, %0d of %0d accesses answered", checked_cycles, responses, requests);
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d unknown control output samples in %0d cycles, %0d of %0d accesses answered", unknown_count, checked_cycles, responses, requests);
    $fatal(1);
  end

endmodule
