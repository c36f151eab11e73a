# ---------------------------------------------------------------------------
# handoff_lef.tcl   Abstract of the final layout
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(FLOW_BUILD)/final.def

# Every layer in use is blocked over the whole die. flow/handoff_lef.py
# then opens the upper layers between the supply lines and frees the pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
