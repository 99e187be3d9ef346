PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/sopt_tracker.toml
BUILD = build

include tools/tools.mk

# UNIT BENCHES
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
KIT_CELLS = $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
RTL_ALL = $(wildcard rtl/*.sv) $(wildcard rtl/macros/*.sv)
VERILATOR_FLAGS = --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD -Wno-DECLFILENAME
UNITS = lane_rx_tb buffer_tb datapath_tb update_engine_tb sequencer_tb apb_tb
lane_rx_tb_ARGS =
buffer_tb_ARGS =
datapath_tb_ARGS = +case=tests/cases/unit_datapath
update_engine_tb_ARGS = +case=tests/cases/unit_update_engine
sequencer_tb_ARGS =
apb_tb_ARGS =

.PHONY: all ci test flow-test model model-long cases unit bench function early signoff $(UNITS)

all: test

# CI SET
# The flow goes as far as the committed flow has reached at full size (placement with scan), then
# the early sign-off run and the floorplan and scan check hold it to its targets.
test ci: model unit function flow-test

flow-test: early
	$(MAKE) --no-print-directory flow-check

unit: $(UNITS)

$(UNITS):
	mkdir -p $(BUILD)/unit
	verilator $(VERILATOR_FLAGS) --top-module $@ -Mdir $(BUILD)/unit/$@ tb/unit/$@.sv $(RTL_ALL) \
	  $(KIT_CELLS) > $(BUILD)/unit/$@.build.log 2>&1 || { tail -30 $(BUILD)/unit/$@.build.log; exit 1; }
	$(BUILD)/unit/$@/V$@ $($@_ARGS) > $(BUILD)/unit/$@.log 2>&1 || { tail -20 $(BUILD)/unit/$@.log; exit 1; }
	tail -n 8 $(BUILD)/unit/$@.log | grep -q "^BENCH PASS" || { tail -20 $(BUILD)/unit/$@.log; exit 1; }
	@echo "$@: BENCH PASS"

# MODEL
model:
	$(PYTHON) -m pytest -p no:cacheprovider -q -m "not long" model

model-long:
	$(PYTHON) -m pytest -p no:cacheprovider -q model

cases:
	$(PYTHON) model/cases.py
	$(PYTHON) tb/unit/datapath_vectors.py
	$(PYTHON) tb/unit/update_engine_vectors.py

# SIGN-OFF GROUPS
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(ORFS_RESULTS)/3_place.def --out $(BUILD)/signoff/early

signoff:
	$(SIGNOFF) run $(CONFIG)
