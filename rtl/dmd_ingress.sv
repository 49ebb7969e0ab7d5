// Demand intake: lane skids, slice and bank credit pools, ordered grant and launch to the slices.
module dmd_ingress
  import pf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            dmd_valid,
  output logic [LANES-1:0]            dmd_ready,
  input  logic [LANES*LINE_BITS-1:0]  dmd_addr,
  input  logic [2*SLICES-1:0]         slice_credit,   // bit 2i+b: dmd_credit[b] of slice i
  output logic [SLICES*LANES-1:0]     launch_valid,   // bit 4i+l: lane l for slice i
  output logic [LANES*LINE_BITS-1:0]  launch_addr,
  output logic [1:0]                  launch_first
);

  localparam int POOLS = 2 * SLICES;
  localparam int POOL_BITS = $clog2(POOLS);
  localparam int LEVELS = BANK_CREDITS;

  typedef struct packed {
    logic [POOL_BITS-1:0] pool;                       // {slice, bank}
    line_t                line;
  } demand_t;

  // RESET COPIES
  // The pool levels hold most of the reset loads, so they get a copy of their own.
  logic lane_reset_n_q;
  logic pool_reset_n_q;

  always_ff @(posedge clk) begin
    lane_reset_n_q <= rst_n;
    pool_reset_n_q <= rst_n;
  end

  // PIN HASH
  demand_t pin_demand [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pin_demand[l].line = dmd_addr[LINE_BITS*l +: LINE_BITS];
      pin_demand[l].pool = {slice_of(zone_of(pin_demand[l].line)), bank_of(zone_of(pin_demand[l].line))};
    end
  end

  // LANE SKIDS
  // Entries are written only from the pins and a pop only moves the read pointer, so the late
  // grant drives a few flops and not the demand fields.
  demand_t          entry_q [LANES][2];
  logic [LANES-1:0] read_q;
  logic [LANES-1:0] write_q;
  logic [LANES-1:0] head_valid_q;
  logic [LANES-1:0] second_valid_q;
  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] push;
  demand_t          head [LANES];

  assign push = dmd_valid & ready_q;
  assign dmd_ready = ready_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head[l] = entry_q[l][read_q[l]];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!lane_reset_n_q) begin
        read_q[l] <= 1'b0;
        write_q[l] <= 1'b0;
        head_valid_q[l] <= 1'b0;
        second_valid_q[l] <= 1'b0;
      end else begin
        read_q[l] <= read_q[l] ^ grant[l];
        write_q[l] <= write_q[l] ^ push[l];
        head_valid_q[l] <= second_valid_q[l] || push[l] || (head_valid_q[l] && !grant[l]);
        second_valid_q[l] <= head_valid_q[l] && (second_valid_q[l] || push[l]) && !grant[l];
      end
    end
  end

  // The ready flags take the unit's reset a cycle ahead of the skids, so dmd_ready falls within four
  // cycles of the reset pin. On release ready rises a cycle after the skids have left reset, so no
  // demand is taken into a skid in reset.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        ready_q[l] <= 1'b0;
      end else begin
        ready_q[l] <= !(head_valid_q[l] && (second_valid_q[l] || push[l]) && !grant[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (push[l]) begin
        entry_q[l][write_q[l]] <= pin_demand[l];
      end
    end
  end

  // POOL LEVELS
  // Each pool count is kept as a thermometer (level_q[p][k] = count > k), so the grant reads
  // registered flags and the update is a shift by the number of demands aimed at the pool.
  logic [LEVELS-1:0] level_q  [POOLS];
  logic [POOLS-1:0]  credit_q;
  logic [POOLS-1:0]  head_pool_hot [LANES];
  logic [2:0]        pool_demands [POOLS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_pool_hot[l] = '0;
      head_pool_hot[l][head[l].pool] = head_valid_q[l];
    end
    for (int p = 0; p < POOLS; p++) begin
      pool_demands[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        pool_demands[p] = pool_demands[p] + 3'(head_pool_hot[l][p]);
      end
    end
  end

  // A pool grants min(count, demands) this cycle whatever the lane order, so the count
  // update needs only the demand count per pool.
  always_ff @(posedge clk) begin
    for (int p = 0; p < POOLS; p++) begin
      if (!pool_reset_n_q) begin
        level_q[p] <= '0;
      end else begin
        level_q[p] <= pool_update(level_q[p], pool_demands[p], credit_q[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pool_reset_n_q) begin
      credit_q <= '0;
    end else begin
      credit_q <= slice_credit;
    end
  end

  function automatic logic [LEVELS-1:0] pool_update(input logic [LEVELS-1:0] level, input logic [2:0] taken,
                                                    input logic credit);
    logic [LEVELS-1:0] remain;
    logic [LEVELS-1:0] result;
    for (int k = 0; k < LEVELS; k++) begin
      remain[k] = 1'b0;
      for (int n = 0; n <= LANES; n++) begin
        if (taken == 3'(n) && k + n < LEVELS) begin
          remain[k] = level[k+n];
        end
      end
    end
    result = credit ? {remain[LEVELS-2:0], 1'b1} : remain;
    return result;
  endfunction

  // ORDERED GRANT
  // A lane is granted when its pool holds more credits than the lanes ahead of it in this
  // cycle's order that want the same pool.
  logic [1:0]       first_q;
  logic [LANES-1:0] pool_above [LANES];               // [l][k]: pool of lane l holds more than k
  logic [1:0]       ahead_same [LANES];

  function automatic logic [1:0] order_of(input logic [1:0] lane, input logic [1:0] first);
    return lane - first;
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANES; k++) begin
        pool_above[l][k] = 1'b0;
        for (int p = 0; p < POOLS; p++) begin
          if (k < LEVELS) begin
            pool_above[l][k] = pool_above[l][k] | (head_pool_hot[l][p] & level_q[p][k]);
          end
        end
      end
      ahead_same[l] = '0;
      for (int m = 0; m < LANES; m++) begin
        if (m != l && head_valid_q[m] && head[m].pool == head[l].pool &&
            order_of(2'(m), first_q) < order_of(2'(l), first_q)) begin
          ahead_same[l] = ahead_same[l] + 2'd1;
        end
      end
      grant[l] = head_valid_q[l] && pool_above[l][ahead_same[l]];
    end
  end

  // HEAD LANE
  // The head lane stays first until its demand is granted, then passes to the next lane
  // with a demand waiting.
  logic [1:0] next_first;

  always_comb begin
    next_first = first_q;
    for (int step = LANES - 1; step >= 1; step--) begin
      if (head_valid_q[2'(first_q + 2'(step))]) begin
        next_first = first_q + 2'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_reset_n_q) begin
      first_q <= '0;
    end else if (!head_valid_q[first_q] || grant[first_q]) begin
      first_q <= next_first;
    end
  end

  // LAUNCH
  always_ff @(posedge clk) begin
    if (!lane_reset_n_q) begin
      launch_valid <= '0;
      launch_first <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          launch_valid[LANES*s+l] <= grant[l] && head[l].pool[POOL_BITS-1:1] == 3'(s);
        end
      end
      launch_first <= first_q;
    end
  end

  // Addresses follow the heads whether granted or not, and the valid mask qualifies them.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      launch_addr[LINE_BITS*l +: LINE_BITS] <= head[l].line;
    end
  end

endmodule
