# Beetlehead-LSP static IR drop estimate

source flow/common.tcl

read_db $build_dir/placed.odb
read_timing_libraries typ
read_constraints $func_sdc
set_estimated_rc
estimate_parasitics -placement

# Estimate power with the default activity
# The bench's activity replaces this once it runs on the netlist, so the figures below are estimates only.
set reports $build_dir/reports
file mkdir $reports
report_power > $reports/ir_power.txt
report_power

# Analyze each rail, fed from the TopMetal2 block pins
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
}
