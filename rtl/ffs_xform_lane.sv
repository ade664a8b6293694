// Lane offset: a stream delayed by DEPTH cycles, or by one cycle less when
// SHORTEN is set and short_mode is high.
module ffs_xform_lane #(
  parameter int DEPTH = 2,
  parameter bit SHORTEN = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               short_mode,
  input  logic               in_valid,
  input  logic               in_start,
  input  logic signed [23:0] in_re,
  input  logic signed [23:0] in_im,
  output logic               out_valid,
  output logic               out_start,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  logic [DEPTH-1:0] valid_line;
  logic [DEPTH-1:0] start_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      start_line <= '0;
    end else begin
      valid_line <= {valid_line[DEPTH-2:0], in_valid};
      start_line <= {start_line[DEPTH-2:0], in_valid && in_start};
    end
  end

  if (SHORTEN) begin : g_shorten
    logic [47:0] data_short;
    logic [47:0] data_long;
    logic        mode_short;

    // local copy of the mode, which changes only between passes
    always_ff @(posedge clk) begin
      mode_short <= short_mode;
    end

    ffs_xform_delay #(.WIDTH(48), .DEPTH(DEPTH - 1)) u_short (
      .clk (clk),
      .d   ({in_re, in_im}),
      .q   (data_short)
    );

    ffs_xform_delay #(.WIDTH(48), .DEPTH(1)) u_last (
      .clk (clk),
      .d   (data_short),
      .q   (data_long)
    );

    assign out_valid = mode_short ? valid_line[DEPTH-2] : valid_line[DEPTH-1];
    assign out_start = mode_short ? start_line[DEPTH-2] : start_line[DEPTH-1];
    assign {out_re, out_im} = mode_short ? data_short : data_long;
  end else begin : g_fixed
    logic [47:0] data;
    logic        unused_mode;

    ffs_xform_delay #(.WIDTH(48), .DEPTH(DEPTH)) u_line (
      .clk (clk),
      .d   ({in_re, in_im}),
      .q   (data)
    );

    assign out_valid = valid_line[DEPTH-1];
    assign out_start = start_line[DEPTH-1];
    assign {out_re, out_im} = data;
    assign unused_mode = short_mode;
  end

endmodule
