// =============================================================================
// fsync_tb_pkg.sv
// Testbench constants and helper functions
// =============================================================================

`timescale 1ns/1ps

package fsync_tb_pkg;

  // ---------------------------------------------------------------------------
  // Code and stream
  // ---------------------------------------------------------------------------

  localparam int BEATS     = 2044;
  localparam int POSITIONS = 8176;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_PASS_RANGE   = 12'h008;
  localparam logic [11:0] ADDR_ACQ_CONFIG   = 12'h00C;
  localparam logic [11:0] ADDR_PROBE_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h018;
  localparam logic [11:0] ADDR_STATUS       = 12'h020;
  localparam logic [11:0] ADDR_BEST         = 12'h024;
  localparam logic [11:0] ADDR_LOCK_OFFSET  = 12'h028;
  localparam logic [11:0] ADDR_PASS_CYCLES  = 12'h02C;
  localparam logic [11:0] ADDR_PROBE_DATA   = 12'h030;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_STOP  = 32'h2;
  localparam logic [31:0] COMMAND_PROBE = 32'h4;

  localparam logic [2:0] EVENT_LOCK     = 3'b001;
  localparam logic [2:0] EVENT_UNLOCK   = 3'b010;
  localparam logic [2:0] EVENT_ACQ_FAIL = 3'b100;

  // ---------------------------------------------------------------------------
  // Acquisition states
  // ---------------------------------------------------------------------------

  localparam int STATE_IDLE    = 0;
  localparam int STATE_CAPTURE = 1;
  localparam int STATE_SWEEP   = 2;
  localparam int STATE_LOAD    = 3;
  localparam int STATE_CONFIRM = 4;
  localparam int STATE_LOCKED  = 5;

  // ---------------------------------------------------------------------------
  // AHB-Lite encodings
  // ---------------------------------------------------------------------------

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] realign(logic [23:0] previous, logic [23:0] current, int alignment);
    logic [47:0] joined;
    joined = {current, previous} >> (6 * alignment);
    return joined[23:0];
  endfunction

  function automatic string state_name(int state);
    case (state)
      STATE_IDLE:    return "IDLE";
      STATE_CAPTURE: return "CAPTURE";
      STATE_SWEEP:   return "SWEEP";
      STATE_LOAD:    return "LOAD";
      STATE_CONFIRM: return "CONFIRM";
      STATE_LOCKED:  return "LOCKED";
      default:       return $sformatf("INVALID(%0d)", state);
    endcase
  endfunction

  function automatic int pass_count(int candidates);
    return (POSITIONS + candidates - 1) / candidates;
  endfunction

endpackage
