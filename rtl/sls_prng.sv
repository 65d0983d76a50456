module sls_prng (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [31:0] seed,
  input  logic        draw,
  output logic [31:0] value
);

  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] x;
    x = state ^ (state << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  logic [31:0] first_state;

  assign first_state = seed == 32'd0 ? 32'd1 : seed;

  // load and draw come from other units, so rst_n keeps the gate shut in reset
  logic value_enable;
  logic value_clock;

  assign value_enable = (load || draw) && rst_n;

  clock_gate u_value_gate (
    .clock       (clk),
    .enable      (value_enable),
    .test_enable (scan_en),
    .gated_clock (value_clock)
  );

  // value is the result of the next draw, so a draw needs no logic after the register
  always_ff @(posedge value_clock or negedge rst_n) begin
    if (!rst_n) begin
      value <= 32'h0004_2021;
    end else begin
      value <= load ? advance(first_state) : advance(value);
    end
  end

endmodule
