`timescale 1ns / 1ps

package rxbuf_ref_pkg;

  import rxbuf_tb_pkg::*;
  import rxbuf_tb_tlp_pkg::*;

  class rxbuf_ref;

    int port;
    logic [63:0] random_state;
    int unsigned next_id;
    int unsigned next_seq;

    // CONFIGURATION
    int adv_header [3];    // in effect since the last rebase
    int adv_data [3];      // 64-byte units
    int load_header [3];   // taken by the core side, used at the next rebase
    int load_data [3];

    // PARTNER
    rxbuf_tlp send_queue [$];
    bit strict_order = 1'b1;
    int idle_percent = 0;  // beats left empty, also inside a TLP
    int start_align = 1;   // a TLP starts only at a dword index that is a multiple of this
    int view_delay = 40;   // link cycles from export to the partner's view
    stream_t stream = STREAM_NONE;
    rxbuf_tlp stream_next [$];   // the next group of the stream, made before it fits
    bit stream_waited;           // the next pattern has waited its beat
    bit stream_burst;            // clusters go back to back, or a run of dense beats is on
    int unsigned stream_groups;
    int unsigned stream_fillers;
    int stream_run;              // dense beats in the current run
    int stream_after;            // beats since the last run of dense beats
    rxbuf_tlp stream_open [$];   // nullified TLPs of a dense stream that the block may have charged
    localparam int DENSE_RUN_BEATS = 16;
    localparam int DENSE_RUN_FREE = 24;
    localparam int DENSE_AFTER_BEATS = 100;
    bit partner_up;
    int limit_header [3];
    int limit_data [3];    // 64-byte units
    int count_header [3];  // charged by the block since the partner's init
    int count_data [3];    // 16-byte credits
    int unsigned epoch;    // partner initializations so far
    bit credit_frozen;     // no release can happen, so the counters must hold still
    int unsigned core_session;  // core resets so far

    // BLOCK SIDE
    int occupied_header [3];
    int occupied_data [3];
    rxbuf_tlp pending [$];  // TLPs that may still give a descriptor, in link order
    int unsigned status_expect;
    int unsigned status_maybe;

    // PAYLOAD BLOCKS
    bit block_used [BLOCKS];
    logic [511:0] block_content [BLOCKS];
    int block_dwords [BLOCKS];
    bit stale_reads_known;

    // CROSSBAR
    ready_mode_t ready_mode [3] = '{READY_ON, READY_ON, READY_ON};
    int ready_percent = 50;
    ready_pattern_t ready_pattern = PATTERN_ALTERNATE;
    int ready_phase = 0;   // cycles by which the pattern is shifted
    int ready_period [3] = '{1, 1, 1};
    int ready_offset [3] = '{0, 0, 0};
    int read_delay = 0;
    int read_gap_percent = 0;
    int hammer_bank = -1;  // bank read in every cycle
    bit hold_anchors;      // keep the first block of each bank unread
    int pokes [$];         // extra reads: block, free in bit 10, answered in bit 11
    bit check_init = 1'b1;

    // COUNTS
    int unsigned tlps_started;
    int unsigned descriptors_taken;
    int unsigned blocks_read;
    int unsigned tlps_lost;

    function new(int port_number, int unsigned seed_value);
      port = port_number;
      random_state = {32'(seed_value) ^ 32'h5A5A0000, 32'(port_number + 1) * 32'h9E3779B9};
      repeat (4) begin
        random_state = random_step(random_state);
      end
      next_id = port_number << 20;
      for (int c = 0; c < 3; c++) begin
        adv_header[c] = DEFAULT_HDR[c];
        adv_data[c] = DEFAULT_DATA[c];
        load_header[c] = DEFAULT_HDR[c];
        load_data[c] = DEFAULT_DATA[c];
      end
      for (int b = 0; b < BLOCKS; b++) begin
        block_dwords[b] = 0;
      end
    endfunction

    function int unsigned random(int unsigned range);
      random_state = random_step(random_state);
      return (range == 0) ? 0 : int'(random_state[50:19] % range);
    endfunction

    // TRAFFIC
    function rxbuf_tlp make(tlp_kind_t kind, int dwords, bit four = 1'b1, bit with_digest = 1'b0);
      rxbuf_tlp tlp;
      tlp = new();
      tlp.build(kind, next_id, dwords, four, with_digest, random_state);
      next_id++;
      return tlp;
    endfunction

    function void send(rxbuf_tlp tlp);
      send_queue.push_back(tlp);
    endfunction

    function rxbuf_tlp send_new(tlp_kind_t kind, int dwords, bit four = 1'b1, bit with_digest = 1'b0);
      rxbuf_tlp tlp;
      tlp = make(kind, dwords, four, with_digest);
      send(tlp);
      return tlp;
    endfunction

    // PARTNER CREDIT
    // A nullified TLP of a dense stream costs the partner no credit. The block charges it at its
    // header and undoes the charge at its end, which comes before any later header.
    function int used_header(int tlp_class);
      int used;
      used = count_header[tlp_class];
      foreach (stream_open[i]) begin
        if (stream_open[i].charged && stream_open[i].epoch == epoch && stream_open[i].tlp_class == tlp_class) begin
          used -= stream_open[i].charge_header;
        end
      end
      return used;
    endfunction

    function int used_data(int tlp_class);
      int used;
      used = count_data[tlp_class];
      foreach (stream_open[i]) begin
        if (stream_open[i].charged && stream_open[i].epoch == epoch && stream_open[i].tlp_class == tlp_class) begin
          used -= stream_open[i].charge_data;
        end
      end
      return used;
    endfunction

    // Header credits of a class that the partner sees free.
    function int headers_free(int tlp_class);
      int room;
      room = modulo(limit_header[tlp_class] - used_header(tlp_class), 256);
      return (room > 128) ? 0 : room;
    endfunction

    function bit has_credit(rxbuf_tlp tlp);
      int header_room;
      int data_room;
      if (tlp.forced || tlp.tlp_class < 0) begin
        return 1'b1;
      end
      header_room = modulo(limit_header[tlp.tlp_class] - (used_header(tlp.tlp_class) + 1), 256);
      data_room = modulo(4 * limit_data[tlp.tlp_class] - (used_data(tlp.tlp_class) + tlp.data_credits()), 16384);
      return header_room <= 128 && data_room <= 8192;
    endfunction

    // Credit for the first TLPs of the send queue together.
    function bit group_credit(int count);
      rxbuf_tlp first [$];
      for (int i = 0; i < count && i < send_queue.size(); i++) begin
        first.push_back(send_queue[i]);
      end
      return room_for(first);
    endfunction

    // Credit for every TLP of a list together.
    function bit room_for(rxbuf_tlp tlps [$]);
      int headers [3];
      int credits [3];
      headers = '{0, 0, 0};
      credits = '{0, 0, 0};
      foreach (tlps[i]) begin
        if (tlps[i].tlp_class >= 0) begin
          headers[tlps[i].tlp_class] += 1;
          credits[tlps[i].tlp_class] += tlps[i].data_credits();
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (modulo(limit_header[c] - (used_header(c) + headers[c]), 256) > 128 ||
            modulo(4 * limit_data[c] - (used_data(c) + credits[c]), 16384) > 8192) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Which credit holds back the next TLP: 1 header, 2 data, 0 none.
    function int shortage(rxbuf_tlp tlp);
      int header_room;
      header_room = modulo(limit_header[tlp.tlp_class] - (used_header(tlp.tlp_class) + 1), 256);
      if (header_room > 128) begin
        return 1;
      end
      return has_credit(tlp) ? 0 : 2;
    endfunction

    // Index of the TLP that the partner starts next, or -1.
    function int pick();
      int reach;
      if (!partner_up) begin
        return -1;
      end
      reach = strict_order ? 1 : 8;
      for (int i = 0; i < send_queue.size() && i < reach; i++) begin
        if (has_credit(send_queue[i])) begin
          if (i == 0 && send_queue[0].group > 1 && !group_credit(send_queue[0].group)) begin
            return -1;
          end
          return i;
        end
      end
      return -1;
    endfunction

    // STREAMS
    // The link asks for more when the send queue runs dry, with the dword it has reached in the
    // beat. Nullified fillers cost no credit and take every link cycle that good TLPs leave.
    function void refill(int position);
      if (!partner_up) begin
        return;
      end
      case (stream)
        STREAM_SPAN:        refill_span(position);
        STREAM_CLUSTER:     refill_cluster(position);
        STREAM_DENSE_FULL,
        STREAM_DENSE_MIXED: refill_dense(position);
        default: ;
      endcase
    endfunction

    function void stream_start(stream_t new_stream);
      stream = new_stream;
      stream_next.delete();
      stream_open.delete();
      stream_groups = 0;
      stream_fillers = 0;
      stream_waited = 1'b0;
      stream_burst = 1'b0;
      stream_run = 0;
      stream_after = DENSE_AFTER_BEATS;
    endfunction

    function void send_filler(int beats);
      rxbuf_tlp tlp;
      tlp = make(KIND_MWR, 16 * beats - 4, 1'b1);
      tlp.end_bad = 1'b1;
      tlp.forced = 1'b1;
      tlp.start_dword = 0;
      send(tlp);
      stream_fillers++;
    endfunction

    // A good TLP of a class with the given payload. Non-posted data comes only as a one-dword
    // configuration write.
    function rxbuf_tlp make_good(int tlp_class, int dwords);
      case (tlp_class)
        CLASS_P:  return make(KIND_MWR, dwords, 1'b0);
        CLASS_NP: return make(KIND_CFGWR, 1, 1'b0);
        default:  return make(KIND_CPLD, dwords, 1'b0);
      endcase
    endfunction

    // Six good TLPs at dwords 0, 20, 24, 32, 36 and 56 of six beats, and a nullified write of
    // 100 bytes from dword 60 to 87. Its first block, dwords 63 to 78, reaches back behind two
    // carried blocks, so the beat of dwords 64 to 79 is held. The pattern starts as soon as the
    // partner's view has credit for the six good TLPs, or one beat later, half of the time each.
    function void refill_span(int position);
      int classes [6];
      int dwords [6];
      rxbuf_tlp good [$];
      if (position != 0) begin
        return;
      end

      if (stream_next.size() == 0) begin
        rxbuf_tlp tail;
        if (stream_groups % 2 == 0) begin
          classes = '{CLASS_P, CLASS_NP, CLASS_CPL, CLASS_P, CLASS_P, CLASS_NP};
        end else begin
          classes = '{CLASS_P, CLASS_CPL, CLASS_NP, CLASS_P, CLASS_P, CLASS_CPL};
        end
        dwords = '{17, 1, 1, 1, 17, 1};
        for (int i = 0; i < 6; i++) begin
          stream_next.push_back(make_good(classes[i], dwords[i]));
        end
        stream_next[0].start_dword = 0;
        stream_next[3].start_dword = 0;
        tail = make(KIND_MWR, 25, 1'b0);
        tail.end_bad = 1'b1;
        tail.forced = 1'b1;
        stream_next.push_back(tail);
      end
      for (int i = 0; i < 6; i++) begin
        good.push_back(stream_next[i]);
      end

      if (!room_for(good)) begin
        send_filler(1 + random(2));
      end else if (!stream_waited && random(2) == 0) begin
        send_filler(1);
        stream_waited = 1'b1;
      end else begin
        foreach (stream_next[i]) begin
          send(stream_next[i]);
        end
        stream_next.delete();
        stream_waited = 1'b0;
        stream_groups++;
      end
    endfunction

    // A 68-byte write from dword 4 of a beat and three one-dword TLPs complete no block in the
    // first beat and four in the second, and the last one-dword TLP opens the next beat, two
    // starts a beat. A burst starts once the partner's view has credit for two clusters, and
    // clusters follow back to back while the credit lasts. Two clusters in a row hold the aligner
    // once, and longer bursts would only wait longer for their credit.
    function void refill_cluster(int position);
      localparam int BURST_CLUSTERS = 2;
      int classes [4];
      rxbuf_tlp burst [$];
      if (position > 4) begin
        return;
      end

      if (stream_next.size() == 0) begin
        if (stream_groups % 2 == 0) begin
          classes = '{CLASS_P, CLASS_NP, CLASS_CPL, CLASS_P};
        end else begin
          classes = '{CLASS_P, CLASS_CPL, CLASS_NP, CLASS_P};
        end
        stream_next.push_back(make_good(classes[0], 17));
        for (int i = 1; i < 4; i++) begin
          stream_next.push_back(make_good(classes[i], 1));
        end
        stream_next[0].start_dword = 4;
      end
      repeat (BURST_CLUSTERS) begin
        foreach (stream_next[i]) begin
          burst.push_back(stream_next[i]);
        end
      end

      if (stream_burst && !room_for(stream_next)) begin
        stream_burst = 1'b0;
      end else if (position == 0 && room_for(burst)) begin
        stream_burst = 1'b1;
      end
      if (stream_burst) begin
        foreach (stream_next[i]) begin
          send(stream_next[i]);
        end
        stream_next.delete();
        stream_groups++;
      end else if (position == 0) begin
        send_filler(1 + random(2));
      end
    endfunction

    // DENSE BEATS
    // Each beat opens with the digest of a nullified one-dword write with TD that started at dword
    // 12 of the beat before, and ends with the next such write. A dense beat puts good one-dword
    // TLPs between the two, at dwords 1 and 5, each in the class with the most header credits
    // free. With three starts a beat it holds two of them, so three starts, three ends and three
    // blocks. With two starts it holds one. With one start it holds only a good TLP at dword 1, and
    // no write crosses its end. A filler leaves dwords 1 to 11 empty or, when a second start is
    // left, fills them with a nullified 8-dword write.
    //
    // STREAM_DENSE_FULL starts a run once every header credit is free and keeps it up while a
    // dense beat's credits are free. STREAM_DENSE_MIXED starts one at 24 free header credits, for
    // up to 16 dense beats. In the 100 beats after such a run half of its fillers carry a good
    // TLP at dword 1 and half end with a good write across the beat's end, each if a header
    // credit is free.
    function int most_free(int free [3]);
      int best;
      best = CLASS_P;
      for (int c = CLASS_NP; c <= CLASS_CPL; c++) begin
        if (free[c] > free[best]) begin
          best = c;
        end
      end
      return best;
    endfunction

    function void refill_dense(int position);
      int free [3];
      int total;
      int advertised;
      int dense_tlps;
      int c;
      bit good_tail;
      rxbuf_tlp beat [$];
      rxbuf_tlp good [$];
      rxbuf_tlp tlp;
      if (position > 1) begin
        return;
      end

      // credits in view
      while (stream_open.size() > 0 && stream_open[0].fate != FATE_OPEN) begin
        void'(stream_open.pop_front());
      end
      total = 0;
      advertised = 0;
      for (int k = 0; k < 3; k++) begin
        free[k] = headers_free(k);
        total += free[k];
        advertised += adv_header[k];
      end
      dense_tlps = (SLOTS > 2) ? 2 : 1;

      // runs
      if (stream_burst && (total < dense_tlps || (stream == STREAM_DENSE_MIXED && stream_run == DENSE_RUN_BEATS))) begin
        stream_burst = 1'b0;
        stream_after = 0;
      end else if (!stream_burst && total >= ((stream == STREAM_DENSE_FULL) ? advertised : DENSE_RUN_FREE)) begin
        stream_burst = 1'b1;
        stream_run = 0;
      end

      // dwords 1 to 11
      good_tail = 1'b0;
      if (stream_burst) begin
        for (int i = 0; i < dense_tlps; i++) begin
          c = most_free(free);
          tlp = make_good(c, 1);
          tlp.start_dword = 1 + 4 * i;
          free[c]--;
          beat.push_back(tlp);
          good.push_back(tlp);
        end
      end else if (stream == STREAM_DENSE_MIXED && stream_after < DENSE_AFTER_BEATS) begin
        c = most_free(free);
        if (SLOTS > 1 && random(2) == 0 && free[c] > 0) begin
          tlp = make_good(c, 1);
          tlp.start_dword = 1;
          free[c]--;
          beat.push_back(tlp);
          good.push_back(tlp);
        end
        good_tail = random(2) == 0 && free[CLASS_P] > 0;
      end
      if (good.size() == 0 && SLOTS > 1 && random(2) == 0) begin
        tlp = make(KIND_MWR, 8, 1'b0);
        tlp.end_bad = 1'b1;
        tlp.forced = 1'b1;
        tlp.start_dword = 1;
        beat.push_back(tlp);
        stream_open.push_back(tlp);
      end

      // write across the end
      if (SLOTS > 1 || !stream_burst) begin
        tlp = make(KIND_MWR, 1, 1'b0, 1'b1);
        tlp.start_dword = 12;
        if (good_tail) begin
          good.push_back(tlp);
        end else begin
          tlp.end_bad = 1'b1;
          tlp.forced = 1'b1;
          stream_open.push_back(tlp);
        end
        beat.push_back(tlp);
      end

      if (good.size() > 0 && !room_for(good)) begin
        fail($sformatf("port %0d: no credit for the %0d good TLPs of a dense stream's beat", port, good.size()));
      end
      foreach (beat[i]) begin
        send(beat[i]);
      end
      if (stream_burst) begin
        stream_run++;
        stream_groups++;
      end else begin
        stream_after++;
        stream_fillers++;
      end
    endfunction

    function void partner_init(int header_limits [3], int data_limits [3]);
      bit empty;
      empty = check_init;
      for (int c = 0; c < 3; c++) begin
        empty &= occupied_header[c] == 0 && occupied_data[c] == 0 && pending.size() == 0;
      end

      // The rebase leaves every class its minimum and never more than advertised.
      for (int c = 0; c < 3; c++) begin
        if (header_limits[c] < 1 || header_limits[c] > load_header[c] || data_limits[c] < (c == CLASS_NP ? 1 : 4) ||
            data_limits[c] > load_data[c]) begin
          fail($sformatf("port %0d: %s counters %0d and %0d at fc_ready, advertised %0d and %0d", port,
                         class_name(c), header_limits[c], data_limits[c], load_header[c], load_data[c]));
        end
      end

      // With nothing held, the counters at fc_ready show the loaded advertisement.
      for (int c = 0; c < 3; c++) begin
        if (empty && (header_limits[c] != load_header[c] || data_limits[c] != load_data[c])) begin
          fail($sformatf("port %0d: %s counters %0d and %0d at fc_ready, advertised %0d and %0d", port,
                         class_name(c), header_limits[c], data_limits[c], load_header[c], load_data[c]));
        end
      end
      // With the crossbar held, the counters show exactly the rebased values when fc_ready rises.
      for (int c = 0; c < 3; c++) begin
        if (credit_frozen && (header_limits[c] != load_header[c] - occupied_header[c] ||
                              data_limits[c] != (4 * load_data[c] - occupied_data[c]) / 4)) begin
          fail($sformatf("port %0d: %s counters %0d and %0d at fc_ready, rebase gives %0d and %0d", port,
                         class_name(c), header_limits[c], data_limits[c], load_header[c] - occupied_header[c],
                         (4 * load_data[c] - occupied_data[c]) / 4));
        end
      end
      check_init = 1'b1;
      epoch++;

      for (int c = 0; c < 3; c++) begin
        limit_header[c] = header_limits[c];
        limit_data[c] = data_limits[c];
        count_header[c] = 0;
        count_data[c] = 0;
        adv_header[c] = load_header[c];
        adv_data[c] = load_data[c];
      end
      partner_up = 1'b1;
    endfunction

    function void partner_update(int header_limits [3], int data_limits [3]);
      for (int c = 0; c < 3; c++) begin
        if (credit_frozen && (header_limits[c] != limit_header[c] || data_limits[c] != limit_data[c])) begin
          fail($sformatf("port %0d: %s counters moved from %0d and %0d to %0d and %0d with nothing released", port,
                         class_name(c), limit_header[c], limit_data[c], header_limits[c], data_limits[c]));
        end
        limit_header[c] = header_limits[c];
        limit_data[c] = data_limits[c];
      end
    endfunction

    // TLP START AND END
    function void start(rxbuf_tlp tlp);
      int c;
      c = tlp.tlp_class;
      tlp.seq = next_seq++;
      tlp.epoch = epoch;
      tlp.core_session = core_session;
      tlp.start_time = $realtime;
      tlp.charge_header = 1;
      tlp.charge_data = tlp.data_credits();
      tlp.malformed = tlp.breaks_rules();
      tlps_started++;
      if (c < 0) begin
        return;
      end

      // The block checks credit at the header, so only a forced TLP can overflow.
      if (tlp.forced &&
          (occupied_header[c] + 1 > adv_header[c] || occupied_data[c] + tlp.charge_data > 4 * adv_data[c])) begin
        tlp.overflow = 1'b1;
        return;
      end
      tlp.charged = 1'b1;
      occupied_header[c] += tlp.charge_header;
      occupied_data[c] += tlp.charge_data;
      count_header[c] = modulo(count_header[c] + tlp.charge_header, 256);
      count_data[c] = modulo(count_data[c] + tlp.charge_data, 16384);
    endfunction

    function void uncharge(rxbuf_tlp tlp);
      int c;
      c = tlp.tlp_class;
      if (!tlp.charged || c < 0) begin
        return;
      end
      tlp.charged = 1'b0;

      // A core reset has already emptied the block of a TLP started before it.
      if (tlp.core_session == core_session) begin
        occupied_header[c] -= tlp.charge_header;
        occupied_data[c] -= tlp.charge_data;
      end
      if (tlp.epoch == epoch) begin
        count_header[c] = modulo(count_header[c] - tlp.charge_header, 256);
        count_data[c] = modulo(count_data[c] - tlp.charge_data, 16384);
      end
    endfunction

    function void release_charge(rxbuf_tlp tlp);
      if (!tlp.charged || tlp.tlp_class < 0 || tlp.core_session != core_session) begin
        return;
      end
      occupied_header[tlp.tlp_class] -= tlp.charge_header;
      occupied_data[tlp.tlp_class] -= tlp.charge_data;
    endfunction

    function void finish(rxbuf_tlp tlp);
      int c;
      c = tlp.tlp_class;
      trace($sformatf("port %0d: end of %s%s%s%s%s%s", port, tlp.describe(), tlp.maybe ? " maybe" : "",
                      tlp.dropped_beat ? " dropped" : "", tlp.overflow ? " over" : "", tlp.malformed ? " malformed" : "",
                      tlp.framing_victim ? " framing" : ""));
      if (tlp.maybe) begin
        tlp.fate = FATE_MAYBE;
        tlp.reason = "caught by a reset";
        status_maybe |= (1 << ST_NULLIFIED) | (1 << ST_BEAT_DROP) | (1 << ST_FRAMING) | (1 << ST_MALFORMED) |
                        (7 << ST_OVERFLOW);
        if (c < 0 || tlp.end_bad || tlp.malformed || tlp.overflow) begin
          lose(tlp);
          return;
        end
      end else if (tlp.framing_victim) begin
        tlp.fate = FATE_DROP;
        tlp.reason = "framing error";
        uncharge(tlp);
        return;
      end else if (tlp.dropped_beat) begin
        tlp.fate = FATE_DROP;
        tlp.reason = "beats dropped";
        uncharge(tlp);
        status_expect |= 1 << ST_BEAT_DROP;
        status_maybe |= (1 << ST_NULLIFIED) | (1 << ST_FRAMING);
        return;
      end else if (tlp.end_bad) begin
        tlp.fate = FATE_DROP;
        tlp.reason = "nullified";
        uncharge(tlp);
        status_expect |= 1 << ST_NULLIFIED;
        return;
      end else if (tlp.overflow) begin
        tlp.fate = FATE_DROP;
        tlp.reason = "overflow";
        status_expect |= 1 << (ST_OVERFLOW + c);
        return;
      end else if (tlp.malformed || c < 0) begin
        tlp.fate = FATE_DROP;
        tlp.reason = "malformed";
        release_charge(tlp);
        status_expect |= 1 << ST_MALFORMED;
        return;
      end else begin
        tlp.fate = FATE_EXPECT;
      end
      pending.push_back(tlp);
    endfunction

    // DESCRIPTORS
    function bit header_matches(rxbuf_tlp tlp, logic [127:0] header);
      for (int i = 0; i < 4; i++) begin
        logic [31:0] wanted;
        wanted = (i < tlp.header_dwords) ? tlp.header[i] : 32'h0;
        if (header[32 * i +: 32] !== wanted) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // A TLP that gave no descriptor holds nothing, and the partner gets its charge back.
    function void lose(rxbuf_tlp tlp);
      uncharge(tlp);
      tlps_lost++;
    endfunction

    // Whether a TLP of the class after the given index has this header. A descriptor that skips
    // good TLPs then marks them lost, and later descriptors are still judged.
    function bit due_later(int tlp_class, logic [127:0] header, int index);
      for (int i = index + 1; i < pending.size(); i++) begin
        if (pending[i].tlp_class == tlp_class && header_matches(pending[i], header)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Check a descriptor that the crossbar took; returns its TLP, or null.
    function rxbuf_tlp take(int tlp_class, logic [127:0] header, logic [31:0] digest, int nblk,
                            logic [39:0] blocks);
      rxbuf_tlp tlp;
      string where;
      int index;
      where = $sformatf("port %0d descriptor %s hdr %h", port, class_name(tlp_class), header);

      if (tlp_class > 2) begin
        fail($sformatf("%s: class code 3", where));
        return null;
      end

      // oldest of the class, passing TLPs lost to a reset
      index = 0;
      tlp = null;
      while (index < pending.size()) begin
        if (pending[index].tlp_class != tlp_class) begin
          index++;
          continue;
        end
        if (header_matches(pending[index], header)) begin
          tlp = pending[index];
          break;
        end
        if (pending[index].fate != FATE_MAYBE) begin
          if (!due_later(tlp_class, header, index)) begin
            fail($sformatf("%s: expected %s hdr %h %h %h %h", where, pending[index].describe(),
                           pending[index].header[0], pending[index].header[1], pending[index].header[2],
                           pending[index].header[3]));
            return null;
          end
          fail($sformatf("%s: no descriptor for the older %s", where, pending[index].describe()));
        end
        lose(pending[index]);
        pending.delete(index);
      end
      if (tlp == null) begin
        fail($sformatf("%s: no TLP of this class is due", where));
        return null;
      end
      trace($sformatf("port %0d: descriptor of %s", port, tlp.describe()));

      // posted never passed
      if (tlp_class != CLASS_P) begin
        for (int i = 0; i < index; i++) begin
          if (pending[i].tlp_class == CLASS_P && pending[i].fate == FATE_EXPECT) begin
            fail($sformatf("%s: %s passed the older posted %s", where, tlp.describe(), pending[i].describe()));
            break;
          end
        end
      end
      pending.delete(index);

      if (digest !== tlp.digest) begin
        fail($sformatf("%s: digest %h, expected %h", where, digest, tlp.digest));
      end
      if (nblk != tlp.blocks()) begin
        fail($sformatf("%s: nblk %0d, expected %0d for %s", where, nblk, tlp.blocks(), tlp.describe()));
        return null;
      end
      for (int k = 0; k < nblk; k++) begin
        int b;
        b = int'(blocks[10 * k +: 10]);
        for (int j = 0; j < k; j++) begin
          if (blocks[10 * j +: 10] == blocks[10 * k +: 10]) begin
            fail($sformatf("%s: block %0d listed twice", where, b));
          end
        end
        if (block_used[b]) begin
          fail($sformatf("%s: block %0d is still held by an earlier TLP", where, b));
        end
        block_used[b] = 1'b1;
        block_content[b] = tlp.block_data(k);
        block_dwords[b] = tlp.block_dwords(k);
      end
      if (nblk == 0) begin
        occupied_header[tlp_class] -= 1;
      end
      descriptors_taken++;
      return tlp;
    endfunction

    // A read request; returns 1 when it frees a used block.
    function bit read_request(int block, bit free, bit last, int tlp_class, int dcred);
      if (!block_used[block]) begin
        status_expect |= 1 << ST_FREE_READ;
        return 1'b0;
      end
      if (!free) begin
        return 1'b0;
      end
      block_used[block] = 1'b0;
      blocks_read++;
      occupied_data[tlp_class] -= dcred;
      if (last) begin
        occupied_header[tlp_class] -= 1;
      end
      return 1'b1;
    endfunction

    // RESETS
    // Everything not yet taken is lost, and every block is free again.
    function void core_reset();
      core_session++;
      pokes.delete();
      while (pending.size() > 0) begin
        lose(pending.pop_front());
      end
      for (int c = 0; c < 3; c++) begin
        occupied_header[c] = 0;
        occupied_data[c] = 0;
        load_header[c] = DEFAULT_HDR[c];
        load_data[c] = DEFAULT_DATA[c];
      end
      for (int b = 0; b < BLOCKS; b++) begin
        block_used[b] = 1'b0;
      end
      status_maybe |= (1 << ST_BEAT_DROP) | (1 << ST_NULLIFIED) | (1 << ST_FRAMING) | (1 << ST_MALFORMED);
    endfunction

    function void link_down();
      partner_up = 1'b0;
    endfunction

    // Settle TLPs still caught by a reset: each is lost, as none gave a descriptor.
    function void settle();
      rxbuf_tlp keep [$];
      while (pending.size() > 0) begin
        rxbuf_tlp tlp;
        tlp = pending.pop_front();
        if (tlp.fate == FATE_MAYBE) begin
          lose(tlp);
        end else begin
          keep.push_back(tlp);
        end
      end
      pending = keep;
    endfunction

    // Whether a TLP of another class still waits to be sent.
    function bit others_queued(int tlp_class);
      foreach (send_queue[i]) begin
        if (send_queue[i].tlp_class != tlp_class) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Sequence number of the oldest TLP of a class still due, or -1.
    function int oldest(int tlp_class);
      foreach (pending[i]) begin
        if (pending[i].tlp_class == tlp_class) begin
          return int'(pending[i].seq);
        end
      end
      return -1;
    endfunction

    // Whether a TLP of another class, younger than the given one, is still due.
    function bit younger_due(int tlp_class, int seq);
      foreach (pending[i]) begin
        if (pending[i].tlp_class != tlp_class && int'(pending[i].seq) > seq && pending[i].fate == FATE_EXPECT) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string credit_view();
      string text;
      text = partner_up ? "up" : "down";
      for (int c = 0; c < 3; c++) begin
        text = {text, $sformatf(" %s %0d/%0d %0d/%0d", class_name(c), count_header[c], limit_header[c], count_data[c],
                                4 * limit_data[c])};
      end
      if (send_queue.size() > 0) begin
        text = {text, " next ", send_queue[0].describe()};
      end
      return text;
    endfunction

    // CHECKS AT THE END
    function int outstanding();
      int total;
      total = 0;
      foreach (pending[i]) begin
        if (pending[i].fate == FATE_EXPECT) begin
          total++;
        end
      end
      return total;
    endfunction

    function void check_drained();
      foreach (pending[i]) begin
        if (pending[i].fate == FATE_EXPECT) begin
          fail($sformatf("port %0d: no descriptor for %s", port, pending[i].describe()));
        end
      end
      for (int b = 0; b < BLOCKS; b++) begin
        if (block_used[b]) begin
          fail($sformatf("port %0d: block %0d still held after the drain", port, b));
          break;
        end
      end
      if (send_queue.size() != 0) begin
        fail($sformatf("port %0d: %0d TLPs never sent", port, send_queue.size()));
      end
    endfunction

    // Allocated minus received equals the advertisement once all is released.
    function void check_counters(int header_counters [3], int data_counters [3]);
      for (int c = 0; c < 3; c++) begin
        int want_header;
        int want_data;
        want_header = modulo(adv_header[c] + count_header[c], 256);
        want_data = modulo(adv_data[c] + count_data[c] / 4, 4096);
        if (header_counters[c] != want_header) begin
          fail($sformatf("port %0d: %s header counter %0d, expected %0d (advertised %0d, received %0d)", port,
                         class_name(c), header_counters[c], want_header, adv_header[c], count_header[c]));
        end
        if (data_counters[c] != want_data) begin
          fail($sformatf("port %0d: %s data counter %0d, expected %0d (advertised %0d, received %0d credits)", port,
                         class_name(c), data_counters[c], want_data, adv_data[c], count_data[c]));
        end
      end
    endfunction

    function void check_status(logic [31:0] status);
      int unsigned seen;
      seen = status[ST_WRITE_LOST:0];
      for (int i = 0; i <= ST_WRITE_LOST; i++) begin
        if (status_expect[i] && !seen[i]) begin
          fail($sformatf("port %0d: STATUS bit %0d clear, an event set it", port, i));
        end
        if (!status_expect[i] && !status_maybe[i] && seen[i]) begin
          fail($sformatf("port %0d: STATUS bit %0d set, no event should have", port, i));
        end
      end
    endfunction

  endclass

  rxbuf_ref models [PORTS];

endpackage
