// Integrated clock gate for one register bank, with the bank's reset forcing it open.
module cgd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,   // domain reset, active high
  input  logic scan_en,
  output logic gclk
);

  logic gate_open;

  assign gate_open = enable | reset_active;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(gate_open),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule
