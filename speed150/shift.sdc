# Beetlehead-LSP 150 MHz speed grade, scan shift mode
# Release 1.3's shift constraints, with the speed grade's clock-path slew limit: 150 ps at every pin of both trees,
# at every corner (Clocking section of the specification). Releases 1.3 and 1.4 keep constraints/shift.sdc.
source [file join [file dirname [file normalize [info script]]] .. constraints shift.sdc]
set_max_transition 0.150 -clock_path [all_clocks]
