// One lane of a radix-2 single-delay-feedback stage: the feedback delay, the
// butterfly and the slot counters. An element that arrives first waits in
// the delay for its partner. The sum or difference that belongs to the first
// slot leaves at once, the other goes back into the delay and leaves DEPTH
// cycles later, so the output stream is the input stream delayed by DEPTH,
// plus one cycle in the output register. Twiddle factors are applied by the
// unit behind it.
module ffs_xform_sdf #(
  parameter int DEPTH = 2,
  parameter bit LAST = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // mode
  input  logic               long_mode,
  input  logic               variant,

  // input stream
  input  logic               in_valid,
  input  logic               in_start,
  input  logic signed [23:0] in_re,
  input  logic signed [23:0] in_im,

  // output stream, before the twiddle factor
  output logic               out_valid,
  output logic               out_start,
  output logic [6:0]         out_idx,
  output logic               out_diff,
  output logic signed [24:0] out_re,
  output logic signed [24:0] out_im
);

  localparam int BIT = $clog2(DEPTH);

  // Local copies of the pass mode, a cycle behind the engine's, keep its
  // fan-out inside the unit. The mode changes only between passes, while no
  // sample is in flight. The last unit's variant is a constant and needs no
  // copy.
  logic mode_long;
  logic mode_variant;

  always_ff @(posedge clk) begin
    mode_long <= long_mode;
  end

  if (LAST) begin : g_fixed_variant
    assign mode_variant = variant;
  end else begin : g_copy_variant
    always_ff @(posedge clk) begin
      mode_variant <= variant;
    end
  end

  // slot counters
  logic [6:0] in_count;
  logic [6:0] in_idx;
  logic       in_half;
  logic [6:0] pend;
  logic       pend_on;
  logic       hit;
  logic       out_run;
  logic [6:0] out_count;
  logic       out_half;
  logic [6:0] out_last;
  logic [6:0] depth_less;
  logic       next_valid;
  logic [6:0] next_idx;

  assign in_idx = in_start ? 7'd0 : in_count;
  assign hit = pend_on && pend == 7'd0;
  assign next_valid = hit || out_run;
  assign next_idx = hit ? 7'd0 : out_count;
  assign out_last = mode_long ? 7'd127 : 7'd63;

  // The last unit is a delay of 64 for transforms of 128 and of 1 otherwise.
  if (LAST) begin : g_last_bits
    assign in_half = mode_long ? in_idx[6] : in_idx[0];
    assign out_half = mode_long ? next_idx[6] : next_idx[0];
    assign depth_less = mode_long ? 7'd63 : 7'd0;
  end else begin : g_fixed_bits
    assign in_half = in_idx[BIT];
    assign out_half = next_idx[BIT];
    assign depth_less = 7'(DEPTH - 1);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_count <= in_idx + 7'd1;
    end
    if (in_valid && in_start) begin
      pend <= depth_less;
    end else begin
      pend <= pend - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_on <= 1'b0;
      out_run <= 1'b0;
      out_count <= 7'd0;
    end else begin
      if (in_valid && in_start) begin
        pend_on <= 1'b1;
      end else if (hit) begin
        pend_on <= 1'b0;
      end
      if (hit) begin
        out_run <= 1'b1;
        out_count <= 7'd1;
      end else if (out_run) begin
        out_count <= out_count + 7'd1;
        if (out_count == out_last) begin
          out_run <= 1'b0;
        end
      end
    end
  end

  // feedback delay
  logic signed [24:0] push_re;
  logic signed [24:0] push_im;
  logic signed [24:0] head_re;
  logic signed [24:0] head_im;

  if (LAST) begin : g_split_delay
    // Transforms of 128 use only the real part after the last stage, so the
    // 63 entries behind the first one hold the real part alone.
    logic [49:0] first;
    logic [24:0] tail;

    ffs_xform_delay #(.WIDTH(50), .DEPTH(1)) u_first (
      .clk (clk),
      .d   ({push_re, push_im}),
      .q   (first)
    );

    ffs_xform_delay #(.WIDTH(25), .DEPTH(63)) u_tail (
      .clk (clk),
      .d   (first[49:25]),
      .q   (tail)
    );

    assign head_re = mode_long ? tail : first[49:25];
    assign head_im = first[24:0];
  end else begin : g_delay
    logic [49:0] head;

    ffs_xform_delay #(.WIDTH(50), .DEPTH(DEPTH)) u_delay (
      .clk (clk),
      .d   ({push_re, push_im}),
      .q   (head)
    );

    assign head_re = head[49:25];
    assign head_im = head[24:0];
  end

  // butterfly: a has position bit 0 and arrives first unless variant
  logic signed [24:0] wide_re;
  logic signed [24:0] wide_im;
  logic signed [24:0] a_re;
  logic signed [24:0] a_im;
  logic signed [24:0] b_re;
  logic signed [24:0] b_im;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [24:0] dif_re;
  logic signed [24:0] dif_im;

  assign wide_re = 25'(in_re);
  assign wide_im = 25'(in_im);
  assign a_re = mode_variant ? wide_re : head_re;
  assign a_im = mode_variant ? wide_im : head_im;
  assign b_re = mode_variant ? head_re : wide_re;
  assign b_im = mode_variant ? head_im : wide_im;
  assign sum_re = a_re + b_re;
  assign sum_im = a_im + b_im;
  assign dif_re = a_re - b_re;
  assign dif_im = a_im - b_im;

  always_comb begin
    if (in_valid && in_half) begin
      push_re = mode_variant ? sum_re : dif_re;
      push_im = mode_variant ? sum_im : dif_im;
    end else begin
      push_re = wide_re;
      push_im = wide_im;
    end
  end

  // output slot: a first-half slot takes the fresh result, a second-half
  // slot the one that waited in the delay
  logic signed [24:0] next_re;
  logic signed [24:0] next_im;

  always_comb begin
    if (out_half) begin
      next_re = head_re;
      next_im = head_im;
    end else if (mode_variant) begin
      next_re = dif_re;
      next_im = dif_im;
    end else begin
      next_re = sum_re;
      next_im = sum_im;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= next_valid;
      out_start <= hit;
    end
  end

  always_ff @(posedge clk) begin
    out_idx <= next_idx;
    out_diff <= out_half ^ mode_variant;
    out_re <= next_re;
    out_im <= next_im;
  end

endmodule
