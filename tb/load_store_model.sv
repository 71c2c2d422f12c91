// Load-store unit and data memory as seen by the testbench
module load_store_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cycle,
  input  logic [31:0]  seed,
  input  int           stall_percent,
  input  logic         hazard_holds,
  input  logic         request_hold,

  input  logic         ls_req_valid,
  output logic         ls_req_ready,
  input  logic         ls_req_store,
  input  logic [2:0]   ls_req_tag,
  input  logic [2:0]   ls_req_warp,
  input  logic [2:0]   ls_req_row,
  input  logic [3:0]   ls_req_mask,
  input  logic [127:0] ls_req_addr,
  input  logic [127:0] ls_req_data,

  output logic         ls_ret_valid,
  input  logic         ls_ret_ready,
  output logic [2:0]   ls_ret_tag,
  output logic [2:0]   ls_ret_row,
  output logic [127:0] ls_ret_data,

  output int           outstanding,
  output int           discarded,
  output logic         store_held,
  output logic         load_held
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 16384;
  localparam int LATENCY_MIN = 24;
  localparam int LATENCY_SPAN = 41;
  localparam int HOLD_CYCLES = 100;
  localparam int PACE_CYCLES = 40;

  logic [31:0]  memory_words [0:WORDS-1];
  logic [31:0]  expect_words [0:WORDS-1];

  // returns waiting, indexed by {tag, row}
  logic         pending_valid [0:63];
  logic [31:0]  pending_due [0:63];
  logic [127:0] pending_data [0:63];

  logic         presenting;
  logic [5:0]   presented;
  logic         ready_base;
  int           hold_left;
  int           pace_left;
  logic         store_hold_done;
  logic         load_hold_done;
  logic         hold_trigger;
  logic [31:0]  random_state;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d (%0.3f ns): load-store unit: %s", cycle, $realtime, message);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // case files
  initial begin
    string test_name;
    string folder;
    int    file;

    for (int i = 0; i < WORDS; i++) begin
      memory_words[i] = '0;
      expect_words[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", test_name, "/"};
    file = $fopen({folder, "memory.hex"}, "r");
    if (file == 0)
      fail({"cannot read ", folder, "memory.hex"});
    $fclose(file);
    file = $fopen({folder, "expect.hex"}, "r");
    if (file == 0)
      fail({"cannot read ", folder, "expect.hex"});
    $fclose(file);
    $readmemh({folder, "memory.hex"}, memory_words);
    $readmemh({folder, "expect.hex"}, expect_words);
  end

  // Final memory against expect.hex; prints the first mismatches
  task automatic check_memory(output int mismatches);
    mismatches = 0;
    for (int i = 0; i < WORDS; i++)
      if (memory_words[i] !== expect_words[i]) begin
        if (mismatches < 10)
          $display("memory mismatch at byte address 0x%04x: expected 0x%08x, got 0x%08x",
                   i * 4, expect_words[i], memory_words[i]);
        mismatches++;
      end
  endtask

  // The hazards run holds the ready low when the first store row appears, and again when a load row
  // appears after that hold. The trigger is combinational so that the triggering row itself waits.
  // After each hold the ready is high only every other cycle for a while, so that the queue inside
  // the block stays full and the rows that were waiting behind it reach the east edge late. The
  // directed part of a case holds the ready through request_hold.
  assign hold_trigger = hazard_holds && rst_n && ls_req_valid &&
                        ((!store_hold_done && ls_req_store) ||
                         (store_hold_done && !load_hold_done && !ls_req_store));
  assign ls_req_ready = ready_base && hold_left == 0 && !hold_trigger && pace_left % 2 == 0 && !request_hold;
  assign store_held = store_hold_done;
  assign load_held = load_hold_done;

  initial begin
    presenting = 1'b0;
    presented = '0;
    ready_base = 1'b0;
    hold_left = 0;
    pace_left = 0;
    store_hold_done = 1'b0;
    load_hold_done = 1'b0;
    random_state = 32'h1;
    ls_ret_valid = 1'b0;
    ls_ret_tag = '0;
    ls_ret_row = '0;
    ls_ret_data = '0;
    outstanding = 0;
    discarded = 0;
    for (int i = 0; i < 64; i++) begin
      pending_valid[i] = 1'b0;
      pending_due[i] = '0;
      pending_data[i] = '0;
    end
  end

  always @(posedge clk) begin
    logic [31:0] address;
    logic [127:0] row_data;
    logic [5:0]  slot;
    int          waiting;
    int          ready_rows;
    int          choice;

    if (!rst_n) begin
      // Core reset: drop every request and return still held, before rst_n rises.
      waiting = 0;
      for (int i = 0; i < 64; i++) begin
        if (pending_valid[i])
          waiting++;
        pending_valid[i] = 1'b0;
      end
      if (waiting != 0)
        discarded <= waiting;
      presenting = 1'b0;
      random_state = seed ^ 32'hC0FF_EE11;
      if (random_state == 0)
        random_state = 32'h1;
      ls_ret_valid <= 1'b0;
      ready_base <= 1'b0;
      hold_left <= 0;
      pace_left <= 0;
      outstanding <= 0;
    end else begin
      // return taken
      if (presenting && ls_ret_ready) begin
        pending_valid[presented] = 1'b0;
        presenting = 1'b0;
      end

      // Stores and loads act at request time, in request order, so one address sees them in order.
      if (ls_req_valid && ls_req_ready) begin
        slot = {ls_req_tag, ls_req_row};
        row_data = '0;
        for (int j = 0; j < 4; j++) begin
          address = ls_req_addr[32*j +: 32];
          if (ls_req_mask[j]) begin
            if (address[1:0] != 2'b00)
              fail($sformatf("warp %0d row %0d thread %0d: unaligned address 0x%08x",
                             ls_req_warp, ls_req_row, 4 * ls_req_row + j, address));
            if (address >= 32'(WORDS * 4))
              fail($sformatf("warp %0d row %0d thread %0d: address 0x%08x is outside the memory",
                             ls_req_warp, ls_req_row, 4 * ls_req_row + j, address));
            if (ls_req_store)
              memory_words[address[15:2]] = ls_req_data[32*j +: 32];
            else
              row_data[32*j +: 32] = memory_words[address[15:2]];
          end else begin
            row_data[32*j +: 32] = 32'hBAD0_0000 | {16'd0, 1'b0, ls_req_warp, 1'b0, ls_req_tag,
                                                              1'b0, ls_req_row, 2'd0, 2'(j)};
          end
        end
        if (!ls_req_store) begin
          if (pending_valid[slot])
            fail($sformatf("load tag %0d row %0d requested again before its return", ls_req_tag, ls_req_row));
          pending_valid[slot] = 1'b1;
          pending_data[slot] = row_data;
          pending_due[slot] = cycle + 32'(LATENCY_MIN) + (next_random() % 32'(LATENCY_SPAN));
        end
      end

      // next return: any row that is due, in random order
      waiting = 0;
      ready_rows = 0;
      for (int i = 0; i < 64; i++)
        if (pending_valid[i]) begin
          waiting++;
          if (pending_due[i] <= cycle)
            ready_rows++;
        end
      if (!presenting && ready_rows != 0) begin
        choice = int'(next_random() % 32'(ready_rows));
        for (int i = 0; i < 64; i++)
          if (pending_valid[i] && pending_due[i] <= cycle) begin
            if (choice == 0)
              presented = 6'(i);
            choice--;
          end
        presenting = 1'b1;
        ls_ret_tag <= presented[5:3];
        ls_ret_row <= presented[2:0];
        ls_ret_data <= pending_data[presented];
      end
      ls_ret_valid <= presenting;
      outstanding <= waiting;

      // request back-pressure
      if (hold_trigger) begin
        hold_left <= HOLD_CYCLES;
        pace_left <= HOLD_CYCLES + PACE_CYCLES;
        if (ls_req_store)
          store_hold_done <= 1'b1;
        else
          load_hold_done <= 1'b1;
      end else begin
        if (hold_left != 0)
          hold_left <= hold_left - 1;
        if (pace_left != 0)
          pace_left <= pace_left - 1;
      end
      ready_base <= stall_percent == 0 || int'(next_random() % 100) >= stall_percent;
    end
  end

endmodule
