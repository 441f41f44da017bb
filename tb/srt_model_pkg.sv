// Reference model of Menkib-SRT at its ports, one core cycle at a time
package srt_model_pkg;

  localparam int NUM_LINKS = 8;
  localparam int NUM_LANES = 4;
  localparam int WINDOW_CYCLES = 64;
  localparam int SLOT_LATENCY = 70;
  localparam int LIMIT_CEILING = 64;
  localparam int LIMIT_RESET = 64;

  // Event cycles in which the phi offsets and the truncation limits are latched
  localparam int OFFSET_LATCH = 1;
  localparam int LIMIT_LATCH = 2;

  // Register map
  localparam logic [7:0] ADDR_PHI_OFFSET = 8'h00;
  localparam logic [7:0] ADDR_TRUNC_LIMIT = 8'h08;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h10;
  localparam logic [7:0] ADDR_EVENT_COUNT = 8'h14;
  localparam logic [7:0] ADDR_SYNC_ERROR_COUNT = 8'h15;
  localparam logic [7:0] ADDR_RATE_ERROR = 8'h18;
  localparam logic [7:0] ADDR_FRAMING_ERROR = 8'h19;
  localparam logic [7:0] ADDR_ORDER_ERROR = 8'h1A;
  localparam logic [7:0] ADDR_TAG_MISMATCH = 8'h1B;
  localparam logic [7:0] ADDR_OUTSIDE_WINDOW = 8'h1C;
  localparam logic [7:0] ADDR_STUB_COUNT = 8'h20;

  // Flag registers, in address order
  localparam int FLAG_RATE = 0;
  localparam int FLAG_FRAMING = 1;
  localparam int FLAG_ORDER = 2;
  localparam int FLAG_TAG = 3;
  localparam int FLAG_OUTSIDE = 4;
  localparam int NUM_FLAGS = 5;

  // The pins do not show in which core cycle a counter or flag takes an
  // input's effect, so each effect is given a range of cycles. Tag flags
  // are set before the slot starts. The drop count may land anywhere from
  // the window close to just after the slot.
  localparam int EFFECT_SLACK = 6;
  localparam int TAG_FIRST = 63;
  localparam int TAG_LAST = 70;
  localparam int DROP_FIRST = 64;
  localparam int DROP_LAST = 140;

  // A register access is performed in some core cycle between the host's
  // request and the acknowledge it sees, and not before the port has
  // captured the request on a reg_clk edge. An event's latch is taken to
  // happen within this many cycles after its cycle 0.
  localparam int LATCH_AFTER = 4;

  // After a core reset, a write whose acknowledge the host saw this many
  // cycles before the release is known to have been lost, because its
  // request was low again before the core left reset.
  localparam int REPEAT_MARGIN = 25;

  typedef struct packed {
    logic valid;
    logic sof;
    logic [7:0] tag;
    logic [63:0] data;
  } link_word_t;

  typedef struct packed {
    logic valid;
    logic sof;
    logic [63:0] data;
  } lane_word_t;

  typedef struct {
    logic [63:0] data;
    logic [27:0] key;
  } stub_t;

  function automatic logic [27:0] sort_key(logic [11:0] radius, logic [15:0] local_phi);
    return {~radius, local_phi};
  endfunction

  // Two-way merge: the smaller head first, the left one on equal keys
  function automatic void merge_pair(input stub_t left[$], input stub_t right[$], output stub_t merged[$]);
    int l = 0;
    int r = 0;
    merged.delete();
    while (l < left.size() || r < right.size()) begin
      if (r >= right.size() || (l < left.size() && left[l].key <= right[r].key))
        merged.push_back(left[l++]);
      else
        merged.push_back(right[r++]);
    end
  endfunction

  // Possible values of a counter, or of one flag bit, at a given cycle.
  // Each effect may land in any cycle of its range, and a clear by the
  // register port in any cycle of the transfer. An increment in the cycle
  // of a clear is kept, and a read sees only the increments before it.
  class effect_track;
    typedef struct {
      longint first;
      longint last;
      longint amount;
      bit maybe;
    } effect_t;

    effect_t effects[$];
    bit cleared = 1'b0;
    bit clear_maybe = 1'b0;
    longint clear_first = 0;
    longint clear_last = 0;

    function void add(longint first, longint last, longint amount, bit maybe = 1'b0);
      effect_t entry;
      entry.first = first;
      entry.last = last;
      entry.amount = amount;
      entry.maybe = maybe;
      effects.push_back(entry);
    endfunction

    function void wipe();
      effects.delete();
      cleared = 1'b0;
      clear_maybe = 1'b0;
    endfunction

    function void prune(longint earliest);
      effect_t kept[$];
      foreach (effects[i])
        if (effects[i].last >= earliest)
          kept.push_back(effects[i]);
      effects = kept;
    endfunction

    function void clear(longint first, longint last, bit maybe);
      if (cleared && !clear_maybe)
        prune(clear_first);
      if (!maybe)
        prune(first);
      cleared = 1'b1;
      clear_maybe = maybe;
      clear_first = first;
      clear_last = last;
    endfunction

    function void bounds(longint at, output longint lower, output longint upper);
      lower = 0;
      upper = 0;
      foreach (effects[i]) begin
        bit surely_kept = !cleared || effects[i].first >= clear_last;
        bit maybe_kept = !cleared || clear_maybe || effects[i].last >= clear_first;
        if (!effects[i].maybe && effects[i].last < at && surely_kept)
          lower += effects[i].amount;
        if (effects[i].first < at && maybe_kept)
          upper += effects[i].amount;
      end
    endfunction
  endclass

  class event_record;
    longint start = 0;
    logic [15:0] offset[NUM_LINKS];
    int limit[NUM_LANES];
    bit has_word[NUM_LINKS] = '{default: 1'b0};
    logic [7:0] tag[NUM_LINKS];
    logic [27:0] last_key[NUM_LINKS];
    stub_t runs[NUM_LANES][NUM_LINKS][$];
  endclass

  class slot_record;
    longint start;
    logic [63:0] stubs[$];
  endclass

  class srt_model;

    // Core reset as the core sees it
    int low_run = 0;
    int high_run = 0;
    bit in_reset = 1'b1;
    bit started = 1'b0;
    longint rise_cycle = -1000;
    longint care_from = 64'h7fff_ffff_ffff_ffff;
    longint now = 0;

    // Events and lanes
    bit have_sync = 1'b0;
    longint last_sync = 0;
    event_record open_event = null;
    longint prev_accept[NUM_LINKS];
    slot_record slots[NUM_LANES][$];

    // Registers
    logic [31:0] rw_value[12];
    logic [31:0] rw_alt[12];
    bit rw_alt_valid[12];
    effect_track drop_count[NUM_LANES];
    effect_track event_count;
    effect_track sync_error_count;
    effect_track stub_count[NUM_LINKS];
    effect_track flag[NUM_FLAGS][NUM_LINKS];

    // Register transfer in flight
    bit xfer_active = 1'b0;
    bit xfer_we = 1'b0;
    logic [7:0] xfer_addr = '0;
    logic [31:0] xfer_wdata = '0;
    longint xfer_first = 0;
    longint xfer_take = -1;
    bit xfer_reset = 1'b0;
    longint read_lower = 0;
    longint read_upper = 0;
    logic [31:0] read_sure = '0;
    logic [31:0] read_possible = '0;
    logic [31:0] read_values[$];

    // Write acknowledged during a core reset, settled at the release
    bit deferred_valid = 1'b0;
    logic [7:0] deferred_addr = '0;
    logic [31:0] deferred_data = '0;
    longint deferred_seen = 0;

    // Core cycles from the host's request to the port's capture edge
    int request_delay = 0;

    // Statistics and problems of the stimulus
    int accepted_events = 0;
    int expected_sofs = 0;
    int expected_stubs = 0;
    longint sof_due[NUM_LANES][$];
    string problems[$];

    function new();
      foreach (drop_count[k])
        drop_count[k] = new();
      event_count = new();
      sync_error_count = new();
      foreach (stub_count[i])
        stub_count[i] = new();
      foreach (flag[f, i])
        flag[f][i] = new();
      foreach (prev_accept[i])
        prev_accept[i] = -10;
      reset_registers();
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    // Register decoding
    function int rw_index(logic [7:0] addr);
      if (addr <= 8'h07)
        return int'(addr);
      if (addr >= 8'h08 && addr <= 8'h0B)
        return int'(addr);
      return -1;
    endfunction

    function logic [31:0] rw_mask(int index);
      return index < 8 ? 32'h0000_ffff : 32'h0000_007f;
    endfunction

    function effect_track counter_of(logic [7:0] addr);
      if (addr >= ADDR_DROP_COUNT && addr <= ADDR_DROP_COUNT + 3)
        return drop_count[addr - ADDR_DROP_COUNT];
      if (addr == ADDR_EVENT_COUNT)
        return event_count;
      if (addr == ADDR_SYNC_ERROR_COUNT)
        return sync_error_count;
      if (addr >= ADDR_STUB_COUNT && addr <= ADDR_STUB_COUNT + 7)
        return stub_count[addr - ADDR_STUB_COUNT];
      return null;
    endfunction

    function bit saturating(logic [7:0] addr);
      return (addr >= ADDR_DROP_COUNT && addr <= ADDR_DROP_COUNT + 3) || addr == ADDR_SYNC_ERROR_COUNT;
    endfunction

    function int flag_index(logic [7:0] addr);
      if (addr >= ADDR_RATE_ERROR && addr <= ADDR_OUTSIDE_WINDOW)
        return int'(addr - ADDR_RATE_ERROR);
      return -1;
    endfunction

    function void reset_registers();
      foreach (rw_value[j]) begin
        rw_value[j] = j < 8 ? 32'd0 : 32'(LIMIT_RESET);
        rw_alt_valid[j] = 1'b0;
      end
      foreach (drop_count[k])
        drop_count[k].wipe();
      event_count.wipe();
      sync_error_count.wipe();
      foreach (stub_count[i])
        stub_count[i].wipe();
      foreach (flag[f, i])
        flag[f][i].wipe();
    endfunction

    // Reset entry and release
    function void enter_reset();
      in_reset = 1'b1;
      started = 1'b1;
      have_sync = 1'b0;
      open_event = null;
      foreach (prev_accept[i])
        prev_accept[i] = -10;
      foreach (slots[k]) begin
        slots[k].delete();
        sof_due[k].delete();
      end
      reset_registers();
      if (xfer_active)
        xfer_reset = 1'b1;
    endfunction

    function void leave_reset();
      in_reset = 1'b0;
      if (deferred_valid) begin
        deferred_valid = 1'b0;
        if (deferred_seen > rise_cycle - REPEAT_MARGIN)
          apply_write(deferred_addr, deferred_data, rise_cycle + 2, rise_cycle + 40, 1'b1);
      end
    endfunction

    // One core cycle of pins
    function void step(longint cycle, bit rst_n, bit evt_sync, link_word_t link[NUM_LINKS]);
      bit window_open;
      now = cycle;

      if (!rst_n) begin
        high_run = 0;
        low_run++;
        if (low_run == 1)
          care_from = now + 4;
        if (low_run == 3)
          enter_reset();
      end else begin
        low_run = 0;
        high_run++;
        if (high_run == 1)
          rise_cycle = now;
        if (in_reset && started && high_run == 3)
          leave_reset();
      end

      if (!in_reset && now - rise_cycle < 3) begin
        bit busy = evt_sync;
        foreach (link[i])
          busy |= link[i].valid;
        if (busy)
          problem($sformatf("stimulus at cycle %0d is within two cycles of the reset release", now));
      end

      if (!in_reset && now - rise_cycle >= 3) begin
        if (evt_sync) begin
          if (have_sync && now - last_sync < WINDOW_CYCLES)
            sync_error_count.add(now, now + EFFECT_SLACK, 1);
          else
            open_window();
        end

        window_open = 1'b0;
        if (open_event != null)
          window_open = now - open_event.start < WINDOW_CYCLES;
        foreach (link[i]) begin
          if (!link[i].valid)
            continue;
          if (!window_open) begin
            // Outside the window right after an accepted word: either check may name it.
            if (prev_accept[i] == now - 1) begin
              flag[FLAG_OUTSIDE][i].add(now, now + EFFECT_SLACK, 1, 1'b1);
              flag[FLAG_RATE][i].add(now, now + EFFECT_SLACK, 1, 1'b1);
            end else begin
              flag[FLAG_OUTSIDE][i].add(now, now + EFFECT_SLACK, 1);
            end
          end else if (prev_accept[i] == now - 1) begin
            flag[FLAG_RATE][i].add(now, now + EFFECT_SLACK, 1);
          end else begin
            accept_word(i, link[i]);
          end
        end

        if (open_event != null)
          if (now - open_event.start == WINDOW_CYCLES - 1)
            close_window();
      end

      if (xfer_active && !xfer_we)
        collect();
    endfunction

    function void open_window();
      event_record entry = new();
      entry.start = now;
      foreach (entry.offset[i])
        entry.offset[i] = latched(i, now + OFFSET_LATCH)[15:0];
      foreach (entry.limit[k])
        entry.limit[k] = int'(latched(8 + k, now + LIMIT_LATCH)[6:0]);
      foreach (rw_value[j])
        if (rw_alt_valid[j] && rw_alt[j] != rw_value[j])
          problem($sformatf("register 0x%02h is not settled when the event at cycle %0d latches it", j, now));
      if (xfer_active && xfer_we && xfer_take < 0 && rw_index(xfer_addr) >= 0
          && (xfer_wdata & rw_mask(rw_index(xfer_addr))) != rw_value[rw_index(xfer_addr)])
        problem($sformatf("write of register 0x%02h is in flight when the event at cycle %0d latches it",
                          xfer_addr, now));
      open_event = entry;
      have_sync = 1'b1;
      last_sync = now;
      accepted_events++;
      event_count.add(now, now + EFFECT_SLACK, 1);
      foreach (sof_due[k])
        sof_due[k].push_back(now);
    endfunction

    // Value of a RW register as latched in the given cycle. Only a write whose
    // core cycle the bench placed can land between the request and the latch.
    function logic [31:0] latched(int index, longint latch_cycle);
      if (xfer_active && xfer_we && xfer_take >= 0 && xfer_take < latch_cycle && rw_index(xfer_addr) == index)
        return xfer_wdata & rw_mask(index);
      return rw_value[index];
    endfunction

    function void accept_word(int link_index, link_word_t word);
      stub_t stub;
      event_record entry = open_event;
      logic [15:0] local_phi = word.data[63:48] - entry.offset[link_index];
      bit first = !entry.has_word[link_index];
      int lane = int'(local_phi[15:14]);

      stub.data = {local_phi, word.data[47:0]};
      stub.key = sort_key(word.data[47:36], local_phi);

      if (first != word.sof)
        flag[FLAG_FRAMING][link_index].add(now, now + EFFECT_SLACK, 1);
      if (!first && stub.key < entry.last_key[link_index])
        flag[FLAG_ORDER][link_index].add(now, now + EFFECT_SLACK, 1);
      if (first)
        entry.tag[link_index] = word.tag;
      entry.has_word[link_index] = 1'b1;
      entry.last_key[link_index] = stub.key;
      entry.runs[lane][link_index].push_back(stub);
      stub_count[link_index].add(now, now + EFFECT_SLACK, 1);
      prev_accept[link_index] = now;
    endfunction

    function void close_window();
      event_record entry = open_event;
      int reference_link = -1;

      // Tag check
      foreach (entry.has_word[i]) begin
        if (!entry.has_word[i])
          continue;
        if (reference_link < 0)
          reference_link = i;
        else if (entry.tag[i] != entry.tag[reference_link])
          flag[FLAG_TAG][i].add(entry.start + TAG_FIRST, entry.start + TAG_LAST, 1);
      end

      // Merge tree and truncation
      for (int k = 0; k < NUM_LANES; k++) begin
        stub_t leaf[4][$];
        stub_t middle[2][$];
        stub_t root[$];
        slot_record slot = new();
        int limit = entry.limit[k] > LIMIT_CEILING ? LIMIT_CEILING : entry.limit[k];
        int sent;

        for (int p = 0; p < 4; p++)
          merge_pair(entry.runs[k][2 * p], entry.runs[k][2 * p + 1], leaf[p]);
        merge_pair(leaf[0], leaf[1], middle[0]);
        merge_pair(leaf[2], leaf[3], middle[1]);
        merge_pair(middle[0], middle[1], root);

        sent = root.size() < limit ? root.size() : limit;
        slot.start = entry.start + SLOT_LATENCY;
        for (int j = 0; j < sent; j++)
          slot.stubs.push_back(root[j].data);
        slots[k].push_back(slot);
        if (root.size() > sent)
          drop_count[k].add(entry.start + DROP_FIRST, entry.start + DROP_LAST, root.size() - sent);
      end
      open_event = null;
    endfunction

    // Expected lane output in the current cycle
    function lane_word_t lane_expect(int lane, output bit care);
      lane_word_t result = '0;
      care = started && now >= care_from;
      while (slots[lane].size() > 0) begin
        slot_record head = slots[lane][0];
        longint length = head.stubs.size() > 0 ? head.stubs.size() : 1;
        if (head.start + length > now)
          break;
        void'(slots[lane].pop_front());
      end
      if (slots[lane].size() > 0 && slots[lane][0].start <= now) begin
        slot_record head = slots[lane][0];
        longint offset = now - head.start;
        result.sof = offset == 0;
        if (offset < head.stubs.size()) begin
          result.valid = 1'b1;
          result.data = head.stubs[offset];
        end
      end
      if (care) begin
        expected_sofs += result.sof;
        expected_stubs += result.valid;
      end
      return result;
    endfunction

    function bit idle();
      if (open_event != null)
        return 1'b0;
      foreach (slots[k])
        if (slots[k].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // Register transfers
    // take is the core cycle of the access when the bench has placed it, else -1
    function void reg_begin(bit we, logic [7:0] addr, logic [31:0] wdata, longint take = -1);
      xfer_active = 1'b1;
      xfer_we = we;
      xfer_addr = addr;
      xfer_wdata = wdata;
      xfer_first = now;
      xfer_take = take;
      xfer_reset = 1'b0;
      read_lower = 64'h7fff_ffff_ffff_ffff;
      read_upper = 0;
      read_sure = '1;
      read_possible = '0;
      read_values.delete();
      if (!started)
        problem($sformatf("register access at cycle %0d before the first reset", now));
      if (we && take < 0 && rw_index(addr) >= 0 && have_sync && last_sync + LATCH_AFTER >= now + request_delay
          && (wdata & rw_mask(rw_index(addr))) != rw_value[rw_index(addr)])
        problem($sformatf("write of register 0x%02h at cycle %0d is too close to the event at cycle %0d",
                          addr, now, last_sync));
      if (!we)
        collect();
    endfunction

    function void collect();
      int index = rw_index(xfer_addr);
      effect_track counter = counter_of(xfer_addr);
      int flags = flag_index(xfer_addr);

      if (index >= 0) begin
        add_value(rw_value[index]);
        if (rw_alt_valid[index])
          add_value(rw_alt[index]);
      end else if (counter != null) begin
        longint lower;
        longint upper;
        counter.bounds(now, lower, upper);
        if (saturating(xfer_addr)) begin
          if (lower > 64'h0_ffff_ffff)
            lower = 64'h0_ffff_ffff;
          if (upper > 64'h0_ffff_ffff)
            upper = 64'h0_ffff_ffff;
        end else if (upper > 64'h0_ffff_ffff) begin
          problem($sformatf("counter 0x%02h would wrap, which this bench does not follow", xfer_addr));
        end
        if (lower < read_lower)
          read_lower = lower;
        if (upper > read_upper)
          read_upper = upper;
      end else if (flags >= 0) begin
        logic [31:0] sure = '0;
        logic [31:0] possible = '0;
        for (int i = 0; i < NUM_LINKS; i++) begin
          longint lower;
          longint upper;
          flag[flags][i].bounds(now, lower, upper);
          sure[i] = lower > 0;
          possible[i] = upper > 0;
        end
        read_sure &= sure;
        read_possible |= possible;
      end else begin
        add_value(32'd0);
      end
    endfunction

    function void add_value(logic [31:0] value);
      foreach (read_values[i])
        if (read_values[i] == value)
          return;
      read_values.push_back(value);
    endfunction

    // The host saw the acknowledge. Returns 1 when a read matches.
    function bit reg_end(logic [31:0] rdata, output string expected);
      bit ok = 1'b1;
      expected = "";
      xfer_active = 1'b0;

      if (!xfer_we) begin
        int index = rw_index(xfer_addr);
        collect();
        if (counter_of(xfer_addr) != null) begin
          ok = rdata >= read_lower && rdata <= read_upper;
          expected = read_lower == read_upper ? $sformatf("0x%08h", read_lower[31:0])
                                              : $sformatf("0x%08h to 0x%08h", read_lower[31:0], read_upper[31:0]);
        end else if (flag_index(xfer_addr) >= 0) begin
          ok = (rdata & ~read_possible) == 0 && (rdata & read_sure) == read_sure;
          expected = read_sure == read_possible ? $sformatf("0x%08h", read_sure)
                                                : $sformatf("0x%08h with any of 0x%08h", read_sure, read_possible);
        end else begin
          ok = 1'b0;
          foreach (read_values[i]) begin
            ok |= rdata == read_values[i];
            expected = {expected, i > 0 ? " or " : "", $sformatf("0x%08h", read_values[i])};
          end
          // A read settles a register that a reset left in doubt, unless a
          // core reset met the read itself and it may show the old value.
          if (ok && index >= 0 && rw_alt_valid[index] && !xfer_reset) begin
            rw_value[index] = rdata;
            rw_alt_valid[index] = 1'b0;
          end
        end
        return ok;
      end

      if (!xfer_reset) begin
        apply_write(xfer_addr, xfer_wdata, xfer_first, now, 1'b0);
      end else if (in_reset) begin
        deferred_valid = 1'b1;
        deferred_addr = xfer_addr;
        deferred_data = xfer_wdata;
        deferred_seen = now;
      end else begin
        longint first = xfer_first > rise_cycle + 2 ? xfer_first : rise_cycle + 2;
        apply_write(xfer_addr, xfer_wdata, first, now, now < rise_cycle + 3);
      end
      return ok;
    endfunction

    // Register-port reset during a transfer whose request the host then drops
    function void reg_abort();
      if (xfer_active && xfer_we)
        apply_write(xfer_addr, xfer_wdata, xfer_first, now + 40, 1'b1);
      xfer_active = 1'b0;
    endfunction

    function void apply_write(logic [7:0] addr, logic [31:0] data, longint first, longint last, bit maybe);
      int index = rw_index(addr);
      effect_track counter = counter_of(addr);
      int flags = flag_index(addr);

      if (index >= 0) begin
        logic [31:0] value = data & rw_mask(index);
        if (!maybe) begin
          rw_value[index] = value;
          rw_alt_valid[index] = 1'b0;
        end else if (value != rw_value[index]) begin
          rw_alt[index] = value;
          rw_alt_valid[index] = 1'b1;
        end
      end else if (counter != null) begin
        counter.clear(first, last, maybe);
      end else if (flags >= 0) begin
        for (int i = 0; i < NUM_LINKS; i++)
          if (data[i])
            flag[flags][i].clear(first, last, maybe);
      end
    endfunction

  endclass

endpackage
