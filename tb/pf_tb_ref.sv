package pf_tb_ref;

  // HASHES
  function automatic logic [33:0] zone_of(input logic [39:0] line);
    return line[39:6];
  endfunction

  function automatic int slice_of(input logic [33:0] zone);
    logic [2:0] fold;
    fold = 3'b000;
    for (int group = 0; group < 11; group++) begin
      fold = fold ^ zone[3*group +: 3];
    end
    fold[0] = fold[0] ^ zone[33];
    return int'(fold);
  endfunction

  function automatic int bank_of(input logic [33:0] zone);
    logic parity;
    parity = 1'b0;
    for (int index = 0; index < 34; index += 2) begin
      parity = parity ^ zone[index];
    end
    return int'(parity);
  endfunction

  function automatic int set_of(input logic [33:0] zone);
    return int'(zone[7:1] ^ zone[14:8] ^ zone[21:15] ^ zone[28:22]);
  endfunction

  function automatic logic [25:0] tag_of(input logic [33:0] zone);
    return zone[33:8];
  endfunction

  function automatic int chan_of(input logic [39:0] line);
    return int'(line[4:2] ^ line[7:5] ^ line[10:8]);
  endfunction

  // Zones with the same key share the two ways of one set.
  function automatic int set_key(input logic [33:0] zone);
    return slice_of(zone) * 256 + bank_of(zone) * 128 + set_of(zone);
  endfunction

  // MAP ROWS
  function automatic int line_state(input logic [127:0] row, input int offset);
    return int'(row[2*offset +: 2]);
  endfunction

  function automatic bit stride_qualifies(input logic [127:0] row, input int offset, input int stride);
    int ahead;
    int back;
    int back_two;
    ahead = offset + stride;
    back = offset - stride;
    back_two = offset - 2 * stride;
    if (ahead < 0 || ahead > 63 || back < 0 || back > 63 || back_two < 0 || back_two > 63) begin
      return 1'b0;
    end
    return line_state(row, back) == 1 && line_state(row, back_two) == 1 && line_state(row, ahead) == 0;
  endfunction

  // Nearest two qualifying offsets, +k ahead of -k at equal distance
  function automatic int nearest_two(input logic [127:0] row, input int offset, output int found [2]);
    int count;
    int stride;
    count = 0;
    found[0] = -1;
    found[1] = -1;
    for (int distance = 1; distance <= 16; distance++) begin
      for (int sign = 0; sign < 2; sign++) begin
        stride = (sign == 0) ? distance : -distance;
        if (count < 2 && stride_qualifies(row, offset, stride)) begin
          found[count] = offset + stride;
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic logic [127:0] set_state(input logic [127:0] row, input int offset, input int state);
    logic [127:0] result;
    result = row;
    result[2*offset +: 2] = 2'(state);
    return result;
  endfunction

  // TAG ENTRIES
  // Looks a zone up in a tag row {way1, way0}; returns the way used and updates the row.
  function automatic int tag_lookup(inout logic [63:0] tag_row, input logic [33:0] zone, output bit hit);
    logic [31:0] entry [2];
    int way;
    int age;
    entry[0] = tag_row[31:0];
    entry[1] = tag_row[63:32];
    hit = 1'b0;
    way = 0;
    if (entry[0][31] && entry[0][25:0] == tag_of(zone)) begin
      hit = 1'b1;
      way = 0;
    end else if (entry[1][31] && entry[1][25:0] == tag_of(zone)) begin
      hit = 1'b1;
      way = 1;
    end else if (!entry[0][31]) begin
      way = 0;
    end else if (!entry[1][31]) begin
      way = 1;
    end else if (entry[1][30:26] > entry[0][30:26]) begin
      way = 1;
    end else begin
      way = 0;
    end
    for (int other = 0; other < 2; other++) begin
      if (other == way) begin
        entry[other] = {1'b1, 5'd0, tag_of(zone)};
      end else if (entry[other][31]) begin
        age = int'(entry[other][30:26]) + 1;
        if (age > 31) begin
          age = 31;
        end
        entry[other][30:26] = 5'(age);
      end
    end
    tag_row = {entry[1], entry[0]};
    return way;
  endfunction

endpackage
