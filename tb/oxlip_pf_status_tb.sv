module oxlip_pf_status_tb;
  import pf_tb_ref::*;

  localparam int LANES = 4;
  localparam int SLICES = 8;
  localparam int BANK_CREDITS = 16;
  localparam int REG_CTRL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_LOOKUPS = 2;
  localparam int RING_TIMEOUT = 400;          // ring cycles
  localparam int RING_TO_NODE = 10;           // ring cycles, enough for a flit to reach slice 0 and raise its request
  localparam int QUEUE_WRITE_DELAY = 4;       // handshake edge to the queue write: D2, launch, S0, L0
  localparam int BURST_EDGES = BANK_CREDITS / LANES * 2;
  localparam int IDLE_CYCLES = 120;
  localparam int WATCHDOG_NS = 200000;

  // CLOCKS AND RESETS
  real  core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit   core_hold = 1'b0;

  // The core clock stops low while core_hold is set and restarts half a period after it clears.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
      wait (!core_hold);
    end
  end

  // The ring clock starts 1.3 ns late, so its edges never meet a core edge at the 1 ns period.
  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [LANES-1:0]    dmd_valid = '0;
  logic [LANES-1:0]    dmd_ready;
  logic [LANES*40-1:0] dmd_addr = '0;
  logic [7:0]          pf_valid;
  logic [8*40-1:0]     pf_addr;
  logic [7:0]          pf_credit = '0;
  logic [8*4-1:0]      pf_occ = '0;
  logic                ring_in_valid = 1'b0;
  logic                ring_in_write = 1'b0;
  logic                ring_in_ack = 1'b0;
  logic                ring_in_error = 1'b0;
  logic [8:0]          ring_in_addr = '0;
  logic [31:0]         ring_in_data = '0;
  logic                ring_out_valid;
  logic                ring_out_write;
  logic                ring_out_ack;
  logic                ring_out_error;
  logic [8:0]          ring_out_addr;
  logic [31:0]         ring_out_data;
  logic                scan_en = 1'b0;
  logic [26:0]         scan_in = '0;
  logic [26:0]         scan_out;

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
  longint watchdog_cycles = 20000;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL status_burst at cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // The core-cycle watchdog cannot fire while the core clock is held, so time is watched as well.
  initial begin
    #(WATCHDOG_NS * 1.0);
    fail($sformatf("watchdog: run still going after %0d ns", WATCHDOG_NS));
    $finish;
  end

  // CORE-SIDE MONITOR
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end
    if (checks_on && $isunknown(dmd_ready)) begin
      fail("dmd_ready unknown");
    end
    if (checks_on && pf_valid !== '0) begin
      fail($sformatf("prefetch on channels %08b with candidates off", pf_valid));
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

  task automatic expect_reg(input int node, input int index, input logic [31:0] want, input string name);
    logic [31:0] data;
    bit          error;
    ring_access(node, index, 1'b0, 32'h0, data, error);
    if (error || data !== want) begin
      fail($sformatf("slice %0d %s read %08h error %0b, expected %08h", node, name, data, error, want));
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
    core_cycles(40);
  endtask

  // ZONES
  bit used_key [int];

  function automatic logic [33:0] pick_zone(input int want_slice, input int want_bank, input int seed);
    logic [33:0] zone;
    for (int step = 0; step < 100000; step++) begin
      zone = 34'h1_8000_0000 + 34'(seed * 4099 + step * 131);
      if (slice_of(zone) == want_slice && bank_of(zone) == want_bank && !used_key.exists(set_key(zone))) begin
        used_key[set_key(zone)] = 1'b1;
        return zone;
      end
    end
    fail("no free zone found");
    return '0;
  endfunction

  // QUEUE MODEL
  // Entries written into a bank queue and not yet started, after a given edge. A bank with an entry
  // waiting or arriving starts one lookup unless it started one or three edges before. When both banks
  // may start, the one that started two edges before goes first. The traffic never leaves that order
  // free, and the model fails if it does.
  int written [2][longint];

  function automatic void queue_counts(input longint from_edge, input longint to_edge, output int waiting [2]);
    bit started [2][longint];
    bit can_start [2];
    int pick;
    waiting = '{0, 0};
    for (longint edge_n = from_edge; edge_n <= to_edge; edge_n++) begin
      for (int bank = 0; bank < 2; bank++) begin
        can_start[bank] = waiting[bank] + (written[bank].exists(edge_n) ? written[bank][edge_n] : 0) > 0 &&
                          !started[bank].exists(edge_n - 1) && !started[bank].exists(edge_n - 3);
      end
      pick = -1;
      if (can_start[0] && can_start[1]) begin
        if (started[0].exists(edge_n - 2)) begin
          pick = 0;
        end else if (started[1].exists(edge_n - 2)) begin
          pick = 1;
        end else begin
          fail($sformatf("both banks may start at edge %0d and the order is free", edge_n));
          pick = 0;
        end
      end else if (can_start[0]) begin
        pick = 0;
      end else if (can_start[1]) begin
        pick = 1;
      end
      for (int bank = 0; bank < 2; bank++) begin
        waiting[bank] += written[bank].exists(edge_n) ? written[bank][edge_n] : 0;
        if (pick == bank) begin
          waiting[bank]--;
          started[bank][edge_n] = 1'b1;
        end
      end
    end
  endfunction

  // STATUS DURING A BURST
  // All four lanes send one demand a cycle for eight cycles, alternating between the two banks of
  // slice 0 from the leading bank, so each bank gets its 16 credits' worth. The core clock is then held
  // while a STATUS read travels to slice 0. Its request is raised before the clock restarts, so the
  // two-flop synchronizer makes the third core edge the read's edge, and the value at that edge
  // follows from the handshakes and the queue model. The clock runs on after that edge while the
  // answer waits for the ring side, and the queues keep draining meanwhile.
  task automatic status_burst(input int lead_bank, input int read_offset, input int seed);
    logic [33:0] zone;
    logic [31:0] data;
    logic [31:0] want;
    bit          error;
    bit          done;
    longint      first_edge;
    longint      hold_edge;
    longint      read_edge;
    int          bank;
    int          waiting [2];

    written[0].delete();
    written[1].delete();

    // burst
    @(negedge core_clk);
    first_edge = cycle + 1;
    for (int step = 0; step < BURST_EDGES; step++) begin
      bank = (step % 2 == 0) ? lead_bank : 1 - lead_bank;
      if (dmd_ready !== '1) begin
        fail($sformatf("burst step %0d: dmd_ready %04b, all lanes must take a demand each cycle", step, dmd_ready));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        zone = pick_zone(0, bank, seed * 64 + step * LANES + lane);
        dmd_addr[40*lane +: 40] = {zone, 6'(lane + 8)};
      end
      dmd_valid = '1;
      written[bank][cycle + 1 + QUEUE_WRITE_DELAY] = LANES;
      @(negedge core_clk);
    end
    dmd_valid = '0;

    // The read's edge is read_offset edges after the leading bank's first queue write.
    read_edge = first_edge + QUEUE_WRITE_DELAY + read_offset;
    hold_edge = read_edge - 3;
    if (cycle >= hold_edge) begin
      fail($sformatf("burst ends at edge %0d, after the hold edge %0d", cycle, hold_edge));
    end
    while (cycle < hold_edge - 1) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    core_hold = 1'b1;

    done = 1'b0;
    fork
      begin
        ring_access(0, REG_STATUS, 1'b0, 32'h0, data, error);
        done = 1'b1;
      end
    join_none
    repeat (RING_TO_NODE) @(posedge ring_clk);
    if (cycle != hold_edge || done) begin
      fail($sformatf("core clock not held at edge %0d, or the read came back while held", hold_edge));
    end
    core_hold = 1'b0;
    while (!done) begin
      @(posedge ring_clk);
    end

    // The value at the read's edge is the one after the edge before it.
    queue_counts(first_edge, read_edge - 1, waiting);
    want = 32'h1 | (32'(waiting[0]) << 8) | (32'(waiting[1]) << 16);
    note($sformatf("STATUS read at edge %0d, %0d after the first queue write of bank %0d: %08h, expected %08h",
                   read_edge, read_offset, lead_bank, data, want));
    if (waiting[0] < 8 || waiting[0] > 15 || waiting[1] < 8 || waiting[1] > 15) begin
      fail($sformatf("the read's edge finds %0d and %0d waiting, 8 to 15 in both banks planned", waiting[0],
                     waiting[1]));
    end
    if (error || data !== want) begin
      fail($sformatf("STATUS of slice 0 during the burst read %08h error %0b, expected %08h (bank 0 %0d, bank 1 %0d waiting)",
                     data, error, want, waiting[0], waiting[1]));
    end

    core_cycles(IDLE_CYCLES);
    expect_reg(0, REG_STATUS, 32'h0000_0001, "STATUS after the burst");
  endtask

  // RUN
  string test_name;
  logic [31:0] data;
  bit          error;

  initial begin
    if (!$value$plusargs("test=%s", test_name) || test_name != "status_burst") begin
      fail({"unknown test ", test_name});
      $fatal(1, "unknown test");
    end
    power_on();

    // Candidates off, so STATUS[29:24] stays 0 and no prefetch leaves.
    ring_access(0, REG_CTRL, 1'b1, 32'h0, data, error);
    if (error) begin
      fail("CTRL write answered with error");
    end
    expect_reg(0, REG_CTRL, 32'h0, "CTRL");
    expect_reg(0, REG_STATUS, 32'h0000_0001, "STATUS before the bursts");

    // bank 1 leads and the read finds 12 and 11 waiting in banks 0 and 1, then bank 0 leads with 12 and 9
    status_burst(1, 9, 1);
    status_burst(0, 7, 2);

    expect_reg(0, REG_LOOKUPS, 32'(4 * BANK_CREDITS), "LOOKUPS");
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
