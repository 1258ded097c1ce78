// CG engine: sigma^2 p, dot products, divisions, x, r, z and p updates at fixed times from admission.
module cgd_cg
  import cgd_pkg::*;
(
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  // admission
  input  logic         adm_valid,
  input  logic [5:0]   adm_slot,
  input  logic [2:0]   adm_prb,
  input  logic [15:0]  adm_sigma_a,
  input  logic [23:0]  adm_sigma_d,
  // reduction
  input  logic         red_valid,
  input  logic [1:0]   red_kind,
  input  logic [415:0] red_data,
  // direction broadcast
  output logic         dir_valid,
  output logic [2:0]   dir_prb,
  output logic [255:0] dir_data,
  // completion
  output logic         done_valid,
  output logic [5:0]   done_slot,
  // output reads of x and of the diagonal word
  input  logic         xo_req,
  input  logic [5:0]   xo_addr,
  output logic         xo_gnt,
  output logic         xo_rvalid,
  output logic [255:0] xo_rdata,
  input  logic         do_req,
  input  logic [5:0]   do_addr,
  output logic         do_gnt,
  output logic         do_rvalid,
  output logic [255:0] do_rdata,
  // measured iteration latency
  output logic [7:0]   loop_cycles
);

  // LATENCIES
  localparam int RD_LAT = 2;                          // read request to registered data
  localparam int UL_STAGES = 2;                       // uplink station and reduction
  localparam int RED_LAT = DL_LAT + SLICE_LAT + UL_STAGES;
  localparam int SC_LAT = 4;
  localparam int DOT_LAT = 4;
  localparam int DIV_LAT = 7;

  // SCHEDULE CHECK
  // Counts, for given pads, the accesses that meet modulo II on one resource.
  // Hold windows of the banks count as accesses in every cycle they span.
  localparam int RES_MEM_P = 0;
  localparam int RES_MEM_R = 1;
  localparam int RES_MEM_X = 2;
  localparam int RES_MEM_DIAG = 3;
  localparam int RES_SCALE = 4;
  localparam int RES_DOT = 5;
  localparam int RES_DIV = 6;
  localparam int RES_W = 7;
  localparam int RES_Z = 8;
  localparam int RES_UPDATE = 9;
  localparam int RES_ALPHA = 10;
  localparam int RES_QUOTIENT = 11;
  localparam int RES_P_HOLD = 12;
  localparam int RESOURCES = 13;

  function automatic int schedule_clashes(input int pad_j, input int pad_x, input int pad_p);
    int uses [RESOURCES*II];
    int sigma, gamma, alpha, rupd, jacobi, xupd, rho, beta, pupd;
    int jacobi0, rho0;
    sigma = RED_LAT - (SC_LAT - 1);
    gamma = sigma + SC_LAT;
    alpha = gamma + DOT_LAT;
    rupd = alpha + DIV_LAT;
    jacobi = rupd + SC_LAT + pad_j;
    xupd = jacobi + 1 + pad_x;
    rho = jacobi + SC_LAT;
    beta = rho + DOT_LAT;
    pupd = beta + DIV_LAT + pad_p;
    jacobi0 = RED_LAT + 3 + DIV_LAT + 8;
    rho0 = jacobi0 + SC_LAT;
    for (int r = 0; r < RESOURCES; r++)
      for (int t = 0; t < II; t++)
        uses[r * II + t] = 0;

    for (int k = 0; k < 3; k++) begin
      int b;
      b = Q + k * P;
      uses[RES_MEM_P * II + (b - RD_LAT) % II] += 1;
      uses[RES_MEM_P * II + (b + sigma - RD_LAT) % II] += 1;
      uses[RES_MEM_P * II + (b + xupd - RD_LAT) % II] += 1;
      uses[RES_MEM_X * II + (b + xupd + SC_LAT) % II] += 1;
      if (k > 0)
        uses[RES_MEM_X * II + (b + xupd + SC_LAT - 1 - RD_LAT) % II] += 1;
      uses[RES_SCALE * II + (b + sigma) % II] += 1;
      uses[RES_SCALE * II + (b + xupd) % II] += 1;
      uses[RES_DOT * II + (b + gamma) % II] += 1;
      uses[RES_DIV * II + (b + alpha) % II] += 1;
      uses[RES_UPDATE * II + (b + xupd + SC_LAT) % II] += 1;
      for (int t = b + sigma; t <= b + gamma; t++)
        uses[RES_P_HOLD * II + t % II] += 1;
      for (int t = b + rupd + 1; t <= b + xupd; t++)
        uses[RES_ALPHA * II + t % II] += 1;
      for (int t = b + sigma + SC_LAT; t <= b + (k < 2 ? rupd : gamma); t++)
        uses[RES_W * II + t % II] += 1;
      uses[RES_QUOTIENT * II + (b + rupd) % II] += 1;
      if (k < 2) begin
        uses[RES_MEM_P * II + (b + pupd - RD_LAT) % II] += 1;
        uses[RES_MEM_P * II + (b + pupd + SC_LAT) % II] += 1;
        uses[RES_MEM_R * II + (b + rupd + SC_LAT - 1 - RD_LAT) % II] += 1;
        uses[RES_MEM_R * II + (b + rupd + SC_LAT) % II] += 1;
        uses[RES_MEM_R * II + (b + rho - RD_LAT) % II] += 1;
        uses[RES_MEM_DIAG * II + (b + jacobi - RD_LAT) % II] += 1;
        uses[RES_SCALE * II + (b + rupd) % II] += 1;
        uses[RES_SCALE * II + (b + jacobi) % II] += 1;
        uses[RES_SCALE * II + (b + pupd) % II] += 1;
        uses[RES_DOT * II + (b + rho) % II] += 1;
        uses[RES_DIV * II + (b + beta) % II] += 1;
        for (int t = b + rupd + SC_LAT; t <= b + jacobi; t++)
          uses[RES_UPDATE * II + t % II] += 1;
        uses[RES_UPDATE * II + (b + pupd + SC_LAT) % II] += 1;
        for (int t = b + jacobi + SC_LAT; t <= b + pupd + SC_LAT - 1; t++)
          uses[RES_Z * II + t % II] += 1;
        for (int t = b + beta + DIV_LAT; t <= b + pupd; t++)
          uses[RES_QUOTIENT * II + t % II] += 1;
      end
    end

    uses[RES_MEM_R * II + (RED_LAT + 1) % II] += 1;
    uses[RES_MEM_R * II + (jacobi0 - RD_LAT) % II] += 1;
    uses[RES_MEM_R * II + (rho0 - RD_LAT) % II] += 1;
    uses[RES_MEM_P * II + rho0 % II] += 1;
    uses[RES_MEM_DIAG * II + (RED_LAT + 2 + DIV_LAT + 17) % II] += 1;
    uses[RES_SCALE * II + jacobi0 % II] += 1;
    uses[RES_DOT * II + rho0 % II] += 1;
    uses[RES_Z * II + rho0 % II] += 1;

    schedule_clashes = 0;
    for (int r = 0; r < RESOURCES; r++)
      for (int t = 0; t < II; t++)
        if (uses[r * II + t] > 1)
          schedule_clashes += uses[r * II + t] - 1;
  endfunction

  // The Jacobi step and the p update are in the loop, so their pads are kept
  // smallest first; the x update is not.
  function automatic int choose_pads();
    choose_pads = -1;
    for (int total = 0; total < 8 && choose_pads < 0; total++)
      for (int pad_j = 0; pad_j <= total && choose_pads < 0; pad_j++)
        for (int pad_x = 0; pad_x < 8 && choose_pads < 0; pad_x++)
          if (schedule_clashes(pad_j, pad_x, total - pad_j) == 0)
            choose_pads = 256 * pad_j + 16 * pad_x + total - pad_j;
  endfunction

  // ITERATION STEPS, FROM THE BROADCAST
  // The Jacobi step, the x update and the p update wait by the smallest pads
  // that the schedule check above accepts.
  localparam int PADS = choose_pads();
  localparam int PAD_J = PADS / 256;
  localparam int PAD_X = PADS / 16 % 16;
  localparam int PAD_P = PADS % 16;

  localparam int O_SIGMA = RED_LAT - (SC_LAT - 1);    // combine stage meets W
  localparam int O_GAMMA = O_SIGMA + SC_LAT;
  localparam int O_ALPHA = O_GAMMA + DOT_LAT;
  localparam int O_RUPD = O_ALPHA + DIV_LAT;
  localparam int O_JACOBI = O_RUPD + SC_LAT + PAD_J;
  localparam int O_XUPD = O_JACOBI + 1 + PAD_X;
  localparam int O_RHO = O_JACOBI + SC_LAT;
  localparam int O_BETA = O_RHO + DOT_LAT;
  localparam int O_PUPD = O_BETA + DIV_LAT + PAD_P;
  localparam int O_WR_P = O_PUPD + SC_LAT;

  if (PADS < 0) begin : g_no_schedule
    $error("cgd_cg: no padding keeps the schedule free of collisions");
  end

  localparam int B0 = Q;
  localparam int B1 = Q + P;
  localparam int B2 = Q + 2 * P;

  // MATCHED-FILTER STEPS, FROM ADMISSION
  localparam int T_MF = RED_LAT;
  localparam int T_NORM = T_MF + 1;
  localparam int T_WR_R0 = T_MF + 1;
  localparam int T_JACOBI0 = T_NORM + 2 + DIV_LAT + 8;
  localparam int T_RHO0 = T_JACOBI0 + SC_LAT;
  localparam int T_RHO0_DONE = T_RHO0 + DOT_LAT;
  localparam int T_WR_DIAG = T_NORM + 2 + DIV_LAT + 16;

  localparam int T_LAST = B2 + O_XUPD + SC_LAT;
  localparam int HISTORY = (T_LAST - 1) / II + 1;

  // SCALE UNIT OPERATIONS
  localparam logic [2:0] OP_SIGMA = 3'd0;             // w = W + rnd(S_A p, 16)
  localparam logic [2:0] OP_RUPD = 3'd1;              // r - scale(w, alpha)
  localparam logic [2:0] OP_XUPD = 3'd2;              // x + scale(p, alpha)
  localparam logic [2:0] OP_XUPD0 = 3'd3;             // scale(p, alpha), x0 = 0
  localparam logic [2:0] OP_JACOBI = 3'd4;            // J(r)
  localparam logic [2:0] OP_PUPD = 3'd5;              // z + scale(p, beta)

  // SEQUENCER
  logic [5:0]           phase;
  logic [HISTORY-1:0]   hist_valid;
  logic [HISTORY*9-1:0] hist_tag;

  cgd_seq #(
    .HISTORY(HISTORY)
  ) u_seq (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .adm_valid(adm_valid),
    .adm_slot(adm_slot),
    .adm_prb(adm_prb),
    .phase(phase),
    .hist_valid(hist_valid),
    .hist_tag(hist_tag)
  );

  logic [2:0] ev_rd_dir;
  logic [5:0] tg_rd_dir;
  logic [2:0] ev_dir;
  logic [2:0] tg_dir;
  logic [2:0] ev_rd_sigma;
  logic [5:0] tg_rd_sigma;
  logic [2:0] ev_sigma;
  logic [2:0] tg_sigma;
  logic [2:0] ev_gamma;
  logic [2:0] ev_alpha;
  logic [2:0] tg_alpha;
  logic [2:0] ev_rd_xupd;
  logic [5:0] tg_rd_xupd;
  logic [2:0] ev_xupd;
  logic [2:0] ev_wr_x;
  logic [5:0] tg_wr_x;
  logic [1:0] ev_rd_x;
  logic [5:0] tg_rd_x;
  logic [1:0] ev_rupd;
  logic [1:0] ev_rd_r;
  logic [5:0] tg_rd_r;
  logic [1:0] ev_wr_r;
  logic [5:0] tg_wr_r;
  logic [1:0] ev_rd_diag;
  logic [5:0] tg_rd_diag;
  logic [1:0] ev_jacobi;
  logic [1:0] ev_rd_r_rho;
  logic [5:0] tg_rd_r_rho;
  logic [1:0] ev_rho;
  logic [1:0] ev_beta;
  logic [2:0] tg_beta;
  logic [1:0] ev_rd_pupd;
  logic [5:0] tg_rd_pupd;
  logic [1:0] ev_pupd;
  logic [1:0] ev_wr_p;
  logic [5:0] tg_wr_p;
  logic ev_mf;
  logic ev_norm;
  logic ev_wr_r0;
  logic [5:0] tg_wr_r0;
  logic ev_rd_r_jacobi0;
  logic [5:0] tg_rd_r_jacobi0;
  logic ev_jacobi0;
  logic ev_rd_r_rho0;
  logic [5:0] tg_rd_r_rho0;
  logic ev_rho0;
  logic ev_wr_p0;
  logic [5:0] tg_wr_p0;
  logic ev_rho0_done;
  logic [2:0] tg_rho0_done;
  logic ev_wr_diag;
  logic [5:0] tg_wr_diag;

  // Steps that need only their strobe leave the tag open.
  /* verilator lint_off PINCONNECTEMPTY */
  cgd_event #(.HISTORY(HISTORY), .COUNT(3), .TIME0(B0 - RD_LAT), .TIME1(B1 - RD_LAT), .TIME2(B2 - RD_LAT)) u_ev_rd_dir (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_dir), .tag(tg_rd_dir)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(3), .TIME0(B0), .TIME1(B1), .TIME2(B2), .TAG_LOW(6), .TAG_BITS(3)) u_ev_dir (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_dir), .tag(tg_dir)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(3), .TIME0(B0 + O_SIGMA - RD_LAT), .TIME1(B1 + O_SIGMA - RD_LAT), .TIME2(B2 + O_SIGMA - RD_LAT)) u_ev_rd_sigma (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_sigma), .tag(tg_rd_sigma)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(3), .TIME0(B0 + O_SIGMA), .TIME1(B1 + O_SIGMA), .TIME2(B2 + O_SIGMA), .TAG_BITS(3)) u_ev_sigma (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_sigma), .tag(tg_sigma)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(3), .TIME0(B0 + O_GAMMA), .TIME1(B1 + O_GAMMA), .TIME2(B2 + O_GAMMA)) u_ev_gamma (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_gamma), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(3), .TIME0(B0 + O_ALPHA), .TIME1(B1 + O_ALPHA), .TIME2(B2 + O_ALPHA), .TAG_BITS(3)) u_ev_alpha (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_alpha), .tag(tg_alpha)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(3), .TIME0(B0 + O_XUPD - RD_LAT), .TIME1(B1 + O_XUPD - RD_LAT), .TIME2(B2 + O_XUPD - RD_LAT)) u_ev_rd_xupd (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_xupd), .tag(tg_rd_xupd)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(3), .TIME0(B0 + O_XUPD), .TIME1(B1 + O_XUPD), .TIME2(B2 + O_XUPD)) u_ev_xupd (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_xupd), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(3), .TIME0(B0 + O_XUPD + SC_LAT), .TIME1(B1 + O_XUPD + SC_LAT), .TIME2(B2 + O_XUPD + SC_LAT)) u_ev_wr_x (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_wr_x), .tag(tg_wr_x)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B1 + O_XUPD + SC_LAT - 1 - RD_LAT), .TIME1(B2 + O_XUPD + SC_LAT - 1 - RD_LAT)) u_ev_rd_x (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_x), .tag(tg_rd_x)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_RUPD), .TIME1(B1 + O_RUPD)) u_ev_rupd (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rupd), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_RUPD + SC_LAT - 1 - RD_LAT), .TIME1(B1 + O_RUPD + SC_LAT - 1 - RD_LAT)) u_ev_rd_r (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_r), .tag(tg_rd_r)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_RUPD + SC_LAT), .TIME1(B1 + O_RUPD + SC_LAT)) u_ev_wr_r (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_wr_r), .tag(tg_wr_r)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_JACOBI - RD_LAT), .TIME1(B1 + O_JACOBI - RD_LAT)) u_ev_rd_diag (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_diag), .tag(tg_rd_diag)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_JACOBI), .TIME1(B1 + O_JACOBI)) u_ev_jacobi (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_jacobi), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_RHO - RD_LAT), .TIME1(B1 + O_RHO - RD_LAT)) u_ev_rd_r_rho (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_r_rho), .tag(tg_rd_r_rho)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_RHO), .TIME1(B1 + O_RHO)) u_ev_rho (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rho), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_BETA), .TIME1(B1 + O_BETA), .TAG_BITS(3)) u_ev_beta (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_beta), .tag(tg_beta)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_PUPD - RD_LAT), .TIME1(B1 + O_PUPD - RD_LAT)) u_ev_rd_pupd (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_pupd), .tag(tg_rd_pupd)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_PUPD), .TIME1(B1 + O_PUPD)) u_ev_pupd (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_pupd), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(2), .TIME0(B0 + O_WR_P), .TIME1(B1 + O_WR_P)) u_ev_wr_p (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_wr_p), .tag(tg_wr_p)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_MF)) u_ev_mf (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_mf), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_NORM)) u_ev_norm (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_norm), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_WR_R0)) u_ev_wr_r0 (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_wr_r0), .tag(tg_wr_r0)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_JACOBI0 - RD_LAT)) u_ev_rd_r_jacobi0 (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_r_jacobi0), .tag(tg_rd_r_jacobi0)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_JACOBI0)) u_ev_jacobi0 (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_jacobi0), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_RHO0 - RD_LAT)) u_ev_rd_r_rho0 (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rd_r_rho0), .tag(tg_rd_r_rho0)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_RHO0)) u_ev_rho0 (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rho0), .tag()
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_RHO0)) u_ev_wr_p0 (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_wr_p0), .tag(tg_wr_p0)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_RHO0_DONE), .TAG_BITS(3)) u_ev_rho0_done (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_rho0_done), .tag(tg_rho0_done)
  );

  cgd_event #(.HISTORY(HISTORY), .COUNT(1), .TIME0(T_WR_DIAG)) u_ev_wr_diag (
    .clk, .reset_active, .phase, .hist_valid, .hist_tag, .strobe(ev_wr_diag), .tag(tg_wr_diag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SETTINGS OF THE SUBCARRIERS IN FLIGHT
  logic [15:0] sigma_a [8];                           // by state slot mod 8
  logic [23:0] sigma_d;
  logic [7:0]  sigma_a_clk;
  logic        sigma_d_clk;

  for (genvar i = 0; i < 8; i++) begin : g_sigma_a
    cgd_clock_gate u_gate (
      .clk(clk),
      .enable(adm_valid && adm_slot[2:0] == 3'(i)),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gclk(sigma_a_clk[i])
    );

    logic [15:0] value;

    always_ff @(posedge sigma_a_clk[i]) begin
      value <= adm_sigma_a;
    end

    assign sigma_a[i] = value;
  end

  // S_D is used only up to the diagonal word, within the interval of admission.
  cgd_clock_gate u_sigma_d_gate (
    .clk(clk),
    .enable(adm_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(sigma_d_clk)
  );

  always_ff @(posedge sigma_d_clk) begin
    sigma_d <= adm_sigma_d;
  end

  // STATE MEMORIES
  logic [255:0] p_read;
  logic [255:0] r_read;
  logic [255:0] x_read;
  logic [255:0] diag_read;
  logic [255:0] scale_word;                           // r, x or p update
  logic [255:0] z_word;
  logic [255:0] r0_word;
  logic [255:0] diag_word;
  logic         x_busy;
  logic         diag_busy;

  cgd_state_ram #(
    .REQUESTERS(6)
  ) u_mem_p (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .request({ev_wr_p0, |ev_wr_p, |ev_rd_pupd, |ev_rd_xupd, |ev_rd_sigma, |ev_rd_dir}),
    .write(6'b110000),
    .address({tg_wr_p0, tg_wr_p, tg_rd_pupd, tg_rd_xupd, tg_rd_sigma, tg_rd_dir}),
    .write_data(ev_wr_p0 ? z_word : scale_word),
    .read_data(p_read)
  );

  cgd_state_ram #(
    .REQUESTERS(6)
  ) u_mem_r (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .request({ev_rd_r_rho0, ev_rd_r_jacobi0, ev_wr_r0, |ev_rd_r_rho, |ev_wr_r, |ev_rd_r}),
    .write(6'b001010),
    .address({tg_rd_r_rho0, tg_rd_r_jacobi0, tg_wr_r0, tg_rd_r_rho,
              tg_wr_r, tg_rd_r}),
    .write_data(ev_wr_r0 ? r0_word : scale_word),
    .read_data(r_read)
  );

  // Output reads take the cycles that the schedule leaves free.
  assign x_busy = (|ev_rd_x) | (|ev_wr_x);
  assign diag_busy = (|ev_rd_diag) | ev_wr_diag;
  assign xo_gnt = xo_req & ~x_busy;
  assign do_gnt = do_req & ~diag_busy;

  cgd_state_ram #(
    .REQUESTERS(3)
  ) u_mem_x (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .request({xo_gnt, |ev_wr_x, |ev_rd_x}),
    .write(3'b010),
    .address({xo_addr, tg_wr_x, tg_rd_x}),
    .write_data(scale_word),
    .read_data(x_read)
  );

  cgd_state_ram #(
    .REQUESTERS(3)
  ) u_mem_diag (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .request({do_gnt, ev_wr_diag, |ev_rd_diag}),
    .write(3'b010),
    .address({do_addr, tg_wr_diag, tg_rd_diag}),
    .write_data(diag_word),
    .read_data(diag_read)
  );

  logic [1:0] xo_pending;
  logic [1:0] do_pending;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      xo_pending <= '0;
      do_pending <= '0;
    end else begin
      xo_pending <= {xo_pending[0], xo_gnt};
      do_pending <= {do_pending[0], do_gnt};
    end
  end

  assign xo_rvalid = xo_pending[1];
  assign xo_rdata = x_read;
  assign do_rvalid = do_pending[1];
  assign do_rdata = diag_read;

  // DIRECTION BROADCAST
  assign dir_valid = |ev_dir;
  assign dir_prb = tg_dir;
  assign dir_data = p_read;

  // MATCHED FILTER: r0 = sat16(b)
  logic r0_clk;

  cgd_clock_gate u_r0_gate (
    .clk(clk),
    .enable(ev_mf),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    for (int j = 0; j < 16; j++) begin
      logic signed [25:0] b;
      b = $signed(red_data[26*j +: 26]);
      if (b > 26'sd32767)
        r0_word[16*j +: 16] <= 16'h7fff;
      else if (b < -26'sd32768)
        r0_word[16*j +: 16] <= 16'h8000;
      else
        r0_word[16*j +: 16] <= 16'(b);
    end
  end

  // DIAGONAL
  cgd_diag u_diag (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .norm_load(ev_norm),
    .norm(red_data[207:0]),
    .sigma_d(sigma_d),
    .word(diag_word)
  );

  // DIVISION FOR ALPHA AND BETA
  logic [34:0]       rho [8];                         // by state slot mod 8
  logic              dot_valid;
  logic signed [47:0] dot_sum;
  logic              quot_valid;
  logic              quot_beta;
  logic [15:0]       quot_mantissa;
  logic signed [6:0] quot_exponent;
  logic              quot_zero;
  logic [34:0]       rho_alpha;
  logic [34:0]       rho_beta;

  assign rho_alpha = rho[tg_alpha];
  assign rho_beta = rho[tg_beta];

  // alpha is ZERO unless gamma > 0; a gamma of 0 is ZERO in the unit itself.
  cgd_div #(
    .TAG(1)
  ) u_div (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .in_valid((|ev_alpha) | (|ev_beta)),
    .in_tag(|ev_beta),
    .in_numerator((|ev_beta) ? dot_sum : {13'd0, rho_alpha}),
    .in_denominator((|ev_beta) ? {13'd0, rho_beta} : dot_sum),
    .in_force_zero((|ev_alpha) & dot_sum[47]),
    .out_valid(quot_valid),
    .out_tag(quot_beta),
    .out_mantissa(quot_mantissa),
    .out_exponent(quot_exponent),
    .out_zero(quot_zero)
  );

  // rho_k is read for beta in the same cycle as rho_k+1 replaces it.
  logic [7:0] rho_clk;

  for (genvar i = 0; i < 8; i++) begin : g_rho
    logic rho_write;

    assign rho_write = ((|ev_beta) && tg_beta == 3'(i))
                       || (ev_rho0_done && tg_rho0_done == 3'(i));

    cgd_clock_gate u_gate (
      .clk(clk),
      .enable(rho_write),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gclk(rho_clk[i])
    );

    logic [34:0] value;

    always_ff @(posedge rho_clk[i]) begin
      value <= dot_sum[34:0];
    end

    assign rho[i] = value;
  end

  // alpha is held for the x update, which follows the r update.
  logic [15:0]       alpha_mantissa;
  logic signed [6:0] alpha_exponent;
  logic              alpha_zero;
  logic              alpha_clk;

  cgd_clock_gate u_alpha_gate (
    .clk(clk),
    .enable(quot_valid & ~quot_beta),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha_mantissa <= quot_mantissa;
    alpha_exponent <= quot_exponent;
    alpha_zero <= quot_zero;
  end

  // SCALE UNIT
  logic              scale_valid;
  logic [2:0]        scale_op;
  logic [16*27-1:0]  scale_value;
  logic [8*16-1:0]   scale_mantissa;
  logic [8*7-1:0]    scale_exponent;
  logic [7:0]        scale_zero;
  logic [255:0]      jacobi_word;
  logic              mix_valid;
  logic [2:0]        mix_op;
  logic [16*27-1:0]  mix_addend;
  logic [16*27-1:0]  mix_result;
  logic [16*27-1:0]  w_word;                          // A-product w, 27-bit elements

  function automatic logic [16*27-1:0] widen(input logic [255:0] word);
    for (int j = 0; j < 16; j++)
      widen[27*j +: 27] = 27'($signed(word[16*j +: 16]));
  endfunction

  assign scale_valid = (|ev_sigma) | (|ev_rupd) | (|ev_jacobi) | ev_jacobi0 | (|ev_xupd)
                       | (|ev_pupd);
  assign jacobi_word = ev_jacobi0 ? diag_word : diag_read;

  always_comb begin
    if (|ev_rupd)
      scale_value = w_word;
    else if (|ev_jacobi)
      scale_value = widen(scale_word);
    else if (ev_jacobi0)
      scale_value = widen(r_read);
    else
      scale_value = widen(p_read);

    if (|ev_sigma)
      scale_op = OP_SIGMA;
    else if (|ev_rupd)
      scale_op = OP_RUPD;
    else if (ev_xupd[0])
      scale_op = OP_XUPD0;
    else if (|ev_xupd)
      scale_op = OP_XUPD;
    else if ((|ev_jacobi) | ev_jacobi0)
      scale_op = OP_JACOBI;
    else
      scale_op = OP_PUPD;

    for (int l = 0; l < 8; l++) begin
      if (|ev_sigma) begin
        scale_mantissa[16*l +: 16] = sigma_a[tg_sigma];
        scale_exponent[7*l +: 7] = -7'sd16;
        scale_zero[l] = 1'b0;
      end else if (|ev_xupd) begin
        scale_mantissa[16*l +: 16] = alpha_mantissa;
        scale_exponent[7*l +: 7] = alpha_exponent;
        scale_zero[l] = alpha_zero;
      end else if ((|ev_jacobi) | ev_jacobi0) begin
        scale_mantissa[16*l +: 16] = {1'b1, jacobi_word[32*l +: 15]};
        scale_exponent[7*l +: 7] = 7'sd8 - 7'(jacobi_word[32*l+15 +: 5]);
        scale_zero[l] = ~(|jacobi_word[32*l+15 +: 5]);
      end else begin
        scale_mantissa[16*l +: 16] = quot_mantissa;
        scale_exponent[7*l +: 7] = quot_exponent;
        scale_zero[l] = quot_zero;
      end
    end
  end

  cgd_scale #(
    .TAG(3)
  ) u_scale (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .in_valid(scale_valid),
    .in_tag(scale_op),
    .in_value(scale_value),
    .in_mantissa(scale_mantissa),
    .in_exponent(scale_exponent),
    .in_zero(scale_zero),
    .mix_valid(mix_valid),
    .mix_tag(mix_op),
    .mix_addend(mix_addend),
    .mix_subtract(mix_op == OP_RUPD),
    .mix_saturate(mix_op != OP_SIGMA),
    .result(mix_result)
  );

  always_comb begin
    case (mix_op)
      OP_SIGMA: begin
        for (int j = 0; j < 16; j++)
          mix_addend[27*j +: 27] = 27'($signed(red_data[26*j +: 26]));
      end
      OP_RUPD: mix_addend = widen(r_read);
      OP_XUPD: mix_addend = widen(x_read);
      OP_PUPD: mix_addend = widen(z_word);
      default: mix_addend = '0;
    endcase
  end

  // SCALE RESULTS
  logic w_clk;
  logic z_clk;
  logic update_clk;

  cgd_clock_gate u_w_gate (
    .clk(clk),
    .enable(mix_valid && mix_op == OP_SIGMA),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(w_clk)
  );

  cgd_clock_gate u_z_gate (
    .clk(clk),
    .enable(mix_valid && mix_op == OP_JACOBI),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(z_clk)
  );

  cgd_clock_gate u_update_gate (
    .clk(clk),
    .enable(mix_valid && mix_op != OP_SIGMA && mix_op != OP_JACOBI),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(update_clk)
  );

  always_ff @(posedge w_clk) begin
    w_word <= mix_result;
  end

  always_ff @(posedge z_clk) begin
    for (int j = 0; j < 16; j++)
      z_word[16*j +: 16] <= mix_result[27*j +: 16];
  end

  always_ff @(posedge update_clk) begin
    for (int j = 0; j < 16; j++)
      scale_word[16*j +: 16] <= mix_result[27*j +: 16];
  end

  // DOT PRODUCTS
  // p of the sigma^2 p step is held for gamma, which saves a read of p.
  logic [255:0] p_hold;
  logic         p_hold_clk;

  cgd_clock_gate u_p_hold_gate (
    .clk(clk),
    .enable(|ev_sigma),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(p_hold_clk)
  );

  always_ff @(posedge p_hold_clk) begin
    p_hold <= p_read;
  end

  cgd_dot u_dot (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .in_valid((|ev_gamma) | (|ev_rho) | ev_rho0),
    .in_a((|ev_gamma) ? p_hold : r_read),
    .in_b((|ev_gamma) ? w_word : widen(z_word)),
    .out_valid(dot_valid),
    .out_sum(dot_sum)
  );

  // COMPLETION
  assign done_valid = ev_wr_x[2];
  assign done_slot = tg_wr_x;

  // LOOP MEASUREMENT
  // Cycles from the steepest-descent broadcast read of p to the write of p1,
  // taken from the memory requests themselves.
  logic [7:0] cycle_count;
  logic [7:0] loop_start [2];                         // by state slot mod 2
  logic [1:0] start_clk;
  logic       loop_clk;

  always_ff @(posedge clk) begin
    if (reset_active)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 8'd1;
  end

  for (genvar i = 0; i < 2; i++) begin : g_loop_start
    cgd_clock_gate u_gate (
      .clk(clk),
      .enable(ev_rd_dir[0] && tg_rd_dir[0] == 1'(i)),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gclk(start_clk[i])
    );

    logic [7:0] value;

    always_ff @(posedge start_clk[i]) begin
      value <= cycle_count;
    end

    assign loop_start[i] = value;
  end

  cgd_clock_gate u_loop_gate (
    .clk(clk),
    .enable(ev_wr_p[0]),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (reset_active)
      loop_cycles <= '0;
    else
      loop_cycles <= cycle_count - loop_start[tg_wr_p[0]];
  end

  // SCHEDULE CHECKS
  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   ev_mf |-> red_valid && red_kind == UL_MF)
    else $error("cgd_cg: matched-filter beat missing at its time");

  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   ev_norm |-> red_valid && red_kind == UL_NORM)
    else $error("cgd_cg: norm beat missing at its time");

  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   mix_valid && mix_op == OP_SIGMA |-> red_valid && red_kind == UL_APROD)
    else $error("cgd_cg: A-product beat missing at its time");

  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   $onehot0({|ev_sigma, |ev_rupd, |ev_jacobi, ev_jacobi0, |ev_xupd, |ev_pupd}))
    else $error("cgd_cg: scale unit asked for twice in one cycle");

  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   $onehot0({|ev_gamma, |ev_rho, ev_rho0}))
    else $error("cgd_cg: dot unit asked for twice in one cycle");

  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   $onehot0({|ev_alpha, |ev_beta}))
    else $error("cgd_cg: division unit asked for twice in one cycle");

  assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
                   (|ev_alpha) | (|ev_beta) |-> dot_valid)
    else $error("cgd_cg: division without its dot product");

endmodule
