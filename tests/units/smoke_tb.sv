// Integration smoke test of the whole top: load the eigenvalue grid through
// the ring and the target port, solve one case frame and compare the phase
// frame with the model's.
`timescale 1ns/1ps
module smoke_tb;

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

  logic [63:0] grid [2048];
  logic [63:0] frame [2048];
  logic [63:0] expect_out [2048];

  int errors = 0;
  int cycle = 0;
  int last_in_cycle = 0;
  int out_beats = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Phase output, with phs_ready low now and then
  always @(posedge clk) begin
    phs_ready <= ($urandom_range(99) < 90);
    if (phs_valid && phs_ready) begin
      if (out_beats >= 2048) begin
        fail("phase beat after the frame");
      end else begin
        if (phs_first !== (out_beats == 0)) fail($sformatf("phs_first wrong at beat %0d", out_beats));
        if (phs_data !== expect_out[out_beats]) begin
          fail($sformatf("phase beat %0d is %h, want %h", out_beats, phs_data, expect_out[out_beats]));
        end
      end
      out_beats <= out_beats + 1;
    end
  end

  task automatic ring_write(input logic [3:0] steps, input logic eig_load, input logic [15:0] disp,
                            input logic [15:0] phase);
    logic [39:0] word;
    word = {steps, eig_load, 3'b000, disp, phase};
    @(negedge ring_clk);
    for (int k = 0; k < 40; k++) begin
      ring_sel = 1'b1;
      ring_in = word[39 - k];
      @(negedge ring_clk);
    end
    ring_sel = 1'b0;
    ring_in = 1'b0;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic send_frame(input logic [63:0] beats [2048]);
    int beat = 0;
    while (beat < 2048) begin
      @(negedge clk);
      tgt_valid = 1'b1;
      tgt_first = (beat == 0);
      tgt_data = beats[beat];
      if (tgt_ready) begin
        beat++;
        last_in_cycle = cycle;
      end
      @(posedge clk);
    end
    @(negedge clk);
    tgt_valid = 1'b0;
    tgt_first = 1'b0;
  endtask

  initial begin
    string name;
    int started;
    if (!$value$plusargs("case=%s", name)) name = "smooth";
    $readmemh("tests/cases/eig.hex", grid);
    $readmemh({"tests/cases/", name, "_in.hex"}, frame);
    $readmemh({"tests/cases/", name, "_out.hex"}, expect_out);
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    tgt_valid = 1'b0;
    tgt_first = 1'b0;
    tgt_data = '0;
    ring_sel = 1'b0;
    ring_in = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #100;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    #200;

    // Eigenvalue grid, then the case frame with the smooth case's settings
    ring_write(4'd4, 1'b1, 16'h2000, 16'h0100);
    send_frame(grid);
    ring_write(4'd4, 1'b0, 16'h2000, 16'h0100);
    send_frame(frame);
    started = cycle;
    while (out_beats < 2048 && cycle - started < 400000) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    if (out_beats != 2048) fail($sformatf("%0d phase beats", out_beats));
    $display("smoke_tb: solve took %0d cycles from the last target beat", cycle - last_in_cycle - 100);
    if (errors == 0) begin
      $display("smoke_tb: UNIT PASS");
    end else begin
      $display("smoke_tb: UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
