// Operand collector
//
// Three collector units hold one issued instruction each, with slots A, B and C reading the source
// registers row by row. Two ports dispatch rows: the lanes port for lane operations and the memory and
// branch port for LD, ST and BRA, each serving its units in issue order. The dispatch of a row is
// decided one cycle ahead and registered, so that lane loads and operand selects come from flops and
// the bank read bus passes only the bus select and the slot or buffer select on its way to the lanes.
// Only a unit that holds an instruction, and the one that takes the next, is clocked, each under a gate
// of its own in front of its slot and buffer gates.
module operand_collector
  import ossa_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // issue
  input  logic                  issue_open,
  input  logic [2:0]            issue_cu,
  input  logic [2:0]            issue_warp,
  input  inst_t                 issue_inst,
  input  logic [31:0]           issue_mask,
  input  logic [2:0]            issue_tag,
  output logic [2:0]            cu_busy,
  output logic                  lanes_used,

  // slots that still read, for the issue rule on destinations
  output logic [8:0]            slot_reading,
  output logic [8:0][2:0]       slot_warp,
  output logic [8:0][4:0]       slot_reg,

  // bank arbitration
  output logic [3:0][8:0]       bank_request,
  output logic [8:0][8:0]       slot_address,
  output logic [2:0][2:0]       cu_older,
  input  logic [3:0][8:0]       bank_grant,
  input  logic [3:0][127:0]     bank_bus,
  output logic                  conflict,

  // lanes
  output logic [LANES-1:0]      lane_load,
  output logic [5:0]            lane_op,
  output logic [LANES-1:0][31:0] lane_a,
  output logic [LANES-1:0][31:0] lane_b,
  output logic [LANES-1:0][31:0] lane_c,

  // rows entering the lanes, for the writeback
  output logic                  wb_dispatch,
  output logic [2:0]            wb_warp,
  output logic [4:0]            wb_dst,
  output logic [2:0]            wb_row,
  output logic [3:0]            wb_mask,
  output logic                  wb_partial,
  output logic                  wb_last,
  output logic [2:0]            wb_unit,
  output logic [2:0]            self_reading,
  input  logic                  wb_credit,

  // memory and branch port register
  output logic                  mem_coming,
  output logic                  mem_valid,
  output logic                  mem_ld,
  output logic                  mem_st,
  output logic                  mem_bra,
  output logic                  mem_first,
  output logic                  mem_last,
  output logic [2:0]            mem_warp,
  output logic [2:0]            mem_row,
  output logic [3:0]            mem_mask,
  output logic [2:0]            mem_tag,
  output logic [127:0]          mem_addr,
  output logic [127:0]          mem_data,
  input  logic                  lsu_credit,
  input  logic                  bra_credit,

  // fields of the unit loaded in the previous cycle, for the load table
  output logic [2:0]            new_warp,
  output logic [4:0]            new_dst,
  output logic [31:0]           new_mask,

  // work per warp, for completion
  output logic [7:0]            warp_busy,

  // checks: bank writes against pending reads, and issue cycles for the first-write check
  input  logic [3:0]            bank_write,
  input  logic [3:0][8:0]       bank_write_address,
  output logic [31:0]           wb_issue_cycle,
  output logic                  wb_first,
  output logic [31:0]           lane_refusal
);

  // ---------------------------------------------------------------------------------------------
  // Collector clock

  logic [2:0] cu_valid;
  logic [3:0] wb_count;
  logic [1:0] lsu_count;
  logic       bra_free;
  logic       collector_clk;

  // The collector is clocked while a warp could issue or a unit holds an instruction, and until the
  // credits of its last rows are back: writeback entries, the port register, request queue entries
  // and the branch unit. Reset opens the gate.
  clock_gate u_collector_gate (
    .clk         (clk),
    .enable      (issue_open | (|cu_valid) | (wb_count != 4'd0) | mem_valid | (lsu_count != 2'd3) | ~bra_free | rst),
    .test_enable (scan_en),
    .gated_clk   (collector_clk)
  );

  // ---------------------------------------------------------------------------------------------
  // Collector units

  typedef struct packed {
    logic [2:0]      warp;
    logic [5:0]      opcode;
    logic            lane;
    logic            ld;
    logic            st;
    logic            bra;
    logic [4:0]      dst;
    logic [2:0][4:0] regs;
    logic [2:0]      reads;
    logic [31:0]     low;
    logic [15:0]     pc;
    logic [31:0]     mask;
    logic [2:0]      tag;
  } unit_t;

  unit_t [2:0]       cu;
  logic [2:0][7:0]   cu_remaining;
  logic [2:0]        cu_new;

  logic [2:0]        lane_done;
  logic [2:0]        mem_done;
  logic [2:0]        lane_decide;
  logic [2:0]        mem_decide;
  logic [2:0][7:0]   decide_row;
  logic [2:0]        unit_next;
  logic [2:0]        unit_clk;

  assign cu_busy = cu_valid;

  // issue takes the lowest free unit
  assign unit_next = ~cu_valid & (cu_valid + 3'd1);

  for (genvar u = 0; u < 3; u++) begin : g_unit
    logic load_clk;

    // A unit is clocked while it holds an instruction, and the next free one while a warp could issue.
    // Reset opens the gate.
    clock_gate u_unit_gate (
      .clk         (clk),
      .enable      (cu_valid[u] | (issue_open & unit_next[u]) | rst),
      .test_enable (scan_en),
      .gated_clk   (unit_clk[u])
    );

    // The next free unit takes the issue bus in every cycle in which a warp could issue.
    clock_gate u_load_gate (
      .clk         (unit_clk[u]),
      .enable      (~cu_valid[u] & issue_open),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    unit_t unit_q;

    always_ff @(posedge load_clk) begin
      unit_q <= '{warp: issue_warp, opcode: issue_inst.opcode, lane: issue_inst.lane, ld: issue_inst.ld,
                  st: issue_inst.st, bra: issue_inst.bra, dst: issue_inst.dst,
                  regs: {src_c_of(issue_inst.low), src_b_of(issue_inst.low), issue_inst.src_a},
                  reads: {issue_inst.reads_c, issue_inst.reads_b, issue_inst.reads_a},
                  low: issue_inst.low, pc: issue_inst.pc, mask: issue_mask, tag: issue_tag};
    end

    assign cu[u] = unit_q;
  end

  // validity and issue order
  logic [2:0][2:0] age;

  // age[u][v], kept for u != v: unit u was loaded before unit v

  always_ff @(posedge collector_clk) begin
    if (rst) begin
      cu_valid <= '0;
      cu_new <= '0;
      for (int u = 0; u < 3; u++) begin
        for (int v = 0; v < 3; v++) begin
          if (u != v) begin
            age[u][v] <= 1'b0;
          end
        end
      end
    end else begin
      cu_valid <= (cu_valid | issue_cu) & ~(lane_done | mem_done);
      cu_new <= issue_cu;

      for (int u = 0; u < 3; u++) begin
        for (int v = 0; v < 3; v++) begin
          if (u != v && issue_cu[u]) begin
            age[u][v] <= 1'b0;
          end else if (u != v && issue_cu[v]) begin
            age[u][v] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar u = 0; u < 3; u++) begin : g_remaining
    logic [7:0] rows;

    always_ff @(posedge unit_clk[u]) begin
      if (rst) begin
        rows <= '0;
      end else if (issue_cu[u]) begin
        rows <= rows_active(issue_mask);
      end else if (lane_decide[u] | mem_decide[u]) begin
        rows <= rows & ~decide_row[u];
      end
    end

    assign cu_remaining[u] = rows;
  end

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      for (int v = 0; v < 3; v++) begin
        cu_older[u][v] = (u != v) & age[u][v];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Slots

  logic [2:0][2:0]           slot_available;
  logic [2:0][2:0]           slot_direct;
  logic [2:0][2:0]           slot_buffer_next;
  logic [2:0][2:0][1:0][127:0] slot_buffer;
  logic [2:0][2:0][3:0]      slot_request;
  logic [2:0][2:0][2:0]      slot_request_row;
  logic [2:0][2:0][7:0]      slot_to_request;
  logic [2:0][2:0]           slot_refused;
  logic [2:0][2:0]           slot_is_reading;
  logic [2:0][2:0]           slot_reading_next;
  logic [2:0]                lane_dispatch_cu;
  logic [2:0]                mem_dispatch_cu;
  logic                      lane_dispatch;
  logic                      mem_dispatch;

  for (genvar u = 0; u < 3; u++) begin : g_slots
    for (genvar i = 0; i < 3; i++) begin : g_slot
      logic [3:0] grant;

      for (genvar b = 0; b < 4; b++) begin : g_grant
        assign grant[b] = bank_grant[b][3*u + i];
      end

      collector_slot u_slot (
        .clk         (unit_clk[u]),
        .rst         (rst),
        .scan_en     (scan_en),
        .load        (issue_cu[u]),
        .load_reads  (i == 0 ? issue_inst.reads_a : (i == 1 ? issue_inst.reads_b : issue_inst.reads_c)),
        .load_rows   (rows_active(issue_mask)),
        .bank        (bank_of(cu[u].regs[i], cu[u].warp)),
        .mask        (cu[u].mask),
        .request     (slot_request[u][i]),
        .request_row (slot_request_row[u][i]),
        .grant       (grant),
        .bus         (bank_bus),
        .dispatch    ((lane_dispatch & lane_dispatch_cu[u]) | (mem_dispatch & mem_dispatch_cu[u])),
        .decide      (lane_decide[u] | mem_decide[u]),
        .available   (slot_available[u][i]),
        .direct      (slot_direct[u][i]),
        .buffer_next (slot_buffer_next[u][i]),
        .buffer      (slot_buffer[u][i]),
        .reading     (slot_is_reading[u][i]),
        .reading_next (slot_reading_next[u][i]),
        .to_request  (slot_to_request[u][i]),
        .refused     (slot_refused[u][i])
      );

      for (genvar b = 0; b < 4; b++) begin : g_request
        assign bank_request[b][3*u + i] = slot_request[u][i][b];
      end

      assign slot_address[3*u + i] = {cu[u].warp, cu[u].regs[i][4:2], slot_request_row[u][i]};
      assign slot_reading[3*u + i] = cu_valid[u] & slot_is_reading[u][i];
      assign slot_warp[3*u + i] = cu[u].warp;
      assign slot_reg[3*u + i] = cu[u].regs[i];
    end
  end

  assign conflict = |slot_refused;

  // ---------------------------------------------------------------------------------------------
  // Dispatch decisions, one cycle ahead

  // registers of the rows being dispatched
  logic [2:0][3:0]      lane_bus_select;
  logic [2:0][2:0][1:0] lane_buffer_select;
  logic                 lane_immediate;
  logic [2:0]           lane_row;
  logic [31:0]          lane_imm_low;
  logic [1:0][3:0]      mem_bus_select;
  logic [1:0][2:0][1:0] mem_buffer_select;
  logic                 mem_immediate;
  logic [2:0]           mem_send_row;
  logic [3:0]           mem_send_mask;
  logic                 mem_send_ld;
  logic                 mem_send_st;
  logic                 mem_send_bra;
  logic                 mem_send_first;
  logic                 mem_send_last;
  logic [2:0]           mem_send_warp;
  logic [2:0]           mem_send_tag;
  logic [31:0]          mem_send_low;
  logic [15:0]          mem_send_pc;
  logic [3:0]           mem_addr_enable;
  logic [3:0]           mem_data_enable;

  logic       lane_partial_now;

  logic [2:0] lane_candidate;
  logic [2:0] mem_candidate;
  logic [2:0] lane_current;
  logic [2:0] mem_current;
  logic [2:0] unit_ready;
  logic [2:0] unit_first;
  logic       lane_go;
  logic       mem_go;

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      lane_candidate[u] = cu_valid[u] & cu[u].lane & (cu_remaining[u] != 8'd0);
      mem_candidate[u] = cu_valid[u] & ~cu[u].lane & (cu_remaining[u] != 8'd0);
      decide_row[u] = lowest8(cu_remaining[u]);
      unit_first[u] = cu_remaining[u] == rows_active(cu[u].mask);
      unit_ready[u] = (~cu[u].reads[0] | slot_available[u][0])
                    & (~cu[u].reads[1] | slot_available[u][1])
                    & (~cu[u].reads[2] | slot_available[u][2]);
    end

    for (int u = 0; u < 3; u++) begin
      logic lane_beaten;
      logic mem_beaten;
      lane_beaten = 1'b0;
      mem_beaten = 1'b0;
      for (int v = 0; v < 3; v++) begin
        lane_beaten = lane_beaten | (lane_candidate[v] & cu_older[v][u]);
        mem_beaten = mem_beaten | (mem_candidate[v] & cu_older[v][u]);
      end
      lane_current[u] = lane_candidate[u] & ~lane_beaten;
      mem_current[u] = mem_candidate[u] & ~mem_beaten;
    end

    // the lanes port needs a writeback entry and leaves a free cycle after a partial row
    lane_go = |(lane_current & unit_ready) & (wb_count != 4'd8) & ~lane_partial_now;

    mem_go = 1'b0;
    for (int u = 0; u < 3; u++) begin
      mem_go = mem_go | (mem_current[u] & unit_ready[u]
             & (((cu[u].ld | cu[u].st) & (lsu_count != 2'd0))
              | (cu[u].bra & (~unit_first[u] | bra_free))));
    end

    lane_decide = lane_go ? lane_current : 3'b000;
    lanes_used = lane_go | lane_partial_now;
    mem_decide = mem_go ? mem_current : 3'b000;

    for (int u = 0; u < 3; u++) begin
      lane_done[u] = lane_dispatch & lane_dispatch_cu[u] & wb_last;
      mem_done[u] = mem_dispatch & mem_dispatch_cu[u] & mem_send_last;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Selected unit fields

  logic [7:0]  lane_row_onehot;
  logic [3:0]  lane_row_mask;
  logic [5:0]  lane_opcode;
  logic [2:0]  lane_warp;
  logic [4:0]  lane_dst;
  logic [31:0] lane_low;
  logic [7:0]  lane_remaining;
  logic [7:0]  mem_row_onehot;
  logic [3:0]  mem_row_mask;
  logic        mem_kind_ld;
  logic        mem_kind_st;
  logic        mem_kind_bra;
  logic [2:0]  mem_unit_warp;
  logic [2:0]  mem_unit_tag;
  logic [31:0] mem_low;
  logic [7:0]  mem_remaining;
  logic        mem_unit_first;

  always_comb begin
    lane_row_onehot = '0;
    lane_row_mask = '0;
    lane_opcode = '0;
    lane_warp = '0;
    lane_dst = '0;
    lane_low = '0;
    lane_remaining = '0;
    mem_row_onehot = '0;
    mem_row_mask = '0;
    mem_kind_ld = 1'b0;
    mem_kind_st = 1'b0;
    mem_kind_bra = 1'b0;
    mem_unit_warp = '0;
    mem_unit_tag = '0;
    mem_low = '0;
    mem_remaining = '0;
    mem_unit_first = 1'b0;
    for (int u = 0; u < 3; u++) begin
      if (lane_current[u]) begin
        lane_row_onehot = lane_row_onehot | decide_row[u];
        lane_row_mask = lane_row_mask | cu[u].mask[4*encode8(decide_row[u]) +: 4];
        lane_opcode = lane_opcode | cu[u].opcode;
        lane_warp = lane_warp | cu[u].warp;
        lane_dst = lane_dst | cu[u].dst;
        lane_low = lane_low | cu[u].low;
        lane_remaining = lane_remaining | cu_remaining[u];
      end
      if (mem_current[u]) begin
        mem_row_onehot = mem_row_onehot | decide_row[u];
        mem_row_mask = mem_row_mask | cu[u].mask[4*encode8(decide_row[u]) +: 4];
        mem_kind_ld = mem_kind_ld | cu[u].ld;
        mem_kind_st = mem_kind_st | cu[u].st;
        mem_kind_bra = mem_kind_bra | cu[u].bra;
        mem_unit_warp = mem_unit_warp | cu[u].warp;
        mem_unit_tag = mem_unit_tag | cu[u].tag;
        mem_low = mem_low | cu[u].low;
        mem_remaining = mem_remaining | cu_remaining[u];
        mem_unit_first = mem_unit_first | unit_first[u];
      end
    end
  end

  // A lane instruction of full rows that reads the bank of its destination holds its writeback until
  // these reads are done, or its first writes would keep its own last row from being read. Partial
  // rows are paced by their merges and read late anyway, so they are not held.
  always_comb begin
    for (int u = 0; u < 3; u++) begin
      self_reading[u] = 1'b0;
      for (int i = 0; i < 3; i++) begin
        self_reading[u] = self_reading[u] | (cu[u].reads[i] & slot_reading_next[u][i]
                        & (bank_of(cu[u].regs[i], cu[u].warp) == bank_of(cu[u].dst, cu[u].warp)));
      end
      self_reading[u] = self_reading[u] & cu_valid[u] & cu[u].lane
                      & (rows_full(cu[u].mask) == rows_active(cu[u].mask));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Operand selects: a bank read bus, a unit's buffer, or the immediate

  function automatic logic [3:0] bus_select(
    input logic [2:0] decide, input logic [2:0][2:0] direct, input unit_t [2:0] units, input int i
  );
    logic [3:0] select;
    select = '0;
    for (int u = 0; u < 3; u++) begin
      if (decide[u] & units[u].reads[i] & direct[u][i]) begin
        select = select | bank_of(units[u].regs[i], units[u].warp);
      end
    end
    return select;
  endfunction

  function automatic logic [2:0][1:0] buffer_select(
    input logic [2:0] decide, input logic [2:0][2:0] direct, input unit_t [2:0] units,
    input logic [2:0][2:0] next, input int i
  );
    logic [2:0][1:0] select;
    select = '0;
    for (int u = 0; u < 3; u++) begin
      if (decide[u] & units[u].reads[i] & ~direct[u][i]) begin
        select[u] = next[u][i] ? 2'b10 : 2'b01;
      end
    end
    return select;
  endfunction

  // per-thread operand B of an immediate mode
  function automatic logic [31:0] immediate(
    input logic [31:0] low, input logic [2:0] warp, input logic [2:0] row, input logic [1:0] j
  );
    logic [31:0] value;
    value = {{16{low[15]}}, low[15:0]};
    case (b_mode_of(low))
      2'd2:    value = value + {27'd0, row, j};
      2'd3:    value = value + {24'd0, warp, row, j};
      default: value = value;
    endcase
    return value;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Lanes port

  always_ff @(posedge collector_clk) begin
    if (rst) begin
      lane_dispatch <= 1'b0;
      lane_load <= '0;
      lane_partial_now <= 1'b0;
      wb_count <= '0;
    end else begin
      lane_dispatch <= lane_go;
      lane_load <= lane_go ? lane_row_mask : 4'd0;
      lane_partial_now <= lane_go & (lane_row_mask != 4'b1111);
      wb_count <= wb_count + 4'(lane_go) - 4'(wb_credit);
    end
  end

  // The row registers of a port are clocked while a unit of its kind holds an instruction.
  logic lane_open;
  logic lane_clk;

  assign lane_open = |(cu_valid & {cu[2].lane, cu[1].lane, cu[0].lane});

  clock_gate u_lane_gate (
    .clk         (collector_clk),
    .enable      (lane_open),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (lane_go) begin
      lane_dispatch_cu <= lane_current;
      lane_op <= lane_opcode;
      lane_row <= encode8(lane_row_onehot);
      lane_imm_low <= lane_low;
      wb_warp <= lane_warp;
      wb_dst <= lane_dst;
      wb_mask <= lane_row_mask;
      wb_partial <= lane_row_mask != 4'b1111;
      wb_last <= (lane_remaining & ~lane_row_onehot) == 8'd0;
      for (int i = 0; i < 3; i++) begin
        lane_bus_select[i] <= bus_select(lane_current, slot_direct, cu, i);
        lane_buffer_select[i] <= buffer_select(lane_current, slot_direct, cu, slot_buffer_next, i);
      end
      lane_immediate <= b_mode_of(lane_low) != 2'd0;
    end
  end

  assign wb_dispatch = lane_dispatch;
  assign wb_unit = lane_dispatch_cu;
  assign wb_row = lane_row;

  // operand rows
  function automatic logic [127:0] operand_row(
    input logic [3:0] bus_sel, input logic [2:0][1:0] buf_sel, input logic [3:0][127:0] buses,
    input logic [2:0][2:0][1:0][127:0] buffers, input int i
  );
    logic [127:0] row;
    row = '0;
    for (int b = 0; b < 4; b++) begin
      row = row | (bus_sel[b] ? buses[b] : 128'd0);
    end
    for (int u = 0; u < 3; u++) begin
      for (int k = 0; k < 2; k++) begin
        row = row | (buf_sel[u][k] ? buffers[u][i][k] : 128'd0);
      end
    end
    return row;
  endfunction

  logic [127:0] lane_row_a;
  logic [127:0] lane_row_b;
  logic [127:0] lane_row_c;

  assign lane_row_a = operand_row(lane_bus_select[0], lane_buffer_select[0], bank_bus, slot_buffer, 0);
  assign lane_row_b = operand_row(lane_bus_select[1], lane_buffer_select[1], bank_bus, slot_buffer, 1);
  assign lane_row_c = operand_row(lane_bus_select[2], lane_buffer_select[2], bank_bus, slot_buffer, 2);

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign lane_a[j] = lane_row_a[32*j +: 32];
    assign lane_b[j] = lane_immediate ? immediate(lane_imm_low, wb_warp, lane_row, 2'(j)) : lane_row_b[32*j +: 32];
    assign lane_c[j] = lane_row_c[32*j +: 32];
  end

  // ---------------------------------------------------------------------------------------------
  // Memory and branch port

  logic                 lsu_take;

  assign lsu_take = mem_go & (mem_kind_ld | mem_kind_st);

  always_ff @(posedge collector_clk) begin
    if (rst) begin
      mem_dispatch <= 1'b0;
      mem_addr_enable <= '0;
      mem_data_enable <= '0;
      lsu_count <= 2'd3;
      bra_free <= 1'b1;
    end else begin
      mem_dispatch <= mem_go;
      mem_addr_enable <= mem_go ? mem_row_mask : 4'd0;
      mem_data_enable <= !mem_go ? 4'd0 : (mem_kind_st ? mem_row_mask : (mem_kind_bra ? 4'b0011 : 4'b0000));
      lsu_count <= lsu_count - {1'b0, lsu_take} + {1'b0, lsu_credit};
      if (mem_go & mem_kind_bra & mem_unit_first) begin
        bra_free <= 1'b0;
      end else if (bra_credit) begin
        bra_free <= 1'b1;
      end
    end
  end

  logic mem_open;
  logic mem_clk;

  assign mem_open = |(cu_valid & ~{cu[2].lane, cu[1].lane, cu[0].lane});

  clock_gate u_mem_gate (
    .clk         (collector_clk),
    .enable      (mem_open),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  always_ff @(posedge mem_clk) begin
    if (mem_go) begin
      mem_dispatch_cu <= mem_current;
      mem_send_row <= encode8(mem_row_onehot);
      mem_send_mask <= mem_row_mask;
      mem_send_ld <= mem_kind_ld;
      mem_send_st <= mem_kind_st;
      mem_send_bra <= mem_kind_bra;
      mem_send_first <= mem_unit_first;
      mem_send_last <= (mem_remaining & ~mem_row_onehot) == 8'd0;
      mem_send_warp <= mem_unit_warp;
      mem_send_tag <= mem_unit_tag;
      mem_send_low <= mem_low;
      for (int i = 0; i < 2; i++) begin
        mem_bus_select[i] <= bus_select(mem_current, slot_direct, cu, i);
        mem_buffer_select[i] <= buffer_select(mem_current, slot_direct, cu, slot_buffer_next, i);
      end
      mem_immediate <= b_mode_of(mem_low) != 2'd0;
    end
  end

  // the unit's PC goes with a BRA row, read in the dispatch cycle while the unit is still held
  always_comb begin
    mem_send_pc = '0;
    for (int u = 0; u < 3; u++) begin
      mem_send_pc = mem_send_pc | (mem_dispatch_cu[u] ? cu[u].pc : 16'd0);
    end
  end

  logic [127:0] mem_row_a;
  logic [127:0] mem_row_b;
  logic [127:0] mem_row_data;

  assign mem_row_a = operand_row(mem_bus_select[0], mem_buffer_select[0], bank_bus, slot_buffer, 0);
  assign mem_row_b = operand_row(mem_bus_select[1], mem_buffer_select[1], bank_bus, slot_buffer, 1);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mem_row_data[32*j +: 32] = mem_immediate ? immediate(mem_send_low, mem_send_warp, mem_send_row, 2'(j))
                                               : mem_row_b[32*j +: 32];
    end
    if (mem_send_bra) begin
      mem_row_data[63:0] = {16'd0, mem_send_pc, mem_send_low};
    end
  end

  // port register
  logic mem_meta_clk;

  assign mem_coming = mem_dispatch & (mem_send_ld | mem_send_st);

  always_ff @(posedge collector_clk) begin
    if (rst) begin
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= mem_dispatch;
    end
  end

  clock_gate u_mem_meta_gate (
    .clk         (collector_clk),
    .enable      (mem_dispatch),
    .test_enable (scan_en),
    .gated_clk   (mem_meta_clk)
  );

  always_ff @(posedge mem_meta_clk) begin
    mem_ld <= mem_send_ld;
    mem_st <= mem_send_st;
    mem_bra <= mem_send_bra;
    mem_first <= mem_send_first;
    mem_last <= mem_send_last;
    mem_warp <= mem_send_warp;
    mem_row <= mem_send_row;
    mem_mask <= mem_send_mask;
    mem_tag <= mem_send_tag;
  end

  for (genvar j = 0; j < 4; j++) begin : g_mem_word
    logic addr_clk;
    logic data_clk;

    clock_gate u_addr_gate (
      .clk         (collector_clk),
      .enable      (mem_addr_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    clock_gate u_data_gate (
      .clk         (collector_clk),
      .enable      (mem_data_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [31:0] addr_word;
    logic [31:0] data_word;

    always_ff @(posedge addr_clk) begin
      addr_word <= mem_row_a[32*j +: 32];
    end

    always_ff @(posedge data_clk) begin
      data_word <= mem_row_data[32*j +: 32];
    end

    assign mem_addr[32*j +: 32] = addr_word;
    assign mem_data[32*j +: 32] = data_word;
  end

  // ---------------------------------------------------------------------------------------------
  // Load table fields and work per warp

  always_comb begin
    new_warp = '0;
    new_dst = '0;
    new_mask = '0;
    for (int u = 0; u < 3; u++) begin
      new_warp = new_warp | (cu_new[u] ? cu[u].warp : 3'd0);
      new_dst = new_dst | (cu_new[u] ? cu[u].dst : 5'd0);
      new_mask = new_mask | (cu_new[u] ? cu[u].mask : 32'd0);
    end

    for (int w = 0; w < 8; w++) begin
      warp_busy[w] = mem_valid & (mem_warp == 3'(w));
      for (int u = 0; u < 3; u++) begin
        warp_busy[w] = warp_busy[w] | (cu_valid[u] & (cu[u].warp == 3'(w)));
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Checks

  // Issue cycle and refused requests of each unit, for the issue-to-first-write check in the
  // writeback. These registers feed assertions only.
  logic [31:0]      now;
  logic [2:0][31:0] unit_issue_cycle;
  logic             lane_refused_now;

  always_comb begin
    lane_refused_now = 1'b0;
    for (int u = 0; u < 3; u++) begin
      lane_refused_now = lane_refused_now | (cu_valid[u] & cu[u].lane & (|slot_refused[u]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      lane_refusal <= '0;
    end else begin
      now <= now + 32'd1;
      if (lane_refused_now) begin
        lane_refusal <= now + 32'd1;
      end
    end
    for (int u = 0; u < 3; u++) begin
      if (issue_cu[u]) begin
        unit_issue_cycle[u] <= now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_go) begin
      wb_first <= 1'b0;
      for (int u = 0; u < 3; u++) begin
        if (lane_current[u]) begin
          wb_first <= unit_first[u];
          wb_issue_cycle <= unit_issue_cycle[u];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lane_go && wb_count > 4'd7))
        else $error("operand_collector: lane row dispatched without a writeback entry");
      for (int b = 0; b < 4; b++) begin
        if (bank_write[b]) begin
          for (int u = 0; u < 3; u++) begin
            for (int i = 0; i < 3; i++) begin
              logic [2:0] w;
              logic [4:0] r;
              logic [2:0] row;
              w = bank_write_address[b][8:6];
              r = {bank_write_address[b][5:3], 2'(b) - w[1:0]};
              row = bank_write_address[b][2:0];
              assert (!(cu_valid[u] && cu[u].reads[i] && cu[u].warp == w && cu[u].regs[i] == r
                        && (slot_to_request[u][i][row] || (|slot_request[u][i] && slot_request_row[u][i] == row))))
                else $error("operand_collector: bank %0d write to warp %0d r%0d row %0d before its read", b, w, r, row);
            end
          end
        end
      end
    end
  end

endmodule
