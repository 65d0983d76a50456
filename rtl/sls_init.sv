module sls_init (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [9:0]  num_vars,
  input  logic [11:0] num_clauses,
  output logic        done,

  output logic        draw,
  input  logic [31:0] draw_value,
  output logic        word_write,
  output logic [3:0]  word_index,
  output logic [31:0] word_data,

  output logic        clear_valid,
  output logic [7:0]  clear_address,
  output logic        list_clear,

  output logic        literal_read,
  output logic [10:0] literal_clause,
  input  logic [42:0] literal_data0,
  input  logic [42:0] literal_data1,

  output logic [3:0]  lookup_word,
  input  logic [31:0] lookup_data,

  output logic        state_write,
  output logic [10:0] state_clause,
  output logic [22:0] state_data,
  input  logic [10:0] insert_position,
  output logic        insert_valid,
  output logic [10:0] insert_clause,
  output logic        break_valid,
  output logic [8:0]  break_variable,
  input  logic        units_idle
);

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    EVALUATE,
    FINISH
  } phase_t;

  phase_t phase;

  logic        chosen_valid;
  logic        chosen_first;
  logic        chosen_last;
  logic [8:0]  chosen_variable;
  logic        chosen_sign;
  logic [10:0] chosen_clause;
  logic [31:0] chosen_word;
  logic        result_valid;
  logic [10:0] result_clause;
  logic [2:0]  result_count;
  logic [8:0]  result_xor;

  // initial assignment and break clear
  logic [4:0]  draw_count;
  logic [8:0]  clear_count;
  logic [8:0]  clear_limit;
  logic        filling_done;
  logic [10:0] remaining;
  logic [31:0] word_mask;

  assign draw = phase == FILL && !draw_count[4];
  assign word_write = draw;
  assign word_index = draw_count[3:0];
  assign remaining = {1'b0, num_vars} - {2'b00, draw_count[3:0], 5'd0};

  always_comb begin
    if (remaining[10] || remaining == 11'd0) begin
      word_mask = 32'd0;
    end else if (remaining >= 11'd32) begin
      word_mask = 32'hffff_ffff;
    end else begin
      word_mask = ~(32'hffff_ffff << remaining[4:0]);
    end
  end

  assign word_data = draw_value & word_mask;
  assign clear_limit = num_vars[9:1] + {8'd0, num_vars[0]};
  assign clear_valid = phase == FILL && clear_count < clear_limit;
  assign clear_address = clear_count[7:0];
  assign filling_done = draw_count[4] && !clear_valid;
  assign list_clear = start;

  // literal reads, one clause ahead
  logic [11:0] read_clause;
  logic [11:0] evaluate_clause;
  logic [1:0]  inflight;
  logic [1:0]  ready;
  logic [1:0]  literal;
  logic        evaluating;
  logic [42:0] word;
  logic [2:0]  length;
  logic        select;
  logic        last_literal;

  assign literal_read = phase == EVALUATE && read_clause < num_clauses
    && (read_clause == evaluate_clause || read_clause == evaluate_clause + 12'd1);
  assign literal_clause = read_clause[10:0];

  assign evaluating = phase == EVALUATE && evaluate_clause < num_clauses;
  assign word = evaluate_clause[0] ? literal_data1 : literal_data0;
  assign length = word[42:40];
  assign select = evaluating && ready[evaluate_clause[0]];
  assign last_literal = {1'b0, literal} == length - 3'd1 || literal == 2'd3;

  // The sequence registers only move between START and the end of the
  // initialization, so their clock stops while the unit is idle. An edge in
  // IDLE therefore always carries START.
  logic sequence_enable;
  logic sequence_clock;

  assign sequence_enable = phase != IDLE || (start && rst_n);

  clock_gate u_sequence_gate (
    .clock       (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clock (sequence_clock)
  );

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      draw_count <= 5'd0;
      clear_count <= 9'd0;
      read_clause <= 12'd0;
      evaluate_clause <= 12'd0;
      inflight <= 2'b00;
      ready <= 2'b00;
      literal <= 2'd0;
    end else begin
      inflight[0] <= literal_read && !read_clause[0];
      inflight[1] <= literal_read && read_clause[0];
      if (inflight[0]) begin
        ready[0] <= 1'b1;
      end
      if (inflight[1]) begin
        ready[1] <= 1'b1;
      end
      if (select && last_literal) begin
        ready[evaluate_clause[0]] <= 1'b0;
      end
      if (literal_read) begin
        read_clause <= read_clause + 12'd1;
      end
      if (select) begin
        literal <= last_literal ? 2'd0 : literal + 2'd1;
      end
      if (select && last_literal) begin
        evaluate_clause <= evaluate_clause + 12'd1;
      end
      if (draw) begin
        draw_count <= draw_count + 5'd1;
      end
      if (clear_valid) begin
        clear_count <= clear_count + 9'd1;
      end
      case (phase)
        IDLE: begin
          phase <= FILL;
          draw_count <= 5'd0;
          clear_count <= 9'd0;
        end
        FILL: begin
          if (filling_done) begin
            phase <= EVALUATE;
            read_clause <= 12'd0;
            evaluate_clause <= 12'd0;
            ready <= 2'b00;
            literal <= 2'd0;
          end
        end
        EVALUATE: begin
          if (!evaluating && !chosen_valid && !result_valid) begin
            phase <= FINISH;
          end
        end
        default: begin
          if (units_idle) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign done = phase == FINISH && units_idle;

  // selected literal and its assignment word, the bit is picked in the next cycle
  logic [8:0] select_variable;

  assign select_variable = word[10 * literal + 1 +: 9];
  assign lookup_word = select_variable[8:5];

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= select;
    end
  end

  // A ready bit is only set for a clause below num_clauses, so this enable
  // equals select without its clause comparator.
  logic chosen_enable;
  logic chosen_clock;

  assign chosen_enable = phase == EVALUATE && ready[evaluate_clause[0]];

  clock_gate u_chosen_gate (
    .clock       (clk),
    .enable      (chosen_enable),
    .test_enable (scan_en),
    .gated_clock (chosen_clock)
  );

  always_ff @(posedge chosen_clock) begin
    chosen_first <= literal == 2'd0;
    chosen_last <= last_literal;
    chosen_variable <= select_variable;
    chosen_word <= lookup_data;
    chosen_sign <= word[10 * literal];
    chosen_clause <= evaluate_clause[10:0];
  end

  // true count and XOR of the true variables
  logic       literal_true;
  logic [2:0] count_sum;
  logic [8:0] xor_sum;
  logic [2:0] count_base;
  logic [8:0] xor_base;
  logic [2:0] count_partial;
  logic [8:0] xor_partial;

  assign literal_true = chosen_word[chosen_variable[4:0]] != chosen_sign;
  assign count_base = chosen_first ? 3'd0 : count_partial;
  assign xor_base = chosen_first ? 9'd0 : xor_partial;
  assign count_sum = count_base + {2'b00, literal_true};
  assign xor_sum = literal_true ? xor_base ^ chosen_variable : xor_base;

  logic partial_clock;

  clock_gate u_partial_gate (
    .clock       (clk),
    .enable      (chosen_valid),
    .test_enable (scan_en),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    count_partial <= count_sum;
    xor_partial <= xor_sum;
  end

  // clause state, list append and break count

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= chosen_valid && chosen_last;
    end
  end

  logic result_clock;

  clock_gate u_result_gate (
    .clock       (clk),
    .enable      (chosen_valid && chosen_last),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_clause <= chosen_clause;
    result_count <= count_sum;
    result_xor <= xor_sum;
  end

  assign state_write = result_valid;
  assign state_clause = result_clause;
  assign insert_valid = result_valid && result_count == 3'd0;
  assign insert_clause = result_clause;
  assign state_data = {insert_valid ? insert_position : 11'd0, result_xor, result_count};
  assign break_valid = result_valid && result_count == 3'd1;
  assign break_variable = result_xor;

endmodule
