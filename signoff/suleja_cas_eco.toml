include = "signoff/suleja_cas.limits.toml"
name = "suleja_cas_eco"
design = "build/change/design.json"
# Every tool time-out is doubled: the groups of a whole run share the machine's cores, and in both
# release runs of 1.1.1 the rtl check's second proof pass took 140 s and 155 s against its own
# time-out of two minutes (runs/21_release.rst).
patience = 2

# The patched RTL's own synthesis, and the layout of the change on release 1.2's base layers.
[files]
synth = "build/change/synth/suleja_cas.v"
def = "build/change/flow/final.def"
odb = "build/change/flow/final_signoff.odb"
gds = "build/change/flow/final.gds"

# METAL-ONLY CHANGE
# Release 1.2's routed layout is the start: cells, places, clock tree and pins stay, and so do
# the grid and the top routing on Metal5, TopVia1 and TopMetal1.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["Metal5", "TopVia1", "TopMetal1"]
# Four nets lose a via onto Metal5 with their release 1.2 wiring, and nothing is added there:
# - _23678_, _30377_ and _30470_, the next values of lane 1's b[10] and lane 2's b[7] and b[22],
#   ran on Metal5 from their drivers to the operand B flops, which the change gives to a hold
#   multiplexer next to each. Their new wiring could not join the kept wiring in the crowded rows
#   of the flops, below the via onto Metal4 in two routing rounds or below the via onto Metal5 in
#   two more, so they are routed again in full on Metal2 to Metal4 (build/change/flow/
#   metal5_released.txt lists them).
# - spare_c43_tie_14, the tie of three spare multiplexers that the change uses as hold
#   multiplexers, keeps no load, and its wiring goes.
except = ["_23678_", "_30377_", "_30470_", "spare_c43_tie_14"]
reason = "release 1.3 is a metal-only change on release 1.2's base layers; the changed nets route on Metal2 to Metal4, but for three whose joins to their kept wiring could not close and give up their Metal5 wiring, and a spare tie left without a load"

# The change's own targets, not the block's limits.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/suleja_cas_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/suleja_cas_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_second"]
reason = "the core reset is asserted asynchronously at its pin and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage_first", "u_cfg_reset.stage_second"]
reason = "the configuration reset is asserted asynchronously at its pin and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset.stage_second", "u_core_reset.stage_second"]
reason = "each domain's reset enters the other domain through a two-flop synchronizer, whose output clears the handshake synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_port.ack_level"]
reason = "the register request and its acknowledge cross as levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.hold_write"]
to = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "address, data and direction are held in the configuration domain while the request level is high, and the core takes them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held in the core domain before the acknowledge level rises, and the configuration side loads it only after the synchronized acknowledge"

# DECKS
# The kit's extra rules run on one core and take over an hour on this die; the release leaves them
# out above 10,000 cells as well.
[decks]
extra_rules = false
# The kit's density rules, judged on the filled GDS; the fill stage draws to the targets in
# doc/floorplan.rst (Fill).
density = true
