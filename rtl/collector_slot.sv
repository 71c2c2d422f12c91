// Operand slot of a collector unit
//
// The slot requests the rows of its register in ascending order, one request register at a time, while
// fewer than two granted rows wait for dispatch. A granted row arrives on the bank read bus in the next
// cycle and either dispatches straight from the bus or is written into one of two row buffers, which are
// used in turn. Buffer words load under their own clock gates, enabled one cycle ahead from flops. The
// slot runs on its unit's clock.
module collector_slot (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // unit loaded by issue
  input  logic              load,
  input  logic              load_reads,
  input  logic [7:0]        load_rows,

  // unit state
  input  logic [3:0]        bank,
  input  logic [31:0]       mask,

  // bank arbitration
  output logic [3:0]        request,
  output logic [2:0]        request_row,
  input  logic [3:0]        grant,
  input  logic [3:0][127:0] bus,

  // dispatch
  input  logic              dispatch,
  input  logic              decide,
  output logic              available,
  output logic              direct,
  output logic              buffer_next,
  output logic [1:0][127:0] buffer,

  // rows still to be read from the bank
  output logic              reading,
  output logic              reading_next,
  output logic [7:0]        to_request,
  output logic              refused
);

  logic       request_valid;
  logic [1:0] held;
  logic       grant_pointer;
  logic       dispatch_pointer;
  logic [1:0][3:0] write_enable;

  logic       granted;
  logic [1:0] held_after;
  logic [1:0] held_next;
  logic [7:0] next_row;
  logic [3:0] row_mask;

  assign granted = |(grant & request);
  assign held_after = held - 2'(dispatch);
  assign held_next = held_after + 2'(granted);
  assign available = held_next != 2'd0;
  assign direct = held_after == 2'd0;
  assign buffer_next = dispatch_pointer ^ dispatch;
  assign next_row = lowest_row(to_request);
  assign row_mask = mask[4*request_row +: 4];
  assign request_valid = |request;
  assign reading = request_valid | (|to_request);
  assign reading_next = (request_valid & ~granted) | (|to_request);
  assign refused = request_valid & ~granted;

  function automatic logic [7:0] lowest_row(input logic [7:0] rows);
    return rows & (~rows + 8'd1);
  endfunction

  function automatic logic [2:0] row_index(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // request register and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
      to_request <= '0;
      held <= '0;
      grant_pointer <= 1'b0;
      dispatch_pointer <= 1'b0;
      write_enable <= '0;
    end else begin
      if (load) begin
        request <= '0;
        to_request <= load_reads ? load_rows : 8'd0;
        held <= '0;
        grant_pointer <= 1'b0;
        dispatch_pointer <= 1'b0;
      end else begin
        if (request_valid & ~granted) begin
          request <= request;
        end else if ((to_request != 8'd0) & (held_next != 2'd2)) begin
          request <= bank;
          to_request <= to_request & ~next_row;
        end else begin
          request <= '0;
        end
        held <= held_next;
        grant_pointer <= grant_pointer ^ granted;
        dispatch_pointer <= dispatch_pointer ^ dispatch;
      end

      // a granted row that is not taken straight off the bus goes to a buffer
      for (int k = 0; k < 2; k++) begin
        write_enable[k] <= (granted & ~(decide & direct) & (grant_pointer == 1'(k))) ? row_mask : 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~request_valid | granted) begin
      request_row <= row_index(next_row);
    end
  end

  // row buffers
  logic [127:0] bank_bus;

  always_comb begin
    bank_bus = '0;
    for (int b = 0; b < 4; b++) begin
      bank_bus = bank_bus | (bank[b] ? bus[b] : 128'd0);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    for (genvar j = 0; j < 4; j++) begin : g_word
      logic word_clk;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (write_enable[k][j]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [31:0] word;

      always_ff @(posedge word_clk) begin
        word <= bank_bus[32*j +: 32];
      end

      assign buffer[k][32*j +: 32] = word;
    end
  end

endmodule
