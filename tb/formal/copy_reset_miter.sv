// Frozen lanai_copy against a copy whose queue_valid[3] keeps loading during reset.
module copy_reset_miter
  import lanai_pkg::*;
(
  input logic         clk,
  input logic         rst,
  input logic         step_valid,
  input logic         step_pass,
  input logic [1:0]   step_index,
  input logic         step_unit,
  input logic [159:0] step_luma,
  input logic [79:0]  step_chroma,
  input logic [1:0]   step_bs,
  input logic         step_no_filter_p,
  input logic         step_no_filter_q,
  input logic         step_chroma_edge,
  input logic [8:0]   step_beta,
  input logic [6:0]   step_tc,
  input logic [6:0]   step_tc_cb,
  input logic [6:0]   step_tc_cr,
  input logic         ahead_valid,
  input logic         ahead_pass,
  input logic [1:0]   ahead_index,
  input logic         ahead_unit
);

  logic         frozen_valid;
  logic         mutant_valid;
  logic [119:0] frozen_data;
  logic [119:0] mutant_data;

  lanai_copy u_frozen (.beat_valid(frozen_valid), .beat_data(frozen_data), .*);
  lanai_copy_mutant u_mutant (.beat_valid(mutant_valid), .beat_data(mutant_data), .*);

  // RESET LENGTH
  // The block's core reset is held for at least 32 cycles and the slot clock gate is open while
  // it is, so a copy sees at least two reset edges in a row. SHORT_RESET allows one.
  logic       started = 1'b0;
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;
  end

  always_comb begin
    if (!started)
      assume (rst);
`ifndef SHORT_RESET
    if (reset_edges == 2'd1)
      assume (rst);
`endif
  end

  // OUTPUT
  // From the first reset edge on, both copies must give the same beat valid in every cycle.
  always_comb begin
    if (started) begin
      assert (frozen_valid == mutant_valid);
      cover (frozen_valid && mutant_valid);
    end
  end

endmodule
