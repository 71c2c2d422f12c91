// Writeback
//
// Lane result rows are written through an eight-entry queue: a row's fields enter at dispatch, its data
// five cycles later from the lane result registers, and the head requests its bank. Load returns come
// from the load-store port one at a time through a single register. A full row is one write, and a
// partial row is an old-row read followed by the merged write, which the bank arbiter completes by itself
// in the next cycle. Bank requests are registered, so they reach the arbiters straight from flops. The
// unit is clocked only while a row is in the lanes, in the queue or in the load return register.
module writeback
  import ossa_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // rows entering the lanes
  input  logic                   dispatch,
  input  logic [2:0]             dispatch_warp,
  input  logic [4:0]             dispatch_dst,
  input  logic [2:0]             dispatch_row,
  input  logic [3:0]             dispatch_mask,
  input  logic                   dispatch_partial,
  input  logic                   dispatch_last,
  input  logic [2:0]             dispatch_unit,
  input  logic [2:0]             self_reading,
  input  logic [LANES-1:0][31:0] lane_result,
  output logic                   credit,

  // lane writeback
  output logic [3:0]             lane_request,
  output logic                   lane_read,
  output logic [8:0]             lane_address,
  output logic [127:0]           lane_data,
  output logic [3:0]             lane_mask,
  input  logic [3:0]             lane_grant,
  output logic                   lane_clear,
  output logic [2:0]             lane_clear_warp,
  output logic [4:0]             lane_clear_dst,

  // load returns
  input  logic                   return_valid,
  input  logic [2:0]             return_warp,
  input  logic [4:0]             return_dst,
  input  logic [2:0]             return_row,
  input  logic [3:0]             return_mask,
  input  logic [2:0]             return_tag,
  input  logic [127:0]           return_data,
  output logic                   return_pop,
  output logic [3:0]             load_request,
  output logic                   load_read,
  output logic [8:0]             load_address,
  output logic [127:0]           load_data,
  output logic [3:0]             load_mask,
  input  logic [3:0]             load_grant,
  output logic                   load_written,
  output logic [2:0]             load_written_tag,
  output logic [2:0]             load_written_row,

  // checks: issue cycle of a first row, and the last refused read of a lane instruction
  input  logic [31:0]            dispatch_issue_cycle,
  input  logic                   dispatch_first,
  input  logic [31:0]            lane_refusal
);

  // ---------------------------------------------------------------------------------------------
  // Unit clock

  logic [7:0]        full;
  logic [4:0]        arrive;
  logic              load_valid;
  logic              unit_clk;

  // Rows in the lanes count in arrive. Reset opens the gate.
  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (dispatch | (|arrive) | (|full) | return_valid | load_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------------------------------------
  // Lane result queue

  logic [7:0]        meta_tail;
  logic [7:0]        data_tail;
  logic [7:0]        head;
  logic              lane_half;

  logic [7:0][2:0]   entry_warp;
  logic [7:0][4:0]   entry_dst;
  logic [7:0][2:0]   entry_row;
  logic [7:0][3:0]   entry_mask;
  logic [7:0]        entry_partial;
  logic [7:0]        entry_last;
  logic [7:0][2:0]   entry_unit;
  logic [3:0]        lasts;
  logic [7:0][127:0] entry_data;

  logic [127:0]      result_row;

  for (genvar j = 0; j < 4; j++) begin : g_result
    assign result_row[32*j +: 32] = lane_result[j];
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic meta_clk;
    logic data_clk;

    clock_gate u_meta_gate (
      .clk         (unit_clk),
      .enable      (dispatch & meta_tail[e]),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    clock_gate u_data_gate (
      .clk         (unit_clk),
      .enable      (arrive[4] & data_tail[e]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [2:0]   warp;
    logic [4:0]   dst;
    logic [2:0]   row;
    logic [3:0]   mask;
    logic         partial;
    logic         last;
    logic [2:0]   unit;
    logic [127:0] data;

    always_ff @(posedge meta_clk) begin
      warp <= dispatch_warp;
      dst <= dispatch_dst;
      row <= dispatch_row;
      mask <= dispatch_mask;
      partial <= dispatch_partial;
      last <= dispatch_last;
      unit <= dispatch_unit;
    end

    always_ff @(posedge data_clk) begin
      data <= result_row;
    end

    assign entry_warp[e] = warp;
    assign entry_dst[e] = dst;
    assign entry_row[e] = row;
    assign entry_mask[e] = mask;
    assign entry_partial[e] = partial;
    assign entry_last[e] = last;
    assign entry_unit[e] = unit;
    assign entry_data[e] = data;
  end

  // head fields
  logic [2:0]   head_warp;
  logic [4:0]   head_dst;
  logic         head_last;

  always_comb begin
    head_warp = '0;
    head_dst = '0;
    head_last = 1'b0;
    lane_mask = '0;
    lane_data = '0;
    for (int e = 0; e < 8; e++) begin
      head_warp = head_warp | (head[e] ? entry_warp[e] : 3'd0);
      head_dst = head_dst | (head[e] ? entry_dst[e] : 5'd0);
      head_last = head_last | (head[e] & entry_last[e]);
      lane_mask = lane_mask | (head[e] ? entry_mask[e] : 4'd0);
      lane_data = lane_data | (head[e] ? entry_data[e] : 128'd0);
    end
  end

  // head progress
  logic       lane_granted;
  logic       lane_pop;
  logic       lane_half_next;
  logic [7:0] head_next;
  logic [7:0] full_next;
  logic       request_next;
  logic [2:0] next_warp;
  logic [4:0] next_dst;
  logic [2:0] next_row;
  logic       next_partial;
  logic [2:0] next_unit;

  assign lane_granted = |(lane_grant & lane_request);
  assign lane_pop = (lane_granted & ~lane_read) | lane_half;
  assign lane_half_next = lane_granted & lane_read;
  assign head_next = lane_pop ? {head[6:0], head[7]} : head;
  assign full_next = (full & ~(head & {8{lane_pop}})) | (data_tail & {8{arrive[4]}});

  // The rows of an instruction still being dispatched wait while its unit reads their bank. The
  // queue holds no last row then, and the unit still holds the instruction.
  logic [3:0] lasts_next;
  logic       head_waits;

  assign lasts_next = lasts + {3'd0, dispatch & dispatch_last} - {3'd0, lane_pop & head_last};
  assign head_waits = (lasts_next == 4'd0) & (|(next_unit & self_reading));
  assign request_next = |(full_next & head_next) & ~lane_half_next & ~head_waits;

  always_comb begin
    next_warp = '0;
    next_dst = '0;
    next_row = '0;
    next_partial = 1'b0;
    next_unit = '0;
    for (int e = 0; e < 8; e++) begin
      next_unit = next_unit | (head_next[e] ? entry_unit[e] : 3'd0);
      next_warp = next_warp | (head_next[e] ? entry_warp[e] : 3'd0);
      next_dst = next_dst | (head_next[e] ? entry_dst[e] : 5'd0);
      next_row = next_row | (head_next[e] ? entry_row[e] : 3'd0);
      next_partial = next_partial | (head_next[e] & entry_partial[e]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      meta_tail <= 8'd1;
      data_tail <= 8'd1;
      head <= 8'd1;
      full <= '0;
      arrive <= '0;
      lane_half <= 1'b0;
      lane_request <= '0;
      lasts <= '0;
    end else begin
      if (dispatch) begin
        meta_tail <= {meta_tail[6:0], meta_tail[7]};
      end
      if (arrive[4]) begin
        data_tail <= {data_tail[6:0], data_tail[7]};
      end
      head <= head_next;
      full <= full_next;
      arrive <= {arrive[3:0], dispatch};
      lane_half <= lane_half_next;
      lasts <= lasts_next;
      lane_request <= request_next ? bank_of(next_dst, next_warp) : 4'd0;
    end
  end

  always_ff @(posedge unit_clk) begin
    lane_read <= next_partial;
    lane_address <= {next_warp, next_dst[4:2], next_row};
  end

  assign credit = lane_pop;
  assign lane_clear = lane_pop & head_last;
  assign lane_clear_warp = head_warp;
  assign lane_clear_dst = head_dst;

  // ---------------------------------------------------------------------------------------------
  // Load return register

  logic load_half;
  logic load_granted;
  logic load_done;
  logic load_take;
  logic load_half_next;
  logic load_clk;

  assign load_granted = |(load_grant & load_request);
  assign load_done = (load_granted & ~load_read) | load_half;
  assign load_half_next = load_granted & load_read;
  assign load_take = return_valid & (~load_valid | load_done);
  assign return_pop = load_take;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_half <= 1'b0;
      load_request <= '0;
    end else begin
      load_valid <= load_take | (load_valid & ~load_done);
      load_half <= load_half_next;
      if (load_take) begin
        load_request <= bank_of(return_dst, return_warp);
      end else if (load_granted) begin
        load_request <= '0;
      end
    end
  end

  // The register is clocked while returns wait and holds its row until the next one is taken.
  clock_gate u_load_gate (
    .clk         (unit_clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (load_take) begin
      load_read <= return_mask != 4'b1111;
      load_address <= {return_warp, return_dst[4:2], return_row};
      load_mask <= return_mask;
      load_data <= return_data;
      load_written_tag <= return_tag;
    end
  end

  assign load_written = load_done;
  assign load_written_row = load_address[2:0];

  // ---------------------------------------------------------------------------------------------
  // Checks

  // Issue to first row written: at most 12 cycles unless a bank request of the instruction or of
  // the lane instruction ahead of it was refused. These registers feed assertions only.
  logic [31:0]      now;
  logic [31:0]      last_refusal;
  logic [7:0][31:0] check_issue_cycle;
  logic [7:0]       check_first;
  logic [31:0]      head_issue_cycle;
  logic             head_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      last_refusal <= '0;
    end else begin
      now <= now + 32'd1;
      if ((|lane_request) & ~lane_granted) begin
        last_refusal <= now + 32'd1;
      end
    end
    for (int e = 0; e < 8; e++) begin
      if (dispatch & meta_tail[e]) begin
        check_issue_cycle[e] <= dispatch_issue_cycle;
        check_first[e] <= dispatch_first;
      end
    end
  end

  always_comb begin
    head_issue_cycle = '0;
    head_first = 1'b0;
    for (int e = 0; e < 8; e++) begin
      if (head[e]) begin
        head_issue_cycle = check_issue_cycle[e];
        head_first = check_first[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      // refusal times are kept one ahead, so that zero means none
      assert (!(lane_pop && head_first && now - head_issue_cycle > 32'd12
                && last_refusal <= head_issue_cycle && lane_refusal <= head_issue_cycle))
        else $error("writeback: first row written %0d cycles after issue", now - head_issue_cycle);
      assert (!(arrive[4] && |(full & data_tail)))
        else $error("writeback: lane result queue overflowed");
      assert (!(lane_half && |lane_request))
        else $error("writeback: lane request during its merged write");
    end
  end

endmodule
