// Hermitian product acc[l] += conj(H[a][l]) v[a] over the rows of a pass, with the column norms.
module cgd_herm_array (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic [191:0] row_data,       // registered channel-store word
  input  logic [39:0]  t,              // forward product, Q in [39:20], I in [19:0]
  input  logic [31:0]  y,              // received sample, Q in [31:16], I in [15:0]
  input  logic         use_y,          // matched-filter row at t and y
  input  logic         acc_enable,     // a row is at the accumulators
  input  logic         acc_first,      // row 0
  input  logic         acc_mf,         // matched-filter pass at the accumulators
  input  logic         norm_enable,    // a matched-filter row is at the norm accumulators
  input  logic         norm_first,     // row 0
  input  logic         out_mf,         // matched-filter pass at the output
  output logic [383:0] sums,           // rnd(acc, 12 or 14), layer l in [48l+47:48l], I low
  output logic [191:0] norms           // layer l in [24l+23:24l]
);

  localparam int LAYERS = cgd_pkg::LAYERS;

  logic signed [19:0] v_i [LAYERS];
  logic signed [19:0] v_q [LAYERS];
  logic signed [11:0] h_i [LAYERS];
  logic signed [11:0] h_q [LAYERS];
  logic signed [5:0]  h_i_high [LAYERS];     // H[11:6], signed
  logic signed [5:0]  h_q_high [LAYERS];
  logic signed [6:0]  h_i_low [LAYERS];      // H[5:0], unsigned
  logic signed [6:0]  h_q_low [LAYERS];
  logic signed [25:0] high_ii [LAYERS];      // H_I v_I, upper half of H_I
  logic signed [25:0] high_qq [LAYERS];      // H_Q v_Q
  logic signed [25:0] high_iq [LAYERS];      // H_I v_Q
  logic signed [25:0] high_qi [LAYERS];      // H_Q v_I
  logic signed [25:0] low_ii [LAYERS];       // H_I v_I, lower half of H_I
  logic signed [25:0] low_qq [LAYERS];
  logic signed [25:0] low_iq [LAYERS];
  logic signed [25:0] low_qi [LAYERS];
  logic signed [32:0] term_i [LAYERS];       // H_I v_I + H_Q v_Q
  logic signed [32:0] term_q [LAYERS];       // H_I v_Q - H_Q v_I
  logic [22:0]        square_i [LAYERS];
  logic [22:0]        square_q [LAYERS];
  logic [23:0]        square_sum [LAYERS];
  logic [175:0]       norm_early;
  logic [175:0]       norm_term;
  logic signed [34:0] round_init;

  // V DISTRIBUTION
  // Every lane has its own copy of v, because a single register bank reaching all 32
  // multipliers took a tenth of the cycle in buffers.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (use_y) begin
        v_i[l] <= {{4{y[15]}}, y[15:0]};
        v_q[l] <= {{4{y[31]}}, y[31:16]};
      end else begin
        v_i[l] <= t[19:0];
        v_q[l] <= t[39:20];
      end
    end
  end

  // HALF PRODUCTS AND SQUARES
  // Each product is split at bit 6 of H, so that the row travels from the read register
  // to the lanes within the cycle of its first partial products.
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      h_i[l] = row_data[24*l +: 12];
      h_q[l] = row_data[24*l+12 +: 12];
      h_i_high[l] = row_data[24*l+6 +: 6];
      h_q_high[l] = row_data[24*l+18 +: 6];
      h_i_low[l] = {1'b0, row_data[24*l +: 6]};
      h_q_low[l] = {1'b0, row_data[24*l+12 +: 6]};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      high_ii[l] <= h_i_high[l] * v_i[l];
      high_qq[l] <= h_q_high[l] * v_q[l];
      high_iq[l] <= h_i_high[l] * v_q[l];
      high_qi[l] <= h_q_high[l] * v_i[l];
      low_ii[l] <= h_i_low[l] * v_i[l];
      low_qq[l] <= h_q_low[l] * v_q[l];
      low_iq[l] <= h_i_low[l] * v_q[l];
      low_qi[l] <= h_q_low[l] * v_i[l];
      square_i[l] <= h_i[l] * h_i[l];
      square_q[l] <= h_q[l] * h_q[l];
    end
  end

  // LANE TERMS
  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      term_i[l] <= (33'(high_ii[l]) <<< 6) + (33'(high_qq[l]) <<< 6) + 33'(low_ii[l]) + 33'(low_qq[l]);
      term_q[l] <= (33'(high_iq[l]) <<< 6) - (33'(high_qi[l]) <<< 6) + 33'(low_iq[l]) - 33'(low_qi[l]);
    end
  end

  // NORM TERMS
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      square_sum[l] = 24'(square_i[l]) + 24'(square_q[l]);
    end
  end

  // The second register puts the norm beat one cycle behind the sums, as the uplink
  // sends it, without a later pass overwriting the norms before they leave.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      norm_early[22*l +: 22] <= square_sum[l][23:2];
    end
    norm_term <= norm_early;
  end

  cgd_norm_acc u_norm_acc (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .enable(norm_enable),
    .first(norm_first),
    .term(norm_term),
    .norm(norms)
  );

  // ACCUMULATORS
  // Row 0 loads the rounding constant with its terms, so that the output is a plain shift.
  assign round_init = acc_mf ? 35'sd8192 : 35'sd2048;

  for (genvar l = 0; l < LAYERS; l++) begin : g_acc
    logic               acc_clk;
    logic signed [34:0] acc_i;
    logic signed [34:0] acc_q;

    cgd_clock_gate u_gate (
      .clk(clk),
      .enable(acc_enable),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gclk(acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_i <= (acc_first ? round_init : acc_i) + 35'(term_i[l]);
      acc_q <= (acc_first ? round_init : acc_q) + 35'(term_q[l]);
    end

    // OUTPUT SHIFT
    assign sums[48*l +: 24] = out_mf ? {{3{acc_i[34]}}, acc_i[34:14]} : {acc_i[34], acc_i[34:12]};
    assign sums[48*l+24 +: 24] = out_mf ? {{3{acc_q[34]}}, acc_q[34:14]} : {acc_q[34], acc_q[34:12]};
  end

endmodule
