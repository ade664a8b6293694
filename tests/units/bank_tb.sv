// Unit bench of ffs_bank with the replace-write macro model: read latency
// (four cycles far, two near), reads before writes on one macro, the write
// queue draining into free cycles, and a word written twice.
`timescale 1ns/1ps
module bank_tb #(
  parameter bit FAR = 1'b1
);

  localparam int PORTS = FAR ? 1 : 4;
  localparam int LATENCY = FAR ? 4 : 2;

  logic                    clk = 1'b0;
  logic                    rst_n;
  logic [PORTS-1:0]        rd_en;
  logic [1:0]              rd_macro;
  logic [PORTS-1:0][7:0]   rd_addr;
  logic [PORTS-1:0]        rd_valid;
  logic [PORTS-1:0][127:0] rd_data;
  logic                    wr_en;
  logic [1:0]              wr_macro;
  logic [7:0]              wr_addr;
  logic [127:0]            wr_data;
  logic                    wr_idle;

  always #0.5 clk = ~clk;

  ffs_bank #(.FAR(FAR)) dut (.*);

  int errors = 0;
  int cycle = 0;
  int reads = 0;
  int checked = 0;
  int collisions = 0;

  logic [127:0] model [4][256];
  bit           dirty [4][256];

  // Expected returns, by the cycle they are due
  typedef struct {
    int           due;
    int           port;
    bit           known;
    logic [127:0] data;
  } expect_t;

  expect_t pending [$];

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [127:0] pattern(input int seed);
    return {4{32'(seed * 2654435761 + 12345)}} ^ {32'(seed), 96'h0};
  endfunction

  // Checks at every edge, before the bench drives the next cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < PORTS; p++) begin
      bit due_here = 1'b0;
      foreach (pending[i]) begin
        if (pending[i].due == cycle && pending[i].port == p) begin
          due_here = 1'b1;
          if (!rd_valid[p]) fail($sformatf("port %0d read not valid on time", p));
          if (pending[i].known && rd_data[p] !== pending[i].data) begin
            fail($sformatf("port %0d read %h, want %h", p, rd_data[p], pending[i].data));
          end
          if (pending[i].known) checked++;
        end
      end
      if (!due_here && rd_valid[p]) fail($sformatf("port %0d valid with no read due", p));
    end
    while (pending.size() > 0 && pending[0].due <= cycle) begin
      void'(pending.pop_front());
    end
    if (wr_idle) begin
      foreach (dirty[m, a]) dirty[m][a] = 1'b0;
    end
  end

  // Drive one cycle: optional reads (macro, address per port) and a write
  task automatic drive(input bit [3:0] read_on, input bit [3:0][1:0] read_macro,
                       input bit [3:0][7:0] read_addr, input bit write_on,
                       input bit [1:0] write_macro, input bit [7:0] write_addr,
                       input logic [127:0] write_data);
    @(negedge clk);
    rd_en = '0;
    for (int p = 0; p < PORTS; p++) begin
      int m;
      m = FAR ? int'(read_macro[p]) : p;
      rd_en[p] = read_on[p];
      rd_addr[p] = read_addr[p];
      if (FAR) rd_macro = read_macro[p];
      if (read_on[p]) begin
        expect_t e;
        e.due = cycle + LATENCY;
        e.port = p;
        e.known = !dirty[m][read_addr[p]];
        e.data = model[m][read_addr[p]];
        pending.push_back(e);
        reads++;
        if (write_on && write_macro == 2'(m)) collisions++;
      end
    end
    wr_en = write_on;
    wr_macro = write_macro;
    wr_addr = write_addr;
    wr_data = write_data;
    if (write_on) begin
      model[write_macro][write_addr] = write_data;
      dirty[write_macro][write_addr] = 1'b1;
    end
  endtask

  task automatic idle(input int n);
    repeat (n) drive('0, '0, '0, 1'b0, '0, '0, '0);
  endtask

  initial begin
    int seed = 1;
    bit [3:0] last_on = '0;
    bit [1:0] last_macro = '0;
    rst_n = 1'b0;
    rd_en = '0;
    rd_macro = '0;
    rd_addr = '0;
    wr_en = 1'b0;
    wr_macro = '0;
    wr_addr = '0;
    wr_data = '0;
    foreach (dirty[m, a]) dirty[m][a] = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Fill every word, one write every second cycle
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 256; a++) begin
        drive('0, '0, '0, 1'b1, 2'(m), 8'(a), pattern(seed++));
        idle(1);
      end
    end
    idle(4);
    if (!wr_idle) fail("writes still pending after the fill");

    // A word written twice holds the second value (the kit's model ORs)
    drive('0, '0, '0, 1'b1, 2'd1, 8'd7, {128{1'b1}});
    idle(1);
    drive('0, '0, '0, 1'b1, 2'd1, 8'd7, {64{2'b01}});
    idle(3);
    drive(FAR ? 4'b0001 : 4'b0010, {4{2'd1}}, {4{8'd7}}, 1'b0, '0, '0, '0);
    idle(LATENCY + 1);
    if (checked != 1) fail("word written twice was not read back");

    // Reads hold a macro; the write waits and lands after them
    for (int i = 0; i < 3; i++) begin
      drive(4'b1111, {4{2'd2}}, {4{8'(40 + i)}}, i == 0, 2'd2, 8'd40, pattern(seed++));
    end
    if (wr_idle) fail("write did not wait behind the reads");
    idle(FAR ? 3 : 2);
    if (!wr_idle) fail("write did not land in the first free cycle");
    drive(4'b1111, {4{2'd2}}, {4{8'd40}}, 1'b0, '0, '0, '0);
    idle(LATENCY + 1);

    // Random traffic: a write every second cycle, and reads that never hold
    // one macro two cycles running (the units stream through their macros)
    for (int i = 0; i < 20000; i++) begin
      bit [3:0] on;
      bit [3:0][1:0] macro;
      bit [3:0][7:0] addr;
      for (int p = 0; p < 4; p++) begin
        on[p] = ($urandom_range(99) < (FAR ? 60 : 45));
        macro[p] = 2'($urandom_range(3));
        addr[p] = 8'($urandom_range(255));
        if (FAR && last_on[0] && macro[p] == last_macro) on[p] = 1'b0;
        if (!FAR && last_on[p]) on[p] = 1'b0;
      end
      last_on = on;
      last_macro = macro[0];
      drive(on, macro, addr, (i % 2 == 0) && ($urandom_range(99) < 80), 2'($urandom_range(3)),
            8'($urandom_range(255)), pattern(seed++));
    end
    idle(LATENCY + 4);

    if (reads < 10000 || checked < 5000 || collisions < 100) begin
      fail($sformatf("too little traffic: %0d reads, %0d checked, %0d collisions", reads, checked,
                     collisions));
    end
    if (errors == 0) begin
      $display("bank_tb FAR=%0d: %0d reads, %0d checked, %0d collisions", FAR, reads, checked, collisions);
      $display("bank_tb FAR=%0d: UNIT PASS", FAR);
    end else begin
      $display("bank_tb FAR=%0d: UNIT FAIL (%0d errors)", FAR, errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("bank_tb: UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
