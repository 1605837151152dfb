// ===========================================================================
// dwtm_ll1_check.sv : LL1 source timing at the shared engine, bound checker
// ===========================================================================

`timescale 1ns/1ps

package dwtm_ll1_check_pkg;

  longint rows_checked = 0;

endpackage

// Counted in the engine's own gated cycles, as the interlock counts them:
// a row starts 2 x BEATS or more after the row before, and BEATS + 1 or
// more after that row's last pair, one more for an odd BEATS after a row
// with gaps. At two lanes LL1 comes one value a cycle and the rules hold
// for the cycle of each row's value 1, which completes its first pair:
// 4 x BEATS or more after value 1 of the row before, and 2 x BEATS + 2 or
// more after that row's last value, two more for an odd BEATS after a row
// whose last value came more than 2 x BEATS - 2 cycles after its value 1.
// A row also holds exactly 2 x BEATS values.
module dwtm_ll1_check #(
  parameter int LANES = 4
) (
  input logic       gclk,
  input logic       cycle_clk,
  input logic       rst_local,
  input logic       start_seen,
  input logic       ll1_valid,
  input logic       ll1_row_last,
  input logic [9:0] cfg_beats
);

  import dwtm_ll1_check_pkg::*;

  longint cycle     = 0;
  longint row_start = 0;
  longint row_end   = 0;
  bit     have_row  = 1'b0;
  bit     in_row    = 1'b0;
  bit     gapped    = 1'b0;
  longint beats;
  longint end_room;

  always @(posedge gclk) begin
    if (LANES == 4) begin
      four_lane_cycle();
    end
  end

  always @(posedge cycle_clk) begin
    if (LANES == 2) begin
      two_lane_cycle();
    end
  end

  task automatic four_lane_cycle();
    cycle++;
    if (rst_local || start_seen) begin
      have_row = 1'b0;
      in_row   = 1'b0;
    end else begin
      if (ll1_valid && !in_row) begin
        beats    = longint'(cfg_beats);
        end_room = beats + 1 + ((beats % 2 == 1 && gapped) ? 1 : 0);
        if (have_row && cycle - row_start < 2 * beats) begin
          $error("ll1 check: row starts %0d cycles after the row before, under 2 x BEATS = %0d",
                 cycle - row_start, 2 * beats);
        end
        if (have_row && cycle - row_end < end_room) begin
          $error("ll1 check: row starts %0d cycles after the last pair of the row before, under %0d",
                 cycle - row_end, end_room);
        end
        if (have_row) begin
          rows_checked++;
        end
        row_start = cycle;
        gapped    = 1'b0;
        in_row    = 1'b1;
      end else if (in_row && !ll1_valid) begin
        gapped = 1'b1;
      end
      if (ll1_valid && ll1_row_last) begin
        row_end  = cycle;
        in_row   = 1'b0;
        have_row = 1'b1;
      end
    end
  endtask

  int value_index = 0;

  task automatic two_lane_cycle();
    cycle++;
    if (rst_local || start_seen) begin
      have_row    = 1'b0;
      value_index = 0;
    end else if (ll1_valid) begin
      beats = longint'(cfg_beats);
      if (value_index == 1) begin
        end_room = 2 * beats + 2 + ((beats % 2 == 1 && gapped) ? 2 : 0);
        if (have_row && cycle - row_start < 4 * beats) begin
          $error("ll1 check: value 1 of a row %0d cycles after that of the row before, under 4 x BEATS = %0d",
                 cycle - row_start, 4 * beats);
        end
        if (have_row && cycle - row_end < end_room) begin
          $error("ll1 check: value 1 of a row %0d cycles after the last value of the row before, under %0d",
                 cycle - row_end, end_room);
        end
        if (have_row) begin
          rows_checked++;
        end
        row_start = cycle;
      end
      if (ll1_row_last) begin
        if (value_index != 2 * beats - 1) begin
          $error("ll1 check: a row of %0d values, not 2 x BEATS = %0d", value_index + 1, 2 * beats);
        end
        row_end     = cycle;
        gapped      = (cycle - row_start > 2 * beats - 2);
        have_row    = 1'b1;
        value_index = 0;
      end else begin
        value_index++;
      end
    end
  endtask

endmodule

// One line at the end of the run, so that a check that never ran is seen
module dwtm_ll1_report;

  import dwtm_ll1_check_pkg::*;

  final begin
    $display("ll1 check: %0d rows checked against the LL1 source rules", rows_checked);
  end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

bind lx_sched dwtm_ll1_check #(.LANES(LANES)) u_ll1_check (.gclk, .cycle_clk, .rst_local, .start_seen, .ll1_valid,
                                                          .ll1_row_last, .cfg_beats);
bind dwtm     dwtm_ll1_report u_ll1_report ();
