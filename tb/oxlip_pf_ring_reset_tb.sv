package oxlip_pf_ring_reset_pkg;
  bit    checks_on = 1'b0;
  int    checkers = 0;
  string checker_paths [$];
  int    answers_watched = 0;       // acknowledges seen rising while the request was high
  int    answers_across_reset = 0;  // of these, answers with a core reset at the node before the request fell
  int    answer_changes = 0;
  string change_messages [$];
endpackage

// ANSWER HOLD CHECK
// Bound into pf_ring_node, so it sees the node's own registers. This is the bench's only look inside the design.
module oxlip_pf_ring_answer_check (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        request_q,
  input logic        ack_q,
  input logic        error_q,
  input logic [31:0] rdata_q
);
  import oxlip_pf_ring_reset_pkg::*;

  bit          armed = 1'b0;
  bit          reset_seen = 1'b0;
  logic        held_error;
  logic [31:0] held_rdata;

  initial begin
    checkers++;
    checker_paths.push_back($sformatf("%m"));
  end

  // The answer is taken at the falling core edge after the acknowledge rose, when the registers that rose with
  // it have settled. They change only at rising core edges, and request_q falls only at a ring edge.
  always @(negedge core_clk) begin
    if (checks_on && !armed && request_q === 1'b1 && ack_q === 1'b1) begin
      armed = 1'b1;
      reset_seen = 1'b0;
      held_error = error_q;
      held_rdata = rdata_q;
      answers_watched++;
    end
    if (armed && core_rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  always @(negedge request_q) begin
    if (armed && reset_seen) begin
      answers_across_reset++;
    end
    armed = 1'b0;
  end

  always @(rdata_q or error_q) begin
    if (armed && request_q === 1'b1 && (rdata_q !== held_rdata || error_q !== held_error)) begin
      answer_changes++;
      change_messages.push_back($sformatf("%0.3f ns %m: answer changed from error %b rdata %h to error %b rdata %h %s",
                                          $realtime, held_error, held_rdata, error_q, rdata_q,
                                          "after ack_q rose, with request_q still high"));
    end
  end
endmodule

module oxlip_pf_ring_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import oxlip_pf_ring_reset_pkg::*;

  localparam int LANES = 4;
  localparam int SLICES = 8;
  localparam int CHANNELS = 8;
  localparam int TOP_NODE = 8;
  localparam int REG_CTRL = 0;
  localparam int REG_ID = 6;
  localparam int REG_CHAN_CFG = 0;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] CHAN_CFG_RESET = 32'h0000_c800;
  localparam int RING_TIMEOUT = 200;          // ring cycles for an answer
  localparam int LEAD = 14;                   // ring cycles from a trial's start to the flit's pin edge
  localparam int SETTLE = 20;                 // ring cycles after the answer and the release before a read-back
  localparam int RESET_MIN = 4;               // core cycles, the integration notes' shortest reset
  localparam int RESET_MAX = 10;
  localparam int LONG_RESETS [2] = '{20, 40}; // core cycles, for the refused window
  localparam int BEFORE_FALL = 20;            // ns: the flit reaches its node from this long before the fall
  localparam int AFTER_RELEASE = 45;          // ns: to this long after the release
  localparam int PASS_EDGES = 26;             // ring edges from the pin register to ring_out for a passing flit
  localparam int READ_FROM = -5;              // ns: read sweep, reset fall relative to the flit reaching its node
  localparam int READ_TO = 25;
  localparam real WATCHDOG_NS = 10_000_000.0;
  localparam int REPORT_LIMIT = 40;
  localparam int PHASES = 4;

  // CLOCKS
  // The ring clock starts 1.3 ns late, so its rising edges come 0.3 ns after a core edge. Before a trial the
  // bench stretches one low phase by a multiple of 0.25 ns, so that the ring edges come 0.3, 0.55, 0.8 or
  // 0.05 ns after a core edge (phases 0 to 3), and never on one. Every sweep point runs in all four phases.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  real  ring_stretch_ns = 0.0;
  int   ring_phase = 0;

  real  core_half_ns = 0.5;

  always #(core_half_ns) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever begin
      #2.5 ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
    end
  end

  // DESIGN
  logic                   core_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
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

  // The nine nodes are dut.u_ring_head.u_node (node 8) and dut.u_slice0.u_ring_node to dut.u_slice7.u_ring_node.
  bind pf_ring_node oxlip_pf_ring_answer_check u_answer_check (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .request_q  (request_q),
    .ack_q      (ack_q),
    .error_q    (error_q),
    .rdata_q    (rdata_q)
  );

  // RESULTS
  int errors = 0;
  int write_trials = 0;
  int write_errors = 0;
  int write_normals = 0;
  int write_undone = 0;                       // normal answers whose write the reset then undid
  int read_trials = 0;
  int read_errors = 0;
  int read_normals = 0;
  int read_old = 0;                           // normal read answers with the value before the reset
  int other_accesses = 0;                     // set-up writes and read-backs
  int misses = 0;                             // accesses with no answer
  int error_performed = 0;                    // failures: error answers whose write was performed
  int normal_missing = 0;                     // failures: normal answers whose write is missing
  int window_errors = 0;                      // failures: answers against the specification's window
  int bad_data = 0;                           // failures: answer data other than the specification's
  int node_trials [TOP_NODE+1];
  bit answer_check_optional = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic string reg_name(input int node, input int index);
    if (node == TOP_NODE) begin
      return $sformatf("node 8 CHAN_CFG[%0d]", index);
    end
    return $sformatf("node %0d %s", node, index == REG_ID ? "ID" : "CTRL");
  endfunction

  // Ring registers from the pins to the register at which a node takes its flit: the pin register, then node 8;
  // for slice k also node 8's output, three registers per slice before it and the slice's pin register.
  function automatic int hops(input int node);
    return node == TOP_NODE ? 1 : 3 + 3 * node;
  endfunction

  // RING MASTER
  // One access at a time: each task returns only after the answer is back on ring_out (master rule). The bench
  // drives the ring pins and samples ring_out at falling ring edges, away from the edges at which the design
  // samples and drives them, so that no simulator's ordering within a time step moves a flit by a cycle.
  task automatic drive_flit(input int node, input int index, input bit write, input logic [31:0] data);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_ack <= 1'b0;
    ring_in_error <= 1'b0;
    ring_in_addr <= {4'(node), 5'(index)};
    ring_in_data <= data;
  endtask

  task automatic clear_flit();
    ring_in_valid <= 1'b0;
    ring_in_write <= 1'b0;
    ring_in_addr <= '0;
    ring_in_data <= '0;
  endtask

  task automatic wait_answer(input int node, input int index, input bit write, output bit answered,
                             output bit error, output logic [31:0] data, output real t_answer);
    int waited;
    waited = 0;
    answered = 1'b0;
    error = 1'b1;
    data = 'x;
    t_answer = 0.0;
    while (waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1) begin
        answered = 1'b1;
        t_answer = $realtime - 2.5;
        break;
      end
    end
    if (!answered) begin
      misses++;
      fail($sformatf("%s %s: no answer within %0d ring cycles", reg_name(node, index), write ? "write" : "read",
                     RING_TIMEOUT));
      return;
    end
    if (ring_out_ack !== 1'b1 || ring_out_write !== write || ring_out_addr !== {4'(node), 5'(index)} ||
        $isunknown(ring_out_error) || $isunknown(ring_out_data)) begin
      fail($sformatf("%s %s came back as write %b ack %b error %b node %0d index %0d data %h",
                     reg_name(node, index), write ? "write" : "read", ring_out_write, ring_out_ack, ring_out_error,
                     ring_out_addr[8:5], ring_out_addr[4:0], ring_out_data));
    end
    error = ring_out_error;
    data = ring_out_data;
    // The ring must fall quiet again after one answer.
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b0) begin
      fail($sformatf("%s: ring_out_valid still %b the cycle after the answer", reg_name(node, index), ring_out_valid));
    end
  endtask

  task automatic ring_access(input int node, input int index, input bit write, input logic [31:0] wdata,
                             output bit error, output logic [31:0] rdata);
    bit answered;
    real t_answer;
    other_accesses++;
    @(negedge ring_clk);
    drive_flit(node, index, write, wdata);
    @(negedge ring_clk);
    clear_flit();
    wait_answer(node, index, write, answered, error, rdata, t_answer);
  endtask

  // A normal access well away from any reset; it must be performed.
  task automatic quiet_access(input int node, input int index, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    bit error;
    ring_access(node, index, write, wdata, error, rdata);
    if (error) begin
      fail($sformatf("%s %s away from any reset answered with error", reg_name(node, index), write ? "write" : "read"));
    end
  endtask

  // Moves the ring clock's phase against the core clock, between trials, by stretching one low phase.
  task automatic set_ring_phase(input int phase);
    int steps;
    steps = (phase - ring_phase + PHASES) % PHASES;
    if (steps != 0) begin
      ring_stretch_ns = 0.25 * real'(steps);
      ring_phase = phase;
      repeat (2) @(posedge ring_clk);
    end
  endtask

  // ONE TRIAL
  // The flit is sampled by the pin register at t_pin and taken by its node at t_node. core_rst_n falls at the
  // pins at t_fall = t_node - offset_ns - fraction_ns, between ring edges, and rises reset_cycles core cycles
  // later. The answer is driven on ring_out from the ring edge t_answer.
  typedef struct {
    real t_start;
    real t_pin;
    real t_node;
    real t_fall;
    real t_release;
    real t_answer;
  } timing_t;

  task automatic trial(input int node, input int index, input bit write, input logic [31:0] data,
                       input int reset_cycles, input int offset_ns, input real fraction_ns, input int phase,
                       output bit answered, output bit error, output logic [31:0] answer_data,
                       output timing_t timing);
    real t_fall_local;
    int  lead;
    bit  answered_local;
    bit  error_local;
    real answer_local;
    logic [31:0] data_local;

    set_ring_phase(phase);
    @(posedge ring_clk);
    timing.t_start = $realtime;
    lead = LEAD;
    while (5.0 * real'(lead + hops(node)) - real'(offset_ns) - fraction_ns < 1.0) begin
      lead++;
    end
    timing.t_pin = timing.t_start + 5.0 * real'(lead);
    timing.t_node = timing.t_pin + 5.0 * hops(node);
    timing.t_fall = timing.t_node - real'(offset_ns) - fraction_ns;
    timing.t_release = timing.t_fall + real'(reset_cycles);
    if (timing.t_fall < timing.t_start + 0.5) begin
      fail($sformatf("bench: trial offset %0d ns leaves no time before the reset", offset_ns));
      timing.t_fall = timing.t_start + 0.5;
      timing.t_release = timing.t_fall + real'(reset_cycles);
    end
    t_fall_local = timing.t_fall;
    fork
      begin
        #(t_fall_local - $realtime);
        core_rst_n = 1'b0;
        #(real'(reset_cycles));
        core_rst_n = 1'b1;
      end
      begin
        repeat (lead - 1) @(posedge ring_clk);
        @(negedge ring_clk);
        drive_flit(node, index, write, data);
        @(posedge ring_clk);
        if ($realtime < timing.t_pin - 0.001 || $realtime > timing.t_pin + 0.001) begin
          fail($sformatf("bench: flit sampled at %0.3f ns, planned at %0.3f ns", $realtime, timing.t_pin));
        end
        @(negedge ring_clk);
        clear_flit();
        wait_answer(node, index, write, answered_local, error_local, data_local, answer_local);
      end
    join
    answered = answered_local;
    error = error_local;
    answer_data = data_local;
    timing.t_answer = answer_local;
    node_trials[node]++;
    repeat (SETTLE) @(posedge ring_clk);
  endtask

  // The reset's fall lies 0.25, 0.5 or 0.75 ns before a ring edge, in turn with the offset. With the four ring
  // phases it takes twelve places against the two clocks' edges, and never one of them.
  function automatic real fraction(input int offset_ns);
    return 0.25 * real'(1 + ((offset_ns % 3) + 3) % 3);
  endfunction

  // WINDOW
  // The specification's outcome row "a ring access near a core reset", counted in ring edges at the node:
  // before the fall the access is performed; from the fifth ring edge after the fall through the second ring
  // edge after the rise it is answered at once with error; from the fifth ring edge after the rise it is
  // performed; at the edges in between either answer can come.
  localparam int W_BEFORE = 0;
  localparam int W_EITHER = 1;
  localparam int W_REFUSED = 2;
  localparam int W_PERFORMED = 3;
  int window_count [4] = '{0, 0, 0, 0};
  int window_error_count [4] = '{0, 0, 0, 0};

  // The n-th ring edge after t. Within a trial the ring edges lie at t_start + 5k, and t is never on one.
  function automatic real edge_after(input timing_t timing, input real t, input int n);
    return timing.t_start + 5.0 * ($floor((t - timing.t_start) / 5.0) + real'(n));
  endfunction

  function automatic int window_of(input timing_t timing);
    real refused_from;
    real refused_to;
    real performed_from;
    refused_from = edge_after(timing, timing.t_fall, 5);
    refused_to = edge_after(timing, timing.t_release, 2);
    performed_from = edge_after(timing, timing.t_release, 5);
    if (timing.t_node < timing.t_fall) begin
      return W_BEFORE;
    end
    if (timing.t_node > refused_from - 0.001 && timing.t_node < refused_to + 0.001) begin
      return W_REFUSED;
    end
    if (timing.t_node > performed_from - 0.001) begin
      return W_PERFORMED;
    end
    return W_EITHER;
  endfunction

  function automatic string window_name(input int window);
    case (window)
      W_BEFORE: return "before the fall: performed";
      W_REFUSED: return "fifth edge after the fall to second edge after the rise: refused";
      W_PERFORMED: return "from the fifth edge after the rise: performed";
      default: return "either answer";
    endcase
  endfunction

  // Checks of the answer against the window, common to writes and reads.
  function automatic void check_window(input string where, input int window, input bit error,
                                       input timing_t timing);
    window_count[window]++;
    if (error) begin
      window_error_count[window]++;
    end
    if (error && (window == W_BEFORE || window == W_PERFORMED)) begin
      window_errors++;
      fail($sformatf("%s: answered with error, the specification's window (%s) wants it performed", where,
                     window_name(window)));
    end
    if (!error && window == W_REFUSED) begin
      window_errors++;
      fail($sformatf("%s: answered without error, the specification's window (%s) wants it refused", where,
                     window_name(window)));
    end
    if (error && window == W_REFUSED && (timing.t_answer < timing.t_pin + 5.0 * PASS_EDGES - 0.001 ||
                                         timing.t_answer > timing.t_pin + 5.0 * PASS_EDGES + 0.001)) begin
      window_errors++;
      fail($sformatf("%s: refused, but answered %0.1f ring cycles after the pins took it, not at once (%0d)", where,
                     (timing.t_answer - timing.t_pin) / 5.0, PASS_EDGES));
    end
  endfunction

  function automatic string timing_text(input timing_t timing);
    return $sformatf("core_rst_n low from %0.3f to %0.3f ns, flit at the pins %0.3f ns and at its node %0.3f ns (%0.1f ns after the fall), answer at %0.3f ns",
                     timing.t_fall, timing.t_release, timing.t_pin, timing.t_node, timing.t_node - timing.t_fall,
                     timing.t_answer);
  endfunction

  // WRITE SWEEP
  task automatic write_trial(input int node, input int index, input logic [31:0] data,
                             input logic [31:0] reset_value, input int reset_cycles, input int offset_ns,
                             input int phase);
    bit          answered;
    bit          error;
    logic [31:0] answer_data;
    logic [31:0] readback;
    logic [31:0] other;
    logic [31:0] other_value;
    int          other_index;
    timing_t     timing;
    int          window;
    string       where;

    write_trials++;
    trial(node, index, 1'b1, data, reset_cycles, offset_ns, fraction(offset_ns), phase, answered, error,
          answer_data, timing);
    where = $sformatf("%s write %h, reset of %0d core cycles, %s, ring phase %0d", reg_name(node, index), data,
                      reset_cycles, timing_text(timing), phase);
    if (!answered) begin
      return;
    end
    quiet_access(node, index, 1'b0, 32'h0, readback);

    // A read of another register of the node, whose value is known, shows an answer that repeats an earlier one.
    if (node == TOP_NODE) begin
      other_index = REG_CHAN_CFG + (index - REG_CHAN_CFG + 1) % CHANNELS;
      other_value = CHAN_CFG_RESET;
    end else begin
      other_index = REG_ID;
      other_value = 32'h0000_2000 | 32'(node);
    end
    quiet_access(node, other_index, 1'b0, 32'h0, other);
    if (other !== other_value) begin
      bad_data++;
      fail($sformatf("%s: a read of %s then returns %h, not %h", where, reg_name(node, other_index), other,
                     other_value));
    end

    if (error) begin
      write_errors++;
    end else begin
      write_normals++;
    end
    window = window_of(timing);
    check_window(where, window, error, timing);
    if (answer_data !== data) begin
      bad_data++;
      fail($sformatf("%s: %s answer carries data %h, not the written data", where, error ? "error" : "normal",
                     answer_data));
    end
    if (error && readback !== reset_value) begin
      error_performed++;
      fail($sformatf("%s: answered with error (nothing performed), but the register reads %h, reset value %h",
                     where, readback, reset_value));
    end
    // A write performed before the reset reached the node takes the reset value; one that reaches its node
    // after the rise can only have been performed after the reset.
    if (!error && readback !== data) begin
      if (readback === reset_value && timing.t_node < timing.t_release) begin
        write_undone++;
      end else begin
        normal_missing++;
        fail($sformatf("%s: answered without error (performed), but the register reads %h", where, readback));
      end
    end
  endtask

  // Each register takes the two values in turn, so that a read that returns an earlier answer shows.
  task automatic write_sweep();
    int step;
    step = 0;
    for (int cycles = RESET_MIN; cycles <= RESET_MAX; cycles++) begin
      for (int offset = -BEFORE_FALL; offset <= cycles + AFTER_RELEASE; offset++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          write_trial(TOP_NODE, REG_CHAN_CFG + step % CHANNELS, (step / CHANNELS % 2 == 0) ? 32'h0000_531e : 32'h0000_a70f,
                      CHAN_CFG_RESET, cycles, offset, phase);
          write_trial(step % SLICES, REG_CTRL, (step / SLICES % 2 == 0) ? 32'h0000_0081 : 32'h0000_0080, CTRL_RESET, cycles,
                      offset, phase);
          step++;
        end
      end
    end
    // A few longer resets, so that the refused window of the specification is not empty.
    foreach (LONG_RESETS[n]) begin
      for (int offset = -BEFORE_FALL; offset <= LONG_RESETS[n] + AFTER_RELEASE; offset++) begin
        write_trial(TOP_NODE, REG_CHAN_CFG + step % CHANNELS, (step / CHANNELS % 2 == 0) ? 32'h0000_531e : 32'h0000_a70f,
                    CHAN_CFG_RESET, LONG_RESETS[n], offset, step % PHASES);
        write_trial(step % SLICES, REG_CTRL, (step / SLICES % 2 == 0) ? 32'h0000_0081 : 32'h0000_0080, CTRL_RESET,
                    LONG_RESETS[n], offset, (step + 1) % PHASES);
        step++;
      end
    end
  endtask

  // SLOW CORE
  // The handshake must not rest on the ratio of the clocks: at the specified ratio the core domain answers
  // within one ring cycle, so a ring side that ends an access without waiting for the synchronized
  // acknowledge still passes the sweeps. With the core clock at 7 ns, each node takes two writes and reads
  // away from any reset, and every answer must carry what the core domain read. Then each node takes reads
  // of a register that a core reset of four cycles leaves alone or resets, with the reset falling 30 to 52 ns
  // before the read reaches the node, so that the ring side sees the reset while the request is high and
  // the core domain has not yet answered. The node read a different register just before, so an answer that
  // the core domain did not give shows.
  localparam real SLOW_CORE_HALF_NS = 3.5;
  localparam logic [31:0] SLOW_OTHER = 32'h0000_3c05;
  int slow_accesses = 0;

  task automatic slow_core_check();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] other_value;
    int          index;
    int          other_index;

    quiet_access(TOP_NODE, REG_CHAN_CFG + 1, 1'b1, SLOW_OTHER, value);
    @(negedge core_clk);
    core_half_ns = SLOW_CORE_HALF_NS;
    repeat (4) @(posedge core_clk);
    for (int round = 0; round < 2; round++) begin
      for (int node = 0; node <= TOP_NODE; node++) begin
        if (node == TOP_NODE) begin
          index = REG_CHAN_CFG;
          written = (round == 0) ? 32'h0000_531e : 32'h0000_a70f;
          other_index = REG_CHAN_CFG + 1;
          other_value = SLOW_OTHER;
        end else begin
          index = REG_CTRL;
          written = (round == 0) ? 32'h0000_0081 : 32'h0000_0080;
          other_index = REG_ID;
          other_value = 32'h0000_2000 | 32'(node);
        end
        quiet_access(node, index, 1'b1, written, value);
        quiet_access(node, index, 1'b0, 32'h0, value);
        if (value !== written) begin
          bad_data++;
          fail($sformatf("core clock at 7 ns: %s reads %h after a write of %h", reg_name(node, index), value, written));
        end
        quiet_access(node, other_index, 1'b0, 32'h0, value);
        if (value !== other_value) begin
          bad_data++;
          fail($sformatf("core clock at 7 ns: %s reads %h, not %h", reg_name(node, other_index), value, other_value));
        end
        slow_accesses += 3;
      end
    end
    for (int offset = 30; offset <= 52; offset += 2) begin
      for (int node = 0; node <= TOP_NODE; node++) begin
        slow_reset_read(node, offset);
      end
    end
  endtask

  task automatic slow_reset_read(input int node, input int offset_ns);
    logic [31:0] value;
    logic [31:0] answer_data;
    bit          answered;
    bit          error;
    timing_t     timing;
    int          index;
    bit          allowed;

    if (node == TOP_NODE) begin
      quiet_access(node, REG_CHAN_CFG + 1, 1'b1, SLOW_OTHER, value);
      quiet_access(node, REG_CHAN_CFG, 1'b1, 32'h0000_531e, value);
      quiet_access(node, REG_CHAN_CFG, 1'b0, 32'h0, value);
      index = REG_CHAN_CFG + 1;
    end else begin
      quiet_access(node, REG_CTRL, 1'b1, 32'h0000_0081, value);
      quiet_access(node, REG_CTRL, 1'b0, 32'h0, value);
      index = REG_ID;
    end
    trial(node, index, 1'b0, 32'h0000_5a5a, 28, offset_ns, 0.5, 0, answered, error, answer_data, timing);
    slow_accesses += 4;
    if (!answered) begin
      return;
    end
    if (error) begin
      allowed = (answer_data === 32'h0000_5a5a);
    end else if (node == TOP_NODE) begin
      allowed = (answer_data === SLOW_OTHER || answer_data === CHAN_CFG_RESET);
    end else begin
      allowed = (answer_data === (32'h0000_2000 | 32'(node)));
    end
    if (!allowed) begin
      bad_data++;
      fail($sformatf("core clock at 7 ns: %s read with a core reset %0d ns before it reached the node answered %s with %h",
                     reg_name(node, index), offset_ns, error ? "error" : "without error", answer_data));
    end
  endtask

  // READ SWEEP
  task automatic read_trial(input int node, input int index, input logic [31:0] old_value, input logic [31:0] reset_value,
                            input bit preset, input int offset_ns, input int phase);
    bit          answered;
    bit          error;
    logic [31:0] answer_data;
    logic [31:0] incoming;
    logic [31:0] unused;
    timing_t     timing;
    string       where;

    if (preset) begin
      quiet_access(node, index, 1'b1, old_value, unused);
    end
    read_trials++;
    incoming = 32'hd0d0_0000 | 32'(read_trials);
    trial(node, index, 1'b0, incoming, RESET_MIN, -offset_ns, fraction(offset_ns), phase, answered, error,
          answer_data, timing);
    where = $sformatf("%s read (flit data %h), reset of %0d core cycles, %s, ring phase %0d", reg_name(node, index),
                      incoming, RESET_MIN, timing_text(timing), phase);
    if (!answered) begin
      return;
    end
    check_window(where, window_of(timing), error, timing);
    if (error) begin
      read_errors++;
      if (answer_data !== incoming) begin
        bad_data++;
        fail($sformatf("%s: error answer carries %h, not the incoming data", where, answer_data));
      end
    end else begin
      read_normals++;
      if (answer_data === old_value && old_value !== reset_value) begin
        read_old++;
      end else if (answer_data !== reset_value) begin
        bad_data++;
        fail($sformatf("%s: normal answer reads %h, expected %h or the reset value %h", where, answer_data, old_value,
                       reset_value));
      end
    end
  endtask

  task automatic read_sweep();
    int step;
    int node;
    step = 0;
    for (int offset = READ_FROM; offset <= READ_TO; offset++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int turn = 0; turn < 3; turn++) begin
          node = (turn == 0) ? TOP_NODE : (turn == 1) ? (step % SLICES) : ((step + 4) % SLICES);
          if (node == TOP_NODE) begin
            read_trial(node, REG_CHAN_CFG + step % CHANNELS, 32'h0000_531e, CHAN_CFG_RESET, 1'b1, offset, phase);
          end else if (turn == 1) begin
            read_trial(node, REG_CTRL, 32'h0000_0080, CTRL_RESET, 1'b1, offset, phase);
          end else begin
            read_trial(node, REG_ID, 32'h0000_2000 | 32'(node), 32'h0000_2000 | 32'(node), 1'b0, offset, phase);
          end
        end
        step++;
      end
    end
  endtask

  // SUMMARY
  task automatic summary();
    string verdict;
    string wanted;
    bit    found;
    for (int n = 0; n < answer_changes && n < REPORT_LIMIT; n++) begin
      fail(change_messages[n]);
    end
    if (answer_changes > REPORT_LIMIT) begin
      errors += answer_changes - REPORT_LIMIT;
    end
    for (int node = 0; node <= TOP_NODE; node++) begin
      wanted = (node == TOP_NODE) ? "dut.u_ring_head.u_node.u_answer_check" :
               $sformatf("dut.u_slice%0d.u_ring_node.u_answer_check", node);
      found = 1'b0;
      foreach (checker_paths[i]) begin
        if (checker_paths[i].len() >= wanted.len() &&
            checker_paths[i].substr(checker_paths[i].len() - wanted.len(), checker_paths[i].len() - 1) == wanted) begin
          found = 1'b1;
        end
      end
      if (!found && answer_check_optional) begin
        $display("answer hold: no check bound at %s (design read flat), not checked there", wanted);
      end else if (!found) begin
        fail($sformatf("answer hold check not bound at %s", wanted));
      end
    end
    $display("answer hold: %0d nodes bound, %0d answers watched (%0d with a core reset at the node before the request fell), %0d changed",
             checkers, answers_watched, answers_across_reset, answer_changes);
    if (errors > REPORT_LIMIT) begin
      $display("%0d more failures not shown", errors - REPORT_LIMIT);
    end
    $display("write sweep: %0d writes (resets of %0d to %0d, %0d and %0d core cycles, flit at its node %0d ns before the fall to %0d ns after the release), %0d error answers, %0d normal answers (%0d undone by the reset)",
             write_trials, RESET_MIN, RESET_MAX, LONG_RESETS[0], LONG_RESETS[1], BEFORE_FALL, AFTER_RELEASE, write_errors, write_normals,
             write_undone);
    $display("read sweep: %0d reads (reset of %0d core cycles falling %0d to %0d ns after the flit reached its node), %0d error answers, %0d normal answers (%0d with the value before the reset)",
             read_trials, RESET_MIN, READ_FROM, READ_TO, read_errors, read_normals, read_old);
    $display("slow core: %0d accesses with the core clock at 7 ns", slow_accesses);
    $display("failures: %0d error answers with the write performed, %0d normal answers with the write missing, %0d answers against the specification's window, %0d answers with wrong data, %0d answers changed while the ring side could sample them",
             error_performed, normal_missing, window_errors, bad_data, answer_changes);
    $display("window at the node: %0d before the fall (%0d error), %0d either (%0d error), %0d refused (%0d error), %0d after the settle (%0d error)",
             window_count[W_BEFORE], window_error_count[W_BEFORE], window_count[W_EITHER],
             window_error_count[W_EITHER], window_count[W_REFUSED], window_error_count[W_REFUSED],
             window_count[W_PERFORMED], window_error_count[W_PERFORMED]);
    $display("trials per node 0..8: %0d %0d %0d %0d %0d %0d %0d %0d %0d; %0d set-up and read-back accesses",
             node_trials[0], node_trials[1], node_trials[2], node_trials[3], node_trials[4], node_trials[5],
             node_trials[6], node_trials[7], node_trials[8], other_accesses);
    verdict = (errors == 0) ? "BENCH PASS" : "BENCH FAIL";
    $display("ring reset check: %0d accesses, %0d error answers, %0d normal answers, %0d misses, %0d failures: %s",
             write_trials + read_trials, write_errors + read_errors, write_normals + read_normals, misses, errors,
             verdict);
    $display("%s", verdict);
    if (errors != 0) begin
      $error("%s", verdict);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
    summary();
  end

  // RUN
  logic [31:0] data;

  // The sign-off command reads its verdict from the last line, and its mutant runs read the design under test
  // flat, so that the answer hold check has no node there to bind to.
  initial begin
    answer_check_optional = $test$plusargs("answer_check_optional");
    foreach (node_trials[n]) begin
      node_trials[n] = 0;
    end
    repeat (48) @(posedge core_clk);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (20) @(posedge ring_clk);
    checks_on = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      quiet_access(s, REG_ID, 1'b0, 32'h0, data);
      if (data !== (32'h0000_2000 | 32'(s))) begin
        fail($sformatf("slice %0d ID reads %h", s, data));
      end
    end
    quiet_access(TOP_NODE, REG_CHAN_CFG, 1'b0, 32'h0, data);
    if (data !== CHAN_CFG_RESET) begin
      fail($sformatf("CHAN_CFG[0] reads %h after reset", data));
    end
    write_sweep();
    read_sweep();
    slow_core_check();
    summary();
  end

endmodule
