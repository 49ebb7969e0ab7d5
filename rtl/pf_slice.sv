// Prefetcher slice: demand lookup over two banks, candidate queue, registers and a ring stop.
module pf_slice
  import pf_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [2:0]   slice_id,
  input  logic [3:0]   dmd_valid,
  input  logic [159:0] dmd_addr,
  input  logic [1:0]   dmd_first,
  output logic [1:0]   dmd_credit,
  output logic [1:0]   cand_valid,
  output logic [79:0]  cand_addr,
  output logic [5:0]   cand_chan,
  input  logic [1:0]   cand_credit,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic         ring_in_error,
  input  logic [8:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic         ring_out_error,
  output logic [8:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,         // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out
);

  // RESETS
  logic core_rst_q;
  logic ring_rst_q;

  // CORE PORT REGISTERS
  logic [3:0]   dmd_valid_q;
  logic [159:0] dmd_addr_q;
  logic [1:0]   dmd_first_q;
  logic [1:0]   cand_credit_q;
  logic [1:0]   dmd_credit_q;
  logic [1:0]   cand_valid_q;

  // RING PORT REGISTERS
  logic         ring_in_valid_q;
  logic         ring_in_write_q;
  logic         ring_in_ack_q;
  logic         ring_in_error_q;
  logic [8:0]   ring_in_addr_q;
  logic [31:0]  ring_in_data_q;
  logic         ring_out_valid_q;
  logic         ring_out_write_q;
  logic         ring_out_ack_q;
  logic         ring_out_error_q;
  logic [8:0]   ring_out_addr_q;
  logic [31:0]  ring_out_data_q;

  // LOOKUP AND QUEUE
  logic [1:0]   credit_return;
  logic [1:0]   cand_room;
  logic [1:0]   cand_push;
  logic [79:0]  cand_line;
  logic [5:0]   cand_line_chan;
  logic         cand_en;
  logic         tags_cleared;
  logic [4:0]   bank0_count;
  logic [4:0]   bank1_count;
  logic [5:0]   cand_count;
  logic         event_lookup;
  logic         event_hit;
  logic [1:0]   event_cand;
  logic [1:0]   event_drop;
  logic [1:0]   send;
  logic [79:0]  send_line;
  logic [5:0]   send_chan;

  // NODE
  logic         node_valid;
  logic         node_write;
  logic         node_ack;
  logic         node_error;
  logic [8:0]   node_addr;
  logic [31:0]  node_data;
  logic         reg_access;
  logic         reg_write;
  logic [4:0]   reg_index;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  // RESET REGISTERS
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  // CORE INPUTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      dmd_valid_q <= '0;
      cand_credit_q <= '0;
    end else begin
      dmd_valid_q <= dmd_valid;
      cand_credit_q <= cand_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    dmd_addr_q <= dmd_addr;
    dmd_first_q <= dmd_first;
  end

  // LOOKUP
  pf_lookup u_lookup (
    .core_clk     (core_clk),
    .rst_n        (core_rst_q),
    .scan_en      (scan_en),
    .dmd_valid    (dmd_valid_q),
    .dmd_addr     (dmd_addr_q),
    .dmd_first    (dmd_first_q),
    .dmd_credit   (credit_return),
    .cand_room    (cand_room),
    .cand_push    (cand_push),
    .cand_line    (cand_line),
    .cand_chan    (cand_line_chan),
    .cand_en      (cand_en),
    .tags_cleared (tags_cleared),
    .bank0_count  (bank0_count),
    .bank1_count  (bank1_count),
    .event_lookup (event_lookup),
    .event_hit    (event_hit),
    .event_cand   (event_cand),
    .event_drop   (event_drop)
  );

  // CANDIDATE QUEUE
  pf_cand_queue u_cand_queue (
    .core_clk  (core_clk),
    .rst_n     (core_rst_q),
    .scan_en   (scan_en),
    .push      (cand_push),
    .push_line (cand_line),
    .push_chan (cand_line_chan),
    .room      (cand_room),
    .credit    (cand_credit_q),
    .send      (send),
    .send_line (send_line),
    .send_chan (send_chan),
    .occupancy (cand_count)
  );

  // CORE OUTPUTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      dmd_credit_q <= '0;
      cand_valid_q <= '0;
    end else begin
      dmd_credit_q <= credit_return;
      cand_valid_q <= send;
    end
  end

  // Candidate address and channel load only with a send
  for (genvar lane = 0; lane < 2; lane++) begin : g_cand_out
    logic        lane_clk;
    logic [39:0] addr_q;
    logic [2:0]  chan_q;

    pf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (send[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      addr_q <= send_line[40*lane +: 40];
      chan_q <= send_chan[3*lane +: 3];
    end

    assign cand_addr[40*lane +: 40] = addr_q;
    assign cand_chan[3*lane +: 3] = chan_q;
  end

  assign dmd_credit = dmd_credit_q;
  assign cand_valid = cand_valid_q;

  // REGISTERS
  pf_slice_regs u_regs (
    .core_clk     (core_clk),
    .rst_n        (core_rst_q),
    .slice_id     (slice_id),
    .reg_access   (reg_access),
    .reg_write    (reg_write),
    .reg_index    (reg_index),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .cand_en      (cand_en),
    .tags_cleared (tags_cleared),
    .bank0_count  (bank0_count),
    .bank1_count  (bank1_count),
    .cand_count   (cand_count),
    .event_lookup (event_lookup),
    .event_hit    (event_hit),
    .event_cand   (event_cand),
    .event_drop   (event_drop)
  );

  // RING INPUTS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      ring_in_valid_q <= 1'b0;
      ring_in_write_q <= 1'b0;
      ring_in_ack_q <= 1'b0;
      ring_in_error_q <= 1'b0;
      ring_in_addr_q <= '0;
      ring_in_data_q <= '0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
      ring_in_write_q <= ring_in_write;
      ring_in_ack_q <= ring_in_ack;
      ring_in_error_q <= ring_in_error;
      ring_in_addr_q <= ring_in_addr;
      ring_in_data_q <= ring_in_data;
    end
  end

  // RING NODE
  pf_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_q),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_q),
    .node_id    ({1'b0, slice_id}),
    .in_valid   (ring_in_valid_q),
    .in_write   (ring_in_write_q),
    .in_ack     (ring_in_ack_q),
    .in_error   (ring_in_error_q),
    .in_addr    (ring_in_addr_q),
    .in_data    (ring_in_data_q),
    .out_valid  (node_valid),
    .out_write  (node_write),
    .out_ack    (node_ack),
    .out_error  (node_error),
    .out_addr   (node_addr),
    .out_data   (node_data),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_index  (reg_index),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  // RING OUTPUTS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      ring_out_valid_q <= 1'b0;
      ring_out_write_q <= 1'b0;
      ring_out_ack_q <= 1'b0;
      ring_out_error_q <= 1'b0;
      ring_out_addr_q <= '0;
      ring_out_data_q <= '0;
    end else begin
      ring_out_valid_q <= node_valid;
      ring_out_write_q <= node_write;
      ring_out_ack_q <= node_ack;
      ring_out_error_q <= node_error;
      ring_out_addr_q <= node_addr;
      ring_out_data_q <= node_data;
    end
  end

  assign ring_out_valid = ring_out_valid_q;
  assign ring_out_write = ring_out_write_q;
  assign ring_out_ack = ring_out_ack_q;
  assign ring_out_error = ring_out_error_q;
  assign ring_out_addr = ring_out_addr_q;
  assign ring_out_data = ring_out_data_q;

  // SCAN
  assign scan_out = 3'b000;

endmodule
