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

endmodule
