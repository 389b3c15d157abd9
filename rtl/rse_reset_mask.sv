// Synthesis keeps this module whole, so the reset stays an AND gate at the flops it feeds and never
// becomes a mux select term of their next-value logic.
(* keep_hierarchy *)
module rse_reset_mask #(
  parameter int WIDTH = 1
) (
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  assign q = d & {WIDTH{~rst}};

endmodule
