source flow/config.tcl
read_stage pdn

# The free core is about two fifths full, so a density near the mean keeps the channels and the
# logic column evenly filled instead of packing the logic round the macro column.
global_placement -timing_driven -routability_driven -virtual_cts -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

global_connect
save_stage global_place
