// Receive stream input: packs sample pairs into y-buffer words, 32 subcarriers deep.
module cgd_rx_in (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,

  // stream
  input  logic [63:0]  rx_tdata,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [5:0]   rx_tuser,           // [0] first beat of a frame, [5:1] frame number

  // frame pairing after a core reset
  output logic         frame_armed,        // a marked beat is held in the port register
  output logic [4:0]   frame_number,       // its frame number
  input  logic         frame_go,           // the channel stream has taken the same frame: take it
  input  logic         frame_drop,         // the channel stream has taken a newer frame: drop it
  output logic         frame_synced,       // subcarrier 0 has been taken

  // y-buffer writes
  output logic [1:0]   ybuf_wr_en,         // one per macro
  output logic [7:0]   ybuf_wr_addr,
  output logic [127:0] ybuf_wr_data,

  // scheduler
  input  logic         ybuf_read_next,     // a burst read happens in the next cycle
  input  logic         ybuf_read,          // a burst read happens in this cycle
  input  logic         ybuf_release,       // the oldest subcarrier slot has been read
  output logic [5:0]   ybuf_written,       // subcarriers written so far, modulo 64
  output logic [31:0]  ybuf_frame          // frame-start flag per subcarrier slot
);

  // PORT REGISTER
  logic        port_accept;
  logic        port_gclk;
  logic        in_valid;
  logic [63:0] in_data;
  logic [5:0]  in_user;

  assign port_accept = rx_tvalid & rx_tready;

  cgd_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_accept),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    in_data <= rx_tdata;
    in_user <= rx_tuser;
  end

  always_ff @(posedge clk) begin
    if (reset_active)
      in_valid <= 1'b0;
    else
      in_valid <= port_accept;
  end

  // FRAMING
  // After a core reset the stream hunts. It accepts one beat in two cycles and
  // drops each unmarked one. A marked beat is held in the port register, with the
  // ready line low, until the channel stream has taken its PRB 0. With the same
  // frame number the held beat is taken (frame_go); with a newer one it is
  // dropped and the hunt goes on (frame_drop); with an older one the channel
  // stream starts again while the beat stays held.
  logic       synced;
  logic       synced_next;
  logic       armed;
  logic       mark_lands;                  // a marked beat arrives while hunting
  logic       beat_take;
  logic       beat_first;
  logic [4:0] beat;                        // beat of the subcarrier, 0 to 31
  logic [5:0] wr_subcarrier;               // subcarriers whose beats have all arrived
  logic [5:0] wr_subcarrier_next;

  assign mark_lands = in_valid & ~synced & in_user[0];
  assign synced_next = synced | (armed & frame_go);
  assign beat_take = (in_valid & synced) | (armed & frame_go);
  assign beat_first = beat_take & (beat == 5'd0);
  assign wr_subcarrier_next = (beat_take && beat == 5'd31) ? wr_subcarrier + 6'd1 : wr_subcarrier;
  assign frame_armed = armed;
  assign frame_number = in_user[5:1];
  assign frame_synced = synced;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      synced <= 1'b0;
      armed <= 1'b0;
      beat <= 5'd0;
      wr_subcarrier <= 6'd0;
    end else begin
      synced <= synced_next;
      if (mark_lands)
        armed <= 1'b1;
      else if (frame_go | frame_drop)
        armed <= 1'b0;
      if (beat_take)
        beat <= beat + 5'd1;
      wr_subcarrier <= wr_subcarrier_next;
    end
  end

  // FRAME FLAGS
  logic        frame_gclk;
  logic [31:0] frame_next;

  always_comb begin
    frame_next = ybuf_frame;
    frame_next[wr_subcarrier[4:0]] = in_user[0];
  end

  cgd_clock_gate u_frame_gate (
    .clk(clk),
    .enable(beat_first),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(frame_gclk)
  );

  always_ff @(posedge frame_gclk)
    ybuf_frame <= frame_next;

  // PACKING
  logic        low_gclk;
  logic [63:0] low_half;
  logic        word_load;

  assign word_load = beat_take & beat[0];

  cgd_clock_gate u_low_gate (
    .clk(clk),
    .enable(beat_take & ~beat[0]),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(low_gclk)
  );

  always_ff @(posedge low_gclk)
    low_half <= in_data;

  // WRITE REGISTER
  // A word that meets a burst read waits here until the burst is over. The
  // ready line is low during the burst, so at most one word ever waits.
  logic       wr_valid;
  logic       wr_macro;
  logic       wr_last;                     // last word of the subcarrier
  logic       wr_done;
  logic       wr_gclk;

  assign wr_done = wr_valid & ~ybuf_read;

  cgd_clock_gate u_wr_gate (
    .clk(clk),
    .enable(word_load),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(wr_gclk)
  );

  always_ff @(posedge wr_gclk) begin
    ybuf_wr_data <= {in_data, low_half};
    ybuf_wr_addr <= {wr_subcarrier[4:0], beat[4:2]};
    wr_macro <= beat[1];
    wr_last <= (beat == 5'd31);
  end

  always_ff @(posedge clk) begin
    if (reset_active)
      wr_valid <= 1'b0;
    else if (word_load)
      wr_valid <= 1'b1;
    else if (wr_done)
      wr_valid <= 1'b0;
  end

  assign ybuf_wr_en[0] = wr_done & ~wr_macro;
  assign ybuf_wr_en[1] = wr_done & wr_macro;

  always_ff @(posedge clk) begin
    if (reset_active)
      ybuf_written <= 6'd0;
    else if (wr_done && wr_last)
      ybuf_written <= ybuf_written + 6'd1;
  end

  // SLOT RING
  // Up to three beats can still come for the current slot: the one in the port
  // register, the one accepted in this cycle and the next. Near the end of a
  // subcarrier the following slot must therefore be free as well. The test
  // uses registers only, and a release in this cycle is counted a cycle late.
  logic [5:0] released;
  logic [5:0] occupied;
  logic       room;

  assign occupied = wr_subcarrier - released;
  assign room = (occupied < 6'd31) | ((occupied == 6'd31) & (beat < 5'd30));

  // While hunting, a beat is accepted only when the port register is empty and
  // nothing is held.
  logic hunt_ready;

  assign hunt_ready = ~port_accept & ~mark_lands & ~(armed & ~frame_drop);

  always_ff @(posedge clk) begin
    if (reset_active) begin
      released <= 6'd0;
      rx_tready <= 1'b0;
    end else begin
      if (ybuf_release)
        released <= released + 6'd1;
      if (synced_next)
        rx_tready <= room & ~ybuf_read_next;
      else
        rx_tready <= hunt_ready;
    end
  end

  // CHECKS
  word_never_waits_twice: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(word_load && wr_valid && !wr_done));
  held_beat_stays: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(armed && port_accept));

endmodule
