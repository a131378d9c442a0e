// Reset window of one clock domain

`timescale 1ns/1ps

module ilp_reset_watch (
  input  logic clk,
  input  logic reset_n,
  input  logic direct,
  output logic in_reset,
  output logic live
);

  int low_run = 0;
  int high_run = 0;
  logic acted = 1'b0;

  // Count the edges since the pin last changed
  always @(posedge clk) begin
    if (reset_n) begin
      low_run <= 0;
      if (high_run < 1000000)
        high_run <= high_run + 1;
    end else begin
      high_run <= 0;
      if (low_run < 1000000)
        low_run <= low_run + 1;
      if (low_run >= 3)
        acted <= 1'b1;
    end
  end

  // The domain enters reset at the second or third edge after the pin falls and leaves it at the
  // second or third after it rises, and its readies rise one edge later at the earliest. So reset
  // values are certain from the fourth sampling edge after the fall to the third after the rise,
  // and nothing is judged in the edges between the fall and that point. In test mode the pin acts
  // directly, so the domain is in reset exactly while the pin is low.
  assign in_reset = direct ? !reset_n : (!reset_n && low_run >= 3) || (reset_n && acted && high_run <= 2);
  assign live = reset_n && acted && high_run >= 3;

endmodule
