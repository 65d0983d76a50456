`timescale 1ns/1ps

module sls_engine_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ = 12'h00C;
  localparam logic [11:0] ADDR_SEED = 12'h010;
  localparam logic [11:0] ADDR_NOISE = 12'h014;
  localparam logic [11:0] ADDR_BUDGET = 12'h018;
  localparam logic [11:0] ADDR_UNSAT = 12'h020;
  localparam logic [11:0] ADDR_BEST = 12'h024;
  localparam logic [11:0] ADDR_FLIPS = 12'h028;
  localparam logic [11:0] ADDR_LATENCY = 12'h02C;
  localparam logic [11:0] ADDR_LOAD = 12'h030;
  localparam logic [11:0] ADDR_SIZE = 12'h034;
  localparam logic [11:0] ADDR_BESTA = 12'h100;
  localparam logic [11:0] ADDR_CURA = 12'h200;

  localparam logic [31:0] ID_UPPER = 32'h534C5300;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_LOADED = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_SOLVED = 3;
  localparam int STATUS_SPENT = 4;
  localparam int STATUS_STOPPED = 5;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam int RESET_CORE = 1;
  localparam int RESET_BUS = 2;
  localparam int RESET_BOTH = 3;

  localparam real RESET_NS = 100.0;
  localparam int READOUT_WAITS_MAX = 12;
  localparam int KFLIPS_MIN = 3000;
  localparam int PICK_LIMIT = 12;
  localparam int WRITE_LIMIT = 7;
  localparam int PICK_CYCLES = 9;
  localparam int FIRST_WRITE_CYCLES = 6;
  localparam int FINISH_CYCLES = 10;
  localparam int TIMING_SLACK = 10;

  // clocks
  real core_period = 10.0;
  real hclk_period = 20.03;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // hclk is a little off 20 ns, so its phase against clk_core drifts by 30 ps a cycle
  initial begin
    int hclk_ps;
    if ($value$plusargs("hclk_ps=%d", hclk_ps)) hclk_period = hclk_ps / 1000.0;
    #3.7;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ports
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  logic ld_valid = 1'b0;
  logic ld_last = 1'b0;
  logic [63:0] ld_data = '0;
  wire ld_ready;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = '0;
  logic [31:0] ahb_wdata = '0;
  wire ahb_ready;
  wire ahb_readyout;
  wire ahb_resp;
  wire [31:0] ahb_rdata;
  wire irq;
  logic scan_mode = 1'b0;
  wire [7:0] scan_out;

  // HREADY of the bus from this slave, another slave, or high after an idle cycle
  logic [1:0] ready_source = 2'd0;
  logic other_ready = 1'b1;
  assign ahb_ready = (ready_source == 2'd1) ? ahb_readyout : ((ready_source == 2'd2) ? other_ready : 1'b1);

  sls_engine dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .hresetn(hresetn),
    .ld_valid(ld_valid),
    .ld_last(ld_last),
    .ld_data(ld_data),
    .ld_ready(ld_ready),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // verdict
  string test_name = "workload";
  longint watchdog_ns = 20_000_000;

  task automatic fail(input string text);
    $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
    $error("%s", text);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s did not finish in %0d ns", test_name, watchdog_ns));
  end

  // the bench's own random numbers, so a run repeats from its seed
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.1);
  endtask

  // returns just after the last hclk edge before the given time
  task automatic hclk_until(input realtime when);
    while ($realtime + hclk_period < when) hclk_wait(1);
  endtask

  // returns just after an hclk edge, with the given time before the next edge
  task automatic hclk_before(input realtime when);
    while ($realtime + hclk_period - 1.0 < when) hclk_wait(1);
  endtask

  // resets, and the bus registers as the bench expects them
  bit monitors_on = 1'b0;
  int core_release_age = 0;
  int bus_release_age = 0;
  logic [31:0] seed_shadow = '0;
  logic [15:0] noise_shadow = '0;
  logic [31:0] budget_shadow = '0;
  logic irq_enable_shadow = 1'b0;
  bit start_outstanding = 1'b0;
  bit pending_may = 1'b0;
  bit pending_known = 1'b0;
  realtime reset_time = 0.0;

  task automatic assert_resets(input int kind);
    reset_time = $realtime;
    if (kind != RESET_BUS) rst_core_n = 1'b0;
    if (kind != RESET_CORE) begin
      hresetn = 1'b0;
      seed_shadow = '0;
      noise_shadow = '0;
      budget_shadow = '0;
      irq_enable_shadow = 1'b0;
      pending_known = 1'b0;
      // whether a run cut short by this reset sets pending when it ends is not specified
      pending_may = start_outstanding;
    end
  endtask

  task automatic release_resets(input int kind);
    if (kind != RESET_BUS) rst_core_n = 1'b1;
    if (kind != RESET_CORE) hresetn = 1'b1;
  endtask

  task automatic reset_pulse(input int kind, input real delay, input real length);
    #(delay);
    assert_resets(kind);
    #(length);
    release_resets(kind);
  endtask

  task automatic reset_pulse_later(input int kind, input real delay, input real length);
    fork
      reset_pulse(kind, delay, length);
    join_none
  endtask

  // releases a reset inside the current hclk cycle, so the next address phase is the first after it
  task automatic reset_before_access(input int kind, input real length);
    realtime release_at;
    hclk_wait(1);
    release_at = $realtime + random_range(1, 7) + length;
    reset_pulse_later(kind, release_at - length - $realtime, length);
    hclk_before(release_at);
  endtask

  // bus outputs outside a data phase, and the interrupt
  bit bus_data_phase = 1'b0;
  bit irq_may_previous = 1'b0;
  bit irq_must_previous = 1'b0;

  always @(negedge hclk) begin
    bit irq_may;
    bit irq_must;
    if (!hresetn) bus_release_age = 0;
    else if (bus_release_age < 1000) bus_release_age++;
    irq_may = irq_enable_shadow && pending_may;
    irq_must = irq_enable_shadow && pending_known;
    if (monitors_on && hresetn && bus_release_age > 3) begin
      if (!bus_data_phase && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        fail($sformatf("ahb_readyout %b ahb_resp %b outside a data phase of this slave", ahb_readyout, ahb_resp));
      if (irq && !irq_may && !irq_may_previous)
        fail($sformatf("irq high with IRQ enable %b and no interrupt that can be pending", irq_enable_shadow));
      if (!irq && irq_must && irq_must_previous) fail("irq low while IRQ is enabled and pending");
      if (irq && irq_enable_shadow && pending_may) pending_known = 1'b1;
    end
    irq_may_previous = irq_may;
    irq_must_previous = irq_must;
  end

  // load stream monitor
  bit ld_check = 1'b1;
  bit ld_in_offset = 1'b0;
  bit core_idle = 1'b0;
  bit ld_previous_took_offset = 1'b0;
  bit ld_previous_ready = 1'b1;
  bit ld_ready_history [65536];

  // clk_core edges since rst_core_n fell; the core acts on the reset by the second
  int core_reset_edges = 0;

  always @(negedge rst_core_n) core_reset_edges = 0;
  always @(posedge clk_core) if (!rst_core_n && core_reset_edges < 1000) core_reset_edges++;

  always @(negedge clk_core) begin
    logic ready;
    ready = ld_ready;
    ld_ready_history[core_cycle[15:0]] = ready;
    if (!rst_core_n) core_release_age = 0;
    else if (core_release_age < 1000) core_release_age++;
    if (monitors_on) begin
      if (!rst_core_n && core_reset_edges >= 2 && ready !== 1'b0) fail("ld_ready high while rst_core_n is asserted");
      if (ld_check && core_idle && rst_core_n && core_release_age > 4) begin
        if (ld_previous_took_offset) begin
          if (ready) fail("ld_ready high in the cycle after an offset beat was taken");
        end else if (ld_in_offset) begin
          if (!ready && !ld_previous_ready) fail("ld_ready low in two cycles running in the offset section");
        end else if (!ready) begin
          fail("ld_ready low while the engine is idle, outside the offset section");
        end
      end
    end
    ld_previous_took_offset = ld_valid && ready && ld_in_offset;
    ld_previous_ready = ready;
  end

  function automatic bit ld_low_between(input longint first, input longint last);
    longint cycle;
    if (last - first > 60000) first = last - 60000;
    for (cycle = first; cycle <= last; cycle++)
      if (ld_ready_history[cycle[15:0]]) return 1'b0;
    return 1'b1;
  endfunction

  // same-word reads and writes on the two-port macros, with +define+SRAM_PIN_MONITOR
  // The monitor reaches inside dut, which the sign-off bench rules and the netlist runs forbid, so the
  // default build leaves it out. A read that meets a write has its word inverted at the next falling
  // edge, because the macro guarantees no value there, though the kit's model returns the old word.
`ifdef SRAM_PIN_MONITOR
  string same_word_name [5] = '{"u_cst_bank0", "u_cst_bank1", "u_uns", "u_brk_bank0", "u_brk_bank1"};
  int unsigned same_word_count [5] = '{0, 0, 0, 0, 0};
  bit [1:0] same_word_spoil [5];

`define SAME_WORD_WATCH(index, macro) \
  always @(posedge clk_core) begin \
    same_word_spoil[index] = 2'b00; \
    if (macro.A_MEN && macro.A_REN && !macro.A_WEN && macro.B_MEN && macro.B_WEN && macro.A_ADDR == macro.B_ADDR) \
      same_word_spoil[index][0] = 1'b1; \
    if (macro.B_MEN && macro.B_REN && !macro.B_WEN && macro.A_MEN && macro.A_WEN && macro.A_ADDR == macro.B_ADDR) \
      same_word_spoil[index][1] = 1'b1; \
    if (same_word_spoil[index] != 2'b00) begin \
      same_word_count[index]++; \
      if (index == 2) $error("u_uns: read and write of word %0d on one edge", macro.A_ADDR); \
    end \
  end \
  always @(negedge clk_core) begin \
    if (same_word_spoil[index][0]) macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r = ~macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r; \
    if (same_word_spoil[index][1]) macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = ~macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r; \
  end

  `SAME_WORD_WATCH(0, dut.u_cst_bank0.u_macro)
  `SAME_WORD_WATCH(1, dut.u_cst_bank1.u_macro)
  `SAME_WORD_WATCH(2, dut.u_uns.u_macro)
  `SAME_WORD_WATCH(3, dut.u_brk_bank0.u_macro)
  `SAME_WORD_WATCH(4, dut.u_brk_bank1.u_macro)
