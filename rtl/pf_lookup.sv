// Demand queues and the two-bank tag and map lookup pipeline (L0 to L4) of a slice.
module pf_lookup
  import pf_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    dmd_valid,
  input  logic [159:0]  dmd_addr,
  input  logic [1:0]    dmd_first,
  output logic [1:0]    dmd_credit,
  input  logic [1:0]    cand_room,
  output logic [1:0]    cand_push,
  output logic [79:0]   cand_line,
  output logic [5:0]    cand_chan,
  input  logic          cand_en,
  output logic          tags_cleared,
  output logic [4:0]    bank0_count,
  output logic [4:0]    bank1_count,
  output logic          event_lookup,
  output logic          event_hit,
  output logic [1:0]    event_cand,
  output logic [1:0]    event_drop
);

  // A demand as queued and carried down the pipeline. The set takes the place of zone
  // bits 7 to 1, which are rebuilt from it and the tag for the candidates.
  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [SET_BITS-1:0]    set;
    logic                   zone_low;
    logic [OFFSET_BITS-1:0] offset;
  } demand_t;

  localparam int DEMAND_BITS = $bits(demand_t);
  localparam int ROW_BITS = 128;

  // INITIAL TAG CLEAR AND CREDITS
  logic       clearing;
  logic       crediting;
  logic [6:0] init_step;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      crediting <= 1'b0;
      tags_cleared <= 1'b0;
      init_step <= '0;
    end else if (clearing) begin
      init_step <= init_step + 1'b1;
      if (init_step == 7'd127) begin
        clearing <= 1'b0;
        crediting <= 1'b1;
      end
    end else if (crediting) begin
      init_step <= init_step + 1'b1;
      if (init_step == 7'(BANK_CREDITS - 1)) begin
        crediting <= 1'b0;
        tags_cleared <= 1'b1;
      end
    end
  end

  // S0: HASHES AND GRANT ORDER
  demand_t    lane_demand [LANES];
  logic [3:0] lane_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      line_t line;
      zone_t zone;
      line = dmd_addr[LINE_BITS*lane +: LINE_BITS];
      zone = zone_of(line);
      lane_bank[lane] = bank_of(zone);
      lane_demand[lane] = '{tag: tag_of(zone), set: set_of(zone), zone_low: zone[0],
                            offset: line[OFFSET_BITS-1:0]};
    end
  end

  logic [3:0]               order_push [2];
  logic [4*DEMAND_BITS-1:0] order_data;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [1:0] lane;
      lane = dmd_first + 2'(position);
      order_data[position*DEMAND_BITS +: DEMAND_BITS] = lane_demand[lane];
      order_push[0][position] = dmd_valid[lane] && !lane_bank[lane];
      order_push[1][position] = dmd_valid[lane] && lane_bank[lane];
    end
  end

  // S0: DEMAND QUEUES
  // Every demand is written into its bank's queue. One that starts by bypass in the same
  // cycle is written at the queue's read pointer and popped at once, so the queue never
  // holds it and the pointers need no special case.
  logic [1:0] start;
  logic [1:0] nonempty;
  demand_t    queue_head [2];

  pf_dmd_queue #(
    .DEPTH (BANK_CREDITS),
    .WIDTH (DEMAND_BITS)
  ) u_queue0 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (order_push[0]),
    .push_data (order_data),
    .pop       (start[0]),
    .head      (queue_head[0]),
    .nonempty  (nonempty[0]),
    .count     (bank0_count)
  );

  pf_dmd_queue #(
    .DEPTH (BANK_CREDITS),
    .WIDTH (DEMAND_BITS)
  ) u_queue1 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (order_push[1]),
    .push_data (order_data),
    .pop       (start[1]),
    .head      (queue_head[1]),
    .nonempty  (nonempty[1]),
    .count     (bank1_count)
  );

  // L0: BYPASS
  // A bank with an empty queue takes its first demand in grant order straight from the
  // port registers, in the cycle in which it arrives.
  logic [1:0] arriving;
  demand_t    arrival [2];
  demand_t    head [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic seen;
      seen = 1'b0;
      arrival[bank] = '0;
      for (int position = 0; position < 4; position++) begin
        if (order_push[bank][position] && !seen) begin
          arrival[bank] = order_data[position*DEMAND_BITS +: DEMAND_BITS];
        end
        seen = seen || order_push[bank][position];
      end
      arriving[bank] = seen;
      head[bank] = nonempty[bank] ? queue_head[bank] : arrival[bank];
    end
  end

  // L0: SLOT RULE AND BANK PICK
  // A bank that started in cycle s starts nothing in s+1 (tag write-back) or s+3 (map
  // write of L4 against the map read of L1). When both banks can start, the bank that
  // started in s-2 goes first, which keeps the two banks interleaved.
  logic [1:0] started_1;     // per bank, started one, two and three cycles ago
  logic [1:0] started_2;
  logic [1:0] started_3;
  logic [1:0] can_start;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      can_start[bank] = tags_cleared && (nonempty[bank] || arriving[bank]) && !started_1[bank]
                        && !started_3[bank];
    end
    start[1] = can_start[1] && (!can_start[0] || started_2[1]);
    start[0] = can_start[0] && !start[1];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started_1 <= '0;
      started_2 <= '0;
      started_3 <= '0;
    end else begin
      started_1 <= start;
      started_2 <= started_1;
      started_3 <= started_2;
    end
  end

  assign dmd_credit = start | {2{crediting}};
  assign event_lookup = |start;

  // L1 REGISTERS
  logic    l1_valid;
  logic    l1_bank;
  demand_t l1_demand;

  always_ff @(posedge core_clk) begin
    l1_bank <= start[1];
    l1_demand <= start[1] ? head[1] : head[0];
  end

  assign l1_valid = |started_1;

  // L1: TAG COMPARE AND WRITE-BACK
  logic [1:0] tag_hit;
  logic [1:0] tag_way;

  pf_lookup_tag u_tag0 (
    .clk        (core_clk),
    .clear      (clearing),
    .clear_row  (init_step),
    .read       (start[0]),
    .read_set   (head[0].set),
    .update     (started_1[0]),
    .update_set (l1_demand.set),
    .update_tag (l1_demand.tag),
    .hit        (tag_hit[0]),
    .way        (tag_way[0])
  );

  pf_lookup_tag u_tag1 (
    .clk        (core_clk),
    .clear      (clearing),
    .clear_row  (init_step),
    .read       (start[1]),
    .read_set   (head[1].set),
    .update     (started_1[1]),
    .update_set (l1_demand.set),
    .update_tag (l1_demand.tag),
    .hit        (tag_hit[1]),
    .way        (tag_way[1])
  );

  // MAP SRAMS
  // Read at the end of L1 at {set, way}, written at the end of L4 with the new row.
  logic [1:0]          l4_start;
  logic                l4_way;
  demand_t             l4_demand;
  logic [ROW_BITS-1:0] new_row;
  logic [7:0]          map_addr [2];
  logic [ROW_BITS-1:0] map_rdata [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (l4_start[bank]) begin
        map_addr[bank] = {l4_demand.set, l4_way};
      end else begin
        map_addr[bank] = {l1_demand.set, tag_way[bank]};
      end
    end
  end

  pf_map_ram u_map0 (
    .clk   (core_clk),
    .ce    (l4_start[0] || started_1[0]),
    .we    (l4_start[0]),
    .addr  (map_addr[0]),
    .wdata (new_row),
    .rdata (map_rdata[0])
  );

  pf_map_ram u_map1 (
    .clk   (core_clk),
    .ce    (l4_start[1] || started_1[1]),
    .we    (l4_start[1]),
    .addr  (map_addr[1]),
    .wdata (new_row),
    .rdata (map_rdata[1])
  );

  // L2 REGISTERS
  logic    l2_valid;
  logic    l2_bank;
  logic    l2_hit;
  logic    l2_way;
  demand_t l2_demand;
  logic    l2_clk;

  pf_clock_gate u_gate_l2 (
    .clk         (core_clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_bank <= l1_bank;
    l2_hit <= tag_hit[l1_bank];
    l2_way <= tag_way[l1_bank];
    l2_demand <= l1_demand;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  assign event_hit = l2_valid && l2_hit;

  // L2: IN-FLIGHT COMPARE
  // The lookup now in L4 started two cycles before this one. Its row reaches the map SRAM
  // after this lookup's read, so a hit on the same {set, way} takes its row in L3.
  logic l4_valid;
  logic in_flight_match;

  assign in_flight_match = l4_valid && (l4_start[1] == l2_bank) && (l4_demand.set == l2_demand.set)
                           && (l4_way == l2_way);

  // L3 REGISTERS
  logic                l3_valid;
  logic                l3_bank;
  logic                l3_way;
  logic                l3_take_row;
  logic                l3_take_update;
  logic [11:0]         l3_shift;       // t decoded for the stride tests
  demand_t             l3_demand;
  logic [ROW_BITS-1:0] l3_row;
  logic                l3_clk;

  pf_clock_gate u_gate_l3 (
    .clk         (core_clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_bank <= l2_bank;
    l3_way <= l2_way;
    l3_take_row <= l2_hit && !in_flight_match;
    l3_take_update <= l2_hit && in_flight_match;
    l3_demand <= l2_demand;
    l3_row <= l2_bank ? map_rdata[1] : map_rdata[0];
    for (int group = 0; group < 3; group++) begin
      l3_shift[4*group +: 4] <= 4'b0001 << l2_demand.offset[2*group +: 2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  // L3: MERGE AND STRIDE TESTS
  // A miss starts from an empty row.
  logic [ROW_BITS-1:0] in_flight;
  logic [ROW_BITS-1:0] merged;
  logic [ROW_BITS-1:0] base_row;
  logic [63:0]         demand_line;
  logic [31:0]         qualify;

  always_comb begin
    merged = (l3_row & {ROW_BITS{l3_take_row}}) | (in_flight & {ROW_BITS{l3_take_update}});
    demand_line = 64'd1 << l3_demand.offset;
    for (int line = 0; line < 64; line++) begin
      base_row[2*line+1] = merged[2*line+1] && !demand_line[line];
      base_row[2*line] = merged[2*line] || demand_line[line];
    end
  end

  pf_stride_test u_test (
    .row     (merged),
    .offset  (l3_demand.offset),
    .shift   (l3_shift),
    .enable  (cand_en),
    .qualify (qualify)
  );

  // L4 REGISTERS
  logic [ROW_BITS-1:0] l4_base;
  logic [31:0]         l4_qualify;
  logic [11:0]         l4_shift;
  logic                l4_clk;

  pf_clock_gate u_gate_l4 (
    .clk         (core_clk),
    .enable      (l3_valid),
    .test_enable (scan_en),
    .gated_clk   (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_way <= l3_way;
    l4_demand <= l3_demand;
    l4_base <= base_row;
    l4_qualify <= qualify;
    l4_shift <= l3_shift;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l4_start <= '0;
    end else begin
      l4_start[0] <= l3_valid && !l3_bank;
      l4_start[1] <= l3_valid && l3_bank;
    end
  end

  assign l4_valid = |l4_start;

  // L4: STRIDE CHOICE AND NEW ROW
  // Chosen lines were untouched, so marking them prefetched only sets their upper bit.
  logic [63:0] prefetched;
  logic [5:0]  first_line;
  logic [5:0]  second_line;

  pf_stride_pick u_pick (
    .valid       (l4_valid),
    .qualify     (l4_qualify),
    .offset      (l4_demand.offset),
    .shift       (l4_shift),
    .room        (cand_room),
    .push        (cand_push),
    .first_line  (first_line),
    .second_line (second_line),
    .prefetched  (prefetched),
    .pushed      (event_cand),
    .dropped     (event_drop)
  );

  always_comb begin
    for (int line = 0; line < 64; line++) begin
      new_row[2*line+1] = l4_base[2*line+1] || prefetched[line];
      new_row[2*line] = l4_base[2*line];
    end
  end

  // IN-FLIGHT ROW
  // Only one lookup can leave L4 per cycle, and the one that a lookup in L3 must merge
  // left L4 in the cycle before, so a single register serves both banks.
  logic in_flight_clk;

  pf_clock_gate u_gate_in_flight (
    .clk         (core_clk),
    .enable      (l4_valid),
    .test_enable (scan_en),
    .gated_clk   (in_flight_clk)
  );

  always_ff @(posedge in_flight_clk) begin
    in_flight <= new_row;
  end

  // CANDIDATES
  zone_t zone;
  line_t first_candidate;
  line_t second_candidate;

  always_comb begin
    zone = {l4_demand.tag,
            l4_demand.set ^ l4_demand.tag[6:0] ^ l4_demand.tag[13:7] ^ l4_demand.tag[20:14],
            l4_demand.zone_low};
    first_candidate = {zone, first_line};
    second_candidate = {zone, second_line};
  end

  assign cand_line = {second_candidate, first_candidate};
  assign cand_chan = {chan_of(second_candidate), chan_of(first_candidate)};

endmodule
