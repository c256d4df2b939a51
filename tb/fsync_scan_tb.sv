// =============================================================================
// fsync_scan_tb.sv
// Scan shift check of the placed netlist
// =============================================================================

`timescale 1ns/1ps

module fsync_scan_tb;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam int CHAINS         = 8;
  localparam int COMPARE_SHIFTS = 256;
  localparam int SEARCH_RANGE   = 16;
  localparam int MODE_CYCLES    = 8;
  localparam int MESSAGE_LIMIT  = 5;

  string chain_path = "";
  real   period_ns  = 40.0;
  int    seed       = 1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk        = 1'b0;
  logic        hclk       = 1'b0;
  logic        rst_n      = 1'b1;
  logic        hresetn    = 1'b1;
  logic        dmd_valid  = 1'b0;
  logic [23:0] dmd_llr    = '0;
  logic        dec_fail   = 1'b0;
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        scan_en    = 1'b1;
  logic        scan_mode  = 1'b1;
  logic [7:0]  scan_in    = '0;

  wire         dec_valid;
  wire  [23:0] dec_llr;
  wire         dec_start;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         sts_lock;
  wire         sts_irq;
  wire  [7:0]  scan_out;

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

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("SCAN FAIL: %s", message);
  endfunction

  // ===========================================================================
  // Chain file
  // ===========================================================================

  int    chain_length  [CHAINS];
  int    chain_members [CHAINS];
  string chain_clock   [CHAINS];
  bit    chain_seen    [CHAINS];

  function automatic string trimmed(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    return (first > last) ? "" : text.substr(first, last);
  endfunction

  function automatic bit has_blank(string text);
    foreach (text[position])
      if (text[position] == " " || text[position] == "\t")
        return 1'b1;
    return 1'b0;
  endfunction

  // Header: chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then one flop a line
  task automatic read_chains();
    int    file;
    int    line_number;
    int    current;
    string line;
    string text;
    int    index;
    int    length;
    string clock;
    string pin_in;
    string pin_out;

    foreach (chain_seen[chain]) begin
      chain_seen[chain]    = 1'b0;
      chain_length[chain]  = 0;
      chain_members[chain] = 0;
    end
    if (chain_path == "") begin
      fail("no chain file given (+chains=PATH)");
      return;
    end
    file = $fopen(chain_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open chain file %s", chain_path));
      return;
    end

    line_number = 0;
    current = -1;
    while ($fgets(line, file) > 0) begin
      line_number++;
      text = trimmed(line);
      if (text == "" || text[0] == "#")
        continue;
      if (text.len() > 6 && text.substr(0, 5) == "chain ") begin
        if ($sscanf(text, "chain %d %s %d %s %s", index, clock, length, pin_in, pin_out) != 5) begin
          fail($sformatf("%s:%0d: unreadable header '%s'", chain_path, line_number, text));
          current = -1;
          continue;
        end
        if (index < 0 || index >= CHAINS) begin
          fail($sformatf("%s:%0d: chain index %0d out of range", chain_path, line_number, index));
          current = -1;
          continue;
        end
        if (chain_seen[index])
          fail($sformatf("%s:%0d: chain %0d given twice", chain_path, line_number, index));
        if (pin_in != $sformatf("scan_in[%0d]", index) || pin_out != $sformatf("scan_out[%0d]", index))
          fail($sformatf("%s:%0d: chain %0d runs from %s to %s", chain_path, line_number, index, pin_in, pin_out));
        if (clock != "clk" && clock != "hclk")
          fail($sformatf("%s:%0d: chain %0d on unknown clock %s", chain_path, line_number, index, clock));
        if (length <= 0)
          fail($sformatf("%s:%0d: chain %0d has length %0d", chain_path, line_number, index, length));
        chain_seen[index]   = 1'b1;
        chain_length[index] = length;
        chain_clock[index]  = clock;
        current = index;
      end else if (current < 0 || has_blank(text)) begin
        fail($sformatf("%s:%0d: unparsed line '%s'", chain_path, line_number, text));
      end else begin
        chain_members[current]++;
      end
    end
    $fclose(file);

    foreach (chain_seen[chain]) begin
      if (!chain_seen[chain])
        fail($sformatf("chain %0d is missing from %s", chain, chain_path));
      else if (chain_members[chain] != chain_length[chain])
        fail($sformatf("chain %0d: header gives %0d flops, %0d are listed", chain, chain_length[chain],
                       chain_members[chain]));
    end
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Rising edge at the start of a cycle, falling edge at its middle. scan_in
  // changes after the falling edge and scan_out is read before the next
  // rising edge, so a falling-edge flop at the head of a chain counts as one
  // stage, as a rising-edge flop does.
  bit shifted_in  [CHAINS][$];
  bit shifted_out [CHAINS][$];
  bit known_out   [CHAINS][$];

  task automatic shift(int cycles);
    logic [7:0] bits;
    logic [7:0] sampled;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk  = 1'b1;
      hclk = 1'b1;
      #(period_ns / 2.0);
      clk  = 1'b0;
      hclk = 1'b0;
      #(period_ns / 8.0);
      bits = 8'($urandom);
      scan_in = bits;
      #(period_ns / 4.0);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain].push_back(bits[chain]);
        shifted_out[chain].push_back(sampled[chain] === 1'b1);
        known_out[chain].push_back(!$isunknown(sampled[chain]));
      end
      #(period_ns / 8.0);
    end
  endtask

  // Bit m out equals bit m - delay in
  function automatic int mismatches(int chain, int delay, int first, int last);
    int count;
    count = 0;
    for (int cycle = first; cycle <= last; cycle++)
      if (!known_out[chain][cycle] || shifted_out[chain][cycle] != shifted_in[chain][cycle - delay])
        count++;
    return count;
  endfunction

  task automatic check_chain(int chain, int cycles);
    int length;
    int last;
    int wrong;
    int unknown;
    int matched;

    length = chain_length[chain];
    last = cycles - 1;
    wrong = mismatches(chain, length, length, last);
    if (wrong == 0) begin
      $display("chain %0d (%s): %0d flops, pattern out after exactly %0d shifts, %0d bits compared",
               chain, chain_clock[chain], length, length, cycles - length);
      return;
    end

    unknown = 0;
    for (int cycle = length; cycle <= last; cycle++)
      if (!known_out[chain][cycle])
        unknown++;
    matched = -1;
    for (int delay = length - SEARCH_RANGE; delay <= length + SEARCH_RANGE; delay++)
      if (delay > 0 && delay != length && last - (length + SEARCH_RANGE) >= COMPARE_SHIFTS / 2
          && mismatches(chain, delay, length + SEARCH_RANGE, last) == 0)
        matched = delay;
    if (matched > 0)
      fail($sformatf("chain %0d: the chain file gives %0d flops, the pattern comes out after %0d shifts",
                     chain, length, matched));
    else
      fail($sformatf("chain %0d: %0d of %0d bits wrong after %0d shifts (%0d unknown), no delay within %0d fits",
                     chain, wrong, cycles - length, length, unknown, SEARCH_RANGE));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int longest;
    int cycles;
    logic [7:0] sampled;

    void'($value$plusargs("chains=%s", chain_path));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    read_chains();
    if (failures > 0)
      finish_run();

    // Shift mode with both resets inactive: the reset synchronizers pass
    // their pins straight through in scan mode
    longest = 0;
    foreach (chain_length[chain])
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    cycles = longest + SEARCH_RANGE + COMPARE_SHIFTS;
    $display("shift: %0d cycles at %0.1f ns, longest chain %0d flops", cycles, period_ns, longest);
    #(period_ns / 2.0);
    shift(cycles);
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain, cycles);

    // Functional mode gate on every scan output
    scan_mode = 1'b0;
    for (int cycle = 0; cycle < MODE_CYCLES; cycle++) begin
      #(period_ns / 8.0);
      sampled = scan_out;
      if (sampled !== 8'h00) begin
        fail($sformatf("scan_out is %b with scan_mode low", sampled));
        break;
      end
      shift(1);
    end
    if (failures == 0)
      $display("scan_mode low: scan_out held at 0 for %0d cycles", MODE_CYCLES);
    finish_run();
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  function automatic void finish_run();
    $display("SUMMARY %0d chains from %s, %0d failures", CHAINS, chain_path, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d failures", failures);
    end
    $finish;
  endfunction

endmodule
