module rsq_xbar (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,
  input  logic [2047:0] bus_data,
  input  logic [3:0]    bus_valid,
  input  logic [3:0]    bus_lane,
  input  logic [3:0]    bus_parity,
  input  logic [127:0]  table_bitmap,
  output logic [1:0]    lane_valid,
  output logic [1:0]    lane_parity,
  output logic [17:0]   lane_group,
  output logic [1023:0] out_cell,
  output logic [127:0]  out_bitmap,
  output logic [1:0]    out_valid
);

  logic [511:0] input_data [4];
  logic [3:0]   input_valid;
  logic [3:0]   input_lane;
  logic [3:0]   input_parity;

  logic [3:0]   lane_select [2];
  logic [1:0]   lane_load;
  logic [511:0] lane_data_next [2];
  logic [1:0]   lane_parity_next;
  logic [1:0]   stage_valid;

  logic [1:0]   lane_clock;
  logic [1:0]   stage_clock;
  logic [1:0]   output_clock;

  // top input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= '0;
      input_lane <= '0;
      input_parity <= '0;
    end else begin
      input_valid <= bus_valid;
      input_lane <= bus_lane;
      input_parity <= bus_parity;
    end
  end

  // cell data is read only behind its valid bit, so the wide registers up to
  // the output register carry no reset
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      input_data[p] <= bus_data[512*p +: 512];
    end
  end

  // steering, at most one cell a lane
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_data_next[l] = '0;
      lane_parity_next[l] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        lane_select[l][p] = input_valid[p] && input_lane[p] == 1'(l);
        lane_data_next[l] = lane_data_next[l] | (input_data[p] & {512{lane_select[l][p]}});
        lane_parity_next[l] = lane_parity_next[l] | (input_parity[p] && lane_select[l][p]);
      end
      lane_load[l] = |lane_select[l];
    end
  end

  // lane, stage and output registers, one gate a lane and stage
  for (genvar l = 0; l < 2; l++) begin : gen_lane
    rsq_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[l] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[l])
    );

    rsq_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (lane_valid[l] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[l])
    );

    rsq_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (stage_valid[l] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (output_clock[l])
    );

    logic [511:0] lane_data;
    logic         lane_parity_held;
    logic [511:0] stage_data;
    logic [511:0] output_cell;
    logic [63:0]  output_bitmap;

    always_ff @(posedge lane_clock[l]) begin
      if (!reset_n) begin
        lane_parity_held <= 1'b0;
      end else begin
        lane_parity_held <= lane_parity_next[l];
      end
    end

    always_ff @(posedge lane_clock[l]) begin
      lane_data <= lane_data_next[l];
    end

    always_ff @(posedge stage_clock[l]) begin
      stage_data <= lane_data;
    end

    always_ff @(posedge output_clock[l]) begin
      if (!reset_n) begin
        output_cell <= '0;
        output_bitmap <= '0;
      end else begin
        output_cell <= stage_data;
        output_bitmap <= table_bitmap[64*l +: 64];
      end
    end

    assign lane_parity[l] = lane_parity_held;
    assign out_cell[512*l +: 512] = output_cell;
    assign out_bitmap[64*l +: 64] = output_bitmap;
    assign lane_group[9*l +: 9] = lane_data[24:16];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
      stage_valid <= '0;
      out_valid <= '0;
    end else begin
      lane_valid <= lane_load;
      stage_valid <= lane_valid;
      out_valid <= stage_valid;
    end
  end

endmodule
