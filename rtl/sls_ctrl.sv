module sls_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        stop_request,
  input  logic        abort,
  input  logic        loaded,
  input  logic [31:0] budget_input,
  input  logic [15:0] noise_input,
  output logic [15:0] noise,

  output logic        running,
  output logic        run_done,
  output logic        solved,
  output logic        spent,
  output logic        stopped,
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

  // budget test two cycles ahead and count test one cycle ahead. A decision comes at least two
  // cycles after the last change of the flip count, the budget or the state, and at least one
  // after the last change of the unsatisfied count, so the early results still hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flips_ahead <= 32'd0;
      room <= 1'b0;
      unsat_left <= 1'b0;
    end else begin
      flips_ahead <= next_flips;
      room <= flips_ahead < budget;
      unsat_left <= unsat_count != 12'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      run_done <= 1'b0;
      solved <= 1'b0;
      spent <= 1'b0;
      stopped <= 1'b0;
      flips <= 32'd0;
      budget <= 32'd0;
      noise <= 16'd0;
      stop_flag <= 1'b0;
      walk_started <= 1'b0;
      set_sent <= 1'b0;
    end else begin
      run_done <= 1'b0;
      if (running && (stop_request || abort)) begin
        stop_flag <= 1'b1;
      end
      if (walk_start) begin
        walk_started <= 1'b1;
      end
      if (set_request && set_done) begin
        set_sent <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            solved <= 1'b0;
            spent <= 1'b0;
            stopped <= 1'b0;
            stop_flag <= 1'b0;
            flips <= 32'd0;
            budget <= budget_input;
            noise <= noise_input;
            if (loaded) begin
              state <= INIT;
              running <= 1'b1;
            end else begin
              run_done <= 1'b1;
            end
          end
        end
        PICK: begin
          if (decision_valid) begin
            state <= WALK;
            walk_started <= 1'b0;
            set_sent <= 1'b0;
          end
        end
        WALK: begin
          if (walk_quiet) begin
            state <= FINISH;
          end
        end
        default: begin
        end
      endcase
      if (decide) begin
        flips <= flips_ahead;
        if (proceed) begin
          state <= PICK;
        end else begin
          state <= IDLE;
          running <= 1'b0;
          run_done <= 1'b1;
          stopped <= stop_now;
          solved <= !stop_now && unsat_count == 12'd0;
          spent <= !stop_now && unsat_count != 12'd0;
        end
      end
    end
  end

  // latency monitors
  logic [7:0] pick_cycles;
  logic [7:0] write_cycles;
  logic       write_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_cycles <= 8'd0;
      write_cycles <= 8'd0;
      write_waiting <= 1'b0;
      pick_cycles_max <= 8'd0;
      write_cycles_max <= 8'd0;
    end else begin
      if (pick_start) begin
        pick_cycles <= 8'd1;
      end else if (state == PICK && pick_cycles != 8'hff) begin
        pick_cycles <= pick_cycles + 8'd1;
      end
      if (decision_valid) begin
        write_cycles <= 8'd1;
        write_waiting <= 1'b1;
      end else if (write_waiting && state_written) begin
        write_waiting <= 1'b0;
      end else if (write_waiting && write_cycles != 8'hff) begin
        write_cycles <= write_cycles + 8'd1;
      end
      if (decision_valid && pick_cycles > pick_cycles_max) begin
        pick_cycles_max <= pick_cycles;
      end
      if (write_waiting && state_written && write_cycles > write_cycles_max) begin
        write_cycles_max <= write_cycles;
      end
      if (prng_load) begin
        pick_cycles_max <= 8'd0;
        write_cycles_max <= 8'd0;
      end
    end
  end

  // fixed latencies, pick to decision at most 12 and decision to first write at most 7
  always_ff @(posedge clk) begin
    if (rst_n) begin
      pick_limit: assert (!(state == PICK && pick_cycles > 8'd12))
      else $error("pick to decision took %0d cycles", pick_cycles);
      early_tests: assert (!(decide && (flips_ahead != next_flips || room != (next_flips < budget)
        || unsat_left != (unsat_count != 12'd0))))
      else $error("budget or count changed in the cycle before a decision");
      write_limit: assert (!(write_waiting && state_written && write_cycles > 8'd7))
      else $error("decision to first clause-state write took %0d cycles", write_cycles);
    end
  end

endmodule
