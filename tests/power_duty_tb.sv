// Testbench run that counts each clock gate's open cycles for the early power count.
module power_duty_tb;

  gfprx_tb bench ();

  // GATE LIST
  // Written from the synthesized netlist: CLOCKS and GATES, the counters
  // edges and opened, and one process for each clock port and each gate.
  // A gate counts a cycle at the rising edge of its own clock pin when
  // ENA or SE is high, which is what its latch passes.
  `include "power_duty_gates.svh"

  // COUNTS
  final begin
    for (int clock = 0; clock < CLOCKS; clock++) begin
      $display("DUTY EDGES %0d %0d", clock, edges[clock]);
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("DUTY OPEN %0d %0d", gate, opened[gate]);
    end
    $display("DUTY END");
  end

endmodule
