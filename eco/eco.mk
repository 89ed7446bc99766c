# the 850 MHz bin, timing ECO rounds on the base's final database
# Each round starts from the one before, the first from the base. A round
# with nothing left to fix only extracts and writes its database again.
ECO_DIR ?= $(PROJECT_DIR)/build/eco850
ECO_ROUNDS ?= 1
# round 1 on run 007's base closed 1176 ps with threshold-voltage swaps in
# place alone, so swaps are the default; ECO_SWAP_ONLY=0 lets a round size
# cells and add buffers, and route again the nets whose pins changed
ECO_SWAP_ONLY ?= 1
ECO_LAST := $(lastword $(ECO_ROUNDS))
# the shared sessions of an ECO: its copy of the start, placement in fill,
# the held route of the touched nets and the finish
ECO_ROUTE_SOURCES := eco/open.tcl eco/route.tcl eco/run.sh eco/held_def.py eco/held_route.tcl eco/read_lefs.tcl \
  eco/def_to_odb.tcl eco/finish.tcl

.PHONY: eco eco-views eco-signoff eco-start

# the starting point: the routed base timed at 1176 ps, failing endpoints
# grouped by register with the hold of the cells on their paths
eco-start: $(BUILD_DIR)/6_final.odb
	cd $(PROJECT_DIR) && DATABASE=$(BUILD_DIR)/6_final.odb SPEF=$(BUILD_DIR)/6_final.spef BUILD_DIR=$(ECO_DIR)/start \
	  NUM_CORES=$(NUM_CORES) $(OPENROAD) -exit -no_init scripts/eco_start.tcl

# $(1) round, $(2) the database it starts from
define eco_round
$(ECO_DIR)/round_$(1)/6_final.odb: $(2) $(call stamp,eco850_round_$(1),eco/round.tcl $(ECO_ROUTE_SOURCES) $(STAGE_SOURCES),$(NUM_CORES) $(ECO_SWAP_ONLY))
	mkdir -p $(ECO_DIR)/round_$(1)
	cd $(PROJECT_DIR) && BUILD_DIR=$(ECO_DIR)/round_$(1) ECO_START=$(2) ROUND=$(1) ECO_SWAP_ONLY=$(ECO_SWAP_ONLY) NUM_CORES=$(NUM_CORES) \
	  OPENROAD=$(OPENROAD) eco/run.sh eco/round.tcl round.log
	! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(ECO_DIR)/round_$(1)/round.log

$(ECO_DIR)/round_$(1)/6_final.def $(ECO_DIR)/round_$(1)/6_final.v $(ECO_DIR)/round_$(1)/6_final.spef: $(ECO_DIR)/round_$(1)/6_final.odb

$(ECO_DIR)/round_$(1)/6_final.gds: $(ECO_DIR)/round_$(1)/6_final.def $(call stamp,eco850_gds_$(1),flow/stream.py,)
	cd $(PROJECT_DIR) && $(PYTHON_EXE) flow/stream.py $$< $$@ vlu > $(ECO_DIR)/round_$(1)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/round_$(1)/gds.log; exit 1; }
endef

$(eval $(call eco_round,$(firstword $(ECO_ROUNDS)),$(BUILD_DIR)/6_final.odb))
$(foreach round,$(wordlist 2,$(words $(ECO_ROUNDS)),$(ECO_ROUNDS)),\
  $(eval $(call eco_round,$(round),$(ECO_DIR)/round_$(shell expr $(round) - 1)/6_final.odb)))

# the last round's views, copied rather than linked, so that their dates
# move when the last round changes
ECO_VIEWS := $(addprefix $(ECO_DIR)/6_final.,odb def v spef gds)
$(ECO_DIR)/6_final.%: $(ECO_DIR)/round_$(ECO_LAST)/6_final.% $(call stamp,eco850_last,eco/eco.mk,$(ECO_LAST))
	cp $< $@

eco: $(ECO_VIEWS)

