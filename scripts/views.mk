# ============================================================================
# views.mk : hand-off views of both levels for chip integration
# ============================================================================

.PHONY: views views-lane views-top test-views-sdc

# ---------------------------------------------------------------- variant
# frozen takes the flow's routed levels, eco those of the kit-update ECO with
# its raised extraction rules. Each path can be set alone, for example to
# write the views of a copied database elsewhere.
VIEWS_VARIANT ?= frozen

ifeq ($(VIEWS_VARIANT),eco)
VIEWS_LANE_INPUT ?= $(LANE_ECO_RESULTS)
VIEWS_TOP_INPUT  ?= $(TOP_ECO_RESULTS)
VIEWS_DIR        ?= build/views_eco
VIEWS_ARGS       ?= $(ECO_ARGS)
else ifeq ($(VIEWS_VARIANT),frozen)
VIEWS_LANE_INPUT ?= $(LANE_RESULTS)
VIEWS_TOP_INPUT  ?= $(TOP_RESULTS)
VIEWS_DIR        ?= build/views
VIEWS_ARGS       ?=
else
$(error VIEWS_VARIANT is frozen or eco, not $(VIEWS_VARIANT))
endif

VIEWS_LANE       := $(VIEWS_DIR)/bwca_lane
VIEWS_TOP        := $(VIEWS_DIR)/bwca
VIEWS_WORK       := $(VIEWS_DIR)/work

