// Load-store port
//
// Request rows from the collector's port register pass through a three-entry queue whose first entry
// drives the ls_req outputs, so the east edge sees only flops. The collector holds one credit per
// entry. The load table keeps warp, destination, mask and the rows still to be written of each load,
// indexed by tag. Returns enter a staging register and a two-entry queue, and ls_ret_ready is computed
// a cycle ahead so that a return it admits always finds room. The port is clocked only while a row, a
// load or a return is on its way.
module lsu_port
  import ossa_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // load-store unit
  output logic         ls_req_valid,
  input  logic         ls_req_ready,
  output logic         ls_req_store,
  output logic [2:0]   ls_req_tag,
  output logic [2:0]   ls_req_warp,
  output logic [2:0]   ls_req_row,
  output logic [3:0]   ls_req_mask,
  output logic [127:0] ls_req_addr,
  output logic [127:0] ls_req_data,
  input  logic         ls_ret_valid,
  output logic         ls_ret_ready,
  input  logic [2:0]   ls_ret_tag,
  input  logic [2:0]   ls_ret_row,
  input  logic [127:0] ls_ret_data,

  // collector port register
  input  logic         mem_coming,
  input  logic         mem_valid,
  input  logic         mem_ld,
  input  logic         mem_st,
  input  logic [2:0]   mem_warp,
  input  logic [2:0]   mem_row,
  input  logic [3:0]   mem_mask,
  input  logic [2:0]   mem_tag,
  input  logic [127:0] mem_addr,
  input  logic [127:0] mem_data,
  output logic         credit,

  // load table
  input  logic         issue_open,
  input  logic [7:0]   alloc,
  input  logic [2:0]   alloc_warp,
  input  logic [4:0]   alloc_dst,
  input  logic [31:0]  alloc_mask,
  output logic [7:0]   busy,

  // returns towards the writeback
  output logic         return_valid,
  output logic [2:0]   return_warp,
  output logic [4:0]   return_dst,
  output logic [2:0]   return_row,
  output logic [3:0]   return_mask,
  output logic [2:0]   return_tag,
  output logic [127:0] return_data,
  input  logic         return_pop,
  input  logic         written,
  input  logic [2:0]   written_tag,
  input  logic [2:0]   written_row_index,
  output logic         load_clear,
  output logic [2:0]   load_clear_warp,
  output logic [4:0]   load_clear_dst,

  // work per warp, for completion
  output logic [7:0]   warp_busy
);

  // ---------------------------------------------------------------------------------------------
  // Port clock

  logic [2:0] queue_open;
  logic [7:0] table_valid;
  logic       port_clk;

  // The port is clocked while a request row is queued or on its way, while a load may be issued or
  // is in the table, and while ls_ret_ready is low. Reset opens the gate.
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (queue_open[0] | mem_coming | issue_open | (|table_valid) | load_clear | ~ls_ret_ready | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // ---------------------------------------------------------------------------------------------
  // Request queue

  typedef struct packed {
    logic         store;
    logic [2:0]   tag;
    logic [2:0]   warp;
    logic [2:0]   row;
    logic [3:0]   mask;
    logic [127:0] addr;
    logic [127:0] data;
  } request_t;

  logic [2:0]     queue_valid;
  request_t [2:0] queue;
  request_t [2:0] queue_next;
  request_t       incoming;
  logic           push;
  logic           pop;
  logic [2:0]     shifted;
  logic [2:0]     valid_next;
  logic [2:0]     valid_kept;

  assign incoming = '{store: mem_st, tag: mem_tag, warp: mem_warp, row: mem_row, mask: mem_mask,
                      addr: mem_addr, data: mem_data};
  assign push = mem_valid & (mem_ld | mem_st);
  assign pop = queue_valid[0] & ls_req_ready;
  assign shifted = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
  assign valid_next = push ? (shifted | (~shifted & {shifted[1:0], 1'b1})) : shifted;
  assign valid_kept = push ? (queue_valid | (~queue_valid & {queue_valid[1:0], 1'b1})) : queue_valid;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      if (push & ~shifted[e] & (e == 0 || shifted[e == 0 ? 0 : e - 1])) begin
        queue_next[e] = incoming;
      end else if (pop & (e < 2) & queue_valid[e == 2 ? 2 : e + 1]) begin
        queue_next[e] = queue[e == 2 ? 2 : e + 1];
      end else begin
        queue_next[e] = queue[e];
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_open <= '0;
      credit <= 1'b0;
    end else begin
      queue_valid <= valid_next;
      credit <= pop;
      // the gates ignore ls_req_ready, so an entry may be clocked once more after a pop
      for (int e = 0; e < 3; e++) begin
        queue_open[e] <= (|(valid_kept >> e)) | mem_coming;
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_request
    logic entry_clk;

    // An entry is clocked while it or one behind it holds a row, or while a row is on its way. Reset
    // opens the gate.
    clock_gate u_entry_gate (
      .clk         (port_clk),
      .enable      (queue_open[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    request_t held;

    // An entry takes only rows that are held, and the head's control fields are reset, so that the
    // ls_req outputs other than address and data are known from reset on.
    always_ff @(posedge entry_clk) begin
      held <= queue_next[e];
      if (rst && e == 0) begin
        held.store <= 1'b0;
        held.tag <= '0;
        held.warp <= '0;
        held.row <= '0;
        held.mask <= '0;
      end
    end

    assign queue[e] = held;
  end

  assign ls_req_valid = queue_valid[0];
  assign ls_req_store = queue[0].store;
  assign ls_req_tag = queue[0].tag;
  assign ls_req_warp = queue[0].warp;
  assign ls_req_row = queue[0].row;
  assign ls_req_mask = queue[0].mask;
  assign ls_req_addr = queue[0].addr;
  assign ls_req_data = queue[0].data;

  // ---------------------------------------------------------------------------------------------
  // Load table

  logic [7:0]       table_fill;
  logic [7:0][2:0]  table_warp;
  logic [7:0][4:0]  table_dst;
  logic [7:0][31:0] table_mask;
  logic [7:0][7:0]  table_rows;
  logic [7:0]       written_entry;
  logic [7:0]       written_row;
  logic [7:0]       release_now;

  assign busy = table_valid;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      release_now[e] = written_entry[e] & ((table_rows[e] & ~written_row) == 8'd0);
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      table_valid <= '0;
      table_fill <= '0;
      written_entry <= '0;
      load_clear <= 1'b0;
    end else begin
      table_valid <= (table_valid | alloc) & ~release_now;
      table_fill <= alloc;
      written_entry <= written ? (8'd1 << written_tag) : 8'd0;
      load_clear <= |release_now;
    end
  end

  always_ff @(posedge port_clk) begin
    written_row <= 8'd1 << written_row_index;
  end

  always_ff @(posedge port_clk) begin
    load_clear_warp <= '0;
    load_clear_dst <= '0;
    for (int e = 0; e < 8; e++) begin
      if (release_now[e]) begin
        load_clear_warp <= table_warp[e];
        load_clear_dst <= table_dst[e];
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_table
    logic entry_clk;
    logic rows_clk;

    clock_gate u_entry_gate (
      .clk         (port_clk),
      .enable      (table_fill[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [2:0]  warp;
    logic [4:0]  dst;
    logic [31:0] mask;
    logic [7:0]  rows;

    always_ff @(posedge entry_clk) begin
      warp <= alloc_warp;
      dst <= alloc_dst;
      mask <= alloc_mask;
    end

    clock_gate u_rows_gate (
      .clk         (port_clk),
      .enable      (table_fill[e] | written_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      if (table_fill[e]) begin
        rows <= rows_active(alloc_mask);
      end else begin
        rows <= rows & ~written_row;
      end
    end

    assign table_warp[e] = warp;
    assign table_dst[e] = dst;
    assign table_mask[e] = mask;
    assign table_rows[e] = rows;
  end

  // ---------------------------------------------------------------------------------------------
  // Returns

  logic         stage_valid;
  logic         stage_open;
  logic [1:0]   stage_target;
  logic [2:0]   stage_tag;
  logic [2:0]   stage_row;
  logic [127:0] stage_data;
  logic         stage_clk;

  logic [1:0]        return_full;
  logic              return_head;
  logic              return_tail;
  logic [1:0][2:0]   return_entry_tag;
  logic [1:0][2:0]   return_entry_row;
  logic [1:0][127:0] return_entry_data;
  logic              transfer;
  logic [1:0]        count_next;

  assign transfer = ls_ret_valid & ls_ret_ready;
  assign count_next = 2'(return_full[0]) + 2'(return_full[1]) + 2'(stage_valid) - 2'(return_pop);

  always_ff @(posedge port_clk) begin
    if (rst) begin
      ls_ret_ready <= 1'b0;
      stage_valid <= 1'b0;
      stage_open <= 1'b0;
      stage_target <= '0;
      return_full <= '0;
      return_head <= 1'b0;
      return_tail <= 1'b0;
    end else begin
      ls_ret_ready <= (3'(count_next) + 3'(transfer)) < 3'd2;
      stage_valid <= transfer;
      stage_target <= transfer ? (return_tail ^ stage_valid ? 2'b10 : 2'b01) : 2'b00;
      stage_open <= (|(table_valid | alloc)) & ((3'(count_next) + 3'(transfer)) < 3'd2);
      for (int e = 0; e < 2; e++) begin
        return_full[e] <= (return_full[e] & ~(return_pop & (return_head == 1'(e)))) | stage_target[e];
      end
      return_head <= return_head ^ return_pop;
      return_tail <= return_tail ^ stage_valid;
    end
  end

  // Returns arrive only for loads in the table, so the stage is clocked only while one is pending.
  clock_gate u_stage_gate (
    .clk         (port_clk),
    .enable      (stage_open),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag <= ls_ret_tag;
    stage_row <= ls_ret_row;
    stage_data <= ls_ret_data;
  end

  for (genvar e = 0; e < 2; e++) begin : g_return
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (port_clk),
      .enable      (stage_target[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [2:0]   tag;
    logic [2:0]   row;
    logic [127:0] data;

    always_ff @(posedge entry_clk) begin
      tag <= stage_tag;
      row <= stage_row;
      data <= stage_data;
    end

    assign return_entry_tag[e] = tag;
    assign return_entry_row[e] = row;
    assign return_entry_data[e] = data;
  end

  // head of the return queue with its load-table fields
  always_comb begin
    logic [31:0] mask;
    return_valid = |return_full;
    return_tag = return_entry_tag[return_head];
    return_row = return_entry_row[return_head];
    return_data = return_entry_data[return_head];
    return_warp = table_warp[return_tag];
    return_dst = table_dst[return_tag];
    mask = table_mask[return_tag];
    return_mask = mask[4*return_row +: 4];
  end

  // ---------------------------------------------------------------------------------------------
  // Work per warp

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      warp_busy[w] = 1'b0;
      for (int e = 0; e < 3; e++) begin
        warp_busy[w] = warp_busy[w] | (queue_valid[e] & (queue[e].warp == 3'(w)));
      end
      for (int e = 0; e < 8; e++) begin
        warp_busy[w] = warp_busy[w] | (table_valid[e] & (table_warp[e] == 3'(w)));
      end
    end
  end

endmodule
