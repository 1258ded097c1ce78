// Admission at interval boundaries, y-buffer read bursts and the PRB-slot and state-slot rings.
module cgd_sched
  import cgd_pkg::*;
(
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,

  // settings
  input  logic         settings_valid,
  input  logic [15:0]  sigma_a,
  input  logic [23:0]  sigma_d,

  // y buffer
  input  logic [5:0]   ybuf_written,
  input  logic [31:0]  ybuf_frame,
  output logic         ybuf_read_next,
  output logic         ybuf_read,
  output logic [7:0]   ybuf_rd_addr,
  output logic         ybuf_release,
  input  logic [255:0] ybuf_rd_data,       // macro 1 in [255:128], macro 0 in [127:0]

  // PRB ring
  input  logic         prb_resident,
  input  logic [3:0]   prb_resident_tag,
  output logic         prb_free,
  input  logic         prb_clear,          // the channel stream starts again; nothing is admitted yet

  // state slots
  input  logic         slot_free,
  output logic [63:0]  slot_frame,

  // admission to the CG engine
  output logic         adm_valid,
  output logic [5:0]   adm_slot,
  output logic [2:0]   adm_prb,
  output logic [15:0]  adm_sigma_a,
  output logic [23:0]  adm_sigma_d,

  // scheduled downlink beats
  output logic         mfst_valid,
  output logic [2:0]   mfst_prb,
  output logic         ysmp_valid,
  output logic [1:0]   ysmp_slice,
  output logic         ysmp_group,
  output logic [255:0] ysmp_data
);

  // PHASES OF THE INTERVAL
  // The decision is taken 14 cycles before t = 0. The eight reads follow from
  // t = -11, their registered words enter the downlink from t = -9 to t = -2,
  // and the MFST enters it at t = 0, phase 0 of the next interval.
  localparam int PHASE_BITS = $clog2(II);
  localparam logic [PHASE_BITS-1:0] DECIDE_PHASE = PHASE_BITS'(II - 14);
  localparam logic [PHASE_BITS-1:0] READ_PHASE = PHASE_BITS'(II - 11);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(II - 1);
  localparam int FREE_TIME = Q + 2 * P + DL_LAT + SLICE_LAST_READ + 1;
  localparam int TIMER_BITS = $clog2(FREE_TIME);

  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] read_index_next;

  always_ff @(posedge clk) begin
    if (reset_active)
      phase <= '0;
    else
      phase <= phase + 1'b1;
  end

  // ADMISSION DECISION
  logic       admit;
  logic       admitted;                    // the decision of this interval was to admit
  logic [5:0] ybuf_taken;                  // subcarriers admitted, modulo 64
  logic [5:0] state_head;
  logic [6:0] slots_used;
  logic [3:0] prb_seq;
  logic [3:0] subcarrier;                  // subcarrier of the PRB, 0 to 11
  logic [7:0] resident;
  logic [3:0] resident_tag [8];
  logic       prb_ready;

  logic       conditions_met;              // registered a cycle before the decision
  logic       decide_now;

  assign prb_ready = resident[prb_seq[2:0]] & (resident_tag[prb_seq[2:0]] == prb_seq);
  assign admit = decide_now & conditions_met;

  // The conditions are taken a cycle early. Between two decisions each of them
  // can only turn from false to true, so the early view is safe.
  always_ff @(posedge clk) begin
    if (reset_active) begin
      decide_now <= 1'b0;
      conditions_met <= 1'b0;
    end else begin
      decide_now <= (phase == DECIDE_PHASE - 1'b1);
      conditions_met <= settings_valid
                      & (ybuf_written != ybuf_taken)
                      & prb_ready
                      & (slots_used != 7'd64);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      admitted <= 1'b0;
      ybuf_taken <= 6'd0;
      state_head <= 6'd0;
      prb_seq <= 4'd0;
      subcarrier <= 4'd0;
    end else begin
      if (decide_now)
        admitted <= conditions_met;
      if (admit) begin
        ybuf_taken <= ybuf_taken + 6'd1;
        state_head <= state_head + 6'd1;
        if (subcarrier == 4'd11) begin
          subcarrier <= 4'd0;
          prb_seq <= prb_seq + 4'd1;
        end else begin
          subcarrier <= subcarrier + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active)
      slots_used <= 7'd0;
    else
      slots_used <= slots_used + {6'd0, admit} - {6'd0, slot_free};
  end

  // ADMITTED SUBCARRIER
  logic       admit_gclk;
  logic [4:0] burst_slot;
  logic       prb_last;                    // last subcarrier of its PRB

  cgd_clock_gate u_admit_gate (
    .clk(clk),
    .enable(admit),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(admit_gclk)
  );

  always_ff @(posedge admit_gclk) begin
    burst_slot <= ybuf_taken[4:0];
    adm_slot <= state_head;
    adm_prb <= prb_seq[2:0];
    prb_last <= (subcarrier == 4'd11);
  end

  assign mfst_prb = adm_prb;
  assign adm_sigma_a = sigma_a;
  assign adm_sigma_d = sigma_d;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      adm_valid <= 1'b0;
      mfst_valid <= 1'b0;
    end else begin
      adm_valid <= admitted & (phase == LAST_PHASE);
      mfst_valid <= admitted & (phase == LAST_PHASE);
    end
  end

  // FRAME FLAGS PER STATE SLOT
  logic        frame_gclk;
  logic [63:0] frame_next;
  logic        frame_start;                // flag of the next subcarrier, a cycle early

  always_ff @(posedge clk)
    frame_start <= ybuf_frame[ybuf_taken[4:0]];

  always_comb begin
    frame_next = slot_frame;
    frame_next[state_head] = frame_start;
  end

  cgd_clock_gate u_frame_gate (
    .clk(clk),
    .enable(admit),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(frame_gclk)
  );

  always_ff @(posedge frame_gclk)
    slot_frame <= frame_next;

  // Y-BUFFER BURST
  logic                  read_window;
  logic [2:0]            read_word;        // word of the burst in the read cycle
  logic                  data_valid;
  logic [2:0]            data_word;
  logic                  ysmp_gclk;

  assign read_index_next = phase + 1'b1 - READ_PHASE;
  assign read_window = read_index_next < PHASE_BITS'(8);
  assign ybuf_read_next = admitted & read_window;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      ybuf_read <= 1'b0;
      ybuf_release <= 1'b0;
      data_valid <= 1'b0;
      ysmp_valid <= 1'b0;
    end else begin
      ybuf_read <= ybuf_read_next;
      ybuf_release <= ybuf_read_next & (read_index_next[2:0] == 3'd7);
      data_valid <= ybuf_read;
      ysmp_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= read_index_next[2:0];
    data_word <= read_word;
    ysmp_slice <= data_word[2:1];
    ysmp_group <= data_word[0];
  end

  assign ybuf_rd_addr = {burst_slot, read_word};

  cgd_clock_gate u_ysmp_gate (
    .clk(clk),
    .enable(data_valid),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(ysmp_gclk)
  );

  always_ff @(posedge ysmp_gclk)
    ysmp_data <= ybuf_rd_data;

  // PRB SLOT RELEASE
  // A slot is freed FREE_TIME cycles after the admission of its last
  // subcarrier, one cycle after the CG2 pass has made its last channel read.
  // PRBs are twelve intervals apart, so one timer is enough.
  logic                  release_pending;
  logic [TIMER_BITS-1:0] release_time;
  logic [2:0]            release_slot;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      release_pending <= 1'b0;
      prb_free <= 1'b0;
    end else begin
      prb_free <= release_pending & (release_time == TIMER_BITS'(FREE_TIME - 1));
      if (adm_valid && prb_last)
        release_pending <= 1'b1;
      else if (release_time == TIMER_BITS'(FREE_TIME - 1))
        release_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (adm_valid && prb_last) begin
      release_time <= TIMER_BITS'(1);
      release_slot <= adm_prb;
    end else begin
      release_time <= release_time + 1'b1;
    end
  end

  // PRB RESIDENCY
  logic       tag_gclk;
  logic [3:0] tag_next [8];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (reset_active || prb_clear)
        resident[slot] <= 1'b0;
      else if (prb_resident && prb_resident_tag[2:0] == 3'(slot))
        resident[slot] <= 1'b1;
      else if (prb_free && release_slot == 3'(slot))
        resident[slot] <= 1'b0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++)
      tag_next[slot] = resident_tag[slot];
    tag_next[prb_resident_tag[2:0]] = prb_resident_tag;
  end

  cgd_clock_gate u_tag_gate (
    .clk(clk),
    .enable(prb_resident),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(tag_gclk)
  );

  always_ff @(posedge tag_gclk)
    resident_tag <= tag_next;

  // CHECKS
  clear_before_admission: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(prb_clear && (adm_valid || release_pending || prb_seq != 4'd0)));
  one_release_at_a_time: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(adm_valid && prb_last && release_pending));
  slot_free_only_when_used: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(slot_free && slots_used == 7'd0));

endmodule
