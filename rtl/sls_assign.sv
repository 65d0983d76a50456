module sls_assign (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_write,
  input  logic [3:0]  word_index,
  input  logic [31:0] word_data,
  input  logic        flip,
  input  logic [8:0]  flip_variable,

  input  logic [3:0]  lookup_word,
  output logic [31:0] lookup_data,

  input  logic        best_copy,
  input  logic [11:0] unsat_count,
  output logic [11:0] best_count,

  input  logic [3:0]  read_word,
  input  logic        read_best,
  output logic [31:0] read_data
);

  logic [31:0] current [16];
  logic [31:0] best [16];
  logic [31:0]       flip_mask;
  logic              best_clock;

  assign flip_mask = 32'd1 << flip_variable[4:0];

  // current assignment, one gated clock per word
  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        enable;
    logic        word_clock;
    logic [31:0] value;

    assign enable = (word_write && word_index == w) || (flip && flip_variable[8:5] == w);

    clock_gate u_gate (
      .clock       (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (word_write) begin
        value <= word_data;
      end else begin
        value <= value ^ flip_mask;
      end
    end

    assign current[w] = value;
  end

  // best copy in one cycle
  clock_gate u_best_gate (
    .clock       (clk),
    .enable      (best_copy),
    .test_enable (scan_en),
    .gated_clock (best_clock)
  );

  always_ff @(posedge best_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < 16; w++) begin
        best[w] <= 32'd0;
      end
      best_count <= 12'd0;
    end else begin
      for (int w = 0; w < 16; w++) begin
        best[w] <= current[w];
      end
      best_count <= unsat_count;
    end
  end

  assign lookup_data = current[lookup_word];

  // The readout word reloads only after its selection or either assignment has changed, so it
  // always holds the value that a reload in every cycle would give.
  logic       changed;
  logic [4:0] selection;
  logic [4:0] read_selection;
  logic       read_enable;
  logic       read_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed <= 1'b0;
    end else begin
      changed <= word_write || flip || best_copy;
    end
  end

  assign selection = {read_best, read_word};
  assign read_enable = changed || (rst_n && selection != read_selection);

  clock_gate u_read_gate (
    .clock       (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_selection <= 5'd0;
      read_data <= 32'd0;
    end else begin
      read_selection <= selection;
      read_data <= read_best ? best[read_word] : current[read_word];
    end
  end

endmodule
