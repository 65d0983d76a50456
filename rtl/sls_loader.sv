module sls_loader (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        ld_valid,
  input  logic        ld_last,
  input  logic [63:0] ld_data,
  output logic        ld_ready,
  input  logic        hold,
  input  logic        abort,
  output logic        quiet,
  output logic        loaded,
  output logic [9:0]  num_vars,
  output logic [11:0] num_clauses,
  output logic [5:0]  load_errors,
  output logic [1:0]  lit_write,
  output logic [1:0]  occ_write,
  output logic        ofs_write,
  output logic [9:0]  store_address,
  output logic [63:0] store_data
);

  typedef enum logic [2:0] {
    SECTION_HEADER,
    SECTION_LITERALS,
    SECTION_OCCURRENCES,
    SECTION_OFFSETS,
    SECTION_DISCARD
  } section_t;

  localparam int ERROR_HEADER = 0;
  localparam int ERROR_SHORT = 1;
  localparam int ERROR_LONG = 2;
  localparam int ERROR_LENGTH = 3;
  localparam int ERROR_RANGE = 4;
  localparam int ERROR_REPEAT = 5;

  section_t    section;
  section_t    section_next;
  logic [10:0] index;
  logic [10:0] index_next;
  logic        take;
  logic        ends_short;
  logic        ends_long;
  logic        ready_next;

  logic [13:0] num_entries;
  logic [11:0] literal_last;
  logic [11:0] occurrence_last;
  logic [8:0]  offset_last;

  logic        process_valid;
  section_t    process_kind;
  logic [10:0] process_index;
  logic [63:0] process_data;
  logic        process_last;
  logic        process_short;
  logic        process_long;
  logic        second_half;
  logic        image_error;
  logic        stream_enable;
  logic        stream_clock;
  logic        index_enable;
  logic        index_clock;
  logic        process_clock;
  logic        header_clock;
  logic        error_enable;
  logic        error_clock;

  logic [2:0]  length;
  logic [8:0]  variable [4];
  logic [3:0]  literal_used;
  logic [10:0] entry_clause [4];
  logic [3:0]  entry_used;
  logic [1:0]  half_used;
  logic [5:0]  beat_errors;
  logic        data_error;
  logic        final_beat;

  // accept side
  assign take = ld_valid & ld_ready;

  assign literal_last = num_clauses - 12'd1;
  assign occurrence_last = 12'((({1'b0, num_entries} + 15'd3) >> 2) - 15'd1);
  assign offset_last = 9'((({1'b0, num_vars} + 11'd1) >> 1) - 11'd1);

  // index_next is loaded only under index_enable, so it needs no hold value
  always_comb begin
    section_next = section;
    index_next = index + 11'd1;
    ends_short = 1'b0;
    ends_long = 1'b0;
    if (take) begin
      case (section)
        SECTION_HEADER: begin
          index_next = 11'd0;
          section_next = SECTION_LITERALS;
          ends_short = ld_last;
        end
        SECTION_LITERALS: begin
          ends_short = ld_last;
          if ({1'b0, index} == literal_last) begin
            section_next = SECTION_OCCURRENCES;
            index_next = 11'd0;
          end
        end
        SECTION_OCCURRENCES: begin
          ends_short = ld_last;
          if ({1'b0, index} == occurrence_last) begin
            section_next = SECTION_OFFSETS;
            index_next = 11'd0;
          end
        end
        SECTION_OFFSETS: begin
          if ({1'b0, index[7:0]} == offset_last) begin
            ends_long = ~ld_last;
            section_next = SECTION_DISCARD;
          end else begin
            ends_short = ld_last;
          end
        end
        default: begin
          section_next = SECTION_DISCARD;
        end
      endcase
      if (ld_last) begin
        section_next = SECTION_HEADER;
      end
    end
    // an error found one beat late, or a bus reset, drops the rest of the image
    if ((data_error | abort) && section_next != SECTION_HEADER) begin
      section_next = SECTION_DISCARD;
    end
  end

  // each offset beat takes two cycles of the offset store
  assign ready_next = ~hold & ~(take & (section == SECTION_OFFSETS));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= ready_next;
    end
  end

  // section, beat valids and loaded flag, which move only on a beat, its check or an abort
  assign stream_enable = take | process_valid | second_half | (abort & reset_n);

  clock_gate u_stream_gate (
    .clock       (clock),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clock (stream_clock)
  );

  always_ff @(posedge stream_clock or negedge reset_n) begin
    if (!reset_n) begin
      section <= SECTION_HEADER;
    end else begin
      section <= section_next;
    end
  end

  // header, captured as it is taken
  clock_gate u_header_gate (
    .clock       (clock),
    .enable      (take & (section == SECTION_HEADER)),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock or negedge reset_n) begin
    if (!reset_n) begin
      num_vars <= 10'd0;
      num_clauses <= 12'd0;
      num_entries <= 14'd0;
    end else begin
      num_vars <= ld_data[9:0];
      num_clauses <= ld_data[27:16];
      num_entries <= ld_data[45:32];
    end
  end

  // beat index, counted on every beat outside the discard section
  assign index_enable = take & (section != SECTION_DISCARD);

  clock_gate u_index_gate (
    .clock       (clock),
    .enable      (index_enable),
    .test_enable (scan_en),
    .gated_clock (index_clock)
  );

  always_ff @(posedge index_clock or negedge reset_n) begin
    if (!reset_n) begin
      index <= 11'd0;
    end else begin
      index <= index_next;
    end
  end

  // beat register, processed in the cycle after it is taken
  clock_gate u_process_gate (
    .clock       (clock),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (process_clock)
  );

  always_ff @(posedge process_clock or negedge reset_n) begin
    if (!reset_n) begin
      process_kind <= SECTION_HEADER;
      process_index <= 11'd0;
      process_data <= 64'd0;
      process_last <= 1'b0;
      process_short <= 1'b0;
      process_long <= 1'b0;
    end else begin
      process_kind <= section;
      process_index <= index;
      process_data <= ld_data;
      process_last <= ld_last;
      process_short <= ends_short;
      process_long <= ends_long;
    end
  end

  always_ff @(posedge stream_clock or negedge reset_n) begin
    if (!reset_n) begin
      process_valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      process_valid <= index_enable;
      second_half <= process_valid & (process_kind == SECTION_OFFSETS);
    end
  end

  // literal checks
  assign length = process_data[42:40];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      variable[k] = process_data[10 * k + 1 +: 9];
      literal_used[k] = (3'(k) < length);
    end
  end

  // occurrence and offset checks
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      entry_clause[j] = process_data[16 * j +: 11];
      entry_used[j] = ({1'b0, process_index, 2'(j)} < num_entries);
    end
    for (int h = 0; h < 2; h++) begin
      half_used[h] = ({1'b0, process_index[7:0], 1'(h)} < num_vars);
    end
  end

  always_comb begin
    beat_errors = 6'd0;
    beat_errors[ERROR_SHORT] = process_short;
    beat_errors[ERROR_LONG] = process_long;
    case (process_kind)
      SECTION_HEADER: begin
        beat_errors[ERROR_HEADER] = (num_vars == 10'd0) | (num_vars > 10'd512) | (num_clauses == 12'd0) | (num_clauses > 12'd2048) | (num_entries == 14'd0) | (num_entries > 14'd8192);
        beat_errors[ERROR_SHORT] = process_short & ~beat_errors[ERROR_HEADER];
      end
      SECTION_LITERALS: begin
        beat_errors[ERROR_LENGTH] = (length == 3'd0) | (length > 3'd4);
        for (int k = 0; k < 4; k++) begin
          if (literal_used[k] && {1'b0, variable[k]} >= num_vars) begin
            beat_errors[ERROR_RANGE] = 1'b1;
          end
          for (int m = 0; m < 4; m++) begin
            if (m < k && literal_used[k] && variable[k] == variable[m]) begin
              beat_errors[ERROR_REPEAT] = 1'b1;
            end
          end
        end
      end
      SECTION_OCCURRENCES: begin
        for (int j = 0; j < 4; j++) begin
          if (entry_used[j] && {1'b0, entry_clause[j]} >= num_clauses) begin
            beat_errors[ERROR_RANGE] = 1'b1;
          end
        end
      end
      SECTION_OFFSETS: begin
        for (int h = 0; h < 2; h++) begin
          if (half_used[h] && !process_data[32 * h + 13] && {1'b0, process_data[32 * h +: 13]} >= num_entries) begin
            beat_errors[ERROR_RANGE] = 1'b1;
          end
          if (half_used[h] && !process_data[32 * h + 29] && {1'b0, process_data[32 * h + 16 +: 13]} >= num_entries) begin
            beat_errors[ERROR_RANGE] = 1'b1;
          end
        end
      end
      default: begin
        beat_errors = 6'd0;
      end
    endcase
  end

  // only a beat that leaves its image open can send the accept side to discard
  assign data_error = process_valid & ~process_last & (beat_errors != 6'd0) & ((process_kind == SECTION_HEADER) | ~image_error);
  assign final_beat = (process_kind == SECTION_OFFSETS) & process_last & ~process_short & ~process_long;

  // error record and loaded flag, in stream order
  assign error_enable = process_valid & ((process_kind == SECTION_HEADER) | ~image_error);

  clock_gate u_error_gate (
    .clock       (clock),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gated_clock (error_clock)
  );

  always_ff @(posedge error_clock or negedge reset_n) begin
    if (!reset_n) begin
      load_errors <= 6'd0;
      image_error <= 1'b0;
    end else if (process_kind == SECTION_HEADER) begin
      load_errors <= beat_errors;
      image_error <= (beat_errors != 6'd0);
    end else begin
      load_errors <= load_errors | beat_errors;
      image_error <= (beat_errors != 6'd0);
    end
  end

  always_ff @(posedge stream_clock or negedge reset_n) begin
    if (!reset_n) begin
      loaded <= 1'b0;
    end else if (process_valid) begin
      if (process_kind == SECTION_HEADER) begin
        loaded <= 1'b0;
      end
    end else if (second_half) begin
      loaded <= final_beat & ~image_error;
    end
  end

  // store writes
  assign lit_write[0] = process_valid & (process_kind == SECTION_LITERALS) & ~process_index[0];
  assign lit_write[1] = process_valid & (process_kind == SECTION_LITERALS) & process_index[0];
  assign occ_write[0] = process_valid & (process_kind == SECTION_OCCURRENCES) & ~process_index[0];
  assign occ_write[1] = process_valid & (process_kind == SECTION_OCCURRENCES) & process_index[0];
  assign ofs_write = (process_valid & (process_kind == SECTION_OFFSETS)) | second_half;

  assign store_address = (process_kind == SECTION_OFFSETS) ? {1'b0, process_index[7:0], second_half} : process_index[10:1];
  assign store_data = {process_data[63:32], second_half ? process_data[63:32] : process_data[31:0]};

  assign quiet = ~ld_ready & ~process_valid & ~second_half;

endmodule
