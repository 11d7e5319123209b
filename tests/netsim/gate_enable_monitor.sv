// Unknown clock gate enables, bound into every ICG cell of a netlist reset run

// The bench names its own checking flag through GATE_ENABLE_CHECKING, since
// the gates sit deep in a netlist that knows nothing of the bench.
package gate_enable_counts;
  int gates = 0;
  int checked_gates = 0;
  int cycles = 0;
  int gate_cycles = 0;
  int unknown = 0;
  int unknown_gates = 0;
  int reported = 0;
  localparam int REPORT_LIMIT = 8;
endpackage

module gate_enable_monitor (
  input logic CLK,
  input logic ENA
);

  import gate_enable_counts::*;

  int index;
  int checked = 0;
  int unknown_here = 0;

  initial index = gates++;

  // The enable is taken as sampled before the edge, because the registers
  // that drive it change in the same time step under zero-delay models.
  always @(posedge CLK) begin
    if (`GATE_ENABLE_CHECKING) begin
      logic enable;
      enable = $sampled(ENA);
      checked++;
      checked_gates += checked == 1;
      if (checked > cycles) cycles = checked;
      gate_cycles++;
      if ($isunknown(enable)) begin
        if (unknown_here == 0) begin
          unknown_gates++;
          if (reported < REPORT_LIMIT) begin
            $display("gate enable unknown: %m at %0t, ENA %b", $time, enable);
            reported++;
          end
        end
        unknown_here++;
        unknown++;
      end
    end
  end

  final begin
    if (index == 0) begin
      $display("gate enables: %0d of %0d gates checked, %0d gate cycles, %0d gates with an unknown enable",
               checked_gates, gates, gate_cycles, unknown_gates);
      $display("GATE ENABLES %0d gates, %0d cycles checked, %0d unknown", gates, cycles, unknown);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_enable_monitor u_enable_monitor (.CLK(CLK), .ENA(ENA));
