// Scan shift of the top's stitched netlist through all nine chains, the lanes' chains included.
`timescale 1ns/1ps

module scan_top_tb;

  logic       shift_clock;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  scan_chain_check #(.CHAINS(9)) u_check (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks shift at the same edges. test_mode takes the resets past
  // their synchronizers, and both are held inactive. Spare flops (spare_*),
  // at both levels, have their clock tied low and are in no chain.
  plb_top dut (
    .clk         (shift_clock),
    .pclk        (shift_clock),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .ld_tdata    (256'h0),
    .ld_tkeep    (32'h0),
    .ld_tuser    (2'b00),
    .ld_tlast    (1'b0),
    .ld_tvalid   (1'b0),
    .ld_tready   (),
    .lst_valid   (),
    .lst_data    (),
    .lst_keep    (),
    .lst_last    (),
    .crd_return  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
