// Bank arbiter
//
// One access a cycle for one register bank, granted from request flops and driven onto the macro pins
// in the same cycle. The write half of a read-merge-write pair comes first, then the lane writeback, the
// load return path and the operand reads by the issue order of their collector units. The merge of a
// partial row takes the old row straight off this bank's read bus in the cycle after its read. The
// clock runs in every cycle with an access to a bank.
module bank_arbiter (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // operand reads
  input  logic [8:0]       slot_request,
  input  logic [8:0][8:0]  slot_address,
  input  logic [2:0][2:0]  cu_older,
  output logic [8:0]       slot_grant,

  // lane writeback
  input  logic             lane_request,
  input  logic             lane_read,
  input  logic [8:0]       lane_address,
  input  logic [127:0]     lane_data,
  input  logic [3:0]       lane_mask,
  output logic             lane_grant,

  // load return path
  input  logic             load_request,
  input  logic             load_read,
  input  logic [8:0]       load_address,
  input  logic [127:0]     load_data,
  input  logic [3:0]       load_mask,
  output logic             load_grant,

  // bank
  input  logic [127:0]     bus,
  output logic             ce,
  output logic             we,
  output logic [8:0]       address,
  output logic [127:0]     wdata
);

  logic       merge_pending;
  logic       merge_lane;
  logic [8:0] merge_address;

  // priority
  logic       writeback;
  logic [8:0] slot_higher;

  assign writeback = merge_pending | lane_request | load_request;
  assign lane_grant = ~merge_pending & lane_request;
  assign load_grant = ~merge_pending & ~lane_request & load_request;

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      logic older_request;
      older_request = 1'b0;
      for (int v = 0; v < 3; v++) begin
        older_request = older_request | (cu_older[v][u] & (|slot_request[3*v +: 3]));
      end
      slot_higher[3*u] = older_request;
      slot_higher[3*u + 1] = older_request | slot_request[3*u];
      slot_higher[3*u + 2] = older_request | slot_request[3*u] | slot_request[3*u + 1];
    end
    slot_grant = slot_request & ~slot_higher & {9{~writeback}};
  end

  // macro pins
  logic [127:0] merge_mask;
  logic [127:0] merged;
  logic [8:0]   slot_selected;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      merge_mask[32*j +: 32] = {32{merge_lane ? lane_mask[j] : load_mask[j]}};
    end
    merged = ((merge_lane ? lane_data : load_data) & merge_mask) | (bus & ~merge_mask);

    slot_selected = '0;
    for (int s = 0; s < 9; s++) begin
      slot_selected = slot_selected | (slot_grant[s] ? slot_address[s] : 9'd0);
    end
  end

  assign ce = writeback | (|slot_request);
  assign we = merge_pending | (lane_request & ~lane_read) | (~lane_request & load_request & ~load_read);
  assign address = merge_pending ? merge_address
                 : lane_request ? lane_address
                 : load_request ? load_address
                 : slot_selected;
  assign wdata = merge_pending ? merged : (lane_request ? lane_data : load_data);

  // read half of a pair
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= (lane_grant & lane_read) | (load_grant & load_read);
    end
  end

  // clocked while a writeback request may start a pair
  logic merge_clk;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (lane_request | load_request),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_lane <= lane_request;
    merge_address <= lane_request ? lane_address : load_address;
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($countones({merge_pending, lane_grant, load_grant, slot_grant}) <= 1)
        else $error("bank_arbiter: two accesses granted in one cycle");
    end
  end

endmodule
