module power_dump;
  real   from_ns;
  string vcd;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_vcd=%s", vcd)) begin
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, plb_tb.dut);
    end
  end
endmodule

bind plb_tb power_dump u_power_dump ();
