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
  logic        answered;
  logic        dropped;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;

  // CORE SIDE
  logic        request_sync;
  logic        seen_q;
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

  // An access is refused with an error while the ring side sees the core domain in reset, and also while another
  // one is held, which only a master breaking the one-access rule can cause. A refused access raises no request.
  assign refuse = for_node && (core_reset_sync || held_q);
  assign start = for_node && !refuse;

  // The held access is answered in a cycle without an incoming flit, so a passing flit is never lost. Once its
  // request is raised, only the core domain's acknowledge ends it, with the core domain's error: the core side
  // answers every request, in reset too, and says whether it performed it. An access whose request is not yet
  // raised is dropped with an error when the ring side sees the core domain in reset, since nothing can have
  // performed it. No answer therefore rests on the ring side's late view of a core reset.
  assign answered = request_q && ack_sync;
  assign dropped = !request_q && core_reset_sync;
  assign finish = held_q && !in_valid && (answered || dropped);
  assign finish_error = !request_q || error_q;

  // An error answer carries the flit's data unchanged
  always_comb begin
    if (held_write_q || finish_error) begin
      finish_data = held_data_q;
    end else begin
      finish_data = rdata_q;
    end
  end

  // SETTLE TIME
  // A ring reset can cut a handshake short while the acknowledge of the old request is still on its way. No
  // request is raised for seven ring cycles after it, so that such an acknowledge shows in ack_sync first and
  // is never taken for the answer to a new request. The same wait follows every core reset that the ring side
  // sees, as the node's settle time.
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
  // The core side answers each rising edge of the synchronized request once, and its answer stays as it is
  // until the request falls, through a core reset too, so the ring side never samples a changing answer.
  // Out of reset the access is performed, and the answer carries the register's error and read data. In
  // reset nothing is performed and the answer is an error. The seen flag marks a request already answered,
  // so an access is never performed twice and never both refused and performed.
  assign reg_access = core_rst_n && request_sync && !seen_q;
  assign reg_write = held_write_q;
  assign reg_index = held_index_q;
  assign reg_wdata = held_data_q;

  // The ring side's view of the core reset, for refusing new accesses only.
  always_ff @(posedge core_clk) begin
    resetting_q <= !core_rst_n;
  end

  // Handshake and answer registers take no core reset: they follow the request, which a ring reset clears.
  always_ff @(posedge core_clk) begin
    if (!request_sync) begin
      seen_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (!seen_q) begin
      seen_q <= 1'b1;
      ack_q <= 1'b1;
      if (core_rst_n) begin
        rdata_q <= reg_rdata;
        error_q <= reg_error;
      end else begin
        error_q <= 1'b1;
      end
    end
  end

endmodule
