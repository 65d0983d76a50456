module sls_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        stop_request,
  input  logic        abort,
  input  logic        loaded,
  input  logic [31:0] budget_input,
  input  logic [11:0] target_input,
  input  logic [15:0] noise_input,
  output logic [15:0] noise,

  output logic        running,
  output logic        run_done,
  output logic        solved,
  output logic        spent,
  output logic        stopped,
  output logic        target_reached,
  output logic [31:0] flips,

  output logic        prng_load,
  output logic        init_start,
  input  logic        init_done,

  input  logic [11:0] unsat_count,
  input  logic [11:0] best_count,
  output logic        best_copy,

  output logic        pick_start,
  input  logic        decision_valid,
  input  logic        walk_start,
  input  logic        lanes_quiet,
  output logic        set_request,
  input  logic        set_done,
  input  logic        units_idle,
  input  logic        pending_valid,
  input  logic        list_idle,
  input  logic        state_written,

  output logic [7:0]  pick_cycles_max,
  output logic [7:0]  write_cycles_max
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    PICK,
    WALK,
    FINISH
  } state_t;

  state_t      state;
  logic [31:0] budget;
  logic [11:0] target;
  logic        stop_flag;
  logic        walk_started;
  logic        set_sent;

  // end of a flip, once every write of the walk has issued
  logic        walk_quiet;
  logic        flip_end;
  logic        decide;
  logic [31:0] next_flips;
  logic        stop_now;
  logic        proceed;
  logic [31:0] flips_ahead;
  logic        room;
  logic        unsat_left;

  assign walk_quiet = state == WALK && walk_started && lanes_quiet;
  assign set_request = walk_quiet || (state == FINISH && !set_sent);
  assign flip_end = state == FINISH && set_sent && units_idle && !pending_valid && list_idle;
  assign decide = (state == INIT && init_done) || flip_end;
  assign next_flips = state == INIT ? 32'd0 : flips + 32'd1;
  assign stop_now = stop_flag || stop_request || abort;
  assign proceed = !stop_now && unsat_left && room;

  assign prng_load = start && !running;
  assign init_start = start && !running && loaded;
  assign pick_start = decide && proceed;
  assign best_copy = (state == INIT && init_done) || (flip_end && unsat_count < best_count);

  // start comes from the crossing, so rst_n keeps the gates it opens shut in reset
  logic config_load;
  logic flips_load;
  logic state_load;
  logic flips_loaded;

  assign config_load = state == IDLE && start && rst_n;
  assign flips_load = config_load || decide;
  assign state_load = flips_load || (state == PICK && decision_valid) || walk_quiet;

  // budget test two cycles ahead and count test one cycle ahead. A decision comes at least two
  // cycles after the last change of the flip count, the budget, the target or the state, and at
  // least one after the last change of the unsatisfied count, so the early results still hold.
  // With the target at 0 the count test is the test for a count of 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flips_loaded <= 1'b0;
      room <= 1'b0;
      unsat_left <= 1'b0;
    end else begin
      flips_loaded <= flips_load;
      room <= flips_ahead < budget;
      unsat_left <= unsat_count > target;
    end
  end

  // next_flips changes only at an edge where flips_load is high, so flips_ahead loads in the
  // cycle after. Its reset value is the one next_flips has in IDLE after a reset.
  logic ahead_clock;

  clock_gate u_ahead_gate (
    .clock       (clk),
    .enable      (flips_loaded),
    .test_enable (scan_en),
    .gated_clock (ahead_clock)
  );

  always_ff @(posedge ahead_clock or negedge rst_n) begin
    if (!rst_n) begin
      flips_ahead <= 32'd1;
    end else begin
      flips_ahead <= next_flips;
    end
  end

  // configuration sampled at start
  logic config_clock;

  clock_gate u_config_gate (
    .clock       (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      budget <= 32'd0;
      noise <= 16'd0;
      target <= 12'd0;
    end else begin
      budget <= budget_input;
      noise <= noise_input;
      target <= target_input;
    end
  end

  // run status, written at start and at each decision. The status bits are clear from start
  // to the decision that ends the run, so a decision that proceeds writes zero.
  logic status_clock;
  logic run_end;

  assign run_end = decide && !proceed;

  clock_gate u_status_gate (
    .clock       (clk),
    .enable      (flips_load),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  // flip count, written at each decision and cleared by a start that finds a problem loaded
  logic count_load;
  logic flips_clock;

  assign count_load = decide || (config_load && loaded);

  clock_gate u_flips_gate (
    .clock       (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clock (flips_clock)
  );

  always_ff @(posedge flips_clock or negedge rst_n) begin
    if (!rst_n) begin
      flips <= 32'd0;
    end else begin
      flips <= decide ? flips_ahead : 32'd0;
    end
  end

  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      solved <= 1'b0;
      spent <= 1'b0;
      stopped <= 1'b0;
      target_reached <= 1'b0;
    end else begin
      running <= decide ? proceed : loaded;
      solved <= run_end && !stop_now && unsat_count == 12'd0;
      spent <= run_end && !stop_now && unsat_left;
      stopped <= run_end && stop_now;
      target_reached <= run_end && !stop_now && !unsat_left && unsat_count != 12'd0;
    end
  end

  // engine state
  state_t next_state;
  logic   state_clock;

  always_comb begin
    case (state)
      IDLE: begin
        if (loaded) begin
          next_state = INIT;
        end else begin
          next_state = IDLE;
        end
      end
      PICK: next_state = WALK;
      WALK: next_state = FINISH;
      default: begin
        if (proceed) begin
          next_state = PICK;
        end else begin
          next_state = IDLE;
        end
      end
    endcase
  end

  clock_gate u_state_gate (
    .clock       (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // walk progress and end of run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_done <= 1'b0;
      stop_flag <= 1'b0;
      walk_started <= 1'b0;
      set_sent <= 1'b0;
    end else begin
      run_done <= (state == IDLE && start && !loaded) || run_end;
      if (running && (stop_request || abort)) begin
        stop_flag <= 1'b1;
      end
      if (state == IDLE && start) begin
        stop_flag <= 1'b0;
      end
      if (walk_start) begin
        walk_started <= 1'b1;
      end
      if (set_request && set_done) begin
        set_sent <= 1'b1;
      end
      if (state == PICK && decision_valid) begin
        walk_started <= 1'b0;
        set_sent <= 1'b0;
      end
    end
  end

  // latency monitors
  logic [7:0] pick_cycles;
  logic [7:0] write_cycles;
  logic       write_waiting;
  logic       write_end;
  logic       pick_enable;
  logic       write_enable;
  logic       maximum_enable;
  logic       pick_clock;
  logic       write_clock;
  logic       maximum_clock;

  assign write_end = write_waiting && state_written;
  assign pick_enable = pick_start || state == PICK;
  assign write_enable = (decision_valid || (write_waiting && !state_written)) && rst_n;
  assign maximum_enable = (decision_valid || write_end || prng_load) && rst_n;

  clock_gate u_pick_gate (
    .clock       (clk),
    .enable      (pick_enable),
    .test_enable (scan_en),
    .gated_clock (pick_clock)
  );

  clock_gate u_write_gate (
    .clock       (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  clock_gate u_maximum_gate (
    .clock       (clk),
    .enable      (maximum_enable),
    .test_enable (scan_en),
    .gated_clock (maximum_clock)
  );

  // counts saturate at 255
  always_ff @(posedge pick_clock or negedge rst_n) begin
    if (!rst_n) begin
      pick_cycles <= 8'd0;
    end else begin
      pick_cycles <= pick_start ? 8'd1 : pick_cycles + {7'd0, pick_cycles != 8'hff};
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_cycles <= 8'd0;
    end else begin
      write_cycles <= decision_valid ? 8'd1 : write_cycles + {7'd0, write_cycles != 8'hff};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
    end else if (decision_valid) begin
      write_waiting <= 1'b1;
    end else if (write_end) begin
      write_waiting <= 1'b0;
    end
  end

  // the maxima keep their hold select, so that no comparator reaches the gate enable
  always_ff @(posedge maximum_clock or negedge rst_n) begin
    if (!rst_n) begin
      pick_cycles_max <= 8'd0;
      write_cycles_max <= 8'd0;
    end else if (prng_load) begin
      pick_cycles_max <= 8'd0;
      write_cycles_max <= 8'd0;
    end else begin
      if (decision_valid && pick_cycles > pick_cycles_max) begin
        pick_cycles_max <= pick_cycles;
      end
      if (write_end && write_cycles > write_cycles_max) begin
        write_cycles_max <= write_cycles;
      end
    end
  end

  // fixed latencies, pick to decision at most 12 and decision to first write at most 7
  always_ff @(posedge clk) begin
    if (rst_n) begin
      pick_limit: assert (!(state == PICK && pick_cycles > 8'd12))
      else $error("pick to decision took %0d cycles", pick_cycles);
      early_tests: assert (!(decide && (flips_ahead != next_flips || room != (next_flips < budget)
        || unsat_left != (unsat_count > target))))
      else $error("budget or count changed in the cycle before a decision");
      write_limit: assert (!(write_waiting && state_written && write_cycles > 8'd7))
      else $error("decision to first clause-state write took %0d cycles", write_cycles);
    end
  end

endmodule
