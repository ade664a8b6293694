// Four-state reset check of the whole top: every control output is known
// once each domain's reset has acted, and no macro sees an unknown enable,
// write enable or address after the core reset. ring_out shows the status
// snapshot, which is known from the first exchange after power-up on.
`timescale 1ns/1ps
module reset_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        tgt_valid;
  logic        tgt_first;
  logic [63:0] tgt_data;
  logic        tgt_ready;
  logic        phs_valid;
  logic        phs_first;
  logic [63:0] phs_data;
  logic        phs_ready;
  logic        rst_ring_n;
  logic        ring_sel;
  logic        ring_in;
  logic        ring_out;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  langen_ffs dut (.*);

  int errors = 0;
  bit core_out = 1'b0;
  bit ring_up = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("ERROR at %0t: %s", $time, what);
  endtask

  // Port outputs: low at once in reset, known after it
  always @(negedge clk) begin
    if (!rst_n && (tgt_ready !== 1'b0 || phs_valid !== 1'b0 || phs_first !== 1'b0)) begin
      fail("core port output not low in reset");
    end
    if (core_out && ($isunknown(tgt_ready) || $isunknown(phs_valid) || $isunknown(phs_first))) begin
      fail("core port output unknown after reset");
    end
    if ($isunknown(scan_out)) fail("scan_out unknown");
    if (!rst_ring_n && ring_out !== 1'b0) fail("ring_out not low in ring reset");
    if (ring_up && $isunknown(ring_out)) fail("ring_out unknown after reset");
  end

  // Macro pins once the core reset has acted
  always @(negedge clk) begin
    if (core_out) begin
      if ($isunknown(dut.u_bank_tgt.u_sram0.u_macro.ce_in) || $isunknown(dut.u_bank_wka.u_sram1.u_macro.ce_in) ||
          $isunknown(dut.u_bank_wkb.u_sram2.u_macro.ce_in) || $isunknown(dut.u_bank_hgt.u_sram3.u_macro.ce_in) ||
          $isunknown(dut.u_bank_eig.u_sram0.u_macro.ce_in)) begin
        fail("macro enable unknown after reset");
      end
      if ($isunknown(dut.u_bank_eig.u_sram0.u_macro.addr_in) || $isunknown(dut.u_bank_eig.u_sram0.u_macro.we_in) ||
          $isunknown(dut.u_bank_tgt.u_sram2.u_macro.addr_in) || $isunknown(dut.u_bank_tgt.u_sram2.u_macro.we_in)) begin
        fail("macro address or write enable unknown after reset");
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    tgt_valid = 1'b0;
    tgt_first = 1'b0;
    tgt_data = '0;
    phs_ready = 1'b1;
    ring_sel = 1'b0;
    ring_in = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #40;
    core_out = 1'b1;
    #10;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    #300;
    ring_up = 1'b1;
    #200.25;

    // Each reset alone, with a transfer offered in and after it
    tgt_valid = 1'b1;
    tgt_first = 1'b1;
    rst_n = 1'b0;
    #1;
    if (tgt_ready !== 1'b0) fail("tgt_ready not low at once");
    #20;
    rst_n = 1'b1;
    #1;
    if (tgt_ready !== 1'b0) fail("tgt_ready high in the first cycle after reset");
    tgt_valid = 1'b0;
    tgt_first = 1'b0;
    #200;
    rst_ring_n = 1'b0;
    #1;
    if (ring_out !== 1'b0) fail("ring_out not low at once");
    #50;
    rst_ring_n = 1'b1;
    #300;
    if (tgt_ready !== 1'b1) fail("tgt_ready not high when idle");
    if (errors == 0) begin
      $display("reset_tb: UNIT PASS");
    end else begin
      $display("reset_tb: UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
