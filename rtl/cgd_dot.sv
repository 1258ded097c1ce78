// Exact dot product of two 8-layer complex vectors, summed over the 16 real elements.
module cgd_dot (
  input  logic                clk,
  input  logic                reset_active,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [16*16-1:0]    in_a,           // element j in [16j+15:16j], signed
  input  logic [16*27-1:0]    in_b,           // element j in [27j+26:27j], signed
  output logic                out_valid,      // 4 cycles after in_valid
  output logic signed [47:0]  out_sum
);

  // INPUT REGISTER
  logic              d0_valid;
  logic [16*16-1:0]  d0_a;
  logic [16*27-1:0]  d0_b;
  logic              d0_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      d0_valid <= 1'b0;
    else
      d0_valid <= in_valid;
  end

  cgd_clock_gate u_d0_gate (
    .clk(clk),
    .enable(in_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(d0_clk)
  );

  always_ff @(posedge d0_clk) begin
    d0_a <= in_a;
    d0_b <= in_b;
  end

  // BYTE PRODUCTS
  logic               d1_valid;
  logic signed [35:0] d1_low [16];
  logic signed [35:0] d1_high [16];
  logic               d1_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      d1_valid <= 1'b0;
    else
      d1_valid <= d0_valid;
  end

  cgd_clock_gate u_d1_gate (
    .clk(clk),
    .enable(d0_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    for (int j = 0; j < 16; j++) begin
      d1_low[j] <= $signed(d0_b[27*j +: 27]) * $signed({1'b0, d0_a[16*j +: 8]});
      d1_high[j] <= $signed(d0_b[27*j +: 27]) * $signed(d0_a[16*j+8 +: 8]);
    end
  end

  // GROUP SUMS
  logic               d2_valid;
  logic signed [37:0] d2_low [4];
  logic signed [37:0] d2_high [4];
  logic               d2_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      d2_valid <= 1'b0;
    else
      d2_valid <= d1_valid;
  end

  cgd_clock_gate u_d2_gate (
    .clk(clk),
    .enable(d1_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    for (int g = 0; g < 4; g++) begin
      d2_low[g] <= 38'(d1_low[4*g]) + 38'(d1_low[4*g+1]) + 38'(d1_low[4*g+2]) + 38'(d1_low[4*g+3]);
      d2_high[g] <= 38'(d1_high[4*g]) + 38'(d1_high[4*g+1]) + 38'(d1_high[4*g+2])
                    + 38'(d1_high[4*g+3]);
    end
  end

  // TOTAL
  logic d3_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      out_valid <= 1'b0;
    else
      out_valid <= d2_valid;
  end

  cgd_clock_gate u_d3_gate (
    .clk(clk),
    .enable(d2_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    out_sum <= 48'(d2_low[0]) + 48'(d2_low[1]) + 48'(d2_low[2]) + 48'(d2_low[3])
               + (48'(d2_high[0]) <<< 8) + (48'(d2_high[1]) <<< 8)
               + (48'(d2_high[2]) <<< 8) + (48'(d2_high[3]) <<< 8);
  end

endmodule
