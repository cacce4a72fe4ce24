// ============================================================================
// reopen_probe.sv
// Trace of the ports' reopening after each core reset of a bench run
// ============================================================================

// A second top beside felis_rtr_tb, for diagnosis only: the bench itself
// never reaches inside the design. From edge B-1 to edge B+90 of each core
// reset it prints, at every rising edge of clk_core, the reset and copy
// signals of the control unit, the up bits and local readiness, the free
// slot counts of the two local class queues, the grants that drain them,
// and the local and link outputs on the network side.

`timescale 1ns/1ps

module reopen_probe;

  // Values are sampled at the edge, as the bench samples them
  always @(posedge felis_rtr_tb.clk_core) begin : trace
    longint e, b;
    e = felis_rtr_tb.core_cycle;
    b = felis_rtr_tb.reset_b;
    if (b >= 0 && e >= b - 1 && e <= b + 90) begin
      $display("PROBE edge B%+0d core_reset %b load %b ack %b wanted %b request %b enable %b open %b in_up %b%b%b%b loc_in_ready %b free0 %0d free1 %0d gnt %b/%b offer %b/%b noc_ready %b loc_out_valid %b out_valid %b%b%b%b out_up %b%b%b%b",
        e - b,
        felis_rtr_tb.dut.u_ctrl.core_reset,
        felis_rtr_tb.dut.u_ctrl.u_shadow.load,
        felis_rtr_tb.dut.u_ctrl.copy_ack,
        felis_rtr_tb.dut.u_ctrl.copy_wanted,
        felis_rtr_tb.dut.u_ctrl.copy_request,
        felis_rtr_tb.dut.u_ctrl.shadow.enable,
        felis_rtr_tb.dut.u_ctrl.core_open,
        felis_rtr_tb.in_up[0], felis_rtr_tb.in_up[1], felis_rtr_tb.in_up[2], felis_rtr_tb.in_up[3],
        felis_rtr_tb.loc_in_ready,
        felis_rtr_tb.dut.u_inject.g_class[0].free,
        felis_rtr_tb.dut.u_inject.g_class[1].free,
        felis_rtr_tb.dut.u_inject.gnt_valid, felis_rtr_tb.dut.u_inject.gnt_class,
        felis_rtr_tb.loc_in_valid, felis_rtr_tb.loc_in_class,
        felis_rtr_tb.loc_out_ready, felis_rtr_tb.loc_out_valid,
        felis_rtr_tb.out_valid[0], felis_rtr_tb.out_valid[1], felis_rtr_tb.out_valid[2], felis_rtr_tb.out_valid[3],
        felis_rtr_tb.out_up[0], felis_rtr_tb.out_up[1], felis_rtr_tb.out_up[2], felis_rtr_tb.out_up[3]);
    end
  end

endmodule
