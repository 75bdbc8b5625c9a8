// Two-operand adder with a Kogge-Stone carry tree, log2(WIDTH) levels deep
module rxfe_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // prefix levels: the smallest count that spans the width
  function automatic int prefix_levels(int width);
    int levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];

  assign generate_bit[0] = a & b;
  assign propagate_bit[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < WIDTH; position++) begin : gen_position
      if (position >= SPAN) begin : gen_merge
        assign generate_bit[level + 1][position] = generate_bit[level][position]
                                                  | (propagate_bit[level][position] & generate_bit[level][position - SPAN]);
        assign propagate_bit[level + 1][position] = propagate_bit[level][position]
                                                   & propagate_bit[level][position - SPAN];
      end else begin : gen_pass
        assign generate_bit[level + 1][position] = generate_bit[level][position];
        assign propagate_bit[level + 1][position] = propagate_bit[level][position];
      end
    end
  end

  // sum bits
  assign sum[0] = propagate_bit[0][0];
  for (genvar position = 1; position < WIDTH; position++) begin : gen_sum
    assign sum[position] = propagate_bit[0][position] ^ generate_bit[LEVELS][position - 1];
  end

endmodule
