// Ossa-SIMT warp execution slice
module ossa_simt #(
  parameter int LANES = 4
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // decoded instructions
  input  logic         fe_inst_valid,
  output logic [7:0]   fe_inst_ready,
  input  logic [2:0]   fe_inst_warp,
  input  logic [63:0]  fe_inst_op,

  // warp launch
  input  logic         fe_launch_valid,
  output logic [7:0]   fe_launch_ready,
  input  logic [2:0]   fe_launch_warp,
  input  logic [15:0]  fe_launch_pc,
  input  logic [31:0]  fe_launch_mask,

  // warp completion
  output logic         fe_done_valid,
  input  logic         fe_done_ready,
  output logic [2:0]   fe_done_warp,

  // fetch redirect
  output logic         fe_redirect_valid,
  input  logic         fe_redirect_ready,
  output logic [2:0]   fe_redirect_warp,
  output logic [15:0]  fe_redirect_pc,

  // load-store requests
  output logic         ls_req_valid,
  input  logic         ls_req_ready,
  output logic         ls_req_store,
  output logic [2:0]   ls_req_tag,
  output logic [2:0]   ls_req_warp,
  output logic [2:0]   ls_req_row,
  output logic [3:0]   ls_req_mask,
  output logic [127:0] ls_req_addr,
  output logic [127:0] ls_req_data,

  // load returns
  input  logic         ls_ret_valid,
  output logic         ls_ret_ready,
  input  logic [2:0]   ls_ret_tag,
  input  logic [2:0]   ls_ret_row,
  input  logic [127:0] ls_ret_data,

  // register ring
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import ossa_pkg::*;

  // The design is built and verified with four lanes only.
  if (LANES != 4) begin : g_lanes_check
    $error("ossa_simt: LANES must be 4, the only lane count that the design is built and verified at");
  end

  // ---------------------------------------------------------------------------------------------
  // Resets and scan

  logic rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  assign scan_out = '0;

  // ---------------------------------------------------------------------------------------------
  // Interconnect

  // warps
  logic [7:0]        warp_enable;
  logic [7:0]        warp_stop;
  logic [7:0]        warp_done;
  logic [7:0]        warp_error;
  logic [7:0]        collector_warp_busy;
  logic [7:0]        lsu_warp_busy;
  logic [7:0][31:0]  top_mask;
  logic [7:0][4:0]   top_cost;
  logic [7:0]        launch_warp;
  logic [15:0]       launch_pc;
  logic [31:0]       launch_mask;

  // issue
  logic              issue_open;
  logic [2:0]        issue_cu;
  logic              issue_se;
  logic [7:0]        issue_lt;
  logic [2:0]        issue_warp;
  inst_t             issue_inst;
  logic [31:0]       issue_mask;
  logic [2:0]        issue_tag;
  logic [2:0]        cu_busy;
  logic [8:0]        slot_reading;
  logic [8:0][2:0]   slot_warp;
  logic [8:0][4:0]   slot_reg;
  logic [7:0]        lt_busy;
  logic              se_free;
  logic              conflict;
  logic [31:0]       issued_count;
  logic [31:0]       conflict_count;

  // banks
  logic [3:0][8:0]   bank_request;
  logic [8:0][8:0]   slot_address;
  logic [2:0][2:0]   cu_older;
  logic [3:0][8:0]   bank_grant;
  logic [3:0][127:0] bank_bus;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][8:0]   bank_address;
  logic [3:0][127:0] bank_wdata;

  // lanes
  logic [LANES-1:0]       lane_load;
  logic [5:0]             lane_op;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_c;
  logic [LANES-1:0][31:0] lane_result;

  // writeback
  logic              wb_dispatch;
  logic [2:0]        wb_warp;
  logic [4:0]        wb_dst;
  logic [2:0]        wb_row;
  logic [3:0]        wb_mask;
  logic              wb_partial;
  logic              wb_last;
  logic [2:0]        wb_unit;
  logic [2:0]        self_reading;
  logic              lanes_used;
  logic [31:0]       wb_issue_cycle;
  logic              wb_first;
  logic [31:0]       lane_refusal;
  logic              wb_credit;
  logic [3:0]        lane_request;
  logic              lane_read;
  logic [8:0]        lane_address;
  logic [127:0]      lane_data;
  logic [3:0]        lane_mask;
  logic [3:0]        lane_grant;
  logic              lane_clear;
  logic [2:0]        lane_clear_warp;
  logic [4:0]        lane_clear_dst;
  logic [3:0]        load_request;
  logic              load_read;
  logic [8:0]        load_address;
  logic [127:0]      load_data;
  logic [3:0]        load_mask;
  logic [3:0]        load_grant;

  // memory and branch port
  logic              mem_coming;
  logic              mem_valid;
  logic              mem_ld;
  logic              mem_st;
  logic              mem_bra;
  logic              mem_first;
  logic              mem_last;
  logic [2:0]        mem_warp;
  logic [2:0]        mem_row;
  logic [3:0]        mem_mask;
  logic [2:0]        mem_tag;
  logic [127:0]      mem_addr;
  logic [127:0]      mem_data;
  logic              lsu_credit;
  logic              bra_credit;
  logic [2:0]        new_warp;
  logic [4:0]        new_dst;
  logic [31:0]       new_mask;

  // load returns
  logic              return_valid;
  logic [2:0]        return_warp;
  logic [4:0]        return_dst;
  logic [2:0]        return_row;
  logic [3:0]        return_mask;
  logic [2:0]        return_tag;
  logic [127:0]      return_data;
  logic              return_pop;
  logic              load_written;
  logic [2:0]        load_written_tag;
  logic [2:0]        load_written_row;
  logic              load_clear;
  logic [2:0]        load_clear_warp;
  logic [4:0]        load_clear_dst;

  // ---------------------------------------------------------------------------------------------
  // Clock of the banks

  logic banks_clk;

  // The bank arbiters and the macro selects are clocked in cycles with a bank access. Reset opens the
  // gate.
  clock_gate u_banks_gate (
    .clk         (clk),
    .enable      ((|bank_ce) | rst),
    .test_enable (scan_en),
    .gated_clk   (banks_clk)
  );

  // ---------------------------------------------------------------------------------------------
  // Units

  warp_scheduler u_scheduler (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fe_inst_valid   (fe_inst_valid),
    .fe_inst_warp    (fe_inst_warp),
    .fe_inst_op      (fe_inst_op),
    .fe_inst_ready   (fe_inst_ready),
    .fe_launch_valid (fe_launch_valid),
    .fe_launch_warp  (fe_launch_warp),
    .fe_launch_pc    (fe_launch_pc),
    .fe_launch_mask  (fe_launch_mask),
    .fe_launch_ready (fe_launch_ready),
    .launch_warp     (launch_warp),
    .launch_pc       (launch_pc),
    .launch_mask     (launch_mask),
    .warp_enable     (warp_enable),
    .warp_stop       (warp_stop),
    .warp_done       (warp_done),
    .top_mask        (top_mask),
    .top_cost        (top_cost),
    .cu_busy         (cu_busy),
    .lanes_used      (lanes_used),
    .slot_reading    (slot_reading),
    .slot_warp       (slot_warp),
    .slot_reg        (slot_reg),
    .lt_busy         (lt_busy),
    .se_free         (se_free),
    .lane_clear      (lane_clear),
    .lane_clear_warp (lane_clear_warp),
    .lane_clear_dst  (lane_clear_dst),
    .load_clear      (load_clear),
    .load_clear_warp (load_clear_warp),
    .load_clear_dst  (load_clear_dst),
    .issue_open      (issue_open),
    .issue_cu        (issue_cu),
    .issue_se        (issue_se),
    .issue_lt        (issue_lt),
    .issue_warp      (issue_warp),
    .issue_inst      (issue_inst),
    .issue_mask      (issue_mask),
    .issue_tag       (issue_tag),
    .conflict        (conflict),
    .issued_count    (issued_count),
    .conflict_count  (conflict_count)
  );

  operand_collector #(
    .LANES (LANES)
  ) u_collector (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .issue_open         (issue_open),
    .issue_cu           (issue_cu),
    .issue_warp         (issue_warp),
    .issue_inst         (issue_inst),
    .issue_mask         (issue_mask),
    .issue_tag          (issue_tag),
    .cu_busy            (cu_busy),
    .lanes_used         (lanes_used),
    .slot_reading       (slot_reading),
    .slot_warp          (slot_warp),
    .slot_reg           (slot_reg),
    .bank_request       (bank_request),
    .slot_address       (slot_address),
    .cu_older           (cu_older),
    .bank_grant         (bank_grant),
    .bank_bus           (bank_bus),
    .conflict           (conflict),
    .lane_load          (lane_load),
    .lane_op            (lane_op),
    .lane_a             (lane_a),
    .lane_b             (lane_b),
    .lane_c             (lane_c),
    .wb_dispatch        (wb_dispatch),
    .wb_warp            (wb_warp),
    .wb_dst             (wb_dst),
    .wb_row             (wb_row),
    .wb_mask            (wb_mask),
    .wb_partial         (wb_partial),
    .wb_last            (wb_last),
    .wb_unit            (wb_unit),
    .self_reading       (self_reading),
    .wb_issue_cycle     (wb_issue_cycle),
    .wb_first           (wb_first),
    .lane_refusal       (lane_refusal),
    .wb_credit          (wb_credit),
    .mem_coming         (mem_coming),
    .mem_valid          (mem_valid),
    .mem_ld             (mem_ld),
    .mem_st             (mem_st),
    .mem_bra            (mem_bra),
    .mem_first          (mem_first),
    .mem_last           (mem_last),
    .mem_warp           (mem_warp),
    .mem_row            (mem_row),
    .mem_mask           (mem_mask),
    .mem_tag            (mem_tag),
    .mem_addr           (mem_addr),
    .mem_data           (mem_data),
    .lsu_credit         (lsu_credit),
    .bra_credit         (bra_credit),
    .new_warp           (new_warp),
    .new_dst            (new_dst),
    .new_mask           (new_mask),
    .warp_busy          (collector_warp_busy),
    .bank_write         (bank_ce & bank_we),
    .bank_write_address (bank_address)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank_arbiter u_arbiter (
      .clk           (banks_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .slot_request  (bank_request[b]),
      .slot_address  (slot_address),
      .cu_older      (cu_older),
      .slot_grant    (bank_grant[b]),
      .lane_request  (lane_request[b]),
      .lane_read     (lane_read),
      .lane_address  (lane_address),
      .lane_data     (lane_data),
      .lane_mask     (lane_mask),
      .lane_grant    (lane_grant[b]),
      .load_request  (load_request[b]),
      .load_read     (load_read),
      .load_address  (load_address),
      .load_data     (load_data),
      .load_mask     (load_mask),
      .load_grant    (load_grant[b]),
      .bus           (bank_bus[b]),
      .ce            (bank_ce[b]),
      .we            (bank_we[b]),
      .address       (bank_address[b]),
      .wdata         (bank_wdata[b])
    );
  end

  register_file u_register_file (
    .clk        (clk),
    .select_clk (banks_clk),
    .ce         (bank_ce),
    .we         (bank_we),
    .address    (bank_address),
    .wdata      (bank_wdata),
    .bus        (bank_bus)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .test_enable (scan_en),
      .in_load     (lane_load[j]),
      .in_op       (lane_op),
      .in_a        (lane_a[j]),
      .in_b        (lane_b[j]),
      .in_c        (lane_c[j]),
      .result      (lane_result[j])
    );
  end

  writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dispatch         (wb_dispatch),
    .dispatch_warp    (wb_warp),
    .dispatch_dst     (wb_dst),
    .dispatch_row     (wb_row),
    .dispatch_mask    (wb_mask),
    .dispatch_partial (wb_partial),
    .dispatch_last    (wb_last),
    .dispatch_unit    (wb_unit),
    .self_reading     (self_reading),
    .dispatch_issue_cycle (wb_issue_cycle),
    .dispatch_first   (wb_first),
    .lane_refusal     (lane_refusal),
    .lane_result      (lane_result),
    .credit           (wb_credit),
    .lane_request     (lane_request),
    .lane_read        (lane_read),
    .lane_address     (lane_address),
    .lane_data        (lane_data),
    .lane_mask        (lane_mask),
    .lane_grant       (lane_grant),
    .lane_clear       (lane_clear),
    .lane_clear_warp  (lane_clear_warp),
    .lane_clear_dst   (lane_clear_dst),
    .return_valid     (return_valid),
    .return_warp      (return_warp),
    .return_dst       (return_dst),
    .return_row       (return_row),
    .return_mask      (return_mask),
    .return_tag       (return_tag),
    .return_data      (return_data),
    .return_pop       (return_pop),
    .load_request     (load_request),
    .load_read        (load_read),
    .load_address     (load_address),
    .load_data        (load_data),
    .load_mask        (load_mask),
    .load_grant       (load_grant),
    .load_written     (load_written),
    .load_written_tag (load_written_tag),
    .load_written_row (load_written_row)
  );

  lsu_port u_lsu_port (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ls_req_valid      (ls_req_valid),
    .ls_req_ready      (ls_req_ready),
    .ls_req_store      (ls_req_store),
    .ls_req_tag        (ls_req_tag),
    .ls_req_warp       (ls_req_warp),
    .ls_req_row        (ls_req_row),
    .ls_req_mask       (ls_req_mask),
    .ls_req_addr       (ls_req_addr),
    .ls_req_data       (ls_req_data),
    .ls_ret_valid      (ls_ret_valid),
    .ls_ret_ready      (ls_ret_ready),
    .ls_ret_tag        (ls_ret_tag),
    .ls_ret_row        (ls_ret_row),
    .ls_ret_data       (ls_ret_data),
    .mem_coming        (mem_coming),
    .mem_valid         (mem_valid),
    .mem_ld            (mem_ld),
    .mem_st            (mem_st),
    .mem_warp          (mem_warp),
    .mem_row           (mem_row),
    .mem_mask          (mem_mask),
    .mem_tag           (mem_tag),
    .mem_addr          (mem_addr),
    .mem_data          (mem_data),
    .credit            (lsu_credit),
    .issue_open        (issue_open),
    .alloc             (issue_lt),
    .alloc_warp        (new_warp),
    .alloc_dst         (new_dst),
    .alloc_mask        (new_mask),
    .busy              (lt_busy),
    .return_valid      (return_valid),
    .return_warp       (return_warp),
    .return_dst        (return_dst),
    .return_row        (return_row),
    .return_mask       (return_mask),
    .return_tag        (return_tag),
    .return_data       (return_data),
    .return_pop        (return_pop),
    .written           (load_written),
    .written_tag       (load_written_tag),
    .written_row_index (load_written_row),
    .load_clear        (load_clear),
    .load_clear_warp   (load_clear_warp),
    .load_clear_dst    (load_clear_dst),
    .warp_busy         (lsu_warp_busy)
  );

  branch_unit u_branch (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .launch_warp       (launch_warp),
    .launch_pc         (launch_pc),
    .launch_mask       (launch_mask),
    .issue_open        (issue_open),
    .issue_se          (issue_se),
    .issue_warp        (issue_warp),
    .issue_inst        (issue_inst),
    .se_free           (se_free),
    .mem_valid         (mem_valid),
    .mem_bra           (mem_bra),
    .mem_first         (mem_first),
    .mem_last          (mem_last),
    .mem_warp          (mem_warp),
    .mem_row           (mem_row),
    .mem_mask          (mem_mask),
    .mem_addr          (mem_addr),
    .mem_data          (mem_data),
    .bra_credit        (bra_credit),
    .top_mask          (top_mask),
    .top_cost          (top_cost),
    .warp_busy         (collector_warp_busy | lsu_warp_busy),
    .warp_stop         (warp_stop),
    .warp_error        (warp_error),
    .warp_done         (warp_done),
    .fe_redirect_valid (fe_redirect_valid),
    .fe_redirect_warp  (fe_redirect_warp),
    .fe_redirect_pc    (fe_redirect_pc),
    .fe_redirect_ready (fe_redirect_ready),
    .fe_done_valid     (fe_done_valid),
    .fe_done_warp      (fe_done_warp),
    .fe_done_ready     (fe_done_ready)
  );

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .clk            (clk),
    .rst            (rst),
    .issued_count   (issued_count),
    .conflict_count (conflict_count),
    .warp_error     (warp_error),
    .warp_enable    (warp_enable)
  );

endmodule
