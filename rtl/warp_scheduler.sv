// Warp scheduler
//
// Each warp has a two-entry instruction buffer, written from a staging register so that every entry
// loads under its own clock gate, and a 32-bit scoreboard row. The conditions that only a warp's own
// issue can make worse (scoreboard, pending slot reads, its lane instruction) are evaluated a cycle
// ahead into cand, and a warp that issued sits out the next cycle so that cand is never stale. The
// select loop then combines cand with the shared resources and picks the oldest ready warp by an age
// matrix over the buffer heads. The issue logic is clocked only while a warp runs, and each warp's own
// registers only while that warp runs. No register sits behind more than two clock gates.
module warp_scheduler
  import ossa_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // front end
  input  logic             fe_inst_valid,
  input  logic [2:0]       fe_inst_warp,
  input  logic [63:0]      fe_inst_op,
  output logic [7:0]       fe_inst_ready,
  input  logic             fe_launch_valid,
  input  logic [2:0]       fe_launch_warp,
  input  logic [15:0]      fe_launch_pc,
  input  logic [31:0]      fe_launch_mask,
  output logic [7:0]       fe_launch_ready,

  // launch towards the branch unit
  output logic [7:0]       launch_warp,
  output logic [15:0]      launch_pc,
  output logic [31:0]      launch_mask,

  // warp control
  input  logic [7:0]       warp_enable,
  input  logic [7:0]       warp_stop,
  input  logic [7:0]       warp_done,

  // stack tops
  input  logic [7:0][31:0] top_mask,
  input  logic [7:0][4:0]  top_cost,

  // collector units and their slots
  input  logic [2:0]       cu_busy,
  input  logic [8:0]       slot_reading,
  input  logic [8:0][2:0]  slot_warp,
  input  logic [8:0][4:0]  slot_reg,

  // lanes port cycles used, one for each row and one for the free cycle after a partial row
  input  logic             lanes_used,

  // load table and branch unit
  input  logic [7:0]       lt_busy,
  input  logic             se_free,

  // scoreboard clears
  input  logic             lane_clear,
  input  logic [2:0]       lane_clear_warp,
  input  logic [4:0]       lane_clear_dst,
  input  logic             load_clear,
  input  logic [2:0]       load_clear_warp,
  input  logic [4:0]       load_clear_dst,

  // issue
  output logic             issue_open,
  output logic [2:0]       issue_cu,
  output logic             issue_se,
  output logic [7:0]       issue_lt,
  output logic [2:0]       issue_warp,
  output inst_t            issue_inst,
  output logic [31:0]      issue_mask,
  output logic [2:0]       issue_tag,

  // ring counters
  input  logic             conflict,
  output logic [31:0]      issued_count,
  output logic [31:0]      conflict_count
);

  // ---------------------------------------------------------------------------------------------
  // Warp state and launch

  logic [7:0] running;
  logic [7:0] stopped;
  logic [7:0] running_next;
  logic [7:0] launch_transfer;
  logic [7:0] launch_ready_next;
  logic       launch_open;
  logic       launch_clk;
  logic       state_open;
  logic       state_clk;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      launch_transfer[w] = fe_launch_valid & fe_launch_ready[w] & (fe_launch_warp == 3'(w));
    end
  end

  assign running_next = (running | launch_transfer) & ~warp_done & ~warp_stop;
  assign launch_ready_next = ~running & ~stopped & ~launch_transfer & warp_enable;

  // The warp state is clocked while a warp runs, is enabled or can be launched. Reset opens the gate.
  assign state_open = (|running) | (|warp_enable) | launch_open | rst;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_open),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      running <= '0;
      stopped <= '0;
      fe_launch_ready <= '0;
      launch_open <= 1'b0;
      launch_warp <= '0;
    end else begin
      running <= running_next;
      stopped <= stopped | warp_stop;
      fe_launch_ready <= launch_ready_next;
      launch_open <= |launch_ready_next;
      launch_warp <= launch_transfer;
    end
  end

  clock_gate u_launch_gate (
    .clk         (state_clk),
    .enable      (launch_open),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_pc <= fe_launch_pc;
    launch_mask <= fe_launch_mask;
  end

  // ---------------------------------------------------------------------------------------------
  // Instruction staging

  logic [7:0]      inst_transfer;
  logic [7:0][1:0] stage_target;
  logic [7:0][1:0] stage_target_next;
  logic [7:0]      stage_valid;
  logic [7:0]      inst_ready_next;
  logic            inst_open;
  logic            stage_clk;
  logic [63:0]     stage_op;
  logic [2:0]      stage_warp;
  inst_t           stage_inst;

  logic [7:0]      wr_ptr;
  logic [7:0]      rd_ptr;
  logic [7:0][1:0] count;
  logic [7:0][1:0] count_next;
  logic [7:0]      grant;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      inst_transfer[w] = fe_inst_valid & fe_inst_ready[w] & (fe_inst_warp == 3'(w));
      stage_valid[w] = |stage_target[w];
      count_next[w] = count[w] + 2'(stage_valid[w]) - 2'(grant[w]);
      inst_ready_next[w] = running_next[w] & ((3'(count_next[w]) + 3'(inst_transfer[w])) < 3'd2);
      stage_target_next[w][0] = inst_transfer[w] & ~(wr_ptr[w] ^ stage_valid[w]);
      stage_target_next[w][1] = inst_transfer[w] & (wr_ptr[w] ^ stage_valid[w]);
    end
  end

  always_ff @(posedge state_clk) begin
    if (rst) begin
      fe_inst_ready <= '0;
      inst_open <= 1'b0;
    end else begin
      fe_inst_ready <= inst_ready_next;
      inst_open <= |inst_ready_next;
    end
  end

  clock_gate u_stage_gate (
    .clk         (state_clk),
    .enable      (inst_open),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_op <= fe_inst_op;
    stage_warp <= fe_inst_warp;
  end

  assign stage_inst = predecode(stage_op, stage_warp);

  // ---------------------------------------------------------------------------------------------
  // Issue clocks

  logic       select_clk;
  logic [7:0] warp_clk;

  // Every event that the issue logic waits for belongs to a running warp, so its registers have
  // settled when these gates close. The one exception is a load that returns after its warp stopped
  // on a stack overflow. Its scoreboard clear is dropped, and only a core reset, which opens the gates,
  // lets that warp run again.
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((|running) | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar w = 0; w < 8; w++) begin : g_warp
    clock_gate u_warp_gate (
      .clk         (select_clk),
      .enable      (running[w] | rst),
      .test_enable (scan_en),
      .gated_clk   (warp_clk[w])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // Instruction buffers

  inst_t [7:0][1:0] entry;
  inst_t [7:0]      head;

  for (genvar w = 0; w < 8; w++) begin : g_buffer
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (select_clk),
        .enable      (stage_target[w][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      inst_t held;

      always_ff @(posedge entry_clk) begin
        held <= stage_inst;
      end

      assign entry[w][e] = held;
    end

    assign head[w] = rd_ptr[w] ? entry[w][1] : entry[w][0];

    // staging target, pointers and fill
    logic [1:0] target;
    logic       write_pointer;
    logic       read_pointer;
    logic [1:0] fill;

    always_ff @(posedge warp_clk[w]) begin
      if (rst) begin
        target <= '0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        fill <= '0;
      end else begin
        target <= stage_target_next[w];
        write_pointer <= write_pointer ^ stage_valid[w];
        read_pointer <= read_pointer ^ grant[w];
        fill <= count_next[w];
      end
    end

    assign stage_target[w] = target;
    assign wr_ptr[w] = write_pointer;
    assign rd_ptr[w] = read_pointer;
    assign count[w] = fill;
  end

  // ---------------------------------------------------------------------------------------------
  // Scoreboard

  logic             set_valid;
  logic [2:0]       set_warp;
  logic [4:0]       set_dst;
  logic             lane_clear_q;
  logic [2:0]       lane_clear_warp_q;
  logic [4:0]       lane_clear_dst_q;
  logic             load_clear_q;
  logic [2:0]       load_clear_warp_q;
  logic [4:0]       load_clear_dst_q;
  logic [7:0]       board_enable_next;
  logic [7:0][31:0] board;
  logic [7:0][31:0] board_set;
  logic [7:0][31:0] board_clear;
  logic [7:0][31:0] board_view;
  logic [7:0]       lane_clear_now;
  logic [7:0]       load_clear_now;
  logic             issue_any;
  inst_t            sel;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      lane_clear_now[w] = lane_clear & (lane_clear_warp == 3'(w));
      load_clear_now[w] = load_clear & (load_clear_warp == 3'(w));
      board_set[w] = (set_valid & (set_warp == 3'(w))) ? (32'd1 << set_dst) : 32'd0;
      board_clear[w] = ((lane_clear_q & (lane_clear_warp_q == 3'(w))) ? (32'd1 << lane_clear_dst_q) : 32'd0)
                     | ((load_clear_q & (load_clear_warp_q == 3'(w))) ? (32'd1 << load_clear_dst_q) : 32'd0);
      board_view[w] = (board[w] | board_set[w]) & ~board_clear[w]
                    & ~(lane_clear_now[w] ? (32'd1 << lane_clear_dst) : 32'd0)
                    & ~(load_clear_now[w] ? (32'd1 << load_clear_dst) : 32'd0);
      board_enable_next[w] = (issue_any & sel.writes & grant[w]) | lane_clear_now[w] | load_clear_now[w];
    end
  end

  always_ff @(posedge select_clk) begin
    if (rst) begin
      set_valid <= 1'b0;
      lane_clear_q <= 1'b0;
      load_clear_q <= 1'b0;
    end else begin
      set_valid <= issue_any & sel.writes;
      lane_clear_q <= lane_clear;
      load_clear_q <= load_clear;
    end
  end

  always_ff @(posedge select_clk) begin
    set_warp <= issue_warp;
    set_dst <= sel.dst;
    lane_clear_warp_q <= lane_clear_warp;
    lane_clear_dst_q <= lane_clear_dst;
    load_clear_warp_q <= load_clear_warp;
    load_clear_dst_q <= load_clear_dst;
  end

  for (genvar w = 0; w < 8; w++) begin : g_board
    logic board_enable;
    logic board_clk;

    always_ff @(posedge warp_clk[w]) begin
      if (rst) begin
        board_enable <= 1'b0;
      end else begin
        board_enable <= board_enable_next[w];
      end
    end

    // Reset opens the gate so that the row clears.
    clock_gate u_board_gate (
      .clk         (select_clk),
      .enable      (board_enable | rst),
      .test_enable (scan_en),
      .gated_clk   (board_clk)
    );

    logic [31:0] row;

    always_ff @(posedge board_clk) begin
      if (rst) begin
        row <= '0;
      end else begin
        row <= (row | board_set[w]) & ~board_clear[w];
      end
    end

    assign board[w] = row;
  end

  // ---------------------------------------------------------------------------------------------
  // Per-warp conditions, one cycle ahead

  logic [7:0] lane_busy;
  logic [7:0] cand;
  logic [7:0] cand_next;
  logic [7:0] issued_last;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      inst_t      next_head;
      logic       next_valid;
      logic       board_hit;
      logic       slot_hit;
      logic [4:0] src_b;
      logic [4:0] src_c;

      next_head = (count[w] == 2'd0) ? stage_inst : head[w];
      next_valid = (count[w] != 2'd0) | stage_valid[w];
      src_b = src_b_of(next_head.low);
      src_c = src_c_of(next_head.low);

      board_hit = (next_head.reads_a & board_view[w][next_head.src_a])
                | (next_head.reads_b & board_view[w][src_b])
                | (next_head.reads_c & board_view[w][src_c])
                | (next_head.writes & board_view[w][next_head.dst]);

      // destination against sources that slots of this warp still have to read
      slot_hit = 1'b0;
      for (int s = 0; s < 9; s++) begin
        slot_hit = slot_hit | (slot_reading[s] & (slot_warp[s] == 3'(w)) & (slot_reg[s] == next_head.dst));
      end
      slot_hit = slot_hit & next_head.writes;

      cand_next[w] = next_valid & running_next[w] & warp_enable[w]
                   & ~(lane_busy[w] & ~lane_clear_now[w]) & ~board_hit & ~slot_hit;
    end
  end

  always_ff @(posedge select_clk) begin
    if (rst) begin
      issue_open <= 1'b0;
    end else begin
      issue_open <= |cand_next;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_cand
    logic candidate;
    logic issued;
    logic lane_pending;

    always_ff @(posedge warp_clk[w]) begin
      if (rst) begin
        candidate <= 1'b0;
        issued <= 1'b0;
        lane_pending <= 1'b0;
      end else begin
        candidate <= cand_next[w];
        issued <= grant[w];
        lane_pending <= (lane_pending | (grant[w] & sel.lane)) & ~lane_clear_now[w];
      end
    end

    assign cand[w] = candidate;
    assign issued_last[w] = issued;
    assign lane_busy[w] = lane_pending;
  end

  // ---------------------------------------------------------------------------------------------
  // Shared resources

  logic [4:0] reserve;
  logic       reserve_used;
  logic [4:0] cost;
  logic       lanes_free;
  logic [3:0] prev_bank;
  logic       prev_valid;
  logic [7:0][4:0] waited;
  logic [2:0] cu_alloc;
  logic       cu_free;
  logic [7:0] lt_alloc;
  logic       lt_free;

  // The reservation counts lanes port cycles that issued instructions still need, so a port held up
  // by a refused read keeps later instructions back. Two of them can go before a new first row. The
  // count lags the port by one cycle, whose use is added back.
  assign lanes_free = reserve <= {3'd0, 1'b1, reserve_used};
  assign cu_alloc = ~cu_busy & (cu_busy + 3'd1);
  assign cu_free = |(~cu_busy);
  assign lt_alloc = lowest8(~lt_busy);
  assign lt_free = |(~lt_busy);

  // ---------------------------------------------------------------------------------------------
  // Select

  logic [7:0]      ready;
  logic [7:0]      bank_held;
  logic [7:0][7:0] age;
  logic [7:0][7:0] older;

  // Only the entries above the diagonal of the age matrix are kept.

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic bank_clear;
      bank_clear = ~prev_valid | ~|(head[w].src_banks & prev_bank) | waited[w][4];
      bank_held[w] = cand[w] & head[w].lane & ~bank_clear;
      ready[w] = cand[w] & ~issued_last[w]
               & ((head[w].lane & cu_free & lanes_free & bank_clear)
                | (head[w].ld & cu_free & lt_free)
                | ((head[w].st | head[w].bra) & cu_free)
                | ((head[w].sync | head[w].exit) & se_free));
    end

    // older[i][j]: the head of warp i reached its buffer head before that of warp j
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i < j) begin
          older[i][j] = age[i][j];
        end else if (i > j) begin
          older[i][j] = ~age[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end

    for (int w = 0; w < 8; w++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < 8; j++) begin
        beaten = beaten | (ready[j] & older[j][w]);
      end
      grant[w] = ready[w] & ~beaten;
    end
  end

  // issue bus
  always_comb begin
    sel = '0;
    issue_mask = '0;
    cost = '0;
    for (int w = 0; w < 8; w++) begin
      sel = sel | (grant[w] ? head[w] : '0);
      issue_mask = issue_mask | (grant[w] ? top_mask[w] : 32'd0);
      cost = cost | (grant[w] ? top_cost[w] : 5'd0);
    end
  end

  assign issue_any = |grant;
  assign issue_warp = encode8(grant);
  assign issue_inst = sel;
  assign issue_cu = (issue_any & ~sel.sync & ~sel.exit) ? cu_alloc : 3'b000;
  assign issue_se = issue_any & (sel.sync | sel.exit);
  assign issue_lt = (issue_any & sel.ld) ? lt_alloc : 8'd0;
  assign issue_tag = encode8(lt_alloc);

  // ---------------------------------------------------------------------------------------------
  // Ages, head waits, lanes port reservation, previous destination bank

  logic [7:0]      new_head;
  logic [7:0]      from_buffer;
  logic [7:0][4:0] waited_next;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      from_buffer[w] = grant[w] & (count[w] == 2'd2);
      new_head[w] = ((count[w] == 2'd0) & stage_valid[w]) | (grant[w] & ((count[w] == 2'd2) | stage_valid[w]));

      // Only cycles held back by the destination-bank rule count towards its waiver. Under full
      // load every head waits longer than the waiver in the queue of ready warps.
      if (grant[w] | (count[w] == 2'd0)) begin
        waited_next[w] = '0;
      end else if (bank_held[w] & ~waited[w][4]) begin
        waited_next[w] = waited[w] + 5'd1;
      end else begin
        waited_next[w] = waited[w];
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_wait
    logic [4:0] cycles;

    always_ff @(posedge warp_clk[w]) begin
      if (rst) begin
        cycles <= '0;
      end else begin
        cycles <= waited_next[w];
      end
    end

    assign waited[w] = cycles;
  end

  always_ff @(posedge select_clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          age[i][j] <= 1'b0;
        end
      end
      reserve <= '0;
      reserve_used <= 1'b0;
      prev_valid <= 1'b0;
      prev_bank <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (new_head[i] & new_head[j]) begin
            age[i][j] <= from_buffer[i];
          end else if (new_head[i]) begin
            age[i][j] <= 1'b0;
          end else if (new_head[j]) begin
            age[i][j] <= 1'b1;
          end
        end
      end

      // one cycle a full row, two a partial row
      reserve_used <= lanes_used;
      reserve <= reserve - {4'd0, reserve_used} + ((issue_any & sel.lane) ? cost : 5'd0);
      if (issue_any & sel.lane) begin
        prev_valid <= 1'b1;
        prev_bank <= bank_of(sel.dst, issue_warp);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Counters for the ring

  logic issued_step;
  logic conflict_step;
  logic count_clk;
  logic conflict_clk;

  always_ff @(posedge select_clk) begin
    if (rst) begin
      issued_step <= 1'b0;
      conflict_step <= 1'b0;
    end else begin
      issued_step <= issue_any;
      conflict_step <= conflict;
    end
  end

  clock_gate u_issued_gate (
    .clk         (select_clk),
    .enable      (issued_step | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  clock_gate u_conflict_gate (
    .clk         (select_clk),
    .enable      (conflict_step | rst),
    .test_enable (scan_en),
    .gated_clk   (conflict_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      issued_count <= '0;
    end else begin
      issued_count <= issued_count + 32'd1;
    end
  end

  always_ff @(posedge conflict_clk) begin
    if (rst) begin
      conflict_count <= '0;
    end else begin
      conflict_count <= conflict_count + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(grant))
        else $error("warp_scheduler: more than one warp issued");
      for (int w = 0; w < 8; w++) begin
        assert (!(grant[w] && count[w] == 2'd0))
          else $error("warp_scheduler: warp %0d issued from an empty buffer", w);
        assert (!(stage_valid[w] && count[w] == 2'd2 && !grant[w]))
          else $error("warp_scheduler: buffer of warp %0d overflowed", w);
      end
    end
  end

endmodule
