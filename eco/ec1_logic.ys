# Engineering change 1 logic, synthesized alone onto the restricted cells
read_liberty -lib build/kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_slang eco/ec1_logic.sv --top ec1_logic
hierarchy -top ec1_logic
proc; flatten; opt; techmap; opt
abc -liberty build/kit/sg13g2_stdcell_slow_1p08V_125C.lib
opt_clean -purge
stat -liberty build/kit/sg13g2_stdcell_slow_1p08V_125C.lib
write_json build/ec1/logic/ec1_logic.json
write_verilog -noattr build/ec1/logic/ec1_logic.v
