module sls_ahb #(
  parameter int LANES = 2
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        core_reset_n_pin,
  input  logic        scan_en,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  output logic        irq,
  output logic        start_toggle,
  output logic        stop_toggle,
  output logic        request_toggle,
  output logic [5:0]  readout_select,
  output logic [31:0] seed,
  output logic [15:0] noise,
  output logic [31:0] budget,
  output logic [11:0] target,
  input  logic        acknowledge_toggle,
  input  logic        completion_toggle,
  input  logic [31:0] holding_data
);

  typedef enum logic [2:0] {
    PHASE_FIRST,
    PHASE_WAIT,
    PHASE_DATA,
    PHASE_CONTROL,
    PHASE_ERROR
  } phase_t;

  logic        core_reset_n_synced;
  logic        core_reset;
  logic        acknowledge_pulse;
  logic        completion_pulse;

  logic        capture;
  logic        transfer_valid;
  logic        error_owed;
  logic [11:0] transfer_address;
  logic        transfer_write;
  logic [2:0]  transfer_size;

  phase_t      phase;
  logic        busy;
  logic        run_requested;
  logic        irq_enable;
  logic        irq_pending;
  logic [31:0] readout_data;

  logic        in_reset;
  logic        active;
  logic        word_access;
  logic        is_id;
  logic        is_control;
  logic        is_status;
  logic        is_irq;
  logic        is_seed;
  logic        is_noise;
  logic        is_budget;
  logic        is_target;
  logic        is_core;
  logic        is_configuration;
  logic        bad;
  logic        core_read;
  logic        write_okay;
  logic        control_write;
  logic [1:0]  control_data;
  logic        control_refused;
  logic        start_accepted;
  logic        stop_accepted;
  logic [5:0]  select_code;
  logic [31:0] register_data;
  logic        readout_capture;
  logic        seed_write;
  logic        noise_write;
  logic        budget_write;
  logic        target_write;
  logic        seed_clock;
  logic        noise_clock;
  logic        budget_clock;
  logic        target_clock;
  logic        readout_clock;
  logic        state_enable;
  logic        state_clock;
  logic        request;
  logic        request_clock;

  // core reset seen by the bus, as a synchronous clear
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .clear    (1'b0),
    .data_in  (core_reset_n_pin),
    .data_out (core_reset_n_synced)
  );

  assign core_reset = ~core_reset_n_synced;

  // acknowledge and completion from the core
  sync_pulse u_acknowledge_sync (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (core_reset),
    .toggle_in (acknowledge_toggle),
    .pulse_out (acknowledge_pulse)
  );

  sync_pulse u_completion_sync (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (core_reset),
    .toggle_in (completion_toggle),
    .pulse_out (completion_pulse)
  );

  // address phase
  // These flops have no reset, so that a transfer in its data phase when the
  // slave enters reset is held with ahb_readyout low and is performed once
  // the reset releases. HREADY alone decides the capture, so the idle address
  // phases of a bus in reset clear transfer_valid from power-up on.
  assign in_reset = ~reset_n;
  assign capture = ahb_ready;

  always_ff @(posedge clock) begin
    if (capture) begin
      transfer_valid <= ahb_sel & ahb_trans[1];
      transfer_address <= ahb_addr;
      transfer_write <= ahb_write;
      transfer_size <= ahb_size;
    end
  end

  // address decode
  assign word_access = (transfer_size == 3'd2) & (transfer_address[1:0] == 2'd0);
  assign is_id = (transfer_address[11:2] == 10'h000);
  assign is_control = (transfer_address[11:2] == 10'h001);
  assign is_status = (transfer_address[11:2] == 10'h002);
  assign is_irq = (transfer_address[11:2] == 10'h003);
  assign is_seed = (transfer_address[11:2] == 10'h004);
  assign is_noise = (transfer_address[11:2] == 10'h005);
  assign is_budget = (transfer_address[11:2] == 10'h006);
  assign is_target = (transfer_address[11:2] == 10'h011);
  assign is_configuration = is_seed | is_noise | is_budget | is_target;

  always_comb begin
    is_core = is_status;
    select_code = {2'd0, transfer_address[5:2]};
    if (transfer_address[11:6] == 6'h00 && transfer_address[5:2] >= 4'h8 && transfer_address[5:2] <= 4'hd) begin
      is_core = 1'b1;
    end
    if (transfer_address[11:6] == 6'h04) begin
      is_core = 1'b1;
      select_code = {2'd1, transfer_address[5:2]};
    end
    if (transfer_address[11:6] == 6'h08) begin
      is_core = 1'b1;
      select_code = {2'd2, transfer_address[5:2]};
    end
  end

  // data phase
  assign active = transfer_valid & ~in_reset & (phase == PHASE_FIRST);

  always_comb begin
    bad = 1'b0;
    if (!word_access) begin
      bad = 1'b1;
    end else if (transfer_write) begin
      bad = ~(is_control | is_irq | is_configuration) | (is_configuration & busy);
    end else begin
      bad = ~(is_id | is_control | is_irq | is_configuration | is_core) | (is_core & core_reset);
    end
  end

  assign core_read = ~transfer_write & is_core;
  assign write_okay = active & ~bad & transfer_write;

  // The slave state moves only for a transfer in its data phase, outside
  // PHASE_FIRST, on the core reset or on a completion. The enable is
  // qualified by reset_n so that no term can open the gate before the first
  // edge has applied the reset.
  assign state_enable = reset_n & (transfer_valid | (phase != PHASE_FIRST) | core_reset | completion_pulse);

  clock_gate u_state_gate (
    .clock       (clock),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  // A CTRL write takes one wait state, so that refusing START while busy is
  // decided on registered hwdata and no path runs from ahb_wdata to ahb_resp.
  assign control_write = write_okay & is_control;

  always_ff @(posedge state_clock) begin
    if (control_write) begin
      control_data <= ahb_wdata[1:0];
    end
  end

  assign control_refused = control_data[0] & busy;
  assign start_accepted = (phase == PHASE_CONTROL) & ~in_reset & control_data[0] & ~busy;
  assign stop_accepted = (phase == PHASE_CONTROL) & ~in_reset & control_data[1] & ~control_data[0];

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_FIRST;
    end else begin
      case (phase)
        PHASE_FIRST: begin
          if (active) begin
            if (bad) begin
              phase <= PHASE_ERROR;
            end else if (core_read) begin
              phase <= PHASE_WAIT;
            end else if (transfer_write & is_control) begin
              phase <= PHASE_CONTROL;
            end
          end
        end
        PHASE_CONTROL: begin
          if (control_refused) begin
            phase <= PHASE_ERROR;
          end else begin
            phase <= PHASE_FIRST;
          end
        end
        PHASE_WAIT: begin
          if (core_reset) begin
            phase <= PHASE_ERROR;
          end else if (acknowledge_pulse) begin
            phase <= PHASE_DATA;
          end
        end
        default: begin
          phase <= PHASE_FIRST;
        end
      endcase
    end
  end

  // An ERROR whose first cycle was driven at the edge where the slave enters
  // reset still owes its second cycle, which the bus protocol requires.
  always_ff @(posedge clock) begin
    error_owed <= ahb_resp & ~ahb_readyout;
  end

  always_comb begin
    ahb_readyout = 1'b1;
    ahb_resp = 1'b0;
    if (in_reset) begin
      ahb_readyout = ~transfer_valid | error_owed;
      ahb_resp = transfer_valid & error_owed;
    end else begin
      case (phase)
        PHASE_FIRST: begin
          if (transfer_valid) begin
            ahb_readyout = ~(bad | core_read | (transfer_write & is_control));
            ahb_resp = bad;
          end
        end
        PHASE_WAIT: begin
          ahb_readyout = 1'b0;
          ahb_resp = core_reset;
        end
        PHASE_CONTROL: begin
          ahb_readyout = ~control_refused;
          ahb_resp = control_refused;
        end
        PHASE_ERROR: begin
          ahb_resp = 1'b1;
        end
        default: begin
          ahb_readyout = 1'b1;
        end
      endcase
    end
  end

  // read data
  always_comb begin
    register_data = 32'd0;
    if (is_id) begin
      register_data = {24'h534c53, 8'(LANES)};
    end else if (is_irq) begin
      register_data = {23'd0, irq_pending, 7'd0, irq_enable};
    end else if (is_seed) begin
      register_data = seed;
    end else if (is_noise) begin
      register_data = {16'd0, noise};
    end else if (is_budget) begin
      register_data = budget;
    end else if (is_target) begin
      register_data = {20'd0, target};
    end
  end

  assign ahb_rdata = (phase == PHASE_DATA) ? readout_data : register_data;

  // readout handshake
  assign request = active & ~bad & core_read & ~core_reset;

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_toggle <= 1'b0;
    end else if (core_reset) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
    end
  end

  clock_gate u_request_gate (
    .clock       (clock),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock or negedge reset_n) begin
    if (!reset_n) begin
      readout_select <= 6'd0;
    end else begin
      readout_select <= select_code;
    end
  end

  assign readout_capture = (phase == PHASE_WAIT) & acknowledge_pulse;

  clock_gate u_readout_gate (
    .clock       (clock),
    .enable      (readout_capture),
    .test_enable (scan_en),
    .gated_clock (readout_clock)
  );

  always_ff @(posedge readout_clock or negedge reset_n) begin
    if (!reset_n) begin
      readout_data <= 32'd0;
    end else begin
      readout_data <= {holding_data[31:1], holding_data[0] | (is_status & busy)};
    end
  end

  // commands
  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      start_toggle <= 1'b0;
      stop_toggle <= 1'b0;
    end else if (core_reset) begin
      start_toggle <= 1'b0;
      stop_toggle <= 1'b0;
    end else begin
      start_toggle <= start_toggle ^ start_accepted;
      stop_toggle <= stop_toggle ^ stop_accepted;
    end
  end

  // busy bit, set by START and by either reset
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b1;
      run_requested <= 1'b0;
    end else if (core_reset) begin
      busy <= 1'b1;
    end else if (start_accepted) begin
      busy <= 1'b1;
      run_requested <= 1'b1;
    end else if (completion_pulse) begin
      busy <= 1'b0;
      run_requested <= 1'b0;
    end
  end

  // interrupt
  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_enable <= 1'b0;
      irq_pending <= 1'b0;
    end else begin
      if (write_okay & is_irq) begin
        irq_enable <= ahb_wdata[0];
      end
      if (completion_pulse & run_requested) begin
        irq_pending <= 1'b1;
      end else if (write_okay & is_irq & ahb_wdata[8]) begin
        irq_pending <= 1'b0;
      end
    end
  end

  assign irq = irq_enable & irq_pending;

  // configuration registers
  assign seed_write = write_okay & is_seed;
  assign noise_write = write_okay & is_noise;
  assign budget_write = write_okay & is_budget;
  assign target_write = write_okay & is_target;

  clock_gate u_seed_gate (
    .clock       (clock),
    .enable      (seed_write),
    .test_enable (scan_en),
    .gated_clock (seed_clock)
  );

  clock_gate u_noise_gate (
    .clock       (clock),
    .enable      (noise_write),
    .test_enable (scan_en),
    .gated_clock (noise_clock)
  );

  clock_gate u_budget_gate (
    .clock       (clock),
    .enable      (budget_write),
    .test_enable (scan_en),
    .gated_clock (budget_clock)
  );

  clock_gate u_target_gate (
    .clock       (clock),
    .enable      (target_write),
    .test_enable (scan_en),
    .gated_clock (target_clock)
  );

  always_ff @(posedge seed_clock or negedge reset_n) begin
    if (!reset_n) begin
      seed <= 32'd0;
    end else begin
      seed <= ahb_wdata;
    end
  end

  always_ff @(posedge noise_clock or negedge reset_n) begin
    if (!reset_n) begin
      noise <= 16'd0;
    end else begin
      noise <= ahb_wdata[15:0];
    end
  end

  always_ff @(posedge budget_clock or negedge reset_n) begin
    if (!reset_n) begin
      budget <= 32'd0;
    end else begin
      budget <= ahb_wdata;
    end
  end

  always_ff @(posedge target_clock or negedge reset_n) begin
    if (!reset_n) begin
      target <= 12'd0;
    end else begin
      target <= ahb_wdata[11:0];
    end
  end

endmodule
