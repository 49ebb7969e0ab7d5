// Prefetch port of one channel: credited buffer, outstanding limit, occupancy throttle and its registers.
module chan_port
  import pf_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,          // from the channel queue, only with a buffer credit
  input  line_t      in_addr,
  output logic       in_credit,
  input  logic       pf_credit,
  input  logic [3:0] pf_occ,
  input  logic       write_config,      // registered write bus from the ring head
  input  logic       write_clear,
  input  logic [2:0] write_channel,
  input  logic [5:0] write_limit,
  input  logic [3:0] write_low_mark,
  input  logic [3:0] write_high_mark,
  output logic       pf_valid,
  output line_t      pf_addr,
  output logic [5:0] outstanding,
  output logic       credit_error
);

  localparam int BUFFER_COUNT_BITS = $clog2(PORT_BUFFER_DEPTH + 1);

  // RESET COPY
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // PIN REGISTERS
  logic       credit_q;
  logic [3:0] occ_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      credit_q <= 1'b0;
      occ_q <= '0;
    end else begin
      credit_q <= pf_credit;
      occ_q <= pf_occ;
    end
  end

  // CHANNEL CONFIGURATION
  logic       selected;
  logic [5:0] limit_q;
  logic [3:0] low_mark_q;
  logic [3:0] high_mark_q;

  assign selected = write_channel == 3'(CHANNEL);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      limit_q <= '0;
      low_mark_q <= 4'd8;
      high_mark_q <= 4'd12;
    end else if (write_config && selected) begin
      limit_q <= write_limit;
      low_mark_q <= write_low_mark;
      high_mark_q <= write_high_mark;
    end
  end

  // ISSUE RULE
  logic [BUFFER_COUNT_BITS-1:0] count_q;
  logic                         buffered;
  logic                         throttle_open;
  logic                         issue;
  logic                         credit_taken;

  assign buffered = count_q != '0;
  assign throttle_open = occ_q < low_mark_q || (occ_q <= high_mark_q && !pf_valid);
  assign issue = outstanding < limit_q && throttle_open && (buffered || in_valid);
  assign credit_taken = credit_q && outstanding != '0;

  // BUFFER
  line_t                        entry_q [PORT_BUFFER_DEPTH];
  logic                         pop;
  logic                         write;
  logic [BUFFER_COUNT_BITS-1:0] write_slot;

  assign pop = issue && buffered;
  assign write = in_valid && !(issue && !buffered);
  assign write_slot = count_q - BUFFER_COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int e = 0; e < PORT_BUFFER_DEPTH; e++) begin
      if (write && write_slot == BUFFER_COUNT_BITS'(e)) begin
        entry_q[e] <= in_addr;
      end else if (pop && e < PORT_BUFFER_DEPTH - 1) begin
        entry_q[e] <= entry_q[e+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + BUFFER_COUNT_BITS'(write) - BUFFER_COUNT_BITS'(pop);
    end
  end

  // OUTPUT REGISTER
  // pf_valid takes the reset a cycle ahead of the rest of the port, so it falls within four cycles of the
  // reset pin. An issue cut off that way is lost with everything else that the reset clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
    end else begin
      pf_valid <= issue;
    end
  end

  assign in_credit = pf_valid;

  always_ff @(posedge clk) begin
    if (issue) begin
      pf_addr <= buffered ? entry_q[0] : in_addr;
    end
  end

  // OUTSTANDING AND ERROR
  // A return with nothing outstanding sets the error even when an issue happens in the same
  // cycle, and a set wins over a clear written in that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      outstanding <= '0;
      credit_error <= 1'b0;
    end else begin
      outstanding <= outstanding + 6'(issue) - 6'(credit_taken);
      if (credit_q && outstanding == '0) begin
        credit_error <= 1'b1;
      end else if (write_clear && selected) begin
        credit_error <= 1'b0;
      end
    end
  end

endmodule
