module sls_pick (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,

  input  logic [31:0]     draw_value,
  output logic            draw,
  input  logic [11:0]     count,
  input  logic [15:0]     noise,

  output logic            list_read,
  output logic [9:0]      list_address,
  input  logic [31:0]     list_data,

  output logic            literal_read,
  output logic [10:0]     literal_clause,
  input  logic [42:0]     literal_data0,
  input  logic [42:0]     literal_data1,

  output logic [1:0]      break_read_a,
  output logic [1:0][7:0] break_address_a,
  output logic [1:0]      break_read_b,
  output logic [1:0][7:0] break_address_b,
  input  logic [1:0][15:0] break_data_a,
  input  logic [1:0][15:0] break_data_b,

  output logic            offset_enable,
  output logic [8:0]      offset_address,
  input  logic [31:0]     offset_read_data,

  output logic            decision_valid,
  output logic [8:0]      variable,
  output logic [15:0]     break_value,
  output logic            walk_start,
  output logic [12:0]     true_entry,
  output logic            true_empty,
  output logic [12:0]     false_entry,
  output logic            false_empty
);

  // start comes from another unit, so rst_n keeps the gates it opens shut in reset
  logic start_enable;

  assign start_enable = start && rst_n;

  // stage chain, stage k is P0 to P8, then F0 and F1
  logic [10:1] stage;
  logic        stage_enable;
  logic        stage_clock;

  assign stage_enable = start_enable || stage != '0;

  clock_gate u_stage_gate (
    .clock       (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[9:1], start};
    end
  end

  assign draw = start || stage[8];

  // P0 draw A, partial products of the index
  logic [21:0] product_low;
  logic [21:0] product_high;
  logic [27:0] product;
  logic [11:0] index;
  logic        index_half;
  logic        product_clock;

  clock_gate u_product_gate (
    .clock       (clk),
    .enable      (start_enable),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_low <= draw_value[15:0] * count[5:0];
    product_high <= draw_value[15:0] * count[11:6];
  end

  // P1 list read
  assign product = {6'd0, product_low} + {product_high, 6'd0};
  assign index = product[27:16];
  assign list_read = stage[1];
  assign list_address = index[10:1];

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      index_half <= index[0];
    end
  end

  // P3 literal read of the picked clause
  logic clause_bank;

  assign literal_clause = index_half ? list_data[26:16] : list_data[10:0];
  assign literal_read = stage[3];

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      clause_bank <= literal_clause[0];
    end
  end

  // P5 literals of the clause from the capture register of its bank
  logic [42:0]     word;
  logic [2:0]      length;
  logic [3:0][8:0] word_variable;
  logic [3:0]      word_sign;
  logic [3:0]      word_valid;

  assign word = clause_bank ? literal_data1 : literal_data0;
  assign length = word[42:40];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_variable[k] = word[10 * k + 1 +: 9];
      word_sign[k] = word[10 * k];
      word_valid[k] = k < length;
    end
  end

  // P6 to P8 work from the selected literals registered at P5, so the bank select ends at P5
  logic [2:0]      held_length;
  logic [3:0][8:0] literal_variable;
  logic [3:0]      literal_sign;
  logic [3:0]      literal_valid;
  logic            literal_clock;

  clock_gate u_literal_gate (
    .clock       (clk),
    .enable      (stage[5]),
    .test_enable (scan_en),
    .gated_clock (literal_clock)
  );

  always_ff @(posedge literal_clock) begin
    held_length <= length;
    literal_variable <= word_variable;
    literal_sign <= word_sign;
    literal_valid <= word_valid;
  end

  // P5 and P6 break reads, two literals per cycle on both ports of each bank
  logic       pair;
  logic       first_valid;
  logic [8:0] first_variable;
  logic       second_valid;
  logic [8:0] second_variable;
  logic       second_on_b;
  logic [2:0] route01;
  logic [2:0] route23;

  assign pair = stage[6];
  assign first_valid = stage[5] ? word_valid[0] : stage[6] && literal_valid[2];
  assign first_variable = stage[5] ? word_variable[0] : literal_variable[2];
  assign second_valid = stage[5] ? word_valid[1] : stage[6] && literal_valid[3];
  assign second_variable = stage[5] ? word_variable[1] : literal_variable[3];
  assign second_on_b = first_valid && first_variable[0] == second_variable[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      break_read_a[b] = (first_valid && first_variable[0] == b)
        || (second_valid && !second_on_b && second_variable[0] == b);
      break_address_a[b] = (first_valid && first_variable[0] == b) ? first_variable[8:1] : second_variable[8:1];
      break_read_b[b] = second_valid && second_on_b && second_variable[0] == b;
      break_address_b[b] = second_variable[8:1];
    end
  end

  always_ff @(posedge literal_clock) begin
    route01 <= {second_on_b, second_variable[0], first_variable[0]};
  end

  // P6 noise test and noise position from draw B, two cycles ahead of the choice
  logic        noisy;
  logic [18:0] noise_product;
  logic [1:0]  noise_position;
  logic        pair_clock;

  assign noise_product = draw_value[31:16] * held_length;

  clock_gate u_pair_gate (
    .clock       (clk),
    .enable      (pair),
    .test_enable (scan_en),
    .gated_clock (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    route23 <= {second_on_b, second_variable[0], first_variable[0]};
    noisy <= draw_value[15:0] < noise;
    noise_position <= noise_product[17:16];
  end

  // P7 scores of literals 0 and 1 and the lower of the two
  logic [15:0] score0;
  logic [15:0] score1;
  logic [15:0] score2;
  logic [15:0] score3;
  logic [15:0] read0;
  logic [15:0] read1;
  logic        pick1;
  logic [15:0] low01;
  logic        score_clock;

  assign read0 = break_data_a[route01[0]];
  assign read1 = route01[2] ? break_data_b[route01[1]] : break_data_a[route01[1]];

  clock_gate u_score_gate (
    .clock       (clk),
    .enable      (stage[7]),
    .test_enable (scan_en),
    .gated_clock (score_clock)
  );

  always_ff @(posedge score_clock) begin
    score0 <= read0;
    score1 <= read1;
    pick1 <= literal_valid[1] && read1 < read0;
    low01 <= literal_valid[1] && read1 < read0 ? read1 : read0;
  end

  // P8 scores of literals 2 and 3, all three compares side by side, ties to the lower position
  logic        below2;
  logic        below3;
  logic        pick3;
  logic        pick23;
  logic [1:0]  lowest;
  logic [1:0]  chosen;
  logic [3:0][15:0] scores;

  assign score2 = break_data_a[route23[0]];
  assign score3 = route23[2] ? break_data_b[route23[1]] : break_data_a[route23[1]];

  assign pick3 = literal_valid[3] && score3 < score2;
  assign below2 = score2 < low01;
  assign below3 = score3 < low01;
  assign pick23 = literal_valid[2] && (pick3 ? below3 : below2);
  assign lowest = pick23 ? {1'b1, pick3} : {1'b0, pick1};
  assign chosen = noisy ? noise_position : lowest;
  assign scores = {score3, score2, score1, score0};

  logic [1:0] decision;
  logic       sign;
  logic       decision_clock;

  clock_gate u_decision_gate (
    .clock       (clk),
    .enable      (stage[8]),
    .test_enable (scan_en),
    .gated_clock (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision <= chosen;
    variable <= literal_variable[chosen];
    sign <= literal_sign[chosen];
    break_value <= scores[chosen];
  end

  assign decision_valid = stage[9];

  // offsets of every candidate, P5 to P8
  logic [1:0]  offset_literal;
  logic        offset_issued;
  logic        offset_clock;
  logic [31:0] offset_capture;
  logic [31:0] offset0;
  logic [31:0] offset1;

  always_comb begin
    offset_literal = 2'd1;
    if (stage[7]) begin
      offset_literal = 2'd2;
    end else if (stage[8]) begin
      offset_literal = 2'd3;
    end
  end

  assign offset_enable = stage[5] ? word_valid[0] : (stage[6] || stage[7] || stage[8]) && literal_valid[offset_literal];
  assign offset_address = stage[5] ? word_variable[0] : literal_variable[offset_literal];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_issued <= 1'b0;
    end else begin
      offset_issued <= offset_enable;
    end
  end

  clock_gate u_offset_gate (
    .clock       (clk),
    .enable      (offset_issued),
    .test_enable (scan_en),
    .gated_clock (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    offset_capture <= offset_read_data;
  end

  always_ff @(posedge score_clock) begin
    offset0 <= offset_capture;
  end

  always_ff @(posedge decision_clock) begin
    offset1 <= offset_capture;
  end

  // F0 lists of the chosen literal when it is one of the first three, split by sign
  logic [31:0] early_offset;
  logic [12:0] early_true_entry;
  logic        early_true_empty;
  logic [12:0] early_false_entry;
  logic        early_false_empty;
  logic        late;
  logic        early_clock;

  always_comb begin
    case (decision)
      2'd0: early_offset = offset0;
      2'd1: early_offset = offset1;
      default: early_offset = offset_capture;
    endcase
  end

  clock_gate u_early_gate (
    .clock       (clk),
    .enable      (stage[9]),
    .test_enable (scan_en),
    .gated_clock (early_clock)
  );

  always_ff @(posedge early_clock) begin
    late <= decision == 2'd3;
    early_true_entry <= sign ? early_offset[28:16] : early_offset[12:0];
    early_true_empty <= sign ? early_offset[29] : early_offset[13];
    early_false_entry <= sign ? early_offset[12:0] : early_offset[28:16];
    early_false_empty <= sign ? early_offset[13] : early_offset[29];
  end

  // F1 lists of the literal turning true and the one turning false, literal 3 straight from the capture
  assign walk_start = stage[10];
  assign true_entry = !late ? early_true_entry : sign ? offset_capture[28:16] : offset_capture[12:0];
  assign true_empty = !late ? early_true_empty : sign ? offset_capture[29] : offset_capture[13];
  assign false_entry = !late ? early_false_entry : sign ? offset_capture[12:0] : offset_capture[28:16];
  assign false_empty = !late ? early_false_empty : sign ? offset_capture[13] : offset_capture[29];

endmodule
