// Generic flop models in which every instance sees its D input through a transport delay of its own.
`timescale 1ps / 1ps

// The delay stands for the arrival spread of a net across its loads. It is
// drawn once per instance by the bench from the instance name and the run's
// seed, so the flops on one net sample an asynchronous edge at different times.
// D is also watched through the delay itself, because a constant D (the first
// stage of a reset synchronizer) never changes after time 0.

module \$_DFF_P_ (
  input      C,
  input      D,
  output reg Q
);

  integer skew = 0;
  reg     late_d;

  initial skew = rpb_reset_skew_tb.flop_skew($sformatf("%m"));

  always @(D or skew)
    late_d <= #(skew) D;

  always @(posedge C)
    Q <= late_d;

endmodule

module \$_DFF_PN0_ (
  input      C,
  input      D,
  input      R,
  output reg Q
);

  integer skew = 0;
  reg     late_d;

  initial skew = rpb_reset_skew_tb.flop_skew($sformatf("%m"));

  always @(D or skew)
    late_d <= #(skew) D;

  always @(posedge C or negedge R)
    if (!R)
      Q <= 1'b0;
    else
      Q <= late_d;

endmodule

module \$_DFF_PN1_ (
  input      C,
  input      D,
  input      R,
  output reg Q
);

  integer skew = 0;
  reg     late_d;

  initial skew = rpb_reset_skew_tb.flop_skew($sformatf("%m"));

  always @(D or skew)
    late_d <= #(skew) D;

  always @(posedge C or negedge R)
    if (!R)
      Q <= 1'b1;
    else
      Q <= late_d;

endmodule
