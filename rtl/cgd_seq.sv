// Admission history of the CG engine, indexed by age in intervals, with the phase inside the interval.
module cgd_seq
  import cgd_pkg::*;
#(
  parameter int HISTORY = 8
) (
  input  logic                 clk,
  input  logic                 reset_active,
  input  logic                 scan_en,
  input  logic                 adm_valid,
  input  logic [5:0]           adm_slot,
  input  logic [2:0]           adm_prb,
  output logic [5:0]           phase,          // (t - 1) mod II for age 0
  output logic [HISTORY-1:0]   hist_valid,     // entry a was admitted at t = 64a + phase + 1
  output logic [HISTORY*9-1:0] hist_tag        // entry a in [9a+8:9a]: {prb, slot}
);

  logic shift;
  logic shift_clk;

  // Admissions come whole intervals apart, so only the first one after an idle
  // stretch can move the phase, and then the history holds nothing valid.
  assign shift = adm_valid | (phase == 6'(II - 1));

  always_ff @(posedge clk) begin
    if (reset_active) begin
      phase <= '0;
      hist_valid <= '0;
    end else begin
      phase <= shift ? 6'd0 : phase + 6'd1;
      if (shift)
        hist_valid <= {hist_valid[HISTORY-2:0], adm_valid};
    end
  end

  cgd_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    hist_tag <= {hist_tag[(HISTORY-1)*9-1:0], adm_prb, adm_slot};
  end

  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   adm_valid && (|hist_valid) |-> phase == 6'(II - 1))
    else $error("cgd_seq: admission off the interval grid");

endmodule
