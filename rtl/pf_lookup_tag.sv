// Tag SRAM of one bank with the way compare, victim choice and age update of L1.
module pf_lookup_tag
  import pf_pkg::*;
(
  input  logic                clk,
  input  logic                clear,         // write zeros to clear_row
  input  logic [SET_BITS-1:0] clear_row,
  input  logic                read,          // L0 of a lookup in this bank
  input  logic [SET_BITS-1:0] read_set,
  input  logic                update,        // L1 of a lookup in this bank
  input  logic [SET_BITS-1:0] update_set,
  input  logic [TAG_BITS-1:0] update_tag,
  output logic                hit,
  output logic                way
);

  typedef struct packed {
    logic                valid;
    logic [4:0]          age;
    logic [TAG_BITS-1:0] tag;
  } tag_entry_t;

  logic       ram_ce;
  logic       ram_we;
  logic [6:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // COMPARE AND VICTIM
  tag_entry_t entry0;
  tag_entry_t entry1;
  logic       hit0;
  logic       hit1;
  logic       victim1;

  always_comb begin
    entry0 = ram_rdata[31:0];
    entry1 = ram_rdata[63:32];
    hit0 = entry0.valid && (entry0.tag == update_tag);
    hit1 = entry1.valid && (entry1.tag == update_tag);
    victim1 = entry0.valid && (!entry1.valid || (entry1.age > entry0.age));
    hit = hit0 || hit1;
    way = !hit0 && (hit1 || victim1);
  end

  // WRITE-BACK
  // The used way always ends as valid, age 0 and the lookup's tag, hit or miss, so only
  // the way select waits for the compare.
  tag_entry_t used;
  tag_entry_t aged0;
  tag_entry_t aged1;

  function automatic tag_entry_t older(input tag_entry_t entry);
    tag_entry_t result;
    result = entry;
    if (entry.valid && (entry.age != 5'd31)) begin
      result.age = entry.age + 5'd1;
    end
    return result;
  endfunction

  always_comb begin
    used = '{valid: 1'b1, age: 5'd0, tag: update_tag};
    aged0 = older(entry0);
    aged1 = older(entry1);
    if (clear) begin
      ram_wdata = '0;
    end else if (way) begin
      ram_wdata = {used, aged0};
    end else begin
      ram_wdata = {aged1, used};
    end
  end

  // SRAM PORT
  always_comb begin
    ram_ce = clear || read || update;
    ram_we = clear || update;
    if (clear) begin
      ram_addr = clear_row;
    end else if (update) begin
      ram_addr = update_set;
    end else begin
      ram_addr = read_set;
    end
  end

  pf_tag_ram u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

endmodule