# hand-off views of the last round, as the base's are built, and with them
ECO_VIEW_DIR := $(ECO_DIR)/views
views: eco-views
eco-views: $(ECO_VIEW_DIR)/vlu_slow.lib $(ECO_VIEW_DIR)/vlu_fast.lib $(ECO_VIEW_DIR)/vlu_func.sdc $(ECO_VIEW_DIR)/vlu_shift.sdc \
  $(ECO_DIR)/6_final.gds
	cp $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.gds $(ECO_VIEW_DIR)/
	rm -f $(ECO_VIEW_DIR)/vlu.sdc
	cd $(PROJECT_DIR) && $(PYTHON_EXE) scripts/check_pin_order.py constraints/vlu_pin_order.csv $(ECO_VIEW_DIR)/vlu.lef

# views.tcl reads the copied SPEF beside the database, so both are named
$(ECO_VIEW_DIR)/vlu_%.lib: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(call stamp,eco850_views,flow/views.tcl constraints/vlu.sdc,$(NUM_CORES))
	cd $(PROJECT_DIR) && BUILD_DIR=$(ECO_DIR) NUM_CORES=$(NUM_CORES) CORNER=$* VCLK_PERIOD=1176 \
	  $(OPENROAD) -exit -no_init flow/views.tcl > $(ECO_DIR)/views_$*.log 2>&1 || { tail -20 $(ECO_DIR)/views_$*.log; exit 1; }

# constraints by mode at the bin's period, as the base's are written
$(ECO_VIEW_DIR)/vlu_%.sdc: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(call stamp,eco850_views_sdc,flow/views_sdc.tcl flow/libraries.tcl constraints/vlu.sdc scripts/check_handoff_sdc.tcl,$(NUM_CORES))
	cd $(PROJECT_DIR) && BUILD_DIR=$(ECO_DIR) NUM_CORES=$(NUM_CORES) MODE=$* VCLK_PERIOD=1176 \
	  $(OPENROAD) -exit -no_init flow/views_sdc.tcl > $(ECO_DIR)/views_sdc_$*.log 2>&1 || { tail -20 $(ECO_DIR)/views_sdc_$*.log; exit 1; }
	cd $(PROJECT_DIR) && env -u SIGNOFF_MODE -u VCLK_PERIOD -u VLU_VIEWS HANDOFF_SDC=$@ HANDOFF_NETLIST=$(ECO_DIR)/6_final.v \
	  HANDOFF_MODE=$* HANDOFF_PERIOD=1176 sta -no_splash -exit scripts/check_handoff_sdc.tcl > $(ECO_DIR)/check_sdc_$*.log 2>&1 || \
	  { tail -5 $(ECO_DIR)/check_sdc_$*.log; rm -f $@; exit 1; }
	grep check_handoff_sdc $(ECO_DIR)/check_sdc_$*.log

# the sign-off run, then the own checks that [frozen] can't hold, each on the
# ECO's database against the base's
eco-signoff: eco eco-views
	mkdir -p $(SIGNOFF_OUT)
	cd $(PROJECT_DIR) && /usr/bin/time -v -o $(SIGNOFF_OUT)/vlu-eco850.time signoff run signoff/vlu.toml -D variant=eco850 -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vlu-eco850 > $(SIGNOFF_OUT)/vlu-eco850.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/vlu-eco850.status; tail -40 $(SIGNOFF_OUT)/vlu-eco850.log
	cd $(PROJECT_DIR) && $(OPENROAD) -python -exit scripts/eco_frozen.py $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb 4
	cd $(PROJECT_DIR) && $(OPENROAD) -python -exit scripts/slvt_share.py $(ECO_DIR)/6_final.odb 35
	cd $(PROJECT_DIR) && DATABASE=$(ECO_DIR)/6_final.odb SPEF=$(ECO_DIR)/6_final.spef \
	  $(OPENROAD) -exit -no_init scripts/clock_tree.tcl
	test "$$(cat $(SIGNOFF_OUT)/vlu-eco850.status)" = 0
