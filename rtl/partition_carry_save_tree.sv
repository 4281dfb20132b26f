module partition_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int LEFT = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [LEFT-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > LEFT) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] partial;

  assign partial[0] = rows;

  // full adders on every group of three rows, remaining rows carried down
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = partial[level][3 * group];
      assign b = partial[level][3 * group + 1];
      assign c = partial[level][3 * group + 2];
      assign partial[level + 1][2 * group] = a ^ b ^ c;
      assign partial[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_rest
      assign partial[level + 1][rest - GROUPS] = partial[level][rest];
    end

    for (genvar unused = NEXT; unused < ROWS; unused++) begin : g_unused
      assign partial[level + 1][unused] = '0;
    end
  end

  assign reduced = partial[LEVELS][LEFT-1:0];

endmodule
