module rsq_part #(
  parameter int SKID_BEATS = 2
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic [255:0]  link_data,
  input  logic [3:0]    link_valid,
  input  logic [3:0]    link_sop,
  input  logic [3:0]    epoch,
  input  logic          grant_valid,
  input  logic [1:0]    grant_link,
  input  logic          grant_lane,
  input  logic [3:0]    force_valid,
  input  logic [3:0]    force_version,
  output logic [511:0]  cell_data,
  output logic          cell_valid,
  output logic          cell_lane,
  output logic          cell_parity,
  input  logic [511:0]  thru_in_data,
  input  logic          thru_in_valid,
  input  logic          thru_in_lane,
  input  logic          thru_in_parity,
  output logic [511:0]  thru_out_data,
  output logic          thru_out_valid,
  output logic          thru_out_lane,
  output logic          thru_out_parity,
  output logic [3:0]    head_valid,
  output logic [15:0]   head_version,
  output logic [15:0]   link_version,
  output logic [15:0]   link_oldest,
  output logic [3:0]    event_commit,
  output logic [3:0]    event_crc_data,
  output logic [3:0]    event_crc_control,
  output logic [3:0]    event_framing,
  output logic [3:0]    event_queue_full,
  output logic [3:0]    event_version_old,
  output logic [3:0]    event_version_window
);

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  assign thru_out_data = thru_in_data;
  assign thru_out_valid = thru_in_valid;
  assign thru_out_lane = thru_in_lane;
  assign thru_out_parity = thru_in_parity;

  // epoch copy and force strobes
  logic [3:0] epoch_copy;
  logic [3:0] force_pending;
  logic [3:0] force_from;

  always_ff @(posedge core_clk) begin
    epoch_copy <= epoch;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      force_pending <= 4'd0;
      force_from <= 4'd0;
    end else begin
      force_pending <= force_valid;
      force_from <= force_version;
    end
  end

  // links
  logic [2047:0] head_cells;
  logic [3:0]    pop;

  for (genvar k = 0; k < 4; k++) begin : g_link
    logic        slot_free;
    logic        force_take;
    logic        push_valid;
    logic [63:0] push_data;
    logic [2:0]  push_beat;
    logic        done;
    logic [1:0]  done_type;
    logic [3:0]  done_version;
    logic        done_crc_good;
    logic        done_slot;
    logic        done_no_slot;
    logic        framing;
    logic        data_written;
    logic        commit_data;
    logic [3:0]  commit_version;
    logic        wait_slot;
    logic [3:0]  current_version;
    logic [3:0]  empty_oldest;

    rsq_rx u_rx (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .link_data     (link_data[64*k +: 64]),
      .link_valid    (link_valid[k]),
      .link_sop      (link_sop[k]),
      .slot_free     (slot_free),
      .force_take    (force_take),
      .push_valid    (push_valid),
      .push_data     (push_data),
      .push_beat     (push_beat),
      .done          (done),
      .done_type     (done_type),
      .done_version  (done_version),
      .done_crc_good (done_crc_good),
      .done_slot     (done_slot),
      .done_no_slot  (done_no_slot),
      .framing       (framing)
    );

    rsq_version u_version (
      .clk                  (core_clk),
      .rst_n                (core_rst_n),
      .epoch                (epoch_copy),
      .reset_version        (epoch),
      .done                 (done),
      .done_type            (done_type),
      .done_version         (done_version),
      .done_crc_good        (done_crc_good),
      .done_no_slot         (done_no_slot),
      .framing              (framing),
      .data_written         (data_written),
      .force_valid          (force_pending[k]),
      .force_version        (force_from),
      .force_take           (force_take),
      .commit_data          (commit_data),
      .commit_version       (commit_version),
      .wait_slot            (wait_slot),
      .link_version         (current_version),
      .empty_oldest         (empty_oldest),
      .link_version_report  (link_version[4*k +: 4]),
      .event_commit         (event_commit[k]),
      .event_crc_data       (event_crc_data[k]),
      .event_crc_control    (event_crc_control[k]),
      .event_framing        (event_framing[k]),
      .event_queue_full     (event_queue_full[k]),
      .event_version_old    (event_version_old[k]),
      .event_version_window (event_version_window[k])
    );

    rsq_queue #(
      .SKID_BEATS (SKID_BEATS)
    ) u_queue (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .reset_version  (epoch),
      .push_valid     (push_valid),
      .push_data      (push_data),
      .push_beat      (push_beat),
      .done_slot      (done_slot),
      .wait_slot      (wait_slot),
      .commit_data    (commit_data),
      .commit_version (commit_version),
      .empty_oldest   (empty_oldest),
      .pop            (pop[k]),
      .slot_free      (slot_free),
      .data_written   (data_written),
      .head_cell      (head_cells[512*k +: 512]),
      .head_valid     (head_valid[k]),
      .head_version   (head_version[4*k +: 4]),
      .link_oldest    (link_oldest[4*k +: 4])
    );
  end

  rsq_assembler u_assembler (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .grant_valid (grant_valid),
    .grant_link  (grant_link),
    .grant_lane  (grant_lane),
    .head_cells  (head_cells),
    .pop         (pop),
    .cell_data   (cell_data),
    .cell_valid  (cell_valid),
    .cell_lane   (cell_lane),
    .cell_parity (cell_parity)
  );

endmodule
