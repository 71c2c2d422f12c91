// Unit testbench of one lane, driven from a vector file
//
// Vectors are issued back to back with random idle cycles between bursts, and every result is
// compared five cycles after its issue. In idle cycles the operand ports carry random values, and
// the bench checks that no input or stage register moves and that the valid bits follow the issue
// history. One reset in mid-traffic drops the work in flight, which is issued again afterwards.
module lane_tb;

  localparam int LATENCY = 5;
  localparam int HISTORY = 8;
  localparam int MAX_VECTORS = 400000;

  logic        clk;
  logic        rst;
  logic        in_load;
  logic [5:0]  in_op;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [31:0] result;

  lane dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .in_load     (in_load),
    .in_op       (in_op),
    .in_a        (in_a),
    .in_b        (in_b),
    .in_c        (in_c),
    .result      (result)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // vectors
  logic [5:0]  vector_op       [MAX_VECTORS];
  logic [31:0] vector_a        [MAX_VECTORS];
  logic [31:0] vector_b        [MAX_VECTORS];
  logic [31:0] vector_c        [MAX_VECTORS];
  logic [31:0] vector_expected [MAX_VECTORS];
  int          vector_count;

  task automatic read_vectors(input string path);
    int    file;
    int    fields;
    string line;
    logic [31:0] word [5];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    vector_count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h", word[0], word[1], word[2], word[3], word[4]);
      if (fields != 5 || vector_count == MAX_VECTORS) begin
        $display("bad vector line: %s", line);
        $display("0 passed, 1 failed");
        $finish;
      end
      vector_op[vector_count] = word[0][5:0];
      vector_a[vector_count] = word[1];
      vector_b[vector_count] = word[2];
      vector_c[vector_count] = word[3];
      vector_expected[vector_count] = word[4];
      vector_count++;
    end
    $fclose(file);
  endtask

  // Issue history, indexed by cycle modulo HISTORY. A slot holds the vector issued in that cycle
  // or -1, and the last cycle in which that work is still in the lane (a reset drops it).
  int   issued [HISTORY];
  int   alive_until [HISTORY];
  int   cycle;
  int   checked;
  int   passed;
  int   failed;
  int   reported;
  int   retry [$];

  localparam int FOREVER = 32'h7FFF_FFFF;

  function automatic int slot(input int back);
    return (cycle - back + 4 * HISTORY) % HISTORY;
  endfunction

  // the vector issued some cycles back, if it was still in the lane at cycle at
  function automatic int in_lane(input int back, input int at);
    if (issued[slot(back)] >= 0 && at <= alive_until[slot(back)]) begin
      return issued[slot(back)];
    end
    return -1;
  endfunction

  function automatic logic is_fma(input int index);
    return index >= 0 && vector_op[index] <= 6'h02;
  endfunction

  function automatic logic is_int(input int index);
    return index >= 0 && vector_op[index] > 6'h02;
  endfunction

  task automatic fail(input string message);
    failed++;
    if (reported < 20) begin
      $display("cycle %0d: %s", cycle, message);
      reported++;
    end
  endtask

  // Checks at the falling edge, against the values seen one cycle before
  logic        checking;
  logic [31:0] last_result;
  logic [5:0]  last_opcode;
  logic [31:0] last_a;
  logic [31:0] last_b;
  logic [31:0] last_c;
  logic [35:0] last_fma_stage1;
  logic [75:0] last_fma_stage2;
  logic [23:0] last_fma_stage3;
  logic [31:0] last_int_stage1;
  logic [31:0] last_int_stage2;
  logic [31:0] last_int_stage3;
  logic [3:0]  last_fma_valid;
  logic [2:0]  last_int_valid;
  logic        last_in_load;

  always @(negedge clk) begin
    int         index;
    logic [3:0] expect_fma;
    logic [2:0] expect_int;

    // valid bits against the issue history
    for (int stage = 0; stage < 4; stage++) begin
      index = in_lane(stage + 1, cycle);
      expect_fma[stage] = is_fma(index);
      if (stage < 3) begin
        expect_int[stage] = is_int(index);
      end
    end

    if (checking) begin
      // result of the vector issued LATENCY cycles ago
      index = in_lane(LATENCY, cycle - 1);
      if (index >= 0) begin
        checked++;
        if (result === vector_expected[index]) begin
          passed++;
        end else begin
          fail($sformatf("vector %0d op %02x a %08x b %08x c %08x: got %08x, expected %08x",
                         index, vector_op[index], vector_a[index], vector_b[index], vector_c[index],
                         result, vector_expected[index]));
        end
      end else if (result !== last_result) begin
        fail("result register moved with no work arriving");
      end

      if (dut.fma_valid !== expect_fma || dut.int_valid !== expect_int) begin
        fail($sformatf("valid bits fma %b int %b, expected %b and %b",
                       dut.fma_valid, dut.int_valid, expect_fma, expect_int));
      end

      // idle slots leave the registers still
      if (!last_in_load && {dut.opcode, dut.operand_a, dut.operand_b, dut.operand_c}
                           !== {last_opcode, last_a, last_b, last_c}) begin
        fail("input registers loaded with in_load low");
      end
      if (!last_fma_valid[0] && dut.u_fma.s1_product_high !== last_fma_stage1) begin
        fail("FMA stage 1 registers moved with no valid");
      end
      if (!last_fma_valid[1] && dut.u_fma.s2_magnitude !== last_fma_stage2) begin
        fail("FMA stage 2 registers moved with no valid");
      end
      if (!last_fma_valid[2] && dut.u_fma.s3_mantissa !== last_fma_stage3) begin
        fail("FMA stage 3 registers moved with no valid");
      end
      if (!last_int_valid[0] && dut.u_int.s1_result !== last_int_stage1) begin
        fail("integer stage 1 register moved with no valid");
      end
      if (!last_int_valid[1] && dut.u_int.s2_result !== last_int_stage2) begin
        fail("integer stage 2 register moved with no valid");
      end
      if (!last_int_valid[2] && dut.u_int.result !== last_int_stage3) begin
        fail("integer stage 3 register moved with no valid");
      end
    end

    last_result = result;
    last_opcode = dut.opcode;
    last_a = dut.operand_a;
    last_b = dut.operand_b;
    last_c = dut.operand_c;
    last_fma_stage1 = dut.u_fma.s1_product_high;
    last_fma_stage2 = dut.u_fma.s2_magnitude;
    last_fma_stage3 = dut.u_fma.s3_mantissa;
    last_int_stage1 = dut.u_int.s1_result;
    last_int_stage2 = dut.u_int.s2_result;
    last_int_stage3 = dut.u_int.result;
    last_fma_valid = expect_fma;
    last_int_valid = expect_int;
    last_in_load = in_load;
  end

  // stimulus
  initial begin
    string path;
    int    next;
    int    idle;
    int    reset_at;
    int    reset_left;
    int    index;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lane_vectors.hex";
    end
    read_vectors(path);
    if (vector_count == 0) begin
      $display("no vectors in %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end

    for (int i = 0; i < HISTORY; i++) begin
      issued[i] = -1;
      alive_until[i] = FOREVER;
    end
    cycle = 0;
    checked = 0;
    passed = 0;
    failed = 0;
    reported = 0;
    checking = 1'b0;
    rst = 1'b1;
    in_load = 1'b0;
    in_op = '0;
    in_a = '0;
    in_b = '0;
    in_c = '0;
    repeat (3) @(posedge clk);

    next = 0;
    idle = 0;
    reset_at = vector_count / 2;
    reset_left = 0;
    while (next < vector_count || retry.size() > 0) begin
      @(posedge clk);
      #1;
      cycle++;
      issued[slot(0)] = -1;
      alive_until[slot(0)] = FOREVER;
      rst = 1'b0;
      checking = 1'b1;

      // A reset in mid-traffic, two cycles long. Work not yet in the result register is lost and
      // is issued again, starting in the first cycle after the reset.
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left > 0) begin
          rst = 1'b1;
          in_load = 1'b0;
          continue;
        end
        idle = 0;
      end else if (next == reset_at) begin
        rst = 1'b1;
        in_load = 1'b0;
        reset_left = 2;
        reset_at = -1;
        for (int back = 1; back <= 3; back++) begin
          if (issued[slot(back)] >= 0) begin
            retry.push_back(issued[slot(back)]);
            alive_until[slot(back)] = cycle;
          end
        end
        continue;
      end else if (idle == 0 && $urandom_range(99) < 8) begin
        idle = $urandom_range(4, 1);
      end

      // idle cycles carry random operands
      if (idle > 0) begin
        idle--;
        in_load = 1'b0;
        in_op = 6'($urandom());
        in_a = $urandom();
        in_b = $urandom();
        in_c = $urandom();
        continue;
      end

      if (retry.size() > 0) begin
        index = retry.pop_front();
      end else begin
        index = next;
        next++;
      end
      issued[slot(0)] = index;
      in_load = 1'b1;
      in_op = vector_op[index];
      in_a = vector_a[index];
      in_b = vector_b[index];
      in_c = vector_c[index];
    end

    // drain
    repeat (LATENCY + 2) begin
      @(posedge clk);
      #1;
      cycle++;
      issued[slot(0)] = -1;
      alive_until[slot(0)] = FOREVER;
      in_load = 1'b0;
    end
    @(negedge clk);

    if (checked != vector_count) begin
      fail($sformatf("%0d results checked for %0d vectors", checked, vector_count));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
