// Choice of the two nearest qualifying strides that fit in the candidate queue.
module pf_stride_pick (
  input  logic        valid,
  input  logic [31:0] qualify,       // nearest first: +1, -1, +2, -2, ..
  input  logic [5:0]  offset,        // demand line t
  input  logic [11:0] shift,         // t[5:4], t[3:2], t[1:0], each one-hot
  input  logic [1:0]  room,          // free candidate entries, 0 to 2
  output logic [1:0]  push,          // bit 0 nearest, bit 1 second
  output logic [5:0]  first_line,
  output logic [5:0]  second_line,
  output logic [63:0] prefetched,    // lines to mark prefetched
  output logic [1:0]  pushed,
  output logic [1:0]  dropped
);

  // PREFIX COUNTS
  // Sklansky prefix of a count that saturates at two: after the last level, bit p of
  // seen_one and seen_two tells that at least one or two of qualify[p:0] are set.
  logic [31:0] seen_one [6];
  logic [31:0] seen_two [6];

  always_comb begin
    seen_one[0] = qualify;
    seen_two[0] = '0;
    for (int level = 0; level < 5; level++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          logic [4:0] left;
          left = 5'(((bit_index >> level) << level) - 1);
          seen_one[level+1][bit_index] = seen_one[level][bit_index] | seen_one[level][left];
          seen_two[level+1][bit_index] = seen_two[level][bit_index] | seen_two[level][left]
                                       | (seen_one[level][bit_index] & seen_one[level][left]);
        end else begin
          seen_one[level+1][bit_index] = seen_one[level][bit_index];
          seen_two[level+1][bit_index] = seen_two[level][bit_index];
        end
      end
    end
  end

  // NEAREST TWO
  logic [31:0] first;
  logic [31:0] second;
  logic        room_one;
  logic        room_two;

  always_comb begin
    first[0] = qualify[0];
    second[0] = 1'b0;
    for (int index = 1; index < 32; index++) begin
      first[index] = qualify[index] && !seen_one[5][index-1];
      second[index] = qualify[index] && seen_one[5][index-1] && !seen_two[5][index-1];
    end
    room_one = valid && (room != 2'd0);
    room_two = valid && room[1];
    push[0] = room_one && seen_one[5][31];
    push[1] = room_two && seen_two[5][31];
  end

  // PREFETCHED LINES
  // Strides are placed at their distance from t modulo 64, then rotated to absolute lines
  // by the decoded shift, one AND-OR a level.
  logic [63:0] chosen_step [4];

  always_comb begin
    chosen_step[0] = '0;
    for (int stride = 1; stride <= 16; stride++) begin
      chosen_step[0][stride] = (first[2*stride-2] && room_one) || (second[2*stride-2] && room_two);
      chosen_step[0][64-stride] = (first[2*stride-1] && room_one) || (second[2*stride-1] && room_two);
    end
    for (int level = 0; level < 3; level++) begin
      chosen_step[level+1] = '0;
      for (int amount = 0; amount < 4; amount++) begin
        if (shift[4*level + amount]) begin
          chosen_step[level+1] = chosen_step[level+1]
                               | 64'({chosen_step[level], chosen_step[level]} >> (64 - (amount << (2*level))));
        end
      end
    end
    prefetched = chosen_step[3];
  end

  // CANDIDATE LINES
  // The line of every stride is formed from t alone, in parallel with the prefix, so the
  // choice only selects among them.
  logic [5:0] stride_line [32];

  always_comb begin
    for (int stride = 1; stride <= 16; stride++) begin
      stride_line[2*stride-2] = offset + 6'(stride);
      stride_line[2*stride-1] = offset - 6'(stride);
    end
    first_line = '0;
    second_line = '0;
    for (int index = 0; index < 32; index++) begin
      first_line = first_line | (stride_line[index] & {6{first[index]}});
      second_line = second_line | (stride_line[index] & {6{second[index]}});
    end
  end

  // COUNTS
  logic [1:0] nearest;

  always_comb begin
    nearest = valid ? (2'(seen_one[5][31]) + 2'(seen_two[5][31])) : 2'd0;
    pushed = 2'(push[0]) + 2'(push[1]);
    dropped = nearest - pushed;
  end

endmodule
