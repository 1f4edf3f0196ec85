package rsq_model_pkg;

  localparam int LINKS = 16;
  localparam int LANES = 2;
  localparam int QUEUE_CELLS = 64;
  localparam int GROUPS = 512;
  localparam int LATENCY_LIMIT = 16;

  localparam logic [1:0] CELL_IDLE = 2'd0;
  localparam logic [1:0] CELL_DATA = 2'd1;
  localparam logic [1:0] CELL_MARKER = 2'd2;
  localparam logic [1:0] CELL_RESERVED = 2'd3;

  // event counters in register order from 0x0200
  localparam int COUNT_CELLS_OUT = 0;
  localparam int COUNT_CRC_DATA = 1;
  localparam int COUNT_CRC_CONTROL = 2;
  localparam int COUNT_FRAMING = 3;
  localparam int COUNT_QUEUE_FULL = 4;
  localparam int COUNT_VERSION_OLD = 5;
  localparam int COUNT_VERSION_WINDOW = 6;
  localparam int COUNT_LINK_TIMEOUT = 7;
  localparam int COUNTERS = 8;

  // the model sees a good cell up to seven cycles before the design commits it
  localparam int FORCE_EARLY = 8;
  localparam int FORCE_LATE = 24;

  // crc-32/mpeg-2
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_CHECK = 32'h0376E6E7;

  logic [31:0] crc_table [256];

  // class methods are called, not inlined and unrolled at every use
  class rsq_crc;

    static function logic [31:0] crc_bit(input logic [31:0] crc, input logic data_bit);
      logic feedback;
      feedback = crc[31] ^ data_bit;
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
      return crc;
    endfunction

    static function logic [31:0] crc_check_string();
      logic [71:0] text;
      logic [31:0] crc;
      text = "123456789";
      crc = 32'hFFFFFFFF;
      for (int i = 71; i >= 0; i--)
        crc = crc_bit(crc, text[i]);
      return crc;
    endfunction

    // bit-serial reference in the order of the cell format
    static function logic [31:0] cell_crc_reference(input logic [511:0] cell_bits);
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int beat = 0; beat < 7; beat++)
        for (int i = 63; i >= 0; i--)
          crc = crc_bit(crc, cell_bits[64*beat+i]);
      for (int i = 31; i >= 0; i--)
        crc = crc_bit(crc, cell_bits[448+i]);
      return crc;
    endfunction

    static function void crc_table_init();
      logic [31:0] value;
      for (int n = 0; n < 256; n++) begin
        value = 32'(n) << 24;
        for (int i = 0; i < 8; i++)
          value = value[31] ? ({value[30:0], 1'b0} ^ CRC_POLY) : {value[30:0], 1'b0};
        crc_table[n] = value;
      end
    endfunction

    // bytewise over 60 bytes, each beat most significant byte first
    static function logic [31:0] cell_crc(input logic [511:0] cell_bits);
      logic [31:0] crc;
      logic [7:0] data_byte;
      crc = 32'hFFFFFFFF;
      for (int beat = 0; beat < 8; beat++)
        for (int i = 7; i >= 0; i--) begin
          if (beat == 7 && i >= 4)
            continue;
          data_byte = cell_bits[64*beat+8*i +: 8];
          crc = {crc[23:0], 8'h00} ^ crc_table[crc[31:24] ^ data_byte];
        end
      return crc;
    endfunction

  endclass

  function automatic logic [31:0] crc_check_string();
    return rsq_crc::crc_check_string();
  endfunction

  function automatic logic [31:0] cell_crc_reference(input logic [511:0] cell_bits);
    return rsq_crc::cell_crc_reference(cell_bits);
  endfunction

  function automatic logic [31:0] cell_crc(input logic [511:0] cell_bits);
    return rsq_crc::cell_crc(cell_bits);
  endfunction

  function automatic logic crc_good(input logic [511:0] cell_bits);
    return cell_crc(cell_bits) == cell_bits[511:480];
  endfunction

  function automatic logic [1:0] cell_type(input logic [511:0] cell_bits);
    return cell_bits[1:0];
  endfunction

  function automatic logic [3:0] cell_version(input logic [511:0] cell_bits);
    return cell_bits[7:4];
  endfunction

  function automatic logic [8:0] cell_group(input logic [511:0] cell_bits);
    return cell_bits[24:16];
  endfunction

  function automatic int unsigned cell_id(input logic [511:0] cell_bits);
    return cell_bits[63:32];
  endfunction

  class rsq_model;

    // register file mirror
    logic [3:0] start_version;
    int link_timeout;

    // core state
    logic [3:0] epoch;
    logic [3:0] link_version [LINKS];
    int cycle;
    bit in_reset;
    int reset_fall_cycle;
    bit reset_pending;

    // receivers
    bit cell_open [LINKS];
    int beat_count [LINKS];
    logic [511:0] cell_buffer [LINKS];
    bit slot_reserved [LINKS];
    bit slot_missing [LINKS];
    bit ignore_beats [LINKS];

    // queues, ids in arrival order
    int unsigned queue [LINKS][$];
    logic [511:0] content [int unsigned];
    int arrival [int unsigned];
    int link_of [int unsigned];
    int queued_of_version [16];

    // link timeout
    int timer [LINKS];
    bit force_possible [LINKS];

    // counters and status
    int unsigned counter [COUNTERS];
    int unsigned timeout_uncertain;
    logic [15:0] link_forced;
    logic [15:0] link_forced_uncertain;

    // group table, with the value before a write still in progress
    logic [63:0] table_value [2][GROUPS];
    logic [63:0] table_previous [2][GROUPS];
    bit table_changing [2][GROUPS];
    bit table_known [2][GROUPS];

    // queued cells of the epoch before this cycle's outputs
    int older_at_start;

    // marker latency
    bit measure_latency;
    bit latency_armed;
    logic [3:0] latency_version;
    int latency_start;
    int max_latency;
    int latency_changes;

    // counts for the workload
    int unsigned tracked_first;
    int unsigned tracked_last;
    int unsigned tracked_released;
    int unsigned released_per_link [LINKS];

    int errors;
    int error_limit;

    function new();
      rsq_crc::crc_table_init();
      start_version = 0;
      link_timeout = 1024;
      cycle = 0;
      errors = 0;
      error_limit = 30;
      measure_latency = 0;
      max_latency = -1;
      latency_changes = 0;
      tracked_first = 0;
      tracked_last = 0;
      tracked_released = 0;
      for (int k = 0; k < LINKS; k++)
        released_per_link[k] = 0;
      for (int h = 0; h < 2; h++)
        for (int g = 0; g < GROUPS; g++) begin
          table_value[h][g] = '0;
          table_previous[h][g] = '0;
          table_changing[h][g] = 0;
          table_known[h][g] = 0;
        end
      reset_pending = 0;
      wipe();
      in_reset = 1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // state at the end of core_rst_n, table kept
    function void wipe();
      epoch = start_version;
      for (int k = 0; k < LINKS; k++) begin
        link_version[k] = start_version;
        cell_open[k] = 0;
        beat_count[k] = 0;
        cell_buffer[k] = '0;
        slot_reserved[k] = 0;
        slot_missing[k] = 0;
        ignore_beats[k] = 0;
        timer[k] = 0;
        force_possible[k] = 0;
        queue[k].delete();
      end
      content.delete();
      arrival.delete();
      link_of.delete();
      for (int v = 0; v < 16; v++)
        queued_of_version[v] = 0;
      for (int i = 0; i < COUNTERS; i++)
        counter[i] = 0;
      timeout_uncertain = 0;
      link_forced = '0;
      link_forced_uncertain = '0;
      latency_armed = 0;
    endfunction

    function void core_reset_assert();
      reset_pending = 1;
      reset_fall_cycle = cycle;
    endfunction

    function void core_reset_release();
      wipe();
      in_reset = 0;
    endfunction

    function void axi_reset();
      start_version = 0;
      link_timeout = 1024;
    endfunction

    // beats are ignored from the pin edge; outputs already in the pipe may still leave
    function bit beats_ignored();
      return in_reset || reset_pending;
    endfunction

    function int occupancy(int k);
      return queue[k].size() + (slot_reserved[k] ? 1 : 0);
    endfunction

    function int queued_total();
      int total;
      total = 0;
      for (int k = 0; k < LINKS; k++)
        total += queue[k].size();
      return total;
    endfunction

    function bit link_passed(int k);
      return link_version[k] == 4'(epoch + 1);
    endfunction

    function bit all_passed(bit allow_possible);
      for (int k = 0; k < LINKS; k++)
        if (!link_passed(k) && !(allow_possible && force_possible[k]))
          return 0;
      return 1;
    endfunction

    function bit change_waiting();
      for (int k = 0; k < LINKS; k++)
        if (link_passed(k))
          return 1;
      return 0;
    endfunction

    function void count(int index);
      counter[index]++;
    endfunction

    function void drop_open(int k);
      cell_open[k] = 0;
      beat_count[k] = 0;
      slot_reserved[k] = 0;
      slot_missing[k] = 0;
    endfunction

    // beats as sampled by the design at a rising edge
    function void link_beat(int k, logic valid, logic sop, logic [63:0] data);
      if (beats_ignored() || valid !== 1'b1)
        return;
      if (ignore_beats[k]) begin
        if (sop !== 1'b1)
          return;
        ignore_beats[k] = 0;
      end
      if (sop === 1'b1) begin
        if (cell_open[k]) begin
          count(COUNT_FRAMING);
          drop_open(k);
        end
        cell_open[k] = 1;
        beat_count[k] = 0;
      end else if (!cell_open[k]) begin
        count(COUNT_FRAMING);
        return;
      end
      cell_buffer[k][64*beat_count[k] +: 64] = data;
      beat_count[k]++;
      if (beat_count[k] == 1 && data[1:0] == CELL_DATA) begin
        if (occupancy(k) >= QUEUE_CELLS)
          slot_missing[k] = 1;
        else
          slot_reserved[k] = 1;
      end
      if (beat_count[k] == 8) begin
        judge(k, cell_buffer[k]);
        drop_open(k);
      end
    endfunction

    function void judge(int k, logic [511:0] cell_bits);
      logic [1:0] kind;
      logic [3:0] version;
      kind = cell_type(cell_bits);
      version = cell_version(cell_bits);
      if (slot_missing[k])
        count(COUNT_QUEUE_FULL);
      else if (!crc_good(cell_bits))
        count(kind == CELL_DATA ? COUNT_CRC_DATA : COUNT_CRC_CONTROL);
      else if (kind == CELL_RESERVED)
        count(COUNT_FRAMING);
      else if (version != epoch && version != 4'(epoch + 1))
        count(COUNT_VERSION_WINDOW);
      else if (version == epoch && link_version[k] == 4'(epoch + 1))
        count(COUNT_VERSION_OLD);
      else
        accept(k, cell_bits);
    endfunction

    function void accept(int k, logic [511:0] cell_bits);
      int unsigned id;
      logic [3:0] version;
      version = cell_version(cell_bits);
      if (force_possible[k]) begin
        timeout_uncertain++;
        link_forced_uncertain[k] = 1;
        force_possible[k] = 0;
      end
      timer[k] = 0;
      if (cell_type(cell_bits) == CELL_DATA) begin
        id = cell_id(cell_bits);
        if (content.exists(id))
          fail($sformatf("link %0d: cell id %0d sent twice by the bench", k, id));
        content[id] = cell_bits;
        arrival[id] = cycle;
        link_of[id] = k;
        queue[k].push_back(id);
        queued_of_version[version]++;
      end
      if (version == 4'(epoch + 1) && link_version[k] == epoch) begin
        link_version[k] = version;
        if (all_passed(0))
          arm_latency();
      end
    endfunction

    // marker latency counts only when a newer cell has waited at a queue head and nothing older is queued
    function void arm_latency();
      bit ready;
      ready = 0;
      if (!measure_latency || queued_of_version[epoch] != 0)
        return;
      for (int k = 0; k < LINKS; k++)
        if (queue[k].size() > 0)
          if (arrival[queue[k][0]] <= cycle - 24)
            ready = 1;
      if (!ready)
        return;
      latency_armed = 1;
      latency_version = 4'(epoch + 1);
      latency_start = cycle;
    endfunction

    function void apply_force(int k);
      if (link_version[k] != epoch)
        return;
      link_version[k] = 4'(epoch + 1);
      if (cell_open[k])
        drop_open(k);
      ignore_beats[k] = 1;
      link_forced[k] = 1;
      count(COUNT_LINK_TIMEOUT);
      timer[k] = 0;
      force_possible[k] = 0;
    endfunction

    // a cell seen on a lane
    function void release_cell(int lane, logic [511:0] cell_bits, logic [63:0] bitmap);
      int unsigned id;
      int k;
      logic [3:0] version;
      int half;
      int group;
      if (in_reset) begin
        fail($sformatf("lane %0d: out_valid while the core is in reset", lane));
        return;
      end
      id = cell_id(cell_bits);
      if (!content.exists(id)) begin
        fail($sformatf("lane %0d: cell id %0d was never queued or has already left", lane, id));
        return;
      end
      k = link_of[id];
      if (cell_bits !== content[id])
        fail($sformatf("lane %0d: cell id %0d differs from the cell sent", lane, id));
      if (queue[k].size() == 0 || queue[k][0] != id)
        fail($sformatf("lane %0d: cell id %0d of link %0d leaves out of arrival order (head %0d)", lane, id, k,
                       queue[k].size() ? queue[k][0] : 0));
      version = cell_version(content[id]);
      if (version == epoch) begin
      end else if (version == 4'(epoch + 1) && older_at_start == 0 && all_passed(1)) begin
        for (int j = 0; j < LINKS; j++)
          if (force_possible[j])
            apply_force(j);
        advance_epoch();
      end else begin
        fail($sformatf("lane %0d: cell id %0d of version %0d from link %0d leaves at epoch %0d (older queued %0d, links passed %0b)",
                       lane, id, version, k, epoch, queued_of_version[epoch], all_passed(1)));
      end
      if (latency_armed && version == latency_version) begin
        latency_armed = 0;
        latency_changes++;
        if (cycle - latency_start + 1 > max_latency)
          max_latency = cycle - latency_start + 1;
        if (cycle - latency_start + 1 > LATENCY_LIMIT)
          fail($sformatf("marker latency %0d cycles", cycle - latency_start + 1));
      end
      half = version[0];
      group = cell_group(content[id]);
      if (!table_known[half][group])
        fail($sformatf("lane %0d: cell id %0d uses group %0d of half %0d, never written", lane, id, group, half));
      else if (bitmap === table_value[half][group])
        table_changing[half][group] = 0;
      else if (!(table_changing[half][group] && bitmap === table_previous[half][group]))
        fail($sformatf("lane %0d: cell id %0d group %0d half %0d bitmap %h, expected %h", lane, id, group, half,
                       bitmap, table_value[half][group]));
      for (int i = 0; i < queue[k].size(); i++)
        if (queue[k][i] == id) begin
          queue[k].delete(i);
          break;
        end
      queued_of_version[version]--;
      content.delete(id);
      arrival.delete(id);
      link_of.delete(id);
      count(COUNT_CELLS_OUT);
      released_per_link[k]++;
      if (id >= tracked_first && id < tracked_last)
        tracked_released++;
    endfunction

    function void outputs_begin();
      older_at_start = queued_of_version[epoch];
    endfunction

    function void advance_epoch();
      epoch = 4'(epoch + 1);
      for (int k = 0; k < LINKS; k++) begin
        timer[k] = 0;
        force_possible[k] = 0;
      end
    endfunction

    // after the cycle's beats and outputs
    function void end_of_cycle();
      bit waiting;
      if (reset_pending && cycle - reset_fall_cycle >= 4) begin
        reset_pending = 0;
        in_reset = 1;
        wipe();
      end
      if (in_reset || reset_pending)
        return;
      if (all_passed(0) && queued_of_version[epoch] == 0)
        advance_epoch();
      waiting = change_waiting();
      for (int k = 0; k < LINKS; k++) begin
        if (waiting && link_version[k] == epoch)
          timer[k]++;
        else
          timer[k] = 0;
        if (timer[k] >= link_timeout - FORCE_EARLY)
          force_possible[k] = 1;
        if (timer[k] >= link_timeout + FORCE_LATE)
          apply_force(k);
      end
    endfunction

    // group table accesses
    function void table_write_begin(int half, int group, logic [63:0] value);
      table_previous[half][group] = table_known[half][group] ? table_value[half][group] : value;
      table_value[half][group] = value;
      table_changing[half][group] = 1;
      table_known[half][group] = 1;
    endfunction

    function void table_write_end(int half, int group);
      table_changing[half][group] = 0;
    endfunction

    // counters read back at a quiet time
    function void check_counter(int index, logic [31:0] value, string name);
      int unsigned expected;
      expected = counter[index];
      if (index == COUNT_LINK_TIMEOUT && value >= expected && value <= expected + timeout_uncertain) begin
        counter[index] = value;
        timeout_uncertain = 0;
        return;
      end
      if (value !== expected)
        fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    endfunction

    function void check_link_forced(logic [31:0] value);
      if ((value[15:0] & ~link_forced_uncertain) !== (link_forced & ~link_forced_uncertain))
        fail($sformatf("LINK_FORCED reads %h, expected %h (free bits %h)", value[15:0], link_forced, link_forced_uncertain));
      link_forced = value[15:0];
      link_forced_uncertain = '0;
    endfunction

    function void clear_link_forced(logic [15:0] mask);
      link_forced &= ~mask;
    endfunction

    // every good data cell has left
    function void check_empty();
      for (int k = 0; k < LINKS; k++)
        if (queue[k].size() != 0)
          fail($sformatf("link %0d: %0d cells never left, first id %0d", k, queue[k].size(), queue[k][0]));
      if (latency_armed)
        fail("a version change was armed for latency and no newer cell left");
    endfunction

  endclass

endpackage
