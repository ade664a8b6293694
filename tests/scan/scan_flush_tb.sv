// Shift a random pattern through every scan chain of the final netlist
module scan_flush_tb;

  localparam int Chains = 9;
  localparam int Window = 128;
  localparam time Period = 10ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  // Both clocks run in phase at the shift period. Functional inputs float,
  // since scan_en selects the scan path at every flop and opens every gate.
  langen_ffs dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .rst_ring_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int scan_flops;
  int cycles;
  logic sent [Chains][$];
  logic seen [Chains][$];

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < 1) begin
      $fatal(1, "scan flush: give +scan_flops=N, the scan flops in the netlist");
    end
    cycles = scan_flops + Window;

    // Inputs change and outputs are read at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      #(Period / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(Period / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
    end
    check_chains();
    $finish;
  end

  // A chain of n flops gives back bit t at cycle t + n - 1, inverted if it
  // holds an odd number of inversions. Every bit after the first must come
  // back, none unknown, and the chains together hold every scan flop.
  task automatic check_chains();
    int total = 0;
    int failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length = 0;
      logic inverted = 1'b0;
      for (int delay = 0; delay + Window <= cycles && length == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length == 0; polarity++) begin
          bit match = 1'b1;
          for (int cycle = delay; cycle < cycles && match; cycle++) begin
            match = (seen[chain][cycle] === (sent[chain][cycle - delay] ^ 1'(polarity)));
          end
          if (match) begin
            length = delay + 1;
            inverted = 1'(polarity);
          end
        end
      end
      if (length == 0) begin
        $error("scan flush: chain %0d gives back no pattern that went in", chain);
        failures++;
      end else begin
        $display("scan flush: chain %0d holds %0d flops%s", chain, length, inverted ? ", inverted" : "");
        total += length;
      end
    end
    if (failures == 0 && total != scan_flops) begin
      $error("scan flush: the chains hold %0d flops, the netlist %0d", total, scan_flops);
      failures++;
    end
    if (failures == 0) begin
      $display("scan flush: PASS, %0d chains, %0d flops", Chains, total);
    end else begin
      $display("scan flush: FAIL");
    end
  endtask

endmodule
