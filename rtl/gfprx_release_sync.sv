// Release synchronizer: another domain's reset as seen in this clock.
// Cleared at once by that reset, so one that begins and ends while this
// clock is held is still seen when it runs again. Released two edges after
// the other domain's release, and cleared by this domain's own reset.
module gfprx_release_sync (
  input  logic clk,
  input  logic rst_n,      // the other domain's reset, asynchronous here
  input  logic clear,      // synchronous, active high
  output logic released
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else if (clear) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

endmodule
