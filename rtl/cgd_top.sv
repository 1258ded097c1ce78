// Conjugate-gradient MMSE detector for 64 antennas and 8 layers, with four slices and its APB registers.
module cgd_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // channel stream
  input  logic [63:0]  chan_tdata,
  input  logic         chan_tvalid,
  output logic         chan_tready,
  input  logic         chan_tlast,         // framing is counted, so tlast is not used
  input  logic [5:0]   chan_tuser,         // [0] first beat of a frame, [5:1] frame number

  // receive stream
  input  logic [63:0]  rx_tdata,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic         rx_tlast,           // framing is counted, so tlast is not used
  input  logic [5:0]   rx_tuser,           // [0] first beat of a frame, [5:1] frame number

  // output stream
  output logic [63:0]  eq_tdata,
  output logic         eq_tvalid,
  input  logic         eq_tready,
  output logic         eq_tlast,
  output logic         eq_tuser,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // scan
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // RESETS
  logic reset_active;
  logic apb_reset_active;

  cgd_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .reset_active(reset_active)
  );

  cgd_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_async(presetn),
    .reset_active(apb_reset_active)
  );

  // REGISTERS AND SETTINGS
  logic        settings_valid;
  logic [15:0] sigma_a;
  logic [23:0] sigma_d;
  logic [15:0] sent_count;
  logic [7:0]  loop_cycles;

  cgd_apb u_apb (
    .pclk(pclk),
    .apb_reset_active(apb_reset_active),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .sent_count(sent_count),
    .loop_cycles(loop_cycles),
    .settings_valid(settings_valid),
    .sigma_a(sigma_a),
    .sigma_d(sigma_d)
  );

  // FRAME PAIRING
  // After a core reset the channel stream takes its first marked beat and may
  // fill the ring with that frame. The receive stream holds its first marked beat
  // until the frame numbers, modulo 32, can be compared with the channel's PRB 0:
  // equal, it takes the beat; the channel's newer, it drops it and hunts on; the
  // channel's older, the channel stream starts again and takes no mark older than
  // the held one. From paired operation the channel sender leads by at most nine
  // frames (eight ring slots and a mark that moves while the reset is
  // synchronized) and the receive sender by at most four (32 y-buffer slots);
  // each further core reset before the pairing adds at most two frames to the
  // channel's lead, and 15 either way are told apart.
  logic       rx_armed;
  logic [4:0] rx_frame;
  logic [4:0] chan_mark;
  logic       chan_synced;
  logic [4:0] chan_frame;
  logic [4:0] mark_lead;                   // channel mark less the held receive frame
  logic [4:0] frame_lead;                  // channel PRB 0 less the held receive frame
  logic       chan_mark_older;
  logic       frame_decide;
  logic       frame_go;
  logic       rx_frame_drop;
  logic       chan_restart;
  logic       rx_synced;

  assign mark_lead = chan_mark - rx_frame;
  assign frame_lead = chan_frame - rx_frame;
  assign chan_mark_older = rx_armed & mark_lead[4];
  assign frame_decide = rx_armed & chan_synced;
  assign frame_go = frame_decide & (frame_lead == 5'd0);
  assign rx_frame_drop = frame_decide & ~frame_lead[4] & (frame_lead != 5'd0);
  assign chan_restart = frame_decide & frame_lead[4];

  // CHANNEL STREAM
  logic         row_valid;
  logic [1:0]   row_slice;
  logic [6:0]   row_addr;
  logic [191:0] row_data;
  logic         row_ready;
  logic         prb_free;
  logic         prb_resident;
  logic [3:0]   prb_resident_tag;

  cgd_chan_in u_chan_in (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .chan_tdata(chan_tdata),
    .chan_tvalid(chan_tvalid),
    .chan_tready(chan_tready),
    .chan_tuser(chan_tuser),
    .mark_number(chan_mark),
    .mark_older(chan_mark_older),
    .frame_synced(chan_synced),
    .frame_number(chan_frame),
    .frame_restart(chan_restart),
    .paired(rx_synced),
    .row_valid(row_valid),
    .row_slice(row_slice),
    .row_addr(row_addr),
    .row_data(row_data),
    .row_ready(row_ready),
    .prb_free(prb_free),
    .prb_resident(prb_resident),
    .prb_resident_tag(prb_resident_tag)
  );

  // RECEIVE STREAM AND Y BUFFER
  logic [1:0]   ybuf_wr_en;
  logic [7:0]   ybuf_wr_addr;
  logic [127:0] ybuf_wr_data;
  logic         ybuf_read_next;
  logic         ybuf_read;
  logic [7:0]   ybuf_rd_addr;
  logic [255:0] ybuf_rd_data;
  logic         ybuf_release;
  logic [5:0]   ybuf_written;
  logic [31:0]  ybuf_frame;

  cgd_rx_in u_rx_in (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .rx_tuser(rx_tuser),
    .frame_armed(rx_armed),
    .frame_number(rx_frame),
    .frame_go(frame_go),
    .frame_drop(rx_frame_drop),
    .frame_synced(rx_synced),
    .ybuf_wr_en(ybuf_wr_en),
    .ybuf_wr_addr(ybuf_wr_addr),
    .ybuf_wr_data(ybuf_wr_data),
    .ybuf_read_next(ybuf_read_next),
    .ybuf_read(ybuf_read),
    .ybuf_release(ybuf_release),
    .ybuf_written(ybuf_written),
    .ybuf_frame(ybuf_frame)
  );

  cgd_ybuf_ram u_ybuf0 (
    .clk(clk),
    .rd_en(ybuf_read),
    .rd_addr(ybuf_rd_addr),
    .wr_en(ybuf_wr_en[0]),
    .wr_addr(ybuf_wr_addr),
    .wr_data(ybuf_wr_data),
    .rd_data(ybuf_rd_data[127:0])
  );

  cgd_ybuf_ram u_ybuf1 (
    .clk(clk),
    .rd_en(ybuf_read),
    .rd_addr(ybuf_rd_addr),
    .wr_en(ybuf_wr_en[1]),
    .wr_addr(ybuf_wr_addr),
    .wr_data(ybuf_wr_data),
    .rd_data(ybuf_rd_data[255:128])
  );

  // SCHEDULER
  logic         slot_free;
  logic [63:0]  slot_frame;
  logic         adm_valid;
  logic [5:0]   adm_slot;
  logic [2:0]   adm_prb;
  logic [15:0]  adm_sigma_a;
  logic [23:0]  adm_sigma_d;
  logic         mfst_valid;
  logic [2:0]   mfst_prb;
  logic         ysmp_valid;
  logic [1:0]   ysmp_slice;
  logic         ysmp_group;
  logic [255:0] ysmp_data;

  cgd_sched u_sched (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .settings_valid(settings_valid),
    .sigma_a(sigma_a),
    .sigma_d(sigma_d),
    .ybuf_written(ybuf_written),
    .ybuf_frame(ybuf_frame),
    .ybuf_read_next(ybuf_read_next),
    .ybuf_read(ybuf_read),
    .ybuf_rd_addr(ybuf_rd_addr),
    .ybuf_release(ybuf_release),
    .ybuf_rd_data(ybuf_rd_data),
    .prb_resident(prb_resident),
    .prb_resident_tag(prb_resident_tag),
    .prb_free(prb_free),
    .prb_clear(chan_restart),
    .slot_free(slot_free),
    .slot_frame(slot_frame),
    .adm_valid(adm_valid),
    .adm_slot(adm_slot),
    .adm_prb(adm_prb),
    .adm_sigma_a(adm_sigma_a),
    .adm_sigma_d(adm_sigma_d),
    .mfst_valid(mfst_valid),
    .mfst_prb(mfst_prb),
    .ysmp_valid(ysmp_valid),
    .ysmp_slice(ysmp_slice),
    .ysmp_group(ysmp_group),
    .ysmp_data(ysmp_data)
  );

  // DOWNLINK
  logic         dir_valid;
  logic [2:0]   dir_prb;
  logic [255:0] dir_data;
  logic [3:0]   slice_rst_n;
  logic [3:0]   dl_valid;
  logic [7:0]    dl_kind;
  logic [31:0]   dl_addr;
  logic [1023:0] dl_data;

  cgd_dl u_dl (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .dir_valid(dir_valid),
    .dir_prb(dir_prb),
    .dir_data(dir_data),
    .mfst_valid(mfst_valid),
    .mfst_prb(mfst_prb),
    .ysmp_valid(ysmp_valid),
    .ysmp_slice(ysmp_slice),
    .ysmp_group(ysmp_group),
    .ysmp_data(ysmp_data),
    .row_valid(row_valid),
    .row_slice(row_slice),
    .row_addr(row_addr),
    .row_data(row_data),
    .row_ready(row_ready),
    .slice_rst_n(slice_rst_n),
    .dl_valid(dl_valid),
    .dl_kind(dl_kind),
    .dl_addr(dl_addr),
    .dl_data(dl_data)
  );

  // SLICES
  logic [3:0]    ul_valid;
  logic [7:0]    ul_kind;
  logic [1535:0] ul_data;

  cgd_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .dl_valid(dl_valid[0]),
    .dl_kind(dl_kind[1:0]),
    .dl_addr(dl_addr[7:0]),
    .dl_data(dl_data[255:0]),
    .ul_valid(ul_valid[0]),
    .ul_kind(ul_kind[1:0]),
    .ul_data(ul_data[383:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  cgd_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .dl_valid(dl_valid[1]),
    .dl_kind(dl_kind[3:2]),
    .dl_addr(dl_addr[15:8]),
    .dl_data(dl_data[511:256]),
    .ul_valid(ul_valid[1]),
    .ul_kind(ul_kind[3:2]),
    .ul_data(ul_data[767:384]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  cgd_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .dl_valid(dl_valid[2]),
    .dl_kind(dl_kind[5:4]),
    .dl_addr(dl_addr[23:16]),
    .dl_data(dl_data[767:512]),
    .ul_valid(ul_valid[2]),
    .ul_kind(ul_kind[5:4]),
    .ul_data(ul_data[1151:768]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  cgd_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .dl_valid(dl_valid[3]),
    .dl_kind(dl_kind[7:6]),
    .dl_addr(dl_addr[31:24]),
    .dl_data(dl_data[1023:768]),
    .ul_valid(ul_valid[3]),
    .ul_kind(ul_kind[7:6]),
    .ul_data(ul_data[1535:1152]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // The top's own chains on [39:32] are stitched by the flow.
  assign scan_out[39:32] = 8'd0;

  // UPLINK AND REDUCTION
  logic         red_valid;
  logic [1:0]   red_kind;
  logic [415:0] red_data;

  cgd_ul u_ul (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .ul_valid(ul_valid),
    .ul_kind(ul_kind),
    .ul_data(ul_data),
    .red_valid(red_valid),
    .red_kind(red_kind),
    .red_data(red_data)
  );

  // CG ENGINE
  logic         done_valid;
  logic [5:0]   done_slot;
  logic         xo_req;
  logic [5:0]   xo_addr;
  logic         xo_gnt;
  logic         xo_rvalid;
  logic [255:0] xo_rdata;
  logic         do_req;
  logic [5:0]   do_addr;
  logic         do_gnt;
  logic         do_rvalid;
  logic [255:0] do_rdata;

  cgd_cg u_cg (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .adm_valid(adm_valid),
    .adm_slot(adm_slot),
    .adm_prb(adm_prb),
    .adm_sigma_a(adm_sigma_a),
    .adm_sigma_d(adm_sigma_d),
    .red_valid(red_valid),
    .red_kind(red_kind),
    .red_data(red_data),
    .dir_valid(dir_valid),
    .dir_prb(dir_prb),
    .dir_data(dir_data),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .xo_req(xo_req),
    .xo_addr(xo_addr),
    .xo_gnt(xo_gnt),
    .xo_rvalid(xo_rvalid),
    .xo_rdata(xo_rdata),
    .do_req(do_req),
    .do_addr(do_addr),
    .do_gnt(do_gnt),
    .do_rvalid(do_rvalid),
    .do_rdata(do_rdata),
    .loop_cycles(loop_cycles)
  );

  // OUTPUT STREAM
  cgd_eq_out u_eq_out (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .slot_frame(slot_frame),
    .xo_req(xo_req),
    .xo_addr(xo_addr),
    .xo_gnt(xo_gnt),
    .xo_rvalid(xo_rvalid),
    .xo_rdata(xo_rdata),
    .do_req(do_req),
    .do_addr(do_addr),
    .do_gnt(do_gnt),
    .do_rvalid(do_rvalid),
    .do_rdata(do_rdata),
    .eq_tdata(eq_tdata),
    .eq_tvalid(eq_tvalid),
    .eq_tready(eq_tready),
    .eq_tlast(eq_tlast),
    .eq_tuser(eq_tuser),
    .slot_free(slot_free),
    .sent_count(sent_count)
  );

endmodule