# The input folder stands in for the level's results, and the logs and
# objects go to a work folder of the views, so the input is only read.
VIEWS_ORFS        = $(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(VIEWS_WORK)/$(1) \
                    RESULTS_DIR=$(2) $(VIEWS_ARGS)

# The top reads the lanes' views of the same variant. Its typical list in
# the flow has no lane, which would leave the lanes' arcs out of its
# typical view.
VIEWS_TOP_ARGS    = LANE_VIEWS=$(VIEWS_LANE) \
                    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $(VIEWS_LANE)/bwca_lane_typical.lib'

VIEW_INPUTS      := flow/common/abstract.tcl scripts/level_views.tcl scripts/view_sdc.tcl scripts/view_clocks.tcl \
                    scripts/check_view_sdc.sh scripts/check_view_sdc.tcl

# ---------------------------------------------------------------- one level
# $(1) level, $(2) input folder, $(3) output folder, $(4) extra ORFS words,
# $(5) the lanes' views for the top.
# The kit has one set of extraction rules, so each corner's SPEF is a copy
# of one extraction.
define level_views
	mkdir -p $(3) $(VIEWS_WORK)/$(1)
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.v $(3)/$(1).v

	$(call VIEWS_ORFS,$(1),$(2)) $(4) CORNERS=slow VIEW_DIR=$(3) RUN_SCRIPT=flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_slow $(RUN)
	$(call VIEWS_ORFS,$(1),$(2)) $(4) CORNERS=typical VIEW_DIR=$(3) RUN_SCRIPT=flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_typical $(RUN)
	$(call VIEWS_ORFS,$(1),$(2)) $(4) CORNERS=fast VIEW_DIR=$(3) RUN_SCRIPT=flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_fast $(RUN)
	mv $(3)/$(1).lef.new $(3)/$(1).lef

	$(call VIEWS_ORFS,$(1),$(2)) $(4) VIEW_LEVEL=$(1) VIEW_DB=$(2)/6_final.odb \
	  VIEW_OUT=$(VIEWS_WORK)/$(1)/$(1) RUN_SCRIPT=scripts/level_views.tcl RUN_LOG_NAME_STEM=views_spef $(RUN)
	for corner in slow typical fast; do \
	  cp $(VIEWS_WORK)/$(1)/$(1).spef $(3)/$(1)_$$corner.spef || exit 1; \
	done

	$(call VIEWS_ORFS,$(1),$(2)) $(4) VIEW_SPEF=$(3)/$(1)_slow.spef VIEW_MODE_SDC=flow/sdc/$(1)_func.sdc \
	  VIEW_SDC=$(3)/$(1)_func.sdc RUN_SCRIPT=scripts/view_sdc.tcl RUN_LOG_NAME_STEM=views_func $(RUN)
	$(call VIEWS_ORFS,$(1),$(2)) $(4) VIEW_SPEF=$(3)/$(1)_slow.spef VIEW_MODE_SDC=flow/sdc/$(1)_shift.sdc \
	  VIEW_SDC=$(3)/$(1)_shift.sdc RUN_SCRIPT=scripts/view_sdc.tcl RUN_LOG_NAME_STEM=views_shift $(RUN)

	for mode in func shift; do \
	  scripts/check_view_sdc.sh $(3)/$(1)_$$mode.sdc $(3)/$(1).v $(1) \
	    $(VIEWS_WORK)/$(1)/check_$$mode.log $(call views_libs,SS) $(if $(5),$(5)/bwca_lane_slow.lib) || exit 1; \
	done

	VIEW_LIBS='$(call views_libs,SS) $(if $(5),$(5)/bwca_lane_slow.lib)' VIEW_NETLIST=$(3)/$(1).v VIEW_DESIGN=$(1) \
	  VIEW_SPEF=$(3)/$(1)_slow.spef VIEW_SDC=$(3)/$(1)_func.sdc sta -no_init -no_splash -exit scripts/view_clocks.tcl \
	  > $(3)/$(1)_clocks_slow.rpt
	VIEW_LIBS='$(call views_libs,TT) $(if $(5),$(5)/bwca_lane_typical.lib)' VIEW_NETLIST=$(3)/$(1).v VIEW_DESIGN=$(1) \
	  VIEW_SPEF=$(3)/$(1)_typical.spef VIEW_SDC=$(3)/$(1)_func.sdc sta -no_init -no_splash -exit scripts/view_clocks.tcl \
	  > $(3)/$(1)_clocks_typical.rpt
	VIEW_LIBS='$(call views_libs,FF) $(if $(5),$(5)/bwca_lane_fast.lib)' VIEW_NETLIST=$(3)/$(1).v VIEW_DESIGN=$(1) \
	  VIEW_SPEF=$(3)/$(1)_fast.spef VIEW_SDC=$(3)/$(1)_func.sdc sta -no_init -no_splash -exit scripts/view_clocks.tcl \
	  > $(3)/$(1)_clocks_fast.rpt
	for corner in slow typical fast; do \
	  grep -q ' latency$$' $(3)/$(1)_clocks_$$corner.rpt || { echo "views: no latency in $(1)_clocks_$$corner.rpt"; exit 1; }; \
	done
	touch $(3)/views.stamp
endef

# Kit and macro Liberty of one corner, for reading the views on their own.
# The 250407 release of one kit file is left out, since it repeats cells of
# the 211120 one. The files to leave out are listed by wildcard, because a
# filter pattern takes only its first % as a wildcard.
VIEWS_KIT_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_KIT_SKIP   := $(wildcard $(VIEWS_KIT_LIB)/*_SRAM_* $(VIEWS_KIT_LIB)/*250407*)
views_libs        = $(filter-out $(VIEWS_KIT_SKIP),$(wildcard $(VIEWS_KIT_LIB)/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*)) \
                    $(VIEWS_KIT_LIB)/fakeram_256x128.lib $(VIEWS_KIT_LIB)/fakeram_256x64.lib \
                    $(VIEWS_KIT_LIB)/fakeregfile_32x46.lib

# ---------------------------------------------------------------- targets
views: views-lane views-top

views-lane: $(VIEWS_LANE)/views.stamp

views-top: $(VIEWS_TOP)/views.stamp

$(VIEWS_LANE)/views.stamp: $(VIEWS_LANE_INPUT)/6_final.gds $(VIEW_INPUTS) flow/sdc/bwca_lane_func.sdc flow/sdc/bwca_lane_shift.sdc
	$(call level_views,bwca_lane,$(VIEWS_LANE_INPUT),$(VIEWS_LANE),,)

$(VIEWS_TOP)/views.stamp: $(VIEWS_TOP_INPUT)/6_final.gds $(VIEWS_LANE)/views.stamp $(VIEW_INPUTS) flow/sdc/bwca_func.sdc flow/sdc/bwca_shift.sdc
	$(call level_views,bwca,$(VIEWS_TOP_INPUT),$(VIEWS_TOP),$(VIEWS_TOP_ARGS),$(VIEWS_LANE))

# ---------------------------------------------------------------- test
# The check must reject a mode SDC that still sources the sign-off's
# procedures and one that names a port the netlist lacks.
test-views-sdc: $(VIEWS_LANE)/views.stamp
	mkdir -p $(VIEWS_WORK)/test
	sed 's/get_ports {scan_en}/get_ports {scan_enable}/' $(VIEWS_LANE)/bwca_lane_func.sdc > $(VIEWS_WORK)/test/bad_port.sdc
	@for sdc in flow/sdc/bwca_lane_func.sdc $(VIEWS_WORK)/test/bad_port.sdc; do \
	  if scripts/check_view_sdc.sh $$sdc $(VIEWS_LANE)/bwca_lane.v bwca_lane \
	       $(VIEWS_WORK)/test/$$(basename $$sdc .sdc).log $(call views_libs,SS); then \
	    echo "check_view_sdc accepted $$sdc"; exit 1; \
	  else \
	    echo "check_view_sdc rejected $$sdc, as it must"; \
	  fi; \
	done
