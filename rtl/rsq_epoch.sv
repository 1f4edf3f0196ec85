module rsq_epoch (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  start_version,
  input  logic [15:0] link_timeout,
  input  logic [63:0] link_version,
  input  logic [63:0] link_oldest,
  input  logic [15:0] event_commit,
  output logic [3:0]  epoch,
  output logic [15:0] partition_epoch,
  output logic [15:0] force_valid,
  output logic [15:0] force_version
);

  logic [63:0] version_report;
  logic [63:0] oldest_report;
  logic [15:0] commit_report;
  logic [2:0]  settle_count;
  logic [15:0] timer [16];
  logic [15:0] timer_run;
  logic [15:0] forced;

  logic        reports_settled;
  logic        epoch_held;
  logic        next_version_seen;
  logic        advance;
  logic [3:0]  next_epoch;
  logic [15:0] at_epoch;
  logic [15:0] waiting;
  logic [15:0] counting;
  logic [15:0] expired;

  // link reports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      version_report <= '0;
      oldest_report <= '0;
      commit_report <= '0;
    end else begin
      version_report <= link_version;
      oldest_report <= link_oldest;
      commit_report <= event_commit;
    end
  end

  // hold the epoch for seven cycles after reset, because the partitions leave reset a cycle
  // later and their link reports need a few more cycles to show START_VERSION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!reports_settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign reports_settled = &settle_count;

  // epoch advance
  always_comb begin
    next_epoch = epoch + 4'd1;
    epoch_held = 1'b0;
    next_version_seen = 1'b0;
    for (int k = 0; k < 16; k++) begin
      at_epoch[k] = version_report[4*k +: 4] == epoch;
      if (oldest_report[4*k +: 4] == epoch) begin
        epoch_held = 1'b1;
      end
      if (version_report[4*k +: 4] == next_epoch) begin
        next_version_seen = 1'b1;
      end
    end
    advance = reports_settled && !epoch_held;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= start_version;
      partition_epoch <= {4{start_version}};
    end else begin
      if (advance) begin
        epoch <= next_epoch;
      end
      partition_epoch <= {4{epoch}};
    end
  end

  // link timeout
  // the run condition is registered to keep the 16-way compare off the timer path, so a
  // timer starts and stops a cycle after its condition
  // a forced link keeps its timer stopped until its report leaves the epoch, which takes
  // about six cycles, so that a short LINK_TIMEOUT sends one strobe
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      waiting[k] = reports_settled && at_epoch[k] && next_version_seen && !advance;
      counting[k] = timer_run[k] && !commit_report[k] && !forced[k];
      expired[k] = counting[k] && timer[k] >= link_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timer_run <= '0;
      forced <= '0;
      force_valid <= '0;
      force_version <= '0;
      for (int k = 0; k < 16; k++) begin
        timer[k] <= '0;
      end
    end else begin
      timer_run <= waiting;
      forced <= (forced & waiting) | expired;
      force_valid <= expired;
      force_version <= {4{epoch}};
      for (int k = 0; k < 16; k++) begin
        if (!counting[k] || expired[k]) begin
          timer[k] <= '0;
        end else begin
          timer[k] <= timer[k] + 16'd1;
        end
      end
    end
  end

endmodule
