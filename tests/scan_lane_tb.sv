// Scan shift of the lane's stitched netlist through both chains.
`timescale 1ns/1ps

module scan_lane_tb;

  logic       clk;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_chain_check #(.CHAINS(2)) u_check (
    .shift_clock (clk),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Functional inputs stay idle and the reset inactive. scan_en selects SI
  // in every flop and opens every clock gate. Spare flops (spare_*) have
  // their clock tied low, join no chain and are not in the lengths.
  plb_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .bus_valid  (1'b0),
    .bus_kind   (2'b00),
    .bus_addr   (8'h00),
    .bus_data   (320'h0),
    .jq_valid   (1'b0),
    .jq_cluster (8'h00),
    .jq_shift   (6'h00),
    .jq_mask    (4'h0),
    .jq_buffer  (1'b0),
    .jq_self    (1'b0),
    .res_valid  (),
    .res_mask   (),
    .res_any    (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
