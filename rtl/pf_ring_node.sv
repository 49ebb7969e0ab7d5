// Ring stop that passes flits on and carries accesses for its own node into the core domain.
module pf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  node_id,
  input  logic        in_valid,
  input  logic        in_write,
  input  logic        in_ack,
  input  logic        in_error,
  input  logic [8:0]  in_addr,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_write,
  output logic        out_ack,
  output logic        out_error,
  output logic [8:0]  out_addr,
  output logic [31:0] out_data,
  output logic        reg_access,
  output logic        reg_write,
  output logic [4:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // RING SIDE
  logic        held_q;              // access taken, answer not yet sent
  logic        request_q;
  logic [2:0]  settle_q;            // ring cycles left before a request may be raised
  logic        settled;
  logic        held_write_q;
  logic [4:0]  held_index_q;
  logic [31:0] held_data_q;
  logic        ack_sync;
  logic        core_reset_sync;
  logic        for_node;
  logic        refuse;
  logic        start;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;

  // CORE SIDE
  logic        request_sync;
  logic        request_seen_q;
  logic        ack_q;
  logic        resetting_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // SYNCHRONIZERS
  // None of the three is reset. Each keeps showing the other domain's present level through a reset of its own
  // domain, so that after that reset a stale request or acknowledge is seen as stale and never as a new edge.
  pf_sync2 u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  pf_sync2 u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  pf_sync2 u_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (resetting_q),
    .sync_out (core_reset_sync)
  );

  // ACCESS DECODE
  assign for_node = in_valid && !in_ack && (in_addr[8:5] == node_id);

  // An access is refused with an error while the core domain is in reset, and also while another one is held,
  // which only a master breaking the one-access rule can cause.
  assign refuse = for_node && (core_reset_sync || held_q);
  assign start = for_node && !refuse;

  // The held access is answered in a cycle without an incoming flit, so a passing flit is never lost.
  // A core reset seen while the access is held answers it with an error and drops the request.
  assign finish = held_q && !in_valid && (core_reset_sync || (request_q && ack_sync));
  assign finish_error = core_reset_sync || error_q;

  // An error answer carries the flit's data unchanged
  always_comb begin
    if (held_write_q || finish_error) begin
      finish_data = held_data_q;
    end else begin
      finish_data = rdata_q;
    end
  end

  // SETTLE TIME
  // A ring reset, or a core reset, can cut a handshake short while the acknowledge of the old request is still
  // on its way. No request is raised for seven ring cycles after either reset, so that such an acknowledge shows
  // in ack_sync first and is never taken for the answer to a new request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settle_q <= 3'd7;
    end else if (core_reset_sync) begin
      settle_q <= 3'd7;
    end else if (!settled) begin
      settle_q <= settle_q - 1'b1;
    end
  end

  assign settled = (settle_q == 3'd0);

  // HANDSHAKE STATE
  // The request is raised only while the synchronized acknowledge is low, so a new handshake never starts
  // on the tail of the previous one.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_q <= 1'b0;
      request_q <= 1'b0;
    end else if (start) begin
      held_q <= 1'b1;
      request_q <= settled && !ack_sync;
    end else if (finish) begin
      held_q <= 1'b0;
      request_q <= 1'b0;
    end else if (held_q && settled && !ack_sync && !core_reset_sync) begin
      request_q <= 1'b1;
    end
  end

  // Access fields are not reset. A ring reset drops the request, and the core domain may still be sampling
  // these for a cycle or two, so they stay stable until the next access replaces them.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_write_q <= in_write;
      held_index_q <= in_addr[4:0];
      held_data_q <= in_data;
    end
  end

  // OUTPUT FLIT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_ack <= 1'b0;
      out_error <= 1'b0;
      out_addr <= '0;
      out_data <= '0;
    end else if (finish) begin
      out_valid <= 1'b1;
      out_write <= held_write_q;
      out_ack <= 1'b1;
      out_error <= finish_error;
      out_addr <= {node_id, held_index_q};
      out_data <= finish_data;
    end else begin
      out_valid <= in_valid && !start;
      out_write <= in_write;
      out_ack <= in_ack || refuse;
      out_error <= in_error || refuse;
      out_addr <= in_addr;
      out_data <= in_data;
    end
  end

  // CORE SIDE
  // The access happens on a rising edge of the synchronized request only. The seen flag resets to 1, so a
  // request still high when the core domain leaves reset is acknowledged with an error and not performed again.
  assign reg_access = core_rst_n && request_sync && !request_seen_q;
  assign reg_write = held_write_q;
  assign reg_index = held_index_q;
  assign reg_wdata = held_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      resetting_q <= 1'b1;
      request_seen_q <= 1'b1;
      ack_q <= 1'b0;
    end else begin
      resetting_q <= 1'b0;
      request_seen_q <= request_sync;
      ack_q <= request_sync;
    end
  end

  // Answer data are not reset, so a short core reset cannot change them while the ring side samples them.
  // A stale request only sets the error bit, and either value of it is a correct answer.
  always_ff @(posedge core_clk) begin
    if (reg_access) begin
      rdata_q <= reg_rdata;
      error_q <= reg_error;
    end else if (core_rst_n && request_sync && !ack_q) begin
      error_q <= 1'b1;
    end
  end

endmodule
