// Line model and L2 request checks of the testbench
package rcb_tb_scoreboard;

  import rcb_pkg::*;
  import rcb_tb_fp32::*;

  typedef struct packed {
    logic [30:0] address;
    logic [7:0] mask;
    logic [255:0] data;
  } request_t;

  typedef logic [30:0] line_address_t;

  class scoreboard;

    // Line model, one entry per bank and index with the bank in the top bit
    bit line_valid [128];
    bit [23:0] line_tag [128];
    bit [7:0] line_touched [128];
    bit [31:0] line_data [128][8];

    // Sets whose order between ports is free, checked by exact integer totals
    bit loose [128];
    longint beat_total [line_address_t][8];
    longint l2_total [line_address_t][8];
    bit [7:0] loose_mask [line_address_t];

    request_t expected [line_address_t][$];

    // Lines due at a flush, and evicted lines still on their way when it was written
    bit flushing;
    bit due [128];
    int due_expected [line_address_t];
    int due_count;
    int due_drained;
    int walked [2];
    int walks [2];

    // Lines that may or may not leave while a core reset takes effect
    bit optional [line_address_t];
    bit reset_window;

    int errors;
    int beats [2];
    int evictions;
    int requests;
    int matched;
    int loose_requests;
    int optional_requests;
    string name;

    function new(string name);
      this.name = name;
      clear();
    endfunction

    function void error(string message);
      errors++;
      $display("BENCH ERROR %s: %s", name, message);
    endfunction

    function void clear();
      for (int set = 0; set < 128; set++) begin
        line_valid[set] = 0;
        line_touched[set] = 0;
        loose[set] = 0;
      end
      beat_total.delete();
      l2_total.delete();
      loose_mask.delete();
      expected.delete();
      optional.delete();
      reset_window = 0;
      end_flush_state();
    endfunction

    function void end_flush_state();
      flushing = 0;
      for (int set = 0; set < 128; set++)
        due[set] = 0;
      due_expected.delete();
      due_count = 0;
      due_drained = 0;
      walked = '{-1, -1};
      walks = '{1, 1};
    endfunction

    static function int set_of(logic [35:0] address);
      return {address[5], address[11:6]};
    endfunction

    static function line_address_t line_of(logic [35:0] address);
      return address[35:5];
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (expected[address])
        count += expected[address].size();
      return count;
    endfunction

    // Integer value of an FP32 word that holds one, else a large negative marker
    static function longint integer_of(logic [31:0] value);
      int exponent;
      longint magnitude;
      if (value[30:0] == 0)
        return 0;
      exponent = int'(value[30:23]) - 127;
      if (exponent < 0 || exponent > 40)
        return -(longint'(1) << 60);
      magnitude = longint'({1'b1, value[22:0]});
      if (exponent >= 23)
        magnitude = magnitude << (exponent - 23);
      else if ((magnitude & ((longint'(1) << (23 - exponent)) - 1)) != 0)
        return -(longint'(1) << 60);
      else
        magnitude = magnitude >> (23 - exponent);
      return value[31] ? -magnitude : magnitude;
    endfunction

    function void push_line(int set);
      request_t request;
      request.address = {line_tag[set], set[5:0], set[6]};
      request.mask = line_touched[set];
      for (int lane = 0; lane < 8; lane++)
        request.data[32*lane +: 32] = line_touched[set][lane] ? line_data[set][lane] : 32'h0;
      expected[request.address].push_back(request);
    endfunction

    // A beat in the order that its bank accepts it
    function void beat(beat_t accepted);
      int set;
      int half;
      line_address_t line;
      set = set_of(accepted.address);
      half = accepted.address[4];
      line = line_of(accepted.address);
      beats[accepted.address[5]]++;

      if (reset_window) begin
        optional[line] = 1;
        return;
      end

      if (loose[set]) begin
        if (!beat_total.exists(line)) begin
          for (int lane = 0; lane < 8; lane++) begin
            beat_total[line][lane] = 0;
            l2_total[line][lane] = 0;
          end
          loose_mask[line] = 0;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (accepted.mask[lane]) begin
            beat_total[line][4*half + lane] += integer_of(accepted.data[32*lane +: 32]);
            loose_mask[line][4*half + lane] = 1;
          end
        end
        return;
      end

      // Eviction of another tag
      if (line_valid[set] && line_tag[set] != accepted.address[35:12]) begin
        push_line(set);
        evictions++;
        line_valid[set] = 0;
        if (due[set]) begin
          due[set] = 0;
          due_count--;
          if (!due_expected.exists({line_tag[set], set[5:0], set[6]}))
            due_expected[{line_tag[set], set[5:0], set[6]}] = 0;
          due_expected[{line_tag[set], set[5:0], set[6]}]++;
        end
      end
      if (!line_valid[set]) begin
        line_valid[set] = 1;
        line_tag[set] = accepted.address[35:12];
        line_touched[set] = 0;
      end

      // Masked lanes, an empty lane being added to minus zero
      for (int lane = 0; lane < 4; lane++) begin
        if (accepted.mask[lane]) begin
          if (line_touched[set][4*half + lane])
            line_data[set][4*half + lane] = add(line_data[set][4*half + lane], accepted.data[32*lane +: 32]);
          else
            line_data[set][4*half + lane] = add(rcb_tb_fp32::NEGATIVE_ZERO, accepted.data[32*lane +: 32]);
          line_touched[set][4*half + lane] = 1;
        end
      end
    endfunction

    // A flush takes every line that is valid when its walk reaches it, so a flushed line is
    // compared with the model when its request arrives, not when the flush is written.
    function void flush_begin();
      flushing = 1;
      due_count = 0;
      due_drained = 0;
      for (int set = 0; set < 128; set++) begin
        due[set] = line_valid[set] && !loose[set];
        if (due[set])
          due_count++;
      end
      due_expected.delete();
      foreach (expected[address])
        due_expected[address] = expected[address].size();
    endfunction

    // Busy has cleared: all that was due must have reached L2
    function void flush_end(string where);
      for (int set = 0; set < 128; set++)
        if (due[set])
          error($sformatf("%s: line %h was valid at the flush and never reached L2", where,
                          {line_tag[set], set[5:0], set[6]}));
      foreach (due_expected[address])
        if (due_expected[address] > 0)
          error($sformatf("%s: %0d evicted line(s) %h had not reached L2 when the flush ended", where,
                          due_expected[address], address));
      end_flush_state();
    endfunction

    // A flush that a reset may have cancelled: either every due line left or none did
    function void flush_end_either(string where);
      if (due_drained != 0 && due_drained != due_count)
        error($sformatf("%s: %0d of %0d lines left in a partial flush", where, due_drained, due_count));
      foreach (due_expected[address])
        if (due_expected[address] > 0)
          error($sformatf("%s: %0d evicted line(s) %h still on their way", where, due_expected[address], address));
      end_flush_state();
    endfunction

    function void request(request_t seen);
      request_t wanted;
      int set;
      requests++;
      set = {seen.address[0], seen.address[6:1]};

      if (expected.exists(seen.address) && expected[seen.address].size() > 0) begin
        wanted = expected[seen.address].pop_front();
        if (expected[seen.address].size() == 0)
          expected.delete(seen.address);
        if (due_expected.exists(seen.address) && due_expected[seen.address] > 0)
          due_expected[seen.address]--;
        if (seen.mask !== wanted.mask || seen.data !== wanted.data)
          error($sformatf("request to line %h: mask %h data %h, expected mask %h data %h",
                          seen.address, seen.mask, seen.data, wanted.mask, wanted.data));
        matched++;
        return;
      end

      // Walked lines of a bank leave in index order, and a queued flush walks again
      if (flushing && !loose[set] && line_valid[set] && line_tag[set] == seen.address[30:7]) begin
        if (int'(seen.address[6:1]) <= walked[seen.address[0]]) begin
          if (walks[seen.address[0]] > 1)
            walks[seen.address[0]]--;
          else
            error($sformatf("flushed line %h of bank %0d after index %0d", seen.address, seen.address[0],
                            walked[seen.address[0]]));
        end
        walked[seen.address[0]] = int'(seen.address[6:1]);
        push_line(set);
        wanted = expected[seen.address].pop_front();
        expected.delete(seen.address);
        line_valid[set] = 0;
        if (due[set])
          due_drained++;
        due[set] = 0;
        if (seen.mask !== wanted.mask || seen.data !== wanted.data)
          error($sformatf("flushed line %h: mask %h data %h, expected mask %h data %h",
                          seen.address, seen.mask, seen.data, wanted.mask, wanted.data));
        matched++;
        return;
      end

      if (optional.exists(seen.address)) begin
        optional_requests++;
        return;
      end

      if (loose[set] && beat_total.exists(seen.address)) begin
        loose_requests++;
        if ((seen.mask & ~loose_mask[seen.address]) != 0)
          error($sformatf("request to line %h has mask %h, beats only touched %h",
                          seen.address, seen.mask, loose_mask[seen.address]));
        for (int lane = 0; lane < 8; lane++) begin
          if (!seen.mask[lane] && seen.data[32*lane +: 32] !== 32'h0)
            error($sformatf("request to line %h carries %h in untouched lane %0d",
                            seen.address, seen.data[32*lane +: 32], lane));
          if (seen.mask[lane]) begin
            if (integer_of(seen.data[32*lane +: 32]) < -(longint'(1) << 50))
              error($sformatf("request to line %h lane %0d holds %h, not an integer sum",
                              seen.address, lane, seen.data[32*lane +: 32]));
            l2_total[seen.address][lane] += integer_of(seen.data[32*lane +: 32]);
          end
        end
        return;
      end

      error($sformatf("unexpected request to line %h mask %h data %h", seen.address, seen.mask, seen.data));
    endfunction

    // With traffic stopped and a flush done, every accepted beat must have reached L2
    function void check_drained(string where);
      foreach (expected[address])
        error($sformatf("%s: %0d request(s) to line %h never arrived", where, expected[address].size(), address));
      foreach (beat_total[address])
        for (int lane = 0; lane < 8; lane++)
          if (beat_total[address][lane] != l2_total[address][lane])
            error($sformatf("%s: line %h lane %0d totals %0d in L2, %0d sent", where, address, lane,
                            l2_total[address][lane], beat_total[address][lane]));
      for (int set = 0; set < 128; set++)
        if (line_valid[set])
          error($sformatf("%s: line set %0d still valid in the model", where, set));
    endfunction

    // At a core reset, lines in flight may leave until the reset takes effect, and none after
    function void core_reset_begin();
      reset_window = 1;
      foreach (expected[address])
        optional[address] = 1;
      for (int set = 0; set < 128; set++)
        if (line_valid[set])
          optional[{line_tag[set], set[5:0], set[6]}] = 1;
      foreach (beat_total[address])
        optional[address] = 1;
      expected.delete();
      beat_total.delete();
      l2_total.delete();
      loose_mask.delete();
      for (int set = 0; set < 128; set++)
        line_valid[set] = 0;
      end_flush_state();
    endfunction

    // Counters restart with the core
    function void core_reset_end();
      reset_window = 0;
      optional.delete();
      beats[0] = 0;
      beats[1] = 0;
      evictions = 0;
      requests = 0;
    endfunction

  endclass

endpackage
