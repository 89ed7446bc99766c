# counter clear on write, a functional ECO on release 1.1's routed base and
# on its 850 MHz bin. The Makefile does not include this file: it runs at
# commit 109c276. The frozen rtl/, tb/ and model/ stay as they are; the
# change is the patches in eco/clear/, applied to copies here.
CLEAR_DIR := $(PROJECT_DIR)/build/clear
CLEAR_SRC := $(CLEAR_DIR)/src
CLEAR_RTL := $(addprefix $(CLEAR_SRC)/,$(RTL))
CLEAR_BENCH_SOURCES := $(wildcard tb/*.sv model/*.py)

.PHONY: clear-src clear-synth

# $(1) folders copied, $(2) patch
define clear_copy
	rm -rf $(addprefix $(CLEAR_SRC)/,$(1))
	mkdir -p $(CLEAR_SRC)
	cd $(PROJECT_DIR) && cp -r $(1) $(CLEAR_SRC)/
	cd $(PROJECT_DIR) && patch -d $(CLEAR_SRC) -p1 -s --no-backup-if-mismatch < $(2)
	touch $@
endef

# the RTL and the bench each apart, so that a change to the bench does not
# synthesize again
$(CLEAR_SRC)/rtl.patched: $(call stamp,clear_rtl,eco/clear/rtl.patch $(RTL),)
	$(call clear_copy,rtl,eco/clear/rtl.patch)
$(CLEAR_SRC)/bench.patched: $(call stamp,clear_bench,eco/clear/bench.patch $(CLEAR_BENCH_SOURCES),)
	$(call clear_copy,tb model,eco/clear/bench.patch)

# the design file that lists the patched copies; sign-off reads it by its path
# from the project's root
clear-src: $(CLEAR_DIR)/design.json
$(CLEAR_DIR)/design.json: $(CLEAR_SRC)/rtl.patched $(CLEAR_SRC)/bench.patched $(call stamp,clear_design,eco/clear_design.py design.json,)
	cd $(PROJECT_DIR) && python3 eco/clear_design.py design.json build/clear/src > $@.new
	mv $@.new $@

# the patched RTL through the project's synthesis, for equivalence
clear-synth: $(CLEAR_DIR)/synth.v
$(CLEAR_DIR)/synth.v: $(CLEAR_SRC)/rtl.patched $(call stamp,clear_synth,flow/config.mk,$(SYNTH_DONT_USE))
	$(call orfs_synth,$@,$(CLEAR_DIR)/orfs,$(CLEAR_RTL),$(CLEAR_DIR)/logs/synth.log)

# the change on each released database: $(1) the copy's name, $(2) its start,
# $(3) the period that the layout flow's mode times it at
define clear_eco
$(CLEAR_DIR)/$(1)/6_final.odb: $(2) $(call stamp,clear_$(1),eco/clear.tcl $(ECO_ROUTE_SOURCES) $(STAGE_SOURCES),$(NUM_CORES) $(3))
	mkdir -p $(CLEAR_DIR)/$(1)
	cd $(PROJECT_DIR) && BUILD_DIR=$(CLEAR_DIR)/$(1) ECO_START=$(2) VCLK_PERIOD=$(3) NUM_CORES=$(NUM_CORES) \
	  OPENROAD=$(OPENROAD) eco/run.sh eco/clear.tcl clear.log
	! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(CLEAR_DIR)/$(1)/clear.log $(CLEAR_DIR)/$(1)/finish.log

$(CLEAR_DIR)/$(1)/6_final.def $(CLEAR_DIR)/$(1)/6_final.v $(CLEAR_DIR)/$(1)/6_final.spef: $(CLEAR_DIR)/$(1)/6_final.odb

$(CLEAR_DIR)/$(1)/6_final.gds: $(CLEAR_DIR)/$(1)/6_final.def $(call stamp,clear_gds_$(1),flow/stream.py,)
	cd $(PROJECT_DIR) && $(PYTHON_EXE) flow/stream.py $$< $$@ vlu > $(CLEAR_DIR)/$(1)/gds.log 2>&1 || { tail -20 $(CLEAR_DIR)/$(1)/gds.log; exit 1; }

# the slack at the counters' clock-gate enables, before and after, at both
# periods
$(CLEAR_DIR)/$(1)/enable_slack.rpt: $(CLEAR_DIR)/$(1)/6_final.odb $(CLEAR_DIR)/$(1)/6_final.spef $(call stamp,clear_enable_$(1),scripts/enable_slack.tcl constraints/vlu.sdc,)
	cd $(PROJECT_DIR) && DATABASE=$(2) SPEF=$(basename $(2)).spef BUILD_DIR=$(CLEAR_DIR)/$(1) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -exit -no_init scripts/enable_slack.tcl > $(CLEAR_DIR)/$(1)/enable_start.log 2>&1 || { tail -20 $(CLEAR_DIR)/$(1)/enable_start.log; exit 1; }
	cd $(PROJECT_DIR) && DATABASE=$(CLEAR_DIR)/$(1)/6_final.odb SPEF=$(CLEAR_DIR)/$(1)/6_final.spef BUILD_DIR=$(CLEAR_DIR)/$(1) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -exit -no_init scripts/enable_slack.tcl > $(CLEAR_DIR)/$(1)/enable_end.log 2>&1 || { tail -20 $(CLEAR_DIR)/$(1)/enable_end.log; exit 1; }
	{ echo "before"; grep '^enable: ' $(CLEAR_DIR)/$(1)/enable_start.log; echo "after"; grep '^enable: ' $(CLEAR_DIR)/$(1)/enable_end.log; } > $$@.new
	test "$$$$(grep -cE '^enable: 1[0-9]{3} ' $$@.new)" = 16
	mv $$@.new $$@
	cat $$@

# hand-off views, as the base's are built
$(CLEAR_DIR)/$(1)/views/vlu_%.lib: $(CLEAR_DIR)/$(1)/6_final.odb $(CLEAR_DIR)/$(1)/6_final.spef $(call stamp,clear_views_$(1),flow/views.tcl constraints/vlu.sdc,$(NUM_CORES) $(3))
	cd $(PROJECT_DIR) && BUILD_DIR=$(CLEAR_DIR)/$(1) NUM_CORES=$(NUM_CORES) CORNER=$$* VCLK_PERIOD=$(3) \
	  $(OPENROAD) -exit -no_init flow/views.tcl > $(CLEAR_DIR)/$(1)/views_$$*.log 2>&1 || { tail -20 $(CLEAR_DIR)/$(1)/views_$$*.log; exit 1; }

.PHONY: clear-views-$(1)
clear-views-$(1): $(CLEAR_DIR)/$(1)/views/vlu_slow.lib $(CLEAR_DIR)/$(1)/views/vlu_fast.lib $(CLEAR_DIR)/$(1)/6_final.gds
	cp $(CLEAR_DIR)/$(1)/6_final.v $(CLEAR_DIR)/$(1)/6_final.spef $(CLEAR_DIR)/$(1)/6_final.gds $(CLEAR_DIR)/$(1)/views/
	cp constraints/vlu.sdc $(CLEAR_DIR)/$(1)/views/vlu.sdc
	cd $(PROJECT_DIR) && $(PYTHON_EXE) scripts/check_pin_order.py constraints/vlu_pin_order.csv $(CLEAR_DIR)/$(1)/views/vlu.lef
endef

$(eval $(call clear_eco,base,$(BUILD_DIR)/6_final.odb,1219))
$(eval $(call clear_eco,eco850,$(ECO_DIR)/6_final.odb,1176))

# both changed databases with their views and enable slacks
.PHONY: eco-clear clear-trial
eco-clear: clear-src $(CLEAR_DIR)/synth.v clear-views-base clear-views-eco850 \
  $(CLEAR_DIR)/base/enable_slack.rpt $(CLEAR_DIR)/eco850/enable_slack.rpt

# a trial of the ECO route on a copy of the base: one buffer placed in fill
# and the incremental route, with the nets whose wiring changed
clear-trial: $(CLEAR_DIR)/trial/nets_rerouted.txt
$(CLEAR_DIR)/trial/6_final.odb: $(BUILD_DIR)/6_final.odb $(call stamp,clear_trial,eco/trial.tcl $(ECO_ROUTE_SOURCES) $(STAGE_SOURCES),$(NUM_CORES))
	mkdir -p $(CLEAR_DIR)/trial
	cd $(PROJECT_DIR) && BUILD_DIR=$(CLEAR_DIR)/trial ECO_START=$(BUILD_DIR)/6_final.odb NUM_CORES=$(NUM_CORES) \
	  OPENROAD=$(OPENROAD) eco/run.sh eco/trial.tcl trial.log
$(CLEAR_DIR)/trial/nets_rerouted.txt: $(CLEAR_DIR)/trial/6_final.odb
	cd $(PROJECT_DIR) && python3 scripts/nets_rerouted.py $(BUILD_DIR)/6_final.def $(CLEAR_DIR)/trial/6_final.def > $@.new
	mv $@.new $@
	tail -1 $@

# sign-off of each changed database, then the own checks against its start
define clear_signoff
.PHONY: clear-signoff-$(1)
clear-signoff-$(1): clear-src $(CLEAR_DIR)/synth.v clear-views-$(1) $(CLEAR_DIR)/$(1)/enable_slack.rpt
	mkdir -p $(SIGNOFF_OUT)
	cd $(PROJECT_DIR) && /usr/bin/time -v -o $(SIGNOFF_OUT)/vlu-$(1)-clear.time signoff run signoff/vlu.toml -D variant=$(1)-clear \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vlu-$(1)-clear > $(SIGNOFF_OUT)/vlu-$(1)-clear.log 2>&1; \
	  echo $$$$? > $(SIGNOFF_OUT)/vlu-$(1)-clear.status; tail -40 $(SIGNOFF_OUT)/vlu-$(1)-clear.log
	cd $(PROJECT_DIR) && $(OPENROAD) -python -exit scripts/eco_frozen.py $(2) $(CLEAR_DIR)/$(1)/6_final.odb 0.5
	cd $(PROJECT_DIR) && python3 scripts/nets_rerouted.py $(basename $(2)).def $(CLEAR_DIR)/$(1)/6_final.def 200 \
	  > $(CLEAR_DIR)/$(1)/nets_rerouted.txt; status=$$$$?; tail -1 $(CLEAR_DIR)/$(1)/nets_rerouted.txt; exit $$$$status
	cd $(PROJECT_DIR) && $(OPENROAD) -python -exit scripts/slvt_share.py $(CLEAR_DIR)/$(1)/6_final.odb 35
	cd $(PROJECT_DIR) && DATABASE=$(CLEAR_DIR)/$(1)/6_final.odb SPEF=$(CLEAR_DIR)/$(1)/6_final.spef \
	  $(OPENROAD) -exit -no_init scripts/clock_tree.tcl
	cd $(PROJECT_DIR) && scripts/scan_shift.sh $(CLEAR_DIR)/$(1)/6_final.odb build/scan_shift-$(1)-clear
	cd $(PROJECT_DIR) && scripts/xcheck.sh --database $(CLEAR_DIR)/$(1)/6_final.odb --out build/xcheck-$(1)-clear
	cd $(PROJECT_DIR) && scripts/xcheck.sh --design build/clear/design.json --out build/xcheck-clear-$(1)
	test "$$$$(cat $(SIGNOFF_OUT)/vlu-$(1)-clear.status)" = 0
endef

$(eval $(call clear_signoff,base,$(BUILD_DIR)/6_final.odb))
$(eval $(call clear_signoff,eco850,$(ECO_DIR)/6_final.odb))
