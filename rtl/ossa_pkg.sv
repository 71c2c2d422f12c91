// Opcodes, instruction fields and sizes of Ossa-SIMT
package ossa_pkg;

  // opcodes outside the lane range
  localparam logic [5:0] OP_FFMA = 6'h00;
  localparam logic [5:0] OP_LD   = 6'h20;
  localparam logic [5:0] OP_ST   = 6'h21;
  localparam logic [5:0] OP_BRA  = 6'h30;
  localparam logic [5:0] OP_SYNC = 6'h31;
  localparam logic [5:0] OP_EXIT = 6'h32;

  // reconvergence PC of the launch entry
  localparam logic [15:0] PC_NONE = 16'hFFFF;

  // instruction buffer entry: the encoded fields that issue needs, and their predecode
  typedef struct packed {
    logic        lane;
    logic        ld;
    logic        st;
    logic        bra;
    logic        sync;
    logic        exit;
    logic        reads_a;
    logic        reads_b;
    logic        reads_c;
    logic        writes;
    logic [3:0]  src_banks;
    logic [5:0]  opcode;
    logic [15:0] pc;
    logic [4:0]  dst;
    logic [4:0]  src_a;
    logic [31:0] low;
  } inst_t;

  // fields inside the low word
  function automatic logic [4:0] src_b_of(input logic [31:0] low);
    return low[31:27];
  endfunction

  function automatic logic [4:0] src_c_of(input logic [31:0] low);
    return low[26:22];
  endfunction

  function automatic logic [1:0] b_mode_of(input logic [31:0] low);
    return low[21:20];
  endfunction

  // bank of register r of warp w
  function automatic logic [3:0] bank_of(input logic [4:0] r, input logic [2:0] w);
    logic [1:0] bank;
    bank = r[1:0] + w[1:0];
    return 4'b0001 << bank;
  endfunction

  // lane opcodes that read A and B
  function automatic logic lane_reads_ab(input logic [5:0] opcode);
    return opcode <= 6'h02
        || (opcode >= 6'h08 && opcode <= 6'h15)
        || (opcode >= 6'h18 && opcode <= 6'h1B);
  endfunction

  function automatic inst_t predecode(input logic [63:0] op, input logic [2:0] warp);
    inst_t d;
    logic  lane_ab;
    d.opcode = op[63:58];
    d.pc = op[57:42];
    d.dst = op[41:37];
    d.src_a = op[36:32];
    d.low = op[31:0];
    d.lane = ~d.opcode[5];
    d.ld = d.opcode == OP_LD;
    d.st = d.opcode == OP_ST;
    d.bra = d.opcode == OP_BRA;
    d.sync = d.opcode == OP_SYNC;
    d.exit = d.opcode == OP_EXIT;
    lane_ab = d.lane & lane_reads_ab(d.opcode);
    d.reads_a = lane_ab | d.ld | d.st | d.bra;
    d.reads_b = (lane_ab | d.st) & (b_mode_of(d.low) == 2'd0);
    d.reads_c = d.opcode == OP_FFMA;
    d.writes = d.lane | d.ld;
    d.src_banks = (d.reads_a ? bank_of(d.src_a, warp) : 4'b0000)
                | (d.reads_b ? bank_of(src_b_of(d.low), warp) : 4'b0000)
                | (d.reads_c ? bank_of(src_c_of(d.low), warp) : 4'b0000);
    return d;
  endfunction

  // rows with an active thread, rows with all four active
  function automatic logic [7:0] rows_active(input logic [31:0] mask);
    logic [7:0] rows;
    for (int k = 0; k < 8; k++) begin
      rows[k] = |mask[4*k +: 4];
    end
    return rows;
  endfunction

  function automatic logic [7:0] rows_full(input logic [31:0] mask);
    logic [7:0] rows;
    for (int k = 0; k < 8; k++) begin
      rows[k] = &mask[4*k +: 4];
    end
    return rows;
  endfunction

  // lowest set bit as a one-hot vector
  function automatic logic [7:0] lowest8(input logic [7:0] v);
    return v & (~v + 8'd1);
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

endpackage
