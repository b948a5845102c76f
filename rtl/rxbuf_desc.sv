// Descriptor queues of one port, from the aligner's TLP records to the push bus of the top's output stage.
module rxbuf_desc
  import rxbuf_pkg::*;
#(
  parameter int SLOTS = 2,
  parameter int OUT_DEPTH = 2     // places per class in the top's output stage
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // TLP RECORDS FROM THE ALIGNER
  input  logic [SLOTS:0]         tlp_valid,
  input  logic [SLOTS:0]         tlp_commit,
  input  logic [3*SLOTS+2:0]     tlp_tag,
  input  logic [2*SLOTS+1:0]     tlp_class,
  input  logic [128*SLOTS+127:0] tlp_hdr,
  input  logic [32*SLOTS+31:0]   tlp_ecrc,
  input  logic [3*SLOTS+2:0]     tlp_nblk,
  input  logic [1:0]             tlp_late,

  // BLOCK ALLOCATION AND ABORT
  input  logic [1:0]             alloc_valid,
  input  logic [5:0]             alloc_tag,
  input  logic [19:0]            alloc_blk,
  output logic                   abort_valid,
  output logic [2:0]             abort_nblk,
  output logic [39:0]            abort_blk,

  // DESCRIPTOR PUSH
  output logic                   desc_valid,
  output logic [1:0]             desc_class,
  output logic [127:0]           desc_hdr,
  output logic [31:0]            desc_ecrc,
  output logic [2:0]             desc_nblk,
  output logic [39:0]            desc_blk,
  input  logic [2:0]             desc_taken,

  // RELEASED HEADER CREDITS
  output logic                   rel_desc_valid,
  output logic [1:0]             rel_desc_class
);

  localparam int LANES = SLOTS + 1;
  localparam int TAGS = 8;

  // INPUT REGISTERS
  logic [1:0]  alloc_valid_q;
  logic [5:0]  alloc_tag_q;
  logic [19:0] alloc_blk_q;
  logic [2:0]  desc_taken_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alloc_valid_q <= '0;
      desc_taken_q <= '0;
    end else begin
      alloc_valid_q <= alloc_valid;
      desc_taken_q <= desc_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    alloc_tag_q <= alloc_tag;
    alloc_blk_q <= alloc_blk;
  end

  // INTAKE
  logic [LANES-1:0]     intake_valid;
  logic [1:0]           intake_late;
  logic [LANES-1:0]     intake_commit;
  logic [3*LANES-1:0]   intake_tag;
  logic [2*LANES-1:0]   intake_class;
  logic [3*LANES-1:0]   intake_nblk;
  logic [128*LANES-1:0] intake_hdr;
  logic [32*LANES-1:0]  intake_ecrc;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      intake_valid <= '0;
      intake_late <= '0;
      intake_commit <= '0;
      intake_tag <= '0;
      intake_class <= '0;
      intake_nblk <= '0;
    end else begin
      intake_valid <= tlp_valid;
      intake_late <= tlp_late;
      intake_commit <= tlp_commit;
      intake_tag <= tlp_tag;
      intake_class <= tlp_class;
      intake_nblk <= tlp_nblk;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_intake
    logic         lane_clk;
    logic [127:0] hdr;
    logic [31:0]  ecrc;

    rxbuf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (tlp_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      hdr <= tlp_hdr[128*i +: 128];
      ecrc <= tlp_ecrc[32*i +: 32];
    end

    assign intake_hdr[128*i +: 128] = hdr;
    assign intake_ecrc[32*i +: 32] = ecrc;
  end

  // ENTRY ALLOCATION
  // A committed record takes its queue entry here and leaves its header and
  // digest in it. The header credits bound the entries in use to 32, so a
  // refusal is not expected; a refused record is aborted and its blocks freed.
  logic [LANES-1:0]   intake_want;
  logic [LANES-1:0]   intake_grant;
  logic [5*LANES-1:0] intake_entry;

  assign intake_want = intake_valid & intake_commit;

  // WAIT FOR THE BLOCK NUMBERS
  // The alloc result of a record's last block is in the input register at the
  // latest three cycles after the record left the aligner, which is the link
  // stage, so the link reads the staging table together with that cycle's
  // results. A carried block comes one or two cycles after its record, as
  // tlp_late says. Such records, and the records behind them, pass through one
  // or two late stages, and a stage drops out again at a cycle without records,
  // so the order of the records is kept.
  logic [LANES-1:0]   wait_valid;
  logic [1:0]         wait_late;
  logic [LANES-1:0]   wait_commit;
  logic [3*LANES-1:0] wait_tag;
  logic [2*LANES-1:0] wait_class;
  logic [3*LANES-1:0] wait_nblk;
  logic [5*LANES-1:0] wait_entry;
  logic               late_used;
  logic [LANES-1:0]   late_valid;
  logic               late_twice;
  logic [LANES-1:0]   late_commit;
  logic [3*LANES-1:0] late_tag;
  logic [2*LANES-1:0] late_class;
  logic [3*LANES-1:0] late_nblk;
  logic [5*LANES-1:0] late_entry;
  logic [LANES-1:0]   once_valid;
  logic               once_twice;
  logic [LANES-1:0]   once_commit;
  logic [3*LANES-1:0] once_tag;
  logic [2*LANES-1:0] once_class;
  logic [3*LANES-1:0] once_nblk;
  logic [5*LANES-1:0] once_entry;
  logic               later_used;
  logic [LANES-1:0]   later_valid;
  logic [LANES-1:0]   later_commit;
  logic [3*LANES-1:0] later_tag;
  logic [2*LANES-1:0] later_class;
  logic [3*LANES-1:0] later_nblk;
  logic [5*LANES-1:0] later_entry;
  logic [LANES-1:0]   link_stage_valid;
  logic [LANES-1:0]   link_stage_commit;
  logic [3*LANES-1:0] link_stage_tag;
  logic [2*LANES-1:0] link_stage_class;
  logic [3*LANES-1:0] link_stage_nblk;
  logic [5*LANES-1:0] link_stage_entry;

  // First late stage
  assign late_used = (late_valid != '0) || ((wait_late != 2'd0) && (wait_valid != '0));

  always_comb begin
    if (late_used) begin
      once_valid = late_valid;
      once_twice = late_twice;
      once_commit = late_commit;
      once_tag = late_tag;
      once_class = late_class;
      once_nblk = late_nblk;
      once_entry = late_entry;
    end else begin
      once_valid = wait_valid;
      once_twice = wait_late == 2'd2;
      once_commit = wait_commit;
      once_tag = wait_tag;
      once_class = wait_class;
      once_nblk = wait_nblk;
      once_entry = wait_entry;
    end
  end

  // Second late stage
  assign later_used = (later_valid != '0) || (once_twice && (once_valid != '0));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wait_valid <= '0;
      wait_late <= '0;
      wait_commit <= '0;
      wait_tag <= '0;
      wait_class <= '0;
      wait_nblk <= '0;
      wait_entry <= '0;
      late_valid <= '0;
      late_twice <= 1'b0;
      late_commit <= '0;
      late_tag <= '0;
      late_class <= '0;
      late_nblk <= '0;
      late_entry <= '0;
      later_valid <= '0;
      later_commit <= '0;
      later_tag <= '0;
      later_class <= '0;
      later_nblk <= '0;
      later_entry <= '0;
      link_stage_valid <= '0;
      link_stage_commit <= '0;
      link_stage_tag <= '0;
      link_stage_class <= '0;
      link_stage_nblk <= '0;
      link_stage_entry <= '0;
    end else begin
      wait_valid <= intake_valid;
      wait_late <= intake_late;
      wait_commit <= intake_grant;
      wait_tag <= intake_tag;
      wait_class <= intake_class;
      wait_nblk <= intake_nblk;
      wait_entry <= intake_entry;
      late_valid <= late_used ? wait_valid : '0;
      late_twice <= wait_late == 2'd2;
      late_commit <= wait_commit;
      late_tag <= wait_tag;
      late_class <= wait_class;
      late_nblk <= wait_nblk;
      late_entry <= wait_entry;
      later_valid <= later_used ? once_valid : '0;
      later_commit <= once_commit;
      later_tag <= once_tag;
      later_class <= once_class;
      later_nblk <= once_nblk;
      later_entry <= once_entry;
      if (later_used) begin
        link_stage_valid <= later_valid;
        link_stage_commit <= later_commit;
        link_stage_tag <= later_tag;
        link_stage_class <= later_class;
        link_stage_nblk <= later_nblk;
        link_stage_entry <= later_entry;
      end else begin
        link_stage_valid <= once_valid;
        link_stage_commit <= once_commit;
        link_stage_tag <= once_tag;
        link_stage_class <= once_class;
        link_stage_nblk <= once_nblk;
        link_stage_entry <= once_entry;
      end
    end
  end

  // STAGING TABLE
  // Block numbers collect per tag in allocation order. A record linked in this
  // cycle takes its tag's list including the blocks allocated in the same
  // cycle, and the row is emptied behind it.
  logic [2:0]      stage_count [TAGS];
  logic [39:0]     stage_next [TAGS];
  logic [TAGS-1:0] stage_clear;

  always_comb begin
    stage_clear = '0;
    for (int i = 0; i < LANES; i++) begin
      if (link_stage_valid[i]) begin
        stage_clear[link_stage_tag[3*i +: 3]] = 1'b1;
      end
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic [1:0]  slot_hit;
    logic [2:0]  count_next;
    logic [39:0] blk_data;
    logic        write;
    logic        tag_clk;
    logic [39:0] blk;

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        slot_hit[s] = alloc_valid_q[s] && alloc_tag_q[3*s +: 3] == 3'(t);
      end
      count_next = stage_clear[t] ? 3'd0 : stage_count[t] + {2'd0, slot_hit[0]} + {2'd0, slot_hit[1]};
      write = slot_hit != 2'b00 && !stage_clear[t];
      blk_data = blk;
      for (int k = 0; k < 4; k++) begin
        if (slot_hit[0] && stage_count[t] == 3'(k)) begin
          blk_data[10*k +: 10] = alloc_blk_q[9:0];
        end
        if (slot_hit[1] && stage_count[t] + {2'd0, slot_hit[0]} == 3'(k)) begin
          blk_data[10*k +: 10] = alloc_blk_q[19:10];
        end
      end
    end

    rxbuf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      blk <= blk_data;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        stage_count[t] <= '0;
      end else begin
        stage_count[t] <= count_next;
      end
    end

    assign stage_next[t] = blk_data;
  end

  // LINK OR ABORT
  logic [LANES-1:0]    link_valid;
  logic [40*LANES-1:0] link_blk;
  logic [LANES-1:0]    drop_valid;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      link_valid[i] = link_stage_valid[i] && link_stage_commit[i];
      link_blk[40*i +: 40] = stage_next[link_stage_tag[3*i +: 3]];
      drop_valid[i] = link_stage_valid[i] && !link_stage_commit[i] && link_stage_nblk[3*i +: 3] != 3'd0;
    end
  end

  rxbuf_desc_queue #(
    .LANES        (LANES),
    .PUSH_CREDITS (OUT_DEPTH)
  ) u_queue (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .intake_want  (intake_want),
    .intake_hdr   (intake_hdr),
    .intake_ecrc  (intake_ecrc),
    .intake_grant (intake_grant),
    .intake_entry (intake_entry),
    .link_valid   (link_valid),
    .link_entry   (link_stage_entry),
    .link_class   (link_stage_class),
    .link_nblk    (link_stage_nblk),
    .link_blk     (link_blk),
    .desc_valid   (desc_valid),
    .desc_class   (desc_class),
    .desc_hdr     (desc_hdr),
    .desc_ecrc    (desc_ecrc),
    .desc_nblk    (desc_nblk),
    .desc_blk     (desc_blk),
    .desc_taken   (desc_taken_q)
  );

  // HEADER RELEASE OF TLPS WITHOUT DATA
  // One flag per descriptor in the top's output stage, in push order per
  // class. The top offers one class a cycle, so at most one desc_taken bit is
  // set and one release leaves a cycle.
  localparam int FLAG_BITS = $clog2(OUT_DEPTH);

  logic [OUT_DEPTH-1:0] empty_flag [3];
  logic [FLAG_BITS-1:0] flag_write [3];
  logic [FLAG_BITS-1:0] flag_read [3];
  logic [2:0]           release_class;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int d = 0; d < 3; d++) begin
        flag_write[d] <= '0;
        flag_read[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 3; d++) begin
        if (desc_valid && desc_class == 2'(d)) begin
          flag_write[d] <= (flag_write[d] == FLAG_BITS'(OUT_DEPTH - 1)) ? '0 : flag_write[d] + 1'b1;
        end
        if (desc_taken_q[d]) begin
          flag_read[d] <= (flag_read[d] == FLAG_BITS'(OUT_DEPTH - 1)) ? '0 : flag_read[d] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int d = 0; d < 3; d++) begin
      if (desc_valid && desc_class == 2'(d)) begin
        empty_flag[d][flag_write[d]] <= (desc_nblk == 3'd0);
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      release_class[d] = desc_taken_q[d] && empty_flag[d][flag_read[d]];
    end
  end

  assign rel_desc_valid = release_class != 3'd0;
  assign rel_desc_class = release_class[2] ? CLASS_CPL : (release_class[1] ? CLASS_NP : CLASS_P);

  rxbuf_desc_abort #(
    .LANES (LANES)
  ) u_abort (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .push_valid  (drop_valid),
    .push_nblk   (link_stage_nblk),
    .push_blk    (link_blk),
    .abort_valid (abort_valid),
    .abort_nblk  (abort_nblk),
    .abort_blk   (abort_blk)
  );

endmodule
