// Clock gate for the proof

// Every gated register loads on every edge. In the proof's cone only the input register's two entries sit behind
// gates, and they load the free port inputs, so this admits every behaviour of the gated design and more.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  assign gated_clock = clk;

endmodule
