// Charges each TLP against its class's credits, settles its outcome and exports the allocated counts.
module rxbuf_port_credit
  import rxbuf_pkg::*;
#(
  parameter int SLOTS = 2,
  localparam int LANES = SLOTS + 1,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // CHARGE AND END OF EACH TLP
  input  logic                   step,           // the beat in A2 moves on, so its charges count
  input  logic [SLOTS-1:0]       start_valid,    // starts and ends of the beat in A2, moving on or not
  input  logic [2*SLOTS-1:0]     start_class,
  input  logic [SLOTS-1:0]       start_known,
  input  logic [SLOTS-1:0]       start_big,
  input  logic [9*SLOTS-1:0]     start_charge,
  input  logic [LANES-1:0]       lane_end,
  input  logic [LANES-1:0]       lane_bad,
  input  logic                   lane_cut,
  input  logic [LANES-1:0]       lane_mismatch,
  input  logic                   open_after,
  input  logic [LANE_BITS-1:0]   open_lane,
  output logic [LANES-1:0]       lane_keep,
  input  logic                   align_idle,
  input  logic                   next_load,      // the beat behind moves up this cycle
  input  logic                   next_undo,      // and its lane 0 ends with end_bad or a cut

  // RELEASES FROM THE TOP
  input  logic                   rel_rd_valid,
  input  logic [1:0]             rel_rd_class,
  input  logic [2:0]             rel_rd_dcred,
  input  logic                   rel_rd_hdr,
  input  logic                   rel_desc_valid,
  input  logic [1:0]             rel_desc_class,

  // ADVERTISEMENT
  input  logic                   cfg_load,
  input  logic [7:0]             cfg_ph,
  input  logic [11:0]            cfg_pd,
  input  logic [7:0]             cfg_nph,
  input  logic [11:0]            cfg_npd,
  input  logic [7:0]             cfg_cplh,
  input  logic [11:0]            cfg_cpld,

  // REBASE AND EXPORT
  input  logic                   crowded,        // the crossing buffer is behind
  input  logic                   rebase_req,
  output logic                   rebase_ack,
  input  logic                   link_in_reset,
  output logic [7:0]             fc_gray_ph,
  output logic [11:0]            fc_gray_pd,
  output logic [7:0]             fc_gray_nph,
  output logic [11:0]            fc_gray_npd,
  output logic [7:0]             fc_gray_cplh,
  output logic [11:0]            fc_gray_cpld,

  // STATUS
  output logic [2:0]             stat_overflow,
  output logic                   stat_malformed,
  output logic                   stat_nullified
);

  localparam int CLASSES = 3;

  // INPUT REGISTERS
  logic        rd_valid;
  logic [1:0]  rd_class;
  logic [2:0]  rd_dcred;
  logic        rd_hdr;
  logic        desc_valid;
  logic [1:0]  desc_class;
  logic        load;
  logic        load_late;
  logic [7:0]  load_hdr  [CLASSES];
  logic [11:0] load_data [CLASSES];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_valid   <= 1'b0;
      desc_valid <= 1'b0;
      load       <= 1'b0;
      load_late  <= 1'b0;
    end else begin
      rd_valid   <= rel_rd_valid;
      desc_valid <= rel_desc_valid;
      load       <= cfg_load;
      load_late  <= load;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_class     <= rel_rd_class;
    rd_dcred     <= rel_rd_dcred;
    rd_hdr       <= rel_rd_hdr;
    desc_class   <= rel_desc_class;
    load_hdr[0]  <= cfg_ph;
    load_hdr[1]  <= cfg_nph;
    load_hdr[2]  <= cfg_cplh;
    load_data[0] <= cfg_pd;
    load_data[1] <= cfg_npd;
    load_data[2] <= cfg_cpld;
  end

  // Loaded advertisement, used at the next rebase
  logic [7:0]  adv_hdr  [CLASSES];
  logic [11:0] adv_data [CLASSES];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      adv_hdr[0]  <= DEFAULT_PH;
      adv_hdr[1]  <= DEFAULT_NPH;
      adv_hdr[2]  <= DEFAULT_CPLH;
      adv_data[0] <= DEFAULT_PD;
      adv_data[1] <= DEFAULT_NPD;
      adv_data[2] <= DEFAULT_CPLD;
    end else if (load) begin
      adv_hdr  <= load_hdr;
      adv_data <= load_data;
    end
  end

  // CHARGE CHECK
  logic        settle;
  logic        settle_late;
  logic [SLOTS-1:0] took;                         // starts charged in the last step
  logic [1:0]  took_class  [SLOTS];
  logic [8:0]  took_charge [SLOTS];
  logic [LANES-1:0] gave;                         // ends released in the last step
  logic [1:0]  gave_class  [LANES];
  logic [8:0]  gave_charge [LANES];
  logic [1:0]  took_sum_hdr  [CLASSES];
  logic [9:0]  took_sum_data [CLASSES];
  logic [1:0]  took_hdr   [CLASSES];
  logic [9:0]  took_data  [CLASSES];
  logic [2:0]  gave_hdr   [CLASSES];
  logic [10:0] gave_data  [CLASSES];
  logic [1:0]  undo_hdr   [CLASSES];
  logic [8:0]  undo_data  [CLASSES];
  logic [1:0]  back_hdr   [CLASSES];             // released by the top
  logic [2:0]  back_data  [CLASSES];
  logic [2:0]  ret_hdr    [CLASSES];             // all releases, one cycle late
  logic [10:0] ret_data   [CLASSES];
  logic [7:0]  alloc_hdr  [CLASSES];
  logic [13:0] alloc_data [CLASSES];
  logic [7:0]  free_hdr   [CLASSES];             // allocated minus received
  logic [13:0] free_data  [CLASSES];
  logic [7:0]  used_hdr   [CLASSES];             // charged minus released
  logic [13:0] used_data  [CLASSES];

  // Ticket of the open TLP: what its header check decided
  logic        open_known;
  logic        open_fits;
  logic        open_big;
  logic [1:0]  open_class;
  logic [8:0]  open_charge;

  localparam int CHOICES = 2 ** SLOTS;            // which starts of the beat fit

  logic [1:0]  class_of  [SLOTS];
  logic [8:0]  charge_of [SLOTS];
  logic [SLOTS-1:0] fits;
  logic [SLOTS-1:0] undone;                       // charged and nullified in the same beat
  logic        open_undo;
  logic        undo_pending;                      // lane 0 of the beat being checked is rolled back
  logic [1:0]  check_hdr  [CLASSES];              // its charge, by class
  logic [8:0]  check_data [CLASSES];
  logic        known_next;
  logic        fits_next;
  logic        big_next;
  logic [1:0]  class_next;
  logic [8:0]  charge_next;
  logic [1:0]  undo_now_hdr  [CLASSES];
  logic [8:0]  undo_now_data [CLASSES];
  logic [CLASSES-1:0] fit_class [SLOTS][CHOICES];

  // The check is made against the free count for every choice of the earlier starts, and the
  // next free count is formed for every choice, so that only a select follows the decision.
  logic signed [9:0]  left_hdr  [SLOTS][CHOICES][CLASSES];
  logic signed [15:0] left_data [SLOTS][CHOICES][CLASSES];
  logic signed [9:0]  step_hdr  [CLASSES][CHOICES];
  logic signed [15:0] step_data [CLASSES][CHOICES];
  logic [7:0]         with_ret_hdr  [CLASSES];
  logic [13:0]        with_ret_data [CLASSES];
  logic [7:0]         next_hdr  [CLASSES][CHOICES];
  logic [13:0]        next_data [CLASSES][CHOICES];
  logic [1:0]         ahead_hdr;
  logic [9:0]         ahead_data;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      class_of[i]  = start_class[2*i +: 2];
      charge_of[i] = start_charge[9*i +: 9];
      undone[i]    = lane_end[i+1] && lane_bad[i+1];
    end

    // A nullified or cut open TLP returns its charge before the TLPs that follow it are checked.
    open_undo = undo_pending && step;
    for (int c = 0; c < CLASSES; c++) begin
      undo_now_hdr[c]  = open_undo ? check_hdr[c] : 2'd0;
      undo_now_data[c] = open_undo ? check_data[c] : 9'd0;
    end

    for (int i = 0; i < SLOTS; i++) begin
      for (int m = 0; m < CHOICES; m++) begin
        ahead_hdr  = '0;
        ahead_data = '0;
        for (int j = 0; j < i; j++) begin
          if (m[j] && !undone[j] && (class_of[j] == class_of[i])) begin
            ahead_hdr  = ahead_hdr + 2'd1;
            ahead_data = ahead_data + 10'(charge_of[j]);
          end
        end
        for (int c = 0; c < CLASSES; c++) begin
          left_hdr[i][m][c]  = $signed(10'(free_hdr[c])) + $signed(10'(check_hdr[c])) - 10'sd1
                             - $signed(10'(ahead_hdr));
          left_data[i][m][c] = $signed(16'(free_data[c])) + $signed(16'(check_data[c]))
                             - $signed(16'(charge_of[i])) - $signed(16'(ahead_data));
          fit_class[i][m][c] = !left_hdr[i][m][c][9] && !left_data[i][m][c][15];
        end
      end
    end

    fits = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (start_valid[i] && start_known[i] && (class_of[i] == 2'(c))
            && fit_class[i][int'(fits) % (2 ** i)][c]) begin
          fits[i] = 1'b1;
        end
      end
    end

    for (int c = 0; c < CLASSES; c++) begin
      with_ret_hdr[c]  = free_hdr[c] + 8'(ret_hdr[c]);
      with_ret_data[c] = free_data[c] + 14'(ret_data[c]);
      for (int m = 0; m < CHOICES; m++) begin
        step_hdr[c][m]  = 10'(check_hdr[c]);
        step_data[c][m] = 16'(check_data[c]);
        for (int i = 0; i < SLOTS; i++) begin
          if (m[i] && !undone[i] && (class_of[i] == 2'(c))) begin
            step_hdr[c][m]  = step_hdr[c][m] - 10'sd1;
            step_data[c][m] = step_data[c][m] - 16'(charge_of[i]);
          end
        end
        next_hdr[c][m]  = with_ret_hdr[c] + 8'(step_hdr[c][m]);
        next_data[c][m] = with_ret_data[c] + 14'(step_data[c][m]);
      end
    end

    lane_keep[0] = open_fits && !open_big;
    for (int i = 0; i < SLOTS; i++) begin
      lane_keep[i+1] = fits[i] && !start_big[i];
    end
  end

  // Ticket of the TLP that is open after this cycle
  always_comb begin
    known_next  = open_known;
    fits_next   = open_fits;
    big_next    = open_big;
    class_next  = open_class;
    charge_next = open_charge;
    if (step && !open_after) begin
      known_next = 1'b0;
      fits_next  = 1'b0;
      big_next   = 1'b0;
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (step && open_after && (open_lane == LANE_BITS'(i + 1))) begin
        known_next  = start_known[i];
        fits_next   = fits[i];
        big_next    = start_big[i];
        class_next  = class_of[i];
        charge_next = charge_of[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_known   <= 1'b0;
      open_fits    <= 1'b0;
      open_big     <= 1'b0;
      undo_pending <= 1'b0;
      check_hdr    <= '{default: '0};
      check_data   <= '{default: '0};
    end else begin
      open_known <= known_next;
      open_fits  <= fits_next;
      open_big   <= big_next;
      if (next_load) begin
        undo_pending <= next_undo && fits_next;
        for (int c = 0; c < CLASSES; c++) begin
          check_hdr[c]  <= (next_undo && fits_next && (class_next == 2'(c))) ? 2'd1 : 2'd0;
          check_data[c] <= (next_undo && fits_next && (class_next == 2'(c))) ? charge_next : 9'd0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    open_class  <= class_next;
    open_charge <= charge_next;
  end

  // OUTCOME AT THE END
  logic [LANES-1:0] end_known;
  logic [LANES-1:0] end_fits;
  logic [LANES-1:0] end_big;
  logic [LANES-1:0] end_good;
  logic [1:0]       end_class  [LANES];
  logic [8:0]       end_charge [LANES];
  logic [LANES-1:0] give;                        // malformed with a good end: release its charge
  logic [2:0]       overflow;
  logic             malformed;
  logic             nullified;

  always_comb begin
    end_known[0]  = open_known;
    end_fits[0]   = open_fits;
    end_big[0]    = open_big;
    end_class[0]  = open_class;
    end_charge[0] = open_charge;
    end_good[0]   = step && lane_end[0] && !lane_bad[0] && !lane_cut;
    for (int i = 0; i < SLOTS; i++) begin
      end_known[i+1]  = start_known[i];
      end_fits[i+1]   = fits[i];
      end_big[i+1]    = start_big[i];
      end_class[i+1]  = class_of[i];
      end_charge[i+1] = charge_of[i];
      end_good[i+1]   = step && lane_end[i+1] && !lane_bad[i+1];
    end

    overflow  = '0;
    malformed = 1'b0;
    nullified = 1'b0;
    give = '0;

    for (int l = 0; l < LANES; l++) begin
      if (end_good[l] && end_known[l] && !end_fits[l]) begin
        overflow[end_class[l]] = 1'b1;
      end
      if (end_good[l] && (!end_known[l] || (end_fits[l] && (end_big[l] || lane_mismatch[l])))) begin
        malformed = 1'b1;
      end
      if (end_good[l] && end_fits[l] && (end_big[l] || lane_mismatch[l])) begin
        give[l] = 1'b1;
      end
      if (step && lane_end[l] && lane_bad[l] && !(lane_cut && (l == 0))) begin
        nullified = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_overflow  <= '0;
      stat_malformed <= 1'b0;
      stat_nullified <= 1'b0;
    end else begin
      stat_overflow  <= overflow;
      stat_malformed <= malformed;
      stat_nullified <= nullified;
    end
  end

  // COUNTERS

  // Undos reach the occupancy one cycle late, and charges and end releases two cycles late.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle      <= 1'b0;
      settle_late <= 1'b0;
      took        <= '0;
      gave        <= '0;
      took_hdr    <= '{default: '0};
      took_data   <= '{default: '0};
      undo_hdr    <= '{default: '0};
      undo_data   <= '{default: '0};
      ret_hdr     <= '{default: '0};
      ret_data    <= '{default: '0};
    end else begin
      settle      <= step;
      settle_late <= settle;
      for (int i = 0; i < SLOTS; i++) begin
        took[i] <= step && fits[i] && !undone[i];
      end
      gave <= give;
      for (int c = 0; c < CLASSES; c++) begin
        took_hdr[c]  <= took_sum_hdr[c];
        took_data[c] <= took_sum_data[c];
        undo_hdr[c]  <= undo_now_hdr[c];
        undo_data[c] <= undo_now_data[c];
        ret_hdr[c]   <= gave_hdr[c] + 3'(back_hdr[c]);
        ret_data[c]  <= gave_data[c] + 11'(back_data[c]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    took_class  <= class_of;
    took_charge <= charge_of;
    gave_class  <= end_class;
    gave_charge <= end_charge;
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      took_sum_hdr[c]  = '0;
      took_sum_data[c] = '0;
      gave_hdr[c]      = '0;
      gave_data[c]     = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (took[i] && (took_class[i] == 2'(c))) begin
          took_sum_hdr[c]  = took_sum_hdr[c] + 2'd1;
          took_sum_data[c] = took_sum_data[c] + 10'(took_charge[i]);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (gave[l] && (gave_class[l] == 2'(c))) begin
          gave_hdr[c]  = gave_hdr[c] + 3'd1;
          gave_data[c] = gave_data[c] + 11'(gave_charge[l]);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      back_hdr[c]  = 2'(rd_valid && rd_hdr && (rd_class == 2'(c)))
                   + 2'(desc_valid && (desc_class == 2'(c)));
      back_data[c] = (rd_valid && (rd_class == 2'(c))) ? rd_dcred : 3'd0;
    end
  end

  // Rebase
  typedef enum logic [1:0] {
    REBASE_IDLE,
    REBASE_WALK,
    REBASE_DONE
  } rebase_state_t;

  rebase_state_t rebase_state;
  logic          rebase_due;                     // counters wait for their first rebase after a core reset
  logic          room;
  logic          rebase;
  logic [CLASSES-1:0] room_hdr;
  logic [CLASSES-1:0] room_data;
  logic signed [8:0]  spare_hdr  [CLASSES];
  logic signed [14:0] spare_data [CLASSES];
  logic [7:0]  used_hdr_next  [CLASSES];
  logic [13:0] used_data_next [CLASSES];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      used_hdr_next[c]  = used_hdr[c] + 8'(took_hdr[c]) - 8'(undo_hdr[c]) - 8'(ret_hdr[c]);
      used_data_next[c] = used_data[c] + 14'(took_data[c]) - 14'(undo_data[c]) - 14'(ret_data[c]);
      spare_hdr[c]      = $signed({1'b0, adv_hdr[c]}) - $signed({1'b0, used_hdr[c]});
      spare_data[c]     = $signed({1'b0, adv_data[c], 2'b00}) - $signed({1'b0, used_data[c]});
      room_hdr[c]       = spare_hdr[c] >= 9'sd1;
      room_data[c]      = spare_data[c] >= ((c == 1) ? 15'sd5 : 15'sd19);
    end
    rebase = (rebase_state == REBASE_IDLE) && rebase_req && align_idle && !step && !settle && !settle_late
          && !load && !load_late && room;
  end

  // Room is judged one cycle late, which only delays the rebase.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (&room_hdr) && (&room_data);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        alloc_hdr[c]  <= '0;
        alloc_data[c] <= '0;
        free_hdr[c]   <= '0;
        free_data[c]  <= '0;
        used_hdr[c]   <= '0;
        used_data[c]  <= '0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        used_hdr[c]  <= used_hdr_next[c];
        used_data[c] <= used_data_next[c];
        if (rebase) begin
          alloc_hdr[c]  <= 8'(spare_hdr[c]) + 8'(ret_hdr[c]);
          alloc_data[c] <= 14'(spare_data[c]) + 14'(ret_data[c]);
          free_hdr[c]   <= 8'(spare_hdr[c]) + 8'(ret_hdr[c]);
          free_data[c]  <= 14'(spare_data[c]) + 14'(ret_data[c]);
        end else begin
          alloc_hdr[c]  <= alloc_hdr[c] + 8'(ret_hdr[c]);
          alloc_data[c] <= alloc_data[c] + 14'(ret_data[c]);
          free_hdr[c]   <= step ? next_hdr[c][fits] : with_ret_hdr[c];
          free_data[c]  <= step ? next_data[c][fits] : with_ret_data[c];
        end
      end
    end
  end

  // Handshake with the link side
  logic [5:0] settled;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rebase_state <= REBASE_IDLE;
      rebase_due   <= 1'b1;
      rebase_ack   <= 1'b0;
    end else begin
      case (rebase_state)
        REBASE_IDLE: begin
          rebase_ack <= 1'b0;
          if (rebase) begin
            rebase_state <= REBASE_WALK;
            rebase_due   <= 1'b0;
          end
        end
        REBASE_WALK: begin
          if (!rebase_req) begin
            rebase_state <= REBASE_IDLE;
          end else if (&settled) begin
            rebase_state <= REBASE_DONE;
            rebase_ack   <= 1'b1;
          end
        end
        default: begin
          if (!rebase_req) begin
            rebase_state <= REBASE_IDLE;
            rebase_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // EXPORTED COUNTERS
  logic [7:0]  gray_hdr  [CLASSES];
  logic [11:0] gray_data [CLASSES];

  for (genvar c = 0; c < CLASSES; c++) begin : g_export
    rxbuf_port_credit_export #(
      .WIDTH (8)
    ) u_hdr (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .link_in_reset (link_in_reset),
      .walk          (!rebase_due && !crowded),
      .target        (alloc_hdr[c]),
      .gray          (gray_hdr[c]),
      .settled       (settled[2*c])
    );

    rxbuf_port_credit_export #(
      .WIDTH (12)
    ) u_data (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .link_in_reset (link_in_reset),
      .walk          (!rebase_due && !crowded),
      .target        (alloc_data[c][13:2]),
      .gray          (gray_data[c]),
      .settled       (settled[2*c+1])
    );
  end

  assign fc_gray_ph   = gray_hdr[0];
  assign fc_gray_nph  = gray_hdr[1];
  assign fc_gray_cplh = gray_hdr[2];
  assign fc_gray_pd   = gray_data[0];
  assign fc_gray_npd  = gray_data[1];
  assign fc_gray_cpld = gray_data[2];

endmodule
