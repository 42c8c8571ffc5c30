// ============================================================================
// bwca_lane_csa.sv : carry-save adder tree of 3:2 compressors
// ============================================================================

module bwca_lane_csa #(
  parameter int ROWS    = 23,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 43
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] result
);

  // Each level takes rows in groups of three and passes the rest on
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      if (count > OUTPUTS) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > OUTPUTS) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] tree [LEVELS+1];

  assign tree[0] = rows;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int COUNT  = rows_at(k);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_at(k + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x, y, z;

      assign x = tree[k][3*g];
      assign y = tree[k][3*g+1];
      assign z = tree[k][3*g+2];
      assign tree[k+1][2*g]   = x ^ y ^ z;
      assign tree[k+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign tree[k+1][2*GROUPS+r] = tree[k][3*GROUPS+r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign tree[k+1][r] = '0;
    end
  end

  assign result = tree[LEVELS][OUTPUTS-1:0];

endmodule
