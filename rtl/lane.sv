// Execution lane: one 32-bit thread word a cycle
//
// The operands are captured straight from the ports into input registers that load only for an
// active thread, so a masked thread leaves the lane still. The FMA and the integer unit both take
// four stages after the input registers and share the result register. A valid bit per unit and
// stage gates each register group, under a lane gate that runs only while work is in flight.
module lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_load,
  input  logic [5:0]  in_op,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] result
);

  // lane clock
  logic busy;
  logic lane_enable;
  logic lane_clk;

  // Reset opens the lane gate, or the valid bits could not clear.
  assign lane_enable = in_load | busy | rst;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // valid bits
  logic       load_fma;
  logic [3:0] fma_valid;
  logic [2:0] int_valid;
  logic       result_load;

  assign load_fma = in_op == 6'h00 || in_op == 6'h01 || in_op == 6'h02;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      fma_valid <= '0;
      int_valid <= '0;
      result_load <= 1'b0;
      busy <= 1'b0;
    end else begin
      fma_valid <= {fma_valid[2:0], in_load & load_fma};
      int_valid <= {int_valid[1:0], in_load & ~load_fma};
      result_load <= fma_valid[2] | int_valid[2];
      busy <= in_load | (|fma_valid[2:0]) | (|int_valid);
    end
  end

  // input registers
  logic        input_clk;
  logic [5:0]  opcode;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  clock_gate u_input_gate (
    .clk         (lane_clk),
    .enable      (in_load),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    opcode <= in_op;
    operand_a <= in_a;
    operand_b <= in_b;
    operand_c <= in_c;
  end

  // execution units
  logic [31:0] fma_result;
  logic [31:0] int_result;

  fma_unit u_fma (
    .clk         (lane_clk),
    .test_enable (test_enable),
    .stage_valid (fma_valid[2:0]),
    .op          (opcode[1:0]),
    .a           (operand_a),
    .b           (operand_b),
    .c           (operand_c),
    .result      (fma_result)
  );

  int_unit u_int (
    .clk         (lane_clk),
    .test_enable (test_enable),
    .stage_valid (int_valid),
    .op          (opcode),
    .a           (operand_a),
    .b           (operand_b),
    .result      (int_result)
  );

  // result register
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (lane_clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= fma_valid[3] ? fma_result : int_result;
  end

endmodule
