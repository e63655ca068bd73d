// Booth multiplier with a carry-save result

module gauge_multiplier #(
  parameter int TERM_WIDTH = 17
) (
  input  logic [TERM_WIDTH-1:0] term,
  input  logic [15:0]           factor,
  input  logic                  negate,
  input  logic [1:0]            round_bits,
  output logic [33:0]           sum,
  output logic [33:0]           carry
);

  // sum + carry = (negate ? -1 : 1) * term * factor + round_bits * 2^14, modulo 2^34,
  // with term and factor signed
  localparam int ROW_WIDTH = TERM_WIDTH + 1;

  // each row carries its sign bit inverted; this constant removes the offset that leaves
  function automatic logic [33:0] sign_offset();
    logic [33:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      total = total - (34'd1 << (ROW_WIDTH - 1 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [33:0] SIGN_OFFSET = sign_offset();

  // add three rows without carry propagation, giving {sum, carry}
  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  logic [16:0]                recode;
  logic [ROW_WIDTH-1:0]       term_once;
  logic [ROW_WIDTH-1:0]       term_twice;
  logic [7:0]                 select_once;
  logic [7:0]                 select_twice;
  logic [7:0]                 negative;
  logic [7:0][ROW_WIDTH-1:0]  selected;
  logic [2:0]                 low_bits;
  logic [8:0][33:0]           row;
  logic [5:0][33:0]           first;
  logic [3:0][33:0]           second;
  logic [1:0][33:0]           third;

  assign recode = {factor, 1'b0};
  assign term_once = {term[TERM_WIDTH-1], term};
  assign term_twice = {term, 1'b0};

  // recode the factor in radix-4 digits and select the multiple of the term for each
  for (genvar j = 0; j < 8; j++) begin : g_digit
    assign select_once[j] = recode[2*j+1] ^ recode[2*j];
    assign select_twice[j] = (recode[2*j+2] & ~recode[2*j+1] & ~recode[2*j])
                           | (~recode[2*j+2] & recode[2*j+1] & recode[2*j]);
    assign negative[j] = recode[2*j+2] ^ negate;
    assign selected[j] = (({ROW_WIDTH{select_once[j]}} & term_once) | ({ROW_WIDTH{select_twice[j]}} & term_twice))
                       ^ {ROW_WIDTH{negative[j]}};
  end

  // place the rows; each negated row is completed by a one in the free low bits of the next
  assign row[0] = 34'({~selected[0][ROW_WIDTH-1], selected[0][ROW_WIDTH-2:0]});

  for (genvar j = 1; j < 8; j++) begin : g_row
    assign row[j] = (34'({~selected[j][ROW_WIDTH-1], selected[j][ROW_WIDTH-2:0]}) << (2 * j))
                  | (34'(negative[j-1]) << (2 * j - 2));
  end

  // the last row's completing one and the rounding share bits 16 to 14 of the offset row
  assign low_bits = {1'b0, round_bits} + {2'b00, negative[7]};
  assign row[8] = SIGN_OFFSET | (34'(low_bits) << 14);

  // reduce nine rows to two
  assign {first[0], first[1]} = compress(row[0], row[1], row[2]);
  assign {first[2], first[3]} = compress(row[3], row[4], row[5]);
  assign {first[4], first[5]} = compress(row[6], row[7], row[8]);
  assign {second[0], second[1]} = compress(first[0], first[1], first[2]);
  assign {second[2], second[3]} = compress(first[3], first[4], first[5]);
  assign {third[0], third[1]} = compress(second[0], second[1], second[2]);
  assign {sum, carry} = compress(third[0], third[1], second[3]);

endmodule
