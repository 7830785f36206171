# Clock tree with one register taken off it

read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm SCD] ne "NULL" && [[$clock getNet] getName] ne [$port_net getName]} {
        $clock disconnect
        $clock connect $port_net
        puts "moved [$inst getName] onto the clk_core port"
        break
    }
}
write_db $::env(FLOW_DIR)/test/clock_broken.odb
