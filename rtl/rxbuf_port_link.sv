// Link input of a port: registers, framing check and CDC buffer writes.
module rxbuf_port_link #(
  parameter int SLOTS = 2,
  parameter int WORD_BITS = 576
) (
  input  logic                   pclk,
  input  logic                   pclk_rst_n,
  input  logic                   scan_en,

  input  logic                   rx_valid,
  input  logic [511:0]           rx_data,
  input  logic [SLOTS-1:0]       rx_sop,
  input  logic [4*SLOTS-1:0]     rx_sop_dw,
  input  logic [SLOTS:0]         rx_eop,
  input  logic [4*SLOTS+3:0]     rx_eop_dw,
  input  logic [SLOTS:0]         rx_end_bad,

  input  logic                   link_live,   // fc_ready
  input  logic                   room_beat,   // buffer takes an ordinary beat
  input  logic                   room_close,  // buffer takes a closing beat
  output logic                   write_valid,
  output logic [WORD_BITS-1:0]   write_word,

  output logic                   framing_event,
  output logic                   drop_event
);

  localparam int S = SLOTS;
  localparam int E = SLOTS + 1;
  localparam int FRAME_BITS = 11 * SLOTS + 6;

  // INPUT REGISTERS
  logic               in_valid;
  logic               in_accept;
  logic [511:0]       in_data;
  logic [S-1:0]       in_sop;
  logic [4*S-1:0]     in_sop_dw;
  logic [E-1:0]       in_eop;
  logic [4*E-1:0]     in_eop_dw;
  logic [E-1:0]       in_end_bad;
  logic               in_clk;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      in_valid <= 1'b0;
      in_accept <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_accept <= rx_valid & link_live;
    end
  end

  rxbuf_clock_gate u_in_gate (
    .clk         (pclk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= rx_data;
    in_sop <= rx_sop;
    in_sop_dw <= rx_sop_dw;
    in_eop <= rx_eop;
    in_eop_dw <= rx_eop_dw;
    in_end_bad <= rx_end_bad;
  end

  // FRAMING CHECK FOR BOTH STATES
  // Valid starts and ends must alternate in dword order, beginning with an
  // end when a TLP is open. This also enforces slot packing and ascending order.
  logic [S-1:0] start_bad_closed;
  logic [S-1:0] start_bad_open;
  logic [E-1:0] end_bad_closed;
  logic [E-1:0] end_bad_open;
  logic         error_closed;
  logic         error_open;
  logic         counts_equal;

  always_comb begin
    for (int i = 0; i < S; i++) begin
      if (i == 0) begin
        start_bad_closed[i] = 1'b0;
      end else begin
        start_bad_closed[i] = in_sop[i] & ~(in_eop[i-1] & (in_eop_dw[4*(i-1) +: 4] < in_sop_dw[4*i +: 4]));
      end
      start_bad_open[i] = in_sop[i] & ~(in_eop[i] & (in_eop_dw[4*i +: 4] < in_sop_dw[4*i +: 4]));
    end
    for (int j = 0; j < E; j++) begin
      if (j < S) begin
        end_bad_closed[j] = in_eop[j] & ~(in_sop[j] & (in_sop_dw[4*j +: 4] < in_eop_dw[4*j +: 4]));
      end else begin
        end_bad_closed[j] = in_eop[j];
      end
      if (j == 0) begin
        end_bad_open[j] = 1'b0;
      end else begin
        end_bad_open[j] = in_eop[j] & ~(in_sop[j-1] & (in_sop_dw[4*(j-1) +: 4] < in_eop_dw[4*j +: 4]));
      end
    end
  end

  assign error_closed = |start_bad_closed | |end_bad_closed;
  assign error_open = |start_bad_open | |end_bad_open;

  // With packed slots the counts are equal when the valid bits are.
  assign counts_equal = ({1'b0, in_sop} == in_eop);

  // DWORD PARITY
  logic [15:0] in_parity;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      in_parity[k] = ^in_data[32*k +: 32];
    end
  end

  // CHECKED BEAT REGISTERS
  logic               chk_valid;
  logic               chk_accept;
  logic               chk_error_closed;
  logic               chk_error_open;
  logic               chk_counts_equal;
  logic [511:0]       chk_data;
  logic [15:0]        chk_parity;
  logic [S-1:0]       chk_sop;
  logic [4*S-1:0]     chk_sop_dw;
  logic [E-1:0]       chk_eop;
  logic [4*E-1:0]     chk_eop_dw;
  logic [E-1:0]       chk_end_bad;
  logic               chk_clk;

  // The check stage keeps no reset of its own, so that a beat sampled at the
  // last edge before a link reset takes hold is still judged and its drop
  // counted. The input stage is reset, so the stage is empty one edge later.
  always_ff @(posedge pclk) begin
    chk_valid <= in_valid;
    chk_accept <= in_accept;
  end

  rxbuf_clock_gate u_chk_gate (
    .clk         (pclk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (chk_clk)
  );

  always_ff @(posedge chk_clk) begin
    chk_error_closed <= error_closed;
    chk_error_open <= error_open;
    chk_counts_equal <= counts_equal;
    chk_data <= in_data;
    chk_parity <= in_parity;
    chk_sop <= in_sop;
    chk_sop_dw <= in_sop_dw;
    chk_eop <= in_eop;
    chk_eop_dw <= in_eop_dw;
    chk_end_bad <= in_end_bad;
  end

  // WRITE DECISION
  // tlp_open follows the link. tlp_visible says that the open TLP's start
  // was written, so the core side holds it open as well.
  logic tlp_open;
  logic tlp_visible;
  logic live;
  logic framing_error;
  logic open_after;
  logic no_starts;
  logic no_ends;
  logic write_beat;
  logic write_shifted;
  logic write_close;
  logic drop_beat;
  logic next_open;
  logic next_visible;

  assign live = chk_accept & link_live;
  assign framing_error = tlp_open ? chk_error_open : chk_error_closed;
  assign open_after = tlp_open ? chk_counts_equal : ~chk_counts_equal;
  assign no_starts = ~|chk_sop;
  assign no_ends = ~|chk_eop;

  always_comb begin
    write_beat = 1'b0;
    write_shifted = 1'b0;
    write_close = 1'b0;
    drop_beat = 1'b0;
    next_open = tlp_open;
    next_visible = tlp_visible;
    framing_event = 1'b0;

    if (!link_live) begin
      next_open = 1'b0;
      next_visible = 1'b0;
    end

    // A beat taken while fc_ready was high belongs to the session that the
    // core side cuts, so it is discarded without counting a drop.
    if (chk_valid && !live) begin
      drop_beat = ~chk_accept;
    end else if (chk_valid && framing_error) begin
      framing_event = 1'b1;
      write_close = tlp_open & tlp_visible & room_close;
      next_open = 1'b0;
      next_visible = 1'b0;
    end else if (chk_valid && !tlp_open && no_starts) begin
      // idle dwords outside every TLP
    end else if (chk_valid && !room_beat) begin
      drop_beat = 1'b1;
      write_close = tlp_open & tlp_visible & room_close;
      next_open = open_after;
      next_visible = 1'b0;
    end else if (chk_valid && tlp_open && !tlp_visible) begin
      // The end of a TLP whose start was dropped is taken out of the beat.
      if (no_ends || no_starts) begin
        drop_beat = 1'b1;
      end else begin
        write_shifted = 1'b1;
      end
      next_open = open_after;
      next_visible = open_after & ~no_ends;
    end else if (chk_valid) begin
      write_beat = 1'b1;
      next_open = open_after;
      next_visible = open_after;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      tlp_open <= 1'b0;
      tlp_visible <= 1'b0;
    end else begin
      tlp_open <= next_open;
      tlp_visible <= next_visible;
    end
  end

  assign drop_event = drop_beat;
  assign write_valid = write_beat | write_shifted | write_close;

  // BUFFER WORD
  logic [E-1:0]          word_eop;
  logic [4*E-1:0]        word_eop_dw;
  logic [E-1:0]          word_end_bad;
  logic [S-1:0]          word_sop;
  logic [FRAME_BITS-1:0] word_framing;

  always_comb begin
    word_sop = chk_sop;
    word_eop = chk_eop;
    word_eop_dw = chk_eop_dw;
    word_end_bad = chk_end_bad;
    if (write_close) begin
      word_sop = '0;
      word_eop = E'(1);
      word_eop_dw = '0;
      word_end_bad = E'(1);
    end else if (write_shifted) begin
      word_eop = chk_eop >> 1;
      word_eop_dw = chk_eop_dw >> 4;
      word_end_bad = chk_end_bad >> 1;
    end
  end

  assign word_framing = {word_end_bad, word_eop_dw, word_eop, chk_sop_dw, word_sop};
  assign write_word = {{(WORD_BITS - 528 - FRAME_BITS){1'b0}}, word_framing, chk_parity, chk_data};

endmodule
