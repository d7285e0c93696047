module dfe_slicer (
  input  logic signed [19:0] partial_sum,
  input  logic signed [16:0] multiple [8],
  input  logic signed [3:0]  previous,
  input  logic               train_known,
  input  logic               train_plus,
  output logic signed [3:0]  reference,
  output logic               error_positive,
  output logic signed [7:0]  soft_level
);

  logic signed [16:0] feedback;
  logic signed [19:0] y;
  logic               clipped;
  logic [2:0]         level;
  logic signed [3:0]  training;
  logic signed [7:0]  coarse;

  // first feedback tap, selected by the newest reference. A reference of 0
  // only occurs before the first symbol after a restart.
  assign feedback = previous[0] ? multiple[previous[3:1]] : '0;
  assign y        = partial_sum + 20'(feedback);

  // slicer
  assign clipped = (y[19:15] != {5{y[15]}});
  assign level   = clipped ? {y[19], {2{~y[19]}}} : y[15:13];

  assign training  = train_plus ? 4'sd5 : -4'sd5;
  assign reference = train_known ? training : {level, 1'b1};

  // sign of y - 4096 r, taken from y >>> 12
  assign coarse = y[19:12];

  always_comb begin
    if (train_known)
      error_positive = (coarse >= 8'(training));
    else if (clipped)
      error_positive = ~y[19];
    else
      error_positive = y[12];
  end

  // soft output
  always_comb begin
    if (y[19:16] != {4{y[16]}})
      soft_level = y[19] ? -8'sd128 : 8'sd127;
    else
      soft_level = y[16:9];
  end

endmodule
