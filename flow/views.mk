# ------------------------------------------------------------------------------
# views.mk
# Hand-off views of the final block, each read back once
# ------------------------------------------------------------------------------

VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/full
VIEWS_SPEF    ?= $(VIEWS_SIGNOFF)/parasitics
VIEWS_OUT     ?= $(FLOW_ROOT)/build/views
VIEWS_THREADS ?= 2

VIEWS_TOP      = pasubio_tf
VIEWS_DB       = $(VIEWS_RESULTS)/6_final.odb
VIEWS_KIT      = $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_KIT_LEF  = $(VIEWS_KIT)/lef/asap7_tech_1x_201209.lef
VIEWS_LYP      = $(VIEWS_KIT)/KLayout/asap7.lyp
VIEWS_LYT      = $(FLOW_PLATFORM)/KLayout/asap7.lyt
VIEWS_BASE     = $(VIEWS_OUT)/$(VIEWS_TOP)

# Liberty of one corner (SS, TT, FF): the LVT and SLVT cells, with the
# flip-flops and clock gates from liberty/, and the SRAMs' only view, which
# the constraints derate
VIEWS_MACROS = fakeram7_256x32 fakeram_256x64 fakeram7_64x256
views_seq  = $(foreach vt,L SL,$(VIEWS_OUT)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
views_libs = $(foreach vt,L SL,$(addprefix $(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_, \
               AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
               OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) \
             $(call views_seq,$(1)) $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/lib/NLDM/$(macro).lib)

VIEWS_LEFS = $(VIEWS_TECH_LEF) $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/lef/$(macro).lef)

VIEWS_CORNERS = SS TT FF
VIEWS_MODES   = func shift
VIEWS_SEQ     = $(foreach corner,$(VIEWS_CORNERS),$(call views_seq,$(corner)))

VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_TOP=$(VIEWS_TOP) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
            VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) FLOW_ROOT=$(FLOW_ROOT)

# The sign-off modes: the flow's variable leaves the test pins free
VIEWS_OPENROAD = env -u PASUBIO_FLOW $(VIEWS_ENV) openroad -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA      = env -u PASUBIO_FLOW $(VIEWS_ENV) sta -no_splash -threads $(VIEWS_THREADS) -exit

# $(call views_run,LOG,COMMAND): the whole output in logs/LOG.log, the
# script's own lines on the terminal
views_run = ( $(2) > $(VIEWS_OUT)/logs/$(1).log 2>&1; status=$$?; \
              grep -h '^\(views\|gds_layers: \(PASS\|FAIL\)\)' $(VIEWS_OUT)/logs/$(1).log; \
              [ $$status -eq 0 ] || echo "views: $(1) failed with $$status, see $(VIEWS_OUT)/logs/$(1).log"; \
              exit $$status )

VIEWS_FILES = $(VIEWS_BASE).gds $(VIEWS_BASE).lef $(VIEWS_BASE).v $(VIEWS_BASE)_physical.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner)_late.lib $(VIEWS_BASE)_$(corner)_early.lib \
                $(VIEWS_BASE)_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(mode)_$(corner).sdc))

.PHONY: views

# ==============================================================================
# Views
# ==============================================================================

$(VIEWS_OUT)/logs:
	mkdir -p $@ $(VIEWS_OUT)/checks

# The kit's clock gates time their clock arc under a condition on ENA and
# SE, so OpenSTA passes no edge through a gate whose enable or test enable is
# held at 1 (every gate in shift mode), and the registers behind it go
# untimed. The views are timed with a copy of the flip-flop libraries
# without that condition, as in the sign-off.
$(VIEWS_OUT)/liberty/%.lib: $(VIEWS_KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

$(VIEWS_BASE).gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_OUT)/logs
	cp $< $@

