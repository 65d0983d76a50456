`timescale 1ns/1ps

module sls_engine_gating_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ = 12'h00C;
  localparam logic [11:0] ADDR_SEED = 12'h010;
  localparam logic [11:0] ADDR_NOISE = 12'h014;
  localparam logic [11:0] ADDR_BUDGET = 12'h018;
  localparam logic [11:0] ADDR_UNSAT = 12'h020;
  localparam logic [11:0] ADDR_LOAD = 12'h030;
  localparam logic [11:0] ADDR_BESTA = 12'h100;
  localparam logic [11:0] ADDR_CURA = 12'h200;

  // The budget1 problem with SEED 0xCAFE and BUDGET 2: the second flip does not
  // lower the best count, so CURA word 0 differs from BESTA word 0 after it.
  // The figure is the reference model's.
  localparam string CASE_NAME = "budget1";
  localparam logic [31:0] CASE_SEED = 32'h0000CAFE;
  localparam logic [31:0] CASE_NOISE = 32'h00001000;
  localparam logic [31:0] TWO_FLIPS_CURRENT0 = 32'h329FCC71;
  localparam logic [31:0] OTHER_SEED = 32'h00001234;

  // clocks
  real core_period = 10.0;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #10.015 hclk = ~hclk;
  end

  // ports
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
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
  wire ahb_readyout;
  wire ahb_resp;
  wire [31:0] ahb_rdata;
  wire irq;
  wire [7:0] scan_out;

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
    .ahb_ready(ahb_readyout),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // verdict
  task automatic fail(input string text);
    $display("BENCH FAIL %s (at %0.3f ns)", text, $realtime);
    $error("%s", text);
    $finish;
  endtask

  initial begin
    #5_000_000;
    fail("watchdog: the test did not finish in 5 ms");
  end

  // one transfer at a time, driven 1 ns after the hclk edge
  task automatic bus(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic resp);
    int waits;
    @(posedge hclk);
    #1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_size = 3'd2;
    ahb_addr = addr;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_readyout) break;
    end
    @(posedge hclk);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    forever begin
      @(negedge hclk);
      if (ahb_readyout) break;
      waits++;
      if (waits > 40) fail($sformatf("transfer at %03x still waiting after %0d wait states", addr, waits));
    end
    rdata = ahb_rdata;
    resp = ahb_resp;
    @(posedge hclk);
    #1;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] value);
    logic resp;
    bus(1'b0, addr, '0, value, resp);
    if (resp) fail($sformatf("read of %03x got ERROR", addr));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    logic resp;
    bus(1'b1, addr, value, unused, resp);
    if (resp) fail($sformatf("write of %08x to %03x got ERROR", value, addr));
  endtask

  // initial assignment words from the random source of the specification
  function automatic logic [31:0] initial_word(input logic [31:0] seed, input int word, input int variables);
    logic [31:0] state;
    int low;
    state = seed == 0 ? 32'd1 : seed;
    for (int w = 0; w <= word; w++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
    end
    low = variables - 32 * word;
    if (low <= 0) return '0;
    if (low >= 32) return state;
    return state & ((32'd1 << low) - 1);
  endfunction

  // problem image
  logic [64:0] beats [0:8191];
  logic [31:0] run_words [0:7];
  int beat_count;
  int variables;

  task automatic load_case();
    logic [31:0] value;
    $readmemh({"tests/cases/", CASE_NAME, ".run.hex"}, run_words);
    $readmemh({"tests/cases/", CASE_NAME, ".stream.hex"}, beats);
    beat_count = int'(run_words[0]);
    variables = int'(beats[0][9:0]);
    for (int i = 0; i < beat_count; i++) begin
      @(posedge clk_core);
      #1;
      ld_valid = 1'b1;
      ld_data = beats[i][63:0];
      ld_last = beats[i][64];
      forever begin
        @(negedge clk_core);
        if (ld_ready) break;
      end
    end
    @(posedge clk_core);
    #1;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    read(ADDR_LOAD, value);
    if (value !== 32'h100) fail($sformatf("case %s: LOAD read %08x after the image, expected 00000100", CASE_NAME, value));
  endtask

  // START, then the interrupt, with no readout in between
  task automatic run(input logic [31:0] seed, input logic [31:0] budget);
    realtime deadline;
    write(ADDR_SEED, seed);
    write(ADDR_NOISE, CASE_NOISE);
    write(ADDR_BUDGET, budget);
    write(ADDR_CTRL, 32'h1);
    deadline = $realtime + 1_000_000;
    while (!irq) begin
      @(posedge hclk);
      if ($realtime > deadline) fail("irq did not rise within 1 ms of START");
    end
    write(ADDR_IRQ, 32'h101);
  endtask

  // A readout that repeats the selection of the one before the run must show
  // the value after the run, as a readout with another selection in between does.
  task automatic same_selection(input string name, input logic [11:0] addr, input logic [31:0] seed,
                                input logic [31:0] budget, input logic [31:0] expected);
    logic [31:0] previous;
    logic [31:0] repeated;
    logic [31:0] reselected;
    logic [31:0] unsat;
    read(addr, previous);
    run(seed, budget);
    read(addr, repeated);
    read(ADDR_UNSAT, unsat);
    read(addr, reselected);
    $display("%s with SEED %08x BUDGET %0d: %08x before the run, %08x after it, %08x after a read of UNSAT",
             name, seed, budget, previous, repeated, reselected);
    if (reselected !== expected)
      fail($sformatf("%s read %08x after a read of UNSAT, expected %08x", name, reselected, expected));
    if (repeated !== expected)
      fail($sformatf("%s read %08x in the first readout after the run, with the selection of the readout before it, expected %08x",
                     name, repeated, expected));
    if (previous === expected) fail($sformatf("%s: the run left the word at %08x, so the readout was not tested", name, previous));
  endtask

  // test
  string test_name = "readout";

  initial begin
    logic [31:0] status;
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "readout") fail($sformatf("unknown test %s", test_name));

    #120;
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    do begin
      read(ADDR_STATUS, status);
    end while (status[0]);
    write(ADDR_IRQ, 32'h101);

    load_case();

    // initialization, then the flip path, then the best copy alone
    same_selection("CURA0", ADDR_CURA, CASE_SEED, 32'd0, initial_word(CASE_SEED, 0, variables));
    same_selection("CURA0", ADDR_CURA, CASE_SEED, 32'd2, TWO_FLIPS_CURRENT0);
    same_selection("BESTA0", ADDR_BESTA, OTHER_SEED, 32'd0, initial_word(OTHER_SEED, 0, variables));

    $display("BENCH PASS");
    $finish;
  end

endmodule
