# ==============================================================================
# Makefile : Pasubio-TF build, checks and hand-off views
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
CONFIG   = signoff/pasubio_tf.toml

include flow.mk


.PHONY: refit-copy refit-bench refit-signoff refit-image
.PHONY: all cases cases-check model-test lint four-state bench early vt-share scan-shift layout-image clock-report \
        gds-layers gds-layers-bad layout-routed signoff own-checks grid-share-final ir-sections clean

all: place

# ==============================================================================
# Model and cases
# ==============================================================================

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) tests/test_model.py

# The committed cases must be what the model writes now. The model runs from
# a copy, so that the committed folders stay untouched for a bench that reads
# them at the same time.
CASES_CHECK = build/cases_check

cases-check:
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_CHECK)/tests/cases
	cp -r model $(CASES_CHECK)/
	$(PYTHON) $(CASES_CHECK)/model/gen_cases.py
	@status=0; \
	for folder in $(CASES_CHECK)/tests/cases/*; do \
	    diff -rq $$folder tests/cases/$$(basename $$folder) || status=1; \
	done; \
	exit $$status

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
FOUR_STATE_FILES ?= rtl/files.f
four-state:
	FOUR_STATE_FILES=$(FOUR_STATE_FILES) bash scripts/four_state.sh

SIGNOFF_JOBS ?= 3

# Release 1.1's RTL is frozen, so its bench runs alone, and coverage and
# mutants run on the patched copy of release 1.2
bench:
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench || status=1; \
	$(MAKE) --no-print-directory refit-bench || status=1; \
	exit $$status

# ==============================================================================
# Sign-off
# ==============================================================================

early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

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

# release 1.2's placed block with the ECO's cells marked
refit-image:
	LAYOUT_DB=$(REFIT_RESULTS)/6_final.odb LAYOUT_BOXES=build/refit_boxes.txt \
	    LAYOUT_START=$(REFIT_RESULTS)/eco_rounds/cells_0.txt openroad -exit -no_splash scripts/layout_image.tcl
	$(PYTHON) scripts/layout_image.py build/refit_boxes.txt runs/layout_refit.png

# routed layers of the final GDS for the README
layout-routed:
	$(PYTHON_EXE) scripts/gds_image.py $(FINAL_RESULTS)/6_final.gds $(KIT_LYP) runs/layout_routed.png 900

# insertion delay, skew and port-register spread of the built tree, slow corner
CLOCK_DB   ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
clock-report:
	FLOW_PLATFORM=$(FLOW_PLATFORM) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=constraints/func.sdc \
	    openroad -threads 4 -exit -no_splash scripts/clock_report.tcl

# No shape above M7 in the GDS. The check's inputs: a small GDS with allowed
# layers that it must pass, and one for each metal and via layer above M7
# that it must refuse.
KIT_LEF    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
KIT_LYP    = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
STREAM_LYT = $(FLOW_PLATFORM)/KLayout/asap7.lyt
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py
gds-layers:
	$(GDS_LAYERS) $(FINAL_RESULTS)/6_final.gds $(KIT_LEF) $(KIT_LYP) $(STREAM_LYT) pasubio_tf

gds-layers-bad:
	rm -rf build/gds_check
	$(PYTHON_EXE) tests/cases/gds/make_bad_gds.py build/gds_check
	@status=0; \
	if $(GDS_LAYERS) build/gds_check/good.gds $(KIT_LEF) $(KIT_LYP) $(STREAM_LYT); then \
	  echo "gds-layers-bad: good.gds passes, as it must"; \
	else \
	  echo "gds-layers-bad: FAIL good.gds refused"; status=1; \
	fi; \
	for gds in build/gds_check/bad_*.gds; do \
	  if $(GDS_LAYERS) $$gds $(KIT_LEF) $(KIT_LYP) $(STREAM_LYT); then \
	    echo "gds-layers-bad: FAIL $$(basename $$gds) passes"; status=1; \
	  else \
	    echo "gds-layers-bad: $$(basename $$gds) refused, as it must"; \
	  fi; \
	done; \
	[ $$status = 0 ] && echo "gds-layers-bad: PASS"; exit $$status

# ==============================================================================
# Sign-off
# ==============================================================================

SIGNOFF_OUT  = build/signoff/full
SIGNOFF_FULL_JOBS ?= 8
REFIT_SIGNOFF_OUT = build/signoff/refit

# the three corners' timing models are written side by side
VIEWS_JOBS ?= 3

# Every result from the sources to GDS, for both releases. Release 1.1 runs
# through the timing ECO, then the sign-off command, the project's own checks
# and the hand-off views. The refit ECO starts from release 1.1's final
# database beside that sign-off, and is judged the same way by its own
# configuration. Each step runs even when an earlier one fails, and the
# target fails if any did.
signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory refit-eco > build/refit_eco.log 2>&1 & refit=$$!; \
	$(SIGNOFF) run $(CONFIG) -D results=$(FINAL_RESULTS) -j $(SIGNOFF_FULL_JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views VIEWS_RESULTS=$(FINAL_RESULTS) VIEWS_SIGNOFF=$(abspath $(SIGNOFF_OUT)) || status=1; \
	wait $$refit || { status=1; tail -n 40 build/refit_eco.log; }; \
	grep -h '^\(eco_\|refit-\)' build/refit_eco.log; \
	$(MAKE) --no-print-directory refit-signoff || status=1; \
	exit $$status

# release 1.2 alone, once the ECO is built
refit-signoff: refit-copy
	@status=0; \
	$(SIGNOFF) run $(REFIT_CONFIG) -j $(SIGNOFF_FULL_JOBS) --record --out $(REFIT_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL_RESULTS=$(REFIT_RESULTS) SIGNOFF_OUT=$(REFIT_SIGNOFF_OUT) \
	    FOUR_STATE_FILES=$(REFIT)/files.f || status=1; \
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views VIEWS_RESULTS=$(REFIT_RESULTS) VIEWS_SIGNOFF=$(abspath $(REFIT_SIGNOFF_OUT)) \
	    VIEWS_OUT=$(FLOW_ROOT)/build/views_refit || status=1; \
	exit $$status

FINAL_DB = $(FINAL_RESULTS)/6_final.odb
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_FILES=$(FOUR_STATE_FILES) || status=1; \
	$(MAKE) --no-print-directory vt-share VT_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory grid-share-final || status=1; \
	$(MAKE) --no-print-directory ir-sections || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef || status=1; \
	$(MAKE) --no-print-directory gds-layers || status=1; \
	$(MAKE) --no-print-directory gds-layers-bad || status=1; \
	exit $$status

grid-share-final:
	set -o pipefail; GRID_SHARE_DB=$(FINAL_DB) openroad -exit -no_splash scripts/grid_share.tcl | tee build/grid_share_final.log

# worst drop of each M7 section from the sign-off's node voltages, at the
# typical corner's 0.7 V
ir-sections:
	$(PYTHON) scripts/ir_sections.py 0.7 build/grid_share_final.log \
	    $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv

# ==============================================================================
# Release 1.2: the refit counter, as a patch on a copy of the sources
# ==============================================================================

REFIT        = build/refit
REFIT_CONFIG = signoff/pasubio_tf_refit.toml

# Release 1.1's sources stay as they are. The copy takes them, the patches
# of eco/refit/ in name order, and cases written by its own model.
refit-copy:
	rm -rf $(REFIT)
	mkdir -p $(REFIT)
	cp -r rtl tb model tests $(REFIT)/
	for patch in $(sort $(wildcard $(CURDIR)/eco/refit/*.patch)); do \
	    patch -s -p1 -d $(REFIT) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(REFIT)/rtl/|' rtl/files.f > $(REFIT)/files.f
	$(PYTHON) $(REFIT)/model/gen_cases.py
	$(PYTHON) eco/refit/design_json.py design.json $(REFIT) > $(REFIT)/design.json

refit-bench: refit-copy
	$(SIGNOFF) run $(REFIT_CONFIG) --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/refit_bench

clean:
	rm -rf build/flow build/signoff build/platform $(REFIT)
