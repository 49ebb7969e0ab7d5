// Shift-mode flush of all 27 scan chains of the laid-out top netlist with its eight slices.
`timescale 1ns/1ps

module oxlip_pf_scan_tb;

  localparam int CHAINS = 27;
  localparam int CHECKED_BITS = 256;    // bits compared at each scan output
  localparam int REPORTED_MISSES = 5;   // misses printed per chain

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [26:0] scan_in = '0;
  logic [26:0] scan_out;

  // Functional inputs rest at 0 and both resets are held; in shift mode every flop takes its scan input.
  oxlip_pf dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b0),
    .ring_rst_n     (1'b0),
    .dmd_valid      (4'd0),
    .dmd_ready      (),
    .dmd_addr       (160'd0),
    .pf_valid       (),
    .pf_addr        (),
    .pf_credit      (8'd0),
    .pf_occ         (32'd0),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_error  (1'b0),
    .ring_in_addr   (9'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_ack   (),
    .ring_out_error (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int          length [CHAINS];
  logic [15:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          misses [CHAINS];

  initial begin
    int cycles;
    int failed;

    // CHAIN LENGTHS
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d: give +chain%0d=N", chain, chain);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
      lfsr[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
    end
    cycles += CHECKED_BITS;

    // SHIFT
    // Both clocks run together at the shift period of 10 ns. The bit driven before edge k leaves the scan
    // output of a chain of length L right after edge k + L - 1.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #5;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      ring_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][edge_count - length[chain]]) begin
            misses[chain]++;
            if (misses[chain] <= REPORTED_MISSES) begin
              $display("chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], sent[chain][edge_count - length[chain]]);
            end
          end
        end
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d misses", chain, length[chain], checked[chain],
               misses[chain]);
      if (misses[chain] != 0 || checked[chain] < CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan flush: %0d of %0d chains failed: BENCH FAIL", failed, CHAINS);
    end else begin
      $display("scan flush: %0d chains passed: BENCH PASS", CHAINS);
    end
    $finish;
  end

endmodule
