# Bank partition stage inputs

# Rerun a stage when one of its scripts changes; the flow tracks only some of them.
$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
