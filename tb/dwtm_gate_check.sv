// ===========================================================================
// dwtm_gate_check.sv : closed clock gates of idle engines, bound checker
// ===========================================================================

`timescale 1ns/1ps

package dwtm_gate_check_pkg;

  localparam int ENGINES = 8;

  // Checked edges per gate
  bit     bound        [ENGINES] = '{default: 1'b0};
  longint idle_edges   [ENGINES] = '{default: 0};
  longint stall_edges  [ENGINES] = '{default: 0};

  function automatic string gate_name(int engine);
    case (engine)
      0:       return "u_l1_vert.u_gate";
      1:       return "u_l1_horz.u_gate";
      2:       return "u_lx_sched.u_gate";
      3:       return "u_lx_vert.u_gate";
      4:       return "u_lx_horz.u_gate";
      5:       return "u_mask.u_gate";
      6:       return "u_lx_sched.g_two.u_cycle_gate";
      default: return "u_lx_vert.g_two.u_cycle_gate";
    endcase
  endfunction

endpackage

// ===========================================================================
// Check of one gate
// ===========================================================================

// Sampled at the rising edge of clk, the enable tells whether the gate
// passes that edge, because the gate latches it while clk is low.
module dwtm_gate_check #(
  parameter int ENGINE = 0
) (
  input logic clk,
  input logic rst,
  input logic run_next,
  input logic scan_en,
  input logic tile_active,
  input logic enable
);

  import dwtm_gate_check_pkg::*;

  logic armed = 1'b0;
  logic reset_q;
  logic run_q;

  initial begin
    bound[ENGINE] = 1'b1;
  end

  // Copies of the engine's own reset and run registers, armed by a reset
  always_ff @(posedge clk) begin
    reset_q <= rst;
    run_q   <= run_next;
    if (reset_q) begin
      armed <= 1'b1;
    end
  end

  // Closed edges
  always @(posedge clk) begin
    if (armed && !scan_en && !reset_q) begin
      if (!tile_active) begin
        idle_edges[ENGINE] = idle_edges[ENGINE] + 1;
        if (enable) begin
          $error("gate check: %s enabled between tiles", gate_name(ENGINE));
        end
      end else if (!run_q) begin
        stall_edges[ENGINE] = stall_edges[ENGINE] + 1;
        if (enable) begin
          $error("gate check: %s enabled while the block is stalled", gate_name(ENGINE));
        end
      end
    end
  end

endmodule

// ===========================================================================
// Report
// ===========================================================================

// The report is given once the block has waited WAIT_EDGES edges for input
// with no beat on any port. The testbench leaves it so only after its last
// input beat, in its final 256 cycles. Within a tile it always offers a
// beat, and between tiles in_tready is low until the tile retires.
module dwtm_gate_report #(
  parameter int WAIT_EDGES = 200
) (
  input logic clk,
  input logic in_tvalid,
  input logic in_tready,
  input logic l1_tvalid,
  input logic l1_tready,
  input logic lx_tvalid,
  input logic lx_tready,
  input logic cbs_tvalid,
  input logic cbs_tready
);

  import dwtm_gate_check_pkg::*;

  int waiting  = 0;
  bit reported = 1'b0;

  function automatic int bound_count();
    int count = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      count += int'(bound[engine]);
    end
    return count;
  endfunction

  task automatic report();
    string counts;
    string missing;

    reported = 1'b1;
    if (bound_count() == 0) begin
      $display("gate check: no engine gate in this design, nothing checked");
      return;
    end

    // Edges per gate
    counts  = "";
    missing = "";
    for (int engine = 0; engine < ENGINES; engine++) begin
      counts = {counts, $sformatf(" %s %0d+%0d", gate_name(engine), idle_edges[engine], stall_edges[engine])};
      if (!bound[engine] || idle_edges[engine] + stall_edges[engine] == 0) begin
        missing = {missing, " ", gate_name(engine)};
      end
    end
    $display("gate check: closed edges checked, between tiles+stalled:%s", counts);
    if (missing != "") begin
      $error("gate check: never checked:%s", missing);
    end
  endtask

  // Wait for input
  always @(posedge clk) begin
    if (in_tready && !in_tvalid && !(l1_tvalid && l1_tready) && !(lx_tvalid && lx_tready)
        && !(cbs_tvalid && cbs_tready)) begin
      if (waiting < WAIT_EDGES) begin
        waiting++;
        if (waiting == WAIT_EDGES) begin
          report();
        end
      end
    end else begin
      waiting = 0;
    end
  end

  // A report given only here follows the verdict line, which fails the run
  final begin
    if (!reported) begin
      report();
      if (bound_count() != 0) begin
        $error("gate check: the block never waited %0d edges for input, no report before the verdict", WAIT_EDGES);
      end
    end
  end

endmodule

// ===========================================================================
// Binding
// ===========================================================================

// The engines exist only in the RTL, so a netlist gets the report alone
bind l1_vert  dwtm_gate_check #(.ENGINE(0)) u_gate_check (.clk, .rst, .run_next, .scan_en, .tile_active,
                                                           .enable(u_gate.enable));
bind l1_horz  dwtm_gate_check #(.ENGINE(1)) u_gate_check (.clk, .rst, .run_next, .scan_en, .tile_active,
                                                           .enable(u_gate.enable));
bind lx_sched dwtm_gate_check #(.ENGINE(2)) u_gate_check (.clk, .rst, .run_next, .scan_en, .tile_active,
                                                           .enable(u_gate.enable));
bind lx_vert  dwtm_gate_check #(.ENGINE(3)) u_gate_check (.clk, .rst, .run_next, .scan_en, .tile_active,
                                                           .enable(u_gate.enable));
bind lx_horz  dwtm_gate_check #(.ENGINE(4)) u_gate_check (.clk, .rst, .run_next, .scan_en, .tile_active,
                                                           .enable(u_gate.enable));
bind mask     dwtm_gate_check #(.ENGINE(5)) u_gate_check (.clk, .rst, .run_next, .scan_en, .tile_active,
                                                           .enable(u_gate.enable));

// The every-cycle gates of the levels 2 to 5 engine, which exist at two
// lanes only, follow the same rule as the engine's step gate
bind lx_sched dwtm_gate_check #(.ENGINE(6)) u_cycle_gate_check (.clk, .rst, .run_next, .scan_en, .tile_active,
                                                                 .enable(g_two.u_cycle_gate.enable));
bind lx_vert  dwtm_gate_check #(.ENGINE(7)) u_cycle_gate_check (.clk, .rst, .run_next, .scan_en, .tile_active,
                                                                 .enable(g_two.u_cycle_gate.enable));

bind dwtm dwtm_gate_report u_gate_report (.clk, .in_tvalid, .in_tready, .l1_tvalid, .l1_tready, .lx_tvalid,
                                          .lx_tready, .cbs_tvalid, .cbs_tready);

// ===========================================================================
// Steps of the levels 2 to 5 engine
// ===========================================================================

// At two lanes the scheduler, the vertical unit and the row pipe each keep
// a copy of the step phase and must advance in the same cycle of every
// step. When reset ends no pass may be running in the vertical unit, whose
// pass fields have no reset, until the scheduler starts one.
module dwtm_step_check (
  input logic clk,
  input logic rst_local,
  input logic sched_phase,
  input logic vert_phase,
  input logic horz_phase,
  input logic job_active
);

  logic was_reset = 1'b0;
  logic armed     = 1'b0;

  // Armed by the first reset, since a random start state precedes it
  always @(posedge clk) begin
    if (armed && !rst_local && (sched_phase != vert_phase || horz_phase != vert_phase)) begin
      $error("step check: step phases differ (scheduler %0d, vertical %0d, row pipe %0d)",
             sched_phase, vert_phase, horz_phase);
    end
    if (was_reset && !rst_local && job_active) begin
      $error("step check: a pass of u_lx_vert is running when reset ends");
    end
    was_reset <= rst_local;
    if (rst_local) begin
      armed <= 1'b1;
    end
  end

endmodule

bind dwtm dwtm_step_check u_step_check (.clk, .rst_local(u_lx_vert.rst_local), .sched_phase(u_lx_sched.phase),
                                        .vert_phase(u_lx_vert.phase), .horz_phase(u_lx_horz.g_two.phase),
                                        .job_active(u_lx_vert.job_active));
