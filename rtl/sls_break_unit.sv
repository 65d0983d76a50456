module sls_break_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        first_valid,
  input  logic [7:0]  first_address,
  input  logic        first_up,
  input  logic        second_valid,
  input  logic [7:0]  second_address,
  input  logic        second_up,
  input  logic        request_possible,

  input  logic        set_request,
  input  logic [7:0]  set_address,
  input  logic [15:0] set_value,
  output logic        set_done,

  input  logic        clear_valid,
  input  logic [7:0]  clear_address,

  input  logic        read_a_valid,
  input  logic [7:0]  read_a_address,
  input  logic        read_b_valid,
  input  logic [7:0]  read_b_address,
  output logic [15:0] a_data,
  output logic [15:0] b_data,

  output logic        queue_high,
  output logic        idle,

  output logic        a_enable,
  output logic        a_write,
  output logic [7:0]  a_address,
  output logic [15:0] a_write_data,
  output logic [15:0] a_write_mask,
  input  logic [15:0] a_read_data,
  output logic        b_enable,
  output logic        b_write,
  output logic [7:0]  b_address,
  output logic [15:0] b_write_data,
  output logic [15:0] b_write_mask,
  input  logic [15:0] b_read_data
);

  // request queue
  logic [3:0][8:0] queue;
  logic [2:0]      queue_count;
  logic [8:0]      first_entry;
  logic [8:0]      second_entry;
  logic [8:0]      arrival;
  logic [5:0][8:0] combined;
  logic [2:0]      combined_count;
  logic            issue_valid;
  logic [8:0]      issue_entry;

  assign first_entry = {first_up, first_address};
  assign second_entry = {second_up, second_address};
  assign arrival = first_valid ? first_entry : second_entry;
  assign combined_count = queue_count + {2'b00, first_valid} + {2'b00, second_valid};

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (i < 4 && i < queue_count) begin
        combined[i] = queue[i];
      end else if (i == queue_count) begin
        combined[i] = arrival;
      end else begin
        combined[i] = second_entry;
      end
    end
  end

  assign issue_valid = combined_count != 3'd0;
  assign issue_entry = combined[0];

  // Requests arrive from the modify stages, so the queue head and the issue stage load under the
  // registered modify valids instead of the request valids, which decode captured clause state.
  logic queued;
  logic intake;
  logic intake_clock;
  logic queue_clock;

  assign queued = queue_count != 3'd0;
  assign intake = queued || request_possible;

  clock_gate u_intake_gate (
    .clock       (clk),
    .enable      (intake),
    .test_enable (scan_en),
    .gated_clock (intake_clock)
  );

  clock_gate u_queue_gate (
    .clock       (clk),
    .enable      (queued),
    .test_enable (scan_en),
    .gated_clock (queue_clock)
  );

  always_ff @(posedge intake_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= issue_valid ? combined_count - 3'd1 : 3'd0;
    end
  end

  // entries above the head are read only after a cycle that already had one queued
  always_ff @(posedge intake_clock) begin
    queue[0] <= combined[1];
  end

  always_ff @(posedge queue_clock) begin
    for (int i = 1; i < 4; i++) begin
      queue[i] <= combined[i + 1];
    end
  end

  assign queue_high = queue_count >= 3'd2;

  // read, access and write stages
  logic       access_valid;
  logic [8:0] access_entry;
  logic       write_valid;
  logic [8:0] write_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      write_valid <= access_valid;
    end
  end

  logic write_clock;

  clock_gate u_write_gate (
    .clock       (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge intake_clock) begin
    access_entry <= issue_entry;
  end

  always_ff @(posedge write_clock) begin
    write_entry <= access_entry;
  end

  // forwarding from the two previous writes
  logic        last_valid;
  logic [7:0]  last_address;
  logic [15:0] last_value;
  logic        older_valid;
  logic [7:0]  older_address;
  logic [15:0] older_value;
  logic [15:0] stored;
  logic [15:0] result;

  always_comb begin
    if (last_valid && last_address == write_entry[7:0]) begin
      stored = last_value;
    end else if (older_valid && older_address == write_entry[7:0]) begin
      stored = older_value;
    end else begin
      stored = a_data;
    end
  end

  assign result = write_entry[8] ? stored + 16'd1 : stored - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      last_valid <= write_valid;
      older_valid <= last_valid;
    end
  end

  // each forwarding compare checks its valid first, so both copies load only behind that valid
  logic last_clock;
  logic older_clock;

  clock_gate u_last_gate (
    .clock       (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clock (last_clock)
  );

  clock_gate u_older_gate (
    .clock       (clk),
    .enable      (last_valid),
    .test_enable (scan_en),
    .gated_clock (older_clock)
  );

  always_ff @(posedge last_clock) begin
    last_address <= write_entry[7:0];
    last_value <= result;
  end

  always_ff @(posedge older_clock) begin
    older_address <= last_address;
    older_value <= last_value;
  end

  // flipped variable written on whichever port is free
  logic set_on_a;
  logic set_on_b;

  assign set_on_a = set_request && !issue_valid && !read_a_valid;
  assign set_on_b = set_request && !set_on_a && !write_valid && !clear_valid && !read_b_valid;
  assign set_done = set_on_a || set_on_b;

  // port A reads, port B writes
  assign a_enable = read_a_valid || issue_valid || set_on_a;
  assign a_write = set_on_a;
  assign a_write_data = set_value;
  assign a_write_mask = 16'hffff;

  always_comb begin
    if (read_a_valid) begin
      a_address = read_a_address;
    end else if (issue_valid) begin
      a_address = issue_entry[7:0];
    end else begin
      a_address = set_address;
    end
  end

  assign b_enable = write_valid || clear_valid || read_b_valid || set_on_b;
  assign b_write = !read_b_valid;
  assign b_write_mask = 16'hffff;

  always_comb begin
    if (read_b_valid) begin
      b_address = read_b_address;
    end else if (write_valid) begin
      b_address = write_entry[7:0];
    end else if (clear_valid) begin
      b_address = clear_address;
    end else begin
      b_address = set_address;
    end
  end

  always_comb begin
    if (write_valid) begin
      b_write_data = result;
    end else if (clear_valid) begin
      b_write_data = 16'd0;
    end else begin
      b_write_data = set_value;
    end
  end

  // read capture
  logic a_read_issued;
  logic b_read_issued;
  logic a_gated_clock;
  logic b_gated_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_issued <= 1'b0;
      b_read_issued <= 1'b0;
    end else begin
      a_read_issued <= a_enable && !a_write;
      b_read_issued <= read_b_valid;
    end
  end

  clock_gate u_a_gate (
    .clock       (clk),
    .enable      (a_read_issued),
    .test_enable (scan_en),
    .gated_clock (a_gated_clock)
  );

  clock_gate u_b_gate (
    .clock       (clk),
    .enable      (b_read_issued),
    .test_enable (scan_en),
    .gated_clock (b_gated_clock)
  );

  always_ff @(posedge a_gated_clock) begin
    a_data <= a_read_data;
  end

  always_ff @(posedge b_gated_clock) begin
    b_data <= b_read_data;
  end

  assign idle = queue_count == 3'd0 && !access_valid && !write_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_limit: assert (combined_count <= 3'd5)
      else $error("break queue overflow");
    end
  end

endmodule
