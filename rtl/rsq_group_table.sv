module rsq_group_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [1:0]   lookup_valid,
  input  logic [1:0]   lookup_parity,
  input  logic [17:0]  lookup_group,
  input  logic         table_slot,
  input  logic         access_write,
  input  logic         access_half,
  input  logic [8:0]   access_group,
  input  logic         access_high,
  input  logic [31:0]  access_wdata,
  output logic [127:0] bitmap,
  output logic         access_done,
  output logic [31:0]  access_rdata
);

  logic [3:0]  slot_delay;
  logic        access_finish;
  logic        access_reading;
  logic [1:0]  access_bank;
  logic        access_word;
  logic [31:0] staged_low;
  logic [1:0]  lookup_bank [2];

  logic        access_active;
  logic [1:0]  access_bank_next;
  logic [63:0] memory_rdata [2][4];

  // the slot marker reaches the memories four cycles after the free release slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= {slot_delay[2:0], table_slot};
    end
  end

  assign access_active = slot_delay[3];
  assign access_bank_next = {access_half, access_group[8]};

  // memories, one copy a lane
  for (genvar c = 0; c < 2; c++) begin : gen_copy
    for (genvar b = 0; b < 4; b++) begin : gen_bank
      logic       lookup_hit;
      logic       access_hit;
      logic       write_hit;
      logic [7:0] address;

      assign lookup_hit = lookup_valid[c] && {lookup_parity[c], lookup_group[9*c+8]} == 2'(b);
      assign write_hit = access_active && access_write && access_high && access_bank_next == 2'(b);
      assign access_hit = write_hit || (access_active && !access_write && c == 0 && access_bank_next == 2'(b));
      assign address = access_active ? access_group[7:0] : lookup_group[9*c +: 8];

      rsq_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (lookup_hit || access_hit),
        .we    (write_hit),
        .addr  (address),
        .wdata ({access_wdata, staged_low}),
        .rdata (memory_rdata[c][b])
      );
    end

    assign bitmap[64*c +: 64] = memory_rdata[c][lookup_bank[c]];
  end

  // read select and register access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_bank[0] <= '0;
      lookup_bank[1] <= '0;
      access_finish <= 1'b0;
      access_reading <= 1'b0;
      access_bank <= '0;
      access_word <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
      staged_low <= '0;
    end else begin
      lookup_bank[0] <= {lookup_parity[0], lookup_group[8]};
      lookup_bank[1] <= {lookup_parity[1], lookup_group[17]};
      access_finish <= access_active;
      access_reading <= access_active && !access_write;
      access_bank <= access_bank_next;
      access_word <= access_high;
      access_done <= access_finish;
      if (access_finish && access_reading) begin
        access_rdata <= access_word ? memory_rdata[0][access_bank][63:32] : memory_rdata[0][access_bank][31:0];
      end
      if (access_active && access_write && !access_high) begin
        staged_low <= access_wdata;
      end
    end
  end

endmodule
