// Every break score counts the clauses in which one literal alone is true, so
// the specification bounds it by C, at most 2,048. Only the value that the
// score register loads at P7 is bounded here, because only that register is mutated.
module score_width_bound (
  input logic [10:1] stage,
  input logic [15:0] read0
);

  always_comb begin
    if (stage[7]) begin
      assume (read0 <= 16'd2048);
    end
  end

endmodule

bind sls_pick score_width_bound u_score_width_bound (.*);
