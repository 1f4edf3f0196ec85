module rsq_scheduler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  epoch,
  input  logic [15:0] head_valid,
  input  logic [63:0] head_version,
  input  logic [1:0]  out_credit,
  input  logic        table_request,
  output logic [3:0]  grant_valid,
  output logic [7:0]  grant_link,
  output logic [3:0]  grant_lane,
  output logic        table_slot,
  output logic        out_credit_ready,
  output logic [5:0]  credit_count_0,
  output logic [5:0]  credit_count_1,
  output logic [1:0]  credit_error
);

  // bit i is set when i comes before position in the order that begins at start
  function automatic logic [3:0] ahead_of(input logic [1:0] start, input logic [1:0] position);
    for (int i = 0; i < 4; i++) begin
      ahead_of[i] = 2'(i) - start < position - start;
    end
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] one_hot);
    encode = {one_hot[3] || one_hot[2], one_hot[3] || one_hot[1]};
  endfunction

  logic [15:0] granted_last;
  logic [7:0]  round_robin;
  logic [1:0]  partition_pointer;
  logic [1:0]  credit_pulse;
  logic [1:0]  has_credit;
  logic [5:0]  credit_count [2];

  logic [15:0] eligible;
  logic [15:0] pick;
  logic [3:0]  partition_eligible;
  logic [3:0]  ahead;
  logic [3:0]  first_one_hot;
  logic [3:0]  second_one_hot;
  logic        any_eligible;
  logic        two_eligible;
  logic        first_grant;
  logic        second_grant;
  logic        first_lane;
  logic        first_allowed;
  logic        second_allowed;
  logic [1:0]  lane_grant;

  // release decision
  // every pick is a flat and-or over the eligible bits, with the order taken from the
  // pointers, to keep the loop shallow
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      eligible[k] = head_valid[k] && head_version[4*k +: 4] == epoch && !granted_last[k];
    end

    for (int p = 0; p < 4; p++) begin
      partition_eligible[p] = |eligible[4*p +: 4];
      for (int j = 0; j < 4; j++) begin
        pick[4*p+j] = eligible[4*p+j] && (eligible[4*p +: 4] & ahead_of(round_robin[2*p +: 2], 2'(j))) == 4'b0000;
      end
    end

    any_eligible = |partition_eligible;
    two_eligible = (partition_eligible[0] && |partition_eligible[3:1]) || (partition_eligible[1] && |partition_eligible[3:2]) || (partition_eligible[2] && partition_eligible[3]);

    first_allowed = |has_credit && !table_slot;
    second_allowed = &has_credit && !table_slot;
    first_grant = any_eligible && first_allowed;
    second_grant = two_eligible && second_allowed;
    first_lane = !has_credit[0];

    for (int p = 0; p < 4; p++) begin
      ahead = partition_eligible & ahead_of(partition_pointer, 2'(p));
      first_one_hot[p] = partition_eligible[p] && ahead == 4'b0000;
      second_one_hot[p] = partition_eligible[p] && ahead != 4'b0000 && (ahead & (ahead - 4'd1)) == 4'b0000;
      grant_valid[p] = (first_allowed && first_one_hot[p]) || (second_allowed && second_one_hot[p]);
      grant_lane[p] = first_one_hot[p] ? first_lane : !first_lane;
      grant_link[2*p +: 2] = encode(pick[4*p+1 +: 3]);
    end

    lane_grant[0] = first_grant && !first_lane;
    lane_grant[1] = (first_grant && first_lane) || second_grant;
  end

  // pointers and masks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_last <= '0;
      round_robin <= '0;
      partition_pointer <= '0;
      table_slot <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        granted_last[4*p +: 4] <= pick[4*p +: 4] & {4{grant_valid[p]}};
        if (grant_valid[p]) begin
          round_robin[2*p +: 2] <= encode(pick[4*p+1 +: 3]) + 2'd1;
        end
      end

      if (second_grant) begin
        partition_pointer <= encode(second_one_hot[3:1]) + 2'd1;
      end else if (first_grant) begin
        partition_pointer <= encode(first_one_hot[3:1]) + 2'd1;
      end

      table_slot <= table_request;
    end
  end

  // credit counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_credit_ready <= 1'b0;
      credit_pulse <= '0;
      has_credit <= '0;
      credit_error <= '0;
      credit_count[0] <= '0;
      credit_count[1] <= '0;
    end else begin
      out_credit_ready <= 1'b1;
      credit_pulse <= out_credit & {2{out_credit_ready}};

      for (int l = 0; l < 2; l++) begin
        credit_error[l] <= credit_pulse[l] && !lane_grant[l] && credit_count[l] == 6'd63;

        if (credit_pulse[l] && !lane_grant[l] && credit_count[l] != 6'd63) begin
          credit_count[l] <= credit_count[l] + 6'd1;
        end else if (!credit_pulse[l] && lane_grant[l]) begin
          credit_count[l] <= credit_count[l] - 6'd1;
        end

        // the flag is built from the old count so the grant only drives the last mux
        if (lane_grant[l]) begin
          has_credit[l] <= credit_pulse[l] || credit_count[l] > 6'd1;
        end else begin
          has_credit[l] <= credit_pulse[l] || credit_count[l] != 6'd0;
        end
      end
    end
  end

  assign credit_count_0 = credit_count[0];
  assign credit_count_1 = credit_count[1];

endmodule
