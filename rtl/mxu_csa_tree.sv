// ---------------------------------------------------------------------------
// mxu_csa_tree.sv
// AND terms and carry-save tree of one column
// ---------------------------------------------------------------------------

module mxu_csa_tree
  import mxu_pkg::*;
(
  input  logic [INPUTS-1:0]   plane_bits,
  input  logic [8*INPUTS-1:0] activations,
  output logic [11:0]         row_unsigned,
  output logic [12:2]         row_signed
);

  localparam int WIDTH = 13;

  // Rows left after each level of 3:2 adders
  function automatic int rows_at(input int level);
    int rows;
    rows = INPUTS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int node_base(input int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) begin
      base += rows_at(l);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES  = node_base(LEVELS + 1);
  localparam int LAST   = node_base(LEVELS);

  logic [WIDTH-1:0] node [NODES];

  // Offset-binary terms
  // Each term enters as activation + 128 (sign bit inverted), a masked term as
  // 128, so every row is unsigned and the tree needs no sign extension. The
  // rows then sum to s + 4096.
  for (genvar i = 0; i < INPUTS; i++) begin : g_term
    logic       bit_on;
    logic [7:0] activation;

    assign bit_on     = plane_bits[i];
    assign activation = activations[8*i +: 8];
    assign node[i]    = {5'b0, ~(bit_on & activation[7]), {7{bit_on}} & activation[6:0]};
  end

  // Carry-save levels
  // The rows sum to at most 8160, below 2^13, so no carry leaves bit 12.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int ROWS   = rows_at(l);
    localparam int GROUPS = ROWS / 3;
    localparam int BASE   = node_base(l);
    localparam int NEXT   = node_base(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = node[BASE + 3*g];
      assign b        = node[BASE + 3*g + 1];
      assign c        = node[BASE + 3*g + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (c[WIDTH-2:0] & (a[WIDTH-2:0] | b[WIDTH-2:0]));

      assign node[NEXT + 2*g]     = a ^ b ^ c;
      assign node[NEXT + 2*g + 1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
      assign node[NEXT + 2*GROUPS + r] = node[BASE + 3*GROUPS + r];
    end
  end

  // Remove the offset
  // The two final rows never both hold bit 12, because their sum is below
  // 2^13. Their bit 12 is merged and inverted into a sign bit, which takes
  // away the 4096 and leaves one unsigned and one signed row that sum to s.
  // The last carry row holds nothing below bit 2, because two of the three
  // rows it comes from are carry rows, so those bits are not passed on.
  logic [WIDTH-1:0] final_a;
  logic [WIDTH-1:2] final_b;

  assign final_a      = node[LAST];
  assign final_b      = node[LAST + 1][WIDTH-1:2];
  assign row_unsigned = final_a[11:0];
  assign row_signed   = {~(final_a[12] | final_b[12]), final_b[11:2]};

endmodule
