// Demand FIFO of one bank, written by up to four lanes a cycle in grant order.
module pf_dmd_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 40
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         push,          // grant order, position 0 first
  input  logic [4*WIDTH-1:0] push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               nonempty,
  output logic [4:0]         count
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [4:0]          held;
  logic [WIDTH-1:0]    entry [DEPTH];

  // PUSH RANKS
  logic [1:0] rank [4];
  logic [2:0] arrivals;

  always_comb begin
    rank[0] = 2'd0;
    rank[1] = 2'(push[0]);
    rank[2] = 2'(push[0]) + 2'(push[1]);
    rank[3] = 2'(push[0]) + 2'(push[1]) + 2'(push[2]);
    arrivals = 3'(push[0]) + 3'(push[1]) + 3'(push[2]) + 3'(push[3]);
  end

  // ENTRY WRITES
  // Each entry knows its distance from the write pointer one cycle early, so the late
  // lane ranks only meet a small compare before the gate enable and the data select.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [PTR_BITS+1:0] behind;
    logic [PTR_BITS+1:0] distance;
    logic [3:0]          take;
    logic                write;
    logic [WIDTH-1:0]    data;
    logic                entry_clk;
    logic [WIDTH-1:0]    stored;

    always_comb begin
      behind = (PTR_BITS+2)'(slot + DEPTH) - (PTR_BITS+2)'(write_ptr);
      if (behind >= (PTR_BITS+2)'(DEPTH)) begin
        distance = behind - (PTR_BITS+2)'(DEPTH);
      end else begin
        distance = behind;
      end
      for (int position = 0; position < 4; position++) begin
        take[position] = push[position] && (distance == (PTR_BITS+2)'(rank[position]));
      end
      write = |take;
      data = '0;
      for (int position = 0; position < 4; position++) begin
        data = data | (push_data[position*WIDTH +: WIDTH] & {WIDTH{take[position]}});
      end
    end

    pf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= data;
    end

    assign entry[slot] = stored;
  end

  // POINTERS AND COUNT
  logic [PTR_BITS+1:0] write_sum;

  always_comb begin
    write_sum = (PTR_BITS+2)'(write_ptr) + (PTR_BITS+2)'(arrivals);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      held <= '0;
    end else begin
      if (write_sum >= (PTR_BITS+2)'(DEPTH)) begin
        write_ptr <= PTR_BITS'(write_sum - (PTR_BITS+2)'(DEPTH));
      end else begin
        write_ptr <= PTR_BITS'(write_sum);
      end
      if (pop) begin
        if (read_ptr == PTR_BITS'(DEPTH - 1)) begin
          read_ptr <= '0;
        end else begin
          read_ptr <= read_ptr + 1'b1;
        end
      end
      held <= held + 5'(arrivals) - 5'(pop);
    end
  end

  assign head = entry[read_ptr];
  assign nonempty = (held != '0);
  assign count = held;

endmodule