$(VIEWS_BASE).lef $(VIEWS_BASE).v $(VIEWS_BASE)_physical.v &: $(VIEWS_DB) $(FLOW_ROOT)/flow/views.tcl | $(VIEWS_OUT)/logs
	@$(call views_run,layout,$(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/views.tcl)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef) &: $(VIEWS_DB) $(FLOW_ROOT)/flow/views_spef.tcl | $(VIEWS_OUT)/logs
	@$(call views_run,spef,VIEWS_RULES=$(VIEWS_KIT)/rcx_patterns.rules $(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/views_spef.tcl)

# One SDC for each mode and corner: the budgets' reference pins differ by corner
$(VIEWS_BASE)_%.sdc: $(foreach mode,$(VIEWS_MODES),$(FLOW_ROOT)/constraints/$(mode).sdc) $(FLOW_ROOT)/flow/views_sdc.tcl \
                     $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).spef) $(VIEWS_SEQ)
	@$(call views_run,sdc_$*,VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	    VIEWS_LIBS="$(call views_libs,$(word 2,$(subst _, ,$*)))" $(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/views_sdc.tcl)

# One session for each corner: with several corners loaded, write_timing_model
# mixes them. The session writes the late and the early model, the flat port
# timing and write_timing_model's own model (checks/single_CORNER.lib).
$(VIEWS_BASE)_%_late.lib $(VIEWS_BASE)_%_early.lib: $(VIEWS_BASE)_%.spef $(VIEWS_BASE)_func_%.sdc \
                                                  $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/flow/views_model.tcl $(VIEWS_SEQ)
	@$(call views_run,model_$*,VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" \
	    $(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/views_model.tcl)

# ==============================================================================
# Read-back
# ==============================================================================

# Every read-back runs, and the target fails if any of them did. The Liberty
# comparison's bad input is write_timing_model's own model of SS, with one
# clock-to-output value for both ends, and it must fail on optimistic arcs.
views: $(VIEWS_FILES) $(VIEWS_SEQ)
	@status=0; \
	rm -f $(VIEWS_OUT)/checks/compare*.txt; \
	$(call views_run,gds,$(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_layers.py $(VIEWS_BASE).gds $(VIEWS_KIT_LEF) $(VIEWS_LYP) $(VIEWS_LYT) $(VIEWS_TOP)) \
	  || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	  if cmp -s <(grep -v '^\*DATE' $(VIEWS_BASE)_$$corner.spef) <(grep -v '^\*DATE' $(VIEWS_SPEF)/$$corner.spef); then \
	    echo "views_spef: PASS $$corner equals the sign-off's $(VIEWS_SPEF)/$$corner.spef"; \
	  else \
	    echo "views_spef: FAIL $$corner differs from the sign-off's $(VIEWS_SPEF)/$$corner.spef"; status=1; \
	  fi; \
	done; \
	for netlist in $(VIEWS_TOP).v $(VIEWS_TOP)_physical.v; do \
	  $(call views_run,netlist_$${netlist%.v},VIEWS_NETLIST=$$netlist VIEWS_LEFS="$(VIEWS_LEFS)" \
	    $(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/views_netlist.tcl) || status=1; \
	done; \
	$(call views_run,lef,$(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/views_lef.tcl) || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_run,liberty_$$corner,VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/views_liberty.tcl) \
	    || status=1; \
	done; \
	cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/checks/compare_$(corner).txt) > $(VIEWS_OUT)/checks/compare.txt \
	  2>/dev/null || status=1; \
	if $(call views_run,liberty_single_SS,VIEWS_CORNER=SS VIEWS_MODELS=$(VIEWS_OUT)/checks/single_SS.lib \
	     $(VIEWS_OPENROAD) $(FLOW_ROOT)/flow/views_liberty.tcl); then \
	  echo "views_liberty: FAIL the single-value model of SS passed the comparison"; status=1; \
	elif grep -q 'arcs optimistic by more than' $(VIEWS_OUT)/logs/liberty_single_SS.log; then \
	  echo "views_liberty: the single-value model of SS failed the comparison on optimistic arcs, as it must"; \
	else \
	  echo "views_liberty: FAIL the single-value model of SS failed the comparison for another reason"; status=1; \
	fi; \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
	  $(call views_run,sta_$(mode)_$(corner),VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner) \
	    VIEWS_LIBS="$(call views_libs,$(corner))" $(VIEWS_STA) $(FLOW_ROOT)/flow/views_sta.tcl) || status=1;)) \
	exit $$status
