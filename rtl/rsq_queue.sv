module rsq_queue #(
  parameter int SKID_BEATS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   reset_version,
  input  logic         push_valid,
  input  logic [63:0]  push_data,
  input  logic [2:0]   push_beat,
  input  logic         done_slot,
  input  logic         wait_slot,
  input  logic         commit_data,
  input  logic [3:0]   commit_version,
  input  logic [3:0]   empty_oldest,
  input  logic         pop,
  output logic         slot_free,
  output logic         data_written,
  output logic [511:0] head_cell,
  output logic         head_valid,
  output logic [3:0]   head_version,
  output logic [3:0]   link_oldest
);

  localparam int COUNT_BITS = $clog2(SKID_BEATS + 1);
  localparam int ENTRY_BITS = 67;

  // slot pointers, one wrap bit above the 64 slots
  logic [6:0] commit_pointer;
  logic [6:0] head_pointer;
  logic [6:0] read_pointer;
  logic [6:0] queued;
  logic [7:0] held;

  assign queued = commit_pointer - head_pointer;
  assign held = {1'b0, queued} + {7'd0, done_slot} + {7'd0, wait_slot};
  assign slot_free = held < 8'd64;

  // skid buffer, a shift register with the oldest beat in entry 0
  logic [ENTRY_BITS-1:0] skid [SKID_BEATS];
  logic [ENTRY_BITS-1:0] skid_shifted [SKID_BEATS + 2];
  logic [COUNT_BITS-1:0] skid_count;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [2:0]            first_beat;
  logic                  second_odd;
  logic [SKID_BEATS-1:0] last_beats;
  logic                  last_in_skid;
  logic                  word_ready;
  logic                  stale_beat;
  logic                  tight;

  assign push_entry = {push_beat, push_data};
  assign first_beat = skid[0][66:64];
  assign second_odd = skid[1][64];

  for (genvar i = 0; i < SKID_BEATS + 2; i++) begin : g_shifted
    if (i < SKID_BEATS) begin : g_entry
      assign skid_shifted[i] = skid[i];
    end else begin : g_pad
      assign skid_shifted[i] = '0;
    end
  end

  for (genvar i = 0; i < SKID_BEATS; i++) begin : g_last
    assign last_beats[i] = COUNT_BITS'(i) < skid_count && skid[i][66:64] == 3'd7;
  end

  assign last_in_skid = |last_beats;
  assign data_written = !last_in_skid;
  assign word_ready = skid_count >= COUNT_BITS'(2) && !first_beat[0] && second_odd;

  // an even beat followed by another even beat was left by a cell cut short,
  // so it is dropped without a write
  assign stale_beat = skid_count >= COUNT_BITS'(2) && !first_beat[0] && !second_odd;
  assign tight = skid_count > COUNT_BITS'(SKID_BEATS - 2);

  // port schedule
  logic read_wanted;
  logic write_now;
  logic read_now;
  logic [1:0] pop_beats;
  logic [COUNT_BITS-1:0] skid_remain;

  // the port also goes to a write while a last word waits, so that reads
  // cannot hold back a commit, and the version change of a later marker
  assign write_now = word_ready && (tight || last_in_skid || !read_wanted);
  assign read_now = read_wanted && !write_now;
  assign pop_beats = write_now ? 2'd2 : {1'b0, stale_beat};
  assign skid_remain = skid_count - COUNT_BITS'(pop_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_remain + COUNT_BITS'(push_valid);
    end
  end

  // the push position is decoded for each pop count from the registered
  // count, so that only the final select waits for the port decision
  logic [4:0] count_wide;

  assign count_wide = 5'(skid_count);

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_BEATS; i++) begin
      case (pop_beats)
        2'd2: skid[i] <= (push_valid && count_wide == 5'(i + 2)) ? push_entry : skid_shifted[i + 2];
        2'd1: skid[i] <= (push_valid && count_wide == 5'(i + 1)) ? push_entry : skid_shifted[i + 1];
        default: begin
          if (push_valid && count_wide == 5'(i)) begin
            skid[i] <= push_entry;
          end
        end
      endcase
    end
  end

  // sram port
  logic [5:0]   write_slot;
  logic [1:0]   read_word;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  assign write_slot = commit_pointer[5:0] + {5'd0, commit_data};
  assign ram_ce = write_now || read_now;
  assign ram_we = write_now;
  assign ram_addr = write_now ? {write_slot, first_beat[2:1]} : {read_pointer[5:0], read_word};
  assign ram_wdata = {skid[1][63:0], skid[0][63:0]};

  rsq_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // cell buffers, a two-entry queue with the head at head_select
  logic [1:0] buffer_busy;
  logic [1:0] buffer_full;
  logic       head_select;
  logic       loading;
  logic       load_buffer;
  logic [1:0] load_word;
  logic       load_target;
  logic       return_valid;
  logic       return_buffer;
  logic [1:0] return_word;
  logic       popping;

  assign read_wanted = loading || (read_pointer != commit_pointer && !(&buffer_busy));
  assign read_word = loading ? load_word : 2'd0;
  assign load_target = loading ? load_buffer : (buffer_busy[head_select] ? !head_select : head_select);
  assign popping = pop && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_buffer <= 1'b0;
      load_word <= 2'd0;
      read_pointer <= 7'd0;
      return_valid <= 1'b0;
      return_buffer <= 1'b0;
      return_word <= 2'd0;
    end else begin
      return_valid <= read_now;
      return_buffer <= load_target;
      return_word <= read_word;

      if (read_now) begin
        loading <= read_word != 2'd3;
        load_buffer <= load_target;
        load_word <= read_word + 2'd1;
      end

      if (read_now && read_word == 2'd3) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  logic [1:0] busy_next;
  logic [1:0] full_next;
  logic       head_select_next;

  always_comb begin
    busy_next = buffer_busy;
    full_next = buffer_full;
    if (popping) begin
      busy_next[head_select] = 1'b0;
      full_next[head_select] = 1'b0;
    end
    if (read_now && !loading) begin
      busy_next[load_target] = 1'b1;
    end
    if (return_valid && return_word == 2'd3) begin
      full_next[return_buffer] = 1'b1;
    end
  end

  assign head_select_next = head_select ^ popping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= 2'b00;
      buffer_full <= 2'b00;
      head_select <= 1'b0;
    end else begin
      buffer_busy <= busy_next;
      buffer_full <= full_next;
      head_select <= head_select_next;
    end
  end

  // buffer words, each loaded behind its own clock gate
  logic [511:0] buffer_cell [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic         word_clock;
      logic [127:0] word_data;

      rsq_clock_gate u_gate (
        .clk         (clk),
        .enable      (return_valid && return_buffer == 1'(b) && return_word == 2'(w)),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_data <= ram_rdata;
      end

      assign buffer_cell[b][128*w +: 128] = word_data;
    end
  end

  assign head_cell = buffer_cell[head_select];

  // commit, pop and the version boundary
  logic [3:0] oldest_version;
  logic       boundary_valid;
  logic [6:0] boundary_pointer;
  logic [3:0] boundary_version;
  logic [6:0] head_pointer_plus;
  logic       boundary_at_next;
  logic       boundary_reached;
  logic [3:0] oldest_after_pop;
  logic       boundary_after_pop;
  logic       empty_after_pop;

  assign head_pointer_plus = head_pointer + 7'd1;
  assign boundary_at_next = boundary_valid && boundary_pointer == head_pointer_plus;
  assign boundary_reached = popping && boundary_at_next;
  assign oldest_after_pop = boundary_reached ? boundary_version : oldest_version;
  assign boundary_after_pop = boundary_valid && !boundary_reached;
  assign empty_after_pop = popping ? queued == 7'd1 : queued == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pointer <= 7'd0;
      head_pointer <= 7'd0;
      oldest_version <= 4'd0;
      boundary_valid <= 1'b0;
      boundary_pointer <= 7'd0;
      boundary_version <= 4'd0;
    end else begin
      if (popping) begin
        head_pointer <= head_pointer_plus;
      end
      oldest_version <= oldest_after_pop;
      boundary_valid <= boundary_after_pop;

      if (commit_data) begin
        commit_pointer <= commit_pointer + 7'd1;
        if (empty_after_pop) begin
          oldest_version <= commit_version;
          boundary_valid <= 1'b0;
        end else if (!boundary_after_pop && commit_version != oldest_after_pop) begin
          boundary_valid <= 1'b1;
          boundary_pointer <= commit_pointer;
          boundary_version <= commit_version;
        end
      end
    end
  end

  // head and link reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_version <= 4'd0;
      link_oldest <= reset_version;
    end else begin
      head_valid <= full_next[head_select_next];
      if (full_next[head_select_next]) begin
        head_version <= buffer_cell[head_select_next][7:4];
      end
      link_oldest <= empty_after_pop ? empty_oldest : oldest_after_pop;
    end
  end

endmodule
