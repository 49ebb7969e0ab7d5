// Sizes and address hashes shared by the top and the slices.
package pf_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int SLICES = 8;
  localparam int CHANNELS = 8;
  localparam int QUEUE_DEPTH = 32;            // demand and candidate queue entries per slice
  localparam int BANK_CREDITS = QUEUE_DEPTH / 2;
  localparam int STAGE_DEPTH = 3;             // staging FIFO per candidate lane at the top
  localparam int CHAN_QUEUE_DEPTH = 4;
  localparam int PORT_BUFFER_DEPTH = 2;

  // ADDRESSES
  localparam int LINE_BITS = 40;
  localparam int ZONE_BITS = 34;
  localparam int TAG_BITS = 26;
  localparam int SET_BITS = 7;
  localparam int OFFSET_BITS = 6;
  localparam int RING_ADDR_BITS = 9;
  localparam int RING_DATA_BITS = 32;
  localparam int TOP_NODE = 8;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [ZONE_BITS-1:0] zone_t;

  // HASHES
  function automatic zone_t zone_of(input line_t line);
    return line[LINE_BITS-1:OFFSET_BITS];
  endfunction

  function automatic logic [2:0] slice_of(input zone_t zone);
    logic [2:0] fold;
    fold = 3'b000;
    for (int group = 0; group < 11; group++) begin
      fold = fold ^ zone[3*group +: 3];
    end
    fold[0] = fold[0] ^ zone[33];
    return fold;
  endfunction

  function automatic logic bank_of(input zone_t zone);
    logic parity;
    parity = 1'b0;
    for (int bit_index = 0; bit_index < ZONE_BITS; bit_index += 2) begin
      parity = parity ^ zone[bit_index];
    end
    return parity;
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(input zone_t zone);
    return zone[7:1] ^ zone[14:8] ^ zone[21:15] ^ zone[28:22];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input zone_t zone);
    return zone[33:8];
  endfunction

  function automatic logic [2:0] chan_of(input line_t line);
    return line[4:2] ^ line[7:5] ^ line[10:8];
  endfunction

endpackage
