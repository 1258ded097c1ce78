// Received samples of the slice's 16 antennas for the matched filter, in two groups of eight.
module cgd_y_regs (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic         load,           // YSMP beat
  input  logic         group,
  input  logic [255:0] data,
  input  logic [3:0]   row,
  output logic [31:0]  sample         // y of antenna row, one edge after row
);

  logic [255:0] group_data [2];

  // SAMPLE GROUPS
  for (genvar g = 0; g < 2; g++) begin : g_group
    logic         group_clk;
    logic [255:0] samples;

    cgd_clock_gate u_gate (
      .clk(clk),
      .enable(load && group == g[0]),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      samples <= data;
    end

    assign group_data[g] = samples;
  end

  // ROW SELECT
  always_ff @(posedge clk) begin
    sample <= group_data[row[3]][32*row[2:0] +: 32];
  end

endmodule
