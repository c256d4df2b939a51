// =============================================================================
// fsync_xcheck_tb.sv
// Four-state reset check of the block's outputs
// =============================================================================

`timescale 1ns/1ps

module fsync_xcheck_tb;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  // +start=cold: reset from the power-up state, where every register and
  // SRAM word is unknown. +start=warm: a second reset while the sweep runs.
  // +order=core_first or bus_first: which reset is released first.
  string   start_kind      = "cold";
  string   release_order   = "core_first";
  real     clk_period_ns   = 10.0;
  real     hclk_period_ns  = 20.0;
  real     hclk_phase_ns   = 3.3;
  int      seed            = 1;

  localparam int HOLD_HCLK_PERIODS = 4;
  localparam int RELEASE_GAP_HCLK  = 5;
  localparam int STATUS_READ_LIMIT = 200;
  localparam int WAIT_STATE_LIMIT  = 64;
  localparam int STATE_READ_LIMIT  = 2000;
  localparam int SETTLE_HCLK       = 200;
  localparam int MESSAGE_LIMIT     = 3;
  localparam realtime RUN_LIMIT_NS = 2_000_000.0;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam int REGISTER_COUNT = 12;

  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_PASS_RANGE = 12'h008;
  localparam logic [11:0] ADDR_ACQ_CONFIG = 12'h00C;

  localparam logic [11:0] REGISTER_ADDRESS [REGISTER_COUNT] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
    12'h018, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030
  };

  localparam string REGISTER_NAME [REGISTER_COUNT] = '{
    "ID", "CTRL", "PASS_RANGE", "ACQ_CONFIG", "PROBE_OFFSET", "IRQ_STATUS",
    "IRQ_ENABLE", "STATUS", "BEST", "LOCK_OFFSET", "PASS_CYCLES", "PROBE_DATA"
  };

  localparam int INDEX_STATUS = 7;
  localparam int STATE_SWEEP  = 2;
  localparam int STATUS_VALID = 4;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("start=%s", start_kind));
    void'($value$plusargs("order=%s", release_order));
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  initial begin
    #0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(hclk_phase_ns);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        rst_n      = 1'b0;
  logic        hresetn    = 1'b0;
  logic        dmd_valid  = 1'b0;
  logic [23:0] dmd_llr    = '0;
  logic        dec_fail   = 1'b0;
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;

  wire         dec_valid;
  wire  [23:0] dec_llr;
  wire         dec_start;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_hready;
  wire         sts_lock;
  wire         sts_irq;
  wire  [7:0]  scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  fsync dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .dmd_valid     (dmd_valid),
    .dmd_llr       (dmd_llr),
    .dec_valid     (dec_valid),
    .dec_llr       (dec_llr),
    .dec_start     (dec_start),
    .dec_fail      (dec_fail),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .sts_lock      (sts_lock),
    .sts_irq       (sts_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Findings
  // ===========================================================================

  int    failures      = 0;
  int    data_failures = 0;
  string phase_name    = "power-up";
  bit    checking      = 1'b0;

  longint core_samples  = 0;
  longint bus_samples   = 0;
  longint data_samples  = 0;
  int     beats_after_reset = 0;
  int     reads_checked = 0;
  int     read_rounds   = 0;
  int     resets_done   = 0;

  // The first few findings of each output are shown, the rest are counted
  int shown [string];

  function automatic void fail(string output_name, string message);
    failures++;
    if (!shown.exists(output_name))
      shown[output_name] = 0;
    if (shown[output_name] < MESSAGE_LIMIT) begin
      shown[output_name]++;
      $display("XCHECK FAIL at %0.1f ns (%s): %s", $realtime, phase_name, message);
    end
  endfunction

  function automatic void set_phase(string name);
    phase_name = name;
    $display("%0.1f ns: %s", $realtime, name);
  endfunction

  // ===========================================================================
  // Output monitors
  // ===========================================================================

  // Outputs are sampled mid-cycle and at both edges of their clock, so an
  // unknown value between edges (an asynchronous reset path) is seen too.
  task automatic sample_core();
    if (rst_n !== 1'b1)
      beats_after_reset = 0;
    if (!checking)
      return;
    core_samples++;
    if ($isunknown(dec_valid))
      fail("dec_valid", $sformatf("dec_valid is %b", dec_valid));
    if ($isunknown(dec_start))
      fail("dec_start", $sformatf("dec_start is %b", dec_start));
    if ($isunknown(scan_out))
      fail("scan_out", $sformatf("scan_out is %b", scan_out));
    if (dec_valid === 1'b1) begin
      data_samples++;
      if ($isunknown(dec_llr)) begin
        data_failures++;
        fail("dec_llr", $sformatf("dec_llr is %h while dec_valid is high, beat %0d after reset", dec_llr,
                       beats_after_reset));
      end
      if (clk === 1'b1)
        beats_after_reset++;
    end
  endtask

  task automatic sample_bus();
    if (!checking)
      return;
    bus_samples++;
    if ($isunknown(ahb_hreadyout))
      fail("ahb_hreadyout", $sformatf("ahb_hreadyout is %b", ahb_hreadyout));
    if ($isunknown(ahb_hresp))
      fail("ahb_hresp", $sformatf("ahb_hresp is %b", ahb_hresp));
    if ($isunknown(sts_lock))
      fail("sts_lock", $sformatf("sts_lock is %b", sts_lock));
    if ($isunknown(sts_irq))
      fail("sts_irq", $sformatf("sts_irq is %b", sts_irq));
  endtask

  always @(clk) sample_core();
  always @(hclk) sample_bus();

  // ===========================================================================
  // Stream
  // ===========================================================================

  // Random beats with gaps from time zero; the block ignores them in reset
  always @(posedge clk) begin
    dmd_valid <= #1 ($urandom_range(3) != 0);
    dmd_llr   <= #1 24'($urandom);
  end

  // ===========================================================================
  // Bus master
  // ===========================================================================

  // One transfer at a time. The address phase is driven after a rising edge,
  // and the slave's outputs are read at the falling edge before the next one.
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic response, output bit completed);
    int waits;

    completed = 1'b0;
    rdata     = 'x;
    response  = 1'bx;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = SIZE_WORD;

    // Address phase
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hready === 1'b1)
        break;
      if (++waits > WAIT_STATE_LIMIT) begin
        fail("bus", $sformatf("address phase at 0x%03h never taken (hready %b)", address, ahb_hready));
        return;
      end
    end
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = write ? wdata : 32'($urandom);

    // Data phase
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      if (++waits > WAIT_STATE_LIMIT) begin
        fail("bus", $sformatf("data phase at 0x%03h never completes (hreadyout %b)", address, ahb_hreadyout));
        return;
      end
    end
    rdata     = ahb_hrdata;
    response  = ahb_hresp;
    completed = 1'b1;
    @(posedge hclk);
  endtask

  task automatic read_register(input int index, output logic [31:0] data);
    logic response;
    bit   completed;

    bus_transfer(1'b0, REGISTER_ADDRESS[index], '0, data, response, completed);
    if (!completed)
      return;
    if (response !== 1'b0) begin
      fail("ahb_hresp", $sformatf("read of %s answered hresp %b, data unchecked", REGISTER_NAME[index], response));
      return;
    end
    reads_checked++;
    if ($isunknown(data))
      fail({"ahb_hrdata ", REGISTER_NAME[index]}, $sformatf("ahb_hrdata is %h in the read of %s", data, REGISTER_NAME[index]));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        response;
    bit          completed;

    bus_transfer(1'b1, address, data, ignored, response, completed);
    if (completed && response !== 1'b0)
      $display("%0.1f ns: write of %h to 0x%03h answered hresp %b", $realtime, data, address, response);
  endtask

  task automatic read_all(string when);
    logic [31:0] data;

    set_phase($sformatf("read of every register %s", when));
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      read_register(index, data);
      $display("  %-12s %h", REGISTER_NAME[index], data);
    end
    read_rounds++;
  endtask

  task automatic wait_status_valid();
    logic [31:0] status;

    set_phase("waiting for STATUS.VALID");
    for (int count = 0; count < STATUS_READ_LIMIT; count++) begin
      read_register(INDEX_STATUS, status);
      if (status[STATUS_VALID] === 1'b1)
        return;
    end
    fail("STATUS", $sformatf("STATUS.VALID not set after %0d reads", STATUS_READ_LIMIT));
  endtask

  task automatic wait_state(int state);
    logic [31:0] status;

    for (int count = 0; count < STATE_READ_LIMIT; count++) begin
      read_register(INDEX_STATUS, status);
      if (status[2:0] === 3'(state)) begin
        $display("%0.1f ns: STATUS reads %h", $realtime, status);
        return;
      end
    end
    fail("STATUS", $sformatf("STATUS.STATE never reads %0d", state));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets fall together, are held for the specification's minimum
  // (four hclk periods, both clocks running) and rise in the chosen order.
  // hresetn rises just after a rising hclk edge, as AHB-Lite releases it.
  task automatic apply_resets(bit from_power_up);
    realtime released;

    if (!from_power_up) begin
      @(posedge hclk);
      #1;
      rst_n   = 1'b0;
      hresetn = 1'b0;
    end
    released = $realtime + HOLD_HCLK_PERIODS * hclk_period_ns;
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    set_phase($sformatf("both resets asserted, %s release", release_order));

    while ($realtime < released)
      @(posedge hclk);
    #1;
    checking = 1'b1;
    sample_core();
    sample_bus();
    if (release_order == "bus_first") begin
      hresetn = 1'b1;
      set_phase("hresetn released, rst_n held");
      read_all("with rst_n held");
      repeat (RELEASE_GAP_HCLK) @(posedge hclk);
      #1;
      rst_n = 1'b1;
      set_phase("rst_n released");
    end else begin
      rst_n = 1'b1;
      set_phase("rst_n released, hresetn held");
      repeat (RELEASE_GAP_HCLK) @(posedge hclk);
      #1;
      hresetn = 1'b1;
      set_phase("hresetn released");
      read_all("right after hresetn release");
    end
    resets_done++;

    wait_status_valid();
    read_all("after STATUS.VALID");
  endtask

  // ===========================================================================
  // Warm start: engine running
  // ===========================================================================

  task automatic start_engine();
    set_phase("acquisition started");
    write_register(ADDR_PASS_RANGE, {6'd0, 10'd1, 6'd0, 10'd0});
    write_register(ADDR_ACQ_CONFIG, {20'd0, 4'd1, 4'd1, 1'b0, 3'd1});
    write_register(ADDR_CTRL, 32'h1);
    wait_state(STATE_SWEEP);
    repeat (20) @(posedge hclk);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    #0;
    if (start_kind != "cold" && start_kind != "warm") begin
      fail("run", $sformatf("unknown +start=%s", start_kind));
      finish_run();
    end
    if (release_order != "core_first" && release_order != "bus_first") begin
      fail("run", $sformatf("unknown +order=%s", release_order));
      finish_run();
    end
    $display("four-state reset check: start %s, release %s, clk %0.2f ns, hclk %0.2f ns",
             start_kind, release_order, clk_period_ns, hclk_period_ns);

    apply_resets(1'b1);

    if (start_kind == "warm") begin
      start_engine();
      apply_resets(1'b0);
    end

    set_phase("running after reset");
    repeat (SETTLE_HCLK) @(posedge hclk);
    read_all("at the end");
    finish_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail("run", $sformatf("run limit of %0.0f ns reached", RUN_LIMIT_NS));
    finish_run();
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  // A run that sampled nothing, or missed a register, checked nothing
  function automatic void finish_run();
    int expected_rounds;

    expected_rounds = (start_kind == "warm") ? 5 : 3;
    if (core_samples == 0 || bus_samples == 0)
      fail("run", "no output was sampled");
    if (read_rounds < expected_rounds || reads_checked < expected_rounds * REGISTER_COUNT)
      fail("run", $sformatf("%0d read rounds and %0d checked reads, expected %0d and %0d at least",
                     read_rounds, reads_checked, expected_rounds, expected_rounds * REGISTER_COUNT));
    $display("SUMMARY start %s, release %s: %0d resets, %0d clk samples, %0d hclk samples, %0d decoder beat samples, %0d register reads checked, %0d failures (%0d on dec_llr)",
             start_kind, release_order, resets_done, core_samples, bus_samples, data_samples,
             reads_checked, failures, data_failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $error("XCHECK FAIL: %0d unknown or unchecked outputs", failures);
      $finish;
    end
  endfunction

endmodule
