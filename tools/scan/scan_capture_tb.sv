`timescale 1ns / 1ps

module scan_capture_tb;
  import scan_plan::*;

  localparam realtime HALF_PERIOD = 5.0;   // 100 MHz shift clock
  localparam int CAPTURE_CYCLES = 8;
  localparam int REPORT_LIMIT = 4;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] held_in = '0;
  logic [CHAINS-1:0] driven_in = '0;
  logic [CHAINS-1:0] held_out;
  logic [CHAINS-1:0] driven_out;
  logic [OBSERVED-1:0] held_observed;
  logic [OBSERVED-1:0] driven_observed;
  bit loaded [CHAINS][LONGEST];
  int port_errors;
  int errors [CHAINS];
  int compared [CHAINS];
  int round_failures;

  // Both copies get the same stimulus, except scan_in while scan_en is low
  scan_dut u_held (
    .shift_clk(shift_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .observed(held_observed),
    .chain_in(held_in),
    .chain_out(held_out)
  );

  scan_dut u_driven (
    .shift_clk(shift_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .observed(driven_observed),
    .chain_in(driven_in),
    .chain_out(driven_out)
  );

  // Every output of the level, scan_out included, must agree between the copies before each edge.
  task automatic pulse(string phase, int cycle);
    #(HALF_PERIOD - 1.0);
    if (held_observed !== driven_observed || held_out !== driven_out) begin
      if (port_errors < REPORT_LIMIT) begin
        $display("scan: outputs differ before edge %0d of %s", cycle, phase);
      end
      port_errors++;
    end
    shift_clk = 1'b1;
    #(HALF_PERIOD);
    shift_clk = 1'b0;
    #1;
  endtask

  // SHIFT
  // Shifts a new random pattern into both copies. With a round name, it first compares the bits
  // that leave the copies and counts those that the capture changed. Unloaded bit j of a chain was
  // loaded as bit LONGEST - LENGTH + j, inverted once for every inverting stage on the way.
  task automatic shift(string round);
    bit pattern [CHAINS][LONGEST];
    int changed;
    int unknown;
    int total;
    changed = 0;
    unknown = 0;
    total = 0;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = 1'($urandom());
        held_in[chain] = pattern[chain][cycle];
        if (round == "" || cycle >= LENGTH[chain]) continue;
        total++;
        compared[chain]++;
        if ($isunknown(held_out[chain])) unknown++;
        else if (held_out[chain] !== (loaded[chain][LONGEST - LENGTH[chain] + cycle] ^ INVERTED[chain])) changed++;
        if (held_out[chain] !== driven_out[chain]) begin
          if (errors[chain] < REPORT_LIMIT) begin
            $display("scan: %s, chain %0d, flop %0d from the end: %b with scan_in held, %b with scan_in driven",
                     round, chain, cycle, held_out[chain], driven_out[chain]);
          end
          errors[chain]++;
        end
      end
      driven_in = held_in;
      pulse(round == "" ? "load" : {round, " unload"}, cycle);
    end
    loaded = pattern;
    if (round == "") return;
    $display("NOTE %s: %0d flops compared, %0d changed by the capture, %0d unknown", round, total, changed, unknown);
    // A capture that changed no flop took no clock edge, so it would show nothing.
    if (changed == 0) begin
      $display("scan: %s: the capture changed no flop", round);
      round_failures++;
    end
  endtask

  // CAPTURE
  // Functional mode, as the functional constraints assume: both scan controls low, every root on
  // its own clock. The last cycle drives every scan_in opposite to the held copy, so a first flop
  // that takes scan_in differs at unload whatever the random draws were.
  task automatic capture(string round);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    held_in = '0;
    for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven_in[chain] = cycle == CAPTURE_CYCLES - 1 ? 1'b1 : 1'($urandom());
      end
      pulse({round, " capture"}, cycle);
    end
    scan_mode = 1'b1;
    scan_en = 1'b1;
  endtask

  initial begin
    int total_errors;
    process::self().srandom(1);
    #1;

    // ROUNDS
    // The second round holds every clock gate open, so that every flop takes its D input on each
    // capture edge. The first leaves the gates to their own enables, which scan_in must not reach
    // either.
    shift("");
    capture("gates as built");
    shift("gates as built");
    u_held.open_gates();
    u_driven.open_gates();
    capture("gates open");
    shift("gates open");

    // RESULTS
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s.capture_chain_%0d_errors %0d 0 %s", LEVEL, chain, errors[chain],
               errors[chain] == 0 && compared[chain] == 2 * LENGTH[chain] ? "PASS" : "FAIL");
      total_errors += errors[chain];
    end
    $display("%s.capture_port_errors %0d 0 %s", LEVEL, port_errors, port_errors == 0 ? "PASS" : "FAIL");
    if (total_errors != 0 || port_errors != 0 || round_failures != 0) begin
      $fatal(1, "scan: FAIL, scan_in reached %0d flops and %0d output samples with scan_en low, %0d empty rounds",
             total_errors, port_errors, round_failures);
    end
    $display("scan: PASS, scan_in reached no flop and no output of %s with scan_en low", LEVEL);
    $finish;
  end

endmodule
