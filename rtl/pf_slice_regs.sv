// Slice control, status and event counter registers on the ring's core-domain port.
module pf_slice_regs
  import pf_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [4:0]  reg_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,        // CTRL keeps bits 0 and 7 only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        cand_en,
  input  logic        tags_cleared,
  input  logic [4:0]  bank0_count,
  input  logic [4:0]  bank1_count,
  input  logic [5:0]  cand_count,
  input  logic        event_lookup,
  input  logic        event_hit,
  input  logic [1:0]  event_cand,
  input  logic [1:0]  event_drop
);

  localparam logic [4:0] INDEX_CTRL = 5'd0;
  localparam logic [4:0] INDEX_STATUS = 5'd1;
  localparam logic [4:0] INDEX_LOOKUPS = 5'd2;
  localparam logic [4:0] INDEX_HITS = 5'd3;
  localparam logic [4:0] INDEX_CANDIDATES = 5'd4;
  localparam logic [4:0] INDEX_DROPPED = 5'd5;
  localparam logic [4:0] INDEX_ID = 5'd6;

  logic        cand_en_q;
  logic        spare_q;               // CTRL[7], no function yet
  logic        lookup_q;
  logic        hit_q;
  logic [1:0]  cand_q;
  logic [1:0]  drop_q;
  logic [31:0] lookups_q;
  logic [31:0] hits_q;
  logic [31:0] candidates_q;
  logic [31:0] dropped_q;
  logic        ctrl_write;

  // CONTROL
  assign ctrl_write = reg_access && reg_write && (reg_index == INDEX_CTRL);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cand_en_q <= 1'b1;
      spare_q <= 1'b0;
    end else if (ctrl_write) begin
      cand_en_q <= reg_wdata[0];
      spare_q <= reg_wdata[7];
    end
  end

  assign cand_en = cand_en_q;

  // EVENT COUNTERS
  // Events are registered once so that the counter adders stay off the lookup pipeline's late paths.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
      hit_q <= 1'b0;
      cand_q <= 2'b00;
      drop_q <= 2'b00;
    end else begin
      lookup_q <= event_lookup;
      hit_q <= event_hit;
      cand_q <= event_cand;
      drop_q <= event_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookups_q <= '0;
      hits_q <= '0;
      candidates_q <= '0;
      dropped_q <= '0;
    end else begin
      lookups_q <= lookups_q + 32'(lookup_q);
      hits_q <= hits_q + 32'(hit_q);
      candidates_q <= candidates_q + 32'(cand_q);
      dropped_q <= dropped_q + 32'(drop_q);
    end
  end

  // READ
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_index)
      INDEX_CTRL: begin
        reg_rdata[0] = cand_en_q;
        reg_rdata[7] = spare_q;
      end
      INDEX_STATUS: begin
        reg_rdata[0] = tags_cleared;
        reg_rdata[12:8] = bank0_count;
        reg_rdata[20:16] = bank1_count;
        reg_rdata[29:24] = cand_count;
      end
      INDEX_LOOKUPS: reg_rdata = lookups_q;
      INDEX_HITS: reg_rdata = hits_q;
      INDEX_CANDIDATES: reg_rdata = candidates_q;
      INDEX_DROPPED: reg_rdata = dropped_q;
      INDEX_ID: begin
        reg_rdata[2:0] = slice_id;
        reg_rdata[15:8] = 8'(QUEUE_DEPTH);
      end
      default: reg_error = 1'b1;
    endcase
  end

endmodule
