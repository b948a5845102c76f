`timescale 1ns / 1ps

module rxbuf_tb;

  import rxbuf_tb_pkg::*;
  import rxbuf_tb_tlp_pkg::*;
  import rxbuf_ref_pkg::*;

  // CLOCKS
  localparam realtime PCLK_HALF [PORTS] = '{0.500, 0.501, 0.499, 0.502};
  localparam realtime PCLK_PHASE [PORTS] = '{0.110, 0.370, 0.630, 0.890};
  localparam realtime APB_HALF = 5.0;

  realtime core_half = 0.476;
  logic core_clk = 1'b0;
  logic [PORTS-1:0] pclk = '0;
  logic apb_clk = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_pclk
    initial begin
      #(PCLK_PHASE[n]);
      forever begin
        #(PCLK_HALF[n]);
        pclk[n] = ~pclk[n];
      end
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(APB_HALF);
      apb_clk = ~apb_clk;
    end
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic [PORTS-1:0] pclk_rst_n = '0;
  logic apb_rst_n = 1'b0;

  // PORT SIGNALS
  logic rx_valid [PORTS];
  logic [511:0] rx_data [PORTS];
  logic [SLOTS-1:0] rx_sop [PORTS];
  logic [4*SLOTS-1:0] rx_sop_dw [PORTS];
  logic [SLOTS:0] rx_eop [PORTS];
  logic [4*SLOTS+3:0] rx_eop_dw [PORTS];
  logic [SLOTS:0] rx_end_bad [PORTS];
  logic fc_ready [PORTS];
  logic [7:0] fc_ph [PORTS];
  logic [11:0] fc_pd [PORTS];
  logic [7:0] fc_nph [PORTS];
  logic [11:0] fc_npd [PORTS];
  logic [7:0] fc_cplh [PORTS];
  logic [11:0] fc_cpld [PORTS];
  logic desc_valid [PORTS];
  logic [2:0] desc_ready [PORTS];
  logic [1:0] desc_class [PORTS];
  logic [127:0] desc_hdr [PORTS];
  logic [31:0] desc_ecrc [PORTS];
  logic [2:0] desc_nblk [PORTS];
  logic [39:0] desc_blk [PORTS];
  logic rd_req_valid [PORTS];
  logic rd_req_free [PORTS];
  logic rd_req_last [PORTS];
  logic [9:0] rd_req_blk [PORTS];
  logic [1:0] rd_req_class [PORTS];
  logic [2:0] rd_req_dcred [PORTS];
  logic rd_data_valid [PORTS];
  logic [511:0] rd_data [PORTS];
  logic [111:0] scan_out;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  // DESIGN
  rxbuf dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pclk0           (pclk[0]),
    .pclk0_rst_n     (pclk_rst_n[0]),
    .pclk1           (pclk[1]),
    .pclk1_rst_n     (pclk_rst_n[1]),
    .pclk2           (pclk[2]),
    .pclk2_rst_n     (pclk_rst_n[2]),
    .pclk3           (pclk[3]),
    .pclk3_rst_n     (pclk_rst_n[3]),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (112'h0),
    .scan_out        (scan_out),
    .rx0_valid       (rx_valid[0]),
    .rx0_data        (rx_data[0]),
    .rx0_sop         (rx_sop[0]),
    .rx0_sop_dw      (rx_sop_dw[0]),
    .rx0_eop         (rx_eop[0]),
    .rx0_eop_dw      (rx_eop_dw[0]),
    .rx0_end_bad     (rx_end_bad[0]),
    .fc0_ready       (fc_ready[0]),
    .fc0_ph          (fc_ph[0]),
    .fc0_pd          (fc_pd[0]),
    .fc0_nph         (fc_nph[0]),
    .fc0_npd         (fc_npd[0]),
    .fc0_cplh        (fc_cplh[0]),
    .fc0_cpld        (fc_cpld[0]),
    .desc0_valid     (desc_valid[0]),
    .desc0_ready     (desc_ready[0]),
    .desc0_class     (desc_class[0]),
    .desc0_hdr       (desc_hdr[0]),
    .desc0_ecrc      (desc_ecrc[0]),
    .desc0_nblk      (desc_nblk[0]),
    .desc0_blk       (desc_blk[0]),
    .rd0_req_valid   (rd_req_valid[0]),
    .rd0_req_free    (rd_req_free[0]),
    .rd0_req_last    (rd_req_last[0]),
    .rd0_req_blk     (rd_req_blk[0]),
    .rd0_req_class   (rd_req_class[0]),
    .rd0_req_dcred   (rd_req_dcred[0]),
    .rd0_data_valid  (rd_data_valid[0]),
    .rd0_data        (rd_data[0]),
    .rx1_valid       (rx_valid[1]),
    .rx1_data        (rx_data[1]),
    .rx1_sop         (rx_sop[1]),
    .rx1_sop_dw      (rx_sop_dw[1]),
    .rx1_eop         (rx_eop[1]),
    .rx1_eop_dw      (rx_eop_dw[1]),
    .rx1_end_bad     (rx_end_bad[1]),
    .fc1_ready       (fc_ready[1]),
    .fc1_ph          (fc_ph[1]),
    .fc1_pd          (fc_pd[1]),
    .fc1_nph         (fc_nph[1]),
    .fc1_npd         (fc_npd[1]),
    .fc1_cplh        (fc_cplh[1]),
    .fc1_cpld        (fc_cpld[1]),
    .desc1_valid     (desc_valid[1]),
    .desc1_ready     (desc_ready[1]),
    .desc1_class     (desc_class[1]),
    .desc1_hdr       (desc_hdr[1]),
    .desc1_ecrc      (desc_ecrc[1]),
    .desc1_nblk      (desc_nblk[1]),
    .desc1_blk       (desc_blk[1]),
    .rd1_req_valid   (rd_req_valid[1]),
    .rd1_req_free    (rd_req_free[1]),
    .rd1_req_last    (rd_req_last[1]),
    .rd1_req_blk     (rd_req_blk[1]),
    .rd1_req_class   (rd_req_class[1]),
    .rd1_req_dcred   (rd_req_dcred[1]),
    .rd1_data_valid  (rd_data_valid[1]),
    .rd1_data        (rd_data[1]),
    .rx2_valid       (rx_valid[2]),
    .rx2_data        (rx_data[2]),
    .rx2_sop         (rx_sop[2]),
    .rx2_sop_dw      (rx_sop_dw[2]),
    .rx2_eop         (rx_eop[2]),
    .rx2_eop_dw      (rx_eop_dw[2]),
    .rx2_end_bad     (rx_end_bad[2]),
    .fc2_ready       (fc_ready[2]),
    .fc2_ph          (fc_ph[2]),
    .fc2_pd          (fc_pd[2]),
    .fc2_nph         (fc_nph[2]),
    .fc2_npd         (fc_npd[2]),
    .fc2_cplh        (fc_cplh[2]),
    .fc2_cpld        (fc_cpld[2]),
    .desc2_valid     (desc_valid[2]),
    .desc2_ready     (desc_ready[2]),
    .desc2_class     (desc_class[2]),
    .desc2_hdr       (desc_hdr[2]),
    .desc2_ecrc      (desc_ecrc[2]),
    .desc2_nblk      (desc_nblk[2]),
    .desc2_blk       (desc_blk[2]),
    .rd2_req_valid   (rd_req_valid[2]),
    .rd2_req_free    (rd_req_free[2]),
    .rd2_req_last    (rd_req_last[2]),
    .rd2_req_blk     (rd_req_blk[2]),
    .rd2_req_class   (rd_req_class[2]),
    .rd2_req_dcred   (rd_req_dcred[2]),
    .rd2_data_valid  (rd_data_valid[2]),
    .rd2_data        (rd_data[2]),
    .rx3_valid       (rx_valid[3]),
    .rx3_data        (rx_data[3]),
    .rx3_sop         (rx_sop[3]),
    .rx3_sop_dw      (rx_sop_dw[3]),
    .rx3_eop         (rx_eop[3]),
    .rx3_eop_dw      (rx_eop_dw[3]),
    .rx3_end_bad     (rx_end_bad[3]),
    .fc3_ready       (fc_ready[3]),
    .fc3_ph          (fc_ph[3]),
    .fc3_pd          (fc_pd[3]),
    .fc3_nph         (fc_nph[3]),
    .fc3_npd         (fc_npd[3]),
    .fc3_cplh        (fc_cplh[3]),
    .fc3_cpld        (fc_cpld[3]),
    .desc3_valid     (desc_valid[3]),
    .desc3_ready     (desc_ready[3]),
    .desc3_class     (desc_class[3]),
    .desc3_hdr       (desc_hdr[3]),
    .desc3_ecrc      (desc_ecrc[3]),
    .desc3_nblk      (desc_nblk[3]),
    .desc3_blk       (desc_blk[3]),
    .rd3_req_valid   (rd_req_valid[3]),
    .rd3_req_free    (rd_req_free[3]),
    .rd3_req_last    (rd_req_last[3]),
    .rd3_req_blk     (rd_req_blk[3]),
    .rd3_req_class   (rd_req_class[3]),
    .rd3_req_dcred   (rd_req_dcred[3]),
    .rd3_data_valid  (rd_data_valid[3]),
    .rd3_data        (rd_data[3]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq)
  );

  // PORT MODELS
  for (genvar n = 0; n < PORTS; n++) begin : g_port
    rxbuf_tb_link #(.PORT(n)) u_link (
      .pclk       (pclk[n]),
      .pclk_rst_n (pclk_rst_n[n]),
      .core_rst_n (core_rst_n),
      .rx_valid   (rx_valid[n]),
      .rx_data    (rx_data[n]),
      .rx_sop     (rx_sop[n]),
      .rx_sop_dw  (rx_sop_dw[n]),
      .rx_eop     (rx_eop[n]),
      .rx_eop_dw  (rx_eop_dw[n]),
      .rx_end_bad (rx_end_bad[n]),
      .fc_ready   (fc_ready[n]),
      .fc_ph      (fc_ph[n]),
      .fc_pd      (fc_pd[n]),
      .fc_nph     (fc_nph[n]),
      .fc_npd     (fc_npd[n]),
      .fc_cplh    (fc_cplh[n]),
      .fc_cpld    (fc_cpld[n])
    );

    rxbuf_tb_xbar #(.PORT(n)) u_xbar (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .desc_valid    (desc_valid[n]),
      .desc_ready    (desc_ready[n]),
      .desc_class    (desc_class[n]),
      .desc_hdr      (desc_hdr[n]),
      .desc_ecrc     (desc_ecrc[n]),
      .desc_nblk     (desc_nblk[n]),
      .desc_blk      (desc_blk[n]),
      .rd_req_valid  (rd_req_valid[n]),
      .rd_req_free   (rd_req_free[n]),
      .rd_req_last   (rd_req_last[n]),
      .rd_req_blk    (rd_req_blk[n]),
      .rd_req_class  (rd_req_class[n]),
      .rd_req_dcred  (rd_req_dcred[n]),
      .rd_data_valid (rd_data_valid[n]),
      .rd_data       (rd_data[n])
    );

    // Class code 3 is never offered, and outputs are known once out of reset.
    property valid_class;
      @(posedge core_clk) disable iff (core_in_reset) desc_valid[n] |-> desc_class[n] != 2'd3;
    endproperty
    assert property (valid_class)
      else fail($sformatf("port %0d: descriptor with class code 3", n));

    property known_outputs;
      @(posedge core_clk) disable iff (core_in_reset) !$isunknown({desc_valid[n], rd_data_valid[n]});
    endproperty
    assert property (known_outputs)
      else fail($sformatf("port %0d: desc_valid or rd_data_valid unknown", n));
  end

  // APB LOGIC IN RESET
  // Rising edges of apb_clk since the pin last fell or rose. The logic is in reset from edge 3
  // after the pin falls to edge 4 after it rises.
  int apb_fall_edges = 0;
  int apb_rise_edges = 1000;

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_fall_edges++;
      apb_rise_edges = 0;
    end else begin
      apb_fall_edges = 0;
      if (apb_rise_edges < 1000) begin
        apb_rise_edges++;
      end
    end
  end

  // Whether the APB logic is in reset at the next rising edge of apb_clk.
  function automatic bit apb_reset_at_next_edge();
    return (apb_rst_n !== 1'b1) ? apb_fall_edges + 1 >= 3 : apb_rise_edges + 1 <= 4;
  endfunction

  // A transfer may wait only for the APB logic to leave reset, which it does at edge 5.
  property apb_ready;
    @(posedge apb_clk) disable iff (!apb_rst_n) apb_psel && apb_penable && apb_rise_edges > 6 |-> apb_pready;
  endproperty
  assert property (apb_ready)
    else fail("apb_pready low in an access phase");

  // RUN SETTINGS
  string test_name = "workload";
  int workload_tlps = 1200;
  realtime warmup_ns = 600.0;
  realtime window_ns = 2000.0;
  realtime watchdog_ns = 60000.0;
  bit traffic_on = 1'b0;       // keeps the send queues topped up
  bit traffic_dense = 1'b0;    // with dense bursts instead of the mix
  int unsigned stall_taken [PORTS] = '{default: 0};

  // APB MASTER
  // Inputs change at the falling edge, and outputs are read just before the edge that ends the access.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic error);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #(APB_HALF - 1.0);
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h: pready %b", address, apb_pready));
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // A transfer with its setup phase at the next rising edge, held until apb_pready. One that ends with
  // OKAY while the APB logic is in reset fails. served is 1 when it ended with OKAY out of reset.
  task automatic apb_transfer_in_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                       input string name, output bit served, output logic [31:0] data);
    int waited;
    bit in_reset;
    logic ready;
    logic error;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #(APB_HALF - 1.0);
      in_reset = apb_reset_at_next_edge();
      ready = apb_pready;
      error = apb_pslverr;
      data = apb_prdata;
      @(negedge apb_clk);
      if (ready === 1'b1 || waited == 40) begin
        break;
      end
      waited++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    served = 1'b0;
    if (ready !== 1'b1) begin
      fail($sformatf("APB %s: apb_pready still low 40 cycles on", name));
    end else if (in_reset && error !== 1'b1) begin
      fail_rule($sformatf("APB %s ended with OKAY while the APB logic was in reset; no port accepts a transfer then, so it must wait or end with apb_pslverr 1 (requirements)",
                     name));
    end else if (error === 1'b0) begin
      served = 1'b1;
    end else if (error !== 1'b1) begin
      fail($sformatf("APB %s: apb_pslverr %b", name, error));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit refused = 1'b0);
    logic [31:0] data;
    logic error;
    apb_access(1'b1, address, value, data, error);
    if (error !== refused) begin
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", value, address, error, refused));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit refused = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== refused) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, refused));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFFFFFF, input bit refused = 1'b0);
    logic [31:0] data;
    apb_read(address, data, refused);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  function automatic logic [11:0] port_reg(int port, logic [11:0] offset);
    return 12'(port * 'h40) + offset;
  endfunction

  // WAITS
  task automatic wait_partners(input realtime limit);
    realtime give_up;
    give_up = $realtime + limit;
    forever begin
      bit all_up;
      all_up = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        all_up &= models[p].partner_up;
      end
      if (all_up) begin
        break;
      end
      if ($realtime > give_up) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!models[p].partner_up) begin
            fail($sformatf("port %0d: fc_ready not seen high after %0.0f ns", p, limit));
          end
        end
        break;
      end
      #(10.0);
    end
  endtask

  task automatic wait_partner(int port, realtime limit);
    realtime give_up;
    give_up = $realtime + limit;
    while (!models[port].partner_up) begin
      if ($realtime > give_up) begin
        fail($sformatf("port %0d: fc_ready not seen high after %0.0f ns", port, limit));
        break;
      end
      #(10.0);
    end
  endtask

  function automatic bit idle();
    for (int p = 0; p < PORTS; p++) begin
      if (link_busy[p] || models[p].send_queue.size() != 0 || xbar_busy[p] != 0 || models[p].outstanding() != 0 ||
          models[p].pokes.size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(input realtime limit);
    realtime give_up;
    give_up = $realtime + limit;
    while (!idle()) begin
      if ($realtime > give_up) begin
        for (int p = 0; p < PORTS; p++) begin
          fail($sformatf("port %0d: no drain after %0.0f ns: %0d to send, %0d descriptors due, %0d reads, credits %s", p,
                         limit, models[p].send_queue.size(), models[p].outstanding(), xbar_busy[p],
                         models[p].credit_view()));
        end
        return;
      end
      #(10.0);
    end
    #(150.0);
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      models[p].send_queue.delete();
    end
  endtask

  // A bit that an event must have set, read within the six APB cycles it may take.
  task automatic expect_status_bit(int port, int status_bit, string event_name);
    logic [31:0] status;
    repeat (8) begin
      @(posedge apb_clk);
    end
    apb_read(port_reg(port, REG_STATUS), status);
    if (status[status_bit] !== 1'b1) begin
      fail($sformatf("port %0d: STATUS bit %0d clear after %s", port, status_bit, event_name));
    end
  endtask

  // END CHECKS
  task automatic check_status_all();
    logic [31:0] status;
    for (int p = 0; p < PORTS; p++) begin
      apb_read(port_reg(p, REG_STATUS), status);
      models[p].check_status(status);
      if (status[ST_LINK_UP] !== fc_ready_seen[p]) begin
        fail($sformatf("port %0d: STATUS link up %b with fc_ready %b", p, status[ST_LINK_UP], fc_ready_seen[p]));
      end
    end
  endtask

  task automatic final_checks();
    drain(10000.0);
    sweep_blocks();
    for (int p = 0; p < PORTS; p++) begin
      models[p].settle();
      models[p].check_drained();
      if (!fc_ready_seen[p]) begin
        fail($sformatf("port %0d: fc_ready low at the end", p));
      end
      models[p].check_counters(fc_header_seen[p], fc_data_seen[p]);
    end
    check_status_all();
    check_status_clear();
  endtask

  // Every block is free once drained, so a read with free of each one must release nothing.
  // A block that the top still holds would show up as extra credit in the counters.
  task automatic sweep_blocks();
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BLOCKS; b++) begin
        models[p].pokes.push_back((1 << 11) | (1 << 10) | b);
      end
    end
    drain(10000.0);
  endtask

  // Each sticky bit is cleared alone by its own W1C, and only on its own port. The port's
  // interrupt enable is set to the bits found, so apb_irq must follow them down to zero.
  task automatic check_status_clear();
    logic [31:0] found [PORTS];
    logic [8:0] left;
    for (int p = 0; p < PORTS; p++) begin
      apb_read(port_reg(p, REG_STATUS), found[p]);
    end
    for (int p = 0; p < PORTS; p++) begin
      left = found[p][8:0];
      apb_write(port_reg(p, REG_IRQ_EN), 32'(left));
      apb_write(port_reg(p, REG_STATUS), 32'hFFFF_FE00);
      apb_expect(port_reg(p, REG_STATUS), 32'(left), 32'h1FF);
      check_irq(left != 0, "after a STATUS write of zeros");
      for (int i = 0; i <= ST_WRITE_LOST; i++) begin
        if (left[i]) begin
          apb_write(port_reg(p, REG_STATUS), 32'h1 << i);
          left[i] = 1'b0;
          apb_expect(port_reg(p, REG_STATUS), 32'(left), 32'h1FF);
          check_irq(left != 0, $sformatf("after a W1C of STATUS bit %0d", i));
        end
      end
      apb_write(port_reg(p, REG_IRQ_EN), 0);
      for (int q = 0; q < PORTS; q++) begin
        apb_expect(port_reg(q, REG_STATUS), (q <= p) ? 32'h0 : found[q], 32'h1FF);
      end
    end
  endtask

  task automatic check_irq(bit expected, string when);
    repeat (2) begin
      @(posedge apb_clk);
    end
    #(1.0);
    if (apb_irq !== expected) begin
      fail($sformatf("apb_irq %b %s, expected %b", apb_irq, when, expected));
    end
  endtask

  // TRAFFIC
  function automatic void add_mix(int port, int count, int nullify_percent = 0);
    rxbuf_ref model;
    model = models[port];
    repeat (count) begin
      rxbuf_tlp tlp;
      int pick;
      int dwords;
      pick = model.random(100);
      dwords = 1 + model.random(64);
      if (pick < 35) begin
        tlp = model.make(KIND_MWR, dwords, model.random(2), model.random(4) == 0);
      end else if (pick < 60) begin
        tlp = model.make(KIND_CPLD, dwords, 1'b0, model.random(4) == 0);
      end else if (pick < 80) begin
        tlp = model.make(KIND_MRD, 1 + model.random(1024), model.random(2), model.random(8) == 0);
      end else if (pick < 85) begin
        tlp = model.make(KIND_CPL, 1, 1'b0);
      end else if (pick < 90) begin
        tlp = model.make(KIND_MSG, 1, 1'b1);
      end else if (pick < 95) begin
        tlp = model.make(KIND_CFGWR, 1, 1'b0);
      end else begin
        tlp = model.make(KIND_FETCHADD, 1 + model.random(2), 1'b1);
      end
      tlp.end_bad = model.random(100) < nullify_percent;
      model.send(tlp);
    end
  endfunction

  // Maximum-size writes and completions with header-only reads. Two writes go with
  // one completion, because completions have half the header credits of writes.
  function automatic void add_workload(int port, int count);
    rxbuf_ref model;
    model = models[port];
    repeat (count) begin
      int pick;
      pick = model.random(100);
      if (pick < 60) begin
        model.send(model.make(KIND_MWR, 64, 1'b1, model.random(8) == 0));
      end else if (pick < 90) begin
        model.send(model.make(KIND_CPLD, 64, 1'b0, model.random(8) == 0));
      end else begin
        model.send(model.make(KIND_MRD, 16 * (1 + model.random(64)), model.random(2)));
      end
    end
  endfunction

  // TESTS
  task automatic test_workload();
    real lowest;
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b0;
      add_workload(p, workload_tlps);
    end
    #(warmup_ns);
    measuring = 1'b1;
    #(window_ns);
    measuring = 1'b0;
    stop_traffic();
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate = 512.0 * real'(window_beats[p]) / real'(window_cycles[p] > 0 ? window_cycles[p] : 1);
      note($sformatf("port %0d: %0d beats in %0d link cycles, %0.1f Gb/s", p, window_beats[p], window_cycles[p],
                     rate));
      note($sformatf("port %0d: waits for header credit P %0d NP %0d Cpl %0d, for data credit P %0d NP %0d Cpl %0d", p,
                     header_waits[p][0], header_waits[p][1], header_waits[p][2], data_waits[p][0], data_waits[p][1],
                     data_waits[p][2]));
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE rx_gbps %0.1f", lowest);
    final_checks();
  endtask

  task automatic test_nullify();
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      rxbuf_tlp tlp;
      model = models[p];
      void'(model.send_new(KIND_MWR, 16));
      tlp = model.send_new(KIND_MWR, 64, 1'b1);             // cut across five beats
      tlp.end_bad = 1'b1;
      void'(model.send_new(KIND_MRD, 8));
      tlp = model.send_new(KIND_CPLD, 6, 1'b0);             // inside one beat
      tlp.end_bad = 1'b1;
      tlp = model.send_new(KIND_MRD, 32, 1'b0);             // no data
      tlp.end_bad = 1'b1;
      void'(model.send_new(KIND_CPLD, 64, 1'b0, 1'b1));
      tlp = model.send_new(KIND_MWR, 1, 1'b0, 1'b1);
      tlp.end_bad = 1'b1;
      tlp = model.send_new(KIND_MWR, 128, 1'b1);            // also malformed
      tlp.end_bad = 1'b1;
      void'(model.send_new(KIND_MWR, 64, 1'b1));
      model.idle_percent = 20;
      add_mix(p, 60, 30);
    end
    drain(10000.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].idle_percent = 0;
    end

    // A nullified one-block write ends second in its beat, behind the tail of a four-block write.
    // Three TLPs a round walk through the eight tags, so each tag holds the block list of an
    // earlier four-block write that the crossbar still holds. The abort must free one block only.
    for (int p = 0; p < PORTS; p++) begin
      models[p].read_delay = 300;
      repeat (40) begin
        rxbuf_tlp tlp;
        void'(models[p].send_new(KIND_MWR, 64, 1'b1));
        void'(models[p].send_new(KIND_MWR, 64, 1'b1));
        tlp = models[p].send_new(KIND_MWR, 5, 1'b0);
        tlp.end_bad = 1'b1;
      end
    end
    drain(10000.0);

    // FOUR-BLOCK ABORTS
    // A nullified TLP gets no block from its last beat, so a 64-dword write aborts with four
    // blocks only when its digest is alone in that beat. With starts on every fourth dword, a
    // 12-dword write and then pairs of 69 and 56 dwords put each nullified write at dword 12 of
    // a beat. Each round sends 15 pairs, which passes every abort slot at least once. The
    // crossbar holds the good writes while the aborts free their blocks, and the lowest free row
    // is handed out first, so a held block freed by a wrong abort is soon listed or written again.
    for (int p = 0; p < PORTS; p++) begin
      models[p].start_align = 4;
    end
    repeat (3) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(models[p].send_new(KIND_MWR, 8, 1'b1));
        repeat (15) begin
          rxbuf_tlp tlp;
          tlp = models[p].send_new(KIND_MWR, 64, 1'b1, 1'b1);
          tlp.end_bad = 1'b1;
          void'(models[p].send_new(KIND_MWR, 52, 1'b1));
        end
      end
      drain(10000.0);
    end
    for (int p = 0; p < PORTS; p++) begin
      models[p].start_align = 1;
      models[p].read_delay = 0;
    end

    // Over credit and nullified: the posted class is stalled so that no release is in flight.
    for (int p = 0; p < PORTS; p++) begin
      models[p].ready_mode[CLASS_P] = READY_OFF;
      repeat (models[p].adv_header[CLASS_P]) begin
        void'(models[p].send_new(KIND_MWR, 8));
      end
    end
    #(300.0);
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_tlp tlp;
      tlp = models[p].send_new(KIND_MWR, 8);
      tlp.forced = 1'b1;
      tlp.end_bad = 1'b1;
      tlp = models[p].send_new(KIND_CPLD, 8, 1'b0);         // other classes still flow
    end
    #(300.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].ready_mode[CLASS_P] = READY_ON;
      add_mix(p, 20, 20);
    end
    final_checks();
    nullified_line_rate();
    held_aligner_streams();
    final_checks();
  endtask

  // NULLIFIED TLPS AT LINE RATE
  // Nullified TLPs cost the partner no credit, so it sends a beat in every link cycle. Both streams
  // have beats that complete three blocks. No beat may be dropped and every good TLP must give
  // its descriptor, since the partner keeps within the counters.
  task automatic nullified_line_rate();
    // 224-byte writes, each with a one-dword configuration write or completion in its last beat,
    // seven pairs of every eight nullified
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 160; i++) begin
        rxbuf_tlp tlp;
        tlp = models[p].send_new(KIND_MWR, 56, 1'b1);
        tlp.end_bad = i % 8 != 7;
        if (i % 2 == 0) begin
          tlp = models[p].send_new(KIND_CFGWR, 1, 1'b0);
        end else begin
          tlp = models[p].send_new(KIND_CPLD, 1, 1'b0);
        end
        tlp.end_bad = i % 8 != 7;
      end
    end
    line_rate_check("224-byte writes with a one-dword TLP in their last beat, seven pairs in eight nullified");

    // Two short TLPs a beat, eight of every nine nullified, so that the good ones stay within the
    // header credit loop of each class. A message and the head of a completion
    // fill one beat, and the completion's tail, a write and a configuration write the next, which
    // completes three blocks.
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 250; i++) begin
        rxbuf_tlp tlp [4];
        tlp[0] = models[p].send_new(KIND_MSG, 1);
        tlp[1] = models[p].send_new(KIND_CPLD, 13, 1'b0);
        tlp[2] = models[p].send_new(KIND_MWR, 5, 1'b0);
        tlp[3] = models[p].send_new(KIND_CFGWR, 1, 1'b0);
        for (int k = 0; k < 4; k++) begin
          tlp[k].end_bad = (4 * i + k) % 9 != 8;
        end
      end
    end
    line_rate_check("two short TLPs a beat, eight in nine nullified");
  endtask

  task automatic line_rate_check(string stream);
    logic [31:0] status;
    realtime give_up;

    // beats a link cycle while the stream is sent
    for (int p = 0; p < PORTS; p++) begin
      window_beats[p] = 0;
      window_cycles[p] = 0;
    end
    measuring = 1'b1;
    give_up = $realtime + 3000.0;
    forever begin
      bit sent;
      sent = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        sent &= models[p].send_queue.size() == 0;
      end
      if (sent || $realtime > give_up) begin
        break;
      end
      #(1.0);
    end
    measuring = 1'b0;
    wait_delivered(3000.0);
    repeat (8) begin
      @(posedge apb_clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      int missing;
      missing = models[p].send_queue.size() + models[p].outstanding();
      apb_read(port_reg(p, REG_STATUS), status);
      if (status[ST_BEAT_DROP] !== 1'b0) begin
        fail_rule($sformatf("port %0d: STATUS bit 6 set by %s, sent within the counters; no beat may be dropped then (requirements, one beat per link cycle)",
                       p, stream));
      end else if (window_beats[p] * 10 < window_cycles[p] * 9) begin
        fail($sformatf("port %0d: %s ran at %0d beats in %0d link cycles, too slow to fill the crossing buffer",
                       p, stream, window_beats[p], window_cycles[p]));
      end
      note($sformatf("port %0d: %s at %0d beats in %0d link cycles", p, stream, window_beats[p], window_cycles[p]));
      if (missing != 0) begin
        fail_rule($sformatf("port %0d: %0d good TLPs gave no descriptor after %s, sent within the counters", p, missing,
                       stream));
        forget_missing(p);
      end
      apb_write(port_reg(p, REG_STATUS), 32'h1FF);
      models[p].status_expect = 0;
      models[p].status_maybe = 0;
    end
  endtask

  // ALIGNER HELD AT LINE RATE
  // The partner uses the counters in the cycle it samples them and fills every link cycle that
  // good TLPs leave with nullified writes. The good TLPs hold the aligner a second cycle as often
  // as the credits allow, either behind a block that spans two beats or with five blocks in two
  // beats. No beat may be dropped and every good TLP must give its descriptor.
  task automatic held_aligner_streams();
    held_aligner_stream('{default: STREAM_SPAN});
    held_aligner_stream('{default: STREAM_CLUSTER});
  endtask

  function automatic string stream_text(stream_t stream);
    case (stream)
      STREAM_SPAN:        return "the six-beat stream with a block spanning behind two carried ones";
      STREAM_CLUSTER:     return "clusters of a 68-byte write and three one-dword TLPs";
      STREAM_DENSE_FULL:  return "runs of dense beats from every header credit free";
      STREAM_DENSE_MIXED: return "runs of dense beats from 24 header credits free, with good TLPs among the fillers";
      default:            return "no stream";
    endcase
  endfunction

  task automatic held_aligner_stream(stream_t streams [PORTS]);
    localparam realtime STREAM_NS = 10000.0;
    realtime start;
    realtime stop;
    realtime clear [PORTS];      // last read of STATUS bit 6 at 0
    realtime dropped [PORTS];
    int unsigned refused [PORTS];
    int unsigned taken [PORTS];
    logic [31:0] status;

    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b1;
      models[p].view_delay = 0;
      models[p].stream_start(streams[p]);
      refused[p] = beats_refused[p];
      taken[p] = models[p].descriptors_taken;
      dropped[p] = -1.0;
      window_beats[p] = 0;
      window_cycles[p] = 0;
    end
    measuring = 1'b1;

    // STATUS bit 6 read every microsecond, so that the first drop is reported with its time
    start = $realtime;
    stop = start + STREAM_NS;
    clear = '{default: start};
    while ($realtime < stop) begin
      #(1000.0);
      for (int p = 0; p < PORTS; p++) begin
        if (dropped[p] < 0.0) begin
          apb_read(port_reg(p, REG_STATUS), status);
          if (status[ST_BEAT_DROP] !== 1'b0) begin
            dropped[p] = $realtime;
            fail_rule($sformatf("port %0d: STATUS bit 6 set by %s, sent within the counters, between %0.0f and %0.0f ns into the stream, %0d groups in; no beat may be dropped then (requirements, one beat per link cycle)",
                                p, stream_text(streams[p]), clear[p] - start, $realtime - start,
                                models[p].stream_groups));
          end else begin
            clear[p] = $realtime;
          end
        end
      end
    end
    measuring = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      models[p].stream = STREAM_NONE;
      models[p].stream_next.delete();
    end
    wait_delivered(3000.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].view_delay = 40;
    end
    repeat (8) begin
      @(posedge apb_clk);
    end

    for (int p = 0; p < PORTS; p++) begin
      int missing;
      string stream_name;
      stream_name = stream_text(streams[p]);
      missing = models[p].send_queue.size() + models[p].outstanding();
      note($sformatf("port %0d: %s, %0d groups and %0d fillers, %0d beats in %0d link cycles", p, stream_name,
                     models[p].stream_groups, models[p].stream_fillers, window_beats[p], window_cycles[p]));
      note($sformatf("port %0d: %0d good TLPs delivered in %0.0f ns, %0.3f per ns", p,
                     models[p].descriptors_taken - taken[p], STREAM_NS,
                     real'(models[p].descriptors_taken - taken[p]) / STREAM_NS));
      apb_read(port_reg(p, REG_STATUS), status);
      if (dropped[p] < 0.0 && status[ST_BEAT_DROP] !== 1'b0) begin
        fail_rule($sformatf("port %0d: STATUS bit 6 set by %s, sent within the counters; no beat may be dropped then (requirements, one beat per link cycle)",
                            p, stream_name));
      end
      if (beats_refused[p] != refused[p]) begin
        fail($sformatf("port %0d: %0d beats of %s refused with fc_ready low", p, beats_refused[p] - refused[p],
                       stream_name));
      end
      if (window_beats[p] + 2 < window_cycles[p] || models[p].stream_groups < 100) begin
        fail($sformatf("port %0d: %s sent %0d groups and %0d beats in %0d link cycles, too few to hold the aligner",
                       p, stream_name, models[p].stream_groups, window_beats[p], window_cycles[p]));
      end
      if (missing != 0) begin
        fail_rule($sformatf("port %0d: %0d good TLPs gave no descriptor after %s, sent within the counters", p,
                            missing, stream_name));
        forget_missing(p);
      end
      apb_write(port_reg(p, REG_STATUS), 32'h1FF);
      models[p].status_expect = 0;
      models[p].status_maybe = 0;
    end
  endtask

  // DENSE STARTS
  // Beats with every start slot used, between nullified fillers at line rate, for 10 us. Ports 0
  // and 2 start a run of dense beats once every header credit is free, ports 1 and 3 once 24 are,
  // and these also send good TLPs among the fillers after a run.
  task automatic test_dense_starts();
    stream_t streams [PORTS];
    streams = '{STREAM_DENSE_FULL, STREAM_DENSE_MIXED, STREAM_DENSE_FULL, STREAM_DENSE_MIXED};
    held_aligner_stream(streams);
    final_checks();
  endtask

  // One class stalled, its header credits used up, then one forced TLP more.
  task automatic overflow_class(int tlp_class);
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      rxbuf_tlp tlp;
      model = models[p];
      model.ready_mode[tlp_class] = READY_OFF;
      repeat (model.adv_header[tlp_class]) begin
        case (tlp_class)
          CLASS_P:  void'(model.send_new(KIND_MWR, 4 + model.random(60)));
          CLASS_NP: void'(model.send_new(KIND_MRD, 16));
          default:  void'(model.send_new(KIND_CPLD, 4 + model.random(60), 1'b0));
        endcase
      end
    end
    #(400.0);
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      rxbuf_tlp tlp;
      model = models[p];
      case (tlp_class)
        CLASS_P:  tlp = model.make(KIND_MWR, 16);
        CLASS_NP: tlp = model.make(KIND_MRD, 16);
        default:  tlp = model.make(KIND_CPLD, 16, 1'b0);
      endcase
      tlp.forced = 1'b1;
      model.send(tlp);

      // over credit and nullified: nothing to undo
      case (tlp_class)
        CLASS_P:  tlp = model.make(KIND_MWR, 4);
        CLASS_NP: tlp = model.make(KIND_MRD, 4);
        default:  tlp = model.make(KIND_CPLD, 4, 1'b0);
      endcase
      tlp.forced = 1'b1;
      tlp.end_bad = 1'b1;
      model.send(tlp);
      void'(model.send_new(KIND_MSG, 1));
      void'(model.send_new(KIND_CPL, 1, 1'b0));
    end
    #(400.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].ready_mode[tlp_class] = READY_ON;
    end
    drain(10000.0);
  endtask

  task automatic write_advertisement(int port, int header [3], int data [3]);
    apb_write(port_reg(port, REG_ADV_PH), header[CLASS_P]);
    apb_write(port_reg(port, REG_ADV_PD), data[CLASS_P]);
    apb_write(port_reg(port, REG_ADV_NPH), header[CLASS_NP]);
    apb_write(port_reg(port, REG_ADV_NPD), data[CLASS_NP]);
    apb_write(port_reg(port, REG_ADV_CPLH), header[CLASS_CPL]);
    apb_write(port_reg(port, REG_ADV_CPLD), data[CLASS_CPL]);
  endtask

  task automatic load_advertisement(int port, int header [3], int data [3]);
    logic [31:0] value;
    write_advertisement(port, header, data);
    apb_write(port_reg(port, REG_LOAD), 1);
    repeat (20) begin
      apb_read(port_reg(port, REG_LOAD), value);
      if (value[0] == 1'b0) begin
        break;
      end
    end
    if (value[0] != 1'b0) begin
      fail($sformatf("port %0d: LOAD still pending", port));
    end
    models[port].load_header = header;
    models[port].load_data = data;
  endtask

  // CTRL enable low and high again: the port rebases like after a link reset.
  task automatic rebase_port(int port);
    unsure[port] = 1'b1;
    apb_write(port_reg(port, REG_CTRL), 0);
    #(200.0);
    if (fc_ready_seen[port]) begin
      fail($sformatf("port %0d: fc_ready high with CTRL enable 0", port));
    end
    apb_write(port_reg(port, REG_CTRL), 1);
    #(100.0);
    wait_partner(port, 3000.0);
    unsure[port] = 1'b0;
    models[port].status_maybe |= (1 << ST_BEAT_DROP);
  endtask

  task automatic test_overflow();
    int header [3];
    int data [3];
    overflow_class(CLASS_P);
    overflow_class(CLASS_NP);
    overflow_class(CLASS_CPL);

    // Posted data: five units advertised, one full write, then a write of five credits.
    header = DEFAULT_HDR;
    data = DEFAULT_DATA;
    data[CLASS_P] = 5;
    for (int p = 0; p < PORTS; p++) begin
      load_advertisement(p, header, data);
      rebase_port(p);
      models[p].ready_mode[CLASS_P] = READY_OFF;
      void'(models[p].send_new(KIND_MWR, 64));
    end
    #(400.0);
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_tlp tlp;
      tlp = models[p].make(KIND_MWR, 17);
      tlp.forced = 1'b1;
      models[p].send(tlp);
      void'(models[p].send_new(KIND_CPLD, 64, 1'b0));
    end
    #(400.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].ready_mode[CLASS_P] = READY_ON;
      add_mix(p, 20);
    end
    drain(10000.0);

    // Small data advertisements, so that data runs out before headers. The free counts have
    // to stay exact over a long session for the last credit to be judged right.
    header = '{12, 10, 10};
    data = '{40, 2, 40};
    for (int p = 0; p < PORTS; p++) begin
      load_advertisement(p, header, data);
      rebase_port(p);
      models[p].strict_order = 1'b0;
      add_mix(p, 150);
    end
    drain(10000.0);
    for (int c = 0; c < 3; c++) begin
      last_credit(c);
    end
    final_checks();
  endtask

  // The class is held at the crossbar and filled to exactly its last data credit, which must be
  // accepted. One more credit must then be over credit. The fill is sent without regard to the
  // counters, because up to three released credits stay hidden below a whole unit.
  task automatic last_credit(int tlp_class);
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      rxbuf_tlp tlp;
      int room;
      model = models[p];
      model.ready_mode[tlp_class] = READY_OFF;
      model.strict_order = 1'b1;
      room = 4 * model.adv_data[tlp_class] - model.occupied_data[tlp_class];
      while (room > 0) begin
        int credits;
        credits = (room > 16) ? 16 : room;
        case (tlp_class)
          CLASS_P:  tlp = model.make(KIND_MWR, 4 * credits);
          CLASS_NP: tlp = model.make(KIND_CFGWR, 1, 1'b0);
          default:  tlp = model.make(KIND_CPLD, 4 * credits, 1'b0);
        endcase
        tlp.forced = 1'b1;
        model.send(tlp);
        room -= tlp.data_credits();
      end
      case (tlp_class)
        CLASS_P:  tlp = model.make(KIND_MWR, 1);
        CLASS_NP: tlp = model.make(KIND_CFGWR, 1, 1'b0);
        default:  tlp = model.make(KIND_CPLD, 1, 1'b0);
      endcase
      tlp.forced = 1'b1;
      model.send(tlp);
    end
    #(600.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].ready_mode[tlp_class] = READY_ON;
    end
    drain(10000.0);
  endtask

  task automatic test_malformed();
    malformed_one_by_one();
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      rxbuf_tlp tlp;
      model = models[p];

      // too long
      void'(model.send_new(KIND_MWR, 64));
      void'(model.send_new(KIND_MWR, 65));
      void'(model.send_new(KIND_MRD, 4));
      void'(model.send_new(KIND_MWR, 128, 1'b1, 1'b1));
      void'(model.send_new(KIND_CPLD, 100, 1'b0));
      void'(model.send_new(KIND_CPLD, 64, 1'b0));
      void'(model.send_new(KIND_MWR, 1024, 1'b0));          // Length 0 with data
      void'(model.send_new(KIND_MSG, 1));

      // framed length against Length
      tlp = model.make(KIND_MWR, 16);
      tlp.reframe(-4, model.random_state);
      model.send(tlp);
      tlp = model.make(KIND_CPLD, 8, 1'b0, 1'b1);
      tlp.reframe(2, model.random_state);
      model.send(tlp);
      tlp = model.make(KIND_MRD, 8);
      tlp.reframe(1, model.random_state);
      model.send(tlp);
      tlp = model.make(KIND_MWR, 40);
      tlp.reframe(-3, model.random_state);
      model.send(tlp);
      tlp = model.make(KIND_CPLD, 30, 1'b0);
      tlp.reframe(2, model.random_state);
      model.send(tlp);
      void'(model.send_new(KIND_CFGWR, 1, 1'b0));

      // unknown type, and malformed with end_bad
      void'(model.send_new(KIND_UNKNOWN, 1));
      tlp = model.send_new(KIND_UNKNOWN, 1);
      tlp.end_bad = 1'b1;
      tlp = model.send_new(KIND_CPLD, 80, 1'b0);
      tlp.end_bad = 1'b1;
      add_mix(p, 30);
      void'(model.send_new(KIND_MWR, 72, 1'b0));
      add_mix(p, 30);
    end
    drain(10000.0);

    // framing errors: an end with no TLP open, then a start inside an open TLP
    for (int p = 0; p < PORTS; p++) begin
      poke_frame[p] = 1;
    end
    #(50.0);
    for (int p = 0; p < PORTS; p++) begin
      poke_frame[p] = 3;
    end
    #(50.0);
    for (int p = 0; p < PORTS; p++) begin
      void'(models[p].send_new(KIND_MWR, 64));
      void'(models[p].send_new(KIND_MWR, 64));
      poke_frame[p] = 2;
      add_mix(p, 20);
    end
    drain(10000.0);

    // Three writes of Length 0 framed short end in one beat: 768 credits released in one cycle.
    for (int p = 0; p < PORTS; p++) begin
      add_long_triple(p, CLASS_P);
    end
    drain(10000.0);

    // The same for the other classes, which need more than 192 data units to take such a charge.
    for (int p = 0; p < PORTS; p++) begin
      load_advertisement(p, DEFAULT_HDR, '{300, 300, 300});
      rebase_port(p);
      add_long_triple(p, CLASS_NP);
      add_long_triple(p, CLASS_CPL);
    end
    drain(10000.0);

    for (int p = 0; p < PORTS; p++) begin
      framing_one_by_one(p);
    end
    malformed_behind_tail();

    // A link reset alone must not replay the framing errors counted before it.
    check_status_all();
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_reg(p, REG_STATUS), 32'h1FF);
      models[p].status_expect = 0;
      models[p].status_maybe = 1 << ST_BEAT_DROP;
    end
    for (int p = 0; p < PORTS; p++) begin
      @(negedge pclk[p]);
      pclk_rst_n[p] = 1'b0;
    end
    #(20.0);
    for (int p = 0; p < PORTS; p++) begin
      @(negedge pclk[p]);
      pclk_rst_n[p] = 1'b1;
    end
    wait_partners(3000.0);
    final_checks();
  endtask

  // MALFORMED BEHIND A TAIL
  // A write of Length 3 framed two dwords long fills the rest of the beat in which a four-block
  // write ends, so it holds one block and is aborted from record lane 1. Its tag's staging list
  // still names blocks of the four-block write two rounds back, which the crossbar reads late. An
  // abort that frees more than the one block lets the allocator hand those out again, and the late
  // read then finds another payload. A round is 144 dwords, so the shape repeats while credit lasts,
  // and each round moves the abort queue on by one place.
  task automatic malformed_behind_tail();
    for (int p = 0; p < PORTS; p++) begin
      models[p].read_delay = 150;
      for (int i = 0; i < 64; i++) begin
        rxbuf_tlp tlp;
        void'(models[p].send_new(KIND_MWR, 64, 1'b1));
        void'(models[p].send_new(KIND_MWR, 64, 1'b1));
        tlp = models[p].make(KIND_MWR, 3, 1'b0);
        tlp.reframe(2, models[p].random_state);
        models[p].send(tlp);
      end
    end
    drain(20000.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].read_delay = 0;
    end
  endtask

  // MALFORMED KINDS ONE AT A TIME
  // Each kind sets the malformed bit on its own: too long, framed short or long with the end in a
  // later beat than the start, framed long inside one beat, and an unknown type.
  task automatic malformed_one_by_one();
    for (int kind = 0; kind < 5; kind++) begin
      for (int p = 0; p < PORTS; p++) begin
        rxbuf_tlp tlp;
        case (kind)
          0: tlp = models[p].make(KIND_MWR, 65);
          1: begin
            tlp = models[p].make(KIND_MWR, 40);
            tlp.reframe(-3, models[p].random_state);
          end
          2: begin
            tlp = models[p].make(KIND_CPLD, 30, 1'b0);
            tlp.reframe(2, models[p].random_state);
          end
          3: begin
            tlp = models[p].make(KIND_MRD, 8);
            tlp.reframe(1, models[p].random_state);
          end
          default: tlp = models[p].make(KIND_UNKNOWN, 1);
        endcase
        models[p].send(tlp);
      end
      drain(10000.0);
      repeat (8) begin
        @(posedge apb_clk);
      end
      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] status;
        apb_read(port_reg(p, REG_STATUS), status);
        if (status[ST_MALFORMED] !== 1'b1) begin
          fail($sformatf("port %0d: STATUS malformed bit clear after malformed TLP kind %0d alone", p, kind));
        end
        apb_write(port_reg(p, REG_STATUS), 1 << ST_MALFORMED);
        models[p].status_expect &= ~(1 << ST_MALFORMED);
      end
    end
  endtask

  // Three malformed TLPs of Length 0 in a row, framed short so that all three end in one beat.
  // Each is charged 256 credits, which its good end releases.
  function automatic void add_long_triple(int port, int tlp_class);
    for (int i = 0; i < 3; i++) begin
      rxbuf_tlp tlp;
      case (tlp_class)
        CLASS_P:  tlp = models[port].make(KIND_MWR, 1024, 1'b0);
        CLASS_NP: tlp = models[port].make(KIND_FETCHADD, 1024, 1'b0);
        default:  tlp = models[port].make(KIND_CPLD, 1024, 1'b0);
      endcase
      tlp.reframe((i == 0) ? -1008 : -1023, models[port].random_state);
      if (i == 0) begin
        tlp.group = 3;
      end
      models[port].send(tlp);
    end
  endfunction

  // FRAMING ERRORS ONE BY ONE
  // Only the framing bit is enabled. Each error must raise apb_irq, the bit is cleared as soon as
  // the interrupt shows, and nothing may raise it again before the next error.
  task automatic framing_one_by_one(int port);
    apb_write(port_reg(port, REG_STATUS), 1 << ST_FRAMING);
    apb_write(port_reg(port, REG_IRQ_EN), 1 << ST_FRAMING);
    check_irq(1'b0, "with only a cleared framing bit enabled");
    for (int round = 0; round < 3; round++) begin
      int waited;
      poke_frame[port] = 1;
      @(posedge pclk[port]);
      @(posedge pclk[port]);

      // set within six apb_clk cycles of the beat, and apb_irq one cycle later
      waited = 0;
      while (apb_irq !== 1'b1 && waited < 8) begin
        @(posedge apb_clk);
        #(1.0);
        waited++;
      end
      if (apb_irq !== 1'b1) begin
        fail($sformatf("port %0d: apb_irq low %0d apb_clk cycles after framing error %0d", port, waited, round));
      end
      apb_write(port_reg(port, REG_STATUS), 1 << ST_FRAMING);
      models[port].status_expect &= ~(1 << ST_FRAMING);
      repeat (16) begin
        @(posedge apb_clk);
        #(1.0);
        if (apb_irq !== 1'b0) begin
          fail($sformatf("port %0d: apb_irq high again after framing error %0d was cleared", port, round));
          break;
        end
      end
    end
    apb_write(port_reg(port, REG_IRQ_EN), 0);
  endtask

  task automatic test_big_reads();
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      model = models[p];
      repeat (12) begin
        void'(model.send_new(KIND_MRD, 128, model.random(2)));   // 512 bytes
        void'(model.send_new(KIND_MRD, 1024, model.random(2)));  // 4 KB, Length 0
        void'(model.send_new(KIND_MWR, 1 + model.random(64)));
        void'(model.send_new(KIND_MRD, 1 + model.random(1024), 1'b1, 1'b1));
      end
    end
    final_checks();
  endtask

  task automatic test_small_writes();
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      model = models[p];
      model.read_delay = 400;
      model.read_gap_percent = 30;
      model.strict_order = 1'b0;
      for (int i = 0; i < 80; i++) begin
        void'(model.send_new(KIND_MWR, 1 + model.random(20), model.random(2)));
        if (i % 4 == 0) begin
          void'(model.send_new(KIND_CPLD, 1 + 16 * model.random(4) + model.random(3), 1'b0));
        end
      end
    end
    drain(10000.0);
    held_beat();
    dense_bursts();
    header_limited_rates();
    final_checks();
  endtask

  // RATES AT THE HEADER CREDIT LIMIT
  // Each port sends posted writes of one payload size back to back, with 4-dword headers and no
  // digest, and the crossbar takes every descriptor and reads its blocks at once. The partner sees
  // the counters 40 ns late, so the posted header credits set each rate.
  task automatic header_limited_rates();
    localparam int PAYLOAD_DWORDS [PORTS] = '{16, 17, 32, 64};
    int unsigned started [PORTS];

    // Rates met before the descriptor stage was added, in Gb/s.
    localparam real RATE_FLOOR [PORTS] = '{142.3, 147.7, 249.3, 447.9};

    for (int p = 0; p < PORTS; p++) begin
      models[p].read_delay = 0;
      models[p].read_gap_percent = 0;
      models[p].strict_order = 1'b1;
      models[p].view_delay = 40;
    end
    repeat (150) begin
      top_up_writes(PAYLOAD_DWORDS);
      #(20.0);
    end
    for (int p = 0; p < PORTS; p++) begin
      window_beats[p] = 0;
      window_dwords[p] = 0;
      window_cycles[p] = 0;
      started[p] = models[p].tlps_started;
    end
    measuring = 1'b1;
    repeat (1000) begin
      top_up_writes(PAYLOAD_DWORDS);
      #(20.0);
    end
    measuring = 1'b0;
    stop_traffic();

    // A TLP alone leaves part of its last beat empty, so the rate counts the dwords of accepted
    // TLPs, 512 bits for 16 of them, to weigh only what the header credits let through.
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate = 32.0 * real'(window_dwords[p]) / real'(window_cycles[p] > 0 ? window_cycles[p] : 1);
      note($sformatf("port %0d: %0d %0d-byte posted writes, %0d dwords in %0d beats and %0d link cycles", p,
                     models[p].tlps_started - started[p], 4 * PAYLOAD_DWORDS[p], window_dwords[p], window_beats[p],
                     window_cycles[p]));
      $display("FIGURE rate_%0d %0.1f", 4 * PAYLOAD_DWORDS[p], rate);
      if (rate < RATE_FLOOR[p]) begin
        fail_rule($sformatf("port %0d: %0d-byte posted writes at %0.1f Gb/s, below the %0.1f Gb/s met before the descriptor stage was added",
                            p, 4 * PAYLOAD_DWORDS[p], rate, RATE_FLOOR[p]));
      end
    end
    drain(10000.0);
  endtask

  function automatic void top_up_writes(int payload_dwords [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      while (models[p].send_queue.size() < 16) begin
        void'(models[p].send_new(KIND_MWR, payload_dwords[p], 1'b1));
      end
    end
  endfunction

  // HELD BEAT
  // The stream of the rxbuf specification, section Rates, holds the aligner for a second cycle on
  // the beat in which the nullified 100-byte write completes its first block. The link keeps
  // sending at line rate, so the two beats behind it wait in the read side of the crossing buffer
  // and must come out once each, in order.
  task automatic held_beat();
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      model = models[p];
      model.read_delay = 0;
      model.read_gap_percent = 0;
      model.strict_order = 1'b1;
      repeat (2) begin
        rxbuf_tlp tlp;
        void'(model.send_new(KIND_MWR, 17, 1'b0));
        void'(model.send_new(KIND_MWR, 1, 1'b0));
        void'(model.send_new(KIND_MWR, 1, 1'b0));
        void'(model.send_new(KIND_MWR, 1, 1'b0));
        void'(model.send_new(KIND_MWR, 17, 1'b0));
        void'(model.send_new(KIND_MWR, 1, 1'b0));
        tlp = model.send_new(KIND_MWR, 25, 1'b0);
        tlp.end_bad = 1'b1;

        // two more starts fill the beat of the nullified tail, so the next round begins a beat
        repeat (2) begin
          tlp = model.send_new(KIND_MWR, 1, 1'b0);
          tlp.end_bad = 1'b1;
        end
      end
      repeat (3) begin
        void'(model.send_new(KIND_CPLD, 1, 1'b0));
      end
    end
    drain(10000.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b0;
    end
  endtask

  // DENSE BURSTS
  // A group of a one-dword configuration write, a 68-byte write with a 3-dword header, a one-dword
  // write and a one-dword completion fills two beats and completes five blocks in them, one more
  // than the slots of two cycles. Eight groups take every default header credit, so a burst waits
  // for all of them and then runs at line rate, and the blocks left over pile up until four are
  // carried (two with three starts a beat) and the aligner holds its beat. Shape 1 puts a digest
  // on every completion and nullifies every other one, some with the digest in the next beat.
  // Shape 2 lengthens the writes to up to 20 dwords, and shape 3 starts at a random dword.
  localparam int DENSE_TLPS = 32;

  function automatic rxbuf_tlp add_dense_burst(int port, int shape);
    rxbuf_ref model;
    rxbuf_tlp first;
    model = models[port];
    for (int g = 0; g < DENSE_TLPS / 4; g++) begin
      rxbuf_tlp tlp;
      tlp = model.send_new(KIND_CFGWR, 1, 1'b0);
      if (g == 0) begin
        first = tlp;
        first.group = DENSE_TLPS;
        if (shape == 3) begin
          first.start_dword = 1 + model.random(15);
        end
      end
      void'(model.send_new(KIND_MWR, (shape == 2) ? 17 + g % 4 : 17, 1'b0));
      void'(model.send_new(KIND_MWR, 1, 1'b0));
      tlp = model.send_new(KIND_CPLD, 1, 1'b0, shape == 1);
      tlp.end_bad = shape == 1 && g % 2 == 0;
    end
    return first;
  endfunction

  // Every shape on every port, then all again with one link cycle in ten left idle. A burst without
  // idle cycles takes two beats a group, or four with one start a beat.
  task automatic dense_bursts();
    localparam realtime BURST_NS = (DENSE_TLPS / 4) * ((SLOTS > 1) ? 2.0 : 4.0) + 4.0;
    rxbuf_tlp first [PORTS][4];
    rxbuf_tlp last [PORTS][4];
    logic [31:0] status;

    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PORTS; p++) begin
        models[p].read_delay = 0;
        models[p].read_gap_percent = 0;
        models[p].strict_order = 1'b1;
        models[p].idle_percent = 10 * pass;
        for (int shape = 0; shape < 4; shape++) begin
          first[p][shape] = add_dense_burst(p, shape);
          last[p][shape] = models[p].send_queue[$];
        end
      end
      wait_delivered(3000.0);

      // line rate
      if (pass == 0) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int shape = 0; shape < 4; shape++) begin
            realtime span;
            span = last[p][shape].start_time - first[p][shape].start_time;
            if (last[p][shape].fate == FATE_OPEN) begin
              fail($sformatf("port %0d: dense burst of shape %0d not sent in full", p, shape));
            end else if (span > BURST_NS) begin
              fail($sformatf("port %0d: dense burst of shape %0d took %0.1f ns from its first start to its last, more than %0.1f",
                             p, shape, span, BURST_NS));
            end
          end
        end
      end
    end
    repeat (8) begin
      @(posedge apb_clk);
    end

    // descriptors and STATUS
    for (int p = 0; p < PORTS; p++) begin
      int missing;
      missing = models[p].send_queue.size() + models[p].outstanding();
      if (missing != 0) begin
        fail_rule($sformatf("port %0d: %0d good TLPs of the dense bursts gave no descriptor, sent within the counters",
                            p, missing));
        forget_missing(p);
      end
      apb_read(port_reg(p, REG_STATUS), status);
      if ((status[ST_WRITE_LOST:0] & ~(32'h1 << ST_NULLIFIED)) !== '0) begin
        fail_rule($sformatf("port %0d: STATUS %h after the dense bursts, sent within the counters; only the nullified bit may be set",
                            p, status[ST_WRITE_LOST:0]));
      end
      models[p].idle_percent = 0;
      models[p].strict_order = 1'b0;
    end
  endtask

  // Waits for the next dense burst of a port to leave the partner.
  task automatic wait_burst_start(int port);
    realtime give_up;
    give_up = $realtime + 2000.0;
    while (!(models[port].send_queue.size() > 0 && models[port].send_queue[0].group == DENSE_TLPS) &&
           $realtime < give_up) begin
      @(posedge pclk[port]);
    end
    while (models[port].send_queue.size() > 0 && models[port].send_queue[0].group == DENSE_TLPS &&
           $realtime < give_up) begin
      @(posedge pclk[port]);
    end
    if ($realtime >= give_up) begin
      fail($sformatf("port %0d: no dense burst started within 2 us", port));
    end
  endtask

  // The reads of each group need NP header credit, so NP gets 16 headers for this run.
  task automatic test_three_ends();
    localparam int TAILS [4] = '{64, 33, 21, 49};
    for (int p = 0; p < PORTS; p++) begin
      load_advertisement(p, '{8, 16, 8}, DEFAULT_DATA);
      rebase_port(p);
    end

    // A build with three starts a beat meets them first, before any stream.
    if (SLOTS > 2) begin
      full_start_beats();
    end
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      model = models[p];
      for (int i = 0; i < 60; i++) begin
        // A write whose tail leaves room for a four-dword read and SLOTS - 1 three-dword reads,
        // sent only with credit for all of them. Three reads need ten dwords after the tail,
        // which a write of 21 dwords does not leave, so it becomes one of 45.
        rxbuf_tlp tlp;
        int tail;
        tail = TAILS[(i + p) % 4];
        if (SLOTS > 2 && tail == 21) begin
          tail = 45;
        end
        tlp = model.send_new(KIND_MWR, tail, 1'b1);
        tlp.group = 1 + SLOTS;
        void'(model.send_new(KIND_MRD, 16, 1'b1));
        for (int r = 1; r < SLOTS; r++) begin
          void'(model.send_new(KIND_MRD, 16, 1'b0));
        end
      end
    end
    drain(10000.0);
    overrun();
    final_checks();
    for (int p = 0; p < PORTS; p++) begin
      if (full_end_beats[p] < 50) begin
        fail($sformatf("port %0d: only %0d beats with %0d ends", p, full_end_beats[p], ENDS));
      end
    end
    full_start_beats();
    final_checks();
  endtask

  // BEATS WITH EVERY START SLOT USED
  // Starts are aligned to four dwords, so three-dword reads and completions sit at dwords 0, 4, 8.
  // The shapes are SLOTS whole TLPs in one beat, an end followed by SLOTS whole TLPs, and SLOTS - 1
  // whole TLPs with one more that goes on into the next beat. Every TLP must give its descriptor,
  // and no STATUS bit may be set.
  task automatic full_start_beats();
    string shape_name [3];
    shape_name[0] = $sformatf("%0d whole TLPs", SLOTS);
    shape_name[1] = $sformatf("an end and %0d whole TLPs", SLOTS);
    shape_name[2] = $sformatf("%0d whole TLPs and one that goes on", SLOTS - 1);
    for (int shape = 0; shape < 3; shape++) begin
      int sent [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        rxbuf_ref model;
        rxbuf_tlp first;
        model = models[p];
        model.start_align = 4;
        model.strict_order = 1'b1;
        first = null;

        // 19 dwords from dword 0, so the end is at dword 2 of the next beat
        if (shape == 1) begin
          first = model.send_new(KIND_MWR, 16, 1'b0);
        end
        for (int i = 0; i < SLOTS; i++) begin
          rxbuf_tlp tlp;
          if (shape == 2 && i == SLOTS - 1) begin
            tlp = model.send_new(KIND_MWR, 16, 1'b1);
          end else if ((i + p) % 2 == 0) begin
            tlp = model.send_new(KIND_MRD, 1, 1'b0);
          end else begin
            tlp = model.send_new(KIND_CPL, 1, 1'b0);
          end
          if (first == null) begin
            first = tlp;
          end
        end
        sent[p] = model.send_queue.size();
        first.group = sent[p];
      end
      wait_delivered(1000.0);
      repeat (8) begin
        @(posedge apb_clk);
      end
      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] status;
        int missing;
        missing = models[p].send_queue.size() + models[p].outstanding();
        if (missing != 0) begin
          fail_rule($sformatf("port %0d: %0d of %0d TLPs gave no descriptor after a beat with %0d starts (%s); a beat may hold SLOTS starts and SLOTS + 1 ends (integration notes, Link layer)",
                         p, missing, sent[p], SLOTS, shape_name[shape]));
          forget_missing(p);
        end
        apb_read(port_reg(p, REG_STATUS), status);
        if (status[ST_WRITE_LOST:0] !== '0) begin
          fail_rule($sformatf("port %0d: STATUS %h after a beat with %0d starts (%s), which breaks no rule", p,
                         status[ST_WRITE_LOST:0], SLOTS, shape_name[shape]));
          apb_write(port_reg(p, REG_STATUS), 32'h1FF);
        end
        models[p].status_expect = 0;
        models[p].status_maybe = 0;
        models[p].start_align = 1;
      end
    end
  endtask

  // Waits until every port has sent its queue and every TLP due has given its descriptor.
  task automatic wait_delivered(realtime limit);
    realtime give_up;
    give_up = $realtime + limit;
    forever begin
      bit done;
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        done &= models[p].send_queue.size() == 0 && models[p].outstanding() == 0 && !link_busy[p];
      end
      if (done || $realtime > give_up) begin
        break;
      end
      #(10.0);
    end
    #(50.0);
  endtask

  // After a reported loss, the lost TLPs are written off so that later checks judge only what follows.
  task automatic forget_missing(int port);
    models[port].send_queue.delete();
    foreach (models[port].pending[i]) begin
      if (models[port].pending[i].fate == FATE_EXPECT) begin
        models[port].pending[i].fate = FATE_MAYBE;
      end
    end
    models[port].settle();
  endtask

  // OVERRUN OF THE CROSSING BUFFER
  // Writes of 224 bytes, each with a one-dword completion in its last beat, complete three blocks
  // in that beat. Nullified ones give the partner its credits back at once, so the stream runs at
  // the full beat rate. This run leaves open which TLPs survive, and nullified_line_rate holds
  // every good TLP of the same stream to its descriptor.
  task automatic overrun();
    logic [31:0] status;
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b1;
      for (int i = 0; i < 150; i++) begin
        rxbuf_tlp tlp;
        tlp = models[p].send_new(KIND_MWR, 56, 1'b1);
        tlp.end_bad = i % 8 != 7;
        tlp = models[p].send_new(KIND_CPLD, 1, 1'b0);
        tlp.end_bad = i % 8 != 7;
      end
    end
    drain(10000.0);
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b0;
      apb_read(port_reg(p, REG_STATUS), status);
      if (status[ST_BEAT_DROP]) begin
        note($sformatf("port %0d: the overrun dropped beats", p));
      end else begin
        note($sformatf("port %0d: the overrun dropped no beat", p));
      end
    end
  endtask

  // One block of each bank is held back, so that a bank can be read in every cycle.
  task automatic test_bank_conflict();
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b0;
      models[p].hold_anchors = 1'b1;
      add_workload(p, 60);
      add_mix(p, 60);
    end
    #(400.0);
    for (int bank = 0; bank < 4; bank++) begin
      for (int p = 0; p < PORTS; p++) begin
        models[p].hammer_bank = (bank + p) % 4;
      end

      // Nullified one- and two-block TLPs hand their credits back before the top frees their
      // blocks, and reads queue behind them. No block may be lost while the partner keeps to its credits.
      for (int p = 0; p < PORTS; p++) begin
        repeat (6) begin
          rxbuf_tlp tlp;
          tlp = models[p].send_new(KIND_MWR, 16, 1'b0);
          tlp.end_bad = 1'b1;
          tlp = models[p].send_new(KIND_CPLD, 32, 1'b0);
          tlp.end_bad = 1'b1;
          void'(models[p].send_new(KIND_CPLD, 17, 1'b0));
          void'(models[p].send_new(KIND_MRD, 1, 1'b0));
        end
      end
      #(500.0);
      for (int p = 0; p < PORTS; p++) begin
        models[p].hammer_bank = -1;
      end
      #(300.0);
    end
    for (int p = 0; p < PORTS; p++) begin
      models[p].hold_anchors = 1'b0;
    end
    final_checks();
    for (int p = 0; p < PORTS; p++) begin
      if (hammer_reads[p] < 1500) begin
        fail($sformatf("port %0d: only %0d reads while one bank was read every cycle", p, hammer_reads[p]));
      end
    end
  endtask

  task automatic test_class_stall();
    // Non-posted stalled: posted and completions must pass it.
    for (int p = 0; p < PORTS; p++) begin
      models[p].ready_mode[CLASS_NP] = READY_OFF;
      void'(models[p].send_new(KIND_MRD, 16));
      void'(models[p].send_new(KIND_MRD, 32, 1'b0));
      repeat (20) begin
        void'(models[p].send_new(KIND_MWR, 1 + models[p].random(64)));
        void'(models[p].send_new(KIND_CPLD, 1 + models[p].random(64), 1'b0));
      end
    end
    stall_phase(CLASS_NP);

    // Posted stalled: nothing younger may pass it.
    for (int p = 0; p < PORTS; p++) begin
      models[p].ready_mode[CLASS_P] = READY_OFF;
      repeat (6) begin
        void'(models[p].send_new(KIND_MWR, 1 + models[p].random(64)));
        void'(models[p].send_new(KIND_MRD, 16));
        void'(models[p].send_new(KIND_CPLD, 8, 1'b0));
      end
    end
    #(600.0);
    for (int p = 0; p < PORTS; p++) begin
      if (models[p].descriptors_taken != stall_taken[p]) begin
        fail($sformatf("port %0d: %0d descriptors passed a stalled posted one", p,
                       models[p].descriptors_taken - stall_taken[p]));
      end
      models[p].ready_mode[CLASS_P] = READY_ON;
    end
    drain(10000.0);

    // Completions stalled, then every class at random. The partner sends
    // other classes when completion credit runs out.
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b0;
      models[p].ready_mode[CLASS_CPL] = READY_OFF;
      void'(models[p].send_new(KIND_CPLD, 64, 1'b0));
      add_mix(p, 30);
    end
    stall_phase(CLASS_CPL);
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b0;
      models[p].ready_mode = '{READY_RANDOM, READY_RANDOM, READY_RANDOM};
      models[p].ready_percent = 30;
      add_mix(p, 60);
    end
    final_checks();
    ready_patterns();
    final_checks();
    ready_pulses();
    final_checks();
  endtask

  // READY BITS THAT KEEP COMING BACK
  // Each pattern at each of its phases, with four TLPs of one class at a time. The crossbar drives
  // ready from its own state, so every descriptor must be taken whatever the phase at which its
  // class became eligible.
  task automatic ready_patterns();
    for (int pattern = PATTERN_ALTERNATE; pattern <= PATTERN_SPLIT; pattern++) begin
      int phases;
      phases = (pattern == PATTERN_ROTATE) ? 3 : 2;
      for (int phase = 0; phase < phases; phase++) begin
        for (int tlp_class = CLASS_P; tlp_class <= CLASS_CPL; tlp_class++) begin
          ready_pattern_case(ready_pattern_t'(pattern), phase, tlp_class);
        end
      end
    end
  endtask

  task automatic ready_pattern_case(ready_pattern_t pattern, int phase, int tlp_class);
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b1;
      models[p].ready_pattern = pattern;
      models[p].ready_phase = phase;
      models[p].ready_mode = '{READY_PATTERN, READY_PATTERN, READY_PATTERN};
      repeat (4) begin
        case (tlp_class)
          CLASS_P:  void'(models[p].send_new(KIND_MWR, 16));
          CLASS_NP: void'(models[p].send_new(KIND_MRD, 16));
          default:  void'(models[p].send_new(KIND_CPLD, 8, 1'b0));
        endcase
      end
    end
    wait_delivered(800.0);
    for (int p = 0; p < PORTS; p++) begin
      int missing;
      missing = models[p].send_queue.size() + models[p].outstanding();
      if (missing != 0) begin
        fail_rule($sformatf("port %0d: %0d of four %s descriptors not taken in 800 ns with desc_ready %s at phase %0d; the descriptor output must deliver to a crossbar whose ready bits keep coming back (integration notes, Crossbar)",
                       p, missing, class_name(tlp_class), pattern.name(), phase));
      end
      models[p].ready_mode = '{READY_ON, READY_ON, READY_ON};
    end
    drain(10000.0);
  endtask

  // ONE-EDGE READY PULSES
  // Each class's ready bit is 1 at one edge in every period, at an offset of its own. An offer held
  // too briefly can give way just before its own pulse every time, so no class moves, or a class with
  // rare pulses starves while the others flow.
  localparam int READY_GAP_EDGES = 512;   // longest ready gap that must be served
  localparam int PULSE_DESCRIPTORS = 2;   // per class and port
  localparam int ARRIVAL_EDGES = 256;     // from the partner's queue to the descriptor output

  localparam bit EVERY_CLASS [PORTS][3] = '{'{1'b1, 1'b1, 1'b1}, '{1'b1, 1'b1, 1'b1}, '{1'b1, 1'b1, 1'b1},
                                             '{1'b1, 1'b1, 1'b1}};

  rxbuf_tlp pulse_tlps [$];               // watched in the present case
  int pulse_ports [$];                    // port of each
  bit pulse_stream = 1'b0;                // keep the classes that are not watched busy

  function automatic string pulse_view(int port);
    string text;
    text = "";
    for (int c = CLASS_P; c <= CLASS_CPL; c++) begin
      if (models[port].ready_mode[c] == READY_ON) begin
        text = {text, $sformatf(" %s always", class_name(c))};
      end else if (models[port].ready_mode[c] == READY_OFF) begin
        text = {text, $sformatf(" %s idle", class_name(c))};
      end else begin
        text = {text, $sformatf(" %s at %0d mod %0d", class_name(c), models[port].ready_offset[c],
                                models[port].ready_period[c])};
      end
    end
    return text;
  endfunction

  // A period of 0 leaves the class idle, with its ready bit at 0, and 1 keeps it ready.
  function automatic void set_pulses(int port, int p_period, int p_offset, int np_period, int np_offset,
                                     int cpl_period, int cpl_offset);
    int periods [3];
    int offsets [3];
    periods = '{p_period, np_period, cpl_period};
    offsets = '{p_offset, np_offset, cpl_offset};
    models[port].strict_order = 1'b1;
    models[port].ready_pattern = PATTERN_PULSE;
    models[port].ready_phase = 0;
    for (int c = CLASS_P; c <= CLASS_CPL; c++) begin
      case (periods[c])
        0:       models[port].ready_mode[c] = READY_OFF;
        1:       models[port].ready_mode[c] = READY_ON;
        default: models[port].ready_mode[c] = READY_PATTERN;
      endcase
      models[port].ready_period[c] = (periods[c] == 0) ? 1 : periods[c];
      models[port].ready_offset[c] = offsets[c];
    end
  endfunction

  // Watched TLPs of a port and class still on the wire or due as descriptors.
  function automatic int waiting(int port, int tlp_class);
    int total;
    total = 0;
    foreach (pulse_tlps[i]) begin
      bit due;
      if (pulse_ports[i] != port || pulse_tlps[i].tlp_class != tlp_class) begin
        continue;
      end
      due = pulse_tlps[i].fate == FATE_OPEN;
      foreach (models[port].pending[j]) begin
        due |= models[port].pending[j] == pulse_tlps[i];
      end
      total += due ? 1 : 0;
    end
    return total;
  endfunction

  // A class's wait W starts at 8 and doubles, up to READY_GAP_EDGES, at each give-way that follows
  // a return of its ready bit. With every gap of the port at most G, a class reaches W >= G within
  // s such give-ways, and each costs at most one gap of its own and one offer of each other class.
  function automatic int pulse_limit_edges(int port);
    int gap;
    int steps;
    gap = 1;
    for (int c = CLASS_P; c <= CLASS_CPL; c++) begin
      if (models[port].ready_mode[c] == READY_PATTERN && models[port].ready_period[c] > gap) begin
        gap = models[port].ready_period[c];
      end
    end
    steps = 0;
    while ((8 << steps) < gap && (8 << steps) < READY_GAP_EDGES) begin
      steps++;
    end
    return 3 * gap * (steps + 1) + ARRIVAL_EDGES;
  endfunction

  function automatic rxbuf_tlp send_class(int port, int tlp_class);
    case (tlp_class)
      CLASS_P:  return models[port].send_new(KIND_MWR, 16);
      CLASS_NP: return models[port].send_new(KIND_MRD, 16);
      default:  return models[port].send_new(KIND_CPLD, 8, 1'b0);
    endcase
  endfunction

  task automatic ready_pulses();
    // Pulses every 9 to 15 edges. Port 0 has P at 10k and Cpl at 10k + 5 for period 10.
    for (int period = 9; period <= 15; period++) begin
      set_pulses(0, period, 0, 0, 0, period, period / 2);
      set_pulses(1, period, 0, 0, 0, period, period / 2 + 1);
      set_pulses(2, period, 0, period, period / 3, period, 2 * period / 3);
      set_pulses(3, period, 1, period, period - 1, period, period / 2 - 1);
      pulse_case($sformatf("period %0d", period), EVERY_CLASS);
    end

    // long gaps, up to the bound
    set_pulses(0, 200, 0, 0, 0, 200, 100);
    set_pulses(1, 200, 0, 200, 67, 200, 133);
    set_pulses(2, READY_GAP_EDGES, 0, READY_GAP_EDGES, 5, READY_GAP_EDGES, READY_GAP_EDGES / 2);
    set_pulses(3, READY_GAP_EDGES, READY_GAP_EDGES - 1, 0, 0, READY_GAP_EDGES, 0);
    pulse_case("long gaps", EVERY_CLASS);

    // One class pulses every 20 edges while the others are always ready and kept busy with short
    // TLPs, two starts a beat, faster than the output can move them. Posted is left out, because
    // younger NP and Cpl descriptors never pass it, so it cannot starve.
    set_pulses(0, 1, 0, 20, 0, 1, 0);
    set_pulses(1, 1, 0, 20, 13, 1, 0);
    set_pulses(2, 1, 0, 1, 0, 20, 0);
    set_pulses(3, 1, 0, 1, 0, 20, 13);
    pulse_stream = 1'b1;
    pulse_case("one class every 20 edges", '{'{1'b0, 1'b1, 1'b0}, '{1'b0, 1'b1, 1'b0}, '{1'b0, 1'b0, 1'b1},
                                              '{1'b0, 1'b0, 1'b1}});
    pulse_stream = 1'b0;
  endtask

  function automatic void top_up(int port, bit watched [3]);
    while (models[port].send_queue.size() < 16) begin
      if (!watched[CLASS_P]) begin
        void'(models[port].send_new(KIND_MWR, 1));
      end
      if (!watched[CLASS_NP]) begin
        void'(models[port].send_new(KIND_MRD, 1));
      end
      if (!watched[CLASS_CPL]) begin
        void'(models[port].send_new(KIND_CPLD, 1, 1'b0));
      end
    end
  endfunction

  // The watched classes get their descriptors together, non-posted and completions ahead of
  // posted, so that every class is eligible at once. A stream of the other classes starts first.
  task automatic pulse_case(string label, bit watched [PORTS][3]);
    realtime limit [PORTS];
    realtime moved [PORTS][3];
    int due [PORTS][3];
    int sent [PORTS][3];
    int unsigned taken_before [PORTS];
    bit failed [PORTS];
    realtime longest;
    longest = 0.0;
    repeat (pulse_stream ? 10 : 0) begin
      for (int p = 0; p < PORTS; p++) begin
        top_up(p, watched[p]);
      end
      #(10.0);
    end
    for (int p = 0; p < PORTS; p++) begin
      limit[p] = real'(pulse_limit_edges(p)) * 2.0 * core_half;
      for (int c = CLASS_CPL; c >= CLASS_P; c--) begin
        if (watched[p][c] && models[p].ready_mode[c] != READY_OFF) begin
          repeat (PULSE_DESCRIPTORS) begin
            rxbuf_tlp tlp;
            tlp = send_class(p, c);
            pulse_tlps.push_back(tlp);
            pulse_ports.push_back(p);
          end
        end
      end
      for (int c = CLASS_P; c <= CLASS_CPL; c++) begin
        moved[p][c] = $realtime;
        due[p][c] = waiting(p, c);
        sent[p][c] = due[p][c];
      end
      taken_before[p] = models[p].descriptors_taken;
      failed[p] = 1'b0;
    end

    // A class that waits too long fails its port, which is then left alone.
    forever begin
      bit busy;
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = CLASS_P; c <= CLASS_CPL && !failed[p]; c++) begin
          int now_due;
          now_due = waiting(p, c);
          if (now_due < due[p][c]) begin
            moved[p][c] = $realtime;
          end
          due[p][c] = now_due;
          if (now_due > 0 && ($realtime - moved[p][c]) / limit[p] > longest) begin
            longest = ($realtime - moved[p][c]) / limit[p];
          end
          if (now_due > 0 && $realtime - moved[p][c] > limit[p]) begin
            fail_rule($sformatf("port %0d, %s: a %s descriptor not taken in %0.0f ns (%0d edges), %0d of %0d %s still due, %0d descriptors of the port taken meanwhile, with ready pulses%s; a class whose ready bit is 1 at least once in every %0d edges must have each descriptor taken, its wait doubling at each give-way (interface specification, Descriptor output)",
                                p, label, class_name(c), limit[p], pulse_limit_edges(p), now_due, sent[p][c],
                                class_name(c), models[p].descriptors_taken - taken_before[p], pulse_view(p),
                                READY_GAP_EDGES));
            failed[p] = 1'b1;
          end
          busy |= now_due > 0 && !failed[p];
        end
        if (pulse_stream) begin
          top_up(p, watched[p]);
        end
      end
      if (!busy) begin
        break;
      end
      #(10.0);
    end
    note($sformatf("ready pulses, %s: longest wait of a class %0.0f%% of its limit", label, 100.0 * longest));

    for (int p = 0; p < PORTS; p++) begin
      models[p].ready_mode = '{READY_ON, READY_ON, READY_ON};
    end
    pulse_tlps.delete();
    pulse_ports.delete();
    drain(10000.0);
  endtask

  // Everything of the other classes arrives while one class is held, then the class is let go.
  task automatic stall_phase(int tlp_class);
    realtime give_up;
    give_up = $realtime + 10000.0;
    forever begin
      bit done;
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        int held;
        held = models[p].oldest(tlp_class);
        done &= held >= 0 && !models[p].younger_due(tlp_class, held) && !models[p].others_queued(tlp_class);
      end
      if (done) begin
        break;
      end
      if ($realtime > give_up) begin
        fail($sformatf("%s stalled: other classes did not pass it", class_name(tlp_class)));
        break;
      end
      #(20.0);
    end
    #(200.0);
    for (int p = 0; p < PORTS; p++) begin
      if (models[p].oldest(tlp_class) < 0) begin
        fail($sformatf("port %0d: the stalled %s descriptor was taken", p, class_name(tlp_class)));
      end
      stall_taken[p] = models[p].descriptors_taken;
      models[p].ready_mode[tlp_class] = READY_ON;
    end
    drain(10000.0);
    for (int p = 0; p < PORTS; p++) begin
      stall_taken[p] = models[p].descriptors_taken;
    end
  endtask

  task automatic test_free_reads();
    for (int p = 0; p < PORTS; p++) begin
      repeat (10) begin
        void'(models[p].send_new(KIND_MWR, 1 + models[p].random(64)));
      end
    end
    drain(10000.0);

    // Stale data comes back from blocks freed above, and nothing is released.
    for (int p = 0; p < PORTS; p++) begin
      models[p].stale_reads_known = 1'b1;
    end
    for (int round = 0; round < 24; round++) begin
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        int block;
        block = -1;
        for (int b = 0; b < BLOCKS; b++) begin
          int candidate;
          candidate = (b + 37 * round + 101 * p) % BLOCKS;
          if (models[p].block_dwords[candidate] > 0 && !models[p].block_used[candidate]) begin
            block = candidate;
            break;
          end
        end
        if (block < 0) begin
          block = (round * 13) % BLOCKS;
        end
        models[p].pokes.push_back((1 << 11) | ((round % 2) << 10) | block);
      end
      repeat (round % 3 + 1) begin
        @(negedge core_clk);
      end
    end
    #(100.0);

    // every block written so far, so that a write to a free row shows up
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (models[p].block_dwords[b] > 0 && !models[p].block_used[b]) begin
          models[p].pokes.push_back((1 << 11) | b);
        end
      end
    end
    drain(10000.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].stale_reads_known = 1'b0;
      add_mix(p, 40);
    end
    drain(10000.0);

    // No TLP was dropped, so the sweep at the end can check stale data too.
    for (int p = 0; p < PORTS; p++) begin
      models[p].stale_reads_known = 1'b1;
    end
    final_checks();
  endtask

  // Edges are counted after a pin change at a falling edge: the logic is reset from edge 3 after
  // the pin falls, and edge 5 after it rises is the first cycle out of reset.
  function automatic void note_traffic(string event_name);
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("%s: port %0d has %0d beats accepted, %0d refused, %0d TLPs to send, %0d descriptors due",
                     event_name, p, beats_accepted[p], beats_refused[p], models[p].send_queue.size(),
                     models[p].outstanding()));
    end
  endfunction

  // With burst_cycles set, the pin falls that many link cycles into the next dense burst of port 0.
  task automatic reset_core_in_traffic(int burst_cycles = -1);
    note_traffic("core reset");
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b1;
    end
    #(20.0);
    if (burst_cycles >= 0) begin
      wait_burst_start(0);
      repeat (burst_cycles) begin
        @(negedge pclk[0]);
      end
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (2) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      models[p].core_reset();
      xbar_flush[p] = 1'b1;
    end
    #(40.0);

    // a read at edge 4 is ignored, the one at edge 5 is served
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) begin
      @(negedge core_clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      models[p].pokes.push_back((1 << 10) | (17 * p + 3));
      models[p].pokes.push_back((3 << 10) | (17 * p + 4));
    end
    repeat (2) begin
      @(negedge core_clk);
    end
    core_in_reset = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      expect_status_bit(p, ST_FREE_READ, "a read of a free block after a core reset");
    end
    wait_partners(2000.0);
    #(100.0);
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b0;
    end
  endtask

  // With burst_cycles set, the pin falls that many link cycles into the port's next dense burst.
  task automatic reset_link_in_traffic(int port, bit hold_posted, int burst_cycles = -1);
    note_traffic($sformatf("link reset %0d", port));
    if (hold_posted) begin
      models[port].ready_mode[CLASS_P] = READY_OFF;
      #(300.0);
    end
    unsure[port] = 1'b1;
    #(20.0);
    if (burst_cycles >= 0) begin
      wait_burst_start(port);
      repeat (burst_cycles) begin
        @(negedge pclk[port]);
      end
    end
    @(negedge pclk[port]);
    pclk_rst_n[port] = 1'b0;
    #(60.0);

    // a beat at edge 5, refused while fc_ready is still low
    @(negedge pclk[port]);
    pclk_rst_n[port] = 1'b1;
    repeat (3) begin
      @(negedge pclk[port]);
    end
    poke_beat[port] = 1'b1;
    models[port].status_expect |= 1 << ST_BEAT_DROP;
    expect_status_bit(port, ST_BEAT_DROP, "a beat refused after a link reset");
    if (hold_posted) begin
      #(300.0);
      models[port].ready_mode[CLASS_P] = READY_ON;
    end
    wait_partner(port, 3000.0);
    #(50.0);
    unsure[port] = 1'b0;
  endtask

  // A write with its access phase at edge 4 must wait or be refused, and a read right after it is served.
  task automatic reset_apb_in_traffic();
    logic [31:0] data;
    logic error;
    bit irq_written;
    note_traffic("apb reset");
    apb_write(port_reg(0, REG_IRQ_EN), 32'h1FF);
    apb_write(port_reg(1, REG_ADV_PH), 12);
    apb_write(port_reg(2, REG_ADV_CPLD), 400);
    unsure[3] = 1'b1;
    apb_write(port_reg(3, REG_CTRL), 0);
    #(50.0);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    #(60.0);

    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (2) begin
      @(negedge apb_clk);
    end
    apb_transfer_in_reset(1'b1, port_reg(1, REG_IRQ_EN), 32'h1FF,
                          "write of IRQ_EN with its access phase at edge 4 after apb_rst_n rose", irq_written, data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #(APB_HALF - 1.0);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("APB read of ID right after the reset gave %h, pslverr %b", data, error));
    end

    // Traffic goes on, so only nullified TLPs can set a bit again.
    for (int p = 0; p < PORTS; p++) begin
      models[p].status_expect = 0;
      models[p].status_maybe = 1 << ST_NULLIFIED;
    end
    models[3].status_maybe |= (1 << ST_BEAT_DROP) | (1 << ST_FRAMING);
    apb_expect(port_reg(0, REG_IRQ_EN), 0);
    apb_expect(port_reg(1, REG_IRQ_EN), irq_written ? 32'h1FF : 32'h0);
    apb_write(port_reg(1, REG_IRQ_EN), 0);
    apb_expect(port_reg(1, REG_ADV_PH), DEFAULT_HDR[CLASS_P]);
    apb_expect(port_reg(2, REG_ADV_CPLD), DEFAULT_DATA[CLASS_CPL]);
    for (int p = 0; p < PORTS; p++) begin
      apb_expect(port_reg(p, REG_STATUS), 32'h0, 32'h1EF);
      apb_expect(port_reg(p, REG_CTRL), 1);
    end
    wait_partner(3, 3000.0);
    #(50.0);
    unsure[3] = 1'b0;
  endtask

  // CORE RESET AS A LINK RESET ENDS
  // The core reset pin falls two core cycles after the link reset pins rise, so the core side
  // still sees the link reset when its own reset begins while the link side has already left it.
  // This runs first after power-on, so that the framing error and the refused beat before it leave
  // an odd count of each event behind. No beat is offered around the two resets, so no STATUS bit
  // may be set again.
  task automatic reset_core_after_link();
    logic [31:0] status;
    int unsigned offered [PORTS];

    // one framing error and one refused beat a port
    for (int p = 0; p < PORTS; p++) begin
      poke_frame[p] = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_status_bit(p, ST_FRAMING, "a stray end");
      apb_write(port_reg(p, REG_CTRL), 0);
    end
    #(200.0);
    for (int p = 0; p < PORTS; p++) begin
      poke_beat[p] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_status_bit(p, ST_BEAT_DROP, "a beat refused with CTRL enable 0");
      apb_write(port_reg(p, REG_STATUS), (1 << ST_FRAMING) | (1 << ST_BEAT_DROP));
      apb_expect(port_reg(p, REG_STATUS), 32'h0, 32'h1FF);
      models[p].status_expect = 0;
      apb_write(port_reg(p, REG_CTRL), 1);
    end
    wait_partners(3000.0);
    #(100.0);

    // both resets, with the link idle
    for (int p = 0; p < PORTS; p++) begin
      offered[p] = beats_accepted[p] + beats_refused[p];
      unsure[p] = 1'b1;
    end
    @(negedge core_clk);
    pclk_rst_n = '0;
    #(60.0);
    @(negedge core_clk);
    pclk_rst_n = '1;
    repeat (2) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (2) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      models[p].core_reset();
      xbar_flush[p] = 1'b1;
    end
    #(40.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) begin
      @(negedge core_clk);
    end
    core_in_reset = 1'b0;
    wait_partners(3000.0);
    repeat (8) begin
      @(posedge apb_clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (beats_accepted[p] + beats_refused[p] != offered[p]) begin
        fail($sformatf("port %0d: a beat was offered around the core reset that ended a link reset", p));
      end
      apb_read(port_reg(p, REG_STATUS), status);
      if (status[ST_WRITE_LOST:0] !== '0) begin
        fail($sformatf("port %0d: STATUS %h after a core reset that met the end of a link reset, with no beat offered",
                       p, status[ST_WRITE_LOST:0]));
      end
      unsure[p] = 1'b0;
    end
  endtask

  // Queues are topped up while traffic_on is set, so every reset meets traffic.
  always #(20.0) begin
    if (traffic_on) begin
      for (int p = 0; p < PORTS; p++) begin
        if (models[p].send_queue.size() < 30) begin
          if (traffic_dense) begin
            void'(add_dense_burst(p, models[p].random(4)));
          end else begin
            add_mix(p, 30, 5);
          end
        end
      end
    end
  end

  // DENSE BURSTS UNDER RESETS
  // The core reset falls twenty link cycles into a burst of port 0, while blocks are carried in the
  // aligner and records wait for them in the descriptor queues. The link reset of each port falls
  // a few link cycles into one of its own bursts.
  task automatic resets_in_dense_bursts();
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b1;
    end
    traffic_dense = 1'b1;
    traffic_on = 1'b1;
    reset_core_in_traffic(20);
    for (int p = 0; p < PORTS; p++) begin
      reset_link_in_traffic(p, 1'b0, 3 + 3 * p);
    end
    note_traffic("end of dense bursts");
    traffic_on = 1'b0;
    traffic_dense = 1'b0;
    stop_traffic();
    drain(10000.0);
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b0;
    end
  endtask

  task automatic test_resets();
    reset_core_after_link();
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b0;
    end
    traffic_on = 1'b1;
    #(300.0);
    reset_core_in_traffic();
    for (int p = 0; p < PORTS; p++) begin
      #(200.0);
      reset_link_in_traffic(p, p % 2 == 0);
    end
    #(200.0);
    reset_apb_in_traffic();
    #(200.0);
    note_traffic("end of traffic");
    traffic_on = 1'b0;
    stop_traffic();
    drain(10000.0);
    resets_in_dense_bursts();
    rebase_held();
    rebase_minimum();
    final_checks();
    reset_overlaps();
    events_before_link_reset();
    rebase_half_range();
    final_checks();
  endtask

  // REBASE AT HALF THE COUNTER RANGE
  // Traffic leaves both counters of a class exactly half their range from the value that the
  // rebase gives: 128 header credits and 2048 data units past the advertisement, with nothing held.
  // Each class meets each kind of rebase: a link reset, CTRL.enable at 0 and 1, and a core reset.
  // fc_ready must rise again, on the advertisement.
  task automatic rebase_half_range();
    int link_classes [PORTS];
    int enable_classes [PORTS];
    int core_classes [PORTS];
    link_classes = '{CLASS_CPL, CLASS_P, CLASS_NP, -1};
    enable_classes = '{CLASS_NP, CLASS_CPL, -1, CLASS_P};
    core_classes = '{CLASS_P, CLASS_NP, CLASS_CPL, CLASS_CPL};
    half_range_round("link reset", link_classes);
    half_range_round("CTRL.enable written 0 and 1", enable_classes);
    half_range_round("core reset", core_classes);
  endtask

  // 512 TLPs of 64 data dwords and 128 without data, so that header and data counters both sit at
  // half their range.
  function automatic void add_half_range(int port, int tlp_class);
    rxbuf_ref model;
    model = models[port];
    for (int i = 0; i < 640; i++) begin
      bit with_data;
      with_data = i % 5 != 4;
      case (tlp_class)
        CLASS_P:  void'(model.send_new(with_data ? KIND_MWR : KIND_MSG, with_data ? 64 : 1));
        CLASS_NP: void'(model.send_new(with_data ? KIND_FETCHADD : KIND_MRD, with_data ? 64 : 16));
        default:  void'(model.send_new(with_data ? KIND_CPLD : KIND_CPL, with_data ? 64 : 1, 1'b0));
      endcase
    end
  endfunction

  task automatic half_range_round(string cut, int classes [PORTS]);
    int unsigned epochs [PORTS];
    realtime give_up;

    // counters half their range away, everything released
    for (int p = 0; p < PORTS; p++) begin
      models[p].strict_order = 1'b0;
      if (classes[p] >= 0) begin
        add_half_range(p, classes[p]);
      end
    end
    drain(20000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (classes[p] >= 0) begin
        check_half_range(p, classes[p]);
      end
      epochs[p] = models[p].epoch;
      unsure[p] = 1'b1;
    end

    // the rebase
    if (cut == "core reset") begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      repeat (2) begin
        @(posedge core_clk);
      end
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        models[p].core_reset();
        xbar_flush[p] = 1'b1;
      end
      #(20.0);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (5) begin
        @(negedge core_clk);
      end
      core_in_reset = 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (classes[p] >= 0 && cut == "link reset") begin
          @(negedge pclk[p]);
          pclk_rst_n[p] = 1'b0;
          repeat (8) begin
            @(negedge pclk[p]);
          end
          pclk_rst_n[p] = 1'b1;
        end else if (classes[p] >= 0) begin
          apb_write(port_reg(p, REG_CTRL), 0);
        end
      end
      #(100.0);
      for (int p = 0; p < PORTS; p++) begin
        if (classes[p] >= 0 && cut != "link reset") begin
          apb_write(port_reg(p, REG_CTRL), 1);
        end
      end
    end

    // fc_ready up again on the advertisement, which the model checks when the partner sees it. A
    // rebase may step a data counter one code a core cycle, about 2 us for 2048 codes.
    give_up = $realtime + 6000.0;
    for (int p = 0; p < PORTS; p++) begin
      if (classes[p] < 0 && cut != "core reset") begin
        continue;
      end
      while ((!models[p].partner_up || models[p].epoch == epochs[p]) && $realtime < give_up) begin
        #(10.0);
      end
      if (!models[p].partner_up || models[p].epoch == epochs[p]) begin
        fail_rule($sformatf("port %0d: fc_ready not back 6 us after a %s with the %s counters half their range from the rebased values; the rebase must end and raise fc_ready (interface specification, Resets)",
                       p, cut, (classes[p] >= 0) ? class_name(classes[p]) : "no"));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b0;
      models[p].status_maybe |= 1 << ST_BEAT_DROP;
    end
  endtask

  // The partner's view must be exactly half the range past the advertisement before the cut.
  task automatic check_half_range(int port, int tlp_class);
    int header_distance;
    int data_distance;
    header_distance = modulo(fc_header_seen[port][tlp_class] - models[port].adv_header[tlp_class], 256);
    data_distance = modulo(fc_data_seen[port][tlp_class] - models[port].adv_data[tlp_class], 4096);
    if (header_distance != 128 || data_distance != 2048) begin
      fail($sformatf("port %0d: %s counters %0d and %0d past the advertisement, not half their range", port,
                     class_name(tlp_class), header_distance, data_distance));
    end
  endtask

  // Ports 0 and 1 rebase through CTRL.enable, ports 2 and 3 through a link reset.
  task automatic cut_link(int port);
    if (port < 2) begin
      apb_write(port_reg(port, REG_CTRL), 0);
      #(200.0);
      apb_write(port_reg(port, REG_CTRL), 1);
    end else begin
      @(negedge pclk[port]);
      pclk_rst_n[port] = 1'b0;
      repeat (10) begin
        @(negedge pclk[port]);
      end
      pclk_rst_n[port] = 1'b1;
    end
  endtask

  // REBASE WITH THE CROSSBAR HELD
  // Nothing is released, so fc_ready must rise on exactly the advertisement minus what is held,
  // and the counters must not move. A nullified malformed write must not move them either.
  task automatic rebase_held();
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      model = models[p];
      model.ready_mode = '{READY_OFF, READY_OFF, READY_OFF};
      void'(model.send_new(KIND_MWR, 5 + p, 1'b0));
      void'(model.send_new(KIND_MWR, 33));
      void'(model.send_new(KIND_MWR, 64, 1'b1, 1'b1));
      void'(model.send_new(KIND_MSG, 1));
      void'(model.send_new(KIND_MRD, 512));
      void'(model.send_new(KIND_CFGWR, 1, 1'b0));
      void'(model.send_new(KIND_FETCHADD, 2));
      void'(model.send_new(KIND_CPLD, 7, 1'b0));
      void'(model.send_new(KIND_CPLD, 21 + p, 1'b0, 1'b1));
      void'(model.send_new(KIND_CPL, 1, 1'b0));
    end
    #(400.0);
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_tlp tlp;
      models[p].credit_frozen = 1'b1;
      tlp = models[p].send_new(KIND_MWR, 128, 1'b1);
      tlp.end_bad = 1'b1;
    end
    #(300.0);
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b1;
      cut_link(p);
    end
    wait_partners(3000.0);
    #(200.0);
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b0;
      models[p].credit_frozen = 1'b0;
      models[p].ready_mode = '{READY_ON, READY_ON, READY_ON};
      models[p].status_maybe |= 1 << ST_BEAT_DROP;
    end
    drain(10000.0);
  endtask

  // REBASE WAITS FOR THE MINIMUM
  // Every header is held, which also fills all 32 queue entries, so fc_ready stays low until the
  // crossbar takes them. A non-posted read over credit and nullified must leave the counters alone.
  task automatic rebase_minimum();
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_ref model;
      model = models[p];
      model.ready_mode = '{READY_OFF, READY_OFF, READY_OFF};
      repeat (model.adv_header[CLASS_P]) begin
        void'(model.send_new(KIND_MWR, 17 + model.random(32)));
      end
      repeat (model.adv_header[CLASS_NP]) begin
        void'(model.send_new(KIND_MRD, 16));
      end
      repeat (model.adv_header[CLASS_CPL]) begin
        void'(model.send_new(KIND_CPLD, 17 + model.random(32), 1'b0));
      end
    end
    #(500.0);
    for (int p = 0; p < PORTS; p++) begin
      rxbuf_tlp tlp;
      models[p].credit_frozen = 1'b1;
      tlp = models[p].make(KIND_MRD, 4);
      tlp.forced = 1'b1;
      tlp.end_bad = 1'b1;
      models[p].send(tlp);
    end
    #(300.0);
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b1;
      cut_link(p);
    end
    #(1000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (fc_ready_seen[p]) begin
        fail($sformatf("port %0d: fc_ready rose with every header held", p));
      end
      models[p].credit_frozen = 1'b0;
      models[p].ready_mode = '{READY_ON, READY_ON, READY_ON};
    end
    wait_partners(3000.0);
    #(100.0);
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b0;
      models[p].status_maybe |= 1 << ST_BEAT_DROP;
    end
  endtask

  // OVERLAPPING RESETS
  // Short link and core resets that overlap or end a cycle or two apart, with the link idle. Each must
  // leave every port as a plain reset does: fc_ready back on the default advertisement, no STATUS bit.
  task automatic reset_overlaps();
    realtime cycle;
    cycle = 2.0 * core_half;

    // traffic first, then idle
    for (int p = 0; p < PORTS; p++) begin
      add_mix(p, 20);
    end
    drain(10000.0);

    // core pulses while the link resets are held
    overlap_case("a core pulse of 0.2 ns in a link reset", 0.0, 24 * cycle, 12 * cycle, 12 * cycle + 0.2);
    overlap_case("a core pulse of 3 ns in a link reset", 0.0, 24 * cycle, 12 * cycle, 12 * cycle + 3.0);
    overlap_case("a core pulse of one cycle in a link reset", 0.0, 24 * cycle, 12 * cycle, 13 * cycle);
    overlap_case("a core pulse of two cycles in a link reset", 0.0, 24 * cycle, 12 * cycle, 14 * cycle);
    overlap_case("a core pulse of four cycles in a link reset", 0.0, 24 * cycle, 12 * cycle, 16 * cycle);
    overlap_case("a core pulse of 3 ns one cycle after the link resets fall", 0.0, 24 * cycle, cycle, cycle + 3.0);
    overlap_case("a core pulse of two cycles ending one cycle before the link resets rise", 0.0, 24 * cycle,
                 21 * cycle, 23 * cycle);
    overlap_case("a core pulse of 0.2 ns ending one cycle before the link resets rise", 0.0, 24 * cycle,
                 23 * cycle - 0.2, 23 * cycle);

    // link pulses while the core reset is held
    overlap_case("a link pulse of 3 ns in the middle of a core reset", 16 * cycle, 16 * cycle + 3.0, 0.0, 32 * cycle);
    overlap_case("a link pulse of 3 ns ending four cycles before the core reset rises", 28 * cycle - 3.0, 28 * cycle,
                 0.0, 32 * cycle);
    overlap_case("a link pulse of 3 ns ending two cycles before the core reset rises", 30 * cycle - 3.0, 30 * cycle,
                 0.0, 32 * cycle);
    overlap_case("a link pulse of 3 ns ending one cycle before the core reset rises", 31 * cycle - 3.0, 31 * cycle,
                 0.0, 32 * cycle);
    overlap_case("a link pulse of 3 ns ending half a cycle before the core reset rises", 31.5 * cycle - 3.0,
                 31.5 * cycle, 0.0, 32 * cycle);
    overlap_case("a link pulse of 0.2 ns ending two cycles before the core reset rises", 30 * cycle - 0.2,
                 30 * cycle, 0.0, 32 * cycle);
    overlap_case("a link pulse of 0.2 ns ending one cycle before the core reset rises", 31 * cycle - 0.2,
                 31 * cycle, 0.0, 32 * cycle);

    // releases a cycle or two apart
    overlap_case("link resets released one cycle before the core reset", 0.0, 24 * cycle, 0.0, 25 * cycle);
    overlap_case("link resets released two cycles before the core reset", 0.0, 24 * cycle, 0.0, 26 * cycle);
    overlap_case("link resets released one cycle after the core reset", 0.0, 25 * cycle, 0.0, 24 * cycle);
    overlap_case("link resets released two cycles after the core reset", 0.0, 26 * cycle, 0.0, 24 * cycle);
    overlap_case("a core reset falling one cycle before the link resets rise", 0.0, 24 * cycle, 23 * cycle,
                 48 * cycle);
    overlap_case("a core reset falling two cycles before the link resets rise", 0.0, 24 * cycle, 22 * cycle,
                 48 * cycle);
    overlap_case("a core reset falling one cycle after the link resets rise", 0.0, 24 * cycle, 25 * cycle,
                 48 * cycle);
    overlap_case("a core pulse of two cycles across the rise of the link resets", 0.0, 24 * cycle, 23 * cycle,
                 25 * cycle);

    // normal traffic afterwards
    for (int p = 0; p < PORTS; p++) begin
      add_mix(p, 30);
    end
    final_checks();
  endtask

  // Pin times count from a falling edge of core_clk, so a core pin moved on a whole cycle is well away
  // from a rising edge. The four link reset pins move together.
  task automatic overlap_case(string name, realtime link_fall, realtime link_rise, realtime core_fall,
                              realtime core_rise);
    logic [31:0] status;
    int unsigned offered [PORTS];
    int unsigned epochs [PORTS];

    past_events();

    for (int p = 0; p < PORTS; p++) begin
      offered[p] = beats_accepted[p] + beats_refused[p];
      epochs[p] = models[p].epoch;
      unsure[p] = 1'b1;
    end

    // A pin due at time zero is driven without a delay. After #0 the simulator misses the pin's
    // asynchronous edge, and the synchronizer would only clear at the next clock edge.
    @(negedge core_clk);
    fork
      begin
        if (link_fall > 0.0) begin
          #(link_fall);
        end
        pclk_rst_n = '0;
        #(link_rise - link_fall);
        pclk_rst_n = '1;
      end
      begin
        if (core_fall > 0.0) begin
          #(core_fall);
        end
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        #(core_rise - core_fall);
        core_rst_n = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          models[p].core_reset();
          xbar_flush[p] = 1'b1;
        end
        repeat (5) begin
          @(negedge core_clk);
        end
        core_in_reset = 1'b0;
      end
    join

    // up again, and nothing recorded
    wait_partners_again(epochs, 3000.0);
    repeat (8) begin
      @(posedge apb_clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (beats_accepted[p] + beats_refused[p] != offered[p]) begin
        fail($sformatf("port %0d: a beat was offered around %s", p, name));
      end
      apb_read(port_reg(p, REG_STATUS), status);
      if (status[ST_WRITE_LOST:0] !== '0) begin
        fail($sformatf("port %0d: STATUS %h after %s, with no beat offered", p, status[ST_WRITE_LOST:0], name));
        apb_write(port_reg(p, REG_STATUS), 32'h1FF);
      end
      if (status[ST_LINK_UP] !== 1'b1) begin
        fail($sformatf("port %0d: STATUS link up %b after %s", p, status[ST_LINK_UP], name));
      end
      models[p].status_expect = 0;
      models[p].status_maybe = 0;
      unsure[p] = 1'b0;
    end
  endtask

  // A framing error and a beat refused with CTRL enable 0 on every port, seen in STATUS and cleared.
  // The overlap that follows then meets ports with past events, so that a reset cannot look clean
  // only because nothing happened before it.
  task automatic past_events();
    logic [31:0] status;
    int unsigned epochs [PORTS];
    realtime give_up;
    for (int p = 0; p < PORTS; p++) begin
      epochs[p] = models[p].epoch;
      poke_frame[p] = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_reg(p, REG_CTRL), 0);
    end

    // refused beat
    give_up = $realtime + 500.0;
    for (int p = 0; p < PORTS; p++) begin
      while (fc_ready_seen[p] && $realtime < give_up) begin
        #(1.0);
      end
      if (fc_ready_seen[p]) begin
        fail($sformatf("port %0d: fc_ready high with CTRL enable 0", p));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      poke_beat[p] = 1'b1;
    end
    #(10.0);
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_reg(p, REG_CTRL), 1);
    end

    // both bits seen, then cleared
    repeat (8) begin
      @(posedge apb_clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_read(port_reg(p, REG_STATUS), status);
      if (status[ST_FRAMING] !== 1'b1 || status[ST_BEAT_DROP] !== 1'b1) begin
        fail($sformatf("port %0d: STATUS %h after a stray end and a refused beat", p, status[ST_WRITE_LOST:0]));
      end
      apb_write(port_reg(p, REG_STATUS), (1 << ST_FRAMING) | (1 << ST_BEAT_DROP));
      models[p].status_expect = 0;
      models[p].status_maybe = 0;
    end
    wait_partners_again(epochs, 3000.0);
  endtask

  // The partner sees fc_ready 40 ns late, so partner_up can still hold from before the resets. Every
  // port must initialize its partner once more instead.
  task automatic wait_partners_again(int unsigned epochs [PORTS], realtime limit);
    realtime give_up;
    give_up = $realtime + limit;
    forever begin
      bit all_up;
      all_up = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        all_up &= models[p].partner_up && models[p].epoch != epochs[p];
      end
      if (all_up) begin
        break;
      end
      if ($realtime > give_up) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!models[p].partner_up || models[p].epoch == epochs[p]) begin
            fail($sformatf("port %0d: fc_ready not seen to fall and rise again after %0.0f ns", p, limit));
          end
        end
        break;
      end
      #(10.0);
    end
  endtask

  // EVENTS BEFORE A LINK RESET
  // The link side still runs normally at edges 1 and 2 after its reset pin falls, so an event there
  // must reach STATUS even though the reset follows at once. A stray end needs fc_ready at 1, and a
  // beat at edge 2 may already be refused, so the stray end is taken at edge 1 only.
  task automatic events_before_link_reset();
    late_event_round(1'b0, 1);
    late_event_round(1'b0, 2);
    late_event_round(1'b1, 1);
  endtask

  // Each port in turn meets its link reset with the event at the given edge, then all come up again.
  task automatic late_event_round(bit stray_end, int edge_number);
    logic [31:0] status;
    int unsigned epochs [PORTS];
    int unsigned both_bits;
    int status_bit;
    int other_bit;
    string event_name;
    realtime give_up;

    both_bits = (1 << ST_FRAMING) | (1 << ST_BEAT_DROP);
    if (stray_end) begin
      status_bit = ST_FRAMING;
      other_bit = ST_BEAT_DROP;
      event_name = "a stray end";
    end else begin
      status_bit = ST_BEAT_DROP;
      other_bit = ST_FRAMING;
      event_name = "a dropped beat";
    end
    event_name = $sformatf("%s at edge %0d after the link reset pin fell", event_name, edge_number);
    for (int p = 0; p < PORTS; p++) begin
      epochs[p] = models[p].epoch;
    end

    for (int p = 0; p < PORTS; p++) begin
      // fc_ready and STATUS first
      if (!stray_end) begin
        apb_write(port_reg(p, REG_CTRL), 0);
      end
      apb_write(port_reg(p, REG_STATUS), both_bits);
      models[p].status_expect &= ~both_bits;
      models[p].status_maybe &= ~both_bits;
      give_up = $realtime + 500.0;
      @(negedge pclk[p]);
      while (fc_ready[p] !== stray_end && $realtime < give_up) begin
        @(negedge pclk[p]);
      end

      // The pin falls at a falling edge of pclk, half a cycle from the rising edges either side. The
      // link model puts the beat on the bus at the first rising edge after the request.
      if (stray_end) begin
        poke_frame[p] = 1;
      end else begin
        poke_beat[p] = 1'b1;
      end
      if (edge_number == 1) begin
        @(negedge pclk[p]);
      end
      pclk_rst_n[p] = 1'b0;
      repeat (edge_number - 1) begin
        @(negedge pclk[p]);
      end
      if (rx_valid[p] !== 1'b1 || fc_ready[p] !== stray_end) begin
        fail($sformatf("port %0d: rx_valid %b and fc_ready %b at edge %0d after the link reset pin fell", p,
                       rx_valid[p], fc_ready[p], edge_number));
      end

      // link reset of ten cycles
      repeat (10) begin
        @(negedge pclk[p]);
      end
      pclk_rst_n[p] = 1'b1;
      if (!stray_end) begin
        apb_write(port_reg(p, REG_CTRL), 1);
      end
    end

    // up again and checked
    wait_partners_again(epochs, 3000.0);
    repeat (8) begin
      @(posedge apb_clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_read(port_reg(p, REG_STATUS), status);
      if (status[status_bit] !== 1'b1) begin
        fail($sformatf("port %0d: STATUS bit %0d clear after %s", p, status_bit, event_name));
      end
      if (status[other_bit] !== 1'b0) begin
        fail($sformatf("port %0d: STATUS bit %0d set after %s alone", p, other_bit, event_name));
      end
      apb_write(port_reg(p, REG_STATUS), both_bits);
      models[p].status_expect &= ~both_bits;
      models[p].status_maybe &= ~both_bits;
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    int header [3];
    int data_units [3];

    // reset values and the map
    apb_expect(REG_ID, ID_VALUE);
    for (int p = 0; p < PORTS; p++) begin
      apb_expect(port_reg(p, REG_CTRL), 1);
      apb_expect(port_reg(p, REG_ADV_PH), DEFAULT_HDR[CLASS_P]);
      apb_expect(port_reg(p, REG_ADV_PD), DEFAULT_DATA[CLASS_P]);
      apb_expect(port_reg(p, REG_ADV_NPH), DEFAULT_HDR[CLASS_NP]);
      apb_expect(port_reg(p, REG_ADV_NPD), DEFAULT_DATA[CLASS_NP]);
      apb_expect(port_reg(p, REG_ADV_CPLH), DEFAULT_HDR[CLASS_CPL]);
      apb_expect(port_reg(p, REG_ADV_CPLD), DEFAULT_DATA[CLASS_CPL]);
      apb_expect(port_reg(p, REG_LOAD), 0);
      apb_expect(port_reg(p, REG_STATUS), 32'h1 << ST_LINK_UP);
      apb_expect(port_reg(p, REG_IRQ_EN), 0);
      apb_expect(port_reg(p, 12'h028), 0, 32'hFFFFFFFF, 1'b1);
      apb_expect(port_reg(p, 12'h03C), 0, 32'hFFFFFFFF, 1'b1);
    end
    apb_expect(12'h104, 0, 32'hFFFFFFFF, 1'b1);
    apb_expect(12'hFFC, 0, 32'hFFFFFFFF, 1'b1);
    apb_write(12'h104, 32'h1234, 1'b1);
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_expect(REG_ID, ID_VALUE);

    // read and write
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_reg(p, REG_ADV_PH), 32'hFFFFFF00 | (p + 3));
      apb_expect(port_reg(p, REG_ADV_PH), p + 3);
      apb_write(port_reg(p, REG_ADV_PD), 32'hFFFFF000 | (100 + p));
      apb_expect(port_reg(p, REG_ADV_PD), 100 + p);
      apb_write(port_reg(p, REG_IRQ_EN), 32'hFFFF_FE00 | (8'hA5 ^ p));
      apb_expect(port_reg(p, REG_IRQ_EN), 8'hA5 ^ p);
      apb_write(port_reg(p, REG_IRQ_EN) | 12'h3, 32'h0000_0100);
      apb_expect(port_reg(p, REG_IRQ_EN) | 12'h2, 32'h100);
      apb_write(port_reg(p, REG_CTRL), 32'hFFFF_FFFF);
      apb_expect(port_reg(p, REG_CTRL), 1);
      apb_write(port_reg(p, REG_LOAD), 0);
      apb_expect(port_reg(p, REG_LOAD), 0);
      apb_write(port_reg(p, REG_STATUS), 32'hFFFF_0000);
      apb_expect(port_reg(p, REG_STATUS), 32'h1 << ST_LINK_UP);
      apb_write(port_reg(p, REG_IRQ_EN), 0);
    end

    // load refusals
    for (int p = 0; p < PORTS; p++) begin
      load_refused(p, '{0, 8, 8}, DEFAULT_DATA);
      load_refused(p, '{16, 0, 8}, DEFAULT_DATA);
      load_refused(p, '{16, 8, 0}, DEFAULT_DATA);
      load_refused(p, DEFAULT_HDR, '{4, 40, 480});
      load_refused(p, DEFAULT_HDR, '{480, 1, 480});
      load_refused(p, DEFAULT_HDR, '{480, 40, 4});
      load_refused(p, '{17, 8, 8}, '{100, 40, 100});
      load_refused(p, DEFAULT_HDR, '{481, 40, 480});
      load_refused(p, '{1, 1, 1}, '{1000, 16, 6});
    end

    // A load at the limits, taken at the next rebase: traffic then runs on it.
    header = '{20, 6, 6};
    data_units = '{300, 20, 680};
    load_advertisement(0, header, data_units);
    header = '{4, 1, 1};
    data_units = '{5, 2, 5};
    load_advertisement(1, header, data_units);
    for (int p = 0; p < 2; p++) begin
      rebase_port(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      add_mix(p, 40, 10);
    end
    drain(10000.0);

    // STATUS, W1C and the interrupt
    for (int p = 0; p < PORTS; p++) begin
      apb_read(port_reg(p, REG_STATUS), data);
      models[p].check_status(data);
      if (apb_irq !== 1'b0) begin
        fail("apb_irq high with IRQ_EN zero");
      end
    end
    apb_write(port_reg(2, REG_IRQ_EN), 1 << ST_NULLIFIED);
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== models[2].status_expect[ST_NULLIFIED]) begin
      fail($sformatf("apb_irq %b with nullified status enabled", apb_irq));
    end
    apb_write(port_reg(2, REG_STATUS), 1 << ST_NULLIFIED);
    models[2].status_expect &= ~(1 << ST_NULLIFIED);
    models[2].status_maybe &= ~(1 << ST_NULLIFIED);
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq still high after the status bit was cleared");
    end
    apb_read(port_reg(2, REG_STATUS), data);
    if (data[ST_NULLIFIED] !== 1'b0) begin
      fail("STATUS nullified not cleared by W1C");
    end

    // a new event raises the interrupt again
    begin
      rxbuf_tlp tlp;
      tlp = models[2].send_new(KIND_MWR, 4);
      tlp.end_bad = 1'b1;
    end
    #(300.0);
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low after a nullified TLP with its enable set");
    end
    apb_write(port_reg(2, REG_STATUS), 32'hFF);
    models[2].status_expect = 0;
    apb_write(port_reg(2, REG_IRQ_EN), 0);

    // disable: link up falls, and a second disable cuts the rebase short
    unsure[3] = 1'b1;
    apb_write(port_reg(3, REG_CTRL), 0);
    #(200.0);
    apb_expect(port_reg(3, REG_STATUS), 0, 32'h1 << ST_LINK_UP);
    apb_write(port_reg(3, REG_CTRL), 1);
    apb_write(port_reg(3, REG_CTRL), 0);
    #(200.0);
    apb_write(port_reg(3, REG_CTRL), 1);
    wait_partner(3, 3000.0);
    unsure[3] = 1'b0;
    #(100.0);

    // A load stays pending while the core side is in reset: a second load and ADV writes are refused.
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b1;
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (2) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      models[p].core_reset();
      xbar_flush[p] = 1'b1;
    end
    header = '{12, 8, 8};
    data_units = '{400, 40, 480};
    write_advertisement(0, header, data_units);
    apb_write(port_reg(0, REG_LOAD), 1);
    apb_expect(port_reg(0, REG_LOAD), 1);
    apb_write(port_reg(0, REG_LOAD), 1, 1'b1);
    apb_write(port_reg(0, REG_ADV_PH), 9, 1'b1);
    apb_expect(port_reg(0, REG_ADV_PH), header[CLASS_P]);
    apb_expect(port_reg(0, REG_LOAD), 1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) begin
      @(negedge core_clk);
    end
    core_in_reset = 1'b0;
    repeat (20) begin
      apb_read(port_reg(0, REG_LOAD), data);
      if (data[0] == 1'b0) begin
        break;
      end
    end
    if (data[0] != 1'b0) begin
      fail("port 0: LOAD still pending after the core reset");
    end

    // The load may take effect at the rebase after the reset or at the next one.
    models[0].check_init = 1'b0;
    models[0].load_header = header;
    models[0].load_data = data_units;
    wait_partners(3000.0);
    #(100.0);
    for (int p = 0; p < PORTS; p++) begin
      unsure[p] = 1'b0;
    end
    rebase_port(0);
    for (int p = 0; p < PORTS; p++) begin
      add_mix(p, 20);
    end
    final_checks();
    apb_core_overlaps();
    apb_transfers_in_reset();
    final_checks();
  endtask

  // APB AND CORE RESETS THAT MEET
  // Every port has one past read of a free block, so the event toggles of STATUS bit 7 stand odd.
  // After both resets STATUS must read 0, LOAD must read 0, and no load may reach the core side.
  // In the first case the ADV registers are written, without LOAD, while the core reset is still
  // held, so that a load taken unasked shows in the counters at the next rebase.
  task automatic apb_core_overlaps();
    apb_core_overlap("an apb reset of 100 ns with a core reset of 300 ns falling 16.8 ns after it", 100.0, 116.8,
                     416.8, 1'b1);
    apb_core_overlap("an apb pulse of 12 ns falling 55 ns before the end of a 30 ns core reset", 12.0, 25.0, 55.0,
                     1'b0);
  endtask

  task automatic apb_core_overlap(string name, realtime apb_rise, realtime core_fall, realtime core_rise,
                                  bit write_adv);
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    int unsigned epochs [PORTS];

    // the event, then a quiet microsecond
    for (int p = 0; p < PORTS; p++) begin
      models[p].pokes.push_back((1 << 11) | (100 + 7 * p));
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_status_bit(p, ST_FREE_READ, "a read of a free block");
    end
    #(1000.0);
    for (int p = 0; p < PORTS; p++) begin
      epochs[p] = models[p].epoch;
      unsure[p] = 1'b1;
    end

    @(negedge apb_clk);
    fork
      begin
        apb_rst_n = 1'b0;
        #(apb_rise);
        apb_rst_n = 1'b1;
      end
      begin
        #(core_fall);
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        #(core_rise - core_fall);
        core_rst_n = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          models[p].core_reset();
          xbar_flush[p] = 1'b1;
        end
        repeat (5) begin
          @(negedge core_clk);
        end
        core_in_reset = 1'b0;
      end
      begin
        if (write_adv) begin
          #(apb_rise);
          repeat (6) begin
            @(negedge apb_clk);
          end
          for (int p = 0; p < PORTS; p++) begin
            apb_access(1'b1, port_reg(p, REG_ADV_PH), 12, data, error);
            if (error !== 1'b0) begin
              fail_rule($sformatf("port %0d: ADV_PH write refused in %s, so a load is pending that nobody wrote",
                                  p, name));
            end
          end
          if ($realtime > core_rise) begin
            note($sformatf("the ADV writes of %s ended after the core reset", name));
          end
        end
      end
    join

    // both resets over and every link up
    wait_partners_again(epochs, 3000.0);
    repeat (8) begin
      @(posedge apb_clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_read(port_reg(p, REG_STATUS), status);
      if (status[ST_WRITE_LOST:0] !== '0) begin
        fail_rule($sformatf("port %0d: STATUS %h after %s, with no event since the apb reset cleared STATUS; a STATUS bit is set only by its event (interface specification, Resets)",
                       p, status[ST_WRITE_LOST:0], name));
        apb_write(port_reg(p, REG_STATUS), 32'h1FF);
      end
      apb_read(port_reg(p, REG_LOAD), data);
      if (data[0] !== 1'b0) begin
        fail_rule($sformatf("port %0d: LOAD reads %b after %s, with no load written", p, data[0], name));
      end
      models[p].status_expect = 0;
      models[p].status_maybe = 0;
      unsure[p] = 1'b0;
    end

    // A load taken unasked would show at this rebase or at the one after the core reset.
    for (int p = 0; p < PORTS; p++) begin
      rebase_port(p);
      if (models[p].limit_header[CLASS_P] != DEFAULT_HDR[CLASS_P]) begin
        fail_rule($sformatf("port %0d: fc_ph rose on %0d after %s, and no load was written; the core side took a load nobody asked for",
                       p, models[p].limit_header[CLASS_P], name));
      end
      models[p].status_maybe = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      apb_write(port_reg(p, REG_ADV_PH), DEFAULT_HDR[CLASS_P]);
    end
  endtask

  // APB TRANSFERS DURING AN APB RESET
  // Each transfer has its setup phase at edge 3 after the pin falls, and the pin rises ten cycles
  // after it fell. The last has its setup phase at edge 4 and its access phase at edge 5 after the
  // pin rises. Each must wait with apb_pready 0 until it is served, or end with apb_pslverr 1, and a
  // write that ends with OKAY must take effect.
  task automatic apb_transfers_in_reset();
    logic [31:0] data;
    bit served;
    unsure[0] = 1'b1;

    apb_reset_transfer(1'b1, port_reg(0, REG_IRQ_EN), 32'h1FF, 0, "write of 0x1FF to port 0 IRQ_EN", served, data);
    check_served_write(port_reg(0, REG_IRQ_EN), served, 32'h1FF, 32'h0, "write of 0x1FF to port 0 IRQ_EN");
    apb_write(port_reg(0, REG_IRQ_EN), 0);

    apb_reset_transfer(1'b1, port_reg(0, REG_CTRL), 32'h0, 0, "write of 0 to port 0 CTRL", served, data);
    check_served_write(port_reg(0, REG_CTRL), served, 32'h0, 32'h1, "write of 0 to port 0 CTRL");
    apb_write(port_reg(0, REG_CTRL), 1);

    apb_reset_transfer(1'b0, port_reg(0, REG_LOAD), 32'h0, 0, "read of port 0 LOAD", served, data);
    if (served && data !== 32'h0) begin
      fail($sformatf("APB read of port 0 LOAD in an apb reset gave %h with no load written", data));
    end

    apb_reset_transfer(1'b1, port_reg(1, REG_IRQ_EN), 32'h1FF, 4,
                       "write of 0x1FF to port 1 IRQ_EN with its setup phase at edge 4 after the pin rose", served, data);
    check_served_write(port_reg(1, REG_IRQ_EN), served, 32'h1FF, 32'h0,
                       "write of 0x1FF to port 1 IRQ_EN with its setup phase at edge 4 after the pin rose");
    apb_write(port_reg(1, REG_IRQ_EN), 0);

    wait_partner(0, 3000.0);
    #(100.0);
    unsure[0] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      models[p].status_expect = 0;
      models[p].status_maybe = (p == 0) ? 1 << ST_BEAT_DROP : 0;
    end
  endtask

  // A write that ended with OKAY has taken effect, and a refused one has left the reset value.
  task automatic check_served_write(logic [11:0] address, bit served, logic [31:0] written, logic [31:0] reset_value,
                                    string name);
    logic [31:0] data;
    apb_read(address, data);
    if (served && data !== written) begin
      fail_rule($sformatf("APB %s ended with OKAY but had no effect: the register reads %h; a transfer that completes normally must be served (requirements)",
                          name, data));
    end else if (!served && data !== reset_value) begin
      fail($sformatf("APB %s ended with apb_pslverr 1, and the register reads %h", name, data));
    end
  endtask

  // An apb reset of ten cycles with one transfer. after_rise 0 puts the setup phase at edge 3 after
  // the pin falls, otherwise at that edge after the pin rises.
  task automatic apb_reset_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                                    input int after_rise, input string name, output bit served,
                                    output logic [31:0] data);
    @(negedge apb_clk);
    fork
      begin
        apb_rst_n = 1'b0;
        repeat (10) begin
          @(negedge apb_clk);
        end
        apb_rst_n = 1'b1;
      end
      begin
        if (after_rise == 0) begin
          repeat (2) begin
            @(negedge apb_clk);
          end
        end else begin
          repeat (10 + after_rise - 1) begin
            @(negedge apb_clk);
          end
        end
        apb_transfer_in_reset(write, address, value, name, served, data);
      end
    join
    repeat (6) begin
      @(negedge apb_clk);
    end
  endtask

  task automatic load_refused(int port, int header [3], int data [3]);
    write_advertisement(port, header, data);
    apb_write(port_reg(port, REG_LOAD), 1, 1'b1);
    apb_expect(port_reg(port, REG_LOAD), 0);
  endtask

  // RUN

  task automatic finish_run();
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0d TLPs, %0d descriptors, %0d blocks read, %0d lost to resets, %0d beats, %0d refused",
                     p, models[p].tlps_started, models[p].descriptors_taken, models[p].blocks_read,
                     models[p].tlps_lost, beats_accepted[p], beats_refused[p]));
    end
    note($sformatf("%0d errors", errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (test_name == "resets" || test_name == "class_stall") begin
      watchdog_ns = 120000.0;
    end
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    note($sformatf("test %s seed %0d", test_name, seed));
    for (int p = 0; p < PORTS; p++) begin
      models[p] = new(p, seed);
    end

    // power-on reset, all domains together
    #(60.0);
    for (int p = 0; p < PORTS; p++) begin
      if (fc_ready[p] !== 1'b0 || desc_valid[p] !== 1'b0 || rd_data_valid[p] !== 1'b0) begin
        fail($sformatf("port %0d: fc_ready %b, desc_valid %b, rd_data_valid %b at the end of the power-on reset", p,
                       fc_ready[p], desc_valid[p], rd_data_valid[p]));
      end
    end
    if (apb_irq !== 1'b0) begin
      fail($sformatf("apb_irq %b at the end of the power-on reset", apb_irq));
    end
    core_rst_n = 1'b1;
    pclk_rst_n = '1;
    apb_rst_n = 1'b1;
    repeat (8) begin
      @(posedge core_clk);
    end
    core_in_reset = 1'b0;
    wait_partners(3000.0);

    case (test_name)
      "workload":      test_workload();
      "nullify":       test_nullify();
      "overflow":      test_overflow();
      "malformed":     test_malformed();
      "big_reads":     test_big_reads();
      "small_writes":  test_small_writes();
      "three_ends":    test_three_ends();
      "dense_starts":  test_dense_starts();
      "bank_conflict": test_bank_conflict();
      "class_stall":   test_class_stall();
      "resets":        test_resets();
      "free_reads":    test_free_reads();
      "apb":           test_apb();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
