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
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# sign-off runs side by side, once every database is built; each run's peak
# memory is in its .time file. One run alone peaked at 10.6 GB (run 013),
# but two started together at six threads each took the machine's 47 GB
# within three minutes, and the kernel killed one (run 014), so the
# configurations run one after the other.
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL ?= 1
SIGNOFF_CONFIGS := signoff-base eco-signoff

# Every database and view first, then both configurations, each with its
# own checks, and each of them even when the other fails.
signoff:
	mkdir -p $(SIGNOFF_OUT)
	date -u +%s > $(SIGNOFF_OUT)/started
	$(MAKE) -k gds base-views eco eco-views; status=$$?; \
	  $(MAKE) -k -j $(SIGNOFF_PARALLEL) $(SIGNOFF_CONFIGS) || status=1; \
	  echo "make signoff: wall time $$(( $$(date -u +%s) - $$(cat $(SIGNOFF_OUT)/started) )) s, exit $$status" | tee $(SIGNOFF_OUT)/wall_time.txt; \
	  exit $$status

# the base's own views only: the ECO's are built by eco-signoff
signoff-base: gds base-views
	mkdir -p $(SIGNOFF_OUT)
	cd $(PROJECT_DIR) && /usr/bin/time -v -o $(SIGNOFF_OUT)/vlu-base.time signoff run signoff/vlu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/vlu-base > $(SIGNOFF_OUT)/vlu-base.log 2>&1; \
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
