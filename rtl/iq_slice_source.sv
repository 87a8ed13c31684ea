// Wakeup state of one source operand: woken, countdown, poison and dependence vector.
module iq_slice_source
  import iq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          valid,
  input  logic                          held_local,     // compares of a source in a valid entry
  input  logic [REMOTES-1:0]            held_remote,
  input  logic                          held_done,
  input  logic                          lane_local,     // compares of the lane writing the entry
  input  logic [REMOTES-1:0]            lane_remote,
  input  logic                          lane_done,

  input  logic                          pick_valid,
  input  logic [LAT_W-1:0]              pick_countdown,
  input  logic                          pick_ready,
  input  logic [SLOTS-1:0]              pick_vector,
  input  logic [REMOTES-1:0][LAT_W-1:0] remote_countdown,
  input  logic [REMOTES-1:0]            remote_ready,
  input  logic [REMOTES-1:0][SLOTS-1:0] remote_vector,

  input  logic [SLOTS-1:0]              ver_hit,
  input  logic [SLOTS-1:0]              ver_miss,

  output logic                          woken,
  output logic                          poison,
  output logic [SLOTS-1:0]              vector,
  output logic                          cancel,       // reset by a miss at this edge
  output logic                          ready_next     // for a source that stays in its entry
);

  logic                 local_match;
  logic [REMOTES-1:0]   remote_match;
  logic                 done_match;

  logic [LAT_W-1:0] countdown;
  logic             keep;
  logic             wake_local;
  logic             wake_remote;
  logic             wake;
  logic [LAT_W-1:0] remote_countdown_sel;
  logic             held_remote_ready;
  logic [SLOTS-1:0] remote_vector_sel;
  logic [LAT_W-1:0] countdown_held;
  logic [LAT_W-1:0] countdown_next;

  assign local_match = held_local | lane_local;
  assign remote_match = held_remote | lane_remote;
  assign done_match = held_done | lane_done;

  // REMOTE WAKE
  always_comb begin
    remote_countdown_sel = '0;
    held_remote_ready = 1'b0;
    remote_vector_sel = '0;
    for (int k = 0; k < REMOTES; k++) begin
      remote_countdown_sel = remote_countdown_sel | ({LAT_W{remote_match[k]}} & remote_countdown[k]);
      held_remote_ready = held_remote_ready | (held_remote[k] & remote_ready[k]);
      remote_vector_sel = remote_vector_sel | ({SLOTS{remote_match[k] & ~done_match}} & remote_vector[k]);
    end
  end

  // CANCEL AND WAKE
  // Matches are only made by waiting sources, so they never meet keep. A free
  // entry drops its sources, which is how a new entry starts with none woken.
  assign cancel = valid & woken & |(vector & ver_miss);
  assign keep = valid & woken & ~cancel;

  // A local pick dropped by a miss still loads the countdown and vector, to
  // keep the verdict off those paths. The source stays not woken, and a
  // source that is not woken has its countdown and vector loaded again by
  // the wake that sets it.
  assign wake_local = local_match & ~done_match;
  assign wake_remote = |remote_match & ~done_match & ~local_match;
  assign wake = done_match | (local_match & pick_valid) | (|remote_match);

  // NEXT STATE
  assign countdown_held = (countdown == '0) ? '0 : countdown - 1'b1;

  // The countdown of a waiting source is left to run down, since every wake
  // loads it, which keeps the verdicts off this path.
  always_comb begin
    if (done_match) begin
      countdown_next = '0;
    end else if (wake_local) begin
      countdown_next = pick_countdown;
    end else if (wake_remote) begin
      countdown_next = remote_countdown_sel;
    end else begin
      countdown_next = countdown_held;
    end
  end

  // Readiness of a new entry is formed per lane, so only held compares count here.
  always_comb begin
    if (held_done) begin
      ready_next = 1'b1;
    end else if (held_local) begin
      ready_next = pick_ready;
    end else if (|held_remote) begin
      ready_next = held_remote_ready;
    end else begin
      ready_next = keep & (countdown_held == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      woken <= 1'b0;
    end else begin
      woken <= wake | keep;
    end
  end

  always_ff @(posedge clk) begin
    countdown <= countdown_next;
    vector <= ({SLOTS{wake_local}} & pick_vector) | remote_vector_sel | ({SLOTS{keep}} & vector & ~ver_hit);
  end

  // A source reset by a miss stays poisoned until it is woken again.
  always_ff @(posedge clk) begin
    poison <= valid & ~held_done & ~(held_local & pick_valid) & ~|held_remote & (poison | cancel);
  end

endmodule
