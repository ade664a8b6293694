// Natural log of one luminance by shift and add, fifteen cycles deep. The
// first stage normalizes the input and does iteration 1, which reduces to one
// mantissa bit; twelve stages do one iteration each, and the last two add the
// log constants of the taken iterations to the exponent term and round.
// We carry D = X - Y instead of X, so each iteration is one subtract, and D
// narrows by a bit per iteration because D <= Y >> (i - 1) before iteration i.
// In the early stages the low bits of Y and D are still zero and are not stored.
module ffs_log (
  input  logic        clk,
  input  logic [15:0] luminance,
  output logic [14:0] log_density
);

  // floor(65536 ln(1 + 2^-i) + 0.5) for i = 1 to 13, and ln 2
  localparam logic [15:0] LN [13] = '{
    16'd26573, 16'd14624, 16'd7719, 16'd3973, 16'd2017, 16'd1016, 16'd510,
    16'd256, 16'd128, 16'd64, 16'd32, 16'd16, 16'd8
  };
  localparam logic [15:0] LN_TWO = 16'd45426;

  // Lowest bit of Y that can be set after iteration i (Y >> i adds no lower bit)
  function automatic int y_low(input int i);
    int low;
    low = 19;
    for (int j = 2; j <= i; j++) begin
      low = (low > j) ? low - j : 0;
    end
    return low;
  endfunction

  logic [15:0] clamped;
  logic [3:0]  exponent;
  logic [14:0] mantissa;

  logic [3:0]  norm_e;
  logic [13:0] norm_m;
  logic        norm_take;

  logic [12:0] taken;
  logic [3:0]  final_e;
  logic [15:0] sum_q;
  logic [3:0]  exp_q;

  // Normalize, and iteration 1: Y + Y/2 <= X exactly when mantissa bit 14 is set
  assign clamped = (luminance == 16'd0) ? 16'd1 : luminance;

  always_comb begin
    exponent = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (clamped[b]) begin
        exponent = 4'(b);
      end
    end
  end

  assign mantissa = 15'(clamped << (4'd15 - exponent));

  always_ff @(posedge clk) begin
    norm_e <= exponent;
    norm_m <= mantissa[13:0];
    norm_take <= mantissa[14];
  end

  // Iterations 2 to 13; Y = 2^20 + y and D = X - Y
  for (genvar k = 0; k < 12; k++) begin : g_iter
    localparam int I = k + 2;
    localparam int WIDTH = 22 - I;
    localparam int Y_IN_LOW = y_low(I - 1);
    localparam int Y_LOW = y_low(I);
    localparam int D_IN_LOW = (Y_IN_LOW < 5) ? Y_IN_LOW : 5;
    localparam int D_LOW = (Y_LOW < 5) ? Y_LOW : 5;

    logic [3:0]       e_in;
    logic [WIDTH-1:0] d_in;
    logic [19:0]      y_in;
    logic [I-2:0]     take_in;
    logic [3:0]       e_q;
    logic [I-1:0]     take_q;

    logic [19:0]      shift;
    logic [WIDTH:0]   diff;
    logic             take;

    if (k == 0) begin : g_from_norm
      assign e_in = norm_e;
      assign d_in = {1'b0, norm_m, 5'b00000};
      assign y_in = {norm_take, 19'd0};
      assign take_in = norm_take;
    end else begin : g_from_stage
      assign e_in = g_iter[k-1].e_q;
      assign d_in = WIDTH'(g_iter[k-1].g_carry.d_q) << D_IN_LOW;
      assign y_in = 20'(g_iter[k-1].g_carry.y_q) << Y_IN_LOW;
      assign take_in = g_iter[k-1].take_q;
    end

    assign shift = 20'({1'b1, y_in} >> I);
    assign diff = {1'b0, d_in} - (WIDTH + 1)'(shift);
    assign take = ~diff[WIDTH];

    always_ff @(posedge clk) begin
      e_q <= e_in;
      take_q <= {take_in, take};
    end

    // After iteration 13 only the taken bits are needed
    if (k < 11) begin : g_carry
      logic [WIDTH-2:D_LOW] d_q;
      logic [19:Y_LOW]      y_q;
      logic [19:Y_LOW]      y_sum;

      assign y_sum = (20 - Y_LOW)'((y_in + shift) >> Y_LOW);

      always_ff @(posedge clk) begin
        d_q <= take ? diff[WIDTH-2:D_LOW] : d_in[WIDTH-2:D_LOW];
        y_q <= take ? y_sum : y_in[19:Y_LOW];
      end
    end else begin : g_last
      logic unused_difference;

      assign unused_difference = &{1'b0, diff[WIDTH-1:0], y_in[12:0], shift[19:WIDTH+1]};
    end
  end

  // Sum of the taken constants, and the exponent term; bit 12 is iteration 1
  assign taken = g_iter[11].take_q;
  assign final_e = g_iter[11].e_q;

  always_ff @(posedge clk) begin
    sum_q <= (taken[12] ? LN[0] : 16'd0) +
             (taken[11] ? LN[1] : 16'd0) +
             (taken[10] ? LN[2] : 16'd0) +
             (taken[9] ? LN[3] : 16'd0) +
             (taken[8] ? LN[4] : 16'd0) +
             (taken[7] ? LN[5] : 16'd0) +
             (taken[6] ? LN[6] : 16'd0) +
             (taken[5] ? LN[7] : 16'd0) +
             (taken[4] ? LN[8] : 16'd0) +
             (taken[3] ? LN[9] : 16'd0) +
             (taken[2] ? LN[10] : 16'd0) +
             (taken[1] ? LN[11] : 16'd0) +
             (taken[0] ? LN[12] : 16'd0);
    exp_q <= final_e;
  end

  // Round: (e ln2 + acc + 16) >> 5
  always_ff @(posedge clk) begin
    log_density <= 15'((21'(exp_q) * 21'(LN_TWO) + 21'(sum_q) + 21'd16) >> 5);
  end

endmodule
