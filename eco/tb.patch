--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,7 +14,7 @@
 -------
 
 ``tb/run.sh`` builds the bench once with Verilator (``--binary --timing``, four build jobs) under
-``build/tb/`` and runs the twelve cases from the repository root, or only the ones named on its command line::
+``build/tb/`` and runs the twelve runs from the repository root, or only the ones named on its command line::
 
     tb/run.sh
     tb/run.sh workload core_reset
@@ -71,8 +71,8 @@
 request order. Each load row is returned once, with its tag and row, after 24 to 64 cycles, in random order
 among the rows that are due. Words of inactive threads carry the marker ``0xBAD0wtrj`` (warp, tag, row, word)
 instead of memory data. While ``rst_n`` is low it drops every outstanding return, including one waiting on
-``ls_ret_ready``. After each hold of the hazards run ``ls_req_ready`` is high only every other cycle for 40
-cycles, so that the request queue inside the block stays full while the rows held behind it leave.
+``ls_ret_ready``. After each hold of the ``hazards_rate`` run ``ls_req_ready`` is high only every other cycle
+for 40 cycles, so that the request queue inside the block stays full while the rows held behind it leave.
 
 The ring master works on ``ring_clk``. It changes ``ring_in``, ``ring_shift``, ``ring_capture`` and
 ``ring_update`` 1 ns after a rising edge and reads ``ring_out`` at the falling edge. An input set after edge k
@@ -93,6 +93,111 @@
 the first row of the one before. The run fails if a row comes from another warp, if a listed gap differs by
 a cycle, or if a listed instruction never arrives.
 
+Request-rate part
+-----------------
+
+The ``hazards_rate`` run appends a directed part of the bench's own to that of the hazards case. It takes
+the program words from PC 3840 on and warp 2's words in six memory regions A to F (byte addresses 0x6000
+to 0x6A00 in steps of 0x200, each plus 4 x (64 + thread)), and the run fails if the case uses any of them.
+Warp 2 is launched with all 32 threads. It sets up its registers, stores a pattern (the global thread
+number XOR 0x5A3C) to region A and passes it on through regions B, C and D, each time with a LD into a
+fresh register and a ST of that register. The even threads then load the pattern from region A into four
+registers that held zero, and the sum of the four goes to region F. Last, an own-bank sum (destination
+and source A in one bank, full rows) runs between that store and a store of the pattern to region E.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Instructions
+     - ``ls_req_ready``
+   * - ST A, LD A, ST D, ST F, ST E
+     - High throughout.
+   * - ST B, LD B
+     - Low for 8 cycles from the cycle in which row 2 is first offered, then high.
+   * - ST C, LD C
+     - Low every other cycle.
+   * - The four loads of the even threads
+     - High, rows checked but not timed.
+
+The operand reads never hold a row of the timed instructions back. The address and data registers of
+each ST lie in different banks, each ST waits on the scoreboard until the returns of the LD before it
+are written, and no load return is under way. LD A is let through 100 cycles after ST A, so every full
+instruction with the ready high meets an idle port.
+
+The bench checks the following.
+
+* Each instruction's rows 0 to 7 transfer once each and in order, with the expected mask and store bit,
+  one tag for all rows of a LD, and every active thread's address and, for a ST, its data.
+* From the first row to the last of each timed instruction, every cycle with ``ls_req_ready`` high
+  transfers a row. The rows of one LD or ST leave on consecutive cycles while the ready is high
+  (Ossa-SIMT interface, section Load-store requests), so a full instruction takes 7 cycles with the ready
+  high, 15 with the hold and 14 with the ready toggling. After the hold, the five rows in the queue leave
+  first and the credits they return bring row 7 in time. With the ready toggling, rows come in faster
+  than they leave, so the queue never runs dry.
+* The hold took place, and a row waited on the ready while it toggled.
+* ST E's first row leaves 20 cycles after ST F's. The own-bank sum issues two cycles after ST F, writes its first row
+  at I+10 and its last at I+17, and ST E issues in the next cycle (Ossa-SIMT specification, section
+  Pipeline).
+* The final memory holds the pattern in regions A to E, and in region F four times the pattern for the
+  even threads and zero for the odd ones. The four loads are outstanding together, so they hold four
+  load tags (0 to 3 as the block assigns them), and a return that writes an inactive thread's word under
+  any of them shows there.
+
+The launch is marked as ending on a request row (ST E), so its completion is checked against that row's
+transfer. The monitor's rule that a valid request keeps its payload until it transfers covers the rows
+that wait on the ready. A fault of the rate is reported only after the figure below is printed, so a slow
+port still shows its rate: release 1.0's port, with three credits, gives 1.571 and fails.
+
+Held-row part
+-------------
+
+The ``hazards_rate`` run ends with a second part of the bench's own, on the rule that a warp completes only
+once no request queue holds its work (Ossa-SIMT interface, section Warp launch and completion). It takes the
+program words from PC 3904 on and the words of warps 0 to 2 at byte address 0x7000 plus 4 x (32 x warp +
+thread), and the run fails if the case uses any of them. Three warps are launched at PC 3904. Each one sets
+up its thread's address, stores the pattern 0x0C3A plus its global thread number there and exits.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 30 50
+
+   * - Warp
+     - Mask
+     - Rows of its store
+   * - 0
+     - 0x00000FFF
+     - 0, 1 and 2
+   * - 1
+     - 0x0000000F
+     - 0
+   * - 2
+     - 0x0000000F
+     - 0
+
+``ls_req_ready`` is low from the start of the part. The three warps set up their addresses together, and
+then the stores are let through one warp at a time, each 20 cycles after the one before has been delivered
+and each with its EXIT behind it. The five rows fill the request queue in the order of the table, so the
+rows of warps 1 and 2 are the fourth and fifth that it holds (Ossa-SIMT specification, section Operand
+collection). The ready stays low for 100 cycles after the last EXIT is delivered and then rises for good.
+
+The bench checks the following.
+
+* ``fe_done_valid`` is never high for one of the three warps while a row of its delivered store has not
+  transferred. The part has no branch, so each store counts as the rows of its launch mask.
+* Before each of the three completions, the warp's EXIT had been delivered, one of its rows was still in the
+  block and the ready was low for at least 64 cycles. A completion that does not wait for the rows would
+  rise within a few cycles of the EXIT (Ossa-SIMT specification, section Pipeline), so this shows that the
+  rule was put to the test. The run prints these cycles for each warp.
+* The rows leave in the order of the table, warp 1's 3 cycles after warp 0's first row and warp 2's in the
+  next cycle. All five rows were therefore held in the queue, and none waited behind it for a credit.
+* The three launches are marked as ending on a request row, so each completion is also checked against its
+  last row's transfer. The final memory holds the stores.
+
+A mutant that leaves the fourth and fifth queue entries out of the work that keeps a warp from completing
+passes the rest of the bench and fails this part at the completion of warp 1. Mutants that leave out only
+one of the two entries fail it too.
+
 Runs
 ----
 
