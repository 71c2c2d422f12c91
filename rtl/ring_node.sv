// Register ring node
//
// An 80-bit shift register on ring_clk captures the status fields and shifts them out, and its low
// eight bits update the warp-enable configuration. The ring inputs are sampled into flops first, and
// the shift register has no reset, so shifts count from the first edge. The counters cross from clk by
// a toggle handshake: the ring side requests, the core side copies both counters into a snapshot and
// acknowledges, and the ring side copies the snapshot once the acknowledge matches its request.
module ring_node (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,

  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] issued_count,
  input  logic [31:0] conflict_count,
  input  logic [7:0]  warp_error,
  output logic [7:0]  warp_enable
);

  // ---------------------------------------------------------------------------------------------
  // Ring side

  logic        in_sample;
  logic        shift_sample;
  logic        capture_sample;
  logic        update_sample;
  logic        capture;
  logic        update;
  logic [79:0] shift_reg;
  logic [7:0]  config_reg;
  logic [7:0]  error_sync;
  logic        request;
  logic        acknowledge_sync;
  logic        copy_take;
  logic [63:0] counter_copy;
  logic [63:0] snapshot;
  logic        request_sync;
  logic        acknowledge;

  always_ff @(posedge ring_clk) begin
    in_sample <= ring_in;
    shift_sample <= ring_shift;
    capture_sample <= ring_capture;
    update_sample <= ring_update;
  end

  assign capture = capture_sample & ~ring_rst;
  assign update = update_sample & ~ring_rst;

  // shift register
  logic shift_clk;

  clock_gate u_shift_gate (
    .clk         (ring_clk),
    .enable      (shift_sample | capture_sample),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (capture) begin
      shift_reg <= {copy_take ? snapshot : counter_copy, error_sync, config_reg};
    end else if (shift_sample) begin
      shift_reg <= {in_sample, shift_reg[79:1]};
    end
  end

  assign ring_out = shift_reg[0];

  // configuration
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (ring_clk),
    .enable      (update_sample | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (ring_rst) begin
      config_reg <= '0;
    end else if (update) begin
      config_reg <= shift_reg[7:0];
    end
  end

  // error bits from clk
  for (genvar w = 0; w < 8; w++) begin : g_error
    sync_2ff u_error_sync (
      .clk (ring_clk),
      .d   (warp_error[w]),
      .q   (error_sync[w])
    );
  end

  // counter handshake, ring side
  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign copy_take = acknowledge_sync == request;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (copy_take) begin
      request <= ~request;
    end
  end

  logic copy_clk;

  // The snapshot does not change while the acknowledge matches the request, so a capture in the
  // copy edge can take it directly.
  clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (copy_take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    counter_copy <= snapshot;
  end

  // ---------------------------------------------------------------------------------------------
  // Core side

  logic snapshot_clk;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // the snapshot loads in the edge that acknowledges a new request
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (request_sync ^ acknowledge),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {conflict_count, issued_count};
  end

  // warp enables into clk
  for (genvar w = 0; w < 8; w++) begin : g_enable
    sync_2ff u_enable_sync (
      .clk (clk),
      .d   (config_reg[w]),
      .q   (warp_enable[w])
    );
  end

endmodule
