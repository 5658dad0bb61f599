# Hand-off views: GDS, LEF abstract, Liberty by corner, netlist, SPEF and SDC

VIEWS := $(ROOT)/build/views

.PHONY: views

# Write each corner's model in a session of its own, because with both
# corners loaded the fast model takes the slow clock-to-output delays.
views: final
	@mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow TILE_VIEWS=$(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast TILE_VIEWS=$(VIEWS)
	@ls -l $(VIEWS)
