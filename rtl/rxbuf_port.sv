// Port partition: link input, CDC buffer, aligner, credits and descriptor queues of one port.
module rxbuf_port #(
  parameter int SLOTS = rxbuf_pkg::BEAT_SLOTS
) (
  input  logic                   pclk,
  input  logic                   core_clk,
  input  logic                   pclk_rst_n,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_mode,      // chains are stitched in the layout flow
  input  logic [19:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]            scan_out,

  // RECEIVE BUS
  input  logic                   rx_valid,
  input  logic [511:0]           rx_data,
  input  logic [SLOTS-1:0]       rx_sop,
  input  logic [4*SLOTS-1:0]     rx_sop_dw,
  input  logic [SLOTS:0]         rx_eop,
  input  logic [4*SLOTS+3:0]     rx_eop_dw,
  input  logic [SLOTS:0]         rx_end_bad,

  // CREDIT OUTPUTS
  output logic                   fc_ready,
  output logic [7:0]             fc_ph,
  output logic [11:0]            fc_pd,
  output logic [7:0]             fc_nph,
  output logic [11:0]            fc_npd,
  output logic [7:0]             fc_cplh,
  output logic [11:0]            fc_cpld,

  // BLOCK SLOTS
  output logic [1:0]             blk_valid,
  output logic [1023:0]          blk_data,
  output logic [5:0]             blk_tag,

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

  // RELEASES
  input  logic                   rel_rd_valid,
  input  logic [1:0]             rel_rd_class,
  input  logic [2:0]             rel_rd_dcred,
  input  logic                   rel_rd_hdr,

  // CONFIGURATION
  input  logic                   cfg_load,
  input  logic                   cfg_enable,
  input  logic [7:0]             cfg_ph,
  input  logic [11:0]            cfg_pd,
  input  logic [7:0]             cfg_nph,
  input  logic [11:0]            cfg_npd,
  input  logic [7:0]             cfg_cplh,
  input  logic [11:0]            cfg_cpld,

  // STATUS
  output logic [2:0]             stat_overflow,
  output logic                   stat_malformed,
  output logic                   stat_nullified,
  output logic                   stat_framing,
  output logic                   stat_beat_drop,
  output logic                   stat_link_up
);

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // LINK INPUT
  logic         link_live;
  logic         room_beat;
  logic         room_close;
  logic         write_valid;
  logic [575:0] write_word;
  logic         framing_event;
  logic         drop_event;

  assign link_live = fc_ready;

  rxbuf_port_link #(
    .SLOTS     (SLOTS),
    .WORD_BITS (576)
  ) u_link (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_sop        (rx_sop),
    .rx_sop_dw     (rx_sop_dw),
    .rx_eop        (rx_eop),
    .rx_eop_dw     (rx_eop_dw),
    .rx_end_bad    (rx_end_bad),
    .link_live     (link_live),
    .room_beat     (room_beat),
    .room_close    (room_close),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .framing_event (framing_event),
    .drop_event    (drop_event)
  );

  // CDC BUFFER
  logic                 core_in_reset;
  logic                 link_in_reset;
  logic                 read_enable;
  logic                 discard;
  logic                 beat_valid;
  logic                 beat_ready;
  logic [511:0]         beat_data;
  logic [SLOTS-1:0]     beat_sop;
  logic [4*SLOTS-1:0]   beat_sop_dw;
  logic [SLOTS:0]       beat_eop;
  logic [4*SLOTS+3:0]   beat_eop_dw;
  logic [SLOTS:0]       beat_end_bad;
  logic                 parity_event;
  logic                 crowded;

  rxbuf_port_cdc #(
    .SLOTS (SLOTS)
  ) u_cdc (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset),
    .link_in_reset (link_in_reset),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .room_beat     (room_beat),
    .room_close    (room_close),
    .read_enable   (read_enable),
    .discard       (discard),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_sop      (beat_sop),
    .beat_sop_dw   (beat_sop_dw),
    .beat_eop      (beat_eop),
    .beat_eop_dw   (beat_eop_dw),
    .beat_end_bad  (beat_end_bad),
    .parity_event  (parity_event),
    .crowded       (crowded)
  );

  // CREDIT OUTPUTS AND REBASE HANDSHAKE
  logic [7:0]  fc_gray_ph;
  logic [11:0] fc_gray_pd;
  logic [7:0]  fc_gray_nph;
  logic [11:0] fc_gray_npd;
  logic [7:0]  fc_gray_cplh;
  logic [11:0] fc_gray_cpld;
  logic        rebase_req;
  logic        rebase_ack;
  logic        link_cut;

  rxbuf_port_fc u_fc (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_enable    (cfg_enable),
    .fc_gray_ph    (fc_gray_ph),
    .fc_gray_pd    (fc_gray_pd),
    .fc_gray_nph   (fc_gray_nph),
    .fc_gray_npd   (fc_gray_npd),
    .fc_gray_cplh  (fc_gray_cplh),
    .fc_gray_cpld  (fc_gray_cpld),
    .rebase_req    (rebase_req),
    .rebase_ack    (rebase_ack),
    .link_cut      (link_cut),
    .link_in_reset (link_in_reset),
    .read_enable   (read_enable),
    .discard       (discard),
    .stat_link_up  (stat_link_up),
    .core_in_reset (core_in_reset),
    .fc_ready      (fc_ready),
    .fc_ph         (fc_ph),
    .fc_pd         (fc_pd),
    .fc_nph        (fc_nph),
    .fc_npd        (fc_npd),
    .fc_cplh       (fc_cplh),
    .fc_cpld       (fc_cpld)
  );

  // LINK EVENTS
  rxbuf_port_cdc_event u_framing_event (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .core_in_reset (core_in_reset),
    .link_event    (framing_event),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link_in_reset (link_in_reset),
    .core_event    (parity_event),
    .stat_pulse    (stat_framing)
  );

  rxbuf_port_cdc_event u_drop_event (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .core_in_reset (core_in_reset),
    .link_event    (drop_event),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link_in_reset (link_in_reset),
    .core_event    (1'b0),
    .stat_pulse    (stat_beat_drop)
  );

  // ALIGNER AND CREDITS
  rxbuf_port_core #(
    .SLOTS (SLOTS)
  ) u_core (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_sop       (beat_sop),
    .beat_sop_dw    (beat_sop_dw),
    .beat_eop       (beat_eop),
    .beat_eop_dw    (beat_eop_dw),
    .beat_end_bad   (beat_end_bad),
    .link_cut       (link_cut),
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
    .blk_valid      (blk_valid),
    .blk_data       (blk_data),
    .blk_tag        (blk_tag),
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
    .rel_rd_valid   (rel_rd_valid),
    .rel_rd_class   (rel_rd_class),
    .rel_rd_dcred   (rel_rd_dcred),
    .rel_rd_hdr     (rel_rd_hdr),
    .cfg_load       (cfg_load),
    .cfg_enable     (cfg_enable),
    .cfg_ph         (cfg_ph),
    .cfg_pd         (cfg_pd),
    .cfg_nph        (cfg_nph),
    .cfg_npd        (cfg_npd),
    .cfg_cplh       (cfg_cplh),
    .cfg_cpld       (cfg_cpld),
    .stat_overflow  (stat_overflow),
    .stat_malformed (stat_malformed),
    .stat_nullified (stat_nullified)
  );

endmodule
