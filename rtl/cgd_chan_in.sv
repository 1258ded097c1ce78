// Channel stream input: packs three beats into an antenna row and sends it toward its slice.
module cgd_chan_in (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,

  // stream
  input  logic [63:0]  chan_tdata,
  input  logic         chan_tvalid,
  output logic         chan_tready,
  input  logic [5:0]   chan_tuser,         // [0] first beat of a frame, [5:1] frame number

  // frame pairing after a core reset
  output logic [4:0]   mark_number,        // frame number of the beat in the port register
  input  logic         mark_older,         // that frame is older than the receive stream's held one
  output logic         frame_synced,       // PRB 0 has been taken
  output logic [4:0]   frame_number,       // frame number of PRB 0
  input  logic         frame_restart,      // the receive stream holds a newer frame: start again
  input  logic         paired,             // the receive stream has taken its first beat

  // rows to the downlink
  output logic         row_valid,
  output logic [1:0]   row_slice,
  output logic [6:0]   row_addr,           // [6:4] PRB slot, [3:0] row
  output logic [191:0] row_data,
  input  logic         row_ready,

  // PRB ring
  input  logic         prb_free,           // the oldest PRB slot is free again
  output logic         prb_resident,       // all rows of a PRB have been sent
  output logic [3:0]   prb_resident_tag
);

  // PORT REGISTER
  logic        port_accept;
  logic        port_gclk;
  logic        in_valid;
  logic [63:0] in_data;
  logic [5:0]  in_user;

  assign port_accept = chan_tvalid & chan_tready;

  cgd_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_accept),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    in_data <= chan_tdata;
    in_user <= chan_tuser;
  end

  always_ff @(posedge clk) begin
    if (reset_active)
      in_valid <= 1'b0;
    else
      in_valid <= port_accept;
  end

  // FRAMING AND POSITION
  // After a core reset, beats are dropped, one in every cycle, until the first one
  // marked with tuser whose frame is not older than the frame that the receive
  // stream holds, which is taken as PRB 0. From the beat after it until the pairing
  // the stream takes one beat in two cycles and holds the next frame's mark in the
  // port register, so that the ring holds one frame and the lead grows by no more
  // than a frame for each reset before the pairing. A restart clears the stream
  // and the ring as the core reset does, but for the port register, whose held
  // mark is then judged as in the hunt.
  logic       clear;
  logic       synced;
  logic       held;                        // the port register holds the next frame's mark
  logic       held_next;
  logic       present;                     // a beat is in the port register
  logic       beat_take;
  logic [1:0] beat;                        // beat of the row, 0 to 2
  logic [5:0] row;                         // antenna of the PRB
  logic [3:0] prb_seq;                     // PRB sequence number
  logic       prb_end;
  logic       at_last_next;                // the next beat is the last of its PRB

  assign clear = reset_active | frame_restart;
  assign present = in_valid | held;
  assign beat_take = present & (synced ? (paired | ~in_user[0]) : (in_user[0] & ~mark_older));
  assign held_next = present & synced & ~paired & in_user[0];
  assign mark_number = in_user[5:1];
  assign frame_synced = synced;

  always_ff @(posedge clk) begin
    if (reset_active)
      held <= 1'b0;
    else
      held <= held_next;
  end

  always_ff @(posedge clk)
    if (beat_take && !synced)
      frame_number <= in_user[5:1];
  assign prb_end = beat_take & (beat == 2'd2) & (row == 6'd63);

  always_ff @(posedge clk) begin
    if (clear) begin
      synced <= 1'b0;
      beat <= 2'd0;
      row <= 6'd0;
      prb_seq <= 4'd0;
    end else if (beat_take) begin
      synced <= 1'b1;
      if (beat == 2'd2) begin
        beat <= 2'd0;
        row <= row + 6'd1;
      end else begin
        beat <= beat + 2'd1;
      end
      if (prb_end)
        prb_seq <= prb_seq + 4'd1;
    end
  end

  assign at_last_next = beat_take ? (beat == 2'd1 && row == 6'd63) : (beat == 2'd2 && row == 6'd63);

  // SLOT ACCOUNTING
  // taken counts the slots held for filling or resident, up to eight.
  logic       slot_held;
  logic       slot_held_next;
  logic [3:0] taken;
  logic [3:0] taken_after;
  logic [3:0] taken_next;
  logic       acquire;

  assign taken_after = taken - {3'd0, prb_free};
  assign acquire = (~slot_held | prb_end) & (taken_after < 4'd8);
  assign slot_held_next = acquire | (slot_held & ~prb_end);
  assign taken_next = taken_after + {3'd0, acquire};

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_held <= 1'b0;
      taken <= 4'd0;
    end else begin
      slot_held <= slot_held_next;
      taken <= taken_next;
    end
  end

  // PACKING
  logic        part0_gclk;
  logic        part1_gclk;
  logic [63:0] part0;
  logic [63:0] part1;
  logic        row_load;
  logic        row_move;
  logic        row_last;
  logic        row_gclk;

  assign row_load = beat_take & (beat == 2'd2);
  assign row_move = row_valid & row_ready;

  cgd_clock_gate u_part0_gate (
    .clk(clk),
    .enable(beat_take & (beat == 2'd0)),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(part0_gclk)
  );

  cgd_clock_gate u_part1_gate (
    .clk(clk),
    .enable(beat_take & (beat == 2'd1)),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(part1_gclk)
  );

  always_ff @(posedge part0_gclk)
    part0 <= in_data;

  always_ff @(posedge part1_gclk)
    part1 <= in_data;

  // ROW REGISTER
  cgd_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .reset_active(1'b0),
    .scan_en(scan_en),
    .gclk(row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row_data <= {in_data, part1, part0};
    row_slice <= row[5:4];
    row_addr <= {prb_seq[2:0], row[3:0]};
    row_last <= (row == 6'd63);
    prb_resident_tag <= prb_seq;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      row_valid <= 1'b0;
      prb_resident <= 1'b0;
    end else begin
      if (row_load)
        row_valid <= 1'b1;
      else if (row_move)
        row_valid <= 1'b0;
      prb_resident <= row_move & row_last;
    end
  end

  // READY
  // The beat accepted in this cycle is still on its way, so the next one must
  // also fit into the PRB whose slot is held. A third beat is never accepted
  // while the row register is full. From the beat after the first mark to the
  // pairing, a beat is accepted only while the port register is empty and unheld.
  logic row_valid_next;
  logic in_range;
  logic unpaired_wait;

  assign row_valid_next = row_load | (row_valid & ~row_ready);
  assign in_range = ~(chan_tready & at_last_next);
  assign unpaired_wait = (synced | beat_take) & ~paired & (port_accept | held_next);

  always_ff @(posedge clk) begin
    if (clear)
      chan_tready <= 1'b0;
    else
      chan_tready <= slot_held_next & in_range & ~row_valid_next & ~unpaired_wait;
  end

  // CHECKS
  row_never_overwritten: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(row_load && row_valid && !row_ready));
  beat_has_slot: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(beat_take && !slot_held && !acquire));
  held_mark_stays: assert property (@(posedge clk) disable iff (reset_active !== 1'b0)
    !(held && port_accept));

endmodule
