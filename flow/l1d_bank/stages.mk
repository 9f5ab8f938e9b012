# Bank partition stage inputs

# Rerun a stage when one of its scripts changes; the flow tracks only some of them.
$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(FOOTPRINT_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(TAPCELL_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(PDN_TCL) $(POST_PDN_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(LAYER_PARASITICS_FILE)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(CLOCK_REPORT_TCL)
$(LOG_DIR)/6_report.log: $(POST_FINAL_REPORT_TCL) $(CLOCK_REPORT_TCL)
