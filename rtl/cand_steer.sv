// Candidate steering: staging FIFOs per slice lane, per-channel round-robin take into the channel queues.
module cand_steer
  import pf_pkg::*;
#(
  localparam int DROP_BITS = $clog2(2 * SLICES + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [2*SLICES-1:0]                 cand_valid,    // staging lane 2i+j: slice i, lane j
  input  logic [2*SLICES*LINE_BITS-1:0]       cand_addr,
  input  logic [2*SLICES*3-1:0]               cand_chan,
  output logic [2*SLICES-1:0]                 cand_credit,
  output logic [CHANNELS-1:0]                 port_valid,
  output logic [CHANNELS*LINE_BITS-1:0]       port_addr,
  input  logic [CHANNELS-1:0]                 port_credit,
  output logic [CHANNELS*DROP_BITS-1:0]       drop_count     // [5c+4:5c]: heads dropped last cycle
);

  localparam int STAGE_LANES = 2 * SLICES;
  localparam int STAGE_COUNT_BITS = $clog2(STAGE_DEPTH + 1);
  localparam int QUEUE_COUNT_BITS = $clog2(CHAN_QUEUE_DEPTH + 1);
  localparam int QUEUE_POINTER_BITS = $clog2(CHAN_QUEUE_DEPTH);
  localparam int PORT_COUNT_BITS = $clog2(PORT_BUFFER_DEPTH + 1);
  localparam int ORDER_BITS = 2 * STAGE_LANES;

  typedef struct packed {
    logic [2:0] chan;
    line_t      line;
  } candidate_t;

  // STAGING FIFOS
  logic [STAGE_LANES-1:0] head_valid;
  logic [2:0]             head_chan [STAGE_LANES];
  line_t                  head_line [STAGE_LANES];
  logic [STAGE_LANES-1:0] stage_pop;

  // Each entry has its own clock gate, opened only to write it, so the storage needs no data
  // multiplexers. The head is read through the read pointer. Each lane and each channel below
  // registers the unit's reset once more, so no reset net spans the unit.
  for (genvar s = 0; s < STAGE_LANES; s++) begin : g_stage
    candidate_t                  entries [STAGE_DEPTH];
    logic [STAGE_COUNT_BITS-1:0] count_q;
    logic [STAGE_COUNT_BITS-1:0] read_q;
    logic [STAGE_COUNT_BITS-1:0] write_q;
    candidate_t                  incoming;
    logic                        reset_n_q;

    always_ff @(posedge clk) begin
      reset_n_q <= rst_n;
    end

    assign incoming.chan = cand_chan[3*s +: 3];
    assign incoming.line = cand_addr[LINE_BITS*s +: LINE_BITS];

    for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
      candidate_t entry_q;
      logic       entry_clk;

      pf_clock_gate u_gate (
        .clk         (clk),
        .enable      (cand_valid[s] && write_q == STAGE_COUNT_BITS'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= incoming;
      end

      assign entries[e] = entry_q;
    end

    // The slice sends only with a staging credit, so a push never meets a full FIFO.
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        count_q <= '0;
        read_q <= '0;
        write_q <= '0;
      end else begin
        count_q <= count_q + STAGE_COUNT_BITS'(cand_valid[s]) - STAGE_COUNT_BITS'(stage_pop[s]);
        if (stage_pop[s]) begin
          read_q <= read_q == STAGE_COUNT_BITS'(STAGE_DEPTH - 1) ? '0 : read_q + 1'b1;
        end
        if (cand_valid[s]) begin
          write_q <= write_q == STAGE_COUNT_BITS'(STAGE_DEPTH - 1) ? '0 : write_q + 1'b1;
        end
      end
    end

    assign head_valid[s] = count_q != '0;
    assign head_chan[s] = entries[read_q].chan;
    assign head_line[s] = entries[read_q].line;
  end

  // CHANNEL TAKE
  // Every channel orders its requesting heads from its round-robin pointer and takes the
  // first one or two. A head whose queue is full is dropped instead, so it never waits.
  typedef struct packed {
    logic [ORDER_BITS-1:0] one;
    logic [ORDER_BITS-1:0] two;
  } tally_t;

  function automatic tally_t prefix_tally(input logic [ORDER_BITS-1:0] order);
    tally_t tally;
    tally.one = order;
    tally.two = '0;
    for (int span = 1; span < ORDER_BITS; span = span * 2) begin
      for (int i = 0; i < ORDER_BITS; i++) begin
        if ((i / span) % 2 == 1) begin
          tally.two[i] = tally.two[i] | tally.two[(i / span) * span - 1] |
                         (tally.one[i] & tally.one[(i / span) * span - 1]);
          tally.one[i] = tally.one[i] | tally.one[(i / span) * span - 1];
        end
      end
    end
    return tally;
  endfunction

  function automatic logic [STAGE_LANES-1:0] prefix_or(input logic [STAGE_LANES-1:0] hot);
    logic [STAGE_LANES-1:0] result;
    result = hot;
    for (int span = 1; span < STAGE_LANES; span = span * 2) begin
      for (int i = 0; i < STAGE_LANES; i++) begin
        if ((i / span) % 2 == 1) begin
          result[i] = result[i] | result[(i / span) * span - 1];
        end
      end
    end
    return result;
  endfunction

  logic [STAGE_LANES-1:0] request [CHANNELS];
  logic [STAGE_LANES-1:0] taken   [CHANNELS];
  logic [STAGE_LANES-1:0] dropped [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < STAGE_LANES; s++) begin
        request[c][s] = head_valid[s] && head_chan[s] == 3'(c);
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    logic [STAGE_LANES-1:0]      mask_q;              // lanes at or after the round-robin pointer
    logic [ORDER_BITS-1:0]       order;
    tally_t                      tally;
    logic [ORDER_BITS-1:0]       first_order;
    logic [ORDER_BITS-1:0]       second_order;
    logic [STAGE_LANES-1:0]      first_hot;
    logic [STAGE_LANES-1:0]      second_hot;
    logic [STAGE_LANES-1:0]      last_hot;
    logic [STAGE_LANES-1:0]      last_below;
    logic                        full;
    logic                        room_two;
    logic                        take_one;
    logic                        take_two;
    line_t                       first_line;
    line_t                       second_line;
    line_t                         entries [CHAN_QUEUE_DEPTH];
    logic [QUEUE_COUNT_BITS-1:0]   count_q;
    logic [QUEUE_POINTER_BITS-1:0] read_q;
    logic [QUEUE_POINTER_BITS-1:0] write_q;
    logic [PORT_COUNT_BITS-1:0]  credit_q;
    logic                        send;
    logic                        reset_n_q;

    always_ff @(posedge clk) begin
      reset_n_q <= rst_n;
    end

    assign full = count_q == QUEUE_COUNT_BITS'(CHAN_QUEUE_DEPTH);
    assign room_two = count_q <= QUEUE_COUNT_BITS'(CHAN_QUEUE_DEPTH - 2);

    // Take order
    assign order = {request[c] & ~mask_q, request[c] & mask_q};
    assign tally = prefix_tally(order);
    assign first_order = order & ~{tally.one[ORDER_BITS-2:0], 1'b0};
    assign second_order = order & {tally.one[ORDER_BITS-2:0], 1'b0} & ~{tally.two[ORDER_BITS-2:0], 1'b0};
    assign first_hot = first_order[STAGE_LANES-1:0] | first_order[ORDER_BITS-1:STAGE_LANES];
    assign second_hot = second_order[STAGE_LANES-1:0] | second_order[ORDER_BITS-1:STAGE_LANES];

    assign take_one = !full && request[c] != '0;
    assign take_two = !full && room_two && second_hot != '0;
    assign taken[c] = full ? '0 : (first_hot | (room_two ? second_hot : '0));
    assign dropped[c] = full ? request[c] : '0;
    assign last_hot = take_two ? second_hot : first_hot;
    assign last_below = prefix_or(last_hot);

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        mask_q <= '0;
      end else if (take_one) begin
        mask_q <= last_below & ~last_hot;
      end
    end

    // Take data
    always_comb begin
      first_line = '0;
      second_line = '0;
      for (int s = 0; s < STAGE_LANES; s++) begin
        first_line = first_line | (first_hot[s] ? head_line[s] : '0);
        second_line = second_line | (second_hot[s] ? head_line[s] : '0);
      end
    end

    // Channel queue
    assign send = count_q != '0 && credit_q != '0;

    for (genvar e = 0; e < CHAN_QUEUE_DEPTH; e++) begin : g_entry
      line_t entry_q;
      logic  entry_clk;
      logic  write_first;
      logic  write_second;

      assign write_first = take_one && write_q == QUEUE_POINTER_BITS'(e);
      assign write_second = take_two && write_q + 1'b1 == QUEUE_POINTER_BITS'(e);

      pf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_first || write_second),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_first ? first_line : second_line;
      end

      assign entries[e] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        count_q <= '0;
        read_q <= '0;
        write_q <= '0;
        credit_q <= PORT_COUNT_BITS'(PORT_BUFFER_DEPTH);
      end else begin
        count_q <= count_q + QUEUE_COUNT_BITS'(take_one) + QUEUE_COUNT_BITS'(take_two) - QUEUE_COUNT_BITS'(send);
        read_q <= read_q + QUEUE_POINTER_BITS'(send);
        write_q <= write_q + QUEUE_POINTER_BITS'(take_one) + QUEUE_POINTER_BITS'(take_two);
        credit_q <= credit_q - PORT_COUNT_BITS'(send) + PORT_COUNT_BITS'(port_credit[c]);
      end
    end

    assign port_valid[c] = send;
    assign port_addr[LINE_BITS*c +: LINE_BITS] = entries[read_q];
  end

  // POPS AND DROP COUNTS
  logic output_reset_n_q;

  always_ff @(posedge clk) begin
    output_reset_n_q <= rst_n;
  end

  always_comb begin
    stage_pop = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      stage_pop = stage_pop | taken[c] | dropped[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!output_reset_n_q) begin
      cand_credit <= '0;
      drop_count <= '0;
    end else begin
      cand_credit <= stage_pop;
      for (int c = 0; c < CHANNELS; c++) begin
        drop_count[DROP_BITS*c +: DROP_BITS] <= DROP_BITS'($countones(dropped[c]));
      end
    end
  end

endmodule
