// Scan flush testbench

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_flush_chains_pkg::*;

  localparam time PERIOD = 10ns;
  localparam int EXTRA_CYCLES = 64;
  localparam int REPORT_EVERY = 500;

  logic clock;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Run every clock from one source, since no scan path crosses domains
  ibecc dut (
    .clk_core(clock),
    .rclk_a(clock),
    .rclk_b(clock),
    .cfg_clk(clock),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic int longest_latency();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LATENCY[chain] > longest) begin
        longest = CHAIN_LATENCY[chain];
      end
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_latency() + EXTRA_CYCLES;

  logic [CYCLES-1:0] pattern [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];
  int first_fault [CHAINS];
  string first_text [CHAINS];

  // Draw a pseudo-random flush pattern for each chain from its own seed
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'(CHAIN_NUMBER[chain]) * 16'h1021);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
        pattern[chain][cycle] = lfsr[0];
      end
      wrong[chain] = 0;
      unknown[chain] = 0;
      early[chain] = 0;
      first_fault[chain] = -1;
    end
  end

  // Keep the first fault of each chain
  function automatic void fault(int chain, int cycle, string text);
    if (first_fault[chain] < 0) begin
      first_fault[chain] = cycle;
      first_text[chain] = text;
    end
  endfunction

  initial begin
    int failed;
    failed = 0;
    clock = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = 'x;
    $display("scan_flush: %0d chains, %0d shift cycles of %0d ns", CHAINS, CYCLES, PERIOD / 1ns);
    #(PERIOD / 2);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clock = 1'b1;

      // Apply the next bit shortly after the rising edge, before the falling-edge flops capture
      #(PERIOD / 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_NUMBER[chain]] = pattern[chain][cycle];
      end
      #(PERIOD * 3 / 10);
      clock = 1'b0;
      #(PERIOD * 2 / 5);

      // Compare just before the next rising edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        logic expected;
        int applied;
        observed = scan_out[CHAIN_NUMBER[chain]];
        applied = cycle + 1 - CHAIN_LATENCY[chain];
        if (applied < 0) begin
          if (observed !== 1'bx) begin
            early[chain]++;
            fault(chain, cycle, $sformatf("%b before the first bit could arrive", observed));
          end
        end else begin
          expected = pattern[chain][applied] ^ (CHAIN_INVERT[chain] != 0);
          if (observed === 1'bx || observed === 1'bz) begin
            unknown[chain]++;
            fault(chain, cycle, $sformatf("%b where %b was expected", observed, expected));
          end else if (observed !== expected) begin
            wrong[chain]++;
            fault(chain, cycle, $sformatf("%b where %b was expected", observed, expected));
          end
        end
      end
      #(PERIOD / 10);

      if ((cycle + 1) % REPORT_EVERY == 0) begin
        $display("scan_flush: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      compared = CYCLES + 1 - CHAIN_LATENCY[chain];
      if (wrong[chain] + unknown[chain] + early[chain] == 0) begin
        $display("scan_flush: chain %0d on %s, %0d flops, %0d bits compared, pass",
                 CHAIN_NUMBER[chain], CHAIN_DOMAIN[chain], CHAIN_FLOPS[chain], compared);
      end else begin
        failed++;
        $display("scan_flush: chain %0d on %s, %0d flops, FAIL: %0d wrong, %0d unknown, %0d early of %0d, first in cycle %0d: %s",
                 CHAIN_NUMBER[chain], CHAIN_DOMAIN[chain], CHAIN_FLOPS[chain], wrong[chain], unknown[chain], early[chain], compared,
                 first_fault[chain], first_text[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan_flush: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan_flush: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
