module oxlip_pf_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pf_pkg::*;

  localparam int RESET_CORE_CYCLES = 64;      // both resets held at least this long, ring reset 12 ring cycles
  localparam int RING_TIMEOUT = 400;          // ring cycles
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int DEMANDS_PER_ZONE = 10;
  localparam int REPORT_LIMIT = 20;

  localparam int REG_CTRL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_LOOKUPS = 2;
  localparam int REG_CANDIDATES = 4;
  localparam int REG_ID = 6;
  localparam int REG_CHAN_CFG = 0;
  localparam int REG_CHAN_STAT = 8;

  // CLOCKS
  // The ring clock starts 1.3 ns late, so its edges never meet a core edge.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic                          core_rst_n = 1'b0;
  logic                          ring_rst_n = 1'b0;
  logic [LANES-1:0]              dmd_valid = '0;
  logic [LANES-1:0]              dmd_ready;
  logic [LANES*LINE_BITS-1:0]    dmd_addr = '0;
  logic [CHANNELS-1:0]           pf_valid;
  logic [CHANNELS*LINE_BITS-1:0] pf_addr;
  logic [CHANNELS-1:0]           pf_credit = '0;
  logic [CHANNELS*4-1:0]         pf_occ = '0;
  logic                          ring_in_valid = 1'b0;
  logic                          ring_in_write = 1'b0;
  logic                          ring_in_ack = 1'b0;
  logic                          ring_in_error = 1'b0;
  logic [8:0]                    ring_in_addr = '0;
  logic [31:0]                   ring_in_data = '0;
  logic                          ring_out_valid;
  logic                          ring_out_write;
  logic                          ring_out_ack;
  logic                          ring_out_error;
  logic [8:0]                    ring_out_addr;
  logic [31:0]                   ring_out_data;
  logic                          scan_en = 1'b0;
  logic [26:0]                   scan_in = '0;
  logic [26:0]                   scan_out;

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
  int     unknowns = 0;
  longint cycle = 0;
  longint checked_cycles = 0;
  longint checked_values = 0;
  int     checked_prefetches = 0;
  int     checked_flits = 0;
  bit     checking = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check_known(input string name, input bit unknown, input string value);
    checked_values++;
    if (unknown) begin
      unknowns++;
      fail($sformatf("%s unknown: %s", name, value));
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
      summary();
    end
  end

  // OUTPUT CHECKS
  // Outputs are sampled at the falling core edge, away from both clocks' rising edges. Data outputs are not
  // reset, so they are checked only with their valid.
  logic [LINE_BITS-1:0] prefetched [$];

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check_known("dmd_ready", $isunknown(dmd_ready), $sformatf("%b", dmd_ready));
      check_known("pf_valid", $isunknown(pf_valid), $sformatf("%b", pf_valid));
      check_known("ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      check_known("ring_out_write", $isunknown(ring_out_write), $sformatf("%b", ring_out_write));
      check_known("ring_out_ack", $isunknown(ring_out_ack), $sformatf("%b", ring_out_ack));
      check_known("ring_out_error", $isunknown(ring_out_error), $sformatf("%b", ring_out_error));
      check_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      for (int c = 0; c < CHANNELS; c++) begin
        if (pf_valid[c] === 1'b1) begin
          check_known($sformatf("pf_addr[%0d]", c), $isunknown(pf_addr[LINE_BITS*c +: LINE_BITS]),
                      $sformatf("%h", pf_addr[LINE_BITS*c +: LINE_BITS]));
          prefetched.push_back(pf_addr[LINE_BITS*c +: LINE_BITS]);
          checked_prefetches++;
        end
      end
    end
  end

  // SRAM enable, write enable and address must be known at every edge once the resets have taken hold,
  // because the SRAM model, like the kit's, makes every row unknown otherwise. An if or case statement
  // in the RTL takes an unknown condition as false, so an unknown that stops inside the slice would not
  // reach the outputs and is caught here.
  int sram_pin_checks = 0;

  `define CHECK_SRAM_PINS(name, memory) \
    sram_pin_checks++; \
    check_known(name, $isunknown(memory.ce_in) || (memory.ce_in && $isunknown({memory.we_in, memory.addr_in})), \
                $sformatf("ce %b we %b addr %h", memory.ce_in, memory.we_in, memory.addr_in));

  `define CHECK_SLICE_SRAMS(slice) \
    `CHECK_SRAM_PINS(`"slice tag0 SRAM pins`", dut.slice.u_lookup.u_tag0.u_ram.u_mem) \
    `CHECK_SRAM_PINS(`"slice tag1 SRAM pins`", dut.slice.u_lookup.u_tag1.u_ram.u_mem) \
    `CHECK_SRAM_PINS(`"slice map0 SRAM pins`", dut.slice.u_lookup.u_map0.u_mem) \
    `CHECK_SRAM_PINS(`"slice map1 SRAM pins`", dut.slice.u_lookup.u_map1.u_mem)

  always @(negedge core_clk) begin
    if (checking) begin
      `CHECK_SLICE_SRAMS(u_slice0)
      `CHECK_SLICE_SRAMS(u_slice1)
      `CHECK_SLICE_SRAMS(u_slice2)
      `CHECK_SLICE_SRAMS(u_slice3)
      `CHECK_SLICE_SRAMS(u_slice4)
      `CHECK_SLICE_SRAMS(u_slice5)
      `CHECK_SLICE_SRAMS(u_slice6)
      `CHECK_SLICE_SRAMS(u_slice7)
    end
  end

  `undef CHECK_SLICE_SRAMS
  `undef CHECK_SRAM_PINS

  // A flit stays on the ring outputs for a whole ring cycle, so it is checked once, at the ring edge that takes it.
  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      check_known("ring_out_addr", $isunknown(ring_out_addr), $sformatf("%h", ring_out_addr));
      check_known("ring_out_data", $isunknown(ring_out_data), $sformatf("%h", ring_out_data));
      checked_flits++;
    end
  end

  // RING MASTER
  // One access at a time: the next flit goes out only after the previous one came back.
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
    while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    rdata = ring_out_data;
    error = ring_out_error;
    if (waited >= RING_TIMEOUT) begin
      fail($sformatf("ring access to node %0d index %0d never came back", node, index));
      error = 1'b1;
    end else if (ring_out_ack !== 1'b1 || ring_out_addr !== {4'(node), 5'(index)}) begin
      fail($sformatf("ring access to node %0d index %0d came back as ack %b addr %h", node, index, ring_out_ack,
                     ring_out_addr));
    end
    @(posedge ring_clk);
  endtask

  task automatic reg_write(input int node, input int index, input logic [31:0] data);
    logic [31:0] returned;
    bit error;
    ring_access(node, index, 1'b1, data, returned, error);
    if (error) begin
      fail($sformatf("write of node %0d index %0d answered with error", node, index));
    end
  endtask

  task automatic expect_reg(input int node, input int index, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    ring_access(node, index, 1'b0, 32'h0, data, error);
    if (error || (data & mask) !== expected) begin
      fail($sformatf("node %0d index %0d read %h (error %b), expected %h under mask %h", node, index, data, error,
                     expected, mask));
    end
  endtask

  task automatic wait_tags_cleared();
    logic [31:0] data;
    bit error;
    int tries;
    for (int s = 0; s < SLICES; s++) begin
      tries = 0;
      do begin
        ring_access(s, REG_STATUS, 1'b0, 32'h0, data, error);
        tries++;
      end while ((error || data[0] !== 1'b1) && tries < 20);
      if (data[0] !== 1'b1) begin
        fail($sformatf("slice %0d never reported its tags cleared", s));
      end
    end
  endtask

  // TAG CLEAR
  // Every row of both tag SRAMs of every slice must be known once the slices report their tags cleared.
  int unknown_rows;

  `define COUNT_UNKNOWN_ROWS(slice) \
    for (int row = 0; row < 128; row++) begin \
      unknown_rows += $isunknown(dut.slice.u_lookup.u_tag0.u_ram.u_mem.mem[row]); \
      unknown_rows += $isunknown(dut.slice.u_lookup.u_tag1.u_ram.u_mem.mem[row]); \
    end

  task automatic check_tag_rows();
    unknown_rows = 0;
    `COUNT_UNKNOWN_ROWS(u_slice0)
    `COUNT_UNKNOWN_ROWS(u_slice1)
    `COUNT_UNKNOWN_ROWS(u_slice2)
    `COUNT_UNKNOWN_ROWS(u_slice3)
    `COUNT_UNKNOWN_ROWS(u_slice4)
    `COUNT_UNKNOWN_ROWS(u_slice5)
    `COUNT_UNKNOWN_ROWS(u_slice6)
    `COUNT_UNKNOWN_ROWS(u_slice7)
    checked_values += SLICES * 2 * 128;
    if (unknown_rows != 0) begin
      unknowns += unknown_rows;
      fail($sformatf("%0d tag SRAM rows still unknown after the tag clear", unknown_rows));
    end
  endtask

  `undef COUNT_UNKNOWN_ROWS

  // DEMAND LANES
  logic [LINE_BITS-1:0] lane_queue [LANES][$];
  logic [LINE_BITS-1:0] expected [$];
  int                   accepted = 0;

  always @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (dmd_valid[l] && dmd_ready[l] === 1'b1) begin
        void'(lane_queue[l].pop_front());
        accepted++;
      end
      if (lane_queue[l].size() != 0) begin
        dmd_valid[l] <= 1'b1;
        dmd_addr[LINE_BITS*l +: LINE_BITS] <= lane_queue[l][0];
      end else begin
        dmd_valid[l] <= 1'b0;
        dmd_addr[LINE_BITS*l +: LINE_BITS] <= '0;
      end
    end
  end

  function automatic bit lanes_empty();
    for (int l = 0; l < LANES; l++) begin
      if (lane_queue[l].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Line states of one zone after demands in order: 0 untouched, 1 accessed, 2 prefetched. Each demand takes
  // the nearest two qualifying strides, +k ahead of -k, since the candidate queue always has room here.
  function automatic void expect_zone(input zone_t zone, input int count);
    int state [64];
    int taken;
    int stride;
    foreach (state[i]) begin
      state[i] = 0;
    end
    for (int t = 0; t < count; t++) begin
      taken = 0;
      for (int distance = 1; distance <= 16; distance++) begin
        for (int sign = 0; sign < 2; sign++) begin
          stride = (sign == 0) ? distance : -distance;
          if (taken < 2 && t + stride inside {[0:63]} && t - 2 * stride inside {[0:63]}
              && state[t - stride] == 1 && state[t - 2 * stride] == 1 && state[t + stride] == 0) begin
            state[t + stride] = 2;
            expected.push_back({zone, 6'(t + stride)});
            taken++;
          end
        end
      end
      state[t] = 1;
    end
  endfunction

  // One zone per lane, each in its own slice, lines 0, 1, 2, ... in order. Two of the zones use the first and
  // the last tag row, the ends of the clear.
  function automatic void load_streams();
    zone_t zone;
    int want_slice [LANES] = '{1, 3, 4, 6};
    int want_set [LANES] = '{127, 0, 77, 12};
    for (int l = 0; l < LANES; l++) begin
      zone = zone_t'(34'h0_1357_9bd0 + 34'(l) * 34'h0_0010_0300);
      while (slice_of(zone) != 3'(want_slice[l]) || set_of(zone) != 7'(want_set[l])) begin
        zone = zone + 1'b1;
      end
      for (int t = 0; t < DEMANDS_PER_ZONE; t++) begin
        lane_queue[l].push_back({zone, 6'(t)});
      end
      expect_zone(zone, DEMANDS_PER_ZONE);
    end
  endfunction

  function automatic void compare_prefetches();
    int found [$];
    if (prefetched.size() != expected.size()) begin
      fail($sformatf("%0d prefetches issued, %0d expected", prefetched.size(), expected.size()));
    end
    foreach (prefetched[i]) begin
      found = expected.find_first_index(line) with (line === prefetched[i]);
      if (found.size() == 0) begin
        fail($sformatf("prefetch of line %h was not expected or came twice", prefetched[i]));
      end else begin
        expected.delete(found[0]);
      end
    end
    foreach (expected[i]) begin
      fail($sformatf("prefetch of line %h never issued", expected[i]));
    end
  endfunction

  // SUMMARY
  function automatic void summary();
    string verdict;
    verdict = (errors == 0) ? "BENCH PASS" : "BENCH FAIL";
    if (errors > REPORT_LIMIT) begin
      $display("%0d more failures not shown", errors - REPORT_LIMIT);
    end
    $display("pf_addr on %0d prefetches, ring_out_addr and ring_out_data on %0d flits, %0d tag SRAM rows %s",
             checked_prefetches, checked_flits, SLICES * 2 * 128, "after the clear");
    $display("%0d values checked, %0d unknown, %0d failures", checked_values, unknowns, errors);
    $display("four-state check: %0d core cycles after reset release, %s: %s", checked_cycles,
             "7 control outputs and 32 SRAM enables every cycle", verdict);
    if (errors != 0) begin
      $error("%s", verdict);
    end
    $finish;
  endfunction

  // SEQUENCE
  logic [31:0] data;
  bit          error;

  initial begin
    // The simulator must start every register and memory unknown, or the check proves nothing.
    #0.2;
    if (!$isunknown(dmd_ready) || !$isunknown(pf_addr) || !$isunknown(ring_out_valid)
        || !$isunknown(dut.u_slice0.u_lookup.u_tag0.u_ram.u_mem.mem[5])) begin
      fail($sformatf("start state is not unknown: dmd_ready %b ring_out_valid %b", dmd_ready, ring_out_valid));
    end

    // RESET
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    checking = 1'b1;
    $display("[%0d] ring reset released, checks start", cycle);
    repeat (3) @(posedge core_clk);
    core_rst_n <= 1'b1;
    $display("[%0d] core reset released", cycle);
    repeat (20) @(posedge ring_clk);

    // REGISTERS
    wait_tags_cleared();
    $display("[%0d] tags cleared in every slice", cycle);
    check_tag_rows();
    expect_reg(TOP_NODE, REG_CHAN_CFG + 2, 32'hffff_ffff, 32'h0000_c800);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(TOP_NODE, REG_CHAN_CFG + c, 32'h0000_c820);
    end
    expect_reg(TOP_NODE, REG_CHAN_CFG + 5, 32'hffff_ffff, 32'h0000_c820);
    expect_reg(3, REG_ID, 32'h0000_ffff, {16'h0, 8'(QUEUE_DEPTH), 8'h03});
    reg_write(2, REG_CTRL, 32'h0000_0081);
    expect_reg(2, REG_CTRL, 32'hffff_ffff, 32'h0000_0081);

    // TRAFFIC
    // Counters are read over the ring while the demands run.
    load_streams();
    $display("[%0d] ports open, demands start", cycle);
    fork
      begin
        for (int s = 0; s < SLICES; s += 3) begin
          ring_access(s, REG_LOOKUPS, 1'b0, 32'h0, data, error);
          ring_access(s, REG_CANDIDATES, 1'b0, 32'h0, data, error);
        end
      end
      begin
        for (int waited = 0; !lanes_empty() && waited < 2000; waited++) begin
          @(posedge core_clk);
        end
        if (!lanes_empty()) begin
          fail($sformatf("demands still waiting, %0d accepted", accepted));
        end
      end
    join
    repeat (100) @(posedge core_clk);
    expect_reg(TOP_NODE, REG_CHAN_STAT + 0, 32'h0000_0100, 32'h0);
    repeat (20) @(posedge core_clk);

    compare_prefetches();
    summary();
  end

endmodule
