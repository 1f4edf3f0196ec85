module rsq_version (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] epoch,
  input  logic [3:0] reset_version,
  input  logic       done,
  input  logic [1:0] done_type,
  input  logic [3:0] done_version,
  input  logic       done_crc_good,
  input  logic       done_no_slot,
  input  logic       framing,
  input  logic       data_written,
  input  logic       force_valid,
  input  logic [3:0] force_version,
  output logic       force_take,
  output logic       commit_data,
  output logic [3:0] commit_version,
  output logic       wait_slot,
  output logic [3:0] link_version,
  output logic [3:0] empty_oldest,
  output logic [3:0] link_version_report,
  output logic       event_commit,
  output logic       event_crc_data,
  output logic       event_crc_control,
  output logic       event_framing,
  output logic       event_queue_full,
  output logic       event_version_old,
  output logic       event_version_window
);

  localparam logic [1:0] TYPE_DATA = 2'd1;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // good cell waiting for its commit
  logic       wait_valid;
  logic       wait_data;
  logic [3:0] wait_version;

  logic       commit;
  logic       wait_ahead;
  logic [3:0] version_after_commit;

  assign commit = wait_valid && (!wait_data || data_written);
  assign commit_data = commit && wait_data;
  assign commit_version = wait_version;
  assign wait_slot = wait_valid && wait_data;

  // a cell judged before a force can commit after it, and must not move the
  // link back to the version that the force left
  assign wait_ahead = 4'(wait_version - epoch) > 4'(link_version - epoch);
  assign version_after_commit = commit && wait_ahead ? wait_version : link_version;
  assign force_take = force_valid && force_version == version_after_commit;

  // the link's oldest version while its queue is empty: a good data cell waiting for its
  // commit counts from its judgement, because a force can move the link past it first
  assign empty_oldest = wait_slot && !wait_ahead ? wait_version : link_version;

  // judgement
  logic       judge;
  logic       checked;
  logic       is_data;
  logic       is_reserved;
  logic [3:0] current_version;
  logic [3:0] relative_cell;
  logic [3:0] relative_link;
  logic       in_window;
  logic       good;

  assign judge = done;
  assign is_data = done_type == TYPE_DATA;
  assign is_reserved = done_type == TYPE_RESERVED;
  assign checked = judge && !done_no_slot && done_crc_good;
  assign current_version = wait_valid && wait_ahead ? wait_version : link_version;
  assign relative_cell = done_version - epoch;
  assign relative_link = current_version - epoch;
  assign in_window = relative_cell <= 4'd1;
  assign good = checked && !is_reserved && in_window && relative_cell >= relative_link;

  logic judged_crc_data;
  logic judged_crc_control;
  logic judged_framing;
  logic judged_queue_full;
  logic judged_version_old;
  logic judged_version_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judged_crc_data <= 1'b0;
      judged_crc_control <= 1'b0;
      judged_framing <= 1'b0;
      judged_queue_full <= 1'b0;
      judged_version_old <= 1'b0;
      judged_version_window <= 1'b0;
    end else begin
      judged_queue_full <= judge && done_no_slot;
      judged_crc_data <= judge && !done_no_slot && !done_crc_good && is_data;
      judged_crc_control <= judge && !done_no_slot && !done_crc_good && !is_data;
      judged_framing <= framing || (checked && is_reserved);
      judged_version_window <= checked && !is_reserved && !in_window;
      judged_version_old <= checked && !is_reserved && in_window && relative_cell < relative_link;
    end
  end

  // commit and link version
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_data <= 1'b0;
      wait_version <= 4'd0;
      link_version <= reset_version;
      link_version_report <= reset_version;
    end else begin
      if (good) begin
        wait_valid <= 1'b1;
        wait_data <= is_data;
        wait_version <= done_version;
      end else if (commit) begin
        wait_valid <= 1'b0;
      end

      if (force_take) begin
        link_version <= version_after_commit + 4'd1;
      end else begin
        link_version <= version_after_commit;
      end

      link_version_report <= link_version;
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_commit <= 1'b0;
      event_crc_data <= 1'b0;
      event_crc_control <= 1'b0;
      event_framing <= 1'b0;
      event_queue_full <= 1'b0;
      event_version_old <= 1'b0;
      event_version_window <= 1'b0;
    end else begin
      event_commit <= commit;
      event_crc_data <= judged_crc_data;
      event_crc_control <= judged_crc_control;
      event_framing <= judged_framing;
      event_queue_full <= judged_queue_full;
      event_version_old <= judged_version_old;
      event_version_window <= judged_version_window;
    end
  end

endmodule
