# Hand-off views

# The layout corners whose extraction a view reuses. The typical view has no
# layout corner, so its session extracts with the kit's nominal rules.
set ::env(VIEW_FLOW_CORNER_ss_100C_1v60) ss
set ::env(VIEW_FLOW_CORNER_ff_n40C_1v95) ff
set ::env(VIEW_RC_RULES_tt_025C_1v80) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
