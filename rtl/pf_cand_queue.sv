// Candidate queue with two write ports, two credited output lanes and the room report for L4.
module pf_cand_queue
  import pf_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  push,             // bit 1 only together with bit 0
  input  logic [79:0] push_line,
  input  logic [5:0]  push_chan,
  output logic [1:0]  room,
  input  logic [1:0]  credit,
  output logic [1:0]  send,
  output logic [79:0] send_line,
  output logic [5:0]  send_chan,
  output logic [5:0]  occupancy
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = LINE_BITS + 3;
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);
  localparam int CREDIT_BITS = $clog2(STAGE_DEPTH + 1);

  typedef logic [PTR_BITS-1:0] ptr_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic ptr_t next_ptr(input ptr_t ptr);
    return (ptr == LAST) ? '0 : ptr + 1'b1;
  endfunction

  function automatic logic [1:0] room_of(input count_t count);
    if (count <= FULL - 2) begin
      return 2'd2;
    end
    return (count == FULL) ? 2'd0 : 2'd1;
  endfunction

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] next_entry;
  ptr_t        write_ptr_q;
  ptr_t        write_ptr_1;
  ptr_t        write_ptr_2;
  ptr_t        read_ptr_q;
  ptr_t        read_ptr_1;
  ptr_t        read_ptr_2;
  count_t      count_q;
  count_t      kept;                  // entries left after this cycle's sends
  logic [1:0]  room_q;
  logic [CREDIT_BITS-1:0] credit_q [2];
  logic [1:0]  has_credit;

  // WRITE
  assign first_entry = {push_chan[2:0], push_line[39:0]};
  assign second_entry = {push_chan[5:3], push_line[79:40]};
  assign write_ptr_1 = next_ptr(write_ptr_q);
  assign write_ptr_2 = next_ptr(write_ptr_1);

  // Every entry has its own clock gate. The data select depends on the write pointer only, so the late push
  // bits from L4 reach nothing but the gate enables.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  as_first;
    logic                  as_second;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] data_q;

    assign as_first = (write_ptr_q == ptr_t'(index));
    assign as_second = (write_ptr_1 == ptr_t'(index));

    pf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((as_first && push[0]) || (as_second && push[1])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= as_first ? first_entry : second_entry;
    end

    assign entry[index] = data_q;
  end

  // SEND
  // The oldest entry goes to the lowest lane with a credit, the next one to lane 1 if lane 0 took the oldest.
  assign read_ptr_1 = next_ptr(read_ptr_q);
  assign read_ptr_2 = next_ptr(read_ptr_1);
  assign head_entry = entry[read_ptr_q];
  assign next_entry = entry[read_ptr_1];
  assign has_credit[0] = (credit_q[0] != '0);
  assign has_credit[1] = (credit_q[1] != '0);

  assign send[0] = (count_q != '0) && has_credit[0];
  assign send[1] = has_credit[1] && (has_credit[0] ? (count_q > count_t'(1)) : (count_q != '0));

  assign send_line[39:0] = head_entry[39:0];
  assign send_chan[2:0] = head_entry[42:40];
  assign send_line[79:40] = has_credit[0] ? next_entry[39:0] : head_entry[39:0];
  assign send_chan[5:3] = has_credit[0] ? next_entry[42:40] : head_entry[42:40];

  // POINTERS AND COUNT
  // Sends come from registers only. The push bits pick among precomputed values at the end.
  assign kept = count_q - count_t'(send[0]) - count_t'(send[1]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      room_q <= 2'd2;
    end else begin
      case (send)
        2'b11: read_ptr_q <= read_ptr_2;
        2'b01,
        2'b10: read_ptr_q <= read_ptr_1;
        default: read_ptr_q <= read_ptr_q;
      endcase
      case (push)
        2'b11: begin
          write_ptr_q <= write_ptr_2;
          count_q <= kept + count_t'(2);
          room_q <= room_of(kept + count_t'(2));
        end
        2'b01: begin
          write_ptr_q <= write_ptr_1;
          count_q <= kept + count_t'(1);
          room_q <= room_of(kept + count_t'(1));
        end
        default: begin
          count_q <= kept;
          room_q <= room_of(kept);
        end
      endcase
    end
  end

  assign room = room_q;
  assign occupancy = 6'(count_q);

  // LANE CREDITS
  for (genvar lane = 0; lane < 2; lane++) begin : g_credit
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credit_q[lane] <= CREDIT_BITS'(STAGE_DEPTH);
      end else begin
        credit_q[lane] <= credit_q[lane] - CREDIT_BITS'(send[lane]) + CREDIT_BITS'(credit[lane]);
      end
    end
  end

endmodule
