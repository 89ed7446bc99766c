PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build/vlu
# threads, pinned, since a stage repeats exactly only at the same count
NUM_CORES ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad

LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps

# a stamp's date moves only when the content of its inputs does, so that a
# build folder kept from an earlier session stays valid in a new checkout.
# Build products depend on each other by date, which only a rerun moves.
# Each make writes its own scratch file, since two invocations side by side
# that share one would move each other's stamps.
stamp = $(shell mkdir -p $(STAMPS) && cd $(PROJECT_DIR) && new=$(STAMPS)/$(1).new.$$$$ && \
  { sha256sum $(2); echo "$(3)"; } > $$new && \
  if cmp -s $$new $(STAMPS)/$(1).hash; then rm $$new; else mv $$new $(STAMPS)/$(1).hash; fi)$(STAMPS)/$(1).hash

STAGE_SOURCES := flow/open.tcl flow/libraries.tcl flow/settings.tcl constraints/vlu.sdc

.PHONY: all synth floorplan place groute ci-place clean
.DELETE_ON_ERROR:
all: place

# synthesis through OpenROAD-flow-scripts
# the platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and SLVT is kept for the clock tree.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_SL

# $(1) netlist written, $(2) work folder, $(3) Verilog files, $(4) log; the
# cell counts go beside the netlist
define orfs_synth
	rm -rf $(2)
	mkdir -p $(dir $(4))
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) \
	  WORK_HOME=$(2) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(3)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	cp $(2)/results/asap7/vlu/base/1_2_yosys.v $(1)
	cp $(2)/reports/asap7/vlu/base/synth_stat.txt $(dir $(1))synth_stat.txt
endef

synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(call stamp,synth,$(RTL) flow/config.mk,$(SYNTH_DONT_USE))
	$(call orfs_synth,$@,$(BUILD_DIR)/orfs,$(abspath $(RTL)),$(LOGS)/synth.log)

# own stages in OpenROAD, each from the database of the one before
# $(1) database name, $(2) script, $(3) input, $(4) further sources
define stage
$(BUILD_DIR)/$(1).odb: $(3) $(call stamp,$(1),$(2) $(4) $(STAGE_SOURCES),$(NUM_CORES))
	mkdir -p $(LOGS)
	cd $(PROJECT_DIR) && BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) -exit -no_init $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(LOGS)/$(1).log
endef

$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,$(BUILD_DIR)/synth.v))
$(eval $(call stage,2_2_macros,flow/macros.tcl,$(BUILD_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,flow/pins.tcl,$(BUILD_DIR)/2_2_macros.odb))
$(eval $(call stage,2_4_power,flow/power.tcl,$(BUILD_DIR)/2_3_pins.odb,flow/stack_vias.tcl))
$(eval $(call stage,2_5_taps,flow/taps.tcl,$(BUILD_DIR)/2_4_power.odb))
$(eval $(call stage,2_6_scan,flow/scan.tcl,$(BUILD_DIR)/2_5_taps.odb))
$(eval $(call stage,3_1_global,flow/global_place.tcl,$(BUILD_DIR)/2_6_scan.odb,flow/scan_chains.tcl flow/port_buffers.tcl))
$(eval $(call stage,3_2_placed,flow/detail_place.tcl,$(BUILD_DIR)/3_1_global.odb))
$(eval $(call stage,5_1_groute,flow/global_route.tcl,$(BUILD_DIR)/3_2_placed.odb))

floorplan: $(BUILD_DIR)/2_6_scan.odb
place: $(BUILD_DIR)/3_2_placed.odb
groute: $(BUILD_DIR)/5_1_groute.odb

# the flow through placement, held to the floorplan and scan targets and to
# the constraints' early sign-off.
ci-place: place
	cd $(PROJECT_DIR) && $(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD_DIR)
	cd $(PROJECT_DIR) && test -f signoff/vlu.toml
	cd $(PROJECT_DIR) && signoff run signoff/vlu.toml --early $(BUILD_DIR)/3_2_placed.odb

clean:
	rm -rf $(BUILD_DIR)

include $(PROJECT_DIR)/flow/backend.mk
include $(PROJECT_DIR)/verify.mk
include $(PROJECT_DIR)/eco/eco.mk
