module rsq_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] link_data,
  input  logic        link_valid,
  input  logic        link_sop,
  input  logic        slot_free,
  input  logic        force_take,
  output logic        push_valid,
  output logic [63:0] push_data,
  output logic [2:0]  push_beat,
  output logic        done,
  output logic [1:0]  done_type,
  output logic [3:0]  done_version,
  output logic        done_crc_good,
  output logic        done_slot,
  output logic        done_no_slot,
  output logic        framing
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;
  localparam logic [1:0]  TYPE_DATA = 2'd1;

  // the crc update is written as one xor tree a bit, because synthesis does
  // not rebalance the bit-serial chain (27 levels)
  function automatic logic [95:0] crc_mask(input int width, input int position);
    logic [3071:0] state;
    logic [95:0]   feedback;
    for (int b = 0; b < 32; b++) begin
      state[96*b +: 96] = 96'd1 << (64 + b);
    end
    for (int i = width - 1; i >= 0; i--) begin
      feedback = state[96*31 +: 96] ^ (96'd1 << i);
      for (int b = 31; b > 0; b--) begin
        state[96*b +: 96] = state[96*(b-1) +: 96] ^ (CRC_POLYNOMIAL[b] ? feedback : 96'd0);
      end
      state[95:0] = feedback;
    end
    return state[96*position +: 96];
  endfunction

  // input register
  logic        beat_valid;
  logic        beat_sop;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
    end else begin
      beat_valid <= link_valid;
      beat_sop <= link_sop;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= link_data;
  end

  // delineation
  logic        cell_open;
  logic [2:0]  beat_count;
  logic        ignoring;
  logic [1:0]  cell_type;
  logic [3:0]  cell_version;
  logic        cell_slot;
  logic        cell_no_slot;
  logic [31:0] crc;
  logic [31:0] received_crc;

  logic start;
  logic follow;
  logic stray;
  logic abort;
  logic last;
  logic start_data;

  assign start = beat_valid && beat_sop;
  assign follow = beat_valid && !beat_sop && cell_open && !force_take;
  assign stray = beat_valid && !beat_sop && !cell_open && !ignoring && !force_take;
  assign abort = start && cell_open && !force_take;
  assign last = follow && beat_count == 3'd7;
  assign start_data = beat_data[1:0] == TYPE_DATA;

  // a force strobe counts as the end of the open cell, and a sop in the same
  // cycle still starts the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      beat_count <= 3'd0;
      ignoring <= 1'b0;
      cell_slot <= 1'b0;
      cell_no_slot <= 1'b0;
      done <= 1'b0;
      framing <= 1'b0;
    end else begin
      done <= last;
      framing <= abort || stray;

      if (start) begin
        cell_open <= 1'b1;
        beat_count <= 3'd1;
        ignoring <= 1'b0;
        cell_slot <= start_data && slot_free;
        cell_no_slot <= start_data && !slot_free;
      end else if (force_take) begin
        cell_open <= 1'b0;
        ignoring <= 1'b1;
        cell_slot <= 1'b0;
      end else if (follow) begin
        cell_open <= !last;
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // header and crc
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_type <= 2'd0;
      cell_version <= 4'd0;
    end else if (start) begin
      cell_type <= beat_data[1:0];
      cell_version <= beat_data[7:4];
    end
  end

  logic [31:0] crc_base;
  logic [31:0] crc_wide;
  logic [31:0] crc_narrow;

  assign crc_base = start ? 32'hFFFFFFFF : crc;

  for (genvar b = 0; b < 32; b++) begin : g_crc
    localparam logic [95:0] WIDE_MASK = crc_mask(64, b);
    localparam logic [95:0] NARROW_MASK = crc_mask(32, b);

    assign crc_wide[b] = ^({crc_base, beat_data} & WIDE_MASK);
    assign crc_narrow[b] = ^({crc, 32'd0, beat_data[31:0]} & NARROW_MASK);
  end

  always_ff @(posedge clk) begin
    if (last) begin
      crc <= crc_narrow;
      received_crc <= beat_data[63:32];
    end else if (start || follow) begin
      crc <= crc_wide;
    end
  end

  // data cell beats towards the skid buffer
  assign push_valid = (start && start_data && slot_free) || (follow && cell_slot);
  assign push_data = beat_data;
  assign push_beat = start ? 3'd0 : beat_count;

  // completed cell, judged in the next stage
  assign done_type = cell_type;
  assign done_version = cell_version;
  assign done_crc_good = crc == received_crc;
  assign done_slot = done && cell_slot;
  assign done_no_slot = cell_no_slot;

endmodule
