# Placed design with floorplan faults

read_db build/flow/place.odb
set block [ord::get_db_block]

# Turn a lower macro upright
foreach inst [$block getInsts] {
    if {[string match u_delay1?u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# Push a result macro onto its partner
foreach inst [$block getInsts] {
    if {[string match u_result1?u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] + 100000}]
    }
}

# Move a result pin to the west edge
place_pin -pin_name res_valid -layer Metal3 -location {0 600} -pin_size {0.3 0.3} -force_to_die_boundary

# Cut one cell from its supply
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

file mkdir build/flow/test
write_db build/flow/test/broken.odb
