module lane_false_hit_check (
  input logic clk,
  input logic rst_n
);

  (* anyconst *) logic [10:0] tracked;

  // environment of the search
  (* anyseq *) logic        start;
  (* anyseq *) logic        stop_request;
  (* anyseq *) logic        abort;
  (* anyseq *) logic        loaded;
  (* anyseq *) logic [9:0]  num_vars;
  (* anyseq *) logic [11:0] num_clauses;
  (* anyseq *) logic [63:0] lit_read_data0;
  (* anyseq *) logic [63:0] lit_read_data1;
  (* anyseq *) logic [63:0] occ_read_data0;
  (* anyseq *) logic [63:0] occ_read_data1;
  (* anyseq *) logic [31:0] ofs_read_data;
  (* anyseq *) logic [15:0] brk0_a_read_data;
  (* anyseq *) logic [15:0] brk0_b_read_data;
  (* anyseq *) logic [15:0] brk1_a_read_data;
  (* anyseq *) logic [15:0] brk1_b_read_data;
  (* anyseq *) logic [31:0] any_state;
  (* anyseq *) logic [31:0] any_list;
  (* anyseq *) logic [22:0] any_write;

  logic        cst0_a_enable;
  logic        cst0_a_write;
  logic [9:0]  cst0_a_address;
  logic [31:0] cst0_a_write_data;
  logic [31:0] cst0_a_write_mask;
  logic [31:0] cst0_a_read_data;
  logic        cst0_b_enable;
  logic        cst0_b_write;
  logic [9:0]  cst0_b_address;
  logic [31:0] cst0_b_write_data;
  logic [31:0] cst0_b_write_mask;
  logic        cst1_a_enable;
  logic        cst1_a_write;
  logic [9:0]  cst1_a_address;
  logic [31:0] cst1_a_write_data;
  logic [31:0] cst1_a_write_mask;
  logic [31:0] cst1_a_read_data;
  logic        cst1_b_enable;
  logic        cst1_b_write;
  logic [9:0]  cst1_b_address;
  logic [31:0] cst1_b_write_data;
  logic [31:0] cst1_b_write_mask;
  logic        uns_a_enable;
  logic        uns_a_write;
  logic [9:0]  uns_a_address;
  logic [31:0] uns_a_read_data;
  logic        uns_b_enable;
  logic        uns_b_write;
  logic [9:0]  uns_b_address;
  logic [31:0] uns_b_write_data;
  logic [31:0] uns_b_write_mask;
  logic [11:0] count;

  logic        remove_valid;
  logic [10:0] remove_position;
  logic        insert_valid;
  logic [10:0] insert_clause;
  logic        list_clear;
  logic        move_valid;
  logic [10:0] move_clause;
  logic        init_state_write;
  logic [10:0] init_state_clause;
  logic        walk_start;
  logic [1:0]  issue;
  logic [21:0] head_clause;
  logic        running;
  logic [10:1] stage;
  logic        pending_valid;
  logic [10:0] pending_clause;
  logic [10:0] pending_position;
  logic [31:0] slot_data [2];
  logic [31:0] merged;
  logic        merge_live;
  logic        merge_slot;
  logic [1:0]  outstanding;
  logic [1:0]  wait_live;
  logic [9:0]  wait_word [2];
  logic        access_live;
  logic        refill_needed;
  logic        tail_slot;
  logic        access_slot;
  logic [1:0]  written_half [2];
  logic [2:0]  control;
  logic        walk_started;
  logic [1:0]  phase;
  logic [11:0] evaluate_clause;
  logic        chosen_valid;
  logic [10:0] chosen_clause;
  logic        true_a_valid;
  logic [10:0] true_a_clause;
  logic        true_m_valid;
  logic [10:0] true_m_clause;
  logic        false_a_valid;
  logic [10:0] false_a_clause;
  logic        false_m_valid;
  logic [10:0] false_m_clause;
  logic        true_running;
  logic        false_running;

  sls_search u_search (
    .clk                               (clk),
    .rst_n                             (rst_n),
    .scan_en                           (1'b0),
    .start                             (start),
    .stop_request                      (stop_request),
    .abort                             (abort),
    .seed                              (32'd0),
    .noise                             (16'd0),
    .budget                            (32'd0),
    .loaded                            (loaded),
    .num_vars                          (num_vars),
    .num_clauses                       (num_clauses),
    .running                           (running),
    .run_done                          (),
    .solved                            (),
    .spent                             (),
    .stopped                           (),
    .unsat_count                       (count),
    .best_count                        (),
    .flips                             (),
    .pick_cycles_max                   (),
    .write_cycles_max                  (),
    .assign_word                       (4'd0),
    .assign_best                       (1'b0),
    .assign_data                       (),
    .lit_enable                        (),
    .lit_address0                      (),
    .lit_address1                      (),
    .lit_read_data0                    (lit_read_data0),
    .lit_read_data1                    (lit_read_data1),
    .occ_enable                        (),
    .occ_address0                      (),
    .occ_address1                      (),
    .occ_read_data0                    (occ_read_data0),
    .occ_read_data1                    (occ_read_data1),
    .ofs_enable                        (),
    .ofs_address                       (),
    .ofs_read_data                     (ofs_read_data),
    .cst0_a_enable                     (cst0_a_enable),
    .cst0_a_write                      (cst0_a_write),
    .cst0_a_address                    (cst0_a_address),
    .cst0_a_write_data                 (cst0_a_write_data),
    .cst0_a_write_mask                 (cst0_a_write_mask),
    .cst0_a_read_data                  (cst0_a_read_data),
    .cst0_b_enable                     (cst0_b_enable),
    .cst0_b_write                      (cst0_b_write),
    .cst0_b_address                    (cst0_b_address),
    .cst0_b_write_data                 (cst0_b_write_data),
    .cst0_b_write_mask                 (cst0_b_write_mask),
    .cst0_b_read_data                  (32'd0),
    .cst1_a_enable                     (cst1_a_enable),
    .cst1_a_write                      (cst1_a_write),
    .cst1_a_address                    (cst1_a_address),
    .cst1_a_write_data                 (cst1_a_write_data),
    .cst1_a_write_mask                 (cst1_a_write_mask),
    .cst1_a_read_data                  (cst1_a_read_data),
    .cst1_b_enable                     (cst1_b_enable),
    .cst1_b_write                      (cst1_b_write),
    .cst1_b_address                    (cst1_b_address),
    .cst1_b_write_data                 (cst1_b_write_data),
    .cst1_b_write_mask                 (cst1_b_write_mask),
    .cst1_b_read_data                  (32'd0),
    .uns_a_enable                      (uns_a_enable),
    .uns_a_write                       (uns_a_write),
    .uns_a_address                     (uns_a_address),
    .uns_a_write_data                  (),
    .uns_a_write_mask                  (),
    .uns_a_read_data                   (uns_a_read_data),
    .uns_b_enable                      (uns_b_enable),
    .uns_b_write                       (uns_b_write),
    .uns_b_address                     (uns_b_address),
    .uns_b_write_data                  (uns_b_write_data),
    .uns_b_write_mask                  (uns_b_write_mask),
    .uns_b_read_data                   (32'd0),
    .brk0_a_enable                     (),
    .brk0_a_write                      (),
    .brk0_a_address                    (),
    .brk0_a_write_data                 (),
    .brk0_a_write_mask                 (),
    .brk0_a_read_data                  (brk0_a_read_data),
    .brk0_b_enable                     (),
    .brk0_b_write                      (),
    .brk0_b_address                    (),
    .brk0_b_write_data                 (),
    .brk0_b_write_mask                 (),
    .brk0_b_read_data                  (brk0_b_read_data),
    .brk1_a_enable                     (),
    .brk1_a_write                      (),
    .brk1_a_address                    (),
    .brk1_a_write_data                 (),
    .brk1_a_write_mask                 (),
    .brk1_a_read_data                  (brk1_a_read_data),
    .brk1_b_enable                     (),
    .brk1_b_write                      (),
    .brk1_b_address                    (),
    .brk1_b_write_data                 (),
    .brk1_b_write_mask                 (),
    .brk1_b_read_data                  (brk1_b_read_data),
    .remove_valid                      (remove_valid),
    .remove_position                   (remove_position),
    .insert_valid                      (insert_valid),
    .insert_clause                     (insert_clause),
    .list_clear                        (list_clear),
    .move_valid                        (move_valid),
    .move_clause                       (move_clause),
    .init_state_write                  (init_state_write),
    .init_state_clause                 (init_state_clause),
    .walk_start                        (walk_start),
    .issue                             (issue),
    .head_clause                       (head_clause),
    .pending_valid                     (pending_valid),
    .pending_clause                    (pending_clause),
    .pending_position                  (pending_position),
    .\u_list.slot_data[0]              (slot_data[0]),
    .\u_list.slot_data[1]              (slot_data[1]),
    .\u_list.merged                    (merged),
    .\u_list.merge_live                (merge_live),
    .\u_list.merge_slot                (merge_slot),
    .\u_list.outstanding               (outstanding),
    .\u_list.wait_live                 (wait_live),
    .\u_list.wait_word[0]              (wait_word[0]),
    .\u_list.wait_word[1]              (wait_word[1]),
    .\u_list.access_live               (access_live),
    .\u_list.refill_needed             (refill_needed),
    .\u_list.tail_slot                 (tail_slot),
    .\u_list.access_slot               (access_slot),
    .\u_list.written[0]                (written_half[0]),
    .\u_list.written[1]                (written_half[1]),
    .\u_ctrl.state                     (control),
    .\u_pick.stage                     (stage),
    .\u_ctrl.walk_started              (walk_started),
    .\u_init.phase                     (phase),
    .\u_init.evaluate_clause           (evaluate_clause),
    .\u_init.chosen_valid              (chosen_valid),
    .\u_init.chosen_clause             (chosen_clause),
    .\g_two.u_lane_true.a_valid        (true_a_valid),
    .\g_two.u_lane_true.a_clause       (true_a_clause),
    .\g_two.u_lane_true.m_valid        (true_m_valid),
    .\g_two.u_lane_true.m_clause       (true_m_clause),
    .\g_two.u_lane_false.a_valid       (false_a_valid),
    .\g_two.u_lane_false.a_clause      (false_a_clause),
    .\g_two.u_lane_false.m_valid       (false_m_valid),
    .\g_two.u_lane_false.m_clause      (false_m_clause),
    .\g_two.u_lane_true.g_list[0].running  (true_running),
    .\g_two.u_lane_false.g_list[0].running (false_running)
  );

  // one core reset first, and the loader accepts at most 2,048 clauses
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
    assume (num_clauses <= 12'd2048);
  end

  // tracked clause in the unsatisfied list, applying the list operations of the specification
  logic        listed;
  logic [10:0] position;
  logic        next_listed;
  logic [10:0] next_position;
  logic [10:0] tail;

  assign tail = count[10:0] - 11'd1;

  always_comb begin
    next_listed = listed;
    next_position = position;
    if (list_clear) begin
      next_listed = 1'b0;
    end else if (remove_valid && insert_valid) begin
      if (listed && position == remove_position) begin
        next_listed = 1'b0;
      end
      if (insert_clause == tracked) begin
        next_listed = 1'b1;
        next_position = remove_position;
      end
    end else if (remove_valid) begin
      if (listed && position == remove_position) begin
        next_listed = 1'b0;
      end else if (listed && position == tail) begin
        next_position = remove_position;
      end
    end else if (insert_valid && insert_clause == tracked) begin
      next_listed = 1'b1;
      next_position = count[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!started) begin
      listed <= 1'b0;
    end else begin
      listed <= next_listed;
    end
    position <= next_position;
  end

  // tracked clause state, written by both ports of its bank
  logic [22:0] state;
  logic        a_write;
  logic        b_write;
  logic        a_read;
  logic [22:0] a_data;
  logic [22:0] a_mask;
  logic [22:0] b_data;

  always_comb begin
    if (tracked[0]) begin
      a_write = cst1_a_enable && cst1_a_write && cst1_a_address == tracked[10:1];
      a_read = cst1_a_enable && !cst1_a_write && cst1_a_address == tracked[10:1];
      b_write = cst1_b_enable && cst1_b_write && cst1_b_address == tracked[10:1];
      a_data = cst1_a_write_data[22:0];
      a_mask = cst1_a_write_mask[22:0];
      b_data = cst1_b_write_data[22:0];
    end else begin
      a_write = cst0_a_enable && cst0_a_write && cst0_a_address == tracked[10:1];
      a_read = cst0_a_enable && !cst0_a_write && cst0_a_address == tracked[10:1];
      b_write = cst0_b_enable && cst0_b_write && cst0_b_address == tracked[10:1];
      a_data = cst0_a_write_data[22:0];
      a_mask = cst0_a_write_mask[22:0];
      b_data = cst0_b_write_data[22:0];
    end
  end

  // two writes of one word in one edge leave it undefined
  always_ff @(posedge clk) begin
    if (a_write && b_write) begin
      state <= any_write;
    end else if (a_write) begin
      state <= (state & ~a_mask) | (a_data & a_mask);
    end else if (b_write) begin
      state <= b_data;
    end
  end

  // reads of other words, and a read that meets a write of its word, give any value
  logic [31:0] state_read;

  always_ff @(posedge clk) begin
    state_read <= a_read && !b_write ? {any_state[31:23], state} : any_state;
  end

  assign cst0_a_read_data = tracked[0] ? any_state : state_read;
  assign cst1_a_read_data = tracked[0] ? state_read : any_state;

  // List words below the count hold the tracked clause only at its position.
  // Words above it hold anything, and so does a word that port B writes on
  // the same edge.
  logic [31:0] list_word;
  logic [31:0] list_read;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (uns_b_enable && uns_b_address == uns_a_address) begin
        list_word[16 * h +: 16] = any_list[16 * h +: 16];
      end else if (listed && position == {uns_a_address, h[0]}) begin
        list_word[16 * h +: 16] = {any_list[16 * h + 11 +: 5], tracked};
      end else if ({1'b0, uns_a_address, h[0]} < count && any_list[16 * h +: 11] == tracked) begin
        list_word[16 * h +: 16] = {any_list[16 * h + 11 +: 5], ~tracked};
      end else begin
        list_word[16 * h +: 16] = any_list[16 * h +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    list_read <= uns_a_enable && !uns_a_write ? list_word : any_list;
  end

  assign uns_a_read_data = list_read;

  // the store agrees with the list below the count
  logic        last_write;
  logic [1:0]  last_half;
  logic [9:0]  last_address;
  logic [21:0] last_clauses;
  logic        last_listed;
  logic [10:0] last_position;
  logic [11:0] last_count;
  logic        written_at_position;
  logic        written_at_last;

  always_ff @(posedge clk) begin
    last_write <= started && uns_b_enable && uns_b_write;
    last_half <= {uns_b_write_mask[16], uns_b_write_mask[0]};
    last_address <= uns_b_address;
    last_clauses <= {uns_b_write_data[26:16], uns_b_write_data[10:0]};
    last_listed <= listed;
    last_position <= position;
    last_count <= count;
  end

  function logic written(input logic [10:0] slot);
    written = last_write && last_address == slot[10:1] && last_half[slot[0]];
  endfunction

  assign written_at_position = written(position);
  assign written_at_last = written(last_position);

  // Every other clause obeys the rules that this proof asserts for the
  // tracked one. The assumption lags by one cycle, so the first clause to
  // break a rule fails an assertion of its own proof. Assertions that see
  // another clause's step in the same cycle are checked while that step obeys.
  logic others_keep;
  logic others_kept = 1'b1;

  assign others_keep = !(remove_valid && true_m_clause != tracked
      && !({1'b0, remove_position} < count && !(listed && remove_position == position)))
    && !(insert_valid && insert_clause != tracked
      && count + {11'd0, !remove_valid} > (next_listed ? 12'd2048 : 12'd2047));

  always_ff @(posedge clk) begin
    others_kept <= others_keep;
  end

  // lanes see the tracked clause as the interface allows
  logic       known;
  logic       walking;
  logic [2:0] start_count;
  logic       seen;
  logic       true_issue;
  logic       false_issue;

  assign true_issue = issue[0] && head_clause[10:0] == tracked;
  assign false_issue = issue[1] && head_clause[21:11] == tracked;

  always_ff @(posedge clk) begin
    if (!started || list_clear) begin
      known <= 1'b0;
    end else if (init_state_write && init_state_clause == tracked) begin
      known <= 1'b1;
    end
    if (!started || list_clear) begin
      walking <= 1'b0;
    end else if (walk_start) begin
      walking <= 1'b1;
    end
    if (walk_start) begin
      start_count <= state[2:0];
    end
    if (!started || walk_start) begin
      seen <= 1'b0;
    end else if (true_issue || false_issue) begin
      seen <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assume (!(true_issue && false_issue));
      assume (!((true_issue || false_issue) && (seen || !known)));
`ifndef ANY_COUNT
      assume (!(false_issue && start_count == 3'd0));
`endif
      assume (!(true_issue && start_count > 3'd3));
      assume (others_kept);
    end
  end

  always_comb begin
    if (started && rst_n) begin
      hit: assert (!(others_keep && false_a_valid && false_a_clause == tracked
        && move_valid && move_clause == tracked));
      moved: assert (!(others_keep && move_valid && move_clause == tracked && !(listed && position == tail)));
      removed: assert (!(remove_valid && true_m_clause == tracked
        && !(listed && remove_position == position && {1'b0, remove_position} < count)));
      inserted: assert (!(others_keep && insert_valid && insert_clause == tracked
        && (listed || (!remove_valid && count >= 12'd2048))));
      inside: assert (!(listed && {1'b0, position} >= count));
    end
  end

  // invariants that make the properties inductive
  logic        quiet;
  logic        in_lanes;
  logic [10:0] stored_position;
  logic [11:0] tail_index;
  logic [10:0] tail_word;
  logic [10:0] slot_word [2];
  logic [31:0] slot_value [2];

  assign quiet = !true_a_valid && !true_m_valid && !false_a_valid && !false_m_valid
    && !true_running && !false_running;
  assign in_lanes = true_a_valid && true_a_clause == tracked || true_m_valid && true_m_clause == tracked
    || false_a_valid && false_a_clause == tracked || false_m_valid && false_m_clause == tracked;
  assign stored_position = pending_valid && pending_clause == tracked ? pending_position : state[22:12];
  assign tail_index = count - 12'd1;
  assign tail_word = tail_index[11:1];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_word[s] = tail_word[0] == s[0] ? tail_word : tail_word - 11'd1;
      slot_value[s] = merge_live && merge_slot == s[0] ? merged : slot_data[s];
    end
  end

  always_comb begin
    if (started && rst_n) begin
      bounded: assert (count <= (listed ? 12'd2048 : 12'd2047));
      control_state: assert (control <= 3'd4 && running == (control != 3'd0));
      pick_stages: assert ($onehot0(stage) && (control == 3'd2) == (stage[9:1] != 9'd0)
        && stage[10] == (control == 3'd3 && !walk_started));
      idle_lanes: assert (control == 3'd3 && walk_started || quiet);
      walk_known: assert (!(control == 3'd3 && walk_started && !walking) && !(control == 3'd1 && walking));
      listed_known: assert (!(listed && !known));
      init_alone: assert ((phase != 2'd0) == (control == 3'd1));
      init_fill: assert (!(phase == 2'd1 && (known || count != 12'd0)));
      init_write: assert (!init_state_write || phase == 2'd2);
      init_chosen: assert (!chosen_valid || phase == 2'd2);
      init_once: assert (!(known && control == 3'd1 && (evaluate_clause <= {1'b0, tracked}
        || chosen_valid && chosen_clause == tracked || init_state_write && init_state_clause == tracked)));
      visited: assert (!(in_lanes && !seen));
      unchanged: assert (!(walking && known && !seen && state[2:0] != start_count));
      empty: assert (!(known && listed && state[2:0] != 3'd0));
      full: assert (!(known && !in_lanes && !listed && state[2:0] == 3'd0));
      placed: assert (!(known && listed && stored_position != position));
    end
  end

  logic [3:0] cache_agrees;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [11:0] slot_position;
      slot_position = {slot_word[k / 2], k[0]};
      cache_agrees[k] = slot_position >= count || outstanding[k / 2] && !written_half[k / 2][k % 2]
        || (slot_value[k / 2][16 * (k % 2) +: 11] == tracked) == (listed && position == slot_position[10:0]);
    end
  end

  // a refill waits for, or reads, the word below the cached tail word
  logic [9:0] read_word;
  logic [1:0] read_agrees;
  logic [1:0] wait_agrees;

  logic [2:0] wait_age [2];

  always_ff @(posedge clk) begin
    read_word <= uns_a_address;
    for (int h = 0; h < 2; h++) begin
      if (refill_needed && tail_slot == h[0]) begin
        wait_age[h] <= 3'd0;
      end else if (wait_live[h] && wait_age[h] != 3'd7) begin
        wait_age[h] <= wait_age[h] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      read_agrees[h] = {1'b0, read_word, h[0]} >= count || written_half[access_slot][h]
        || (list_read[16 * h +: 11] == tracked) == (listed && position == {read_word, h[0]});
      wait_agrees[h] = !wait_live[h] || wait_word[h] == slot_word[h][9:0] && {slot_word[h], 1'b0} < count;
    end
  end

  always_comb begin
    if (started && rst_n) begin
      cached: assert (cache_agrees == 4'b1111);
      waiting: assert (wait_agrees == 2'b11);
      wait_short: assert (!(wait_live[0] && wait_age[0] > 3'd4 || wait_live[1] && wait_age[1] > 3'd4));
      reading: assert (!access_live || read_word == slot_word[access_slot][9:0]
        && {slot_word[access_slot], 1'b0} < count && read_agrees == 2'b11);
    end
  end

  logic check_store = 1'b0;

  always_ff @(posedge clk) begin
    check_store <= started;
  end

  always_comb begin
    if (check_store && started) begin
      grown: assert (!(count > last_count && !(count == last_count + 12'd1 && written(last_count[10:0]))));
      if (last_write && last_half[0] && {1'b0, last_address, 1'b0} < count) begin
        stored_even: assert ((last_clauses[10:0] == tracked) == (listed && position == {last_address, 1'b0}));
      end
      if (last_write && last_half[1] && {1'b0, last_address, 1'b1} < count) begin
        stored_odd: assert ((last_clauses[21:11] == tracked) == (listed && position == {last_address, 1'b1}));
      end
      kept: assert (!(last_listed && {1'b0, last_position} < count && !written_at_last
        && !(listed && position == last_position)));
      held: assert (!(listed && !written_at_position
        && !(last_listed && last_position == position && {1'b0, last_position} < last_count)));
    end
  end

  always_comb begin
    if (started && rst_n && others_keep) begin
      meet: cover (false_a_valid && move_valid);
      meet_tracked: cover (false_a_valid && false_a_clause == tracked && move_valid);
      tracked_moved: cover (move_valid && move_clause == tracked);
      tracked_removed: cover (remove_valid && true_m_clause == tracked);
      tracked_inserted: cover (insert_valid && insert_clause == tracked && control == 3'd3);
    end
  end

endmodule
