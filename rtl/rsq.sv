module rsq (
  input  logic          core_clk,
  input  logic          axi_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,

  input  logic [1023:0] link_data,
  input  logic [15:0]   link_valid,
  input  logic [15:0]   link_sop,

  output logic [1023:0] out_cell,
  output logic [127:0]  out_bitmap,
  output logic [1:0]    out_valid,
  input  logic [1:0]    out_credit,
  output logic          out_credit_ready,

  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [15:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [40:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [40:0]   scan_out
);

  logic          core_reset_n;
  logic          axi_reset_n;
  logic [3:0]    partition_reset_n;

  logic [255:0]  part_link_data [4];
  logic [3:0]    part_link_valid [4];
  logic [3:0]    part_link_sop [4];
  logic [3:0]    part_force_valid [4];
  logic [15:0]   part_link_version [4];
  logic [15:0]   part_link_oldest [4];
  logic [3:0]    part_event_commit [4];

  logic [63:0]   link_version;
  logic [63:0]   link_oldest;
  logic [15:0]   event_commit;
  logic [15:0]   force_valid;
  logic [15:0]   force_version;
  logic [15:0]   partition_epoch;
  logic [3:0]    epoch;

  logic [15:0]   head_valid;
  logic [63:0]   head_version;
  logic [3:0]    grant_valid;
  logic [7:0]    grant_link;
  logic [3:0]    grant_lane;

  logic [15:0]   event_crc_data;
  logic [15:0]   event_crc_control;
  logic [15:0]   event_framing;
  logic [15:0]   event_queue_full;
  logic [15:0]   event_version_old;
  logic [15:0]   event_version_window;

  logic [511:0]  outer_west_data;
  logic          outer_west_valid;
  logic          outer_west_lane;
  logic          outer_west_parity;
  logic [511:0]  outer_east_data;
  logic          outer_east_valid;
  logic          outer_east_lane;
  logic          outer_east_parity;
  logic [2047:0] bus_data;
  logic [3:0]    bus_valid;
  logic [3:0]    bus_lane;
  logic [3:0]    bus_parity;

  logic [1:0]    lane_valid;
  logic [1:0]    lane_parity;
  logic [17:0]   lane_group;
  logic [127:0]  table_bitmap;

  logic [3:0]    start_version;
  logic [15:0]   link_timeout;
  logic [5:0]    credit_count_0;
  logic [5:0]    credit_count_1;
  logic [1:0]    credit_error;
  logic          table_request;
  logic          table_slot;
  logic          table_write;
  logic          table_half;
  logic [8:0]    table_group;
  logic          table_high;
  logic [31:0]   table_wdata;
  logic          table_done;
  logic [31:0]   table_rdata;

  // resets
  rsq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  rsq_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_reset_n)
  );

  always_ff @(posedge core_clk) begin
    partition_reset_n <= {4{core_reset_n}};
  end

  // link order at the partitions
  // P2 and P3 are placed mirrored, so their local links are wired in reverse to keep the
  // link wires straight under the die pins
  for (genvar p = 0; p < 4; p++) begin : gen_partition
    for (genvar j = 0; j < 4; j++) begin : gen_link
      localparam int LINK = p < 2 ? 4 * p + j : 4 * p + 3 - j;

      assign part_link_data[p][64*j +: 64] = link_data[64*LINK +: 64];
      assign part_link_valid[p][j] = link_valid[LINK];
      assign part_link_sop[p][j] = link_sop[LINK];
      assign part_force_valid[p][j] = force_valid[LINK];
      assign link_version[4*LINK +: 4] = part_link_version[p][4*j +: 4];
      assign link_oldest[4*LINK +: 4] = part_link_oldest[p][4*j +: 4];
      assign event_commit[LINK] = part_event_commit[p][j];
    end
  end

  // partitions
  // verilator lint_off PINCONNECTEMPTY
  rsq_part u_part0 (
    .core_clk             (core_clk),
    .core_rst_n           (partition_reset_n[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:0]),
    .scan_out             (scan_out[7:0]),
    .link_data            (part_link_data[0]),
    .link_valid           (part_link_valid[0]),
    .link_sop             (part_link_sop[0]),
    .epoch                (partition_epoch[3:0]),
    .grant_valid          (grant_valid[0]),
    .grant_link           (grant_link[1:0]),
    .grant_lane           (grant_lane[0]),
    .force_valid          (part_force_valid[0]),
    .force_version        (force_version[3:0]),
    .cell_data            (outer_west_data),
    .cell_valid           (outer_west_valid),
    .cell_lane            (outer_west_lane),
    .cell_parity          (outer_west_parity),
    .thru_in_data         ('0),
    .thru_in_valid        (1'b0),
    .thru_in_lane         (1'b0),
    .thru_in_parity       (1'b0),
    .thru_out_data        (),
    .thru_out_valid       (),
    .thru_out_lane        (),
    .thru_out_parity      (),
    .head_valid           (head_valid[3:0]),
    .head_version         (head_version[15:0]),
    .link_version         (part_link_version[0]),
    .link_oldest          (part_link_oldest[0]),
    .event_commit         (part_event_commit[0]),
    .event_crc_data       (event_crc_data[3:0]),
    .event_crc_control    (event_crc_control[3:0]),
    .event_framing        (event_framing[3:0]),
    .event_queue_full     (event_queue_full[3:0]),
    .event_version_old    (event_version_old[3:0]),
    .event_version_window (event_version_window[3:0])
  );

  rsq_part u_part1 (
    .core_clk             (core_clk),
    .core_rst_n           (partition_reset_n[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:8]),
    .scan_out             (scan_out[15:8]),
    .link_data            (part_link_data[1]),
    .link_valid           (part_link_valid[1]),
    .link_sop             (part_link_sop[1]),
    .epoch                (partition_epoch[7:4]),
    .grant_valid          (grant_valid[1]),
    .grant_link           (grant_link[3:2]),
    .grant_lane           (grant_lane[1]),
    .force_valid          (part_force_valid[1]),
    .force_version        (force_version[7:4]),
    .cell_data            (bus_data[1023:512]),
    .cell_valid           (bus_valid[1]),
    .cell_lane            (bus_lane[1]),
    .cell_parity          (bus_parity[1]),
    .thru_in_data         (outer_west_data),
    .thru_in_valid        (outer_west_valid),
    .thru_in_lane         (outer_west_lane),
    .thru_in_parity       (outer_west_parity),
    .thru_out_data        (bus_data[511:0]),
    .thru_out_valid       (bus_valid[0]),
    .thru_out_lane        (bus_lane[0]),
    .thru_out_parity      (bus_parity[0]),
    .head_valid           (head_valid[7:4]),
    .head_version         (head_version[31:16]),
    .link_version         (part_link_version[1]),
    .link_oldest          (part_link_oldest[1]),
    .event_commit         (part_event_commit[1]),
    .event_crc_data       (event_crc_data[7:4]),
    .event_crc_control    (event_crc_control[7:4]),
    .event_framing        (event_framing[7:4]),
    .event_queue_full     (event_queue_full[7:4]),
    .event_version_old    (event_version_old[7:4]),
    .event_version_window (event_version_window[7:4])
  );

  rsq_part u_part2 (
    .core_clk             (core_clk),
    .core_rst_n           (partition_reset_n[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:16]),
    .scan_out             (scan_out[23:16]),
    .link_data            (part_link_data[2]),
    .link_valid           (part_link_valid[2]),
    .link_sop             (part_link_sop[2]),
    .epoch                (partition_epoch[11:8]),
    .grant_valid          (grant_valid[2]),
    .grant_link           (grant_link[5:4]),
    .grant_lane           (grant_lane[2]),
    .force_valid          (part_force_valid[2]),
    .force_version        (force_version[11:8]),
    .cell_data            (bus_data[1535:1024]),
    .cell_valid           (bus_valid[2]),
    .cell_lane            (bus_lane[2]),
    .cell_parity          (bus_parity[2]),
    .thru_in_data         (outer_east_data),
    .thru_in_valid        (outer_east_valid),
    .thru_in_lane         (outer_east_lane),
    .thru_in_parity       (outer_east_parity),
    .thru_out_data        (bus_data[2047:1536]),
    .thru_out_valid       (bus_valid[3]),
    .thru_out_lane        (bus_lane[3]),
    .thru_out_parity      (bus_parity[3]),
    .head_valid           (head_valid[11:8]),
    .head_version         (head_version[47:32]),
    .link_version         (part_link_version[2]),
    .link_oldest          (part_link_oldest[2]),
    .event_commit         (part_event_commit[2]),
    .event_crc_data       (event_crc_data[11:8]),
    .event_crc_control    (event_crc_control[11:8]),
    .event_framing        (event_framing[11:8]),
    .event_queue_full     (event_queue_full[11:8]),
    .event_version_old    (event_version_old[11:8]),
    .event_version_window (event_version_window[11:8])
  );

  rsq_part u_part3 (
    .core_clk             (core_clk),
    .core_rst_n           (partition_reset_n[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:24]),
    .scan_out             (scan_out[31:24]),
    .link_data            (part_link_data[3]),
    .link_valid           (part_link_valid[3]),
    .link_sop             (part_link_sop[3]),
    .epoch                (partition_epoch[15:12]),
    .grant_valid          (grant_valid[3]),
    .grant_link           (grant_link[7:6]),
    .grant_lane           (grant_lane[3]),
    .force_valid          (part_force_valid[3]),
    .force_version        (force_version[15:12]),
    .cell_data            (outer_east_data),
    .cell_valid           (outer_east_valid),
    .cell_lane            (outer_east_lane),
    .cell_parity          (outer_east_parity),
    .thru_in_data         ('0),
    .thru_in_valid        (1'b0),
    .thru_in_lane         (1'b0),
    .thru_in_parity       (1'b0),
    .thru_out_data        (),
    .thru_out_valid       (),
    .thru_out_lane        (),
    .thru_out_parity      (),
    .head_valid           (head_valid[15:12]),
    .head_version         (head_version[63:48]),
    .link_version         (part_link_version[3]),
    .link_oldest          (part_link_oldest[3]),
    .event_commit         (part_event_commit[3]),
    .event_crc_data       (event_crc_data[15:12]),
    .event_crc_control    (event_crc_control[15:12]),
    .event_framing        (event_framing[15:12]),
    .event_queue_full     (event_queue_full[15:12]),
    .event_version_old    (event_version_old[15:12]),
    .event_version_window (event_version_window[15:12])
  );
  // verilator lint_on PINCONNECTEMPTY

  assign scan_out[40:32] = '0;

  // top units
  rsq_epoch u_epoch (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .start_version   (start_version),
    .link_timeout    (link_timeout),
    .link_version    (link_version),
    .link_oldest     (link_oldest),
    .event_commit    (event_commit),
    .epoch           (epoch),
    .partition_epoch (partition_epoch),
    .force_valid     (force_valid),
    .force_version   (force_version)
  );

  rsq_scheduler u_scheduler (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .epoch            (epoch),
    .head_valid       (head_valid),
    .head_version     (head_version),
    .out_credit       (out_credit),
    .table_request    (table_request),
    .grant_valid      (grant_valid),
    .grant_link       (grant_link),
    .grant_lane       (grant_lane),
    .table_slot       (table_slot),
    .out_credit_ready (out_credit_ready),
    .credit_count_0   (credit_count_0),
    .credit_count_1   (credit_count_1),
    .credit_error     (credit_error)
  );

  rsq_xbar u_xbar (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .bus_data     (bus_data),
    .bus_valid    (bus_valid),
    .bus_lane     (bus_lane),
    .bus_parity   (bus_parity),
    .table_bitmap (table_bitmap),
    .lane_valid   (lane_valid),
    .lane_parity  (lane_parity),
    .lane_group   (lane_group),
    .out_cell     (out_cell),
    .out_bitmap   (out_bitmap),
    .out_valid    (out_valid)
  );

  rsq_group_table u_group_table (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .lookup_valid  (lane_valid),
    .lookup_parity (lane_parity),
    .lookup_group  (lane_group),
    .table_slot    (table_slot),
    .access_write  (table_write),
    .access_half   (table_half),
    .access_group  (table_group),
    .access_high   (table_high),
    .access_wdata  (table_wdata),
    .bitmap        (table_bitmap),
    .access_done   (table_done),
    .access_rdata  (table_rdata)
  );

  rsq_regs u_regs (
    .axi_clk              (axi_clk),
    .axi_reset_n          (axi_reset_n),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .start_version        (start_version),
    .link_timeout         (link_timeout),
    .epoch                (epoch),
    .credit_count_0       (credit_count_0),
    .credit_count_1       (credit_count_1),
    .credit_error         (credit_error),
    .force_valid          (force_valid),
    .cells_out            (out_valid),
    .event_crc_data       (event_crc_data),
    .event_crc_control    (event_crc_control),
    .event_framing        (event_framing),
    .event_queue_full     (event_queue_full),
    .event_version_old    (event_version_old),
    .event_version_window (event_version_window),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_half           (table_half),
    .table_group          (table_group),
    .table_high           (table_high),
    .table_wdata          (table_wdata),
    .table_done           (table_done),
    .table_rdata          (table_rdata)
  );

endmodule
