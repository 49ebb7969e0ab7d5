// Prefetcher top: demand intake, eight slices, candidate steering, channel ports and the register ring.
module oxlip_pf
  import pf_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           ring_clk,
  input  logic                           core_rst_n,
  input  logic                           ring_rst_n,

  input  logic [LANES-1:0]               dmd_valid,
  output logic [LANES-1:0]               dmd_ready,
  input  logic [LANES*LINE_BITS-1:0]     dmd_addr,

  output logic [CHANNELS-1:0]            pf_valid,
  output logic [CHANNELS*LINE_BITS-1:0]  pf_addr,
  input  logic [CHANNELS-1:0]            pf_credit,
  input  logic [CHANNELS*4-1:0]          pf_occ,

  input  logic                           ring_in_valid,
  input  logic                           ring_in_write,
  input  logic                           ring_in_ack,
  input  logic                           ring_in_error,
  input  logic [RING_ADDR_BITS-1:0]      ring_in_addr,
  input  logic [RING_DATA_BITS-1:0]      ring_in_data,
  output logic                           ring_out_valid,
  output logic                           ring_out_write,
  output logic                           ring_out_ack,
  output logic                           ring_out_error,
  output logic [RING_ADDR_BITS-1:0]      ring_out_addr,
  output logic [RING_DATA_BITS-1:0]      ring_out_data,

  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3*SLICES+2:0]            scan_in,     // [26:24] top chains, stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3*SLICES+2:0]            scan_out
);

  localparam int DROP_BITS = $clog2(2 * SLICES + 1);
  localparam int COLUMNS = SLICES / 2;                 // slices i and i+4 share a column

  // RESETS
  // Both raw resets enter as data, so the synchronizers need no reset of their own. The synchronized core
  // reset is registered once per unit and per slice column here, and once more inside the unit or at the
  // slice pins, so no reset net crosses the die in one cycle. Every top unit leaves reset two cycles after
  // the synchronizer and every slice one cycle after that, behind its own port register.
  logic                core_reset_n;
  logic                ring_reset_n;
  logic                head_reset_n;
  logic                ingress_reset_n;
  logic                steer_reset_n;
  logic [CHANNELS-1:0] port_reset_n;
  logic [COLUMNS-1:0]  column_reset_n;
  logic [SLICES-1:0]   slice_core_rst_n;
  logic [SLICES-1:0]   slice_ring_rst_n;

  pf_sync2 u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_reset_n)
  );

  pf_sync2 u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_n)
  );

  always_ff @(posedge core_clk) begin
    head_reset_n <= core_reset_n;
    ingress_reset_n <= core_reset_n;
    steer_reset_n <= core_reset_n;
    port_reset_n <= {CHANNELS{core_reset_n}};
    column_reset_n <= {COLUMNS{core_reset_n}};
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      slice_core_rst_n[s] <= column_reset_n[s % COLUMNS];
    end
  end

  always_ff @(posedge ring_clk) begin
    slice_ring_rst_n <= {SLICES{ring_reset_n}};
  end

  // DEMAND INTAKE
  logic [SLICES*LANES-1:0]    launch_valid;
  logic [LANES*LINE_BITS-1:0] launch_addr;
  logic [1:0]                 launch_first;
  logic [2*SLICES-1:0]        slice_dmd_credit;

  dmd_ingress u_dmd_ingress (
    .clk          (core_clk),
    .rst_n        (ingress_reset_n),
    .dmd_valid    (dmd_valid),
    .dmd_ready    (dmd_ready),
    .dmd_addr     (dmd_addr),
    .slice_credit (slice_dmd_credit),
    .launch_valid (launch_valid),
    .launch_addr  (launch_addr),
    .launch_first (launch_first)
  );

  // LAUNCH COPIES
  // The launch registers are copied once per slice column, and each copy is placed under its column and
  // drives only its two slices, so no launch wire crosses the strip. This adds one cycle to every demand.
  logic [SLICES-1:0][LANES-1:0]             slice_dmd_valid;
  logic [COLUMNS-1:0][LANES*LINE_BITS-1:0]  column_dmd_addr;
  logic [COLUMNS-1:0][1:0]                  column_dmd_first;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_dmd_launch
    logic                       reset_n_q;
    logic [2*LANES-1:0]         valid_q;            // lower slice, then upper slice
    logic [LANES*LINE_BITS-1:0] addr_q;
    logic [1:0]                 first_q;

    always_ff @(posedge core_clk) begin
      reset_n_q <= column_reset_n[column];
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n_q) begin
        valid_q <= '0;
        first_q <= '0;
      end else begin
        valid_q <= {launch_valid[LANES*(column+COLUMNS) +: LANES], launch_valid[LANES*column +: LANES]};
        first_q <= launch_first;
      end
    end

    always_ff @(posedge core_clk) begin
      addr_q <= launch_addr;
    end

    assign slice_dmd_valid[column] = valid_q[LANES-1:0];
    assign slice_dmd_valid[column+COLUMNS] = valid_q[2*LANES-1:LANES];
    assign column_dmd_addr[column] = addr_q;
    assign column_dmd_first[column] = first_q;
  end

  // SLICES
  logic [2*SLICES-1:0]           cand_valid;
  logic [2*SLICES*LINE_BITS-1:0] cand_addr;
  logic [2*SLICES*3-1:0]         cand_chan;
  logic [2*SLICES-1:0]           cand_credit;

  // Ring chain: hop i enters slice i, hop 8 returns from slice 7 to the ring head.
  logic [SLICES:0]                     chain_valid;
  logic [SLICES:0]                     chain_write;
  logic [SLICES:0]                     chain_ack;
  logic [SLICES:0]                     chain_error;
  logic [SLICES:0][RING_ADDR_BITS-1:0] chain_addr;
  logic [SLICES:0][RING_DATA_BITS-1:0] chain_data;

  pf_slice u_slice0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n[0]),
    .ring_rst_n     (slice_ring_rst_n[0]),
    .slice_id       (3'd0),
    .dmd_valid      (slice_dmd_valid[0]),
    .dmd_addr       (column_dmd_addr[0]),
    .dmd_first      (column_dmd_first[0]),
    .dmd_credit     (slice_dmd_credit[1:0]),
    .cand_valid     (cand_valid[1:0]),
    .cand_addr      (cand_addr[79:0]),
    .cand_chan      (cand_chan[5:0]),
    .cand_credit    (cand_credit[1:0]),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_write  (chain_write[0]),
    .ring_in_ack    (chain_ack[0]),
    .ring_in_error  (chain_error[0]),
    .ring_in_addr   (chain_addr[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_write (chain_write[1]),
    .ring_out_ack   (chain_ack[1]),
    .ring_out_error (chain_error[1]),
    .ring_out_addr  (chain_addr[1]),
    .ring_out_data  (chain_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  pf_slice u_slice1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n[1]),
    .ring_rst_n     (slice_ring_rst_n[1]),
    .slice_id       (3'd1),
    .dmd_valid      (slice_dmd_valid[1]),
    .dmd_addr       (column_dmd_addr[1]),
    .dmd_first      (column_dmd_first[1]),
    .dmd_credit     (slice_dmd_credit[3:2]),
    .cand_valid     (cand_valid[3:2]),
    .cand_addr      (cand_addr[159:80]),
    .cand_chan      (cand_chan[11:6]),
    .cand_credit    (cand_credit[3:2]),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_write  (chain_write[1]),
    .ring_in_ack    (chain_ack[1]),
    .ring_in_error  (chain_error[1]),
    .ring_in_addr   (chain_addr[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_write (chain_write[2]),
    .ring_out_ack   (chain_ack[2]),
    .ring_out_error (chain_error[2]),
    .ring_out_addr  (chain_addr[2]),
    .ring_out_data  (chain_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  pf_slice u_slice2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n[2]),
    .ring_rst_n     (slice_ring_rst_n[2]),
    .slice_id       (3'd2),
    .dmd_valid      (slice_dmd_valid[2]),
    .dmd_addr       (column_dmd_addr[2]),
    .dmd_first      (column_dmd_first[2]),
    .dmd_credit     (slice_dmd_credit[5:4]),
    .cand_valid     (cand_valid[5:4]),
    .cand_addr      (cand_addr[239:160]),
    .cand_chan      (cand_chan[17:12]),
    .cand_credit    (cand_credit[5:4]),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_write  (chain_write[2]),
    .ring_in_ack    (chain_ack[2]),
    .ring_in_error  (chain_error[2]),
    .ring_in_addr   (chain_addr[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_write (chain_write[3]),
    .ring_out_ack   (chain_ack[3]),
    .ring_out_error (chain_error[3]),
    .ring_out_addr  (chain_addr[3]),
    .ring_out_data  (chain_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  pf_slice u_slice3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n[3]),
    .ring_rst_n     (slice_ring_rst_n[3]),
    .slice_id       (3'd3),
    .dmd_valid      (slice_dmd_valid[3]),
    .dmd_addr       (column_dmd_addr[3]),
    .dmd_first      (column_dmd_first[3]),
    .dmd_credit     (slice_dmd_credit[7:6]),
    .cand_valid     (cand_valid[7:6]),
    .cand_addr      (cand_addr[319:240]),
    .cand_chan      (cand_chan[23:18]),
    .cand_credit    (cand_credit[7:6]),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_write  (chain_write[3]),
    .ring_in_ack    (chain_ack[3]),
    .ring_in_error  (chain_error[3]),
    .ring_in_addr   (chain_addr[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_write (chain_write[4]),
    .ring_out_ack   (chain_ack[4]),
    .ring_out_error (chain_error[4]),
    .ring_out_addr  (chain_addr[4]),
    .ring_out_data  (chain_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  pf_slice u_slice4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n[4]),
    .ring_rst_n     (slice_ring_rst_n[4]),
    .slice_id       (3'd4),
    .dmd_valid      (slice_dmd_valid[4]),
    .dmd_addr       (column_dmd_addr[0]),
    .dmd_first      (column_dmd_first[0]),
    .dmd_credit     (slice_dmd_credit[9:8]),
    .cand_valid     (cand_valid[9:8]),
    .cand_addr      (cand_addr[399:320]),
    .cand_chan      (cand_chan[29:24]),
    .cand_credit    (cand_credit[9:8]),
    .ring_in_valid  (chain_valid[4]),
    .ring_in_write  (chain_write[4]),
    .ring_in_ack    (chain_ack[4]),
    .ring_in_error  (chain_error[4]),
    .ring_in_addr   (chain_addr[4]),
    .ring_in_data   (chain_data[4]),
    .ring_out_valid (chain_valid[5]),
    .ring_out_write (chain_write[5]),
    .ring_out_ack   (chain_ack[5]),
    .ring_out_error (chain_error[5]),
    .ring_out_addr  (chain_addr[5]),
    .ring_out_data  (chain_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:12]),
    .scan_out       (scan_out[14:12])
  );

  pf_slice u_slice5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n[5]),
    .ring_rst_n     (slice_ring_rst_n[5]),
    .slice_id       (3'd5),
    .dmd_valid      (slice_dmd_valid[5]),
    .dmd_addr       (column_dmd_addr[1]),
    .dmd_first      (column_dmd_first[1]),
    .dmd_credit     (slice_dmd_credit[11:10]),
    .cand_valid     (cand_valid[11:10]),
    .cand_addr      (cand_addr[479:400]),
    .cand_chan      (cand_chan[35:30]),
    .cand_credit    (cand_credit[11:10]),
    .ring_in_valid  (chain_valid[5]),
    .ring_in_write  (chain_write[5]),
    .ring_in_ack    (chain_ack[5]),
    .ring_in_error  (chain_error[5]),
    .ring_in_addr   (chain_addr[5]),
    .ring_in_data   (chain_data[5]),
    .ring_out_valid (chain_valid[6]),
    .ring_out_write (chain_write[6]),
    .ring_out_ack   (chain_ack[6]),
    .ring_out_error (chain_error[6]),
    .ring_out_addr  (chain_addr[6]),
    .ring_out_data  (chain_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:15]),
    .scan_out       (scan_out[17:15])
  );

  pf_slice u_slice6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n[6]),
    .ring_rst_n     (slice_ring_rst_n[6]),
    .slice_id       (3'd6),
    .dmd_valid      (slice_dmd_valid[6]),
    .dmd_addr       (column_dmd_addr[2]),
    .dmd_first      (column_dmd_first[2]),
    .dmd_credit     (slice_dmd_credit[13:12]),
    .cand_valid     (cand_valid[13:12]),
    .cand_addr      (cand_addr[559:480]),
    .cand_chan      (cand_chan[41:36]),
    .cand_credit    (cand_credit[13:12]),
    .ring_in_valid  (chain_valid[6]),
    .ring_in_write  (chain_write[6]),
    .ring_in_ack    (chain_ack[6]),
    .ring_in_error  (chain_error[6]),
    .ring_in_addr   (chain_addr[6]),
    .ring_in_data   (chain_data[6]),
    .ring_out_valid (chain_valid[7]),
    .ring_out_write (chain_write[7]),
    .ring_out_ack   (chain_ack[7]),
    .ring_out_error (chain_error[7]),
    .ring_out_addr  (chain_addr[7]),
    .ring_out_data  (chain_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[20:18]),
    .scan_out       (scan_out[20:18])
  );

  pf_slice u_slice7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n[7]),
    .ring_rst_n     (slice_ring_rst_n[7]),
    .slice_id       (3'd7),
    .dmd_valid      (slice_dmd_valid[7]),
    .dmd_addr       (column_dmd_addr[3]),
    .dmd_first      (column_dmd_first[3]),
    .dmd_credit     (slice_dmd_credit[15:14]),
    .cand_valid     (cand_valid[15:14]),
    .cand_addr      (cand_addr[639:560]),
    .cand_chan      (cand_chan[47:42]),
    .cand_credit    (cand_credit[15:14]),
    .ring_in_valid  (chain_valid[7]),
    .ring_in_write  (chain_write[7]),
    .ring_in_ack    (chain_ack[7]),
    .ring_in_error  (chain_error[7]),
    .ring_in_addr   (chain_addr[7]),
    .ring_in_data   (chain_data[7]),
    .ring_out_valid (chain_valid[8]),
    .ring_out_write (chain_write[8]),
    .ring_out_ack   (chain_ack[8]),
    .ring_out_error (chain_error[8]),
    .ring_out_addr  (chain_addr[8]),
    .ring_out_data  (chain_data[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:21]),
    .scan_out       (scan_out[23:21])
  );

  assign scan_out[3*SLICES+2:3*SLICES] = '0;

  // CANDIDATE STEERING
  logic [CHANNELS-1:0]           port_valid;
  logic [CHANNELS*LINE_BITS-1:0] port_addr;
  logic [CHANNELS-1:0]           port_credit;
  logic [CHANNELS*DROP_BITS-1:0] drop_count;

  cand_steer u_cand_steer (
    .clk         (core_clk),
    .rst_n       (steer_reset_n),
    .scan_en     (scan_en),
    .cand_valid  (cand_valid),
    .cand_addr   (cand_addr),
    .cand_chan   (cand_chan),
    .cand_credit (cand_credit),
    .port_valid  (port_valid),
    .port_addr   (port_addr),
    .port_credit (port_credit),
    .drop_count  (drop_count)
  );

  // CHANNEL REGISTER BUS
  // The ring head is in the west column and the east ports are up to 550 um away, so writes and status
  // pass one relay register here on their way, which the placer puts between the two. Writes take one
  // relay per half of the strip.
  logic                          head_config;
  logic                          head_clear;
  logic [2:0]                    head_channel;
  logic [5:0]                    head_limit;
  logic [3:0]                    head_low_mark;
  logic [3:0]                    head_high_mark;
  logic [1:0]                    relay_config;         // [0] channels 0 to 3, [1] channels 4 to 7
  logic [1:0]                    relay_clear;
  logic [1:0][2:0]               relay_channel;
  logic [1:0][5:0]               relay_limit;
  logic [1:0][3:0]               relay_low_mark;
  logic [1:0][3:0]               relay_high_mark;
  logic [CHANNELS*6-1:0]         chan_outstanding;
  logic [CHANNELS-1:0]           chan_error;
  logic [CHANNELS*6-1:0]         relay_outstanding;
  logic [CHANNELS-1:0]           relay_error;
  logic [CHANNELS*DROP_BITS-1:0] relay_drop_count;

  always_ff @(posedge core_clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!head_reset_n) begin
        relay_config[half] <= 1'b0;
        relay_clear[half] <= 1'b0;
      end else begin
        relay_config[half] <= head_config;
        relay_clear[half] <= head_clear;
      end
      relay_channel[half] <= head_channel;
      relay_limit[half] <= head_limit;
      relay_low_mark[half] <= head_low_mark;
      relay_high_mark[half] <= head_high_mark;
    end
  end

  always_ff @(posedge core_clk) begin
    relay_outstanding <= chan_outstanding;
    relay_error <= chan_error;
    relay_drop_count <= drop_count;
  end

  // CHANNEL PORTS
  chan_port #(
    .CHANNEL (0)
  ) u_chan_port0 (
    .clk             (core_clk),
    .rst_n           (port_reset_n[0]),
    .in_valid        (port_valid[0]),
    .in_addr         (port_addr[39:0]),
    .in_credit       (port_credit[0]),
    .pf_credit       (pf_credit[0]),
    .pf_occ          (pf_occ[3:0]),
    .write_config    (relay_config[0]),
    .write_clear     (relay_clear[0]),
    .write_channel   (relay_channel[0]),
    .write_limit     (relay_limit[0]),
    .write_low_mark  (relay_low_mark[0]),
    .write_high_mark (relay_high_mark[0]),
    .pf_valid        (pf_valid[0]),
    .pf_addr         (pf_addr[39:0]),
    .outstanding     (chan_outstanding[5:0]),
    .credit_error    (chan_error[0])
  );

  chan_port #(
    .CHANNEL (1)
  ) u_chan_port1 (
    .clk             (core_clk),
    .rst_n           (port_reset_n[1]),
    .in_valid        (port_valid[1]),
    .in_addr         (port_addr[79:40]),
    .in_credit       (port_credit[1]),
    .pf_credit       (pf_credit[1]),
    .pf_occ          (pf_occ[7:4]),
    .write_config    (relay_config[0]),
    .write_clear     (relay_clear[0]),
    .write_channel   (relay_channel[0]),
    .write_limit     (relay_limit[0]),
    .write_low_mark  (relay_low_mark[0]),
    .write_high_mark (relay_high_mark[0]),
    .pf_valid        (pf_valid[1]),
    .pf_addr         (pf_addr[79:40]),
    .outstanding     (chan_outstanding[11:6]),
    .credit_error    (chan_error[1])
  );

  chan_port #(
    .CHANNEL (2)
  ) u_chan_port2 (
    .clk             (core_clk),
    .rst_n           (port_reset_n[2]),
    .in_valid        (port_valid[2]),
    .in_addr         (port_addr[119:80]),
    .in_credit       (port_credit[2]),
    .pf_credit       (pf_credit[2]),
    .pf_occ          (pf_occ[11:8]),
    .write_config    (relay_config[0]),
    .write_clear     (relay_clear[0]),
    .write_channel   (relay_channel[0]),
    .write_limit     (relay_limit[0]),
    .write_low_mark  (relay_low_mark[0]),
    .write_high_mark (relay_high_mark[0]),
    .pf_valid        (pf_valid[2]),
    .pf_addr         (pf_addr[119:80]),
    .outstanding     (chan_outstanding[17:12]),
    .credit_error    (chan_error[2])
  );

  chan_port #(
    .CHANNEL (3)
  ) u_chan_port3 (
    .clk             (core_clk),
    .rst_n           (port_reset_n[3]),
    .in_valid        (port_valid[3]),
    .in_addr         (port_addr[159:120]),
    .in_credit       (port_credit[3]),
    .pf_credit       (pf_credit[3]),
    .pf_occ          (pf_occ[15:12]),
    .write_config    (relay_config[0]),
    .write_clear     (relay_clear[0]),
    .write_channel   (relay_channel[0]),
    .write_limit     (relay_limit[0]),
    .write_low_mark  (relay_low_mark[0]),
    .write_high_mark (relay_high_mark[0]),
    .pf_valid        (pf_valid[3]),
    .pf_addr         (pf_addr[159:120]),
    .outstanding     (chan_outstanding[23:18]),
    .credit_error    (chan_error[3])
  );

  chan_port #(
    .CHANNEL (4)
  ) u_chan_port4 (
    .clk             (core_clk),
    .rst_n           (port_reset_n[4]),
    .in_valid        (port_valid[4]),
    .in_addr         (port_addr[199:160]),
    .in_credit       (port_credit[4]),
    .pf_credit       (pf_credit[4]),
    .pf_occ          (pf_occ[19:16]),
    .write_config    (relay_config[1]),
    .write_clear     (relay_clear[1]),
    .write_channel   (relay_channel[1]),
    .write_limit     (relay_limit[1]),
    .write_low_mark  (relay_low_mark[1]),
    .write_high_mark (relay_high_mark[1]),
    .pf_valid        (pf_valid[4]),
    .pf_addr         (pf_addr[199:160]),
    .outstanding     (chan_outstanding[29:24]),
    .credit_error    (chan_error[4])
  );

  chan_port #(
    .CHANNEL (5)
  ) u_chan_port5 (
    .clk             (core_clk),
    .rst_n           (port_reset_n[5]),
    .in_valid        (port_valid[5]),
    .in_addr         (port_addr[239:200]),
    .in_credit       (port_credit[5]),
    .pf_credit       (pf_credit[5]),
    .pf_occ          (pf_occ[23:20]),
    .write_config    (relay_config[1]),
    .write_clear     (relay_clear[1]),
    .write_channel   (relay_channel[1]),
    .write_limit     (relay_limit[1]),
    .write_low_mark  (relay_low_mark[1]),
    .write_high_mark (relay_high_mark[1]),
    .pf_valid        (pf_valid[5]),
    .pf_addr         (pf_addr[239:200]),
    .outstanding     (chan_outstanding[35:30]),
    .credit_error    (chan_error[5])
  );

  chan_port #(
    .CHANNEL (6)
  ) u_chan_port6 (
    .clk             (core_clk),
    .rst_n           (port_reset_n[6]),
    .in_valid        (port_valid[6]),
    .in_addr         (port_addr[279:240]),
    .in_credit       (port_credit[6]),
    .pf_credit       (pf_credit[6]),
    .pf_occ          (pf_occ[27:24]),
    .write_config    (relay_config[1]),
    .write_clear     (relay_clear[1]),
    .write_channel   (relay_channel[1]),
    .write_limit     (relay_limit[1]),
    .write_low_mark  (relay_low_mark[1]),
    .write_high_mark (relay_high_mark[1]),
    .pf_valid        (pf_valid[6]),
    .pf_addr         (pf_addr[279:240]),
    .outstanding     (chan_outstanding[41:36]),
    .credit_error    (chan_error[6])
  );

  chan_port #(
    .CHANNEL (7)
  ) u_chan_port7 (
    .clk             (core_clk),
    .rst_n           (port_reset_n[7]),
    .in_valid        (port_valid[7]),
    .in_addr         (port_addr[319:280]),
    .in_credit       (port_credit[7]),
    .pf_credit       (pf_credit[7]),
    .pf_occ          (pf_occ[31:28]),
    .write_config    (relay_config[1]),
    .write_clear     (relay_clear[1]),
    .write_channel   (relay_channel[1]),
    .write_limit     (relay_limit[1]),
    .write_low_mark  (relay_low_mark[1]),
    .write_high_mark (relay_high_mark[1]),
    .pf_valid        (pf_valid[7]),
    .pf_addr         (pf_addr[319:280]),
    .outstanding     (chan_outstanding[47:42]),
    .credit_error    (chan_error[7])
  );

  // RING HEAD
  ring_head u_ring_head (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .core_clk         (core_clk),
    .core_rst_n       (head_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_ack      (ring_in_ack),
    .ring_in_error    (ring_in_error),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_ack     (ring_out_ack),
    .ring_out_error   (ring_out_error),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .chain_out_valid  (chain_valid[0]),
    .chain_out_write  (chain_write[0]),
    .chain_out_ack    (chain_ack[0]),
    .chain_out_error  (chain_error[0]),
    .chain_out_addr   (chain_addr[0]),
    .chain_out_data   (chain_data[0]),
    .chain_in_valid   (chain_valid[SLICES]),
    .chain_in_write   (chain_write[SLICES]),
    .chain_in_ack     (chain_ack[SLICES]),
    .chain_in_error   (chain_error[SLICES]),
    .chain_in_addr    (chain_addr[SLICES]),
    .chain_in_data    (chain_data[SLICES]),
    .write_config     (head_config),
    .write_clear      (head_clear),
    .write_channel    (head_channel),
    .write_limit      (head_limit),
    .write_low_mark   (head_low_mark),
    .write_high_mark  (head_high_mark),
    .chan_outstanding (relay_outstanding),
    .chan_error       (relay_error),
    .chan_drop_count  (relay_drop_count)
  );

endmodule
