// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module plb_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stages;
  logic       test_mode_n;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test mode the tester drives the reset directly. The bypass is built
  // from kit cells as an AND-OR of two terms, one gated by test_mode and one by
  // its inverse. A mux written as an operator was mapped to an OA222 whose
  // third term (raw reset or last stage) covers the mux's hazard; through that
  // term the raw reset reached the registers with test_mode held low, and the
  // crossing check of the routed top failed 995 paths from presetn and 731
  // from rst_n. test_mode is static in every mode, so the hazard term is not
  // needed.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_in),
    .B1 (test_mode_n),
    .B2 (stages[1]),
    .Y  (reset_n_out)
  );

endmodule
