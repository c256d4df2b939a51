// =============================================================================
// fsync_tb_decoder.sv
// Decoder port checker against the beats sent
// =============================================================================

`timescale 1ns/1ps

module fsync_tb_decoder
  import fsync_tb_pkg::*;
#(
  parameter int LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // Demodulator side as driven
  input  logic        dmd_valid,
  input  logic [23:0] dmd_llr,

  // Decoder port
  input  logic        dec_valid,
  input  logic [23:0] dec_llr,
  input  logic        dec_start,

  // Expectations from the sequence
  input  logic [3:0]  align_allowed,
  input  logic [12:0] lock_offset,
  input  logic        lock_required,
  input  logic        reference_enable,
  input  logic [23:0] reference [0:BEATS-1],

  // Results
  output int          errors,
  output int          outputs_seen,
  output int          starts_seen,
  output int          starts_required,
  output int          align_changes,
  output logic [1:0]  align_now,
  output longint      last_start_ps
);

  // ---------------------------------------------------------------------------
  // Input history
  // ---------------------------------------------------------------------------

  // Entry i holds the input sampled i rising edges ago; its output is on the
  // pins after the falling edge LATENCY rising edges later.
  localparam int DEPTH = LATENCY + 1;

  logic        history_valid    [DEPTH];
  int          history_index    [DEPTH];
  logic [23:0] history_current  [DEPTH];
  logic [23:0] history_previous [DEPTH];

  int          beat_count;
  logic [23:0] last_beat;

  initial begin
    errors          = 0;
    outputs_seen    = 0;
    starts_seen     = 0;
    starts_required = 0;
    align_changes   = 0;
    align_now       = 2'd0;
    last_start_ps   = -1;
    beat_count      = 0;
    last_beat       = '0;
    for (int i = 0; i < DEPTH; i++) begin
      history_valid[i]    = 1'b0;
      history_index[i]    = 0;
      history_current[i]  = '0;
      history_previous[i] = '0;
    end
  end

  function automatic void report(string message);
    errors++;
    $display("MISMATCH decoder port at %0.1f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Inputs on rising edges, outputs on falling edges
  // ---------------------------------------------------------------------------

  // The stream changes on falling edges, so the rising edge sees what the
  // design samples
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) history_valid[i] = 1'b0;
      beat_count = 0;
      last_beat  = '0;
    end else begin
      for (int i = DEPTH - 1; i > 0; i--) begin
        history_valid[i]    = history_valid[i-1];
        history_index[i]    = history_index[i-1];
        history_current[i]  = history_current[i-1];
        history_previous[i] = history_previous[i-1];
      end
      history_valid[0] = (dmd_valid === 1'b1);
      if (dmd_valid === 1'b1) begin
        history_index[0]    = beat_count;
        history_current[0]  = dmd_llr;
        history_previous[0] = last_beat;
        last_beat           = dmd_llr;
        beat_count++;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      if (dec_valid !== 1'b0 || dec_start !== 1'b0 || dec_llr !== 24'd0)
        report($sformatf("outputs not cleared in reset (valid %b start %b llr %h)", dec_valid, dec_start, dec_llr));
      for (int i = 0; i < DEPTH; i++) history_valid[i] = 1'b0;
      beat_count = 0;
      align_now  = 2'd0;
    end else begin
      check_output();
    end
  end

  task automatic check_output();
    logic        due;
    int          index;
    int          position;
    logic [3:0]  matching;
    logic [3:0]  choices;
    logic        at_offset;

    due = history_valid[LATENCY];
    index = history_index[LATENCY];

    if (dec_valid !== 1'b1 && dec_valid !== 1'b0)
      report($sformatf("dec_valid is %b", dec_valid));
    if (dec_start !== 1'b1 && dec_start !== 1'b0)
      report($sformatf("dec_start is %b", dec_start));
    if (dec_start === 1'b1 && dec_valid !== 1'b1)
      report("dec_start without dec_valid");

    if (!due) begin
      if (dec_valid === 1'b1)
        report($sformatf("dec_valid without an input beat %0d cycles before", LATENCY));
      return;
    end

    if (dec_valid !== 1'b1) begin
      report($sformatf("no output beat for input beat %0d", index));
      return;
    end
    outputs_seen++;

    // Realignment
    matching = '0;
    for (int a = 0; a < 4; a++)
      matching[a] = (realign(history_previous[LATENCY], history_current[LATENCY], a) === dec_llr);
    if (!matching[align_now]) begin
      choices = matching & align_allowed;
      if (choices == 4'd0) begin
        report($sformatf("beat %0d: dec_llr %h, expected %h (alignment %0d; allowed %b; previous %h current %h)",
                         index, dec_llr, realign(history_previous[LATENCY], history_current[LATENCY], align_now),
                         align_now, align_allowed, history_previous[LATENCY], history_current[LATENCY]));
      end else begin
        for (int a = 3; a >= 0; a--)
          if (choices[a]) align_now = 2'(a);
        align_changes++;
      end
    end
    if (lock_required && align_now != lock_offset[1:0])
      report($sformatf("beat %0d: alignment %0d while locked at %0d", index, align_now, lock_offset));

    // First beat after reset: realigned against the cleared register, no codeword position
    if (index == 0) begin
      if (dec_start === 1'b1)
        report("dec_start on the output of the first beat after reset");
      return;
    end

    // Codeword start
    position = (index - 1) % BEATS;
    at_offset = (position == int'(lock_offset) / 4) && (align_now == lock_offset[1:0]);
    if (dec_start === 1'b1) begin
      starts_seen++;
      last_start_ps = longint'($realtime * 1000.0);
      if (!at_offset)
        report($sformatf("dec_start on beat %0d (lane 0 at position %0d), expected only at offset %0d",
                         index, 4 * position + align_now, lock_offset));
    end
    if (lock_required && at_offset) begin
      starts_required++;
      if (dec_start !== 1'b1)
        report($sformatf("no dec_start on beat %0d while locked at offset %0d", index, lock_offset));
    end

    // Model's decoder stream
    if (lock_required && reference_enable && dec_llr !== reference[position])
      report($sformatf("beat %0d: dec_llr %h, decoder file line %0d holds %h", index, dec_llr, position, reference[position]));
  endtask

endmodule
