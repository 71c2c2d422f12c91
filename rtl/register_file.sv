// Register file: four banks of two macros, one read bus per bank
module register_file (
  input  logic              clk,
  input  logic              select_clk,
  input  logic [3:0]        ce,
  input  logic [3:0]        we,
  input  logic [3:0][8:0]   address,
  input  logic [3:0][127:0] wdata,
  output logic [3:0][127:0] bus
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [127:0] rdata_low;
    logic [127:0] rdata_high;
    logic         high_selected;

    rf_ram u_low (
      .clk   (clk),
      .ce    (ce[b] & ~address[b][8]),
      .we    (we[b]),
      .addr  (address[b][7:0]),
      .wdata (wdata[b]),
      .rdata (rdata_low)
    );

    rf_ram u_high (
      .clk   (clk),
      .ce    (ce[b] & address[b][8]),
      .we    (we[b]),
      .addr  (address[b][7:0]),
      .wdata (wdata[b]),
      .rdata (rdata_high)
    );

    // macro of the last access, on a clock that runs in every cycle with an access
    always_ff @(posedge select_clk) begin
      high_selected <= address[b][8];
    end

    assign bus[b] = high_selected ? rdata_high : rdata_low;
  end

endmodule
