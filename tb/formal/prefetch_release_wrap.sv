// ============================================================================
// prefetch_release_wrap.sv
// Release 1.2 prefetch behind the queue's bypass
// ============================================================================

// The queue drives bypass_valid as bypass_open with room, an entry free
// after this edge's pop, so both releases are compared with that input.
module prefetch_pair
  import rtr_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                 clk_core,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 pop,
  input  logic                 bypass_open,
  input  logic                 reserve_valid,
  input  logic [SIDE_W-1:0]    insert_side,
  input  logic [4:0]           insert_port,
  input  logic                 insert_level,
  input  logic [FLIT_W-1:0]    bypass_flit,
  input  logic [FLIT_W-1:0]    land_flit,
  output logic [DEPTH-1:0]     entry_valid,
  output logic [DEPTH*5-1:0]   entry_port,
  output logic [DEPTH-1:0]     entry_level,
  output logic [SIDE_W-1:0]    head_side,
  output logic [FLIT_W-1:0]    head_flit,
  output logic                 head_ready,
  output logic                 landing
);

  logic bypass_valid;

  assign bypass_valid = bypass_open & (!entry_valid[DEPTH-1] | pop);

  rtr_prefetch_release #(
    .DEPTH (DEPTH)
  ) u_prefetch (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .pop           (pop),
    .bypass_valid  (bypass_valid),
    .reserve_valid (reserve_valid),
    .insert_side   (insert_side),
    .insert_port   (insert_port),
    .insert_level  (insert_level),
    .bypass_flit   (bypass_flit),
    .land_flit     (land_flit),
    .entry_valid   (entry_valid),
    .entry_port    (entry_port),
    .entry_level   (entry_level),
    .head_side     (head_side),
    .head_flit     (head_flit),
    .head_ready    (head_ready),
    .landing       (landing)
  );

endmodule
