// Uplink input stations of the four slices and the exact four-way reduction.
module cgd_ul
  import cgd_pkg::*;
(
  input  logic          clk,
  input  logic          reset_active,
  input  logic          scan_en,
  input  logic [3:0]    ul_valid,        // slice s in bit s
  input  logic [7:0]    ul_kind,         // slice s in [2s+1:2s]
  input  logic [1535:0] ul_data,         // slice s in [384s+383:384s]
  output logic          red_valid,
  output logic [1:0]    red_kind,
  output logic [415:0]  red_data
);

  localparam int ELEMENTS = 16;

  logic [3:0]   station_valid;
  logic [1:0]   station_kind [4];
  logic [383:0] station_data [4];
  logic [3:0]   station_clk;
  logic         reduce_clk;
  logic [415:0] sum;

  // INPUT STATIONS
  always_ff @(posedge clk) begin
    if (reset_active)
      station_valid <= '0;
    else
      station_valid <= ul_valid;
  end

  for (genvar s = 0; s < 4; s++) begin : g_station
    cgd_clock_gate u_gate (
      .clk(clk),
      .enable(ul_valid[s]),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gclk(station_clk[s])
    );

    logic [1:0]   kind;
    logic [383:0] data;

    always_ff @(posedge station_clk[s]) begin
      kind <= ul_kind[2*s +: 2];
      data <= ul_data[384*s +: 384];
    end

    assign station_kind[s] = kind;
    assign station_data[s] = data;
  end

  // REDUCTION
  // Sums are signed for A-products and the matched filter and unsigned for
  // norms; both kinds use the same 24-bit fields and 26-bit result fields.
  always_comb begin
    for (int j = 0; j < ELEMENTS; j++) begin
      logic [25:0] total;
      total = '0;
      for (int s = 0; s < 4; s++) begin
        logic [23:0] field;
        logic        extend;
        field = station_data[s][24*j +: 24];
        extend = field[23] & (station_kind[0] != UL_NORM);
        total = total + {{2{extend}}, field};
      end
      sum[26*j +: 26] = total;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active)
      red_valid <= 1'b0;
    else
      red_valid <= station_valid[0];
  end

  cgd_clock_gate u_reduce_gate (
    .clk(clk),
    .enable(station_valid[0]),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    red_kind <= station_kind[0];
    red_data <= sum;
  end

  // The four beats of a pass arrive together and agree in kind.
  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   station_valid[0] |-> (&station_valid) && station_kind[1] == station_kind[0]
                   && station_kind[2] == station_kind[0] && station_kind[3] == station_kind[0])
    else $error("cgd_ul: uplink beats of one pass disagree");

  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   !station_valid[0] |-> !(|station_valid))
    else $error("cgd_ul: uplink beat without slice 0");

endmodule
