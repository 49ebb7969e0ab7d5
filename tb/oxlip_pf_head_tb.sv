module oxlip_pf_head_tb;
  import pf_tb_ref::*;

  localparam int LANES = 4;
  localparam int SLICES = 8;
  localparam int CHANNELS = 8;
  localparam int TOP_NODE = 8;
  localparam int REG_STATUS = 1;
  localparam int REG_CHAN_CFG = 0;
  localparam int CORE_RESET_REACH = 4;        // core edges from core_rst_n falling to dmd_ready and pf_valid at 0
  localparam int RING_TIMEOUT = 400;          // ring cycles
  localparam int FLOOD_CYCLES = 80;
  localparam int STARVED_RUN = 12;            // single transfers in lane order that end the flood
  localparam int ROUNDS = 13;
  localparam int ROUND_CYCLES = 200;
  localparam int CREDIT_DELAY = 12;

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
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL head_lane at cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // REFERENCE MAP ROWS
  // Every zone of the run has a set of its own, so a zone's first lookup misses and every later one hits.
  logic [127:0] model_row [logic [33:0]];
  int           expected [logic [39:0]];
  int           seen [logic [39:0]];

  function automatic void model_lookup(input logic [39:0] line);
    logic [33:0] zone;
    logic [127:0] row;
    int found [2];
    int count;
    int offset;
    zone = zone_of(line);
    offset = int'(line[5:0]);
    row = model_row.exists(zone) ? model_row[zone] : '0;
    count = nearest_two(row, offset, found);
    row = set_state(row, offset, 1);
    for (int n = 0; n < count; n++) begin
      row = set_state(row, found[n], 2);
      if (expected.exists({zone, 6'(found[n])})) begin
        expected[{zone, 6'(found[n])}]++;
      end else begin
        expected[{zone, 6'(found[n])}] = 1;
      end
    end
    model_row[zone] = row;
  endfunction

  // DEMAND LANES
  typedef struct {
    int     lane;
    longint cycle;
  } transfer_t;

  logic [39:0]      lane_queue [LANES][$];
  bit               flood [LANES];
  logic [39:0]      flood_line;
  bit               stopping = 1'b0;
  bit               model_on_transfer = 1'b1;
  transfer_t        transfers [$];
  transfer_t        rises [$];                // dmd_ready rising with nothing offered
  logic [LANES-1:0] ready_before = '0;
  bit               checks_on = 1'b0;

  // PREFETCH PORTS
  longint credit_due [CHANNELS][$];
  int     issued_total = 0;

  // CORE-SIDE MONITOR AND DRIVERS
  always @(posedge core_clk) begin
    bit          taken;
    logic [39:0] line;

    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (checks_on && $isunknown(dmd_ready[lane])) begin
        fail($sformatf("dmd_ready[%0d] unknown", lane));
      end
      taken = checks_on && dmd_valid[lane] && dmd_ready[lane] === 1'b1;
      if (taken) begin
        line = lane_queue[lane].pop_front();
        if (dmd_addr[40*lane +: 40] !== line) begin
          fail("bench lane register out of step");
        end
        transfers.push_back('{lane: lane, cycle: cycle});
        if (model_on_transfer) begin
          model_lookup(line);
        end
        if (stopping) begin
          flood[lane] = 1'b0;
        end
      end
      if (checks_on && !dmd_valid[lane] && dmd_ready[lane] === 1'b1 && !ready_before[lane]) begin
        rises.push_back('{lane: lane, cycle: cycle});
      end
      ready_before[lane] = dmd_ready[lane] === 1'b1;
      if (lane_queue[lane].size() == 0 && flood[lane]) begin
        lane_queue[lane].push_back(flood_line);
      end
      if (!dmd_valid[lane] || taken) begin
        if (lane_queue[lane].size() != 0) begin
          dmd_valid[lane] <= 1'b1;
          dmd_addr[40*lane +: 40] <= lane_queue[lane][0];
        end else begin
          dmd_valid[lane] <= 1'b0;
        end
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if (checks_on && $isunknown(pf_valid[c])) begin
        fail($sformatf("pf_valid[%0d] unknown", c));
      end
      if (checks_on && pf_valid[c] === 1'b1) begin
        line = pf_addr[40*c +: 40];
        if ($isunknown(line) || chan_of(line) != c) begin
          fail($sformatf("prefetch %010h on channel %0d", line, c));
        end else if (seen.exists(line)) begin
          seen[line]++;
        end else begin
          seen[line] = 1;
        end
        issued_total++;
        credit_due[c].push_back(cycle + CREDIT_DELAY);
      end
      pf_credit[c] <= 1'b0;
      if (credit_due[c].size() != 0 && credit_due[c][0] <= cycle) begin
        pf_credit[c] <= 1'b1;
        void'(credit_due[c].pop_front());
      end
    end
  end

  // RING MASTER
  task automatic ring_access(input int node, input int index, input bit write, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_addr <= {4'(node), 5'(index)};
    ring_in_data <= wdata;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_write <= 1'b0;
    ring_in_addr <= '0;
    ring_in_data <= '0;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT);
    rdata = ring_out_data;
    error = 1'b1;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring access to node %0d index %0d never came back", node, index));
    end else if (ring_out_ack !== 1'b1 || ring_out_addr !== {4'(node), 5'(index)}) begin
      fail($sformatf("ring access to node %0d index %0d came back as node %0d index %0d ack %0b", node, index,
                     ring_out_addr[8:5], ring_out_addr[4:0], ring_out_ack));
    end else begin
      error = ring_out_error;
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic power_on();
    logic [31:0] data;
    bit          error;
    int          tries;
    core_cycles(48);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    checks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    for (int s = 0; s < SLICES; s++) begin
      tries = 0;
      do begin
        ring_access(s, REG_STATUS, 1'b0, 32'h0, data, error);
        tries++;
        if (tries > 40) begin
          fail($sformatf("slice %0d never reported its tags cleared", s));
          break;
        end
      end while (error || data[0] !== 1'b1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ring_access(TOP_NODE, REG_CHAN_CFG + c, 1'b1, 32'h0000_c808, data, error);
      if (error) begin
        fail($sformatf("CHAN_CFG[%0d] write answered with error", c));
      end
    end
    core_cycles(40);
  endtask

  // ZONES
  bit used_key [int];

  function automatic logic [33:0] pick_zone(input int want_slice, input int want_bank, input int seed);
    logic [33:0] zone;
    for (int step = 0; step < 100000; step++) begin
      zone = 34'h2_4000_0000 + 34'(seed * 4099 + step * 131);
      if (slice_of(zone) == want_slice && bank_of(zone) == want_bank && !used_key.exists(set_key(zone))) begin
        used_key[set_key(zone)] = 1'b1;
        return zone;
      end
    end
    fail("no free zone found");
    return '0;
  endfunction

  task automatic wait_lanes_idle(input int timeout);
    int waited;
    waited = 0;
    while (dmd_valid != 0 || lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() +
           lane_queue[3].size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("demands still offered after %0d cycles", timeout));
        return;
      end
    end
  endtask

  // HEAD LANE FROM GRANTS UNDER ONE CREDIT
  // All four lanes offer one line of zone Y, so its pool empties and then holds one credit at a time. Each
  // grant frees a skid entry that the lane refills at once, so transfers show the grants in order. Each lane
  // then stops after its next transfer, which leaves two demands in every skid. They drain one credit at a
  // time from the lane after the last transfer, and the last grant, with nothing else waiting, is on the
  // last transfer's lane.
  task automatic find_head(input logic [33:0] zone_y, output int head);
    int total;
    int first;
    int last_lane;
    int expect_lane;
    int rise_from;
    longint last_cycle;

    flood_line = {zone_y, 6'd0};
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      flood[lane] = 1'b1;
    end
    core_cycles(FLOOD_CYCLES);
    @(negedge core_clk);
    stopping = 1'b1;
    wait_lanes_idle(200);
    stopping = 1'b0;

    total = transfers.size();
    first = total - STARVED_RUN - LANES;
    if (first < 1) begin
      fail($sformatf("only %0d transfers in the flood", total));
      head = 0;
      return;
    end
    for (int i = first; i < total; i++) begin
      if (transfers[i].cycle == transfers[i-1].cycle) begin
        fail($sformatf("lanes %0d and %0d transferred in one cycle with the pool starved", transfers[i-1].lane,
                       transfers[i].lane));
      end
      if (transfers[i].lane != (transfers[i-1].lane + 1) % LANES) begin
        fail($sformatf("grant on lane %0d after lane %0d under one credit, expected lane %0d", transfers[i].lane,
                       transfers[i-1].lane, (transfers[i-1].lane + 1) % LANES));
      end
    end
    last_lane = transfers[total-1].lane;
    last_cycle = transfers[total-1].cycle;
    note($sformatf("flood: %0d transfers, the last %0d one at a time in lane order, last on lane %0d", total,
                   STARVED_RUN + LANES, last_lane));

    core_cycles(ROUND_CYCLES);
    rise_from = 0;
    while (rise_from < rises.size() && rises[rise_from].cycle <= last_cycle) begin
      rise_from++;
    end
    if (rises.size() - rise_from < LANES) begin
      fail($sformatf("%0d lanes freed a skid entry in the drain, expected %0d", rises.size() - rise_from, LANES));
    end else begin
      for (int n = 0; n < LANES; n++) begin
        expect_lane = (last_lane + 1 + n) % LANES;
        if (rises[rise_from+n].lane != expect_lane) begin
          fail($sformatf("drain grant %0d on lane %0d, expected lane %0d", n, rises[rise_from+n].lane, expect_lane));
        end
      end
    end
    head = last_lane;
  endtask

  // ONE ZONE ON TWO LANES IN ONE CYCLE
  // Zone Z has lines 10 and 11 accessed. Lines 12 then 13 give the candidates 13 and 14 by stride +1, and 13
  // then 12 give none, so the prefetch ports show the order in which the slice queued the pair.
  int pair_offsets [6][2] = '{'{1, 2}, '{0, 2}, '{1, 3}, '{0, 3}, '{2, 3}, '{0, 1}};

  task automatic pair_round(input int round, input logic [33:0] zone, inout int head);
    int          lane_first;
    int          lane_second;
    int          offset_first;
    int          offset_second;
    int          base;
    int          want;
    int          have;
    logic [39:0] line;

    lane_first = (head + pair_offsets[round % 6][0]) % LANES;
    lane_second = (head + pair_offsets[round % 6][1]) % LANES;
    offset_first = ((round + round / 6) % 2 == 0) ? 12 : 13;
    offset_second = 25 - offset_first;

    base = transfers.size();
    model_on_transfer = 1'b0;
    @(negedge core_clk);
    lane_queue[lane_first].push_back({zone, 6'(offset_first)});
    lane_queue[lane_second].push_back({zone, 6'(offset_second)});
    wait_lanes_idle(50);
    model_on_transfer = 1'b1;
    if (transfers.size() - base != 2 || transfers[base].cycle != transfers[base+1].cycle) begin
      fail($sformatf("round %0d: the pair on lanes %0d and %0d was not transferred in one cycle", round, lane_first,
                     lane_second));
    end
    model_lookup({zone, 6'(offset_first)});
    model_lookup({zone, 6'(offset_second)});

    core_cycles(ROUND_CYCLES);
    for (int offset = 0; offset < 64; offset++) begin
      line = {zone, 6'(offset)};
      want = expected.exists(line) ? expected[line] : 0;
      have = seen.exists(line) ? seen[line] : 0;
      if (want != have) begin
        fail($sformatf("round %0d, head %0d, line %0d on lane %0d then line %0d on lane %0d: prefetch %010h seen %0d times, expected %0d",
                       round, head, offset_first, lane_first, offset_second, lane_second, line, have, want));
      end
    end
    note($sformatf("round %0d: head %0d, line %0d on lane %0d first, line %0d on lane %0d second", round, head,
                   offset_first, lane_first, offset_second, lane_second));

    // The head moves to the first lane of the pair, unless it was that lane, then to the second.
    head = (lane_first == head) ? lane_second : lane_first;
  endtask

  // RUN
  logic [33:0] zone_y;
  logic [33:0] round_zone [ROUNDS];
  int          head;
  int          want;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      flood[lane] = 1'b0;
    end
    power_on();

    zone_y = pick_zone(0, 0, 0);
    for (int round = 0; round < ROUNDS; round++) begin
      round_zone[round] = pick_zone(round < 6 ? 0 : round - 5, round % 2, round + 1);
    end

    // histories
    @(negedge core_clk);
    for (int round = 0; round < ROUNDS; round++) begin
      lane_queue[round % LANES].push_back({round_zone[round], 6'd10});
      lane_queue[round % LANES].push_back({round_zone[round], 6'd11});
    end
    wait_lanes_idle(400);
    core_cycles(ROUND_CYCLES);

    find_head(zone_y, head);
    note($sformatf("head lane %0d", head));

    for (int round = 0; round < ROUNDS; round++) begin
      pair_round(round, round_zone[round], head);
    end

    core_cycles(ROUND_CYCLES);
    foreach (seen[line]) begin
      want = expected.exists(line) ? expected[line] : 0;
      if (seen[line] != want) begin
        fail($sformatf("prefetch %010h seen %0d times, expected %0d", line, seen[line], want));
      end
    end
    foreach (expected[line]) begin
      if (!seen.exists(line)) begin
        fail($sformatf("prefetch %010h expected %0d times, never seen", line, expected[line]));
      end
    end
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d rounds, %0d prefetches as expected", ROUNDS, issued_total));
    $display("BENCH PASS");
    $finish;
  end

endmodule
