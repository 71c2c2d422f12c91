// Four-state check: no control output of the core is unknown once both resets have acted
module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam int PROGRAM_LENGTH = 10;
  localparam int RUN_LIMIT = 20000;
  localparam int RETURN_DEPTH = 64;
  localparam int REPORT_LIMIT = 10;

  // opcodes
  localparam logic [5:0] FFMA = 6'h00;
  localparam logic [5:0] IADD = 6'h08;
  localparam logic [5:0] SLT  = 6'h12;
  localparam logic [5:0] LD   = 6'h20;
  localparam logic [5:0] ST   = 6'h21;
  localparam logic [5:0] BRA  = 6'h30;
  localparam logic [5:0] SYNC = 6'h31;
  localparam logic [5:0] EXIT = 6'h32;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in;
  logic         ring_out;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         fe_inst_valid;
  logic [7:0]   fe_inst_ready;
  logic [2:0]   fe_inst_warp;
  logic [63:0]  fe_inst_op;
  logic         fe_launch_valid;
  logic [7:0]   fe_launch_ready;
  logic [2:0]   fe_launch_warp;
  logic [15:0]  fe_launch_pc;
  logic [31:0]  fe_launch_mask;
  logic         fe_done_valid;
  logic         fe_done_ready;
  logic [2:0]   fe_done_warp;
  logic         fe_redirect_valid;
  logic         fe_redirect_ready;
  logic [2:0]   fe_redirect_warp;
  logic [15:0]  fe_redirect_pc;
  logic         ls_req_valid;
  logic         ls_req_ready;
  logic         ls_req_store;
  logic [2:0]   ls_req_tag;
  logic [2:0]   ls_req_warp;
  logic [2:0]   ls_req_row;
  logic [3:0]   ls_req_mask;
  logic [127:0] ls_req_addr;
  logic [127:0] ls_req_data;
  logic         ls_ret_valid;
  logic         ls_ret_ready;
  logic [2:0]   ls_ret_tag;
  logic [2:0]   ls_ret_row;
  logic [127:0] ls_ret_data;

  ossa_simt dut (.*);

  // clocks, unrelated in phase
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------------------------
  // Control outputs, sampled in the middle of every core cycle

  // Valids and readys are checked from the point where both resets have acted, since the core holds them
  // low in reset. The warp numbers and the store flag are checked from the end of reset.
  logic [19:0] handshakes;
  logic [6:0]  payloads;
  logic        checking_handshakes;
  logic        checking_payloads;
  int          checked_cycles;
  int          unknown_cycles;

  assign handshakes = {fe_inst_ready, fe_launch_ready, fe_done_valid, fe_redirect_valid, ls_req_valid,
                       ls_ret_ready};
  assign payloads = {fe_done_warp, fe_redirect_warp, ls_req_store};

  always @(negedge clk) begin
    if (checking_handshakes) begin
      checked_cycles++;
      if ($isunknown(handshakes) || (checking_payloads && $isunknown(payloads))) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $write("four-state: unknown control output at %0.3f ns: fe_inst_ready %b fe_launch_ready %b ", $realtime,
                 fe_inst_ready, fe_launch_ready);
          $write("fe_done_valid %b fe_done_warp %b fe_redirect_valid %b fe_redirect_warp %b ", fe_done_valid,
                 fe_done_warp, fe_redirect_valid, fe_redirect_warp);
          $display("ls_req_valid %b ls_req_store %b ls_ret_ready %b", ls_req_valid, ls_req_store, ls_ret_ready);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Program: a load, a divergent branch with both paths, a store and the exit

  function automatic logic [63:0] operation(input logic [5:0] opcode, input logic [15:0] pc, input logic [4:0] dst,
                                            input logic [4:0] src_a, input logic [4:0] src_b,
                                            input logic [4:0] src_c, input logic [1:0] b_mode,
                                            input logic [15:0] imm);
    return {opcode, pc, dst, src_a, src_b, src_c, b_mode, 4'b0000, imm};
  endfunction

  function automatic logic [63:0] branch(input logic [5:0] opcode, input logic [15:0] pc, input logic [4:0] src_a,
                                         input logic [15:0] target, input logic [15:0] reconverge);
    return {opcode, pc, 5'd0, src_a, target, reconverge};
  endfunction

  // The load returns 4 in every word, so r2 = 7 + thread and threads 0 to 4 take the branch.
  function automatic logic [63:0] program_word(input logic [15:0] pc);
    case (pc)
      16'd0:   return operation(LD, pc, 5'd1, 5'd0, 5'd0, 5'd0, 2'd0, 16'd0);
      16'd1:   return operation(IADD, pc, 5'd2, 5'd1, 5'd0, 5'd0, 2'd2, 16'd3);
      16'd2:   return operation(SLT, pc, 5'd3, 5'd2, 5'd0, 5'd0, 2'd1, 16'd12);
      16'd3:   return branch(BRA, pc, 5'd3, 16'd6, 16'd8);
      16'd4:   return operation(IADD, pc, 5'd4, 5'd2, 5'd0, 5'd0, 2'd1, 16'd1);
      16'd5:   return branch(SYNC, pc, 5'd0, 16'd0, 16'd8);
      16'd6:   return operation(FFMA, pc, 5'd4, 5'd2, 5'd2, 5'd2, 2'd0, 16'd0);
      16'd7:   return branch(SYNC, pc, 5'd0, 16'd0, 16'd8);
      16'd8:   return operation(ST, pc, 5'd0, 5'd1, 5'd4, 5'd0, 2'd0, 16'd0);
      default: return branch(EXIT, pc, 5'd0, 16'd0, 16'd0);
    endcase
  endfunction

  function automatic logic ends_fetch(input logic [63:0] op);
    return op[63:58] == BRA || op[63:58] == SYNC || op[63:58] == EXIT;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Front end: delivers each running warp's instructions and follows its redirects

  logic [15:0] warp_pc [8];
  logic [7:0]  warp_running;
  logic [7:0]  warp_held;
  int          completions;
  logic        front_enable;

  always @(posedge clk) begin
    if (!rst_n || !front_enable) begin
      fe_inst_valid <= 1'b0;
      warp_running <= '0;
      warp_held <= '0;
    end else begin
      if (fe_redirect_valid && fe_redirect_ready) begin
        if ($isunknown(fe_redirect_pc) || $isunknown(fe_redirect_warp)) begin
          $error("four-state: redirect with unknown warp or PC at %0.3f ns, the program cannot go on", $realtime);
        end else begin
          warp_pc[fe_redirect_warp] <= fe_redirect_pc;
          warp_held[fe_redirect_warp] <= 1'b0;
        end
      end
      if (fe_done_valid && fe_done_ready && !$isunknown(fe_done_warp)) begin
        warp_running[fe_done_warp] <= 1'b0;
        warp_held[fe_done_warp] <= 1'b0;
        completions <= completions + 1;
      end
      if (fe_launch_valid && fe_launch_ready[fe_launch_warp]) begin
        warp_running[fe_launch_warp] <= 1'b1;
        warp_held[fe_launch_warp] <= 1'b0;
        warp_pc[fe_launch_warp] <= fe_launch_pc;
      end
      if (fe_inst_valid && fe_inst_ready[fe_inst_warp] === 1'b1) begin
        fe_inst_valid <= 1'b0;
        warp_pc[fe_inst_warp] <= warp_pc[fe_inst_warp] + 16'd1;
        if (ends_fetch(fe_inst_op))
          warp_held[fe_inst_warp] <= 1'b1;
      end else if (!fe_inst_valid) begin
        for (int warp = 0; warp < 8; warp++) begin
          if (!fe_inst_valid && warp_running[warp] && !warp_held[warp] && warp_pc[warp] < PROGRAM_LENGTH) begin
            fe_inst_valid <= 1'b1;
            fe_inst_warp <= 3'(warp);
            fe_inst_op <= program_word(warp_pc[warp]);
            break;
          end
        end
      end
    end
  end

  // launches wait for their ready bit
  task automatic launch(input logic [2:0] warp, input logic [31:0] mask);
    int waited;
    waited = 0;
    @(posedge clk);
    fe_launch_valid <= 1'b1;
    fe_launch_warp <= warp;
    fe_launch_pc <= 16'd0;
    fe_launch_mask <= mask;
    do begin
      @(posedge clk);
      waited++;
      if (waited > RUN_LIMIT) begin
        $error("four-state: the launch of warp %0d was not taken", warp);
        $finish;
      end
    end while (fe_launch_ready[warp] !== 1'b1);
    fe_launch_valid <= 1'b0;
  endtask

  task automatic wait_completions(input int count);
    int waited;
    waited = 0;
    while (completions < count) begin
      @(posedge clk);
      waited++;
      if (waited > RUN_LIMIT) begin
        $error("four-state: %0d of %0d completions after %0d cycles", completions, count, RUN_LIMIT);
        $finish;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Load-store unit: takes every request and returns each load row a few cycles later with 4 in every word

  logic [5:0]  return_tag_row [RETURN_DEPTH];
  int          return_due [RETURN_DEPTH];
  int          return_count;
  int          cycle;

  assign ls_req_ready = rst_n;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // outstanding returns are dropped before the core leaves reset
      return_count = 0;
      ls_ret_valid <= 1'b0;
    end else begin
      if (ls_ret_valid && ls_ret_ready === 1'b1) begin
        for (int entry = 1; entry < return_count; entry++) begin
          return_tag_row[entry - 1] = return_tag_row[entry];
          return_due[entry - 1] = return_due[entry];
        end
        return_count--;
      end
      if (ls_req_valid === 1'b1 && ls_req_store === 1'b0) begin
        if (return_count == RETURN_DEPTH) begin
          $error("four-state: more than %0d load rows outstanding", RETURN_DEPTH);
        end else begin
          return_tag_row[return_count] = {ls_req_tag, ls_req_row};
          return_due[return_count] = cycle + 6 + (return_count % 5);
          return_count++;
        end
      end
      ls_ret_valid <= return_count > 0 && return_due[0] <= cycle;
      {ls_ret_tag, ls_ret_row} <= return_tag_row[0];
      ls_ret_data <= {4{32'd4}};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Register ring: shift the enables in, position 0 first, then update

  task automatic write_enables(input logic [7:0] enables);
    logic [79:0] pattern;
    pattern = {72'd0, enables};
    for (int bit_index = 0; bit_index < 80; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = pattern[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (3) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scenario

  initial begin
    checking_handshakes = 1'b0;
    checking_payloads = 1'b0;
    checked_cycles = 0;
    unknown_cycles = 0;
    completions = 0;
    return_count = 0;
    cycle = 0;
    front_enable = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fe_inst_valid = 1'b0;
    fe_inst_warp = '0;
    fe_inst_op = '0;
    fe_launch_valid = 1'b0;
    fe_launch_warp = '0;
    fe_launch_pc = '0;
    fe_launch_mask = '0;
    fe_done_ready = 1'b1;
    fe_redirect_ready = 1'b1;
    ls_ret_valid = 1'b0;
    ls_ret_tag = '0;
    ls_ret_row = '0;
    ls_ret_data = '0;

    // Both resets have acted once each synchronizer has seen four edges, and the cleared enables have
    // crossed into the core four edges after that.
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    checking_handshakes = 1'b1;
    $display("four-state: valids and readys checked from %0.3f ns", $realtime);
    repeat (4) @(posedge ring_clk);
    #1.7 ring_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    #0.4 rst_n = 1'b1;
    checking_payloads = 1'b1;
    $display("four-state: every control output checked from %0.3f ns", $realtime);
    front_enable = 1'b1;

    // two warps, one with partial and empty rows
    repeat (5) @(posedge ring_clk);
    write_enables(8'hFF);
    launch(3'd0, 32'h00F0_FF3F);
    launch(3'd1, 32'hFFFF_FFFF);
    wait_completions(2);
    $display("four-state: warps 0 and 1 completed at %0.3f ns", $realtime);

    // core reset alone in mid-traffic
    launch(3'd2, 32'h0000_FFFF);
    repeat (20) @(posedge clk);
    #0.3 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.5 rst_n = 1'b1;
    completions = 0;
    launch(3'd2, 32'h0000_FFFF);
    wait_completions(1);
    $display("four-state: warp 2 completed after the core reset at %0.3f ns", $realtime);

    // ring reset alone, then the enables again
    launch(3'd3, 32'h5555_5555);
    repeat (10) @(posedge clk);
    #2.1 ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #3.3 ring_rst_n = 1'b1;
    repeat (5) @(posedge ring_clk);
    write_enables(8'hFF);
    wait_completions(2);
    $display("four-state: warp 3 completed after the ring reset at %0.3f ns", $realtime);

    repeat (20) @(posedge clk);
    $display("FOUR-STATE checked %0d cycles, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles != 0)
      $error("four-state: a control output was unknown in %0d cycles", unknown_cycles);
    $finish;
  end

endmodule
