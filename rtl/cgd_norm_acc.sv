// Partial column norms of the eight layers, accumulated over the rows of a matched-filter pass.
module cgd_norm_acc (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic         enable,        // a matched-filter row is at the input
  input  logic         first,         // row 0
  input  logic [175:0] term,          // floor(|H|^2 / 4) of layer l in [22l+21:22l]
  output logic [191:0] norm           // layer l in [24l+23:24l]
);

  localparam int LAYERS = cgd_pkg::LAYERS;

  logic        acc_clk;
  logic [23:0] acc [LAYERS];

  cgd_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  // ACCUMULATORS
  // The sums wrap modulo 2^24, as the frozen design defines them.
  always_ff @(posedge acc_clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      acc[l] <= (first ? 24'd0 : acc[l]) + 24'(term[22*l +: 22]);
    end
  end

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      norm[24*l +: 24] = acc[l];
    end
  end

endmodule
