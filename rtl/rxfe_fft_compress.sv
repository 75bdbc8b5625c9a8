// Carry-save reduction of equal-width rows by full-adder (3:2) levels, Wallace style. Every level
// turns each group of three rows into a sum row and a carry row, and passes the leftover rows on.
module rxfe_fft_compress #(
  parameter int WIDTH = 34,
  parameter int ROWS = 19,
  parameter int LEVELS = 5,
  localparam int REDUCED = reduced_count(ROWS, LEVELS)
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] reduced [REDUCED]
);

  // rows left after a number of levels
  function automatic int reduced_count(int count, int levels);
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = reduced_count(ROWS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT = COUNT - 3 * GROUPS;

    logic [WIDTH-1:0] inputs [COUNT];
    logic [WIDTH-1:0] outputs [COUNT - GROUPS];

    if (level == 0) begin : gen_first
      assign inputs = rows;
    end else begin : gen_next
      assign inputs = gen_level[level - 1].outputs;
    end

    // full adders, carries one place up and the top carry dropped
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] carry;
      assign first = inputs[3 * group];
      assign second = inputs[3 * group + 1];
      assign third = inputs[3 * group + 2];
      assign carry = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                     | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign outputs[2 * group] = first ^ second ^ third;
      assign outputs[2 * group + 1] = {carry, 1'b0};
    end

    for (genvar row = 0; row < LEFT; row++) begin : gen_pass
      assign outputs[2 * GROUPS + row] = inputs[3 * GROUPS + row];
    end
  end

  if (LEVELS == 0) begin : gen_none
    assign reduced = rows;
  end else begin : gen_last
    assign reduced = gen_level[LEVELS - 1].outputs;
  end

endmodule
