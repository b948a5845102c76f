// Splits each beat into TLPs, rotates their payloads into 64-byte blocks and builds their records.
module rxbuf_port_align
  import rxbuf_pkg::*;
#(
  parameter int SLOTS = 2,
  localparam int LANES = SLOTS + 1,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // BEATS FROM THE CDC BUFFER
  input  logic                   beat_valid,
  output logic                   beat_ready,
  input  logic [511:0]           beat_data,
  input  logic [SLOTS-1:0]       beat_sop,
  input  logic [4*SLOTS-1:0]     beat_sop_dw,
  input  logic [SLOTS:0]         beat_eop,
  input  logic [4*SLOTS+3:0]     beat_eop_dw,
  input  logic [SLOTS:0]         beat_end_bad,
  input  logic                   link_cut,

  // CHARGE AND END OF EACH TLP
  output logic                   step,
  output logic [SLOTS-1:0]       start_valid,
  output logic [2*SLOTS-1:0]     start_class,
  output logic [SLOTS-1:0]       start_known,
  output logic [SLOTS-1:0]       start_big,
  output logic [9*SLOTS-1:0]     start_charge,
  output logic [LANES-1:0]       lane_end,
  output logic [LANES-1:0]       lane_bad,
  output logic                   lane_cut,
  output logic [LANES-1:0]       lane_mismatch,
  output logic                   open_after,
  output logic [LANE_BITS-1:0]   open_lane,
  input  logic [LANES-1:0]       lane_keep,
  output logic                   idle,
  output logic                   next_load,
  output logic                   next_undo,

  // BLOCKS AND RECORDS
  output logic [1:0]             blk_valid,
  output logic [1023:0]          blk_data,
  output logic [5:0]             blk_tag,
  output logic [LANES-1:0]       tlp_valid,
  output logic [LANES-1:0]       tlp_commit,
  output logic [3*LANES-1:0]     tlp_tag,
  output logic [2*LANES-1:0]     tlp_class,
  output logic [128*LANES-1:0]   tlp_hdr,
  output logic [32*LANES-1:0]    tlp_ecrc,
  output logic [3*LANES-1:0]     tlp_nblk,
  output logic [1:0]             tlp_late    // cycles by which a block of these records is late
);

  localparam int EVENTS = SLOTS + 2;             // blocks a beat can complete
  localparam int COUNT_BITS = $clog2(EVENTS + 1);
  localparam int PHASE_BITS = 2;

  // Blocks left over for the next cycles. Carried blocks that find no slot in the next cycle
  // are carried once more, so their records are linked up to two cycles late. With three
  // starts a beat a tag comes back one cycle sooner, which leaves room for one cycle only.
  localparam int CARRY = (SLOTS > 2) ? 2 : 4;
  localparam int CARRY_BITS = $clog2(CARRY + 1);

  typedef logic signed [7:0] position_t;         // dword position from dword 0 of the beat

  // PIPELINE CONTROL
  logic stall;                                   // B emits another pair of blocks for its beat
  logic advance;
  logic cut_pending;
  logic beat_take;
  logic cut_take;

  assign advance    = !stall;
  assign beat_ready = !stall && !cut_pending;
  assign beat_take  = beat_valid && beat_ready;
  assign cut_take   = advance && !beat_take && (cut_pending || link_cut);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cut_pending <= 1'b0;
    end else begin
      cut_pending <= (cut_pending || link_cut) && !cut_take;
    end
  end

  // STAGE A1: BEAT REGISTER AND FRAMING
  logic                 a1_valid;
  logic                 a1_cut;
  logic                 a1_open;                 // a TLP is open before this beat
  logic [SLOTS-1:0]     a1_sop;
  logic [4*SLOTS-1:0]   a1_sop_dw;
  logic [SLOTS:0]       a1_eop;
  logic [4*SLOTS+3:0]   a1_eop_dw;
  logic [SLOTS:0]       a1_end_bad;
  logic [511:0]         a1_data;
  logic                 a1_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      a1_valid   <= 1'b0;
      a1_cut     <= 1'b0;
      a1_sop     <= '0;
      a1_sop_dw  <= '0;
      a1_eop     <= '0;
      a1_eop_dw  <= '0;
      a1_end_bad <= '0;
    end else if (advance) begin
      a1_valid   <= beat_take || cut_take;
      a1_cut     <= cut_take;
      a1_sop     <= beat_take ? beat_sop : '0;
      a1_sop_dw  <= beat_sop_dw;
      a1_eop     <= beat_take ? beat_eop : '0;
      a1_eop_dw  <= beat_eop_dw;
      a1_end_bad <= beat_end_bad;
    end
  end

  rxbuf_clock_gate u_a1_gate (
    .clk         (core_clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_data <= beat_data;
  end

  // Lane 0 is the TLP left open by earlier beats, lane i + 1 the one that starts in slot i.
  logic [LANE_BITS:0]   end_lane [LANES];
  logic [LANES-1:0]     a1_lane_valid;
  logic [LANES-1:0]     a1_lane_end;
  logic [3:0]           a1_lane_dw [LANES];
  logic [LANES-1:0]     a1_lane_bad;
  logic                 a1_open_after;
  logic [LANE_BITS-1:0] a1_open_lane;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      end_lane[j] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (a1_sop[i] && (a1_sop_dw[4*i +: 4] <= a1_eop_dw[4*j +: 4])) begin
          end_lane[j] = end_lane[j] + 1'b1;
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      a1_lane_end[l] = 1'b0;
      a1_lane_dw[l]  = '0;
      a1_lane_bad[l] = 1'b0;
      for (int j = LANES - 1; j >= 0; j--) begin
        if (a1_eop[j] && (end_lane[j] == (LANE_BITS + 1)'(l))) begin
          a1_lane_end[l] = 1'b1;
          a1_lane_dw[l]  = a1_eop_dw[4*j +: 4];
          a1_lane_bad[l] = a1_end_bad[j];
        end
      end
    end

    a1_lane_valid[0] = a1_open;
    for (int i = 0; i < SLOTS; i++) begin
      a1_lane_valid[i+1] = a1_sop[i];
    end

    if (a1_cut) begin
      a1_lane_end[0] = 1'b1;
    end

    a1_open_lane  = '0;
    a1_open_after = a1_open && !a1_lane_end[0];
    for (int i = 0; i < SLOTS; i++) begin
      if (a1_sop[i]) begin
        a1_open_lane  = LANE_BITS'(i + 1);
        a1_open_after = !a1_lane_end[i+1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      a1_open <= 1'b0;
    end else if (advance && a1_valid) begin
      a1_open <= a1_open_after;
    end
  end

  // Start decoders and digest selection
  logic [127:0]         a1_header  [SLOTS];
  logic [SLOTS-1:0]     a1_known;
  logic [1:0]           a1_class   [SLOTS];
  logic [SLOTS-1:0]     a1_big;
  logic [8:0]           a1_charge  [SLOTS];
  logic [SLOTS-1:0]     a1_digest;
  logic [SLOTS-1:0]     a1_payload;
  logic [4:0]           a1_length  [SLOTS];
  position_t            a1_first   [SLOTS];
  position_t            a1_last    [SLOTS];
  logic [6:0]           a1_size    [SLOTS];
  logic [31:0]          a1_end_dw  [LANES];

  for (genvar i = 0; i < SLOTS; i++) begin : g_start
    rxbuf_port_align_start u_start (
      .beat     (a1_data),
      .start    (a1_sop_dw[4*i +: 4]),
      .header   (a1_header[i]),
      .known    (a1_known[i]),
      .class_id (a1_class[i]),
      .big      (a1_big[i]),
      .charge   (a1_charge[i]),
      .digest   (a1_digest[i]),
      .payload  (a1_payload[i]),
      .length   (a1_length[i]),
      .first    (a1_first[i]),
      .last     (a1_last[i]),
      .size     (a1_size[i])
    );
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      a1_end_dw[l] = a1_data[32*a1_lane_dw[l] +: 32];
    end
  end

  // STAGE A2: OPEN TLP, BLOCK PLAN AND CHARGE
  logic                 a2_valid;
  logic                 a2_cut;
  logic [LANES-1:0]     a2_lane_valid;
  logic [LANES-1:0]     a2_lane_end;
  logic [3:0]           a2_lane_dw [LANES];
  logic [LANES-1:0]     a2_lane_bad;
  logic                 a2_open_after;
  logic [LANE_BITS-1:0] a2_open_lane;
  logic [3:0]           a2_start_dw [SLOTS];
  logic [SLOTS-1:0]     a2_known;
  logic [1:0]           a2_class  [SLOTS];
  logic [SLOTS-1:0]     a2_big;
  logic [8:0]           a2_charge [SLOTS];
  logic [SLOTS-1:0]     a2_digest;
  logic [SLOTS-1:0]     a2_payload;
  logic [4:0]           a2_length [SLOTS];
  position_t            a2_first  [SLOTS];
  position_t            a2_last   [SLOTS];
  logic [6:0]           a2_size   [SLOTS];
  position_t            a2_finish [SLOTS];
  logic [127:0]         a2_header [SLOTS];
  logic [31:0]          a2_end_dw [LANES];
  logic [511:0]         a2_data;
  logic                 a2_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      a2_valid      <= 1'b0;
      a2_cut        <= 1'b0;
      a2_lane_valid <= '0;
      a2_lane_end   <= '0;
      a2_lane_bad   <= '0;
      a2_open_after <= 1'b0;
      a2_open_lane  <= '0;
    end else if (advance) begin
      a2_valid      <= a1_valid;
      a2_cut        <= a1_cut;
      a2_lane_valid <= a1_valid ? a1_lane_valid : '0;
      a2_lane_end   <= a1_valid ? a1_lane_end : '0;
      a2_lane_bad   <= a1_lane_bad;
      a2_open_after <= a1_open_after;
      a2_open_lane  <= a1_open_lane;
    end
  end

  rxbuf_clock_gate u_a2_gate (
    .clk         (core_clk),
    .enable      (advance && a1_valid),
    .test_enable (scan_en),
    .gated_clk   (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_lane_dw  <= a1_lane_dw;
    a2_known    <= a1_known;
    a2_class    <= a1_class;
    a2_big      <= a1_big;
    a2_charge   <= a1_charge;
    a2_digest   <= a1_digest;
    a2_payload  <= a1_payload;
    a2_length   <= a1_length;
    a2_first    <= a1_first;
    a2_last     <= a1_last;
    a2_size     <= a1_size;
    a2_header   <= a1_header;
    a2_end_dw   <= a1_end_dw;
    a2_data     <= a1_data;
    for (int i = 0; i < SLOTS; i++) begin
      a2_start_dw[i] <= a1_sop_dw[4*i +: 4];
    end
  end

  // Open TLP state, kept as positions relative to the beat in A2
  logic                 open_payload;
  position_t            open_last;               // last payload dword, held once far behind
  position_t            open_full;               // end of the next whole block
  position_t            open_finish;             // expected last dword
  logic [2:0]           open_blocks;
  logic [127:0]         open_header;
  logic                 open_fill;               // header dwords still to come from this beat
  logic [1:0]           open_fill_from;          // first header dword that comes from this beat
  logic                 open_digest;
  logic                 open_wide;               // 4-dword header
  logic [1:0]           open_class;

  // A TLP that ends with end_bad gets no block from its last beat. Its other blocks go back to
  // the bitmap, and the skipped ones neither take a slot nor hold the aligner.
  logic [LANES-1:0]     lane_null;

  assign lane_null = a2_lane_end & a2_lane_bad;

  // Lane 0 blocks
  position_t            lane0_dw;
  logic                 lane0_full;
  logic                 lane0_last;
  position_t            lane0_last_start;
  logic [127:0]         lane0_header;
  logic [2:0]           lane0_blocks;
  logic                 lane0_mismatch;

  always_comb begin
    lane0_dw   = position_t'({4'd0, a2_lane_dw[0]});
    lane0_full = a2_lane_valid[0] && !a2_cut && !lane_null[0] && open_payload
              && (open_full <= 8'sd15) && (open_full <= open_last)
              && (!a2_lane_end[0] || (open_full <= lane0_dw));
    lane0_last = a2_lane_valid[0] && !a2_cut && !lane_null[0] && open_payload
              && (open_last >= 8'sd0) && (open_last <= 8'sd15) && (open_last != open_full)
              && (!a2_lane_end[0] || (open_last <= lane0_dw));
    lane0_last_start = (open_full < open_last) ? open_full + 8'sd1 : open_full - 8'sd15;
    lane0_blocks     = open_blocks + 3'(lane0_full) + 3'(lane0_last);
    lane0_mismatch   = open_finish != lane0_dw;

    lane0_header = open_header;
    for (int k = 1; k < 4; k++) begin
      logic [1:0] index;
      index = 2'(k) - open_fill_from;
      if (open_fill && (k >= int'(open_fill_from))) begin
        lane0_header[32*k +: 32] = a2_data[32*index +: 32];
      end
    end
    if (!open_wide) begin
      lane0_header[127:96] = '0;
    end
  end

  // Start lane blocks
  logic [SLOTS-1:0]     start_block;
  logic [SLOTS-1:0]     start_mismatch;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      a2_finish[i]   = a2_first[i] + position_t'({1'b0, a2_size[i]}) - 8'sd1;
      start_block[i] = a2_lane_valid[i+1] && !lane_null[i+1] && a2_payload[i] && (a2_last[i] <= 8'sd15)
                    && (!a2_lane_end[i+1] || (a2_last[i] <= position_t'({4'd0, a2_lane_dw[i+1]})));
      start_mismatch[i] = a2_finish[i] != position_t'({4'd0, a2_lane_dw[i+1]});
    end
  end

  // Block events in link order: lane 0 whole, lane 0 last, then one per start
  logic [EVENTS-1:0]    event_valid;
  logic [4:0]           event_start [EVENTS];
  logic [4:0]           event_count [EVENTS];
  logic [LANE_BITS-1:0] event_lane  [EVENTS];
  logic [COUNT_BITS-1:0] event_total;

  always_comb begin
    event_valid[0] = lane0_full;
    event_start[0] = 5'(open_full + 8'sd1);
    event_count[0] = 5'd16;
    event_lane[0]  = '0;

    event_valid[1] = lane0_last;
    event_start[1] = 5'(lane0_last_start + 8'sd16);
    event_count[1] = 5'(open_last - lane0_last_start + 8'sd1);
    event_lane[1]  = '0;

    for (int i = 0; i < SLOTS; i++) begin
      event_valid[i+2] = start_block[i];
      event_start[i+2] = 5'(a2_first[i] + 8'sd16);
      event_count[i+2] = a2_length[i];
      event_lane[i+2]  = LANE_BITS'(i + 1);
    end

    event_total = '0;
    for (int j = 0; j < EVENTS; j++) begin
      event_total = event_total + COUNT_BITS'(event_valid[j]);
    end
  end

  // Records of this beat, before the credit check
  logic [127:0]         lane_header [LANES];
  logic [31:0]          lane_digest [LANES];
  logic [1:0]           lane_class  [LANES];
  logic [2:0]           lane_blocks [LANES];
  logic [LANES-1:0]     lane_wrong;

  always_comb begin
    lane_header[0] = lane0_header;
    lane_digest[0] = open_digest ? a2_end_dw[0] : '0;
    lane_class[0]  = open_class;
    lane_blocks[0] = lane0_blocks;
    lane_wrong[0]  = lane0_mismatch;
    for (int i = 0; i < SLOTS; i++) begin
      lane_header[i+1] = a2_header[i];
      lane_digest[i+1] = a2_digest[i] ? a2_end_dw[i+1] : '0;
      lane_class[i+1]  = a2_class[i];
      lane_blocks[i+1] = 3'(start_block[i]);
      lane_wrong[i+1]  = start_mismatch[i];
    end
  end

  // Open TLP update
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_payload <= 1'b0;
      open_fill    <= 1'b0;
    end else if (advance && a2_valid) begin
      if (a2_open_after && (a2_open_lane == '0)) begin
        open_fill <= 1'b0;
      end else begin
        open_payload <= 1'b0;
        open_fill    <= 1'b0;
        for (int i = 0; i < SLOTS; i++) begin
          if (a2_open_after && (a2_open_lane == LANE_BITS'(i + 1))) begin
            open_payload <= a2_payload[i];
            open_fill    <= a2_first[i] > 8'sd16;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && a2_valid && a2_open_after) begin
      if (a2_open_lane == '0) begin
        open_last   <= (open_last < -8'sd32) ? open_last : open_last - 8'sd16;
        open_full   <= (open_full <= 8'sd15) ? open_full : open_full - 8'sd16;
        open_finish <= (open_finish < -8'sd32) ? open_finish : open_finish - 8'sd16;
        open_blocks <= lane0_blocks;
        open_header <= lane0_header;
      end else begin
        for (int i = 0; i < SLOTS; i++) begin
          if (a2_open_lane == LANE_BITS'(i + 1)) begin
            open_last      <= a2_last[i] - 8'sd16;
            open_full      <= a2_first[i] - 8'sd1;
            open_finish    <= a2_finish[i] - 8'sd16;
            open_blocks    <= 3'(start_block[i]);
            open_header    <= a2_header[i];
            open_fill_from <= 2'(5'd16 - 5'(a2_start_dw[i]));
            open_digest    <= a2_digest[i];
            open_wide      <= a2_first[i] - position_t'({4'd0, a2_start_dw[i]}) == 8'sd4;
            open_class     <= a2_class[i];
          end
        end
      end
    end
  end

  // Charge and end interface
  always_comb begin
    step = a2_valid && advance;
    for (int i = 0; i < SLOTS; i++) begin
      start_valid[i]          = a2_lane_valid[i+1];
      start_class[2*i +: 2]   = a2_class[i];
      start_known[i]          = a2_known[i];
      start_big[i]            = a2_big[i];
      start_charge[9*i +: 9]  = a2_charge[i];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_end[l]      = a2_lane_valid[l] && a2_lane_end[l];
      lane_bad[l]      = a2_lane_bad[l];
      lane_mismatch[l] = lane_wrong[l];
    end
    lane_cut   = a2_cut;
    open_after = a2_open_after;
    open_lane  = a2_open_lane;
  end

  assign idle      = !cut_pending && !a1_valid && !a2_valid;
  assign next_load = advance;
  assign next_undo = a1_valid && a1_lane_valid[0] && a1_lane_end[0] && (a1_lane_bad[0] || a1_cut);

  // STAGE B: TAGS, BLOCK SLOTS AND RECORDS
  logic                  b_valid;
  logic [PHASE_BITS-1:0] b_phase;
  logic [COUNT_BITS-1:0] b_total;
  logic [CARRY_BITS-1:0] carry_total;            // blocks carried into this cycle
  logic [CARRY_BITS-1:0] carry_next_total;
  logic [EVENTS-1:0]     b_event_valid;
  logic [4:0]            b_event_start [EVENTS];
  logic [4:0]            b_event_count [EVENTS];
  logic [LANE_BITS-1:0]  b_event_lane  [EVENTS];
  logic [LANES-1:0]      b_lane_valid;
  logic [LANES-1:0]      b_lane_end;
  logic [LANES-1:0]      b_lane_keep;
  logic [LANES-1:0]      b_lane_commit;
  logic [127:0]          b_lane_header [LANES];
  logic [31:0]           b_lane_digest [LANES];
  logic [1:0]            b_lane_class  [LANES];
  logic [2:0]            b_lane_blocks [LANES];
  logic                  b_open_after;
  logic [LANE_BITS-1:0]  b_open_lane;
  logic [511:0]          b_older;
  logic [511:0]          b_old;
  logic [511:0]          b_prev;
  logic [511:0]          b_cur;
  logic                  b_clk;
  logic                  b_data_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      b_valid       <= 1'b0;
      b_phase       <= '0;
      stall         <= 1'b0;
      b_event_valid <= '0;
      b_lane_valid  <= '0;
      b_lane_end    <= '0;
      b_lane_keep   <= '0;
      b_open_after  <= 1'b0;
      b_open_lane   <= '0;
    end else if (stall) begin
      b_phase <= b_phase + 1'b1;
      stall   <= int'(carry_total) + int'(b_total) > 2 * (int'(b_phase) + 2) + CARRY;
    end else begin
      b_valid       <= a2_valid;
      b_phase       <= '0;
      stall         <= a2_valid && (int'(carry_next_total) + int'(event_total) > 2 + CARRY);
      b_event_valid <= a2_valid ? event_valid : '0;
      b_lane_valid  <= a2_valid ? a2_lane_valid : '0;
      b_lane_end    <= a2_valid ? a2_lane_end : '0;
      b_lane_keep   <= lane_keep;
      b_open_after  <= a2_open_after;
      b_open_lane   <= a2_open_lane;
    end
  end

  rxbuf_clock_gate u_b_gate (
    .clk         (core_clk),
    .enable      (advance && a2_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_total       <= event_total;
    b_event_start <= event_start;
    b_event_count <= event_count;
    b_event_lane  <= event_lane;
    b_lane_header <= lane_header;
    b_lane_digest <= lane_digest;
    b_lane_class  <= lane_class;
    b_lane_blocks <= lane_blocks;
    for (int l = 0; l < LANES; l++) begin
      b_lane_commit[l] <= !a2_lane_bad[l] && !lane_wrong[l] && !(a2_cut && (l == 0));
    end
  end

  // The window holds three beats before B's beat, so only real beats move it. The two oldest
  // serve only carried blocks.
  rxbuf_clock_gate u_b_data_gate (
    .clk         (core_clk),
    .enable      (advance && a2_valid && !a2_cut),
    .test_enable (scan_en),
    .gated_clk   (b_data_clk)
  );

  always_ff @(posedge b_data_clk) begin
    b_older <= b_old;
    b_old   <= b_prev;
    b_prev  <= b_cur;
    b_cur   <= a2_data;
  end

  // Tags
  logic [2:0]            tag_next;
  logic [2:0]            open_tag;
  logic [2:0]            lane_tag [LANES];
  logic [2:0]            tag_after;
  logic                  b_done;
  logic [2**LANE_BITS-1:0] keep_table;
  logic [2:0]            tag_table [2**LANE_BITS];

  assign b_done = b_valid && !stall;

  always_comb begin
    lane_tag[0] = open_tag;
    tag_after   = tag_next;
    for (int l = 1; l < LANES; l++) begin
      lane_tag[l] = tag_after;
      if (b_lane_valid[l] && b_lane_keep[l]) begin
        tag_after = tag_after + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_next <= '0;
      open_tag <= '0;
    end else if (b_done) begin
      tag_next <= tag_after;
      if (b_open_after) begin
        open_tag <= tag_table[b_open_lane];
      end
    end
  end

  // Lane tables padded to a power of two for indexing
  always_comb begin
    keep_table = '0;
    for (int l = 0; l < 2**LANE_BITS; l++) begin
      tag_table[l] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      keep_table[l] = b_lane_keep[l];
      tag_table[l]  = lane_tag[l];
    end
  end

  // Two block slots a cycle, taken in link order: first the carried blocks, then the kept events.
  // Blocks that find no slot in the last cycle of their beat are carried to the next cycle. A
  // carried block keeps its start and counts the beats that have entered since, and is rotated
  // out of the two beats that many places back in the window.
  logic [EVENTS-1:0]     kept_event;
  logic [COUNT_BITS-1:0] event_rank [EVENTS];
  logic [1:0]            slot_valid;
  logic [1:0]            slot_moved [2];
  logic [4:0]            slot_start [2];
  logic [4:0]            slot_count [2];
  logic [2:0]            slot_tag   [2];
  logic [CARRY-1:0]      carry_valid;
  logic [1:0]            carry_moved [CARRY];
  logic [4:0]            carry_start [CARRY];
  logic [4:0]            carry_count [CARRY];
  logic [2:0]            carry_tag   [CARRY];
  logic [CARRY-1:0]      carry_next_valid;
  logic [1:0]            carry_next_moved [CARRY];
  logic [4:0]            carry_next_start [CARRY];
  logic [4:0]            carry_next_count [CARRY];
  logic [2:0]            carry_next_tag   [CARRY];
  logic                  window_moves;

  // The carried blocks come first, so a kept event's place is its rank plus carry_total. The
  // offset is taken from the place, which is formed from registers, to keep the rank chain short.
  function automatic logic own_place(input int place, input logic [CARRY_BITS-1:0] carried,
                                     input logic [COUNT_BITS-1:0] rank);
    own_place = (place >= int'(carried)) && (int'(rank) == place - int'(carried));
  endfunction

  always_comb begin
    for (int j = 0; j < EVENTS; j++) begin
      kept_event[j] = b_valid && b_event_valid[j] && keep_table[b_event_lane[j]];
    end

    event_rank[0] = '0;
    for (int j = 1; j < EVENTS; j++) begin
      event_rank[j] = event_rank[j-1] + COUNT_BITS'(kept_event[j-1]);
    end

    for (int s = 0; s < 2; s++) begin
      slot_valid[s] = 1'b0;
      slot_moved[s] = '0;
      slot_start[s] = '0;
      slot_count[s] = '0;
      slot_tag[s]   = '0;
      for (int c = 0; c < CARRY; c++) begin
        if (carry_valid[c] && (c == 2 * int'(b_phase) + s)) begin
          slot_valid[s] = 1'b1;
          slot_moved[s] = carry_moved[c];
          slot_start[s] = carry_start[c];
          slot_count[s] = carry_count[c];
          slot_tag[s]   = carry_tag[c];
        end
      end
      for (int j = 0; j < EVENTS; j++) begin
        if (kept_event[j] && own_place(2 * int'(b_phase) + s, carry_total, event_rank[j])) begin
          slot_valid[s] = 1'b1;
          slot_start[s] = b_event_start[j];
          slot_count[s] = b_event_count[j];
          slot_tag[s]   = tag_table[b_event_lane[j]];
        end
      end
    end

    window_moves = a2_valid && !a2_cut;
    carry_next_total = '0;
    for (int c = 0; c < CARRY; c++) begin
      carry_next_valid[c] = 1'b0;
      carry_next_moved[c] = '0;
      carry_next_start[c] = '0;
      carry_next_count[c] = '0;
      carry_next_tag[c]   = '0;
      for (int k = 0; k < CARRY; k++) begin
        if (carry_valid[k] && (k == 2 * int'(b_phase) + 2 + c)) begin
          carry_next_valid[c] = 1'b1;
          carry_next_moved[c] = carry_moved[k] + 2'(window_moves);
          carry_next_start[c] = carry_start[k];
          carry_next_count[c] = carry_count[k];
          carry_next_tag[c]   = carry_tag[k];
        end
      end
      for (int j = 0; j < EVENTS; j++) begin
        if (kept_event[j] && own_place(2 * int'(b_phase) + 2 + c, carry_total, event_rank[j])) begin
          carry_next_valid[c] = 1'b1;
          carry_next_moved[c] = 2'(window_moves);
          carry_next_start[c] = b_event_start[j];
          carry_next_count[c] = b_event_count[j];
          carry_next_tag[c]   = tag_table[b_event_lane[j]];
        end
      end
      carry_next_total = carry_next_total + CARRY_BITS'(carry_next_valid[c]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      carry_valid <= '0;
      carry_total <= '0;
    end else if (!stall) begin
      carry_valid <= carry_next_valid;
      carry_total <= carry_next_total;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stall) begin
      carry_moved <= carry_next_moved;
      carry_start <= carry_next_start;
      carry_count <= carry_next_count;
      carry_tag   <= carry_next_tag;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    rxbuf_port_align_rotate u_rotate (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (slot_valid[s]),
      .in_tag     (slot_tag[s]),
      .in_moved   (slot_moved[s]),
      .in_start   (slot_start[s]),
      .in_count   (slot_count[s]),
      .older_beat (b_older),
      .old_beat   (b_old),
      .prev_beat  (b_prev),
      .cur_beat   (b_cur),
      .out_valid  (blk_valid[s]),
      .out_tag    (blk_tag[3*s +: 3]),
      .out_data   (blk_data[512*s +: 512])
    );
  end

  // STAGE C: RECORDS, PACKED TOWARD LANE 0
  logic [LANES-1:0]      record_valid;
  logic [LANES-1:0]      c_valid;
  logic [1:0]            c_late;
  logic [LANES-1:0]      c_commit;
  logic [2:0]            c_tag    [LANES];
  logic [1:0]            c_class  [LANES];
  logic [2:0]            c_blocks [LANES];
  logic [127:0]          c_header [LANES];
  logic [31:0]           c_digest [LANES];
  logic                  c_clk;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      record_valid[l] = b_done && b_lane_valid[l] && b_lane_end[l] && b_lane_keep[l];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      c_valid  <= '0;
      c_late   <= '0;
      c_commit <= '0;
      c_tag    <= '{default: '0};
      c_class  <= '{default: '0};
      c_blocks <= '{default: '0};
    end else begin
      c_valid <= record_valid;
      c_late  <= '0;
      if (|record_valid && (carry_next_total > CARRY_BITS'(2))) begin
        c_late <= 2'd2;
      end else if (|record_valid && (carry_next_total != '0)) begin
        c_late <= 2'd1;
      end
      if (|record_valid) begin
        c_commit <= b_lane_commit;
        c_tag    <= lane_tag;
        c_class  <= b_lane_class;
        c_blocks <= b_lane_blocks;
      end
    end
  end

  rxbuf_clock_gate u_c_gate (
    .clk         (core_clk),
    .enable      (|record_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_header <= b_lane_header;
    c_digest <= b_lane_digest;
  end

  // Output lane k carries the k-th valid record
  logic [LANE_BITS:0]    record_rank [LANES];
  logic [LANES-1:0]      pack_valid;
  logic [LANES-1:0]      pack_commit;
  logic [2:0]            pack_tag    [LANES];
  logic [1:0]            pack_class  [LANES];
  logic [2:0]            pack_blocks [LANES];
  logic [127:0]          pack_header [LANES];
  logic [31:0]           pack_digest [LANES];
  logic                  out_clk;

  always_comb begin
    record_rank[0] = '0;
    for (int l = 1; l < LANES; l++) begin
      record_rank[l] = record_rank[l-1] + (LANE_BITS + 1)'(c_valid[l-1]);
    end

    for (int k = 0; k < LANES; k++) begin
      pack_valid[k]  = 1'b0;
      pack_commit[k] = 1'b0;
      pack_tag[k]    = '0;
      pack_class[k]  = '0;
      pack_blocks[k] = '0;
      pack_header[k] = '0;
      pack_digest[k] = '0;
      for (int l = k; l < LANES; l++) begin
        if (c_valid[l] && (record_rank[l] == (LANE_BITS + 1)'(k))) begin
          pack_valid[k]  = 1'b1;
          pack_commit[k] = c_commit[l];
          pack_tag[k]    = c_tag[l];
          pack_class[k]  = c_class[l];
          pack_blocks[k] = c_blocks[l];
          pack_header[k] = c_header[l];
          pack_digest[k] = c_digest[l];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tlp_valid  <= '0;
      tlp_late   <= '0;
      tlp_commit <= '0;
      tlp_tag    <= '0;
      tlp_class  <= '0;
      tlp_nblk   <= '0;
    end else begin
      tlp_valid <= pack_valid;
      tlp_late  <= c_late;
      if (|c_valid) begin
        tlp_commit <= pack_commit;
        for (int k = 0; k < LANES; k++) begin
          tlp_tag[3*k +: 3]   <= pack_tag[k];
          tlp_class[2*k +: 2] <= pack_class[k];
          tlp_nblk[3*k +: 3]  <= pack_blocks[k];
        end
      end
    end
  end

  rxbuf_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (|c_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int k = 0; k < LANES; k++) begin
      tlp_hdr[128*k +: 128] <= pack_header[k];
      tlp_ecrc[32*k +: 32]  <= pack_digest[k];
    end
  end

endmodule
