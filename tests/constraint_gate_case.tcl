set platform $env(PLATFORM_DIR)
set case tests/cases/constraint_gate
set out $env(CASE_OUT)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $case/netlist.v
link_design gate_case
read_sdc $case/unbounded.sdc

source flow/constraint_gate.tcl
check_constraints $out/check_setup.txt
