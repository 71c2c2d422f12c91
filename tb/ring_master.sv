// Register ring master on ring_clk
module ring_master (
  input  logic        ring_clk,
  input  real         clk_period_ns,
  input  logic [31:0] seed,

  output logic        ring_rst_n,
  output logic        ring_in,
  output logic        ring_shift,
  output logic        ring_capture,
  output logic        ring_update,
  input  logic        ring_out,

  // configuration as the block must see it from enables_settle_time on
  output logic [7:0]  enables,
  output realtime     enables_settle_time,
  output int          updates
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_STEPS = 256;

  // One step a ring_clk cycle: {update, capture, shift, in}, driven 1 ns after the rising edge.
  // Inputs are sampled at the next edge and act at the one after, so the shift register state after
  // the action of step k is seen at ring_out in seen[k + 2].
  logic [3:0] steps [0:MAX_STEPS-1];
  logic       seen [0:MAX_STEPS+2];
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    enables = '0;
    enables_settle_time = 0.0;
    updates = 0;
    random_state = 32'h1;
  end

  // Plays steps 0 to count-1 from the next rising edge. An update at update_step sets the
  // configuration to update_value at its action edge. With release set, ring_rst_n rises at a random
  // point between the edge that starts step 0 and the next edge, which samples step 0.
  task automatic play(input int count, input logic release_reset, input int update_step,
                      input logic [7:0] update_value);
    realtime release_delay;

    for (int k = 0; k < count + 3; k++) begin
      @(posedge ring_clk);
      if (update_step >= 0 && k == update_step + 2) begin
        enables = update_value;
        enables_settle_time = $realtime + 10.0 * clk_period_ns;
        updates++;
      end
      #1;
      if (k < count)
        {ring_update, ring_capture, ring_shift, ring_in} = steps[k];
      else
        {ring_update, ring_capture, ring_shift, ring_in} = 4'b0000;
      if (k == 0 && release_reset) begin
        release_delay = 0.1 + real'(next_random() % 8000) / 1000.0;
        fork
          begin
            #(release_delay);
            ring_rst_n = 1'b1;
          end
        join_none
      end
      @(negedge ring_clk);
      seen[k] = ring_out;
    end
  endtask

  // Ring reset at power-on: both domains start in reset, and the ring leaves it at a random phase.
  task automatic power_on_reset();
    random_state = seed ^ 32'hA5A5_0F0F;
    if (random_state == 0)
      random_state = 32'h1;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(1.0 + real'(next_random() % 8000) / 1000.0);
    ring_rst_n = 1'b1;
    enables = '0;
    enables_settle_time = $realtime + 10.0 * clk_period_ns;
  endtask

  // Ring reset asserted alone; the configuration is cleared once the synchronized reset acts.
  task automatic assert_reset();
    ring_rst_n = 1'b0;
    enables = '0;
    enables_settle_time = $realtime + 50.0 + 10.0 * clk_period_ns;
  endtask

  // Write the configuration: 80 bits in, the bit for position 0 first, then update.
  task automatic write_enables(input logic [7:0] value);
    logic [79:0] pattern;

    pattern = {72'hFFFF_FFFF_FFFF_FFFF_FF, value};
    for (int k = 0; k < 80; k++)
      steps[k] = {3'b001, pattern[k]};
    steps[80] = 4'b1000;
    play(81, 1'b0, 80, value);
  endtask

  // Capture the status fields and shift them out. Ones are shifted in behind them, so the shift
  // register holds all ones afterwards.
  task automatic read_status(output logic [79:0] status);
    steps[0] = 4'b0100;
    for (int k = 1; k <= 80; k++)
      steps[k] = 4'b0011;
    play(81, 1'b0, -1, 8'h00);
    for (int i = 0; i < 80; i++)
      status[i] = seen[2 + i];
  endtask

  // Release the ring reset and shift the pattern in from the first edge after the release. Step 0
  // also carries an update, which the synchronized reset must ignore. The pattern is then shifted
  // through once more to read the shift register back, updated into the configuration, captured
  // and read out.
  task automatic release_with_pattern(input logic [79:0] pattern, output logic [79:0] shifted,
                                      output logic [79:0] status);
    for (int k = 0; k < 80; k++) begin
      steps[k] = {3'b001, pattern[k]};
      steps[80 + k] = {3'b001, pattern[k]};
    end
    steps[0] = {3'b101, pattern[0]};
    steps[160] = 4'b1000;
    steps[161] = 4'b0100;
    for (int k = 162; k < 242; k++)
      steps[k] = 4'b0011;
    play(242, 1'b1, 160, pattern[7:0]);
    for (int i = 0; i < 80; i++) begin
      shifted[i] = seen[81 + i];
      status[i] = seen[163 + i];
    end
  endtask

endmodule
