`timescale 1ns / 1ps

module rxbuf_tb_link
  import rxbuf_tb_pkg::*;
  import rxbuf_tb_tlp_pkg::*;
  import rxbuf_ref_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 pclk,
  input  logic                 pclk_rst_n,
  input  logic                 core_rst_n,
  output logic                 rx_valid,
  output logic [511:0]         rx_data,
  output logic [SLOTS-1:0]     rx_sop,
  output logic [4*SLOTS-1:0]   rx_sop_dw,
  output logic [SLOTS:0]       rx_eop,
  output logic [4*SLOTS+3:0]   rx_eop_dw,
  output logic [SLOTS:0]       rx_end_bad,
  input  logic                 fc_ready,
  input  logic [7:0]           fc_ph,
  input  logic [11:0]          fc_pd,
  input  logic [7:0]           fc_nph,
  input  logic [11:0]          fc_npd,
  input  logic [7:0]           fc_cplh,
  input  logic [11:0]          fc_cpld
);

  rxbuf_tlp current = null;
  int current_dword = 0;
  int bus_dwords = 0;                // TLP dwords in the beat on the bus
  rxbuf_tlp on_bus [$];              // TLPs with dwords in the beat on the bus
  rxbuf_tlp ending [$];              // those of them that end there
  logic [60:0] view_line [$];
  logic [60:0] view_last = '0;
  bit view_ready = 1'b0;
  int header_now [3];
  int data_now [3];
  int header_last [3] = '{default: 0};
  int data_last [3] = '{default: 0};
  bit ready_last = 1'b0;
  bit counters_known = 1'b0;
  int reset_cycles = 0;
  int core_reset_cycles = 0;
  bit was_running = 1'b0;

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
    rx_sop = '0;
    rx_sop_dw = '0;
    rx_eop = '0;
    rx_eop_dw = '0;
    rx_end_bad = '0;
  end

  // COUNTER DECODE
  always_comb begin
    header_now[CLASS_P] = gray_to_binary(16'(fc_ph), 8);
    header_now[CLASS_NP] = gray_to_binary(16'(fc_nph), 8);
    header_now[CLASS_CPL] = gray_to_binary(16'(fc_cplh), 8);
    data_now[CLASS_P] = gray_to_binary(16'(fc_pd), 12);
    data_now[CLASS_NP] = gray_to_binary(16'(fc_npd), 12);
    data_now[CLASS_CPL] = gray_to_binary(16'(fc_cpld), 12);
  end

  function automatic bit counters_unknown();
    return $isunknown({fc_ready, fc_ph, fc_pd, fc_nph, fc_npd, fc_cplh, fc_cpld});
  endfunction

  // Exported counters move by at most one code a core cycle, so at most two a link cycle.
  task automatic check_step(string name, int previous, int present, int size);
    int forward;
    forward = modulo(present - previous, size);
    if (ready_last && fc_ready && forward > 2) begin
      fail($sformatf("port %0d: fc %s stepped from %0d to %0d in one link cycle", PORT, name, previous, present));
    end
  endtask

  always @(posedge pclk) begin
    rxbuf_ref model;
    logic [60:0] view;
    int header_view [3];
    int data_view [3];
    int slot_start;
    int slot_end;
    int position;
    bit any;
    logic [511:0] data;
    logic [SLOTS-1:0] sop;
    logic [4*SLOTS-1:0] sop_dw;
    logic [SLOTS:0] eop;
    logic [4*SLOTS+3:0] eop_dw;
    logic [SLOTS:0] end_bad;

    model = models[PORT];

    // RESET RULES
    reset_cycles = pclk_rst_n ? 0 : reset_cycles + 1;
    was_running |= pclk_rst_n === 1'b1 && core_rst_n === 1'b1;
    if (was_running && reset_cycles > 3 && fc_ready !== 1'b0) begin
      fail($sformatf("port %0d: fc_ready %b in link reset", PORT, fc_ready));
    end
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (was_running && core_reset_cycles > 8 && fc_ready !== 1'b0) begin
      fail($sformatf("port %0d: fc_ready %b eight link cycles into a core reset", PORT, fc_ready));
    end

    // COUNTER STEPS
    // Outputs are judged only once both resets have been released, because fc_ready
    // and the credit registers hold their power-up values until the reset reaches them.
    if (was_running && !counters_unknown()) begin
      if (counters_known) begin
        check_step("ph", header_last[CLASS_P], header_now[CLASS_P], 256);
        check_step("nph", header_last[CLASS_NP], header_now[CLASS_NP], 256);
        check_step("cplh", header_last[CLASS_CPL], header_now[CLASS_CPL], 256);
        check_step("pd", data_last[CLASS_P], data_now[CLASS_P], 4096);
        check_step("npd", data_last[CLASS_NP], data_now[CLASS_NP], 4096);
        check_step("cpld", data_last[CLASS_CPL], data_now[CLASS_CPL], 4096);
      end
      counters_known = 1'b1;
      header_last = header_now;
      data_last = data_now;
      ready_last = fc_ready;
      fc_header_seen[PORT] = header_now;
      fc_data_seen[PORT] = data_now;
    end
    fc_ready_seen[PORT] = (fc_ready === 1'b1);

    // BEAT ON THE BUS
    if (rx_valid) begin
      if (fc_ready === 1'b1) begin
        beats_accepted[PORT]++;
        if (measuring) begin
          window_beats[PORT]++;
          window_dwords[PORT] += bus_dwords;
        end
      end else begin
        beats_refused[PORT]++;
      end
      foreach (on_bus[i]) begin
        if (unsure[PORT]) begin
          on_bus[i].maybe = 1'b1;
        end else if (fc_ready !== 1'b1) begin
          on_bus[i].dropped_beat = 1'b1;
        end
      end
    end
    if (measuring) begin
      window_cycles[PORT]++;
    end
    foreach (ending[i]) begin
      model.finish(ending[i]);
    end
    on_bus.delete();
    ending.delete();

    // PARTNER VIEW, 40 NS LATE OR AS SET
    // A longer delay holds the last view until the line has filled again.
    view_line.push_back({was_running && fc_ready === 1'b1, fc_ph, fc_pd, fc_nph, fc_npd, fc_cplh, fc_cpld});
    while (view_line.size() > model.view_delay) begin
      view_last = view_line.pop_front();
    end
    view = view_last;
    header_view[CLASS_P] = gray_to_binary(16'(view[59:52]), 8);
    data_view[CLASS_P] = gray_to_binary(16'(view[51:40]), 12);
    header_view[CLASS_NP] = gray_to_binary(16'(view[39:32]), 8);
    data_view[CLASS_NP] = gray_to_binary(16'(view[31:20]), 12);
    header_view[CLASS_CPL] = gray_to_binary(16'(view[19:12]), 8);
    data_view[CLASS_CPL] = gray_to_binary(16'(view[11:0]), 12);
    if (view[60] === 1'b1 && !view_ready && !$isunknown(view)) begin
      model.partner_init(header_view, data_view);
      view_ready = 1'b1;
    end else if (view[60] !== 1'b1 && view_ready) begin
      view_ready = 1'b0;
      model.link_down();
      if (current != null) begin
        current.maybe = current.maybe | unsure[PORT];
        current.dropped_beat = 1'b1;
        model.finish(current);
        current = null;
      end
    end else if (view_ready) begin
      model.partner_update(header_view, data_view);
    end

    // NEXT BEAT
    data = '0;
    sop = '0;
    sop_dw = '0;
    eop = '0;
    eop_dw = '0;
    end_bad = '0;
    slot_start = 0;
    slot_end = 0;
    position = 0;
    any = 1'b0;
    bus_dwords = 0;
    if (model.idle_percent > 0 && model.random(100) < model.idle_percent) begin
      position = 16;
    end

    // FRAMING
    // A stray end needs the framing state closed, a second start needs it open,
    // and a beat of idle dwords outside every TLP is no error.
    if (poke_frame[PORT] == 1 && current == null && !any) begin
      poke_frame[PORT] = 0;
      eop[0] = 1'b1;
      eop_dw[3:0] = 4'd5;
      data = {16{32'hDEAD0000 | 32'(PORT)}};
      any = 1'b1;
      model.status_expect |= 1 << ST_FRAMING;
      position = 16;
    end else if (poke_frame[PORT] == 3 && current == null && !any) begin
      poke_frame[PORT] = 0;
      data = {16{32'h1D1E0000 | 32'(PORT)}};
      any = 1'b1;
      position = 16;
    end else if (poke_frame[PORT] == 2 && current != null && !any) begin
      rxbuf_tlp probe;
      poke_frame[PORT] = 0;
      current.framing_victim = 1'b1;
      model.finish(current);
      current = null;
      probe = model.make(KIND_MRD, 1, 1'b0);
      probe.framing_victim = 1'b1;
      model.start(probe);
      for (int i = 0; i < 3; i++) begin
        data[32 * i +: 32] = probe.wire_dword(i);
      end
      sop[0] = 1'b1;
      eop[0] = 1'b1;
      eop_dw[3:0] = 4'd2;
      model.finish(probe);
      any = 1'b1;
      model.status_expect |= (1 << ST_FRAMING) | (1 << ST_NULLIFIED);
      position = 16;
    end

    while (position < 16) begin
      int take;
      if (current == null) begin
        int index;
        if (model.send_queue.size() == 0) begin
          model.refill(position);
        end
        if (slot_start == SLOTS) begin
          break;
        end
        if (model.send_queue.size() > 0 && model.send_queue[0].start_dword >= 0) begin
          if (position > model.send_queue[0].start_dword) begin
            break;
          end
          position = model.send_queue[0].start_dword;
        end
        if (position % model.start_align != 0) begin
          position += model.start_align - position % model.start_align;
          if (position >= 16) begin
            break;
          end
        end
        index = model.pick();
        if (index < 0) begin
          if (measuring && model.partner_up && model.send_queue.size() > 0) begin
            rxbuf_tlp next;
            next = model.send_queue[0];
            if (next.tlp_class >= 0) begin
              case (model.shortage(next))
                1: header_waits[PORT][next.tlp_class]++;
                2: data_waits[PORT][next.tlp_class]++;
                default: ;
              endcase
            end
          end
          break;
        end
        current = model.send_queue[index];
        model.send_queue.delete(index);
        model.start(current);
        current_dword = 0;
        sop[slot_start] = 1'b1;
        sop_dw[4 * slot_start +: 4] = 4'(position);
        slot_start++;
      end
      take = current.wire_dwords() - current_dword;
      if (take > 16 - position) begin
        take = 16 - position;
      end
      for (int i = 0; i < take; i++) begin
        data[32 * (position + i) +: 32] = current.wire_dword(current_dword + i);
      end
      on_bus.push_back(current);
      any = 1'b1;
      position += take;
      bus_dwords += take;
      current_dword += take;
      if (current_dword == current.wire_dwords()) begin
        eop[slot_end] = 1'b1;
        eop_dw[4 * slot_end +: 4] = 4'(position - 1);
        end_bad[slot_end] = current.end_bad;
        slot_end++;
        ending.push_back(current);
        current = null;
      end
    end

    if (slot_end == ENDS) begin
      full_end_beats[PORT]++;
    end
    if (any) begin
      trace($sformatf("port %0d: beat with %0d starts and %0d ends, %0d dwords", PORT, slot_start, slot_end, position));
    end

    // A deliberate beat, such as the first link cycle after a reset.
    if (poke_beat[PORT]) begin
      poke_beat[PORT] = 1'b0;
      if (!any) begin
        rxbuf_tlp probe;
        probe = model.make(KIND_MRD, 1);
        probe.forced = 1'b1;
        model.start(probe);
        for (int i = 0; i < probe.wire_dwords(); i++) begin
          data[32 * i +: 32] = probe.wire_dword(i);
        end
        sop[0] = 1'b1;
        eop[0] = 1'b1;
        eop_dw[3:0] = 4'(probe.wire_dwords() - 1);
        on_bus.push_back(probe);
        ending.push_back(probe);
        any = 1'b1;
      end
    end
    link_busy[PORT] = (current != null) || (model.send_queue.size() > 0) || any;
    rx_valid <= any;
    rx_data <= data;
    rx_sop <= sop;
    rx_sop_dw <= sop_dw;
    rx_eop <= eop;
    rx_eop_dw <= eop_dw;
    rx_end_bad <= end_bad;
  end

endmodule
