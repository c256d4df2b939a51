// =============================================================================
// fsync_tb.sv
// Self-checking top-level testbench of the synchronizer
// =============================================================================

`timescale 1ns/1ps

module fsync_tb;

  import fsync_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real   clk_period_ns  = 10.0;
  real   hclk_period_ns = 20.07;
  real   drive_skew_ns  = 1.0;
  int    seed           = 1;
  string test_name      = "workload";

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

  // ===========================================================================
  // Design pins
  // ===========================================================================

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
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         sts_lock;
  wire         sts_irq;
  wire  [7:0]  scan_out;

  // Sequence steps write the next_ values; the pin process applies them.
  // The simulator schedules the design's logic only on writes that module
  // processes make, so no class method drives a design input itself.
  logic        next_rst_n        = 1'b1;
  logic        next_hresetn      = 1'b1;
  logic        next_dec_fail     = 1'b0;
  logic        next_hsel         = 1'b0;
  logic [11:0] next_haddr        = '0;
  logic [1:0]  next_htrans       = TRANS_IDLE;
  logic        next_hwrite       = 1'b0;
  logic [2:0]  next_hsize        = SIZE_WORD;
  logic [31:0] next_hwdata       = '0;
  bit          next_other_active = 1'b0;
  bit          next_other_ready  = 1'b1;
  bit          other_active      = 1'b0;
  bit          other_ready       = 1'b1;
  event        pins_changed;

  // ===========================================================================
  // Verdict and watchdog
  // ===========================================================================

  localparam int ERROR_LIMIT = 20;

  int     errors          = 0;
  int     decoder_errors;
  int     decoder_outputs;
  int     decoder_starts;
  int     decoder_required;
  int     decoder_align_changes;
  logic [1:0] decoder_align;
  longint decoder_last_start_ps;
  longint clk_cycles      = 0;
  longint watchdog_cycles = 0;
  string  phase_name      = "start";

  // ===========================================================================
  // Case files
  // ===========================================================================

  int          expect_values [string];
  string       case_name = "";
  logic [23:0] stream_main   [0:BEATS-1];
  logic [23:0] stream_clean  [0:BEATS-1];
  logic [23:0] reference     [0:BEATS-1];
  int          scores        [int];

  // ===========================================================================
  // Demodulator stream
  // ===========================================================================

  // Quiet cycles after rst_n release, so that the first beat lands after the
  // reset synchronizer whatever its depth.
  localparam int QUIET_CYCLES = 8;

  int     stream_pointer = 0;
  bit     stream_enable  = 1'b0;
  bit     stream_hold    = 1'b0;
  bit     stream_variant = 1'b0;
  bit     stream_junk    = 1'b0;
  int     gap_percent    = 0;
  int     stream_quiet   = QUIET_CYCLES;
  longint beats_sent     = 0;

  // dec_fail timed to a beat: armed at lock, it goes with the last beat of a
  // snapshot that would start at the next counter-0 beat
  localparam int SNAPSHOT_BEATS = 2 * BEATS;

  bit     hold_in_confirm = 1'b0;
  bit     arm_on_lock     = 1'b0;
  bit     timed_fail_arm  = 1'b0;
  bit     timed_fail_on   = 1'b0;
  bit     timed_fail_done = 1'b0;
  longint timed_fail_beat = -1;

  // ===========================================================================
  // Decoder port
  // ===========================================================================

  logic [3:0]  align_allowed    = 4'b0001;
  logic [12:0] lock_offset      = '0;
  logic        lock_required    = 1'b0;
  logic        reference_enable = 1'b0;
  event        reference_changed;

  // Copies that the checker reads, written by module processes
  logic [3:0]  checker_align_allowed    = 4'b0001;
  logic [12:0] checker_lock_offset      = '0;
  logic        checker_lock_required    = 1'b0;
  logic        checker_reference_enable = 1'b0;
  logic [23:0] checker_reference [0:BEATS-1];

  // Time of the last action that may end a lock; dec_start is judged after it
  longint lock_drop_ps = 0;

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  typedef struct {
    bit          ours;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          waits;
  } bus_item_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          legal;
    bit          aborted;
    realtime     done_at;
  } bus_result_t;

  bus_item_t   bus_items[$];
  bus_result_t bus_results[$];
  bit          ours_in_data  = 1'b0;
  bit          bus_hold_ok   = 1'b0;
  bit          bus_abort_ok  = 1'b0;
  realtime     bus_edge_time = -1.0;
  event        bus_data_phase;
  event        bus_completed;

  // Request flag of the bus process
  bit bus_busy = 1'b0;

  // ===========================================================================
  // Register access and shadows
  // ===========================================================================

  int          candidates      = 16;
  int          passes          = 511;
  logic [31:0] shadow_irq_enable = '0;

  // Reset windows
  realtime rst_fall_ns = 0.0;
  realtime rst_rise_ns = 0.0;
  bit      sts_lock_low_required = 1'b0;
  bit      sts_irq_low_required  = 1'b0;

  // ===========================================================================
  // Status view
  // ===========================================================================

  typedef struct {
    int      state;
    bit      locked;
    bit      valid;
    int      snapshot;
    int      tries;
    int      iterations;
    int      edges;
    int      pass;
    realtime time_ns;
    logic [31:0] word;
  } status_t;

  status_t st;

  // Start of the sweep the status shows, and whether its first pass was seen
  bit      sweep_state_before    = 1'b0;
  int      sweep_snapshot_before = 0;
  realtime sweep_entered_ns      = 0.0;
  bit      sweep_settled         = 1'b0;
  bit      sweep_was_settled     = 1'b0;

  // Configuration the engine runs with, and when the status may show it
  int      run_first      = 0;
  int      run_last       = 0;
  int      run_snapshots  = 1;
  int      run_iterations = 8;
  int      run_tries      = 2;
  bit      run_known      = 1'b0;
  realtime run_from_ns    = 0.0;

  // sts_lock and sts_irq are compared within a few hclk cycles of a read
  logic [2:0] sts_lock_seen = '0;
  logic [2:0] sts_irq_seen  = '0;
  bit   lock_check_pending = 1'b0;
  bit   lock_check_value   = 1'b0;
  int   lock_check_left    = 0;
  bit   irq_check_pending  = 1'b0;
  bit   irq_check_value    = 1'b0;
  int   irq_check_left     = 0;
  bit   monitors_on        = 1'b0;
  bit   pin_checks_on      = 1'b1;

  // ===========================================================================
  // Events
  // ===========================================================================

  logic [2:0] events_forbidden = '0;

  // ===========================================================================
  // Acquisition of a case
  // ===========================================================================

  typedef struct {
    bit      locked;
    bit      failed;
    bit      first_seen;
    int      iterations_max;
    int      tries_max;
    int      loads;
    realtime sweep_begin [4];
    realtime sweep_end   [4];
    realtime pass_seen   [4][0:1023];
  } track_t;

  track_t track;

  // dec_fail pulses: one in each state of the mask, in the last snapshot
  logic [7:0] fail_states      = '0;
  logic [7:0] fail_states_done = '0;

  status_t previous_status;

  int pass_cycles_read = 0;
  int poll_gap         = 16;
  int stop_at_state    = -1;

  // ===========================================================================
  // Scores and reset trials
  // ===========================================================================

  // sts_irq pulses while IRQ_STATUS is cleared at every second hclk cycle
  bit irq_watch       = 1'b0;
  int irq_run         = 0;
  int irq_pulses      = 0;
  int irq_run_longest = 0;

  int last_probe_offset = 0;
  bit probe_in_sweep    = 1'b0;
  int score_memory [int];
  bit stop_polling      = 1'b0;
  int handshake_cycles  = 0;
  int started_trials    = 0;
  int discarded_trials  = 0;

  // ===========================================================================
  // Sequence steps
  // ===========================================================================

  // Static methods, so that each step is compiled once and not at every call
  class Bench;

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    static task finish_run();
      int total;
      total = errors + decoder_errors;
      $display("SUMMARY test %s: %0d clk cycles, %0.1f ns, %0d mismatches, %0d decoder beats checked, %0d codeword starts, %0d alignment changes",
               test_name, clk_cycles, $realtime, total, decoder_outputs, decoder_starts, decoder_align_changes);
      if (total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d mismatches in test %s", total, test_name);
      $finish;
    endtask

    static function void fail(string message);
      errors++;
      $display("MISMATCH at %0.1f ns (%s): %s", $realtime, phase_name, message);
    endfunction

    static function void note(string message);
      $display("NOTE %0.1f ns: %s", $realtime, message);
    endfunction

    static task set_phase(string name);
      phase_name = name;
      $display("PHASE %0.1f ns: %s", $realtime, name);
    endtask

    // Waits that the sequences use
    static task wait_clk(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    static task wait_hclk(int cycles);
      repeat (cycles) @(posedge hclk);
    endtask

    // Status and command crossings: generous upper bound on their age
    static function real crossing_ns();
      return 40.0 * hclk_period_ns + 40.0 * clk_period_ns;
    endfunction


    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    // One text line at a time, through $fscanf alone
    static task read_lines(string path, output string lines[$], output bit found);
      int    fd;
      int    count;
      byte   character;
      string line;
      lines.delete();
      found = 1'b0;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      found = 1'b1;
      line = "";
      forever begin
        count = $fscanf(fd, "%c", character);
        if (count != 1 || character == 8'h0A) begin
          if (line.len() > 0 && line[line.len()-1] == 8'h0D)
            line = line.substr(0, line.len() - 2);
          if (line.len() > 0)
            lines.push_back(line);
          line = "";
          if (count != 1)
            break;
        end else begin
          line = {line, string'(character)};
        end
      end
      $fclose(fd);
    endtask

    static task read_expect(string name);
      string lines[$];
      string key;
      int    value;
      bit    found;
      expect_values.delete();
      scores.delete();
      read_lines({"tests/cases/", name, "/expect.txt"}, lines, found);
      foreach (lines[i]) begin
        if (lines[i].len() >= 2 && lines[i].substr(0, 1) == "//")
          continue;
        if ($sscanf(lines[i], "%s = %d", key, value) != 2) begin
          fail($sformatf("unparsed line in %s/expect.txt: '%s'", name, lines[i]));
          continue;
        end
        expect_values[key] = value;
        if (key.len() > 6 && key.substr(0, 5) == "score_")
          scores[key.substr(6, key.len() - 1).atoi()] = value;
      end
    endtask

    static function int expected(string key);
      if (!expect_values.exists(key)) begin
        fail($sformatf("key %s missing from %s/expect.txt", key, case_name));
        return 0;
      end
      return expect_values[key];
    endfunction

    // which: 0 stream_main, 1 stream_clean, 2 reference
    static task read_hex(string path, int which);
      string       lines[$];
      bit          found;
      int          count;
      logic [23:0] value;
      read_lines(path, lines, found);
      if (!found)
        return;
      count = 0;
      foreach (lines[i]) begin
        if (lines[i].len() >= 2 && lines[i].substr(0, 1) == "//")
          continue;
        if (lines[i].len() != 6 || $sscanf(lines[i], "%h", value) != 1) begin
          fail($sformatf("unparsed line %0d in %s: '%s'", i + 1, path, lines[i]));
          continue;
        end
        if (count < BEATS) begin
          case (which)
            0:       stream_main[count]  = value;
            1:       stream_clean[count] = value;
            default: reference[count]    = value;
          endcase
        end
        count++;
      end
      if (count != BEATS)
        fail($sformatf("%s holds %0d beats, not %0d", path, count, BEATS));
      if (which == 2)
        -> reference_changed;
    endtask


    // -------------------------------------------------------------------------
    // Demodulator stream and decoder port
    // -------------------------------------------------------------------------

    static task wait_beats(int count);
      longint target;
      target = beats_sent + count;
      while (beats_sent < target)
        @(posedge clk);
    endtask

    static function void lock_dropped();
      lock_required    = 1'b0;
      reference_enable = 1'b0;
      lock_drop_ps     = longint'($realtime * 1000.0);
    endfunction

    static task pulse_dec_fail();
      @(posedge clk);
      #(drive_skew_ns);
      next_dec_fail = 1'b1;
      apply_pins();
      @(posedge clk);
      #(drive_skew_ns);
      next_dec_fail = 1'b0;
      apply_pins();
    endtask


    // -------------------------------------------------------------------------
    // Pins and AHB-Lite master
    // -------------------------------------------------------------------------

    // The pin process copies the next_ values onto the design's inputs
    static task apply_pins();
      -> pins_changed;
    endtask

    // Bench outputs change a skew after the clock edge, never on it, so that
    // no simulator can order them ahead of the design's registers
    static task hclk_edge();
      @(posedge hclk);
      #(drive_skew_ns);
      bus_edge_time = $realtime;
    endtask

    static task drive_address(bus_item_t item);
      next_hsel   = item.ours;
      next_htrans = item.trans;
      next_haddr  = item.addr;
      next_hwrite = item.write;
      next_hsize  = item.size;
      apply_pins();
    endtask

    static task drive_idle();
      next_hsel   = 1'b0;
      next_htrans = TRANS_IDLE;
      next_haddr  = 12'($urandom);
      next_hwrite = 1'($urandom);
      next_hsize  = SIZE_WORD;
      apply_pins();
    endtask

    // Runs bus_items as one pipelined sequence into bus_results
    static task bus_run();
      if (bus_items.size() == 0) begin
        bus_results.delete();
        return;
      end
      bus_busy = 1'b1;
      wait (!bus_busy);
    endtask

    // The bus process's work: address and data phases cycle by cycle, with
    // the other slave's wait states on the shared HREADY
    static task bus_serve();
      int          count;
      int          next;
      int          address_item;
      int          data_item;
      int          other_left;
      int          waits;
      bit          error_first;
      bit          broken;
      bit          ready;
      bit          response;
      logic [31:0] rdata;

      count = bus_items.size();
      bus_results.delete();
      for (int i = 0; i < count; i++)
        bus_results.push_back('{rdata: '0, error: 1'b0, waits: 0, legal: 1'b1, aborted: 1'b1, done_at: 0.0});
      if (count == 0)
        return;

      if ($realtime != bus_edge_time)
        hclk_edge();
      if (!next_hresetn) begin
        drive_idle();
        return;
      end

      drive_address(bus_items[0]);
      address_item = 0;
      next         = 1;
      data_item    = -1;
      other_left   = 0;
      waits        = 0;
      error_first  = 1'b0;
      broken       = 1'b0;

      forever begin
        @(negedge hclk);
        ready    = ahb_hready;
        response = ahb_hresp;
        rdata    = ahb_hrdata;
        hclk_edge();
        if (!hresetn)
          break;

        // Response of our slave, cycle by cycle
        if (data_item >= 0 && bus_items[data_item].ours) begin
          if (ready !== 1'b1 && ready !== 1'b0)
            broken = 1'b1;
          if (!ready) begin
            if (response === 1'b1) begin
              if (error_first)
                broken = 1'b1;
              error_first = 1'b1;
            end else if (response === 1'b0) begin
              if (error_first)
                broken = 1'b1;
              waits++;
            end else begin
              broken = 1'b1;
            end
          end
        end

        if (ready) begin
          if (data_item >= 0) begin
            bus_results[data_item].aborted = 1'b0;
            bus_results[data_item].done_at = $realtime;
            -> bus_completed;
            if (bus_items[data_item].ours) begin
              bus_results[data_item].rdata = rdata;
              bus_results[data_item].error = response;
              bus_results[data_item].waits = waits;
              bus_results[data_item].legal = !broken && (response === 1'b1 ? error_first : (response === 1'b0 && !error_first));
              check_waits(bus_items[data_item], waits);
            end
          end
          data_item   = address_item;
          waits       = 0;
          error_first = 1'b0;
          broken      = 1'b0;
          if (data_item >= 0) begin
            -> bus_data_phase;
            next_hwdata  = bus_items[data_item].write ? bus_items[data_item].wdata : $urandom;
            ours_in_data = bus_items[data_item].ours;
            if (!bus_items[data_item].ours && bus_items[data_item].trans[1]) begin
              other_left        = bus_items[data_item].waits;
              next_other_active = 1'b1;
              next_other_ready  = (other_left == 0);
            end else begin
              next_other_active = 1'b0;
            end
          end else begin
            ours_in_data      = 1'b0;
            next_other_active = 1'b0;
          end
          if (next < count) begin
            drive_address(bus_items[next]);
            address_item = next;
            next++;
          end else begin
            drive_idle();
            address_item = -1;
          end
          if (data_item < 0 && address_item < 0)
            break;
        end else if (next_other_active && other_left > 0) begin
          other_left--;
          next_other_ready = (other_left == 0);
          apply_pins();
        end
      end

      if (!hresetn) begin
        ours_in_data      = 1'b0;
        next_other_active = 1'b0;
        drive_idle();
      end
    endtask

    static function bus_item_t item(bit write, logic [11:0] addr, logic [31:0] wdata = '0,
                                       logic [2:0] size = SIZE_WORD, logic [1:0] trans = TRANS_NONSEQ);
      return '{ours: 1'b1, trans: trans, write: write, addr: addr, size: size, wdata: wdata, waits: 0};
    endfunction

    static function bus_item_t other_item(int waits);
      return '{ours: 1'b0, trans: TRANS_NONSEQ, write: 1'($urandom), addr: 12'($urandom), size: SIZE_WORD,
               wdata: $urandom, waits: waits};
    endfunction

    static task bus_single(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                              output bus_result_t result);
      bus_items.delete();
      bus_items.push_back(item(write, addr, wdata, size));
      bus_run();
      result = bus_results[0];
    endtask

    static function string access_name(bit write, logic [11:0] addr, logic [31:0] wdata);
      return write ? $sformatf("write %h to 0x%03h", wdata, addr) : $sformatf("read of 0x%03h", addr);
    endfunction

    // Wait states of every transfer of this slave, whether or not its caller
    // checks the response. A write takes exactly one and a read none, except in
    // the first cycle after hresetn, where a transfer is held until the
    // synchronized reset releases (bus_hold_ok).
    static function void check_waits(bus_item_t item, int waits);
      int    expected_waits;
      string bound;
      expected_waits = (item.write && item.trans[1]) ? 1 : 0;
      bound = $sformatf("%0d", expected_waits);
      if (bus_hold_ok)
        bound = {bound, " or more"};
      if (waits < expected_waits || (waits > expected_waits && !bus_hold_ok))
        fail($sformatf("%s: %0d wait states, expected %s", access_name(item.write, item.addr, item.wdata),
                       waits, bound));
    endfunction

    static function void check_response(bus_result_t result, bit write, logic [11:0] addr, logic [31:0] wdata,
                                           bit error_expected);
      if (result.aborted) begin
        if (!bus_abort_ok)
          fail($sformatf("%s cut off by hresetn", access_name(write, addr, wdata)));
        return;
      end
      if (!result.legal)
        fail($sformatf("%s: response is not a legal OKAY or two-cycle ERROR", access_name(write, addr, wdata)));
      else if (result.error != error_expected)
        fail($sformatf("%s: %s response, expected %s", access_name(write, addr, wdata),
                       result.error ? "ERROR" : "OKAY", error_expected ? "ERROR" : "OKAY"));
    endfunction


    // -------------------------------------------------------------------------
    // Register access
    // -------------------------------------------------------------------------

    static task reg_read(logic [11:0] addr, output logic [31:0] data);
      bus_result_t result;
      bus_single(1'b0, addr, '0, SIZE_WORD, result);
      check_response(result, 1'b0, addr, '0, 1'b0);
      data = result.rdata;
    endtask

    static task reg_write(logic [11:0] addr, logic [31:0] data);
      bus_result_t result;
      bus_single(1'b1, addr, data, SIZE_WORD, result);
      check_response(result, 1'b1, addr, data, 1'b0);
      if (addr == ADDR_IRQ_ENABLE && !result.aborted && !result.error)
        shadow_irq_enable = data & 32'h7;
    endtask

    static task reg_write_error(logic [11:0] addr, logic [31:0] data, logic [2:0] size = SIZE_WORD);
      bus_result_t result;
      bus_single(1'b1, addr, data, size, result);
      check_response(result, 1'b1, addr, data, 1'b1);
    endtask

    static task reg_read_error(logic [11:0] addr, logic [2:0] size = SIZE_WORD);
      bus_result_t result;
      bus_single(1'b0, addr, '0, size, result);
      check_response(result, 1'b0, addr, '0, 1'b1);
    endtask

    static task reg_expect(logic [11:0] addr, logic [31:0] value, string what, logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: 0x%03h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
    endtask

    static function logic [31:0] pass_range_word(int first, int last);
      return (32'(last) << 16) | 32'(first);
    endfunction

    static function logic [31:0] acq_config_word(int snapshots, int iterations, int tries);
      return (32'(tries) << 8) | (32'(iterations) << 4) | 32'(snapshots);
    endfunction


    // -------------------------------------------------------------------------
    // Status view
    // -------------------------------------------------------------------------

    static function void check_pin_lock(bit value);
      if (!pin_checks_on)
        return;
      if (sts_lock_seen[0] === value || sts_lock_seen[1] === value)
        return;
      lock_check_pending = 1'b1;
      lock_check_value   = value;
      lock_check_left    = 3;
    endfunction

    static function void check_pin_irq(bit value);
      if (!pin_checks_on)
        return;
      if (sts_irq_seen[0] === value || sts_irq_seen[1] === value)
        return;
      irq_check_pending = 1'b1;
      irq_check_value   = value;
      irq_check_left    = 3;
    endfunction

    static function status_t decode_status(logic [31:0] word);
      status_t value;
      value.word       = word;
      value.state      = int'(word[2:0]);
      value.locked     = word[3];
      value.valid      = word[4];
      value.snapshot   = int'(word[6:5]);
      value.tries      = int'(word[11:8]);
      value.iterations = int'(word[15:12]);
      value.edges       = int'(word[17:16]);
      value.pass       = int'(word[31:22]);
      value.time_ns    = $realtime;
      return value;
    endfunction

    static task status_read();
      logic [31:0] word;
      reg_read(ADDR_STATUS, word);
      st = decode_status(word);
      check_pin_lock(st.locked);
      if (^word === 1'bx)
        fail($sformatf("STATUS reads %h", word));
      if ((word & 32'h003C_0080) != 0)
        fail($sformatf("STATUS %h has unused bits set", word));
      if (st.state > STATE_LOCKED)
        fail($sformatf("STATUS.STATE %0d", st.state));
      if (st.locked != (st.state == STATE_LOCKED))
        fail($sformatf("STATUS.LOCKED %b with STATE %s", st.locked, state_name(st.state)));
      if (!st.valid && (st.state != STATE_IDLE || st.locked))
        fail($sformatf("STATUS %h: state shown without VALID", word));
      // PASS may still show the previous sweep's last pass during the preload
      sweep_was_settled = sweep_settled;
      if (st.state == STATE_SWEEP) begin
        if (!(sweep_state_before && st.snapshot == sweep_snapshot_before)) begin
          sweep_entered_ns  = $realtime;
          sweep_settled     = 1'b0;
          sweep_was_settled = 1'b0;
        end
        if (run_known && st.pass == run_first)
          sweep_settled = 1'b1;
      end
      sweep_state_before    = st.valid && st.state == STATE_SWEEP;
      sweep_snapshot_before = st.snapshot;

      if (st.valid && run_known && $realtime > run_from_ns) begin
        if (st.state inside {STATE_CAPTURE, STATE_SWEEP} && st.snapshot >= run_snapshots)
          fail($sformatf("STATUS.SNAPSHOT %0d with SNAPSHOTS %0d", st.snapshot, run_snapshots));
        if (st.state == STATE_SWEEP && (st.pass < run_first || st.pass > run_last)
            && (sweep_settled || $realtime > sweep_entered_ns + crossing_ns() + 64.0 * clk_period_ns))
          fail($sformatf("STATUS.PASS %0d outside %0d..%0d during SWEEP", st.pass, run_first, run_last));
        // The counts of the last try stay shown until the next try runs
        if (st.state inside {STATE_LOAD, STATE_CONFIRM, STATE_LOCKED} && st.tries > run_tries)
          fail($sformatf("STATUS.TRIES %0d with CONFIRM_TRIES %0d", st.tries, run_tries));
        if (st.state inside {STATE_CONFIRM, STATE_LOCKED} && st.iterations > run_iterations)
          fail($sformatf("STATUS.ITERATIONS %0d with CONFIRM_ITERATIONS %0d", st.iterations, run_iterations));
        if (st.edges > 1)
          fail($sformatf("STATUS.EDGE %0d", st.edges));
      end
      check_early_start();
    endtask

    // A status word is at most crossing_ns() old, so a state other than LOCKED
    // read at time T rules out a lock before T - crossing_ns(), back to the last
    // action that could end one.
    static function void check_early_start();
      longint limit_ps;
      if (!st.valid || st.state == STATE_LOCKED)
        return;
      limit_ps = longint'((st.time_ns - crossing_ns()) * 1000.0);
      if (decoder_last_start_ps > lock_drop_ps + longint'(crossing_ns() * 1000.0) && decoder_last_start_ps < limit_ps) begin
        fail($sformatf("dec_start at %0.1f ns while STATUS shows %s at %0.1f ns", real'(decoder_last_start_ps) / 1000.0,
                       state_name(st.state), st.time_ns));
        lock_drop_ps = decoder_last_start_ps;
      end
    endfunction

    static task wait_status_valid(int limit = 400);
      for (int i = 0; i < limit; i++) begin
        status_read();
        if (st.valid)
          return;
      end
      fail("STATUS.VALID never set");
    endtask


    // -------------------------------------------------------------------------
    // Events
    // -------------------------------------------------------------------------

    static task irq_read(output logic [2:0] events);
      logic [31:0] word;
      reg_read(ADDR_IRQ_STATUS, word);
      events = word[2:0];
      if (word[31:3] != 0)
        fail($sformatf("IRQ_STATUS %h has unused bits set", word));
      if ((events & events_forbidden) != 0)
        fail($sformatf("IRQ_STATUS %b holds an unexpected event (forbidden %b)", events, events_forbidden));
      check_pin_irq(|(events & shadow_irq_enable[2:0]));
    endtask

    static task irq_clear(logic [2:0] mask = 3'b111);
      logic [2:0] events;
      reg_write(ADDR_IRQ_STATUS, {29'd0, mask});
      irq_read(events);
      if ((events & mask) != 0)
        fail($sformatf("IRQ_STATUS %b after writing %b to clear", events, mask));
    endtask

    // Waits until the event is pending; status reads in between keep the view
    static task wait_event(logic [2:0] event_bit, int limit_reads = 400);
      logic [2:0] events;
      events_forbidden &= ~event_bit;
      for (int i = 0; i < limit_reads; i++) begin
        irq_read(events);
        if ((events & event_bit) != 0)
          return;
        status_read();
      end
      fail($sformatf("event %b never raised", event_bit));
    endtask


    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    static task wait_command_done(int limit = 200);
      logic [31:0] word;
      for (int i = 0; i < limit; i++) begin
        reg_read(ADDR_CTRL, word);
        if ((word & ~32'h100) != 0)
          fail($sformatf("CTRL reads %h", word));
        if (!word[8])
          return;
      end
      fail("CTRL.CMD_BUSY never cleared");
    endtask

    static task command(logic [31:0] code);
      reg_write(ADDR_CTRL, code);
      wait_command_done();
    endtask

    // START with the configuration already programmed
    static task start_engine(int first, int last, int snapshots, int iterations, int tries);
      if (st.locked || lock_required)
        lock_dropped();
      command(COMMAND_START);
      run_first      = first;
      run_last       = last;
      run_snapshots  = snapshots;
      run_iterations = iterations;
      run_tries      = tries;
      run_known      = 1'b1;
      run_from_ns    = $realtime + crossing_ns();
    endtask

    static task wait_state(int state, int limit_reads = 100000);
      for (int i = 0; i < limit_reads; i++) begin
        if (i > 0 && poll_gap > 0)
          wait_hclk(poll_gap);
        status_read();
        if (st.valid && st.state == state)
          return;
      end
      fail($sformatf("STATUS.STATE never reached %s", state_name(state)));
    endtask


    // -------------------------------------------------------------------------
    // Acquisition of a case
    // -------------------------------------------------------------------------

    static task load_case(string name);
      int variants;
      case_name = name;
      read_expect(name);
      variants = expected("variants");
      if (expected("candidates") != candidates)
        fail($sformatf("case %s was made for K = %0d, ID gives %0d", name, expected("candidates"), candidates));
      if (variants == 2) begin
        read_hex({"tests/cases/", name, "/stream_bad.hex"}, 0);
        read_hex({"tests/cases/", name, "/stream_clean.hex"}, 1);
        if (expected("lock") == 1)
          read_hex({"tests/cases/", name, "/decoder_clean.hex"}, 2);
      end else begin
        read_hex({"tests/cases/", name, "/stream.hex"}, 0);
        if (expected("lock") == 1)
          read_hex({"tests/cases/", name, "/decoder.hex"}, 2);
      end
      stream_variant = 1'b0;
    endtask

    static task configure_case();
      logic [31:0] range_word;
      logic [31:0] config_word;
      range_word  = pass_range_word(expected("pass_first"), expected("pass_last"));
      config_word = acq_config_word(expected("snapshots"), expected("confirm_iterations"), expected("confirm_tries"));
      reg_write(ADDR_PASS_RANGE, range_word);
      reg_write(ADDR_ACQ_CONFIG, config_word);
      reg_expect(ADDR_PASS_RANGE, range_word, "PASS_RANGE read-back");
      reg_expect(ADDR_ACQ_CONFIG, config_word, "ACQ_CONFIG read-back");
    endtask

    static function logic [3:0] alignment_bit(int offset);
      return 4'b0001 << (offset % 4);
    endfunction

    static task start_case();
      int lock_at;
      lock_at = expected("lock_offset");
      if (expected("lock") == 1) begin
        lock_offset   = 13'(lock_at);
        align_allowed = alignment_bit(expected("best_offset")) | alignment_bit(lock_at);
      end else begin
        lock_offset   = 13'(expected("best_offset"));
        align_allowed = alignment_bit(expected("best_offset"));
      end
      gap_percent   = expected("gaps") == 1 ? expected("gap_percent") : 0;
      stream_enable = 1'b1;
      start_engine(expected("pass_first"), expected("pass_last"), expected("snapshots"),
                   expected("confirm_iterations"), expected("confirm_tries"));
    endtask

    static function void track_reset();
      track.locked          = 1'b0;
      track.failed          = 1'b0;
      track.first_seen      = 1'b0;
      track.iterations_max  = 0;
      track.tries_max       = 0;
      track.loads           = 0;
      for (int s = 0; s < 4; s++) begin
        track.sweep_begin[s] = -1.0;
        track.sweep_end[s]   = -1.0;
        for (int p = 0; p < 1024; p++)
          track.pass_seen[s][p] = -1.0;
      end
    endfunction

    // Follows the acquisition until LOCKED, or until ACQ_FAIL when the case fails
    static task follow_case(int limit_reads = 200000);
      bit         hold_protocol;
      bit         expect_lock;
      int         reads;
      logic [2:0] events;

      hold_protocol  = (expected("variants") == 2);
      expect_lock    = (expected("lock") == 1);
      events_forbidden = EVENT_UNLOCK | (expected("acq_fail") == 1 ? 3'b000 : EVENT_ACQ_FAIL)
                         | (expect_lock ? 3'b000 : EVENT_LOCK);
      track_reset();
      previous_status       = st;
      previous_status.valid = 1'b0;

      for (reads = 0; reads < limit_reads; reads++) begin
        if (poll_gap > 0)
          wait_hclk(poll_gap);
        status_read();
        if (st.valid && $realtime > run_from_ns) begin
          follow_step(hold_protocol);
          if (fail_states[st.state] && !fail_states_done[st.state]
              && (!(st.state inside {STATE_CAPTURE, STATE_SWEEP}) || st.snapshot == run_snapshots - 1)) begin
            fail_states_done[st.state] = 1'b1;
            pulse_dec_fail();
            note($sformatf("dec_fail pulsed in %s", state_name(st.state)));
          end
          if (probe_in_sweep && st.state == STATE_SWEEP && st.snapshot == 1 && sweep_settled)
            probe_during_sweep();
          if (st.state == stop_at_state)
            break;
          if (st.state == STATE_LOCKED) begin
            track.locked = 1'b1;
            if (!expect_lock)
              fail("the case locked; expected ACQ_FAIL");
            break;
          end
        end
        if (reads % 16 == 15) begin
          irq_read(events);
          if (!expect_lock && (events & EVENT_ACQ_FAIL) != 0) begin
            track.failed = 1'b1;
            break;
          end
        end
      end
      if (reads >= limit_reads)
        fail($sformatf("case %s: no outcome after %0d status reads", case_name, limit_reads));

      // The lock came while the stream was held, so the next counter-0 beat
      // is the first one after the lock
      if (arm_on_lock && track.locked) begin
        if (!stream_hold)
          fail("stream not held when the lock was seen");
        timed_fail_done = 1'b0;
        timed_fail_beat = -1;
        timed_fail_arm  = 1'b1;
      end
      stream_hold = 1'b0;
    endtask

    static task follow_step(bit hold_protocol);
      // Retry protocol: switch variant only while the stream is held
      if (hold_protocol) begin
        if (stream_hold && st.tries >= 1 && !stream_variant) begin
          stream_variant = 1'b1;
          note("switched to the clean variant");
        end
        stream_hold = (st.state == STATE_SWEEP || st.state == STATE_CONFIRM);
      end else if (hold_in_confirm) begin
        stream_hold = (st.state == STATE_CONFIRM) || (stream_hold && st.state == STATE_LOCKED);
      end

      if (st.iterations > track.iterations_max)
        track.iterations_max = st.iterations;
      if (st.tries > track.tries_max)
        track.tries_max = st.tries;

      // Sweep timing and pass order
      if (st.state == STATE_SWEEP && st.pass == run_first)
        track.first_seen = 1'b1;
      if (st.state == STATE_SWEEP && st.snapshot < 4) begin
        if (track.sweep_begin[st.snapshot] < 0.0)
          track.sweep_begin[st.snapshot] = st.time_ns;
        if (st.pass >= run_first && st.pass <= run_last && st.pass - run_first < 1024
            && track.pass_seen[st.snapshot][st.pass - run_first] < 0.0)
          track.pass_seen[st.snapshot][st.pass - run_first] = st.time_ns;
        if (previous_status.state == STATE_SWEEP && previous_status.snapshot == st.snapshot
            && sweep_was_settled && st.pass < previous_status.pass)
          fail($sformatf("STATUS.PASS went from %0d back to %0d", previous_status.pass, st.pass));
      end
      if (previous_status.state == STATE_SWEEP && previous_status.snapshot < 4
          && (st.state != STATE_SWEEP || st.snapshot != previous_status.snapshot)
          && track.sweep_end[previous_status.snapshot] < 0.0)
        track.sweep_end[previous_status.snapshot] = st.time_ns;
      if (st.state == STATE_LOAD && previous_status.state != STATE_LOAD)
        track.loads++;

      // Legal successions; polling may skip states
      if (previous_status.valid) begin
        if (st.state == STATE_IDLE && previous_status.state != STATE_IDLE)
          fail($sformatf("STATE went from %s to IDLE without STOP", state_name(previous_status.state)));
        if (st.state == STATE_SWEEP && previous_status.state inside {STATE_LOAD, STATE_CONFIRM})
          fail($sformatf("STATE went from %s to SWEEP", state_name(previous_status.state)));
        if (st.state == STATE_CAPTURE && previous_status.state inside {STATE_LOAD, STATE_CONFIRM}
            && expected("acq_fail") != 1)
          fail($sformatf("STATE went from %s to CAPTURE without ACQ_FAIL", state_name(previous_status.state)));
        if (st.state inside {STATE_CAPTURE, STATE_SWEEP} && previous_status.state inside {STATE_CAPTURE, STATE_SWEEP}
            && st.snapshot < previous_status.snapshot)
          fail($sformatf("STATUS.SNAPSHOT went from %0d back to %0d", previous_status.snapshot, st.snapshot));
      end
      previous_status = st;
    endtask

    // Results at lock, then two codewords of decoder output
    static task check_lock(int codewords = 1);
      logic [2:0]  events;
      logic [31:0] word;
      int          required;

      reg_read(ADDR_LOCK_OFFSET, word);
      if (word !== 32'(expected("lock_offset")))
        fail($sformatf("LOCK_OFFSET %h, expected %0d", word, expected("lock_offset")));
      check_best();
      if (!track.first_seen)
        fail($sformatf("STATUS.PASS never showed PASS_FIRST %0d during the sweep", run_first));
      if (st.tries != expected("failed_tries"))
        fail($sformatf("STATUS.TRIES %0d at lock, expected %0d", st.tries, expected("failed_tries")));
      if (st.iterations != expected("iterations"))
        fail($sformatf("STATUS.ITERATIONS %0d at lock, expected %0d", st.iterations, expected("iterations")));
      if (st.edges != expected("edge"))
        fail($sformatf("STATUS.EDGE %0d at lock, expected %0d", st.edges, expected("edge")));
      if (expected("failed_tries") > 0 && track.iterations_max < expected("fail_iterations"))
        fail($sformatf("ITERATIONS of the failed try never reached %0d (max seen %0d)",
                       expected("fail_iterations"), track.iterations_max));
      if (expected("edge") == 1 && track.loads < 2)
        fail($sformatf("edge correction: %0d LOAD phases seen, expected 2", track.loads));
      check_pass_cycles();

      wait_event(EVENT_LOCK);
      irq_read(events);

      // From here every codeword start must show
      lock_required    = 1'b1;
      reference_enable = 1'b1;
      align_allowed    = alignment_bit(expected("lock_offset"));
      required = decoder_required;
      while (decoder_required < required + codewords) begin
        status_read();
        if (st.state != STATE_LOCKED)
          fail($sformatf("STATE %s while locked", state_name(st.state)));
        wait_hclk(20);
      end
    endtask

    static task check_best();
      logic [31:0] word;
      reg_read(ADDR_BEST, word);
      if (word[12:0] != 13'(expected("best_offset")) || $signed(word[31:16]) != expected("best_score") || word[15:13] != 0)
        fail($sformatf("BEST %h: offset %0d score %0d, expected offset %0d score %0d", word, word[12:0],
                       $signed(word[31:16]), expected("best_offset"), expected("best_score")));
    endtask

    static task check_pass_cycles();
      logic [31:0] word;
      reg_read(ADDR_PASS_CYCLES, word);
      pass_cycles_read = int'(word[15:0]);
      if (word[31:16] != 0 || int'(word[15:0]) != expected("pass_cycles"))
        fail($sformatf("PASS_CYCLES %h, expected %0d", word, expected("pass_cycles")));
    endtask

    // STOP from any state; UNLOCK follows when it was locked
    static task stop_engine();
      bit was_locked;
      was_locked = st.locked || lock_required;
      lock_dropped();
      events_forbidden = was_locked ? 3'b000 : 3'b000;
      command(COMMAND_STOP);
      wait_state(STATE_IDLE, 400);
      if (was_locked)
        wait_event(EVENT_UNLOCK);
      run_known = 1'b0;
    endtask

    // One case from START to its outcome; codewords of decoder stream follow
    // a lock where the run judges the stream
    static task run_case(string name, int codewords = 1, logic [2:0] enable_mask = 3'b111);
      set_phase({"case ", name});
      load_case(name);
      configure_case();
      irq_clear();
      reg_write(ADDR_IRQ_ENABLE, {29'd0, enable_mask});
      start_case();
      follow_case();
      if (track.locked)
        check_lock(codewords);
      else if (track.failed)
        check_best();
    endtask

    // ===========================================================================
    // Reset helpers
    // ===========================================================================


    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // Shortest legal reset: 4 hclk and 8 clk periods
    static function real reset_min_ns();
      real length;
      length = 4.0 * hclk_period_ns;
      if (8.0 * clk_period_ns > length)
        length = 8.0 * clk_period_ns;
      return length + 0.1;
    endfunction

    static task power_on_reset();
      #1.0;
      next_rst_n   = 1'b0;
      next_hresetn = 1'b0;
      apply_pins();
      wait_clk(20);
      #(clk_period_ns * 0.3);
      next_rst_n = 1'b1;
      apply_pins();
      hclk_edge();
      next_hresetn = 1'b1;
      apply_pins();
      hclk_edge();
      shadow_irq_enable = '0;
      monitors_on = 1'b1;
    endtask

    // ===========================================================================
    // Runs
    // ===========================================================================


    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    static task read_id();
      logic [31:0] word;
      reg_read(ADDR_ID, word);
      if (word[31:16] != 16'h4653 || word[7:0] != 8'h01)
        fail($sformatf("ID %h", word));
      candidates = int'(word[15:8]);
      if (candidates < 4 || candidates > 24)
        fail($sformatf("ID.CANDIDATES %0d outside 4..24", candidates));
      passes = pass_count(candidates);
    endtask

    // ---------------------------------------------------------------------------
    // Sustained workload: two snapshots of 16 passes with dmd_valid gaps
    // ---------------------------------------------------------------------------

    static task test_workload();
      int      last_snapshot;
      int      count;
      real     mean_cycles;
      real     sweep_cycles;
      real     slack_cycles;
      int      pass_total;

      watchdog_cycles = 600000;
      run_case("workload");
      if (!track.locked)
        return;

      // Steady state is the last snapshot's sweep
      set_phase("workload timing");
      last_snapshot = run_snapshots - 1;
      pass_total    = run_last - run_first + 1;
      count         = pass_total - 2;
      if (count < 1 || track.pass_seen[last_snapshot][1] < 0.0 || track.pass_seen[last_snapshot][pass_total - 1] < 0.0) begin
        fail("STATUS.PASS polling did not see the passes of the last sweep");
        return;
      end
      for (int p = 0; p < pass_total; p++)
        if (track.pass_seen[last_snapshot][p] < 0.0)
          fail($sformatf("pass %0d of the last sweep never shown in STATUS.PASS", run_first + p));
      mean_cycles = (track.pass_seen[last_snapshot][pass_total - 1] - track.pass_seen[last_snapshot][1])
                    / real'(count) / clk_period_ns;
      if (mean_cycles > real'(pass_cycles_read) * 1.02 + 4.0 || mean_cycles < real'(pass_cycles_read) * 0.98 - 4.0)
        fail($sformatf("passes take %0.1f cycles by STATUS polling, PASS_CYCLES reads %0d", mean_cycles, pass_cycles_read));
      if (track.sweep_begin[last_snapshot] < 0.0 || track.sweep_end[last_snapshot] < 0.0) begin
        fail("the last sweep's start or end was not seen");
      end else begin
        sweep_cycles = (track.sweep_end[last_snapshot] - track.sweep_begin[last_snapshot]) / clk_period_ns;
        slack_cycles = crossing_ns() / clk_period_ns + 16.0;
        if (sweep_cycles < real'(pass_total * pass_cycles_read) - slack_cycles
            || sweep_cycles > real'(pass_total * pass_cycles_read) + 32.0 + 256.0 + slack_cycles)
          fail($sformatf("sweep of %0d passes took %0.0f cycles by STATUS polling; PASS_CYCLES %0d", pass_total,
                         sweep_cycles, pass_cycles_read));
        $display("workload: sweep of %0d passes in %0.0f cycles, %0.1f cycles a pass by polling, PASS_CYCLES %0d",
                 pass_total, sweep_cycles, mean_cycles, pass_cycles_read);
      end
      $display("FIGURE pass_cycles %0d", pass_cycles_read);

      stop_engine();
    endtask

    // ---------------------------------------------------------------------------
    // First pass (offsets 3 and 0) and last pass only
    // ---------------------------------------------------------------------------

    static task test_first_pass();
      watchdog_cycles = 400000;
      run_case("first_pass");
      stop_engine();
      run_case("first_pass_zero");
    endtask

    static task test_last_pass();
      logic [2:0] events;
      watchdog_cycles = 400000;

      // The try fails with IRQ_STATUS cleared continuously around ACQ_FAIL
      set_phase("case last_pass");
      load_case("last_pass");
      configure_case();
      irq_clear();
      reg_write(ADDR_IRQ_ENABLE, {29'd0, EVENT_ACQ_FAIL});
      start_case();
      stop_at_state = STATE_CONFIRM;
      follow_case();
      stop_at_state = -1;
      if (st.state != STATE_CONFIRM)
        fail($sformatf("STATE %s, expected CONFIRM", state_name(st.state)));
      events_forbidden = EVENT_UNLOCK | EVENT_LOCK;
      hammer_event();
      check_best();
      status_read();
      if (st.iterations != expected("fail_iterations"))
        fail($sformatf("STATUS.ITERATIONS %0d after the failed try, expected %0d", st.iterations,
                       expected("fail_iterations")));

      // The block starts over by itself at snapshot 0 and finds the same BEST
      set_phase("last_pass restart");
      reg_write(ADDR_IRQ_ENABLE, 32'h7);
      wait_state(STATE_SWEEP, 20000);
      if (st.snapshot != 0)
        fail($sformatf("restart after ACQ_FAIL sweeps snapshot %0d", st.snapshot));
      wait_state(STATE_LOAD, 20000);
      check_best();

      // STOP while it loads again: no event
      set_phase("STOP while loading");
      events_forbidden = 3'b111;
      stop_engine();
      wait_hclk(100);
      irq_read(events);
    endtask

    // An event raises its bit once. Back-to-back writes clear IRQ_STATUS at
    // every second hclk cycle, so one event keeps sts_irq high for at most two
    // cycles; a longer pulse means the event arrived over several cycles.
    static task hammer_event(int limit_hclk = 40000);
      int spent;
      irq_pulses      = 0;
      irq_run         = 0;
      irq_run_longest = 0;
      irq_watch       = 1'b1;
      spent = 0;
      while (irq_pulses == 0 && spent < limit_hclk) begin
        bus_items.delete();
        for (int i = 0; i < 32; i++)
          bus_items.push_back(item(1'b1, ADDR_IRQ_STATUS, 32'h7));
        bus_run();
        foreach (bus_results[i])
          check_response(bus_results[i], 1'b1, ADDR_IRQ_STATUS, 32'h7, 1'b0);
        spent += 64;
      end
      wait_hclk(8);
      irq_watch = 1'b0;
      if (irq_pulses != 1 || irq_run_longest > 2)
        fail($sformatf("sts_irq under continuous clears: %0d pulses, longest %0d hclk cycles; expected one of 1 or 2",
                       irq_pulses, irq_run_longest));
    endtask

    // ---------------------------------------------------------------------------
    // Random gaps at the three non-zero alignments
    // ---------------------------------------------------------------------------

    static task test_gaps();
      watchdog_cycles = 500000;
      run_case("gaps_1");
      stop_engine();
      run_case("gaps_2");
      stop_engine();
      run_case("gaps_3");
    endtask

    // ---------------------------------------------------------------------------
    // Confirmation retry, iteration limits, full-scale input, edge correction
    // ---------------------------------------------------------------------------

    static task test_retry();
      watchdog_cycles = 400000;
      run_case("retry", 0);
      if (track.tries_max != 1)
        fail($sformatf("STATUS.TRIES reached %0d, expected 1", track.tries_max));
    endtask

    // START, or STOP and then START, a set number of cycles into the try of
    // case iter8; the new acquisition must lock as a fresh one
    static task restart_in_confirm(int delay, bit with_stop);
      string commands;
      commands = with_stop ? "STOP and START" : "START";
      set_phase($sformatf("case iter8, %s %0d cycles into CONFIRM", commands, delay));
      load_case("iter8");
      configure_case();
      irq_clear();
      reg_write(ADDR_IRQ_ENABLE, 32'h7);
      start_case();
      stop_at_state = STATE_CONFIRM;
      follow_case();
      stop_at_state = -1;
      wait_clk(delay);
      status_read();
      if (st.state != STATE_CONFIRM)
        fail($sformatf("STATE %s %0d cycles into the try, expected CONFIRM", state_name(st.state), delay));
      if (with_stop)
        stop_engine();

      set_phase("case iter8 after the restart");
      start_case();
      follow_case();
      if (track.locked)
        check_lock(0);
    endtask

    static task test_iterations();
      watchdog_cycles = 500000;
      restart_in_confirm(20000, 1'b0);
      stop_engine();
      restart_in_confirm(35000, 1'b1);
      stop_engine();
      run_case("iter1", 0);
    endtask

    static task test_full_scale();
      watchdog_cycles = 500000;
      run_case("full_scale", 0);
    endtask

    static task test_edge();
      watchdog_cycles = 500000;
      run_case("edge_early");
      stop_engine();
      run_case("edge_late");
    endtask

    static task probe(int offset, output logic [31:0] data);
      bit done;
      last_probe_offset = offset;
      reg_write(ADDR_PROBE_OFFSET, 32'(offset));
      bus_items.delete();
      bus_items.push_back(item(1'b1, ADDR_CTRL, COMMAND_PROBE));
      bus_items.push_back(item(1'b0, ADDR_PROBE_DATA));
      bus_run();
      check_response(bus_results[0], 1'b1, ADDR_CTRL, COMMAND_PROBE, 1'b0);
      check_response(bus_results[1], 1'b0, ADDR_PROBE_DATA, '0, 1'b0);
      if (bus_results[1].rdata[31])
        fail($sformatf("PROBE_DATA.DONE set right after the PROBE write (%h)", bus_results[1].rdata));
      done = 1'b0;
      for (int i = 0; i < 400 && !done; i++) begin
        reg_read(ADDR_PROBE_DATA, data);
        done = data[31];
      end
      if (!done)
        fail($sformatf("PROBE of offset %0d never done", offset));
      if (data[30:16] != 0)
        fail($sformatf("PROBE_DATA %h has unused bits set", data));
      wait_command_done();
    endtask

    static task check_scores();
      logic [31:0] data;
      int          best_at;
      int          best_value;
      best_at    = run_first * candidates;
      best_value = -32768;
      for (int t = 0; t < 4 * candidates; t++) begin
        if (!scores.exists(t)) begin
          fail($sformatf("score_%0d missing from scores/expect.txt", t));
          continue;
        end
        probe(t, data);
        if ($signed(data[15:0]) != scores[t])
          fail($sformatf("score of offset %0d is %0d, expected %0d", t, $signed(data[15:0]), scores[t]));
        if (scores[t] > best_value) begin
          best_value = scores[t];
          best_at    = t;
        end
      end
      if (best_at != expected("best_offset") || best_value != expected("best_score"))
        fail($sformatf("scores/expect.txt: best of the scores %0d at %0d, best_offset %0d best_score %0d",
                       best_value, best_at, expected("best_offset"), expected("best_score")));
    endtask

    // PROBE of the best offset while the second snapshot is swept: the score
    // of the first snapshot or of both
    static task probe_during_sweep();
      logic [31:0] data;
      int          offset;
      int          both;
      probe_in_sweep = 1'b0;
      offset = expected("best_offset");
      both   = scores[offset];
      probe(offset, data);
      if ($signed(data[15:0]) != both && $signed(data[15:0]) != both / 2)
        fail($sformatf("PROBE of %0d during the second sweep: %0d, expected %0d or %0d", offset,
                       $signed(data[15:0]), both / 2, both));
    endtask

    static task test_scores();
      watchdog_cycles = 500000;
      probe_in_sweep  = 1'b1;
      run_case("scores", 0);
      if (probe_in_sweep)
        fail("no PROBE made during the second sweep");
      set_phase("scores probe");
      check_scores();
    endtask

    // ---------------------------------------------------------------------------
    // Register slave
    // ---------------------------------------------------------------------------

    static task expect_reset_values(string what);
      reg_expect(ADDR_CTRL,         32'h0,                           {what, ": CTRL"});
      reg_expect(ADDR_PASS_RANGE,   pass_range_word(0, passes - 1),  {what, ": PASS_RANGE"});
      reg_expect(ADDR_ACQ_CONFIG,   acq_config_word(1, 8, 2),        {what, ": ACQ_CONFIG"});
      reg_expect(ADDR_PROBE_OFFSET, 32'h0,                           {what, ": PROBE_OFFSET"});
      reg_expect(ADDR_IRQ_STATUS,   32'h0,                           {what, ": IRQ_STATUS"});
      reg_expect(ADDR_IRQ_ENABLE,   32'h0,                           {what, ": IRQ_ENABLE"});
    endtask

    static task expect_registers(logic [31:0] range_word, logic [31:0] config_word, logic [31:0] probe_word,
                                    string what);
      reg_expect(ADDR_PASS_RANGE,   range_word,  {what, ": PASS_RANGE"});
      reg_expect(ADDR_ACQ_CONFIG,   config_word, {what, ": ACQ_CONFIG"});
      reg_expect(ADDR_PROBE_OFFSET, probe_word,  {what, ": PROBE_OFFSET"});
    endtask

    static task test_ahb();
      logic [31:0] word;
      logic [31:0] range_word;
      logic [31:0] config_word;
      logic [11:0] unmapped [8];
      logic [11:0] read_only [6];
      logic [2:0]  bad_sizes [5];
      int          busy_count;
      int          firsts [4];
      int          bad_snapshots [3];
      int          bad_iterations [3];
      int          probe_offsets [3];
      int          enables [4];
      int          bad_commands [4];
      logic [31:0] range_now;
      logic [31:0] config_now;
      logic [31:0] probe_now;

      watchdog_cycles = 300000;
      firsts         = '{0, 1, 5, passes - 1};
      bad_snapshots  = '{0, 5, 7};
      bad_iterations = '{0, 9, 15};
      probe_offsets  = '{8175, 4096, 1};
      enables        = '{7, 0, 5, 2};
      bad_commands   = '{3, 5, 6, 7};
      events_forbidden = 3'b111;

      // Reset values
      set_phase("ahb reset values");
      expect_reset_values("after reset");
      reg_expect(ADDR_STATUS, 32'h10, "STATUS after reset");
      reg_expect(ADDR_LOCK_OFFSET, 32'h0, "LOCK_OFFSET unused bits", 32'hFFFF_E000);
      reg_expect(ADDR_BEST, 32'h0, "BEST unused bits", 32'h0000_E000);
      reg_expect(ADDR_PASS_CYCLES, 32'h0, "PASS_CYCLES unused bits", 32'hFFFF_0000);
      reg_expect(ADDR_PROBE_DATA, 32'h0, "PROBE_DATA unused bits", 32'h7FFF_0000);
      if (sts_lock !== 1'b0 || sts_irq !== 1'b0)
        fail($sformatf("sts_lock %b sts_irq %b after reset", sts_lock, sts_irq));

      // Read-write registers and their limits
      set_phase("ahb read-write registers");
      for (int i = 0; i < 4; i++) begin
        range_word = pass_range_word(firsts[i], passes - 1);
        reg_write(ADDR_PASS_RANGE, range_word);
        reg_expect(ADDR_PASS_RANGE, range_word, "PASS_RANGE");
      end
      range_word = pass_range_word(3, 3);
      reg_write(ADDR_PASS_RANGE, range_word);
      reg_expect(ADDR_PASS_RANGE, range_word, "PASS_RANGE first = last");
      reg_write_error(ADDR_PASS_RANGE, pass_range_word(4, 3));
      reg_write_error(ADDR_PASS_RANGE, pass_range_word(0, passes));
      reg_write_error(ADDR_PASS_RANGE, pass_range_word(passes, passes));
      reg_write_error(ADDR_PASS_RANGE, pass_range_word(1023, 1023));
      reg_expect(ADDR_PASS_RANGE, range_word, "PASS_RANGE after invalid writes");

      config_word = acq_config_word(4, 1, 15);
      reg_write(ADDR_ACQ_CONFIG, config_word);
      reg_expect(ADDR_ACQ_CONFIG, config_word, "ACQ_CONFIG");
      config_word = acq_config_word(1, 8, 1);
      reg_write(ADDR_ACQ_CONFIG, config_word);
      reg_expect(ADDR_ACQ_CONFIG, config_word, "ACQ_CONFIG");
      for (int i = 0; i < 3; i++) begin
        reg_write_error(ADDR_ACQ_CONFIG, acq_config_word(bad_snapshots[i], 8, 2));
        reg_write_error(ADDR_ACQ_CONFIG, acq_config_word(2, bad_iterations[i], 2));
      end
      reg_write_error(ADDR_ACQ_CONFIG, acq_config_word(2, 4, 0));
      reg_expect(ADDR_ACQ_CONFIG, config_word, "ACQ_CONFIG after invalid writes");

      for (int i = 0; i < 3; i++) begin
        reg_write(ADDR_PROBE_OFFSET, 32'(probe_offsets[i]));
        reg_expect(ADDR_PROBE_OFFSET, 32'(probe_offsets[i]), "PROBE_OFFSET");
      end
      reg_write_error(ADDR_PROBE_OFFSET, 32'd8176);
      reg_write_error(ADDR_PROBE_OFFSET, 32'd8191);
      reg_expect(ADDR_PROBE_OFFSET, 32'd1, "PROBE_OFFSET after invalid writes");

      for (int i = 0; i < 4; i++) begin
        reg_write(ADDR_IRQ_ENABLE, 32'(enables[i]));
        reg_expect(ADDR_IRQ_ENABLE, 32'(enables[i]), "IRQ_ENABLE");
      end
      reg_write(ADDR_IRQ_STATUS, 32'h7);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with no event");

      // Commands
      set_phase("ahb commands");
      reg_write(ADDR_CTRL, 32'h0);
      reg_expect(ADDR_CTRL, 32'h0, "CTRL after a no-op write");
      for (int i = 0; i < 4; i++)
        reg_write_error(ADDR_CTRL, 32'(bad_commands[i]));
      reg_expect(ADDR_CTRL, 32'h0, "CTRL after invalid writes");
      command(COMMAND_STOP);
      status_read();
      if (st.state != STATE_IDLE)
        fail($sformatf("STOP in IDLE left %s", state_name(st.state)));

      // Read-only registers, unmapped addresses, other sizes
      set_phase("ahb errors");
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_BEST, ADDR_LOCK_OFFSET, ADDR_PASS_CYCLES, ADDR_PROBE_DATA};
      foreach (read_only[i])
        reg_write_error(read_only[i], 32'h0000_0001);
      reg_expect(ADDR_ID, {16'h4653, 8'(candidates), 8'h01}, "ID after a write");
      unmapped = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_read_error(unmapped[i]);
        reg_write_error(unmapped[i], 32'h1);
      end
      bad_sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
      range_word = pass_range_word(2, 9);
      foreach (bad_sizes[i]) begin
        reg_write_error(ADDR_PASS_RANGE, range_word, bad_sizes[i]);
        reg_write_error(ADDR_IRQ_ENABLE, 32'h1, bad_sizes[i]);
        reg_write_error(ADDR_CTRL, COMMAND_STOP, bad_sizes[i]);
        reg_read_error(ADDR_ID, bad_sizes[i]);
        reg_read_error(ADDR_STATUS, bad_sizes[i]);
      end
      reg_expect(ADDR_PASS_RANGE, pass_range_word(3, 3), "PASS_RANGE after other sizes");
      reg_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after other sizes");
      reg_expect(ADDR_CTRL, 32'h0, "CTRL after other sizes");

      // Writes while a command handshake runs, judged between two CTRL reads
      // that both show CMD_BUSY
      set_phase("ahb writes during CMD_BUSY");
      range_now  = pass_range_word(3, 3);
      config_now = acq_config_word(1, 8, 1);
      probe_now  = 32'd1;
      bus_items.delete();
      bus_items.push_back(item(1'b1, ADDR_CTRL, COMMAND_STOP));
      bus_items.push_back(item(1'b0, ADDR_CTRL));
      bus_items.push_back(item(1'b1, ADDR_CTRL, COMMAND_STOP));
      bus_items.push_back(item(1'b0, ADDR_CTRL));
      bus_items.push_back(item(1'b1, ADDR_PASS_RANGE, pass_range_word(7, 8)));
      bus_items.push_back(item(1'b0, ADDR_CTRL));
      bus_items.push_back(item(1'b1, ADDR_ACQ_CONFIG, acq_config_word(3, 3, 3)));
      bus_items.push_back(item(1'b0, ADDR_CTRL));
      bus_items.push_back(item(1'b1, ADDR_PROBE_OFFSET, 32'd77));
      bus_items.push_back(item(1'b0, ADDR_CTRL));
      bus_items.push_back(item(1'b1, ADDR_CTRL, COMMAND_PROBE));
      bus_items.push_back(item(1'b0, ADDR_CTRL));
      bus_items.push_back(item(1'b1, ADDR_IRQ_ENABLE, 32'h4));
      bus_items.push_back(item(1'b0, ADDR_IRQ_ENABLE));
      bus_run();
      check_response(bus_results[0], 1'b1, ADDR_CTRL, COMMAND_STOP, 1'b0);
      if (!bus_results[1].rdata[8])
        fail("CTRL.CMD_BUSY not set right after a command");
      busy_count = 0;
      for (int i = 2; i <= 10; i += 2) begin
        check_response(bus_results[i - 1], 1'b0, ADDR_CTRL, '0, 1'b0);
        if (bus_results[i - 1].rdata[8] && bus_results[i + 1].rdata[8]) begin
          busy_count++;
          check_response(bus_results[i], 1'b1, bus_items[i].addr, bus_items[i].wdata, 1'b1);
        end
        if (!bus_results[i].error && !bus_results[i].aborted)
          case (bus_items[i].addr)
            ADDR_PASS_RANGE:   range_now  = bus_items[i].wdata;
            ADDR_ACQ_CONFIG:   config_now = bus_items[i].wdata;
            ADDR_PROBE_OFFSET: probe_now  = bus_items[i].wdata;
            default: ;
          endcase
      end
      if (busy_count < 2)
        fail($sformatf("CMD_BUSY too short to judge writes during a handshake (%0d judged)", busy_count));
      check_response(bus_results[12], 1'b1, ADDR_IRQ_ENABLE, 32'h4, 1'b0);
      check_response(bus_results[13], 1'b0, ADDR_IRQ_ENABLE, '0, 1'b0);
      if (bus_results[13].rdata != 32'h4)
        fail($sformatf("IRQ_ENABLE written during CMD_BUSY reads %h", bus_results[13].rdata));
      shadow_irq_enable = 32'h4;
      wait_command_done();
      expect_registers(range_now, config_now, probe_now, "after writes during CMD_BUSY");

      // PROBE in IDLE: DONE clears at the write and sets later
      set_phase("ahb probe");
      probe(100, word);

      // Back to back transfers, including an ERROR in the middle
      set_phase("ahb back to back");
      bus_items.delete();
      bus_items.push_back(item(1'b1, ADDR_PASS_RANGE, pass_range_word(11, 12)));
      bus_items.push_back(item(1'b0, ADDR_PASS_RANGE));
      bus_items.push_back(item(1'b1, ADDR_ACQ_CONFIG, acq_config_word(2, 6, 9)));
      bus_items.push_back(item(1'b0, ADDR_ACQ_CONFIG));
      bus_items.push_back(item(1'b1, ADDR_ID, 32'h0));
      bus_items.push_back(item(1'b1, ADDR_PROBE_OFFSET, 32'd4321));
      bus_items.push_back(item(1'b0, ADDR_PROBE_OFFSET));
      bus_items.push_back(item(1'b0, ADDR_ID));
      bus_items.push_back(item(1'b1, ADDR_IRQ_ENABLE, 32'h3));
      bus_items.push_back(item(1'b0, ADDR_IRQ_ENABLE));
      bus_items.push_back(item(1'b0, 12'h044));
      bus_items.push_back(item(1'b0, ADDR_PASS_RANGE));
      bus_run();
      foreach (bus_results[i])
        check_response(bus_results[i], bus_items[i].write, bus_items[i].addr, bus_items[i].wdata, i == 4 || i == 10);
      if (bus_results[1].rdata != pass_range_word(11, 12) || bus_results[3].rdata != acq_config_word(2, 6, 9)
          || bus_results[6].rdata != 32'd4321 || bus_results[7].rdata != {16'h4653, 8'(candidates), 8'h01}
          || bus_results[9].rdata != 32'h3 || bus_results[11].rdata != pass_range_word(11, 12))
        fail("back-to-back read data do not follow the writes before them");
      shadow_irq_enable = 32'h3;

      // Wait states of another slave, idle and busy transfers
      set_phase("ahb wait states");
      bus_items.delete();
      bus_items.push_back(other_item(3));
      bus_items.push_back(item(1'b1, ADDR_IRQ_ENABLE, 32'h5));
      bus_items.push_back(other_item(2));
      bus_items.push_back(item(1'b1, ADDR_CTRL, COMMAND_PROBE));
      bus_items.push_back(other_item(5));
      bus_items.push_back(item(1'b0, ADDR_IRQ_ENABLE));
      bus_items.push_back(item(1'b1, ADDR_PASS_RANGE, pass_range_word(0, 0), SIZE_WORD, TRANS_IDLE));
      bus_items.push_back(item(1'b1, ADDR_ACQ_CONFIG, acq_config_word(1, 1, 1), SIZE_WORD, TRANS_BUSY));
      bus_items.push_back(other_item(1));
      bus_items.push_back(item(1'b1, ADDR_PROBE_OFFSET, 32'd8000, SIZE_WORD, TRANS_IDLE));
      bus_items.push_back(other_item(0));
      bus_items.push_back(item(1'b0, ADDR_PASS_RANGE));
      bus_items.push_back(other_item(4));
      bus_items.push_back(item(1'b0, ADDR_ACQ_CONFIG));
      bus_items.push_back(item(1'b0, ADDR_PROBE_OFFSET));
      bus_run();
      foreach (bus_results[i])
        if (bus_items[i].ours)
          check_response(bus_results[i], bus_items[i].write, bus_items[i].addr, bus_items[i].wdata, 1'b0);
      if (bus_results[5].rdata != 32'h5)
        fail($sformatf("IRQ_ENABLE written between wait states reads %h", bus_results[5].rdata));
      if (bus_results[11].rdata != pass_range_word(11, 12) || bus_results[13].rdata != acq_config_word(2, 6, 9)
          || bus_results[14].rdata != 32'd4321)
        fail("IDLE, BUSY or other slave's transfers changed a register");
      shadow_irq_enable = 32'h5;
      wait_command_done();

      // A SEQ transfer is taken as well
      bus_items.delete();
      bus_items.push_back(item(1'b1, ADDR_IRQ_ENABLE, 32'h6, SIZE_WORD, TRANS_SEQ));
      bus_items.push_back(item(1'b0, ADDR_IRQ_ENABLE, '0, SIZE_WORD, TRANS_SEQ));
      bus_run();
      check_response(bus_results[0], 1'b1, ADDR_IRQ_ENABLE, 32'h6, 1'b0);
      check_response(bus_results[1], 1'b0, ADDR_IRQ_ENABLE, '0, 1'b0);
      if (bus_results[1].rdata != 32'h6)
        fail($sformatf("SEQ write to IRQ_ENABLE reads back %h", bus_results[1].rdata));
      shadow_irq_enable = 32'h6;

      // Registers survive rst_n alone
      set_phase("ahb rst_n alone");
      pulse_rst_n(reset_min_ns());
      wait_status_valid();
      expect_registers(pass_range_word(11, 12), acq_config_word(2, 6, 9), 32'd4321, "after rst_n alone");
      reg_expect(ADDR_IRQ_ENABLE, 32'h6, "IRQ_ENABLE after rst_n alone");

      // hresetn alone clears them
      set_phase("ahb hresetn alone");
      pulse_hresetn(reset_min_ns());
      bus_hold_ok = 1'b1;
      reg_expect(ADDR_ID, {16'h4653, 8'(candidates), 8'h01}, "ID in the first cycle after hresetn");
      bus_hold_ok = 1'b0;
      expect_reset_values("after hresetn alone");
      wait_status_valid();
      reg_expect(ADDR_STATUS, 32'h10, "STATUS after hresetn alone");
    endtask

    // ---------------------------------------------------------------------------
    // dec_fail, commands and events
    // ---------------------------------------------------------------------------

    // The scores case with another pass range or snapshot count. Every snapshot
    // holds the same periodic stream, so each snapshot adds the same pass sums
    // and the best offset stays; its score scales with the snapshot count.
    static task load_scores_case(int first, int last, int snapshots);
      int single;
      load_case("scores");
      single = expected("best_score") / expected("snapshots");
      expect_values["pass_first"] = first;
      expect_values["pass_last"]  = last;
      expect_values["snapshots"]  = snapshots;
      expect_values["best_score"] = single * snapshots;
    endtask

    static task acquire(logic [2:0] enable_mask);
      configure_case();
      irq_clear();
      reg_write(ADDR_IRQ_ENABLE, {29'd0, enable_mask});
      start_case();
      follow_case();
      if (track.locked)
        check_lock(0);
      else if (track.failed)
        check_best();
    endtask

    static task test_decfail();
      logic [2:0] events;
      int         delays [2];
      bit         captured;

      watchdog_cycles = 900000;
      delays = '{4, 8};

      // dec_fail in IDLE does nothing
      set_phase("dec_fail in IDLE");
      events_forbidden = 3'b111;
      load_scores_case(2, 2, 2);
      stream_enable = 1'b1;
      pulse_dec_fail();
      wait_hclk(60);
      status_read();
      if (st.state != STATE_IDLE)
        fail($sformatf("dec_fail in IDLE started %s", state_name(st.state)));
      irq_read(events);

      // dec_fail in CAPTURE and SWEEP of the last snapshot, LOAD and CONFIRM is ignored
      set_phase("dec_fail while acquiring");
      fail_states = 8'b0001_1110;
      fail_states_done = '0;
      hold_in_confirm = 1'b1;
      arm_on_lock     = 1'b1;
      acquire(3'b000);
      hold_in_confirm = 1'b0;
      arm_on_lock     = 1'b0;
      fail_states = '0;
      if (fail_states_done != 8'b0001_1110)
        fail($sformatf("dec_fail was pulsed only in states %b", fail_states_done));

      // dec_fail while locked, with the last beat of the snapshot that a
      // capture started at lock would take: UNLOCK, and a new acquisition
      // that captures a whole snapshot from snapshot 0
      set_phase("dec_fail while locked");
      irq_clear();
      reg_write(ADDR_IRQ_ENABLE, {29'd0, EVENT_UNLOCK});
      events_forbidden = EVENT_LOCK | EVENT_ACQ_FAIL;
      while (timed_fail_arm || (!timed_fail_done && timed_fail_beat != -1))
        wait_clk(16);
      lock_dropped();
      if (!timed_fail_done)
        fail("timed dec_fail never sent");
      wait_event(EVENT_UNLOCK);
      irq_clear();
      events_forbidden = 3'b111;
      captured = 1'b0;
      for (int i = 0; i < 20000 && !(st.valid && st.state == STATE_SWEEP); i++) begin
        wait_hclk(poll_gap);
        status_read();
        if (st.valid && st.state == STATE_CAPTURE) begin
          captured = 1'b1;
          if (st.snapshot != 0)
            fail($sformatf("restart after dec_fail captures snapshot %0d", st.snapshot));
        end
      end
      if (!captured || st.state != STATE_SWEEP || st.snapshot != 0)
        fail($sformatf("restart after dec_fail: CAPTURE seen %b, then %s of snapshot %0d", captured,
                       state_name(st.state), st.snapshot));
      if (beats_sent - timed_fail_beat < SNAPSHOT_BEATS)
        fail($sformatf("SWEEP %0d beats after the restart; a snapshot takes %0d", beats_sent - timed_fail_beat,
                       SNAPSHOT_BEATS));

      // START while the restarted acquisition sweeps, with a new configuration
      set_phase("START while sweeping");
      load_scores_case(2, 2, 1);
      configure_case();
      reg_write(ADDR_IRQ_ENABLE, 32'h7);
      start_case();
      follow_case();
      if (track.locked)
        check_lock(1);

      // dec_fail and START meeting in the clk domain, from the lock above;
      // the two configurations differ in PASS_FIRST
      for (int trial = 0; trial < 2; trial++) begin
        set_phase($sformatf("dec_fail with START, trial %0d", trial));
        irq_clear();
        load_scores_case(trial == 0 ? 1 : 2, 2, 1);
        configure_case();
        lock_dropped();
        fork
          start_case();
          begin
            @(bus_completed);
            wait_clk(delays[trial]);
            pulse_dec_fail();
          end
        join
        wait_event(EVENT_UNLOCK);
        irq_clear();
        stop_at_state = (trial == 1) ? STATE_CONFIRM : -1;
        follow_case();
        stop_at_state = -1;
        if (track.locked)
          check_lock(0);
        if (track.loads != 1)
          fail($sformatf("%0d LOAD phases after one restart", track.loads));
      end

      // STOP while confirming: no event
      set_phase("STOP while confirming");
      events_forbidden = 3'b111;
      if (st.state != STATE_CONFIRM)
        fail($sformatf("STATE %s, expected CONFIRM", state_name(st.state)));
      stop_engine();
      wait_hclk(100);
      irq_read(events);
    endtask

    // rst_n at an arbitrary phase; junk beats while it is low stop two cycles
    // before the release
    static task pulse_rst_n(real length_ns);
      lock_dropped();
      stream_junk = 1'b1;
      next_rst_n  = 1'b0;
      rst_fall_ns = $realtime;
      apply_pins();
      #(length_ns - 2.0 * clk_period_ns);
      stream_junk = 1'b0;
      #(2.0 * clk_period_ns);
      next_rst_n  = 1'b1;
      rst_rise_ns = $realtime;
      apply_pins();
    endtask

    // hresetn asserted at once, released just after an hclk edge as AHB-Lite
    // does; the bus may start a transfer in that same cycle
    static task pulse_hresetn(real length_ns);
      next_hresetn      = 1'b0;
      shadow_irq_enable = '0;
      apply_pins();
      #(length_ns);
      hclk_edge();
      next_hresetn = 1'b1;
      apply_pins();
    endtask

    // Both at once, hresetn released last
    static task pulse_both(real length_ns);
      lock_dropped();
      stream_junk       = 1'b1;
      next_rst_n        = 1'b0;
      next_hresetn      = 1'b0;
      rst_fall_ns       = $realtime;
      shadow_irq_enable = '0;
      apply_pins();
      #(length_ns - 2.0 * clk_period_ns);
      stream_junk = 1'b0;
      #(2.0 * clk_period_ns);
      next_rst_n  = 1'b1;
      rst_rise_ns = $realtime;
      apply_pins();
      hclk_edge();
      next_hresetn = 1'b1;
      apply_pins();
    endtask

    // Transfers offered while hresetn is low must not be taken
    static task offer_during_reset();
      hclk_edge();
      next_hsel   = 1'b1;
      next_htrans = TRANS_NONSEQ;
      next_hwrite = 1'b1;
      next_haddr  = ADDR_PASS_RANGE;
      next_hsize  = SIZE_WORD;
      apply_pins();
      hclk_edge();
      next_hwdata = pass_range_word(1, 2);
      next_haddr  = ADDR_IRQ_ENABLE;
      apply_pins();
      hclk_edge();
      next_hwdata = 32'h7;
      drive_idle();
    endtask

    static task poll_until_stopped();
      bus_result_t result;
      bus_abort_ok = 1'b1;
      while (!stop_polling && hresetn) begin
        bus_single(1'b0, ADDR_STATUS, '0, SIZE_WORD, result);
        if (!result.aborted && result.error)
          fail("ERROR response to a STATUS read");
      end
      bus_abort_ok = 1'b0;
    endtask

    // No event appears after a reset when none has happened
    static task watch_phantoms(int reads);
      logic [2:0] events;
      events_forbidden     = 3'b111;
      sts_irq_low_required = 1'b1;
      reg_write(ADDR_IRQ_ENABLE, 32'h7);
      for (int i = 0; i < reads; i++) begin
        irq_read(events);
        status_read();
      end
      sts_irq_low_required = 1'b0;
    endtask

    // hresetn alone while the engine runs or holds a lock
    static task hresetn_alone(string what);
      logic [2:0]  events;
      bus_result_t result;
      bit          was_locked;

      set_phase({"hresetn alone ", what});
      was_locked = lock_required;
      irq_read(events);
      stop_polling = 1'b0;
      fork
        poll_until_stopped();
        begin
          wait_hclk(3 + $urandom_range(6));
          #(hclk_period_ns * 0.37);
          fork
            pulse_hresetn(reset_min_ns());
            offer_during_reset();
          join
          // First address phase right after the release
          bus_hold_ok = 1'b1;
          bus_single(1'b1, ADDR_IRQ_ENABLE, 32'h7, SIZE_WORD, result);
          check_response(result, 1'b1, ADDR_IRQ_ENABLE, 32'h7, 1'b0);
          bus_hold_ok = 1'b0;
          bus_single(1'b0, ADDR_CTRL, '0, SIZE_WORD, result);
          check_response(result, 1'b0, ADDR_CTRL, '0, 1'b0);
          shadow_irq_enable = 32'h7;
        end
      join
      reg_expect(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written in the first cycle after hresetn");
      reg_expect(ADDR_PASS_RANGE, pass_range_word(0, passes - 1), "PASS_RANGE after hresetn");
      reg_expect(ADDR_ACQ_CONFIG, acq_config_word(1, 8, 2), "ACQ_CONFIG after hresetn");
      reg_expect(ADDR_PROBE_OFFSET, 32'h0, "PROBE_OFFSET after hresetn");
      wait_status_valid();
      if (was_locked && !st.locked)
        fail($sformatf("hresetn alone ended the lock (STATE %s)", state_name(st.state)));
      watch_phantoms(40);
    endtask

    // rst_n alone in mid-traffic: STATUS and sts_lock idle within 3 hclk cycles
    // and until the status handshake completes again; CTRL writes get ERROR
    static task rst_n_alone(string what);
      logic [31:0] range_word;
      logic [31:0] config_word;
      logic [31:0] enable_word;
      realtime     limit;
      bit          valid_again;
      int          judged;

      set_phase({"rst_n alone ", what});
      rst_fall_ns = 0.0;
      rst_rise_ns = 0.0;
      reg_read(ADDR_PASS_RANGE, range_word);
      reg_read(ADDR_ACQ_CONFIG, config_word);
      reg_read(ADDR_IRQ_ENABLE, enable_word);
      events_forbidden = 3'b111;
      pin_checks_on    = 1'b0;
      valid_again      = 1'b0;
      judged           = 0;
      fork
        begin
          wait_clk(5 + $urandom_range(9));
          #(clk_period_ns * 0.61);
          pulse_rst_n(reset_min_ns());
        end
        begin
          // STATUS reads, then pairs of STATUS read and CTRL STOP once rst_n fell
          while (!valid_again) begin
            bus_items.delete();
            bus_items.push_back(item(1'b0, ADDR_STATUS));
            if (!rst_n || rst_rise_ns > rst_fall_ns)
              bus_items.push_back(item(1'b1, ADDR_CTRL, COMMAND_STOP));
            bus_run();
            limit = rst_fall_ns + 3.0 * hclk_period_ns;
            if (rst_fall_ns > 0.0 && bus_results[0].done_at >= limit) begin
              status_t seen;
              seen = decode_status(bus_results[0].rdata);
              judged++;
              if (seen.valid && rst_n && rst_rise_ns > rst_fall_ns)
                valid_again = 1'b1;
              else if (seen.state != STATE_IDLE || seen.locked || seen.valid)
                fail($sformatf("STATUS %h %0.1f ns after rst_n fell", bus_results[0].rdata, $realtime - rst_fall_ns));
              if (!valid_again && bus_items.size() == 2 && bus_results[1].done_at >= limit) begin
                if (!bus_results[1].error)
                  note($sformatf("CTRL write OKAY %0.1f ns after rst_n fell (released at %0.1f ns)",
                                 bus_results[1].done_at - rst_fall_ns, rst_rise_ns - rst_fall_ns));
                check_response(bus_results[1], 1'b1, ADDR_CTRL, COMMAND_STOP, 1'b1);
              end
            end
            if (rst_fall_ns > 0.0 && $realtime >= limit && !valid_again)
              sts_lock_low_required = 1'b1;
            else
              sts_lock_low_required = 1'b0;
          end
          sts_lock_low_required = 1'b0;
        end
      join
      pin_checks_on = 1'b1;
      note($sformatf("rst_n low for %0.1f ns; STATUS.VALID again %0.1f ns after it fell", rst_rise_ns - rst_fall_ns,
                     $realtime - rst_fall_ns));
      if (judged < 2)
        fail($sformatf("only %0d STATUS reads fell inside the rst_n window", judged));
      wait_command_done();
      status_read();
      if (st.state != STATE_IDLE)
        fail($sformatf("STATE %s after rst_n", state_name(st.state)));
      reg_expect(ADDR_PASS_RANGE, range_word, "PASS_RANGE kept through rst_n");
      reg_expect(ADDR_ACQ_CONFIG, config_word, "ACQ_CONFIG kept through rst_n");
      reg_expect(ADDR_IRQ_ENABLE, enable_word, "IRQ_ENABLE kept through rst_n");
      run_known = 1'b0;
      watch_phantoms(20);
      rst_fall_ns = 0.0;
      rst_rise_ns = 0.0;
    endtask

    // A reset k hclk cycles after the data phase of a command write (k = -1:
    // inside the data phase)
    static task reset_at(bit main_reset, int k);
      if (k < 0)
        @(bus_data_phase);
      else begin
        @(bus_completed);
        repeat (k) @(posedge hclk);
      end
      #(hclk_period_ns * 0.3);
      pulse_reset(main_reset);
    endtask

    static task pulse_reset(bit main_reset);
      if (main_reset)
        pulse_rst_n(reset_min_ns());
      else
        pulse_hresetn(reset_min_ns());
    endtask

    // First access after the reset: STATUS after hresetn, CTRL (ERROR) after rst_n
    static task access_after_reset(bit main_reset);
      bus_result_t result;
      bus_hold_ok = !main_reset;
      if (main_reset) begin
        bus_edge_time = $realtime;
        bus_single(1'b1, ADDR_CTRL, COMMAND_STOP, SIZE_WORD, result);
        check_response(result, 1'b1, ADDR_CTRL, COMMAND_STOP, 1'b1);
      end else begin
        bus_single(1'b0, ADDR_STATUS, '0, SIZE_WORD, result);
        check_response(result, 1'b0, ADDR_STATUS, '0, 1'b0);
      end
      bus_hold_ok = 1'b0;
    endtask

    // After rst_n, CTRL writes between two STATUS reads without VALID must get
    // ERROR; the no-op value keeps a wrongly taken write harmless
    static task refuse_until_valid();
      bit valid_seen;
      valid_seen = 1'b0;
      for (int i = 0; i < 200 && !valid_seen; i++) begin
        bus_items.delete();
        bus_items.push_back(item(1'b0, ADDR_STATUS));
        bus_items.push_back(item(1'b1, ADDR_CTRL, 32'h0));
        bus_items.push_back(item(1'b0, ADDR_STATUS));
        bus_run();
        valid_seen = bus_results[0].rdata[4] || bus_results[2].rdata[4];
        if (!valid_seen)
          check_response(bus_results[1], 1'b1, ADDR_CTRL, 32'h0, 1'b1);
      end
      if (!valid_seen)
        fail("STATUS.VALID never set after rst_n");
    endtask

    static task recover_after_reset(bit main_reset);
      pin_checks_on = 1'b0;
      if (main_reset)
        refuse_until_valid();
      wait_status_valid();
      wait_command_done();
      pin_checks_on = 1'b1;
      if (!main_reset)
        shadow_irq_enable = '0;
    endtask

    // Length of a command handshake in hclk cycles, from back-to-back CTRL reads
    static task measure_handshake();
      reg_write(ADDR_PROBE_OFFSET, 32'(2 * candidates));
      last_probe_offset = 2 * candidates;
      bus_items.delete();
      bus_items.push_back(item(1'b1, ADDR_CTRL, COMMAND_PROBE));
      for (int i = 0; i < 40; i++)
        bus_items.push_back(item(1'b0, ADDR_CTRL));
      bus_run();
      handshake_cycles = 0;
      for (int i = 1; i <= 40; i++)
        if (bus_results[i].rdata[8])
          handshake_cycles = i;
      if (handshake_cycles == 0 || handshake_cycles >= 40)
        fail($sformatf("command handshake of %0d hclk cycles", handshake_cycles));
      note($sformatf("command handshake: CMD_BUSY for %0d hclk cycles", handshake_cycles));
      wait_command_done();
    endtask

    // PROBE with a reset in cycle k of its handshake, then a clean PROBE
    static task probe_reset_trial(bit main_reset, int k, int offset, int check_offset);
      bus_result_t result;
      logic [31:0] data;
      logic [31:0] word;
      int          previous;
      previous = last_probe_offset;
      last_probe_offset = offset;
      reg_write(ADDR_PROBE_OFFSET, 32'(offset));
      bus_abort_ok = 1'b1;
      fork
        begin
          bus_single(1'b1, ADDR_CTRL, COMMAND_PROBE, SIZE_WORD, result);
          if (!result.aborted && result.error && !main_reset)
            fail("PROBE write refused");
        end
        reset_at(main_reset, k);
      join
      bus_abort_ok = 1'b0;
      access_after_reset(main_reset);
      recover_after_reset(main_reset);
      reg_read(ADDR_PROBE_DATA, word);
      if (word[31] && $signed(word[15:0]) != score_memory[offset] && $signed(word[15:0]) != score_memory[previous])
        fail($sformatf("PROBE_DATA %h after a reset in cycle %0d of a PROBE of %0d: neither %0d nor %0d",
                       word, k, offset, score_memory[offset], score_memory[previous]));
      probe(check_offset, data);
      if ($signed(data[15:0]) != score_memory[check_offset])
        fail($sformatf("PROBE of %0d after a reset trial: %0d, expected %0d", check_offset, $signed(data[15:0]),
                       score_memory[check_offset]));
    endtask

    // START with a reset in cycle k of its handshake: the command runs with the
    // configuration sent, or not at all
    static task start_reset_trial(bit main_reset, int k);
      bus_result_t result;
      bit          seen_pass;
      logic [31:0] word;
      reg_write(ADDR_PASS_RANGE, pass_range_word(10, 10));
      reg_write(ADDR_ACQ_CONFIG, acq_config_word(1, 1, 1));
      bus_abort_ok = 1'b1;
      fork
        begin
          bus_single(1'b1, ADDR_CTRL, COMMAND_START, SIZE_WORD, result);
          if (!result.aborted && result.error && !main_reset)
            fail("START write refused");
        end
        reset_at(main_reset, k);
      join
      bus_abort_ok = 1'b0;
      access_after_reset(main_reset);
      recover_after_reset(main_reset);
      wait_hclk(int'(crossing_ns() / hclk_period_ns) + 4);
      status_read();
      if (st.state == STATE_IDLE) begin
        discarded_trials++;
        return;
      end
      started_trials++;

      // The configuration shows in the sweep; followed in the last two cycles
      // of the handshake, where the clk side's check of the bus reset decides
      if (k < handshake_cycles - 2 || k >= handshake_cycles) begin
        command(COMMAND_STOP);
        wait_state(STATE_IDLE, 400);
        return;
      end
      run_first      = 10;
      run_last       = 10;
      run_snapshots  = 1;
      run_iterations = 1;
      run_tries      = 1;
      run_known      = 1'b1;
      run_from_ns    = $realtime;
      seen_pass      = 1'b0;
      for (int i = 0; i < 40000; i++) begin
        status_read();
        if (st.state == STATE_SWEEP)
          seen_pass = 1'b1;
        if (st.state inside {STATE_LOAD, STATE_CONFIRM, STATE_IDLE})
          break;
      end
      if (!seen_pass || !(st.state inside {STATE_LOAD, STATE_CONFIRM}))
        fail($sformatf("START after a reset in cycle %0d: sweep not seen through (STATE %s)", k, state_name(st.state)));
      command(COMMAND_STOP);
      wait_state(STATE_IDLE, 400);
      run_known = 1'b0;

      // LOAD took the alignment of the best offset
      reg_read(ADDR_BEST, word);
      wait_beats(8);
      if (decoder_align != word[1:0])
        fail($sformatf("alignment %0d after a LOAD at offset %0d", decoder_align, word[12:0]));
    endtask

    // dec_fail while locked, then a reset k clk cycles later, inside the
    // UNLOCK handshake. The reset may drop the UNLOCK but must invent no
    // event, and hresetn drops every pending one.
    static task unlock_reset_trial(bit main_reset, int k);
      logic [2:0] events;
      irq_clear();
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      events_forbidden = main_reset ? (EVENT_LOCK | EVENT_ACQ_FAIL) : 3'b111;
      lock_dropped();
      fork
        pulse_dec_fail();
        begin
          wait_clk(k);
          #(clk_period_ns * 0.4);
          pulse_reset(main_reset);
        end
      join
      // rst_n ends at any hclk phase here, so the first access after it is
      // left to the bus process's own edge
      if (!main_reset)
        access_after_reset(main_reset);
      recover_after_reset(main_reset);
      for (int i = 0; i < 20; i++) begin
        irq_read(events);
        status_read();
      end
      if (main_reset && st.state != STATE_IDLE)
        fail($sformatf("STATE %s after rst_n, expected IDLE", state_name(st.state)));
      if (!main_reset && st.state inside {STATE_IDLE, STATE_LOCKED})
        fail($sformatf("STATE %s after dec_fail and hresetn, expected a new acquisition", state_name(st.state)));
      if (!main_reset)
        command(COMMAND_STOP);
      run_known = 1'b0;
      irq_clear();
      watch_phantoms(20);
    endtask

    // Lock on the scores case with a shorter sweep; the score banks then hold
    // the range's scores of that snapshot count
    static task lock_scores(int first, int last, int snapshots);
      int recorded;
      load_scores_case(first, last, snapshots);
      acquire(3'b111);
      recorded = 2;
      for (int t = first * candidates; t < (last + 1) * candidates; t++)
        if (scores.exists(t))
          score_memory[t] = scores[t] / recorded * snapshots;
    endtask

    // Every score of one pass against the scores the last sweep must leave
    static task probe_pass(int pass);
      logic [31:0] data;
      for (int t = pass * candidates; t < (pass + 1) * candidates; t++) begin
        probe(t, data);
        if ($signed(data[15:0]) != score_memory[t])
          fail($sformatf("score of offset %0d is %0d, expected %0d", t, $signed(data[15:0]), score_memory[t]));
      end
    endtask

    static task test_resets();
      int         trial;

      watchdog_cycles = 900000;

      // Lock with one pass of the scores case
      set_phase("lock");
      lock_scores(2, 2, 1);

      // hresetn alone after one event, engine locked
      hresetn_alone("while locked");

      // PROBE handshake hit by hresetn in each cycle, engine still locked
      measure_handshake();
      trial = 0;
      for (int k = -1; k <= handshake_cycles + 1; k++) begin
        set_phase($sformatf("hresetn in cycle %0d of a PROBE", k));
        probe_reset_trial(1'b0, k, 2 * candidates + (7 * trial + 3) % candidates,
                          2 * candidates + (5 * trial + 11) % candidates);
        trial++;
      end

      // rst_n alone while locked, in mid-traffic
      rst_n_alone("while locked");

      // PROBE handshake hit by rst_n in each cycle
      for (int k = -1; k <= handshake_cycles + 1; k++) begin
        set_phase($sformatf("rst_n in cycle %0d of a PROBE", k));
        probe_reset_trial(1'b1, k, 2 * candidates + (7 * trial + 3) % candidates,
                          2 * candidates + (5 * trial + 11) % candidates);
        trial++;
      end

      // The position counter restarted with the file: the sweep finds the
      // same best offset
      set_phase("sweep after rst_n");
      load_scores_case(2, 2, 1);
      configure_case();
      irq_clear();
      start_case();
      stop_at_state = STATE_LOAD;
      follow_case();
      stop_at_state = -1;
      if (st.state != STATE_LOAD)
        fail($sformatf("STATE %s, expected LOAD", state_name(st.state)));
      check_best();
      stop_engine();
      probe_pass(2);

      // START handshake hit by each reset in each cycle; LOAD may pick any offset
      align_allowed = 4'b1111;
      for (int k = -1; k <= handshake_cycles + 1; k++) begin
        set_phase($sformatf("hresetn in cycle %0d of a START", k));
        start_reset_trial(1'b0, k);
        set_phase($sformatf("rst_n in cycle %0d of a START", k));
        start_reset_trial(1'b1, k);
      end
      note($sformatf("START trials: %0d started, %0d discarded", started_trials, discarded_trials));

      // Both resets together in mid-traffic
      set_phase("both resets");
      stop_polling = 1'b0;
      fork
        poll_until_stopped();
        begin
          bus_result_t result;
          wait_hclk(4);
          #(hclk_period_ns * 0.21);
          pulse_both(reset_min_ns());
          bus_hold_ok = 1'b1;
          bus_single(1'b1, ADDR_IRQ_ENABLE, 32'h3, SIZE_WORD, result);
          check_response(result, 1'b1, ADDR_IRQ_ENABLE, 32'h3, 1'b0);
          bus_hold_ok = 1'b0;
          shadow_irq_enable = 32'h3;
        end
      join
      reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written in the first cycle after both resets");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      expect_reset_values("after both resets");
      pin_checks_on = 1'b0;
      wait_status_valid();
      pin_checks_on = 1'b1;
      reg_expect(ADDR_STATUS, 32'h10, "STATUS after both resets");
      watch_phantoms(20);

      // Still works
      set_phase("lock after both resets");
      lock_scores(2, 2, 1);
      probe_pass(2);

      // Each reset inside an UNLOCK handshake, with a new lock between
      set_phase("rst_n inside an UNLOCK handshake");
      unlock_reset_trial(1'b1, 6);
      set_phase("lock after rst_n");
      lock_scores(2, 2, 1);
      set_phase("hresetn inside an UNLOCK handshake");
      unlock_reset_trial(1'b0, 12);
      set_phase("lock after hresetn");
      lock_scores(2, 2, 1);

      // STOP gives one UNLOCK, then hresetn alone with the engine idle
      set_phase("STOP before hresetn");
      stop_engine();
      hresetn_alone("after UNLOCK");
    endtask

  endclass

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // hclk starts at a seeded phase and drifts against clk
  initial begin
    real phase;
    void'($value$plusargs("seed=%d", seed));
    phase = real'((seed * 7919) % 2000) / 100.0;
    #(phase + 0.5);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Design under test and its pins
  // ===========================================================================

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

  always @(pins_changed) begin
    rst_n        = next_rst_n;
    hresetn      = next_hresetn;
    dec_fail     = next_dec_fail;
    ahb_hsel     = next_hsel;
    ahb_haddr    = next_haddr;
    ahb_htrans   = next_htrans;
    ahb_hwrite   = next_hwrite;
    ahb_hsize    = next_hsize;
    ahb_hwdata   = next_hwdata;
    other_active = next_other_active;
    other_ready  = next_other_ready;
  end

  // Another slave's data phase drives the shared HREADY
  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  // One process serves every bus request, so the sequence is compiled once
  initial forever begin
    wait (bus_busy);
    Bench::bus_serve();
    bus_busy = 1'b0;
  end

  // ===========================================================================
  // Demodulator stream
  // ===========================================================================

  // Beats change on falling edges, half a cycle from the design's sampling edge
  always @(negedge clk) begin
    if (timed_fail_on) begin
      next_dec_fail = 1'b0;
      timed_fail_on = 1'b0;
      -> pins_changed;
    end
    if (!rst_n) begin
      stream_pointer = 0;
      stream_quiet   = QUIET_CYCLES;
      dmd_valid      = stream_junk ? 1'($urandom_range(1)) : 1'b0;
      dmd_llr        = 24'($urandom);
    end else if (stream_quiet > 0) begin
      stream_quiet--;
      dmd_valid = 1'b0;
      dmd_llr   = 24'($urandom);
    end else if (stream_enable && !stream_hold && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      dmd_valid = 1'b1;
      dmd_llr   = stream_variant ? stream_clean[stream_pointer] : stream_main[stream_pointer];
      beats_sent++;
      if (timed_fail_arm && stream_pointer == 0) begin
        timed_fail_arm  = 1'b0;
        timed_fail_beat = beats_sent + SNAPSHOT_BEATS - 1;
      end
      if (beats_sent == timed_fail_beat) begin
        next_dec_fail   = 1'b1;
        timed_fail_on   = 1'b1;
        timed_fail_done = 1'b1;
        -> pins_changed;
      end
      stream_pointer = (stream_pointer + 1) % BEATS;
    end else begin
      dmd_valid = 1'b0;
      dmd_llr   = 24'($urandom);
    end
  end

  // ===========================================================================
  // Decoder port checker
  // ===========================================================================

  fsync_tb_decoder u_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .dmd_valid        (dmd_valid),
    .dmd_llr          (dmd_llr),
    .dec_valid        (dec_valid),
    .dec_llr          (dec_llr),
    .dec_start        (dec_start),
    .align_allowed    (checker_align_allowed),
    .lock_offset      (checker_lock_offset),
    .lock_required    (checker_lock_required),
    .reference_enable (checker_reference_enable),
    .reference        (checker_reference),
    .errors           (decoder_errors),
    .outputs_seen     (decoder_outputs),
    .starts_seen      (decoder_starts),
    .starts_required  (decoder_required),
    .align_changes    (decoder_align_changes),
    .align_now        (decoder_align),
    .last_start_ps    (decoder_last_start_ps)
  );

  // The checker judges on falling edges, half a cycle after these copies
  always @(posedge clk) begin
    checker_align_allowed    = align_allowed;
    checker_lock_offset      = lock_offset;
    checker_lock_required    = lock_required;
    checker_reference_enable = reference_enable;
  end

  always @(reference_changed)
    for (int i = 0; i < BEATS; i++)
      checker_reference[i] = reference[i];

  // ===========================================================================
  // Monitors and watchdog
  // ===========================================================================

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (watchdog_cycles > 0 && clk_cycles > watchdog_cycles) begin
      Bench::fail($sformatf("watchdog: no verdict after %0d clk cycles", watchdog_cycles));
      Bench::finish_run();
    end
    if (errors + decoder_errors >= ERROR_LIMIT) begin
      $display("stopping after %0d mismatches", errors + decoder_errors);
      Bench::finish_run();
    end
  end

  always @(negedge hclk) begin
    sts_lock_seen = {sts_lock_seen[1:0], sts_lock};
    sts_irq_seen  = {sts_irq_seen[1:0], sts_irq};
    if (lock_check_pending) begin
      if (sts_lock === lock_check_value)
        lock_check_pending = 1'b0;
      else if (--lock_check_left == 0) begin
        lock_check_pending = 1'b0;
        Bench::fail($sformatf("sts_lock is %b, STATUS.LOCKED read %b", sts_lock, lock_check_value));
      end
    end
    if (irq_check_pending) begin
      if (sts_irq === irq_check_value)
        irq_check_pending = 1'b0;
      else if (--irq_check_left == 0) begin
        irq_check_pending = 1'b0;
        Bench::fail($sformatf("sts_irq is %b, IRQ_STATUS & IRQ_ENABLE gives %b", sts_irq, irq_check_value));
      end
    end
    if (monitors_on && (!hresetn || !ours_in_data) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      Bench::fail($sformatf("hreadyout %b hresp %b with no transfer of this slave in its data phase%s",
                     ahb_hreadyout, ahb_hresp, hresetn ? "" : " (hresetn low)"));
    if (monitors_on && !hresetn && (sts_lock !== 1'b0 || sts_irq !== 1'b0))
      Bench::fail($sformatf("sts_lock %b sts_irq %b while hresetn is low", sts_lock, sts_irq));
  end

  always @(negedge hclk) begin
    if (irq_watch) begin
      if (sts_irq === 1'b1) begin
        irq_run++;
      end else if (irq_run > 0) begin
        irq_pulses++;
        if (irq_run > irq_run_longest)
          irq_run_longest = irq_run;
        irq_run = 0;
      end
    end
  end

  always @(negedge hclk) begin
    if (sts_lock_low_required && sts_lock !== 1'b0)
      Bench::fail("sts_lock high while it must stay low");
    if (sts_irq_low_required && sts_irq !== 1'b0)
      Bench::fail("sts_irq high with no event pending");
  end

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("poll_gap=%d", poll_gap));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    drive_skew_ns = clk_period_ns / 8.0 < 1.0 ? clk_period_ns / 8.0 : 1.0;
    Bench::track_reset();
    $display("TEST %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period_ns, hclk_period_ns);
    Bench::power_on_reset();
    Bench::read_id();
    Bench::wait_status_valid();
    case (test_name)
      "workload":   Bench::test_workload();
      "first_pass": Bench::test_first_pass();
      "last_pass":  Bench::test_last_pass();
      "gaps":       Bench::test_gaps();
      "retry":      Bench::test_retry();
      "iterations": Bench::test_iterations();
      "full_scale": Bench::test_full_scale();
      "scores":     Bench::test_scores();
      "edge":       Bench::test_edge();
      "decfail":    Bench::test_decfail();
      "resets":     Bench::test_resets();
      "ahb":        Bench::test_ahb();
      default:      Bench::fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::finish_run();
  end
endmodule
