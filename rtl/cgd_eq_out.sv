// Output stream: reads x and the diagonal word of each finished slot and sends one beat per layer.
module cgd_eq_out (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,

  // finished slots, in admission order
  input  logic         done_valid,
  input  logic [5:0]   done_slot,
  input  logic [63:0]  slot_frame,

  // state reads
  output logic         xo_req,
  output logic [5:0]   xo_addr,
  input  logic         xo_gnt,
  input  logic         xo_rvalid,
  input  logic [255:0] xo_rdata,
  output logic         do_req,
  output logic [5:0]   do_addr,
  input  logic         do_gnt,
  input  logic         do_rvalid,
  input  logic [255:0] do_rdata,

  // stream
  output logic [63:0]  eq_tdata,
  output logic         eq_tvalid,
  input  logic         eq_tready,
  output logic         eq_tlast,
  output logic         eq_tuser,

  output logic         slot_free,
  output logic [15:0]  sent_count
);

  // FINISHED SLOTS
  // Slots finish in ring order, so a count and the oldest slot make the queue.
  logic [6:0] finished;
  logic [5:0] out_slot;
  logic       fetch_start;
  logic       busy;                        // a slot is being read or sent

  assign fetch_start = ~busy & (finished != 7'd0);

  always_ff @(posedge clk) begin
    if (reset_active)
      finished <= 7'd0;
    else
      finished <= finished + {6'd0, done_valid} - {6'd0, fetch_start};
  end

  // STATE READS
  logic         x_held;
  logic         d_held;
  logic         x_gclk;
  logic         d_gclk;
  logic [255:0] x_word;
  logic [95:0]  sinr_word;                 // SINR of layer l in [12l+11:12l]
  logic [95:0]  sinr_next;

  assign xo_addr = out_slot;
  assign do_addr = out_slot;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      xo_req <= 1'b0;
      do_req <= 1'b0;
    end else begin
      if (fetch_start)
        xo_req <= 1'b1;
      else if (xo_gnt)
        xo_req <= 1'b0;
      if (fetch_start)
        do_req <= 1'b1;
      else if (do_gnt)
        do_req <= 1'b0;
    end
  end

  cgd_clock_gate u_x_gate (
    .clk(clk),
    .enable(xo_rvalid),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(x_gclk)
  );

  always_ff @(posedge x_gclk)
    x_word <= xo_rdata;

  always_comb begin
    for (int layer = 0; layer < 8; layer++)
      sinr_next[12 * layer +: 12] = do_rdata[32 * layer + 20 +: 12];
  end

  cgd_clock_gate u_d_gate (
    .clk(clk),
    .enable(do_rvalid),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(d_gclk)
  );

  always_ff @(posedge d_gclk)
    sinr_word <= sinr_next;

  // SENDING
  // The output register reloads in the cycle its beat is taken, so eq_tready
  // goes straight to the register's enable and the next beat is always ready.
  // The slot pointer moves a cycle later, to keep eq_tready off its adder.
  logic        sending;
  logic [2:0]  layer;
  logic        frame_first;
  logic        out_load;
  logic        out_gclk;
  logic        send_done;
  logic        send_done_q;
  logic        beat_taken;
  logic        last_taken;
  logic [31:0] x_layer;
  logic [11:0] sinr_layer;

  assign sending = x_held & d_held;
  assign out_load = sending & (~eq_tvalid | eq_tready);
  assign send_done = out_load & (layer == 3'd7);
  assign x_layer = x_word[32 * layer +: 32];
  assign sinr_layer = sinr_word[12 * layer +: 12];

  always_ff @(posedge clk) begin
    if (reset_active) begin
      busy <= 1'b0;
      x_held <= 1'b0;
      d_held <= 1'b0;
      layer <= 3'd0;
      out_slot <= 6'd0;
      send_done_q <= 1'b0;
    end else begin
      send_done_q <= send_done;
      if (fetch_start)
        busy <= 1'b1;
      else if (send_done_q)
        busy <= 1'b0;
      if (xo_rvalid)
        x_held <= 1'b1;
      else if (send_done)
        x_held <= 1'b0;
      if (do_rvalid)
        d_held <= 1'b1;
      else if (send_done)
        d_held <= 1'b0;
      if (out_load)
        layer <= layer + 3'd1;
      if (send_done_q)
        out_slot <= out_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start)
      frame_first <= slot_frame[out_slot];
  end

  cgd_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    eq_tdata <= {13'd0, layer, 4'd0, sinr_layer, x_layer};
  end

  // Side-band flags reset with the valid bit, so no control output is unknown
  // before the first beat.
  logic flag_gclk;

  cgd_clock_gate u_flag_gate (
    .clk(clk),
    .enable(out_load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(flag_gclk)
  );

  always_ff @(posedge flag_gclk) begin
    if (reset_active) begin
      eq_tlast <= 1'b0;
      eq_tuser <= 1'b0;
    end else begin
      eq_tlast <= (layer == 3'd7);
      eq_tuser <= frame_first & (layer == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active)
      eq_tvalid <= 1'b0;
    else if (out_load)
      eq_tvalid <= 1'b1;
    else if (eq_tready)
      eq_tvalid <= 1'b0;
  end

  // TAKEN BEATS
  assign beat_taken = eq_tvalid & eq_tready;

  always_ff @(posedge clk) begin
    if (reset_active)
      last_taken <= 1'b0;
    else
      last_taken <= beat_taken & eq_tlast;
  end

  assign slot_free = last_taken;

  logic count_gclk;

  cgd_clock_gate u_count_gate (
    .clk(clk),
    .enable(last_taken),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gclk(count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (reset_active)
      sent_count <= 16'd0;
    else
      sent_count <= sent_count + 16'd1;
  end

  // CHECKS
  done_in_ring_order: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    done_valid |-> done_slot == out_slot + 6'(busy) + finished[5:0]);
  no_word_while_held: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(xo_rvalid && x_held) && !(do_rvalid && d_held));

endmodule
