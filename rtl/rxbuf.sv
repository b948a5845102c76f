// Top level of the rxbuf ingress buffer manager.
module rxbuf
  import rxbuf_pkg::*;
#(
  parameter int SLOTS = BEAT_SLOTS
) (
  // CLOCKS AND RESETS
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 pclk0,
  input  logic                 pclk0_rst_n,
  input  logic                 pclk1,
  input  logic                 pclk1_rst_n,
  input  logic                 pclk2,
  input  logic                 pclk2_rst_n,
  input  logic                 pclk3,
  input  logic                 pclk3_rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  // SCAN
  input  logic                 scan_en,
  input  logic                 scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [111:0]         scan_in,        // [31:0] stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [111:0]         scan_out,

  // PORT 0
  input  logic                 rx0_valid,
  input  logic [511:0]         rx0_data,
  input  logic [SLOTS-1:0]     rx0_sop,
  input  logic [4*SLOTS-1:0]   rx0_sop_dw,
  input  logic [SLOTS:0]       rx0_eop,
  input  logic [4*SLOTS+3:0]   rx0_eop_dw,
  input  logic [SLOTS:0]       rx0_end_bad,
  output logic                 fc0_ready,
  output logic [7:0]           fc0_ph,
  output logic [11:0]          fc0_pd,
  output logic [7:0]           fc0_nph,
  output logic [11:0]          fc0_npd,
  output logic [7:0]           fc0_cplh,
  output logic [11:0]          fc0_cpld,
  output logic                 desc0_valid,
  input  logic [2:0]           desc0_ready,
  output logic [1:0]           desc0_class,
  output logic [127:0]         desc0_hdr,
  output logic [31:0]          desc0_ecrc,
  output logic [2:0]           desc0_nblk,
  output logic [39:0]          desc0_blk,
  input  logic                 rd0_req_valid,
  input  logic [9:0]           rd0_req_blk,
  input  logic                 rd0_req_free,
  input  logic                 rd0_req_last,
  input  logic [1:0]           rd0_req_class,
  input  logic [2:0]           rd0_req_dcred,
  output logic                 rd0_data_valid,
  output logic [511:0]         rd0_data,

  // PORT 1
  input  logic                 rx1_valid,
  input  logic [511:0]         rx1_data,
  input  logic [SLOTS-1:0]     rx1_sop,
  input  logic [4*SLOTS-1:0]   rx1_sop_dw,
  input  logic [SLOTS:0]       rx1_eop,
  input  logic [4*SLOTS+3:0]   rx1_eop_dw,
  input  logic [SLOTS:0]       rx1_end_bad,
  output logic                 fc1_ready,
  output logic [7:0]           fc1_ph,
  output logic [11:0]          fc1_pd,
  output logic [7:0]           fc1_nph,
  output logic [11:0]          fc1_npd,
  output logic [7:0]           fc1_cplh,
  output logic [11:0]          fc1_cpld,
  output logic                 desc1_valid,
  input  logic [2:0]           desc1_ready,
  output logic [1:0]           desc1_class,
  output logic [127:0]         desc1_hdr,
  output logic [31:0]          desc1_ecrc,
  output logic [2:0]           desc1_nblk,
  output logic [39:0]          desc1_blk,
  input  logic                 rd1_req_valid,
  input  logic [9:0]           rd1_req_blk,
  input  logic                 rd1_req_free,
  input  logic                 rd1_req_last,
  input  logic [1:0]           rd1_req_class,
  input  logic [2:0]           rd1_req_dcred,
  output logic                 rd1_data_valid,
  output logic [511:0]         rd1_data,

  // PORT 2
  input  logic                 rx2_valid,
  input  logic [511:0]         rx2_data,
  input  logic [SLOTS-1:0]     rx2_sop,
  input  logic [4*SLOTS-1:0]   rx2_sop_dw,
  input  logic [SLOTS:0]       rx2_eop,
  input  logic [4*SLOTS+3:0]   rx2_eop_dw,
  input  logic [SLOTS:0]       rx2_end_bad,
  output logic                 fc2_ready,
  output logic [7:0]           fc2_ph,
  output logic [11:0]          fc2_pd,
  output logic [7:0]           fc2_nph,
  output logic [11:0]          fc2_npd,
  output logic [7:0]           fc2_cplh,
  output logic [11:0]          fc2_cpld,
  output logic                 desc2_valid,
  input  logic [2:0]           desc2_ready,
  output logic [1:0]           desc2_class,
  output logic [127:0]         desc2_hdr,
  output logic [31:0]          desc2_ecrc,
  output logic [2:0]           desc2_nblk,
  output logic [39:0]          desc2_blk,
  input  logic                 rd2_req_valid,
  input  logic [9:0]           rd2_req_blk,
  input  logic                 rd2_req_free,
  input  logic                 rd2_req_last,
  input  logic [1:0]           rd2_req_class,
  input  logic [2:0]           rd2_req_dcred,
  output logic                 rd2_data_valid,
  output logic [511:0]         rd2_data,

  // PORT 3
  input  logic                 rx3_valid,
  input  logic [511:0]         rx3_data,
  input  logic [SLOTS-1:0]     rx3_sop,
  input  logic [4*SLOTS-1:0]   rx3_sop_dw,
  input  logic [SLOTS:0]       rx3_eop,
  input  logic [4*SLOTS+3:0]   rx3_eop_dw,
  input  logic [SLOTS:0]       rx3_end_bad,
  output logic                 fc3_ready,
  output logic [7:0]           fc3_ph,
  output logic [11:0]          fc3_pd,
  output logic [7:0]           fc3_nph,
  output logic [11:0]          fc3_npd,
  output logic [7:0]           fc3_cplh,
  output logic [11:0]          fc3_cpld,
  output logic                 desc3_valid,
  input  logic [2:0]           desc3_ready,
  output logic [1:0]           desc3_class,
  output logic [127:0]         desc3_hdr,
  output logic [31:0]          desc3_ecrc,
  output logic [2:0]           desc3_nblk,
  output logic [39:0]          desc3_blk,
  input  logic                 rd3_req_valid,
  input  logic [9:0]           rd3_req_blk,
  input  logic                 rd3_req_free,
  input  logic                 rd3_req_last,
  input  logic [1:0]           rd3_req_class,
  input  logic [2:0]           rd3_req_dcred,
  output logic                 rd3_data_valid,
  output logic [511:0]         rd3_data,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 apb_irq
);

  // SLOT COUNT
  // The partitions are hardened once, with the package's BEAT_SLOTS, so the top must be built
  // with the same count.
  if (SLOTS != BEAT_SLOTS) begin : g_slots_mismatch
    $error("rxbuf: SLOTS %0d differs from BEAT_SLOTS %0d, with which the partitions are built", SLOTS, BEAT_SLOTS);
  end

  // CLOCK ROOTS
  // In scan mode every root takes apb_clk, which reaches the muxes through
  // its own distribution, as the shift clock.
  logic core_clock;
  logic pclk0_clock;
  logic pclk1_clock;
  logic pclk2_clock;
  logic pclk3_clock;
  logic apb_clock;

  rxbuf_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .shift_clk (apb_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  rxbuf_clock_mux u_pclk0_clock_mux (
    .func_clk  (pclk0),
    .shift_clk (apb_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk0_clock)
  );

  rxbuf_clock_mux u_pclk1_clock_mux (
    .func_clk  (pclk1),
    .shift_clk (apb_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk1_clock)
  );

  rxbuf_clock_mux u_pclk2_clock_mux (
    .func_clk  (pclk2),
    .shift_clk (apb_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk2_clock)
  );

  rxbuf_clock_mux u_pclk3_clock_mux (
    .func_clk  (pclk3),
    .shift_clk (apb_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk3_clock)
  );

  rxbuf_clock_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .shift_clk (apb_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clock)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic pclk0_reset_n;
  logic pclk1_reset_n;
  logic pclk2_reset_n;
  logic pclk3_reset_n;
  logic apb_reset_n;

  rxbuf_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .scan_mode   (scan_mode),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  rxbuf_reset_sync u_pclk0_reset_sync (
    .clk         (pclk0_clock),
    .scan_mode   (scan_mode),
    .async_rst_n (pclk0_rst_n),
    .sync_rst_n  (pclk0_reset_n)
  );

  rxbuf_reset_sync u_pclk1_reset_sync (
    .clk         (pclk1_clock),
    .scan_mode   (scan_mode),
    .async_rst_n (pclk1_rst_n),
    .sync_rst_n  (pclk1_reset_n)
  );

  rxbuf_reset_sync u_pclk2_reset_sync (
    .clk         (pclk2_clock),
    .scan_mode   (scan_mode),
    .async_rst_n (pclk2_rst_n),
    .sync_rst_n  (pclk2_reset_n)
  );

  rxbuf_reset_sync u_pclk3_reset_sync (
    .clk         (pclk3_clock),
    .scan_mode   (scan_mode),
    .async_rst_n (pclk3_rst_n),
    .sync_rst_n  (pclk3_reset_n)
  );

  rxbuf_reset_sync u_apb_reset_sync (
    .clk         (apb_clock),
    .scan_mode   (scan_mode),
    .async_rst_n (apb_rst_n),
    .sync_rst_n  (apb_reset_n)
  );

  // APB REGISTERS
  logic [3:0]  ctrl_enable;
  logic [31:0] adv_ph;
  logic [47:0] adv_pd;
  logic [31:0] adv_nph;
  logic [47:0] adv_npd;
  logic [31:0] adv_cplh;
  logic [47:0] adv_cpld;
  logic [3:0]  load_start;
  logic [3:0]  load_pending;
  logic [35:0] status_event;
  logic [3:0]  link_up;

  rxbuf_apb u_apb (
    .apb_clk      (apb_clock),
    .apb_rst_n    (apb_reset_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .ctrl_enable  (ctrl_enable),
    .adv_ph       (adv_ph),
    .adv_pd       (adv_pd),
    .adv_nph      (adv_nph),
    .adv_npd      (adv_npd),
    .adv_cplh     (adv_cplh),
    .adv_cpld     (adv_cpld),
    .load_start   (load_start),
    .load_pending (load_pending),
    .status_event (status_event),
    .link_up      (link_up)
  );

  // PORT 0
  // rx0_ goes straight to the partition. Its link input register judges acceptance
  // against fc0_ready of the same cycle, and a register here would put the two apart.
  logic [1:0]               port0_blk_valid;
  logic [1023:0]            port0_blk_data;
  logic [5:0]               port0_blk_tag;
  logic                     port0_rel_rd_valid;
  logic [1:0]               port0_rel_rd_class;
  logic [2:0]               port0_rel_rd_dcred;
  logic                     port0_rel_rd_hdr;
  logic [1:0]               port0_alloc_valid;
  logic [5:0]               port0_alloc_tag;
  logic [19:0]              port0_alloc_blk;
  logic                     port0_abort_valid;
  logic [2:0]               port0_abort_nblk;
  logic [39:0]              port0_abort_blk;
  logic                     port0_desc_valid;
  logic [1:0]               port0_desc_class;
  logic [127:0]             port0_desc_hdr;
  logic [31:0]              port0_desc_ecrc;
  logic [2:0]               port0_desc_nblk;
  logic [39:0]              port0_desc_blk;
  logic [2:0]               port0_desc_taken;
  logic                     port0_cfg_load;
  logic                     port0_cfg_enable;
  logic [7:0]               port0_cfg_ph;
  logic [11:0]              port0_cfg_pd;
  logic [7:0]               port0_cfg_nph;
  logic [11:0]              port0_cfg_npd;
  logic [7:0]               port0_cfg_cplh;
  logic [11:0]              port0_cfg_cpld;
  logic [2:0]               port0_stat_overflow;
  logic                     port0_stat_malformed;
  logic                     port0_stat_nullified;
  logic                     port0_stat_framing;
  logic                     port0_stat_beat_drop;
  logic                     port0_stat_link_up;
  logic                     port0_err_read_free;
  logic                     port0_err_write_drop;

  rxbuf_port u_port0 (
    .pclk           (pclk0_clock),
    .core_clk       (core_clock),
    .pclk_rst_n     (pclk0_reset_n),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[51:32]),
    .scan_out       (scan_out[51:32]),
    .rx_valid       (rx0_valid),
    .rx_data        (rx0_data),
    .rx_sop         (rx0_sop),
    .rx_sop_dw      (rx0_sop_dw),
    .rx_eop         (rx0_eop),
    .rx_eop_dw      (rx0_eop_dw),
    .rx_end_bad     (rx0_end_bad),
    .fc_ready       (fc0_ready),
    .fc_ph          (fc0_ph),
    .fc_pd          (fc0_pd),
    .fc_nph         (fc0_nph),
    .fc_npd         (fc0_npd),
    .fc_cplh        (fc0_cplh),
    .fc_cpld        (fc0_cpld),
    .blk_valid      (port0_blk_valid),
    .blk_data       (port0_blk_data),
    .blk_tag        (port0_blk_tag),
    .alloc_valid    (port0_alloc_valid),
    .alloc_tag      (port0_alloc_tag),
    .alloc_blk      (port0_alloc_blk),
    .abort_valid    (port0_abort_valid),
    .abort_nblk     (port0_abort_nblk),
    .abort_blk      (port0_abort_blk),
    .desc_valid     (port0_desc_valid),
    .desc_class     (port0_desc_class),
    .desc_hdr       (port0_desc_hdr),
    .desc_ecrc      (port0_desc_ecrc),
    .desc_nblk      (port0_desc_nblk),
    .desc_blk       (port0_desc_blk),
    .desc_taken     (port0_desc_taken),
    .rel_rd_valid   (port0_rel_rd_valid),
    .rel_rd_class   (port0_rel_rd_class),
    .rel_rd_dcred   (port0_rel_rd_dcred),
    .rel_rd_hdr     (port0_rel_rd_hdr),
    .cfg_load       (port0_cfg_load),
    .cfg_enable     (port0_cfg_enable),
    .cfg_ph         (port0_cfg_ph),
    .cfg_pd         (port0_cfg_pd),
    .cfg_nph        (port0_cfg_nph),
    .cfg_npd        (port0_cfg_npd),
    .cfg_cplh       (port0_cfg_cplh),
    .cfg_cpld       (port0_cfg_cpld),
    .stat_overflow  (port0_stat_overflow),
    .stat_malformed (port0_stat_malformed),
    .stat_nullified (port0_stat_nullified),
    .stat_framing   (port0_stat_framing),
    .stat_beat_drop (port0_stat_beat_drop),
    .stat_link_up   (port0_stat_link_up)
  );

  rxbuf_store u_store0 (
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .blk_valid      (port0_blk_valid),
    .blk_data       (port0_blk_data),
    .blk_tag        (port0_blk_tag),
    .rd_req_valid   (rd0_req_valid),
    .rd_req_blk     (rd0_req_blk),
    .rd_req_free    (rd0_req_free),
    .rd_req_last    (rd0_req_last),
    .rd_req_class   (rd0_req_class),
    .rd_req_dcred   (rd0_req_dcred),
    .rd_data_valid  (rd0_data_valid),
    .rd_data        (rd0_data),
    .rel_rd_valid   (port0_rel_rd_valid),
    .rel_rd_class   (port0_rel_rd_class),
    .rel_rd_dcred   (port0_rel_rd_dcred),
    .rel_rd_hdr     (port0_rel_rd_hdr),
    .alloc_valid    (port0_alloc_valid),
    .alloc_tag      (port0_alloc_tag),
    .alloc_blk      (port0_alloc_blk),
    .abort_valid    (port0_abort_valid),
    .abort_nblk     (port0_abort_nblk),
    .abort_blk      (port0_abort_blk),
    .err_read_free  (port0_err_read_free),
    .err_write_drop (port0_err_write_drop)
  );

  rxbuf_desc_out u_desc0 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (port0_desc_valid),
    .push_class (port0_desc_class),
    .push_hdr   (port0_desc_hdr),
    .push_ecrc  (port0_desc_ecrc),
    .push_nblk  (port0_desc_nblk),
    .push_blk   (port0_desc_blk),
    .push_taken (port0_desc_taken),
    .desc_valid (desc0_valid),
    .desc_ready (desc0_ready),
    .desc_class (desc0_class),
    .desc_hdr   (desc0_hdr),
    .desc_ecrc  (desc0_ecrc),
    .desc_nblk  (desc0_nblk),
    .desc_blk   (desc0_blk)
  );

  // STATUS bits 8 down to 0
  logic [8:0]               port0_events;

  assign port0_events = {port0_err_write_drop, port0_err_read_free, port0_stat_beat_drop, port0_stat_framing,
                          port0_stat_nullified, port0_stat_malformed, port0_stat_overflow};

  rxbuf_cfg u_cfg0 (
    .apb_clk      (apb_clock),
    .apb_rst_n    (apb_reset_n),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .load_start   (load_start[0]),
    .load_pending (load_pending[0]),
    .ctrl_enable  (ctrl_enable[0]),
    .adv_ph       (adv_ph[7:0]),
    .adv_pd       (adv_pd[11:0]),
    .adv_nph      (adv_nph[7:0]),
    .adv_npd      (adv_npd[11:0]),
    .adv_cplh     (adv_cplh[7:0]),
    .adv_cpld     (adv_cpld[11:0]),
    .status_event (status_event[8:0]),
    .link_up      (link_up[0]),
    .core_event   (port0_events),
    .core_link_up (port0_stat_link_up),
    .cfg_load     (port0_cfg_load),
    .cfg_enable   (port0_cfg_enable),
    .cfg_ph       (port0_cfg_ph),
    .cfg_pd       (port0_cfg_pd),
    .cfg_nph      (port0_cfg_nph),
    .cfg_npd      (port0_cfg_npd),
    .cfg_cplh     (port0_cfg_cplh),
    .cfg_cpld     (port0_cfg_cpld)
  );

  // PORT 1
  // rx1_ goes straight to the partition. Its link input register judges acceptance
  // against fc1_ready of the same cycle, and a register here would put the two apart.
  logic [1:0]               port1_blk_valid;
  logic [1023:0]            port1_blk_data;
  logic [5:0]               port1_blk_tag;
  logic                     port1_rel_rd_valid;
  logic [1:0]               port1_rel_rd_class;
  logic [2:0]               port1_rel_rd_dcred;
  logic                     port1_rel_rd_hdr;
  logic [1:0]               port1_alloc_valid;
  logic [5:0]               port1_alloc_tag;
  logic [19:0]              port1_alloc_blk;
  logic                     port1_abort_valid;
  logic [2:0]               port1_abort_nblk;
  logic [39:0]              port1_abort_blk;
  logic                     port1_desc_valid;
  logic [1:0]               port1_desc_class;
  logic [127:0]             port1_desc_hdr;
  logic [31:0]              port1_desc_ecrc;
  logic [2:0]               port1_desc_nblk;
  logic [39:0]              port1_desc_blk;
  logic [2:0]               port1_desc_taken;
  logic                     port1_cfg_load;
  logic                     port1_cfg_enable;
  logic [7:0]               port1_cfg_ph;
  logic [11:0]              port1_cfg_pd;
  logic [7:0]               port1_cfg_nph;
  logic [11:0]              port1_cfg_npd;
  logic [7:0]               port1_cfg_cplh;
  logic [11:0]              port1_cfg_cpld;
  logic [2:0]               port1_stat_overflow;
  logic                     port1_stat_malformed;
  logic                     port1_stat_nullified;
  logic                     port1_stat_framing;
  logic                     port1_stat_beat_drop;
  logic                     port1_stat_link_up;
  logic                     port1_err_read_free;
  logic                     port1_err_write_drop;

  rxbuf_port u_port1 (
    .pclk           (pclk1_clock),
    .core_clk       (core_clock),
    .pclk_rst_n     (pclk1_reset_n),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[71:52]),
    .scan_out       (scan_out[71:52]),
    .rx_valid       (rx1_valid),
    .rx_data        (rx1_data),
    .rx_sop         (rx1_sop),
    .rx_sop_dw      (rx1_sop_dw),
    .rx_eop         (rx1_eop),
    .rx_eop_dw      (rx1_eop_dw),
    .rx_end_bad     (rx1_end_bad),
    .fc_ready       (fc1_ready),
    .fc_ph          (fc1_ph),
    .fc_pd          (fc1_pd),
    .fc_nph         (fc1_nph),
    .fc_npd         (fc1_npd),
    .fc_cplh        (fc1_cplh),
    .fc_cpld        (fc1_cpld),
    .blk_valid      (port1_blk_valid),
    .blk_data       (port1_blk_data),
    .blk_tag        (port1_blk_tag),
    .alloc_valid    (port1_alloc_valid),
    .alloc_tag      (port1_alloc_tag),
    .alloc_blk      (port1_alloc_blk),
    .abort_valid    (port1_abort_valid),
    .abort_nblk     (port1_abort_nblk),
    .abort_blk      (port1_abort_blk),
    .desc_valid     (port1_desc_valid),
    .desc_class     (port1_desc_class),
    .desc_hdr       (port1_desc_hdr),
    .desc_ecrc      (port1_desc_ecrc),
    .desc_nblk      (port1_desc_nblk),
    .desc_blk       (port1_desc_blk),
    .desc_taken     (port1_desc_taken),
    .rel_rd_valid   (port1_rel_rd_valid),
    .rel_rd_class   (port1_rel_rd_class),
    .rel_rd_dcred   (port1_rel_rd_dcred),
    .rel_rd_hdr     (port1_rel_rd_hdr),
    .cfg_load       (port1_cfg_load),
    .cfg_enable     (port1_cfg_enable),
    .cfg_ph         (port1_cfg_ph),
    .cfg_pd         (port1_cfg_pd),
    .cfg_nph        (port1_cfg_nph),
    .cfg_npd        (port1_cfg_npd),
    .cfg_cplh       (port1_cfg_cplh),
    .cfg_cpld       (port1_cfg_cpld),
    .stat_overflow  (port1_stat_overflow),
    .stat_malformed (port1_stat_malformed),
    .stat_nullified (port1_stat_nullified),
    .stat_framing   (port1_stat_framing),
    .stat_beat_drop (port1_stat_beat_drop),
    .stat_link_up   (port1_stat_link_up)
  );

  rxbuf_store u_store1 (
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .blk_valid      (port1_blk_valid),
    .blk_data       (port1_blk_data),
    .blk_tag        (port1_blk_tag),
    .rd_req_valid   (rd1_req_valid),
    .rd_req_blk     (rd1_req_blk),
    .rd_req_free    (rd1_req_free),
    .rd_req_last    (rd1_req_last),
    .rd_req_class   (rd1_req_class),
    .rd_req_dcred   (rd1_req_dcred),
    .rd_data_valid  (rd1_data_valid),
    .rd_data        (rd1_data),
    .rel_rd_valid   (port1_rel_rd_valid),
    .rel_rd_class   (port1_rel_rd_class),
    .rel_rd_dcred   (port1_rel_rd_dcred),
    .rel_rd_hdr     (port1_rel_rd_hdr),
    .alloc_valid    (port1_alloc_valid),
    .alloc_tag      (port1_alloc_tag),
    .alloc_blk      (port1_alloc_blk),
    .abort_valid    (port1_abort_valid),
    .abort_nblk     (port1_abort_nblk),
    .abort_blk      (port1_abort_blk),
    .err_read_free  (port1_err_read_free),
    .err_write_drop (port1_err_write_drop)
  );

  rxbuf_desc_out u_desc1 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (port1_desc_valid),
    .push_class (port1_desc_class),
    .push_hdr   (port1_desc_hdr),
    .push_ecrc  (port1_desc_ecrc),
    .push_nblk  (port1_desc_nblk),
    .push_blk   (port1_desc_blk),
    .push_taken (port1_desc_taken),
    .desc_valid (desc1_valid),
    .desc_ready (desc1_ready),
    .desc_class (desc1_class),
    .desc_hdr   (desc1_hdr),
    .desc_ecrc  (desc1_ecrc),
    .desc_nblk  (desc1_nblk),
    .desc_blk   (desc1_blk)
  );

  // STATUS bits 8 down to 0
  logic [8:0]               port1_events;

  assign port1_events = {port1_err_write_drop, port1_err_read_free, port1_stat_beat_drop, port1_stat_framing,
                          port1_stat_nullified, port1_stat_malformed, port1_stat_overflow};

  rxbuf_cfg u_cfg1 (
    .apb_clk      (apb_clock),
    .apb_rst_n    (apb_reset_n),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .load_start   (load_start[1]),
    .load_pending (load_pending[1]),
    .ctrl_enable  (ctrl_enable[1]),
    .adv_ph       (adv_ph[15:8]),
    .adv_pd       (adv_pd[23:12]),
    .adv_nph      (adv_nph[15:8]),
    .adv_npd      (adv_npd[23:12]),
    .adv_cplh     (adv_cplh[15:8]),
    .adv_cpld     (adv_cpld[23:12]),
    .status_event (status_event[17:9]),
    .link_up      (link_up[1]),
    .core_event   (port1_events),
    .core_link_up (port1_stat_link_up),
    .cfg_load     (port1_cfg_load),
    .cfg_enable   (port1_cfg_enable),
    .cfg_ph       (port1_cfg_ph),
    .cfg_pd       (port1_cfg_pd),
    .cfg_nph      (port1_cfg_nph),
    .cfg_npd      (port1_cfg_npd),
    .cfg_cplh     (port1_cfg_cplh),
    .cfg_cpld     (port1_cfg_cpld)
  );

  // PORT 2
  // rx2_ goes straight to the partition. Its link input register judges acceptance
  // against fc2_ready of the same cycle, and a register here would put the two apart.
  logic [1:0]               port2_blk_valid;
  logic [1023:0]            port2_blk_data;
  logic [5:0]               port2_blk_tag;
  logic                     port2_rel_rd_valid;
  logic [1:0]               port2_rel_rd_class;
  logic [2:0]               port2_rel_rd_dcred;
  logic                     port2_rel_rd_hdr;
  logic [1:0]               port2_alloc_valid;
  logic [5:0]               port2_alloc_tag;
  logic [19:0]              port2_alloc_blk;
  logic                     port2_abort_valid;
  logic [2:0]               port2_abort_nblk;
  logic [39:0]              port2_abort_blk;
  logic                     port2_desc_valid;
  logic [1:0]               port2_desc_class;
  logic [127:0]             port2_desc_hdr;
  logic [31:0]              port2_desc_ecrc;
  logic [2:0]               port2_desc_nblk;
  logic [39:0]              port2_desc_blk;
  logic [2:0]               port2_desc_taken;
  logic                     port2_cfg_load;
  logic                     port2_cfg_enable;
  logic [7:0]               port2_cfg_ph;
  logic [11:0]              port2_cfg_pd;
  logic [7:0]               port2_cfg_nph;
  logic [11:0]              port2_cfg_npd;
  logic [7:0]               port2_cfg_cplh;
  logic [11:0]              port2_cfg_cpld;
  logic [2:0]               port2_stat_overflow;
  logic                     port2_stat_malformed;
  logic                     port2_stat_nullified;
  logic                     port2_stat_framing;
  logic                     port2_stat_beat_drop;
  logic                     port2_stat_link_up;
  logic                     port2_err_read_free;
  logic                     port2_err_write_drop;

  rxbuf_port u_port2 (
    .pclk           (pclk2_clock),
    .core_clk       (core_clock),
    .pclk_rst_n     (pclk2_reset_n),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[91:72]),
    .scan_out       (scan_out[91:72]),
    .rx_valid       (rx2_valid),
    .rx_data        (rx2_data),
    .rx_sop         (rx2_sop),
    .rx_sop_dw      (rx2_sop_dw),
    .rx_eop         (rx2_eop),
    .rx_eop_dw      (rx2_eop_dw),
    .rx_end_bad     (rx2_end_bad),
    .fc_ready       (fc2_ready),
    .fc_ph          (fc2_ph),
    .fc_pd          (fc2_pd),
    .fc_nph         (fc2_nph),
    .fc_npd         (fc2_npd),
    .fc_cplh        (fc2_cplh),
    .fc_cpld        (fc2_cpld),
    .blk_valid      (port2_blk_valid),
    .blk_data       (port2_blk_data),
    .blk_tag        (port2_blk_tag),
    .alloc_valid    (port2_alloc_valid),
    .alloc_tag      (port2_alloc_tag),
    .alloc_blk      (port2_alloc_blk),
    .abort_valid    (port2_abort_valid),
    .abort_nblk     (port2_abort_nblk),
    .abort_blk      (port2_abort_blk),
    .desc_valid     (port2_desc_valid),
    .desc_class     (port2_desc_class),
    .desc_hdr       (port2_desc_hdr),
    .desc_ecrc      (port2_desc_ecrc),
    .desc_nblk      (port2_desc_nblk),
    .desc_blk       (port2_desc_blk),
    .desc_taken     (port2_desc_taken),
    .rel_rd_valid   (port2_rel_rd_valid),
    .rel_rd_class   (port2_rel_rd_class),
    .rel_rd_dcred   (port2_rel_rd_dcred),
    .rel_rd_hdr     (port2_rel_rd_hdr),
    .cfg_load       (port2_cfg_load),
    .cfg_enable     (port2_cfg_enable),
    .cfg_ph         (port2_cfg_ph),
    .cfg_pd         (port2_cfg_pd),
    .cfg_nph        (port2_cfg_nph),
    .cfg_npd        (port2_cfg_npd),
    .cfg_cplh       (port2_cfg_cplh),
    .cfg_cpld       (port2_cfg_cpld),
    .stat_overflow  (port2_stat_overflow),
    .stat_malformed (port2_stat_malformed),
    .stat_nullified (port2_stat_nullified),
    .stat_framing   (port2_stat_framing),
    .stat_beat_drop (port2_stat_beat_drop),
    .stat_link_up   (port2_stat_link_up)
  );

  rxbuf_store u_store2 (
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .blk_valid      (port2_blk_valid),
    .blk_data       (port2_blk_data),
    .blk_tag        (port2_blk_tag),
    .rd_req_valid   (rd2_req_valid),
    .rd_req_blk     (rd2_req_blk),
    .rd_req_free    (rd2_req_free),
    .rd_req_last    (rd2_req_last),
    .rd_req_class   (rd2_req_class),
    .rd_req_dcred   (rd2_req_dcred),
    .rd_data_valid  (rd2_data_valid),
    .rd_data        (rd2_data),
    .rel_rd_valid   (port2_rel_rd_valid),
    .rel_rd_class   (port2_rel_rd_class),
    .rel_rd_dcred   (port2_rel_rd_dcred),
    .rel_rd_hdr     (port2_rel_rd_hdr),
    .alloc_valid    (port2_alloc_valid),
    .alloc_tag      (port2_alloc_tag),
    .alloc_blk      (port2_alloc_blk),
    .abort_valid    (port2_abort_valid),
    .abort_nblk     (port2_abort_nblk),
    .abort_blk      (port2_abort_blk),
    .err_read_free  (port2_err_read_free),
    .err_write_drop (port2_err_write_drop)
  );

  rxbuf_desc_out u_desc2 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (port2_desc_valid),
    .push_class (port2_desc_class),
    .push_hdr   (port2_desc_hdr),
    .push_ecrc  (port2_desc_ecrc),
    .push_nblk  (port2_desc_nblk),
    .push_blk   (port2_desc_blk),
    .push_taken (port2_desc_taken),
    .desc_valid (desc2_valid),
    .desc_ready (desc2_ready),
    .desc_class (desc2_class),
    .desc_hdr   (desc2_hdr),
    .desc_ecrc  (desc2_ecrc),
    .desc_nblk  (desc2_nblk),
    .desc_blk   (desc2_blk)
  );

  // STATUS bits 8 down to 0
  logic [8:0]               port2_events;

  assign port2_events = {port2_err_write_drop, port2_err_read_free, port2_stat_beat_drop, port2_stat_framing,
                          port2_stat_nullified, port2_stat_malformed, port2_stat_overflow};

  rxbuf_cfg u_cfg2 (
    .apb_clk      (apb_clock),
    .apb_rst_n    (apb_reset_n),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .load_start   (load_start[2]),
    .load_pending (load_pending[2]),
    .ctrl_enable  (ctrl_enable[2]),
    .adv_ph       (adv_ph[23:16]),
    .adv_pd       (adv_pd[35:24]),
    .adv_nph      (adv_nph[23:16]),
    .adv_npd      (adv_npd[35:24]),
    .adv_cplh     (adv_cplh[23:16]),
    .adv_cpld     (adv_cpld[35:24]),
    .status_event (status_event[26:18]),
    .link_up      (link_up[2]),
    .core_event   (port2_events),
    .core_link_up (port2_stat_link_up),
    .cfg_load     (port2_cfg_load),
    .cfg_enable   (port2_cfg_enable),
    .cfg_ph       (port2_cfg_ph),
    .cfg_pd       (port2_cfg_pd),
    .cfg_nph      (port2_cfg_nph),
    .cfg_npd      (port2_cfg_npd),
    .cfg_cplh     (port2_cfg_cplh),
    .cfg_cpld     (port2_cfg_cpld)
  );

  // PORT 3
  // rx3_ goes straight to the partition. Its link input register judges acceptance
  // against fc3_ready of the same cycle, and a register here would put the two apart.
  logic [1:0]               port3_blk_valid;
  logic [1023:0]            port3_blk_data;
  logic [5:0]               port3_blk_tag;
  logic                     port3_rel_rd_valid;
  logic [1:0]               port3_rel_rd_class;
  logic [2:0]               port3_rel_rd_dcred;
  logic                     port3_rel_rd_hdr;
  logic [1:0]               port3_alloc_valid;
  logic [5:0]               port3_alloc_tag;
  logic [19:0]              port3_alloc_blk;
  logic                     port3_abort_valid;
  logic [2:0]               port3_abort_nblk;
  logic [39:0]              port3_abort_blk;
  logic                     port3_desc_valid;
  logic [1:0]               port3_desc_class;
  logic [127:0]             port3_desc_hdr;
  logic [31:0]              port3_desc_ecrc;
  logic [2:0]               port3_desc_nblk;
  logic [39:0]              port3_desc_blk;
  logic [2:0]               port3_desc_taken;
  logic                     port3_cfg_load;
  logic                     port3_cfg_enable;
  logic [7:0]               port3_cfg_ph;
  logic [11:0]              port3_cfg_pd;
  logic [7:0]               port3_cfg_nph;
  logic [11:0]              port3_cfg_npd;
  logic [7:0]               port3_cfg_cplh;
  logic [11:0]              port3_cfg_cpld;
  logic [2:0]               port3_stat_overflow;
  logic                     port3_stat_malformed;
  logic                     port3_stat_nullified;
  logic                     port3_stat_framing;
  logic                     port3_stat_beat_drop;
  logic                     port3_stat_link_up;
  logic                     port3_err_read_free;
  logic                     port3_err_write_drop;

  rxbuf_port u_port3 (
    .pclk           (pclk3_clock),
    .core_clk       (core_clock),
    .pclk_rst_n     (pclk3_reset_n),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[111:92]),
    .scan_out       (scan_out[111:92]),
    .rx_valid       (rx3_valid),
    .rx_data        (rx3_data),
    .rx_sop         (rx3_sop),
    .rx_sop_dw      (rx3_sop_dw),
    .rx_eop         (rx3_eop),
    .rx_eop_dw      (rx3_eop_dw),
    .rx_end_bad     (rx3_end_bad),
    .fc_ready       (fc3_ready),
    .fc_ph          (fc3_ph),
    .fc_pd          (fc3_pd),
    .fc_nph         (fc3_nph),
    .fc_npd         (fc3_npd),
    .fc_cplh        (fc3_cplh),
    .fc_cpld        (fc3_cpld),
    .blk_valid      (port3_blk_valid),
    .blk_data       (port3_blk_data),
    .blk_tag        (port3_blk_tag),
    .alloc_valid    (port3_alloc_valid),
    .alloc_tag      (port3_alloc_tag),
    .alloc_blk      (port3_alloc_blk),
    .abort_valid    (port3_abort_valid),
    .abort_nblk     (port3_abort_nblk),
    .abort_blk      (port3_abort_blk),
    .desc_valid     (port3_desc_valid),
    .desc_class     (port3_desc_class),
    .desc_hdr       (port3_desc_hdr),
    .desc_ecrc      (port3_desc_ecrc),
    .desc_nblk      (port3_desc_nblk),
    .desc_blk       (port3_desc_blk),
    .desc_taken     (port3_desc_taken),
    .rel_rd_valid   (port3_rel_rd_valid),
    .rel_rd_class   (port3_rel_rd_class),
    .rel_rd_dcred   (port3_rel_rd_dcred),
    .rel_rd_hdr     (port3_rel_rd_hdr),
    .cfg_load       (port3_cfg_load),
    .cfg_enable     (port3_cfg_enable),
    .cfg_ph         (port3_cfg_ph),
    .cfg_pd         (port3_cfg_pd),
    .cfg_nph        (port3_cfg_nph),
    .cfg_npd        (port3_cfg_npd),
    .cfg_cplh       (port3_cfg_cplh),
    .cfg_cpld       (port3_cfg_cpld),
    .stat_overflow  (port3_stat_overflow),
    .stat_malformed (port3_stat_malformed),
    .stat_nullified (port3_stat_nullified),
    .stat_framing   (port3_stat_framing),
    .stat_beat_drop (port3_stat_beat_drop),
    .stat_link_up   (port3_stat_link_up)
  );

  rxbuf_store u_store3 (
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .blk_valid      (port3_blk_valid),
    .blk_data       (port3_blk_data),
    .blk_tag        (port3_blk_tag),
    .rd_req_valid   (rd3_req_valid),
    .rd_req_blk     (rd3_req_blk),
    .rd_req_free    (rd3_req_free),
    .rd_req_last    (rd3_req_last),
    .rd_req_class   (rd3_req_class),
    .rd_req_dcred   (rd3_req_dcred),
    .rd_data_valid  (rd3_data_valid),
    .rd_data        (rd3_data),
    .rel_rd_valid   (port3_rel_rd_valid),
    .rel_rd_class   (port3_rel_rd_class),
    .rel_rd_dcred   (port3_rel_rd_dcred),
    .rel_rd_hdr     (port3_rel_rd_hdr),
    .alloc_valid    (port3_alloc_valid),
    .alloc_tag      (port3_alloc_tag),
    .alloc_blk      (port3_alloc_blk),
    .abort_valid    (port3_abort_valid),
    .abort_nblk     (port3_abort_nblk),
    .abort_blk      (port3_abort_blk),
    .err_read_free  (port3_err_read_free),
    .err_write_drop (port3_err_write_drop)
  );

  rxbuf_desc_out u_desc3 (
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (port3_desc_valid),
    .push_class (port3_desc_class),
    .push_hdr   (port3_desc_hdr),
    .push_ecrc  (port3_desc_ecrc),
    .push_nblk  (port3_desc_nblk),
    .push_blk   (port3_desc_blk),
    .push_taken (port3_desc_taken),
    .desc_valid (desc3_valid),
    .desc_ready (desc3_ready),
    .desc_class (desc3_class),
    .desc_hdr   (desc3_hdr),
    .desc_ecrc  (desc3_ecrc),
    .desc_nblk  (desc3_nblk),
    .desc_blk   (desc3_blk)
  );

  // STATUS bits 8 down to 0
  logic [8:0]               port3_events;

  assign port3_events = {port3_err_write_drop, port3_err_read_free, port3_stat_beat_drop, port3_stat_framing,
                          port3_stat_nullified, port3_stat_malformed, port3_stat_overflow};

  rxbuf_cfg u_cfg3 (
    .apb_clk      (apb_clock),
    .apb_rst_n    (apb_reset_n),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .load_start   (load_start[3]),
    .load_pending (load_pending[3]),
    .ctrl_enable  (ctrl_enable[3]),
    .adv_ph       (adv_ph[31:24]),
    .adv_pd       (adv_pd[47:36]),
    .adv_nph      (adv_nph[31:24]),
    .adv_npd      (adv_npd[47:36]),
    .adv_cplh     (adv_cplh[31:24]),
    .adv_cpld     (adv_cpld[47:36]),
    .status_event (status_event[35:27]),
    .link_up      (link_up[3]),
    .core_event   (port3_events),
    .core_link_up (port3_stat_link_up),
    .cfg_load     (port3_cfg_load),
    .cfg_enable   (port3_cfg_enable),
    .cfg_ph       (port3_cfg_ph),
    .cfg_pd       (port3_cfg_pd),
    .cfg_nph      (port3_cfg_nph),
    .cfg_npd      (port3_cfg_npd),
    .cfg_cplh     (port3_cfg_cplh),
    .cfg_cpld     (port3_cfg_cpld)
  );

  // SCAN OUTPUTS
  // The top's own chains are stitched in the layout flow.
  assign scan_out[31:0] = '0;

endmodule