@@ -136,11 +241,12 @@
      - Gathers completions and redirects.
    * - ``banks``
      - The common flow with the cycle bound of status word 3.
-   * - ``hazards``
-     - Holds ``ls_req_ready`` low for 100 cycles when the first store row appears, and again when the first
-       load row after that hold appears, each time followed by 40 cycles at half rate. The run fails if
-       either hold did not happen. It then runs the case's directed part (age order and the lanes-port
-       rule of a warp, described in the Test cases document).
+   * - ``hazards_rate``
+     - Reads the ``hazards`` case. Holds ``ls_req_ready`` low for 100 cycles when the first store row
+       appears, and again when the first load row after that hold appears, each time followed by 40 cycles
+       at half rate. The run fails if either hold did not happen. It then runs the case's directed part (age
+       order and the lanes-port rule of a warp, described in the Test cases document), the request-rate
+       part, whose row rate it prints, and the held-row part.
    * - ``launch``
      - Writes the enables with warp 5 cleared. The first warp 5 launch of the file is offered first and must
        wait 200 cycles with ``fe_launch_ready[5]`` low. Warp 5 is then enabled through the ring, its launch
@@ -211,7 +317,10 @@
 the steady window ``FIGURE workload_from_ns`` and ``FIGURE workload_to_ns``. The window starts 100 cycles
 after every warp of the case is running and ends at the first completion of a warp that has no further
 launch. The idle run prints ``idle_from_ns`` and ``idle_to_ns`` around its 2,000 idle cycles, and the two
-partial runs print ``partial_half_from_ns`` and so on around their single warp's work.
+partial runs print ``partial_half_from_ns`` and so on around their single warp's work. The
+``hazards_rate`` run prints ``FIGURE ls_cycles_per_row X`` for the request-rate part: for each full LD or
+ST that met ``ls_req_ready`` high throughout, the cycles from its first request row to its last over its
+rows less one, averaged over those instructions.
 
 Limits
 ------
@@ -226,19 +335,21 @@
 cycle, in the idle case, whose second launch is laid out so that no two accesses meet on a bank, and in the
 directed part of the hazards case. That part checks the age order among ready warps through the order of
 their stores at the east edge, the lanes-port rule of a warp through the 19 cycles between two stores around
-an independent lane instruction, and the delay from a warp's last request row to its completion.
+an independent lane instruction, and the delay from a warp's last request row to its completion. The
+request-rate part checks the row rate of the memory and branch port, and the held-row part that a completion
+waits for rows held anywhere in the request queue.
 
 These remain unchecked:
 
 * The completion's delay after the write of the last load row, or after the EXIT when that comes last.
   Neither event shows at the ports, and a returned row waits for its bank behind lane writes, so the bound
-  is checked only for the seven launches of the hazards case that end on a request row.
+  is checked only for the eleven launches of the ``hazards_rate`` run that end on a request row.
 * The age order where a head moves up from the second buffer entry as the one ahead issues, and for heads
   other than stores. The directed part has store heads that reach empty buffers.
-* The row rate of the memory and branch port. The request path toward the east edge runs on three credits
-  that take about five cycles to return, so with ``ls_req_ready`` high it sends three rows in five cycles,
-  and a full store occupies the port for about 12 cycles where the Throughput section counts eight. No
-  bound of the specification catches this, and the workload still meets its figure.
+* The row rate where the operand reads space the rows out, such as a ST whose address and data registers
+  share a bank, for which the specification gives no number.
+* The depth of the request queue as such. Five rows show only in that the rows after a hold leave on
+  consecutive cycles.
 
 Mutants
 -------
@@ -252,3 +363,40 @@
 cycles where they keep their values. No output changes, and every run gives the same cycles and counters
 with it as without it, so no test can reach it. The sign-off command's proof did not finish on it, so it is
 counted as a survivor rather than set aside.
+
+Release 1.1 draws its mutants from the two modules it changes, ``lsu_port`` and ``operand_collector``, with
+every other module kept as written. The top cannot be kept, so one expression of ``ossa_simt.sv`` is drawn
+too. The bench catches 25 of the 30 mutants of that draw and 19 of the 20 control mutants, which leaves the
+first figure one short of the 26 that sign-off asks for. Two survivors of the first try are now caught by
+the request-rate part. One cleared a mask bit of collector unit 1 where the unit decides whether a
+full-row instruction reads its own destination bank, so the own-bank sum wrote its first row at I+9 and
+stalled its own last read; the gap of the last two stores shows it. The other held a mask bit of load tag 3
+at one, so a return wrote an inactive thread's word; the four loads of the even threads take tags 0 to 3,
+and the sum of their registers lands in memory.
+
+The six that stay change no output. The proof of the sign-off command cuts out the instances around each
+module and then finds a difference, so they count as survivors.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Mutant
+     - Why no run can see it
+   * - ``ossa_simt.sv``, ``bank_ce[2]`` held at one in the enable of ``u_banks_gate``
+     - The bank arbiters are clocked in cycles without an access. What they take in then is replaced at the
+       next access before anything reads it.
+   * - ``lsu_port.sv``, the ``valid_kept`` term of ``queue_open`` held at one, and the enable of
+       ``g_request[3].u_entry_gate`` held at one
+     - Request entries are clocked while neither they nor the entries behind them hold a row and no row is
+       on its way, so they keep their values.
+   * - ``operand_collector.sv``, bit 5 of collector unit 0's opcode held at zero
+     - Only lane operations use the opcode, and their bit 5 is zero.
+   * - ``operand_collector.sv``, the reset of ``mem_dispatch`` lost
+     - The reset clears the collector units in its first cycle, so ``mem_go`` is low from then on and
+       ``mem_dispatch`` clears in the second. The core reset lasts at least four cycles.
+   * - ``operand_collector.sv`` (control), ``mem_send_tag`` loaded in every cycle rather than on ``mem_go``
+     - The tag is passed on only in the cycle after ``mem_go``, when it holds the same value either way.
+
+The draw over all modules with the same bench catches 30 of 30, and 19 of the 20 control mutants with one
+more proved equivalent. Its survivor is the enable of ``u_port_gate`` described above.
--- a/tb/front_end_model.sv
+++ b/tb/front_end_model.sv
@@ -155,6 +155,9 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    // the hazards_rate run reads the hazards case
+    if (test_name == "hazards_rate")
+      test_name = "hazards";
     if (!$value$plusargs("cases=%s", folder))
       folder = "tests/cases";
     folder = {folder, "/", test_name, "/"};
