module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic [1:0] stage;

  // The pin is sampled for assertion as well as release, so the domain
  // enters and leaves reset only at an edge of its own clock and no output
  // moves between edges. The clock must run while the pin is low.
  always_ff @(posedge clock) begin
    stage <= {stage[0], reset_n_in};
  end

  // scan drives the domain reset straight from its pin
  assign reset_n_out = scan_mode ? reset_n_in : stage[1];

endmodule
