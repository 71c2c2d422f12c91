// Protocol and reset checks on every port of the block
module interface_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,

  input  logic         fe_inst_valid,
  input  logic [7:0]   fe_inst_ready,
  input  logic [2:0]   fe_inst_warp,
  input  logic         fe_launch_valid,
  input  logic [7:0]   fe_launch_ready,
  input  logic [2:0]   fe_launch_warp,
  input  logic         fe_done_valid,
  input  logic         fe_done_ready,
  input  logic [2:0]   fe_done_warp,
  input  logic         fe_redirect_valid,
  input  logic         fe_redirect_ready,
  input  logic [2:0]   fe_redirect_warp,
  input  logic [15:0]  fe_redirect_pc,
  input  logic         ls_req_valid,
  input  logic         ls_req_ready,
  input  logic         ls_req_store,
  input  logic [2:0]   ls_req_tag,
  input  logic [2:0]   ls_req_warp,
  input  logic [2:0]   ls_req_row,
  input  logic [3:0]   ls_req_mask,
  input  logic [127:0] ls_req_addr,
  input  logic [127:0] ls_req_data,
  input  logic         ls_ret_valid,
  input  logic         ls_ret_ready,
  input  logic [2:0]   ls_ret_tag,
  input  logic [2:0]   ls_ret_row,

  // bench state
  input  logic [7:0]   running,
  input  logic [7:0]   memory_sent,
  input  logic [7:0]   enables,
  input  realtime      enables_settle_time,
  input  logic         idle_window,
  input  logic         quiet_window,
  input  logic [7:0]   east_edge,
  output int           landing_checks
);
  timeunit 1ns;
  timeprecision 1ps;

  // fe_done_valid rises at the second edge after the last request row's transfer, so it is seen at the third.
  localparam int DONE_DELAY = 3;

  // reset tracking, in samples at the rising edge of clk
  int          low_samples;
  int          last_low_samples;
  int          high_samples;
  int          idle_samples [0:7];
  logic        was_active;

  // previous sample of each block output interface
  logic        done_waiting;
  logic [2:0]  done_warp;
  logic        redirect_waiting;
  logic [2:0]  redirect_warp;
  logic [15:0] redirect_pc;
  logic        request_waiting;
  logic [269:0] request_payload;

  // loads seen on the request port and not yet returned, indexed by {tag, row}
  logic        load_open [0:63];
  logic [2:0]  load_warp [0:7];
  logic        previous_was_load;
  logic [2:0]  previous_tag;
  logic [2:0]  previous_warp;
  logic [2:0]  previous_row;

  // last request row of each warp, and the last cycle in which a completion waited on the front end
  logic [31:0] request_cycle [0:7];
  logic [31:0] done_blocked_cycle;
  logic        done_offered;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d (%0.3f ns): protocol: %s", cycle, $realtime, message);
    $finish;
  endtask

  task automatic show_outputs();
    $display("fe_inst_ready %02x fe_launch_ready %02x fe_done_valid %0d fe_redirect_valid %0d", fe_inst_ready,
             fe_launch_ready, fe_done_valid, fe_redirect_valid);
    $display("ls_req_valid %0d ls_ret_ready %0d", ls_req_valid, ls_ret_ready);
  endtask

  initial begin
    low_samples = 0;
    last_low_samples = 0;
    high_samples = 0;
    was_active = 1'b0;
    done_waiting = 1'b0;
    redirect_waiting = 1'b0;
    request_waiting = 1'b0;
    previous_was_load = 1'b0;
    done_blocked_cycle = '0;
    done_offered = 1'b0;
    landing_checks = 0;
    for (int w = 0; w < 8; w++) begin
      idle_samples[w] = 0;
      request_cycle[w] = '0;
    end
    for (int i = 0; i < 64; i++)
      load_open[i] = 1'b0;
  end

  always @(posedge clk) begin
    logic        in_reset;
    logic        active;
    logic        settled;
    logic [5:0]  slot;
    logic        continues;
    logic [269:0] payload;

    if (!rst_n) begin
      low_samples++;
      high_samples = 0;
    end else begin
      if (low_samples != 0)
        last_low_samples = low_samples;
      low_samples = 0;
      if (high_samples < 1000000)
        high_samples++;
    end

    // The synchronized reset acts two or three edges after rst_n changes, and the outputs leave flops,
    // so from the fifth sample after the fall to the third after the rise every valid and ready is low.
    in_reset = low_samples >= 5 || (high_samples >= 1 && high_samples <= 3 && last_low_samples >= 4);
    active = rst_n && high_samples >= 6;
    if (in_reset && (fe_inst_ready != 0 || fe_launch_ready != 0 || fe_done_valid || fe_redirect_valid ||
                     ls_req_valid || ls_ret_ready)) begin
      show_outputs();
      fail("a valid or ready output is high while the core is in reset");
    end
    if (rst_n && high_samples == 6 && !ls_ret_ready)
      fail("ls_ret_ready did not rise within five clk edges after rst_n rose");

    // valid held with its payload until the transfer
    // the tag of a store and the data of a load are don't care
    payload = {ls_req_store, ls_req_store ? 3'd0 : ls_req_tag, ls_req_warp, ls_req_row, ls_req_mask, ls_req_addr,
               ls_req_store ? ls_req_data : 128'd0};
    if (active && was_active) begin
      if (done_waiting && (!fe_done_valid || fe_done_warp != done_warp))
        fail($sformatf("fe_done for warp %0d withdrawn or changed before its transfer", done_warp));
      if (redirect_waiting && (!fe_redirect_valid || fe_redirect_warp != redirect_warp ||
                               fe_redirect_pc != redirect_pc))
        fail($sformatf("fe_redirect for warp %0d to pc %0d withdrawn or changed before its transfer",
                       redirect_warp, redirect_pc));
      if (request_waiting && (!ls_req_valid || payload != request_payload))
        fail($sformatf("ls_req row %0d of warp %0d withdrawn or changed before its transfer",
                       request_payload[262:260], request_payload[265:263]));
    end
    done_waiting = fe_done_valid && !fe_done_ready;
    done_warp = fe_done_warp;
    redirect_waiting = fe_redirect_valid && !fe_redirect_ready;
    redirect_warp = fe_redirect_warp;
    redirect_pc = fe_redirect_pc;
    request_waiting = ls_req_valid && !ls_req_ready;
    request_payload = payload;
    was_active = active;

    if (rst_n && ls_req_valid && ls_req_mask == 4'b0000)
      fail($sformatf("ls_req row %0d of warp %0d has an empty mask", ls_req_row, ls_req_warp));

    // per-warp ready bits against the front end's view and the ring configuration
    settled = $realtime >= enables_settle_time;
    for (int w = 0; w < 8; w++) begin
      if (running[w])
        idle_samples[w] = 0;
      else if (idle_samples[w] < 1000000)
        idle_samples[w]++;
      if (active) begin
        if (running[w] && fe_launch_ready[w])
          fail($sformatf("fe_launch_ready[%0d] high while warp %0d is running", w, w));
        if (settled && !enables[w] && fe_launch_ready[w])
          fail($sformatf("fe_launch_ready[%0d] high while warp %0d is disabled", w, w));
        if (settled && enables[w] && !running[w] && idle_samples[w] >= 4 && !fe_launch_ready[w])
          fail($sformatf("fe_launch_ready[%0d] low while warp %0d is idle and enabled", w, w));
        if (!running[w] && idle_samples[w] >= 2 && fe_inst_ready[w])
          fail($sformatf("fe_inst_ready[%0d] high while warp %0d is not running", w, w));
      end
    end

    // load rows and their returns
    if (!rst_n) begin
      for (int i = 0; i < 64; i++)
        load_open[i] = 1'b0;
      previous_was_load = 1'b0;
    end else begin
      // A warp completes only after its load returns are written, so none may still be outstanding.
      // The completion also waits for the warp's store rows, so none may still wait at the east edge.
      if (active && fe_done_valid && ls_req_valid && ls_req_warp == fe_done_warp)
        fail($sformatf("completion of warp %0d offered while its request row %0d waits", fe_done_warp,
                       ls_req_row));
      if (fe_done_valid && fe_done_ready)
        for (int i = 0; i < 64; i++)
          if (load_open[i] && load_warp[i / 8] == fe_done_warp)
            fail($sformatf("warp %0d completed with load tag %0d row %0d not yet returned", fe_done_warp, i / 8,
                           i % 8));
      if (ls_ret_valid && ls_ret_ready) begin
        slot = {ls_ret_tag, ls_ret_row};
        if (!load_open[slot])
          fail($sformatf("load return with tag %0d row %0d matches no outstanding load row", ls_ret_tag,
                         ls_ret_row));
        load_open[slot] = 1'b0;
      end
      // The case marks a launch in east_edge when its last work to land is a request row. Unless an
      // earlier completion waited on the front end since then, the completion is seen by the third
      // edge after that row's transfer.
      if (fe_done_valid && !done_offered && east_edge[fe_done_warp] &&
          done_blocked_cycle < request_cycle[fe_done_warp]) begin
        if (cycle - request_cycle[fe_done_warp] > 32'(DONE_DELAY))
          fail($sformatf("completion of warp %0d offered %0d cycles after its last request row, the bound is %0d",
                         fe_done_warp, cycle - request_cycle[fe_done_warp], DONE_DELAY));
        landing_checks++;
      end
      if (fe_done_valid && !fe_done_ready)
        done_blocked_cycle = cycle;
      done_offered = fe_done_valid && !fe_done_ready;
      if (ls_req_valid && ls_req_ready)
        request_cycle[ls_req_warp] = cycle;

      if (ls_req_valid && ls_req_ready) begin
        if (active && !running[ls_req_warp])
          fail($sformatf("request of warp %0d, which is not running", ls_req_warp));
        if (active && !memory_sent[ls_req_warp])
          fail($sformatf("request of warp %0d before a LD or ST of its launch was delivered", ls_req_warp));
        if (!ls_req_store) begin
          slot = {ls_req_tag, ls_req_row};
          continues = previous_was_load && previous_tag == ls_req_tag && previous_warp == ls_req_warp &&
                      ls_req_row > previous_row;
          if (!continues)
            for (int r = 0; r < 8; r++)
              if (load_open[{ls_req_tag, 3'(r)}])
                fail($sformatf("load row %0d of warp %0d: rows out of order, or tag %0d reused before row %0d returned",
                               ls_req_row, ls_req_warp, ls_req_tag, r));
          load_open[slot] = 1'b1;
          load_warp[ls_req_tag] = ls_req_warp;
        end
        previous_was_load = !ls_req_store;
        previous_tag = ls_req_tag;
        previous_warp = ls_req_warp;
        previous_row = ls_req_row;
      end
    end

    // idle run: nothing may start while every warp is disabled
    if (idle_window && (fe_launch_ready != 0 || fe_inst_ready != 0 || fe_done_valid || fe_redirect_valid ||
                        ls_req_valid)) begin
      show_outputs();
      fail("a ready or valid output rose while every warp is disabled and idle");
    end

    // ring reset run: once the work in flight has landed, a disabled block transfers nothing
    if (quiet_window) begin
      if (fe_inst_valid && fe_inst_ready[fe_inst_warp])
        fail($sformatf("instruction for warp %0d accepted while every warp is disabled", fe_inst_warp));
      if (fe_launch_valid && fe_launch_ready[fe_launch_warp])
        fail($sformatf("launch of warp %0d accepted while every warp is disabled", fe_launch_warp));
      if (fe_done_valid && fe_done_ready)
        fail($sformatf("completion of warp %0d while every warp is disabled", fe_done_warp));
      if (fe_redirect_valid && fe_redirect_ready)
        fail($sformatf("redirect of warp %0d while every warp is disabled", fe_redirect_warp));
      if (ls_req_valid && ls_req_ready)
        fail($sformatf("request of warp %0d while every warp is disabled", ls_req_warp));
    end
  end

endmodule
