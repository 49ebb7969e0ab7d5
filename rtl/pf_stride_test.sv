// The 32 stride tests of one lookup on its merged map row.
module pf_stride_test (
  input  logic [127:0] row,
  input  logic [5:0]   offset,     // demand line t
  input  logic [11:0]  shift,      // t[5:4], t[3:2], t[1:0], each one-hot
  input  logic         enable,
  output logic [31:0]  qualify     // bit 2m-2: stride +m, bit 2m-1: stride -m
);

  // LINE STATES
  logic [63:0] accessed;
  logic [63:0] untouched;

  always_comb begin
    for (int line = 0; line < 64; line++) begin
      accessed[line] = (row[2*line +: 2] == 2'b01);
      untouched[line] = (row[2*line +: 2] == 2'b00);
    end
  end

  // ROTATION AROUND THE DEMAND LINE
  // Bit j of a rotated vector is line t+j modulo 64; the range checks below drop the wrapped
  // lines. The shift comes decoded from a register, so each level is one AND-OR.
  logic [63:0] accessed_step [4];
  logic [63:0] untouched_step [4];

  always_comb begin
    accessed_step[0] = accessed;
    untouched_step[0] = untouched;
    for (int level = 0; level < 3; level++) begin
      accessed_step[level+1] = '0;
      untouched_step[level+1] = '0;
      for (int amount = 0; amount < 4; amount++) begin
        if (shift[4*level + amount]) begin
          accessed_step[level+1] = accessed_step[level+1]
                                 | 64'({accessed_step[level], accessed_step[level]} >> (amount << (2*level)));
          untouched_step[level+1] = untouched_step[level+1]
                                  | 64'({untouched_step[level], untouched_step[level]} >> (amount << (2*level)));
        end
      end
    end
  end

  // TESTS
  logic [63:0] accessed_near;
  logic [63:0] untouched_near;

  always_comb begin
    accessed_near = accessed_step[3];
    untouched_near = untouched_step[3];
    for (int stride = 1; stride <= 16; stride++) begin
      qualify[2*stride-2] = enable
                          && (offset >= 6'(2*stride)) && (offset <= 6'(63 - stride))
                          && accessed_near[64-stride] && accessed_near[64-2*stride]
                          && untouched_near[stride];
      qualify[2*stride-1] = enable
                          && (offset >= 6'(stride)) && (offset <= 6'(63 - 2*stride))
                          && accessed_near[stride] && accessed_near[2*stride]
                          && untouched_near[64-stride];
    end
  end

endmodule
