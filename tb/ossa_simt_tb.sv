// Top-level testbench of the Ossa-SIMT warp execution slice
module ossa_simt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IDLE_CYCLES = 2000;
  localparam int STALL_LIMIT = 5000;
  localparam int COMPLETION_LIMIT = 150000;
  localparam int SETTLE_LIMIT = 10000;
  localparam int QUIET_DELAY = 400;
  localparam int MID_TRAFFIC = 64;
  localparam int READ_INTERVAL = 2000;
  localparam int BUFFERED = 24;
  localparam int DIRECTED_QUIET = 100;
  localparam logic [7:0] STEP_REQUEST = 8'h10;

  // clocks, resets, ring, scan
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

  // front end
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

  // load-store unit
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

  // run settings
  string        test_name;
  string        case_folder;
  real          period_ns;
  logic [31:0]  seed;
  logic [31:0]  max_cycles;
  logic [31:0]  status_words [0:3];
  logic [31:0]  conflict_limit [0:0];
  int           request_stall;
  int           front_stall;
  int           delivery_gaps;
  logic         random_order;
  logic         gather;
  logic         hazard_holds;
  logic         directed_go;

  // run state
  logic [31:0]  cycle = '0;
  logic         launch_enable;
  logic         idle_window;
  logic         quiet_window;
  logic         finishing;
  logic         quiet_opened;
  int           stall_cycles = 0;
  int           completion_wait = 0;
  logic [31:0]  release_cycle;
  logic [31:0]  random_state;
  logic [31:0]  read_cycle;
  logic [31:0]  read_issued;
  logic [31:0]  read_conflicts;

  // bench modules' outputs
  logic [7:0]   running;
  logic [7:0]   holding;
  logic [7:0]   memory_sent;
  int           launch_count;
  int           launches_made;
  int           completions;
  int           delivered;
  logic [31:0]  first_inst_cycle;
  logic [31:0]  last_done_cycle;
  logic [31:0]  launch_cycle [0:1];
  logic [2:0]   launch_warp [0:1];
  realtime      first_inst_time;
  realtime      last_done_time;
  realtime      full_time;
  realtime      tail_time;
  int           outstanding;
  int           discarded;
  logic         store_held;
  logic         load_held;
  logic [7:0]   enables;
  realtime      enables_settle_time;
  int           updates;
  logic [7:0]   east_edge;
  logic         request_hold;
  int           script_launches;
  logic         script_done;
  int           landing_checks;

  // memory instructions that the directed part expects at the east edge, in order
  logic [63:0]  script_words [0:255];
  logic [2:0]   expected_warp [0:63];
  int           expected_rows [0:63];
  int           expected_gap [0:63];
  int           expected_count;
  int           request_entry;
  int           request_rows;
  logic [31:0]  entry_first_cycle;

  ossa_simt dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .fe_inst_valid     (fe_inst_valid),
    .fe_inst_ready     (fe_inst_ready),
    .fe_inst_warp      (fe_inst_warp),
    .fe_inst_op        (fe_inst_op),
    .fe_launch_valid   (fe_launch_valid),
    .fe_launch_ready   (fe_launch_ready),
    .fe_launch_warp    (fe_launch_warp),
    .fe_launch_pc      (fe_launch_pc),
    .fe_launch_mask    (fe_launch_mask),
    .fe_done_valid     (fe_done_valid),
    .fe_done_ready     (fe_done_ready),
    .fe_done_warp      (fe_done_warp),
    .fe_redirect_valid (fe_redirect_valid),
    .fe_redirect_ready (fe_redirect_ready),
    .fe_redirect_warp  (fe_redirect_warp),
    .fe_redirect_pc    (fe_redirect_pc),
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
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  front_end_model front_end (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .seed              (seed),
    .launch_enable     (launch_enable),
    .stall_percent     (front_stall),
    .gap_percent       (delivery_gaps),
    .random_order      (random_order),
    .gather            (gather),
    .directed_go       (directed_go),
    .fe_inst_valid     (fe_inst_valid),
    .fe_inst_ready     (fe_inst_ready),
    .fe_inst_warp      (fe_inst_warp),
    .fe_inst_op        (fe_inst_op),
    .fe_launch_valid   (fe_launch_valid),
    .fe_launch_ready   (fe_launch_ready),
    .fe_launch_warp    (fe_launch_warp),
    .fe_launch_pc      (fe_launch_pc),
    .fe_launch_mask    (fe_launch_mask),
    .fe_done_valid     (fe_done_valid),
    .fe_done_ready     (fe_done_ready),
    .fe_done_warp      (fe_done_warp),
    .fe_redirect_valid (fe_redirect_valid),
    .fe_redirect_ready (fe_redirect_ready),
    .fe_redirect_warp  (fe_redirect_warp),
    .fe_redirect_pc    (fe_redirect_pc),
    .running           (running),
    .holding           (holding),
    .memory_sent       (memory_sent),
    .launch_count      (launch_count),
    .launches_made     (launches_made),
    .completions       (completions),
    .delivered         (delivered),
    .first_inst_cycle  (first_inst_cycle),
    .last_done_cycle   (last_done_cycle),
    .launch_cycle      (launch_cycle),
    .launch_warp       (launch_warp),
    .first_inst_time   (first_inst_time),
    .last_done_time    (last_done_time),
    .full_time         (full_time),
    .tail_time         (tail_time),
    .east_edge         (east_edge),
    .request_hold      (request_hold),
    .script_launches   (script_launches),
    .script_done       (script_done)
  );

  load_store_model load_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .seed          (seed),
    .stall_percent (request_stall),
    .hazard_holds  (hazard_holds),
    .request_hold  (request_hold),
    .ls_req_valid  (ls_req_valid),
    .ls_req_ready  (ls_req_ready),
    .ls_req_store  (ls_req_store),
    .ls_req_tag    (ls_req_tag),
    .ls_req_warp   (ls_req_warp),
    .ls_req_row    (ls_req_row),
    .ls_req_mask   (ls_req_mask),
    .ls_req_addr   (ls_req_addr),
    .ls_req_data   (ls_req_data),
    .ls_ret_valid  (ls_ret_valid),
    .ls_ret_ready  (ls_ret_ready),
    .ls_ret_tag    (ls_ret_tag),
    .ls_ret_row    (ls_ret_row),
    .ls_ret_data   (ls_ret_data),
    .outstanding   (outstanding),
    .discarded     (discarded),
    .store_held    (store_held),
    .load_held     (load_held)
  );

  ring_master ring (
    .ring_clk            (ring_clk),
    .clk_period_ns       (period_ns),
    .seed                (seed),
    .ring_rst_n          (ring_rst_n),
    .ring_in             (ring_in),
    .ring_shift          (ring_shift),
    .ring_capture        (ring_capture),
    .ring_update         (ring_update),
    .ring_out            (ring_out),
    .enables             (enables),
    .enables_settle_time (enables_settle_time),
    .updates             (updates)
  );

  interface_monitor monitor (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cycle               (cycle),
    .fe_inst_valid       (fe_inst_valid),
    .fe_inst_ready       (fe_inst_ready),
    .fe_inst_warp        (fe_inst_warp),
    .fe_launch_valid     (fe_launch_valid),
    .fe_launch_ready     (fe_launch_ready),
    .fe_launch_warp      (fe_launch_warp),
    .fe_done_valid       (fe_done_valid),
    .fe_done_ready       (fe_done_ready),
    .fe_done_warp        (fe_done_warp),
    .fe_redirect_valid   (fe_redirect_valid),
    .fe_redirect_ready   (fe_redirect_ready),
    .fe_redirect_warp    (fe_redirect_warp),
    .fe_redirect_pc      (fe_redirect_pc),
    .ls_req_valid        (ls_req_valid),
    .ls_req_ready        (ls_req_ready),
    .ls_req_store        (ls_req_store),
    .ls_req_tag          (ls_req_tag),
    .ls_req_warp         (ls_req_warp),
    .ls_req_row          (ls_req_row),
    .ls_req_mask         (ls_req_mask),
    .ls_req_addr         (ls_req_addr),
    .ls_req_data         (ls_req_data),
    .ls_ret_valid        (ls_ret_valid),
    .ls_ret_ready        (ls_ret_ready),
    .ls_ret_tag          (ls_ret_tag),
    .ls_ret_row          (ls_ret_row),
    .running             (running),
    .memory_sent         (memory_sent),
    .enables             (enables),
    .enables_settle_time (enables_settle_time),
    .idle_window         (idle_window),
    .quiet_window        (quiet_window),
    .east_edge           (east_edge),
    .landing_checks      (landing_checks)
  );

  // $finish ends the run at the end of the time step, so the scenario must not go on to later checks.
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    $finish;
    wait (1'b0);
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [31:0] name_hash(input string name);
    logic [31:0] hash = 32'h811C_9DC5;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ 32'(name[i])) * 32'h0100_0193;
    return hash;
  endfunction

  // cycle count and watchdog
  always @(posedge clk) begin
    logic progress;

    cycle <= cycle + 1;
    progress = (fe_inst_valid && fe_inst_ready[fe_inst_warp]) ||
               (fe_launch_valid && fe_launch_ready[fe_launch_warp]) ||
               (fe_done_valid && fe_done_ready) || (fe_redirect_valid && fe_redirect_ready) ||
               (ls_req_valid && ls_req_ready) || (ls_ret_valid && ls_ret_ready);
    if (progress || !launch_enable || finishing || !rst_n ||
        (launches_made == launch_count && running == 8'h00))
      stall_cycles <= 0;
    else
      stall_cycles <= stall_cycles + 1;
    if ((fe_done_valid && fe_done_ready) || (fe_launch_valid && fe_launch_ready[fe_launch_warp]) ||
        !launch_enable || finishing || !rst_n)
      completion_wait <= 0;
    else
      completion_wait <= completion_wait + 1;
    if (completion_wait >= COMPLETION_LIMIT) begin
      $display("BENCH FAIL cycle %0d (%0.3f ns): watchdog: no launch or completion for %0d cycles", cycle,
               $realtime, COMPLETION_LIMIT);
      $display("launches %0d of %0d, completions %0d of %0d, running %02x, held %02x, instructions %0d",
               launches_made, launch_count, completions, status_words[1], running, holding, delivered);
      $finish;
    end
    if (stall_cycles >= STALL_LIMIT) begin
      $display("BENCH FAIL cycle %0d (%0.3f ns): watchdog: no transfer on any port for %0d cycles", cycle,
               $realtime, STALL_LIMIT);
      $display("launches %0d of %0d, completions %0d of %0d, running %02x, held %02x, load rows outstanding %0d",
               launches_made, launch_count, completions, status_words[1], running, holding, outstanding);
      $finish;
    end
    if (cycle >= max_cycles) begin
      $display("BENCH FAIL cycle %0d (%0.3f ns): watchdog: the run reached its limit of %0d cycles", cycle,
               $realtime, max_cycles);
      $finish;
    end
  end

  // Directed part: each memory instruction of directed.hex in turn, its warp on every row, and the
  // cycles from the first row of the one before where the case gives them.
  always @(posedge clk) begin
    if (directed_go && rst_n && ls_req_valid && ls_req_ready) begin
      if (request_entry >= expected_count)
        fail($sformatf("directed part: row %0d of warp %0d after the %0d memory instructions expected", ls_req_row,
                       ls_req_warp, expected_count));
      if (ls_req_warp != expected_warp[request_entry])
        fail($sformatf("directed part: memory instruction %0d at the east edge is warp %0d's, expected warp %0d's",
                       request_entry, ls_req_warp, expected_warp[request_entry]));
      if (request_rows == 0) begin
        if (request_entry > 0 && expected_gap[request_entry] != 0 &&
            cycle - entry_first_cycle != 32'(expected_gap[request_entry]))
          fail($sformatf("directed part: memory instruction %0d of warp %0d left %0d cycles after the one before, expected %0d",
                         request_entry, ls_req_warp, cycle - entry_first_cycle, expected_gap[request_entry]));
        entry_first_cycle <= cycle;
      end
      if (request_rows + 1 == expected_rows[request_entry]) begin
        request_rows <= 0;
        request_entry <= request_entry + 1;
      end else begin
        request_rows <= request_rows + 1;
      end
    end
  end

  // Wait at clk edges until the block is in mid-traffic: some instructions delivered and a load
  // outstanding. The case finishing first means the event could not be made.
  task automatic wait_mid_traffic(input string event_name);
    forever begin
      @(posedge clk);
      if (delivered >= MID_TRAFFIC && outstanding > 0)
        break;
      if (launches_made == launch_count && completions >= int'(status_words[1]))
        fail({"the case finished before the ", event_name, " could be made in mid-traffic"});
    end
  endtask

  // Counters read during the run. A snapshot can be up to six ring cycles older than its read, so each
  // bound allows that many clk cycles, and BUFFERED instructions may wait in buffers and staging.
  task automatic read_counters();
    logic [79:0] status;
    logic [31:0] start;
    logic [31:0] issued;
    logic [31:0] conflicts;
    int          delivered_then;
    int          slack;

    start = cycle;
    delivered_then = delivered;
    slack = int'(60.0 / period_ns) + 8;
    ring.read_status(status);
    issued = status[47:16];
    conflicts = status[79:48];
    if (issued < read_issued || conflicts < read_conflicts)
      fail($sformatf("counters went back from issued %0d, conflict_stalls %0d to %0d, %0d", read_issued,
                     read_conflicts, issued, conflicts));
    if (issued - read_issued > start - read_cycle + 32'(slack) ||
        conflicts - read_conflicts > start - read_cycle + 32'(slack))
      fail($sformatf("counters grew from issued %0d, conflict_stalls %0d to %0d, %0d in %0d cycles", read_issued,
                     read_conflicts, issued, conflicts, start - read_cycle));
    if (issued > 32'(delivered) || int'(issued) + BUFFERED + slack < delivered_then)
      fail($sformatf("issued reads %0d with %0d instructions delivered before the read and %0d after",
                     issued, delivered_then, delivered));
    read_cycle = start;
    read_issued = issued;
    read_conflicts = conflicts;
  endtask

  task automatic check_initial_status(input logic [79:0] status, input logic [7:0] written);
    if (status[7:0] != written)
      fail($sformatf("warp_enable reads back 0x%02x after writing 0x%02x", status[7:0], written));
    if (status[15:8] != 8'h00)
      fail($sformatf("warp_error is 0x%02x after reset", status[15:8]));
    if (status[47:16] != 32'd0)
      fail($sformatf("issued is %0d before any instruction", status[47:16]));
    if (status[79:48] != 32'd0)
      fail($sformatf("conflict_stalls is %0d before any instruction", status[79:48]));
  endtask

  initial begin : scenario
    logic [79:0] status;
    logic [79:0] pattern;
    logic [79:0] shifted;
    logic [7:0]  first_enables;
    int          file;
    int          mismatches;
    int          quiet_cycles;
    int          updates_before;
    logic [31:0] span;
    real         from_ns;
    real         to_ns;

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    launch_enable = 1'b0;
    idle_window = 1'b0;
    quiet_window = 1'b0;
    finishing = 1'b0;
    quiet_opened = 1'b0;
    release_cycle = '0;
    request_stall = 0;
    front_stall = 0;
    delivery_gaps = 0;
    random_order = 1'b0;
    gather = 1'b0;
    hazard_holds = 1'b0;
    directed_go = 1'b0;
    request_entry = 0;
    request_rows = 0;
    entry_first_cycle = '0;
    max_cycles = 32'd500000;

    // run settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    case_folder = {case_folder, "/", test_name, "/"};
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name);
    void'($value$plusargs("max_cycles=%d", max_cycles));
    random_state = seed | 32'h1;
    case (test_name)
      "workload": begin
        request_stall = 5;
        front_stall = 5;
      end
      "random": begin
        request_stall = 30;
        front_stall = 30;
        delivery_gaps = 10;
        random_order = 1'b1;
      end
      "hazards": hazard_holds = 1'b1;
      "arith", "divergence": gather = 1'b1;
      "idle", "partial_half", "partial_alt", "core_reset", "ring_reset", "banks", "launch": ;
      default: fail({"unknown test '", test_name, "' (give +test=NAME)"});
    endcase
    void'($value$plusargs("request_stall=%d", request_stall));
    void'($value$plusargs("front_stall=%d", front_stall));
    file = $fopen({case_folder, "status.hex"}, "r");
    if (file == 0)
      fail({"cannot read ", case_folder, "status.hex"});
    $fclose(file);
    for (int i = 0; i < 4; i++)
      status_words[i] = '1;
    $readmemh({case_folder, "status.hex"}, status_words);
    if (status_words[3] == '1)
      fail("status.hex holds fewer than four words");
    file = $fopen({case_folder, "conflicts.hex"}, "r");
    if (file == 0)
      fail({"cannot read ", case_folder, "conflicts.hex"});
    $fclose(file);
    conflict_limit[0] = 'x;
    $readmemh({case_folder, "conflicts.hex"}, conflict_limit);
    if ($isunknown(conflict_limit[0]))
      fail("conflicts.hex holds no word");
    // expected requests of the directed part, if the case has one
    for (int i = 0; i < 256; i++)
      script_words[i] = '1;
    expected_count = 0;
    file = $fopen({case_folder, "directed.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({case_folder, "directed.hex"}, script_words);
      for (int i = 0; i < 256 && script_words[i] != '1; i++)
        if (script_words[i][63:56] == STEP_REQUEST) begin
          if (expected_count == 64)
            fail("directed.hex expects more than 64 memory instructions");
          expected_warp[expected_count] = script_words[i][50:48];
          expected_rows[expected_count] = int'(script_words[i][35:32]);
          expected_gap[expected_count] = int'(script_words[i][31:0]);
          if (expected_rows[expected_count] < 1 || expected_rows[expected_count] > 8)
            fail($sformatf("directed.hex word %0d expects %0d rows", i, expected_rows[expected_count]));
          expected_count++;
        end
    end

    $display("run %s: seed %0d, clk period %0.3f ns, expected status %08x %08x %08x %08x", test_name, seed,
             period_ns, status_words[0], status_words[1], status_words[2], status_words[3]);

    // Clocks. The ring clock gets a phase off the clk grid so that no edges coincide.
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.313 + 0.625 * real'(next_random() % 16));
        forever #5.0 ring_clk = ~ring_clk;
      end
    join_none

    // Both resets at the start; the core leaves reset after the ring has cleared its configuration.
    ring.power_on_reset();
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_cycle = cycle;

    // enables before the first launch, read back with the counters
    case (test_name)
      "idle":   first_enables = 8'h00;
      "launch": first_enables = 8'(status_words[2]) & ~8'h20;
      default:  first_enables = 8'(status_words[2]);
    endcase
    ring.write_enables(first_enables);
    ring.read_status(status);
    check_initial_status(status, first_enables);

    case (test_name)
      "idle": begin
        // every warp disabled with the clock running, then warp 0 enabled and launched
        @(posedge clk);
        idle_window = 1'b1;
        from_ns = $realtime;
        repeat (IDLE_CYCLES) @(posedge clk);
        idle_window = 1'b0;
        to_ns = $realtime;
        $display("FIGURE idle_from_ns %0.3f", from_ns);
        $display("FIGURE idle_to_ns %0.3f", to_ns);
        ring.write_enables(8'(status_words[2]) | 8'h01);
        launch_enable = 1'b1;
      end

      "core_reset": begin
        launch_enable = 1'b1;
        wait_mid_traffic("core reset");
        #(period_ns * (0.2 + 0.6 * real'(next_random() % 100) / 100.0));
        rst_n = 1'b0;
        $display("core reset asserted at %0.3f ns with %0d load rows outstanding", $realtime, outstanding);
        repeat (8 + next_random() % 5) @(posedge clk);
        #(period_ns * (0.2 + 0.6 * real'(next_random() % 100) / 100.0));
        rst_n = 1'b1;
        release_cycle = cycle;
        $display("core reset released at %0.3f ns; %0d load rows discarded", $realtime, discarded);
        // The first launch waits with its valid high, so it must go at the first edge with its ready high.
        repeat (7) @(posedge clk);
        if (launches_made == 0)
          fail("the first launch after the core reset was not accepted within five cycles of rst_n rising");
      end

      "ring_reset": begin
        launch_enable = 1'b1;
        wait_mid_traffic("ring reset");
        #(real'(next_random() % 9000) / 1000.0);
        updates_before = updates;
        ring.assert_reset();
        $display("ring reset asserted at %0.3f ns", $realtime);
        fork
          begin
            repeat (QUIET_DELAY) @(posedge clk);
            if (updates == updates_before) begin
              quiet_window = 1'b1;
              quiet_opened = 1'b1;
            end
            wait (updates != updates_before);
            @(posedge clk);
            quiet_window = 1'b0;
          end
        join_none
        repeat (29) @(posedge ring_clk);
        // The shift register holds all ones from the last read, so bit 0 of the pattern is zero to make
        // a lost first shift visible. Warp 0 is enabled by a second write.
        pattern = 80'({next_random(), next_random(), next_random()});
        pattern[7:0] = 8'(status_words[2]) & 8'hFE;
        ring.release_with_pattern(pattern, shifted, status);
        if (shifted != pattern)
          fail($sformatf("the ring shifted in 0x%020x from the first edge after its reset but holds 0x%020x",
                         pattern, shifted));
        if (!quiet_opened)
          fail("the configuration was updated before the work in flight had landed");
        if (status[7:0] != pattern[7:0])
          fail($sformatf("warp_enable reads back 0x%02x after the ring reset and writing 0x%02x", status[7:0],
                         pattern[7:0]));
        ring.write_enables(8'(status_words[2]));
      end

      "launch": begin
        // warp 5 disabled: its launch waits with fe_launch_ready[5] low
        launch_enable = 1'b1;
        repeat (200) begin
          @(posedge clk);
          if (fe_launch_ready[5])
            fail("fe_launch_ready[5] high while warp 5 is disabled");
        end
        if (launches_made != 0 || !fe_launch_valid || fe_launch_warp != 3'd5)
          fail("the warp 5 launch did not wait while warp 5 was disabled");
        if (!status_words[2][6])
          fail("the launch case must enable warp 6");
        ring.write_enables(first_enables | 8'h20);
        wait (launches_made >= 2);
        if (launch_warp[0] != 3'd5 || launch_warp[1] != 3'd6)
          fail($sformatf("launches went to warps %0d and %0d, expected 5 and then 6", launch_warp[0],
                         launch_warp[1]));
        if (launch_cycle[1] != launch_cycle[0] + 1)
          fail($sformatf("the warp 6 launch went %0d cycles after the warp 5 launch, not back to back",
                         launch_cycle[1] - launch_cycle[0]));
      end

      default: launch_enable = 1'b1;
    endcase

    // every launch made and the expected completions seen, with the counters read on the way
    read_cycle = release_cycle;
    read_issued = '0;
    read_conflicts = '0;
    forever begin
      @(posedge clk);
      if (launches_made == launch_count - script_launches && completions >= int'(status_words[1]) - script_launches)
        break;
      if (cycle - read_cycle >= READ_INTERVAL)
        read_counters();
    end

    // The directed part starts on a quiet block, once nothing has been offered for a while.
    if (script_words[0] != '1) begin
      quiet_cycles = 0;
      for (int i = 0; i < SETTLE_LIMIT && quiet_cycles < DIRECTED_QUIET; i++) begin
        @(posedge clk);
        if (fe_done_valid || fe_redirect_valid || ls_req_valid || ls_ret_valid || outstanding != 0 || running != 0)
          quiet_cycles = 0;
        else
          quiet_cycles++;
      end
      if (quiet_cycles < DIRECTED_QUIET)
        fail("the block did not settle before the directed part");
      $display("directed part from cycle %0d", cycle);
      directed_go = 1'b1;
      forever begin
        @(posedge clk);
        if (script_done && launches_made == launch_count && completions >= int'(status_words[1]))
          break;
        if (cycle - read_cycle >= READ_INTERVAL)
          read_counters();
      end
      if (request_entry != expected_count)
        fail($sformatf("directed part: %0d of the %0d memory instructions expected reached the east edge",
                       request_entry, expected_count));
      $display("directed part done at cycle %0d: %0d memory instructions in the expected order", cycle,
               expected_count);
    end
    finishing = 1'b1;

    // settle: no output valid, no load row outstanding, for 200 cycles
    quiet_cycles = 0;
    for (int i = 0; i < SETTLE_LIMIT && quiet_cycles < 200; i++) begin
      @(posedge clk);
      if (fe_done_valid || fe_redirect_valid || ls_req_valid || ls_ret_valid || outstanding != 0)
        quiet_cycles = 0;
      else
        quiet_cycles++;
    end
    if (quiet_cycles < 200) begin
      $display("fe_done_valid %0d, fe_redirect_valid %0d, ls_req_valid %0d, load rows outstanding %0d", fe_done_valid,
               fe_redirect_valid, ls_req_valid, outstanding);
      fail("the block did not settle after the last completion");
    end

    // ring status
    read_counters();
    ring.read_status(status);
    $display("status read through the ring: warp_enable 0x%02x warp_error 0x%02x issued %0d conflict_stalls %0d",
             status[7:0], status[15:8], status[47:16], status[79:48]);
    if (completions != int'(status_words[1]))
      fail($sformatf("%0d completions, expected %0d", completions, status_words[1]));
    if (status[15:8] != 8'(status_words[0]))
      fail($sformatf("warp_error reads 0x%02x, expected 0x%02x", status[15:8], 8'(status_words[0])));
    if ((running & ~status[15:8]) != 8'h00)
      fail($sformatf("warps %02x were launched and neither completed nor stopped", running & ~status[15:8]));
    if (status[47:16] != 32'(delivered))
      fail($sformatf("issued reads %0d, but the front end delivered %0d instructions", status[47:16], delivered));
    if (status[7:0] != enables)
      fail($sformatf("warp_enable reads 0x%02x, expected 0x%02x", status[7:0], enables));
    if (status[79:48] > cycle - release_cycle)
      fail($sformatf("conflict_stalls reads %0d, more than the %0d cycles since the core reset", status[79:48],
                     cycle - release_cycle));
    if (status[79:48] > conflict_limit[0])
      fail($sformatf("conflict_stalls reads %0d, but the case allows %0d", status[79:48], conflict_limit[0]));

    // memory
    load_store.check_memory(mismatches);
    if (mismatches != 0)
      fail($sformatf("%0d memory words differ from expect.hex", mismatches));

    // cycles and figures
    span = last_done_cycle - first_inst_cycle;
    $display("%0d launches (%0d in the directed part), %0d completions, %0d instructions in %0d cycles",
             launches_made, script_launches, completions, delivered, span);
    $display("FIGURE cycles %0d", span);
    case (test_name)
      "workload": begin
        if (delivered == 0)
          fail("no instruction was delivered");
        $display("FIGURE cycles_per_instruction %0.3f", real'(span) / real'(delivered));
        // Steady window: from 100 cycles after every warp of the case is running to the first completion
        // that leaves a warp without further launches.
        from_ns = full_time + 100.0 * period_ns;
        to_ns = tail_time;
        if (full_time == 0.0 || to_ns <= from_ns) begin
          from_ns = first_inst_time;
          to_ns = last_done_time;
        end
        $display("FIGURE workload_from_ns %0.3f", from_ns);
        $display("FIGURE workload_to_ns %0.3f", to_ns);
      end
      "partial_half", "partial_alt": begin
        $display("FIGURE %s_from_ns %0.3f", test_name, first_inst_time);
        $display("FIGURE %s_to_ns %0.3f", test_name, last_done_time);
      end
      default: ;
    endcase

    if (status_words[3] != 0 && span > status_words[3])
      fail($sformatf("%0d cycles from the first instruction to the last completion, the bound is %0d", span,
                     status_words[3]));

    $display("%0d completions checked against the delay from the last request row", landing_checks);

    // the hazards run must have held both requests
    if (hazard_holds && !(store_held && load_held))
      fail("the hazards run saw no store followed by a load to hold");

    $display("BENCH PASS");
    $finish;
  end

endmodule
