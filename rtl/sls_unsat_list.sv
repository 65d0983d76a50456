module sls_unsat_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        remove_valid,
  input  logic [10:0] remove_position,
  input  logic        insert_valid,
  input  logic [10:0] insert_clause,
  input  logic        update_possible,
  output logic [10:0] insert_position,

  output logic        move_valid,
  output logic [10:0] move_clause,
  output logic [10:0] move_position,
  output logic        pending_valid,
  output logic [10:0] pending_clause,
  output logic [10:0] pending_position,

  output logic [11:0] count,
  output logic        idle,

  input  logic        pick_read,
  input  logic [9:0]  pick_address,
  output logic [31:0] read_data,

  output logic        a_enable,
  output logic        a_write,
  output logic [9:0]  a_address,
  output logic [31:0] a_write_data,
  output logic [31:0] a_write_mask,
  input  logic [31:0] a_read_data,
  output logic        b_enable,
  output logic        b_write,
  output logic [9:0]  b_address,
  output logic [31:0] b_write_data,
  output logic [31:0] b_write_mask,
  input  logic [31:0] b_read_data
);

  // tail of the list
  logic [11:0]      tail_index;
  logic [10:0]      tail_word;
  logic [10:0]      below_word;
  logic             tail_slot;
  logic [31:0]      slot_data [2];
  logic [31:0]      slot_current [2];
  logic [31:0]      tail_data;
  logic [10:0]      tail_clause;

  assign tail_index = count - 12'd1;
  assign tail_word = tail_index[11:1];
  assign below_word = tail_word - 11'd1;
  assign tail_slot = tail_word[0];
  assign tail_data = slot_current[tail_slot];
  assign tail_clause = tail_index[0] ? tail_data[26:16] : tail_data[10:0];

  // list operation of the step at M
  logic remove_alone;
  logic insert_alone;
  logic write_valid;
  logic [10:0] write_position;
  logic [10:0] write_clause;

  assign remove_alone = remove_valid && !insert_valid;
  assign insert_alone = insert_valid && !remove_valid;
  assign move_valid = remove_alone && remove_position != tail_index[10:0];
  assign move_clause = tail_clause;
  assign move_position = remove_position;
  assign insert_position = remove_valid ? remove_position : count[10:0];

  assign write_valid = insert_valid || move_valid;
  assign write_position = insert_alone ? count[10:0] : remove_position;
  assign write_clause = insert_valid ? insert_clause : tail_clause;

  // Insertions and removals decode captured clause state, so the list registers load under the
  // registered modify valids, the clear and a refill merge instead.
  logic [11:0] count_step;
  logic        merge_live;
  logic        list_enable;
  logic        list_clock;

  assign count_step = insert_alone ? 12'd1 : remove_alone ? 12'hfff : 12'd0;
  assign list_enable = (clear && rst_n) || update_possible || merge_live;

  clock_gate u_list_gate (
    .clock       (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clock (list_clock)
  );

  always_ff @(posedge list_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= 12'd0;
    end else begin
      count <= clear ? 12'd0 : count + count_step;
    end
  end

  // pending position write of the moved clause
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= move_valid;
    end
  end

  always_ff @(posedge list_clock) begin
    pending_clause <= tail_clause;
    pending_position <= remove_position;
  end

  // list writes on port B
  assign b_enable = write_valid;
  assign b_write = 1'b1;
  assign b_address = write_position[10:1];
  assign b_write_data = {5'b00000, write_clause, 5'b00000, write_clause};
  assign b_write_mask = write_position[0] ? 32'hffff_0000 : 32'h0000_ffff;

  // cache of the two top words, slot by word bit 0
  logic        write_hit;
  logic        write_slot;
  logic        cross_up;
  logic        up_slot;
  logic        cross_down;
  logic        refill_needed;

  assign write_slot = write_position[1];
  assign write_hit = write_valid && !cross_up
    && ({1'b0, write_position[10:1]} == tail_word || {1'b0, write_position[10:1]} == below_word);
  assign cross_up = insert_alone && !count[0];
  assign up_slot = count[1];
  assign cross_down = remove_alone && !tail_index[0] && count != 12'd0;
  assign refill_needed = cross_down && tail_word >= 11'd2;

  // refill of the word below the cache
  // A refill read waits for a cycle without a list write, because the macro gives no defined word
  // to a read of an address that port B writes on the same edge. The stall after every move ends
  // the wait within three cycles of the request, before a removal can need the word.
  logic [1:0]  wait_live;
  logic [9:0]  wait_word [2];
  logic        waiting;
  logic        retry_slot;
  logic [9:0]  below_cache;
  logic        refill_read;
  logic        read_slot;
  logic [1:0]  outstanding;
  logic        access_live;
  logic        access_slot;
  logic        merge_slot;
  logic [1:0]  written [2];
  logic [31:0] capture;
  logic [31:0] merged;
  logic        access_cancel;

  // the older of two waiting refills is the one in the tail word
  assign waiting = wait_live != 2'b00;
  assign retry_slot = wait_live[tail_slot] ? tail_slot : !tail_slot;
  assign below_cache = tail_word[9:0] - 10'd2;
  assign refill_read = (waiting || refill_needed) && !write_valid;
  assign read_slot = waiting ? retry_slot : tail_slot;
  assign access_cancel = cross_up && up_slot == access_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_live <= 2'b00;
      access_live <= 1'b0;
      merge_live <= 1'b0;
    end else if (clear) begin
      wait_live <= 2'b00;
      access_live <= 1'b0;
      merge_live <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (refill_needed && tail_slot == s) begin
          wait_live[s] <= !(refill_read && read_slot == s);
        end else if (refill_read && read_slot == s) begin
          wait_live[s] <= 1'b0;
        end else if (cross_up && up_slot == s) begin
          wait_live[s] <= 1'b0;
        end
      end
      access_live <= refill_read;
      merge_live <= access_live && !access_cancel;
    end
  end

  always_ff @(posedge list_clock) begin
    for (int s = 0; s < 2; s++) begin
      if (refill_needed && tail_slot == s) begin
        wait_word[s] <= below_cache;
      end
    end
  end

  always_ff @(posedge clk) begin
    access_slot <= read_slot;
    merge_slot <= access_slot;
  end

  // a word counts as cached from its request, so every later write to it is merged
  assign outstanding[0] = wait_live[0] || (access_live && !access_slot);
  assign outstanding[1] = wait_live[1] || (access_live && access_slot);

  always_ff @(posedge list_clock) begin
    for (int s = 0; s < 2; s++) begin
      if (refill_needed && tail_slot == s) begin
        written[s] <= 2'b00;
      end else if (write_hit && write_slot == s && outstanding[s]) begin
        written[s][write_position[0]] <= 1'b1;
      end
    end
  end

  assign merged[31:16] = written[merge_slot][1] ? slot_data[merge_slot][31:16] : capture[31:16];
  assign merged[15:0] = written[merge_slot][0] ? slot_data[merge_slot][15:0] : capture[15:0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (merge_live && merge_slot == s) begin
        slot_current[s] = merged;
      end else begin
        slot_current[s] = slot_data[s];
      end
    end
  end

  always_ff @(posedge list_clock) begin
    for (int s = 0; s < 2; s++) begin
      if (cross_up && up_slot == s) begin
        slot_data[s] <= {21'd0, insert_clause};
      end else if (write_hit && write_slot == s && write_position[0]) begin
        slot_data[s] <= {5'b00000, write_clause, slot_current[s][15:0]};
      end else if (write_hit && write_slot == s) begin
        slot_data[s] <= {slot_current[s][31:16], 5'b00000, write_clause};
      end else begin
        slot_data[s] <= slot_current[s];
      end
    end
  end

  // reads on port A: pick and refill
  assign a_enable = pick_read || refill_read;
  assign a_write = 1'b0;
  assign a_address = pick_read ? pick_address : waiting ? wait_word[retry_slot] : below_cache;
  assign a_write_data = 32'd0;
  assign a_write_mask = 32'd0;

  logic read_issued;
  logic capture_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= a_enable;
    end
  end

  clock_gate u_capture_gate (
    .clock       (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= a_read_data;
  end

  assign read_data = capture;
  assign idle = !waiting && !access_live && !merge_live;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_collision: assert (!(pick_read && refill_read))
      else $error("pick read and refill read in one cycle");
      same_word: assert (!(a_enable && b_enable && a_address == b_address))
      else $error("list read and list write of word %0d in one cycle", a_address);
      tail_ready: assert (!(move_valid && outstanding[tail_slot] && !written[tail_slot][tail_index[0]]))
      else $error("removal moves a tail clause whose word has not arrived");
    end
  end

endmodule
