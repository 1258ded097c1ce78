// One scheduled step of the CG engine: a strobe at fixed times from admission and the subcarrier it serves.
module cgd_event
  import cgd_pkg::*;
#(
  parameter int HISTORY = 8,
  parameter int COUNT = 1,
  parameter int TIME0 = 2,
  parameter int TIME1 = 2,
  parameter int TIME2 = 2,
  parameter int TAG_LOW = 0,                  // tag is {prb, slot}[TAG_LOW +: TAG_BITS]
  parameter int TAG_BITS = 6
) (
  input  logic                 clk,
  input  logic                 reset_active,
  input  logic [5:0]           phase,
  input  logic [HISTORY-1:0]   hist_valid,
  input  logic [HISTORY*9-1:0] hist_tag,
  output logic [COUNT-1:0]     strobe,        // strobe[i] is 1 in the cycle at TIMEi
  output logic [TAG_BITS-1:0]  tag            // {prb, slot} of that subcarrier, part
);

  localparam int TIMES [3] = '{TIME0, TIME1, TIME2};

  logic [COUNT-1:0] due;

  // The strobe is decoded a cycle ahead and registered.
  for (genvar i = 0; i < COUNT; i++) begin : g_time
    localparam int AHEAD = TIMES[i] - 2;
    if (AHEAD < 0 || (AHEAD + 1) / II >= HISTORY) begin : g_outside
      $error("cgd_event: time outside the history");
    end
    assign due[i] = hist_valid[AHEAD / II] & (phase == 6'(AHEAD % II));
  end

  always_ff @(posedge clk) begin
    if (reset_active)
      strobe <= '0;
    else
      strobe <= due;
  end

  always_comb begin
    tag = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (strobe[i])
        tag = tag | hist_tag[9*((TIMES[i] - 1) / II) + TAG_LOW +: TAG_BITS];
    end
  end

endmodule
