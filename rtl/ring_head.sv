// Ring entry and exit of the block, with node 8, the write bus to the channel ports and their read copies.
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

  output logic                          write_config,       // registered channel register writes
  output logic                          write_clear,
  output logic [2:0]                    write_channel,
  output logic [5:0]                    write_limit,
  output logic [3:0]                    write_low_mark,
  output logic [3:0]                    write_high_mark,
  input  logic [CHANNELS*6-1:0]         chan_outstanding,   // registered status, a cycle or two old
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

  // WRITE BUS
  // Writes leave here one cycle after the access, from registers, so the held ring fields reach no
  // channel port. Each port keeps its own configuration and error bit and applies the bus when it
  // names its channel. Writes to the read-only CHAN_STAT and CHAN_DROP fields are ignored without an error.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      write_config <= 1'b0;
      write_clear <= 1'b0;
    end else begin
      write_config <= reg_access && reg_write && reg_index < STAT_BASE;
      write_clear <= reg_access && reg_write && reg_index >= STAT_BASE && reg_index < DROP_BASE &&
                     reg_wdata[8];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_access) begin
      write_channel <= reg_index[2:0];
      write_limit <= reg_wdata[5:0];
      write_low_mark <= reg_wdata[11:8];
      write_high_mark <= reg_wdata[15:12];
    end
  end

  // READ COPIES
  // Reads are answered from registers beside the node. The configuration is a second copy written
  // from the same bus, and the status and drop counts arrive registered from the ports and the
  // steering, so CHAN_STAT shows the port as it was two cycles earlier.
  logic [5:0]                    limit_q       [CHANNELS];
  logic [3:0]                    low_q         [CHANNELS];
  logic [3:0]                    high_q        [CHANNELS];
  logic [5:0]                    outstanding_q [CHANNELS];
  logic [CHANNELS-1:0]           error_q;
  logic [RING_DATA_BITS-1:0]     drop_q        [CHANNELS];
  logic [CHANNELS*DROP_BITS-1:0] drop_count_q;

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!core_reset_n_q) begin
        limit_q[c] <= '0;
        low_q[c] <= 4'd8;
        high_q[c] <= 4'd12;
        drop_q[c] <= '0;
      end else begin
        if (write_config && write_channel == 3'(c)) begin
          limit_q[c] <= write_limit;
          low_q[c] <= write_low_mark;
          high_q[c] <= write_high_mark;
        end
        drop_q[c] <= drop_q[c] + RING_DATA_BITS'(drop_count_q[DROP_BITS*c +: DROP_BITS]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      outstanding_q[c] <= chan_outstanding[6*c +: 6];
    end
    error_q <= chan_error;
  end

  // The drop counts are registered here before the adders, so the wire from the steering and the
  // 32-bit sum take a cycle each.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n_q) begin
      drop_count_q <= '0;
    end else begin
      drop_count_q <= chan_drop_count;
    end
  end

  // READ DATA
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (reg_index < STAT_BASE) begin
      reg_rdata[5:0] = limit_q[reg_index[2:0]];
      reg_rdata[11:8] = low_q[reg_index[2:0]];
      reg_rdata[15:12] = high_q[reg_index[2:0]];
    end else if (reg_index < DROP_BASE) begin
      reg_rdata[5:0] = outstanding_q[reg_index[2:0]];
      reg_rdata[8] = error_q[reg_index[2:0]];
    end else if (reg_index < DROP_BASE + 5'(CHANNELS)) begin
      reg_rdata = drop_q[reg_index[2:0]];
    end else begin
      reg_error = 1'b1;
    end
  end

endmodule
