# verification and sign-off targets, included by the Makefile

SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff
SIGNOFF_CORES ?= 4

.PHONY: model bench function xcheck rate-by-depth ci

model:
	cd $(PROJECT_DIR) && python3 model/vlu_model.py

bench:
	cd $(PROJECT_DIR) && signoff run signoff/vlu.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# bench, mutants and coverage in one run of the sign-off command
function:
	mkdir -p $(SIGNOFF_OUT)
	cd $(PROJECT_DIR) && signoff run signoff/vlu.toml --only lock,design,bench,mutants,coverage \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function > $(SIGNOFF_OUT)/function.log 2>&1 || \
	  { tail -30 $(SIGNOFF_OUT)/function.log; exit 1; }
	tail -4 $(SIGNOFF_OUT)/function.log

xcheck:
	cd $(PROJECT_DIR) && scripts/xcheck.sh

rate-by-depth:
	cd $(PROJECT_DIR) && scripts/rate_by_depth.sh

ci: model function xcheck ci-place

# every stage to GDS, the sign-off command, then the own checks, for the
# base and then for the ECO
# the synthesized cells with port buffers, the tree and hold repair
PLANNED_PLACED_CELLS ?= 83000

.PHONY: signoff signoff-base scan-shift
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. Run
# the two configurations one after the other: side by side (make -j2) they
# were killed for memory on this 47 GB machine.
SIGNOFF_FLAGS ?=
# one after the other even under make -j, and the ECO's run even when the
# base's fails, so that one invocation reports both
signoff:
	$(MAKE) signoff-base; status=$$?; $(MAKE) eco-signoff || status=1; exit $$status

# the base's own views only: the ECO's are built by eco-signoff
signoff-base: gds base-views
	mkdir -p $(SIGNOFF_OUT)
	cd $(PROJECT_DIR) && signoff run signoff/vlu.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vlu-base > $(SIGNOFF_OUT)/vlu-base.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/vlu-base.status; tail -40 $(SIGNOFF_OUT)/vlu-base.log
	cd $(PROJECT_DIR) && scripts/xcheck.sh
	cd $(PROJECT_DIR) && scripts/scan_shift.sh $(BUILD_DIR)/6_final.odb
	cd $(PROJECT_DIR) && DATABASE=$(BUILD_DIR)/6_final.odb SPEF=$(BUILD_DIR)/6_final.spef $(OPENROAD) -exit -no_init scripts/clock_tree.tcl
	cd $(PROJECT_DIR) && $(OPENROAD) -python -exit scripts/slvt_share.py $(BUILD_DIR)/6_final.odb 35
	cd $(PROJECT_DIR) && DATABASE=$(BUILD_DIR)/6_final.odb PLANNED_CELLS=$(PLANNED_PLACED_CELLS) $(OPENROAD) -exit -no_init scripts/placed_count.tcl
	cd $(PROJECT_DIR) && DATABASE=$(BUILD_DIR)/6_final.odb $(OPENROAD) -exit -no_init scripts/hold_buffers.tcl
	cd $(PROJECT_DIR) && $(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD_DIR)
	cd $(PROJECT_DIR) && scripts/rate_by_depth.sh
	test "$$(cat $(SIGNOFF_OUT)/vlu-base.status)" = 0

scan-shift: place
	cd $(PROJECT_DIR) && scripts/scan_shift.sh $(BUILD_DIR)/3_2_placed.odb
