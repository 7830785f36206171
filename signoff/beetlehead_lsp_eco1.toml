# Beetlehead-LSP engineering change 1 sign-off configuration
include = "signoff/beetlehead_lsp_eco1.limits.toml"
design = "eco/ec1_design.json"
patience = 4

[vars]
flow = "build/ec1/flow"
base = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# The base level's final database, which the change starts from
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spot_mask*"]
reason = "engineering change 1 is an ECO on the base level's layout: new cells go into free sites, and the clock tree gains only the twelve SPOT_MASK flops, each clocked from an existing leaf of the ungated register tree with a spare load"

# SRAM macros from the kit
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplanning and the chains are stitched by placement"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB transfers are word-wide and the interface ignores the byte offset"

# Crossings between clk_core and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "the bridge's four-phase request into the core and acknowledge back, each through lsp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.synced_n"]
reason = "the core's reset state, synchronized into pclk so that the bridge ends transfers with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_write_data"]
reason = "held until the acknowledge returns, and taken into the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_error", "access_read_data"]
reason = "held by the core until the request falls, and taken into pclk on the synchronized acknowledge"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "an outside pin, asserted and released through two clk_core stages in lsp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "an outside pin, released through two pclk stages in lsp_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset ports act directly on the registers, and shift holds them inactive"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between pclk and clk_core registers, transparent only in shift"

# The change's own targets on the frozen figures (specification, Engineering change 1)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 151
