module oxlip_pf_tb;
  import pf_tb_ref::*;

  localparam int LANES = 4;
  localparam int SLICES = 8;
  localparam int CHANNELS = 8;
  localparam int QUEUE_DEPTH = pf_pkg::QUEUE_DEPTH;
  localparam int BANK_CREDITS = pf_pkg::BANK_CREDITS;
  localparam int TOP_NODE = 8;

  // slice registers
  localparam int REG_CTRL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_LOOKUPS = 2;
  localparam int REG_HITS = 3;
  localparam int REG_CANDIDATES = 4;
  localparam int REG_DROPPED = 5;
  localparam int REG_ID = 6;

  // top registers
  localparam int REG_CHAN_CFG = 0;
  localparam int REG_CHAN_STAT = 8;
  localparam int REG_CHAN_DROP = 16;
  localparam logic [31:0] CHAN_CFG_RESET = 32'h0000_c800;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int THROTTLE_SETTLE = 6;         // cycles from a pf_occ or mark change to the rule applying
  localparam int RING_TIMEOUT = 400;          // ring cycles
  localparam int CORE_RESET_REACH = 4;        // core edges from core_rst_n falling to dmd_ready and pf_valid at 0
  localparam int RING_RESET_REACH = 4;        // ring edges from ring_rst_n falling to ring_out_valid at 0

  // CLOCKS AND RESETS
  real  core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts 1.3 ns late, so its edges never meet a core edge at the 1 ns period.
  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [LANES-1:0]       dmd_valid = '0;
  logic [LANES-1:0]       dmd_ready;
  logic [LANES*40-1:0]    dmd_addr = '0;
  logic [CHANNELS-1:0]    pf_valid;
  logic [CHANNELS*40-1:0] pf_addr;
  logic [CHANNELS-1:0]    pf_credit = '0;
  logic [CHANNELS*4-1:0]  pf_occ = '0;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_write = 1'b0;
  logic                   ring_in_ack = 1'b0;
  logic                   ring_in_error = 1'b0;
  logic [8:0]             ring_in_addr = '0;
  logic [31:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic                   ring_out_write;
  logic                   ring_out_ack;
  logic                   ring_out_error;
  logic [8:0]             ring_out_addr;
  logic [31:0]            ring_out_data;
  logic                   scan_en = 1'b0;
  logic [26:0]            scan_in = '0;
  logic [26:0]            scan_out;

  oxlip_pf dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .dmd_valid      (dmd_valid),
    .dmd_ready      (dmd_ready),
    .dmd_addr       (dmd_addr),
    .pf_valid       (pf_valid),
    .pf_addr        (pf_addr),
    .pf_credit      (pf_credit),
    .pf_occ         (pf_occ),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_error  (ring_in_error),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_error (ring_out_error),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESULTS
  string test_name = "workload";
  int    errors = 0;
  longint cycle = 0;                          // core edges so far
  longint ring_cycle = 0;
  longint watchdog_cycles = 200000;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end
  end

  // DEMAND LANES
  typedef struct {
    logic [39:0] line;
    bit          gap;
    int          index;                       // position in the vector file, -1 for bench traffic
  } demand_t;

  typedef struct {
    logic [39:0] line;
    int          lane;
    int          index;
    longint      cycle;
    int          epoch;
    bit          cand_en;
  } accept_t;

  typedef struct {
    logic [39:0] line;
    int          channel;
    longint      cycle;
    int          epoch;
  } issue_t;

  demand_t lane_queue [LANES][$];
  bit      lane_gap_done [LANES];
  longint  lane_offer_cycle [LANES];
  longint  lane_max_wait [LANES];
  int      lane_accepted [LANES];
  longint  lane_last_accept [LANES];
  bit      wait_watch = 1'b0;
  int      wait_watch_below [LANES];          // waits count only while lane_accepted is below this
  accept_t accepted [$];
  issue_t  issued [$];
  longint  refused [LANES][$];                // cycles in which a lane offered and was not taken
  int      epoch = 1;
  bit      slice_cand_en [SLICES];

  // CONTROLLERS
  int      limit_check [CHANNELS];            // highest limit the port may be using
  int      outstanding [CHANNELS];            // issued minus returned, as the bench counts it
  longint  return_due [CHANNELS][$];
  int      credit_base [CHANNELS];
  int      credit_spread = 8;
  bit      credit_hold [CHANNELS];
  int      raw_credits [CHANNELS];            // pulses that return nothing outstanding
  bit      sticky_expect [CHANNELS];
  int      occ_value [CHANNELS];
  int      low_mark [CHANNELS];
  int      high_mark [CHANNELS];
  longint  throttle_from [CHANNELS];
  longint  last_issue [CHANNELS];
  int      phase_issues [CHANNELS];
  int      phase_pairs [CHANNELS];
  int      max_outstanding [CHANNELS];
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic longint unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // RESET TRACKING
  // Outputs are judged only once a reset has reached them, because the netlist may start in any state.
  // After that the state is known, so the flags stay set through later resets.
  bit      checks_on;
  bit      ring_checks_on;
  int      core_low_edges;
  int      ring_low_edges;
  longint  core_release_cycle;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      phase_issues[c] = 0;
      phase_pairs[c] = 0;
      limit_check[c] = 0;
      outstanding[c] = 0;
      credit_base[c] = 14 + 2 * c;
      credit_hold[c] = 1'b0;
      raw_credits[c] = 0;
      sticky_expect[c] = 1'b0;
      occ_value[c] = 0;
      low_mark[c] = 8;
      high_mark[c] = 12;
      throttle_from[c] = 0;
      last_issue[c] = -10;
      max_outstanding[c] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_cand_en[s] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_gap_done[lane] = 1'b0;
      lane_offer_cycle[lane] = 0;
      lane_max_wait[lane] = 0;
      lane_accepted[lane] = 0;
      lane_last_accept[lane] = 0;
      wait_watch_below[lane] = 1 << 30;
    end
  end

  // CORE-SIDE MONITOR AND DRIVERS
  always @(posedge core_clk) begin
    bit          taken;
    logic [39:0] line;
    longint      waited;

    cycle <= cycle + 1;

    // reset
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
    end else begin
      if (core_low_edges != 0) begin
        core_release_cycle = cycle;
      end
      core_low_edges = 0;
    end
    if (core_low_edges > CORE_RESET_REACH) begin
      checks_on = 1'b1;
    end

    // demand lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (checks_on && $isunknown(dmd_ready[lane])) begin
        fail($sformatf("dmd_ready[%0d] unknown", lane));
      end
      if (core_low_edges > CORE_RESET_REACH && dmd_ready[lane] !== 1'b0) begin
        fail($sformatf("dmd_ready[%0d] high during core reset", lane));
      end
      taken = checks_on && dmd_valid[lane] && dmd_ready[lane] === 1'b1;
      if (dmd_valid[lane] && !taken) begin
        refused[lane].push_back(cycle);
      end
      if (taken) begin
        line = lane_queue[lane][0].line;
        if (dmd_addr[40*lane +: 40] !== line) begin
          fail("bench lane register out of step");
        end
        accepted.push_back('{line: line, lane: lane, index: lane_queue[lane][0].index, cycle: cycle,
                             epoch: epoch, cand_en: slice_cand_en[slice_of(zone_of(line))]});
        waited = cycle - lane_offer_cycle[lane];
        if (wait_watch && lane_accepted[lane] < wait_watch_below[lane] && waited > lane_max_wait[lane]) begin
          lane_max_wait[lane] = waited;
        end
        lane_accepted[lane]++;
        lane_last_accept[lane] = cycle;
        void'(lane_queue[lane].pop_front());
      end
      if (!dmd_valid[lane] || taken) begin
        if (lane_queue[lane].size() != 0) begin
          if (lane_queue[lane][0].gap && !lane_gap_done[lane]) begin
            lane_gap_done[lane] = 1'b1;
            dmd_valid[lane] <= 1'b0;
          end else begin
            lane_gap_done[lane] = 1'b0;
            dmd_valid[lane] <= 1'b1;
            dmd_addr[40*lane +: 40] <= lane_queue[lane][0].line;
            lane_offer_cycle[lane] = cycle + 1;
          end
        end else begin
          dmd_valid[lane] <= 1'b0;
        end
      end
    end

    // prefetch ports and controllers
    for (int c = 0; c < CHANNELS; c++) begin
      if (checks_on && $isunknown(pf_valid[c])) begin
        fail($sformatf("pf_valid[%0d] unknown", c));
      end
      if (core_low_edges > CORE_RESET_REACH && pf_valid[c] !== 1'b0) begin
        fail($sformatf("pf_valid[%0d] high during core reset", c));
      end
      if (checks_on && pf_valid[c] === 1'b1) begin
        line = pf_addr[40*c +: 40];
        if ($isunknown(line)) begin
          fail($sformatf("pf_addr[%0d] unknown with pf_valid", c));
        end else if (chan_of(line) != c) begin
          fail($sformatf("prefetch %010h on channel %0d, its channel is %0d", line, c, chan_of(line)));
        end
        if (outstanding[c] >= limit_check[c]) begin
          fail($sformatf("channel %0d issued with %0d outstanding against a limit of %0d", c, outstanding[c],
                         limit_check[c]));
        end
        if (cycle >= throttle_from[c]) begin
          if (occ_value[c] > high_mark[c]) begin
            fail($sformatf("channel %0d issued with occupancy %0d above the high mark %0d", c, occ_value[c],
                           high_mark[c]));
          end else if (occ_value[c] >= low_mark[c] && last_issue[c] == cycle - 1 &&
                       last_issue[c] >= throttle_from[c]) begin
            fail($sformatf("channel %0d issued in two cycles in a row with occupancy %0d between marks %0d and %0d",
                           c, occ_value[c], low_mark[c], high_mark[c]));
          end
        end
        if (last_issue[c] == cycle - 1) begin
          phase_pairs[c]++;
        end
        phase_issues[c]++;
        last_issue[c] = cycle;
        issued.push_back('{line: line, channel: c, cycle: cycle, epoch: epoch});
        outstanding[c]++;
        if (outstanding[c] > max_outstanding[c]) begin
          max_outstanding[c] = outstanding[c];
        end
        return_due[c].push_back(cycle + credit_base[c] + longint'(random_next() % credit_spread));
      end

      pf_credit[c] <= 1'b0;
      if (raw_credits[c] != 0) begin
        pf_credit[c] <= 1'b1;
        raw_credits[c]--;
      end else if (!credit_hold[c] && return_due[c].size() != 0 && return_due[c][0] <= cycle) begin
        pf_credit[c] <= 1'b1;
        void'(return_due[c].pop_front());
        outstanding[c]--;
      end
    end
  end

  // RING MASTER
  bit          ring_waiting = 1'b0;
  bit          ring_got = 1'b0;
  bit          ring_abort = 1'b0;
  logic        ring_got_write;
  logic        ring_got_ack;
  logic        ring_got_error;
  logic [8:0]  ring_got_addr;
  logic [31:0] ring_got_data;
  longint      ring_sent_cycle;
  longint      ring_trip;                     // ring cycles of the last access

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
    end else begin
      ring_low_edges = 0;
    end
    if (ring_low_edges > RING_RESET_REACH) begin
      ring_checks_on = 1'b1;
    end
    if (ring_checks_on && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
    end
    if (ring_low_edges > RING_RESET_REACH && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high during ring reset");
    end
    if (ring_checks_on && ring_out_valid === 1'b1) begin
      if ($isunknown({ring_out_write, ring_out_ack, ring_out_error, ring_out_addr})) begin
        fail("ring flit with unknown control fields");
      end
      if (ring_waiting) begin
        ring_got_write = ring_out_write;
        ring_got_ack = ring_out_ack;
        ring_got_error = ring_out_error;
        ring_got_addr = ring_out_addr;
        ring_got_data = ring_out_data;
        ring_trip = ring_cycle - ring_sent_cycle;
        ring_waiting = 1'b0;
        ring_got = 1'b1;
      end else if (!ring_abort) begin
        fail($sformatf("ring flit for node %0d index %0d with no access outstanding", ring_out_addr[8:5],
                       ring_out_addr[4:0]));
      end
    end
  end

  // One access at a time; returns ack, error and data as they came back.
  task automatic ring_access(input int node, input int index, input bit write, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit ack, output bit error, output bit lost,
                             input bit send_ack = 1'b0, input bit send_error = 1'b0);
    int waited;
    @(posedge ring_clk);
    ring_got = 1'b0;
    ring_waiting = 1'b1;
    ring_sent_cycle = ring_cycle + 1;
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_ack <= send_ack;
    ring_in_error <= send_error;
    ring_in_addr <= {4'(node), 5'(index)};
    ring_in_data <= wdata;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_write <= 1'b0;
    ring_in_ack <= 1'b0;
    ring_in_error <= 1'b0;
    ring_in_addr <= '0;
    ring_in_data <= '0;
    waited = 0;
    while (!ring_got && !ring_abort && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    lost = !ring_got;
    ack = 1'b0;
    error = 1'b0;
    rdata = 'x;
    if (lost) begin
      ring_waiting = 1'b0;
      if (!ring_abort) begin
        fail($sformatf("ring access to node %0d index %0d never came back", node, index));
      end
      return;
    end
    ack = ring_got_ack;
    error = ring_got_error;
    rdata = ring_got_data;
    if (ring_got_addr !== {4'(node), 5'(index)} || ring_got_write !== write) begin
      fail($sformatf("ring access to node %0d index %0d came back as node %0d index %0d write %0b", node, index,
                     ring_got_addr[8:5], ring_got_addr[4:0], ring_got_write));
    end
    if (send_ack) begin
      if (ack !== 1'b1 || error !== send_error || rdata !== wdata) begin
        fail($sformatf("answered flit for node %0d index %0d changed on its way: ack %0b error %0b data %08h", node,
                       index, ack, error, rdata));
      end
    end else if (node > TOP_NODE) begin
      if (ack !== 1'b0 || error !== 1'b0 || rdata !== wdata) begin
        fail($sformatf("flit for node %0d changed on its way: ack %0b error %0b data %08h", node, ack, error, rdata));
      end
    end else begin
      if (ack !== 1'b1) begin
        fail($sformatf("ring access to node %0d index %0d came back without ack", node, index));
      end
      if ((write || error) && rdata !== wdata) begin
        fail($sformatf("ring access to node %0d index %0d changed the data of a write or error to %08h", node, index,
                       rdata));
      end
    end
  endtask

  task automatic reg_read(input int node, input int index, output logic [31:0] data);
    bit ack;
    bit error;
    bit lost;
    ring_access(node, index, 1'b0, 32'h0, data, ack, error, lost);
    if (!lost && error) begin
      fail($sformatf("read of node %0d index %0d answered with error", node, index));
    end
  endtask

  task automatic reg_write(input int node, input int index, input logic [31:0] data);
    logic [31:0] returned;
    bit ack;
    bit error;
    bit lost;
    ring_access(node, index, 1'b1, data, returned, ack, error, lost);
    if (!lost && error) begin
      fail($sformatf("write of node %0d index %0d answered with error", node, index));
    end
  endtask

  task automatic expect_reg(input int node, input int index, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(node, index, data);
    if (data !== expected) begin
      fail($sformatf("%s: node %0d index %0d read %08h, expected %08h", what, node, index, data, expected));
    end
  endtask

  task automatic expect_error(input int node, input int index, input bit write, input string what);
    logic [31:0] data;
    bit ack;
    bit error;
    bit lost;
    ring_access(node, index, write, 32'h5a5a_0000 | index, data, ack, error, lost);
    if (lost || error !== 1'b1) begin
      fail($sformatf("%s: node %0d index %0d write %0b not answered with error", what, node, index, write));
    end
  endtask

  task automatic set_ctrl(input int s, input logic [31:0] value);
    reg_write(s, REG_CTRL, value);
    slice_cand_en[s] = value[0];
  endtask

  // Limit and marks; the checks use the larger limit and skip the marks while the write travels.
  task automatic set_chan_cfg(input int c, input int limit, input int low, input int high);
    throttle_from[c] = NEVER;
    if (limit > limit_check[c]) begin
      limit_check[c] = limit;
    end
    reg_write(TOP_NODE, REG_CHAN_CFG + c, {16'h0, 4'(high), 4'(low), 2'b00, 6'(limit)});
    limit_check[c] = limit;
    low_mark[c] = low;
    high_mark[c] = high;
    throttle_from[c] = cycle + THROTTLE_SETTLE;
  endtask

  task automatic open_ports(input int limit);
    for (int c = 0; c < CHANNELS; c++) begin
      set_chan_cfg(c, limit, 8, 12);
    end
  endtask

  task automatic set_occ(input int c, input int value);
    @(posedge core_clk);
    pf_occ[4*c +: 4] <= 4'(value);
    occ_value[c] = value;
    throttle_from[c] = cycle + THROTTLE_SETTLE;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // RESETS
  task automatic wait_tags_cleared(input int first_slice, input int last_slice);
    logic [31:0] data;
    bit ack;
    bit error;
    bit lost;
    int tries;
    for (int s = first_slice; s <= last_slice; s++) begin
      tries = 0;
      do begin
        ring_access(s, REG_STATUS, 1'b0, 32'h0, data, ack, error, lost);
        tries++;
        if (tries > 40) begin
          fail($sformatf("slice %0d never reported its tags cleared", s));
          break;
        end
      end while (error || data[0] !== 1'b1);
    end
  endtask

  task automatic power_on();
    core_cycles(48);
    if (!checks_on || !ring_checks_on) begin
      fail("power-on reset held too short for the outputs to be judged");
    end
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    ring_cycles(4);
    wait_tags_cleared(0, SLICES - 1);
  endtask

  // Core reset alone; the bench forgets what was outstanding, and the late returns are kept for later.
  task automatic core_reset_begin(output int late [CHANNELS]);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    core_cycles(6);
    for (int c = 0; c < CHANNELS; c++) begin
      late[c] = outstanding[c] + raw_credits[c];
      outstanding[c] = 0;
      raw_credits[c] = 0;
      return_due[c].delete();
      limit_check[c] = 0;
      low_mark[c] = 8;
      high_mark[c] = 12;
      sticky_expect[c] = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_cand_en[s] = 1'b1;
    end
  endtask

  task automatic core_reset_end();
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    epoch++;
  endtask

  // TRAFFIC
  bit  used_key [int];
  bit  model_zone [logic [33:0]];
  bit  file_zone [logic [33:0]];
  int  expected_file [logic [39:0]];
  int  expected_file_total = 0;
  string info_line;

  function automatic logic [39:0] line_of(input logic [33:0] zone, input int offset);
    return {zone, 6'(offset)};
  endfunction

  // A zone of the given slice and bank (-1 for any) whose set no other zone of the run uses
  function automatic logic [33:0] pick_zone(input int want_slice, input int want_bank);
    logic [33:0] zone;
    bit fits;
    for (int tries = 0; tries < 100000; tries++) begin
      zone = 34'(random_next());
      fits = zone[33:10] != 0 && !used_key.exists(set_key(zone));
      fits = fits && (want_slice < 0 || slice_of(zone) == want_slice) && (want_bank < 0 || bank_of(zone) == want_bank);
      if (fits) begin
        used_key[set_key(zone)] = 1'b1;
        model_zone[zone] = 1'b1;
        return zone;
      end
    end
    fail("no free zone found");
    return '0;
  endfunction

  function automatic void push_demand(input int lane, input logic [39:0] line, input bit gap);
    lane_queue[lane].push_back('{line: line, gap: gap, index: -1});
  endfunction

  // Streams spread over the slices: lane l's zone j is in slice (j + 2l) mod 8, so lanes in step meet no slice.
  function automatic void add_mixed(input int zones_per_lane, input int first_offset, input int count,
                                    input int repeats = 1);
    logic [33:0] zones [LANES][$];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < zones_per_lane; j++) begin
        zones[lane].push_back(pick_zone((j + 2 * lane) % SLICES, (lane + j / SLICES) % 2));
      end
    end
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < zones_per_lane; j++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          push_demand(lane, line_of(zones[lane][j], (first_offset + i / repeats) % 64), 1'b0);
        end
      end
    end
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_lanes_empty(input int timeout);
    int waited;
    waited = 0;
    while (!lanes_empty() || dmd_valid != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("demands still waiting after %0d cycles", timeout));
        return;
      end
    end
  endtask

  // Demands all offered, then no prefetch for quiet_cycles and every due credit returned
  task automatic drain(input int quiet_cycles);
    int quiet;
    int waited;
    bit pending;
    wait_lanes_empty(200000);
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      waited++;
      pending = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!credit_hold[c] && return_due[c].size() != 0) begin
          pending = 1'b1;
        end
      end
      quiet = (pf_valid == 0 && !pending) ? quiet + 1 : 0;
      if (waited > 100000) begin
        fail("prefetches never stopped");
        return;
      end
    end
  endtask

  task automatic load_case(input string name);
    int fd;
    int count;
    logic [43:0] word;
    logic [39:0] line;
    fd = $fopen({"tests/cases/", name, ".dmd.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot read tests/cases/", name, ".dmd.hex"});
      $finish;
    end
    void'($fscanf(fd, "%h", count));
    for (int i = 0; i < count; i++) begin
      if ($fscanf(fd, "%h", word) != 1) begin
        fail({"short file tests/cases/", name, ".dmd.hex"});
        $finish;
      end
      lane_queue[word[41:40]].push_back('{line: word[39:0], gap: word[42], index: i});
      file_zone[zone_of(word[39:0])] = 1'b1;
      used_key[set_key(zone_of(word[39:0]))] = 1'b1;
    end
    $fclose(fd);
    fd = $fopen({"tests/cases/", name, ".exp.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot read tests/cases/", name, ".exp.hex"});
      $finish;
    end
    void'($fscanf(fd, "%h", count));
    for (int i = 0; i < count; i++) begin
      if ($fscanf(fd, "%h", line) != 1) begin
        fail({"short file tests/cases/", name, ".exp.hex"});
        $finish;
      end
      if (expected_file.exists(line)) begin
        expected_file[line]++;
      end else begin
        expected_file[line] = 1;
      end
      expected_file_total++;
    end
    $fclose(fd);
    fd = $fopen({"tests/cases/", name, ".info"}, "r");
    if (fd == 0) begin
      fail({"cannot read tests/cases/", name, ".info"});
      $finish;
    end
    void'($fgets(info_line, fd));
    $fclose(fd);
    note($sformatf("case %s: %0d demands, %0d expected prefetches", name, accepted.size() + lanes_total(),
                   expected_file_total));
  endtask

  function automatic int lanes_total();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += lane_queue[lane].size();
    end
    return total;
  endfunction

  // Value of key=NUMBER in the case's info line (hex with 0x), or -1
  function automatic longint info_value(input string key);
    string pattern;
    string rest;
    longint value;
    pattern = {key, "="};
    for (int i = 0; i + pattern.len() <= info_line.len(); i++) begin
      if (info_line.substr(i, i + pattern.len() - 1) == pattern) begin
        rest = info_line.substr(i + pattern.len(), info_line.len() - 1);
        if (rest.len() > 2 && rest.substr(0, 1) == "0x") begin
          void'($sscanf(rest.substr(2, rest.len() - 1), "%h", value));
        end else begin
          void'($sscanf(rest, "%d", value));
        end
        return value;
      end
    end
    return -1;
  endfunction

  // COUNTERS
  logic [31:0] lookups_read [SLICES];
  logic [31:0] hits_read [SLICES];
  logic [31:0] candidates_read [SLICES];
  logic [31:0] dropped_read [SLICES];
  logic [31:0] chan_stat_read [CHANNELS];
  logic [31:0] chan_drop_read [CHANNELS];
  longint      lookups_total;
  longint      hits_total;
  longint      candidates_total;
  longint      dropped_total;
  longint      chan_drop_total;

  task automatic read_counters();
    lookups_total = 0;
    hits_total = 0;
    candidates_total = 0;
    dropped_total = 0;
    chan_drop_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      reg_read(s, REG_LOOKUPS, lookups_read[s]);
      reg_read(s, REG_HITS, hits_read[s]);
      reg_read(s, REG_CANDIDATES, candidates_read[s]);
      reg_read(s, REG_DROPPED, dropped_read[s]);
      lookups_total += lookups_read[s];
      hits_total += hits_read[s];
      candidates_total += candidates_read[s];
      dropped_total += dropped_read[s];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(TOP_NODE, REG_CHAN_STAT + c, chan_stat_read[c]);
      reg_read(TOP_NODE, REG_CHAN_DROP + c, chan_drop_read[c]);
      chan_drop_total += chan_drop_read[c];
    end
    note($sformatf("counters: lookups %0d hits %0d candidates %0d dropped %0d chan_drop %0d", lookups_total,
                   hits_total, candidates_total, dropped_total, chan_drop_total));
  endtask

  // REFERENCE
  typedef int count_map_t [logic [39:0]];

  typedef struct {
    int lookups [SLICES];
    int hits [SLICES];
    int chosen [SLICES];
    int dropped [SLICES];
    int chosen_by_channel [CHANNELS];
    int unexplained;
  } model_result_t;

  logic [127:0] start_rows [logic [33:0]];    // zones resident with a known map before the demands replayed

  // Replays demands in order. With infer set, a lookup takes the longest nearest-first run of its candidates
  // found among the prefetches seen, so lines the design dropped stay untouched; otherwise it takes them all.
  function automatic void replay(input accept_t demands [$], input bit infer, inout count_map_t seen,
                                 output count_map_t expected, output model_result_t result);
    logic [63:0]  tag_rows [int];
    logic [127:0] map_rows [int];
    logic [33:0]  zone;
    logic [127:0] row;
    logic [63:0]  tag_row;
    logic [39:0]  candidate;
    int           key;
    int           way;
    int           offset;
    int           found [2];
    int           count;
    int           taken;
    int           s;
    bit           hit;

    expected.delete();
    for (int i = 0; i < SLICES; i++) begin
      result.lookups[i] = 0;
      result.hits[i] = 0;
      result.chosen[i] = 0;
      result.dropped[i] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      result.chosen_by_channel[c] = 0;
    end
    foreach (start_rows[z]) begin
      key = set_key(z);
      tag_row = tag_rows.exists(key) ? tag_rows[key] : 64'h0;
      way = tag_lookup(tag_row, z, hit);
      tag_rows[key] = tag_row;
      map_rows[key * 2 + way] = start_rows[z];
    end

    foreach (demands[i]) begin
      zone = zone_of(demands[i].line);
      offset = int'(demands[i].line[5:0]);
      s = slice_of(zone);
      key = set_key(zone);
      tag_row = tag_rows.exists(key) ? tag_rows[key] : 64'h0;
      way = tag_lookup(tag_row, zone, hit);
      tag_rows[key] = tag_row;
      result.lookups[s]++;
      if (hit) begin
        result.hits[s]++;
        row = map_rows[key * 2 + way];
      end else begin
        row = '0;
      end
      count = demands[i].cand_en ? nearest_two(row, offset, found) : 0;
      taken = 0;
      for (int n = 0; n < count; n++) begin
        candidate = line_of(zone, found[n]);
        if (infer && !(seen.exists(candidate) && seen[candidate] > 0)) begin
          break;
        end
        if (infer) begin
          seen[candidate]--;
        end
        taken++;
      end
      row = set_state(row, offset, 1);
      for (int n = 0; n < taken; n++) begin
        candidate = line_of(zone, found[n]);
        row = set_state(row, found[n], 2);
        if (expected.exists(candidate)) begin
          expected[candidate]++;
        end else begin
          expected[candidate] = 1;
        end
        result.chosen_by_channel[chan_of(candidate)]++;
      end
      result.chosen[s] += taken;
      result.dropped[s] += count - taken;
      map_rows[key * 2 + way] = row;
    end
    result.unexplained = 0;
    if (infer) begin
      foreach (seen[line]) begin
        result.unexplained += seen[line];
      end
    end
  endfunction

  function automatic void select_demands(input int ep, input int which, input longint from_cycle,
                                         input longint to_cycle, output accept_t demands [$]);
    bit in_model;
    demands.delete();
    foreach (accepted[i]) begin
      in_model = model_zone.exists(zone_of(accepted[i].line));
      if (accepted[i].epoch == ep && accepted[i].cycle >= from_cycle && accepted[i].cycle < to_cycle &&
          (which == 2 || (which == 1) == in_model)) begin
        demands.push_back(accepted[i]);
      end
    end
  endfunction

  // which: 0 file zones, 1 bench zones, 2 all
  function automatic void select_issued(input int ep, input int which, input longint from_cycle,
                                        input longint to_cycle, output count_map_t lines, output int total);
    bit in_model;
    lines.delete();
    total = 0;
    foreach (issued[i]) begin
      in_model = model_zone.exists(zone_of(issued[i].line));
      if (issued[i].epoch == ep && issued[i].cycle >= from_cycle && issued[i].cycle < to_cycle &&
          (which == 2 || (which == 1) == in_model)) begin
        if (lines.exists(issued[i].line)) begin
          lines[issued[i].line]++;
        end else begin
          lines[issued[i].line] = 1;
        end
        total++;
      end
    end
  endfunction

  // Every line of seen within expected; with exact, the two are equal
  function automatic void compare_lines(input count_map_t seen, input count_map_t expected, input bit exact,
                                        input string what);
    int reported;
    int have;
    reported = 0;
    foreach (seen[line]) begin
      have = expected.exists(line) ? expected[line] : 0;
      if (seen[line] > have) begin
        if (reported < 8) begin
          fail($sformatf("%s: prefetch %010h issued %0d times, expected %0d", what, line, seen[line], have));
        end
        reported++;
      end
    end
    if (exact) begin
      foreach (expected[line]) begin
        have = seen.exists(line) ? seen[line] : 0;
        if (have < expected[line]) begin
          if (reported < 8) begin
            fail($sformatf("%s: prefetch %010h expected %0d times, issued %0d", what, line, expected[line], have));
          end
          reported++;
        end
      end
    end
    if (reported != 0) begin
      fail($sformatf("%s: %0d prefetch lines differ", what, reported));
    end
  endfunction

  // End of a run: ports drained, counters against what the bench saw, prefetches against the vector file
  // and against the bench's own replay of its traffic.
  // Runs call final_check from many places. Each call hands its flags to one checking process and waits, so
  // the checks are compiled once and not at every call.
  bit final_pending = 1'b0;
  bit final_use_file;
  bit final_use_model;
  bit final_model_counters;

  task automatic final_check(input bit use_file, input bit use_model, input bit model_counters);
    final_use_file = use_file;
    final_use_model = use_model;
    final_model_counters = model_counters;
    final_pending = 1'b1;
    wait (final_pending == 1'b0);
  endtask

  initial begin
    forever begin
      wait (final_pending == 1'b1);
      run_final_check(final_use_file, final_use_model, final_model_counters);
      final_pending = 1'b0;
    end
  end

  task automatic run_final_check(input bit use_file, input bit use_model, input bit model_counters);
    count_map_t     seen;
    count_map_t     expected;
    count_map_t     scratch;
    accept_t        demands [$];
    model_result_t  result;
    int             total;
    int             issued_epoch;
    int             accepted_epoch;

    read_counters();
    accepted_epoch = 0;
    foreach (accepted[i]) begin
      if (accepted[i].epoch == epoch) begin
        accepted_epoch++;
      end
    end
    issued_epoch = 0;
    foreach (issued[i]) begin
      if (issued[i].epoch == epoch) begin
        issued_epoch++;
      end
    end
    if (lookups_total != accepted_epoch) begin
      fail($sformatf("LOOKUPS add up to %0d, the bench handed over %0d demands", lookups_total, accepted_epoch));
    end
    if (candidates_total != issued_epoch + chan_drop_total) begin
      fail($sformatf("CANDIDATES add up to %0d, prefetches seen %0d plus CHAN_DROP %0d", candidates_total,
                     issued_epoch, chan_drop_total));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_stat_read[c][5:0] != 6'(outstanding[c]) || chan_stat_read[c][8] !== sticky_expect[c] ||
          chan_stat_read[c][31:9] != 0 || chan_stat_read[c][7:6] != 0) begin
        fail($sformatf("CHAN_STAT[%0d] reads %08h, the bench counts %0d outstanding and error %0b", c,
                       chan_stat_read[c], outstanding[c], sticky_expect[c]));
      end
    end

    if (use_file) begin
      select_issued(epoch, 0, 0, NEVER, seen, total);
      compare_lines(seen, expected_file, dropped_total == 0 && chan_drop_total == 0, "vector file");
      note($sformatf("vector file: %0d prefetches issued in its zones, %0d expected", total, expected_file_total));
    end

    if (use_model) begin
      select_demands(epoch, 1, 0, NEVER, demands);
      select_issued(epoch, 1, 0, NEVER, seen, total);
      if (chan_drop_total == 0) begin
        scratch = seen;
        replay(demands, 1'b1, scratch, expected, result);
        if (result.unexplained != 0) begin
          fail($sformatf("%0d prefetches in bench zones that no lookup explains", result.unexplained));
        end
        compare_lines(seen, expected, 1'b1, "bench traffic");
        for (int s = 0; s < SLICES; s++) begin
          if (model_counters && (dropped_read[s] != 32'(result.dropped[s]) ||
                                 candidates_read[s] != 32'(result.chosen[s]))) begin
            fail($sformatf("slice %0d: DROPPED %0d CANDIDATES %0d, the replay of what was issued gives %0d and %0d",
                           s, dropped_read[s], candidates_read[s], result.dropped[s], result.chosen[s]));
          end
          if (!model_counters && result.dropped[s] != 0 && dropped_total == 0) begin
            fail($sformatf("slice %0d: %0d candidates of bench zones missing with DROPPED at 0", s,
                           result.dropped[s]));
          end
        end
      end else begin
        replay(demands, 1'b0, scratch, expected, result);
        compare_lines(seen, expected, 1'b0, "bench traffic");
        if (dropped_total != 0) begin
          fail("DROPPED and CHAN_DROP both counted: the bench cannot tell which lines were queued");
        end
        if (model_counters) begin
          for (int c = 0; c < CHANNELS; c++) begin
            total = 0;
            foreach (issued[i]) begin
              if (issued[i].epoch == epoch && issued[i].channel == c) begin
                total++;
              end
            end
            if (32'(result.chosen_by_channel[c] - total) != chan_drop_read[c]) begin
              fail($sformatf("channel %0d: %0d candidates expected, %0d issued, CHAN_DROP %0d", c,
                             result.chosen_by_channel[c], total, chan_drop_read[c]));
            end
          end
        end
      end
      if (model_counters) begin
        for (int s = 0; s < SLICES; s++) begin
          if (hits_read[s] != 32'(result.hits[s]) || lookups_read[s] != 32'(result.lookups[s])) begin
            fail($sformatf("slice %0d: LOOKUPS %0d HITS %0d, expected %0d and %0d", s, lookups_read[s],
                           hits_read[s], result.lookups[s], result.hits[s]));
          end
        end
      end
    end
  endtask

  // Prefetches of an epoch cut short by reset: each must come from a lookup of that epoch.
  task automatic check_epoch_subset(input int ep);
    count_map_t     seen;
    count_map_t     expected;
    count_map_t     scratch;
    accept_t        demands [$];
    model_result_t  result;
    int             total;
    select_demands(ep, 2, 0, NEVER, demands);
    select_issued(ep, 2, 0, NEVER, seen, total);
    replay(demands, 1'b0, scratch, expected, result);
    compare_lines(seen, expected, 1'b0, $sformatf("epoch %0d", ep));
    note($sformatf("epoch %0d: %0d demands, %0d prefetches, all explained by its own lookups", ep, demands.size(),
                   total));
  endtask

  function automatic void report_refusals(input longint from_cycle, input longint to_cycle, input string what);
    string text;
    int total;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      total = 0;
      foreach (refused[lane][i]) begin
        if (refused[lane][i] >= from_cycle && refused[lane][i] < to_cycle) begin
          total++;
        end
      end
      text = {text, $sformatf(" lane %0d %0d", lane, total)};
    end
    note({what, ": cycles refused by dmd_ready,", text});
  endfunction

  function automatic longint accepted_between(input longint from_cycle, input longint to_cycle);
    longint total;
    total = 0;
    foreach (accepted[i]) begin
      if (accepted[i].cycle >= from_cycle && accepted[i].cycle < to_cycle) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic longint issued_between(input longint from_cycle, input longint to_cycle);
    longint total;
    total = 0;
    foreach (issued[i]) begin
      if (issued[i].cycle >= from_cycle && issued[i].cycle < to_cycle) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic longint last_lane_start();
    longint latest;
    latest = 0;
    foreach (accepted[i]) begin
      if (accepted[i].cycle > latest) begin
        latest = accepted[i].cycle;
      end
    end
    return latest;
  endfunction

  // Cycle at which the first lane ran out of demands
  function automatic longint first_lane_end();
    longint earliest;
    earliest = NEVER;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_accepted[lane] != 0 && lane_last_accept[lane] < earliest) begin
        earliest = lane_last_accept[lane];
      end
    end
    return earliest;
  endfunction

  // RUNS
  // Helpers of the runs
  logic [31:0] inflight_data;
  bit          inflight_ack;
  bit          inflight_error;
  bit          inflight_lost;
  bit          inflight_done;

  task automatic measure_trip(input int node, output longint trip);
    logic [31:0] data;
    bit ack;
    bit error;
    bit lost;
    ring_access(node, node == TOP_NODE ? REG_CHAN_CFG : REG_ID, 1'b0, 32'h0, data, ack, error, lost);
    trip = ring_trip;
  endtask

  task automatic set_all_occ(input int values [CHANNELS]);
    @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      pf_occ[4*c +: 4] <= 4'(values[c]);
      occ_value[c] = values[c];
      throttle_from[c] = cycle + THROTTLE_SETTLE;
    end
  endtask

  task automatic clear_phase_counts();
    for (int c = 0; c < CHANNELS; c++) begin
      phase_issues[c] = 0;
      phase_pairs[c] = 0;
    end
  endtask

  function automatic longint lane_nth_accept(input int lane, input int count);
    int seen;
    seen = 0;
    foreach (accepted[i]) begin
      if (accepted[i].lane == lane) begin
        seen++;
        if (seen == count) begin
          return accepted[i].cycle;
        end
      end
    end
    return NEVER;
  endfunction

  function automatic int accepted_before_refusal(input int lane, input longint from_cycle);
    longint first_refusal;
    int total;
    first_refusal = NEVER;
    foreach (refused[lane][i]) begin
      if (refused[lane][i] >= from_cycle && refused[lane][i] < first_refusal) begin
        first_refusal = refused[lane][i];
      end
    end
    total = 0;
    foreach (accepted[i]) begin
      if (accepted[i].lane == lane && accepted[i].cycle >= from_cycle && accepted[i].cycle < first_refusal) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic longint kilo_rate(input longint events, input longint from_cycle, input longint to_cycle);
    if (to_cycle <= from_cycle) begin
      return 0;
    end
    return events * 1000 / (to_cycle - from_cycle);
  endfunction

  task automatic check_info_hits();
    longint expected;
    expected = info_value("hits");
    if (expected < 0) begin
      fail("vector info line has no hits");
    end else if (hits_total != expected) begin
      fail($sformatf("HITS add up to %0d, the vector file expects %0d", hits_total, expected));
    end
  endtask

  // R5: the model's workload at four demands per cycle, power-of-two spaced streams; throughput and power activity
  task automatic run_workload();
    longint from_cycle;
    longint to_cycle;
    longint demand_rate;
    watchdog_cycles = 40000;

    // Controllers quick enough that no channel queue fills, so the prefetches must match the file exactly.
    for (int c = 0; c < CHANNELS; c++) begin
      credit_base[c] = 6;
    end
    open_ports(48);
    load_case("workload");
    drain(100);
    from_cycle = accepted[0].cycle + 500;
    to_cycle = first_lane_end();
    demand_rate = kilo_rate(accepted_between(from_cycle, to_cycle), from_cycle, to_cycle);
    $display("FIGURE demands_per_kcycle %0d", demand_rate);
    $display("FIGURE prefetches_per_kcycle %0d", kilo_rate(issued_between(from_cycle, to_cycle), from_cycle, to_cycle));
    $display("FIGURE window_start_ns %0d", longint'(real'(from_cycle) * core_period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(to_cycle) * core_period_ns));
    report_refusals(from_cycle, to_cycle, "workload window");
    if (demand_rate < 3960) begin
      fail($sformatf("%0d demands per 1000 cycles, 3960 needed", demand_rate));
    end
    final_check(1'b1, 1'b0, 1'b0);
    check_info_hits();
  endtask

  // R11: latency of an uncontended demand whose prefetch needs the in-flight update of the one before
  task automatic run_latency();
    longint timed;
    longint handshake;
    longint latency;
    logic [39:0] first_line;
    watchdog_cycles = 20000;
    open_ports(32);
    load_case("latency");
    drain(60);
    timed = info_value("timed_demand");
    handshake = NEVER;
    foreach (accepted[i]) begin
      if (accepted[i].index == timed) begin
        handshake = accepted[i].cycle;
      end
    end
    latency = NEVER;
    foreach (issued[i]) begin
      if (issued[i].cycle > handshake && latency == NEVER) begin
        latency = issued[i].cycle - handshake;
        first_line = issued[i].line;
      end
    end
    if (handshake == NEVER || latency == NEVER) begin
      fail("timed demand or its prefetch not seen");
    end else begin
      $display("FIGURE latency_cycles %0d", latency);
      if (first_line != 40'(info_value("first_prefetch"))) begin
        fail($sformatf("first prefetch %010h, the vector file expects %010h", first_line,
                       40'(info_value("first_prefetch"))));
      end
      if (latency > 14) begin
        fail($sformatf("latency %0d cycles, the limit is 14", latency));
      end
    end
    final_check(1'b1, 1'b0, 1'b0);
    check_info_hits();
  endtask

  // R5 in part: every stride +-1..+-16 and the edges of the zone
  task automatic run_strides();
    watchdog_cycles = 40000;
    open_ports(32);
    load_case("strides");
    drain(60);
    final_check(1'b1, 1'b0, 1'b0);
    check_info_hits();
    check_stride_choice();
  endtask

  // Stride order: 0 for +1, 1 for -1, 2 for +2 and so on
  function automatic int stride_at(input int position);
    return (position % 2 == 0) ? position / 2 + 1 : -(position / 2 + 1);
  endfunction

  // A row in which the strides at the given order positions qualify for line t, if the zone's bounds allow
  function automatic bit stride_row(input int t, input int positions [$], output logic [127:0] row);
    int k;
    row = '0;
    foreach (positions[i]) begin
      k = stride_at(positions[i]);
      if (t - 2 * k < 0 || t - 2 * k > 63 || t + k < 0 || t + k > 63) begin
        return 1'b0;
      end
      row = set_state(row, t - k, 1);
      row = set_state(row, t - 2 * k, 1);
    end
    foreach (positions[i]) begin
      if (line_state(row, t + stride_at(positions[i])) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Marks the lines of a zone in which exactly the given first and second stride lead, with the third behind
  // them if there is one (-1 for none). Returns 0 when no line t fits them in the zone.
  function automatic bit add_stride_zone(input int first, input int second, input int third, input int lane,
                                         output logic [39:0] test);
    logic [33:0]  zone;
    logic [127:0] row;
    int           positions [$];
    int           qualifying [$];
    positions = '{first, second};
    if (third >= 0) begin
      positions.push_back(third);
    end
    for (int t = 0; t < 64; t++) begin
      if (stride_row(t, positions, row)) begin
        qualifying.delete();
        for (int position = 0; position < 32; position++) begin
          if (stride_qualifies(row, t, stride_at(position))) begin
            qualifying.push_back(position);
          end
        end
        if (qualifying.size() == positions.size() && qualifying[0] == first && qualifying[1] == second) begin
          zone = pick_zone(-1, -1);
          for (int line = 0; line < 64; line++) begin
            if (line_state(row, line) == 1) begin
              push_demand(lane, line_of(zone, line), 1'b0);
            end
          end
          test = line_of(zone, t);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Every pair of first and second qualifying stride, alone and with the nearest third that fits: the lines are
  // marked accessed with candidates off, then one demand per zone at t with candidates on.
  task automatic check_stride_choice();
    logic [39:0] test;
    logic [39:0] tests [$];
    int          lane;
    lane = 0;
    for (int s = 0; s < SLICES; s++) begin
      set_ctrl(s, 32'h0);
    end
    for (int first = 0; first < 32; first++) begin
      for (int second = first + 1; second < 32; second++) begin
        if (add_stride_zone(first, second, -1, lane, test)) begin
          tests.push_back(test);
          lane = (lane + 1) % LANES;
        end
        for (int third = second + 1; third < 32; third++) begin
          if (add_stride_zone(first, second, third, lane, test)) begin
            tests.push_back(test);
            lane = (lane + 1) % LANES;
            break;
          end
        end
      end
    end
    drain(40);
    for (int s = 0; s < SLICES; s++) begin
      set_ctrl(s, 32'h1);
    end
    // one lookup a cycle, so no channel queue fills and every candidate is seen
    foreach (tests[i]) begin
      push_demand(0, tests[i], 1'b0);
    end
    note($sformatf("stride choice: %0d zones with a chosen first and second stride", tests.size()));
    drain(60);
    final_check(1'b0, 1'b1, 1'b0);
  endtask

  // R4: two zones in opposite banks of one slice, one idle cycle, then alternating arrivals on one lane
  task automatic run_bank_alternate();
    logic [31:0] lookups_before;
    logic [31:0] lookups_after;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    longint first_cycle;
    longint last_cycle;
    longint rate;
    int count;
    watchdog_cycles = 60000;
    open_ports(32);
    load_case("bank_alternate");
    drain(60);
    count = accepted.size();
    first_cycle = NEVER;
    last_cycle = 0;
    foreach (accepted[i]) begin
      if (accepted[i].index == 1) begin
        first_cycle = accepted[i].cycle;
      end
      if (accepted[i].cycle > last_cycle) begin
        last_cycle = accepted[i].cycle;
      end
    end
    rate = kilo_rate(count - 2, first_cycle, last_cycle);
    note($sformatf("bank_alternate: %0d demands after the idle cycle in %0d cycles, %0d per 1000 cycles", count - 1,
                   last_cycle - first_cycle + 1, rate));
    if (rate < 950) begin
      fail($sformatf("alternating banks took %0d demands per 1000 cycles on one slice, one lookup per cycle needed",
                     rate));
    end
    final_check(1'b1, 1'b0, 1'b0);
    check_info_hits();

    for (int s = 0; s < SLICES; s++) begin
      reg_read(s, REG_LOOKUPS, lookups_before);
      reg_read(s, REG_HITS, hits_before);
      for (int bank = 0; bank < 2; bank++) begin
        queue_bursts(s, bank);
      end
      reg_read(s, REG_LOOKUPS, lookups_after);
      reg_read(s, REG_HITS, hits_after);
      if (lookups_after - lookups_before != 32'(8 * 29) || hits_after != hits_before) begin
        fail($sformatf("slice %0d: %0d lookups and %0d hits for %0d demands to new zones", s,
                       lookups_after - lookups_before, hits_after - hits_before, 8 * 29));
      end
    end
    drain(60);
    final_check(1'b0, 1'b1, 1'b0);
  endtask

  // Bursts into one bank from its full pool. The four lanes start together, so each is granted BANK_CREDITS / 4
  // demands, four grants a cycle, and fills its two-entry skid before dmd_ready falls. Each round adds 29 demands
  // to the bank, so four rounds start the burst at each position modulo four in the bank queue, and the wrap of
  // the queue meets three and four writes in one cycle. Every demand is the first of its zone, so every lookup
  // misses, and a queue entry lost and replaced by an older one shows as a hit.
  task automatic queue_bursts(input int target, input int bank);
    int taken_first;
    longint burst_from;
    for (int round = 0; round < 4; round++) begin
      burst_from = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < (lane == round ? 8 : 7); i++) begin
          push_demand(lane, line_of(pick_zone(target, bank), 32), 1'b0);
        end
      end
      wait_lanes_empty(2000);
      for (int lane = 0; lane < LANES; lane++) begin
        taken_first = accepted_before_refusal(lane, burst_from);
        if (taken_first < BANK_CREDITS / LANES + 2) begin
          fail($sformatf("slice %0d bank %0d: lane %0d was refused after %0d demands from a full pool, %0d expected",
                         target, bank, lane, taken_first, BANK_CREDITS / LANES + 2));
        end
      end
      core_cycles(100);
    end
  endtask

  // R3: four lanes on one hot zone of one bank, each lane served within a bounded wait; then mixed traffic at four
  logic [31:0] status_read;
  bit          status_done;
  int          status_peak [2];

  task automatic run_hot_zone();
    int hot_slice;
    int taken_first;
    longint hot_count;
    longint hot_from;
    longint hot_to;
    longint mixed_from;
    longint mixed_to;
    longint lane_end;
    longint rate;
    watchdog_cycles = 30000;
    open_ports(32);
    load_case("hot_zone");
    hot_count = info_value("hot_demands_per_lane");
    add_mixed(8, 0, 40);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_watch_below[lane] = int'(hot_count);
    end
    wait_watch = 1'b1;

    // bank queues of the hot slice never hold more than the bank's credits
    hot_slice = slice_of(zone_of(lane_queue[0][0].line));
    status_done = 1'b0;
    status_peak = '{0, 0};
    fork
      begin
        while (!lanes_empty()) begin
          reg_read(hot_slice, REG_STATUS, status_read);
          for (int bank = 0; bank < 2; bank++) begin
            if (int'(status_read[8*bank+8 +: 5]) > BANK_CREDITS) begin
              fail($sformatf("slice %0d holds %0d demands of bank %0d, %0d credits", hot_slice,
                             status_read[8*bank+8 +: 5], bank, BANK_CREDITS));
            end
            if (int'(status_read[8*bank+8 +: 5]) > status_peak[bank]) begin
              status_peak[bank] = int'(status_read[8*bank+8 +: 5]);
            end
          end
        end
        status_done = 1'b1;
      end
    join_none
    drain(100);
    while (!status_done) begin
      @(posedge ring_clk);
    end
    note($sformatf("slice %0d: at most %0d and %0d demands held in banks 0 and 1", hot_slice, status_peak[0],
                   status_peak[1]));

    // The hot pool is full when the lanes start together, so each lane is granted BANK_CREDITS / LANES
    // demands, four grants a cycle, and then fills its two-entry skid before dmd_ready falls.
    for (int lane = 0; lane < LANES; lane++) begin
      taken_first = accepted_before_refusal(lane, accepted[0].cycle);
      note($sformatf("lane %0d: %0d demands taken before its first refusal", lane, taken_first));
      if (taken_first < BANK_CREDITS / LANES + 2) begin
        fail($sformatf("lane %0d was refused after %0d demands from a full pool of %0d credits, %0d expected", lane,
                       taken_first, BANK_CREDITS, BANK_CREDITS / LANES + 2));
      end
    end

    hot_from = accepted[0].cycle + 40;
    hot_to = NEVER;
    mixed_from = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_end = lane_nth_accept(lane, int'(hot_count));
      if (lane_end < hot_to) begin
        hot_to = lane_end;
      end
      if (lane_end > mixed_from) begin
        mixed_from = lane_end;
      end
      note($sformatf("lane %0d: longest wait %0d cycles on the hot zone", lane, lane_max_wait[lane]));
      if (lane_max_wait[lane] > 16) begin
        fail($sformatf("lane %0d waited %0d cycles on the hot zone, 16 allowed", lane, lane_max_wait[lane]));
      end
    end
    rate = kilo_rate(accepted_between(hot_from, hot_to), hot_from, hot_to);
    note($sformatf("hot zone intake %0d per 1000 cycles", rate));
    if (rate < 450 || rate > 550) begin
      fail($sformatf("hot zone intake %0d per 1000 cycles, one bank should take about 500", rate));
    end
    mixed_from = mixed_from + 40;
    mixed_to = first_lane_end();
    rate = kilo_rate(accepted_between(mixed_from, mixed_to), mixed_from, mixed_to);
    note($sformatf("mixed intake %0d per 1000 cycles over %0d cycles", rate, mixed_to - mixed_from));
    report_refusals(mixed_from, mixed_to, "mixed window");
    if (mixed_to - mixed_from < 100 || rate < 3900) begin
      fail($sformatf("mixed traffic after the hot zone took %0d demands per 1000 cycles over %0d cycles", rate,
                     mixed_to - mixed_from));
    end
    final_check(1'b1, 1'b1, 1'b0);
  endtask

  // All eight ports in one cycle: first held by a limit of 1 and released by credits returned together,
  // then held by occupancy above the high mark and released together.
  task automatic run_peak();
    int values [CHANNELS];
    int run_length;
    int longest;
    int all_cycles;
    watchdog_cycles = 30000;
    for (int c = 0; c < CHANNELS; c++) begin
      set_chan_cfg(c, 1, 8, 12);
      credit_hold[c] = 1'b1;
    end
    add_mixed(4, 0, 24);
    wait_lanes_empty(20000);
    core_cycles(100);
    for (int c = 0; c < CHANNELS; c++) begin
      if (outstanding[c] != 1) begin
        fail($sformatf("channel %0d has %0d outstanding against a limit of 1", c, outstanding[c]));
      end
    end
    @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      credit_hold[c] = 1'b0;
    end
    all_cycles = 0;
    repeat (30) begin
      @(posedge core_clk);
      if (pf_valid == 8'hff) begin
        all_cycles++;
      end
    end
    note($sformatf("credits returned together: %0d cycles with all eight ports issuing", all_cycles));
    if (all_cycles == 0) begin
      fail("no cycle with all eight ports issuing after the credits came back together");
    end

    for (int c = 0; c < CHANNELS; c++) begin
      values[c] = 15;
    end
    set_all_occ(values);
    for (int c = 0; c < CHANNELS; c++) begin
      credit_base[c] = 8;
      set_chan_cfg(c, 32, 8, 12);
    end
    add_mixed(4, 24, 24);
    wait_lanes_empty(20000);
    core_cycles(60);
    for (int c = 0; c < CHANNELS; c++) begin
      values[c] = 0;
    end
    set_all_occ(values);
    longest = 0;
    run_length = 0;
    all_cycles = 0;
    repeat (30) begin
      @(posedge core_clk);
      if (pf_valid == 8'hff) begin
        all_cycles++;
        run_length++;
        if (run_length > longest) begin
          longest = run_length;
        end
      end else begin
        run_length = 0;
      end
    end
    note($sformatf("occupancy dropped together: %0d cycles with all eight ports issuing, %0d in a row", all_cycles,
                   longest));
    if (all_cycles == 0) begin
      fail("no cycle with all eight ports issuing after the occupancy fell on every channel");
    end
    drain(100);
    final_check(1'b0, 1'b1, 1'b1);
  endtask

  // R1, R2: core reset alone in mid-traffic with prefetches outstanding and a ring access in flight
  task automatic run_core_reset();
    int late [CHANNELS];
    longint pass_trip;
    longint slice_trip;
    logic [33:0] zone_x;
    logic [33:0] zone_y;
    logic [33:0] zone_z;
    logic [33:0] zone;
    int offsets [3] = '{2, 4, 6};
    int count;
    int first_epoch;
    watchdog_cycles = 80000;
    open_ports(32);
    measure_trip(9, pass_trip);
    measure_trip(3, slice_trip);
    note($sformatf("ring trips: %0d cycles past every node, %0d to slice 3", pass_trip, slice_trip));

    // Each node's last access before the reset is a CTRL write, which must not be repeated after it.
    for (int s = 0; s < SLICES; s++) begin
      set_ctrl(s, 32'h0000_0081);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      credit_base[c] = 2000;
    end
    add_mixed(8, 0, 48);
    core_cycles(300);

    // reset while slice 3 handles a read
    inflight_done = 1'b0;
    fork
      begin
        ring_access(3, REG_LOOKUPS, 1'b0, 32'h0, inflight_data, inflight_ack, inflight_error, inflight_lost);
        inflight_done = 1'b1;
      end
    join_none
    ring_cycles(int'(pass_trip * 45 / 100 + (slice_trip - pass_trip) / 2));
    core_reset_begin(late);
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d: %0d prefetches outstanding at reset", c, late[c]));
    end
    while (!inflight_done) begin
      @(posedge ring_clk);
    end
    note($sformatf("ring access caught by the reset came back with error %0b", inflight_error));

    // during reset
    expect_error(5, REG_CTRL, 1'b0, "slice read during core reset");
    expect_error(TOP_NODE, REG_CHAN_CFG + 2, 1'b1, "top write during core reset");
    reg_read(11, 3, inflight_data);
    for (int c = 4; c < CHANNELS; c++) begin
      raw_credits[c] = late[c];
      late[c] = 0;
    end
    core_cycles(60);
    core_reset_end();

    // after reset: ports closed, counts from zero, late returns only set the error bit
    core_cycles(20);
    for (int c = 0; c < 4; c++) begin
      raw_credits[c] = late[c];
      sticky_expect[c] = late[c] != 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      credit_base[c] = 30;
    end
    wait_tags_cleared(0, SLICES - 1);
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(s, REG_CTRL, 32'h1, "CTRL after core reset");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(TOP_NODE, REG_CHAN_CFG + c, CHAN_CFG_RESET, "CHAN_CFG after core reset");
      expect_reg(TOP_NODE, REG_CHAN_STAT + c, {23'h0, sticky_expect[c], 8'h0}, "CHAN_STAT after late returns");
    end
    for (int c = 0; c < 4; c++) begin
      if (sticky_expect[c]) begin
        reg_write(TOP_NODE, REG_CHAN_STAT + c, 32'h0000_0100);
        sticky_expect[c] = 1'b0;
        expect_reg(TOP_NODE, REG_CHAN_STAT + c, 32'h0, "CHAN_STAT after clearing its error bit");
      end
    end
    open_ports(32);

    // limit lowered mid-traffic
    add_mixed(8, 0, 32);
    core_cycles(150);
    note($sformatf("channel 3: %0d outstanding when its limit drops to 2", outstanding[3]));
    set_chan_cfg(3, 2, 8, 12);
    max_outstanding[3] = outstanding[3];
    core_cycles(400);
    set_chan_cfg(3, 32, 8, 12);
    drain(100);

    // spurious return
    raw_credits[5] = 1;
    sticky_expect[5] = 1'b1;
    core_cycles(10);
    final_check(1'b0, 1'b1, 1'b1);
    reg_write(TOP_NODE, REG_CHAN_STAT + 5, 32'h0000_0100);
    sticky_expect[5] = 1'b0;
    expect_reg(TOP_NODE, REG_CHAN_STAT + 5, 32'h0, "CHAN_STAT after clearing its error bit");

    // a miss cut by reset, then a hit to its zone: no history of another zone may show
    zone_x = pick_zone(-1, -1);
    zone_y = '0;
    zone_z = '0;
    count = 0;
    for (int tries = 0; tries < 200000 && count < 2; tries++) begin
      zone = 34'(random_next());
      if (zone[33:10] != 0 && set_key(zone) == set_key(zone_x) && zone != zone_x) begin
        if (count == 0) begin
          zone_y = zone;
        end else begin
          zone_z = zone;
        end
        model_zone[zone] = 1'b1;
        count++;
      end
    end
    if (count < 2) begin
      fail("no three zones of one set found");
    end
    first_epoch = epoch;
    for (int round = 0; round < 3; round++) begin
      push_demand(0, line_of(zone_x, 40), 1'b0);
      push_demand(0, line_of(zone_x, 41), 1'b0);
      push_demand(0, line_of(zone_y, 10), 1'b0);
      push_demand(0, line_of(zone_y, 11), 1'b0);
      wait_lanes_empty(2000);
      core_cycles(40);
      count = accepted.size();
      push_demand(0, line_of(zone_z, 42), 1'b0);
      while (accepted.size() == count) begin
        @(posedge core_clk);
      end
      core_cycles(offsets[round]);
      core_reset_begin(late);
      core_cycles(30);
      core_reset_end();
      wait_tags_cleared(slice_of(zone_x), slice_of(zone_x));
      open_ports(32);
      push_demand(0, line_of(zone_z, 42), 1'b0);
      push_demand(0, line_of(zone_x, 42), 1'b0);
      push_demand(0, line_of(zone_y, 12), 1'b0);
      push_demand(0, line_of(zone_z, 43), 1'b0);
      drain(60);
    end
    final_check(1'b0, 1'b1, 1'b1);
    for (int ep = 1; ep < epoch; ep++) begin
      check_epoch_subset(ep);
    end

    for (int node = 0; node <= TOP_NODE; node++) begin
      check_settle(node);
    end
  endtask

  // A node raises no request for seven ring cycles after it sees its core domain leave reset. After each of a
  // series of equal core resets the access reaches the node one ring cycle later than before, from the edge of
  // the release on, until the node performs it instead of refusing it. That access arrived at most a cycle after
  // the node saw the reset end, so it must come back at least five ring cycles later than at a settled node
  // (seven, less a cycle of the step and a cycle for where the seven are counted from).
  localparam int SETTLE_HOLD = 26;             // ring cycles of core reset, longer than a flit takes to any node
  int settle_late [CHANNELS];

  //
  // Demands for the slice wait at two lanes through each reset. No demand reaches a slice before it has
  // cleared its tags and returned its credits, so the STATUS read performed in the tag clear must show both
  // bank queues empty.
  task automatic check_settle(input int node);
    longint settled_trip;
    int travel;
    logic [31:0] data;
    logic [33:0] zones [2];
    bit ack;
    bit error;
    bit lost;
    measure_trip(node, settled_trip);
    if (node != TOP_NODE) begin
      zones[0] = pick_zone(node, 0);
      zones[1] = pick_zone(node, 1);
    end
    // ring edges from sending a flit to the node taking it: pin register, node 8, three a slice, slice pin register
    travel = (node == TOP_NODE) ? 2 : 3 * node + 4;
    for (int step = 0; step < 12; step++) begin
      @(posedge ring_clk);
      fork
        begin
          core_reset_begin(settle_late);
          if (node != TOP_NODE && lanes_empty()) begin
            push_demand(0, line_of(zones[0], step), 1'b0);
            push_demand(1, line_of(zones[1], step), 1'b0);
          end
          core_cycles(5 * SETTLE_HOLD - 7);
          core_reset_end();
        end
      join_none
      ring_cycles(SETTLE_HOLD - travel - 1 + step);
      ring_access(node, node == TOP_NODE ? REG_CHAN_CFG : REG_STATUS, 1'b0, 32'h0, data, ack, error, lost);
      while (core_rst_n !== 1'b1) begin
        @(posedge core_clk);
      end
      if (lost) begin
        return;
      end
      if (!error) begin
        note($sformatf("node %0d: performed %0d ring cycles after the core reset release, trip %0d, settled %0d",
                       node, step, ring_trip, settled_trip));
        if (step == 0) begin
          fail($sformatf("node %0d performed an access that reached it with the core reset release", node));
        end else if (ring_trip < settled_trip + 5) begin
          fail($sformatf("node %0d answered the first access after a core reset in %0d ring cycles, %0d when settled",
                         node, ring_trip, settled_trip));
        end
        if (node != TOP_NODE && data[0] !== 1'b0) begin
          fail($sformatf("slice %0d reported its tags cleared %0d ring cycles after a core reset", node, step));
        end else if (node != TOP_NODE && (data[12:8] != 0 || data[20:16] != 0)) begin
          fail($sformatf("slice %0d holds %0d and %0d demands in its bank queues during the tag clear", node,
                         data[12:8], data[20:16]));
        end
        return;
      end
    end
    fail($sformatf("node %0d refused every access within 12 ring cycles of a core reset release", node));
  endtask

  // Ring reset alone in mid-traffic with a ring access in flight; core traffic keeps running
  task automatic run_ring_reset();
    longint pass_trip;
    longint slice_trip;
    watchdog_cycles = 40000;
    open_ports(32);
    set_ctrl(2, 32'h0000_0081);
    set_chan_cfg(6, 31, 9, 13);
    measure_trip(9, pass_trip);
    measure_trip(5, slice_trip);
    add_mixed(8, 0, 48);
    core_cycles(200);

    inflight_done = 1'b0;
    fork
      begin
        ring_access(5, REG_HITS, 1'b0, 32'h0, inflight_data, inflight_ack, inflight_error, inflight_lost);
        inflight_done = 1'b1;
      end
    join_none
    ring_cycles(int'(pass_trip * 55 / 100 + (slice_trip - pass_trip) / 2));
    ring_abort = 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_cycles(12);
    while (!inflight_done) begin
      @(posedge ring_clk);
    end
    note($sformatf("ring access cut by the ring reset: came back %0b", !inflight_lost));
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_abort = 1'b0;

    // The release passes a two-flop synchronizer, so the access starts on the third ring edge after it.
    ring_cycles(1);
    expect_reg(5, REG_CTRL, 32'h0000_0001, "first access after ring reset");
    expect_reg(2, REG_CTRL, 32'h0000_0081, "slice register across ring reset");
    expect_reg(TOP_NODE, REG_CHAN_CFG + 6, {16'h0, 4'd13, 4'd9, 2'b00, 6'd31}, "top register across ring reset");
    drain(100);
    final_check(1'b0, 1'b1, 1'b1);

    check_ring_settle(TOP_NODE);
    check_ring_settle(0);
    check_ring_settle(1);
  endtask

  // Settle time after a ring reset. The synchronized ring reset reaches node 8 and the ring pin registers
  // through two flops, so they leave reset from the third ring edge after the release, and every slice node two
  // edges later (slice pin register and the slice's own). A flit sampled at the pins on the fourth edge reaches
  // node 8 on the fifth and slice s on the (3s + 7)th edge. A node raises its first request seven cycles after it
  // leaves reset, so the access comes back late by that difference, less a cycle for where the seven are counted
  // from. Nodes further along the ring see the flit after their settle time.
  task automatic check_ring_settle(input int node);
    longint settled_trip;
    int arrival;
    int leaves_reset;
    int bound;
    logic [31:0] data;
    bit ack;
    bit error;
    bit lost;
    measure_trip(node, settled_trip);
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_cycles(12);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_cycles(2);
    ring_access(node, node == TOP_NODE ? REG_CHAN_CFG : REG_ID, 1'b0, 32'h0, data, ack, error, lost);
    arrival = (node == TOP_NODE) ? 5 : 3 * node + 7;
    leaves_reset = (node == TOP_NODE) ? 3 : 5;
    bound = leaves_reset + 7 - arrival - 1;
    note($sformatf("node %0d: first access after a ring reset came back in %0d ring cycles, %0d when settled", node,
                   ring_trip, settled_trip));
    if (lost || error) begin
      fail($sformatf("node %0d lost or refused the access sampled on the fourth ring edge after a ring reset", node));
    end else if (ring_trip < settled_trip + bound) begin
      fail($sformatf("node %0d answered the first access after a ring reset in %0d ring cycles, at least %0d expected",
                     node, ring_trip, settled_trip + bound));
    end
  endtask

  // R6: one channel never returns credits while demands run at four per cycle
  task automatic run_chan_block();
    localparam int BLOCKED = 5;
    logic [31:0] data;
    longint from_cycle;
    longint to_cycle;
    longint rate;
    watchdog_cycles = 30000;
    for (int c = 0; c < CHANNELS; c++) begin
      set_chan_cfg(c, c == BLOCKED ? 2 : 32, 8, 12);
    end
    credit_hold[BLOCKED] = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      credit_base[c] = 6;
    end

    // Every line twice, so that open channels see about 0.4 candidates per cycle and never fill.
    from_cycle = cycle + 200;
    add_mixed(16, 0, 96, 2);
    wait_lanes_empty(20000);
    to_cycle = first_lane_end();
    rate = kilo_rate(accepted_between(from_cycle, to_cycle), from_cycle, to_cycle);
    note($sformatf("intake with channel %0d blocked: %0d per 1000 cycles over %0d cycles", BLOCKED, rate,
                   to_cycle - from_cycle));
    if (rate < 3960) begin
      fail($sformatf("intake fell to %0d per 1000 cycles with channel %0d blocked", rate, BLOCKED));
    end
    core_cycles(100);
    if (outstanding[BLOCKED] != 2) begin
      fail($sformatf("blocked channel has %0d outstanding against a limit of 2", outstanding[BLOCKED]));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(TOP_NODE, REG_CHAN_DROP + c, data);
      note($sformatf("CHAN_DROP[%0d] = %0d", c, data));
      if (c == BLOCKED && data == 0) begin
        fail("CHAN_DROP of the blocked channel did not count");
      end
      if (c != BLOCKED && data != 0) begin
        fail($sformatf("CHAN_DROP[%0d] counted %0d with only channel %0d blocked", c, data, BLOCKED));
      end
    end
    credit_hold[BLOCKED] = 1'b0;
    set_chan_cfg(BLOCKED, 32, 8, 12);
    drain(100);
    final_check(1'b0, 1'b1, 1'b1);
  endtask

  // R7: one slice at a lookup per cycle with two candidates per lookup, more than its candidate lanes drain
  task automatic run_cand_full();
    logic [33:0] zones_closed [16];
    logic [33:0] zones_open [16];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] lookups_now;
    logic [31:0] chan_drop_before [CHANNELS];
    logic [31:0] data;
    longint burst_from;
    longint burst_to;
    longint probe_from;
    longint rate;
    int target_accepted;
    count_map_t seen;
    count_map_t expected;
    count_map_t scratch;
    accept_t demands [$];
    model_result_t result;
    int total;
    logic [127:0] row;
    watchdog_cycles = 200000;
    for (int c = 0; c < CHANNELS; c++) begin
      credit_base[c] = 6;
      credit_spread = 4;
    end
    // ports closed: staging and channel queues full, on every slice in turn
    for (int target = 0; target < SLICES; target++) begin
      for (int j = 0; j < 16; j++) begin
        zones_closed[j] = pick_zone(target, (j / 4) % 2);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        set_chan_cfg(c, 0, 8, 12);
      end
      set_ctrl(target, 32'h0);
      for (int t = 0; t < 32; t++) begin
        for (int j = 0; j < 16; j++) begin
          push_demand(j % 4, line_of(zones_closed[j], t), 1'b0);
        end
      end
      wait_lanes_empty(5000);
      core_cycles(40);
      set_ctrl(target, 32'h1);
      reg_read(target, REG_DROPPED, dropped_before);
      burst_from = cycle;
      for (int r = 0; r < 8; r++) begin
        for (int j = 0; j < 16; j++) begin
          push_demand(j % 4, line_of(zones_closed[j], 32), 1'b0);
        end
      end
      wait_lanes_empty(5000);
      burst_to = last_lane_start();
      rate = kilo_rate(accepted_between(burst_from + 24, burst_to), burst_from + 24, burst_to);
      note($sformatf("ports closed: slice %0d took %0d demands per 1000 cycles", target, rate));
      if (rate < 900) begin
        fail($sformatf("lookups fell to %0d per 1000 cycles with the ports closed", rate));
      end
      core_cycles(100);
      reg_read(target, REG_DROPPED, dropped_after);
      reg_read(target, REG_LOOKUPS, lookups_now);
      target_accepted = 0;
      foreach (accepted[i]) begin
        if (slice_of(zone_of(accepted[i].line)) == target) begin
          target_accepted++;
        end
      end
      note($sformatf("ports closed: DROPPED went from %0d to %0d", dropped_before, dropped_after));
      if (dropped_after == dropped_before) begin
        fail("DROPPED did not count with the candidate queue full");
      end
      if (lookups_now != 32'(target_accepted)) begin
        fail($sformatf("LOOKUPS %0d, %0d demands handed to slice %0d", lookups_now, target_accepted, target));
      end
      open_ports(32);
      drain(100);
    end

    // ports open, on every slice in turn
    for (int target = 0; target < SLICES; target++) begin
      // ports open: every queued line is issued, so the map of each zone is known from what was seen
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read(TOP_NODE, REG_CHAN_DROP + c, chan_drop_before[c]);
      end
      for (int j = 0; j < 16; j++) begin
        zones_open[j] = pick_zone(target, (j / 4) % 2);
      end
      set_ctrl(target, 32'h0);
      for (int t = 0; t < 32; t++) begin
        for (int j = 0; j < 16; j++) begin
          push_demand(j % 4, line_of(zones_open[j], t), 1'b0);
        end
      end
      wait_lanes_empty(5000);
      core_cycles(40);
      set_ctrl(target, 32'h1);
      reg_read(target, REG_DROPPED, dropped_before);
      burst_from = cycle;
      for (int r = 0; r < 8; r++) begin
        for (int j = 0; j < 16; j++) begin
          push_demand(j % 4, line_of(zones_open[j], 32), 1'b0);
        end
      end
      wait_lanes_empty(5000);
      burst_to = last_lane_start();
      rate = kilo_rate(accepted_between(burst_from + 24, burst_to), burst_from + 24, burst_to);
      note($sformatf("ports open: slice %0d took %0d demands per 1000 cycles", target, rate));
      if (rate < 900) begin
        fail($sformatf("lookups fell to %0d per 1000 cycles with the candidate queue full", rate));
      end
      drain(100);
      reg_read(target, REG_DROPPED, dropped_after);
      note($sformatf("ports open: DROPPED went from %0d to %0d", dropped_before, dropped_after));
      if (dropped_after == dropped_before) begin
        fail("DROPPED did not count with the candidate queue full and the ports open");
      end
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read(TOP_NODE, REG_CHAN_DROP + c, data);
        if (data != chan_drop_before[c]) begin
          fail($sformatf("CHAN_DROP[%0d] counted with the ports open, so the map of the zones is unknown", c));
        end
      end

      // map of the open-port zones: demanded lines accessed, issued lines prefetched, every other line untouched
      start_rows.delete();
      for (int j = 0; j < 16; j++) begin
        start_rows[zones_open[j]] = '0;
      end
      foreach (issued[i]) begin
        if (start_rows.exists(zone_of(issued[i].line))) begin
          row = start_rows[zone_of(issued[i].line)];
          start_rows[zone_of(issued[i].line)] = set_state(row, int'(issued[i].line[5:0]), 2);
        end
      end
      foreach (accepted[i]) begin
        if (start_rows.exists(zone_of(accepted[i].line))) begin
          row = start_rows[zone_of(accepted[i].line)];
          start_rows[zone_of(accepted[i].line)] = set_state(row, int'(accepted[i].line[5:0]), 1);
        end
      end

      // slow probes: the lines dropped in the burst must still qualify
      probe_from = cycle;
      for (int r = 0; r < 8; r++) begin
        for (int j = 0; j < 16; j += 4) begin
          for (int lane = 0; lane < LANES; lane++) begin
            push_demand(lane, line_of(zones_open[j + lane], 32), 1'b0);
          end
          wait_lanes_empty(1000);
          core_cycles(12);
        end
      end
      drain(100);
      select_demands(epoch, 1, probe_from, NEVER, demands);
      select_issued(epoch, 1, probe_from, NEVER, seen, total);
      scratch = seen;
      replay(demands, 1'b1, scratch, expected, result);
      if (result.unexplained != 0) begin
        fail($sformatf("%0d probe prefetches that no lookup explains", result.unexplained));
      end
      for (int s = 0; s < SLICES; s++) begin
        if (result.dropped[s] != 0) begin
          fail($sformatf("probes: %0d lines that the map should hold untouched were not prefetched", result.dropped[s]));
        end
      end
      compare_lines(seen, expected, 1'b1, "probes after the candidate queue filled");
      note($sformatf("probes: %0d demands, %0d prefetches as the map of the queued lines predicts", demands.size(),
                     total));
      start_rows.delete();
    end
    final_check(1'b0, 1'b0, 1'b0);
    check_epoch_subset(epoch);
  endtask

  // Register map: reset values, read and write, unmapped indexes, other nodes, access during traffic
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] previous [SLICES];
    bit ack;
    bit error;
    bit lost;
    logic [33:0] zone;
    int handed [SLICES];
    watchdog_cycles = 120000;
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(s, REG_CTRL, 32'h1, "CTRL at reset");
      expect_reg(s, REG_STATUS, 32'h1, "STATUS when idle");
      expect_reg(s, REG_LOOKUPS, 32'h0, "LOOKUPS at reset");
      expect_reg(s, REG_HITS, 32'h0, "HITS at reset");
      expect_reg(s, REG_CANDIDATES, 32'h0, "CANDIDATES at reset");
      expect_reg(s, REG_DROPPED, 32'h0, "DROPPED at reset");
      expect_reg(s, REG_ID, {16'h0, 8'(QUEUE_DEPTH), 5'h0, 3'(s)}, "ID");
      expect_error(s, 7, 1'b0, "unmapped slice index");
      expect_error(s, 31, 1'b1, "unmapped slice index");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expect_reg(TOP_NODE, REG_CHAN_CFG + c, CHAN_CFG_RESET, "CHAN_CFG at reset");
      expect_reg(TOP_NODE, REG_CHAN_STAT + c, 32'h0, "CHAN_STAT at reset");
      expect_reg(TOP_NODE, REG_CHAN_DROP + c, 32'h0, "CHAN_DROP at reset");
    end
    expect_error(TOP_NODE, 24, 1'b0, "unmapped top index");
    expect_error(TOP_NODE, 31, 1'b1, "unmapped top index");

    // writes
    for (int s = 0; s < SLICES; s++) begin
      set_ctrl(s, 32'hffff_ffff);
      expect_reg(s, REG_CTRL, 32'h81, "CTRL after writing all ones");
      set_ctrl(s, 32'h80);
      expect_reg(s, REG_CTRL, 32'h80, "CTRL spare bit alone");
      set_ctrl(s, 32'h1);
      expect_reg(s, REG_CTRL, 32'h1, "CTRL back to its reset value");
    end
    // Writes to every other index carry cand_en 0 and the spare bit, so a stray CTRL write shows.
    for (int s = 0; s < SLICES; s++) begin
      for (int index = 1; index < 32; index += (index < 8 ? 1 : 8)) begin
        ring_access(s, index, 1'b1, 32'hffff_fffe, data, ack, error, lost);
        if (!lost && error !== (index > REG_ID)) begin
          fail($sformatf("write of node %0d index %0d answered with error %0b", s, index, error));
        end
      end
      expect_reg(s, REG_CTRL, 32'h1, "CTRL after writes to every other index");
    end
    for (int s = 0; s < SLICES; s += 5) begin
      ring_access(s, REG_LOOKUPS, 1'b1, 32'h1234_5678, data, ack, error, lost);
      ring_access(s, REG_ID, 1'b1, 32'hffff_ffff, data, ack, error, lost);
      expect_reg(s, REG_LOOKUPS, 32'h0, "LOOKUPS after a write");
      expect_reg(s, REG_ID, {16'h0, 8'(QUEUE_DEPTH), 5'h0, 3'(s)}, "ID after a write");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      limit_check[c] = 63;
      throttle_from[c] = NEVER;
      reg_write(TOP_NODE, REG_CHAN_CFG + c, 32'hffff_ffff);
      low_mark[c] = 15;
      high_mark[c] = 15;
      throttle_from[c] = cycle + THROTTLE_SETTLE;
      expect_reg(TOP_NODE, REG_CHAN_CFG + c, 32'h0000_ff3f, "CHAN_CFG after writing all ones");
      set_chan_cfg(c, c + 1, c, 15 - c);
      expect_reg(TOP_NODE, REG_CHAN_CFG + c, {16'h0, 4'(15 - c), 4'(c), 2'b00, 6'(c + 1)}, "CHAN_CFG");
      ring_access(TOP_NODE, REG_CHAN_STAT + c, 1'b1, 32'hffff_ffff, data, ack, error, lost);
      expect_reg(TOP_NODE, REG_CHAN_STAT + c, 32'h0, "CHAN_STAT after writing all ones");
      ring_access(TOP_NODE, REG_CHAN_DROP + c, 1'b1, 32'hffff_ffff, data, ack, error, lost);
      expect_reg(TOP_NODE, REG_CHAN_DROP + c, 32'h0, "CHAN_DROP after a write");
    end
    for (int node = 9; node < 16; node++) begin
      ring_access(node, node + 3, node % 2, 32'hc0de_0000 | node, data, ack, error, lost);
    end

    // flits already answered pass every node untouched and perform nothing
    for (int node = 0; node <= TOP_NODE; node++) begin
      ring_access(node, REG_CTRL, 1'b1, 32'h0000_0000, data, ack, error, lost, 1'b1, node % 2);
      ring_access(node, REG_CTRL, 1'b0, 32'hacc0_0000 | node, data, ack, error, lost, 1'b1, (node + 1) % 2);
      ring_access(node, REG_CTRL, 1'b1, 32'h0000_0080, data, ack, error, lost, 1'b1, 1'b0);
    end
    for (int s = 0; s < SLICES; s++) begin
      expect_reg(s, REG_CTRL, 32'h1, "CTRL after answered flits passed");
    end
    for (int c = 0; c < 3; c++) begin
      expect_reg(TOP_NODE, REG_CHAN_CFG + c, {16'h0, 4'(15 - c), 4'(c), 2'b00, 6'(c + 1)},
                 "CHAN_CFG after answered flits passed");
    end
    open_ports(32);

    // accesses during traffic
    add_mixed(8, 0, 40);
    for (int s = 0; s < SLICES; s++) begin
      previous[s] = 0;
    end
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        reg_read(s, REG_LOOKUPS, data);
        for (int i = 0; i < SLICES; i++) begin
          handed[i] = 0;
        end
        foreach (accepted[i]) begin
          handed[slice_of(zone_of(accepted[i].line))]++;
        end
        if (data < previous[s] || data > 32'(handed[s])) begin
          fail($sformatf("LOOKUPS of slice %0d read %0d during traffic, before %0d, %0d demands handed over", s,
                         data, previous[s], handed[s]));
        end
        previous[s] = data;
        set_ctrl(s, round == 0 ? 32'h81 : 32'h01);
      end
    end
    drain(100);

    // candidate enable off: lookups only mark their line accessed
    zone = pick_zone(6, 0);
    set_ctrl(6, 32'h0);
    for (int t = 0; t < 4; t++) begin
      push_demand(1, line_of(zone, t), 1'b0);
    end
    drain(40);
    set_ctrl(6, 32'h1);
    push_demand(1, line_of(zone, 4), 1'b0);
    drain(40);
    final_check(1'b0, 1'b1, 1'b1);
  endtask

  // Occupancy throttle at each side of both marks, for two mark settings per channel, then the outstanding limit
  task automatic run_throttle();
    int lows [CHANNELS] = '{4, 7, 0, 10, 1, 6, 3, 12};
    int highs [CHANNELS] = '{8, 7, 3, 14, 1, 12, 9, 14};
    int values [CHANNELS];
    int blocked [CHANNELS];
    int category;
    int low;
    int high;
    logic [31:0] data;
    watchdog_cycles = 60000;
    for (int c = 0; c < CHANNELS; c++) begin
      credit_base[c] = 4;
      credit_spread = 4;
      blocked[c] = 15;
    end
    for (int setting = 0; setting < 2; setting++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        set_chan_cfg(c, 63, lows[(c + 3 * setting) % CHANNELS], highs[(c + 3 * setting) % CHANNELS]);
      end
      add_mixed(16, 0, 36);
      core_cycles(100);
      for (category = 0; category < 5; category++) begin
        set_all_occ(blocked);
        core_cycles(40);
        for (int c = 0; c < CHANNELS; c++) begin
          low = low_mark[c];
          high = high_mark[c];
          case (category)
            0: values[c] = low > 0 ? low - 1 : low;
            1: values[c] = low;
            2: values[c] = (low + high) / 2;
            3: values[c] = high;
            default: values[c] = high + 1;
          endcase
        end
        set_all_occ(values);
        core_cycles(THROTTLE_SETTLE);
        clear_phase_counts();
        core_cycles(60);
        for (int c = 0; c < CHANNELS; c++) begin
          if (values[c] < low_mark[c] && phase_pairs[c] == 0) begin
            fail($sformatf("channel %0d never issued in two cycles in a row below its low mark", c));
          end
          if (values[c] >= low_mark[c] && values[c] <= high_mark[c] && phase_issues[c] < 3) begin
            fail($sformatf("channel %0d issued %0d times in 60 cycles between its marks", c, phase_issues[c]));
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        values[c] = 0;
      end
      set_all_occ(values);
      drain(60);
    end

    // outstanding limit
    for (int c = 0; c < CHANNELS; c++) begin
      set_chan_cfg(c, 3, 8, 12);
      credit_hold[c] = 1'b1;
    end
    add_mixed(8, 0, 30);
    wait_lanes_empty(10000);
    core_cycles(100);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(TOP_NODE, REG_CHAN_STAT + c, data);
      if (outstanding[c] != 3 || data != 32'h3) begin
        fail($sformatf("channel %0d: %0d outstanding seen, CHAN_STAT %08h, limit 3", c, outstanding[c], data));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      credit_hold[c] = 1'b0;
    end
    open_ports(63);
    drain(100);
    final_check(1'b0, 1'b1, 1'b1);
  endtask

  // BENCH STATE AT TIME ZERO
  // The netlist runs start every variable without an initial value anywhere, so each is set here.
  initial begin
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    core_low_edges = 0;
    ring_low_edges = 0;
    core_release_cycle = 0;
    random_state = 64'h2545_f491_4f6c_dd1d;
    credit_spread = 8;
    wait_watch = 1'b0;
    epoch = 1;
    ring_waiting = 1'b0;
    ring_got = 1'b0;
    ring_abort = 1'b0;
    ring_sent_cycle = 0;
    ring_trip = 0;
    inflight_done = 1'b0;
    expected_file_total = 0;
    status_read = '0;
    status_done = 1'b0;
    status_peak = '{0, 0};
    inflight_ack = 1'b0;
    inflight_error = 1'b0;
    inflight_lost = 1'b0;
    inflight_data = '0;
    ring_got_write = 1'b0;
    ring_got_ack = 1'b0;
    ring_got_error = 1'b0;
    ring_got_addr = '0;
    ring_got_data = '0;
    lookups_total = 0;
    hits_total = 0;
    candidates_total = 0;
    dropped_total = 0;
    chan_drop_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      lookups_read[s] = '0;
      hits_read[s] = '0;
      candidates_read[s] = '0;
      dropped_read[s] = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      chan_stat_read[c] = '0;
      chan_drop_read[c] = '0;
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s, core period %0.3f ns", test_name, core_period_ns));
    power_on();
    case (test_name)
      "workload":       run_workload();
      "latency":        run_latency();
      "peak":           run_peak();
      "core_reset":     run_core_reset();
      "ring_reset":     run_ring_reset();
      "hot_zone":       run_hot_zone();
      "bank_alternate": run_bank_alternate();
      "chan_block":     run_chan_block();
      "cand_full":      run_cand_full();
      "registers":      run_registers();
      "strides":        run_strides();
      "throttle":       run_throttle();
      default:          fail({"unknown test ", test_name});
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