`undef SAME_WORD_WATCH

  final begin
    for (int i = 0; i < 5; i++) $display("same-word read and write on %s: %0d", same_word_name[i], same_word_count[i]);
    if (same_word_count[2] != 0) $display("BENCH FAIL u_uns read a word on the edge that wrote it");
  end
`endif

  // bus master with a queue of pipelined transfers
  localparam int QUEUE_LENGTH = 64;
  int transfer_count = 0;
  logic transfer_sel [QUEUE_LENGTH];
  logic [1:0] transfer_trans [QUEUE_LENGTH];
  logic transfer_write [QUEUE_LENGTH];
  logic [2:0] transfer_size [QUEUE_LENGTH];
  logic [11:0] transfer_addr [QUEUE_LENGTH];
  logic [31:0] transfer_wdata [QUEUE_LENGTH];
  int transfer_other_waits [QUEUE_LENGTH];
  bit transfer_done [QUEUE_LENGTH];
  logic transfer_resp [QUEUE_LENGTH];
  logic [31:0] transfer_rdata [QUEUE_LENGTH];
  int transfer_waits [QUEUE_LENGTH];
  longint transfer_start [QUEUE_LENGTH];
  longint transfer_end [QUEUE_LENGTH];
  realtime transfer_phase_time [QUEUE_LENGTH];
  bit bus_abort_on_reset = 1'b1;
  bit bus_aligned = 1'b0;
  bit bus_aborted = 1'b0;
  int bus_wait_limit = READOUT_WAITS_MAX;
  bit core_reset_window = 1'b0;

  task automatic queue_clear();
    transfer_count = 0;
  endtask

  task automatic queue_add(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                           input logic [11:0] addr, input logic [31:0] wdata, input int other_waits);
    if (transfer_count >= QUEUE_LENGTH) fail("bench: transfer queue full");
    transfer_sel[transfer_count] = sel;
    transfer_trans[transfer_count] = trans;
    transfer_write[transfer_count] = write;
    transfer_size[transfer_count] = size;
    transfer_addr[transfer_count] = addr;
    transfer_wdata[transfer_count] = wdata;
    transfer_other_waits[transfer_count] = other_waits;
    transfer_done[transfer_count] = 1'b0;
    transfer_resp[transfer_count] = 1'b0;
    transfer_rdata[transfer_count] = '0;
    transfer_waits[transfer_count] = 0;
    transfer_phase_time[transfer_count] = -1.0;
    transfer_count++;
  endtask

  task automatic queue_read(input logic [11:0] addr);
    queue_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, addr, '0, 0);
  endtask

  task automatic queue_write(input logic [11:0] addr, input logic [31:0] data);
    queue_add(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, addr, data, 0);
  endtask

  task automatic drive_idle_address();
    ahb_sel = 1'b0;
    ahb_trans = 2'(random_word());
    ahb_addr = 12'(random_word());
    ahb_write = 1'(random_word());
    ahb_size = 3'(random_word());
  endtask

  // drives at 1 ns after each hclk edge and samples at the falling edge
  task automatic bus_run();
    int next;
    int data;
    int other_left;
    int waits;
    bit error_first;
    logic readyout;
    logic resp;
    logic ready;
    logic [31:0] rdata;
    next = 0;
    data = -1;
    other_left = 0;
    waits = 0;
    error_first = 1'b0;
    bus_aborted = 1'b0;
    if (!bus_aligned) hclk_wait(1);
    while (next < transfer_count || data >= 0) begin
      if (next < transfer_count) begin
        ahb_sel = transfer_sel[next];
        ahb_trans = transfer_trans[next];
        ahb_addr = transfer_addr[next];
        ahb_write = transfer_write[next];
        ahb_size = transfer_size[next];
      end else begin
        drive_idle_address();
      end
      ahb_wdata = (data >= 0 && transfer_write[data]) ? transfer_wdata[data] : random_word();
      if (data < 0) ready_source = 2'd0;
      else if (transfer_sel[data]) ready_source = 2'd1;
      else ready_source = 2'd2;
      other_ready = (ready_source == 2'd2) ? (other_left == 0) : 1'b1;
      bus_data_phase = (ready_source == 2'd1);
      @(negedge hclk);
      readyout = ahb_readyout;
      resp = ahb_resp;
      rdata = ahb_rdata;
      ready = ahb_ready;
      if (bus_abort_on_reset && !hresetn) begin
        bus_aborted = 1'b1;
        break;
      end
      if (ready_source == 2'd1) begin
        if (!hresetn && readyout) fail($sformatf("transfer at %03x completed while hresetn is asserted", transfer_addr[data]));
        if (resp && !readyout) begin
          if (error_first) fail($sformatf("ERROR first cycle repeated at %03x", transfer_addr[data]));
          error_first = 1'b1;
        end else if (resp) begin
          if (!error_first) fail($sformatf("ERROR with ahb_readyout high in its first cycle at %03x", transfer_addr[data]));
        end else if (readyout) begin
          if (error_first) fail($sformatf("ERROR response not held in its second cycle at %03x", transfer_addr[data]));
        end else begin
          if (error_first) fail($sformatf("wait state after the first ERROR cycle at %03x", transfer_addr[data]));
          waits++;
          if (waits > bus_wait_limit) fail($sformatf("transfer at %03x still waiting after %0d wait states", transfer_addr[data], waits));
        end
      end
      @(posedge hclk);
      #1;
      if (bus_abort_on_reset && !hresetn) begin
        bus_aborted = 1'b1;
        break;
      end
      if (ready) begin
        if (data >= 0) begin
          transfer_done[data] = 1'b1;
          transfer_resp[data] = resp;
          transfer_rdata[data] = rdata;
          transfer_waits[data] = waits;
          transfer_end[data] = core_cycle;
        end
        if (next < transfer_count) begin
          data = next;
          next++;
          transfer_start[data] = core_cycle;
          transfer_phase_time[data] = $realtime - 1.0;
          other_left = transfer_other_waits[data];
        end else begin
          data = -1;
        end
        waits = 0;
        error_first = 1'b0;
      end else if (ready_source == 2'd2) begin
        other_left--;
      end
    end
    if (bus_aborted) begin
      drive_idle_address();
      @(posedge hclk);
      #1;
    end
    ready_source = 2'd0;
    other_ready = 1'b1;
    bus_data_phase = 1'b0;
  endtask

  // address classes
  function automatic bit is_core_read(input logic [11:0] addr);
    if (addr == ADDR_STATUS || addr == ADDR_UNSAT || addr == ADDR_BEST || addr == ADDR_FLIPS) return 1'b1;
    if (addr == ADDR_LATENCY || addr == ADDR_LOAD || addr == ADDR_SIZE) return 1'b1;
    if (addr >= ADDR_BESTA && addr < ADDR_BESTA + 12'h040 && addr[1:0] == 2'b00) return 1'b1;
    if (addr >= ADDR_CURA && addr < ADDR_CURA + 12'h040 && addr[1:0] == 2'b00) return 1'b1;
    return 1'b0;
  endfunction

  // accesses that the slave answers with the two-cycle ERROR response whatever its state
  function automatic bit refused_access(input int i);
    bit writable;
    bit mapped;
    writable = transfer_addr[i] == ADDR_CTRL || transfer_addr[i] == ADDR_IRQ || transfer_addr[i] == ADDR_SEED || transfer_addr[i] == ADDR_NOISE
               || transfer_addr[i] == ADDR_BUDGET;
    mapped = writable || transfer_addr[i] == ADDR_ID || is_core_read(transfer_addr[i]);
    return transfer_size[i] != 3'd2 || transfer_addr[i][1:0] != 2'b00 || !mapped || (transfer_write[i] && !writable);
  endfunction

  // what every completed transfer must show, in bus order
  task automatic queue_check(input string what);
    for (int i = 0; i < transfer_count; i++) begin
      apply_write(i);
      if (!transfer_sel[i] || !transfer_trans[i][1]) continue;
      if (!transfer_done[i]) fail($sformatf("%s: transfer %0d at %03x did not complete", what, i, transfer_addr[i]));
      if (transfer_waits[i] != 0 && !core_reset_window && (refused_access(i) || (!transfer_write[i] && !is_core_read(transfer_addr[i]))))
        fail($sformatf("%s: %0d wait states on the %s of %03x, which has none", what, transfer_waits[i],
                       transfer_write[i] ? "write" : "read", transfer_addr[i]));
      if (refused_access(i) && !transfer_resp[i])
        fail($sformatf("%s: %s of %03x with size %0d got OKAY", what, transfer_write[i] ? "write" : "read", transfer_addr[i], transfer_size[i]));
      if (!transfer_resp[i] && !transfer_write[i] && transfer_size[i] == 3'd2) check_read_value(i, what);
    end
  endtask

  task automatic check_read_value(input int i, input string what);
    logic [31:0] value;
    value = transfer_rdata[i];
    case (transfer_addr[i])
      ADDR_ID: if (lanes != 0 && value !== (ID_UPPER | 32'(lanes)))
        fail($sformatf("%s: ID read %08x, expected %08x", what, value, ID_UPPER | 32'(lanes)));
      ADDR_CTRL: if (value !== 32'h0) fail($sformatf("%s: CTRL read %08x, expected 0", what, value));
      ADDR_SEED: if (value !== seed_shadow) fail($sformatf("%s: SEED read %08x, expected %08x", what, value, seed_shadow));
      ADDR_NOISE: if (value[15:0] !== noise_shadow)
        fail($sformatf("%s: NOISE read %04x, expected %04x", what, value[15:0], noise_shadow));
      ADDR_BUDGET: if (value !== budget_shadow)
        fail($sformatf("%s: BUDGET read %08x, expected %08x", what, value, budget_shadow));
      ADDR_IRQ: begin
        if (value[0] !== irq_enable_shadow || value[7:1] !== '0 || value[31:9] !== '0)
          fail($sformatf("%s: IRQ read %08x, enable %b expected", what, value, irq_enable_shadow));
        if (value[8] && !pending_may) fail($sformatf("%s: IRQ pending set with no START to set it", what));
        if (!value[8] && pending_known) fail($sformatf("%s: IRQ pending read 0 after it was set", what));
        if (value[8]) pending_known = 1'b1;
      end
      ADDR_STATUS: begin
        if (value[31:6] !== '0) fail($sformatf("%s: STATUS read %08x has bits above 5", what, value));
        if (value[STATUS_RUNNING] && !value[STATUS_LOADED]) fail($sformatf("%s: STATUS %02x, running with no problem loaded", what, value));
        if (!value[STATUS_BUSY]) start_outstanding = 1'b0;
      end
      ADDR_LATENCY: if (value[31:16] !== '0) fail($sformatf("%s: LATENCY read %08x has bits above 15", what, value));
      ADDR_LOAD: if (value[31:9] !== '0 || value[7:6] !== '0)
        fail($sformatf("%s: LOAD read %08x has bits outside [8] and [5:0]", what, value));
      ADDR_UNSAT: if (value[31:12] !== '0) fail($sformatf("%s: UNSAT read %08x has bits above 11", what, value));
      ADDR_BEST: if (value[31:12] !== '0) fail($sformatf("%s: BEST read %08x has bits above 11", what, value));
      ADDR_SIZE: if (value[31:28] !== '0 || value[15:10] !== '0)
        fail($sformatf("%s: SIZE read %08x has bits outside its fields", what, value));
      default: ;
    endcase
  endtask

  // a completed write changes the bus registers at the end of its data phase
  task automatic apply_write(input int i);
    if (!transfer_sel[i] || !transfer_trans[i][1] || !transfer_write[i] || !transfer_done[i] || transfer_resp[i] || transfer_size[i] != 3'd2) return;
    case (transfer_addr[i])
      ADDR_SEED: seed_shadow = transfer_wdata[i];
      ADDR_NOISE: noise_shadow = transfer_wdata[i][15:0];
      ADDR_BUDGET: budget_shadow = transfer_wdata[i];
      ADDR_IRQ: begin
        irq_enable_shadow = transfer_wdata[i][0];
        if (transfer_wdata[i][8]) begin
          pending_known = 1'b0;
          if (!start_outstanding) pending_may = 1'b0;
        end
      end
      ADDR_CTRL: if (transfer_wdata[i][0]) begin
        start_outstanding = 1'b1;
        pending_may = 1'b1;
        core_idle = 1'b0;
      end
      default: ;
    endcase
  endtask

  // the simulator inlines a task at each call, so every sizeable task below runs once in a process of
  // its own and is called through a request flag
  bit bus_request = 1'b0;
  string bus_what = "";

  always begin
    wait (bus_request);
    for (int i = 0; i < transfer_count; i++)
      if (transfer_sel[i] && transfer_write[i] && transfer_addr[i] == ADDR_CTRL && transfer_wdata[i][0]) core_idle = 1'b0;
    bus_run();
    if (!bus_aborted) queue_check(bus_what);
    bus_request = 1'b0;
  end

  task automatic bus_execute(input string what);
    bus_what = what;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  task automatic queue_go(input string what);
    bus_execute(what);
    if (bus_aborted) fail($sformatf("%s: bus reset during the transfers", what));
  endtask

  // single transfers
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_READ_OK = 1;
  localparam int ACCESS_READ_EXPECT = 2;
  localparam int ACCESS_WRITE_OK = 3;
  localparam int ACCESS_WRITE_ERROR = 4;
  bit access_request = 1'b0;
  int access_kind = 0;
  logic [11:0] access_addr = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_value = '0;
  logic access_resp = 1'b0;
  string access_what = "";

  always begin
    wait (access_request);
    access_body();
    access_request = 1'b0;
  end

  task automatic access_body();
    queue_clear();
    if (access_kind >= ACCESS_WRITE_OK) queue_write(access_addr, access_data);
    else queue_read(access_addr);
    bus_execute(access_what);
    access_value = transfer_rdata[0];
    access_resp = transfer_resp[0];
    if (access_kind == ACCESS_READ) return;
    if (bus_aborted) fail($sformatf("%s: access to %03x cut by a bus reset", access_what, access_addr));
    if (access_kind == ACCESS_WRITE_ERROR) begin
      if (!access_resp) fail($sformatf("%s: write of %08x to %03x got OKAY, expected ERROR", access_what, access_data, access_addr));
    end else if (access_resp) begin
      fail($sformatf("%s: %s %03x got ERROR", access_what, access_kind == ACCESS_WRITE_OK ? "write of" : "read of", access_addr));
    end
    if (access_kind == ACCESS_READ_EXPECT && access_value !== access_data)
      fail($sformatf("%s: read %08x at %03x, expected %08x", access_what, access_value, access_addr, access_data));
  endtask

  task automatic access(input int kind, input logic [11:0] addr, input logic [31:0] data, input string what);
    access_kind = kind;
    access_addr = addr;
    access_data = data;
    access_what = what;
    access_request = 1'b1;
    wait (!access_request);
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] value, output logic resp);
    access(ACCESS_READ, addr, '0, "read");
    value = access_value;
    resp = access_resp;
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] value);
    access(ACCESS_READ_OK, addr, '0, "read");
    value = access_value;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    access(ACCESS_READ_EXPECT, addr, expected, what);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] value, input string what);
    access(ACCESS_WRITE_OK, addr, value, what);
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] value, input string what);
    access(ACCESS_WRITE_ERROR, addr, value, what);
  endtask

  // case files
  string case_dir = "tests/cases";
  logic [64:0] beat_mem [0:8191];
  int beat_count = 0;
  logic [31:0] run_mem [0:7];
  logic [31:0] expect_mem [0:36];
  logic [31:0] got [0:36];
  logic [31:0] saved [0:36];
  string case_name = "";
  int lanes = 0;
  int header_variables = 0;
  int header_clauses = 0;
  int header_entries = 0;
  int occurrence_end = 0;
  int image_end = 0;
  int longest_list = 0;
  bit walked_known = 1'b0;
  bit case_request = 1'b0;

  always begin
    wait (case_request);
    read_case_body();
    case_request = 1'b0;
  end

  task automatic read_case(input string name);
    case_name = name;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  task automatic read_case_body();
    logic [63:0] header;
    int run;
    for (int i = 0; i < 8; i++) run_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 37; i++) expect_mem[i] = 32'hDEAD_BEEF;
    $readmemh($sformatf("%s/%s.run.hex", case_dir, case_name), run_mem);
    if (run_mem[0] == 32'hFFFF_FFFF || run_mem[3] == 32'hFFFF_FFFF)
      fail($sformatf("case %s: %s/%s.run.hex is missing or short", case_name, case_dir, case_name));
    beat_count = int'(run_mem[0]);
    if (beat_count < 1 || beat_count > 8190) fail($sformatf("case %s: %0d beats", case_name, beat_count));
    beat_mem[beat_count - 1] = '1;
    $readmemh($sformatf("%s/%s.stream.hex", case_dir, case_name), beat_mem);
    if (beat_mem[beat_count - 1] === '1) fail($sformatf("case %s: stream shorter than %0d beats", case_name, beat_count));
    $readmemh($sformatf("%s/%s.expect%0d.hex", case_dir, case_name, lanes), expect_mem);
    if (expect_mem[36] == 32'hDEAD_BEEF)
      fail($sformatf("case %s: %s/%s.expect%0d.hex is missing or short", case_name, case_dir, case_name, lanes));
    walked_known = run_mem[lanes == 2 ? 4 : 5] != 32'hFFFF_FFFF;

    // sections and the longest occurrence list, from the header
    header = beat_mem[0][63:0];
    header_variables = int'(header[9:0]);
    header_clauses = int'(header[27:16]);
    header_entries = int'(header[45:32]);
    occurrence_end = 1 + header_clauses + (header_entries + 3) / 4;
    image_end = occurrence_end + (header_variables + 1) / 2;
    longest_list = 1;
    run = 0;
    for (int beat = 1 + header_clauses; beat < occurrence_end && beat < beat_count; beat++) begin
      for (int slot = 0; slot < 4; slot++) begin
        run++;
        if (beat_mem[beat][16 * slot + 15]) begin
          if (run > longest_list) longest_list = run;
          run = 0;
        end
      end
    end
  endtask

  function automatic logic [31:0] expected_size();
    return {4'h0, 12'(header_clauses), 6'h00, 10'(header_variables)};
  endfunction

  // a generous bound on clk_core cycles for initialization and each flip
  function automatic longint run_timeout_ns(input logic [31:0] budget);
    longint cycles;
    cycles = 20000 + 8 * longint'(header_clauses) + 64'(budget) * (4 * longint'(longest_list) + 80);
    return longint'(cycles * core_period) + 20000;
  endfunction

  // load stream driver, on clk_core 1 ns after the edge
  bit ld_abort_on_core_reset = 1'b0;
  bit ld_aborted = 1'b0;
  bit ld_request = 1'b0;
  int ld_first = 0;
  int ld_count = 0;
  int ld_gap_percent = 0;

  always begin
    wait (ld_request);
    drive_beats();
    ld_request = 1'b0;
  end

  task automatic load_beats(input int first, input int count, input int gap_percent);
    ld_first = first;
    ld_count = count;
    ld_gap_percent = gap_percent;
    ld_request = 1'b1;
    wait (!ld_request);
  endtask

  task automatic ld_idle();
    ld_valid = 1'b0;
    ld_data = {random_word(), random_word()};
    ld_last = 1'(random_word());
    ld_in_offset = 1'b0;
  endtask

  task automatic drive_beats();
    int index;
    int stall;
    logic ready;
    index = ld_first;
    stall = 0;
    ld_aborted = 1'b0;
    core_wait(1);
    while (index < ld_first + ld_count) begin
      if (ld_abort_on_core_reset && !rst_core_n) begin
        ld_aborted = 1'b1;
        break;
      end
      ld_in_offset = index >= occurrence_end && index < image_end;
      if (!ld_valid && ld_gap_percent > 0 && random_range(0, 99) < ld_gap_percent) begin
        ld_data = {random_word(), random_word()};
        ld_last = 1'(random_word());
        core_wait(1);
        continue;
      end
      ld_valid = 1'b1;
      ld_data = beat_mem[index][63:0];
      ld_last = beat_mem[index][64];
      @(negedge clk_core);
      ready = ld_ready;
      @(posedge clk_core);
      #(core_period * 0.1);
      if (ready && rst_core_n) begin
        index++;
        stall = 0;
        ld_valid = 1'b0;
      end else begin
        stall++;
        if (stall > 3000) fail($sformatf("case %s: beat %0d not taken in 3000 cycles", case_name, index));
      end
    end
    ld_idle();
  endtask

  task automatic load_image(input int gap_percent);
    load_beats(0, beat_count, gap_percent);
    core_wait(2);
  endtask

  // readouts
  function automatic string word_name(input int i);
    if (i == 0) return "LOAD";
    if (i == 1) return "STATUS";
    if (i == 2) return "UNSAT";
    if (i == 3) return "BEST";
    if (i == 4) return "FLIPS";
    if (i < 21) return $sformatf("BESTA%0d", i - 5);
    return $sformatf("CURA%0d", i - 21);
  endfunction

  function automatic logic [11:0] word_address(input int i);
    if (i == 0) return ADDR_LOAD;
    if (i == 1) return ADDR_STATUS;
    if (i == 2) return ADDR_UNSAT;
    if (i == 3) return ADDR_BEST;
    if (i == 4) return ADDR_FLIPS;
    if (i < 21) return ADDR_BESTA + 12'(4 * (i - 5));
    return ADDR_CURA + 12'(4 * (i - 21));
  endfunction

  // the 37 words of an expect file, read back to back
  bit read_all_request = 1'b0;
  string read_all_what = "";

  always begin
    wait (read_all_request);
    queue_clear();
    for (int i = 0; i < 37; i++) queue_read(word_address(i));
    queue_go(read_all_what);
    for (int i = 0; i < 37; i++) begin
      if (transfer_resp[i]) fail($sformatf("%s: read of %s got ERROR", read_all_what, word_name(i)));
      got[i] = transfer_rdata[i];
    end
    if (got[1][STATUS_BUSY]) fail($sformatf("%s: STATUS busy after the run ended", read_all_what));
    read_all_request = 1'b0;
  end

  task automatic read_all(input string what);
    read_all_what = what;
    read_all_request = 1'b1;
    wait (!read_all_request);
  endtask

  // got against the expect file, or against saved readouts
  bit compare_request = 1'b0;
  bit compare_to_saved = 1'b0;
  bit compare_skip_status = 1'b0;
  string compare_what = "";

  always begin
    logic [31:0] expected;
    string source;
    wait (compare_request);
    source = compare_to_saved ? "the earlier run" : "the model";
    for (int i = 0; i < 37; i++) begin
      expected = compare_to_saved ? saved[i] : expect_mem[i];
      if (!(compare_skip_status && i == 1) && got[i] !== expected)
        fail($sformatf("%s: %s read %08x, %s gives %08x", compare_what, word_name(i), got[i], source, expected));
    end
    compare_request = 1'b0;
  end

  task automatic compare_expect(input string what);
    compare_what = what;
    compare_to_saved = 1'b0;
    compare_skip_status = 1'b0;
    compare_request = 1'b1;
    wait (!compare_request);
  endtask

  task automatic save_readouts();
    for (int i = 0; i < 37; i++) saved[i] = got[i];
  endtask

  task automatic compare_saved(input string what, input bit skip_status);
    compare_what = what;
    compare_to_saved = 1'b1;
    compare_skip_status = skip_status;
    compare_request = 1'b1;
    wait (!compare_request);
  endtask

  // SEED, NOISE and BUDGET, written and read back
  bit configure_request = 1'b0;
  logic [31:0] configure_words [3];

  always begin
    wait (configure_request);
    queue_clear();
    queue_write(ADDR_SEED, configure_words[0]);
    queue_write(ADDR_NOISE, configure_words[1]);
    queue_write(ADDR_BUDGET, configure_words[2]);
    queue_read(ADDR_SEED);
    queue_read(ADDR_NOISE);
    queue_read(ADDR_BUDGET);
    queue_go("configure");
    for (int i = 0; i < 6; i++) if (transfer_resp[i]) fail($sformatf("configure: transfer %0d got ERROR while idle", i));
    configure_request = 1'b0;
  end

  task automatic configure(input logic [31:0] seed, input logic [31:0] noise, input logic [31:0] budget);
    configure_words[0] = seed;
    configure_words[1] = noise;
    configure_words[2] = budget;
    configure_request = 1'b1;
    wait (!configure_request);
  endtask

  task automatic configure_case();
    configure(run_mem[1], run_mem[2], run_mem[3]);
  endtask

  // START, with a write to NOISE in the next address phase that the busy bit must refuse
  longint start_end_cycle = 0;
  bit start_request = 1'b0;
  string start_what = "";

  always begin
    wait (start_request);
    queue_clear();
    queue_write(ADDR_CTRL, 32'h1);
    queue_write(ADDR_NOISE, {16'h0, ~noise_shadow});
    queue_read(ADDR_NOISE);
    core_idle = 1'b0;
    queue_go(start_what);
    if (transfer_resp[0]) fail($sformatf("%s: START got ERROR", start_what));
    if (!transfer_resp[1]) fail($sformatf("%s: NOISE write in the cycle after START got OKAY", start_what));
    start_end_cycle = transfer_end[0];
    start_request = 1'b0;
  end

  task automatic start_run(input string what);
    start_what = what;
    start_request = 1'b1;
    wait (!start_request);
  endtask

  task automatic start_plain(input string what);
    core_idle = 1'b0;
    write_ok(ADDR_CTRL, 32'h1, what);
    start_end_cycle = transfer_end[0];
  endtask

  // polls STATUS until busy clears, then once more, which must show the engine stopped
  logic [31:0] last_status = '0;
  bit idle_request = 1'b0;
  string idle_what = "";
  longint idle_timeout = 0;
  bit idle_allow_error = 1'b0;

  always begin
    wait (idle_request);
    wait_idle_body();
    idle_request = 1'b0;
  end

  task automatic wait_idle(input string what, input longint timeout_ns, input bit allow_error);
    idle_what = what;
    idle_timeout = timeout_ns;
    idle_allow_error = allow_error;
    idle_request = 1'b1;
    wait (!idle_request);
  endtask

  task automatic wait_idle_body();
    realtime deadline;
    logic [31:0] value;
    logic resp;
    bit previous_running;
    longint previous_end;
    deadline = $realtime + idle_timeout;
    previous_running = 1'b0;
    previous_end = 0;
    forever begin
      if ($realtime > deadline) fail($sformatf("%s: busy did not clear in %0d ns", idle_what, idle_timeout));
      bus_read(ADDR_STATUS, value, resp);
      if (bus_aborted) fail($sformatf("%s: STATUS read cut by a bus reset", idle_what));
      if (resp) begin
        if (!idle_allow_error) fail($sformatf("%s: STATUS read got ERROR", idle_what));
        previous_running = 1'b0;
      end else begin
        // two snapshots that both show running bound a stretch in which no beat may be taken
        if (value[STATUS_RUNNING] && previous_running && core_release_age > 4)
          if (!ld_low_between(previous_end + 1, transfer_start[0] - 1))
            fail($sformatf("%s: ld_ready high while the engine was running", idle_what));
        previous_running = value[STATUS_RUNNING];
        previous_end = transfer_end[0];
        if (!value[STATUS_BUSY]) break;
      end
      hclk_wait(random_range(1, 12));
    end
    bus_read(ADDR_STATUS, value, resp);
    if (resp) fail($sformatf("%s: STATUS read got ERROR after busy cleared", idle_what));
    if (value[STATUS_BUSY]) fail($sformatf("%s: busy set again with no START", idle_what));
    if (value[STATUS_RUNNING]) fail($sformatf("%s: STATUS %02x shows running after busy cleared", idle_what, value));
    last_status = value;
    core_idle = 1'b1;
  endtask

  task automatic run_case(input string what);
    start_run(what);
    wait_idle(what, run_timeout_ns(run_mem[3]), 1'b0);
  endtask

  // latency limits, and the pipeline's own figures once a flip was made
  int latency_pick = 0;
  int latency_write = 0;

  task automatic check_latency(input string what, input logic [31:0] flips);
    logic [31:0] value;
    read_ok(ADDR_LATENCY, value);
    latency_pick = int'(value[7:0]);
    latency_write = int'(value[15:8]);
    if (latency_pick > PICK_LIMIT) fail($sformatf("%s: longest pick %0d cycles, limit %0d", what, latency_pick, PICK_LIMIT));
    if (latency_write > WRITE_LIMIT)
      fail($sformatf("%s: longest decision to write %0d cycles, limit %0d", what, latency_write, WRITE_LIMIT));
    if (flips == 0 && value !== 32'h0) fail($sformatf("%s: LATENCY %08x after a run with no flip", what, value));
    if (flips != 0 && latency_pick != PICK_CYCLES)
      fail($sformatf("%s: longest pick %0d cycles, the pipeline takes %0d", what, latency_pick, PICK_CYCLES));
    if (flips != 0 && latency_write != 5 && latency_write != 6)
      fail($sformatf("%s: longest decision to write %0d cycles, the pipeline takes 5 or 6", what, latency_write));
  endtask

  task automatic check_load(input string what);
    read_expect(ADDR_LOAD, expect_mem[0], what);
    if (expect_mem[0][8]) read_expect(ADDR_SIZE, expected_size(), what);
  endtask

  task automatic clear_pending();
    write_ok(ADDR_IRQ, {23'h0, 1'b1, 7'h0, irq_enable_shadow}, "clear pending");
  endtask

  // load, start, wait and compare one case
  bit case_run_request = 1'b0;
  string case_run_name = "";
  int case_run_gap = 0;

  always begin
    wait (case_run_request);
    read_case(case_run_name);
    load_image(case_run_gap);
    check_load(case_run_name);
    if (!expect_mem[0][8]) fail($sformatf("case %s: expected LOAD %08x is not loaded", case_run_name, expect_mem[0]));
    configure_case();
    run_case(case_run_name);
    read_all(case_run_name);
    compare_expect(case_run_name);
    check_latency(case_run_name, got[4]);
    clear_pending();
    $display("case %s: FLIPS %0d UNSAT %0d BEST %0d STATUS %02x LATENCY %0d/%0d", case_run_name, got[4], got[2], got[3],
             got[1], latency_pick, latency_write);
    case_run_request = 1'b0;
  end

  task automatic do_case(input string name, input int gap_percent);
    case_run_name = name;
    case_run_gap = gap_percent;
    case_run_request = 1'b1;
    wait (!case_run_request);
  endtask

  // a stopped run must end where a run with its flips as budget ends
  bit rerun_request = 1'b0;
  string rerun_what = "";
  logic [31:0] rerun_seed = '0;
  logic [31:0] rerun_noise = '0;

  always begin
    logic [31:0] status;
    wait (rerun_request);
    save_readouts();
    if (!saved[1][STATUS_LOADED]) fail($sformatf("%s: problem not kept", rerun_what));
    configure(rerun_seed, rerun_noise, saved[4]);
    start_run(rerun_what);
    wait_idle(rerun_what, run_timeout_ns(saved[4]), 1'b0);
    read_all(rerun_what);
    compare_saved($sformatf("%s, repeated with BUDGET %0d", rerun_what, saved[4]), 1'b1);
    status = saved[1] & ~32'h38;
    status[got[2] == 0 ? STATUS_SOLVED : STATUS_SPENT] = 1'b1;
    if (got[1] !== status) fail($sformatf("%s: STATUS %02x after the repeated run, expected %02x", rerun_what, got[1], status));
    rerun_request = 1'b0;
  end

  task automatic rerun_check(input string what, input logic [31:0] seed, input logic [31:0] noise);
    rerun_what = what;
    rerun_seed = seed;
    rerun_noise = noise;
    rerun_request = 1'b1;
    wait (!rerun_request);
  endtask

  // after rst_core_n the core holds no problem and no results
  task automatic check_cleared(input string what);
    if (last_status !== 32'h0) fail($sformatf("%s: STATUS %02x after rst_core_n, expected 0", what, last_status));
    queue_clear();
    queue_read(ADDR_LOAD);
    queue_read(ADDR_UNSAT);
    queue_read(ADDR_BEST);
    queue_read(ADDR_FLIPS);
    queue_read(ADDR_LATENCY);
    queue_go(what);
    for (int i = 0; i < 5; i++)
      if (transfer_resp[i] || transfer_rdata[i] !== 32'h0)
        fail($sformatf("%s: %03x read %08x resp %b after rst_core_n, expected 0", what, transfer_addr[i], transfer_rdata[i], transfer_resp[i]));
  endtask

  // after a reset busy clears, the core side is cleared or kept, and the bus registers read back
  localparam int KEPT_NO = 0;
  localparam int KEPT_YES = 1;
  localparam int KEPT_EITHER = 2;
  bit recover_request = 1'b0;
  string recover_what = "";
  int recover_kind = 0;
  int recover_kept = 0;

  always begin
    wait (recover_request);
    core_reset_window = recover_kind != RESET_BUS;
    wait_idle(recover_what, 3_000_000, recover_kind != RESET_BUS);
    core_reset_window = 1'b0;
    if (recover_kind != RESET_BUS) check_cleared(recover_what);
    else if (recover_kept != KEPT_EITHER && last_status[STATUS_LOADED] !== 1'(recover_kept))
      fail($sformatf("%s: STATUS %02x, loaded should be %0d", recover_what, last_status, recover_kept));
    queue_clear();
    queue_read(ADDR_SEED);
    queue_read(ADDR_NOISE);
    queue_read(ADDR_BUDGET);
    queue_read(ADDR_IRQ);
    queue_go(recover_what);
    recover_request = 1'b0;
  end

  task automatic recover(input string what, input int kind, input int kept);
    recover_what = what;
    recover_kind = kind;
    recover_kept = kept;
    recover_request = 1'b1;
    wait (!recover_request);
  endtask

  // the first access after a reset, called just after an hclk edge: held until the slave's reset
  // releases, then answered as specified
  bit first_request = 1'b0;
  string first_what = "";
  int first_kind = 0;
  int first_choice = 0;

  always begin
    wait (first_request);
    first_access_body();
    first_request = 1'b0;
  end

  task automatic first_access(input string what, input int kind, input int choice);
    first_what = what;
    first_kind = kind;
    first_choice = choice % 5;
    first_request = 1'b1;
    wait (!first_request);
  endtask

  task automatic first_access_body();
    logic [31:0] value;
    bus_aligned = 1'b1;
    bus_abort_on_reset = 1'b0;
    bus_wait_limit = 40;
    core_reset_window = 1'b1;
    queue_clear();
    case (first_choice)
      0: queue_read(ADDR_ID);
      1: queue_write(ADDR_CTRL, 32'h1);
      2: queue_read(ADDR_SEED);
      3: queue_write(ADDR_IRQ, 32'h1);
      default: queue_read(ADDR_STATUS);
    endcase
    bus_execute(first_what);
    bus_aligned = 1'b0;
    bus_abort_on_reset = 1'b1;
    bus_wait_limit = READOUT_WAITS_MAX;
    core_reset_window = 1'b0;
    if (!transfer_done[0]) fail($sformatf("%s: first access did not complete", first_what));
    value = transfer_rdata[0];
    case (first_choice)
      1: if (!transfer_resp[0]) fail($sformatf("%s: START in the first cycle after the reset got OKAY while busy", first_what));
      4: begin
        if (transfer_resp[0] && first_kind == RESET_BUS) fail($sformatf("%s: STATUS read got ERROR after hresetn alone", first_what));
        if (!transfer_resp[0] && first_kind != RESET_BUS && value[5:1] !== '0)
          fail($sformatf("%s: STATUS %02x after rst_core_n", first_what, value));
      end
      default: if (transfer_resp[0]) fail($sformatf("%s: first access got ERROR", first_what));
    endcase
  endtask

  // a case run again after a reset
  task automatic reload_and_run(input string name);
    do_case(name, random_range(0, 2) * 10);
  endtask

  // first reset and identification
  task automatic power_on();
    logic [31:0] value;
    #1;
    assert_resets(RESET_BOTH);
    monitors_on = 1'b1;
    #(RESET_NS + 50.0);
    rst_core_n = 1'b1;
    #17.3;
    hresetn = 1'b1;
    hclk_wait(2);
    core_reset_window = 1'b1;
    bus_wait_limit = 40;
    queue_clear();
    queue_read(ADDR_ID);
    bus_execute("ID");
    value = transfer_rdata[0];
    if (!transfer_done[0] || transfer_resp[0]) fail("ID read got ERROR");
    if (value[31:8] !== ID_UPPER[31:8]) fail($sformatf("ID read %08x", value));
    lanes = int'(value[7:0]);
    if (lanes != 1 && lanes != 2) fail($sformatf("ID reports LANES %0d", lanes));
    $display("ID %08x, LANES %0d", value, lanes);
    bus_wait_limit = READOUT_WAITS_MAX;
    wait_idle("power-on", 20000, 1'b1);
    core_reset_window = 1'b0;
    check_cleared("power-on");
  endtask

  // workload throughput, latencies and the activity for power
  longint irq_rise_cycle = 0;
  bit irq_watch = 1'b0;

  always @(negedge hclk) if (irq_watch && irq && irq_rise_cycle == 0) irq_rise_cycle = core_cycle;

  realtime irq_rise_time = 0.0;

  always @(negedge hclk) if (irq_watch && irq && irq_rise_time == 0.0) irq_rise_time = $realtime - hclk_period / 2.0;

  task automatic test_workload();
    int samples;
    logic [31:0] flips_sample [0:1023];
    real cycle_sample [0:1023];
    logic [31:0] previous_flips;
    logic [31:0] previous_best;
    int first;
    int last;
    real rate;
    realtime deadline;
    read_case("workload");
    load_image(0);
    check_load("workload");
    configure_case();
    write_ok(ADDR_IRQ, 32'h1, "irq enable");
    irq_rise_cycle = 0;
    irq_watch = 1'b1;
    start_run("workload");
    samples = 0;
    previous_flips = 0;
    previous_best = 32'hFFFF_FFFF;
    deadline = $realtime + run_timeout_ns(run_mem[3]);
    while (irq_rise_cycle == 0) begin
      if ($realtime > deadline) fail("workload: no interrupt at the end of the run");
      hclk_wait(100);
      queue_clear();
      queue_read(ADDR_FLIPS);
      queue_read(ADDR_BEST);
      queue_read(ADDR_STATUS);
      queue_go("workload poll");
      if (transfer_resp[0] || transfer_resp[1] || transfer_resp[2]) fail("workload: poll read got ERROR");
      if (transfer_rdata[0] < previous_flips) fail($sformatf("workload: FLIPS fell from %0d to %0d", previous_flips, transfer_rdata[0]));
      if (transfer_rdata[0] > run_mem[3]) fail($sformatf("workload: FLIPS %0d beyond the budget", transfer_rdata[0]));
      // BEST is set at the end of initialization, and falls only from there
      if (transfer_rdata[0] != 0 && previous_flips != 0 && transfer_rdata[1] > previous_best)
        fail($sformatf("workload: BEST rose from %0d to %0d", previous_best, transfer_rdata[1]));
      previous_flips = transfer_rdata[0];
      previous_best = transfer_rdata[1];
      if (samples < 1024) begin
        flips_sample[samples] = transfer_rdata[0];
        cycle_sample[samples] = (transfer_start[0] + transfer_end[0]) / 2.0;
        samples++;
      end
    end
    irq_watch = 1'b0;
    wait_idle("workload", 100000, 1'b0);
    read_all("workload");
    compare_expect("workload");
    check_latency("workload", got[4]);
    // thousands of random flips at two lanes always include first occurrence words in one bank
    if (lanes == 2 && latency_write != 6) fail($sformatf("workload: longest decision to write %0d cycles, expected 6", latency_write));

    // flip rate between the first sample after flipping began and the last one before the end
    first = -1;
    last = -1;
    for (int i = 0; i < samples; i++) begin
      if (first < 0 && flips_sample[i] > 0) first = i;
      if (flips_sample[i] < got[4]) last = i;
    end
    if (first < 0 || last <= first || flips_sample[last] - flips_sample[first] < 100)
      fail("workload: the run is too short to measure the flip rate");
    rate = (flips_sample[last] - flips_sample[first]) / ((cycle_sample[last] - cycle_sample[first]) * core_period) * 1.0e6;
    $display("workload: %0d flips, UNSAT %0d, BEST %0d, %0d clk_core cycles from START to the interrupt",
             got[4], got[2], got[3], irq_rise_cycle - start_end_cycle);
    $display("FIGURE kflips_per_s %0d", int'(rate));
    $display("FIGURE pick_cycles_max %0d", latency_pick);
    $display("FIGURE write_cycles_max %0d", latency_write);
    // a whole-run average of entries walked, initialization included
    if (walked_known)
      $display("FIGURE occurrences_per_cycle %0.3f", real'(run_mem[lanes == 2 ? 4 : 5]) / real'(irq_rise_cycle - start_end_cycle));
    else $display("workload: the run file gives no count of entries walked, so no occurrences_per_cycle");
    $display("FIGURE cycles %0d", irq_rise_cycle - start_end_cycle);
    if (int'(rate) < KFLIPS_MIN) fail($sformatf("workload: %0d kflips/s, below %0d", int'(rate), KFLIPS_MIN));
    clear_pending();
  endtask

  // problems built here, with their readouts from the search rules of the specification
  int model_variables = 0;
  int model_clauses = 0;
  int model_entries = 0;
  logic [63:0] model_words [0:2047];
  logic [15:0] model_entry [0:8191];
  int model_first [0:1023];
  int model_list_length [0:1023];
  bit model_value [0:511];
  bit model_best [0:511];
  int model_count [0:2047];
  int model_xor [0:2047];
  int model_position [0:2047];
  int model_list [0:2047];
  int model_break [0:511];
  int model_unsat = 0;
  int model_best_count = 0;
  int model_flips = 0;
  int model_steps = 0;
  int model_moves = 0;
  logic [31:0] model_random = '0;

  function automatic logic [31:0] model_draw();
    model_random = model_random ^ (model_random << 13);
    model_random = model_random ^ (model_random >> 17);
    model_random = model_random ^ (model_random << 5);
    return model_random;
  endfunction

  function automatic int literal_at(input int clause, input int k);
    return int'(model_words[clause][10 * k +: 10]);
  endfunction

  function automatic int length_of(input int clause);
    return int'(model_words[clause][42:40]);
  endfunction

  // occurrence lists in literal order, each in clause order, and the stream image
  task automatic model_image();
    int entry;
    for (int literal = 0; literal < 2 * model_variables; literal++) model_list_length[literal] = 0;
    for (int clause = 0; clause < model_clauses; clause++)
      for (int k = 0; k < length_of(clause); k++) model_list_length[literal_at(clause, k)]++;
    entry = 0;
    for (int literal = 0; literal < 2 * model_variables; literal++) begin
      model_first[literal] = entry;
      entry += model_list_length[literal];
      model_list_length[literal] = 0;
    end
    model_entries = entry;
    for (int clause = 0; clause < model_clauses; clause++)
      for (int k = 0; k < length_of(clause); k++) begin
        int literal;
        literal = literal_at(clause, k);
        model_entry[model_first[literal] + model_list_length[literal]] = 16'(clause);
        model_list_length[literal]++;
      end
    for (int literal = 0; literal < 2 * model_variables; literal++)
      if (model_list_length[literal] > 0) model_entry[model_first[literal] + model_list_length[literal] - 1][15] = 1'b1;
    for (int i = model_entries; i < model_entries + 4; i++) model_entry[i] = 16'(random_word());

    beat_count = 0;
    beat_mem[beat_count++] = {1'b0, 18'(random_word()), 14'(model_entries), 4'h0, 12'(model_clauses), 6'h0, 10'(model_variables)};
    for (int clause = 0; clause < model_clauses; clause++) beat_mem[beat_count++] = {1'b0, model_words[clause]};
    for (int i = 0; i < model_entries; i += 4)
      beat_mem[beat_count++] = {1'b0, model_entry[i + 3], model_entry[i + 2], model_entry[i + 1], model_entry[i]};
    for (int variable = 0; variable < model_variables; variable += 2) begin
      logic [31:0] half [2];
      for (int h = 0; h < 2; h++) begin
        half[h] = random_word() & 32'hC000_C000;
        for (int sign = 0; sign < 2; sign++) begin
          int literal;
          literal = 2 * (variable + h) + sign;
          if (variable + h >= model_variables || model_list_length[literal] == 0) half[h][16 * sign + 13] = 1'b1;
          else half[h][16 * sign +: 13] = 13'(model_first[literal]);
        end
      end
      beat_mem[beat_count++] = {1'b0, half[1], half[0]};
    end
    beat_mem[beat_count - 1][64] = 1'b1;
    case_name = "built";
    header_variables = model_variables;
    header_clauses = model_clauses;
    header_entries = model_entries;
    occurrence_end = 1 + model_clauses + (model_entries + 3) / 4;
    image_end = beat_count;
    longest_list = 1;
    for (int literal = 0; literal < 2 * model_variables; literal++)
      if (model_list_length[literal] > longest_list) longest_list = model_list_length[literal];
  endtask

  function automatic bit model_true(input int literal);
    return model_value[literal >> 1] != literal[0];
  endfunction

  task automatic model_remove_insert(input bit removal, input int removed, input bit insertion, input int inserted);
    if (removal && insertion) begin
      model_list[model_position[removed]] = inserted;
      model_position[inserted] = model_position[removed];
    end else if (insertion) begin
      model_list[model_unsat] = inserted;
      model_position[inserted] = model_unsat;
      model_unsat++;
    end else if (removal) begin
      if (model_position[removed] != model_unsat - 1) begin
        model_moves++;
        model_list[model_position[removed]] = model_list[model_unsat - 1];
        model_position[model_list[model_unsat - 1]] = model_position[removed];
      end
      model_unsat--;
    end
  endtask

  // one clause of list T (turning true) or list F, returning whether it leaves or joins the list
  function automatic bit model_update(input int clause, input int variable, input bit true_list, inout int own_change);
    if (true_list) begin
      if (model_count[clause] == 1) model_break[model_xor[clause]]--;
      if (model_count[clause] == 0) own_change++;
      model_count[clause]++;
      model_xor[clause] ^= variable;
      return model_count[clause] == 1;
    end
    if (model_count[clause] == 1) own_change--;
    model_count[clause]--;
    model_xor[clause] ^= variable;
    if (model_count[clause] == 1) model_break[model_xor[clause]]++;
    return model_count[clause] == 0;
  endfunction

  task automatic model_flip(input logic [15:0] noise);
    logic [31:0] a;
    logic [31:0] b;
    int clause;
    int length;
    int chosen;
    int variable;
    int true_literal;
    int own_change;
    int steps;
    a = model_draw();
    b = model_draw();
    clause = model_list[int'((64'(a[15:0]) * 64'(model_unsat)) >> 16)];
    length = length_of(clause);
    if (b[15:0] < noise) begin
      chosen = int'((64'(b[31:16]) * 64'(length)) >> 16);
    end else begin
      chosen = 0;
      for (int k = 1; k < length; k++)
        if (model_break[literal_at(clause, k) >> 1] < model_break[literal_at(clause, chosen) >> 1]) chosen = k;
    end
    variable = literal_at(clause, chosen) >> 1;
    model_value[variable] = !model_value[variable];
    true_literal = 2 * variable + (model_value[variable] ? 0 : 1);
    own_change = 0;
    steps = model_list_length[true_literal] > model_list_length[true_literal ^ 1] ?
            model_list_length[true_literal] : model_list_length[true_literal ^ 1];
    if (lanes == 2) begin
      for (int step = 0; step < steps; step++) begin
        bit has_true;
        bit has_false;
        int true_clause;
        int false_clause;
        has_true = step < model_list_length[true_literal];
        has_false = step < model_list_length[true_literal ^ 1];
        true_clause = has_true ? int'(model_entry[model_first[true_literal] + step][10:0]) : 0;
        false_clause = has_false ? int'(model_entry[model_first[true_literal ^ 1] + step][10:0]) : 0;
        if (has_true && has_false && true_clause[0] != false_clause[0]) begin
          bit removal;
          bit insertion;
          removal = model_update(true_clause, variable, 1'b1, own_change);
          insertion = model_update(false_clause, variable, 1'b0, own_change);
          model_remove_insert(removal, true_clause, insertion, false_clause);
          model_steps++;
        end else begin
          model_steps += int'(has_true) + int'(has_false);
          if (has_true) model_remove_insert(model_update(true_clause, variable, 1'b1, own_change), true_clause, 1'b0, 0);
          if (has_false) model_remove_insert(1'b0, 0, model_update(false_clause, variable, 1'b0, own_change), false_clause);
        end
      end
    end else begin
      for (int step = 0; step < model_list_length[true_literal]; step++) begin
        int true_clause;
        true_clause = int'(model_entry[model_first[true_literal] + step][10:0]);
        model_remove_insert(model_update(true_clause, variable, 1'b1, own_change), true_clause, 1'b0, 0);
      end
      model_steps += model_list_length[true_literal] + model_list_length[true_literal ^ 1];
      for (int step = 0; step < model_list_length[true_literal ^ 1]; step++) begin
        int false_clause;
        false_clause = int'(model_entry[model_first[true_literal ^ 1] + step][10:0]);
        model_remove_insert(1'b0, 0, model_update(false_clause, variable, 1'b0, own_change), false_clause);
      end
    end
    model_break[variable] += own_change;
    model_flips++;
    if (model_unsat < model_best_count) begin
      model_best_count = model_unsat;
      for (int v = 0; v < 512; v++) model_best[v] = model_value[v];
    end
  endtask

  function automatic logic [31:0] model_assignment(input bit best, input int word);
    logic [31:0] value;
    for (int b = 0; b < 32; b++) value[b] = best ? model_best[32 * word + b] : model_value[32 * word + b];
    return value;
  endfunction

  // the initial assignment alone, so a problem can be built around it
  task automatic model_start(input logic [31:0] seed);
    model_random = seed == 0 ? 32'h1 : seed;
    for (int word = 0; word < 16; word++) begin
      logic [31:0] value;
      value = model_draw();
      for (int b = 0; b < 32; b++) model_value[32 * word + b] = 32 * word + b < model_variables ? value[b] : 1'b0;
    end
  endtask

  task automatic model_run(input logic [31:0] seed, input logic [15:0] noise, input logic [31:0] budget);
    model_start(seed);
    for (int v = 0; v < 512; v++) model_break[v] = 0;
    model_unsat = 0;
    for (int clause = 0; clause < model_clauses; clause++) begin
      model_count[clause] = 0;
      model_xor[clause] = 0;
      for (int k = 0; k < length_of(clause); k++)
        if (model_true(literal_at(clause, k))) begin
          model_count[clause]++;
          model_xor[clause] ^= literal_at(clause, k) >> 1;
        end
      if (model_count[clause] == 0) begin
        model_position[clause] = model_unsat;
        model_list[model_unsat] = clause;
        model_unsat++;
      end
      if (model_count[clause] == 1) model_break[model_xor[clause]]++;
    end
    for (int v = 0; v < 512; v++) model_best[v] = model_value[v];
    model_best_count = model_unsat;
    model_flips = 0;
    model_steps = 0;
    model_moves = 0;
    while (model_unsat != 0 && model_flips < budget) model_flip(noise);
    expect_mem[0] = 32'h100;
    expect_mem[1] = model_unsat == 0 ? 32'h0A : 32'h12;
    expect_mem[2] = model_unsat;
    expect_mem[3] = model_best_count;
    expect_mem[4] = model_flips;
    for (int word = 0; word < 16; word++) begin
      expect_mem[5 + word] = model_assignment(1'b1, word);
      expect_mem[21 + word] = model_assignment(1'b0, word);
    end
    run_mem[1] = seed;
    run_mem[2] = {16'h0, noise};
    run_mem[3] = budget;
  endtask

  // random clauses of one to four literals; with all_false, each literal is false under the initial assignment
  task automatic build_problem(input int variables, input int clauses, input int widest, input logic [31:0] seed,
                               input bit all_false);
    model_variables = variables;
    model_clauses = clauses;
    model_start(seed);
    for (int clause = 0; clause < clauses; clause++) begin
      int length;
      int chosen [4];
      logic [63:0] word;
      length = random_range(1, widest);
      word = {random_word(), random_word()};
      word[42:40] = 3'(length);
      for (int k = 0; k < length; k++) begin
        bit fresh;
        int variable;
        do begin
          variable = random_range(0, variables - 1);
          fresh = 1'b1;
          for (int j = 0; j < k; j++) if (chosen[j] == variable) fresh = 1'b0;
        end while (!fresh);
        chosen[k] = variable;
        word[10 * k +: 10] = 10'(2 * variable + (all_false ? (model_value[variable] ? 1 : 0) : random_range(0, 1)));
      end
      model_words[clause] = word;
    end
    model_image();
  endtask

  function automatic int false_literal(input int variable);
    return 2 * variable + (model_value[variable] ? 1 : 0);
  endfunction

  task automatic set_clause(input int clause, input int length, input int first, input int second, input int third);
    logic [63:0] word;
    word = {random_word(), random_word()};
    word[42:40] = 3'(length);
    word[9:0] = 10'(first);
    if (length > 1) word[19:10] = 10'(second);
    if (length > 2) word[29:20] = 10'(third);
    model_words[clause] = word;
  endtask

  // every clause unsatisfied, the first pick a unit clause at a position with the given bit set, and its
  // variable's only other clause the list tail, so lane T removes the moved tail in the next step
  task automatic build_moved_tail(input int position_bit, output logic [31:0] seed);
    int picked;
    int variable;
    seed = 32'h7A11_0000;
    do begin
      logic [31:0] draw;
      seed++;
      model_variables = 512;
      model_clauses = 2048;
      model_start(seed);
      draw = model_draw();
      picked = int'((64'(draw[15:0]) * 64'd2048) >> 16);
    end while (!picked[position_bit] || picked == 2047);
    variable = 5;
    for (int clause = 0; clause < 2048; clause++) begin
      int first;
      int second;
      first = random_range(6, 511);
      do second = random_range(6, 511); while (second == first);
      set_clause(clause, 2, false_literal(first), false_literal(second), 0);
    end
    set_clause(picked, 1, false_literal(variable), 0, 0);
    set_clause(2047, 3, false_literal(1), false_literal(variable), false_literal(2));
    model_image();
  endtask

  // variable 0 is the only true literal of 257 clauses whose other variables never flip, so its break
  // score stays above 255, and it is the second candidate of every unsatisfied clause
  task automatic build_hub(input logic [31:0] seed);
    int clause;
    model_variables = 64;
    model_start(seed);
    clause = 0;
    for (int i = 0; i < 257; i++) begin
      int first;
      int second;
      first = random_range(40, 63);
      do second = random_range(40, 63); while (second == first);
      set_clause(clause++, 3, false_literal(0) ^ 1, false_literal(first), false_literal(second));
    end
    for (int variable = 1; variable < 40; variable++)
      for (int i = 0; i < 4; i++) begin
        int first;
        int second;
        do first = random_range(1, 39); while (first == variable);
        do second = random_range(1, 39); while (second == variable || second == first);
        set_clause(clause++, 3, false_literal(variable) ^ 1, false_literal(first), false_literal(second));
      end
    for (int i = 0; i < 200; i++) begin
      int first;
      int second;
      first = 2 * random_range(0, 19) + 1;
      do second = random_range(1, 39); while (second == first);
      set_clause(clause++, 3, false_literal(first), false_literal(0), false_literal(second));
    end
    model_clauses = clause;
    model_image();
  endtask

  // variables 0 to 3 each hold the true literal of 188 clauses that keep two more true literals, and
  // the false literal of one unsatisfied clause and three satisfied ones. Each flip then flips one of
  // them, and lane F walks 47 occurrence words alone. Every list of those variables starts a word, and
  // each word of list T lies in the other occurrence bank from lane F's word read in the same cycle.
  localparam int LONG_HUBS = 4;
  localparam int LONG_LENGTH = 188;

  task automatic build_long_false(input logic [31:0] seed);
    int clause;
    model_variables = 64;
    model_start(seed);
    clause = 0;
    for (int hub = 0; hub < LONG_HUBS; hub++) begin
      int first;
      int second;

      // unsatisfied, at a clause parity opposite to lane F's entry of the same step
      first = random_range(LONG_HUBS, 63);
      do second = random_range(LONG_HUBS, 63); while (second == first);
      set_clause(clause++, 3, false_literal(hub), false_literal(first), false_literal(second));

      for (int i = 0; i < LONG_LENGTH + 3; i++) begin
        first = random_range(LONG_HUBS, 63);
        do second = random_range(LONG_HUBS, 63); while (second == first);
        set_clause(clause++, 3, false_literal(hub) ^ (i < LONG_LENGTH ? 1 : 0), false_literal(first) ^ 1,
                   false_literal(second) ^ 1);
      end
    end
    model_clauses = clause;
    model_image();
  endtask

  bit built_request = 1'b0;
  string built_what = "";

  always begin
    wait (built_request);
    load_image(random_range(0, 2) * 10);
    check_load(built_what);
    configure_case();
    run_case(built_what);
    read_all(built_what);
    compare_expect(built_what);
    check_latency(built_what, got[4]);
    clear_pending();
    $display("%s: V %0d C %0d E %0d, FLIPS %0d UNSAT %0d BEST %0d", built_what, model_variables, model_clauses,
             model_entries, got[4], got[2], got[3]);
    built_request = 1'b0;
  end

  task automatic run_built(input string what, input logic [31:0] seed, input logic [15:0] noise, input logic [31:0] budget);
    model_run(seed, noise, budget);
    built_what = what;
    built_request = 1'b1;
    wait (!built_request);
  endtask

  // long unsatisfied lists, break scores above 255 and a tail moved to a high position
  task automatic test_wide();
    build_problem(512, 2048, 3, 32'h5EED_0001, 1'b1);
    run_built("every clause unsatisfied at the start", 32'h5EED_0001, 16'h2000, 300);
    build_problem(512, 2048, 2, 32'h0000_0077, 1'b1);
    run_built("short clauses all unsatisfied", 32'h0000_0077, 16'h0000, 200);
    build_problem(300, 1500, 4, 32'hA5A5_0003, 1'b0);
    run_built("random clauses of one to four literals", 32'hA5A5_0003, 16'h4000, 300);
    build_problem(37, 400, 4, 32'h0000_0000, 1'b0);
    run_built("SEED 0, few variables", 32'h0000_0000, 16'h1000, 400);
    for (int position_bit = 9; position_bit < 11; position_bit++) begin
      logic [31:0] seed;
      build_moved_tail(position_bit, seed);
      run_built($sformatf("tail moved to a position with bit %0d set", position_bit), seed, 16'h0800, 120);
    end
    build_hub(32'h0000_4B1D);
    run_built("break score above 255", 32'h0000_4B1D, 16'h0000, 150);
    test_walk_rate();
  endtask

  // the flips after the first, timed as the difference of a run of one flip and a whole run
  task automatic test_walk_rate();
    longint cycles [2];
    int flips [2];
    int steps [2];
    int moves [2];
    longint bound;
    longint measured;
    build_long_false(32'h0000_F0A7);
    write_ok(ADDR_IRQ, 32'h1, "irq enable");
    for (int run = 0; run < 2; run++) begin
      hclk_wait(2);
      irq_rise_cycle = 0;
      irq_watch = 1'b1;
      run_built(run == 0 ? "long false lists, one flip" : "long false lists", 32'h0000_F0A7, 16'h0000,
                run == 0 ? 1 : 100);
      irq_watch = 1'b0;
      if (irq_rise_cycle == 0) fail("long false lists: no interrupt at the end of the run");
      cycles[run] = irq_rise_cycle - start_end_cycle;
      flips[run] = model_flips;
      steps[run] = model_steps;
      moves[run] = model_moves;
    end
    write_ok(ADDR_IRQ, 32'h0, "irq disable");
    if (flips[0] != 1 || flips[1] != LONG_HUBS || steps[1] - steps[0] != (LONG_HUBS - 1) * LONG_LENGTH)
      fail($sformatf("long false lists: %0d and %0d flips with %0d steps, not the problem that was built", flips[0],
                     flips[1], steps[1] - steps[0]));

    // Each flip gets the pick, the first write, one cycle for every later step, one for every move and
    // the finish to the next pick. The slack covers where START and the interrupt fall on the clocks.
    measured = cycles[1] - cycles[0];
    bound = longint'(flips[1] - flips[0]) * (PICK_CYCLES + FIRST_WRITE_CYCLES - 1 + FINISH_CYCLES)
            + longint'(steps[1] - steps[0]) + longint'(moves[1] - moves[0]) + TIMING_SLACK;
    $display("long false lists: flips 2 to %0d issue %0d steps with %0d moves in %0d clk_core cycles, bound %0d",
             flips[1], steps[1] - steps[0], moves[1] - moves[0], measured, bound);
    if (measured > bound)
      fail($sformatf("long false lists: flips 2 to %0d took %0d clk_core cycles for %0d steps, bound %0d",
                     flips[1], measured, steps[1] - steps[0], bound));
  endtask

  // directed cases, budgets and the largest problem
  task automatic test_directed();
    string only;
    if ($value$plusargs("case=%s", only)) begin
      do_case(only, 20);
      return;
    end
    do_case("small", 0);
    do_case("r1_remove_insert", 25);
    do_case("r2_tail_move", 0);
    do_case("r3_break_pair", 10);
    do_case("r4_lane_order", 0);
    do_case("r5_cache_boundary", 40);
    do_case("cache_refill_write", 0);
    do_case("break_back_to_back", 20);
    do_case("s1_stalled_removal", 0);
    do_case("r13_refill_wait", 0);
    do_case("small", 40);
  endtask

  task automatic test_largest();
    logic [31:0] previous_flips;
    realtime deadline;
    read_case("largest");
    load_image(5);
    check_load("largest");
    configure_case();
    start_run("largest");
    previous_flips = 0;
    deadline = $realtime + run_timeout_ns(run_mem[3]);
    forever begin
      if ($realtime > deadline) fail("largest: run did not end");
      hclk_wait(random_range(50, 400));
      queue_clear();
      queue_read(ADDR_FLIPS);
      queue_read(ADDR_CURA + 12'(4 * random_range(0, 15)));
      queue_read(ADDR_SIZE);
      queue_read(ADDR_STATUS);
      queue_go("largest poll");
      if (transfer_resp[0] || transfer_resp[1] || transfer_resp[2] || transfer_resp[3]) fail("largest: poll read got ERROR");
      if (transfer_rdata[0] < previous_flips) fail("largest: FLIPS fell");
      if (transfer_rdata[2] !== expected_size()) fail($sformatf("largest: SIZE %08x during the run", transfer_rdata[2]));
      previous_flips = transfer_rdata[0];
      if (!transfer_rdata[3][STATUS_BUSY]) break;
    end
    wait_idle("largest", 100000, 1'b0);
    read_all("largest");
    compare_expect("largest");
    check_latency("largest", got[4]);
    $display("case largest: FLIPS %0d UNSAT %0d BEST %0d", got[4], got[2], got[3]);
  endtask

  // STOP swept across the end of a run, which ends for one reason, and a stopped run repeats with its flips as budget
  task automatic stop_sweep(input string name);
    longint length;
    int stops;
    int ends;
    logic [31:0] status;
    read_case(name);
    load_image(0);
    check_load(name);
    configure_case();
    write_ok(ADDR_IRQ, 32'h1, "irq enable");
    irq_rise_cycle = 0;
    irq_watch = 1'b1;
    start_run(name);
    wait_idle(name, run_timeout_ns(run_mem[3]), 1'b0);
    irq_watch = 1'b0;
    read_all(name);
    compare_expect(name);
    length = irq_rise_cycle - start_end_cycle;
    clear_pending();
    stops = 0;
    ends = 0;
    for (int step = 0; step < 30; step++) begin
      configure_case();
      start_run(name);
      hclk_until($realtime + (length - 70 + step * 4) * core_period + random_range(0, 19));
      write_ok(ADDR_CTRL, 32'h2, "STOP");
      wait_idle(name, run_timeout_ns(run_mem[3]), 1'b0);
      read_all(name);
      status = got[1];
      if (32'(status[STATUS_SOLVED]) + 32'(status[STATUS_SPENT]) + 32'(status[STATUS_STOPPED]) != 1)
        fail($sformatf("%s: STATUS %02x after STOP near the end, expected one reason", name, status));
      if (status[STATUS_STOPPED]) begin
        stops++;
        if (got[4] > expect_mem[4]) fail($sformatf("%s: stopped after %0d flips, beyond the whole run's %0d", name, got[4], expect_mem[4]));
        rerun_check($sformatf("%s stopped", name), run_mem[1], run_mem[2]);
        status = got[1];
      end else begin
        ends++;
        compare_expect($sformatf("%s with a late STOP", name));
      end
      clear_pending();

      // STOP while idle changes nothing
      write_ok(ADDR_CTRL, 32'h2, "STOP while idle");
      hclk_wait(10);
      read_all("after STOP while idle");
      if (got[1] !== status) fail($sformatf("STOP while idle changed STATUS from %02x to %02x", status, got[1]));
    end
    $display("STOP swept over the end of %s: %0d runs stopped, %0d ended on their own", name, stops, ends);
    if (stops == 0 || ends == 0) fail("STOP sweep did not reach both sides of the end of the run");
  endtask

  // START meeting the header or the last beat of a load, so the run sees either no problem or the whole one
  task automatic start_race(input string name);
    int runs;
    int empty;
    runs = 0;
    empty = 0;
    for (int offset = -24; offset < 40; offset++) begin
      read_case(name);
      configure_case();
      fork
        begin
          core_wait(offset < 0 ? -offset : 0);
          load_image(0);
        end
        begin
          core_wait(offset > 0 ? offset : 0);
          queue_clear();
          queue_write(ADDR_CTRL, 32'h1);
          queue_go("START near a load");
          if (transfer_resp[0]) fail("START near a load got ERROR");
          wait_idle("START near a load", run_timeout_ns(run_mem[3]), 1'b0);
        end
      join
      read_all("START near a load");
      if (got[1][5:3] == 3'b000) begin
        empty++;
        read_expect(ADDR_LOAD, expect_mem[0], "LOAD after a START during the load");
        run_case(name);
        read_all(name);
      end else begin
        runs++;
      end
      compare_expect($sformatf("%s with START %0d cycles from the start of its load", name, offset));
      clear_pending();
    end
    $display("START near the %s load: %0d runs on the problem, %0d with none", name, runs, empty);
    if (runs == 0 || empty == 0) fail("START sweep did not reach both sides of a load");
  endtask

  task automatic test_budget();
    do_case("budget0", 0);
    do_case("budget1", 10);
    do_case("solved_midwalk", 0);
    stop_sweep("small");
    start_race("small");
  endtask

  // malformed images
  task automatic expect_not_loaded(input string what, input logic [31:0] load);
    logic [31:0] value;
    read_expect(ADDR_LOAD, load, what);
    read_ok(ADDR_STATUS, value);
    if (value[STATUS_LOADED] || value[STATUS_RUNNING] || value[STATUS_BUSY])
      fail($sformatf("%s: STATUS %02x shows a problem or a run", what, value));
  endtask

  task automatic load_good_after(input string what);
    logic [31:0] value;
    read_case("small");
    load_image(0);
    check_load($sformatf("small after %s", what));
    read_ok(ADDR_STATUS, value);
    if (!value[STATUS_LOADED] || value[STATUS_RUNNING] || value[STATUS_BUSY])
      fail($sformatf("small after %s: STATUS %02x", what, value));
  endtask

  task automatic start_without_problem(input string what);
    logic [31:0] value;
    start_plain(what);
    wait_idle(what, 50000, 1'b0);
    if (last_status[5:1] !== 5'h0) fail($sformatf("%s: STATUS %02x after START with no problem", what, last_status));
    read_ok(ADDR_IRQ, value);
    if (!value[8]) fail($sformatf("%s: no pending interrupt after START with no problem", what));
    clear_pending();
  endtask

  // each image of a malformed case fails, and LOAD after the last is the expected one
  task automatic malformed_case(input string name, input int gap_percent);
    int first;
    int images;
    logic [31:0] value;
    read_case(name);
    first = 0;
    images = 0;
    ld_check = 1'b0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (!beat_mem[beat][64]) continue;
      load_beats(first, beat - first + 1, gap_percent);
      core_wait(4);
      read_ok(ADDR_LOAD, value);
      if (value[8] || value[5:0] == 6'h0) fail($sformatf("%s image %0d: LOAD %08x, expected an error", name, images, value));
      first = beat + 1;
      images++;
    end
    ld_check = 1'b1;
    if (first != beat_count) fail($sformatf("case %s: no ld_last on the final beat", name));
    expect_not_loaded($sformatf("%s after %0d images", name, images), expect_mem[0]);
  endtask

  task automatic test_malformed();
    logic [63:0] header;
    malformed_case("short", 0);
    load_good_after("short");
    malformed_case("long", 10);
    start_without_problem("START after long");
    load_good_after("long");
    malformed_case("misplaced_last", 20);
    load_good_after("misplaced_last");
    malformed_case("var_range", 30);
    load_good_after("var_range");
    malformed_case("repeat_var", 0);
    start_without_problem("START after repeat_var");
    load_good_after("repeat_var");
    malformed_case("length", 10);
    load_good_after("length");
    malformed_case("oversize", 20);
    load_good_after("oversize");
    malformed_case("zero_header", 30);
    start_without_problem("START after zero_header");
    load_good_after("zero_header");

    // header with ld_last
    read_case("small");
    header = beat_mem[0][63:0];
    beat_mem[0] = {1'b1, header};
    ld_check = 1'b0;
    load_beats(0, 1, 0);
    core_wait(4);
    ld_check = 1'b1;
    expect_not_loaded("header with ld_last", 32'h002);
    load_good_after("header with ld_last");

    // ld_last early in each section
    for (int cut = 0; cut < 3; cut++) begin
      int at;
      read_case("small");
      at = cut == 0 ? 1 : (cut == 1 ? 1 + header_clauses : image_end - 2);
      beat_mem[at][64] = 1'b1;
      ld_check = 1'b0;
      load_beats(0, at + 1, 10);
      core_wait(4);
      ld_check = 1'b1;
      expect_not_loaded($sformatf("ld_last on beat %0d", at), 32'h002);
      if (cut == 1) start_without_problem("START after a short image");
      load_good_after("short image");
    end

    // final beat without ld_last, then beats discarded through ld_last
    read_case("small");
    beat_mem[beat_count - 1][64] = 1'b0;
    beat_mem[beat_count] = {1'b0, beat_mem[0][63:0]};
    beat_mem[beat_count + 1] = {1'b1, beat_mem[1][63:0]};
    ld_check = 1'b0;
    load_beats(0, beat_count + 2, 10);
    core_wait(4);
    ld_check = 1'b1;
    expect_not_loaded("long image", 32'h004);
    load_good_after("long image");

    // header fields out of range, the rest discarded through ld_last
    for (int kind = 0; kind < 6; kind++) begin
      logic [63:0] bad;
      read_case("small");
      bad = beat_mem[0][63:0];
      case (kind)
        0: bad[9:0] = 10'd0;
        1: bad[9:0] = 10'd513;
        2: bad[27:16] = 12'd0;
        3: bad[27:16] = 12'd2049;
        4: bad[45:32] = 14'd0;
        default: bad[45:32] = 14'd8193;
      endcase
      beat_mem[0] = {1'b0, bad};
      ld_check = 1'b0;
      load_beats(0, beat_count, 0);
      core_wait(4);
      ld_check = 1'b1;
      expect_not_loaded($sformatf("header fault %0d", kind), 32'h001);
      load_good_after($sformatf("header fault %0d", kind));
    end

    // one fault at a time in the small image, at each literal position, entry slot and list start
    for (int variant = 0; variant < 26; variant++) begin
      logic [31:0] expected;
      int beat;
      read_case("small");
      expected = 32'h010;
      if (variant < 4) begin
        beat = 4;
        beat_mem[beat][10 * variant + 1 +: 9] = 9'(header_variables);
      end else if (variant < 8) begin
        beat = 8;
        beat_mem[beat][10 * (variant - 4) + 1 +: 9] = 9'h1FF;
      end else if (variant < 14) begin
        int first;
        int second;
        first = variant < 11 ? 0 : (variant < 13 ? 1 : 2);
        second = variant < 11 ? variant - 7 : (variant < 13 ? variant - 9 : 3);
        beat = 4;
        beat_mem[beat][10 * second + 1 +: 9] = beat_mem[beat][10 * first + 1 +: 9];
        expected = 32'h020;
      end else if (variant < 18) begin
        beat = 4;
        beat_mem[beat][42:40] = variant == 14 ? 3'd0 : 3'(variant - 10);
        expected = 32'h008;
      end else if (variant < 22) begin
        beat = 1 + header_clauses + 1;
        beat_mem[beat][16 * (variant - 18) +: 11] = 11'(header_clauses);
      end else begin
        beat = occurrence_end;
        if (beat_mem[beat][13] || beat_mem[beat][29] || beat_mem[beat][45] || beat_mem[beat][61])
          fail("bench: the first offset beat of small has an empty list");
        beat_mem[beat][16 * (variant - 22) +: 13] = 13'(header_entries);
      end
      ld_check = 1'b0;
      load_beats(0, beat_count, variant % 3 * 10);
      core_wait(4);
      ld_check = 1'b1;
      expect_not_loaded($sformatf("small with fault %0d in beat %0d", variant, beat), expected);
    end

    // starts of empty lists and the upper half of the last offset beat are ignored
    read_case("small");
    if (!beat_mem[beat_count - 1][13] || !beat_mem[beat_count - 1][29] || header_variables % 2 != 1)
      fail("bench: small is expected to end with an unused variable in the lower half of its last beat");
    beat_mem[beat_count - 1][12:0] = 13'h1FFF;
    beat_mem[beat_count - 1][28:16] = 13'h1ABC;
    beat_mem[beat_count - 1][63:32] = 32'hFFFF_FFFF;
    load_image(0);
    check_load("small with junk in ignored offset fields");
    configure_case();
    run_case("small with junk in ignored offset fields");
    read_all("small with junk in ignored offset fields");
    compare_expect("small with junk in ignored offset fields");
    clear_pending();

    // the largest legal header is no header fault
    read_case("largest");
    load_image(0);
    check_load("largest");

    // a header marks the loaded problem unloaded before its image is complete
    read_case("small");
    load_beats(0, 1, 0);
    core_wait(8);
    expect_not_loaded("header alone", 32'h000);
    load_beats(1, beat_count - 1, 30);
    core_wait(2);
    check_load("small after a pause");
    configure_case();
    run_case("small after malformed images");
    read_all("small after malformed images");
    compare_expect("small after malformed images");
  endtask

  // bus protocol
  task automatic expect_errors(input string what);
    queue_go(what);
    for (int i = 0; i < transfer_count; i++)
      if (!transfer_resp[i]) fail($sformatf("%s: access %0d at %03x size %0d got OKAY", what, i, transfer_addr[i], transfer_size[i]));
  endtask

  task automatic test_bus();
    logic [31:0] value;
    logic [11:0] unmapped [12];
    logic [11:0] read_only [12];

    // hclk registers
    queue_clear();
    queue_read(ADDR_ID);
    queue_read(ADDR_CTRL);
    queue_read(ADDR_IRQ);
    queue_write(ADDR_SEED, 32'hFFFF_FFFF);
    queue_read(ADDR_SEED);
    queue_write(ADDR_NOISE, 32'hFFFF_FFFF);
    queue_read(ADDR_NOISE);
    queue_write(ADDR_BUDGET, 32'hFFFF_FFFF);
    queue_read(ADDR_BUDGET);
    queue_go("registers to ones");
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      queue_clear();
      queue_write(ADDR_SEED, 32'h1 << bit_index);
      queue_write(ADDR_NOISE, ~(32'h1 << bit_index));
      queue_write(ADDR_BUDGET, 32'h8000_0000 >> bit_index);
      queue_read(ADDR_BUDGET);
      queue_read(ADDR_NOISE);
      queue_read(ADDR_SEED);
      queue_go("walking bit");
    end
    queue_clear();
    queue_write(ADDR_IRQ, 32'hFFFF_FEFF);
    queue_read(ADDR_IRQ);
    queue_write(ADDR_IRQ, 32'h0000_0000);
    queue_read(ADDR_IRQ);
    queue_write(ADDR_CTRL, 32'h0000_0000);
    queue_read(ADDR_CTRL);
    queue_write(ADDR_CTRL, 32'hFFFF_FFFC);
    queue_read(ADDR_STATUS);
    queue_go("IRQ and CTRL");
    for (int i = 0; i < transfer_count; i++) if (transfer_resp[i]) fail($sformatf("IRQ and CTRL: access %0d got ERROR", i));
    if (transfer_rdata[7] !== 32'h0) fail($sformatf("CTRL write with START and STOP clear changed STATUS to %08x", transfer_rdata[7]));

    // sizes and alignment
    queue_clear();
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      queue_add(1'b1, TRANS_NONSEQ, 1'b1, 3'(size), ADDR_SEED, 32'h1234_5678, 0);
      queue_add(1'b1, TRANS_NONSEQ, 1'b0, 3'(size), ADDR_SEED, '0, 0);
      queue_add(1'b1, TRANS_NONSEQ, 1'b0, 3'(size), ADDR_STATUS, '0, 0);
      queue_add(1'b1, TRANS_NONSEQ, 1'b1, 3'(size), ADDR_CTRL, 32'h1, 0);
    end
    for (int offset = 1; offset < 4; offset++) begin
      queue_add(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_SEED + 12'(offset), 32'h1234_5678, 0);
      queue_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_SEED + 12'(offset), '0, 0);
      queue_add(1'b1, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_FLIPS + 12'(offset), '0, 0);
      queue_add(1'b1, TRANS_NONSEQ, 1'b1, 3'(offset - 1), ADDR_BUDGET + 12'(offset), 32'h1234_5678, 0);
      queue_add(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_CTRL + 12'(offset), 32'h1, 0);
    end
    expect_errors("size and alignment");
    read_expect(ADDR_SEED, seed_shadow, "SEED after refused writes");
    read_expect(ADDR_BUDGET, budget_shadow, "BUDGET after refused writes");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after refused START writes");

    // unmapped offsets and read-only registers
    unmapped = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h140, 12'h1FC, 12'h240, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_UNSAT, ADDR_BEST, ADDR_FLIPS, ADDR_LATENCY, ADDR_LOAD, ADDR_SIZE,
                  ADDR_BESTA, ADDR_BESTA + 12'h03C, ADDR_CURA, ADDR_CURA + 12'h03C};
    queue_clear();
    foreach (unmapped[i]) begin
      queue_read(unmapped[i]);
      queue_write(unmapped[i], 32'h1);
    end
    foreach (read_only[i]) queue_write(read_only[i], 32'hFFFF_FFFF);
    expect_errors("unmapped and read-only");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after refused writes");
    read_expect(ADDR_LOAD, 32'h0, "LOAD after refused writes");

    // idle and busy transfers, and transfers to another slave, change nothing
    queue_clear();
    queue_add(1'b1, TRANS_IDLE, 1'b1, 3'd2, ADDR_SEED, 32'hA5A5_A5A5, 0);
    queue_add(1'b1, TRANS_BUSY, 1'b1, 3'd2, ADDR_SEED, 32'hA5A5_A5A5, 0);
    queue_add(1'b1, TRANS_IDLE, 1'b1, 3'd2, ADDR_CTRL, 32'h1, 0);
    queue_add(1'b1, TRANS_BUSY, 1'b1, 3'd2, ADDR_CTRL, 32'h1, 0);
    queue_add(1'b0, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_SEED, 32'h5A5A_5A5A, 0);
    queue_add(1'b0, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_CTRL, 32'h1, 2);
    queue_add(1'b1, TRANS_IDLE, 1'b0, 3'd2, ADDR_STATUS, 32'h0, 0);
    queue_add(1'b1, TRANS_BUSY, 1'b0, 3'd1, ADDR_STATUS + 12'h1, 32'h0, 0);
    queue_add(1'b0, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_STATUS, 32'h0, 1);
    queue_add(1'b1, TRANS_IDLE, 1'b0, 3'd0, 12'h0FF, 32'h0, 0);
    queue_go("idle, busy and other transfers");
    for (int i = 0; i < transfer_count; i++)
      if (transfer_sel[i] && (!transfer_done[i] || transfer_resp[i] || transfer_waits[i] != 0))
        fail($sformatf("idle or busy transfer %0d: resp %b waits %0d", i, transfer_resp[i], transfer_waits[i]));
    read_expect(ADDR_SEED, seed_shadow, "SEED after idle, busy and other transfers");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after idle, busy and other transfers");

    // address phases held by another slave's wait states
    queue_clear();
    queue_add(1'b0, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_SEED, 32'h0, 3);
    queue_write(ADDR_SEED, 32'h0BAD_F00D);
    queue_add(1'b0, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_SEED, 32'hFFFF_0000, 4);
    queue_read(ADDR_SEED);
    queue_add(1'b0, TRANS_NONSEQ, 1'b0, 3'd2, ADDR_LOAD, 32'h0, 2);
    queue_read(ADDR_STATUS);
    queue_add(1'b0, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_IRQ, 32'h1, 5);
    queue_write(ADDR_IRQ, 32'h0);
    queue_add(1'b1, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_BUDGET, 32'h0000_1234, 0);
    queue_add(1'b1, TRANS_SEQ, 1'b1, 3'd2, ADDR_BUDGET + 12'h4, 32'h0, 0);
    queue_add(1'b0, TRANS_NONSEQ, 1'b1, 3'd2, ADDR_BUDGET, 32'h0, 3);
    queue_add(1'b1, TRANS_SEQ, 1'b0, 3'd2, ADDR_BUDGET, 32'h0, 0);
    queue_go("other slave wait states");
    for (int i = 0; i < transfer_count; i++) if (transfer_sel[i] && i != 9 && transfer_resp[i]) fail($sformatf("held transfer %0d got ERROR", i));
    if (!transfer_resp[9]) fail("SEQ write to an unmapped offset got OKAY");

    // write then read in the next cycle, and readouts back to back with wait states
    queue_clear();
    queue_write(ADDR_SEED, 32'h1357_9BDF);
    queue_read(ADDR_SEED);
    queue_write(ADDR_SEED, 32'h2468_ACE0);
    queue_read(ADDR_SEED);
    queue_read(ADDR_LOAD);
    queue_read(ADDR_STATUS);
    queue_read(ADDR_ID);
    queue_read(ADDR_FLIPS);
    queue_write(ADDR_NOISE, 32'h0000_8001);
    queue_read(ADDR_CURA);
    queue_read(ADDR_NOISE);
    queue_go("back to back");
    for (int i = 0; i < transfer_count; i++) if (transfer_resp[i]) fail($sformatf("back-to-back transfer %0d got ERROR", i));

    // a run with the interrupt disabled, then enabled, masked and cleared
    read_case("small");
    load_image(15);
    check_load("small");
    configure_case();
    write_ok(ADDR_IRQ, 32'h0, "irq disable");
    run_case("small");
    read_all("small");
    compare_expect("small");
    read_expect(ADDR_IRQ, 32'h100, "IRQ after a run with the interrupt disabled");
    write_ok(ADDR_IRQ, 32'h1, "irq enable");
    hclk_wait(2);
    if (!irq) fail("irq low after enabling a pending interrupt");
    write_ok(ADDR_IRQ, 32'h0, "irq mask");
    hclk_wait(2);
    read_expect(ADDR_IRQ, 32'h100, "IRQ masked");
    write_ok(ADDR_IRQ, 32'h1, "irq enable");
    write_ok(ADDR_IRQ, 32'h001, "irq write without clear");
    read_expect(ADDR_IRQ, 32'h101, "IRQ written without clear");
    write_ok(ADDR_IRQ, 32'h101, "irq clear");
    hclk_wait(2);
    if (irq) fail("irq high after its pending bit was cleared");
    read_expect(ADDR_IRQ, 32'h1, "IRQ after clear");

    // START and configuration refused while busy, STOP and IRQ accepted
    configure_case();
    queue_clear();
    queue_write(ADDR_CTRL, 32'h1);
    queue_write(ADDR_SEED, ~run_mem[1]);
    queue_write(ADDR_CTRL, 32'h1);
    queue_write(ADDR_BUDGET, 32'h0);
    queue_write(ADDR_NOISE, 32'hFFFF);
    queue_write(ADDR_IRQ, 32'h1);
    queue_read(ADDR_SEED);
    queue_read(ADDR_BUDGET);
    queue_read(ADDR_NOISE);
    queue_go("busy");
    if (transfer_resp[0] || !transfer_resp[1] || !transfer_resp[2] || !transfer_resp[3] || !transfer_resp[4] || transfer_resp[5])
      fail($sformatf("busy: responses %b%b%b%b%b%b, expected OKAY, four ERROR, OKAY",
                     transfer_resp[0], transfer_resp[1], transfer_resp[2], transfer_resp[3], transfer_resp[4], transfer_resp[5]));
    wait_idle("busy", run_timeout_ns(run_mem[3]), 1'b0);
    read_all("busy run");
    compare_expect("busy run");
    if (!irq) fail("irq low after a run with the interrupt enabled");
    clear_pending();

    // SEED 0 runs as SEED 1
    configure(32'h1, run_mem[2], run_mem[3]);
    run_case("seed 1");
    read_all("seed 1");
    save_readouts();
    configure(32'h0, run_mem[2], run_mem[3]);
    run_case("seed 0");
    read_all("seed 0");
    compare_saved("SEED 0 against SEED 1", 1'b0);
    clear_pending();

    // STOP in a long run, and the run repeated with its flips as budget
    read_case("workload");
    load_image(0);
    check_load("workload");
    configure(run_mem[1], 32'h0000_1000, 32'hFFFF_FFFF);
    start_run("long run");
    hclk_wait(random_range(3000, 5000));
    queue_clear();
    queue_read(ADDR_STATUS);
    queue_read(ADDR_UNSAT);
    queue_read(ADDR_BESTA);
    queue_read(ADDR_LOAD);
    queue_read(ADDR_SIZE);
    queue_go("long run snapshot");
    if (transfer_rdata[0] !== 32'h7) fail($sformatf("long run: STATUS %02x, expected busy, loaded and running", transfer_rdata[0]));
    if (transfer_rdata[3] !== expect_mem[0] || transfer_rdata[4] !== expected_size())
      fail($sformatf("long run: LOAD %08x SIZE %08x during the run", transfer_rdata[3], transfer_rdata[4]));
    write_ok(ADDR_CTRL, 32'h2, "STOP");
    wait_idle("long run", 2_000_000, 1'b0);
    read_all("long run");
    if (!got[1][STATUS_STOPPED]) fail($sformatf("long run: STATUS %02x after STOP", got[1]));
    rerun_check("long run stopped", run_mem[1], 32'h0000_1000);
    clear_pending();

    // a beat offered while a search runs waits until the run ends
    configure(run_mem[1], 32'h0000_1000, 32'hFFFF_FFFF);
    start_run("beat during a run");
    hclk_wait(3000);
    read_ok(ADDR_STATUS, value);
    if (!value[STATUS_RUNNING]) fail("beat during a run: engine not running");
    begin
      longint offered;
      longint stopped_at;
      read_case("small");
      ld_valid = 1'b1;
      ld_data = beat_mem[0][63:0];
      ld_last = beat_mem[0][64];
      offered = core_cycle;
      hclk_wait(200);
      read_ok(ADDR_STATUS, value);
      if (!value[STATUS_RUNNING]) fail("beat during a run: engine stopped");
      if (!ld_low_between(offered + 1, transfer_start[0] - 1)) fail("beat during a run: ld_ready high while running");
      write_ok(ADDR_CTRL, 32'h2, "STOP");
      stopped_at = core_cycle;
      while (!ld_ready) begin
        core_wait(1);
        if (core_cycle - stopped_at > 20 * longest_list + 2000) fail("beat during a run: not taken after STOP");
      end
      core_wait(1);
      ld_idle();
      wait_idle("beat during a run", 200000, 1'b0);
      load_beats(1, beat_count - 1, 0);
      core_wait(2);
      check_load("small taken after a run");
      configure_case();
      run_case("small after the beat");
      read_all("small after the beat");
      compare_expect("small after the beat");
      clear_pending();
    end
  endtask

  // rst_core_n alone
  task automatic test_reset_core();
    logic [31:0] value;
    logic resp;
    do_case("small", 0);

    // mid-load, so the loader starts again with a header
    read_case("workload");
    ld_abort_on_core_reset = 1'b1;
    fork
      load_image(0);
      begin
        core_wait(700 + random_range(0, 300));
        reset_before_access(RESET_CORE, RESET_NS);
        first_access("rst_core_n mid-load", RESET_CORE, 4);
      end
    join
    ld_abort_on_core_reset = 1'b0;
    if (!ld_aborted) fail("rst_core_n mid-load: the load was not cut");
    recover("rst_core_n mid-load", RESET_CORE, KEPT_NO);
    read_expect(ADDR_IRQ, 32'h0, "IRQ after rst_core_n while idle");
    do_case("small", 10);

    // a beat offered during the reset is taken only after it, and not in the first cycle after it
    read_case("small");
    fork
      reset_pulse(RESET_CORE, 3.0, RESET_NS);
      begin
        @(posedge rst_core_n);
        @(posedge clk_core);
        if (ld_ready !== 1'b0) fail("rst_core_n with a beat offered: ld_ready high at the first clk_core edge after the release");
      end
      begin
        core_wait(2);
        ld_valid = 1'b1;
        ld_data = beat_mem[0][63:0];
        ld_last = beat_mem[0][64];
        while (!(ld_ready && rst_core_n)) core_wait(1);
        core_wait(1);
        ld_idle();
      end
    join
    recover("rst_core_n with a beat offered", RESET_CORE, KEPT_NO);
    load_beats(1, beat_count - 1, 0);
    core_wait(2);
    check_load("small after a beat held over rst_core_n");
    configure_case();
    run_case("small after a beat held over rst_core_n");
    read_all("small after a beat held over rst_core_n");
    compare_expect("small after a beat held over rst_core_n");
    clear_pending();

    // mid-flip the engine stops and loses the problem, and START is refused until busy clears
    for (int round = 0; round < 3; round++) begin
      read_case("workload");
      load_image(0);
      configure(run_mem[1], run_mem[2], 32'hFFFF_FFFF);
      start_run("rst_core_n mid-flip");
      hclk_wait(random_range(300, 3000));
      reset_before_access(RESET_CORE, RESET_NS);
      first_access("rst_core_n mid-flip", RESET_CORE, round == 1 ? 4 : 1);
      recover("rst_core_n mid-flip", RESET_CORE, KEPT_NO);
      start_without_problem("START with no problem after rst_core_n");
    end
    do_case("small", 0);

    // mid-readout gives ERROR, or OKAY with the value from before the reset
    for (int round = 0; round < 14; round++) begin
      if (round > 0) do_case("small", 0);
      hclk_wait(1);
      reset_pulse_later(RESET_CORE, round * 9.0 + 1.0, RESET_NS);
      core_reset_window = 1'b1;
      bus_wait_limit = 40;
      bus_read(ADDR_FLIPS, value, resp);
      bus_wait_limit = READOUT_WAITS_MAX;
      if (!resp && value !== expect_mem[4])
        fail($sformatf("rst_core_n %0d ns into a readout: OKAY with FLIPS %08x, expected %08x or ERROR", round * 9 + 1, value, expect_mem[4]));
      #(RESET_NS + 10.0);
      recover("rst_core_n mid-readout", RESET_CORE, KEPT_NO);
    end

    // readouts get ERROR while the bus side holds the core in reset, hclk registers still answer
    hclk_wait(1);
    reset_pulse_later(RESET_CORE, 1.0, 1500.0);
    hclk_wait(8);
    core_reset_window = 1'b1;
    bus_wait_limit = 40;
    bus_read(ADDR_UNSAT, value, resp);
    if (!resp) fail("UNSAT read during rst_core_n got OKAY");
    bus_read(ADDR_STATUS, value, resp);
    if (!resp) fail("STATUS read during rst_core_n got OKAY");
    bus_wait_limit = READOUT_WAITS_MAX;
    read_expect(ADDR_SEED, seed_shadow, "SEED during rst_core_n");
    read_expect(ADDR_ID, ID_UPPER | 32'(lanes), "ID during rst_core_n");
    write_ok(ADDR_CTRL, 32'h2, "STOP during rst_core_n");
    write_error(ADDR_SEED, 32'h1, "SEED write during rst_core_n");
    write_error(ADDR_CTRL, 32'h1, "START during rst_core_n");
    if (!rst_core_n !== 1'b1) fail("bench: rst_core_n released before the accesses ended");
    while (!rst_core_n) hclk_wait(1);
    recover("long rst_core_n", RESET_CORE, KEPT_NO);
    do_case("small", 0);
  endtask

  // hresetn alone
  task automatic test_reset_bus();
    logic [31:0] value;
    do_case("small", 0);
    save_readouts();

    // while idle the problem and results stay and the bus registers clear
    write_ok(ADDR_IRQ, 32'h1, "irq enable");
    reset_before_access(RESET_BUS, RESET_NS);
    first_access("hresetn while idle", RESET_BUS, 1);
    recover("hresetn while idle", RESET_BUS, KEPT_YES);
    read_all("hresetn while idle");
    compare_saved("hresetn while idle", 1'b0);
    read_expect(ADDR_IRQ, 32'h0, "IRQ after hresetn while idle");

    // the first access of each kind
    for (int choice = 0; choice < 5; choice++) begin
      reset_before_access(RESET_BUS, RESET_NS);
      first_access($sformatf("first access %0d after hresetn", choice), RESET_BUS, choice);
      recover("first access after hresetn", RESET_BUS, KEPT_YES);
    end

    // an address phase while hresetn is low waits for the release
    for (int choice = 0; choice < 5; choice++) begin
      hclk_wait(1);
      reset_pulse_later(RESET_BUS, 1.0, RESET_NS + random_range(0, 40));
      hclk_wait(2);
      first_access($sformatf("access %0d during hresetn", choice), RESET_BUS, choice);
      recover("access during hresetn", RESET_BUS, KEPT_YES);
    end
    read_all("after accesses during hresetn");
    compare_saved("after accesses during hresetn", 1'b0);

    // mid-load the rest of the image is discarded and the next image loads
    read_case("workload");
    ld_check = 1'b0;
    fork
      load_image(0);
      begin
        core_wait(400 + random_range(0, 400));
        reset_before_access(RESET_BUS, RESET_NS);
        first_access("hresetn mid-load", RESET_BUS, 0);
      end
    join
    ld_check = 1'b1;
    core_wait(4);
    read_ok(ADDR_LOAD, value);
    if (value[8]) fail($sformatf("hresetn mid-load: LOAD %08x shows the cut image loaded", value));
    recover("hresetn mid-load", RESET_BUS, KEPT_NO);
    do_case("small", 0);

    // mid-flip the flip ends, the problem stays, and busy holds until the core stops
    for (int round = 0; round < 3; round++) begin
      logic [31:0] seed;
      logic [31:0] noise;
      read_case("workload");
      load_image(0);
      seed = run_mem[1] + 32'(round);
      noise = 32'h0000_0800 << round;
      configure(seed, noise, 32'hFFFF_FFFF);
      start_run("hresetn mid-flip");
      hclk_wait(random_range(300, 4000));
      reset_before_access(RESET_BUS, RESET_NS);
      first_access("hresetn mid-flip", RESET_BUS, 1);
      recover("hresetn mid-flip", RESET_BUS, KEPT_YES);
      read_all("hresetn mid-flip");
      if (!got[1][STATUS_STOPPED]) fail($sformatf("hresetn mid-flip: STATUS %02x, expected stopped", got[1]));
      rerun_check("hresetn mid-flip", seed, noise);
      clear_pending();
    end
    do_case("small", 0);
  endtask

  // reset points of the sweep, in cycles of each clock from the hclk edge that starts a crossing
  localparam int CROSSING_READOUT = 0;
  localparam int CROSSING_START = 1;
  localparam int CROSSING_COMPLETION = 2;
  localparam int OFFSET_BIAS = 32;
  bit swept_core [3][96];
  bit swept_hclk [3][96];

  task automatic sweep_mark(input int crossing, input realtime anchor);
    int core_offset;
    int hclk_offset;
    core_offset = int'($floor((reset_time - anchor) / core_period)) + OFFSET_BIAS;
    hclk_offset = int'($floor((reset_time - anchor) / hclk_period)) + OFFSET_BIAS;
    if (core_offset >= 0 && core_offset < 96) swept_core[crossing][core_offset] = 1'b1;
    if (hclk_offset >= 0 && hclk_offset < 96) swept_hclk[crossing][hclk_offset] = 1'b1;
  endtask

  // hclk cycles first to last of a crossing, and the clk_core cycles that they span, each need a reset point
  task automatic sweep_verdict(input string kind_name, input int crossing, input string crossing_name, input int first,
                               input int last);
    string missing;
    missing = "";
    for (int offset = first; offset <= last; offset++)
      if (!swept_hclk[crossing][offset + OFFSET_BIAS]) missing = {missing, $sformatf(" hclk %0d", offset)};
    for (int offset = 2 * first; offset <= 2 * last + 1; offset++)
      if (!swept_core[crossing][offset + OFFSET_BIAS]) missing = {missing, $sformatf(" clk_core %0d", offset)};
    if (missing != "") fail($sformatf("%s: no reset point in the %s crossing at cycle%s", kind_name, crossing_name, missing));
    $display("%s swept the %s crossing in hclk cycles %0d to %0d and clk_core cycles %0d to %0d", kind_name, crossing_name,
             first, last, 2 * first, 2 * last + 1);
  endtask

  // START alone, in a sweep whose reset may refuse it, cut it or let it through
  localparam int START_POINTS = 40;
  int start_outcome [3];

  task automatic start_near_reset(input string what, input int kind);
    core_reset_window = 1'b1;
    queue_clear();
    queue_write(ADDR_CTRL, 32'h1);
    bus_execute(what);
    core_reset_window = 1'b0;
    start_outcome[(bus_aborted || !transfer_done[0]) ? 2 : int'(transfer_resp[0])]++;
    if (!bus_aborted && transfer_done[0] && transfer_resp[0] && kind == RESET_BUS)
      fail($sformatf("%s: START got ERROR with only hresetn asserted", what));
  endtask

  // after a minimum-length reset placed in a sweep: the first access if the reset is still on, then recovery
  task automatic sweep_release(input string what, input int kind, input int step, input realtime release_at);
    if ($realtime + hclk_period < release_at) begin
      hclk_before(release_at);
      first_access(what, kind, step);
    end else begin
      #(release_at - $realtime + 1.0);
      hclk_wait(1);
    end
    recover(what, kind, kind == RESET_BUS ? KEPT_YES : KEPT_NO);
  endtask

  // a reset placed in each cycle of a readout, and of a run's START and completion crossings
  task automatic test_sweep(input int kind);
    logic [31:0] value;
    logic resp;
    longint length;
    realtime completion_time;
    int points;
    int readout_waits;
    int readout_points;
    string kind_name;
    kind_name = kind == RESET_CORE ? "rst_core_n" : (kind == RESET_BUS ? "hresetn" : "both resets");
    do_case("small", 0);
    save_readouts();

    // the longest readout decides how far the readout points reach
    read_all("readout length");
    readout_waits = 0;
    for (int i = 0; i < 37; i++) if (transfer_waits[i] > readout_waits) readout_waits = transfer_waits[i];
    readout_points = int'((readout_waits + 4) * hclk_period / 5.0) + 1;
    if (readout_points < 48) readout_points = 48;

    // readout handshake
    for (int step = 0; step < readout_points; step++) begin
      int index;
      realtime release_at;
      real offset;
      index = step % 3 == 0 ? 0 : (step % 3 == 1 ? 4 : 5 + step % 16);
      offset = step * 5.0 + 0.5;
      hclk_wait(1);
      release_at = $realtime + offset + RESET_NS;
      reset_pulse_later(kind, offset, RESET_NS);
      core_reset_window = 1'b1;
      bus_wait_limit = 40;
      bus_read(word_address(index), value, resp);
      bus_wait_limit = READOUT_WAITS_MAX;
      core_reset_window = 1'b0;
      if (!bus_aborted && !resp && value !== saved[index])
        fail($sformatf("%s %0.1f ns into a readout: %s read %08x with OKAY, expected %08x", kind_name, offset,
                       word_name(index), value, saved[index]));
      if (!bus_aborted && resp && kind == RESET_BUS)
        fail($sformatf("hresetn %0.1f ns into a readout: ERROR", offset));
      if (transfer_phase_time[0] >= 0.0) begin
        if ($realtime < release_at - RESET_NS) #(release_at - RESET_NS - $realtime + 0.1);
        sweep_mark(CROSSING_READOUT, transfer_phase_time[0]);
      end
      sweep_release($sformatf("%s readout step %0d", kind_name, step), kind, step, release_at);
      if (kind == RESET_BUS) begin
        read_all("after hresetn");
        compare_saved($sformatf("hresetn readout step %0d", step), 1'b0);
      end else begin
        do_case("small", step % 2 == 0 ? 0 : 20);
      end
    end

    // START crossing, from the CTRL address phase until the core has sampled the configuration
    for (int step = 0; step < START_POINTS; step++) begin
      realtime release_at;
      real offset;
      string what;
      offset = step * 5.0 + 0.5;
      what = $sformatf("%s START step %0d", kind_name, step);
      configure_case();
      hclk_wait(1);
      release_at = $realtime + offset + RESET_NS;
      reset_pulse_later(kind, offset, RESET_NS);
      start_near_reset(what, kind);
      if (transfer_phase_time[0] >= 0.0) begin
        if ($realtime < release_at - RESET_NS) #(release_at - RESET_NS - $realtime + 0.1);
        sweep_mark(CROSSING_START, transfer_phase_time[0]);
      end
      sweep_release(what, kind, step, release_at);

      // hresetn alone keeps the problem: no run, a run that the reset stopped, or one that never flipped
      if (kind == RESET_BUS) begin
        read_all(what);
        if (got[1][STATUS_STOPPED] && got[4] != 0) rerun_check(what, run_mem[1], run_mem[2]);
        else if (got[4] != 0) compare_expect(what);
        clear_pending();
      end
      do_case("small", 0);
    end

    // START and completion crossings of a whole run
    configure_case();
    write_ok(ADDR_IRQ, 32'h1, "irq enable");
    irq_rise_cycle = 0;
    irq_rise_time = 0.0;
    irq_watch = 1'b1;
    start_run("measure");
    completion_time = -transfer_phase_time[0];
    wait_idle("measure", run_timeout_ns(run_mem[3]), 1'b0);
    irq_watch = 1'b0;
    length = irq_rise_cycle - start_end_cycle;
    completion_time += irq_rise_time;
    clear_pending();
    points = 0;
    for (longint offset = 0; offset < length + 40; offset += (offset < 40 || offset > length - 50) ? 1 : length / 8 + 1) begin
      int halves;
      // points half a cycle apart around the completion, because whole cycles with random jitter can
      // step over a clk_core cycle of its crossing
      halves = (offset >= length - 20 && offset <= length) ? 2 : 1;
      for (int half = 0; half < halves; half++) begin
        realtime start_time;
        configure_case();
        start_run("crossing sweep");
        start_time = transfer_phase_time[0];
        reset_pulse(kind, offset * core_period + random_range(0, 9) * 0.5 + half * 5.0, RESET_NS);
        sweep_mark(CROSSING_START, start_time);
        sweep_mark(CROSSING_COMPLETION, start_time + completion_time);
        points++;
        recover($sformatf("%s %0d cycles after START", kind_name, offset), kind, kind == RESET_BUS ? KEPT_YES : KEPT_NO);
        // a reset in the START crossing may clear SEED, NOISE and BUDGET before the core samples them
        if (kind == RESET_BUS && offset > 12) begin
          read_all("after hresetn in a run");
          if (got[1][STATUS_STOPPED]) rerun_check($sformatf("hresetn %0d cycles after START", offset), run_mem[1], run_mem[2]);
          else compare_expect($sformatf("hresetn %0d cycles after START", offset));
          clear_pending();
        end else begin
          do_case("small", 0);
        end
      end
    end
    $display("%s swept over %0d readout points, %0d START points (%0d OKAY, %0d ERROR, %0d cut) and %0d run points", kind_name,
             readout_points, START_POINTS, start_outcome[0], start_outcome[1], start_outcome[2], points);
    sweep_verdict(kind_name, CROSSING_READOUT, "readout", 0, readout_waits);
    sweep_verdict(kind_name, CROSSING_START, "START", 0, 5);
    sweep_verdict(kind_name, CROSSING_COMPLETION, "completion", -5, -1);
  endtask

  // random reads in the background, so that a reset can meet a readout in flight
  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;
  int traffic_reads = 0;

  function automatic logic [11:0] traffic_address();
    int pick;
    pick = random_range(0, 9);
    if (pick < 5) return word_address(random_range(0, 36));
    if (pick == 5) return ADDR_LATENCY;
    if (pick == 6) return ADDR_SIZE;
    if (pick == 7) return ADDR_ID;
    if (pick == 8) return ADDR_SEED;
    return ADDR_IRQ;
  endfunction

  always begin
    logic [31:0] value;
    logic resp;
    wait (traffic_on);
    traffic_busy = 1'b1;
    core_reset_window = 1'b1;
    bus_wait_limit = 40;
    while (traffic_on) begin
      bus_read(traffic_address(), value, resp);
      traffic_reads++;
      if (traffic_on) hclk_wait(random_range(0, 2));
    end
    bus_wait_limit = READOUT_WAITS_MAX;
    core_reset_window = 1'b0;
    traffic_busy = 1'b0;
  end

  // a minimum-length reset that meets the background reads, then an access in the first cycle after it
  bit traffic_met = 1'b0;

  task automatic reset_in_traffic(input int kind, input string what, input int choice);
    realtime release_at;
    hclk_wait(1);
    release_at = $realtime + random_range(1, 7) + RESET_NS;
    reset_pulse_later(kind, release_at - RESET_NS - $realtime, RESET_NS);
    #(release_at - RESET_NS - $realtime + 0.1);
    traffic_met = bus_request;
    traffic_on = 1'b0;
    wait (!traffic_busy);
    if ($realtime > release_at) fail($sformatf("%s: bench read still on the bus when the reset ended", what));
    hclk_before(release_at);
    first_access(what, kind, choice);
  endtask

  // resets of each kind at random points of loads and runs, with reads in flight
  task automatic test_random();
    string names [6];
    int rounds;
    names = '{"small", "r1_remove_insert", "r2_tail_move", "r5_cache_boundary", "budget1", "solved_midwalk"};
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 12;
    for (int round = 0; round < rounds; round++) begin
      int kind;
      int where;
      string name;
      name = names[random_range(0, 5)];
      kind = random_range(1, 3);
      where = random_range(0, 2);

      // every kind at every point first
      if (round < 9) begin
        kind = round % 3 + 1;
        where = round / 3;
      end

      read_case(name);
      ld_check = 1'b0;
      ld_abort_on_core_reset = 1'b1;
      if (where == 0) begin
        traffic_on = 1'b1;
        fork
          load_image(random_range(0, 30));
          begin
            core_wait(random_range(1, beat_count + 10));
            reset_in_traffic(kind, $sformatf("random round %0d", round), random_range(0, 4));
          end
        join
      end else begin
        load_image(0);
        configure(run_mem[1], run_mem[2], where == 1 ? run_mem[3] : 32'hFFFF_FFFF);
        start_run("random");
        traffic_on = 1'b1;
        hclk_wait(random_range(1, 600));
        reset_in_traffic(kind, $sformatf("random round %0d", round), random_range(0, 4));
      end
      ld_abort_on_core_reset = 1'b0;
      core_wait(4);
      ld_check = 1'b1;
      recover($sformatf("random round %0d", round), kind, kind != RESET_BUS ? KEPT_NO : (where == 0 ? KEPT_EITHER : KEPT_YES));
      if (kind == RESET_BUS && where != 0) begin
        read_all("random round after hresetn");
        if (got[1][STATUS_STOPPED]) rerun_check($sformatf("random round %0d stopped", round), run_mem[1], run_mem[2]);
        else if (where == 1) compare_expect($sformatf("random round %0d", round));
        clear_pending();
      end
      $display("random round %0d: %s, reset kind %0d, point %0d, read in flight %0d, reads %0d", round, name, kind, where,
               traffic_met, traffic_reads);
      traffic_reads = 0;
      do_case(name, random_range(0, 3) * 10);
    end
  endtask

  // scan_mode with scan_en low, where each reset reaches its own domain straight from its pin
  task automatic test_scan_mode();
    logic [31:0] value;
    logic resp;
    do_case("small", 0);
    save_readouts();

    // hclk registers answer with no wait state
    scan_mode = 1'b1;
    hclk_wait(2);
    read_expect(ADDR_ID, ID_UPPER | 32'(lanes), "ID in scan_mode");
    configure(32'h1234_5678, 32'h0000_ABCD, 32'h0000_0100);
    read_all("readouts in scan_mode");
    compare_saved("readouts in scan_mode", 1'b0);

    // no synchronizer delay after hresetn, so the first access has no wait state
    reset_before_access(RESET_BUS, RESET_NS);
    first_access("ID read in the first cycle after hresetn in scan_mode", RESET_BUS, 0);
    if (transfer_waits[0] != 0)
      fail($sformatf("ID read in the first cycle after hresetn in scan_mode: %0d wait states, expected none", transfer_waits[0]));
    recover("hresetn in scan_mode", RESET_BUS, KEPT_YES);
    read_all("after hresetn in scan_mode");
    compare_saved("after hresetn in scan_mode", 1'b0);

    // an address phase during hresetn completes in the cycle in which the pin releases
    for (int choice = 0; choice < 3; choice += 2) begin
      hclk_wait(1);
      assert_resets(RESET_BUS);
      fork
        first_access($sformatf("access %0d during hresetn in scan_mode", choice), RESET_BUS, choice);
        begin
          hclk_wait(6);
          #1.0;
          release_resets(RESET_BUS);
          @(negedge hclk);
          if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
            fail($sformatf("access %0d during hresetn in scan_mode: ahb_readyout %b ahb_resp %b in the cycle of the release",
                           choice, ahb_readyout, ahb_resp));
        end
      join
      recover("access during hresetn in scan_mode", RESET_BUS, KEPT_YES);
    end

    // rst_core_n alone refuses readouts and START, and clears the core
    hclk_wait(1);
    reset_pulse_later(RESET_CORE, 1.0, 1500.0);
    hclk_wait(8);
    core_reset_window = 1'b1;
    bus_wait_limit = 40;
    bus_read(ADDR_FLIPS, value, resp);
    if (!resp) fail("FLIPS read during rst_core_n in scan_mode got OKAY");
    bus_wait_limit = READOUT_WAITS_MAX;
    read_expect(ADDR_ID, ID_UPPER | 32'(lanes), "ID during rst_core_n in scan_mode");
    write_error(ADDR_CTRL, 32'h1, "START during rst_core_n in scan_mode");
    if (!rst_core_n !== 1'b1) fail("bench: rst_core_n released before the accesses ended");
    while (!rst_core_n) hclk_wait(1);
    recover("rst_core_n in scan_mode", RESET_CORE, KEPT_NO);

    // A load and a run in scan_mode give no defined result, but they must end and leave the bus
    // working. The run is stopped at once, because its walks follow whatever the idle SRAMs return.
    read_case("small");
    load_image(0);
    configure(run_mem[1], run_mem[2], 32'h0000_0001);
    start_run("run in scan_mode");
    write_ok(ADDR_CTRL, 32'h2, "STOP in scan_mode");
    wait_idle("run in scan_mode", 200_000, 1'b0);
    read_expect(ADDR_ID, ID_UPPER | 32'(lanes), "ID after a run in scan_mode");

    // functional mode again, from both resets
    scan_mode = 1'b0;
    power_on();
    do_case("small", 0);
  endtask

  initial begin
    int seed;
    string reset_kind;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E3779B9 + 32'h1;
    $display("test %s, clk_core %0.3f ns, hclk %0.3f ns", test_name, core_period, hclk_period);
    power_on();
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "largest": begin
        test_largest();
        test_wide();
      end
      "budget": test_budget();
      "malformed": test_malformed();
      "bus": test_bus();
      "reset_core": test_reset_core();
      "reset_bus": begin
        test_reset_bus();
        test_scan_mode();
      end
      "sweep": begin
        if (!$value$plusargs("reset=%s", reset_kind)) reset_kind = "core";
        test_sweep(reset_kind == "bus" ? RESET_BUS : (reset_kind == "both" ? RESET_BOTH : RESET_CORE));
      end
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    hclk_wait(4);
    $display("BENCH PASS");
    $finish;
  end

endmodule
