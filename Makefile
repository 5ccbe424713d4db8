# ==============================================================================
# Makefile : Pasubio-TF build, checks and hand-off views
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG   = signoff/pasubio_tf.toml

include flow.mk

.PHONY: all cases cases-check model-test lint four-state bench early vt-share scan-shift layout-image signoff clean

all: place

# ==============================================================================
# Model and cases
# ==============================================================================

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) tests/test_model.py

# the committed cases must be what the model writes now
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# ==============================================================================
# RTL
# ==============================================================================

# The kit ships Verilog models of its RVT cells only, so lint reads a copy
# renamed to the LVT cells that the RTL instantiates.
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

build/sim/asap7_seq_L.v: $(KIT_SEQ_MODEL)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

lint: build/sim/asap7_seq_L.v
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	    --top-module pasubio_tf -f rtl/files.f tb/models/*.v build/sim/asap7_seq_L.v rtl/lint.vlt

# no control output unknown after reset, in a four-state simulation
four-state:
	bash scripts/four_state.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 3 --out build/signoff/bench

# ==============================================================================
# Sign-off
# ==============================================================================

early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# SLVT share of the standard cells, against the specification's 35%
VT_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
vt-share:
	VT_DB=$(VT_DB) openroad -exit -no_splash scripts/vt_share.tcl

# a pattern through every scan chain of the placed or routed database
SCAN_DB ?= $(FLOW_RESULTS)/3_place.odb
scan-shift:
	SCAN_DB=$(SCAN_DB) bash scripts/scan_shift.sh

# layout picture of the placed block for the README
LAYOUT_DB ?= $(FLOW_RESULTS)/3_place.odb
layout-image:
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_BOXES=build/layout_boxes.txt openroad -exit -no_splash scripts/layout_image.tcl
	$(PYTHON) scripts/layout_image.py build/layout_boxes.txt runs/layout.png

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff build/platform
