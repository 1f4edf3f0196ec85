module rsq_assembler (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          grant_valid,
  input  logic [1:0]    grant_link,
  input  logic          grant_lane,
  input  logic [2047:0] head_cells,
  output logic [3:0]    pop,
  output logic [511:0]  cell_data,
  output logic          cell_valid,
  output logic          cell_lane,
  output logic          cell_parity
);

  // grant register
  logic       granted;
  logic [1:0] granted_link;
  logic       granted_lane;

  // the pop strobes are registered apart from granted_link, so that the
  // 512-bit select fanout stays off the pop path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      granted_link <= 2'd0;
      granted_lane <= 1'b0;
      pop <= 4'd0;
    end else begin
      granted <= grant_valid;
      granted_link <= grant_link;
      granted_lane <= grant_lane;
      pop <= {3'd0, grant_valid} << grant_link;
    end
  end

  // 4:1 select into the cell register
  logic [511:0] selected;
  logic         cell_clock;

  assign selected = head_cells[512*granted_link +: 512];

  // the gate also opens during reset, so that the cell register clears
  rsq_clock_gate u_gate (
    .clk         (clk),
    .enable      (granted || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    if (!rst_n) begin
      cell_lane <= 1'b0;
      cell_parity <= 1'b0;
    end else begin
      cell_lane <= granted_lane;
      cell_parity <= selected[4];
    end
  end

  // the top reads cell_data only behind cell_valid, so it carries no reset
  always_ff @(posedge cell_clock) begin
    cell_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= granted;
    end
  end

endmodule
