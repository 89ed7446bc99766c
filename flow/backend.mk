# back end, from the placed database to GDS
PYTHON_EXE ?= python3

.PHONY: cts route eco final gds

$(eval $(call stage,4_1_cts,flow/cts.tcl,$(BUILD_DIR)/3_2_placed.odb))
$(eval $(call stage,4_2_repair,flow/repair.tcl,$(BUILD_DIR)/4_1_cts.odb))
$(eval $(call stage,5_3_route,flow/route.tcl,$(BUILD_DIR)/4_2_repair.odb))
$(eval $(call stage,6_final,flow/finish.tcl,$(BUILD_DIR)/5_3_route.odb,flow/stack_vias.tcl))

# the ECO stage on the routed database stands apart from the chain until
# its route completes: on the full run it stopped on DRT-1231
$(eval $(call stage,5_4_eco,flow/eco.tcl,$(BUILD_DIR)/5_3_route.odb,flow/extract.tcl))

# the finish stage writes these beside its database
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb

cts: $(BUILD_DIR)/4_2_repair.odb
route: $(BUILD_DIR)/5_3_route.odb
eco: $(BUILD_DIR)/5_4_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# KLayout merges the kit's cell layouts into the routed DEF
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(call stamp,6_final_gds,flow/stream.py,)
	mkdir -p $(LOGS)
	cd $(PROJECT_DIR) && $(PYTHON_EXE) flow/stream.py $< $@ vlu > $(LOGS)/6_final_gds.log 2>&1 || { tail -20 $(LOGS)/6_final_gds.log; exit 1; }

# hand-off views: Liberty for each corner in a session of its own, the
# abstract, the netlist, the parasitics, the constraints and the layout
VIEWS := $(BUILD_DIR)/views
.PHONY: views
views: $(VIEWS)/vlu_slow.lib $(VIEWS)/vlu_fast.lib $(BUILD_DIR)/6_final.gds
	cp $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.gds $(VIEWS)/
	cp constraints/vlu.sdc $(VIEWS)/vlu.sdc

$(VIEWS)/vlu_%.lib: $(BUILD_DIR)/6_final.odb $(call stamp,views,flow/views.tcl constraints/vlu.sdc,$(NUM_CORES))
	mkdir -p $(LOGS)
	cd $(PROJECT_DIR) && BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) CORNER=$* \
	  $(OPENROAD) -exit -no_init flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }
