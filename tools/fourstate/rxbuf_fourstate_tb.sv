`timescale 1ns / 1ps

module rxbuf_fourstate_tb;

  localparam int SLOTS = 2;
  localparam int PORTS = 4;
  localparam int RESET_CYCLES = 4;           // of apb_clk, the slowest clock
  localparam realtime CHECK_TIME = 3000.0;   // ns after the release
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  localparam realtime CORE_HALF = 0.476;
  localparam realtime APB_HALF = 5.0;
  localparam realtime PCLK_HALF [PORTS] = '{0.500, 0.501, 0.499, 0.502};
  localparam realtime PCLK_PHASE [PORTS] = '{0.110, 0.370, 0.630, 0.890};

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [PORTS-1:0] pclk = '0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  for (genvar n = 0; n < PORTS; n++) begin : g_pclk
    initial begin
      #(PCLK_PHASE[n]);
      forever #(PCLK_HALF[n]) pclk[n] = ~pclk[n];
    end
  end

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic [PORTS-1:0] pclk_rst_n;
  logic released = 1'b0;

  // The pins fall just after time zero, so that the asynchronous clear of every reset
  // synchronizer sees an edge, and rise together well away from an apb_clk edge.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    pclk_rst_n = '0;
    #(RESET_CYCLES * 2 * APB_HALF + 1.3);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    pclk_rst_n = '1;
    released = 1'b1;
  end

  // INPUTS
  // Every input is held idle and known. The receive bus fields beside rxN_valid = 0 and the
  // release fields of a read request without free stay unknown, because the specification
  // lets them take any value.
  logic [PORTS-1:0]          rx_valid = '0;
  logic [511:0]              rx_data [PORTS];
  logic [SLOTS-1:0]          rx_sop [PORTS];
  logic [4*SLOTS-1:0]        rx_sop_dw [PORTS];
  logic [SLOTS:0]            rx_eop [PORTS];
  logic [4*SLOTS+3:0]        rx_eop_dw [PORTS];
  logic [SLOTS:0]            rx_end_bad [PORTS];
  logic [2:0]                desc_ready [PORTS] = '{default: 3'b111};
  logic [PORTS-1:0]          rd_req_valid = '0;
  logic [9:0]                rd_req_blk [PORTS] = '{default: '0};
  logic [PORTS-1:0]          rd_req_free = '0;
  logic [PORTS-1:0]          rd_req_last;
  logic [1:0]                rd_req_class [PORTS];
  logic [2:0]                rd_req_dcred [PORTS];

  // OUTPUTS
  logic [PORTS-1:0]          fc_ready;
  logic [PORTS-1:0]          desc_valid;
  logic [PORTS-1:0]          rd_data_valid;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      apb_irq;

  // The netlist has no parameters, so the top runs with its default SLOTS.
  rxbuf dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pclk0            (pclk[0]),
    .pclk0_rst_n      (pclk_rst_n[0]),
    .pclk1            (pclk[1]),
    .pclk1_rst_n      (pclk_rst_n[1]),
    .pclk2            (pclk[2]),
    .pclk2_rst_n      (pclk_rst_n[2]),
    .pclk3            (pclk[3]),
    .pclk3_rst_n      (pclk_rst_n[3]),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    // PORT 0
    .rx0_valid        (rx_valid[0]),
    .rx0_data         (rx_data[0]),
    .rx0_sop          (rx_sop[0]),
    .rx0_sop_dw       (rx_sop_dw[0]),
    .rx0_eop          (rx_eop[0]),
    .rx0_eop_dw       (rx_eop_dw[0]),
    .rx0_end_bad      (rx_end_bad[0]),
    .fc0_ready        (fc_ready[0]),
    .fc0_ph           (),
    .fc0_pd           (),
    .fc0_nph          (),
    .fc0_npd          (),
    .fc0_cplh         (),
    .fc0_cpld         (),
    .desc0_valid      (desc_valid[0]),
    .desc0_ready      (desc_ready[0]),
    .desc0_class      (),
    .desc0_hdr        (),
    .desc0_ecrc       (),
    .desc0_nblk       (),
    .desc0_blk        (),
    .rd0_req_valid    (rd_req_valid[0]),
    .rd0_req_blk      (rd_req_blk[0]),
    .rd0_req_free     (rd_req_free[0]),
    .rd0_req_last     (rd_req_last[0]),
    .rd0_req_class    (rd_req_class[0]),
    .rd0_req_dcred    (rd_req_dcred[0]),
    .rd0_data_valid   (rd_data_valid[0]),
    .rd0_data         (),
    // PORT 1
    .rx1_valid        (rx_valid[1]),
    .rx1_data         (rx_data[1]),
    .rx1_sop          (rx_sop[1]),
    .rx1_sop_dw       (rx_sop_dw[1]),
    .rx1_eop          (rx_eop[1]),
    .rx1_eop_dw       (rx_eop_dw[1]),
    .rx1_end_bad      (rx_end_bad[1]),
    .fc1_ready        (fc_ready[1]),
    .fc1_ph           (),
    .fc1_pd           (),
    .fc1_nph          (),
    .fc1_npd          (),
    .fc1_cplh         (),
    .fc1_cpld         (),
    .desc1_valid      (desc_valid[1]),
    .desc1_ready      (desc_ready[1]),
    .desc1_class      (),
    .desc1_hdr        (),
    .desc1_ecrc       (),
    .desc1_nblk       (),
    .desc1_blk        (),
    .rd1_req_valid    (rd_req_valid[1]),
    .rd1_req_blk      (rd_req_blk[1]),
    .rd1_req_free     (rd_req_free[1]),
    .rd1_req_last     (rd_req_last[1]),
    .rd1_req_class    (rd_req_class[1]),
    .rd1_req_dcred    (rd_req_dcred[1]),
    .rd1_data_valid   (rd_data_valid[1]),
    .rd1_data         (),
    // PORT 2
    .rx2_valid        (rx_valid[2]),
    .rx2_data         (rx_data[2]),
    .rx2_sop          (rx_sop[2]),
    .rx2_sop_dw       (rx_sop_dw[2]),
    .rx2_eop          (rx_eop[2]),
    .rx2_eop_dw       (rx_eop_dw[2]),
    .rx2_end_bad      (rx_end_bad[2]),
    .fc2_ready        (fc_ready[2]),
    .fc2_ph           (),
    .fc2_pd           (),
    .fc2_nph          (),
    .fc2_npd          (),
    .fc2_cplh         (),
    .fc2_cpld         (),
    .desc2_valid      (desc_valid[2]),
    .desc2_ready      (desc_ready[2]),
    .desc2_class      (),
    .desc2_hdr        (),
    .desc2_ecrc       (),
    .desc2_nblk       (),
    .desc2_blk        (),
    .rd2_req_valid    (rd_req_valid[2]),
    .rd2_req_blk      (rd_req_blk[2]),
    .rd2_req_free     (rd_req_free[2]),
    .rd2_req_last     (rd_req_last[2]),
    .rd2_req_class    (rd_req_class[2]),
    .rd2_req_dcred    (rd_req_dcred[2]),
    .rd2_data_valid   (rd_data_valid[2]),
    .rd2_data         (),
    // PORT 3
    .rx3_valid        (rx_valid[3]),
    .rx3_data         (rx_data[3]),
    .rx3_sop          (rx_sop[3]),
    .rx3_sop_dw       (rx_sop_dw[3]),
    .rx3_eop          (rx_eop[3]),
    .rx3_eop_dw       (rx_eop_dw[3]),
    .rx3_end_bad      (rx_end_bad[3]),
    .fc3_ready        (fc_ready[3]),
    .fc3_ph           (),
    .fc3_pd           (),
    .fc3_nph          (),
    .fc3_npd          (),
    .fc3_cplh         (),
    .fc3_cpld         (),
    .desc3_valid      (desc_valid[3]),
    .desc3_ready      (desc_ready[3]),
    .desc3_class      (),
    .desc3_hdr        (),
    .desc3_ecrc       (),
    .desc3_nblk       (),
    .desc3_blk        (),
    .rd3_req_valid    (rd_req_valid[3]),
    .rd3_req_blk      (rd_req_blk[3]),
    .rd3_req_free     (rd_req_free[3]),
    .rd3_req_last     (rd_req_last[3]),
    .rd3_req_class    (rd_req_class[3]),
    .rd3_req_dcred    (rd_req_dcred[3]),
    .rd3_data_valid   (rd_data_valid[3]),
    .rd3_data         (),
    // APB
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq)
  );

  // PARTITION OUTPUTS
  // Taken by hierarchical name, which the RTL and the netlist share.
  logic [1:0] part_blk_valid [PORTS];
  logic       part_abort_valid [PORTS];
  logic       part_desc_valid [PORTS];
  logic [7:0] part_stat [PORTS];

`define TAP_PARTITION(n) \
  assign part_blk_valid[n] = dut.u_port``n``.blk_valid; \
  assign part_abort_valid[n] = dut.u_port``n``.abort_valid; \
  assign part_desc_valid[n] = dut.u_port``n``.desc_valid; \
  assign part_stat[n] = {dut.u_port``n``.stat_overflow, dut.u_port``n``.stat_malformed, \
                         dut.u_port``n``.stat_nullified, dut.u_port``n``.stat_framing, \
                         dut.u_port``n``.stat_beat_drop, dut.u_port``n``.stat_link_up};

  `TAP_PARTITION(0)
  `TAP_PARTITION(1)
  `TAP_PARTITION(2)
  `TAP_PARTITION(3)

`undef TAP_PARTITION

  // CHECKS
  // Every control output is sampled in the middle of each cycle of its own clock from the
  // release of the resets on.
  int unknown_count = 0;
  int sample_count = 0;

  function automatic void sample(string name, logic [15:0] value);
    sample_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $error("%s is %0b at %0.3f ns", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (released) begin
      for (int n = 0; n < PORTS; n++) begin
        sample($sformatf("desc%0d_valid", n), 16'(desc_valid[n]));
        sample($sformatf("rd%0d_data_valid", n), 16'(rd_data_valid[n]));
        sample($sformatf("u_port%0d.blk_valid", n), 16'(part_blk_valid[n]));
        sample($sformatf("u_port%0d.abort_valid", n), 16'(part_abort_valid[n]));
        sample($sformatf("u_port%0d.desc_valid", n), 16'(part_desc_valid[n]));
        sample($sformatf("u_port%0d.stat_*", n), 16'(part_stat[n]));
      end
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_link_check
    always @(negedge pclk[n]) begin
      if (released) begin
        sample($sformatf("fc%0d_ready", n), 16'(fc_ready[n]));
      end
    end
  end

  always @(negedge apb_clk) begin
    if (released) begin
      sample("apb_pready", 16'(apb_pready));
      sample("apb_pslverr", 16'(apb_pslverr));
      sample("apb_irq", 16'(apb_irq));
    end
  end

  // LINK READINESS
  // Every port must also rebase and raise fcN_ready, because the RTL run is optimistic about an
  // unknown condition in an if or case statement and can hide it behind a link that never comes up.
  logic [PORTS-1:0] link_up = '0;

  for (genvar n = 0; n < PORTS; n++) begin : g_link_up
    initial begin
      wait (released);
      @(posedge fc_ready[n]);
      link_up[n] = 1'b1;
      $display("fourstate: fc%0d_ready rose at %0.1f ns", n, $realtime);
    end
  end

  // RESULT
  initial begin
    wait (released);
    #(CHECK_TIME);
    if (sample_count == 0) begin
      $fatal(1, "fourstate: no control output was sampled");
    end
    if (unknown_count != 0) begin
      $fatal(1, "fourstate: FAIL, %0d of %0d samples unknown", unknown_count, sample_count);
    end
    if (link_up != '1) begin
      $fatal(1, "fourstate: FAIL, fc_ready never rose on ports %b (port 0 right)", ~link_up);
    end
    $display("fourstate: PASS, %0d samples, none unknown, every fc_ready up", sample_count);
    $finish;
  end

endmodule
