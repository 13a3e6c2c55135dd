`timescale 1ns/1ps
// -----------------------------------------------------------------------------
// gate_watch.sv : clock gate monitor bound into the kit's gate cell
// -----------------------------------------------------------------------------

// The gate is found by the name of its wrapper instance, which the RTL and
// the flattened mutants keep on the cell.
module gate_watch (
  input wire gated
);
  int gate = -1;

  function automatic bit has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (has(path, "u_frontend_gate"))
      gate = gate_log::FRONTEND;
    else if (has(path, "u_butterfly_gate"))
      gate = gate_log::BUTTERFLY;
    else if (has(path, "u_accum_gate"))
      gate = gate_log::ACCUM;
    if (gate >= 0)
      gate_log::cells[gate]++;
  end

  always @(posedge gated)
    if (gate >= 0)
      gate_log::pulses[gate]++;
endmodule

bind sg13g2_slgcp_1 gate_watch u_gate_watch (.gated(GCLK));
