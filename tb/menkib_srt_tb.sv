// Self-checking top-level testbench of menkib_srt
`timescale 1ns/1ps

module menkib_srt_tb;
  import srt_model_pkg::*;

  // Clocks
  real period_ns = 1.0;
  bit clk = 1'b0;
  bit reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts at 3.3 ns, so its edges never meet those of clk.
  real reg_period_ns = 10.0;

  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic evt_sync = 1'b0;
  logic [NUM_LINKS-1:0][63:0] link_data = '0;
  logic [NUM_LINKS-1:0] link_valid = '0;
  logic [NUM_LINKS-1:0] link_sof = '0;
  logic [NUM_LINKS-1:0][7:0] link_tag = '0;
  logic [NUM_LANES-1:0][63:0] lane_data;
  logic [NUM_LANES-1:0] lane_valid;
  logic [NUM_LANES-1:0] lane_sof;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  menkib_srt dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .evt_sync(evt_sync),
    .link0_data(link_data[0]),
    .link0_valid(link_valid[0]),
    .link0_sof(link_sof[0]),
    .link0_tag(link_tag[0]),
    .link1_data(link_data[1]),
    .link1_valid(link_valid[1]),
    .link1_sof(link_sof[1]),
    .link1_tag(link_tag[1]),
    .link2_data(link_data[2]),
    .link2_valid(link_valid[2]),
    .link2_sof(link_sof[2]),
    .link2_tag(link_tag[2]),
    .link3_data(link_data[3]),
    .link3_valid(link_valid[3]),
    .link3_sof(link_sof[3]),
    .link3_tag(link_tag[3]),
    .link4_data(link_data[4]),
    .link4_valid(link_valid[4]),
    .link4_sof(link_sof[4]),
    .link4_tag(link_tag[4]),
    .link5_data(link_data[5]),
    .link5_valid(link_valid[5]),
    .link5_sof(link_sof[5]),
    .link5_tag(link_tag[5]),
    .link6_data(link_data[6]),
    .link6_valid(link_valid[6]),
    .link6_sof(link_sof[6]),
    .link6_tag(link_tag[6]),
    .link7_data(link_data[7]),
    .link7_valid(link_valid[7]),
    .link7_sof(link_sof[7]),
    .link7_tag(link_tag[7]),
    .lane0_data(lane_data[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_sof(lane_sof[0]),
    .lane1_data(lane_data[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_sof(lane_sof[1]),
    .lane2_data(lane_data[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_sof(lane_sof[2]),
    .lane3_data(lane_data[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_sof(lane_sof[3]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Run state
  srt_model model = new();
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint cycle_budget = 60000;
  event cycle_done;
  int errors = 0;
  int shown = 0;

  function automatic void report(string text);
    errors++;
    if (shown < 40) begin
      $display("mismatch: %s", text);
      shown++;
    end
  endfunction

  // Stimulus plans, by core cycle
  link_word_t link_plan[NUM_LINKS][longint];
  bit sync_plan[longint];
  bit rst_plan[longint];
  bit idle_junk = 1'b0;
  bit rate_errors_wanted = 1'b0;

  // Observed figures
  longint latency_max = 0;
  longint span_max = 0;
  longint span_first[NUM_LANES];
  longint span_last[NUM_LANES];
  bit span_open[NUM_LANES];
  int seen_sofs = 0;
  int seen_stubs = 0;
  longint first_stub_cycle = -1;
  longint last_stub_cycle = -1;
  int expect_events = -1;
  int expect_stubs = -1;

  // Stubs sent in each slot, by lane and sof cycle
  int slot_log[NUM_LANES][longint];
  longint slot_open_at[NUM_LANES];

  function automatic void close_span(int lane);
    if (span_open[lane] && span_last[lane] - span_first[lane] + 1 > span_max)
      span_max = span_last[lane] - span_first[lane] + 1;
    span_open[lane] = 1'b0;
  endfunction

  function automatic void observe(int lane, lane_word_t seen);
    if (seen.sof) begin
      slot_log[lane][cycle] = 0;
      slot_open_at[lane] = cycle;
      seen_sofs++;
      close_span(lane);
      if (model.sof_due[lane].size() > 0) begin
        longint start = model.sof_due[lane].pop_front();
        if (cycle - start > latency_max)
          latency_max = cycle - start;
      end
    end
    if (seen.valid) begin
      if (slot_log[lane].exists(slot_open_at[lane]))
        slot_log[lane][slot_open_at[lane]]++;
      seen_stubs++;
      if (first_stub_cycle < 0)
        first_stub_cycle = cycle;
      last_stub_cycle = cycle;
      if (seen.sof) begin
        span_open[lane] = 1'b1;
        span_first[lane] = cycle;
      end
      span_last[lane] = cycle;
    end
  endfunction

  function automatic void check_lanes();
    for (int k = 0; k < NUM_LANES; k++) begin
      bit care;
      lane_word_t expected = model.lane_expect(k, care);
      lane_word_t seen = {lane_valid[k], lane_sof[k], lane_data[k]};
      if (!care)
        continue;
      if (seen !== expected)
        report($sformatf("cycle %0d lane %0d: expected valid %0b sof %0b data %016h, seen valid %0b sof %0b data %016h",
                         cycle, k, expected.valid, expected.sof, expected.data, seen.valid, seen.sof, seen.data));
      observe(k, seen);
    end
  endfunction

  // Core cycle: drive, predict, compare
  always @(negedge clk) begin : core_cycle
    link_word_t words[NUM_LINKS];
    cycle++;

    if (rst_plan.exists(cycle)) begin
      rst_n = rst_plan[cycle];
      rst_plan.delete(cycle);
    end
    evt_sync = sync_plan.exists(cycle);
    sync_plan.delete(cycle);
    for (int i = 0; i < NUM_LINKS; i++) begin
      if (link_plan[i].exists(cycle)) begin
        words[i] = link_plan[i][cycle];
        link_plan[i].delete(cycle);
      end else begin
        words[i] = '0;
        if (idle_junk)
          words[i] = {1'b0, 1'($urandom), 8'($urandom), 32'($urandom), 32'($urandom)};
      end
      link_valid[i] = words[i].valid;
      link_sof[i] = words[i].sof;
      link_tag[i] = words[i].tag;
      link_data[i] = words[i].data;
    end

    model.step(cycle, rst_n, evt_sync, words);
    check_lanes();
    while (model.problems.size() > 0)
      report({"stimulus: ", model.problems.pop_front()});

    if (cycle > cycle_budget) begin
      $display("watchdog: test %s ran past its budget of %0d cycles", test_name, cycle_budget);
      $display("BENCH FAIL");
      $finish;
    end
    ->cycle_done;
  end

  // Register host, four-phase on reg_clk. It samples at the falling edge and
  // answers one edge later, as a host clocked on the rising edge would.
  typedef struct {
    bit we;
    logic [7:0] addr;
    logic [31:0] data;
    bit hold;
    longint raise_at;
    longint take;
  } reg_op_t;

  typedef enum int {
    HOST_IDLE,
    HOST_WAIT_HIGH,
    HOST_DROP,
    HOST_WAIT_LOW
  } host_state_e;

  reg_op_t reg_queue[$];
  reg_op_t reg_current;
  host_state_e host_state = HOST_IDLE;
  int reg_issued = 0;
  int reg_finished = 0;
  longint reg_cycle = 0;
  longint host_ready_from = 0;
  int host_wait = 0;
  bit reg_rst_plan[longint];
  int port_low_run = 0;
  logic [31:0] rdata_expect = '0;
  bit rdata_known = 1'b0;
  logic [31:0] last_read = '0;
  bit ack_before = 1'b0;
  event reg_done;
  event reg_raised;

  // Timing of the last request raised and acknowledged, by reg_cycle
  realtime reg_fall_time = 0.0;
  longint raised_reg_cycle = -1;
  longint ack_reg_cycle = -1;
  longint placed_raise = -1;
  longint placed_seen = -1;

  function automatic bit core_reset_recent();
    return model.low_run > 0 || model.in_reset || model.now - model.rise_cycle < 120;
  endfunction

  function automatic void check_port(logic ack, logic [31:0] rdata);
    if (port_low_run >= 4) begin
      if (ack !== 1'b0 || rdata !== '0)
        report($sformatf("cycle %0d: register port in reset shows reg_ack %0b reg_rdata %08h", cycle, ack, rdata));
      rdata_expect = '0;
      rdata_known = 1'b1;
      return;
    end
    if (port_low_run > 0 || !rdata_known)
      return;
    if (ack && host_state == HOST_WAIT_HIGH && !reg_current.we)
      return;
    if (rdata !== rdata_expect)
      report($sformatf("cycle %0d: reg_rdata %08h, expected it to hold %08h", cycle, rdata, rdata_expect));
  endfunction

  function automatic void run_host(logic ack, logic [31:0] rdata);
    case (host_state)
      HOST_IDLE: begin
        if (ack && !ack_before && port_low_run == 0 && rdata_known)
          report($sformatf("cycle %0d: reg_ack rose with no request%s", cycle,
                           core_reset_recent() ? " (after a core reset)" : ""));
        if (reg_queue.size() > 0 && reg_cycle >= host_ready_from && reg_cycle >= reg_queue[0].raise_at && !ack) begin
          reg_current = reg_queue.pop_front();
          reg_addr = reg_current.addr;
          reg_we = reg_current.we;
          reg_wdata = reg_current.we ? reg_current.data : 32'($urandom);
          reg_req = 1'b1;
          raised_reg_cycle = reg_cycle;
          if (reg_current.take >= 0) begin
            placed_raise = reg_cycle;
            placed_seen = -1;
          end
          model.reg_begin(reg_current.we, reg_current.addr, reg_current.data, reg_current.take);
          host_wait = 0;
          host_state = HOST_WAIT_HIGH;
          ->reg_raised;
        end
      end

      HOST_WAIT_HIGH: begin
        if (ack && port_low_run == 0) begin
          string expected;
          bit ok;
          ack_reg_cycle = reg_cycle;
          if (model.low_run >= 36)
            report($sformatf("cycle %0d: reg_ack rose while the core was in reset", cycle));
          ok = model.reg_end(rdata, expected);
          if (!reg_current.we) begin
            if (!ok)
              report($sformatf("cycle %0d: read of 0x%02h returned %08h, expected %s",
                               cycle, reg_current.addr, rdata, expected));
            last_read = rdata;
            rdata_expect = rdata;
          end
          host_state = HOST_DROP;
        end else if (++host_wait > 300) begin
          report($sformatf("cycle %0d: no acknowledge for the access to 0x%02h", cycle, reg_current.addr));
          reg_req = 1'b0;
          model.reg_abort();
          host_state = HOST_WAIT_LOW;
          host_wait = 0;
        end
      end

      HOST_DROP: begin
        if (!ack && !core_reset_recent())
          report($sformatf("cycle %0d: reg_ack fell while reg_req was high", cycle));
        reg_req = 1'b0;
        host_state = HOST_WAIT_LOW;
        host_wait = 0;
      end

      HOST_WAIT_LOW: begin
        if (!ack) begin
          host_state = HOST_IDLE;
          host_ready_from = reg_cycle + 1;
          reg_finished++;
          ->reg_done;
        end else if (++host_wait > 300) begin
          report($sformatf("cycle %0d: reg_ack stays high after the request fell", cycle));
          host_state = HOST_IDLE;
          reg_finished++;
          ->reg_done;
        end
      end
    endcase
  endfunction

  always @(negedge reg_clk) begin : register_host
    logic ack;
    logic [31:0] rdata;
    ack = reg_ack;
    rdata = reg_rdata;
    reg_cycle++;
    reg_fall_time = $realtime;

    if (reg_rst_plan.exists(reg_cycle)) begin
      reg_rst_n = reg_rst_plan[reg_cycle];
      reg_rst_plan.delete(reg_cycle);
      if (!reg_rst_n && host_state != HOST_IDLE && !reg_current.hold) begin
        if (host_state == HOST_WAIT_HIGH)
          model.reg_abort();
        reg_req = 1'b0;
        host_state = HOST_WAIT_LOW;
        host_wait = 0;
      end
    end
    port_low_run = reg_rst_n ? 0 : port_low_run + 1;

    check_port(ack, rdata);
    run_host(ack, rdata);
    ack_before = ack;
  end

  // A placed request reaches the core on the second rising reg_clk edge after
  // the host raises it. The core takes it in the cycle that starts on the
  // second rising clk edge after that, behind the two-flop synchronizer.
  always @(posedge reg_clk) begin : placed_request
    if (placed_raise >= 0 && reg_cycle == placed_raise + 1) begin
      placed_seen = cycle + (clk ? 3 : 2);
      placed_raise = -1;
    end
  end

  // Stimulus, tests and verdict
  class scenario;

    task wait_until(longint target);
      while (cycle < target)
        @(cycle_done);
    endtask

    task wait_cycles(int count);
      wait_until(cycle + count);
    endtask

    function bit plans_empty();
      if (sync_plan.size() > 0 || rst_plan.size() > 0)
        return 1'b0;
      foreach (link_plan[i])
        if (link_plan[i].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    task wait_idle();
      while (!plans_empty() || !model.idle())
        @(cycle_done);
      wait_cycles(4);
    endtask

    function int reg_post(bit we, logic [7:0] addr, logic [31:0] data, bit hold = 1'b0);
      reg_op_t op;
      op.we = we;
      op.addr = addr;
      op.data = data;
      op.hold = hold;
      op.raise_at = 0;
      op.take = -1;
      reg_queue.push_back(op);
      return reg_issued++;
    endfunction

    task reg_wait(int ticket);
      while (reg_finished <= ticket)
        @(reg_done);
    endtask

    task reg_write(logic [7:0] addr, logic [31:0] data);
      reg_wait(reg_post(1'b1, addr, data));
    endtask

    task reg_read(logic [7:0] addr);
      reg_wait(reg_post(1'b0, addr, '0));
    endtask

    // Read and compare with the test's own figure as well as the model's
    task reg_check(logic [7:0] addr, logic [31:0] value);
      reg_read(addr);
      if (last_read !== value)
        report($sformatf("cycle %0d: test expected 0x%02h to read %08h, read %08h", cycle, addr, value, last_read));
    endtask

    task reg_flush();
      reg_wait(reg_issued - 1);
    endtask

    // Core cycle in which the core takes a request that the host raises, with
    // the port idle, at the falling reg_clk edge numbered raise_at
    function longint take_cycle_of(longint raise_at);
      real pass_time = reg_fall_time + reg_period_ns * real'(raise_at - reg_cycle) + 1.5 * reg_period_ns;
      longint whole = longint'($floor(pass_time / period_ns));
      bit clk_high = pass_time - real'(whole) * period_ns >= period_ns / 2.0;
      return whole + (clk_high ? 3 : 2);
    endfunction

    function int placed_post(logic [7:0] addr, logic [31:0] data, longint raise_at, longint take);
      reg_op_t op;
      op.we = 1'b1;
      op.addr = addr;
      op.data = data;
      op.hold = 1'b0;
      op.raise_at = raise_at;
      op.take = take;
      reg_queue.push_back(op);
      return reg_issued++;
    endfunction

    // The request must go up at raise_at, reach the core on the clock phase
    // that gives the planned cycle, and come back at the earliest edge. Any
    // other timing means the write was not taken in the planned cycle.
    task placed_wait(int ticket, logic [7:0] addr, longint raise_at, longint take);
      reg_wait(ticket);
      if (raised_reg_cycle != raise_at)
        report($sformatf("placed write to 0x%02h: raised at reg_clk edge %0d, planned %0d",
                         addr, raised_reg_cycle, raise_at));
      if (placed_seen != take)
        report($sformatf("placed write to 0x%02h: the core takes it in cycle %0d, planned %0d",
                         addr, placed_seen, take));
      if (ack_reg_cycle != raise_at + 5)
        report($sformatf("placed write to 0x%02h: reg_ack seen at reg_clk edge %0d, expected %0d",
                         addr, ack_reg_cycle, raise_at + 5));
    endtask

    function void check_slot(int lane, longint start, int expected, string what);
      longint at = start + SLOT_LATENCY;
      int seen = slot_log[lane].exists(at) ? slot_log[lane][at] : -1;
      if (seen < 0)
        report($sformatf("%s: lane %0d has no slot for the event at cycle %0d", what, lane, start));
      else if (seen != expected)
        report($sformatf("%s: lane %0d sent %0d stubs for the event at cycle %0d, expected %0d",
                         what, lane, seen, start, expected));
    endfunction

    // A write requested in the first cycle of the window that starts at the
    // given cycle. It is performed after that window's latch and, since a
    // transfer is acknowledged within about 60 cycles, before the next one.
    task write_in_window(longint start, logic [7:0] addr, logic [31:0] data);
      wait_until(start + 1);
      if (cycle > start + 1)
        report($sformatf("stimulus: write of 0x%02h for the window at cycle %0d starts late at %0d",
                         addr, start, cycle));
      reg_write(addr, data);
    endtask

    // Event building
    typedef struct {
      logic [15:0] phi;
      logic [11:0] radius;
      logic [35:0] rest;
      int at;
    } plan_stub_t;

    plan_stub_t build[NUM_LINKS][$];
    logic [15:0] offset_now[NUM_LINKS];
    int expect_drop[NUM_LANES];

    function plan_stub_t make_stub(int lane, int radius = -1, int phi_low = -1);
      plan_stub_t stub;
      stub.radius = radius < 0 ? 12'($urandom) : 12'(radius);
      stub.phi = {2'(lane), phi_low < 0 ? 14'($urandom) : 14'(phi_low)};
      stub.rest = {4'($urandom), 32'($urandom)};
      stub.at = -1;
      return stub;
    endfunction

    function logic [27:0] stub_key(plan_stub_t stub);
      return sort_key(stub.radius, stub.phi);
    endfunction

    function void sort_link(int link);
      for (int j = 1; j < build[link].size(); j++) begin
        plan_stub_t moving = build[link][j];
        int slot = j;
        while (slot > 0 && stub_key(build[link][slot - 1]) > stub_key(moving)) begin
          build[link][slot] = build[link][slot - 1];
          slot--;
        end
        build[link][slot] = moving;
      end
    endfunction

    function void place_packed(int link, int first);
      foreach (build[link][j])
        build[link][j].at = first + 2 * j;
    endfunction

    function void place_packed_end(int link, int last);
      int count = build[link].size();
      foreach (build[link][j])
        build[link][j].at = last - 2 * (count - 1 - j);
    endfunction

    // Random window cycles in [first, last], at least two apart
    function void place_random(int link, int first, int last);
      int count = build[link].size();
      int range = last - first + 1 - count + 1;
      int needed = count;
      int j = 0;
      for (int value = 0; value < range && needed > 0; value++) begin
        if ($urandom_range(range - value - 1) < needed) begin
          build[link][j].at = first + value + j;
          j++;
          needed--;
        end
      end
    endfunction

    function void sort_and_place(bit packed_cycles, bit odd_links_late = 1'b0);
      for (int i = 0; i < NUM_LINKS; i++) begin
        sort_link(i);
        if (packed_cycles)
          place_packed(i, odd_links_late && i % 2 == 1 ? 1 : 0);
        else
          place_random(i, 0, WINDOW_CYCLES - 2);
      end
    endfunction

    // Random stubs of each lane on random links with room
    function void fill_lanes(int count0, int count1, int count2, int count3);
      int counts[NUM_LANES] = '{count0, count1, count2, count3};
      for (int k = 0; k < NUM_LANES; k++) begin
        repeat (counts[k]) begin
          int link = $urandom_range(NUM_LINKS - 1);
          int tries = 0;
          while (build[link].size() >= 32 && tries < 64) begin
            link = (link + 1) % NUM_LINKS;
            tries++;
          end
          if (build[link].size() < 32)
            build[link].push_back(make_stub(k));
        end
      end
    endfunction

    function int lane_count(int lane);
      int count = 0;
      foreach (build[i, j])
        count += build[i][j].phi[15:14] == lane;
      return count;
    endfunction

    function void note_drops(int limit0, int limit1, int limit2, int limit3);
      int limits[NUM_LANES] = '{limit0, limit1, limit2, limit3};
      for (int k = 0; k < NUM_LANES; k++) begin
        int limit = limits[k] > LIMIT_CEILING ? LIMIT_CEILING : limits[k];
        int count = lane_count(k);
        if (count > limit)
          expect_drop[k] += count - limit;
      end
    endfunction

    function void put_word(int link, longint at, logic sof, logic [7:0] tag, logic [63:0] data);
      link_word_t word;
      word.valid = 1'b1;
      word.sof = sof;
      word.tag = tag;
      word.data = data;
      if (at <= cycle)
        report($sformatf("stimulus: word for cycle %0d planned at cycle %0d", at, cycle));
      if (link_plan[link].exists(at))
        report($sformatf("stimulus: two words planned on link %0d at cycle %0d", link, at));
      if (!rate_errors_wanted && (link_plan[link].exists(at - 1) || link_plan[link].exists(at + 1)))
        report($sformatf("stimulus: words in consecutive cycles on link %0d at cycle %0d", link, at));
      link_plan[link][at] = word;
    endfunction

    function void emit(longint start, logic [7:0] tag);
      sync_plan[start] = 1'b1;
      for (int i = 0; i < NUM_LINKS; i++) begin
        foreach (build[i][j]) begin
          plan_stub_t stub = build[i][j];
          put_word(i, start + stub.at, j == 0, tag, {stub.phi + offset_now[i], stub.radius, stub.rest});
        end
        build[i].delete();
      end
    endfunction

    function void clear_plans_from(longint first);
      longint keys[$];
      foreach (sync_plan[at])
        if (at >= first)
          keys.push_back(at);
      foreach (keys[n])
        sync_plan.delete(keys[n]);
      for (int i = 0; i < NUM_LINKS; i++) begin
        keys.delete();
        foreach (link_plan[i][at])
          if (at >= first)
            keys.push_back(at);
        foreach (keys[n])
          link_plan[i].delete(keys[n]);
      end
    endfunction

    // Resets
    function void core_reset_at(longint start, int length);
      rst_plan[start] = 1'b0;
      rst_plan[start + length] = 1'b1;
    endfunction

    function void port_reset_after(int delay, int length);
      reg_rst_plan[reg_cycle + 1 + delay] = 1'b0;
      reg_rst_plan[reg_cycle + 1 + delay + length] = 1'b1;
    endfunction

    task power_up();
      foreach (offset_now[i])
        offset_now[i] = '0;
      rst_plan[60] = 1'b1;
      reg_rst_plan[7] = 1'b1;
      wait_until(90);
    endtask

    // Stimulus patterns

    // Lane k is served by pair (k + shift) mod 4. The pair's odd link sends
    // three lane-k stubs in window cycles 59, 61 and 63, and the even link
    // one in cycle 63 that sorts after the first. The leaf then pops index 0
    // in cycle 66 while the held index 2 is written.
    function void pattern_forward(longint start, logic [7:0] tag, int shift = 0);
      for (int k = 0; k < NUM_LANES; k++) begin
        int even = 2 * ((k + shift) % 4);
        int odd = even + 1;
        for (int n = 0; n < 2; n++) begin
          int link = n == 0 ? even : odd;
          repeat (12)
            build[link].push_back(make_stub((k + 1 + $urandom_range(2)) % NUM_LANES, $urandom_range(12'hfff, 12'hc00)));
          sort_link(link);
          place_random(link, 1, 57);
        end
        build[odd].push_back(make_stub(k, 12'h100));
        build[odd][$].at = 59;
        build[odd].push_back(make_stub(k, 12'h0ff));
        build[odd][$].at = 61;
        build[odd].push_back(make_stub(k, 12'h0fe));
        build[odd][$].at = 63;
        build[even].push_back(make_stub(k, 12'h0fe));
        build[even][$].at = 63;
      end
      emit(start, tag);
    endfunction

    // Both links of pair k send a lane-k stub in cycle 63. The one from
    // the chosen link is its run's only stub and the smallest of the lane.
    function void pattern_last_smallest(longint start, logic [7:0] tag, bit odd_smallest);
      for (int k = 0; k < NUM_LANES; k++) begin
        int lone = odd_smallest ? 2 * k + 1 : 2 * k;
        int other = odd_smallest ? 2 * k : 2 * k + 1;
        build[lone].push_back(make_stub(k, 12'hfff, 0));
        build[lone][$].at = 63;
        repeat (9)
          build[other].push_back(make_stub($urandom_range(NUM_LANES - 1), $urandom_range(12'hffe, 12'h001)));
        sort_link(other);
        place_random(other, 1, 61);
        build[other].push_back(make_stub(k, 12'h000));
        build[other][$].at = 63;
      end
      emit(start, tag);
    endfunction

    // One stub in the whole event, in cycle 63
    function void pattern_single(longint start, logic [7:0] tag, int link, int lane);
      build[link].push_back(make_stub(lane));
      build[link][$].at = 63;
      emit(start, tag);
    endfunction

    // The lane gets six small-key stubs from every link, sent first, and 24
    // more from the tail link that sort last. The tail link's leaf is still
    // popping when the leaf stage ends, so its refills are in flight then.
    function void pattern_lane_over(longint start, logic [7:0] tag, int lane, int limit, int first, int tail);
      for (int i = 0; i < NUM_LINKS; i++) begin
        repeat (6)
          build[i].push_back(make_stub(lane, $urandom_range(12'hfff, 12'hf00)));
        repeat (i == tail ? 2 : 14)
          build[i].push_back(make_stub((lane + 1 + $urandom_range(2)) % NUM_LANES, $urandom_range(12'heff, 12'h000)));
      end
      repeat (24)
        build[tail].push_back(make_stub(lane, $urandom_range(12'h8ff, 12'h800)));
      for (int i = 0; i < NUM_LINKS; i++) begin
        sort_link(i);
        place_packed(i, first);
      end
      note_drops(limit, limit, limit, limit);
      emit(start, tag);
    endfunction

    // Lane k gets all 64 stubs of pair (k + shift) mod 4, 32 from each link
    function void pattern_full_pairs(longint start, logic [7:0] tag, int shift);
      for (int k = 0; k < NUM_LANES; k++)
        for (int n = 0; n < 2; n++)
          repeat (32)
            build[2 * ((k + shift) % 4) + n].push_back(make_stub(k));
      sort_and_place(1'b1);
      emit(start, tag);
    endfunction

    // The lane gets stubs from one link of each pair only, early in the window
    function void pattern_one_link_per_pair(longint start, logic [7:0] tag, int lane, int limit);
      for (int p = 0; p < 4; p++)
        repeat (4)
          build[2 * p + lane % 2].push_back(make_stub(lane, $urandom_range(12'hfff, 12'hf00)));
      for (int i = 0; i < NUM_LINKS; i++) begin
        repeat (8)
          build[i].push_back(make_stub((lane + 1 + $urandom_range(2)) % NUM_LANES, $urandom_range(12'heff, 12'h000)));
        sort_link(i);
        place_random(i, 0, 40);
      end
      note_drops(limit, limit, limit, limit);
      emit(start, tag);
    endfunction

    // The lane gets 32 stubs from each link of one pair and eight smaller
    // ones from every other link. The tail link sorts below its partner, so
    // the pair's leaf is still popping the tail run when the leaf stage ends.
    function void pattern_pair_tail(longint start, logic [7:0] tag, int lane, int pair, bit odd_tail);
      int tail = 2 * pair + int'(odd_tail);
      int partner = 2 * pair + int'(!odd_tail);
      for (int i = 0; i < NUM_LINKS; i++)
        if (i / 2 != pair)
          repeat (8)
            build[i].push_back(make_stub(lane, $urandom_range(12'hfff, 12'hf00)));
      repeat (32) begin
        build[tail].push_back(make_stub(lane, $urandom_range(12'h8ff, 12'h800)));
        build[partner].push_back(make_stub(lane, $urandom_range(12'h0ff, 12'h000)));
      end
      sort_and_place(1'b0);
      note_drops(64, 64, 64, 64);
      emit(start, tag);
    endfunction

    // The lane gets four stubs from one link only, sorting above the tail
    // run of pattern_pair_tail. The other lanes get random stubs.
    function void pattern_lone_link(longint start, logic [7:0] tag, int lane, int link);
      int counts[NUM_LANES] = '{default: 16};
      counts[lane] = 0;
      repeat (4)
        build[link].push_back(make_stub(lane, $urandom_range(12'h7ff, 12'h100)));
      fill_lanes(counts[0], counts[1], counts[2], counts[3]);
      sort_and_place(1'b0);
      emit(start, tag);
    endfunction

    // Tests

    task test_workload();
      longint base = cycle + 8;
      // Pairs collide in every cycle for the first half, never in the
      // second. Odd links never go from late back to early, which would
      // put words of two windows in cycles 63 and 0.
      for (int e = 0; e < 16; e++) begin
        bit odd_late = e >= 8;
        for (int i = 0; i < NUM_LINKS; i++)
          for (int k = 0; k < NUM_LANES; k++)
            repeat (8)
              build[i].push_back(make_stub(k));
        sort_and_place(1'b1, odd_late);
        emit(base + WINDOW_CYCLES * e, 8'(e));
      end
      expect_events = 16;
      expect_stubs = 16 * 256;

      wait_until(base + WINDOW_CYCLES * 5 + 10);
      reg_read(ADDR_EVENT_COUNT);
      reg_read(ADDR_STUB_COUNT + 3);
      reg_read(ADDR_DROP_COUNT + 1);
      wait_idle();

      reg_check(ADDR_EVENT_COUNT, 16);
      for (int i = 0; i < NUM_LINKS; i++)
        reg_check(ADDR_STUB_COUNT + 8'(i), 512);
      for (int k = 0; k < NUM_LANES; k++)
        reg_check(ADDR_DROP_COUNT + 8'(k), 0);
      for (int f = 0; f < NUM_FLAGS; f++)
        reg_check(ADDR_RATE_ERROR + 8'(f), 0);
    endtask

    // Lane 0 above its limit in every event, back to back
    task test_truncation();
      longint base = cycle + 8;
      for (int e = 0; e < 12; e++) begin
        for (int i = 0; i < 7; i++) begin
          repeat (10)
            build[i].push_back(make_stub(0));
          for (int j = 0; j < 22; j++)
            build[i].push_back(make_stub(1 + (i + j) % 3));
        end
        for (int j = 0; j < 32; j++)
          build[7].push_back(make_stub(1 + j % 3));
        sort_and_place(1'b1, e >= 6);
        note_drops(64, 64, 64, 64);
        emit(base + WINDOW_CYCLES * e, 8'(e));
      end
      expect_events = 12;
      expect_stubs = 12 * (256 - 6);

      wait_until(base + WINDOW_CYCLES * 6 + 20);
      reg_read(ADDR_DROP_COUNT);
      wait_idle();

      reg_check(ADDR_DROP_COUNT, 32'(expect_drop[0]));
      for (int k = 1; k < NUM_LANES; k++)
        reg_check(ADDR_DROP_COUNT + 8'(k), 0);
      reg_check(ADDR_EVENT_COUNT, 12);
    endtask

    task test_latency();
      longint base = cycle + 8;
      pattern_forward(base, 8'h01);
      pattern_last_smallest(base + 64, 8'h02, 1'b1);
      pattern_last_smallest(base + 128, 8'h03, 1'b0);
      pattern_single(base + 192, 8'h04, 7, 3);
      pattern_forward(base + 256, 8'h05);
      pattern_last_smallest(base + 320, 8'h06, 1'b1);
      pattern_single(base + 500, 8'h07, 0, 0);
      pattern_forward(base + 700, 8'h08);
      pattern_last_smallest(base + 900, 8'h09, 1'b0);
      wait_idle();

      // Forwarding through every pair in both trees
      base = cycle + 8;
      for (int e = 0; e < 8; e++)
        pattern_forward(base + WINDOW_CYCLES * e, 8'(e + 16), e / 2);
      expect_events = 17;
      wait_idle();
      reg_check(ADDR_EVENT_COUNT, 17);
    endtask

    // Truncated events cut while refills are in flight, followed two windows
    // later by early stubs on the same runs. Events two apart share their
    // tail link, and over two rounds every link is the tail in both trees.
    task test_cut();
      longint base;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        base = cycle + 8;
        for (int e = 0; e < 32; e++) begin
          int tail = (((e % 16) / 4) * 2 + (e + e / 16) % 2 + lane) % NUM_LINKS;
          pattern_lane_over(base + WINDOW_CYCLES * e, 8'(e), lane, 64, 0, tail);
        end
        wait_idle();
      end

      // Next to events that need only one link of each pair, at limits 64 and 10
      for (int limit = 64; limit >= 10; limit -= 54) begin
        write_limits(limit, limit, limit, limit);
        base = cycle + 8;
        for (int e = 0; e < 8; e++) begin
          if (e % 2 == 0)
            pattern_lane_over(base + WINDOW_CYCLES * e, 8'(32 + e), e / 2, limit, 0, e);
          else
            pattern_one_link_per_pair(base + WINDOW_CYCLES * e, 8'(32 + e), e / 2, limit);
        end
        wait_idle();
      end
      write_limits(64, 64, 64, 64);

      // Forwarding between two truncated events of one parity
      base = cycle + 8;
      pattern_lane_over(base, 8'h60, 2, 64, 0, 5);
      pattern_forward(base + WINDOW_CYCLES, 8'h61, 1);
      pattern_lane_over(base + 2 * WINDOW_CYCLES, 8'h62, 2, 64, 1, 5);
      wait_idle();

      // Refills in flight when the leaf stage ends. The word read by the last
      // leaf pop comes back after the sets are cleared and must be dropped.
      // Two windows later the tail link is silent in the lane and its partner
      // is not, so a stale head would leave first. Every link takes the tail
      // role in every lane and in both parities.
      base = cycle + 8;
      for (int g = 0; g < 32; g++) begin
        int lane = g / 8;
        int pair = (g / 2) % 4;
        bit odd_first = g % 2 == 1;
        longint first = base + 4 * WINDOW_CYCLES * g;
        pattern_pair_tail(first, 8'(4 * g), lane, pair, odd_first);
        pattern_pair_tail(first + WINDOW_CYCLES, 8'(4 * g + 1), lane, pair, !odd_first);
        pattern_lone_link(first + 2 * WINDOW_CYCLES, 8'(4 * g + 2), lane, 2 * pair + int'(!odd_first));
        pattern_lone_link(first + 3 * WINDOW_CYCLES, 8'(4 * g + 3), lane, 2 * pair + int'(odd_first));
      end
      wait_idle();

      for (int k = 0; k < NUM_LANES; k++)
        reg_check(ADDR_DROP_COUNT + 8'(k), 32'(expect_drop[k]));
      expect_events = 128 + 16 + 3 + 128;
    endtask

    task write_limits(int limit0, int limit1, int limit2, int limit3);
      reg_write(ADDR_TRUNC_LIMIT + 0, 32'(limit0));
      reg_write(ADDR_TRUNC_LIMIT + 1, 32'(limit1));
      reg_write(ADDR_TRUNC_LIMIT + 2, 32'(limit2));
      reg_write(ADDR_TRUNC_LIMIT + 3, 32'(limit3));
    endtask

    task test_limits();
      int sets[4][NUM_LANES] = '{'{0, 1, 63, 64}, '{65, 127, 1, 0}, '{64, 63, 127, 65}, '{1, 0, 64, 63}};
      int spread[NUM_LANES] = '{70, 66, 64, 56};
      longint base;
      logic [31:0] drops_before[NUM_LANES];
      int counts[NUM_LANES];

      // Fixed limits, two events each
      for (int s = 0; s < 4; s++) begin
        write_limits(sets[s][0], sets[s][1], sets[s][2], sets[s][3]);
        base = cycle + 8;
        for (int e = 0; e < 2; e++) begin
          int r = s + e;
          fill_lanes(spread[r % 4], spread[(r + 1) % 4], spread[(r + 2) % 4], spread[(r + 3) % 4]);
          sort_and_place(1'b0);
          note_drops(sets[s][0], sets[s][1], sets[s][2], sets[s][3]);
          emit(base + WINDOW_CYCLES * e, 8'(16 * s + e));
        end
        wait_idle();
        for (int k = 0; k < NUM_LANES; k++)
          reg_check(ADDR_DROP_COUNT + 8'(k), 32'(expect_drop[k]));
      end

      // Limit writes during traffic take effect from the next window
      write_limits(64, 64, 64, 64);
      base = cycle + 8;
      for (int e = 0; e < 8; e++) begin
        int limits[NUM_LANES] = '{e >= 2 && e < 6 ? 10 : 64, e >= 4 ? 0 : 64, 64, 64};
        fill_lanes(70, 66, 64, 56);
        sort_and_place(1'b1);
        note_drops(limits[0], limits[1], limits[2], limits[3]);
        emit(base + WINDOW_CYCLES * e, 8'(e + 64));
      end
      write_in_window(base + WINDOW_CYCLES, ADDR_TRUNC_LIMIT + 0, 10);
      write_in_window(base + 3 * WINDOW_CYCLES, ADDR_TRUNC_LIMIT + 1, 0);
      write_in_window(base + 5 * WINDOW_CYCLES, ADDR_TRUNC_LIMIT + 0, 64);
      wait_idle();
      reg_write(ADDR_TRUNC_LIMIT + 1, 64);

      // 200 stubs in lane 2; the limit drops to 10 while 20 have been sent
      base = cycle + 8;
      fill_lanes(20, 10, 200, 26);
      sort_and_place(1'b1);
      note_drops(64, 64, 64, 64);
      emit(base, 8'h70);
      fill_lanes(10, 10, 30, 10);
      sort_and_place(1'b0);
      note_drops(64, 64, 64, 64);
      emit(base + WINDOW_CYCLES, 8'h71);
      fill_lanes(10, 10, 30, 10);
      sort_and_place(1'b0);
      note_drops(64, 64, 10, 64);
      emit(base + 3 * WINDOW_CYCLES, 8'h72);
      write_in_window(base + WINDOW_CYCLES, ADDR_TRUNC_LIMIT + 2, 10);
      wait_idle();
      reg_write(ADDR_TRUNC_LIMIT + 2, 64);

      // Limit 1 while stubs keep arriving up to cycle 63
      reg_write(ADDR_TRUNC_LIMIT + 3, 1);
      base = cycle + 8;
      for (int e = 0; e < 3; e++) begin
        fill_lanes(60, 60, 60, 60);
        for (int i = 0; i < NUM_LINKS; i++) begin
          sort_link(i);
          place_packed_end(i, 63 - (i % 2));
        end
        note_drops(64, 64, 64, 1);
        emit(base + WINDOW_CYCLES * e, 8'(e + 96));
      end
      wait_idle();
      reg_write(ADDR_TRUNC_LIMIT + 3, 64);

      // Only bits 6:0 are kept, so 0x80 gives limit 0 and 0xff gives 127,
      // which acts as 64
      reg_write(ADDR_TRUNC_LIMIT + 1, 32'h80);
      reg_check(ADDR_TRUNC_LIMIT + 1, 32'h00);
      reg_write(ADDR_TRUNC_LIMIT + 2, 32'hff);
      reg_check(ADDR_TRUNC_LIMIT + 2, 32'h7f);
      reg_read(ADDR_DROP_COUNT + 1);
      drops_before[1] = last_read;
      reg_read(ADDR_DROP_COUNT + 2);
      drops_before[2] = last_read;
      base = cycle + 8;
      fill_lanes(10, 20, 70, 10);
      counts[1] = lane_count(1);
      counts[2] = lane_count(2);
      sort_and_place(1'b0);
      note_drops(64, 0, 127, 64);
      emit(base, 8'h78);
      wait_idle();
      wait_until(base + 150);
      check_slot(1, base, 0, "limit written as 0x80");
      check_slot(2, base, counts[2] < 64 ? counts[2] : 64, "limit written as 0xff");
      reg_check(ADDR_DROP_COUNT + 1, drops_before[1] + 32'(counts[1]));
      reg_check(ADDR_DROP_COUNT + 2, drops_before[2] + 32'(counts[2] > 64 ? counts[2] - 64 : 0));
      reg_write(ADDR_TRUNC_LIMIT + 1, 64);
      reg_write(ADDR_TRUNC_LIMIT + 2, 64);

      // A limit write taken in event cycle 1 applies to the event, and one
      // taken in event cycle 2 only from the next event
      for (int taken = 1; taken <= 2; taken++) begin
        string what = $sformatf("limit 5 taken in event cycle %0d", taken);
        longint raise_at;
        longint take;
        int ticket;
        reg_flush();
        raise_at = reg_cycle + 3;
        take = take_cycle_of(raise_at);
        base = take - taken;
        fill_lanes(20, 8, 8, 8);
        counts[0] = lane_count(0);
        sort_and_place(1'b0);
        note_drops(taken == 1 ? 5 : 64, 64, 64, 64);
        emit(base, 8'(taken + 120));
        fill_lanes(20, 8, 8, 8);
        counts[1] = lane_count(0);
        sort_and_place(1'b0);
        note_drops(5, 64, 64, 64);
        emit(base + WINDOW_CYCLES, 8'(taken + 124));
        ticket = placed_post(ADDR_TRUNC_LIMIT + 0, 5, raise_at, take);
        placed_wait(ticket, ADDR_TRUNC_LIMIT + 0, raise_at, take);
        wait_idle();
        check_slot(0, base, taken == 1 ? 5 : counts[0], what);
        check_slot(0, base + WINDOW_CYCLES, 5, what);
        reg_write(ADDR_TRUNC_LIMIT + 0, 64);
      end

      for (int k = 0; k < NUM_LANES; k++)
        reg_check(ADDR_DROP_COUNT + 8'(k), 32'(expect_drop[k]));
      for (int k = 0; k < NUM_LANES; k++)
        reg_check(ADDR_TRUNC_LIMIT + 8'(k), 64);
    endtask

    // Random traffic of a few events, each with stubs from every link
    function void random_event(longint start, logic [7:0] tag, int per_link_max, bit close_keys);
      bit equal_keys = $urandom_range(1);
      for (int i = 0; i < NUM_LINKS; i++) begin
        int count = $urandom_range(per_link_max);
        repeat (count) begin
          if (close_keys && equal_keys)
            build[i].push_back(make_stub($urandom_range(3), $urandom_range(12'h803, 12'h800), $urandom_range(3)));
          else if (close_keys)
            build[i].push_back(make_stub($urandom_range(3), 12'h7f0, $urandom_range(255)));
          else
            build[i].push_back(make_stub($urandom_range(3)));
        end
      end
      sort_and_place($urandom_range(3) == 0);
      emit(start, tag);
    endfunction

    task test_resets();
      longint base;
      longint start;
      logic [31:0] value;
      int ticket;

      // Reset values after the random start state
      for (int a = 0; a < 12; a++)
        reg_check(8'(a), a < 8 ? 0 : 64);
      reg_check(ADDR_EVENT_COUNT, 0);
      reg_check(ADDR_DROP_COUNT + 2, 0);
      reg_check(ADDR_TAG_MISMATCH, 0);

      // Core reset alone, in mid-traffic, with inputs driven during it
      base = cycle + 8;
      for (int e = 0; e < 6; e++)
        random_event(base + WINDOW_CYCLES * e, 8'(e), 24, 1'b0);
      start = base + 2 * WINDOW_CYCLES + 100;
      wait_until(start - 20);
      clear_plans_from(start);
      core_reset_at(start, 40);
      sync_plan[start + 6] = 1'b1;
      sync_plan[start + 30] = 1'b1;
      for (int t = 8; t < 32; t += 2)
        put_word(t % NUM_LINKS, start + t, 1'b1, 8'h5a, {$urandom, $urandom});
      wait_until(start + 40);
      ticket = reg_post(1'b0, ADDR_EVENT_COUNT, '0);
      base = start + 40 + 3;
      for (int e = 0; e < 3; e++)
        random_event(base + WINDOW_CYCLES * e, 8'(e + 16), 24, 1'b0);
      reg_wait(ticket);
      wait_idle();
      reg_check(ADDR_EVENT_COUNT, 3);

      // Register-port reset alone, in mid-transfer, with traffic running
      base = cycle + 8;
      for (int e = 0; e < 4; e++)
        random_event(base + WINDOW_CYCLES * e, 8'(e + 32), 24, 1'b0);
      wait_until(base + 20);
      void'(reg_post(1'b0, ADDR_EVENT_COUNT, '0));
      @(reg_raised);
      port_reset_after(2, 4);
      reg_flush();
      reg_read(ADDR_STUB_COUNT + 1);
      void'(reg_post(1'b1, ADDR_SYNC_ERROR_COUNT, 32'h1, 1'b1));
      @(reg_raised);
      port_reset_after(1, 4);
      reg_flush();
      reg_read(ADDR_EVENT_COUNT);
      wait_idle();
      reg_check(ADDR_EVENT_COUNT, 7);

      // Both resets together at their minimum lengths, in mid-traffic
      base = cycle + 8;
      for (int e = 0; e < 4; e++)
        random_event(base + WINDOW_CYCLES * e, 8'(e + 48), 24, 1'b0);
      start = base + WINDOW_CYCLES + 30;
      wait_until(start - 20);
      clear_plans_from(start);
      void'(reg_post(1'b1, ADDR_PHI_OFFSET + 5, 32'h1234));
      @(reg_raised);
      start = cycle + 4;
      core_reset_at(start, 40);
      port_reset_after(0, 4);
      reg_flush();
      wait_until(start + 40);
      reg_read(ADDR_PHI_OFFSET + 5);
      reg_check(ADDR_EVENT_COUNT, 0);
      base = cycle + 8;
      random_event(base, 8'h60, 24, 1'b0);
      random_event(base + WINDOW_CYCLES, 8'h61, 24, 1'b0);
      wait_idle();

      // Core reset in every cycle of a transfer, for a write and for a read
      for (int d = 0; d < 128; d++) begin
        for (int reading = 0; reading < 2; reading++) begin
          int index = d % 8;
          logic [7:0] addr = reading ? ADDR_TRUNC_LIMIT + 8'(index % 4) : ADDR_PHI_OFFSET + 8'(index);
          value = 32'($urandom_range(16'hffff, 1));
          if (reading) begin
            reg_write(addr, value % 128);
            void'(reg_post(1'b0, addr, '0));
          end else begin
            void'(reg_post(1'b1, addr, value));
          end
          @(reg_raised);
          start = cycle + 1 + d;
          core_reset_at(start, 40);
          reg_flush();
          wait_until(start + 40);
          reg_read(addr);
          wait_until(start + 60);
        end
      end

      // Register-port reset in every cycle of a transfer, request dropped or held
      for (int d = 0; d < 28; d++) begin
        int index = d % 8;
        bit hold = d >= 14;
        value = 32'($urandom_range(16'hffff, 1));
        void'(reg_post(1'b1, ADDR_PHI_OFFSET + 8'(index), value, hold));
        @(reg_raised);
        port_reset_after(d % 14, 4);
        reg_flush();
        wait_cycles(60);
        reg_read(ADDR_PHI_OFFSET + 8'(index));
        if (hold && last_read !== value)
          report($sformatf("cycle %0d: write held across a port reset was lost (read %08h, wrote %08h)",
                           cycle, last_read, value));
      end

      // Traffic after all that
      for (int a = 0; a < 8; a++)
        reg_write(ADDR_PHI_OFFSET + 8'(a), '0);
      for (int k = 0; k < NUM_LANES; k++)
        reg_write(ADDR_TRUNC_LIMIT + 8'(k), 64);
      base = cycle + 8;
      for (int e = 0; e < 3; e++)
        random_event(base + WINDOW_CYCLES * e, 8'(e + 80), 32, 1'b0);
      wait_idle();
    endtask

    // Event E has five small stubs on one half of lane 0's tree and forty
    // larger ones on the other half; E+1 has early stubs on the first half.
    task test_skew();
      longint base = cycle + 8;
      for (int side = 0; side < 2; side++) begin
        int small_first = side == 0 ? 0 : 4;
        int large_first = side == 0 ? 4 : 0;
        for (int n = 0; n < 5; n++)
          build[small_first + n % 4].push_back(make_stub(0, $urandom_range(12'hfff, 12'hf00)));
        for (int i = large_first; i < large_first + 4; i++)
          repeat (10)
            build[i].push_back(make_stub(0, $urandom_range(12'hdff, 12'h000)));
        fill_lanes(0, 40, 40, 40);
        sort_and_place(1'b0);
        emit(base + WINDOW_CYCLES * (2 * side), 8'(2 * side));

        for (int i = small_first; i < small_first + 4; i++)
          repeat (4)
            build[i].push_back(make_stub(0, $urandom_range(12'hfff, 12'hf00)));
        for (int i = large_first; i < large_first + 4; i++)
          repeat (6)
            build[i].push_back(make_stub(0, $urandom_range(12'hdff, 12'h000)));
        fill_lanes(0, 30, 30, 30);
        for (int i = 0; i < NUM_LINKS; i++) begin
          sort_link(i);
          place_packed(i, 0);
        end
        emit(base + WINDOW_CYCLES * (2 * side + 1), 8'(2 * side + 1));
      end

      base += 4 * WINDOW_CYCLES;
      for (int e = 0; e < 8; e++)
        pattern_full_pairs(base + WINDOW_CYCLES * e, 8'(e + 4), e / 2);

      base += 8 * WINDOW_CYCLES;
      for (int e = 0; e < 10; e++) begin
        int dominant = $urandom_range(3);
        bit left_small = $urandom_range(1);
        for (int i = 0; i < NUM_LINKS; i++) begin
          int count = $urandom_range(32, 16);
          bit small_side = (i < 4) == left_small;
          repeat (count) begin
            int lane = $urandom_range(99) < 75 ? dominant : $urandom_range(3);
            int radius = lane == dominant && small_side ? $urandom_range(12'hfff, 12'hf80) : $urandom_range(12'hf7f, 0);
            build[i].push_back(make_stub(lane, radius));
          end
        end
        sort_and_place(1'b0);
        emit(base + WINDOW_CYCLES * e, 8'(e + 16));
      end
      expect_events = 22;
      wait_idle();
      reg_check(ADDR_EVENT_COUNT, 22);
    endtask

    task test_errors();
      longint base;
      longint first_at;
      idle_junk = 1'b1;
      rate_errors_wanted = 1'b1;

      // Words outside any window
      base = cycle + 8;
      put_word(5, base, 1'b1, 8'h11, {$urandom, $urandom});
      put_word(2, base + 3, 1'b0, 8'h11, {$urandom, $urandom});
      wait_until(base + 12);
      reg_check(ADDR_OUTSIDE_WINDOW, 32'h24);
      reg_write(ADDR_OUTSIDE_WINDOW, 32'h04);
      reg_check(ADDR_OUTSIDE_WINDOW, 32'h20);
      reg_write(ADDR_OUTSIDE_WINDOW, 32'hff);
      reg_check(ADDR_OUTSIDE_WINDOW, 0);

      // Rate, framing, falling keys and equal keys in one event
      base = cycle + 8;
      for (int i = 0; i < NUM_LINKS; i++)
        if (i != 1)
          repeat (8)
            build[i].push_back(make_stub($urandom_range(3)));
      for (int i = 0; i < NUM_LINKS; i++) begin
        sort_link(i);
        place_random(i, 0, 62);
      end
      // link 4 falling
      for (int j = 0; j < 4; j++) begin
        plan_stub_t swap = build[4][j];
        build[4][j].phi = build[4][7 - j].phi;
        build[4][j].radius = build[4][7 - j].radius;
        build[4][7 - j].phi = swap.phi;
        build[4][7 - j].radius = swap.radius;
      end
      // link 7 repeats a key, which is no fault
      build[7][1].phi = build[7][0].phi;
      build[7][1].radius = build[7][0].radius;
      // links 5 and 6 equal keys
      foreach (build[6][j]) begin
        build[6][j].phi = build[5][j].phi;
        build[6][j].radius = build[5][j].radius;
        build[6][j].at = build[5][j].at;
      end
      // link 1 consecutive words
      for (int j = 0; j < 6; j++) begin
        int pattern[6] = '{0, 1, 2, 10, 11, 20};
        build[1].push_back(make_stub(j % 4, 12'hfff - 12'(16 * j)));
        build[1][j].at = pattern[j];
      end
      first_at = build[2][0].at;
      emit(base, 8'h20);
      link_plan[2][base + first_at].sof = 1'b0;
      link_plan[3][base + build_at(3, 1, base)].sof = 1'b1;
      wait_until(base + SLOT_LATENCY + 20);
      reg_check(ADDR_RATE_ERROR, 32'h02);
      reg_check(ADDR_FRAMING_ERROR, 32'h0c);
      reg_check(ADDR_ORDER_ERROR, 32'h10);
      reg_check(ADDR_TAG_MISMATCH, 0);
      reg_check(ADDR_STUB_COUNT + 1, 4);
      reg_write(ADDR_RATE_ERROR, 32'h04);
      reg_check(ADDR_RATE_ERROR, 32'h02);
      reg_write(ADDR_RATE_ERROR, 32'h02);
      reg_write(ADDR_FRAMING_ERROR, 32'h08);
      reg_check(ADDR_FRAMING_ERROR, 32'h04);
      reg_write(ADDR_FRAMING_ERROR, 32'hff);
      reg_write(ADDR_ORDER_ERROR, 32'hff);
      reg_check(ADDR_RATE_ERROR, 0);
      reg_check(ADDR_ORDER_ERROR, 0);
      wait_idle();

      // Tags: one link an event late, link 0 silent, link 0 wrong. The
      // events are 200 cycles apart so that no read meets a tag check.
      base = cycle + 8;
      tag_event(base, 8'h40, 3, 8'h3f, 1'b0);
      tag_event(base + 200, 8'h41, -1, 8'h00, 1'b1);
      tag_event(base + 400, 8'h42, 2, 8'h99, 1'b1);
      tag_event(base + 600, 8'h43, 0, 8'h10, 1'b0);
      wait_until(base + SLOT_LATENCY + 10);
      reg_check(ADDR_TAG_MISMATCH, 32'h08);
      reg_write(ADDR_TAG_MISMATCH, 32'h08);
      wait_until(base + 200 + SLOT_LATENCY + 10);
      reg_check(ADDR_TAG_MISMATCH, 0);
      wait_until(base + 400 + SLOT_LATENCY + 10);
      reg_check(ADDR_TAG_MISMATCH, 32'h04);
      reg_write(ADDR_TAG_MISMATCH, 32'h04);
      wait_until(base + 600 + SLOT_LATENCY + 10);
      reg_check(ADDR_TAG_MISMATCH, 32'hfe);
      reg_write(ADDR_TAG_MISMATCH, 32'hff);
      reg_check(ADDR_TAG_MISMATCH, 0);
      wait_idle();

      // evt_sync too early, held high for four cycles, then 63 and 64
      // cycles after an accepted one; a word in the cycle after a window
      reg_write(ADDR_SYNC_ERROR_COUNT, 32'hdead);
      base = cycle + 8;
      random_event(base, 8'h50, 12, 1'b0);
      sync_plan[base + 40] = 1'b1;
      put_word(0, base + WINDOW_CYCLES, 1'b1, 8'h50, {$urandom, $urandom});
      put_word(3, base + 70, 1'b1, 8'h50, {$urandom, $urandom});
      base += 200;
      random_event(base, 8'h51, 12, 1'b0);
      for (int t = 1; t < 4; t++)
        sync_plan[base + t] = 1'b1;
      sync_plan[base + WINDOW_CYCLES - 1] = 1'b1;
      random_event(base + WINDOW_CYCLES, 8'h52, 12, 1'b0);
      wait_idle();
      reg_check(ADDR_SYNC_ERROR_COUNT, 5);
      reg_check(ADDR_OUTSIDE_WINDOW, 32'h09);
      reg_write(ADDR_SYNC_ERROR_COUNT, 32'h0);
      reg_check(ADDR_SYNC_ERROR_COUNT, 0);
      reg_write(ADDR_OUTSIDE_WINDOW, 32'hff);

      // Errors that keep coming while their flag and counter are cleared
      base = cycle + 8;
      random_event(base, 8'h60, 16, 1'b0);
      for (int t = 0; t < WINDOW_CYCLES; t++) begin
        if (link_plan[7].exists(base + t))
          continue;
        put_word(7, base + t, 1'b0, 8'h60, {16'h4000, 12'hfff - 12'(t), 36'(t)});
      end
      wait_until(base + 10);
      reg_write(ADDR_RATE_ERROR, 32'h80);
      reg_write(ADDR_STUB_COUNT + 7, 32'h0);
      wait_idle();
      reg_read(ADDR_RATE_ERROR);
      reg_read(ADDR_FRAMING_ERROR);
      reg_read(ADDR_ORDER_ERROR);
      reg_read(ADDR_STUB_COUNT + 7);
      reg_check(ADDR_EVENT_COUNT, 9);
    endtask

    function int build_at(int link, int index, longint base);
      int seen = 0;
      foreach (link_plan[link][at])
        if (at >= base && at < base + WINDOW_CYCLES) begin
          if (seen == index)
            return int'(at - base);
          seen++;
        end
      return 0;
    endfunction

    // An event whose links send one tag, with one link sending another or none
    function void tag_event(longint start, logic [7:0] tag, int odd_link, logic [7:0] odd_tag,
                                      bit link0_silent);
      fill_lanes(12, 12, 12, 12);
      if (link0_silent) begin
        for (int j = 0; j < build[0].size(); j++)
          build[1 + j % 7].push_back(build[0][j]);
        build[0].delete();
      end
      for (int i = 0; i < NUM_LINKS; i++)
        if (build[i].size() == 0 && !(link0_silent && i == 0))
          build[i].push_back(make_stub($urandom_range(3)));
      sort_and_place(1'b0);
      sync_plan[start] = 1'b1;
      for (int i = 0; i < NUM_LINKS; i++) begin
        foreach (build[i][j])
          put_word(i, start + build[i][j].at, j == 0, i == odd_link ? odd_tag : tag,
                   {build[i][j].phi + offset_now[i], build[i][j].radius, build[i][j].rest});
        build[i].delete();
      end
    endfunction

    task test_registers();
      longint base;
      logic [7:0] unmapped[14] = '{8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h16, 8'h17, 8'h1d, 8'h1e, 8'h1f, 8'h28,
                                   8'h2f, 8'h30, 8'h80, 8'hff};
      logic [31:0] written[12];

      // Reset values of every address up to 0x2f and a few above
      for (int a = 0; a < 8'h30; a++)
        reg_read(8'(a));
      reg_check(8'h40, 0);
      reg_check(8'h7f, 0);
      reg_check(8'hc3, 0);
      reg_check(8'hff, 0);

      // RW read-back, masked to the register's bits
      for (int round = 0; round < 4; round++) begin
        logic [31:0] patterns[3] = '{32'hffff_ffff, 32'haaaa_aaaa, 32'h5555_5555};
        for (int a = 0; a < 12; a++) begin
          written[a] = round < 3 ? patterns[round] : $urandom;
          reg_write(8'(a), written[a]);
        end
        for (int a = 0; a < 12; a++)
          reg_check(8'(a), written[a] & (a < 8 ? 32'hffff : 32'h7f));
      end

      // Writes to unmapped addresses change nothing
      foreach (unmapped[n])
        reg_write(unmapped[n], 32'hffff_ffff);
      foreach (unmapped[n])
        reg_check(unmapped[n], 0);
      for (int a = 0; a < 12; a++)
        reg_check(8'(a), written[a] & (a < 8 ? 32'hffff : 32'h7f));

      // Offsets in use, limits back to 64
      for (int a = 0; a < 8; a++) begin
        offset_now[a] = 16'($urandom);
        reg_write(8'(a), 32'(offset_now[a]));
      end
      for (int k = 0; k < NUM_LANES; k++)
        reg_write(ADDR_TRUNC_LIMIT + 8'(k), 64);

      // Counters during and after traffic, cleared by any write
      base = cycle + 8;
      for (int e = 0; e < 3; e++)
        random_event(base + WINDOW_CYCLES * e, 8'(e), 32, 1'b0);
      wait_until(base + 30);
      reg_read(ADDR_STUB_COUNT + 2);
      reg_read(ADDR_EVENT_COUNT);
      reg_write(ADDR_STUB_COUNT + 5, 32'h0);
      reg_read(ADDR_STUB_COUNT + 5);
      wait_idle();
      reg_check(ADDR_EVENT_COUNT, 3);
      for (int i = 0; i < NUM_LINKS; i++)
        reg_read(ADDR_STUB_COUNT + 8'(i));
      reg_write(ADDR_EVENT_COUNT, 32'hffff_ffff);
      reg_check(ADDR_EVENT_COUNT, 0);
      for (int i = 0; i < NUM_LINKS; i++) begin
        reg_write(ADDR_STUB_COUNT + 8'(i), 32'(i));
        reg_check(ADDR_STUB_COUNT + 8'(i), 0);
      end

      // PHI_OFFSET and TRUNC_LIMIT written mid-window apply from the next window
      base = cycle + 8;
      for (int e = 0; e < 6; e++)
        random_event(base + WINDOW_CYCLES * e, 8'(e + 8), 32, 1'b0);
      write_in_window(base, ADDR_PHI_OFFSET + 2, 32'(offset_now[2] + 16'h4000));
      write_in_window(base + 2 * WINDOW_CYCLES, ADDR_TRUNC_LIMIT + 1, 5);
      write_in_window(base + 4 * WINDOW_CYCLES, ADDR_PHI_OFFSET + 6, 32'(offset_now[6] + 16'h8000));
      offset_now[2] += 16'h4000;
      offset_now[6] += 16'h8000;
      wait_idle();
      reg_write(ADDR_TRUNC_LIMIT + 1, 64);

      // Offset writes taken in event cycles 0 and 1. Link 2's stubs are built
      // for lane 1 with the old offset, and the new one moves them to lane 0.
      // Only the write taken before the latch in cycle 1 moves them.
      for (int taken = 0; taken <= 1; taken++) begin
        string what = $sformatf("offset taken in event cycle %0d", taken);
        logic [15:0] moved = offset_now[2] + 16'h4000;
        longint raise_at;
        longint take;
        int ticket;
        reg_flush();
        raise_at = reg_cycle + 3;
        take = take_cycle_of(raise_at);
        base = take - taken;
        repeat (8)
          build[2].push_back(make_stub(1));
        sort_link(2);
        place_packed(2, 0);
        emit(base, 8'(taken + 40));
        offset_now[2] = moved;
        repeat (8)
          build[2].push_back(make_stub(3));
        sort_link(2);
        place_packed(2, 0);
        emit(base + WINDOW_CYCLES, 8'(taken + 44));
        ticket = placed_post(ADDR_PHI_OFFSET + 2, 32'(moved), raise_at, take);
        placed_wait(ticket, ADDR_PHI_OFFSET + 2, raise_at, take);
        wait_idle();
        check_slot(0, base, taken == 0 ? 8 : 0, what);
        check_slot(1, base, taken == 0 ? 0 : 8, what);
        check_slot(3, base + WINDOW_CYCLES, 8, what);
      end

      // Counter clears and flag clears while they count
      base = cycle + 8;
      for (int e = 0; e < 4; e++)
        random_event(base + WINDOW_CYCLES * e, 8'(e + 16), 32, 1'b0);
      for (int t = 5; t < 4 * WINDOW_CYCLES; t += 7)
        if (!link_plan[3].exists(base + t) && !link_plan[3].exists(base + t - 1) && !link_plan[3].exists(base + t + 1)
            && (t % WINDOW_CYCLES) < 60)
          put_word(3, base + t, 1'b0, 8'(16 + t / WINDOW_CYCLES), {2'b11, 62'($urandom)});
      wait_until(base + 4);
      for (int i = 0; i < NUM_LINKS; i++)
        reg_write(ADDR_STUB_COUNT + 8'(i), 32'h0);
      reg_write(ADDR_EVENT_COUNT, 32'h0);
      reg_write(ADDR_FRAMING_ERROR, 32'h08);
      reg_write(ADDR_ORDER_ERROR, 32'h08);
      reg_read(ADDR_EVENT_COUNT);
      reg_read(ADDR_FRAMING_ERROR);
      wait_idle();
      for (int i = 0; i < NUM_LINKS; i++)
        reg_read(ADDR_STUB_COUNT + 8'(i));
      reg_read(ADDR_EVENT_COUNT);

      // W1C: a zero write keeps every flag, each one bit clears its own
      base = cycle + 8;
      put_word(1, base, 1'b1, 8'h00, '0);
      put_word(6, base + 2, 1'b1, 8'h00, '0);
      wait_until(base + 12);
      reg_check(ADDR_OUTSIDE_WINDOW, 32'h42);
      reg_write(ADDR_OUTSIDE_WINDOW, 32'h0);
      reg_check(ADDR_OUTSIDE_WINDOW, 32'h42);
      reg_write(ADDR_OUTSIDE_WINDOW, 32'hffff_ff40);
      reg_check(ADDR_OUTSIDE_WINDOW, 32'h02);
      reg_write(ADDR_OUTSIDE_WINDOW, 32'h02);
      reg_check(ADDR_OUTSIDE_WINDOW, 0);
    endtask

    // Random traffic, sub-sectors, gaps, equal keys, limits and offsets
    task test_random();
      longint start = cycle + 8;
      int events = 14;
      for (int e = 0; e < events; e++) begin
        int per_link = $urandom_range(3) == 0 ? 32 : $urandom_range(24, 2);
        bit close_keys = $urandom_range(1);
        int skew = $urandom_range(2);
        if (skew == 0) begin
          random_event(start, 8'(e), per_link, close_keys);
        end else begin
          int dominant = $urandom_range(3);
          for (int i = 0; i < NUM_LINKS; i++)
            repeat ($urandom_range(per_link))
              build[i].push_back(make_stub($urandom_range(9) < 7 ? dominant : $urandom_range(3),
                                           close_keys ? $urandom_range(12'h401, 12'h400) : $urandom_range(12'hfff),
                                           close_keys ? $urandom_range(255) : -1));
          sort_and_place($urandom_range(1));
          emit(start, 8'(e));
        end

        // Register activity early in the window
        wait_until(start + 1);
        case ($urandom_range(5))
          0: reg_write(ADDR_TRUNC_LIMIT + 8'($urandom_range(3)), $urandom_range(127));
          1: begin
            int link = $urandom_range(7);
            offset_now[link] = 16'($urandom);
            reg_write(ADDR_PHI_OFFSET + 8'(link), 32'(offset_now[link]));
          end
          2: reg_read(ADDR_DROP_COUNT + 8'($urandom_range(3)));
          3: reg_read(ADDR_STUB_COUNT + 8'($urandom_range(7)));
          default: ;
        endcase
        start = start + WINDOW_CYCLES + ($urandom_range(2) == 0 ? $urandom_range(120) : 0);
        if (start < cycle + 4)
          start = cycle + 4;
      end
      expect_events = events;
      wait_idle();
      for (int k = 0; k < NUM_LANES; k++)
        reg_read(ADDR_DROP_COUNT + 8'(k));
      reg_check(ADDR_EVENT_COUNT, 32'(events));
    endtask

    // Verdict
    task finish_run();
      wait_idle();
      reg_flush();
      wait_cycles(20);
      for (int k = 0; k < NUM_LANES; k++) begin
        close_span(k);
        if (model.sof_due[k].size() > 0)
          report($sformatf("lane %0d never started %0d events", k, model.sof_due[k].size()));
      end
      if (seen_sofs != model.expected_sofs || seen_stubs != model.expected_stubs)
        report($sformatf("saw %0d slots and %0d stubs, expected %0d and %0d",
                         seen_sofs, seen_stubs, model.expected_sofs, model.expected_stubs));
      if (expect_events >= 0 && (model.accepted_events != expect_events || seen_sofs != NUM_LANES * expect_events))
        report($sformatf("test planned %0d events, the model accepted %0d and the lanes started %0d slots",
                         expect_events, model.accepted_events, seen_sofs));
      if (expect_stubs >= 0 && seen_stubs != expect_stubs)
        report($sformatf("test planned %0d stubs out, saw %0d", expect_stubs, seen_stubs));
      if (seen_sofs == 0)
        report("no event reached the lanes");

      $display("test %s seed %0d: %0d events, %0d slots, %0d stubs, %0d register accesses, %0d cycles",
               test_name, seed, model.accepted_events, seen_sofs, seen_stubs, reg_finished, cycle);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE event_span_cycles %0d", span_max);
      if (test_name == "workload")
        $display("FIGURE stubs_per_cycle %0.3f", real'(seen_stubs) / real'(last_stub_cycle - first_stub_cycle + 1));
      if (errors > 0)
        $display("%0d mismatches", errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    task run();
      foreach (expect_drop[k])
        expect_drop[k] = 0;
      if (test_name == "resets")
        cycle_budget = 200000;
      power_up();
      case (test_name)
        "workload": test_workload();
        "truncation": test_truncation();
        "latency": test_latency();
        "cut": test_cut();
        "limits": test_limits();
        "resets": test_resets();
        "skew": test_skew();
        "errors": test_errors();
        "registers": test_registers();
        "random": test_random();
        default: report($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  initial begin : test_sequence
    scenario bench;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (span_open[k])
      span_open[k] = 1'b0;
    model.request_delay = int'($floor(5.0 / period_ns));
    bench = new();
    bench.run();
  end

endmodule
