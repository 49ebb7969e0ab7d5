// Ring entry and exit of the block, with node 8 and the channel registers behind it.
module ring_head
  import pf_pkg::*;
#(
  localparam int DROP_BITS = $clog2(2 * SLICES + 1)
) (
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  input  logic                          ring_in_valid,
  input  logic                          ring_in_write,
  input  logic                          ring_in_ack,
  input  logic                          ring_in_error,
  input  logic [RING_ADDR_BITS-1:0]     ring_in_addr,
  input  logic [RING_DATA_BITS-1:0]     ring_in_data,
  output logic                          ring_out_valid,
  output logic                          ring_out_write,
  output logic                          ring_out_ack,
  output logic                          ring_out_error,
  output logic [RING_ADDR_BITS-1:0]     ring_out_addr,
  output logic [RING_DATA_BITS-1:0]     ring_out_data,

  output logic                          chain_out_valid,    // to slice 0
  output logic                          chain_out_write,
  output logic                          chain_out_ack,
  output logic                          chain_out_error,
  output logic [RING_ADDR_BITS-1:0]     chain_out_addr,
  output logic [RING_DATA_BITS-1:0]     chain_out_data,
  input  logic                          chain_in_valid,     // from slice 7
  input  logic                          chain_in_write,
  input  logic                          chain_in_ack,
  input  logic                          chain_in_error,
  input  logic [RING_ADDR_BITS-1:0]     chain_in_addr,
  input  logic [RING_DATA_BITS-1:0]     chain_in_data,

  output logic [CHANNELS*6-1:0]         chan_limit,
  output logic [CHANNELS*4-1:0]         chan_low_mark,
  output logic [CHANNELS*4-1:0]         chan_high_mark,
  output logic [CHANNELS-1:0]           chan_error_clear,
  input  logic [CHANNELS*6-1:0]         chan_outstanding,
  input  logic [CHANNELS-1:0]           chan_error,
  input  logic [CHANNELS*DROP_BITS-1:0] chan_drop_count
);

  localparam logic [4:0] STAT_BASE = 5'd8;
  localparam logic [4:0] DROP_BASE = 5'd16;

  // RING PIN REGISTERS
  logic                      in_valid_q;
  logic                      in_write_q;
  logic                      in_ack_q;
  logic                      in_error_q;
  logic [RING_ADDR_BITS-1:0] in_addr_q;
  logic [RING_DATA_BITS-1:0] in_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_write_q <= 1'b0;
      in_ack_q <= 1'b0;
      in_error_q <= 1'b0;
      in_addr_q <= '0;
      in_data_q <= '0;
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
      ring_out_error <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_write_q <= ring_in_write;
      in_ack_q <= ring_in_ack;
      in_error_q <= ring_in_error;
      in_addr_q <= ring_in_addr;
      in_data_q <= ring_in_data;
      ring_out_valid <= chain_in_valid;
      ring_out_write <= chain_in_write;
      ring_out_ack <= chain_in_ack;
      ring_out_error <= chain_in_error;
      ring_out_addr <= chain_in_addr;
      ring_out_data <= chain_in_data;
    end
  end

  // CORE RESET COPY
  logic core_reset_n_q;

  always_ff @(posedge core_clk) begin
    core_reset_n_q <= core_rst_n;
  end

  // NODE 8
  logic                      reg_access;
  logic                      reg_write;
  logic [4:0]                reg_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RING_DATA_BITS-1:0] reg_wdata;          // only the channel register fields are stored
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RING_DATA_BITS-1:0] reg_rdata;
  logic                      reg_error;

  pf_ring_node u_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n_q),
    .node_id    (4'(TOP_NODE)),
    .in_valid   (in_valid_q),
    .in_write   (in_write_q),
    .in_ack     (in_ack_q),
    .in_error   (in_error_q),
    .in_addr    (in_addr_q),
    .in_data    (in_data_q),
    .out_valid  (chain_out_valid),
    .out_write  (chain_out_write),
    .out_ack    (chain_out_ack),
    .out_error  (chain_out_error),
    .out_addr   (chain_out_addr),
    .out_data   (chain_out_data),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_index  (reg_index),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  // CHANNEL REGISTERS
  logic [5:0]                limit_q [CHANNELS];
  logic [3:0]                low_q   [CHANNELS];
  logic [3:0]                high_q  [CHANNELS];
  logic [RING_DATA_BITS-1:0] drop_q  [CHANNELS];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_reset_n_q) begin
        limit_q[c] <= '0;
        low_q[c] <= 4'd8;
        high_q[c] <= 4'd12;
        drop_q[c] <= '0;
      end else begin
        if (reg_access && reg_write && reg_index == 5'(c)) begin
          limit_q[c] <= reg_wdata[5:0];
          low_q[c] <= reg_wdata[11:8];
          high_q[c] <= reg_wdata[15:12];
        end
        drop_q[c] <= drop_q[c] + RING_DATA_BITS'(chan_drop_count[DROP_BITS*c +: DROP_BITS]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_limit[6*c +: 6] = limit_q[c];
      chan_low_mark[4*c +: 4] = low_q[c];
      chan_high_mark[4*c +: 4] = high_q[c];
      chan_error_clear[c] = reg_access && reg_write && reg_index == STAT_BASE + 5'(c) && reg_wdata[8];
    end
  end

  // READ DATA
  // Writes to the read-only CHAN_STAT and CHAN_DROP fields are ignored without an error.
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (reg_index < STAT_BASE) begin
      reg_rdata[5:0] = limit_q[reg_index[2:0]];
      reg_rdata[11:8] = low_q[reg_index[2:0]];
      reg_rdata[15:12] = high_q[reg_index[2:0]];
    end else if (reg_index < DROP_BASE) begin
      reg_rdata[5:0] = chan_outstanding[6*reg_index[2:0] +: 6];
      reg_rdata[8] = chan_error[reg_index[2:0]];
    end else if (reg_index < DROP_BASE + 5'(CHANNELS)) begin
      reg_rdata = drop_q[reg_index[2:0]];
    end else begin
      reg_error = 1'b1;
    end
  end

endmodule
