# ------------------------------------------------------------------------------
# flow.mk
# Physical flow targets, platform to placement
# ------------------------------------------------------------------------------

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_GOAL   := $(.DEFAULT_GOAL)
FLOW_HOME   ?= /opt/orfs/flow
FLOW_WORK   ?= $(FLOW_ROOT)/build/flow
FLOW_CONFIG ?= $(FLOW_ROOT)/flow/config.mk
FLOW_CORES  ?= 8

FLOW_PLATFORM = $(FLOW_ROOT)/build/platform/asap7_m7
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/pasubio_tf/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/pasubio_tf/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/pasubio_tf/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

FLOW_SDC = $(FLOW_ROOT)/constraints/func.sdc

.PHONY: platform synth scan-swap floorplan place ci-place check-floorplan grid-share

# ==============================================================================
# Reduced-stack platform
# ==============================================================================

# The copy keeps the kit's file times, so the rewritten technology LEF stands
# for the whole platform
platform: $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef

$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef: $(FLOW_ROOT)/platform/make_platform.py
	python3 $< $(FLOW_HOME)/platforms/asap7 $(FLOW_PLATFORM)

# ==============================================================================
# Stages
# ==============================================================================

# A stage result older than one of the hooks that ORFS does not track is removed,
# so that make rebuilds from that stage.
define drop_if_stale
	@for input in $(2); do \
	  if [ -e $(FLOW_RESULTS)/$(1) ] && [ $$input -nt $(FLOW_RESULTS)/$(1) ]; then \
	    echo "flow: $$input changed, rebuilding $(1)"; rm -f $(FLOW_RESULTS)/$(1); \
	  fi; \
	done
endef

# An edited SDC reaches synthesis only through the clock period, which
# config.mk fixes. While the RTL is unchanged, the new SDC replaces the
# synthesis copies in place and the flow restarts at the floorplan.
RTL_FILE_LIST ?= $(FLOW_ROOT)/rtl/files.f

define refresh_sdc
	@results=$(FLOW_RESULTS); \
	if [ -e $$results/1_synth.sdc ] && [ $(FLOW_SDC) -nt $$results/1_synth.sdc ] && \
	   [ -z "$$(cd $(FLOW_ROOT) && find $$(sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_FILE_LIST)) \
	            -newer $$results/1_1_yosys_canonicalize.rtlil 2>/dev/null)" ]; then \
	  echo "flow: $(FLOW_SDC) changed, restarting at the floorplan"; \
	  cp $(FLOW_SDC) $$results/1_2_yosys.sdc; cp $(FLOW_SDC) $$results/1_synth.sdc; \
	  touch $$results/clock_period.txt $$results/1_1_yosys_canonicalize.rtlil \
	        $$results/1_2_yosys.v $$results/1_2_yosys.sdc $$results/1_synth.odb $$results/1_synth.sdc; \
	fi
endef

synth: platform
	$(refresh_sdc)
	$(ORFS) synth

# The scan swap edits the synthesized database in place, before any stage has
# read the constraints. A changed swap script rebuilds that database first.
scan-swap: synth
	$(call drop_if_stale,1_synth.odb,$(FLOW_ROOT)/flow/scan_swap.tcl)
	$(ORFS) synth
	@if [ ! -e $(FLOW_RESULTS)/1_synth.scan ] || [ $(FLOW_RESULTS)/1_synth.odb -nt $(FLOW_RESULTS)/1_synth.scan ]; then \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap && \
	  touch $(FLOW_RESULTS)/1_synth.scan; \
	fi

floorplan: scan-swap
	$(call drop_if_stale,2_1_floorplan.odb,$(FLOW_CONFIG))
	$(call drop_if_stale,2_4_floorplan_pdn.odb,$(FLOW_ROOT)/flow/supply_pins.tcl)
	$(ORFS) floorplan

place: floorplan
	$(call drop_if_stale,3_3_place_gp.odb,$(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/global_place_post.tcl)
	$(ORFS) place

# ==============================================================================
# CI: through global placement, then the placement checks
# ==============================================================================

ci-place: floorplan
	$(call drop_if_stale,3_3_place_gp.odb,$(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/global_place_post.tcl)
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

grid-share:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/grid_share.tcl RUN_LOG_NAME_STEM=grid_share

export FLOW_ROOT FLOW_RESULTS FLOW_REPORTS FLOW_LOGS FLOW_PLATFORM FLOW_SDC

# The including Makefile keeps its own default goal
.DEFAULT_GOAL := $(FLOW_GOAL)
