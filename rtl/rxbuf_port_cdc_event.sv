// Event counter from pclk to core_clk, one status pulse per event.
module rxbuf_port_cdc_event (
  input  logic pclk,
  input  logic pclk_rst_n,
  input  logic core_in_reset,  // synchronized into pclk
  input  logic link_event,

  input  logic core_clk,
  input  logic core_rst_n,
  input  logic link_in_reset,  // synchronized into core_clk
  input  logic core_event,     // merged into the same pulse output
  output logic stat_pulse
);

  // LINK SIDE GRAY COUNTER
  // The count clears while both domains are in reset and for three cycles after, and a flag
  // tells the core side. The core side cannot time the clear from its own reset, because the
  // two resets may overlap by a single cycle, and the clear crosses back several cycles later.
  logic       clear_now;
  logic [1:0] clear_tail;
  logic       clearing;
  logic       link_clearing;
  logic [3:0] link_binary;
  logic [3:0] link_gray;

  assign clear_now = ~pclk_rst_n & core_in_reset;
  assign clearing = clear_now | (clear_tail != 2'd0);

  always_ff @(posedge pclk) begin
    if (clear_now) begin
      clear_tail <= 2'd3;
    end else if (clear_tail != 2'd0) begin
      clear_tail <= clear_tail - 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (clearing) begin
      link_binary <= '0;
      link_gray <= '0;
    end else begin
      if (link_event) begin
        link_binary <= link_binary + 4'd1;
      end
      link_gray <= link_binary ^ (link_binary >> 1);
    end
    link_clearing <= clearing;
  end

  // CORE SIDE
  // Events are paid out one pulse a cycle. core_clk is the faster clock, so
  // the backlog stays short. A core reset alone keeps the backlog, which is
  // paid out after it. The count is taken as paid while both sides are in
  // reset, and again from the link side's clear until two cycles after it,
  // which covers the binary conversion and a skew of one cycle between the
  // flag and the count.
  logic [3:0] synced_gray;
  logic [3:0] synced_binary;
  logic [3:0] paid;
  logic       pending;
  logic       clear_seen;
  logic [1:0] clear_recent;
  logic       reload;

  rxbuf_sync #(.WIDTH(4)) u_count_sync (
    .clk (core_clk),
    .d   (link_gray),
    .q   (synced_gray)
  );

  rxbuf_sync #(.WIDTH(1)) u_clear_sync (
    .clk (core_clk),
    .d   (link_clearing),
    .q   (clear_seen)
  );

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      synced_binary[i] <= ^(synced_gray >> i);
    end
    clear_recent <= {clear_recent[0], clear_seen};
  end

  assign reload = (~core_rst_n & link_in_reset) | clear_seen | (clear_recent != 2'd0);
  assign pending = (synced_binary != paid);

  always_ff @(posedge core_clk) begin
    if (reload) begin
      paid <= synced_binary;
    end else if (core_rst_n && pending && !core_event) begin
      paid <= paid + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_pulse <= 1'b0;
    end else begin
      stat_pulse <= (pending & ~reload) | core_event;
    end
  end

endmodule
