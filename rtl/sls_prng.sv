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

  // value is the result of the next draw, so a draw needs no logic after the register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 32'h0004_2021;
    end else if (load) begin
      value <= advance(first_state);
    end else if (draw) begin
      value <= advance(value);
    end
  end

endmodule
