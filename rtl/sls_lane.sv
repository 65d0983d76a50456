module sls_lane #(
  parameter int LISTS = 1,
  parameter bit FIRST_KIND = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic [LISTS-1:0][12:0] start_entry,
  input  logic [LISTS-1:0]       start_empty,
  input  logic [8:0]             variable,

  output logic [LISTS-1:0]       fetch_request,
  output logic [LISTS-1:0][10:0] fetch_word,
  input  logic [LISTS-1:0]       fetch_grant,
  input  logic [47:0]            occurrence_data0,
  input  logic [47:0]            occurrence_data1,

  output logic                   head_valid,
  output logic [10:0]            head_clause,
  output logic                   done,
  input  logic                   issue,

  input  logic                   move_valid,
  input  logic [10:0]            move_clause,
  input  logic [10:0]            move_position,

  input  logic [22:0]            state0,
  input  logic [22:0]            state1,
  input  logic [10:0]            insert_position,

  output logic                   write_valid,
  output logic [10:0]            write_clause,
  output logic [22:0]            write_data,
  output logic                   remove_valid,
  output logic [10:0]            remove_position,
  output logic                   insert_valid,
  output logic [10:0]            insert_clause,
  output logic                   break_valid,
  output logic [8:0]             break_variable,
  output logic                   break_up,
  output logic                   gained,
  output logic                   lost,
  output logic                   busy
);

  // occurrence fetch, one fetcher per list
  logic [LISTS-1:0]       live;
  logic [LISTS-1:0]       available;
  logic [LISTS-1:0][10:0] clause_at_head;
  logic [LISTS-1:0]       last_at_head;
  logic [LISTS-1:0]       list_issue;
  logic                   current;
  logic                   head_kind;

  for (genvar i = 0; i < LISTS; i++) begin : g_list
    logic [12:0] entry;
    logic [10:0] next_word;
    logic        running;
    logic [1:0]  inflight;
    logic [1:0]  ready;
    logic [47:0] capture0;
    logic [47:0] capture1;
    logic        capture_clock0;
    logic        capture_clock1;
    logic [12:0] head;
    logic [10:0] head_word;
    logic        head_bank;
    logic [10:0] pointer;
    logic [47:0] head_capture;
    logic        head_ready;
    logic [11:0] head_bits;
    logic [3:0]  last_flags;
    logic [3:0]  from_head;
    logic        ends_here;

    assign head = start ? start_entry[i] : entry;
    assign head_word = head[12:2];
    assign head_bank = head[2];
    assign pointer = start ? start_entry[i][12:2] : next_word;
    assign live[i] = start ? !start_empty[i] : running;
    assign head_capture = head_bank ? capture1 : capture0;
    assign head_ready = !start && ready[head_bank];
    assign head_bits = head_capture[12 * head[1:0] +: 12];
    assign last_flags = {head_capture[47], head_capture[35], head_capture[23], head_capture[11]};
    assign from_head = 4'b1111 << head[1:0];
    assign ends_here = head_ready && (last_flags & from_head) != 4'b0000;

    // one word ahead at most, and none past a list end already seen. At the start the pointer is
    // the head word, so the compares are left out of the path from the pick.
    assign fetch_request[i] = start ? !start_empty[i]
      : running && (next_word == entry[12:2] || (next_word == entry[12:2] + 11'd1 && !ends_here));
    assign fetch_word[i] = pointer;

    assign available[i] = live[i] && head_ready;
    assign clause_at_head[i] = head_bits[10:0];
    // the last entry of the store ends any list, so an image without last flags cannot walk forever
    assign last_at_head[i] = head_bits[11] || head == 13'h1fff;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= 1'b0;
        inflight <= 2'b00;
        ready <= 2'b00;
      end else begin
        inflight[0] <= fetch_grant[i] && !pointer[0];
        inflight[1] <= fetch_grant[i] && pointer[0];
        if (start) begin
          running <= !start_empty[i];
          ready <= 2'b00;
        end else begin
          if (inflight[0]) begin
            ready[0] <= 1'b1;
          end
          if (inflight[1]) begin
            ready[1] <= 1'b1;
          end
          if (list_issue[i] && head[1:0] == 2'd3) begin
            ready[head_bank] <= 1'b0;
          end
          if (list_issue[i] && last_at_head[i]) begin
            running <= 1'b0;
          end
        end
      end
    end

    // issues and grants happen only while the list runs, and a running cycle without them reloads
    // both registers with their own value
    logic walking;
    logic walk_clock;

    assign walking = start || running;

    clock_gate u_walk_gate (
      .clock       (clk),
      .enable      (walking),
      .test_enable (scan_en),
      .gated_clock (walk_clock)
    );

    always_ff @(posedge walk_clock) begin
      entry <= start ? start_entry[i] : entry + {12'd0, list_issue[i]};
      next_word <= pointer + {10'd0, fetch_grant[i]};
    end

    clock_gate u_gate0 (
      .clock       (clk),
      .enable      (inflight[0]),
      .test_enable (scan_en),
      .gated_clock (capture_clock0)
    );

    clock_gate u_gate1 (
      .clock       (clk),
      .enable      (inflight[1]),
      .test_enable (scan_en),
      .gated_clock (capture_clock1)
    );

    always_ff @(posedge capture_clock0) begin
      capture0 <= occurrence_data0;
    end

    always_ff @(posedge capture_clock1) begin
      capture1 <= occurrence_data1;
    end
  end

  // list T first, then list F
  if (LISTS == 2) begin : g_two
    assign current = !live[0];
    assign head_kind = current;
  end else begin : g_one
    assign current = 1'b0;
    assign head_kind = FIRST_KIND;
  end

  assign head_valid = available[current];
  assign head_clause = clause_at_head[current];
  assign done = live == '0;

  always_comb begin
    list_issue = '0;
    list_issue[current] = issue;
  end

  // access stage
  logic        a_valid;
  logic        a_kind;
  logic [10:0] a_clause;
  logic        a_match;
  logic [10:0] a_position;
  logic        e_hit;
  logic        a_hit;
  logic        a_clock;

  assign e_hit = move_valid && move_clause == head_clause;
  assign a_hit = move_valid && move_clause == a_clause;

  clock_gate u_a_gate (
    .clock       (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clock (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_kind <= head_kind;
    a_clause <= head_clause;
    a_match <= e_hit;
    a_position <= move_position;
  end

  // modify stage
  logic        m_valid;
  logic        m_kind;
  logic [10:0] m_clause;
  logic        m_match;
  logic [10:0] m_position;
  logic        m_clock;

  clock_gate u_m_gate (
    .clock       (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clock (m_clock)
  );

  always_ff @(posedge m_clock) begin
    m_kind <= a_kind;
    m_clause <= a_clause;
    m_match <= a_match || a_hit;
    m_position <= a_hit ? move_position : a_position;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      a_valid <= issue;
      m_valid <= a_valid;
    end
  end

  logic [22:0] state;
  logic [2:0]  old_count;
  logic [8:0]  old_xor;
  logic [10:0] position;
  logic [2:0]  new_count;
  logic [8:0]  new_xor;

  assign state = m_clause[0] ? state1 : state0;
  assign old_count = state[2:0];
  assign old_xor = state[11:3];
  assign position = m_match ? m_position : state[22:12];
  assign new_count = m_kind ? old_count - 3'd1 : old_count + 3'd1;
  assign new_xor = old_xor ^ variable;

  assign remove_valid = m_valid && !m_kind && old_count == 3'd0;
  assign remove_position = position;
  assign insert_valid = m_valid && m_kind && new_count == 3'd0;
  assign insert_clause = m_clause;
  assign gained = remove_valid;
  assign lost = insert_valid;

  assign break_valid = m_valid && (m_kind ? new_count == 3'd1 : old_count == 3'd1);
  assign break_variable = m_kind ? new_xor : old_xor;
  assign break_up = m_kind;

  assign write_valid = m_valid;
  assign write_clause = m_clause;
  assign write_data = {insert_valid ? insert_position : position, new_xor, new_count};

  assign busy = a_valid || m_valid;

endmodule
