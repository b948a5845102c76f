// Core side of a port partition: aligner, classifier, credits and descriptor queues.
module rxbuf_port_core
  import rxbuf_pkg::*;
#(
  parameter int SLOTS = 2
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // CDC BUFFER AND LINK SIDE
  input  logic                     beat_valid,
  output logic                     beat_ready,
  input  logic [511:0]             beat_data,
  input  logic [SLOTS-1:0]         beat_sop,
  input  logic [4*SLOTS-1:0]       beat_sop_dw,
  input  logic [SLOTS:0]           beat_eop,
  input  logic [4*SLOTS+3:0]       beat_eop_dw,
  input  logic [SLOTS:0]           beat_end_bad,
  input  logic                     link_cut,
  input  logic                     crowded,
  input  logic                     rebase_req,
  output logic                     rebase_ack,
  input  logic                     link_in_reset,
  output logic [7:0]               fc_gray_ph,
  output logic [11:0]              fc_gray_pd,
  output logic [7:0]               fc_gray_nph,
  output logic [11:0]              fc_gray_npd,
  output logic [7:0]               fc_gray_cplh,
  output logic [11:0]              fc_gray_cpld,

  // BLOCKS TO THE TOP
  output logic [1:0]               blk_valid,
  output logic [1023:0]            blk_data,
  output logic [5:0]               blk_tag,

  // BLOCK ALLOCATION AND ABORT
  input  logic [1:0]               alloc_valid,
  input  logic [5:0]               alloc_tag,
  input  logic [19:0]              alloc_blk,
  output logic                     abort_valid,
  output logic [2:0]               abort_nblk,
  output logic [39:0]              abort_blk,

  // DESCRIPTOR PUSH
  output logic                     desc_valid,
  output logic [1:0]               desc_class,
  output logic [127:0]             desc_hdr,
  output logic [31:0]              desc_ecrc,
  output logic [2:0]               desc_nblk,
  output logic [39:0]              desc_blk,
  input  logic [2:0]               desc_taken,

  // RELEASES FROM THE TOP
  input  logic                     rel_rd_valid,
  input  logic [1:0]               rel_rd_class,
  input  logic [2:0]               rel_rd_dcred,
  input  logic                     rel_rd_hdr,

  // CONFIGURATION
  input  logic                     cfg_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     cfg_enable,     // used by the link side only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]               cfg_ph,
  input  logic [11:0]              cfg_pd,
  input  logic [7:0]               cfg_nph,
  input  logic [11:0]              cfg_npd,
  input  logic [7:0]               cfg_cplh,
  input  logic [11:0]              cfg_cpld,

  // STATUS
  output logic [2:0]               stat_overflow,
  output logic                     stat_malformed,
  output logic                     stat_nullified
);

  localparam int LANES = SLOTS + 1;
  localparam int LANE_BITS = $clog2(LANES);

  logic                 step;
  logic [SLOTS-1:0]     start_valid;
  logic [2*SLOTS-1:0]   start_class;
  logic [SLOTS-1:0]     start_known;
  logic [SLOTS-1:0]     start_big;
  logic [9*SLOTS-1:0]   start_charge;
  logic [LANES-1:0]     lane_end;
  logic [LANES-1:0]     lane_bad;
  logic                 lane_cut;
  logic [LANES-1:0]     lane_mismatch;
  logic                 open_after;
  logic [LANE_BITS-1:0] open_lane;
  logic [LANES-1:0]     lane_keep;
  logic                 align_idle;
  logic                 next_load;
  logic                 next_undo;
  logic [LANES-1:0]     tlp_valid;
  logic [LANES-1:0]     tlp_commit;
  logic [3*LANES-1:0]   tlp_tag;
  logic [2*LANES-1:0]   tlp_class;
  logic [128*LANES-1:0] tlp_hdr;
  logic [32*LANES-1:0]  tlp_ecrc;
  logic [3*LANES-1:0]   tlp_nblk;
  logic [1:0]           tlp_late;
  logic                 rel_desc_valid;
  logic [1:0]           rel_desc_class;

  rxbuf_port_align #(
    .SLOTS (SLOTS)
  ) u_align (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_sop      (beat_sop),
    .beat_sop_dw   (beat_sop_dw),
    .beat_eop      (beat_eop),
    .beat_eop_dw   (beat_eop_dw),
    .beat_end_bad  (beat_end_bad),
    .link_cut      (link_cut),
    .step          (step),
    .start_valid   (start_valid),
    .start_class   (start_class),
    .start_known   (start_known),
    .start_big     (start_big),
    .start_charge  (start_charge),
    .lane_end      (lane_end),
    .lane_bad      (lane_bad),
    .lane_cut      (lane_cut),
    .lane_mismatch (lane_mismatch),
    .open_after    (open_after),
    .open_lane     (open_lane),
    .lane_keep     (lane_keep),
    .idle          (align_idle),
    .next_load     (next_load),
    .next_undo     (next_undo),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_tag       (blk_tag),
    .tlp_valid     (tlp_valid),
    .tlp_commit    (tlp_commit),
    .tlp_tag       (tlp_tag),
    .tlp_class     (tlp_class),
    .tlp_hdr       (tlp_hdr),
    .tlp_ecrc      (tlp_ecrc),
    .tlp_nblk      (tlp_nblk),
    .tlp_late      (tlp_late)
  );

  rxbuf_desc #(
    .SLOTS (SLOTS)
  ) u_desc (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .tlp_valid      (tlp_valid),
    .tlp_commit     (tlp_commit),
    .tlp_tag        (tlp_tag),
    .tlp_class      (tlp_class),
    .tlp_hdr        (tlp_hdr),
    .tlp_ecrc       (tlp_ecrc),
    .tlp_nblk       (tlp_nblk),
    .tlp_late       (tlp_late),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_blk      (alloc_blk),
    .abort_valid    (abort_valid),
    .abort_nblk     (abort_nblk),
    .abort_blk      (abort_blk),
    .desc_valid     (desc_valid),
    .desc_class     (desc_class),
    .desc_hdr       (desc_hdr),
    .desc_ecrc      (desc_ecrc),
    .desc_nblk      (desc_nblk),
    .desc_blk       (desc_blk),
    .desc_taken     (desc_taken),
    .rel_desc_valid (rel_desc_valid),
    .rel_desc_class (rel_desc_class)
  );

  rxbuf_port_credit #(
    .SLOTS (SLOTS)
  ) u_credit (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .step           (step),
    .start_valid    (start_valid),
    .start_class    (start_class),
    .start_known    (start_known),
    .start_big      (start_big),
    .start_charge   (start_charge),
    .lane_end       (lane_end),
    .lane_bad       (lane_bad),
    .lane_cut       (lane_cut),
    .lane_mismatch  (lane_mismatch),
    .open_after     (open_after),
    .open_lane      (open_lane),
    .lane_keep      (lane_keep),
    .align_idle     (align_idle),
    .next_load      (next_load),
    .next_undo      (next_undo),
    .rel_rd_valid   (rel_rd_valid),
    .rel_rd_class   (rel_rd_class),
    .rel_rd_dcred   (rel_rd_dcred),
    .rel_rd_hdr     (rel_rd_hdr),
    .rel_desc_valid (rel_desc_valid),
    .rel_desc_class (rel_desc_class),
    .cfg_load       (cfg_load),
    .cfg_ph         (cfg_ph),
    .cfg_pd         (cfg_pd),
    .cfg_nph        (cfg_nph),
    .cfg_npd        (cfg_npd),
    .cfg_cplh       (cfg_cplh),
    .cfg_cpld       (cfg_cpld),
    .crowded        (crowded),
    .rebase_req     (rebase_req),
    .rebase_ack     (rebase_ack),
    .link_in_reset  (link_in_reset),
    .fc_gray_ph     (fc_gray_ph),
    .fc_gray_pd     (fc_gray_pd),
    .fc_gray_nph    (fc_gray_nph),
    .fc_gray_npd    (fc_gray_npd),
    .fc_gray_cplh   (fc_gray_cplh),
    .fc_gray_cpld   (fc_gray_cpld),
    .stat_overflow  (stat_overflow),
    .stat_malformed (stat_malformed),
    .stat_nullified (stat_nullified)
  );

endmodule