@@ -228,6 +231,40 @@
     end
   end
 
+  // Steps, launches and program words that the bench adds to the case's directed part. They must be
+  // added before the core leaves reset, which sets each warp's count of launches left.
+  task automatic add_program_word(input logic [15:0] address, input logic [63:0] word);
+    if (address > 16'd4095 || program_words[address[11:0]] != '0)
+      fail($sformatf("the bench's program word at pc %0d meets the case's program", address));
+    program_words[address[11:0]] = word;
+  endtask
+
+  task automatic add_launch(input logic [63:0] word);
+    if (launch_count >= 255)
+      fail("no room for the bench's launch after those of launch.hex");
+    if (launches_per_warp[word[50:48]] == 0)
+      distinct_warps++;
+    launches_per_warp[word[50:48]]++;
+    launch_words[launch_count] = word;
+    launch_order[launch_count] = launch_count;
+    launch_count++;
+  endtask
+
+  task automatic add_step(input logic [63:0] word);
+    int end_index;
+
+    end_index = 0;
+    while (end_index < 255 && script_words[end_index] != '1)
+      end_index++;
+    if (end_index >= 255)
+      fail("no room for the bench's steps after those of directed.hex");
+    script_words[end_index] = word;
+    if (word[63:56] == STEP_LAUNCH)
+      script_launches++;
+    if (word[63:56] == STEP_MARK)
+      east_launch[word[7:0]] = 1'b1;
+  endtask
+
   initial begin
     run_state = '0;
     hold_state = '0;
--- a/tb/load_store_model.sv
+++ b/tb/load_store_model.sv
@@ -7,6 +7,7 @@
   input  int           stall_percent,
   input  logic         hazard_holds,
   input  logic         request_hold,
+  input  logic         rate_hold,
 
   input  logic         ls_req_valid,
   output logic         ls_req_ready,
@@ -80,6 +81,9 @@
     end
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    // the hazards_rate run reads the hazards case
+    if (test_name == "hazards_rate")
+      test_name = "hazards";
     if (!$value$plusargs("cases=%s", folder))
       folder = "tests/cases";
     folder = {folder, "/", test_name, "/"};
@@ -107,15 +111,24 @@
       end
   endtask
 
+  // A word that the bench's own part stores, in place of expect.hex. The case itself must leave it alone.
+  task automatic expect_word(input logic [31:0] address, input logic [31:0] value);
+    if (memory_words[address[15:2]] !== expect_words[address[15:2]])
+      fail($sformatf("the bench's own store to byte address 0x%04x meets a store of the case", address));
+    expect_words[address[15:2]] = value;
+  endtask
+
   // The hazards run holds the ready low when the first store row appears, and again when a load row
   // appears after that hold. The trigger is combinational so that the triggering row itself waits.
   // After each hold the ready is high only every other cycle for a while, so that the queue inside
   // the block stays full and the rows that were waiting behind it reach the east edge late. The
-  // directed part of a case holds the ready through request_hold.
+  // directed part of a case holds the ready through request_hold, and the bench's request-rate part through
+  // rate_hold.
   assign hold_trigger = hazard_holds && rst_n && ls_req_valid &&
                         ((!store_hold_done && ls_req_store) ||
                          (store_hold_done && !load_hold_done && !ls_req_store));
-  assign ls_req_ready = ready_base && hold_left == 0 && !hold_trigger && pace_left % 2 == 0 && !request_hold;
+  assign ls_req_ready = ready_base && hold_left == 0 && !hold_trigger && pace_left % 2 == 0 && !request_hold &&
+                        !rate_hold;
   assign store_held = store_hold_done;
   assign load_held = load_hold_done;
 
--- a/tb/ossa_simt_tb.sv
+++ b/tb/ossa_simt_tb.sv
@@ -14,6 +14,39 @@
   localparam int DIRECTED_QUIET = 100;
   localparam logic [7:0] STEP_REQUEST = 8'h10;
 
+  // request-rate part
+  localparam logic [5:0]  OP_IADD = 6'h08;
+  localparam logic [5:0]  OP_AND = 6'h0A;
+  localparam logic [5:0]  OP_XOR = 6'h0C;
+  localparam logic [5:0]  OP_SHL = 6'h0D;
+  localparam logic [5:0]  OP_LD = 6'h20;
+  localparam logic [5:0]  OP_ST = 6'h21;
+  localparam logic [5:0]  OP_BRA = 6'h30;
+  localparam logic [5:0]  OP_SYNC = 6'h31;
+  localparam logic [5:0]  OP_EXIT = 6'h32;
+  localparam logic [7:0]  STEP_LAUNCH = 8'h01;
+  localparam logic [7:0]  STEP_SEND = 8'h02;
+  localparam logic [7:0]  STEP_ARRIVE = 8'h03;
+  localparam logic [7:0]  STEP_WAIT = 8'h04;
+  localparam logic [7:0]  STEP_DRAIN = 8'h06;
+  localparam logic [7:0]  STEP_MARK = 8'h11;
+  localparam logic [2:0]  RATE_WARP = 3'd2;
+  localparam logic [15:0] RATE_PC = 16'd3840;
+  localparam logic [15:0] RATE_PATTERN = 16'h5A3C;
+  localparam logic [15:0] RATE_REGION = 16'h6000;
+  localparam int HOLD_ROW = 2;
+  localparam int HOLD_CYCLES = 8;
+
+  // held-row part
+  localparam logic [7:0]  STEP_HOLD = 8'h05;
+  localparam logic [15:0] HELD_PC = 16'd3904;
+  localparam logic [15:0] HELD_PATTERN = 16'h0C3A;
+  localparam logic [15:0] HELD_REGION = 16'h7000;
+  localparam int HELD_WAIT = 100;
+  localparam int HELD_EXPOSURE = 64;
+
+  typedef enum logic [1:0] {READY_ANY, READY_HIGH, READY_HOLD, READY_TOGGLE} ready_pattern_t;
+
   // clocks, resets, ring, scan
   logic         clk;
   logic         rst_n;
@@ -76,6 +109,7 @@
   logic         random_order;
   logic         gather;
   logic         hazard_holds;
+  logic         rate_part;
   logic         directed_go;
 
   // run state
@@ -132,6 +166,39 @@
   int           request_rows;
   logic [31:0]  entry_first_cycle;
 
+  // the rate part's LD and ST, checked row by row: kind, mask, first address and ready pattern of each
+  logic           expected_checked [0:63];
+  logic           expected_store [0:63];
+  logic           expected_sum [0:63];
+  logic [3:0]     expected_mask [0:63];
+  logic [31:0]    expected_base [0:63];
+  ready_pattern_t expected_ready [0:63];
+  logic           checked_entry;
+  logic           rate_entry;
+  logic           hold_trigger;
+  logic           rate_hold;
+  logic           toggle_low = 1'b0;
+  int             hold_left = 0;
+  logic           entry_held = 1'b0;
+  logic           entry_ready_fell = 1'b0;
+  int             entry_waits = 0;
+  logic [2:0]     entry_tag = '0;
+  int             rate_count = 0;
+  real            rate_sum = 0.0;
+  int             holds_seen = 0;
+  int             toggles_seen = 0;
+  string          rate_fault = "";
+
+  // the held-row part's warps: rows each of their LD and ST sends, rows delivered and not yet taken, and
+  // the cycles with the EXIT delivered, such a row in the block and the ready low
+  logic           held_warp [0:7];
+  int             held_rows [0:7];
+  int             held_owed [0:7];
+  logic           held_exit [0:7];
+  int             held_waits [0:7];
+  int             held_done = 0;
+  string          held_summary = "";
+
   ossa_simt dut (
     .clk               (clk),
     .rst_n             (rst_n),
@@ -233,6 +300,7 @@
     .stall_percent (request_stall),
     .hazard_holds  (hazard_holds),
     .request_hold  (request_hold),
+    .rate_hold     (rate_hold),
     .ls_req_valid  (ls_req_valid),
     .ls_req_ready  (ls_req_ready),
     .ls_req_store  (ls_req_store),
@@ -395,6 +463,168 @@
     end
   end
 
+  // Request-rate part. The ready pattern belongs to the memory instruction whose rows are due next, and a
+  // hold starts with ls_req_ready low in the cycle where the instruction's row HOLD_ROW is first offered.
+  assign checked_entry = directed_go && request_entry < expected_count && expected_checked[request_entry];
+  assign rate_entry = checked_entry && expected_ready[request_entry] != READY_ANY;
+  assign hold_trigger = rate_entry && expected_ready[request_entry] == READY_HOLD && !entry_held && ls_req_valid &&
+                        ls_req_row == 3'(HOLD_ROW);
+  assign rate_hold = rate_entry && (hold_trigger || hold_left != 0 ||
+                                    (expected_ready[request_entry] == READY_TOGGLE && toggle_low));
+
+  // data of a thread in the rate part's stores: the pattern, or four loads of it by the even threads
+  function automatic logic [31:0] rate_data(input logic sum, input logic [31:0] thread);
+    if (!sum)
+      return thread ^ 32'(RATE_PATTERN);
+    return thread[0] ? 32'd0 : 4 * (thread ^ 32'(RATE_PATTERN));
+  endfunction
+
+  function automatic string rate_name(input int entry);
+    string pattern;
+
+    case (expected_ready[entry])
+      READY_HIGH: pattern = "ls_req_ready high";
+      READY_HOLD: pattern = "ls_req_ready held low at row 2";
+      READY_TOGGLE: pattern = "ls_req_ready toggling";
+      default: pattern = "even threads";
+    endcase
+    return $sformatf("memory instruction %0d (%s, %s)", entry, expected_store[entry] ? "ST" : "LD", pattern);
+  endfunction
+
+  // Every row of the rate part's LD and ST once, in order, with its payload. From the first row to the
+  // last, a row in every cycle with ls_req_ready high. A rate fault is kept until the figure is printed.
+  always @(posedge clk) begin
+    logic [31:0] thread;
+    logic [31:0] address;
+    logic [31:0] data;
+
+    toggle_low <= !toggle_low;
+    if (hold_trigger) begin
+      hold_left <= HOLD_CYCLES - 1;
+      entry_held <= 1'b1;
+    end else if (hold_left != 0) begin
+      hold_left <= hold_left - 1;
+    end
+
+    if (rate_entry && rst_n) begin
+      if (!ls_req_ready && (ls_req_valid || request_rows != 0))
+        entry_ready_fell <= 1'b1;
+      if (ls_req_valid && !ls_req_ready)
+        entry_waits <= entry_waits + 1;
+      if (request_rows != 0 && ls_req_ready && !ls_req_valid && rate_fault == "")
+        rate_fault = $sformatf("%s: no row offered with ls_req_ready high, %0d cycles after its first row",
+                               rate_name(request_entry), cycle - entry_first_cycle);
+    end
+
+    if (checked_entry && rst_n && ls_req_valid && ls_req_ready && ls_req_warp == expected_warp[request_entry]) begin
+      if (ls_req_row != 3'(request_rows))
+        fail($sformatf("%s: row %0d where row %0d was due", rate_name(request_entry), ls_req_row, request_rows));
+      if (ls_req_store != expected_store[request_entry] || ls_req_mask != expected_mask[request_entry])
+        fail($sformatf("%s: row %0d has store bit %0d and mask 0x%x", rate_name(request_entry), ls_req_row,
+                       ls_req_store, ls_req_mask));
+      if (!ls_req_store && request_rows != 0 && ls_req_tag != entry_tag)
+        fail($sformatf("%s: row %0d has tag %0d, row 0 had tag %0d", rate_name(request_entry), ls_req_row,
+                       ls_req_tag, entry_tag));
+      for (int j = 0; j < 4; j++) begin
+        thread = 32 * 32'(RATE_WARP) + 4 * 32'(ls_req_row) + 32'(j);
+        address = expected_base[request_entry] + 4 * thread;
+        data = rate_data(expected_sum[request_entry], thread);
+        if (ls_req_mask[j] && ls_req_addr[32*j +: 32] != address)
+          fail($sformatf("%s: row %0d word %0d has address 0x%08x, expected 0x%08x", rate_name(request_entry),
+                         ls_req_row, j, ls_req_addr[32*j +: 32], address));
+        if (ls_req_store && ls_req_data[32*j +: 32] != data)
+          fail($sformatf("%s: row %0d word %0d has data 0x%08x, expected 0x%08x", rate_name(request_entry),
+                         ls_req_row, j, ls_req_data[32*j +: 32], data));
+      end
+      entry_tag <= ls_req_tag;
+
+      // last row: the rate over a full instruction, and whether its ready pattern took place
+      if (request_rows + 1 == expected_rows[request_entry]) begin
+        case (expected_ready[request_entry])
+          READY_HIGH:
+            if (!entry_ready_fell && expected_mask[request_entry] == 4'hF) begin
+              rate_sum += real'(cycle - entry_first_cycle) / real'(expected_rows[request_entry] - 1);
+              rate_count++;
+            end
+          READY_HOLD: begin
+            if (!entry_held)
+              fail($sformatf("%s: the hold did not take place", rate_name(request_entry)));
+            holds_seen++;
+          end
+          READY_TOGGLE: begin
+            if (entry_waits == 0)
+              fail($sformatf("%s: no row waited on ls_req_ready", rate_name(request_entry)));
+            toggles_seen++;
+          end
+          default: ;
+        endcase
+        $display("%s: rows from cycle %0d to %0d%s, %0d cycles waiting on ls_req_ready", rate_name(request_entry),
+                 entry_first_cycle, cycle, ls_req_store ? "" : $sformatf(" with tag %0d", ls_req_tag), entry_waits);
+        entry_ready_fell <= 1'b0;
+        entry_waits <= 0;
+        entry_held <= 1'b0;
+        hold_left <= 0;
+      end
+    end
+  end
+
+  // Held-row part. A warp completes only once no request queue holds its work (Ossa-SIMT interface, section
+  // Warp launch and completion), so no fe_done may be offered for a warp while a row of a LD or ST delivered
+  // to it has not been taken. The part has no branch, so each LD or ST sends the rows of the launch mask.
+  always @(posedge clk) begin
+    int rows;
+
+    if (!rst_n) begin
+      for (int w = 0; w < 8; w++) begin
+        held_warp[w] = 1'b0;
+        held_owed[w] = 0;
+      end
+    end else begin
+      if (fe_done_valid && held_warp[fe_done_warp] && held_owed[fe_done_warp] != 0)
+        fail($sformatf("held-row part: completion of warp %0d offered with %0d of its request rows not yet taken",
+                       fe_done_warp, held_owed[fe_done_warp]));
+
+      // The completion must have been kept back long enough for one that does not wait to show.
+      if (fe_done_valid && fe_done_ready && held_warp[fe_done_warp]) begin
+        if (held_waits[fe_done_warp] < HELD_EXPOSURE)
+          fail($sformatf("held-row part: warp %0d had its EXIT delivered and a row held for %0d cycles, expected %0d",
+                         fe_done_warp, held_waits[fe_done_warp], HELD_EXPOSURE));
+        held_summary = {held_summary, $sformatf(", warp %0d %0d", fe_done_warp, held_waits[fe_done_warp])};
+        held_warp[fe_done_warp] = 1'b0;
+        held_done++;
+      end
+
+      if (fe_launch_valid && fe_launch_ready[fe_launch_warp]) begin
+        rows = 0;
+        for (int r = 0; r < 8; r++)
+          rows += int'(fe_launch_mask[4*r +: 4] != 4'h0);
+        held_warp[fe_launch_warp] = rate_part && fe_launch_pc == HELD_PC;
+        held_rows[fe_launch_warp] = rows;
+        held_owed[fe_launch_warp] = 0;
+        held_exit[fe_launch_warp] = 1'b0;
+        held_waits[fe_launch_warp] = 0;
+      end
+
+      if (fe_inst_valid && fe_inst_ready[fe_inst_warp] && held_warp[fe_inst_warp]) begin
+        if (fe_inst_op[63:58] == OP_LD || fe_inst_op[63:58] == OP_ST)
+          held_owed[fe_inst_warp] += held_rows[fe_inst_warp];
+        if (fe_inst_op[63:58] == OP_EXIT)
+          held_exit[fe_inst_warp] = 1'b1;
+      end
+
+      if (ls_req_valid && ls_req_ready && held_warp[ls_req_warp]) begin
+        if (held_owed[ls_req_warp] == 0)
+          fail($sformatf("held-row part: row %0d of warp %0d taken, but no row of the warp was due", ls_req_row,
+                         ls_req_warp));
+        held_owed[ls_req_warp]--;
+      end
+
+      for (int w = 0; w < 8; w++)
+        if (held_warp[w] && held_exit[w] && held_owed[w] != 0 && !ls_req_ready)
+          held_waits[w]++;
+    end
+  end
+
   // Wait at clk edges until the block is in mid-traffic: some instructions delivered and a load
   // outstanding. The case finishing first means the event could not be made.
   task automatic wait_mid_traffic(input string event_name);
@@ -438,6 +668,203 @@
     read_conflicts = conflicts;
   endtask
 
+  function automatic logic [63:0] instruction(input logic [5:0] opcode, input logic [15:0] pc, input logic [4:0] dst,
+                                              input logic [4:0] src_a, input logic [4:0] src_b,
+                                              input logic [1:0] b_mode, input logic [15:0] immediate);
+    return {opcode, pc, dst, src_a, src_b, 5'd0, b_mode, 4'd0, immediate};
+  endfunction
+
+  // The request-rate part follows the case's directed part, on one warp of 32 threads. It writes a pattern
+  // to region A, and then loads and stores it on through regions B, C and D, every LD and ST of full rows.
+  // The address and data registers of each ST lie in different banks, and each ST waits for the returns
+  // of the LD before it, so the operand reads never hold a request row back. The even threads then load
+  // the pattern four times over, which takes four load tags, and the sum of the four registers goes to
+  // region F. An own-bank lane instruction between the last two stores holds their gap to 20 cycles.
+  task automatic add_rate_part();
+    logic [63:0] words [0:34];
+    logic [15:0] region [0:5];
+    logic [31:0] thread;
+    logic [31:0] value;
+    logic [15:0] pc;
+    int          launch_number;
+
+    for (int i = 0; i < 6; i++)
+      region[i] = RATE_REGION + 16'(i * 16'h0200);
+
+    // registers: r1 global thread number, r2 its word offset, r3, r4, r9, r10, r19 and r20 the addresses
+    // in regions A to F, r13 odd thread, r5 the pattern
+    pc = RATE_PC;
+    words[0] = instruction(OP_AND, pc, 5'd1, 5'd1, 5'd0, 2'd1, 16'd0);
+    words[1] = instruction(OP_IADD, pc + 1, 5'd1, 5'd1, 5'd0, 2'd3, 16'd0);
+    words[2] = instruction(OP_SHL, pc + 2, 5'd2, 5'd1, 5'd0, 2'd1, 16'd2);
+    words[3] = instruction(OP_IADD, pc + 3, 5'd3, 5'd2, 5'd0, 2'd1, region[0]);
+    words[4] = instruction(OP_IADD, pc + 4, 5'd4, 5'd2, 5'd0, 2'd1, region[1]);
+    words[5] = instruction(OP_IADD, pc + 5, 5'd9, 5'd2, 5'd0, 2'd1, region[2]);
+    words[6] = instruction(OP_IADD, pc + 6, 5'd10, 5'd2, 5'd0, 2'd1, region[3]);
+    words[7] = instruction(OP_IADD, pc + 7, 5'd19, 5'd2, 5'd0, 2'd1, region[4]);
+    words[8] = instruction(OP_IADD, pc + 8, 5'd20, 5'd2, 5'd0, 2'd1, region[5]);
+    words[9] = instruction(OP_AND, pc + 9, 5'd13, 5'd1, 5'd0, 2'd1, 16'd1);
+    for (int i = 0; i < 4; i++)
+      words[10 + i] = instruction(OP_AND, pc + 16'(10 + i), 5'(14 + i), 5'(14 + i), 5'd0, 2'd1, 16'd0);
+    words[14] = instruction(OP_XOR, pc + 14, 5'd5, 5'd1, 5'd0, 2'd1, RATE_PATTERN);
+
+    // ST A, LD A, ST B, LD B, ST C, LD C, ST D
+    words[15] = instruction(OP_ST, pc + 15, 5'd0, 5'd3, 5'd5, 2'd0, 16'd0);
+    words[16] = instruction(OP_LD, pc + 16, 5'd6, 5'd3, 5'd0, 2'd0, 16'd0);
+    words[17] = instruction(OP_ST, pc + 17, 5'd0, 5'd4, 5'd6, 2'd0, 16'd0);
+    words[18] = instruction(OP_LD, pc + 18, 5'd7, 5'd4, 5'd0, 2'd0, 16'd0);
+    words[19] = instruction(OP_ST, pc + 19, 5'd0, 5'd9, 5'd7, 2'd0, 16'd0);
+    words[20] = instruction(OP_LD, pc + 20, 5'd8, 5'd9, 5'd0, 2'd0, 16'd0);
+    words[21] = instruction(OP_ST, pc + 21, 5'd0, 5'd10, 5'd8, 2'd0, 16'd0);
+
+    // the odd threads skip four loads of region A into r14 to r17
+    words[22] = {OP_BRA, pc + 16'd22, 5'd0, 5'd13, pc + 16'd28, pc + 16'd28};
+    for (int i = 0; i < 4; i++)
+      words[23 + i] = instruction(OP_LD, pc + 16'(23 + i), 5'(14 + i), 5'd3, 5'd0, 2'd0, 16'd0);
+    words[27] = {OP_SYNC, pc + 16'd27, 26'd0, pc + 16'd28};
+
+    // r26 = r14 + r15 + r16 + r17 to region F. The own-bank sum r11 = r3 + r5 writes its first row at
+    // I+10, so the store to region E issues 20 cycles after the one before. Neither of its sources lies
+    // in the bank of r26, the previous lane destination, nor in a bank that the store to region F reads.
+    words[28] = instruction(OP_IADD, pc + 28, 5'd23, 5'd14, 5'd15, 2'd0, 16'd0);
+    words[29] = instruction(OP_IADD, pc + 29, 5'd24, 5'd16, 5'd17, 2'd0, 16'd0);
+    words[30] = instruction(OP_IADD, pc + 30, 5'd26, 5'd23, 5'd24, 2'd0, 16'd0);
+    words[31] = instruction(OP_ST, pc + 31, 5'd0, 5'd20, 5'd26, 2'd0, 16'd0);
+    words[32] = instruction(OP_IADD, pc + 32, 5'd11, 5'd3, 5'd5, 2'd0, 16'd0);
+    words[33] = instruction(OP_ST, pc + 33, 5'd0, 5'd19, 5'd5, 2'd0, 16'd0);
+    words[34] = instruction(OP_EXIT, pc + 34, 5'd0, 5'd0, 5'd0, 2'd0, 16'd0);
+    for (int i = 0; i < 35; i++)
+      front_end.add_program_word(pc + 16'(i), words[i]);
+
+    // Requests: ready high for ST A, LD A, ST D and the last two stores, held low mid-burst for ST B and
+    // LD B, toggling for ST C and LD C. The four loads of the even threads are checked row by row only.
+    if (expected_count + 13 > 64)
+      fail("no room for the rate part's memory instructions");
+    for (int i = 0; i < 13; i++) begin
+      expected_warp[expected_count] = RATE_WARP;
+      expected_rows[expected_count] = 8;
+      expected_gap[expected_count] = i == 12 ? 20 : 0;
+      expected_checked[expected_count] = 1'b1;
+      expected_store[expected_count] = i < 7 ? i % 2 == 0 : i >= 11;
+      expected_sum[expected_count] = i == 11;
+      expected_mask[expected_count] = i >= 7 && i < 11 ? 4'h5 : 4'hF;
+      case (i)
+        7, 8, 9, 10: expected_base[expected_count] = 32'(region[0]);
+        11:          expected_base[expected_count] = 32'(region[5]);
+        12:          expected_base[expected_count] = 32'(region[4]);
+        default:     expected_base[expected_count] = 32'(region[i / 2]);
+      endcase
+      case (i)
+        2, 3:        expected_ready[expected_count] = READY_HOLD;
+        4, 5:        expected_ready[expected_count] = READY_TOGGLE;
+        7, 8, 9, 10: expected_ready[expected_count] = READY_ANY;
+        default:     expected_ready[expected_count] = READY_HIGH;
+      endcase
+      expected_count++;
+    end
+
+    // memory after the part
+    for (int t = 0; t < 32; t++) begin
+      thread = 32 * 32'(RATE_WARP) + 32'(t);
+      for (int i = 0; i < 6; i++) begin
+        value = rate_data(i == 5, thread);
+        load_store.expect_word(32'(region[i]) + 4 * thread, value);
+      end
+    end
+
+    // One launch of all threads, run to its EXIT. LD A is held back until ST A has left, so that every
+    // instruction with the ready high meets an idle port. The last work to land is the last row of the
+    // store to region E.
+    launch_number = launch_count;
+    front_end.add_launch({13'd0, RATE_WARP, RATE_PC, 32'hFFFF_FFFF});
+    front_end.add_step({STEP_LAUNCH, 5'd0, RATE_WARP, 48'd0});
+    front_end.add_step({STEP_SEND, 5'd0, RATE_WARP, 32'd0, RATE_PC + 16'd16});
+    front_end.add_step({STEP_ARRIVE, 56'd0});
+    front_end.add_step({STEP_WAIT, 24'd0, 32'd100});
+    front_end.add_step({STEP_SEND, 5'd0, RATE_WARP, 32'd0, RATE_PC + 16'd35});
+    front_end.add_step({STEP_DRAIN, 56'd0});
+    front_end.add_step({STEP_MARK, 48'd0, 8'(launch_number)});
+    status_words[1] = status_words[1] + 1;
+  endtask
+
+  // The held-row part follows the request-rate part. With ls_req_ready low, warp 0 (12 threads) stores three
+  // rows, and then warps 1 and 2 (4 threads each) one row each, so the five rows fill the request queue and
+  // the rows of warps 1 and 2 are its last two. Each store is followed by its warp's EXIT, and the ready
+  // stays low for HELD_WAIT cycles after the last EXIT is delivered.
+  task automatic add_held_part();
+    logic [63:0] words [0:5];
+    logic [2:0]  warp [0:2];
+    logic [31:0] mask [0:2];
+    logic [31:0] thread;
+    logic [15:0] pc;
+    int          launch_number;
+
+    warp[0] = 3'd0;
+    warp[1] = 3'd1;
+    warp[2] = 3'd2;
+    mask[0] = 32'h0000_0FFF;
+    mask[1] = 32'h0000_000F;
+    mask[2] = 32'h0000_000F;
+
+    // r1 global thread number, r3 its word in the region; the store's data is the pattern plus r1
+    pc = HELD_PC;
+    words[0] = instruction(OP_AND, pc, 5'd1, 5'd1, 5'd0, 2'd1, 16'd0);
+    words[1] = instruction(OP_IADD, pc + 1, 5'd1, 5'd1, 5'd0, 2'd3, 16'd0);
+    words[2] = instruction(OP_SHL, pc + 2, 5'd2, 5'd1, 5'd0, 2'd1, 16'd2);
+    words[3] = instruction(OP_IADD, pc + 3, 5'd3, 5'd2, 5'd0, 2'd1, HELD_REGION);
+    words[4] = instruction(OP_ST, pc + 4, 5'd0, 5'd3, 5'd0, 2'd3, HELD_PATTERN);
+    words[5] = instruction(OP_EXIT, pc + 5, 5'd0, 5'd0, 5'd0, 2'd0, 16'd0);
+    for (int i = 0; i < 6; i++)
+      front_end.add_program_word(pc + 16'(i), words[i]);
+
+    // After the ready rises the five held rows leave on consecutive cycles, which shows that all five
+    // were in the queue.
+    if (expected_count + 3 > 64)
+      fail("no room for the held-row part's memory instructions");
+    for (int i = 0; i < 3; i++) begin
+      expected_warp[expected_count] = warp[i];
+      expected_rows[expected_count] = i == 0 ? 3 : 1;
+      expected_gap[expected_count] = i == 0 ? 0 : i == 1 ? 3 : 1;
+      expected_checked[expected_count] = 1'b0;
+      expected_store[expected_count] = 1'b1;
+      expected_sum[expected_count] = 1'b0;
+      expected_mask[expected_count] = 4'hF;
+      expected_base[expected_count] = 32'(HELD_REGION);
+      expected_ready[expected_count] = READY_ANY;
+      expected_count++;
+    end
+
+    for (int i = 0; i < 3; i++)
+      for (int t = 0; t < 32; t++)
+        if (mask[i][t]) begin
+          thread = 32 * 32'(warp[i]) + 32'(t);
+          load_store.expect_word(32'(HELD_REGION) + 4 * thread, 32'(HELD_PATTERN) + thread);
+        end
+
+    // Every warp sets up its address first, and the stores then go one warp at a time, so that their
+    // rows reach the queue in the order 0, 1, 2.
+    launch_number = launch_count;
+    for (int i = 0; i < 3; i++)
+      front_end.add_launch({13'd0, warp[i], HELD_PC, mask[i]});
+    front_end.add_step({STEP_HOLD, 55'd0, 1'b1});
+    for (int i = 0; i < 3; i++)
+      front_end.add_step({STEP_LAUNCH, 5'd0, warp[i], 48'd0});
+    for (int i = 0; i < 3; i++)
+      front_end.add_step({STEP_SEND, 5'd0, warp[i], 32'd0, HELD_PC + 16'd4});
+    front_end.add_step({STEP_ARRIVE, 56'd0});
+    front_end.add_step({STEP_WAIT, 24'd0, 32'd60});
+    for (int i = 0; i < 3; i++) begin
+      front_end.add_step({STEP_SEND, 5'd0, warp[i], 32'd0, HELD_PC + 16'd6});
+      front_end.add_step({STEP_ARRIVE, 56'd0});
+      front_end.add_step({STEP_WAIT, 24'd0, i == 2 ? 32'(HELD_WAIT) : 32'd20});
+    end
+    front_end.add_step({STEP_HOLD, 56'd0});
+    front_end.add_step({STEP_DRAIN, 56'd0});
+    for (int i = 0; i < 3; i++)
+      front_end.add_step({STEP_MARK, 48'd0, 8'(launch_number + i)});
+    status_words[1] = status_words[1] + 3;
+  endtask
+
   task automatic check_initial_status(input logic [79:0] status, input logic [7:0] written);
     if (status[7:0] != written)
       fail($sformatf("warp_enable reads back 0x%02x after writing 0x%02x", status[7:0], written));
@@ -479,6 +906,7 @@
     random_order = 1'b0;
     gather = 1'b0;
     hazard_holds = 1'b0;
+    rate_part = 1'b0;
     directed_go = 1'b0;
     request_entry = 0;
     request_rows = 0;
@@ -490,7 +918,7 @@
       test_name = "";
     if (!$value$plusargs("cases=%s", case_folder))
       case_folder = "tests/cases";
-    case_folder = {case_folder, "/", test_name, "/"};
+    case_folder = {case_folder, "/", test_name == "hazards_rate" ? "hazards" : test_name, "/"};
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.25;
     if (!$value$plusargs("seed=%d", seed))
@@ -508,7 +936,10 @@
         delivery_gaps = 10;
         random_order = 1'b1;
       end
-      "hazards": hazard_holds = 1'b1;
+      "hazards_rate": begin
+        hazard_holds = 1'b1;
+        rate_part = 1'b1;
+      end
       "arith", "divergence": gather = 1'b1;
       "idle", "partial_half", "partial_alt", "core_reset", "ring_reset", "banks", "launch": ;
       default: fail({"unknown test '", test_name, "' (give +test=NAME)"});
@@ -547,6 +978,12 @@
           expected_warp[expected_count] = script_words[i][50:48];
           expected_rows[expected_count] = int'(script_words[i][35:32]);
           expected_gap[expected_count] = int'(script_words[i][31:0]);
+          expected_checked[expected_count] = 1'b0;
+          expected_store[expected_count] = 1'b0;
+          expected_sum[expected_count] = 1'b0;
+          expected_mask[expected_count] = 4'h0;
+          expected_base[expected_count] = '0;
+          expected_ready[expected_count] = READY_ANY;
           if (expected_rows[expected_count] < 1 || expected_rows[expected_count] > 8)
             fail($sformatf("directed.hex word %0d expects %0d rows", i, expected_rows[expected_count]));
           expected_count++;
@@ -567,6 +1004,10 @@
 
     // Both resets at the start; the core leaves reset after the ring has cleared its configuration.
     ring.power_on_reset();
+    if (rate_part) begin
+      add_rate_part();
+      add_held_part();
+    end
     repeat (8) @(posedge clk);
     #(period_ns * 0.3);
     rst_n = 1'b1;
@@ -688,7 +1129,7 @@
     end
 
     // The directed part starts on a quiet block, once nothing has been offered for a while.
-    if (script_words[0] != '1) begin
+    if (script_words[0] != '1 || rate_part) begin
       quiet_cycles = 0;
       for (int i = 0; i < SETTLE_LIMIT && quiet_cycles < DIRECTED_QUIET; i++) begin
         @(posedge clk);
@@ -713,6 +1154,19 @@
                        request_entry, expected_count));
       $display("directed part done at cycle %0d: %0d memory instructions in the expected order", cycle,
                expected_count);
+      if (rate_part) begin
+        if (rate_count == 0)
+          fail("no full LD or ST of the rate part met ls_req_ready high throughout");
+        $display("rate part: %0d instructions with ls_req_ready high, %0d with a hold, %0d toggling", rate_count,
+                 holds_seen, toggles_seen);
+        $display("FIGURE ls_cycles_per_row %0.3f", rate_sum / real'(rate_count));
+        if (rate_fault != "")
+          fail(rate_fault);
+        if (held_done != 3)
+          fail($sformatf("held-row part: %0d of its 3 completions checked", held_done));
+        $display("held-row part: cycles with the EXIT delivered and a request row held: %s",
+                 held_summary.substr(2, held_summary.len() - 1));
+      end
     end
     finishing = 1'b1;
 
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,7 +10,7 @@
 if [ -n "${CASES:-}" ]; then
   extra+=("+cases=$CASES")
 fi
-runs=(workload idle partial_half partial_alt core_reset ring_reset divergence arith hazards banks launch random)
+runs=(workload idle partial_half partial_alt core_reset ring_reset divergence arith hazards_rate banks launch random)
 if [ $# -gt 0 ]; then
   runs=("$@")
 fi
