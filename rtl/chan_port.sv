// Prefetch port of one channel: credited buffer, outstanding limit and occupancy throttle.
module chan_port
  import pf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,          // from the channel queue, only with a buffer credit
  input  line_t      in_addr,
  output logic       in_credit,
  input  logic       pf_credit,
  input  logic [3:0] pf_occ,
  input  logic [5:0] limit,
  input  logic [3:0] low_mark,
  input  logic [3:0] high_mark,
  input  logic       error_clear,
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

  // ISSUE RULE
  logic [BUFFER_COUNT_BITS-1:0] count_q;
  logic                         buffered;
  logic                         throttle_open;
  logic                         issue;
  logic                         credit_taken;

  assign buffered = count_q != '0;
  assign throttle_open = occ_q < low_mark || (occ_q <= high_mark && !pf_valid);
  assign issue = outstanding < limit && throttle_open && (buffered || in_valid);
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
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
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
      end else if (error_clear) begin
        credit_error <= 1'b0;
      end
    end
  end

endmodule
