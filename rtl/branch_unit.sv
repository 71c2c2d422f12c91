// Branch unit
//
// Each warp's reconvergence stack keeps its top entry in flops and the entries below it in stack_ram,
// at word {warp, level}. One operation is carried out at a time: a resolved BRA, whose taken mask is
// collected from the condition rows of the collector's port register, or a SYNC or EXIT from issue.
// A launch writes its warp's top directly. Redirects and completions leave through small queues whose
// first entries drive the front-end outputs. The unit is clocked only while it has work, and its
// operation state only during an operation or a launch.
module branch_unit
  import ossa_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // launch
  input  logic [7:0]       launch_warp,
  input  logic [15:0]      launch_pc,
  input  logic [31:0]      launch_mask,

  // SYNC and EXIT from issue
  input  logic             issue_open,
  input  logic             issue_se,
  input  logic [2:0]       issue_warp,
  input  inst_t            issue_inst,
  output logic             se_free,

  // BRA condition rows from the collector's port register
  input  logic             mem_valid,
  input  logic             mem_bra,
  input  logic             mem_first,
  input  logic             mem_last,
  input  logic [2:0]       mem_warp,
  input  logic [2:0]       mem_row,
  input  logic [3:0]       mem_mask,
  input  logic [127:0]     mem_addr,
  input  logic [127:0]     mem_data,
  output logic             bra_credit,

  // stack tops
  output logic [7:0][31:0] top_mask,
  output logic [7:0][4:0]  top_cost,

  // warp state
  input  logic [7:0]       warp_busy,
  output logic [7:0]       warp_stop,
  output logic [7:0]       warp_error,
  output logic [7:0]       warp_done,

  // front end
  output logic             fe_redirect_valid,
  output logic [2:0]       fe_redirect_warp,
  output logic [15:0]      fe_redirect_pc,
  input  logic             fe_redirect_ready,
  output logic             fe_done_valid,
  output logic [2:0]       fe_done_warp,
  input  logic             fe_done_ready
);

  // rows of the mask, full rows once and partial rows twice
  function automatic logic [4:0] row_cost(input logic [31:0] mask);
    logic [4:0] total;
    total = '0;
    for (int k = 0; k < 8; k++) begin
      if (&mask[4*k +: 4]) begin
        total = total + 5'd1;
      end else if (|mask[4*k +: 4]) begin
        total = total + 5'd2;
      end
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clocks

  logic       se_valid;
  logic       bra_complete;
  logic       bra_row;
  logic       busy;
  logic [7:0] exited;
  logic [1:0] redirect_valid;
  logic       stack_active;
  logic       stack_active_q;
  logic       unit_clk;
  logic       stack_clk;

  // The unit is clocked while issue may hand it a SYNC or EXIT, while an operation or a launch is under
  // way, and while a redirect or a completion is pending. Reset opens the gates.
  assign stack_active = busy | se_valid | bra_complete | bra_row | (|launch_warp);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (issue_open | stack_active | stack_active_q | (|redirect_valid) | (|exited) | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // The operation state and the depths are clocked one cycle longer than an operation or a launch, for
  // the lanes port cost that follows a new top.
  clock_gate u_stack_gate (
    .clk         (unit_clk),
    .enable      (stack_active | stack_active_q | rst),
    .test_enable (scan_en),
    .gated_clk   (stack_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stack_active_q <= 1'b0;
    end else begin
      stack_active_q <= stack_active;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // SYNC and EXIT register

  logic        se_taken;
  logic [2:0]  se_warp;
  logic        se_exit;
  logic [15:0] se_reconv;
  logic        se_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      se_valid <= 1'b0;
    end else begin
      se_valid <= issue_se | (se_valid & ~se_taken);
    end
  end

  clock_gate u_se_gate (
    .clk         (unit_clk),
    .enable      (~se_valid & issue_open),
    .test_enable (scan_en),
    .gated_clk   (se_clk)
  );

  always_ff @(posedge se_clk) begin
    se_warp <= issue_warp;
    se_exit <= issue_inst.exit;
    se_reconv <= issue_inst.low[15:0];
  end

  assign se_free = ~se_valid;

  // ---------------------------------------------------------------------------------------------
  // BRA register, collecting the taken mask row by row

  logic        bra_taken_op;
  logic [2:0]  bra_warp;
  logic [31:0] bra_taken;
  logic [15:0] bra_pc;
  logic [15:0] bra_target;
  logic [15:0] bra_reconv;
  logic        bra_clk;
  logic [3:0]  row_taken;

  assign bra_row = mem_valid & mem_bra;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_taken[j] = mem_mask[j] & (mem_addr[32*j +: 32] != 32'd0);
    end
  end

  always_ff @(posedge stack_clk) begin
    if (rst) begin
      bra_complete <= 1'b0;
    end else if (bra_taken_op) begin
      bra_complete <= 1'b0;
    end else if (bra_row) begin
      bra_complete <= mem_last;
    end
  end

  clock_gate u_bra_gate (
    .clk         (unit_clk),
    .enable      (bra_row),
    .test_enable (scan_en),
    .gated_clk   (bra_clk)
  );

  always_ff @(posedge bra_clk) begin
    bra_warp <= mem_warp;
    bra_taken <= (mem_first ? 32'd0 : bra_taken) | (32'(row_taken) << (4 * mem_row));
    bra_reconv <= mem_data[15:0];
    bra_target <= mem_data[31:16];
    bra_pc <= mem_data[47:32];
  end

  // ---------------------------------------------------------------------------------------------
  // Operation state

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    WRITE2,
    POP,
    CLEAR,
    XREAD,
    XCHECK
  } state_t;

  state_t      state;
  logic        op_bra;
  logic [2:0]  op_warp;
  logic [7:0]  op_onehot;
  logic [2:0]  level;
  logic [3:0]  remain;
  logic [1:0]  redirect_count;

  // stacks
  logic [7:0][15:0] top_pc;
  logic [7:0][15:0] top_reconv;
  logic [7:0][3:0]  depth;

  // stack memory
  logic        ram_ren;
  logic [5:0]  ram_raddr;
  logic [63:0] ram_rdata;
  logic        ram_wen;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;

  stack_ram u_stack (
    .clk   (clk),
    .ren   (ram_ren),
    .raddr (ram_raddr),
    .rdata (ram_rdata),
    .wen   (ram_wen),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .wmask (ram_wmask)
  );

  // top of the warp in operation
  logic [31:0] cur_mask;
  logic [15:0] cur_pc;
  logic [15:0] cur_reconv;
  logic [3:0]  cur_depth;

  always_comb begin
    cur_mask = '0;
    cur_pc = '0;
    cur_reconv = '0;
    cur_depth = '0;
    for (int w = 0; w < 8; w++) begin
      cur_mask = cur_mask | (op_onehot[w] ? top_mask[w] : 32'd0);
      cur_pc = cur_pc | (op_onehot[w] ? top_pc[w] : 16'd0);
      cur_reconv = cur_reconv | (op_onehot[w] ? top_reconv[w] : 16'd0);
      cur_depth = cur_depth | (op_onehot[w] ? depth[w] : 4'd0);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Branch and SYNC decisions

  logic [15:0] reconv;
  logic [31:0] taken;
  logic [31:0] not_taken;
  logic [15:0] next_pc;
  logic        all_taken;
  logic        none_taken;
  logic        push_not_taken;
  logic        push_taken;
  logic        nested;
  logic [1:0]  paths;
  logic [3:0]  new_depth;
  logic        overflow;
  logic        two_writes;
  logic        one_write;
  logic        pop_top;
  logic [63:0] write1;
  logic [63:0] write2;
  logic [63:0] new_top;
  logic [15:0] uniform_pc;

  always_comb begin
    reconv = op_bra ? bra_reconv : se_reconv;
    taken = bra_taken & cur_mask;
    not_taken = cur_mask & ~bra_taken;
    next_pc = bra_pc + 16'd1;
    all_taken = taken == cur_mask;
    none_taken = taken == 32'd0;
    push_not_taken = next_pc != reconv;
    push_taken = bra_target != reconv;
    nested = cur_reconv == reconv;
    paths = 2'(push_not_taken) + 2'(push_taken);
    uniform_pc = all_taken ? bra_target : next_pc;

    new_depth = cur_depth;
    two_writes = 1'b0;
    one_write = 1'b0;
    pop_top = 1'b0;
    write1 = {cur_mask, reconv, cur_reconv};
    write2 = {not_taken, next_pc, reconv};
    new_top = {cur_mask, reconv, cur_reconv};

    if (!nested) begin
      // the top becomes the reconvergence entry and the paths go above it
      new_depth = cur_depth + 4'(paths);
      one_write = paths != 2'd0;
      two_writes = paths == 2'd2;
      if (push_taken) begin
        new_top = {taken, bra_target, reconv};
      end else if (push_not_taken) begin
        new_top = {not_taken, next_pc, reconv};
      end
    end else begin
      // the paths replace the top, and a second one is pushed
      write1 = {not_taken, next_pc, reconv};
      if (paths == 2'd2) begin
        new_depth = cur_depth + 4'd1;
        one_write = 1'b1;
        new_top = {taken, bra_target, reconv};
      end else if (push_taken) begin
        new_top = {taken, bra_target, reconv};
      end else if (push_not_taken) begin
        new_top = {not_taken, next_pc, reconv};
      end else begin
        pop_top = 1'b1;
      end
    end

    overflow = new_depth > 4'd8;
  end

  // ---------------------------------------------------------------------------------------------
  // Operation sequence

  logic        start;
  logic        finish;
  logic        apply_top;
  logic [63:0] apply_value;
  logic [3:0]  apply_depth;
  logic        redirect_push;
  logic [15:0] redirect_pc;
  logic        exit_done;
  logic        stop;
  logic        pushed_one;
  logic        pushed_two;
  logic [3:0]  popped;

  assign busy = state != IDLE;
  assign start = ~busy & (redirect_count != 2'd2) & (se_valid | bra_complete);

  always_comb begin
    finish = 1'b0;
    apply_top = 1'b0;
    apply_value = ram_rdata;
    apply_depth = cur_depth;
    redirect_push = 1'b0;
    redirect_pc = ram_rdata[31:16];
    exit_done = 1'b0;
    stop = 1'b0;
    pushed_one = 1'b0;
    pushed_two = 1'b0;
    popped = '0;
    ram_ren = 1'b0;
    ram_raddr = {op_warp, cur_depth[2:0] - 3'd2};
    ram_wen = 1'b0;
    ram_waddr = {op_warp, cur_depth[2:0] - 3'd1};
    ram_wdata = write1;
    ram_wmask = '1;

    case (state)
      EXEC: begin
        if (op_bra) begin
          if ((all_taken | none_taken) & (uniform_pc == cur_reconv) & (cur_depth >= 4'd2)) begin
            ram_ren = 1'b1;
          end else if (all_taken | none_taken) begin
            finish = 1'b1;
            redirect_push = 1'b1;
            redirect_pc = uniform_pc;
          end else if (overflow) begin
            finish = 1'b1;
            stop = 1'b1;
          end else if (pop_top & (cur_depth < 4'd2)) begin
            finish = 1'b1;
            redirect_push = 1'b1;
            redirect_pc = reconv;
          end else if (pop_top) begin
            ram_ren = 1'b1;
          end else begin
            ram_wen = one_write;
            if (!two_writes) begin
              finish = 1'b1;
              apply_top = 1'b1;
              apply_value = new_top;
              apply_depth = new_depth;
              redirect_push = 1'b1;
              redirect_pc = new_top[31:16];
              pushed_one = (~nested & (paths == 2'd1)) | (nested & (paths == 2'd2));
            end
          end
        end else if (!se_exit) begin
          if ((cur_reconv == reconv) & (cur_depth >= 4'd2)) begin
            ram_ren = 1'b1;
          end else begin
            finish = 1'b1;
            redirect_push = 1'b1;
            redirect_pc = reconv;
          end
        end else if (cur_depth < 4'd2) begin
          finish = 1'b1;
          exit_done = 1'b1;
          apply_depth = 4'd0;
          popped = 4'd1;
        end
      end

      WRITE2: begin
        ram_wen = 1'b1;
        ram_waddr = {op_warp, cur_depth[2:0]};
        ram_wdata = write2;
        finish = 1'b1;
        apply_top = 1'b1;
        apply_value = new_top;
        apply_depth = new_depth;
        redirect_push = 1'b1;
        redirect_pc = new_top[31:16];
        pushed_two = 1'b1;
      end

      POP: begin
        finish = 1'b1;
        apply_top = 1'b1;
        apply_depth = cur_depth - 4'd1;
        redirect_push = 1'b1;
        popped = 4'd1;
      end

      CLEAR: begin
        ram_wen = 1'b1;
        ram_waddr = {op_warp, level};
        ram_wdata = '0;
        ram_wmask = {cur_mask, 32'd0};
      end

      XREAD: begin
        ram_ren = 1'b1;
        ram_raddr = {op_warp, remain[2:0] - 3'd1};
        popped = 4'd1;
      end

      XCHECK: begin
        if (ram_rdata[63:32] != 32'd0) begin
          finish = 1'b1;
          apply_top = 1'b1;
          apply_depth = remain;
          redirect_push = 1'b1;
        end else if (remain == 4'd1) begin
          finish = 1'b1;
          exit_done = 1'b1;
          apply_depth = 4'd0;
          popped = 4'd1;
        end else begin
          ram_ren = 1'b1;
          ram_raddr = {op_warp, remain[2:0] - 3'd2};
          popped = 4'd1;
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge stack_clk) begin
    if (rst) begin
      state <= IDLE;
      op_onehot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXEC;
            op_onehot <= 8'd1 << (se_valid ? se_warp : bra_warp);
          end
        end
        EXEC: begin
          if (finish) begin
            state <= IDLE;
            op_onehot <= '0;
          end else if (op_bra) begin
            state <= (pop_top | all_taken | none_taken) ? POP : WRITE2;
          end else if (!se_exit) begin
            state <= POP;
          end else begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (level == cur_depth[2:0] - 3'd2) begin
            state <= XREAD;
          end
        end
        XREAD: begin
          state <= XCHECK;
        end
        default: begin
          if (finish) begin
            state <= IDLE;
            op_onehot <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge stack_clk) begin
    if (start) begin
      op_bra <= ~se_valid;
      op_warp <= se_valid ? se_warp : bra_warp;
    end
    if (state == EXEC) begin
      level <= '0;
    end else if (state == CLEAR) begin
      level <= level + 3'd1;
    end
    if (state == CLEAR) begin
      remain <= cur_depth - 4'd1;
    end else if (state == XCHECK) begin
      remain <= remain - 4'd1;
    end
  end

  assign se_taken = finish & ~op_bra;
  assign bra_taken_op = finish & op_bra;

  always_ff @(posedge stack_clk) begin
    if (rst) begin
      bra_credit <= 1'b0;
    end else begin
      bra_credit <= bra_taken_op;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Tops and depths

  for (genvar w = 0; w < 8; w++) begin : g_top
    logic        top_clk;
    logic        cost_clk;
    logic        top_load;
    logic        cost_due;
    logic [63:0] top_next;
    logic [63:0] entry;
    logic [4:0]  cost;

    assign top_load = launch_warp[w] | (apply_top & op_onehot[w]);
    assign top_next = launch_warp[w] ? {launch_mask, launch_pc, PC_NONE} : apply_value;

    clock_gate u_top_gate (
      .clk         (unit_clk),
      .enable      (launch_warp[w] | op_onehot[w]),
      .test_enable (scan_en),
      .gated_clk   (top_clk)
    );

    always_ff @(posedge top_clk) begin
      if (top_load) begin
        entry <= top_next;
      end
    end

    // The lanes port cost of the mask follows a cycle later. A warp issues nothing that soon after a
    // launch or a stack change.
    always_ff @(posedge stack_clk) begin
      if (rst) begin
        cost_due <= 1'b0;
      end else begin
        cost_due <= top_load;
      end
    end

    clock_gate u_cost_gate (
      .clk         (unit_clk),
      .enable      (cost_due),
      .test_enable (scan_en),
      .gated_clk   (cost_clk)
    );

    always_ff @(posedge cost_clk) begin
      cost <= row_cost(entry[63:32]);
    end

    assign top_mask[w] = entry[63:32];
    assign top_pc[w] = entry[31:16];
    assign top_reconv[w] = entry[15:0];
    assign top_cost[w] = cost;
  end

  always_ff @(posedge stack_clk) begin
    if (rst) begin
      depth <= '0;
      warp_error <= '0;
      warp_stop <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (launch_warp[w]) begin
          depth[w] <= 4'd1;
        end else if (op_onehot[w] & finish & ~stop) begin
          depth[w] <= apply_depth;
        end
      end
      warp_error <= warp_error | (stop ? op_onehot : 8'd0);
      warp_stop <= stop ? op_onehot : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Redirect queue

  logic [1:0][18:0] redirect_entry;
  logic             redirect_pop;
  logic             redirect_open;
  logic             redirect_clk;

  assign redirect_pop = redirect_valid[0] & fe_redirect_ready;

  // The queue is clocked while it holds an entry or an operation could add one. Reset opens the gate.
  assign redirect_open = (|redirect_valid) | busy | rst;

  clock_gate u_redirect_gate (
    .clk         (unit_clk),
    .enable      (redirect_open),
    .test_enable (scan_en),
    .gated_clk   (redirect_clk)
  );

  always_ff @(posedge redirect_clk) begin
    if (rst) begin
      redirect_valid <= '0;
      redirect_count <= '0;
    end else begin
      if (redirect_pop) begin
        redirect_valid <= {1'b0, redirect_valid[1]} | (redirect_push ? (redirect_valid[1] ? 2'b10 : 2'b01) : 2'b00);
      end else if (redirect_push) begin
        redirect_valid <= {redirect_valid[0], 1'b1};
      end
      redirect_count <= redirect_count + 2'(redirect_push) - 2'(redirect_pop);
    end
  end

  // The first entry takes only entries that hold a redirect, and its warp field is reset, so that
  // fe_redirect_warp is known from reset on.
  always_ff @(posedge redirect_clk) begin
    if (redirect_pop) begin
      if (redirect_valid[1]) begin
        redirect_entry[0] <= redirect_entry[1];
      end else if (redirect_push) begin
        redirect_entry[0] <= {op_warp, redirect_pc};
      end
      redirect_entry[1] <= {op_warp, redirect_pc};
    end else if (redirect_push) begin
      if (redirect_valid[0]) begin
        redirect_entry[1] <= {op_warp, redirect_pc};
      end else begin
        redirect_entry[0] <= {op_warp, redirect_pc};
      end
    end
    if (rst) begin
      redirect_entry[0][18:16] <= '0;
    end
  end

  assign fe_redirect_valid = redirect_valid[0];
  assign fe_redirect_warp = redirect_entry[0][18:16];
  assign fe_redirect_pc = redirect_entry[0][15:0];

  // ---------------------------------------------------------------------------------------------
  // Completions

  logic [7:0]      busy_seen;
  logic [7:0]      queued;
  logic [7:0]      complete;
  logic [7:0]      complete_pick;
  logic [1:0]      done_valid;
  logic [1:0][2:0] done_entry;
  logic            done_pop;
  logic            done_push;
  logic            done_clk;

  assign complete = exited & ~queued & ~busy_seen;
  assign complete_pick = lowest8(complete);
  assign done_push = (|complete) & ~done_valid[1];
  assign done_pop = done_valid[0] & fe_done_ready;

  // A warp waits here from its last EXIT to its completion. The work per warp is sampled from the
  // operation with that EXIT on, so busy_seen is current once the warp has exited. Reset opens the gate.
  clock_gate u_done_gate (
    .clk         (unit_clk),
    .enable      ((|exited) | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (rst) begin
      exited <= '0;
      busy_seen <= '1;
      queued <= '0;
      done_valid <= '0;
    end else begin
      exited <= (exited | (exit_done ? op_onehot : 8'd0)) & ~warp_done & ~launch_warp;
      busy_seen <= warp_busy;
      queued <= (queued | (done_push ? complete_pick : 8'd0)) & ~(done_pop ? (8'd1 << done_entry[0]) : 8'd0);
      if (done_pop) begin
        done_valid <= {1'b0, done_valid[1]} | (done_push ? (done_valid[1] ? 2'b10 : 2'b01) : 2'b00);
      end else if (done_push) begin
        done_valid <= {done_valid[0], 1'b1};
      end
    end
  end

  // as in the redirect queue, fe_done_warp is known from reset on
  always_ff @(posedge done_clk) begin
    if (done_pop) begin
      if (done_valid[1]) begin
        done_entry[0] <= done_entry[1];
      end else if (done_push) begin
        done_entry[0] <= encode8(complete_pick);
      end
      done_entry[1] <= encode8(complete_pick);
    end else if (done_push) begin
      if (done_valid[0]) begin
        done_entry[1] <= encode8(complete_pick);
      end else begin
        done_entry[0] <= encode8(complete_pick);
      end
    end
    if (rst) begin
      done_entry[0] <= '0;
    end
  end

  assign warp_done = done_pop ? (8'd1 << done_entry[0]) : 8'd0;
  assign fe_done_valid = done_valid[0];
  assign fe_done_warp = done_entry[0];

  // ---------------------------------------------------------------------------------------------
  // Checks: every entry popped was pushed, the launch entry included

  logic [7:0][4:0] stack_balance;

  always_ff @(posedge clk) begin
    if (rst) begin
      stack_balance <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (launch_warp[w]) begin
          stack_balance[w] <= 5'd1;
        end else if (op_onehot[w]) begin
          stack_balance[w] <= stack_balance[w] + 5'(pushed_one) + 5'(pushed_two) * 5'd2 - 5'(popped);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int w = 0; w < 8; w++) begin
        if (done_push && complete_pick[w]) begin
          assert (stack_balance[w] == 5'd0 && depth[w] == 4'd0)
            else $error("branch_unit: warp %0d completed with %0d entries pushed and not popped", w, stack_balance[w]);
        end
      end
    end
  end

endmodule
