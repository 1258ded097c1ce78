// Forward product t = H p of one channel row a cycle, eight complex lanes and an adder tree.
module cgd_fwd_array (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic [255:0] p_data,         // direction from the DIR beat
  input  logic         p_capture,      // DIR beat at the input register
  input  logic         p_start,        // row 0 of an A-product at the macro output
  input  logic [191:0] row_data,       // registered channel-store word
  output logic [39:0]  t               // t of the row, Q in [39:20], I in [19:0]
);

  localparam int LAYERS = cgd_pkg::LAYERS;

  logic               hold_clk;
  logic               active_clk;
  logic [255:0]       p_hold;
  logic [255:0]       p_active;
  logic signed [5:0]  h_i_high [LAYERS];     // H[11:6], signed
  logic signed [5:0]  h_q_high [LAYERS];
  logic signed [6:0]  h_i_low [LAYERS];      // H[5:0], unsigned
  logic signed [6:0]  h_q_low [LAYERS];
  logic signed [15:0] p_i [LAYERS];
  logic signed [15:0] p_q [LAYERS];
  logic signed [21:0] high_ii [LAYERS];      // H_I p_I, upper half of H_I
  logic signed [21:0] high_qq [LAYERS];      // H_Q p_Q
  logic signed [21:0] high_iq [LAYERS];      // H_I p_Q
  logic signed [21:0] high_qi [LAYERS];      // H_Q p_I
  logic signed [21:0] low_ii [LAYERS];       // H_I p_I, lower half of H_I
  logic signed [21:0] low_qq [LAYERS];
  logic signed [21:0] low_iq [LAYERS];
  logic signed [21:0] low_qi [LAYERS];
  logic signed [29:0] pair_sum_i [LAYERS/2];
  logic signed [29:0] pair_sum_q [LAYERS/2];
  logic signed [29:0] pair_i [LAYERS/2];
  logic signed [29:0] pair_q [LAYERS/2];
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  // DIRECTION REGISTERS
  // The next DIR beat can arrive while the rows of this pass are still on their way to
  // the lanes, so p is held once at the input and moved to the lanes with row 0.
  cgd_clock_gate u_hold_gate (
    .clk(clk),
    .enable(p_capture),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    p_hold <= p_data;
  end

  cgd_clock_gate u_active_gate (
    .clk(clk),
    .enable(p_start),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    p_active <= p_hold;
  end

  // HALF PRODUCTS
  // Each product is split at bit 6 of H, so that the row travels from the read register
  // to the lanes within the cycle of its first partial products.
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      h_i_high[l] = row_data[24*l+6 +: 6];
      h_q_high[l] = row_data[24*l+18 +: 6];
      h_i_low[l] = {1'b0, row_data[24*l +: 6]};
      h_q_low[l] = {1'b0, row_data[24*l+12 +: 6]};
      p_i[l] = p_active[32*l +: 16];
      p_q[l] = p_active[32*l+16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      high_ii[l] <= h_i_high[l] * p_i[l];
      high_qq[l] <= h_q_high[l] * p_q[l];
      high_iq[l] <= h_i_high[l] * p_q[l];
      high_qi[l] <= h_q_high[l] * p_i[l];
      low_ii[l] <= h_i_low[l] * p_i[l];
      low_qq[l] <= h_q_low[l] * p_q[l];
      low_iq[l] <= h_i_low[l] * p_q[l];
      low_qi[l] <= h_q_low[l] * p_i[l];
    end
  end

  // PAIR SUMS
  always_comb begin
    for (int j = 0; j < LAYERS / 2; j++) begin
      pair_sum_i[j] = '0;
      pair_sum_q[j] = '0;
      for (int l = 2 * j; l < 2 * j + 2; l++) begin
        pair_sum_i[j] = pair_sum_i[j] + (30'(high_ii[l]) <<< 6) - (30'(high_qq[l]) <<< 6)
                        + 30'(low_ii[l]) - 30'(low_qq[l]);
        pair_sum_q[j] = pair_sum_q[j] + (30'(high_iq[l]) <<< 6) + (30'(high_qi[l]) <<< 6)
                        + 30'(low_iq[l]) + 30'(low_qi[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_i <= pair_sum_i;
    pair_q <= pair_sum_q;
  end

  // ROUNDED SUM
  always_comb begin
    sum_i = 32'sd2048;
    sum_q = 32'sd2048;
    for (int j = 0; j < LAYERS / 2; j++) begin
      sum_i = sum_i + 32'(pair_i[j]);
      sum_q = sum_q + 32'(pair_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    t <= {20'(sum_q >>> 12), 20'(sum_i >>> 12)};
  end

endmodule
