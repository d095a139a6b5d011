// ---------------------------------------------------------------------------
// mxu_column.sv
// One column's sum, shift-accumulator and INT32 accumulators
// ---------------------------------------------------------------------------

module mxu_column
  import mxu_pkg::*;
(
  input  logic                      clk,
  input  logic [CHANNEL_GROUPS-1:0] accumulator_clk,
  input  logic [CHANNEL_GROUPS-1:0] store_clk,

  // Stage 1
  input  logic [INPUTS-1:0]         plane_bits,
  input  logic [8*INPUTS-1:0]       activations,

  // Stage 2
  input  logic                      shift_enable,
  input  logic                      shift_first,

  // Stage 3
  input  logic [1:0]                add_group,
  input  logic                      add_clear,

  // Result store read
  input  logic [1:0]                read_group,
  output logic [31:0]               read_word
);

  localparam int ACC_WIDTH = 21;

  // -------------------------------------------------------------------------
  // Stage 1: AND terms and carry-save tree
  // -------------------------------------------------------------------------

  logic [11:0] row_unsigned;
  logic [12:2] row_signed;
  logic [11:0] row_unsigned_q;
  logic [12:2] row_signed_q;

  mxu_csa_tree u_tree (
    .plane_bits   (plane_bits),
    .activations  (activations),
    .row_unsigned (row_unsigned),
    .row_signed   (row_signed)
  );

  always_ff @(posedge clk) begin
    row_unsigned_q <= row_unsigned;
    row_signed_q   <= row_signed;
  end

  // -------------------------------------------------------------------------
  // Stage 2: shift-accumulator
  // -------------------------------------------------------------------------

  logic [ACC_WIDTH-1:0] acc;
  logic [ACC_WIDTH-1:0] unsigned_extended;
  logic [ACC_WIDTH-1:0] signed_extended;
  logic [ACC_WIDTH-1:0] shift_operand;
  logic [ACC_WIDTH-1:0] unsigned_operand;
  logic [ACC_WIDTH-1:0] signed_operand;

  assign unsigned_extended = {{(ACC_WIDTH-12){1'b0}}, row_unsigned_q};
  assign signed_extended   = {{(ACC_WIDTH-13){row_signed_q[12]}}, row_signed_q, 2'b00};

  // On the sign plane -s is formed from the inverted rows plus 2, and the 2
  // takes the place of the shifted accumulator, so the stage stays one
  // three-input add.
  assign shift_operand    = shift_first ? ACC_WIDTH'(2) : {acc[ACC_WIDTH-2:0], 1'b0};
  assign unsigned_operand = shift_first ? ~unsigned_extended : unsigned_extended;
  assign signed_operand   = shift_first ? ~signed_extended : signed_extended;

  always_ff @(posedge clk) begin
    if (shift_enable) begin
      acc <= shift_operand + unsigned_operand + signed_operand;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: saturating INT32 accumulate
  // -------------------------------------------------------------------------

  logic [31:0] accumulator [CHANNEL_GROUPS];
  logic [31:0] result_store [CHANNEL_GROUPS];
  logic [31:0] addend;
  logic [32:0] total;
  logic [31:0] saturated;

  assign addend    = add_clear ? 32'd0 : accumulator[add_group];
  assign total     = {addend[31], addend} + {{(33-ACC_WIDTH){acc[ACC_WIDTH-1]}}, acc};
  assign saturated = (total[32] == total[31]) ? total[31:0] : {total[32], {31{~total[32]}}};

  // Write by channel group
  // Every register of a group takes the same sum, and the group's gated
  // clock decides which one is written.
  for (genvar g = 0; g < CHANNEL_GROUPS; g++) begin : g_group
    logic [31:0] accumulator_q;
    logic [31:0] store_q;

    always_ff @(posedge accumulator_clk[g]) begin
      accumulator_q <= saturated;
    end

    always_ff @(posedge store_clk[g]) begin
      store_q <= saturated;
    end

    assign accumulator[g]  = accumulator_q;
    assign result_store[g] = store_q;
  end

  assign read_word = result_store[read_group];

endmodule
