// Shader core front end as seen by the testbench
module front_end_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  input  logic [31:0]  seed,
  input  logic         launch_enable,
  input  int           stall_percent,
  input  int           gap_percent,
  input  logic         random_order,
  input  logic         gather,
  input  logic         directed_go,

  output logic         fe_inst_valid,
  input  logic [7:0]   fe_inst_ready,
  output logic [2:0]   fe_inst_warp,
  output logic [63:0]  fe_inst_op,

  output logic         fe_launch_valid,
  input  logic [7:0]   fe_launch_ready,
  output logic [2:0]   fe_launch_warp,
  output logic [15:0]  fe_launch_pc,
  output logic [31:0]  fe_launch_mask,

  input  logic         fe_done_valid,
  output logic         fe_done_ready,
  input  logic [2:0]   fe_done_warp,

  input  logic         fe_redirect_valid,
  output logic         fe_redirect_ready,
  input  logic [2:0]   fe_redirect_warp,
  input  logic [15:0]  fe_redirect_pc,

  output logic [7:0]   running,
  output logic [7:0]   holding,
  output logic [7:0]   memory_sent,
  output int           launch_count,
  output int           launches_made,
  output int           completions,
  output int           delivered,
  output logic [31:0]  first_inst_cycle,
  output logic [31:0]  last_done_cycle,
  output logic [31:0]  launch_cycle [0:1],
  output logic [2:0]   launch_warp [0:1],
  output realtime      first_inst_time,
  output realtime      last_done_time,
  output realtime      full_time,
  output realtime      tail_time,
  output logic [7:0]   east_edge,
  output logic         request_hold,
  output int           script_launches,
  output logic         script_done
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] OP_LD   = 6'h20;
  localparam logic [5:0] OP_ST   = 6'h21;
  localparam logic [5:0] OP_BRA  = 6'h30;
  localparam logic [5:0] OP_SYNC = 6'h31;
  localparam logic [5:0] OP_EXIT = 6'h32;
  localparam int DONE_GATHER = 200;
  localparam int REDIRECT_GATHER = 40;

  // commands of directed.hex, bits 63:56
  localparam logic [7:0] STEP_LAUNCH  = 8'h01;
  localparam logic [7:0] STEP_SEND    = 8'h02;
  localparam logic [7:0] STEP_ARRIVE  = 8'h03;
  localparam logic [7:0] STEP_WAIT    = 8'h04;
  localparam logic [7:0] STEP_HOLD    = 8'h05;
  localparam logic [7:0] STEP_DRAIN   = 8'h06;
  localparam logic [7:0] STEP_REQUEST = 8'h10;
  localparam logic [7:0] STEP_MARK    = 8'h11;

  logic [63:0] program_words [0:4095];
  logic [63:0] launch_words [0:255];
  logic [63:0] script_words [0:255];
  logic        east_launch [0:255];
  int          launch_order [0:255];
  int          launches_per_warp [0:7];
  int          distinct_warps;

  logic [15:0] pc [0:7];
  logic [5:0]  hold_opcode [0:7];
  int          launches_left [0:7];
  logic [7:0]  run_state;
  logic [7:0]  hold_state;
  logic [7:0]  memory_state;
  logic        done_open;
  logic        redirect_open;
  int          done_wait;
  int          redirect_wait;
  logic        inst_presented;
  logic        launch_presented;
  int          next_launch;
  int          round_robin;
  logic        first_inst_seen;
  logic        full_seen;
  logic        tail_seen;
  logic [31:0] random_state;

  // directed part
  logic        directed_active;
  logic        script_launch;
  int          script_index;
  int          script_wait;
  logic [15:0] stop_pc [0:7];
  logic [7:0]  east_state;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d (%0.3f ns): front end: %s", cycle, $realtime, message);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int count_ones(input logic [7:0] bits);
    int total = 0;
    for (int i = 0; i < 8; i++)
      total += int'(bits[i]);
    return total;
  endfunction

  function automatic string opcode_name(input logic [5:0] opcode);
    case (opcode)
      OP_BRA:  return "BRA";
      OP_SYNC: return "SYNC";
      OP_EXIT: return "EXIT";
      default: return $sformatf("opcode 0x%02x", opcode);
    endcase
  endfunction

  // case files
  initial begin
    string test_name;
    string folder;
    int    file;
    int    slot;
    int    first_five;
    int    first_six;

    for (int i = 0; i < 4096; i++)
      program_words[i] = '0;
    for (int i = 0; i < 256; i++)
      launch_words[i] = '1;
    for (int w = 0; w < 8; w++)
      launches_per_warp[w] = 0;
    launch_count = 0;
    distinct_warps = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", test_name, "/"};
    file = $fopen({folder, "program.hex"}, "r");
    if (file == 0)
      fail({"cannot read ", folder, "program.hex"});
    $fclose(file);
    file = $fopen({folder, "launch.hex"}, "r");
    if (file == 0)
      fail({"cannot read ", folder, "launch.hex"});
    $fclose(file);
    $readmemh({folder, "program.hex"}, program_words);
    $readmemh({folder, "launch.hex"}, launch_words);

    // The directed part is optional. Its launches are the last ones of launch.hex.
    for (int i = 0; i < 256; i++) begin
      script_words[i] = '1;
      east_launch[i] = 1'b0;
    end
    script_launches = 0;
    file = $fopen({folder, "directed.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "directed.hex"}, script_words);
      for (int i = 0; i < 256 && script_words[i] != '1; i++) begin
        if (script_words[i][63:56] == STEP_LAUNCH)
          script_launches++;
        if (script_words[i][63:56] == STEP_MARK)
          east_launch[script_words[i][7:0]] = 1'b1;
      end
    end

    while (launch_count < 255 && launch_words[launch_count] != '1) begin
      if (launch_words[launch_count][31:0] == '0)
        fail($sformatf("launch %0d in launch.hex has an empty mask", launch_count));
      launches_per_warp[launch_words[launch_count][50:48]]++;
      launch_count++;
    end
    if (launch_count == 0)
      fail("launch.hex holds no launch");
    if (script_launches > launch_count)
      fail("directed.hex makes more launches than launch.hex holds");
    for (int w = 0; w < 8; w++)
      if (launches_per_warp[w] != 0)
        distinct_warps++;

    for (int i = 0; i < launch_count; i++)
      launch_order[i] = i;

    // The launch run offers the first warp 5 launch first and the first warp 6 launch right behind
    // it, and keeps every other launch in file order.
    if (test_name == "launch") begin
      first_five = -1;
      first_six = -1;
      for (int i = 0; i < launch_count; i++) begin
        if (first_five < 0 && launch_words[i][50:48] == 3'd5)
          first_five = i;
        if (first_six < 0 && launch_words[i][50:48] == 3'd6)
          first_six = i;
      end
      if (first_five < 0 || first_six < 0)
        fail("the launch case needs a launch of warp 5 and one of warp 6");
      launch_order[0] = first_five;
      launch_order[1] = first_six;
      slot = 2;
      for (int i = 0; i < launch_count; i++)
        if (i != first_five && i != first_six) begin
          launch_order[slot] = i;
          slot++;
        end
    end
  end

  initial begin
    run_state = '0;
    hold_state = '0;
    memory_state = '0;
    done_open = 1'b0;
    redirect_open = 1'b0;
    done_wait = 0;
    redirect_wait = 0;
    inst_presented = 1'b0;
    launch_presented = 1'b0;
    next_launch = 0;
    round_robin = 0;
    random_state = 32'h1;
    directed_active = 1'b0;
    script_launch = 1'b0;
    script_index = 0;
    script_wait = 0;
    east_state = '0;
    east_edge = '0;
    request_hold = 1'b0;
    script_done = 1'b0;
    fe_inst_valid = 1'b0;
    fe_inst_warp = '0;
    fe_inst_op = '0;
    fe_launch_valid = 1'b0;
    fe_launch_warp = '0;
    fe_launch_pc = '0;
    fe_launch_mask = '0;
    fe_done_ready = 1'b0;
    fe_redirect_ready = 1'b0;
    running = '0;
    holding = '0;
    memory_sent = '0;
    launches_made = 0;
    completions = 0;
    delivered = 0;
  end

  always @(posedge clk) begin
    logic [2:0]  warp;
    logic [7:0]  just_sent;
    logic [7:0]  eligible;
    logic [63:0] word;
    logic        arrived;
    int          choice;
    int          candidates;

    if (!rst_n) begin
      // Core reset: everything in flight is void, and the launch list starts again.
      run_state = '0;
      hold_state = '0;
      memory_state = '0;
      done_open = 1'b0;
      redirect_open = 1'b0;
      done_wait = 0;
      redirect_wait = 0;
      inst_presented = 1'b0;
      launch_presented = 1'b0;
      script_launch = 1'b0;
      east_state = '0;
      next_launch = 0;
      round_robin = 0;
      first_inst_seen = 1'b0;
      full_seen = 1'b0;
      tail_seen = 1'b0;
      random_state = seed ^ 32'h5EED_F00D;
      if (random_state == 0)
        random_state = 32'h1;
      for (int w = 0; w < 8; w++) begin
        pc[w] = '0;
        hold_opcode[w] = '0;
        launches_left[w] = launches_per_warp[w];
      end
      fe_inst_valid <= 1'b0;
      fe_launch_valid <= 1'b0;
      fe_done_ready <= 1'b0;
      fe_redirect_ready <= 1'b0;
      running <= '0;
      holding <= '0;
      memory_sent <= '0;
      east_edge <= '0;
      launches_made <= 0;
      completions <= 0;
      delivered <= 0;
      first_inst_cycle <= '0;
      last_done_cycle <= '0;
      launch_cycle[0] <= '0;
      launch_cycle[1] <= '0;
      launch_warp[0] <= '0;
      launch_warp[1] <= '0;
      first_inst_time <= 0.0;
      last_done_time <= 0.0;
      full_time <= 0.0;
      tail_time <= 0.0;
    end else begin
      just_sent = '0;

      // completions
      if (fe_done_valid && fe_done_ready) begin
        warp = fe_done_warp;
        if (!run_state[warp])
          fail($sformatf("completion for warp %0d, which is not running", warp));
        if (!hold_state[warp])
          fail($sformatf("completion for warp %0d, which the front end is not holding", warp));
        if (hold_opcode[warp] != OP_EXIT)
          fail($sformatf("completion for warp %0d after %s", warp, opcode_name(hold_opcode[warp])));
        run_state[warp] = 1'b0;
        hold_state[warp] = 1'b0;
        east_state[warp] = 1'b0;
        completions <= completions + 1;
        last_done_cycle <= cycle;
        last_done_time <= $realtime;
        if (!tail_seen && launches_left[warp] == 0) begin
          tail_seen = 1'b1;
          tail_time <= $realtime;
        end
      end

      // redirects
      if (fe_redirect_valid && fe_redirect_ready) begin
        warp = fe_redirect_warp;
        if (!run_state[warp])
          fail($sformatf("redirect for warp %0d, which is not running", warp));
        if (!hold_state[warp])
          fail($sformatf("redirect for warp %0d, which the front end is not holding", warp));
        if (hold_opcode[warp] != OP_BRA && hold_opcode[warp] != OP_SYNC && hold_opcode[warp] != OP_EXIT)
          fail($sformatf("redirect for warp %0d after %s", warp, opcode_name(hold_opcode[warp])));
        pc[warp] = fe_redirect_pc;
        hold_state[warp] = 1'b0;
      end

      // launches
      if (launch_presented && fe_launch_ready[fe_launch_warp]) begin
        warp = fe_launch_warp;
        if (run_state[warp])
          fail($sformatf("launch of warp %0d accepted while it is running", warp));
        run_state[warp] = 1'b1;
        hold_state[warp] = 1'b0;
        memory_state[warp] = 1'b0;
        pc[warp] = fe_launch_pc;
        east_state[warp] = east_launch[launch_order[next_launch]];
        launches_left[warp]--;
        if (next_launch < 2) begin
          launch_cycle[next_launch] <= cycle;
          launch_warp[next_launch] <= warp;
        end
        next_launch++;
        launches_made <= next_launch;
        if (script_launch) begin
          stop_pc[warp] = fe_launch_pc;
          script_launch = 1'b0;
          script_index++;
        end
        launch_presented = 1'b0;
        if (!full_seen && count_ones(run_state) == distinct_warps) begin
          full_seen = 1'b1;
          full_time <= $realtime;
        end
      end
      // Directed part: one step of directed.hex at a time, once the bench has started it.
      if (directed_go && !script_done && !launch_presented) begin
        word = script_words[script_index];
        directed_active = 1'b1;
        case (word[63:56])
          STEP_LAUNCH: begin
            if (next_launch >= launch_count || launch_words[launch_order[next_launch]][50:48] != word[50:48])
              fail($sformatf("directed.hex word %0d launches warp %0d, which is not the next launch of launch.hex",
                             script_index, word[50:48]));
            word = launch_words[launch_order[next_launch]];
            fe_launch_warp <= word[50:48];
            fe_launch_pc <= word[47:32];
            fe_launch_mask <= word[31:0];
            launch_presented = 1'b1;
            script_launch = 1'b1;
          end
          STEP_SEND: begin
            stop_pc[word[50:48]] = word[15:0];
            script_index++;
          end
          STEP_ARRIVE: begin
            arrived = !inst_presented;
            for (int w = 0; w < 8; w++)
              if (run_state[w] && !hold_state[w] && pc[w] < stop_pc[w])
                arrived = 1'b0;
            if (arrived)
              script_index++;
          end
          STEP_WAIT: begin
            if (script_wait >= int'(word[31:0])) begin
              script_wait = 0;
              script_index++;
            end else begin
              script_wait++;
            end
          end
          STEP_HOLD: begin
            request_hold <= word[0];
            script_index++;
          end
          STEP_DRAIN: begin
            if (run_state == '0)
              script_index++;
          end
          STEP_REQUEST, STEP_MARK: script_index++;
          default: begin
            if (word != '1)
              fail($sformatf("directed.hex word %0d holds the unknown command 0x%02x", script_index,
                             word[63:56]));
            script_done <= 1'b1;
          end
        endcase
        if (script_index > 255)
          fail("directed.hex has no end word");
      end
      if (!launch_presented && launch_enable && !directed_go && next_launch < launch_count - script_launches) begin
        word = launch_words[launch_order[next_launch]];
        fe_launch_warp <= word[50:48];
        fe_launch_pc <= word[47:32];
        fe_launch_mask <= word[31:0];
        launch_presented = 1'b1;
      end
      fe_launch_valid <= launch_presented;

      // instruction deliveries
      if (inst_presented && fe_inst_ready[fe_inst_warp]) begin
        warp = fe_inst_warp;
        just_sent[warp] = 1'b1;
        if (fe_inst_op[63:58] == OP_BRA || fe_inst_op[63:58] == OP_SYNC || fe_inst_op[63:58] == OP_EXIT) begin
          hold_state[warp] = 1'b1;
          hold_opcode[warp] = fe_inst_op[63:58];
        end
        if (fe_inst_op[63:58] == OP_LD || fe_inst_op[63:58] == OP_ST)
          memory_state[warp] = 1'b1;
        pc[warp] = pc[warp] + 16'd1;
        delivered <= delivered + 1;
        if (!first_inst_seen) begin
          first_inst_seen = 1'b1;
          first_inst_cycle <= cycle;
          first_inst_time <= $realtime;
        end
        inst_presented = 1'b0;
      end

      // Pick the next warp among those whose buffer had room at this edge. The random order also
      // offers warps whose ready bit is low, so some instructions wait for their ready.
      if (!inst_presented && !(gap_percent > 0 && int'(next_random() % 100) < gap_percent)) begin
        eligible = run_state & ~hold_state;
        if (!random_order)
          eligible &= fe_inst_ready & ~just_sent;
        if (directed_active)
          for (int w = 0; w < 8; w++)
            if (pc[w] >= stop_pc[w])
              eligible[w] = 1'b0;
        candidates = count_ones(eligible);
        if (candidates != 0) begin
          if (random_order) begin
            choice = int'(next_random() % candidates);
            for (int w = 0; w < 8; w++)
              if (eligible[w]) begin
                if (choice == 0)
                  warp = 3'(w);
                choice--;
              end
          end else begin
            for (int i = 8; i > 0; i--)
              if (eligible[(round_robin + i) % 8])
                warp = 3'((round_robin + i) % 8);
            round_robin = int'(warp);
          end
          if (pc[warp] > 16'd4095)
            fail($sformatf("warp %0d ran past the program, to pc %0d", warp, pc[warp]));
          word = program_words[pc[warp][11:0]];
          if (word[57:42] != pc[warp])
            fail($sformatf("warp %0d reached pc %0d, whose program word 0x%016x is not the instruction for that pc",
                           warp, pc[warp], word));
          fe_inst_warp <= warp;
          fe_inst_op <= word;
          inst_presented = 1'b1;
        end
      end
      fe_inst_valid <= inst_presented;

      // Gathering holds a completion for DONE_GATHER cycles, and a redirect until three warps wait on
      // the front end or for REDIRECT_GATHER cycles, and then takes offers until none is left. The
      // block's two-entry queues then fill, and drain with a push and a pop in one cycle.
      if (gather) begin
        if (!fe_done_valid) begin
          done_open = 1'b0;
          done_wait = 0;
        end else if (!done_open) begin
          done_wait++;
          done_open = done_wait >= DONE_GATHER;
        end
        if (!fe_redirect_valid) begin
          redirect_open = 1'b0;
          redirect_wait = 0;
        end else if (!redirect_open) begin
          redirect_wait++;
          redirect_open = count_ones(run_state & hold_state) >= 3 || redirect_wait >= REDIRECT_GATHER;
        end
        fe_done_ready <= done_open;
        fe_redirect_ready <= redirect_open;
      end else begin
        fe_done_ready <= int'(next_random() % 100) >= stall_percent;
        fe_redirect_ready <= int'(next_random() % 100) >= stall_percent;
      end

      // Other bench modules see the warp state as it was before each edge, like the block's outputs.
      running <= run_state;
      holding <= hold_state;
      memory_sent <= memory_state;
      east_edge <= east_state;
    end
  end

endmodule
