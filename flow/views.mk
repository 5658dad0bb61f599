# Hand-off views: GDS, LEF abstract, Liberty and SPEF by corner, netlist and SDC

VIEWS ?= $(ROOT)/build/views
VIEWS_DB ?= $(RESULTS)/6_final.odb

# Estimated parasitics try the views on a database that is not routed yet.
# They give models from global routes and no SPEF, and are not for hand-off.
VIEWS_PARASITICS ?= extracted

# The platform names the typical libraries TC_NLDM_LIB_FILES, so the list for
# the typical corner is left for the flow's own make to expand.
VIEWS_SETTINGS = NUM_CORES=4 TILE_VIEWS=$(VIEWS) TILE_VIEWS_DB=$(VIEWS_DB) \
	TILE_VIEWS_SPEF=$(RESULTS)/6_final.spef TILE_VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: views pin-order timing-model views-cases

# Write each corner's model in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output delays.
# The views are written again only when the content of the database, its
# parasitics or the scripts changes, since sign-off compares the committed
# LEF and Liberty with them and the routed checks read them too.
VIEWS_INPUTS = $(VIEWS_DB) $(RESULTS)/6_final.gds flow/views.tcl flow/views.mk flow/config.mk \
	constraints/spt_tile_func.sdc constraints/spt_tile_shift.sdc
VIEWS_SPEF_INPUT = $(if $(filter extracted,$(VIEWS_PARASITICS)),$(RESULTS)/6_final.spef)

views: final
	@set -o pipefail; \
	hash=$$(cat $(VIEWS_INPUTS) $(VIEWS_SPEF_INPUT) | sha256sum | cut -c1-64) || exit 1; \
	hash="$$hash $(VIEWS_PARASITICS)"; \
	if [ -f $(VIEWS)/spt_tile.lef ] && [ "$$hash" = "$$(cat $(VIEWS)/.inputs 2>/dev/null)" ]; then \
		echo "views: inputs unchanged, keeping $(VIEWS)"; \
	else \
		rm -rf $(VIEWS) && mkdir -p $(VIEWS) && \
		cp $(RESULTS)/6_final.gds $(VIEWS)/spt_tile.gds && \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_ss CORNERS=slow $(VIEWS_SETTINGS) && \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_tt CORNERS=typical $(VIEWS_SETTINGS) && \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_ff CORNERS=fast $(VIEWS_SETTINGS) && \
		echo "$$hash" > $(VIEWS)/.inputs && ls -l $(VIEWS); \
	fi

# Checks on the views
pin-order: views
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/check_pin_order.py $(VIEWS)/spt_tile.lef | tee $(CHECKS)/pin_order.log

timing-model: views
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/check_timing_model.py $(VIEWS) | tee $(CHECKS)/timing_model.log

# Each check must fail on its planted case, and for the planted reason. The
# cases are made from the views in $(VIEWS). The last case runs flow/views.tcl
# with an output load that the SDC filter misses, which must stop the run.
views-cases:
	@mkdir -p $(CHECKS)/cases
	python3 scripts/make_view_cases.py $(VIEWS) $(CHECKS)/cases
	python3 scripts/check_pin_order.py $(CHECKS)/cases/pin_order_moved.lef > $(CHECKS)/pin_order_case.log; \
		test $$? -eq 1 && grep -E 'bcast_out_data\[17\] \(M5 at [0-9.]+\) does not meet' $(CHECKS)/pin_order_case.log
	python3 scripts/check_timing_model.py $(VIEWS) --lib ss=$(CHECKS)/cases/timing_model_ss_slow.lib \
		> $(CHECKS)/timing_model_case.log; \
		test $$? -eq 1 && grep -F 'hop: the broadcast hop misses setup at ss' $(CHECKS)/timing_model_case.log
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_case CORNERS=slow $(VIEWS_SETTINGS) \
		TILE_VIEWS=$(CHECKS)/cases/views TILE_SDC_FUNC=$(ROOT)/tests/cases/views_model_load.sdc \
		> $(CHECKS)/views_load_case.log 2>&1; \
		test $$? -ne 0 && grep -F 'FLW-0998' $(CHECKS)/views_load_case.log
