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
