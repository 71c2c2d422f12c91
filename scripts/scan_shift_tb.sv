// Scan shift through every chain of a scan-stitched netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 65536;

  logic               clk;
  logic               ring_clk;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  logic [CHAINS-1:0]  stimulus [MAX_CYCLES];
  logic [CHAINS-1:0]  expected [MAX_CYCLES];
  int                 cycles;
  int                 checked [CHAINS];
  int                 mismatches [CHAINS];
  int                 unknown [CHAINS];
  string              stimulus_file;
  string              expected_file;

  // functional inputs held still
  ossa_simt dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .fe_inst_valid     (1'b0),
    .fe_inst_ready     (),
    .fe_inst_warp      (3'd0),
    .fe_inst_op        (64'd0),
    .fe_launch_valid   (1'b0),
    .fe_launch_ready   (),
    .fe_launch_warp    (3'd0),
    .fe_launch_pc      (16'd0),
    .fe_launch_mask    (32'd0),
    .fe_done_valid     (),
    .fe_done_ready     (1'b0),
    .fe_done_warp      (),
    .fe_redirect_valid (),
    .fe_redirect_ready (1'b0),
    .fe_redirect_warp  (),
    .fe_redirect_pc    (),
    .ls_req_valid      (),
    .ls_req_ready      (1'b0),
    .ls_req_store      (),
    .ls_req_tag        (),
    .ls_req_warp       (),
    .ls_req_row        (),
    .ls_req_mask       (),
    .ls_req_addr       (),
    .ls_req_data       (),
    .ls_ret_valid      (1'b0),
    .ls_ret_ready      (),
    .ls_ret_tag        (3'd0),
    .ls_ret_row        (3'd0),
    .ls_ret_data       (128'd0),
    .ring_in           (1'b0),
    .ring_out          (),
    .ring_shift        (1'b0),
    .ring_capture      (1'b0),
    .ring_update       (1'b0),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("scan shift: +stimulus, +expected and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $error("scan shift: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(expected_file, expected, 0, cycles - 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    // Both clocks run in phase at the shift period of 10 ns. Inputs change 4 ns ahead of the rising edge and
    // outputs are read 2 ns after it, so no edge meets a change of the data.
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      clk = 1'b1;
      ring_clk = 1'b1;
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            else
              mismatches[chain]++;
            if (mismatches[chain] + unknown[chain] <= 3)
              $display("scan shift: chain %0d cycle %0d reads %b, expected %b", chain, cycle, scan_out[chain],
                       expected[cycle][chain]);
          end
        end
      end
      #2;
      clk = 1'b0;
      ring_clk = 1'b0;
      #2;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d checked %0d mismatched %0d unknown %0d", chain, checked[chain], mismatches[chain],
               unknown[chain]);
      if (checked[chain] == 0 || mismatches[chain] != 0 || unknown[chain] != 0)
        $error("scan shift: chain %0d fails", chain);
    end
    $finish;
  end

endmodule
